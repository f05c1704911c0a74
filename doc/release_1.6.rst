.. ============================================================================
.. release_1.6.rst
.. Release notes of Charoite-CIC 1.6
.. ============================================================================

==============================
Charoite-CIC 1.6 release notes
==============================

1 Release
=========

Release 1.6 is the memory derivative: release 1.5's function with the
symbol ring on two ``fakeram7_256x256`` SRAMs and the tone responses on
one, in place of six 256x128, and the delay profile on its 64x256 as
before. A ring word holds four bins of both antennas, and a tone word both
antennas' responses. The block keeps release 1.5's outline (301.320 x
100.440 um), pins, register map and port behaviour, so it drops into
release 1.5's slot. The change is described in section 16 of the
specification. The limits are ``signoff/charoite_cic_m256.limits.toml``,
and the release has its own sign-off configuration,
``signoff/charoite_cic_m256.toml``.

Releases 1.0 to 1.5 stay as they were. Their RTL, testbenches, models,
constraints and layout scripts are unchanged, and ``make final``, ``make
eco1-layout``, ``make g1200-final``, ``make lp-final``, ``make
eco2-layout`` and ``make compact-final`` rebuild their final DEFs with the
SHA-256 that the README records, after the synthesis script learnt to take
a release's SRAM masters.

``make m256-signoff`` on a clean checkout of ``b2cefbb`` (run
``m256-signoff``) rebuilt release 1.5's final DEF unchanged, built release
1.6 with the final DEF ``6fa6bab5...8c9313``, passed the project's own
checks and ended in ``SIGNOFF PASS charoite_cic_m256: 29 passed; not
applicable: lock, antenna, levels, faults, record``. The release run,
``signoff run signoff/charoite_cic_m256.toml --release`` in the working
checkout on the same layout (run ``m256-release``, at ``b9285c5``), compared
the lock and the record and ended in ``SIGNOFF PASS charoite_cic_m256: 31 passed; not applicable: antenna, levels, faults``.

2 Contents
==========

The release adds the items below to those of release 1.5.

.. list-table:: Contents added by release 1.6
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL patch with its reasons, 256x256 model, layout settings with the
       floorplan candidates, stage scripts, make rules, area and abstract
       scripts, tests
     - ``m256/``
   * - Sign-off configuration
     - ``signoff/charoite_cic_m256.toml`` with its locked limits
   * - Abstract and Liberty views at SS and FF
     - ``views/charoite_cic_1.6.lef``, ``views/charoite_cic_1.6_ss.lib``,
       ``views/charoite_cic_1.6_ff.lib``
   * - Record of the layout, its trials, picture and congestion map, power
       tables
     - ``runs/m256.rst``, ``runs/charoite_cic_m256_final.png``,
       ``runs/m256_congestion.png``, ``runs/m256_power_1.5.rpt``,
       ``runs/m256_power_1.6.rpt``, rows in ``runs/runs.csv`` and
       ``runs/signoff.csv``
   * - Specification, review, interface and integration notes
     - specification section 16, design review section 8, interface
       specification section 4.1, integration notes section 16

``make m256-signoff`` builds release 1.5 (the start of the frozen check),
the derivative, its views and own checks and the whole sign-off.
``make m256-views`` renews the committed views. CI now also runs the
derivative's lock, design and bench checks, ECO 2's unit testbenches on its
RTL, the model and memory-map tests and the port trace comparison, after
the compact base's in the same job. ``make ci`` passed on a clean
checkout of ``b2cefbb`` with an empty home folder in 665 s, and on one of
``a6c3cff`` in 890 s.

3 Figures
=========

The table below gives the main figures of release 1.6 from its sign-off
runs and its own checks (``runs/m256.rst``), beside those of release 1.5.
Figures on SRAM paths, power and the drop rest on the SRAMs' typical-only
views and the stated macro power, and are estimates.

.. list-table:: Figures of release 1.6
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.5
     - 1.6
   * - SRAMs, macro area
     - 9,935 um2 at least
     - 7, 9,983.0 um2
     - 4, 9,935.1 um2
   * - Die area
     - 31,000 um2
     - 30,264.6 um2
     - 30,264.6 um2
   * - Power on the workload at TT
     - 28.0 mW
     - 22.6 mW
     - 21.7 mW
   * - Setup slack at SS, func
     - 0
     - +53.3 ps
     - +57.8 ps
   * - Hold slack at FF, func
     - 0
     - +10.4 ps
     - +5.4 ps
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.36 %, 0.30 %
     - 0.34 %, 0.30 %
   * - Cells and SRAMs over the core
     - 75 %
     - 72.0 %
     - 73.0 %
   * - Register skew, latest register at SS, least SRAM lead at FF
     - 40, 350, 30 ps
     - 29.5, 323.1, 33.2 ps
     - 30.3, 317.5, 38.3 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618
     - 27,618
   * - Port traces of the bench runs against release 1.5's
     - equal in every bit
     -
     - 12 of 12 equal
   * - Spare groups, farthest core site
     - 36 um grid
     - 24, 43.0 um
     - 24, 42.0 um

4 Known limits
==============

* The ports keep release 1.5's timing where no ring request is refused.
  Specification section 16.3 lists the cases of the bank arbitration in
  which a port can move by a cycle, among them STATUS bit 4, which a clip
  in a word's first two bins sets two cycles later than release 1.5
  (interface specification section 4.1). None occurred in a bench run, and
  no directed case provokes them.
* The rule deck ran on 69 of the die's 341 windows, as sampled by the
  sign-off command; each 256x256 pin face was judged in part.
* One routed attempt was made, so the margin against another placement seed
  is not known.
* Figures on SRAM paths, SRAM power and the drop rest on typical-only views
  and on the limits' stated macro power.
* Earlier releases' open items stand: the compact base's starting
  utilization and the grade's port share row in ``signoff/pending``, the
  argued mutants of release 1.0 and the typical-only SRAM views.
