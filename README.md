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

Routed design of run main7: the twelve banks in four columns with the
keep-out gap in the middle, the ingress and data path to the west, the
read side to the east, and the table and configuration unit in the south
strip (`make picture`).

## Status

The block is not signed off. Five full passes are done; the latest,
run main7, was built by `make signoff` from an empty build folder: RTL
of commit a47840a, flow of commit 4ed8acf up to detailed routing and of
commit 074a286 for the ECO and final stages, with signoff/pending as in
the commit that records it. Its `signoff run` passed 27 checks and failed
clocks alone (antenna, frozen, rebuilt, levels, faults and record are not
applicable). A second `signoff run` with the clocks row of
signoff/pending as committed in f2e39c3 gave SIGNOFF OPEN: 28 checks
pass, the record check included, and clocks is open. The project's own scripts passed, except the clock report
(runs/route.rst, sections 18 to 20).

Against run main6, the random RTL compare now passes (the read-set
copies carry the keep attribute on their flops), hold is met at SS, TT
and FF in both modes after the ECO's launch swaps (+4.1, +2.6 and +2.0
ps), setup is met (+2.8 ps), and the VDD drop fell from 2.17% to 1.14%
with the M8 and M9 mesh at 10.8 um. What is open is clock structure:
port skew at SS (51.3 ps on 3 of 518 port registers, which sit on a
hand-off leaf), clock slew at TT (68.7 ps on 9 pins), and the clock
report's core skew (98.1 ps) and quarter-to-core group (91.7 ps) at SS.

The RTL was frozen at commit 8151d4d (specification, section 13); a
change needs a reason from a report, a review finding or a failing test.
Commit 2795fc0 gives the frame buffer one `read_set` register per bank,
since the single register steering the 384-bit set select missed setup
at SS by 44.5 ps in run main4, commit 8012623 writes that select as
a two-way choice, since Icarus rejected the variable index, and commit
a47840a puts the keep attribute on the copies' flops, since sign-off's
RTL reading merged them and failed the random compare of run main6.

The next table gives the targets against the measured figures, from
the sign-off of run main7 (runs/signoff.csv) unless another run is
named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at least 16 symbols per cycle | 16.0 | sign-off bench, workload run |
| Latency, last word to `map_first` | at most 24 core cycles, equal for every frame | 22, equal in every run | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the survivor is listed in tb/README.rst) | sign-off mutants |
| Bench on the final netlist, equivalence, RTL match | pass | pass | sign-off gatesim, equiv, rtl |
| Setup at SS, every mode | no violation | +2.8 ps: met in every mode and corner | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | +4.1 ps at SS, +2.6 ps at TT, +2.0 ps at FF, func and shift alike: met | sign-off slack |
| Port skew at clk_core | 44.4 ps | 51.3 ps at SS on 3 of 518 port registers: missed; TT and FF met | sign-off clocks |
| Clock slew | 60 ps | 68.7 ps at TT on 9 of 15,100 pins: missed | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | met, every switching port buffered | sign-off electrical |
| Insertion delay at SS (mean) | 350 ps core, 420 ps divided, within 5% | 352.3 core, 421.5 half, 436.8 quarter: met | `make clock-report-final` |
| Skew within a domain | 80 ps at SS and FF | core 98.1 at SS: missed; half 60.0, quarter 43.6 at SS; 51.0, 38.4, 30.3 at FF: met | `make clock-report-final` |
| Cross-ratio skew | 80 ps at SS and FF | 91.7 ps quarter to core at SS: missed; the other groups and FF met (doc/clock_report.rst) | `make clock-report-final` |
| Routing | no marker, open or short | clean: 0 violations after 30 passes, 742,850 um | sign-off routing |
| DRC, LVS | clean | DRC clean (the markers of the kinds that a stock block has are allowed by the check); LVS trace clean, no opens or shorts (the kit has no LVS deck) | sign-off drc, lvs |
| Static IR drop | 2% per rail | 1.14% VDD, 1.11% VSS: met | sign-off ir |
| Power | figure | 71.0 mW at TT on the workload | sign-off power |
| SLVT share | at most 25% | 10.1% of 94,267 cells | `make cell-report` |
| Utilization | figure | 59.7% (21,920 of 36,724 um2) | `make cell-report` |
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
the hand-off views of run main7 (`make views`, run by `make signoff`).

Open, each listed in signoff/pending with its figure: port skew and
clock slew (sign-off clocks), and core skew and quarter to core at SS
(clock report). The three port registers over the limit hang on a leaf
of the hand-off net, whose leaves are trimmed to 385 ps, not 350; the
tree stage does not yet keep port registers off those leaves. The
delay-cell step of the ECO did not converge in its one trial (runs/
route.rst, section 18); in run main7 no endpoint needed it.

The cell count is about 58% above the plan's estimate at the smallest
table size (runs/synthesis.rst gives the breakdown). The budgets of
`enc_ready` as an output and `rsp_ready` as an input stand in the
locked limits, with a goal on the die area of at most 38,435 um2, which
run main7 meets. lucknow-ilv is one level, so flat timing across a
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
| `make route` | global routing with slew, length and setup repair, the clock trim at SS, hold repair with SS and FF, then FF alone in func mode, then FF and SS in shift mode, a close step that repairs hold and then setup at SS, then detailed routing |
| `make eco` | ECO on the routed database: faster flavours on failing setup paths at SS, then slower flavours (the launching register included) on hold paths under 4 ps at SS and 2 ps at FF in func and shift mode, replayed on the routed database with every wire kept; delay cells, placed and routed, only for an endpoint that still fails (`make final` starts from it; `FINAL_FROM=eco` stops before the delay cells, `FINAL_FROM=routed` skips the ECO) |
| `make final` | filler cells, final database, DEF, netlist and GDS |
| `make clock-report-final`, `make clock-report-bad` | clock report on the extracted routed database; a copy with one SRAM clock late must fail it |
| `make signoff` | everything above from a clean checkout, extraction, the routed layout picture, the full `signoff run`, the project's own scripts at sign-off (clock report on the extracted database, SLVT share and utilization with its failing case, four-state run, scan shift on the routed database), and the hand-off views |
| `make views`, `make views-bad` | hand-off views of the final database (GDS, abstract LEF, Liberty at SS and FF, netlists with and without supply pins, SPEF, SDC of each mode), each read back by a tool that consumes it; damaged copies must be rejected |
| `make four-state`, `make scan-shift` | four-state run after reset (in CI), scan shift and capture through every chain (about five minutes, outside CI) |

CI (`.ci/run`, which runs `make ci`) passed on a fresh clone of commit
e14eae2 with an empty HOME in 1,295 s, beside the tail of run main7's
detailed routing (1,212 s on commit f5c880e with the machine otherwise
idle). The later commits change no file that CI reads apart from the
ECO script, which CI does not run.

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
| doc/clock_report.rst | cross-ratio skew report of run main7 |
| tb/README.rst | testbench runs |
| runs/ | run table and records |
