# Gain solver reference model

import sys

import numpy as np

ANTENNAS = 64
POLARIZATIONS = 2
CHANNEL_WORDS = 2080
MODEL_WORDS = 32
ROW_WORDS = 16
RESULT_WORDS = 65
STATUS_ANTENNA = 64
GAIN_ONE = 1 << 14
MAX_LIMIT = 128

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1


class Stats:
    """Counts of the rounding and saturation events of a solve."""

    FIELDS = (
        "round16_ties_up",
        "round16_ties_even",
        "round16_sat_high",
        "round16_sat_low",
        "gain_ties_up",
        "gain_ties_even",
        "gain_sat_high",
        "gain_sat_low",
        "mean_ties_up",
        "mean_ties_even",
        "zero_den",
    )

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)

    def add(self, other):
        for name in self.FIELDS:
            setattr(self, name, getattr(self, name) + getattr(other, name))

    def as_dict(self):
        return {name: getattr(self, name) for name in self.FIELDS}


# scalar rounding and saturation

def rne(x, shift):
    x = int(x)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, int(value)))


def round16(x):
    return sat(rne(x, 14), 16)


def reciprocal(d):
    """Return (r, n + 9) for D > 0, r = RNE(2^(n+23) / D)."""
    d = int(d)
    if d <= 0:
        raise ValueError("reciprocal of a non-positive denominator")
    n = d.bit_length()

    # The quotient is never an exact half here (that needs D * odd = 2^(n+24)), so the tie test only states the rule.
    quotient, remainder = divmod(1 << (n + 23), d)
    if 2 * remainder > d or (2 * remainder == d and quotient & 1):
        quotient += 1
    return quotient, n + 9


def gain_part(num, d, stats=None):
    r, shift = reciprocal(d)
    product = int(num) * r
    half = 1 << (shift - 1)
    quotient = product >> shift
    remainder = product - (quotient << shift)
    rounded = rne(product, shift)
    result = sat(rounded, 24)
    if stats is not None:
        if remainder == half:
            if quotient & 1:
                stats.gain_ties_up += 1
            else:
                stats.gain_ties_even += 1
        if rounded > result:
            stats.gain_sat_high += 1
        elif rounded < result:
            stats.gain_sat_low += 1
    return result


# vector rounding

def rne_array(x, shift):
    x = np.asarray(x, dtype=np.int64)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    half = np.int64(1 << (shift - 1))
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def count_ties(x, shift):
    x = np.asarray(x, dtype=np.int64)
    quotient = x >> shift
    remainder = x - (quotient << shift)
    tie = remainder == (1 << (shift - 1))
    odd = (quotient & 1) == 1
    return int(np.count_nonzero(tie & odd)), int(np.count_nonzero(tie & ~odd))


def sat_array(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1).astype(np.int64)


def round16_array(x, stats=None):
    rounded = rne_array(x, 14)
    result = sat_array(rounded, 16)
    if stats is not None:
        up, even = count_ties(x, 14)
        stats.round16_ties_up += up
        stats.round16_ties_even += even
        stats.round16_sat_high += int(np.count_nonzero(rounded > result))
        stats.round16_sat_low += int(np.count_nonzero(rounded < result))
    return result


def weighted_vector(model_re, model_im, gain_re, gain_im, stats=None):
    # keep int64, the products fit in 40 bits
    model_re = np.asarray(model_re, dtype=np.int64)
    model_im = np.asarray(model_im, dtype=np.int64)
    gain_re = np.asarray(gain_re, dtype=np.int64)
    gain_im = np.asarray(gain_im, dtype=np.int64)
    product_re = model_re * gain_re - model_im * gain_im
    product_im = model_re * gain_im + model_im * gain_re
    return round16_array(product_re, stats), round16_array(product_im, stats)


def convergence_test(gain_re, gain_im, old_re, old_im, ratio):
    change = 0
    norm = 0
    for p in range(len(gain_re)):
        delta_re = int(gain_re[p]) - int(old_re[p])
        delta_im = int(gain_im[p]) - int(old_im[p])
        change += delta_re * delta_re + delta_im * delta_im
        norm += int(gain_re[p]) ** 2 + int(gain_im[p]) ** 2
    return (change << 40) <= int(ratio) * int(ratio) * norm, change, norm


# one polarization

