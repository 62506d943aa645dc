#!/usr/bin/env python3
# ============================================================================
# pcs_solver_vectors.py
# Test vectors for the plane solver unit testbench
# ============================================================================
"""Write band records for pcs_solver_tb.sv, one hex line a band.

Each line holds, from the most significant bit: an 8-bit group number (0xFF
closes the file), the packed sums_t, the default plane, the expected plane and
the expected degenerate bit. Four lines make one solve. The expected values
come from the solver arithmetic of the plan, section 4.2, written out again
here with Python integers.
"""

import argparse
import math
import random
import sys

PLANE_FRACTION = 14
KEPT_BITS = 24

GROUPS = {
    1: "plane",
    2: "wedge",
    3: "line",
    4: "small",
    5: "extreme",
    6: "boundary",
    7: "determinant",
    8: "raw",
    9: "exact",
}
END_GROUP = 0xFF

# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------


def quotient_toward_zero(numerator, denominator):
    magnitude = abs(numerator) // abs(denominator)
    return magnitude if (numerator < 0) == (denominator < 0) else -magnitude


def in_int16(value):
    return -32768 <= value <= 32767


def solve(sums):
    """Return (a, b, c, det, reason); reason is None for a good plane."""
    n, sx, sy, sz, sxx, sxy, syy, sxz, syz = sums
    centred = [n * sxx - sx * sx,
               n * sxy - sx * sy,
               n * syy - sy * sy,
               n * sxz - sx * sz,
               n * syz - sy * sz]
    largest = max(abs(value) for value in centred)
    shift = max(0, largest.bit_length() - KEPT_BITS)
    cxx, cxy, cyy, cxz, cyz = (value >> shift for value in centred)

    det = cxx * cyy - cxy * cxy
    na = cxz * cyy - cyz * cxy
    nb = cyz * cxx - cxz * cxy
    if n < 3:
        return None, None, None, det, "n<3"
    if det <= 0:
        return None, None, None, det, "det<=0"

    a = quotient_toward_zero(na << PLANE_FRACTION, det)
    b = quotient_toward_zero(nb << PLANE_FRACTION, det)
    if not in_int16(a):
        return a, b, None, det, "a"
    if not in_int16(b):
        return a, b, None, det, "b"
    c = quotient_toward_zero((sz << PLANE_FRACTION) - a * sx - b * sy,
                             n << PLANE_FRACTION)
    if not in_int16(c):
        return a, b, c, det, "c"
    return a, b, c, det, None


def widths(sums, det):
    """Magnitudes that the hardware widths must hold."""
    n, sx, sy, sz, sxx, sxy, syy, sxz, syz = sums
    centred = [n * sxx - sx * sx, n * sxy - sx * sy, n * syy - sy * sy,
               n * sxz - sx * sz, n * syz - sy * sz]
    largest = max(abs(value) for value in centred)
    shift = max(0, largest.bit_length() - KEPT_BITS)
    scaled = [value >> shift for value in centred]
    return largest, scaled, det

# ----------------------------------------------------------------------------
# Points and sums
# ----------------------------------------------------------------------------


def saturate16(value):
    return max(-32768, min(32767, value))


def sums_of(points):
    sums = [0] * 9
    for x, y, z in points:
        sums[0] += 1
        sums[1] += x
        sums[2] += y
        sums[3] += z
        sums[4] += x * x
        sums[5] += x * y
        sums[6] += y * y
        sums[7] += x * z
        sums[8] += y * z
    return sums


def plane_points(rng, count, slope_x, slope_y, height, noise, spread):
    x_low, x_high, y_low, y_high = spread
    points = []
    for _ in range(count):
        x = rng.randint(x_low, x_high)
        y = rng.randint(y_low, y_high)
        z = height + slope_x * x + slope_y * y + rng.gauss(0.0, noise)
        points.append((x, y, saturate16(round(z))))
    return points


def random_count(rng):
    return min(2048, max(3, int(round(2 ** rng.uniform(1.6, 11.0)))))


def case_plane(rng):
    edge = rng.choice([1000, 2000, 4000, 12000, 32767])
    spread = (-edge, edge, -edge, edge)
    return sums_of(plane_points(rng, random_count(rng),
                                rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4),
                                rng.uniform(-400, 400), rng.uniform(0, 30), spread))


def case_wedge(rng):
    """One sector of a spinning sensor: 0.7 degrees of azimuth."""
    count = random_count(rng)
    azimuth = rng.uniform(0, 2 * math.pi)
    near = rng.choice([100, 1000, 2000, 4000])
    far = near + rng.choice([300, 1000, 2000, 8000])
    slope_x = rng.uniform(-0.1, 0.1)
    slope_y = rng.uniform(-0.1, 0.1)
    height = rng.uniform(-250, 50)
    noise = rng.uniform(0, 10)
    points = []
    for _ in range(count):
        distance = rng.uniform(near, min(far, 32000))
        angle = azimuth + rng.uniform(0, 2 * math.pi * 8 / 4096)
        x = round(distance * math.cos(angle))
        y = round(distance * math.sin(angle))
        z = height + slope_x * x + slope_y * y + rng.gauss(0.0, noise)
        points.append((x, y, saturate16(round(z))))
    return sums_of(points)


