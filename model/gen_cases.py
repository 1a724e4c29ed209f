# ============================================================================
# gen_cases.py                     Test cases from the reference model
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys
import time

import rcu_model as rcu

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

MINIMUM_MARGIN = 1.25

# ============================================================================
# Stimulus helpers
# ============================================================================


def table_load(words):
    return [rcu.table_write(memory, word, words[memory][word])
            for memory in range(2) for word in range(rcu.TABLE_WORDS)]


def register_read(address):
    return rcu.readback(rcu.SPACE_REGISTERS, address=address)


def statistics_read(user, power):
    return rcu.readback(rcu.SPACE_STATISTICS, half=power, address=user)


def table_read(memory, word, half):
    return rcu.readback(rcu.SPACE_TABLE, half=half, memory=memory, address=word)


def pilot_pair(user, first, second):
    return [(rcu.pilot_tag(user, 0), rcu.pack_samples(first)),
            (rcu.pilot_tag(user, 1), rcu.pack_samples(second))]


def uniform_samples(in_phase, quadrature):
    return [(in_phase, quadrature)] * rcu.ANTENNAS


def interleave(primary, secondary, every):
    merged = []
    secondary = list(secondary)
    for count, transfer in enumerate(primary):
        merged.append(transfer)
        if (count + 1) % every == 0 and secondary:
            merged.append(secondary.pop(0))
    return merged + secondary


def default_table(random_source):
    codes = rcu.ranging_codes()
    unused = [[random_source.getrandbits(64) for _ in range(rcu.TABLE_WORDS - rcu.USED_WORDS)]
              for _ in range(2)]
    return codes, rcu.table_words([rcu.sign_bits(chips) for chips in codes], unused)


# ============================================================================
# Opportunities with a chosen set of detected codes
# ============================================================================


def choose_threshold(samples, words, present):
    received_energy = rcu.opportunity_energy(samples)
    highest = []
    for real, imaginary in rcu.correlation(samples, words):
        magnitude, _ = rcu.cordic(real, imaginary)
        highest.append(rcu.highest_threshold(magnitude, received_energy))
    upper = min(highest[code] for code in present)
    lower = max(highest[code] for code in range(rcu.CODES) if code not in present)
    margin = upper / max(lower + 1, 1)
    value = max(lower + 1, min(upper, round(math.sqrt((lower + 1) * upper))))
    return value, margin


def detected_opportunity(random_source, words, signals, noise):
    """signals: (code, chips, amplitude, phase step)."""
    present = {code for code, _, _, _ in signals}
    for _ in range(50):
        samples = rcu.opportunity_samples(
            random_source, [(chips, amplitude, step) for _, chips, amplitude, step in signals], noise)
        value, margin = choose_threshold(samples, words, present)
        if margin >= MINIMUM_MARGIN:
            return samples, value, margin
    raise RuntimeError(f"no threshold separates codes {sorted(present)}")


# ============================================================================
# Opportunities at the detection limit
# ============================================================================


def code_magnitudes(samples, words):
    return [rcu.cordic(real, imaginary)[0] for real, imaginary in rcu.correlation(samples, words)]


def edge_threshold(magnitudes, received_energy):
    """Highest THRESHOLD at which one code has M = H and another M = H + 1, or None."""
    present = set(magnitudes)
    best = None
    for magnitude in present:
        if magnitude + 1 not in present:
            continue
        lowest = rcu.highest_threshold(magnitude, received_energy) + 1
        highest = rcu.highest_threshold(magnitude + 1, received_energy)
        if lowest <= highest and (best is None or highest > best):
            best = highest
    return best


def sparse_samples(points):
    """points: (antenna, symbol, index, sample); every other sample is 0."""
    samples = [[[(0, 0)] * rcu.INDICES for _ in range(rcu.SYMBOLS)] for _ in range(rcu.ANTENNAS)]
    for antenna, symbol, index, value in points:
        samples[antenna][symbol][index] = value
    return samples


