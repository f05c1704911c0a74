#!/usr/bin/env python3
# ============================================================================
# run_map.py
# Runs the ring and tone map checks over every bench run
# ============================================================================

import concurrent.futures
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TESTS = "m256/tests"
CHECKER = os.path.join(TESTS, "map_check.sv")
JOBS = 4

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each changes lines of one RTL file by a pattern that must match exactly
# the given number of times, and every bench run is run on it. The checker
# must refuse each copy in at least one run. The bank copy decodes the bank
# of every request inverted, so reads still find what was written and the
# bench passes.
BROKEN = [
    ("bins", "cic_stream_in.v", 1,
     r"^( *assign write_data  = )\{head_data, word_data\};$",
     r"\1{head_data, word_data[191:128], word_data[63:0], word_data[127:64]};",
     "bins 0 and 1 of every stream word swapped"),
    ("bank", "cic_ring.v", 4,
     r"^( *wire \w+_bank += )(\w+_word)\[0\];$",
     r"\1~\2[0];",
     "every word in the other bank"),
    ("tone", "charoite_cic.v", 1,
     r"^( *wire \[255:0\] tone_data    = merge_write \? )\{merge_data, tone_word\[127:0\]\}",
     r"\1{tone_word[127:0], merge_data}",
     "halves of the antenna 1 merge swapped"),
    ("select", "charoite_cic.v", 1,
     r"^( *assign tone_read_data = tone_read_select)\[2\]",
     r"\1[1]",
     "tone read half picked by the antenna of two cycles before"),
]

# ----------------------------------------------------------------------------
# Summary lines of the checker
# ----------------------------------------------------------------------------
N = r"(\d+)"
SUMMARY = {
    "input": rf"^map_check: input {N} bins, {N} symbols whole, {N} tag errors$",
    "stream": rf"^map_check: stream writes {N}, bank 0 {N}, bank 1 {N}, slot 0 {N}, slot 1 {N}, slot 2 {N}$",
    "symbols": rf"^map_check: symbols in slot 0 {N}, slot 1 {N}, slot 2 {N}, wraps {N}, whole {N}, "
               rf"words dropped {N}$",
    "ends": rf"^map_check: first bins {N}, last bins {N}$",
    "writeback": rf"^map_check: write-backs {N}, bank 0 {N}, bank 1 {N}, antenna 0 {N}, antenna 1 {N}, "
                 rf"unchanged {N}$",
    "positions": rf"^map_check: write-back slots {N} {N} {N}, changed bins by position {N} {N} {N} {N}$",
    "reads": rf"^map_check: ring reads {N}, of words never written {N}$",
    "tone": rf"^map_check: tone writes antenna 0 {N} \({N} to {N} cycles\), antenna 1 {N} \({N} to {N} cycles\), "
            rf"rows {N}, cut by reset {N}$",
    "tone_reads": rf"^map_check: tone reads antenna 0 {N}, antenna 1 {N}, of rows not written {N}, "
                  rf"cycles held {N}$",
    "failures": rf"^map_check: {N} failures$",
}
FIELDS = {
    "input": ["bins", "symbols", "tag_errors"],
    "stream": ["stream", "stream_bank0", "stream_bank1", "stream_slot0", "stream_slot1", "stream_slot2"],
    "symbols": ["symbols_slot0", "symbols_slot1", "symbols_slot2", "wraps", "whole", "dropped_words"],
    "ends": ["first_bins", "last_bins"],
    "writeback": ["writeback", "writeback_bank0", "writeback_bank1", "writeback_antenna0", "writeback_antenna1",
                  "writeback_same"],
    "positions": ["writeback_slot0", "writeback_slot1", "writeback_slot2", "changed_position0",
                  "changed_position1", "changed_position2", "changed_position3"],
    "reads": ["ring_reads", "ring_reads_unknown"],
    "tone": ["tone0", "tone0_low", "tone0_high", "tone1", "tone1_low", "tone1_high", "tone_rows", "tone_lost"],
    "tone_reads": ["tone_read0", "tone_read1", "tone_reads_unknown", "tone_held"],
    "failures": ["failures"],
}

