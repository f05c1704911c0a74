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
  with symbol number ``P0`` or ``P1``, and the second half follows it directly
  with the next symbol number and also arrives whole;
* neither half is itself the second half of an earlier pair.

Every other symbol, and both halves of a pair that fails a condition, pass
through unchanged. A first half waits in the ring until its second half has
arrived or failed. When ``pair0_symbol`` equals ``pair1_symbol`` the pair is
taken as LTE symbol 0. A pair keeps the configuration, slot number and
framing of its first bin 0 to the end.

3.3 Slot number and framing
---------------------------

The Gold sequences need the LTE slot number ``ns`` (0 to 19), which equals
the NR slot number at 30 kHz spacing. A pulse on ``strobe_frame`` marks the
next NR symbol 0 accepted on the input as the first symbol of slot 0. The
block keeps the slot count itself from then on: every later accepted bin 0 of
symbol 0 advances ``ns`` by one, modulo 20. Input stalls therefore cannot move
the count. Framing is established by the first such symbol 0 after a
``strobe_frame`` and is lost only by a core reset. A later ``strobe_frame``
sets ``ns`` to 0 again at the next symbol 0.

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

``f_corr = (m * d * tap_step + (1 - j) * nu * rot_step) mod 2^16``

where ``tap_step`` (reset value 328) sets the delay spacing of the taps and
``rot_step`` (reset value 35072) is the phase advance of a tone one LTE
subcarrier from the carrier centre between the two NR FFT windows, about
0.535 of a turn (the windows are 1,096 samples apart at 30.72 MHz). The
responses are referred to the second half, whose window holds the whole LTE
symbol, and the second term turns the first half's observations into that
frame, so both halves add coherently. ``nu * rot_step`` is taken modulo
2^16 with ``nu`` negative below the carrier centre. Each component is added with wrap-around at 24
bits. The sums start from zero at the first observation of each pair.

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

``f_resp = (- m * d * tap_step) mod 2^16``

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
accepted bin 0 after the commit whose symbol number is ``pair0_symbol`` or
``pair1_symbol`` of the pending copy and which is not the second half of a
pair in progress, whether or not a pair then starts there. That bin 0 is
held off, like the first bin of a pair, until the previous pair's
cancellation has ended. A pair therefore never mixes two configurations. The first bin of
a pair is held off until the previous pair's cancellation has ended, so the
copy never changes the configuration under a pair in progress. Between the commit and the copy, writes to
the pending copy are refused with SLVERR and change nothing. A commit while
no pair starts for a long time simply stays pending. The status register
shows a pending commit.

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
