#!/usr/bin/env python3
# ============================================================================
# scan_netlist.py
# Late revision netlist with the base layout's scan
# ============================================================================
"""Give a synthesized netlist the scan chains and clock taps of a routed one.

The layout takes a new netlist by pairing registers and the signals at their
inputs. A netlist straight from synthesis has plain flops and no chains, so
every register would change its kind. This script gives each register of the
new netlist the scan flop that the routed layout has under the same name, the
same place in the same chain and the inverters between, drives scan_out from
the last flop of each chain, and copies the macro clock taps that the layout
added. Registers that the layout lacks become SDFHx1 and join the chain of
their clock that holds the base flop whose name shares the longest prefix with
theirs, right after that flop.
"""

import argparse
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
CHAINS = 16
CHAIN_CLOCKS = {number: ("hclk" if number >= 14 else "core_clk") for number in range(CHAINS)}
NEW_FLOP = "SDFHx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def emit(net):
    return net + " " if net.startswith("\\") else net


def read(path):
    with open(path) as netlist:
        text = netlist.read()
    head, body = text.split(");", 1)
    body, tail = body.rsplit("endmodule", 1)
    statements = body.split(";")
    instances = {}
    drivers = {}
    order = []
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        name = plain(name)
        connections = {pin: net for pin, net in CONNECTION.findall(pins) if net}
        instances[name] = [cell, connections, index, match.group(2)]
        order.append(name)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return head + ");", statements, instances, drivers


def trace_chain(number, instances, drivers):
    """Flops of one chain from scan_in, each with the inverter parity ahead of it."""
    net = f"scan_out[{number}]"
    links = []
    inverters = 0
    while net != f"scan_in[{number}]":
        if net not in drivers:
            sys.exit(f"scan netlist: chain {number} breaks at net {net}")
        name, pin = drivers[net]
        cell, connections = instances[name][:2]
        if cell.startswith("SDFH") and pin == "QN":
            links.append((name, inverters % 2))
            inverters = 0
            net = connections["SI"]
        elif cell.startswith(("BUF", "HB")):
            net = connections["A"]
        elif cell.startswith("INV"):
            inverters += 1
            net = connections["A"]
        else:
            sys.exit(f"scan netlist: chain {number} runs through {name} ({cell})")
    links.reverse()
    # links[k] = (flop, parity between it and the next element towards scan_out)
    flops = [name for name, _ in links]
    after = [parity for _, parity in links]
    return flops, inverters % 2, after


