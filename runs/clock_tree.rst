.. ============================================================================
.. clock_tree.rst
.. Clock trees, SRAM clock taps and the balance of the two clocks
.. ============================================================================

==============================
Clock trees and SRAM clocks
==============================

1 Design
========

``core_clk`` enters at the middle of the south edge and ``axi_clk`` on the
west edge. The builder makes a tree of LVT ``BUFx12`` cells for each, with
clock wires estimated on M5 and a skew limit of 30 ps. The seven SRAM clock
pins are taken off ``core_clk`` before the tree is built, so that the
builder does not put them on a tree of their own, and are hung on the
register tree afterwards. The constraints are then read again with the
tree built, so that port budgets count from the mean register arrival.
``scripts/check_clocks.tcl`` (``make check-clocks``) judges the result on
the final layout at SS and FF. Its limits are given in the table below.

.. list-table:: Clock limits of the project's own check
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Corner
   * - register skew, each clock
     - 40 ps
     - SS
   * - latest register arrival
     - 350 ps
     - SS
   * - SRAM clock lead on the mean core_clk register arrival
     - at least 30 ps
     - FF

2 SRAM taps
===========

An SRAM clock pin loads 25 fF, as much as a leaf buffer's whole cluster.
Three ways of hanging the pins on the tree were tried on the ``rtl-5``
placement before the one kept.

.. list-table:: SRAM tap trials (placement estimate)
   :header-rows: 1
   :widths: 46 54

   * - Tap
     - Result
   * - one buffer at the SRAM pin, long wire from the tree net
     - core_clk register mean rose from 283.7 to 316.0 ps at SS, since
       wires of 76 to 144 um loaded the trunk
   * - one buffer beside the tree buffer, long wire into the SRAM pin
     - the SRAMs arrived up to 64 ps after the registers at FF
   * - one buffer beside the tree buffer and one at the SRAM pin
     - the tree is unchanged; the two buffers cost 75 to 80 ps at SS

The flow keeps the last way. The first tap is the nearest tree net that
arrives 135 ps before the register mean at SS (55 ps of lead and 80 ps for
the two buffers). A tap whose lead at FF is under 36 ps then moves one
level up the tree, up to the port's own net, and one that leads by over
66 ps gets a delay buffer before its pin buffer. On ``route-2`` four taps
moved up once and two of them once more, to the root.

3 Balance
=========

The 142 AXI registers lie near their port, so the builder's ``axi_clk``
tree came out at 120 to 124 ps against 267 to 284 ps for ``core_clk``.
``BUFx4f`` cells after the port delay it until one more would overshoot the
core tree's mean. Nine were needed on ``route-2`` (290.7 against 292.2 ps at
SS).

4 Results
=========

The table below gives the check on the final layout of ``route-2``, on
extracted wires.

.. list-table:: check_clocks on the final layout (``route-2``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - core_clk registers (ps)
     - 271.0 to 293.5
     - 153.8 to 170.4
   * - core_clk skew (ps)
     - 22.4
     - 16.6
   * - axi_clk registers (ps)
     - 281.1 to 284.5
     - 158.2 to 161.6
   * - axi_clk skew (ps)
     - 3.4
     - 3.4
   * - SRAM lead (ps)
     - 65.1 to 106.0
     - 36.7 to 46.7

The SRAM lead is an estimate, as the SRAMs have a typical view only. At SS
it is larger than the 50 ps that was planned, because each tap moves by a
whole level of the tree. Read paths from the SRAMs therefore began with
-58 ps of hold at SS on the unrepaired tree, and hold repair added 1,148
buffers there.

5 Checks of the check
=====================

``check_clocks.tcl`` was run on two bad layouts. On the placed DEF, which
has no tree, it failed with 14,247 ps of core_clk skew and 19,368 ps of
insertion. On a copy of the repaired DEF with the clock pin of
``u_ring_bank3`` moved onto a leaf net of the tree, it failed the SRAM
lead (-35.8 ps at FF), and the skew (151.0 ps) and insertion (470.4 ps) as
well, since the 25 fF pin slowed that leaf's registers. ``check_sites.tcl`` failed when one site in a copy of
``bitslice_sites.tsv`` was moved by 2 um.

6 Not checked
=============

The project's own script does not check clock pin slew, which is left to
sign-off (35.8 ps against 60 ps at TT in ``runs/signoff_first.rst``). The
tree was judged on one extraction only.
