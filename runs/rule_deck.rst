.. ============================================================================
.. rule_deck.rst
.. Rule-deck markers outside the stock list, by class
.. ============================================================================

========================================
Rule-deck markers outside the stock list
========================================

1 Design
========

The sign-off drc check runs the flow's KLayout deck on sampled windows of
the final GDS. The die of ``route-2`` is cut into 33 by 12 squares of
9.936 by 9.27 um, and 80 of the 396 are drawn. Each square is ranked by a
hash of the top cell's name, the seed and the square, weighted by the
signal wires in it, so that dense squares are drawn more often and the
seed alone changes the draw. The draw was reproduced outside the check
from the routed database and matched the 80 squares of every run below
exactly.

Each window is written with a margin of 0.6 um, and every shape that
touches the grown window is kept whole. A marker is counted only where it
touches the window itself. The SRAMs have no layout and are drawn as
their LEF pins, and a marker of an M4 rule that lies inside the outline of
an SRAM's M4 pins is taken as the abstract's own and set aside. Markers of
rules on the stock list are counted as ``drc_stock_markers`` and not
judged. Every other counted marker fails the check.

The record of the first whole sign-off run (section 4) listed markers of
rules outside the stock list in the windows' own reports, which the check
had not counted. This record examines every such class in the first run's
windows and in five further draws, and decides for each class whether it
is a fault of the layout.

2 Windows drawn
===============

Seeds were chosen from the reproduced draw. Seed 1088 was the first seed
with which, together with seed 0, every SRAM pin edge and every port edge
holds at least one drawn square. Seeds 2792, 330, 140 and 1202 followed in
that order, each adding the most edge squares not yet drawn. A square is
counted against an edge when the edge's pins or ports lie in it. Each run was
``signoff run signoff/charoite_cic.toml --only drc --seed N -j M`` on the
final layout of ``route-2``. The table below gives the runs.

.. list-table:: Drc runs on ``route-2``
   :header-rows: 1
   :widths: 22 14 16 48

   * - Run
     - Threads
     - Time
     - Note
   * - ``route-2``, drc seed 0
     - 4
     - 4155 s
     - within the first whole sign-off run
   * - ``route-2``, drc seed 1088
     - 5
     - 1471 s
     -
   * - ``route-2``, drc seed 2792
     - 3
     - 1921 s
     - beside seed 330
   * - ``route-2``, drc seed 330
     - 3
     - 2078 s
     - beside seed 2792
   * - ``route-2``, drc seed 140
     - 3
     - 1865 s
     - beside seed 1202
   * - ``route-2``, drc seed 1202
     - 3
     - 1844 s
     - beside seed 140

The GDS judged by the five further seeds was merged again after the
first sign-off run and has another checksum. Its DEF is the judged one,
and the 25 squares drawn both by seed 0 and by seed 1088 were cut to the
same shapes on every layer.

The table below gives the squares at each edge and those drawn. The south
stream ports include ``core_clk``, in square (16, 0), which seed 1088 drew.

.. list-table:: Edge squares drawn, by seed (``route-2``)
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Edge
     - Squares
     - 0
     - 1088
     - 2792
     - 330
     - 140
     - 1202
     - Any
   * - ``u_delay_profile``, east, M4
     - 6
     - 2
     - 1
     - 2
     - 0
     - 0
     - 4
     - 5
   * - ``u_ring_bank0``, east, M4
     - 10
     - 1
     - 2
     - 4
     - 1
     - 2
     - 2
     - 8
   * - ``u_ring_bank1``, west, M4
     - 10
     - 1
     - 0
     - 4
     - 1
     - 0
     - 0
     - 5
   * - ``u_ring_bank2``, east, M4
     - 10
     - 1
     - 1
     - 1
     - 3
     - 4
     - 1
     - 10
   * - ``u_ring_bank3``, west, M4
     - 10
     - 0
     - 1
     - 1
     - 2
     - 0
     - 0
     - 4
   * - ``u_tone_ant0``, east, M4
     - 10
     - 0
     - 2
     - 1
     - 0
     - 0
     - 0
     - 2
   * - ``u_tone_ant1``, west, M4
     - 10
     - 2
     - 3
     - 3
     - 3
     - 2
     - 4
     - 10
   * - ports, west, M4
     - 12
     - 0
     - 1
     - 2
     - 0
     - 0
     - 2
     - 5
   * - ports, south, M5
     - 4
     - 0
     - 2
     - 1
     - 2
     - 3
     - 2
     - 4
   * - ports, north, M5
     - 3
     - 1
     - 1
     - 0
     - 1
     - 2
     - 1
     - 3
   * - all edges
     - 85
     - 8
     - 14
     - 19
     - 13
     - 13
     - 16
     - 56

Squares at an edge hold few wires, except at the SRAM pins, and are drawn
rarely. Covering all 85 would take many more seeds. The squares at
``u_tone_ant0`` lie mostly over the macro, and those at the west ports
hold little logic.

3 Markers by rule class
=======================

Seven rules outside the stock list gave markers, and no other. The table
below counts distinct markers over each run's 80 reports. Spacing and
width rules mark each edge of a site, so a site counts twice.

