"""Edge unit and edge-list banks: candidates, queues and the stored edge list."""

from collections import deque

import numpy as np

WIDTH = 1024
HEIGHT = 1024
SCANS = 1024
QUEUE_ENTRIES = 32
BEATS_PER_LINE = WIDTH // 2
COUNT_MAX = 0xFFFF
KEY_BITS = 18


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sun_fields(sun_word0, sun_word1):
    """(dx, dy, g): sun direction in Q1.14 and scan gain in Q1.15."""
    return signed16(sun_word0 >> 16), signed16(sun_word0), sun_word1 & 0xFFFF


def sign(value):
    return (value > 0) - (value < 0)


def sector(dx, dy):
    """Neighbour step (sdx, sdy) nearest to the sun direction."""
    ax = abs(dx)
    ay = abs(dy)
    sdx = sign(dx) if 128 * ax > 53 * ay else 0
    sdy = sign(dy) if 128 * ay > 53 * ax else 0
    return sdx, sdy


def wrap_key(value):
    """Low 18 bits of a coordinate, read back as a signed number."""
    value = np.asarray(value, dtype=np.int64) & ((1 << KEY_BITS) - 1)
    return np.where(value >= 1 << (KEY_BITS - 1), value - (1 << KEY_BITS), value)


def edge_word(a, b):
    return (1 << 63) | ((int(a) & 0x3FFFF) << 45) | ((int(b) & 0x3FFFF) << 27)


def is_peak(minus, centre, plus, threshold):
    """Maximum test along the step."""
    return (centre > threshold) & (centre > minus) & (centre >= plus)


def subpixel_offset(minus, centre, plus):
    """Parabola vertex in 1/64 step for a peak, rounded half away from zero; |result| <= 32."""
    numerator = plus - minus
    denominator = 2 * centre - minus - plus
    magnitude = (64 * np.abs(numerator) + denominator) // (2 * denominator)
    return np.sign(numerator) * magnitude


def pixel_candidates(proj, sun_word0, sun_word1, threshold):
    """Candidate flag, scan, a and b of every pixel, as [1024][1024] arrays (y, x)."""
    dx, dy, gain = sun_fields(sun_word0, sun_word1)
    sdx, sdy = sector(dx, dy)
    threshold = signed16(threshold)

    p = np.array(proj, dtype=np.int64)
    if p.shape != (HEIGHT, WIDTH):
        raise ValueError(f"projection must be {HEIGHT} x {WIDTH}, got {p.shape}")
    # Row 0 of the projection is never written, and the unit reads it as zero
    p[0, :] = 0

    # Maxima along the step, y in 1..1021 and x in 1..1022
    y0, y1, x0, x1 = 1, 1022, 1, 1023
    centre = p[y0:y1, x0:x1]
    minus = p[y0 - sdy:y1 - sdy, x0 - sdx:x1 - sdx]
    plus = p[y0 + sdy:y1 + sdy, x0 + sdx:x1 + sdx]
    inner = is_peak(minus, centre, plus, threshold)
    candidate = np.zeros(p.shape, dtype=bool)
    candidate[y0:y1, x0:x1] = inner

    # Subpixel offset; pixels that are no peak get a flat stand-in
    offset = np.zeros(p.shape, dtype=np.int64)
    offset[y0:y1, x0:x1] = np.where(inner, subpixel_offset(np.where(inner, minus, 0), np.where(inner, centre, 1),
                                                           np.where(inner, plus, 0)), 0)

    # Along-scan key, perpendicular coordinate and scan
    y, x = np.mgrid[0:HEIGHT, 0:WIDTH].astype(np.int64)
    key_a = sdx * dx + sdy * dy
    key_b = sdy * dx - sdx * dy
    a = wrap_key((64 * (x * dx + y * dy) + offset * key_a) >> 14)
    b = wrap_key((64 * (y * dx - x * dy) + offset * key_b) >> 14)
    lowest = 1023 * (min(0, dx) + min(0, -dy))
    scan = np.minimum(1023, ((y * dx - x * dy - lowest) * gain) >> 29)
    return candidate, scan, a, b


def beat_candidates(candidate, scan, a, b):
    """Candidates after the pair merge, per scan parity, in stream order.

    Returns (arrivals, dropped): arrivals[p] is a list of (time, scan, a, b) with
    time = 512*y + c for the beat at centre row y and column c.
    """
    arrivals = ([], [])
    dropped = 0
    rows, columns = np.nonzero(candidate[:, 0::2] | candidate[:, 1::2])
    for y, c in zip(rows.tolist(), columns.tolist()):
        time = BEATS_PER_LINE * y + c
        pair = []
        for x in (2 * c, 2 * c + 1):
            if candidate[y, x]:
                pair.append((int(scan[y, x]), int(a[y, x]), int(b[y, x])))
        if len(pair) == 2:
            even, odd = pair
            if even[0] == odd[0]:
                pair = [odd] if odd[1] < even[1] else [even]
            elif (even[0] & 1) == (odd[0] & 1):
                pair = [even]
                dropped += 1
        for entry in pair:
            arrivals[entry[0] & 1].append((time,) + entry)
    return arrivals, dropped


def run_queue(arrivals):
    """One parity: queue and bank acceptance cycle by cycle.

    Returns (taken, dropped) with taken the entries in the order the bank takes them.
    """
    queue = deque()
    taken = []
    dropped = 0
    last_take = -16
    index = 0
    time = arrivals[0][0] if arrivals else 0
    while index < len(arrivals) or queue:
        if not queue and arrivals[index][0] > time:
            time = arrivals[index][0]

        # Bank takes the head: never one or three cycles after its last take
        if queue and (time - last_take) not in (1, 3):
            taken.append(queue.popleft())
            last_take = time

        # Arrival, after the head has left
        if index < len(arrivals) and arrivals[index][0] == time:
            _, scan, a, b = arrivals[index]
            index += 1
            if queue and queue[-1][0] == scan:
                if a < queue[-1][1]:
                    queue[-1] = (scan, a, b)
            elif len(queue) < QUEUE_ENTRIES:
                queue.append((scan, a, b))
            else:
                dropped += 1
        time += 1
    return taken, dropped


def edge_list(proj, sun_word0, sun_word1, threshold):
    """Edge list of one frame, for beats and lines back to back.

    Returns dict(words=[1024 words indexed by scan], dropped=count of lost candidates).
    """
    candidate, scan, a, b = pixel_candidates(proj, sun_word0, sun_word1, threshold)
    arrivals, dropped = beat_candidates(candidate, scan, a, b)
    words = [0] * SCANS
    keys = [0] * SCANS
    for parity in (0, 1):
        taken, lost = run_queue(arrivals[parity])
        dropped += lost
        for scan_number, key, cross in taken:
            if words[scan_number] == 0 or key < keys[scan_number]:
                words[scan_number] = edge_word(key, cross)
                keys[scan_number] = key
    return dict(words=words, dropped=min(dropped, COUNT_MAX))
