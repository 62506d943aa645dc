#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Ports, constraints, arcs and corners of the hand-off views
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ============================================================================
# Port classes
# ============================================================================

PORT_CLOCKS = [
    (r"^(pts_|lbl_|dsc_)", "core_clk"),
    (r"^(ahb_|irq$|hresetn$)", "hclk"),
]
CLOCK_PORTS = {"core_clk", "hclk"}

# Held constant or false in the functional mode, so the model has no arcs
# on them. core_rst_n is bounded by a maximum delay and has no hold check.
NO_ARCS = re.compile(r"^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode)$")
SETUP_ONLY = {"core_rst_n"}

CORNER_ORDER = ["ff", "tt", "ss"]
PROBE_OUTPUT = "lbl_tvalid"

# Periods (ps) and the value of scan_en and test_mode in each mode
MODES = {
    "func":  {"core_clk": 1176.0,  "hclk": 2500.0,  "case": "0"},
    "shift": {"core_clk": 10000.0, "hclk": 10000.0, "case": "1"},
}

# Budget outside the block (ps) by port class. The scan ports carry a
# budget in both modes and are false paths outside shift.
PORT_BUDGETS = [
    (r"^(pts_)", 470.0),
    (r"^(lbl_|dsc_)", 530.0),
    (r"^(ahb_|irq$|hresetn$)", 1250.0),
    (r"^(scan_in|scan_out)\[", 2000.0),
]
NO_DELAY = {"core_clk", "hclk", "core_rst_n", "scan_en", "test_mode"}

# The reference register is the one nearest the mean arrival of some
# thousands of registers, so with the parasitics read it lies well within
# this gap. Registers chosen before the parasitics were read lay 0.7 ps
# (hclk) and 2.1 ps (core_clk) away at SS.
REFERENCE_GAP_MOST = 0.5

failures = []

def fail(text):
    failures.append(text)

def port_clock(name):
    for pattern, clock in PORT_CLOCKS:
        if re.search(pattern, name):
            return clock
    return None

# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    text = path.read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if msb == "":
            ports[name] = direction
            continue
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            ports[f"{name}[{bit}]"] = direction
    used = set(re.findall(r"\.\w+\(([^()]+?)\)", text))
    return ports, used

# ============================================================================
# Liberty
# ============================================================================

def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    at = 0
    while at < len(text):
        match = token.match(text, at)
        if not match:
            if text[at:].strip() == "":
                break
            raise ValueError(f"{path}: cannot parse at offset {at}: {text[at:at + 60]!r}")
        at = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1]["attrs"][match.group(5)] = match.group(6).strip()
        else:
            stack.pop()
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root

def walk(group, kind):
    for child in group["groups"]:
        if child["kind"] == kind:
            yield child
        yield from walk(child, kind)

def first_value(table):
    values = table["attrs"].get("values", "")
    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)
    if not numbers:
        raise ValueError(f"table {table['kind']} has no values")
    return float(numbers[0])

def delay(arc, pick):
    return pick(first_value(table) for table in arc["groups"] if table["kind"] in ("cell_rise", "cell_fall"))

def check_liberty(corner, path, ports, unread):
    library = parse_liberty(path)
    cells = list(walk(library, "cell"))
    if len(cells) != 1:
        fail(f"{corner}: {len(cells)} cells in {path.name}")
        return None
    pins = {}
    for pin in walk(cells[0], "pin"):
        pins[pin["name"]] = pin
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing or extra:
        fail(f"{corner}: Liberty pins differ from the ports, missing {missing[:6]}, extra {extra[:6]}")

    counts = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0}
    for name, pin in pins.items():
        arcs = [(arc["attrs"].get("related_pin", ""), arc["attrs"].get("timing_type", "")) for arc in walk(pin, "timing")]
        for related, kind in arcs:
            if kind in counts:
                counts[kind] += 1
        clock = port_clock(name)
        direction = pin["attrs"].get("direction", ports.get(name))
        if name in CLOCK_PORTS:
            if pin["attrs"].get("clock") != "true":
                fail(f"{corner}: {name} is not marked as a clock")
            continue
        if NO_ARCS.match(name) or name in unread:
            continue
        if name in SETUP_ONLY:
            expected = {("core_clk", "setup_rising")}
        elif direction == "input":
            expected = {(clock, "setup_rising"), (clock, "hold_rising")}
        else:
            expected = {(clock, "rising_edge")}
        if not expected <= set(arcs):
            fail(f"{corner}: {name} lacks {sorted(expected - set(arcs))}")

    figures = {}
    probe = [arc for arc in walk(pins.get(PROBE_OUTPUT, {"groups": []}), "timing")
             if arc["attrs"].get("related_pin") == "core_clk" and arc["attrs"].get("timing_type") == "rising_edge"]
    early = [delay(arc, min) for arc in probe if "sdf_cond" in arc["attrs"]]
    late = [delay(arc, max) for arc in probe if "sdf_cond" not in arc["attrs"]]
    if not early or not late:
        fail(f"{corner}: {PROBE_OUTPUT} has no early and late clock-to-output arcs")
    else:
        figures["output"] = (min(early), max(late))

    tree = {}
    for arc in walk(pins.get("core_clk", {"groups": []}), "timing"):
        kind = arc["attrs"].get("timing_type", "")
        if kind == "min_clock_tree_path":
            tree["early"] = delay(arc, min)
        elif kind == "max_clock_tree_path":
            tree["late"] = delay(arc, max)
    if len(tree) != 2:
        fail(f"{corner}: core_clk has no clock tree path delays")
    else:
        figures["tree"] = (tree["early"], tree["late"])

    print(f"views: {corner} {len(pins)} pins, {counts['setup_rising']} setup, {counts['hold_rising']} hold, "
          f"{counts['rising_edge']} clock-to-output arcs")
    if "output" in figures:
        print(f"views: {corner} {PROBE_OUTPUT} clock-to-output {figures['output'][0]:.1f} to {figures['output'][1]:.1f} ps")
    if "tree" in figures:
        print(f"views: {corner} core_clk insertion {figures['tree'][0]:.1f} to {figures['tree'][1]:.1f} ps")
    return figures

