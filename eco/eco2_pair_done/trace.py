#!/usr/bin/env python3
# ============================================================================
# trace.py
# Port traces of release 1.3 and ECO 2 compared
# ============================================================================
import argparse
import collections
import importlib.util
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# The base's script is loaded from its own folder, which stays unchanged.
sys.dont_write_bytecode = True
specification = importlib.util.spec_from_file_location("lp_trace", ROOT / "lp_base" / "trace" / "compare.py")
lp_trace = importlib.util.module_from_spec(specification)
specification.loader.exec_module(lp_trace)
TraceError = lp_trace.TraceError
fail = lp_trace.fail

TIMEOUT = 600
STATUS_WORD = 0x01C >> 2
PAIR_DONE = 0x20

# The ECO's pair_done run polls STATUS until bit 5 is set. Release 1.3 reads
# the bit as 0, so on its RTL the bench goes on polling, and from then on the
# stimulus differs. The run is compared up to the first difference, which
# must lie in the inputs alone.
PARTLY_COMPARED = {"+test=pair_done"}

# Each bench stops after four errors. The copy compiled here goes on, so that
# a run on the other release's RTL keeps the full stimulus.
LIMIT_LINE = re.compile(r"^(\s*localparam int ERROR_LIMIT\s*=\s*)4;$", re.MULTILINE)
RAISED_LIMIT = 1000000

BENCH_ERROR = re.compile(r"ERROR (.*) at core cycle \d+")
STATUS_ERROR = re.compile(r"event \d+: read of ([0-9a-f]{3})(?: with the held bin's transfer)? "
                          r"gave ([0-9a-f]{8}) ([01]{2}), expected ([0-9a-f]{8}) ([01]{2})")
BENCH_FAIL = re.compile(r"BENCH FAIL (\d+) errors at core cycle (\d+)")
FAIL_CYCLE = re.compile(r"BENCH FAIL .* at core cycle (\d+)")
INPUT_PORT = re.compile(r"^\s*input\s+wire\s*(?:\[[^\]]*\])?\s*(\w+)", re.MULTILINE)
HEX_WORD = re.compile(r"[0-9a-f]{8}")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def copy_bench(design, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in design["bench"]["files"]:
        text = (ROOT / name).read_text()
        text, count = LIMIT_LINE.subn(rf"\g<1>{RAISED_LIMIT};", text)
        if name.endswith("charoite_cic_tb.sv") and count != 1:
            fail(f"no error limit of 4 found in {name}")
        copy = folder / Path(name).name
        copy.write_text(text)
        copies.append(copy)
    return copies


def write_file_list(design, source, bench, rtl_files, model, path):
    macros = [source / "tb" / "macros" / f"{name}.v" for name in design["macros"]]
    files = [ROOT / name for name in rtl_files] + macros + [model] + bench + [lp_trace.HERE / "port_trace.sv"]
    for name in files:
        if not name.is_file():
            fail(f"missing {name}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{name}\n" for name in files))


# The broken copy inverts bit 5 of s_axi_rdata after a read of any word but
# STATUS, either during its response or while the data is held after it. Its
# own register keeps the address from the handshake, since the slave answers
# one read at a time.
def break_read_data(design, folder, held):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        copy = folder / Path(name).name
        copy.write_text((ROOT / name).read_text())
        files.append(copy)
    top = folder / "charoite_cic.v"
    text = top.read_text()
    port = re.compile(r"(\.s_axi_rdata\s*\()s_axi_rdata(\))")
    anchor = "    assign scan_out = 16'd0;\n"
    if len(port.findall(text)) != 1 or text.count(anchor) != 1:
        fail(f"cannot break {top}")
    phase = "~s_axi_rvalid" if held else "s_axi_rvalid"
    text = port.sub(r"\1slave_rdata\2", text)
    text = text.replace(anchor, anchor + (
        "    wire [31:0] slave_rdata;\n"
        "    reg  [11:0] broken_address = 12'h01c;\n"
        "    always @(posedge axi_clk)\n"
        "        if (s_axi_arvalid & s_axi_arready)\n"
        "            broken_address <= s_axi_araddr;\n"
        f"    assign s_axi_rdata = slave_rdata ^ {{26'd0, {phase} & (broken_address[11:2] != 10'd7), 5'd0}};\n"))
    top.write_text(text)
    return [str(name) for name in files]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The simulator runs in a session of its own, so that a time-out ends the
