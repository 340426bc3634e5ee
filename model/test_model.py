import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import binner_model as bm
import make_cases

CULL_OFF = bm.Control(enable=True, cull_back=False)
CULL_ON = bm.Control(enable=True, cull_back=True)


def px(value):
    return round(value * 16)


def triangle(points, primitive_id=0, end_of_batch=False):
    vertices = tuple((px(x), px(y)) for x, y in points)
    return bm.decode_triangle(bm.encode_triangle(vertices, primitive_id, end_of_batch))


# decoding

def test_decode_fields():
    word = (0x00010 | 0x00020 << 18 | 0x3FFFF << 36 | 0x20000 << 54 | 0x1FFFF << 72 | 0x00400 << 90
            | 0xBEEF << 108 | 1 << 124 | 0b101 << 125)
    decoded = bm.decode_triangle(word)
    assert decoded.vertices == ((16, 32), (-1, -131072), (131071, 1024))
    assert decoded.primitive_id == 0xBEEF
    assert decoded.end_of_batch


def test_encode_round_trip_ignores_reserved():
    vertices = ((-5, 7), (131071, -131072), (0, 1023))
    word = bm.encode_triangle(vertices, 0x1234, True, reserved=0b111)
    assert word >> 125 == 0b111
    assert bm.decode_triangle(word) == bm.Triangle(vertices, 0x1234, True)


# region and box

def test_right_of_region_sets_no_bit():
    shape = triangle([(3000, 32), (4000, 0), (4000, 63)])
    assert bm.bin_box(shape) == (46, 62, 0, 0)
    assert bm.is_empty(shape)
    assert bm.bins_hit(shape, CULL_OFF) == []

    # without the empty test, bin (0, 31) would be set
    assert all(bm.corner_value(edge, 0, 31) >= 0 for edge in bm.edges(shape))


def test_below_region_sets_no_bit():
    shape = triangle([(32, 3000), (63, 4000), (0, 4000)])
    assert bm.bin_box(shape) == (0, 0, 46, 62)
    assert bm.is_empty(shape)
    assert bm.bins_hit(shape, CULL_OFF) == []
    assert all(bm.corner_value(edge, 31, 0) >= 0 for edge in bm.edges(shape))


def test_left_and_above_region_set_no_bit():
    left = triangle([(-300, 100), (-1, 50), (-1, 400)])
    above = triangle([(100, -300), (400, -1), (50, -1)])
    assert bm.bin_box(left)[1] == -1
    assert bm.bin_box(above)[3] == -1
    assert bm.bins_hit(left, CULL_OFF) == []
    assert bm.bins_hit(above, CULL_OFF) == []


def test_far_edge_vertex_is_clipped_or_empty():
    touching = triangle([(2000, 10), (2048, 10), (2048, 50)])
    assert bm.bin_box(touching) == (31, 32, 0, 0)
    assert bm.clipped_box(touching) == bm.Box(31, 31, 0, 0)
    assert bm.bins_hit(touching, CULL_OFF) == [31]

    outside = triangle([(2048, 10), (2100, 10), (2100, 50)])
    assert bm.bin_box(outside)[0] == 32
    assert bm.bins_hit(outside, CULL_OFF) == []


def test_straddling_left_edge_clips_box():
    shape = triangle([(-100, 70), (100, 70), (-100, 190)])
    assert bm.clipped_box(shape) == bm.Box(0, 1, 1, 2)
    assert bm.bins_hit(shape, CULL_OFF) == [32, 33, 64]


# edges and corner test

