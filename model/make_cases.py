#!/usr/bin/env python3
# ==========================================================================
# make_cases.py  Writes the testbench cases and expected frames
# ==========================================================================

import sys
from fractions import Fraction
from pathlib import Path

import frc_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
COEFFICIENTS = CASES / "coefficients"

CAPTURE_PERIOD_PS = 12120
CORE_PERIODS_PS = {"hperiod_750": 7500, "hperiod_722": 7220}
EXPECTED_LIMIT = 1 << 20

# --------------------------------------------------------------------------
# Coefficient tables
# --------------------------------------------------------------------------

TABLES = {
    "unity":         model.unity_table(),
    "bilinear":      model.bilinear_table(),
    "cubic_050":     model.cubic_table(-0.5),
    "cubic_075":     model.cubic_table(-0.75),
    "lanczos2":      model.lanczos2_table(),
    "sharpen_range": model.sharpen_range_table(),
    "quadratic":     model.quadratic_table(),
    "sharpen_range3": model.sharpen_range3_table(),
}

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

# Every raster here is shorter than its source frame, so each published
# frame is taken before the next one is published and none is skipped.
CASES_TABLE = {
    "workload": dict(
        pattern="hash", seed=1,
        src_h_total=2200, src_h_sync=32, src_h_start=112, src_width=2048,
        src_v_total=23, src_v_sync=3, src_v_start=6, src_height=16,
        src_hsync_high=1, src_vsync_high=0,
        out_h_total=2000, out_h_active=1920,
        out_h_sync_start=1928, out_h_sync_end=1960,
        out_v_total=20, out_v_active=8,
        out_v_sync_start=9, out_v_sync_end=17,
        out_hsync_high=1, out_vsync_high=0,
        h_offset=0, v_offset=0x6A3D, background=0x203040,
        vcoef="cubic_050", hcoef="quadratic", htaps=3, frames=4),
    "small": dict(
        pattern="ramp", seed=0,
        src_h_total=800, src_h_sync=96, src_h_start=144, src_width=640,
        src_v_total=66, src_v_sync=2, src_v_start=35, src_height=12,
        src_hsync_high=0, src_vsync_high=0,
        out_h_total=2000, out_h_active=1920,
        out_h_sync_start=1928, out_h_sync_end=1960,
        out_v_total=21, out_v_active=13,
        out_v_sync_start=14, out_v_sync_end=18,
        out_hsync_high=1, out_vsync_high=0,
        h_offset=0, v_offset=0, background=0x0000FF,
        vcoef="bilinear", hcoef="quadratic", htaps=3, frames=3),
    "offsets": dict(
        pattern="hash", seed=7,
        src_h_total=1056, src_h_sync=128, src_h_start=216, src_width=808,
        src_v_total=26, src_v_sync=4, src_v_start=5, src_height=10,
        src_hsync_high=0, src_vsync_high=1,
        out_h_total=1344, out_h_active=1280,
        out_h_sync_start=1288, out_h_sync_end=1320,
        out_v_total=16, out_v_active=8,
        out_v_sync_start=9, out_v_sync_end=13,
        out_hsync_high=0, out_vsync_high=1,
        h_offset=0x38155, v_offset=0x242AB, background=0xFF8000,
        vcoef="sharpen_range", hcoef="sharpen_range3", htaps=3, frames=2),
    "identity": dict(
        pattern="hash", seed=3,
        src_h_total=2200, src_h_sync=44, src_h_start=192, src_width=1920,
        src_v_total=21, src_v_sync=5, src_v_start=9, src_height=8,
        src_hsync_high=1, src_vsync_high=1,
        out_h_total=2000, out_h_active=1920,
        out_h_sync_start=1928, out_h_sync_end=1960,
        out_v_total=18, out_v_active=8,
        out_v_sync_start=9, out_v_sync_end=13,
        out_hsync_high=1, out_vsync_high=1,
        h_offset=0, v_offset=0, background=0x000000,
        vcoef="unity", hcoef="unity", htaps=3, frames=2),
}

KEY_ORDER = [
    "pattern", "seed",
    "src_h_total", "src_h_sync", "src_h_start", "src_width",
    "src_v_total", "src_v_sync", "src_v_start", "src_height",
    "src_hsync_high", "src_vsync_high",
    "out_h_total", "out_h_active", "out_h_sync_start", "out_h_sync_end",
    "out_v_total", "out_v_active", "out_v_sync_start", "out_v_sync_end",
    "out_hsync_high", "out_vsync_high",
    "h_offset", "v_offset", "hstep", "vstep", "background",
    "vcoef", "hcoef", "htaps", "frames",
    "hperiod_750", "hperiod_722",
]


# The fast grade's workload is the workload case with its hsync periods
# listed at 7.50 and 6.734 ns. The testbench reads the second key for every
# core period under 7.4 ns, so that key holds the 6.734 ns value here.
CASES_TABLE["workload_fast"] = dict(CASES_TABLE["workload"],
                                    core_periods={"hperiod_750": 7500, "hperiod_722": 6734})


