#!/usr/bin/env python3
# ============================================================================
# cic_model.py
# Bit-exact reference model of Charoite-CIC
# ============================================================================

import argparse
import math
import os
import sys
from dataclasses import dataclass, replace

BINS = 612
TONES = 200
TAPS = 24
KERNEL_TAPS = 16
STREAMS = 8
SLOTS_PER_FRAME = 20
CENTRE_HALF_BIN = 612

# Rounding shifts
#
# The response shift is 10, not 11. An on-bin tone no longer counts its bin
# twice, so H lost a factor of two and the kernels clipped at 12 bits.
CORRELATION_SHIFT = 14
SCALE_SHIFT       = 9
RESPONSE_SHIFT    = 10
ROTATION_SHIFT    = 11
RESAMPLE_SHIFT    = 9
HALF_BIN_GAIN     = 201
HALF_BIN_SHIFT    = 8

OKAY = 0
SLVERR = 2

# Register map
ADDRESS_CONTROL = 0x000
ADDRESS_CELL_ID = 0x004
ADDRESS_PAIR_SYMBOL = 0x008
ADDRESS_TAP_STEP = 0x00C
ADDRESS_ROT_STEP = 0x010
ADDRESS_FREQ_OFFSET = 0x014
ADDRESS_COMMIT = 0x018
ADDRESS_STATUS = 0x01C
ADDRESS_KERNEL = 0x400
KERNEL_WORDS = 64

# Event kinds of the case files
EVENT_WRITE = 1
EVENT_READ = 2
EVENT_FRAME = 3
EVENT_SLOT = 4

SENTINEL = "f" * 20


# ----------------------------------------------------------------------------
# Arithmetic operators
# ----------------------------------------------------------------------------

def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def signed(value, width):
    return wrap(value, width)


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

def twiddle_table():
    """Return the 1024 twiddles (C, S) indexed by u."""
    table = []
    for index in range(1024):
        angle = 2.0 * math.pi * index / 1024.0
        pair = []
        for exact in (2047.0 * math.cos(angle), 2047.0 * math.sin(angle)):
            # Round half up is taken in floating point, so a value this close
            # to a rounding boundary would not be trusted.
            fraction = exact - math.floor(exact)
            if abs(fraction - 0.5) < 1e-6:
                raise ArithmeticError("twiddle %d lies on a rounding boundary" % index)
            pair.append(math.floor(exact + 0.5))
        table.append((pair[0], pair[1]))
    return table


TWIDDLE = twiddle_table()


def twiddle(phase):
    return TWIDDLE[((phase & 0xFFFF) + 32) >> 6 & 1023]


# ----------------------------------------------------------------------------
# Pilots and tones
# ----------------------------------------------------------------------------

def gold_sequence(c_init, length):
    total = 1600 + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for index in range(31):
        x2[index] = (c_init >> index) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]


def crs_c_init(cell_id, slot, lte_symbol):
    two_n = 2 * cell_id + 1
    return ((1 << 10) * (7 * (slot + 1) + lte_symbol + 1) * two_n + two_n) % (1 << 31)


_PILOT_CACHE = {}


def pilot_bits(cell_id, slot, lte_symbol):
    """Return c(20) .. c(419) of the cell's CRS sequence."""
    key = (cell_id, slot, lte_symbol)
    if key not in _PILOT_CACHE:
        sequence = gold_sequence(crs_c_init(cell_id, slot, lte_symbol), 420)
        _PILOT_CACHE[key] = sequence[20:420]
    return _PILOT_CACHE[key]


