#!/usr/bin/env python3
# ============================================================================
# patch_netlist.py
# Late revision netlist as the base netlist and a patch
# ============================================================================
"""Write the late revision's netlist as the routed base netlist plus a patch.

Every gate of the base keeps its name and connections, except the few inputs
that the late change takes over. The new registers get the names that
synthesis gives them in the late netlist, the clock net and scan enable of a
base register beside them, and a place in that register's scan chain. Their
next-state logic is either a copy of the exclusive fan-in cone of that base
register, with its register inputs moved to the new fields, or one of the
small modules of eco/logic, synthesized on its own. Points of connection are
found from register and port names, never from gate names.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import CONNECTION, OUTPUT_PINS, STATEMENT, emit, plain, read, trace_chain  # noqa: E402

CHAINS = 16
CONFIG_GROUPS = ("u_ahb_regs.config_q", "u_cdc.commit_data", "u_cdc.cfg_shadow",
                 "u_sector_seq.bank_cfg[0]", "u_sector_seq.bank_cfg[1]")
SCALE_BITS = range(505, 509)

SPARE = "spare_"

# The window's compressor and clamp are on the bounds' critical paths.
WINDOW_VT = "SL"


class Netlist:
    """The base netlist, with loads and the edits made to it."""

    def __init__(self, path):
        self.head, self.statements, self.instances, self.drivers = read(path)
        self.loads = defaultdict(list)
        for name, (cell, pins, *_) in self.instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads[net].append((name, pin))
        self.ports = {}
        for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)", self.head):
            direction, width, name = match.groups()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{plain(name)}[{bit}]"] = direction
            else:
                self.ports[plain(name)] = direction
        self.added = []
        self.wires = []
        self.changed = set()
        self.count = 0
        self.removed = []

    def register(self, name):
        if name not in self.instances:
            sys.exit(f"patch netlist: register {name} is not in the base netlist")
        return self.instances[name]

    def registers(self, pattern):
        return sorted(name for name, (cell, *_) in self.instances.items()
                      if cell.startswith("SDF") and re.fullmatch(pattern, name))

    def net(self, name, pin):
        net = self.register(name)[1].get(pin)
        if net is None:
            sys.exit(f"patch netlist: {name} has no net on {pin}")
        return net

    def input_net(self, port):
        """The net that a buffered input port drives into the logic."""
        loads = self.loads.get(port, [])
        if len(loads) == 1:
            cell, pins = self.instances[loads[0][0]][:2]
            if cell.startswith("BUF"):
                return pins["Y"]
        return port

    def new_net(self, hint):
        self.count += 1
        net = f"eco_{hint}_{self.count}"
        self.wires.append(net)
        return net

    def connect(self, name, pin, net):
        """Moves one input pin of a base gate to another net."""
        pins = self.instances[name][1]
        old = pins.get(pin)
        if old is not None:
            self.loads[old].remove((name, pin))
        pins[pin] = net
        self.loads[net].append((name, pin))
        self.changed.add(name)

    def add(self, cell, name, pins):
        if name in self.instances:
            sys.exit(f"patch netlist: instance {name} exists already")
        self.instances[name] = [cell, dict(pins), None, "\\" + name if re.search(r"[^\w]", name) else name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        self.added.append(name)

    def remove(self, name):
        """Takes out a base gate whose loads have all moved."""
        cell, pins = self.instances[name][:2]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if self.loads.get(net):
                    sys.exit(f"patch netlist: {name} still drives {self.loads[net]}")
                del self.drivers[net]
            else:
                self.loads[net].remove((name, pin))
        del self.instances[name]
        self.changed.discard(name)
        self.removed.append((name, dict(pins)))

    def fan_in(self, nets, stop_at_registers=True):
        """Gates in the fan-in of the given nets, up to registers, macros and ports."""
        cone = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.drivers:
                continue
            name, _ = self.drivers[net]
            cell, pins = self.instances[name][:2]
            if name in cone or cell.startswith(("SDF", "DFF", "ICG", "fake", "DHL", "DLL")):
                continue
            cone.add(name)
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
        return cone

    def text(self, generator):
        out = []
        for statement in self.statements:
            match = STATEMENT.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = plain(match.group(2))
                if any(name == gone for gone, _ in self.removed):
                    continue
                if name in self.changed:
                    statement = "\n" + self.instance_text(name)
            out.append(statement)
        while out and not out[-1].strip():
            out.pop()
        body = ";".join(out)
        declarations = "".join(f"\n  wire {wire};" for wire in self.wires)
        extra = "".join(f"\n{self.instance_text(name)};" for name in self.added)
        return (f"/* Generated by eco/patch_netlist.py from {generator} */\n"
                + self.head + declarations + body + ";" + extra + "\nendmodule\n")

    def instance_text(self, name):
        cell, pins, _, raw = self.instances[name]
        connections = ", ".join(f".{pin}({emit(net)})" for pin, net in pins.items())
        return f" {cell} {emit(raw)} ({connections})"


def read_module(path):
    """A synthesized patch module: its cells and the nets of its ports."""
    text = Path(path).read_text()
    header = re.search(r"module\s+(\w+)\s*\(", text)
    if not header:
        sys.exit(f"patch netlist: {path} holds no module")
    body = text[header.end():]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"patch netlist: {path} has assign statements, which the patch does not copy")
    cells = []
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "endmodule"):
            continue
        cell, name, pins = match.groups()
        cells.append((cell, plain(name), {pin: net for pin, net in CONNECTION.findall(pins) if net}))
    return header.group(1), cells


def place_module(netlist, path, ports, tag):
    """Copies a patch module into the netlist. ports maps each port bit to a net."""
    module, cells = read_module(path)
    inner = {}
    for cell, name, pins in cells:
        mapped = {}
        for pin, net in pins.items():
            key = plain(net)
            if key in ports:
                mapped[pin] = ports[key]
            elif key.startswith("1'b"):
                sys.exit(f"patch netlist: {module} ties {name}/{pin} to a constant")
            else:
                if key not in inner:
                    inner[key] = netlist.new_net(f"{tag}_net")
                mapped[pin] = inner[key]
        netlist.add(cell, f"eco_{tag}_{name.strip('_')}", mapped)
    missing = [port for port in ports if not any(port == plain(net) for _, _, pins in cells for net in pins.values())]
    if missing:
        sys.exit(f"patch netlist: {module} leaves ports {missing} unconnected")
    return len(cells)


def through_buffers(netlist, net, depth=4):
    """Nets behind a chain of buffers and inverters, each with its parity."""
    found = [(net, 0)]
    parity = 0
    while depth and net in netlist.drivers:
        name, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name][:2]
        if not cell.startswith(("BUF", "HB", "INV")):
            break
        parity ^= cell.startswith("INV")
        net = pins["A"]
        found.append((net, parity))
        depth -= 1
    return found


def true_net(netlist, qn, inverted):
    """The true value of a new register, from one inverter at its output."""
    if qn not in inverted:
        net = netlist.new_net("true")
        netlist.add("INVx1_ASAP7_75t_R", f"eco_true_{len(netlist.added)}", {"A": qn, "Y": net})
        inverted[qn] = net
    return inverted[qn]


def clone_cone(netlist, sibling, new_flop_qn, leaf_map, tag, inverted):
    """Copies the gates that only the sibling's D input uses, with its leaves moved.

    Register inputs of the copy are found behind buffers and inverters, so a
    leaf read in its true value takes the new register through one shared
    inverter. Where no gate is the sibling's own, its D input carries a leaf,
    which is moved the same way. Returns the net that drives the copy's D
    input."""
    d_net = netlist.net(sibling, "D")
    cone = netlist.fan_in([d_net])
    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            outputs = [net for pin, net in netlist.instances[name][1].items() if pin in OUTPUT_PINS]
            for net in outputs:
                if any(load != sibling and load not in exclusive for load, _ in netlist.loads[net]):
                    exclusive.discard(name)
                    changed = True
                    break
    targets = dict(leaf_map)
    targets[netlist.net(sibling, "QN")] = new_flop_qn
    renamed = {}
    for name in sorted(exclusive):
        for pin, net in netlist.instances[name][1].items():
            if pin in OUTPUT_PINS:
                renamed[net] = netlist.new_net(f"{tag}_net")
    leaves = set()
    copies = []
    for name in sorted(exclusive):
        cell, pins = netlist.instances[name][:2]
        mapped = {}
        for pin, net in pins.items():
            if net in renamed:
                mapped[pin] = renamed[net]
                continue
            mapped[pin] = net
            for source, parity in through_buffers(netlist, net):
                if source in targets:
                    leaves.add(source)
                    mapped[pin] = true_net(netlist, targets[source], inverted) if parity else targets[source]
                    break
        copies.append((cell, mapped))
    for cell, mapped in copies:
        netlist.add(cell, f"eco_{tag}_{len(netlist.added)}", mapped)
    if d_net in renamed:
        return renamed[d_net], len(exclusive), leaves

    # Behind a clock gate the D input may carry a leaf itself, through
    # buffers and inverters that other loads share.
    if not exclusive:
        for source, parity in through_buffers(netlist, d_net):
            if source in targets:
                net = true_net(netlist, targets[source], inverted) if parity else targets[source]
                return net, 0, {source}
    sys.exit(f"patch netlist: the D input of {sibling} is driven by no gate of its own and carries no leaf")


def read_functions(paths):
    """Boolean function of each output pin of the kit's cells, by cell name."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = pin.group(2).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions[(cell.group(1), pin.group(1))] = compile(expression.strip(), cell.group(1), "eval")
    return functions


