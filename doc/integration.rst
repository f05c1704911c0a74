.. ============================================================================
.. integration.rst
.. Integration notes for the Charoite-CIC macro
.. ============================================================================

=================================
Charoite-CIC integration notes
=================================

1 Design
========

``charoite_cic`` is one flat macro for the strip between the NR FFT to the
south and the NR demodulator to the north of the receive column. Its die is
327.888 x 111.240 um. The ports, registers and reset behaviour are given in
the Charoite-CIC interface specification, and the function in the
Charoite-CIC specification.

2 Pins
======

The pins are placed by interface, as the table below shows.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Edge
   * - ``in_*``
     - south, below the stream bay
   * - ``core_clk``
     - south, middle
   * - ``out_*``
     - north, above the stream bay
   * - ``s_axi_*``, ``strobe_*``, ``axi_clk``, ``axi_rst_n``, ``core_rst_n``,
       ``scan_*``
     - west

Signals use M1 to M7. M8 and M9 carry only power, and the block's VDD and VSS
pins are its M9 straps, which the chip's grid continues to the north and
south.

3 Clocks and resets
===================

``core_clk`` runs at 1.0 GHz and ``axi_clk`` at 500 MHz from the same source,
with every rising edge of ``axi_clk`` on a rising edge of ``core_clk``. The
chip must deliver the two clock pins within 20 ps of each other at every
corner: the block's ``func`` constraints allow exactly that much between
them, in both directions, for setup and hold. Both resets are synchronous and
active low, and ``core_rst_n`` must stay low for at least two ``core_clk``
cycles.

The port budgets count from the mean clock arrival at the block's registers.
The chip owes the block an input delay of at most 400 ps on the streams and
``core_rst_n`` and at most 1.0 ns on the AXI4-Lite and strobe ports, and
receives the outputs by 450 ps and 1.0 ns. In the scan shift mode both clocks
run at 100 MHz and the scan ports leave the chip 3.0 ns of the period on each
side. ``scan_in[15]`` and ``scan_out[15]`` form the chain on ``axi_clk``, the
other fifteen chains are on ``core_clk``, and every chain inverts, because the
kit's scan flip-flops drive only QN.

4 Power
=======

The block's own static drop is held to 2 % of the supply per rail, fed only
at the north and south ends of its M9 straps. The chip's grid adds its own
drop to that, so the chip's budget must leave room for both.

5 Hand-off views
================

The hand-off consists of GDS, LEF, Liberty timing models at SS and FF, the
netlist, SPEF and the SDC of both modes, with the placement script. ``make
final`` builds the GDS, the final DEF and the netlist, and the SDC of both
modes stand in ``constraints/``. The LEF, Liberty and SPEF views are not
built yet.
