# lucknow-ilv

lucknow-ilv is one slice of the shaped bit-level interleaver in a
probabilistic-shaping coherent transponder DSP, built in ASAP7 at
1.125 GHz. Each core cycle it takes a 192-bit word from the FEC encoder and
delivers 16 dual-polarization PCS-64QAM symbols to the symbol mapper,
through a row and column interleaver with a variable amplitude and sign
split, two ping-pong sets of six fakeram_256x64 macros each, and a
split-schedule table in flops. The RTL is SystemVerilog, and the flow is
the project's own Yosys and OpenROAD Tcl driven by make.

![Routed design](doc/routed.png)

Routed design of run rel8: the twelve banks in four columns with the
keep-out gap in the middle, the ingress and data path to the west, the
read side to the east, and the table and configuration unit in the south
strip (`make picture`).

## Status

**Release 1.0, SIGNOFF PASS (run rel8).** Run
rel8 is `make signoff SIGNOFF_FLAGS="--record -j 12"` on a fresh clone
of commit d7cfb6f in an empty build folder. Its first sign-off passed,
but the project's clock report on the final database missed the
clk_quarter mean insertion (448.2 ps against 420 +- 5%) and the
quarter-to-core group (85.2 ps against 80) at SS. Commit 50e90f0 gives
the ECO's clock step flavour swaps for a divided domain far from its
target, and `make signoff` with the same flags was then run again in
the same clone at that commit. Make found the inputs of every stage up
to detailed routing unchanged and rebuilt the ECO and every stage after
it. That sign-off gave `SIGNOFF PASS lucknow_ilv: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`
with signoff/pending empty, and every project script passed (table
below; runs/route.rst, section 33). An uninterrupted `make signoff` of
commit 50e90f0 from an empty folder has not been run; its stages up to
detailed routing have the same inputs as run rel8's. The v1.0 tag
stands on the commit whose README first names release 1.0, and the
README's figures come from run rel8 at commit 50e90f0.

Run main8 signed off the RTL before commit d7cfb6f, built stage by
stage in a working build folder, and runs rel1 to rel7 from empty
build folders did not reach SIGNOFF PASS (runs/index.rst and
runs/route.rst, sections 21 to 32, give their figures and causes).

The RTL was frozen at commit 8151d4d (specification, section 13); a
change needs a reason from a report, a review finding or a failing test.
Commit 2795fc0 gives the frame buffer one `read_set` register per bank,
since the single register steering the 384-bit set select missed setup
at SS by 44.5 ps in run main4, commit 8012623 writes that select as
a two-way choice, since Icarus rejected the variable index, commit
a47840a puts the keep attribute on the copies' flops, since sign-off's
RTL reading merged them and failed the random compare of run main6, and
commit d7cfb6f clears the port registers from the cycle after the pin
synchronizer's output falls, since a pin reset let the encoder link
take a word into an ingress already in reset.

