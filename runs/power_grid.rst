.. ============================================================================
.. power_grid.rst
.. Strap pitches of the power grid from a drop estimate
.. ============================================================================

==========================
Power grid strap pitches
==========================

1 Design
========

The grid runs M1 and M2 rails along the rows, M5 straps north-south (which
also cross every SRAM and take its M4 supply stripes), M6 straps east-west,
M7 straps north-south that join M6 to the M8 and M9 mesh, and the M9 straps
as the block's VDD and VSS pins. The sign-off limit on static drop is 2 % of
the supply.

2 Drop estimate
===============

No workload exists yet, so the estimate takes every input toggling 0.1 times
a cycle at SS, which gives 92 mW (22 % of it in the SRAMs), and feeds the
grid at all its M9 straps. Each variant below rebuilt the grid on the same
placement. The worst drop lay on the M1 rails of dense resampler logic near
(219, 9) um.

.. list-table:: Worst drop by strap pitch (width in um / pitch in um)
   :header-rows: 1
   :widths: 16 16 16 20 16 16

   * - M5
     - M6
     - M7
     - M8 and M9
     - Worst drop
     - Routing estimate
   * - 0.12 / 5.4
     - 0.288 / 5.4
     - 0.544 / 21.6
     - 1.6 / 21.6
     - 5.23 %
     - 103 %
   * - 0.12 / 2.7
     - 0.288 / 5.4
     - 0.544 / 21.6
     - 1.6 / 21.6
     - 3.73 %
     -
   * - 0.12 / 5.4
     - 0.288 / 5.4
     - 0.544 / 10.8
     - 1.6 / 10.8
     - 3.72 %
     -
   * - 0.12 / 2.7
     - 0.288 / 5.4
     - 0.544 / 7.2
     - 2.0 / 7.2
     - 1.92 %
     - 103 %
   * - 0.12 / 2.7
     - 0.288 / 2.7
     - 0.544 / 10.8
     - 2.0 / 7.2
     - 1.74 %
     - 118 %
   * - 0.216 / 2.7
     - 0.288 / 5.4
     - 0.544 / 7.2
     - 2.0 / 7.2
     - 1.52 %
     - 107 %

The routing estimate is the demand of the most crowded gcell against what
detailed routing fills with ease; every row with a figure routes. Denser M6
straps cost most, because M6 then loses 28 % of its tracks.

3 Decision
==========

The flow takes the last row, with the M8 and M9 straps kept at 1.6 um, the
width that has passed the kit's rules before (M8 and M9 carry no signals, so
their pitch costs nothing). The table below gives the share of each layer's
signal tracks that the straps take. A strap blocks the tracks within its
width and one spacing and half a wire on each side.

.. list-table:: Signal tracks taken by the straps
   :header-rows: 1
   :widths: 14 18 18 22 28

   * - Layer
     - Track pitch
     - Strap pair pitch
     - Tracks per strap
     - Share of tracks
   * - M5
     - 0.048
     - 2.7
     - 6
     - 21.3 %
   * - M6
     - 0.064
     - 5.4
     - 6
     - 14.2 %
   * - M7
     - 0.064
     - 7.2
     - 10
     - 17.8 %

On the last placement (``rtl-4`` in ``runs.csv``) the same estimate gives
1.37 % on VDD and 1.28 % on VSS.

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias
0.114 um, as the kit's deck needs. ``make ir-drop`` repeats the estimate on
every placement.

4 Not checked
=============

The estimate is no sign-off figure: it has no workload, no clock tree and
no routed parasitics, and it takes the SRAMs' 0.7 V as the supply. The
kit's rule deck has not been run on the wider M5 straps.
