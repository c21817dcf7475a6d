.. ======================================================================
.. specification.rst
.. Specification of the lucknow-ilv interleaver slice
.. ======================================================================

==============================================
lucknow-ilv shaped bit-level interleaver slice
==============================================

1. Design
=========

lucknow-ilv is one slice of the shaped bit-level interleaver of a
probabilistic-shaping coherent transponder DSP. Eight slices carry
144 GBd. Each core cycle the slice accepts one 192-bit word from the FEC
encoder and delivers 16 dual-polarization PCS-64QAM symbols of 12 bit
levels (four sign and eight amplitude) to the symbol mapper. The block is
built in ASAP7 at 1.125 GHz as one flat level, ``lucknow_ilv``.

A frame is 8,192 symbols, which is 512 input words and 512 output groups
of 16 symbols. The data path is a row and column interleaver with a
variable split at its input:

1. The ingress registers the encoder word. Words with ``enc_type`` = 1
   are configuration packets and go to the configuration unit, in link
   order with the data.
2. The write splitter divides each data word at nibble granularity into
   amplitude nibbles and sign nibbles, under a 48-bit mask for that word
   from the split-schedule table, and packs the two streams into
   amplitude rows of 256 bits and sign rows of 128 bits.
3. The row queue holds completed rows until their fixed write slot.
4. Two bit permuters, one per stream, rotate the bits of each row by an
   amount that depends on the row index.
5. The bank writer rotates each row across its banks by the row address
   and hands it to the frame buffer on ``clk_half``.
6. The frame buffer holds two ping-pong sets. While one set is written
   with frame k+1, the other is read in transposed order for frame k.
7. The read de-rotator undoes the bank rotation, and the level router
   places each symbol's bits on its constellation levels and splits each
   32-symbol read into two 16-symbol output groups.

The port list, packet formats, status counters and the outcome of
conflicting requests are given in the interface specification
(doc/interface.rst). This document gives the function, timing and
implementation.

2. Frame format and split schedule
==================================

2.1 Words, nibbles and streams
------------------------------

Nibble n (0 to 47) of a data word is ``enc_data[4n+3:4n]``. A group is four
consecutive data words of a frame (64 symbols), so a frame has 128 groups.
Group g of a frame is split by table entry g mod ``SCHEDULE_ENTRIES``.

A table entry holds four 48-bit masks, one for each word position w of the
group. Bit n of mask w set to 1 makes nibble n of word w an amplitude
nibble, and 0 makes it a sign nibble. An entry is valid only if its four
masks hold exactly 128 ones. A group then carries 128 amplitude nibbles
(two amplitude rows) and 64 sign nibbles (two sign rows), so both packers
are empty at every group boundary and a frame fills exactly 256 rows of
each kind.

The amplitude stream of a frame is the sequence of its amplitude nibbles
in order of word and then of ascending nibble index. Amplitude row r holds
stream nibbles 64r to 64r+63, with nibble i of the row at bits
[4i+3:4i]. The sign stream is formed the same way, and sign row r holds
sign nibbles 32r to 32r+31.

Because a word holds at most 48 amplitude nibbles, a valid entry keeps the
amplitude count after word w within 32 nibbles of its nominal value 32(w+1).
This bound follows from validity and needs no check of its own.

2.2 Default entry
-----------------

Every reset of the quarter domain loads every entry with the balanced
default, whose four masks are 48'h0000_ffff_ffff (nibbles 0 to 31
amplitude, 32 to 47 sign). The table is therefore valid from the first
word after any reset.

2.3 Sizing parameter
--------------------

``SCHEDULE_ENTRIES`` (E) sets the number of table entries. It is accepted
from 32 to 96 and does not change throughput. The value chosen at the
first synthesis is recorded in runs/: 32, which is the RTL's default and
the value built.

3. Data path
============

3.1 Splitter
------------

