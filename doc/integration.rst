.. ======================================================================
.. integration.rst
.. Notes for integrating lucknow-ilv at the top
.. ======================================================================

================================
lucknow-ilv integration notes
================================

1. Block
========

lucknow-ilv is one slice of the shaped bit-level interleaver, a flat
ASAP7 block with twelve fakeram_256x64 SRAMs inside. Each ``clk_core``
cycle at 1.125 GHz it takes one 192-bit word from the FEC encoder and
delivers 16 PCS-64QAM symbols to the symbol mapper. The top places eight
slices and balances their clock trees. The outline is a rectangle 1.2
wide to 1 high with a 2.16 um margin around the core. Run rel8's die is
214.596 x 179.010 um (38,415 um2), against a goal of at most 38,435 um2.

The function is given in the specification, and the ports, packets and
responses in the interface specification.

2. Pins
=======

Every signal pin lies on the west, east or south edge, and the north edge
has none. The pin placer orders the pins within each edge by the
positions of the cells they connect to, after a first global placement,
so the order does not follow the bit index and the top takes the
positions from the abstract view. No pin lies within 4 um of a corner,
and pins stand at least two routing tracks apart.

The next table gives the port groups with their edge, layer and order.

=====================================================  ======  =======  =========  =====  ======================
Ports                                                  Pins    Dir      Edge       Layer  Order
=====================================================  ======  =======  =========  =====  ======================
``enc_*``                                              196     in, out  west       M4     pin placer
``map_*``                                              194     out      east       M4     pin placer
``clk_core``                                           1       in       south      M5     fixed at x = 83.0 um
``scan_clk``                                           1       in       south      M5     fixed at x = 84.92 um
``rsp_*``, ``rst_n``                                   36      in, out  south      M5     pin placer
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``  66      in, out  south      M5     pin placer
``VDD``, ``VSS``                                       straps  supply   core area  M9     mesh pitch (section 7)
=====================================================  ======  =======  =========  =====  ======================

The two clock pins stand on the south edge under the centroid of the
``clk_core`` sinks of run main4's placement, where the root multiplexer,
the divider gates and the hand-off buffer are placed before the trees are
built. Each is 0.024 x 0.084 um, and they stand 1.92 um apart.

3. Clocks
=========

The slice needs ``clk_core`` at 1.125 GHz from the top's tree and
``scan_clk`` at up to 100 MHz for scan shift. ``clk_half`` and
``clk_quarter`` are made inside the slice by two clock gates after the
root multiplexer and never leave it.

The block's trees are built to a mean insertion, measured from the
``clk_core`` pin at SS, of 350 ps on the core sinks and 420 ps on the
half and quarter sinks, each within 5%. The port registers are core
registers on the 350 ps target, and the port budgets of section 4 count
from their mean clock arrival, so the top balances every slice and its
neighbours to the core figure. The next table gives the targets and the
latest measured means, in ps.

=============  ===========  ===========  ===========  ===========
Domain         Target (SS)  SS           TT           FF
=============  ===========  ===========  ===========  ===========
clk_core       350          355.1        267.4        218.7
clk_half       420          414.7        308.7        247.0
clk_quarter    420          427.0        324.5        268.1
scan_clk       (none)       416.1        314.2        257.3
=============  ===========  ===========  ===========  ===========

The SS and FF figures of the three functional clocks are run rel8's
clock report on the extracted database (doc/clock_report.rst). The TT
figures and those of ``scan_clk`` are the mean clock arrivals of run
rel8's sign-off at the register clock pins.

Sign-off holds every port register within 44.4 ps of its domain's mean
arrival. Run rel8 met it at every corner: 25.6 ps at SS, 17.5 ps at
TT and 12.9 ps at FF on 518 port registers.

