#!/usr/bin/env python3
# Solver test case generator

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gcal_model as model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ANTENNAS = model.ANTENNAS
DEFAULT_RATIO = 0x0100


def quantize(values):
    return np.clip(np.rint(np.asarray(values) * 32768.0), -32768, 32767).astype(np.int64)


def random_phase(rng, size):
    return np.exp(2j * np.pi * rng.uniform(0.0, 1.0, size))


def point_source(seed, noise=0.01, model_range=(0.3, 0.9), gain_range=(0.5, 1.5),
                 model_kind="random", large_gains=(), model_antenna=0, phase_spread=1.0):
    rng = np.random.default_rng(seed)

    # draw the model vector
    if model_kind == "random":
        sky = rng.uniform(*model_range, ANTENNAS) * random_phase(rng, ANTENNAS)
    elif model_kind == "single":
        sky = np.zeros(ANTENNAS, dtype=complex)
        sky[model_antenna] = rng.uniform(*model_range) * random_phase(rng, 1)[0]
    elif model_kind == "half":
        # three elements of 0.5 make D a power of two for them in the first iteration, so g' can tie
        sky = np.zeros(ANTENNAS, dtype=complex)
        sky[[model_antenna, model_antenna + 1, model_antenna + 2]] = 0.5
    elif model_kind == "zero":
        sky = np.zeros(ANTENNAS, dtype=complex)
    elif model_kind == "quarter":
        # odd multiples of 0.25 make the weighted-vector rounding hit exact halves
        sky = (rng.choice([-3, -1, 1, 3], ANTENNAS) + 1j * rng.choice([-3, -1, 1, 3], ANTENNAS)) * 0.25
    else:
        raise ValueError(model_kind)

    # draw the true gains
    gains = rng.uniform(*gain_range, ANTENNAS) * random_phase(rng, ANTENNAS) ** phase_spread
    for antenna, magnitude in large_gains:
        gains[antenna] = magnitude * random_phase(rng, 1)[0]

    # form visibilities with noise
    vis = gains[:, None] * np.conj(gains[None, :] * sky[None, :])
    vis = vis + noise * (rng.standard_normal((ANTENNAS, ANTENNAS))
                         + 1j * rng.standard_normal((ANTENNAS, ANTENNAS)))

    # put autocorrelation-like values on the diagonal so that zeroing is exercised
    diagonal = rng.uniform(0.5, 0.99, ANTENNAS) * random_phase(rng, ANTENNAS)
    vis[np.arange(ANTENNAS), np.arange(ANTENNAS)] = diagonal

    return {
        "model_re": quantize(sky.real),
        "model_im": quantize(sky.imag),
        "vis_re": quantize(vis.real),
        "vis_im": quantize(vis.imag),
        "gains": gains,
    }


# Find model parts (a, b) for which D = 63 (a^2 + b^2) of iteration 1 gives an exact quotient
# 2^(n+23) / D less than 2^-gap_log2 below a half, so that r is a near-tie.
def near_tie_denominator(skip=0, gap_log2=20):
    for a in range(32767, 0, -1):
        for b in range(a + 1):
            d = (ANTENNAS - 1) * (a * a + b * b)
            _, remainder = divmod(1 << (d.bit_length() + 23), d)
            if 0 < d - 2 * remainder < (d >> (gap_log2 - 1)):
                if skip == 0:
                    return a, b
                skip -= 1
    raise ValueError("no near-tie denominator")