def solve_polarization(vis_re, vis_im, model_re, model_im, limit, ratio):
    """Solve one polarization whose diagonal is already zero.

    Returns (gain_re, gain_im, iterations, converged, trace, stats); the
    gains are lists of Python ints and the trace has one dict per iteration.
    """
    if not 1 <= limit <= MAX_LIMIT:
        raise ValueError("LIMIT out of range")
    if not 0 <= ratio <= MASK16:
        raise ValueError("RATIO out of range")
    vis_re = np.asarray(vis_re, dtype=np.int64)
    vis_im = np.asarray(vis_im, dtype=np.int64)
    model_re = np.asarray(model_re, dtype=np.int64)
    model_im = np.asarray(model_im, dtype=np.int64)
    stats = Stats()
    trace = []
    old_re = [GAIN_ONE] * ANTENNAS
    old_im = [0] * ANTENNAS
    iteration = 0
    converged = False

    while True:
        iteration += 1
        step = Stats()

        # form the weighted vector and its energy
        w_re, w_im = weighted_vector(model_re, model_im, old_re, old_im, step)
        w_square = w_re * w_re + w_im * w_im
        energy = int(w_square.sum())

        # accumulate the numerators, 38 bits at most
        num_re = vis_re @ w_re - vis_im @ w_im
        num_im = vis_re @ w_im + vis_im @ w_re

        # divide by the denominators
        new_re = []
        new_im = []
        denominators = []
        for p in range(ANTENNAS):
            d = energy - int(w_square[p])
            denominators.append(d)
            if d == 0:
                step.zero_den += 1
                new_re.append(0)
                new_im.append(0)
                continue
            new_re.append(gain_part(num_re[p], d, step))
            new_im.append(gain_part(num_im[p], d, step))

        # average in even iterations
        if iteration % 2 == 0:
            sums = np.array(new_re + new_im, dtype=np.int64) + np.array(old_re + old_im, dtype=np.int64)
            up, even = count_ties(sums, 1)
            step.mean_ties_up += up
            step.mean_ties_even += even
            mean = rne_array(sums, 1)
            gain_re = [int(value) for value in mean[:ANTENNAS]]
            gain_im = [int(value) for value in mean[ANTENNAS:]]
        else:
            gain_re = new_re
            gain_im = new_im

        passed, change, norm = convergence_test(gain_re, gain_im, old_re, old_im, ratio)
        trace.append({
            "iteration": iteration,
            "w_re": [int(value) for value in w_re],
            "w_im": [int(value) for value in w_im],
            "energy": energy,
            "num_re": [int(value) for value in num_re],
            "num_im": [int(value) for value in num_im],
            "den": denominators,
            "new_re": new_re,
            "new_im": new_im,
            "gain_re": gain_re,
            "gain_im": gain_im,
            "change": change,
            "norm": norm,
            "passed": passed,
            "stats": step.as_dict(),
        })
        stats.add(step)

        if passed or iteration == limit:
            converged = passed
            return gain_re, gain_im, iteration, converged, trace, stats
        old_re = gain_re
        old_im = gain_im


# stream packing

def pack_element(re, im):
    return (int(re) & MASK16) | ((int(im) & MASK16) << 16)


def unpack_part(value):
    value &= MASK16
    return value - (1 << 16) if value & 0x8000 else value


def pack_word(re4, im4):
    word = 0
    for e in range(4):
        word |= pack_element(re4[e], im4[e]) << (32 * e)
    return word


def unpack_word(word):
    re4 = []
    im4 = []
    for e in range(4):
        element = (int(word) >> (32 * e)) & 0xFFFFFFFF
        re4.append(unpack_part(element))
        im4.append(unpack_part(element >> 16))
    return re4, im4


def pack_channel(model_re, model_im, vis_re, vis_im):
    """Pack arrays model[pol][q] and vis[pol][p][q] into 2,080 stream words."""
    words = []
    for k in range(ROW_WORDS):
        for pol in range(POLARIZATIONS):
            span = slice(4 * k, 4 * k + 4)
            words.append(pack_word(model_re[pol][span], model_im[pol][span]))
    for pol in range(POLARIZATIONS):
        for p in range(ANTENNAS):
            for k in range(ROW_WORDS):
                span = slice(4 * k, 4 * k + 4)
                words.append(pack_word(vis_re[pol][p][span], vis_im[pol][p][span]))
    return words


