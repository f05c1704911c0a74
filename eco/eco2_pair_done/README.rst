.. ============================================================================
.. README.rst
.. ECO 2 of Charoite-CIC, pair-done flag, release 1.4
.. ============================================================================

==================================
Charoite-CIC ECO 2, pair-done flag
==================================

Release 1.4 is release 1.3, the low-power base, with STATUS bit 5
``pair_done`` added as a metal-only change on the base's spare cells. The
flag is described in the interface specification, section 4.2. At the ports
the release must behave exactly as release 1.3 in every cycle, apart from
that bit in STATUS read data. The ECO's sources (RTL, testbench, model, cases
and ``design.json``) are written to ``build/eco2/source`` by ``make
eco2-source``, and release 1.3's to ``build/lp/source`` by ``make
lp-source``.

The layout change is made by the scripts below, in this order, from ``make
eco2-layout``. Section 14 of the specification gives the method and
``runs/eco2.rst`` its record.

.. list-table:: Scripts of the layout change
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Step
   * - ``patch.py``, ``netlist.py``
     - map the new logic onto spare cells, find each base net that it reads
       by function, and compare the patched netlist with the reference
       netlist over random vectors
   * - ``eco.tcl``
     - connect the spares on the base's DEF, hold every other net as
       special wires, route the patched nets on M2 to M5
   * - ``splice.py``
     - write the patched nets' entries into the base's DEF and check the
       rest unchanged
   * - ``finish.tcl``
     - final database and netlist, timing of the new paths
   * - ``lef_order.py``, ``mask_diff.py``, ``windows.py``, ``picture.py``
     - abstract in release 1.3's pin order, mask comparison, rule-deck
       windows of the ECO's cells and nets, picture

1 Port trace comparison
=======================

1.1 Method
----------

``trace.py`` runs every bench run on release 1.3's RTL and on the ECO's, with
the same testbench and stimulus on both, and compares the port traces cycle
for cycle. It takes its recorder, its clock gate model and its bad inputs
from the base's port trace comparison (Charoite-CIC low-power base, section
1), so the traces hold the same 36 ports, read an eighth of a cycle before
each rising edge of ``core_clk``. The simulator command is taken from
``SIMULATOR_COMMAND``, which the make include in ``tools/`` sets.

Two testbenches are run, each on both RTLs:

* The base's testbench with its cases, over the 12 runs of release 1.3's
  ``design.json``. It never looks at bit 5, so its stimulus is the same on
  either RTL.
* The ECO's testbench with its cases, over the runs of the ECO's
  ``design.json``. Its cases differ from the base's only in the expected
  STATUS values and in the reads whose bit 5 they leave open.

Each testbench stops after four errors, which would end a run on the other
release's RTL early (the base's ``saturation_flag`` run on the ECO stopped at
cycle 238,019 of 239,954). The testbench is therefore compiled from a run-time
copy with the error limit raised to 1,000,000. The same copy runs on both
RTLs, so the stimulus stays identical and every run is compared to its end.

The ECO's ``pair_done`` run is compared only in part. It polls STATUS until
bit 5 is set, which release 1.3 never does, so on that RTL the testbench
keeps polling and its stimulus parts from the ECO's. This run passes when
the traces agree up to a cycle where only inputs of the block differ, and
the cycles after it are not compared.

1.2 Allowed difference
----------------------

Each read response is matched to its address through the handshakes in
release 1.3's trace, taken at the samples just before a rising edge of
``axi_clk``. The table below lists the only cycles in which the traces may
differ. In each of them ``s_axi_rdata`` must be the only differing port, its
value must be known on both sides, and it must differ in bit 5 alone, which
release 1.3 reads as 0.

.. list-table:: Cycles in which bit 5 of s_axi_rdata may differ
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Cycles
   * - Response
     - ``s_axi_rvalid`` high, answering a read of word 7 (0x01C, address
       bits 1 and 0 ignored)
   * - Held data
     - ``s_axi_rvalid`` low, after the handshake of such a response and
       before the next response or an AXI reset

The second kind is needed because release 1.3's slave keeps
``s_axi_rdata`` from one response until the next. Bit 5 of a STATUS read
therefore stays on the port after its response, 104,466 cycles in all in the
``reconfig`` run. A read of any other word must match in every bit, during
its response and after it.

1.3 Checks
----------

A run passes only when all of the following hold:

* The simulator ends without a time-out (600 s) and prints exactly one
  ``BENCH`` line.
* The testbench passes on its own release's RTL. On the other RTL it may
  fail only through errors on STATUS reads that differ in bit 5 alone, and
  then at its normal end.
* Both traces have the same header, a line for every cycle from 1 on, and
  no difference beyond those allowed above.
* Each trace ends with its closing line, whose count equals the testbench's
  cycle count, and both runs have the same length.

The script prints the first differing cycle with the port and both values,
and exits 1 when any run differs or fails. The traces of a whole comparison
fill about 1 GB, so only those of runs that differ or fail are kept.