def check_case(name, case):
    def require(condition, text):
        if not condition:
            raise ValueError(f"{name}: {text}")

    require(case["src_width"] % 8 == 0 and case["src_width"] <= 2048,
            "src_width must be a multiple of 8, at most 2048")
    require(case["src_height"] <= 1200, "src_height above 1200")
    for key in ("src_h_total", "src_h_sync", "src_h_start"):
        require(case[key] % 2 == 0, f"{key} must be even")
    require(case["src_h_start"] + case["src_width"] <= case["src_h_total"],
            "active pixels run past the line")
    require(case["src_v_start"] + case["src_height"] <= case["src_v_total"],
            "active lines run past the frame")
    require(2 * case["src_h_sync"] < case["src_h_total"],
            "hsync must be the shorter level")
    require(2 * case["src_v_sync"] < case["src_v_total"],
            "vsync must be the shorter level")
    require(case["out_h_active"] <= 2048, "out_h_active above 2048")
    require(case["out_h_total"] - case["out_h_active"] >= 64,
            "horizontal blanking under 64 pixels")
    require(case["out_v_total"] - case["out_v_active"] >= 8,
            "vertical blanking under 8 lines")
    require(case["out_h_active"] <= case["out_h_sync_start"]
            < case["out_h_sync_end"] <= case["out_h_total"],
            "hsync outside horizontal blanking")
    require(case["out_v_active"] <= case["out_v_sync_start"]
            < case["out_v_sync_end"] <= case["out_v_total"],
            "vsync outside vertical blanking")
    require(case["h_offset"] < model.OFFSET_LIMIT
            and case["v_offset"] < model.OFFSET_LIMIT,
            "offsets are 2.16 values")


