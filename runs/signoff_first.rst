.. ============================================================================
.. signoff_first.rst
.. First whole sign-off run on the routed layout
.. ============================================================================

=================================
First whole sign-off run
=================================

1 Design
========

The run judged the final layout of ``route-2`` (``runs/routing.rst``) in
both modes and at every corner, with every check group, as
``signoff run signoff/charoite_cic.toml -j 4 --out build/signoff/full``.
Each supply was fed only at the north and south ends of its M9 straps, at
90 points a net that ``scripts/power_sources.tcl`` took from the final DEF.
The project's own checks ran on the same layout beforehand. The picture
``charoite_cic_routed.png`` shows the routed layout without its supply
wires.

2 Verdict
=========

The run took 75 minutes and up to about 12 GB, most of it in the gate-level
simulations and in the rule deck, which ran on 80 of the die's 396
windows. Its last line was the following.

.. code-block:: text

   SIGNOFF FAIL charoite_cic (not signed off): 26 passed; failed: structure,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The table below lists the groups that failed and their items. Each item
has a row in ``signoff/pending``.

.. list-table:: Failing items of the run
   :header-rows: 1
   :widths: 16 20 64

   * - Group
     - Item
     - Figure
   * - structure
     - ``unread_input``
     - 8 unread inputs: ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``,
       ``s_axi_wdata[28]`` and 3 more
   * - electrical
     - ``port_buffers``
     - 39 ports meet logic with no buffer: ``axi_rst_n``, ``in_valid``,
       ``out_ready``, ``s_axi_araddr[11]``, ``s_axi_araddr[2]`` and 34 more
   * - record
     - ``run`` (error)
     - ``runs/signoff.csv`` has no row for charoite_cic

3 Report excerpts
=================

The lines below are copied from the run's log.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2529 s
   PASS  ir           2 of 2 items passed, 2944 s
           note: static, with ideal supplies: VDD at the 90 points of power.sources;
                 VSS at the 90 points of power.sources
   PASS  drc          3 of 3 items passed, 4155 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 105630 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  slack        36 of 36 items passed, 794 s
   PASS  clocks       16 of 16 items passed, 2428 s
   FAIL  electrical   12 of 13 items passed, 791 s
           fail port_buffers: 39 ports meet logic with no buffer or pad between: axi_rst_n,
                in_valid, out_ready, s_axi_araddr[11], s_axi_araddr[2] and 34 more

The table below gives the main figures of the run.

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - setup slack, SS (func)
     - +24.5 ps
     - 0
   * - hold slack, FF (func)
     - +8.4 ps
     - 0
   * - hold slack, SS (func)
     - +31.3 ps
     - 0
   * - clock skew (sign-off's figure)
     - 19.4 ps
     -
   * - clock slew at TT
     - 35.8 ps
     - 60 ps
   * - static drop, VSS
     - 0.59 % (4.16 mV)
     - 2 %
   * - static drop, VDD
     - 0.55 % (3.83 mV)
     - 2 %
   * - power (workload)
     - 41.8 mW, 29.8 mW of it in the SRAMs
     -
   * - router markers, rule-deck markers beyond stock
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 65,963, 58.9 %
     -
   * - wire, vias
     - 485,019 um, 716,387
     -

Slack, power and drop figures that involve the SRAMs rest on their typical
views and are estimates.

4 Causes
========

``port_buffers`` is a gap of the layout flow. Repair put buffers on the
ports whose nets needed them, and no step puts one on every port. The fix
is ``buffer_ports`` after the tree, ahead of repair, followed by a second
run.

``unread_input`` names address bits 1 and 0 of both AXI4-Lite channels and
some bits of the write data, which the register file does not read. It
needs either RTL that uses them or an ``[[allow]]`` entry with the
interface's reason, which the interface specification does not give yet.

``record`` fails until ``runs/signoff.csv`` exists. It is written by a
whole run with ``--record``, which is left until the two items above are
closed.

The rule deck passed. The windows' own reports still hold markers of rules
outside the stock list, 333 of ``GCUT.AUX.1`` (one at an inverter beside a
decap cell at 169.5, 97.6 um), 52 of ``M4.S.2`` at the west pins of
``u_ring_bank1`` and a few of M2 to M5 width and area, which the check did
not count. Whether they are artefacts of cutting the windows was not
examined.

5 Own checks
============

The table below gives the project's own checks on the same layout.

.. list-table:: Own checks on the final layout of ``route-2``
   :header-rows: 1
   :widths: 28 12 60

   * - Check
     - Result
     - Figure
   * - ``check_floorplan.tcl`` (placed)
     - pass
     - 13 of 13 checks, 57.9 % utilization, no SLVT
   * - ``check_clocks.tcl``
     - pass
     - skew 22.4 ps, insertion 293.5 ps at SS, SRAM lead 36.7 ps at FF
   * - ``check_sites.tcl``
     - pass
     - 0 of 1,744 registers off their sites after routing

6 Not checked
=============

SRAM timing, power and drop rest on the SRAMs' typical views and are
estimates. The scripts were tidied after the run without a change of
function. ``make final`` was then run again on them in a separate folder,
and its final DEF equals the judged one line for line.