def random_bits(nets, seed):
    import random
    generator = random.Random(seed)
    return {net: bool(generator.getrandbits(1)) for net in nets}


def evaluate(netlist, functions, net, values, cone):
    """Value of a net of the cone for the given values of its support."""
    if net in values:
        return values[net]
    name, pin = netlist.drivers[net]
    cell, pins = netlist.instances[name][:2]
    if (cell, pin) not in functions:
        sys.exit(f"patch netlist: no function for {cell}/{pin}")
    inputs = {input_pin: evaluate(netlist, functions, source, values, cone)
              for input_pin, source in pins.items() if input_pin not in OUTPUT_PINS}
    values[net] = bool(eval(functions[(cell, pin)], {}, inputs))
    return values[net]


def register_qn(netlist, group, bit):
    return netlist.net(netlist.registers(re.escape(f"u_run_former.{group}[{bit}]") + r"\$.*")[0], "QN")


def read_term(netlist, net, sources):
    """The register bit that a net carries through buffers and inverters, and
    whether it carries the true value (the registers give QN)."""
    for source, parity in through_buffers(netlist, net):
        if source in sources:
            return sources[source], bool(parity)
    return None, None


def polar_net(netlist, qn, want_true, inverted):
    """A net with a register's true or inverted value, from the window's own
    inverters where it has one."""
    if not want_true:
        return qn
    for load, _ in netlist.loads[qn]:
        cell, pins = netlist.instances[load][:2]
        if cell.startswith("INV") and pins.get("Y"):
            return pins["Y"]
    return true_net(netlist, qn, inverted)


