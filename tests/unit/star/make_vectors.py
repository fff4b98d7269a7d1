"""Frames and expected star lists for the star-unit testbench."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import star  # noqa: E402

SIZE = star.SIZE
HEADER_WORDS = 8
COMPLETE, END_WITH_NEXT_SOF, END_ALONE = 0, 1, 2


def thresholds_word(star_threshold, background_threshold):
    return background_threshold << 16 | star_threshold


def sky(rng, level, noise):
    return rng.integers(level - noise, level + noise + 1, size=(SIZE, SIZE)).astype(np.int64)


def add_stars(image, rng, count, amplitude, region):
    """Gaussian point sources at random subpixel positions; returns their true centres."""
    x_low, x_high, y_low, y_high = region
    centres = []
    for _ in range(count):
        cx = rng.uniform(x_low, x_high)
        cy = rng.uniform(y_low, y_high)
        peak = rng.uniform(*amplitude)
        x0, y0 = int(cx) - 3, int(cy) - 3
        ys, xs = np.mgrid[y0:y0 + 8, x0:x0 + 8]
        spot = peak * np.exp(-((xs - cx) ** 2 + (ys - cy) ** 2) / (2 * 0.55 ** 2))
        image[y0:y0 + 8, x0:x0 + 8] += np.rint(spot).astype(np.int64)
        centres.append((cx, cy))
    return centres


def finish(image):
    return np.clip(image, 0, 4095)


def frame_sky(rng):
    image = sky(rng, 60, 20)
    truth = add_stars(image, rng, 80, (500, 1500), (8, SIZE - 8, 8, SIZE - 8))
    # Stars on the first and last centre rows and columns
    for x, y in ((1, 1), (1022, 1), (1, 1022), (1022, 1022), (511, 1022), (512, 1)):
        image[y, x] = 900
    # Bright pixels on the border rows and columns, which are never centres
    for x, y in ((300, 0), (700, 1023), (0, 300), (1023, 700)):
        image[y, x] = 900
    # Moments of exactly half a 1/64 step in each direction
    for x, y, dx, dy in ((300, 500, 1, 0), (320, 500, -1, 0), (340, 500, 0, 1), (360, 500, 0, -1)):
        image[y - 1:y + 2, x - 1:x + 2] = 0
        image[y, x] = 635
        image[y + dy, x + dx] = 5
    return finish(image), thresholds_word(300, 400), truth


def frame_lattice(rng):
    """A star at every odd x of every odd row, enough to saturate the drop count."""
    image = np.zeros((SIZE, SIZE), dtype=np.int64)
    image[1:1023:2, 1:1023:2] = rng.integers(600, 4096, size=(511, 511))
    return image, thresholds_word(500, 100), []


def frame_disc(rng):
    image = sky(rng, 60, 20)
    ys, xs = np.mgrid[0:SIZE, 0:SIZE]
    disc = (xs - 512) ** 2 + (ys - 300) ** 2 < 250 ** 2
    image[disc] = rng.integers(1600, 2400, size=int(disc.sum()))
    truth = add_stars(image, rng, 40, (500, 1500), (16, SIZE - 16, 620, SIZE - 16))
    return finish(image), thresholds_word(300, 400), truth


def frame_crowd(rng):
    image = sky(rng, 40, 10)
    # One star a beat for 128 beats: every odd x of row 20
    image[20, 1:256:2] = 700
    # Plateaus: only the first pixel in raster order is a maximum
    image[5, 100:102] = 800
    image[7:9, 200] = 800
    image[11, 300:302] = 800
    image[12, 301] = 800
    image[13, 601:603] = 800
    image[13, 700:702] = 800
    # Diagonal ties, below the background threshold so that they pass as corners
    image[16, 400] = 280
    image[17, 399] = 280
    image[16, 500] = 280
    image[15, 501] = 280
    image[16, 600] = 280
    image[17, 601] = 280
    image[16, 700] = 280
    image[15, 699] = 280
    truth = add_stars(image, rng, 300, (400, 1200), (8, SIZE - 8, 100, SIZE - 8))
    return finish(image), thresholds_word(250, 300), truth


def frame_plain(rng):
    image = sky(rng, 80, 30)
    truth = add_stars(image, rng, 150, (500, 2000), (8, SIZE - 8, 8, SIZE - 8))
    return finish(image), thresholds_word(350, 450), truth


def check_against_truth(name, entries, truth):
    """Every listed star must lie within 1.5 px of a true one."""
    false = 0
    for word in entries:
        x = (word >> 48) / 64
        y = ((word >> 32) & 0xFFFF) / 64
        if not any(abs(x - tx) < 1.5 and abs(y - ty) < 1.5 for tx, ty in truth):
            false += 1
    print(f"{name}: {len(truth)} true stars, {len(entries)} listed, {false} not near a true star")
    return false


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(20260101)

    # name, image maker, half, last streamed row, end style, gap percent
    frames = [
        ("sky", frame_sky, 0, 1023, COMPLETE, 12),
        ("disc", frame_disc, 1, 1023, COMPLETE, 5),
        ("crowd", frame_crowd, 0, 1023, COMPLETE, 0),
        ("cut", frame_plain, 1, 600, END_WITH_NEXT_SOF, 8),
        ("cut_alone", frame_plain, 0, 400, END_ALONE, 8),
        ("lattice", frame_lattice, 1, 1023, COMPLETE, 0),
        ("last", frame_sky, 0, 1023, COMPLETE, 20),
    ]

    plan = [len(frames)]
    false_total = 0
    for index, (name, maker, half, last_row, end_style, gap) in enumerate(frames):
        image, word, truth = maker(rng)
        centres = [(x, y) for x, y in star.detect(image, word) if y <= last_row - 1]
        result = star.list_from_centres(image, centres)
        if last_row == 1023:
            assert result == star.star_list(image, word)
        if name == "disc":
            false_total += check_against_truth(name, result["entries"], truth)
        entries = result["entries"] + [0] * (star.LIST_LENGTH - len(result["entries"]))
        header = [word, half, last_row, end_style, gap, len(result["entries"]), result["dropped"], len(centres)]
        assert len(header) == HEADER_WORDS
        plan += header + entries
        (out / f"image_{index}.hex").write_text("\n".join(f"{v:03x}" for v in image.ravel()) + "\n")
        print(f"frame {index} {name}: {len(centres)} stars, {len(result['entries'])} listed, "
              f"{result['dropped']} dropped")

    (out / "plan.hex").write_text("\n".join(f"{v:016x}" for v in plan) + "\n")
    if false_total:
        sys.exit("the disc frame lists stars that are not in the scene")


if __name__ == "__main__":
    main()
