.. ============================================================================
.. plan.rst
.. Charoite-CIC specification, floorplan and clocking
.. ============================================================================

======================================
Charoite-CIC specification
======================================

1 Design
========

Charoite-CIC removes the cell-specific reference signals (CRS) of two LTE
cells from the NR FFT output of one 20 MHz dynamic-spectrum-sharing carrier
with two receive antennas. It is one flat ASAP7 macro, ``charoite_cic``,
clocked by ``core_clk`` at 1.0 GHz, with seven SRAM macros. It sits in the
receive column between the NR FFT to the south and the NR demodulator to the
north.

Every NR symbol enters a ring of three symbol slots and leaves in arrival
order. Each LTE CRS symbol straddles a pair of NR symbols. For such a pair the
estimator correlates the CRS observations of both NR symbols against the
generated pilots while the bins arrive, averages the delay-domain taps and
turns them into responses at the 200 CRS tones. The resampler regenerates
each tone's pilot, rotates it for the first NR symbol and spreads it into NR
bins through the leakage kernel. The canceller subtracts the sum from the
stored bins, saturates the result and writes it back into the ring, from
which the pair is drained. Symbols without CRS pass through the ring
unchanged.

The ports and registers are specified in the Charoite-CIC interface
specification. This document gives the function, the schedule, the memories,
the clocks and the floorplan.

2 Conventions
=============

All arithmetic is two's complement. The following operators are used
throughout, and the reference model implements exactly these.

.. list-table:: Arithmetic operators
   :header-rows: 1
   :widths: 25 75

   * - Operator
     - Definition
   * - ``rnd(x, n)``
     - Round half up by ``n`` bits: ``floor((x + 2^(n-1)) / 2^n)``, for n > 0
   * - ``sat(x, w)``
     - Clamp ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``
   * - ``wrap(x, w)``
     - Keep the low ``w`` bits of ``x`` as a signed number
   * - ``a * b`` on complex values
     - ``(ar*br - ai*bi) + j(ar*bi + ai*br)``, each component exact
   * - ``rnd``, ``sat`` on complex values
     - Applied to each component separately

A complex sample is written ``{I, Q}`` and stored with I in the low half.

3 Function
==========

3.1 Bins and symbols
--------------------

An NR symbol has 612 bins, numbered 0 to 611 in arrival order. Each bin holds
a complex 16-bit sample for each antenna, ``Y[a][b]`` for antenna ``a`` in 0
and 1. The stream tags every bin with its NR symbol number ``n`` (0 to 13
within a slot) and its bin number ``b``.

3.2 Pairs
---------

Two CRS-bearing LTE symbols fall in each 0.5 ms slot, LTE symbols ``l = 0``
and ``l = 4``. LTE symbol 0 straddles NR symbols ``P0`` and ``P0 + 1``, and
LTE symbol 4 straddles ``P1`` and ``P1 + 1``, where ``P0`` and ``P1`` are the
configuration fields ``pair0_symbol`` and ``pair1_symbol`` (reset values 0
and 8). The two NR symbols of a pair are called its first half (``j = 0``)
and its second half (``j = 1``).

A pair is cancelled when all of the following hold:

* framing is established (section 3.3);
* at least one cell is enabled in the active configuration;
* the first half arrives whole (bins 0 to 611 in order, one symbol number)
  with symbol number ``P0`` or ``P1``, and the next symbol to start, its
  second half, has the next symbol number and also arrives whole;
* neither half is itself the second half of an earlier pair.

Every other symbol, and both halves of a pair that fails a condition, pass
through unchanged. A symbol that does not complete a pair, or follows a
dropped first half, can start a pair of its own. A first half waits in the
ring until its second half has arrived or failed. When ``pair0_symbol``
equals ``pair1_symbol`` the pair is taken as LTE symbol 0. A pair keeps the
configuration, slot number and framing of its first bin 0 to the end.

3.3 Slot number and framing
---------------------------

The Gold sequences need the LTE slot number ``ns`` (0 to 19), which equals
the NR slot number at 30 kHz spacing. A pulse on ``strobe_frame`` marks the
next NR symbol 0 that starts on the input as the first symbol of slot 0. The
block keeps the slot count itself from then on. Every later symbol 0 that
starts advances ``ns`` by one, modulo 20 (a bin 0 dropped as a tag error
starts no symbol). Input stalls therefore cannot move the count. Framing is
established by the first such symbol 0 after a ``strobe_frame`` and is lost
only by a core reset. A later ``strobe_frame`` sets ``ns`` to 0 again at the
next symbol 0 that starts.

The strobe must reach the block at least 8 ``core_clk`` cycles before the bin
0 of the symbol 0 that it marks is accepted. ``strobe_slot`` is checked, not
used: when framing was already established before a symbol 0 starts, and no
``strobe_slot`` has arrived since the previous symbol 0 start, the sticky
status bit ``slot_strobe_missed`` is set.

3.4 Pilots
----------

For each cell ``c`` (0 serving, 1 neighbour) with physical cell ID ``N`` (0 to
503) the pilots of LTE symbol ``l`` in slot ``ns`` come from the length-31
Gold sequence of TS 36.211, section 7.2, with

``c_init = (2^10 * (7 * (ns + 1) + l + 1) * (2*N + 1) + 2*N + 1) mod 2^31``

(normal cyclic prefix). ``x1`` starts at 1 followed by thirty zeros,
``x2`` holds ``c_init``, and ``c(i) = x1(i + 1600) xor x2(i + 1600)``. The
pilot of CRS tone ``m`` (0 to 199) is the unscaled QPSK value

``p[c][m] = (1 - 2*c(2*m + 20)) + j(1 - 2*c(2*m + 21))``

which is the standard's ``r(m')`` with ``m' = m + 10`` for 100 resource
blocks, scaled by the square root of 2. Ports 0 and 1 of a cell use the same
pilots.

3.5 Tone positions
------------------

CRS tone ``m`` of cell ``c`` and port ``p`` lies on LTE subcarrier

``k = 6*m + ((v + N mod 6) mod 6)``

with ``v = 0`` for port 0 and ``v = 3`` for port 1 in LTE symbol 0, and the
two values swapped in LTE symbol 4. Its position in NR half-bins is

``h = k + freq_offset + (1 if k >= 600 else 0)``

where the last term skips the LTE DC subcarrier and ``freq_offset`` (0 to 22,
reset value 11) places the LTE grid on the NR grid. The tone's centre bin is
``b0 = h >> 1`` and its alignment is ``g = h & 1``: 0 when the tone lies on a
bin centre, 1 when it lies midway between bins ``b0`` and ``b0 + 1``. A
cell-port is numbered ``q = 2*c + p``. When the two cells have the same
``N mod 6``, their tones collide on the same bins, and both are still
estimated and cancelled.

3.6 Observations
----------------

For each half ``j`` of the pair, antenna ``a``, cell-port ``q`` and tone
``m``, the observation is formed from the bins as received, before any
cancellation, with ``Y`` the received bins of half ``j``. A tone on a bin
centre is seen in its own bin. A tone midway between two bins leaks into both
in antiphase, so their difference is taken, turned by a quarter turn and
scaled by 201/256 (close to pi/4), which gives both alignments the same gain:

``x = Y[a][b0]`` for ``g = 0`` (17 bits)

``D = Y[a][b0] - Y[a][b0 + 1]``, ``W = rnd(201 * D, 8)``,
``x = j * W = {-W.Q, W.I}`` for ``g = 1`` (17 bits)

``o = x * conj(p[c][m])`` (18 bits)

A stream is one cell-port on one antenna, numbered ``s = 4*a + q``, eight in
all. The frequency of a tone relative to the NR carrier centre, in LTE
subcarriers, is ``nu = h - 612``.

3.7 Twiddles
------------

A phase is a 16-bit fraction of a turn. The twiddle of phase ``f`` is
``T(f) = {C, S}`` with ``u = (f + 32) >> 6`` (mod 1024),
``C = rnd(2047 * cos(2*pi*u/1024))`` and ``S = rnd(2047 * sin(2*pi*u/1024))``
rounded half up to integers, 12 bits each. The table is generated from this
formula and committed with its generator.

3.8 Tap correlation
-------------------

For each stream ``s`` and tap ``d`` (0 to 23) the running sum is

``R[s][d] = wrap( sum over j, m of rnd(o * T(f_corr), 14), 24 )``

``f_corr = (d * t + (1 - j) * nu * rot_step) mod 2^16``

``t = m * tap_step`` in LTE symbol 0

``t = m * tap_step + e * (tap_step >> 1)`` in LTE symbol 4

where ``tap_step`` (reset value 328) sets the delay spacing of the taps and
``rot_step`` (reset value 35072) is the phase advance of a tone one LTE
subcarrier from the carrier centre between the two NR FFT windows, about
0.535 of a turn (the windows are 1,096 samples apart at 30.72 MHz). The
responses are referred to the second half, whose window holds the whole LTE
symbol, and the second term turns the first half's observations into that
frame, so both halves add coherently. ``nu * rot_step`` is taken modulo
2^16 with ``nu`` negative below the carrier centre. Each component is added with wrap-around at 24
bits. The sums start from zero at the first observation of each pair.

In LTE symbol 4 a cell-port's tone ``m`` lies three subcarriers above or
below its place in LTE symbol 0 (section 3.5), which is half a ``tap_step``
of tap phase per tap. The offset ``e = (k - k0) / 3``, +1 or -1, with ``k0``
the subcarrier of the same tone in LTE symbol 0, refers the taps of both LTE
symbols to the subcarrier grid of LTE symbol 0, so that the averaging of
section 3.9 adds them coherently.

3.9 Averaging
-------------

After the last bin of the pair's second half, each tap is scaled and averaged
with the tap kept from the previous pair:

``U = rnd(R[s][d], 9)`` (16 bits)

``A[s][d] = A_old + rnd(U - A_old, avg_shift)``, or ``U`` when ``avg_shift``
is 0, for the first pair after a core reset, and for the first pair after a
configuration copy.

``avg_shift`` (0 to 7, reset value 2) sets the averaging time constant.

3.10 Responses
--------------

The response of stream ``s`` at tone ``m`` is

``H[s][m] = sat( sum over d of rnd(A[s][d] * T(f_resp), 10), 16 )``

``f_resp = (- d * t) mod 2^16``

with the tone's tap phase ``t`` of section 3.8 in the pair's LTE symbol.

The 24 rounded products are summed exactly before saturation. The responses
of a disabled cell are zero.

3.11 Regeneration and rotation
------------------------------

For half ``j`` the regenerated pilot of stream ``s`` at tone ``m`` is

``G0 = sat( H[s][m] * p[c][m], 16 )``

``G = sat( rnd(G0 * T(-nu * rot_step mod 2^16), 11), 16 )`` for ``j = 0``,
and ``G = G0`` for ``j = 1``.

3.12 Resampling
---------------

The kernel table holds four kernels of 16 complex coefficients, each
component 12 bits: ``K[j][g][i]`` for half ``j``, alignment ``g`` and tap
``i`` (0 to 15). Firmware loads them. Tap ``i`` of a tone at centre bin
``b0`` falls on bin ``b = b0 - 7 + i``, so that taps 7 and 8 are the two
nearest bins of a half-bin tone. The interference estimate of bin ``b`` of
half ``j`` on antenna ``a`` is

``E[a][b] = wrap( sum over q, m with 0 <= b - b0 + 7 <= 15 of rnd(G * K[j][g][b - b0 + 7], 9), 24 )``

Contributions that fall outside bins 0 to 611 are dropped.

3.13 Cancellation
-----------------

Each bin of both halves of a cancelled pair leaves as

``Z[a][b] = sat( Y[a][b] - E[a][b], 16 )``

and every other bin leaves unchanged. Bins leave in arrival order with the
tags they arrived with.

From release 1.1 the canceller also reports whether ``sat`` limited any
component. Where ``Y - E`` lies outside -32,768 to 32,767 for the I or Q
component of either bin of a written-back pair, the canceller's register
``clipped`` is set with the write-back, and the register block sets STATUS
bit 4 (``cancel_saturated``) at the next ``core_clk`` edge. The register is
specified in the interface specification, section 4.1.

3.14 Configuration
------------------

