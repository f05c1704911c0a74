.. ============================================================================
.. release_1.2.rst
.. Release notes of Charoite-CIC 1.2
.. ============================================================================

==============================
Charoite-CIC 1.2 release notes
==============================

1 Release
=========

Release 1.2 is the 1,200 MHz grade of the macro: release 1.1's function,
saturation flag included, closed at a ``core_clk`` of 833 ps and an
``axi_clk`` of 1,666 ps for the receive column of a faster modem part. It
keeps release 1.0's outline, pins and pin order, so the chip can take
either grade in one slot. It was synthesized and laid out anew from release
1.1's patched sources with no RTL change, by release 1.0's stage scripts
with settings of its own. The grade is specified in section 12 of the
specification and its limits are ``signoff/charoite_cic_1200.limits.toml``.

Releases 1.0 and 1.1 stay as they were. Their RTL, testbench, model,
constraints and layout results are unchanged: after the settings file
learned to read a grade's settings, ``make final`` and ``make eco1-layout``
rebuilt their final DEFs with the SHA-256 that the README records, in the
working build and again in the clean checkout of the run below
(``a7e51119...0e575f8d`` and ``25c0cae0...6954ff4a``).

The release is signed off. ``make g1200-signoff`` on a clean checkout of
commit ``19ede77`` (run ``g1200-signoff``, 4,717 s at four threads) rebuilt
release 1.0 with its final DEF unchanged (SHA-256 ``a7e51119...0e575f8d``),
built the grade with the final DEF of the working build (``5138056c...
a696f5dc``), passed the project's own checks and ended its whole sign-off
run with the first line below, with the frozen check judged and passing
and the record check within 2 % of the recorded figures. The release run
``signoff run signoff/charoite_cic_1200.toml --release`` on the same layout
in the working checkout compared the lock and ended with the second.

.. code-block:: text

   SIGNOFF PASS charoite_cic_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS charoite_cic_1200: 31 passed; not applicable: antenna, levels, faults

2 Contents
==========

The release adds the items below to those of release 1.1.

.. list-table:: Contents added by release 1.2
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Layout settings, make rules, design description, abstract
       comparison and release 1.0's worst ends
     - ``grade_1200/``
   * - Constraints of the grade and for the chip
     - ``constraints/func_1200.sdc``, ``constraints/integration_1200.sdc``;
       shift keeps ``constraints/scan_shift.sdc``
   * - Sign-off configuration and locked limits
     - ``signoff/charoite_cic_1200.toml``,
       ``signoff/charoite_cic_1200.limits.toml``
   * - Abstract and Liberty views at SS and FF
     - ``views/charoite_cic_1200.lef``, ``views/charoite_cic_1200_ss.lib``,
       ``views/charoite_cic_1200_ff.lib``
   * - Record of the grade and its layout picture
     - ``runs/grade_1200.rst``, ``runs/charoite_cic_1200_final.png``, rows
       in ``runs/runs.csv`` and ``runs/signoff.csv``
   * - Specification, review and integration notes
     - specification section 12, design review section 4, integration
       notes section 12

``make g1200-signoff`` builds release 1.0 (the start of the frozen check),
the grade, its views and own checks, and runs its whole sign-off. ``make
g1200-views`` renews the committed views, and CI runs ``make g1200-ci``:
the grade's lock check, synthesis, placement, floorplan check and early
sign-off.

3 Figures
=========

The table below gives the main figures of the grade from its sign-off run
``g1200-record`` and its own checks (``runs/grade_1200.rst``), beside those
of release 1.1. Figures on SRAM paths, SRAM power and the drop rest on the
SRAMs' typical-only views and are estimates.

.. list-table:: Figures of release 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Grade limit
     - 1.1
     - 1.2
   * - ``core_clk`` period
     - 833 ps
     - 1,000 ps
     - 833 ps
   * - Setup slack at SS, func
     - 0
     - +32.5 ps
     - +45.3 ps
   * - Hold slack at FF, func
     - 0
     - +7.4 ps
     - +7.7 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618 cycles
     - 27,618 cycles
   * - Bench runs, coverage
     - all pass, 90 %
     - 12 of 12, 98.6 % and 98.2 %
     - 12 of 12, 98.9 % and 98.3 %
   * - Mutants caught, all and control
     - 85 %, 70 %
     - 90 %, 95 %
     - 90 %, 95 %
   * - Synthesized and placed cells
     - 104,000
     - 59,266, 66,867
     - 65,153, 72,859
   * - LVT and SLVT share of cells
     - SLVT 28 %
     - 17 %, 0.0 %
     - 37.8 %, 0.7 %
   * - Utilization of the core, routed
     - 75 % (floorplan check)
     - 59.1 %
     - 60.9 %
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.46 %, 0.65 %
     - 0.68 %, 0.88 %
   * - Register skew and latest register at SS
     - 33 ps, 291 ps
     - 26.9 ps, 306.2 ps
     - 28.2 ps, 267.1 ps
   * - SRAM clock lead at FF
     - 30 ps
     - 34.3 ps
     - 39.9 ps
   * - Scripted registers off their sites
     - 1 um
     - 0 of 1,744
     - 0 of 1,744
   * - Rule-deck markers beyond a stock block's, router markers
     - 0
     - 0, 0
     - 0, 0
   * - Hand-off views against flat timing
     - 2 ps less safe
     - 0.01 ps
     - 0.01 ps
   * - Power on the workload
     -
     - 42.0 mW at 1.0 GHz
     - 51.4 mW at 1.2 GHz

The skew, insertion and lead limits of release 1.1 were 40, 350 and 30 ps.

4 Open items
============

``signoff/pending`` is empty. The open items of releases 1.0 and 1.1 (their
release notes, section 4) hold for release 1.2 too, among them the
typical-only SRAM views, the rule deck on sampled windows and the argued
mutant survivors. The items below are new.

* The grade met every target at its first attempt, so no second, different
  attempt was made, and its margin against another placement seed or
  thread count is not known. The layout repeats exactly at four threads.
* Useful skew at the product registers was planned but not needed, and was
  not tried (design review case GR-1).
* The scan chains were stitched anew, so release 1.1's chain table and test
  patterns do not apply to the grade.
* The Liberty views name their library ``charoite_cic_ss`` and
  ``charoite_cic_ff``, as those of releases 1.0 and 1.1 do, so a chip timer
  must not load two grades' views in one session.
* The grade's power (51.4 mW) and drop rest on a workload of the testbench
  at 1.2 GHz and on the SRAMs' typical views.
