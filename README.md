# lucknow-ilv

lucknow-ilv is one slice of the shaped bit-level interleaver in a
probabilistic-shaping coherent transponder DSP, built in ASAP7 at
1.125 GHz. Each core cycle it takes a 192-bit word from the FEC encoder and
delivers 16 dual-polarization PCS-64QAM symbols to the symbol mapper,
through a row and column interleaver with a variable amplitude and sign
split, two ping-pong sets of six fakeram_256x64 macros each, and a
split-schedule table in flops. The RTL is SystemVerilog, and the flow is
the project's own Yosys and OpenROAD Tcl driven by make.

![Placed design](doc/placed.png)

## Status

This is a trial netlist carried through placement. It is not signed off.
Routing, the clock trees and the full `signoff` run are open.

The next table gives the targets against the measured figures. Each figure
names the run that gave it.

STATUS_TABLE

## Use

The tools are those of the machine image: Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
`signoff` command, which is the project's sign-off and is required.

| Command | Result |
|---|---|
| `make ci` | test command: `signoff --only lock,design,bench,mutants`, model tests, flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make synth` | netlist in build/lucknow_ilv/synth.v |
| `make place` | floorplan, power grid, scan, placement |
| `make report` | timing at SS in func mode and the layout picture |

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