def window_chains(netlist, functions, inverted):
    """The two carry chains of the base window, bit by bit.

    Each full adder or majority gate of the window that reads class_range[i]
    and run_break[i] belongs to bit i of the high chain when it reads both in
    one polarity, and of the low chain otherwise."""
    ends = [netlist.net(name, "D") for name in
            netlist.registers(r"u_run_former\.state_(low|high)\[\d+\]\$.*")]
    window = netlist.fan_in(ends)
    sources = {}
    for bit in range(16):
        sources[register_qn(netlist, "class_range", bit)] = ("range", bit)
        sources[register_qn(netlist, "run_break", bit)] = ("break", bit)
    slices = {side: {bit: {"readers": [], "terms": None} for bit in range(16)} for side in ("high", "low")}
    polarity = {}
    for name in sorted(window):
        cell, pins = netlist.instances[name][:2]
        if not cell.startswith(("FA", "MAJ")):
            continue
        read = {}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            term, true_value = read_term(netlist, net, sources)
            if term:
                read[term[0]] = (term[1], pin, net, true_value)
        if set(read) != {"range", "break"}:
            continue
        (range_bit, x_pin, x_net, x_true), (break_bit, r_pin, r_net, r_true) = read["range"], read["break"]
        if range_bit != break_bit:
            sys.exit(f"patch netlist: window gate {name} reads range bit {range_bit} and break bit {break_bit}")
        bit = range_bit
        side = "high" if x_true == r_true else "low"
        if polarity.setdefault(bit, r_true) != r_true:
            sys.exit(f"patch netlist: the window reads run_break[{bit}] in both polarities")
        entry = slices[side][bit]
        if entry["terms"] is None or cell.startswith("FA"):
            entry["terms"] = (x_net, r_net)
        chain_pin = next(pin for pin in pins if pin not in OUTPUT_PINS and pin not in (x_pin, r_pin))
        entry["readers"].append((name, x_pin, r_pin))
        entry.setdefault("chain_pins", []).append((name, chain_pin))
        if cell.startswith("FA"):
            entry["adder"] = name
    for bit in range(1, 16):
        for side in slices:
            if not slices[side][bit]["readers"]:
                sys.exit(f"patch netlist: no {side} chain gate reads bit {bit} of the window")
        if polarity[bit] == polarity.get(bit - 1, not polarity[bit]) and bit > 1:
            sys.exit(f"patch netlist: the window's polarity does not alternate at bit {bit}")

    # Bit 0 has no adder: its terms come from the registers in the polarity
    # opposite to bit 1's, so that the carry into bit 1 leaves right.
    polarity[0] = not polarity[1]
    range_qn = register_qn(netlist, "class_range", 0)
    break_qn = register_qn(netlist, "run_break", 0)
    r_net = polar_net(netlist, break_qn, polarity[0], inverted)
    slices["high"][0]["terms"] = (polar_net(netlist, range_qn, polarity[0], inverted), r_net)
    slices["low"][0]["terms"] = (polar_net(netlist, range_qn, not polarity[0], inverted), r_net)

    # Bit 15 of each chain ends in its carry out, as the adder's inverted
    # carry and as majority gates.
    for side in slices:
        top = slices[side][15]
        adder = top.get("adder")
        if adder is None:
            sys.exit(f"patch netlist: the {side} chain has no adder at bit 15")
        out_n = netlist.instances[adder][1].get("CON")
        top["carry_out_n"] = out_n if out_n and netlist.loads.get(out_n) else None
        top["carry_nets"] = []
        for name, _, _ in top["readers"]:
            cell, pins = netlist.instances[name][:2]
            if cell.startswith("FA"):
                if top["carry_out_n"]:
                    top["carry_nets"].append((pins["CON"], not polarity[15]))
            else:
                top["carry_nets"].append((pins["Y"], polarity[15] != cell.startswith("MAJI")))
    return window, polarity, slices, {"range": range_qn, "break": break_qn}


