#!/usr/bin/env python3
# ============================================================================
# pcs_label_model.py
# Label pass reference model and vector writer
# ============================================================================

import argparse
import math
import random
from pathlib import Path

WORDS = 1024
RINGS = 128
RECORD_SLOTS = 260
PARAM_SLOTS = 32
OVERFLOW = 255


# ----------------------------------------------------------------------------
# Sector scenes
# ----------------------------------------------------------------------------

class Sector:
    def __init__(self, name):
        self.name = name
        self.ground_thresh = 20
        self.run_break = 50
        self.merge_thresh = 50
        self.band_edge = [1000, 2000, 4000]
        self.planes = [(0, 0, 0)] * 4
        self.fit_points = [0] * 4
        self.degenerate = 0
        self.seed_degenerate = 0
        self.sensor = 0
        self.sector = 0
        self.filled = 0
        self.dropped = 0
        self.reset_before = False
        self.abort = False
        # words[column * 128 + ring] = [(x, y, z, range), (x, y, z, range)]
        self.words = [[(0, 0, 0, 0), (0, 0, 0, 0)] for _ in range(WORDS)]


def clamp16(value):
    return max(-32768, min(32767, value))


def point_at(column, ring, distance, height, sector):
    # Azimuth across the sector and a small elevation fan, in centimetres
    angle = 2.0 * math.pi * (sector * 8 + column) / 4096.0
    x = clamp16(int(distance * math.cos(angle)))
    y = clamp16(int(distance * math.sin(angle)))
    return (x, y, clamp16(height), distance)


def ground_height(sector, x, y, distance):
    band = band_of(sector, distance)
    a, b, c = sector.planes[band]
    return c + ((a * x + b * y) >> 14)


def band_of(sector, distance):
    e1, e2, e3 = sector.band_edge
    if distance < e1:
        return 0
    if distance < e2:
        return 1
    if distance < e3:
        return 2
    return 3


def ground_point(sector, column, ring, distance, rng):
    x, y, _, _ = point_at(column, ring, distance, 0, sector.sector)
    z = ground_height(sector, x, y, distance) + rng.randint(-15, 15)
    return (x, y, clamp16(z), distance)


def obstacle_point(sector, column, ring, distance, rng, lift=120):
    x, y, _, _ = point_at(column, ring, distance, 0, sector.sector)
    z = ground_height(sector, x, y, distance) + lift + ring * 3 + rng.randint(0, 40)
    return (x, y, clamp16(z), distance)


def random_planes(rng):
    return [(rng.randint(-900, 900), rng.randint(-900, 900), rng.randint(-200, 50)) for _ in range(4)]


def random_fit(sector, rng):
    sector.planes = random_planes(rng)
    sector.fit_points = [rng.randint(0, 2048) for _ in range(4)]
    sector.degenerate = rng.randint(0, 15)
    sector.seed_degenerate = rng.randint(0, 15)
    sector.filled = rng.randint(0, 300)
    sector.dropped = rng.randint(0, 40)


def urban_scene(rng, sensor, number):
    sector = Sector("urban")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    for column in range(8):
        for ring in range(RINGS):
            distance = 300 + ring * 45 + rng.randint(-10, 10)
            first = ground_point(sector, column, ring, distance, rng)
            second = (0, 0, 0, 0)
            # car, pole, wall and a fence with a wall behind it
            if 20 <= ring < 40 and 2 <= column < 7:
                first = obstacle_point(sector, column, ring, 900 + rng.randint(0, 30), rng)
            elif 10 <= ring < 80 and column == 3:
                first = obstacle_point(sector, column, ring, 1500 + rng.randint(0, 8), rng)
            elif ring >= 90:
                first = obstacle_point(sector, column, ring, 2500 + (ring % 7) * 12 + column * 3, rng)
                if rng.random() < 0.3:
                    second = obstacle_point(sector, column, ring, first[3] + rng.randint(-60, 60), rng)
            elif 60 <= ring < 75 and column < 4:
                first = obstacle_point(sector, column, ring, 600, rng)
                second = obstacle_point(sector, column, ring, 1800, rng)
            if rng.random() < 0.03:
                first = (0, 0, 0, 0)
            if rng.random() < 0.05 and second == (0, 0, 0, 0):
                second = ground_point(sector, column, ring, distance + 40, rng)
            sector.words[column * RINGS + ring] = [first, second]
    return sector


