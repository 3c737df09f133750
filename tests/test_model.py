# Reference model checks

import math
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import zpr_model as m  # noqa: E402


# coefficient

def test_phase_index():
    assert m.phase_index(0, 0) == 12277
    assert m.phase_index(1, 11) == 23
    assert m.phase_index(1023, 11) == (12276 + 22 - 11) % 12288


def test_coefficient_saturates_at_zero_angle():
    # x ends near 2^18, so v >>> 1 reaches 2^17 and saturates
    assert m.cordic_coefficient(0) == 131071


def test_coefficient_negative_full_scale():
    # quadrant 2 negates x, and -2^17 fits 18 bits
    assert m.cordic_coefficient(6144) == -131072


def test_coefficient_sixty_degrees():
    # 2048 of 12,288 is a sixth of a turn, 2cos = 1.0 in Q16
    assert abs(m.cordic_coefficient(2048) - 65536) <= 1


def test_coefficient_tracks_cosine():
    for k in range(0, m.PHASES, 97):
        exact = 2 * math.cos(2 * math.pi * k / m.PHASES) * 65536
        assert abs(m.cordic_coefficient(k) - min(exact, 131071)) <= 6


# recursion

def test_recursion_without_feedback():
    # c = 0 leaves s[n] = x[n] - s[n-2]
    assert m.goertzel([1, 2, 3], 0) == (2, 2)


def test_recursion_floors_the_product():
    # (32768 x 1) >>> 16 is 0, (32768 x -1) >>> 16 is -1
    assert m.goertzel([1, 0], 32768) == (0, 1)
    assert m.goertzel([-1, 0], 32768) == (-1, -1)


def test_recursion_impulse_period_six():
    # c = 1.0 in Q16 turns an impulse into 1, 1, 0, -1, -1, 0, ...
    samples = [1] + [0] * 1023
    assert m.goertzel(samples, 65536) == (-1, 0)


# power

def test_power_small_states():
    # a = 3, e = 2: 9 + 4 - 3 x 2
    assert m.power(3 * 4096, 2 * 4096, 65536, 12) == 7


def test_power_reduces_with_floor():
    # -4097 >>> 12 is -2
    assert m.power(-4097, 0, 0, 12) == 4


def test_power_saturates_states():
    a = (1 << 23) - 1
    assert m.power(1 << 40, 0, 0, 12) == a * a


def test_power_clamps_both_ends():
    assert m.power(1, 1, 3 * 65536, 0) == 0
    low = -(1 << 23)
    assert m.power(low, low, -131072, 0) == (1 << 48) - 1


# interpolation and magnitude

def powers_with(values):
    powers = [0] * 12
    for j, p in values.items():
        powers[j] = p
    return powers


def test_interpolation_positive_step():
    # D = 400 - 100 - 150 = 150, N = 50, (400 + 75) div 150 = 3
    assert m.interpolate(powers_with({4: 100, 5: 200, 6: 150})) == (5, 3)


def test_interpolation_negative_step():
    # D = 150, N = -50
    assert m.interpolate(powers_with({4: 150, 5: 200, 6: 100})) == (5, -3)


def test_interpolation_tie_takes_lowest_bin():
    assert m.interpolate(powers_with({3: 200, 5: 200})) == (3, 0)


def test_interpolation_edge_bins_give_no_step():
    assert m.interpolate(powers_with({0: 300, 1: 200})) == (0, 0)
    assert m.interpolate(powers_with({10: 200, 11: 300})) == (11, 0)


def test_interpolation_full_step():
    # D = 200 - 0 - 99 = 101, N = 99, 842 div 101 = 8
    assert m.interpolate(powers_with({4: 0, 5: 100, 6: 99})) == (5, 8)


def test_log_magnitude():
    assert m.log_magnitude(0) == 0
    assert m.log_magnitude(1) == 0
    assert m.log_magnitude(2) == 1024
    assert m.log_magnitude(3) == 1536
    assert m.log_magnitude(5) == 2304
    assert m.log_magnitude((1 << 47) + (1 << 46) + 1) == 47 * 1024 + 512