1.4 Running
-----------

The comparison is run as follows:

.. code-block:: sh

   eco/eco2_pair_done/trace.py build/lp/source build/eco2/source build/eco2/trace/compare

``make eco2-trace`` runs it so. ``--runs NAME ...`` limits it to the named
``+test=`` runs of both testbenches. ``--break`` selects one of the bad
inputs listed below, and each must end with exit 1. ``make eco2-trace-broken``
runs ``read`` and ``held`` and fails unless both are refused on a difference
in ``s_axi_rdata``.

.. list-table:: Bad inputs of the comparison
   :header-rows: 1
   :widths: 12 88

   * - Option
     - Change
   * - ``read``
     - The ECO's RTL is copied and bit 5 of ``s_axi_rdata`` is inverted while
       ``s_axi_rvalid`` is high in the response to a read of any word but
       STATUS.
   * - ``held``
     - The same, while ``s_axi_rvalid`` is low after such a read.
   * - ``rtl``
     - The ECO's RTL is copied and ``out_data[0]`` is inverted while
       ``out_valid`` is low, as in the base's comparison.
   * - ``trace``
     - Bit 0 of ``out_data`` is changed in one cycle past the middle of the
       ECO's trace of the first run.
   * - ``cut``
     - The ECO's trace of the first run loses its second half and its
       closing line.

1.5 Results
-----------

All 23 whole runs gave equal traces apart from the allowed bit, and the
``pair_done`` run agreed up to its cycle 517,581 of 579,312. In all,
3,568,663 cycles were compared. The comparison took about one minute of wall time
with four simulator threads.

The runs are listed below. The cycle counts, the STATUS responses and the
held cycles were the same for both testbenches. The third and fourth columns
give the errors that each testbench reported on the other release's RTL,
all of them on STATUS reads differing in bit 5. On its own release's RTL
every run passed its testbench.

.. list-table:: Comparison of release 1.3 with release 1.4
   :header-rows: 1
   :widths: 26 14 15 15 14 16

   * - Run
     - Cycles
     - Base's testbench on 1.4
     - ECO's testbench on 1.3
     - STATUS responses
     - Held cycles
   * - ``+test=workload``
     - 441,596
     - 1 error
     - 1 error
     - 1
     - 701
   * - ``+test=stalls +seed=1``
     - 137,965
     - 1 error
     - pass
     - 1
     - 2,104
   * - ``+test=core_reset``
     - 113,685
     - pass
     - pass
     - 0
     - 0
   * - ``+test=axi_reset``
     - 125,157
     - 1 error
     - pass
     - 2
     - 2,538
   * - ``+test=midsymbol_reset``
     - 77,988
     - pass
     - pass
     - 0
     - 0
   * - ``+test=registers``
     - 20,611
     - pass
     - pass
     - 0
     - 0
   * - ``+test=reconfig``
     - 183,115
     - 6 errors
     - pass
     - 6
     - 104,466
   * - ``+test=collide``
     - 60,987
     - pass
     - pass
     - 0
     - 0
   * - ``+test=cell_ids``
     - 61,837
     - pass
     - pass
     - 0
     - 0
   * - ``+test=saturation``
     - 61,010
     - 1 error
     - 1 error
     - 1
     - 701
   * - ``+test=unframed``
     - 3,272
     - pass
     - (base only)
     - 0
     - 0
   * - ``+test=saturation_flag``
     - 239,954
     - 5 errors
     - 5 errors
     - 5
     - 2,289
   * - ``+test=pair_done``
     - 517,581 of 579,312
     - (ECO only)
     - stopped polling
     - 17
     - 161,696

On release 1.3's RTL the ECO's ``pair_done`` run reported 15 errors and
stopped at cycle 590,709 with ``pair_done not set within 100000 cycles``.
Its stimulus parts from the ECO's at cycle 517,582, where the ECO's
testbench has seen bit 5 and writes STATUS while the other still reads it:

.. code-block:: text

   trace: eco pair_done same up to cycle 517581 but bit 5 of 17 STATUS responses (34 cycles)
     and 161696 cycles of held read data, then the stimulus parts (s_axi_awvalid,
     s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_arvalid), not compared further

Each bad RTL copy was refused in 11 runs, six of the base's testbench and
five of the ECO's (``core_reset``, ``axi_reset``, ``registers``,
``reconfig``, ``cell_ids`` and the base's ``unframed``). The other runs,
``pair_done`` up to its parting cycle included, make no read of a word
other than STATUS, so they do not reach the change. For example:

.. code-block:: text

   trace: base core_reset FAIL: first difference at cycle 51548, s_axi_rdata: old 00000000, new 00000020, response of a read of 0x00c
   trace: base core_reset FAIL: first difference at cycle 51542, s_axi_rdata: old 00000000, new 00000020

The ``rtl``, ``trace`` and ``cut`` inputs were refused as in the base's
comparison, at cycles 71,448, 220,799 and 220,798 of the ``workload`` run.
