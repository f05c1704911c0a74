#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generator of the testbench cases in tests/cases
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cic_model as model  # noqa: E402
import check_waveform as physics  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATA_RMS = 2000.0
CRS_PAIRS = {0: (0, 0), 1: (0, 1), 8: (4, 0), 9: (4, 1)}


# ----------------------------------------------------------------------------
# DSS carrier
# ----------------------------------------------------------------------------

class Carrier:
    """NR data plus the CRS of LTE cells, as the NR FFT delivers them."""

    def __init__(self, seed, cells, freq_offset):
        self.random = np.random.default_rng(seed)
        self.cells = cells
        self.freq_offset = freq_offset
        self.channels = [[[self._lte_channel() for _ in (0, 1)] for _ in (0, 1)] for _ in cells]
        self.nr_channel = [self._nr_channel() for _ in (0, 1)]
        self.crs_cache = {}

    def _lte_channel(self):
        delays = (0, 6, 17)
        powers = np.array([1.0, 0.4, 0.12])
        powers /= powers.sum()
        phases = self.random.uniform(0.0, 2.0 * math.pi, len(delays))
        return [(delay, math.sqrt(power) * np.exp(1j * phase)) for delay, power, phase in zip(delays, powers, phases)]

    def _nr_channel(self):
        phases = self.random.uniform(0.0, 2.0 * math.pi, 2)
        offset = np.arange(model.BINS) - 306
        return (0.9 * np.exp(1j * phases[0]) + 0.44 * np.exp(1j * phases[1]) * np.exp(-2j * np.pi * offset * 9 / 1024))

    def _data(self):
        if self.random.integers(0, 2):
            levels = np.array([-1.0, 1.0])
        else:
            levels = np.array([-3.0, -1.0, 1.0, 3.0]) / math.sqrt(5.0)
        scale = DATA_RMS / math.sqrt(2.0)
        values = (levels[self.random.integers(0, len(levels), (2, model.BINS))]
                  + 1j * levels[self.random.integers(0, len(levels), (2, model.BINS))])
        return scale * values * np.array(self.nr_channel)

    def symbol(self, slot, nr_symbol):
        """Return (data, crs) of one NR symbol as arrays [antenna][bin]."""
        data = self._data()
        crs = np.zeros((2, model.BINS), dtype=complex)
        if nr_symbol in CRS_PAIRS:
            lte_symbol, half = CRS_PAIRS[nr_symbol]
            key = (slot, lte_symbol)
            if key not in self.crs_cache:
                self.crs_cache[key] = physics.crs_pair_bins(self.cells, slot, lte_symbol, self.freq_offset, self.channels)
            crs = self.crs_cache[key][half]
        return data, crs


class CaseBuilder:
    def __init__(self):
        self.stimulus = []
        self.events = []
        self.reference = []

    @property
    def index(self):
        return len(self.stimulus)

    def add_symbol(self, carrier, slot, nr_symbol, first_bin=0):
        data, crs = carrier.symbol(slot, nr_symbol)
        lines = physics.symbol_stimulus(nr_symbol, data + crs)
        self.stimulus.extend(lines[first_bin:])
        self.reference.append((nr_symbol, data, crs, first_bin == 0))

    def add_slot(self, carrier, slot, symbols=range(14)):
        for nr_symbol in symbols:
            self.add_symbol(carrier, slot, nr_symbol)

    def write(self, address, data, index=None):
        self.events.append((self.index if index is None else index, model.EVENT_WRITE, address, data))

    def read(self, address, index=None):
        self.events.append((self.index if index is None else index, model.EVENT_READ, address, 0))

    def strobe_frame(self, index=None):
        self.events.append((self.index if index is None else index, model.EVENT_FRAME, 0, 0))

    def strobe_slot(self, index=None):
        self.events.append((self.index if index is None else index, model.EVENT_SLOT, 0, 0))

    def configure(self, config, index=None, commit=True):
        for address, data in physics.configuration_writes(config):
            self.write(address, data, index)
        if commit:
            self.write(model.ADDRESS_COMMIT, 1, index)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

_KERNEL_CACHE = {}