The splitter selects the four masks of a group when the group's first
word enters it and keeps them for the whole group, so a group is always
split by one entry. Groups 0 to 3 of a frame take their masks directly
from table entries 0 to 3. Later groups take them from one of two prefetch
slots (section 6.3), slot g mod 2 for group g.

For each word the splitter computes, for each nibble n, the number of
amplitude nibbles below n in the word (the prefix count pa(n), 0 to 47).
An amplitude nibble moves to position pa(n) of the compacted amplitude
word and a sign nibble to position n - pa(n) of the compacted sign word.
The prefix counts depend only on the masks, which are known at the start
of the group, so they are computed in a two-stage pipeline after the mask
select stage. The pipeline runs beside the data delay registers and is
never on the compaction path. The
compaction is a six-level nibble shifter for each stream.

The amplitude packer appends the compacted amplitude nibbles to its
64-nibble row at its fill level and emits a row each time the row is full.
A word adds at most 48 nibbles, so it completes at most one amplitude row.
The sign packer does the same with 32-nibble rows and can complete two
rows on one word (for example the last word of entry (48, 48, 32, 0), in
amplitude nibbles per word). The fill levels return to zero at every group
boundary.

3.2 Row queue and write slots
-----------------------------

Rows wait in the row queue until their write slot. A group's rows are
committed when its last word leaves the packers. The two row pairs of
group g (amplitude and sign rows 2g, then 2g+1) are taken from the queue in
the first core cycle of each of the two half cycles that follow the half
cycle in which the group's last word left the packers. Because groups are
at least four core cycles apart, the slots of consecutive groups never
overlap and at most one pair is taken in each half cycle.

The queue has three places for amplitude rows and three for sign rows.
Three are needed for both streams. Entry (0, 32, 48, 48) completes both
sign rows on the first two words of a group, so with such groups back to
back and the last word of group g in the first core cycle of its half,
group g's second sign row and both sign rows of group g+1 wait together.
Entry (48, 48, 32, 0) completes amplitude rows on words 2 and 3, and in
the same phase one amplitude row of group g and two of group g+1 wait
together. The testbench checks that neither queue overflows or
underflows.

The queue takes and gives rows in the same cycle when it is full, which
the first case above needs in the cycle of group g's first pair.

When the first word of a frame enters the packers, both fill levels and
partial rows are cleared, and rows that are not yet committed (those of a frame cut short by an early ``enc_first``) are
removed from the queue. Committed rows keep their slots, so the last rows
of the previous frame are still written.

3.3 Permuters
-------------

The amplitude permuter rotates row r toward higher bit indices by
s_a(r) = (29 r) mod 256 bits, so that bit i of the packed row becomes
bit (i + s_a(r)) mod 256 of the permuted row. The sign permuter rotates
sign row r by s_s(r) = (13 r) mod 128 bits in the same way.

3.4 Bank writer and frame buffer
--------------------------------

Each set has four amplitude banks (A0 to A3) and two sign banks (S0, S1),
each a fakeram_256x64 macro behind ``ilv_sram``. Word c of a permuted row is
bits [64c+63:64c].

The next table gives the address and bank of every access of one set.

=========  ===================================  ================================================
Store      Write of row r (one half cycle)      Read step j (one half cycle)
=========  ===================================  ================================================
Amplitude  word c to bank (c + r) mod 4,        bank b at address 4m + ((b - c) mod 4),
           address r                            c = j div 64, m = j mod 64
Sign       word c to bank (c + r) mod 2,        bank b at address 2m + ((b - c) mod 2),
           address r                            c = j div 128, m = j mod 128
=========  ===================================  ================================================

In read step j every bank returns word c of one row. The amplitude bank
(c + i) mod 4 holds row 4m+i, and the sign bank (c + i) mod 2 holds row
2m+i, so every bank is accessed once in each half cycle with no conflict.

A pair is written to the write set, and the write set changes after row
255 of a frame is written. The read window of that frame starts in the
half cycle after that write and lasts 256 half cycles. A frame cut short
never writes row 255, so the next frame reuses its set.

