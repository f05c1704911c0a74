.. ============================================================================
.. scan_and_xcheck.rst
.. Scan shift and reset simulations of the placed netlist
.. ============================================================================

=========================================
Scan shift and reset simulations
=========================================

1 Design
========

The placed netlist holds 14,192 scan flops (SDFHx1, with a QN output only)
in 16 chains. Chains 0 to 14 are clocked by ``core_clk`` and hold 936 or 937
flops, and chain 15 is clocked by ``axi_clk`` and holds 142. Every stage
inverts, and each chain of odd length ends in an inverter, so a chain passes
``scan_in[i]`` to ``scan_out[i]`` unchanged after as many rising edges as it
has flops.

``make scan-check`` shifts a pattern through all 16 chains of a netlist and
checks that length and polarity. ``make xcheck`` runs the RTL and the same
netlist from an unknown start and checks that the handshake outputs are
known once reset is released. Both run in the simulator in four states. The
ASAP7 cell models are copied under ``build/checks`` at run time with the LVT
and SLVT names added and the specify blocks removed, and the SRAM macros
run by their models in ``tb/macros``. ``CHECK_NETLIST`` selects the netlist
(``build/place/placed.v`` by default) and ``SCAN_CHAINS`` the chain list
that the stitch stage writes. The commands are given in ``tools/``.

2 Scan shift
============

With ``scan_en`` at 1 and both clocks at the scan_shift period of 10 ns,
each ``scan_in[i]`` is driven by a pseudo-random sequence of its own for
1,193 rising edges, which is 256 more than the longest chain. Every
``scan_out[i]`` is sampled before each edge. A chain of N flops passes when
every sample from edge N + 1 on is known and equals the input of N edges
earlier. For a failing chain the testbench searches all 16 inputs, delays
and both polarities for the one that explains the output.

The placed netlist gave the results below.

.. list-table:: Scan shift on the placed netlist
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Chains
     - Clock
     - Flops
     - Bits compared
     - Result
   * - 0, 3, 6, 9, 12
     - core_clk
     - 936
     - 258
     - pass
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - core_clk
     - 937
     - 257
     - pass
   * - 15
     - axi_clk
     - 142
     - 1,052
     - pass

The run closed with ``scan: 16 passed, 0 failed``.

3 Reset from an unknown state
=============================

The testbench starts with every register and memory unknown, holds both
resets low for 8 ``core_clk`` cycles and releases them together.
``core_clk`` runs at 2 ns and ``axi_clk`` at 4 ns with aligned rising
edges. The input stream stays idle with ``out_ready`` at 1, and
``bready`` and ``rready`` are low except while a response is awaited. After
200 idle cycles the AXI4-Lite accesses of the table below are made, followed
by 300 idle cycles. Each must be answered as the interface specification
(section 4) gives.

.. list-table:: AXI4-Lite accesses of the reset run
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Data
     - Response
   * - read CONTROL (0x000)
     - 0x0000_0020
     - OKAY
   * - write CELL_ID (0x004)
     - 0x0155_00AB
     - OKAY
   * - read CELL_ID (0x004)
     - 0x0155_00AB
     - OKAY
   * - write 0x100, not listed
     - 0x0000_0001
     - SLVERR
   * - write TAP_STEP (0x00C) with ``wstrb`` 0x3
     - 0x0000_1234
     - SLVERR
   * - read STATUS (0x01C)
     - 0
     - OKAY
   * - read 0x200, not listed
     - 0
     - SLVERR

``in_ready``, ``out_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are sampled at
every falling edge of ``core_clk`` after the release, and ``bresp``,
``rresp`` and ``rdata`` whenever their valid is 1. An output that is X or Z
at any sample fails. The closing line counts the seven outputs and the
responses as eight items. The results are listed below.

.. list-table:: Reset run on the RTL and the placed netlist
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Design
     - Cycles checked
     - Unknown samples
     - Accesses answered right
     - Result
   * - RTL
     - 578
     - 0
     - 7 of 7
     - pass
   * - placed netlist
     - 578
     - 0
     - 7 of 7
     - pass

Both runs closed with ``xcheck: 8 passed, 0 failed``. In both, all seven
outputs were already known at the first sample in reset, after the first
rising edge that sampled the resets low.

4 Broken inputs
===============

Each check was run on inputs broken on purpose, and the table below gives
what it reported. The first and the last are the ``scan-check-broken`` and
``xcheck-broken`` targets, which pass only when the check fails with that
report. The other two were made once with ``tests/scan/break_netlist.py``.

.. list-table:: Checks on broken inputs
   :header-rows: 1
   :widths: 36 16 48

   * - Broken input
     - Closing line
     - Report
   * - netlist with ``scan_in[3]`` and ``scan_in[4]`` exchanged
     - 14 passed, 2 failed
     - chain 3 ``carries scan_in[4] after 936 edges, true``, chain 4
       ``carries scan_in[3] after 937 edges, true``
   * - netlist with the SI pin of chain 7's flop at position 400 tied to 0
     - 15 passed, 1 failed
     - ``matches no input, 537 of 1194 samples unknown``
   * - netlist with ``scan_end_1`` turned from INVx2 into BUFx2
     - 15 passed, 1 failed
     - ``carries scan_in[1] after 937 edges, inverted``
   * - RTL with the reset of ``s_axi_bvalid`` removed
     - 3 passed, 5 failed
     - ``s_axi_bvalid`` unknown from cycle 1. The first write then got no
       response, ``s_axi_awready`` and ``s_axi_wready`` were unknown from
       cycle 218 and ``s_axi_arready`` from cycle 422, and 6 of the 7
       accesses failed.

The cut chain shows the expected count. The 537 flops from position 400 to
the end of the chain start unknown and fill with the tied 0 one edge at a
time, so the first 537 samples are unknown.

5 Run times
===========

The times below were measured twice at 4 threads beside other work, for
the whole make target with the copy of the cell models.

.. list-table:: Run times
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Wall time
     - Peak memory
   * - ``scan-check``
     - 1.8 to 2.2 s
     - 330 MB
   * - ``scan-check-broken``
     - 2.2 to 2.3 s
     - 342 MB
   * - ``xcheck`` (RTL and netlist)
     - 1.5 to 1.8 s
     - 353 MB
   * - ``xcheck-broken``
     - 0.3 to 0.5 s
     - 112 MB

6 Limits
========

* Netlists run with zero-delay cell models, so hold along the chains and
  the scan port budgets are left to static timing in the scan_shift mode.
* Both clocks shift together, so a flop on the wrong clock would still pass
  here. The floorplan check's scan chain item checks each chain's clock.
* Only shift is simulated. Capture with ``scan_en`` at 0 is not.
* The RTL run can hide an unknown behind an ``if``, which takes its else
  branch on X. The netlist run has no such branches.
* Outputs are sampled once a cycle, so a glitch between samples is not seen.
* Both resets are released together. Separate releases and resets in
  mid-traffic are covered by the testbench's reset runs.
* ``scan_out`` is not checked in the reset run.
* The routed netlist has not been run yet. The same targets take it through
  ``CHECK_NETLIST``.