def dense_scene(rng, sensor, number):
    # No ground and a new label on every ring
    sector = Sector("dense")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    for column in range(8):
        for ring in range(RINGS):
            distance = 1000 + 200 * ((ring + 3 * column) % 5)
            first = obstacle_point(sector, column, ring, distance, rng, lift=400)
            second = obstacle_point(sector, column, ring, distance + 30, rng, lift=400)
            sector.words[column * RINGS + ring] = [first, second]
    return sector


def chain_scene(rng, sensor, number):
    # Column 0 alternates 1,000 and 1,060 cm, so every ring opens a label,
    # and the flat columns behind it join them all into one cluster.
    sector = Sector("chain")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    for column in range(8):
        for ring in range(RINGS):
            distance = (1000 if ring % 2 == 0 else 1060) if column == 0 else 1030
            first = obstacle_point(sector, column, ring, distance, rng, lift=400)
            sector.words[column * RINGS + ring] = [first, (0, 0, 0, 0)]
    return sector


def ground_scene(rng, sensor, number):
    sector = Sector("ground")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    for column in range(8):
        for ring in range(RINGS):
            distance = 300 + ring * 45
            sector.words[column * RINGS + ring] = [ground_point(sector, column, ring, distance, rng),
                                                   (0, 0, 0, 0)]
    return sector


def random_scene(rng, sensor, number):
    # Few range levels, so runs continue, merge and join in deep chains
    sector = Sector("random")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    levels = [1000, 1040, 1080, 1160, 1300]
    for column in range(8):
        for ring in range(RINGS):
            words = []
            for _ in range(2):
                pick = rng.random()
                distance = rng.choice(levels) + rng.randint(-5, 5)
                if pick < 0.15:
                    words.append((0, 0, 0, 0))
                elif pick < 0.35:
                    words.append(ground_point(sector, column, ring, distance, rng))
                else:
                    words.append(obstacle_point(sector, column, ring, distance, rng))
            sector.words[column * RINGS + ring] = words
    return sector


def patch_scene(rng, sensor, number):
    # Overlapping objects of random shape, whose runs meet again and again
    sector = Sector("patch")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    field = [[None] * RINGS for _ in range(8)]
    for _ in range(40):
        first_column, last_column = sorted(rng.randint(0, 7) for _ in range(2))
        first_ring = rng.randint(0, 120)
        last_ring = min(RINGS - 1, first_ring + rng.randint(2, 30))
        distance = rng.choice([1000, 1040, 1080, 1500, 1540, 2200])
        for column in range(first_column, last_column + 1):
            for ring in range(first_ring, last_ring + 1):
                if rng.random() < 0.85:
                    field[column][ring] = distance + rng.randint(-4, 4)
    for column in range(8):
        for ring in range(RINGS):
            distance = 300 + ring * 45
            first = ground_point(sector, column, ring, distance, rng)
            second = (0, 0, 0, 0)
            if field[column][ring] is not None:
                first = obstacle_point(sector, column, ring, field[column][ring], rng)
                if rng.random() < 0.2:
                    second = obstacle_point(sector, column, ring, field[column][ring] + rng.randint(-80, 80), rng)
            sector.words[column * RINGS + ring] = [first, second]
    return sector


