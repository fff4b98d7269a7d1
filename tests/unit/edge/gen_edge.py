"""Writes the edge unit bench's cases: projection frames, parameters and the model's edge lists."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import edge  # noqa: E402

SIZE = 1024


def sun_words(dx, dy):
    gain = round(2**29 / (abs(dx) + abs(dy)))
    return ((dx & 0xFFFF) << 16) | (dy & 0xFFFF), gain


def border(p):
    p = np.clip(np.rint(p), -0x8000, 0x7FFF).astype(np.int64)
    p[0, :] = 0
    p[-1, :] = 0
    p[:, 0] = 0
    p[:, -1] = 0
    return p


def grid():
    return np.mgrid[0:SIZE, 0:SIZE].astype(np.float64)


def ridge(distance, height, width):
    return height * np.maximum(0.0, 1.0 - np.abs(distance) / width)


def limb(rng):
    """Apex of a 2,048 px circle, sun along the columns."""
    y, x = grid()
    radius = 2048.0
    centre_y = 299.52 + radius
    distance = np.hypot(x - 512.0, y - centre_y) - radius
    p = ridge(distance, 4000.0, 2.5) * (y < centre_y) + rng.integers(-40, 40, (SIZE, SIZE))
    return [(border(p), sun_words(0, 16384), 500, 0)]


def horizon(rng):
    """Straight horizon along row 700 across the frame, sun along the columns."""
    y, _ = grid()
    p = ridge(y - 700.3, 3000.0, 2.0) + rng.integers(-20, 20, (SIZE, SIZE))
    return [(border(p), sun_words(0, 16384), 400, 0)]


def last_row(rng):
    """Horizon along row 1021, the last candidate row, so both queues are full at the last beat."""
    y, _ = grid()
    p = ridge(y - 1021.0, 3000.0, 2.0) + rng.integers(-20, 20, (SIZE, SIZE))
    return [(border(p), sun_words(0, -16384), 400, 1)]


def same_scan(rng):
    """Peaks at every odd x of a few rows, sun along +x and then -x, two frames back to back."""
    y, x = grid()
    p = rng.integers(-50, 50, (SIZE, SIZE)).astype(np.float64)
    for row in (100, 101, 400, 1021):
        p[row] = 800 + 700 * (x[row] % 2) + rng.integers(0, 300, SIZE)
    p[600, 200:300] = 900 + 600 * (x[600, 200:300] % 3 == 0)
    frames = []
    for buffer, dx in ((0, 16384), (1, -16384)):
        frames.append((border(p), sun_words(dx, 0), 300, buffer))
    return frames


def diagonal(rng):
    """Lit limb of a 400 px circle with the sun at 45 degrees, and noise."""
    y, x = grid()
    radius = 400.0
    distance = np.hypot(x - 600.0, y - 560.0) - radius
    facing = np.clip(-((x - 600.0) + (y - 560.0)) / (np.sqrt(2) * np.maximum(np.hypot(x - 600.0, y - 560.0), 1.0)), 0, 1)
    p = ridge(distance, 5000.0, 3.0) * facing + rng.integers(-200, 200, (SIZE, SIZE))
    return [(border(p), sun_words(11585, 11585), 600, 1)]


def noise(rng):
    """Smoothed noise with the sun at 30 degrees: many candidates, merges and drops."""
    raw = rng.normal(0, 1000, (SIZE, SIZE))
    smooth = (raw + np.roll(raw, 1, 0) + np.roll(raw, 1, 1) + np.roll(raw, (1, 1), (0, 1))) / 2
    return [(border(smooth), sun_words(-14189, 8192), 900, 0)]


def clash(rng):
    """A gain above the host's formula, so the two pixels of a beat can land two scans apart."""
    y, x = grid()
    p = ridge(y - 300.2, 3000.0, 2.0) * (x >= 900) * (x < 960) + rng.integers(-20, 20, (SIZE, SIZE))
    return [(border(p), (16384, 40000), 400, 1)]


CASES = dict(limb=limb, horizon=horizon, last_row=last_row, same_scan=same_scan, diagonal=diagonal, noise=noise, clash=clash)


def write_case(directory, frames):
    directory.mkdir(parents=True, exist_ok=True)
    parameters = []
    expected = []
    for index, (proj, (word0, word1), threshold, buffer) in enumerate(frames):
        words = "\n".join(f"{v:04x}" for v in (proj.ravel() & 0xFFFF).tolist())
        (directory / f"frame{index}.hex").write_text(words + "\n")
        result = edge.edge_list(proj, word0, word1, threshold)
        parameters += [word0, word1, threshold & 0xFFFF, buffer]
        expected += result["words"] + [result["dropped"]]
        listed = sum(1 for w in result["words"] if w)
        print(f"{directory.name} frame {index}: {listed} scans written, {result['dropped']} dropped")
    (directory / "parameters.hex").write_text("".join(f"{v:08x}\n" for v in [len(frames)] + parameters))
    (directory / "expect.hex").write_text("".join(f"{v:016x}\n" for v in expected))


def main():
    out = Path(sys.argv[1])
    names = sys.argv[2:] or list(CASES)
    for name in names:
        rng = np.random.default_rng(sorted(CASES).index(name) + 1)
        write_case(out / name, CASES[name](rng))


if __name__ == "__main__":
    main()
