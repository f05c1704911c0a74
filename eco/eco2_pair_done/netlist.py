# ============================================================================
# netlist.py
# Flat netlist reader and random-vector logic simulator
# ============================================================================
import gzip
import random
import re
from pathlib import Path

KIT_LIBRARY = Path("platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def library_files(flow_home):
    folder = Path(flow_home) / KIT_LIBRARY
    files = []
    for group in LIBRARY_GROUPS:
        for vt in ["LVT", "RVT", "SLVT"]:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*"))
            found = [name for name in found if "FAKE" not in name.name]
            if not found:
                raise SystemExit(f"netlist: no {group} {vt} library in {folder}")
            files.append(found[0])
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")


def read_cells(files):
    """Cell name -> {"inputs": [...], "outputs": {pin: function or None}, "sequential": bool}"""
    cells = {}
    for path in files:
        text = read_text(path)
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch)\s*\(", body))}
            pins = list(PIN.finditer(body))
            for number, pin in enumerate(pins):
                pin_end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(input|output|inout)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                else:
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = cell
    return cells


# Liberty expression to a Python lambda over a pin dictionary and a mask
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[()!'&*|+^]|[01])")


def compile_function(text):
    tokens = TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced {text}")
        elif token == "!":
            value = f"(~{primary()} & M)"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"P[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def term():
        value = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    body = expression()
    if peek() is not None:
        raise ValueError(f"unparsed {text}")
    return eval(f"lambda P, M: {body}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]$.]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")

# Output pins of the SRAM macros, whose Liberty is not read here
MACRO_OUTPUTS = {"rd_out"}


def connections_of(pins):
    result = {}
    for pin, net in CONNECTION.findall(pins):
        net = net.strip()
        if not net:
            continue
        if net.startswith("{"):
            bits = [clean(bit) for bit in net[1:-1].split(",")]
            for index, bit in enumerate(reversed(bits)):
                result[f"{pin}[{index}]"] = bit
        else:
            result[pin] = clean(net)
    return result


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        self.assigns = []
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns.append((clean(left), clean(right)))
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.instances[clean(name)] = (master, connections_of(pins))
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if (cell and pin in cell["outputs"]) or (not cell and pin.split("[")[0] in MACRO_OUTPUTS):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net_of(self, instance, pin):
        return self.instances[instance][1].get(pin)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulation:
    """Every register output, macro output and input port is a free random
    variable; combinational cells are evaluated in order. Register values are
    those of the RTL: a flip-flop with only QN gives the complement."""

    def __init__(self, netlist, width=2048, seed=1, canonical=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.canonical = canonical or (lambda name: name)
        self.values = {}
        self.variables = {}
        self.compiled = {}
        self.order = []
        self._levelize()

    def variable(self, name):
        # Drawn from the variable's own name, so that two netlists that share
        # names see equal values.
        if name not in self.variables:
            source = random.Random(f"{self.seed}/{self.canonical(name)}")
            self.variables[name] = source.getrandbits(self.width)
        return self.variables[name]

    def _levelize(self):
        netlist = self.netlist
        combinational = set()
        for name, (master, connections) in netlist.instances.items():
            cell = netlist.cells.get(master)
            if cell is None or cell["sequential"] or not cell["outputs"]:
                continue
            if any(function is None for function in cell["outputs"].values()):
                continue
            combinational.add(name)
        # Kahn's order over combinational instances
        depends = {}
        users = {}
        for name in combinational:
            master, connections = netlist.instances[name]
            cell = netlist.cells[master]
            sources = set()
            for pin in cell["inputs"]:
                net = connections.get(pin)
                driver = netlist.drivers.get(net)
                if driver and driver[0] in combinational:
                    sources.add(driver[0])
            depends[name] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(name)
        ready = [name for name, count in depends.items() if count == 0]
        while ready:
            name = ready.pop()
            self.order.append(name)
            for user in users.get(name, []):
                depends[user] -= 1
                if depends[user] == 0:
                    ready.append(user)
        if len(self.order) != len(combinational):
            raise SystemExit("netlist: combinational loop")

    def source_value(self, net):
        """Value of a net that no combinational cell drives."""
        netlist = self.netlist
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        driver = netlist.drivers.get(net)
        if driver is None:
            return self.variable(f"port:{net}")
        instance, pin = driver
        master = netlist.instances[instance][0]
        cell = netlist.cells.get(master)
        if cell is None:
            return self.variable(f"out:{instance}/{pin}")
        function = cell["outputs"][pin]
        if master.startswith("TIELO"):
            return 0
        if master.startswith("TIEHI"):
            return self.mask
        if cell["sequential"] and function is not None and "IQN" in function:
            return ~self.variable(f"reg:{instance}") & self.mask
        if cell["sequential"] and function is not None and "IQ" in function:
            return self.variable(f"reg:{instance}")
        return self.variable(f"out:{instance}/{pin}")

    def run(self, overrides=None):
        """Evaluates every net. overrides maps variable names to values."""
        netlist = self.netlist
        if overrides:
            self.variables.update(overrides)
        values = {}

        def value(net):
            if net in values:
                return values[net]
            result = self.source_value(net)
            values[net] = result
            return result

        for name in self.order:
            master, connections = netlist.instances[name]
            cell = netlist.cells[master]
            pins = {pin: value(connections[pin]) if pin in connections else 0 for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = connections.get(pin)
                if net is None:
                    continue
                key = (master, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                values[net] = self.compiled[key](pins, self.mask)
        for left, right in netlist.assigns:
            values[left] = value(right)
        self.values = values
        self.value_of = value
        return values