3.5 Symbol order and level routing
----------------------------------

Read step j yields symbols 32j to 32j+31 of the frame. Symbol 32j+t takes
its eight amplitude bits a[7:0] from bits [8s+7:8s] of word c of amplitude
row 4m+i, with i = t div 8 and s = t mod 8, and its four sign bits
q[3:0] from bits [4s'+3:4s'] of word c of sign row 2m+i', with
i' = t div 16 and s' = t mod 16.

The level router places the bits of each dimension d (0 XI, 1 XQ, 2 YI,
3 YQ) on three fixed levels of the symbol: bit 3d+2 is the sign q[d], and
bits 3d+1 and 3d are the amplitude bits a[2d+1] and a[2d]. Output group 2j
carries symbols 32j to 32j+15 and group 2j+1 symbols 32j+16 to 32j+31, and
symbol k of a group is ``map_data[12k+11:12k]``. ``map_first`` marks group 0
of each frame.

3.6 Frame timing and set conflicts
----------------------------------

Let half cycle B be the one in which the last word of a frame left the
packers. Its last two pairs are written in half cycles B+1 and B+2 (bank
access), and its read window covers B+3 to B+258. The earliest next write
to the same set is the first pair of frame k+2, whose group 0 ends at
least 516 core cycles after frame k's last word, in half cycle B+258 or
later, so its first write is in B+259 or later. The read window therefore
has to start exactly three half cycles after B, and it does. Input bubbles
only move later writes later.

Whether B+1 comes one or two core cycles after the last word depends on
the core phase of that word. The level router delays frames whose last
word left the packers in the second core cycle of its half by one core
cycle, so the latency is the same for every frame. Two frames with
different phases are at least one half cycle apart at the output, so the
delay never makes two frames overlap.

4. Pipeline and latency
=======================

The latency is counted in core cycles from the cycle in which a frame's
last data word is accepted on the encoder link to the cycle in which
``map_valid`` and ``map_first`` are high. It is the same for every frame and
every table, and the requirement is at most 24. The next table gives the
budget by step.

=================================================  ===========
Step                                               Core cycles
=================================================  ===========
Ingress register                                   1
Mask select (one stage) and prefix counts (two)    3
Compaction                                         1
Packing into rows                                  1
Row queue to write slot (phase included)           2
Permuter                                           1
Bank rotation                                      1
Half-domain request register and macro sampling    4
Last write, then first read access                 4
Capture on clk_core, set select                    1
De-rotator                                         1
Level router, phase alignment, output register     2
Total                                              22
=================================================  ===========

The mask select has a stage of its own, because it did not fit with the
first prefix stage after placement, and the macros sample the request
registers at the half edge after they are loaded. The testbench measures
22 cycles in every run and prints it as ``FIGURE latency_cycles``.

5. Clocks, modes and resets
===========================

5.1 Clocks
----------

The next table lists the clocks.

=============  ===========  =========  ===============================================
Clock          Frequency    Period     Source
=============  ===========  =========  ===============================================
clk_core       1.125 GHz    888.9 ps   port, from the top's tree
clk_half       562.5 MHz    1777.8 ps  clock gate after the root multiplexer
clk_quarter    281.25 MHz   3555.6 ps  clock gate after the root multiplexer
scan_clk       100 MHz      10 ns      port, shift mode only
=============  ===========  =========  ===============================================

The root multiplexer selects ``scan_clk`` while ``scan_mode`` and
``scan_en`` are both 1, and ``clk_core`` otherwise. A 2-bit phase counter on
the root clock counts core cycles. The half gate is enabled in cycles of
phase 1 and 3 and the quarter gate in cycles of phase 3, so each passes
the core pulse that ends such a cycle. Every quarter rising edge
therefore coincides with a half and a core rising edge, and no flop
output is a clock. The gates' test enables are tied to ``scan_en``.