Firmware writes the cell IDs, cell enables, ``pair0_symbol``,
``pair1_symbol``, ``tap_step``, ``rot_step``, ``freq_offset``, ``avg_shift``
and the kernel into a pending copy, then writes the commit register. The
active copy, which every unit reads, takes the pending copy at the first
symbol start after the commit that is not the second half of a pair (section
3.2), whatever its symbol number and whether or not the pair is cancelled.
Its bin 0 waits in the input queue, like the first bin of a pair, until the
previous pair's cancellation has ended, and the copy is made when it leaves
the queue, so COMMIT reads 1 until then. A commit counts for that bin 0 if
it was pending when the bin was accepted. A pair therefore never mixes two
configurations, and a commit takes effect within two symbols of a stream
that runs. Between the commit and the copy, writes to the pending copy are
refused with SLVERR and change nothing. A commit stays pending while no
symbol starts. The status register shows a pending commit.

4 Schedule and throughput
=========================

Four MAC lanes serve the estimator, and ``RESAMPLE_LANES`` lanes (4) serve the
resampler. The phases of a pair are these.

.. list-table:: Phases of a cancelled pair
   :header-rows: 1
   :widths: 30 30 40

   * - Phase
     - When
     - Cycles
   * - Tap correlation
     - while the pair's bins arrive
     - about 16,000 a half, paced by ``in_ready``
   * - Averaging and responses
     - after the last bin of the second half
     - about 9,700 (200 tones x 24 taps x 8 streams / 4 lanes)
   * - Resampling and cancellation
     - after the responses
     - about 17,200 (4 passes x 153 groups x 28)
   * - Drain of the second half
     - after its cancellation
     - 612

Each of the 1,600 observations of a half adds 24 products into the running
sums of its stream, five to a word of the delay-profile RAM, so every
observation costs five reads and five writes of its single port. The port
therefore sets the pace at about 10 cycles an observation, and ``in_ready``
holds the FFT back while a half is correlated. An NR symbol lasts about
35,700 cycles, so the pacing never costs the carrier its rate, and it ends
with the last bin, outside the drain budget.

In a resampling pass (one half on one antenna) the lanes compute adjacent
bins together, group by group. For each group the tone window steps through
the tones whose kernels reach the group, four cell-port pilots per step, and
each lane adds the product for its own bin. A group of 4 bins needs at most
7 tone steps of 4 cycles, so a pass takes about 153 x 28 = 4,284 cycles. The
first half is drained while the second is resampled. From the last input bin
the pair is therefore drained after about 27,500 cycles, against the limit of
32,000. The testbench's workload run measures it as
``FIGURE pair_drain_cycles``.

5 Memories
==========

All seven macros are single-port, clocked by ``core_clk``, and stand behind
wrappers that register the request and the read data beside the macro. A
read presented in cycle 0 returns its data in cycle 3. Neither macro has a
write mask, so every write is a whole word.

.. list-table:: Memories
   :header-rows: 1
   :widths: 28 18 54

   * - Instances
     - Macro
     - Contents
   * - ``u_ring_bank0`` to ``u_ring_bank3``
     - 256 x 128
     - the ring: word ``w = 306*slot + (b >> 1)`` of 918 lies in bank ``w mod 4``
       at row ``w >> 2``; bits 63:0 hold the even bin and 127:64 the odd bin,
       each as {ant1 Q, ant1 I, ant0 Q, ant0 I}
   * - ``u_tone_ant0``, ``u_tone_ant1``
     - 256 x 128
     - word ``m`` (200 used) holds ``H[s][m]`` for the antenna's four
       cell-ports, cell-port ``q`` in bits ``32q+31:32q`` as {Q, I}
   * - ``u_delay_profile``
     - 64 x 256
     - words 0 to 39: running sums, stream ``s`` in words ``5s`` to
       ``5s+4``, tap ``5w+i`` of word ``w`` in bits ``48i+47:48i`` as
       {Q 24, I 24}; words 40 to 63: averaged taps, stream ``s`` in words
       ``40+3s`` to ``42+3s``, tap ``8w+i`` in bits ``32i+31:32i`` as
       {Q 16, I 16}

Bits that a layout leaves unused are written as zero.

6 Clocks, resets and modes
==========================

``core_clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) come from one source, and
every rising edge of ``axi_clk`` coincides with a rising edge of
``core_clk``. Paths between them are ordinary synchronous paths of one
``core_clk`` period. The chip delivers the two clock pins within 20 ps of each
other at every corner, and the ``func`` constraints add 20 ps of uncertainty
between the clocks, both ways, for setup and hold. There is no asynchronous
clock and no synchronizer.

Both resets are synchronous and active low. ``core_rst_n`` resets the
datapath, the sequencer and the configuration, which all live in
``core_clk``. ``axi_rst_n`` resets only the AXI4-Lite slave. The interface
specification gives each port's behaviour around a reset.

Two modes are constrained: ``func``, with ``scan_en`` held at 0, and
``scan_shift``, in which both clocks run at 100 MHz and ``scan_en`` is timed
as an input. Capture uses ``func`` timing. Every register outside the SRAM
arrays is scanned, in 15 chains on ``core_clk`` and one on ``axi_clk``.
Clock gates are ICG cells behind the ``cic_clock_gate`` wrapper, with their
test enable on ``scan_en``.

7 Sizing
========

The first synthesis counted the cells of each unit against the estimates of
the plan, with the units' modules kept. The table below gives the counts at
four resampler lanes.

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Estimate
     - Synthesized
   * - stream and ring control
     - 3,500
     - 5,922
   * - CRS generator
     - 1,500
     - 2,211
   * - estimator
     - 21,000
     - 21,558
   * - resampler
     - 22,000
     - 24,665
   * - registers and sequencer
     - 4,000
     - 1,724
   * - SRAM wrappers and top level
     -
     - 4,455
   * - total
     - 52,000
     - 60,535

About a third of the netlist comes from the flip-flops rather than the
function: the scan flip-flops of the kit drive QN alone, so a register that
holds its RTL value needs an inverter, and the kit has no enable flip-flop,
so every register with an enable needs a hold multiplexer.

``RESAMPLE_LANES`` was chosen from the resampler's count and the pair's
drain time, both measured on the RTL. Three lanes would come nearest the
planned size (22,624 resampler cells) but take up to 22,437 cycles to
resample a pair, so the pair is drained 32,829 cycles after its last bin, over
the limit. Four lanes (24,665 cells) give 27,618 cycles, and five (28,478
cells) 24,844. ``RESAMPLE_LANES`` is therefore 4. Nothing was padded or cut
to reach a size.

8 Floorplan
===========

The block is a strip at a 3:1 aspect ratio with its long edges east-west.
The core is sized at 54 % utilization from the synthesized cells (9,117.9
um2) and the seven SRAMs (6 x 16.72 x 84.0 + 33.25 x 46.8 = 9,983.0 um2),
which gives 35,372 um2. In whole rows of 0.27 um and sites of 0.054 um this is
a core of 325.728 x 109.080 um at (1.08, 1.08) um in a die of 327.888 x
111.240 um. The row count puts the core's north edge on the M4 track grid, so
the SRAM pins land on tracks.

The SRAMs stand upright against the north edge with 1 um keep-outs, which
leaves a band of full-length rows along the south edge. The zones below run
from west to east. The SRAM zones keep the macro width and keep-outs, and the
four logic zones share the remaining width, each 3.7 % wider than planned.

.. list-table:: Zones
   :header-rows: 1
   :widths: 22 14 64

   * - Zone
     - Width (um)
     - Contents
   * - control
     - 20.73
     - ``cic_regs``, ``cic_sequencer``, west pins
   * - delay-profile RAM
     - 35.25
     - ``u_delay_profile``, pins east, estimator logic below
   * - estimator bay
     - 43.54
     - MAC lanes, delay-profile register blocks beside the SRAM pins
   * - tone RAM 0
     - 18.72
     - ``u_tone_ant0``, pins east
   * - resampler bay
     - 68.43
     - tone RAM read registers, tone window, resampler lanes
   * - tone RAM 1
     - 18.72
     - ``u_tone_ant1``, pins west
   * - stream bay
     - 18.45
     - input stage, canceller, drain, output stage
   * - ring pair A
     - 51.44
     - ``u_ring_bank0`` pins east, read registers, ``u_ring_bank1`` pins west
   * - ring pair B
     - 50.44
     - ``u_ring_bank2`` pins east, read registers, ``u_ring_bank3`` pins west

The input stream's pins are on the south edge and the output stream's on the
north edge, over the stream bay. AXI, strobes, resets, ``axi_clk`` and scan
are on the west edge, and ``core_clk`` enters at the middle of the south edge.
Signals use M1 to M7. The grid has M1 and M2 rails, M5 straps north-south
that also reach the SRAMs' M4 supply stripes, M6 straps east-west, M7 straps
north-south that join M6 to the mesh, and M8 and M9 straps, of which the M9
straps are the block's VDD and VSS pins. The bit-slice script places the MAC
lanes' pipeline and accumulator registers, the tone window, the ring read
registers and the delay-profile register blocks in bit order beside the SRAM
data pins, and the placer places the rest around them.

9 Timing
========

The flat layout is timed as a whole, so the sign-off timing of the macro is
its flat timing. At the slow corner the period is 1,000 ps less 30 ps of
setup uncertainty, with 5 % derates on cells and nets and 10 % on the
typical-only SRAM views. Synthesis builds for a 10 % late derate, 5 % over
layout's, to leave room for the clock tree and routing. SRAM address, control
and write data are registered in the wrapper beside the macro, and read data
is registered there too, so every SRAM path is a register path of its own.
The stream ports are registered, and ``core_rst_n`` reaches the stream
handshake registers directly. Paths between ``core_clk`` and ``axi_clk`` are
one ``core_clk`` period with 20 ps more uncertainty. There is no multicycle
or false path.

10 RTL freeze
=============

The RTL is frozen at commit ``78b8d5a``. At that commit synthesis gives
59,106 cells with 9,114.0 um2 of cell area, besides the 9,983.0 um2 of the
seven SRAMs. At 54 % utilization and the 3:1 aspect ratio this sets the core
at 325.728 x 109.080 um and the die at 327.888 x 111.240 um, as derived in
section 8. A later change to the RTL needs a reason from a report, a review
or a failing test, and is recorded in ``runs/``.

The outline is frozen with the RTL. The layout scripts take the figures
below as given and no longer derive them from synthesis, so a later
netlist cannot move them, and the floorplan check fails when the die, the
core or the row count differs. Coordinates are in um from the die's
south-west corner.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Die
     - (0, 0) to (327.888, 111.240), 36,474.3 um2
   * - Core
     - (1.080, 1.080) to (326.808, 110.160)
   * - Rows
     - 404 rows of 0.270 um, sites of 0.054 um
   * - Zone edges, west to east
     - 1.080, 21.815, 57.065, 100.608, 119.328, 187.754, 206.474, 224.928,
       276.368, 326.808 (control, delay, estimator, tone 0, resampler,
       tone 1, stream, ring pair A, ring pair B)
   * - West pins (M4)
     - y from 2.000 to 109.240
   * - Input stream pins (M5, south)
     - x from 206.474 to 224.928
   * - Output stream pins (M5, north)
     - x from 206.474 to 224.928
   * - ``core_clk`` (M5, south)
     - x = 163.932

11 ECO 1: saturation flag
=========================

Release 1.1 adds the saturation flag of section 3.13 as an ECO on the routed
layout of release 1.0. The 1.0 RTL, testbench, model and layout scripts stay
as they are, so that make still rebuilds release 1.0. The change is a patch
in ``eco/eco1_saturation_flag/``, which make applies to a copy under
``build/eco1/source``. The 1.0 synthesis script turns the copy into the
ECO's reference netlist.

11.1 Change
-----------

The patch adds two registers and changes one.

.. list-table:: Registers of the change
   :header-rows: 1
   :widths: 40 14 46

   * - Register
     - Change
     - Function
   * - ``u_canceller.clipped``
     - new
     - set with each write-back whose subtraction clipped
   * - ``u_regs.cancel_saturated``
     - new
     - STATUS bit 4, set by ``clipped``, cleared by a write of 1 or the core
       reset
   * - ``u_regs.core_data[4]``
     - changed
     - read data bit 4, now with STATUS bit 4

The set path runs west from the canceller's registers to the register
block. It is one register to register path of ``core_clk``. Before the new
flip-flops were fixed, the ECO script placed each one beside its data cone,
beside its loads and at the mean of both, and timed it there. The input of
``clipped`` passes the subtractors and is the tighter of its two paths, so
``clipped`` stays on the data side, at x = 182.7 um, and
``cancel_saturated`` beside the read logic at x = 121.4 um. The set path
between them then has 616.6 ps of setup slack at SS.

11.2 Method
-----------

