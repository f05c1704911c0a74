.. ============================================================================
.. unit_regions.rst
.. Units held to their floorplan zones, tried and dropped
.. ============================================================================

=================================
Units held to their zones
=================================

1 Design
========

Left free, the placer leaves the control zone at the west edge almost empty
(4 % of its rows) and puts the CRS generator in the resampler bay, between
the estimator and the resampler that both read its 800 pilot bits. This run
held the registers, sequencer and CRS generator to the control zone and the
stream input, ring control, canceller and stream output to the stream bay,
each as an inclusive region over the zone's full height. Everything else was
as in the flow.

2 Results
=========

Timing barely moved, but the stream bay filled up and the routing estimate
failed. The table below compares the two placements of the same netlist.

.. list-table:: Free placement against units held to zones (func, SS)
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Free
     - Held to zones
   * - core_clk WNS (ps)
     - +19.0
     - +19.9
   * - CRS generator worst slack (ps)
     - +108.7
     - +86.2
   * - stream output worst slack (ps)
     - +77.0
     - +55.7
   * - control zone utilization
     - 4 %
     - 24 %
   * - stream bay utilization
     - 43 %
     - 39 % (all of it in 18 um)
   * - routing estimate, worst gcell demand
     - 103 %
     - 218 %
   * - gcell edges short of tracks
     - 1
     - 6,292
   * - die area over 100 % demand
     - 0 %
     - 9 %

The worst place of the held run lies in the ring pair A bay at (239, 92) um,
where the stream logic, now confined to its bay, reaches the four ring banks
through one 14 um channel.

3 Decision
==========

The flow places units freely; the zones size the core, place the macros and
the pins, and hold the bit-slice registers. ``place_regions`` in
``flow/settings.tcl`` stays empty, and can name zones again for a later try
with narrower regions.
