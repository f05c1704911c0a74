.. ============================================================================
.. grade_1200.rst
.. Layout and sign-off of the 1,200 MHz grade
.. ============================================================================

=====================================
The 1,200 MHz grade (release 1.2)
=====================================

1 Design
========

The grade is release 1.1's function, from the patched copy that ``make
eco1-source`` writes, synthesized for a ``core_clk`` of 833 ps and laid out
anew in release 1.0's slot by release 1.0's stage scripts with the grade's
settings (``grade_1200/settings.tcl``) and constraints
(``constraints/func_1200.sdc``). No RTL was changed. The first attempt,
``g1200-a1``, met every timing target of the grade, so it is the layout of
release 1.2 (final DEF SHA-256 ``5138056c...a696f5dc``, built by ``make
g1200-final`` at four threads from commit ``6571f05``). Its layout stages
ran twice, before and after the insertion target of the clock check moved
from 292 to 291 ps in the grade's settings, and gave the same final DEF.

The attempt changed four things against release 1.0's flow, each from the
specification's section on the grade:

* synthesis on the grade's constraints, so for 833 ps;
* a setup margin of 15 ps in the repair at placement, which routing takes
  back;
* both clock trees of SLVT ``BUFx12`` cells, with 65 ps for the two buffers
  of an SRAM tap;
* a setup margin of 5 ps in the ECO stage on extracted wires.

2 Attempt g1200-a1 by stage
===========================

Each stage was judged before the next was run. The table below gives the
flow's own timing of each, in ``func`` with setup at SS and hold at FF,
from the stage reports in ``build/g1200/place/reports``. Placement is
timed with ideal clocks and the later stages with the built tree.

.. list-table:: Timing and cells by stage (``g1200-a1``)
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - LVT
     - SLVT
   * - synthesis (its own estimate)
     - +2
     -
     - 65,160
     - 30.0 %
     - 0
   * - placement, repaired
     - +51.0
     - +11.9 (SS)
     - 74,751
     - 43.4 %
     - 0
   * - clock tree, before repair
     - +30.3
     - -31.0
     -
     -
     -
   * - clock tree, repaired
     - +31.3
     - +10.0
     - 71,254
     - 38.7 %
     - 0.8 %
   * - global route, first
     - +21.0
     - -3.4
     -
     -
     -
   * - global route, repaired
     - +21.0
     - +10.0
     - 72,859
     - 37.8 %
     - 0.7 %
   * - detailed route and ECO stage, extracted
     - +38.6
     - +7.3
     - 72,859
     - 37.8 %
     - 0.7 %
   * - sign-off timing (run ``g1200-record``)
     - +45.3
     - +7.7
     - 72,859
     - 37.8 %
     - 0.7 %

Global routing had no overflow, detailed routing left 0 markers, and the
ECO stage found nothing to mend. The placement count holds the cells that
repair later removed again, and the tree's own buffers came after it. The
layout takes 61 % of the core (``final_area.rpt``), against 59 % for
release 1.0.

3 Worst paths
=============

``make g1200-paths`` runs ``scripts/worst_paths.tcl`` on the final DEF with
the parasitics of the sign-off run ``g1200-record`` (section 7), setup at
SS and hold at FF. All ten
worst setup paths run from a kernel, twiddle or pending register through a
multiplier or a pilot select, as in release 1.0, and lie between +45.3 and
+52.2 ps. Wires take under 2 % of them. Eight of the ten worst hold paths
run from input ports on ``axi_clk`` into ``u_regs`` (+7.7 to +11.0 ps) and
two are scan hops in the canceller, as in release 1.0.

.. code-block:: text

     slack  from          -> to              launch  capt  first  cells  wires stg  fan  cause
      45.3  u_resampler   -> u_resampler       247   212   84.5  620.6    5.6  21   24  logic depth
            u_resampler.g_lane[2].u_lane.kernel_re[2]$_DFF_P_/QN -> u_resampler.g_lane[2].u_lane.product_re_low[22]$_DFF_P_/D
       7.7  port          -> u_regs              0   150  132.0   37.3    3.8   3    1  port budget
            s_axi_awaddr[6] -> u_regs.aw_address[6]$_DFFE_PP_/D

