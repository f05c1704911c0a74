.. ============================================================================
.. lp_base.rst
.. Layout and sign-off of the low-power base
.. ============================================================================

====================================
The low-power base (release 1.3)
====================================

1 Design
========

The base is release 1.1's function, from the patched copy that ``make
eco1-source`` writes, with the base's RTL patch (``lp_base/rtl.patch``):
each SRAM wrapper clocks its macro through a gate enabled by the registered
request, and the resampler clocks its item pipeline, twiddle lookup, tone
window and lanes through a gate enabled by ``busy | reset``. It was
synthesized on release 1.0's script and constraints and laid out anew in
release 1.0's slot by release 1.0's stage scripts with the base's settings
(``lp_base/settings.tcl``). The first attempt with spare cells, ``lp-a1``,
met every target, so it is the layout of release 1.3 (final DEF SHA-256
``a504d64f...f06ba36a``, built by ``make lp-final`` at four threads).

The layout changed four things against release 1.0's flow, each from the
specification's section on the base:

* 27 groups of spare cells, placed at the start of repair, after the scan
  chains are stitched (``lp_base/spare_cells.tcl``);
* the gate of each SRAM hung on the SRAM's tap in place of the macro's clock
  pin, moved beside the pin and sized to ``ICGx4``;
* 110 ps in place of 80 ps for the cells between an SRAM's tap and its pin,
  since the gate now stands among them;
* the spare flip-flops clocked from the ``core_clk`` tree.

2 Trial without spare cells
===========================

A trial (``lp-trial``) ran the base's synthesized netlist from the stitched
stage to global routing without spare cells, to judge the gated SRAM
clocks. Placement met setup at SS with 40.2 ps. The clock tree then could
not give the SRAMs their lead: with every tap moved up to the clock port,
the least lead at FF was 0.6 ps against the 36 ps that the flow asks for.
The timer's path to ``u_ring_bank3.u_macro/clk`` showed the cause::

    core_clk (in)                          16.33   slew 50.1
    sram_clock_tap_412016/Y  BUFx12        51.17
    sram_clock_pin_412015/Y  BUFx12       124.42
    u_ring_bank3.u_gate_macro.u_icg/GCLK  192.58   slew 140.9  load 25.2 fF   (ICGx1, FF)
    u_ring_bank3.u_gate_macro.u_icg/GCLK 1298.55   slew 307.8                 (ICGx1, SS)

The wrapper's ``ICGx1`` drives the macro's 25 fF clock pin with a slew of
308 ps at SS and takes 134 ps, against about 50 ps for a ``BUFx12``. The
taps moved to the port also loaded the port's net, whose slew rose to 93
ps at SS, and the mean register arrival rose from 303.7 ps (release 1.0)
to 338.7 ps. The layout now sizes each SRAM gate to ``ICGx4``
(``clock_sram_gate_cell``). With that change alone, the tree of the same
trial gave leads of 37.8 to 61.7 ps at FF and a mean register arrival of
322.9 ps at SS, and global routing met setup with 21.1 ps and hold with
10.6 ps.

.. list-table:: The trial's clock tree before and after the gate sizing
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ICGx1``
     - ``ICGx4``
   * - Least SRAM lead at FF, flow estimate
     - 0.6 ps
     - 37.8 ps
   * - Taps at the clock port
     - 5 of 7
     - 3 of 7
   * - Mean ``core_clk`` register arrival at SS
     - 338.7 ps
     - 322.9 ps

3 Attempt lp-a1
===============

The attempt ran every stage of the base's flow with the spare cells and the
sized SRAM gates, at four threads. It was judged after placement, after the
clock tree and at global routing, and routed with timing met at each. The
table gives the flow's own figures at each stage, and the sign-off run's
last.

.. list-table:: Stages of lp-a1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
   * - Placed, with spares
     - +50.2 ps
     -
     - 27 groups, 378 spare cells
   * - Clock tree and repair
     - +31.2 ps
     - +10.0 ps
     - SRAM leads 36.9 to 55.4 ps at FF
   * - Global route
     - +36.2 ps
     - +11.6 ps
     - no overflow
   * - Routed, flow extraction
     - +33.4 ps
     - +10.4 ps
     - 0 router markers
   * - Sign-off run ``lp-record``
     - +41.5 ps
     - +9.1 ps
     - 68,020 cells, 59.4 % utilization