def pilots(cell_id, slot, lte_symbol):
    bits = pilot_bits(cell_id, slot, lte_symbol)
    return [(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(TONES)]


def tone_subcarrier(cell_id, port, lte_symbol, tone):
    shift = 0 if port == 0 else 3
    if lte_symbol == 4:
        shift = 3 - shift
    return 6 * tone + (shift + cell_id % 6) % 6


def tone_half_bin(subcarrier, freq_offset):
    return subcarrier + freq_offset + (1 if subcarrier >= 600 else 0)


def tone_table(cell_id, port, lte_symbol, freq_offset):
    """Return (m, k, b0, g) for the 200 tones of one cell-port."""
    table = []
    for tone in range(TONES):
        subcarrier = tone_subcarrier(cell_id, port, lte_symbol, tone)
        half_bin = tone_half_bin(subcarrier, freq_offset)
        table.append((tone, subcarrier, half_bin >> 1, half_bin & 1))
    return table


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Configuration:
    cell_enable: int = 0
    avg_shift: int = 2
    cell0_id: int = 0
    cell1_id: int = 0
    pair0_symbol: int = 0
    pair1_symbol: int = 8
    tap_step: int = 328
    rot_step: int = 35072
    freq_offset: int = 11
    kernel_words: tuple = (0,) * KERNEL_WORDS

    def cell_id(self, cell):
        return self.cell1_id if cell else self.cell0_id

    def cell_enabled(self, cell):
        return (self.cell_enable >> cell) & 1 == 1

    def kernel(self, half, alignment, tap):
        word = self.kernel_words[32 * half + 16 * alignment + tap]
        return (signed(word & 0xFFF, 12), signed((word >> 16) & 0xFFF, 12))


def register_value(config, address):
    if address == ADDRESS_CONTROL:
        return config.cell_enable | (config.avg_shift << 4)
    if address == ADDRESS_CELL_ID:
        return config.cell0_id | (config.cell1_id << 16)
    if address == ADDRESS_PAIR_SYMBOL:
        return config.pair0_symbol | (config.pair1_symbol << 8)
    if address == ADDRESS_TAP_STEP:
        return config.tap_step
    if address == ADDRESS_ROT_STEP:
        return config.rot_step
    if address == ADDRESS_FREQ_OFFSET:
        return config.freq_offset
    return config.kernel_words[(address - ADDRESS_KERNEL) >> 2]


def register_update(config, address, data):
    if address == ADDRESS_CONTROL:
        return replace(config, cell_enable=data & 3, avg_shift=(data >> 4) & 7)
    if address == ADDRESS_CELL_ID:
        return replace(config, cell0_id=data & 0x1FF, cell1_id=(data >> 16) & 0x1FF)
    if address == ADDRESS_PAIR_SYMBOL:
        return replace(config, pair0_symbol=min(data & 0xF, 12),
                       pair1_symbol=min((data >> 8) & 0xF, 12))
    if address == ADDRESS_TAP_STEP:
        return replace(config, tap_step=data & 0xFFFF)
    if address == ADDRESS_ROT_STEP:
        return replace(config, rot_step=data & 0xFFFF)
    if address == ADDRESS_FREQ_OFFSET:
        return replace(config, freq_offset=min(data & 0x1F, 22))
    words = list(config.kernel_words)
    words[(address - ADDRESS_KERNEL) >> 2] = data & 0x0FFF0FFF
    return replace(config, kernel_words=tuple(words))


def is_config_address(address):
    return address <= ADDRESS_FREQ_OFFSET or ADDRESS_KERNEL <= address < ADDRESS_KERNEL + 4 * KERNEL_WORDS


def kernel_word(i_value, q_value):
    return (i_value & 0xFFF) | ((q_value & 0xFFF) << 16)


# ----------------------------------------------------------------------------
# Bin packing
# ----------------------------------------------------------------------------

def unpack_bin(data):
    return tuple(signed((data >> (16 * lane)) & 0xFFFF, 16) for lane in range(4))


def pack_bin(values):
    data = 0
    for lane, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * lane)
    return data


# ----------------------------------------------------------------------------
# Pair datapath
# ----------------------------------------------------------------------------

def pair_tones(config, lte_symbol):
    return [tone_table(config.cell_id(q >> 1), q & 1, lte_symbol, config.freq_offset) for q in range(4)]


def pair_pilots(config, slot, lte_symbol):
    return [pilots(config.cell_id(cell), slot, lte_symbol) for cell in (0, 1)]


def frequency_index(centre, alignment):
    return 2 * centre + alignment - CENTRE_HALF_BIN


def observation(bins, centre, alignment, lane):
    """Observation x of one tone on one antenna, lane 0 or 2."""
    first = bins[centre]
    if alignment == 0:
        return first[lane], first[lane + 1]

    # A half-bin tone leaks into its two bins in antiphase.
    second = bins[centre + 1]
    w_re = rnd(HALF_BIN_GAIN * (first[lane] - second[lane]), HALF_BIN_SHIFT)
    w_im = rnd(HALF_BIN_GAIN * (first[lane + 1] - second[lane + 1]), HALF_BIN_SHIFT)
    return -w_im, w_re


