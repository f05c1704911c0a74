.. ============================================================================
.. release_1.4.rst
.. Release notes of Charoite-CIC 1.4
.. ============================================================================

==============================
Charoite-CIC 1.4 release notes
==============================

1 Release
=========

Release 1.4 is the low-power base (release 1.3) with one new status bit:
STATUS bit 5, ``pair_done``, which is set one ``core_clk`` cycle after the
last bin of each cancelled pair leaves on ``out_data``. With it, firmware can
tell which pair a clip of STATUS bit 4 belongs to. The bit is specified in
section 4.2 of the interface specification and the change in section 14 of
the specification. It is built as a metal-only ECO from 39 of the base's
spare cells: no cell is added, removed, moved or resized, the base layers
stay as they were, and only M1 to M5 and V1 to V4 change. The limits are
the base's, ``signoff/charoite_cic_lp.limits.toml``, and the release has
its own sign-off configuration, ``signoff/charoite_cic_eco2.toml``.

Releases 1.0 to 1.3 stay as they were. Their RTL, testbenches, models,
constraints and layout scripts are unchanged, and ``make final``, ``make
eco1-layout``, ``make g1200-final`` and ``make lp-final`` rebuild their
final DEFs with the SHA-256 that the README records.

The release is signed off. ``make eco2-signoff`` on a clean checkout of
commit ``74703e2`` (run ``eco2-signoff``, 4,310 s at four threads) rebuilt
the base with its final DEF unchanged, applied the ECO with the final DEF of
the working build (``56d49a40...c2204``), passed the project's own checks
and ended its whole sign-off run, with ``--record``, with the first line
below. The frozen check was judged and passed, with 0 cells added, removed,
moved or resized and 68 nets rerouted. The release run ``signoff run
signoff/charoite_cic_eco2.toml --release`` on the same layout in the working
checkout (run ``eco2-release``, about 60 minutes, started at ``5e6a59a``)
compared the lock and the record and ended with the second.

.. code-block:: text

   SIGNOFF PASS charoite_cic_eco2: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS charoite_cic_eco2: 31 passed; not applicable: antenna, levels, faults

2 Contents
==========

The release adds the items below to those of release 1.3.

.. list-table:: Contents added by release 1.4
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, model and testbench patches, unit testbenches, the netlist
       patch, routing, splice, finish and picture scripts, the mask and
       window comparisons, port trace comparison, make rules
     - ``eco/eco2_pair_done/``
   * - Sign-off configuration
     - ``signoff/charoite_cic_eco2.toml`` with the base's locked limits
   * - Liberty views at SS and FF
     - ``views/charoite_cic_1.4_ss.lib``, ``views/charoite_cic_1.4_ff.lib``;
       the abstract is ``views/charoite_cic_lp.lef``
   * - Record of the ECO, its picture and patch report
     - ``runs/eco2.rst``, ``runs/eco2_region.png``, ``runs/eco2_patch.rpt``,
       rows in ``runs/runs.csv`` and ``runs/signoff.csv``
   * - Specification, review and integration notes
     - interface specification section 4.2, specification section 14,
       design review section 6, integration notes section 14

``make eco2-signoff`` builds the base, checks that its final DEF is release
1.3's, applies the ECO, builds the views, runs the project's own checks and
the whole sign-off. ``make eco2-views`` renews the committed Liberty views.
CI now also runs the ECO's lock, design and bench checks and its unit
testbenches. ``make ci`` passed on a clean checkout of ``5e6a59a``
with an empty home folder in 791 s.

3 Figures
=========

The table below gives the main figures of release 1.4 from its sign-off
run ``eco2-signoff`` and its own checks (``runs/eco2.rst``), beside those of
release 1.3. Figures on SRAM paths, power and the drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table:: Figures of release 1.4
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.3
     - 1.4
   * - Cells added, removed, moved, resized
     - 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     - 68
     -
     - 68
   * - Layers changed
     - M1 to M5, V1 to V4
     -
     - M1 to M5, V1 to V4
   * - Power on the workload at TT
     - 28.0 mW
     - 22.6 mW
     - 22.6 mW
   * - Setup slack at SS, func
     - 0
     - +41.5 ps
     - +41.5 ps
   * - Hold slack at FF, func
     - 0
     - +9.1 ps
     - +9.1 ps
   * - New paths, setup at SS and hold at FF
     - 0
     -
     - +85.3 ps, +12.6 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618 cycles
     - 27,618 cycles
   * - Port traces against release 1.3
     - equal but STATUS bit 5
     -
     - 23 runs equal, the ``pair_done`` run to cycle 517,581
   * - Bench runs, set-path assertions, coverage
     - all pass, 90 %
     - 12 of 12, 98.9 % and 98.3 %
     - 12 of 12, 12 of 12, 99.3 % and 98.7 %
   * - Mutants caught, all and control
     - 85 %, 70 %
     - 90 %, 95 %
     - 90 %, 95 %
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.30 %, 0.35 %
     - 0.30 %, 0.35 %
   * - Register skew and latest register at SS
     - 40 ps, 350 ps
     - 21.6 ps, 313.7 ps
     - 21.5 ps, 313.7 ps
   * - SRAM clock lead at FF
     - 30 ps
     - 34.9 ps
     - 34.9 ps
   * - Rule-deck markers beyond a stock block's, router markers
     - 0
     - 0, 0
     - 0, 0 (four draws)
   * - Hand-off views against flat timing
     - 2 ps less safe
     - 0.01 ps
     - 0.01 ps
   * - Spare cells left
     -
     - 351 in 27 groups
     - 312

4 Open items
============

``signoff/pending`` holds the one row of release 1.3, which no check reads.
The open items of the earlier releases (their release notes, section 4)
hold for release 1.4 too. The items below are new.

* The sign-off command takes at most twelve bench runs. Release 1.4's list
  runs ``pair_done`` in place of ``unframed``, whose run stays in the
  testbench. The ``pair_done`` case starts with an unframed pair, and the
  port trace comparison runs ``unframed`` on the ECO's RTL with release
  1.3's testbench and finds it equal to release 1.3 in every cycle.
* The port trace comparison allows bit 5 of ``s_axi_rdata`` to differ also
  while the slave holds a STATUS read's data after its response, since the
  slave keeps the last read data on the bus until the next response.
* The firmware sequence of section 4.2 of the interface specification gives
  the saturation of one pair only under the two conditions it states; the
  second, a next pair written back before the read, is stated and not
  tested.
* The exact one-cycle latency is checked by the set-path assertions on the
  RTL, not at the ports, where the bench checks the bound.
* The six new flip-flops are outside the scan chains, so the capture of
  STATUS read data bit 5 is unknown to a pattern generator.
* The out_ready input and four outputs carry the new logic's load, so their
  timing in the views moved by up to 117 ps at SS, within the port budgets
  (integration notes, section 14).
