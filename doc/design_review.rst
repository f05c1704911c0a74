.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ============================================================================

==============================
Charoite-CIC design review
==============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was fixed in the plan before design work, and
the last column names the testbench run or the script that covers it. A
test that does not exist yet is marked open. Figures name the run that
made them.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All 192 complex tap sums stay live across a pair and need 24 bits per
       component, which the first layout of the delay-profile RAM did not hold.
     - high
     - Running sums of 24 bits, five to a word in 40 words, and averaged taps
       of 16 bits, eight to a word in 24 words. The single port paces the
       correlation through ``in_ready``.
     - Testbench run ``workload``: output bit-exact with the reference model,
       which accumulates at the same widths, and ``pair_drain_cycles`` at most
       32,000 with the FFT bursting.
   * - DR-2
     - A registered ``in_ready`` lets the FFT complete a transfer on the edge
       whose reset then discards it, and an AXI write after a core reset is
       lost with OKAY.
     - high
     - Handshake registers fall at the first edge that samples the reset, and
       the logic behind them is reset one edge later. The AXI ready outputs
       fall at the next ``axi_clk`` edge, and a caught write completes or is
       answered SLVERR.
     - Testbench runs ``core_reset`` and ``axi_reset``.
   * - DR-3
     - ``scan_en`` held constant in both modes is untimed everywhere.
     - high
     - ``scan_en`` is held at 0 only in ``func`` and timed as an input in
       ``scan_shift``, with a buffer tree.
     - Early sign-off in CI (``scan_shift`` constraints), and the scan shift
       simulation through all 16 chains of the placed netlist
       (``make scan-check``, also on the routed netlist). The whole sign-off
       run of ``route-2`` times ``scan_en`` paths in ``scan_shift`` and
       passes its slack check.
   * - DR-4
     - Clock pins delivered 30 ps apart break a path signed off with 15 ps of
       hold slack.
     - high
     - The chip delivers the pins within 20 ps, and ``func`` adds 20 ps of
       uncertainty between the clocks both ways.
     - The whole sign-off run of ``route-2``: its ``func`` setup reports at
       SS and FF show 50 ps of inter-clock uncertainty (30 ps plus 20 ps) on
       paths between the clocks, and slack passes.
   * - DR-5
     - A configuration write between the halves of a pair mixes two
       configurations.
     - medium
     - Pending and active copies, copied at a pair start, with a commit
       register and SLVERR between commit and copy.
     - Testbench run ``reconfig``.
   * - DR-6
     - A core reset in mid-symbol leaves a partial symbol and no slot number.
     - medium
     - The input discards until the next bin 0, and pairs pass uncancelled
       until framing is established again.
     - Testbench run ``midsymbol_reset``.
   * - DR-7
     - The first zone widths exceeded the outline and crowded the resampler
       bay.
     - high
     - Zone widths derived from the LEF sizes and unit areas.
     - Floorplan check in CI, per-zone utilization of the placed database.
   * - DR-8
     - No strap joined M6 to M8, and feeding every M9 strap over its length
       hides the drop.
     - high
     - M7 straps join the mesh to the lower grid; sign-off feeds each net at
       the ends of its M9 straps.
     - The whole sign-off run of ``route-2``, fed at the 90 strap ends of
       each net: grid passes, and the static drop is 0.55 % on VDD and
       0.59 % on VSS (an estimate, since the SRAM power is typical).
   * - DR-9
     - The 64x256 data pins lie on every M4 track, too dense for a register
       a row.
     - medium
     - Register blocks of about six columns by 45 rows in pin order.
     - ``scripts/check_sites.tcl`` on the routed layout of ``route-2``: 0 of
       1,744 scripted registers off their sites.
   * - DR-10
     - An early SRAM clock of 50 ps at the slow corner shrinks to 29 ps at the
       fast one.
     - medium
     - The offset is specified at the fast corner, at least 30 ps.
     - The whole sign-off run of ``route-2`` (hold at FF +8.4 ps) and
       ``scripts/check_clocks.tcl`` (SRAM clock pins 36.7 ps early at FF).

2 Cases from a second reading
=============================

A second reading of the plan raised the cases below. Each held for the plan
and is fixed in the specification.

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Port 1's tones lie midway between bins when port 0's lie on them, and
       the second NR symbol sees every LTE subcarrier advanced by about 0.535
       of a turn, so one kernel and one phase cannot describe both halves.
     - high
     - Four kernels (per half and per alignment) and a rotation of each
       regenerated pilot of the first half (``j = 0``) by
       ``-nu * rot_step``, with ``nu = h - 612``, which the correlation also
       removes.
     - ``model/check_waveform.py`` on an LTE waveform built in the time
       domain; it fails with the rotation switched off.
   * - SR-2
     - The configuration can be copied halfway through a kernel load.
     - high
     - A commit register; the copy takes the pending set only after a commit,
       and writes between commit and copy are answered SLVERR.
     - Testbench run ``reconfig``.
   * - SR-3
     - Nothing ties a slot strobe to the symbols in the stream, and stalls
       move bins against strobes.
     - high
     - ``strobe_frame`` marks the next accepted symbol 0 as slot 0, with a
       lead of at least 8 cycles, and the slot count advances on accepted
       symbol-0 starts.
     - Testbench runs ``stalls`` and ``workload``.

