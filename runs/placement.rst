.. ======================================================================
.. placement.rst
.. Record of the floorplan and placement runs
.. ======================================================================

==========================
lucknow-ilv placement runs
==========================

1. Flow
=======

The physical flow runs from the repository root with ``make``. Every stage
is one OpenROAD script with four threads and writes its own database
under build/lucknow_ilv/. The next table lists the stages.

=========  ======================  ====================  ================================================
Stage      Script                  Output                Contents
=========  ======================  ====================  ================================================
synth      flow/synth.tcl          synth.v               Yosys netlist (section 1 of the synthesis record)
floorplan  flow/floorplan.tcl      floorplan.odb         scan swap, die size, rows, tracks, banks and
                                                         keep-out (flow/macros.tcl), pins (flow/pins.tcl)
pdn        flow/pdn.tcl            pdn.odb               taps, supply grid, supply checks
place      flow/place.tcl          placed.odb            global placement, chain stitching, repair,
                                                         legalization, check_setup
report     flow/report_timing.tcl  reports/, placed.png  timing at SS func, global route, picture
=========  ======================  ====================  ================================================

A stage reruns when the SHA-256 of its input files differs from the one
kept in build/lucknow_ilv/stamps/, whatever the file dates. ``make place``
and ``make report`` run the stages up to theirs. ``make ci`` runs the flow
through placement, the early sign-off run on placed.odb, the floorplan
check (scripts/check_floorplan.tcl) and ``check-floorplan-bad``, which
moves one bank of a copy of placed.odb 4 um west and passes only if the
check rejects the copy. The targets cts, route, final and signoff stop
with a message.

The flow stops on any warning while the SDC is read, on an endpoint that
check_setup lists and no timed path reaches, on an unclocked scan flop, on
a bank outside the core, off the site grid or overlapping another bank or
the keep-out, and on a supply pin without a net or a grid that fails
check_power_grid.

2. Floorplan
============

2.1 Die size
------------

The die is sized in flow/floorplan.tcl from the netlist after the scan
swap. The core area is the cell area plus an estimate of the taps plus
the twelve banks, over 0.54. The die is 1.2 wide to 1 high with a margin
of 2.16 um (8 rows, 45 M4 pitches) around the core, and the core is
rounded to whole rows and sites. The next table gives the result of run
``main`` (section 4).

==========================  ====================
Figure                      Value
==========================  ====================
Standard cells after swap   11,285 um2
Banks                       8,427 um2
Taps placed                 6,449 (188 um2)
Die                         214.542 x 179.010 um
Core                        210.222 x 174.690 um
Aspect (die)                1.1985
Utilization at floorplan    54.19%
==========================  ====================

The tap estimate (4,016) is lower than the count that tapcell places,
because every row segment beside a bank or the keep-out gets two end
caps. The difference is 0.19 points of utilization.

2.2 Bank field
--------------

Every coordinate follows from the die, the bank size (16.72 x 42 um) and
the keep-out centre (55% from the west, 40% from the north). The 24 um gap
between C2 and C3 is centred on the keep-out, and C1 and C4 stand one
channel width (11 um, halos included) beyond C2 and C3. The stack of three
banks has a pitch of 43.2 um, the first multiple of 2.16 um above the bank
height, so that every bank corner lies on the row grid and its M4 pins on
M4 tracks. The stack is centred on the keep-out in y. The next table gives
the placed columns of run ``main``.

======  ===========  ======  =========  ==============================
Column  West edge    Orient  Pins       Banks
======  ===========  ======  =========  ==============================
C1      61.560 um    MY      east       set 0: A0, A1, S0
C2      89.262 um    R0      west       set 1: A0, A1, S0
C3      129.978 um   MY      east       set 0: A2, A3, S1
C4      157.680 um   R0      west       set 1: A2, A3, S1
======  ===========  ======  =========  ==============================

The stack runs from y 43.2 to 171.6 um. Both channels measure 10.982 um
after the columns are snapped to the 0.054 um site grid, and the gap
23.996 um. The keep-out is a 20 x 20 um placement blockage with
obstructions on M1 to M4 at 117.998, 107.406 um. Rows are cut 2 um around
each bank and around the keep-out. Tapcell cuts rows at banks only, and
end caps left under the keep-out had no M1 rail (section 5.1).

2.3 Pins and layers
-------------------

The encoder ports are placed on the west edge on M4, the mapper ports on
the east edge on M4, and clock, reset, scan and response ports on the
south edge on M5. Pins are placed again after a first global placement.
Signals route on M2 to M7 and clocks on M4 to M7.

2.4 Supply grid
---------------

The grid of flow/pdn.tcl has the layers in the next table. The supply
pins are the M9 straps.

