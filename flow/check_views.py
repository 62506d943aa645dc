#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Ports, arcs and corner order of the hand-off views
# ============================================================================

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

# ============================================================================
# Main
# ============================================================================

def main():
    folder, top, corners = Path(sys.argv[1]), sys.argv[2], sys.argv[3:]
    files = [folder / f"{top}{suffix}" for suffix in (".lef", ".sdc", ".v", ".spef", ".gds")]
    files += [folder / f"{top}_{corner}.lib" for corner in corners]
    for path in files:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if failures:
        return

    ports, used = read_netlist(folder / f"{top}.v")
    unread = {name for name, direction in ports.items() if direction == "input" and name not in used}
    print(f"views: netlist {len(ports)} ports, unread inputs {' '.join(sorted(unread)) or 'none'}")

    check_lef(folder / f"{top}.lef", ports)

    sdc = (folder / f"{top}.sdc").read_text()
    for clock in CLOCK_PORTS:
        if not re.search(rf"create_clock -name {clock} ", sdc):
            fail(f"SDC has no clock {clock}")

    figures = {}
    for corner in corners:
        found = check_liberty(corner, folder / f"{top}_{corner}.lib", ports, unread)
        if found:
            figures[corner] = found

    # Every delay grows from the fast to the slow corner.
    ranked = [corner for corner in CORNER_ORDER if corner in figures]
    for faster, slower in zip(ranked, ranked[1:]):
        for key in ("output", "tree"):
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