def correlate(config, slot, lte_symbol, halves):
    """Return the running sums R[s][d] and the observations o[j][s][m]."""
    tap_step = config.tap_step
    rot_step = config.rot_step
    pilot = pair_pilots(config, slot, lte_symbol)
    tones = pair_tones(config, lte_symbol)
    sums = [[[0, 0] for _ in range(TAPS)] for _ in range(STREAMS)]
    observations = [[[None] * TONES for _ in range(STREAMS)] for _ in range(2)]
    for half in (0, 1):
        bins = halves[half]
        for antenna in (0, 1):
            lane = 2 * antenna
            for q in range(4):
                stream = 4 * antenna + q
                cell_pilot = pilot[q >> 1]
                accumulator = sums[stream]
                for tone, subcarrier, centre, alignment in tones[q]:
                    x_re, x_im = observation(bins, centre, alignment, lane)
                    p_re, p_im = cell_pilot[tone]
                    o_re = x_re * p_re + x_im * p_im
                    o_im = x_im * p_re - x_re * p_im
                    observations[half][stream][tone] = (o_re, o_im)
                    rotation = (1 - half) * frequency_index(centre, alignment) * rot_step
                    step = tone * tap_step
                    for tap in range(TAPS):
                        c, s = twiddle(step * tap + rotation)
                        entry = accumulator[tap]
                        entry[0] += rnd(o_re * c - o_im * s, CORRELATION_SHIFT)
                        entry[1] += rnd(o_re * s + o_im * c, CORRELATION_SHIFT)
    sums = [[(wrap(re, 24), wrap(im, 24)) for re, im in stream] for stream in sums]
    return sums, observations


def average(config, sums, first_average, history):
    """Return the scaled taps U and the averaged taps A."""
    scaled = [[(rnd(re, SCALE_SHIFT), rnd(im, SCALE_SHIFT)) for re, im in stream] for stream in sums]
    if first_average or config.avg_shift == 0 or history is None:
        return scaled, [list(stream) for stream in scaled]
    shift = config.avg_shift
    averaged = []
    for stream in range(STREAMS):
        row = []
        for tap in range(TAPS):
            old_re, old_im = history[stream][tap]
            new_re, new_im = scaled[stream][tap]
            row.append((old_re + rnd(new_re - old_re, shift),
                        old_im + rnd(new_im - old_im, shift)))
        averaged.append(row)
    return scaled, averaged


def respond(config, averaged):
    """Return the responses H[s][m]."""
    tap_step = config.tap_step
    responses = []
    for stream in range(STREAMS):
        if not config.cell_enabled((stream & 3) >> 1):
            responses.append([(0, 0)] * TONES)
            continue
        taps = averaged[stream]
        row = []
        for tone in range(TONES):
            total_re = 0
            total_im = 0
            step = -tone * tap_step
            for tap in range(TAPS):
                a_re, a_im = taps[tap]
                c, s = twiddle(step * tap)
                total_re += rnd(a_re * c - a_im * s, RESPONSE_SHIFT)
                total_im += rnd(a_re * s + a_im * c, RESPONSE_SHIFT)
            row.append((sat(total_re, 16), sat(total_im, 16)))
        responses.append(row)
    return responses


def regenerate(config, slot, lte_symbol, responses, half):
    """Return the regenerated pilots G[s][m] of one half."""
    rot_step = config.rot_step
    pilot = pair_pilots(config, slot, lte_symbol)
    tones = pair_tones(config, lte_symbol)
    regenerated = []
    for stream in range(STREAMS):
        q = stream & 3
        cell_pilot = pilot[q >> 1]
        row = []
        for tone, subcarrier, centre, alignment in tones[q]:
            h_re, h_im = responses[stream][tone]
            p_re, p_im = cell_pilot[tone]
            g_re = sat(h_re * p_re - h_im * p_im, 16)
            g_im = sat(h_re * p_im + h_im * p_re, 16)
            if half == 0:
                c, s = twiddle(-frequency_index(centre, alignment) * rot_step)
                g_re, g_im = (sat(rnd(g_re * c - g_im * s, ROTATION_SHIFT), 16),
                              sat(rnd(g_re * s + g_im * c, ROTATION_SHIFT), 16))
            row.append((g_re, g_im))
        regenerated.append(row)
    return regenerated


