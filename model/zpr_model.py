# Tremolite-ZPR reference model

import itertools
from dataclasses import dataclass, field

# sizes
CHANNELS = 8
GROUPS = 8
BINS = 12
LANES = 6
SAMPLES = 1024
PIXEL_SAMPLES = 2 * SAMPLES
PIXEL_GAP = 16
PEAKS = 4
PIXEL_W = 8

# arithmetic widths
SAMPLE_W = 16
COEF_W = 18
STATE_W = 36
REDUCED_W = 24
POWER_W = 48
POS_W = 18
MAG_W = 16
DOPPLER_W = 17
RECORD_MAG_W = 12

# coefficient generator
PHASES = 12288
QUADRANT = 3072
ANGLE_STEP = 137258
CORDIC_GAIN = 159188
ATAN_TABLE = (
    210828714, 124459457, 65760959, 33381290, 16755422, 8385879,
    4193963, 2097109, 1048571, 524287, 262144, 131072, 65536, 32768,
    16384, 8192, 4096, 2048, 1024, 512,
)

# pairing
MISS_COST = 1 << 19
KIND_PAIR = 0
KIND_UP = 1
KIND_DOWN = 2

# configuration reset values
STATE_SHIFT_RESET = 12
COST_SHIFT_RESET = 2


def wrap(value, width):
    """Two's complement value of the low `width` bits."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def field_bits(value, width):
    return value & ((1 << width) - 1)


# coefficient

def phase_index(coarse_bin, j):
    return (12 * coarse_bin + 2 * j - 11) % PHASES


def cordic_coefficient(k):
    quadrant = k // QUADRANT
    remainder = k % QUADRANT

    # rotate the corrected unit vector by the remainder angle
    z = remainder * ANGLE_STEP
    x = CORDIC_GAIN
    y = 0
    for i, angle in enumerate(ATAN_TABLE):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * angle

    # fold the quadrant back in
    v = (x, -y, -x, y)[quadrant]
    return saturate(v >> 1, COEF_W)


def coefficient(coarse_bin, j):
    return cordic_coefficient(phase_index(coarse_bin, j))


# recursion and power

def goertzel(samples, c):
    s1 = 0
    s2 = 0
    for x in samples:
        s1, s2 = wrap(x + ((c * s1) >> 16) - s2, STATE_W), s1
    return s1, s2


def power(s1, s2, c, state_shift):
    a = saturate(s1 >> state_shift, REDUCED_W)
    e = saturate(s2 >> state_shift, REDUCED_W)
    p = a * a + e * e - ((c * a) >> 16) * e
    return max(0, min((1 << POWER_W) - 1, p))


# peak, interpolation and magnitude

def interpolate(powers):
    best = 0
    for j in range(1, len(powers)):
        if powers[j] > powers[best]:
            best = j
    if best == 0 or best == len(powers) - 1:
        return best, 0
    curvature = 2 * powers[best] - powers[best - 1] - powers[best + 1]
    if curvature == 0:
        return best, 0
    slope = powers[best + 1] - powers[best - 1]
    step = min(8, (8 * abs(slope) + curvature // 2) // curvature)
    if slope < 0:
        step = -step
    return best, step


def log_magnitude(p):
    if p <= 0:
        return 0
    m = p.bit_length() - 1
    f = ((p - (1 << m)) << 10) >> m
    return 1024 * m + f


@dataclass
class ChirpResult:
    coarse_bin: int
    pos: int
    mag: int
    peak_bin: int = 0
    step: int = 0
    powers: list = field(default_factory=list)


def refine(samples, coarse_bin, state_shift=STATE_SHIFT_RESET):
    """Twelve-bin refinement of one chirp (1,024 samples)."""
    powers = []
    for j in range(BINS):
        c = coefficient(coarse_bin, j)
        s1, s2 = goertzel(samples, c)
        powers.append(power(s1, s2, c, state_shift))
    best, step = interpolate(powers)
    pos = wrap(96 * coarse_bin + 16 * best - 88 + step, POS_W)
    mag = log_magnitude(powers[best])
    return ChirpResult(coarse_bin, pos, mag, best, step, powers)


# pairing

def pair_cost(up, down, cost_shift):
    return abs(up.pos - down.pos) + (abs(up.mag - down.mag) >> cost_shift)


def best_assignment(ups, downs, cost_shift=COST_SHIFT_RESET):
    """Assignment sigma of up positions to down positions, lowest total first."""
    best = None
    best_total = None
    for sigma in itertools.permutations(range(PEAKS)):
        total = 0
        for i in range(PEAKS):
            up = ups[i] if i < len(ups) else None
            down = downs[sigma[i]] if sigma[i] < len(downs) else None
            if up is not None and down is not None:
                total += pair_cost(up, down, cost_shift)
            elif up is not None or down is not None:
                total += MISS_COST
        if best_total is None or total < best_total:
            best = sigma
            best_total = total
    return best


def pack_point(kind, mag, doppler, range_, down_index, up_index, pixel, channel):
    word = field_bits(mag, RECORD_MAG_W)
    word |= field_bits(doppler, DOPPLER_W) << 12
    word |= field_bits(range_, POS_W) << 29
    word |= field_bits(down_index, 2) << 47
    word |= field_bits(up_index, 2) << 49
    word |= field_bits(kind, 2) << 51
    word |= field_bits(pixel, PIXEL_W) << 53
    word |= field_bits(channel, 3) << 61
    return word


def unpack_point(word):
    return {
        "mag": word & 0xFFF,
        "doppler": wrap(word >> 12, DOPPLER_W),
        "range": wrap(word >> 29, POS_W),
        "down_index": (word >> 47) & 3,
        "up_index": (word >> 49) & 3,
        "kind": (word >> 51) & 3,
        "pixel": (word >> 53) & 0xFF,
        "channel": (word >> 61) & 7,
    }


def pixel_records(channel, pixel, ups, downs, cost_shift=COST_SHIFT_RESET):
    """Point records of one pixel, in the order in which they leave."""
    sigma = best_assignment(ups, downs, cost_shift)
    records = []

    # pairs and up-only peaks
    for i in range(PEAKS):
        if i >= len(ups):
            continue
        up = ups[i]
        if sigma[i] < len(downs):
            down = downs[sigma[i]]
            records.append(pack_point(
                KIND_PAIR, max(up.mag, down.mag) >> 4,
                (down.pos - up.pos) >> 1, (up.pos + down.pos) >> 1,
                sigma[i], i, pixel, channel))
        else:
            records.append(pack_point(
                KIND_UP, up.mag >> 4, 0, up.pos, 0, i, pixel, channel))

    # down peaks left without a partner
    for j in range(PEAKS):
        if j >= len(downs):
            continue
        partner = sigma.index(j)
        if partner >= len(ups):
            records.append(pack_point(
                KIND_DOWN, downs[j].mag >> 4, 0, downs[j].pos, j, 0,
                pixel, channel))
    return records


# pairing unit schedule, in clk cycles

EMIT_STEPS = 8
START_DELAY = 2
LOAD_CYCLES = 1
COST_CYCLES = 19
SEARCH_CYCLES = 28


def emit_step(word):
    """Emit step that sends a record: i for up position i, 4 + j for down peak j."""
    fields = unpack_point(word)
    if fields["kind"] == KIND_DOWN:
        return PEAKS + fields["down_index"]
    return fields["up_index"]


def turnaround(last, first):
    """Cycles between the transfers of one pixel's last record and the next
    pixel's first record, when the next pixel had all its results before the
    first pixel's last emit step and pts_ready stays high."""
    steps_left = EMIT_STEPS - 1 - emit_step(last)
    first_emit = START_DELAY + 1 + LOAD_CYCLES + COST_CYCLES + SEARCH_CYCLES
    return steps_left + first_emit + emit_step(first)


