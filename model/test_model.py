import unittest

import mow_model as mow
from mow_model import float_bits as fb


def vertices(points, first_pool_index=0):
    return [mow.vertex_beat(first_pool_index + number, fb(x), fb(y)) for number, (x, y) in enumerate(points)]


def packet(meshlet, points, triangles, end_of_frame=False, culled=()):
    lanes = [mow.triangle_lane(*indices, cull=(number in culled)) for number, indices in enumerate(triangles)]
    header = mow.header_beat(len(points), len(triangles), end_of_frame, meshlet)
    return [header] + mow.triangle_beats(lanes) + vertices(points)


# Five vertices, triangle 1 culled, vertex 1 unreferenced (its far corner stays out of the box)
SMALL_POINTS = [(10.0, 20.0), (1000.0, 1000.0), (40.0, 5.0), (70.0, 33.0), (-5.0, 64.0)]
SMALL_TRIANGLES = [(0, 2, 4), (1, 1, 1), (4, 2, 3)]


def small_packet(meshlet=0x1234, end_of_frame=False):
    return packet(meshlet, SMALL_POINTS, SMALL_TRIANGLES, end_of_frame, culled=(1,))


class RecordTest(unittest.TestCase):

    def test_small_record(self):
        model = mow.Model()
        beats = small_packet()
        self.assertEqual(model.packet(0, beats), "accepted")
        record = model.writes[0]
        self.assertEqual((record.address, record.length, record.size), (0, 5, 5))
        header = record.beats[0][0]
        self.assertEqual(header & ((1 << 64) - 1), 0x0000020400001234)
        self.assertEqual((header >> 64) & mow.MASK32, 0xC0A00000)
        self.assertEqual((header >> 96) & mow.MASK32, 0x40A00000)
        self.assertEqual((header >> 128) & mow.MASK32, 0x428C0000)
        self.assertEqual((header >> 160) & mow.MASK32, 0x42800000)
        self.assertEqual(header >> 192, 0x2200)
        self.assertEqual(record.beats[1][0], 0x020103030100)
        self.assertEqual([beat[0] for beat in record.beats[2:]], [beats[2], beats[4], beats[5], beats[6]])
        self.assertEqual([beat[1] for beat in record.beats], [mow.ALL_STRB] * 6)
        self.assertEqual([beat[2] for beat in record.beats], [False] * 5 + [True])
        appends = model.writes[1:]
        self.assertEqual([write.address for write in appends],
                         [0x00000, 0x01000, 0x02000, 0x10000, 0x11000, 0x12000, 0x20000, 0x21000, 0x22000])
        self.assertTrue(all(write.beats == [(0, 0xF, True)] and write.size == 2 for write in appends))
        self.assertEqual(model.credits, [(0, 14)])
        self.assertEqual(model.pointer, 6 * 32)

    def test_second_record_entry_and_lane(self):
        model = mow.Model()
        model.packet(0, small_packet())
        model.packet(1, small_packet(0x1235))
        second = model.writes[10]
        self.assertEqual((second.address, second.length), (0xC0, 5))
        append = model.writes[11]
        self.assertEqual(append.address, 0x4)
        self.assertEqual(append.beats, [(6 << 32, 0xF0, True)])
        self.assertEqual(model.credits, [(0, 14), (1, 29)])

    def test_full_meshlet(self):
        points = [(float(8 * (index % 8)), float(8 * (index // 8))) for index in range(64)]
        triangles = [(number % 64, (number + 1) % 64, (number + 2) % 64) for number in range(128)]
        model = mow.Model()
        beats = packet(7, points, triangles)
        self.assertEqual(len(beats), 1 + 16 + 64)
        model.packet(0, beats)
        record = model.writes[0]
        self.assertEqual(record.length, 76)
        header = record.beats[0][0]
        self.assertEqual((header >> 32) & 0x7F, 64)
        self.assertEqual((header >> 40) & 0xFF, 128)
        self.assertEqual(header >> 192, 0x1100)
        stream = b"".join(record.beats[1 + number][0].to_bytes(32, "little") for number in range(12))
        self.assertEqual(list(stream[:9]), [0, 1, 2, 1, 2, 3, 2, 3, 4])
        self.assertEqual(list(stream[-3:]), [127 % 64, 0, 1])
        self.assertEqual([beat[0] for beat in record.beats[13:]], beats[17:])
        self.assertEqual(len(model.writes), 1 + 4)
        self.assertEqual(model.credits, [(0, 76 + 4)])

    def test_remapped_indices(self):
        points = [(float(index), 1.0) for index in range(10)]
        model = mow.Model()
        beats = packet(1, points, [(9, 7, 3), (3, 9, 5)])
        model.packet(0, beats)
        record = model.writes[0]
        self.assertEqual(record.beats[1][0], 0x010300000203)
        self.assertEqual([beat[0] for beat in record.beats[2:]], [beats[2 + 3], beats[2 + 5], beats[2 + 7], beats[2 + 9]])
        self.assertEqual((record.beats[0][0] >> 32) & 0xFFFF, 0x0204)


class SplitTest(unittest.TestCase):

    def test_record_split_at_4k(self):
        model = mow.Model()
        model.ring_access(True, mow.PB_BASE_LO, 0xFC0)
        model.packet(0, small_packet())
        first, second = model.writes[0], model.writes[1]
        self.assertEqual((first.address, first.length), (0xFC0, 1))
        self.assertEqual((second.address, second.length), (0x1000, 3))
        self.assertTrue(first.beats[-1][2] and second.beats[-1][2])
        self.assertEqual(model.writes[2].beats, [(0, 0xF, True)])

    def test_frame_write_out_split(self):
        model = mow.Model()
        model.ring_access(True, mow.FRAME_ADDR_LO, 0x1E00)
        model.packet(0, small_packet(end_of_frame=True))
        frame = model.writes[-2:]
        self.assertEqual([(write.address, write.length) for write in frame], [(0x1E00, 15), (0x2000, 15)])


class BinTest(unittest.TestCase):

    def test_rectangle(self):
        model = mow.Model()
        model.ring_access(True, mow.BIN_SIZE, 0x43)
        model.packet(0, packet(3, [(10.5, -3.0), (40.0, 100.0), (20.0, 50.0)], [(0, 1, 2)]))
        self.assertEqual(model.writes[0].beats[0][0] >> 192, 0x6501)
        self.assertEqual(len(model.writes), 1 + 35)
        self.assertEqual(model.writes[1].address, (16 * 0 + 1) << 12)
        self.assertEqual(model.writes[-1].address, (16 * 6 + 5) << 12)

    def test_box_past_grid(self):
        model = mow.Model()
        model.ring_access(True, mow.BIN_SIZE, 0x33)
        model.packet(0, packet(3, [(128.0, 1.0), (129.0, 2.0), (200.0, 3.0)], [(0, 1, 2)]))
        self.assertEqual(model.writes, [])
        model.packet(1, packet(4, [(127.9, 1.0), (128.0, 2.0), (1.0e9, 3.0)], [(0, 1, 2)]))
        self.assertEqual(model.writes[0].beats[0][0] >> 192, 0x0F0F)

    def test_nan_and_infinity(self):
        nan = float("nan")
        inf = float("inf")
        model = mow.Model()
        model.packet(0, packet(9, [(nan, 5.0), (inf, 10.0), (-0.0, -inf), (0.0, 3.0)], [(0, 1, 2), (1, 2, 3)]))
        header = model.writes[0].beats[0][0]
        self.assertEqual((header >> 64) & mow.MASK32, 0x80000000)
        self.assertEqual((header >> 96) & mow.MASK32, 0xFF800000)
        self.assertEqual((header >> 128) & mow.MASK32, 0x7F800000)
        self.assertEqual((header >> 160) & mow.MASK32, 0x41200000)
        self.assertEqual(header >> 192, 0x0F00)
        self.assertEqual(len(model.writes), 1 + 16)
        self.assertEqual(model.counters["nan"], 1)
        self.assertEqual((header >> 32) & 0x7F, 4)

    def test_all_nan_writes_nothing(self):
        nan = float("nan")
        model = mow.Model()
        model.packet(0, packet(9, [(nan, 1.0), (2.0, nan), (nan, nan), (nan, 1.0)], [(0, 1, 2)]))
        self.assertEqual(model.writes, [])
        self.assertEqual(model.counters["nan"], 3)
        self.assertEqual(model.credits, [(0, None)])


class LimitTest(unittest.TestCase):

    def test_capacity_drop(self):
        model = mow.Model()
        model.ring_access(True, mow.BIN_STRIDE, 2)
        model.packet(0, packet(1, [(1.0, 1.0), (2.0, 2.0), (3.0, 3.0)], [(0, 1, 2)]))
        model.packet(1, packet(2, [(1.0, 1.0), (2.0, 2.0), (3.0, 3.0)], [(0, 1, 2)]))
        self.assertEqual([write.kind for write in model.writes], ["record", "append", "record"])
        self.assertEqual(model.counters["append_drop"], 1)
        self.assertTrue(model.status() >> 18 & 1)
        self.assertEqual(model.credits[1], (1, 5 + 1 + 5 - 1))

    def test_record_limit(self):
        model = mow.Model()
        model.ring_access(True, mow.PB_LIMIT_HI, 0)
        model.ring_access(True, mow.PB_LIMIT_LO, 0x120)
        model.ring_access(True, mow.BIN_STRIDE, 24)
        model.packet(0, small_packet())
        model.packet(1, small_packet())
        model.packet(2, packet(3, [(1.0, 1.0)], [(0, 0, 0)]))
        records = [write for write in model.writes if write.kind == "record"]
        self.assertEqual([(write.address, write.length) for write in records], [(0, 5), (0xC0, 2)])
        self.assertEqual(model.counters["record_drop"], 1)
        self.assertEqual(model.credits[1], (1, None))
        self.assertEqual(model.read_register(mow.REC_PTR_LO), 0x120)

    def test_record_limit_at_top(self):
        model = mow.Model()
        one = packet(1, [(1.0, 1.0)], [(0, 0, 0)])
        pair = packet(2, [(1.0, 1.0), (2.0, 2.0)], [(0, 1, 1)])
        model.ring_access(True, mow.PB_BASE_HI, 0xFF)
        model.ring_access(True, mow.PB_BASE_LO, 0xFFFFFF00)
        model.packet(0, one)
        model.packet(1, pair)
        model.packet(2, one)
        self.assertEqual(model.counters["record_drop"], 1)
        self.assertEqual(model.pointer, 0xFFFFFFFFE0)
        # one beat too many, and P + 32R equal to 2^40
        model.ring_access(True, mow.PB_BASE_LO, 0xFFFFFF80)
        model.packet(3, pair)
        model.packet(4, one)
        self.assertEqual(model.counters["record_drop"], 2)
        # P above the limit
        model.ring_access(True, mow.PB_LIMIT_LO, 0xFFFFFF00)
        model.packet(5, one)
        for address, data in ((mow.PB_BASE_HI, 0x40), (mow.PB_BASE_LO, 0x1000), (mow.PB_LIMIT_HI, 0x40),
                              (mow.PB_LIMIT_LO, 0x0FE0)):
            self.assertEqual(model.ring_access(True, address, data), (0, 0))
        model.packet(6, one)
        model.ring_access(True, mow.PB_LIMIT_LO, 0x1060)
        model.packet(7, one)
        records = [write for write in model.writes if write.kind == "record"]
        self.assertEqual([(write.address, write.length) for write in records],
                         [(0xFFFFFFFF00, 2), (0xFFFFFFFF60, 3), (0xFFFFFFFF80, 2), (0x4000001000, 2)])
        self.assertEqual(model.counters["record_drop"], 4)
        self.assertEqual(model.pointer, 0x4000001060)

    def test_record_limit_far_above(self):
        model = mow.Model()
        five = packet(1, [(1.0, 1.0), (2.0, 1.0), (1.0, 2.0)], [(0, 1, 2)])
        three = packet(2, [(1.0, 1.0)], [(0, 0, 0)])
        pointer = 0x1234567880
        limit = pointer + 32 * ((1 << 30) + 4)
        for address, data in ((mow.PB_BASE_HI, pointer >> 32), (mow.PB_BASE_LO, pointer & mow.MASK32),
                              (mow.PB_LIMIT_HI, limit >> 32), (mow.PB_LIMIT_LO, limit & mow.MASK32)):
            model.ring_access(True, address, data)
        # room of 2^30 + 4 beats, then 2^30 - 1 beats
        model.packet(0, five)
        model.packet(1, three)
        # room of 4 beats
        model.ring_access(True, mow.PB_LIMIT_HI, (pointer + 0x180) >> 32)
        model.ring_access(True, mow.PB_LIMIT_LO, (pointer + 0x180) & mow.MASK32)
        model.packet(2, five)
        model.packet(3, three)
        records = [write for write in model.writes if write.kind == "record"]
        self.assertEqual([(write.address, write.length) for write in records],
                         [(pointer, 4), (pointer + 0xA0, 2), (pointer + 0x100, 2)])
        self.assertEqual(model.counters["record_drop"], 1)
        self.assertEqual(model.pointer, pointer + 0x160)

    def test_triangle_errors(self):
        model = mow.Model()
        points = [(1.0, 1.0), (2.0, 2.0), (3.0, 3.0)]
        model.packet(0, packet(1, points, [(0, 1, 3), (0, 1, 2), (9, 9, 9)], culled=(2,)))
        self.assertEqual(model.counters["triangle_drop"], 1)
        self.assertEqual((model.writes[0].beats[0][0] >> 40) & 0xFF, 1)

    def test_malformed_and_dropped(self):
        model = mow.Model()
        good = small_packet()
        self.assertEqual(model.packet(1, good), "accepted")
        self.assertEqual(model.packet(1, good), "dropped")
        self.assertEqual(model.packet(1, good[:-1]), "dropped")
        self.assertEqual(model.counters["malformed"], 1)
        self.assertEqual(model.counters["packet_drop"], 2)
        self.assertEqual(model.packet(0, good[:4]), "malformed")
        self.assertEqual(model.credits[0], (0, None))
        self.assertEqual(model.credits[1][0], 1)
        self.assertEqual(model.writes[0].beats[0][0] & 0xFFFF, 0x1234)
        bad_header = mow.header_beat(65, 0, True, 5)
        self.assertEqual(model.packet(2, [bad_header] + good[1:] * 13), "malformed")
        self.assertEqual(model.counters["frame"], 0)


class MalformedCountTest(unittest.TestCase):
    """Malformed packets with legal counts to a free slot count what they deliver up to the expected last beat."""

    NAN = float("nan")

    def dirty_packet(self):
        # V = 6, T = 10: triangles 1 and 9 have an index error, triangle 3 is culled, vertices 1 and 4
        # are NaN and referenced, vertex 5 is NaN and unreferenced
        points = [(1.0, 1.0), (self.NAN, 2.0), (3.0, 3.0), (4.0, 4.0), (5.0, self.NAN), (self.NAN, self.NAN)]
        triangles = [(0, 1, 2), (0, 6, 2), (2, 3, 4), (7, 7, 7), (0, 1, 0),
                     (3, 3, 3), (2, 2, 2), (1, 1, 1), (0, 0, 0), (200, 0, 0)]
        return packet(1, points, triangles, culled=(3,))

    def counts(self, model):
        return (model.counters["triangle_drop"], model.counters["nan"], model.counters["malformed"],
                model.counters["packet_drop"])

    def test_good_packet_counts(self):
        model = mow.Model()
        self.assertEqual(model.packet(0, self.dirty_packet()), "accepted")
        self.assertEqual(self.counts(model), (2, 2, 0, 0))

    def test_late_last(self):
        model = mow.Model()
        beats = self.dirty_packet()
        late = beats + [mow.vertex_beat(9, mow.float_bits(self.NAN), 0), beats[2]]
        self.assertEqual(model.packet(0, late), "malformed")
        self.assertEqual(self.counts(model), (2, 2, 1, 0))
        self.assertEqual(model.writes, [])
        self.assertEqual(model.credits, [(0, None)])
        self.assertEqual(model.status() >> 19 & 7, 7)

    def test_late_last_from_a_smaller_header(self):
        # V = 4 in the header: triangle 2 now has an index error, and vertex 4 comes after the expected last
        # beat, so it is ignored
        model = mow.Model()
        beats = self.dirty_packet()
        beats[0] = mow.header_beat(4, 10, False, 1)
        self.assertEqual(model.packet(0, beats), "malformed")
        self.assertEqual(self.counts(model), (3, 1, 1, 0))

    def test_early_last_in_vertex_beats(self):
        model = mow.Model()
        beats = self.dirty_packet()
        self.assertEqual(model.packet(0, beats[:1 + 2 + 3]), "malformed")
        self.assertEqual(self.counts(model), (2, 1, 1, 0))
        model.packet(1, beats[:1 + 2 + 1])
        self.assertEqual(self.counts(model), (4, 1, 2, 0))

    def test_early_last_in_triangle_beats(self):
        model = mow.Model()
        beats = self.dirty_packet()
        self.assertEqual(model.packet(0, beats[:2]), "malformed")
        self.assertEqual(self.counts(model), (1, 0, 1, 0))
        model.packet(1, beats[:1])
        self.assertEqual(self.counts(model), (1, 0, 2, 0))

    def test_lanes_past_count_ignored(self):
        # T = 9 leaves lane 1 of the second triangle beat, the index error of triangle 9, out
        model = mow.Model()
        beats = self.dirty_packet()
        beats[0] = mow.header_beat(6, 9, False, 1)
        self.assertEqual(model.packet(0, beats), "accepted")
        self.assertEqual(self.counts(model), (1, 2, 0, 0))
        self.assertEqual(model.packet(1, beats[:-1]), "malformed")
        self.assertEqual(self.counts(model), (2, 4, 1, 0))

    def test_end_of_frame_ignored(self):
        model = mow.Model()
        beats = self.dirty_packet()
        beats[0] |= 1 << 16
        model.packet(0, beats[:-2])
        self.assertEqual(model.counters["frame"], 0)
        self.assertEqual(self.counts(model), (2, 1, 1, 0))

    def test_illegal_header_counts_neither(self):
        model = mow.Model()
        beats = self.dirty_packet()
        for slot, (vertex_count, triangle_count) in enumerate(((65, 10), (6, 129), (255, 255))):
            beats[0] = mow.header_beat(vertex_count, triangle_count, False, 1)
            self.assertEqual(model.packet(slot, beats), "malformed")
        self.assertEqual(self.counts(model), (0, 0, 3, 0))

    def test_occupied_slot(self):
        model = mow.Model()
        model.packet(1, small_packet())
        beats = self.dirty_packet()
        self.assertEqual(model.packet(1, beats[:-1]), "dropped")
        self.assertEqual(model.packet(1, beats + beats[-1:]), "dropped")
        self.assertEqual(model.packet(1, beats), "dropped")
        self.assertEqual(self.counts(model), (0, 0, 2, 3))
        self.assertEqual(model.status() >> 19 & 0xF, 0xC)
        self.assertEqual(model.slots[1].meshlet, 0x1234)


class FrameTest(unittest.TestCase):

    def test_frame_write_out(self):
        model = mow.Model()
        model.ring_access(True, mow.FRAME_ADDR_LO, 0x8000)
        model.ring_access(True, mow.PB_BASE_LO, 0x400)
        model.packet(0, small_packet())
        model.packet(1, small_packet(0x99, end_of_frame=True))
        model.packet(2, small_packet(0x9A))
        kinds = [write.kind for write in model.writes]
        self.assertEqual(kinds.count("frame"), 1)
        frame_position = kinds.index("frame")
        self.assertEqual(frame_position, 20)
        frame = model.writes[frame_position]
        self.assertEqual((frame.address, frame.length), (0x8000, 31))
        self.assertEqual(frame.beats[0][0], 2 | 2 << 32 | 2 << 64)
        self.assertEqual(frame.beats[2][0], 2 | 2 << 32 | 2 << 64)
        self.assertEqual(frame.beats[4][0], 2 | 2 << 32 | 2 << 64)
        self.assertEqual(frame.beats[1][0], 0)
        next_record = model.writes[frame_position + 1]
        self.assertEqual(next_record.address, 0x400)
        self.assertEqual(model.writes[frame_position + 2].address, 0)
        self.assertEqual(model.read_register(mow.FRAME_COUNT), 1)
        self.assertTrue(model.status() >> 16 & 1)
        self.assertEqual(model.ring_access(True, mow.STATUS, 1 << 16), (0, 0))
        self.assertFalse(model.status() >> 16 & 1)


    def test_next_frame_held_until_released(self):
        model = mow.Model()
        model.packet(1, small_packet(0x11))
        model.packet(0, small_packet(0x10, end_of_frame=True))
        self.assertEqual(model.early_workgroups, 1)
        records = [write for write in model.writes if write.kind == "record"]
        self.assertEqual([write.address for write in records], [0, 0])
        self.assertEqual(model.ring_access(True, mow.STATUS, 1 << 16), (0, 0))
        model.packet(2, small_packet(0x12, end_of_frame=True))
        self.assertEqual(model.early_workgroups, 1)
        self.assertEqual(model.ring_access(True, mow.PB_BASE_LO, 0x10000), (0, 0))
        self.assertEqual(model.read_register(mow.REC_PTR_LO), 0x10000)
        model.packet(3, small_packet(0x13))
        self.assertEqual(model.early_workgroups, 1)
        self.assertEqual(model.writes[-10].address, 0x10000)
        self.assertEqual(model.writes[-9].beats, [(0, 0xF, True)])


class EntryTest(unittest.TestCase):

    def test_entry_across_2_37(self):
        model = mow.Model()
        model.ring_access(True, mow.PB_BASE_HI, 0x1F)
        model.ring_access(True, mow.PB_BASE_LO, 0xFFFFFFE0)
        model.packet(0, small_packet())
        model.packet(1, small_packet(0x1235))
        records = [(write.address, write.length, write.first) for write in model.writes if write.kind == "record"]
        self.assertEqual(records, [(0x1FFFFFFFE0, 0, True), (0x2000000000, 4, False), (0x20000000A0, 5, True)])
        self.assertEqual(model.writes[2].beats, [(0, 0xF, True)])
        self.assertEqual(model.writes[12].beats, [(6 << 32, 0xF0, True)])
        self.assertEqual(0x1FFFFFFFE0 + 32 * 6, 0x20000000A0)

    def test_entry_past_2_37_of_the_base(self):
        model = mow.Model()
        model.ring_access(True, mow.PB_BASE_HI, 0x10)
        model.pointer = 0x10_0000_0000 + (1 << 37) + 0x40
        model.packet(0, small_packet())
        self.assertEqual(model.writes[1].beats, [(2, 0xF, True)])


class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        model = mow.Model()
        expected = {0x00: 0x4D4F0001, 0x01: 1, 0x04: 0xFFFFFFE0, 0x05: 0xFF, 0x08: 12, 0x09: 0x55}
        for address in range(0x1B):
            error, data = model.ring_access(False, address)
            if address in (0x0E, 0x0F):
                self.assertEqual((error, data), (1, 0))
            else:
                self.assertEqual((error, data), (0, expected.get(address, 0)))
        self.assertEqual(model.ring_access(False, 0x80), (1, 0))

    def test_steering_writes(self):
        model = mow.Model()
        self.assertEqual(model.ring_access(True, mow.PB_BASE_LO, 0xFFFFFFFF), (0, 0))
        self.assertEqual(model.read_register(mow.PB_BASE_LO), 0xFFFFFFE0)
        self.assertEqual(model.read_register(mow.REC_PTR_LO), 0xFFFFFFE0)
        self.assertEqual(model.ring_access(True, mow.BIN_STRIDE, 25), (1, 0))
        self.assertEqual(model.ring_access(True, mow.BIN_STRIDE, 1), (1, 0))
        self.assertEqual(model.read_register(mow.BIN_STRIDE), 12)
        self.assertEqual(model.ring_access(True, mow.ID, 0), (1, 0))
        self.assertEqual(model.ring_access(True, mow.BIN_BASE_LO, 0xFFFFFFFF), (0, 0))
        self.assertEqual(model.read_register(mow.BIN_BASE_LO), 0xFFFFFFFC)

    def test_refused_while_busy(self):
        model = mow.Model()
        model.packet(1, small_packet())
        self.assertEqual(model.status(), 1 << 9)
        self.assertEqual(model.ring_access(True, mow.PB_BASE_LO, 0x1000), (1, 0))
        self.assertEqual(model.read_register(mow.PB_BASE_LO), 0)
        model.packet(0, small_packet())
        self.assertEqual(model.ring_access(True, mow.PB_BASE_LO, 0x1000), (0, 0))


class CoreResetAccessTest(unittest.TestCase):

    def test_read_cut_by_core_reset(self):
        model = mow.Model()
        self.assertEqual(model.access_cut_by_core_reset(False, mow.ID), [(0, 0x4D4F0001), (1, 0)])
        self.assertEqual(model.ring_access(True, mow.BIN_SIZE, 0x66), (0, 0))
        self.assertEqual(model.access_cut_by_core_reset(False, mow.BIN_SIZE), [(0, 0x66), (1, 0)])
        self.assertEqual(model.read_register(mow.BIN_SIZE), 0x55)

    def test_write_cut_by_core_reset(self):
        model = mow.Model()
        self.assertEqual(model.access_cut_by_core_reset(True, mow.PB_BASE_LO, 0x1000), [(0, 0), (1, 0)])
        self.assertEqual(model.read_register(mow.PB_BASE_LO), 0)
        self.assertEqual(model.read_register(mow.REC_PTR_LO), 0)

    def test_error_access_cut_by_core_reset(self):
        model = mow.Model()
        self.assertEqual(model.access_cut_by_core_reset(False, 0x0E), [(1, 0)])
        self.assertEqual(model.access_cut_by_core_reset(True, mow.ID, 5), [(1, 0)])


if __name__ == "__main__":
    unittest.main()