The ECO script takes the routed release 1.0 database that make builds. It
copies the fan-in cone of each changed register from the reference netlist,
joined to the released logic by register, macro and port names, removes the
cells that only fed the old cone, and gives each new flip-flop the scan twin
of its cell, the clock leaf and scan enable of the nearest released
flip-flop on an ungated ``core_clk`` branch, and a place after that
flip-flop on its chain, with an inverter so that the chain keeps its
polarity. New cells are placed at the mean of the cells they connect to,
and legalized with every released cell locked. Fill is taken out and put
back by the 1.0 finish stage, whose names follow row and site, so that only
the fill where new cells stand differs. Only nets with a new or removed pin
are routed again, by incremental global routing and detailed routing. The
1.0 flow's ECO and finish stages then repair timing on extracted wires, fill
and write the final files.

11.3 Targets
------------

The targets below were set from the synthesized cones before the
layout run that release 1.1 signs off. The count of rerouted nets was
first set at 700 from the cones alone. The first layout trial
(``eco1-trial`` in ``runs/eco1.rst``) showed that detailed routing also
rewires about 200 released nets next to the new wires, which no edit
touched, so the target was raised to 900 before that run. Synthesis of the copy gives 367 combinational cells in the three cones
(315 for ``clipped``, 35 for ``cancel_saturated`` and 41 for read data bit
4, with shared cells counted once), 376 nets inside them and 228 nets where
they meet the released logic.

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``
     - 400 at most
     - 367 cone cells, 2 flip-flops and 2 scan inverters, with 29 for
       timing and electrical repair
   * - ``cells_moved``
     - 0
     - every released cell is locked
   * - ``nets_rerouted``
     - 900 at most
     - 604 cone nets, the clock leaves, scan enables and chain links of the
       new flip-flops and the inputs of removed cells, and the neighbours
       that detailed routing moves to clear its markers

Setup, hold, port budgets, IR drop, the SLVT share and the project's
floorplan, clock and site checks hold as for release 1.0. The ports, pin
shapes, pin order, outline and the place of every released cell are held
by the sign-off configuration ``signoff/charoite_cic_eco1.toml``.

12 The 1,200 MHz grade
======================

Release 1.2 is release 1.1's function implemented anew for a ``core_clk``
of 833 ps (1.2 GHz) and an ``axi_clk`` of 1,666 ps, in the slot of release
1.0. The RTL, testbench and cases are release 1.1's, as ``make eco1-source``
writes them, and no RTL change is planned. The macro keeps release 1.0's
outline, pins and pin order, so the chip can take either grade in one slot.
Placement, the clock tree and routing are free. The grade has its own
constraints (``constraints/func_1200.sdc``; shift keeps
``constraints/scan_shift.sdc``, since it stays at 100 MHz), its own layout
settings (``grade_1200/settings.tcl``, read over the 1.0 settings) and its
own sign-off configuration (``signoff/charoite_cic_1200.toml``).

12.1 Targets
------------

The grade's limits differ from release 1.0's as the table below gives.
Everything else, from the slot to the drain time of a pair, is release
1.0's.

.. list-table:: Targets that change with the grade
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.0
     - Grade
   * - ``core_clk`` and ``axi_clk`` periods
     - 1,000 and 2,000 ps
     - 833 and 1,666 ps
   * - Stream inputs and outputs on ``core_clk``
     - 400 and 450 ps
     - 334 and 375 ps (40 and 45 %)
   * - AXI, strobes, AXI reset and scan chain 15 on ``axi_clk``
     - 1,000 ps
     - 833 ps (50 %)
   * - SRAM power for the IR analysis
     - 1.5 and 1.0 mW
     - 1.8 and 1.2 mW

Uncertainty (30 ps setup, 8 ps hold, 20 ps more between the clocks), the
5 % derates, 10 % on the SRAMs, the SS and FF corners and the shift
constraints are unchanged.

12.2 Path classes at 833 ps
---------------------------

A ``core_clk`` register path at SS has 803 ps from the launching edge, less
the setup time of the capturing flip-flop and what the 5 % clock derates
take from the part of the tree that the two registers do not share (13.8 ps
on release 1.0's worst path). The table below takes each class of release
1.0's worst-path record (run ``route-3``) to 833 ps with release 1.0's cells,
and gives what the grade needs and how it is met.

.. list-table:: Path classes at 833 ps
   :header-rows: 1
   :widths: 22 12 12 54

   * - Class
     - 1.0 slack (ps)
     - With 1.0's cells at 833 ps
     - Need and plan
   * - Multipliers of the resampler and estimator lanes
     - +32.5
     - -134.5
     - 135 ps and a margin, 17 % of an 818 ps data path. Synthesis at 833
       ps maps more of it to LVT and shortens the adder trees, repair swaps
       RVT cells on the path to LVT and then SLVT, and useful skew at the
       product registers is held in reserve (section 12.4).
   * - SRAM write bus into the wrappers
     - +89.8
     - -77.2
     - 77 ps and a margin of 20 ps on 13 stages of control logic, 12.6 %.
       Wire along the strip does not speed up with the cells, so LVT alone
       is not enough. Repair frees SLVT after LVT for every path that
       still misses its margin, this one among them.
   * - Ring read across the strip to the canceller
     - +276.0
     - +109.0
     - nothing
   * - Tone window broadcast to the resampler lanes
     - +573.2
     - +406.2
     - nothing
   * - SRAM access into the wrapper registers, at SS
     - +720.5
     - +553.5
     - nothing; the access itself (239.8 ps with its 10 % derate) does
       not scale with the clock
   * - Stream ports
     - 570 and 520 ps inside
     - 469 and 428 ps inside
     - nothing; the stream ports are registered (section 9), so a port
       path is a register, a port buffer and at most a few cells
   * - AXI ports
     - 970 ps inside
     - 803 ps inside
     - nothing
   * - Crossings between ``core_clk`` and ``axi_clk``
     - 950 ps
     - 783 ps
     - A crossing is one ``core_clk`` period less 50 ps of uncertainty,
       and the two trees share only their source, so the derates act on
       nearly all of both (about 28 ps). The grade's layout must show each
       direction's worst crossing, since release 1.0's record gives none.
   * - AXI input hold at FF
     - +7.4
     - +7.4
     - Hold does not scale with the period, but faster cells and a faster
       tree move it. Hold repair keeps a 10 ps margin at FF, and the ECO
       stage mends what misses 5 ps on extracted wires.
   * - SRAM pin hold at FF
     - +19.1
     - +19.1
     - The SRAM clocks keep a lead of at least 30 ps at FF. A faster tree
       shortens a lead in proportion, so the tree stage moves each SRAM tap
       until its lead at FF is 36 ps or more, as in release 1.0.

12.3 Synthesis and threshold voltages
-------------------------------------

Synthesis runs on the grade's constraints, so it builds for 833 ps with
the late derate of 10 % of section 9. It maps LVT and RVT cells and no SLVT.
Placement repairs first without SLVT, then with SLVT freed and leakage
priced, so that SLVT is taken only where LVT does not close a path. The
clock trees are built of SLVT ``BUFx12`` cells (section 12.4). The trial
synthesis of the grade gave 65,160 cells, 30 % of them LVT, against 59,266
cells and 17 % LVT at 1,000 ps. The expected SLVT share is under 5 %: the
tree's 500 to 600 buffers and the few cells that repair swaps. The
floorplan check holds the share to the specification's 28 %. Were more
needed, the multiplier lanes alone hold about 45,000 cells, so the limit
would still leave most of them in LVT and RVT.

12.4 Clock tree and useful skew
-------------------------------

The tree of release 1.0 was built of LVT ``BUFx12`` cells and reached its
latest register after 306 ps at SS. Kept at the same share of the period,
the insertion limit of the project's clock check becomes 291 ps, which an
LVT tree does not meet. The grade builds both trees of SLVT ``BUFx12``
cells, which also shortens the part of the tree that the 5 % derates act
on. The SRAM taps and the delay of ``axi_clk`` to ``core_clk``'s mean are
built as in release 1.0, with 65 ps for the two buffers of an SRAM tap.

Release 1.0's record found the launch clock of the multiplier paths 38 to
44 ps later than the capture clock at the product registers, as read with
the derates. Should the multiplier class miss after routing, a delay buffer
ahead of the leaf buffers of the product registers moves their capture
edge later by the same amount that it delays their launch. The delay is
therefore bounded by the setup slack at SS of the paths that leave the
product registers (the one-cycle accumulate into the accumulators) and by
the hold slack at FF of every path that ends at a product register, in
``func`` and in ``scan_shift``, whose scan input has no logic before it.
Both must stay positive, and the scan shift simulation must pass on the
netlist, before such a delay is kept.

The project's clock check keeps release 1.0's shares of the period.

.. list-table:: Clock targets of the grade
   :header-rows: 1
   :widths: 44 16 16 24

   * - Figure
     - Release 1.0
     - Grade
     - Derivation
   * - register skew, each clock, at SS
     - 40 ps
     - 33 ps
     - 4 % of the period
   * - latest register arrival at SS
     - 350 ps
     - 291 ps
     - 35 % of the period, rounded down
   * - SRAM clock lead at FF, at least
     - 30 ps
     - 30 ps
     - serves hold at the SRAM pins, which does not scale

12.5 Size, utilization and power
--------------------------------

The outline is release 1.0's, with 35,530 um2 of core. Release 1.0 started
at 53.8 % utilization and reached 59.0 % routed. The grade's trial synthesis
has 6.5 % more cell area than release 1.1's (9,503 against 8,921 um2
without the SRAMs). A placed utilization of about 60 % and about 64 % routed
are expected, under the floorplan check's 75 %. The zones and bit-slice
sites are release 1.0's.

Power on the workload at TT was 42.0 mW at 1.0 GHz (29.8 mW in the SRAMs,
0.93 mW of leakage; an estimate, since the SRAM views are typical-only). At
1.2 GHz the SRAMs take about 35.7 mW and the logic's switching about 14.9
mW (20 % for the clock and 10 % for the cells). LVT and SLVT leak several
times as much as RVT, so leakage rises to about 1.5 mW. About 52 mW are
expected. The sign-off IR analysis takes each SRAM's power from its view on
the workload and adds the specification's figure to it. Release 1.1's run
carried 4.32 mW for each 256x128 (1.5 mW of it added) and 3.84 mW for the
64x256 (1.0 mW added), 29.8 mW in all, and dropped 0.46 % on VDD and 0.65 %
on VSS. At 1.2 GHz the views' part grows with the clock and the added part
is 1.8 and 1.2 mW, so the analysis carries about 35 mW in the SRAMs and
about 52 mW in all, and the drop is expected to grow in proportion to about
0.8 %, against the limit of 2 %.

13 The low-power base
=====================

Release 1.3 is release 1.1's function implemented anew at 1.0 GHz in the
slot and pins of release 1.0, with the power on the workload cut by a third.
Its RTL is release 1.1's patched copy, as ``make eco1-source`` writes it,
with the base's own patch (``lp_base/rtl.patch``), which make applies to a
copy under ``build/lp/source``. Release 1.0's RTL is unchanged. The layout
is new, so it becomes the base from which later fixes start, and it carries
spare cells for metal-only changes. The base has its own layout settings
(``lp_base/settings.tcl``, read over the 1.0 settings) and its own sign-off
configuration (``signoff/charoite_cic_lp.toml``).

13.1 Targets
------------

Every target of release 1.0 holds, from the clocks, corners, port budgets
and scan shift to the SLVT share, the static IR drop with the SRAM figures of
section 5, the routing layers, the drain time of a pair, the macro area and
the die area. The base adds the targets below.

.. list-table:: Targets of the base
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Power on the workload at TT
     - 28.0 mW at most, from the same workload run and window as release
       1.1's 42.0 mW
   * - Slot
     - Release 1.0's outline, pins and pin order. The abstract may differ
       from release 1.0's only in its obstructions.
   * - Port behaviour
     - every testbench run gives the same port trace, cycle for cycle, on
       the base's RTL as on release 1.1's
   * - Scripted datapath registers
     - within 1 um of their sites after routing
   * - Spare cells
     - groups over the standard-cell area at the pitch of section 13.7

13.2 Power of release 1.1
-------------------------

The sign-off run of release 1.1 (``eco1-signoff``) gives 42.0 mW on the
workload at TT. The table below splits it as the sign-off command does. The
macro group holds the SRAMs' own power from their views and the figures of
section 5, which the analysis adds to every SRAM (10.0 mW in all) and which
no measure can recover. All SRAM figures are estimates, since the SRAM
views are typical-only.

