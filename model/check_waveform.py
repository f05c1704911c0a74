#!/usr/bin/env python3
# ============================================================================
# check_waveform.py
# End-to-end CRS suppression check against time-domain physics
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cic_model as model  # noqa: E402

LTE_FFT = 2048
NR_FFT = 1024
SLOT_SAMPLES = 15360
NR_DC_HALF_BIN = 612
THRESHOLD_DB = 15.0

# Gain from a response in bin units per unit pilot to the fixed-point
# response H: |p|^2 = 2, 400 observations, the twiddle scale 2047/2048 twice,
# and the rounding shifts of the correlation, scaling and responses.
RESPONSE_GAIN = 800.0 * 2047 * 2047 / 2.0 ** (model.CORRELATION_SHIFT + model.SCALE_SHIFT + model.RESPONSE_SHIFT)


# ----------------------------------------------------------------------------
# Symbol timing at 30.72 MHz
# ----------------------------------------------------------------------------

def lte_symbol_start(lte_symbol):
    return 0 if lte_symbol == 0 else 2208 + (lte_symbol - 1) * 2192


def lte_cyclic_prefix(lte_symbol):
    return 160 if lte_symbol == 0 else 144


def lte_useful_start(lte_symbol):
    return lte_symbol_start(lte_symbol) + lte_cyclic_prefix(lte_symbol)


def nr_useful_start(nr_symbol):
    return 88 if nr_symbol == 0 else 1112 + (nr_symbol - 1) * 1096 + 72


def pair_first_symbol(lte_symbol):
    return 0 if lte_symbol == 0 else 8


def window_offsets(lte_symbol):
    """Offsets of the two NR FFT windows from the LTE useful part, in samples."""
    first = pair_first_symbol(lte_symbol)
    return tuple(nr_useful_start(first + half) - lte_useful_start(lte_symbol) for half in (0, 1))


# ----------------------------------------------------------------------------
# CRS waveform
# ----------------------------------------------------------------------------