def test_position_of_a_refined_tone():
    # a tone on fine bin 7 of coarse bin 100
    coarse = 100
    k = m.phase_index(coarse, 7)
    samples = [round(8000 * math.cos(2 * math.pi * k * n / m.PHASES))
               for n in range(m.SAMPLES)]
    result = m.refine(samples, coarse)
    assert result.peak_bin == 7
    assert result.pos == 96 * coarse + 16 * 7 - 88 + result.step
    assert abs(result.step) <= 1


# pairing

def peak(pos, mag=1000):
    return m.ChirpResult(0, pos, mag)


def test_assignment_crossed_pairs():
    ups = [peak(100), peak(500)]
    downs = [peak(510), peak(90)]
    assert m.best_assignment(ups, downs) == (1, 0, 2, 3)


def test_assignment_tie_takes_first_in_order():
    ups = [peak(100)]
    downs = [peak(110), peak(90)]
    assert m.best_assignment(ups, downs) == (0, 1, 2, 3)


def test_assignment_follows_cost_shift():
    ups = [peak(100, 2000)]
    downs = [peak(95, 1000), peak(110, 2000)]
    assert m.best_assignment(ups, downs, cost_shift=2) == (1, 0, 2, 3)
    assert m.best_assignment(ups, downs, cost_shift=10) == (0, 1, 2, 3)


def test_record_packing_pair():
    # mag 1200 >> 4 = 0x4B, doppler -5, range 95, down 1, pixel 0x5A, channel 5
    word = m.pack_point(m.KIND_PAIR, 1200 >> 4, -5, 95, 1, 0, 0x5A, 5)
    assert word == 0xAB40800BFFFFB04B


def test_records_of_an_uneven_pixel():
    ups = [peak(100, 1600)]
    downs = [peak(110, 1632), peak(90, 800)]
    records = m.pixel_records(2, 7, ups, downs, cost_shift=2)
    assert [m.unpack_point(r)["kind"] for r in records] == [0, 2]
    pair = m.unpack_point(records[0])
    assert pair["mag"] == 102
    assert pair["doppler"] == 5
    assert pair["range"] == 105
    assert (pair["up_index"], pair["down_index"]) == (0, 0)
    down = m.unpack_point(records[1])
    assert (down["range"], down["down_index"], down["mag"]) == (90, 1, 50)


def test_records_of_up_only_peaks():
    ups = [peak(300, 480), peak(-40, 16)]
    records = m.pixel_records(0, 255, ups, [])
    fields = [m.unpack_point(r) for r in records]
    assert [(f["kind"], f["up_index"], f["range"]) for f in fields] == [
        (1, 0, 300), (1, 1, -40)]
    assert fields[0]["mag"] == 30


def test_emit_steps_of_each_kind():
    pair = m.pack_point(m.KIND_PAIR, 0, 0, 0, 2, 3, 0, 0)
    up = m.pack_point(m.KIND_UP, 0, 0, 0, 0, 1, 0, 0)
    down = m.pack_point(m.KIND_DOWN, 0, 0, 0, 2, 0, 0, 0)
    assert [m.emit_step(r) for r in (pair, up, down)] == [3, 1, 6]


def test_turnaround_between_pixels():
    # pair at up position 3, then pair at up position 0: 4 + 51 + 0
    last = m.pack_point(m.KIND_PAIR, 0, 0, 0, 1, 3, 9, 5)
    first = m.pack_point(m.KIND_PAIR, 0, 0, 0, 0, 0, 8, 4)
    assert m.turnaround(last, first) == 55

    # down-only records at steps 6 and 4: 1 + 51 + 4
    last = m.pack_point(m.KIND_DOWN, 0, 0, 0, 2, 0, 9, 7)
    first = m.pack_point(m.KIND_DOWN, 0, 0, 0, 0, 0, 8, 6)
    assert m.turnaround(last, first) == 56