def sweep(netlist, window):
    """Removes window gates whose outputs no longer reach a load."""
    removed = []
    changed = True
    while changed:
        changed = False
        for name in sorted(window):
            if name not in netlist.instances or name in netlist.added:
                continue
            cell, pins = netlist.instances[name][:2]
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if outputs and not any(netlist.loads.get(net) for net in outputs) \
                    and not any(net in netlist.ports for net in outputs):
                netlist.remove(name)
                removed.append(name)
                changed = True
    return removed


def read_locations(path):
    """Placed origins of the components of a DEF file, by plain name."""
    locations = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, x, y = match.groups()
                    locations[name.replace("\\", "")] = (int(x), int(y))
    if not locations:
        sys.exit(f"patch netlist: no placed component in {path}")
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--late", required=False, help="synthesized netlist of the late revision")
    parser.add_argument("--logic", required=False, help="folder of the synthesized patch modules")
    parser.add_argument("--out", required=False)
    parser.add_argument("--report", required=False)
    parser.add_argument("--chains", required=False, help="chain report to write")
    parser.add_argument("--def", dest="def_file", required=False, help="routed base layout, for the places of registers")
    parser.add_argument("--liberty", nargs="+", required=False, help="cell libraries, for the functions of gates")
    args = parser.parse_args()

    netlist = Netlist(args.base)
    _, _, late, _ = read(args.late)
    # Synthesis names a register by its RTL name and the kind it inferred,
    # and the kind may change where the late RTL shares a register's next
    # value, so registers pair by the RTL name alone.
    def rtl_name(name):
        return name.split("$", 1)[0]

    # The base's spare flops are no registers of the design.
    late_registers = {name for name, (cell, *_) in late.items() if cell.startswith("DFF")}
    base_registers = {rtl_name(name) for name, (cell, *_) in netlist.instances.items()
                      if cell.startswith("SDF") and not name.startswith(SPARE)}
    new_names = sorted(name for name in late_registers if rtl_name(name) not in base_registers)
    gone = sorted(base_registers - {rtl_name(name) for name in late_registers})
    if gone:
        sys.exit(f"patch netlist: the late revision drops registers {gone[:5]}")

    def late_name(pattern):
        found = [name for name in new_names if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"patch netlist: {len(found)} new registers match {pattern}")
        return found[0]

    chains = {number: trace_chain(number, netlist.instances, netlist.drivers)[0] for number in range(CHAINS)}
    chain_of = {flop: number for number, flops in chains.items() for flop in flops}
    report = []
    flops = {}

    def ungated_clock(net):
        """The clock net above the last clock gate between net and the tree's root."""
        found = net
        while net in netlist.drivers:
            cell, pins = netlist.instances[netlist.drivers[net][0]][:2]
            if cell.startswith("ICG"):
                net = pins["CLK"]
                found = net
            elif cell.startswith("BUF"):
                net = pins["A"]
            else:
                break
        return found

    def gate_enable(net):
        """The enable of the clock gate above a gated clock net."""
        while net in netlist.drivers:
            cell, pins = netlist.instances[netlist.drivers[net][0]][:2]
            if cell.startswith("ICG"):
                return pins["ENA"]
            if not cell.startswith("BUF"):
                break
            net = pins["A"]
        sys.exit(f"patch netlist: no clock gate drives {net}")

    def clock_root(net):
        while net in netlist.drivers:
            cell, pins = netlist.instances[netlist.drivers[net][0]][:2]
            if not (cell.startswith("ICG") or cell.startswith("BUF")):
                break
            net = pins["CLK"] if cell.startswith("ICG") else pins["A"]
        return net

    # Free leaves: tree nets without a gate above them that clock registers
    free_leaves = defaultdict(list)
    for register, (cell, pins, *_) in netlist.instances.items():
        net = pins.get("CLK")
        if not cell.startswith("SDF") or net is None or net not in netlist.drivers:
            continue
        if ungated_clock(net) == net and netlist.instances[netlist.drivers[net][0]][0].startswith("BUF"):
            free_leaves[net].append(register)
    leaf_limit = max(len(registers) for registers in free_leaves.values())
    locations = read_locations(args.def_file) if args.def_file else {}

    def nearest_leaf(sibling):
        """The free leaf of the sibling's clock whose registers lie nearest, below the largest leaf's load."""
        if sibling not in locations:
            sys.exit(f"patch netlist: {sibling} has no place in the base layout")
        x, y = locations[sibling]
        root = clock_root(netlist.net(sibling, "CLK"))
        best = None
        for net, registers in free_leaves.items():
            if len(registers) >= leaf_limit or clock_root(net) != root:
                continue
            points = [locations[register] for register in registers if register in locations]
            if not points:
                continue
            centre_x = sum(point[0] for point in points) / len(points)
            centre_y = sum(point[1] for point in points) / len(points)
            distance = abs(centre_x - x) + abs(centre_y - y)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            sys.exit(f"patch netlist: no free leaf of {root} has room for a register beside {sibling}")
        free_leaves[best[1]].append(sibling)
        return best[1]

    def add_flop(name, sibling, d_net, qn=None, drive=None, clock=None):
        """A new scan flop beside its sibling: its clock, scan enable and chain place."""
        cell, pins = netlist.register(sibling)[:2]
        clock = clock or pins["CLK"]
        if drive:
            cell = re.sub(r"x\d+_", f"x{drive}_", cell)
        qn = qn or netlist.new_net("q")
        number = chain_of[sibling]
        order = chains[number]
        position = order.index(sibling)
        following = order[position + 1] if position + 1 < len(order) else sibling
        scan_in = netlist.net(following, "SI")
        # Behind the last flop of a chain, the new one goes ahead of it.
        netlist.connect(following, "SI", qn)
        order.insert(order.index(following), name)
        chain_of[name] = number
        netlist.add(cell, name, {"CLK": clock, "D": d_net, "SE": pins["SE"], "SI": scan_in, "QN": qn})
        flops[name] = qn
        report.append(f"new {name} beside {sibling} clock {clock} chain {number}")
        return qn

    counts = {}
    inverted = {}

    # ------------------------------------------------------------------
    # Configuration fields: RUN_SCALE and its copies
    # ------------------------------------------------------------------

    def field(group, bit):
        return late_name(re.escape(f"{group}[{bit}]") + r"\$.*")

    def sibling_of(group, bit, kind):
        candidates = [name for name in netlist.registers(re.escape(group) + r"\[(\d+)\]\$.*")
                      if name.endswith(kind) and name not in netlist.added]
        if not candidates:
            sys.exit(f"patch netlist: no base register of {group} is of kind {kind}")
        candidates.sort(key=lambda name: -int(re.search(r"\[(\d+)\]\$", name).group(1)))
        return candidates[(bit - SCALE_BITS[0]) % len(candidates)]

    # The q nets of every new field come first, so that each copy can name the
    # fields it reads.
    for group in CONFIG_GROUPS:
        for bit in SCALE_BITS:
            flops[field(group, bit)] = netlist.new_net("q")
    for bit in range(4):
        flops[late_name(re.escape(f"u_run_former.run_scale[{bit}]") + r"\$.*")] = netlist.new_net("q")

    def config_leaf_map(bit):
        """Inverted outputs of the same field's base registers, moved to bit."""
        leaf = {}
        for group in CONFIG_GROUPS:
            for name in netlist.registers(re.escape(group) + r"\[\d+\]\$.*"):
                leaf[netlist.net(name, "QN")] = flops[field(group, bit)]
        return leaf

    def seat(name, sibling, d_net, drive=None, clock=None):
        return add_flop(name, sibling, d_net, flops[name], drive, clock=clock)

    # Each copy stage loads like its neighbours, so its D logic is the
    # exclusive cone of a base bit of the same stage and kind.
    for group in CONFIG_GROUPS[1:]:
        cells = 0
        for bit in SCALE_BITS:
            name = field(group, bit)
            kind = re.search(r"(\$.*)$", name).group(1)
            sibling = sibling_of(group, bit, kind)
            leaf = config_leaf_map(bit)
            d_net, size, leaves = clone_cone(netlist, sibling, flops[name], leaf, "cfg", inverted)
            cells += size
            seat(name, sibling, d_net)
        counts[group] = cells

    for bit in range(4):
        name = late_name(re.escape(f"u_run_former.run_scale[{bit}]") + r"\$.*")
        sibling = netlist.registers(re.escape(f"u_run_former.run_break[{bit}]") + r"\$.*")[0]
        d_net, size, leaves = clone_cone(netlist, sibling, flops[name], config_leaf_map(SCALE_BITS[bit]), "scale", inverted)
        counts["u_run_former.run_scale"] = counts.get("u_run_former.run_scale", 0) + size
        seat(name, sibling, d_net)

    # ------------------------------------------------------------------
    # RUN_SCALE write and read
    # ------------------------------------------------------------------

    ports = {}
    for bit in range(10):
        ports[f"addr_n[{bit}]"] = netlist.net(netlist.registers(re.escape(f"u_ahb_regs.addr_q[{bit}]") + r"\$.*")[0], "QN")
    ports["write_pending_n"] = netlist.net(netlist.registers(r"u_ahb_regs\.write_pending\$.*")[0], "QN")
    ports["hresetn"] = netlist.input_net("hresetn")
    scale_d = []
    for bit in range(4):
        name = field("u_ahb_regs.config_q", SCALE_BITS[bit])
        ports[f"hwdata[{bit}]"] = netlist.input_net(f"ahb_hwdata[{bit}]")
        ports[f"scale_n[{bit}]"] = flops[name]
        scale_d.append(netlist.new_net("d"))
        ports[f"scale_next[{bit}]"] = scale_d[-1]
        # The read data port takes the module's output; its old driver
        # feeds the module.
        port = f"ahb_hrdata[{bit}]"
        driver, pin = netlist.drivers[port]
        base_data = netlist.new_net("hrdata")
        netlist.instances[driver][1][pin] = base_data
        netlist.drivers[base_data] = (driver, pin)
        del netlist.drivers[port]
        netlist.changed.add(driver)
        ports[f"hrdata_base[{bit}]"] = base_data
        ports[f"hrdata[{bit}]"] = port
    counts["pcs_eco_regs"] = place_module(netlist, Path(args.logic) / "pcs_eco_regs.v", ports, "regs")
    for bit in range(4):
        name = field("u_ahb_regs.config_q", SCALE_BITS[bit])
        sibling = sibling_of("u_ahb_regs.config_q", SCALE_BITS[bit], re.search(r"(\$.*)$", name).group(1))
        # RUN_SCALE drives the commit copy in the crossing, the read mux and
        # the next chain flop, all far from the register file's rows, and a
        # flop of the siblings' size left 530 ps of slew on that net. Its
        # next state holds the register itself, and the siblings' clock gate
        # opens only for writes to their own word, so it takes the nearest
        # free leaf. On the net above that gate it led the gated flop after
        # it in its chain, which took 16 hold buffers.
        seat(name, sibling, scale_d[bit], drive=4, clock=nearest_leaf(sibling))

    # ------------------------------------------------------------------
    # Scaled range beside class_range
    # ------------------------------------------------------------------

    # class_scaled loads at every edge, but class_range sits behind a clock
    # gate, so its D input carries only the new range. The shifter rebuilds
    # the next range from that input, class_range's output and the gate's
    # enable, and each class_scaled flop takes the nearest free leaf of the
    # clock tree, which the tree balances with the gated registers.
    ports = {}
    ranges = [netlist.registers(re.escape(f"u_run_former.class_range[{bit}]") + r"\$.*")[0] for bit in range(16)]
    for bit, register in enumerate(ranges):
        ports[f"range_new[{bit}]"] = netlist.net(register, "D")
        ports[f"range_held_n[{bit}]"] = netlist.net(register, "QN")
        ports[f"range_load[{bit}]"] = gate_enable(netlist.net(register, "CLK"))
    for bit in range(4):
        name = late_name(re.escape(f"u_run_former.run_scale[{bit}]") + r"\$.*")
        ports[f"scale_n[{bit}]"] = netlist.net(name, "QN")
    scaled_d = [netlist.new_net("d") for _ in range(16)]
    for bit in range(16):
        ports[f"scaled_next[{bit}]"] = scaled_d[bit]
    counts["pcs_eco_shift"] = place_module(netlist, Path(args.logic) / "pcs_eco_shift.v", ports, "shift")
    # The scaled range takes one run of its chain behind class_range[0], so
    # that only its last flop leads a gated flop in scan shift. Beside each
    # class_range bit, every one of them did, and took a hold buffer.
    scaled_qn = []
    previous = ranges[0]
    for bit in range(16):
        name = late_name(re.escape(f"u_run_former.class_scaled[{bit}]") + r"\$.*")
        scaled_qn.append(add_flop(name, previous, scaled_d[bit], clock=nearest_leaf(ranges[bit])))
        previous = name

    # ------------------------------------------------------------------
    # Three-term window
    # ------------------------------------------------------------------

    # The base window has two ripple chains of full adders, R + T0 for the
    # high bound and ~R + T0 for the low one (R - T0 = ~(~R + T0)). Bit i of
    # each chain reads R and T0 in one polarity, which alternates from bit to
    # bit, because a full adder's carry leaves inverted. The late bounds are
    # R + T0 + S and ~R + T0 + S, with S the scaled range. Each base adder
    # keeps its place and its R and T0 inputs, takes bit i of S on its carry
    # input and so compresses the three terms to a sum and a carry bit. A new
    # chain of SLVT adders beside it then adds the sum and carry vectors as
    # the base chain added R and T0, and drives the base chain's outputs. The
    # sum of the low side's compressor is the high chain's sum in the
    # polarity that the high chain wants, and the reverse, so no inverter is
    # needed between them. Each chain's carry out is joined by the carry
    # vector's bit 16 for the clamp.
    functions = read_functions(args.liberty)
    cells = len(netlist.added)
    window, polarity, slices, bit0 = window_chains(netlist, functions, inverted)
    sides = ("high", "low")
    other = {"high": "low", "low": "high"}
    if not polarity[1] or not polarity[15]:
        sys.exit("patch netlist: the window reads bit 1 or bit 15 inverted, which the patch does not cover")

    scaled = [true_net(netlist, scaled_qn[bit], inverted) if polarity[bit] else scaled_qn[bit]
              for bit in range(16)]

    def drive(name, pin, net):
        pins = netlist.instances[name][1]
        old = pins.get(pin)
        if old is not None and netlist.drivers.get(old) == (name, pin):
            del netlist.drivers[old]
        pins[pin] = net
        netlist.drivers[net] = (name, pin)
        netlist.changed.add(name)

    # Compressors: bit 0 is new, bits 1 to 15 are the base adders
    sums = {}
    carries = {}
    outputs = {}
    for side in sides:
        x_net, r_net = slices[side][0]["terms"]
        sums[side, 0] = netlist.new_net(f"window_sum_{side}")
        carries[side, 1] = netlist.new_net(f"window_carry_{side}")
        netlist.add(f"FAx1_ASAP7_75t_{WINDOW_VT}", f"eco_window_{side}_0",
                    {"A": x_net, "B": r_net, "CI": scaled[0], "SN": sums[side, 0], "CON": carries[side, 1]})
        for bit in range(1, 16):
            entry = slices[side][bit]
            adder = entry["adder"]
            pins = netlist.instances[adder][1]
            chain_pin = dict(entry["chain_pins"])[adder]
            outputs[side, bit] = (pins["SN"], pins.get("CON"))
            netlist.connect(adder, chain_pin, scaled[bit])
            sums[side, bit] = netlist.new_net(f"window_sum_{side}")
            carries[side, bit + 1] = netlist.new_net(f"window_carry_{side}")
            drive(adder, "SN", sums[side, bit])
            drive(adder, "CON", carries[side, bit + 1])

    # Bit 0: synthesis may build its sum into other gates of the bounds, so
    # the window's own gates read R[0] as the three-term sum bit
    # u = R[0] ^ T0[0] ^ S[0] and T0[0] as zero. They then give bit 0 of both
    # bounds, since the low bound reads R[0] inverted, and carry nothing into
    # bit 1, whose chain pins now take S. The compressors' sums are u and its
    # complement, as their three inputs share a polarity on the high side and
    # differ in R on the low side.
    u_true = sums["low", 0] if polarity[0] else sums["high", 0]
    u_complement = sums["high", 0] if polarity[0] else sums["low", 0]
    constants = {}

    def constant(value):
        if value not in constants:
            constants[value] = netlist.new_net(f"window_{int(value)}")
            cell, pin = ("TIEHIx1_ASAP7_75t_R", "H") if value else ("TIELOx1_ASAP7_75t_R", "L")
            netlist.add(cell, f"eco_window_tie_{int(value)}", {pin: constants[value]})
        return constants[value]

    bit0_sources = {bit0["range"]: "range", bit0["break"]: "break"}
    for name in sorted(window):
        cell, pins = netlist.instances[name][:2]
        if cell.startswith(("BUF", "HB", "INV")) or name in netlist.added:
            continue
        for pin, net in list(pins.items()):
            if pin in OUTPUT_PINS:
                continue
            term, true_value = read_term(netlist, net, bit0_sources)
            if term == "range":
                netlist.connect(name, pin, u_true if true_value else u_complement)
            elif term == "break":
                netlist.connect(name, pin, constant(not true_value))

    # New chains, which drive the base chains' sum and carry nets
    zero = netlist.new_net("window_zero")
    netlist.add("TIELOx1_ASAP7_75t_R", "eco_window_zero", {"L": zero})
    carry_out_n = {}
    for side in sides:
        chain_in = zero
        for bit in range(1, 16):
            sum_net, carry_net = outputs[side, bit]
            if bit == 15:
                carry_out_n[side] = netlist.new_net(f"window_out_{side}")
                carry_net = carry_out_n[side]
            netlist.add(f"FAx1_ASAP7_75t_{WINDOW_VT}", f"eco_window_chain_{side}_{bit}",
                        {"A": sums[other[side], bit], "B": carries[side, bit], "CI": chain_in,
                         "SN": sum_net, "CON": carry_net})
            chain_in = carry_net

    # Clamp: a bound saturates when its chain carries out or its carry vector
    # has bit 16. The base took the carry out from the top adder (inverted)
    # and from majority gates (true), and some of its loads through
    # inverters, which are absorbed here.
    clamp_cells = 0
    for side in sides:
        top = slices[side][15]
        clamp = netlist.new_net(f"window_clamp_{side}")
        clamp_n = netlist.new_net(f"window_clamp_n_{side}")
        moves = [(net, true_value) for net, true_value in top["carry_nets"]]
        old_out_n = outputs[side, 15][1]
        if old_out_n is not None:
            moves.append((old_out_n, False))
        while moves:
            net, true_value = moves.pop()
            for load, pin in list(netlist.loads.get(net, [])):
                cell, pins = netlist.instances[load][:2]
                if cell.startswith(("INV", "BUF")) and load in window and load not in netlist.added:
                    moves.append((pins["Y"], true_value != cell.startswith("INV")))
                    continue
                netlist.connect(load, pin, clamp if true_value else clamp_n)
        if netlist.loads[clamp]:
            netlist.add(f"NAND2x2_ASAP7_75t_{WINDOW_VT}", f"eco_window_clamp_{side}",
                        {"A": carry_out_n[side], "B": carries[side, 16], "Y": clamp})
            clamp_cells += 1
        if netlist.loads[clamp_n]:
            netlist.add(f"AND2x4_ASAP7_75t_{WINDOW_VT}", f"eco_window_clamp_n_{side}",
                        {"A": carry_out_n[side], "B": carries[side, 16], "Y": clamp_n})
            clamp_cells += 1

    # Base gates left without loads go: bit 0's gates, the majority gates of
    # the carry out and the inverters behind them.
    removed = sweep(netlist, window)
    counts["window"] = len(netlist.added) - cells
    report.append(f"window: 30 base adders as compressors, 32 new adders, {clamp_cells} clamp gates, "
                  f"base gates removed {len(removed)}")

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    leftover = [name for name in flops if name not in netlist.instances]
    if leftover:
        sys.exit(f"patch netlist: new registers without a flop {leftover}")
    missing = sorted(set(new_names) - set(netlist.added))
    if missing:
        sys.exit(f"patch netlist: the late revision's registers {missing} are not added")

    Path(args.out).write_text(netlist.text("the routed base netlist and eco/logic"))

    flop_count = sum(1 for name in netlist.added if name in late_registers)
    lines = [f"cells added {len(netlist.added)}, of them registers {flop_count}",
             f"base gates with a changed input {len(netlist.changed)}"]
    lines += [f"logic {group} {count}" for group, count in counts.items()]
    lines += [f"removed {name}" for name, _ in netlist.removed]
    lines += report
    for number, order in chains.items():
        clock = "hclk" if number >= 14 else "core_clk"
        lines.append(f"chain {number} {clock} {len(order)}")
    Path(args.report).write_text("\n".join(lines) + "\n")

    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    traced = {number: trace_chain(number, netlist.instances, netlist.drivers)[0] for number in range(CHAINS)}
    with open(args.chains, "w") as out:
        for number, order in traced.items():
            if order != chains[number]:
                sys.exit(f"patch netlist: chain {number} traces otherwise than it was built")
            clock = "hclk" if number >= 14 else "core_clk"
            out.write(f"{number} {clock} {len(order)} {escaped(order[0])} {escaped(order[-1])}\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
