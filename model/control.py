"""Configuration staging and result packets, as seen at the link ports."""

TYPES = {
    0x01: ("camera", 4),
    0x02: ("body", 12),
    0x03: ("position", 3),
    0x04: ("sun", 2),
    0x05: ("thresholds", 4),
}
BOUNDS_TYPE = 0x06
BOUNDS_LENGTH = 2

RESET_VALUES = {
    "camera": [0] * 4,
    "body": [0] * 12,
    "position": [0] * 3,
    "sun": [0x4000_0000, 0x0000_8000],
    "thresholds": [0, 0, 8, 0],
    "bounds": [0, 0],
}

RESULT_TYPE = 0x52
ABORT_WORD = 0xAB00_0000
HEADER_WORDS = 14


def reset_values():
    return {name: list(words) for name, words in RESET_VALUES.items()}


def header(packet_type, length):
    return ((packet_type & 0xFF) << 24) | (length & 0xFFFF)


def expected_length(packet_type):
    """Payload length that the type needs, or None for a type that is discarded at any length."""
    if packet_type in TYPES:
        return TYPES[packet_type][1]
    if packet_type == BOUNDS_TYPE:
        return BOUNDS_LENGTH
    return None


class Config:
    """Port flags, parser, staging and active registers of the configuration path. Revision B stages
    BOUNDS packets, which revision A checks and discards."""

    def __init__(self, revision_b=False):
        self.revision_b = revision_b
        self.port_open = False
        self.port_drop = False
        self.core_reset()

    def core_reset(self):
        self.staged = reset_values()
        self.active = reset_values()
        self.pending = set()
        self._parser_idle()
        # The port drops the rest of a packet that the reset cut
        if self.port_open:
            self.port_drop = True

    def link_reset(self):
        self.port_open = False
        self.port_drop = False
        self._parser_idle()

    def _parser_idle(self):
        self.in_payload = False
        self.bad = False
        self.packet_type = None
        self.length = 0
        self.payload = []

    def feed(self, word, last):
        """One word accepted at s_cfg."""
        dropped = self.port_drop
        self.port_open = not last
        if last:
            self.port_drop = False
        if not dropped:
            self._parse(word & 0xFFFF_FFFF, bool(last))

    def _parse(self, word, last):
        if not self.in_payload:
            if last:
                return
            packet_type = word >> 24
            length = word & 0xFFFF
            self.in_payload = True
            self.packet_type = packet_type
            self.length = length
            self.payload = []
            needed = expected_length(packet_type)
            self.bad = needed is None or needed != length
            return

        if not self.bad:
            self.payload.append(word)
        at_end = len(self.payload) == self.length
        if last:
            self.in_payload = False
            if not self.bad and at_end:
                self._stage(self.packet_type, self.payload)
        elif at_end:
            self.bad = True

    def _stage(self, packet_type, payload):
        if packet_type == BOUNDS_TYPE:
            if not self.revision_b:
                return
            name = "bounds"
        else:
            name = TYPES[packet_type][0]
        self.staged[name] = list(payload)
        self.pending.add(name)

    def frame_start(self):
        for name in self.pending:
            self.active[name] = list(self.staged[name])
        self.pending = set()


def apply_packets(entries, config=None, frame_start=False):
    """Feed [(word, last)] entries and optionally activate; returns the Config."""
    if config is None:
        config = Config()
    for word, last in entries:
        config.feed(word, last)
    if frame_start:
        config.frame_start()
    return config


def active_words(active):
    """The active registers as one list, in the order camera, body, position, sun, thresholds."""
    words = []
    for name in ("camera", "body", "position", "sun", "thresholds"):
        words.extend(active[name])
    return words


def status_word(framing_error, converged, passes, points):
    return (int(framing_error) & 1) | ((int(converged) & 1) << 1) | ((passes & 0xF) << 2) | ((points & 0x7FF) << 6)


def result_packet(fields, star_entries):
    """Result packet of one frame as [(word, last)].

    fields: frame, frames_dropped, status (word 2; bits above 16 are cut), candidates_dropped, stars_dropped,
    position[3], normal[6], packets_dropped. star_entries: 64-bit star-list entries of the frame's half.
    """
    count = len(star_entries)
    if count > 128:
        raise ValueError("a star-list half holds at most 128 entries")
    if "status" in fields:
        status = fields["status"] & 0x1_FFFF
    else:
        status = status_word(fields["framing_error"], fields["converged"], fields["passes"], fields["points"])

    words = [
        (RESULT_TYPE << 24) | (13 + 2 * count),
        ((fields["frames_dropped"] & 0xFFFF) << 16) | (fields["frame"] & 0xFFFF),
        status,
        ((fields["stars_dropped"] & 0xFFFF) << 16) | (fields["candidates_dropped"] & 0xFFFF),
    ]
    words += [value & 0xFFFF_FFFF for value in fields["position"]]
    words += [value & 0xFFFF_FFFF for value in fields["normal"]]
    words.append(((fields["packets_dropped"] & 0xFF) << 8) | count)
    for entry in star_entries:
        words.append((entry >> 32) & 0xFFFF_FFFF)
        words.append(entry & 0xFFFF_FFFF)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]
