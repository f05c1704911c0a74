.. ============================================================================
.. ew.rst
.. Layout and sign-off of the east-west derivative
.. ============================================================================

========================================
The east-west derivative (release 1.7)
========================================

1 Design
========

The east-west derivative is release 1.6's design in a slot of 2:1 whose
long edges run east-west, the stream entering on the west edge and leaving
on the east (specification section 17). Its RTL is release 1.6's copy as
``make m256-source`` writes it, without a patch. It was synthesized on
release 1.0's script with release 1.6's constraints and SRAM masters, and
its netlist equals release 1.6's (SHA-256 ``4697cb8d...0a51``, ``make
ew-netlist``, which refused a copy with one inverter resized). It was laid
out by release 1.0's stage scripts with the derivative's settings
(``ew/settings.tcl``, read over release 1.6's) and its own macro and pin
stages. Three floorplans were judged at global routing, two were routed in
full, and attempt ``ew-a1`` is release 1.7 (final DEF SHA-256
``35064c68...75c3c14e``, built by ``make ew-final`` at four threads).

.. image:: charoite_cic_ew_final.png
   :width: 640

The picture shows the final layout by unit, coloured as in the README's
picture, with the spare groups white: the estimator (red) beside the delay
profile in the west, the CRS generator (yellow) in the north-west corner,
the registers (green) under the AXI pins, the resampler (blue) in the bay
between the tone RAM and ring bank 0 and along the north band, and the
input writer, canceller and drain (cyan) in the ring's channel, with the
output stage along the east edge.

2 Floorplan trials
==================

Each candidate of the specification's section 17.4 ran from synthesis
through placement, the clock tree, repair and global routing in a folder of
its own (``make ew-trials``, three side by side at four threads each). The
table gives each one's figures from the flow's reports: setup after
placement with ideal clocks, and setup at SS and hold at FF after global
routing with scan flip-flops, clock gates, OCV and uncertainty in. The
port paths of both stream edges and the AXI slave, and the worst register
path, come from a fresh global route of each trial's saved database
(``make ew-port-paths-a`` and so on), whose worst path reads a few ps below
the flow's own, since the database keeps no routes.

.. list-table:: Floorplan trials
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - a
     - b
     - c
   * - SRAMs west to east
     - delay, tone (east), ring pair, by the output
     - ring pair by the input, delay, tone (east)
     - delay, ring pair in the middle, tone (west) by the output
   * - Setup after placement (ps)
     - +32.8
     - +19.3
     - +56.2
   * - Setup at SS after global route (ps)
     - +26.7
     - +9.0
     - +34.1
   * - Hold at FF after global route (ps)
     - +10.0
     - +10.1
     - +10.1
   * - Least SRAM lead at FF after the tree (ps)
     - 37.9
     - 37.8
     - 36.8
   * - Hold buffers
     - 2,907
     - 3,452
     - 2,841
   * - Cells at global route
     - 68,809
     - 69,440
     - 68,549
   * - SLVT cells
     - 261
     - 2,567
     - 3
   * - West inputs, setup SS / hold FF (ps)
     - +321.4 / +14.6
     - +329.1 / +17.4
     - +300.0 / +24.0
   * - ``in_ready``, setup SS / hold FF (ps)
     - +148.6 / +123.8
     - +208.2 / +94.7
     - +154.2 / +107.5
   * - East outputs, setup SS / hold FF (ps)
     - +170.2 / +44.8
     - +76.9 / +86.2
     - +88.2 / +43.4
   * - ``out_ready``, setup SS / hold FF (ps)
     - +128.7 / +31.0
     - +47.9 / +26.8
     - +76.6 / +29.6
   * - AXI inputs, setup SS / hold FF (ps)
     - +628.0 / +9.6
     - +543.8 / +9.1
     - +624.3 / +8.7
   * - Worst register path on the fresh route (ps)
     - +20.1, estimator pilot register
     - +0.5, estimator pilot register
     - +29.4, estimator lane
   * - Gcells over the adjusted capacity
     - 37, all at the delay-profile face
     - 36: 32 at the delay-profile face and its lanes, 4 in the north band
       over the ring
     - 41, all at the delay-profile face
   * - Tightest placed area
     - 99 % at (124.3, 23.9), the tone RAM's face
     - 101 % at (217.7, 27.4), the tone RAM's face
     - 102 % at (196.1, 23.9), the tone RAM's face
   * - Verdict
     - routed, kept
     - dropped
     - routed twice, dropped

Every trial routed globally without overflow: the gcells over the router's
adjusted capacity all had free tracks, and none stood at a 256x256 face or
in the ring channel. As in release 1.6, they lie where the delay profile's
six-column register blocks meet the estimator's lanes. The tightest placed
area of each lies beside the tone RAM's face, where its read registers and
the resampler's tone window stand. Candidate b, whose ring pair stands by
the input, pushes the estimator 130 um east of it, and its worst path ends
at the estimator's pilot register, which selects from the CRS generator's
512 pilot bits. It lost 18 ps of setup against a and 25 ps against c, its
hold repair took about 600 buffers more, and it was dropped. Candidate a
gave the output ports the widest margin, and c the best setup. Both were
routed in full (section 3).

3 Routed attempts
=================

Candidates a and c were routed in full from their trial folders (``make
ew-routed``, side by side): detailed routing, the ECO stage, fill and the
GDS, by the project's stage scripts with ``ew/settings.tcl``. Both routed
without a router violation, and the ECO stage found nothing to repair in
either. Attempt ``ew-c1`` then failed the project's spare check: the group
whose grid point falls inside ring bank 1 stood 20.1 um from its point,
against the check's 20 um. The rows beside the bank's west face hold its
fixed read registers at that height, so the group stood east of the bank. Attempt ``ew-c2``
moved the bank 0.63 um west, which brought the group to 19.6 um and passed
every check, but the placement came out 18 ps poorer in setup. The table
gives the flow's figures on extracted wires and the project's clock and
spare checks.

.. list-table:: Routed attempts
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``ew-a1``
     - ``ew-c1``
     - ``ew-c2``
   * - Setup at SS after global route (ps)
     - +26.7
     - +34.1
     - +12.5
   * - Router violations after detailed routing
     - 0
     - 0
     - 0
   * - ECO stage: cells added, resized, nets rerouted
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Setup at SS, final (ps)
     - +28.2
     - +32.4
     - +13.8
   * - Hold at FF, final (ps)
     - +8.4 (``axi_clk``)
     - +8.9 (``axi_clk``)
     - +9.1 (``axi_clk``)
   * - Cells without fill, cell area
     - 68,809, 21,475 um2
     - 68,549, 21,444 um2
     - 68,018, 21,356 um2
   * - Hold buffers
     - 2,907
     - 2,841
     - 2,830
   * - Signal wire
     - 458,358 um
     - 450,238 um
     - 443,300 um
   * - Skew, latest register at SS, least SRAM lead at FF (ps)
     - 28.2, 286.1, 34.3
     - 36.5, 307.5, 34.1
     - 24.6, 294.5, 37.9
   * - Spare check, farthest group from its point
     - pass, 19.0 um
     - fail, 20.1 um
     - pass, 19.6 um
   * - Verdict
     - kept, release 1.7
     - dropped, spare check
     - dropped, setup

Attempt ``ew-a1`` keeps 14 ps more setup margin than ``ew-c2`` and
passes every check, at the cost of 3 % more wire and 791 more cells, so it
is release 1.7. ``make ew-final`` rebuilds it in ``build/ew`` with the
final DEF SHA-256 ``35064c68...75c3c14e``, equal to the attempt's.

4 Sign-off
==========

Before the clean run, the layout checks of the sign-off command ran on the
working build of ``ew-a1`` (run ``ew-pre``, ``--only`` frozen, lvs,
macros, parasitics, electrical, slack, corners, routing, power, ir, drc,
goals and the constraint checks): every one passed but goals, which had no
bench or layout figure to judge in a partial run. ``make ew-signoff THREADS=4``
on a clean checkout of ``d33097b`` with an empty build folder (run
``ew-signoff``) then rebuilt release 1.6 with its final DEF
``6fa6bab5...8c9313``, built release 1.7 with ``35064c68...75c3c14e``,
passed the project's checks and ran the whole sign-off with ``--record``.
It took 105 minutes and ended as below. A clean checkout has no locked
limits beside it, so its lock check had nothing to compare. The commits
after ``d33097b`` add records, documents and the bad inputs of the clock
and site checks, which refused them on the same layout in the working
checkout (``make ew-clocks-sites-broken``).

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  frozen       1 of 1 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  crossings    4 of 4 items passed, 860 s
   PASS  parasitics   3 of 3 items passed, 1098 s
   PASS  electrical   13 of 13 items passed, 1098 s
   PASS  slack        36 of 36 items passed, 1100 s
   PASS  corners      11 of 11 items passed, 1100 s
   PASS  exceptions   3 of 3 items passed, 1791 s
   PASS  constrained  19 of 19 items passed, 1792 s
   PASS  clocks       16 of 16 items passed, 1792 s
   PASS  sdc          21 of 21 items passed, 1792 s
   PASS  coverage     3 of 3 items passed, 1920 s
   PASS  power        4 of 4 items passed, 2094 s
   PASS  macros       11 of 11 items passed, 2168 s
   PASS  routing      6 of 6 items passed, 2536 s
   PASS  bench        16 of 16 items passed, 2683 s
   PASS  ir           2 of 2 items passed, 2850 s
   PASS  rtl          7 of 7 items passed, 3006 s
   PASS  drc          3 of 3 items passed, 4547 s
   PASS  gatesim      24 of 24 items passed, 4857 s
   PASS  mutants      2 of 2 items passed, 4868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.416e+05 synth_cells=61150 die_area_um2=30851 core_area_um2=30051 cell_area_um2=11421 wire_length_um=4.5836e+05 power_mw=21.803 period_ns=1 setup_slack_ns=0.038429 hold_slack_ns=0.007909 timed_endpoints=77748 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS charoite_cic_ew: 29 passed; not applicable: lock, antenna, levels, faults, record

The release run, ``signoff run signoff/charoite_cic_ew.toml --release -j 4``
in the working checkout on the same layout (run ``ew-release``, started at
``b90dbef``, 76 minutes), compared the lock (3 of 3), the frozen start (1
of 1), the rebuilt views (3 of 3) and the record (16 of 16), and ended in
``SIGNOFF PASS charoite_cic_ew: 31 passed; not applicable: antenna,
levels, faults``.

The rule deck judges sampled windows: 65 of the die's 325 in each draw.
Two more draws ran on the final layout (``make ew-drc-draws``, seeds 2 and
3), and both passed. The windows of each draw whose M4 shapes reach a
256x256 pin face (``make ew-drc-windows``) are listed below, so that every
face was judged in part in every draw and none in full.

.. list-table:: Rule-deck windows at the 256x256 pin faces
   :header-rows: 1
   :widths: 22 26 26 26

   * - Draw
     - ``u_ring_bank0`` (east face)
     - ``u_ring_bank1`` (west face)
     - ``u_tone`` (east face)
   * - whole run
     - 23, 27, 37, 52, 63
     - 11, 21, 29, 54, 58, 62, 64
     - 31, 34, 45, 50, 57
   * - seed 2
     - 20, 38, 45, 50
     - 15, 17, 21, 40, 52, 55, 62, 63, 64
     - 30, 34, 43, 61
   * - seed 3
     - 20, 53, 62
     - 12, 14, 24, 32, 37, 44, 48, 53, 58, 59, 64
     - 28, 34, 45, 47, 52, 56, 63

5 Area
======

The table gives the area of release 1.6's layout and of release 1.7's, each
by its own zones (``make ew-area``, ``build/ew/area/release_1.6.rpt`` and
``release_1.7.rpt``), with the logic counted by unit and the ring banks'
wrappers under their own prefix.

.. list-table:: Area of releases 1.6 and 1.7
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (um2)
     - Release 1.6
     - Release 1.7
     - Change
   * - Die
     - 30,264.6 (301.320 x 100.440 um)
     - 30,851.3 (248.400 x 124.200 um)
     - +586.7
   * - Core, rows
     - 29,401.4, 364 rows
     - 30,051.1, 452 rows
     - +649.7
   * - SRAMs with 1 um keep-outs, within the core
     - 10,588.7
     - 10,814.7
     - +226.0
   * - Rows outside the keep-outs
     - 18,780.5
     - 19,190.4
     - +409.9
   * - Estimator
     - 3,223.6
     - 3,227.8
     - +4.2
   * - Resampler
     - 4,077.0
     - 4,089.8
     - +12.8
   * - Stream, ring control, canceller and drain
     - 1,434.4
     - 1,438.9
     - +4.5
   * - SRAM wrappers (ring, tone and delay profile)
     - 1,009.1
     - 1,010.8
     - +1.7
   * - Registers, sequencer, CRS generator and the rest
     - 902.4
     - 872.8
     - -29.6
   * - Clock trees
     - 131.2
     - 145.9
     - +14.7
   * - Repair buffers
     - 332.8
     - 371.6
     - +38.8
   * - Hold buffers
     - 263.9
     - 223.0
     - -40.9
   * - Taps, ties, chain ends and spares
     - 146.7
     - 158.9
     - +12.2
   * - Cells without fill
     - 11,521.1
     - 11,540.4
     - +19.3
   * - Cells over the rows
     - 61.3 %
     - 60.1 %
     -
   * - Cells and SRAMs over the core
     - 73.0 %
     - 71.5 %
     -

The logic is release 1.6's netlist and keeps its area within 0.3 %, the
difference being the placer's resizing. The taller die adds 88 rows and
longer row ends, so the taps grow by 16 um2, and the clock tree and the
repair buffers grow by 54 um2 over the longer east-west distances, while
the hold buffers shrink by 41 um2. The SRAMs' keep-outs take 226 um2 more,
since the macros stand four rows above the core's south edge. The rows over
the core grow more than the cells, so the utilization falls by 1.5 points.
The zones' densities run from 29 % (the input bay) to 72 % (the tone RAM's
rows above it), against the floorplan check's 85 %.