# ============================================================================
# Pilots
# ============================================================================


def user_pilots(random_source, channel, noise):
    samples = []
    for value in channel:
        in_phase = rcu.sat_signed(round(value.real + random_source.gauss(0.0, noise)), 12)
        quadrature = rcu.sat_signed(round(value.imag + random_source.gauss(0.0, noise)), 12)
        samples.append((in_phase, quadrature))
    return samples


def pilot_traffic(random_source, users, bursts):
    channels = {}
    for user in users:
        amplitude = random_source.uniform(100.0, 1400.0)
        channels[user] = [amplitude * cmath.exp(2j * math.pi * random_source.random())
                          for _ in range(rcu.ANTENNAS)]
    noises = {user: random_source.uniform(5.0, 150.0) for user in users}

    transfers = []
    order = list(users) + [random_source.choice(users) for _ in range(bursts - len(users))]
    for user in order:
        for _ in range(random_source.randint(1, 4)):
            transfers += pilot_pair(user,
                                    user_pilots(random_source, channels[user], noises[user]),
                                    user_pilots(random_source, channels[user], noises[user]))
    return transfers


# ============================================================================
# Cases
# ============================================================================


def case_workload(random_source):
    codes, words = default_table(random_source)
    stream = []

    # Configuration
    stream += table_load(words)
    stream.append(rcu.register_write(rcu.REGISTER_RANGING_TARGET, 400))
    stream.append(rcu.register_write(rcu.REGISTER_CINR_TARGET, 120))
    stream.append(register_read(rcu.REGISTER_THRESHOLD))

    users = random_source.sample(range(1, 255), 46) + [0, 255]
    pilots = pilot_traffic(random_source, users, 90)
    pilots.insert(40, (rcu.pilot_tag(users[3], 1), rcu.pack_samples(uniform_samples(5, -5))))
    pilots.insert(81, (rcu.pilot_tag(users[4], 0), rcu.pack_samples(uniform_samples(9, 9))))
    chunk = (len(pilots) + 2) // 3

    plans = [
        ([(3, 650, 0.010), (77, 560, -0.060), (130, 600, 0.200), (201, 520, 0.420)], 30.0),
        ([(12, 900, -0.020), (64, 1000, 0.330), (190, 850, -0.450), (255, 950, 0.070)], 60.0),
        ([(0, 250, 0.150), (3, 300, -0.250), (128, 280, 0.050), (248, 260, -0.100)], 25.0),
    ]
    thresholds = []
    for number, (plan, noise) in enumerate(plans):
        signals = [(code, codes[code], amplitude, step) for code, amplitude, step in plan]
        samples, value, margin = detected_opportunity(random_source, words, signals, noise)
        thresholds.append((value, margin, sorted(code for code, _, _ in plan)))
        ranging = rcu.opportunity_transfers(samples)

        # The first ranging transfer of an opportunity is held until the
        # previous one has been read, so registers written after it are its own.
        others = [rcu.register_write(rcu.REGISTER_THRESHOLD, value)]
        if number == 1:
            others.append(register_read(rcu.REGISTER_THRESHOLD))
            others.append(register_read(rcu.REGISTER_OPPORTUNITIES))
        if number == 2:
            others.append(rcu.register_write(rcu.REGISTER_RANGING_TARGET, rcu.field_bits(-200, 16)))
            others.append(register_read(rcu.REGISTER_OPPORTUNITIES))
            others.append((rcu.KIND_DATA << 14, random_source.getrandbits(96)))
        others += pilots[number * chunk:(number + 1) * chunk]
        stream.append(ranging[0])
        stream += interleave(ranging[1:-1], others, 2)
        stream.append(ranging[-1])

    # Readbacks and report
    stream.append(register_read(rcu.REGISTER_LONE_PILOTS))
    stream.append(register_read(rcu.REGISTER_BROKEN))
    stream.append(table_read(1, 200, 1))
    stream.append(statistics_read(users[0], 0))
    stream.append(statistics_read(users[0], 1))
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream.append(statistics_read(users[0], 1))
    notes = [f"opportunity {number}: codes {codes_present}, THRESHOLD {value} "
             f"(margin {margin:.2f})" for number, (value, margin, codes_present) in enumerate(thresholds)]
    return stream, notes


