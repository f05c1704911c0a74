.. ============================================================================
.. eco1.rst
.. ECO 1, the saturation flag, on the routed release 1.0
.. ============================================================================

===========================================
ECO 1: saturation flag on release 1.0
===========================================

1 Design
========

ECO 1 adds STATUS bit 4 (``cancel_saturated``) to the routed layout of
release 1.0, as the specification's ECO section describes. The base is
``route-3``, rebuilt by ``make final`` with its final DEF unchanged
(SHA-256 ``a7e51119...0e575f8d``). The RTL, testbench and model patches in
``eco/eco1_saturation_flag/`` were applied to a copy, which the 1.0
synthesis script turned into the reference netlist (59,266 cells). The ECO
stage (``eco/eco1_saturation_flag/eco.tcl``) then changed the routed
database, and the 1.0 flow's ECO and finish stages repaired, filled and
wrote it.

Two layouts were built. ``eco1-trial`` placed and routed the cones and had
no repair of its own; the 1.0 ECO stage then left the new path with
5.6 ps of setup slack in the flow's timing. ``eco1`` added a repair of the
new paths on extracted wires to the ECO stage and is the layout of release
1.1 (final DEF SHA-256 ``25c0cae0...6954ff4a``, built by ``make
eco1-layout`` at four threads).

2 Cones
=======

The cone script (``cone.py``) found the two registers that the reference
adds and the one register whose fan-in reaches a new register. Nothing else
changes, since every other register of the reference exists in the release
under its name and none reads a new register.

.. list-table:: Cones of the reference netlist
   :header-rows: 1
   :widths: 46 14 14 26

   * - Register
     - Change
     - Cells
     - Nets where it meets 1.0
   * - ``u_canceller.clipped``
     - new
     - 315
     - 203
   * - ``u_regs.cancel_saturated``
     - new
     - 35
     - 21
   * - ``u_regs.core_data[4]``
     - changed
     - 41
     - 20

The three cones hold 367 cells, shared ones counted once, with 376 nets
inside them and 228 nets where they meet the released logic. The cone of
``clipped`` carries its own copies of the four 16-bit antenna selects and
19-bit subtractors, since the released netlist has no net named for the
subtractors' overflow.

3 Layout changes
================

The ECO stage took out all 89,852 fill cells, added the cones, gave each
new flip-flop its scan twin, placed the new cells at the mean of the cells
they connect to and legalized them with every released cell locked. The
sweep of the old read path of bit 4 removed six cells. Every net with a
new or removed pin lost its wires and was routed again by incremental
global and detailed routing. The finish stage put fill back by row and
site, so fill differs only where new cells stand.

.. code-block:: text

   cells added         371
   cells removed         6
   cells moved           0
   fill removed      89852
   nets rerouted       624
   repair of the new paths: 2 cells added or resized
   [WARNING DPL-9537] On the routed layout 18 cell(s) moved over 12 rows,
     u_canceller.clipped$_SDFF_PP0_ by 9.5 um, since no place was free nearer.
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks;
     all have free tracks.
   detailed routing: 0 violations after each pass (cone and repair)

Of the 371 added cells, 367 are the cones, two are the new flip-flops
(``SDFHx1_ASAP7_75t_R``) and two are scan inverters (``INVx2_ASAP7_75t_L``).
``clipped`` follows ``u_resampler.g_lane[3].u_lane.contribution_im[8]`` and
``cancel_saturated`` follows ``u_regs.pending_tap_step[14]``, both on chain
6, which grows from 936 to 938 flip-flops. Each takes the clock leaf and
scan-enable net of that neighbour, which the script chose as the nearest
released flip-flop whose clock comes from ``core_clk`` through buffers
alone.

The ECO stage counts 624 rerouted nets (its own edits). Sign-off's frozen
check counts 827: the 378 new nets, 246 released nets with a changed pin,
and about 200 released nets that detailed routing moved beside the new
wires while clearing its markers. The picture below shows the region:
released cells grey, SRAMs dark blue, new cells red, the two flip-flops
yellow and the wires of the new nets light blue. The cone of ``clipped``
lies beside the ring at about x = 245 um, and the read path cones near the
register block at about x = 60 to 120 um.

