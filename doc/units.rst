.. ======================================================================
.. units.rst
.. Unit boundaries and hand-off timing
.. ======================================================================

=======================
lucknow-ilv units
=======================

1. Conventions
==============

Every unit boundary is registered on the sending side unless a row says
otherwise. Resets are synchronous and active high inside the block:
``reset_core`` (pin reset, core domain), ``reset_data`` (pin or datapath
reset, core data path), ``reset_half`` (pin or datapath reset, half
domain) and ``reset_quarter`` (pin reset, quarter domain). ``phase[1:0]``
is the core phase counter. A core cycle with ``phase[0]`` = 0 is the first
core cycle of a half cycle. Half-domain and quarter-domain registers
update at the end of core cycles with ``phase[0]`` = 1 and ``phase`` = 3.

Every module has one file in rtl/ with the module's name. The top module
``lucknow_ilv`` has the parameter ``SCHEDULE_ENTRIES`` and instantiates the
units below.

2. Units
========

The next table lists the modules.

======================  =============  ====================================================
Module                  Clock          Contents
======================  =============  ====================================================
lucknow_ilv             all            top: instances and wiring only
ilv_clocking            core           root multiplexer, phase counter, divider gates
ilv_reset               core           pin synchronizer, reset stretch, datapath reset
ilv_ingress             core           link handshake, alignment, wanted groups,
                                       configuration queue, ``align_events``
ilv_splitter            core           mask select, prefix counts, compaction, packers
ilv_row_queue           core           amplitude and sign row queues, write slots
ilv_permuter            core           row rotation (instantiated for each stream)
ilv_bank_writer         core           bank rotation, write set, ``frames_written``
ilv_frame_buffer        half           request registers, read sequencer, two sets
ilv_buffer_set          half           six ``ilv_sram`` of one set
ilv_derotator           core           read capture, set select, de-rotation
ilv_level_router        core           symbol levels, group split, phase alignment
ilv_config              quarter        packet decode, counters, responses
ilv_schedule_table      quarter        entries, default load, prefetch slots
ilv_response            quarter, core  eight-word response queue, output register
ilv_clock_gate          (wrapper)      ICGx1 (ICGx4 with ``STRONG`` = 1), SE to scan_en
ilv_clock_mux           (wrapper)      root multiplexer from kit gates
ilv_sync                (wrapper)      two-flop synchronizer
ilv_sram                (wrapper)      fakeram_256x64
======================  =============  ====================================================

3. Hand-offs
============

3.1 Ingress to splitter
-----------------------

The ingress register presents one data word in each cycle with
``word_valid`` = 1, with ``word_data[191:0]``, ``word_position[1:0]`` (word in
group), ``word_group[6:0]`` (group in frame) and ``word_first`` (word 0 of a
frame). Dropped words and configuration words never appear here.

3.2 Ingress to schedule table
-----------------------------

``wanted_group[1:0][6:0]`` are core registers. When the first word of group
c is accepted, ``wanted_group[c mod 2]`` becomes (c + 2) mod 128 in the same
edge that loads the ingress register. Both reset to 0 and 1.

3.3 Schedule table to splitter
------------------------------

``direct_masks[3:0][191:0]`` are entries 0 to 3 and ``slot_masks[1:0][191:0]``
the prefetch slots, all quarter-domain registers. ``slot_group[1:0][6:0]``
tells which group each slot holds and ``slot_ready`` that no slot is being
refilled. The splitter reads them in the cycle after the group's first
word was in the ingress register and latches all four masks.

3.4 Splitter to row queue
-------------------------

In one cycle for each word: ``amp_push`` with ``amp_row[255:0]``,
``sign_push[1:0]`` with ``sign_row[1:0][127:0]`` (row 0 the older),
``group_done`` with ``group_index[6:0]`` on the group's last word, and
``frame_start`` on a frame's word 0. On ``frame_start`` the queue first
removes uncommitted rows, then takes the rows of that cycle.

3.5 Row queue to permuters
--------------------------

In the second core cycle of a half cycle the registered slot output holds
``slot_valid``, ``slot_amp[255:0]``, ``slot_sign[127:0]``, ``slot_row[7:0]``,
``slot_amp_amount[7:0]`` and ``slot_sign_amount[6:0]`` (the permuters'
rotation amounts for that row), ``slot_last`` (row 255) and ``slot_phase`` (``phase[0]`` of the cycle in which
the frame's last word left the packers). Each permuter adds one register
stage and passes the side signals along.

3.6 Bank writer to frame buffer
-------------------------------

In the second core cycle of a half cycle: ``write_valid``, ``write_set``,
``write_address[7:0]``, ``write_amp[3:0][63:0]`` by bank,
``write_sign[1:0][63:0]`` by bank, ``write_last`` and ``write_phase``. The
frame buffer's request registers take them at the half edge that ends
the cycle. After ``write_last`` the frame buffer starts the read window of
that set in the next half cycle.

3.7 Frame buffer to de-rotator
------------------------------

The half-domain registers ``read_valid``, ``read_set[5:0]`` (one equal copy
for each bank's select), ``read_step[7:0]`` and ``read_phase`` are loaded at the same edge at which the macros capture the
read address, so they are aligned with the macro outputs
``set_data[1:0][5:0][63:0]`` (banks A0 to A3, then S0 and S1). The
de-rotator captures them at the core edge in the middle of that half
cycle.

3.8 De-rotator to level router
------------------------------

``rotated_valid``, ``rotated_amp[3:0][63:0]`` (row 4m+i at index i),
``rotated_sign[1:0][63:0]`` (row 2m+i at index i), ``rotated_step[7:0]`` and
``rotated_phase``, held for two core cycles.

3.9 Configuration
-----------------

The configuration queue's two words are core registers in the ingress,
written at the core side. Its read pointer is a quarter register in
``ilv_config``. ``config_idle`` (quarter) is 1 when no table write, refill or
datapath reset is in progress. ``datapath_reset_request`` (quarter, one
quarter cycle) goes to ``ilv_reset``. Table writes use ``table_write``,
``table_write_entry[6:0]`` and ``table_write_masks[191:0]``. The response
queue is written by ``ilv_config`` through ``response_push``,
``response_length[2:0]`` and ``response_words[3:0][31:0]`` and reports its
free space as ``response_free[3:0]``.