=====  ===================  =========  =========  ========  =======
Layer  Use                  Width      Spacing    Pitch     Offset
=====  ===================  =========  =========  ========  =======
M1     rails                0.018 um   (rows)     0.54 um   0
M2     rails                0.018 um   (rows)     0.54 um   0
M5     core straps          0.12 um    0.072 um   5.4 um    0.3 um
M5     bank straps          0.12 um    0.072 um   2.16 um   0.5 um
M6     straps               0.288 um   0.096 um   5.4 um    0.513 um
M7     straps               0.544 um   0.544 um   10.8 um   2.0 um
M8     mesh                 1.6 um     1.6 um     21.6 um   4.0 um
M9     mesh and pins        1.6 um     1.6 um     21.6 um   4.0 um
=====  ===================  =========  =========  ========  =======

The bank straps connect to the banks' M4 rails and to the M6 straps. The
M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the default arrays break the cut spacing of the deck. Both supply
nets passed check_power_grid in every run. The static drop has not been
analysed.

3. Scan
=======

Before placement every DFFHQNx1 is replaced by an SDFHx1 of the same
name and flavour, with D, CLK and QN kept and SE on ``scan_en``. After
global placement the flops are sorted by clock domain, found by tracing
each clock pin through buffers and the unit clock gates to the root
multiplexer or to one of the two divider gates. The 32 chains are shared
among the domains so that the longest chain is shortest. Each domain is
split by recursive bisection into regions of equal flop count, one per
chain, and each region is stitched along a serpentine of 2.7 um bands,
from ``scan_in[i]`` to ``scan_out[i]``. The reset synchronizer's second
stage follows its first stage directly, so no chain ends on the first
stage. The tie cell of the scan outputs is removed. The next table gives
the chains of run ``main``.

============  ======  ======  ===============
Domain        Chains  Flops   Chain length
============  ======  ======  ===============
clk_core      15      7,143   476 to 477
clk_quarter   15      7,113   474 to 475
clk_half      2       839     419 to 420
============  ======  ======  ===============

Because SDFHx1 has QN only, the data inverts at every flop of a chain.
The SI pins carry setup and hold checks in func mode too, since the
Liberty arcs of SI are not conditioned on SE.

4. Runs
=======

The next table lists the runs. The netlists are those of
build/lucknow_ilv/synth.v at the time given.

==========  ==============================  ==========  ==================================
Run         Folder                          Cells       Netlist
==========  ==============================  ==========  ==================================
e64         build/flow_try/real             90,689      64 entries, 13:30
e32         build/flow_try/e32              77,664      32 entries, 14:06
e32_nt      build/flow_try/e32_nt           77,664      as e32, placement not timing driven
main        build/lucknow_ilv (make)        75,972      32 entries, RTL of 15:05
==========  ==============================  ==========  ==================================

The next table gives the timing at SS in func mode, with ideal clocks.
Placement figures use the placement parasitic estimate of the platform's
wire RC, and route figures the estimate after global routing on M2 to M7
(adjustment 0.25). The report stage was not run on e32_nt.

============================  =========  ==========  =========  =====
Figure                        e32        e32_nt      main       Unit
============================  =========  ==========  =========  =====
WNS, placement                -132.2     -286.4      +59.8      ps
TNS, placement                -1,916     -93,688     0          ps
WNS clk_core, placement       -38.9      not run     +59.8      ps
WNS clk_half, placement       +385.2     not run     +385.8     ps
WNS clk_quarter, placement    -132.2     not run     +175.9     ps
WNS, route                    -156.8     not run     +12.0      ps
TNS, route                    -5,978     not run     0          ps
Failing endpoints, route      135        not run     0
Place stage run time          679        145         519        s
============================  =========  ==========  =========  =====

Timing-driven global placement took nearly five times as long and cut
the TNS by a factor of about 50 on the same netlist, so the flow keeps
it. The remaining failures of e32 were RTL paths (a 16-bit counter increment
from the core response queue into the quarter domain, and a rotation
amount register fanning out to about 180 permuter cells), both gone in
the RTL of run ``main``.

The next table gives the stage run times of run ``main`` on four threads.
Synthesis to pdn ran once, and place ran twice on the same inputs (after
a fix of flow/place.tcl that touched no result), with equal figures.

=========  ===============
Stage      Time
=========  ===============
synth      102 s
floorplan  8 s
pdn        44 s
place      519 s, 511 s
report     86 s, 92 s
=========  ===============

Run ``main`` ends with 79,849 instances: 70,023 from the netlist, 3,377
repair buffers and 6,449 taps. Timing-driven placement removed 5,949 of
the 5,982 buffers of the netlist. The placed utilization is 53.95%, and detailed
placement moved no cell more than 11.0 um. Global routing found no
overflow, in 53 s. The next table gives its layer usage.

