.. ======================================================================
.. clock_report.rst
.. Cross-ratio skew report of run main7
.. ======================================================================

==============================
lucknow-ilv clock skew report
==============================

This is an excerpt of the clock report of run main7 (``make
clock-report-final``, scripts/clock_report.tcl), taken on the final
database with its extracted parasitics. The flow is that of commit
074a286. Insertion is the mean of early and late arrival from the
``clk_core`` pin, in ps. The limits are 80 ps of skew within a domain
and in each cross-ratio group, at SS and at FF, and mean insertions of
350 ps (core) and 420 ps (half and quarter) within 5% at SS.

1. Domains
==========

The next table gives each domain's arrivals at both corners.

===========  =====  ======  ======  ======  ======  ======  ======  ======  ======
Domain       Sinks  SS                              FF
-----------  -----  ------------------------------  ------------------------------
\            \      Mean    Min     Max     Skew    Mean    Min     Max     Skew
===========  =====  ======  ======  ======  ======  ======  ======  ======  ======
clk_core      7143   352.3   320.5   418.6    98.1   216.8   198.4   249.5    51.0
clk_half       868   421.5   386.2   446.2    60.0   254.2   231.3   269.6    38.4
clk_quarter   7113   436.8   410.4   454.0    43.6   252.2   235.4   265.6    30.3
===========  =====  ======  ======  ======  ======  ======  ======  ======  ======

At SS the core domain misses its skew limit with 98.1 ps. Its sinks
run from 320.5 to 418.6 ps, and the domain holds the hand-off leaves,
which aim at 385 ps, beside those that aim at 350 ps. Every FF figure
and every insertion is met.

2. Cross-ratio groups
=====================

The next table gives, for each group of paths between domains, the
largest (late) and smallest (early) capture minus launch insertion and
the worst of the two in magnitude, in ps.

=============  =====  =====  ======  ======  ======  ======  ======  ======
Group          Paths  Pairs  SS                      FF
-------------  -----  -----  ----------------------  ----------------------
\              \      \      Late    Early   Worst   Late    Early   Worst
=============  =====  =====  ======  ======  ======  ======  ======  ======
core->half       823    913    56.8   -25.9    56.8    43.7   -13.7    43.7
half->core       397   1162   -10.8   -59.8    59.8    -1.4   -36.4    36.4
core->quarter   6723   7394    64.8    11.5    64.8    35.2    -2.0    35.2
quarter->core    299   1622   -15.7   -91.7    91.7    -2.3   -38.2    38.2
=============  =====  =====  ======  ======  ======  ======  ======  ======

Quarter to core misses at SS (91.7 ps). The next table names the
register pairs that set the late and early figures at SS.

=============  =====  ==============================================================================
Group          Bound  Launch and capture (SS)
=============  =====  ==============================================================================
core->half     late   u_bank_writer.write_sign[123]_reg to u_frame_buffer.write_data[763]_reg
core->half     early  u_bank_writer.write_amp[124]_reg to u_frame_buffer.write_data[508]_reg
half->core     late   u_frame_buffer.g_set[1].buffer_set.g_bank[2].sram.macro to u_derotator.captured_data[188]_reg
half->core     early  u_frame_buffer.g_read_set[3].copy_reg to u_derotator.captured_data[192]_reg
core->quarter  late   u_bank_writer.frames_written[30]_reg to u_response.g_place[4].place_data[30]_reg
core->quarter  early  u_ingress.config_write_pointer[0]_reg to u_config.word[32]_reg
quarter->core  late   u_schedule_table.g_entry[2].masks[51]_reg to u_splitter.group_masks[3]_reg
quarter->core  early  u_response.g_place[5].place_last_reg to u_response.handoff_last_reg
=============  =====  ==============================================================================