def nominal_hperiod(h_total, core_period_ps):
    period = Fraction(h_total // 2 * CAPTURE_PERIOD_PS, core_period_ps)
    return int(period + Fraction(1, 2))


def complete_case(case):
    case = dict(case)
    periods = case.pop("core_periods", CORE_PERIODS_PS)
    case["hstep"] = model.scale_step(case["src_width"], case["out_h_active"])
    case["vstep"] = model.scale_step(case["src_height"], case["out_v_active"])
    for key, period in periods.items():
        case[key] = nominal_hperiod(case["src_h_total"], period)
    return case


def frame_times(case):
    source_ns = case["src_h_total"] // 2 * case["src_v_total"] * CAPTURE_PERIOD_PS / 1000
    output_ns = case["out_h_total"] * case["out_v_total"] * 7.5
    return source_ns / 1000, output_ns / 1000


def case_text(name, case):
    source_us, output_us = frame_times(case)
    lines = [
        f"# {name}: generated by model/make_cases.py, do not edit",
        f"# source frame {source_us:.1f} us at 12.12 ns, "
        f"output frame {output_us:.1f} us at 7.50 ns",
    ]
    for key in KEY_ORDER:
        value = case[key]
        lines.append(f"{key:<17} {value}")
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Mode pair told apart by the hsync width
# --------------------------------------------------------------------------

# 640x480 at 60 Hz and 720x480 at 59.94 Hz keep their pixels per line and
# their hsync widths in pixels. Their pixel periods are 429 and 400 times
# 16 ps, the real ones divided by 5.79, so both lines take exactly
# 5.4912 us and the periods cannot tell them apart. A frame holds 5 lines.
WIDTH_MODES = {
    "first":  dict(name="vga_640x480_fast", pixel_ps=6864, h_total=800, h_sync=96,
                   h_start=144, width=640),
    "second": dict(name="sd_720x480_fast", pixel_ps=6400, h_total=858, h_sync=62,
                   h_start=122, width=720),
}
WIDTH_FRAME = dict(v_total=5, hsync_high=0, vsync_high=0)
WIDTH_WINDOW = dict(v_start=1, v_height=2)
WIDTH_ENTRIES = {"first": 5, "second": 6}

# The first mode's window moved to the last two lines, and the change to
# the second mode at pixel 300 of the last line (design review W2)
WIDTH_LATE = dict(late_v_start=3, late_line=4, late_pixel=300)


def width_entry(mode, core_ps, width_set):
    period = model.core_cycles(mode["h_total"], mode["pixel_ps"], core_ps)
    width = model.core_cycles(mode["h_sync"], mode["pixel_ps"], core_ps)
    return model.ModeEntry(lines=WIDTH_FRAME["v_total"], period=period,
                           width=width if width_set else 0,
                           hsync_high=bool(WIDTH_FRAME["hsync_high"]),
                           vsync_high=bool(WIDTH_FRAME["vsync_high"]))


def width_measurement(mode, core_ps):
    entry = width_entry(mode, core_ps, True)
    return model.Measurement(lines=entry.lines, period=entry.period,
                             width=entry.width, hsync_high=entry.hsync_high,
                             vsync_high=entry.vsync_high)


def scaled_mode(role, late=False):
    mode = WIDTH_MODES[role]
    v_start = WIDTH_LATE["late_v_start"] if late else WIDTH_WINDOW["v_start"]
    return model.SourceMode(mode["h_total"], mode["h_sync"], mode["pixel_ps"],
                            WIDTH_FRAME["v_total"], mode["h_start"], mode["width"],
                            v_start, WIDTH_WINDOW["v_height"])


def width_case():
    """Keys of the mode pair: timing, table values and the model's verdicts."""
    keys = {}
    for role, mode in WIDTH_MODES.items():
        if 2 * mode["pixel_ps"] < CAPTURE_PERIOD_PS:
            raise ValueError(f"{mode['name']}: capture clock above 82.5 MHz")
        for key in ("name", "pixel_ps", "h_total", "h_sync", "h_start", "width"):
            keys[f"{role}_{key}"] = mode[key]
        keys[f"{role}_entry"] = WIDTH_ENTRIES[role]
        for suffix, core_ps in CORE_PERIODS_PS.items():
            entry = width_entry(mode, core_ps, True)
            keys[f"{role}_hperiod_{suffix[-3:]}"] = entry.period
            keys[f"{role}_hwidth_{suffix[-3:]}"] = entry.width
            keys[f"{role}_tolerance_{suffix[-3:]}"] = model.width_tolerance(entry.period)
    keys.update(WIDTH_FRAME)

    # verdicts at each core period, with the widths unset and set
    for suffix, core_ps in CORE_PERIODS_PS.items():
        for setting, width_set in (("unset", False), ("set", True)):
            table = [None] * model.MODE_ENTRIES
            for role, mode in WIDTH_MODES.items():
                table[WIDTH_ENTRIES[role]] = width_entry(mode, core_ps, width_set)
            for role, mode in WIDTH_MODES.items():
                match = model.match_entry(table, width_measurement(mode, core_ps))
                keys[f"match_{role}_{setting}_{suffix[-3:]}"] = -1 if match is None else match
            for old, new in (("first", "second"), ("second", "first")):
                entry = table[WIDTH_ENTRIES[old]]
                measured = width_measurement(WIDTH_MODES[new], core_ps)
                loss = model.hsync_loss(entry, measured.period, measured.width)
                keys[f"loss_{old}_{new}_{setting}_{suffix[-3:]}"] = int(loss)

    # change in the last line, inside the late window
    keys.update(WIDTH_LATE)
    first = scaled_mode("first", late=True)
    second = scaled_mode("second")
    if first.v_start + first.v_height != first.v_total:
        raise ValueError("the late window must end at the last line")
    for suffix, core_ps in CORE_PERIODS_PS.items():
        for setting, width_set in (("unset", False), ("set", True)):
            outcome = model.change_outcome(first.entry(core_ps, width_set), first, second,
                                           WIDTH_LATE["late_line"], WIDTH_LATE["late_pixel"], core_ps)
            if not outcome.torn:
                raise ValueError("the last-line change leaves the window whole")
            keys[f"late_published_first_second_{setting}_{suffix[-3:]}"] = int(outcome.published)
            if width_set:
                keys[f"late_loss_first_second_{suffix[-3:]}"] = outcome.loss
    return keys


def width_case_text(keys):
    lines = [
        "# mode_width: generated by model/make_cases.py, do not edit",
        "# 640x480 at 60 Hz and 720x480 at 59.94 Hz, lines of 5.4912 us, "
        "5 lines a frame",
    ]
    for key, value in keys.items():
        lines.append(f"{key:<28} {value}")
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Generation
# --------------------------------------------------------------------------

def expected_frames(case, words):
    descriptor = model.Descriptor(case["src_width"], case["src_height"],
                                  case["hstep"], case["vstep"])
    for frame_index in range(case["frames"]):
        frame = model.source_frame(case["pattern"], frame_index,
                                   case["src_width"], case["src_height"],
                                   case["seed"])
        yield model.scale_frame(frame, descriptor,
                                case["out_h_active"], case["out_v_active"],
                                case["h_offset"], case["v_offset"],
                                words[case["vcoef"]], words[case["hcoef"]],
                                case["htaps"])


def main():
    COEFFICIENTS.mkdir(parents=True, exist_ok=True)
    words = {}
    for name, table in TABLES.items():
        path = COEFFICIENTS / f"{name}.hex"
        model.write_table(path, table)
        words[name] = model.read_words(path)

    for name, base in CASES_TABLE.items():
        check_case(name, base)
        case = complete_case(base)
        folder = CASES / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "case.txt").write_text(case_text(name, case))

        with open(folder / "expected.hex", "w") as handle:
            for frame in expected_frames(case, words):
                for row in frame:
                    handle.write("".join(f"{pixel:06x}\n" for pixel in row))

        size = (folder / "expected.hex").stat().st_size
        if size >= EXPECTED_LIMIT:
            raise ValueError(f"{name}: expected.hex is {size} bytes")
        print(f"{name:<10} {case['out_h_active']}x{case['out_v_active']}"
              f" x {case['frames']} frames  {size} bytes")

    folder = CASES / "mode_width"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "modes.txt").write_text(width_case_text(width_case()))
    print("mode_width  modes.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
