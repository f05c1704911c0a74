#!/usr/bin/env python3
# ============================================================================
# compare.py
# Port traces of two RTL sources over every bench run
# ============================================================================
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PERIOD = "+period_ns=1"
TIMEOUT = 3600


class TraceError(Exception):
    pass


def fail(text):
    print(f"trace: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def read_design(source):
    path = source / "design.json"
    if not path.is_file():
        fail(f"no {path}")
    return json.loads(path.read_text())


def write_file_list(design, source, rtl_files, model, path):
    macros = [source / "tb" / "macros" / f"{name}.v" for name in design["macros"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    files = [ROOT / name for name in rtl_files] + macros + [model] + bench + [HERE / "port_trace.sv"]
    for name in files:
        if not name.is_file():
            fail(f"missing {name}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{name}\n" for name in files))


# The broken copy inverts out_data[0] while out_valid is low. The bench looks
# at out_data only with out_valid high, so every run still passes it, and only
# the trace comparison can catch the change.
def break_rtl(design, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        copy = folder / Path(name).name
        shutil.copyfile(ROOT / name, copy)
        files.append(copy)
    top = folder / "charoite_cic.v"
    text = top.read_text()
    port = re.compile(r"(\.out_data\s*\()out_data(\))")
    anchor = "    assign scan_out = 16'd0;\n"
    if len(port.findall(text)) != 1 or text.count(anchor) != 1:
        fail(f"cannot break {top}")
    text = port.sub(r"\1stream_out_data\2", text)
    text = text.replace(anchor, anchor + "    wire [63:0] stream_out_data;\n"
                        "    assign out_data = stream_out_data ^ {63'd0, ~out_valid};\n")
    top.write_text(text)
    return [str(name) for name in files]


# One bit of out_data changed in one cycle, past the middle of the trace
def break_trace(path):
    lines = path.read_text().splitlines(keepends=True)
    column = lines[0].split().index("out_data")
    for number in range(len(lines) // 2, len(lines) - 1):
        fields = lines[number].split()
        if re.fullmatch(r"[0-9a-f]+", fields[column]):
            fields[column] = fields[column][:-1] + f"{int(fields[column][-1], 16) ^ 1:x}"
            lines[number] = " ".join(fields) + "\n"
            path.write_text("".join(lines))
            print(f"trace: out_data bit 0 changed at cycle {fields[0]} of {path}")
            return
    fail(f"no known out_data to change in {path}")


# The trace stopped halfway, as a killed simulation leaves it
def cut_trace(path):
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(lines[:len(lines) // 2]))
    print(f"trace: {path} cut after cycle {len(lines) // 2 - 1}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(command, file_list, plusargs, trace, log):
    trace.unlink(missing_ok=True)
    arguments = command + ["-f", str(file_list)] + plusargs + [PERIOD, f"+port_trace={trace}"]
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(arguments, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    last = lines[-1] if lines else "nothing"
    if status != 0:
        raise TraceError(f"simulator exit {status}, last line: {last} ({log})")
    if last != "BENCH PASS":
        raise TraceError(f"run did not end with BENCH PASS, last line: {last} ({log})")
    figure = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")]
    if len(figure) != 1:
        raise TraceError(f"no FIGURE cycles line in {log}")
    return int(figure[0]), seconds


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# A trace holds a header of port names, one line per rising edge of core_clk
# numbered from 1, and a closing line with the count of edges.
def read_header(stream, path):
    header = stream.readline().split()
    if len(header) < 2 or header[0] != "cycle":
        raise TraceError(f"{path} is empty or has no header")
    return header


def check_end(line, path, cycles, last):
    fields = line.split()
    if len(fields) != 2 or fields[0] != "end":
        raise TraceError(f"{path} is cut short after cycle {last}")
    if int(fields[1]) != cycles:
        raise TraceError(f"{path} closes at edge {fields[1]}, the bench counted {cycles}")
    if last not in (cycles, cycles + 1):
        raise TraceError(f"{path} holds {last} of {cycles} cycles")


def compare(old_path, new_path, old_cycles, new_cycles):
    with open(old_path) as old, open(new_path) as new:
        names = read_header(old, old_path)
        if read_header(new, new_path) != names:
            raise TraceError("the traces name different ports")

        cycle = 1
        while True:
            old_line = old.readline()
            new_line = new.readline()
            if not (old_line[:1].isdigit() and new_line[:1].isdigit()):
                break
            old_fields = old_line.split()
            new_fields = new_line.split()
            if len(old_fields) != len(names) or len(new_fields) != len(names):
                raise TraceError(f"malformed line at cycle {cycle}")
            if old_fields[0] != str(cycle) or new_fields[0] != str(cycle):
                raise TraceError(f"cycle {cycle} missing")
            if old_line != new_line:
                for name, old_value, new_value in zip(names[1:], old_fields[1:], new_fields[1:]):
                    if old_value != new_value:
                        return f"first difference at cycle {cycle}, {name}: old {old_value}, new {new_value}"
            cycle += 1

        if old_cycles != new_cycles:
            return f"equal for {cycle - 1} cycles, then old runs {old_cycles} cycles and new {new_cycles}"
        for line, path in ((old_line, old_path), (new_line, new_path)):
            if not line[:1].isdigit():
                check_end(line, path, old_cycles, cycle - 1)
        if old_line[:1].isdigit() or new_line[:1].isdigit():
            return f"one trace stops at cycle {cycle - 1} and the other goes on"
    return None


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Port traces of two RTL sources over every bench run")
    parser.add_argument("old_source", type=Path)
    parser.add_argument("new_source", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--break", dest="broken", choices=["rtl", "trace", "cut"])
    parser.add_argument("--runs", nargs="+", metavar="TEST", help="only these +test= names")
    options = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATOR_COMMAND", ""))
    if not command:
        fail("SIMULATOR_COMMAND is not set")

    old_source = ROOT / options.old_source
    new_source = ROOT / options.new_source
    out = ROOT / options.out_dir
    old_design = read_design(old_source)
    new_design = read_design(new_source)
    runs = new_design["bench"]["plusargs"]
    if not runs:
        fail(f"no bench runs in {new_source / 'design.json'}")
    if old_design["bench"]["plusargs"] != runs:
        fail("the two sources list different bench runs")
    if options.runs:
        runs = [run for run in runs if run.split()[0].removeprefix("+test=") in options.runs]
        if len(runs) != len(options.runs):
            fail(f"unknown run among {' '.join(options.runs)}")

    # File lists
    model = out / "models" / "ICGx1_ASAP7_75t_L.v"
    subprocess.run([str(HERE / "clock_gate_model.sh"), str(model)], check=True)
    new_files = new_design["files"]
    if options.broken == "rtl":
        new_files = break_rtl(new_design, out / "broken_rtl")
    write_file_list(old_design, old_source, old_design["files"], model, out / "old" / "files.f")
    write_file_list(new_design, new_source, new_files, model, out / "new" / "files.f")

    # Simulation and comparison of each run
    failures = 0
    start = time.monotonic()
    for index, run in enumerate(runs):
        plusargs = run.split()
        name = "_".join(argument.lstrip("+").replace("=", "-") for argument in plusargs).removeprefix("test-")
        traces = {}
        try:
            lengths = []
            for side in ("old", "new"):
                traces[side] = out / side / f"{name}.trace"
                cycles, seconds = simulate(command, out / side / "files.f", plusargs, traces[side],
                                           out / side / f"{name}.log")
                lengths.append(cycles)
                print(f"trace: {name} {side}: BENCH PASS, {cycles} cycles, {seconds:.1f} s")
            if options.broken == "trace" and index == 0:
                break_trace(traces["new"])
            if options.broken == "cut" and index == 0:
                cut_trace(traces["new"])
            difference = compare(traces["old"], traces["new"], *lengths)
        except TraceError as error:
            difference = str(error)
        if difference:
            failures += 1
            print(f"trace: {name} FAIL: {difference}")
        else:
            print(f"trace: {name} same")

    minutes = (time.monotonic() - start) / 60.0
    print(f"trace: {len(runs) - failures} runs same, {failures} differ or failed, {minutes:.1f} min")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