def case_config(random_source):
    stream = []
    registered = list(range(0x10)) + [0x40, 0x7F, 0x80, 0xFF]

    # Reset values
    for address in registered:
        stream.append(register_read(address))

    # Read-write registers
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, 0xBEEF, random_source.getrandbits(96), 0xF00))
    stream.append(rcu.register_write(rcu.REGISTER_RANGING_TARGET, 0x5A5A8001, random_source.getrandbits(96)))
    stream.append(rcu.register_write(rcu.REGISTER_CINR_TARGET, 0xFFFF7FFE, random_source.getrandbits(96)))
    for address in (rcu.REGISTER_THRESHOLD, rcu.REGISTER_RANGING_TARGET, rcu.REGISTER_CINR_TARGET):
        stream.append(register_read(address))
        stream.append(rcu.readback(rcu.SPACE_REGISTERS, half=1, memory=1, address=address))

    # Read-only and unlisted addresses
    for address in (0x00, 0x08, 0x09, 0x0A, 0x0B, 0x05, 0x06, 0x07, 0x0C, 0x0F, 0x40, 0xFF):
        stream.append(rcu.register_write(address, 0xFFFFFFFF))
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0x12345678))
    stream.append(statistics_read(0, 0))
    for address in registered:
        stream.append(register_read(address))

    # Code table words
    words = [0, 1, 63, 64, 107, 108, 109, 127, 128, 200, 214, 215] + list(range(216, 256))
    values = {}
    for memory in range(2):
        for word in words:
            values[(memory, word)] = random_source.getrandbits(64)
            stream.append(rcu.table_write(memory, word, values[(memory, word)],
                                          random_source.getrandbits(96), 0xE00))
    for memory in range(2):
        for word in words:
            stream.append(table_read(memory, word, 0))
            stream.append(table_read(memory, word, 1))
    stream.append(rcu.table_write(1, 255, 0xFFFFFFFF00000000))
    stream.append(rcu.table_write(0, 255, 0x00000000FFFFFFFF))
    stream.append(rcu.table_write(0, 0, 0x8000000000000001))
    for memory, word in ((0, 0), (0, 255), (1, 255), (1, 0)):
        stream.append(table_read(memory, word, 0))
        stream.append(table_read(memory, word, 1))

    # Statistics
    for user in (0, 17, 255):
        stream.append(statistics_read(user, 0))
        stream.append(statistics_read(user, 1))
    stream += pilot_pair(17, uniform_samples(100, -200), uniform_samples(110, -190))
    stream += pilot_pair(255, uniform_samples(-2048, 2047), uniform_samples(2047, -2048))
    stream += pilot_pair(0, uniform_samples(1, 0), uniform_samples(0, 1))
    for user in (0, 17, 255, 18):
        stream.append(statistics_read(user, 0))
        stream.append(statistics_read(user, 1))

    # Status bits
    stream.append((rcu.pilot_tag(9, 0), rcu.pack_samples(uniform_samples(3, 4))))
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream.append((rcu.pilot_tag(9, 1), rcu.pack_samples(uniform_samples(3, 4))))
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream.append((rcu.ranging_tag(0, 0), random_source.getrandbits(96)))
    stream.append((rcu.ranging_tag(0, 1), random_source.getrandbits(96)))
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream.append((rcu.ranging_tag(0, 3), random_source.getrandbits(96)))
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream.append(register_read(rcu.REGISTER_BROKEN))

    # Ignored transfers and other spaces
    stream.append((rcu.config_tag(3, 0xFFF), random_source.getrandbits(96)))
    stream.append((rcu.KIND_DATA << 14 | 0x3FFF, random_source.getrandbits(96)))
    stream.append(rcu.readback(3, half=1, memory=1, address=0x55, ignored_data=random_source.getrandbits(96)))
    stream.append(rcu.readback(3, address=0x00))
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream.append(statistics_read(17, 1))
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream.append(register_read(rcu.REGISTER_LONE_PILOTS))
    return stream, []