# framing

def stream_of(starts, count=m.PIXEL_SAMPLES, number=0):
    stream = []
    for start in starts:
        stream += [(start + n, n, number) for n in range(count)]
    return stream


def test_framing_needs_sixteen_idle_cycles():
    stream = [(c, 0, 3) for c in range(15, 15 + m.PIXEL_SAMPLES)]
    assert m.frame_channel(0, stream) == []
    pixels = m.frame_channel(0, [(c + 1, s, n) for c, s, n in stream])
    assert len(pixels) == 1 and pixels[0].complete


def test_framing_keeps_short_gaps():
    stream = [(16 + n + (15 if n >= 100 else 0), n, 1)
              for n in range(m.PIXEL_SAMPLES)]
    pixels = m.frame_channel(0, stream)
    assert len(pixels) == 1
    assert pixels[0].samples[:2] == [0, 1]
    assert pixels[0].complete


def test_framing_aborts_a_short_pixel():
    first = [(16 + n, n, 4) for n in range(1000)]
    second = [(1016 + 16 + n, n, 5) for n in range(m.PIXEL_SAMPLES)]
    pixels = m.frame_channel(0, first + second)
    assert [(p.number, p.complete) for p in pixels] == [(4, False), (5, True)]


def test_framing_ignores_samples_before_its_gap_after_reset():
    stream = stream_of([40])
    assert m.frame_channel(0, stream, run_from=30) == []
    assert len(m.frame_channel(0, stream, run_from=24)) == 1


# dispatcher

def test_fifth_peak_is_counted_and_last_still_closes():
    d = m.Dispatcher()
    pixel = d.pixel_start(1, 9)
    for k in range(4):
        d.descriptor(m.descriptor(1, 9, 0, 10 + k))
    assert d.descriptor(m.descriptor(1, 9, 0, 20, last=True)) == \
        "peak discarded"
    assert pixel.closed and pixel.ups == [10, 11, 12, 13]
    assert d.counters["PEAKS_DISCARDED"] == 1


def test_unknown_and_empty_descriptors_are_counted():
    d = m.Dispatcher()
    d.pixel_start(0, 1)
    d.descriptor(m.descriptor(0, 2, 0, 5))
    d.descriptor(m.descriptor(0, 1, 0, 5, peak=False))
    assert d.counters["DESC_DISCARDED"] == 2


def test_third_open_pixel_is_dropped():
    d = m.Dispatcher()
    d.pixel_start(3, 1)
    d.pixel_complete(3)
    d.pixel_start(3, 2)
    d.pixel_complete(3)
    assert d.pixel_start(3, 3) is None
    assert d.descriptor(m.descriptor(3, 3, 0, 5, last=True)) == "discarded"
    assert d.counters["PIXELS_DROPPED"] == 1


def test_empty_pixel_frees_its_buffer():
    d = m.Dispatcher()
    for number in range(3):
        d.pixel_start(0, number)
        d.descriptor(m.descriptor(0, number, peak=False, last=True))
        d.pixel_complete(0)
    assert d.counters["PIXELS_DROPPED"] == 0


def test_same_number_goes_to_the_older_buffer():
    d = m.Dispatcher()
    older = d.pixel_start(6, 70)
    d.pixel_complete(6)
    newer = d.pixel_start(6, 70)
    d.descriptor(m.descriptor(6, 70, 0, 33, last=True))
    d.descriptor(m.descriptor(6, 70, 1, 44, last=True))
    assert (older.ups, older.downs) == ([33], [])
    assert (newer.ups, newer.downs) == ([], [44])


def test_jobs_of_an_uneven_pixel():
    pixel = m.PixelState(0, 0, 0, 0, ups=[1, 2, 3], downs=[7])
    assert m.job_list(pixel) == [(0, 1, 7), (1, 2, None), (2, 3, None)]


