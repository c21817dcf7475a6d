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

Routed design of run main4: the twelve banks in four columns with the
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

The RTL is frozen at commit 8151d4d (specification, section 13). A later
RTL change needs a reason from a report, a review finding or a failing
test.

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

Open, each listed in signoff/pending: setup at SS (58 endpoints, among
them input-port paths whose budget counts from a hand-off register that
the flow's sessions pick before the parasitics are estimated), hold at
SS, TT and FF, port skew at SS, clock slew on 14 pins, slew on 43 pins
at SS (repair buffers of the schedule table and one `u_row_queue` net
with 53 loads, which no step after the trim repairs), two scan outputs without a buffer, and the core tree's skew and
one cross-ratio group from the late core leaves. The hold ECO on the
routed database (flow/eco.tcl) stops in detailed routing on DRT-1231 at
a pin that no new cell stands beside, so it is not in the flow's default
path (runs/route.rst, section 4). The next run is planned to estimate
parasitics before each session reads the SDC, so that each port budget
counts from the register that sign-off picks; to run repair_design after
every timing repair, with no buffer removal after the trim; and to look
again at the late core leaves. None of this has run yet. The cell count
is about 58% above the plan's estimate at the smallest table size (runs/synthesis.rst gives the
breakdown). The locked limits have no budget for `enc_ready` as an
output or `rsp_ready` as an input, so those two budgets are entered in
the sign-off configuration and the func SDC (interface specification,
section 1). lucknow-ilv is one level, so flat timing across a hierarchy
does not apply (specification, section 10).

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
