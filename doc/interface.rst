.. ======================================================================
.. interface.rst
.. Ports, packets and registers of lucknow-ilv
.. ======================================================================

==========================
lucknow-ilv interface
==========================

1. Ports
========

All functional ports are timed against ``clk_core``. Budgets count from the
mean clock arrival at the port registers, because the top balances the
trees of all eight slices. Every port register is a plain core register,
and every functional output is driven directly by one, so no output
depends on an input in the same cycle.
Inputs are driven by BUFx4_ASAP7_75t_R and outputs see a 5 fF load.

The next table lists the ports by interface.

==================  =====  ===========  ===================================================
Port                Dir    Edge         Function
==================  =====  ===========  ===================================================
enc_valid           in     west         encoder word valid
enc_ready           out    west         slice accepts the word this cycle
enc_type            in     west         1 for a configuration word, 0 for a data word
enc_first           in     west         first data word of a frame
enc_data[191:0]     in     west         data word or configuration word
map_valid           out    east         output group valid
map_first           out    east         group 0 of a frame
map_data[191:0]     out    east         16 symbols, symbol k at [12k+11:12k]
rsp_valid           out    south        response word valid
rsp_last            out    south        last word of a response
rsp_data[31:0]      out    south        response word
rsp_ready           in     south        receiver takes the word this cycle
clk_core            in     south        core clock, 1.125 GHz
rst_n               in     south        asynchronous reset, active low
scan_clk            in     south        scan shift clock, 100 MHz
scan_mode           in     south        1 in test modes
scan_en             in     south        1 while shifting
scan_in[31:0]       in     south        chain inputs
scan_out[31:0]      out    south        chain outputs
==================  =====  ===========  ===================================================

The next table gives the external delays. The encoder and response
neighbours also need a budget for the two ready signals in their own
direction. These are set from the same neighbours' distances.

==========================================  ===============  ==========
Ports                                       Delay            Value
==========================================  ===============  ==========
enc_valid, enc_type, enc_first, enc_data    input            400 ps
enc_ready                                   output           400 ps
map_valid, map_first, map_data              output           356 ps
rsp_valid, rsp_last, rsp_data               output           445 ps
rsp_ready                                   input            445 ps
==========================================  ===============  ==========

2. Encoder link
===============

A word is transferred in each ``clk_core`` cycle in which ``enc_valid`` and
``enc_ready`` are both 1. ``enc_ready`` does not depend on ``enc_valid`` or on
the word. It is 0 while any reset is active, while the configuration queue
is full, and while a table write or a datapath reset is being applied
(section 4).

2.1 Frame alignment
-------------------

Data words (``enc_type`` = 0) are counted from 0 to 511 within a frame. The
slice is aligned when it expects the word count. The next table gives the
outcome of each data word.

==============  ==========  =============  =======================================================
State           enc_first   Word count     Outcome
==============  ==========  =============  =======================================================
not aligned     0           (none)         word dropped
not aligned     1           (none)         word 0 of a new frame; aligned
aligned         1           0              word 0 of a new frame
aligned         0           1 to 511       next word of the frame
aligned         1           1 to 511       word 0 of a new frame; the partial frame is
                                           discarded; ``align_events`` incremented
aligned         0           0              word dropped; not aligned; ``align_events``
                                           incremented
==============  ==========  =============  =======================================================

The slice is not aligned after every reset. A frame cut short by an early
``enc_first`` produces no output, and the new frame is split from table
entry 0 from its first group.

2.2 Configuration words
-----------------------

Configuration words (``enc_type`` = 1) are accepted into a two-word queue
and take effect in link order with the data. ``enc_first`` is ignored on
them. A configuration word does not count as a data word.

3. Mapper link
==============

One 16-symbol group is delivered in each cycle with ``map_valid`` = 1. The
link has no ready signal and never stalls. A frame is 512 groups in 512
consecutive cycles, and ``map_first`` marks its group 0. Only a reset can
cut a frame short. ``map_first`` is 0 whenever ``map_valid`` is 0. The symbol order and
bit levels are given in the specification (section 3.5). The latency from
the acceptance of a frame's last word to its ``map_first`` is fixed.

4. Configuration packets
========================

4.1 Header word
---------------

Every packet starts with a header word. The next table gives its fields.
Other bits are ignored.

=============  ================  ============================================
Bits           Field             Meaning
=============  ================  ============================================
[3:0]          opcode            1 table write, 2 status read, 3 control
[15:8]         tag               returned in the response header
[22:16]        entry             table write: entry index
[16]           datapath_reset    control: reset the data path
[17]           clear_counters    control: clear the five counters
=============  ================  ============================================

A table write is a header word followed by one payload word, which is the
next configuration word on the link. Data words may stand between the two.
Bits [48w+47:48w] of the payload are the mask of word position w
(section 2 of the specification). Status read and control packets are one
word.

4.2 Execution
-------------

The configuration unit takes one word from the queue each quarter cycle.

- Table write: the entry is checked and written, and both prefetch slots
  are refilled. ``enc_ready`` is 0 from the cycle after the payload word is
  accepted until this is done, for 24 to 30 core cycles by the core
  phases of the header and the payload, and for up to 31 when the header
  is accepted in the first cycle after a datapath-reset hold. The
  response is stored before the refill ends, so with an empty response
  queue ``rsp_valid`` rises 12 core cycles before ``enc_ready`` returns.
  A rejected write holds ``enc_ready`` for 8 to 14 core cycles from the
  cycle after the payload word, and for up to 15 after a datapath-reset
  hold.