def test_box_over_columns_9_and_10():
    shape = triangle([(600, 10), (700, 10), (650, 50)])
    assert bm.area2(shape) == 1600 * 640
    assert bm.clipped_box(shape) == bm.Box(9, 10, 0, 0)

    edge0, edge1, edge2 = bm.edges(shape)
    assert (edge0.a, edge0.b) == (0, 1600)
    assert (edge1.a, edge1.b) == (-640, -800)
    assert (edge2.a, edge2.b) == (640, -800)

    # start values at global column 0 of row 0
    assert bm.inside_corner(edge0, 0, 0) == (0, 1024)
    assert bm.inside_corner(edge1, 0, 0) == (0, 0)
    assert bm.inside_corner(edge2, 0, 0) == (1024, 0)
    starts = [bm.start_value(edge, 0) for edge in (edge0, edge1, edge2)]
    assert starts == [1382400, 7296000, -5360640]

    # column offsets A x (4j + p) x 1024 from global column 0
    expected = {9: [1382400, 1397760, 537600], 10: [1382400, 742400, 1192960]}
    for column, values in expected.items():
        partition, local = column % 4, column // 4
        for edge, start, value in zip((edge0, edge1, edge2), starts, values):
            assert start + edge.a * (4 * local + partition) * 1024 == value
            assert bm.corner_value(edge, 0, column) == value

    # column 8 fails edge 2, column 11 passes every edge but lies outside the box
    assert bm.corner_value(edge2, 0, 8) == -117760
    assert all(bm.corner_value(edge, 0, 11) >= 0 for edge in (edge0, edge1, edge2))
    assert bm.bins_hit(shape, CULL_OFF) == [9, 10]


def test_stepped_values_match_direct_values():
    rng = random.Random(7)
    for _ in range(300):
        points = [(rng.uniform(-300, 2300), rng.uniform(-300, 2300)) for _ in range(3)]
        shape = triangle(points)
        box = bm.clipped_box(shape)
        if box is None or bm.area2(shape) == 0:
            continue
        for edge in bm.edges(shape):
            start = bm.start_value(edge, box.ymin)
            for row in range(box.ymin, box.ymax + 1):
                for column in range(box.xmin, box.xmax + 1):
                    stepped = bm.stepped_value(edge, start, box.ymin, row, column)
                    assert stepped == bm.corner_value(edge, row, column)
                    assert -(1 << 39) <= stepped < (1 << 39)


# cull

def test_back_facing_with_cull_on_and_off():
    shape = triangle([(10, 10), (10, 100), (100, 10)])
    assert bm.area2(shape) == -1440 * 1440
    assert not bm.is_front_facing(shape, CULL_ON)
    assert bm.bins_hit(shape, CULL_ON) == []

    # kept with its edges negated, and bin (1, 1) lies past the long edge
    edge0, edge1, edge2 = bm.edges(shape)
    assert (edge0.a, edge0.b) == (1440, 0)
    assert (edge1.a, edge1.b) == (-1440, -1440)
    assert (edge2.a, edge2.b) == (0, 1440)
    assert bm.corner_value(edge1, 1, 1) == -1440 * 864 + 1440 * 576
    assert bm.bins_hit(shape, CULL_OFF) == [0, 1, 32]


def test_front_cw_flips_facing():
    clockwise = bm.Control(enable=True, cull_back=True, front_cw=True)
    back = triangle([(10, 10), (10, 100), (100, 10)])
    front = triangle([(10, 10), (100, 10), (10, 100)])
    assert bm.bins_hit(back, clockwise) == [0, 1, 32]
    assert bm.bins_hit(front, clockwise) == []
    assert bm.bins_hit(front, CULL_ON) == [0, 1, 32]


def test_zero_area_is_culled_with_cull_off():
    line = triangle([(100, 100), (200, 200), (300, 300)])
    point = triangle([(500, 500), (500, 500), (500, 500)])
    for shape in (line, point):
        assert bm.area2(shape) == 0
        assert bm.is_culled(shape, CULL_OFF)
        assert bm.bins_hit(shape, CULL_OFF) == []


def test_full_screen_triangle_hits_every_bin():
    shape = triangle([(-1000, -1000), (8000, -1000), (-1000, 8000)])
    assert bm.bin_box(shape) == (-16, 125, -16, 125)
    assert bm.bins_hit(shape, CULL_OFF) == list(range(1024))

    extreme = bm.decode_triangle(bm.encode_triangle(((0, -131072), (131071, 131071), (-131072, 131071))))
    assert bm.bins_hit(extreme, CULL_OFF) == list(range(1024))


# records

def test_runs_of_a_mask():
    assert bm.runs(0b1) == [(0, 1)]
    assert bm.runs(0b0110_1110) == [(1, 3), (5, 2)]
    assert bm.runs(1 << 63 | 1) == [(0, 1), (63, 1)]
    assert bm.runs((1 << 64) - 1) == [(0, 64)]


