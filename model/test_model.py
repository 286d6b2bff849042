# ============================================================================
# test_model.py : checks of the reference model itself
# ============================================================================

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kohat_model as km  # noqa: E402


def complex_array(points):
    return np.array([i + 1j * q for i, q in points])


def random_points(seed, limit):
    rng = np.random.default_rng(seed)
    return [(int(i), int(q)) for i, q in rng.integers(-limit, limit, (km.POINTS, 2))]


BITREVERSED = [km.bitreverse(a, 9) for a in range(km.POINTS)]


# ---------------------------------------------------------------- twiddles

def test_twiddle_table():
    assert km.QUARTER[0] == 0
    assert km.QUARTER[128] == 16384
    assert km.QUARTER[64] == 11585
    for m in range(km.POINTS):
        re, im = km.twiddle(m)
        angle = -2 * np.pi * m / km.POINTS
        assert abs(re - 16384 * np.cos(angle)) <= 0.5
        assert abs(im - 16384 * np.sin(angle)) <= 0.5
        inverse = km.twiddle(km.POINTS - m)
        assert inverse == (re, -im)


# ---------------------------------------------------------------- resampler

def test_resampler_indexing_and_rounding():
    ring = [km.pack_sample(n, -n) for n in range(km.RING)]
    ramp = [1024 * (j + 1) for j in range(km.TAPS)]
    coef = [ramp if p in (1, 124) else [0] * km.TAPS for p in range(km.PHASES)]
    out, _ = km.resample(ring, coef, 0xBE60, 1)
    assert out[2] == (4728, -4728)
    out, _ = km.resample(ring, coef, 0xBE60, 3)
    assert out[511] == (9156, -9156)


def test_resampler_saturation():
    ring = [km.pack_sample(2000, -2000)] * km.RING
    coef = [[32767] * km.TAPS for _ in range(km.PHASES)]
    out, first_shift = km.resample(ring, coef, 0x8101, 0)
    assert out[0] == (32767, -32768)
    assert first_shift == 2


# ---------------------------------------------------------------- transforms

def test_forward_matches_numpy_in_bitreversed_order():
    for seed, limit in ((1, 6000), (2, 30000), (3, 200)):
        points = random_points(seed, limit)
        out, shifts = km.fft_forward(points, km.stage_shift(points))
        expected = np.fft.fft(complex_array(points))[BITREVERSED]
        got = complex_array(out) * 2.0 ** sum(shifts)
        error = np.max(np.abs(got - expected)) / np.max(np.abs(expected))
        assert error < 0.01, (seed, error)


def test_inverse_matches_numpy_in_natural_order():
    for seed, limit in ((4, 6000), (5, 30000)):
        points = random_points(seed, limit)
        out, shifts = km.fft_inverse(points, km.stage_shift(points))
        spectrum = np.zeros(km.POINTS, complex)
        spectrum[BITREVERSED] = complex_array(points)
        expected = np.fft.ifft(spectrum) * km.POINTS
        got = complex_array(out) * 2.0 ** sum(shifts)
        error = np.max(np.abs(got - expected)) / np.max(np.abs(expected))
        assert error < 0.01, (seed, error)


def test_forward_then_inverse_restores_input():
    points = random_points(6, 4000)
    spectrum, forward_shifts = km.fft_forward(points, km.stage_shift(points))
    back, inverse_shifts = km.fft_inverse(spectrum, km.stage_shift(spectrum))
    got = complex_array(back) * 2.0 ** (sum(forward_shifts) + sum(inverse_shifts)) / km.POINTS
    assert np.max(np.abs(got - complex_array(points))) < 0.01 * 4000


def test_stage_shift_bounds():
    assert km.stage_shift([(8191, -8192)]) == 0
    assert km.stage_shift([(8192, 0)]) == 1
    assert km.stage_shift([(0, -8193)]) == 1
    assert km.stage_shift([(16383, -16384)]) == 1
    assert km.stage_shift([(0, 16384)]) == 2
    assert km.stage_shift([(-16385, 0), (0, 0)]) == 2


