import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mda_model as model                            # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
PREROLL = 8                                          # idle cycles, then two bins ending with tlast


# REGISTER SETTINGS

def register_writes(settings):
    writes = [
        (0x0010, 0x7),
        (0x0020, settings.bins),
        (0x0024, settings.periods),
        (0x0028, settings.records),
        (0x002C, settings.shift),
        (0x0030, settings.reference),
    ]
    for lane in range(model.LANES):
        writes.append((0x0040 + 8 * lane, settings.phase[lane]))
        writes.append((0x0044 + 8 * lane, settings.slope[lane]))
    writes.append((0x0060, settings.floor))
    writes.append((0x0064, (settings.band[1] << 16) | settings.band[0]))
    for i, (first, last, enabled) in enumerate(settings.notches):
        writes.append((0x0070 + 4 * i, (int(enabled) << 31) | (last << 16) | first))
    return writes


# STREAM ASSEMBLY

def assemble(periods, gaps, lead=0, rng=None):
    """periods[lane] is a list of periods, each a list of (x, y); gaps[i] follows period i."""
    rng = rng or random.Random(1)
    streams = []
    for lane_periods in periods:
        stream = [(0, 0, 0)] * (PREROLL - 2)
        stream.append((1, 0, rng.getrandbits(32)))
        stream.append((1, 1, rng.getrandbits(32)))
        stream += [(0, 0, 0)] * lead
        for index, period in enumerate(lane_periods):
            for k, (x, y) in enumerate(period):
                stream.append((1, int(k == len(period) - 1), model.pack_bin(x, y)))
            if index < len(lane_periods) - 1:
                stream += [(0, 0, 0)] * gaps[index % len(gaps)]
        streams.append(stream)
    return streams


def constant_periods(values, count):
    """values[lane][k] is the same in every period."""
    return [[list(lane_values) for _ in range(count)] for lane_values in values]


# SPECTRUM CONTENT

def dft(samples, inverse=False):
    size = len(samples)
    sign = 1 if inverse else -1
    twiddle = [cmath.exp(sign * 2j * math.pi * n / size) for n in range(size)]
    out = []
    for k in range(size):
        total = 0j
        for n, sample in enumerate(samples):
            total += sample * twiddle[(k * n) % size]
        out.append(total / size if inverse else total)
    return out


def quantize(value):
    return max(-32767, min(32767, round(value.real))), max(-32767, min(32767, round(value.imag)))


def modulated_periods(settings, count, seed, amplitude, noise, stimulus_bins):
    """Periodic multitone in the reference lane, gain, ripple, delay and cubic distortion in the others.

    Every lane's bins are turned back by its own programmed angle, so the
    rotator lines the lanes up again.
    """
    rng = random.Random(seed)
    bins = settings.bins
    stimulus = [0j] * bins
    for k in stimulus_bins:
        stimulus[k] = amplitude * cmath.exp(2j * math.pi * rng.random())

    signal = dft(stimulus, inverse=True)
    rms = math.sqrt(sum(abs(s) ** 2 for s in signal) / bins) or 1.0
    cubic = dft([s * abs(s / rms) ** 2 for s in signal])

    periods = []
    for lane in range(model.LANES):
        if lane == settings.reference:
            aligned = list(stimulus)
        else:
            gain = 0.45 + 0.5 * rng.random()
            theta = 2 * math.pi * rng.random()
            delay = rng.uniform(-1.5, 1.5)
            ripple = 0.08 * rng.random()
            distortion = 0.01 + 0.03 * rng.random()
            aligned = []
            for k in range(bins):
                response = gain * (1 + ripple * math.cos(4 * math.pi * k / bins))
                response *= cmath.exp(1j * (theta + 2 * math.pi * delay * k / bins))
                aligned.append(response * (stimulus[k] - distortion * cubic[k]))

        lane_periods = []
        for _ in range(count):
            period = []
            for k in range(bins):
                value = aligned[k] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
                angle = model.bin_angle(settings.phase[lane], settings.slope[lane], k)
                period.append(quantize(value * cmath.exp(-2j * math.pi * angle / 65536)))
            lane_periods.append(period)
        periods.append(lane_periods)
    return periods


def lane_angles(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(16) for _ in range(model.LANES)], [rng.getrandbits(16) for _ in range(model.LANES)]


