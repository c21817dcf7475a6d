.. ======================================================================
.. cts.rst
.. Record of the first clock tree runs
.. ======================================================================

=================
Clock tree runs
=================

1. Clock structure
==================

The clock enters on the ``clk_core`` pin on the south edge. The root
multiplexer (AO22x2) and the two divider gates (ICGx4) are placed on the
first row above the pin and held there while the trees are built. One
BUFx12f next to the multiplexer drives the core trees, and one next to
each divider gate drives the trees of its domain. flow/cts.tcl runs
clock_tree_synthesis on the multiplexer output and on the output of every
clock gate (41 nets). The divider gates are taken off the multiplexer
output for that command, because the tree builder otherwise treats them
as sinks and hangs them on leaves of the core tree.

The tree builder gives the registers of a net that also feeds gates or
macros a tree of their own. Each of those register trees, each gated net
and each macro clock pin is a branch. After the trees are built, every
branch is brought up to its target by BUFx4 (LVT) buffers at its root or,
for a macro, in front of its clock pin. The mean insertion of a branch is
measured at SS, and the count is the shortfall over 28 ps (38 ps in front
of a macro pin), rounded, in up to three rounds. A branch that is already
late is left as it is. The next table lists the branches.

===========================  ========  ========  ===========
Branch                       Count     Sinks     Target (ps)
===========================  ========  ========  ===========
Core register tree           1         6,750     350
Read capture gate            1         393       390
Half register tree           1         71        420
Set write gates              2         384 each  420
Macro clock pins             12        1 each    420
Quarter register tree        1         969       420
Schedule entry gates         32        192 each  420
===========================  ========  ========  ===========

The read capture registers face ``clk_half`` and are taken 40 ps later
than the rest of the core tree, so that half to core paths see 30 ps of
the 70 ps between the domain targets.

The stage runs in two OpenROAD sessions. The first (``CTS_STEP=tree``)
loads the SS Liberty alone, builds and trims the trees and writes
cts_tree.odb. The second (``CTS_STEP=repair``) loads SS and FF, sets
``::clock_tree_built`` and reads the functional SDC, which moves the port
delays to the register nearest the mean core arrival. Clocks are
propagated, setup and hold are repaired at both corners, and detailed
placement follows. The result is build/lucknow_ilv/cts.odb when run by
make. The runs of this record were made in build/cts_try/.

2. Settings
===========

The next table gives the settings of the final run.

==============================  ===============================================
Setting                         Value
==============================  ===============================================
Tree buffers                    BUFx4, BUFx8, BUFx12f (LVT), root BUFx12f
Sink clustering                 enabled, 30 sinks, 60 um diameter
Dummy loads                     none
Non-default rule                none (left to the route stage)
Clock wire estimate             M5 (set_wire_rc -clock -layer M5)
Trim buffer                     BUFx4_ASAP7_75t_L, 28 ps (38 ps at a macro)
Corners                         SS for the tree, SS and FF for the repair
Setup repair                    repair_timing -setup -repair_tns 100
Hold repair                     repair_timing -hold, 5 ps margin, cap 20%
Clock report                    scripts/clock_report.tcl, one corner a session
==============================  ===============================================

The clock report gives, for every domain, the mean, lowest and highest
insertion from the ``clk_core`` pin over the register and macro clock pins,
each taken as the mean of its early and late arrival. Clock gates are not
counted as sinks. For each cross-ratio group it pairs the capture register
of every timed path with each register of the launch domain in its fan-in
and gives the largest and smallest difference of capture minus launch
insertion.

3. Runs
=======

The first run used the tree builder on the SDC clock alone
(build/cts_try/stock_cts.odb). It moved the multiplexer and the divider
gates to the middle of their sinks, put the divider gates on a tree of
their own and padded the divided trees to balance it. The clock report
read the following at SS.

::

    clk_core       7143    466.9    438.9    491.5     52.5      350  insertion missed, skew met
    clk_half        863   1098.5   1070.0   1173.3    103.3      420  insertion missed, skew missed
    clk_quarter    7113   1070.0   1051.0   1092.4     41.4      420  insertion missed, skew met

