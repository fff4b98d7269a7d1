"""Fit of synthetic limbs: product counts, passes and position error against the true position."""

import math
import random
import sys

import numpy as np

import fit

SIZE = 1024


def rotation(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    rz = np.array([[cy, -sy, 0], [sy, cy, 0], [0, 0, 1]])
    ry = np.array([[cp, 0, sp], [0, 1, 0], [-sp, 0, cp]])
    rx = np.array([[1, 0, 0], [0, cr, -sr], [0, sr, cr]])
    return rz @ ry @ rx


def limb_words(scene, rng):
    """Edge-list words of the lit limb: the silhouette point of smallest a on each scan."""
    fx, fy, cx, cy = scene["camera"]
    axes = np.array(scene["semi_axes"])
    attitude = np.array(scene["attitude"])
    t = np.array(scene["position"])
    dx_word, dy_word = scene["sun"]
    dx, dy = dx_word / 2**14, dy_word / 2**14

    # Silhouette of the unit sphere seen from the camera at -r in the scaled frame
    r = (attitude.T @ t) / axes
    distance = np.linalg.norm(r)
    centre = -r / distance**2
    radius = math.sqrt(1 - 1 / distance**2)
    u = np.cross(r, [0.0, 0.0, 1.0] if abs(r[2]) < 0.9 * distance else [1.0, 0.0, 0.0])
    u /= np.linalg.norm(u)
    v = np.cross(r / distance, u)

    # Scans are spaced |dx| + |dy| pixels apart across the image, as with the scan gain
    spacing = abs(dx) + abs(dy)
    corners = [(0, 0), (SIZE, 0), (0, SIZE), (SIZE, SIZE)]
    b_low = min(y * dx - x * dy for x, y in corners)

    best = {}
    for theta in np.linspace(0, 2 * math.pi, 20000, endpoint=False):
        p = centre + radius * (math.cos(theta) * u + math.sin(theta) * v)
        point = attitude @ (axes * p) + t
        x = fx * point[0] / point[2] + cx
        y = fy * point[1] / point[2] + cy
        if not (1 <= x <= SIZE - 2 and 1 <= y <= SIZE - 2):
            continue
        a = x * dx + y * dy
        b = y * dx - x * dy
        scan = math.floor((b - b_low) / spacing)
        if 0 <= scan < SIZE and (scan not in best or a < best[scan][0]):
            best[scan] = (a, b)

    # Noise along the scan on the chosen points only, so the choice adds no bias
    for scan, (a, b) in best.items():
        best[scan] = (round((a + rng.gauss(0, scene["noise"])) * 64), round(b * 64))

    words = [0] * SIZE
    for scan, (a, b) in best.items():
        words[scan] = (1 << 63) | ((a & 0x3FFFF) << 45) | ((b & 0x3FFFF) << 27)
    return words


def unit_vector_error(scene, words):
    """Largest component error of the prepared unit vectors against the exact lines of sight."""
    fx, fy, cx, cy = scene["camera"]
    axes = np.array(scene["semi_axes"])
    attitude = np.array(scene["attitude"])
    dx, dy = scene["sun"][0] / 2**14, scene["sun"][1] / 2**14
    unit = fit.ScalarUnit(active_config(scene, scene["start"], 8, 0))
    unit.run(fit.COMPOSE)
    worst = 0.0
    for word in words:
        if not word >> 63:
            continue
        a = fit._signed(word >> 45, 18) / 64
        b = fit._signed(word >> 27, 18) / 64
        x = a * dx - b * dy
        y = a * dy + b * dx
        sight = (attitude.T @ np.array([(x - cx) / fx, (y - cy) / fy, 1.0])) / axes
        sight /= np.linalg.norm(sight)
        prepared = fit.sweep_word(word, unit.k, unit.w)
        h = np.array([fit._signed(prepared >> 40, 20), fit._signed(prepared >> 20, 20), fit._signed(prepared, 20)])
        worst = max(worst, float(np.abs(h / 2**18 - sight).max()))
    return worst


def active_config(scene, start, passes, convergence):
    fx, fy, cx, cy = scene["camera"]
    dx_word, dy_word = scene["sun"]
    return {
        "camera": fit.encode_camera(fx, fy, cx, cy),
        "body": fit.encode_body(scene["semi_axes"], scene["attitude"]),
        "position": fit.encode_position(start),
        "sun": [((dx_word & 0xFFFF) << 16) | (dy_word & 0xFFFF), 0x8000],
        "thresholds": fit.encode_thresholds(0, 0, 0, passes, convergence),
    }


def sun_words(angle):
    return round(math.cos(angle) * 2**14), round(math.sin(angle) * 2**14)


SCENES = [
    dict(name="near, tilted", camera=(1000.0, 1000.0, 511.5, 511.5), semi_axes=(1.5, 1.2, 1.0),
         attitude=rotation(0.3, -0.4, 0.2), position=(0.4, -0.3, 6.0), sun=sun_words(0.5), noise=0.0,
         start=(0.5, -0.2, 6.6)),
    dict(name="far, narrow field", camera=(4000.0, 4000.0, 512.0, 500.0), semi_axes=(2.0, 1.5, 1.25),
         attitude=rotation(1.1, 0.2, -0.7), position=(-1.0, 0.6, 60.0), sun=sun_words(2.2), noise=0.0,
         start=(-1.1, 0.5, 57.0)),
    dict(name="wide field, noisy", camera=(600.0, 610.0, 520.0, 505.0), semi_axes=(3.0, 2.5, 2.0),
         attitude=rotation(-0.8, 0.5, 1.3), position=(2.0, 1.0, 12.0), sun=sun_words(-2.0), noise=0.3,
         start=(1.7, 1.2, 13.5)),
    dict(name="close, partly outside", camera=(800.0, 800.0, 511.5, 511.5), semi_axes=(1.0, 1.0, 0.8),
         attitude=rotation(0.1, 0.1, 0.1), position=(0.3, 0.4, 2.2), sun=sun_words(3.5), noise=0.1,
         start=(0.25, 0.35, 2.4)),
]


def main():
    rng = random.Random(7)
    tally = [0]
    points = 0
    words = None
    for scene in SCENES:
        words = limb_words(scene, rng)
        for word in words:
            if word >> 63:
                before = tally[0]
                fit.sweep_word(word, [1 << 17] * 6, [0] * 3, tally)
                assert tally[0] - before == 15
                points += 1
    print(f"sweep: {tally[0]} products for {points} points, {tally[0] // points} a point")
    tally = [0]
    hw = fit.sweep_word(words[next(i for i, w in enumerate(words) if w >> 63)], [1 << 17] * 6, [0] * 3)
    fit.pass_accumulate([hw] * 100, [1 << 17] * 6, 0, 0, tally)
    print(f"pass: {tally[0]} products for 100 points, {tally[0] // 100} a point")
    print(f"scalar programs: compose {len(fit.COMPOSE)}, prepare {len(fit.PREPARE)}, "
          f"solve {len(fit.SOLVE)}, final {len(fit.FINAL)} instructions")
    print()

    failures = 0
    for scene in SCENES:
        words = limb_words(scene, random.Random(11))
        count = sum(1 for w in words if w >> 63)
        truth = np.array(scene["position"])
        print(f"{scene['name']}: {count} limb points, start error "
              f"{np.linalg.norm(np.array(scene['start']) - truth):.4f}, "
              f"unit vectors within {unit_vector_error(scene, words):.1e}")
        for passes, convergence in ((8, 0.0), (8, 1e-4)):
            active = active_config(scene, scene["start"], passes, convergence)
            result = fit.fit_frame(words, active)
            position, _ = fit.decode_result(result["position"], result["normal"])
            error = np.linalg.norm(np.array(position) - truth)
            relative = error / np.linalg.norm(truth)
            print(f"  limit {passes}, convergence {convergence:g}: passes {result['passes']}, "
                  f"converged {int(result['converged'])}, position "
                  f"({position[0]:.4f}, {position[1]:.4f}, {position[2]:.4f}), error {error:.5f} "
                  f"({relative:.1e} of range)")
            if relative > 1e-3:
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