# ============================================================================
# Abstract
# ============================================================================

def check_lef(path, ports):
    text = path.read_text()
    pins = dict(re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", text, re.M))
    supplies = {name for name in pins if name in ("VDD", "VSS")}
    signal = set(pins) - supplies
    if signal != set(ports):
        fail(f"LEF pins differ from the ports, missing {sorted(set(ports) - signal)[:6]}, extra {sorted(signal - set(ports))[:6]}")
    if supplies != {"VDD", "VSS"}:
        fail(f"LEF supply pins are {sorted(supplies)}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        fail("LEF has no SIZE")
        return
    layers = sorted(set(re.findall(r"^\s*LAYER (M\d+) ;", text, re.M)))
    print(f"views: abstract {size.group(1)} x {size.group(2)} um, {len(signal)} signal pins, layers {' '.join(layers)}")
    if any(int(layer[1:]) > 7 for layer in layers):
        fail(f"LEF uses a layer above M7: {layers}")

def lef_shapes(path):
    shapes = {}
    pin = layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, layer = words[1], None
            shapes[pin] = [None]
        elif pin and words[0] == "DIRECTION":
            shapes[pin][0] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes[pin].append((layer, *words[1:5]))
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", path.read_text())
    return (size.groups() if size else None), {name: (entry[0], sorted(entry[1:])) for name, entry in shapes.items()}

# The late revision keeps the pins, supply and outline of the base, so its
# abstract must hold the same pin shapes.
def compare_lef(path, base_path):
    size, pins = lef_shapes(path)
    base_size, base_pins = lef_shapes(base_path)
    names = sorted(set(pins) | set(base_pins))
    differ = [name for name in names if pins.get(name) != base_pins.get(name)]
    print(f"views: abstract against {base_path}, {len(names)} pins compared, {len(differ)} differ, "
          f"outline {'the same' if size == base_size else 'different'}")
    if differ:
        fail(f"pins differ from {base_path}: {differ[:6]}")
    if size != base_size:
        fail(f"outline {size} differs from {base_size} in {base_path}")

# ============================================================================
# Constraints
# ============================================================================

def port_budget(name):
    for pattern, budget in PORT_BUDGETS:
        if re.search(pattern, name):
            return budget
    return None

def check_sdc(mode, path, ports):
    text = path.read_text()
    expected = MODES[mode]
    joined = text.replace("\\\n", " ")

    for clock in CLOCK_PORTS:
        found = re.search(rf"create_clock -name {clock} -period ([\d.]+)", joined)
        if not found:
            fail(f"{mode}: SDC has no clock {clock}")
        elif float(found.group(1)) != expected[clock]:
            fail(f"{mode}: {clock} period {found.group(1)} ps, expected {expected[clock]}")

    for port in ("scan_en", "test_mode"):
        found = re.search(rf"set_case_analysis (\S+) \[get_ports \{{{port}\}}\]", joined)
        if not found or found.group(1) != expected["case"]:
            fail(f"{mode}: {port} is not held at {expected['case']}")

    delays = {}
    references = {}
    for kind, value, clock, bound, pin, port in re.findall(
            r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay"
            r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]", joined, re.M):
        delays[(port, bound)] = float(value)
        if not pin:
            fail(f"{mode}: {kind} delay of {port} has no reference register")
        else:
            references.setdefault(clock, set()).add(pin)
    timed = {name for name in ports if name not in NO_DELAY}
    for name in sorted(timed):
        budget = port_budget(name)
        if (name, "max") not in delays or (name, "min") not in delays:
            fail(f"{mode}: {name} lacks a max or min port delay")
        elif delays[(name, "max")] != budget or delays[(name, "min")] != 0.0:
            fail(f"{mode}: {name} has {delays[(name, 'max')]} and {delays[(name, 'min')]} ps, expected {budget} and 0")
    untimed = sorted({port for port, bound in delays} - timed)
    if untimed:
        fail(f"{mode}: port delays on {untimed[:6]}")

    scan_false = re.findall(r"set_false_path\s+-(from|to) \[list \[get_ports \{(scan_in|scan_out)\[", joined)
    if mode == "func" and sorted(scan_false) != [("from", "scan_in"), ("to", "scan_out")]:
        fail(f"{mode}: scan ports are not false paths")
    if mode != "func" and scan_false:
        fail(f"{mode}: scan ports are false paths")

    notes = re.findall(r"^# reference (\w+) (\S+) arrival (-?[\d.]+) ps, register mean (-?[\d.]+) ps, corner (\w+)$",
                       text, re.M)
    noted = {clock for clock, *rest in notes}
    for clock in sorted(set(references) - noted):
        fail(f"{mode}: no reference note for {clock}")
    for clock, pin, arrival, mean, corner in notes:
        gap = float(arrival) - float(mean)
        print(f"views: {mode} {clock} reference {pin} at {float(arrival):.2f} ps, register mean {float(mean):.2f} ps "
              f"at {corner}, gap {gap:+.2f} ps")
        if references.get(clock, set()) != {pin}:
            fail(f"{mode}: {clock} port delays name {sorted(references.get(clock, set()))[:3]}, the note {pin}")
        if abs(gap) > REFERENCE_GAP_MOST:
            fail(f"{mode}: {clock} reference register is {gap:+.2f} ps from the register mean, "
                 f"more than {REFERENCE_GAP_MOST} ps")
    print(f"views: {mode} constraints core_clk {expected['core_clk']:.0f} ps, hclk {expected['hclk']:.0f} ps, "
          f"{len(delays)} port delays on {len({port for port, bound in delays})} ports")

# ============================================================================
# Register arrival
# ============================================================================

def register_means(folder, corner):
    log = folder / "logs" / f"timing_{corner}.log"
    means = dict(re.findall(rf"^views: {corner} (\w+) register mean (-?[\d.]+) ps$", log.read_text(), re.M))
    for clock in sorted(CLOCK_PORTS):
        if clock not in means:
            fail(f"{corner}: {log} gives no register mean of {clock}")
        else:
            print(f"views: {corner} {clock} register mean {float(means[clock]):.1f} ps")
    return {clock: float(value) for clock, value in means.items()}

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("top")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True, choices=sorted(MODES))
    parser.add_argument("--base-lef", type=Path)
    args = parser.parse_args()
    folder, top = args.folder, args.top

    files = [folder / f"{top}{suffix}" for suffix in (".lef", ".v", ".spef", ".gds")]
    files += [folder / f"{top}_{mode}.sdc" for mode in args.modes]
    files += [folder / f"{top}_{corner}.lib" for corner in args.corners]
    if args.base_lef:
        files.append(args.base_lef)
    for path in files:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if failures:
        return

    ports, used = read_netlist(folder / f"{top}.v")
    unread = {name for name, direction in ports.items() if direction == "input" and name not in used}
    print(f"views: netlist {len(ports)} ports, unread inputs {' '.join(sorted(unread)) or 'none'}")

    check_lef(folder / f"{top}.lef", ports)
    if args.base_lef:
        compare_lef(folder / f"{top}.lef", args.base_lef)

    for mode in args.modes:
        check_sdc(mode, folder / f"{top}_{mode}.sdc", ports)

    figures = {}
    for corner in args.corners:
        found = check_liberty(corner, folder / f"{top}_{corner}.lib", ports, unread)
        means = register_means(folder, corner)
        if found:
            if "core_clk" in means:
                found["mean"] = (means["core_clk"], means["core_clk"])
            figures[corner] = found

    # Every delay grows from the fast to the slow corner.
    ranked = [corner for corner in CORNER_ORDER if corner in figures]
    for faster, slower in zip(ranked, ranked[1:]):
        for key in ("output", "tree", "mean"):
            if key in figures[faster] and key in figures[slower]:
                if not figures[faster][key][1] < figures[slower][key][1]:
                    fail(f"{key} delay at {faster} ({figures[faster][key][1]:.1f} ps) is not below {slower} "
                         f"({figures[slower][key][1]:.1f} ps)")

try:
    main()
except (OSError, ValueError) as error:
    fail(str(error))

for failure in failures:
    print(f"VIEWS FAIL {failure}")
if failures:
    sys.exit(1)
print("VIEWS PASS")
