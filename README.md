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

Routed design of run main8: the twelve banks in four columns with the
keep-out gap in the middle, the ingress and data path to the west, the
read side to the east, and the table and configuration unit in the south
strip (`make picture`).

## Status

**Not signed off at the current RTL.** Commit d7cfb6f changed the RTL
after run main8's sign-off: the port registers `enc_ready`, `map_valid`
and `rsp_valid` are cleared from the cycle after the pin synchronizer's
output falls and a cycle ahead of every domain reset (specification,
section 5.3). Run rel8 is the layout and sign-off of that RTL.

The earlier layout was signed off: run main8 (RTL of commit a47840a,
flow of commit 11ec39c up to detailed routing and of commit 7d0bc16 for
the ECO and final stages) was built
stage by stage in the working build folder as those commits landed,
from run main7's placed database, and judged by `make signoff
SIGNOFF_FLAGS="--record -j 12"` with signoff/pending empty: `SIGNOFF
PASS lucknow_ilv: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`. The project's own scripts passed as listed in
the table (runs/route.rst, sections 21 to 24). The README's targets
table comes from that run, of the RTL before commit d7cfb6f, and was
not repeated from an empty build folder.

Seven release runs from an empty build folder did not reach SIGNOFF
PASS, so release 1.0 and its v1.0 tag are not made:

- Run rel1 (runs/route.rst, section 25; commit 378a2df) stopped in the
  ECO's reroute of its 9 delay cells with 16 routing violations.
  Commits 3d85984 and df1493f place each delay cell in a free, padded
  row gap and route again the nets of any violation that detailed
  routing left (section 26).
- Run rel2 (section 27; commits 092f168 to df1493f) gave `SIGNOFF FAIL
  lucknow_ilv (not signed off): 25 passed; failed: clocks, electrical`:
  port skew 54.9 ps at TT and 63.8 ps at FF (limit 44.4) and one clock
  pin at 341 ps of slew at SS (limit 320), both from the port hand-off
  tree's level-1 net. The global router had taken it around the macro
  field, and the incremental routing of the repair had put it on M4 and
  M5, below its clock layers (section 28).
- Run rel3 (section 29) is `make cts` and then `make signoff
  SIGNOFF_FLAGS="--record -j 12"` on a fresh clone in an empty build
  folder, started at commit 6244362 and moved to commit 7faa2c5 (every
  clock trunk net of 20 um or more routed again on its own at the end
  of each session on the global routes) and then 3c04b13 before its
  route stage began. Detailed routing ended with 0 violations after 19
  iterations. Its sign-off at commit 3c04b13 gave `SIGNOFF FAIL
  lucknow_ilv (not signed off): 26 passed; failed: clocks`: setup +5.45
  ps and hold +2.0 ps over every mode and corner, electrical, routing,
  DRC, LVS, IR drop and power passed, port skew at clk_core read 29.0,
  18.6 and 11.4 ps at SS, TT and FF, and four register clock pins of one
  hand-off leaf net read 60.9 ps of slew at TT (limit 60). The project's
  clock report on the extracted database missed two insertion targets at
  SS (clk_core 373.4 ps against 350 +- 5%, clk_half 397.9 ps against
  420 +- 5%); the cell report, the scan shift and the four-state run
  passed.
  A second pass of the same clone with a leaf step in the ECO (a copy of
  that net's driver for its far flops) kept 66 routing violations in
  the ECO's reroute and was stopped by hand; the step was taken out
  again (section 29).
- Run rel4 (section 30) is `make signoff SIGNOFF_FLAGS="--record -j
  12"` on a fresh clone of commit 545f8c1 in an empty build folder.
  That commit keeps the core register and hand-off leaf slabs to 50 um
  (60 before) and sets the core group's trim allowance to 5 ps. On the
  global routes the clock report met every target (clk_core 361.0 ps,
  core skew 71.3 ps at SS). Detailed routing ran all 64 iterations and
  left one M2 spacing violation between net4264 (a buffer driving
  `addr_in[6]` of banks 0 and 1) and the edge of bank 0. The ECO's
  reroute did not clear it: two attempts stopped on DRT-1231 at pins
  far from the net, the next three ended with the same 47 violations,
  and the sixth and last was stopped by the end of the session.
  A copy of the build folder, signed off from the ECO's swaps with
  that violation kept (run rel4b, not a release run), gave `SIGNOFF
  FAIL lucknow_ilv (not signed off): 26 passed; failed: routing,
  record`: the one violation, and the wire length against run main8's
  record, since it ran without `--record`. Clocks passed there (clock
  slew 35.3 ps at TT, port skew 31.7 / 21.7 / 14.6 ps at SS / TT /
  FF), with setup +5.15 ps and hold +2.3 ps. The project's clock
  report on that database met every target at SS (clk_core 360.8 ps,
  clk_half 415.0, clk_quarter 421.3, core skew 73.0 ps).
