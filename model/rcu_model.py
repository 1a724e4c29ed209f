# ============================================================================
# rcu_model.py                     Transaction-level reference model
# ============================================================================

import bisect
import cmath
import math
import sys
from dataclasses import dataclass, field

# ============================================================================
# Constants
# ============================================================================

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
               41,   20,   10,   5,    3,   1,   1,   0)

LEVEL_TABLE = (69,   204,  335,  462,  585,  705,  822,  936,
               1048, 1156, 1262, 1365, 1466, 1565, 1662, 1757,
               1849, 1940, 2029, 2116, 2202, 2286, 2368, 2449,
               2528, 2606, 2683, 2758, 2832, 2905, 2977, 3048)

KIND_DATA    = 0
KIND_RANGING = 1
KIND_PILOT   = 2
KIND_CONFIG  = 3

OPERATION_REGISTER_WRITE = 0
OPERATION_READBACK       = 1
OPERATION_TABLE_WRITE    = 2

SPACE_REGISTERS  = 0
SPACE_TABLE      = 1
SPACE_STATISTICS = 2

RECORD_RANGING  = 0x1
RECORD_SUMMARY  = 0x2
RECORD_CINR     = 0x3
RECORD_READBACK = 0x4

REGISTER_ID             = 0x00
REGISTER_THRESHOLD      = 0x01
REGISTER_RANGING_TARGET = 0x02
REGISTER_CINR_TARGET    = 0x03
REGISTER_REPORT         = 0x04
REGISTER_LONE_PILOTS    = 0x08
REGISTER_BROKEN         = 0x09
REGISTER_OPPORTUNITIES  = 0x0A
REGISTER_STATUS         = 0x0B

THRESHOLD_RESET = 0x0400
ID_VERSION      = 0x03

ANTENNAS       = 4
SYMBOLS        = 2
INDICES        = 144
POSITIONS      = SYMBOLS * INDICES
PAIRS          = 108
CODES          = 256
CODES_PER_PASS = 8
PASSES         = CODES // CODES_PER_PASS
USERS          = 256
TABLE_WORDS    = 256
USED_WORDS     = 2 * PAIRS

FLAG_ZERO   = 0
FLAG_ONE    = 1
FLAG_EITHER = 2

NEVER = math.inf

# ============================================================================
# Integer helpers
# ============================================================================


