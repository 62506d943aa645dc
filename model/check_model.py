#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py
# Self-check of the reference model on known scenes
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys

import pcs_model as model
import gen_cases as cases

TRUE_PLANES = [(0, 0, 0), (328, -164, 12), (-820, 492, -35), (1638, 0, 60), (-97, 1311, -120)]


def fail(failures, text):
    failures.append(text)
    return False


# ----------------------------------------------------------------------------
# Stream decoding
# ----------------------------------------------------------------------------

def field(value, low, width, is_signed=False):
    value = (value >> low) & ((1 << width) - 1)
    return model.signed(value, width) if is_signed else value


def sectors_of(engine):
    # Splits the descriptor stream at tlast into header, planes and records
    sectors = []
    beats = []
    for last, data in engine.descriptor_beats:
        beats.append(data)
        if last:
            sectors.append({"header": beats[0], "planes": beats[1:5], "records": beats[5:]})
            beats = []
    return sectors


def roots_of(records):
    return {field(record, 0, 8): field(record, 8, 8) for record in records}


def run_scene(frame, sensor, number=20, settings=None):
    body = cases.Stimulus()
    body.sector(sensor, number, frame)
    return model.run(cases.assemble(settings or cases.base_settings(), body))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_plane_recovery(failures):
    passed = True
    for a, b, c in TRUE_PLANES:
        sums = model.new_sums()
        for x in range(500, 4500, 100):
            for y in range(-2000, 2000, 100):
                z = c + math.floor((a * x + b * y) / 16384 + 0.5)
                model.add_point(sums, x, y, z)
        (fit_a, fit_b, fit_c), degenerate = model.solve(sums, (0, 0, 0))
        if degenerate or abs(fit_a - a) > 1 or abs(fit_b - b) > 1 or abs(fit_c - c) > 2:
            passed = fail(failures, f"plane {(a, b, c)} fitted as {(fit_a, fit_b, fit_c)}"
                                    f" degenerate {degenerate}")
    return passed


def check_ground_sector(failures):
    passed = True
    for sensor in (0, 1, 3):
        rng = random.Random(500 + sensor)
        frame = cases.render(cases.Scene(sensor, cases.Ground([0.012] * 4)), rng)
        engine = run_scene(frame, sensor)
        for last, data in engine.label_beats:
            for index in range(2):
                kind = field(data, 16 + 2 * index, 2)
                height = field(data, 32 + 16 * index, 16, True)
                if kind not in (model.CLASS_NONE, model.CLASS_GROUND) or abs(height) > 4:
                    ring = field(data, 20, 7)
                    column = field(data, 27, 3)
                    return fail(failures, f"sensor {sensor} column {column} ring {ring} return {index}:"
                                          f" class {kind} height {height} on a clean ground plane")
        sector = sectors_of(engine)[0]
        if sector["records"]:
            passed = fail(failures, f"sensor {sensor}: {len(sector['records'])} labels on bare ground")
        for plane in sector["planes"]:
            if field(plane, 60, 1):
                passed = fail(failures, f"sensor {sensor} band {field(plane, 62, 2)} degenerate on bare ground")
    return passed


def check_two_boxes(failures):
    sensor = 0
    rng = random.Random(600)
    scene = cases.Scene(sensor, cases.Ground([0.0] * 4))
    scene.add(cases.Surface(600, -math.inf, 160, intensity=(40, 80)))
    scene.add(cases.Surface(1400, 160, 500, intensity=(40, 80)))
    engine = run_scene(cases.render(scene, rng), sensor)
    roots = roots_of(sectors_of(engine)[0]["records"])

    found = {"near": set(), "far": set()}
    for last, data in engine.label_beats:
        label = field(data, 0, 8)
        if field(data, 16, 2) != model.CLASS_LABELLED:
            continue
        height = cases.ray_height(sensor, field(data, 20, 7), 600)
        found["near" if height < 160 else "far"].add(roots[label])
    if len(found["near"]) != 1 or len(found["far"]) != 1 or found["near"] == found["far"]:
        return fail(failures, f"two boxes gave roots {found}")
    return True


def check_default_plane(failures):
    sensor = 1
    rng = random.Random(700)
    scene = cases.Scene(sensor, cases.Ground([0.0] * 4)).add(cases.wall(2000, 600))
    engine = run_scene(cases.render(scene, rng), sensor)
    header = sectors_of(engine)[0]["header"]
    plane = sectors_of(engine)[0]["planes"][3]
    settings = cases.base_settings()
    expected = (model.signed(settings[model.DEFAULT_AB + 24]),
                model.signed(settings[model.DEFAULT_AB + 24] >> 16),
                model.signed(settings[model.DEFAULT_C + 24]))
    found = (field(plane, 0, 16, True), field(plane, 16, 16, True), field(plane, 32, 16, True))
    if found != expected or not field(plane, 60, 1) or not field(header, 16, 1):
        return fail(failures, f"empty band 3 gave plane {found} flags {field(plane, 60, 2)}, default {expected}")
    return True


def check_overflow(failures):
    settings = cases.obstacle_settings()
    passed = True
    for runs, overflow in ((126, 0), (127, 1)):
        engine = run_scene(cases.allocation_frame(runs), 7, settings=settings)
        header = sectors_of(engine)[0]["header"]
        if engine.overflow_count != overflow or field(header, 17, 9) != 254 + overflow:
            passed = fail(failures, f"{128 + runs} runs gave {engine.overflow_count} overflow runs and"
                                    f" {field(header, 17, 9)} records")
    return passed


def check_chain(failures):
    engine = run_scene(cases.chain_frame(), 0, settings=cases.obstacle_settings())
    roots = set(roots_of(sectors_of(engine)[0]["records"]).values())
    if roots != {1}:
        return fail(failures, f"chain scene left roots {sorted(roots)}")
    return True


CHECKS = [
    ("plane recovery", check_plane_recovery),
    ("clean ground sectors", check_ground_sector),
    ("two separated boxes", check_two_boxes),
    ("empty band takes its default plane", check_default_plane),
    ("254 and 255 runs", check_overflow),
    ("chain scene joins one cluster", check_chain),
]


def main():
    parser = argparse.ArgumentParser(description="Check the reference model on known scenes.")
    parser.add_argument("--inject", metavar="NAME=VALUE", action="append", default=[],
                        help="override a model constant, to show that the checks can fail")
    arguments = parser.parse_args()

    for item in arguments.inject:
        name, _, value = item.partition("=")
        if not hasattr(model, name) or not isinstance(getattr(model, name), int):
            print(f"check_model: no integer constant {name} in the model", file=sys.stderr)
            return 2
        setattr(model, name, int(value, 0))

    failures = []
    for name, check in CHECKS:
        try:
            passed = check(failures)
        except model.ModelError as error:
            passed = fail(failures, f"{name}: {error}")
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    for text in failures:
        print(f"  {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
