# ==========================================================================
# test_frc_model.py  Hand-computed checks of the reference model
# ==========================================================================

import math
import random
from fractions import Fraction
from pathlib import Path

import numpy
import pytest

import frc_model as model
import make_cases
import make_raster

ONE = 1 << 16


def grey(value):
    return model.join_colors(value, value, value)


def words(table):
    return [model.encode_word(coefficients) for coefficients in table]


def single_phase(coefficients, taps=4):
    """Table with one word on every phase."""
    return words([list(coefficients) + [0] * (taps - len(coefficients))] * 64)


def scale(frame, out_width, out_height, vertical, horizontal, hstep=ONE,
          vstep=ONE, h_offset=0, v_offset=0, htaps=4):
    descriptor = model.Descriptor(len(frame[0]), len(frame), hstep, vstep)
    return model.scale_frame(frame, descriptor, out_width, out_height,
                             h_offset, v_offset, vertical, horizontal, htaps)


def plane(output, color):
    return [[model.split_colors(pixel)[color] for pixel in row] for row in output]


# --------------------------------------------------------------------------
# Source pattern
# --------------------------------------------------------------------------

def test_hash_against_unsigned_32_bit_arithmetic():
    def reference(frame, line, column, seed):
        with numpy.errstate(over="ignore"):
            h = (numpy.uint32(column) * numpy.uint32(0x9E3779B1)
                 + numpy.uint32(line) * numpy.uint32(0x85EBCA77)
                 + numpy.uint32(frame) * numpy.uint32(0xC2B2AE3D)
                 + numpy.uint32(seed) * numpy.uint32(0x27D4EB2F))
            h ^= h >> numpy.uint32(15)
            h = h * numpy.uint32(0x2C1B3C6D)
            h ^= h >> numpy.uint32(12)
        return int(h) & 0xFFFFFF

    assert model.hash_pixel(0, 0, 0, 0) == 0
    for frame, line, column, seed in [(0, 0, 1, 0), (3, 1199, 2047, 1),
                                      (1, 7, 100, 0xFFFFFFFF), (65535, 5, 9, 7)]:
        assert model.hash_pixel(frame, line, column, seed) == \
            reference(frame, line, column, seed)


def test_ramp_pattern():
    assert model.ramp_pixel(1, 2, 3) == 0x040405
    assert model.ramp_pixel(0, 0, 300) == 0x2C002C
    assert model.ramp_pixel(200, 100, 0) == 0xC8F464


# --------------------------------------------------------------------------
# Steps, positions and coefficient words
# --------------------------------------------------------------------------

def test_steps_truncate():
    assert model.scale_step(1920, 1920) == 0x10000
    assert model.scale_step(2048, 1920) == 69905
    assert model.scale_step(640, 1920) == 21845
    assert model.scale_step(12, 13) == 60494
    assert model.scale_step(2160, 1080) == 0x20000
    with pytest.raises(ValueError):
        model.scale_step(2161, 1080)


def test_phase_is_bits_15_to_10():
    assert model.phase_of(0x18000) == 32
    assert model.phase_of(0x103FF) == 0
    assert model.phase_of(0x10400) == 1
    assert model.phase_of(0x3FFFF) == 63


