.. ============================================================================
.. interface.rst
.. Charoite-CIC ports, registers and reset behaviour
.. ============================================================================

=======================================
Charoite-CIC interface specification
=======================================

1 Ports
=======

Every port is listed below. The input and output streams are valid/ready
interfaces: a transfer completes on a rising edge of ``core_clk`` at which
both valid and ready are 1. Data and tags must be held while valid is 1 and
ready is 0.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the datapath and configuration, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite and strobe clock, 500 MHz, edges aligned with ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - synchronous reset of the AXI4-Lite slave, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - core_clk
     - input stream handshake
   * - ``in_data``
     - in
     - 64
     - core_clk
     - one bin: {ant1 Q, ant1 I, ant0 Q, ant0 I}, 16 bits each
   * - ``in_symbol``
     - in
     - 4
     - core_clk
     - NR symbol number in the slot, 0 to 13
   * - ``in_bin``
     - in
     - 10
     - core_clk
     - bin number, 0 to 611
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - core_clk
     - output stream handshake
   * - ``out_data``, ``out_symbol``, ``out_bin``
     - out
     - 64, 4, 10
     - core_clk
     - one bin with the tags it arrived with, packed as ``in_data``
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - read data channel
   * - ``strobe_frame``
     - in
     - 1
     - axi_clk
     - marks the next NR symbol 0 that starts as the start of slot 0
   * - ``strobe_slot``
     - in
     - 1
     - axi_clk
     - marks a slot start; checked against the stream
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - scan chains: bit 15 on ``axi_clk``, bits 14 to 0 on ``core_clk``

2 Timing
========

Budgets count from the mean clock arrival at the block's registers. Every
input is driven by a BUFx2_ASAP7_75t_L and every output is loaded with 10 fF.

.. list-table:: Port budgets in the func mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``, ``core_rst_n``
     - core_clk
     - 400 ps
     - 450 ps
   * - ``out_*``
     - core_clk
     - 400 ps
     - 450 ps
   * - ``s_axi_*``, ``strobe_*``, ``axi_rst_n``
     - axi_clk
     - 1.0 ns
     - 1.0 ns

The 1,200 MHz grade (release 1.2) runs ``core_clk`` at 833 ps and
``axi_clk`` at 1,666 ps, and keeps each budget's share of its clock's
period, as the table below gives.

.. list-table:: Port budgets of the 1,200 MHz grade in the func mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_*``, ``out_*``, ``core_rst_n``
     - core_clk
     - 334 ps
     - 375 ps
   * - ``s_axi_*``, ``strobe_*``, ``axi_rst_n``
     - axi_clk
     - 833 ps
     - 833 ps

In the ``scan_shift`` mode both clocks run at 10 ns in either grade, and the
scan ports and ``scan_en`` leave the chip 3.0 ns on each side. The chip must deliver
``core_clk`` and ``axi_clk`` within 20 ps of each other at every corner.

3 Streams
=========

3.1 Input
---------

Bins must arrive in order, 0 to 611, with one symbol number for the whole
symbol. A bin whose tags break that order, a bin 0 inside a symbol included,
sets the sticky status bit ``tag_error``. It is accepted and dropped, and so
is every following bin until the next bin 0, and the symbol in progress is
dropped whole and never output. Bins dropped between two symbols set
``tag_error`` and leave a waiting first half waiting. Bins discarded after a
reset, before the first bin 0, do not set ``tag_error``.

