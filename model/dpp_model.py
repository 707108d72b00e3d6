# ---------------------------------------------------------------------------
# dpp_model.py  Bit-exact reference model of the sample side
# ---------------------------------------------------------------------------
"""Usage: build a configuration from the bench's register writes with
Config.from_writes(), then call run(config, stim_words). Writes made at a
given stream cycle while running are passed to from_writes() as its timed
list. The result holds every record with the stream cycle of its FIFO
write, the background table after the last refresh and the event counts.
The unit functions below (window_frame, fft_frame, bitrev_address,
classify_spectrum, cordic, solve and the rest) can be called on their own.
"""

import copy
import math
from dataclasses import dataclass, field
from functools import lru_cache


# ---------------------------------------------------------------------------
# Timing fixed by the RTL
# ---------------------------------------------------------------------------
# Latencies of the RTL in clk_sample cycles, measured at its ports.

FFT_POINTS          = 256
L_ACC               = 536   # first sample of a frame at the ports to its first bin at the accumulator
L_LOS               = 568   # last sample of a final frame at the ports to its LOS record
L_SOLVE             = 300   # revolution-end LOS record to its wind record
REFRESH_START_DELAY = 5     # last bin of a background frame at the accumulator to the first refresh read
REFRESH_BIN_CYCLES  = 24    # refresh cycles per bin

# A write's data phase ends within three clk_fabric cycles of its start, and
# its word reaches the shadows at most 24 cycles later, 39 sample cycles in
# all. The normalizer takes a final frame's settings a few cycles after its
# first bin reaches the accumulator.
CONFIG_DELAY_MAX    = 48    # stream cycle of a write's start to its word in the shadows, at most
CONFIG_TAKE_GUARD   = 16    # first bins this close before a write's start are left undecided

LOS_FRAME_LIMIT     = 16384
REVOLUTION_MAX_LOS  = 4095
NO_FIT_QUEUE_DEPTH  = 2


