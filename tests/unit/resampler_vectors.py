#!/usr/bin/env python3
# ============================================================================
# resampler_vectors.py
# Tone words, kernels and expected sums for the resampler testbench
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cic_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------
# Responses are "typical" (a few thousand), "full" (any 16-bit value) or
# "extreme" (mostly the two limits). A disabled cell has zero responses.
CASES = [
    dict(cell0_id=1, cell1_id=2, rot_step=35072, freq_offset=11, slot=3, lte_symbol=0,
         cell_enable=3, responses="typical", kernel="typical"),
    dict(cell0_id=503, cell1_id=0, rot_step=0x1234, freq_offset=22, slot=19, lte_symbol=4,
         cell_enable=3, responses="extreme", kernel="extreme"),
    dict(cell0_id=6, cell1_id=12, rot_step=0xFFFF, freq_offset=0, slot=0, lte_symbol=4,
         cell_enable=1, responses="full", kernel="full"),
    dict(cell0_id=101, cell1_id=102, rot_step=0, freq_offset=1, slot=7, lte_symbol=0,
         cell_enable=2, responses="full", kernel="extreme"),
]


def random_case(generator):
    return dict(cell0_id=generator.randint(0, 503), cell1_id=generator.randint(0, 503),
                rot_step=generator.randint(0, 0xFFFF), freq_offset=generator.randint(0, 22),
                slot=generator.randint(0, 19), lte_symbol=generator.choice((0, 4)),
                cell_enable=generator.randint(1, 3),
                responses=generator.choice(("typical", "full", "extreme")),
                kernel=generator.choice(("typical", "full", "extreme")))


def value(kind, generator, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if kind == "typical":
        return max(low, min(high, int(generator.gauss(0.0, (high + 1) / 12.0))))
    if kind == "extreme" and generator.random() < 0.7:
        return generator.choice((low, high))
    return generator.randint(low, high)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def field(number, width):
    return number & ((1 << width) - 1)


def write_case(folder, number, case, generator, corrupt):
    kernel = [(value(case["kernel"], generator, 12), value(case["kernel"], generator, 12))
              for _ in range(model.KERNEL_WORDS)]
    config = model.Configuration(cell_enable=case["cell_enable"], cell0_id=case["cell0_id"],
                                 cell1_id=case["cell1_id"], rot_step=case["rot_step"],
                                 freq_offset=case["freq_offset"],
                                 kernel_words=tuple(model.kernel_word(i, q) for i, q in kernel))

    responses = []
    for stream in range(model.STREAMS):
        enabled = config.cell_enabled((stream & 3) >> 1)
        responses.append([(value(case["responses"], generator, 16), value(case["responses"], generator, 16))
                          if enabled else (0, 0) for _ in range(model.TONES)])

    slot = case["slot"]
    lte_symbol = case["lte_symbol"]
    pilot_vector = model.pilot_vector([model.pilot_bits(config.cell_id(cell), slot, lte_symbol)
                                       for cell in (0, 1)])
    sums = []
    for half in (0, 1):
        regenerated = model.regenerate(config, slot, lte_symbol, responses, half)
        estimate = model.resample(config, lte_symbol, regenerated, half)
        for antenna in (0, 1):
            sums.extend(field(re, 24) | field(im, 24) << 24 for re, im in estimate[antenna])

    # A single changed sum that the testbench must report
    if corrupt:
        sums[generator.randrange(len(sums))] ^= 1 << generator.randrange(48)

    prefix = os.path.join(folder, "case%d_" % number)
    write_words(prefix + "config.hex", [case["cell0_id"], case["cell1_id"], case["rot_step"],
                                        case["freq_offset"], int(lte_symbol == 4)], 8)
    write_words(prefix + "pilots.hex", [pilot_vector], 200)
    write_words(prefix + "kernel.hex", [field(q, 12) << 12 | field(i, 12) for i, q in kernel], 6)
    for antenna in (0, 1):
        write_words(prefix + "tone_ant%d.hex" % antenna, model.tone_words(responses, antenna), 32)
    write_words(prefix + "expected.hex", sums, 12)


# ----------------------------------------------------------------------------
# Pairs dumped by the reference model
# ----------------------------------------------------------------------------
def read_pair(folder):
    info = {}
    kernel = []
    with open(os.path.join(folder, "info.txt")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "kernel":
                kernel.append((int(words[2]), int(words[3])))
            else:
                info[words[0]] = [int(word) for word in words[1:]]
    with open(os.path.join(folder, "pilots.txt")) as handle:
        pilot_vector = int(handle.readline().split()[1], 16)
    tones = []
    for antenna in (0, 1):
        with open(os.path.join(folder, "tone_ant%d.hex" % antenna)) as handle:
            tones.append([int(line, 16) for line in handle if line.strip()])
    sums = []
    for half in (0, 1):
        estimate = {}
        with open(os.path.join(folder, "interference_half%d.txt" % half)) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                antenna, bin_index, re, im = (int(word) for word in line.split())
                estimate[(antenna, bin_index)] = field(re, 24) | field(im, 24) << 24
        for antenna in (0, 1):
            sums.extend(estimate[(antenna, bin_index)] for bin_index in range(model.BINS))
    return dict(config=[info["cell_id"][0], info["cell_id"][1], info["rot_step"][0], info["freq_offset"][0],
                        int(info["lte_symbol"][0] == 4)],
                pilot_vector=pilot_vector, kernel=kernel, tones=tones, sums=sums)


def write_pair(folder, number, pair):
    prefix = os.path.join(folder, "case%d_" % number)
    write_words(prefix + "config.hex", pair["config"], 8)
    write_words(prefix + "pilots.hex", [pair["pilot_vector"]], 200)
    write_words(prefix + "kernel.hex", [field(q, 12) << 12 | field(i, 12) for i, q in pair["kernel"]], 6)
    for antenna in (0, 1):
        write_words(prefix + "tone_ant%d.hex" % antenna, pair["tones"][antenna], 32)
    write_words(prefix + "expected.hex", pair["sums"], 12)


def main():
    parser = argparse.ArgumentParser(description="Write resampler testbench vectors.")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4, help="random cases after the fixed ones")
    parser.add_argument("--corrupt", action="store_true", help="change one expected sum")
    parser.add_argument("--pairs", metavar="DIR", help="take the cases from the pairs of a model dump instead")
    options = parser.parse_args()

    generator = random.Random(options.seed)
    os.makedirs(options.folder, exist_ok=True)
    if options.pairs:
        names = sorted((name for name in os.listdir(options.pairs) if name.startswith("pair")),
                       key=lambda name: int(name[4:]))
        for number, name in enumerate(names):
            write_pair(options.folder, number, read_pair(os.path.join(options.pairs, name)))
        count = len(names)
    else:
        cases = CASES + [random_case(generator) for _ in range(options.random)]
        for number, case in enumerate(cases):
            write_case(options.folder, number, case, generator, options.corrupt and number == len(cases) - 1)
        count = len(cases)
    with open(os.path.join(options.folder, "cases.hex"), "w") as handle:
        handle.write("%08x\n" % count)
    print("resampler vectors: %d cases in %s" % (count, options.folder))


if __name__ == "__main__":
    main()
