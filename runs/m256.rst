.. ============================================================================
.. m256.rst
.. Layout and sign-off of the memory derivative
.. ============================================================================

=====================================
The memory derivative (release 1.6)
=====================================

1 Design
========

The memory derivative is release 1.5's function with the symbol ring on two
256x256 SRAMs and the tone responses on one, in release 1.5's outline and
pins. Its RTL is release 1.5's copy with ``m256/rtl.patch`` (specification
section 16). It was synthesized on release 1.0's script and constraints,
with the 256x256 masters in place of the 256x128 (61,154 cells, 15,053
registers, against 61,163 and 14,200 in release 1.5), and laid out by
release 1.0's stage scripts with the derivative's settings
(``m256/settings.tcl``, read over the compact base's). The macro and
bit-slice stages run release 1.0's scripts with the wrapper names replaced
(``m256/derive.tcl``). Three floorplans were judged at global routing, and
the chosen one, candidate a, was routed as attempt ``m256-a1`` (final DEF
SHA-256 ``6fa6bab5...8c9313``, built by ``make m256-final`` at four
threads). It met every target at the first routing.

.. image:: charoite_cic_m256_final.png
   :width: 640

The picture shows the final layout by unit, coloured as in the README's
picture, with the spare groups white.

2 Floorplan trials
==================

Each candidate of the specification's section 16.5 ran from synthesis
through placement, the clock tree, repair and global routing in a folder of
its own (``make m256-trials``, three side by side at four threads each).
None was routed in detail. The table gives each one's figures from the
flow's reports: setup after placement with ideal clocks, and setup at SS
and hold at FF after global routing with scan flip-flops, clock gates, OCV
and uncertainty in.

.. list-table:: Floorplan trials
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - a
     - b
     - c
     - a1
   * - SRAM arrangement
     - tone RAM pins east, ring banks facing across a 25.4 um channel
     - tone RAM pins east, both ring banks facing west
     - tone RAM east of the resampler, pins west, ring banks as a
     - as a
   * - Setup after placement (ps)
     - +51.9
     - +39.7
     - +51.1
     - +51.9
   * - Setup at SS after global route (ps)
     - +36.7
     - +33.7
     - +33.0
     - +36.7
   * - Hold at FF after global route (ps)
     - +10.2
     - +10.4
     - +10.4
     - +10.2
   * - Least SRAM lead at FF after the tree (ps)
     - 37.4
     - 43.8
     - 54.1
     - 37.4
   * - Hold buffers
     - 3,355
     - 4,001
     - 3,378
     - 3,355
   * - Cells at global route
     - 69,171
     - 70,284
     - 68,749
     - 69,171
   * - SLVT cells
     - 0
     - 0
     - 0
     - 0
   * - Gcells over the adjusted capacity
     - 29, all at the delay-profile face
     - 44: 35 at the delay-profile face, 4 at ring bank 0's face, 5 south
       of the tone RAM
     - 43, all at the delay-profile face
     - 29, as a
   * - Tightest placed area
     - 101 % at (123.1, 36.5)
     - 97 % at (218.9, 38.8)
     - 99 % at (159.6, 6.8)
     - as a
   * - Verdict
     - kept
     - dropped
     - dropped
     - routed

Every trial routed without overflow: the gcells over the router's adjusted
capacity all had free tracks. No 256x256 pin face was congested in a or c.
Candidate b put ring bank 0's face and its registers into the stream bay,
which crowded it (4 congested gcells at the face), cost 646 more hold
buffers than a and lost 12 ps of setup after placement, so it was dropped.
Candidate c placed as well as a and needed as few hold buffers, but ended
global routing 3.7 ps behind a and with 14 more congested gcells at the
delay-profile face, so it was dropped. Its worst paths were not traced
further, so the share of its tone RAM's place in that loss is not known. Candidate a kept the widest setup margin, the
fewest hold buffers and the fewest congested gcells, and was kept. The
flow is repeatable at a fixed thread count, so attempt a1, run from the
same synthesis in the release folder, reproduced trial a through global
routing exactly.

3 Attempt m256-a1
=================

The table gives the flow's figures of each stage at SS and FF.

.. list-table:: Stages of m256-a1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Placement, ideal clocks
     - +51.9
     - +10.0
     - 24 spare groups, 336 cells
   * - Clock tree and repair
     - +18.2
     - +10.0
     - leads 37 to 65 ps at FF
   * - Global route and repair
     - +36.7
     - +10.2
     - 34 gcell edges over the adjusted capacity, all within free tracks
   * - Detailed route
     - +46.8
     - +9.6
     - 0 violations
   * - ECO stage
     - +46.8
     - +9.6
     - nothing to repair
   * - Final, flow extraction
     - +46.2
     - +9.7
     - ``axi_clk`` hold +9.7, ``core_clk`` +10.3

The congestion map below marks every gcell over the router's adjusted
capacity at global route (``make m256-picture``), red for horizontal and
blue for vertical. All 29 lie at the delay-profile SRAM's pin face, where
its register blocks stand, as 55 of release 1.5's 62 did. None lies at a
256x256 face, and detailed routing ended with no violation.

.. image:: m256_congestion.png
   :width: 640

4 Sign-off
==========

The first whole run on m256-a1 with ``--record`` (run ``m256-first``, at
four jobs) passed every check but the frozen one, which could not read its
start, release 1.5's final DEF, without the 256x128's view:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 165 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (fakeram_256x128) for instance (u_ring_bank0.u_macro)
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.416e+05 synth_cells=61150 die_area_um2=30265 core_area_um2=29401 cell_area_um2=11417 wire_length_um=4.5091e+05 power_mw=21.67 period_ns=1 setup_slack_ns=0.057848 hold_slack_ns=0.005385 timed_endpoints=77748 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL charoite_cic_m256 (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

The configuration now names the 256x128 as a macro of the kit, for its
view alone, and the frozen check alone then passed on the same layout (run
``m256-frozen``: ports, pins, pin order and outline held to release 1.5's
final DEF; the macro check notes that the 256x128 is not placed).

``make m256-signoff THREADS=4`` on a clean checkout of ``b2cefbb`` with an
empty build folder (run ``m256-signoff``, 5,582 s) rebuilt release 1.5 with
its final DEF ``463e57c5...2c19be``, built the derivative with the final DEF
of the working build, ``6fa6bab5...8c9313``, passed the project's own checks
(``make m256-checks``, with every bad copy refused) and ended its whole run,
with ``--record``, as below. The frozen check held the ports, pins, pin order
and outline to release 1.5's final DEF. The mutant run's survivors were 16,
17 and 108, as in run ``m256-first``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 158 s
   PASS  macros       11 of 11 items passed, 822 s
   PASS  slack        36 of 36 items passed, 1761 s
   PASS  ir           2 of 2 items passed, 2613 s
   PASS  drc          3 of 3 items passed, 4281 s
           note: the deck ran on 69 of the die's 341 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4644 s
   PASS  gatesim      24 of 24 items passed, 4654 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.416e+05 synth_cells=61150 die_area_um2=30265 core_area_um2=29401 cell_area_um2=11417 wire_length_um=4.5091e+05 power_mw=21.67 period_ns=1 setup_slack_ns=0.057848 hold_slack_ns=0.005385 timed_endpoints=77748 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS charoite_cic_m256: 29 passed; not applicable: lock, antenna, levels, faults, record

``make final eco1-layout g1200-final lp-final eco2-layout THREADS=4`` on a
clean checkout of ``b9285c5`` with an empty build folder (1,741 s) rebuilt
the final DEFs of releases 1.0 to 1.4 with the SHA-256 that the README
records, ``a7e51119...0e575f8d``, ``25c0cae0...6954ff4a``,
``5138056c...a696f5dc``, ``a504d64f...f06ba36a`` and ``56d49a40...c2204``.

The release run ``signoff run signoff/charoite_cic_m256.toml --release`` on
the same layout in the working checkout (run ``m256-release``, 78 minutes at
four jobs, started at ``b9285c5``, after the clean run's rows were
committed) compared the lock and the record:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 235 s
   PASS  drc          3 of 3 items passed, 3884 s
   PASS  gatesim      24 of 24 items passed, 4496 s
   PASS  mutants      2 of 2 items passed, 4678 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS charoite_cic_m256: 31 passed; not applicable: antenna, levels, faults

5 Area
======

The table gives release 1.5's routed layout and the derivative's, each from
its final DEF by ``m256/area_table.py`` (``make m256-area``), which counts
the wrappers under their own prefixes in both.

.. list-table:: Area of releases 1.5 and 1.6
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (um2)
     - Release 1.5
     - Release 1.6
     - Change
   * - SRAMs (macros)
     - 9,983.0 (7)
     - 9,935.1 (4)
     - -47.9
   * - SRAMs with 1 um keep-outs, within the core
     - 11,147.1
     - 10,588.7
     - -558.4
   * - Rows outside the keep-outs
     - 18,206.5
     - 18,780.5
     - +574.0
   * - SRAM wrappers (ring and tone)
     - 815.7
     - 763.4
     - -52.3
   * - Stream, ring control, canceller and drain
     - 1,037.4
     - 1,434.4
     - +397.0
   * - Other logic
     - 8,458.0
     - 8,448.6
     - -9.4
   * - Clock trees
     - 138.2
     - 131.2
     - -7.0
   * - Repair buffers
     - 275.2
     - 332.8
     - +57.6
   * - Hold buffers
     - 273.0
     - 263.9
     - -9.1
   * - Taps, ties, chain ends and spares
     - 173.9
     - 146.7
     - -27.2
   * - Cells without fill
     - 11,171.5
     - 11,521.1
     - +349.6
   * - Cells over the rows
     - 61.4 %
     - 61.3 %
     -
   * - Cells and SRAMs over the core
     - 72.0 %
     - 73.0 %
     -

The logic grows by 335 um2, against 261 um2 at synthesis. The stream logic
takes 397 um2 more with the new flip-flops of the writer, the drain and the
canceller, while the wrappers shrink by 52 um2 (three sets of request and
clock-gate logic fewer). The taps shrink by 27 um2 (fewer macro edges), and
the keep-outs of three macros fewer return 574 um2 of rows, so the
utilization of the rows is unchanged.

6 Worst paths
=============

The worst paths on the first run's parasitics (``make m256-paths``) are the
classes of release 1.5: logic depth from the estimator's twiddle lookups
into its lanes and in the resampler's rotation. Every SRAM path keeps a
wide margin, and the canceller's new four-bin subtraction leaves 299 ps on
the ring read. The worst hold paths are AXI and scan inputs into the
register slave, timed against the port budget's minimum delay of 0.

.. code-block:: text

   10 worst setup paths at SS (ps)
       slack  from          -> to              launch  capt  first  cells  wires stg  fan  cause
        57.8  u_estimator   -> u_estimator       298   255  113.1  752.1    6.8  18   30  logic depth
        59.6  u_resampler   -> u_resampler       303   257  124.7  729.7    3.5  18   17  logic depth
   known risks, worst setup path at SS (ps)
     SRAM write bus into the wrappers
       100.7  u_stream_in   -> u_ring_bank1      293   258  104.9  678.1   13.7  17   16  logic depth
     wrapper registers to SRAM
       575.6  u_ring_bank0  -> u_ring_bank0      299   201  162.0   87.0    5.9   1    2  SRAM setup
     SRAM read to wrapper registers
       747.7  u_ring_bank1  -> u_ring_bank1      231   261  228.9    0.0    0.1   0    1  SRAM access
     SRAM read bus out of the wrappers
       420.2  u_tone        -> u_resampler       309   259  158.1  276.1   19.2   3    4  logic depth
     ring read to canceller
       299.2  u_ring        -> u_canceller       296   258   91.2  438.9   62.6   7   42  logic depth
   10 worst hold paths at FF (ps)
         5.4  port          -> u_regs              0   174  154.0   37.4    4.2   3    1  port budget
         5.8  port          -> u_regs              0   174  154.0   35.0    2.3   3    1  port budget
   known risks, worst hold path at FF (ps)
     SRAM write bus into the wrappers
        16.8  u_stream_in   -> u_ring_bank1      145   181   43.1    8.3    0.3   1    3  clock skew
     wrapper registers to SRAM
        23.6  u_ring_bank1  -> u_ring_bank1      155   133   37.6   17.2    0.5   1    2  SRAM hold
     SRAM read to wrapper registers
       120.7  u_tone        -> u_tone            100   177  207.1    0.0    0.0   0    1  SRAM hold

The hold slack of +5.4 ps at FF (release 1.5: +10.4 ps) is on
``scan_in[15]`` into the AXI slave's first chain flip-flop, an ``axi_clk``
input with a minimum input delay of 0. The flow's extraction read +9.7 ps
on ``axi_clk`` after the ECO stage, whose hold margin is 5 ps.

7 Clock tree
============

The project's clock check on the final layout read the figures below. Four
SRAM clock pins take taps in place of seven, and the least lead at FF, at
ring bank 1 in the east corner, is 38.3 ps.

.. list-table:: Clock figures of m256-a1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Release 1.5
     - Release 1.6
   * - Register skew at SS
     - 40 ps
     - 29.5 ps
     - 30.3 ps
   * - Latest register at SS
     - 350 ps
     - 323.1 ps
     - 317.5 ps
   * - Least SRAM lead at FF
     - 30 ps
     - 33.2 ps
     - 38.3 ps
   * - SRAM leads at SS
     -
     - 
     - 74.2 to 100.2 ps

8 Power and IR drop
===================

Power on the workload at TT is 21.67 mW against 22.57 mW in release 1.5 and
the limit of 28.0 mW. The tables by group, unit and SRAM are
``runs/m256_power_1.5.rpt`` and ``runs/m256_power_1.6.rpt`` (``make
m256-power``, release 1.5's from its release run ``compact-release``), both
with the derivative's unit map, which counts every wrapper cell under the
wrappers. The SRAMs' own views charge each macro about the same clock
energy per access, so three 256x256 macros draw half the view power of six
256x128, and the stated 3.0 mW each equals two 256x128's 1.5 mW.

.. list-table:: Power by group and unit (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Group or unit
     - Release 1.5
     - Release 1.6
   * - SRAMs, with the limits' added figures
     - 12.11
     - 11.64
   * - Sequential
     - 4.70
     - 4.55
   * - Combinational
     - 3.23
     - 3.24
   * - Clock
     - 2.53
     - 2.23
   * - Total
     - 22.57
     - 21.67
   * - Unit: stream, ring control and canceller
     - 0.671
     - 0.566
   * - Unit: SRAM wrappers
     - 0.524
     - 0.456
   * - Unit: clock tree
     - 2.500
     - 2.208

The static drop is 0.34 % on VDD and 0.30 % on VSS against 2 %, from the
same 41 and 42 M9 straps fed at both ends. The worst VDD spot lies west of
the delay-profile SRAM at (11.4, 49.4) um. Beside the 3.0 mW macros the
worst drop is 0.29 % on VDD at the tone RAM's face, 0.26 % and 0.25 % at
the ring banks, and 0.29 % on VSS beside ring bank 0, from the sign-off
run's voltage tables. Power and drop rest on the SRAMs' typical-only views
and the stated macro power, and are estimates.

9 Spare cells, scan and memory test
===================================

24 groups of 13 cells and a tie stand on the 36 um grid, each within 9.7 um
of its grid point (``make m256-spares``). The farthest core site lies 42.0
um of wire from a group, at the core's south-east corner (release 1.5:
43.0 um). The 15,053 flip-flops stand on 16 chains: chains 0 to 13 of 994,
chain 14 of 995 on ``core_clk``, and chain 15 of 142 on ``axi_clk``. The
scan shift simulation of the final netlist passed through all 16 chains,
and the four-state run passed 8 of 8 on the RTL and the netlist. The SRAM
arrays are not scanned, as before; the chip's memory test now sees three
256x256 macros and one 64x256 in place of six 256x128 and one 64x256.

10 Function and tests
=====================

The bench passed 12 of 12 runs on the derivative's RTL (drain 27,618
cycles), and the port traces of all 12 equal release 1.5's in every bit
(``make m256-trace``); the two changed copies were refused. ECO 2's
pair-done bench and set-path assertions passed on the new RTL with their
broken copies refused (``make m256-unit``). The 256x256 model's unit test
passed 861 checks and refused the copy that ORs the write data in, and the
map checker passed every bench run and refused four broken copies
(``make m256-tests``, ``m256/tests/README.rst``). Coverage is 99.3 % of
lines and 98.7 % of branches. The mutants scored 93 % of all and 95 % of
control (run ``m256-function``); 13 of the draw fell in the changed files
(canceller, ring, stream input and output, the 256x256 wrapper and the
tone merge) and all were caught. The survivors are 16, 17 and 108,
release 1.0's argued ones (108 is release 1.5's 107, moved by a line in the
sequencer); the canceller's clamp mutant of earlier draws was caught.

The grant counts of every bench run (``make m256-grants``) show ring
requests refused in both releases, with the ports equal all the same.

.. list-table:: Refused ring requests in the 12 bench runs
   :header-rows: 1
   :widths: 40 30 30

   * - Requester
     - Release 1.5
     - Release 1.6
   * - Drain read (first read of a symbol)
     - 4,381 (0)
     - 1,744 (0)
   * - Canceller read, longest wait
     - 131, 2 cycles
     - 68, 2 cycles
   * - Input writer, longest wait
     - 4, 1 cycle
     - 4, 1 cycle

11 Continuous integration
=========================

CI (``.ci/run``, ``make ci THREADS=4``) on a clean checkout of ``b2cefbb``
with an empty home folder passed in 665 s. The derivative's part
(``make m256-ci``: lock, design and bench of its configuration, ECO 2's
unit testbenches, the model and memory-map tests and the port trace
comparison) took 48 s after the compact base's in the same job. CI on a
clean checkout of ``a6c3cff``, whose changes since ``b2cefbb`` are records
and documents, passed in 890 s, with 80 s in the derivative's part.

12 Left unchecked
=================

The port differences that the specification's section 16.3 lists stay
possible: no directed case sweeps the arrival of the next symbol against
the drain's first read or the canceller's last read, and no run polls
STATUS in the two cycles in which bit 4 can differ. The rule deck ran on
sampled windows, 69 of 341, as in every release; the windows' own GDS
(run ``m256-first``) show M4 wires of windows 11, 12, 24 and 56 reaching
ring bank 1's face, of windows 42 and 46 ring bank 0's and of windows 23,
38 and 43 the tone RAM's, so each 256x256 face was judged in part and
none in full. The SRAM
paths, power and drop rest on typical-only views. Only one routed attempt
was made, so the margin against another placement seed is not known.
