.. ============================================================================
.. check_faults.rst
.. Flow checks run on deliberately broken inputs
.. ============================================================================

===============================
Flow checks on broken inputs
===============================

1 Design
========

The ``ci-flow`` target must stop on an unconstrained endpoint, a constraint
that names nothing, an illegal macro placement, an unconnected supply, a
broken or mixed scan chain and a placed netlist that differs from the RTL.
Each check was run once on an input broken for that purpose, with the build
in a scratch folder so that the real build stayed untouched.

2 Results
=========

Every broken input below made its step exit with an error. The good inputs
pass the same steps in ``runs/rtl_first_placement.rst``.

.. list-table:: Broken inputs and the checks that stopped them
   :header-rows: 1
   :widths: 30 34 36

   * - Broken input
     - Step that stopped
     - What it reported
   * - ``func.sdc`` with ``in_vlaid`` among the stream inputs
     - synthesis; the floorplan stage on its own as well
     - the port pattern named nothing, which both tools give as a warning
       only, so both logs are searched for it
   * - ``func.sdc`` without ``out_valid`` among the stream outputs
     - floorplan stage (constraint check)
     - ``There is 1 output port missing set_output_delay`` and ``There is
       1 unconstrained endpoint``, both naming ``out_valid``
   * - placed DEF with ``u_ring_bank1`` mirrored and 4 um further west
     - floorplan check
     - ``macros`` failed (orientation MY, not fixed) and ``keep_outs``
       failed (1,285 cells within 1 um of the macro)
   * - placed DEF with the VDD pin of ``scan_end_3`` left open
     - floorplan check
     - ``supply_pins`` failed (1 open, ``scan_end_3/VDD``)
   * - placed DEF with chain 3 cut after its first flop
     - floorplan check
     - ``scan_chains`` failed (chain 3 does not reach ``scan_out[3]``, core
       chains from 1 to 937 flops, 13,257 of 14,192 flops in chains)
   * - placed DEF with the first flops of chains 0 and 15 swapped
     - floorplan check
     - ``scan_chains`` failed (chain 0 clocked by axi_clk, chain 15 by
       core_clk, neither reaching its scan output)
   * - placed netlist with one AND2 turned into an OR2
     - equivalence check
     - no proof within the wall budget (exit 2), counted as a failure

3 Notes
=======

The equivalence check did not name the difference: it ran out of its wall
budget of 600 s and ended without a verdict, which the rule treats as a
failure. A real difference therefore costs the CI path the whole budget.

The check of the scan enable was first written with a fanout limit of 64
and failed on the good layout, whose buffer tree has nets of up to 236
pins. The library gives no fanout limit and the tree meets the slew and
capacitance limits, so the check now asks only for a tree: no net of it
may drive over 1,000 pins, against 14,192 scan flops.
