#!/usr/bin/env python3
# ============================================================================
# patch.py
# Netlist patch of ECO 2 on the base's spare cells
# ============================================================================
import argparse
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
WIDTH = 4096

# ----------------------------------------------------------------------------
# Spare cells of a group
# ----------------------------------------------------------------------------
# Index within a group, as the base's spare script numbers them
SPARE_CELLS = {
    0: ("INVx2_ASAP7_75t_L", ["A"], "Y"),
    1: ("INVx2_ASAP7_75t_L", ["A"], "Y"),
    2: ("BUFx2_ASAP7_75t_L", ["A"], "Y"),
    3: ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    4: ("NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    5: ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    6: ("NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    7: ("AOI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    8: ("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"], "Y"),
    9: ("XOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    10: ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    11: ("DFFHQNx1_ASAP7_75t_L", ["D"], "QN"),
    12: ("DFFHQNx1_ASAP7_75t_L", ["D"], "QN"),
}

# ----------------------------------------------------------------------------
# Logic on the spares
# ----------------------------------------------------------------------------
# Each row: group, index, output signal, inputs in pin order. A name with a
# dot is a net of the base found by its function (TAPS below); "tie" stays on
# the group's tie cell; other names are new nets. Flip-flops name the
# reference register that they stand for.
MAPPING = [
    # Slot of the cancelled second half, compared at each drain start
    (23, 0, "start", ["t.drain_start_n"]),
    (23, 2, "slot1_tap", ["t.drain_slot1_n"]),
    (23, 9, "slot0_differs", ["t.drain_slot0_n", "slot0_n"]),
    (24, 9, "slot1_differs", ["slot1_tap", "slot1_n"]),
    (23, 5, "match", ["slot0_differs", "slot1_differs"]),
    (23, 8, "done_start_n", ["start", "start", "match"]),
    (24, 5, "both_halves", ["t.half_done_n", "t.done_half_n"]),
    (24, 0, "both_halves_n", ["both_halves"]),
    (23, 6, "release", ["both_halves_n", "t.resample_n"]),
    (23, 7, "keep", ["start", "match", "release"]),
    (23, 10, "slot0_next_n", ["release", "t.second_slot0_n", "keep", "slot0_n"]),
    (24, 10, "slot1_next_n", ["release", "t.second_slot1_n", "keep", "slot1_n"]),
    (23, 3, "slot0_next", ["t.reset_n_centre", "slot0_next_n"]),
    (24, 3, "slot1_next", ["t.reset_n_east", "slot1_next_n"]),
    (23, 11, "slot0_n", ["slot0_next"], "u_sequencer.done_slot[0]"),
    (24, 11, "slot1_n", ["slot1_next"], "u_sequencer.done_slot[1]"),
    # Drain of that half until drain_busy falls
    (24, 8, "drain_hold", ["draining_n", "t.drain_busy_n", "done_start_n"]),
    (24, 4, "draining_next_n", ["t.reset_n_east", "drain_hold"]),
    (24, 1, "draining_next", ["draining_next_n"]),
    (24, 12, "draining_n", ["draining_next"], "u_sequencer.done_drain"),
    (25, 0, "draining", ["draining_n"]),
    (25, 3, "drained_n", ["draining", "t.drain_busy_n"]),
    # Last bin of that half at the output
    (14, 5, "bins_high", ["t.out_bin5_n", "t.out_bin1_n"]),
    (14, 6, "bin_valid", ["t.out_bin0_n", "t.out_valid_n"]),
    (14, 10, "last_bin", ["bins_high", "bin_valid", "tie", "tie"]),
    (23, 4, "sent_n", ["last_bin", "t.out_ready"]),
    (14, 7, "tail_sent", ["tail_n", "tail_n", "sent_n"]),
    (14, 11, "pair_sent_n", ["tail_sent"], "u_stream_out.pair_sent"),
    (14, 0, "tail", ["tail_n"]),
    (14, 3, "tail_kept_n", ["tail", "sent_n"]),
    (14, 1, "reset_south", ["t.reset_n_south"]),
    (15, 7, "tail_next", ["drained_n", "tail_kept_n", "reset_south"]),
    (14, 12, "tail_n", ["tail_next"], "u_stream_out.pair_tail"),
    # STATUS bit 5
    (12, 0, "done", ["done_n"]),
    (12, 8, "done_kept_n", ["t.status_write_n", "t.request_value5_n", "done"]),
    (12, 7, "done_next", ["pair_sent_n", "done_kept_n", "t.reset_regs"]),
    (12, 11, "done_n", ["done_next"], "u_regs.pair_done"),
    (2, 5, "status_read", ["t.read_load_n", "t.status_word_n"]),
    (2, 10, "read_bit5", ["status_read", "done", "t.read_bit5_old", "t.read_bit5_old"]),
]

# The read register of bit 5 takes the new read value in place of the old one.
CUT = [("u_regs.core_data[5]", "D", "t.read_bit5_old", "read_bit5")]


# ----------------------------------------------------------------------------
# Nets of the base by function
# ----------------------------------------------------------------------------
# Each tap: the function of the net in terms of the RTL's registers, and the
# spare group that reads it, for the choice among equal nets.
class Functions:
    def __init__(self, simulation, overrides):
        self.simulation = simulation
        self.values = dict(simulation.variables)
        self.values.update(overrides)
        self.mask = simulation.mask
        self.keys = {key[4:]: key for key in self.values if key.startswith("reg:")}

    def register(self, name):
        hits = [key for stem, key in self.keys.items() if stem.split("$")[0] == name]
        if len(hits) != 1:
            raise SystemExit(f"patch: register {name} found {len(hits)} times")
        return self.values[hits[0]]

    def port(self, name):
        return self.values[f"port:{name}"]

    def equal(self, names, value):
        result = self.mask
        for bit, name in enumerate(names):
            signal = self.register(name)
            result &= signal if (value >> bit) & 1 else ~signal & self.mask
        return result

    def inverse(self, value):
        return ~value & self.mask


def tap_functions(f, base, simulation):
    reset = f.register("reset")
    m = f.mask
    state = f.equal([f"u_sequencer.state[{bit}]" for bit in range(3)], 6)
    slot = [f.register(f"u_sequencer.drain_slot[{bit}]") for bit in range(2)]
    drain_valid = 0
    for index in range(4):
        drain_valid |= (f.equal([f"u_sequencer.drain_slot[{bit}]" for bit in range(2)], index)
                        & f.register(f"u_sequencer.slot_used[{index}]")
                        & f.register(f"u_sequencer.slot_whole[{index}]")
                        & ~f.register(f"u_sequencer.slot_hold[{index}]"))
    busy = f.register("u_stream_out.drain_busy")
    drain_start = ~busy & drain_valid & m
    read_phase = f.register("u_regs.read_phase")
    status_word = f.equal([f"u_regs.request_address[{bit}]" for bit in range(2, 12)], 7)
    request_seen = ((f.register("u_regs.request_toggle") ^ f.register("u_regs.ack_toggle"))
                    & ~f.register("u_regs.axi_core_reset") & ~read_phase & m)
    status_write = (request_seen & f.register("u_regs.request_write") & f.register("u_regs.request_full")
                    & status_word)
    read_flop = [name for name in base.instances if name.startswith("u_regs.core_data[5]$")][0]
    return {
        "drain_start_n": (~drain_start & m, 23),
        "drain_slot0_n": (~slot[0] & m, 23),
        "drain_slot1_n": (~slot[1] & m, 23),
        "half_done_n": (~f.register("u_canceller.half_done") & m, 24),
        "done_half_n": (~f.register("u_canceller.done_half") & m, 24),
        "resample_n": (~state & m, 23),
        "second_slot0_n": (~f.register("u_sequencer.second_slot[0]") & m, 23),
        "second_slot1_n": (~f.register("u_sequencer.second_slot[1]") & m, 24),
        "reset_n_centre": (~reset & m, 23),
        "reset_n_east": (~reset & m, 24),
        "drain_busy_n": (~busy & m, 24),
        "out_bin5_n": (~f.register("u_stream_out.out_bin[5]") & m, 14),
        "out_bin1_n": (~f.register("u_stream_out.out_bin[1]") & m, 14),
        "out_bin0_n": (~f.register("u_stream_out.out_bin[0]") & m, 14),
        "out_valid_n": (~f.register("u_stream_out.out_valid") & m, 14),
        "out_ready": (f.port("out_ready"), 23),
        "reset_n_south": (~reset & m, 14),
        "status_write_n": (~status_write & m, 12),
        "request_value5_n": (~f.register("u_regs.request_value[5]") & m, 12),
        "reset_regs": (reset, 12),
        "read_load_n": (~(read_phase & ~reset) & m, 2),
        "status_word_n": (~status_word & m, 2),
        "read_bit5_old": (simulation.values[base.net_of(read_flop, "D")], 2),
    }


# ----------------------------------------------------------------------------
# Layout facts of the base
# ----------------------------------------------------------------------------
def read_layout(path):
    text = Path(path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        found = set(re.findall(r"(?:ROUTED|NEW) (M\d)", match.group(2)))
        found |= {via[:2] for via in re.findall(r"\bVIA(\d\d)", match.group(2))}
        layers[match.group(1).replace("\\", "")] = found
    return places, layers


def via_layers(found):
    """Metal and via layers that a net's wiring uses, VIA56 counting as V5."""
    result = set()
    for name in found:
        if name.startswith("M"):
            result.add(name)
        else:
            result.add(f"V{name[0]}")
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = netlist.read_cells(netlist.library_files(os.environ["FLOW_HOME"]))
    base = netlist.Netlist(arguments.base_netlist, cells)
    places, layers = read_layout(arguments.base_def)

    # Random vectors, biased so that rare conditions occur in half of them
    simulation = netlist.Simulation(base, width=WIDTH, seed=11)
    simulation.run()
    chooser = random.Random(5)
    overrides = {}
    keys = {key[4:].split("$")[0]: key for key in simulation.variables if key.startswith("reg:")}

    def bias(names, value):
        select = chooser.getrandbits(WIDTH)
        for bit, name in enumerate(names):
            key = keys[name]
            level = simulation.mask if (value >> bit) & 1 else 0
            overrides[key] = (simulation.variables[key] & ~select | level & select) & simulation.mask

    bias([f"u_regs.request_address[{bit}]" for bit in range(2, 12)], 7)
    bias([f"u_stream_out.read_index[{bit}]" for bit in range(9)], 305)
    bias(["u_regs.request_write", "u_regs.request_full"], 3)
    bias(["u_regs.axi_core_reset", "u_regs.read_phase"], 0)
    bias([f"u_sequencer.state[{bit}]" for bit in range(3)], 6)
    bias(["u_canceller.half_done", "u_canceller.done_half"], 3)
    simulation.run(overrides)
    functions = Functions(simulation, overrides)
    taps = tap_functions(functions, base, simulation)

    groups = {}
    for name, place in places.items():
        match = re.match(r"spare_(\d+)_(\d+)$", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(place)
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in groups.items()}

    # Equal nets, nearest first; a net with wires on a layer that the fix
    # may not change is taken only where no other net carries the function.
    chosen = {}
    branched = set()
    lines = []
    for name, (target, group) in taps.items():
        candidates = []
        for net, value in simulation.values.items():
            if value != target or net.startswith("spare_"):
                continue
            driver = base.drivers.get(net)
            if driver and base.instances[driver[0]][0].startswith("TIE"):
                continue
            pins = [places.get(driver[0])] if driver else []
            pins += [places.get(instance) for instance, _ in base.loads.get(net, [])]
            pins = [pin for pin in pins if pin]
            if not pins:
                continue
            centre = centres[group]
            distance = min(abs(x - centre[0]) + abs(y - centre[1]) for x, y in pins)
            held = sorted(via_layers(layers.get(net, set())) - ALLOWED_LAYERS - {f"V{n}" for n in range(1, 5)})
            candidates.append((bool(held), distance, net, held))
        if not candidates:
            raise SystemExit(f"patch: no net carries {name}")
        candidates.sort()
        _, distance, net, held = candidates[0]
        chosen[name] = net
        if held:
            branched.add(net)
        note = f" wires on {' '.join(held)}" if held else ""
        lines.append(f"tap {name:18s} {net:12s} {distance:6.1f} um from group {group}, "
                     f"{len(candidates)} equal nets{note}")

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    outputs = {row[2] for row in MAPPING}
    connections = []
    used = []
    registers = {}
    for row in MAPPING:
        group, index, output, inputs = row[:4]
        master, pins, output_pin = SPARE_CELLS[index]
        instance = f"spare_{group}_{index}"
        if base.instances.get(instance, (None,))[0] != master:
            raise SystemExit(f"patch: {instance} is not a {master} in the base")
        if len(inputs) != len(pins):
            raise SystemExit(f"patch: {instance} takes {len(pins)} inputs")
        for pin, signal in zip(pins, inputs):
            if signal == "tie":
                continue
            if signal.startswith("t."):
                net = chosen[signal[2:]]
            elif signal in outputs:
                net = f"eco2_{signal}"
            else:
                raise SystemExit(f"patch: {signal} has no driver")
            connections.append((instance, pin, net))
        connections.append((instance, output_pin, f"eco2_{output}"))
        used.append((group, index, instance, master, output))
        if len(row) > 4:
            registers[row[4]] = instance
    cuts = []
    for register, pin, old, new in CUT:
        instance = [name for name in base.instances if name.split("$")[0] == register][0]
        if base.net_of(instance, pin) != chosen[old[2:]]:
            raise SystemExit(f"patch: {register}/{pin} is not on {chosen[old[2:]]}")
        cuts.append((instance, pin, chosen[old[2:]], f"eco2_{new}"))

    # ------------------------------------------------------------------------
    # Equivalence with the reference netlist by random vectors
    # ------------------------------------------------------------------------
    reference = netlist.Netlist(arguments.reference, cells)
    patched = patch_netlist(base, connections, cuts, cells)
    mismatches = compare(patched, reference, registers, cells)
    if mismatches:
        for line in mismatches[:20]:
            print(f"patch: {line}")
        raise SystemExit(f"patch: {len(mismatches)} registers differ from the reference netlist")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    tied = sorted({f"spare_{group}_low" for group, *_ in used})
    changed = sorted({net for *_, net in connections} | {old for *_, old, _ in cuts} | set(tied))
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by eco/eco2_pair_done/patch.py from the base's final netlist and DEF\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{instance} {pin} {net}}}\n")
        handle.write("}\nset eco_cuts {\n")
        for instance, pin, old, new in cuts:
            handle.write(f"    {{{{{instance}}} {pin} {old} {new}}}\n")
        handle.write("}\nset eco_branched_nets {\n")
        for net in sorted(branched):
            handle.write(f"    {net}\n")
        handle.write("}\nset eco_changed_nets {\n")
        for net in changed:
            handle.write(f"    {net}\n")
        handle.write("}\n")
    with open(arguments.report, "w") as handle:
        handle.write("# Generated by eco/eco2_pair_done/patch.py\n")
        handle.write("\n".join(lines) + "\n\n")
        for group, index, instance, master, output in used:
            role = next((register for register, name in registers.items() if name == instance), output)
            handle.write(f"spare {instance:14s} {master:22s} group {group:2d} {role}\n")
        for instance, pin, old, new in cuts:
            handle.write(f"cut {instance}/{pin} from {old} to {new}\n")
        for net in tied:
            moved = [f"{instance}/{pin}" for instance, pin, _ in connections if base.net_of(instance, pin) == net]
            handle.write(f"tie {net}: {len(moved)} inputs taken off\n")
        handle.write(f"\nspares used {len(used)}\n")
        handle.write(f"nets tapped {len(set(chosen.values()))}\n")
        handle.write(f"nets new {len(outputs)}\n")
        handle.write(f"nets cut {len(cuts)}\n")
        handle.write(f"tie nets {len(tied)}\n")
        handle.write(f"nets changed {len(changed)}\n")
        handle.write(f"nets kept with a branch {len(branched)}: {' '.join(sorted(branched))}\n")
        handle.write(f"registers compared with the reference: equal on 1024 random vectors\n")
    print(open(arguments.report).read())


def patch_netlist(base, connections, cuts, cells):
    """A copy of the base netlist with the spare connections made."""
    patched = netlist.Netlist.__new__(netlist.Netlist)
    patched.ports = base.ports
    patched.assigns = base.assigns
    patched.cells = cells
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    for instance, pin, net in connections:
        patched.instances[instance][1][pin] = net
    for instance, pin, _, new in cuts:
        patched.instances[instance][1][pin] = new
    patched.drivers = {}
    patched.loads = {}
    for name, (master, pins) in patched.instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if (cell and pin in cell["outputs"]) or (not cell and pin.split("[")[0] in netlist.MACRO_OUTPUTS):
                patched.drivers[net] = (name, pin)
            else:
                patched.loads.setdefault(net, []).append((name, pin))
    return patched


def compare(patched, reference, registers, cells):
    """Next state of every reference register in both netlists, from equal
    random register, port and macro values."""
    def register_map(design, renamed):
        result = {}
        for name, (master, _) in design.instances.items():
            cell = cells.get(master)
            if cell and cell["sequential"] and "D" in cell["inputs"] and master.startswith(("DFF", "SDF")):
                result[renamed.get(name, name.split("$")[0])] = name
        return result

    spare_names = {instance: register for register, instance in registers.items()}
    patched_registers = register_map(patched, spare_names)
    reference_registers = register_map(reference, {})

    def canonical(key):
        kind, _, name = key.partition(":")
        if kind == "reg":
            name = spare_names.get(name, name.split("$")[0])
        return f"{kind}:{name}"

    first = netlist.Simulation(patched, width=1024, seed=3, canonical=canonical)
    second = netlist.Simulation(reference, width=1024, seed=3, canonical=canonical)
    first.run()
    second.run()
    mismatches = []
    missing = sorted(set(reference_registers) - set(patched_registers))
    for name in missing:
        mismatches.append(f"{name} has no register in the patched netlist")
    for name, instance in reference_registers.items():
        if name not in patched_registers:
            continue
        left = first.value_of(patched.net_of(patched_registers[name], "D"))
        right = second.value_of(reference.net_of(instance, "D"))
        if left != right:
            mismatches.append(f"{name}: next state differs")
    return mismatches


if __name__ == "__main__":
    main()
