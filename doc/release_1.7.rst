.. ============================================================================
.. release_1.7.rst
.. Release notes of Charoite-CIC 1.7
.. ============================================================================

==============================
Charoite-CIC 1.7 release notes
==============================

1 Release
=========

Release 1.7 is the east-west derivative: release 1.6's design laid out anew
for a slot of 2:1 whose long edges run east-west. The input stream enters
on the west edge, the output stream leaves on the east edge, and the
AXI4-Lite slave, the strobes, both clocks, both resets and scan come along
the north edge. The south edge carries no signal. The RTL is release 1.6's
copy, without a patch, and its synthesized netlist equals release 1.6's, so
the register map and the port behaviour are release 1.6's in every cycle.
The die is 248.400 x 124.200 um (30,851.3 um2). The change is described in
section 17 of the specification. The limits are
``signoff/charoite_cic_ew.limits.toml``, and the release has its own
sign-off configuration, ``signoff/charoite_cic_ew.toml``.

Releases 1.0 to 1.6 stay as they were. Their RTL, testbenches, models,
constraints and layout scripts are unchanged, and ``make final``, ``make
eco1-layout``, ``make g1200-final``, ``make lp-final``, ``make
eco2-layout``, ``make compact-final`` and ``make m256-final`` rebuild their
final DEFs with the SHA-256 that the README records.

``make ew-signoff`` on a clean checkout of ``d33097b`` (run
``ew-signoff``) rebuilt release 1.6's final DEF unchanged, built release
1.7 with the final DEF ``35064c68...75c3c14e``, passed the project's own
checks and ended in ``SIGNOFF PASS charoite_cic_ew: 29 passed; not
applicable: lock, antenna, levels, faults, record``. The release run,
``signoff run signoff/charoite_cic_ew.toml --release`` in the working
checkout on the same layout (run ``ew-release``, at ``b90dbef``, 76
minutes), compared the lock and the record and ended in ``SIGNOFF PASS
charoite_cic_ew: 31 passed; not applicable: antenna, levels, faults``.

2 Contents
==========

The release adds the items below to those of release 1.6.

.. list-table:: Contents added by release 1.7
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Layout settings with the floorplan candidates, macro and pin stages,
       floorplan, outline, netlist, path, scan and rule-deck window
       scripts, make rules, tests and the directed cases
     - ``ew/``
   * - Sign-off configuration
     - ``signoff/charoite_cic_ew.toml`` with its locked limits
   * - Abstract and Liberty views at SS and FF
     - ``views/charoite_cic_1.7.lef``, ``views/charoite_cic_1.7_ss.lib``,
       ``views/charoite_cic_1.7_ff.lib``
   * - Record of the trials, routed attempts and sign-off, picture,
       congestion map and power table
     - ``runs/ew.rst``, ``runs/charoite_cic_ew_final.png``,
       ``runs/ew_congestion.png``, ``runs/ew_power_1.7.rpt``, rows in
       ``runs/runs.csv`` and ``runs/signoff.csv``
   * - Specification, review, interface and integration notes
     - specification section 17, design review section 9, interface
       specification section 4.1, integration notes section 17

``make ew-signoff`` builds release 1.6 (the start of the frozen check and
of the netlist comparison), the derivative, its views and own checks and
the whole sign-off. ``make ew-views`` renews the committed views. CI now
also runs the derivative's lock, design and bench checks, the netlist
comparison, ECO 2's unit testbenches on its RTL, the model and memory-map
tests and the directed cases, after the memory derivative's in the same
job. ``make ci`` passed on a clean checkout of ``b90dbef`` with an empty home
folder in 929 s, and on one of ``54a418c`` in 1,036 s, each with a whole
sign-off run on the same machine (release 1.6: 890 s).

3 Figures
=========

The table below gives the main figures of release 1.7 from its sign-off
runs and its own checks (``runs/ew.rst``), beside those of release 1.6.
Figures on SRAM paths, power and the drop rest on the SRAMs' typical-only
views and the stated macro power, and are estimates.

