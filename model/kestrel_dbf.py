"""Bit-exact beat-level reference model of kestrel_dbf."""

import math

LANES = 4
BEAMS = 8
GROUPS = 16
SLOTS = 4
FRAME_BEATS = BEAMS * GROUPS
FULL_MASK = (1 << FRAME_BEATS) - 1

ANGLE_MASK = (1 << 20) - 1
FIELD_MASK = {"slope": ANGLE_MASK, "offset": ANGLE_MASK, "drift": ANGLE_MASK, "delay": 0x3}
BEAM_FIELDS = ("slope", "offset", "drift", "delay")

CTRL = 0x000
STATUS = 0x004
BEAM_ENABLE = 0x008
BEAM_BASE = 0x100
TRIM_BASE = 0x800

BIST_PATTERN = 0xAAAAAAAA


class UnknownValue(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Q[36] is 448.50024 before rounding, so a single-precision sine can round it
# down. Keep the table in double precision.
def quarter_wave():
    table = []
    for index in range(257):
        value = 2047 * math.sin(2 * math.pi * index / 1024)
        table.append(math.floor(value + 0.5))
    return table


QUARTER = quarter_wave()


def sine(a):
    quadrant = (a >> 8) & 3
    index = a & 0xFF
    if quadrant == 0:
        return QUARTER[index]
    if quadrant == 1:
        return QUARTER[256 - index]
    if quadrant == 2:
        return -QUARTER[index]
    return -QUARTER[256 - index]


def sin_cos(a):
    return sine(a), sine((a + 256) % 1024)


def table_address(acc, slope, subband, trim):
    phi = (acc + slope * subband + trim * 16) & ANGLE_MASK
    return ((phi + 512) & ANGLE_MASK) >> 10


def round_half_up(value):
    return (value + 1024) >> 11


def saturate(value):
    return max(-2048, min(2047, value))


def rotate(i, q, c, s):
    rotated_i = saturate(round_half_up(i * c - q * s))
    rotated_q = saturate(round_half_up(i * s + q * c))
    return rotated_i, rotated_q


def unpack_lanes(tdata):
    samples = []
    for lane in range(LANES):
        word = (tdata >> (24 * lane)) & 0xFFFFFF
        samples.append((to_signed(word, 12), to_signed(word >> 12, 12)))
    return samples


def pack_lanes(samples):
    tdata = 0
    for lane, (i, q) in enumerate(samples):
        tdata |= ((i & 0xFFF) | (q & 0xFFF) << 12) << (24 * lane)
    return tdata


class KestrelDbf:

    def __init__(self):
        # SRAM contents after power-up are unknown (None)
        self.buffer = [[None] * (SLOTS * FRAME_BEATS) for _ in range(LANES)]
        self.trim = [[None] * (2 * FRAME_BEATS) for _ in range(LANES)]
        self.reset_core()

    def reset_core(self):
        self.shadow = {field: [0] * BEAMS for field in BEAM_FIELDS}
        self.active = {field: [0] * BEAMS for field in BEAM_FIELDS}
        self.shadow_enable = 0
        self.active_enable = 0
        self.offset_written = [False] * BEAMS
        self.acc = [0] * BEAMS

        self.commit_pending = False
        self.sync_ready = False
        self.bist_active = False

        self.trim_half = 0
        self.trim_written = False
        self.trim_valid = False

        self.write_slot = 0
        self.written_mask = 0
        self.slot_valid = [False] * SLOTS
        self.stream_sync = False

    # BIST window

    def bist_start(self):
        self.bist_active = True

    def bist_done(self, pattern=BIST_PATTERN):
        self.bist_active = False
        for lane in range(LANES):
            self.buffer[lane] = [pattern] * (SLOTS * FRAME_BEATS)
            self.trim[lane] = [None if pattern is None else pattern & 0xFFFF] * (2 * FRAME_BEATS)

        # The written mask is cleared too, or the first sof after BIST could
        # validate a slot that holds the BIST pattern.
        self.slot_valid = [False] * SLOTS
        self.written_mask = 0
        self.stream_sync = False
        self.trim_valid = False
        self.trim_written = False

    # Register access

    def _decode(self, address):
        address &= 0xFFC
        if address == CTRL:
            return ("ctrl",)
        if address == STATUS:
            return ("status",)
        if address == BEAM_ENABLE:
            return ("enable",)
        if BEAM_BASE <= address < BEAM_BASE + 16 * BEAMS:
            beam = (address - BEAM_BASE) >> 4
            return ("beam", BEAM_FIELDS[(address >> 2) & 3], beam)
        if address >= TRIM_BASE:
            entry = (address - TRIM_BASE) >> 2
            return ("trim", entry >> 7, entry & (FRAME_BEATS - 1))
        return None

    def _shadow_trim_address(self, entry):
        return (self.trim_half ^ 1) << 7 | entry

    def status(self):
        value = int(self.commit_pending)
        value |= int(self.trim_written) << 1
        value |= self.trim_half << 2
        value |= int(self.trim_valid) << 3
        value |= int(self.bist_active) << 4
        value |= int(self.stream_sync) << 5
        for slot in range(SLOTS):
            value |= int(self.slot_valid[slot]) << (8 + slot)
        return value

    def apb_write(self, address, data):
        target = self._decode(address)
        if target is None:
            return 1
        kind = target[0]

        if kind == "ctrl":
            if data & 1:
                self.commit_pending = True
            self.sync_ready = bool(data & 2)
        elif kind == "enable":
            self.shadow_enable = data & 0xFF
        elif kind == "beam":
            field, beam = target[1], target[2]
            self.shadow[field][beam] = data & FIELD_MASK[field]
            if field == "offset":
                self.offset_written[beam] = True
        elif kind == "trim":
            if self.bist_active:
                return 1
            lane, entry = target[1], target[2]
            self.trim[lane][self._shadow_trim_address(entry)] = data & 0xFFFF
            self.trim_written = True
        return 0

    def apb_read(self, address):
        target = self._decode(address)
        if target is None:
            return 0, 1
        kind = target[0]

        if kind == "ctrl":
            return int(self.commit_pending) | int(self.sync_ready) << 1, 0
        if kind == "status":
            return self.status(), 0
        if kind == "enable":
            return self.shadow_enable, 0
        if kind == "beam":
            return self.shadow[target[1]][target[2]], 0
        if self.bist_active:
            return 0, 1
        value = self.trim[target[1]][self._shadow_trim_address(target[2])]
        if value is None:
            raise UnknownValue("read of an unwritten trim entry")
        return value, 0

    # Commit arming

    def frame_sync(self):
        if self.sync_ready:
            self.commit_pending = True

    # Frame start

    def _start_frame(self):
        if self.written_mask == FULL_MASK:
            self.slot_valid[self.write_slot] = True
        self.write_slot = (self.write_slot + 1) % SLOTS
        self.slot_valid[self.write_slot] = False
        self.written_mask = 0
        self.stream_sync = True

        if not self.commit_pending:
            for beam in range(BEAMS):
                self.acc[beam] = (self.acc[beam] + self.active["drift"][beam]) & ANGLE_MASK
            return

        self.active = {field: list(values) for field, values in self.shadow.items()}
        self.active_enable = self.shadow_enable
        for beam in range(BEAMS):
            if self.offset_written[beam]:
                self.acc[beam] = self.active["offset"][beam]
            else:
                self.acc[beam] = (self.acc[beam] + self.active["drift"][beam]) & ANGLE_MASK
        self.offset_written = [False] * BEAMS

        if self.trim_written:
            self.trim_half ^= 1
            self.trim_valid = True
            self.trim_written = False
        self.commit_pending = False
        self.sync_ready = False

    # Data path

    def _delayed_samples(self, beam, entry, samples):
        delay = self.active["delay"][beam]
        if not (self.active_enable >> beam) & 1:
            return None
        if delay == 0:
            return samples
        slot = (self.write_slot - delay) % SLOTS
        if not self.slot_valid[slot]:
            return None
        delayed = []
        for lane in range(LANES):
            word = self.buffer[lane][slot << 7 | entry]
            delayed.append((to_signed(word, 12), to_signed(word >> 12, 12)))
        return delayed

    def _trim_entry(self, lane, entry):
        if not self.trim_valid:
            return 0
        value = self.trim[lane][self.trim_half << 7 | entry]
        if value is None:
            raise UnknownValue("enabled beam uses an unwritten trim entry")
        return value

    def beat(self, tuser, tdata):
        if self.bist_active:
            return None
        start = (tuser >> 7) & 1
        beam = (tuser >> 4) & 7
        group = tuser & 0xF
        if not (self.stream_sync or start):
            return None
        if start:
            self._start_frame()

        # Buffer write
        entry = beam << 4 | group
        samples = unpack_lanes(tdata)
        for lane, (i, q) in enumerate(samples):
            self.buffer[lane][self.write_slot << 7 | entry] = (i & 0xFFF) | (q & 0xFFF) << 12
        self.written_mask |= 1 << entry

        delayed = self._delayed_samples(beam, entry, samples)
        if delayed is None:
            return tuser, 0

        # Phase and rotation
        rotated = []
        for lane, (i, q) in enumerate(delayed):
            trim = self._trim_entry(lane, entry)
            a = table_address(self.acc[beam], self.active["slope"][beam], 4 * group + lane, trim)
            s, c = sin_cos(a)
            rotated.append(rotate(i, q, c, s))
        return tuser, pack_lanes(rotated)