def case_cinr_users(random_source):
    stream = [rcu.register_write(rcu.REGISTER_CINR_TARGET, 40)]
    user_a, user_b, user_c, user_d = 3, 250, 0, 255

    def noisy(center, noise):
        return user_pilots(random_source, [center * cmath.exp(2j * math.pi * 0.1 * antenna)
                                           for antenna in range(rcu.ANTENNAS)], noise)

    # Users A, B, A at one pilot a cycle
    for _ in range(6):
        stream += pilot_pair(user_a, noisy(800, 30), noisy(800, 30))
        stream += pilot_pair(user_b, noisy(300, 60), noisy(300, 60))
        stream += pilot_pair(user_a, noisy(800, 30), noisy(800, 30))
    stream.append(statistics_read(user_a, 0))
    stream.append(statistics_read(user_a, 1))

    # Full-scale pilots of opposite sign
    stream += pilot_pair(user_c, uniform_samples(-2048, -2048), uniform_samples(2047, 2047))
    stream += pilot_pair(user_c, uniform_samples(2047, -2048), uniform_samples(-2048, 2047))
    stream += pilot_pair(user_c, uniform_samples(900, 900), uniform_samples(-1200, -1200))
    stream += pilot_pair(user_d, uniform_samples(1000, 0), uniform_samples(-1000, 0))
    stream += pilot_pair(user_a, noisy(800, 30), noisy(800, 30))

    # Report right after the pilots
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream += pilot_pair(user_b, noisy(300, 60), noisy(300, 60))
    stream.append(statistics_read(user_b, 0))
    stream.append(statistics_read(user_a, 0))

    # Lone pilots
    stream.append((rcu.pilot_tag(user_a, 0), rcu.pack_samples(noisy(800, 30))))
    stream.append((rcu.pilot_tag(user_b, 0), rcu.pack_samples(noisy(300, 60))))
    stream.append((rcu.pilot_tag(user_a, 1), rcu.pack_samples(noisy(800, 30))))
    stream.append(register_read(rcu.REGISTER_LONE_PILOTS))
    stream.append((rcu.pilot_tag(user_b, 1), rcu.pack_samples(noisy(300, 60))))
    stream.append((rcu.pilot_tag(user_a, 0), rcu.pack_samples(noisy(800, 30))))
    stream.append((rcu.pilot_tag(user_a, 0), rcu.pack_samples(noisy(800, 30))))
    stream.append(register_read(rcu.REGISTER_LONE_PILOTS))

    # First pilot held across a report
    stream.append(rcu.register_write(rcu.REGISTER_CINR_TARGET, 0x8000))
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream.append((rcu.pilot_tag(user_a, 1, 0x3E00), rcu.pack_samples(noisy(800, 30))))
    stream.append(statistics_read(user_a, 1))
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream.append(register_read(rcu.REGISTER_LONE_PILOTS))

    # Target extremes
    stream += pilot_pair(user_d, uniform_samples(1000, 0), uniform_samples(-1000, 0))
    stream += pilot_pair(user_c, noisy(1500, 10), noisy(1500, 10))
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream.append(rcu.register_write(rcu.REGISTER_CINR_TARGET, 0x7FFF))
    stream += pilot_pair(user_d, uniform_samples(1000, 0), uniform_samples(-1000, 0))
    stream += pilot_pair(user_c, noisy(1500, 10), noisy(1500, 10))
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream.append(statistics_read(user_d, 0))
    stream.append(statistics_read(user_d, 1))
    return stream, []


