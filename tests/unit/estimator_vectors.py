#!/usr/bin/env python3
# ============================================================================
# estimator_vectors.py
# Pair vectors and expected results for the estimator testbench
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cic_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Pair list
# ----------------------------------------------------------------------------
# A pair names its configuration, slot, LTE symbol, first_average flag,
# stimulus and the bin count after which it is aborted (0 for none).
PAIRS = [
    dict(config=model.Configuration(cell_enable=3, cell0_id=1, cell1_id=2),
         slot=3, lte_symbol=0, first_average=1, stimulus="noise", abort=0),
    dict(config=model.Configuration(cell_enable=3, cell0_id=1, cell1_id=2),
         slot=3, lte_symbol=4, first_average=0, stimulus="pilots", abort=0),
    dict(config=model.Configuration(cell_enable=3, cell0_id=1, cell1_id=2),
         slot=4, lte_symbol=0, first_average=0, stimulus="pilots", abort=700),
    dict(config=model.Configuration(cell_enable=1, cell0_id=7, cell1_id=13, freq_offset=0, avg_shift=0),
         slot=11, lte_symbol=4, first_average=0, stimulus="pilots", abort=0),
    dict(config=model.Configuration(cell_enable=3, cell0_id=503, cell1_id=0, freq_offset=22, avg_shift=7,
                                    tap_step=0xB3C5, rot_step=0x1234),
         slot=19, lte_symbol=0, first_average=0, stimulus="pilots", abort=0),
    dict(config=model.Configuration(cell_enable=2, cell0_id=100, cell1_id=257, tap_step=0, rot_step=0,
                                    avg_shift=1),
         slot=0, lte_symbol=0, first_average=1, stimulus="strong", abort=0),
    dict(config=model.Configuration(cell_enable=3, cell0_id=300, cell1_id=301, avg_shift=3),
         slot=7, lte_symbol=4, first_average=0, stimulus="minimum", abort=0),
]


def random_pair(generator):
    config = model.Configuration(cell_enable=generator.randint(1, 3),
                                 cell0_id=generator.randint(0, 503), cell1_id=generator.randint(0, 503),
                                 tap_step=generator.randint(0, 0xFFFF), rot_step=generator.randint(0, 0xFFFF),
                                 freq_offset=generator.randint(0, 22), avg_shift=generator.randint(0, 7))
    return dict(config=config, slot=generator.randint(0, 19), lte_symbol=generator.choice((0, 4)),
                first_average=int(generator.random() < 0.2), stimulus=generator.choice(("noise", "pilots")),
                abort=generator.choice((0, 0, 0, 0, generator.randint(1, 1223))))


def stimulus(kind, config, slot, lte_symbol, generator):
    """Return the two halves as lists of 612 (a0 I, a0 Q, a1 I, a1 Q)."""
    if kind == "minimum":
        return [[(-32768,) * 4 for _ in range(model.BINS)] for _ in range(2)]
    halves = []
    for half in range(2):
        noise = 32767 if kind == "noise" else 2000
        bins = [[generator.randint(-noise, noise) for _ in range(4)] for _ in range(model.BINS)]
        if kind in ("pilots", "strong"):
            amplitude = 30000 if kind == "strong" else 6000
            for q in range(4):
                if kind == "strong" and q >> 1 == 0:
                    continue
                pilot = model.pilots(config.cell_id(q >> 1), slot, lte_symbol)
                gain = [generator.uniform(0.3, 1.0) for _ in range(2)]
                for tone, _, centre, alignment in model.tone_table(config.cell_id(q >> 1), q & 1,
                                                                   lte_symbol, config.freq_offset):
                    p_re, p_im = pilot[tone]
                    for antenna in range(2):
                        scale = amplitude * gain[antenna] / (2 if alignment else 1) / 2
                        for position in {centre, centre + alignment}:
                            bins[position][2 * antenna] += int(scale * p_re)
                            bins[position][2 * antenna + 1] += int(scale * p_im)
        halves.append([tuple(model.sat(value, 16) for value in entry) for entry in bins])
    return halves


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_lines(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (width, value))


def main():
    parser = argparse.ArgumentParser(description="Write estimator testbench vectors.")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--seed", type=int, default=1, help="stimulus seed")
    parser.add_argument("--random", type=int, default=6, help="random pairs after the fixed ones")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    pairs = PAIRS + [random_pair(generator) for _ in range(arguments.random)]
    history = None
    for number, pair in enumerate(pairs):
        config = pair["config"]
        halves = stimulus(pair["stimulus"], config, pair["slot"], pair["lte_symbol"], generator)
        folder = os.path.join(arguments.folder, "pair%d" % number)
        os.makedirs(folder, exist_ok=True)

        settings = [config.cell_enable, config.cell0_id, config.cell1_id, config.tap_step, config.rot_step,
                    config.freq_offset, config.avg_shift, pair["slot"], int(pair["lte_symbol"] == 4),
                    pair["first_average"], pair["abort"]]
        write_lines(os.path.join(folder, "settings.hex"), 8, settings)
        write_lines(os.path.join(folder, "bins.hex"), 16,
                    [model.pack_bin(entry) for half in halves for entry in half])

        bits = [model.pilot_bits(config.cell_id(cell), pair["slot"], pair["lte_symbol"]) for cell in (0, 1)]
        write_lines(os.path.join(folder, "pilots.hex"), 200, [model.pilot_vector(bits)])

        if pair["abort"]:
            write_lines(os.path.join(folder, "tones.hex"), 32, [0] * 400)
            write_lines(os.path.join(folder, "delay_profile.hex"), 64, [0] * 64)
            continue

        _, averaged, record = model.cancel_pair(config, pair["slot"], pair["lte_symbol"],
                                                pair["first_average"], history, halves)
        history = averaged
        tones = model.tone_words(record["responses"], 0) + model.tone_words(record["responses"], 1)
        write_lines(os.path.join(folder, "tones.hex"), 32, tones)
        write_lines(os.path.join(folder, "delay_profile.hex"), 64,
                    model.delay_profile_words(record["sums"], record["averaged"]))

    write_lines(os.path.join(arguments.folder, "pairs.hex"), 8, [len(pairs)])
    return 0


if __name__ == "__main__":
    sys.exit(main())