6 Worst paths
=============

The worst paths on the parasitics of the sign-off run (``make ew-paths``)
are release 1.6's classes: logic depth from the estimator's twiddle lookups
into its lanes at SS, and AXI inputs into the register slave at FF, timed
against the port budget's minimum delay of 0. The SRAM paths keep wide
margins; the input writer's request to ring bank 1, which now crosses the
die, keeps 147.5 ps.

.. code-block:: text

   worst setup paths at SS (ps)
       slack  from          -> to              launch  capt  first  cells  wires stg  fan  cause
        38.4  u_estimator   -> u_estimator       267   226   74.1  800.6    3.8  21   10  logic depth
        39.7  u_estimator   -> u_estimator       264   226   82.2  795.8    4.2  19   20  logic depth
   known risks, worst setup path at SS (ps)
     SRAM write bus into the wrappers
       147.5  u_stream_in   -> u_ring_bank1      265   228  108.2  652.1   12.2  17   10  logic depth
     wrapper registers to SRAM
       605.6  u_tone        -> u_tone            273   173  143.8   79.8    1.8   1    2  SRAM setup
     SRAM read to wrapper registers
       741.4  u_ring_bank1  -> u_ring_bank1      214   237  228.9    0.0    0.1   0    1  SRAM access
     SRAM read bus out of the wrappers
       525.8  u_tone        -> u_resampler       274   228  160.5  210.6   10.3   3    3  logic depth
     ring read to canceller
       254.7  u_ring        -> u_canceller       262   240   93.3  525.3   39.2   6   23  fanout
   worst hold paths at FF (ps)
         7.9  port          -> u_regs              0   160  139.3   38.0    2.7   3    1  port budget
        10.1  u_resampler   -> u_resampler       132   154   37.8    0.0    0.1   0    2  clock skew

