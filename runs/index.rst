.. ======================================================================
.. index.rst
.. Table of the flow runs of lucknow-ilv
.. ======================================================================

====================
lucknow-ilv runs
====================

The next table lists every flow run. Timing is at SS in func mode, with
ideal clocks up to run main2 and propagated clocks from the clock-tree
runs on; hold is at SS unless marked FF. The records are synthesis.rst,
placement.rst, cts.rst and route.rst. Area is the die area. Run main3
also holds the first detailed route and the full sign-off, whose figures
are in route.rst and the README. Run main4 is the second full pass: its
rows come from the route stages' own sessions, each with one corner.
Run main5 starts from a new synthesis and placement (clock pins under
the core sinks, one read-set copy per bank); its rows come from the SS
sessions of the trim and of the detail step, before detailed routing,
and from the ECO sessions on the extraction of the routed database
(flow/eco.tcl of commit 1ffea96). Run main6a, the first pass of run
main6, was stopped at global routing (route.rst, section 14); its area
is the die of run main6 (214.812 x 178.740 um). Run main7 starts from a
new synthesis with the fixes of route.rst, section 18, and its die is
214.542 x 179.010 um.

========  ===========  =====================  ==========  ===========  ==========  ========  =====  ============
Run       Commit       Stage reached          WNS (ps)    TNS (ps)     Hold (ps)   Overflow  DRC    Area (um2)
========  ===========  =====================  ==========  ===========  ==========  ========  =====  ============
e64       (none)       global route estimate  not kept    not kept     not run     0         none   45,213
e32       79a396b      global route estimate  -156.8      -5,978       not run     0         none   38,724
e32_nt    79a396b      placement              -286.4      -93,688      not run     not run   none   38,724
main      04adc63      global route estimate  +12.0       0            not run     0         none   38,405
main2     c944879      global route estimate  +20.1       0            not run     0         none   38,434
cts8      (none)       clock tree, repair     +20.0       0            -55.9       not run   none   38,405
cts_mn2   22811fd      clock tree, repair     +4.7        0            -50.1       not run   none   38,434
cts_gate  b4d76e7      clock tree, repair     +11.6       0            -19.2       not run   none   38,434
main3     77098fd      global route, repair   -29.0       -239         -31.3 (FF)  0         none   38,434
main3     47ac90b      sign-off, routed       -24.9       -35.9        -40.9 (FF)  0         0      38,434
main4     a3a977d      global route, trim     -2.3        -2.25        -45.3       0         none   38,434
main4     a3a977d      global route, hold     -32.4       -78.6        +4.8 (FF)   0         none   38,434
main4     a3a977d      sign-off, routed       -44.5       -822         -16.5 (FF)  0         0      38,434
main5     2795fc0      global route, trim     -25.2       -387         -54.1       0         none   38,405
main5     2795fc0      global route, hold     -58.3       -670         +5.2        0         none   38,405
main5     2795fc0      detailed route         -118.8      -3,388       +4.7        0         0      38,405
main5     1ffea96      ECO, flavour swaps     +5.8        0            -4.3 (FF)   0         0      38,405
main6a    f4f220f      global route, trim     -7.6        -7.6         -57.6       0         none   38,396
main6a    f4f220f      global route, hold     -143.8      not kept     +5.1        not kept  none   38,396
main6a    f4f220f      global route, close    -619.7      -11,788      -100.3      not kept  none   38,396
main6     5a6a955      global route, trim     -37.1       -2,587       -46.9       0         none   38,396
main6     5a6a955      global route, hold     -91.4       not kept     +4.9        not kept  none   38,396
main6     5a6a955      global route, close    +10.4       0            +5.3        not kept  none   38,396
main6     5a6a955      detailed route         -55.7       -242.8       -9.3        0         0      38,396
main6     5a6a955      ECO, flavour swaps     +5.5        0            -9.3        0         0      38,396
main6     1429c30      sign-off, routed       +5.5        0            -9.3        0         0      38,396
main7     4ed8acf      global route, trim     +0.9        0            -41.1       not kept  none   38,405
main7     4ed8acf      global route, hold     -46.4       -1,753       +5.2        not kept  none   38,405
main7     4ed8acf      global route, close    +0.8        0            +5.3        not kept  none   38,405
main7     4ed8acf      detailed route         -26.6       -480.2       -4.4        0         0      38,405
main7     074a286      ECO, flavour swaps     +7.4        0            +4.1        0         0      38,405
main7     074a286      sign-off, routed       +2.8        0            +4.1        0         0      38,405
main8     11ec39c      global route, trim     +4.4        0            -29.9       0         none   38,405
main8     11ec39c      global route, close    +10.1       0            +5.0        0         none   38,405
main8     11ec39c      detailed route         -19.2       not kept     -12.5       0         0      38,405
main8     7d0bc16      ECO, clock and swaps   +5.7        0            +4.0        0         0      38,405
main8     7d0bc16      sign-off, routed       +5.7        0            +0.9        0         0      38,405
rel1      378a2df      global route, close    +8.9        0            +5.3        0         none   38,405
rel1      378a2df      detailed route         -17.6       not kept     -17.5       0         0      38,405
rel1      c75b312      ECO, reroute stopped   +4.4        0            +4.5        0         16     38,405
rel2      092f168      global route, close    +8.9        0            +5.3        0         none   38,405
rel2      092f168      detailed route         -12.8       not kept     -16.9       0         2      38,405
rel2      df1493f      ECO, reroute           +3.1        0            +4.5        0         0      38,405
rel2      df1493f      sign-off, routed       +3.0        0            +0.065      0         0      38,405
rel3      7faa2c5      global route, close    +13.5       0            +5.3        0         none   38,405
rel3      3c04b13      detailed route         -35.5       not kept     +2.1        0         0      38,405
rel3      3c04b13      sign-off, routed       +5.45       0            +2.0        0         0      38,405
rel4      545f8c1      global route, close    +10.5       0            +5.2        0         none   38,405
rel4      545f8c1      detailed route         -36.9       not kept     +4.4        0         1      38,405
rel4      545f8c1      ECO, swaps             +5.2        0            +4.4        0         1      38,405
rel4b     545f8c1      sign-off, swaps only   +5.15       0            +2.3 FF     0         1      38,405
rel5      c76d1d6      global route, close    +10.1       0            +5.3        0         none   38,405
rel5      c76d1d6      detailed route, stop   not run     not run      not run     0         10     38,405
rel6      34c9c13      global route, close    +10.4       0            +5.9        0         none   38,405
rel7      1c155d7      global route, close    +10.2       0            +7.4        0         none   38,405
rel7      1c155d7      detailed route, stop   not run     not run      not run     0         1      38,405
rel8      d7cfb6f      global route, close    +12.0       0            +6.4        0         none   38,415
rel8      d7cfb6f      detailed route         -27.2       not kept     -3.6        0         0      38,415
rel8      d7cfb6f      ECO, clock and swaps   +8.0        0            +4.4        0         0      38,415
rel8      35e8acb      sign-off, routed       +8.0        0            +2.8 FF     0         0      38,415
rel8      50e90f0      sign-off, routed       +8.0        0            +2.8 FF     0         0      38,415
========  ===========  =====================  ==========  ===========  ==========  ========  =====  ============

