.. ======================================================================
.. route.rst
.. Record of the routing runs of lucknow-ilv
.. ======================================================================

====================
Routing runs
====================

1. Run route1
=============

Run route1 took the clock tree of run cts_mn2 (runs/cts.rst, section 7)
through ``flow/route.tcl`` with the trunk rule at double width and double
spacing and the trunks on M4 and M5. Its scripts were not committed in
that form; commit ebd3c44 holds the later form described in section 2.

Global routing took 469 s at 8 threads and left no overflow, with
735,803 um of wire on 91,085 nets. On the global routes the flow read, in
its two-corner session:

===========================  ==========  ==========  ==========  ==========
Step                         SS setup    SS hold     FF setup    FF hold
===========================  ==========  ==========  ==========  ==========
after global routing         -16.8       -73.2       not kept    -102.3
after repair                 +5.9        +7.8        +187.1      -7.6
===========================  ==========  ==========  ==========  ==========

Repair added 1,510 hold buffers and 7 buffers for slew, and left one
slew miss of 2.65 ps on a scan input pin.

Detailed routing ran at 8 threads with about 31 GB of memory and did not
converge in useful time:

=========  ==========  ==========
Iteration  Minutes     Violations
=========  ==========  ==========
0          36          46,527
1          46          13,857
2          38          11,557
=========  ==========  ==========

The markers after iteration 2 were mostly "Rect Only" shorts on M5
(2,213), M4 (1,422) and M2 (801), and end-of-line keep-out on M2 (2,007).
The "Rect Only" markers sat where the double-width trunk wires met
single-width vias and pins: M2 to M7 are RECTONLY layers, on which the
router cannot widen a wire into a via. The run was stopped by the end of
the session during iteration 3 and left no routed database.

The next run therefore keeps double spacing but drops double width from
the trunk rule, and routes the trunks on M6 and M7 as the clock plan
asks. The global router applies the clock layer range to every net of
type CLOCK, so the leaf nets are typed SIGNAL while the global routes are
made and CLOCK again before the database is written.

2. Trunk rule trials on run main3
=================================

