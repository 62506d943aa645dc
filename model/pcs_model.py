#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pcs_model.py
# Bit-exact transaction model of the engine
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL            = 0x004
SECTOR_COUNT    = 0x014
OVERFLOW_COUNT  = 0x018
MALFORMED_COUNT = 0x01C
MOUNT_HEIGHT    = 0x040
INTENSITY_MIN   = 0x060
BAND_EDGE0      = 0x064
BAND_EDGE1      = 0x068
SEED_HEIGHT     = 0x070
RESID_THRESH    = 0x080
GROUND_THRESH   = 0x084
RUN_BREAK       = 0x088
MERGE_THRESH    = 0x08C
DEFAULT_AB      = 0x0A0
DEFAULT_C       = 0x0A4
TABLE_CMD       = 0x100
TABLE_DATA      = 0x104

# Writable registers with their reset values and write masks. Writes to any
# other address, IRQ_STATUS, IRQ_ENABLE and RUN_SCALE included, change no
# output.
CONFIG_REGISTERS = {
    CTRL:          (0x00000000, 0x00000001),
    INTENSITY_MIN: (0x00000000, 0x000000FF),
    BAND_EDGE0:    (0x07D003E8, 0xFFFFFFFF),
    BAND_EDGE1:    (0x00000FA0, 0x0000FFFF),
    RESID_THRESH:  (0x00000014, 0x0000FFFF),
    GROUND_THRESH: (0x00000014, 0x0000FFFF),
    RUN_BREAK:     (0x00000032, 0x0000FFFF),
    MERGE_THRESH:  (0x00000032, 0x0000FFFF),
}
for _sensor in range(8):
    CONFIG_REGISTERS[MOUNT_HEIGHT + 4 * _sensor] = (0, 0x0000FFFF)
for _band in range(4):
    CONFIG_REGISTERS[SEED_HEIGHT + 4 * _band] = (0x0000001E, 0x0000FFFF)
    CONFIG_REGISTERS[DEFAULT_AB + 8 * _band] = (0, 0xFFFFFFFF)
    CONFIG_REGISTERS[DEFAULT_C + 8 * _band] = (0, 0x0000FFFF)

OTHER_REGISTERS = {TABLE_CMD: (0, 0x000003FF)}
for _index in range(4):
    OTHER_REGISTERS[TABLE_DATA + 4 * _index] = (0, 0xFFFFFFFF)

COMMIT      = 1 << 1
TABLE_WRITE = 1 << 9

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

PLANE_FRACTION = 14
SOLVER_BITS    = 24
TABLE_FRACTION = 15

COLUMNS          = 8
RINGS            = 128
POSITIONS        = 2 * RINGS
SECTOR_POSITIONS = COLUMNS * POSITIONS
OVERFLOW_LABEL   = 255

CLASS_NONE        = 0
CLASS_GROUND      = 1
CLASS_LABELLED    = 2
CLASS_UNCLUSTERED = 3

NO_RETURN = (0, 0, 0, 0)


class ModelError(Exception):
    pass


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits=16):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def count16(value):
    return min(value, 0xFFFF)


# ----------------------------------------------------------------------------
# Configuration copy of one sector
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, registers):
        self.enable = registers[CTRL] & 1
        self.mount = [signed(registers[MOUNT_HEIGHT + 4 * s]) for s in range(8)]
        self.intensity_min = registers[INTENSITY_MIN] & 0xFF
        self.edges = (registers[BAND_EDGE0] & 0xFFFF,
                      registers[BAND_EDGE0] >> 16,
                      registers[BAND_EDGE1] & 0xFFFF)
        self.seed = [signed(registers[SEED_HEIGHT + 4 * b]) for b in range(4)]
        self.resid = registers[RESID_THRESH] & 0xFFFF
        self.ground = registers[GROUND_THRESH] & 0xFFFF
        self.run_break = registers[RUN_BREAK] & 0xFFFF
        self.merge = registers[MERGE_THRESH] & 0xFFFF
        self.default = []
        for b in range(4):
            ab = registers[DEFAULT_AB + 8 * b]
            c = registers[DEFAULT_C + 8 * b]
            self.default.append((signed(ab), signed(ab >> 16), signed(c)))

    def band(self, distance):
        for band, edge in enumerate(self.edges):
            if distance < edge:
                return band
        return 3