@pytest.mark.parametrize("taps, expected", [
    (3, [4, 5, 6]),
    (4, [4, 5, 6, 7]),
    (5, [3, 4, 5, 6, 7]),
    (6, [3, 4, 5, 6, 7, 7]),
])
def test_horizontal_tap_positions(taps, expected):
    position = 5 * ONE + 0x8000
    assert model.tap_positions(position, taps, 8, (taps - 1) // 2) == expected


def test_vertical_tap_positions_clamp():
    assert model.tap_positions(0, 4, 10, 1) == [0, 0, 1, 2]
    assert model.tap_positions(8 * ONE + 1, 4, 10, 1) == [7, 8, 9, 9]
    assert model.tap_positions(11 * ONE, 4, 10, 1) == [9, 9, 9, 9]


def test_coefficient_word_layout():
    word = model.encode_word([-512, 511, -1, 0])
    assert word == 0x3FF7FE00
    assert model.decode_word(word, 4) == [-512, 511, -1, 0]
    assert model.encode_word(model.unity_table()[0]) == 0x40000
    assert model.decode_word(0xFFFFFFFFFFFFFFFF, 6) == [-1] * 6
    with pytest.raises(ValueError):
        model.encode_word([512])
    with pytest.raises(ValueError):
        model.encode_word([0] * 7)


def test_round_and_clamp_boundaries():
    cases = {-100000: 0, -129: 0, -128: 0, 127: 0, 128: 1, 383: 1, 384: 2,
             65407: 255, 65408: 255, 97920: 255}
    for total, expected in cases.items():
        assert model.round_clamp(total) == expected


# --------------------------------------------------------------------------
# Scaler
# --------------------------------------------------------------------------

@pytest.mark.parametrize("htaps", [3, 4, 5, 6])
def test_unity_reproduces_source(htaps):
    frame = model.source_frame("hash", 2, 24, 6, seed=5)
    output = scale(frame, 24, 6, words(model.unity_table()),
                   words(model.unity_table(htaps)), htaps=htaps)
    assert output == frame


def test_unity_with_whole_offsets_shifts_and_replicates():
    frame = model.source_frame("ramp", 0, 16, 4)
    output = scale(frame, 16, 4, words(model.unity_table()),
                   words(model.unity_table()), h_offset=2 * ONE, v_offset=ONE)
    for y in range(4):
        for x in range(16):
            assert output[y][x] == frame[min(y + 1, 3)][min(x + 2, 15)]


def test_box_downscale_by_two():
    # red 10c + l, green 255 - red, blue 0, each 2x2 block averaged twice
    frame = [[model.join_colors(10 * c + l, 255 - 10 * c - l, 0)
              for c in range(8)] for l in range(4)]
    box = single_phase([0, 128, 128, 0])
    output = scale(frame, 4, 2, box, box, hstep=2 * ONE, vstep=2 * ONE)
    assert plane(output, 0) == [[6, 26, 46, 66], [8, 28, 48, 68]]
    assert plane(output, 1) == [[250, 230, 210, 190], [248, 228, 208, 188]]
    assert plane(output, 2) == [[0] * 4, [0] * 4]


def test_rounding_is_half_up():
    frame = [[grey(1), grey(2)]]
    half = single_phase([0, 128, 128, 0])
    output = scale(frame, 1, 1, words(model.unity_table()), half)
    assert output == [[grey(2)]]


def test_negative_lobes_clamp_both_ends():
    frame = [[grey(value) for value in (0, 0, 0, 255, 255, 0, 0, 0)]]
    lobe = single_phase([-128, 384, 0, 0])
    output = scale(frame, 8, 1, words(model.unity_table()), lobe)
    assert plane(output, 0) == [[0, 0, 0, 255, 255, 0, 0, 0]]


def test_vertical_result_is_clamped_before_horizontal():
    # unclamped, column 0 would carry 383 into the horizontal sum and give 192
    frame = [[grey(0)] * 4, [grey(value) for value in (255, 0, 255, 0)]]
    vertical = single_phase([-128, 384, 0, 0])
    horizontal = single_phase([128, 128, 0, 0])
    output = scale(frame, 4, 2, vertical, horizontal)
    assert plane(output, 0) == [[0, 0, 0, 0], [255, 128, 128, 128]]


def test_edge_replication_horizontal():
    flat = single_phase([64, 64, 64, 64])
    unity = words(model.unity_table())
    left = [[grey(200)] + [grey(0)] * 7]
    right = [[grey(0)] * 7 + [grey(200)]]
    assert plane(scale(left, 8, 1, unity, flat), 0)[0][:3] == [100, 50, 0]
    assert plane(scale(right, 8, 1, unity, flat), 0)[0][5:] == [50, 100, 150]
    beyond = scale(right, 4, 1, unity, flat, h_offset=0x3FFFF, hstep=2 * ONE)
    assert plane(beyond, 0) == [[0, 50, 150, 200]]


def test_edge_replication_vertical():
    flat = single_phase([64, 64, 64, 64])
    unity = words(model.unity_table())
    frame = [[grey(200)] * 8] + [[grey(0)] * 8 for _ in range(5)]
    top = plane(scale(frame, 8, 6, flat, unity), 0)
    assert [row[0] for row in top] == [100, 50, 0, 0, 0, 0]
    frame.reverse()
    bottom = plane(scale(frame, 8, 6, flat, unity), 0)
    assert [row[3] for row in bottom] == [0, 0, 0, 50, 100, 150]


def test_phase_selects_word():
    # word p passes 4p of the right neighbour, so the phase can be read back
    table = [[0, 256 - 4 * p, 4 * p, 0] for p in range(64)]
    frame = [[grey(0), grey(64)]]
    position = 0x8400
    output = scale(frame, 1, 1, words(model.unity_table()), words(table),
                   h_offset=position)
    phase = model.phase_of(position)
    assert phase == 33
    assert plane(output, 0) == [[(4 * phase * 64 + 128) >> 8]]


def test_descriptor_width_limits_clamp():
    frame = [[grey(10 * c) for c in range(16)]]
    descriptor = model.Descriptor(8, 1, ONE, ONE)
    unity = words(model.unity_table())
    output = model.scale_frame(frame, descriptor, 12, 1, 0, 0, unity, unity)
    assert plane(output, 0) == [[0, 10, 20, 30, 40, 50, 60, 70, 70, 70, 70, 70]]


def numpy_scale(frame, descriptor, out_width, out_height, h_offset, v_offset,
                vertical, horizontal, htaps):
    pixels = numpy.array(frame, dtype=numpy.int64)
    planes = numpy.stack([(pixels >> 16) & 255, (pixels >> 8) & 255, pixels & 255])

    def filter_axis(samples, size, count, step, offset, table, taps, lead):
        positions = numpy.arange(count, dtype=numpy.int64) * step + offset
        index = numpy.clip((positions >> 16)[:, None] + numpy.arange(taps) - lead,
                           0, size - 1)
        coefficients = numpy.array(table)[(positions >> 10) & 63]
        total = (coefficients[None, :, :, None] * samples[:, index, :]).sum(axis=2)
        return numpy.clip((total + 128) >> 8, 0, 255)

    vertical_table = [model.decode_word(word, 4) for word in vertical]
    horizontal_table = [model.decode_word(word, htaps) for word in horizontal]
    lines = filter_axis(planes, descriptor.height, out_height, descriptor.vstep,
                        v_offset, vertical_table, 4, 1)
    columns = filter_axis(lines.transpose(0, 2, 1), descriptor.width, out_width,
                          descriptor.hstep, h_offset, horizontal_table, htaps,
                          (htaps - 1) // 2).transpose(0, 2, 1)
    return ((columns[0] << 16) | (columns[1] << 8) | columns[2]).tolist()


@pytest.mark.parametrize("seed", range(12))
def test_matches_vectorized_scaler(seed):
    generator = random.Random(seed)
    width, height = 8 * generator.randint(1, 6), generator.randint(1, 12)
    htaps = generator.randint(3, 6)
    out_width, out_height = generator.randint(1, 70), generator.randint(1, 20)
    descriptor = model.Descriptor(width, height, generator.randint(0, 2 * ONE),
                                  generator.randint(0, 2 * ONE))
    h_offset, v_offset = generator.randrange(1 << 18), generator.randrange(1 << 18)
    # odd seeds use the full coefficient range, even seeds tables near unity
    limit = 511 if seed % 2 else 64

    def random_word(taps):
        values = [generator.randint(-limit, limit) for _ in range(taps)]
        if limit < 511:
            values[1] += 256 - sum(values)
        return model.encode_word(values)

    vertical = [random_word(4) for _ in range(64)]
    horizontal = [random_word(htaps) for _ in range(64)]
    frame = model.source_frame("hash", seed, width, height, seed=seed)
    expected = numpy_scale(frame, descriptor, out_width, out_height, h_offset,
                           v_offset, vertical, horizontal, htaps)
    assert model.scale_frame(frame, descriptor, out_width, out_height, h_offset,
                             v_offset, vertical, horizontal, htaps) == expected


# --------------------------------------------------------------------------
# DRAM frame format
# --------------------------------------------------------------------------

def test_pack_one_group():
    pixels = [model.join_colors(k, 0x10 + k, 0x20 + k) for k in range(8)]
    beats = model.pack_line(pixels)
    assert beats[:3] == [0x0706050403020100, 0x1716151413121110,
                         0x2726252423222120]
    assert beats[3:] == [0] * 13
    assert model.unpack_line(beats, 8) == pixels


@pytest.mark.parametrize("width, bursts", [(2048, 48), (1920, 45), (808, 19),
                                           (640, 15), (8, 1)])
def test_line_beats_and_bursts(width, bursts):
    pixels = model.source_frame("hash", 0, width, 1, seed=9)[0]
    beats = model.pack_line(pixels)
    assert len(beats) == 16 * bursts
    assert beats[3 * width // 8:] == [0] * (16 * bursts - 3 * width // 8)
    assert model.unpack_line(beats, width) == pixels


def test_burst_addresses():
    pixels = [0] * 808
    bursts = model.line_bursts(0x0040_1000, 3, pixels)
    assert model.line_address(0x0040_1000, 3) == 0x0040_5800
    assert [address for address, _ in bursts][:3] == [0x405800, 0x405880,
                                                      0x405900]
    assert bursts[-1][0] == 0x405800 + 18 * 128
    with pytest.raises(ValueError):
        model.line_address(0x800, 0)
    with pytest.raises(ValueError):
        model.line_address(0, 1200)


# --------------------------------------------------------------------------
# Slot manager
# --------------------------------------------------------------------------

DESCRIPTOR = model.Descriptor(1920, 1080, ONE, ONE)
OLD_MODE = model.Descriptor(1024, 768, 34952, 46603)


def fill(slots, frame, descriptor=DESCRIPTOR):
    slots.step(start=(descriptor, frame))
    slots.step(publish=True)


def state(slots):
    return slots.write_slot, slots.newest_slot, slots.read_slot


def test_reset_state_shows_background():
    slots = model.SlotManager()
    assert state(slots) == (0, 0, 0)
    slots.step(take=True)
    assert not slots.output_valid
    assert slots.repeated == 0


def test_rotation_through_three_slots():
    slots = model.SlotManager()
    shown = []
    for frame in range(4):
        fill(slots, frame)
        slots.step(take=True)
        shown.append((slots.read_slot, slots.read_frame))
    assert shown == [(0, 0), (1, 1), (2, 2), (0, 3)]
    assert slots.published == 4
    assert slots.repeated == 0 and slots.skipped == 0


def test_repeat_when_nothing_new():
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    slots.step(take=True)
    slots.step(take=True)
    assert slots.read_frame == 0
    assert slots.repeated == 2


def test_skip_when_replaced_before_take():
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    fill(slots, 1)
    fill(slots, 2)
    assert slots.skipped == 1
    assert slots.write_slot != slots.read_slot
    slots.step(take=True)
    assert slots.read_frame == 2


def test_take_and_publication_in_one_cycle():
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    fill(slots, 1)
    slots.step(start=(DESCRIPTOR, 2))
    read, newest, write = slots.read_slot, slots.newest_slot, slots.write_slot
    assert len({read, newest, write}) == 3

    slots.step(take=True, publish=True)
    assert slots.read_slot == newest
    assert slots.newest_slot == write
    assert slots.write_slot == read
    assert slots.read_frame == 1
    assert slots.skipped == 0
    slots.step(take=True)
    assert slots.read_frame == 2


def test_parallel_update_would_overwrite_the_shown_slot():
    # both updates computed from the old state pick the taken slot as W
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    fill(slots, 1)
    slots.step(start=(DESCRIPTOR, 2))
    write, newest, read = state(slots)
    parallel_read = newest
    parallel_write = min({0, 1, 2} - {read, write})
    assert parallel_write == parallel_read

    slots.step(take=True, publish=True)
    assert slots.read_slot == parallel_read
    assert slots.write_slot != slots.read_slot


def test_one_cycle_collision_without_new_frame_repeats():
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    slots.step(start=(DESCRIPTOR, 1))
    slots.step(take=True, publish=True)
    assert slots.read_frame == 0
    assert slots.repeated == 1
    slots.step(take=True)
    assert slots.read_frame == 1


def test_abort_keeps_write_slot():
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    write = slots.write_slot
    slots.step(start=(DESCRIPTOR, 1))
    slots.step(abort=True)
    assert slots.write_slot == write
    assert slots.aborted == 1
    slots.step(abort=True)
    assert slots.aborted == 1
    slots.step(take=True)
    assert slots.read_frame == 0 and slots.repeated == 1


def test_disable_drops_newest_and_shows_background():
    slots = model.SlotManager()
    fill(slots, 0, OLD_MODE)
    slots.step(take=True)
    fill(slots, 1, OLD_MODE)
    slots.step(start=(OLD_MODE, 2))
    slots.step(disable=True)
    assert slots.aborted == 1
    assert slots.output_valid and slots.read_frame == 0

    slots.step(take=True)
    assert not slots.output_valid
    assert slots.repeated == 0 and slots.skipped == 0
    slots.step(take=True)
    assert not slots.output_valid

    fill(slots, 10)
    slots.step(take=True)
    assert slots.output_valid and slots.read_frame == 10
    assert slots.read_descriptor == DESCRIPTOR


def test_repeated_slot_keeps_its_descriptor():
    slots = model.SlotManager()
    fill(slots, 0, OLD_MODE)
    slots.step(take=True)
    slots.step(start=(DESCRIPTOR, 1))
    slots.step(take=True)
    assert slots.read_descriptor == OLD_MODE
    slots.step(publish=True)
    slots.step(take=True)
    assert slots.read_descriptor == DESCRIPTOR


def test_protocol_misuse_is_rejected():
    slots = model.SlotManager()
    with pytest.raises(RuntimeError):
        slots.step(publish=True)
    slots.step(start=(DESCRIPTOR, 0))
    with pytest.raises(RuntimeError):
        slots.step(start=(DESCRIPTOR, 1))


def test_counters_saturate():
    slots = model.SlotManager()
    fill(slots, 0)
    slots.step(take=True)
    slots.repeated = 0xFFFE
    slots.step(take=True)
    slots.step(take=True)
    assert slots.repeated == 0xFFFF


def test_random_sequences_keep_reader_off_the_write_slot():
    generator = random.Random(11)
    slots = model.SlotManager()
    frame = 0
    for _ in range(20000):
        take = generator.random() < 0.2
        publish = slots.writing and generator.random() < 0.15
        abort = slots.writing and not publish and generator.random() < 0.03
        disable = generator.random() < 0.005
        start = None
        if generator.random() < 0.3 and (not slots.writing or publish or abort
                                         or disable):
            start = (DESCRIPTOR, frame)
            frame += 1
        previous = slots.read_frame
        slots.step(take=take, publish=publish, abort=abort, disable=disable,
                   start=start)
        if slots.output_valid and previous is not None and not disable:
            assert slots.read_frame >= previous
        assert slots.write_slot in (0, 1, 2)
    assert slots.published > 1000 and slots.skipped > 0 and slots.repeated > 0


# --------------------------------------------------------------------------
# Generated cases
# --------------------------------------------------------------------------

def test_nominal_hsync_periods():
    assert make_cases.nominal_hperiod(2200, 7500) == 1778
    assert make_cases.nominal_hperiod(2200, 7220) == 1847
    assert make_cases.nominal_hperiod(800, 7500) == 646
    assert make_cases.nominal_hperiod(1056, 7220) == 886


def test_case_checks_reject_bad_timing():
    case = dict(make_cases.CASES_TABLE["identity"])
    make_cases.check_case("identity", case)
    case["src_h_start"] = 193
    with pytest.raises(ValueError):
        make_cases.check_case("identity", case)
    case = dict(make_cases.CASES_TABLE["identity"], out_v_total=15)
    with pytest.raises(ValueError):
        make_cases.check_case("identity", case)


def test_identity_case_file_is_the_source():
    folder = Path(make_cases.CASES) / "identity"
    expected = (folder / "expected.hex").read_text().split()
    case = make_cases.complete_case(make_cases.CASES_TABLE["identity"])
    pixels = [f"{pixel:06x}"
              for frame in range(case["frames"])
              for row in model.source_frame("hash", frame, case["src_width"],
                                            case["src_height"], case["seed"])
              for pixel in row]
    assert expected == pixels


@pytest.mark.parametrize("name", sorted(make_cases.CASES_TABLE))
def test_case_files_match_vectorized_scaler(name):
    case = make_cases.complete_case(make_cases.CASES_TABLE[name])
    folder = Path(make_cases.CASES)
    text = (folder / name / "case.txt").read_text().splitlines()
    keys = dict(line.split() for line in text if line and not line.startswith("#"))
    assert keys == {key: str(case[key]) for key in make_cases.KEY_ORDER}

    tables = {key: model.read_words(folder / "coefficients" / f"{case[key]}.hex")
              for key in ("vcoef", "hcoef")}
    descriptor = model.Descriptor(case["src_width"], case["src_height"],
                                  case["hstep"], case["vstep"])
    expected = (folder / name / "expected.hex").read_text().split()
    size = case["out_h_active"] * case["out_v_active"]
    assert len(expected) == size * case["frames"]
    for frame_index in range(case["frames"]):
        frame = model.source_frame(case["pattern"], frame_index, case["src_width"],
                                   case["src_height"], case["seed"])
        output = numpy_scale(frame, descriptor, case["out_h_active"],
                             case["out_v_active"], case["h_offset"],
                             case["v_offset"], tables["vcoef"], tables["hcoef"],
                             case["htaps"])
        pixels = [f"{pixel:06x}" for row in output for pixel in row]
        assert expected[frame_index * size:(frame_index + 1) * size] == pixels


# --------------------------------------------------------------------------
# Three-tap tables
# --------------------------------------------------------------------------

def test_three_tap_tables_have_unity_gain():
    for table in (model.quadratic_table(), model.sharpen_range3_table()):
        assert len(table) == model.PHASES
        for row in table:
            assert len(row) == 3
            assert all(-512 <= value <= 511 for value in row)
    assert model.quadratic_table()[0] == [0, model.UNITY, 0]
    assert all(sum(row) == model.UNITY for row in model.quadratic_table())


def test_quadratic_table_interpolates_a_parabola():
    table = model.quadratic_table()
    row = table[32]
    value = sum(c * s for c, s in zip(row, (0, 0, 64)))
    assert abs(value / model.UNITY - 64 * 0.375) < 1


# --------------------------------------------------------------------------
# Mode table
# --------------------------------------------------------------------------

VGA_CLOCK = 25_175_000
SD_CLOCK = 27_000_000


def real_entry(h_total, h_sync, clock_hz, core_ps, width_set=True):
    pixel_ps = model.pixel_ps_of(clock_hz)
    return model.ModeEntry(lines=525,
                           period=model.core_cycles(h_total, pixel_ps, core_ps),
                           width=model.core_cycles(h_sync, pixel_ps, core_ps) if width_set else 0)


def measure(entry, width=None, period=None):
    return model.Measurement(lines=entry.lines,
                             period=entry.period if period is None else period,
                             width=entry.width if width is None else width,
                             hsync_high=entry.hsync_high, vsync_high=entry.vsync_high)


@pytest.mark.parametrize("core_ps, period, vga_width, sd_width, tolerance", [
    (7500, 4237, 508, 306, 35),
    (7220, 4401, 528, 318, 36),
    (6734, 4719, 566, 341, 38),
])
def test_vga_and_sd_480_line_figures(core_ps, period, vga_width, sd_width, tolerance):
    vga = real_entry(800, 96, VGA_CLOCK, core_ps)
    sd = real_entry(858, 62, SD_CLOCK, core_ps)
    assert (vga.period, vga.width) == (period, vga_width)
    assert (sd.period, sd.width) == (period, sd_width)
    assert model.width_tolerance(period) == tolerance
    assert model.width_tolerance(period + 1) == tolerance
    assert abs(vga.width - sd.width) > 2 * tolerance

    # the hsync periods lie 7 ppm apart, far inside the period window
    vga_line = 800 * model.pixel_ps_of(VGA_CLOCK)
    sd_line = 858 * model.pixel_ps_of(SD_CLOCK)
    assert 6e-6 < float(sd_line / vga_line - 1) < 8e-6
    assert model.period_matches(vga, sd.period)


def test_width_window_bounds():
    entry = model.ModeEntry(lines=525, period=4237, width=508)
    assert model.width_window(entry) == (473, 543)
    assert model.width_matches(entry, 473) and model.width_matches(entry, 543)
    assert not model.width_matches(entry, 472) and not model.width_matches(entry, 544)

    # lower bound stops at zero
    narrow = model.ModeEntry(lines=525, period=1000, width=5)
    assert model.width_tolerance(1000) == 9
    assert model.width_window(narrow) == (0, 14)
    assert model.width_matches(narrow, 0)

    # a window that reaches 4095 takes a saturated width
    wide = model.ModeEntry(lines=525, period=4237, width=4080)
    assert model.width_matches(wide, 4095) and model.width_matches(wide, 9000)
    assert not model.width_matches(model.ModeEntry(lines=525, period=4237, width=4000), 9000)


def test_width_zero_is_not_checked():
    entry = model.ModeEntry(lines=525, period=4237)
    for width in (0, 306, 508, 4095):
        assert model.width_matches(entry, width)
    assert model.hsync_loss(entry, period=4237, width=306) is False
    assert model.ModeEntry(lines=525, period=4237, width=508).hperiod_word() == 0x01FC108D
    assert entry.hperiod_word() == 4237
    with pytest.raises(ValueError):
        model.ModeEntry(lines=525, period=4237, width=4096).hperiod_word()


def test_period_window():
    entry = model.ModeEntry(lines=525, period=4237)
    assert model.period_window(4237) == 20
    assert model.period_matches(entry, 4217) and model.period_matches(entry, 4257)
    assert not model.period_matches(entry, 4216) and not model.period_matches(entry, 4258)
    assert model.period_window(255) == 0


def test_two_entries_equal_but_for_width():
    vga = real_entry(800, 96, VGA_CLOCK, 7500)
    sd = real_entry(858, 62, SD_CLOCK, 7500)
    sd = model.ModeEntry(lines=vga.lines, period=vga.period, width=sd.width)
    table = [None, None, vga, sd]
    assert model.match_entry(table, measure(vga)) == 2
    assert model.match_entry(table, measure(sd)) == 3
    assert model.match_entry(table, measure(vga, width=vga.width + 35)) == 2
    assert model.match_entry(table, measure(sd, width=sd.width - 35)) == 3
    assert model.match_entry(table, measure(vga, width=400)) is None

    # the lower index wins in both windows; a gap of 2T + 1 leaves none
    tolerance = model.width_tolerance(vga.period)
    close = model.ModeEntry(lines=vga.lines, period=vga.period, width=vga.width - 2 * tolerance)
    table = [None, None, vga, close]
    assert model.match_entry(table, measure(vga, width=vga.width - tolerance)) == 2
    assert model.match_entry(table, measure(vga, width=vga.width - tolerance - 1)) == 3
    apart = model.ModeEntry(lines=vga.lines, period=vga.period, width=vga.width - 2 * tolerance - 1)
    for width in range(apart.width - tolerance, vga.width + tolerance + 1):
        expected = 0 if width >= vga.width - tolerance else 1
        assert model.match_entry([vga, apart], measure(vga, width=width)) == expected


def test_first_matching_entry_wins_and_unset_width_matches_all():
    vga = real_entry(800, 96, VGA_CLOCK, 7500)
    sd = model.ModeEntry(lines=vga.lines, period=vga.period,
                         width=real_entry(858, 62, SD_CLOCK, 7500).width)
    unset_vga = model.ModeEntry(lines=vga.lines, period=vga.period)
    unset_sd = model.ModeEntry(lines=vga.lines, period=vga.period)

    # release 1.2: the first entry takes both sources
    assert model.match_entry([unset_vga, unset_sd], measure(sd)) == 0
    assert model.match_entry([unset_vga, sd], measure(sd)) == 0
    assert model.match_entry([vga, unset_sd], measure(vga)) == 0
    assert model.match_entry([vga, unset_sd], measure(sd)) == 1

    # an invalid entry, or one of other lines or polarity, is passed over
    hidden = model.ModeEntry(lines=vga.lines, period=vga.period, valid=False)
    other = model.ModeEntry(lines=vga.lines, period=vga.period, hsync_high=True)
    assert model.match_entry([hidden, other, sd], measure(sd)) == 2
    assert model.match_entry([hidden, other], measure(sd)) is None


def test_loss_at_a_width_or_period_outside_the_entry():
    vga = real_entry(800, 96, VGA_CLOCK, 7500)
    sd = real_entry(858, 62, SD_CLOCK, 7500)
    assert not model.hsync_loss(vga, period=vga.period, width=vga.width)
    assert model.hsync_loss(vga, width=sd.width)
    assert model.hsync_loss(sd, width=vga.width)
    assert model.hsync_loss(vga, period=vga.period + 21)
    assert not model.hsync_loss(real_entry(800, 96, VGA_CLOCK, 7500, width_set=False),
                                period=sd.period, width=sd.width)
    assert model.frame_loss(vga, measure(vga, width=sd.width))
    assert model.frame_loss(vga, model.Measurement(lines=526, period=vga.period, width=vga.width))
    assert not model.frame_loss(vga, measure(vga))


@pytest.mark.parametrize("divider", [384, 672, 800, 858, 2200, 4095])
def test_tolerance_covers_the_width_error(divider):
    # the count is an integer under the bound, with a cycle of jitter left
    for period in range(256, 1 << 16, 7):
        bound = model.width_error_bound(period, divider)
        largest_error = math.ceil(bound) - 1
        assert model.width_tolerance(period) >= largest_error + 1


def test_tolerance_falls_short_below_divider_384():
    assert any(model.width_tolerance(period) < math.ceil(model.width_error_bound(period, 300))
               for period in range(256, 1 << 16, 7))


def test_mode_width_case_file():
    keys = make_cases.width_case()
    text = (Path(make_cases.CASES) / "mode_width" / "modes.txt").read_text().splitlines()
    listed = dict(line.split() for line in text if line and not line.startswith("#"))
    assert listed == {key: str(value) for key, value in keys.items()}

    # equal line times, widths told apart, and release 1.2 behaviour unset
    first, second = make_cases.WIDTH_MODES["first"], make_cases.WIDTH_MODES["second"]
    assert first["h_total"] * first["pixel_ps"] == second["h_total"] * second["pixel_ps"]
    for suffix in ("750", "722"):
        assert keys[f"first_hperiod_{suffix}"] == keys[f"second_hperiod_{suffix}"]
        assert abs(keys[f"first_hwidth_{suffix}"] - keys[f"second_hwidth_{suffix}"]) > \
            2 * keys[f"first_tolerance_{suffix}"]
        assert keys[f"match_second_unset_{suffix}"] == keys["first_entry"]
        assert keys[f"match_second_set_{suffix}"] == keys["second_entry"]
        assert keys[f"loss_first_second_unset_{suffix}"] == 0
        assert keys[f"loss_first_second_set_{suffix}"] == 1
    assert (keys["first_hperiod_750"], keys["first_hwidth_750"], keys["second_hwidth_750"]) == \
        (732, 88, 53)


def test_cvt_pair_not_separated():
    # 1400x1050 and 1680x1050 at 60 Hz (CVT): 1089 lines each, hsync at
    # the same share of the line, so the width leaves them apart by less
    # than 2T and the lower entry takes both sources (design review W1)
    low = model.ModeEntry(lines=1089, period=model.core_cycles(1864, model.pixel_ps_of(121_750_000), 7500),
                          width=model.core_cycles(144, model.pixel_ps_of(121_750_000), 7500))
    high = model.ModeEntry(lines=1089, period=model.core_cycles(2240, model.pixel_ps_of(146_250_000), 7500),
                           width=model.core_cycles(176, model.pixel_ps_of(146_250_000), 7500))
    assert abs(low.period - high.period) <= model.period_window(low.period)
    assert model.width_tolerance(low.period) == 17
    assert abs(low.width - high.width) <= 2 * model.width_tolerance(low.period)
    assert model.match_entry([low, high], measure(low)) == 0
    assert model.match_entry([low, high], measure(high)) == 0


# --------------------------------------------------------------------------
# Publication of a width-set entry's frames
# --------------------------------------------------------------------------

def vga_mode(v_start=45, v_height=480):
    return model.SourceMode(800, 96, model.pixel_ps_of(VGA_CLOCK), 525, 144, 640, v_start, v_height)


def sd_mode(v_start=36, v_height=480):
    return model.SourceMode(858, 62, model.pixel_ps_of(SD_CLOCK), 525, 122, 720, v_start, v_height)


def both_releases(entry, old, new, line, pixel, core_ps=7500, close_delay=model.CLOSE_DELAY):
    return [model.change_outcome(entry, old, new, line, pixel, core_ps, release, close_delay)
            for release in (model.RELEASE_1_3, model.RELEASE_1_4)]


def test_width_held_only_below_the_saturated_window():
    assert not model.width_held(model.ModeEntry(lines=525, period=4237))
    assert model.width_held(model.ModeEntry(lines=525, period=4237, width=508))
    assert model.width_held(model.ModeEntry(lines=525, period=4237, width=4059))
    assert not model.width_held(model.ModeEntry(lines=525, period=4237, width=4060))
    assert not model.width_held(model.ModeEntry(lines=525, period=4237, width=4095))


def test_last_line_change_of_design_review_w2():
    # window ends at line 524; 720x480 from pixel 300 of that line, whose
    # next hsync edge comes with the vsync edge
    vga = vga_mode()
    entry = vga.entry(7500)
    assert (entry.width, model.width_tolerance(entry.period)) == (508, 35)
    assert vga.v_start + vga.v_height == vga.v_total
    old, new = both_releases(entry, vga, sd_mode(), 524, 300)
    assert old == model.FrameOutcome(torn=True, published=True, loss=2954, publication=10)
    assert new == model.FrameOutcome(torn=True, published=False, loss=2954)

    # the loss is the end of the first new pulse, 306 cycles after the edge
    remaining = model.span_cycles(500 * model.pixel_ps_of(VGA_CLOCK), 7500)
    assert new.loss == remaining + 306


@pytest.mark.parametrize("pixel, loss, published_1_3", [
    (10, 253, False),      # pulse stretched to the new width in the line
    (70, 0, False),        # pulse cut to 371 cycles at the change
    (93, 4051, True),      # pulse cut inside the window, loss at the edge
    (100, 4014, True),     # early, just after the pulse
    (300, 2954, True),     # mid
    (780, 412, True),      # late, at the last active pixels
])
def test_change_in_the_last_line_is_never_published(pixel, loss, published_1_3):
    entry = vga_mode().entry(7500)
    old, new = both_releases(entry, vga_mode(), sd_mode(), 524, pixel)
    assert old.torn and new.torn
    assert old.published == published_1_3 and old.loss == new.loss == loss
    assert not new.published and new.publication is None


@pytest.mark.parametrize("line", [0, 10, 44, 300])
def test_change_before_the_last_line_aborts_in_both_releases(line):
    # first line, vertical blanking and active lines: the next line's
    # pulse ends before the vsync edge
    entry = vga_mode().entry(7500)
    for outcome in both_releases(entry, vga_mode(), sd_mode(), line, 300):
        assert outcome.torn and not outcome.published and outcome.loss == 2954


def test_change_back_to_the_wider_pulse():
    sd = sd_mode()
    entry = sd.entry(7500)
    assert (entry.width, model.width_tolerance(entry.period)) == (306, 35)

    # mid-line: the pulse at the vsync edge is 508 cycles wide
    old, new = both_releases(entry, sd, vga_mode(), 524, 400)
    assert old.published and not new.published and new.loss == old.loss

    # just after the old pulse the new level is active: the extra edge
    # gives a short period, a loss in the line
    for outcome in both_releases(entry, sd, vga_mode(), 524, 70):
        assert not outcome.published and outcome.loss == 0


def test_release_1_3_rule_window_before_the_last_line():
    # an entry that keeps line 524 out of its window: release 1.3 publishes
    # the frame of whole old lines, and release 1.4 aborts it as well
    vga = vga_mode(v_start=44)
    old, new = both_releases(vga.entry(7500), vga, sd_mode(), 524, 300)
    assert not old.torn and old.published
    assert not new.torn and not new.published


def test_without_a_width_nothing_differs():
    # neither release sees the change: the torn frame is published at the
    # close word, as in release 1.2
    entry = vga_mode().entry(7500, width_set=False)
    assert not model.width_held(entry)
    for pixel in (10, 300, 780):
        old, new = both_releases(entry, vga_mode(), sd_mode(), 524, pixel)
        assert old == new
        assert new.torn and new.published and new.loss is None and new.publication == model.CLOSE_DELAY

    # nor do frames without a change
    vga = vga_mode()
    old, new = both_releases(entry, vga, vga, 524, 300)
    assert old == new == model.FrameOutcome(torn=False, published=True, publication=model.CLOSE_DELAY)


def test_held_frame_waits_for_the_pulse_at_the_vsync_edge():
    vga = vga_mode()
    for core_ps, width in ((7500, 508), (7220, 528)):
        entry = vga.entry(core_ps)
        old, new = both_releases(entry, vga, vga, 524, 300, core_ps)
        assert old.published and old.publication == model.CLOSE_DELAY
        assert new.published and new.publication == width and new.loss is None


def test_backlog_is_confirmed_by_the_next_line():
    # the close word reaches the head after the pulse at the edge has
    # ended, so the pulse of line 1 confirms it
    vga = vga_mode()
    entry = vga.entry(7500)
    late = model.change_outcome(entry, vga, vga, 524, 300, 7500, close_delay=600)
    assert late.published and late.publication == entry.period + entry.width

    # and a change in the last line is still aborted
    late = model.change_outcome(entry, vga, sd_mode(), 524, 300, 7500, close_delay=600)
    assert not late.published


def test_saturated_window_is_not_held():
    # hsync pulses of 44 and 43 us both read 4095, which a window reaching
    # 4095 takes, and such an entry is not held
    long_sync = model.SourceMode(1000, 440, 100_000, 20, 480, 512, 10, 10)
    shorter = model.SourceMode(1000, 430, 100_000, 20, 480, 512, 10, 10)
    entry = model.ModeEntry(lines=20, period=13333, width=4060)
    assert entry.period == long_sync.entry(7500).period
    assert model.width_tolerance(entry.period) == 106 and not model.width_held(entry)
    old, new = both_releases(entry, long_sync, shorter, 19, 500)
    assert old == new
    assert new.published and new.loss is None and new.publication == model.CLOSE_DELAY


def test_scaled_pair_of_the_testbench():
    keys = make_cases.width_case()
    first, second = (make_cases.scaled_mode(role, late=(role == "first")) for role in ("first", "second"))
    assert first.v_start + first.v_height == first.v_total
    for suffix, core_ps in (("750", 7500), ("722", 7220)):
        entry = first.entry(core_ps)
        old, new = both_releases(entry, first, second, keys["late_line"], keys["late_pixel"], core_ps)
        assert new.torn and old.published and not new.published
        assert keys[f"late_loss_first_second_{suffix}"] == new.loss
        assert keys[f"late_published_first_second_set_{suffix}"] == 0
        assert keys[f"late_published_first_second_unset_{suffix}"] == 1
    assert keys["late_loss_first_second_750"] == 511


# --------------------------------------------------------------------------
# Review of the held close word
# --------------------------------------------------------------------------

XGA_CLOCK = 65_000_000
RB_CLOCK = 119_000_000
FIFO_WORDS = 256
OUTPUT_FRAME = 2000 * 1111


def xga_mode():
    return model.SourceMode(1344, 136, model.pixel_ps_of(XGA_CLOCK), 806)


def pulses_with_new_frame_at_next_line(old, new, line, pixel, lines_after=2):
    """Hsync runs, change and vsync edge, as model.change_pulses gives them,
    for a new mode whose hsync and vsync edges come together where the old
    mode's line `line` + 1 would start."""
    change = line * old.line_ps + pixel * Fraction(old.pixel_ps)
    frame_end = (line + 1) * old.line_ps

    def active(time):
        if time < change:
            return (time % old.line_ps) < old.sync_ps
        return ((time - frame_end) % new.line_ps) < new.sync_ps

    times = {change}
    for index in range(-1, line + 1):
        times.update((index * old.line_ps, index * old.line_ps + old.sync_ps))
    for index in range(-2, lines_after + 1):
        start = frame_end + index * new.line_ps
        times.update((start, start + new.sync_ps))
    stop = frame_end + lines_after * new.line_ps
    times = sorted(time for time in times if -old.line_ps <= time <= stop)

    runs = []
    run_start = None
    for time, following in zip(times, times[1:]):
        level = active(time + (following - time) / 2)
        if level and run_start is None:
            run_start = time
        elif not level and run_start is not None:
            runs.append((run_start, time))
            run_start = None
    return runs, change, frame_end


@pytest.fixture
def new_frame_at_next_line(monkeypatch):
    # change_pulses starts the new mode's line where the old one starts,
    # so the review's edge alignment is put in as the source's own runs
    monkeypatch.setattr(model, "change_pulses", pulses_with_new_frame_at_next_line)


def loss_after_edge(outcome, old, pixel, core_ps):
    """Loss of a change in the last line, in core cycles after the vsync edge."""
    remaining = (old.h_total - pixel) * Fraction(old.pixel_ps)
    return outcome.loss - model.span_cycles(remaining, core_ps)


@pytest.mark.parametrize("core_ps, period, width, tolerance, xga_width, xga_period, loss", [
    (7500, 4237, 306, 35, 279, 2757, 3142),
    (7220, 4401, 318, 36, 290, 2864, 3264),
    (6734, 4719, 341, 38, 311, 3071, 3500),
])
def test_x1_rule_broken_published(new_frame_at_next_line, core_ps, period, width,
                                  tolerance, xga_width, xga_period, loss):
    # 720x480 window to line 524, 1024x768 from pixel 780 of that line
    sd = sd_mode(v_start=45)
    entry = sd.entry(core_ps)
    assert (entry.period, entry.width, model.width_tolerance(entry.period)) == (period, width, tolerance)
    assert sd.v_start + sd.v_height == sd.v_total
    assert sd.h_start + sd.h_width - 780 == 62
    xga = xga_mode().entry(core_ps)
    assert (xga.width, xga.period) == (xga_width, xga_period)
    assert model.width_matches(entry, xga.width)

    old, new = both_releases(entry, sd, xga_mode(), 524, 780, core_ps)
    assert old == model.FrameOutcome(torn=True, published=True, loss=loss, publication=model.CLOSE_DELAY)
    assert new == model.FrameOutcome(torn=True, published=True, loss=loss, publication=xga_width)

    # period at the vsync edge matches, the next one is the loss
    assert loss_after_edge(new, sd, 780, core_ps) == xga_period
    assert model.period_matches(entry, period)
    assert model.hsync_loss(entry, period=xga_period)

    # an output frame start between publication and loss shows the torn frame
    slots = model.SlotManager()
    fill(slots, "whole")
    slots.step(take=True)
    slots.step(start=(DESCRIPTOR, "torn"))
    slots.step(publish=True)
    slots.step(take=True)
    slots.step(disable=True)
    assert slots.output_valid and slots.read_frame == "torn"
    slots.step(take=True)
    assert not slots.output_valid


@pytest.mark.parametrize("pixel", [357, 400, 600, 780, 841, 842, 857])
def test_x1_window_to_line_523(new_frame_at_next_line, pixel):
    # pixels from the end of the new mode's earlier pulse to the line end,
    # where the window to line 524 publishes a torn frame
    broken_mode, kept_mode = sd_mode(v_start=45), sd_mode(v_start=45, v_height=479)
    for core_ps in (7500, 7220):
        entry = broken_mode.entry(core_ps)
        xga = xga_mode().entry(core_ps)
        broken, kept = (model.change_outcome(entry, mode, xga_mode(), 524, pixel, core_ps)
                        for mode in (broken_mode, kept_mode))
        assert broken.published and broken.torn == (pixel < 842)
        assert kept.published and not kept.torn
        assert kept.publication == broken.publication == xga.width

        # the next frame is lost at its line 1, before its window at line 45
        assert loss_after_edge(kept, kept_mode, pixel, core_ps) == xga.period
        assert model.hsync_loss(entry, period=xga.period)
        assert model.frame_loss(entry, model.Measurement(lines=806, period=entry.period, width=xga.width))


def rb_mode(v_start):
    return model.SourceMode(1840, 32, model.pixel_ps_of(RB_CLOCK), 1080, 112, 1680, v_start, 1080 - v_start)


def window_words_by(mode, time):
    """Window words of a frame captured by `time` ps after its vsync edge."""
    word = 2 * Fraction(mode.pixel_ps)
    count = 0
    for line in range(mode.v_start, mode.v_start + mode.v_height):
        first = line * mode.line_ps + mode.h_start * Fraction(mode.pixel_ps)
        if time < first:
            break
        count += min(mode.h_width // 2, math.floor((time - first) / word) + 1)
    return count


@pytest.mark.parametrize("close_ns", [500, 1000])
def test_x2_line_0_exceeds_fifo(close_ns):
    # the stall ends after the pulse at the vsync edge, so line 1's confirms
    mode = rb_mode(v_start=0)
    entry = mode.entry(7500)
    assert (entry.period, entry.width, model.width_tolerance(entry.period)) == (2062, 36, 18)
    close_delay = model.span_cycles(close_ns * 1000, 7500)
    old, new = both_releases(entry, mode, mode, 1079, 0, close_delay=close_delay)
    assert old.publication == close_delay
    assert new.publication == 2097

    # line 0 queues behind the waiting close word, whose own entry makes
    # the 256th word the first one lost
    assert window_words_by(mode, new.publication * 7500) == 840
    overflow = next(cycle for cycle in range(new.publication)
                    if window_words_by(mode, cycle * 7500) >= FIFO_WORDS)
    assert overflow == 697

    # release 1.3 takes the close word with four words of line 0 at most
    assert window_words_by(mode, old.publication * 7500) <= 4


@pytest.mark.parametrize("close_ns", [500, 1000])
def test_x2_line_1_within_fifo(close_ns):
    mode = rb_mode(v_start=1)
    entry = mode.entry(7500)
    close_delay = model.span_cycles(close_ns * 1000, 7500)
    held = model.change_outcome(entry, mode, mode, 1079, 0, 7500, close_delay=close_delay)
    assert held.publication == 2097
    assert window_words_by(mode, held.publication * 7500) == 0
    assert window_words_by(mode, 2187 * 7500) == 0
    assert window_words_by(mode, 2188 * 7500) == 1

    # without a backlog the pulse at the edge confirms it
    early = model.change_outcome(entry, mode, mode, 1079, 0, 7500)
    assert early.publication == entry.width


def shown_frames(release, stalled, stall_ns=4000, start_after_edge=4000):
    """Frames taken at five output frame starts around the stalled frame.

    The close word of frame `stalled` reaches the read end `stall_ns` after
    its vsync edge (None for no stall), and an output frame start comes
    `start_after_edge` core cycles after that edge. Returns the frames
    shown and the repeat and skip counts.
    """
    vga = vga_mode()
    entry = vga.entry(7500)
    source_frame = vga.v_total * vga.line_ps / 7500
    frames = range(stalled - 2, stalled + 3)

    publications = {}
    for frame in frames:
        delay = model.CLOSE_DELAY
        if frame == stalled and stall_ns is not None:
            delay = model.span_cycles(stall_ns * 1000, 7500)
        outcome = model.change_outcome(entry, vga, vga, 524, 300, 7500, release, delay)
        edge = math.floor((frame - stalled) * source_frame + Fraction(1, 2))
        publications[edge + outcome.publication] = frame
    starts = {start_after_edge + index * OUTPUT_FRAME for index in range(-2, 3)}

    slots = model.SlotManager()
    slots.step(start=(DESCRIPTOR, frames[0]))
    shown = []
    for cycle in sorted(set(publications) | starts):
        frame = publications.get(cycle)
        following = None if frame is None else (DESCRIPTOR, frame + 1)
        slots.step(take=cycle in starts, publish=frame is not None, start=following)
        if cycle in starts:
            shown.append(slots.read_frame)
    return shown, slots.repeated, slots.skipped


def test_x3_release_1_3_one_repeat():
    assert shown_frames(model.RELEASE_1_3, 10) == ([8, 9, 10, 11, 11], 1, 0)

    # without the stall release 1.4 shows the same frames
    assert shown_frames(model.RELEASE_1_4, 10, stall_ns=None) == ([8, 9, 10, 11, 11], 1, 0)


def test_x3_two_repeats_one_skip():
    assert shown_frames(model.RELEASE_1_4, 10) == ([8, 9, 9, 11, 11], 2, 1)

    # frame k waits for line 1's pulse, and frame k + 1 is published 1063
    # cycles before the next start, which comes 2429 cycles earlier
    # against the vsync edge
    vga = vga_mode()
    entry = vga.entry(7500)
    stalled, steady = (model.change_outcome(entry, vga, vga, 524, 300, 7500, close_delay=delay)
                       for delay in (model.span_cycles(4_000_000, 7500), model.CLOSE_DELAY))
    assert stalled.publication == entry.period + entry.width == 4745
    next_edge = model.span_cycles(vga.v_total * vga.line_ps, 7500)
    assert next_edge - OUTPUT_FRAME == 2429
    assert 4000 + OUTPUT_FRAME - (next_edge + steady.publication) == 1063


# --------------------------------------------------------------------------
# Output raster
# --------------------------------------------------------------------------

CEA861 = make_raster.RASTERS["cea861"]["raster"]

# register reset values, hsync active high and vsync active low
RESET_RASTER = model.Raster(2000, 1920, 1928, 1960, 1111, 1080, 1098, 1106, True, False)


def test_cea861_figures():
    figures = model.raster_figures(CEA861)
    assert figures["frame_cycles"] == 2_475_000
    assert figures["line_cycles"] == 2200
    assert figures["active_pixels"] == 1920 * 1080
    assert (figures["active_first_pixel"], figures["active_pixels_per_line"]) == (0, 1920)
    assert (figures["active_first_line"], figures["active_lines"]) == (0, 1080)
    assert (figures["hsync_start"], figures["hsync_end"]) == (2008, 2052)
    assert (figures["vsync_start_line"], figures["vsync_end_line"]) == (1084, 1089)
    assert (figures["hsync_high"], figures["vsync_high"]) == (1, 1)
    assert CEA861.polarity_word() == 3

    # 6.734 ns is 148.50015 MHz, 1 ppm above the standard's 60 Hz
    assert abs(model.frame_rate_hz(CEA861, 6734) - 60) < Fraction(1, 10000)


def test_raster_levels_at_the_edges():
    assert CEA861.levels(2007, 0) == (False, False, False)
    assert CEA861.levels(2008, 0) == (False, True, False)
    assert CEA861.levels(2051, 1084) == (False, True, True)
    assert CEA861.levels(2052, 1088) == (False, False, True)
    assert CEA861.levels(0, 1089) == (False, False, False)
    assert CEA861.levels(1919, 1079) == (True, False, False)
    assert CEA861.levels(1920, 1079) == (False, False, False)

    # active-low vsync idles high and drops on lines 1098 to 1105
    assert RESET_RASTER.levels(0, 1097) == (False, False, True)
    assert RESET_RASTER.levels(0, 1098) == (False, False, False)
    assert RESET_RASTER.levels(0, 1106) == (False, False, True)
    figures = model.raster_figures(RESET_RASTER)
    assert (figures["vsync_start_line"], figures["vsync_end_line"], figures["vsync_high"]) == (1098, 1106, 0)


@pytest.mark.parametrize("change", [
    dict(h_total=1983),
    dict(v_total=1087),
    dict(h_active=2049, h_total=2200),
    dict(h_sync_end=2008),
    dict(v_sync_end=1126),
    dict(h_total=4096),
])
def test_raster_rules(change):
    fields = {name: getattr(CEA861, name) for name in CEA861.__dataclass_fields__}
    fields.update(change)
    with pytest.raises(ValueError):
        model.raster_figures(model.Raster(**fields))


def test_raster_case_file_is_current():
    path = Path(make_raster.CASES) / "cea861" / "raster.txt"
    assert path.read_text() == make_raster.raster_text("cea861", make_raster.RASTERS["cea861"])