.. list-table:: Release 1.1 power by group
   :header-rows: 1
   :widths: 52 16 32

   * - Group
     - mW
     - Share
   * - SRAMs, from their views
     - 19.76
     - 47 %
   * - SRAMs, figures of section 5
     - 10.00
     - 24 %
   * - Sequential cells
     - 6.09
     - 14 %
   * - Combinational cells
     - 3.15
     - 7 %
   * - Clock tree
     - 3.01
     - 7 %
   * - Total (leakage 0.93 mW of it)
     - 42.01
     - 99 % after rounding

The view of each SRAM charges 1.345 pJ on every rising and every falling
edge of its clock pin, whatever ``ce_in`` holds, so each macro draws 2.69 mW
at 1.0 GHz even when idle. Its other pins and its leakage add little. The
duty is the share of workload cycles in which ``ce_in`` is high, read from
the activity of the same run.

.. list-table:: Release 1.1 power by SRAM
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - SRAM
     - Duty
     - Clock mW
     - Other mW
     - Added mW
     - Total mW
   * - ``u_ring_bank0`` to ``3``
     - 1.52 to 1.53 %
     - 2.69
     - 0.13
     - 1.5
     - 4.32 each
   * - ``u_tone_ant0``, ``u_tone_ant1``
     - 2.13 %
     - 2.69
     - 0.13
     - 1.5
     - 4.32 each
   * - ``u_delay_profile``
     - 33.4 %
     - 2.69
     - 0.15
     - 1.0
     - 3.84

The logic splits by unit as the unit map of the layout assigns its cells.
Registers carry their unit in their names, and each gate between them takes
the unit of most of its neighbours. Clock tree buffers are counted apart.
The table comes from ``lp_base/power_split.py`` on the same run.

.. list-table:: Release 1.1 logic power by unit
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Cells
     - Internal mW
     - Switching mW
     - Total mW
   * - estimator
     - 20,960
     - 2.82
     - 1.36
     - 4.19
   * - resampler
     - 26,138
     - 2.50
     - 0.60
     - 3.11
   * - clock tree
     - 548
     - 1.10
     - 1.89
     - 2.99
   * - stream, ring and canceller
     - 10,068
     - 0.71
     - 0.08
     - 0.79
   * - registers and sequencer
     - 2,570
     - 0.48
     - 0.00
     - 0.49
   * - SRAM wrappers
     - 2,525
     - 0.25
     - 0.15
     - 0.40
   * - CRS generator
     - 3,227
     - 0.13
     - 0.00
     - 0.13
   * - not assigned
     - 831
     - 0.01
     - 0.14
     - 0.16

A register is free-running when its clock pin toggles in every cycle. The
resampler holds 1,781 free-running registers (2.26 mW) and 3,456 gated ones
(0.01 mW). The estimator's datapath is already gated (3,074 registers, 1.85
mW at a duty of 27.8 %), and 340 of its registers run free (0.40 mW).

The resampler's item pipeline, twiddle lookup, tone window and lanes run
from the free clock through the whole cycle of a pair, while the resampler
is busy for 15.6 % of the workload's cycles.

13.3 Measures
-------------

The table gives each measure with its saving as expected from the figures of
section 13.2. The base takes the first two.

.. list-table:: Power measures
   :header-rows: 1
   :widths: 30 42 14 14

   * - Measure
     - Basis
     - Saving
     - Taken
   * - SRAM clocks gated by their requests, beside each macro
     - 2.69 mW a macro times the share of idle cycles
     - 17.6 mW
     - yes
   * - Resampler datapath gated while the resampler is idle
     - 2.26 mW of registers and their share of the tree, idle 84.4 %
     - 2.2 mW
     - yes
   * - Input isolation of idle logic
     - the resampler's gated registers already hold its datapath inputs,
       and the combinational group is 3.15 mW in all
     - under 0.3 mW
     - no
   * - Gating the estimator's free registers
     - 340 registers, 0.40 mW
     - 0.3 mW
     - no
   * - Threshold recovery on paths with slack
     - leakage is 0.93 mW, mostly LVT logic on the critical classes
     - under 0.3 mW
     - no