3 Cases opened by ECO 1
=======================

The saturation flag of release 1.1 opened the cases below. Each is settled
in the specification's ECO section or the interface specification's
section on the flag.

.. list-table:: Cases of ECO 1
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - A clip and a STATUS write that clears bit 4 take effect in the same
       ``core_clk`` cycle, and a clear that wins loses the report of that
       clip.
     - medium
     - The set wins, as for bits 2 and 3.
     - Unit testbench ``tests/unit/status_tb.sv`` of the patched copy
       (``make eco1-function``, in CI), which clips from three cycles before
       to three after the write. The top-level testbench cannot align the
       two through the ports.
   * - EC-2
     - The write-back of a clipped bin is not seen at the ports, so a
       latency counted from it cannot be checked by a testbench that uses
       the ports alone.
     - low
     - The interface specification gives one ``core_clk`` cycle from the
       write-back and, at the ports, a bound: a STATUS read whose address
       handshake completes after the clipped bin has left returns the flag
       set.
     - Testbench run ``saturation_flag`` checks the bound and the flag
       clear before the pair could be cancelled. The one-cycle figure is
       checked by no testbench.
   * - EC-3
     - The flag lives in the core domain but is cleared through the AXI
       slave, so either reset in mid-traffic can meet it set.
     - medium
     - The core reset clears it and the AXI reset alone leaves it.
     - Testbench run ``saturation_flag``: the AXI reset and the core reset
       each in mid-traffic with the flag set, and a STATUS read in the first
       cycle after each reset ends.
   * - EC-4
     - A new flip-flop joins a released scan chain, whose stages all
       invert, so the chain's length and polarity change.
     - medium
     - Each new flip-flop is followed by an inverter on the chain, and the
       chain table is written again (chain 6 from 936 to 938 stages).
     - ``make scan-check`` on the ECO netlist and the floorplan check's
       chain item (``make eco1-checks``).
   * - EC-5
     - The new flip-flop after the subtractors hangs on an ungated leaf
       about 45 ps earlier than the gated ring registers that launch into
       it, so its input became the worst path of the layout.
     - medium
     - The ECO stage repairs the new paths on extracted wires to a 20 ps
       margin, with every released cell and net held.
     - Whole sign-off run of the ECO configuration (``runs/eco1.rst``,
       section 5).


4 Cases of the 1,200 MHz grade
==============================

The grade's section of the specification was read against the requirements
and the grade's limits alone, and each case below was worked through at 833
ps. The section was then changed as the fix column gives. Cases that held
(the stream and AXI port budgets, the other path classes, SRAM reads at SS
and their hold at FF, utilization, the outline, the SLVT share, the power
arithmetic, scan shift and the drain time) are not listed.

