.. ============================================================================
.. closure.rst
.. Port buffers, frozen outline and ECO stage on route-3
.. ============================================================================

====================================
Closure of the frozen design
====================================

1 Design
========

The first whole sign-off run on ``route-2`` (``runs/signoff_first.rst``)
failed ``electrical``, since 39 ports met logic with no buffer between.
Three changes of the layout flow followed, with the RTL still frozen at
``78b8d5a``, and the layout was built again from the floorplan on as
``route-3``.

* Placement (``flow/repair.tcl``) puts one buffer on every input and output
  with ``buffer_ports`` before any repair and before the clock tree. It
  inserted 138 input and 137 output buffers (``BUFx3_ASAP7_75t_L``); the
  clock ports, the unread AXI inputs and the tied outputs get none.
* The floorplan takes the die, core, row count, zone edges and pin
  stretches frozen in the specification's RTL-freeze section, instead of
  sizing the core from the netlist at 54 %. The figures are those that
  ``route-2`` had, with the zone edges rounded to 1 nm. The floorplan check
  gained an ``outline`` item, and ``make check-floorplan-broken`` shows it
  refusing a placed DEF whose die is 2.112 um wider.
* A stage ``14_eco`` (``flow/eco.tcl``) repairs slew, setup and hold on the
  routed layout with extracted wires, legalizes only new and resized
  cells, destroys the wires of every net whose pins changed, and routes
  them again incrementally. It writes ``reports/eco_changes.rpt``. Fill and
  the final files moved to ``15_finish``.

2 Port buffers
==============

The first build with ``buffer_ports`` (``route-3-trial``) left four AXI
write-data inputs unbuffered at sign-off. Setup repair in ``9_placed`` had
folded their buffers back into the logic, and the port then fed an
``AO32x1`` directly.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 729 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
                s_axi_wdata[17], s_axi_wdata[18], s_axi_wdata[5], s_axi_wdata[9]

The flow now sets every buffer on a port net ``dont_touch`` right after
``buffer_ports`` (296 cells, the scan-enable tree's first stage and the scan
end cells among them). On ``route-3`` the port check passes, and so do the
port budgets of both modes and hold at FF.

.. list-table:: Port buffers and the worst port paths (sign-off runs)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-2``
     - ``route-3-trial``
     - ``route-3``
   * - Ports without a buffer
     - 39
     - 4
     - 0
   * - Setup slack at SS, func (ps)
     - +24.5
     - met
     - +32.5
   * - Hold slack at FF, func (ps)
     - +8.4
     - met
     - +7.4

The worst hold path of ``route-3`` runs from ``s_axi_wdata[9]`` through its
port buffer into ``u_regs``, limited by the port's zero minimum input delay
(``runs/worst_paths.rst``). It was ``+8.4`` ps on ``route-2`` without the
buffer. The flow read the worst ``axi_clk`` hold at FF as +8.3 ps, so the ECO
stage's hold margin of 5 ps left these paths alone.

3 ECO stage
===========

The stage was first tried on the routed database of ``route-2``. The
layout tool's hold repair then padded 489 endpoints that met hold by less
than its own allowance for coupling and variation, although none missed
the margin (``RSZ-9495``). It added 379 hold buffers, resized 20 cells,
routed 798 nets again and finished with no router marker after three
passes. Flow hold at FF moved from +11.01 to +12.00 ps.

Repair on a routed layout should mend misses and nothing else, so the stage
now calls hold repair with ``-hold_missed_only``. On ``route-3``, where
nothing missed its margins, the stage changed no cell.

.. code-block:: text

   cells added           0
   cells resized         0
   cells removed         0
   nets rerouted         0

4 Sign-off run
==============

The whole run on ``route-3`` was made with ``--record`` and wrote
``runs/signoff.csv``. It took 82 minutes at four jobs beside other work.
Its last line was the following.

.. code-block:: text

   SIGNOFF FAIL charoite_cic (not signed off): 27 passed; failed: lock,
   electrical, record; not applicable: frozen, antenna, levels, faults

No check of the layout failed. The three failures were of the project's
lists: the lock had gained the frozen outline's die-area goal, whose copy
was then renewed, and the rows of ``port_buffers`` and ``record`` in
``signoff/pending`` had nothing left failing under them and were removed.
The table below gives the main figures of the run.

.. list-table:: Figures of the sign-off run on ``route-3``
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``route-2``
     - ``route-3``
   * - Setup slack at SS, func (ps)
     - +24.5
     - +32.5
   * - Hold slack at FF, func (ps)
     - +8.4
     - +7.4
   * - Placed cells
     - 65,963
     - 66,502
   * - Cell area (um2)
     - 10,798.8
     - 10,843.1
   * - Utilization (%)
     - 58.9
     - 59.0
   * - Wire length (um)
     - 485,019
     - 487,576
   * - Register skew (ps)
     - 19.4
     - 23.4
   * - Worst static IR drop (%)
     - 0.59
     - 0.65
   * - Power on the workload (mW, estimate)
     - 41.8
     - 42.0
   * - Rule-deck markers beyond the stock list
     - 0
     - 0

The flow's own final report read setup at SS as +23.6 ps and hold at FF as
+8.3 ps, with 66,502 cells, none of them SLVT, and no global-route
overflow or router marker.

5 Not checked
=============

The port buffers were added with the default cell that ``buffer_ports``
chose, and no other size was tried. The ECO stage's repair path, with
cells added and nets rerouted, ran only on ``route-2``'s routed database,
and its result there was not judged by the sign-off command. Figures on
SRAM paths rest on the SRAMs' typical views and are estimates.