def resample(config, lte_symbol, regenerated, half):
    """Return the interference estimates E[a][b] of one half."""
    tones = pair_tones(config, lte_symbol)
    kernel = [[config.kernel(half, alignment, tap) for tap in range(KERNEL_TAPS)] for alignment in (0, 1)]
    estimate = [[[0, 0] for _ in range(BINS)] for _ in range(2)]
    for stream in range(STREAMS):
        target = estimate[stream >> 2]
        for (tone, subcarrier, centre, alignment), (g_re, g_im) in zip(tones[stream & 3], regenerated[stream]):
            if g_re == 0 and g_im == 0:
                continue
            taps = kernel[alignment]
            for tap in range(KERNEL_TAPS):
                bin_index = centre - 7 + tap
                if bin_index < 0 or bin_index >= BINS:
                    continue
                k_re, k_im = taps[tap]
                entry = target[bin_index]
                entry[0] += rnd(g_re * k_re - g_im * k_im, RESAMPLE_SHIFT)
                entry[1] += rnd(g_re * k_im + g_im * k_re, RESAMPLE_SHIFT)
    return [[(wrap(re, 24), wrap(im, 24)) for re, im in antenna] for antenna in estimate]


def cancel(bins, interference):
    e0, e1 = interference
    return [(sat(values[0] - e0[index][0], 16), sat(values[1] - e0[index][1], 16),
             sat(values[2] - e1[index][0], 16), sat(values[3] - e1[index][1], 16))
            for index, values in enumerate(bins)]


def cancel_pair(config, slot, lte_symbol, first_average, history, halves):
    """Cancel one pair; return (outputs, averaged taps, record of the intermediates).

    halves holds the two NR symbols as lists of 612 tuples (a0 I, a0 Q, a1 I, a1 Q).
    """
    sums, observations = correlate(config, slot, lte_symbol, halves)
    scaled, averaged = average(config, sums, first_average, history)
    responses = respond(config, averaged)
    regenerated = [regenerate(config, slot, lte_symbol, responses, half) for half in (0, 1)]
    interference = [resample(config, lte_symbol, regenerated[half], half) for half in (0, 1)]
    outputs = [cancel(halves[half], interference[half]) for half in (0, 1)]
    record = {
        "config": config,
        "slot": slot,
        "lte_symbol": lte_symbol,
        "first_average": first_average,
        "pilot_bits": [pilot_bits(config.cell_id(cell), slot, lte_symbol) for cell in (0, 1)],
        "tones": pair_tones(config, lte_symbol),
        "observations": observations,
        "sums": sums,
        "scaled": scaled,
        "averaged": averaged,
        "responses": responses,
        "regenerated": regenerated,
        "interference": interference,
    }
    return outputs, averaged, record


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class _Symbol:
    def __init__(self, number, role, context):
        self.number = number
        self.role = role
        self.context = context
        self.bins = []