The two measures taken are expected to save about 19.9 mW (17.65 mW at the
SRAMs and 1.91 mW at the resampler's registers, with 0.32 mW of the tree,
taken as the resampler's share of the 3.01 mW by register count). The base
is then expected to draw about 22.2 mW, against the target of 28.0 mW, with
the 10.0 mW that the analysis adds to the SRAMs included. Most of the saving rests on the SRAM views' clock energy. A
compiled SRAM draws far less with its enable low, so on silicon the saving
from the SRAM gates would be smaller, and the figures here hold only for the
views that sign-off uses.

13.4 Clock gates
----------------

Each SRAM wrapper clocks its macro through its own gate
(``u_gate_macro``), whose enable is the registered request
``macro_enable``. That is the ``ce_in`` that the macro samples at the next
edge, so the macro sees a rising edge exactly in the cycles in which it
samples a request. ``macro_enable``, ``busy``, ``resample_start`` and
``resample_done`` are registers on the free clock. Between requests the
macro keeps its array and its read data,
which the wrapper's read register has taken in the cycle after the read, so
the first access after a gated interval and a read after a write across one
behave as in release 1.1. A request registered before a core reset is taken at the first reset
edge, as in release 1.1. That edge clears ``macro_enable``, so the macro
sees no further edge until a request is registered after the reset.

The resampler clocks its item pipeline, twiddle lookup, tone window and
lanes through ``u_gate_datapath``, enabled by ``busy | reset``. The
sequencer's ``resample_start`` sets ``busy`` one cycle before the three
setup cycles, so the gate is open before the first item enters. No cycle is
added to the schedule. The last sum leaves before ``resample_done`` clears
``busy``, so no item is in flight when the gate closes. The registers
behind the gate carry items alone. None of them takes a value in idle
cycles that a later phase reads, so a gated interval changes no result. Reset opens the gate, so the lanes' valid registers
clear in mid-phase as in release 1.1. The configuration registers that
follow the cell IDs and the offsets stay on the free clock and settle while
the resampler is idle. The pending and active kernel copies are not behind
the datapath gate, and kernel writes and copies keep their own gates,
so an AXI write of the kernel or the cell IDs while the datapath is gated
is taken as in release 1.1.

Every gate is an ICG cell behind ``cic_clock_gate`` with its test enable on
``scan_en``. In scan shift every gated clock runs, and capture uses the
functional enables, which come from scanned registers.

13.5 Costs
----------

The gates' enables are one register (``macro_enable``) and one OR gate
(``busy | reset``) from their gates. From its tap on the register tree, an
SRAM's clock passes a buffer beside the tap, the long wire, a buffer beside
the macro, the gate and the macro's pin, in that order. The tree builder
does not see these branches. They are built after the tree and keep the
lead of release 1.0, measured against the mean arrival of the ``core_clk``
registers. Each SRAM clock now passes its gate, about 30 ps at SS, so the
tap is taken that much earlier on the tree (110 ps in place of 80 ps for
the two buffers and the gate). The wrapper's ``ICGx1`` would drive the
macro's 25 fF clock pin with a slew of about 300 ps at SS, so the layout
sizes each SRAM gate to ``ICGx4``. An SRAM gate's enable leaves a register
90 to 140 ps after the gate's clock at SS, so its budget is the period less
that lead, the 30 ps uncertainty, the derates and the gate's setup, about
800 ps for a path of one register and a wire. At FF the enable is launched
after the gate's clock, so the lead adds hold margin. The resampler's gate
is a clock gate like the estimator's, and the tree builder balances the
registers behind it with the rest. The gates need no constraint of their
own, since the ICG cell's Liberty view gives the timer its clock-gating
checks, so the base takes release 1.0's ``func`` and ``scan_shift``
constraints unchanged.

The measures add 8 ICG cells. The spare cells of section 13.7 add about 400
cells and under 0.5 % of the standard-cell area. The static IR drop follows
the power, which falls by about a third, so the drop of release 1.1 (0.46 %
on VDD and 0.65 % on VSS) is expected to fall, against the limit of 2 %.

13.6 Clock targets
------------------

The project's clock check measures skew and insertion at every register's
clock pin, behind gates too, and the SRAM lead at each macro's clock pin,
after its gate, against the mean arrival of the ``core_clk`` registers. The
tree builder balances the registers behind the resampler's gate with the
rest, and the SRAM branches are built from their taps as section 13.5
gives, so the limits of release 1.0 still serve and are kept. They are the
project's own checks, and the sign-off limits do not hold them.

.. list-table:: Clock targets of the base
   :header-rows: 1
   :widths: 44 16 40

   * - Figure
     - Limit
     - Derivation
   * - register skew, each clock, at SS
     - 40 ps
     - 4 % of the period, registers behind gates included
   * - latest register arrival at SS
     - 350 ps
     - 35 % of the period, registers behind gates included
   * - SRAM clock lead at FF, at least
     - 30 ps
     - hold at the SRAM pins, measured after the SRAM's gate

13.7 Spare cells
----------------

Spare cells are placed in groups on a grid over the core. The pitch follows
from the unit regions of section 8. The narrowest zones (the tone SRAM
zones and the stream zone) are 18 to 19 um wide, and the widest (the
resampler's) is 68 um. With a pitch of 36 um in x and y, every zone of 36 um
or more holds a column of groups of its own, a narrower zone shares the
nearest column with its neighbour, and no point inside the grid is more
than 36 um of wire from a group. Where a group must stand beside an SRAM's
keep-out, the farthest point can reach about 42 um. Three rows of groups cover
the core's height. A group whose grid point falls in an SRAM's keep-out or
on a scripted register's site moves to the nearest free rows, since the
scripted registers are fixed before the groups are placed.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inversion, a mux select
   * - ``BUFx2``
     - 1
     - repeater, delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating, enables, resets
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - complex gates
   * - ``XOR2x1``
     - 1
     - parity, inversion by control
   * - ``AO22x1``
     - 1
     - 2:1 multiplexer with an inverter, since the library has no mux cell
   * - ``DFFHQNx1``
     - 2
     - registers, without scan
   * - ``TIELOx1``
     - 1
     - holds the group's inputs low

A group holds 13 cells and its tie cell. Every input of a spare cell but a
flip-flop's clock is tied low through its group's tie cell, and every
output is left open. The spare flip-flops take their clock from leaves of
the ungated ``core_clk`` tree, which the tree builder places like any
other sink, since a tied clock pin would leave unclocked registers in the
timing run. The cells are fixed and marked don't-touch, so repair, resizing
and buffering leave them, and they are placed after the scan chains are
stitched, so no chain takes them. A spare flip-flop has no reset pin. An
ECO that uses one connects only its D input, with a synchronous reset built
in from spare gates, as the RTL's registers reset. It stays outside the
scan chains, and the ECO records the lost coverage.

13.8 Port behaviour
-------------------

The gates must not change what the ports show. A script of the project
runs every testbench run on the base's RTL and on release 1.1's, records
every port of the block at every rising edge of ``core_clk`` and compares
the two records cycle for cycle.

14 ECO 2: pair-done flag
========================

Release 1.4 adds STATUS bit 5, ``pair_done``, of section 4.2 of the
interface specification, as a metal-only ECO of the low-power base (release
1.3, layout ``lp-a1``). The flag marks the end of each cancelled pair at the
output, so that firmware can read the saturation flag of one pair. The
base's RTL and scripts stay as they are, so that make still rebuilds release
1.3. The change is a patch in ``eco/eco2_pair_done/`` over the base's
patched copy, which make applies to a copy under ``build/eco2/source``.
Release 1.0's synthesis script, which the base also uses, turns the copy
into the ECO's reference netlist. No cell of the base is added, removed,
moved or resized. The logic is built from the base's spare cells (section
13.7), connected in metal.

14.1 Change
-----------

The patch adds five registers of six flip-flops and changes one register.
Every new register resets synchronously with the core reset, which has
priority over every other input.

.. list-table:: Registers of the change
   :header-rows: 1
   :widths: 30 10 10 50

   * - Register
     - Change
     - Reset
     - Function
   * - ``u_sequencer.done_slot[1:0]``
     - new
     - 3
     - ring slot of a cancelled second half from the end of its
       cancellation to the start of its drain; 3 when there is none
   * - ``u_sequencer.done_drain``
     - new
     - 0
     - set when that slot's drain starts, cleared when ``drain_busy`` is
       low
   * - ``u_stream_out.pair_tail``
     - new
     - 0
     - set when that drain has ended, cleared when the half's last bin
       leaves
   * - ``u_stream_out.pair_sent``
     - new
     - none
     - one-cycle pulse after the transfer of that last bin; its input is
       low during a core reset, since ``out_valid`` is
   * - ``u_regs.pair_done``
     - new
     - 0
     - STATUS bit 5; the core reset wins over a set, and a set wins over a
       clearing write
   * - ``u_regs.core_data[5]``
     - changed
     - 0
     - read data bit 5, now with STATUS bit 5

14.2 Set path
-------------

A pair is cancelled when both halves are stored and the canceller has
written back the second half, which releases that half's ring slot to the
drain (``release_second`` in the sequencer). Only the core reset discards a
released slot, so every released slot drains. The drain starts a slot
(``drain_start``) in a cycle in which it is idle and the slot is whole and
released, and ``drain_busy`` then stays high until the edge that grants the
slot's last word (word 305). A drain start depends on neither
``out_ready`` nor room in the drain's buffer, so between two drains
``drain_busy`` is low for exactly one cycle when the next slot is ready.

The drain takes the three ring slots in arrival order, so the second half
does not always drain next: the symbol before the pair's first half and the
first half itself may still wait under back pressure. ``done_slot``
therefore keeps the released slot from the edge of ``release_second``, and
the drain start whose slot equals it is the second half's. That slot's
drain can start one edge later at the earliest. Slot 3 is never used, so
``done_slot = 3`` means that none is waiting. The next pair starts only after this
pair's cancellation has ended, and its second half goes into the first
half's slot or a later one. It is written behind the reads of that slot's
previous symbol, so it is complete only after those reads end, and by then
this pair's second half has started its drain: in the cycle after the first
half's last grant, or earlier. The next pair's cancellation ends thousands
of cycles after its second half is complete, so one register is enough.

``done_drain`` then holds until ``drain_busy`` is low, one cycle after the
grant of the half's last word, and ``pair_tail`` is set at the next edge.
At that grant at most three earlier words of the half wait in the drain's
buffer, and the output register holds bin 603 or later of the half. The
last word's data returns three cycles after its grant, so bin 611 reaches
the output register after ``pair_tail`` is set. From then until bin 611
leaves, the output register (``u_stream_out.out_bin``) holds bins 603 to
611 of that half. Of these only bin 611 has bits 5, 1 and 0 set, and the
nearest lower bin with those bits is 575, so ``pair_tail`` finds the last
bin from those three bits, ``out_valid`` and ``out_ready``.

.. list-table:: Latency of the flag
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``core_clk`` edge
   * - transfer of the last bin (``out_valid`` and ``out_ready`` high)
     - k
   * - ``pair_sent`` high
     - from k to k + 1
   * - ``pair_done`` set
     - k + 1
   * - STATUS taken for a read whose address handshake completes at edge
       k, at the earliest
     - k + 4, with the value set at k + 3

Pairs that pass unchanged never reach ``release_second``, and neither does
a pair with a dropped symbol: a tag error in either half aborts the pair
before its cancellation starts, and the half that is kept drains unchanged.

14.3 Netlist patch
------------------

The ECO script takes the routed base that ``make lp-final`` builds, and
checks that its final DEF has release 1.3's SHA-256. ``patch.py`` then
connects spare cells in place of their ties. It finds each base net that
the new logic reads by its function, with random vectors over the base's
registers, ports and SRAM outputs, and takes the nearest of the equal nets,
preferring nets whose wires keep to the layers of section 14.4. Before any
layout step it compares the patched netlist with the reference netlist on
every register's next state over 1,024 random vectors. The comparison
catches wrong connections early. The sign-off run's equivalence check
proves the final netlist. The counts below are those of
``build/eco2/patch/patch.rpt``.

.. list-table:: Spare cells used by group
   :header-rows: 1
   :widths: 12 26 10 52

   * - Group
     - Place (um)
     - Cells
     - Logic
   * - 23
     - 206.6 to 209.6, 90.7
     - 11
     - drain-start compare, ``release_second``, ``done_slot[0]``, the
       ``out_ready`` gate, the buffer on ``drain_slot[1]``
   * - 24, 25
     - 243.8 to 257.4, 90.7
     - 12
     - both halves written back, ``done_slot[1]``, ``done_drain``
   * - 14, 15
     - 206.6 to 224.6, 54.8
     - 10
     - bin 611 decode, ``pair_tail``, ``pair_sent``
   * - 12
     - 125.5 to 128.5, 54.8
     - 4
     - ``pair_done`` with its clear and reset
   * - 2
     - 89.5 to 92.5, 18.9
     - 2
     - STATUS decode and read data bit 5

The 39 cells are 6 flip-flops, 7 inverters, 1 buffer, 6 NAND2, 6 NOR2, 4
AOI21, 3 OAI21, 2 XOR2 and 4 AO22. The buffer isolates ``drain_slot[1]``,
which lies on the drain-start path, from the wire to group 24. One net is
cut: the D input of ``u_regs.core_data[5]`` moves from its old read cone to
the new AO22, and the old cone drives that gate. The patch taps 21 more
base nets, adds 39 nets and takes inputs off the tie cells of 7 groups, so
68 nets change their connections. Every spare flip-flop keeps its clock
from a leaf of the ungated ``core_clk`` tree, so the tree is unchanged. No
cell of the base loses its load.

14.4 Masks
----------

The fix may change M1 to M5 and V1 to V4. The ``[frozen]`` layers list
holds V5 and every layer above, and ``base_layers`` holds every cell, fill
and tie in its place, so the front-end layers and V0 stay as they are. M8,
M9 and their vias must not change. ``mask_diff.py`` compares the GDS of
releases 1.3 and 1.4 layer by layer and fails on a differing layer outside
that list. The kit's LEF carries no antenna rules, so no antenna repair is
needed or possible.

14.5 Method
-----------

The base flow fills with filler and decap cells only and draws no metal
fill, and no cell moves, so no fill changes. The routing session reads the
base's final DEF (the database file is not read), makes the patch, and
turns every other signal net into a special net whose wires become special
shapes, so that the router sees them as fixed and cannot move them. Only
the patched nets are routed, by global and detailed routing on M2 to M5.
One tapped net, ``u_regs.request_value[5]``, runs on M6 in the base. It
keeps its wires, and its new load is routed as a branch to its nearest old
load pin. ``splice.py`` then writes the final DEF as the base's DEF with the
entries of the patched nets replaced or added, the branch added to its net,
and checks that every other entry, the components, pins and rows are
unchanged. The final netlist, database and GDS are made from that DEF.

14.6 Targets
------------

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Target
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - the logic is built from spare cells in place
   * - ``nets_rerouted``
     - 68 at most
     - 21 tapped nets, 1 cut net, 39 new nets and the tie nets of 7 groups
   * - changed masks
     - M1 to M5, V1 to V4
     - every other layer as in release 1.3

Every bar of the base holds, from ``signoff/charoite_cic_lp.limits.toml``:
setup and hold in both modes at SS and FF on every new path with the
spares' own drive, the slew, capacitance and fanout limits, power on the
workload within 28.0 mW, and the rest. The ECO's record in
``runs/eco2.rst`` gives the slack of every new path.

The six new flip-flops have no scan and stay outside the chains, which are
unchanged. Scan can neither set nor observe them, and the scan capture of
``u_regs.core_data[5]`` reads the flag, whose value under scan is unknown,
so a pattern generator must treat that capture as unknown. After scan shift
the flag is unknown until a core reset, as the interface specification
states.

15 The compact base
===================

Release 1.5 is release 1.4's function implemented anew at 1.0 GHz in a slot
15 % smaller than release 1.0's, at the same 3:1 shape and with the same
edges. Its RTL is release 1.4's patched copy, as ``make eco2-source``
writes it, so the pair-done flag of section 14 is ordinary RTL and its
flip-flops are scan flip-flops on the chains. ``make compact-source`` copies
it to ``build/compact/source``, and any change of the compact base's own
would be a patch in ``compact/``; none is needed. The layout scripts are
release 1.0's, read with the compact base's settings
(``compact/settings.tcl``, over the low-power base's), and the sign-off
configuration is ``signoff/charoite_cic_compact.toml``.

15.1 Targets
------------

Every bar of the low-power base holds, from the clocks, corners, port
budgets and scan shift to the IR drop, the routing layers, the SRAMs at
full size, the drain time of a pair and the power on the workload. The
compact base adds the targets below.

.. list-table:: Targets of the compact base
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Die area
     - 31,000 um2 at most (release 1.0: 36,474.3 um2)
   * - Shape
     - 3:1, long edges east-west, within one site row in height and one
       site in width
   * - Edges
     - input stream south, output stream north, AXI, strobes, resets and
       scan west, as in release 1.4
   * - Pins
     - release 1.4's port names and their order along each edge
   * - Port behaviour
     - every bench run gives the same port trace in every bit, cycle for
       cycle, on the compact base's RTL as on release 1.4's
   * - Power on the workload at TT
     - 28.0 mW at most
   * - Spare cells
     - groups as in section 13.7 on its 36 um grid

15.2 Outline
------------

The core keeps 1.080 um margins and whole rows. A row count of 4 mod 8 puts
the core's north edge, and so the SRAM pins flush with it, on the 48 nm M4
grid (section 8). The largest such count whose 3:1 die stays inside 31,000
um2 is 364 rows: the core is 98.280 um high and the die 100.440 um. Three
times that height, 301.320 um, is a whole number of sites, so the die is
3:1 exactly. The next count of 4 mod 8, 372 rows, would need 31,580 um2.

.. list-table:: Outline of the compact base
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.4
     - Release 1.5
   * - Die (um)
     - 327.888 x 111.240
     - 301.320 x 100.440
   * - Die area (um2)
     - 36,474.3
     - 30,264.6
   * - Core (um)
     - 325.728 x 109.080
     - 299.160 x 98.280
   * - Rows
     - 404
     - 364
   * - Width over height
     - 2.948
     - 3.000

The synthesized cells and the SRAMs (19,034.9 um2) take 64.7 % of this
core at the start. The starting utilization of 54 % of section 8 set
release 1.0's outline, and no 3:1 outline at 54 % fits the slot, since it
would need a core of about 35,300 um2, so that figure stands as an open item
of the project. Release 1.0's outline is 2.948:1, since its width was
rounded to whole sites from a core sized by area. The compact base's outline check holds the
die to 3:1 within one row and one site, which release 1.4's outline would
fail.

15.3 Area budget
----------------

The table below gives release 1.4's routed layout and the budget of the
compact base, each from its final DEF by ``compact/area_table.py``. The
standard-cell area of release 1.5 is the plan's estimate first: release
1.4's cells, the flag's logic now synthesized (about 60 cells), three spare
groups fewer and about 80 um2 fewer repair buffers on shorter wires. The
measured figures of the chosen layout are in the run record.

.. list-table:: Area budget
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (um2)
     - Release 1.4
     - Release 1.5 plan
     - Release 1.5 layout
   * - Core
     - 35,530.4
     - 29,401.4
     - 29,401.4
   * - SRAMs
     - 9,983.0
     - 9,983.0
     - 9,983.0
   * - SRAMs with 1 um keep-outs
     - 11,144.1
     - 11,147.1
     - 11,147.1
   * - Free rows
     - 24,340.0
     - 18,206.5
     - 18,206.5
   * - Logic
     - 10,211.0
     - 10,220
     - 10,311.1
   * - Clock trees
     - 147.8
     - 140
     - 138.2
   * - Repair buffers
     - 351.2
     - 270
     - 275.2
   * - Hold buffers
     - 238.2
     - 240
     - 273.0
   * - Spare cells (groups)
     - 46.1 (27)
     - 40.9 (24)
     - 40.9 (24)
   * - Taps, ties and chain ends
     - 144.4
     - 135
     - 133.0
   * - Cells without fill
     - 11,138.7
     - 11,046
     - 11,171.5
   * - Cells over free rows
     - 45.8 %
     - 60.7 %
     - 61.4 %
   * - Cells and SRAMs over the core
     - 59.4 %
     - 71.5 %
     - 72.0 %

Release 1.4 leaves 13,201 um2 of its rows to fill. About half of that lies
in whole regions that the logic never needed: the control zone on the west
edge holds cells at 5.7 %, ring pair B at 13 % (the band south of its banks
and the channel between banks 2 and 3), and the band south of the
delay-profile SRAM is mostly bare. The other half is whitespace inside the
placed units, which the placer spreads to its target density of 0.66. The
cause is the sizing of section 8: the core was sized at 54 % with the SRAMs
counted as cells, and once the SRAMs and their keep-outs are taken out the
rows hold cells at 46 %. The compact base takes the rows back rather than
cells. Its rows hold the same cells at about 61 %, under a target density
of 0.70.

15.4 Cell-area savings
----------------------

The plan takes only savings that follow from the smaller outline, and no
change to the RTL or to synthesis.

.. list-table:: Savings taken
   :header-rows: 1
   :widths: 30 46 24

   * - Saving
     - Reason
     - Expected size
   * - Three spare groups
     - The grid keeps its 36 um pitch and origin, and the smaller core
       holds 8 by 3 points in place of 9 by 3
     - 42 cells, 5.2 um2
   * - Repair buffers
     - Wires are about 8 % shorter along the die and 10 % across it, so
       fewer long nets need repeaters
     - 80 um2
   * - Clock tree
     - A smaller area of sinks needs fewer branch buffers
     - 8 um2

Hold buffers were expected to stay near release 1.4's 238 um2, since most
of them sit on the SRAM inputs, which need them at any wire length. The
layout needed 273 um2: shorter wires cut the data delay of short paths, while
the skew between neighbouring leaves and the SRAM lead stay as they were.
The run record gives the power that they cost. Savings that the plan does not take are a synthesis for area, which
would move the timing margin that release 1.3's layout was signed off with,
and narrower SRAM keep-outs, which the rows beside the SRAM pins need for
the scripted registers.

15.5 Floorplan
--------------

The floorplan keeps the data flow of section 8 from west to east: control
and the west pins, the delay-profile SRAM with the estimator below and
beside it, tone SRAM 0, the resampler bay, tone SRAM 1, the stream bay
under the stream pins, and the two ring pairs. Every SRAM stands upright
against the core's north edge with its 1 um keep-out and its pins facing
its logic. Below the 84 um SRAMs a band of 13.28 um of full-length rows runs
along the south edge (release 1.4: 24.08 um), which joins the zones. The
zones below are those of candidate a, which the trials of the run record
chose.

.. list-table:: Zones of the compact base
   :header-rows: 1
   :widths: 18 14 14 54

   * - Zone
     - Width (um)
     - Release 1.4
     - Contents and reason
   * - control
     - 10.00
     - 20.73
     - registers, sequencer, west pin buffers; release 1.4 held cells at
       6 % here
   * - delay
     - 35.25
     - 35.25
     - ``u_delay_profile`` at x = 12.096 um, MY, pins east
   * - estimator
     - 40.00
     - 43.54
     - MAC lanes and the delay-profile register blocks
   * - tone0
     - 18.72
     - 18.72
     - ``u_tone_ant0`` at x = 87.318 um, MY, pins east
   * - resampler
     - 65.59
     - 68.43
     - tone window and the four resampler lanes
   * - tone1
     - 18.72
     - 18.72
     - ``u_tone_ant1`` at x = 171.666 um, R0, pins west
   * - stream
     - 16.00
     - 18.45
     - input stage, canceller and output stage under the stream pins
   * - ring_a
     - 47.44
     - 51.44
     - ``u_ring_bank0`` at x = 206.334 um, MY, and ``u_ring_bank1`` at
       x = 235.062 um, R0, facing a 10.0 um channel of read registers
   * - ring_b
     - 47.44
     - 50.44
     - ``u_ring_bank2`` at x = 253.800 um, MY, and ``u_ring_bank3`` flush
       with the east edge, R0, facing an 11.0 um channel

The ring channels narrow from 14.0 to 10.0 and 11.0 um. A channel holds
the two read-register columns beside the SRAM pins and the wires of both
SRAMs' 128-bit read and write data pins. Ring pair B held cells at 13 % in
release 1.4, so the narrower channels are expected to route. The other zones shrink where release 1.4
left their rows empty.

Two other candidates were drawn. Candidate b narrows the control zone to
8 um, the stream bay to 14 um and the ring channels to 8 um, and gives the
width to the estimator (42 um) and the resampler (71.59 um), the two units
that fill their zones. Candidate c takes b's control and stream widths and
a's ring channels. Section 8's zone rules hold for all three. They were
judged at placement and global route, side by side, before any detailed
routing, and the record gives each one's figures and why it was kept or
dropped.

Pins keep release 1.4's order along each edge and follow the new outline.
The 144 west pins (M4) are spread from y = 2.000 to 98.440 um, the input
stream's pins (M5) along the south edge and the output stream's (M5) along
the north edge over the stream bay, x = 189.360 to 205.360 um, and
``core_clk`` enters the south edge at x = 150.636 um, the middle of the
edge on the 48 nm grid, west of the stream pins as before.

15.6 Power grid and IR drop
---------------------------

The grid keeps release 1.0's layers, widths, pitches and offsets (section 8
and ``flow/settings.tcl``), so its straps scale with the outline. The M9
straps keep their 7.2 um pitch from x = 2.0 um, so the die's 301.32 um
holds 83 of them in place of 90, 41 on VDD and 42 on VSS. The sign-off
feeds each at both ends, 0.8 um in from the die's edge. The drop along a
strap fed at both ends grows with the current per strap and the square of
its length. The rows carry the same cell power on 18,206 um2 in place of
24,340 um2, 1.34 times the density, while the straps shorten in the ratio
of the die heights, 0.90, a factor of 0.82 on the drop. The product is
about 1.1, so the drop is expected near 0.33 % on VDD and 0.39 % on VSS
from release 1.3's 0.30 % and 0.35 %, against the limit of 2 %.

15.7 Clocks, hold and scan
--------------------------

The clock targets of section 13.6 hold: skew 40 ps at most, insertion 350
ps at most at SS, SRAM lead at least 30 ps at FF. The SRAM lead comes from
the depth of the register tree, which a smaller area of sinks could make
shallower. The SRAM taps move up the tree until the lead is met, to the
clock port at the most (section 13.6). Hold at FF keeps the 8
ps of uncertainty and the flow's 10 ps repair margin.

The chains are stitched by location after the first global placement as
before: 15 chains of 937 or 938 flip-flops on ``core_clk`` and one on
``axi_clk``, 14,200 flip-flops in all, six more than release 1.3's. The flag's six flip-flops
(``u_sequencer.done_slot[1:0]``, ``u_sequencer.done_drain``,
``u_stream_out.pair_tail``, ``u_stream_out.pair_sent`` and
``u_regs.pair_done``) are scan flip-flops on the chains, so scan sets and
observes them, and the STATUS read data bit 5 is no longer unknown under
scan. After scan shift the flag holds whatever the chain left in it until a
core reset, like every other status bit.

The RTL is release 1.4's, so the pair drains in 27,618 cycles of its last
input bin, as measured by the bench, against the limit of 32,000.

15.8 Spare cells
----------------

The groups of section 13.7 stand on the same 36 um grid, whose points lie
at 18 + 36k um from the core's south-west corner: 8 columns and 3 rows, 24
groups of 13 cells and a tie, 336 cells. The last column stands at x =
271.08 um, 29.16 um short of the core's east edge, so the core's south-east
corner below ring bank 3 is the farthest site from a group, 43.0 um of wire
as the spare script measures it, against 41.4 um in release 1.3. Groups
whose point falls in an SRAM keep-out move to the nearest free rows.

16 The memory derivative
========================

Release 1.6 is release 1.5's function on four SRAMs in place of seven. The
symbol ring moves from four 256x128 macros to two ``fakeram7_256x256``, the
tone responses from two 256x128 to one 256x256, and the delay profile keeps
its 64x256. The 256x256 is 33.25 x 84.0 um, single-port and without a write
mask, with all its pins on one long edge. The derivative keeps release
1.5's outline, pins, register map and port behaviour, so it drops into
release 1.5's slot. Its RTL is release 1.5's copy, as ``make compact-source``
writes it, with the patch ``m256/rtl.patch``, which ``make m256-source``
applies to ``build/m256/source``. The layout scripts are release 1.0's,
read with ``m256/settings.tcl`` over the compact base's settings, and the
sign-off configuration is ``signoff/charoite_cic_m256.toml``.

16.1 Targets
------------

Every bar of the compact base holds, power and die area included. The
derivative adds the targets below.

.. list-table:: Targets of the memory derivative
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - SRAMs
     - two 256x256 for the ring, one 256x256 for the tone responses, the
       64x256 for the delay profile, all at full size (9,935.1 um2)
   * - Abstract
     - release 1.5's outline (301.320 x 100.440 um) and every pin at
       release 1.5's position, layer and size; only the obstructions differ
   * - Port behaviour
     - every bench run gives the same port trace in every bit, cycle for
       cycle, on the derivative's RTL as on release 1.5's
   * - SRAM power for the IR analysis
     - 3.0 mW for each 256x256, 1.0 mW for the 64x256
   * - Own bars
     - as release 1.5: SLVT at most 28 % of cells, scripted registers
       within 1 um of their sites, skew 40 ps, insertion 350 ps, SRAM lead
       30 ps at FF, spare groups on the 36 um grid, every flip-flop on the
       chains

16.2 Memory words
-----------------

The ring keeps three slots of one symbol each. A ring word holds four bins
of both antennas, so a symbol of 612 bins takes 153 words and the ring 459
of the 512. The table gives each word's place and layout.

.. list-table:: Words of the derivative's SRAMs
   :header-rows: 1
   :widths: 28 18 54

   * - Instances
     - Macro
     - Contents
   * - ``u_ring_bank0``, ``u_ring_bank1``
     - 256 x 256
     - bin ``b`` of slot ``s`` lies in word ``w = 153*s + (b >> 2)``, in
       bank ``w mod 2`` at row ``w >> 1``; bin position ``p = b mod 4``
       holds bits ``64p+63:64p`` as {ant1 Q, ant1 I, ant0 Q, ant0 I}
   * - ``u_tone``
     - 256 x 256
     - word ``m`` (200 used) holds ``H[s][m]`` of both antennas, antenna
       ``a`` in bits ``128a+127:128a`` and cell-port ``q`` of it in bits
       ``32q+31:32q`` of that half as {Q, I}
   * - ``u_delay_profile``
     - 64 x 256
     - as section 5

The slots start at words 0, 153 and 306, each a whole number of words, so
no word holds bins of two symbols, and a slot wrap from 2 back to 0 falls
between words. The bank is always ``w mod 2`` of the word, never a toggle.
Since 153 is odd, the first bin of a symbol (position 0 of the slot's first
word) and bin 611 (position 3 of its last word) both lie in bank
``s mod 2``, and at the wrap words 458 and 0 both lie in bank 0. Rows 230
to 255 of bank 0, 229 to 255 of bank 1 and 200 to 255 of the tone RAM are
never written. Every bit of a used word is written, because every write is a
whole word. Antenna 0's write of a tone word leaves its upper half zero
until antenna 1's write fills it.

16.3 Access schedule
--------------------

The phases of section 4 keep their order and length. The estimator takes
its observations from the input stage as the bins arrive, not from the
ring, so the ring serves the input writer, the canceller and the drain, and
the tone RAM the estimator's response writes and the resampler's reads.
The table gives each access per bank against release 1.5's.

.. list-table:: Accesses by phase
   :header-rows: 1
   :widths: 24 38 38

   * - Access
     - Release 1.5 (four ring banks, two tone RAMs)
     - Release 1.6 (two ring banks, one tone RAM)
   * - Input writer
     - one write of two bins each second accepted bin, banks in turn:
       at most one write in 8 cycles to a bank
     - one write of four bins each fourth accepted bin, banks in turn:
       at most one write in 8 cycles to a bank, but two in 4 cycles to
       bank 0 at the wrap from word 458 to word 0
   * - Canceller reads and write-backs
     - two of each per group of four bins, one group in about 28 cycles
       of a pass
     - one of each per group, the group being one word
   * - Drain reads
     - one of two bins a cycle while an entry of four is free
     - one of four bins a cycle while an entry of three is free
   * - Response writes
     - 200 writes to each antenna's RAM, 24 cycles apart
     - 200 writes for antenna 0, then for each antenna 1 response a read
       and a write three cycles later, 24 cycles apart
   * - Resampler tone reads
     - at most one in 4 cycles, from the pass's antenna's RAM
     - at most one in 4 cycles, the pass's antenna's half of the word

A ring bank takes one request a cycle. The grant order is release 1.5's:
the canceller's write-back, which is never refused, then the input writer,
the drain and the canceller's read. With two banks, requests of the same
parity collide where release 1.5 had four banks to spread them over. A
request waits while requests ahead of it in the grant order hold its own
bank. The write-back comes at most once a cycle in a burst of two and
then not for about 28 cycles, and the input writer writes at most once in
four cycles, so the input writer waits one cycle at most, the drain two
and the canceller's read three. The input writer waits with its fourth
bin at the head of the input queue, the drain with an entry free, and the
canceller with its entry queued. At the start of a symbol the drain reads
three words in consecutive cycles. When the next pair's bins arrive while
a pair drains and is cancelled, all three run together on the two banks.
In the bench runs the longest waits were one cycle for the input writer
and the drain and two for the canceller's read (``make m256-grants``).

The macro has no write mask, so every write is a whole word. The input
writer keeps the first three bins of a word in registers and writes the
word with its fourth. The tag check passes a symbol's bins only in order
from bin 0, so the held bins always belong to the word that the fourth
completes. A symbol cut short by a tag error is dropped and its slot taken
again, so its held bins are never written, and after a reset the next
symbol's bins overwrite them. The canceller collects the four sums of a word, reads
the word, replaces the pass's antenna's half of each bin and writes it
back, so the other antenna's bins are written back unchanged. The
estimator writes all of antenna 0's responses before antenna 1's, so
antenna 0's writes store the word with its upper half zero, and each
antenna 1 write reads the word, waits for the wrapper's read register and
writes both halves three cycles later. Responses come 24 cycles apart, and
the resampler starts after the last one, so the tone RAM sees no other
request in between. A read still returns its data in cycle 3, as in
section 5.

The ports keep release 1.5's timing where every control decision that
reaches them is taken as release 1.5 takes it. The canceller's last
write-back of a pair follows the last sum by the same four cycles when its
read is granted at once. The drain reads words of four bins and runs up to
four bins ahead of release 1.5's drain, which read pairs of bins into four
entries. Its pace counts release 1.5's pair reads from the bins leaving the
output register: ``drain_busy``, the start of the next drain, the release
of a slot and the input writer's wait at each odd bin follow the pace. A
word is written only when the pace has passed its last pair and the drain
has read it, so the drain's own refusals never reach the ports while its
reads stay ahead of the pace. The resampler's first tone read comes six
cycles after the estimator's last response write, as in release 1.5, and
three cycles after that response's merged write, so the tone RAM never
takes two requests in one cycle.

The port traces of every bench run are equal on the two RTL copies, and
the bench runs refuse ring requests of every kind in both releases (run
``m256-grants``). Differences remain possible in the cases below, which
arise only from the bank arbitration or the whole-word write-back, and
none of which occurred in a bench run.

.. list-table:: Port differences that remain possible
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Effect at the ports
   * - The drain's first read of a symbol is refused (its entries are
       empty, so it has no lead)
     - the symbol's first bin leaves one cycle later than in release 1.5
   * - The canceller's read of a pair's last word is refused
     - the pair's cancellation ends a cycle later, which moves its drain
       and may move ``in_ready`` at bin 4 of the next pair's first half
   * - The input writer is refused where release 1.5's writer was not
       (or the reverse)
     - the word's fourth bin stays a cycle longer at the head of the input
       queue, which moves ``in_ready`` when the queue is full
   * - Release 1.5's drain lost a read grant, which the pace does not
       count
     - the pace runs a cycle ahead of release 1.5's reads
   * - A component of bin 0 or 1 of a word clips
     - STATUS bit 4 is set with the word's write-back, two cycles after
       release 1.5 set it with the write-back of the word's first pair,
       since the sums of bins 1 and 3 come two cycles apart

