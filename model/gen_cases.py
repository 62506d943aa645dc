#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Synthetic urban scenes and expected engine outputs
# ----------------------------------------------------------------------------

import argparse
import math
import random
import shutil
import sys
import textwrap
import time
from pathlib import Path

import pcs_model as model
from pcs_model import (BAND_EDGE0, BAND_EDGE1, CTRL, COMMIT, DEFAULT_AB, DEFAULT_C,
                       GROUND_THRESH, INTENSITY_MIN, MERGE_THRESH, MOUNT_HEIGHT,
                       RESID_THRESH, RUN_BREAK, SEED_HEIGHT)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py (make cases)"

# ----------------------------------------------------------------------------
# Sensors and tables
# ----------------------------------------------------------------------------

# Mount height in cm, then the elevations of rings 0 and 127 in degrees.
SENSORS = [
    (190, -25.0, 15.0),   # roof, front
    (60,  -24.6, 15.2),   # front bumper
    (125, -25.2, 14.8),   # left mirror
    (75,  -24.8, 15.1),   # rear bumper
    (185, -25.1, 14.9),   # roof, rear
    (62,  -24.9, 15.0),   # front corner
    (140, -25.0, 15.3),   # pillar
    (95,  -24.7, 14.7),   # rear corner
]

MAX_RANGE = 12000
NOISE_CM = 1.2
EDGES = (800, 1600, 3000)


def mount(sensor):
    return SENSORS[sensor][0]


def elevation(sensor, ring):
    _, low, high = SENSORS[sensor]
    return math.radians(low + (high - low) * ring / 127)


def q15(value):
    return max(-32768, min(32767, int(math.floor(value * 32768 + 0.5))))


def pack_entry(angle):
    return (q15(math.sin(angle)) & 0xFFFF) << 16 | (q15(math.cos(angle)) & 0xFFFF)


def elevation_word(word):
    data = 0
    for index in range(4):
        entry = 4 * word + index
        data |= pack_entry(elevation(entry >> 7, entry & 127)) << (32 * index)
    return data


def azimuth_word(word):
    data = 0
    for index in range(4):
        data |= pack_entry(2 * math.pi * (4 * word + index) / 4096) << (32 * index)
    return data


# ----------------------------------------------------------------------------
# Scene geometry
# ----------------------------------------------------------------------------

ALL = range(8)
SOLID = 0
GROUND = 1
VEGETATION = 2
GLASS = 3


class Surface:
    # A surface faces the sensor at a horizontal distance, over a height
    # interval [low, high) and a set of the sector's columns.
    def __init__(self, distance, low, high, columns=ALL, kind=SOLID, slope=0.0,
                 hit=1.0, through=0.0, depth=0.0, intensity=(30, 110), dropout=0.0):
        self.distance = distance
        self.low = low
        self.high = high
        self.columns = set(columns)
        self.kind = kind
        self.slope = slope
        self.hit = hit
        self.through = through
        self.depth = depth
        self.intensity = intensity
        self.dropout = dropout


class Ground:
    def __init__(self, grades, breaks=(0,) + EDGES):
        self.segments = []
        height = 0.0
        for index, start in enumerate(breaks):
            end = breaks[index + 1] if index + 1 < len(breaks) else math.inf
            self.segments.append((start, end, height, grades[index]))
            if end != math.inf:
                height += grades[index] * (end - start)
        self.surface = Surface(0, -math.inf, math.inf, kind=GROUND, intensity=(10, 60), dropout=0.01)

    def hit(self, height, slope):
        for start, end, base, grade in self.segments:
            if grade - slope <= 0:
                continue
            distance = (height - base + grade * start) / (grade - slope)
            if start <= distance < end:
                return distance
        return None


class Scene:
    def __init__(self, sensor, ground, surfaces=()):
        self.sensor = sensor
        self.ground = ground
        self.surfaces = list(surfaces)

    def add(self, *surfaces):
        for item in surfaces:
            if isinstance(item, Surface):
                self.surfaces.append(item)
            else:
                self.surfaces.extend(item)
        return self


class Frame:
    def __init__(self):
        self.ranges = [[0] * 256 for _ in range(8)]
        self.intensity = [[0] * 256 for _ in range(8)]
        self.kind = [[None] * 256 for _ in range(8)]

    def set(self, column, ring, second, distance, intensity, kind=SOLID):
        position = 2 * ring + second
        self.ranges[column][position] = distance
        self.intensity[column][position] = intensity if distance else 0
        self.kind[column][position] = kind if distance else None


def noise(rng):
    return (rng.random() + rng.random() + rng.random() + rng.random() - 2.0) * NOISE_CM * math.sqrt(3)


