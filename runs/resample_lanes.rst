.. ============================================================================
.. resample_lanes.rst
.. Choice of the resampler lane count
.. ============================================================================

============================
Resampler lane count
============================

1 Runs
======

The resampler was synthesized alone at 3, 4 and 5 lanes at 1.0 GHz and SS,
and the whole RTL was simulated at each count with the testbench's workload
run, which prints the largest number of cycles from a cancelled pair's last
input bin to its last output bin. The table below gives the results.

.. list-table:: Lane count against size and drain time
   :header-rows: 1
   :widths: 16 28 28 28

   * - Lanes
     - Resampler cells
     - Resampling of a pair (cycles)
     - ``pair_drain_cycles``
   * - 3
     - 22,624
     - up to 22,437
     - 32,829
   * - 4
     - 25,307
     - up to 17,228
     - 27,618
   * - 5
     - 28,478
     - up to 14,447
     - 24,844

2 Decision
==========

Three lanes would bring the design nearest the planned 52,000 cells, but the
pair is then drained 32,829 cycles after its last bin, over the limit of
32,000. Four lanes meet it with 4,382 cycles to spare, so ``RESAMPLE_LANES``
stays at 4. The resampler counts are from the unit's own synthesis; in the
whole design's synthesis with the units kept, the resampler has 24,665
cells and the design 60,535 (``runs/rtl_first_placement.rst``).
