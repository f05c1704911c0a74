.. ============================================================================
.. fix.rst
.. Fixes, layout and sign-off of release 1.8
.. ============================================================================

=====================================
Function fixes (release 1.8)
=====================================

1 Design
========

Release 1.8 is release 1.7's design with two fixes of the function, the
configuration copy point and the tap grid of LTE symbol 4 (specification
sections 3.8, 3.10, 3.14 and 18). Its source is release 1.7's copy with
``fix/rtl.patch``, ``fix/model.patch`` and ``fix/tb.patch``, and every bench
case is written from the patched model (``make fix-source``). It was
synthesized on release 1.0's script with release 1.6's constraints and
SRAM masters, and laid out by release 1.7's rules, settings, floorplan
``a`` and pin stages in ``build/fix`` (run ``fix-a1``, ``make fix-final``
at four threads, 14 minutes with the views). Its final DEF has SHA-256
``380bc12b...534baf71``.

.. image:: charoite_cic_fix_final.png
   :width: 640

The picture shows the final layout by unit, coloured as in the README's
picture, with the spare groups white. The units stand where release 1.7's
stand.

2 Fixes and their tests
=======================

The copy point. A commit was copied only at a symbol start whose number was
a pair symbol of the pending copy and which was not a pair's second half.
With the pairs moved by one symbol (pair symbols 1 and 9 against active 0
and 8) every such start is the second half of an active pair, and with no
cell enabled or no framing the pair structure still marks symbol 1 as a
second half, so the commit stayed pending for good and every configuration
write was refused. The sequencer now copies at the next symbol start that
is not a pair's second half, whatever its number, and the model does the
same.

The tap grid. A tone of LTE symbol 4 lies three subcarriers from the same
tone of LTE symbol 0, and a path of delay tau turns the taps of the two
symbols apart by three subcarriers times tau. The averaging mixed them, so
a delayed channel lost cancellation with averaging on. The tap phase of a
tone of LTE symbol 4 now carries plus or minus half a ``tap_step`` per tap
in the correlation and the responses, which refers the taps of both symbols
to LTE symbol 0's grid.

The output gap of releases 1.0 to 1.5 is not mended, since those releases
are withdrawn. Its test runs on release 1.5's RTL, where it fails, and on
release 1.8's two-bank ring, where it passes.

The table gives each new run and check on the RTL before the fixes
(release 1.7's, or release 1.5's for the output gap) and on release 1.8's
(``make fix-before``, ``make fix-averaging``, ``make fix-estimator``, and
the bench through the sign-off command).

.. list-table:: Tests of the fixes
   :header-rows: 1
   :widths: 34 33 33

   * - Run or check
     - Before the fixes
     - Release 1.8
   * - ``+test=commit_shift`` (pairs moved to 1 and 9)
     - BENCH FAIL at cycle 212,321: COMMIT still 1 after 100,007 cycles of
       polling, writes answered SLVERR
     - BENCH PASS, 368,008 cycles
   * - ``+test=commit_early`` (commit before framing, no cell enabled)
     - BENCH FAIL at cycle 102,061, COMMIT still 1
     - BENCH PASS, 247,126 cycles
   * - ``+test=registers`` (a commit held over a second half)
     - BENCH FAIL at cycle 17,311
     - BENCH PASS, 21,893 cycles
   * - ``+test=channel`` (three paths, main path 20 tap spacings late)
     - BENCH FAIL at cycle 112,802, output bin 4,902, the first LTE symbol
       4 pair
     - BENCH PASS, 368,924 cycles
   * - ``+test=output_gap +seed=2`` (out_ready released 26,403 to 26,899
       cycles after the pair, 16 passes)
     - release 1.5: BENCH FAIL, 3 errors, ``out_valid`` low with
       ``out_ready`` high after bin 567 of symbol 3
     - BENCH PASS, 1,043,105 cycles
   * - Averaging check, main path 20 and 6 spacings late
     - 25.9 and 26.1 dB without averaging, 16.4 and 25.3 dB with
       ``avg_shift`` 2: FAIL
     - 25.9 and 26.1 dB without, 29.4 and 30.0 dB with: pass
   * - Estimator unit bench, 13 pairs against the model
     - 6 passed, 7 failed (every LTE symbol 4 pair)
     - 13 passed