The classes of paths that the slot stretches, each with its worst path
(``ew/path_classes.tcl``), are given below. The stream ports on both edges
and the AXI ports keep at least 124 ps of setup and 8 ps of hold, and the
longest internal crossings keep at least 88 ps.

.. list-table:: Worst path of each class
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst end at SS
   * - ``in_*`` inputs to the input stage
     - +319.7
     - +15.1
     - ``u_stream_in.port_data[45]``
   * - ``in_ready``, west edge
     - +204.2
     - +129.6
     - ``in_ready``
   * - ``out_*`` outputs, east edge
     - +220.3
     - +58.2
     - ``out_data[46]``
   * - ``out_ready`` into the output stage
     - +123.9
     - +32.0
     - ``u_stream_out.entry_count[1]``
   * - AXI inputs, north edge
     - +631.5
     - +7.9
     - ``u_regs.w_data[10]``
   * - AXI outputs, north edge
     - +684.0
     - +55.9
     - ``s_axi_rvalid``
   * - input stage to the ring
     - +147.5
     - +17.4
     - ``u_ring_bank1.macro_address[5]``
   * - input stage to the estimator
     - +226.8
     - +22.4
     - ``u_estimator.tone_half_bin[3][0]``
   * - ring to the output stage (drain)
     - +266.5
     - +25.2
     - ``u_stream_out.g_entry[0].entry[23]``
   * - output stage to the registers
     - +708.2
     - +53.2
     - ``u_regs.pair_done``
   * - sequencer to the output stage
     - +163.3
     - +33.7
     - ``u_stream_out.pace_base[5]``
   * - registers to the resampler
     - +88.2
     - +36.4
     - ``u_resampler.kernel_read_data[12]``
   * - CRS generator to the estimator
     - +338.1
     - +83.0
     - ``u_estimator.tone_half_bin[3][8]``
   * - estimator to the tone RAM
     - +541.4
     - +21.6
     - ``u_tone.u_gate_write.u_icg/ENA``
   * - tone RAM to the resampler
     - +525.8
     - +34.0
     - ``u_resampler.response_im[14]``
   * - resampler to the canceller
     - +145.9
     - +23.4
     - ``u_canceller.g_stage[2].estimate[18]``
   * - canceller to the ring
     - +312.2
     - +26.1
     - ``u_ring_bank1.request_data[52]``

