#!/usr/bin/env python3
# ============================================================================
# map_spares.py
# Late patch mapped onto the base's spare cells
# ============================================================================
"""Map the late revision's patch onto the spare cells of the routed base.

Every cell that the patched netlist adds takes a free spare of its master, or
of its function in another drive or flavour, near the cells that it joins.
The result is a list of connection changes to the base layout, a register
map from each late register to its spare, and a report of the spares used
and left. No cell is added, removed, moved or resized.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from patch_netlist import read_locations  # noqa: E402
from scan_netlist import OUTPUT_PINS, plain, read  # noqa: E402

SPARE = "spare_"
MASTER = re.compile(r"^([A-Z]+[0-9]*?[A-Z]*[0-9]*)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(R|L|SL)$")
FLAVOUR_SPEED = {"SL": 0, "L": 1, "R": 2}
# Distance in um that a spare of another master must save to be taken over
# one of the patch cell's own master. A weaker drive than the patch chose
# costs most, because it was chosen for a long or heavy net.
MASTER_PENALTY = {"drive": 4.0, "flavour": 8.0, "weaker": 40.0}
SWAP_PASSES = 3
DBU = 1000


def function_of(master):
    match = MASTER.match(master)
    if not match:
        sys.exit(f"map spares: master {master} has no function and drive in its name")
    return match.group(1)


def flavour_of(master):
    return MASTER.match(master).group(3)


def drive_of(master):
    text = MASTER.match(master).group(2).rstrip("f")
    return float(text.replace("p", "0.", 1) if text.startswith("p") else text.replace("p", "."))


def odb_name(raw):
    """The database's spelling of a netlist name."""
    if raw.startswith("\\"):
        return raw[1:].replace("[", "\\[").replace("]", "\\]")
    return raw


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base layout")
    parser.add_argument("--late", required=True, help="patched netlist of the all-layer late revision")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base layout, for places")
    parser.add_argument("--changes", required=True, help="connection changes to write")
    parser.add_argument("--map", required=True, help="register map to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-in", required=True, help="chain report of the patched netlist")
    parser.add_argument("--chains-out", required=True, help="chain report of the metal netlist to write")
    args = parser.parse_args()

    _, _, base, base_drivers = read(args.base)
    declarations = Path(args.base).read_text()
    declarations = declarations[:declarations.index(";\n", declarations.index(");")) + 2 + 200000]
    base_inputs = {plain(name) for name in re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)", declarations, re.M)}
    base_outputs = {plain(name) for name in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)", declarations, re.M)}
    if not base_inputs or not base_outputs:
        sys.exit("map spares: no port declarations found in the base netlist")
    _, _, late, late_drivers = read(args.late)
    places = read_locations(args.def_file)

    added = sorted(name for name in late if name not in base)
    removed = sorted(name for name in base if name not in late)
    for name in added + removed:
        if name.startswith(SPARE):
            sys.exit(f"map spares: the patch adds or removes the spare {name}")

    # ------------------------------------------------------------------
    # Free spares
    # ------------------------------------------------------------------

    free = defaultdict(list)
    tie_high = []
    tie_low = {}
    for name, (cell, pins, *_) in base.items():
        if not name.startswith(SPARE):
            continue
        if name not in places:
            sys.exit(f"map spares: spare {name} has no place in the base layout")
        if cell.startswith("TIEHI"):
            tie_high.append(name)
        elif cell.startswith("TIELO"):
            tie_low[name] = pins["L"]
        else:
            free[function_of(cell)].append(name)
    spare_total = Counter(base[name][0] for names in free.values() for name in names)
    if not spare_total:
        sys.exit("map spares: the base layout has no spare cells")

    position = {name: places[name] for name in base if name in places}

    net_pins = defaultdict(list)
    for name, (cell, pins, *_) in late.items():
        for pin, net in pins.items():
            net_pins[net].append(name)

    def target(name):
        """Centre of the placed cells that share a net with name."""
        points = []
        for pin, net in late[name][1].items():
            for other in net_pins[net]:
                if other != name and other in position:
                    points.append(position[other])
        if not points:
            return None
        points.sort()
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        return xs[len(xs) // 2], ys[len(ys) // 2]

    def cost(cell, spare, point):
        distance = (abs(position[spare][0] - point[0]) + abs(position[spare][1] - point[1])) / DBU
        master = base[spare][0]
        if master != cell:
            distance += MASTER_PENALTY["flavour" if flavour_of(master) != flavour_of(cell) else "drive"]
            # A slower flavour for an SLVT cell of the patch costs more.
            if FLAVOUR_SPEED[flavour_of(master)] > FLAVOUR_SPEED[flavour_of(cell)]:
                distance += MASTER_PENALTY["flavour"]
            if drive_of(master) < drive_of(cell):
                distance += MASTER_PENALTY["weaker"]
        return distance

    # ------------------------------------------------------------------
    # Mapping
    # ------------------------------------------------------------------

    mapping = {}
    gates = [name for name in added if not late[name][0].startswith(("TIEHI", "TIELO"))]
    constants = [name for name in added if late[name][0].startswith(("TIEHI", "TIELO"))]
    window = [name for name in gates if name.startswith("eco_window")]
    registers = [name for name in gates if late[name][0].startswith("SDF") and name not in window]
    others = [name for name in gates if name not in window and name not in registers]

    def take(name, reserve_only):
        cell = late[name][0]
        function = function_of(cell)
        point = target(name) or (0, 0)
        reserve = [spare for spare in free[function] if spare.startswith(SPARE + "window_")]
        candidates = reserve if reserve_only else [spare for spare in free[function] if spare not in reserve] or reserve
        if not candidates:
            sys.exit(f"map spares: no free spare of {function} for {name} ({cell})")
        spare = min(candidates, key=lambda spare: (cost(cell, spare, point), spare))
        free[function].remove(spare)
        mapping[name] = spare
        position[name] = position[spare]

    # The window's chain goes onto its reserve, from the bit nearest the base
    # adders outward; then registers; then gates by how much of their
    # neighbourhood is placed.
    pending = list(window)
    while pending:
        pending.sort(key=lambda name: (target(name) is None, name))
        take(pending.pop(0), True)
    for name in registers:
        take(name, False)
    pending = list(others)
    while pending:
        def placed_share(name):
            nets = late[name][1].values()
            known = sum(1 for net in nets for other in net_pins[net] if other != name and other in position)
            return -known
        pending.sort(key=lambda name: (placed_share(name), name))
        take(pending.pop(0), False)

    # Pairwise swaps and moves to free spares of one function, where they
    # shorten the half-perimeter wire length of the nets involved.
    def net_length(net):
        points = [position[name] for name in net_pins[net] if name in position]
        if len(points) < 2:
            return 0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cell_length(names):
        nets = {net for name in names for net in late[name][1].values()}
        return sum(net_length(net) for net in nets)

    # The window's cells stay on the reserve, and no other cell takes it.
    # Nor does a move take a cell onto a weaker drive or a slower flavour
    # than the spare that it has.
    def allowed(name, spare):
        cell = late[name][0]
        master = base[spare][0]
        here = base[mapping[name]][0]
        reserve = spare.startswith(SPARE + "window_")
        if function_of(master) != function_of(cell) or reserve != name.startswith("eco_window"):
            return False
        if drive_of(master) < min(drive_of(cell), drive_of(here)):
            return False
        return FLAVOUR_SPEED[flavour_of(master)] <= max(FLAVOUR_SPEED[flavour_of(cell)], FLAVOUR_SPEED[flavour_of(here)])

    moves = 0
    for _ in range(SWAP_PASSES):
        changed = False
        for name in gates:
            function = function_of(late[name][0])
            here = mapping[name]
            alone = cell_length([name])
            best = (0, None, None)
            for spare in free[function]:
                if not allowed(name, spare):
                    continue
                position[name] = position[spare]
                gain = alone - cell_length([name])
                if gain > best[0]:
                    best = (gain, spare, None)
            position[name] = position[here]
            for other in gates:
                if other == name or function_of(late[other][0]) != function:
                    continue
                there = mapping[other]
                if not allowed(name, there) or not allowed(other, here):
                    continue
                before = cell_length([name, other])
                position[name], position[other] = position[there], position[here]
                gain = before - cell_length([name, other])
                position[name], position[other] = position[here], position[there]
                if gain > best[0]:
                    best = (gain, None, other)
            gain, spare, other = best
            if spare is not None:
                free[function].remove(spare)
                free[function].append(here)
                mapping[name] = spare
                position[name] = position[spare]
            elif other is not None:
                there = mapping[other]
                mapping[name], mapping[other] = there, here
                position[name], position[other] = position[there], position[here]
            if gain > 0:
                moves += 1
                changed = True
        if not changed:
            break

    # ------------------------------------------------------------------
    # Constants
    # ------------------------------------------------------------------

    # A constant net of the patch joins the low net of the nearest TIELO of a
    # cluster, or the output of the nearest free TIEHI.
    merged = {}
    used_high = []
    for name in constants:
        cell, pins = late[name][:2]
        net = next(iter(pins.values()))
        points = [position[other] for other in net_pins[net] if other != name and other in position]
        if not points:
            sys.exit(f"map spares: constant {name} has no placed load")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if cell.startswith("TIELO"):
            tie = min(tie_low, key=lambda tie: (abs(position[tie][0] - x) + abs(position[tie][1] - y), tie))
            merged[net] = tie_low[tie]
            mapping[name] = tie
        else:
            candidates = [tie for tie in tie_high if tie not in used_high]
            if not candidates:
                sys.exit("map spares: no free TIEHI left")
            tie = min(candidates, key=lambda tie: (abs(position[tie][0] - x) + abs(position[tie][1] - y), tie))
            used_high.append(tie)
            mapping[name] = tie

    # ------------------------------------------------------------------
    # Connections of the metal revision
    # ------------------------------------------------------------------

    def final_net(net):
        return merged.get(net, net)

    final = {}
    for name, (cell, pins, *_) in base.items():
        if name in late:
            final[name] = {pin: final_net(net) for pin, net in late[name][1].items()}
        else:
            final[name] = dict(pins)
    late_nets = set(net_pins)
    for name in removed:
        # A removed cell stays as a dead load. Its output leaves every net
        # that the patch uses, so only nets among removed cells keep it.
        for pin, net in list(final[name].items()):
            if pin in OUTPUT_PINS and net in late_nets:
                del final[name][pin]
    for name, spare in mapping.items():
        cell, pins = late[name][:2]
        if cell.startswith("TIELO"):
            continue
        spare_pins = set(base[spare][1]) | ({"H"} if cell.startswith("TIEHI") else set())
        if not cell.startswith("TIEHI") and set(pins) - spare_pins - OUTPUT_PINS:
            sys.exit(f"map spares: {name} has pins {sorted(pins)}, spare {spare} has {sorted(spare_pins)}")
        final[spare] = {pin: final_net(net) for pin, net in pins.items()}

    # A new register on an ungated leaf takes the free leaf of its clock whose
    # registers lie nearest to its spare, below the largest leaf's load. A
    # register behind a gate keeps it, since the gate's enable is its load.
    def driver_cell(net):
        return base[base_drivers[net][0]][0] if net in base_drivers else None

    def ungated(net):
        while net in base_drivers:
            cell, pins = base[base_drivers[net][0]][:2]
            if cell.startswith("ICG"):
                return False
            if not cell.startswith("BUF"):
                break
            net = pins["A"]
        return True

    def clock_root(net):
        while net in base_drivers:
            cell, pins = base[base_drivers[net][0]][:2]
            if not cell.startswith(("ICG", "BUF")):
                break
            net = pins["CLK"] if cell.startswith("ICG") else pins["A"]
        return net

    # A free leaf is a last-level net of a tree buffer, with no gate above it,
    # whose sinks are all flops. A net that also clocks a gate or a macro runs
    # early for the branch behind it.
    leaves = defaultdict(list)
    other_sinks = set()
    for name, (cell, pins, *_) in base.items():
        net = pins.get("CLK")
        if net is None or net not in base_drivers or name.startswith(SPARE):
            continue
        if cell.startswith("SDF") and (driver_cell(net) or "").startswith("BUF") and ungated(net):
            leaves[net].append(name)
        elif not cell.startswith("SDF"):
            other_sinks.add(net)
    for net in other_sinks:
        leaves.pop(net, None)
    leaf_limit = max(len(names) for names in leaves.values())
    moved_leaves = 0
    for name in registers:
        spare = mapping[name]
        net = final[spare]["CLK"]
        if net not in leaves:
            if not any(net == final[other].get("CLK") for other in base if other in late and not other.startswith(SPARE)):
                sys.exit(f"map spares: {name} is clocked by {net}, which clocks no base register")
            continue
        x, y = position[spare]
        root = clock_root(net)
        best = None
        for leaf, names in leaves.items():
            if leaf != net and (len(names) >= leaf_limit or clock_root(leaf) != root):
                continue
            points = [position[other] for other in names if other in position]
            centre_x = sum(point[0] for point in points) / len(points)
            centre_y = sum(point[1] for point in points) / len(points)
            distance = abs(centre_x - x) + abs(centre_y - y)
            if best is None or distance < best[0]:
                best = (distance, leaf)
        final[spare]["CLK"] = best[1]
        leaves[best[1]].append(spare)
        moved_leaves += best[1] != net

    # An output port that the patch drives from a new gate keeps its base
    # buffer at the port: the gate drives the buffer's input, and what read
    # the buffer's output reads its old input.
    ports = 0
    port_spares = []
    for name, (cell, pins, *_) in base.items():
        port = pins.get("Y")
        if not cell.startswith(("BUF", "INV")) or name not in late or port is None \
                or port.split("[")[0] not in base_outputs or late[name][1].get("Y") == port:
            continue
        gate = mapping.get(late_drivers.get(port, ("",))[0])
        if gate is None:
            sys.exit(f"map spares: port {port} lost its driver {name} to a cell that is not mapped")
        moved = re.sub(r"\W+", "_", port).strip("_") + "_gate"
        final[gate] = {pin: (moved if net == port else net) for pin, net in final[gate].items()}
        if cell.startswith("BUF"):
            inside = late[name][1]["Y"]
            for other in final:
                for pin, net in final[other].items():
                    if net == inside and other != name:
                        final[other][pin] = pins["A"]
            final[name]["A"] = moved
        else:
            # An inverter at the port cannot pass the gate's value, so a spare
            # buffer beside the gate drives the port's wire and the inverter
            # keeps feeding the gate.
            x, y = position[gate]
            candidates = [spare for spare in free["BUF"] if not spare.startswith(SPARE + "window_")]
            if not candidates:
                sys.exit(f"map spares: no free spare buffer for port {port}")
            buffer = min(candidates, key=lambda spare: (abs(position[spare][0] - x) + abs(position[spare][1] - y)
                                                        - 1000 * drive_of(base[spare][0]), spare))
            free["BUF"].remove(buffer)
            port_spares.append(buffer)
            final[buffer] = {"A": moved, "Y": port}
            final[name]["Y"] = late[name][1]["Y"]
        final[name]["Y"] = port if cell.startswith("BUF") else final[name]["Y"]
        ports += 1

    # A removed cell's input whose driver the patch took away joins the
    # nearest TIELO net, so that no pin is left undriven.
    driven = {net for name in final for pin, net in final[name].items() if pin in OUTPUT_PINS}
    tied_dead = 0
    for name in removed:
        for pin, net in list(final[name].items()):
            if pin in OUTPUT_PINS or net in driven or net.lstrip("\\").split("[")[0] in base_inputs:
                continue
            x, y = position[name] if name in position else (0, 0)
            tie = min(tie_low, key=lambda tie: (abs(position[tie][0] - x) + abs(position[tie][1] - y), tie))
            final[name][pin] = tie_low[tie]
            tied_dead += 1

    # Every spare that the patch maps must take each input, so no tie is left
    # on a used spare.
    for spare in mapping.values():
        for pin, net in final[spare].items():
            if pin not in OUTPUT_PINS and net in tie_low.values() and net not in merged.values():
                sys.exit(f"map spares: {spare}/{pin} is still tied")

    base_nets = {net for _, pins, *_ in base.values() for net in pins.values()}
    changes = []
    new_nets = set()
    for name in sorted(final):
        before = base[name][1]
        after = final[name]
        for pin in sorted(set(before) | set(after)):
            if before.get(pin) == after.get(pin):
                continue
            if pin in after:
                net = after[pin]
                if net not in base_nets and net not in new_nets:
                    new_nets.add(net)
                    changes.append(f"net {odb_name(net)}")
                changes.append(f"connect {odb_name(base[name][3])} {pin} {odb_name(net)}")
            else:
                changes.append(f"disconnect {odb_name(base[name][3])} {pin}")
    touched = sorted({odb_name(net) for name in final for pin in set(base[name][1]) | set(final[name])
                      for net in (base[name][1].get(pin), final[name].get(pin))
                      if net is not None and base[name][1].get(pin) != final[name].get(pin)})
    changes += [f"touched {net}" for net in touched]
    Path(args.changes).write_text("\n".join(changes) + "\n")

    # ------------------------------------------------------------------
    # Register map and report
    # ------------------------------------------------------------------

    with open(args.map, "w") as out:
        out.write("# late register, spare, master, x um, y um\n")
        for name in sorted(registers + [name for name in window if late[name][0].startswith("SDF")]):
            spare = mapping[name]
            x, y = position[spare]
            out.write(f"{name} {spare} {base[spare][0]} {x / DBU:.3f} {y / DBU:.3f}\n")

    # The chain report names a chain's first and last flops, which may now be
    # spares.
    chain_lines = []
    for line in Path(args.chains_in).read_text().splitlines():
        words = line.split()
        if len(words) != 5:
            sys.exit(f"map spares: unread chain line {line!r}")
        for index in (3, 4):
            name = words[index].replace("\\", "")
            if name in mapping:
                words[index] = mapping[name]
        chain_lines.append(" ".join(words))
    Path(args.chains_out).write_text("\n".join(chain_lines) + "\n")

    used = Counter(base[spare][0] for name, spare in mapping.items() if not late[name][0].startswith(("TIEHI", "TIELO")))
    used.update(base[spare][0] for spare in port_spares)
    other_master = sum(1 for name, spare in mapping.items()
                       if not late[name][0].startswith(("TIEHI", "TIELO")) and base[spare][0] != late[name][0])
    distances = sorted(((abs(position[mapping[name]][0] - target(name)[0]) + abs(position[mapping[name]][1] - target(name)[1])) / DBU, name)
                       for name in gates if target(name) is not None)
    lines = [f"patch cells {len(added)}, mapped onto spares {len(gates)}, constants joined to ties {len(constants)}",
             f"base cells removed by the patch, kept as dead loads {len(removed)}",
             f"spares of another master {other_master}, improving moves and swaps {moves}",
             f"new registers on another free leaf than the patch gave {moved_leaves}",
             f"output ports kept behind their base buffer {ports}, inputs of removed cells tied low {tied_dead}",
             f"connection changes {sum(1 for line in changes if line.startswith(('connect', 'disconnect')))}, "
             f"new nets {len(new_nets)}, nets touched {len(touched)}",
             f"distance from spare to its cell's neighbours, um: median {distances[len(distances) // 2][0]:.1f}, "
             f"largest {distances[-1][0]:.1f}"]
    lines += [f"far {name} on {mapping[name]} {distance:.1f} um" for distance, name in distances[-5:]]
    for master in sorted(spare_total):
        lines.append(f"spare {master:<24} used {used.get(master, 0):4d} left {spare_total[master] - used.get(master, 0):4d}")
    lines += [f"removed {name}" for name in removed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
