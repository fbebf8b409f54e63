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


def multipath_impulses(rng, paths, decay_db=0.0):
    delays = pick(rng, paths, range(fde.LAST_DELAY + 1))
    antennas = []
    for _ in range(2):
        gains = [gauss(rng) * 10 ** (-decay_db * delay / 20) for delay in delays]
        norm = math.sqrt(sum(abs(g) ** 2 for g in gains))
        impulse = [0j] * fde.TAPS
        for delay, gain in zip(delays, gains):
            impulse[delay] = gain / norm
        antennas.append(impulse)
    return antennas


def multipath_taps(rng, paths, decay_db=0.0):
    return [quantize_taps(impulse) for impulse in multipath_impulses(rng, paths, decay_db)]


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
    # each user gives its chips, led by 31 earlier ones, and its channel epochs (first chip, impulse
    # response per antenna, and the carrier rotation per sample or None)
    antennas = []
    for antenna in range(2):
        signal = np.zeros(count, dtype=complex)
        for chips, epochs in users:
            for number, (start, channel, rotation) in enumerate(epochs):
                end = epochs[number + 1][0] if number + 1 < len(epochs) else count
                full = np.convolve(chips, channel[antenna])[fde.TAPS - 1:fde.TAPS - 1 + count]
                if rotation is None:
                    signal[start:end] += full[start:end]
                else:
                    signal[start:end] += full[start:end] * rotation[start:end]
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
        users.append((sent, [(start, [impulse(t) for t in taps], None) for _, start, taps in plan[user]]))
    samples = receive(rng, count, users, sigma)
    sigma2 = noise_sigma2(amplitude, sigma)
    bursts = sorted((block, user, taps) for user in plan for block, _, taps in plan[user])
    bursts = [fde.Burst(block, user, sigma2, taps) for block, user, taps in bursts]
    if users_enabled is None:
        users_enabled = sum(1 << user for user in plan)
    return fde.Case(samples, bursts, users_enabled, blocks), chips


# final revision: users with a carrier offset

class Epoch:
    # a channel and carrier offset in the samples from chip first on; rate is the offset in 2^-24
    # turn a chip (the offset word's step unless given), and the phase runs on across epochs
    def __init__(self, first, channel, step, rate=None):
        self.first = first
        self.channel = channel
        self.step = step
        self.rate = step if rate is None else rate


class Estimate:
    # a burst taken on in block, from epoch, with its taps rotated to the phase at chip reference
    # (which may lie before chip 0); window is the block whose take-on its offset write precedes,
    # None where the staged word is used again
    def __init__(self, block, epoch, reference, window, taps_sent=fde.TAPS, word_reference=None):
        self.block = block
        self.epoch = epoch
        self.reference = reference
        self.window = window
        self.taps_sent = taps_sent
        self.word_reference = reference if word_reference is None else word_reference


def epoch_phases(epochs, phase0):
    # phase in 2^-24 turn at the first chip of each epoch
    phases = [phase0]
    for before, after in zip(epochs, epochs[1:]):
        phases.append(phases[-1] + before.rate * (after.first - before.first))
    return phases


def carrier_phase(epochs, phases, number, chip):
    return phases[number] + epochs[number].rate * (chip - epochs[number].first)


def rotate_taps(channel, turns):
    return [quantize_taps(np.array(impulse) * np.exp(2j * np.pi * turns)) for impulse in channel]