Every run of the bench checks that ``out_valid`` stays high between a
symbol's bin 0 and its bin 611 while ``out_ready`` is 1 (interface
specification section 3.2). The output-gap sweep over the whole window in
one-cycle steps showed the gap on release 1.5 in 12 of 501 passes with
seed 2 and 1 of 501 with seed 4, none with seeds 1 and 3, and none on
release 1.8 in 2,004 passes; the issue's example at bin 415 was not
reproduced. The channel of the averaging check is the model's own draw,
so its figures differ from those first reported (27.6 and 13.1 dB).

``make fix-before`` runs each bench run above on the RTL before the fixes
and passes only when each fails with its defect's error. Pointed at
release 1.8's RTL it reported every run not caught and failed. The three
new runs and two new cases fit the sign-off command's limit of twelve runs
as chained runs (``+test=reconfig,commit_shift,commit_early`` and
``+test=collide,saturation,channel``), each case after a reset of both
resets, and ECO 2's set-path assertions identify the case again at every
reset. A copy of the RTL with the direction bit of cell-port 0 tied low
passed the workload, channel and pair_done runs, so ``commit_shift`` uses
cells 97 and 230, whose residues put cell-port 0 in that case; it then
failed at cycle 112,942.

Regenerated from the patched model, the expected output of ``workload``,
``short``, ``pair_done`` and ``reconfig`` changes (LTE symbol 4 pairs, and
the copy point in ``reconfig``), and the CRS suppression per pair of the
model's cases becomes 8.8, 10.5, 11.6 and 12.6 dB for ``workload`` (was
12.5 in the last pair) and 9.1 and 10.5 dB for ``short`` (was 10.4). The
pair drains in 27,618 cycles, as before.

3 Cost
======

The layout met timing in the flow at its first attempt: detailed routing
left 0 violations, the ECO stage found nothing to repair (0 cells added,
resized or removed), and the final database gives setup +38.5 ps at SS and
hold +8.5 ps at FF, 70,072 cells (2 SLVT) and 21,579 um2 of design area.
The table compares synthesis and global routing.

.. list-table:: Synthesis and global routing, release 1.7 against 1.8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.7
     - 1.8
   * - Cells, registers at synthesis
     - 61,154, 15,053
     - 62,360, 15,153
   * - Cell area at synthesis
     - 19,295.5 um2
     - 19,418.0 um2
   * - Setup at SS, hold at FF after global routing
     - +26.7 ps, +10.0 ps (trial ``a``)
     - +38.3 ps, +10.3 ps

4 Layout checks
===============

``make fix-checks`` (on ``380bc12b...534baf71``) passed, each check with its
bad input refused: floorplan (utilization 71.8 %, SLVT 2 of 70,072 cells,
16 chains of 15,153 flip-flops, a pin moved north refused), outline and
pins against release 1.7's final DEF (305 signal pins as released; moved
pin, swapped bits and a wider die refused), spares (21 groups, farthest
19.0 um from its point, farthest site 50.0 um), clocks (skew 38.2 ps,
insertion 296.6 ps at SS, least SRAM lead 35.0 ps at FF; a bar of 40 ps
refused), sites (0 of 1,744 off; one moved 2 um refused), views (a moved
pin and a changed arc refused), four-state 8/8 on RTL and netlist, scan
shift 16/16 chains, ECO 2's unit bench and set-path assertions (12/12),
the SRAM model (861 checks) and memory maps (12/12, four broken copies
refused), and the tests of section 2. The register skew of 38.2 ps is
closer to its bar of 40 ps than release 1.7's 28.2 ps.

5 Sign-off
==========

``make fix-signoff THREADS=4`` on a clean checkout of ``8460a57`` with an
empty build folder (run ``fix-signoff``, 204 minutes) rebuilt release
1.7's final DEF unchanged (``35064c68...75c3c14e``), built release 1.8 with
the final DEF ``380bc12b...534baf71``, equal to the working build, passed
the project's own checks and ended in ``SIGNOFF PASS charoite_cic_fix: 29
passed; not applicable: lock, antenna, levels, faults, record``. Its 14
figures are the rows of ``charoite_cic_fix`` in ``runs/signoff.csv``. The
lock check in the working checkout passed (2 of 2 items). The release run
with ``--release`` was not made, since the whole run took 204 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 1238 s
   PASS  bench        16 of 16 items passed, 1351 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 1542 s
   PASS  rtl          7 of 7 items passed, 3782 s
   PASS  ir           2 of 2 items passed, 4055 s
   PASS  drc          3 of 3 items passed, 8734 s
   PASS  gatesim      24 of 24 items passed, 10075 s
   PASS  mutants      2 of 2 items passed, 10226 s
   SIGNOFF PASS charoite_cic_fix: 29 passed; not applicable: lock, antenna, levels, faults, record

