.. ============================================================================
.. release_1.5.rst
.. Release notes of Charoite-CIC 1.5
.. ============================================================================

==============================
Charoite-CIC 1.5 release notes
==============================

1 Release
=========

Release 1.5 is the compact base: release 1.4's function, with the pair-done
flag (STATUS bit 5) synthesized as ordinary RTL rather than built from spare
cells, laid out anew at 1.0 GHz in a slot 17 % smaller than release 1.0's.
The die is 301.320 x 100.440 um, 30,264.6 um2 against the slot's 31,000
um2, at 3:1 with the same edges, ports and pin order as release 1.4. It is a
new base for later fixes, with 24 groups of spare cells. The change is
described in section 15 of the specification. The limits are
``signoff/charoite_cic_compact.limits.toml``, and the release has its own
sign-off configuration, ``signoff/charoite_cic_compact.toml``.

Releases 1.0 to 1.4 stay as they were. Their RTL, testbenches, models,
constraints and layout scripts are unchanged, and ``make final``, ``make
eco1-layout``, ``make g1200-final``, ``make lp-final`` and ``make
eco2-layout`` rebuild their final DEFs with the SHA-256 that the README
records.

The release is signed off. ``make compact-signoff`` on a clean checkout of
commit ``a306c78`` (run ``compact-signoff``, 4,463 s at four threads)
rebuilt releases 1.3 and 1.4 with their final DEFs unchanged, built the
compact base with the final DEF of the working build
(``463e57c5...2c19be``), passed the project's own checks and ended its
whole sign-off run, with ``--record``, with the first line below. The
release run ``signoff run signoff/charoite_cic_compact.toml --release`` on
the same layout in the working checkout (run ``compact-release``,
about 50 minutes, started at ``e56e911``) compared the lock and the record and
ended with the second.

.. code-block:: text

   SIGNOFF PASS charoite_cic_compact: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS charoite_cic_compact: 31 passed; not applicable: antenna, levels, faults

2 Contents
==========

The release adds the items below to those of release 1.4.

.. list-table:: Contents added by release 1.5
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Layout settings with the floorplan candidates, make rules, outline
       and spare checks, area table, congestion map, function tests
     - ``compact/``
   * - Sign-off configuration
     - ``signoff/charoite_cic_compact.toml`` with its locked limits
   * - Abstract and Liberty views at SS and FF
     - ``views/charoite_cic_1.5.lef``, ``views/charoite_cic_1.5_ss.lib``,
       ``views/charoite_cic_1.5_ff.lib``
   * - Record of the layout, its trials, picture and congestion map, power
       tables
     - ``runs/compact.rst``, ``runs/charoite_cic_compact_final.png``,
       ``runs/compact_congestion.png``, ``runs/compact_power_1.4.rpt``,
       ``runs/compact_power_1.5.rpt``, rows in ``runs/runs.csv`` and
       ``runs/signoff.csv``
   * - Specification, review and integration notes
     - specification section 15, design review section 7, integration
       notes section 15

``make compact-signoff`` builds release 1.4 (the start of the frozen
check), the compact base, its views and own checks and the whole sign-off.
``make compact-views`` renews the committed views. CI now also runs the
compact base's lock, design and bench checks and the unit testbenches on
its RTL, after ECO 2's in the same job. ``make ci`` passed on a clean
checkout of ``fc95f17`` with an empty home folder in 840 s.

3 Figures
=========

The table below gives the main figures of release 1.5 from its sign-off
runs and its own checks (``runs/compact.rst``), beside those of release
1.4. Figures on SRAM paths, power and the drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table:: Figures of release 1.5
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.4
     - 1.5
   * - Die area
     - 31,000 um2
     - 36,474.3 um2
     - 30,264.6 um2
   * - Width over height
     - 3:1
     - 2.948
     - 3.000
   * - Power on the workload at TT
     - 28.0 mW
     - 22.6 mW
     - 22.6 mW
   * - Setup slack at SS, func
     - 0
     - +41.5 ps
     - +53.3 ps
   * - Hold slack at FF, func
     - 0
     - +9.1 ps
     - +10.4 ps
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.30 %, 0.35 %
     - 0.36 %, 0.30 %
   * - Cells and SRAMs over the core
     - 75 %
     - 59.4 %
     - 72.0 %
   * - Register skew, latest register at SS, least SRAM lead at FF
     - 40, 350, 30 ps
     - 21.5, 313.7, 34.9 ps
     - 29.5, 323.1, 33.2 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618
     - 27,618
   * - Spare groups, farthest core site
     - 36 um grid
     - 27, 41.4 um
     - 24, 43.0 um

4 Known limits
==============

* The specification's starting utilization of 54 % cannot hold in the slot:
  the compact core starts at 64.7 %, and the item stands open in
  ``signoff/pending``.
* The port trace comparison ran on RTL equal to release 1.4's, so it will
  guard a later RTL patch rather than this layout, whose function the
  equivalence and gate-level runs cover.
* One routed attempt was made, so the margin against another placement seed
  is not known.
* The rule deck ran on 69 of the die's 341 windows, as sampled by the
  sign-off command.
* Figures on SRAM paths, SRAM power and the drop rest on typical-only
  views.
* The unit map counts some ring-bank wrapper cells under the stream unit in
  the power tables by unit; the totals are unaffected.
* Earlier releases' open items stand: the grade's port share row in
  ``signoff/pending``, the four argued mutants of release 1.0 and the
  typical-only SRAM views.
