.. ============================================================================
.. release_1.3.rst
.. Release notes of Charoite-CIC 1.3
.. ============================================================================

==============================
Charoite-CIC 1.3 release notes
==============================

1 Release
=========

Release 1.3 is the low-power base of the macro: release 1.1's function,
saturation flag included, at 1.0 GHz in release 1.0's slot and pins, with
the power on the workload cut from 42.0 mW to 22.6 mW. Each SRAM is clocked
through a gate that passes only the edges that sample a request, and the
resampler's datapath through a gate that is open only while the resampler
is busy. The ports behave cycle for cycle as release 1.1's. The layout is
new and carries 27 groups of spare cells, so it is the base from which
later fixes start. The base is specified in section 13 of the
specification and its limits are ``signoff/charoite_cic_lp.limits.toml``.

Releases 1.0, 1.1 and 1.2 stay as they were. Their RTL, testbench, model
and constraints are unchanged. The clock tree stage learned to hang an
SRAM's gate on its tap and the repair stage to read a spare cell script,
and both do nothing for a design without them: ``make final``, ``make
eco1-layout`` and ``make g1200-final`` rebuilt the three final DEFs with
the SHA-256 that the README records (``a7e51119...0e575f8d``,
``25c0cae0...6954ff4a`` and ``5138056c...a696f5dc``).

The release is signed off. ``make lp-signoff`` on a clean checkout of
commit ``07477b0`` (run ``lp-signoff``, 3,952 s at four threads) rebuilt
release 1.0 with its final DEF unchanged, built the base with the final DEF
of the working build (``a504d64f...f06ba36a``), passed the project's own
checks and ended its whole sign-off run with the first line below, with the
frozen check judged and passing and the record check within 2 % of the
recorded figures. The release run ``signoff run
signoff/charoite_cic_lp.toml --release`` on the same layout in the working
checkout (run ``lp-release``, about 51 minutes, started at ``12b9a73``)
compared the lock and ended with the second.

.. code-block:: text

   SIGNOFF PASS charoite_cic_lp: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS charoite_cic_lp: 31 passed; not applicable: antenna, levels, faults

2 Contents
==========

The release adds the items below to those of release 1.2.

.. list-table:: Contents added by release 1.3
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL patch, layout settings, make rules, spare cell script, port
       trace comparison, clock gate tests, power and spare tables
     - ``lp_base/``
   * - Sign-off configuration and locked limits
     - ``signoff/charoite_cic_lp.toml``,
       ``signoff/charoite_cic_lp.limits.toml``
   * - Abstract and Liberty views at SS and FF
     - ``views/charoite_cic_lp.lef``, ``views/charoite_cic_lp_ss.lib``,
       ``views/charoite_cic_lp_ff.lib``
   * - Record of the base, layout picture, power tables, spare list
     - ``runs/lp_base.rst``, ``runs/charoite_cic_lp_final.png``,
       ``runs/lp_power_1.1.rpt``, ``runs/lp_power_base.rpt``,
       ``runs/lp_spare_cells.tsv``, rows in ``runs/runs.csv`` and
       ``runs/signoff.csv``
   * - Specification, review and integration notes
     - specification section 13, design review section 5, integration
       notes section 13

``make lp-signoff`` builds release 1.0 (the start of the frozen check), the
base, its views and own checks, and runs its whole sign-off. ``make
lp-views`` renews the committed views. CI now runs the base's lock, design
and bench checks and its flow through placement with the floorplan check
and the early sign-off, beside release 1.0's flow. The grade's flow through
placement left CI to keep it near 20 minutes. ``make g1200-ci`` still runs
it, and CI keeps the grade's lock and design check (``make g1200-lock``).
``make ci`` passed on a clean checkout of ``12b9a73`` with an empty home
folder in 728 s.

3 Figures
=========

The table below gives the main figures of the base from its sign-off run
``lp-record`` and its own checks (``runs/lp_base.rst``), beside those of
release 1.1. Figures on SRAM paths, power and the drop rest on the SRAMs'
typical-only views and are estimates.

.. list-table:: Figures of release 1.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.1
     - 1.3
   * - Power on the workload at TT
     - 28.0 mW
     - 42.0 mW
     - 22.6 mW
   * - Setup slack at SS, func
     - 0
     - +32.5 ps
     - +41.5 ps
   * - Hold slack at FF, func
     - 0
     - +7.4 ps
     - +9.1 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618 cycles
     - 27,618 cycles
   * - Port traces against release 1.1
     - equal
     -
     - 12 of 12 runs equal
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
     - 59,803, 68,020
   * - LVT and SLVT share of cells
     - SLVT 28 %
     - 17 %, 0.0 %
     - 22.7 %, 0.0 %
   * - Utilization of the core, routed
     - 75 % (floorplan check)
     - 59.1 %
     - 59.4 %
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.46 %, 0.65 %
     - 0.30 %, 0.35 %
   * - Register skew and latest register at SS
     - 40 ps, 350 ps
     - 26.9 ps, 306.2 ps
     - 21.6 ps, 313.7 ps
   * - SRAM clock lead at FF
     - 30 ps
     - 34.3 ps
     - 34.9 ps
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
   * - Spare cells
     -
     -
     - 27 groups, 378 cells

4 Open items
============

``signoff/pending`` holds one row of the project's own, which no check
reads: the grade's locked limits hold ``scan_in[15]`` and ``scan_out[15]``
in ``func`` by the catch-all entry to 40 and 45 % of ``axi_clk``, looser
than the specification's 50 %. The AXI reset, which that row also named
before, now has its own entry in the limits of releases 1.0 and 1.2, and
their timing groups passed under it (``runs/lock_ports.rst``). The open
items of the earlier releases (their release notes, section 4) hold for
release 1.3 too, among them the typical-only SRAM views, the rule deck on
sampled windows and the argued mutant survivors, which are the same four.
The items below are new.

* The power figure and its saving rest on the SRAM views, which charge the
  clock energy on every edge that reaches the pin. A compiled SRAM draws
  far less with its enable low, so on silicon the SRAM part of the saving
  would be smaller.
* The base met every target at its first attempt with spare cells, so its
  margin against another placement seed or thread count is not known. The
  layout repeats exactly at four threads.
* The reset term of the resampler's gate enable cannot be seen at the
  ports, so only the gate check of the clock gate tests covers it.
* The farthest site of the core lies 41.4 um of wire from a spare group,
  beside the second tone SRAM, against 36 um inside the grid.
* No ECO has used a spare cell yet. The procedure of the specification's
  section 13.7 is untried.
* The scan chains were stitched anew, so release 1.1's chain table and test
  patterns do not apply to the base.