The next table gives the targets against the measured figures, from
the sign-off of run rel8 at commit 50e90f0 (runs/signoff.csv) and the
project's scripts of that run. The paths to and from the banks are timed on the kit's
typical-only Liberty view of fakeram_256x64, derated at every corner,
so the setup, hold and cross-ratio skew figures, which include those
paths, are estimates (integration notes, section 9).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at least 16 symbols per cycle | 16.0 | sign-off bench, workload run |
| Latency, last word to `map_first` | at most 24 core cycles, equal for every frame | 22, equal in every run | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the survivor is listed in tb/README.rst) | sign-off mutants |
| Bench on the final netlist, equivalence, RTL match | pass | pass | sign-off gatesim, equiv, rtl |
| Setup at SS, every mode | no violation | +8.0 ps: met in every mode and corner (estimate) | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | +4.4 ps at SS, +5.5 ps at TT, +2.8 ps at FF, func and shift alike: met (estimate) | sign-off slack |
| Port skew at clk_core | 44.4 ps | 25.6 ps at SS, 17.5 at TT, 12.9 at FF (518 port registers): met | sign-off clocks |
| Clock slew | 60 ps | 32.5 ps at TT, 0 of 15,100 pins over: met | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, every switching port buffered | sign-off electrical |
| Insertion delay at SS (mean) | 350 ps core, 420 ps divided, within 5% | 355.1 core, 414.7 half, 427.0 quarter: met | `make clock-report-final` |
| Skew within a domain | 80 ps at SS and FF | core 67.9, half 47.6, quarter 46.2 at SS; 36.0, 36.4, 43.2 at FF: met | `make clock-report-final` |
| Cross-ratio skew | 80 ps at SS and FF | at most 65.1 ps (quarter to core at SS); at most 54.8 at FF: met (estimate; doc/clock_report.rst) | `make clock-report-final` |
| Routing | no marker, open or short | clean: 0 violations, 0 opens of 87,815 nets, 715,677 um | sign-off routing |
| DRC, LVS | clean | DRC clean (the markers of the kinds that a stock block has are allowed by the check); LVS trace clean, no opens or shorts (the kit has no LVS deck) | sign-off drc, lvs |
| Static IR drop | 2% per rail | 1.20% VDD, 1.15% VSS: met | sign-off ir |
| Power | figure | 70.6 mW at TT on the workload | sign-off power |
| SLVT share | at most 25% | 11.8% of 86,814 cells | `make cell-report` |
| Utilization | figure | 58.9% (21,626 of 36,733 um2) | `make cell-report` |
| Scan shift through every chain, with a capture | every chain flushes | 32 of 32 chains, 15,100 flops, lengths 422 to 477; the capture changed 5,734 flops, none unknown | `make scan-shift-final` |
| No control output unknown after reset | none | none in 1,241 cycles | `make four-state` |
| Outline | rectangle 1.2 wide to 1 high, at most 38,435 um2 | 214.596 x 179.010 um (1.1988), 38,415 um2 | flow |
| Cells | about 48,000 planned, ceiling 96,000 | 76,065 synthesized at 32 entries (sign-off count) | sign-off size |

Closed: the specification, interface and review table, the reference
model, the RTL of every unit with all twelve macros, the testbench with
mutants and coverage in CI, constraints for both modes, the flow from
synthesis to GDS with its ECO, the sign-off run in every mode and
corner, the project's own scripts (clock report, SLVT share and
utilization, scan shift, four-state run), each with a failing case, the
hand-off views of run rel8 (`make views`, run by `make signoff`), and
release 1.0.

Open: nothing in signoff/pending.

Weaknesses found and left:

- The clock trunk spacing rule has never applied. flow/route.tcl
  writes `create_ndr -spacing {M6:0.064 M7:0.064}`, which the command
  reads as one layer range and leaves at the default spacing; written
  as meant, the first global route of run rel5's tree stayed in
  overflow after 40 extra iterations (runs/route.rst, section 31).
- OpenROAD gave different results for the tree stage's repair step from
  the same inputs at a pinned thread count (its detailed placement
  mirrors a slightly different number of cells), so a rebuild need not
  repeat a run cell for cell.
- The joint global routing of the clock trunks leaves some of them on
  M2 to M5. In run rel8, 90 trunks kept more than 5 um there and about
  2,000 um stayed after each was routed alone; what decides their
  layers was not found. The trunk guides also ignore the signals'
  congestion.
- The trim on the global routes allows 1 ps of drift for the quarter
  group, from run rel3, and run rel8's quarter mean then drifted 28 ps
  to the extracted database, in the stage behind the domain's 150 um
  drive net. Why the extraction reads that stage so much slower than the
  global-route estimate was not found. The ECO's clock step mends the
  mean by whole levels of flavour swaps, which raised the quarter skew
  at SS from 37.7 to 46.2 ps, and it aims every group at the SS mean
  alone.
- The route stage keeps a database that ends with violations and
  leaves them to the ECO's reroute, which loses the access points of
  pins far from the nets that it routes again (DRT-1231, cause not
  found) and reads the routing's violation report without it being a
  stamped input. Run rel8 needed no reroute.
- Hold at FF keeps 2.8 ps in run rel8. The write gates' clock pins read
  about 136 to 146 ps of slew at TT in earlier runs, outside sign-off's
  register clock-pin item; no check here judges them, and run rel8's
  were not read.
- Sign-off's RTL match is not a full proof: 37 of 46,652 compare points
  rest on 20,000 random cycles.
- The specification accepts 32 to 96 table entries, and the RTL does
  not check the parameter. Built with 128, the 7-bit entry field cannot
  name an entry outside the table, so BAD_ENTRY cannot occur.