def test_four_runs_make_one_word():
    mask = 0b111 | 1 << 5 | ((1 << 10) - 1) << 10 | 1 << 63
    assert len(bm.runs(mask)) == 4
    assert bm.record_words(33, mask) == [0x421C03F24A005080]


def test_five_runs_make_a_raw_record():
    mask = 0b1_0101_0101
    assert len(bm.runs(mask)) == 5
    assert bm.record_words(1023, mask) == [0xBFF0000000000000, 0x155]


def test_full_mask_is_one_run():
    assert bm.record_words(0, (1 << 64) - 1) == [0x4000000000000FC0]


def test_header_id_and_end_words():
    assert bm.header_word(5, 64) == 0x0000050000000040
    assert bm.id_words([0x1111, 0x2222, 0x3333, 0x4444, 0x5555]) == [0x4444333322221111, 0x5555]
    assert bm.end_word(0xABCD, 2066, 65) == 0xC0ABCD0008120041


# batches

def test_batch_closes_at_end_flag_and_64th_triangle():
    small = triangle([(10, 10), (50, 10), (10, 50)])
    closing = triangle([(10, 10), (50, 10), (10, 50)], end_of_batch=True)
    stream = [small] * 64 + [small, closing] + [small] * 3
    batches, remainder = bm.split_batches(stream)
    assert [batch.count for batch in batches] == [64, 2]
    assert [batch.number for batch in batches] == [0, 1]
    assert len(remainder) == 3


def test_culled_and_empty_triangles_keep_their_position():
    kept = triangle([(10, 10), (50, 10), (10, 50)])
    culled = triangle([(10, 10), (10, 50), (50, 10)])
    empty = triangle([(3000, 10), (3050, 10), (3000, 50)])
    closing_culled = triangle([(5, 5), (6, 6), (7, 7)], end_of_batch=True)
    batch = [kept, culled, empty, kept, closing_culled]
    assert bm.batch_masks(batch, CULL_ON) == {0: 0b1001}

    batches, remainder = bm.split_batches(batch + [kept])
    assert [b.count for b in batches] == [5]
    assert remainder == [kept]


def test_batch_with_every_triangle_culled():
    culled = triangle([(10, 10), (10, 50), (50, 10)], primitive_id=7, end_of_batch=True)
    words = bm.batch_words(bm.Batch(3, [culled]), CULL_ON)
    assert words == [0x0000030000000001, 7, 0xC000030000030001]


def test_batch_number_wraps():
    one = triangle([(10, 10), (50, 10), (10, 50)], end_of_batch=True)
    batches, _ = bm.split_batches([one] * 65537)
    assert batches[65535].number == 65535
    assert batches[65536].number == 0


def test_largest_batch():
    front = triangle([(-1000, -1000), (8000, -1000), (-1000, 8000)])
    back = triangle([(-1000, -1000), (-1000, 8000), (8000, -1000)])
    batch = bm.Batch(0, [front, back] * 32)
    masks = bm.batch_masks(batch.triangles, CULL_ON)
    assert len(masks) == 1024
    assert set(masks.values()) == {0x5555555555555555}

    words = bm.batch_words(batch, CULL_ON)
    assert len(words) == 2066
    assert bm.line_count(len(words)) == 65
    assert words[17:19] == [0x8000000000000000, 0x5555555555555555]
    assert words[-1] == 0xC000000008120041

    beats = bm.line_beats(words)
    assert len(beats) == 65 * 16
    assert beats[1031] == (0xFFFF, 0xBFF0000000000000 << 64 | 0x5555555555555555)
    assert beats[1032] == (0xFFFF, 0xC000000008120041 << 64 | 0x5555555555555555)
    assert beats[1033:] == [(0, 0)] * 7


def test_end_word_in_lower_half_of_a_beat():
    shape = triangle([(50, 10), (80, 10), (50, 40)], primitive_id=0x00AB, end_of_batch=True)
    assert bm.bins_hit(shape, CULL_ON) == [0, 1]
    words = bm.batch_words(bm.Batch(2, [shape]), CULL_ON)
    assert words == [
        0x0000020000000001,
        0x00AB,
        0x4000000000000000,
        0x4010000000000000,
        0xC000020000050001,
    ]

    beats = bm.line_beats(words)
    assert len(beats) == 16
    assert beats[0] == (0xFFFF, 0x00AB << 64 | 0x0000020000000001)
    assert beats[1] == (0xFFFF, 0x4010000000000000 << 64 | 0x4000000000000000)
    assert beats[2] == (0x00FF, 0xC000020000050001)
    assert beats[3:] == [(0, 0)] * 13