class CancellerModel:
    """Charoite-CIC seen from its ports, one accepted bin at a time."""

    def __init__(self):
        self.output = []
        self.pairs = []
        self.core_reset()

    def core_reset(self):
        self.pending = Configuration()
        self.active = Configuration()
        self.commit_pending = False
        self.copies = 0
        self.framed = False
        self.frame_armed = False
        self.slot = 0
        self.slot_strobe_seen = False
        self.slot_strobe_missed = False
        self.tag_error = False
        self.discarding = True
        self.current = None
        self.held = None
        self.history = None
        self.first_average = True

    # register interface

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if strobes != 0xF:
            return SLVERR
        if is_config_address(address):
            if self.commit_pending:
                return SLVERR
            self.pending = register_update(self.pending, address, data)
            return OKAY
        if address == ADDRESS_COMMIT:
            if data & 1:
                self.commit_pending = True
            return OKAY
        if address == ADDRESS_STATUS:
            if data & 4:
                self.slot_strobe_missed = False
            if data & 8:
                self.tag_error = False
            return OKAY
        return SLVERR

    def read(self, address):
        address &= 0xFFC
        if is_config_address(address):
            return OKAY, register_value(self.pending, address)
        if address == ADDRESS_COMMIT:
            return OKAY, int(self.commit_pending)
        if address == ADDRESS_STATUS:
            return OKAY, self.status()
        return SLVERR, 0

    def status(self):
        return (int(self.commit_pending) | int(self.framed) << 1 | int(self.slot_strobe_missed) << 2
                | int(self.tag_error) << 3 | self.slot << 8)

    def strobe_frame(self):
        self.frame_armed = True

    def strobe_slot(self):
        self.slot_strobe_seen = True

    # input stream

    def push(self, symbol, bin_index, data):
        if self.discarding:
            if bin_index != 0:
                return
            self.discarding = False
        if self.current is None:
            if bin_index != 0:
                self._break_symbol()
                return
            self._start_symbol(symbol)
        elif symbol != self.current.number or bin_index != len(self.current.bins):
            self._break_symbol()
            return
        self.current.bins.append(unpack_bin(data))
        if len(self.current.bins) == BINS:
            self._end_symbol()

    def _start_symbol(self, number):
        second_half = self.held is not None and number == self.held.number + 1

        # configuration copy
        if (self.commit_pending and not second_half
                and number in (self.pending.pair0_symbol, self.pending.pair1_symbol)):
            self.active = self.pending
            self.commit_pending = False
            self.copies += 1
            self.first_average = True

        # slot count and framing
        if number == 0:
            if self.framed and not self.slot_strobe_seen:
                self.slot_strobe_missed = True
            self.slot_strobe_seen = False
            if self.frame_armed:
                self.frame_armed = False
                self.framed = True
                self.slot = 0
            elif self.framed:
                self.slot = (self.slot + 1) % SLOTS_PER_FRAME

        # pair detection
        if second_half:
            self.current = _Symbol(number, "second", self.held.context)
            return
        self._release_held()
        active = self.active
        if number in (active.pair0_symbol, active.pair1_symbol):
            context = {
                "config": active,
                "slot": self.slot,
                "lte_symbol": 0 if number == active.pair0_symbol else 4,
                "cancel": self.framed and active.cell_enable != 0,
                "first_average": self.first_average,
                "copies": self.copies,
                "symbols": (number, number + 1),
            }
            self.current = _Symbol(number, "first", context)
        else:
            self.current = _Symbol(number, "plain", None)

    def _end_symbol(self):
        symbol = self.current
        self.current = None
        if symbol.role == "plain":
            self._emit(symbol.number, symbol.bins)
        elif symbol.role == "first":
            self.held = symbol
        else:
            first = self.held
            self.held = None
            context = first.context
            if not context["cancel"]:
                self._emit(first.number, first.bins)
                self._emit(symbol.number, symbol.bins)
                return
            outputs, averaged, record = cancel_pair(
                context["config"], context["slot"], context["lte_symbol"],
                context["first_average"], self.history, [first.bins, symbol.bins])
            self.history = averaged
            if self.copies == context["copies"]:
                self.first_average = False
            record["symbols"] = context["symbols"]
            record["inputs"] = [first.bins, symbol.bins]
            record["outputs"] = outputs
            self.pairs.append(record)
            self._emit(first.number, outputs[0])
            self._emit(symbol.number, outputs[1])

    def _break_symbol(self):
        self.tag_error = True
        self.discarding = True
        symbol = self.current
        self.current = None
        if symbol is not None and symbol.role == "second":
            self._release_held()

    def _release_held(self):
        if self.held is not None:
            self._emit(self.held.number, self.held.bins)
            self.held = None

    def _emit(self, number, bins):
        for bin_index, values in enumerate(bins):
            self.output.append((number, bin_index, pack_bin(values)))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def run_case(stimulus, events):
    """Run a case; events are (index, kind, address, data) in file order.

    Returns the model, the output bins and the events with their expected
    response and read data filled in, as (index, kind, response, address, data).
    """
    model = CancellerModel()
    resolved = []
    by_index = {}
    for event in events:
        if event[0] > len(stimulus):
            raise ValueError("event index %d beyond the stimulus" % event[0])
        by_index.setdefault(event[0], []).append(event)
    for index in range(len(stimulus) + 1):
        for _, kind, address, data in by_index.get(index, ()):
            if kind == EVENT_WRITE:
                resolved.append((index, kind, model.write(address, data), address, data))
            elif kind == EVENT_READ:
                response, value = model.read(address)
                resolved.append((index, kind, response, address, value))
            elif kind == EVENT_FRAME:
                model.strobe_frame()
                resolved.append((index, kind, OKAY, 0, 0))
            elif kind == EVENT_SLOT:
                model.strobe_slot()
                resolved.append((index, kind, OKAY, 0, 0))
            else:
                raise ValueError("unknown event kind %d" % kind)
        if index < len(stimulus):
            model.push(*stimulus[index])
    return model, model.output, resolved