With the divider gates on the multiplexer output but the root cells still
left to the tree builder, the core register tree read 550 ps and the set
write gates 612 ps before any trim. The path report of that run showed
why:

::

     123.5  123.5 ^ clk_core (in)
     197.0  320.5 ^ u_clocking.u_root_mux.u_cell/Y (AO22x2_ASAP7_75t_R)
     104.0  424.5 ^ u_clocking.u_half_gate.kit.u_cell/GCLK (ICGx4_ASAP7_75t_R)

The pin's wire to the middle of the die and the weak multiplexer cost
about 300 ps ahead of the first buffer. Holding the root cells at the pin
took the core register tree to 455 ps and the write gates to 530 ps, but
the multiplexer then drove the wire to the tree roots (122 ps, and 103 ps
in the first buffer). The drive buffers and leaf clusters of 30 sinks
took them to 367 ps and 441 ps before trim.

That run still trimmed in one session with the SS and FF Liberty, and
the clock report, which loads one corner, read the divided domains 15 to
20 ps later than the trim had measured (half 458.8 ps against 440 ps
over the branch means, quarter 440.2 ps against 424 ps). With both
corners loaded, a divided clock takes part of its latency up to the
divider from the other corner. The final run builds and trims the tree
with the SS Liberty alone, and uses 38 ps for a trim buffer in front of
a macro pin, which had added 35 to 40 ps against the 28 ps assumed. The
next table compares the three runs at SS after repair.

=====================  ==========  ==========  ==========  =====
Figure                 First       Two-corner  Final       Unit
                                   trim
=====================  ==========  ==========  ==========  =====
clk_core mean          466.9       365.8       365.9       ps
clk_half mean          1,098.5     458.8       457.9       ps
clk_quarter mean       1,070.0     440.2       420.0       ps
Worst skew in domain   103.3       53.0        52.0        ps
Worst cross-ratio      734.4       119.3       119.4       ps
Trim buffers           none        158         116
=====================  ==========  ==========  ==========  =====

The first run had no repair, and its figures are from the tree alone.
The two-corner trim run is build/cts_try/cts.odb and the final run
build/cts_try/run8/cts.odb. The same two steps and both clock reports,
run again through make in build/cts_try/make_test, gave identical
figures (tree step 85 s, repair step 243 s).

4. Insertion and skew
=====================

The next table gives the clock report of the final cts.odb
(build/cts_try/run8/reports/clock_slow.txt and clock_fast.txt), with the
placement parasitic estimate. The targets apply at SS only.

=============  ======  ======  ======  ======  ======  ======  ======  ======
Domain         Sinks   SS       SS      SS      SS     FF      FF      FF
                       mean     min     max     skew   mean    min     skew
=============  ======  ======  ======  ======  ======  ======  ======  ======
clk_core       7,143   365.9    346.7   397.8   51.1   234.6   217.5   44.4
clk_half       863     457.9    415.5   467.4   52.0   281.3   259.0   45.5
clk_quarter    7,113   420.0    396.6   446.3   49.8   250.4   232.8   37.5
=============  ======  ======  ======  ======  ======  ======  ======  ======

The core mean is within 5% of 350 ps (367.5 ps) and the quarter mean
meets 420 ps, while the half mean misses its limit of 441 ps by 16.9 ps.
The skew within every domain is under 80 ps at both corners.

The next table gives the cross-ratio groups. Late is the largest capture
minus launch insertion over the register pairs of the timed paths, and
early the smallest.

==============  ======  ======  ========  ========  ========  ========
Group           Paths   Pairs   SS late   SS early  FF late   FF early
==============  ======  ======  ========  ========  ========  ========
core->half      823     913     119.4     68.5      69.8      26.9
half->core      397     1,162   -17.7     -80.6     -17.3     -68.7
core->quarter   6,723   7,394   91.7      27.9      43.1      -2.5
quarter->core   299     1,622   -16.5     -84.8     13.5      -32.2
==============  ======  ======  ========  ========  ========  ========

Every group meets 80 ps at FF and misses it at SS.

5. Slack
========

The next table gives the worst slack of the final run. The flow figures
come from the SS and FF session of the repair step, and the report
figures from the one-corner sessions of the clock report on cts.odb.