- Run rel5 (section 31) is `make signoff SIGNOFF_FLAGS="--record -j
  12"` on a fresh clone of commit c76d1d6 in an empty build folder.
  That commit obstructs M2 and M3 in a strip 0.3 um wide along every
  bank edge that holds pins, before global routing: run rel4's global
  route had taken net4264 43 um up the gcell column across bank 0's pin
  edge, and its via there stood 15 nm from the bank's M2 obstruction.
  On the global routes the close step gave setup +10.1 ps and hold +5.3
  ps at SS, and the clock report met every target (clk_core 361.3 ps,
  core skew 71.8 ps at SS and 31.1 ps at FF). Detailed routing converged
  slowly: it stood at 10 violations from iteration 43 to 52, and the
  end of the session stopped it in iteration 53, 245 minutes in, so it
  has no routed database, ECO or sign-off.
- Run rel6 (section 32) is the same on a fresh clone of commit 34c9c13.
  The project's clock report on its close step's global routes missed
  core skew: 88.8 ps at SS against 80 (clk_core 339.1 ps). The trim had
  read the core register leaves through the clk_core drive net while
  the joint routing of the trunks had it 122 um on M5, 25 ps later than
  on M6 and M7, where every later step had it, so it gave them no trim
  buffer. The run was stopped by hand at the start of detailed routing.
  Commit 1c155d7 routes each step's trunks in sessions of their own, and
  every trunk that the joint route leaves with more than 5 um on M2 to
  M5 again alone, which depends on its pins only (on rel6's split step,
  34 of 57 such trunks came off M2 to M5, the drive net among them).
- Run rel7 (section 32) is the same on a fresh clone of commit 1c155d7.
  On the global routes the close step gave setup +10.2 ps and hold +7.4
  ps at SS, and the clock report met every target (clk_core 361.3 ps,
  core skew 71.5 ps at SS and 30.8 ps at FF, cross-ratio groups at most
  49.5 ps). Detailed routing went from 63,142 violations to 1 by
  iteration 35 and kept that one, an M2 short between two hold-buffer
  nets at the west edge, where cells cover 96% of the area around it,
  through iteration 50; it could not reach sign-off within the session
  and was stopped by hand in iteration 51, so it has no routed
  database, ECO or sign-off.