``in_ready`` is 0 while the estimator is behind with the observations of a
pair (section 4 of the specification), for up to about 600 cycles at the
start of a pair while the pilots are generated, and while the input writer
waits for the drain in a reused slot. ``in_ready`` falls at bin 4 of a
symbol whose start waits (no free slot, or the previous pair's cancellation
for a pair's first half or a copy point), since bins 0 to 3 wait in the
input queue. At full rate it also falls at bin 4 of every symbol while the
symbol's start is decided, for one cycle when nothing else waits.

The input queue holds four bins, so ``in_ready`` falls once the bin that
waits and the three after it are queued. In a reused slot whose drain has
started, the bins of the words that the drain has read are taken first.
With the output stalled, for example, a fourth symbol is taken up to bin 12.
The input accepts at most one bin per cycle.

3.2 Output
----------

Symbols leave whole and in arrival order, one bin per cycle while
``out_ready`` is 1, each bin with the tags it arrived with. A symbol leaves
once all its bins are stored and, if it belongs to a cancelled pair, once it
is cancelled. ``out_valid`` never falls without a transfer, except at a core
reset.

4 Registers
===========

The AXI4-Lite slave decodes a 12-bit byte address in 32-bit words.
Configuration registers read back their pending copy. Address bits 1:0
are ignored. A write with any
``s_axi_wstrb`` bit low, and any access to an address not listed, is answered
SLVERR and changes nothing; such a read returns 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - rw
     - 0x0000_0020
     - [0] cell0_enable, [1] cell1_enable, [6:4] avg_shift
   * - 0x004
     - CELL_ID
     - rw
     - 0x0000_0000
     - [8:0] cell0_id, [24:16] cell1_id
   * - 0x008
     - PAIR_SYMBOL
     - rw
     - 0x0000_0800
     - [3:0] pair0_symbol, [11:8] pair1_symbol; values above 12 are stored
       as 12
   * - 0x00C
     - TAP_STEP
     - rw
     - 0x0000_0148
     - [15:0] tap_step
   * - 0x010
     - ROT_STEP
     - rw
     - 0x0000_8900
     - [15:0] rot_step
   * - 0x014
     - FREQ_OFFSET
     - rw
     - 0x0000_000B
     - [4:0] freq_offset; values above 22 are stored as 22
   * - 0x018
     - COMMIT
     - w, r
     - 0
     - write with bit 0 set: commit the pending copy (bit 0 clear: no
       effect, OKAY); reads [0] commit_pending
   * - 0x01C
     - STATUS
     - r, w1c
     - 0
     - [0] commit_pending, [1] framed, [2] slot_strobe_missed (w1c),
       [3] tag_error (w1c), [4] cancel_saturated (w1c, release 1.1),
       [5] pair_done (w1c, release 1.4), [12:8] slot count as of the
       latest symbol 0 start
   * - 0x400 to 0x4FC
     - KERNEL
     - rw
     - 0
     - 64 words; word ``32*j + 16*g + i`` holds ``K[j][g][i]``: [11:0] I,
       [27:16] Q

Fields not listed read as 0. CONTROL, CELL_ID, PAIR_SYMBOL, TAP_STEP,
ROT_STEP, FREQ_OFFSET and KERNEL form the pending copy. Between a commit and
the copy, a write to any of them is answered SLVERR and changes nothing, and
a second commit is answered OKAY and changes nothing. Writes to STATUS are
accepted at all times.

The core takes the value of a read at the fourth ``core_clk`` edge after the
edge that completes the read's address handshake (``s_axi_arvalid`` and
``s_axi_arready`` high), or later while the slave serves an earlier
transaction, and sees a change made at the third. ``commit_pending`` is set
one ``core_clk`` cycle before ``s_axi_bvalid`` of the committing write
rises. ``framed``, ``slot_strobe_missed``, ``tag_error`` and the slot count
change one cycle after the edge that accepts their bin, which is the bin 0
of a symbol 0 that starts, or for ``tag_error`` the bin that breaks the
order. A STATUS read therefore shows a commit if its address handshake
completes on or after the later handshake of the committing write, and the
other bits if it completes no earlier than two ``core_clk`` cycles before
their bin is accepted.

4.1 Saturation flag
-------------------

STATUS bit 4, ``cancel_saturated``, is new in release 1.1. Release 1.0 reads
it as 0.

