#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Directed cases cut from the short case
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
# The model's folder is locked, so the import leaves no bytecode there.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
import cic_model as model  # noqa: E402

SOURCE = os.path.join(ROOT, "tests", "cases", "short")
BINS = model.BINS


# ----------------------------------------------------------------------------
# Source case
# ----------------------------------------------------------------------------
def read_source():
    stimulus = model.decode_bins(model.read_hex(os.path.join(SOURCE, "stimulus.hex")))
    events = model.decode_events(model.read_hex(os.path.join(SOURCE, "events.hex")))
    return stimulus, events


# Symbols given as (number, symbol of the slot whose bins it carries), with
# the set-up events of line 0 and a STATUS read after the last bin.
# pair_symbols replaces the register value.
def cut(stimulus, events, symbols, pair_symbols=None):
    lines = [(number, index, data) for number, source in symbols
             for _, index, data in stimulus[source * BINS:(source + 1) * BINS]]
    requests = []
    for index, kind, _, address, data in events:
        if index != 0:
            continue
        if kind == model.EVENT_WRITE and address == model.ADDRESS_PAIR_SYMBOL and pair_symbols:
            data = pair_symbols[0] | pair_symbols[1] << 8
        requests.append((index, kind, address, data))
    requests.append((len(lines), model.EVENT_READ, model.ADDRESS_STATUS, 0))
    return lines, requests


def clipped_bins(record):
    found = []
    for half in (0, 1):
        for antenna in (0, 1):
            estimate = record["interference"][half][antenna]
            for index, values in enumerate(record["inputs"][half]):
                for part in (0, 1):
                    difference = values[2 * antenna + part] - estimate[index][part]
                    if not -32768 <= difference <= 32767:
                        found.append((half, antenna, index, part))
    return found


# ----------------------------------------------------------------------------
# Clip in bin 0 or 1 of a word
# ----------------------------------------------------------------------------
# One component of one bin of the first half is driven to full scale against
# its estimate. The bin is taken at position 1 of its ring word, and the
# first bin found whose change leaves exactly that one component clipped in
# the whole pair is kept.
def inject_clip(lines, requests):
    result, _, _ = model.run_case(lines, requests)
    record = result.pairs[0]
    if clipped_bins(record):
        raise SystemExit("make_cases: the source pair clips already")
    estimate = record["interference"][0][0]
    for index in range(201, BINS, 4):
        real = estimate[index][0]
        if abs(real) < 64:
            continue
        values = list(model.unpack_bin(lines[index][2]))
        values[0] = 32767 if real < 0 else -32768
        trial = list(lines)
        trial[index] = (lines[index][0], index, model.pack_bin(tuple(values)))
        result, _, _ = model.run_case(trial, requests)
        if clipped_bins(result.pairs[0]) == [(0, 0, index, 0)]:
            return trial, index
    raise SystemExit("make_cases: no bin gives a single clip")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_case(folder, sets, requests, pairs):
    os.makedirs(folder, exist_ok=True)
    first = None
    for suffix, lines in zip(("", "_odd"), sets):
        result, output, resolved = model.run_case(lines, requests)
        if len(result.pairs) != pairs or result.held is not None or result.current is not None:
            raise SystemExit("make_cases: %s cancels %d pairs, %d planned" % (folder, len(result.pairs), pairs))
        if first is not None and resolved != first:
            raise SystemExit("make_cases: the data sets of %s answer the events differently" % folder)
        first = resolved
        for name, words in (("stimulus", lines), ("expected", output)):
            model.write_hex(os.path.join(folder, name + suffix + ".hex"), [model.stimulus_word(*line) for line in words])
    model.write_hex(os.path.join(folder, "events.hex"), [model.event_word(*event) for event in first])


# Odd passes carry symbols 10 to 12 of the slot in place of the symbols that
# follow the pair, and the same pair.
def main():
    parser = argparse.ArgumentParser(description="Write the directed cases.")
    parser.add_argument("out", help="folder of the case folders")
    arguments = parser.parse_args()
    stimulus, events = read_source()
    pair = [(0, 0), (1, 1)]

    sets, requests = zip(*[cut(stimulus, events, pair + tail) for tail in ([(2, 2), (3, 3)], [(2, 10), (3, 11)])])
    write_case(os.path.join(arguments.out, "pair_next"), sets, requests[0], 1)

    # Symbol 2 opens a pair whose second half never comes, so it waits for
    # the first pair's cancellation and then leaves unchanged.
    sets, requests = zip(*[cut(stimulus, events, pair + tail, pair_symbols=(0, 2))
                           for tail in ([(2, 2), (4, 4)], [(2, 10), (4, 12)])])
    write_case(os.path.join(arguments.out, "pair_held"), sets, requests[0], 1)

    sets, requests = zip(*[cut(stimulus, events, pair + tail) for tail in ([(2, 2)], [(2, 10)])])
    lines, index = inject_clip(sets[0], requests[0])
    sets = [lines, lines[:2 * BINS] + sets[1][2 * BINS:]]
    write_case(os.path.join(arguments.out, "clip"), sets, requests[0], 1)
    with open(os.path.join(arguments.out, "clip", "clip_line.txt"), "w") as handle:
        handle.write("%d\n" % index)
    print("make_cases: pair_next, pair_held, clip (antenna 0 I of bin %d, word position %d)" % (index, index % 4))
    return 0


if __name__ == "__main__":
    sys.exit(main())
