#!/usr/bin/env python3
# ============================================================================
# run_directed.py
# Directed ring cases on releases 1.5 and 1.6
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
from collections import namedtuple

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
CLOCK_GATE = "lp_base/trace/clock_gate_model.sh"
TIMEOUT = 300
MONITOR = re.compile(r"^monitor: pass (\d+) cycle (\d+) (.*)$")
POLL = re.compile(r"^poll: pass (\d+) handshake (\d+) flag (\d)$")

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case runs a calibration pass and then its sweep, one pass a line of
# its plan. A line gives the delay of the first bin and the offset of the
# action in cycles from the anchor plus the calibrated distance. Anchor line
# 1223 is the last bin of the pair of symbols 0 and 1, and line 1224 the
# first bin of symbol 2.
Case = namedtuple("Case", "number name folder cycles arguments plan")

SYMBOL_2_HELD = {"action": "present", "anchor": 1223, "hold": 1224, "mark_output": 0}

CASES = [
    Case(1, "drain_first", "pair_next", 70000, SYMBOL_2_HELD,
         [(0, 0)] + [(0, offset) for offset in range(-280, -264)]),
    Case(2, "last_read", "pair_held", 80000, {"action": "release", "anchor": 1223, "mark_input": 1228},
         [(0, 0)] + [(0, offset) for offset in range(-30, -14)]),
    Case(3, "writer", "pair_next", 70000, SYMBOL_2_HELD,
         [(0, 0)] + [(0, offset) for offset in range(-4000, -3992)]),
    Case(4, "pace", "pair_next", 70000, {"action": "release", "anchor": 1223, "mark_output": 0},
         [(0, 0)] + [(0, offset) for offset in range(6, 14)]),
    Case(5, "clip", "clip", 70000, {"action": "poll", "anchor": 1100, "pair_end": 1223},
         [(delay, offset) for delay in (0, 1) for offset in range(0, 12, 2)]),
]

# Broken copies of release 1.6's RTL, one a case: each pattern must match
# exactly once in the named file.
BROKEN = {
    1: ("cic_ring.v", [(r"\(write_valid & \(write_bank == drain_bank\)\);", "1'b0;")],
        "drain granted over the input writer"),
    2: ("cic_ring.v", [(r"\(drain_read_valid & \(drain_bank == cancel_read_bank\)\);", "1'b0;")],
        "canceller read granted over the drain"),
    3: ("cic_ring.v", [(r"= cancel_write_valid & \(cancel_write_bank == write_bank\);", "= 1'b0;")],
        "input writer granted over the write-back"),
    4: ("cic_stream_in.v", [(r"\(pair < drain_pace_next\)", "(pair < drain_pace_next + 11'd4)"),
                            (r"& pair_drained & word_drained;", "& pair_drained;")],
        "input writer four pairs past the pace and not held by the reads"),
    5: ("cic_canceller.v", [(r"clipped     <= ring_valid & \(\|clip\);",
                             "clipped     <= ring_valid & (|clip[3:2]);")],
        "clips of word positions 0 and 1 not flagged"),
}


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources and file lists
# ----------------------------------------------------------------------------
def design_files(source):
    path = os.path.join(ROOT, source, "design.json")
    if not os.path.isfile(path):
        raise RunError("no %s" % os.path.relpath(path, ROOT))
    design = json.load(open(path))
    rtl = design["files"]
    macros = [os.path.join(source, "tb", "macros", name + ".v") for name in design["macros"]]
    return rtl, macros


def write_file_list(path, rtl, macros, model):
    files = list(rtl) + macros + [model, os.path.join(HERE, "ring_monitor.sv"), os.path.join(HERE, "directed_tb.sv")]
    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise RunError("missing %s" % name)
    with open(path, "w") as handle:
        handle.write("".join(name + "\n" for name in files))


