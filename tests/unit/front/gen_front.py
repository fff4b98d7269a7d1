"""Vectors for the front-end unit bench: image, expected projections, port script and expected events."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import front  # noqa: E402

# Sun words: a unit vector at 150 degrees, and an extreme word that drives the projection into saturation
SUN_PATTERN = 0x0000_4000
SUN_A = ((-14189 & 0xFFFF) << 16) | 8192
SUN_B = 0x8000_7FFF

KIND_PATTERN = 0
KIND_IMAGE_A = 1
KIND_IMAGE_B = 2

OP_END = 0
OP_BURST = 1
OP_IDLE = 2
OP_RESET = 3
OP_WAIT_READY = 4
OP_CHECK_DROPPED = 5

RELEASE_BITS = {("edge", 1): 8, ("edge", 0): 4, ("star", 1): 2, ("star", 0): 1}


def render_image(seed=7):
    """A lit disc with a shaded limb and noise, a saturating square and a few hot pixels."""
    rng = np.random.default_rng(seed)
    y, x = np.mgrid[0:front.HEIGHT, 0:front.WIDTH]
    r2 = (x - 470) ** 2 + (y - 520) ** 2
    image = np.full((front.HEIGHT, front.WIDTH), 60, dtype=np.int64)
    inside = r2 < 380 ** 2
    shade = 1400 + ((x - 470) * -3 + (y - 520) * 2) * 2
    image[inside] = np.clip(shade[inside], 200, 3900)
    image += rng.integers(-40, 41, size=image.shape)
    image[100:140, 900:940] = 4095
    image[96:100, 896:944] = 0
    image[rng.integers(0, 1024, 64), rng.integers(0, 1024, 64)] = 4095
    return np.clip(image, 0, 4095)


def burst_word(beats, tuser=True, kind=KIND_PATTERN, gaps=False, flip=None, releases=(), delay=0, every=False,
               release_every=False):
    mask = 0
    for r in releases:
        mask |= RELEASE_BITS[r]
    word = OP_BURST << 60
    word |= beats << 40
    word |= int(tuser) << 39
    word |= int(flip is not None) << 38
    word |= kind << 34
    word |= int(gaps) << 33
    word |= mask << 29
    word |= delay << 26
    word |= int(every) << 25
    word |= int(release_every) << 24
    word |= (flip or 0) & 0xFFFFF
    return word


def scenario():
    """(command word, model burst or None, frame kind) in port order."""
    full = front.BEATS_PER_FRAME
    a = [("edge", 0), ("star", 0)]
    b = [("edge", 1), ("star", 1)]
    steps = []

    def burst(beats, tuser=True, kind=KIND_PATTERN, gaps=False, flip=None, releases=(), delay=0):
        word = burst_word(beats, tuser, kind, gaps, flip, releases, delay)
        counted = list(releases) if delay <= 1 else []
        steps.append((word, front.Burst(beats, tuser, flip, counted), kind))
        if delay > 1:
            steps.append((None, front.Burst(0, False, None, list(releases)), kind))

    # With one-beat frames back to back, the release that comes with frame k counts already for frame k-1,
    # which keeps the store it takes in that cycle. The model therefore sees each release one frame earlier.
    def frames_of_one_beat(count, release_every):
        word = burst_word(count, every=True, release_every=release_every)
        releases = list(RELEASE_BITS) if release_every else []
        bursts = [front.Burst(1, True, None, releases if k < count - 1 else []) for k in range(count)]
        steps.append((word, bursts, KIND_PATTERN))

    def command(op, value=0):
        steps.append(((op << 60) | value, None, None))

    command(OP_WAIT_READY)
    burst(full, kind=KIND_IMAGE_A, gaps=True)
    burst(full, kind=KIND_IMAGE_B)
    burst(3000, releases=a)
    burst(1500, releases=b, delay=1)
    burst(5000)
    burst(100, tuser=False)
    command(OP_CHECK_DROPPED, 1)
    burst(40, releases=[("edge", 0)])
    burst(40, releases=[("star", 0)], delay=2)
    burst(600)
    burst(1, releases=b)
    burst(2, releases=a)
    burst(10, releases=b, flip=0)
    command(OP_IDLE, 10)
    burst(2000, releases=a, flip=511)
    burst(1200, releases=b, flip=1000, gaps=True)
    command(OP_CHECK_DROPPED, 3)
    burst(70000, releases=a, gaps=True)
    steps.append(((OP_RESET << 60) | 3, front.Burst(0, False, None, [], reset=True), None))
    burst(300, tuser=False)
    command(OP_CHECK_DROPPED, 0)
    burst(full, kind=KIND_IMAGE_B, gaps=True)
    frames_of_one_beat(front.COUNT_MAX + 5, True)
    frames_of_one_beat(front.COUNT_MAX + 5, False)
    command(OP_CHECK_DROPPED, front.COUNT_MAX)
    command(OP_IDLE, 100)
    command(OP_END)
    return steps


def expected_events(steps):
    model = front.FrameAcceptance()
    words = []
    for _, bursts, kind in steps:
        if bursts is None:
            continue
        for b in bursts if isinstance(bursts, list) else [bursts]:
            model.burst(b)
        for event in model.events:
            if event[0] == "sof":
                words.append((1 << 60) | (kind << 56) | (event[1] << 48))
            else:
                _, store, number, error, beats = event
                words.append((2 << 60) | (int(error) << 52) | (store << 48) | (beats << 16) | number)
        model.events = []
    return words


def write_hex(path, values, digits):
    path.write_text("".join(f"{int(v):0{digits}x}\n" for v in values))


def main(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    image = render_image()
    projection_a = front.projection(image, SUN_A)
    projection_b = front.projection(image, SUN_B)
    saturated = int(np.count_nonzero(np.abs(projection_b) >= 0x7FFF))
    if saturated == 0:
        raise SystemExit("gen_front: the saturation frame has no saturated sample")

    write_hex(out / "image.hex", image.ravel(), 3)
    write_hex(out / "projection_a.hex", projection_a.ravel() & 0xFFFF, 4)
    write_hex(out / "projection_b.hex", projection_b.ravel() & 0xFFFF, 4)
    write_hex(out / "suns.hex", [SUN_PATTERN, SUN_A, SUN_B], 8)

    steps = scenario()
    write_hex(out / "script.hex", [w for w, _, _ in steps if w is not None], 16)
    events = expected_events(steps)
    write_hex(out / "events.hex", [len(events)] + events, 16)
    print(f"gen_front: {len(events)} events, {saturated} saturated samples in frame B")


if __name__ == "__main__":
    main(sys.argv[1])
