#!/usr/bin/env python3
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fde_model as fde

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
SNR_DB = 15.0
DECAY_DB = 1.0
DECAYING_SEEDS = range(2000, 2020)
FULL_SCALE_RMS = 32


class Stimulus:
    def __init__(self, case, chips, paths=0, snr_db=None):
        self.case = case
        self.chips = chips
        self.paths = paths
        self.snr_db = snr_db


# random draws

def gauss(rng):
    radius = math.sqrt(-2 * math.log(1 - rng.random()))
    angle = 2 * math.pi * rng.random()
    return complex(radius * math.cos(angle), radius * math.sin(angle))


def pick(rng, count, items):
    items = list(items)
    chosen = []
    for _ in range(count):
        chosen.append(items.pop(int(rng.random() * len(items))))
    return sorted(chosen)


def qpsk(rng, count, amplitude):
    return np.array([complex(amplitude * (1 - 2 * (rng.random() < 0.5)),
                             amplitude * (1 - 2 * (rng.random() < 0.5))) for _ in range(count)])


# channels

def quantize_taps(gains):
    taps = []
    for gain in gains:
        taps.append((fde.sat(math.floor(1024 * gain.real + 0.5), 12),
                     fde.sat(math.floor(1024 * gain.imag + 0.5), 12)))
    return taps


def multipath_taps(rng, paths, decay_db=0.0):
    delays = pick(rng, paths, range(fde.LAST_DELAY + 1))
    antennas = []
    for _ in range(2):
        gains = [gauss(rng) * 10 ** (-decay_db * delay / 20) for delay in delays]
        norm = math.sqrt(sum(abs(g) ** 2 for g in gains))
        impulse = [0j] * fde.TAPS
        for delay, gain in zip(delays, gains):
            impulse[delay] = gain / norm
        antennas.append(quantize_taps(impulse))
    return antennas


def single_path_taps(rng, delay):
    antennas = []
    for _ in range(2):
        impulse = [0j] * fde.TAPS
        impulse[delay] = complex(math.cos(2 * math.pi * rng.random()), math.sin(2 * math.pi * rng.random()))
        impulse[delay] /= abs(impulse[delay])
        antennas.append(quantize_taps(impulse))
    return antennas


def two_path_taps(gains, spacing):
    impulse = [0j] * fde.TAPS
    impulse[0] = gains[0]
    impulse[spacing] = gains[1]
    return [quantize_taps(impulse), quantize_taps([0j] * fde.TAPS)]


def impulse(taps):
    return np.array([complex(i, q) for i, q in taps]) / 1024


# received samples

def noise_sigma2(amplitude, sigma):
    noise = 2 * sigma * sigma + 2 / 12
    return min(65535, math.floor(65536 * noise / (2 * amplitude * amplitude) + 0.5))


def receive(rng, count, users, sigma):
    # each user gives its chips, led by 31 earlier ones, and its channel epochs (first chip, taps)
    antennas = []
    for antenna in range(2):
        signal = np.zeros(count, dtype=complex)
        for chips, epochs in users:
            for number, (start, taps) in enumerate(epochs):
                end = epochs[number + 1][0] if number + 1 < len(epochs) else count
                full = np.convolve(chips, impulse(taps[antenna]))[fde.TAPS - 1:fde.TAPS - 1 + count]
                signal[start:end] += full[start:end]
        noise = np.array([gauss(rng) for _ in range(count)]) * sigma
        antennas.append(signal + noise)
    samples = []
    for n in range(count):
        pair = []
        for antenna in range(2):
            value = antennas[antenna][n]
            pair.append((fde.sat(math.floor(value.real + 0.5), 8), fde.sat(math.floor(value.imag + 0.5), 8)))
        samples.append(fde.sample_word(pair[0], pair[1]))
    return samples


def sample_count(blocks):
    return fde.STEP * blocks + fde.OVERLAP


def build(seed, blocks, amplitude, plan, sigma, users_enabled=None):
    # plan maps each user to its channels as (burst block, first chip in the samples, taps)
    rng = random.Random(seed)
    count = sample_count(blocks)
    chips = {}
    users = []
    for user in sorted(plan):
        sent = qpsk(rng, count + fde.TAPS - 1, amplitude)
        chips[user] = sent[fde.TAPS - 1:]
        users.append((sent, [(start, taps) for _, start, taps in plan[user]]))
    samples = receive(rng, count, users, sigma)
    sigma2 = noise_sigma2(amplitude, sigma)
    bursts = sorted((block, user, taps) for user in plan for block, _, taps in plan[user])
    bursts = [fde.Burst(block, user, sigma2, taps) for block, user, taps in bursts]
    if users_enabled is None:
        users_enabled = sum(1 << user for user in plan)
    return fde.Case(samples, bursts, users_enabled, blocks), chips


def amplitude_for(users):
    return max(1, round(FULL_SCALE_RMS / math.sqrt(users)))


