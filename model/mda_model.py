import math
import re
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "mda_pkg.sv"

LANES = 4
BANKS = 8
UPDATE_READ_EDGE = 3
UPDATE_WRITE_EDGE = 6
FIXED_ANGLE_TABLE = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
                     326, 163, 81, 41, 20, 10, 5, 3, 1]

# STATUS error bits
FRAME_ERR = 8                            # plus the lane number
ALIGN_ERR = 12
BANK_ERR = 13


# PACKAGE PARAMETER

def read_rot_iterations(text=None):
    if text is None:
        text = PACKAGE.read_text()
    match = re.search(r"^\s*localparam\s+int\s+ROT_ITERATIONS\s*=\s*(\d+)\s*;", text, re.M)
    if match is None:
        raise ValueError("ROT_ITERATIONS not found in the package")
    iterations = int(match.group(1))
    if not 12 <= iterations <= 18:
        raise ValueError(f"ROT_ITERATIONS = {iterations} is outside 12 to 18")
    return iterations


ROT_ITERATIONS = read_rot_iterations()


# WIDTHS AND SATURATION

def sat16(value):
    return max(-32767, min(32767, value))


def fits(value, bits, signed=True):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


def require(value, bits, what, signed=True):
    if not fits(value, bits, signed):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")
    return value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_bin(data):
    real = data & 0xFFFF
    imag = (data >> 16) & 0xFFFF
    return wrap(real, 16), wrap(imag, 16)


def pack_bin(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# ANGLE GENERATOR

def bin_angle(phase, slope, k):
    return (phase + k * slope) % 65536


# ROTATOR

@lru_cache(maxsize=None)
def cordic_angles(iterations):
    return tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(iterations))


@lru_cache(maxsize=None)
def cordic_gain(iterations):
    product = 1.0
    for i in range(iterations):
        product /= math.sqrt(1 + 2.0 ** (-2 * i))
    return round(2 ** 16 * product)


def rotate(x, y, angle, iterations=ROT_ITERATIONS):
    quadrant = ((angle + 8192) % 65536) >> 14
    residual = ((angle + 8192) % 16384) - 8192
    x0, y0 = [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]

    big_x, big_y, big_z = x0 * 16, y0 * 16, residual * 16
    for i, step in enumerate(cordic_angles(iterations)):
        if big_z >= 0:
            big_x, big_y, big_z = big_x - (big_y >> i), big_y + (big_x >> i), big_z - step
        else:
            big_x, big_y, big_z = big_x + (big_y >> i), big_y - (big_x >> i), big_z + step
        require(big_x, 22, "rotator X")
        require(big_y, 22, "rotator Y")

    gain = cordic_gain(iterations)
    return sat16((big_x * gain + 2 ** 19) >> 20), sat16((big_y * gain + 2 ** 19) >> 20)


# PERIOD ACCUMULATOR

def accumulate(word, value, period):
    if period == 0:
        return value
    real = require(word[0] + value[0], 24, "accumulator real")
    imag = require(word[1] + value[1], 24, "accumulator imaginary")
    return real, imag


# RECORD END

def record_end(total, shift):
    def scale(part):
        if shift == 0:
            return sat16(part)
        return sat16((part + (1 << (shift - 1))) >> shift)
    return scale(total[0]), scale(total[1])


# CROSS AND AUTO PRODUCTS

def scale8(value):
    return (value + 128) >> 8


def products(own, reference):
    a, b = own
    c, d = reference
    cross_real = require(scale8(a * c + b * d), 24, "cross product real")
    cross_imag = require(scale8(b * c - a * d), 24, "cross product imaginary")
    auto = require(scale8(a * a + b * b), 24, "auto product", signed=False)
    return (cross_real, cross_imag), auto


# AUTOSPECTRUM AND BANKS

def add_autospectrum(word, auto, first):
    total = auto if first else word + auto
    return require(total, 32, "autospectrum", signed=False)


def add_bank(word, update, first):
    if first:
        return update
    real = require(word[0] + update[0], 32, "bank real")
    imag = require(word[1] + update[1], 32, "bank imaginary")
    return real, imag


def bank_address(lane, k):
    return (k + 2 * lane) % BANKS, (lane << 6) | (k >> 3)


# SETTINGS