def test_butterfly_rounding():
    assert km.rsh(3, 1) == 2
    assert km.rsh(-3, 1) == -1
    assert km.rsh(-5, 2) == -1
    a_out, b_out = km.butterfly((100, -7), (3, 5), km.twiddle(0), 0)
    assert a_out == (103, -2) and b_out == (97, -12)
    a_out, b_out = km.butterfly((32767, 0), (32767, 0), km.twiddle(0), 0)
    assert a_out == (32767, 0) and b_out == (0, 0)


def test_spectral_multiply():
    out = km.spectral_multiply([(16384, -16384)], [(16384, 8192)])
    assert out == [(12288, -4096)]
    out = km.spectral_multiply([(-32768, -32768)], [(-32768, 32767)])
    assert out == [(32767, 1)]


# ---------------------------------------------------------------- magnitude

def test_magnitude_shift_and_saturation():
    lags = [(3, 4), (300, 0), (0, -1)] + [(0, 0)] * 253
    plane = km.magnitude(lags, 2, 2)
    assert plane[:3] == [25 << 2, 65535, 1 << 2]
    plane = km.magnitude(lags, 0, 2)
    assert plane[:3] == [6, 22500, 0]
    plane = km.magnitude([(-32768, -32768)] * 256, 0, 1)
    assert plane[0] == 65535


# ---------------------------------------------------------------- peak search

SCALES = [0x8101 + 120 * h for h in range(km.HYPOTHESES)]


def flat_plane(level):
    return [[level] * km.LAGS for _ in range(km.HYPOTHESES)]


def test_interpolation_offsets():
    plane = flat_plane(10)
    plane[5][100] = 100
    plane[5][99] = 80
    plane[5][101] = 90
    plane[4][100] = 40
    plane[6][100] = 70
    arrivals = km.peak_search(plane, SCALES, 256, 3072 * 12, rule="grid")
    assert arrivals == [(5, 100, 100, False, 42, 42)]


def test_saturated_plateau_reports_once():
    plane = flat_plane(5)
    for h in (3, 4):
        for k in (50, 51, 52):
            plane[h][k] = 65535
    total = sum(map(sum, plane))
    arrivals = km.peak_search(plane, SCALES, 256, total, rule="grid")
    assert arrivals == [(3, 50, 65535, True, 0, 0)]


def test_edge_rows_and_ranking():
    plane = flat_plane(1)
    plane[0][10] = 500
    plane[11][20] = 600
    plane[6][30] = 600
    plane[6][60] = 400
    plane[6][90] = 300
    total = sum(map(sum, plane))
    arrivals = km.peak_search(plane, SCALES, 256, total)
    assert [(a[0], a[1]) for a in arrivals] == [(6, 30), (11, 20), (0, 10), (6, 60)]
    assert arrivals[2][5] == 0 and arrivals[1][5] == 0
    everything = km.peak_search(plane, SCALES, 256, total, slots=None)
    assert len(everything) == 5