def unpack_channel(words):
    """Return int64 arrays model_re, model_im (2, 64) and vis_re, vis_im (2, 64, 64)."""
    if len(words) != CHANNEL_WORDS:
        raise ValueError("a channel has 2080 words")
    model_re = np.zeros((POLARIZATIONS, ANTENNAS), dtype=np.int64)
    model_im = np.zeros((POLARIZATIONS, ANTENNAS), dtype=np.int64)
    vis_re = np.zeros((POLARIZATIONS, ANTENNAS, ANTENNAS), dtype=np.int64)
    vis_im = np.zeros((POLARIZATIONS, ANTENNAS, ANTENNAS), dtype=np.int64)
    for index in range(MODEL_WORDS):
        pol = index % 2
        k = index // 2
        re4, im4 = unpack_word(words[index])
        model_re[pol, 4 * k:4 * k + 4] = re4
        model_im[pol, 4 * k:4 * k + 4] = im4
    for index in range(MODEL_WORDS, CHANNEL_WORDS):
        offset = index - MODEL_WORDS
        pol = offset // 1024
        p = (offset // ROW_WORDS) % ANTENNAS
        k = offset % ROW_WORDS
        re4, im4 = unpack_word(words[index])
        vis_re[pol, p, 4 * k:4 * k + 4] = re4
        vis_im[pol, p, 4 * k:4 * k + 4] = im4
    return model_re, model_im, vis_re, vis_im


def zero_diagonal(vis_re, vis_im):
    vis_re = np.array(vis_re, dtype=np.int64)
    vis_im = np.array(vis_im, dtype=np.int64)
    for pol in range(POLARIZATIONS):
        np.fill_diagonal(vis_re[pol], 0)
        np.fill_diagonal(vis_im[pol], 0)
    return vis_re, vis_im


# result words

def gain_word(x_re, x_im, y_re, y_im):
    return ((int(x_re) & MASK24)
            | (int(x_im) & MASK24) << 24
            | (int(y_re) & MASK24) << 48
            | (int(y_im) & MASK24) << 72)


def status_word(iterations, converged):
    return ((iterations[0] & 0xFF)
            | int(bool(converged[0])) << 8
            | (iterations[1] & 0xFF) << 16
            | int(bool(converged[1])) << 24)


def result_words(gains, iterations, converged):
    """gains[pol] = (re list, im list); returns 65 ints of 96 bits."""
    words = []
    for p in range(ANTENNAS):
        words.append(gain_word(gains[0][0][p], gains[0][1][p], gains[1][0][p], gains[1][1][p]))
    words.append(status_word(iterations, converged))
    return words


def solve_channel(words, limit, ratio):
    """Solve a channel from its 2,080 raw stream words.

    Returns (result_words, iterations, converged, trace) where iterations and
    converged are (X, Y) tuples and trace is a list (X, Y) of per-iteration
    dicts.  The diagonal is zeroed here, as the load port does on capture.
    """
    words, iterations, converged, trace, _ = solve_channel_stats(words, limit, ratio)
    return words, iterations, converged, trace


def solve_channel_stats(words, limit, ratio):
    model_re, model_im, vis_re, vis_im = unpack_channel(words)
    vis_re, vis_im = zero_diagonal(vis_re, vis_im)
    gains = []
    iterations = []
    converged = []
    traces = []
    stats = []
    for pol in range(POLARIZATIONS):
        gain_re, gain_im, count, passed, trace, pol_stats = solve_polarization(
            vis_re[pol], vis_im[pol], model_re[pol], model_im[pol], limit, ratio)
        gains.append((gain_re, gain_im))
        iterations.append(count)
        converged.append(passed)
        traces.append(trace)
        stats.append(pol_stats)
    output = result_words(gains, iterations, converged)
    return output, tuple(iterations), tuple(converged), traces, stats


# hex files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def print_trace(trace, pol_name, out=sys.stdout):
    for step in trace:
        out.write(f"{pol_name} iteration {step['iteration']:3d} E {step['energy']:#x} "
                  f"change {step['change']} norm {step['norm']} passed {int(step['passed'])}\n")
        for p in range(ANTENNAS):
            out.write(f"  {p:2d} w {step['w_re'][p]:6d} {step['w_im'][p]:6d} "
                      f"num {step['num_re'][p]:13d} {step['num_im'][p]:13d} den {step['den'][p]:12d} "
                      f"g' {step['new_re'][p]:9d} {step['new_im'][p]:9d} "
                      f"g {step['gain_re'][p]:9d} {step['gain_im'][p]:9d}\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.stderr.write("usage: gcal_model.py CHANNEL.vis.hex LIMIT RATIO\n")
        sys.exit(2)
    channel = read_hex(sys.argv[1])
    results, counts, flags, traces = solve_channel(channel, int(sys.argv[2], 0), int(sys.argv[3], 0))
    print_trace(traces[0], "X")
    print_trace(traces[1], "Y")
    print(f"iterations X {counts[0]} Y {counts[1]} converged X {int(flags[0])} Y {int(flags[1])}")