# ----------------------------------------------------------------------------
# Plane solver
# ----------------------------------------------------------------------------

def new_sums():
    return [0] * 9


def add_point(sums, x, y, z):
    sums[0] += 1
    sums[1] += x
    sums[2] += y
    sums[3] += z
    sums[4] += x * x
    sums[5] += x * y
    sums[6] += y * y
    sums[7] += x * z
    sums[8] += y * z


def solve(sums, default):
    n, sx, sy, sz, sxx, sxy, syy, sxz, syz = sums
    if n < 3:
        return default, True

    centred = [n * sxx - sx * sx,
               n * sxy - sx * sy,
               n * syy - sy * sy,
               n * sxz - sx * sz,
               n * syz - sy * sz]
    largest = max(abs(value) for value in centred)
    shift = max(0, largest.bit_length() - SOLVER_BITS)
    cxx, cxy, cyy, cxz, cyz = (value >> shift for value in centred)

    det = cxx * cyy - cxy * cxy
    if det <= 0:
        return default, True
    na = cxz * cyy - cyz * cxy
    nb = cyz * cxx - cxz * cxy

    a = trunc_div(na << PLANE_FRACTION, det)
    b = trunc_div(nb << PLANE_FRACTION, det)
    c = trunc_div((sz << PLANE_FRACTION) - a * sx - b * sy, n << PLANE_FRACTION)
    if not (fits(a) and fits(b) and fits(c)):
        return default, True
    return (a, b, c), False


def residual(plane, x, y, z):
    a, b, c = plane
    return z - (c + ((a * x + b * y) >> PLANE_FRACTION))


# ----------------------------------------------------------------------------
# Sector
# ----------------------------------------------------------------------------

class Sector:
    def __init__(self, sensor, number, config):
        self.sensor = sensor
        self.number = number
        self.config = config
        self.points = [NO_RETURN] * SECTOR_POSITIONS
        self.expected = 0
        self.filled = 0
        self.dropped = 0


