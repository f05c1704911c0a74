.. ============================================================================
.. placeholder_bringup.rst
.. Flow bring-up on a placeholder netlist
.. ============================================================================

==============================
Flow bring-up on a placeholder
==============================

1 Design
========

Before the RTL existed, the flow ran on a placeholder with the real ports of
``charoite_cic``, the seven SRAM wrappers with their macros, the register
names that the bit-slice script looks for, and MAC and resampler lanes of
roughly the planned size. Synthesis gave 67,617 cells (8,677 flops) and
9,359 um2 of standard cells. The placeholder lives only in the build folder.

2 Scan flops without supply
===========================

The first floorplan check found 17,386 open supply pins. The scan flops are
new instances, made after the power grid had connected the supply pins of
the cells that existed then. The scan swap, the stitch and the repair stage
now connect the supply of new cells before they save, and the check passes.

3 Share of SLVT cells
=====================

With SLVT free from the start, timing repair closed the placeholder but left
38 % of the cells as SLVT, over the limit of 28 %. Repair sizes all cells
together and swaps thresholds on paths that already met. A first round
without SLVT followed by a second round restricted to the failing paths
changed nothing in the second round. Pricing leakage in the second round
kept the swaps to the paths that needed them. The table below compares the
three runs from the same global placement.

.. list-table:: Repair at placement on the placeholder (func, SS, ideal clocks)
   :header-rows: 1
   :widths: 46 16 18 20

   * - Repair
     - WNS (ps)
     - TNS (ps)
     - SLVT cells
   * - one round, SLVT free
     - +25.0
     - 0
     - 38 %
   * - LVT and RVT, then failing paths only with SLVT
     - -82.0
     - -37,145
     - 0 %
   * - LVT and RVT, then SLVT with leakage priced
     - 0.0
     - 0
     - 22 %

The third form is the flow's repair stage. The worst path of the second row
ran through a resampler lane product (``u_resampler.g_lane[1].u_lane.p_re``),
which the placeholder computes in one stage.

4 Not checked
=============

The placeholder's logic says nothing about the real units' timing, so no
per-unit conclusion was drawn from it. Equivalence of its placed netlist with
its RTL was proved, which showed that the scan swap and the stitch keep the
function with the scan enable held at 0.