.. list-table:: Sign-off figures, release 1.7 against 1.8
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.7 (run ``ew-signoff``)
     - 1.8 (run ``fix-signoff``)
   * - Setup at SS, hold at FF
     - +38.4 ps, +7.9 ps
     - +51.8 ps, +8.1 ps
   * - Power on the workload at TT
     - 21.80 mW
     - 21.96 mW
   * - IR drop, VDD and VSS
     - 0.42 %, 0.42 %
     - 0.43 %, 0.44 %
   * - Placed cells, synthesized cells
     - 68,809, 61,150
     - 70,072, 62,356
   * - Cell area, wire
     - 11,421.2 um2, 458,358 um
     - 11,525.2 um2, 454,814 um
   * - Timed endpoints
     - 77,748
     - 78,248

The gate-level runs took most of the run. The bench's runs take 47 s
together in the sign-off command, against 40 s that it asks for, and each
run of the longest, the output hold sweep, took about 22 minutes at gate
level.

6 Continuous integration
========================

``make ci`` runs ``make fix-ci``: the sources, then three jobs side by side
(run ``fix-ci``, a clean clone of ``8460a57`` with an empty home folder,
``.ci/run`` at four threads, 727 s in all, exit 0).

.. list-table:: CI jobs of release 1.8
   :header-rows: 1
   :widths: 34 66

   * - Job
     - Result
   * - Flow: synthesis, layout through placement, floorplan check, outline
       and pin check, early sign-off, netlist equivalence
     - floorplan PASS, a pin moved north refused; outline PASS, 305 ports
       as release 1.7's abstract, moved pin, swapped bits and wider die
       refused; early SIGNOFF PARTIAL, 4 passed (placement, exceptions,
       constrained, sdc; 296 s); placed netlist EQUIVALENT to the
       synthesized one
   * - Sign-off command's function groups
     - design, bench (12 runs, 131 s), coverage (99.3 % lines, 98.7 %
       branches) and mutants (93.3 %, 28 of 30, and 95 %, 19 of 20, in 694
       s; survivors 16, 17 and 108, release 1.0's argued ones) passed
   * - Unit, memory and fix tests
     - ECO 2's pair_done bench and set-path assertions (12 of 12), SRAM
       model (861 checks), memory maps (12 of 12), estimator unit bench,
       averaging check, runs before the fixes, each with its bad inputs
       refused

The sign-off command noted that the bench runs take 49 s together, above
the 40 s it asks for, which slows the mutants and the gate-level runs; the
output hold sweep (1,043,105 cycles) is the longest run.

The equivalence of the placed netlist with the RTL ran as release 1.0's
job on release 1.8's placed netlist and four variants of it (run
``fix-eq``). None decided it.

.. list-table:: Equivalence of the placed netlist
   :header-rows: 1
   :widths: 50 20 30

   * - Job
     - Time
     - Verdict
   * - RTL reference, mode ``replace``, 600 s budget
     - 536 s
     - INCONCLUSIVE, no relation between the registers
   * - the same with both resets named, 900 s
     - 847 s
     - INCONCLUSIVE, budget used up
   * - the same with unset registers chosen after the reset
     - 858 s
     - INCONCLUSIVE, budget used up
   * - RTL reference, mode ``settled``, 900 s
     - 783 s
     - INCONCLUSIVE, budget used up
   * - synthesized netlist as reference, mode ``replace``
     - about 75 s
     - EQUIVALENT
   * - the same with the buffer of ``out_data[0]`` made an inverter
     - about 120 s
     - refused (``out_data[0]`` differs)


7 Not checked
=============

* The RTL equivalence of the placed netlist with eqcheck ended INCONCLUSIVE
  in every setting tried (run ``fix-eq``): mode ``replace`` at 600 s,
  with the resets named at 900 s (847 s used), with unset registers chosen
  after the reset (858 s) and in mode ``settled`` (783 s). It is open in
  ``signoff/pending`` as ``ci_rtl_equivalence``.
* In a probe of the netlist equivalence, an inverter of the placed netlist
  (``_069171_``, which feeds an OR gate and a full adder) made a buffer was
  still proved equivalent; whether that cone reaches a port was not looked
  into. The buffer of ``out_data[0]`` made an inverter was refused.
* The output-gap run was not run on releases 1.0 to 1.4, and the channel
  run uses ``avg_shift`` 2 only (the averaging check covers 0 and 2 on the
  model). An odd ``tap_step`` in an LTE symbol 4 pair is covered only by
  two random pairs of the estimator unit bench (``tap_step`` 0x204F and
  0xC795).