def clock_of(net, instances, drivers):
    while net not in ("core_clk", "hclk"):
        if net not in drivers:
            return None
        name, _ = drivers[net]
        cell, connections = instances[name][:2]
        net = connections.get("CLK", connections.get("A"))
        if net is None:
            return None
    return net


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the late revision")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, _, base, base_drivers = read(args.base)
    head, statements, new, new_drivers = read(args.new)

    # Base chains
    chains = {}
    for number in range(CHAINS):
        flops, lead, after = trace_chain(number, base, base_drivers)
        chains[number] = {"flops": flops, "lead": lead, "after": after}

    # Flops of the new netlist and their clocks
    new_flops = [name for name, (cell, *_) in new.items() if cell.startswith("DFFHQN")]
    placed = {flop for chain in chains.values() for flop in chain["flops"]}
    gone = sorted(placed - set(new_flops))
    added = sorted(set(new_flops) - placed)
    for name in added:
        clock = clock_of(new[name][1]["CLK"], new, new_drivers)
        if clock is None:
            sys.exit(f"scan netlist: the clock of new register {name} is not traced")
        candidates = [(common_prefix(name, flop), number, position)
                      for number, chain in chains.items() if CHAIN_CLOCKS[number] == clock
                      for position, flop in enumerate(chain["flops"])]
        _, number, position = max(candidates)
        chain = chains[number]
        chain["flops"].insert(position + 1, name)
        chain["after"].insert(position + 1, 0)
    for number, chain in chains.items():
        chain["flops"] = [flop for flop in chain["flops"] if flop not in gone]

    # Scan connections of every flop
    extra = []
    new_wires = []
    scan_nets = {}
    count = 0

    def source(net, parity):
        nonlocal count
        if not parity:
            return net
        count += 1
        inverted = f"eco_scan_inverted_{count}"
        new_wires.append(inverted)
        extra.append(f"  {INVERTER} eco_scan_inverter_{count} (.A({emit(net)}), .Y({inverted}))")
        return inverted

    for number, chain in chains.items():
        previous = f"scan_in[{number}]"
        parity = chain["lead"]
        for flop, after in zip(chain["flops"], chain["after"]):
            scan_nets[flop] = source(previous, parity)
            previous = new[flop][1]["QN"]
            parity = after
        extra.append(f"  {BUFFER} eco_scan_out_{number} (.A({emit(source(previous, parity))}), "
                     f".Y(scan_out[{number}]))")

    # Macro clock taps of the layout
    base_names = set(base)
    rewired = {}
    for name, (cell, connections, *_) in base.items():
        if not cell.startswith("ICG") or name in new:
            continue
        twin = [other for other, (kind, pins, *_) in base.items()
                if kind.startswith("ICG") and other in new and pins.get("ENA") == connections.get("ENA")]
        if len(twin) != 1:
            sys.exit(f"scan netlist: clock tap {name} matches {len(twin)} gates of the netlist")
        pins = new[twin[0]][1]
        gated = f"{plain(name).replace('.', '_')}_gclk"
        new_wires.append(gated)
        extra.append(f"  {cell} {emit(base[name][3])} (.CLK({emit(pins['CLK'])}), .ENA({emit(pins['ENA'])}), "
                     f".SE({emit(pins['SE'])}), .GCLK({gated}))")
        # The tap drives macro clock pins through buffers
        frontier = [connections["GCLK"]]
        while frontier:
            net = frontier.pop()
            for other, (kind, other_pins, *_) in base.items():
                for pin, value in other_pins.items():
                    if value != net or pin in OUTPUT_PINS:
                        continue
                    if kind.startswith(("BUF", "HB")):
                        frontier.append(other_pins["Y"])
                    elif kind.startswith("fake"):
                        rewired[(other, pin)] = gated

    # Netlist with scan
    out = []
    tied = {f"scan_out[{number}]" for number in range(CHAINS)}
    for statement in statements:
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cell, raw, pins = match.groups()
            name = plain(raw)
            if any(net in tied for net in new[name][1].values()):
                continue
            if name in scan_nets:
                kind = base[name][0] if name in base_names else NEW_FLOP
                statement = statement.replace(cell, kind, 1)
                statement = statement.rstrip()[:-1] + f", .SE(scan_en), .SI({emit(scan_nets[name])}))"
            for (macro, pin), net in rewired.items():
                if macro == name:
                    statement, replaced = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", statement)
                    if replaced != 1:
                        sys.exit(f"scan netlist: pin {pin} of {name} not found")
        if statement.strip():
            out.append(statement)
    body = ";".join(out)
    wires = sorted(new_wires)
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    with open(args.out, "w") as netlist:
        netlist.write("/* Generated by eco/scan_netlist.py from the late revision's synthesized netlist */\n")
        netlist.write(head + declarations + body + ";\n" + ";\n".join(extra) + ";\nendmodule\n")

    with open(args.report, "w") as report:
        report.write(f"registers {len(new_flops)}, new {len(added)}, gone {len(gone)}\n")
        for name in added:
            number = next(n for n, chain in chains.items() if name in chain["flops"])
            report.write(f"new {name} chain {number}\n")
        for name in gone:
            report.write(f"gone {name}\n")
        for number, chain in chains.items():
            report.write(f"chain {number} {CHAIN_CLOCKS[number]} {len(chain['flops'])}\n")
        report.write(f"scan inverters {count}, clock taps copied {len({net for net in rewired.values()})}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