def build_rotated(seed, blocks, amplitude, plan, sigma, writes=(), users_enabled=None):
    # plan maps each user to (epochs, estimates); writes are further offset writes (window, user, word)
    rng = random.Random(seed)
    count = sample_count(blocks)
    chip_numbers = np.arange(count)
    chips = {}
    users = []
    bursts = []
    offsets = [fde.OffsetWrite(window, user, word) for window, user, word in writes]
    for user in sorted(plan):
        epochs, estimates = plan[user]
        sent = qpsk(rng, count + fde.TAPS - 1, amplitude)
        chips[user] = sent[fde.TAPS - 1:]
        phases = epoch_phases(epochs, rng.random() * (1 << fde.PHASE_BITS))
        user_epochs = []
        for number, epoch in enumerate(epochs):
            turns = carrier_phase(epochs, phases, number, chip_numbers) / (1 << fde.PHASE_BITS)
            user_epochs.append((epoch.first, [np.array(i) for i in epoch.channel], np.exp(2j * np.pi * turns)))
        users.append((sent, user_epochs))
        for estimate in estimates:
            epoch = epochs[estimate.epoch]
            turns = carrier_phase(epochs, phases, estimate.epoch, estimate.reference) / (1 << fde.PHASE_BITS)
            bursts.append((estimate.block, user, rotate_taps(epoch.channel, turns), estimate.taps_sent))
            if estimate.window is not None:
                word = fde.offset_word(epoch.step, estimate.word_reference)
                offsets.append(fde.OffsetWrite(estimate.window, user, word))
    samples = receive(rng, count, users, sigma)
    sigma2 = noise_sigma2(amplitude, sigma)
    bursts = [fde.Burst(block, user, sigma2, taps, sent) for block, user, taps, sent in sorted(bursts, key=lambda b: b[0])]
    offsets.sort(key=lambda write: write.block)
    if users_enabled is None:
        users_enabled = sum(1 << user for user in plan)
    return fde.Case(samples, bursts, users_enabled, blocks, offsets), chips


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


# final revision cases

DEROTATION_STEPS = ((1311, -2750, 6890, -5200, 420, -6600, 3333, -90),
                    (1450, -2600, 6100, 4800, -350, -6950, 3000, 155))
DEROTATION_REFERENCES = (100, 40, -236, 500, 1000, 700, 1200, 1500)
ABANDONED_USER = 3
ABANDONED_TAPS = 20


def derotation():
    rng = random.Random(71)
    amplitude = amplitude_for(8)
    plan = {}
    for user in range(8):
        late = user == ABANDONED_USER
        epochs = [Epoch(0, multipath_impulses(rng, 2 + user % 3), DEROTATION_STEPS[0][user]),
                  Epoch(fde.STEP * (17 if late else 9 + user), multipath_impulses(rng, 2 + (user + 1) % 3),
                        DEROTATION_STEPS[1][user])]
        # round 1: all words before block 0, so user u's word waits staged until block u takes it on
        estimates = [Estimate(user, 0, DEROTATION_REFERENCES[user], 0)]
        # round 2: users 0 to 3 written before block 8, users 4 to 7 each before its own block
        second = fde.STEP * (8 + user) + 100 + 13 * user
        if user == 6:
            # a reference 5 chips after the first chip of block 15, where the word is first used
            second = fde.STEP * 15 + 12 + 5
        window = 8 if user < 4 else 8 + user
        if late:
            estimates.append(Estimate(8 + user, 1, second, window, ABANDONED_TAPS))
            estimates.append(Estimate(16, 1, second, None))
        else:
            estimates.append(Estimate(8 + user, 1, second, window))
        if user == 5:
            # written after block 13 took on user 5, so it waits for the burst of block 17
            estimates.append(Estimate(17, 1, fde.STEP * 14 + 50, 14))
        plan[user] = (epochs, estimates)
    case, chips = build_rotated(72, 19, amplitude, plan, sigma_for(amplitude))
    notes = ["final revision: eight users, each with its own carrier offset, an update every block 0 to 17",
             "user u's offset word is written before block 0 and taken on with its burst in block u",
             "user %d's burst of block 11 is cut after %d taps and abandoned, its staged word goes with the "
             "burst of block 16" % (ABANDONED_USER, ABANDONED_TAPS),
             "user 5's word written before block 14 waits for its burst of block 17",
             "user 6's second reference lies 5 chips after the first chip of block 15",
             "each user's second channel and offset are in the samples from chip 224 * (9 + user), "
             "user 3's from chip 224 * 17"]
    return case, chips, notes, []


OVERRUN_USERS = {1: (5000, 60), 4: (-3100, -36), 6: (777, 300)}
OVERRUN_STALL_BLOCK = 4
OVERRUN_STALL_CYCLES = 30000


