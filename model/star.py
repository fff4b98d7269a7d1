"""Star unit: detection, flux, centroids and the star list of one frame."""

import numpy as np

LIST_LENGTH = 128
COUNT_LIMIT = 0xFFFF
SIZE = 1024

# Neighbours of a centre, split by raster order
BEFORE = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
AFTER = ((0, 1), (1, -1), (1, 0), (1, 1))
CORNERS = ((-1, -1), (-1, 1), (1, -1), (1, 1))


def split_thresholds(thresholds_word1):
    """Star threshold and background threshold of THRESHOLDS word 1."""
    return thresholds_word1 & 0xFFF, (thresholds_word1 >> 16) & 0xFFF


def detect(image, thresholds_word1):
    """Centres (x, y) of every star of a frame, in raster order."""
    pixels = np.asarray(image, dtype=np.int32)
    star_threshold, background_threshold = split_thresholds(thresholds_word1)

    def shifted(dy, dx):
        return pixels[1 + dy:SIZE - 1 + dy, 1 + dx:SIZE - 1 + dx]

    centre = shifted(0, 0)
    found = centre > star_threshold
    for dy, dx in BEFORE:
        found &= centre > shifted(dy, dx)
    for dy, dx in AFTER:
        found &= centre >= shifted(dy, dx)
    for dy, dx in CORNERS:
        found &= shifted(dy, dx) < background_threshold

    rows, columns = np.nonzero(found)
    return [(int(x) + 1, int(y) + 1) for y, x in zip(rows, columns)]


def rounded_offset(moment, flux):
    """round(64 * moment / flux), halves away from zero."""
    magnitude = (128 * abs(moment) + flux) // (2 * flux)
    return -magnitude if moment < 0 else magnitude


def entry(image, x, y):
    """64-bit star-list entry of the star centred at (x, y)."""
    window = [[int(image[y + dy][x + dx]) for dx in (-1, 0, 1)] for dy in (-1, 0, 1)]
    flux = sum(sum(row) for row in window)
    moment_x = sum(row[2] - row[0] for row in window)
    moment_y = sum(window[2]) - sum(window[0])
    centroid_x = 64 * x + rounded_offset(moment_x, flux)
    centroid_y = 64 * y + rounded_offset(moment_y, flux)
    return centroid_x << 48 | centroid_y << 32 | flux << 16 | window[1][1] << 4


def star_list(image, thresholds_word1):
    """Entries of the first 128 stars in detection order and the count of the others."""
    centres = detect(image, thresholds_word1)
    return list_from_centres(image, centres)


def list_from_centres(image, centres):
    """Star list of the stars at the given centres, in their order."""
    entries = [entry(image, x, y) for x, y in centres[:LIST_LENGTH]]
    dropped = min(max(len(centres) - LIST_LENGTH, 0), COUNT_LIMIT)
    return dict(entries=entries, dropped=dropped)