The known risks and the clock crossings all keep a margin, as the table
below gives. The write bus, which the specification planned for a 20 ps
margin (design review case GR-4), has +116.1 ps. The crossings, which the
specification gives 783 ps (GR-2), have +52.7 ps from ``axi_clk`` to
``core_clk`` and +202.4 ps the other way.

.. list-table:: Known risks and crossings (``g1200-record`` parasitics)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Setup SS (ps)
     - Hold FF (ps)
     - Release 1.0 setup and hold (ps)
   * - SRAM write bus into the wrappers
     - +116.1
     - +22.1
     - +89.8, +24.1
   * - wrapper registers to SRAM
     - +365.2
     - +25.8
     - +523.7, +19.1
   * - SRAM read to wrapper registers
     - +572.5
     - +124.7
     - +720.5, +114.9
   * - SRAM read bus out of the wrappers
     - +356.4
     - +35.0
     - +502.0, +21.9
   * - tone window to resampler lanes
     - +349.1
     - +63.2
     - +573.2, +60.3
   * - ring read to canceller
     - +145.9
     - +42.4
     - +276.0, +49.6
   * - ``core_clk`` to ``axi_clk``
     - +202.4
     - +28.6
     - not reported
   * - ``axi_clk`` to ``core_clk``
     - +52.7
     - +23.6
     - not reported

The table below gives the worst slack at the ten worst setup and hold ends
of release 1.0 (``route-3``, ``runs/worst_paths.rst``) in both layouts,
each at its own period. Every setup end gained 25 to 43 ps although the
period is 167 ps shorter.

.. list-table:: Release 1.0's worst ends, before and after (ps)
   :header-rows: 1
   :widths: 64 18 18

   * - End
     - 1.0 at 1,000 ps
     - Grade at 833 ps
   * - ``g_lane[0].u_lane.product_im_low[18]``
     - +32.5
     - +63.6
   * - ``g_lane[0].u_lane.product_im_high[19]``
     - +32.8
     - +73.2
   * - ``g_lane[1].u_lane.product_im_low[21]``
     - +33.0
     - +74.4
   * - ``u_estimator.u_lane0.imag_sin[28]``
     - +33.5
     - +62.1
   * - ``u_estimator.u_lane3.real_sin[26]``
     - +33.7
     - +61.8
   * - ``g_lane[1].u_lane.product_im_low[22]``
     - +33.8
     - +71.9
   * - ``g_lane[0].u_lane.product_im_high[20]``
     - +34.1
     - +76.6
   * - ``g_lane[3].u_lane.product_im_low[18]``
     - +34.6
     - +67.4
   * - ``rotate_re_low[19]``
     - +36.3
     - +66.3
   * - ``u_estimator.u_lane0.imag_sin[26]``
     - +36.5
     - +64.1
   * - hold ``u_regs.w_data[9]``
     - +7.4
     - +22.6
   * - hold ``u_regs.w_data[18]``
     - +9.6
     - +12.9
   * - hold ``u_regs.ar_address[8]``
     - +9.6
     - +13.0
   * - hold ``u_estimator.operand_re[2][3]`` (scan input)
     - +10.3
     - +48.7
   * - hold ``u_stream_in.g_entry[2].entry[29]`` (scan input)
     - +10.4
     - +13.2
   * - hold ``u_stream_out.out_data[56]`` (scan input)
     - +10.4
     - +20.2
   * - hold ``u_regs.ar_address[5]``
     - +10.5
     - +12.7
   * - hold ``u_regs.w_data[5]``
     - +10.7
     - +29.7
   * - hold ``u_stream_out.out_data[60]`` (scan input)
     - +10.7
     - +18.2
   * - hold ``u_stream_out.g_entry[1].entry[104]`` (scan input)
     - +10.8
     - +21.7

