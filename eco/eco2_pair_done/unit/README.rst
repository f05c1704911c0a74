.. ============================================================================
.. README.rst
.. Unit testbench of the pair-done flag
.. ============================================================================

==============================
Pair-done flag unit testbench
==============================

1 Testbench
===========

``pair_done_tb.sv`` runs the register slave ``cic_regs`` alone and drives
``pair_sent``, ``cancel_clipped`` and ``tag_error_set`` directly. STATUS is
only written and read through the AXI4-Lite slave. The bench checks the
following, in this order:

* STATUS reads 0 after the resets, and a ``pair_sent`` pulse sets bit 5
  alone.
* A write of 0xFFFF_FFDF and a write of 0x20 with a strobe low (SLVERR)
  leave the flag set, and a write of 0x20 clears it.
* The three inputs pulse together at each edge from 2 to 26 after a STATUS
  write of 0x38 is presented. In the read that follows, bits 3, 4 and 5
  must agree, and the edges must run from cleared to kept exactly once.
* The same pulses at each edge from 2 to 26 after a STATUS read is
  presented. Bit 5 must be seen by exactly the reads that see bits 3 and 4,
  and the edges must run from seen to missed exactly once.
* An AXI reset keeps the flag set and keeps it clear, and a pulse during an
  AXI reset sets it.
* A core reset clears it.

Release 1.1's bench ``tests/unit/status_tb.sv`` of the ECO's source copy runs
first on the same file. It finds the edge that applies a STATUS write from
the slave's own write decode and shows that bits 3 and 4 keep a set that
comes at that edge. Since bit 5 agrees with them at every edge, it keeps a
set at the write's own edge too, as the interface specification requires.

2 Running
=========

The script runs both benches in the simulator from the project root, with
``SIMULATOR_COMMAND`` from the make include of the tools, and exits with 1
on any failure. It uses ``build/eco2/source`` as ``make eco2-source`` writes
it.

.. code-block:: sh

   eco/eco2_pair_done/unit/run_pair_done.sh [REGS_FILE [OUT_DIR]]
   eco/eco2_pair_done/unit/run_pair_done.sh --broken

The second form makes a copy of the slave in which a clearing write wins
over a set in the same cycle and runs the first form on it. It passes only
if that run fails, which it does at the edge that applies the write.

The results on the ECO's slave are listed below.

