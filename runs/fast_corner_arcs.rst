.. ============================================================================
.. fast_corner_arcs.rst
.. XOR and XNOR arcs of the FF view and hold through them
.. ============================================================================

====================================
XOR and XNOR arcs at the fast corner
====================================

1 Views
=======

The kit's FF view of the RVT simple cells,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, is a link to
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, a later characterisation
dated April 2025 that names itself ``..._250407``. Every other simple-cell
view of the flow, RVT SS among them, is of the 211120 release. In the SS
view each input of ``XOR2`` and ``XNOR2`` has two timing groups to ``Y``,
one positive and one negative unate, each with a ``when`` on the other
input. The FF view has these two and a third, unconditioned and non-unate,
whose tables are copies of the conditioned ones (for the x1 and xp5 sizes,
those of the negative-unate group). The same holds for the ``SN`` output
of ``HAxp5``, which the flow does not use.

The third group lets a transition pass in the same direction as fast as in
the opposite one. The table below gives the arcs of ``XOR2x1_ASAP7_75t_R``
from ``A`` at FF, at an input slew of about 18 ps and a load of 0.6 fF.

.. list-table:: Arcs of XOR2x1_ASAP7_75t_R from A at FF (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - A rise to Y fall
     - A fall to Y fall
     - A rise to Y rise
   * - negative unate, when B
     - 7.8
     -
     -
   * - positive unate, when not B
     -
     - 19.0
     - 16.2
   * - unconditioned, non-unate
     - 7.8
     - 7.8
     - 10.3

For setup the third group adds no slower arc. For hold it makes paths
through these cells faster, so it is the pessimistic one.

2 Sessions
==========

A session that reads the SS views first links every cell to its SS view,
and an FF view read after them for a second scene keeps only the groups
that the SS view also has. The unconditioned group is dropped with a
warning (``STA-1111`` in OpenROAD). The conditioned groups stay and are
timed with the FF tables. The table below lists the sessions that time the
final layout at FF.

.. list-table:: FF sessions and the groups they time
   :header-rows: 1
   :widths: 34 30 36

   * - Session
     - Views read
     - XOR and XNOR groups at FF
   * - layout stages from the clock tree on (repair at FF)
     - SS first, FF as a second scene
     - conditioned only, the third dropped with a warning in each stage's
       log
   * - ``scripts/check_clocks.tcl``
     - SS first, FF as a second scene
     - conditioned only (56 warnings), clock arrivals alone are read
   * - sign-off, FF session of each mode
     - FF views alone
     - all three, no warning (``timing/func/FF/sta.log`` holds only its
       closing line)

The sign-off run of ``route-2`` therefore timed every XOR and XNOR arc at
FF, the third group included. Its own list of the arcs of each used cell
(``sta.tsv``) shows ``A`` and ``B`` to ``Y`` on both edges for all eleven
XOR and XNOR cells of the layout. The remark of ``Routing to the final
GDS`` (section 4) that these arcs are not timed at FF holds for no session.
In the layout flow only the third group is missing.

3 Paths through the cells
=========================

The hold paths through XOR and XNOR outputs were counted once on
``route-2``, in an OpenROAD session that read the FF views alone, the final
DEF and the sign-off run's FF parasitics, with the ``func`` constraints as
sign-off reads them. Its design-wide worst hold, +8.432 ps, equals the
sign-off run's, and it found 1,219 instances of eleven cells, 943 of them
RVT, each with ``A`` and ``B`` to ``Y`` on all edges. The session's script
is not kept in the repository, because the sign-off run times these arcs
itself and the project does not repeat its checks.

The same paths were timed once more in a layout-tool session that reads
the views as the flow does. The table below compares the two.

.. list-table:: Hold at FF through XOR and XNOR outputs (``route-2``, func)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Groups timed
     - Endpoints
     - Worst (ps)
     - Worst path
   * - conditioned only, as the flow's repair
     - 2,022
     - +28.4
     - ``u_resampler.s2_phase_low[15]`` to ``u_resampler.s3_phase[15]``
   * - all three, as sign-off
     - 2,022
     - +24.4
     - the same, through two ``XOR2x1_ASAP7_75t_R``

The third group costs 4.0 ps on the worst path. There the first XOR passes
the launching register's fall on as a fall in 10.0 ps, where the
conditioned groups alone give a rise in 13.0 ps. No path through these
cells came near the flow's FF hold margin of 10 ps. The table below gives
the endpoints by unit, with all groups timed.

.. list-table:: Hold endpoints through XOR and XNOR outputs by unit (``route-2``, FF)
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Endpoints
     - Worst (ps)
   * - ``u_estimator``
     - 1,158
     - +40.1
   * - ``u_resampler``
     - 665
     - +24.4
   * - ``u_sequencer``
     - 84
     - +69.0
   * - ``u_canceller``
     - 47
     - +58.7
   * - ``u_crs_gen``
     - 38
     - +53.3
   * - ``u_stream_in``
     - 27
     - +76.5
   * - ``u_stream_out``, ``u_delay_profile``, ``u_regs``
     - 3
     - +79.8

``scan_shift`` leaves ``scan_en`` free, so it gave the same 2,022
endpoints and the same figures.

4 Cause
=======

The cause is the kit's view ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``
(``..._250407``), whose XOR and XNOR cells carry a group that the SS view
lacks. The sign-off command is not at fault, since it reads the FF views
alone and times every group, the pessimistic one for hold included. Nothing
of the sign-off run fails on this account, so ``signoff/pending`` needs no
row.

5 Not checked
=============

Whether the 250407 view times the RVT cells as the 211120 release would
was not examined, as the kit ships no RVT FF view of that release. The
figures rest on the sign-off run's parasitics of ``route-2``. A session
took about four minutes and 1.8 GB at four threads.
