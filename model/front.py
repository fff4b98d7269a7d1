"""Pixel input, line buffers and gradient: projection and frame acceptance."""

from dataclasses import dataclass, field

import numpy as np

WIDTH = 1024
HEIGHT = 1024
BEATS_PER_LINE = WIDTH // 2
BEATS_PER_FRAME = BEATS_PER_LINE * HEIGHT
COUNT_MAX = 0xFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sun_components(sun_word0):
    """(dx, dy) in Q1.14 integer units from SUN word 0."""
    return signed16(sun_word0 >> 16), signed16(sun_word0)


def sobel(image):
    """gx, gy of every pixel as int64 arrays, zero on the border."""
    p = np.asarray(image, dtype=np.int64)
    if p.shape != (HEIGHT, WIDTH):
        raise ValueError(f"image must be {HEIGHT} x {WIDTH}, got {p.shape}")
    column_sum = p[:-2, :] + 2 * p[1:-1, :] + p[2:, :]
    row_diff = p[2:, :] - p[:-2, :]
    gx = np.zeros_like(p)
    gy = np.zeros_like(p)
    gx[1:-1, 1:-1] = column_sum[:, 2:] - column_sum[:, :-2]
    gy[1:-1, 1:-1] = row_diff[:, :-2] + 2 * row_diff[:, 1:-1] + row_diff[:, 2:]
    return gx, gy


def projection(image, sun_word0):
    """p[y][x] = floor((gx*dx + gy*dy) / 2^14), saturated to 16 bits, zero outside 1..1022 in x and y."""
    dx, dy = sun_components(sun_word0)
    gx, gy = sobel(image)
    value = (gx * dx + gy * dy) >> 14
    value = np.clip(value, -0x8000, 0x7FFF)
    value[0, :] = 0
    value[-1, :] = 0
    value[:, 0] = 0
    value[:, -1] = 0
    return value


def beat_words(samples):
    """Pack a row of 16-bit samples two a beat, low sample at the even x."""
    s = np.asarray(samples, dtype=np.int64) & 0xFFFF
    return s[0::2] | (s[1::2] << 16)


@dataclass
class Burst:
    """Beats offered back to back at the pixel port, with what happens before them.

    A release counts for an s_pix_tuser taken in the same cycle or in the cycle before it, so it is listed with
    the first burst whose s_pix_tuser was taken no earlier than one cycle before the release.

    beats      number of beats
    tuser      the first beat carries s_pix_tuser
    flip       index in the burst of a beat whose s_pix_tlast is inverted, or None
    releases   stores released before the first beat (or with it): ("edge" or "star", store)
    reset      a core reset, with its sweep, comes before everything else
    """

    beats: int
    tuser: bool = True
    flip: int | None = None
    releases: list = field(default_factory=list)
    reset: bool = False


class FrameAcceptance:
    """Acceptance, ownership and framing of the pixel input, burst by burst."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.position = 0
        self.next_store = 0
        self.frame_store = 0
        self.number = None
        self.dropped = 0
        self.edge_owned = [False, False]
        self.star_owned = [False, False]
        self.frames = []
        self.events = []

    def release(self, kind, store):
        owned = self.edge_owned if kind == "edge" else self.star_owned
        owned[store] = False

    def _end(self, error, beats):
        self.open = False
        self.events.append(("end", self.frame_store, self.number, error, beats))
        self.frames[-1].update(error=error, ended=True, beats=beats)

    def _start(self):
        store = self.next_store
        if self.edge_owned[store] or self.star_owned[store]:
            self.dropped = min(self.dropped + 1, COUNT_MAX)
            self.frames.append(dict(accepted=False, store=store, number=None, error=False, ended=False, beats=0))
            return
        self.number = 0 if self.number is None else min(self.number + 1, COUNT_MAX)
        self.edge_owned[store] = True
        self.star_owned[store] = True
        self.next_store = 1 - store
        self.frame_store = store
        self.open = True
        self.position = 0
        self.frames.append(dict(accepted=True, store=store, number=self.number, error=False, ended=False, beats=0))
        self.events.append(("sof", store))

    def _run(self, first, count, flip):
        """Feed beats first .. first+count-1 of the burst to the open frame."""
        remaining = BEATS_PER_FRAME - self.position
        take = min(count, remaining)
        if flip is not None and first <= flip < first + take:
            self.position += flip - first
            self._end(True, self.position + 1)
            return
        self.position += take
        if take == remaining:
            self._end(False, self.position)

    def burst(self, burst):
        if burst.reset:
            frames = self.frames
            self.reset()
            self.frames = frames
        for kind, store in burst.releases:
            self.release(kind, store)
        if burst.beats == 0:
            return
        first = 0
        if burst.tuser:
            if self.open:
                self._end(True, self.position)
            self._start()
            first = 1
            if self.open:
                if burst.flip == 0:
                    self._end(True, 1)
                else:
                    self.position = 1
        if self.open and burst.beats > first:
            self._run(first, burst.beats - first, burst.flip)


def accept_frames(bursts):
    """Outcome of a sequence of bursts at the pixel port.

    Returns frames (one dict a s_pix_tuser: accepted, store, number, error, ended, beats forwarded), the sof
    and end events in the order that the pixel input emits them, and the frames-dropped count at the end.
    """
    model = FrameAcceptance()
    events = []
    for b in bursts:
        model.burst(b)
        events.extend(model.events)
        model.events = []
    return dict(frames=model.frames, events=events, dropped=model.dropped)
