# Reference model unit tests

import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gcal_model as model  # noqa: E402
import make_cases  # noqa: E402


def exact_rne(value):
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2 == 1):
        floor += 1
    return floor


# rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0),
    (3, 1, 2),
    (5, 1, 2),
    (7, 1, 4),
    (-1, 1, 0),
    (-3, 1, -2),
    (-5, 1, -2),
    (5, 2, 1),
    (7, 2, 2),
    (-7, 2, -2),
    (-5, 2, -1),
    (8192, 14, 0),
    (3 * 8192, 14, 2),
    (-8192, 14, 0),
    (-3 * 8192, 14, -2),
    (8191, 14, 0),
    (8193, 14, 1),
    (-8193, 14, -1),
])
def test_rne_edges(value, shift, expected):
    assert model.rne(value, shift) == expected
    assert int(model.rne_array(np.array([value]), shift)[0]) == expected


def test_rne_against_fractions():
    generator = random.Random(7)
    for _ in range(5000):
        shift = generator.randint(1, 40)
        value = generator.randint(-(1 << 60), 1 << 60)
        if generator.random() < 0.3:
            value = (value >> shift << shift) + (1 << (shift - 1))
        assert model.rne(value, shift) == exact_rne(Fraction(value, 1 << shift))
        if abs(value) < (1 << 62):
            assert int(model.rne_array(np.array([value]), shift)[0]) == model.rne(value, shift)


@pytest.mark.parametrize("value, bits, expected", [
    (32767, 16, 32767),
    (32768, 16, 32767),
    (1 << 40, 16, 32767),
    (-32768, 16, -32768),
    (-32769, 16, -32768),
    (-(1 << 40), 16, -32768),
    ((1 << 23) - 1, 24, (1 << 23) - 1),
    (1 << 23, 24, (1 << 23) - 1),
    (-(1 << 23), 24, -(1 << 23)),
    (-(1 << 23) - 1, 24, -(1 << 23)),
])
def test_sat_edges(value, bits, expected):
    assert model.sat(value, bits) == expected


@pytest.mark.parametrize("value, expected", [
    ((32767 << 14) + 8191, 32767),
    ((32767 << 14) + 8192, 32767),
    ((32766 << 14) + 8192, 32766),
    ((32765 << 14) + 8192, 32766),
    (-(32768 << 14) - 8192, -32768),
    (-(32768 << 14) - 8193, -32768),
    (-(32767 << 14) - 8192, -32768),
    (-(32766 << 14) - 8192, -32766),
])
def test_round16_edges(value, expected):
    assert model.round16(value) == expected
    assert int(model.round16_array(np.array([value]))[0]) == expected


def test_first_weighted_vector_is_model():
    generator = np.random.default_rng(3)
    model_re = generator.integers(-32768, 32768, 64)
    model_im = generator.integers(-32768, 32768, 64)
    w_re, w_im = model.weighted_vector(model_re, model_im, [model.GAIN_ONE] * 64, [0] * 64)
    assert np.array_equal(w_re, model_re)
    assert np.array_equal(w_im, model_im)


def test_gain_saturation_both_ends():
    stats = model.Stats()
    assert model.gain_part((1 << 39) - 1, 1, stats) == (1 << 23) - 1
    assert model.gain_part(-(1 << 39), 1, stats) == -(1 << 23)
    assert model.gain_part(1 << 30, 1 << 30, stats) == 1 << 14
    assert stats.gain_sat_high == 1
    assert stats.gain_sat_low == 1


def test_gain_tie_rounds_to_even():
    # D = 2^29 gives r = 2^24 and a shift of 39, so g' = RNE(num / 2^15)
    assert model.gain_part(3 << 14, 1 << 29) == 2
    assert model.gain_part(1 << 14, 1 << 29) == 0
    assert model.gain_part(-(3 << 14), 1 << 29) == -2
    assert model.gain_part(-(1 << 14), 1 << 29) == 0


# reciprocal