class SectorResult:
    def __init__(self, sector):
        self.sensor = sector.sensor
        self.number = sector.number
        self.linked = False
        self.planes = []
        self.degenerate = []
        self.seed_degenerate = []
        self.fit_points = []
        self.labels = 0
        self.overflow_used = False
        self.overflow_runs = 0
        self.unions = 0
        self.depth = 0
        self.ground = 0
        self.clustered = 0
        self.unclustered = 0
        self.overflow_points = 0
        self.filled = sector.filled
        self.dropped = sector.dropped


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self):
        self.registers = {address: reset for address, (reset, _) in CONFIG_REGISTERS.items()}
        for address, (reset, _) in OTHER_REGISTERS.items():
            self.registers[address] = reset
        self.shadow = Config(self.registers)
        self.tables = [[None] * 256, [None] * 256]

        self.open = None
        self.ring_state = [None] * RINGS
        self.previous_pass = None

        self.sector_count = 0
        self.overflow_count = 0
        self.malformed_count = 0

        self.label_beats = []
        self.descriptor_beats = []
        self.results = []

    # ------------------------------------------------------------------------
    # Control port
    # ------------------------------------------------------------------------

    def ahb_write(self, address, value):
        address &= 0xFFC
        value &= 0xFFFFFFFF
        masks = CONFIG_REGISTERS.get(address) or OTHER_REGISTERS.get(address)
        if masks is None:
            return
        self.registers[address] = value & masks[1]

        if address == CTRL and value & COMMIT:
            self.shadow = Config(self.registers)
        if address == TABLE_CMD:
            self.table_command(value)

    def table_command(self, value):
        word = value & 0xFF
        table = (value >> 8) & 1
        if value & TABLE_WRITE:
            data = 0
            for index in range(4):
                data |= self.registers[TABLE_DATA + 4 * index] << (32 * index)
            self.tables[table][word] = data
            return
        data = self.tables[table][word]
        if data is None:
            raise ModelError(f"table {table} word {word} read before it was written")
        for index in range(4):
            self.registers[TABLE_DATA + 4 * index] = (data >> (32 * index)) & 0xFFFFFFFF

    def table_write(self, table, word, data):
        for index in range(4):
            self.ahb_write(TABLE_DATA + 4 * index, (data >> (32 * index)) & 0xFFFFFFFF)
        self.ahb_write(TABLE_CMD, TABLE_WRITE | (table << 8) | word)

    def table_entry(self, table, entry):
        data = self.tables[table][entry >> 2]
        if data is None:
            raise ModelError(f"table {table} entry {entry} used before it was written")
        value = data >> (32 * (entry & 3))
        return signed(value), signed(value >> 16)

    def wait_idle(self):
        if self.open is not None:
            raise ModelError("waiting for idle with a sector open never ends")

    def counters(self):
        return {SECTOR_COUNT:    self.sector_count & 0xFFFFFFFF,
                OVERFLOW_COUNT:  self.overflow_count & 0xFFFFFFFF,
                MALFORMED_COUNT: self.malformed_count & 0xFFFFFFFF}

    # ------------------------------------------------------------------------
    # Ingest and framing
    # ------------------------------------------------------------------------

    def beat(self, tdata, tuser, tlast):
        if not self.shadow.enable:
            raise ModelError("a point beat is never accepted while ENABLE is 0")
        distance = tdata & 0xFFFF
        ring = (tdata >> 16) & 0x7F
        second = (tdata >> 23) & 1
        intensity = (tdata >> 24) & 0xFF
        column = tuser & 0xFFF
        sensor = (tuser >> 12) & 7
        number = column >> 3
        column_in_sector = column & 7

        sector = self.open
        if sector is not None and (sector.sensor, sector.number) != (sensor, number):
            self.close()
            sector = None
        if sector is None:
            sector = Sector(sensor, number, self.shadow)
            self.open = sector

        index = column_in_sector * POSITIONS + 2 * ring + second
        if index < sector.expected:
            sector.dropped += 1
            self.malformed_count += 1
            return

        self.fill(sector, index)
        if intensity >= sector.config.intensity_min:
            sector.points[index] = self.convert(sector.config, sensor, ring, column, distance)
        sector.expected = index + 1

        if tlast:
            self.fill(sector, (column_in_sector + 1) * POSITIONS)
            if column_in_sector == COLUMNS - 1:
                self.close()

    def fill(self, sector, end):
        count = end - sector.expected
        sector.filled += count
        self.malformed_count += count
        sector.expected = end

    def convert(self, config, sensor, ring, column, distance):
        if distance == 0:
            return NO_RETURN
        cos_el, sin_el = self.table_entry(0, RINGS * sensor + ring)
        cos_az, sin_az = self.table_entry(1, column & 0x3FF)

        rxy = (distance * cos_el) >> TABLE_FRACTION
        rz = (distance * sin_el) >> TABLE_FRACTION
        u = (rxy * cos_az) >> TABLE_FRACTION
        v = (rxy * sin_az) >> TABLE_FRACTION

        quadrant = column >> 10
        x, y = ((u, v), (-v, u), (-u, -v), (v, -u))[quadrant]
        z = rz + config.mount[sensor]
        return (saturate(x), saturate(y), saturate(z), distance)

    def close(self):
        sector = self.open
        self.fill(sector, SECTOR_POSITIONS)
        self.open = None

        result = SectorResult(sector)
        self.fit(sector, result)
        self.label(sector, result)
        self.results.append(result)
        self.sector_count += 1
        self.overflow_count += result.overflow_runs

    # ------------------------------------------------------------------------
    # Ground fit
    # ------------------------------------------------------------------------

    def fit(self, sector, result):
        config = sector.config
        points = [p for p in sector.points if p[3] != 0]

        sums = [new_sums() for _ in range(4)]
        for x, y, z, distance in points:
            band = config.band(distance)
            if z < config.seed[band]:
                add_point(sums[band], x, y, z)
        planes = []
        for band in range(4):
            plane, degenerate = solve(sums[band], config.default[band])
            planes.append(plane)
            result.seed_degenerate.append(degenerate)

        for _ in range(3):
            sums = [new_sums() for _ in range(4)]
            for x, y, z, distance in points:
                band = config.band(distance)
                if abs(residual(planes[band], x, y, z)) <= config.resid:
                    add_point(sums[band], x, y, z)
            solved = [solve(sums[band], config.default[band]) for band in range(4)]
            planes = [plane for plane, _ in solved]

        result.planes = planes
        result.degenerate = [degenerate for _, degenerate in solved]
        result.fit_points = [band_sums[0] for band_sums in sums]

    # ------------------------------------------------------------------------
    # Label pass
    # ------------------------------------------------------------------------

    def label(self, sector, result):
        config = sector.config
        planes = result.planes
        previous = self.previous_pass
        linked = (previous is not None and previous[0] == sector.sensor
                  and previous[1] == (sector.number - 1) % 512)
        result.linked = linked
        self.previous_pass = (sector.sensor, sector.number)

        parent = {}
        rank = {}
        boxes = {}
        next_label = 1
        state = self.ring_state

        def allocate():
            nonlocal next_label
            if next_label < OVERFLOW_LABEL:
                label = next_label
                next_label += 1
                parent[label] = label
                rank[label] = 0
                return label
            result.overflow_used = True
            return OVERFLOW_LABEL

        def find(label):
            while parent[label] != label:
                label = parent[label]
            return label

        def union(first, second):
            result.unions += 1
            first = find(first)
            second = find(second)
            if first == second:
                return
            if rank[first] < rank[second]:
                parent[first] = second
            elif rank[second] < rank[first]:
                parent[second] = first
            else:
                low, high = min(first, second), max(first, second)
                parent[high] = low
                rank[low] += 1

        def account(label, point):
            x, y, z, _ = point
            box = boxes.get(label)
            if box is None:
                boxes[label] = [1, x, x, y, y, z, z, False]
                return
            box[0] += 1
            box[1] = min(box[1], x)
            box[2] = max(box[2], x)
            box[3] = min(box[3], y)
            box[4] = max(box[4], y)
            box[5] = min(box[5], z)
            box[6] = max(box[6], z)

        # Column order
        for column in range(COLUMNS):
            below = None
            for ring in range(RINGS):
                base = column * POSITIONS + 2 * ring
                word = (sector.points[base], sector.points[base + 1])

                classes = [CLASS_NONE, CLASS_NONE]
                heights = [0, 0]
                labels = [0, 0]
                for index, (x, y, z, distance) in enumerate(word):
                    if distance == 0:
                        continue
                    height = residual(planes[config.band(distance)], x, y, z)
                    heights[index] = saturate(height)
                    classes[index] = CLASS_GROUND if abs(height) <= config.ground else CLASS_UNCLUSTERED

                if classes[0] == CLASS_UNCLUSTERED:
                    selected = 0
                elif classes[1] == CLASS_UNCLUSTERED:
                    selected = 1
                else:
                    selected = None

                if selected is None:
                    state[ring] = None
                    below = None
                else:
                    distance = word[selected][3]
                    previous_state = state[ring]
                    cont = (column > 0 and previous_state is not None
                            and abs(distance - previous_state[0]) <= config.run_break)
                    near_below = below is not None and abs(distance - below[0]) <= config.merge

                    if cont:
                        label = previous_state[1]
                    elif near_below:
                        label = below[1]
                    else:
                        label = allocate()
                    if not cont and label == OVERFLOW_LABEL:
                        result.overflow_runs += 1
                    if (cont and near_below and label != below[1]
                            and label != OVERFLOW_LABEL and below[1] != OVERFLOW_LABEL):
                        union(label, below[1])

                    labels[selected] = label
                    classes[selected] = CLASS_LABELLED
                    account(label, word[selected])
                    if (column == 0 and linked and previous_state is not None
                            and abs(distance - previous_state[0]) <= config.run_break):
                        boxes[label][7] = True

                    other = 1 - selected
                    if classes[other] == CLASS_UNCLUSTERED and abs(word[other][3] - distance) <= config.merge:
                        labels[other] = label
                        classes[other] = CLASS_LABELLED
                        account(label, word[other])

                    state[ring] = (distance, label)
                    below = (distance, label)

                for index in range(2):
                    if classes[index] == CLASS_GROUND:
                        result.ground += 1
                    elif classes[index] == CLASS_LABELLED:
                        result.clustered += 1
                        if labels[index] == OVERFLOW_LABEL:
                            result.overflow_points += 1
                    elif classes[index] == CLASS_UNCLUSTERED:
                        result.unclustered += 1

                tdata = (labels[0] | labels[1] << 8 | classes[0] << 16 | classes[1] << 18
                         | ring << 20 | column << 27
                         | (heights[0] & 0xFFFF) << 32 | (heights[1] & 0xFFFF) << 48)
                last = column == COLUMNS - 1 and ring == RINGS - 1
                self.label_beats.append((int(last), tdata))

        allocated = list(range(1, next_label))
        if result.overflow_used:
            allocated.append(OVERFLOW_LABEL)
        result.labels = len(allocated)
        self.fold(sector, result, allocated, parent, find, boxes)

        for label in range(1, next_label):
            depth = 0
            while parent[label] != label:
                label = parent[label]
                depth += 1
            result.depth = max(result.depth, depth)

    # ------------------------------------------------------------------------
    # Fold and descriptor stream
    # ------------------------------------------------------------------------

    def fold(self, sector, result, allocated, parent, find, boxes):
        roots = {label: (OVERFLOW_LABEL if label == OVERFLOW_LABEL else find(label)) for label in allocated}
        totals = {}
        for label in allocated:
            box = boxes[label]
            total = totals.get(roots[label])
            if total is None:
                totals[roots[label]] = list(box)
                continue
            total[0] += box[0]
            total[1] = min(total[1], box[1])
            total[2] = max(total[2], box[2])
            total[3] = min(total[3], box[3])
            total[4] = max(total[4], box[4])
            total[5] = min(total[5], box[5])
            total[6] = max(total[6], box[6])
            total[7] = total[7] or box[7]

        beats = []
        degenerate_mask = sum(1 << band for band in range(4) if result.degenerate[band])
        header = (sector.sensor | sector.number << 3 | int(result.linked) << 12
                  | degenerate_mask << 13 | len(allocated) << 17
                  | count16(result.ground) << 32 | count16(result.clustered) << 48
                  | count16(result.unclustered) << 64 | count16(result.overflow_points) << 80
                  | count16(result.filled) << 96 | count16(result.dropped) << 112)
        beats.append(header)

        for band in range(4):
            a, b, c = result.planes[band]
            points = min(result.fit_points[band], 0xFFF)
            beats.append((a & 0xFFFF) | (b & 0xFFFF) << 16 | (c & 0xFFFF) << 32 | points << 48
                         | int(result.degenerate[band]) << 60
                         | int(result.seed_degenerate[band]) << 61 | band << 62)

        for label in allocated:
            root = roots[label]
            box = totals[label] if root == label else boxes[label]
            count, x_min, x_max, y_min, y_max, z_min, z_max, continuation = box
            beats.append(label | root << 8 | count << 16 | int(continuation) << 28
                         | int(label == OVERFLOW_LABEL) << 29
                         | (x_min & 0xFFFF) << 32 | (x_max & 0xFFFF) << 48
                         | (y_min & 0xFFFF) << 64 | (y_max & 0xFFFF) << 80
                         | (z_min & 0xFFFF) << 96 | (z_max & 0xFFFF) << 112)

        for index, beat in enumerate(beats):
            self.descriptor_beats.append((int(index == len(beats) - 1), beat))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