def case_cinr_saturation(random_source):
    user = 77
    stream = [rcu.register_write(rcu.REGISTER_CINR_TARGET, rcu.field_bits(-50, 16))]
    low, high = uniform_samples(-2048, -2048), uniform_samples(2047, 2047)

    def pairs(count):
        transfers = []
        for number in range(count):
            first, second = (low, high) if number % 2 == 0 else (high, low)
            transfers += pilot_pair(user, first, second)
        return transfers

    def read_both():
        return [statistics_read(user, 0), statistics_read(user, 1)]

    stream += pairs(8195)
    stream += read_both()
    stream += pairs(1)
    stream += read_both()
    stream += pairs(1)
    stream += read_both()
    stream.append(rcu.register_write(rcu.REGISTER_REPORT, 0))
    stream += read_both()
    stream.append(register_read(rcu.REGISTER_LONE_PILOTS))
    return stream, ["residual after 8,195 pairs, 8,196 pairs and 8,197 pairs"]


def case_broken(random_source):
    codes, words = default_table(random_source)
    stream = table_load(words)

    def positions(first, last):
        return [(rcu.ranging_tag(*divmod(position, rcu.INDICES)), random_source.getrandbits(96))
                for position in range(first, last)]

    def ranging(symbol, index):
        return (rcu.ranging_tag(symbol, index), random_source.getrandbits(96))

    # Ranging transfers while idle
    stream += [ranging(0, 5), ranging(1, 0), ranging(1, 143), ranging(0, 144), ranging(0, 255)]
    stream.append(register_read(rcu.REGISTER_BROKEN))

    # Missing index
    stream += positions(0, 10) + [ranging(0, 11)]
    stream.append(register_read(rcu.REGISTER_BROKEN))

    # Repeated index
    stream += positions(0, 21)
    stream.append(register_read(rcu.REGISTER_STATUS))
    stream += [ranging(0, 20)]
    stream.append(register_read(rcu.REGISTER_STATUS))

    # Index past 143
    stream += positions(0, 144) + [ranging(0, 144)]
    stream += positions(0, 287) + [ranging(1, 255)]
    stream += positions(0, 60) + [ranging(0, 60 + 144)]

    # Wrong symbol
    stream += positions(0, 10) + [ranging(1, 10)]
    stream += positions(0, 150) + [ranging(0, 6)]
    stream.append(register_read(rcu.REGISTER_BROKEN))

    # Start while loading, twice, then the third start completes
    signals = [(100, codes[100], 700, 0.125), (231, codes[231], 650, -0.3)]
    samples, value, margin = detected_opportunity(random_source, words, signals, 40.0)
    good = rcu.opportunity_transfers(samples)
    good = [(tag | (random_source.getrandbits(5) << 9), data) for tag, data in good]
    stream += positions(0, 100)
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, value))
    stream += [ranging(0, 0), good[0]]
    stream += good[1:]
    stream.append(register_read(rcu.REGISTER_BROKEN))

    # Idle transfer, then an opportunity that detects every code
    stream.append(ranging(1, 5))
    stream.append(register_read(rcu.REGISTER_OPPORTUNITIES))
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, 0))
    noise_only = rcu.opportunity_samples(random_source, [], 300.0)
    stream += rcu.opportunity_transfers(noise_only)
    stream.append(register_read(rcu.REGISTER_BROKEN))
    return stream, [f"first complete opportunity: codes [100, 231], THRESHOLD {value} "
                    f"(margin {margin:.2f})",
                    "second complete opportunity: noise only, THRESHOLD 0, all 256 codes"]