16.4 Pin faces
--------------

Each 256x256 has 523 signal pins on its west edge (east when mirrored) on
M4: 256 read-data pins from 0.048 um and 256 write-data pins from 39.744 um
at a pitch of 0.144 um, then the address, enables and clock near the top.
The 256x128 had 267 pins at 0.288 um, and the 64x256 has 521 at 0.048 um,
so the new face is twice as dense as the old ring faces and a third as
dense as the delay profile's. A data pin takes every third 48 nm M4 track
at the face. The bit-slice stage places each read register on its pin's
row, two flip-flops to a row, so a read pin reaches its register on M4 at
its own height, and the placer puts the write-data registers in the rows
beside the write pins. The two columns of one face need about 4 um.
The macros obstruct M1 to M4 only, so the buses between the stream bay
and the channel cross ring bank 0 on M5 to M7: on M6, the east-west layer
above the macro, 84 um hold about 1,300 tracks for about 600 signals. The
global route of the trials (section 16.5 and the run record) judged the
faces: no gcell at a 256x256 face exceeded the router's adjusted capacity
in candidates a and c.

16.5 Floorplan
--------------

The data flow runs west to east as in section 15.5. Every SRAM stands
upright against the core's north edge with a 1 um keep-out, the 84 um
macros at y = 15.360 um and the 64x256 at y = 52.560 um, above a band of
13.28 um of full-length rows below the keep-outs. The stream bay stays under release 1.5's
stream pins, x = 189.360 to 205.360 um. Three candidates, which differ in
where the 256x256 macros stand and which way their pins look, were drawn
for the trials.

