#!/usr/bin/env python3
# ============================================================================
# cancelled_tails.py
# Last output lines of cancelled pairs, from the model
# ============================================================================
# Usage: cancelled_tails.py SOURCE OUT_FILE
#
# One line per case folder of SOURCE/tests/cases:
#   NAME LINES CHECKSUM TAILS LINE ...
# LINES is the count of expected output lines and CHECKSUM folds them as
# sum = sum * 31 + word over 80 bits, in file order, so that the checker can
# tell which case a set of the testbench holds. Each LINE is the output line,
# counted from 0, of bin 611 of a cancelled pair's second half.
import os
import sys

MASK = (1 << 80) - 1


def fail(text):
    print("cancelled_tails: " + text)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: cancelled_tails.py SOURCE OUT_FILE")
    source, out_file = sys.argv[1:]
    sys.path.insert(0, os.path.join(source, "model"))
    import cic_model

    cases = os.path.join(source, "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if os.path.isdir(os.path.join(cases, name)))
    if not names:
        fail("no case folder in " + cases)

    rows = []
    for name in names:
        folder = os.path.join(cases, name)
        words = cic_model.read_hex(os.path.join(folder, "expected.hex"))
        stimulus = cic_model.decode_bins(cic_model.read_hex(os.path.join(folder, "stimulus.hex")))
        events = cic_model.decode_events(cic_model.read_hex(os.path.join(folder, "events.hex")))
        requests = [(index, kind, address, data) for index, kind, _, address, data in events]
        model, output, _ = cic_model.run_case(stimulus, requests)

        # The lines only mean something if the model gives the file's output.
        expected = cic_model.decode_bins(words)
        if output != expected:
            fail("%s: the model's output differs from expected.hex" % name)
        if len(model.pair_lines) != len(model.pairs):
            fail("%s: %d cancelled pairs but %d line ranges" % (name, len(model.pairs), len(model.pair_lines)))

        tails = []
        for record, (first, last) in zip(model.pairs, model.pair_lines):
            symbol, bin_index, _ = expected[last]
            if bin_index != cic_model.BINS - 1 or symbol != record["symbols"][1]:
                fail("%s: line %d is symbol %d bin %d, not bin 611 of symbol %d"
                     % (name, last, symbol, bin_index, record["symbols"][1]))
            if last - first + 1 != 2 * cic_model.BINS:
                fail("%s: pair at lines %d to %d is not two whole symbols" % (name, first, last))
            tails.append(last)

        checksum = 0
        for word in words:
            checksum = (checksum * 31 + word) & MASK
        rows.append("%s %d %020x %d%s" % (name, len(words), checksum, len(tails),
                                          "".join(" %d" % line for line in tails)))
        print("cancelled_tails: %s, %d lines, cancelled pairs end at %s"
              % (name, len(words), ", ".join(str(line) for line in tails) or "none"))

    with open(out_file, "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
