.. ============================================================================
.. worst_paths.rst
.. Worst paths of the routed layout and the known risks
.. ============================================================================

================================
Worst paths of the routed layout
================================

1 Design
========

``scripts/worst_paths.tcl`` times the final layout in the ``func`` mode,
setup at SS and hold at FF, each corner in an OpenROAD session of its own.
A session reads its corner's views alone, the final DEF (``DEF``), the
parasitics that a sign-off run extracted from the same DEF (``SPEF``) and
the constraints as sign-off reads them. It prints the ten worst paths and
how many of them pass a driver that the parasitics leave unannotated, the
worst path of each known risk, every unannotated driver and the worst path
in full. The figures below are those of the final layout, run ``route-3``,
with the parasitics of route-3's whole sign-off run.

.. code-block:: text

   DEF=build/r3/final/charoite_cic.def SPEF=build/signoff/r3_full/parasitics/SS.spef CORNER=SS openroad -no_splash -no_init -threads 2 -exit scripts/worst_paths.tcl > build/r3/worst/SS.log
   DEF=build/r3/final/charoite_cic.def SPEF=build/signoff/r3_full/parasitics/FF.spef CORNER=FF openroad -no_splash -no_init -threads 2 -exit scripts/worst_paths.tcl > build/r3/worst/FF.log

For each path it gives the units of the start and end point (the instance
prefix, or ``port``), the launch and capture clock latency, the launch
delay (clock to output, an SRAM access included), the cell and wire delay
after it, the stage count, the widest fanout on the path and the cause
that limits it. At a port the launch latency is 0, so the launch delay
holds the clock's mean arrival, from which the port budgets count. The
cause is chosen by the first rule in the table below that fits.

.. list-table:: Cause of a path
   :header-rows: 1
   :widths: 18 12 70

   * - Cause
     - Check
     - Rule
   * - SRAM access
     - setup
     - the path starts at an SRAM
   * - SRAM setup
     - setup
     - the path ends at an SRAM
   * - wire
     - setup
     - wires take 35 % of the data path or more
   * - fanout
     - setup
     - a net drives 16 loads or more and its stage takes 15 % of the data
       path or more
   * - logic depth
     - setup
     - any other setup path
   * - port budget
     - hold
     - the path starts at an input port
   * - SRAM hold
     - hold
     - the path starts or ends at an SRAM
   * - clock skew
     - hold
     - the capture clock arrives 20 ps or more after the launch clock
   * - short path
     - hold
     - any other hold path

The known risks are selected by the registers they join, as the table
below gives. A risk's worst path is the worst that ends at a data pin, since
a scan input joins only stitched neighbours.

.. list-table:: Known risks and their paths
   :header-rows: 1
   :widths: 32 68

   * - Risk
     - Paths
   * - SRAM write bus into the wrappers
     - to the request and address registers of ``u_ring_bank*`` and
       ``u_tone_ant*``
   * - wrapper registers to SRAM
     - to the ring and tone SRAM pins
   * - SRAM read to wrapper registers
     - from the ring and tone SRAMs
   * - SRAM read bus out of the wrappers
     - from the read registers of ``u_ring_bank*`` and ``u_tone_ant*``
   * - tone window to resampler lanes
     - from ``u_resampler.tone_window`` to each ``u_resampler.g_lane``
   * - ring read to canceller
     - from ``u_ring`` and the ring read registers to
       ``u_canceller.ring_word``

Route-3 adds one buffer at every port (the ``buffer_ports`` step), which
route-2 lacked. The table below gives the worst slacks of both runs,
route-2's as its sign-off run read them.