@dataclass
class Settings:
    bins: int
    periods: int
    records: int
    shift: int = 0
    reference: int = 0
    phase: list = field(default_factory=lambda: [0] * LANES)
    slope: list = field(default_factory=lambda: [0] * LANES)
    floor: int = 0
    band: tuple = (0, 511)
    notches: list = field(default_factory=lambda: [(0, 0, False)] * 4)

    def legal(self):
        return (self.bins % 2 == 0 and 8 <= self.bins <= 512 and 1 <= self.periods <= 256
                and 1 <= self.records <= 256 and 0 <= self.shift <= 15)


# FRAMING

@dataclass
class LaneTrace:
    bins: list = field(default_factory=list)        # (cycle, record, period, k, x, y)
    period_strobes: list = field(default_factory=list)
    frame_error: int = None
    last_cycle: int = None                          # last bin of the measurement


def frame_lane(stream, settings, stop=None):
    """Stream entries are (tvalid, tlast, tdata), one a cycle."""
    trace = LaneTrace()
    armed = True
    k = period = record = 0
    for cycle, (valid, last, data) in enumerate(stream):
        if stop is not None and cycle >= stop:
            break

        if armed:
            if valid and last:
                armed = False
            continue

        if not valid:
            if k != 0:
                trace.frame_error = cycle
                break
            continue
        if bool(last) != (k == settings.bins - 1):
            trace.frame_error = cycle
            break

        x, y = split_bin(data)
        trace.bins.append((cycle, record, period, k, x, y))
        if k == 0:
            trace.period_strobes.append(cycle)

        k += 1
        if k == settings.bins:
            k = 0
            period += 1
            if period == settings.periods:
                period = 0
                record += 1
                if record == settings.records:
                    trace.last_cycle = cycle
                    break
    return trace


# LANE DATAPATH

def lane_record_ends(trace, settings, lane):
    """Record-end values as (cycle, record, k, value); the cycle is that of the bin that carried the read."""
    words = [(0, 0)] * settings.bins
    ends = []
    for cycle, record, period, k, x, y in trace.bins:
        angle = bin_angle(settings.phase[lane], settings.slope[lane], k)
        rotated = rotate(x, y, angle)
        if period == 0 and record > 0:
            ends.append((cycle, record - 1, k, record_end(words[k], settings.shift)))
        words[k] = accumulate(words[k], rotated, period)

    if trace.last_cycle is not None:
        for k in range(settings.bins):
            ends.append((trace.last_cycle + 1 + k, settings.records - 1, k,
                         record_end(words[k], settings.shift)))
    return ends


# UPDATE SLOT

def slot_cycle(cycle, k, depth, parity_phase):
    """Port-register cycle of the update for bin k, from the cycle of its bin.

    ctl_parity is (cycle + parity_phase) mod 2. The holding register adds the
    one cycle that makes the update's parity match bit 0 of k.
    """
    natural = cycle + depth
    return natural + ((k - natural - parity_phase) % 2)


# TOP CHECKS

def top_checks(traces, updates, settings):
    """Error events as (cycle, status bit); updates are (port cycle, lane, k)."""
    events = []
    for lane, trace in enumerate(traces):
        if trace.frame_error is not None:
            events.append((trace.frame_error, FRAME_ERR + lane))

    strobes = {}
    for lane, trace in enumerate(traces):
        for cycle in trace.period_strobes:
            strobes.setdefault(cycle, set()).add(lane)
    for cycle, lanes in strobes.items():
        if len(lanes) != LANES:
            events.append((cycle, ALIGN_ERR))

    leaving = {}
    for cycle, lane, k in updates:
        leaving.setdefault(cycle, {})
        if lane in leaving[cycle]:
            raise AssertionError(f"lane {lane} sends two updates in cycle {cycle}")
        leaving[cycle][lane] = k
    for cycle, by_lane in leaving.items():
        if len(by_lane) != LANES or len(set(by_lane.values())) != 1:
            events.append((cycle, ALIGN_ERR))

    requests = {}
    for cycle, lane, k in updates:
        bank = bank_address(lane, k)[0]
        for edge in (UPDATE_READ_EDGE, UPDATE_WRITE_EDGE):
            key = (cycle + edge, bank)
            requests[key] = requests.get(key, 0) + 1
    for (cycle, bank), count in requests.items():
        if count > 1:
            events.append((cycle, BANK_ERR))
    return sorted(events)


# MEASUREMENT

@dataclass
class Outcome:
    status: str                                     # DONE, ERROR or INCOMPLETE
    errors: set
    first_errors: set
    bank: dict
    autospectrum: dict
    updates: list                                   # (port cycle, lane, k, first, update)
    traces: list