.. image:: eco1_region.png

``runs/eco1_region.png`` is written by ``make eco1-picture``
(``eco/eco1_saturation_flag/picture.py``) from the final DEF of ``eco1``.

4 New paths
===========

Before the flip-flops were fixed, the script timed each at three sites with
placement parasitics (``reports/eco_flop_sites.rpt``):

.. code-block:: text

   flop                                     site             x_um       y_um   slack_ps
   u_canceller.clipped$_SDFF_PP0_           mean          140.617     39.598        5.7
   u_canceller.clipped$_SDFF_PP0_           data          191.295     36.675       63.9
   u_canceller.clipped$_SDFF_PP0_           loads         115.278     41.060      -30.5
   u_regs.cancel_saturated$_SDFFE_PP0P_     mean          112.994     41.762      118.5
   u_regs.cancel_saturated$_SDFFE_PP0P_     data          114.136     41.411      121.2
   u_regs.cancel_saturated$_SDFFE_PP0P_     loads         112.613     41.880      117.5

Both stay on the data side. After routing, ``eco1-trial`` read -2.5 ps
on the input of ``clipped`` in the flow's timing at SS, from
``u_canceller.ring_entry[82]`` (the antenna select) through the copied
select buffers and the 19-bit carry. The flip-flop hangs on an ungated
leaf at 245 ps, while the gated ring registers launch at 290 ps. The 1.0
ECO stage, with no setup margin, resized one inverter and left 5.6 ps.

For ``eco1`` the ECO stage repairs the new paths on extracted wires to a
margin of 20 ps, below the released layout's worst slack at that stage
(23.7 ps), with every released cell and net held. It resized two new cells,
and the new path then met the margin.