def test_threshold_and_span():
    plane = flat_plane(1)
    plane[11][250] = 1000
    plane[2][200] = 1000
    total = sum(map(sum, plane))
    arrivals = km.peak_search(plane, SCALES, 256, total)
    assert [(a[0], a[1]) for a in arrivals] == [(2, 200)]
    threshold = -(-1000 * 786432 // total)
    assert km.peak_search(plane, SCALES, threshold, total) == []
    assert len(km.peak_search(plane, SCALES, threshold - 1, total)) == 1


def test_span_limit_is_exact():
    plane = flat_plane(1)
    plane[4][250] = 1000
    total = sum(map(sum, plane))
    scales = list(SCALES)
    scales[4] = 33685
    assert len(km.peak_search(plane, scales, 256, total, rule="grid")) == 1
    scales[4] = 33686
    assert km.peak_search(plane, scales, 256, total, rule="grid") == []


# ---------------------------------------------------------------- span rules

EDGE = 0x9D2F


def test_rule_constants():
    assert km.SCALE_MIN_GRID == 0x8101
    assert km.SCALE_MIN_REFINED == 0x8123
    assert km.SCALE_MAX == 0xBE60
    assert km.scale_min("grid") == 0x8101 and km.scale_min("refined") == 0x8123
    assert km.SCALE_MIN == km.scale_min()
    assert km.identification("grid") == 0x4B410100
    assert km.identification("refined") == 0x4B410101
    with pytest.raises(ValueError):
        km.rule_of("exact")


def test_grid_span_at_edge_scale():
    assert km.in_span(209, EDGE, 128, "grid")
    assert not km.in_span(210, EDGE, -128, "grid")


def test_refined_span_boundary():
    # 2^31 / 0x9D2F = 53,368.2, so lag 209 passes up to D* = 56
    assert (256 * 209 + 56 - 192) * EDGE == 2147474952
    assert (256 * 209 + 57 - 192) * EDGE == 2147515191
    assert km.in_span(209, EDGE, 56, "refined")
    assert not km.in_span(209, EDGE, 57, "refined")
    assert all(km.in_span(208, EDGE, d, "refined") for d in range(-128, 129))
    assert not any(km.in_span(210, EDGE, d, "refined") for d in range(-128, 129))


def test_refined_span_limits_over_legal_scales():
    for scale in range(km.SCALE_MIN_REFINED, km.SCALE_MAX + 1):
        inside = ((1 << 23) - 1) // scale
        outside = -(-258 * 32768 // scale)
        assert km.in_span(inside, scale, 128, "refined")
        assert not km.in_span(outside, scale, -128, "refined")
        assert not km.in_span(255, scale, -128, "refined")
    assert km.in_span(255, km.SCALE_MIN_REFINED - 1, -128, "refined")


def test_saturated_cell_judged_at_minus_128():
    # at 0xBE60 lag 173 passes with D* = -128 and fails with D* = 0
    assert km.in_span(173, 0xBE60, -128, "refined")
    assert not km.in_span(173, 0xBE60, 0, "refined")
    plane = flat_plane(5)
    for k in (173, 174):
        plane[7][k] = 65535
    plane[2][173] = 60000
    plane[2][172] = 59000
    plane[2][174] = 100
    scales = [0xBE60] * km.HYPOTHESES
    assert km.span_delay(plane, 7, 173) == -128
    assert km.span_delay(plane, 2, 173) == km.interpolate(plane, 2, 173)[0] == -123
    total = sum(map(sum, plane))
    assert km.peak_search(plane, scales, 256, total, rule="grid") == []
    arrivals = km.peak_search(plane, scales, 256, total, rule="refined")
    assert arrivals == [(7, 173, 65535, True, 0, 0, 0b10), (2, 173, 60000, False, -123, 0, 0b10)]


def test_rejected_candidate_takes_no_place():
    plane = flat_plane(1)
    for n, h in enumerate((1, 3, 5, 7)):
        plane[h][40 + 20 * n] = 1000 - n
    plane[9][200] = 5000
    plane[9][199] = 4000
    plane[9][201] = 200
    total = sum(map(sum, plane))
    scales = list(SCALES)
    scales[9] = 0xAB00
    assert not km.in_span(200, 0xAB00, km.span_delay(plane, 9, 200), "refined")
    arrivals = km.peak_search(plane, scales, 256, total, rule="refined")
    assert [(a[0], a[1]) for a in arrivals] == [(1, 40), (3, 60), (5, 80), (7, 100)]
    assert [a[6] for a in arrivals] == [0, 0, 0, 0]


def test_flags_of_the_model():
    # upper: k S >= 2^23; lower: lag 1, or lag 2 when saturated
    assert km.span_flags(208, EDGE, -128) == 0
    assert km.span_flags(209, EDGE, -128) == 0b10
    assert km.span_flags(1, EDGE, 128) == 0b01
    assert km.span_flags(2, EDGE, -128) == 0b01
    assert km.span_flags(2, EDGE, -127) == 0


def test_flag_variants():
    assert km.span_flags(209, EDGE, -71, upper="U64") >> 1 == 1
    assert km.span_flags(209, EDGE, -72, upper="U64") >> 1 == 0
    assert km.span_flags(1, EDGE, -65, lower="L64") & 1 == 1
    assert km.span_flags(1, EDGE, -64, lower="L64") & 1 == 0
    assert km.span_flags(1, EDGE, 0, lower="L0") & 1 == 1
    assert km.span_flags(1, EDGE, 1, lower="L0") & 1 == 0
    assert km.span_flags(1, EDGE, 128, lower="L1") & 1 == 1
    assert km.span_flags(2, EDGE, -128, lower="L1") & 1 == 0
    assert km.span_flags(2, EDGE, -128, lower="L0S") & 1 == 1
    assert km.span_flags(1, EDGE, 1, lower="L0S") & 1 == 0


def test_flags_in_word_a():
    grid = (5, 100, 1234, False, -3, 7)
    word_a, word_b = km.arrival_words(grid)
    assert word_a == 0x564004D2 and word_b == 0x0007FFFD
    assert km.arrival_words(grid + (0b10,)) == (word_a | 1 << 18, word_b)
    assert km.arrival_words(grid + (0b01,)) == (word_a | 1 << 17, word_b)


def test_default_follows_rule():
    plane = flat_plane(1)
    plane[4][250] = 1000
    plane[6][1] = 900
    total = sum(map(sum, plane))
    assert km.peak_search(plane, SCALES, 256, total) == km.peak_search(plane, SCALES, 256, total, rule=km.RULE)
    assert km.candidates(plane, SCALES, 256, total) == km.candidates(plane, SCALES, 256, total, rule=km.RULE)
    lengths = {"grid": 6, "refined": 7}
    assert [len(a) for a in km.peak_search(plane, SCALES, 256, total)] == [lengths[km.RULE]] * 2


def test_block_takes_the_rule():
    ring = [0] * km.RING
    coef = [[0] * km.TAPS for _ in range(km.PHASES)]
    replica = [(0, 0)] * km.POINTS
    for rule in ("grid", "refined"):
        words = km.process_block(ring, coef, replica, SCALES, 0x400, 0, 7, rule=rule)
        assert words[:3] == [km.header(km.OP_RESULT, 0, 0), 7, 0]


# ---------------------------------------------------------------- packets

def test_packet_words():
    assert km.header(0x8, 0, 2) == 0xA58002D8
    assert km.reg_write(0x04, 0x1400) == [0xA510044E, 0x1400]
    words = km.mem_write(6, 3, [1, 2])
    assert words == [km.header(3, 6, 0), 0x00010003, 1, 2]


def test_memory_packing():
    coef = [[(p << 4) + j - 8 for j in range(8)] for p in range(km.PHASES)]
    bank0, bank1 = km.coef_words(coef)
    assert bank0[2] == (((16 - 7) & 0xFFFF) << 16) | ((16 - 8) & 0xFFFF)
    assert bank1[3] == (((16 - 1) & 0xFFFF) << 16) | ((16 - 2) & 0xFFFF)
    rows = km.replica_rows(list(range(km.POINTS)))
    assert rows[1] == 256 and rows[2] == 128 and rows[511] == 511
    plane = [[h * 256 + k for k in range(km.LAGS)] for h in range(km.HYPOTHESES)]
    banks = km.plane_words(plane)
    assert banks[2][128 + 3] == ((5 * 256 + 7) << 16) | (5 * 256 + 6)


# ---------------------------------------------------------------- end to end

def test_planted_preamble_peaks_at_its_lag():
    rng = np.random.default_rng(7)
    preamble = np.exp(2j * np.pi * rng.random(256))
    coef = [[32767 if j == 3 else 0 for j in range(8)] for _ in range(km.PHASES)]
    spectrum = np.conj(np.fft.fft(preamble, km.POINTS))
    spectrum *= 20000 / np.max(np.abs(spectrum))
    bins = [(int(round(z.real)), int(round(z.imag))) for z in spectrum]
    replica = km.replica_rows(bins)
    signal = np.zeros(1024, complex)
    signal[3 + 77:3 + 77 + 256] = 400 * preamble
    signal += rng.normal(0, 40, 1024) + 1j * rng.normal(0, 40, 1024)
    ring = [km.pack_sample(int(round(z.real)), int(round(z.imag))) for z in signal]
    lags, exponent = km.hypothesis(ring, coef, replica, 0x8000, 0)
    power = [i * i + q * q for i, q in lags]
    assert int(np.argmax(power)) == 77
    assert 0 <= exponent <= 36