==========================  =========  =========  =========  =========
Figure                      SS setup   SS hold    FF setup   FF hold
==========================  =========  =========  =========  =========
Flow, after the tree        +39.3      -135.0     +196.7     -133.0
Flow, after repair          +20.0      -55.9      +199.1     -83.7
Report, after repair        +20.0      -55.9      +213.8     -32.7
==========================  =========  =========  =========  =========

Setup needed no repair. Hold repair found 8,578 failing endpoints and
stopped at its cap:

::

        final |       0 |   16223 |            0 |    +5.9% | -85.299 | -3308.940 | u_schedule_table.g_entry[30].masks[138]_reg/SI
    [INFO RSZ-0032] Inserted 16223 hold buffers.
    [WARNING FLW-0065] Hold repair stopped: RSZ-0060

The design area went from 19,830 to 21,279 um2 (54% to 58%). Three pins
break the 320 ps slew limit by up to 21 ps (u_splitter.g824/B,
place4587/A, u_reset.g23/Y).

6. Open items
=============

Every cross-ratio group misses 80 ps at SS. The domain targets put 70 ps
between core and the divided domains, and the spread within each domain
(about 50 ps) adds to it. Only the read capture registers have a branch
of their own. The core launch registers toward the half and quarter
domains (bank writer, ingress, reset) and the core capture registers from
the quarter domain (splitter masks) sit in the core register tree, and
need branches of their own about 40 ps later than the rest of it.

The half mean misses because the set write gates, which clock 768 of the
863 half sinks, already reach 461 ps before any trim. Their path runs
through the half gate tree, an ICGx1 write gate and three levels below
it. A stronger write gate or a shallower gate tree is needed. The macro
clock pins end between 417 and 470 ps.

Hold is not met. A count at SS on an earlier tree of the same structure
(without the read capture branch) gave these failing endpoints before
repair: 1,550 scan inputs in the quarter domain, 753 core to half data
pins, 383 macro inputs, 277 core to core pins and 71 core to quarter data
pins. The quarter scan inputs most likely fail where a chain passes from
one schedule entry branch to another, and the core to half and core to
quarter pins follow from the 70 ps between the domain targets. The FF
figures of the two-corner session are worse than those of the one-corner
report (-83.7 against -32.7 ps), so part of the repair serves misses
that a one-corner check does not see. The worst endpoint is the first
flop of a scan chain in the quarter domain, whose ``scan_in`` input delay
refers to a core register.

Not run: global and detailed routing, extraction and sign-off. Every
figure above rests on the placement estimate with clock wires on M5 and
on the typical-only macro view, so all are estimates.

7. Run cts_main2
================

The same two steps were then run through ``make clock-report`` on the
placement of run main2, in which the macros are held idle during shift
and the dead scan output buffers are gone. The next table gives its clock
report at SS (build/lucknow_ilv/reports/clock_slow.txt and
clock_fast.txt).

=============  ======  ======  ======  ======  ======  ======
Domain         SS      SS      SS      SS      FF      FF
               mean    min     max     skew    mean    skew
=============  ======  ======  ======  ======  ======  ======
clk_core       371.5   356.6   398.7   42.1    239.3   37.3
clk_half       497.9   410.7   518.7   108.0   300.7   51.7
clk_quarter    420.6   396.6   444.0   47.4    250.5   38.1
=============  ======  ======  ======  ======  ======  ======

The cross-ratio worst differences were 154.6 ps (core to half), 104.9
ps (half to core), 68.5 ps (core to quarter) and 72.7 ps (quarter to
core) at SS, and 80.9, 62.9, 28.9 and 25.9 ps at FF. After repair the
flow read +4.7 ps of setup and -50.1 ps of hold at SS, and -79.6 ps of
hold at FF in its two-corner session, with 15,315 hold buffers inserted
before the repair stopped (RSZ-0064).

The half domain is worse here than in the final run of section 4 (497.9
against 457.9 ps mean, 108.0 against 52.0 ps skew) on a placement that
differs only in the macro enables and the scan output buffers, so the
trim of the half branches is not robust to placement. The core mean is
4 ps over its 5% band. The next runs need the write gates at ICGx4, own
branches for the crossing registers, and a trim that measures again
after each round.