The canceller writes each cancelled bin pair back into the ring with every I
and Q component limited to 16 bits, so a difference above 0x7FFF is stored as
0x7FFF and one below 0x8000 as 0x8000. The flag is set when any component of
a cancelled bin, of either antenna, is limited in this way. Bins of symbols
that pass unchanged never set it, and neither does a cancelled component
whose difference lies within the 16-bit range, even where it equals 0x7FFF
or 0x8000.

The flag is set at the first ``core_clk`` edge after the edge that writes the
clipped bin back into the ring, a latency of one ``core_clk`` cycle. The
write-back itself is not seen at the ports. The bin leaves on ``out_data``
after its write-back, so a STATUS read whose address handshake completes
after the clipped bin has left the block always returns the flag set, unless
a clear or a core reset came between.

A STATUS write with bit 4 set clears the flag, and a write with bit 4 clear
leaves it. Where a clip and a clearing write take effect in the same
``core_clk`` cycle, the flag stays set, as bits 2 and 3 do. The core reset
clears the flag. The AXI reset alone leaves it unchanged.

From release 1.6 on the canceller writes back four bins of a word at once,
so a clip in the first two bins of a word sets the flag two ``core_clk``
cycles later than in releases 1.1 to 1.5, with the write-back of the word's
last two bins. The guarantee above is unchanged, since the bin still leaves
after its write-back. The directed clip case of release 1.7's tests reads
STATUS in both cycles: release 1.6's RTL returns the flag clear where
release 1.5's returns it set, and both return it set once the clipped bin
has left.

4.2 Pair-done flag
------------------

STATUS bit 5, ``pair_done``, is new in release 1.4. Releases 1.0 to 1.3 read
it as 0.

A cancelled pair is a pair whose two halves were both stored and cancelled:
its first half started with a cell enabled and framing established, and its
second half was the next symbol. A symbol belongs to one pair at most, the
earlier one. The flag is set when the last bin (bin 611) of a cancelled
pair's second half leaves on ``out_data``, that is, on the ``core_clk`` edge
that completes its transfer with ``out_valid`` and ``out_ready`` high. Bins
of pairs that pass unchanged never set it: pairs with no cell enabled, pairs
before framing, and pairs with a dropped symbol. Where either half of a pair
is dropped (section 3.1), or the symbol after a first half is not its
second half, the pair is not cancelled, and the flag is not set for that
pair. Every symbol of it that is kept leaves unchanged, unless it is the
first half of a later pair (section 3.2 of the specification). The first
half of a cancelled pair does not set it.

The flag is set at the first ``core_clk`` edge after the edge that completes
that transfer, a latency of exactly one ``core_clk`` cycle. With the read
timing of section 4, a STATUS read whose address handshake completes on or
after the edge of that transfer always returns the flag set, unless a
clearing write or a core reset came between.
A read whose handshake completes earlier may return it set or clear. A pair
does not set the flag before its last bin is accepted, however long
``out_ready`` holds that bin.

A STATUS write with bit 5 set clears the flag, and a write with bit 5 clear
leaves it. A write takes effect in one ``core_clk`` cycle, as for bits 2 to
4, and where a set and a clearing write take effect in the same cycle, the
flag stays set. The core reset clears the flag and has priority over a set
in the same cycle, also in the middle of a pair, and a pair whose
cancellation or output a core reset cuts short does not set it. The AXI
reset alone leaves it unchanged, and a pair that ends during an AXI reset
still sets it.

Firmware that wants the saturation flag of one pair clears bits 4 and 5
together, waits for bit 5, and then reads bit 4 from the same STATUS read.
Every write-back of a pair comes before its last bin leaves, so bit 4 then
covers that pair, provided two conditions hold:

* The clear took effect before the pair's first write-back. A clear issued
  while a pair is being cancelled or drained gives that pair's bit 5 with
  only part of its clips, so firmware that starts at an arbitrary time
  discards the first bit 5 after its clear and clears again.
* No write-back of the next pair came before the read. The next pair's
  cancellation can start only after its second half is stored and its
  responses are computed, so this holds unless ``out_ready`` holds the
  output back for about as long as the next pair's input and estimation.