# Counts that must be above zero over all runs together
COVERED = ["stream_bank0", "stream_bank1", "stream_slot0", "stream_slot1", "stream_slot2", "symbols_slot0",
           "symbols_slot1", "symbols_slot2", "wraps", "first_bins", "last_bins", "whole", "writeback_bank0",
           "writeback_bank1", "writeback_antenna0", "writeback_antenna1", "changed_position0", "changed_position1",
           "changed_position2", "changed_position3", "ring_reads", "tone0", "tone1", "tone_read0", "tone_read1", "tone_held"]


def fail(text):
    print(f"map: {text}")
    sys.exit(1)


def run_name(plusargs):
    return re.sub(r"=", "-", re.sub(r" \+", "_", plusargs.replace("+test=", "")))


def file_list(design_path, design, model, replaced=None):
    files = list(design["files"])
    if replaced:
        matches = [name for name in files if os.path.basename(name) == os.path.basename(replaced)]
        if len(matches) != 1:
            fail(f"no single file to replace with {replaced}")
        files = [replaced if name in matches else name for name in files]
    source = os.path.dirname(design_path)
    files += [os.path.join(source, "tb", "macros", name + ".v") for name in design["macros"]]
    files += [model] + design["bench"]["files"] + [CHECKER]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail("missing " + " ".join(missing))
    return files


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Passes on exit 0 with one BENCH PASS, the checker's PASS and every one of
# its summary lines.
def run_bench(folder, files_path, top, plusargs, limit):
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(os.environ["SIMULATOR_COMMAND"]) + ["-f", files_path, "--top", top] + \
        plusargs.split() + ["+period_ns=1"]
    start = time.monotonic()
    log_path = os.path.join(folder, "run.log")
    # The simulator runs in a session of its own, so a time-out ends it with
    # every process it started.
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    counts = {}
    for key, pattern in SUMMARY.items():
        found = [re.match(pattern, line) for line in lines]
        found = [match for match in found if match]
        if len(found) == 1:
            counts.update(zip(FIELDS[key], (int(value) for value in found[0].groups())))
    errors = [line for line in lines if line.startswith("ERROR map_check")]
    checker = [line for line in lines if re.match(r"^map_check: (PASS|FAIL)$", line)]

    if status is None:
        result = f"time-out after {limit} s"
    elif len(counts) != sum(len(fields) for fields in FIELDS.values()):
        result = f"checker summary incomplete (simulator exit {status})"
    elif checker == ["map_check: FAIL"]:
        result = f"checker FAIL, {counts['failures']} failures"
    elif status != 0:
        result = f"simulator exit {status}"
    elif lines.count("BENCH PASS") != 1:
        result = "no BENCH PASS"
    elif checker != ["map_check: PASS"] or errors or counts["failures"] != 0:
        result = "no checker PASS"
    else:
        result = "pass"
    bench = next((line for line in lines if line.startswith("BENCH ")), "no BENCH line")
    return {"result": result, "counts": counts, "errors": errors, "seconds": seconds, "bench": bench,
            "refused": checker == ["map_check: FAIL"] and bool(errors)}


def run_all(folder, files, top, runs, limit):
    os.makedirs(folder, exist_ok=True)
    files_path = os.path.join(folder, "files.f")
    with open(files_path, "w") as handle:
        handle.write("// Written by m256/tests/run_map.py\n" + "\n".join(files) + "\n")
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {run: pool.submit(run_bench, os.path.join(folder, run_name(run)), files_path, top, run, limit)
                   for run in runs}
        return {run: future.result() for run, future in futures.items()}


