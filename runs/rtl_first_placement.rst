.. ============================================================================
.. rtl_first_placement.rst
.. First placements of the Charoite-CIC RTL at SS
.. ============================================================================

=====================================
First placements of the RTL at SS
=====================================

1 Design
========

These runs took the committed RTL through synthesis, the floorplan, the
power grid, scan insertion, bit-slice placement, global placement, scan
stitching and timing repair at placement. Timing is at SS (0.63 V, 100 C)
with ideal clocks, the uncertainties and 5 % derates of the func and
scan_shift constraints, and estimated wires. ``rtl-1`` to ``rtl-5`` in
``runs.csv`` follow the RTL and the flow as both settled; this record
describes ``rtl-5``, the build that ``make place`` leaves, which carries the
power grid of ``runs/power_grid.rst`` and the synthesis margin of
``runs/synthesis_margin.rst``.

2 Synthesis
===========

Flat synthesis gave 59,091 cells, 7 of them SRAMs, with 14,192 flops. Two
kinds of cell make up a third of the netlist and come from the flops rather
than the function. 12,717 inverters stand mostly behind flop outputs,
because the only flops with a scan twin drive QN alone and every register
must hold its RTL value. 6,765 AO32 cells are mostly the hold multiplexers
of registers with an enable, since the library has no enable flop; clock
gates on the wide enabled registers would remove them. The table below
compares the cells of each unit, counted in a second synthesis that keeps
the units' modules, with the planned counts.

.. list-table:: Cells by unit
   :header-rows: 1
   :widths: 40 16 16 16

   * - Unit (modules)
     - Planned
     - Synthesized
     - Area (um2)
   * - stream and ring control (cic_stream_in, cic_ring, cic_canceller, cic_stream_out)
     - 3,500
     - 5,922
     - 1,012.3
   * - CRS generator (cic_crs_gen)
     - 1,500
     - 2,211
     - 354.4
   * - estimator (cic_estimator with its lanes and ROMs)
     - 21,000
     - 21,558
     - 3,043.2
   * - resampler (cic_resampler with its lanes)
     - 22,000
     - 24,665
     - 3,757.1
   * - registers and sequencer (cic_regs, cic_sequencer)
     - 4,000
     - 1,724
     - 246.5
   * - SRAM wrappers, without the macros
     -
     - 4,288
     - 717.7
   * - top level
     -
     - 167
     - 20.4
   * - total
     - 52,000
     - 60,535
     - 9,151.6

Kept module borders cost 1,451 cells over the flat netlist, which the
layout uses.

3 Floorplan
===========

The core is sized from the flat netlist at 54 % utilization, counting the
cells at their LEF sizes and the SRAMs. The table below gives the
derivation.

.. list-table:: Core outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - standard cell area (59,084 instances)
     - 9,117.9 um2
   * - SRAM area (6 x 16.72 x 84.0 + 33.25 x 46.8)
     - 9,983.0 um2
   * - core area at 54 %
     - 35,372.1 um2
   * - width and height at 3:1
     - 325.8 x 108.6 um
   * - rows of 0.27 um, a count of 4 mod 8
     - 404 rows, 109.08 um
   * - sites of 0.054 um
     - 6,032 sites, 325.728 um
   * - core, from (1.08, 1.08) um
     - 325.728 x 109.080 um
   * - die
     - 327.888 x 111.240 um
   * - utilization of the synthesized netlist
     - 53.8 %

The row count puts the core's north edge on the M4 track grid, so the pins
of the SRAMs, flush with that edge, land on tracks. The SRAM zones keep
their widths (macro and 1 um keep-outs); the logic zones share the rest of
the width, 151.16 um against the planned 145.8 um, so each is 3.7 % wider
than planned (control 20.73, estimator 43.54, resampler 68.43, stream
18.45 um). Ring pairs A and B keep 51.44 and 50.44 um.

4 Placement results
===================

The placement meets setup in both modes. The table below gives the slack by
mode and clock.

.. list-table:: Slack at placement, ``rtl-5`` (ps)
   :header-rows: 1
   :widths: 22 18 16 16 14 14

   * - Mode
     - Clock
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - core_clk
     - +19.0
     - 0
     - +2.5
     - 0
   * - func
     - axi_clk
     - +406.9
     - 0
     - -15.6
     - -15.6
   * - scan_shift
     - core_clk
     - +5,522.3
     - 0
     - +2.5
     - 0
   * - scan_shift
     - axi_clk
     - +6,166.3
     - 0
     - -15.6
     - -15.6