def reciprocal_denominators():
    values = [1, 2, 3, 5, 7, (1 << 39) - 1, 1 << 39, (1 << 40) - 1, (1 << 38) + 1]
    values += [1 << k for k in range(40)]
    values += [(1 << k) - 1 for k in range(2, 41)]
    values += [(1 << k) + 1 for k in range(1, 40)]
    generator = random.Random(11)
    values += [generator.randint(1, (1 << 40) - 1) for _ in range(3000)]
    values += [generator.randint(1, 1 << generator.randint(1, 40)) for _ in range(3000)]
    return values


def test_reciprocal_against_fractions():
    for d in reciprocal_denominators():
        n = d.bit_length()
        expected = exact_rne(Fraction(1 << (n + 23), d))
        r, shift = model.reciprocal(d)
        assert r == expected, d
        assert shift == n + 9
        assert (1 << 23) <= r <= (1 << 24)


def test_reciprocal_power_of_two_and_widest():
    assert model.reciprocal(1) == (1 << 24, 10)
    assert model.reciprocal(1 << 20) == (1 << 24, 30)
    r, shift = model.reciprocal((1 << 39) - 1)
    assert shift == 48
    assert r == 1 << 23
    assert model.reciprocal(3) == (11184811, 11)


def test_reciprocal_rejects_zero():
    with pytest.raises(ValueError):
        model.reciprocal(0)


def test_gain_within_one_lsb_of_exact_quotient():
    generator = random.Random(5)
    for _ in range(3000):
        d = generator.randint(1, (1 << 38) - 1)
        num = generator.randint(-(1 << 39), (1 << 39) - 1)
        exact = Fraction(num << 14, d)
        if abs(exact) >= (1 << 23) - 1:
            continue
        assert abs(model.gain_part(num, d) - exact) <= 1


# convergence test

def test_convergence_exact_boundary_beyond_64_bits():
    # 2^40 * 2^40 == 2^30 * 2^50: the comparison is decided by its last unit at 81 bits
    new_re = [1 << 22] * 64
    new_im = [0] * 64
    old_re = list(new_re)
    old_im = [0] * 64
    old_re[0] -= 1 << 20
    passed, change, norm = model.convergence_test(new_re, new_im, old_re, old_im, 1 << 15)
    assert (change, norm) == (1 << 40, 1 << 50)
    assert passed
    old_re[0] -= 1
    passed, _, _ = model.convergence_test(new_re, new_im, old_re, old_im, 1 << 15)
    assert not passed


def test_convergence_widest_values():
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    new_re = [top] * 64
    new_im = [bottom] * 64
    old_re = [bottom] * 64
    old_im = [top] * 64
    passed, change, norm = model.convergence_test(new_re, new_im, old_re, old_im, 0xFFFF)
    assert change == 64 * 2 * ((1 << 24) - 1) ** 2
    assert norm == 64 * (top * top + bottom * bottom)
    assert not passed
    assert (change << 40) > (1 << 64)

    # change of one unit against the largest norm and the smallest non-zero ratio
    old_re = list(new_re)
    old_im = list(new_im)
    old_re[63] -= 1
    passed, change, norm = model.convergence_test(new_re, new_im, old_re, old_im, 1)
    assert change == 1
    assert passed == ((1 << 40) <= norm)
    assert passed


def test_convergence_ratio_zero_needs_equal_gains():
    gains = [12345] * 64
    assert model.convergence_test(gains, gains, gains, gains, 0)[0]
    changed = list(gains)
    changed[10] += 1
    assert not model.convergence_test(changed, gains, gains, gains, 0)[0]


# stream and result packing

def random_channel(seed):
    generator = np.random.default_rng(seed)
    model_re = generator.integers(-32768, 32768, (2, 64))
    model_im = generator.integers(-32768, 32768, (2, 64))
    vis_re = generator.integers(-32768, 32768, (2, 64, 64))
    vis_im = generator.integers(-32768, 32768, (2, 64, 64))
    model_re[0, 0] = -32768
    model_im[1, 63] = 32767
    vis_re[1, 63, 63] = -32768
    vis_im[0, 0, 1] = 32767
    return model_re, model_im, vis_re, vis_im