def carrier_config(cells, freq_offset=11, enable=3, avg_shift=2, tap_step=328, pair_symbols=(0, 8)):
    if freq_offset not in _KERNEL_CACHE:
        responses = physics.unit_tone_bins(0, freq_offset)
        rot_step = physics.derive_rot_step(0, freq_offset, responses)
        kernels, _ = physics.derive_kernels(0, freq_offset, rot_step, responses)
        _KERNEL_CACHE[freq_offset] = (rot_step, tuple(physics.kernel_register_words(kernels)))
    rot_step, words = _KERNEL_CACHE[freq_offset]
    return model.Configuration(cell_enable=enable, avg_shift=avg_shift, cell0_id=cells[0][0], cell1_id=cells[1][0],
                               pair0_symbol=pair_symbols[0], pair1_symbol=pair_symbols[1], tap_step=tap_step,
                               rot_step=rot_step, freq_offset=freq_offset, kernel_words=words)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    cells = ((101, 2000.0), (231, 1000.0))
    carrier = Carrier(1001, cells, 11)
    case = CaseBuilder()
    case.configure(carrier_config(cells))
    case.strobe_frame()
    for slot in (0, 1):
        case.strobe_slot()
        case.add_slot(carrier, slot)
    case.read(model.ADDRESS_STATUS)
    return case, 4


def case_short():
    cells = ((101, 2000.0), (231, 1000.0))
    carrier = Carrier(1002, cells, 11)
    case = CaseBuilder()
    case.configure(carrier_config(cells))
    case.strobe_frame()
    case.strobe_slot()
    case.add_slot(carrier, 0)
    case.read(model.ADDRESS_STATUS)
    return case, 2


