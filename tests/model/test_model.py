# ============================================================================
# test_model.py                    Hand-worked checks of the reference model
# ============================================================================

import math
import os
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
# Detection rule of revision 0x02
# ============================================================================


def sparse_opportunity(points):
    samples = [[(0, 0)] * rcu.ANTENNAS for _ in range(rcu.POSITIONS)]
    for position, antenna, value in points:
        samples[position][antenna] = value
    return [(rcu.ranging_tag(*divmod(position, rcu.INDICES)), rcu.pack_samples(samples[position]))
            for position in range(rcu.POSITIONS)]


def detected_codes(model):
    return [record.code for record in model.records if record.kind == rcu.RECORD_RANGING]


def quiet_model(threshold_register, loud):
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
    # adjustment 0 - 2 * level(17) = -98
    assert model.records[0].value == (1 << 60) | (0xFF9E << 32) | (30970 << 16)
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
    assert rcu.RcuModel(lanes=6).read_register(rcu.REGISTER_ID) == 0x0206
    assert rcu.RcuModel(lanes=2).read_register(rcu.REGISTER_ID) == 0x0202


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
