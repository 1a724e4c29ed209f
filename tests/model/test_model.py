# ============================================================================
# test_model.py                    Hand-worked checks of the reference model
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import rcu_model as rcu

# ============================================================================
# Differential product
# ============================================================================


def test_product_saturates_at_plus_2048():
    # re = 4,194,304 + 4,192,256 = 8,386,560 and (re + 2048) >> 12 = 2048
    assert rcu.differential_product((-2048, -2048), (-2048, -2047)) == (2047, 0)
    assert rcu.differential_product((-2048, -2048), (-2048, -2048)) == (2047, 0)


def test_product_below_saturation():
    # re = 8,382,464 is the lowest value giving 2047, im = -6,144 gives -1
    assert rcu.differential_product((-2048, -2048), (-2048, -2045)) == (2047, -1)
    # re = 8,380,416 gives 2046.5 and im = -8,192 gives -1.5, both rounded down
    assert rcu.differential_product((-2048, -2048), (-2048, -2044)) == (2046, -2)
    assert rcu.differential_product((2047, 0), (2047, 1)) == (1023, 0)


def test_product_rounds_half_up():
    assert rcu.differential_product((2, 0), (1024, 0)) == (1, 0)
    assert rcu.differential_product((2, 0), (-1024, 0)) == (0, 0)
    assert rcu.differential_product((4, 0), (1536, 0)) == (2, 0)
    assert rcu.differential_product((4, 0), (-1536, 0)) == (-1, 0)
    assert rcu.differential_product((1, 0), (2047, 0)) == (0, 0)
    assert rcu.differential_product((3, 0), (-683, 0)) == (-1, 0)
    assert rcu.differential_product((2, 0), (0, 1024)) == (0, 1)
    assert rcu.differential_product((2, 0), (0, -1024)) == (0, 0)


def test_product_conjugates_first_sample():
    # (64 + 0j) * conj(0 + 64j) = -4096j
    assert rcu.differential_product((0, 64), (64, 0)) == (0, -1)
    assert rcu.differential_product((64, 0), (0, 64)) == (0, 1)


# ============================================================================
# CORDIC
# ============================================================================


def test_cordic_positive_real_axis():
    # Worked by hand: y stays at -1 from step 8 on, and -1 >> i is -1,
    # so x grows by one in each of the last steps.
    assert rcu.cordic(256, 0) == (430, 65528)


def test_cordic_negative_real_axis():
    assert rcu.cordic(-256, 0) == (430, 32760)


def test_cordic_positive_imaginary_axis():
    assert rcu.cordic(0, 256) == (424, 16392)


def test_cordic_45_degrees():
    assert rcu.cordic(256, 256) == (598, 8198)


def test_cordic_zero():
    # y >= 0 in every step, so z is the sum of the angle table
    assert rcu.cordic(0, 0) == (0, 18182)


def test_cordic_large_values_stay_in_24_bits():
    limit = rcu.PAIRS * 8 * 2047
    for x, y in ((limit, limit), (-limit, limit), (limit, -limit), (-limit, -limit)):
        magnitude, angle = rcu.cordic(x, y)
        assert 0 < magnitude < 1 << 22
        expected = math.atan2(y, x) / (2 * math.pi) * 65536 % 65536
        assert abs((angle - expected + 32768) % 65536 - 32768) <= 4
        assert abs(magnitude - 1.6468 * math.hypot(x, y)) < 0.001 * magnitude


# ============================================================================
# Level conversion
# ============================================================================


def test_level_small_values():
    assert rcu.level(0) == 0
    assert rcu.level(1) == 0
    assert rcu.level(2) == 12
    assert rcu.level(3) == 19
    assert rcu.level(5) == 28


def test_level_large_values():
    assert rcu.level(1 << 31) == 374
    assert rcu.level((1 << 32) - 1) == 385