7 Clock tree
============

``core_clk`` enters at the middle of the north edge. The project's clock
check on the final layout gives the figures below beside release 1.6's,
whose clock entered at the middle of the south edge. The tree builder
reported 21,785 um of ``core_clk`` tree wire against 22,810 um in release
1.6, and 613 buffers on both clocks against 549.

.. list-table:: Clock tree of releases 1.6 and 1.7 (clock check)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Latest register at SS, skew at SS
     - 317.5 ps, 30.3 ps
     - 286.1 ps, 28.2 ps
   * - Skew at FF
     - 19.4 ps
     - 21.0 ps
   * - SRAM leads at FF: delay profile, ring 0, ring 1, tone
     - 40.5, 42.1, 38.3, 58.6 ps
     - 55.3, 39.4, 34.3, 46.5 ps
   * - Tree wire of ``core_clk``, buffers
     - 22,810 um, 549
     - 21,785 um, 613

The latest register arrives 31 ps earlier than in release 1.6, with 1,025
um less tree wire and 64 more buffers. No register lies farther than about
246 um of Manhattan distance from the north entry, against about 250 um
from release 1.6's south entry, as section 17.7 of the specification
expected, so the reach alone does not explain the earlier arrival. The
least SRAM lead, ring bank 1's at the east end, is 34.3 ps
at FF, against the project's 30 ps.

