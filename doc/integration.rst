.. ======================================================================
.. integration.rst
.. Notes for integrating lucknow-ilv at the top
.. ======================================================================

================================
lucknow-ilv integration notes
================================

1. Clocks
=========

The slice needs ``clk_core`` at 1.125 GHz from the top's tree, balanced to
the slice's clock pin. Its own tree is built to 350 ps of insertion on the
core sinks and 420 ps on the divided sinks, measured from that pin, so the
top balances all eight slices to these figures. ``clk_half`` and
``clk_quarter`` are made inside the slice and never leave it.

For scan capture the top's clock controller gives functional ``clk_core``
pulses and holds ``clk_core`` low while ``scan_en`` is 1. The root
multiplexer switches between ``scan_clk`` and ``clk_core`` only while both
are quiet. The number of half and quarter edges in a capture follows from
the phase counter, which is loaded by the scan pattern.

2. Resets
=========

``rst_n`` is asynchronous at the pin and synchronized inside. After it
rises, ``enc_ready`` returns after the reset stretch (specification
section 5.3). The encoder must start each frame with ``enc_first`` after
any reset.

3. Port timing
==============

The port budgets of the interface specification (section 1) count from
the mean clock arrival at the port registers. ``enc_ready`` and
``rsp_ready`` have budgets in their own direction, which the neighbours
must meet (400 ps and 445 ps).

4. Floorplan and power
======================

The process and thermal monitor goes into the 20 x 20 um keep-out, which
has no cells and no wiring on M1 to M4. The block's supply pins are on
M9. The static drop inside the slice is limited to 2% of each rail, and
the top's share of the drop comes on top of it.

5. Test
=======

The slice has 32 scan chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, each
holding the flops of one clock domain. In shift mode ``scan_mode`` and
``scan_en`` are both 1 and ``scan_clk`` runs at up to 100 MHz.
