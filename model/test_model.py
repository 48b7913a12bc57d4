import cmath
import math
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mda_model as model                            # noqa: E402
import gen_cases as cases                            # noqa: E402


# HELPERS

def rotator_error(rotate, iterations, samples=4000, seed=5):
    """Largest distance from the saturated floating-point rotation, and its tolerance."""
    rng = random.Random(seed)
    points = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.getrandbits(16)) for _ in range(samples)]
    corners = [-32768, -32767, -1, 0, 1, 32767]
    for x in corners:
        for y in corners:
            for angle in (0, 8191, 8192, 16383, 16384, 24576, 32768, 49151, 57344, 65535):
                points.append((x, y, angle))

    last_step = model.cordic_angles(iterations)[-1]
    worst = 0.0
    for x, y, angle in points:
        exact = complex(x, y) * cmath.exp(2j * math.pi * angle / 65536)
        exact = complex(model.sat16(exact.real), model.sat16(exact.imag))
        got = complex(*rotate(x, y, angle, iterations))
        # Residual angle of the last step, truncation of 1/16 LSB a step, final rounding.
        tolerance = 1.0 + 0.1 * iterations + 2 * math.pi * abs(complex(x, y)) * last_step / 2 ** 20
        worst = max(worst, abs(got - exact) / tolerance)
    return worst


def mirrored_rotate(x, y, angle, iterations):
    return model.rotate(x, y, (-angle) % 65536, iterations)


def single_case(settings, values, records):
    streams = cases.assemble(cases.constant_periods(values, settings.periods * records), [0])
    outcome = model.run_measurement(settings, streams)
    assert outcome.status == "DONE", outcome.status
    return outcome


# ROTATOR

def test_angle_table_matches_formula():
    assert list(model.cordic_angles(18)) == model.FIXED_ANGLE_TABLE
    for iterations in range(12, 19):
        assert model.cordic_gain(iterations) == 39797


def test_package_parameter():
    assert 12 <= model.ROT_ITERATIONS <= 18
    assert model.read_rot_iterations("  localparam int ROT_ITERATIONS = 14;      // x\n") == 14
    for bad in ("localparam int ROT_ITERATION = 14;", "localparam int ROT_ITERATIONS = 20;"):
        try:
            model.read_rot_iterations(bad)
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad!r}")


def test_rotator_against_float():
    for iterations in (12, model.ROT_ITERATIONS, 18):
        worst = rotator_error(model.rotate, iterations)
        print(f"  {iterations} iterations: worst error {worst:.3f} of tolerance")
        assert worst <= 1.0


def test_rotator_check_catches_wrong_direction():
    assert rotator_error(mirrored_rotate, model.ROT_ITERATIONS, samples=200) > 1.0


def test_rotator_saturation_corners():
    # Without a turn the CORDIC still steps by +/-atan(2^-i), so only the part that saturates is exact at 12 iterations.
    real, imag = model.rotate(-32768, -32768, 0)
    assert real == -32767 and -32767 <= imag <= -32767 + 16
    for angle in range(0, 65536, 512):
        for x, y in ((-32768, -32768), (-32768, 32767), (32767, 32767)):
            real, imag = model.rotate(x, y, angle)
            assert -32767 <= real <= 32767 and -32767 <= imag <= 32767
    for value in ((11, 0), (12, 0), (0, 11), (0, 12), (1, 0)):
        assert model.rotate(*value, 0) == value


# DATAPATH ARITHMETIC

def test_record_end_rounding_and_saturation():
    assert model.record_end((5, -5), 1) == (3, -2)
    assert model.record_end((8388352, -8388352), 8) == (32767, -32767)
    assert model.record_end((8388352, -8388352), 0) == (32767, -32767)
    assert model.record_end((-32768 * 4, 6), 2) == (-32767, 2)


def test_products_at_full_scale():
    cross, auto = model.products((-32767, -32767), (-32767, -32767))
    assert cross == (8388096, 0) and auto == 8388096
    cross, auto = model.products((32767, -32767), (-32767, -32767))
    assert cross == (0, 8388096)
    try:
        model.products((-32768, -32768), (-32768, -32768))
    except OverflowError:
        pass
    else:
        raise AssertionError("an unsaturated -32768 product must overflow the update")


def test_bank_address_is_one_to_one():
    seen = set()
    for lane in range(model.LANES):
        for k in range(512):
            bank, row = model.bank_address(lane, k)
            assert 0 <= bank < 8 and 0 <= row < 256
            seen.add((bank, row))
    assert len(seen) == 4 * 512


# MEASUREMENTS

def test_dr6_saturated_streams():
    settings, streams = cases.r256()
    outcome = model.run_measurement(settings, streams)
    assert outcome.status == "DONE"
    assert all(abs(part) <= 8388096 for *_, update in outcome.updates for part in update)
    assert all(abs(part) <= 2147352576 for word in outcome.bank.values() for part in word)
    assert all(word <= 2147352576 for word in outcome.autospectrum.values())
    assert outcome.autospectrum[(0, 0)] >= 0.999 * 2147352576


