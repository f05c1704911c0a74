.. ============================================================================
.. synthesis_margin.rst
.. Synthesis built for a later derate than layout
.. ============================================================================

==================================
Synthesis margin for layout
==================================

1 Design
========

Synthesis builds each path just fast enough for the clock under its own
estimate of the layout. On ``rtl-4`` the resampler's rotation sum
(``rotate_im_low`` into ``rotated_im``), a single 30-bit add, came out as a
ripple of eleven full adders that met the clock by 19 ps, and 292 core_clk
endpoints ended within 60 ps of the clock after repair. Repair at placement
closes to about 20 ps and stops, so that wall of paths reaches the clock
tree and routing with little room.

2 Change
========

Synthesis now times with a late derate of 10 % on cells and nets, 5 % over
the derate that layout and sign-off use. Everything else stayed as in
``rtl-4``. The table below compares the two placements.

.. list-table:: Synthesis at 5 % and 10 % late derate (func, SS, placement)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 5 % (``rtl-4``)
     - 10 % (``rtl-5``)
   * - synthesized cells
     - 58,576
     - 59,091
   * - layout area with SRAMs (um2)
     - 20,523
     - 20,546
   * - core_clk WNS (ps)
     - +18.9
     - +19.0
   * - endpoints within 60 ps of the clock
     - 292
     - 208
   * - of them in the estimator
     - 174
     - 97
   * - of them in the resampler
     - 117
     - 111
   * - endpoints within 30 ps
     - 43
     - 24
   * - SLVT cells (of logic cells)
     - 3.1 %
     - 3.6 %

The worst slack does not move, since repair at placement aims at the same
small margin either way. The estimator lost most of its near paths; the
resampler lanes kept theirs, which come from the multiply itself rather
than from slow adder forms.

3 Decision
==========

The synthesis derate of 10 % is the flow's default, for 0.9 % more cells
and 0.1 % more area. The axi_clk hold slack of the new placement read
-15.6 ps with ideal clocks; hold is repaired once the clock tree exists.