def describe(counts):
    return (f"{counts['stream']} stream writes, {counts['writeback']} write-backs, "
            f"{counts['tone0']}+{counts['tone1']} tone writes, {counts['tone_read0'] + counts['tone_read1']} "
            f"tone reads")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    os.chdir(ROOT)
    arguments = sys.argv[1:]
    if arguments not in ([], ["--broken"]):
        fail("usage: m256/tests/run_map.py [--broken]")
    broken = arguments == ["--broken"]
    if not os.environ.get("SIMULATOR_COMMAND"):
        fail("SIMULATOR_COMMAND is not set")
    source = os.environ.get("M6_SOURCE", "build/m256/source")
    out = os.path.join(os.environ.get("M6_TESTS", "build/m256/tests"), "map_broken" if broken else "map")
    design_path = os.path.join(source, "design.json")
    if not os.path.isfile(design_path):
        fail(f"no {design_path}, run make m256-source")
    if not os.path.isfile(CHECKER):
        fail(f"no {CHECKER}")

    with open(design_path) as handle:
        design = json.load(handle)
    try:
        top = design["bench"]["top"]
        runs = list(design["bench"]["plusargs"])
        # Three times the budget of one run, which the simulator keeps well inside
        limit = 3 * int(design["bench"]["seconds"])
    except (KeyError, TypeError, ValueError):
        fail(f"no bench top, runs or time budget in {design_path}")
    if not runs:
        fail(f"no bench runs in {design_path}")

    os.makedirs(out, exist_ok=True)
    model = os.path.join(out, "models", "ICGx1_ASAP7_75t_L.v")
    if subprocess.run(["lp_base/trace/clock_gate_model.sh", model]).returncode != 0:
        fail("no clock gate model")

    if broken:
        return refuse_broken(design_path, design, model, out, top, runs, limit)

    start = time.monotonic()
    results = run_all(out, file_list(design_path, design, model), top, runs, limit)
    passed = 0
    failed = 0
    total = {}
    for run in runs:
        result = results[run]
        name = run_name(run)
        if result["result"] == "pass":
            passed += 1
            for key, value in result["counts"].items():
                total[key] = total.get(key, 0) + value
            print(f"map: {name} pass, {describe(result['counts'])}, {result['seconds']:.1f} s")
        else:
            failed += 1
            for line in result["errors"][:4]:
                print(line)
            print(f"map: {name} FAIL, {result['result']}, see {out}/{name}/run.log, {result['seconds']:.1f} s")

    if failed == 0:
        missing = [key for key in COVERED if total.get(key, 0) == 0]
        if missing:
            print("map: not covered by any run: " + ", ".join(missing))
            failed += 1
        else:
            print(f"map: covered, {total['stream']} stream writes ({total['stream_bank0']} and "
                  f"{total['stream_bank1']} by bank), {total['wraps']} wraps from slot 2 to slot 0, "
                  f"{total['whole']} symbols whole, {total['writeback']} write-backs, "
                  f"{total['tone0'] + total['tone1']} tone writes, {total['tone_read0'] + total['tone_read1']} "
                  f"tone reads")
    print(f"map: total {time.monotonic() - start:.1f} s")
    print(f"map: {passed} passed, {failed} failed")
    return 1 if failed else 0


def refuse_broken(design_path, design, model, out, top, runs, limit):
    refused_all = True
    for name, base, expected, pattern, replacement, description in BROKEN:
        original = os.path.join(os.path.dirname(design_path), "rtl", base)
        if not os.path.isfile(original):
            fail(f"no {original}")
        with open(original) as handle:
            text = handle.read()
        changed, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != expected:
            fail(f"the broken copy {name} could not be made from {original}")
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, base)
        with open(copy, "w") as handle:
            handle.write(f"// Written by m256/tests/run_map.py from {original}: {description}.\n" + changed)

        results = run_all(folder, file_list(design_path, design, model, copy), top, runs, limit)
        refused = [run for run in runs if results[run]["refused"]]
        for run in runs:
            result = results[run]
            print(f"map: {name} {run_name(run)}: {'refused' if result['refused'] else 'not refused'}, "
                  f"{result['result']}, {result['bench']}, {result['seconds']:.1f} s")
        if refused:
            for line in results[refused[0]]["errors"][:3]:
                print(line)
            print(f"map: broken copy {name} ({description}) refused by {len(refused)} of {len(runs)} runs")
        else:
            print(f"map: broken copy {name} ({description}) passed the checker")
            refused_all = False
    return 0 if refused_all else 1


if __name__ == "__main__":
    sys.exit(main())