=====  =========
Layer  Usage
=====  =========
M2     35.1%
M3     31.3%
M4     17.1%
M5     6.1%
M6     22.0%
M7     0.2%
=====  =========

The next table gives the five worst endpoints after global routing, all
on clk_core. They start at the half-domain reset register, and the next
fifteen of the list start at the row queue's rotation amounts.

======  ======================================  ==================================
ps      Endpoint                                Startpoint
======  ======================================  ==================================
12.0    u_splitter.amp_end[6]_reg/D             u_reset.reset_half_reg
21.4    u_splitter.amp_end[5]_reg/D             u_reset.reset_half_reg
35.2    u_splitter.sign_end[5]_reg/D            u_reset.reset_half_reg
39.3    u_splitter.amp_end[4]_reg/D             u_reset.reset_half_reg
40.8    u_splitter.sign_end[6]_reg/D            u_reset.reset_half_reg
======  ======================================  ==================================

The full lists are in build/lucknow_ilv/reports/ (placement_endpoints.rpt,
route_endpoints.rpt and the path reports). The picture placed.png colours
the table and configuration unit green, the splitter yellow, the ingress
and row queue cyan, the permuters magenta, the bank writer red, the frame
buffer dark green, the de-rotator dark magenta and the level router blue.
The placer puts the permuters in the keep-out gap, between the row queue
and the banks, rather than in the west region of the specification
(section 7). No region is fenced.

The floorplan check passed on placed.odb of run ``main`` and failed, as
it must, on the copy with a moved bank (macro_columns: 12 banks in 5
columns). The early sign-off run on placed.odb first failed sdc on the
scan ports in func mode, which had no port budget in the sign-off
configuration. With the budgets added, the last ``make ci`` passed lock,
placement (taps of 73,388 cells), exceptions, constrained and sdc
(SIGNOFF PARTIAL).

5. Problems met
===============

5.1 End caps under the keep-out
-------------------------------

Tapcell cut the rows at the banks but not at the keep-out, and placed end
caps inside it. The M1 and M2 rails are obstructed there, so
check_power_grid failed with PSM-0069 on the end caps at the keep-out's
edges. flow/macros.tcl now cuts every row that crosses the keep-out,
with the 2 um halo, before the taps are placed.

5.2 Unbuffered scan enable
--------------------------

In run e64, global routing did not finish in 12 minutes. ``scan_en``
drove 21,137 pins without a buffer, because the func SDC holds it at 0 by
case analysis and repair_design skips a constant net. flow/place.tcl lifts
the case analysis for repair_design and sets it again after, and run e32
inserted 678 buffers in 30 nets at that step, most of them on
``scan_en``. Global routing then took 54 s.

5.3 Reset synchronizer endpoint
-------------------------------

check_setup lists ``u_reset.u_pin_sync.stage_first_reg/D`` as
unconstrained, although the set_max_delay from ``rst_n`` times it (slack
857.9 ps in run ``main``). The flow accepts a listed endpoint only when a
timed path reaches it, and checks unconstrained endpoints, clocks, loops
and generated clocks. Port budgets are left to sign-off.

5.4 Dead scan output buffers
----------------------------

The scan shift simulation on the netlist written from placed.odb of run
``main`` failed on all 32 chains, with every 1 shifted out as X. Synthesis
drives the tied ``scan_out`` ports through 32 buffers from one tie cell.
After the chains were stitched to the ports, the buffers still drove
nets named ``scan_out[i]``, which write_verilog wrote unescaped, so each
port had two drivers. The stitching now removes a dead buffer and then
tries its input net in turn, and a tie cell only once nothing reads it.
In run ``main2`` the same simulation passes on all 32 chains (lengths 419
to 477), and the capture changes 2,558, 234 and 3,197 flops in the core,
half and quarter domains, with none unknown.

The same simulation showed that chain flops drive the macros' enables
during shift, so the RTL now holds the macros idle while ``scan_en`` is 1.

Run ``main2`` gives +94.2 ps of worst setup slack at placement and +20.1
ps after global routing at SS func with ideal clocks, 0 TNS and no
overflow (M2 35.7%, M3 31.7%), on 76,093 synthesized cells, a die of
214.704 x 179.010 um and 54.19% utilization at floorplan.

6. Open items
=============

- Clock tree, routing, hold repair, static drop and the deck checks have
  not been run. The via cut pitches above M6 are not yet proven by DRC.
- The slack figures use ideal clocks. The scan hops will need hold
  buffers in func mode once the tree is built.
- Utilization at floorplan is judged from the cell area recorded by the
  floorplan stage in the database, with the taps and banks counted from
  the placed database.
