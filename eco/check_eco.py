#!/usr/bin/env python3
# ============================================================================
# check_eco.py
# Late layout against the base on frozen items
# ============================================================================
"""Compare the dumps that check_eco.tcl writes of the base and the late layout."""

import argparse
import collections
import sys

FIELDS = {"design": 3, "swire": 11, "svia": 8, "macro": 7, "chain": 5, "register": 10, "gate": 6}
Register = collections.namedtuple(
    "Register", "name master clock_net clock_driver clock_root scan_in scan_enable scan_out chain")
SHOWN = 5


def read(path):
    records = collections.defaultdict(list)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
                sys.exit(f"check_eco: unreadable line {number} of {path}: {line.strip()}")
            records[fields[0]].append(fields)
    if not records["design"]:
        sys.exit(f"check_eco: {path} holds no design line")
    return records


class Verdict:
    def __init__(self):
        self.misses = 0

    def miss(self, text):
        self.misses += 1
        if self.misses <= 4 * SHOWN:
            print(f"  MISS {text}")


def special_wiring(base, late, verdict):
    nets = sorted({line[1] for kind in ("swire", "svia") for line in base[kind] + late[kind]})
    if not base["swire"]:
        verdict.miss("the base layout has no special wiring")
    for net in nets:
        old = collections.Counter(" ".join(line) for kind in ("swire", "svia") for line in base[kind] if line[1] == net)
        new = collections.Counter(" ".join(line) for kind in ("swire", "svia") for line in late[kind] if line[1] == net)
        vias = sum(count for line, count in old.items() if line.startswith("svia"))
        missing = old - new
        added = new - old
        print(f"{net:4s} base {sum(old.values()):7d} shapes ({vias} vias), late {sum(new.values()):7d},"
              f" missing {sum(missing.values())}, added {sum(added.values())}")
        for line in list(missing)[:SHOWN]:
            verdict.miss(f"not in the late layout: {line}")
        for line in list(added)[:SHOWN]:
            verdict.miss(f"not in the base layout: {line}")


def macros(base, late, verdict):
    old = {line[1]: line[2:] for line in base["macro"]}
    new = {line[1]: line[2:] for line in late["macro"]}
    if not old:
        verdict.miss("the base layout has no macro")
    changed = 0
    labels = ("master", "x", "y", "orientation", "status")
    for name in sorted(old.keys() | new.keys()):
        if name not in new:
            verdict.miss(f"macro {name} is not in the late layout")
        elif name not in old:
            verdict.miss(f"macro {name} is not in the base layout")
        elif old[name] != new[name]:
            changed += 1
            for label, was, now in zip(labels, old[name], new[name]):
                if was != now:
                    verdict.miss(f"macro {name}: {label} {was} in the base, {now} in the late layout")
    print(f"macros base {len(old)}, late {len(new)}, changed {changed}")


def new_registers(base, late, verdict):
    old = {line[1]: Register(*line[1:]) for line in base["register"]}
    new = {line[1]: Register(*line[1:]) for line in late["register"]}
    leaves = {}
    for register in old.values():
        if register.clock_net != "open":
            leaves[register.clock_net] = (register.clock_driver, register.clock_root)
    for line in base["gate"]:
        clock_net, clock_driver, clock_root = line[3:6]
        if clock_net != "open":
            leaves[clock_net] = (clock_driver, clock_root)
    added = sorted(new.keys() - old.keys())
    print(f"registers base {len(old)}, late {len(new)}, new {len(added)}, gone {len(old.keys() - new.keys())}")
    print(f"base leaf nets {len(leaves)}")
    if not old or not added:
        verdict.miss("no new register to judge: the late revision adds registers")

    chains = {line[1]: line[2:] for line in late["chain"]}
    base_chains = {line[1]: line[2:] for line in base["chain"]}
    on_leaves = 0
    on_chains = 0
    per_chain = collections.Counter()
    for name in added:
        register = new[name]
        clocked = True
        if register.clock_net not in leaves:
            clocked = False
            verdict.miss(f"{name} is clocked by {register.clock_net}, which clocks no base register or clock gate")
        elif leaves[register.clock_net] != (register.clock_driver, register.clock_root):
            clocked = False
            driver, root = leaves[register.clock_net]
            verdict.miss(f"{name}: {register.clock_net} is driven by {register.clock_driver} from"
                         f" {register.clock_root}, in the base by {driver} from {root}")
        on_leaves += clocked

        faults = []
        if register.scan_in == "-":
            faults.append(f"{register.master} has no scan input")
        else:
            if not (register.scan_in.startswith("flop:") and register.scan_in.endswith("/QN")
                    or register.scan_in.startswith("port:scan_in[")):
                faults.append(f"SI comes from {register.scan_in}")
            if register.scan_enable != "port:scan_en":
                faults.append(f"SE comes from {register.scan_enable}")
            sinks = register.scan_out.split(",") if register.scan_out != "-" else []
            if len(sinks) != 1:
                faults.append(f"its output reaches {len(sinks)} scan inputs or scan outputs")
            if register.chain not in chains:
                faults.append("it lies on no chain traced from a scan output")
            elif chains[register.chain][0] != register.clock_root:
                faults.append(f"chain {register.chain} is a {chains[register.chain][0]} chain")
        for fault in faults:
            verdict.miss(f"{name}: {fault}")
        if not faults:
            on_chains += 1
            per_chain[register.chain] += 1
    print(f"new registers on base leaf nets {on_leaves} of {len(added)}")
    print(f"new registers on scan chains {on_chains} of {len(added)}")

    for number, (clock, length, end) in sorted(chains.items(), key=lambda item: int(item[0])):
        was = base_chains.get(number, ["-", "0", "-"])[1]
        print(f"chain {number:>2s} {clock:8s} base {was:>5s} late {length:>5s} new {per_chain[number]:3d}  from {end}")
        if end != f"port:scan_in[{number}]":
            verdict.miss(f"chain {number} traced from scan_out[{number}] ends at {end}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="dump of the base layout")
    parser.add_argument("--late", required=True, help="dump of the late layout")
    args = parser.parse_args()

    base = read(args.base)
    late = read(args.late)
    verdict = Verdict()

    print("# Special wiring")
    special_wiring(base, late, verdict)
    print("# Macros")
    macros(base, late, verdict)
    print("# New registers")
    new_registers(base, late, verdict)

    print(f"FIGURE eco_layout_misses {verdict.misses}")
    if verdict.misses:
        print("ECO LAYOUT FAIL")
        sys.exit(1)
    print("ECO LAYOUT PASS")


if __name__ == "__main__":
    main()