# compiled model too.
def simulate(command, file_list, plusargs, trace, log):
    trace.unlink(missing_ok=True)
    arguments = command + ["-f", str(file_list)] + plusargs + [lp_trace.PERIOD, f"+port_trace={trace}"]
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(arguments, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise TraceError(f"time-out after {TIMEOUT} s ({log})")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    return status, lines, time.monotonic() - start


# The run's own bench must pass on its own RTL. On the other RTL it may fail
# only through STATUS reads that differ in bit 5, and then at the very end,
# unless the stimulus itself parts there.
def judge(status, lines, log, own, partly):
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    last = lines[-1] if lines else "nothing"
    if len(verdicts) != 1:
        raise TraceError(f"no single BENCH line, simulator exit {status}, last line: {last} ({log})")
    verdict = verdicts[0]
    errors = [match.group(1) for match in map(BENCH_ERROR.fullmatch, lines) if match]

    if verdict == "BENCH PASS":
        figure = [line.split()[-1] for line in lines if line.startswith("FIGURE cycles ")]
        if status != 0 or errors or len(figure) != 1:
            raise TraceError(f"BENCH PASS with exit {status}, {len(errors)} errors ({log})")
        return int(figure[0]), "BENCH PASS", []

    ending = FAIL_CYCLE.fullmatch(verdict)
    if not ending:
        raise TraceError(f"{verdict} ({log})")
    cycles = int(ending.group(1))
    if partly and not own:
        return cycles, verdict, []
    match = BENCH_FAIL.fullmatch(verdict)
    if not match:
        raise TraceError(f"{verdict} ({log})")
    problems = []
    if own:
        problems.append(f"{verdict} on the bench's own RTL ({log})")
    if status != 1 or int(match.group(1)) != len(errors):
        problems.append(f"{verdict} with exit {status} and {len(errors)} error lines ({log})")
    for error in errors:
        read = STATUS_ERROR.fullmatch(error)
        if not (read and int(read.group(1), 16) >> 2 == STATUS_WORD and read.group(3) == read.group(5)
                and int(read.group(2), 16) ^ int(read.group(4), 16) == PAIR_DONE):
            problems.append(f"bench error other than STATUS bit 5: {error} ({log})")
    return cycles, f"BENCH FAIL, {len(errors)} STATUS bit-5 errors", problems


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Read responses are matched to their addresses by the handshakes in release
# 1.3's trace, taken at the samples just before a rising edge of axi_clk. The
# slave holds s_axi_rdata after a response until the next one, so bit 5 also
# differs while s_axi_rvalid is low after a STATUS response. An AXI reset
# drops every read and clears the data.
class ReadTracker:
    def __init__(self, names):
        self.column = {name: names.index(name) for name in names}
        self.pending = collections.deque()
        self.held = None

    def current(self, fields):
        if fields[self.column["s_axi_rvalid"]] == "1":
            return "response", self.pending[0] if self.pending else None
        return "held", self.held

    def advance(self, fields):
        value = {name: fields[index] for name, index in self.column.items()}
        if value["axi_clk"] != "0":
            return
        if value["s_axi_arvalid"] == "1" and value["s_axi_arready"] == "1":
            self.pending.append(int(value["s_axi_araddr"], 16) >> 2)
        if value["s_axi_rvalid"] == "1" and value["s_axi_rready"] == "1":
            self.held = self.pending.popleft() if self.pending else None
        if value["axi_rst_n"] != "1":
            self.pending.clear()
            self.held = None


def allowed(old_value, new_value, word):
    if word != STATUS_WORD or not (HEX_WORD.fullmatch(old_value) and HEX_WORD.fullmatch(new_value)):
        return False
    old_data = int(old_value, 16)
    return old_data & PAIR_DONE == 0 and old_data ^ int(new_value, 16) == PAIR_DONE


def compare(old_path, new_path, old_cycles, new_cycles):
    counts = collections.Counter()
    with open(old_path) as old, open(new_path) as new:
        names = lp_trace.read_header(old, old_path)
        if lp_trace.read_header(new, new_path) != names:
            raise TraceError("the traces name different ports")
        tracker = ReadTracker(names)
        data_column = names.index("s_axi_rdata")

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
                differing = [index for index in range(1, len(names)) if old_fields[index] != new_fields[index]]
                kind, word = tracker.current(old_fields)
                if allowed(old_fields[data_column], new_fields[data_column], word):
                    differing.remove(data_column)
                if differing:
                    index = differing[0]
                    where = ""
                    if index == data_column and word is not None:
                        where = f", {kind} of a read of {word << 2:#05x}"
                    return (f"first difference at cycle {cycle}, {names[index]}: old {old_fields[index]}, "
                            f"new {new_fields[index]}{where}"), counts, cycle, [names[index] for index in differing]
                counts[kind] += 1
                if kind == "response" and old_fields[tracker.column["s_axi_rready"]] == "1" \
                        and old_fields[tracker.column["axi_clk"]] == "0":
                    counts["reads"] += 1
            tracker.advance(old_fields)
            cycle += 1

        if old_cycles != new_cycles:
            return (f"equal for {cycle - 1} cycles, then old runs {old_cycles} cycles and new {new_cycles}",
                    counts, cycle, [])
        for line, path in ((old_line, old_path), (new_line, new_path)):
            if not line[:1].isdigit():
                lp_trace.check_end(line, path, old_cycles, cycle - 1)
        if old_line[:1].isdigit() or new_line[:1].isdigit():
            return f"one trace stops at cycle {cycle - 1} and the other goes on", counts, cycle, []
    return None, counts, cycle - 1, []


# A partly compared run is left before its end, so its closing line is read
# on its own.
def check_closing(path, cycles):
    with open(path, "rb") as stream:
        stream.seek(max(0, stream.seek(0, os.SEEK_END) - 100))
        last = stream.read().decode(errors="replace").splitlines()[-1:]
    if last != [f"end {cycles}"]:
        raise TraceError(f"{path} does not close at edge {cycles}")


def describe(counts):
    return (f"bit 5 of {counts['reads']} STATUS responses ({counts['response']} cycles) "
            f"and {counts['held']} cycles of held read data")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_name(plusargs):
    return "_".join(argument.lstrip("+").replace("=", "-") for argument in plusargs).removeprefix("test-")


def main():
    parser = argparse.ArgumentParser(description="Port traces of release 1.3 and ECO 2 compared")
    parser.add_argument("old_source", type=Path, help="release 1.3's copy")
    parser.add_argument("new_source", type=Path, help="the ECO's copy")
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--break", dest="broken", choices=["read", "held", "rtl", "trace", "cut"])
    parser.add_argument("--runs", nargs="+", metavar="TEST", help="only these +test= names")
    options = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATOR_COMMAND", ""))
    if not command:
        fail("SIMULATOR_COMMAND is not set")

    sources = {"old": ROOT / options.old_source, "new": ROOT / options.new_source}
    designs = {side: lp_trace.read_design(source) for side, source in sources.items()}
    out = ROOT / options.out_dir

    # Inputs of the top level
    tops = [ROOT / name for name in designs["new"]["files"] if name.endswith("/charoite_cic.v")]
    inputs = set(INPUT_PORT.findall(tops[0].read_text())) if len(tops) == 1 else set()
    if not inputs:
        fail("no input ports found in the ECO's top level")

    # RTL of each side
    model = out / "models" / "ICGx1_ASAP7_75t_L.v"
    subprocess.run([str(lp_trace.HERE / "clock_gate_model.sh"), str(model)], check=True)
    rtl = {side: design["files"] for side, design in designs.items()}
    if options.broken in ("read", "held"):
        rtl["new"] = break_read_data(designs["new"], out / "broken_rtl", options.broken == "held")
    if options.broken == "rtl":
        rtl["new"] = lp_trace.break_rtl(designs["new"], out / "broken_rtl")

    # Benches: the base's, then the ECO's
    jobs = []
    for bench_side, bench_name in (("old", "base"), ("new", "eco")):
        design = designs[bench_side]
        bench = copy_bench(design, out / bench_name / "bench")
        for side in ("old", "new"):
            write_file_list(design, sources[bench_side], bench, rtl[side], model,
                            out / bench_name / side / "files.f")
        runs = design["bench"]["plusargs"]
        if not runs:
            fail(f"no bench runs in {sources[bench_side] / 'design.json'}")
        for run in runs:
            plusargs = run.split()
            if not options.runs or plusargs[0].removeprefix("+test=") in options.runs:
                jobs.append((bench_name, bench_side, plusargs, bench_name == "eco" and run in PARTLY_COMPARED))
    if options.runs and {plusargs[0].removeprefix("+test=") for _, _, plusargs, _ in jobs} != set(options.runs):
        fail(f"unknown run among {' '.join(options.runs)}")

    # Simulation and comparison of each run
    failures = 0
    partial = 0
    compared = 0
    start = time.monotonic()
    for index, (bench_name, bench_side, plusargs, partly) in enumerate(jobs):
        name = run_name(plusargs)
        label = f"{bench_name} {name}"
        folder = out / bench_name
        problems = []
        lengths = {}
        traces = {}
        parted = False
        try:
            for side in ("old", "new"):
                traces[side] = folder / side / f"{name}.trace"
                log = folder / side / f"{name}.log"
                status, lines, seconds = simulate(command, folder / side / "files.f", plusargs, traces[side], log)
                lengths[side], verdict, found = judge(status, lines, log, side == bench_side, partly)
                problems += found
                print(f"trace: {label} {side}: {verdict}, {lengths[side]} cycles, {seconds:.1f} s")
            if options.broken == "trace" and index == 0:
                lp_trace.break_trace(traces["new"])
            if options.broken == "cut" and index == 0:
                lp_trace.cut_trace(traces["new"])
            if partly:
                for side in ("old", "new"):
                    check_closing(traces[side], lengths[side])
            difference, counts, cycle, differing = compare(traces["old"], traces["new"], lengths["old"],
                                                           lengths["new"])
            if partly and differing and inputs.issuperset(differing):
                parted = True
                compared += cycle - 1
                print(f"trace: {label} same up to cycle {cycle - 1} but {describe(counts)}, "
                      f"then the stimulus parts ({', '.join(differing)}), not compared further")
            elif difference:
                problems.insert(0, difference)
            else:
                compared += cycle
                print(f"trace: {label} same but {describe(counts)}")
        except TraceError as error:
            problems.insert(0, str(error))
        if problems:
            failures += 1
            for problem in problems:
                print(f"trace: {label} FAIL: {problem}")
            continue

        # The traces of a whole comparison fill about 1 GB, so only those of
        # runs that differ or fail are kept.
        partial += parted
        for path in traces.values():
            path.unlink()

    minutes = (time.monotonic() - start) / 60.0
    print(f"trace: {len(jobs) - failures - partial} runs same, {partial} same until the stimulus parts, "
          f"{failures} differ or failed, {compared} cycles compared, {minutes:.1f} min")
    sys.exit(1 if failures or not jobs else 0)


if __name__ == "__main__":
    main()