@pytest.mark.parametrize("value,width,expected", [
    (0x800, 12, -2048), (0xFFF, 12, -1), (0x7FF, 12, 2047), (1 << 36, 36, 0)])
def test_wrap(value, width, expected):
    assert m.wrap(value, width) == expected


def test_points_leave_in_ready_order():
    # pixel 81 closes first, so its points leave ahead of pixel 80's
    d = m.Dispatcher()
    first = d.pixel_start(7, 80)
    d.descriptor(m.descriptor(7, 80, 0, 12))
    d.pixel_complete(7)
    second = d.pixel_start(7, 81)
    d.descriptor(m.descriptor(7, 81, 0, 34, last=True))
    d.pixel_complete(7)
    d.descriptor(m.descriptor(7, 80, 1, 56, last=True))
    assert d.ready_pixels() == [second, first]


# configuration lock
def test_config_taken_when_idle():
    assert not m.config_write_refused(m.REG_CFG, 0x5A, 1, 0)
    assert not m.config_write_refused(m.REG_CTRL, 0x0, 1, 0x10000)


def test_config_refused_while_busy():
    assert m.config_write_refused(m.REG_CFG, 0x2C, 1, 0x0004)
    assert m.config_write_refused(m.REG_CFG, 0x2C, 1, 0x0400)
    assert m.config_write_refused(m.REG_CTRL, 0x1, 1, 0x0100)


def test_ctrl_keeping_gate_en_taken_while_busy():
    assert not m.config_write_refused(m.REG_CTRL, 0x2, 1, 0x00FF)
    assert not m.config_write_refused(m.REG_CTRL, 0x1, 0, 0xFF00)


def test_other_registers_never_locked():
    assert not m.config_write_refused(0x010, 0x0, 1, 0xFFFF)


def test_id_revision():
    assert m.ID_VALUE & 0xFF == 1



# counter carry and the deciding cycle
def test_carry_after_a_half_of_single_steps():
    assert m.carry_cycles([1] * (m.COUNTER_HALF - 1)) == []
    assert m.carry_cycles([1] * m.COUNTER_HALF) == [m.COUNTER_HALF]
    assert m.carry_cycles([0] + [1] * m.COUNTER_HALF + [1] * 5) == [m.COUNTER_HALF + 1]


def test_carry_from_wide_steps():
    steps = [8] * (m.COUNTER_HALF // 8)
    assert m.carry_cycles(steps) == [m.COUNTER_HALF // 8]
    assert m.carry_cycles([7] * 9363 + [2]) == [9363]


def test_access_waits_out_a_carry():
    assert m.access_cycle(10, set()) == 10
    assert m.access_cycle(10, {10}) == 11
    assert m.access_cycle(10, {9, 11}) == 10


def test_status_of_the_later_cycle_refuses():
    def rising(cycle):
        return 0x0001 if cycle >= 11 else 0

    assert m.config_write_decision(m.REG_CFG, 0x5A, 1, rising, 10) == (10, False)
    assert m.config_write_decision(m.REG_CFG, 0x5A, 1, rising, 10, [10]) == (11, True)
    assert m.config_write_decision(m.REG_CTRL, 0x0, 1, rising, 10, [10]) == (11, True)


def test_status_of_the_later_cycle_takes():
    def falling(cycle):
        return 0x0400 | 0x10000 if cycle < 11 else 0x10000

    assert m.config_write_decision(m.REG_CFG, 0x5A, 1, falling, 10) == (10, True)
    assert m.config_write_decision(m.REG_CFG, 0x5A, 1, falling, 10, [10]) == (11, False)
    assert m.config_write_decision(m.REG_CTRL, 0x1, 1, falling, 10, [10]) == (11, False)


def test_ctrl_keeping_gate_en_ignores_the_carry():
    def busy(cycle):
        return 0x00FF

    assert m.config_write_decision(m.REG_CTRL, 0x2, 1, busy, 10, [10]) == (11, False)