def case_line(rng):
    """Every point on one line in x and y, so the exact determinant is 0."""
    count = random_count(rng)
    step_x = rng.randint(-40, 40)
    step_y = rng.randint(-40, 40)
    origin_x = rng.randint(-2000, 2000)
    origin_y = rng.randint(-2000, 2000)
    points = []
    for _ in range(count):
        t = rng.randint(-300, 300)
        x = saturate16(origin_x + step_x * t)
        y = saturate16(origin_y + step_y * t)
        points.append((x, y, saturate16(rng.randint(-300, 300))))
    return sums_of(points)


def case_small(rng, count=None):
    if count is None:
        count = rng.choice([0, 1, 2, 3])
    edge = rng.choice([50, 3000, 32767])
    points = [(rng.randint(-edge, edge), rng.randint(-edge, edge),
               rng.randint(-edge, edge)) for _ in range(count)]
    return sums_of(points)


def case_extreme(rng):
    """2,048 points at the corners of the coordinate range."""
    corners = [-32768, -32767, 32767]
    kind = rng.randint(0, 3)
    points = []
    for _ in range(2048):
        if kind == 0:
            points.append((rng.choice(corners), rng.choice(corners),
                           rng.choice(corners)))
        elif kind == 1:
            x = rng.choice(corners)
            y = rng.choice(corners)
            points.append((x, y, saturate16(x // 2 - y // 3 + rng.randint(-5, 5))))
        elif kind == 2:
            points.append((-32768, -32768, -32768))
        else:
            x = rng.choice([-32768, 32767])
            points.append((x, rng.randint(-32768, 32767), 32767))
    return sums_of(points)


def case_exact(rng):
    count = random_count(rng)
    a = rng.randint(-32768, 32767)
    b = rng.randint(-32768, 32767)
    c = rng.randint(-2000, 2000)
    edge = rng.choice([100, 1000, 6000])
    points = []
    for _ in range(count):
        x = rng.randint(-edge, edge)
        y = rng.randint(-edge, edge)
        points.append((x, y, saturate16(c + ((a * x + b * y) >> PLANE_FRACTION))))
    return sums_of(points)


def case_raw(rng):
    """Sums anywhere in their types, not from any point set."""
    def pick(bits):
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        return rng.choice([low, high, rng.randint(low, high),
                           rng.randint(-1000, 1000)])
    n = rng.choice([0, 3, 4095, rng.randint(0, 4095)])
    return [n, pick(28), pick(28), pick(28),
            pick(43), pick(43), pick(43), pick(43), pick(43)]

# ----------------------------------------------------------------------------
# Cases at the 16-bit limits of a, b and c
# ----------------------------------------------------------------------------


def boundary_family(rng, field, negative):
    """Return points(t) whose result field grows with t near the limit."""
    count = rng.choice([2048, 2048, 600, 64])
    seed = rng.randrange(1 << 30)
    sign = -1 if negative else 1

    def points(t):
        local = random.Random(seed)
        result = []
        for _ in range(count):
            if field == "c":
                x = local.randint(2000, 4000)
                y = local.randint(-500, 500)
                z = sign * 32000 - t * (x - 3000) + local.gauss(0, 2)
            else:
                u = local.randint(-8000, 8000)
                v = local.randint(-3000, 3000)
                x, y = (u, v) if field == "a" else (v, u)
                z = t * u + local.gauss(0, 2)
            result.append((x, y, saturate16(round(z))))
        return result
    return points


def raw_field(sums, field):
    a, b, c, _, _ = solve(sums)
    if field == "a":
        return a
    if field == "b":
        return b
    return c


def boundary_cases(rng, field, negative):
    """Bisect t until the field steps across its 16-bit limit."""
    family = boundary_family(rng, field, negative)
    limit = -32768 if negative else 32767
    if field == "c":
        ends = (-0.35, 0.35)
    else:
        ends = (-2.1, -1.9) if negative else (1.9, 2.1)

    def outside(t):
        value = raw_field(sums_of(family(t)), field)
        if value is None:
            return None
        return value < limit if negative else value > limit

    status = [outside(t) for t in ends]
    if None in status or status[0] == status[1]:
        return []
    inside_t = ends[status.index(False)]
    outside_t = ends[status.index(True)]
    for _ in range(40):
        middle = (inside_t + outside_t) / 2
        if outside(middle):
            outside_t = middle
        else:
            inside_t = middle
    return [sums_of(family(inside_t)), sums_of(family(outside_t))]


# ----------------------------------------------------------------------------
# Cases with det <= 0
# ----------------------------------------------------------------------------


def case_determinant(rng):
    """Nearly collinear points, where block truncation can make det <= 0."""
    count = random_count(rng)
    direction_x = rng.randint(1, 30)
    direction_y = rng.randint(-30, 30)
    big = rng.choice([1, 50, 400])
    points = []
    for _ in range(count):
        t = rng.randint(-big, big)
        wobble = rng.choice([0, 0, 0, 1, -1])
        x = saturate16(direction_x * t * 20 + wobble)
        y = saturate16(direction_y * t * 20)
        points.append((x, y, saturate16(rng.randint(-100, 100))))
    return sums_of(points)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def mask(value, bits):
    return value & ((1 << bits) - 1)


def pack_sums(sums):
    n, sx, sy, sz, sxx, sxy, syy, sxz, syz = sums
    word = 0
    for value, bits in ((syz, 43), (sxz, 43), (syy, 43), (sxy, 43), (sxx, 43),
                        (sz, 28), (sy, 28), (sx, 28), (n, 12)):
        word = (word << bits) | mask(value, bits)
    return word


def pack_plane(a, b, c):
    return (mask(c, 16) << 32) | (mask(b, 16) << 16) | mask(a, 16)


def check_types(sums):
    n, sx, sy, sz = sums[:4]
    assert 0 <= n < 4096, sums
    for value in (sx, sy, sz):
        assert -(1 << 27) <= value < (1 << 27), sums
    for value in sums[4:]:
        assert -(1 << 42) <= value < (1 << 42), sums


def band_line(group, sums, default):
    check_types(sums)
    a, b, c, _, reason = solve(sums)
    degenerate = reason is not None
    plane = default if degenerate else (a, b, c)
    word = group
    word = (word << 311) | pack_sums(sums)
    word = (word << 48) | pack_plane(*default)
    word = (word << 48) | pack_plane(*plane)
    word = (word << 1) | int(degenerate)
    return "%0104x" % word, reason


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", help="hex file to write")
    parser.add_argument("--solves", type=int, default=1500,
                        help="random solves after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # Directed bands
    bands = []
    for count in (0, 1, 2, 3, 3, 3, 4):
        bands.append((4, case_small(rng, count)))
    for _ in range(16):
        bands.append((5, case_extreme(rng)))
    for field in ("a", "b", "c"):
        for negative in (False, True):
            for _ in range(4):
                for sums in boundary_cases(rng, field, negative):
                    bands.append((6, sums))
    for _ in range(40):
        bands.append((7, case_determinant(rng)))
    for _ in range(20):
        bands.append((3, case_line(rng)))

    # cxz = (-(2^30 - 1)) >>> 6 = -2^24, the most negative normalized value
    bands.append((8, [3, 0, 0, 0, 1000, 0, 1000, -357913941, 0]))
    bands.append((8, [4095, -(1 << 27), -(1 << 27), -(1 << 27),
                      (1 << 42) - 1, -(1 << 42), (1 << 42) - 1, -(1 << 42), (1 << 42) - 1]))

    # Random bands
    makers = [(1, case_plane, 4), (2, case_wedge, 3), (3, case_line, 1),
              (4, case_small, 1), (7, case_determinant, 1), (8, case_raw, 2),
              (9, case_exact, 2), (5, case_extreme, 0.2)]
    total = sum(weight for _, _, weight in makers)
    while len(bands) % 4:
        bands.append((1, case_plane(rng)))
    target = len(bands) + 4 * arguments.solves
    while len(bands) < target:
        pick = rng.uniform(0, total)
        for group, maker, weight in makers:
            pick -= weight
            if pick <= 0:
                bands.append((group, maker(rng)))
                break

    # Write
    reasons = {}
    limits = {"centred": 0, "scaled_low": 0, "scaled_high": 0, "det": 0}
    hits = {}
    with open(arguments.output, "w") as out:
        for group, sums in bands:
            default = (rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                       rng.randint(-32768, 32767))
            line, reason = band_line(group, sums, default)
            out.write(line + "\n")
            reasons[(GROUPS[group], reason)] = reasons.get((GROUPS[group], reason), 0) + 1
            a, b, c, det, _ = solve(sums)
            for name, value in (("a", a), ("b", b), ("c", c)):
                if value in (32767, 32768, -32768, -32769):
                    hits[(name, value)] = hits.get((name, value), 0) + 1
            if group != 8:
                largest, scaled, det = widths(sums, det)
                limits["centred"] = max(limits["centred"], largest.bit_length())
                limits["scaled_low"] = min(limits["scaled_low"], min(scaled))
                limits["scaled_high"] = max(limits["scaled_high"], max(scaled))
                limits["det"] = max(limits["det"], abs(det).bit_length())
        out.write("%02x%0102x\n" % (END_GROUP, 0))

    print("pcs_solver_vectors: %d solves, %d bands" % (len(bands) // 4, len(bands)))
    for (group, reason), count in sorted(reasons.items(), key=str):
        print("  %-12s %-8s %6d" % (group, reason or "good", count))
    for (name, value), count in sorted(hits.items()):
        print("  limit %s = %6d  %4d" % (name, value, count))
    print("  point sets: largest centred sum %d bits, scaled %d to %d, det %d bits"
          % (limits["centred"], limits["scaled_low"], limits["scaled_high"], limits["det"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