def test_level_table_boundaries():
    # n = 5: f = 31 and the next power of two
    assert rcu.level(63) == 72
    assert rcu.level(64) == 73
    # n = 10: f = 15 gives 32,715 >> 8, f = 16 gives 32,807 >> 8
    assert rcu.level(1535) == 127
    assert rcu.level(1536) == 128


def test_level_follows_40_log10():
    for exponent in range(1, 32):
        for value in ((1 << exponent), (1 << exponent) + (1 << exponent) // 3):
            assert abs(rcu.level(value) - 40 * math.log10(value)) <= 1.0


# ============================================================================
# Code table layout
# ============================================================================


def test_table_location():
    assert rcu.table_location(0, 0) == (0, 0, 0)
    assert rcu.table_location(63, 107) == (0, 107, 63)
    assert rcu.table_location(64, 0) == (0, 108, 0)
    assert rcu.table_location(127, 107) == (0, 215, 63)
    assert rcu.table_location(200, 5) == (1, 113, 8)


def test_sign_bits_pair_indices():
    chips = [0] * rcu.INDICES
    chips[6] = 1
    signs = rcu.sign_bits(chips)
    # index 6 is k2 of pair 4 (tile 1, member 1) and k1 of pair 5
    assert [pair for pair, bit in enumerate(signs) if bit] == [4, 5]
    chips = [0] * rcu.INDICES
    chips[4] = 1
    # index 4 starts tile 1, so only pair 3 uses it
    assert [pair for pair, bit in enumerate(rcu.sign_bits(chips)) if bit] == [3]


# ============================================================================
# Pilot statistics
# ============================================================================


def full_scale_pairs(model, user, count):
    low = rcu.pack_samples([(-2048, -2048)] * 4)
    high = rcu.pack_samples([(2047, 2047)] * 4)
    for _ in range(count):
        model.step(rcu.pilot_tag(user, 0), low)
        model.step(rcu.pilot_tag(user, 1), high)


def test_residual_saturation_boundary():
    # Each pair adds (8 * 4095^2) >> 8 = 524,032 to the residual and
    # (8 * 2048^2 + 8 * 2047^2) >> 8 = 262,016 to the power.
    model = rcu.RcuModel()
    full_scale_pairs(model, 5, 8195)
    assert model.residual[5] == 8195 * 524032 == 4294442240
    full_scale_pairs(model, 5, 1)
    assert model.residual[5] == 8196 * 524032 == 4294966272
    full_scale_pairs(model, 5, 1)
    assert model.residual[5] == 0xFFFFFFFF
    assert model.power[5] == 8197 * 262016


def test_power_saturation_boundary():
    model = rcu.RcuModel()
    model.power[9] = 16383 * 262144
    low = rcu.pack_samples([(-2048, -2048)] * 4)
    model.step(rcu.pilot_tag(9, 0), low)
    model.step(rcu.pilot_tag(9, 1), low)
    assert model.power[9] == 0xFFFFFFFF
    assert model.residual[9] == 0


def test_lone_pilots():
    model = rcu.RcuModel()
    data = rcu.pack_samples([(100, 100)] * 4)
    for tag in (rcu.pilot_tag(1, 0), rcu.pilot_tag(2, 0), rcu.pilot_tag(1, 1)):
        model.step(tag, data)
    assert model.lone_pilots == 3
    assert model.power[1] == model.power[2] == 0


# ============================================================================
# Opportunity assembly
# ============================================================================


def constant_opportunity(value):
    data = rcu.pack_samples([(value, value)] * 4)
    return [(rcu.ranging_tag(*divmod(position, rcu.INDICES)), data) for position in range(rcu.POSITIONS)]


def test_broken_by_missing_index():
    model = rcu.RcuModel()
    transfers = constant_opportunity(1)
    for tag, data in transfers[:10] + transfers[11:]:
        model.step(tag, data)
    model.finish()
    assert model.broken == 1
    assert model.records == []
    assert not model.loading


def test_index_past_143_is_not_position_144():
    model = rcu.RcuModel()
    transfers = constant_opportunity(1)
    for tag, data in transfers[:144]:
        model.step(tag, data)
    model.step(rcu.ranging_tag(0, 144), transfers[144][1])
    assert model.broken == 1 and not model.loading


def test_start_replaces_then_completes():
    # Samples (1, 1) give e = 8, E = 2,304, products of 0, M = 0 and H = 0,
    # so no code is detected.
    model = rcu.RcuModel()
    transfers = constant_opportunity(1)
    for tag, data in transfers[:50] + transfers:
        model.step(tag, data)
    model.finish()
    assert model.broken == 1
    assert [record.value for record in model.records] == [(2 << 60) | 2304]
    assert model.opportunity_count == 1


# ============================================================================
# Detection rule
# ============================================================================


def sparse_opportunity(points):
    samples = [[(0, 0)] * rcu.ANTENNAS for _ in range(rcu.POSITIONS)]
    for position, antenna, value in points:
        samples[position][antenna] = value
    return [(rcu.ranging_tag(*divmod(position, rcu.INDICES)), rcu.pack_samples(samples[position]))
            for position in range(rcu.POSITIONS)]


def detected_codes(model):
    return [record.code for record in model.records if record.kind == rcu.RECORD_RANGING]


def quiet_model(threshold_register, loud, ranging_target=0):
    # Indices 0 to 2 hold 46, 46 and -46, so pair 0 gives +1 and pair 1 gives
    # -1. Word 0 of memory 0 sets the pair 0 sign of codes 0 to 63, whose C is
    # then -2 with M = 17 and Z = 30,970; every other code has C = 0 and M = 0.
    # A loud opportunity adds (2047, -2048) at index 3, which meets a zero in
    # pair 2, so only E grows, to 8,392,661.
    points = [(0, 0, (46, 0)), (1, 0, (46, 0)), (2, 0, (-46, 0))]
    if loud:
        points.append((3, 3, (2047, -2048)))
    model = rcu.RcuModel()
    model.step(*rcu.table_write(0, 0, (1 << 64) - 1))
    model.step(*rcu.register_write(rcu.REGISTER_THRESHOLD, threshold_register))
    model.step(*rcu.register_write(rcu.REGISTER_RANGING_TARGET, ranging_target & 0xFFFF))
    for tag, data in sparse_opportunity(points):
        model.step(tag, data)
    model.finish()
    return model


def test_zero_opportunity_detects_nothing():
    model = rcu.RcuModel()
    for tag, data in constant_opportunity(0):
        model.step(tag, data)
    model.finish()
    assert model.threshold == 0x0400
    assert [record.value for record in model.records] == [2 << 60]


def test_quiet_opportunity_detects_only_m_above_0():
    # E = 6,348 < 2^24 / 1,024, so H = 0 at the reset THRESHOLD
    model = quiet_model(0x0400, loud=False)
    assert model.opportunities[0].received_energy == 6348
    assert detected_codes(model) == list(range(64))
    # adjustment 0 - level(17) = -49
    assert model.records[0].value == (1 << 60) | (0xFFCF << 32) | (30970 << 16)
    assert model.records[-1].value == (2 << 60) | (64 << 50) | 6348


def test_code_at_m_equal_h_is_not_detected():
    # THRESHOLD 35 gives H = 293,743,135 >> 24 = 17 = M, THRESHOLD 33 gives
    # H = 276,957,813 >> 24 = 16 = M - 1
    assert rcu.threshold(35, 8392661) == 17 and rcu.threshold(33, 8392661) == 16
    assert detected_codes(quiet_model(35, loud=True)) == []
    assert detected_codes(quiet_model(34, loud=True)) == []
    assert detected_codes(quiet_model(33, loud=True)) == list(range(64))


def test_threshold_0_detects_every_m_above_0():
    assert detected_codes(quiet_model(0x0400, loud=True)) == []
    assert detected_codes(quiet_model(0, loud=True)) == list(range(64))


def test_highest_threshold_at_the_rule():
    # M = 10 and E = 2^24 give H = THRESHOLD, so 9 is the highest
    assert rcu.highest_threshold(10, 1 << 24) == 9
    assert rcu.detected(10, 9, 1 << 24) and not rcu.detected(10, 10, 1 << 24)
    assert rcu.highest_threshold(0, 1 << 24) == -1
    assert rcu.highest_threshold(0, 0) == -1
    assert rcu.highest_threshold(1, 0) == 0xFFFF
    assert rcu.highest_threshold(1 << 20, 1 << 24) == 0xFFFF
    for magnitude, received_energy in ((17, 8392661), (2342, 22570352), (5000, 123456789)):
        highest = rcu.highest_threshold(magnitude, received_energy)
        assert rcu.detected(magnitude, highest, received_energy)
        assert not rcu.detected(magnitude, highest + 1, received_energy)


def test_id_gives_revision_and_lanes():
    assert rcu.RcuModel(lanes=6).read_register(rcu.REGISTER_ID) == 0x0306
    assert rcu.RcuModel(lanes=2).read_register(rcu.REGISTER_ID) == 0x0302


# ============================================================================
# Power adjustment
# ============================================================================


def ranging_fields(record):
    return (record.value >> 48) & 0xFF, rcu.wrap_signed(record.value >> 32, 16)


def code_opportunity(code, amplitude, ranging_target=0):
    # Every sample is (+-amplitude, 0) by the code's chips, so each product
    # is amplitude^2 / 4096 with the table's sign and C[code] is real.
    chips = rcu.ranging_codes()
    words = rcu.table_words([rcu.sign_bits(code_chips) for code_chips in chips])
    model = rcu.RcuModel()
    for memory in range(2):
        for word in range(rcu.USED_WORDS):
            model.step(*rcu.table_write(memory, word, words[memory][word]))
    model.step(*rcu.register_write(rcu.REGISTER_RANGING_TARGET, ranging_target & 0xFFFF))
    samples = [[[(amplitude * (1 - 2 * chips[code][index]), 0) for index in range(rcu.INDICES)]
                for _ in range(rcu.SYMBOLS)] for _ in range(rcu.ANTENNAS)]
    for tag, data in rcu.opportunity_transfers(samples):
        model.step(tag, data)
    model.finish()
    records = {ranging_fields(record)[0]: record for record in model.records
               if record.kind == rcu.RECORD_RANGING}
    return model, records[code]


def test_adjustment_follows_level_one_for_one():
    # Amplitudes 128, 256 and 512 give C = 3,456, 13,824 and 55,296, so M grows
    # fourfold with each doubling and the adjustment falls by 24 (6 dB).
    adjustments = []
    for amplitude in (128, 256, 512):
        model, record = code_opportunity(77, amplitude)
        magnitude = model.opportunities[0].magnitudes[77]
        assert record.value & 0xFFFF == magnitude >> 8
        adjustments.append(ranging_fields(record)[1])
    assert adjustments == [-150, -174, -198]
    assert abs((adjustments[0] - adjustments[1]) - 24) <= 1
    assert abs((adjustments[0] - adjustments[2]) - 48) <= 1


def test_adjustment_is_target_minus_level():
    model, record = code_opportunity(200, 256, ranging_target=400)
    magnitude = model.opportunities[0].magnitudes[200]
    assert rcu.level(magnitude) == 174
    assert ranging_fields(record) == (200, 226)


def test_ranging_adjustment_saturates_low():
    # The quiet opportunity's codes have M = 17 and level 49. The adjustment
    # cannot exceed RANGING_TARGET, so only its low end saturates.
    for offset, adjustment in ((-1, -32768), (0, -32768), (1, -32767), (2, -32766)):
        model = quiet_model(0x0400, loud=False, ranging_target=-32768 + 49 + offset)
        assert ranging_fields(model.records[0]) == (0, adjustment)
    model = quiet_model(0x0400, loud=False, ranging_target=-32768)
    assert ranging_fields(model.records[0]) == (0, -32768)
    model = quiet_model(0x0400, loud=False, ranging_target=32767)
    assert ranging_fields(model.records[0]) == (0, 32718)


# ============================================================================
# CINR
# ============================================================================


def cinr_fields(record):
    value = record.value
    return ((value >> 48) & 0xFF, rcu.wrap_signed(value >> 32, 16), rcu.wrap_signed(value >> 16, 16),
            value & 0xFFFF)


def report(model, cinr_target=0):
    model.step(*rcu.register_write(rcu.REGISTER_CINR_TARGET, cinr_target & 0xFFFF))
    model.step(*rcu.register_write(rcu.REGISTER_REPORT, 0))
    return [cinr_fields(record) for record in model.records if record.kind == rcu.RECORD_CINR]


def report_of_fields(power, residual, cinr_target=0, user=7):
    model = rcu.RcuModel()
    model.power[user] = power
    model.residual[user] = residual
    return report(model, cinr_target)


def send_noisy_pairs(model, user, ratio_db, pairs, random_source):
    # Both pilots of a pair carry one carrier, each with its own noise of
    # sigma 100 in every I and Q, so the noise energy of a pilot is 80,000.
    noise_sigma = 100.0
    carrier_energy = 8 * noise_sigma ** 2 * 10 ** (ratio_db / 10)
    amplitude = math.sqrt(carrier_energy / rcu.ANTENNAS)
    for _ in range(pairs):
        carrier = [amplitude * complex(math.cos(phase), math.sin(phase))
                   for phase in (2 * math.pi * random_source.random() for _ in range(rcu.ANTENNAS))]
        for second in (0, 1):
            samples = []
            for value in carrier:
                in_phase = value.real + random_source.gauss(0.0, noise_sigma)
                quadrature = value.imag + random_source.gauss(0.0, noise_sigma)
                samples.append((rcu.sat_signed(round(in_phase), 12), rcu.sat_signed(round(quadrature), 12)))
            model.step(rcu.pilot_tag(user, second), rcu.pack_samples(samples))


def test_cinr_of_known_carrier_to_noise():
    # cinr is in units of 0.25 dB, so a ratio of x dB reads about 4x
    random_source = random.Random(5)
    ratios = (-3, 0, 7, 17)
    model = rcu.RcuModel()
    for user, ratio_db in enumerate(ratios):
        send_noisy_pairs(model, user, ratio_db, 400, random_source)
    powers = list(model.power[:len(ratios)])
    records = report(model, cinr_target=40)
    assert [record[0] for record in records] == list(range(len(ratios)))
    for (user, adjustment, cinr, power_level), ratio_db, power in zip(records, ratios, powers):
        assert abs(cinr - 4 * ratio_db) <= 4, (ratio_db, cinr)
        assert adjustment == 40 - cinr
        assert power_level == rcu.level(power)


def test_cinr_when_power_at_most_residual():
    # level(5,000) = 148 and level(1,000) = 120
    assert report_of_fields(1000, 5000) == [(7, 148, -148, 120)]
    assert report_of_fields(5000, 5000) == [(7, 148, -148, 148)]
    assert report_of_fields(0, 5000) == [(7, 148, -148, 0)]
    assert report_of_fields(0, 0xFFFFFFFF) == [(7, 385, -385, 0)]
    # Opposite pilots: (300, -200) then (-300, 200) on every antenna add
    # 4,062 to P (level 144) and 8,125 to R (level 156)
    model = rcu.RcuModel()
    model.step(rcu.pilot_tag(3, 0), rcu.pack_samples([(300, -200)] * 4))
    model.step(rcu.pilot_tag(3, 1), rcu.pack_samples([(-300, 200)] * 4))
    assert (model.power[3], model.residual[3]) == (4062, 8125)
    assert report(model) == [(3, 156, -156, 144)]


def test_cinr_with_residual_0_is_level_of_power():
    # Two equal pilots leave R at 0, so S = P. Revisions 0x02 and 0x03 agree
    # here. P at full scale also shows that the difference is taken on 33 bits.
    model = rcu.RcuModel()
    model.step(rcu.pilot_tag(4, 0), rcu.pack_samples([(300, -200)] * 4))
    model.step(rcu.pilot_tag(4, 1), rcu.pack_samples([(300, -200)] * 4))
    assert (model.power[4], model.residual[4]) == (4062, 0)
    assert report(model) == [(4, -144, 144, 144)]
    assert report_of_fields(0xFFFFFFFF, 0) == [(7, -385, 385, 385)]
    assert report_of_fields(1, 0) == [(7, 0, 0, 0)]


def test_cinr_record_keeps_level_of_power():
    # S = 4,000 with level 144, so cinr = 144 - 120 = 24, and the low field is
    # level(P) = 148, not level(S)
    assert report_of_fields(5000, 1000, cinr_target=100) == [(7, 76, 24, 148)]
    assert report_of_fields(0xFFFFFFFF, 1) == [(7, -385, 385, 385)]


def test_cinr_adjustment_saturates_at_both_ends():
    # P = 1,000 and R = 5,000 give cinr = -148, so the adjustment reaches
    # 32,767 at CINR_TARGET 32,619. P = 5,000 and R = 1,000 give cinr = 24.
    for offset, adjustment in ((-1, 32766), (0, 32767), (1, 32767), (2, 32767)):
        assert report_of_fields(1000, 5000, cinr_target=32619 + offset)[0][1] == adjustment
    assert report_of_fields(1000, 5000, cinr_target=32767)[0][1] == 32767
    for offset, adjustment in ((-1, -32768), (0, -32768), (1, -32767), (2, -32766)):
        assert report_of_fields(5000, 1000, cinr_target=-32768 + 24 + offset)[0][1] == adjustment
    assert report_of_fields(5000, 1000, cinr_target=-32768)[0][1] == -32768


# ============================================================================
# Timing-dependent outcomes
# ============================================================================


def test_table_flag_after_last_transfer():
    model = rcu.RcuModel()
    model.step(*rcu.table_write(1, 220, 5))
    for tag, data in constant_opportunity(1):
        model.step(tag, data)
    model.step(*rcu.table_write(1, 220, 6))
    model.finish()
    assert {record.flag for record in model.records} == {rcu.FLAG_EITHER}


def test_table_flag_before_last_transfer():
    model = rcu.RcuModel()
    transfers = constant_opportunity(1)
    for tag, data in transfers[:-1]:
        model.step(tag, data)
    model.step(*rcu.table_write(1, 220, 6))
    model.step(*transfers[-1])
    model.finish()
    assert {record.flag for record in model.records} == {rcu.FLAG_ZERO}


def test_threshold_write_after_last_transfer_is_refused():
    model = rcu.RcuModel()
    for tag, data in constant_opportunity(1):
        model.step(tag, data)
    model.step(*rcu.register_write(rcu.REGISTER_THRESHOLD, 7))
    try:
        model.finish()
    except rcu.TimingError:
        return
    raise AssertionError("no timing error")


def test_opportunities_readback_unknown_until_next_ranging():
    model = rcu.RcuModel()
    for tag, data in constant_opportunity(1):
        model.step(tag, data)
    model.step(*rcu.readback(rcu.SPACE_REGISTERS, address=rcu.REGISTER_OPPORTUNITIES))
    model.step(rcu.ranging_tag(1, 3), 0)
    model.step(*rcu.readback(rcu.SPACE_REGISTERS, address=rcu.REGISTER_OPPORTUNITIES))
    model.finish()
    readbacks = [record for record in model.records if record.kind == rcu.RECORD_READBACK]
    assert readbacks[0].unknown == 0xFFFF
    assert readbacks[1].unknown == 0 and readbacks[1].value & 0xFFFF == 1


# ============================================================================
# Plain runner
# ============================================================================


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