The three functional clocks come from one source. The divided clocks are
declared as generated clocks on the gate outputs with clk_core as master
(edges 1 2 5 and 1 2 9) and are timed against clk_core, as advised by the
reference on clock-domain crossing (section "Scope and clock
assumption"). Section 5.4 lists the case analyses, generated clocks and
exceptions of the constraints.

Crossings between the functional clocks are plain registers timed by STA:
core to half over one core period, half to core over one core period
(read data is captured at the core edge in the middle of the half cycle),
and core to quarter and quarter to core over one core period.

5.2 Modes
---------

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both are
1 and every flop is clocked by ``scan_clk`` through the root multiplexer.
Capture uses functional ``clk_core`` pulses from the top's clock controller,
which holds ``clk_core`` low while ``scan_en`` is 1, so the multiplexer
switches only while both clocks are quiet. The phase counter is in a
chain, so the loaded pattern sets the number of half and quarter edges in
a capture. Capture is timed by the ``func`` mode.

5.3 Resets
----------

Resets are synchronous, because no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` passes a two-flop synchronizer on the core clock. The next
table gives the effect of each reset.

=====================  ==========================================  ==========================================
Reset                  Clears                                      Keeps
=====================  ==========================================  ==========================================
``rst_n`` (pin)        every domain, phase counter, counters,      nothing
                       response queue; loads the default table
Datapath reset         core data path (ingress alignment,          table, prefetch slots, counters,
(control packet)       splitter, row queue, writer, read path,     configuration unit, response queue
                       router) and the half domain
=====================  ==========================================  ==========================================

The synchronized pin reset clears the phase counter, which then counts
through the rest of the reset. The reset controller holds the core, half
and quarter resets for 24 core cycles (six quarter cycles) after the
synchronized reset ends and releases them together at a quarter edge.
The quarter domain loads the default table during those cycles with every
entry's clock gate open.

A datapath reset acts on the core data path and the half domain only. The
configuration queue, the packet parse state and the ``enc_ready`` hold logic
in the ingress belong to the pin reset alone, so a datapath reset never
leaves the configuration queue in a false full state. The quarter domain
is never reset alone, and no reset acts on the half domain without the
core data path. The reset controller holds the datapath reset for at least
8 core cycles and releases it at a quarter edge.

Counting the core cycle in which ``rst_n`` falls as cycle 0,
``enc_ready``, ``map_valid`` and ``rsp_valid`` are 0 from cycle 3 until the
domains are released, so the words accepted in cycles 0 to 2 are lost.
A fall within the setup time of the synchronizer's first flop can be
taken one cycle later.

Each port register is cleared one cycle ahead of the reset behind it,
so ``enc_ready`` is 0 in every cycle in which the ingress or the
configuration queue is in reset, ``map_valid`` in every cycle in which
the data path is, and ``rsp_valid`` in every cycle in which the response
stream is. A reset during output cuts the mapper frame short, so
``map_first`` can be followed by fewer than 512 groups. After any reset
the slice drops data words until the next ``enc_first``. Frames in flight
are lost.

5.4 Timing constraints
----------------------

The constraints of the two modes are constraints/func.sdc and
constraints/shift.sdc. The next table lists every case analysis,
generated clock, maximum delay and false path in them, with its reason.

=====  ===============================  ===========================  ==================================================
Mode   Constraint                       Object                       Reason
=====  ===============================  ===========================  ==================================================
func   case analysis 0                  ``scan_mode``, ``scan_en``   Functional mode. The root multiplexer selects
                                                                     ``clk_core`` and every scan flop takes its data
                                                                     input.
func   generated clock ``clk_half``,    half gate output, source at  The gate passes every second core pulse. With the
       edges 1 2 5                      the root multiplexer output  root multiplexer output as source, every crossing
                                                                     with ``clk_core`` is timed over one core period.
func   generated clock                  quarter gate output, source  The gate passes one core pulse in four, with the
       ``clk_quarter``, edges 1 2 9     at the root multiplexer      same source and master as ``clk_half``.
                                        output
func   maximum delay 888.9 ps, clock    from ``rst_n``               ``rst_n`` is asynchronous and reaches only the
       latency ignored                                               first synchronizer stage. The bound of one core
                                                                     period makes the pin reach the synchronizer in the
                                                                     cycle in which it changes.
func   false path, hold only            from ``rst_n``               The synchronizer resolves the arrival time of
                                                                     ``rst_n``, so its first stage has no hold
                                                                     requirement.
shift  case analysis 1                  ``scan_mode``, ``scan_en``   Shift mode. The root multiplexer selects
                                                                     ``scan_clk`` and every scan flop takes its scan
                                                                     input.
shift  maximum delay 888.9 ps, clock    from ``rst_n``               The path keeps its functional bound of one core
       latency ignored                                               period, for the same reason as in func mode.
shift  false path, hold only            from ``rst_n``               As in func mode.
=====  ===============================  ===========================  ==================================================

Neither file disables a timing arc or holds a multicycle path or a clock
group. Shift mode declares no generated clock, because every flop is then
clocked by ``scan_clk`` through the root multiplexer (section 5.2).

No asynchronous clock group, false path or multicycle path stands among
the three functional clocks (``clk_core``, ``clk_half``,
``clk_quarter``).

The zero input delay on ``rst_n`` is not an exception. It only gives the
port a clock, so that the first synchronizer stage counts as a
constrained endpoint.

6. Configuration and schedule unit
==================================

6.1 Packets
-----------

The configuration unit on ``clk_quarter`` takes one configuration word
from a two-word queue each quarter cycle, decodes it and answers each
packet on the response stream. The formats are in the interface
specification.

6.2 Table writes
----------------

A table-write packet is a header word and a payload word. An entry whose
masks do not hold exactly 128 ones, or whose index is not below
``SCHEDULE_ENTRIES``, is rejected with an error status and the table is
left unchanged. After the payload word is accepted, ``enc_ready`` stays low
until the entry is written and both prefetch slots are refilled, so the
write applies from the first group that starts after the packet and never
to a group already started.

6.3 Prefetch
------------

Two prefetch slots on ``clk_quarter`` hold the masks for the next groups
of each parity. When the first word of group c is accepted, the ingress
sets the wanted group of slot c mod 2 to (c + 2) mod 128. At each quarter
edge the table registers the wanted groups and, if a slot does not hold
the entry of its wanted group, loads it from entry (wanted mod E). One
slot is loaded in each quarter cycle, slot 0 first. The wanted group is
registered by the next quarter edge and the slot loaded by the one after,
so the slot holds its entry at most nine core edges after the acceptance.
Group c+2's first word is accepted at least eight cycles after group c's,
reaches the ingress register at the ninth edge or later, and is read by
the splitter's mask select in the cycle that follows that edge. Groups 0 to 3 read
table entries 0 to 3 directly, so a frame that starts early never waits
for the prefetch.

7. Floorplan
============

The die is a rectangle 1.2 wide to 1 high, sized from a starting
utilization of 54% of the scan-inserted netlist (cells, taps and macros
over the core). Data flows from west to east. The encoder link enters on
the west edge and the mapper link leaves on the east edge. Clock, reset,
scan and the response stream sit on the south edge.

The twelve macros stand in four columns of three. Columns C1 and C3 are
mirrored (MY) with pins east, and C2 and C4 are unmirrored (R0) with pins
west. C1 and C2 face a channel W and C3 and C4 face a channel E, each 10 to
12 um wide with the halos counted. The gap between C2 and C3 holds the
20 x 20 um keep-out of the process and thermal monitor, centred 55% from
the west and 40% from the north, where placement and M1 to M4 are
blocked. Each channel serves three banks of each set. The flow script
derives every coordinate from the die, the macro size and the keep-out
centre.

The main sizes at 32 table entries follow from the scan-inserted netlist
of run main. The standard cells take 11,285 um2 after the scan swap and
the twelve banks 8,427 um2, so with the taps the core at 54% is 210.2 x
174.7 um and the die, with a 2.16 um margin, 214.5 x 179.0 um. The bank
field is 4 x 16.72 + 2 x 10.98 + 24.0 = 112.9 um wide, and a stack of
three banks on a 43.2 um pitch (the first multiple of the 2.16 um row
pair above 42 um) is 128.4 um high, centred on the keep-out. That leaves
a west region of about 61 um and an east region of about 40 um beside the
field, and a south strip of about 41 um below it. The pins take 196 places
on the west edge, 194 on the east edge and 104 on the south edge.

The west region holds the ingress, splitter, row queue, permuters and bank
writer. The east region holds the read capture, de-rotator and level
router. The south strip holds the configuration unit, the table, the
response stream, clocking and reset, and table flops that do not fit there
go to the east region and the keep-out gap.

8. Power grid
=============

The grid has M1 and M2 rails, M5, M6 and M7 straps, macro grids with M5
straps over the macros' M4 rails, and an M8 and M9 mesh with the block's
supply pins on M9. The static drop limit is 2% per rail, with 1.5 mW for
each macro while it is accessed. Every macro is accessed in every half
cycle in steady state.

9. Clock trees
==============

The trees follow the clock structure of section 5.1. The root test
multiplexer and the two divider gates stand at the root, next to the
clock port. The targets are a mean insertion at the sinks, measured from
the ``clk_core`` port at the slow corner, of 350 ps for the core tree and
420 ps for the half and quarter trees, each within 5%. Every path
between two of the functional clocks is timed in one core period, so the
difference between capture and launch insertion on any such register
pair stays within 80 ps at the slow and the fast corner.

The core registers that face the divided domains are clocked as a group
on a net of their own from the root multiplexer, trimmed to the divided
trees' insertion, so that a crossing is balanced without moving the rest
of the core tree. The twelve SRAMs' clock pins hang on the half tree.
The trunk nets, which drive buffers and gates but no register or macro,
are routed on M6 and M7 with a non-default rule of double spacing.

The flow script builds the trees with the builder of the flow's tool
and trims every leaf to its domain's mean. The project's clock report
gives insertion and skew for each domain and the cross-ratio difference
for each path group, at SS and FF, and fails on a missed target.

10. Routing and sign-off
========================

Signal nets route on M2 to M7 and the clock trunks on M6 and M7. Timing
is repaired at SS and FF after the trees and again after global routing,
and antennas are repaired with diodes before detailed routing. Filler
cells close the rows. The GDS merges the kit's cell layouts; the SRAMs
are black boxes with their abstract views. Parasitics are extracted with
the kit's rules.

The sign-off covers every mode (``func`` and ``shift``) at every corner.
lucknow-ilv is one level: below it stand only the twelve SRAMs, which are
black boxes, and no hardened block of its own. Flat timing across a
hierarchy therefore does not apply; the block is timed flat from its
routed netlist and extracted parasitics.

11. Test
========

Full scan is inserted after synthesis by the project's own odb script.
Flops are mapped to DFFHQNx1 and swapped for SDFHx1, and chains are
stitched by location, one clock domain per chain, into 32 chains. The scan
ports stand in the RTL with outputs tied low and are listed as inserted.
A shift simulation flushes every chain and includes a capture, and a
short four-state Icarus run shows no control output unknown after reset.

12. Verification
================

The reference model (model/) and the self-checking top-level testbench
(tb/) are written from this specification by authors other than the
RTL's. The testbench runs are listed in tb/README.rst. Assertions check
that every quarter rising edge meets a half and a core rising edge, that
no bank sees two accesses in one half cycle and that the row queue never
overflows or underflows.

13. RTL freeze
==============

The RTL is frozen at commit 8151d4d, after the last changes that the
first full pass called for: the strong clock gate for the frame buffer's
write gates (clock report) and the table's default of 32 entries (the
sign-off's RTL comparison). A later RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.
