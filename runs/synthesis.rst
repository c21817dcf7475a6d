.. ======================================================================
.. synthesis.rst
.. Record of the synthesis runs of lucknow-ilv
.. ======================================================================

=================
Synthesis runs
=================

1. Flow
=======

The netlist is made by ``yosys -c flow/synth.tcl`` from the repository
root and written to build/lucknow_ilv/synth.v, with the cell report in
build/lucknow_ilv/synth_stat.txt. The RTL is read by read_slang in the
order of design.json, with ``SCHEDULE_ENTRIES`` taken from
flow/config.tcl. Generic synthesis, register naming and flop mapping run
module by module, and the design is flattened before gate mapping.
fakeram_256x64 stays a black box from its Liberty.

ABC maps each top-level unit on its own selection and the new cells are
renamed with the unit prefix, so every cell of a unit is found by its
instance name (``u_splitter.*``, ``u_schedule_table.*``). The few cells
that synthesis creates between units after flattening (ties, port
buffers and three inverters) carry the prefix ``glue``. Arrays are read
as registers, not memories (``--no-implicit-memories``), because the
schedule table otherwise becomes one memory with a write port for every
gated entry clock, which Yosys cannot map.

The next table lists the mapping settings.

=====================  ==========================================================
Setting                Value
=====================  ==========================================================
Liberty                SS (0.63 V, 100 C), LVT, RVT and SLVT
Flops                  DFFHQNx1_ASAP7_75t_L, DFFHQx4 barred
Adders                 no adder cell map, carry chains as Kogge-Stone
ABC script             delay script with buffering and sizing
SLVT in ABC            areas scaled by 1.25, buffers and inverters barred
Latches                none allowed (the script stops on one)
=====================  ==========================================================

2. First synthesis at 64 entries
================================

The first synthesis used the planned 64 entries. The next table gives
its cell counts from run ``e64`` (build/synth/e64), made with the final
settings of section 1 on the same RTL as the runs of section 3.

==========================  ============
Figure                      Value
==========================  ============
Instances                   90,064
Flops                       21,226
LVT cells                   40,452 (44.9%)
RVT cells                   42,061 (46.7%)
SLVT cells                  7,539 (8.4%)
Area with 12 macros         21,188 um2
Standard-cell area          12,932 um2
==========================  ============

The count is nearly twice the planned 48,000. Outside the table the
units hold about 55,000 cells, against the 23,000 that the plan
estimated. The largest are the splitter (21,900), the row queue (8,100)
and the amplitude permuter (5,700).

3. Entry count
==============

The schedule table was synthesized at 32, 64 and 96 entries on one RTL
version. The next table gives the counts.

=======  ==========  ========  ============  =========
Entries  Instances   Flops     Table cells   SLVT
=======  ==========  ========  ============  =========
32       77,664      15,082    22,781        10.9%
64       90,064      21,226    34,909        8.4%
96       106,932     27,370    51,913        7.7%
=======  ==========  ========  ============  =========

The cost per entry is not fixed. It is 388 cells from 32 to 64 and 527
from 64 to 96, because an entry count that is no power of two needs a
real modulo for the entry index and a wider read multiplexer. Each
entry holds 192 flops in both steps. Even 32 entries, the smallest
accepted value, give 29,664 cells more than 48,000, so 32 comes
nearest and is set in flow/config.tcl. The flow output
(build/lucknow_ilv, run ``e32``) is this 32-entry netlist, with an area
of 18,612 um2 (10,356 um2 of standard cells).

4. Threshold-voltage plan
=========================

The first runs gave ABC all three flavours with equal areas. ABC then
picks a flavour wherever it breaks a tie, and the SLVT share followed
the RTL rather than the timing. The next table shows the runs that led
to the final plan. Runs 1 to 3 are at 64 entries and runs 4 to 6 at 32
entries. Runs 2 and 3 share one RTL version and runs 5 and 6 a later
one, while runs 1 and 4 each had their own. Slack is the worst clk_core
setup slack at SS with ideal clocks.

===  =====================================  =========  ==========  ==========
Run  Flavours for ABC                       Instances  SLVT        Core slack
===  =====================================  =========  ==========  ==========
1    LVT, RVT, SLVT                         90,689     25.9%       179 ps
2    LVT, RVT                               91,110     0%          97 ps
3    as 1, SLVT buffers and inverters       91,105     18.6%       175 ps
     barred
4    as 3                                   77,821     25.3%       175 ps
5    as 3, SLVT areas scaled by 1.25        77,664     10.9%       175 ps
6    LVT, RVT                               77,668     0%          97 ps
===  =====================================  =========  ==========  ==========

Barring SLVT buffers was not enough, because a small RTL change moved the share past
25% (run 4). With the area penalty of run 5, ABC takes SLVT only where
a path needs it, and the core slack is that of run 4 with less than
half the SLVT cells. The physical flow keeps the SLVT buffers and
inverters barred in its own repair through the shared dont-use list.

5. Timing of the netlist
========================

The 32-entry netlist was timed in OpenSTA with constraints/func.sdc at
SS, with ideal clocks and no wires. The next table gives the worst
setup path of each clock group.

===========  =========  ============================================  ==================================
Group        Slack      Start                                         End
===========  =========  ============================================  ==================================
clk_core     174.8 ps   u_row_queue.slot_row[2]_reg                   u_amp_permuter.out_data[214]_reg
clk_half     550.7 ps   u_bank_writer.write_set_reg (clk_core)        u_frame_buffer.address[64]_reg
clk_quarter  -113.6 ps  u_response.release_pointer[0]_reg (clk_core)  u_config.response_drops[14]_reg
===========  =========  ============================================  ==================================

Only one path group runs longer than 800 ps within one core period. It
starts at the response queue pointer on clk_core and ends at the
``response_drops`` counter on clk_quarter, so it has one core period.
It passes the free-space subtraction, the comparison with the response
length and the 16-bit increment, 959.5 ps in all, and five counter bits
miss (TNS -305.2 ps). This crossing must be pipelined in the RTL, for
example by registering the drop decision in the quarter domain and
counting it one quarter cycle later. The longest path inside one
domain is u_config.word[92]_reg to u_config.response_words[0]_reg
(940.4 ps), which has a quarter period and 2,572 ps of slack.

The worst hold slack is -14.5 ps, on the encoder inputs into
u_ingress.word_data. The input minimum delay is 0 and the clocks are
ideal, so these paths need hold buffers after the clock tree.

6. Constraint checks
====================

``signoff run --early`` on the 32-entry netlist passed lock, sdc,
constrained and exceptions in both modes only after four
``[[timing.port]]`` entries were added to a copy of the sign-off
configuration. They give the driver and load of every port, the
budgets of enc_ready and rsp_ready, which the locked limits leave out,
and the shift-mode budgets. Without them the sdc check fails on the
driver, the load, rsp_ready, enc_ready and every port delay in shift
mode.

7. Not checked
==============

The netlist was not simulated, and no equivalence check was run. The
figures rest on a typical-only macro view, on no wire load and on
ideal clocks, so they are estimates until placement. The RTL changed
between runs while it was being written, so only runs on one RTL
version are compared in a table.