def case_reconfig():
    cells = ((101, 2000.0), (231, 1000.0), (16, 1000.0))
    carrier = Carrier(1003, cells, 11)
    first = carrier_config(cells[:2])
    second = carrier_config((cells[0], cells[2]))
    symbol = model.BINS
    case = CaseBuilder()

    # initial configuration, copied at the first symbol 0
    case.configure(first)
    case.read(model.ADDRESS_STATUS)
    case.strobe_frame()
    case.strobe_slot()
    case.read(model.ADDRESS_STATUS, 1)
    case.read(model.ADDRESS_COMMIT, 1)

    # new neighbour and second-half kernels during pair 0
    case.write(model.ADDRESS_CELL_ID, model.register_value(second, model.ADDRESS_CELL_ID), 200)
    for word in range(32, 64):
        i_value, q_value = second.kernel(0, (word >> 4) & 1, word & 15)
        case.write(model.ADDRESS_KERNEL + 4 * word, model.kernel_word(i_value * 7 // 8, q_value * 7 // 8), 200)
    case.read(model.ADDRESS_CELL_ID, 200)
    case.read(model.ADDRESS_KERNEL + 4 * 55, 200)
    case.write(model.ADDRESS_COMMIT, 1, 200)
    case.read(model.ADDRESS_STATUS, 200)
    case.read(model.ADDRESS_COMMIT, 200)

    # refused while the commit is pending
    refused = 3 * symbol + 100
    case.write(model.ADDRESS_CONTROL, 0x13, refused)
    case.write(model.ADDRESS_KERNEL, 0x00400040, refused)
    case.write(model.ADDRESS_FREQ_OFFSET, 5, refused)
    case.read(model.ADDRESS_CONTROL, refused)
    case.read(model.ADDRESS_KERNEL, refused)
    case.read(model.ADDRESS_FREQ_OFFSET, refused)
    case.write(model.ADDRESS_COMMIT, 1, refused)
    case.write(model.ADDRESS_STATUS, 0xC, refused)
    case.read(0x020, refused)
    case.write(0x500, 1, refused)

    # copy at symbol 8, then the pending copy is writable again
    case.read(model.ADDRESS_STATUS, 8 * symbol)
    case.read(model.ADDRESS_STATUS, 8 * symbol + 1)
    case.read(model.ADDRESS_COMMIT, 8 * symbol + 1)
    case.write(model.ADDRESS_KERNEL + 4 * 5, 0x0123_0456, 8 * symbol + 50)
    case.read(model.ADDRESS_KERNEL + 4 * 5, 8 * symbol + 50)
    case.write(model.ADDRESS_CONTROL, model.register_value(second, model.ADDRESS_CONTROL), 8 * symbol + 50)

    # pair symbols 1 and 9 stay pending, because both arrive as second halves
    case.write(model.ADDRESS_PAIR_SYMBOL, 0x0901, 8 * symbol + 50)
    case.write(model.ADDRESS_COMMIT, 1, 8 * symbol + 50)
    case.read(model.ADDRESS_STATUS, 9 * symbol + 1)

    # next slot without strobe_slot
    case.read(model.ADDRESS_STATUS, 14 * symbol + 1)
    case.write(model.ADDRESS_STATUS, 0x4, 14 * symbol + 1)
    case.read(model.ADDRESS_STATUS, 14 * symbol + 1)

    case.add_slot(carrier, 0)
    case.add_slot(carrier, 1, range(3))
    case.read(model.ADDRESS_CELL_ID)
    case.read(model.ADDRESS_STATUS)
    case.events.sort(key=lambda event: event[0])
    return case, 3


def case_collide():
    cells = ((101, 2000.0), (107, 1400.0))
    carrier = Carrier(1004, cells, 11)
    case = CaseBuilder()
    case.configure(carrier_config(cells, avg_shift=0))
    case.strobe_frame()
    case.strobe_slot()
    case.add_slot(carrier, 0, range(3))
    case.read(model.ADDRESS_STATUS)
    return case, 1


def case_cell_ids():
    cells = ((0, 2000.0), (503, 1400.0))
    carrier = Carrier(1005, cells, 22)
    config = carrier_config(cells, freq_offset=22, avg_shift=5, tap_step=360, pair_symbols=(0, 12))
    case = CaseBuilder()
    case.configure(config, commit=False)
    case.write(model.ADDRESS_PAIR_SYMBOL, 0x0F00)
    case.write(model.ADDRESS_FREQ_OFFSET, 31)
    case.read(model.ADDRESS_PAIR_SYMBOL)
    case.read(model.ADDRESS_FREQ_OFFSET)
    case.read(model.ADDRESS_CONTROL)
    case.write(model.ADDRESS_COMMIT, 1)
    case.strobe_frame()
    case.strobe_slot()
    case.add_slot(carrier, 0, range(3))
    case.read(model.ADDRESS_STATUS)
    return case, 1


def case_saturation():
    random = np.random.default_rng(1006)
    config = model.Configuration(cell_enable=3, avg_shift=2, cell0_id=101, cell1_id=230, tap_step=0, rot_step=8192,
                                 kernel_words=tuple(model.kernel_word(2047 if tap % 2 else -2048, 1536 - 256 * (tap % 5))
                                                    for tap in range(model.KERNEL_WORDS)))
    pilot = model.pilots(101, 0, 0)
    tones = model.tone_table(101, 0, 0, config.freq_offset)
    case = CaseBuilder()
    case.configure(config)
    case.strobe_frame()
    case.strobe_slot()
    for nr_symbol in range(3):
        magnitude = random.integers(24000, 32768, (4, model.BINS))
        sign = random.choice((-1, 1), (4, model.BINS))
        values = magnitude * sign
        values[:, :8] = np.array([[32767, -32768, 32767, -32768, -32768, 32767, 0, 1]] * 4)
        # The first half is turned back, so that the rotated observations add
        # in phase and H saturates along one axis. Only then do both
        # components of the rotated G saturate.
        for tone, _, centre, alignment in tones:
            value = 30000 * complex(*pilot[tone])
            if nr_symbol == 0:
                turn = (model.frequency_index(centre, alignment) * config.rot_step) % 65536
                value *= np.exp(-2j * np.pi * turn / 65536)
            if alignment:
                value *= -1j * 128 / model.HALF_BIN_GAIN
            for antenna in (0, 1):
                for offset in range(alignment + 1):
                    sign = -1 if offset else 1
                    values[2 * antenna, centre + offset] = round(sign * value.real)
                    values[2 * antenna + 1, centre + offset] = round(sign * value.imag)
        values = np.clip(values, -32768, 32767)
        for index in range(model.BINS):
            data = model.pack_bin(tuple(int(values[lane, index]) for lane in range(4)))
            case.stimulus.append((nr_symbol, index, data))
    case.read(model.ADDRESS_STATUS)
    return case, 1


def case_resume():
    cells = ((101, 2000.0), (231, 1000.0))
    carrier = Carrier(1008, cells, 11)
    case = CaseBuilder()
    case.configure(carrier_config(cells, enable=1))
    case.add_symbol(carrier, 19, 1, first_bin=300)
    case.add_slot(carrier, 19, range(2, 14))
    case.strobe_frame()
    case.strobe_slot()
    case.add_slot(carrier, 0, range(3))
    case.read(model.ADDRESS_STATUS)
    return case, 1


def case_unframed():
    cells = ((101, 2000.0), (231, 1000.0))
    carrier = Carrier(1007, cells, 11)
    case = CaseBuilder()
    case.configure(carrier_config(cells))
    case.add_slot(carrier, 0, range(2))
    case.read(model.ADDRESS_STATUS)
    case.read(model.ADDRESS_COMMIT)
    return case, 0


CASES = {
    "workload": case_workload,
    "short": case_short,
    "reconfig": case_reconfig,
    "collide": case_collide,
    "cell_ids": case_cell_ids,
    "saturation": case_saturation,
    "resume": case_resume,
    "unframed": case_unframed,
}


# ----------------------------------------------------------------------------
# Checks of the generated cases
# ----------------------------------------------------------------------------

def expect(condition, name, message):
    if not condition:
        raise AssertionError("%s: %s" % (name, message))


def event_results(resolved, kind, address):
    return [(index, response, data) for index, event_kind, response, event_address, data in resolved
            if event_kind == kind and event_address == address]


def check_reconfig(name, resolved):
    symbol = model.BINS
    refused = [event for event in resolved if event[1] == model.EVENT_WRITE and event[2] == model.SLVERR]
    expect(len(refused) == 4, name, "%d refused writes" % len(refused))
    status = event_results(resolved, model.EVENT_READ, model.ADDRESS_STATUS)
    values = {}
    for index, _, data in status:
        values.setdefault(index, []).append(data)
    expect(values[0][0] & 3 == 1, name, "STATUS before framing %x" % values[0][0])
    expect(values[200][0] & 1 == 1 and values[8 * symbol][0] & 1 == 1, name, "commit not pending before the copy")
    expect(values[8 * symbol + 1][0] & 1 == 0, name, "commit still pending after the copy")
    expect(values[9 * symbol + 1][0] & 1 == 1, name, "copy made at the second half of a pair")
    expect(values[14 * symbol + 1] == [0x107, 0x103], name, "missed slot strobe %s" % values[14 * symbol + 1])
    expect(status[-1][2] & 1 == 1, name, "copy made at the second half of a pair in slot 1")


def check_saturation(name, record):
    regenerated = [value for half in record["regenerated"] for stream in half for pair in stream for value in pair]
    outputs = [value for half in record["outputs"] for values in half for value in values]
    expect(32767 in regenerated and -32768 in regenerated, name, "G does not saturate both ways")
    expect(outputs.count(32767) > 100 and outputs.count(-32768) > 100, name, "Z does not saturate both ways")
    rotated = [value for stream in record["regenerated"][0] for pair in stream for value in pair]
    expect(32767 in rotated and -32768 in rotated, name, "rotated G does not saturate both ways")


def crs_suppression(case, output):
    """CRS power removed from each cancelled pair, in dB, in pair order."""
    symbols = []
    for nr_symbol, bin_index, data in output:
        if bin_index == 0:
            symbols.append([])
        symbols[-1].append(model.unpack_bin(data))
    complete = [entry for entry in case.reference if entry[3]]
    figures = []
    before = 0.0
    after = 0.0
    for (nr_symbol, data, crs, _), values in zip(complete, symbols):
        if not np.any(crs):
            continue
        values = np.array(values, dtype=float)
        received = np.stack([values[:, 0] + 1j * values[:, 1], values[:, 2] + 1j * values[:, 3]])
        before += np.sum(np.abs(crs) ** 2)
        after += np.sum(np.abs(received - data) ** 2)
        if nr_symbol in (1, 9):
            figures.append(physics.power_db(before, after))
            before = 0.0
            after = 0.0
    return figures


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def generate(name, output_root, dump_root):
    case, pairs = CASES[name]()
    result, output, resolved = model.run_case(case.stimulus, case.events)
    expect(result.held is None and result.current is None, name, "a symbol is left inside the block")
    expect(len(result.pairs) == pairs, name, "%d pairs cancelled, %d planned" % (len(result.pairs), pairs))
    if name == "reconfig":
        check_reconfig(name, resolved)
    if name == "saturation":
        check_saturation(name, result.pairs[0])
    if name == "unframed":
        expect(output == case.stimulus, name, "the output differs from the input")

    folder = os.path.join(output_root, name)
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "stimulus.hex"), [model.stimulus_word(*line) for line in case.stimulus])
    model.write_hex(os.path.join(folder, "events.hex"), [model.event_word(*event) for event in resolved])
    model.write_hex(os.path.join(folder, "expected.hex"), [model.stimulus_word(*line) for line in output])
    if dump_root:
        model.dump_pairs(result.pairs, os.path.join(dump_root, name))

    figures = crs_suppression(case, output) if case.reference and result.pairs else []
    print("%-10s stimulus %5d  events %3d  expected %5d  pairs %d%s" % (
        name, len(case.stimulus), len(resolved), len(output), len(result.pairs),
        "  CRS suppression per pair " + " ".join("%.1f" % figure for figure in figures) + " dB" if figures else ""))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"), help="case root folder")
    parser.add_argument("--dump", metavar="DIR", help="also write the intermediate values of every pair here")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        generate(name, arguments.output, arguments.dump)
    return 0


if __name__ == "__main__":
    sys.exit(main())