OP_BEAT  = 1
OP_WRITE = 2
OP_TABLE = 3
OP_IDLE  = 4
OP_WAIT  = 5
OP_COUNT = 15


def format_record(op, aux, data):
    return f"{op:01x}{aux:07x}{data:032x}"


def parse_stimulus(path):
    lines = Path(path).read_text().split()
    if not lines:
        raise ModelError(f"{path}: empty")
    records = []
    for number, line in enumerate(lines, 1):
        if len(line) != 40:
            raise ModelError(f"{path}:{number}: record is not 40 hex digits")
        try:
            value = int(line, 16)
        except ValueError:
            raise ModelError(f"{path}:{number}: not hexadecimal") from None
        records.append((value >> 156, (value >> 128) & 0xFFFFFFF, value & ((1 << 128) - 1)))
    op, _, count = records[0]
    if op != OP_COUNT or count != len(records) - 1:
        raise ModelError(f"{path}: first record must be op 15 with the count of the records after it")
    return records[1:]


def run(records, engine=None):
    engine = engine or Engine()
    for op, aux, data in records:
        if op == OP_BEAT:
            engine.beat(data & 0xFFFFFFFF, aux & 0x7FFF, (aux >> 15) & 1)
        elif op == OP_WRITE:
            engine.ahb_write(aux & 0xFFF, data & 0xFFFFFFFF)
        elif op == OP_TABLE:
            engine.table_write((aux >> 8) & 1, aux & 0xFF, data)
        elif op == OP_IDLE:
            pass
        elif op == OP_WAIT:
            engine.wait_idle()
        else:
            raise ModelError(f"unknown record op {op}")
    return engine