.. list-table:: Floorplan candidates
   :header-rows: 1
   :widths: 12 88

   * - Plan
     - SRAMs and channels
   * - a
     - tone RAM west of the resampler bay with its pins east; ring banks
       east of the stream bay facing each other across a shared channel
       of 25.38 um of rows between keep-outs
   * - b
     - as a, but both ring banks face west: bank 0's pins open on a stream
       bay widened to 28.19 um, bank 1's on a 12.19 um channel behind
       bank 0
   * - c
     - as a, but the tone RAM stands east of the resampler bay with its
       pins west, between the resampler and the stream bay

The zones of candidate a, which the trials chose, are given below.

.. list-table:: Zones of the memory derivative
   :header-rows: 1
   :widths: 18 14 68

   * - Zone
     - Width (um)
     - Contents
   * - control
     - 10.00
     - registers, sequencer, west pin buffers
   * - delay
     - 35.25
     - ``u_delay_profile`` at x = 12.096 um, MY, pins east
   * - estimator
     - 40.00
     - MAC lanes and the delay-profile register blocks
   * - tone
     - 35.25
     - ``u_tone`` at x = 87.318 um, MY, pins east; its read registers stand
       beside the pins, in the resampler zone
   * - resampler
     - 67.78
     - tone window and the four resampler lanes
   * - stream
     - 16.00
     - input stage, canceller and output stage under the stream pins
   * - ring_a
     - 94.88
     - ``u_ring_bank0`` at x = 206.334 um, MY, and ``u_ring_bank1`` flush
       with the east edge at x = 266.990 um, R0, facing each other across
       the channel of their read and write-data registers

The estimator writes the tone RAM once in 24 cycles and the resampler reads
it every fourth cycle, so the tone RAM faces the resampler, as tone RAM 0
did. The ring banks take the place of release 1.5's two ring pairs, and
their shared channel is as wide as release 1.5's two ring channels and
the stream bay's loss together. Candidate b brings ring bank 0's face to
the stream logic at the cost of crowding the stream bay with one bank's
registers, and candidate c shortens the resampler's reads at the cost of
the estimator's write wires across the resampler bay.

16.6 Power grid and IR drop
---------------------------

The grid is release 1.5's, with the same straps at the same places: 41 M9
straps on VDD and 42 on VSS, fed at both ends. The limits state each
256x256 at 3.0 mW, twice the 256x128's 1.5 mW, so the ring and tone RAMs
draw 9.0 mW as release 1.5's six 256x128 did, and the delay profile
1.0 mW. These are stated figures, not the macros' own, since the SRAM
views are typical-only. A 256x256 spans 33.25 um, about 4.6 strap
pitches of 7.2 um, and draws its 3.0 mW through them, about 0.65 mW a
strap, as a 256x128 drew 1.5 mW through 2.3. The drop is therefore expected
near release 1.5's 0.36 % on VDD and 0.30 % on VSS, with its worst spot
beside a ring bank, against the limit of 2 %.

16.7 Clocks, hold and scan
--------------------------

The clock targets of section 13.6 hold. Four SRAM clock pins take taps in
place of seven, each behind its wrapper's gate (``ICGx4``). The tap search
of section 13.6 moves each tap up the tree until its lead meets 36 ps at FF
and 55 ps at SS, so the least lead is expected between release 1.5's 33 ps
and that target, and a longer lead than needed is not sought, since it
takes from the read hold at FF and the request setup at SS. The 256x256
returns its read data 218 ps after the clock edge and asks 13 ps of setup
and hold of every input in its typical view, like the 256x128, and its clock
pin loads 25 fF. Hold at FF keeps the 8 ps of uncertainty and the flow's
margin.

The canceller collects the sums of a word by bin position and pushes the
word with its fourth bin, so any lane count that delivers the sums of a pass
in bin order fills words the same way; ``RESAMPLE_LANES`` stays 4 (section
7), one group to a word.

The derivative has 853 more flip-flops than release 1.5 (15,053 after
synthesis): the writer's three bins (192), the drain's third word entry and
wider entries (256), the canceller's wider word, result and staging (about
400) and the tone merge register (136), less the canceller's narrower
queue. The chains are stitched by location as before: 15 chains of 994 or
995 flip-flops on ``core_clk`` and one on ``axi_clk``.

The pair drains in 27,618 cycles of its last input bin, as measured by the
bench, as in release 1.5, against the limit of 32,000.

16.8 Spare cells
----------------

The groups of section 15.8 stand on the same grid: 24 groups of 13 cells
and a tie. Groups whose point falls in an SRAM keep-out move to the nearest
free rows. The farthest core site from a group is given by the spare check
of the run record.

16.9 Area budget
----------------

The table gives release 1.5's layout against the derivative's plan. The
logic grows by the flip-flops of section 16.7 and their multiplexers, by
260.6 um2 at synthesis, and three macros fewer free 558.4 um2 of keep-outs,
so the free rows grow by 606.2 um2. The measured figures are in the run
record.

.. list-table:: Area budget of the memory derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Item (um2)
     - Release 1.5 layout
     - Release 1.6 plan
   * - Core
     - 29,401.4
     - 29,401.4
   * - SRAMs
     - 9,983.0
     - 9,935.1
   * - SRAMs with 1 um keep-outs
     - 11,147.1
     - 10,588.7
   * - Free rows
     - 18,206.5
     - 18,812.7
   * - Synthesized logic
     - 9,261.9
     - 9,522.5
   * - Cells without fill
     - 11,171.5
     - 11,450
   * - Cells over free rows
     - 61.4 %
     - 60.9 %
   * - Cells and SRAMs over the core
     - 72.0 %
     - 72.7 %

17 The east-west derivative
===========================

Release 1.7 is release 1.6's design laid out anew for a slot of 2:1 whose
long edges run east-west. The stream enters on the west edge from the NR
FFT and leaves on the east edge towards the NR demodulator. The control
bus, the frame strobes, both clocks, both resets and scan come along the
north edge, and the south edge carries no signal. The RTL is release 1.6's
copy as ``make m256-source`` writes it, with no patch, and its synthesized
netlist equals release 1.6's, so the register map and the port behaviour
are release 1.6's cycle for cycle. ``make ew-source`` copies it to
``build/ew/source``. The layout scripts are release 1.0's, read with
``ew/settings.tcl`` over the memory derivative's settings, with the
derivative's own stages for the macros and the pins, and the sign-off
configuration is ``signoff/charoite_cic_ew.toml``.

17.1 Targets
------------

Every bar of the memory derivative holds, power and die area included,
except its abstract: the outline, pin places and pin layers are new by
design, and only the ports (names and directions) are held to release
1.6's final layout. The slot adds the targets below.

.. list-table:: Targets of the east-west derivative
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Die
     - at most 31,000 um2, width over height 2:1 within 0.5 %, long edges
       east-west
   * - Pins
     - ``in_*`` on the west edge, ``out_*`` on the east edge, every other
       signal pin on the north edge, none on the south edge, each bus in
       bit order along its edge
   * - Function
     - release 1.6's source with no patch, a synthesized netlist equal to
       release 1.6's (SHA-256), ports held to release 1.6's final layout
   * - Stream ports
     - 400 ps input and 450 ps output budgets on edges 248.4 um apart
   * - Own bars
     - as release 1.6: SLVT at most 28 % of cells, scripted registers
       within 1 um of their sites, skew 40 ps, insertion 350 ps, SRAM lead
       30 ps at FF, spare groups on the 36 um grid with the farthest site
       stated, every flip-flop on the chains

17.2 Outline and area
---------------------

The die is 248.400 x 124.200 um, exactly 2:1, for 30,851.3 um2. It holds
452 rows of 0.270 um, which the floorplan stage asks to be 4 mod 8, and
the 1.080 um margins leave a core of 246.240 x 122.040 um, 4,560 sites
wide. The core is 650 um2 larger than release 1.6's. The four rows under
the SRAMs, lost to their keep-outs (section 17.4), take 152 um2 of it,
and the free rows grow by 410 um2. The table lays release 1.6's layout
into the new outline.