8 Power and IR drop
===================

Power on the workload at TT is 21.80 mW against 21.67 mW in release 1.6
and the limit of 28.0 mW (``make ew-power``, ``runs/ew_power_1.7.rpt``
from the clean run ``ew-signoff``, beside ``runs/m256_power_1.6.rpt``),
both with the memory derivative's unit map. The SRAMs draw the same, since
the activity is the same netlist's on the same workload. The 0.13 mW more
come from the longer wires: combinational power rises by 0.12 mW, most of
it in the estimator and the resampler, whose cells spread further along
the north band, and the clock tree's by 0.04 mW with its 64 more buffers.

.. list-table:: Power by group and unit (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Group or unit
     - Release 1.6
     - Release 1.7
   * - SRAMs, with the limits' added figures
     - 11.64
     - 11.64
   * - Sequential
     - 4.55
     - 4.53
   * - Combinational
     - 3.24
     - 3.36
   * - Clock
     - 2.23
     - 2.28
   * - Total
     - 21.67
     - 21.80
   * - Unit: estimator
     - 4.303
     - 4.389
   * - Unit: resampler
     - 1.666
     - 1.740
   * - Unit: stream, ring control and canceller
     - 0.566
     - 0.573
   * - Unit: SRAM wrappers
     - 0.456
     - 0.450
   * - Unit: clock tree
     - 2.208
     - 2.251

The static drop is 0.42 % on VDD and 0.42 % on VSS against 2 %, from 34
VDD and 34 VSS M9 straps fed at both ends (release 1.6: 0.34 % and 0.30 %
from 41 and 42). The straps are 24 % longer and 18 % fewer, as section
17.6 of the specification derives. The worst VDD spot lies at the west
edge beside the delay profile, at (5.5, 60.2) um, and the worst VSS spot in
the estimator at (59.5, 67.0) um, both about half a strap from the feeds.
Within 5 um of each 256x256 the worst drop is 0.30 % and 0.29 % at ring
bank 0, 0.31 % and 0.39 % at ring bank 1 and 0.34 % and 0.31 % at the tone
RAM, on VDD and VSS, from the sign-off run's voltage tables. Power and drop
rest on the SRAMs' typical-only views and the stated macro power, and are
estimates.

9 Spare cells and scan
======================

The spare check passed with 21 groups of 13 cells and a tie on the 36 um
grid, the farthest group 19.0 um from its grid point (the one that ring
bank 0's keep-out displaces), and a dropped cell and a moved group refused.
The farthest core site from a group lies at the north-west corner, 50.0 um
of wire from it (release 1.6: 42.0 um), since the grid's last row stands
32 um below the north edge.

The scan shift simulation of the final netlist passed through all 16
chains. The table gives the chains and their wire, as the Manhattan
distance from ``scan_in`` through every flip-flop to ``scan_out`` (``make
ew-scan``), beside release 1.6's.

.. list-table:: Scan chains of releases 1.6 and 1.7
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Chains, flip-flops
     - 14 of 994, 1 of 995, 1 of 142
     - 14 of 994, 1 of 995, 1 of 142
   * - Chain wire, all chains
     - 26,790 um
     - 32,929 um
   * - Longest core chain's wire
     - 2,364 um (chain 14)
     - 2,998 um (chain 4)
   * - Port wire of a chain, scan_in and scan_out
     - 30 to 215 um
     - 376 to 501 um

The chains are 23 % longer in wire. The bands run along the 246 um long
axis, and every chain's ports stand on the north edge's east half, so a
chain's two port wires add up to 376 to 501 um, against 30 to 215 um on
release 1.6's west edge. Shift at 100 MHz keeps
5.85 ns of setup slack at SS, and hold in the shift mode is the ``func``
hold of the sign-off run.

10 Function and tests
=====================

The netlist equals release 1.6's, so the function is release 1.6's, and
the tests of release 1.6 ran on the derivative's copy of the source (``make
ew-checks``, clean-checkout run ``ew-signoff``). The table gives each.

.. list-table:: Tests of release 1.7
   :header-rows: 1
   :widths: 44 56

   * - Test
     - Result
   * - Synthesized netlist against release 1.6's (``make ew-netlist``)
     - equal, SHA-256 ``4697cb8d...0a51``; a copy with one inverter
       resized refused
   * - Bench runs against the reference model with ECO 1's and ECO 2's
       patches (sign-off ``bench``)
     - 12 of 12 runs (16 of 16 items), the pair drained in 27,618 cycles
   * - Port traces of every bench run against release 1.5's RTL (``make
       ew-trace``)
     - 12 of 12 equal in every bit; a copy with ``out_data[0]`` changed
       refused in 12 of 12 runs and one with ``s_axi_rdata[5]`` changed in
       the register run
   * - ECO 2's unit testbenches (``make ew-unit``)
     - pair-done bench pass, set-path assertions 12 of 12; each broken copy
       refused
   * - 256x256 model and the ring and tone memory maps (``make ew-tests``)
     - 861 checks, 12 of 12 runs; the OR-ing model and four broken copies
       of the RTL refused
   * - Four-state run on the RTL and the final netlist
     - 8 of 8 and 8 of 8
   * - Scan shift through every chain of the final netlist
     - 16 of 16
   * - Gate-level runs (sign-off ``gatesim``)
     - 24 of 24
   * - Coverage and mutants (sign-off)
     - lines 99.3 %, branches 98.7 %; mutants 93 % of all and 95 % of control, survivors 16, 17 and 108, release 1.0's argued ones