# coarse-peak descriptors

def descriptor(channel, pixel, chirp=0, coarse_bin=0, peak=True, last=False,
               reserved=0):
    word = coarse_bin & 0x3FF
    word |= (chirp & 1) << 10
    word |= int(bool(peak)) << 11
    word |= int(bool(last)) << 12
    word |= (channel & 7) << 13
    word |= (pixel & 0xFF) << 16
    word |= (reserved & 0xFF) << 24
    return word


def decode_descriptor(word):
    return {
        "bin": word & 0x3FF,
        "chirp": (word >> 10) & 1,
        "peak": (word >> 11) & 1,
        "last": (word >> 12) & 1,
        "channel": (word >> 13) & 7,
        "pixel": (word >> 16) & 0xFF,
    }


# pixel framing

@dataclass
class FramedPixel:
    channel: int
    number: int
    start: int
    samples: list = field(default_factory=list)
    end: int = -1
    complete: bool = False


def frame_channel(channel, stream, run_from=0):
    """Pixels that the ingest finds on one channel.

    stream holds (cycle, sample, pixel number) for every cycle with valid
    high, in cycle order. Cycles before run_from are not seen, and the gap
    before a pixel start must lie wholly at or after run_from.
    """
    pixels = []
    current = None
    previous = run_from - 1
    for cycle, sample, number in stream:
        if cycle < run_from:
            continue
        gap = cycle - previous - 1
        previous = cycle
        if gap >= PIXEL_GAP:
            current = FramedPixel(channel, number & 0xFF, cycle)
            pixels.append(current)
        if current is None or current.complete:
            continue
        current.samples.append(sample)
        if len(current.samples) == PIXEL_SAMPLES:
            current.complete = True
            current.end = cycle
    return pixels


