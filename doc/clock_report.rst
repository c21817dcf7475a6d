.. ======================================================================
.. clock_report.rst
.. Cross-ratio skew report of run rel8
.. ======================================================================

==============================
lucknow-ilv clock skew report
==============================

This is an excerpt of the clock report of run rel8 (``make
clock-report-final``, scripts/clock_report.tcl, run by ``make
signoff``), taken on the final database with its extracted parasitics.
The run is a clean build of commit d7cfb6f up to detailed routing and
of commit 50e90f0 from the ECO on; the same database signed off with
SIGNOFF PASS. Insertion is the mean of early and late arrival from the
``clk_core`` pin, in ps. The limits are 80 ps of skew within a domain
and in each cross-ratio group, at SS and at FF, and mean insertions of
350 ps (core) and 420 ps (half and quarter) within 5% at SS. The report
found no miss at either corner.

1. Domains
==========

===========  =====  ======  ======  ======  ======  ======  ======  ======  ======
Domain       Sinks  SS                              FF
-----------  -----  ------------------------------  ------------------------------
\            \      Mean    Min     Max     Skew    Mean    Min     Max     Skew
===========  =====  ======  ======  ======  ======  ======  ======  ======  ======
clk_core      7143   355.1   326.8   394.7    67.9   218.7   200.4   236.3    36.0
clk_half       868   414.7   378.1   425.7    47.6   247.0   224.9   261.3    36.4
clk_quarter   7113   427.0   396.4   442.6    46.2   268.1   240.9   284.2    43.2
===========  =====  ======  ======  ======  ======  ======  ======  ======  ======

The core domain holds three trim groups: the core registers (350 ps),
the hand-off registers that face the divided clocks (385 ps) and the
port registers among them (380 ps), so its skew includes the 35 ps
between the first two targets.

2. Cross-ratio groups
=====================

For each group of paths between domains: the largest (late) and
smallest (early) capture minus launch insertion, and the worst of the
two in magnitude, in ps.

=============  =====  =====  ======  ======  ======  ======  ======  ======
Group          Paths  Pairs  SS                      FF
-------------  -----  -----  ----------------------  ----------------------
\              \      \      Late    Early   Worst   Late    Early   Worst
=============  =====  =====  ======  ======  ======  ======  ======  ======
core->half       823    913    46.2    17.2    46.2    33.3     8.6    33.3
half->core       397   1162     8.0   -49.8    49.8    10.0   -34.7    34.7
core->quarter   6723   7394    52.1     3.8    52.1    54.8     8.0    54.8
quarter->core    302   1625    -7.0   -65.1    65.1    -7.6   -51.3    51.3
=============  =====  =====  ======  ======  ======  ======  ======  ======

The register pairs that set the late and early figures at SS:

=============  =====  ==============================================================================
Group          Bound  Launch and capture (SS)
=============  =====  ==============================================================================
core->half     late   u_bank_writer.write_amp[48]_reg to u_frame_buffer.write_data[432]_reg
core->half     early  u_bank_writer.write_sign[67]_reg to u_frame_buffer.write_data[707]_reg
half->core     late   u_frame_buffer.g_set[1].buffer_set.g_bank[5].sram.macro to u_derotator.captured_data[361]_reg
half->core     early  u_frame_buffer.g_read_set[0].copy_reg to u_derotator.captured_data[9]_reg
core->quarter  late   u_reset.reset_quarter_reg to u_schedule_table.g_entry[22].masks[23]_reg
core->quarter  early  u_bank_writer.frames_written[10]_reg to u_response.g_place[7].place_data[10]_reg
quarter->core  late   u_config.clear_counters_reg to u_bank_writer.frames_written[10]_reg
quarter->core  early  u_schedule_table.g_entry[1].masks[92]_reg to u_splitter.group_masks[44]_reg
=============  =====  ==============================================================================
