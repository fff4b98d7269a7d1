"""Writes the control unit bench's stimulus and expected values from model/control.py."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import control  # noqa: E402

SEND = 0
CHECK = 1
CHECK_AT_LAST = 2
RESET = 3
WAIT_RESET_END = 4
RESULTS = 5
END = 7

CORE = 1
LINK = 2
BOTH = 3

RECORD_LINES = 16 + 256
CUT_STARS = 3
NEW_STARS = 1


class Script:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = control.Config()
        self.ops = []
        self.states = [control.active_words(self.model.active)]
        self.records = []
        self.packets_dropped = 0

    def op(self, code, data=0, last=False):
        self.ops.append((code << 33) | (int(last) << 32) | (data & 0xFFFF_FFFF))

    def words(self, count):
        return [self.rng.getrandbits(32) for _ in range(count)]

    def packet(self, packet_type, payload, length=None):
        if length is None:
            length = len(payload)
        entries = [(control.header(packet_type, length), not payload)]
        entries += [(word, index == len(payload) - 1) for index, word in enumerate(payload)]
        return entries

    def good(self, packet_type):
        return self.packet(packet_type, self.words(control.TYPES[packet_type][1]))

    def send(self, entries, feed=True):
        for word, last in entries:
            self.op(SEND, word, last)
            if feed:
                self.model.feed(word, last)

    def check(self):
        self.op(CHECK)
        self.model.frame_start()
        self.states.append(control.active_words(self.model.active))

    def check_at_last(self, entries):
        self.op(CHECK_AT_LAST)
        self.send(entries[:-1])
        self.model.frame_start()
        self.states.append(control.active_words(self.model.active))
        self.send(entries[-1:])

    # Results
    def record(self, stars, drop=False):
        half = len(self.records) % 2
        entries = [self.rng.getrandbits(60) << 4 for _ in range(stars)]
        fields = {
            "frame": self.rng.getrandbits(16),
            "frames_dropped": self.rng.getrandbits(16),
            "status": self.rng.getrandbits(32),
            "candidates_dropped": self.rng.getrandbits(16),
            "stars_dropped": self.rng.getrandbits(16),
            "position": self.words(3),
            "normal": self.words(6),
            "packets_dropped": self.packets_dropped,
        }
        if drop:
            self.packets_dropped = min(self.packets_dropped + 1, 255)
            expected = []
        else:
            expected = control.result_packet(fields, entries)
        self.records.append((half, drop, fields, entries, expected))


def build(seed):
    script = Script(seed)
    rng = script.rng

    # Every type once
    for packet_type in control.TYPES:
        script.send(script.good(packet_type))
    script.check()

    # Same type twice before a frame start
    script.send(script.good(0x04))
    script.send(script.good(0x04))
    script.send(script.good(0x03))
    script.check()

    # Short and long packets around a good one
    script.send(script.packet(0x01, script.words(2), length=4))
    script.send(script.packet(0x05, script.words(6), length=4))
    script.send(script.good(0x02))
    script.check()

    # Unknown type, BOUNDS, header alone, length field that does not match the type
    script.send(script.packet(0x09, script.words(5)))
    script.send(script.packet(control.BOUNDS_TYPE, script.words(2)))
    script.send(script.packet(control.BOUNDS_TYPE, script.words(3), length=2))
    script.send(script.packet(0x04, [], length=2))
    script.send(script.packet(0x01, script.words(5)))
    script.send(script.good(0x04))
    script.check()

    # A short packet after a complete one of its type leaves the complete one staged
    script.send(script.good(0x04))
    script.send(script.packet(0x04, script.words(1), length=2))
    script.check()
    script.check()

    # Frame start in the cycle in which the parser takes a packet's last word
    script.check_at_last(script.good(0x03))
    script.check()

    # Random mixtures
    for _ in range(10):
        for _ in range(rng.randint(1, 6)):
            kind = rng.randint(0, 9)
            packet_type = rng.choice(list(control.TYPES))
            length = control.TYPES[packet_type][1]
            if kind < 6:
                entries = script.good(packet_type)
            elif kind == 6:
                entries = script.packet(packet_type, script.words(rng.randint(1, length - 1) if length > 1 else 1), length=length)
            elif kind == 7:
                entries = script.packet(packet_type, script.words(length + rng.randint(1, 3)), length=length)
            elif kind == 8:
                entries = script.packet(rng.choice([0x00, 0x07, 0x52, 0xFF]), script.words(rng.randint(1, 14)))
            else:
                entries = script.packet(control.BOUNDS_TYPE, script.words(2))
            script.send(entries)
        script.check()

    # Result packets with back-pressure, and two dropped ones
    for stars, drop in [(0, False), (1, False), (2, False), (128, False), (5, True), (3, False), (0, False),
                        (64, False), (7, True), (2, False), (1, False), (4, False)]:
        script.record(stars, drop)
    script.op(RESULTS, len(script.records))

    # Resets in mid-packet on both ports
    for kind in (CORE, LINK, BOTH):
        for offset in range(12):
            script.op(RESET, (offset << 8) | kind)
            script.record(CUT_STARS)
            header = control.header(0x02, 12)
            payload = [0xFF00_0000 | offset] * 7
            payload += [control.header(0x05, 4), control.header(0x03, 3), control.header(0x04, 2)]
            payload += script.words(2)
            cut = [(header, False)] + [(word, index == 11) for index, word in enumerate(payload)]
            script.send(cut[:1])
            if kind & LINK:
                script.model.link_reset()
            if kind & CORE:
                script.model.core_reset()
                script.packets_dropped = 0
                script.send(cut[1:])
            else:
                script.send(cut[1:], feed=False)
            script.op(WAIT_RESET_END)
            script.record(NEW_STARS)
            script.send(script.good(0x01))
            script.check()

    script.op(END)
    return script


def write(script, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cfg_ops.hex").write_text("".join(f"{value:09x}\n" for value in script.ops))
    states = [word for state in script.states for word in state]
    (folder / "cfg_expect.hex").write_text("".join(f"{word:08x}\n" for word in states))

    record_lines = []
    expect_lines = []
    index_lines = []
    for half, drop, fields, entries, expected in script.records:
        lines = [(int(drop) << 31) | (half << 16) | len(entries)]
        lines += [fields["frame"], fields["frames_dropped"], fields["status"], fields["candidates_dropped"],
                  fields["stars_dropped"]]
        lines += fields["position"] + fields["normal"] + [0]
        for entry in entries:
            lines += [entry >> 32, entry & 0xFFFF_FFFF]
        lines += [0] * (RECORD_LINES - len(lines))
        record_lines += lines
        index_lines.append((len(expect_lines) << 16) | len(expected))
        expect_lines += [(int(last) << 32) | word for word, last in expected]
    (folder / "res_records.hex").write_text("".join(f"{value:08x}\n" for value in record_lines))
    (folder / "res_expect.hex").write_text("".join(f"{value:09x}\n" for value in expect_lines))
    (folder / "res_index.hex").write_text("".join(f"{value:08x}\n" for value in index_lines))
    (folder / "counts.hex").write_text(f"{len(script.ops):08x}\n{len(script.states):08x}\n{len(script.records):08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    write(build(arguments.seed), arguments.folder)


if __name__ == "__main__":
    main()