.. list-table:: Figures of release 1.7
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.6
     - 1.7
   * - Die, aspect
     - 31,000 um2, 2:1
     - 30,264.6 um2, 3:1
     - 30,851.3 um2, 2.0000:1
   * - SRAMs, macro area
     - 9,935 um2 at least
     - 4, 9,935.1 um2
     - 4, 9,935.1 um2
   * - Power on the workload at TT
     - 28.0 mW
     - 21.7 mW
     - 21.8 mW
   * - Setup slack at SS, func
     - 0
     - +57.8 ps
     - +38.4 ps
   * - Hold slack at FF, func
     - 0
     - +5.4 ps
     - +7.9 ps
   * - Worst stream port path at SS, west and east edges
     - 0
     -
     - +204.2 ps (``in_ready``), +123.9 ps (``out_ready``)
   * - Static IR drop, VDD and VSS
     - 2 %
     - 0.34 %, 0.30 %
     - 0.42 %, 0.42 %
   * - Cells and SRAMs over the core
     - 75 %
     - 73.0 %
     - 71.5 %
   * - Register skew, latest register at SS, least SRAM lead at FF
     - 40, 350, 30 ps
     - 30.3, 317.5, 38.3 ps
     - 28.2, 286.1, 34.3 ps
   * - Pair drained after its last input bin
     - 32,000 cycles
     - 27,618
     - 27,618
   * - Scan chain wire, all chains
     -
     - 26,790 um
     - 32,929 um
   * - Spare groups, farthest core site
     - 36 um grid
     - 24, 42.0 um
     - 21, 50.0 um

The directed cases of the port differences that release 1.6's two-bank
ring leaves gave the outcome below, on release 1.5's and release 1.6's RTL
with the same stimulus (``make ew-directed``).

.. list-table:: Outcome of the directed cases
   :header-rows: 1
   :widths: 34 14 14 38

   * - Case
     - Provoked
     - Against the model
     - Ports of release 1.6 against 1.5
   * - Drain's first read of a symbol refused
     - yes
     - equal, both
     - first bin one cycle later
   * - Canceller's read of a pair's last word refused
     - yes
     - equal, both
     - ``in_ready`` moves at bin 4 of the next pair's first half
   * - Input writer refused in one release only
     - yes
     - equal, both
     - ``in_ready`` moves with the queue full
   * - Release 1.5's drain loses a read grant
     - yes
     - equal, both
     - ``in_ready`` moves a cycle
   * - Clip in a word's first two bins, STATUS polled after it
     - yes
     - equal, both
     - STATUS bit 4 two cycles later

4 Known limits
==============

* The ports keep release 1.5's timing only where no ring request is
  refused. The directed cases provoke each case of the specification's
  section 16.3, in which a port moves by the cycles the section states,
  with the output values, tags and order equal to the model's. The open
  item ``m256_port_arbitration`` holds them for releases 1.6 and 1.7.
* The farthest core site from a spare group lies 50.0 um from it along the
  north edge, against 42.0 um in release 1.6, since the spare grid's last
  row stands 32 um below that edge.
* The scan chains' ports stand on the north edge, so each chain adds 376 to
  501 um of port wire, and the chains' wire grows by 23 %.
* The rule deck ran on 65 of the die's 325 windows in each of three draws;
  each 256x256 pin face was judged in part, in windows of every draw.
* Three attempts of two candidates were routed, with final setup in the
  flow from +13.8 to +32.4 ps, so the setup margin moves by about 20 ps
  with the placement.
* Figures on SRAM paths, SRAM power and the drop rest on typical-only views
  and on the limits' stated macro power.
* Earlier releases' open items stand: the starting utilization of the
  compact base and of this derivative and the grade's port share row in
  ``signoff/pending``, the argued mutants of release 1.0 and the
  typical-only SRAM views.