The root multiplexer selects ``scan_clk`` while ``scan_mode`` and
``scan_en`` are both 1, and ``clk_core`` otherwise. For scan capture the
top's clock controller gives functional ``clk_core`` pulses and holds
``clk_core`` low while ``scan_en`` is 1, so that the multiplexer switches
only while both clocks are quiet.

4. Port timing
==============

Every port budget counts from the mean clock arrival at the port
registers. An input budget is the delay that the top may take from its
launching clock edge to the pin, and an output budget the delay that the
top may take from the pin to its capturing register, setup included.
Every minimum delay is 0 ps in both modes, so the top must not change an
input before the clock edge at the port registers' mean arrival, and its
own paths from the outputs must cover the hold time of its capturing
registers. The budgets assume a driver of BUFx4_ASAP7_75t_R on every
input and a load of 5 fF on every output.

The next table gives the maximum budgets in ps, against ``clk_core`` in
func mode and against ``scan_clk`` in shift mode.

==========================================================  =====  ==========  ==========
Ports                                                       Dir    func        shift
==========================================================  =====  ==========  ==========
``enc_valid``, ``enc_type``, ``enc_first``, ``enc_data``    in     400         400
``enc_ready``                                               out    400         400
``map_valid``, ``map_first``, ``map_data``                  out    356         356
``rsp_valid``, ``rsp_last``, ``rsp_data``                   out    445         445
``rsp_ready``                                               in     445         445
``scan_in[31:0]``                                           in     300         2000
``scan_out[31:0]``                                          out    300         2000
==========================================================  =====  ==========  ==========

``enc_ready`` and ``rsp_ready`` have budgets in their own direction,
which the encoder and the response receiver must meet. The func budgets
of the encoder, mapper and response ports are locked in the sign-off
limits. The functional links carry no data while the chains shift, but
keep their budgets in shift mode, so that every port path is still
checked for setup and hold.

``rst_n`` is asynchronous and has no budget. Its path from the pin to
the first stage of the reset synchronizer is bounded to one core period
(888.9 ps, clock latency ignored) in both modes, with no hold check. ``scan_mode`` and
``scan_en`` are held constant by case analysis (0 in func, 1 in shift)
and have no budget.

Every data input enters the block through a buffer of its own, and every
output whose net meets logic inside the block leaves through a buffer.
Run rel8 passed sign-off's port buffer items.

5. Resets
=========

``rst_n`` is asynchronous and active low at the pin, and passes a
two-flop synchronizer on the core clock. Every reset inside is
synchronous, so ``clk_core`` must run while ``rst_n`` is low and for the
reset stretch after it. The slice releases its domains 24 core cycles
after the synchronized reset ends, at a quarter edge, and ``enc_ready``
is 0 until then (specification, section 5.3).

At the ports the top must allow for the following:

- ``rst_n`` must stay low for at least two ``clk_core`` cycles.
- A word is accepted only while ``enc_ready`` is 1. The words accepted
  between the fall of ``rst_n`` and the fall of ``enc_ready`` are lost
  (specification, section 5.3).
- After any reset the slice drops data words until the next
  ``enc_first``, so the encoder must start each frame with ``enc_first``.
  Frames in flight are lost.
- A reset during output cuts the mapper frame short, so the mapper must
  accept a ``map_first`` followed by fewer than 512 groups.

The datapath reset is a control packet on the encoder link, not a pin
(interface specification, section 4.2). It clears the core data path and
the half domain and keeps the table, counters, configuration unit and
response queue. ``enc_ready`` is 0 from the cycle after the header is
accepted until the reset has ended (interface specification, section
4.2), and a frame offered directly behind the packet is accepted whole
after the reset. A pin reset clears the
table, counters and response queue as well, and loads the default table.

6. Floorplan and keep-out
=========================

The twelve SRAMs stand in four columns of three in the middle of the
die. The gap between the second and third columns holds a 20 x 20 um
keep-out for the process and thermal monitor. Its centre lies at 55% of
the die width from the west edge and 60% of the die height from the
south edge, which is about (118.0, 107.4) um on run rel8's outline.

