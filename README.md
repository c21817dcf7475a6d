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

Routed design of run main5: the twelve banks in four columns with the
keep-out gap in the middle, the ingress and data path to the west, the
read side to the east, and the table and configuration unit in the south
strip (`make picture`).

## Status

Two full passes are done: the netlist of the frozen RTL is placed,
scan-stitched, clocked, routed with no violation, filled and streamed to
GDS, and the full `signoff run` has run on it in every mode and corner.
It is not signed off. The verdict of the second pass (run main4) is
SIGNOFF OPEN: 25 checks pass, antenna is not applicable (the kit has no
antenna rules), and slack, clocks and electrical are open; their misses
stand in signoff/pending with their figures, as do the clock report's.

The RTL was frozen at commit 8151d4d (specification, section 13); a
change needs a reason from a report, a review finding or a failing test.
Two changes followed: commit 2795fc0 gives the frame buffer one
`read_set` register per bank, since the single register steering the
384-bit set select missed setup at SS by 44.5 ps on 32 endpoints in run
main4; commit 8012623 writes that select as a two-way choice per bank,
since Icarus (the four-state run) rejected the variable index. Bench,
coverage, mutants, gate simulation, equivalence and the RTL checks pass
on the new RTL (`signoff run --only` with its own folder; runs/route.rst,
section 13).

Run main5, the third pass, acts on the misses of run main4: it was
placed, clocked and routed (0 violations after 30 passes, 750,707 um)
with the flow of commit 2795fc0, then swapped to faster and slower
threshold flavours by the ECO stage of commit 1ffea96, filled and
extracted (runs/route.rst, sections 12 and 13). On it, `signoff run
--only slack,electrical` (its own folder; the full sign-off has not run
on main5) gave setup met in every mode and corner (+7.1 ps), hold -21.0
ps at SS and -14.7 ps at TT on one endpoint and -11.8 ps at FF on 14
(total -30.9 ps), in func and shift alike, and one slew miss (329.6 ps
at SS on the scan enable of the half-rate clock gate); every other
electrical item passed, port buffers included. The clock report on the
extracted database met every figure at FF (core skew 44.4 ps) and
missed at SS the core skew (89.1 ps) and the core-quarter groups (89.9
and 82.2 ps); insertion met (core 358.3, half 409.9, quarter 429.4 ps).
The table below keeps the full sign-off of run main4 until a full
sign-off of a later run has run.

Run main6, the fourth pass (flow of commit 5a6a955, RTL of commit
8012623), acts on the misses of run main5. Its route steps cut long
wires ahead of setup repair, repair hold in shift mode at SS as well,
and end with a close step that repairs setup at SS after the hold
buffers; scan enable nets join the slew repair. On the global routes
after the close step, setup at SS met with 10.4 ps in hand and hold at
SS with 5.3 ps, with no overflow, and the latest clock leaves came in
(quarter tree 446.2 ps against 458.1 in run main5, hand-off group 414.7
against 421.9). A first pass with more tracks held back on M2 to M4 was
stopped at global routing (runs/route.rst, sections 14 and 15).

The next table gives the targets against the measured figures. Unless
another run is named, a figure comes from the sign-off of run main4, the
database built by the flow of commit a3a977d (runs/route.rst, sections 9
to 11; runs/signoff.csv). The figures of run main3 are in
runs/route.rst, sections 5 to 7.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at least 16 symbols per cycle | 16.0 | sign-off bench, workload run |
| Latency, last word to `map_first` | at most 24 core cycles, equal for every frame | 22, equal in every run | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the survivor is listed in tb/README.rst) | sign-off mutants |
| Bench on the final netlist, equivalence, RTL match | pass | pass | sign-off gatesim, equiv, rtl |
| Setup at SS, every mode | no violation | -44.5 ps, 58 endpoints (func): missed | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | -13.3 / -16.3 / -16.5 ps in func (28 endpoints at FF), -7.7 ps at FF in shift: missed | sign-off slack |
| Port skew at clk_core | 44.4 ps | 58.3 ps at SS, 18 of 516 port registers (TT and FF met): missed | sign-off clocks |
| Clock slew | 60 ps | 92.4 ps at TT on 14 of 15,095 pins: missed | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | 43 pins over 320 ps at SS (worst 376.9 ps); capacitance met; every input buffered, 2 scan outputs without a buffer: missed | sign-off electrical |
| Insertion delay at SS (mean) | 350 ps core, 420 ps divided, within 5% | 349.6 core, 402.5 half, 434.7 quarter: met | `make clock-report-final` |
| Skew within a domain | 80 ps at SS and FF | core 102.0 at SS and 94.4 at FF: missed; half and quarter met | `make clock-report-final` |
| Cross-ratio skew | 80 ps at SS and FF | 82.0 ps quarter to core at SS: missed; the other groups and FF met | `make clock-report-final` |
| Routing | no marker, open or short | clean: 0 violations after 9 iterations, 746,668 um | sign-off routing |
| DRC, LVS | clean | DRC clean (the markers of the kinds that a stock block has are allowed by the check); LVS trace clean, no opens or shorts (the kit has no LVS deck) | sign-off drc, lvs |
| Static IR drop | 2% per rail | 1.49% VDD, 1.42% VSS | sign-off ir |
| Power | figure | 70.4 mW at TT on the workload | sign-off power |
| SLVT share | at most 25% | 10.1% of 93,788 cells | `make cell-report` |
| Utilization | figure | 59.5% (21,863 of 36,752 um2) | `make cell-report` |
| Scan shift through every chain, with a capture | every chain flushes | 32 of 32 chains, 15,095 flops, with a capture (2,908 flops changed, none unknown) | `make scan-shift-final` |
| No control output unknown after reset | none | none in 1,241 cycles | `make four-state` |
| Outline | rectangle 1.2 wide to 1 high | 214.704 x 179.010 um (1.1994) | flow |
| Cells | about 48,000 planned, ceiling 96,000 | 76,081 synthesized at 32 entries; 70,083 at sign-off, buffers and ties aside | sign-off size |

