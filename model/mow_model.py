import math
import struct

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
ALL_STRB = (1 << 32) - 1
BEAT_BYTES = 32
PAGE_BYTES = 4096
SLOTS = 8
BINS = 256
MAX_OUTSTANDING = 64

# REGISTER ADDRESSES
ID = 0x00
STATUS = 0x01
PB_BASE_LO = 0x02
PB_BASE_HI = 0x03
PB_LIMIT_LO = 0x04
PB_LIMIT_HI = 0x05
BIN_BASE_LO = 0x06
BIN_BASE_HI = 0x07
BIN_STRIDE = 0x08
BIN_SIZE = 0x09
FRAME_ADDR_LO = 0x0A
FRAME_ADDR_HI = 0x0B
REC_PTR_LO = 0x0C
REC_PTR_HI = 0x0D
FRAME_COUNT = 0x10
MESHLET_COUNT = 0x11
RECORD_COUNT = 0x12
APPEND_COUNT = 0x13
RECORD_DROP_COUNT = 0x14
APPEND_DROP_COUNT = 0x15
TRIANGLE_DROP_COUNT = 0x16
NAN_COUNT = 0x17
MALFORMED_COUNT = 0x18
PACKET_DROP_COUNT = 0x19
AXI_ERROR_COUNT = 0x1A

ID_VALUE = 0x4D4F0001

COUNTER_ADDRESSES = {
    FRAME_COUNT: "frame",
    MESHLET_COUNT: "meshlet",
    RECORD_COUNT: "record",
    APPEND_COUNT: "append",
    RECORD_DROP_COUNT: "record_drop",
    APPEND_DROP_COUNT: "append_drop",
    TRIANGLE_DROP_COUNT: "triangle_drop",
    NAN_COUNT: "nan",
    MALFORMED_COUNT: "malformed",
    PACKET_DROP_COUNT: "packet_drop",
    AXI_ERROR_COUNT: "axi_error",
}

# STATUS sticky flags, by bit
FLAG_BITS = {
    "frame_done": 16,
    "record_dropped": 17,
    "append_dropped": 18,
    "triangle_dropped": 19,
    "nan_vertex": 20,
    "malformed_packet": 21,
    "packet_dropped": 22,
    "axi_error": 23,
}


# FP32 FUNCTIONS

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def order_key(bits):
    # sign-magnitude order, so -0.0 sorts below +0.0
    if bits & 0x80000000:
        return (~bits) & MASK32
    return bits | 0x80000000


def grid_index(bits, log2_size):
    value = bits_float(bits)
    if value <= 0.0 or math.isnan(value):
        return 0
    if math.isinf(value):
        return 15
    return min(15, int(math.floor(value / (1 << log2_size))))


# VERTEX BEATS

def vertex_upper_word(pool_index, word):
    """Words 2..7 of a vertex beat; the testbench computes the same function."""
    value = ((pool_index + 1) * 0x9E3779B1 + word * 0x7F4A7C15) & MASK32
    return value ^ (value >> 15)


def vertex_beat(pool_index, x_bits, y_bits):
    beat = (x_bits & MASK32) | ((y_bits & MASK32) << 32)
    for word in range(2, 8):
        beat |= vertex_upper_word(pool_index, word) << (32 * word)
    return beat


# PACKET FIELDS

def header_beat(vertex_count, triangle_count, end_of_frame, meshlet, reserved=0):
    """reserved fills the ignored bits [31:17] and [255:64]."""
    beat = reserved & ~((1 << 17) - 1) & ~(MASK32 << 32)
    beat |= vertex_count & 0xFF
    beat |= (triangle_count & 0xFF) << 8
    beat |= (1 if end_of_frame else 0) << 16
    beat |= (meshlet & MASK32) << 32
    return beat


def triangle_lane(index0, index1, index2, cull=False, ignored=0):
    lane = (index0 & 0xFF) | ((index1 & 0xFF) << 8) | ((index2 & 0xFF) << 16)
    lane |= (1 if cull else 0) << 24
    lane |= (ignored & 0x7F) << 25
    return lane


def triangle_beats(triangles, filler=0):
    """triangles: list of lane words. Lanes past the end take filler."""
    beats = []
    for start in range(0, len(triangles), 8):
        beat = 0
        for lane in range(8):
            position = start + lane
            word = triangles[position] if position < len(triangles) else filler
            beat |= (word & MASK32) << (32 * lane)
        beats.append(beat)
    return beats