def break_copy(rtl, number, folder):
    name, changes, _ = BROKEN[number]
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in rtl:
        target = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(os.path.join(ROOT, path), target)
        copies.append(os.path.relpath(target, ROOT))
    target = os.path.join(folder, name)
    text = open(target).read()
    for pattern, replacement in changes:
        found = len(re.findall(pattern, text))
        if found != 1:
            raise RunError("cannot break %s: %s found %d times" % (name, pattern, found))
        text = re.sub(pattern, lambda _: replacement, text)
    open(target, "w").write(text)
    return copies


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(command, case, file_list, defines, cases_dir, out, side):
    plan = os.path.join(out, "%s.plan" % case.name)
    with open(plan, "w") as handle:
        handle.write("".join("%d %d\n" % step for step in case.plan))
    log = os.path.join(out, "%s_%s.log" % (case.name, side))
    trace = os.path.join(out, "%s_%s.trace" % (case.name, side))
    if os.path.exists(trace):
        os.remove(trace)
    arguments = command + ["-f", file_list] + defines + ["--top", "directed_tb",
                                                         "+case=" + os.path.join(cases_dir, case.folder),
                                                         "+plan=" + plan, "+pass_cycles=%d" % case.cycles,
                                                         "+trace=" + trace]
    arguments += ["+%s=%s" % item for item in case.arguments.items()]
    if case.folder == "clip":
        arguments.append("+clip_line=" + open(os.path.join(cases_dir, "clip", "clip_line.txt")).read().strip())
    with open(log, "w") as output:
        try:
            status = subprocess.run(arguments, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    lines = [line.rstrip() for line in open(log, errors="replace")]
    verdict = "pass" if status == 0 and lines and lines[-1] == "DIRECTED PASS" else "fail"
    if verdict == "fail" and not any(line.startswith(("ERROR pass", "DIRECTED FAIL")) for line in lines):
        raise RunError("%s %s did not run (exit %s, %s)" % (case.name, side, status, os.path.relpath(log, ROOT)))
    passes = sum(1 for line in lines if line.startswith("pass: "))
    if verdict == "pass" and passes != len(case.plan):
        raise RunError("%s %s ran %d of %d passes" % (case.name, side, passes, len(case.plan)))

    # Every pass holds a pair, whose last canceller read the monitor reports.
    heard = {int(match.group(1)) for match in map(MONITOR.match, lines) if match and "last read" in match.group(3)}
    if verdict == "pass" and heard != set(range(len(case.plan))):
        raise RunError("%s %s: the monitor saw the pair's last read in %d of %d passes" % (
            case.name, side, len(heard), len(case.plan)))
    return {"verdict": verdict, "lines": lines, "trace": trace,
            "errors": [line for line in lines if line.startswith(("ERROR", "DIRECTED FAIL"))]}


# ----------------------------------------------------------------------------
# Monitor records
# ----------------------------------------------------------------------------
def records(run, text):
    found = []
    for line in run["lines"]:
        match = MONITOR.match(line)
        if match and match.group(3).startswith(text):
            found.append((int(match.group(1)), int(match.group(2)), match.group(3)))
    return found


def polls(run):
    found = {}
    for line in run["lines"]:
        match = POLL.match(line)
        if match:
            found[(int(match.group(1)), int(match.group(2)))] = int(match.group(3))
    return found


# Events of each pass as {pass: [(cycle, label), ...]}. The label is the
# case's number, with "r" where release 1.5 alone was refused (the reverse).
def events(old, new):
    table = {}

    def add(label, entries):
        for pass_number, cycle, _ in entries:
            table.setdefault(pass_number, []).append((cycle, label))

    def first_reads(run):
        return [entry for entry in records(run, "first read refused") if "entries 0 out_valid 0" in entry[2]]

    add("1", first_reads(new))
    add("1r", first_reads(old))
    add("2", records(new, "last read refused"))
    add("2r", records(old, "last read refused"))
    old_writer = {(entry[0], entry[1]): entry for entry in records(old, "writer refused")}
    new_writer = {(entry[0], entry[1]): entry for entry in records(new, "writer refused")}
    add("3", [entry for key, entry in new_writer.items() if key not in old_writer and queue_full(entry[2])])
    add("3r", [entry for key, entry in old_writer.items() if key not in new_writer and queue_full(entry[2])])
    add("4", records(old, "pace ahead"))
    add("5", [entry for entry in first_clips(new) if re.search(r"positions 00[01][01]$", entry[2])])
    for entries in table.values():
        entries.sort()
    return table


# The refused bin keeps the queue from taking a bin on the next edge.
def queue_full(text):
    match = re.search(r"queue (\d+) in_ready (\d+)", text)
    return bool(match) and int(match.group(1)) + int(match.group(2)) >= 4


def first_clips(run):
    seen = set()
    found = []
    for entry in records(run, "clip positions"):
        if entry[0] not in seen:
            seen.add(entry[0])
            found.append(entry)
    return found


# ----------------------------------------------------------------------------
# Port traces
# ----------------------------------------------------------------------------
def read_trace(path):
    if not os.path.isfile(path):
        raise RunError("no trace %s" % os.path.relpath(path, ROOT))
    with open(path) as handle:
        names = handle.readline().split()
        if not names or names[0] != "cycle":
            raise RunError("%s has no header" % path)
        changes = []
        end = None
        for line in handle:
            fields = line.split()
            if fields[0] == "end":
                end = int(fields[1])
                break
            if len(fields) != len(names):
                raise RunError("malformed line in %s" % path)
            changes.append((int(fields[0]), fields[1:]))
    if end is None:
        raise RunError("%s is cut short" % os.path.relpath(path, ROOT))
    return names[1:], changes, end


# Differing cycles of two change-only traces, as (first cycle, count, ports) a pass
def compare_traces(old_path, new_path, cycles):
    names, old, old_end = read_trace(old_path)
    new_names, new, new_end = read_trace(new_path)
    if names != new_names:
        raise RunError("the traces name different ports")
    if old_end != new_end:
        raise RunError("the traces end at edges %d and %d" % (old_end, new_end))
    points = sorted({cycle for cycle, _ in old} | {cycle for cycle, _ in new} | {old_end + 1})
    old_values = dict(old)
    new_values = dict(new)
    passes = {}
    current_old = current_new = None
    for start, stop in zip(points, points[1:]):
        current_old = old_values.get(start, current_old)
        current_new = new_values.get(start, current_new)
        if current_old == current_new:
            continue
        ports = [name for name, a, b in zip(names, current_old, current_new) if a != b]
        cycle = start
        while cycle < stop:
            pass_number = (cycle - 1) // cycles
            limit = min(stop, (pass_number + 1) * cycles + 1)
            entry = passes.setdefault(pass_number, {"first": cycle, "first_ports": ports, "cycles": 0,
                                                    "ports": set()})
            entry["cycles"] += limit - cycle
            entry["ports"].update(ports)
            cycle = limit
    return passes


# ----------------------------------------------------------------------------
# Summary of a case
# ----------------------------------------------------------------------------
# A pass's first port difference is put down to the latest event at most
# CAUSE_WINDOW cycles before it whose case can move one of the ports that
# differ there. The writer's case counts both ways, as the table of the
# specification gives it.
CAUSE_WINDOW = 40
EFFECTS = {
    "1": {"out_valid"},
    "2": {"in_ready", "out_valid"},
    "3": {"in_ready"},
    "4": {"in_ready"},
    "5": {"s_axi_rdata"},
}


def own_labels(case):
    return {"3", "3r"} if case.number == 3 else {str(case.number)}


def cause(table, pass_number, difference):
    found = [entry for entry in table.get(pass_number, [])
             if 0 < difference["first"] - entry[0] <= CAUSE_WINDOW
             and EFFECTS[entry[1].rstrip("r")] & set(difference["first_ports"])]
    return found[-1] if found else None


def describe_trace(case, table, differences):
    if not differences:
        return "trace equal in every pass", []
    total = sum(entry["cycles"] for entry in differences.values())
    ports = sorted(set().union(*(entry["ports"] for entry in differences.values())))
    text = "trace differs in %d cycles of %d passes (%s)" % (total, len(differences), " ".join(ports))
    shown = []
    others = []
    for pass_number in sorted(differences):
        found = cause(table, pass_number, differences[pass_number])
        if found and found[1] in own_labels(case):
            shown.append((pass_number, found[0], differences[pass_number]))
        else:
            others.append("%d (%s)" % (pass_number, "case " + found[1] if found else "no event"))
    if shown:
        pass_number, cycle, entry = shown[0]
        text += "; led by the case in passes %s; pass %d: first difference at cycle %d, %d cycles after the " \
                "event, on %s, %d cycles on %s" % (
                    " ".join(str(item[0]) for item in shown), pass_number, entry["first"], entry["first"] - cycle,
                    " ".join(entry["first_ports"]), entry["cycles"], " ".join(sorted(entry["ports"])))
    else:
        text += "; led by the case in no pass"
    if others:
        text += "; other passes %s" % ", ".join(others)
    return text, shown


def summarize(case, old, new):
    table = events(old, new)
    differences = compare_traces(old["trace"], new["trace"], case.cycles)
    own = sorted(number for number, entries in table.items() if any(label in own_labels(case)
                                                                   for _, label in entries))
    trace, shown = describe_trace(case, table, differences)
    sweep = len(case.plan)
    if own:
        status = "provoked in %d of %d passes (%s)" % (len(own), sweep, " ".join(str(number) for number in own))
    else:
        status = "unprovoked in %d passes" % sweep
    extra = "; " + describe_polls(old, new) if case.number == 5 else ""
    line = "directed: case %d %-11s %s, model check 1.5 %s 1.6 %s, %s%s" % (
        case.number, case.name, status, old["verdict"], new["verdict"], trace, extra)
    detail = {"case": case.number, "name": case.name, "provoked": len(own), "passes": sweep,
              "provoking": own, "shown": [(p, c, e["first"], e["first_ports"], e["cycles"], sorted(e["ports"]))
                                          for p, c, e in shown],
              "old": old["verdict"], "new": new["verdict"],
              "differences": {p: (e["first"], e["first_ports"], e["cycles"], sorted(e["ports"]))
                              for p, e in differences.items()}}
    return line, detail


def describe_polls(old, new):
    old_polls = polls(old)
    new_polls = polls(new)
    old_sets = {entry[0]: entry[1] for entry in records(old, "flag set")}
    new_sets = {entry[0]: entry[1] for entry in records(new, "flag set")}
    if not old_sets or set(old_sets) != set(new_sets):
        return "flag set in passes %s on 1.5 and %s on 1.6" % (sorted(old_sets), sorted(new_sets))
    delays = sorted({new_sets[p] - old_sets[p] for p in old_sets})
    differing = sorted(key for key in old_polls if key in new_polls and old_polls[key] != new_polls[key])
    offsets = sorted({handshake + 3 - old_sets[p] for p, handshake in differing})
    return "flag set %s cycles later on 1.6; %d polls differ, seeing the flag at edges %s after 1.5's set" % (
        "/".join(str(delay) for delay in delays), len(differing),
        "/".join("%+d" % offset for offset in offsets) or "none")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Directed ring cases on releases 1.5 and 1.6")
    parser.add_argument("old_source")
    parser.add_argument("new_source")
    parser.add_argument("out")
    parser.add_argument("--broken", action="store_true", help="run each case on its broken copy of release 1.6")
    parser.add_argument("--cases", nargs="+", type=int, metavar="N", help="only these cases")
    options = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATOR_COMMAND", ""))
    if not command:
        print("directed: SIMULATOR_COMMAND is not set")
        return 1
    # The two modes keep apart, so that make may run them together.
    runs = os.path.join(ROOT, options.out, "broken" if options.broken else "runs")
    cases_dir = os.path.join(runs, "cases")
    os.makedirs(runs, exist_ok=True)
    selected = [case for case in CASES if not options.cases or case.number in options.cases]
    start = time.monotonic()

    try:
        made = subprocess.run([sys.executable, os.path.join(ROOT, HERE, "make_cases.py"), cases_dir], cwd=ROOT,
                              capture_output=True, text=True)
        if made.returncode != 0:
            raise RunError("cases not made: %s" % (made.stdout + made.stderr).strip())
        print(made.stdout.strip())
        model = os.path.join(runs, "models", "ICGx1_ASAP7_75t_L.v")
        subprocess.run([os.path.join(ROOT, CLOCK_GATE), model], cwd=ROOT, check=True)
        model = os.path.relpath(model, ROOT)
        old_rtl, old_macros = design_files(options.old_source)
        new_rtl, new_macros = design_files(options.new_source)
        write_file_list(os.path.join(runs, "old.f"), old_rtl, old_macros, model)
        write_file_list(os.path.join(runs, "new.f"), new_rtl, new_macros, model)
    except (RunError, subprocess.CalledProcessError) as error:
        print("directed: FAIL %s" % error)
        return 1

    if options.broken:
        status = run_broken(command, selected, new_rtl, new_macros, model, cases_dir, runs)
        print("directed: broken copies, %.0f s" % (time.monotonic() - start))
        return status
    status, details = run_cases(command, selected, cases_dir, runs)
    with open(os.path.join(runs, "summary.json"), "w") as handle:
        json.dump(details, handle, indent=1)
    print("directed: %d cases, %.0f s" % (len(details), time.monotonic() - start))
    return status


def run_cases(command, selected, cases_dir, runs):
    status = 0
    details = []
    for case in selected:
        try:
            old = simulate(command, case, os.path.join(runs, "old.f"), [], cases_dir, runs, "old")
            new = simulate(command, case, os.path.join(runs, "new.f"), ["+define+RING_TWO_BANKS"], cases_dir, runs,
                           "new")
            if old["verdict"] != "pass" or new["verdict"] != "pass":
                print("directed: case %d %-11s model check 1.5 %s 1.6 %s" % (case.number, case.name, old["verdict"],
                                                                           new["verdict"]))
                for run, side in ((old, "1.5"), (new, "1.6")):
                    for error in run["errors"][:3]:
                        print("directed: case %d on %s: %s" % (case.number, side, error))
                status = 1
                continue
            line, detail = summarize(case, old, new)
        except RunError as error:
            print("directed: case %d %s FAIL %s" % (case.number, case.name, error))
            status = 1
            continue
        print(line)
        details.append(detail)
    return status, details


def run_broken(command, selected, new_rtl, new_macros, model, cases_dir, runs):
    status = 0
    for case in selected:
        try:
            folder = os.path.join(runs, "rtl_%d" % case.number)
            rtl = break_copy(new_rtl, case.number, folder)
            file_list = os.path.join(runs, "broken_%d.f" % case.number)
            write_file_list(file_list, rtl, new_macros, model)
            run = simulate(command, case, file_list, ["+define+RING_TWO_BANKS"], cases_dir, runs, "broken")
        except RunError as error:
            print("directed: case %d %s FAIL %s" % (case.number, case.name, error))
            status = 1
            continue
        description = BROKEN[case.number][2]
        if run["verdict"] == "fail":
            print("directed: case %d %-11s broken copy (%s) refused: %s" % (
                case.number, case.name, description, run["errors"][0]))
        else:
            print("directed: case %d %-11s broken copy (%s) NOT refused" % (case.number, case.name, description))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
