# ==========================================================================
# frc_model.py  Bit-exact reference model of the FRC block
# ==========================================================================

import math
from dataclasses import dataclass, field
from fractions import Fraction

# --------------------------------------------------------------------------
# Fixed-point and format constants
# --------------------------------------------------------------------------

FRACTION_BITS = 16
STEP_LIMIT    = 2 << FRACTION_BITS
OFFSET_LIMIT  = 1 << 18
PHASES        = 64
VTAPS         = 4
COEF_BITS     = 10
UNITY         = 256
WORD_TAPS     = 6

LINE_PITCH    = 6144
SLOT_LINES    = 1200
BURST_BEATS   = 16
BURST_BYTES   = 128
MAX_WIDTH     = 2048

MASK32 = 0xFFFFFFFF


def clamp(value, low, high):
    return min(max(value, low), high)


def round_clamp(total):
    # Python's >> on a negative int is the arithmetic shift the filters use
    return clamp((total + 128) >> 8, 0, 255)


def split_colors(pixel):
    return (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def join_colors(red, green, blue):
    return (red << 16) | (green << 8) | blue


# --------------------------------------------------------------------------
# Source pattern
# --------------------------------------------------------------------------

def hash_pixel(frame, line, column, seed):
    h = (column * 0x9E3779B1 + line * 0x85EBCA77 + frame * 0xC2B2AE3D
         + seed * 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return h & 0xFFFFFF


def ramp_pixel(frame, line, column):
    return join_colors((column + frame) & 255,
                       (line + 2 * frame) & 255,
                       (column + line) & 255)


def source_frame(pattern, frame, width, height, seed=0):
    """Active window of source frame `frame` as rows of 24-bit pixels."""
    if pattern == "hash":
        return [[hash_pixel(frame, line, column, seed) for column in range(width)]
                for line in range(height)]
    if pattern == "ramp":
        return [[ramp_pixel(frame, line, column) for column in range(width)]
                for line in range(height)]
    raise ValueError(f"unknown pattern {pattern!r}")


# --------------------------------------------------------------------------
# Steps and coefficient words
# --------------------------------------------------------------------------

def scale_step(source_size, output_size):
    """HSTEP or VSTEP as the block derives it, truncated to 16 fraction bits."""
    step = (source_size << FRACTION_BITS) // output_size
    if step > STEP_LIMIT:
        raise ValueError(f"step {step:#x} above 2.0")
    return step


def encode_word(coefficients):
    if len(coefficients) > WORD_TAPS:
        raise ValueError("more taps than a coefficient word holds")
    word = 0
    for tap, value in enumerate(coefficients):
        if not -512 <= value <= 511:
            raise ValueError(f"coefficient {value} outside signed 10 bits")
        word |= (value & 0x3FF) << (COEF_BITS * tap)
    return word


def decode_word(word, taps):
    coefficients = []
    for tap in range(taps):
        value = (word >> (COEF_BITS * tap)) & 0x3FF
        coefficients.append(value - 1024 if value & 0x200 else value)
    return coefficients


def write_table(path, table):
    with open(path, "w") as handle:
        for coefficients in table:
            handle.write(f"{encode_word(coefficients):016x}\n")


def read_words(path):
    with open(path) as handle:
        words = [int(text, 16) for text in handle.read().split()]
    if len(words) != PHASES:
        raise ValueError(f"{path}: {len(words)} words, expected {PHASES}")
    return words


# --------------------------------------------------------------------------
# Coefficient tables
# --------------------------------------------------------------------------

def quantize(weights, centre):
    """Weights to integers summing to UNITY, the error on tap `centre`."""
    values = [math.floor(weight * UNITY + 0.5) for weight in weights]
    values[centre] += UNITY - sum(values)
    return values


def unity_table(taps=VTAPS):
    centre = (taps - 1) // 2
    return [[UNITY if tap == centre else 0 for tap in range(taps)]
            for _ in range(PHASES)]


def bilinear_table():
    return [[0, UNITY - 4 * phase, 4 * phase, 0] for phase in range(PHASES)]


def cubic_table(a):
    def kernel(x):
        x = abs(x)
        if x <= 1:
            return (a + 2) * x ** 3 - (a + 3) * x ** 2 + 1
        if x < 2:
            return a * x ** 3 - 5 * a * x ** 2 + 8 * a * x - 4 * a
        return 0.0

    table = []
    for phase in range(PHASES):
        t = phase / PHASES
        weights = [kernel(1 + t), kernel(t), kernel(1 - t), kernel(2 - t)]
        table.append(quantize(weights, 1 if t < 0.5 else 2))
    return table


def lanczos2_table():
    def sinc(x):
        return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)

    table = []
    for phase in range(PHASES):
        t = phase / PHASES
        weights = [sinc(x) * sinc(x / 2) for x in (1 + t, t, 1 - t, 2 - t)]
        total = sum(weights)
        table.append(quantize([weight / total for weight in weights],
                              1 if t < 0.5 else 2))
    return table


def quadratic_table():
    """Three-tap Lagrange interpolation; tap 0 carries the negative lobe."""
    table = []
    for phase in range(PHASES):
        t = phase / PHASES
        weights = [t * (t - 1) / 2, 1 - t * t, t * (t + 1) / 2]
        table.append(quantize(weights, 1 if t < 0.5 else 2))
    return table


def sharpen_range3_table():
    """Three-tap unsharp table; phases 0 and 32 hold the full signed range."""
    table = []
    for phase in range(PHASES):
        t = phase / PHASES
        first = math.floor(-64 * (1 - t) + 0.5)
        last = math.floor(-64 * t + 0.5)
        table.append([first, UNITY - first - last, last])
    table[0] = [-512, 511, 257]
    table[32] = [511, -512, 257]
    return table


def sharpen_range_table():
    """Unsharp bilinear table; phases 0 and 32 hold the full signed range."""
    table = []
    for phase in range(PHASES):
        t = phase / PHASES
        first = math.floor(-96 * (1 - t) + 0.5)
        last = math.floor(-96 * t + 0.5)
        centre = math.floor(352 * (1 - t) + 0.5)
        table.append([first, centre, UNITY - first - centre - last, last])
    table[0] = [-512, 511, 511, -254]
    table[32] = [511, -512, 511, -254]
    return table


# --------------------------------------------------------------------------
# Scaler
# --------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    width: int
    height: int
    hstep: int
    vstep: int


def tap_positions(position, taps, size, lead):
    base = position >> FRACTION_BITS
    return [clamp(base + tap - lead, 0, size - 1) for tap in range(taps)]


def phase_of(position):
    return (position >> 10) & (PHASES - 1)


def vertical_line(planes, descriptor, y, v_offset, vertical_words):
    position = y * descriptor.vstep + v_offset
    lines = tap_positions(position, VTAPS, descriptor.height, 1)
    coefficients = decode_word(vertical_words[phase_of(position)], VTAPS)
    result = []
    for plane in planes:
        rows = [plane[line] for line in lines]
        result.append([
            round_clamp(sum(coefficient * row[column]
                            for coefficient, row in zip(coefficients, rows)))
            for column in range(descriptor.width)])
    return result


def horizontal_line(columns, descriptor, out_width, h_offset,
                    horizontal_words, htaps):
    lead = (htaps - 1) // 2
    decoded = [decode_word(word, htaps) for word in horizontal_words]
    pixels = []
    for x in range(out_width):
        position = x * descriptor.hstep + h_offset
        taps = tap_positions(position, htaps, descriptor.width, lead)
        coefficients = decoded[phase_of(position)]
        colors = [round_clamp(sum(coefficient * samples[tap]
                                  for coefficient, tap in zip(coefficients, taps)))
                  for samples in columns]
        pixels.append(join_colors(*colors))
    return pixels


def scale_frame(frame, descriptor, out_width, out_height, h_offset, v_offset,
                vertical_words, horizontal_words, htaps=4):
    """Output frame (rows of 24-bit pixels) for a stored source frame."""
    if not 3 <= htaps <= WORD_TAPS:
        raise ValueError("HTAPS must lie between 3 and 6")
    if not (0 <= h_offset < OFFSET_LIMIT and 0 <= v_offset < OFFSET_LIMIT):
        raise ValueError("offsets are unsigned 2.16 values")
    if len(frame) < descriptor.height or len(frame[0]) < descriptor.width:
        raise ValueError("frame smaller than its descriptor")

    planes = [[[split_colors(pixel)[color] for pixel in row] for row in frame]
              for color in range(3)]
    output = []
    for y in range(out_height):
        columns = vertical_line(planes, descriptor, y, v_offset, vertical_words)
        output.append(horizontal_line(columns, descriptor, out_width, h_offset,
                                      horizontal_words, htaps))
    return output


# --------------------------------------------------------------------------
# DRAM frame format
# --------------------------------------------------------------------------

def pack_line(pixels):
    """Beats of one stored line, padded with zero beats to whole bursts."""
    if len(pixels) % 8 or len(pixels) > MAX_WIDTH:
        raise ValueError("line width must be a multiple of 8, at most 2048")
    beats = []
    for group in range(0, len(pixels), 8):
        samples = [split_colors(pixel) for pixel in pixels[group:group + 8]]
        for color in range(3):
            beats.append(sum(sample[color] << (8 * k)
                             for k, sample in enumerate(samples)))
    beats.extend([0] * (-len(beats) % BURST_BEATS))
    return beats


def unpack_line(beats, width):
    pixels = []
    for group in range(width // 8):
        red, green, blue = beats[3 * group:3 * group + 3]
        for k in range(8):
            shift = 8 * k
            pixels.append(join_colors((red >> shift) & 0xFF,
                                      (green >> shift) & 0xFF,
                                      (blue >> shift) & 0xFF))
    return pixels


def line_address(slot_base, line):
    if slot_base & 0xFFF:
        raise ValueError("slot base must be aligned to 4 KB")
    if not 0 <= line < SLOT_LINES:
        raise ValueError("line outside the slot")
    return slot_base + line * LINE_PITCH


def line_bursts(slot_base, line, pixels):
    """(address, beats) of every write burst of one source line."""
    beats = pack_line(pixels)
    start = line_address(slot_base, line)
    return [(start + index * BURST_BYTES, beats[16 * index:16 * index + 16])
            for index in range(len(beats) // BURST_BEATS)]


# --------------------------------------------------------------------------
# Slot manager
# --------------------------------------------------------------------------

@dataclass
class SlotManager:
    """Frame slots W, N and R, stepped once per core cycle.

    Events of one cycle are applied in the order take (output frame
    start), publication, abort, capture disable, frame start, each on the
    state left by the one before.
    """

    write_slot: int = 0
    newest_slot: int = 0
    read_slot: int = 0
    newest_fresh: bool = False
    newest_valid: bool = False
    read_current: bool = False
    output_valid: bool = False
    writing: bool = False
    descriptors: list = field(default_factory=lambda: [None, None, None])
    frames: list = field(default_factory=lambda: [None, None, None])
    read_descriptor: Descriptor = None
    read_frame: object = None
    published: int = 0
    aborted: int = 0
    skipped: int = 0
    repeated: int = 0

    def reset(self):
        self.__init__()

    def step(self, take=False, publish=False, abort=False, disable=False,
             start=None):
        """One cycle. `start` is (descriptor, frame id) of a new frame."""
        if take:
            self._take()
        if publish:
            self._publish()
        if abort:
            self._abort()
        if disable:
            self._disable()
        if start is not None:
            self._start(*start)
        self.check()

    def _take(self):
        if self.newest_fresh:
            self.read_slot = self.newest_slot
            self.newest_fresh = False
            self.read_current = True
            self.output_valid = True
        elif self.read_current:
            self.repeated = min(self.repeated + 1, 0xFFFF)
        else:
            self.output_valid = False
        if self.output_valid:
            self.read_descriptor = self.descriptors[self.read_slot]
            self.read_frame = self.frames[self.read_slot]
        else:
            self.read_descriptor = None
            self.read_frame = None

    def _publish(self):
        if not self.writing:
            raise RuntimeError("publication without a frame in progress")
        if self.newest_fresh:
            self.skipped = min(self.skipped + 1, 0xFFFF)
        self.newest_slot = self.write_slot
        self.newest_fresh = True
        self.newest_valid = True
        self.write_slot = min({0, 1, 2} - {self.read_slot, self.newest_slot})
        self.writing = False
        self.published = min(self.published + 1, 0xFFFF)

    def _abort(self):
        if self.writing:
            self.aborted = min(self.aborted + 1, 0xFFFF)
        self.writing = False

    def _disable(self):
        self._abort()
        self.newest_fresh = False
        self.newest_valid = False
        self.read_current = False

    def _start(self, descriptor, frame):
        if self.writing:
            raise RuntimeError("frame start while a frame is in progress")
        self.writing = True
        self.descriptors[self.write_slot] = descriptor
        self.frames[self.write_slot] = frame

    def check(self):
        if self.output_valid and self.read_slot == self.write_slot:
            raise AssertionError("reader on the slot being written")
        if self.newest_valid and self.newest_slot == self.write_slot:
            raise AssertionError("newest frame on the slot being written")


# --------------------------------------------------------------------------
# Mode table
# --------------------------------------------------------------------------

MODE_ENTRIES = 8
WIDTH_LIMIT  = 4095


@dataclass(frozen=True)
class ModeEntry:
    lines: int
    period: int
    width: int = 0
    hsync_high: bool = False
    vsync_high: bool = False
    valid: bool = True

    def hperiod_word(self):
        """MODE_HPERIOD as written: width in bits 27:16, period in 15:0."""
        if not 0 <= self.width <= WIDTH_LIMIT or not 0 <= self.period <= 0xFFFF:
            raise ValueError("width or period outside its field")
        return (self.width << 16) | self.period


@dataclass(frozen=True)
class Measurement:
    lines: int
    period: int
    width: int
    hsync_high: bool = False
    vsync_high: bool = False


def pixel_ps_of(clock_hz):
    return Fraction(10 ** 12, clock_hz)


def core_cycles(pixels, pixel_ps, core_ps):
    """A span of pixels in core cycles, rounded to the nearest."""
    return math.floor(Fraction(pixels) * Fraction(pixel_ps) / core_ps + Fraction(1, 2))


def measured_width(cycles):
    return min(cycles, WIDTH_LIMIT)


def period_window(nominal):
    return (nominal >> 8) + (nominal >> 10)


def width_tolerance(period):
    return (period >> 7) + 2


def width_window(entry):
    """Lowest and highest measured width that the entry accepts."""
    tolerance = width_tolerance(entry.period)
    return max(entry.width - tolerance, 0), entry.width + tolerance


def width_error_bound(period, divider):
    """Bound on the width error: a capture period, a core period and a phase step."""
    return Fraction(3 * period, divider) + 1


def period_matches(entry, period):
    return abs(period - entry.period) <= period_window(entry.period)


def width_matches(entry, width):
    if entry.width == 0:
        return True
    low, high = width_window(entry)
    return low <= measured_width(width) <= high


def entry_matches(entry, measurement):
    return (entry.valid
            and entry.lines == measurement.lines
            and entry.hsync_high == measurement.hsync_high
            and entry.vsync_high == measurement.vsync_high
            and period_matches(entry, measurement.period)
            and width_matches(entry, measurement.width))


def match_entry(table, measurement):
    """Index of the first matching entry, or None."""
    for index, entry in enumerate(table):
        if entry is not None and entry_matches(entry, measurement):
            return index
    return None


def hsync_loss(entry, period=None, width=None):
    """Loss while capture runs, at one hsync period or one hsync width."""
    if period is not None and not period_matches(entry, period):
        return True
    return width is not None and not width_matches(entry, width)


def frame_loss(entry, measurement):
    """Loss at a frame measurement that no longer matches the entry in use."""
    return not entry_matches(entry, measurement)


# --------------------------------------------------------------------------
# Publication of a width-set entry's frames
# --------------------------------------------------------------------------

RELEASE_1_3 = (1, 3)
RELEASE_1_4 = (1, 4)

# Core cycles from the vsync edge to the close word at the head of the
# write path, when the capture FIFO holds no backlog
CLOSE_DELAY = 10


def width_held(entry):
    """A frame of this entry waits at its close word for a width in the window."""
    return entry.width != 0 and entry.width + width_tolerance(entry.period) < WIDTH_LIMIT


def span_cycles(span_ps, core_ps):
    """A time span in core cycles, rounded to the nearest."""
    return math.floor(Fraction(span_ps) / core_ps + Fraction(1, 2))


@dataclass(frozen=True)
class SourceMode:
    """Line timing and active window of a source mode."""
    h_total: int
    h_sync: int
    pixel_ps: Fraction
    v_total: int
    h_start: int = 0
    h_width: int = 0
    v_start: int = 0
    v_height: int = 0

    @property
    def line_ps(self):
        return self.h_total * Fraction(self.pixel_ps)

    @property
    def sync_ps(self):
        return self.h_sync * Fraction(self.pixel_ps)

    @property
    def window_end_ps(self):
        """Time after the frame start at which the last window sample ends."""
        last_line = self.v_start + self.v_height - 1
        return last_line * self.line_ps + (self.h_start + self.h_width) * Fraction(self.pixel_ps)

    def entry(self, core_ps, width_set=True):
        return ModeEntry(lines=self.v_total,
                         period=core_cycles(self.h_total, self.pixel_ps, core_ps),
                         width=core_cycles(self.h_sync, self.pixel_ps, core_ps) if width_set else 0)


def change_pulses(old, new, line, pixel, lines_after=2):
    """Active hsync runs (start, end) in ps from the start of the frame in
    which the source changes from `old` to `new` at `pixel` of `line`.

    The new mode's line `line` starts where the old one does, so its next
    hsync edge comes at the old mode's next line start when the line times
    agree. The runs begin with the old mode's last line of the frame before
    and end `lines_after` lines into the next frame.
    """
    change = line * old.line_ps + pixel * Fraction(old.pixel_ps)
    anchor = line * old.line_ps
    frame_end = anchor + (new.v_total - line) * new.line_ps

    def active(time):
        if time < change:
            return (time % old.line_ps) < old.sync_ps
        return ((time - anchor) % new.line_ps) < new.sync_ps

    # level changes can fall only on these times
    times = {change}
    for index in range(-1, line + 1):
        times.update((index * old.line_ps, index * old.line_ps + old.sync_ps))
    for index in range(new.v_total - line + lines_after + 1):
        start = anchor + index * new.line_ps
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


@dataclass(frozen=True)
class FrameOutcome:
    """Fate of the frame in which the source changed, times in core cycles."""
    torn: bool
    published: bool
    loss: object = None
    publication: object = None


def change_outcome(entry, old, new, line, pixel, core_ps, release=RELEASE_1_4,
                   close_delay=CLOSE_DELAY):
    """Frame in progress at a source change, captured under `entry`.

    The hsync period and width are checked at every run, and the first one
    outside the entry's windows is the loss, which aborts a frame that is
    not yet published. The frame's close word reaches the write path
    `close_delay` cycles after the vsync edge that ends the frame. Release
    1.3 then takes it at once. Release 1.4 takes it, for an entry that holds,
    only at the first width measured after that which lies in the window.
    Times in the result count from the change (loss) and from the vsync
    edge (publication).
    """
    runs, change, frame_end = change_pulses(old, new, line, pixel)
    torn = old != new and change < old.window_end_ps
    close = frame_end + close_delay * Fraction(core_ps)

    # first period or width outside the entry's windows
    loss = None
    for previous, run in zip(runs, runs[1:]):
        start, end = run
        period = span_cycles(start - previous[0], core_ps)
        if hsync_loss(entry, period=period):
            loss = start
            break
        if hsync_loss(entry, width=span_cycles(end - start, core_ps)):
            loss = end
            break

    if loss is not None and loss <= close:
        published_at = None
    elif release >= RELEASE_1_4 and width_held(entry):
        confirming = [end for start, end in runs[1:] if end >= close]
        if not confirming:
            raise ValueError("no hsync width after the close word")
        published_at = None if loss is not None and loss <= confirming[0] else confirming[0]
    else:
        published_at = close

    def cycles(time, origin):
        return None if time is None else span_cycles(time - origin, core_ps)

    return FrameOutcome(torn=torn, published=published_at is not None,
                        loss=cycles(loss, change), publication=cycles(published_at, frame_end))


# --------------------------------------------------------------------------
# Output raster
# --------------------------------------------------------------------------

H_BLANK_MIN = 64
V_BLANK_MIN = 8
H_FIELD     = 1 << 12
V_FIELD     = 1 << 11


@dataclass(frozen=True)
class Raster:
    """OUT_H_TOTAL to OUT_POLARITY, counted as the interface specification's
    section 4.7 counts them: h and v from 0, sync end the first inactive
    pixel or line."""
    h_total: int
    h_active: int
    h_sync_start: int
    h_sync_end: int
    v_total: int
    v_active: int
    v_sync_start: int
    v_sync_end: int
    hsync_high: bool
    vsync_high: bool

    def check(self):
        horizontal = (self.h_total, self.h_active, self.h_sync_start, self.h_sync_end)
        vertical = (self.v_total, self.v_active, self.v_sync_start, self.v_sync_end)
        if not all(0 <= value < H_FIELD for value in horizontal):
            raise ValueError("horizontal count outside its 12-bit field")
        if not all(0 <= value < V_FIELD for value in vertical):
            raise ValueError("vertical count outside its 11-bit field")
        if self.h_active > MAX_WIDTH:
            raise ValueError("OUT_H_ACTIVE above 2048")
        if self.h_total - self.h_active < H_BLANK_MIN:
            raise ValueError("horizontal blanking below 64 pixels")
        if self.v_total - self.v_active < V_BLANK_MIN:
            raise ValueError("vertical blanking below 8 lines")

        # the figures below assume one pulse of each sync per line and frame
        if not 0 <= self.h_sync_start < self.h_sync_end <= self.h_total:
            raise ValueError("hsync is not one pulse inside the line")
        if not 0 <= self.v_sync_start < self.v_sync_end <= self.v_total:
            raise ValueError("vsync is not one pulse inside the frame")

    def polarity_word(self):
        return int(self.hsync_high) | int(self.vsync_high) << 1

    def levels(self, h, v):
        """vid_de, vid_hsync and vid_vsync at raster position (h, v)."""
        de = h < self.h_active and v < self.v_active
        hsync = (self.h_sync_start <= h < self.h_sync_end) == self.hsync_high
        vsync = (self.v_sync_start <= v < self.v_sync_end) == self.vsync_high
        return de, hsync, vsync


def active_run(levels, active):
    """First index at the active level and first index after that run."""
    first = levels.index(active)
    after = first
    while after < len(levels) and levels[after] == active:
        after += 1
    if active in levels[after:]:
        raise ValueError("more than one run at the active level")
    return first, after


def raster_figures(raster):
    """Figures of one frame at the video port, in core cycles, pixels and
    lines counted from the frame's first active pixel.

    They are read off the port levels of a line and of a frame's h = 0
    cycles, so they follow the levels rather than the register names.
    """
    raster.check()
    line = [raster.levels(h, 0) for h in range(raster.h_total)]
    column = [raster.levels(0, v) for v in range(raster.v_total)]
    de_line = [de for de, _, _ in line]
    de_column = [de for de, _, _ in column]
    hsync_first, hsync_after = active_run([hsync for _, hsync, _ in line], raster.hsync_high)
    vsync_first, vsync_after = active_run([vsync for _, _, vsync in column], raster.vsync_high)
    pixels_first, pixels_after = active_run(de_line, True)
    lines_first, lines_after = active_run(de_column, True)
    return {
        "frame_cycles":            raster.h_total * raster.v_total,
        "line_cycles":             raster.h_total,
        "active_first_pixel":      pixels_first,
        "active_pixels_per_line":  pixels_after - pixels_first,
        "active_first_line":       lines_first,
        "active_lines":            lines_after - lines_first,
        "active_pixels":           de_line.count(True) * de_column.count(True),
        "hsync_start":             hsync_first,
        "hsync_end":               hsync_after,
        "hsync_pulses":            raster.v_total,
        "hsync_high":              int(raster.hsync_high),
        "vsync_start_line":        vsync_first,
        "vsync_end_line":          vsync_after,
        "vsync_pulses":            1,
        "vsync_high":              int(raster.vsync_high),
    }


def frame_rate_hz(raster, core_ps):
    return Fraction(10 ** 12, raster.h_total * raster.v_total * core_ps)