def cast(scene, column, ring, rng):
    height = mount(scene.sensor)
    angle = elevation(scene.sensor, ring)
    slope = math.tan(angle)

    ground = scene.ground.hit(height, slope)
    hits = []
    for surface in scene.surfaces:
        if column not in surface.columns:
            continue
        distance = surface.distance + surface.slope * column
        if surface.depth:
            distance += rng.random() * surface.depth
        z = height + distance * slope
        if surface.low <= z < surface.high and (ground is None or distance < ground):
            hits.append((distance, surface))
    if ground is not None:
        hits.append((ground, scene.ground.surface))
    hits.sort(key=lambda hit: hit[0])

    returns = []
    for distance, surface in hits:
        if rng.random() >= surface.hit:
            continue
        if rng.random() < surface.dropout:
            if surface.through == 0.0:
                break
            continue
        distance_cm = int(math.floor(distance / math.cos(angle) + noise(rng) + 0.5))
        if distance_cm > MAX_RANGE or distance_cm <= 0:
            break
        low, high = surface.intensity
        returns.append((distance_cm, int(low + rng.random() * (high - low)), surface.kind))
        if len(returns) == 2 or rng.random() >= surface.through:
            break
    return returns


def render(scene, rng):
    frame = Frame()
    for column in range(8):
        for ring in range(128):
            for second, (distance, intensity, kind) in enumerate(cast(scene, column, ring, rng)):
                frame.set(column, ring, second, distance, intensity, kind)
    return frame


def ray_height(sensor, ring, distance):
    return mount(sensor) + distance * math.tan(elevation(sensor, ring))


def covering(sensor, distance, first, last):
    low = -math.inf if first == 0 else (ray_height(sensor, first - 1, distance)
                                        + ray_height(sensor, first, distance)) / 2
    high = math.inf if last == 127 else (ray_height(sensor, last, distance)
                                         + ray_height(sensor, last + 1, distance)) / 2
    return low, high


# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

def span(rng, edge_rate=0.3):
    if rng.random() >= edge_rate:
        return ALL
    edge = 1 + int(rng.random() * 7)
    return range(edge, 8) if rng.random() < 0.5 else range(0, edge)


def car(distance, columns=ALL, slope=0.0):
    body = dict(columns=columns, slope=slope, intensity=(20, 180), dropout=0.02)
    return [Surface(distance, 30, 95, **body),
            Surface(distance, 95, 140, columns=columns, slope=slope, kind=GLASS,
                    through=0.7, intensity=(4, 20)),
            Surface(distance, 140, 150, **body),
            Surface(distance + 170, 30, 145, **body)]


def truck(distance, low, high, columns=ALL, cargo=None):
    surfaces = [Surface(distance, low, high, columns, through=1.0, intensity=(40, 90))]
    if cargo is not None:
        surfaces.append(Surface(distance + cargo[0], cargo[1], cargo[2], columns, intensity=(20, 70)))
    return surfaces


def pedestrian(distance, columns=ALL):
    return [Surface(distance, 0, 175, columns, intensity=(15, 60))]


def pole(distance, columns):
    return [Surface(distance, 0, 900, columns, intensity=(50, 140))]


def wall(distance, height, columns=ALL, slope=0.0):
    return [Surface(distance, -math.inf, height, columns, slope=slope, intensity=(30, 110), dropout=0.01)]


def fence(distance, height, columns=ALL):
    return [Surface(distance, -math.inf, height, columns, through=1.0, intensity=(20, 50))]


def hedge(distance, columns=ALL):
    return [Surface(distance, -math.inf, 110, columns, kind=VEGETATION, hit=0.9, through=0.3,
                    depth=60, intensity=(8, 40))]


def tree(distance, columns=ALL, trunk=(3, 5)):
    return [Surface(distance, -math.inf, 250, range(*trunk), intensity=(20, 60)),
            Surface(distance - 150, 220, 750, columns, kind=VEGETATION, hit=0.7, through=0.5,
                    depth=300, intensity=(8, 40))]


def building(distance, height, columns=ALL, slope=0.0, floor=320):
    surfaces = []
    wall_part = dict(columns=columns, slope=slope, intensity=(30, 110), dropout=0.01)
    for level in range(0, height, floor):
        surfaces.append(Surface(distance, -math.inf if level == 0 else level, level + 90, **wall_part))
        surfaces.append(Surface(distance, level + 90, level + 250, columns=columns, slope=slope,
                                kind=GLASS, through=0.85, intensity=(4, 20)))
        surfaces.append(Surface(distance, level + 250, min(level + floor, height), **wall_part))
    surfaces.append(Surface(distance + 450, -math.inf, height, columns, slope=slope, intensity=(20, 80)))
    return surfaces


def uniform(rng, low, high):
    return low + rng.random() * (high - low)


def random_ground(rng):
    return Ground([uniform(rng, -0.01, 0.015) for _ in range(4)])