Firmware waits for bit 5 only while pairs are cancelled, since pairs with no
cell enabled or before framing never set it.

The flip-flops of the flag and of the logic that tracks a pair to the output
are not in a scan chain. In the ``scan_shift`` mode they take whatever their
inputs carry while the chains shift, so after scan the flag is unknown and
can be set without a cancelled pair until a core reset clears them all.
This holds for release 1.4. From release 1.5 on they are scan flip-flops on
the chains like every other register, so after scan the flag holds what the
chains left in it until a core reset, as every other status bit does.

5 Resets
========

5.1 Core reset
--------------

``core_rst_n`` must stay low for at least two ``core_clk`` cycles.

* ``in_ready`` and ``out_valid`` fall at the first ``core_clk`` edge that
  samples ``core_rst_n`` low. A transfer that completes on that edge belongs
  to the block as it was before the reset.
* The rest of the core logic is reset from the next edge on, including the
  ring, the configuration (pending and active), the kernel, the averaged
  taps' history and framing.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at the first
  ``axi_clk`` edge that samples ``core_rst_n`` low. A write accepted before
  they fall either completes before the registers are reset or is answered
  SLVERR. A write with either of its handshakes before they fall counts as
  accepted before them. A read in flight is answered SLVERR with data 0 if
  the core reset overtakes it.
* A strobe sampled while the core is in reset, up to the first ``axi_clk``
  edge that samples ``core_rst_n`` high, is ignored.
* After the reset ends, ``in_ready`` rises at the first ``core_clk`` edge that
  samples ``core_rst_n`` high, so the first input transfer can complete on the
  second such edge. Each AXI ready output rises at the first ``axi_clk`` edge
  that samples both resets high and finds no request from before the reset
  still to be answered on its channel, so the first AXI transfer can
  complete on the second such edge. Such a request waits, for example,
  while ``s_axi_bready`` holds back an earlier response.
* The input then discards bins until the next bin 0, which is the first bin
  stored. Pairs are not cancelled until framing has been established again by
  a ``strobe_frame`` and the next symbol 0 that starts.

5.2 AXI reset
-------------

* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` fall at the first ``axi_clk`` edge that samples
  ``axi_rst_n`` low, and the slave is reset from the next edge on.
* A write already passed to the core completes there without a response.
* The datapath, the configuration, the strobes and the streams are not
  affected.
* After the reset ends, the ready outputs rise at the first ``axi_clk`` edge
  that samples both resets high, so the first AXI transfer can complete on the
  second such edge.

6 Shared resources
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Outcome
   * - Ring bank (input writer, canceller read and write-back, drain)
     - A ring word is written by the input, then read and written back by the
       canceller once for each antenna and half, then read by the drain, in
       that order. A slot is given to a new symbol once its drain has
       started, and the input writer never passes the drain within the slot.
       Requests to other words of one bank are granted in an order that is
       free and changes no output.
   * - Tone RAMs
     - The estimator writes them only in the response phase and the
       resampler reads them only in resampling, which follows it and ends
       before the next pair starts.
   * - ``u_delay_profile``
     - Correlation, averaging and response reads of one pair run one after
       the other. The next pair's start waits in the input queue until the
       previous pair's cancellation has ended.
   * - AXI write and read of one register
     - The slave serves one transaction at a time. A read waits while a
       write address or write data is held, so every write that arrives
       before it is served is served first, and the read returns the value
       of the last of them.
   * - Pending and active copies
     - A commit whose ``s_axi_bvalid`` rises before the bin 0 of the next
       symbol start is presented counts for that start. A commit whose
       ``s_axi_bvalid`` rises after that bin is accepted counts for a later
       start. Between those two points the order is free.
   * - Strobes and the slot count
     - A ``strobe_frame`` sampled at least 8 ``core_clk`` cycles before the
       bin 0 of a symbol 0 that starts is accepted marks that symbol. One
       sampled later marks the next symbol 0 that starts.