def test_pack_unpack_round_trip():
    channel = random_channel(1)
    words = model.pack_channel(*channel)
    assert len(words) == 2080
    assert all(0 <= word < (1 << 128) for word in words)
    for original, unpacked in zip(channel, model.unpack_channel(words)):
        assert np.array_equal(original, unpacked)


def test_stream_word_layout():
    channel = random_channel(2)
    model_re, model_im, vis_re, vis_im = channel
    words = model.pack_channel(*channel)

    # model words alternate X and Y
    assert words[0] & 0xFFFF == model_re[0, 0] & 0xFFFF
    assert (words[0] >> 16) & 0xFFFF == model_im[0, 0] & 0xFFFF
    assert (words[0] >> 96) & 0xFFFF == model_re[0, 3] & 0xFFFF
    assert words[1] & 0xFFFF == model_re[1, 0] & 0xFFFF
    assert (words[31] >> 112) & 0xFFFF == model_im[1, 63] & 0xFFFF

    # visibility rows by polarization, antenna and word
    assert words[32] & 0xFFFF == vis_re[0, 0, 0] & 0xFFFF
    index = 32 + 1024 + 5 * 16 + 7
    assert (words[index] >> 64) & 0xFFFF == vis_re[1, 5, 30] & 0xFFFF
    assert (words[index] >> 80) & 0xFFFF == vis_im[1, 5, 30] & 0xFFFF


def test_result_word_layout():
    word = model.gain_word(-1, 2, -(1 << 23), (1 << 23) - 1)
    assert word & 0xFFFFFF == 0xFFFFFF
    assert (word >> 24) & 0xFFFFFF == 2
    assert (word >> 48) & 0xFFFFFF == 0x800000
    assert word >> 72 == 0x7FFFFF
    assert model.status_word((128, 9), (False, True)) == 0x01090080
    assert model.status_word((1, 128), (True, False)) == 0x00800101


# solves

def test_diagonal_is_ignored():
    x_pol = make_cases.point_source(seed=21)
    y_pol = make_cases.point_source(seed=22)
    words = make_cases.channel_words(x_pol, y_pol)
    for pol in (x_pol, y_pol):
        np.fill_diagonal(pol["vis_re"], 0)
        np.fill_diagonal(pol["vis_im"], 0)
    zeroed = make_cases.channel_words(x_pol, y_pol)
    assert words != zeroed
    assert model.solve_channel(words, 20, 0x100)[0] == model.solve_channel(zeroed, 20, 0x100)[0]


def test_zero_denominator():
    x_pol = make_cases.point_source(seed=31, model_kind="single", model_antenna=9)
    y_pol = make_cases.point_source(seed=32, model_kind="zero")
    words = make_cases.channel_words(x_pol, y_pol)
    results, _, _, traces = model.solve_channel(words, 1, 0)
    first_x = traces[0][0]
    assert first_x["den"][9] == 0
    assert all(d > 0 for p, d in enumerate(first_x["den"]) if p != 9)
    assert (first_x["new_re"][9], first_x["new_im"][9]) == (0, 0)
    assert all(d == 0 for d in traces[1][0]["den"])
    assert all((word >> 48) == 0 for word in results[:64])


def test_noiseless_channel_converges_to_true_gains():
    pol = make_cases.point_source(seed=41, noise=0.0, gain_range=(0.5, 1.0))
    vis_re = pol["vis_re"].copy()
    vis_im = pol["vis_im"].copy()
    np.fill_diagonal(vis_re, 0)
    np.fill_diagonal(vis_im, 0)
    gain_re, gain_im, iterations, converged, _, _ = model.solve_polarization(
        vis_re, vis_im, pol["model_re"], pol["model_im"], 128, 0x100)
    assert converged
    assert iterations < 30
    solved = (np.array(gain_re) + 1j * np.array(gain_im)) / model.GAIN_ONE
    ratio = solved / pol["gains"]
    common = np.mean(ratio)
    assert abs(abs(common) - 1.0) < 0.01
    assert np.max(np.abs(ratio - common)) < 0.01