def test_pure_gain():
    settings, streams = cases.pure_gain()
    outcome = model.run_measurement(settings, streams)
    assert outcome.status == "DONE"
    gains, results = model.result_pass(settings, outcome.bank, outcome.autospectrum)
    for k in range(settings.bins):
        assert gains[(0, k)] == (65536, 0)
        for lane in (1, 2, 3):
            real, imag = gains[(lane, k)]
            assert abs(real - 32768) <= 16 and abs(imag) <= 16, (lane, k, real, imag)
    assert results[0].res_sum == 0 and results[0].clamp_count == 0
    for lane in (1, 2, 3):
        assert results[lane].res_sum <= results[lane].coh_sum // 10000
        assert results[lane].floor_count == 0


def test_first_record_loads_over_old_contents():
    settings, streams = cases.pure_gain()
    fresh = model.run_measurement(settings, streams)
    rng = random.Random(7)
    old_bank = {key: (rng.randint(-2 ** 31, 2 ** 31 - 1), rng.randint(-2 ** 31, 2 ** 31 - 1)) for key in fresh.bank}
    old_autospectrum = {key: rng.getrandbits(31) for key in fresh.autospectrum}
    again = model.run_measurement(settings, streams, memory=(old_bank, old_autospectrum))
    assert again.bank == fresh.bank and again.autospectrum == fresh.autospectrum