Against run main7, the clock structure was closed at its causes
(runs/route.rst, section 21): the port registers of the hand-off group
have a tree of their own (the tree stage had compared escaped database
names with the timer's, so 44 of 46 stayed in the group); the trim on
the global routes allows for each group's measured drift to the
extraction and is followed by a fine trim by cell flavour; the leaves of
the gated and divided trees are split at 20 sinks and 24 um; a leaf
buffer far from its sinks moves to them; and an ECO step swaps the
flavour of the small clock buffers of port registers that stand more
than 36 ps from the clk_core mean. Port skew fell from 51.3 to 35.7 ps
at SS, clock slew at TT from 68.7 to 46.4 ps, core skew at SS from 98.1
to 71.1 ps, and the worst cross-ratio group from 91.7 to 46.5 ps.

The RTL was frozen at commit 8151d4d (specification, section 13); a
change needs a reason from a report, a review finding or a failing test.
Commit 2795fc0 gives the frame buffer one `read_set` register per bank,
since the single register steering the 384-bit set select missed setup
at SS by 44.5 ps in run main4, commit 8012623 writes that select as
a two-way choice, since Icarus rejected the variable index, and commit
a47840a puts the keep attribute on the copies' flops, since sign-off's
RTL reading merged them and failed the random compare of run main6.

The next table gives the targets against the measured figures, from
the sign-off of run main8 (runs/signoff.csv) unless another run is
named. The paths to and from the banks are timed on the kit's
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
| Setup at SS, every mode | no violation | +5.7 ps: met in every mode and corner (estimate) | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | +4.0 ps at SS, +3.1 ps at TT, +0.9 ps at FF, func and shift alike: met (estimate) | sign-off slack |
| Port skew at clk_core | 44.4 ps | 35.7 ps at SS, 25.0 at TT, 20.2 at FF (518 port registers): met | sign-off clocks |
| Clock slew | 60 ps | 46.4 ps at TT, 0 of 15,100 pins over: met | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, every switching port buffered | sign-off electrical |
| Insertion delay at SS (mean) | 350 ps core, 420 ps divided, within 5% | 355.1 core, 407.1 half, 423.5 quarter: met | `make clock-report-final` |
| Skew within a domain | 80 ps at SS and FF | core 71.1, half 22.8, quarter 24.2 at SS; 37.7, 18.7, 26.6 at FF: met | `make clock-report-final` |
| Cross-ratio skew | 80 ps at SS and FF | at most 46.5 ps (quarter to core at SS); at most 30.1 at FF: met (estimate; doc/clock_report.rst) | `make clock-report-final` |
| Routing | no marker, open or short | clean: 0 violations, 0 opens of 96,180 nets, 739,436 um | sign-off routing |
| DRC, LVS | clean | DRC clean (the markers of the kinds that a stock block has are allowed by the check); LVS trace clean, no opens or shorts (the kit has no LVS deck) | sign-off drc, lvs |
| Static IR drop | 2% per rail | 1.53% VDD, 1.42% VSS: met | sign-off ir |
| Power | figure | 71.6 mW at TT on the workload | sign-off power |
| SLVT share | at most 25% | 10.8% of 95,179 cells | `make cell-report` |
| Utilization | figure | 60.1% (22,088 of 36,724 um2) | `make cell-report` |
| Scan shift through every chain, with a capture | every chain flushes | 32 of 32 chains, 15,100 flops, lengths 422 to 477; the capture changed 3,234 flops, none unknown | `make scan-shift-final` |
| No control output unknown after reset | none | none in 1,241 cycles | `make four-state` |
| Outline | rectangle 1.2 wide to 1 high, at most 38,435 um2 | 214.542 x 179.010 um (1.1985), 38,405 um2 | flow |
| Cells | about 48,000 planned, ceiling 96,000 | 75,964 synthesized at 32 entries (sign-off count) | sign-off size |

Closed: the specification, interface and review table, the reference
model, the RTL of every unit with all twelve macros, the testbench with
mutants and coverage in CI, constraints for both modes, the flow from
synthesis to GDS with its ECO, the sign-off run in every mode and
corner, the project's own scripts (clock report, SLVT share and
utilization, scan shift, four-state run), each with a failing case, and
the hand-off views of run main8 (`make views`, run by `make signoff`).