The cases of the specification's section 16.3, which no bench run had
provoked, each got a directed case (``ew/tests/directed/``, ``make
ew-directed``, 28 s): a testbench of its own that sweeps the named event on
release 1.5's and release 1.6's RTL with the same stimulus, checks every
output bin's value, tags and order against the reference model, and
compares the port traces of the two copies. Every sweep provoked its case,
both copies matched the model in every case, and each case refused a
broken copy of release 1.6's RTL (``make ew-directed-broken``). No proof
was needed, since no case was left unprovoked. The outcome is below.

.. list-table:: Directed cases of the port differences
   :header-rows: 1
   :widths: 24 14 62

   * - Case
     - Provoked
     - Port traces of release 1.6 against release 1.5
   * - Drain's first read of a symbol refused
     - 2 of 17 passes
     - first difference at cycle 331,252, 5 cycles after the refusal, on
       ``out_valid``, ``out_data``, ``out_symbol`` and ``out_bin``: the
       symbol's first half leaves one cycle later, 613 cycles differ
   * - Canceller's read of a pair's last word refused
     - 2 of 17
     - first difference at cycle 139,854, 10 cycles after the refusal, on
       ``in_ready`` at the next pair's first bins, then 2,453 cycles on the
       stream ports
   * - Input writer refused in one release only
     - 2 of 9
     - first difference at cycle 117,283 on ``in_ready``, 3 cycles on
       ``in_ready``, ``in_data`` and ``in_bin``, with the input queue full
   * - Release 1.5's drain loses a read grant
     - 2 of 9
     - first difference at cycle 121,278 on ``in_ready``, 594 cycles on the
       input ports and the AXI read of STATUS after the last bin
   * - Clip in a word's first two bins, STATUS polled in the two cycles
       after it
     - 12 of 12
     - STATUS bit 4 set two cycles later on release 1.6: two polls differ,
       at cycles 184,860 and 674,862, each 12 cycles on ``s_axi_rdata``