def case_table_midway(random_source):
    codes, words = default_table(random_source)
    stream = table_load(words)

    # Opportunity A, then a reload that leaves its signs as they were
    signals = [(40, codes[40], 700, 0.05), (100, codes[100], 650, -0.2), (250, codes[250], 600, 0.4)]
    samples, value, margin_a = detected_opportunity(random_source, words, signals, 40.0)
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, value))
    stream += rcu.opportunity_transfers(samples)
    unused = [[random_source.getrandbits(64) for _ in range(rcu.TABLE_WORDS - rcu.USED_WORDS)]
              for _ in range(2)]
    reload = [row[:rcu.USED_WORDS] + unused[memory] for memory, row in enumerate(words)]
    stream += table_load(reload)
    stream.append(table_read(0, 230, 1))

    # Opportunity B with code 40 replaced after its first transfer
    replacement = rcu.ranging_codes(permutation_base=9)[40]
    changed = [list(row) for row in reload]
    for pair, bit in enumerate(rcu.sign_bits(replacement)):
        memory, word, position = rcu.table_location(40, pair)
        changed[memory][word] = (changed[memory][word] & ~(1 << position)) | (bit << position)
    signals = [(40, replacement, 700, -0.1), (251, codes[251], 650, 0.3)]
    samples, value_b, margin_b = detected_opportunity(random_source, changed, signals, 40.0)
    ranging = rcu.opportunity_transfers(samples)
    stream.append(ranging[0])
    stream += [rcu.table_write(0, word, changed[0][word]) for word in range(rcu.PAIRS)]
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, value_b))
    stream += ranging[1:]
    stream.append(table_read(0, 5, 1))
    return stream, [f"opportunity A: codes [40, 100, 250], THRESHOLD {value} (margin {margin_a:.2f})",
                    f"opportunity B: codes [40 (new chips), 251], THRESHOLD {value_b} "
                    f"(margin {margin_b:.2f})"]


def case_quiet(random_source):
    codes, words = default_table(random_source)
    stream = [register_read(rcu.REGISTER_ID), register_read(rcu.REGISTER_THRESHOLD)]
    stream += table_load(words)

    # All-zero opportunity at the reset THRESHOLD
    zero = sparse_samples([])
    if any(code_magnitudes(zero, words)):
        raise RuntimeError("quiet: the zero opportunity has a code with M > 0")
    stream += rcu.opportunity_transfers(zero)

    # Three samples of 46 give products of +1 and -1 on pairs 0 and 1, so
    # M = 0 for every code whose two signs are equal, and E = 6,348 gives H = 0.
    quiet = sparse_samples([(2, 0, 0, (46, 0)), (2, 0, 1, (46, 0)), (2, 0, 2, (-46, 0))])
    received = rcu.opportunity_energy(quiet)
    detected = sum(magnitude > 0 for magnitude in code_magnitudes(quiet, words))
    if rcu.threshold(rcu.THRESHOLD_RESET, received) != 0 or detected in (0, rcu.CODES):
        raise RuntimeError("quiet: the quiet opportunity needs H = 0 and codes with M = 0 and M > 0")
    stream += rcu.opportunity_transfers(quiet)
    return stream, ["zero opportunity after reset: E 0, H 0, no code detected",
                    f"quiet opportunity: E {received}, H 0 at THRESHOLD 1024, "
                    f"{detected} codes with M > 0 detected, {rcu.CODES - detected} with M = 0 not"]