Names without a unit are under ``u_resampler``. The multiplier paths of
release 1.0 held 818 ps of cells, five of them RVT cells of 319 ps. In the
grade the worst path holds 620.6 ps of cells, since synthesis at 833 ps
built shorter adder trees and half of the estimator's and two fifths of the
resampler's cells are LVT (section 5). The tree's launch clock is still
read 31 to 36 ps later than the capture clock on these paths, so useful
skew at the product registers (specification section 12.4, design review
case GR-1) stays in reserve and was not used.

4 Clock trees
=============

``scripts/check_clocks.tcl`` on the final layout, with the grade's limits:

.. code-block:: text

   ss  core_clk  14052 registers    238.8 to   267.1 ps, mean   251.6, skew  28.2
   ss  axi_clk     142 registers    254.8 to   259.3 ps, mean   257.0, skew   4.5
   ff  core_clk  14052 registers    148.5 to   167.7 ps, mean   155.6, skew  19.2
   check register_skew          PASS  core_clk 28.2, axi_clk 4.5 ps at SS (limit 33.0)
   check insertion              PASS  latest register 267.1 ps at SS (limit 291)
   check sram_lead              PASS  7 SRAMs, least lead 39.9 ps at FF (limit 30), 66.1 to 98.8 ps at SS

The SLVT tree reaches its latest register 39 ps sooner than release 1.0's
LVT tree (306.1 ps). Four SRAM taps moved up the tree and two of them to
the root, and one got a delay buffer, until each lead at FF was 36 ps or
more (design review case GR-5). ``axi_clk`` took ten delay buffers to
reach ``core_clk``'s mean.

5 Threshold mix by unit
=======================

``make g1200-picture`` labels each cell with its unit, as the picture
``runs/charoite_cic_1200_final.png`` colours it, and counts its threshold
flavour. Fill, decap and taps are left out.

.. code-block:: text

   unit                     cells       L       R      SL    L %   SL %
   estimator                24430   12622   11712      96   51.7    0.4
   resampler                29122   12269   16754      99   42.1    0.3
   crs_generator             3417     315    3101       1    9.2    0.0
   registers                 2649     678    1970       1   25.6    0.0
   stream_ring_canceller     9078    1214    7678     186   13.4    2.0
   sram_wrappers             1901     260    1519     122   13.7    6.4
   bitslice_registers        1744       0    1744       0    0.0    0.0
   clock_and_port_buffers     518     210     269      39   40.5    7.5
   total                    72859   27568   44747     544   37.8    0.7

The 544 SLVT cells are the two trees' buffers, which the labelling gives to
the units whose registers they drive, and the SRAM taps. Repair took no
SLVT cell for timing, since LVT met every margin. The floorplan check holds
the share at 0.7 % against 28 %.

6 Own checks
============

``make g1200-checks`` on the final layout passed every item: the floorplan
check on the routed database before fill (outline, 60.9 % utilization, zones,
0.7 % SLVT, macros, keep-outs, pins, supplies, taps, 0 of 1,744 bit-slice
registers off site, 16 chains of 936 to 937 and 142 flops, scan enable
tree), the clock check above, the site check on the final DEF, the views
check (590 arcs at each corner, at most 0.01 ps less safe than flat timing)
and its refusal of the damaged views, the four-state run on the RTL and on
the final netlist, the scan shift simulation through all 16 chains, and the
comparison of the grade's abstract with release 1.0's. That comparison
found every line outside the obstructions equal and the SLVT implant layers
added to the obstructions, and refused a copy with ``out_valid`` moved by
2 um.

7 Sign-off run
==============