Run main3 (runs/cts.rst, section 8) has 1,301 trunk nets, clock nets
that drive no register or macro clock pin. 1,033 of them span under 5 um
(the trim buffers' stubs next to a leaf), 71 span 10 to 20 um, 101 span
20 to 50 um and 96 span 50 um or more. The global router gives the clock
layer range to every clock net without a register or macro clock pin,
whatever its signal type, so all 1,301 route on M6 and M7 once the clock
range is M6 to M7.

The first global route of run main3, with the double-spacing rule on
every layer (``-spacing {*2}``) on all 1,301 trunk nets, was still in
overflow after 38 extra iterations (33 minutes) and was stopped. Trials
then ran global routing alone on the same database, at 4 threads, with
the slow corner only and at most 10 congestion iterations:

======  ===========  ==========================================  ==============================
Trial   Clock range  Trunk rule                                  Result
======  ===========  ==========================================  ==============================
a       M6-M7        double spacing on every layer, 1,301 nets   overflow after several rounds of 10 iterations; stopped
b       M6-M7        none                                        no overflow after 8 extra iterations, 2 min 35 s, 845,726 um
c       M4-M7        double spacing on every layer, 1,301 nets   no overflow, 5 min 41 s, 872,046 um
e       M6-M7        0.064 um spacing on M6 and M7, 197 nets     no overflow after 8 extra iterations
======  ===========  ==========================================  ==============================

A second start of the main run with double spacing on every layer on
the 197 nets that span 20 um or more was still in overflow after 19
extra iterations and was stopped. A spacing rule on every layer also
widens the stubs that a trunk takes down to its pins on M2 to M5, where
the leaf cells crowd; on M6 and M7 alone it costs no more than no rule.
The flow therefore gives trunks that span 20 um or more double spacing
(0.064 um against the 0.032 um minimum) on M6 and M7, as in trial e.

3. Run main3, global routing
============================

Run main3 routed globally with the trunk rule of section 2 at commit
8151d4d plus the working-tree form of flow/route.tcl that the next commit
holds. The stage took 1,311 s at 8 threads. The first global route took
3 min 18 s and left no overflow, with 861,513 um of wire:

======  ==========  ==========  =========
Layer   Resource    Demand      Usage
======  ==========  ==========  =========
M2      735,452     306,150     41.6%
M3      1,024,264   373,926     36.5%
M4      783,266     207,005     26.4%
M5      844,744     103,884     12.3%
M6      623,885     189,508     30.4%
M7      631,694     17,494      2.8%
======  ==========  ==========  =========

Figures in ps from the flow's two-corner session (grt.log) and from
sessions with one corner loaded (``estimate_parasitics -global_routing``
on grt.odb), which is how sign-off times:

=====================================  ========  ========  ========  ========
Step                                   SS setup  SS hold   FF setup  FF hold
=====================================  ========  ========  ========  ========
global route, two corners              -131.1    -47.8     +168.2    -50.5
after repair, two corners              -29.0     -12.8     +145.4    -31.3
after repair, one corner a session     -29.0     -7.5      +133.5    -31.3
=====================================  ========  ========  ========  ========

Repair buffered 100 nets for slew (188 buffers), inserted 5 buffers and
resized 39 cells for setup, and inserted only 2 hold buffers before it
stopped (RSZ-0064) with 1,032 endpoints in violation at the start. In the
one-corner sessions 18 endpoints miss setup at SS (total -239 ps), 7
miss hold at SS and 299 miss hold at FF. The setup misses are input-port
paths: the port budget counts from a core register's clock pin, and hold
buffers from the tree stage (nine on ``enc_type`` into
``u_ingress.config_valid_reg``) now sit on the setup path. The FF hold
misses are shift steps and paths from the quarter and half domains into
core registers (``u_ingress.config_words`` into the splitter, 151
endpoints; ``u_frame_buffer.write_data`` scan steps, 14; response hand-off,
34). After repair, slew still misses on the schedule table's scan and
select nets (up to 454.5 ps against 320 ps).

4. Hold repair at FF alone
==========================

flow/eco.tcl repairs hold on the routed database with the fast corner
alone and parasitics extracted from routed.odb, places only the new
cells and routes the nets that they touch (``make eco``; ``make final
FINAL_FROM=eco`` then starts from its database). A trial of the same
repair on grt.odb of run main3, with global-route parasitics and without
the detailed routing, inserted 614 hold buffers on 477 endpoints:

==========================  ==========  ==========  ==========  ==========
Session, one corner each    SS setup    SS hold     FF hold     SS setup
                                                                endpoints
==========================  ==========  ==========  ==========  ==========
grt.odb                     -29.0       -7.5        -31.3       18
after the trial repair      -29.0       -1.0        +4.7        32
==========================  ==========  ==========  ==========  ==========

The SS setup total went from -239 to -335 ps, as hold buffers landed on
paths with little setup margin at SS.

On routed.odb of run main3 (section 5) the stage read -40.9 ps of hold at
FF, found 431 endpoints in violation and inserted 414 hold buffers (491
cells with the placer's moves), and cleared the wires of 955 nets. Its
detailed routing then stopped 12 minutes in with DRT-1231: the scan
enable pin of ``u_row_queue.amp_place[157]_reg``, on a net that the
repair did not touch, had no access point left beside a new buffer. The
sign-off of section 6 therefore starts from routed.odb, without the hold
ECO.

Two later forms of the stage ran on the same database of run main3: the
flow/eco.tcl of commit a3a977d, and the same without its padding. Both
cleared the
wires of the new cells' nets and of every cell within 1 um of a new cell
in its row and the rows above and below (491 cells added, 4,667 to 4,699
cells beside them, about 8,350 nets), and retried detailed routing after
clearing the nets of the cell named in a DRT-1231 message. The second
also kept one free site on each side of every new cell. Both stopped
again on DRT-1231 at the same pin, ``u_row_queue.amp_place[157]_reg/SE``,
in the first iteration (about 12 minutes in), and again after its nets
were cleared. A dump of the placement after the repair found no new cell
within 3 um of that flop, so the loss of the access point does not come
from a neighbour, and the stage stays out of the flow's default path
(``FINAL_FROM ?= routed``). The cause is open.

5. Run main3, detailed routing
==============================

Run main3's database was built by the flow of commit 47ac90b: the
stages up to detailed routing at 334364f, whose inputs it does not
change. Detailed routing took 5,523 s at 8 threads (1 h 24 min in
the router, peak 17.0 GB) and ended with no violation and no antenna
violation. The violations after each iteration were:

=========  ==========
Iteration  Violations
=========  ==========
0          33,475
1          6,062
2          5,054
3          163
4          1
5          0
=========  ==========

After iteration 1 the markers were mostly end-of-line keep-out on M2
(2,271), metal spacing on M3 (768) and end-of-line spacing on M2 (499).
The routed design has 702,455 um of wire and 1,017,314 vias. The final
stage added 445,123 filler cells of all three threshold flavours (with
one flavour only the placer stopped on DPL-0050), and the GDS merge
wrote 193 cells below the top.

6. First full sign-off
======================

``signoff run signoff/lucknow_ilv.toml --record -j 8`` ran on the final
database of run main3 (the flow of commit 47ac90b) in 40 minutes. Every
check ran. Its misses are:

============  ==========================================================
Check         Miss
============  ==========================================================
slack         setup -24.9 ps at SS func (4 endpoints: ``enc_type`` into
              ``u_ingress.config_valid_reg`` behind nine hold buffers of the
              tree stage); hold -9.6 ps at SS, -29.0 ps at TT and -40.9 ps
              at FF (190 endpoints), the same in func and shift
clocks        port skew 54.9 ps against 44.4 ps at clk_core (5 of 516 port
              registers); clock slew 266 ps against 60 ps at TT on 1,327
              frame-buffer register clock pins
electrical    slew over 320 ps on 242 pins at SS (schedule table, worst
              488.6 ps); capacitance 24.7 fF against 23.0 fF on one pin;
              16 input ports that meet logic with no buffer
============  ==========================================================

Design, bench, coverage, mutants, size, gatesim, equiv, rtl (37 of 46,637
points rest on random cycles), structure, crossings, placement, macros,
grid, routing, antenna (the kit has no antenna rules; N/A in the repeat), power (67.1 mW),
ir, drc, lvs (no LVS deck in the kit: metal and vias traced to the cells'
pins), corners, parasitics, sdc, constrained, exceptions and goals
passed. That run failed besides on the pending rows of the earlier
stages under which nothing failed any more. The rows were removed,
signoff/pending got one row for each of the three open checks, and the
run was repeated on the same database without --record (30 minutes,
``-j 8``). Its summary (build/signoff/lucknow_ilv, excerpt):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 64 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  bench        14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  crossings    3 of 3 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  grid         7 of 7 items passed, 416 s
    PASS  lvs          7 of 7 items passed, 575 s
    OPEN  electrical   0 of 13 items passed, 691 s
    PASS  parasitics   3 of 3 items passed, 693 s
    OPEN  slack        29 of 36 items passed, 698 s
    PASS  corners      11 of 11 items passed, 698 s
    PASS  macros       7 of 7 items passed, 705 s
    PASS  gatesim      20 of 20 items passed, 789 s
    PASS  power        3 of 3 items passed, 881 s
    PASS  exceptions   3 of 3 items passed, 1336 s
    PASS  constrained  19 of 19 items passed, 1337 s
    OPEN  clocks       11 of 16 items passed, 1338 s
    PASS  sdc          21 of 21 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1503 s
    PASS  routing      5 of 5 items passed, 1633 s
    PASS  rtl          7 of 7 items passed, 1779 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN lucknow_ilv (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

7. Clock report on the routed database
======================================

``make clock-report-final`` on final.odb with final.spef (excerpt of
build/lucknow_ilv/routed_clock/reports/clock_slow.txt and clock_fast.txt):

::

    corner slow
    domain        sinks     mean      min      max     skew   target  verdict
    clk_core       7143    336.3    314.3    394.0     79.7      350  insertion met, skew met
    clk_half        863    368.9    335.7    409.9     74.2      420  insertion missed, skew met
    clk_quarter    7113    409.4    386.8    434.3     47.5      420  insertion met, skew met
    core->half          823     913      82.0     -16.2     82.0  missed
    half->core          397    1162      25.0     -28.2     28.2  met
    core->quarter      6723    7394     104.2      33.9    104.2  missed
    quarter->core       299    1622     -45.1    -101.5    101.5  missed

    corner fast
    clk_core       7143    220.3    191.9    277.5     85.5        -  skew missed
    clk_half        863    226.4    206.0    283.9     77.9        -  skew met
    clk_quarter    7113    243.5    229.0    266.2     37.2        -  skew met
    core->half          823     913      82.1     -16.6     82.1  missed
    half->core          397    1162      15.2     -14.5     15.2  met
    core->quarter      6723    7394      64.3       4.3     64.3  met
    quarter->core       299    1622      -4.7     -66.9     66.9  met

The trees were trimmed on the placement estimate (clock wires on M5).
Routed, the half tree's long trunks on M6 and M7 came out 43 ps faster
(368.9 against 411.9 ps), and the core tree 26 ps faster. The global-route
estimate of grt.odb already showed the drift (half 386.9 ps, core skew
84.5 ps at SS). The next step trims the trees again on the global-route
or extracted parasitics.

8. Causes of the misses of run main3
====================================

Sessions with one corner loaded on routed.odb of run main3 and its
extraction (routed.spef) read the misses of section 6 back to these
causes:

- **Clock slew.** At TT, 43 of 672 register leaf nets had clock pins over
  60 ps. Each leaf buffer (BUFx16f) drove up to 60 clock pins, and the
  builder's clusters (``-sink_clustering_size 60``,
  ``-sink_clustering_max_diameter 100``) spanned up to 157 um. The worst,
  a leaf of the set-1 write gate with 60 pins over 103 um, had 13.5 ps at
  its buffer and 266.0 ps at the far pin, after 88.9 ps of wire delay.
  Leaves with 60 pins over 25 to 60 um reached 64 to 82 ps; the schedule
  table's gated leaves, 12 pins over up to 90 um, stayed under 51 ps.
  Clustering at 30 sinks and 50 um in the builder itself, tried on
  placed.odb, made the core tree one level deeper in part (path depth 5
  to 6), its trimmed mean 376.6 ps against 361.3 and its spread 95 ps
  against 47. The tree stage therefore keeps the builder's clusters and
  splits each leaf of more than 30 pins or 40 um into slabs driven by
  copies of its leaf buffer from the same net (``split_leaves`` in
  flow/cts.tcl): 398 leaves, 429 copies.
- **Port skew.** ``u_ingress.reset_hold_reg`` and four other port
  registers sit on a core leaf of 60 pins over 73 um whose buffer and
  wire took 98.2 ps at SS, against 52.6 ps on a typical leaf. The split
  leaves and the trim on the global routes (below) act on it.
- **Slew and capacitance.** The 242 pins over 320 ps at SS sit on nets
  of the schedule table driven by SDFHx1 outputs over 60 to 108 um
  (``u_schedule_table.g_entry[30].masks[35]_reg/QN``, 32.6 fF, 428.3
  ps) and by repair buffers with 34 loads over 78 um. The scan flops
  were barred from resizing (SDF* is a don't-use for synthesis), and a
  trial ``repair_design`` on the extracted database left 77 nets still
  over. From the tree on, SDFHx2 to SDFHx4 (LVT) may replace an SDFHx1,
  and repair keeps a fifth of the slew and capacitance limits in hand and
  cuts nets at 60 um.
- **Port buffers.** 16 data inputs drove logic straight, or a hold
  buffer beside logic. The repair after the tree now gives every data
  input a BUFx4 of its own (``buffer_ports -inputs``, and
  ``insert_buffer`` for inputs under case analysis).
- **Insertion and cross-ratio skew.** The trim ran on placement
  estimates with clock wires on M5; routed, the trunks ran on M6 and M7.
  The global-route step now trims every branch again to the target that
  the tree stage keeps with each sink, on the global routes, with an
  allowance of 15 ps for the drift of detailed routing.
- **Hold at FF.** The repair on the global routes loaded both corners;
  it now runs in a session with the fast corner alone (ROUTE_STEP=hold),
  and the setup repair and trim in one with the slow corner alone.

9. Run main4, global routing
============================

Run main4 takes the tree of runs/cts.rst, section 9, through the global
routing steps of flow/route.tcl, each a session of its own with one
corner loaded: ``global`` (routing, slew and setup repair at SS),
``split``, ``trim`` (both at SS), ``hold`` (FF) and, ahead of detailed
routing, a hold repair at SS in the ``detail`` session.

Global routing took 2 min 44 s at 8 threads and left no overflow, with
887,272 um of wire (861,513 in run main3). It read -157.7 ps of setup
(total -36,067 ps) and -74.7 ps of hold at SS. repair_design then cut
1,307 nets over 60 um (1,561 buffers, 54 cells resized) in about 20
minutes, and setup repair left -63.6 ps (total -652 ps) once the new
cells were routed.

The leaf split of the tree stage doubled the loads of the nets above the
leaves. On the global routes the latest core leaf read 471.2 ps at SS:
``clkbuf_3_4_0_clock_root_regs`` drove 27 leaf buffers over 134 um
(96.4 fF, 86 to 92 ps of slew at their inputs), and the leaf buffer's
stage took 127.3 ps. The ``split`` step therefore copies each buffer
that drives more than 16 clock buffers, as the tree stage does for the
leaves (``split_trunks`` in flow/clock_trim.tcl). A first form also split
every buffer net wider than 80 um (39 nets, 45 copies): the copies put
long input wires on the levels above them, and every leaf read 70 to
160 ps later (core mean 445.0 ps). That form was stopped; split by load
alone (11 nets, 12 copies) it gave these leaf means at SS on the global
routes:

=================  ======  =============  =============
Target             Leaves  Before split   After split
                           mean (range)   mean (range)
=================  ======  =============  =============
clk_core 350       195     375.4          347.0
                           (334.9-471.2)  (322.7-442.7)
clk_core 385       62      360.4          350.6
                           (331.8-378.2)  (305.3-400.1)
clk_half 410       52      375.0          375.0
                           (360.4-395.0)  (360.4-395.0)
clk_quarter 420    700     419.1          417.2
                           (392.2-461.7)  (376.5-446.0)
=================  ======  =============  =============

The ``trim`` step then brings each leaf up to its target plus 15 ps in
one round: a second round of incremental routing in the same session
stopped the next buffer insertion (EST-0104), and a first try that
refreshed between rounds stopped so.

The trim inserted 845 buffers; setup repair then resized 20 cells and
removed 2 buffers. After the trim, at SS on the global routes: setup
-2.3 ps (total -2.25 ps), hold -45.3 ps, and leaf means

=================  ======  ======  ======  =======
Target             Leaves  Mean    Lowest  Highest
=================  ======  ======  ======  =======
clk_core 350       195     362.0   340.6   442.7
clk_core 385       62      394.1   377.7   407.5
clk_half 410       52      410.6   387.6   436.5
clk_quarter 420    700     433.2   407.8   450.8
=================  ======  ======  ======  =======

against targets 15 ps above the kept ones. 51 pins still read over 320
ps of slew, 44 of them on one net of ``u_row_queue`` (``place5202``, a
BUFx5 with 53 loads over 42 um, 398 ps), which no later step repairs.

The ``hold`` step, with the fast corner alone, read -78.2 ps of hold at
FF and inserted 1,214 hold buffers on 737 endpoints (+4.8 ps after). The
``detail`` session then read -32.4 ps of setup and -8.7 ps of hold at SS
on the global routes; hold repair at SS inserted 20 buffers (+5.6 ps),
and setup stayed at -32.4 ps (total -78.6 ps). The worst setup path runs
from ``enc_first`` to ``u_ingress.align_event_seen_reg``: the port's
budget counts from ``u_bank_writer.write_amp[194]_reg``, a hand-off
register whose clock arrives at 416.4 ps, 86 ps after the capture
register's, and a hold buffer from the fast corner's repair sits ahead
of the port buffer. The flow's sessions read the SDC, and with it the
reference register of each port budget (``at_mean_arrival``), before
the parasitics are estimated.

10. Run main4, detailed routing
===============================

Detailed routing of grt_hold.odb (after the SS hold repair of the
``detail`` session) took 2 h 0 min in the router at 8 threads, peak 17.5
GB, and ended with no violation after 9 iterations (43,812, 9,048, 7,834,
552, 138, 54, 1, 1, 0): 746,668 um of wire (M2 147,531, M3 241,744, M4
162,762, M5 69,923, M6 110,771, M7 13,935) and 1,093,606 vias. The stage
took 7,944 s in all. More cells (hold, long-wire and trim buffers) gave
more markers in the first iterations than in run main3 (33,475 after
iteration 0) and four more iterations.

``make clock-report-final`` on final.odb with final.spef (excerpt of
build/lucknow_ilv/routed_clock/reports/clock_slow.txt and
clock_fast.txt):

::

    corner slow
    domain        sinks     mean      min      max     skew   target  verdict
    clk_core       7143    349.6    315.7    417.7    102.0      350  insertion met, skew missed
    clk_half        863    402.5    380.2    430.5     50.3      420  insertion met, skew met
    clk_quarter    7113    434.7    409.4    456.3     47.0      420  insertion met, skew met
    core->half          823     913      53.9      -8.5     53.9  met
    half->core          397    1162       3.8     -44.0     44.0  met
    core->quarter      6723    7394      79.8      32.7     79.8  met
    quarter->core       299    1622     -15.1     -82.0     82.0  missed

    corner fast
    clk_core       7143    222.0    197.7    292.0     94.4        -  skew missed
    clk_half        863    242.9    231.7    268.0     36.3        -  skew met
    clk_quarter    7113    259.0    242.1    281.9     39.8        -  skew met
    core->half          823     913      35.4     -11.9     35.4  met
    half->core          397    1162      -4.0     -33.8     33.8  met
    core->quarter      6723    7394      50.2       7.0     50.2  met
    quarter->core       299    1622      -1.1     -43.4     43.4  met

Every mean is now within 5% of its target at SS (run main3: half 368.9
ps against 420), and three of the four cross-ratio groups are within 80
ps at both corners (run main3: three missed at SS). Open: the core
tree's skew (102.0 ps at SS, 94.4 ps at FF, against 80 ps), from the
late core leaves that no trim can bring forward (442.7 ps on the global
routes), and quarter to core at SS, 82.0 ps.

11. Second full sign-off
========================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on the final database
of run main4 (the flow of commit a3a977d, with signoff/pending holding
the rows of run main3): final, GDS and extraction took 146 s, and the
sign-off 33 minutes. Every check ran, and every open check had failures
under its pending row. Its summary (build/signoff/lucknow_ilv, excerpt):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  crossings    3 of 3 items passed, 168 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  placement    4 of 4 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  gatesim      20 of 20 items passed, 593 s
    PASS  lvs          7 of 7 items passed, 626 s
    PASS  macros       7 of 7 items passed, 700 s
    OPEN  electrical   6 of 13 items passed, 750 s
    PASS  parasitics   3 of 3 items passed, 756 s
    OPEN  slack        29 of 36 items passed, 762 s
    PASS  corners      11 of 11 items passed, 762 s
    PASS  power        3 of 3 items passed, 851 s
    PASS  ir           2 of 2 items passed, 1417 s
    PASS  exceptions   3 of 3 items passed, 1586 s
    PASS  constrained  19 of 19 items passed, 1588 s
    OPEN  clocks       13 of 16 items passed, 1588 s
    PASS  sdc          21 of 21 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  routing      5 of 5 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1745 s
    PASS  rtl          7 of 7 items passed, 1990 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lucknow_ilv (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its misses:

============  ==========================================================
Check         Miss
============  ==========================================================
slack         setup -44.5 ps at SS func (58 endpoints, total -822 ps;
              worst ``u_frame_buffer.read_set_reg`` to
              ``u_derotator.captured_data[61]_reg``); hold -13.3 ps at SS,
              -16.3 ps at TT and -16.5 ps at FF in func (28 endpoints at
              FF, worst ``rsp_ready`` to ``u_response.release_pointer[0]``),
              -7.7 ps at FF in shift (27 endpoints)
clocks        port skew 58.3 ps against 44.4 ps at clk_core at SS (18 of 516
              port registers; TT 41.2 and FF 42.4 ps met); clock slew 92.4
              ps against 60 ps at TT on 14 of 15,095 pins
electrical    slew over 320 ps on 43 pins at SS (worst 376.9 ps), 10 at TT
              and 3 at FF; ``scan_out[28]`` and ``scan_out[29]`` meet logic
              with no buffer. Capacitance met
============  ==========================================================

Against run main3, hold misses fell from 190 endpoints at FF (-40.9 ps)
to 28 (-16.5 ps), clock slew misses from 1,327 pins (266 ps) to 14 (92.4
ps), slew misses at SS from 242 pins to 43, and port buffer misses from
16 input ports to 2 scan outputs; capacitance is met. Setup at SS went
from -24.9 ps on 4 endpoints to -44.5 ps on 58, and port skew at SS from
54.9 ps on 5 port registers to 58.3 ps on 18. IR drop read 1.49% on VDD
and 1.42% on VSS, power 70.4 mW at TT on the workload, wire 746,669 um.
The figures were written to runs/signoff.csv.

The project's own scripts then ran in the same target: the clock report
on the extracted database failed on the misses of section 10 (listed in
signoff/pending under clock_report); its late-SRAM copy was rejected;
the cell report gave 10.1% SLVT of 93,788 cells and 59.5% utilization
(21,863 of 36,752 um2), and its all-SLVT copy was rejected; the
four-state run and its cut-reset case behaved as expected; the scan
shift on the routed netlist flushed 32 of 32 chains (15,095 flops,
lengths 419 to 477) and its capture changed 2,908 flops with none
unknown (518 s).


12. Run main5, global routing
=============================

Run main5 (flow of commit 2795fc0; tree in runs/cts.rst, section 10)
changes the route steps as follows: each session estimates parasitics
and then reads the SDC again (``estimate_with_sdc`` in flow/common.tcl),
so that each port budget counts from the register that sign-off picks;
``repair_design`` (a fifth of the limits in hand, 60 um) follows every
timing repair; setup repair after the trim keeps 10 ps in hand and
removes no buffer; hold is repaired in three sessions, ``hold`` with SS
and FF loaded and a setup margin of 10 ps, ``hold_fast`` with FF alone,
and ``hold_shift`` with FF alone in shift mode.

Global routing left no overflow with 878,292 um of wire. Setup at SS read
-108.3 ps and hold -62.4 ps; repair_design buffered 1,095 nets (1,250
buffers) and setup repair left -46.8 ps (main4: -63.6 ps). The split
step copied 12 trunk buffers (13 copies) and the trim added 668 buffers.
Leaf means at SS on the global routes (FLW-0063):

=================  ======  =============  ======  ======  =======
Target             Leaves  Before trim    After   After   After
                           mean (range)   mean    lowest  highest
=================  ======  =============  ======  ======  =======
clk_core 350       212     328.0          358.7   340.3   374.3
                           (313.9-355.6)
clk_core 385       70      358.4          394.7   381.8   421.9
                           (314.5-421.8)
clk_half 410       60      383.1          415.3   397.9   434.4
                           (362.6-413.3)
clk_quarter 420    578     427.2          433.4   418.3   458.1
                           (401.2-455.8)
=================  ======  =============  ======  ======  =======

With the clock pins under the core sinks, the core leaves of the 350 ps
group span 34 ps after the trim (main4: 102 ps, 340.6 to 442.7). The
spread left in the core domain is the hand-off group's latest leaf
(421.9 ps) and, across domains, the quarter tree's schedule-table
leaves (458.1 ps), which no trim can bring earlier.

After the trim, setup read -25.2 ps at SS (setup repair resized 66
cells; the slew repair after it cut 453 nets over 60 um with 508
buffers). The two-corner ``hold`` session read -76.9 ps of setup at SS
before any change, 51.7 ps worse than the SS session on the same
database: with two corners loaded the divided clocks take part of their
latency from the other corner, so its setup margin did not guard the
paths that SS alone times. It repaired 874 hold endpoints with 981
buffers (hold +5.2 ps at SS, +4.4 ps at FF); ``hold_fast`` found 6
endpoints (7 buffers) and ``hold_shift`` 1 (1 buffer). The ``detail``
session, with SS alone, then read -58.3 ps of setup and +5.2 ps of hold:
the hold buffers cost 33 ps of SS setup again, against 30 ps in run
main4. Hold repair that sees SS setup needs the SS slack of each path
carried into the FF session (or a setup check at SS after it), which
this run does not have.

13. Run main5, detailed routing, and the flavour-swap ECO
=========================================================

Detailed routing of run main5 started from grt_hold_shift.odb at 8
threads. It converged more slowly than run main4's, but to zero: 30
passes, with 58,790, 16,263, 13,116, 2,958, 2,044, 1,533, 1,275, 1,139,
847, 565, 405, 214, 205, 190, 110, 101, 67, 67, 24, 23, 23, 13 (six
passes), 5, 5 and 0 violations (run main4: 9 passes, 43,812 to 0). It
took 15,492 s (4 h 18 min, run main4: 2 h 12 min), with 750,707 um of
wire and 1,126,342 vias; the markers were mostly end-of-line keep-out,
shorts and spacing on M2 to M4. The run
gained 241 output port buffers and 989 hold buffers over run main4 at
about the same wire length; whether either crowds the spots that the
router kept reworking was not checked.

The ECO stage (flow/eco.tcl) was written and tried on run main4's final
database and its extraction, in a build folder of its own, while this
routing ran. Each step is a session with one corner and one mode.

=============  ====================================================
Step           Result on run main4's final database
=============  ====================================================
setup (SS)     setup -44.5 ps, total -822 ps, 58 endpoints before,
               as sign-off read them; +0.1 ps and no failing endpoint
               after 19 swaps to SLVT (mostly OR2 and OR3 cells of
               ``u_amp_permuter``); 856 cells on paths with under 40
               ps of slack listed for the hold steps. This try ran
               without the 5 ps setup margin that the committed
               script keeps
hold_slow      3 endpoints at SS (worst -13.3 ps, ``rsp_ready`` to
(SS)           ``u_response.release_pointer[0]``); no swap: the cells
               of those paths are RVT already, or on the setup list
hold_fast      28 endpoints at FF (worst -16.5 ps, as sign-off read);
(FF)           18 swaps left 21, the worst unchanged
hold_shift     21 endpoints at FF in shift mode, worst -18.0 ps, where
(FF, shift)    sign-off read -7.7 ps on 27; 3 swaps left 19. The
               difference from sign-off's shift figure was not traced
=============  ====================================================

Flavour swaps close setup without moving a cell or a wire, but they
cannot close hold on paths of RVT cells: those need delay, and the
buffer-based ECO still has its DRT-1231 stop. The ECO stage is in the
default path of ``make signoff`` (``FINAL_FROM`` defaults to eco).

CI: ``.ci/run`` on a fresh clone of commit c5d9dcf, with an empty HOME,
ran 43 minutes at low priority beside this routing and failed the
four-state run and its cut-reset case: Icarus rejected the RTL of commit
2795fc0 (``set_data[read_set[bank]][bank]``, a variable index in a
constant expression). Commit 8012623 writes the select as a two-way
choice; the four-state run and its cut-reset case then passed, and
sign-off's bench, equivalence and RTL checks passed on the new RTL.

The ECO stage then ran on run main5's routed database (``make eco
final extract picture ONLY=1``, flow of commit 1ffea96). A first
setup step, without ``-skip_last_gasp``, upsized 3 cells in place
(``-match_cell_footprint`` does not hold the width with this Liberty), and
the final stage's placement check stopped on two overlaps; the committed
step skips the last-gasp sizing and stops on any change of width. Its
results, each step a session with one corner, on the flow's extraction
of routed.odb:

=============  ====================================================
Step           Result on run main5's routed database
=============  ====================================================
setup (SS)     setup -118.8 ps, total -3,388 ps before (worst
               ``u_splitter.group_masks[89]_reg``, 12 of the 14
               worst endpoints in ``u_splitter.group_masks``, and the
               two set write gates' enables at -55.7 and -31.8 ps);
               +5.8 ps and no failing endpoint after 77 swaps to a
               faster flavour; 834 cells listed for the hold steps
hold_slow      hold +4.7 ps at SS: nothing to do
hold_fast      hold -4.3 ps at FF on 18 endpoints; 33 swaps left 5,
               worst unchanged
hold_shift     -4.3 ps at FF in shift mode on 5 endpoints; no swap
               possible
=============  ====================================================

Setup at SS went from -58.3 ps on the global routes to -118.8 ps after
detailed routing (run main4: -32.4 to -44.5 ps), on ``u_splitter``
paths that the global-route sessions did not show among their worst;
where the router lengthened them was not traced.

``signoff run --only slack,electrical --out build/signoff_main5 -j 8``
then ran on the final database (12 minutes; the full sign-off did not
run on main5 in this landing):

::

    OPEN  electrical   9 of 13 items passed, 713 s
    OPEN  slack        30 of 36 items passed, 716 s
    figures: period_ns=0.8889 setup_slack_ns=0.007058 hold_slack_ns=-0.020965

Setup is met in every mode and corner. Hold misses one endpoint at SS
(-21.0 ps) and TT (-14.7 ps), ``u_splitter.source_direct[2]_reg`` to
``u_splitter.mask[16]_reg/SI``, and 14 at FF (-11.8 ps, total -30.9 ps),
in func and shift alike; the ECO's own SS session read +4.7 ps of hold
on the flow's extraction, and that difference was not traced. The one
electrical miss is the slew at ``u_clocking.u_half_gate.kit.u_cell/SE``
(329.6 ps at SS, 321.0 ps at TT, against 320). ``make clock-report-final``
on the extracted database: at SS, insertion met (core 358.3, half 409.9,
quarter 429.4 ps), core skew 89.1 ps missed (run main4: 102.0),
core to quarter 89.9 and quarter to core 82.2 ps missed; at FF every
figure met (core skew 44.4 ps; run main4: 94.4).

14. Run main6, first pass stopped at global routing
====================================================

Run main6 was built from a clean build folder with the RTL of commit
8012623 (75,900 cells, die 214.812 x 178.740 um, +84.1 ps with ideal
clocks after placement) and the tree of commit f0ace75. Its first pass
(main6a) changed the route steps of run main5 in three ways, and was
stopped before detailed routing.

Tracks held back on M2 to M4 were raised to 0.45, 0.40 and 0.35 (M5 to
M7 at 0.25), against the 30 passes of run main5's detailed routing.
Global routing then left no overflow (925,535 um, against 878,292 um in
run main5), but each later repair read worse once rerouted:

=========================================  ===========  ===========
Step (SS, func)                            In session   Rerouted
=========================================  ===========  ===========
global, setup repair                       -6.0 ps      -127.7 ps
trim, setup repair, then 60 um wire cut    +10.1 ps     -99.7 ps
trim, wire cut, then setup repair          +4.5 ps      -7.6 ps
=========================================  ===========  ===========

The trim's cut of every wire over 60 um put 737 buffers on 580 nets
after the setup repair, untimed. Cutting ahead of the repair, and
repairing slew and capacitance without a cut after it, kept the trim's
result (-7.6 ps, total -7.6 ps). Its worst paths were the
``u_sign_permuter`` selects, fanned out from ``u_row_queue.slot_sign_amount``.

Hold was then repaired with 10 ps in hand in the two-corner session and
15 ps at FF. That added 1,951 and 1,425 buffers (run main5: 981 and 7),
and setup went to -145.8 ps at SS and -26.7 ps at FF, so the sessions
were stopped and rerun with 5 and 8 ps: 1,103 and 281 buffers, hold
+5.1 ps at SS and +4.4 ps at FF. Shift mode at FF and at SS needed no
buffer. Setup at SS read -143.8 ps after them, on ``u_bank_writer`` paths
whose drivers now carried hold chains.

In the shift step and then in the close step, the 60 um cut found 170
nets and put 247 buffers on them, and the incremental global routing of
those buffers did not end in 25 minutes (FastRoute maze routing in
``endIncremental``). A fresh global routing of the database after the
hold steps had not removed its overflow after 25 minutes either. With a
quarter held back on every layer, the close step ended, but rerouted
some nets of the bank writer with detours: setup -619.7 ps and hold
-100.3 ps at SS, a clock leaf 160 ps late. The pass was stopped, and
run main6 was started again from the tree with a quarter on every layer,
the trim and hold changes above, and the shift steps without the wire
cut.

15. Run main6, global routing
=============================

Run main6 (flow of commit 5a6a955) started again from the tree of the
first pass, with a quarter of the tracks held back on every layer.
Global routing left no overflow with 897,634 um. The steps read, at SS
in func mode after each reroute:

==================  ==========  ===========  =========  ========================
Step                Setup (ps)  Total (ps)   Hold (ps)  Buffers
==================  ==========  ===========  =========  ========================
global, repair      -26.4       -530         -18.6      slew and length repair
trim                -37.1       -2,587       -46.9      275 wire cuts, 6 setup
hold (SS and FF)    -91.4       not kept     +4.9       1,296 hold
hold_fast (FF)                                +3.6 FF    345 hold
hold_shift (FF)                               +8.0 FF    none
hold_shift_slow                               +5.3       1
close               +10.4       0            +5.3       14 length, 17 setup
==================  ==========  ===========  =========  ========================

The setup figure of the hold row is the close step's first reading,
with SS alone. The close step repaired setup at SS after the hold
buffers (359 cells resized, 17 buffers, 8 clones, 53 pin swaps) and met
it with 10.4 ps in hand, hold at SS keeping +5.3 ps; its setup figure
after the reroute equals the one in the session. Leaf means at SS after
the trim:

=================  ======  ======  ======  =======
Target             Leaves  Mean    Lowest  Highest
=================  ======  ======  ======  =======
clk_core 350       209     358.9   340.6   374.3
clk_core 385       73      395.6   380.1   414.7
clk_half 410       60      419.9   400.6   431.8
clk_quarter 420    582     432.1   407.3   446.2
=================  ======  ======  ======  =======

The quarter tree's latest leaf came in from 458.1 ps (run main5) to
446.2 ps, and the hand-off group's from 421.9 to 414.7 ps.

16. Run main6, detailed routing and the flavour-swap ECO
========================================================

Detailed routing of run main6 started from grt_close.odb at 12 threads
and ended with no violation after 33 passes in 5,456 s (run main5: 30
passes in 15,492 s at 8 threads), with 763,943 um of wire and 1,132,985
vias. The violation counts were 58,916, 17,135, 13,652, 4,001, 2,572 and
then under 2,200, with one marker left from the 17th to the 32nd pass.
The first pass met as many markers as in run main5, so the shorter run
comes from the thread count and the faster tail, not from fewer markers.

The ECO stage (flow/eco.tcl), each step a session with one corner and
one mode on the flow's extraction of routed.odb, gave:

================  =========================================================
Step              Result on run main6's routed database
================  =========================================================
setup (SS)        setup -55.7 ps, total -242.8 ps before (worst
                  ``u_splitter.mask[31]_reg``); +5.5 ps and no failing
                  endpoint after 28 swaps to a faster flavour; 796 cells
                  listed for the hold steps
hold_slow (SS)    hold -9.3 ps on 34 endpoints, every one a scan input
                  of ``u_ingress.config_words`` fed straight from the
                  previous flop of its chain; no cell to swap
hold_fast (FF)    hold -2.2 ps on 3 endpoints; one swap left -0.9 ps on 2
hold_shift (FF)   -0.9 ps on 2 endpoints; no cell to swap
hold_shift_slow   -9.3 ps on the same 34 scan inputs as at SS in func
(SS)              mode; no cell to swap
================  =========================================================

Setup at SS lost 66 ps between the close step (+10.4 ps) and the
extracted routes (-55.7 ps), on ``u_splitter`` paths as in run main5.
Hold at SS lost 14.6 ps on the chain links of ``u_ingress.config_words``,
which the close step had left at +5.3 ps. A chain link has no logic, so
only a delay cell on the routed database (the buffer ECO, not yet in the
flow) or a larger hold margin at SS before routing can mend it.

17. Run main6, sign-off
=======================

A first full sign-off of run main6 failed on the netlist and the wires.
Sign-off's own netlist of final.odb stopped yosys (``Failed to detect
width for identifier \port_buffer_out_enc_ready``): the tree stage's
output buffers put each port on a new net named like the buffer, so an
internal net carried the port's name and a net the instance's. And 57
nets were open (LVS and routing) and 101 had no parasitics: in the ECO's
timing sessions the router's callbacks drop the detailed wires of every
net of a swapped cell. The same was true of run main5's ECO, whose
sign-off covered slack and electrical only. Commit 1429c30 makes
the ECO's swaps again on a private copy of routed.odb, which no tool
observes (29 swaps, every wire kept), and renames each port's net after
its port in the final stage. The swap steps ran in a build folder of
their own with that flow, and final, GDS and extraction were redone.

``signoff run signoff/lucknow_ilv.toml --record -j 12`` on that final
database (26 minutes) passed structure, equivalence, gate simulation,
crossings, LVS, DRC, parasitics, power, placement, macros and the
constraint checks. The misses:

===========  ============================================================
Check        Miss
===========  ============================================================
slack        hold -9.3 ps at SS (34 endpoints) and -4.3 ps at TT (9),
             scan inputs of ``u_ingress.config_words`` fed straight from
             the previous flop; -0.9 ps at FF (2); setup met (+5.5 ps)
clocks       clock slew 146.9 ps against 60 at TT on 40 pins, the leaf
             of ``u_schedule_table.g_entry[10]``; port skew met
rtl          239 differences on ``u_derotator.captured_data`` in cycle 0
             of the random compare; cause not traced
ir           2.17% on VDD against 2% at a clock leaf buffer by the north
             edge (run main4: 1.49%)
===========  ============================================================

Against run main4's sign-off, setup went from -44.5 ps to met, hold at
FF from -16.5 ps on 28 endpoints to -0.9 ps on 2, port skew from 58.3 ps
to met, and every electrical item passed, the scan enable of the
half-rate gate included. The clock report on the extraction met core
skew at SS (79.0 ps; run main4: 102.0) and every FF figure, and missed
core to quarter at SS (84.5 ps) on the schedule-table leaf that also
breaks the clock slew. The cell report gave 9.9% SLVT of 95,695 cells
and 60.1% utilization. The four-state run, the scan shift and the views
did not run on this database in this session.
