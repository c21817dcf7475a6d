.. ======================================================================
.. clock_report.rst
.. Cross-ratio skew report of run main8
.. ======================================================================

==============================
lucknow-ilv clock skew report
==============================

This is an excerpt of the clock report of run main8 (``make
clock-report-final``, scripts/clock_report.tcl, run by ``make
signoff``), taken on the final database with its extracted parasitics.
The flow is that of commit 11ec39c up to detailed routing and of commit
7d0bc16 for the ECO and final stages; the same database signed off with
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
clk_core      7143   355.1   330.5   401.6    71.1   217.2   202.0   239.6    37.7
clk_half       868   407.1   394.4   417.2    22.8   242.6   233.5   252.3    18.7
clk_quarter   7113   423.5   413.2   437.4    24.2   243.7   232.7   259.3    26.6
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
core->half       823    913    26.5    -5.4    26.5    26.9    -0.2    26.9
half->core       397   1162    -9.0   -44.3    44.3    -9.5   -30.0    30.0
core->quarter   6723   7394    45.9    21.7    45.9    29.9     3.3    29.9
quarter->core    299   1622   -21.0   -46.5    46.5    -1.2   -30.1    30.1
=============  =====  =====  ======  ======  ======  ======  ======  ======

The register pairs that set the late and early figures at SS:

=============  =====  ==============================================================================
Group          Bound  Launch and capture (SS)
=============  =====  ==============================================================================
core->half     late   u_bank_writer.write_amp[113]_reg to u_frame_buffer.write_data[113]_reg
core->half     early  u_bank_writer.write_address[0]_reg to u_frame_buffer.address[88]_reg
half->core     late   u_frame_buffer.read_valid_reg to u_derotator.captured_valid_reg
half->core     early  u_frame_buffer.g_read_set[2].copy_reg to u_derotator.captured_data[147]_reg
core->quarter  late   u_reset.reset_quarter_reg to u_schedule_table.g_entry[15].masks[37]_reg
core->quarter  early  u_reset.reset_quarter_reg to u_schedule_table.g_entry[6].masks[0]_reg
quarter->core  late   u_schedule_table.g_entry[3].masks[84]_reg to u_splitter.group_masks[36]_reg
quarter->core  early  u_schedule_table.g_entry[0].masks[36]_reg to u_splitter.mask[36]_reg
=============  =====  ==============================================================================