# FILE WRITING

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def check_legal(settings, streams):
    """A legal case must finish with DONE and the same sums for every pipeline choice."""
    reference = None
    for depth in (7, 10):
        for parity_phase in (0, 1):
            outcome = model.run_measurement(settings, streams, depth=depth, parity_phase=parity_phase)
            if outcome.status != "DONE":
                raise RuntimeError(f"{outcome.status} {sorted(outcome.errors)}")
            if reference is None:
                reference = outcome
            elif (outcome.bank, outcome.autospectrum) != (reference.bank, reference.autospectrum):
                raise RuntimeError("sums depend on the pipeline choice")
    return reference


def write_case(name, settings, streams, error=False):
    if not settings.legal():
        raise ValueError(f"{name}: settings that START would refuse")
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    bins = settings.bins
    cycles = max(len(stream) for stream in streams)
    streams = [stream + [(0, 0, 0)] * (cycles - len(stream)) for stream in streams]

    if error:
        required, possible = model.expected_errors(settings, streams)
        if not required:
            raise RuntimeError(f"{name}: no error is certain")
        mask = sum(1 << (bit - 8) for bit in required)
        extra = sum(1 << (bit - 8) for bit in possible - required)
        bank = {(lane, k): (0, 0) for lane in range(model.LANES) for k in range(bins)}
        autospectrum = {key: 0 for key in bank}
        gains = dict(bank)
        results = [model.LaneResult() for _ in range(model.LANES)]
        summary = f"ERROR required {mask:#04x} possible extra {extra:#04x}"
    else:
        outcome = check_legal(settings, streams)
        bank, autospectrum = outcome.bank, outcome.autospectrum
        gains, results = model.result_pass(settings, bank, autospectrum)
        mask = 0
        extra = 0
        floors = [r.floor_count for r in results]
        clamps = [r.clamp_count for r in results]
        summary = f"DONE floor {floors} clamp {clamps}"

    write_lines(folder / "settings.hex",
                [f"{address:04X} {value:08X}" for address, value in register_writes(settings)] + ["FFFF 00000000"])
    meta = [cycles, bins, settings.periods, settings.records, settings.reference, int(not error), int(error), mask,
            mask | extra]
    write_lines(folder / "meta.hex", [f"{word:08X}" for word in meta])
    write_lines(folder / "streams.hex",
                [" ".join(f"{(valid << 33) | (last << 32) | data:09X}" for valid, last, data in cycle)
                 for cycle in zip(*streams)])

    def word64(pair):
        return f"{((pair[1] & 0xFFFFFFFF) << 32) | (pair[0] & 0xFFFFFFFF):016X}"

    keys = [(lane, k) for lane in range(model.LANES) for k in range(bins)]
    write_lines(folder / "expect_bank.hex", [word64(bank[key]) for key in keys])
    write_lines(folder / "expect_asp.hex", [f"{autospectrum[key]:08X}" for key in keys])
    write_lines(folder / "expect_gain.hex", [word64(gains[key]) for key in keys])
    write_lines(folder / "expect_result.hex",
                [" ".join([f"{r.res_sum & (2 ** 48 - 1):012X}", f"{r.coh_sum & (2 ** 48 - 1):012X}",
                           f"{r.notch_sum & (2 ** 48 - 1):012X}", f"{r.inband_sum & (2 ** 48 - 1):012X}",
                           f"{r.floor_count:03X}", f"{r.clamp_count:03X}"]) for r in results])
    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{name:14s} N={bins:3d} P={settings.periods:3d} R={settings.records:3d} cycles={cycles:5d} "
          f"{size // 1024:4d} KiB  {summary}")


# CASES

def workload_avg():
    phase, slope = lane_angles(11)
    settings = model.Settings(bins=64, periods=4, records=16, shift=2, reference=0, phase=phase, slope=slope,
                              floor=1000, band=(4, 59),
                              notches=[(20, 22, True), (40, 41, True), (50, 50, False), (0, 0, False)])
    stimulus = [k for k in range(4, 60) if not 20 <= k <= 22 and not 40 <= k <= 41]
    periods = modulated_periods(settings, 4 * 16, 12, 6000, 25, stimulus)
    return settings, assemble(periods, [0])


def workload_p1():
    phase, slope = lane_angles(21)
    settings = model.Settings(bins=64, periods=1, records=64, shift=0, reference=2, phase=phase, slope=slope,
                              floor=5000, band=(2, 61),
                              notches=[(30, 33, True), (10, 10, True), (0, 0, False), (0, 0, False)])
    stimulus = [k for k in range(2, 62) if not 30 <= k <= 33 and k != 10]
    periods = modulated_periods(settings, 64, 22, 9000, 40, stimulus)
    return settings, assemble(periods, [0])