- Status read: a four-word response is produced. ``enc_ready`` is not held.
- Control with ``datapath_reset``: ``enc_ready`` is 0 from the cycle after
  the header is accepted until the datapath reset has ended. This takes
  19 to 22 core cycles by the core phase of the header, and up to 26
  while the configuration unit still executes an earlier packet or has
  just ended another datapath reset. A frame offered directly behind the
  packet is therefore accepted after the reset, whole. ``clear_counters``
  clears all five counters.
- Unknown opcode: a one-word error response.

5. Response stream
==================

A response word is transferred in each ``clk_core`` cycle in which
``rsp_valid`` and ``rsp_ready`` are both 1. ``rsp_valid`` stays 1 and the word
stays unchanged until it is taken. Every packet produces one response,
and ``rsp_last`` marks its last word. ``rsp_last`` is 0 whenever ``rsp_valid`` is 0.

5.1 Response header
-------------------

The first word of every response is the header.

=============  ================  ============================================
Bits           Field             Meaning
=============  ================  ============================================
[7:0]          status            status code (section 5.3)
[15:8]         tag               the packet's tag
[19:16]        opcode            the packet's opcode
[23:20]        length            number of words in the response
[31:24]        entries           ``SCHEDULE_ENTRIES``
=============  ================  ============================================

5.2 Status read response
------------------------

The next table gives the four words of a status read response. Counters
wrap at their width. A counter is cleared by ``rst_n`` and by a control
packet with ``clear_counters``.

The counters are taken as the response is stored, 10 to 13 core cycles
after the header is accepted by its core phase, and later when packets
wait ahead of it. ``table_writes``, ``table_rejects`` and ``response_drops``
follow link order. ``align_events`` and ``frames_written`` change in the
data path, so a response can count the align events of data words
accepted up to 11 cycles after its header, and ``frames_written`` leaves
out a frame whose last word was accepted fewer than 2 to 5 cycles before
the header.

======  ==========================================================
Word    Contents
======  ==========================================================
0       header
1       [31:0] ``frames_written``: frames whose row 255 was written
2       [31:16] ``align_events``, [15:0] ``table_rejects``
3       [31:16] ``response_drops``, [15:0] ``table_writes``
======  ==========================================================

5.3 Status codes
----------------

The next table lists the status codes.

======  ====================  ==========================================
Code    Name                  Cause
======  ====================  ==========================================
0x00    OK                    packet executed
0x01    UNBALANCED            table write with other than 128 ones
0x02    BAD_ENTRY             table write to an entry not below E
0x03    UNKNOWN_OPCODE        opcode not 1, 2 or 3
======  ====================  ==========================================

A rejected table write increments ``table_rejects``, and an executed one
``table_writes``. An entry index not below E is reported as BAD_ENTRY
whatever the payload holds. Table-write, control and error responses are
one word long.

5.4 Response storage
--------------------

Responses wait in an eight-word queue. A response that does not fit in
the free space of the queue when it is produced is dropped whole and
counted in ``response_drops``. The configuration unit never waits for the
response stream, so a blocked ``rsp_ready`` never stops the encoder link.

6. Conflicts on one resource
============================

The next table gives the outcome wherever two requests can meet.

==========================================  ======================================================
Requests                                    Outcome
==========================================  ======================================================
Table write and the group in use            The group keeps the masks it selected at its first
                                            word. The write applies from the first group that
                                            starts after the payload word.
Table write and the prefetch                Both slots are refilled before ``enc_ready`` returns,
                                            so no group can start with a stale slot.
Two packets back to back                    Executed in link order, one each quarter cycle. The
                                            second waits in the configuration queue.
Table write header, then a data word,       The data word is processed normally. The payload is
then the payload                            the next configuration word.
Packet during reset                         Not accepted: ``enc_ready`` is 0.
Status read and a counter update in the     The response holds the value before or after the
same cycle                                  update. The order is free.
Counter clear and a counter update in the   The counter reads 0 or 1 afterwards. The order is
same quarter cycle                          free.
Response produced within one quarter cycle  The free space is taken from a quarter-cycle copy of
of the receiver taking words                the release pointer, so every word taken in the
                                            quarter cycle before the response is stored can still
                                            count as used. With ``rsp_ready`` held at 1, status reads
                                            less than six core cycles apart can therefore be
                                            dropped (8 of 24 four-word responses at four cycles
                                            apart, 5 or 6 at five). Every packet still gives
                                            exactly one delivered or one dropped response.
Response produced while the queue is full   Dropped whole and counted (section 5.4).
Early ``enc_first`` and the prefetch        Groups 0 to 3 read entries 0 to 3 directly, so the
                                            new frame is split by the right entries.
Datapath reset and a frame behind it        The frame is accepted after the reset ends.
==========================================  ======================================================

7. Schedule table
=================

The table has ``SCHEDULE_ENTRIES`` entries of 192 bits in flops on
``clk_quarter``, with no reset state. Entry e holds four 48-bit masks, the
mask of word position w at bits [48w+47:48w]. Group g of a frame uses entry
g mod ``SCHEDULE_ENTRIES``. The default entry is 48'h0000_ffff_ffff for every
word position.