The cell count is about 58% above the plan's estimate at the smallest
table size (runs/synthesis.rst gives the breakdown). The budgets of
`enc_ready` as an output and `rsp_ready` as an input stand in the
locked limits, with a goal on the die area of at most 38,435 um2, which
run rel8 meets. lucknow-ilv is one level, so flat timing across a
hierarchy does not apply (specification, section 10).

## Use

The tools are those of the machine image: Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
`signoff` command, which is the project's sign-off and is required.

| Command | Result |
|---|---|
| `make ci` | test command: `signoff --only lock,design,bench,mutants,coverage`, model tests, the four-state run, flow through placement, `signoff --early` on the placed database and the floorplan check |
| `make synth` | netlist in build/lucknow_ilv/synth.v |
| `make place` | floorplan, power grid, scan, placement |
| `make report` | timing at SS in func mode and the placed layout picture |
| `make cts`, `make clock-report` | clock trees with repair, and the clock report at SS and FF on the placement estimate |
| `make route` | global routing with slew, length and setup repair (after each step, in sessions of their own, every clock trunk net of 20 um or more routed again without the signal nets, and each that still runs more than 5 um on M2 to M5 routed alone), the clock trim at SS, hold repair (which may use the kit's delay cells) with SS and FF, then FF alone in func mode, then FF and SS in shift mode, a close step that repairs hold and then setup at SS, then detailed routing |
| `make eco` | ECO on the routed database: clock buffers one flavour faster or slower for port registers more than 36 ps from the clk_core mean and, level by level from the gate, for a divided domain whose SS mean stands more than 10 ps from its target, then faster flavours on failing setup paths at SS, then slower flavours (the launching register included) on hold paths under 4 ps at SS and 2 ps at FF in func and shift mode, replayed on the routed database with every wire kept; delay cells only for an endpoint that still fails, each in a free row gap within 15 um of it, padded two sites each side, then routed together with the nets of any violation that the detailed routing left; a routing that ends with violations routes the nets that they name again, and the nets of the cells around them when an attempt repeats the one before, at most six attempts in all (`make final` starts from it; `FINAL_FROM=eco` stops before the delay cells, `FINAL_FROM=routed` skips the ECO) |
| `make final` | filler cells, final database, DEF, netlist and GDS |
| `make clock-report-final`, `make clock-report-bad` | clock report on the extracted routed database; a copy with one SRAM clock late must fail it |
| `make signoff` | everything above from a clean checkout, extraction, the routed layout picture, the full `signoff run`, the project's own scripts at sign-off (clock report on the extracted database, SLVT share and utilization with its failing case, four-state run, scan shift on the routed database), and the hand-off views |
| `make views`, `make views-bad` | hand-off views of the final database (GDS, abstract LEF, Liberty at SS and FF, netlists with and without supply pins, SPEF, SDC of each mode), each read back by a tool that consumes it; damaged copies must be rejected |
| `make four-state`, `make scan-shift` | four-state run after reset (in CI), scan shift and capture through every chain (about five minutes, outside CI) |

CI (`.ci/run`, which runs `make ci`) passed on fresh clones with an
empty HOME ("ci: 7 passed, 0 failed"): of commit aa167cb in 17 min 9 s
at nice 19 beside a probe's global routing at 12 threads, of commit
e297a76 in 20 min 6 s beside run rel7's detailed routing, of commits
8fbdd5a and c76d1d6 in 16 min 27 s and 16 min 10 s beside run rel5's,
and of commit db8e16c in 18 min 46 s on an otherwise idle machine, and
of commit b5ed8c4 (the RTL and bench of release 1.0) in 25 min 39 s at
nice 19 beside run rel8's global routing, and of commit 7f3aead in 26
min 21 s on an otherwise idle machine, where placement alone took 14
min 22 s. The later commits change README.md alone.

`ONLY=1` runs a target's own stages on the databases already built,
without checking the stages before it.

build/ is the flow's work folder. Every result is rebuilt from the
committed files.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, timing, clocks, resets, floorplan |
| doc/interface.rst | ports, packets, responses, conflicts |
| doc/units.rst | unit boundaries and hand-off timing |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/integration.rst | notes for integration at the top |
| doc/clock_report.rst | cross-ratio skew report of run rel8 |
| tb/README.rst | testbench runs |
| runs/ | run table and records |