Closed: the specification, interface and review table, the reference
model, the RTL of every unit with all twelve macros, the testbench with
mutants and coverage in CI, constraints for both modes, the flow from
synthesis to GDS, the sign-off run in every mode and corner, and the
project's own scripts (clock report, SLVT share and utilization, scan
shift, four-state run), each with a failing case.

From run main3 to run main4 the flow gained split clock leaves and
trunks, a trim of every leaf on the global routes, input port buffers,
and route sessions with one corner each (runs/route.rst, sections 8 and
9). The clock insertion targets are now met and hold misses fell from
190 endpoints at FF to 28, clock slew misses from 1,327 pins to 14, slew
misses at SS from 242 pins to 43, and port buffer misses from 16 ports to
2; setup at SS and port skew got worse.

Open, each listed in signoff/pending: hold (run main5: 1 endpoint at SS
and TT, 14 at FF), one slew miss (run main5), port skew and clock slew
(run main4's figures, not yet judged on main5), and the clock report's
core skew and core-quarter groups at SS (run main5).

What run main5 changes against each of them, and what it showed before
detailed routing (runs/cts.rst, section 10; runs/route.rst, section 12):

- Clock entry: `clk_core` and `scan_clk` stand on the south edge under
  the centroid of the core sinks. On the global routes after the trim the
  350 ps core group spans 34 ps (340.3 to 374.3 ps at SS; run main4: 102
  ps). The core domain as a whole still spans 82 ps, to the hand-off
  group's latest leaf (421.9 ps), and the quarter tree's latest
  schedule-table leaf reads 458.1 ps. A regrouping of each tree's lowest
  trunk level by distance, committed after the run for the next one, took
  the latest core leaf from 421.4 to 390.4 ps on the placement estimate.
- Setup: one read-set copy per bank; every session estimates parasitics
  and reads the SDC again; setup repair after the trim keeps 10 ps in
  hand. Setup read -25.2 ps at SS after the trim, and the hold buffers
  then cost 33 ps of it again (-58.3 ps ahead of detailed routing): the
  two-corner hold session read setup 51.7 ps worse than SS alone does, so
  its setup margin did not guard those paths. That cause is open.
- Hold: repaired with SS and FF, then FF alone, then FF in shift mode
  (+5.2 ps at SS and +4.4 ps at FF on the global routes).
- Electrical: `repair_design` after every timing repair; a buffer at each
  output port whose net meets logic.
- ECO: flow/eco.tcl now swaps threshold flavours on the routed database
  (no cell moves, no wire changes) and is in the default path of
  `make signoff`. On run main4's final database with its extraction, its
  setup step took SS setup from -44.5 ps (as sign-off read it) to +0.1 ps
  with 19 swaps; its hold steps left most hold misses, whose cells are
  RVT already (runs/route.rst, section 13). The buffer-based hold ECO and
  the cause of its DRT-1231 stop are not pursued further.

The cell count is about 58% above the plan's estimate at the smallest
table size (runs/synthesis.rst gives the breakdown). The budgets of
`enc_ready` as an output and `rsp_ready` as an input now stand in the
locked limits, with a goal on the die area of at most 38,435 um2; run
main5's outline is 214.542 x 179.010 um (38,405 um2, floorplan log).
lucknow-ilv is one level, so flat timing across a hierarchy does not
apply (specification, section 10).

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
| `make route` | global routing with slew, length and setup repair, the clock trim at SS, hold repair with SS and FF, then FF alone in func mode, then FF and SS in shift mode, a close step that repairs hold and then setup at SS, then detailed routing |
| `make eco` | threshold-flavour swaps on the routed database: faster cells on failing setup paths at SS, slower cells on failing hold paths at SS and FF in func mode and at FF and SS in shift mode; no cell moves and no wire changes (`make final` starts from it; `FINAL_FROM=routed` skips it) |
| `make final` | filler cells, final database, DEF, netlist and GDS |
| `make clock-report-final`, `make clock-report-bad` | clock report on the extracted routed database; a copy with one SRAM clock late must fail it |
| `make signoff` | everything above from a clean checkout, extraction, the routed layout picture, the full `signoff run`, the project's own scripts at sign-off (clock report on the extracted database, SLVT share and utilization with its failing case, four-state run, scan shift on the routed database), and the hand-off views |
| `make views`, `make views-bad` | hand-off views of the final database (GDS, abstract LEF, Liberty at SS and FF, netlists with and without supply pins, SPEF, SDC of each mode), each read back by a tool that consumes it; damaged copies must be rejected |
| `make four-state`, `make scan-shift` | four-state run after reset (in CI), scan shift and capture through every chain (about five minutes, outside CI) |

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
| tb/README.rst | testbench runs |
| runs/ | run table and records |