def wrap_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat_signed(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat_unsigned(value, width):
    return max(0, min((1 << width) - 1, value))


def field_bits(value, width):
    return value & ((1 << width) - 1)


# ============================================================================
# Sample and tag encoding
# ============================================================================


def unpack_samples(data):
    samples = []
    for antenna in range(ANTENNAS):
        in_phase = wrap_signed(data >> (84 - 24 * antenna), 12)
        quadrature = wrap_signed(data >> (72 - 24 * antenna), 12)
        samples.append((in_phase, quadrature))
    return samples


def pack_samples(samples):
    data = 0
    for antenna, (in_phase, quadrature) in enumerate(samples):
        assert -2048 <= in_phase <= 2047 and -2048 <= quadrature <= 2047
        data |= field_bits(in_phase, 12) << (84 - 24 * antenna)
        data |= field_bits(quadrature, 12) << (72 - 24 * antenna)
    return data


def energy(samples):
    return sum(i * i + q * q for i, q in samples)


def ranging_tag(symbol, index, ignored=0):
    return (KIND_RANGING << 14) | (ignored & 0x3E00) | ((symbol & 1) << 8) | (index & 0xFF)


def pilot_tag(user, second, ignored=0):
    return (KIND_PILOT << 14) | (ignored & 0x3E00) | ((second & 1) << 8) | (user & 0xFF)


def config_tag(operation, low_bits):
    return (KIND_CONFIG << 14) | ((operation & 3) << 12) | (low_bits & 0xFFF)


def register_write(address, value, ignored_data=0, ignored_tag=0):
    tag = config_tag(OPERATION_REGISTER_WRITE, (ignored_tag & 0xF00) | (address & 0xFF))
    data = (ignored_data & ~0xFFFFFFFF & ((1 << 96) - 1)) | (value & 0xFFFFFFFF)
    return tag, data


def readback(space, half=0, memory=0, address=0, ignored_data=0):
    low_bits = ((space & 3) << 10) | ((half & 1) << 9) | ((memory & 1) << 8) | (address & 0xFF)
    return config_tag(OPERATION_READBACK, low_bits), ignored_data & ((1 << 96) - 1)


def table_write(memory, word, value, ignored_data=0, ignored_tag=0):
    tag = config_tag(OPERATION_TABLE_WRITE, (ignored_tag & 0xE00) | ((memory & 1) << 8) | (word & 0xFF))
    data = (ignored_data & ~((1 << 64) - 1) & ((1 << 96) - 1)) | (value & ((1 << 64) - 1))
    return tag, data


def pair_indices(pair):
    tile, member = divmod(pair, 3)
    first = 4 * tile + member
    return first, first + 1


# ============================================================================
# Arithmetic of the datapath
# ============================================================================


def differential_product(first, second):
    in_phase_1, quadrature_1 = first
    in_phase_2, quadrature_2 = second
    real = in_phase_2 * in_phase_1 + quadrature_2 * quadrature_1
    imaginary = quadrature_2 * in_phase_1 - in_phase_2 * quadrature_1
    return (sat_signed((real + 2048) >> 12, 12), sat_signed((imaginary + 2048) >> 12, 12))


def cordic(x, y):
    x = wrap_signed(x, 24)
    y = wrap_signed(y, 24)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        x = wrap_signed(x, 24)
        y = wrap_signed(y, 24)
        z &= 0xFFFF
    return x, z


def level(value):
    if value <= 0:
        return 0
    position = value.bit_length() - 1
    fraction = ((value << 5) >> position) - 32
    return (3083 * position + LEVEL_TABLE[fraction] + 128) >> 8


def threshold(threshold_register, received_energy):
    return (threshold_register * received_energy) >> 24


# ============================================================================
# Code table
# ============================================================================


def table_location(code, pair):
    memory = code // 128
    half = (code % 128) // 64
    return memory, PAIRS * half + pair, code % 64


def sign_bits(chips):
    signs = []
    for pair in range(PAIRS):
        first, second = pair_indices(pair)
        signs.append(chips[first] ^ chips[second])
    return signs


def table_words(signs_per_code, unused_words=None):
    words = [[0] * TABLE_WORDS for _ in range(2)]
    for code, signs in enumerate(signs_per_code):
        for pair, bit in enumerate(signs):
            memory, word, position = table_location(code, pair)
            words[memory][word] |= bit << position
    if unused_words is not None:
        for memory in range(2):
            for word in range(USED_WORDS, TABLE_WORDS):
                words[memory][word] = unused_words[memory][word - USED_WORDS]
    return words


def table_sign(words, code, pair):
    memory, word, position = table_location(code, pair)
    return (words[memory][word] >> position) & 1


def ranging_codes(permutation_base=0, count=CODES):
    # Ranging code generator of IEEE Std 802.16-2009, section 8.4.7.3: a PRBS
    # with generator polynomial 1 + x + x^4 + x^7 + x^15, and code n made of
    # output bits 144n to 144n + 143. The seed (0010101 followed by seven bits
    # of the permutation base) and its mapping onto the register cells are this
    # project's own choice for tests. The block is table-driven, so the codes
    # are configuration and not part of the design.
    seed = (0b00101011 << 7) | (permutation_base & 0x7F)
    cells = [(seed >> (14 - position)) & 1 for position in range(15)]
    chips = []
    for _ in range(count * INDICES):
        output = cells[0] ^ cells[3] ^ cells[6] ^ cells[14]
        chips.append(output)
        cells = [output] + cells[:-1]
    return [chips[INDICES * code:INDICES * (code + 1)] for code in range(count)]


# ============================================================================
# Test signal
# ============================================================================


def opportunity_samples(random_source, signals, noise=0.0):
    """signals: (chips, amplitude, phase step in turns per subcarrier)."""
    samples = [[[None] * INDICES for _ in range(SYMBOLS)] for _ in range(ANTENNAS)]
    for antenna in range(ANTENNAS):
        for symbol in range(SYMBOLS):
            phases = [random_source.random() for _ in signals]
            for index in range(INDICES):
                value = 0j
                for (chips, amplitude, step), phase in zip(signals, phases):
                    sign = 1 - 2 * chips[index]
                    value += sign * amplitude * cmath.exp(2j * math.pi * (step * index + phase))
                in_phase = value.real + random_source.gauss(0.0, noise)
                quadrature = value.imag + random_source.gauss(0.0, noise)
                samples[antenna][symbol][index] = (
                    sat_signed(round(in_phase), 12),
                    sat_signed(round(quadrature), 12))
    return samples


def opportunity_transfers(samples):
    transfers = []
    for position in range(POSITIONS):
        symbol, index = divmod(position, INDICES)
        data = pack_samples([samples[antenna][symbol][index] for antenna in range(ANTENNAS)])
        transfers.append((ranging_tag(symbol, index), data))
    return transfers


def opportunity_energy(samples):
    return sum(i * i + q * q
               for antenna in samples for symbol in antenna for i, q in symbol)


def correlation(samples, words):
    """Returns (real, imaginary) of C[c] for every code."""
    pair_sums = []
    for pair in range(PAIRS):
        first, second = pair_indices(pair)
        real = imaginary = 0
        for antenna in range(ANTENNAS):
            for symbol in range(SYMBOLS):
                product = differential_product(samples[antenna][symbol][first],
                                               samples[antenna][symbol][second])
                real += product[0]
                imaginary += product[1]
        pair_sums.append((real, imaginary))
    sums = []
    for code in range(CODES):
        real = imaginary = 0
        for pair in range(PAIRS):
            if table_sign(words, code, pair):
                real -= pair_sums[pair][0]
                imaginary -= pair_sums[pair][1]
            else:
                real += pair_sums[pair][0]
                imaginary += pair_sums[pair][1]
        sums.append((real, imaginary))
    return sums


# Revision 0x02. Parts of revision 0x01 detect M >= H, so every code of an
# opportunity with H = 0, zero samples included.
def detected(magnitude, threshold_register, received_energy):
    return magnitude > threshold(threshold_register, received_energy)


def highest_threshold(magnitude, received_energy):
    """Largest THRESHOLD at which a code of this magnitude is detected, -1 if none."""
    if magnitude == 0:
        return -1
    if received_energy == 0:
        return 0xFFFF
    return min(0xFFFF, ((magnitude << 24) - 1) // received_energy)


# ============================================================================
# Records
# ============================================================================


def ranging_record(flag, code, adjustment, angle, magnitude):
    return ((RECORD_RANGING << 60) | ((flag & 1) << 59) | (code << 48)
            | (field_bits(adjustment, 16) << 32) | (angle << 16) | ((magnitude >> 8) & 0xFFFF))


def summary_record(flag, detected, received_energy):
    return ((RECORD_SUMMARY << 60) | ((flag & 1) << 59) | (detected << 50)
            | field_bits(received_energy, 34))


def cinr_record(user, adjustment, cinr, power_level):
    return ((RECORD_CINR << 60) | (user << 48) | (field_bits(adjustment, 16) << 32)
            | (field_bits(cinr, 16) << 16) | power_level)


def readback_record(tag, data):
    return (RECORD_READBACK << 60) | ((tag & 0xFFF) << 48) | (data & 0xFFFFFFFF)


@dataclass
class Record:
    kind: int
    value: int
    transfer: int
    flag: int | None = None
    unknown: int = 0
    opportunity: int | None = None
    code: int | None = None
    register: int | None = None


@dataclass
class Opportunity:
    number: int
    last_transfer: int
    received_energy: int
    threshold: int
    ranging_target: int
    words: list
    records: list = field(default_factory=list)
    detected: list = field(default_factory=list)
    magnitudes: list = field(default_factory=list)


class TimingError(Exception):
    pass


# ============================================================================
# Block model
# ============================================================================


class RcuModel:

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.words = [[0] * TABLE_WORDS for _ in range(2)]
        self.records = []
        self.opportunities = []
        self.transfer = 0
        self.ranging_transfers = []
        self.table_writes = []
        self.latched_writes = []
        self.report_writes = []
        self.report_closers = []
        self.finished = False
        self.reset()

    # ------------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------------

    def reset(self):
        """State after reset with no opportunity in flight. The table survives."""
        self.threshold = THRESHOLD_RESET
        self.ranging_target = 0
        self.cinr_target = 0
        self.lone_pilots = 0
        self.broken = 0
        self.opportunity_count = 0
        self.loading = False
        self.expected = 0
        self.samples = None
        self.received_energy = 0
        self.held_pilot = None
        self.power = [0] * USERS
        self.residual = [0] * USERS

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------

    def run(self, transfers):
        for tag, data in transfers:
            self.step(tag, data)
        return self.finish()

    def step(self, tag, data):
        assert not self.finished
        kind = (tag >> 14) & 3
        if kind == KIND_RANGING:
            self.ranging(tag, data)
        elif kind == KIND_PILOT:
            self.pilot(tag, data)
        elif kind == KIND_CONFIG:
            self.config(tag, data)
        self.transfer += 1

    # ------------------------------------------------------------------------
    # Opportunity assembly
    # ------------------------------------------------------------------------

    def ranging(self, tag, data):
        self.ranging_transfers.append(self.transfer)
        symbol = (tag >> 8) & 1
        index = tag & 0xFF
        start = symbol == 0 and index == 0
        expected = divmod(self.expected, INDICES)

        if not self.loading:
            if start:
                self.begin_opportunity(data)
            return

        if (symbol, index) == expected:
            self.store_sample(symbol, index, data)
            self.expected += 1
            if self.expected == POSITIONS:
                self.loading = False
                self.correlate()
        elif start:
            self.broken = min(0xFFFF, self.broken + 1)
            self.begin_opportunity(data)
        else:
            self.broken = min(0xFFFF, self.broken + 1)
            self.loading = False

    def begin_opportunity(self, data):
        self.loading = True
        self.samples = [[[None] * INDICES for _ in range(SYMBOLS)] for _ in range(ANTENNAS)]
        self.received_energy = 0
        self.expected = 1
        self.store_sample(0, 0, data)

    def store_sample(self, symbol, index, data):
        samples = unpack_samples(data)
        self.received_energy += energy(samples)
        for antenna in range(ANTENNAS):
            self.samples[antenna][symbol][index] = samples[antenna]

    # ------------------------------------------------------------------------
    # Correlation and detection
    # ------------------------------------------------------------------------

    def correlate(self):
        # The model correlates at the opportunity's last transfer, with the
        # table and registers in force there. finish() checks that no later
        # transfer could have changed what the block uses.
        self.opportunity_count = (self.opportunity_count + 1) & 0xFFFF
        opportunity = Opportunity(
            number=len(self.opportunities),
            last_transfer=self.transfer,
            received_energy=self.received_energy,
            threshold=self.threshold,
            ranging_target=wrap_signed(self.ranging_target, 16),
            words=[list(memory) for memory in self.words])
        self.opportunities.append(opportunity)

        for code, (real, imaginary) in enumerate(correlation(self.samples, self.words)):
            magnitude, angle = cordic(real, imaginary)
            opportunity.magnitudes.append(magnitude)
            if not detected(magnitude, opportunity.threshold, opportunity.received_energy):
                continue
            # Revision 0x03. Parts of revisions 0x01 and 0x02 subtract 2 L(M).
            adjustment = sat_signed(opportunity.ranging_target - level(magnitude), 16)
            record = Record(RECORD_RANGING, ranging_record(0, code, adjustment, angle, magnitude),
                            self.transfer, flag=FLAG_ZERO, opportunity=opportunity.number, code=code)
            opportunity.detected.append(code)
            opportunity.records.append(record)
            self.records.append(record)

        record = Record(RECORD_SUMMARY,
                        summary_record(0, len(opportunity.detected), opportunity.received_energy),
                        self.transfer, flag=FLAG_ZERO, opportunity=opportunity.number)
        opportunity.records.append(record)
        self.records.append(record)
        self.samples = None

    # ------------------------------------------------------------------------
    # Pilots
    # ------------------------------------------------------------------------

    def pilot(self, tag, data):
        self.report_closers.append(self.transfer)
        user = tag & 0xFF
        second = (tag >> 8) & 1
        samples = unpack_samples(data)

        if not second:
            if self.held_pilot is not None:
                self.count_lone(1)
            self.held_pilot = (user, samples)
            return

        if self.held_pilot is not None and self.held_pilot[0] == user:
            self.add_pair(user, self.held_pilot[1], samples)
            self.held_pilot = None
            return

        self.count_lone(1)
        if self.held_pilot is not None:
            self.count_lone(1)
            self.held_pilot = None

    def count_lone(self, count):
        self.lone_pilots = min(0xFFFF, self.lone_pilots + count)

    def add_pair(self, user, first, second):
        power_add = (energy(first) + energy(second)) >> 8
        residual_sum = 0
        for (in_phase_1, quadrature_1), (in_phase_2, quadrature_2) in zip(first, second):
            residual_sum += (in_phase_2 - in_phase_1) ** 2 + (quadrature_2 - quadrature_1) ** 2
        self.power[user] = sat_unsigned(self.power[user] + power_add, 32)
        self.residual[user] = sat_unsigned(self.residual[user] + (residual_sum >> 8), 32)

    def report(self):
        self.report_writes.append(self.transfer)
        self.report_closers.append(self.transfer)
        target = wrap_signed(self.cinr_target, 16)
        for user in range(USERS):
            power, residual = self.power[user], self.residual[user]
            if power == 0 and residual == 0:
                continue
            power_level = level(power)
            # Revision 0x03: the signal is P - R, and 0 when P <= R. Parts of
            # revisions 0x01 and 0x02 report L(P) - L(R).
            signal = power - residual if power > residual else 0
            cinr = level(signal) - level(residual)
            adjustment = sat_signed(target - cinr, 16)
            self.records.append(Record(RECORD_CINR, cinr_record(user, adjustment, cinr, power_level),
                                       self.transfer))
            self.power[user] = 0
            self.residual[user] = 0

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def config(self, tag, data):
        operation = (tag >> 12) & 3
        if operation == OPERATION_REGISTER_WRITE:
            self.write_register(tag & 0xFF, data & 0xFFFFFFFF)
        elif operation == OPERATION_READBACK:
            self.readback(tag)
        elif operation == OPERATION_TABLE_WRITE:
            memory = (tag >> 8) & 1
            word = tag & 0xFF
            value = data & ((1 << 64) - 1)
            self.table_writes.append((self.transfer, memory, word, value))
            self.words[memory][word] = value

    def write_register(self, address, value):
        if address == REGISTER_THRESHOLD:
            self.threshold = value & 0xFFFF
            self.latched_writes.append((self.transfer, address, self.threshold))
        elif address == REGISTER_RANGING_TARGET:
            self.ranging_target = value & 0xFFFF
            self.latched_writes.append((self.transfer, address, self.ranging_target))
        elif address == REGISTER_CINR_TARGET:
            self.cinr_target = value & 0xFFFF
        elif address == REGISTER_REPORT:
            self.report()

    def status(self):
        # Bits 1 and 2 are given as 0 here; finish() marks them unknown
        # wherever the block's timing decides them.
        return (int(self.loading) << 0) | (int(self.held_pilot is not None) << 3)

    def read_register(self, address):
        values = {
            REGISTER_ID:             (ID_VERSION << 8) | (self.lanes & 0xFF),
            REGISTER_THRESHOLD:      self.threshold,
            REGISTER_RANGING_TARGET: self.ranging_target,
            REGISTER_CINR_TARGET:    self.cinr_target,
            REGISTER_LONE_PILOTS:    self.lone_pilots,
            REGISTER_BROKEN:         self.broken,
            REGISTER_OPPORTUNITIES:  self.opportunity_count,
            REGISTER_STATUS:         self.status(),
        }
        return values.get(address, 0)

    def readback(self, tag):
        space = (tag >> 10) & 3
        half = (tag >> 9) & 1
        memory = (tag >> 8) & 1
        address = tag & 0xFF
        register = None
        if space == SPACE_REGISTERS:
            data = self.read_register(address)
            register = address
        elif space == SPACE_TABLE:
            data = (self.words[memory][address] >> (32 * half)) & 0xFFFFFFFF
        elif space == SPACE_STATISTICS:
            self.report_closers.append(self.transfer)
            data = self.power[address] if half else self.residual[address]
        else:
            data = 0
        self.records.append(Record(RECORD_READBACK, readback_record(tag, data), self.transfer,
                                   register=register))

    # ------------------------------------------------------------------------
    # Timing-dependent outcomes
    # ------------------------------------------------------------------------

    def next_ranging(self, transfer):
        position = bisect.bisect_right(self.ranging_transfers, transfer)
        if position == len(self.ranging_transfers):
            return NEVER
        return self.ranging_transfers[position]

    def finish(self, strict=True):
        """Marks what stream order cannot decide, and checks the rest.

        For opportunity A with last transfer a, let r be the first ranging
        transfer after a, and e the first ranging transfer after the last
        transfer of the next complete opportunity. Correlation of A starts
        somewhere between a and r, since r is held until the correlator has
        read the last samples of A. Detection of A has ended by e, since the
        next correlation has started by then. Pass 31 and the summary can
        still be open after r. Everything in between is timing-dependent.

        A table write in (a, r) gives flag 2 in every record of A, and one in
        (a, e) flag 2 in pass 31 and the summary. Stream order never fixes a
        flag at 1, because a write after a can land before the start, and a
        write after r can land after the summary. A table write in (a, r)
        that changes a used word, one in [r, e) that changes codes 248 to
        255, and a THRESHOLD or RANGING_TARGET write in (a, r) that changes
        the value make the results unpredictable and are reported. Readbacks
        of OPPORTUNITIES in (a, r), of STATUS bit 1 in (a, e), and of STATUS
        bit 2 after a REPORT write that no pilot, REPORT write or statistics
        readback has followed are marked unknown.
        """
        self.finished = True
        problems = []
        windows = []
        for number, opportunity in enumerate(self.opportunities):
            last = opportunity.last_transfer
            start_bound = self.next_ranging(last)
            if number + 1 < len(self.opportunities):
                end_bound = self.next_ranging(self.opportunities[number + 1].last_transfer)
            else:
                end_bound = NEVER
            windows.append((last, start_bound, end_bound))
            problems += self.check_opportunity(opportunity, last, start_bound, end_bound)

        for record in self.records:
            if record.kind == RECORD_READBACK and record.register is not None:
                record.unknown = self.unknown_register_bits(record, windows)

        if strict and problems:
            raise TimingError("\n".join(problems))
        return problems

    def check_opportunity(self, opportunity, last, start_bound, end_bound):
        problems = []
        early = [write for write in self.table_writes if last < write[0] < start_bound]
        late = [write for write in self.table_writes if last < write[0] < end_bound]

        # Table contents
        for transfer, memory, word, value in early:
            if word < USED_WORDS and value != opportunity.words[memory][word]:
                problems.append(f"opportunity {opportunity.number}: table write at transfer "
                                f"{transfer} changes memory {memory} word {word} before the "
                                f"correlation has surely started")
        last_pass_bits = 0xFF << 56
        for transfer, memory, word, value in late:
            if transfer < start_bound:
                continue
            if memory == 1 and PAIRS <= word < USED_WORDS:
                if (value ^ opportunity.words[memory][word]) & last_pass_bits:
                    problems.append(f"opportunity {opportunity.number}: table write at transfer "
                                    f"{transfer} changes codes 248 to 255 while pass 31 can "
                                    f"still read them")

        # Latched registers
        latched = {REGISTER_THRESHOLD: opportunity.threshold,
                   REGISTER_RANGING_TARGET: field_bits(opportunity.ranging_target, 16)}
        for transfer, address, value in self.latched_writes:
            if last < transfer < start_bound and value != latched[address]:
                problems.append(f"opportunity {opportunity.number}: register {address:#04x} "
                                f"written at transfer {transfer}, after the last ranging "
                                f"transfer and before the correlation has surely started")

        # Table flag
        for record in opportunity.records:
            last_pass = record.kind == RECORD_SUMMARY or record.code // CODES_PER_PASS == PASSES - 1
            writes = late if last_pass else early
            record.flag = FLAG_EITHER if writes else FLAG_ZERO
        return problems

    def unknown_register_bits(self, record, windows):
        transfer = record.transfer
        if record.register == REGISTER_OPPORTUNITIES:
            for last, start_bound, _ in windows:
                if last < transfer < start_bound:
                    return 0xFFFF
        if record.register == REGISTER_STATUS:
            unknown = 0
            for last, _, end_bound in windows:
                if last < transfer < end_bound:
                    unknown |= 0x2
            reports = [write for write in self.report_writes if write < transfer]
            if reports:
                closers = [closer for closer in self.report_closers if reports[-1] < closer < transfer]
                if not closers:
                    unknown |= 0x4
            return unknown
        return 0

    # ------------------------------------------------------------------------
    # Final state
    # ------------------------------------------------------------------------

    def state(self):
        return {
            "registers": {address: self.read_register(address)
                          for address in (REGISTER_ID, REGISTER_THRESHOLD, REGISTER_RANGING_TARGET,
                                          REGISTER_CINR_TARGET, REGISTER_LONE_PILOTS,
                                          REGISTER_BROKEN, REGISTER_OPPORTUNITIES)},
            "table": [list(memory) for memory in self.words],
            "power": list(self.power),
            "residual": list(self.residual),
            "held_pilot": None if self.held_pilot is None else self.held_pilot[0],
            "loading": self.loading,
            "expected": self.expected if self.loading else None,
        }


# ============================================================================
# Files
# ============================================================================


def read_stimulus(path):
    with open(path) as stream:
        lines = [line.split("//")[0].strip() for line in stream]
    lines = [line for line in lines if line]
    count = int(lines[0], 16)
    transfers = []
    for line in lines[1:1 + count]:
        value = int(line, 16)
        transfers.append((value >> 96, value & ((1 << 96) - 1)))
    assert len(transfers) == count
    return transfers


def main(arguments):
    if len(arguments) != 1:
        print("usage: rcu_model.py NAME.stim.hex", file=sys.stderr)
        return 2
    model = RcuModel()
    model.run(read_stimulus(arguments[0]))
    for record in model.records:
        flag = "" if record.flag is None else f" flag {record.flag}"
        unknown = f" unknown {record.unknown:#x}" if record.unknown else ""
        print(f"{record.value:016x}{flag}{unknown}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