def workload_pause():
    phase, slope = lane_angles(25)
    settings = model.Settings(bins=64, periods=2, records=4, shift=1, reference=1, phase=phase, slope=slope,
                              floor=2000, band=(3, 60),
                              notches=[(16, 17, True), (0, 0, False), (44, 44, True), (0, 0, False)])
    stimulus = [k for k in range(3, 61) if k not in (16, 17, 44)]
    periods = modulated_periods(settings, 2 * 4, 26, 8000, 30, stimulus)
    return settings, assemble(periods, [0])


def gaps_case(bins, seed, gaps, lead):
    phase, slope = lane_angles(seed)
    settings = model.Settings(bins=bins, periods=3, records=2, shift=1, reference=1, phase=phase, slope=slope,
                              floor=100, band=(1, bins - 2), notches=[(bins // 2, bins // 2, True)] + [(0, 0, False)] * 3)
    stimulus = [k for k in range(1, bins - 1) if k != bins // 2]
    periods = modulated_periods(settings, 6, seed + 1, 8000, 30, stimulus)
    return settings, assemble(periods, gaps, lead)


def sized_case(bins, periods_per_record, records, seed):
    phase, slope = lane_angles(seed)
    settings = model.Settings(bins=bins, periods=periods_per_record, records=records, shift=1, reference=3,
                              phase=phase, slope=slope, floor=200, band=(1, bins - 2),
                              notches=[(bins // 4, bins // 4 + 1, True), (0, 0, False), (0, 0, False),
                                       (bins - 2, bins - 1, True)])
    stimulus = [k for k in range(1, bins - 2) if k not in (bins // 4, bins // 4 + 1)]
    periods = modulated_periods(settings, periods_per_record * records, seed + 1, 7000, 30, stimulus)
    return settings, assemble(periods, [1, 0, 2])


def shift_case(shift, bins, periods_per_record, records, seed, amplitude):
    phase, slope = lane_angles(seed)
    settings = model.Settings(bins=bins, periods=periods_per_record, records=records, shift=shift, reference=2,
                              phase=phase, slope=slope, floor=1, band=(1, bins - 2),
                              notches=[(0, 0, False), (bins // 2, bins // 2, True), (0, 0, False), (0, 0, False)])
    stimulus = [k for k in range(1, bins - 1) if k != bins // 2]
    periods = modulated_periods(settings, periods_per_record * records, seed + 1, amplitude, 40, stimulus)
    return settings, assemble(periods, [0, 1])


def record_saturation():
    """Sums of four periods that the record end saturates on both sides, at shift 1."""
    settings = model.Settings(bins=8, periods=4, records=2, shift=1, reference=1, floor=1, band=(0, 7))
    values = [
        [(30000, -30000), (-31000, 29000), (20000, 15000), (-17000, -16500), (16000, 0), (0, -17000), (9000, -8000),
         (-300, 200)],
        [(-29000, 31000), (32000, 32000), (-32000, -32000), (16500, 16400), (-16384, 16383), (8000, 9000),
         (-12000, 31000), (500, -400)],
        [(32767, 32767), (-32767, -32767), (-32767, 32767), (32767, -32767), (16383, -16384), (100, 100),
         (-25000, 0), (0, 25000)],
        [(20000, -20000), (-20000, 20000), (25000, 25000), (-25000, -25000), (0, 0), (1, -1), (16384, 16384),
         (-16385, -16385)],
    ]
    return settings, assemble(constant_periods(values, 4 * 2), [0, 2])


def r256():
    settings = model.Settings(bins=8, periods=1, records=256, shift=0, reference=0,
                              phase=[0, 0x4000, 0x2000, 0xE000], slope=[0, 0x2000, 0x4000, 0x1555],
                              floor=0, band=(0, 7))
    values = [[(-32768, -32768)] * 8 for _ in range(model.LANES)]
    return settings, assemble(constant_periods(values, 256), [0])


def pure_gain():
    rng = random.Random(31)
    settings = model.Settings(bins=16, periods=2, records=3, shift=1, reference=0, floor=1, band=(0, 15))
    periods = [[], [], [], []]
    for _ in range(6):
        reference = [(2 * rng.randint(-10000, 10000), 2 * rng.randint(-10000, 10000)) for _ in range(16)]
        periods[0].append(reference)
        for lane in range(1, model.LANES):
            periods[lane].append([(x // 2, y // 2) for x, y in reference])
    return settings, assemble(periods, [0, 3])


def floor_r1():
    rng = random.Random(41)
    settings = model.Settings(bins=8, periods=1, records=1, shift=0, reference=0, floor=0, band=(0, 7),
                              notches=[(6, 7, True), (0, 0, False), (0, 0, False), (0, 0, False)])
    reference = [(1, 0), (0, 0)] + [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(6)]
    values = [reference]
    for lane in range(1, model.LANES):
        values.append([(32767, 0), (32767, 0)] + [(x // 3 + lane * 100, y // 3 - lane * 50) for x, y in reference[2:]])
    return settings, assemble(constant_periods(values, 1), [0])


def floor_r256():
    settings = model.Settings(bins=8, periods=1, records=256, shift=0, reference=0, floor=5, band=(1, 6),
                              notches=[(5, 5, True), (2, 3, True), (4, 4, False), (7, 7, True)])
    periods = [[], [], [], []]
    for record in range(256):
        periods[0].append([
            (11, 0),
            (12, 0),
            (12, 0) if record < 2 else (11, 0),
            (12, 0) if record < 5 else (11, 0),
            (0, 12) if record < 5 else (0, 11),
            (12000, -5000),
            (-20000, 9000),
            (300, 400),
        ])
        periods[1].append([(32767, 0)] * 8)
        periods[2].append([(-32767, 0)] * 8)
        periods[3].append([(0, 32767)] * 5 + [(3000, -1250), (-5000, 2250), (75, 100)])
    return settings, assemble(periods, [0])


def dr3(broken, lane=1, after=3):
    rng = random.Random(51)
    settings = model.Settings(bins=8, periods=1, records=2, shift=0, reference=0, floor=16, band=(0, 7))
    values = [[[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(8)] for _ in range(2)]
              for _ in range(model.LANES)]
    streams = assemble(values, [0])
    if broken:
        # Record 1's period is the record-end period. The lane drops tvalid after the given bin.
        start = PREROLL + 8 + after + 1
        streams[lane].insert(start, (0, 0, 0))
    return settings, streams


def late_lane():
    phase, slope = lane_angles(61)
    settings = model.Settings(bins=64, periods=2, records=2, shift=1, reference=0, phase=phase, slope=slope,
                              floor=100, band=(0, 63))
    periods = modulated_periods(settings, 4, 62, 7000, 30, range(2, 62))
    streams = assemble(periods, [0])
    streams[1].insert(0, (0, 0, 0))
    return settings, streams


def long_period():
    settings = model.Settings(bins=256, periods=1, records=2, shift=0, reference=0, floor=100, band=(0, 255))
    stream_settings = model.Settings(bins=512, periods=1, records=2, reference=0)
    periods = modulated_periods(stream_settings, 2, 71, 7000, 30, range(8, 504))
    return settings, assemble(periods, [0])


def main():
    global CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the cases (default tests/cases)")
    CASES = parser.parse_args().out
    write_case("workload_avg", *workload_avg())
    write_case("workload_p1", *workload_p1())
    write_case("workload_pause", *workload_pause())
    write_case("dr3_intact", *dr3(False))
    write_case("dr3_broken", *dr3(True), error=True)
    write_case("dr3_lane2", *dr3(True, 2, 0), error=True)
    write_case("gaps_n8", *gaps_case(8, 81, [1, 2, 3, 7, 0], 3))
    write_case("gaps_n32", *gaps_case(32, 83, [7, 3, 2, 1, 4], 1))
    write_case("n512", *sized_case(512, 2, 1, 91))
    write_case("n8", *sized_case(8, 2, 3, 93))
    write_case("r256", *r256())
    write_case("shift8", *shift_case(8, 32, 16, 3, 101, 20000))
    write_case("shift15", *shift_case(15, 8, 256, 2, 103, 30000))
    write_case("record_sat", *record_saturation())
    write_case("pure_gain", *pure_gain())
    write_case("floor_r1", *floor_r1())
    write_case("floor_r256", *floor_r256())
    write_case("late_lane", *late_lane(), error=True)
    write_case("long_period", *long_period(), error=True)


if __name__ == "__main__":
    main()