def stimulus_word(symbol, bin_index, data):
    return (symbol << 74) | (bin_index << 64) | data


def event_word(index, kind, response, address, data):
    return (index << 56) | (kind << 52) | (response << 50) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%020x\n" % word)
        handle.write(SENTINEL + "\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.lower() == SENTINEL:
                return words
            words.append(int(line, 16))
    raise ValueError("%s has no sentinel line" % path)


def decode_bins(words):
    return [((word >> 74) & 0xF, (word >> 64) & 0x3FF, word & ((1 << 64) - 1)) for word in words]


def decode_events(words):
    return [((word >> 56) & 0xFFFFFF, (word >> 52) & 0xF, (word >> 50) & 3,
             (word >> 32) & 0xFFF, word & 0xFFFFFFFF) for word in words]


# ----------------------------------------------------------------------------
# Intermediate dump
# ----------------------------------------------------------------------------

def _field(value, width):
    return value & ((1 << width) - 1)


def delay_profile_words(sums, averaged):
    words = [0] * 64
    for stream in range(STREAMS):
        for tap in range(TAPS):
            re, im = sums[stream][tap]
            word = 5 * stream + tap // 5
            position = 48 * (tap % 5)
            words[word] |= (_field(re, 24) | _field(im, 24) << 24) << position
            re, im = averaged[stream][tap]
            word = 40 + 3 * stream + tap // 8
            position = 32 * (tap % 8)
            words[word] |= (_field(re, 16) | _field(im, 16) << 16) << position
    return words


def tone_words(responses, antenna):
    words = []
    for tone in range(TONES):
        word = 0
        for q in range(4):
            re, im = responses[4 * antenna + q][tone]
            word |= (_field(re, 16) | _field(im, 16) << 16) << (32 * q)
        words.append(word)
    return words


def pilot_vector(bits_per_cell):
    vector = 0
    for cell, bits in enumerate(bits_per_cell):
        for index, bit in enumerate(bits):
            vector |= bit << (400 * cell + index)
    return vector


def dump_pairs(pairs, directory):
    os.makedirs(directory, exist_ok=True)
    for number, record in enumerate(pairs):
        folder = os.path.join(directory, "pair%d" % number)
        os.makedirs(folder, exist_ok=True)
        config = record["config"]

        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write("symbols        %d %d\n" % record["symbols"])
            handle.write("slot           %d\n" % record["slot"])
            handle.write("lte_symbol     %d\n" % record["lte_symbol"])
            handle.write("first_average  %d\n" % int(record["first_average"]))
            handle.write("cell_enable    %d\n" % config.cell_enable)
            handle.write("cell_id        %d %d\n" % (config.cell0_id, config.cell1_id))
            handle.write("tap_step       %d\n" % config.tap_step)
            handle.write("rot_step       %d\n" % config.rot_step)
            handle.write("freq_offset    %d\n" % config.freq_offset)
            handle.write("avg_shift      %d\n" % config.avg_shift)
            for word in range(KERNEL_WORDS):
                i_value, q_value = config.kernel(word >> 5, (word >> 4) & 1, word & 15)
                handle.write("kernel %2d      %6d %6d\n" % (word, i_value, q_value))

        with open(os.path.join(folder, "pilots.txt"), "w") as handle:
            handle.write("pilot_bits %0200x\n" % pilot_vector(record["pilot_bits"]))
            handle.write("# q m k b0 g nu p_re p_im\n")
            for q in range(4):
                bits = record["pilot_bits"][q >> 1]
                for tone, subcarrier, centre, alignment in record["tones"][q]:
                    handle.write("%d %3d %4d %3d %d %4d %2d %2d\n" % (
                        q, tone, subcarrier, centre, alignment, frequency_index(centre, alignment),
                        1 - 2 * bits[2 * tone], 1 - 2 * bits[2 * tone + 1]))

        for half in (0, 1):
            with open(os.path.join(folder, "observations_half%d.txt" % half), "w") as handle:
                handle.write("# s m o_re o_im\n")
                for stream in range(STREAMS):
                    for tone in range(TONES):
                        handle.write("%d %3d %d %d\n" % ((stream, tone) + record["observations"][half][stream][tone]))

        for name, key in (("sums", "sums"), ("scaled", "scaled"), ("averaged", "averaged")):
            with open(os.path.join(folder, name + ".txt"), "w") as handle:
                handle.write("# s d re im\n")
                for stream in range(STREAMS):
                    for tap in range(TAPS):
                        handle.write("%d %2d %d %d\n" % ((stream, tap) + tuple(record[key][stream][tap])))

        with open(os.path.join(folder, "delay_profile.hex"), "w") as handle:
            for word in delay_profile_words(record["sums"], record["averaged"]):
                handle.write("%064x\n" % word)

        with open(os.path.join(folder, "responses.txt"), "w") as handle:
            handle.write("# s m re im\n")
            for stream in range(STREAMS):
                for tone in range(TONES):
                    handle.write("%d %3d %d %d\n" % ((stream, tone) + record["responses"][stream][tone]))
        for antenna in (0, 1):
            with open(os.path.join(folder, "tone_ant%d.hex" % antenna), "w") as handle:
                for word in tone_words(record["responses"], antenna):
                    handle.write("%032x\n" % word)

        for half in (0, 1):
            with open(os.path.join(folder, "regenerated_half%d.txt" % half), "w") as handle:
                handle.write("# s m re im\n")
                for stream in range(STREAMS):
                    for tone in range(TONES):
                        handle.write("%d %3d %d %d\n" % ((stream, tone) + record["regenerated"][half][stream][tone]))
            with open(os.path.join(folder, "interference_half%d.txt" % half), "w") as handle:
                handle.write("# a b re im\n")
                for antenna in (0, 1):
                    for bin_index in range(BINS):
                        handle.write("%d %3d %d %d\n" % ((antenna, bin_index) + record["interference"][half][antenna][bin_index]))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def check_case(folder, dump=None):
    stimulus = decode_bins(read_hex(os.path.join(folder, "stimulus.hex")))
    expected = decode_bins(read_hex(os.path.join(folder, "expected.hex")))
    events = decode_events(read_hex(os.path.join(folder, "events.hex")))
    requests = [(index, kind, address, data) for index, kind, _, address, data in events]
    model, output, resolved = run_case(stimulus, requests)
    errors = []
    if len(output) != len(expected):
        errors.append("%d output bins, %d expected" % (len(output), len(expected)))
    for line, (got, want) in enumerate(zip(output, expected)):
        if got != want:
            errors.append("output line %d: model %020x, file %020x" % (
                line, stimulus_word(*got), stimulus_word(*want)))
            break
    for line, (got, want) in enumerate(zip(resolved, events)):
        if got != want:
            errors.append("event line %d: model %020x, file %020x" % (
                line, event_word(*got), event_word(*want)))
    if dump:
        dump_pairs(model.pairs, dump)
    return errors, len(model.pairs)


def main():
    parser = argparse.ArgumentParser(description="Run case folders through the reference model.")
    parser.add_argument("cases", nargs="+", help="case folders holding stimulus, events and expected")
    parser.add_argument("--dump", metavar="DIR", help="write the intermediate values of every pair here")
    arguments = parser.parse_args()
    failed = 0
    folders = [folder for folder in arguments.cases if os.path.isdir(folder)]
    if not folders:
        parser.error("no case folder given")
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        target = os.path.join(arguments.dump, name) if arguments.dump and len(folders) > 1 else arguments.dump
        errors, pairs = check_case(folder, target)
        for error in errors[:10]:
            print("%s: %s" % (name, error))
        print("%s: %d pairs, %s" % (name, pairs, "FAIL" if errors else "match"))
        failed += bool(errors)
    print("%d passed, %d failed" % (len(folders) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