The clock tree took the 54 spare flip-flops as sinks (14,106 in all). Three
SRAM taps moved up to the clock port and four stayed on the tree. The
project's clock check on the final DEF found the ``core_clk`` registers
within 21.6 ps of each other at SS, the latest at 313.7 ps and the least
SRAM lead 34.9 ps at FF, against 40, 350 and 30 ps.

4 Sign-off
==========

The whole run with ``--record`` on ``lp-a1`` (run ``lp-record``, about 55 minutes
at four jobs, at commit ``53dfc1c`` with the base's records uncommitted)
ended with::

    SIGNOFF PASS charoite_cic_lp: 30 passed; not applicable: antenna, levels, faults, record

The figures below come from it.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
         total: 22.59 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
         drop/VDD: 0.303 % (at most 2), drop/VSS: 0.34686 % (at most 2)
   PASS  goals
         power_mw: 22.587 (at most 28)
   figures: power_mw=22.587 setup_slack_ns=0.041508 hold_slack_ns=0.00907

``make lp-signoff`` on a clean checkout of commit ``07477b0`` (run
``lp-signoff``, 3,952 s at four threads) rebuilt release 1.0's final DEF
unchanged and the base's with the same SHA-256 as here, passed the
project's own checks and ended with ``SIGNOFF PASS charoite_cic_lp: 30
passed; not applicable: lock, antenna, levels, faults``, the record check
within 2 % of the recorded figures. The release
run ``signoff run signoff/charoite_cic_lp.toml --release`` on the same
layout in the working checkout (run ``lp-release``, started at
``12b9a73``) compared the lock and ended with ``SIGNOFF PASS charoite_cic_lp: 31 passed; not applicable: antenna, levels, faults``.

Mutants were drawn on the base's RTL by ``make lp-function`` (run
``lp-function``, 90 % of all and 95 % of control mutants caught). The four
survivors (16, 17, 28 and 107) lie in the estimator, the canceller and the
sequencer, are the same as release 1.0's argued ones, and none lies in the
base's gates. The gates' broken copies of the clock gate tests are refused.

The project's own checks (``make lp-checks``) passed on the same layout:
floorplan on the routed database before fill, clocks, sites (0 of 1,744
registers off their sites), views (0.01 ps less safe at most) and the
refused broken views, four-state on RTL and netlist, scan shift through
all 16 chains, the abstract equal to release 1.0's with a moved pin
refused, the port traces of all 12 testbench runs equal to release 1.1's
with a changed trace refused, and the clock gate tests (19 of 19).

5 Power
=======

The tables come from ``lp_base/power_split.py`` (``make lp-power``) on the
sign-off runs of release 1.1 and of the base, each on the same workload and
window (``runs/lp_power_1.1.rpt`` and ``runs/lp_power_base.rpt``). Release
1.1's run is its release run on layout ``eco1``, whose power equals that of
``eco1-signoff``. Both include the 10.0 mW that the analysis adds to the
SRAMs. All figures are estimates, since the SRAM views are typical-only,
and the SRAM part of the saving rests on the views, which charge the clock
energy on every edge that reaches the pin. A compiled SRAM draws far less
with its enable low.