Open: nothing in signoff/pending for run main8. Release 1.0 (a tag on
the commit whose README names it) is still to be made from a `make
signoff` of a clean checkout; runs rel1 to rel7 did not reach it
(Status). What is left (runs/route.rst, sections 30 to 32): a release
run needs about 50 minutes before detailed routing, from 88 minutes
(run rel3) to more than 245 (run rel5) in it, and about an hour after
it, so it barely fits a working session and must start in its first
minutes; in run rel7 it converged to one violation at the west edge,
in the densest cells of the die (hold buffers in front of the ingress
registers; 12,982 cells named hold* in all, all but one a BUFx2), and
commit c247b37 takes that density on at its cause: the hold repairs may
use the kit's delay cells, which on rel7's tree left 5,248 hold cells
and the densest bin at 82% of its area against 93% on the close step's
global routes, with no overflow, setup +11.0 ps and hold +6.7 ps at SS
and every clock target met (core skew 75.3 ps), in a probe that stopped
before detailed routing; the ECO's reroute loses the access points of pins far
from the nets that it routes again (DRT-1231) and then does not
converge, and `pin_access` on run rel4's ECO database moved none of the
stored access points, so the cause lies elsewhere. The flow at the head
of the repository is run rel7's with commit c247b37, which no run has
taken through detailed routing yet.
Weaknesses found and left:
the clock trunk spacing rule has never applied (flow/route.tcl writes
`create_ndr -spacing {M6:0.064 M7:0.064}`, which the command reads as
one layer range and leaves at the default spacing), so every run
since commit 77098fd routed the trunks with no rule; written as meant,
the first global route of run rel5's tree stayed in overflow after 40
extra iterations (section 31);
OpenROAD gave two different results for the tree stage's repair step
from the same inputs at a pinned thread count (runs rel2 and rel3
differ from cts.odb on, and runs rel4 and rel5 by 2 of some 31,600
cells that its detailed placement mirrors); its incremental global
routing routes a rerouted clock trunk net on the signal layers (section
28), and the joint routing of the trunks leaves some on M4 and M5 as
well, from one step to the next (section 32); routed alone, 23 of the
57 such trunks of run rel6's split step still keep more than 5 um on
M2 to M5 (1,559 um in all), the hand-off net
clknet_1_0_0_clock_handoff6306 among them, and what decides their
layers was not found; the trunk guides ignore the signals' congestion; the ECO clock step aims
port registers at the SS mean alone; the route stage keeps a database
that ends with violations and leaves them to the ECO reroute; the
reroute step reads the routing's violation report without it being a
stamped input; the write gates' clock pins read about 136 to 146 ps of
slew at TT (outside sign-off's register clock-pin item; not judged by
any check here); hold at FF keeps 0.9 ps in run main8, 2.0 ps in run
rel3 and 2.3 ps in run rel4b.

The cell count is about 58% above the plan's estimate at the smallest
table size (runs/synthesis.rst gives the breakdown). The budgets of
`enc_ready` as an output and `rsp_ready` as an input stand in the
locked limits, with a goal on the die area of at most 38,435 um2, which
run main8 meets. lucknow-ilv is one level, so flat timing across a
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
| `make eco` | ECO on the routed database: faster flavours on failing setup paths at SS, then slower flavours (the launching register included) on hold paths under 4 ps at SS and 2 ps at FF in func and shift mode, replayed on the routed database with every wire kept; delay cells only for an endpoint that still fails, each in a free row gap within 15 um of it, padded two sites each side, then routed together with the nets of any violation that the detailed routing left; a routing that ends with violations routes the nets that they name again, and the nets of the cells around them when an attempt repeats the one before, at most six attempts in all (`make final` starts from it; `FINAL_FROM=eco` stops before the delay cells, `FINAL_FROM=routed` skips the ECO) |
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
and of commit db8e16c in 18 min 46 s on an otherwise idle machine. The
later commits change README.md and runs/ alone.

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
| doc/clock_report.rst | cross-ratio skew report of run main8 |
| tb/README.rst | testbench runs |
| runs/ | run table and records |