def test_end_word_alone_on_last_line():
    words = [0] * 32 + [bm.end_word(0, 33, 2)]
    beats = bm.line_beats(words)
    assert len(beats) == 32
    assert beats[16] == (0x00FF, words[32])
    assert beats[17:] == [(0, 0)] * 15


# addresses and the whole run

def test_ring_addresses_wrap():
    assert bm.line_address(0x10000000, 65, 0) == 0x10000000
    assert bm.line_address(0x10000000, 65, 64) == 0x10004000
    assert bm.line_address(0x10000000, 65, 65) == 0x10000000
    assert bm.line_address(0x10000000, 65, 131) == 0x10000100


def test_ring_size_limits():
    for size in (0, 64, 65536):
        try:
            bm.check_ring(0, size)
        except ValueError:
            continue
        raise AssertionError(f"size {size} accepted")
    assert bm.check_ring(0x123456FF, 65) == (0x12345600, 65)


def test_run_addresses_and_done_sequence():
    one = bm.encode_triangle(((px(10), px(10)), (px(50), px(10)), (px(10), px(50))), 1, True)
    result = bm.run([one] * 3 + [one & ~(1 << 124)], CULL_ON, 0x10000000, 65)
    assert result.done == [0, 1, 2]
    assert len(result.open_triangles) == 1
    assert len(result.beats) == 48
    assert [beat.address for beat in result.beats[::16]] == [0x10000000, 0x10000100, 0x10000200]
    assert {beat.address for beat in result.beats[16:32]} == {0x10000100}
    assert [beat.batch for beat in result.beats[::16]] == [0, 1, 2]


def read_batch(memory, ring_base, ring_size, first_line):
    def word(w):
        line = (first_line + w // 32) % ring_size
        return memory[ring_base + 256 * line + 8 * (w % 32)]

    header = word(0)
    assert header >> 62 == 0b00
    number, count = header >> 40 & 0xFFFF, header & 0x7F
    ids = [word(1 + i // 4) >> (16 * (i % 4)) & 0xFFFF for i in range(count)]
    masks = {}
    w = 1 + -(-count // 4)
    while word(w) >> 62 != 0b11:
        code, index = word(w) >> 62, word(w) >> 52 & 0x3FF
        if code == 0b01:
            mask = 0
            for r in range((word(w) >> 50 & 3) + 1):
                field = word(w) >> (12 * r) & 0xFFF
                mask |= ((1 << ((field >> 6) + 1)) - 1) << (field & 63)
            masks[index] = mask
            w += 1
        else:
            assert code == 0b10
            masks[index] = word(w + 1)
            w += 2
    end = word(w)
    assert end >> 40 & 0xFFFF == number
    assert end >> 16 & 0xFFFF == w + 1
    return number, ids, masks, end & 0xFFFF


def test_reader_recovers_every_batch():
    for build in (make_cases.directed, make_cases.random_case, make_cases.fullscreen):
        case = build()
        control = bm.decode_control(case.control)
        result = bm.run(case.triangles, case.control, case.ring_base, case.ring_size)
        memory = {}
        first_line = 0
        for batch in result.batches:
            beats = [beat for beat in result.beats if beat.batch == batch.number]
            for beat in beats:
                assert beat.address % 256 == 0
            for k, beat in enumerate(beats):
                address = beat.address + 16 * (k % 16)
                for half in range(2):
                    strobe = beat.strobe >> (8 * half) & 0xFF
                    data = beat.data >> (64 * half) & bm.WORD_MASK
                    assert strobe in (0x00, 0xFF)
                    if strobe:
                        memory[address + 8 * half] = data
                    else:
                        assert data == 0
            number, ids, masks, lines = read_batch(memory, case.ring_base, case.ring_size, first_line)
            assert number == batch.number
            assert ids == [triangle.primitive_id for triangle in batch.triangles]
            assert masks == bm.batch_masks(batch.triangles, control)
            assert lines * 16 == len(beats)
            first_line += lines


def test_committed_cases_match():
    assert make_cases.check() == []


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