.. list-table:: Power by group (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.1
     - Base
     - Change
   * - SRAMs (views and added figures)
     - 29.76
     - 12.11
     - -17.65
   * - Sequential
     - 6.09
     - 4.68
     - -1.41
   * - Combinational
     - 3.15
     - 3.22
     - +0.07
   * - Clock
     - 3.01
     - 2.58
     - -0.43
   * - Total
     - 42.01
     - 22.59
     - -19.42

.. list-table:: Logic power by unit (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 1.1
     - Base
     - Change
   * - estimator
     - 4.19
     - 4.26
     - +0.07
   * - clock tree
     - 2.99
     - 2.55
     - -0.44
   * - resampler
     - 3.11
     - 1.64
     - -1.47
   * - stream, ring and canceller
     - 0.79
     - 0.79
     - 0.00
   * - registers and sequencer
     - 0.49
     - 0.49
     - 0.00
   * - SRAM wrappers
     - 0.40
     - 0.40
     - 0.00
   * - CRS generator
     - 0.13
     - 0.13
     - 0.00
   * - spare cells
     -
     - 0.07
     - +0.07
   * - not assigned
     - 0.16
     - 0.14
     - -0.02

.. list-table:: Power by SRAM (mW, with the added figure)
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - SRAM
     - Duty
     - 1.1
     - Base
     - Change
   * - ``u_ring_bank0`` to ``3``, each
     - 1.52 to 1.53 %
     - 4.32
     - 1.67
     - -2.65
   * - ``u_tone_ant0``, ``u_tone_ant1``, each
     - 2.13 %
     - 4.32
     - 1.69
     - -2.63
   * - ``u_delay_profile``
     - 33.4 %
     - 3.84
     - 2.05
     - -1.79

Each measure saved about what the specification expected. The SRAM gates
saved 17.65 mW (17.65 expected). The resampler's gate saved 1.47 mW in the
unit and 0.44 mW in the tree (2.2 mW expected), less than expected because
the unit's share was taken from its registers alone, while its gates keep
their switching. The spare flip-flops, clocked from the tree, cost 0.07 mW.

6 Worst paths
=============

``make lp-paths`` times the final layout on the sign-off run's parasitics.
The worst setup paths at SS run from the cell-ID registers into the
estimator's tone shifts (+41.5 ps, 15 stages), then through the
resampler's and estimator's multipliers (+54.8 ps and more). The worst hold
paths at FF are the AXI address port (+9.1 ps) and short scan hops between
registers of one leaf (+9.3 ps and more). The worst crossing from
``core_clk`` to ``axi_clk`` has +262.3 ps. The enables of the base's gates
are far from binding:

.. list-table:: Gate enable slack (ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Enable
     - Setup at SS
     - Hold at FF
   * - ``u_gate_macro`` of the seven SRAMs
     - +534.8 to +624.2
     - +118.9 to +140.6
   * - ``u_resampler.u_gate_datapath``
     - +380.1
     - +161.1

7 Threshold mix by unit
=======================

The final layout has no SLVT cell (limit 28 %). The LVT share by unit
comes from ``make lp-picture``, without fill and taps.

.. list-table:: Threshold mix of lp-a1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - LVT
     - SLVT
   * - estimator
     - 21,557
     - 30.7 %
     - 0
   * - resampler
     - 26,673
     - 24.2 %
     - 0
   * - CRS generator
     - 3,162
     - 3.6 %
     - 0
   * - registers and sequencer
     - 2,609
     - 17.5 %
     - 0
   * - stream, ring and canceller
     - 9,287
     - 7.8 %
     - 0
   * - SRAM wrappers
     - 1,846
     - 14.1 %
     - 0
   * - bit-slice registers
     - 1,744
     - 0.1 %
     - 0
   * - clock and port buffers
     - 764
     - 52.5 %
     - 0
   * - spare cells
     - 378
     - 100 %
     - 0
   * - total
     - 68,020
     - 22.7 %
     - 0

8 Spare cells
=============

27 groups of 13 cells and a tie cell stand on the 36 um grid, eight of
them moved beside an SRAM's keep-out by 1.6 to 17 um. The farthest site of
the core lies 41.4 um of wire from a group, in the resampler's north-east
corner, where the group of that grid point had to stand east of the second
tone SRAM. The specification's 36 um holds inside the grid but not at that
corner. The 378 cells and their places are listed in
``runs/lp_spare_cells.tsv`` (``make lp-spares``). Their leakage at TT is
0.40 uW (0.04 % of the block's), and the clock pins of the 54 spare
flip-flops draw most of their 0.07 mW.

.. image:: charoite_cic_lp_final.png
   :width: 640

The picture shows the final layout by unit as in the README, with the spare
groups in white.

9 Left unchecked
================

* Only one attempt with spare cells was made, since it met every target,
  so the margin against another placement seed or thread count is not
  known. The layout repeats exactly at four threads.
* The power figure and its saving rest on the SRAMs' typical views and on
  the workload of the testbench.
* The reset term of the resampler's gate enable cannot be seen at the
  ports: with ``busy`` alone, every port trace equals release 1.1's, so
  only the gate check of the clock gate tests covers it.
* No ECO has used a spare cell yet, so the procedure of the
  specification's section 13.7 is untried.
