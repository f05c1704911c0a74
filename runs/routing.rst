.. ============================================================================
.. routing.rst
.. Global and detailed routing to the final GDS
.. ============================================================================

===========================
Routing to the final GDS
===========================

1 Design
========

The repaired clock-tree database is routed globally on M2 to M7, with M1
for pin access and M8 and M9 left to the supply straps. Capacity is cut by
0.35 on M2, 0.30 on M3, 0.25 on M4 and 0.20 on M5 to M7. Setup and hold are
repaired once on the global routes at SS and FF, and the touched nets are
routed again incrementally. Detailed routing, fill with decap and filler
cells of each row's threshold, the final DEF, database and netlist, and a
GDS merged by KLayout follow (``make final``). The ASAP7 LEF has no antenna
rules, so the antenna check counts nothing.

2 Port width
============

The first route (``route-1`` in ``runs.csv``) ended with 602 markers, all
at ports: 297 of minimum area, which show once the ports are left out
(``DRT-9952``, first on ``scan_in[5]``), and 305 of the width tables. Short
stubs of metal under each port cleared the first kind. The second kind
stayed, as below.

.. code-block:: text

   violation type: Width Table
           srcs: net:scan_out_scan_out[15]
           bbox = (0.0000, 2.3400) - (0.6000, 2.3880) on Layer M4

Every marker covered a whole port. The ports were 48 nm wide, and the
width tables of M4 and M5 allow 24, 120, 216 nm and so on, never 48. The
placement flow therefore now draws the ports 24 nm wide (``pin_size`` in
``flow/settings.tcl``), which reruns every stage from the pins on. The
stubs stay, since a port that is left out must not leave a wire end below
the minimum area. The second route (``route-2``) ended with no marker.

3 Results
=========

The figures of ``route-1`` in ``runs.csv`` are those of its global route,
since it was not extracted. The table below compares the stages of
``route-2``. Slacks are the worst over both modes, in ps. Routed figures
come from extraction with the platform's rules.

.. list-table:: Timing and size by stage (``route-2``)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Stage
     - Setup SS core_clk
     - Setup SS axi_clk
     - Hold SS
     - Hold FF
     - Cells
     - SLVT
   * - placed (ideal clocks)
     - +27.2
     - +277.7
     - -2.7
     -
     - 62,621
     - 0.0 %
   * - clock tree, before repair
     - +10.1
     - +232.1
     - -58.0
     - -37.4
     -
     -
   * - clock tree, repaired
     - +21.6
     - +242.6
     - +26.3
     - +10.0
     - 64,258
     - 0.2 %
   * - global route, before repair
     - +13.7
     - +252.5
     - +5.9
     - -6.4
     -
     -
   * - global route, repaired
     - +13.7
     - +252.5
     - +32.6
     - +10.5
     - 65,963
     - 0.2 %
   * - routed, extracted
     - +16.4
     - +248.8
     - +32.9
     - +9.8
     - 65,963
     - 0.2 %

Cell counts leave out taps, decap and filler cells. Global routing ended
without overflow; 31 gcell edges were over the cut capacity, all with free
tracks. Detailed routing took 485,019 um of wire and 716,387 vias and left
no marker. Hold repair added 1,148 buffers on the tree and 1,705 cells on
the global routes, where the 10 ps FF margin was rebuilt after
hold had fallen to -6.4 ps. The GDS merge found 217 cell layouts, and the
SRAMs stay empty cells as the kit ships no layout for them.

4 Not checked
=============

The SRAM timing rests on their typical views, so every slack that ends or
starts at an SRAM is an estimate. The kit's FF library
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120`` names itself ``..._250407``, and
its XOR and XNOR cells carry an unconditioned group that the SS view lacks.
The flow's sessions read the SS views first and drop that group at FF
(``STA-1122``), while the conditioned groups are timed. The sign-off run
times all three, as ``runs/fast_corner_arcs.rst`` shows; an earlier version
of this note said that the arcs went untimed at FF, which held for no
session.