def extreme_scene(rng, sensor, number):
    # Full-scale coordinates and planes, for height saturation and signs
    sector = Sector("extreme")
    sector.sensor, sector.sector = sensor, number
    sector.planes = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                     for _ in range(4)]
    sector.planes[0] = (-32768, -32768, -32768)
    sector.fit_points = [4095, 0, 2048, 1]
    sector.degenerate = 0b1010
    sector.seed_degenerate = 0b0101
    sector.ground_thresh = rng.choice([0, 1, 40000, 65535])
    sector.run_break = rng.randint(0, 65535)
    sector.merge_thresh = rng.randint(0, 65535)
    sector.band_edge = sorted(rng.randint(0, 65535) for _ in range(3))
    sector.filled = 65535
    sector.dropped = 65535
    corner = [-32768, 32767]
    for index in range(WORDS):
        words = []
        for _ in range(2):
            if rng.random() < 0.5:
                words.append((rng.choice(corner), rng.choice(corner), rng.choice(corner), rng.randint(1, 65535)))
            else:
                words.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                              rng.randint(-32768, 32767), rng.randint(0, 65535)))
        sector.words[index] = words
    return sector


def wall_scene(rng, sensor, number, start):
    # A wall across the sector edge, for the continuation flag
    sector = Sector("wall")
    random_fit(sector, rng)
    sector.sensor, sector.sector = sensor, number
    for column in range(8):
        for ring in range(RINGS):
            distance = 300 + ring * 45
            point = ground_point(sector, column, ring, distance, rng)
            if 40 <= ring < 100:
                point = obstacle_point(sector, column, ring, start + column * 4 + (ring % 3), rng)
            sector.words[column * RINGS + ring] = [point, (0, 0, 0, 0)]
    return sector