def urban(rng, sensor, style):
    scene = Scene(sensor, random_ground(rng))
    if style == "street":
        scene.add(building(uniform(rng, 1500, 3500), 1280 + 320 * int(rng.random() * 4),
                           slope=uniform(rng, -6, 6)))
        scene.add(car(uniform(rng, 300, 1000), span(rng)))
        if rng.random() < 0.6:
            scene.add(pedestrian(uniform(rng, 500, 1400), span(rng)))
        if rng.random() < 0.5:
            scene.add(pole(uniform(rng, 400, 1200), range(2, 4)))
    elif style == "trees":
        scene.add(hedge(uniform(rng, 250, 500), span(rng)))
        scene.add(tree(uniform(rng, 700, 1500), span(rng, 0.2)))
        scene.add(car(uniform(rng, 1600, 2200)))
        scene.add(building(uniform(rng, 3000, 4500), 960))
    elif style == "parking":
        distance = uniform(rng, 350, 600)
        scene.add(car(distance, span(rng)))
        scene.add(car(distance + uniform(rng, 500, 800), span(rng)))
        scene.add(fence(uniform(rng, 1800, 2400), 200))
        scene.add(wall(uniform(rng, 3000, 3600), 400))
    elif style == "open":
        scene.add(pedestrian(uniform(rng, 1500, 2500), span(rng)))
        scene.add(building(uniform(rng, 5000, 8000), 1600))
    else:
        raise ValueError(style)
    return scene


def urban_frame(seed, sensor, style):
    rng = random.Random(seed)
    return render(urban(rng, sensor, style), rng)


# ----------------------------------------------------------------------------
# Synthetic frames
# ----------------------------------------------------------------------------

def range_frame(ranges, intensity=60):
    # ranges[column][ring] holds the first return, 0 for none
    frame = Frame()
    for column in range(8):
        for ring in range(128):
            frame.set(column, ring, 0, ranges[column][ring], intensity)
    return frame


def chain_frame():
    ranges = [[1000 if ring % 2 == 0 else 1060 for ring in range(128)]]
    ranges += [[1030] * 128 for _ in range(7)]
    return range_frame(ranges)


def ladder_frame():
    # Two chain scenes stacked in one sector: rings 0 to 127 open labels 1 to
    # 128 in column 0, rings 0 to 125 open labels 129 to 254 in column 2, and
    # the column after each joins its labels ring by ring, so every label
    # takes part in a union.
    ranges = [[1000 if ring % 2 == 0 else 1060 for ring in range(128)]]
    ranges += [[1030] * 128]
    ranges += [[(3000 if ring % 2 == 0 else 3060) if ring < 126 else 0 for ring in range(128)]]
    ranges += [[3030 if ring < 126 else 0 for ring in range(128)] for _ in range(5)]
    return range_frame(ranges)


def binomial_frame(step=60):
    # Column k joins the runs of ring blocks 2^(k-1) long in pairs, so the
    # labels of column 0 end in one tree of rank 7 whose deepest label is
    # seven links from its root. Block boundaries stay `step` apart, above
    # the merge threshold and within the run break.
    ranges = [[1000 + step * ((ring >> column) & 1) for ring in range(128)] for column in range(8)]
    return range_frame(ranges)


def level_frame(rng, levels=3, step=60):
    # Ranges on a few levels, so runs break, continue and join at random
    return range_frame([[1000 + step * rng.randrange(levels) for ring in range(128)] for column in range(8)])