# Give every antenna the same model element, so that all see the near-tie D in iteration 1, and
# choose each row sum so that the real part of g' changes when r is one higher.
def near_tie(skip=0, start=1_990_000):
    a, b = near_tie_denominator(skip)
    d = (ANTENNAS - 1) * (a * a + b * b)
    r, shift = model.reciprocal(d)
    rows = ANTENNAS - 1
    model_re = np.full(ANTENNAS, a, dtype=np.int64)
    model_im = np.full(ANTENNAS, b, dtype=np.int64)
    vis_re = np.zeros((ANTENNAS, ANTENNAS), dtype=np.int64)
    vis_im = np.zeros((ANTENNAS, ANTENNAS), dtype=np.int64)
    magnitude = start
    for p in range(ANTENNAS):
        # pick the row sum, with signs alternating over the antennas
        total_im = (-1) ** p * (start // 3 + 997 * p)
        while True:
            magnitude -= 1
            total_re = (-1) ** (p // 2) * magnitude
            num_re = a * total_re - b * total_im
            if model.rne(num_re * r, shift) != model.rne(num_re * (r + 1), shift):
                break

        # spread the sums over the row, with the diagonal left for the load port to zero
        others = [q for q in range(ANTENNAS) if q != p]
        for part, total in ((vis_re, total_re), (vis_im, total_im)):
            share, extra = divmod(total, rows)
            for index, q in enumerate(others):
                part[p, q] = share + (1 if index < extra else 0)
        vis_re[p, p] = 20000
        vis_im[p, p] = -20000
    return {"model_re": model_re, "model_im": model_im, "vis_re": vis_re, "vis_im": vis_im, "gains": None}


# Antennas 0 to 32 have the model 0.5 + 0j and the rest 0, so in iteration 1 each of them has D = 2^33,
# r = 2^24 and a final shift of 43, and g' = RNE(row sum, 5). Each row sum over those antennas is set to
# 24 mod 64, which leaves bit 41 of num * r as the only set bit below the guard.
def power(seed):
    rng = np.random.default_rng(seed)
    model_re = np.where(np.arange(ANTENNAS) <= 32, 16384, 0).astype(np.int64)
    model_im = np.zeros(ANTENNAS, dtype=np.int64)
    vis_re = rng.integers(-8192, 8193, (ANTENNAS, ANTENNAS)).astype(np.int64)
    vis_im = rng.integers(-8192, 8193, (ANTENNAS, ANTENNAS)).astype(np.int64)
    for p in range(33):
        adjust = 31 if p == 32 else 32
        for part in (vis_re, vis_im):
            total = sum(int(part[p, q]) for q in range(33) if q != p)
            part[p, adjust] += (24 - total) % 64
    return {"model_re": model_re, "model_im": model_im, "vis_re": vis_re, "vis_im": vis_im, "gains": None}


# Rows of conj(m_q) scaled by 1 + e_p with |e_p| at most 24 / 1024, so every g' of iteration 1 lies within
# 2.4% of 1 + 0j and the test of iteration 1 passes at RATIO 65535 but not at RATIO 0.
def unit(seed):
    rng = np.random.default_rng(seed)
    model_re = rng.integers(-10000, 10001, ANTENNAS).astype(np.int64)
    model_im = rng.integers(-10000, 10001, ANTENNAS).astype(np.int64)
    scale = 1024 + rng.integers(-24, 25, ANTENNAS).astype(np.int64)
    vis_re = (scale[:, None] * model_re[None, :]) // 1024
    vis_im = -((scale[:, None] * model_im[None, :]) // 1024)
    diagonal = np.arange(ANTENNAS)
    vis_re[diagonal, diagonal] = rng.integers(-30000, 30001, ANTENNAS)
    vis_im[diagonal, diagonal] = rng.integers(-30000, 30001, ANTENNAS)
    return {"model_re": model_re, "model_im": model_im, "vis_re": vis_re, "vis_im": vis_im, "gains": None}


def pol_source(params):
    params = dict(params)
    kind = params.pop("kind", "point")
    if kind == "near_tie":
        return near_tie(**params)
    if kind == "power":
        return power(**params)
    if kind == "unit":
        return unit(**params)
    return point_source(**params)


def channel_words(x_pol, y_pol):
    pols = (x_pol, y_pol)
    return model.pack_channel([pol["model_re"] for pol in pols], [pol["model_im"] for pol in pols],
                              [pol["vis_re"] for pol in pols], [pol["vis_im"] for pol in pols])


# case list: name, X parameters, Y parameters, LIMIT, RATIO, purpose
CASES = [
    ("rand0", dict(seed=1), dict(seed=10), 128, DEFAULT_RATIO,
     "ordinary channel, X and Y stop at iterations of different parity"),
    ("rand1", dict(seed=2), dict(seed=15), 128, DEFAULT_RATIO,
     "ordinary channel"),
    ("rand2", dict(seed=14), dict(seed=17), 128, DEFAULT_RATIO,
     "ordinary channel, slower X"),
    ("rand3", dict(seed=18), dict(seed=22), 128, DEFAULT_RATIO,
     "ordinary channel"),
    ("rand4", dict(seed=23), dict(seed=29), 128, DEFAULT_RATIO,
     "ordinary channel, slower Y"),
    ("rand5", dict(seed=33), dict(seed=12), 128, DEFAULT_RATIO,
     "ordinary channel"),
    ("lim1", dict(seed=35), dict(seed=39), 1, DEFAULT_RATIO,
     "LIMIT 1, a single iteration without averaging"),
    ("lim2", dict(seed=35), dict(seed=39), 2, DEFAULT_RATIO,
     "LIMIT 2, stops after the first averaging"),
    ("lim128", dict(seed=0), dict(seed=3), 128, 0,
     "LIMIT 128 and RATIO 0, runs every iteration without converging"),
    ("parity", dict(seed=2, noise=0.0), dict(seed=684, noise=0.03, model_range=(0.1, 0.9)), 128, DEFAULT_RATIO,
     "X converges at an odd iteration, Y at a later even one"),
    ("sat_gain", dict(seed=107, noise=0.0001, model_range=(0.0008, 0.0015), gain_range=(0.8, 1.2),
                      phase_spread=0.1, large_gains=((5, 900.0), (40, 1200.0))),
     dict(seed=109, noise=0.0001, model_range=(0.0008, 0.0015), gain_range=(0.8, 1.2),
          phase_spread=0.1, large_gains=((5, 900.0), (40, 1200.0))), 1, DEFAULT_RATIO,
     "gains beyond the 24-bit range, saturation of g' at both ends in iteration 1, "
     "which LIMIT 1 puts straight into the results"),
    ("sat_w", dict(seed=205, model_range=(0.85, 0.99), gain_range=(1.3, 1.5)),
     dict(seed=219, model_range=(0.85, 0.99), gain_range=(1.3, 1.5)), 128, DEFAULT_RATIO,
     "weighted vector beyond the 16-bit range, saturation of round16"),
    ("zero_den", dict(seed=301, model_kind="single", model_antenna=9),
     dict(seed=302, model_kind="zero"), 128, DEFAULT_RATIO,
     "zero denominators, X has one non-zero model element and Y an all-zero model"),
    ("tie", dict(seed=401, model_kind="quarter", gain_range=(0.5, 1.0)),
     dict(seed=410, model_kind="half", model_antenna=20), 128, DEFAULT_RATIO,
     "exact halves in the weighted-vector rounding, in g' and in the mean"),
    ("same_half_a", dict(seed=501), dict(seed=502), 128, DEFAULT_RATIO,
     "first of two different channels loaded into the same half"),
    ("same_half_b", dict(seed=505), dict(seed=506), 128, DEFAULT_RATIO,
     "second of two different channels loaded into the same half"),
    ("near_tie", dict(kind="near_tie"), dict(kind="near_tie", skip=1, start=1_890_000), 1, DEFAULT_RATIO,
     "near-ties of the reciprocal: every D lies less than 2^-20 below a half, and every g' moves "
     "when r is one higher"),
    ("thr_a", dict(seed=0), dict(seed=3), 8, 0,
     "LIMIT 8 and RATIO 0, same data as thr_b, for cycles per iteration"),
    ("thr_b", dict(seed=0), dict(seed=3), 24, 0,
     "LIMIT 24 and RATIO 0, same data as thr_a, for cycles per iteration"),
    ("x_alone_10", dict(seed=33), dict(seed=12), 10, DEFAULT_RATIO,
     "data of rand5 at LIMIT 10, Y converges at iteration 7 and X runs on alone"),
    ("x_alone_11", dict(seed=33), dict(seed=12), 11, DEFAULT_RATIO,
     "data of rand5 at LIMIT 11, one more iteration of X alone than x_alone_10"),
    ("power", dict(kind="power", seed=601), dict(kind="power", seed=602), 1, DEFAULT_RATIO,
     "power-of-two denominators: D = 2^33 and r = 2^24 for antennas 0 to 32, and only the sticky bit 41 "
     "of num * r rounds g' up"),
    ("unit_ratio_0", dict(kind="unit", seed=701), dict(kind="unit", seed=702), 1, 0,
     "gains near 1 + 0j at RATIO 0, the test of iteration 1 fails"),
    ("unit_ratio_65535", dict(kind="unit", seed=701), dict(kind="unit", seed=702), 1, 0xFFFF,
     "same data as unit_ratio_0 at RATIO 65535, the test of iteration 1 passes"),
    ("unit_x_ratio_65535", dict(kind="unit", seed=703), dict(seed=35), 1, 0xFFFF,
     "X near 1 + 0j and Y of lim1 at RATIO 65535, the test of iteration 1 passes for X alone"),
]


def site_summary(stats):
    total = model.Stats()
    for pol_stats in stats:
        total.add(pol_stats)
    counts = total.as_dict()
    sites = (
        f"round16 ties {counts['round16_ties_up']}/{counts['round16_ties_even']}, "
        f"round16 sat {counts['round16_sat_high']}/{counts['round16_sat_low']}, "
        f"g' ties {counts['gain_ties_up']}/{counts['gain_ties_even']}, "
        f"g' sat {counts['gain_sat_high']}/{counts['gain_sat_low']}, "
        f"mean ties {counts['mean_ties_up']}/{counts['mean_ties_even']}, "
        f"zero D {counts['zero_den']}"
    )
    return sites, counts


def build_case(entry):
    name, x_params, y_params, limit, ratio, purpose = entry
    words = channel_words(pol_source(x_params), pol_source(y_params))
    results, iterations, converged, _, stats = model.solve_channel_stats(words, limit, ratio)
    config = [limit, ratio, iterations[0], iterations[1], int(converged[0]), int(converged[1])]
    sites, counts = site_summary(stats)
    summary = (f"{name:12s} LIMIT {limit:3d} RATIO {ratio:#06x}  X {iterations[0]:3d} it conv {int(converged[0])}"
               f"  Y {iterations[1]:3d} it conv {int(converged[1])}  {sites}")
    row = [name, str(limit), f"0x{ratio:04X}", f"{iterations[0]} / {int(converged[0])}",
           f"{iterations[1]} / {int(converged[1])}", sites, purpose[0].upper() + purpose[1:]]
    return words, results, config, summary, row


def write_case(directory, name, words, results, config):
    model.write_hex(os.path.join(directory, f"{name}.vis.hex"), words, 32)
    model.write_hex(os.path.join(directory, f"{name}.res.hex"), results, 24)
    with open(os.path.join(directory, f"{name}.cfg.hex"), "w") as handle:
        for value in config:
            handle.write(f"{value:x}\n")


README_HEAD = """Solver test cases
=================

The files in this folder are generated by ``model/make_cases.py`` and solved by the reference
model ``model/gcal_model.py``, so they must not be edited by hand. Rebuild them with
``python3 model/make_cases.py``. The command ``python3 model/make_cases.py --check`` regenerates
them into a temporary folder and exits with 1 if any committed file differs.

Every channel is synthetic. A point-source model m and true gains g give
V[p][q] = g_p conj(g_q m_q) plus complex Gaussian noise, quantized to Q1.15 with saturation,
from fixed seeds. The exceptions are built for one rounding or test. ``near_tie`` has equal model
elements and rows of chosen sums, ``power`` has power-of-two denominators and rows of chosen sums,
and the ``unit_ratio`` cases have rows of the conjugate model scaled by nearly 1. The diagonal holds
non-zero values, which the load port must zero on capture.
The channels come from NumPy's default random generator and its floating-point functions, so a
NumPy release that changes either can change the files. The check above then reports it.

Each case NAME has three files:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.vis.hex``
     - 2,080 lines of 32 hex digits, one 128-bit stream data word a line, word 0 first
   * - ``NAME.res.hex``
     - 65 lines of 24 hex digits, the expected 96-bit result data words of antennas 0 to 63,
       then the status word
   * - ``NAME.cfg.hex``
     - six hex lines: LIMIT, RATIO, X iterations, Y iterations, X converged, Y converged

The cases are listed below. Iterations are given with the converged flag. The site counts are
taken over both polarizations and every iteration that was run. A tie is an exact half, counted
as rounded up / kept even, and a saturation is counted as high / low. The reciprocal has no
site of its own because 2^(n+23) / D is never an exact half for D in [2^(n-1), 2^n), so
``near_tie`` brings it close to one instead.

.. list-table::
   :header-rows: 1

   * - case
     - LIMIT
     - RATIO
     - X
     - Y
     - rounding and saturation sites
     - purpose
"""


def readme_text(rows):
    lines = [README_HEAD.rstrip("\n")]
    for row in rows:
        lines.append(f"   * - ``{row[0]}``")
        for field in row[1:]:
            lines.append(f"     - {field}")
    return "\n".join(lines) + "\n"


def generate(directory, verbose=True):
    os.makedirs(directory, exist_ok=True)
    summaries = []
    for entry in CASES:
        words, results, config, summary, row = build_case(entry)
        write_case(directory, entry[0], words, results, config)
        summaries.append(row)
        if verbose:
            print(summary, flush=True)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(readme_text(summaries))


def check(directory):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        expected = sorted(os.listdir(scratch))
        present = sorted(name for name in os.listdir(directory) if not name.startswith("."))
        failures = 0
        for name in sorted(set(expected) | set(present)):
            if name not in expected:
                print(f"extra file {name}")
                failures += 1
            elif name not in present:
                print(f"missing file {name}")
                failures += 1
            elif not filecmp.cmp(os.path.join(scratch, name), os.path.join(directory, name), shallow=False):
                print(f"differs {name}")
                failures += 1
    print("check: " + ("FAIL" if failures else "PASS") + f" ({len(expected)} files, {failures} differences)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out", default=CASE_DIR)
    arguments = parser.parse_args()
    directory = os.path.normpath(arguments.out)
    if arguments.check:
        sys.exit(check(directory))
    generate(directory)


if __name__ == "__main__":
    main()