.. list-table:: Worst slacks in ``func`` (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``route-2``
     - ``route-3``
   * - setup at SS
     - +24.5
     - +32.5
   * - hold at FF
     - +8.4
     - +7.4

2 Setup at SS
=============

The worst setup slack of ``route-3`` is +32.5 ps, as in its sign-off run.
All ten worst paths run from a kernel or twiddle register through a
multiplier to a product register. Six lie in the resampler's lanes, one in
its rotation and three in the estimator's lanes, as the table below gives.

.. list-table:: Ten worst setup paths at SS (``route-3``)
   :header-rows: 1
   :widths: 9 42 9 9 9 22

   * - Slack (ps)
     - Start and end
     - Stages
     - Cells (ps)
     - Wires (ps)
     - Cause
   * - +32.5
     - ``g_lane[0].u_lane.kernel_im[2]`` to ``product_im_low[18]``
     - 20
     - 818.2
     - 6.0
     - logic depth
   * - +32.8
     - ``g_lane[0].u_lane.kernel_re[7]`` to ``product_im_high[19]``
     - 19
     - 806.7
     - 5.4
     - logic depth
   * - +33.0
     - ``g_lane[1].u_lane.kernel_re[2]`` to ``product_im_low[21]``
     - 18
     - 789.9
     - 4.8
     - logic depth
   * - +33.5
     - ``u_estimator.u_rom0.twiddle_sin[1]`` to ``u_lane0.imag_sin[28]``
     - 22
     - 811.4
     - 5.6
     - logic depth
   * - +33.7
     - ``u_estimator.u_rom3.twiddle_sin[1]`` to ``u_lane3.real_sin[26]``
     - 19
     - 805.3
     - 5.6
     - logic depth
   * - +33.8
     - ``g_lane[1].u_lane.kernel_re[2]`` to ``product_im_low[22]``
     - 18
     - 799.0
     - 5.0
     - logic depth
   * - +34.1
     - ``g_lane[0].u_lane.kernel_re[7]`` to ``product_im_high[20]``
     - 18
     - 803.8
     - 5.5
     - logic depth
   * - +34.6
     - ``g_lane[3].u_lane.kernel_re[2]`` to ``product_im_low[18]``
     - 16
     - 793.5
     - 3.8
     - logic depth
   * - +36.3
     - ``u_twiddle.twiddle_cos[1]`` to ``rotate_re_low[19]``
     - 15
     - 746.6
     - 2.0
     - logic depth
   * - +36.5
     - ``u_estimator.u_rom0.twiddle_sin[1]`` to ``u_lane0.imag_sin[26]``
     - 22
     - 808.8
     - 5.5
     - logic depth

Names without a unit are under ``u_resampler``. Wires take under 1 % of
these paths. On the worst path the kernel bit passes four cells to an
``INVx2`` that drives 17 loads in 38.9 ps, and the ``AO222x2`` on that
net's 59.6 ps slew takes 86.6 ps. Five full adders take 301.3 ps of the
890.7 ps data path, and five RVT cells take 319.1 ps of it, the
``AO222x2`` among them.

With the 5 % derates the launch clock is read late (283 to 294 ps) and the
capture clock early (244 to 250 ps). The launch clock is thus 38 to 41 ps
later than the capture clock on the resampler's paths and 44 ps later on
the estimator's. Clock reconvergence gives back 24.5 ps of the 38.3 ps on
the worst path, so the clocks cost that path 13.8 ps.

3 Hold at FF
============

The worst hold slack is +7.4 ps, as in the sign-off run. Five of the ten
worst paths run from AXI input ports into ``u_regs`` and five join scan
neighbours in ``core_clk``, as the table below gives.

.. list-table:: Ten worst hold paths at FF (``route-3``)
   :header-rows: 1
   :widths: 12 58 30

   * - Slack (ps)
     - Start and end
     - Cause
   * - +7.4
     - ``s_axi_wdata[9]`` to ``u_regs.w_data[9]``
     - port budget
   * - +9.6
     - ``s_axi_wdata[18]`` to ``u_regs.w_data[18]``
     - port budget
   * - +9.6
     - ``s_axi_araddr[8]`` to ``u_regs.ar_address[8]``
     - port budget
   * - +10.3
     - ``u_estimator.operand_re[0][15]`` to the scan input of
       ``operand_re[2][3]``
     - clock skew
   * - +10.4
     - ``u_stream_in.g_entry[3].entry[26]`` to the scan input of
       ``g_entry[2].entry[29]``
     - clock skew
   * - +10.4
     - ``u_stream_out.g_entry[3].entry[120]`` to the scan input of
       ``out_data[56]``
     - clock skew
   * - +10.5
     - ``s_axi_araddr[5]`` to ``u_regs.ar_address[5]``
     - port budget
   * - +10.7
     - ``s_axi_wdata[5]`` to ``u_regs.w_data[5]``
     - port budget
   * - +10.7
     - ``u_stream_out.g_entry[3].entry[60]`` to the scan input of
       ``out_data[60]``
     - clock skew
   * - +10.8
     - ``u_stream_out.g_entry[2].entry[104]`` to the scan input of
       ``g_entry[1].entry[104]``
     - clock skew

The minimum input delay of 0 counts from the mean arrival of ``axi_clk``
at its registers, 153.0 ps. On the worst path the data then passes the
port's buffer (a ``BUFx3`` of 15.9 ps) and one more cell and reaches
``u_regs.w_data[9]`` at 192.6 ps. That register is clocked at 174.0 ps,
21 ps after the mean, and the hold uncertainty of 8 ps and hold time of
3.3 ps leave 7.4 ps. The other port paths pass one or two cells after the
buffer. Each scan neighbour is a clock to output and a wire, captured 23
to 25 ps after the launch.

4 Known risks
=============

The table below gives the worst path of each risk at both corners. Every
risk has at least 89.8 ps of setup and 19.1 ps of hold slack, against the
layout's worst of 32.5 and 7.4 ps.

.. list-table:: Known risks (``route-3``, func)
   :header-rows: 1
   :widths: 26 10 10 54

   * - Risk
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst paths and cause
   * - SRAM write bus into the wrappers
     - +89.8
     - +24.1
     - Setup from ``u_stream_out.read_word[0]`` to
       ``u_ring_bank2.macro_enable`` in 13 stages with 14.2 ps of wire
       (logic depth). Hold from ``u_estimator.tone_write_data[63]`` into
       ``u_tone_ant1``, captured 28 ps after the launch (clock skew).
   * - wrapper registers to SRAM
     - +523.7
     - +19.1
     - SRAM setup at ``u_ring_bank3``. SRAM hold at ``u_ring_bank0``,
       whose SRAM clock arrives 11 ps before the wrapper's.
   * - SRAM read to wrapper registers
     - +720.5
     - +114.9
     - An SRAM access of 239.8 ps at SS and 196.2 ps at FF.
   * - SRAM read bus out of the wrappers
     - +502.0
     - +21.9
     - Setup from ``u_tone_ant1.read_data[23]`` to
       ``u_resampler.response_im[7]``. Hold from
       ``u_tone_ant0.read_data[97]`` into the resampler, captured 22 ps
       after the launch (clock skew).
   * - tone window to resampler lanes
     - +573.2
     - +60.3
     - Three cells on the worst setup path. Lanes 0 to 3 have +618.5,
       +613.4, +573.2 and +615.0 ps of setup and +61.9, +60.3, +75.2 and
       +61.2 ps of hold.
   * - ring read to canceller
     - +276.0
     - +49.6
     - Setup from the bank select ``u_ring.cancel_pipe_bank[2][0]``, which
       drives 64 loads (fanout). Hold from ``u_ring_bank0.read_data[3]``,
       captured 25 ps after the launch (clock skew).

5 Next for margin
=================

Setup margin is held by the multipliers of the resampler and the
estimator, whose ten worst paths lie within 4 ps of each other. Useful
skew would be tried first, because the launch clock reaches the kernel and
twiddle registers 38 to 44 ps after the capture clock reaches the product
registers, as read with the derates (13.8 ps net of reconvergence on the
worst path). A delay buffer ahead of the leaf buffers of the product
registers, of the kind the tree stage already inserts at the SRAM taps,
would move the capture edge later. The hold slack of the paths that leave
the product registers bounds that delay.

Repair runs with a setup margin of 0, so once every path met without SLVT
it swapped none, and ``route-3`` has 0 % SLVT against a limit of 28 %. An
ECO round with a setup margin of a few tens of ps would swap the RVT cells
of these paths (319.1 ps of the worst) to LVT or SLVT. Buffering the
17-load net after the worst path's kernel bit comes next. A pipeline split
of the multiplier would need an RTL change and a reason under the freeze.

Hold margin is held by the AXI input ports at +7.4 ps and by the scan
neighbours from +10.3 ps. The ECO stage mends only hold ends that miss
5 ps, and all ten clear that. A hold margin above 10.8 ps there
would add delay after the held port buffers and on the scan wires, and the
setup of the AXI inputs would then be read again. Clocking ``u_regs``
closer to the mean arrival of ``axi_clk``, which it trails by 21 ps on the
worst path, would also widen the port paths' margin.

6 Drivers without parasitics
============================

Both sessions find the same 168 drivers whose nets the SPEF does not hold.
They were listed on a rebuild of ``route-3`` from commit ``5dbfe3a`` of
``main``, with the parasitics of a sign-off run of the slack group alone
(``signoff run signoff/charoite_cic.toml --only slack``). That rebuild gives
the same ten worst paths and slacks at both corners as sections 2 and 3.
Every one of these drivers has no load, so no wire was routed for it and the
extractor writes no net. None is a tie cell, a port buffer, a clock net or
a net between abutting cells. The table below gives them by kind, and the
script prints each one with its cell, net and load count after the known
risks.

.. list-table:: Unannotated drivers (``route-3``, SS and FF)
   :header-rows: 1
   :widths: 22 8 34 36

   * - Kind
     - Count
     - Drivers
     - Why the SPEF has no net
   * - Unread AXI inputs
     - 8
     - ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and
       ``s_axi_wdata[31:28]``
     - The slave ignores address bits 1:0, and no register has a field in
       write-data bits 31:28, so the ports feed no cell.
   * - Full-adder carry outputs
     - 144
     - ``CON`` of 140 ``FAx1_ASAP7_75t_R`` and 4 ``FAx1_ASAP7_75t_L`` cells
       (``_064994_`` to ``_109009_``)
     - The inverted carry is not read, so the net holds its driver alone.
   * - Scan-out placeholders
     - 16
     - ``Y`` of the ``BUFx2_ASAP7_75t_L`` cells ``_109369_`` to
       ``_109384_``
     - Synthesis drives each ``scan_out`` port from a tie-low cell through
       one of these buffers. Scan stitching gives the port a net of its own
       and leaves the buffer's output with no net.

No path of sections 2 and 3 passes one of these drivers. The script counts
the paths of its ten worst that do, and reads 0 at SS and at FF. Run once
with the carry output ``_094836_/CON`` of the worst setup path added to its
list of unannotated drivers, it counted 1, so the count can fail. The ports
and the placeholder buffers lie on no timed path. A carry output is timed,
because the Liberty model of ``FAx1`` derives the sum ``SN`` from ``CON``,
and the timer then reads its net without a wire, as the layout has none.
The worst path through any of the 144 carry outputs has 127.1 ps of setup
slack at SS and 49.1 ps of hold slack at FF, as read from the slack of the
pins, against the layout's worst of 32.5 and 7.4 ps.

The 16 placeholder buffers are dead cells. They could be removed at scan
stitching together with their tie cells, which would leave timing
unchanged.

7 Not checked
=============

The slack of every path that starts or ends at an SRAM rests on the SRAMs'
typical views and is an estimate. The ``scan_shift`` mode and the TT
corner were not reported. The causes are labels by the rules above and
were read against the full reports of the two worst paths only. The
worst paths of the known risks were not checked against the unannotated
drivers. The hold slack of the paths that leave the product registers,
which bounds useful skew, was not reported.
