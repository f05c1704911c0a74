.. ============================================================================
.. release_1.8.rst
.. Release notes of Charoite-CIC 1.8
.. ============================================================================

==============================
Charoite-CIC 1.8 release notes
==============================

1 Release
=========

Release 1.8 is release 1.7's design with two fixes of the function, laid
out anew in release 1.7's slot, floorplan, pins and constraints
(specification section 18):

* the active copy takes the pending copy at the next symbol start after a
  commit that is not a pair's second half, whatever its symbol number
  (specification section 3.14);
* in a pair of LTE symbol 4 the tap phase of every tone carries half a
  ``tap_step`` per tap, so that the taps of LTE symbols 0 and 4 lie on one
  subcarrier grid and average coherently (sections 3.8 and 3.10).

The register map and the ports are release 1.7's. The abstract is release
1.7's, byte for byte, and the sign-off holds the ports, pin places, pin
order and outline to release 1.7's final layout. The limits are the
east-west derivative's, ``signoff/charoite_cic_ew.limits.toml``, and the
release has its own sign-off configuration,
``signoff/charoite_cic_fix.toml``.

Releases 1.0 to 1.7 are withdrawn. Each carries the commit defect (a commit
that can stay pending for good, with every configuration write refused)
and the averaging defect (averaging that loses cancellation on a delayed
channel), and releases 1.0 to 1.5 also carry the output gap (a cycle
without an output bin inside a symbol). The README lists each with the
commit at which it was signed off.

``make fix-signoff`` on a clean checkout of ``8460a57`` (run
``fix-signoff``, 204 minutes) rebuilt release 1.7's final DEF unchanged,
built release 1.8 with the final DEF ``380bc12b...534baf71``, passed the
project's own checks and ended in ``SIGNOFF PASS charoite_cic_fix: 29
passed; not applicable: lock, antenna, levels, faults, record``. The lock
check of the working checkout passed. No release run with ``--release``
was made.

2 Contents
==========

The release adds the items below.

.. list-table:: Contents added by release 1.8
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, model and testbench patches with their reasons, make rules and
       tests
     - ``fix/``
   * - Sign-off configuration
     - ``signoff/charoite_cic_fix.toml``
   * - Abstract and Liberty views at SS and FF
     - ``views/charoite_cic_1.8.lef``, ``views/charoite_cic_1.8_ss.lib``,
       ``views/charoite_cic_1.8_ff.lib``
   * - Record of the fixes, tests, layout, CI and sign-off, picture and
       congestion map
     - ``runs/fix.rst``, ``runs/charoite_cic_fix_final.png``,
       ``runs/fix_congestion.png``, rows in ``runs/runs.csv`` and
       ``runs/signoff.csv``
   * - Specification, interface and integration notes
     - specification sections 3.8, 3.10, 3.14 and 18, integration notes
       section 18

The bench gains the runs of the copy point (``commit_shift``,
``commit_early``), of a delayed channel (``channel``) and of the output
hold (``output_gap``), and checks in every run that ``out_valid`` stays
high inside a symbol while ``out_ready`` is 1. ``make fix-tests`` runs the
estimator unit bench, the averaging check of the model and the bench runs
on the RTL before the fixes, each of which must refuse its bad input. CI
runs release 1.8 alone (README section 2).

3 Figures
=========

The table below gives the main figures of release 1.8 from its sign-off
run and its own checks (``runs/fix.rst``), beside those of release 1.7.
Figures on SRAM paths, power and the drop rest on the SRAMs' typical-only
views and the stated macro power, and are estimates.

.. list-table:: Figures of release 1.8
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.7
     - 1.8
   * - Die, aspect
     - 31,000 um2, 2:1
     - 30,851.3 um2, 2.0000:1
     - unchanged
   * - Power on the workload at TT
     - 28.0 mW
     - 21.8 mW
     - 22.0 mW
   * - Setup slack at SS, hold slack at FF, func
     - 0, 0
     - +38.4, +7.9 ps
     - +51.8, +8.1 ps
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.42 %, 0.42 %
     - 0.43 %, 0.44 %
   * - Cells and SRAMs over the core
     - 75 %
     - 71.5 %
     - 71.8 %
   * - Register skew, latest register at SS, least SRAM lead at FF
     - 40, 350, 30 ps
     - 28.2, 286.1, 34.3 ps
     - 38.2, 296.6, 35.0 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618
     - 27,618
   * - Coverage, lines and branches
     - 90 %, 90 %
     - 99.3 %, 98.7 %
     - 99.3 %, 98.7 %
   * - Mutants, all and control
     - 85 %, 70 %
     - 93 %, 95 %
     - 93.3 %, 95 %

4 Known limits
==============

* CI proves the placed netlist equal to the synthesized netlist, not to
  the RTL: eqcheck leaves the RTL equivalence undecided within 900 s. The
  whole sign-off run's rtl check covers the step from RTL to netlist. The
  open item is ``ci_rtl_equivalence``.
* The bench runs take 47 to 49 s together, above the sign-off command's
  40 s, which slows its mutant and gate-level checks; the whole sign-off
  run took 204 minutes, and no release run with ``--release`` was made.
* The register skew at SS is 38.2 ps against its bar of 40 ps (28.2 ps in
  release 1.7).
* The ports keep release 1.5's timing only where no ring request is
  refused (``m256_port_arbitration``), the outline starts at 64.7 %
  utilization (``compact_start_utilization``), and the farthest core site
  lies 50.0 um from a spare group, as in release 1.7.
* Figures on SRAM paths, SRAM power and the drop rest on typical-only views
  and on the limits' stated macro power. Release 1.0's argued mutants (16,
  17 and 108) still survive.
