#!/usr/bin/env python3
# ============================================================================
# scan_chain_trace.py
# Chain lengths and polarities for the scan testbench
# ============================================================================
"""Trace every scan chain of a stitched netlist and write the chain table.

The kit's scan flops have only QN, so every flop on a chain inverts, as does
every inverter between them. The parity of their count is the polarity of the
chain (1 when scan_out carries the complement of scan_in). The length is taken
from the stitching report, so that the simulation checks it apart from the
trace.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    drivers = {}
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text.split(");", 1)[1]
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("scan trace: the netlist holds assign statements, which the trace does not follow")
    return drivers, instances


def read_report(path):
    chains = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"scan trace: unreadable line in {path}: {line.strip()}")
            number, clock, length, first, last = fields
            chains.append((int(number), clock, int(length),
                           first.replace("\\", ""), last.replace("\\", "")))
    return chains


def trace(number, drivers, instances, limit):
    source = f"scan_in[{number}]"
    net = f"scan_out[{number}]"
    flops = []
    inverters = 0
    while net != source:
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, cell, pin = drivers[net]
        connections = instances[name][1]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = connections.get("SI")
        elif cell.startswith(("BUF", "HB")):
            net = connections.get("A")
        elif cell.startswith("INV"):
            inverters += 1
            net = connections.get("A")
        else:
            raise ValueError(f"{name} ({cell}) drives {net}")
        if net is None:
            raise ValueError(f"{name} ({cell}) has an open input")
        if len(flops) > limit:
            raise ValueError(f"more than {limit} flops, the path loops or joins another chain")
    flops.reverse()
    return flops, inverters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching report, one line a chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drivers, instances = read_netlist(args.netlist)
    chains = read_report(args.chains)
    if not chains:
        sys.exit(f"scan trace: no chains in {args.chains}")
    limit = 4 * max(chain[2] for chain in chains)

    # Trace each chain
    broken = 0
    lines = []
    for number, clock, length, first, last in chains:
        try:
            flops, inverters = trace(number, drivers, instances, limit)
        except ValueError as error:
            print(f"chain {number:2d}: trace from scan_out[{number}] stops, {error}")
            broken += 1
            continue
        polarity = (len(flops) + inverters) % 2
        note = ""
        if len(flops) != length or flops[0] != first or flops[-1] != last:
            note = "  netlist path differs from the report"
        print(f"chain {number:2d}: {clock:8s} report {length:5d}  netlist {len(flops):5d} flops"
              f" {inverters:3d} inverters  polarity {polarity}{note}")
        lines.append(f"{number} {clock} {length} {polarity}\n")

    if broken:
        sys.exit(f"scan trace: {broken} of {len(chains)} chains could not be traced")
    with open(args.out, "w") as table:
        table.writelines(lines)


if __name__ == "__main__":
    main()