No output value, tag or order of release 1.6 differed from the model's, so
no fault of release 1.6's RTL was found. The ports move by the cycles that
the specification's section 16.3 states, so releases 1.6 and 1.7 keep
release 1.5's port timing only where none of these cases occurs, which the
open item ``m256_port_arbitration`` keeps. The sweeps are set for the
present schedule and the short case's configuration, and case 4 was
provoked only through the input writer's wait behind the drain, not
through the later start of the next drain that the section also names
(``ew/tests/directed/README.rst``, section 8).

11 Continuous integration
=========================

CI adds the derivative's part after the memory derivative's in the same
job (``make ew-ci``): lock, design and bench of
``signoff/charoite_cic_ew.toml``, the netlist comparison with release
1.6's, ECO 2's unit testbenches, the model and memory-map tests and the
directed cases with their broken copies. ``make ci`` on a clean checkout of ``b90dbef`` with an empty home folder
passed in 929 s, of which the derivative's part took 127 s, while the
release run shared the machine. On one of ``54a418c`` it had passed in
1,036 s, the derivative's part 150 s (the directed cases 29 s and their
broken copies 9 s), beside the clean-checkout sign-off run. Release 1.6's
CI had taken 890 s. The commits after ``b90dbef`` change documents only.

12 Left unchecked
=================

The directed cases provoked each port difference of the specification's
section 16.3 in a sweep set for the present schedule and the short case's
configuration; case 4 was reached only through the input writer's wait
behind the drain, not through the later start of the next drain, and the
attribution of a difference to its case is read, not checked. The rule
deck ran on 65 of 325 windows in each of three draws, so each 256x256 face
was judged in part. The SRAM paths, power and drop rest on typical-only
views and the stated macro power. Three routed attempts of two candidates
left final setup between +13.8 and +32.4 ps in the flow, which bounds what
another placement would give only loosely. The scan chains' wire is given
as the Manhattan distance between cells, not as routed length, since most
chain nets also carry functional loads.