def expected_files(engine):
    label_lines = [f"{len(engine.label_beats):017x}"]
    label_lines += [f"{last << 64 | data:017x}" for last, data in engine.label_beats]
    descriptor_lines = [f"{len(engine.descriptor_beats):033x}"]
    descriptor_lines += [f"{last << 128 | data:033x}" for last, data in engine.descriptor_beats]
    counters = engine.counters()
    register_lines = [f"{len(counters):011x}"]
    register_lines += [f"{address << 32 | value:011x}" for address, value in counters.items()]
    return {"lbl.hex": "\n".join(label_lines) + "\n",
            "dsc.hex": "\n".join(descriptor_lines) + "\n",
            "regs.hex": "\n".join(register_lines) + "\n"}


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a stimulus file.")
    parser.add_argument("stimulus", help="stim.hex of a case")
    parser.add_argument("--out", help="folder for lbl.hex, dsc.hex and regs.hex")
    arguments = parser.parse_args()

    try:
        engine = run(parse_stimulus(arguments.stimulus))
    except ModelError as error:
        print(f"pcs_model: {error}", file=sys.stderr)
        return 1

    for result in engine.results:
        print(f"sensor {result.sensor} sector {result.number:3d} linked {int(result.linked)}"
              f" labels {result.labels:3d} overflow {result.overflow_runs:3d}"
              f" degenerate {sum(result.degenerate)} ground {result.ground:4d}"
              f" clustered {result.clustered:4d} unclustered {result.unclustered:4d}")
    for address, value in engine.counters().items():
        print(f"register 0x{address:03x} = {value}")

    if arguments.out:
        folder = Path(arguments.out)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in expected_files(engine).items():
            (folder / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