def case_threshold_edge(random_source):
    codes, words = default_table(random_source)
    stream = table_load(words)

    # Codes at M = H and M = H + 1, among the signal codes alone
    plan = [(21, 80, 0.10), (150, 80, -0.30), (201, 80, 0.37)]
    signals = [(codes[code], amplitude, step) for code, amplitude, step in plan]
    for _ in range(400):
        samples = rcu.opportunity_samples(random_source, signals, 10.0)
        received = rcu.opportunity_energy(samples)
        magnitudes = code_magnitudes(samples, words)
        value = edge_threshold(magnitudes, received)
        if value is None:
            continue
        limit = rcu.threshold(value, received)
        reached = {code for code, magnitude in enumerate(magnitudes) if magnitude >= limit}
        if reached <= {code for code, _, _ in plan}:
            break
    else:
        raise RuntimeError("threshold_edge: no draw puts two signal codes at M = H and M = H + 1")
    equal = [code for code, magnitude in enumerate(magnitudes) if magnitude == limit]
    above = [code for code, magnitude in enumerate(magnitudes) if magnitude == limit + 1]
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, value))
    stream += rcu.opportunity_transfers(samples)

    # THRESHOLD 0: pairs 6 and 15 carry equal products, so half the codes
    # cancel to M = 0. Full-scale samples at index 3 of every tile meet only
    # zeros in their pair and raise E far above the products.
    points = [(1, 1, index, (300, 200)) for index in (8, 9, 20, 21)]
    points += [(antenna, symbol, 4 * tile + 3, (2047, -2048))
               for antenna in range(rcu.ANTENNAS) for symbol in range(rcu.SYMBOLS) for tile in range(36)]
    sparse = sparse_samples(points)
    sparse_energy = rcu.opportunity_energy(sparse)
    sparse_magnitudes = code_magnitudes(sparse, words)
    detected = sum(magnitude > 0 for magnitude in sparse_magnitudes)
    if detected in (0, rcu.CODES) or max(sparse_magnitudes) > rcu.threshold(rcu.THRESHOLD_RESET, sparse_energy):
        raise RuntimeError("threshold_edge: the THRESHOLD 0 opportunity needs codes with M = 0 and M > 0")
    transfers = rcu.opportunity_transfers(sparse)
    stream.append(transfers[0])
    stream.append(rcu.register_write(rcu.REGISTER_THRESHOLD, 0))
    stream += transfers[1:]
    stream.append(register_read(rcu.REGISTER_THRESHOLD))
    return stream, [f"first opportunity: THRESHOLD {value}, E {received}, H {limit}, codes {equal} at "
                    f"M = H not detected, {above} at M = H + 1 detected, "
                    f"{sum(magnitude > limit for magnitude in magnitudes)} detected in all",
                    f"second opportunity: THRESHOLD 0, E {sparse_energy}, "
                    f"{detected} codes with M > 0 detected, {rcu.CODES - detected} with M = 0 not"]


CASES = [
    ("workload",        case_workload,        11),
    ("config",          case_config,          12),
    ("cinr_users",      case_cinr_users,      13),
    ("cinr_saturation", case_cinr_saturation, 14),
    ("broken",          case_broken,          15),
    ("table_midway",    case_table_midway,    16),
    ("quiet",           case_quiet,           17),
    ("threshold_edge",  case_threshold_edge,  18),
]

# ============================================================================
# Files
# ============================================================================


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def write_case(folder, name, transfers, lanes):
    model = rcu.RcuModel(lanes=lanes)
    model.run(transfers)
    unknown = [record for record in model.records if record.unknown]
    if unknown:
        raise RuntimeError(f"{name}: {len(unknown)} readback records depend on timing")

    size = write_lines(os.path.join(folder, f"{name}.stim.hex"),
                       [f"{len(transfers):028x}"]
                       + [f"{(tag << 96) | data:028x}" for tag, data in transfers])
    size += write_lines(os.path.join(folder, f"{name}.expect.hex"),
                        [f"{len(model.records):016x}"]
                        + [f"{record.value:016x}" for record in model.records])

    detector = [record for record in model.records
                if record.kind in (rcu.RECORD_RANGING, rcu.RECORD_SUMMARY)]
    flag_path = os.path.join(folder, f"{name}.flag.hex")
    if any(record.flag == rcu.FLAG_EITHER for record in detector):
        size += write_lines(flag_path, [f"{record.flag:x}" for record in detector])
    elif os.path.exists(flag_path):
        os.remove(flag_path)

    counts = {kind: sum(record.kind == kind for record in model.records)
              for kind in (rcu.RECORD_RANGING, rcu.RECORD_SUMMARY, rcu.RECORD_CINR, rcu.RECORD_READBACK)}
    either = sum(record.flag == rcu.FLAG_EITHER for record in detector)
    detected = [len(opportunity.detected) for opportunity in model.opportunities]
    return size, counts, either, detected, model