.. list-table:: Markers outside the stock list, by drc seed (``route-2``)
   :header-rows: 1
   :widths: 14 26 8 8 8 8 8 8 8

   * - Rule
     - Text
     - 0
     - 1088
     - 2792
     - 330
     - 140
     - 1202
     - Counted
   * - ``GCUT.AUX.1``
     - GCUT without GATE
     - 591
     - 575
     - 553
     - 568
     - 532
     - 553
     - 0
   * - ``M4.S.2``
     - horizontal M4 spacing, 40 nm
     - 106
     - 184
     - 232
     - 204
     - 184
     - 130
     - 0
   * - ``M2.A.1``
     - M2 area, 504 nm2
     - 11
     - 14
     - 19
     - 17
     - 14
     - 15
     - 0
   * - ``M3.A.1``
     - M3 area, 504 nm2
     - 9
     - 11
     - 7
     - 9
     - 11
     - 8
     - 0
   * - ``M3.W.1``
     - M3 width, 18 nm
     - 5
     - 5
     - 3
     - 5
     - 9
     - 4
     - 0
   * - ``M4.W.5``
     - horizontal M4 width, 44 nm
     - 12
     - 12
     - 16
     - 10
     - 12
     - 14
     - 0
   * - ``M5.W.5``
     - vertical M5 width, 44 nm
     - 12
     - 6
     - 4
     - 6
     - 0
     - 12
     - 0

The record of the first sign-off run gave 333 of ``GCUT.AUX.1`` and 52 of
``M4.S.2`` for seed 0. Counted over every item of its 80 reports, the same
run holds the figures above. Every marker of the six classes other than
``M4.S.2`` lies 0.58 to 0.63 um outside its window, at the outer edge of
the margin, and none touches a window. Of the ``M4.S.2`` markers, 668 of
the 1,040 touch a window, and all lie inside the outline of an SRAM's M4
pins.

4 Verdicts
==========

Each marker was judged by applying its rule again to the full GDS of
``route-2`` within 3 um of the marker, with the SRAM pins drawn as in the
check, and looking for a marker within 50 nm of the first. The same probe
on the cut windows themselves found every class again (seed 0, windows 0,
2, 4, 5, 8 and 13), so it does see these markers where the shapes give
them. The verdicts are these.

.. list-table:: Verdict by class
   :header-rows: 1
   :widths: 20 18 62

   * - Rule
     - Verdict
     - Reason
   * - ``GCUT.AUX.1``
     - cut artefact
     - The gate cut strip of a cell touches the margin, and the gate it
       cuts lies beyond it. None of 3,372 is in the full GDS.
   * - ``M2.A.1``, ``M3.A.1``
     - cut artefact
     - A via's landing patch touches the margin, and the wire it sits on
       does not. None of 145 is in the full GDS.
   * - ``M3.W.1``, ``M4.W.5``, ``M5.W.5``
     - cut artefact
     - As above, a short piece of a wire is kept without the rest. None
       of 147 is in the full GDS.
   * - ``M4.S.2``
     - SRAM abstract
     - Signal pin to supply pin within the LEF of ``fakeram_256x128``.
       All 1,040 are in the full GDS, and the LEF pins alone give each.

The marker at the inverter beside a decap cell, named in the record of the
first run, is a ``GCUT.AUX.1`` artefact. Window 1 of seed 0 is square (16, 10),
whose margin ends at x = 169.512 um, and the gate cut strip of the cell
there starts 6 nm inside it.

.. code-block:: text

   <category>'GCUT.AUX.1'</category>
   <value>polygon: (169.506,97.583;169.506,97.627;169.56,97.627;169.56,97.583)</value>

The area markers are pieces of 18 by 18 nm. At (60.214, 41.418) um in
seed 0 the M2 patch under a ``VIA12`` reaches 2 nm into the margin of
square (5, 4), while the wire it belongs to starts at x = 60.228 um. In the
full GDS the patch and the wire merge to 1,962 nm2.

Every signal pin of ``fakeram_256x128`` is a 24 by 24 nm square at the macro
edge on M4, and its ``VDD`` and ``VSS`` pins are M4 straps that start 48 nm
in from the edge. Where a signal pin lies in a strap's height, pin and
strap are 24 nm apart, under the 40 nm of ``M4.S.2``. The LEF pins alone
give 67 such sites in each of the six macros (402 sites, 804 markers),
``fakeram7_64x256`` none. The six runs saw 291 of them.

.. code-block:: text

   fakeram_256x128, M4:  rd_out[0]  RECT 0.000 0.048 0.024 0.072
                         VSS        RECT 0.048 0.000 16.672 0.096

The router's part in these sites was checked on the routed database. Over
the outline of each SRAM's pins, M4 holds exactly one signal wire per pin,
and none reaches past the inner edge of its pin. No routed wire therefore
adds to a site or is hidden by the abstract's outline. The
supply straps are the macro's own metal, so the sites are inside the
macro and need no change of the layout.

5 Fix
=====

No class is a fault of the layout, so the flow is unchanged and no
before-and-after comparison was made. The port stubs, the port width and
the placement of the SRAMs gave no marker of a rule outside the stock list
in any drawn square.

6 Not checked
=============

The deck ran on 56 of the 85 edge squares, as counted in section 2. The
squares not drawn, 7 of the 12 along the west ports and 8 of the 10 along
the pins of ``u_tone_ant0`` among them, were not checked by the deck. The
probe of section 4 applied only the seven rules that gave markers, and
only around those markers. The ``fakeram_256x128`` sites
that no run drew were counted from the LEF and not run through the deck.
Seeds 1088 and 2792 each gave 11 markers of ``GATE.S.1``, a stock rule
that the other four seeds did not mark. They were not examined.