# ----------------------------------------------------------------------------
# Label pass
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self):
        self.state = [None] * RINGS       # (range, label, valid) of the previous column
        self.previous = None              # (sensor, sector) of the previous label pass

    def reset(self):
        self.previous = None

    def run(self, sector):
        linked = self.previous is not None and self.previous[0] == sector.sensor \
            and (self.previous[1] + 1) % 512 == sector.sector
        self.previous = (sector.sensor, sector.sector)

        parent = {}
        rank = {}
        record = {}
        next_label = 1
        overflow_used = False
        counts = {"ground": 0, "clustered": 0, "unclustered": 0, "overflow": 0}
        beats = []
        unions = 0
        overflow_runs = 0

        depth = [0]

        def find(label):
            links = 0
            while parent[label] != label:
                label = parent[label]
                links += 1
            depth[0] = max(depth[0], links)
            return label

        def union(first, second):
            root_first, root_second = find(first), find(second)
            if root_first == root_second:
                return
            if rank[root_first] < rank[root_second]:
                parent[root_first] = root_second
            elif rank[root_first] > rank[root_second]:
                parent[root_second] = root_first
            else:
                low, high = min(root_first, root_second), max(root_first, root_second)
                parent[high] = low
                rank[low] += 1

        def add_point(label, point, continued):
            x, y, z, _ = point
            if label not in record:
                record[label] = [0, False, x, x, y, y, z, z]
            entry = record[label]
            entry[0] += 1
            entry[1] = entry[1] or continued
            entry[2], entry[3] = min(entry[2], x), max(entry[3], x)
            entry[4], entry[5] = min(entry[4], y), max(entry[5], y)
            entry[6], entry[7] = min(entry[6], z), max(entry[7], z)

        for column in range(8):
            below = None                  # (range, label) of ring - 1 in this column
            new_state = [None] * RINGS
            for ring in range(RINGS):
                word = sector.words[column * RINGS + ring]
                heights = [0, 0]
                kinds = [0, 0]            # 0 none, 1 ground, 2 obstacle
                for index, (x, y, z, distance) in enumerate(word):
                    if distance == 0:
                        continue
                    a, b, c = sector.planes[band_of(sector, distance)]
                    height = z - (c + ((a * x + b * y) >> 14))
                    heights[index] = max(-32768, min(32767, height))
                    kinds[index] = 1 if abs(height) <= sector.ground_thresh else 2
                    if kinds[index] == 1:
                        counts["ground"] += 1

                labels = [0, 0]
                classes = list(kinds)
                selected = 0 if kinds[0] == 2 else 1 if kinds[1] == 2 else None
                if selected is None:
                    new_state[ring] = (0, 0, False)
                    below = None
                else:
                    point = word[selected]
                    distance = point[3]
                    previous = self.state[ring]
                    match = previous is not None and previous[2] and abs(distance - previous[0]) <= sector.run_break
                    cont = column > 0 and match
                    join = ring > 0 and below is not None and abs(distance - below[0]) <= sector.merge_thresh
                    if cont:
                        label = previous[1]
                    elif join:
                        label = below[1]
                    elif next_label <= 254:
                        label = next_label
                        parent[label] = label
                        rank[label] = 0
                        next_label += 1
                    else:
                        label = OVERFLOW
                        overflow_used = True
                    if label == OVERFLOW and not cont:
                        overflow_runs += 1
                    if cont and join and label != below[1] and label != OVERFLOW and below[1] != OVERFLOW:
                        union(label, below[1])
                        unions += 1
                    continued = column == 0 and linked and match
                    labels[selected] = label
                    classes[selected] = 2
                    add_point(label, point, continued)
                    members = 1
                    other = 1 - selected
                    if kinds[other] == 2:
                        if abs(word[other][3] - distance) <= sector.merge_thresh:
                            labels[other] = label
                            add_point(label, word[other], continued)
                            members += 1
                        else:
                            classes[other] = 3
                            counts["unclustered"] += 1
                    counts["clustered"] += members
                    if label == OVERFLOW:
                        counts["overflow"] += members
                    new_state[ring] = (distance, label, True)
                    below = (distance, label)

                beat = labels[0] | labels[1] << 8 | classes[0] << 16 | classes[1] << 18
                beat |= ring << 20 | column << 27
                beat |= (heights[0] & 0xFFFF) << 32 | (heights[1] & 0xFFFF) << 48
                beats.append(beat)
            self.state = new_state

        # Fold into the roots
        allocated = next_label - 1
        totals = {}
        for label in range(1, allocated + 1):
            root = find(label)
            if root not in totals:
                totals[root] = list(record[root])
            if root != label:
                entry, own = totals[root], record[label]
                entry[0] += own[0]
                entry[1] = entry[1] or own[1]
                for axis in range(3):
                    entry[2 + 2 * axis] = min(entry[2 + 2 * axis], own[2 + 2 * axis])
                    entry[3 + 2 * axis] = max(entry[3 + 2 * axis], own[3 + 2 * axis])

        def record_beat(label, root, entry, overflow):
            value = label | root << 8 | entry[0] << 16 | int(entry[1]) << 28 | int(overflow) << 29
            for index in range(6):
                value |= (entry[2 + index] & 0xFFFF) << (32 + 16 * index)
            return value

        records = allocated + int(overflow_used)
        header = sector.sensor | sector.sector << 3 | int(linked) << 12 | sector.degenerate << 13
        header |= records << 17
        header |= counts["ground"] << 32 | counts["clustered"] << 48
        header |= counts["unclustered"] << 64 | counts["overflow"] << 80
        header |= sector.filled << 96 | sector.dropped << 112
        descriptors = [header]
        for band in range(4):
            a, b, c = sector.planes[band]
            value = (a & 0xFFFF) | (b & 0xFFFF) << 16 | (c & 0xFFFF) << 32
            value |= sector.fit_points[band] << 48 | ((sector.degenerate >> band) & 1) << 60
            value |= ((sector.seed_degenerate >> band) & 1) << 61 | band << 62
            descriptors.append(value)
        for label in range(1, allocated + 1):
            root = find(label)
            entry = totals[root] if root == label else record[label]
            descriptors.append(record_beat(label, root, entry, False))
        if overflow_used:
            descriptors.append(record_beat(OVERFLOW, OVERFLOW, record[OVERFLOW], True))

        summary = {"labels": allocated, "overflow_used": overflow_used, "unions": unions,
                   "clusters": sum(1 for label in range(1, allocated + 1) if find(label) == label),
                   "linked": linked, "overflow_runs": overflow_runs, "depth": depth[0], **counts}
        return beats, descriptors, summary


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def sector_list(seed):
    rng = random.Random(seed)
    sectors = []

    def add(sector, reset=False, abort=False):
        sector.reset_before = reset
        sector.abort = abort
        sectors.append(sector)

    add(urban_scene(rng, 2, 40))
    add(urban_scene(rng, 2, 41))
    add(dense_scene(rng, 2, 42))
    chain = chain_scene(rng, 3, 100)
    add(chain)
    add(ground_scene(rng, 3, 101))
    for index in range(2):
        add(random_scene(rng, 4, 200 + index))
    for index in range(6):
        add(patch_scene(rng, 4, 202 + index))
    # wall across two sectors of one sensor, then with another sensor between
    add(wall_scene(rng, 5, 511, 2000))
    add(wall_scene(rng, 5, 0, 2030))
    add(wall_scene(rng, 6, 7, 2030))
    add(wall_scene(rng, 5, 1, 2060))
    add(extreme_scene(rng, 7, 300))
    add(extreme_scene(rng, 7, 301))
    # a core reset forgets the previous pass
    add(wall_scene(rng, 1, 10, 2000))
    add(wall_scene(rng, 1, 11, 2000), reset=True)
    add(wall_scene(rng, 1, 12, 2000))
    # a core reset in the middle of a label pass, then the next sector
    add(urban_scene(rng, 1, 13), abort=True)
    add(urban_scene(rng, 1, 14))
    add(patch_scene(rng, 1, 15), abort=True)
    add(patch_scene(rng, 1, 16))
    for sector in sectors:
        sector.chain = sector is chain
    return sectors


