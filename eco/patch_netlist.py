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

# The window's own buffers on run_break stay in the late layout: with them
# taken out, the threshold had to drive the window's far gates itself, and
# setup at SS fell from -89 to -166 ps.
PASS_BUFFERS = False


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
    inverter. Returns the net that drives the copy's D input."""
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
    if d_net not in renamed:
        sys.exit(f"patch netlist: the D input of {sibling} is driven by no gate of its own")
    return renamed[d_net], len(exclusive), leaves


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


def window_leaves(netlist):
    """Window gates that read each run_break bit, with the inversions between.

    Buffers and inverters that serve only the window are passed through, and
    are returned apart, since the threshold takes their place."""
    ends = [netlist.net(name, "D") for name in
            netlist.registers(r"u_run_former\.state_(low|high)\[\d+\]\$.*")]
    window = netlist.fan_in(ends)
    leaves = []
    passed = []
    for bit in range(16):
        register = netlist.registers(re.escape(f"u_run_former.run_break[{bit}]") + r"\$.*")[0]
        stack = [(netlist.net(register, "QN"), 0)]
        found = []
        while stack:
            net, parity = stack.pop()
            for load, pin in netlist.loads[net]:
                if load not in window:
                    continue
                cell, pins = netlist.instances[load][:2]
                output = pins.get("Y")
                if PASS_BUFFERS and cell.startswith(("BUF", "HB", "INV")) and output \
                        and all(other in window for other, _ in netlist.loads[output]):
                    passed.append(load)
                    stack.append((output, parity ^ cell.startswith("INV")))
                else:
                    found.append((load, pin, parity))
        if not found or len({parity for _, _, parity in found}) != 1:
            sys.exit(f"patch netlist: the window reads run_break[{bit}] in {len(found)} gates of mixed polarity")
        leaves.append(found)
    return window, leaves, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--late", required=False, help="synthesized netlist of the late revision")
    parser.add_argument("--logic", required=False, help="folder of the synthesized patch modules")
    parser.add_argument("--out", required=False)
    parser.add_argument("--report", required=False)
    parser.add_argument("--chains", required=False, help="chain report to write")
    parser.add_argument("--polarity", action="store_true",
                        help="print only the threshold bits that the window reads true")
    parser.add_argument("--liberty", nargs="+", required=False, help="cell libraries, for the functions of gates")
    args = parser.parse_args()

    netlist = Netlist(args.base)
    if args.polarity:
        _, leaves, _ = window_leaves(netlist)
        mask = sum(1 << bit for bit, found in enumerate(leaves) if found[0][2] == 1)
        print(f"TRUE_BITS=16'h{mask:04X}")
        return
    _, _, late, _ = read(args.late)
    # Synthesis names a register by its RTL name and the kind it inferred,
    # and the kind may change where the late RTL shares a register's next
    # value, so registers pair by the RTL name alone.
    def rtl_name(name):
        return name.split("$", 1)[0]

    late_registers = {name for name, (cell, *_) in late.items() if cell.startswith("DFF")}
    base_registers = {rtl_name(name) for name, (cell, *_) in netlist.instances.items() if cell.startswith("SDF")}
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

    def add_flop(name, sibling, d_net, qn=None):
        """A new scan flop beside its sibling: its clock, scan enable and chain place."""
        cell, pins = netlist.register(sibling)[:2]
        qn = qn or netlist.new_net("q")
        number = chain_of[sibling]
        order = chains[number]
        position = order.index(sibling)
        if position + 1 < len(order):
            following = order[position + 1]
            scan_in = netlist.net(following, "SI")
            netlist.connect(following, "SI", qn)
        else:
            # Last flop of its chain: the new one goes ahead of it
            following = sibling
            scan_in = netlist.net(sibling, "SI")
            netlist.connect(sibling, "SI", qn)
        order.insert(order.index(following), name)
        netlist.add(cell, name, {"CLK": pins["CLK"], "D": d_net, "SE": pins["SE"], "SI": scan_in, "QN": qn})
        flops[name] = qn
        report.append(f"new {name} beside {sibling} clock {pins['CLK']} chain {number}")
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

    def seat(name, sibling, d_net):
        return add_flop(name, sibling, d_net, flops[name])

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
        seat(name, sibling, scale_d[bit])

    # ------------------------------------------------------------------
    # Scaled range beside class_range
    # ------------------------------------------------------------------

    ports = {}
    for bit in range(16):
        ports[f"range_next[{bit}]"] = netlist.net(netlist.registers(re.escape(f"u_run_former.class_range[{bit}]") + r"\$.*")[0], "D")
    for bit in range(4):
        name = late_name(re.escape(f"u_run_former.run_scale[{bit}]") + r"\$.*")
        ports[f"scale_n[{bit}]"] = netlist.net(name, "QN")
    scaled_d = [netlist.new_net("d") for _ in range(16)]
    for bit in range(16):
        ports[f"scaled_next[{bit}]"] = scaled_d[bit]
    counts["pcs_eco_shift"] = place_module(netlist, Path(args.logic) / "pcs_eco_shift.v", ports, "shift")
    scaled_qn = []
    for bit in range(16):
        name = late_name(re.escape(f"u_run_former.class_scaled[{bit}]") + r"\$.*")
        sibling = netlist.registers(re.escape(f"u_run_former.class_range[{bit}]") + r"\$.*")[0]
        scaled_qn.append(add_flop(name, sibling, scaled_d[bit]))

    # ------------------------------------------------------------------
    # Threshold into the window
    # ------------------------------------------------------------------

    # The window's gates read run_break through buffers and inverters of
    # their own. The threshold takes the place of that tree, each bit in the
    # polarity that its gates read, and the tree's cells go.
    window, leaves, passed = window_leaves(netlist)
    ports = {}
    moved = []
    for bit in range(16):
        register = netlist.registers(re.escape(f"u_run_former.run_break[{bit}]") + r"\$.*")[0]
        ports[f"break_n[{bit}]"] = netlist.net(register, "QN")
        ports[f"scaled_n[{bit}]"] = scaled_qn[bit]
        threshold = netlist.new_net("threshold")
        ports[f"threshold[{bit}]"] = threshold
        for load, pin, parity in leaves[bit]:
            netlist.connect(load, pin, threshold)
            moved.append(f"{load}/{pin}")
    for name in reversed(passed):
        netlist.remove(name)
    carry = netlist.new_net("carry")
    ports["carry_n"] = carry
    counts["pcs_eco_sum"] = place_module(netlist, Path(args.logic) / "pcs_eco_sum.v", ports, "sum")
    report.append(f"window inputs moved to the threshold {len(moved)}, buffers of run_break removed {len(passed)}")

    # state_open loads like state_range[0], with the carry in place of
    # class_range[0].
    name = late_name(r"u_run_former\.state_open\$.*")
    sibling = netlist.registers(r"u_run_former\.state_range\[0\]\$.*")[0]
    source = netlist.net(netlist.registers(r"u_run_former\.class_range\[0\]\$.*")[0], "QN")
    open_qn = netlist.new_net("q")
    d_net, size, leaves = clone_cone(netlist, sibling, open_qn, {source: carry}, "open", inverted)
    if source not in leaves:
        sys.exit("patch netlist: the load logic of state_range[0] does not read class_range[0]")
    counts["u_run_former.state_open"] = size
    made = add_flop(name, sibling, d_net, open_qn)

    # ------------------------------------------------------------------
    # Comparators opened by state_open
    # ------------------------------------------------------------------

    # Each of the four comparators of the decision (low and high bound, two
    # rings of the read word) ends in one net whose support is its bound's
    # 16 registers and 16 bits of the read data. With the bound at its open
    # value that net is constant, and state_open forces it there.
    functions = read_functions(args.liberty)
    decide = netlist.registers(r"u_run_former\.decide_match\$.*")[0]
    cone = netlist.fan_in([netlist.net(decide, "D")])
    leaves = {}
    for side in ("low", "high"):
        for name in netlist.registers(re.escape(f"u_run_former.state_{side}[") + r"\d+\]\$.*"):
            leaves[netlist.net(name, "QN")] = side
    supports = {}

    def support(net):
        if net not in supports:
            driver = netlist.drivers.get(net)
            if net in leaves or driver is None or driver[0] not in cone:
                supports[net] = frozenset([net])
            else:
                found = frozenset()
                for pin, source in netlist.instances[driver[0]][1].items():
                    if pin not in OUTPUT_PINS:
                        found |= support(source)
                supports[net] = found
        return supports[net]

    sys.setrecursionlimit(100000)
    groups = defaultdict(list)
    for name in cone:
        for pin, net in netlist.instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            found = support(net)
            sides = {leaves[leaf] for leaf in found if leaf in leaves}
            bound = [leaf for leaf in found if leaf in leaves]
            others = [leaf for leaf in found if leaf not in leaves]
            if len(sides) == 1 and len(bound) == 16 and len(others) == 16:
                groups[found].append(net)
    if len(groups) != 4:
        sys.exit(f"patch netlist: {len(groups)} comparators found in the decision, not 4")
    forced = []
    for found, nets in groups.items():
        members = set(nets)

        def feeds_group(net):
            return any(output in members for load, _ in netlist.loads[net]
                       for pin, output in netlist.instances[load][1].items() if pin in OUTPUT_PINS)

        ends = [net for net in nets if not feeds_group(net)]
        if len(ends) != 1:
            sys.exit(f"patch netlist: a comparator ends in {len(ends)} nets")
        end = ends[0]
        side = next(leaves[leaf] for leaf in found if leaf in leaves)
        # low open is 0 (inverted outputs 1), high open is 0xFFFF (outputs 0)
        values = set()
        for trial in range(16):
            pattern = random_bits(found, trial)
            for leaf in found:
                if leaf in leaves:
                    pattern[leaf] = side == "low"
            values.add(evaluate(netlist, functions, end, pattern, cone))
        if len(values) != 1:
            sys.exit(f"patch netlist: the {side} comparator ending in {end} is not constant at its open bound")
        out = netlist.new_net(f"match_{side}")
        loads = list(netlist.loads[end])
        if values == {True}:
            netlist.add("OR2x2_ASAP7_75t_R", f"eco_open_{side}_{len(netlist.added)}",
                        {"A": end, "B": true_net(netlist, made, inverted), "Y": out})
        else:
            netlist.add("AND2x2_ASAP7_75t_R", f"eco_open_{side}_{len(netlist.added)}",
                        {"A": end, "B": made, "Y": out})
        for load, pin in loads:
            netlist.connect(load, pin, out)
        forced.append(f"{side} {end} {'or' if values == {True} else 'and'} {len(loads)}")
    counts["comparators"] = len(forced)
    report += [f"comparator {line}" for line in forced]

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
