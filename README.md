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

Routed design of run main3: the twelve banks in four columns with the
keep-out gap in the middle, the ingress and data path to the west, the
read side to the east, and the table and configuration unit in the south
strip (`make picture`).

## Status

The first full pass is done: the netlist of the frozen RTL is placed,
scan-stitched, clocked, routed with no violation, filled and streamed to
GDS, and the full `signoff run` has run on it in every mode and corner.
It is not signed off. Its verdict is SIGNOFF OPEN: 26 checks pass,
antenna is not applicable (the kit has no antenna rules), and slack,
clocks and electrical are open; their misses stand in signoff/pending
with their figures, as do the clock report's.

The RTL is frozen at commit 8151d4d (specification, section 13). A later
RTL change needs a reason from a report, a review finding or a failing
test.

The next table gives the targets against the measured figures. Unless
another run is named, a figure comes from the sign-off of run main3, the
database built by the flow of commit 47ac90b (runs/route.rst, sections 5
and 6; runs/signoff.csv).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at least 16 symbols per cycle | 16.0 | sign-off bench, workload run |
| Latency, last word to `map_first` | at most 24 core cycles, equal for every frame | 22, equal in every run | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (19 of 20; the survivor is listed in tb/README.rst) | sign-off mutants |
| Bench on the final netlist, equivalence, RTL match | pass | pass | sign-off gatesim, equiv, rtl |
| Setup at SS, every mode | no violation | -24.9 ps, 4 endpoints (func): missed | sign-off slack |
| Hold at SS, TT and FF, every mode | no violation | -9.6 / -29.0 / -40.9 ps (190 endpoints at FF): missed | sign-off slack |
| Port skew at clk_core | 44.4 ps | 54.9 ps, 5 of 516 port registers: missed | sign-off clocks |
| Clock slew | 60 ps | 266 ps at TT on 1,327 pins: missed | sign-off clocks |
| Slew, capacitance, port buffers | Liberty and SDC limits | 242 pins over 320 ps at SS, one pin 24.7 fF, 16 input ports without a buffer: missed | sign-off electrical |
| Insertion delay at SS (mean) | 350 ps core, 420 ps divided, within 5% | 336.3 core, 368.9 half, 409.4 quarter: half missed | `make clock-report-final` |
| Cross-ratio skew | 80 ps at SS and FF | 104.2 ps core to quarter at SS: missed | `make clock-report-final` |
| Routing | no marker, open or short | clean: 0 violations after 5 iterations, 702,455 um | sign-off routing |
| DRC, LVS | clean | DRC 0 violations (53,558 markers of the kinds that a stock block has, which the check allows); LVS trace clean, no opens or shorts (the kit has no LVS deck) | sign-off drc, lvs |
| Static IR drop | 2% per rail | 1.61% VDD, 1.44% VSS | sign-off ir |
| Power | figure | 67.1 mW at TT on the workload, of which 37.7 mW in the macros | sign-off power |
| SLVT share | at most 25% | 10.7% of 88,334 cells | `make cell-report` |
| Utilization | figure | 57.6% (21,187 of 36,752 um2) | `make cell-report` |
| Scan shift through every chain, with a capture | every chain flushes | 32 of 32 chains, 15,095 flops | `make scan-shift-final` |
| No control output unknown after reset | none | none in 1,241 cycles | `make four-state` |
| Outline | rectangle 1.2 wide to 1 high | 214.704 x 179.010 um (1.1994) | flow |
| Cells | about 48,000 planned, ceiling 96,000 | 76,081 synthesized at 32 entries | sign-off size |

Closed: the specification, interface and review table, the reference
model, the RTL of every unit with all twelve macros, the testbench with
mutants and coverage in CI, constraints for both modes, the flow from
synthesis to GDS, the sign-off run in every mode and corner, and the
project's own scripts (clock report, SLVT share and utilization, scan
shift, four-state run), each with a failing case.

Open, each listed in signoff/pending: hold at FF (the hold ECO at FF
alone, flow/eco.tcl, stopped in detailed routing on DRT-1231 and is not
in the flow's default path, runs/route.rst section 4), setup at SS on
one input port path, port skew and clock slew, the trees' insertion and
cross-ratio skew after routing (trimmed on the placement estimate, they
drifted when routed), slew on the schedule table's nets and the input
port buffers. The cell count is about 58% above the plan's estimate at
the smallest table size (runs/synthesis.rst gives the breakdown). The
locked limits have no budget for `enc_ready` as an output or `rsp_ready`
as an input, so those two budgets are entered in the sign-off
configuration and the func SDC (interface specification, section 1).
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
| `make route` | global routing with slew and setup repair and the clock trim at SS, hold repair at FF, then detailed routing |
| `make eco` | hold repair at FF alone on the routed database, with the nets of the new cells and their neighbours routed again (`make final FINAL_FROM=eco` starts from it) |
| `make final` | filler cells, final database, DEF, netlist and GDS |
| `make clock-report-final`, `make clock-report-bad` | clock report on the extracted routed database; a copy with one SRAM clock late must fail it |
| `make signoff` | everything above from a clean checkout, extraction, the routed layout picture, the full `signoff run`, and the project's own scripts at sign-off (clock report on the extracted database, SLVT share and utilization with its failing case, four-state run, scan shift on the routed database) |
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