.. list-table:: Cases of the 1,200 MHz grade
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - Useful skew of 40 ps at the product registers takes 40 ps of setup
       from the one-cycle accumulate after them and about 20 ps of hold
       from the scan hop into them at FF, while the planned bound (hold of
       the paths into the accumulators) only improves, so it would pass a
       failing netlist.
     - medium
     - The delay is bounded by the setup at SS of the paths that leave the
       product registers and the hold at FF of every path that ends at one,
       in both modes, and the scan shift simulation must pass.
     - Not exercised: the grade closed without useful skew, so no delay
       buffer was inserted (``runs/grade_1200.rst``).
   * - GR-2
     - The section gave crossings between the clocks the AXI budget of 803
       ps. A crossing has 833 - 30 - 20 = 783 ps, and the derates act on
       nearly all of two separate trees, so a crossing at +150 ps in
       release 1.0 would miss by 17 ps.
     - medium
     - Crossings have a row of their own at 783 ps, and the grade's layout
       must show the worst crossing in each direction.
     - Whole sign-off run of the grade (slack at SS, both clocks), and the
       worst crossings in ``runs/grade_1200.rst``.
   * - GR-3
     - Read as loading the SRAMs with the specification's 12.0 mW alone,
       the sign-off IR analysis would carry a third of the 35.7 mW that
       the section estimates, and the drop near the SRAMs would scale from
       0.65 % to about 2.3 % at the estimated power.
     - medium
     - No change to the design. The analysis adds the specification's
       figure to each SRAM's power on the workload (release 1.1's run
       carried 29.8 mW in the SRAMs), and the section now says so.
     - Whole sign-off run of the grade (ir), with the SRAM loads of its
       analysis quoted in ``runs/grade_1200.rst``.
   * - GR-4
     - The SRAM write bus class needs 77.2 ps, and LVT's 10 % on its 13
       stages gives 77 ps at best, none of it on the wires along the strip,
       so the class would close with no margin or miss by about 5 ps.
     - medium
     - The class is planned for a 20 ps margin, with SLVT freed after LVT.
     - The write-bus risk in ``runs/grade_1200.rst`` and the whole sign-off
       run's slack at SS.
   * - GR-5
     - A faster SLVT tree shortens each SRAM clock lead in proportion, so
       a lead of 30 to 35 ps at FF in release 1.0 falls to 25.5 to 29.8 ps,
       under the 30 ps target.
     - low
     - The tree stage moves each tap until its lead at FF is 36 ps or more,
       and the clock check holds 30 ps.
     - ``make g1200-checks`` (clock check on the grade's final layout).
   * - GR-6
     - 35 % of 833 ps is 291.55 ps, and the section gave 292 ps, rounded
       the loose way.
     - low
     - The insertion target is 291 ps.
     - ``make g1200-checks`` (clock check with 291 ps).

5 Cases of the low-power base
=============================

The base's section of the specification was read against the requirements
and the base's limits alone, and each case below was worked through. The
section was then changed as the fix column gives. Cases that held (a core
reset with the gates closed or the resampler busy, scan shift and capture
through the gates, the first SRAM access after a gated interval, a read
after a write across one, an AXI write of the kernel or the cell IDs while
the datapath is gated, gate hold at FF, the power arithmetic, the spare grid
and the outline and port limits) are not listed.

.. list-table:: Cases of the low-power base
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The section said that the tree builder balances every gated branch.
       An SRAM gate with its one sink balanced to the registers would clock
       the macro with them, and the lead of at least 30 ps at FF would fall
       to about 0 ps.
     - medium
     - The SRAM branches are kept from the tree builder and built from
       their taps after the tree, with the order of their cells given, and
       only the resampler's gate is balanced with the registers.
     - The project's clock check (SRAM lead at FF) on the routed layout.
   * - LP-2
     - A spare group on the grid can fall on the sites of the ring's read
       registers, the tone window or the MAC lanes' registers. A fixed
       group there either overlaps a site or pushes a scripted register
       more than 1 um off it.
     - medium
     - The scripted registers are fixed before the groups are placed, and a
       group that meets one moves to the nearest free rows.
     - The project's site check after routing and the placement check of
       the sign-off run.
   * - LP-3
     - The base's sign-off limits hold none of the base's own targets
       (clock skew, insertion, SRAM lead, register sites, spare grid, port
       trace), so a miss would not reach the sign-off report.
     - medium
     - None in the limits, which are the specification's and locked. The
       project's own scripts hold these targets and fail on a miss, and the
       section now says so.
     - ``make lp-checks`` (clock, site, floorplan and trace checks).
   * - LP-4
     - A register behind the datapath gate fed from another one behind it,
       which took a new value in every idle cycle in release 1.1, would
       take a late configuration write one edge later, and the trace
       compare would not be known to reach it.
     - medium
     - No register behind the gate takes a value in idle cycles that a
       later phase reads. The configuration registers stay on the free
       clock, and the section says so.
     - The port-trace comparison over every testbench run, the
       reconfiguration run among them.
   * - LP-5
     - The section said that the macro sees no edge during reset. A
       request registered in the cycle before reset is taken at the first
       reset edge, so an assertion written from the sentence would fire on
       a correct design.
     - low
     - The sentence now gives the first reset edge and what follows it.
     - The mid-symbol and core reset runs of the testbench and the unit
       testbench of the SRAM wrapper.
   * - LP-6
     - The place of the SRAM gate between tap and pin was given two ways,
       which moves the enable's budget at SS by about 80 ps, and the
       budget left out the uncertainty and the derates.
     - low
     - The order of the cells and the budget with both are now given.
     - The clock-gating checks of the whole sign-off run at SS.
   * - LP-7
     - "About 22 mW are expected" could be read as the saving.
     - low
     - The saving (19.9 mW) and the expected power (22.2 mW) are given
       apart, with the tree's share and how it was split.
     - The power check of the whole sign-off run.
   * - LP-8
     - The combinational share was given as 8 % of 42.01 mW for 3.15 mW.
     - low
     - 7 %, with the shares adding to 99 % after rounding.
     - None needed.
   * - LP-9
     - Two table cells joined facts with semicolons, and "parts" stood as
       a verb.
     - low
     - Rewritten as sentences, with "splits".
     - None needed.

6 Cases of ECO 2
================

The specification's section on ECO 2 was read against the requirements and
the interface specification's register section alone, and each case below
was worked through. The register section and the ECO's section were then
changed as the fix column gives. Cases that held (the core reset during a
pair's input, cancellation, drain or held last bin, the AXI reset in the
middle of a pair, either half dropped, a symbol after a first half that is
not its second half, a commit between pairs that disables both cells, a
long hold of the last bin, the bin 611 decode, the one-cycle latency and
the read timing, and the one slot register for pairs that are not adjacent)
are not listed.

.. list-table:: Cases of ECO 2
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO2-1
     - Adjacent pairs under back pressure. If a drain started only at its
       first grant, the next pair's cancellation could end before the second
       half's drain starts, overwrite the slot register, and lose the flag.
     - high
     - The section now defines the drain start as the choice of the slot,
       which needs neither ``out_ready`` nor buffer room and comes in the
       cycle after the previous slot's last grant, and shows that the next
       pair's second half is complete only after that.
     - The ``pair_done`` bench run (held bins, 4,000 and 5,000 cycles of
       back pressure) and the set-path assertion run over every bench run.
   * - ECO2-2
     - If ``drain_busy`` stayed high from one drain into the next, the tail
       register would arm on the first half's end and fire on its bin 611.
     - high
     - The section now states that ``drain_busy`` is low for exactly one
       cycle between two drains and that the drain-start register arms at
       the next edge.
     - The set-path assertion run (every pulse of ``tail_sent`` on bin 611
       of a cancelled second half) and the ``pair_done`` bench run.
   * - ECO2-3
     - "A core reset clears all of it" against "3 when there is none": a
       slot register reset to 0 would set the flag at the first slot-0
       symbol after every reset.
     - high
     - The register table gives every reset value, 3 for ``done_slot``, and
       the priority of the reset.
     - The equivalence check of the sign-off run against the reference
       netlist, the four-state run after the core reset, and the bench runs
       with both cells disabled after a reset.
   * - ECO2-4
     - No priority was given between reset, set and a clearing write, nor
       the length of the clear.
     - medium
     - Section 4.2 gives one cycle for a write and the priorities reset,
       then set, then clear, and the ECO's section gives them by register.
     - The unit testbench of the flag (set and clear in one cycle, resets)
       with its broken copy.
   * - ECO2-5
     - A clear issued while a pair is in flight gives that pair's bit 5
       with only part of its clips in bit 4.
     - medium
     - Section 4.2 states the condition and tells firmware that starts at
       an arbitrary time to discard the first bit 5.
     - The ``pair_done`` bench run (clear and set again, firmware sequence
       over a clipping pair and a clean one).
   * - ECO2-6
     - Under long back pressure the next pair can be written back before
       this pair's last bin leaves, so bit 4 gathers it too.
     - medium
     - Section 4.2 states the condition plainly.
     - None; the condition is stated, not tested.
   * - ECO2-7
     - The section asked only for setup at SS and hold at FF, gave no slack
       for the ``out_ready`` path or the long wires, and named no repair.
     - medium
     - Every bar of the base, both modes and corners, and the ECO's record
       gives the slack of every new path.
     - The slack and electrical checks of the sign-off run.
   * - ECO2-8
     - The tapped nets are routed again whole, so their old sinks see new
       wires.
     - medium
     - Stated in the section; their paths are timed again at sign-off. The
       one net with M6 wires keeps them and gains a branch, and the cut
       net's wires lie on M1 to M3.
     - The slack check of the sign-off run and the mask comparison.
   * - ECO2-9
     - The cell types added to 37 against 39, and the nets to 69 against
       68.
     - medium
     - Counts taken from the patch report: 7 inverters, and 21 tapped
       nets beside the cut one.
     - The goals of the sign-off run (``nets_rerouted``).
   * - ECO2-10
     - Random vectors were called a proof.
     - medium
     - The section calls them a comparison and leaves the proof to the
       sign-off run's equivalence check.
     - The equivalence check of the sign-off run.
   * - ECO2-11
     - No measure held the masks, and antennas were not addressed.
     - medium
     - ``mask_diff.py`` compares the GDS layer by layer; the kit's LEF has
       no antenna rules.
     - ``make eco2-masks`` with its refused M7 copy, and the frozen check.
   * - ECO2-12
     - Overlapping pair settings (a second half that is also a first half).
     - medium
     - Section 4.2 states that a symbol belongs to one pair at most, the
       earlier one, as the sequencer decides.
     - None new; the sequencer's rule is release 1.0's, which the ECO does
       not change.
   * - ECO2-13
     - A released slot discarded without a drain would leave the slot
       register stale.
     - medium
     - The section states that only the core reset discards a released
       slot.
     - None new; the ring's slot logic is release 1.0's, which the ECO
       does not change.
   * - ECO2-14
     - A release and the drain start of that slot on one edge would miss
       the compare.
     - low
     - The section gives the drain start one edge after the release at the
       earliest.
     - The ``pair_done`` bench run, whose pairs drain as soon as they are
       released.
   * - ECO2-15
     - The lower bound of the tail register's set against bin 611's
       arrival was missing, and the bin range read 603 where a reader
       counted 602.
     - low
     - The section gives the three-cycle read return and the margin below
       bin 611 (575). The range of 603 holds, since the buffer is full when
       word 301's first bin waits.
     - The set-path assertion run.
   * - ECO2-16
     - The net that holds the bin number was not named.
     - low
     - ``u_stream_out.out_bin``, the output tag register.
     - None needed.
   * - ECO2-17
     - A spare flip-flop on a gated clock branch would lose its set.
     - low
     - The section states that all six hang on leaves of the ungated
       ``core_clk`` tree.
     - The clock-tree item of the frozen check and the clock check.
   * - ECO2-18
     - The read latency was given as three cycles in the text and four in
       the table.
     - low
     - Both now give the fourth edge, with the value set at the third.
     - The ``pair_done`` bench run, whose strictest read completes its
       handshake on the transfer edge.
   * - ECO2-19
     - After scan shift the flag can be set without a pair, and the capture
       of read data bit 5 reads a register outside the chains.
     - low
     - Section 4.2 and the ECO's section say so.
     - The scan shift simulation through every chain.
   * - ECO2-20
     - Wording: the held last bin, "slot" for two things, a kept symbol
       that was not a half, a wait without a cancelled pair.
     - low
     - Rewritten as "a pair does not set the flag before its last bin is
       accepted", "ring slot", and a sentence on pairs that never set it.
     - None needed.

7 Cases of the compact base
===========================

The specification's section on the compact base was read against the
requirements and the floorplan sections (8 to 10 and 13.6 to 13.8) alone,
and each case below was worked through. The outline's arithmetic held (364
rows of 4 mod 8, the 3:1 die, the zone widths summing to the core's width,
the area percentages). The section was then changed as
the fix column gives, and each case was judged on the layout that release
1.5 signs off (run ``compact-first`` for the sign-off figures, run
``compact-a1`` for the flow's).

.. list-table:: Cases of the compact base
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-1
     - The estimator and resampler zones lose 17 % and 14 % of their rows,
       so the same cells would need a density of about 0.80 and 0.76
       against the placer's target of 0.70, and spill into the control
       zone and the south band, stretching the MAC and resampler paths.
     - high
     - None needed in the section: the placer spreads the estimator into
       the rows below the delay-profile SRAM and the control zone, which
       the zone table now states as the reason for its widths.
     - Floorplan check: zones hold cells at 69 % (estimator) and 67 %
       (resampler) against the limit of 85 %. Global route without
       overflow. Sign-off setup at SS +53.3 ps on the worst path.
   * - CB-2
     - The ring channels narrow from 14.0 to 10.0 and 11.0 um, while
       about 280 to 540 nets leave each channel, and the argument of 13 %
       cell density counts cells, not wires. Spare groups could move into
       the channels.
     - high
     - The section states the channel contents; the width stays, judged
       by routing rather than by the cell density.
     - Global route: of 62 reported gcells over the adjusted capacity (76
       edges, all within the free tracks), 55 lie at the delay-profile
       SRAM's pin face, 5 in ring pair A and 2 in ring pair B.
       Detailed routing: 0 violations. Scripted registers 0 of 1,744 off
       their sites after routing. Spare check: every group within 9.7 um of
       its grid point.
   * - CB-3
     - The compact core starts at 64.7 % utilization (synthesized cells
       and SRAMs over the core), against the specification's starting
       utilization of 54 %, which set release 1.0's outline.
     - high
     - The compact base has its own frozen outline in its settings, and the
       floorplan check holds it to that. The slot leaves no outline at
       54 %, which would need a core of about 35,300 um2, so the figure
       stands as an open item of the project.
     - Floorplan check on the compact settings (outline and 364 rows as
       frozen, utilization 72.0 % against the project's limit of 75 %);
       the open-item row ``compact_start_utilization``.
   * - CB-4
     - The band south of the SRAMs falls from 24.08 to 13.28 um, while the
       ring and resampler buses cross the SRAM zones through it.
     - medium
     - None needed: the SRAM views block M1 to M4, so buses cross the
       SRAMs on M5 to M7 as in release 1.4.
     - Global route: one of 62 reported gcells lies in the south band,
       under ring bank 1, within the free tracks. Sign-off setup at SS
       +53.3 ps.
   * - CB-5
     - The spare grid's last column stands 29 um, not 11 um, short of the
       east edge, so "reach unchanged" is false, and groups whose point
       falls in an SRAM keep-out move.
     - medium
     - Section 15.8 corrected: grid origin stated, the last column at
       x = 271.08 um, farthest site 43.0 um against 41.4 um in release 1.3.
     - Spare script's reach (43.0 um at the south-east corner); the spare
       check (24 groups, 336 cells, each within 9.7 um of its point).
   * - CB-6
     - The SRAM lead is measured against the mean of all registers, so a
       wrapper register early in the skew window keeps less; the tap may
       reach the clock port without meeting the lead.
     - medium
     - The section keeps release 1.3's definition; hold at the SRAM pins
       is judged by sign-off timing at FF, an estimate on the typical-only
       SRAM views.
     - Clock check: least lead 33.2 ps at FF (limit 30), 59.2 to 111.1 ps
       at SS; sign-off hold at FF +10.4 ps on the worst path.
   * - CB-7
     - The output registers are not held near the north pins, so the 450
       ps output budget could be missed; minimum input delays and the
       ready signals' budgets are not stated.
     - medium
     - None needed in the section: the budgets are those of the
       constraints (section 9), with the ready signals in the stream
       groups.
     - Sign-off at SS: worst output ``out_data[7]`` +226.9 ps,
       ``in_ready`` +266.0 ps, ``out_ready`` input +86.3 ps; hold at FF
       on the input stream +15.5 ps.
   * - CB-8
     - Hold buffers grew to 273 um2 against the 238 um2 that the section
       predicted, and the power target had no estimate.
     - medium
     - Section 15.4 corrected to the measured figure and its cause.
     - Sign-off power on the workload (section 15 of the run record):
       the cells draw 12.57 mW against release 1.4's 12.59 mW.
   * - CB-9
     - The chains are stitched after the first global placement, so later
       moves could need scan hold buffers; the chain lengths did not add up.
     - low
     - Section 15.7 corrected: 15 chains of 937 or 938 on ``core_clk`` and
       one on ``axi_clk``, 14,200 flip-flops.
     - Scan shift simulation of the final netlist through all 16 chains;
       sign-off hold in ``scan_shift`` at FF.
   * - CB-10
     - The IR scaling used the area ratio 1.2 where the rows see 1.34, and
       the strap lengths and counts were not derived.
     - low
     - Section 15.6 corrected: 41 and 42 M9 straps, row density 1.34,
       expected drop about 0.33 % and 0.39 %.
     - Sign-off IR: 0.36 % on VDD and 0.30 % on VSS against 2 %.
   * - CB-11
     - The port-trace target compares identical RTL and proves nothing of
       the layout.
     - low
     - None: the target guards any RTL patch of the compact base, and the
       layout's function is covered by equivalence and gate-level runs.
     - Port traces of all 12 bench runs equal; sign-off equivalence of
       the routed netlist to the RTL and its gate-level bench runs.
   * - CB-12
     - The drain figure is not derived in the section.
     - low
     - None: it is a property of the unchanged RTL, derived in sections 4
       and 7.
     - The bench's drain figure against the limit of 32,000 cycles.
   * - CB-13
     - The track offsets behind the 4 mod 8 rule and the pin coordinates
       are not stated.
     - low
     - None: pins are snapped to the 48 nm grid with its 12 nm offset by
       the pin script, as in release 1.0.
     - Detailed routing 0 violations; the outline check (pin edges and
       order as in release 1.4).
   * - CB-14
     - Small figures do not close: the plan's cell sum, keep-outs crossing
       zone edges by up to 26 nm, ring bank 3 flush with the core's edge
       off the site grid.
     - low
     - Section 15.3's sum corrected. Macros are placed as in release 1.0,
       where bank 3 also stood flush off the site grid.
     - Sign-off placement and routing checks; the floorplan check's
       keep-outs (0 cells within 1.0 um of an SRAM).

8 Cases of the memory derivative
================================

The specification's section on the memory derivative was read against the
requirements and the schedule, memory and floorplan sections (4, 5 and 8)
alone, and each case below was worked through. These held as written: no
slot wrap falls inside a four-bin word (612 = 4 x 153 and the slots start
on whole words), bins 0 and 611 lie where section 16.2 puts them, no
requester is starved on two banks, the canceller's write-back keeps the
other antenna's half, the tone merges never overlap, the resampler never
reads a half-written tone word, the IR argument (the same power per strap),
the write-side hold at FF, and the sums of area, pins and flip-flops. The
section was then changed as the fix column gives, and each case was judged
on the RTL and on the layout that release 1.6 signs off (run ``m256-a1``
for the flow's figures, ``m256-grants`` for the grant counts).

.. list-table:: Cases of the memory derivative
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M6-1
     - The port traces depend on the bank arbitration, which differs: a
       drain's first read refused by the input writer on its bank, a
       refused read of a pair's last word, or a writer refused where
       release 1.5's was not, each moves a port by a cycle, and none of
       them was listed.
     - high
     - Section 16.3 lists every such case with its effect at the ports.
       The design keeps release 1.5's timing where no grant is refused;
       the drain's own refusals are hidden by its lead over the pace. A
       write buffer and early reads, which would remove the cases, were
       not built.
     - Port traces of all 12 bench runs equal to release 1.5's
       (``make m256-trace``). Grant counts (``make m256-grants``): the
       runs refuse the drain 1,744 times, the canceller's read 68 times
       and the input writer 4 times, with no refusal of a drain's first
       read. No directed case sweeps the arrival phase against those
       grants, so the listed cases stay open as the project's open item
       ``m256_port_arbitration``.
   * - M6-2
     - At the wrap from slot 2 to slot 0, words 458 and 0 both lie in bank
       0, so "banks in turn" is false there, and a toggled bank bit would
       write word 0 into bank 1.
     - medium
     - Section 16.2 states that the bank is ``w mod 2``, never a toggle,
       and the access table gives the two writes to bank 0 in 4 cycles.
     - Map checker over all bench runs (``make m256-map``): 24,628 stream
       writes at the bank and row of their word, 44 wraps from slot 2 to
       slot 0; its broken copy with the bank inverted is refused in 12 of
       12 runs.
   * - M6-3
     - The last antenna 1 response is merged three cycles after its read on
       the tone RAM's single port, which the resampler may read in the
       same cycle, or the resampler must start later than in release 1.5.
     - medium
     - Section 16.3 gives the timing: the first tone read comes six cycles
       after the last response write, as in release 1.5, and three cycles
       after the merged write.
     - Grant counts: first tone read 6 (once 7) cycles after the last
       response write in every pass of every run, in both releases. Map
       checker: every tone read returns the half it asked for, and no read
       of an unwritten row.
   * - M6-4
     - The channel's M5 count covered one face, not two, left out the
       straps and the buses that cross ring bank 0, and the M4 tracks
       between pins end at the macro.
     - medium
     - Section 16.4 corrected: read pins reach their registers on M4 at
       their own rows, the buses cross bank 0 on M5 to M7, and the faces
       are judged by global routing.
     - Trials: no gcell over the adjusted capacity at a 256x256 face in
       candidates a and c, 4 at ring bank 0's face in b (dropped). Attempt
       a1: 29 gcells, all at the delay-profile face, detailed routing 0
       violations, the router's check in sign-off.
   * - M6-5
     - No timing figures of the 256x256 are given, so its read, request,
       gate-enable and read-modify-write paths can't be budgeted.
     - medium
     - Section 16.7 gives the typical view's figures (218 ps from clock
       to read data, 13 ps setup and hold, 25 fF clock pin), the same as
       the 256x128's, so every SRAM path keeps release 1.5's budget.
     - Sign-off timing at SS and FF on extracted parasitics; the worst
       paths of the known risks, among them the SRAM read and write paths
       and the ring read into the canceller (``make m256-paths``).
   * - M6-6
     - The expected SRAM lead rests on no reasoning and has no upper
       bound.
     - low
     - Section 16.7 gives the tap search's targets (36 ps at FF, 55 at
       SS) and why a longer lead is not sought.
     - The project's clock check on the final layout (least lead at FF
       against 30 ps); the trials' leads at FF (37.4, 43.8 and 54.1 ps).
   * - M6-7
     - STATUS bit 4 is set with the write-back of a whole word, so a
       STATUS read can see it up to two cycles later than in release 1.5.
     - medium
     - Section 16.3 lists the case in cycles (two, since the sums of bins
       1 and 3 come two cycles apart); the flag is not set per pair.
     - Saturation runs of the bench with equal traces; grant counts (sums
       of bins 1 and 3 always 2 cycles apart). No run polls STATUS in
       that window, so the difference stays open.
   * - M6-8
     - Whether the writer waits for the pace or for the drain's read of a
       word is not stated.
     - low
     - Section 16.3 states both: an odd bin waits for the pace, and a
       word's write waits for the pace and for the drain's read.
     - ECO 2's set-path assertions and pair-done bench on the derivative's
       RTL (``make m256-unit``); the map checker's stored words.
   * - M6-9
     - The loads are averages, not bounds: the drain reads three words in
       a row at a symbol's start, and the canceller's read can wait three
       cycles.
     - low
     - Section 16.3 gives the worst waits (writer 1, drain 2, canceller
       read 3 cycles).
     - Grant counts: longest waits 1 (writer), 1 (drain) and 2
       (canceller's read) cycles in the bench runs.
   * - M6-10
     - A ring word equals a group of four resampler lanes; with 3 or 5
       lanes a group spans two words.
     - low
     - Section 16.7 states that the canceller collects sums by bin
       position, so any lane count that delivers them in bin order fills
       words the same way; the lane count stays 4.
     - Mutants in the canceller (3 of 3 caught); the map checker's
       write-back checks.
   * - M6-11
     - The zone table put the tone RAM's read registers inside its own
       zone, the band under the macros was given as 14.28 um, and no
       macro's y was stated.
     - low
     - Section 16.5 corrected: the registers stand in the resampler zone,
       the band is 13.28 um, and the macros stand at y = 15.360 and
       52.560 um.
     - The floorplan check on the final layout (keep-outs, zones).
   * - M6-12
     - The stream zone gets the writer's and drain's added flip-flops
       without an area budget.
     - low
     - None needed: the placer spreads them into the stream bay and the
       ring channel, whose densities the floorplan check reports.
     - Floorplan check: stream 51 %, ring zone 59 % (trial a), against 85 %.
   * - M6-13
     - The arithmetic of section 16.9 did not close (510 against 558.4
       um2 of keep-outs), bank 1's row 229 was left out of the unused rows,
       and the 3.0 mW was not marked as a stated figure.
     - low
     - Sections 16.2, 16.6 and 16.9 corrected.
     - The area table of the run record (``make m256-area``); the power
       figure of the sign-off run.
   * - M6-14
     - The three held bins of a word are not specified after a tag error
       or a reset.
     - low
     - Section 16.3 states that the tag check passes bins in order, that
       a dropped symbol's held bins are never written and that a reset
       leaves them to be overwritten.
     - Bench runs with mid-symbol and core resets; map checker on every
       stored word.

9 Cases of the east-west derivative
===================================

The specification's section on the east-west derivative was read against
the requirements, the limits of release 1.7 and the memory, floorplan, pin
and clock sections (5, 6, 8, 9, 13.6, 13.7, 15.5 to 15.8 and 16.2 to
16.9) alone, and each case below was worked through. These held as
written: the outline (248.400 x 124.200 um, 2:1, 4,560 sites), the area
table's sums, the pin counts (110 and 34 on the north edge, as on release
1.6's west edge), the strap count, the input budget, the estimator's
observation distance and the clock's reach from the north pin. The section
was then changed as the fix column gives, and each case was judged on the
trials and on the layout that release 1.7 signs off (run ``ew-a1``, its
sign-off runs and the project's checks).

.. list-table:: Cases of the east-west derivative
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EW-1
     - The resampler zone is 20 um wide over the core's height, 2,447 um2
       of rows, against about 4,500 um2 of resampler cells after layout:
       184 %, where release 1.6 gave the unit 67.78 um.
     - high
     - Section 17.4 states that the zones fix only the SRAMs' places and
       that no unit is held to a zone, so the resampler spreads into the
       north band over the ring and the tone RAM.
     - Floorplan check on the routed layout: resampler zone 65 %,
       every zone 72 % or less against 85 %, utilization 71.5 %;
       area table by band (``make ew-area``).
   * - EW-2
     - Section 17.3 named the canceller as the source of the output
       registers, but the drain reads the cancelled words from the ring,
       and no zone held the drain or the control units.
     - high
     - Section 17.3 rewritten around the drain's path from the ring's
       channel to the output stage, and section 17.4 says where the
       control units stand.
     - Path classes on the sign-off parasitics (``make ew-paths``): ring to
       the output stage +266.5 ps at SS, east outputs +220.3 ps,
       ``out_ready`` +123.9 ps.
   * - EW-3
     - The output budget left out the 5 % derate on the insertion and the
       clock-to-output, and the inverter that drives the port, so the wire
       reach is about 20 to 30 um, not 50 um; ``in_ready`` and
       ``out_ready`` were not treated.
     - medium
     - Section 17.3 corrected: about 100 ps remain for the wire, and the
       ready signals keep their logic in the bays.
     - Sign-off port budgets at SS and FF (``slack``), path classes: east
       outputs +220.3 ps, ``in_ready`` +204.2 ps at SS.
   * - EW-4
     - With the netlist frozen, single-cycle paths now cross the die: the
       input writer's grant from the ring's arbiter back to the input
       queue, the pair-done pulse from the output stage to the registers,
       the sequencer to the output stage and the estimator to the tone RAM.
     - medium
     - None in the RTL, which the target freezes; the trials judged the
       candidates on these distances, and the run record gives each
       class's worst path.
     - Path classes at SS: input stage to the ring +147.5 ps, output
       stage to the registers +708.2 ps, sequencer to the output stage
       +163.3 ps, estimator to the tone RAM +541.4 ps; worst path of
       the run +38.4 ps, in the estimator.
   * - EW-5
     - Release 1.6's result at the 256x256 faces does not carry over: the
       ring channel now holds the writer and the canceller beside the
       faces' registers, and the tone RAM's face opens on a 20 um zone.
     - medium
     - The trials' global route was judged at each face and in the
       channel, and two further draws of the rule deck looked for windows
       on the faces.
     - Trials a, b and c (``make ew-trials``): no gcell over the adjusted
       capacity at a 256x256 face or in the channel; the tightest placed
       area, 99 to 102 %, lies beside the tone RAM's face. Router and
       rule-deck markers 0 on the final layout, with windows on each face
       in the three draws (run record section 4).
   * - EW-6
     - The IR estimate assumed an even load, while the resampler's cells
       stand over a few straps, which could raise the drop to about 1.4 %.
     - medium
     - Section 17.6 keeps the estimate and the run record gives the
       analysis with its worst spot.
     - Sign-off IR: 0.42 % on VDD and 0.42 % on VSS, the worst spots
       in the west beside the delay profile (5.5, 60.2 um) and in the
       estimator (59.5, 67.0 um), about half a strap from both feeds, not
       beside a 256x256.
   * - EW-7
     - The spare grid leaves the north band 32 um deep above its last row,
       so the farthest site is 50 um from a group along the north edge,
       where the registers and the sequencer stand, which ECOs changed
       before.
     - medium
     - No change to the grid rule of section 13.7, which the releases
       share; section 17.8 states the reach.
     - Spare check: 21 groups, farthest group 19.0 um from its
       point, farthest site 50.0 um (``make ew-spares``).
   * - EW-8
     - Section 17.1 inherited release 1.6's abstract target, which the new
       outline cannot meet, and section 17.5 said the pins keep their
       layers.
     - low
     - Section 17.1 drops the abstract target and holds only the ports;
       section 17.5 gives the layer changes.
     - Frozen check of the sign-off run (ports); the project's outline and
       floorplan checks (edges, layers, order).
   * - EW-9
     - The pin pitches of the table did not add up to the spans, and some
       keep-outs cross their zone's edge by up to 20 nm.
     - low
     - Section 17.5 gives the pitches as the tracks make them (1.488 or
       1.536 um, 1.056 or 1.104 um, 3.504 or 3.552 um); section 17.4
       notes the keep-outs, which cross no other keep-out.
     - Pin table generated from the final DEF (integration notes section
       17); floorplan check (keep-outs).
   * - EW-10
     - Bands of equal height cannot hold chains of equal length, since the
       rows beside the SRAMs are short, and a southern chain's ports add
       up to 480 um of wire, not 122 um.
     - low
     - Section 17.7 corrected: the bands are cut by count, and the port
       wire is stated.
     - Chain check in the floorplan check (16 chains of 994 or 995 and
       142); scan shift simulation 16 of 16; hold at FF in
       ``scan_shift`` in the sign-off run.
   * - EW-11
     - Section 17.2 gave the row count as the reason the SRAM pins land on
       the tracks, which the macros' place at y = 2.160 um now gives.
     - low
     - Sections 17.2 and 17.4 corrected: y = 2.160 um puts the pins on the
       M4 grid, and the four rows under the SRAMs cost 152 um2.
     - Floorplan check (macros: pins on the M4 tracks).