The whole sign-off run of ``signoff/charoite_cic_1200.toml`` with
``--record`` (run ``g1200-record``, 51 minutes at four jobs, in the working
checkout at commit ``a65e88c``) passed every
check and wrote the grade's rows of ``runs/signoff.csv``. The frozen check
held the ports, pins, pin order and outline to release 1.0's final DEF
(SHA-256 ``a7e51119...0e575f8d``). Excerpts:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 203 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  clocks       16 of 16 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 2282 s
   PASS  gatesim      24 of 24 items passed, 2710 s
   PASS  drc          3 of 3 items passed, 2857 s
   PASS  mutants      2 of 2 items passed, 3081 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_drain_cycles=27618 bench_cycles=4.416e+05 synth_cells=65153 die_area_um2=36474
            core_area_um2=35530 cell_area_um2=11514 wire_length_um=5.3145e+05 power_mw=51.426 period_ns=0.833
            setup_slack_ns=0.045305 hold_slack_ns=0.007659 timed_endpoints=73504 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS charoite_cic_1200: 30 passed; not applicable: antenna, levels, faults, record

The clock check's port registers lie within 11.0 ps of their mean at SS
(limit 41.65 ps, 5 % of the period), the clock slew at TT is 29.3 ps, and
the run's clock skew is 25.6 ps. The rule deck ran on 80 of the die's 396
windows, as for the earlier releases, and found no marker beyond the 14
rules that stock blocks break. Mutants caught 27 of 30 and 19 of 20, with
release 1.0's survivors 16, 17, 28 and 107, which ``tb/README.rst`` argues.

``make g1200-signoff`` then ran on a clean checkout of commit ``19ede77``
with an empty build folder (run ``g1200-signoff``, 4,717 s at four
threads, beside a CI run for part of it). It rebuilt release 1.0 with its
final DEF unchanged (``a7e51119...0e575f8d``) and the grade with the final
DEF of ``g1200-a1`` (``5138056c...a696f5dc``), passed the own checks of
section 6, and ended its sign-off run as below, with the record check
comparing its figures to the rows written by ``g1200-record``. The release
run on the same layout in the working checkout (run ``g1200-release``)
compared the lock.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS charoite_cic_1200: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS charoite_cic_1200: 31 passed; not applicable: antenna, levels, faults

8 Power and IR drop
===================

The table below gives the power of the workload run at TT from the grade's
sign-off run beside that of release 1.1's release run (``runs/eco1.rst``).
Both rest on the SRAMs' typical-only views and are estimates.

.. list-table:: Power on the workload (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - 1.1 at 1.0 GHz
     - Grade at 1.2 GHz
     - Ratio
   * - SRAMs
     - 29.76
     - 35.57
     - 1.20
   * - sequential
     - 6.09
     - 7.30
     - 1.20
   * - clock
     - 3.01
     - 3.89
     - 1.29
   * - combinational
     - 3.15
     - 4.66
     - 1.48
   * - leakage
     - 0.93
     - 0.97
     - 1.05
   * - total
     - 42.01
     - 51.43
     - 1.22

The specification expected about 52 mW. Leakage rose by 5 % only, against
the 1.5 mW expected, since the LVT share rose from 17 to 38 % while most
cells stayed RVT. The combinational part rose most, from the extra cells of
synthesis at 833 ps and the hold buffers. The IR analysis loaded each
256x128 SRAM with 5.16 mW (1.8 mW of it added by the limits) and the 64x256
with 4.59 mW (1.2 mW added), 35.6 mW in all (design review case GR-3). The
drop was 0.68 % on VDD, at ``clkbuf_leaf_5_core_clk`` (224.37, 74.25) um,
and 0.88 % on VSS, at ``clkbuf_leaf_4_core_clk`` (207.036, 42.66) um,
against 0.46 % and 0.65 % for release 1.1 and a limit of 2 %.

9 Not checked
=============

Figures on SRAM paths, SRAM power and the drop rest on the SRAMs'
typical-only views and are estimates. The rule deck ran on sampled windows.
The ``scan_shift`` mode was judged by the sign-off run alone and not
reported by the worst-path script. Useful skew, held in reserve, was not
tried. No second attempt was made, since the first met every target, so
the grade's margin against a different seed or thread count is unknown.