Runs e64, e32 and e32_nt were made while the flow scripts were being
written and before they were committed, so the commit given is the one
of their RTL and constraints. The bench figures of each landing are in
the README. Run main2 differs from main by the macro enables held idle
during shift and the removal of the dead scan output buffers (section 5
of placement.rst), and its figures are in the README.

Run rel1 is the release run from an empty build folder at commit
378a2df (route.rst, section 25). It differed from run main8 from the
tree stage's repair step on, and stopped in the ECO's reroute; its
detailed-route row is read from the ECO clock step's first timing, on
the routed database with its extraction.

Run rel2 is the second release run from an empty build folder (route.rst,
section 27). It started at commit 092f168; the clone moved to commits
3d85984 and df1493f, which change only the ECO's scripts, before the ECO
stages began. Its detailed-route row is read as run rel1's; the
sign-off row is sign-off's slack at SS, TT and FF. Sign-off failed on one
clock pin's slew and on port skew at TT and FF, both from the detoured
level-1 net of the port hand-off tree.

Run rel3 is the third release run from an empty build folder (route.rst,
section 29). The clone moved from commit 6244362 to 7faa2c5 and 3c04b13
before its route stage began; its first sign-off failed on the slew of
four register clock pins at TT (60.9 ps against 60), and its own clock
report missed the clk_core and clk_half insertion targets at SS. The
second pass of the same clone, at commit 77168be, reran the ECO stages
with a leaf step whose reroute kept 66 violations and was stopped by
hand; the step was taken out again.

Run rel4 is the fourth release run from an empty build folder at commit
545f8c1 (route.rst, section 30), with no commit pulled during the run.
Detailed routing left one violation between a signal net and an SRAM
edge, and the ECO's reroute did not clear it. Its detailed-route row is
read from the ECO clock step's first timing, on the routed database
with its extraction. Run rel4b is a copy of run rel4's build folder in
which the final stage started from the ECO's swaps (``FINAL_FROM=eco``)
and sign-off ran without ``--record``; it is not a release run, and its
row gives sign-off's setup at SS and hold at FF.

Run rel5 is the fifth release run from an empty build folder at commit
c76d1d6 (route.rst, section 31), with no commit pulled during the run.
The end of the session stopped it in iteration 53 of detailed
routing; its detailed-route row gives the violation count of iteration
50 (iterations 51 and 52 also left 10), and no timing was run on it.

Run rel6 is the sixth release run from an empty build folder at commit
34c9c13 (route.rst, section 32). The project's clock report on its
close step's global routes missed core skew (88.8 ps against 80 at
SS), since the trim had read the core register leaves through a
clk_core drive net that the later steps routed on other layers; it
was stopped by hand in the first iteration of detailed routing.

Run rel7 is the seventh release run from an empty build folder at
commit 1c155d7 (route.rst, section 32), with no commit pulled during
the run. Its close step met every clock target of the project's clock
report on the global routes. Detailed routing kept one violation from
iteration 35 to 50 and was stopped by hand in iteration 51, since the
run could not reach sign-off within the session; its detailed-route row
gives the violation count of iteration 50, and no timing was run on
it.

Run rel8 is the eighth release run from an empty build folder, at
commit d7cfb6f, the first of the RTL with the port stops (route.rst,
section 33). The bench and documents of the commits up to 35e8acb were
pulled into the clone before its sign-off stage, which changed no
stage input. Its detailed-route row is read from the ECO clock step's
first timing. Sign-off passed, and the project's clock report on the
final database missed the clk_quarter insertion and the quarter-to-core
group at SS; its stages from the ECO on were then run again at commit
50e90f0, whose sign-off and project scripts all passed. That second
pass is release 1.0.