.. list-table:: Flow timing at SS after each stage (``core_clk`` setup, ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - ``eco1-trial``
     - ``eco1``
   * - cones placed and routed
     - -2.5
     - -2.5
   * - repair of the new paths
     - none
     - 23.7
   * - 1.0 ECO stage
     - 5.6
     - 23.7

5 Slack before and after
========================

``scripts/worst_paths.tcl`` was run on both layouts at SS and FF with the
parasitics of a sign-off run of each: release 1.0 with those of a slack
run on the rebuilt ``route-3``, and ``eco1`` with those of its whole
sign-off run. ``ENDPOINTS`` listed the ten worst ends of release 1.0 at
each corner and the ends of the three changed registers. The ten worst
paths of ``eco1`` are those of release 1.0 with the same slacks, and no
path of either list passes a driver without parasitics.

.. list-table:: Setup at SS (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - End
     - 1.0
     - ``eco1``
   * - ``u_resampler.g_lane[0].u_lane.product_im_low[18]/D``
     - 32.5
     - 32.5
   * - ``u_resampler.g_lane[0].u_lane.product_im_high[19]/D``
     - 32.8
     - 32.8
   * - ``u_resampler.g_lane[1].u_lane.product_im_low[21]/D``
     - 33.0
     - 33.0
   * - ``u_estimator.u_lane0.imag_sin[28]/D``
     - 33.5
     - 33.2
   * - ``u_estimator.u_lane3.real_sin[26]/D``
     - 33.7
     - 33.7
   * - ``u_resampler.g_lane[1].u_lane.product_im_low[22]/D``
     - 33.8
     - 33.8
   * - ``u_resampler.g_lane[0].u_lane.product_im_high[20]/D``
     - 34.1
     - 34.1
   * - ``u_resampler.g_lane[3].u_lane.product_im_low[18]/D``
     - 34.6
     - 34.6
   * - ``u_resampler.rotate_re_low[19]/D``
     - 36.3
     - 36.5
   * - ``u_estimator.u_lane0.imag_sin[26]/D``
     - 36.5
     - 36.1
   * - ``u_canceller.clipped/D``
     - absent
     - 44.9
   * - ``u_regs.cancel_saturated/D``
     - absent
     - 154.3
   * - ``u_regs.core_data[4]/D``
     - 236.0
     - 217.1

.. list-table:: Hold at FF (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - End
     - 1.0
     - ``eco1``
   * - ``u_regs.w_data[9]/D``
     - 7.4
     - 7.4
   * - ``u_regs.w_data[18]/D``
     - 9.6
     - 9.6
   * - ``u_regs.ar_address[8]/D``
     - 9.6
     - 9.6
   * - ``u_estimator.operand_re[2][3]/SI``
     - 10.3
     - 10.3
   * - ``u_stream_in.g_entry[2].entry[29]/SI``
     - 10.4
     - 10.4
   * - ``u_stream_out.out_data[56]/SI``
     - 10.4
     - 9.9
   * - ``u_regs.ar_address[5]/D``
     - 10.5
     - 10.4
   * - ``u_regs.w_data[5]/D``
     - 10.7
     - 10.7
   * - ``u_stream_out.out_data[60]/SI``
     - 10.7
     - 10.2
   * - ``u_stream_out.g_entry[1].entry[104]/SI``
     - 10.8
     - 10.8
   * - ``u_canceller.clipped/D``
     - absent
     - 88.3
   * - ``u_regs.cancel_saturated/D``
     - absent
     - 41.3
   * - ``u_regs.core_data[4]/D``
     - 63.2
     - 55.9

The worst path into ``cancel_saturated`` is the clearing write, from
``u_regs.request_address[10]`` on ``axi_clk``. The set path from
``clipped`` has 616.6 ps of setup slack at SS, read in a separate session
from the same parasitics.

6 Frozen release 1.0
====================

The sign-off configuration ``signoff/charoite_cic_eco1.toml`` compares the
final DEF of ``eco1`` with that of release 1.0 and keeps ports, pin shapes,
pin order, outline, placement and the clock tree. Its ``except`` list holds
the two new flip-flops, which are new sinks of the clock tree, and the six
removed cells, whose names the ECO stage's change record gives. The frozen
check of the whole run below:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 200 s
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=371 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=827

Fill is not counted by the placement item. No released cell moved or was
resized.

7 Own checks
============

``make eco1-checks`` ran the project's checks on the ECO layout: the
floorplan check, the clock check, the site check, the view check and its
bad-input run, the four-state run on the patched RTL and on the ECO
netlist, the scan shift simulation through every chain, and the
comparison of the 1.1 abstract with the released LEF. Excerpts:

.. code-block:: text

   check outline                PASS  die, core and 404 rows as frozen
   check utilization            PASS  59.1 % of 35530 um2 (limit 75 %)
   check slvt_share             PASS  0 of 66867 cells, 0.0 % (limit 28 %)
   check scan_chains            PASS  16 chains, core 936 to 938 flops, 14194 flops
   check scan_enable            PASS  0 scan flops off scan_en; tree of 812 buffers, 15 levels, largest fanout 119
   check register_skew          PASS  core_clk 26.9, axi_clk 2.8 ps at SS (limit 40.0)
   check insertion              PASS  latest register 306.2 ps at SS (limit 350)
   check sram_lead              PASS  7 SRAMs, least lead 34.3 ps at FF (limit 30), 63.1 to 96.5 ps at SS
   check bitslice_sites         PASS  0 of 1744 registers off their sites, farthest 0.00 um (limit 1.0)
   views ss: 590 arcs, at most 0.01 ps less safe and 0.74 ps safer than flat
   views ff: 590 arcs, at most 0.01 ps less safe and 0.32 ps safer than flat
   check-views: broken views refused
   xcheck: 8 passed, 0 failed
       6  core_clk     938       257  pass
   scan: 16 passed, 0 failed
   eco1: LEF equal to release 1.0

The first call of the floorplan check read the final DEF and failed its
utilization items at 96.6 %, because fill counts as cells there. The ECO
has no placed stage, so the check now reads its routed database before
fill (``14_eco.def``), where every item passed as above.

8 Rule deck
===========

The drc check runs the rule deck on 80 of the die's 396 squares of 9.936
by 9.27 um, drawn by seed. The ECO's targets were its 371 new cells, each
by the square of its origin, and the 821 rerouted nets that have wires,
each by every square that one of its wires or vias lies in. The draw was
reproduced outside the check from the final layout, and the seeds were
chosen greedily: seed 0 (the whole run) covers 364 of the 1,192 targets,
and seeds 292, 1531 and 837 added 759, 61 and 8. Each run was
``signoff run signoff/charoite_cic_eco1.toml --only drc --seed N``. The
squares of every drawn window were then read back from the window's GDS
that the check writes: 80 of 80 matched the reproduced draw for seeds 0,
292 and 1531, and 79 of 80 for seed 837, whose remaining window read back
as the square beside the predicted one. With the squares as read back,
the four runs drew 201 squares, among them all 36 squares that hold a new
cell, and every new cell and every rerouted net with wires lies in a drawn
window at least once.

.. list-table:: Drc runs on ``eco1``
   :header-rows: 1
   :widths: 16 12 14 20 38

   * - Seed
     - Threads
     - Time
     - Markers judged
     - Markers of stock rules (rules)
   * - 0
     - 4
     - 3059 s
     - 0
     - 106,634 (13), within the whole run
   * - 292
     - 3
     - 1109 s
     - 0
     - 106,421 (14)
   * - 1531
     - 3
     - 1099 s
     - 0
     - 102,126 (14)
   * - 837
     - 4
     - 779 s
     - 0
     - 101,838 (13)

Each run also passed ``gds/wires`` and ``gds/cells``: the GDS holds every
wire, via and cell of the database. Five rerouted nets have no wires (new
nets of a single pin, such as an unread full-adder carry) and lie in no
window.

9 Sign-off
==========

The whole sign-off run of the ECO configuration on ``eco1`` with
``--record`` (run ``eco1-record``, 3305 s at four jobs) passed 29 checks
and failed one:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
           fail views/charoite_cic_1.1_*.lib: 2 files are committed and 2 built:
                charoite_cic_1.1_ff.lib, charoite_cic_1.1_ss.lib, charoite_cic_ff.lib, charoite_cic_ss.lib
   PASS  frozen       7 of 7 items passed, 200 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL charoite_cic_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The check pairs committed and built views by file name, and the built
views still had the names of release 1.0. ``make eco1-handoff`` now also
writes them under their release names in ``build/eco1/views/``, which the
configuration names. The figures of this run are those of the table
below, with the goals:

.. code-block:: text

   goals: cells_added 371 (at most 400), cells_moved 0 (at most 0), nets_rerouted 827 (at most 900)
   slack setup/func/SS 0.032503 ns, hold/func/FF 0.007403 ns, output_setup/func/SS 0.13533 ns
   ir drop/VDD 0.45886 %, drop/VSS 0.64957 % (at most 2)
   power total 42.01 mW on the run test=workload, mode func, corner TT
   electrical slew/func/SS 0 pins over; worst eco1_104889/B1 0.2318 ns (at most 0.32)
   coverage lines 98.618 %, branches 98.171 %
   mutants all 90 % (27 of 30), control 95 % (19 of 20)

The surviving mutants are those of release 1.0 (``tb/README.rst``,
section 7), in the patched copy's numbering 16, 17, 28 and 107. One mutant
of the default draw lies in the new logic, a constant bit of the
overflow test in ``clips``, and the ``cell_ids`` run caught it. Beyond the
draw, scratch copies of the patched RTL with the flag never set, with the
clear winning over the set, with the core reset leaving the flag, and with
every STATUS write clearing it were each refused by the testbench or the
unit testbench of the flag.

After that fix, and after the clean-checkout and release runs described
next, a second whole run with ``--record`` in the working checkout (run
``eco1-record2``, on the same layout) ended with the line below and wrote
the same figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS charoite_cic_eco1: 30 passed; not applicable: antenna, levels, faults, record

``make eco1-signoff`` was run once on a clean clone of commit
``8cfa722`` with an empty build folder, at four threads (run
``eco1-signoff``, 3920 s). It synthesized release 1.0 and built every
layout stage again, with the same final DEF as release 1.0
(``a7e51119...0e575f8d``), patched and synthesized the copy, ran the ECO
stage and the 1.0 flow's repair and finish stages, which gave the same
final DEF as ``eco1`` (``25c0cae0...6954ff4a``), wrote the views, passed
the project's checks as in section 7, and ended its whole sign-off run
as below. The clone has no locked limits beside it, so ``lock`` had
nothing to compare.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 3098 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS charoite_cic_eco1: 30 passed; not applicable: lock, antenna, levels, faults

The release run, ``signoff run signoff/charoite_cic_eco1.toml --release``
on the same layout in the working checkout, compared the lock and ended
with ``SIGNOFF PASS charoite_cic_eco1: 31 passed; not applicable:
antenna, levels, faults``.

After the clean run, the ECO stage's chain table was corrected: its last
column, whether a stage's scan input carries the chain's input inverted,
now counts the scan inverters. No check reads that column. The ECO stage
was run again and wrote the same final DEF.

10 Not checked
==============

* A clip and a clearing write in the same cycle are checked by the flag's
  unit testbench alone, and the one-cycle latency from the write-back by
  no testbench (review cases EC-1 and EC-2).
* One mutant of the default draw lies in the new logic, and no draw was
  made to reach more of it.

11 Second mutant draw
=====================

A second draw on the patched copy (``--only mutants --seed 1``, 345 s,
after the release runs) caught 29 of 30 and 19 of 20 and drew nothing in
the new logic. It left two survivors in release 1.0's logic.

* 107 (control), ``u_resampler.tone_exhausted`` stuck at 0 on a group
  end, changes the output. With ``freq_offset`` 0 and both cells at
  v-shift 0, tone 199 is issued in the second-last resampler group, and the
  last group of each pass must carry no tone. The mutant issues tones 200
  to 206 there, which read tone-RAM words that the estimator never
  writes, so output bins 608 to 611 differ wherever the SRAM did not start
  at zero. Every case used an offset of 11 or 22, where this never
  happens. The 1.1 ``collide`` case now uses cells 102 and 108 with
  ``freq_offset`` 0 (``model.patch``; ``make eco1-source`` generates it),
  and its run catches the mutant. From an all-zero SRAM the mutant only
  delays the output by 44 cycles, which the testbench does not check.
* 22, bit 1 of a constant write address inverted in
  ``u_estimator.tone_rotation``, changes no output. The mutated writes are
  the four clears at ``pair_start``, so one entry is cleared twice and one
  keeps its value. Setup then rewrites every entry in 16 steps of
  ``{old[14:0], 0}`` plus ``rot_step`` or 0, which shifts any old value
  out of all 16 bits, and the entries are read for observations only after
  setup, since ``pending`` is cleared at ``pair_start`` and set only in the
  correlation state. A scratch copy with the mutated clears passed all 12
  runs from all-ones and random starts.

With the new ``collide`` case, the seed 1 draw and the default draw were
run again, with the bench, coverage and gate-level simulation, on the
layout ``eco1`` (run ``eco1-function2``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  gatesim      24 of 24 items passed, 1018 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  record       3 of 3 items passed, 0 s
   seed 1:  all 96.7 % (29 of 30), control 100 % (20 of 20); survivor 22 only

The default draw's verdicts are those of section 9, with the same four
survivors.

The whole sign-off run was not repeated after this change, so the clean
checkout run and the release run of section 9 judged the previous
``collide`` case.

* The rule deck ran on the 201 squares that four draws reached, which hold
  every new cell and every rerouted net with wires, and not on the rest
  of the die.
* The setup slack of the set path, 616.6 ps, was read in a scratch
  session from the whole run's parasitics and the ``func`` constraints,
  not by a committed script.
* The cone of ``clipped`` was copied whole; no attempt was made to share
  the released subtractors.