def derotation_overrun():
    rng = random.Random(81)
    amplitude = amplitude_for(len(OVERRUN_USERS))
    plan = {}
    for number, (user, (step, reference)) in enumerate(sorted(OVERRUN_USERS.items())):
        epochs = [Epoch(0, multipath_impulses(rng, 2 + number), step)]
        plan[user] = (epochs, [Estimate(number, 0, reference, 0)])
    # a word with no update after it, written during the stall: never in use
    writes = [(6, 4, fde.offset_word(-3000, 1400))]
    case, chips = build_rotated(82, 12, amplitude, plan, sigma_for(amplitude), writes)
    words = fde.chip_words(fde.run(case))
    stall_after = 1 + next(n for n, w in enumerate(words) if w >> 28 == OVERRUN_STALL_BLOCK and w >> 27 & 1)
    notes = ["final revision: users 1, 4 and 6 with carrier offsets, bursts in blocks 0 to 2",
             "for the overrun run: chip_ready low for %d cycles from the first chip of block %d"
             % (OVERRUN_STALL_CYCLES, OVERRUN_STALL_BLOCK),
             "user 4's word written before block 6 is never taken on"]
    return case, chips, notes, ["stall_after %d" % stall_after, "stall_cycles %d" % OVERRUN_STALL_CYCLES]


FINAL_CASES = {"derotation": derotation, "derotation_overrun": derotation_overrun}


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


CHIP_RATE = 3.84e6
SLOT_CHIPS = 2560


def steady_offset_stimulus(hz=300.0, slots=3, snr_db=30.0, blocks=25, keep_reference=False):
    # one user with a steady carrier offset and a new estimate every slot: slot k's taps hold the
    # rotation at the middle of slot k - 1 and go with the first block whose header follows the
    # slot's start; with keep_reference every word keeps the first reference, so the derotator's
    # phase runs on from it and only the step would change at an update
    rng = random.Random(91)
    amplitude = amplitude_for(1)
    rate = hz / CHIP_RATE * (1 << fde.PHASE_BITS)
    epochs = [Epoch(0, multipath_impulses(rng, 4), round(rate), rate)]
    estimates = []
    for slot in range(slots):
        block = max(0, -(-(SLOT_CHIPS * slot - 255) // fde.STEP))
        reference = SLOT_CHIPS * slot - SLOT_CHIPS // 2
        word_reference = -SLOT_CHIPS // 2 if keep_reference else reference
        estimates.append(Estimate(block, 0, reference, block, word_reference=word_reference))
    case, chips = build_rotated(92, blocks, amplitude, {0: (epochs, estimates)}, sigma_for(amplitude, snr_db))
    return Stimulus(case, chips, 4, snr_db)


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


def write_case(root, name, case, notes, extra=()):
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
    if case.offsets:
        # the final revision's files
        cut = [(number, b.taps_sent) for number, b in enumerate(case.bursts) if b.abandoned]
        write_lines(os.path.join(directory, "offsets.txt"),
                    ["%d %d %08x" % (w.block, w.user, w.word) for w in case.offsets])
        write_lines(os.path.join(directory, "abandoned.txt"), ["%d %d" % item for item in cut])
        settings += ["revision final", "offsets %d" % len(case.offsets), "abandoned %d" % len(cut)]
    settings += list(extra)
    notes = ["generated by model/make_cases.py from fixed seeds"] + notes
    write_lines(os.path.join(directory, "case.txt"), settings + ["note " + note for note in notes])
    return len(words)


def make(name):
    if name in CASES:
        case, _, notes = CASES[name]()
        return case, notes, []
    case, _, notes, extra = FINAL_CASES[name]()
    return case, notes, extra


def main():
    names = sys.argv[1:] or sorted(CASES) + sorted(FINAL_CASES)
    for name in names:
        case, notes, extra = make(name)
        count = write_case(ROOT, name, case, notes, extra)
        print("%s: %d samples, %d bursts, %d offset writes, %d chips"
              % (name, len(case.samples), len(case.bursts), len(case.offsets), count))


if __name__ == "__main__":
    main()