def write_vectors(folder, seed):
    folder.mkdir(parents=True, exist_ok=True)
    engine = Engine()
    params, bank, labels, descriptors, report = [], [], [], [], []
    for number, sector in enumerate(sector_list(seed)):
        if sector.reset_before:
            engine.reset()
        beats, records, summary = engine.run(sector)
        if sector.abort:
            engine.reset()
        slots = [0] * PARAM_SLOTS
        slots[0:6] = [sector.ground_thresh, sector.run_break, sector.merge_thresh] + sector.band_edge
        for band in range(4):
            a, b, c = sector.planes[band]
            slots[6 + band], slots[10 + band], slots[14 + band] = a & 0xFFFF, b & 0xFFFF, c & 0xFFFF
            slots[18 + band] = sector.fit_points[band]
        slots[22:28] = [sector.degenerate, sector.seed_degenerate, sector.sensor, sector.sector,
                        sector.filled, sector.dropped]
        slots[28] = len(records)
        slots[29] = int(sector.reset_before) | int(sector.chain) << 1 | int(sector.abort) << 2
        slots[30] = summary["labels"] + int(summary["overflow_used"])
        slots[31] = summary["overflow_runs"]
        params.extend(slots)
        for first, second in sector.words:
            value = 0
            for index, (x, y, z, distance) in enumerate((first, second)):
                value |= ((x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | distance << 48) << (64 * index)
            bank.append(value)
        labels.extend(beats)
        for index in range(RECORD_SLOTS):
            if index < len(records):
                descriptors.append(records[index] | int(index == len(records) - 1) << 128)
            else:
                descriptors.append(0)
        report.append(f"{number:2d} {sector.name:8s} labels {summary['labels']:3d} "
                      f"overflow {int(summary['overflow_used'])} unions {summary['unions']:4d} "
                      f"clusters {summary['clusters']:3d} depth {summary['depth']} linked {int(summary['linked'])} "
                      f"ground {summary['ground']:4d} clustered {summary['clustered']:4d} "
                      f"unclustered {summary['unclustered']:4d} overflow points {summary['overflow']:4d}")

    (folder / "params.hex").write_text("".join(f"{value:08x}\n" for value in params))
    (folder / "bank.hex").write_text("".join(f"{value:032x}\n" for value in bank))
    (folder / "labels.hex").write_text("".join(f"{value:016x}\n" for value in labels))
    (folder / "descriptors.hex").write_text("".join(f"{value:033x}\n" for value in descriptors))
    (folder / "sectors.txt").write_text("\n".join(report) + "\n")
    (folder / "count.txt").write_text(f"{len(params) // PARAM_SLOTS}\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="Write label pass vectors")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write_vectors(arguments.folder, arguments.seed)


if __name__ == "__main__":
    main()