8. Run cts_gate
===============

Run cts_gate was made from the working tree that became commit b4d76e7,
on a placement of its own (the same synthesis and floorplan as run
main2), with the changes that section 7 calls for:

* The frame buffer's write gates take the strong clock gate. With the
  weak one, the write-gate branches stood 508 to 510 ps, 10 ps behind
  the rest of the half tree.
* The core registers that face the divided domains (1,086 registers,
  found from the timed crossing paths) move by ``insert_buffer`` to a
  net of their own from the root multiplexer, with a BUFx6f root, and
  are trimmed to 385 ps.
* The write gates hang on the half tree's drive during the build;
  clusters are 60 sinks within 100 um, with BUFx12f and BUFx16f.
* The builder's delay and register buffers are removed, and each of the
  684 leaves is trimmed to its domain's mean in rounds that measure
  again after each round. The half tree is trimmed to 410 ps.
* Quarter and half scan chains take their flops gate by gate.

=============  ======  ======  ======  ======
Domain         SS      SS      FF      FF
               mean    skew    mean    skew
=============  ======  ======  ======  ======
clk_core       362.5   60.3    239.1   56.1
clk_half       411.9   35.7    261.4   36.3
clk_quarter    414.8   36.7    250.4   30.3
=============  ======  ======  ======  ======

Every mean is within 5% of its target at SS. The cross-ratio worst
differences were 58.9 ps (core to half), 49.2 ps (half to core), 59.6 ps
(core to quarter) and 59.8 ps (quarter to core) at SS, and 46.2, 36.0,
30.4 and 23.9 ps at FF: all within 80 ps.

After repair the flow read +11.6 ps of setup at SS, and -19.2 ps of hold
at SS and -13.0 ps at FF in its two-corner session, with 11,125 hold
buffers on 4,009 endpoints before the repair stopped (RSZ-0064), against
13,669 buffers and -109.5 ps before the scan change. The tree added
1,003 trim buffers; utilization was 57%. Placement took 611 s, the tree
174 s and repair 208 s.

The remaining hold misses are the ``scan_in`` ports into the first flop
of a chain, whose input delay refers to a core register, and scan steps
from core registers into the hand-off group. The two-corner session
repairs more than the one-corner sign-off needs, because the divided
clocks take the slow latency up to their gates at the fast corner.

The main flow folder then ran the same stages from synthesis at commit
b4d76e7 (run main3, 4 threads). Its tree and repair gave the same
figures to the last digit, and its clock report (``make clock-report``)
is the table above, with no miss at SS or FF.

9. Run main4
============

Run main4 starts from placed.odb of run main3 (its synthesis, floorplan
and placement are unchanged) and builds the tree with the changes that
runs/route.rst, section 8, draws from the routed misses of run main3:

* the builder's clusters stay at 60 sinks within 100 um, and each leaf of
  more than 30 sinks or 40 um is then split into slabs along its longer
  side, each driven by a copy of the leaf buffer from the same net: 398
  leaves were split with 429 copies, 1,009 leaf branches in all;
* each sink keeps its domain and target in the database for the trim on
  the global routes;
* every data input port gets a BUFx4 (224 by ``buffer_ports``, and
  ``scan_en`` and ``scan_mode``, which are under case analysis, by
  ``insert_buffer``);
* repair keeps a fifth of the slew and capacitance limits in hand, cuts
  nets at 60 um, and may size scan flops up to SDFHx2 to SDFHx4.

A first try with the builder's clustering at 30 sinks and 50 um is
described in runs/route.rst, section 8; its tree was not kept.

The trim took 1,170, 129 and 3 buffers in three rounds (1,302 in all).
Leaf means at SS on the placement estimate (FLW-0063 of the tree log):

=======================  ======  ======  ======  =======
Target                   Leaves  Mean    Lowest  Highest
=======================  ======  ======  ======  =======
clk_core 350             195     373.0   340.9   405.4
clk_core 385 (hand-off)  62      384.3   371.3   404.6
clk_half 410             52      403.5   392.1   421.1
clk_quarter 420          700     417.7   406.1   430.6
=======================  ======  ======  ======  =======