# ingest and dispatcher

@dataclass
class PixelState:
    channel: int
    number: int
    order: int
    buffer: int
    samples: list = None
    complete: bool = False
    closed: bool = False
    aborted: bool = False
    released: bool = False
    ups: list = field(default_factory=list)
    downs: list = field(default_factory=list)
    ready_index: int = -1

    @property
    def jobs(self):
        return max(len(self.ups), len(self.downs))

    @property
    def ready(self):
        return self.complete and self.closed and not self.aborted


class Dispatcher:
    """Ingest buffer ownership, descriptor matching and job forming."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.buffers = [[None, None] for _ in range(CHANNELS)]
        self.current = [None] * CHANNELS
        self.pixels = []
        self.order = 0
        self.ready_count = 0
        self.counters = {
            "PIXELS_DONE": 0,
            "PIXELS_DROPPED": 0,
            "DESC_DISCARDED": 0,
            "PEAKS_DISCARDED": 0,
        }

    # ingest side

    def pixel_start(self, channel, number, samples=None):
        previous = self.current[channel]
        if previous is not None and not previous.complete:
            self._abort(previous)
        self.current[channel] = None
        slots = self.buffers[channel]
        if None not in slots:
            self.counters["PIXELS_DROPPED"] += 1
            return None
        buffer = slots.index(None)
        pixel = PixelState(channel, number & 0xFF, self.order, buffer, samples)
        self.order += 1
        slots[buffer] = pixel
        self.current[channel] = pixel
        self.pixels.append(pixel)
        return pixel

    def pixel_complete(self, channel):
        pixel = self.current[channel]
        if pixel is None:
            return None
        pixel.complete = True
        self.counters["PIXELS_DONE"] += 1
        self.current[channel] = None
        self._mark_ready(pixel)
        return pixel

    def _abort(self, pixel):
        pixel.aborted = True
        pixel.ups = []
        pixel.downs = []
        self.counters["PIXELS_DROPPED"] += 1
        self._free(pixel)

    def _free(self, pixel):
        slots = self.buffers[pixel.channel]
        slots[slots.index(pixel)] = None
        pixel.released = True

    def _mark_ready(self, pixel):
        """Number pixels as they become ready, the order of their jobs and points."""
        if pixel.ready and pixel.ready_index < 0:
            pixel.ready_index = self.ready_count
            self.ready_count += 1
            if pixel.jobs == 0:
                self._free(pixel)

    # descriptor side

    def descriptor(self, word):
        fields = decode_descriptor(word)
        open_pixels = [p for p in self.buffers[fields["channel"]]
                       if p is not None and not p.closed
                       and p.number == fields["pixel"]]
        if not open_pixels or (not fields["peak"] and not fields["last"]):
            self.counters["DESC_DISCARDED"] += 1
            return "discarded"
        pixel = min(open_pixels, key=lambda p: p.order)
        outcome = "closed"
        if fields["peak"]:
            peaks = pixel.downs if fields["chirp"] else pixel.ups
            if len(peaks) < PEAKS:
                peaks.append(fields["bin"])
                outcome = "stored"
            else:
                self.counters["PEAKS_DISCARDED"] += 1
                outcome = "peak discarded"
        if fields["last"]:
            pixel.closed = True
            self._mark_ready(pixel)
        return outcome

    # release after the last read of every job

    def release(self, pixel):
        if pixel.ready and not pixel.released:
            self._free(pixel)

    def release_ready(self):
        for pixel in self.pixels:
            self.release(pixel)

    def ready_pixels(self):
        """Pixels with jobs, in the order in which their points leave."""
        ready = [p for p in self.pixels if p.ready and p.jobs > 0]
        return sorted(ready, key=lambda p: p.ready_index)


def job_list(pixel):
    """(index, up bin or None, down bin or None) for each job of a pixel."""
    jobs = []
    for i in range(pixel.jobs):
        up = pixel.ups[i] if i < len(pixel.ups) else None
        down = pixel.downs[i] if i < len(pixel.downs) else None
        jobs.append((i, up, down))
    return jobs


def pixel_results(pixel, state_shift=STATE_SHIFT_RESET,
                  cost_shift=COST_SHIFT_RESET):
    """Point records of a ready pixel from its stored samples and peaks."""
    up_samples = pixel.samples[:SAMPLES]
    down_samples = pixel.samples[SAMPLES:PIXEL_SAMPLES]
    ups = [refine(up_samples, b, state_shift) for b in pixel.ups]
    downs = [refine(down_samples, b, state_shift) for b in pixel.downs]
    return pixel_records(pixel.channel, pixel.number, ups, downs, cost_shift)


# Configuration lock, from release 1.4
REG_CTRL = 0x004
REG_CFG = 0x008
ID_VALUE = 0x5A500101
GATE_EN_BIT = 1
LOCKING_STATUS = 0xFFFF


def config_write_refused(address, data, gate_en, status):
    """Refuse a write to CFG, or to CTRL with a new gate_en, while STATUS bits 15 to 0 are set."""
    if status & LOCKING_STATUS == 0:
        return False
    if address == REG_CFG:
        return True
    return address == REG_CTRL and (data >> GATE_EN_BIT) & 1 != gate_en



# Counter carry and the cycle that decides an access
COUNTER_HALF = 1 << 16


def carry_cycles(steps):
    """Cycles in which a counter's carry moves up, from a cleared counter.

    steps[c] is the count added in cycle c. The low half takes it at the end
    of that cycle, and a carry out of the low half moves up in the next one.
    """
    low = 0
    cycles = []
    for cycle, step in enumerate(steps):
        low += step
        if low >= COUNTER_HALF:
            low -= COUNTER_HALF
            cycles.append(cycle + 1)
    return cycles


def access_cycle(seen, carries):
    """The cycle in which the registers take an access first seen in cycle seen."""
    cycle = seen
    while cycle in carries:
        cycle += 1
    return cycle


def config_write_decision(address, data, gate_en, status, seen, carries=()):
    """(cycle, refused) of a write, where status(cycle) is STATUS in that cycle."""
    cycle = access_cycle(seen, set(carries))
    return cycle, config_write_refused(address, data, gate_en, status(cycle))