def test_rotation_lines_up_lanes():
    settings = model.Settings(bins=16, periods=1, records=2, floor=1, band=(0, 15),
                              phase=[0, 0x3A5C, 0xC001, 0x8000], slope=[0, 0x0123, 0xFE00, 0x2A00])
    rng = random.Random(9)
    reference = [complex(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(16)]
    response = [1, 0.5, 0.25j, -0.75 + 0.1j]
    values = []
    for lane in range(4):
        lane_values = []
        for k in range(16):
            angle = settings.phase[lane] + k * settings.slope[lane]
            raw = response[lane] * reference[k] * cmath.exp(-2j * math.pi * angle / 65536)
            lane_values.append((round(raw.real), round(raw.imag)))
        values.append(lane_values)
    outcome = single_case(settings, values, 2)
    gains, _ = model.result_pass(settings, outcome.bank, outcome.autospectrum)
    for lane in range(4):
        for k in range(16):
            measured = complex(*gains[(lane, k)]) / 65536
            assert abs(measured - response[lane]) < 2e-3, (lane, k, measured)


def test_floor_is_inclusive_of_its_value():
    settings = model.Settings(bins=8, periods=1, records=1, floor=5, band=(0, 7))
    bank = {(lane, k): (100, -100) for lane in range(4) for k in range(8)}
    autospectrum = {(lane, k): 4 + k % 2 for lane in range(4) for k in range(8)}
    gains, results = model.result_pass(settings, bank, autospectrum)
    assert gains[(1, 0)] == (0, 0) and gains[(1, 1)] == (100 * 65536 // 5, -(100 * 65536 // 5))
    assert results[1].floor_count == 4


def test_dr7_reference_one_at_r1():
    settings = model.Settings(bins=8, periods=1, records=1, floor=0, band=(0, 7))
    values = [[(1, 0)] * 8] + [[(32767, 0)] * 8] * 3
    outcome = single_case(settings, values, 1)
    gains, results = model.result_pass(settings, outcome.bank, outcome.autospectrum)
    assert outcome.autospectrum[(0, 3)] == 0
    assert gains[(1, 3)] == (0, 0)
    assert results[1].floor_count == 8
    assert results[1].res_sum == 8 * outcome.autospectrum[(1, 3)]


def test_dr7_reference_eleven_and_twelve_at_r256():
    settings = model.Settings(bins=8, periods=1, records=256, floor=0, band=(0, 7))
    reference = [(11, 0)] * 4 + [(12, 0)] * 4
    values = [reference] + [[(32767, 0)] * 8] * 3
    outcome = single_case(settings, values, 256)
    gains, results = model.result_pass(settings, outcome.bank, outcome.autospectrum)

    assert outcome.autospectrum[(0, 0)] == 0
    assert gains[(1, 0)] == (0, 0)
    lane_value = model.rotate(32767, 0, 0)[0]
    s_xx = 256 * ((144 + 128) >> 8)
    s_yx = 256 * ((lane_value * 12 + 128) >> 8)
    assert outcome.autospectrum[(0, 4)] == s_xx
    assert outcome.bank[(1, 4)] == (s_yx, 0)
    assert gains[(1, 4)] == (s_yx * 65536 // s_xx, 0)
    assert results[1].floor_count == 4 and results[1].clamp_count == 0


def test_gain_saturation_and_clamp():
    settings, streams = cases.floor_r256()
    outcome = model.run_measurement(settings, streams)
    gains, results = model.result_pass(settings, outcome.bank, outcome.autospectrum)
    assert [outcome.autospectrum[(0, k)] for k in range(5)] == [0, 256, 2, 5, 5]
    assert gains[(1, 2)] == (0, 0)
    assert gains[(1, 3)] == (2 ** 31 - 1, 0)
    assert gains[(2, 3)] == (-(2 ** 31 - 1), 0)
    assert gains[(1, 4)][1] == -(2 ** 31 - 1)
    assert results[1].floor_count == 2 and results[1].clamp_count == 2


def test_notch_classification():
    settings = model.Settings(bins=8, periods=1, records=1, band=(1, 6),
                              notches=[(5, 5, True), (2, 3, True), (4, 4, False), (7, 7, True)])
    kinds = [model.bin_class(settings, k) for k in range(8)]
    assert kinds == ["out", "inband", "notch", "notch", "inband", "notch", "inband", "out"]

    bank = {(lane, k): (0, 0) for lane in range(4) for k in range(8)}
    autospectrum = {(lane, k): 10 ** k for lane in range(4) for k in range(8)}
    _, results = model.result_pass(settings, bank, autospectrum)
    assert results[2].notch_sum == 10 ** 2 + 10 ** 3 + 10 ** 5
    assert results[2].inband_sum == 10 ** 1 + 10 ** 4 + 10 ** 6
    assert results[2].res_sum == 10 ** 1 + 10 ** 4 + 10 ** 6
    assert results[2].coh_sum == 0 and results[2].floor_count == 0


def test_sums_wrap_at_48_bits():
    settings = model.Settings(bins=8, periods=1, records=1, band=(0, 7))
    part = 2 ** 31 - 1
    bank = {(lane, k): (part, 0) for lane in range(4) for k in range(8)}
    autospectrum = {(lane, k): 1 for lane in range(4) for k in range(8)}
    _, results = model.result_pass(settings, bank, autospectrum)
    coherent = (part * part) >> 16
    assert results[1].coh_sum == model.wrap(8 * coherent, 48)
    assert results[1].coh_sum != 8 * coherent
    assert results[1].clamp_count == 8 and results[1].res_sum == 0


# FRAMING, SLOT AND TOP CHECKS

def test_update_slot_and_banks_with_gaps():
    for build in (lambda: cases.gaps_case(8, 81, [1, 2, 3, 7, 0], 3), lambda: cases.gaps_case(32, 83, [7, 3, 2, 1, 4], 1)):
        settings, streams = build()
        for parity_phase in (0, 1):
            outcome = model.run_measurement(settings, streams, parity_phase=parity_phase)
            assert outcome.status == "DONE", outcome.errors
            for lane in range(4):
                cycles = [u[0] for u in outcome.updates if u[1] == lane]
                assert cycles == sorted(set(cycles))
                for cycle, _, k, *_ in (u for u in outcome.updates if u[1] == lane):
                    assert (cycle + parity_phase) % 2 == k % 2


def test_bank_check_catches_a_collision():
    settings = model.Settings(bins=8, periods=1, records=1)
    traces = [model.LaneTrace() for _ in range(4)]
    updates = [(100, 0, 6), (100, 1, 4), (100, 2, 6), (100, 3, 6)]
    bits = {bit for _, bit in model.top_checks(traces, updates, settings)}
    assert bits == {model.ALIGN_ERR, model.BANK_ERR}


def test_framing_errors():
    settings = model.Settings(bins=8, periods=1, records=1)
    good = [(0, 0, 0), (1, 0, 5), (1, 1, 5), (0, 0, 0)] + [(1, int(k == 7), k) for k in range(8)]
    assert model.frame_lane(good, settings).last_cycle == len(good) - 1

    dropped = list(good)
    dropped.insert(8, (0, 0, 0))
    assert model.frame_lane(dropped, settings).frame_error == 8

    early = list(good)
    early[7] = (1, 1, 3)
    assert model.frame_lane(early, settings).frame_error == 7

    missing = list(good)
    missing[-1] = (1, 0, 7)
    assert model.frame_lane(missing, settings).frame_error == len(good) - 1


def test_dr3_error_expectation():
    settings, streams = cases.dr3(True)
    required, possible = model.expected_errors(settings, streams)
    assert required == {model.FRAME_ERR + 1}
    assert possible <= {model.FRAME_ERR + 1, model.ALIGN_ERR}
    settings, streams = cases.dr3(False)
    assert model.run_measurement(settings, streams).status == "DONE"


def test_late_lane_is_misaligned():
    settings, streams = cases.late_lane()
    required, _ = model.expected_errors(settings, streams)
    assert required == {model.ALIGN_ERR}


# RUNNER

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