@dataclass
class Timing:
    acc: int = L_ACC
    los: int = L_LOS
    solve: int = L_SOLVE
    refresh_start_delay: int = REFRESH_START_DELAY
    refresh_bin_cycles: int = REFRESH_BIN_CYCLES

    def check(self, n_points):
        if self.solve > 3 * n_points:
            raise ValueError("L_SOLVE exceeds 3 x FFT_POINTS")
        if self.solve % n_points == 0:
            raise ValueError("L_SOLVE is a multiple of FFT_POINTS, so a wind record meets a LOS record")
        if self.los >= self.acc + n_points + self.refresh_start_delay:
            raise ValueError("L_LOS lets a solve start after a refresh request")


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def sat_signed(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def sat_unsigned(value, bits):
    return clamp(value, 0, (1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def log2_points(n_points):
    bits = n_points.bit_length() - 1
    if n_points not in (128, 256):
        raise ValueError("FFT_POINTS must be 128 or 256")
    return bits


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ---------------------------------------------------------------------------
# Window
# ---------------------------------------------------------------------------

def window_sample(adc, valid, coefficient):
    x = adc if valid else 0
    return (x * coefficient + 4096) >> 13


def window_frame(samples, coefficients):
    """samples: (valid, adc_i, adc_q) per cycle of one frame."""
    frame = []
    for index, (valid, adc_i, adc_q) in enumerate(samples):
        coefficient = coefficients[index]
        frame.append((window_sample(adc_i, valid, coefficient),
                      window_sample(adc_q, valid, coefficient)))
    return frame


# ---------------------------------------------------------------------------
# Twiddle table with octant symmetry
# ---------------------------------------------------------------------------

@lru_cache(maxsize=None)
def twiddle_octant(n_points):
    cosines = []
    sines = []
    for u in range(n_points // 8 + 1):
        angle = 2.0 * math.pi * u / n_points
        cosines.append(round_half_away(16384.0 * math.cos(angle)))
        sines.append(round_half_away(16384.0 * math.sin(angle)))
    return cosines, sines


def twiddle(t, n_points):
    """W(t) = exp(-j 2 pi t / N) as (wr, wi) in Q1.14."""
    cosines, sines = twiddle_octant(n_points)
    quarter = n_points // 4
    quadrant = (t % n_points) // quarter
    remainder = t % quarter
    if remainder <= n_points // 8:
        cr, sr = cosines[remainder], sines[remainder]
    else:
        cr, sr = sines[quarter - remainder], cosines[quarter - remainder]
    cos_value, sin_value = [(cr, sr), (-sr, cr), (-cr, -sr), (sr, -cr)][quadrant]
    return cos_value, -sin_value


@lru_cache(maxsize=None)
def twiddle_table(n_points):
    return tuple(twiddle(t, n_points) for t in range(n_points))


# ---------------------------------------------------------------------------
# FFT, radix-2^2 decimation in frequency
# ---------------------------------------------------------------------------

def check_component(value):
    if not -32768 <= value <= 32767:
        raise ModelError(f"FFT component {value} leaves 16 bits")
    return value


def record_peak(peaks, data):
    if peaks is not None:
        peaks.append(max(max(abs(re), abs(im)) for re, im in data))


def fft_frame(frame, n_points=FFT_POINTS, peaks=None):
    """Returns the frame in storage order: element n holds bin rev(n).
    A list given as peaks receives the largest component after each stage."""
    stages = log2_points(n_points)
    data = [tuple(element) for element in frame]
    table = twiddle_table(n_points)

    for stage in range(1, stages + 1):
        span = n_points >> stage

        # Butterflies with rounding halving
        for n in range(n_points):
            if n & span:
                continue
            (ar, ai), (br, bi) = data[n], data[n + span]
            data[n] = (check_component((ar + br + 1) >> 1), check_component((ai + bi + 1) >> 1))
            data[n + span] = (check_component((ar - br + 1) >> 1), check_component((ai - bi + 1) >> 1))

        if stage == stages:
            record_peak(peaks, data)
            break

        # Trivial -j after the first stage of a pair
        if stage % 2 == 1:
            for n in range(n_points):
                if n & span and n & (span >> 1):
                    re, im = data[n]
                    data[n] = (im, check_component(-re))
            record_peak(peaks, data)
            continue

        # Twiddle after the second stage of a pair
        size = 4 * span
        for n in range(n_points):
            m = n % size
            k1 = 1 if m & (size >> 1) else 0
            k2 = 1 if m & (size >> 2) else 0
            exponent = (m % (size >> 2)) * (k1 + 2 * k2)
            wr, wi = table[(exponent * (n_points // size)) % n_points]
            ar, ai = data[n]
            pr = ar * wr - ai * wi
            pi = ar * wi + ai * wr
            data[n] = (check_component((pr + 8192) >> 14), check_component((pi + 8192) >> 14))
        record_peak(peaks, data)

    return data


# ---------------------------------------------------------------------------
# Bit reversal buffer
# ---------------------------------------------------------------------------

def bitrev_permutation(address, n_points):
    return bit_reverse(address, log2_points(n_points)) ^ 1


def bitrev_address(frame, step, n_points=FFT_POINTS):
    """Buffer address of step n in frame f, counted from the stream start."""
    address = step
    for _ in range(frame % 4):
        address = bitrev_permutation(address, n_points)
    return address


def spectrum_order(storage, n_points=FFT_POINTS):
    """Step n of the bitrev output carries bin n XOR N/2 (frequency n - N/2)."""
    bits = log2_points(n_points)
    half = n_points // 2
    return [storage[bit_reverse(step ^ half, bits)] for step in range(n_points)]


# ---------------------------------------------------------------------------
# Power, accumulation, normalization
# ---------------------------------------------------------------------------

def power(element):
    re, im = element
    return re * re + im * im


def spectrum_power(samples, coefficients, n_points=FFT_POINTS):
    storage = fft_frame(window_frame(samples, coefficients), n_points)
    return [power(element) for element in spectrum_order(storage, n_points)]


def accumulate(previous, powers, first):
    mask = (1 << 48) - 1
    if first:
        return [p & mask for p in powers]
    return [(s + p) & mask for s, p in zip(previous, powers)]


def normalize(sums, table, norm_shift):
    return [sat_unsigned((s * reciprocal) >> norm_shift, 16) for s, (_, reciprocal) in zip(sums, table)]


# ---------------------------------------------------------------------------
# Classifier
# ---------------------------------------------------------------------------

@dataclass
class Run:
    start: int = 0
    width: int = 0
    sum: int = 0
    moment: int = 0
    peak: int = 0


@dataclass
class Classification:
    found: bool
    best: Run
    runs: list


def accept_run(run, best_sum, cloud_level, min_width, ht_level, eco):
    if eco:
        narrow_ok = run.width >= min_width or (run.peak >> 8) < ht_level
    else:
        narrow_ok = run.width >= min_width
    return narrow_ok and run.peak <= cloud_level and run.sum > best_sum


def classify_spectrum(z, threshold, cloud_level, min_width, ht_level=0, eco=False):
    runs = []
    current = None
    for n, value in enumerate(z):
        if value >= threshold:
            if current is None:
                current = Run(start=n)
            current.width += 1
            current.sum += value
            current.moment += n * value
            current.peak = max(current.peak, value)
        elif current is not None:
            runs.append(current)
            current = None
    if current is not None:
        runs.append(current)

    best = Run()
    for run in runs:
        if accept_run(run, best.sum, cloud_level, min_width, ht_level, eco):
            best = run
    return Classification(found=best.sum != 0, best=best, runs=runs)


def centroid_velocity(classification, vel_scale, n_points=FFT_POINTS):
    if not classification.found:
        return 0, 0
    best = classification.best
    centroid = trunc_div(best.moment << 7, best.sum)
    offset = centroid - ((n_points // 2) << 7)
    velocity = sat_signed((offset * vel_scale) >> 15, 16)
    return centroid, velocity


# ---------------------------------------------------------------------------
# Azimuth CORDIC
# ---------------------------------------------------------------------------

CORDIC_STEPS = 14
CORDIC_GAIN_START = 9949
CORDIC_ATAN = [round_half_away(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi)) for i in range(CORDIC_STEPS)]


def cordic(azimuth):
    """(cos, sin) of a 12-bit azimuth in Q1.14."""
    quadrant = (azimuth >> 10) & 3
    z = (azimuth & 0x3FF) << 4
    x = CORDIC_GAIN_START
    y = 0
    for i in range(CORDIC_STEPS):
        direction = 1 if z >= 0 else -1
        x, y = x - direction * (y >> i), y + direction * (x >> i)
        z = z - direction * CORDIC_ATAN[i]
    return [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]


# ---------------------------------------------------------------------------
# Wind fit
# ---------------------------------------------------------------------------

@dataclass
class RevolutionSums:
    n: int = 0
    sc: int = 0
    ss: int = 0
    scc: int = 0
    sss: int = 0
    scs: int = 0
    sv: int = 0
    svc: int = 0
    svs: int = 0

    def add(self, c, s, v):
        self.n += 1
        self.sc += c
        self.ss += s
        self.scc += (c * c) >> 14
        self.sss += (s * s) >> 14
        self.scs += (c * s) >> 14
        self.sv += v
        self.svc += (v * c) >> 14
        self.svs += (v * s) >> 14


@dataclass
class Wind:
    fit: bool
    n: int
    u: int = 0
    v: int = 0
    w: int = 0


def solve(sums, gain_h, gain_v):
    n = sums.n
    mc = trunc_div(sums.sc, n)
    ms = trunc_div(sums.ss, n)
    mcc = trunc_div(sums.scc, n)
    mss = trunc_div(sums.sss, n)
    mcs = trunc_div(sums.scs, n)
    mv = trunc_div(sums.sv, n)
    mvc = trunc_div(sums.svc, n)
    mvs = trunc_div(sums.svs, n)

    # Centred normal equations
    vcc = mcc - ((mc * mc) >> 14)
    vss = mss - ((ms * ms) >> 14)
    vcs = mcs - ((mc * ms) >> 14)
    wc = mvc - ((mv * mc) >> 14)
    ws = mvs - ((mv * ms) >> 14)
    determinant = vcc * vss - vcs * vcs
    if determinant < 65536:
        return Wind(fit=False, n=n)

    # Cramer's rule
    bq = sat_signed(trunc_div((wc * vss - ws * vcs) << 14, determinant), 24)
    cq = sat_signed(trunc_div((ws * vcc - wc * vcs) << 14, determinant), 24)
    aq = sat_signed(mv - ((bq * mc + cq * ms) >> 14), 24)

    u = sat_signed((cq * gain_h) >> 12, 16)
    v = sat_signed((bq * gain_h) >> 12, 16)
    w = sat_signed((aq * gain_v) >> 12, 16)
    return Wind(fit=True, n=n, u=u, v=v, w=w)


# ---------------------------------------------------------------------------
# Background fold and reciprocal refresh
# ---------------------------------------------------------------------------

def reciprocal(background):
    if background == 0:
        return 65535
    return min(65535, (1 << 24) // background)


def refresh_background(sums, table, bg_shift, bg_alpha):
    refreshed = []
    for s, (background, _) in zip(sums, table):
        target = sat_unsigned(s >> bg_shift, 32)
        folded = sat_unsigned(background - (background >> bg_alpha) + (target >> bg_alpha), 32)
        refreshed.append((folded, reciprocal(folded)))
    return refreshed


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

def los_record(flags, azimuth, frames, centroid, velocity):
    word = 0b01 << 62
    word |= flags["revolution_start"] << 61
    word |= flags["azimuth_reused"] << 60
    word |= flags["no_azimuth"] << 59
    word |= flags["missing"] << 58
    word |= flags["no_target"] << 57
    word |= (azimuth & 0xFFF) << 45
    word |= (frames & 0x3FFF) << 31
    word |= (centroid & 0x7FFF) << 16
    word |= velocity & 0xFFFF
    return word


def wind_record(wind):
    if not wind.fit:
        return (0b11 << 62) | ((wind.n & 0xFFF) << 48)
    word = 0b10 << 62
    word |= (wind.n & 0xFFF) << 48
    word |= (wind.u & 0xFFFF) << 32
    word |= (wind.v & 0xFFFF) << 16
    word |= wind.w & 0xFFFF
    return word


def decode_record(word):
    kind = word >> 62
    if kind == 0b01:
        return {
            "kind": "los",
            "revolution_start": (word >> 61) & 1,
            "azimuth_reused": (word >> 60) & 1,
            "no_azimuth": (word >> 59) & 1,
            "missing": (word >> 58) & 1,
            "no_target": (word >> 57) & 1,
            "azimuth": (word >> 45) & 0xFFF,
            "frames": (word >> 31) & 0x3FFF,
            "centroid": (word >> 16) & 0x7FFF,
            "velocity": to_signed(word, 16),
        }
    return {
        "kind": "wind" if kind == 0b10 else "no_fit",
        "n": (word >> 48) & 0xFFF,
        "u": to_signed(word >> 32, 16),
        "v": to_signed(word >> 16, 16),
        "w": to_signed(word, 16),
    }


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

REG_CTRL           = 0x004
REG_THRESHOLD      = 0x014
REG_CLOUD_LEVEL    = 0x018
REG_CLASSIFY       = 0x01C
REG_NORM_SHIFT     = 0x020
REG_VEL_SCALE      = 0x024
REG_GAIN           = 0x028
REG_BG_CONFIG      = 0x02C
REG_LOS_MAX_FRAMES = 0x030
WINDOW_BASE        = 0x400
BACKGROUND_BASE    = 0x800

# Taken by the normalizer at the first bin of each final frame
FINAL_FRAME_REGISTERS = (REG_THRESHOLD, REG_CLOUD_LEVEL, REG_CLASSIFY, REG_NORM_SHIFT)


@dataclass
class Config:
    n_points: int = FFT_POINTS
    eco: bool = False
    run: int = 0
    bg_mode: int = 0
    threshold: int = 0
    cloud_level: int = 0
    min_width: int = 0
    ht_level: int = 0
    norm_shift: int = 0
    vel_scale: int = 0
    gain_h: int = 0x1000
    gain_v: int = 0x1000
    bg_shift: int = 0
    bg_alpha: int = 0
    los_max_frames: int = 0
    window: list = field(default_factory=list)
    background: list = field(default_factory=list)
    bg_mode_changes: list = field(default_factory=list)
    timed: list = field(default_factory=list)
    held_reciprocal: int = 0

    def write(self, address, data):
        if address == REG_CTRL:
            self.run = data & 1
            self.bg_mode = (data >> 1) & 1
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == REG_CLOUD_LEVEL:
            self.cloud_level = data & 0xFFFF
        elif address == REG_CLASSIFY:
            self.min_width = data & 0xFF
            if self.eco:
                self.ht_level = (data >> 8) & 0xFF
        elif address == REG_NORM_SHIFT:
            self.norm_shift = data & 0x3F
        elif address == REG_VEL_SCALE:
            self.vel_scale = data & 0xFFFF
        elif address == REG_GAIN:
            self.gain_h = data & 0xFFFF
            self.gain_v = (data >> 16) & 0xFFFF
        elif address == REG_BG_CONFIG:
            self.bg_shift = data & 0x3F
            self.bg_alpha = (data >> 8) & 0xF
        elif address == REG_LOS_MAX_FRAMES:
            self.los_max_frames = data & 0x3FFF
        elif WINDOW_BASE <= address < BACKGROUND_BASE:
            entry = (address - WINDOW_BASE) >> 2
            if entry < self.n_points:
                self.window[entry] = data & 0xFFFF
        elif BACKGROUND_BASE <= address < 0x1000:
            entry = (address - BACKGROUND_BASE) >> 3
            if entry < self.n_points:
                if address & 4:
                    self.held_reciprocal = data & 0xFFFF
                else:
                    self.background[entry] = (data & 0xFFFFFFFF, self.held_reciprocal)

    def read(self, address):
        """Configuration register as read back over the bus."""
        values = {
            REG_CTRL:           (self.bg_mode << 1) | self.run,
            REG_THRESHOLD:      self.threshold,
            REG_CLOUD_LEVEL:    self.cloud_level,
            REG_CLASSIFY:       (self.ht_level << 8) | self.min_width,
            REG_NORM_SHIFT:     self.norm_shift,
            REG_VEL_SCALE:      self.vel_scale,
            REG_GAIN:           (self.gain_v << 16) | self.gain_h,
            REG_BG_CONFIG:      (self.bg_alpha << 8) | self.bg_shift,
            REG_LOS_MAX_FRAMES: self.los_max_frames,
        }
        if address not in values:
            raise ModelError(f"register 0x{address:03x} is not a configuration register")
        return values[address]

    def final_frame_settings(self, take):
        """Settings of a final frame whose first bin reaches the accumulator
        at stream cycle take. A timed write applies once its word has surely
        arrived, and a frame taken inside its window has no single answer."""
        settings = copy.copy(self)
        settings.timed = []
        for cycle, address, data in self.timed:
            if take >= cycle + CONFIG_DELAY_MAX:
                settings.write(address, data)
            elif take >= cycle - CONFIG_TAKE_GUARD:
                raise ModelError(f"write at stream cycle {cycle} meets the final frame taken at {take}")
        return settings

    @classmethod
    def from_writes(cls, writes, n_points=FFT_POINTS, eco=False, timed=()):
        """Writes up to the first CTRL write with run set come before the stream.
        Later CTRL writes take effect inside the first LOS. Timed writes are
        (stream cycle, address, data), started at that cycle of the stream."""
        config = cls(n_points=n_points, eco=eco)
        config.window = [None] * n_points
        config.background = [None] * n_points
        started = False
        for address, data in writes:
            if not started:
                config.write(address, data)
                started = config.run == 1
            elif address == REG_CTRL and data & 1:
                config.bg_mode_changes.append((data >> 1) & 1)
            else:
                raise ModelError(f"register 0x{address:03x} written after the start")
        if not started:
            raise ModelError("run is never set")
        if None in config.window or None in config.background:
            raise ModelError("table entries left unwritten")
        for cycle, address, data in sorted(timed):
            if address not in FINAL_FRAME_REGISTERS:
                raise ModelError(f"timed write to register 0x{address:03x}, which is not taken at a final frame")
            config.timed.append((cycle, address, data))
        return config


# ---------------------------------------------------------------------------
# Stimulus words
# ---------------------------------------------------------------------------

@dataclass
class Sample:
    mark_valid: int = 0
    mark_revolution: int = 0
    mark_azimuth: int = 0
    adc_valid: int = 1
    adc_i: int = 0
    adc_q: int = 0


def pack_sample(sample):
    word = (sample.mark_valid & 1) << 38
    word |= (sample.mark_revolution & 1) << 37
    word |= (sample.mark_azimuth & 0xFFF) << 25
    word |= (sample.adc_valid & 1) << 24
    word |= (sample.adc_i & 0xFFF) << 12
    word |= sample.adc_q & 0xFFF
    return word


def unpack_sample(word):
    return Sample(mark_valid=(word >> 38) & 1,
                  mark_revolution=(word >> 37) & 1,
                  mark_azimuth=(word >> 25) & 0xFFF,
                  adc_valid=(word >> 24) & 1,
                  adc_i=to_signed(word >> 12, 12),
                  adc_q=to_signed(word, 12))


# ---------------------------------------------------------------------------
# Frame control and LOS rules
# ---------------------------------------------------------------------------

@dataclass
class Descriptor:
    los_first: int = 0
    los_final: int = 0
    bg_mode: int = 0
    missing: int = 0
    no_azimuth: int = 0
    azimuth_reused: int = 0
    revolution_start: int = 0
    revolution_end: int = 0
    azimuth: int = 0
    frames: int = 0


@dataclass
class Frame:
    index: int
    samples: list
    descriptor: Descriptor


def frame_control(samples, config):
    n_points = config.n_points
    limit = config.los_max_frames or LOS_FRAME_LIMIT
    frames = []
    mark_errors = 0

    azimuth = 0
    no_azimuth = 1
    azimuth_reused = 0
    revolution_start = 1
    count = 0
    missing = 0
    bg_mode = 0
    los_index = 0

    for index in range(len(samples) // n_points):
        cycles = samples[index * n_points:(index + 1) * n_points]
        first = count == 0
        if first:
            missing = 0
            changes = config.bg_mode_changes
            bg_mode = changes[-1] if los_index > 0 and changes else config.bg_mode
        count += 1
        missing |= int(any(not sample.adc_valid for sample in cycles))

        marks = [sample for sample in cycles if sample.mark_valid]
        mark_errors += max(0, len(marks) - 1)
        mark = marks[-1] if marks else None
        final = mark is not None or count >= limit

        descriptor = Descriptor(los_first=int(first), los_final=int(final), bg_mode=bg_mode,
                                missing=missing, no_azimuth=no_azimuth, azimuth_reused=azimuth_reused,
                                revolution_start=revolution_start,
                                revolution_end=int(mark is not None and mark.mark_revolution),
                                azimuth=azimuth, frames=count % LOS_FRAME_LIMIT)
        frames.append(Frame(index=index,
                            samples=[(s.adc_valid, s.adc_i, s.adc_q) for s in cycles],
                            descriptor=descriptor))

        if not final:
            continue
        count = 0
        los_index += 1
        if mark is not None:
            azimuth = mark.mark_azimuth
            no_azimuth = 0
            azimuth_reused = 0
            revolution_start = mark.mark_revolution
        else:
            # A LOS that follows a limit LOS without azimuth has none either.
            azimuth_reused = 1
            revolution_start = 0

    return frames, mark_errors


# ---------------------------------------------------------------------------
# Whole sample side
# ---------------------------------------------------------------------------

@dataclass
class Record:
    cycle: int
    word: int
    kind: str
    detail: dict = field(default_factory=dict)


@dataclass
class Result:
    records: list
    background: list
    mark_errors: int = 0
    dropped_frames: int = 0
    bg_done: int = 0
    frames: int = 0
    spectrum_max: int = 0
    los: list = field(default_factory=list)
    refreshes: list = field(default_factory=list)


def run(config, stim_words, timing=None):
    n_points = config.n_points
    timing = timing or Timing()
    timing.check(n_points)

    samples = [unpack_sample(word) for word in stim_words]
    if len(samples) % n_points:
        raise ModelError("stimulus is not a whole number of frames")
    if not samples or not samples[0].adc_valid:
        raise ModelError("stream cycle 0 must carry adc_valid")
    frames, mark_errors = frame_control(samples, config)

    table = list(config.background)
    sums = [0] * n_points
    revolution = RevolutionSums()
    los_records = []
    wind_jobs = []
    los_log = []
    refreshes = []
    dropped = 0
    skipping = False
    los_bg = False
    busy_rise = busy_fall = refresh_start = -1
    shared_free = 0

    for frame in frames:
        descriptor = frame.descriptor
        first_bin = frame.index * n_points + timing.acc

        # LOS entry at the accumulator
        if descriptor.los_first:
            skipping = busy_rise <= first_bin < busy_fall
            los_bg = bool(descriptor.bg_mode)
        if skipping:
            dropped += 1
            continue

        powers = spectrum_power(frame.samples, config.window, n_points)
        sums = accumulate(sums, powers, descriptor.los_first)
        if not descriptor.los_final:
            continue

        # Background fold and reciprocal refresh
        if los_bg:
            last_bin = first_bin + n_points - 1
            refresh_start = max(last_bin + timing.refresh_start_delay, shared_free)
            busy_rise = last_bin + 1
            busy_fall = refresh_start + n_points * timing.refresh_bin_cycles
            shared_free = busy_fall
            table = refresh_background(sums, table, config.bg_shift, config.bg_alpha)
            refreshes.append({"frame": frame.index, "start": refresh_start, "busy": (busy_rise, busy_fall)})
            continue

        # Classification and LOS velocity
        settings = config.final_frame_settings(first_bin)
        z = normalize(sums, table, settings.norm_shift)
        classification = classify_spectrum(z, settings.threshold, settings.cloud_level, settings.min_width,
                                           settings.ht_level, settings.eco)
        centroid, velocity = centroid_velocity(classification, config.vel_scale, n_points)
        flags = {
            "revolution_start": descriptor.revolution_start,
            "azimuth_reused": descriptor.azimuth_reused,
            "no_azimuth": descriptor.no_azimuth,
            "missing": descriptor.missing,
            "no_target": int(not classification.found),
        }
        cycle = frame.index * n_points + n_points - 1 + timing.los
        word = los_record(flags, descriptor.azimuth, descriptor.frames, centroid, velocity)
        los_records.append(Record(cycle, word, "los", decode_record(word)))
        los_log.append({"frame": frame.index, "cycle": cycle, "descriptor": descriptor,
                        "classification": classification, "centroid": centroid, "velocity": velocity})

        # Revolution sums
        if classification.found and not descriptor.no_azimuth and revolution.n < REVOLUTION_MAX_LOS:
            c, s = cordic(descriptor.azimuth)
            revolution.add(c, s, velocity)
        if not descriptor.revolution_end:
            continue
        if revolution.n < 3:
            wind_jobs.append({"ready": cycle + 1, "fixed": False, "wind": Wind(fit=False, n=revolution.n)})
        else:
            if refresh_start <= cycle < busy_fall:
                raise ModelError("solve requested while the refresh holds the divider")
            wind = solve(revolution, config.gain_h, config.gain_v)
            wind_jobs.append({"ready": cycle + timing.solve, "fixed": True, "wind": wind})
            shared_free = max(shared_free, cycle + timing.solve)
        revolution = RevolutionSums()

    records = list(los_records) + schedule_wind(wind_jobs, {r.cycle for r in los_records})
    records.sort(key=lambda record: record.cycle)
    # Spectra reach the accumulator back to back, dropped ones included
    spectrum_max = n_points if len(frames) > 1 else 0
    return Result(records=records, background=table, mark_errors=mark_errors, dropped_frames=dropped,
                  bg_done=len(refreshes), frames=len(frames), spectrum_max=spectrum_max,
                  los=los_log, refreshes=refreshes)


def schedule_wind(jobs, los_cycles):
    """LOS records go first. Wind records leave in order, one a cycle, and a
    solve's record at exactly its fixed cycle."""
    records = []
    previous = -1
    for job in jobs:
        cycle = max(job["ready"], previous + 1)
        while cycle in los_cycles:
            cycle += 1
        if job["fixed"] and cycle != job["ready"]:
            raise ModelError(f"wind record due at {job['ready']} cannot leave before {cycle}")
        waiting = [r for r in records if r.kind == "no_fit" and r.cycle > job["ready"]]
        if not job["fixed"] and len(waiting) >= NO_FIT_QUEUE_DEPTH:
            raise ModelError("no-fit queue overflows")
        word = wind_record(job["wind"])
        records.append(Record(cycle, word, "wind" if job["wind"].fit else "no_fit", decode_record(word)))
        previous = cycle
    return records