The core leaves end 23 ps above their target on the estimate: split
copies load the nets above them, and a trim can only add delay. Routed,
the core tree of run main3 read 26 ps under its estimate, and the trim on
the global routes measures again.

Repair, in the two-corner session of the tree stage, read -52.1 ps of
setup and -102.8 ps of hold at SS, and -97.2 ps of hold at FF, before it
began. repair_design buffered 1,231 nets (1,229 of them over 60 um) with
1,506 buffers and resized 60 cells; hold repair inserted 4,076 buffers
on 4,363 endpoints (11,125 in run main3). After repair: setup +6.0 ps
and hold +4.6 ps at SS, hold -0.2 ps at FF; utilization 58%. The tree
took 414 s and repair 577 s at 4 threads.

10. Run main5
=============

Run main5 starts from a new synthesis (one ``read_set`` copy per bank,
75,900 cells) and a new placement with ``clk_core`` and ``scan_clk`` on
the south edge at x 83.0 and 84.9 um (flow/pins.tcl), under the centroid
of the 7,143 clk_core sinks of run main4's placement, in place of the
south-east corner. Placement took 1,246 s and read +57.8 ps of setup with
ideal clocks. The tree stage is that of commit 2795fc0: port registers
are kept out of the hand-off group (552 port registers, 2 of them had
been in it; 1,084 hand-off registers), leaves are split by recursive
bisection at gaps (452 leaves, 346 copies), and output ports get a
buffer (241 ports: the condition of that commit also buffered ports that
their flop alone drives, which the later commit narrows to ports whose
net meets logic, as sign-off asks).

The trim took 1,950 buffers. Leaf means at SS on the placement estimate
(FLW-0063 of the tree log):

=================  ======  ======  ======  =======
Target             Leaves  Mean    Lowest  Highest
=================  ======  ======  ======  =======
clk_core 350       212     364.1   337.3   421.4
clk_core 385       70      384.2   371.8   395.2
clk_half 410       60      407.5   396.1   420.6
clk_quarter 420    578     419.3   406.7   430.8
=================  ======  ======  ======  =======

Repair (4,081 hold endpoints) ended at -83.8 ps of setup and -4.9 ps of
hold at SS, -5.0 ps of hold at FF, utilization 59%. The tree took 613 s
and repair 623 s at 4 threads.

The late core leaves were traced to their drivers (a script on
cts_tree.odb, not committed). All eight latest hang on
``clknet_3_4_0_clock_root_regs``, a BUFx16f at (110.7, 74.2) um that
drove 31 leaf buffers over 112 x 70 um, down to x 8.7 um: its output read
294 ps, its far leaves 416 to 421 ps. The drivers of
``clknet_3_0_0`` (21.0, 74.8) and ``clknet_3_1_0`` (31.8, 64.3), at the
same depth, stand beside those leaves. Three tree-stage trials on the
same placement, each in a build folder of its own, judged by FLW-0063:

===========================================  ===============  ===============
Trial                                        clk_core 350     clk_quarter 420
                                             mean (range)     mean (range)
===========================================  ===============  ===============
main5 tree as run                            364.1            419.3
                                             (337.3-421.4)    (406.7-430.8)
builder -distance_between_buffers 80         361.9            416.9
                                             (336.6-411.1)    (406.1-432.2)
builder -distance_between_buffers 50         358.9            422.1
                                             (336.1-421.7)    (406.0-432.2)
repeater per far group of a trunk net        365.2            418.4
(114 repeaters on 105 nets)                  (337.2-427.0)    (406.8-430.5)
lowest trunk level regrouped by distance     362.2            419.1
(783 loads moved)                            (338.0-390.4)    (406.2-430.9)
===========================================  ===============  ===============

The repeaters kept the long wires ahead of them (the far repeater inputs
read 397 to 402 ps) and were dropped. Regrouping moves each load of a
tree's lowest trunk level to the nearest driver of that level, with at
most a quarter over the mean load count per driver
(``regroup_lowest_level`` in flow/cts.tcl): the latest core leaf came 31
ps earlier and the core range fell from 84 to 52 ps. It is committed for
the next run; run main5 was routed with the tree as run, since the route
stages had already started from it.