.. list-table:: Unit results
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Edge that applies a STATUS write (release 1.1's bench)
     - 5 after the write is presented
   * - Pulses kept by a clearing write, bits 3 to 5
     - from edge 5 on
   * - Pulses seen by a read, bits 3 to 5
     - up to edge 5
   * - Broken copy
     - refused, bits 3 and 4 kept and bit 5 cleared at edge 5

3 Set path assertions
=====================

``set_path_check.sv`` is bound into the top-level testbench of the ECO's
source copy and watches ``u_stream_out.tail_sent`` and ``u_regs.pair_done``
in every bench run listed in the copy's ``design.json``. It reads RTL names,
so it runs on the RTL only. Its checks start once the core reset has been
sampled at two edges. Edge k below is the edge that completes a transfer on
the output stream. The checks are listed in the following table.

.. list-table:: Set path checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ``tail_is_last_bin``
     - ``tail_sent`` is high only at an edge with ``out_valid`` and
       ``out_ready`` high and ``out_bin`` 611
   * - ``set_after_tail``
     - after ``tail_sent`` at edge k with ``core_rst_n`` high, ``pair_done``
       is set at edge k + 1
   * - ``rise_after_tail``
     - ``pair_done`` rises at edge k + 1 only after such a ``tail_sent`` at
       edge k
   * - ``clear_after_reset``
     - ``pair_done`` is clear after the edge that follows an edge sampling
       ``core_rst_n`` low
   * - ``known``
     - ``tail_sent`` and ``pair_done`` are never unknown
   * - cancelled second halves
     - ``tail_sent`` is high at the transfer of bin 611 of every cancelled
       pair's second half, and at no other transfer

The last bins of the cancelled pairs come from the reference model.
``cancelled_tails.py`` runs every case of the copy through the model, refuses
a case whose model output differs from its expected file, and writes for
each case its line count, a checksum of its expected lines and the output
line of each cancelled pair's last bin. The checker matches each of the
bench's two case sets to a case by line count and checksum at the first edge,
and again at every edge that samples ``core_rst_n`` low after one that
sampled it high. The marks of the previous match are cleared first. A chained
run such as ``+test=reconfig,commit_shift,commit_early`` loads each case into
set 0 just before the reset that starts it, and each case is then checked
against its own last bins. A core reset within a case (the core_reset,
midsymbol_reset, saturation_flag and pair_done runs) finds the same cases and
leaves the marks unchanged. A set that matches no case is reported as a
failure at every match. An empty set is either unused or filled by the
register run with symbols that pass through, and it has no cancelled pair.
The bench counts a transfer at the tick after its edge, so at the edge its
output count is the line of that transfer.

``run_set_path.sh`` runs every bench run of ``build/eco2/source/design.json``
in the simulator, with ``SIMULATOR_COMMAND`` from the make include of the tools, and
writes into ``build/eco2/set_path``. A run passes when the simulator exits
with 0 through ``$finish`` within three times the bench's time budget, and
its log holds ``BENCH PASS`` and the checker's ``PASS``. The script exits
with 1 if any run fails.

.. code-block:: sh

   eco/eco2_pair_done/unit/run_set_path.sh
   eco/eco2_pair_done/unit/run_set_path.sh --broken

The second form makes a copy of ``cic_stream_out.v`` whose bin 611 decode
leaves out ``out_bin[5]``, runs the bench runs in order on it, and passes only
if the checker refuses one. The workload run refuses it at bin 607 of the
first pair's second half, which the copy takes for the last bin, while the
bench itself passes.

The results on the ECO's RTL are listed below. Every last bin of a cancelled
pair that left carried ``tail_sent``, and every ``tail_sent`` set the flag
one cycle later. A set while set is one that finds the flag not yet cleared
by firmware.

.. list-table:: Set path results
   :header-rows: 1
   :widths: 28 14 18 14 14 12

   * - Run
     - Transfers
     - Cancelled last bins
     - Sets from clear
     - Sets while set
     - Resets of a set flag
   * - ``+test=workload``
     - 17,136
     - 4
     - 1
     - 3
     - 0
   * - ``+test=stalls +seed=1``
     - 8,568
     - 2
     - 1
     - 1
     - 0
   * - ``+test=core_reset``
     - 2,134
     - 1
     - 1
     - 0
     - 0
   * - ``+test=axi_reset``
     - 8,568
     - 2
     - 1
     - 1
     - 0
   * - ``+test=midsymbol_reset``
     - 9,180
     - 1
     - 1
     - 0
     - 0
   * - ``+test=registers``
     - 7,956
     - 0
     - 0
     - 0
     - 0
   * - ``+test=reconfig``
     - 10,404
     - 3
     - 1
     - 2
     - 0
   * - ``+test=collide``
     - 1,836
     - 1
     - 1
     - 0
     - 0
   * - ``+test=cell_ids``
     - 1,836
     - 1
     - 1
     - 0
     - 0
   * - ``+test=saturation``
     - 1,836
     - 1
     - 1
     - 0
     - 0
   * - ``+test=saturation_flag``
     - 7,658
     - 4
     - 4
     - 0
     - 1
   * - ``+test=pair_done``
     - 17,135
     - 7
     - 6
     - 1
     - 2

The twelve runs take 12 s in all. No run transfers a cancelled pair's last
bin at an edge that samples ``core_rst_n`` low, so the reset exception of
``set_after_tail`` is not exercised. A fall of the flag without a clearing
write or a core reset is not checked here, since the clears are left to the
bench's reads.
