import filecmp
import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fde_model as fde
import make_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def random_points(rng, count, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


def rms(values):
    return float(np.sqrt(np.mean(abs(np.asarray(values)) ** 2)))


# transform

def test_digit_reverse():
    assert fde.digit_reverse(1) == 64
    assert fde.digit_reverse(0b00011011) == 0b11100100
    assert sorted(fde.digit_reverse(n) for n in range(256)) == list(range(256))


def test_twiddle_table():
    assert fde.twiddle(0, False) == (4096, 0)
    assert fde.twiddle(64, False) == (0, -4096)
    assert fde.twiddle(64, True) == (0, 4096)
    assert fde.twiddle(32, False) == (2896, -2896)
    assert fde.twiddle(128, False) == (-4096, 0)


@pytest.mark.parametrize("seed", range(4))
def test_forward_antenna_against_fft(seed):
    rng = random.Random(seed)
    samples = random_points(rng, 256, 60)
    spectrum = fde.to_complex(fde.antenna_spectrum(samples))
    reference = np.fft.fft(8 * fde.to_complex(samples)) / 32
    error = spectrum - reference
    assert rms(error) < 1.6
    assert np.max(abs(error)) < 6


@pytest.mark.parametrize("seed", range(4))
def test_inverse_against_fft(seed):
    rng = random.Random(seed)
    points = random_points(rng, 256, 200)
    result = fde.to_complex(fde.bins(fde.transform(points, True, fde.SHIFTS_INVERSE)))
    reference = np.fft.ifft(fde.to_complex(points)) * 256 / 8
    error = result - reference
    assert rms(error) < 2.6
    assert np.max(abs(error)) < 16


@pytest.mark.parametrize("seed", range(4))
def test_channel_against_fft(seed):
    rng = random.Random(seed)
    taps = random_points(rng, 32, 300)
    spectrum = fde.to_complex(fde.channel_spectrum(taps))
    reference = np.fft.fft(fde.to_complex(taps), 256) / 4
    error = spectrum - reference
    assert rms(error) < 2.2
    assert np.max(abs(error)) < 8


def test_single_path_spectrum():
    taps = [(1024, 0)] + [(0, 0)] * 31
    assert fde.channel_spectrum(taps) == [(256, 0)] * 256


def test_saturation():
    samples = [(127, 127)] * 256
    spectrum = fde.antenna_spectrum(samples)
    assert spectrum[0] == (2047, 2047)
    assert all(point == (0, 0) for point in spectrum[1:])


# weights

def test_weight_unit_gain():
    assert fde.weight_bin((256, 0), (256, 0), 0) == ((8192, 0), (8192, 0))


def test_weight_zero_denominator():
    assert fde.weight_bin((0, 0), (0, 0), 0) == ((0, 0), (0, 0))


def test_weight_saturates():
    w0, w1 = fde.weight_bin((1, 0), (0, 0), 0)
    assert w0 == (32767, 0)
    assert w1 == (0, 0)


def test_weights_against_formula():
    rng = random.Random(5)
    relative = 0.0
    absolute = 0.0
    for _ in range(3000):
        scale = rng.choice([1, 8, 64, 512])
        h0 = (rng.randint(-2048, 2047) // scale, rng.randint(-2048, 2047) // scale)
        h1 = (rng.randint(-2048, 2047) // scale, rng.randint(-2048, 2047) // scale)
        sigma2 = rng.randint(0, 65535) // scale
        denominator = h0[0] ** 2 + h0[1] ** 2 + h1[0] ** 2 + h1[1] ** 2 + sigma2
        if denominator == 0:
            continue
        weights = fde.weight_bin(h0, h1, sigma2)
        for antenna, h in enumerate((h0, h1)):
            exact = complex(h[0], -h[1]) * 2 ** 22 / denominator
            if max(abs(exact.real), abs(exact.imag)) > 32767:
                continue
            error = abs(complex(*weights[antenna]) - exact)
            if abs(exact) > 2 ** 13:
                relative = max(relative, error / abs(exact))
            else:
                absolute = max(absolute, error)
    assert relative < 2 ** -13
    assert absolute < 1


# whole chain

def test_unit_channel_returns_chips():
    rng = random.Random(7)
    samples = random_points(rng, 256, 40)
    r = fde.antenna_spectrum(samples)
    taps = [(1024, 0)] + [(0, 0)] * 31
    h = fde.channel_spectrum(taps)
    chips = fde.user_chips(fde.combine(fde.weights(h, h, 0), r, r))
    error = fde.to_complex(chips) - 8 * fde.to_complex(samples[fde.WINDOW_START:fde.WINDOW_START + fde.STEP])
    assert rms(error) < 4
    assert np.max(abs(error)) < 16


def test_multipath_against_float():
    stimulus = make_cases.multipath_stimulus(blocks=10)
    power = 64 * np.mean(abs(stimulus.chips[0]) ** 2)
    _, fixed_chips, float_chips, ideal_chips, sent = fde.single_user_chips(stimulus)
    assert fde.error_db(fixed_chips, float_chips, power) < -36
    assert fde.error_db(float_chips, sent, power) < -10


@pytest.mark.xfail(strict=True, reason="delay 31 lies outside the delays 0 to 20 that the output window takes exactly")
def test_delay31_window():
    stimulus = make_cases.delay31_alone_stimulus()
    power = 64 * np.mean(abs(stimulus.chips[0]) ** 2)
    blocks, fixed_chips = fde.per_user(fde.run(stimulus.case), 0)
    assert blocks == list(range(1, stimulus.case.blocks))
    assert fde.error_db(fixed_chips, fde.transmitted(stimulus.chips[0], blocks), power) < -35


# output window against an unblocked equalizer

@pytest.mark.parametrize("gains", [(1.0, 0.5), (0.5, 1.0)])
def test_window_two_paths(gains):
    assert fde.ideal_error(make_cases.two_path_stimulus(gains)) < -20


@pytest.mark.parametrize("delay", range(fde.LAST_DELAY + 1))
def test_window_single_path(delay):
    assert fde.ideal_error(make_cases.single_path_stimulus(delay)) < -100


def test_window_decaying_channels():
    errors = [fde.ideal_error(make_cases.decaying_stimulus(seed)) for seed in make_cases.DECAYING_SEEDS]
    assert np.median(errors) < -35
    assert max(errors) < -23


def test_schedule_order():
    bursts = [fde.Burst(b, b % 8, 0, None) for b in range(16)]
    case = fde.Case([], bursts, 0xFF, 18)
    order = {block: users for block, users, _ in fde.schedule(case)}
    assert order[0] == []
    assert order[3] == [0, 1, 2]
    assert order[8] == list(range(8))
    assert order[10] == [2, 0, 1, 3, 4, 5, 6, 7]
    assert order[17] == list(range(8))


# case files

@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_cases_reproduce(name, tmp_path):
    case, _, notes = make_cases.CASES[name]()
    make_cases.write_case(str(tmp_path), name, case, notes)
    for file in ("samples.hex", "bursts.hex", "bursts.txt", "chips.hex", "case.txt"):
        assert filecmp.cmp(os.path.join(tmp_path, name, file), os.path.join(CASES, name, file), shallow=False), file


# the workload case's second channel of user 1 fades on both antennas, and its weights saturate at 16 bits
@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(strict=True, reason="weights of user 1 saturate in blocks 10 to 16"))
    if name == "workload" else name
    for name in sorted(make_cases.CASES)])
def test_cases_against_float(name):
    case = fde.read_case(os.path.join(CASES, name))
    fixed = np.concatenate([fde.to_complex(c) for _, _, c in fde.run(case)])
    floating = np.concatenate([c for _, _, c in fde.run_float(case)])
    assert fde.error_db(fixed, floating, np.mean(abs(floating) ** 2)) < -36