def run_measurement(settings, streams, depth=10, abort_latency=3, parity_phase=0, memory=None):
    """Streams is one list of (tvalid, tlast, tdata) a lane, memory the bank and
    autospectrum contents left from before, as a pair of dictionaries.

    depth is the cycles from a bin's framing to its update at the port register
    (before the slot delay), abort_latency the cycles from the first error to the
    last bin taken. Neither is fixed by the specification, so error expectations
    are taken over several values.
    """
    stop = None
    while True:
        traces = [frame_lane(stream, settings, stop) for stream in streams]
        ends = [lane_record_ends(trace, settings, lane) for lane, trace in enumerate(traces)]

        reference = {(record, k): value for _, record, k, value in ends[settings.reference]}
        updates = []
        for lane in range(LANES):
            for cycle, record, k, value in ends[lane]:
                # A lane that stopped on an error leaves its partners without a reference value.
                cross, auto = products(value, reference.get((record, k), (0, 0)))
                port = slot_cycle(cycle, k, depth, parity_phase)
                updates.append((port, lane, k, record == 0, cross, auto))

        events = top_checks(traces, [(u[0], u[1], u[2]) for u in updates], settings)
        if not events:
            break
        first = events[0][0]
        new_stop = first + abort_latency
        if stop == new_stop:
            break
        stop = new_stop

    bank, autospectrum = (dict(memory[0]), dict(memory[1])) if memory else ({}, {})
    for port, lane, k, first, cross, auto in sorted(updates, key=lambda u: u[0]):
        bank[(lane, k)] = add_bank(bank.get((lane, k), (0, 0)), cross, first)
        autospectrum[(lane, k)] = add_autospectrum(autospectrum.get((lane, k), 0), auto, first)

    errors = {bit for _, bit in events}
    first_errors = {bit for cycle, bit in events if cycle == events[0][0]} if events else set()
    if errors:
        status = "ERROR"
    elif all(trace.last_cycle is not None for trace in traces):
        status = "DONE"
    else:
        status = "INCOMPLETE"
    return Outcome(status, errors, first_errors, bank, autospectrum,
                   [(u[0], u[1], u[2], u[3], u[4]) for u in updates], traces)


def expected_errors(settings, streams):
    """Error bits that every plausible pipeline must raise, and those it may raise."""
    required = None
    possible = set()
    for depth in (4, 7, 10):
        for abort_latency in (1, 3, 8):
            for parity_phase in (0, 1):
                outcome = run_measurement(settings, streams, depth, abort_latency, parity_phase)
                required = outcome.first_errors if required is None else required & outcome.first_errors
                possible |= outcome.errors
    return required, possible


# RESULT UNIT

def bin_class(settings, k):
    if not settings.band[0] <= k <= settings.band[1]:
        return "out"
    for first, last, enabled in settings.notches:
        if enabled and first <= k <= last:
            return "notch"
    return "inband"


def bin_gain(part, s_xx):
    quotient = min(abs(part) * 65536 // s_xx, 2 ** 31 - 1)
    return -quotient if part < 0 else quotient


@dataclass
class LaneResult:
    res_sum: int = 0
    coh_sum: int = 0
    notch_sum: int = 0
    inband_sum: int = 0
    floor_count: int = 0
    clamp_count: int = 0


def result_pass(settings, bank, autospectrum):
    gains = {}
    results = []
    for lane in range(LANES):
        result = LaneResult()
        for k in range(settings.bins):
            s_real, s_imag = bank[(lane, k)]
            s_yy = autospectrum[(lane, k)]
            s_xx = autospectrum[(settings.reference, k)]

            if s_xx == 0 or s_xx < settings.floor:
                gain = (0, 0)
                coherent = 0
                residual = s_yy
                result.floor_count += 1
            else:
                gain = (bin_gain(s_real, s_xx), bin_gain(s_imag, s_xx))
                coherent = (gain[0] * s_real + gain[1] * s_imag) >> 16
                residual = s_yy - coherent
                if residual < 0:
                    residual = 0
                    result.clamp_count += 1
            gains[(lane, k)] = gain

            kind = bin_class(settings, k)
            if kind == "inband":
                result.res_sum = wrap(result.res_sum + residual, 48)
                result.coh_sum = wrap(result.coh_sum + coherent, 48)
                result.inband_sum = wrap(result.inband_sum + s_yy, 48)
            elif kind == "notch":
                result.notch_sum = wrap(result.notch_sum + s_yy, 48)
        results.append(result)
    return gains, results