def gold_pilot_bits(cell_id, slot, lte_symbol):
    """Second implementation of the CRS Gold sequence, c(20) to c(419)."""
    c_init = ((1 << 10) * (7 * (slot + 1) + lte_symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1) % (1 << 31)
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + 420):
        if n >= 1600 + 20:
            bits.append((x1 ^ x2) & 1)
        feedback1 = (x1 ^ (x1 >> 3)) & 1
        feedback2 = (x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def crs_tones(cell_id, port, slot, lte_symbol, freq_offset):
    """Return (subcarrier k, frequency index nu, pilot) of one cell-port's 200 tones."""
    bits = gold_pilot_bits(cell_id, slot, lte_symbol)
    shift = (0 if port == 0 else 3) if lte_symbol == 0 else (3 if port == 0 else 0)
    subcarrier = 6 * np.arange(200) + (shift + cell_id % 6) % 6
    half_bin = subcarrier + freq_offset + (subcarrier >= 600)
    pilot = np.array([complex(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(200)])
    return subcarrier, half_bin - NR_DC_HALF_BIN, pilot


def lte_waveform(frequency_index, values, lte_symbol):
    """One LTE symbol with its cyclic prefix, placed in a zero slot."""
    spectrum = np.zeros(LTE_FFT, dtype=complex)
    np.add.at(spectrum, frequency_index % LTE_FFT, values)
    useful = np.fft.ifft(spectrum) * LTE_FFT
    prefix = lte_cyclic_prefix(lte_symbol)
    slot = np.zeros(SLOT_SAMPLES, dtype=complex)
    start = lte_symbol_start(lte_symbol)
    slot[start:start + prefix] = useful[-prefix:]
    slot[start + prefix:start + prefix + LTE_FFT] = useful
    return slot


def multipath(waveform, paths):
    """Apply paths of (delay in samples, complex gain)."""
    output = np.zeros_like(waveform)
    for delay, gain in paths:
        output[delay:] += gain * waveform[:len(waveform) - delay]
    return output


def nr_bins(waveform, nr_symbol):
    """The 612 bins of one NR symbol, scaled so that an on-bin tone keeps its amplitude."""
    start = nr_useful_start(nr_symbol)
    spectrum = np.fft.fft(waveform[start:start + NR_FFT]) / NR_FFT
    return spectrum[(np.arange(model.BINS) - 306) % NR_FFT]


def crs_pair_bins(cells, slot, lte_symbol, freq_offset, channels):
    """CRS of the given cells in the two NR symbols of a pair.

    cells lists (cell_id, amplitude); channels[cell][port][antenna] lists paths.
    Returns an array [half][antenna][bin].
    """
    first = pair_first_symbol(lte_symbol)
    output = np.zeros((2, 2, model.BINS), dtype=complex)
    for cell, (cell_id, amplitude) in enumerate(cells):
        for port in (0, 1):
            _, frequency_index, pilot = crs_tones(cell_id, port, slot, lte_symbol, freq_offset)
            waveform = lte_waveform(frequency_index, amplitude * pilot / math.sqrt(2), lte_symbol)
            for antenna in (0, 1):
                received = multipath(waveform, channels[cell][port][antenna])
                for half in (0, 1):
                    output[half, antenna] += nr_bins(received, first + half)
    return output


# ----------------------------------------------------------------------------
# Leakage fit
# ----------------------------------------------------------------------------

def unit_tone_bins(lte_symbol, freq_offset):
    """NR bins of every LTE subcarrier sent alone with unit amplitude, [half][k][bin]."""
    subcarrier = np.arange(1200)
    frequency_index = subcarrier + freq_offset + (subcarrier >= 600) - NR_DC_HALF_BIN
    first = pair_first_symbol(lte_symbol)
    useful = lte_useful_start(lte_symbol)
    responses = []
    for half in (0, 1):
        time = nr_useful_start(first + half) + np.arange(NR_FFT) - useful
        samples = np.exp(2j * np.pi * np.outer(frequency_index, time) / LTE_FFT)
        spectrum = np.fft.fft(samples, axis=1) / NR_FFT
        responses.append(spectrum[:, (np.arange(model.BINS) - 306) % NR_FFT])
    return np.array(responses)


def rotation(frequency_index, rot_step):
    """Turn from the second half's window to the first half's, as the regeneration applies it."""
    return np.exp(-2j * np.pi * ((frequency_index * rot_step) % 65536) / 65536)


def derive_rot_step(lte_symbol, freq_offset, responses=None):
    """The rot_step that best matches the phase advance of a tone between the halves."""
    if responses is None:
        responses = unit_tone_bins(lte_symbol, freq_offset)
    subcarrier = np.arange(1200)
    half_bin = subcarrier + freq_offset + (subcarrier >= 600)
    centre = half_bin >> 1
    ratio = responses[1, subcarrier, centre] / responses[0, subcarrier, centre]
    sequence = np.zeros(65536, dtype=complex)
    sequence[(half_bin - NR_DC_HALF_BIN) % 65536] = ratio / np.abs(ratio)
    return int(np.argmax(np.abs(np.fft.fft(sequence))))


def derive_kernels(lte_symbol, freq_offset, rot_step, responses=None):
    """Least-squares kernels kappa[j][g][i] in bin units per unit regenerated pilot,
    and the fraction of the leakage energy that they leave, per half.

    The responses H hold the tone as it starts the LTE useful part, which is
    what the observations of the second half give for both alignments.
    """
    if responses is None:
        responses = unit_tone_bins(lte_symbol, freq_offset)
    subcarrier = np.arange(1200)
    half_bin = subcarrier + freq_offset + (subcarrier >= 600)
    centre = half_bin >> 1
    alignment = half_bin & 1
    frequency_index = half_bin - NR_DC_HALF_BIN
    kernels = np.zeros((2, 2, model.KERNEL_TAPS), dtype=complex)
    residual = []
    for half in (0, 1):
        regenerated = rotation(frequency_index, rot_step) if half == 0 else np.ones(len(subcarrier))
        for g in (0, 1):
            selected = np.nonzero(alignment == g)[0]
            for tap in range(model.KERNEL_TAPS):
                bins = centre[selected] - 7 + tap
                inside = (bins >= 0) & (bins < model.BINS)
                rows = selected[inside]
                kernels[half, g, tap] = np.mean(responses[half, rows, bins[inside]] / regenerated[rows])
        error = 0.0
        for index in subcarrier:
            estimate = np.zeros(model.BINS, dtype=complex)
            bins = centre[index] - 7 + np.arange(model.KERNEL_TAPS)
            inside = (bins >= 0) & (bins < model.BINS)
            estimate[bins[inside]] = regenerated[index] * kernels[half, alignment[index]][inside]
            error += np.sum(np.abs(responses[half, index] - estimate) ** 2)
        residual.append(error / np.sum(np.abs(responses[half]) ** 2))
    return kernels, residual


def kernel_register_words(kernels):
    """Quantize kernels in bin units to the KERNEL register words."""
    words = []
    scale = 2.0 ** model.RESAMPLE_SHIFT / RESPONSE_GAIN
    for half in (0, 1):
        for g in (0, 1):
            for tap in range(model.KERNEL_TAPS):
                value = kernels[half, g, tap] * scale
                i_value = max(-2048, min(2047, int(math.floor(value.real + 0.5))))
                q_value = max(-2048, min(2047, int(math.floor(value.imag + 0.5))))
                words.append(model.kernel_word(i_value, q_value))
    return words


# ----------------------------------------------------------------------------
# Case helpers shared with the generator
# ----------------------------------------------------------------------------

def quantize(values):
    real = np.clip(np.floor(np.real(values) + 0.5), -32768, 32767).astype(np.int64)
    imaginary = np.clip(np.floor(np.imag(values) + 0.5), -32768, 32767).astype(np.int64)
    return real, imaginary


def symbol_stimulus(symbol, bins):
    """Stimulus lines of one NR symbol from an array [antenna][bin]."""
    a0_re, a0_im = quantize(bins[0])
    a1_re, a1_im = quantize(bins[1])
    lines = []
    for index in range(model.BINS):
        values = (int(a0_re[index]), int(a0_im[index]), int(a1_re[index]), int(a1_im[index]))
        lines.append((symbol, index, model.pack_bin(values)))
    return lines


def configuration_writes(config):
    writes = [
        (model.ADDRESS_CONTROL, model.register_value(config, model.ADDRESS_CONTROL)),
        (model.ADDRESS_CELL_ID, model.register_value(config, model.ADDRESS_CELL_ID)),
        (model.ADDRESS_PAIR_SYMBOL, model.register_value(config, model.ADDRESS_PAIR_SYMBOL)),
        (model.ADDRESS_TAP_STEP, config.tap_step),
        (model.ADDRESS_ROT_STEP, config.rot_step),
        (model.ADDRESS_FREQ_OFFSET, config.freq_offset),
    ]
    for word in range(model.KERNEL_WORDS):
        writes.append((model.ADDRESS_KERNEL + 4 * word, config.kernel_words[word]))
    return writes


def power_db(reference, residual):
    return 10.0 * math.log10(reference / max(residual, 1e-30))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def flat_channels(seed):
    generator = np.random.default_rng(seed)
    levels = (1.0, 0.7)
    channels = []
    for cell in (0, 1):
        ports = []
        for _ in (0, 1):
            phases = generator.uniform(0.0, 2.0 * math.pi, 2)
            ports.append([[(0, levels[cell] * np.exp(1j * phase))] for phase in phases])
        channels.append(ports)
    return channels


def ideal_responses(cells, slot, lte_symbol, freq_offset, channels):
    """Fixed-point responses H that describe the CRS exactly."""
    responses = []
    for antenna in (0, 1):
        for q in range(4):
            cell_id, amplitude = cells[q >> 1]
            (delay, gain), = channels[q >> 1][q & 1][antenna]
            value = RESPONSE_GAIN * amplitude / math.sqrt(2) * gain * np.ones(model.TONES)
            responses.append([(model.sat(int(math.floor(v.real + 0.5)), 16), model.sat(int(math.floor(v.imag + 0.5)), 16))
                              for v in value])
    return responses


def suppression(halves, outputs):
    figures = []
    for half in (0, 1):
        before = sum(sum(v * v for v in values) for values in halves[half])
        after = sum(sum(v * v for v in values) for values in outputs[half])
        figures.append(power_db(before, after))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Check CRS suppression of the fixed-point model against time-domain physics.")
    parser.add_argument("--no-rotation", action="store_true", help="load rot_step 0 instead of the derived value")
    parser.add_argument("--threshold", type=float, default=THRESHOLD_DB, help="required suppression in dB")
    arguments = parser.parse_args()

    # Cells 101 and 102 put their four cell-ports on different subcarriers, so
    # the figures measure the leakage model and not the pilot cross-correlation
    # of colliding cell-ports within one pair.
    cells = ((101, 2000.0), (102, 2000.0))
    slot = 0
    lte_symbol = 0
    freq_offset = 11

    # pilots agree with the model
    for cell_id, _ in cells:
        if gold_pilot_bits(cell_id, slot, lte_symbol) != model.pilot_bits(cell_id, slot, lte_symbol):
            print("FAIL: the Gold sequences of the check and the model differ for cell %d" % cell_id)
            return 1

    # leakage fit
    responses = unit_tone_bins(lte_symbol, freq_offset)
    derived = derive_rot_step(lte_symbol, freq_offset, responses)
    print("window offsets from the LTE useful part  %d and %d samples" % window_offsets(lte_symbol))
    print("derived rot_step                        %d (reset value %d)" % (derived, model.Configuration().rot_step))
    rot_step = 0 if arguments.no_rotation else derived
    kernels, residual = derive_kernels(lte_symbol, freq_offset, rot_step, responses)
    print("rot_step loaded                         %d" % rot_step)
    print("kernel fit residual                     half 0 %.1f dB, half 1 %.1f dB" % tuple(10 * math.log10(r) for r in residual))

    # kernel range
    peak = max(np.max(np.abs(kernels.real)), np.max(np.abs(kernels.imag))) * 2.0 ** model.RESAMPLE_SHIFT / RESPONSE_GAIN
    print("largest kernel component                %.0f of 2047%s" % (peak, ", clipped" if peak > 2047.5 else ""))

    # observation gain of a half-bin tone
    subcarrier = np.arange(1200)
    half_bin = subcarrier + freq_offset + (subcarrier >= 600)
    centre = half_bin >> 1
    halfway = np.nonzero(half_bin & 1)[0]
    difference = responses[1, halfway, centre[halfway]] - responses[1, halfway, centre[halfway] + 1]
    gain = 1j * difference * model.HALF_BIN_GAIN / 2.0 ** model.HALF_BIN_SHIFT
    print("half-bin observation gain               %.4f, %.2f degrees" % (
        np.mean(np.abs(gain)), np.degrees(np.angle(np.mean(gain)))))

    # received CRS
    channels = flat_channels(7)
    crs = crs_pair_bins(cells, slot, lte_symbol, freq_offset, channels)
    stimulus = symbol_stimulus(0, crs[0]) + symbol_stimulus(1, crs[1])
    halves = [[model.unpack_bin(data) for _, _, data in stimulus[half * model.BINS:(half + 1) * model.BINS]] for half in (0, 1)]

    config = model.Configuration(cell_enable=3, avg_shift=2, cell0_id=cells[0][0], cell1_id=cells[1][0],
                                 rot_step=rot_step, freq_offset=freq_offset,
                                 kernel_words=tuple(kernel_register_words(kernels)))

    # back end with exact responses
    exact_responses = ideal_responses(cells, slot, lte_symbol, freq_offset, channels)
    back_end = []
    for half in (0, 1):
        regenerated = model.regenerate(config, slot, lte_symbol, exact_responses, half)
        back_end.append(model.cancel(halves[half], model.resample(config, lte_symbol, regenerated, half)))
    ideal = suppression(halves, back_end)
    print("CRS suppression, exact responses        half 0 %.1f dB, half 1 %.1f dB" % tuple(ideal))

    # whole model through its ports
    events = [(0, model.EVENT_WRITE, address, data) for address, data in configuration_writes(config)]
    events += [(0, model.EVENT_WRITE, model.ADDRESS_COMMIT, 1), (0, model.EVENT_FRAME, 0, 0), (0, model.EVENT_SLOT, 0, 0)]
    result, output, resolved = model.run_case(stimulus, events)
    if len(output) != 2 * model.BINS or len(result.pairs) != 1:
        print("FAIL: the model did not cancel the pair")
        return 1
    outputs = [[model.unpack_bin(data) for _, _, data in output[half * model.BINS:(half + 1) * model.BINS]] for half in (0, 1)]
    figures = suppression(halves, outputs)
    print("CRS suppression, fixed-point model      half 0 %.1f dB, half 1 %.1f dB" % tuple(figures))

    if min(figures) < arguments.threshold:
        print("FAIL: suppression below %.1f dB" % arguments.threshold)
        return 1
    print("PASS: suppression at least %.1f dB in both halves" % arguments.threshold)
    return 0


if __name__ == "__main__":
    sys.exit(main())
