.. ============================================================================
.. compact.rst
.. Layout and sign-off of the compact base
.. ============================================================================

==================================
The compact base (release 1.5)
==================================

1 Design
========

The compact base is release 1.4's function from the patched copy that
``make eco2-source`` writes, so the pair-done flag is synthesized with the
rest of the RTL. No patch of its own was needed. It was synthesized on
release 1.0's script and constraints (61,163 cells, 14,200 registers) and
laid out anew by release 1.0's stage scripts with the compact base's
settings (``compact/settings.tcl``, read over the low-power base's) in a die
of 301.320 x 100.440 um, 30,264.6 um2 against the slot's 31,000. Three
floorplans were judged at global routing, and the chosen one, candidate a,
was routed as attempt ``compact-a1`` (final DEF SHA-256
``463e57c5...2c19be``, built by ``make compact-final`` at four threads). It
met every target at the first routing.

.. image:: charoite_cic_compact_final.png
   :width: 640

The picture shows the final layout by unit, coloured as in the README's
picture, with the spare groups white.

2 Floorplan trials
==================

Each candidate of the specification's section 15.5 ran from synthesis
through placement, the clock tree, repair and global routing in a folder of
its own (``make compact-trials``, two or three side by side at four threads
each). None was routed in detail. The table gives each one's figures from
the flow's reports: setup after placement with ideal clocks, and setup at
SS and hold at FF after global routing with scan flip-flops, clock gates,
OCV and uncertainty in.

.. list-table:: Floorplan trials
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - a
     - b
     - c
     - a1
   * - Zones changed (um)
     - control 10, estimator 40, resampler 65.59, stream 16, ring channels
       10 and 11
     - control 8, estimator 42, resampler 71.59, stream 14, ring channels
       8 and 9
     - control 8, estimator 42, resampler 67.59, stream 14, ring channels
       10 and 11
     - as a
   * - Setup after placement (ps)
     - +53.9
     - +43.5
     - +61.7
     - +59.2
   * - Setup at SS after global route (ps)
     - +32.1
     - +35.4
     - +31.2
     - +40.2
   * - Hold at FF after global route (ps)
     - +11.5
     - +10.4
     - +10.3
     - +10.9
   * - Tree: latency at SS (ps), skew
     - 276.9 to 299.9, 23.1
     - 261.9 to 293.7, 31.9
     - 254.6 to 283.8, 29.3
     - 277.2 to 304.1, 26.9
   * - Hold buffers
     - 2,675
     - 3,777
     - 3,337
     - 3,476
   * - Cells at global route
     - 68,177
     - 69,762
     - 68,757
     - 68,825
   * - SLVT cells
     - 2,210 (3.2 %)
     - 1
     - 198 (0.3 %)
     - 1
   * - Tightest placed area
     - 98 % at (266.8, 16.0)
     - 102 % at (234.8, 91.2)
     - 98 % at (242.8, 16.0)
     - 101 % at (175.6, 96.9)
   * - Verdict
     - kept
     - dropped
     - dropped
     - routed

Every trial was routable without overflow and met setup and hold. Trials a
and b failed the floorplan check's chain walk: repair had upsized a scan
chain's end inverter into a ``CKINVDCx20`` clock inverter (chain 10 in a,
chain 13 in b), which the check does not pass through. Clock cells belong
on the trees, so ``CKINVDC*`` and ``CKBUF*`` joined the repair's don't-use
list, and trial c and attempt a1 passed the chain check.

Candidate b narrowed the ring channels to 8 and 9 um. Its tightest area was
the pin face of ring bank 1 at 102 %, it needed 1,100 more hold buffers
than a, and its wider lane zones bought only 3 ps of setup, so it was
dropped. Candidate c took b's narrow control and stream zones with a's ring
channels: it placed best, but lost setup in the tree and repair and needed
660 more hold buffers than a. Candidate a kept the widest margin at global
route for the fewest hold buffers and was kept. It was run again as a1 with
the don't-use change, which moved the repair's choices: a1 used no SLVT
cell, met setup at global route with 40.2 ps and needed 3,476 hold buffers.

3 Attempt compact-a1
====================

The table gives the flow's figures of each stage at SS and FF.

.. list-table:: Stages of compact-a1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Placement, ideal clocks
     - +59.2
     - +13.2
     - 24 spare groups, 336 cells
   * - Clock tree and repair
     - +9.7
     - +10.0
     - leads 33 to 64 ps at FF
   * - Global route and repair
     - +40.2
     - +10.9
     - 76 gcell edges over the adjusted capacity, all within free tracks
   * - Detailed route
     - +46.5
     - +8.5
     - 0 violations
   * - ECO stage
     - +46.4
     - +8.5
     - nothing to repair
   * - Final, flow extraction
     - +46.4
     - +8.5
     - ``axi_clk`` hold +8.5, ``core_clk`` +10.7