def write_readme(folder, rows, lanes):
    lines = [
        "Generated test cases",
        "====================",
        "",
        "Every file in this folder except this one is written by model/gen_cases.py",
        "from the reference model in model/rcu_model.py. Run ``python3 model/gen_cases.py``",
        "to write them again, and never edit them by hand.",
        "",
        "1. Files",
        "--------",
        "",
        "The files of a case NAME are described in the table below.",
        "",
        "==================  ============================================================",
        "File                Contents",
        "==================  ============================================================",
        "NAME.stim.hex       line 1 the number of transfers N (28 hex digits), then N",
        "                    lines of ``{tag[15:0], data[95:0]}`` (28 hex digits)",
        "NAME.expect.hex     line 1 the number of records (16 hex digits), then the",
        "                    records in the model's order (16 hex digits)",
        "NAME.flag.hex       one digit for each ranging or summary record, in order:",
        "                    0 or 1 where bit 59 is fixed, 2 where it depends on timing",
        "==================  ============================================================",
        "",
        "The model's order is correct within each kind of record. Ranging and summary",
        "records form one ordered stream, and CINR and readback records one stream each.",
        "A flag file exists only where some table flag depends on timing, and bit 59 of",
        "such a record is written as 0 in NAME.expect.hex. The records are those of",
        "revision 0x03, which detects a code when M > H, adjusts power by L(M) and",
        "takes the CINR as L(S) - L(R). Records of the ID register assume revision",
        f"0x03 and {lanes} lanes (``gen_cases.py --lanes``).",
        "",
        "2. Cases",
        "--------",
        "",
        "The cases are listed in the table below with the number of records of each",
        "kind.",
        "",
        "================  =========  =======  =======  =====  ========  ======",
        "Case              Transfers  Ranging  Summary  CINR   Readback  Either",
        "================  =========  =======  =======  =====  ========  ======",
    ]
    for name, transfers, counts, either, _ in rows:
        lines.append(f"{name:<16}  {transfers:>9}  {counts[rcu.RECORD_RANGING]:>7}  "
                     f"{counts[rcu.RECORD_SUMMARY]:>7}  {counts[rcu.RECORD_CINR]:>5}  "
                     f"{counts[rcu.RECORD_READBACK]:>8}  {either:>6}")
    lines += ["================  =========  =======  =======  =====  ========  ======", ""]
    lines += ["The codes, thresholds and margins of the opportunities, and other notes on", "the cases, are listed below.", ""]
    for name, _, _, _, notes in rows:
        for note in notes:
            lines.append(f"- {name}, {note}")
    write_lines(os.path.join(folder, "README.rst"), lines)


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--out", default=CASES_FOLDER)
    options = parser.parse_args(arguments)
    began = time.monotonic()
    os.makedirs(options.out, exist_ok=True)

    rows = []
    total = 0
    for name, build, seed in CASES:
        transfers, notes = build(random.Random(seed))
        size, counts, either, detected, _ = write_case(options.out, name, transfers, options.lanes)
        total += size
        rows.append((name, len(transfers), counts, either, notes))
        print(f"{name:<16} {len(transfers):>6} transfers {size:>8} bytes  "
              f"ranging {counts[rcu.RECORD_RANGING]:>3} summary {counts[rcu.RECORD_SUMMARY]} "
              f"cinr {counts[rcu.RECORD_CINR]:>3} readback {counts[rcu.RECORD_READBACK]:>3} "
              f"either {either:>3} detected {detected}")
        for note in notes:
            print(f"    {note}")
    write_readme(options.out, rows, options.lanes)
    print(f"total {total} bytes, {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