The keep-out is a placement blockage with routing obstructions on M1,
M2, M3 and M4. The standard-cell rows are cut around it with a 2 um
halo. M5 and the layers above are not blocked, so the block's signal
routes on M5 to M7 and its supply straps on M5 to M9 can cross it.

The block routes signals on M2 to M7 and clock nets on M4 to M7, with
the clock trunks on M6 and M7. M8 and M9 carry only the supply mesh.

7. Power grid
=============

The grid's top layer is M9, which also carries the block's ``VDD`` and
``VSS`` pins. The next table gives the layers of the core grid.

=====  ========================  ==========  ==========
Layer  Use                       Width (um)  Pitch (um)
=====  ========================  ==========  ==========
M1     rails on the cell rows    0.018       0.54
M2     rails on the cell rows    0.018       0.54
M5     straps                    0.12        5.4
M6     straps                    0.288       5.4
M7     straps                    0.544       10.8
M8     mesh                      1.6         10.8
M9     mesh and supply pins      1.6         10.8
=====  ========================  ==========  ==========

Over each SRAM, M5 straps at a 2.16 um pitch cross the macro's own M4
rails and meet the core M6 straps, with a 2 um halo.

The static drop inside the block is limited to 2% of each rail, counting
1.5 mW for each SRAM while it is accessed. Run rel8's sign-off read
1.20% on VDD and 1.15% on VSS. The top's own drop to the M9 pins comes
on top of this share. Run rel8 drew 70.6 mW at TT on the workload.

8. Test
=======

The slice has full scan with 32 chains, from ``scan_in[i]`` to
``scan_out[i]``, each holding the flops of one clock domain. In shift mode
``scan_mode`` and ``scan_en`` are both 1 and ``scan_clk`` runs at up to
100 MHz. Capture uses functional ``clk_core`` pulses with ``scan_en`` at
0 (section 3), and the phase counter is in a chain, so the loaded
pattern sets the number of half and quarter edges in a capture. The
SRAMs are held idle while ``scan_en`` is 1.

The chains are shared among the domains so that the longest chain is as
short as possible, and are numbered in the order of the table below. The
table gives the chains of run rel8.

==============  ============  ======  ======  ============
Chains          Domain        Count   Flops   Length
==============  ============  ======  ======  ============
0 to 14         clk_core      15      7,143   476 to 477
15 and 16       clk_half      2       844     422
17 to 31        clk_quarter   15      7,113   474 to 475
==============  ============  ======  ======  ============

The scan flops (SDFHx1) have an inverting output only, so the data
inverts at every flop of a chain. In run rel8 the scan shift on the
routed netlist flushed 32 of 32 chains (15,100 flops, lengths 422 to
477), and its capture changed 5,734 flops with none unknown.

9. SRAM model
=============

The kit gives fakeram_256x64 a typical Liberty view only, and the flow
reads it at every corner. Both SDC files carry the macro's cell delays
with a derate of 0.90 early and 1.10 late at every corner, against 0.95
and 1.05 on the rest of the design. Every figure that rests on the macro
model is therefore an estimate. This covers the timing of every path to
and from the banks at SS and FF, in the block's own sign-off and in the
timing models of section 10. The kit has no layout of the macro, which is
a black box in the GDS.

10. Hand-off views
==================

``make views`` builds the hand-off views from the final database. They
are not committed. The next table lists them.

===================  ===============  ==================================================
View                 Variants         Notes
===================  ===============  ==================================================
GDS                  one              kit cell layouts, SRAMs as black boxes
Abstract LEF         one              outline and pins
Liberty model        SS, FF           one corner per session, from an SDC without
                                      ``set_driving_cell``
Verilog netlist      two              with and without supply pins
SPEF                 SS, FF           from one extraction, since the kit has one RC
                                      rule set
SDC                  func, shift      the block's constraints of each mode
===================  ===============  ==================================================
