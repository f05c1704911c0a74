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