The congestion map below marks every gcell over the router's adjusted
capacity at global route (``make compact-picture``), red for horizontal and
blue for vertical. Of the 62 reported gcells, 55 lie at the delay-profile
SRAM's pin face, where its register blocks stand, 7 at the ring banks'
pin faces and 1 in the south band. All had free tracks, and detailed routing
ended with no violation.

.. image:: compact_congestion.png
   :width: 640

4 Sign-off
==========

The first whole run on compact-a1, without ``--record`` (run
``compact-first``, 53.7 minutes at four jobs), passed every check but the
record, which has no row until a run records one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for charoite_cic_compact: run once with --record, and commit it
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.416e+05 synth_cells=61156 die_area_um2=30265 core_area_um2=29401 cell_area_um2=11040 wire_length_um=4.7252e+05 power_mw=22.573 period_ns=1 setup_slack_ns=0.05326 hold_slack_ns=0.010392 timed_endpoints=73558 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL charoite_cic_compact (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``make compact-signoff`` on a clean checkout of ``a306c78`` with an empty
build folder (run ``compact-signoff``, 4,463 s at four threads) rebuilt
release 1.3 and 1.4 with their final DEFs ``a504d64f...f06ba36a`` and
``56d49a40...c2204``, built the compact base with the final DEF of the
working build, ``463e57c5...2c19be``, passed the project's own checks and
ended its whole run, with ``--record``, as below. The frozen check held the
ports and their order to release 1.4's final DEF.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 217 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  drc          3 of 3 items passed, 3018 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.416e+05 synth_cells=61156 die_area_um2=30265 core_area_um2=29401 cell_area_um2=11040 wire_length_um=4.7252e+05 power_mw=22.573 period_ns=1 setup_slack_ns=0.05326 hold_slack_ns=0.010392 timed_endpoints=73558 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS charoite_cic_compact: 29 passed; not applicable: lock, antenna, levels, faults, record

The release run ``signoff run signoff/charoite_cic_compact.toml --release``
on the same layout in the working checkout (run ``compact-release``, 50
minutes at four jobs, started at ``e56e911``, after the clean run's rows
were committed) compared the lock and the record:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS charoite_cic_compact: 31 passed; not applicable: antenna, levels, faults

The rule deck ran on 69 of the die's 341 windows. Of the mutants, the four
survivors are release 1.0's argued ones (16, 17, 28 and 107). The
gate-level runs passed 24 of 24.

5 Area
======

The table gives the area of release 1.4's final layout and of the compact
base's, from ``make compact-area``.

.. list-table:: Area of release 1.4 and 1.5
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (um2)
     - Release 1.4
     - Release 1.5
     - Change
   * - Die
     - 36,474.3
     - 30,264.6
     - -17.0 %
   * - Core
     - 35,530.4
     - 29,401.4
     - -17.3 %
   * - Free rows outside the SRAM keep-outs
     - 24,340.0
     - 18,206.5
     - -25.2 %
   * - Logic
     - 10,211.0
     - 10,311.1
     - +100.1
   * - Clock trees
     - 147.8
     - 138.2
     - -9.6
   * - Repair buffers
     - 351.2
     - 275.2
     - -76.0
   * - Hold buffers
     - 238.2
     - 273.0
     - +34.8
   * - Spare cells
     - 46.1
     - 40.9
     - -5.2
   * - Taps, ties, chain ends
     - 144.4
     - 133.0
     - -11.4
   * - Cells without fill
     - 11,138.7
     - 11,171.5
     - +32.8
   * - Fill and decap
     - 13,201.4
     - 7,035.0
     - -46.7 %
   * - Cells over free rows
     - 45.8 %
     - 61.4 %
     -
   * - Cells and SRAMs over the core
     - 59.4 %
     - 72.0 %
     -

The logic grew by 100 um2: the flag's logic, which release 1.4 built from
spare cells, and some upsizing. Repair buffers fell by 76 um2 on shorter
wires, close to the plan's 80, and hold buffers rose by 35 um2 where the
plan had expected none.

6 Worst paths
=============

The worst paths on the first run's parasitics (``make compact-paths``)
are the same classes as release 1.3's: logic depth from the register slave's
rotation step into the resampler and the estimator's twiddle lookups into
its lanes. The known risks of the specification's section 12.2 all keep
margin.

.. code-block:: text

   10 worst setup paths at SS (ps)
       slack  from          -> to              launch  capt  first  cells  wires stg  fan  cause
        53.3  u_regs        -> u_resampler       314   261  132.6  703.8    4.0  19   15  logic depth
        62.1  u_resampler   -> u_resampler       305   261  110.8  757.3    3.4  19   24  logic depth
        62.2  u_estimator   -> u_estimator       318   268  101.8  746.1    4.8  20   27  logic depth
     ring read to canceller
       145.6  u_ring        -> u_canceller       306   267  102.3  618.1   51.8   9   33  logic depth
   10 worst hold paths at FF (ps)
        10.4  u_resampler   -> u_resampler       159   187   36.1    0.0    0.1   0    2  clock skew
        10.6  port          -> u_regs              0   178  157.6   38.2    3.1   3    1  port budget

The stream ports keep their budgets at SS: the worst output,
``out_data[7]``, has 226.9 ps, ``in_ready`` 266.0 ps and the ``out_ready``
input 86.3 ps. At FF the worst hold on the input stream is 15.5 ps
(``in_data[42]``).

7 Clock tree
============

The project's clock check on the final layout read the figures below. The
SRAM taps moved up the tree to the root buffer's net or the port, as the
specification's section 13.6 provides, and every lead met 30 ps at FF.

.. list-table:: Clock figures of compact-a1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.3
     - Release 1.5
   * - Register skew at SS
     - 40 ps
     - 21.5 ps
     - 29.5 ps
   * - Latest register at SS
     - 350 ps
     - 313.7 ps
     - 323.1 ps
   * - Least SRAM lead at FF
     - 30 ps
     - 34.9 ps
     - 33.2 ps

8 Power and IR drop
===================

Power on the workload at TT is 22.57 mW against 22.59 mW in release 1.4 and
the limit of 28.0 mW. The tables by group, unit and SRAM are
``runs/compact_power_1.4.rpt`` and ``runs/compact_power_1.5.rpt``
(``make compact-power``). The logic draws 0.04 mW more with the flag in it
and the hold buffers, and the clock tree 0.05 mW less.

.. list-table:: Power by group (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.4
     - Release 1.5
   * - SRAMs, with the limits' added figures
     - 12.11
     - 12.11
   * - Sequential
     - 4.68
     - 4.70
   * - Combinational
     - 3.22
     - 3.23
   * - Clock
     - 2.58
     - 2.53
   * - Total
     - 22.59
     - 22.57

The static drop is 0.36 % on VDD and 0.30 % on VSS against 2 %, from 41 and
42 M9 straps fed at both ends, against the specification's estimate of
0.33 % and 0.39 %. Power and drop rest on the SRAMs' typical-only views and
are estimates.

9 Spare cells and scan
======================

24 groups of 13 cells and a tie stand on the 36 um grid, each within 9.7 um
of its grid point (``make compact-spares``). The farthest core site lies
43.0 um of wire from a group, at the core's south-east corner. The six
flip-flops of the pair-done flag are scan flip-flops on chains 12, 13 and 14,
so the coverage that release 1.4 gave up returns: scan sets and observes
``u_sequencer.done_slot[1:0]``, ``u_sequencer.done_drain``,
``u_stream_out.pair_tail``, ``u_stream_out.pair_sent`` and
``u_regs.pair_done``, and the capture of STATUS read data bit 5 is known.
The 39 spare cells that release 1.4 used are free spares again. The scan
shift simulation of the final netlist passed through all 16 chains.

10 Continuous integration
=========================

CI on a clean checkout of ``6bc69eb`` with an empty home folder passed in
838 s, with the compact base's part in a job of its own beside the others.
A second clean run, of ``6e439b0``, failed at 708 s: the compact base's job
and ECO 2's rewrote the same source keys at once, one of them found the
other's key file gone and rebuilt the base's copy while it was in use.

.. code-block:: text

   mv: cannot stat 'build/eco1/source.key.new': No such file or directory
   rm: cannot remove 'build/lp/source': Directory not empty
   make[1]: *** [lp_base/base.mk:39: build/lp/source/design.json] Error 1

The compact base's part now runs after ECO 2's in the same job
(``fc95f17``), and CI on a clean checkout of that commit passed in
840 s.

11 Left unchecked
==================

The rule deck ran on sampled windows, 69 of 341, as in every release. The
SRAM paths, power and drop rest on typical-only views. The port trace
comparison ran on RTL equal to release 1.4's, so it guards a later patch
rather than the layout, whose function the equivalence and gate-level runs
cover. The unit map behind the power tables counts some ring-bank wrapper
cells under the stream unit, since its prefix ``u_ring`` is tried before
``u_ring_bank``; the totals are unaffected. Only one routed attempt was
made, so the margin against another placement seed is not known.