The one hold miss runs from ``core_rst_n`` into ``u_regs.axi_core_reset``
on axi_clk, with no input delay at the minimum and the 28 ps of hold
uncertainty between the clocks; hold is repaired once the clock tree
exists. Repair left 3.6 % of the logic cells as SLVT (2,254 of 62,923), and
the layout holds 20,546 um2 with the SRAMs, 57.8 % of the core. The routing
estimate routes: its most crowded gcell, at (290.7, 98.0) um in the ring
pair B bay beside the address and control pins of ``u_ring_bank2`` and
``u_ring_bank3``, asks for 111 % of what detailed routing fills with ease.
The 16 scan chains hold 936 or 937 flops each on core_clk and 142 on
axi_clk, and the scan enable reaches its pins through 790 buffers in 14
levels. The drop estimate gives 1.71 % on VDD.

The unit picture (``make pictures``, ``build/place/units.png``) colours the
cells by unit. The estimator fills the west third round the delay-profile
RAM; the CRS generator sits at the north of the resampler bay, between the
two readers of its pilot bits; the resampler fills its bay and spreads
along the south edge from the estimator bay to ring pair A; stream and ring
control fill the stream bay and ring pair A. The control zone (10 %) and
ring pair B (13 %) are the emptiest, so the core has room for the clock
tree and hold buffers there.

5 What limits timing
====================

Of the 208 core_clk endpoints within 60 ps of the clock, every one lies in
the estimator or the resampler, as the table below shows.

.. list-table:: core_clk endpoints near the clock, func at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Under 60 ps
     - Under 30 ps
   * - estimator MAC lanes
     - 95
     - 11
   * - estimator, other
     - 2
     - 0
   * - resampler lanes
     - 87
     - 13
   * - resampler, other
     - 24
     - 0

The worst path of each unit, from ``build/place/reports/func_units.rpt``,
is listed below.

.. list-table:: Worst setup path by unit, func at SS (ps)
   :header-rows: 1
   :widths: 16 42 42 10

   * - Unit
     - Start
     - End
     - Slack
   * - resampler
     - ``u_resampler.g_lane[2].u_lane.kernel_re[7]``
     - ``u_resampler.g_lane[2].u_lane.product_re_high[12]``
     - +19.0
   * - estimator
     - ``u_estimator.operand_re[0][0]``
     - ``u_estimator.u_lane0.real_sin[18]``
     - +19.4
   * - stream output
     - ``out_ready`` (port)
     - ``u_stream_out.entry_count[2]``
     - +72.7
   * - stream input
     - ``u_stream_in.next_word[3]``
     - ``u_stream_in.in_ready``
     - +94.7
   * - registers (core_clk)
     - ``u_regs.request_address[2]``
     - ``u_regs.core_data[1]``
     - +106.8
   * - sequencer
     - ``u_stream_in.queue_head[1]``
     - ``u_sequencer.slot_hold[3]``
     - +108.1
   * - canceller
     - ``u_resampler.out_lane[3]``
     - ``u_canceller.even_re[3]``
     - +115.8
   * - SRAM wrappers
     - ``u_estimator.state[0]``
     - ``u_delay_profile.macro_address[3]``
     - +129.3
   * - CRS generator
     - ``u_crs_gen.symbol_factor[7]``
     - ``u_crs_gen.x2_cell1[28]``
     - +140.2
   * - ring control
     - ``u_canceller.queue_issue[1]``
     - ``u_ring.cancel_pipe[0]``
     - +296.8

Only the lane multiplies come near the clock; the other units keep 70 ps or
more, on control paths through one or two units rather than long wires.
Both lane kinds are one-stage products whose multiplier operand is recoded
and then fans out wide before the adder tree.

* In the estimator lanes the twiddle ROM's register (or the operand
  register) feeds the recoding of the multiplier, whose selects fan out to
  19 to 23 partial products, so about 300 ps pass before the first
  partial-product gate; seven adder cells and the final carry take the
  rest. A ROM that holds its twiddles already recoded, or a register behind
  the recoding (about 20 flops a lane), would take some 130 ps off.
* The resampler lanes (``kernel_re`` and ``kernel_im`` into
  ``product_re_high`` and ``product_im_low``) have the same shape with the
  kernel coefficient in place of the twiddle. The kernel changes only at a
  configuration copy, so it too can be stored recoded.

Two more forms showed on ``rtl-4`` and left the near paths with the
synthesis margin. Both are cheap to take off the clock for good.

* ``u_estimator.rotation_six`` is six times ``rot_step``, built as a ripple
  of 12 full adders behind a register with 13 loads (740 ps). ``rot_step``
  changes only at a configuration copy, so the product can be a register
  loaded at the copy.
* ``u_resampler.rotated_im`` adds the two registered halves of the rotation
  product and rounds, a 30-bit add that synthesis built as a ripple where
  it had slack. A register between the sum and the rounding, or an
  explicit fast adder, leaves it off the list.

6 Not checked
=============

These figures have no clock tree, no routed parasitics and no hold repair.
At sign-off the clock tree's skew and the routed wires will take part of
the 19 ps that the lane multiplies keep. The SRAMs are timed by their
typical view with a 10 % derate.