.. list-table:: Area of release 1.6 in the east-west outline
   :header-rows: 1
   :widths: 40 30 30

   * - Item (um2)
     - Release 1.6 layout
     - Release 1.7 plan
   * - Die
     - 30,264.6 (301.320 x 100.440 um)
     - 30,851.3 (248.400 x 124.200 um)
   * - Core
     - 29,401.4
     - 30,051.1
   * - SRAMs
     - 9,935.1
     - 9,935.1
   * - SRAMs with 1 um keep-outs, within the core
     - 10,588.7
     - 10,814.7
   * - Rows outside the keep-outs
     - 18,780.5
     - 19,190.4
   * - Cells without fill
     - 11,521.1
     - about 11,500
   * - Cells over the rows
     - 61.3 %
     - about 60 %
   * - Cells and SRAMs over the core
     - 73.0 %
     - about 72 %

17.3 Data flow
--------------

The stream runs along the long axis. Bins enter the input stage at the west
edge, which writes the ring a word of four bins at a time and hands the
CRS bins to the estimator as they arrive. The estimator correlates them
against the CRS generator's sequence, keeps the delay profile in its
64x256 and writes the tone responses into the tone RAM. The resampler reads
the tone RAM every fourth cycle during a pass, and the canceller subtracts
its output from the ring's words, writes them back, and the drain reads
them out through the output stage at the east edge. The ring is therefore
read and written from both sides: the input writer from the west, the
canceller from the resampler's side, and the drain, which reads the
cancelled words in the ring's channel and passes them to the output stage
at the east edge.

The stream ports are registered in the input and output stages. An input
has 1,000 - 400 - 30 = 570 ps less its register's setup, plus the clock's
insertion at the register, to reach the register, which is ample for the
width of the input bay. An output has 1,000 - 450 - 30 = 520 ps from the
core_clk edge at the pin. The register's insertion takes about 320 ps
(333 ps with the 5 % derate), its clock-to-output and the inverter that
drives the 10 fF load about 90 ps, so about 100 ps remain for the wire,
and each output register must stand within about 20 to 30 um of wire of
its pin. The output stage therefore stands in the east bay beside its
pins, and the drain's path from the ring's channel to the output
registers, a whole cycle long, carries the distance. ``in_ready`` leaves on
the west edge and ``out_ready`` enters on the east edge under the same
budgets, so the input queue's full flag and the drain's pop logic stand
in their bays too. The sign-off run's port paths in the run record give
the margins.

17.4 Floorplan
--------------

Every SRAM stands upright in the south band with its bottom edge at
y = 2.160 um, four rows above the core's south edge, since that is the
lowest row boundary on the 48 nm grid, which puts the SRAM pins on the M4
tracks. The 84 um macros reach 86.160 um and the 64x256 48.960 um, so a
band of 35.96 um of full-length rows runs over the macros under the north
pins. The zones fix only where each SRAM
stands. The placer holds no unit to a zone, so each unit spreads into the
north band as its connections pull it: the AXI slave and the registers
under the AXI pins, the sequencer and the CRS generator beside them, and
the resampler's lanes over the ring and the tone RAM. The bit-slice stage
places the wrappers' read registers beside each macro's pin face and the
estimator's lanes beside the delay profile. Three candidates, which differ
in where the SRAMs stand along the flow and which way their pins look,
were drawn for the trials.

.. list-table:: Floorplan candidates of the east-west derivative
   :header-rows: 1
   :widths: 12 88

   * - Plan
     - SRAMs and channels, west to east
   * - a
     - input bay, delay profile (pins east), estimator, tone RAM (pins
       east), resampler, ring banks facing each other across a 24.42 um
       channel, output bay
   * - b
     - input bay, ring banks facing each other, delay profile (pins east),
       estimator, tone RAM (pins east), resampler, output bay
   * - c
     - input bay, delay profile (pins east), estimator, ring banks facing
       each other across a channel of about 24 um, resampler, tone RAM
       (pins west), output bay

Candidate a keeps release 1.6's order and puts the ring beside the output
stage, at the cost of the input writer's wires across the die. Candidate b
puts the ring beside the input, at the cost of the drain's reads across
the estimator and the resampler and of the estimator's distance from the
CRS generator. Candidate c puts the ring in the middle of the flow, so
that the writer and the drain each cross about half of it, and turns the
tone RAM's face west to the resampler. The trials judged all three at
global routing, and a and c were routed in full. The zones of candidate a,
which the routed attempts chose, are given below.

.. list-table:: Zones of the east-west derivative
   :header-rows: 1
   :widths: 18 14 68

   * - Zone
     - Width (um)
     - Contents
   * - input
     - 10.00
     - input stage and the input queue under the west pins
   * - delay
     - 35.25
     - ``u_delay_profile`` at x = 12.096 um, MY, pins east
   * - estimator
     - 40.00
     - the delay profile's register blocks and the four MAC lanes
   * - tone
     - 35.25
     - ``u_tone`` at x = 87.318 um, MY, pins east
   * - resampler
     - 20.00
     - tone window on the rows of the tone RAM's read pins and the tone
       RAM's read registers
   * - ring_a
     - 94.88
     - ``u_ring_bank0`` at x = 142.560 um, MY, and ``u_ring_bank1`` at
       x = 202.230 um, R0, facing each other across a channel of
       24.42 um between keep-outs, which holds their read and write-data
       registers, the input writer, the canceller and the drain
   * - output
     - 10.86
     - output stage under the east pins

The keep-outs of the delay profile and of ring bank 1 reach up to 20 nm
past their zones' edges, as the site grid rounds the macros' places. The
zones are not placement regions, so this has no effect. In candidate c's
second routed attempt, ring bank 1 stood 0.63 um west of its place in
the first, so that the spare group whose grid point falls inside it
(section 17.8) found free rows within the spare check's 20 um.

17.5 Pins
---------

The pins keep release 1.6's names, directions and 24 nm width. The
streams move from M5 on the south and north edges to M4 on the west and
east edges, and the AXI, strobe, reset, clock and scan pins from M4 on the
west edge to M5 on the north edge. Each bus stands in bit order, its lowest
bit at the south or west end. The pins are spread evenly over their spans
and rounded to the 48 nm tracks, so neighbouring pins stand one of two
whole track counts apart. The table gives each edge.

.. list-table:: Pins of the east-west derivative by edge
   :header-rows: 1
   :widths: 12 36 10 10 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span and pitch
   * - west
     - ``in_valid``, ``in_ready``, ``in_symbol``, ``in_bin``, ``in_data``
     - 80
     - M4
     - 2.0 to 122.2 um, 1.488 or 1.536 um
   * - east
     - ``out_valid``, ``out_ready``, ``out_symbol``, ``out_bin``,
       ``out_data``
     - 80
     - M4
     - 2.0 to 122.2 um, 1.488 or 1.536 um
   * - north, west half
     - ``s_axi_*``, ``strobe_*``, ``axi_rst_n``, ``axi_clk``
     - 110
     - M5
     - 2.0 to 122.0 um, 1.056 or 1.104 um
   * - north, middle
     - ``core_clk``
     - 1
     - M5
     - x = 124.188 um
   * - north, east half
     - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - 126.4 to 246.4 um, 3.504 or 3.552 um

The streams span their whole edges because the input and output stages
are narrow bays of full height. The AXI slave's pins stand over the
register band at the west half, where the slave and the registers are
placed, and the scan ports take the east half, which keeps the chains'
port wires from crossing the slave. core_clk enters at the middle of the
north edge, so the tree reaches both ends of the long axis alike.

17.6 Power grid and IR drop
---------------------------

The grid is the flow's, at the same pitches and offsets: M9 straps run
north-south at 7.2 um, 34 on VDD and 34 on VSS, each fed at both ends,
and M8 straps run east-west between them. Each M9 strap is 121.2 um long
against 97.4 um in release 1.6, and the die has 68 straps against 83. For a
load spread along a strap fed at both ends, the drop at its middle grows
with the strap's length over the number of straps, so the drop is expected
at about 1.5 times release 1.6's 0.34 % on VDD and 0.30 % on VSS, near
0.5 %, against the limit of 2 %. The limits state each 256x256 at 3.0 mW
and the 64x256 at 1.0 mW. A 256x256 spans 4.6 strap pitches and sits at
the south feeds, so the worst spot was expected in the logic band beside a
ring bank, half a strap from both feeds. The sign-off analysis found 0.42 %
on each rail, with the worst spots about half a strap from both feeds in
the west, beside the delay profile and in the estimator.

17.7 Clocks, hold and scan
--------------------------

core_clk enters at the middle of the north edge. Its farthest registers,
in the south-west and south-east corners, lie about 246 um of Manhattan
distance from the pin against about 250 um from release 1.6's south pin,
so the insertion is expected near release 1.6's 317.5 ps, against 350 ps.
The tree of section 13.6 balances the registers, and each SRAM's clock is
tapped from the tree where it leads its registers by about 36 ps at
FF, as in release 1.6. axi_clk follows core_clk as before. Hold at FF
keeps the 8 ps of uncertainty and the flow's margin.

The chains are stitched by location as before: 15 chains of 994 or 995
flip-flops on ``core_clk`` and one on ``axi_clk``. The core flip-flops are
cut into bands of equal count from south to north, so the bands beside the
SRAMs, where the rows are short, are taller than those of the north band.
Each chain loops across the whole width of its band, and its ports on the
north edge's east half add up to 500 um of wire for a southern chain. Scan
shift runs at 100 MHz, where the chains' wires are no concern, and hold in
the shift mode is repaired and signed off as in ``func``.

17.8 Spare cells
----------------

The groups stand on the 36 um grid of section 13.7: 7 columns and 3 rows
of grid points fit the core, so there are 21 groups of 13 cells and a tie,
against 24 in release 1.6. Seven grid points fall in SRAM keep-outs, and
their groups move to the nearest free rows. The core's north band above
the last grid row is 32 um deep, so the farthest core site from a group
lies along the north edge, 50.0 um from it, against 42.0 um in release
1.6. That band holds the registers and the sequencer, which ECOs have
changed before. The grid is kept, since a fourth row of groups or a
shifted grid would change the section 13.7 rule that the earlier releases
and their ECO scripts share, and the reach is stated instead.

18 Function fixes (release 1.8)
===============================

Release 1.8 is release 1.7 with two fixes of the function, laid out anew in
release 1.7's slot, floorplan, pins and constraints. Its source is release
1.7's copy with ``fix/rtl.patch``, ``fix/model.patch`` and ``fix/tb.patch``,
and every bench case is written from the patched model (``make
fix-source``). The sign-off configuration is ``signoff/charoite_cic_fix.toml``
under the east-west derivative's limits.

.. list-table:: Fixes of release 1.8
   :header-rows: 1
   :widths: 22 39 39

   * - Fix
     - Rule
     - RTL
   * - Copy point
     - section 3.14: the copy is made at the next symbol start after the
       commit that is not a pair's second half
     - ``cic_sequencer.v``: the copy no longer asks for a pair symbol of
       the pending copy
   * - Tap grid of LTE symbol 4
     - sections 3.8 and 3.10: the tap phase of a tone in LTE symbol 4
       carries the offset ``e * (tap_step >> 1)``
     - ``cic_estimator.v``: the tone trackers start at the offset, and the
       responses take each cell-port's step from registers loaded at its
       first group

18.1 Targets
------------

Every target of release 1.7 holds. The ports, pin places, pin order and
outline are held to release 1.7's final layout, so the abstract is release
1.7's and the chip's floorplan takes release 1.8 unchanged. The bench runs
of the fixes must fail on release 1.7's RTL, and the output hold sweep on
release 1.5's, whose four-bank ring leaves a cycle without an output bin
inside a symbol (interface specification, section 3.2) when the input
writer and a write-back take the drain's bank in a row.

18.2 Cost
---------

The estimator keeps four direction bits and four 16-bit offsets from the
pair start, and two 16-bit steps of the tone in issue, about 100 flip-flops.
Synthesis gives 62,360 cells and 19,418.0 um2 against release 1.7's 61,154
cells and 19,295.5 um2. The new adders sit beside the lane phase adders and
not in series with them. Global routing of release 1.7's floorplan (run
``fix-a1``) gives setup +38.3 ps at SS and hold +10.3 ps at FF, against
+26.7 and +10.0 ps in release 1.7's trial ``a``.