def merge_tree_frame(threshold=50, step=48, group=4):
    # Blocks of one, two and four groups close on their partner block in turn.
    # A group moves at most `step` a column, so every run continues.
    groups = 128 // group
    position = [1000.0 + 100 * index for index in range(groups)]
    columns = [list(position)]
    level = 1
    for _ in range(7):
        if level <= 3:
            size = 1 << (level - 1)
            moves = [0.0] * groups
            gaps = []
            for pair in range(0, groups, 2 * size):
                lower_top = pair + size - 1
                gaps.append(position[lower_top + 1] - position[lower_top])
            move = min(step, max(0.0, (max(gaps) - threshold) / 2))
            for pair in range(0, groups, 2 * size):
                for index in range(pair, pair + size):
                    moves[index] = move
                for index in range(pair + size, pair + 2 * size):
                    moves[index] = -move
            position = [value + change for value, change in zip(position, moves)]
            if max(gaps) - 2 * move <= threshold:
                level += 1
        columns.append(list(position))
    ranges = [[int(round(columns[column][ring // group])) for ring in range(128)] for column in range(8)]
    return range_frame(ranges)


def allocation_frame(new_runs_in_column_1):
    first = [1000 if ring % 2 == 0 else 1200 for ring in range(128)]
    second = [1400 if ring % 2 == 0 else 1600 for ring in range(new_runs_in_column_1)]
    second += first[new_runs_in_column_1:]
    return range_frame([first] + [second] * 7)


def ladder_of_trees_frame(step=60):
    # Binomial trees of rank 5 down to 1 fill rings 0 to 61 from the bottom,
    # and rings 62 to 127 form a star of rank 1 in column 1. In column c the
    # tree of rank c - 1 joins the star's group from below, and its lower
    # labels win the tie, so the star loses once a column in columns 2 to 6
    # and every ring above the link is found two links deep.
    trees = []
    first = 0
    for rank in range(5, 0, -1):
        trees.append((first, rank))
        first += 1 << rank
    star = first

    starts = [set(range(128))]
    for column in range(1, 8):
        column_starts = set()
        for tree_first, rank in trees:
            if rank >= column:
                column_starts.update(range(tree_first, tree_first + (1 << rank), 1 << column))
            elif rank == column - 1:
                column_starts.add(tree_first)
        if column == 1:
            column_starts.add(star)
        starts.append(column_starts)

    # Groups take the two levels in turn, within the run break and apart by
    # more than the merge threshold.
    ranges = []
    for column_starts in starts:
        level = 0
        column_ranges = []
        for ring in range(128):
            if ring > 0 and ring in column_starts:
                level ^= 1
            column_ranges.append(1000 + step * level)
        ranges.append(column_ranges)
    return range_frame(ranges)


def thin(frame, band_low, band_high, keep):
    # Keeps the first `keep` ground returns with a range in [band_low, band_high),
    # taking at most one from each column, and clears every other return there.
    kept = 0
    for column in range(8):
        taken_here = False
        for position in range(256):
            distance = frame.ranges[column][position]
            if not band_low <= distance < band_high:
                continue
            if kept < keep and not taken_here and frame.kind[column][position] == GROUND:
                kept += 1
                taken_here = True
                continue
            frame.set(column, position >> 1, position & 1, 0, 0)
    if kept != keep:
        raise RuntimeError(f"only {kept} of {keep} ground returns in [{band_low}, {band_high})")
    return frame


def keep_column(frame, band_low, band_high, column_kept):
    for column in range(8):
        if column == column_kept:
            continue
        for position in range(256):
            if band_low <= frame.ranges[column][position] < band_high:
                frame.set(column, position >> 1, position & 1, 0, 0)
    return frame


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def pack16(low, high=0):
    return (low & 0xFFFF) | (high & 0xFFFF) << 16


def base_settings():
    settings = {}
    for sensor in range(8):
        settings[MOUNT_HEIGHT + 4 * sensor] = pack16(mount(sensor))
    settings[INTENSITY_MIN] = 3
    settings[BAND_EDGE0] = pack16(EDGES[0], EDGES[1])
    settings[BAND_EDGE1] = pack16(EDGES[2])
    for band, seed in enumerate((40, 55, 70, 90)):
        settings[SEED_HEIGHT + 4 * band] = pack16(seed)
    settings[RESID_THRESH] = 15
    settings[GROUND_THRESH] = 20
    settings[RUN_BREAK] = 55
    settings[MERGE_THRESH] = 45
    for band, (a, b, c) in enumerate(((0, 0, 2), (80, -40, 5), (160, 0, 9), (0, 120, 14))):
        settings[DEFAULT_AB + 8 * band] = pack16(a, b)
        settings[DEFAULT_C + 8 * band] = pack16(c)
    return settings


def obstacle_settings(threshold=50):
    # No seed point and a default plane far below every point, so every
    # return is an obstacle and the scene's ranges alone decide the labels.
    settings = base_settings()
    for band in range(4):
        settings[SEED_HEIGHT + 4 * band] = pack16(-2000)
        settings[DEFAULT_AB + 8 * band] = 0
        settings[DEFAULT_C + 8 * band] = pack16(-3000)
    settings[RUN_BREAK] = threshold
    settings[MERGE_THRESH] = threshold
    return settings


def sector_beats(sensor, number, frame):
    columns = []
    for column in range(8):
        tuser = sensor << 12 | (8 * number + column)
        beats = []
        for position in range(256):
            distance = frame.ranges[column][position]
            tdata = (distance | (position >> 1) << 16 | (position & 1) << 23
                     | frame.intensity[column][position] << 24)
            beats.append((tdata, tuser, int(position == 255)))
        columns.append(beats)
    return columns


class Stimulus:
    def __init__(self):
        self.records = []

    def write(self, address, value):
        self.records.append((model.OP_WRITE, address, value))

    def configure(self, settings):
        for address in sorted(settings):
            self.write(address, settings[address])

    def commit(self):
        self.write(CTRL, 1 | COMMIT)

    def idle(self, cycles):
        self.records.append((model.OP_IDLE, cycles, 0))

    def wait_idle(self):
        self.records.append((model.OP_WAIT, 0, 0))

    def send(self, beats):
        for tdata, tuser, tlast in beats:
            self.records.append((model.OP_BEAT, tlast << 15 | tuser, tdata))

    def sector(self, sensor, number, frame, columns=ALL):
        beats = sector_beats(sensor, number, frame)
        for column in columns:
            self.send(beats[column])


def table_loads(body):
    elevation_words = set()
    azimuth_words = set()
    for op, aux, data in body:
        if op == model.OP_BEAT:
            sensor = (aux >> 12) & 7
            ring = (data >> 16) & 0x7F
            elevation_words.add((128 * sensor + ring) >> 2)
            azimuth_words.add((aux & 0x3FF) >> 2)
    loads = [(model.OP_TABLE, word, elevation_word(word)) for word in sorted(elevation_words)]
    loads += [(model.OP_TABLE, 1 << 8 | word, azimuth_word(word)) for word in sorted(azimuth_words)]
    return loads


def assemble(settings, body):
    start = Stimulus()
    start.records = table_loads(body.records)
    start.configure(settings)
    start.commit()
    records = start.records + body.records
    records.append((model.OP_WAIT, 0, 0))
    records.append((model.OP_IDLE, 200, 0))
    return records


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_sectors(stimulus, seed, plan):
    for index, (sensor, number, style) in enumerate(plan):
        stimulus.sector(sensor, number, urban_frame(seed * 100 + index, sensor, style))


def dense_truck(rng, sensor=2):
    # Truck in the next lane covering rings 38 to 127, tarp and cargo behind it
    distance = 350
    low, high = covering(sensor, distance, 38, 127)
    cargo_low, _ = covering(sensor, distance + 40, 38, 127)
    scene = Scene(sensor, Ground([0.01, 0.01, 0.0, 0.0]))
    scene.add(truck(distance, low, 400, cargo=(40, cargo_low, 400)))
    return render(scene, rng)


def bus_alongside(rng, sensor=0, slope=0.0):
    scene = Scene(sensor, Ground([0.0, 0.0, 0.0, 0.0]))
    scene.add(Surface(150, 40, 150, slope=slope, intensity=(30, 90)),
              Surface(150, 150, 280, slope=slope, kind=GLASS, through=0.9, intensity=(4, 20)),
              Surface(150, 280, 320, slope=slope, intensity=(30, 90)),
              Surface(400, 40, 320, slope=slope, intensity=(20, 60)))
    return render(scene, rng)


def case_workload():
    seed = 11
    body = Stimulus()
    plan = [(0, 100, "street"), (0, 101, "street"), (1, 220, "parking")]
    random_sectors(body, seed, plan)
    body.sector(2, 330, dense_truck(random.Random(seed * 100 + 50)))
    random_sectors(body, seed + 1, [(0, 102, "street"), (3, 40, "trees"), (2, 331, "street")])
    body.sector(0, 511, bus_alongside(random.Random(seed * 100 + 60)))
    body.sector(0, 0, bus_alongside(random.Random(seed * 100 + 61)))
    random_sectors(body, seed + 2, [(1, 221, "parking"), (3, 41, "open"), (2, 332, "trees")])
    return base_settings(), body


def fence_and_wall(rng, sensor=1):
    # Rings whose ray clears the ground up to the wall, 30 of them under the fence top
    first = next(ring for ring in range(128) if ray_height(sensor, ring, 1800) > 0)
    _, top = covering(sensor, 600, first, first + 29)
    scene = Scene(sensor, Ground([0.0, 0.0, 0.0, 0.0]))
    scene.add(fence(600, top), wall(1800, 600))
    return render(scene, rng)


def long_wall(rng, sensor, first_column):
    scene = Scene(sensor, Ground([0.005, 0.005, 0.0, 0.0]))
    scene.add(wall(900 + 3 * first_column, 350, slope=3.0))
    scene.add(car(500 + 2 * first_column, range(0, 8), slope=2.0))
    return render(scene, rng)


def alternating(rng, sensor):
    scene = Scene(sensor, Ground([0.01, 0.02, -0.01, 0.005]))
    scene.add(car(700), pedestrian(1300, range(3, 8)), building(2800, 1280))
    return render(scene, rng)


def empty_far_band(rng, sensor=4):
    scene = Scene(sensor, Ground([0.0, 0.01, 0.0, 0.0]))
    scene.add(building(2000, 2240), car(800, range(0, 5)))
    return render(scene, rng)


def case_review_scenes():
    seed = 22
    body = Stimulus()
    rng = lambda index: random.Random(seed * 100 + index)

    # Fence and wall
    body.sector(1, 60, fence_and_wall(rng(1)))

    # Wall across consecutive sectors, then with another sensor between
    body.sector(3, 200, long_wall(rng(2), 3, 0))
    body.sector(3, 201, long_wall(rng(3), 3, 8))
    body.sector(3, 210, long_wall(rng(4), 3, 0))
    body.sector(4, 90, urban_frame(seed * 100 + 5, 4, "street"))
    body.sector(3, 211, long_wall(rng(6), 3, 8))

    # Merge chains and the chain scene, in the obstacle-only settings
    body.configure(obstacle_settings())
    body.commit()
    body.sector(6, 300, merge_tree_frame())
    body.sector(0, 301, chain_frame())
    body.sector(5, 302, ladder_frame())

    # Binomial label trees, with a run break above the merge threshold
    deep = obstacle_settings()
    deep[RUN_BREAK] = 120
    body.configure(deep)
    body.commit()
    body.sector(7, 303, binomial_frame())

    # Random levels, with runs that break and rejoin between columns
    mixed = obstacle_settings()
    mixed[RUN_BREAK] = 70
    body.configure(mixed)
    body.commit()
    body.sector(6, 305, level_frame(rng(38)))
    body.configure(base_settings())
    body.commit()

    # Mount heights alternating
    for number in (150, 151):
        body.sector(0, number, alternating(rng(10 + number), 0))
        body.sector(1, number, alternating(rng(20 + number), 1))

    # Far band without points
    body.sector(4, 91, empty_far_band(rng(7)))
    return base_settings(), body


def cluttered(rng, sensor=0):
    scene = Scene(sensor, Ground([0.0, 0.01, 0.0, 0.0]))
    scene.add(car(600), car(1100))
    scene.add(Surface(1500, 150, 1400, kind=VEGETATION, hit=0.9, through=0.4, depth=800, intensity=(8, 40)))
    return render(scene, rng)


def case_overflow():
    seed = 33
    body = Stimulus()
    random_sectors(body, seed, [(2, 400, "street")])
    body.sector(0, 401, cluttered(random.Random(seed * 100 + 1)))
    body.configure(obstacle_settings())
    body.commit()
    body.sector(7, 402, allocation_frame(126))
    body.sector(7, 403, allocation_frame(127))
    body.configure(base_settings())
    body.commit()
    random_sectors(body, seed + 1, [(2, 404, "trees")])
    return base_settings(), body


def case_malformed():
    seed = 44
    body = Stimulus()

    def beats(index, sensor, number, style):
        return sector_beats(sensor, number, urban_frame(seed * 100 + index, sensor, style))

    # Clean sector, then a lost packet of columns 6 and 7
    body.sector(0, 300, urban_frame(seed * 100, 0, "street"))
    lost = beats(1, 0, 301, "parking")
    for column in range(6):
        body.send(lost[column])

    # Another sensor: short column, swapped, duplicate and late beats
    columns = beats(2, 1, 40, "street")
    for column in range(8):
        sent = list(columns[column])
        if column == 2:
            sent = sent[:182]
            sent[-1] = sent[-1][:2] + (1,)
        elif column == 4:
            sent[100], sent[101] = sent[101], sent[100]
            sent[150], sent[152] = sent[152], sent[150]
        elif column == 5:
            sent.insert(61, sent[60])
        elif column == 6:
            sent.insert(128, columns[1][10])
        body.send(sent)

    # Sector starting at column 3
    late = beats(3, 2, 77, "trees")
    for column in range(3, 8):
        body.send(late[column])

    # Column 4 missing, column 7 cut without tlast, closed by another sensor
    cut = beats(4, 1, 41, "open")
    for column in (0, 1, 2, 3, 5, 6):
        body.send(cut[column])
    body.send(cut[7][:121])
    early = beats(5, 0, 302, "street")
    for column in range(7):
        body.send(early[column])
    last = list(early[7][:201])
    last[-1] = last[-1][:2] + (1,)
    body.send(last)

    # Columns without tlast, the sector left open and closed by the next one
    silent = beats(6, 2, 78, "parking")
    for column in range(8):
        sent = list(silent[column])
        if column in (3, 7):
            sent[-1] = sent[-1][:2] + (0,)
        body.send(sent)
    body.sector(0, 303, urban_frame(seed * 100 + 7, 0, "open"))
    return base_settings(), body


def case_config():
    seed = 55
    body = Stimulus()
    settings = base_settings()
    plan = ((0, "street"), (2, "trees"), (2, "street"), (3, "parking"), (3, "street"), (0, "trees"), (0, "open"))
    scenes = [urban_frame(seed * 100 + index, sensor, style) for index, (sensor, style) in enumerate(plan)]

    # Commit while a sector fills
    first = sector_beats(0, 40, scenes[0])
    for column in range(4):
        body.send(first[column])
    changed = dict(settings)
    changed[INTENSITY_MIN] = 16
    changed[GROUND_THRESH] = 30
    body.configure(changed)
    body.commit()
    for column in range(4, 8):
        body.send(first[column])

    # Commit while the previous sector fits
    body.sector(2, 41, scenes[1])
    body.idle(300)
    changed[BAND_EDGE0] = pack16(1000, 2000)
    changed[BAND_EDGE1] = pack16(4000)
    changed[RESID_THRESH] = 25
    for band, seed_height in enumerate((25, 35, 60, 120)):
        changed[SEED_HEIGHT + 4 * band] = pack16(seed_height)
    changed[MOUNT_HEIGHT + 4 * 2] = pack16(mount(2) + 9)
    body.configure(changed)
    body.commit()

    # Commit while the previous sector is labelled
    body.sector(2, 42, scenes[2])
    body.idle(2400)
    changed[RUN_BREAK] = 30
    changed[MERGE_THRESH] = 80
    changed[MOUNT_HEIGHT + 4 * 3] = pack16(mount(3) - 12)
    for band, (a, b, c) in enumerate(((-200, 100, -6), (0, 0, 0), (300, -300, 20), (-50, 50, -25))):
        changed[DEFAULT_AB + 8 * band] = pack16(a, b)
        changed[DEFAULT_C + 8 * band] = pack16(c)
    body.configure(changed)
    body.commit()

    # Writes without a commit take no effect until the commit inside the next fill
    body.sector(3, 43, scenes[3])
    changed[GROUND_THRESH] = 8
    changed[INTENSITY_MIN] = 40
    changed[BAND_EDGE0] = pack16(1500, 3000)
    body.configure(changed)
    fifth = sector_beats(3, 44, scenes[4])
    for column in range(2):
        body.send(fifth[column])
    body.commit()
    for column in range(2, 8):
        body.send(fifth[column])

    # Back to the base settings between idle sectors
    body.sector(0, 45, scenes[5])
    body.wait_idle()
    body.configure(settings)
    body.commit()
    body.sector(0, 46, scenes[6])
    return settings, body


def case_degenerate():
    seed = 66
    body = Stimulus()
    settings = base_settings()
    rng = lambda index: random.Random(seed * 100 + index)

    # Bands of 0, 1 and 2 points
    sparse = dict(settings)
    sparse[BAND_EDGE0] = pack16(100, 2500)
    sparse[BAND_EDGE1] = pack16(3500)
    body.configure(sparse)
    body.commit()
    scene = Scene(1, Ground([0.0, 0.0, 0.01, 0.0])).add(car(900, range(0, 4)))
    frame = render(scene, rng(1))
    frame = thin(thin(frame, 2500, 3500, 1), 3500, 65536, 2)
    body.sector(1, 120, frame)

    # Points on a line in band 1, three points in band 2, none in band 3
    body.configure(settings)
    body.commit()
    scene = Scene(0, Ground([0.01, 0.0, 0.0, 0.0])).add(pedestrian(800, range(4, 8)))
    frame = render(scene, rng(2))
    frame = keep_column(frame, EDGES[0], EDGES[1], 0)
    frame = thin(thin(frame, EDGES[1], EDGES[2], 3), EDGES[2], 65536, 0)
    body.sector(0, 0, frame)

    # No seed point, with a good and then a far default plane
    no_seed = dict(settings)
    for band in range(4):
        no_seed[SEED_HEIGHT + 4 * band] = pack16(-300)
        no_seed[DEFAULT_AB + 8 * band] = 0
        no_seed[DEFAULT_C + 8 * band] = 0
    body.configure(no_seed)
    body.commit()
    scene = Scene(4, Ground([0.0, 0.0, 0.0, 0.0])).add(car(900, range(0, 6)), building(4000, 1280))
    body.sector(4, 200, render(scene, rng(3)))
    for band in range(4):
        no_seed[DEFAULT_C + 8 * band] = pack16(400)
    body.configure(no_seed)
    body.commit()
    scene = Scene(5, Ground([0.0, 0.0, 0.0, 0.0])).add(car(700, range(2, 8)), pedestrian(1600))
    body.sector(5, 201, render(scene, rng(4)))

    # A sector without any return, so no label and no record
    body.sector(6, 40, Frame())
    return settings, body


def case_bp():
    body = Stimulus()
    random_sectors(body, 77, [(0, 10, "street"), (3, 11, "trees"), (6, 12, "parking"), (0, 11, "street")])
    return base_settings(), body


def case_short():
    body = Stimulus()
    random_sectors(body, 88, [(2, 500, "street"), (5, 501, "parking"), (2, 501, "trees")])
    return base_settings(), body


def case_union_bound():
    # The binomial sector of the review scenes, then the ladder of trees,
    # with the same run break and merge threshold
    body = Stimulus()
    deep = obstacle_settings()
    deep[RUN_BREAK] = 120
    body.configure(deep)
    body.commit()
    body.sector(7, 303, binomial_frame())
    body.sector(7, 304, ladder_of_trees_frame())
    return base_settings(), body


CASES_TABLE = [
    ("workload", case_workload,
     "Twelve urban sectors from four sensors back to back, with a dense truck sector and a sector without ground."),
    ("review_scenes", case_review_scenes,
     "Fence and wall, a wall across sectors with and without another sensor between, merge trees of depth three, "
     "the chain scene, a ladder that joins every label 1 to 254, binomial label trees seven links deep, "
     "runs on random range levels, alternating mount heights and a band without points."),
    ("overflow", case_overflow,
     "A cluttered sector past 254 runs, sectors of exactly 254 and 255 runs, and a sector after them."),
    ("malformed", case_malformed,
     "Lost columns, a short column, swapped, duplicate and late beats, a sector starting at column 3 "
     "and sectors left open."),
    ("config", case_config,
     "Commits while a sector fills, fits and is labelled, and writes that wait for a later commit."),
    ("degenerate", case_degenerate,
     "Bands of 0 to 3 points, points on a line, fits without seed points and a sector without any return."),
    ("bp", case_bp, "Four urban sectors for backpressure on both output streams."),
    ("short", case_short, "Three urban sectors for the reset tests."),
]


# Directed cases stand apart from the index above, which lists the scene
# cases, and have an index of their own.
DIRECTED_CASES = [
    ("union_bound", case_union_bound,
     "The binomial label trees of the review scenes, then a star of 66 labels that loses once a column "
     "to binomial trees of rank 1 to 5 in columns 2 to 6, for the union bound of the label pass."),
]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def build_case(function):
    settings, body = function()
    records = assemble(settings, body)
    engine = model.run(records)
    files = {"stim.hex": "\n".join([model.format_record(model.OP_COUNT, 0, len(records))]
                                   + [model.format_record(*record) for record in records]) + "\n"}
    files.update(model.expected_files(engine))
    summary = {
        "sectors": len(engine.results),
        "beats": sum(1 for record in records if record[0] == model.OP_BEAT),
        "records": len(records),
        "labels": sum(result.labels for result in engine.results),
        "overflow": sum(result.overflow_runs for result in engine.results),
        "degenerate": sum(sum(result.degenerate) for result in engine.results),
        "depth": max(result.depth for result in engine.results),
        "linked": sum(result.linked for result in engine.results),
        "unions": sum(result.unions for result in engine.results),
    }
    return files, summary


def index_text(summaries):
    intro = ["Every case folder holds stim.hex, lbl.hex, dsc.hex and regs.hex in the",
             "format given in Reference model, section 2. The scenes are synthetic and",
             "made with fixed seeds. The cases and their sizes are listed below. Labels",
             "are the allocated labels summed over the sectors, overflow the runs given",
             "label 255, degenerate the final planes that are default planes, linked the",
             "sectors that continue the sector labelled before them, and depth the",
             "longest parent chain that the unions build before any find shortens it."]
    columns = (("Sectors", "sectors"), ("Beats", "beats"), ("Records", "records"), ("Labels", "labels"),
               ("Overflow", "overflow"), ("Degenerate", "degenerate"), ("Linked", "linked"),
               ("Depth", "depth"))
    return case_index("Test cases", intro, columns, "The scenes of each case are described below.",
                      summaries)


def directed_index_text(summaries):
    intro = ["Each directed case drives one unit of the engine to a limit that the",
             "Tortosa-PCS plan derives, and has a testbench run of its own. The folders",
             "hold the same four files as the cases in Test cases. Labels are the",
             "allocated labels summed over the sectors, unions the unions that the run",
             "former raises, and depth the longest parent chain that the unions build",
             "before any find shortens it."]
    columns = (("Sectors", "sectors"), ("Beats", "beats"), ("Records", "records"), ("Labels", "labels"),
               ("Unions", "unions"), ("Depth", "depth"))
    return case_index("Directed cases", intro, columns, "The sectors of each case are described below.",
                      summaries)


def case_index(title, intro, columns, closing, summaries):
    lines = [f".. Generated by model/gen_cases.py; remake with {COMMAND}.",
             "",
             "=" * len(title),
             title,
             "=" * len(title),
             ""]
    lines += intro
    lines.append("")
    header = ("Case",) + tuple(heading for heading, _ in columns)
    rows = [header] + [(name,) + tuple(str(summary[key]) for _, key in columns)
                       for name, summary, _ in summaries]
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    lines.append(closing)
    lines.append("")
    for name, _, text in summaries:
        lines.append(name)
        lines += textwrap.wrap(text, 76, initial_indent="   ", subsequent_indent="   ")
        lines.append("")
    return "\n".join(lines)


def generate(folder, only=None):
    summaries = {}
    for table in (CASES_TABLE, DIRECTED_CASES):
        summaries[id(table)] = []
        for name, function, text in table:
            if only and name not in only:
                continue
            started = time.monotonic()
            files, summary = build_case(function)
            case_folder = folder / name
            case_folder.mkdir(parents=True, exist_ok=True)
            for file_name, content in files.items():
                (case_folder / file_name).write_text(content)
            summaries[id(table)].append((name, summary, text))
            print(f"{name:14s} sectors {summary['sectors']:3d} beats {summary['beats']:6d}"
                  f" records {summary['records']:6d} labels {summary['labels']:5d}"
                  f" overflow {summary['overflow']:4d} degenerate {summary['degenerate']:3d}"
                  f" depth {summary['depth']} in {time.monotonic() - started:.1f} s")
    if not only:
        (folder / "index.rst").write_text(index_text(summaries[id(CASES_TABLE)]))
        (folder / "directed.rst").write_text(directed_index_text(summaries[id(DIRECTED_CASES)]))


def compare(generated, committed):
    differences = []
    names = {path.relative_to(generated) for path in generated.rglob("*") if path.is_file()}
    names |= {path.relative_to(committed) for path in committed.rglob("*") if path.is_file()}
    for name in sorted(names):
        left = generated / name
        right = committed / name
        if not right.is_file():
            differences.append(f"{name}: missing from {committed}")
        elif not left.is_file():
            differences.append(f"{name}: not made by the generator")
        elif left.read_bytes() != right.read_bytes():
            differences.append(f"{name}: differs")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected outputs.")
    parser.add_argument("--out", type=Path, default=CASES, help="case folder to write")
    parser.add_argument("--check", action="store_true",
                        help="generate into --work and compare with --out instead of writing it")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "model" / "cases",
                        help="scratch folder for --check")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    arguments = parser.parse_args()

    if arguments.check and arguments.case:
        print("gen_cases: --check compares every case, so --case is not allowed", file=sys.stderr)
        return 1

    started = time.monotonic()
    target = arguments.work if arguments.check else arguments.out
    if arguments.check and target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True, exist_ok=True)
    try:
        generate(target, arguments.case)
    except (model.ModelError, RuntimeError) as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    print(f"generated in {time.monotonic() - started:.1f} s")

    if arguments.check:
        differences = compare(target, arguments.out)
        for line in differences:
            print(f"gen_cases: {line}", file=sys.stderr)
        if differences:
            return 1
        print(f"cases identical to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