class Write:
    """One AXI burst: AW fields and its W beats (data, strb, last)."""

    def __init__(self, address, size, beats, kind, first=True):
        self.address = address & MASK40
        self.size = size
        self.length = len(beats) - 1
        self.beats = beats
        self.kind = kind
        self.first = first
        self.response = 0

    def __repr__(self):
        return "Write(%s 0x%010x len=%d size=%d)" % (self.kind, self.address, self.length, self.size)


class SlotContent:
    def __init__(self):
        self.released_frames = 0
        self.malformed = False
        self.meshlet = 0
        self.end_of_frame = False
        self.survivors = []
        self.mask = 0
        self.vertices = []
        self.box = None
        self.rect = None


class Model:
    def __init__(self, response_policy=None):
        self.response_policy = response_policy or (lambda index: 0)
        self.writes = []
        self.credits = []
        self.w_count = 0
        self.reset_core()

    # CORE RESET

    def reset_core(self):
        self.pb_base = 0
        self.pb_limit = 0xFFFFFFFFE0
        self.bin_base = 0
        self.stride_log2 = 12
        self.bin_wl = 5
        self.bin_hl = 5
        self.frame_addr = 0
        self.pointer = 0
        self.tails = [0] * BINS
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.flags = {name: False for name in FLAG_BITS}
        self.slots = [None] * SLOTS
        self.retire_pointer = 0
        self.busy = False
        # frames whose buffers the ring master has released, and slots of a later frame sent before that
        self.released_frames = 0
        self.early_workgroups = 0

    # INGRESS

    def occupied(self, slot):
        return self.slots[slot] is not None

    def packet(self, slot, beats):
        """Take one packet (list of 256-bit beats, the last one carrying ing_last).

        Returns 'accepted', 'malformed' or 'dropped'.
        """
        header = beats[0]
        vertex_count = header & 0xFF
        triangle_count = (header >> 8) & 0xFF
        end_of_frame = bool((header >> 16) & 1)
        meshlet = (header >> 32) & MASK32
        triangle_beat_count = (triangle_count + 7) // 8
        malformed = (vertex_count > 64 or triangle_count > 128
                     or len(beats) != 1 + triangle_beat_count + vertex_count)
        if malformed:
            self._count("malformed", "malformed_packet")
        if self.occupied(slot):
            self._count("packet_drop", "packet_dropped")
            return "dropped"
        content = SlotContent()
        content.meshlet = meshlet
        content.released_frames = self.released_frames
        legal_header = vertex_count <= 64 and triangle_count <= 128
        # beats past the expected last beat are ignored; an early ing_last delivers fewer
        triangle_beats = beats[1:1 + triangle_beat_count]
        vertices = beats[1 + triangle_beat_count:1 + triangle_beat_count + vertex_count]
        if malformed:
            content.malformed = True
            if legal_header:
                # the beats that arrived count as those of a good packet would
                mask = self._triangles(triangle_beats, triangle_count, vertex_count)[1]
                self._box(vertices, mask)
            self.slots[slot] = content
            self._retire_ready()
            return "malformed"
        content.end_of_frame = end_of_frame
        content.vertices = vertices
        content.survivors, content.mask = self._triangles(triangle_beats, triangle_count, vertex_count)
        content.box = self._box(vertices, content.mask)
        content.rect = self._rect(content.box)
        self.slots[slot] = content
        self._retire_ready()
        return "accepted"

    def _triangles(self, triangle_beats, triangle_count, vertex_count):
        """Survivors and the referenced-vertex mask of the triangles in the given beats."""
        survivors = []
        mask = 0
        for number in range(min(triangle_count, 8 * len(triangle_beats))):
            lane = (triangle_beats[number // 8] >> (32 * (number % 8))) & MASK32
            indices = [lane & 0xFF, (lane >> 8) & 0xFF, (lane >> 16) & 0xFF]
            if (lane >> 24) & 1:
                continue
            if max(indices) >= vertex_count:
                self._count("triangle_drop", "triangle_dropped")
                continue
            survivors.append(indices)
            for index in indices:
                mask |= 1 << index
        return survivors, mask

    def _box(self, vertices, mask):
        box = None
        for index, beat in enumerate(vertices):
            if not (mask >> index) & 1:
                continue
            x_bits = beat & MASK32
            y_bits = (beat >> 32) & MASK32
            if is_nan(x_bits) or is_nan(y_bits):
                self._count("nan", "nan_vertex")
                continue
            if box is None:
                box = [x_bits, y_bits, x_bits, y_bits]
                continue
            if order_key(x_bits) < order_key(box[0]):
                box[0] = x_bits
            if order_key(y_bits) < order_key(box[1]):
                box[1] = y_bits
            if order_key(x_bits) > order_key(box[2]):
                box[2] = x_bits
            if order_key(y_bits) > order_key(box[3]):
                box[3] = y_bits
        return box

    def _rect(self, box):
        if box is None:
            return None
        x_min, y_min, x_max, y_max = (bits_float(bits) for bits in box)
        if x_max < 0.0 or y_max < 0.0:
            return None
        if x_min >= 16.0 * (1 << self.bin_wl) or y_min >= 16.0 * (1 << self.bin_hl):
            return None
        return (grid_index(box[0], self.bin_wl), grid_index(box[1], self.bin_hl),
                grid_index(box[2], self.bin_wl), grid_index(box[3], self.bin_hl))

    # COMMIT

    def _retire_ready(self):
        while self.slots[self.retire_pointer] is not None:
            slot = self.retire_pointer
            content = self.slots[slot]
            if content.released_frames < self.counters["frame"]:
                self.early_workgroups += 1
            last_beat = self._commit(content)
            self.counters["meshlet"] += 1
            self.credits.append((slot, last_beat))
            self.slots[slot] = None
            self.retire_pointer = (slot + 1) % SLOTS
            if content.end_of_frame and not content.malformed:
                self._frame_write_out()

    def _commit(self, content):
        """Write the record and appends; return the index of the last W beat, or None."""
        if content.malformed or not content.survivors or content.rect is None:
            return None
        record = self.record_beats(content)
        length = len(record)
        if self.pointer + BEAT_BYTES * length > self.pb_limit:
            self._count("record_drop", "record_dropped")
            return None
        address = self.pointer
        self._issue(address, 5, [(beat, ALL_STRB) for beat in record], "record")
        self.counters["record"] += 1
        self.pointer = (self.pointer + BEAT_BYTES * length) & MASK40
        last_beat = self.w_count - 1
        entry = (((address - self.pb_base) & MASK40) >> 5) & MASK32
        capacity = 1 << (self.stride_log2 - 2)
        x0, y0, x1, y1 = content.rect
        for row in range(y0, y1 + 1):
            for column in range(x0, x1 + 1):
                bin_number = 16 * row + column
                tail = self.tails[bin_number]
                if tail >= capacity:
                    self._count("append_drop", "append_dropped")
                    continue
                append_address = (self.bin_base + (bin_number << self.stride_log2) + 4 * tail) & MASK40
                lane = (append_address >> 2) & 7
                data = entry << (32 * lane)
                strb = 0xF << (4 * lane)
                self._issue(append_address, 2, [(data, strb)], "append")
                self.tails[bin_number] = tail + 1
                self.counters["append"] += 1
                last_beat = self.w_count - 1
        return last_beat

    def record_beats(self, content):
        mask = content.mask
        remap = {}
        for index in range(64):
            if (mask >> index) & 1:
                remap[index] = len(remap)
        vertex_survivors = len(remap)
        survivor_count = len(content.survivors)
        x0, y0, x1, y1 = content.rect
        header = content.meshlet & MASK32
        header |= vertex_survivors << 32
        header |= survivor_count << 40
        header |= (1 if content.end_of_frame else 0) << 48
        for number, bits in enumerate(content.box):
            header |= bits << (64 + 32 * number)
        header |= x0 << 192 | y0 << 196 | x1 << 200 | y1 << 204
        stream = bytearray()
        for indices in content.survivors:
            stream.extend(remap[index] for index in indices)
        triangle_beat_count = (3 * survivor_count + 31) // 32
        stream.extend(bytes(32 * triangle_beat_count - len(stream)))
        beats = [header]
        for number in range(triangle_beat_count):
            beats.append(int.from_bytes(stream[32 * number:32 * number + 32], "little"))
        for index in sorted(remap):
            beats.append(content.vertices[index])
        return beats

    def _frame_write_out(self):
        beats = []
        for number in range(32):
            beat = 0
            for lane in range(8):
                beat |= (self.tails[8 * number + lane] & MASK32) << (32 * lane)
            beats.append((beat, ALL_STRB))
        self._issue(self.frame_addr, 5, beats, "frame")
        self.tails = [0] * BINS
        self.counters["frame"] += 1
        self.flags["frame_done"] = True
        self.pointer = self.pb_base

    def _issue(self, address, size, beats, kind):
        """Split at 4 KB boundaries and append the bursts."""
        position = 0
        while position < len(beats):
            page_room = (PAGE_BYTES - (address % PAGE_BYTES)) >> size
            count = min(len(beats) - position, page_room, 256)
            chunk = beats[position:position + count]
            write = Write(address, size,
                          [(data, strb, number == count - 1) for number, (data, strb) in enumerate(chunk)],
                          kind, position == 0)
            write.response = self.response_policy(len(self.writes)) & 3
            if write.response != 0:
                self._count("axi_error", "axi_error")
            self.writes.append(write)
            self.w_count += count
            position += count
            address = (address + (count << size)) & MASK40

    def _count(self, counter, flag):
        self.counters[counter] = (self.counters[counter] + 1) & MASK32
        self.flags[flag] = True

    # REGISTERS

    def idle(self):
        return not self.busy and all(content is None for content in self.slots)

    def status(self):
        value = 1 if self.idle() else 0
        for slot in range(SLOTS):
            if self.slots[slot] is not None:
                value |= 1 << (8 + slot)
        for name, bit in FLAG_BITS.items():
            if self.flags[name]:
                value |= 1 << bit
        return value

    def read_register(self, address):
        registers = {
            ID: ID_VALUE,
            STATUS: self.status(),
            PB_BASE_LO: self.pb_base & 0xFFFFFFE0,
            PB_BASE_HI: self.pb_base >> 32,
            PB_LIMIT_LO: self.pb_limit & 0xFFFFFFE0,
            PB_LIMIT_HI: self.pb_limit >> 32,
            BIN_BASE_LO: self.bin_base & 0xFFFFFFFC,
            BIN_BASE_HI: self.bin_base >> 32,
            BIN_STRIDE: self.stride_log2,
            BIN_SIZE: self.bin_wl | (self.bin_hl << 4),
            FRAME_ADDR_LO: self.frame_addr & 0xFFFFFFE0,
            FRAME_ADDR_HI: self.frame_addr >> 32,
            REC_PTR_LO: self.pointer & MASK32,
            REC_PTR_HI: self.pointer >> 32,
        }
        if address in registers:
            return registers[address]
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        return None

    def ring_access(self, write, address, data=0):
        """Returns (error, read data) of one register access."""
        address &= 0xFF
        data &= MASK32
        if not write:
            value = self.read_register(address)
            if value is None:
                return 1, 0
            return 0, value
        if address == STATUS:
            for name, bit in FLAG_BITS.items():
                if (data >> bit) & 1:
                    self.flags[name] = False
            if (data >> FLAG_BITS["frame_done"]) & 1:
                self.released_frames = self.counters["frame"]
            return 0, 0
        steering = (PB_BASE_LO, PB_BASE_HI, PB_LIMIT_LO, PB_LIMIT_HI, BIN_BASE_LO, BIN_BASE_HI,
                    BIN_STRIDE, BIN_SIZE, FRAME_ADDR_LO, FRAME_ADDR_HI)
        if address not in steering:
            return 1, 0
        if not self.idle():
            return 1, 0
        if address == BIN_STRIDE:
            if not 2 <= data <= 24:
                return 1, 0
            self.stride_log2 = data
        elif address == PB_BASE_LO:
            self.pb_base = (self.pb_base & ~MASK32) | (data & 0xFFFFFFE0)
            self.pointer = self.pb_base
            self.released_frames = self.counters["frame"]
        elif address == PB_BASE_HI:
            self.pb_base = (self.pb_base & MASK32) | ((data & 0xFF) << 32)
            self.pointer = self.pb_base
            self.released_frames = self.counters["frame"]
        elif address == PB_LIMIT_LO:
            self.pb_limit = (self.pb_limit & ~MASK32) | (data & 0xFFFFFFE0)
        elif address == PB_LIMIT_HI:
            self.pb_limit = (self.pb_limit & MASK32) | ((data & 0xFF) << 32)
        elif address == BIN_BASE_LO:
            self.bin_base = (self.bin_base & ~MASK32) | (data & 0xFFFFFFFC)
        elif address == BIN_BASE_HI:
            self.bin_base = (self.bin_base & MASK32) | ((data & 0xFF) << 32)
        elif address == BIN_SIZE:
            self.bin_wl = data & 0xF
            self.bin_hl = (data >> 4) & 0xF
        elif address == FRAME_ADDR_LO:
            self.frame_addr = (self.frame_addr & ~MASK32) | (data & 0xFFFFFFE0)
        elif address == FRAME_ADDR_HI:
            self.frame_addr = (self.frame_addr & MASK32) | ((data & 0xFF) << 32)
        return 0, 0

    def access_cut_by_core_reset(self, write, address, data=0):
        """Answers that an access can get when a core reset asserts during it, then the reset.

        The node answers with an error, unless it sees the acknowledge before the reset status.
        The access then answers as it would have without the reset, from the state before it."""
        answers = sorted({(1, 0), self.ring_access(write, address, data)})
        self.reset_core()
        return answers

    # OUTPUT VIEWS

    def w_beats(self):
        for write in self.writes:
            for beat in write.beats:
                yield beat