def scalar_iteration(vis_re, vis_im, model_re, model_im, old_re, old_im, average):
    w = [(model.round16(int(model_re[q]) * old_re[q] - int(model_im[q]) * old_im[q]),
          model.round16(int(model_re[q]) * old_im[q] + int(model_im[q]) * old_re[q])) for q in range(64)]
    energy = sum(re * re + im * im for re, im in w)
    new_re = []
    new_im = []
    for p in range(64):
        num_re = sum(int(vis_re[p][q]) * w[q][0] - int(vis_im[p][q]) * w[q][1] for q in range(64))
        num_im = sum(int(vis_re[p][q]) * w[q][1] + int(vis_im[p][q]) * w[q][0] for q in range(64))
        d = energy - w[p][0] ** 2 - w[p][1] ** 2
        if d == 0:
            re, im = 0, 0
        else:
            n = d.bit_length()
            r = exact_rne(Fraction(1 << (n + 23), d))
            re = model.sat(exact_rne(Fraction(num_re * r, 1 << (n + 9))), 24)
            im = model.sat(exact_rne(Fraction(num_im * r, 1 << (n + 9))), 24)
        if average:
            re = exact_rne(Fraction(re + old_re[p], 2))
            im = exact_rne(Fraction(im + old_im[p], 2))
        new_re.append(re)
        new_im.append(im)
    return new_re, new_im


@pytest.mark.parametrize("case", ["rand0", "sat_w", "tie", "zero_den"])
def test_vectorized_solve_matches_scalar(case):
    entry = next(entry for entry in make_cases.CASES if entry[0] == case)
    words = make_cases.channel_words(make_cases.point_source(**entry[1]), make_cases.point_source(**entry[2]))
    model_re, model_im, vis_re, vis_im = model.unpack_channel(words)
    vis_re, vis_im = model.zero_diagonal(vis_re, vis_im)
    _, _, _, traces = model.solve_channel(words, 6, 0)
    for pol in range(2):
        old_re = [model.GAIN_ONE] * 64
        old_im = [0] * 64
        for step in traces[pol]:
            old_re, old_im = scalar_iteration(vis_re[pol], vis_im[pol], model_re[pol], model_im[pol],
                                              old_re, old_im, step["iteration"] % 2 == 0)
            assert (old_re, old_im) == (step["gain_re"], step["gain_im"]), (case, pol, step["iteration"])


def test_stopping_rules():
    entry = next(entry for entry in make_cases.CASES if entry[0] == "parity")
    words = make_cases.channel_words(make_cases.point_source(**entry[1]), make_cases.point_source(**entry[2]))
    results, iterations, converged, traces = model.solve_channel(words, 128, 0x100)
    assert converged == (True, True)
    assert iterations[0] % 2 == 1 and iterations[1] % 2 == 0 and iterations[0] < iterations[1]
    for pol in range(2):
        passes = [step["passed"] for step in traces[pol]]
        assert passes[-1] and not any(passes[:-1])
    status = results[64]
    assert status == model.status_word(iterations, converged)

    # a limit below the converging iteration stops there with the test result of that iteration
    limited, limited_iterations, limited_converged, _ = model.solve_channel(words, iterations[0] - 1, 0x100)
    assert limited_iterations == (iterations[0] - 1, iterations[0] - 1)
    assert limited_converged == (False, False)
    assert limited[:64] != results[:64]


def test_case_files_solve_to_their_results():
    names = sorted(name[:-len(".cfg.hex")] for name in os.listdir(make_cases.CASE_DIR) if name.endswith(".cfg.hex"))
    assert len(names) == len(make_cases.CASES)
    for name in names:
        base = os.path.join(make_cases.CASE_DIR, name)
        limit, ratio, x_iterations, y_iterations, x_converged, y_converged = model.read_hex(base + ".cfg.hex")
        results, iterations, converged, _ = model.solve_channel(model.read_hex(base + ".vis.hex"), limit, ratio)
        assert results == model.read_hex(base + ".res.hex"), name
        assert iterations == (x_iterations, y_iterations), name
        assert converged == (bool(x_converged), bool(y_converged)), name


def test_committed_cases_are_current():
    assert make_cases.check(os.path.normpath(make_cases.CASE_DIR)) == 0
