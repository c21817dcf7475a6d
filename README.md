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

The block is not signed off. Four full passes are done; the latest,
run main6, is placed, clocked, routed with no violation, swapped by the
ECO stage, filled, streamed to GDS and judged by the full `signoff run`
(flow of commit 1429c30 for the ECO and final stages, of commit 5a6a955
up to routing; RTL of commit 8012623). With signoff/pending as committed
its verdict is SIGNOFF OPEN: 23 checks pass, antenna is not applicable
(the kit has no antenna rules), and slack, clocks, rtl and ir are open
with their figures in signoff/pending, as is the clock report's one
miss (runs/route.rst, sections 14 to 17).

Against run main4's sign-off, setup at SS went from -44.5 ps to met in
every mode and corner, hold at FF from -16.5 ps on 28 endpoints to -0.9
ps on 2, port skew from 58.3 ps to met, every electrical item passes,
and the clock report met core skew at SS (79.0 ps, was 102.0). What is
left is hold at SS and TT on 34 scan chain links of
`u_ingress.config_words` (-9.3 ps), one schedule-table clock leaf that
breaks clock slew at TT and the core-to-quarter group at SS, a VDD drop
of 2.17% against 2%, and 239 differences in cycle 0 of the random RTL
compare, whose cause is not traced.

The RTL was frozen at commit 8151d4d (specification, section 13); a
change needs a reason from a report, a review finding or a failing test.
Commit 2795fc0 gives the frame buffer one `read_set` register per bank,
since the single register steering the 384-bit set select missed setup
at SS by 44.5 ps in run main4, and commit 8012623 writes that select as
a two-way choice, since Icarus rejected the variable index.

The next table gives the targets against the measured figures, from
the sign-off of run main6 (runs/signoff.csv) unless another run is
named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at least 16 symbols per cycle | 16.0 | sign-off bench, workload run |
| Latency, last word to `map_first` | at most 24 core cycles, equal for every frame | 22, equal in every run | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the survivor is listed in tb/README.rst) | sign-off mutants |
| Bench on the final netlist, equivalence, RTL match | pass | gate simulation and equivalence pass; RTL match: proof on all but 37 points, 239 differences in cycle 0 of the random compare: missed | sign-off gatesim, equiv, rtl |
| Setup at SS, every mode | no violation | +5.5 ps: met in every mode and corner | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | -9.3 ps at SS (34 endpoints), -4.3 ps at TT (9), -0.9 ps at FF (2), func and shift alike: missed | sign-off slack |
| Port skew at clk_core | 44.4 ps | met at SS, TT and FF | sign-off clocks |
| Clock slew | 60 ps | 146.9 ps at TT on 40 of 15,100 pins, one schedule-table leaf: missed | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, every switching port buffered | sign-off electrical |
| Insertion delay at SS (mean) | 350 ps core, 420 ps divided, within 5% | 361.1 core, 403.2 half, 429.7 quarter: met | `make clock-report-final` |
| Skew within a domain | 80 ps at SS and FF | core 79.0, half 37.2, quarter 73.6 at SS; 41.1, 28.0, 61.8 at FF: met | `make clock-report-final` |
| Cross-ratio skew | 80 ps at SS and FF | 84.5 ps core to quarter at SS: missed; the other groups and FF met | `make clock-report-final` |
| Routing | no marker, open or short | clean: 0 violations after 33 passes, 763,943 um | sign-off routing |
| DRC, LVS | clean | DRC clean (the markers of the kinds that a stock block has are allowed by the check); LVS trace clean, no opens or shorts (the kit has no LVS deck) | sign-off drc, lvs |
| Static IR drop | 2% per rail | 2.17% VDD: missed; VSS met | sign-off ir |
| Power | figure | 71.6 mW at TT on the workload | sign-off power |
| SLVT share | at most 25% | 9.9% of 95,695 cells | `make cell-report` |
| Utilization | figure | 60.1% (22,057 of 36,714 um2) | `make cell-report` |
| Scan shift through every chain, with a capture | every chain flushes | 32 of 32 chains, 15,095 flops, with a capture (run main4; not run on run main6) | `make scan-shift-final` |
| No control output unknown after reset | none | none in 1,241 cycles (CI of commit d71b758) | `make four-state` |
| Outline | rectangle 1.2 wide to 1 high, at most 38,435 um2 | 214.812 x 178.740 um (1.2018), 38,395 um2 | flow |
| Cells | about 48,000 planned, ceiling 96,000 | 75,888 synthesized at 32 entries | sign-off size |

Closed: the specification, interface and review table, the reference
model, the RTL of every unit with all twelve macros, the testbench with
mutants and coverage in CI, constraints for both modes, the flow from
synthesis to GDS, the sign-off run in every mode and corner, and the
project's own scripts (clock report, SLVT share and utilization, scan
shift, four-state run), each with a failing case.

Open, each listed in signoff/pending with its figure: hold at SS and TT
on the chain links of `u_ingress.config_words` (a delay-cell ECO on the
routed database, not yet in the flow, or a larger hold margin at SS
before routing); the clock leaf of schedule-table entry 10, which
breaks clock slew and the core-to-quarter group; the VDD drop; and the
random RTL compare. The hand-off views (`make views`) were tried on
copies of earlier databases only, not on run main6's final database.

The cell count is about 58% above the plan's estimate at the smallest
table size (runs/synthesis.rst gives the breakdown). The budgets of
`enc_ready` as an output and `rsp_ready` as an input now stand in the
locked limits, with a goal on the die area of at most 38,435 um2; run
main6's outline is 214.812 x 178.740 um (38,395 um2, floorplan log).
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

CI (`.ci/run`, which runs `make ci`) passed on a fresh clone of commit
f5c880e with an empty HOME in 1,212 s, with the machine otherwise idle.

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