def sigma_for(amplitude, snr_db=None):
    if snr_db is None:
        snr_db = SNR_DB
    return amplitude / 10 ** (snr_db / 20)


# cases

def workload():
    rng = random.Random(11)
    amplitude = amplitude_for(8)
    plan = {}
    for user in range(8):
        first = multipath_taps(rng, 2 + user % 3)
        second = multipath_taps(rng, 2 + (user + 1) % 3)
        plan[user] = [(user, 0, first), (8 + user, fde.STEP * (9 + user), second)]
    case, chips = build(12, 18, amplitude, plan, sigma_for(amplitude))
    notes = ["eight users, an update every block, users 0 to 7 twice",
             "each user's second channel is in the samples from chip 224 * (9 + user)"]
    return case, chips, notes


def delay31():
    rng = random.Random(31)
    amplitude = amplitude_for(2)
    plan = {0: [(0, 0, single_path_taps(rng, 31))], 1: [(1, 0, single_path_taps(rng, 0))]}
    case, chips = build(32, 5, amplitude, plan, sigma_for(amplitude))
    notes = ["user 0 has a single path at delay 31, user 1 a single path at delay 0",
             "delay 31 lies outside the delays 0 to %d that the output window takes exactly" % fde.LAST_DELAY]
    return case, chips, notes


def short():
    rng = random.Random(25)
    amplitude = amplitude_for(2)
    plan = {2: [(0, 0, multipath_taps(rng, 3))], 5: [(1, 0, multipath_taps(rng, 4))]}
    case, chips = build(26, 6, amplitude, plan, sigma_for(amplitude))
    notes = ["users 2 and 5, for the robustness runs"]
    return case, chips, notes


CASES = {"workload": workload, "delay31": delay31, "short": short}


# report stimuli

def multipath_stimulus(seed=41, paths=4, blocks=40, snr_db=SNR_DB):
    rng = random.Random(seed)
    amplitude = amplitude_for(1)
    plan = {0: [(0, 0, multipath_taps(rng, paths))]}
    case, chips = build(seed + 1, blocks, amplitude, plan, sigma_for(amplitude, snr_db))
    return Stimulus(case, chips, paths, snr_db)


def channel_stimulus(taps, snr_db, seed, blocks=6, paths=0):
    rng = random.Random(seed)
    amplitude = amplitude_for(1)
    plan = {0: [(0, 0, taps(rng))]}
    case, chips = build(seed + 1, blocks, amplitude, plan, sigma_for(amplitude, snr_db))
    return Stimulus(case, chips, paths, snr_db)


def two_path_stimulus(gains, spacing=8, snr_db=30.0):
    return channel_stimulus(lambda rng: two_path_taps(gains, spacing), snr_db, 51, paths=2)


def single_path_stimulus(delay, snr_db=30.0):
    return channel_stimulus(lambda rng: single_path_taps(rng, delay), snr_db, 61 + delay, paths=1)


def decaying_stimulus(seed):
    paths = 2 + seed % 3
    return channel_stimulus(lambda rng: multipath_taps(rng, paths, DECAY_DB), SNR_DB, seed, paths=paths)


def delay31_alone_stimulus():
    rng = random.Random(31)
    amplitude = amplitude_for(1)
    plan = {0: [(0, 0, single_path_taps(rng, 31))]}
    case, chips = build(33, 8, amplitude, plan, 0.0)
    for burst in case.bursts:
        burst.sigma2 = 0
    return Stimulus(case, chips)


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(root, name, case, notes):
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    words = fde.chip_words(fde.run(case))
    beats = [beat for burst in case.bursts for beat in fde.burst_beats(burst)]
    write_lines(os.path.join(directory, "samples.hex"), ["%08x" % word for word in case.samples])
    write_lines(os.path.join(directory, "bursts.hex"), ["%016x" % beat for beat in beats])
    write_lines(os.path.join(directory, "bursts.txt"), ["%d %d" % (b.block, b.user) for b in case.bursts])
    write_lines(os.path.join(directory, "chips.hex"), ["%08x" % word for word in words])
    settings = ["users_enabled %02x" % case.users_enabled,
                "blocks %d" % case.blocks,
                "chips %d" % len(words),
                "samples %d" % len(case.samples),
                "bursts %d" % len(case.bursts),
                "sigma2 %d" % case.bursts[0].sigma2]
    notes = ["generated by model/make_cases.py from fixed seeds"] + notes
    write_lines(os.path.join(directory, "case.txt"), settings + ["note " + note for note in notes])
    return len(words)


def main():
    names = sys.argv[1:] or sorted(CASES)
    for name in names:
        case, _, notes = CASES[name]()
        count = write_case(ROOT, name, case, notes)
        print("%s: %d samples, %d bursts, %d chips" % (name, len(case.samples), len(case.bursts), count))


if __name__ == "__main__":
    main()
