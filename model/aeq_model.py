"""Bit-exact reference model of an Aletheia-EQ chain."""

import argparse
import math
from collections import Counter, namedtuple

import numpy as np

ANTENNAS = 16
USERS = 12
ORDERS = 3
SUBCARRIERS_PER_BUNDLE = 96
BEATS_PER_SUBCARRIER = 4
ESTIMATE_BEATS_PER_ANTENNA = 3

SAMPLE_W = 12
GRAM_W = 16
ITERATE_W = 16
ITERATE_FRACTION = 11
PARTIAL_W = 17
SUM_W = 20
MF_SHIFT = 11
GX_SHIFT = 10
GRAM_SHIFT = 12
DIAG_SHIFT = 11
RECIP_W = 16
RECIP_BIAS = 4
RECIP_SCALE = 15

SPARE_CYCLES = 12
GRAM_PASS_CYCLES = 16
VECTOR_BEAT_USERS = 3
DIAG_BEAT_USERS = 6
DIAG_BEATS = USERS // DIAG_BEAT_USERS
LINK_FIELD_W = 20

DIAG = 'diag'
MF = 'mf'
GX = ('gx0', 'gx1', 'gx2')
VECTOR_KINDS = (MF,) + GX


# narrowing

def _power(shift):
    if isinstance(shift, np.ndarray):
        return np.left_shift(np.int64(1), shift)
    return 1 << int(shift)


def rhu(value, shift):
    """floor((value + 2^(shift-1)) / 2^shift), ties towards plus infinity."""
    if not isinstance(shift, np.ndarray) and shift < 1:
        raise ValueError('rhu needs a shift of at least 1')
    return (value + _power(shift - 1)) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, width):
    half = 1 << (width - 1)
    return (value + half) % (1 << width) - half


class Tally(Counter):
    """Counts rounding ties and clamps by label."""

    def round(self, value, shift, label):
        ties = np.mod(value, _power(shift)) == _power(shift - 1)
        self[label + ' ties'] += int(np.count_nonzero(ties))
        self[label + ' negative ties'] += int(np.count_nonzero(ties & (value < 0)))
        return rhu(value, shift)

    def clamp(self, value, width, label):
        clamped = sat(value, width)
        self[label + ' saturations'] += int(np.count_nonzero(clamped != value))
        self[label + ' negative saturations'] += int(np.count_nonzero(clamped > value))
        return clamped

    def narrow(self, value, shift, width, label):
        return self.clamp(self.round(value, shift, label), width, label)

    def events(self):
        return {label: count for label, count in sorted(self.items()) if count}


# node partials

def matched_filter(estimate, samples, tally):
    """Partials for the rows of samples (n x ANTENNAS), all in one bundle."""
    hr, hi = estimate
    yr, yi = samples
    real = yr @ hr + yi @ hi
    imag = yi @ hr - yr @ hi
    return (tally.narrow(real, MF_SHIFT, PARTIAL_W, 'matched filter'),
            tally.narrow(imag, MF_SHIFT, PARTIAL_W, 'matched filter'))


def gram(estimate, tally):
    """G_n[u][v] of one bundle, row u as tile u forms it."""
    hr, hi = estimate
    real = hr.T @ hr + hi.T @ hi
    imag = hr.T @ hi - hi.T @ hr
    return (tally.narrow(real, GRAM_SHIFT, GRAM_W, 'gram'),
            tally.narrow(imag, GRAM_SHIFT, GRAM_W, 'gram'))


def diagonal(estimate, tally):
    hr, hi = estimate
    energy = (hr * hr + hi * hi).sum(axis=0)
    return tally.narrow(energy, DIAG_SHIFT, PARTIAL_W, 'diagonal')


def product(gram_rows, iterate, tally):
    """G_n x(k) for the rows of iterate (n x USERS), all in one bundle."""
    gr, gi = gram_rows
    xr, xi = iterate
    real = xr @ gr.T - xi @ gi.T
    imag = xr @ gi.T + xi @ gr.T
    return (tally.narrow(real, GX_SHIFT, PARTIAL_W, 'product'),
            tally.narrow(imag, GX_SHIFT, PARTIAL_W, 'product'))


# iterate update

def reciprocal(total):
    """(e, m) of a diagonal total, with T' = 1 for T < 1."""
    clamped = max(int(total), 1)
    exponent = clamped.bit_length() - 1
    mantissa = (1 << (exponent + RECIP_SCALE)) // clamped
    return exponent, mantissa


def reciprocals(totals):
    pairs = [reciprocal(total) for total in np.ravel(totals)]
    shape = np.shape(totals)
    exponent = np.array([pair[0] for pair in pairs], dtype=np.int64).reshape(shape)
    mantissa = np.array([pair[1] for pair in pairs], dtype=np.int64).reshape(shape)
    return exponent, mantissa


def first_iterate(mf_total, exponent, mantissa, tally):
    shift = exponent + RECIP_BIAS
    return tuple(tally.narrow(part * mantissa, shift, ITERATE_W, 'x(0)')
                 for part in mf_total)


def next_iterate(first, current, product_total, exponent, mantissa, tally):
    shift = exponent + RECIP_BIAS
    parts = []
    for x0, xk, total in zip(first, current, product_total):
        correction = tally.round(total * mantissa, shift, 'x(k+1)')
        parts.append(tally.clamp(x0 + xk - correction, ITERATE_W, 'x(k+1)'))
    return tuple(parts)


# schedule

Burst = namedtuple('Burst', 'lanes depth bundles symbols')
Message = namedtuple('Message', 'kind index')
Beat = namedtuple('Beat', 'message lane part first')


def groups_per_symbol(burst):
    return SUBCARRIERS_PER_BUNDLE * burst.bundles // burst.lanes


def subcarriers(burst):
    return SUBCARRIERS_PER_BUNDLE * burst.bundles * burst.symbols


def load_cycles(lanes):
    return ANTENNAS * USERS // lanes


def gram_cycles(lanes):
    return 3 * -(-4 // lanes) * GRAM_PASS_CYCLES


def diagonal_frames(burst):
    """Frame f_b that ends with the diagonal message of bundle b, for b >= 1."""
    per_bundle = load_cycles(burst.lanes) + gram_cycles(burst.lanes)
    return {-(-bundle * per_bundle // SPARE_CYCLES) - 1: bundle
            for bundle in range(1, burst.bundles)}


def schedule(burst):
    last = burst.symbols * groups_per_symbol(burst) - 1
    frames = diagonal_frames(burst)
    if frames and max(frames) > last + 3 * burst.depth:
        raise ValueError('a diagonal message falls after the last frame')

    messages = [Message(DIAG, 0)]
    for frame in range(last + 3 * burst.depth + 1):
        for step, kind in enumerate(VECTOR_KINDS):
            group = frame - step * burst.depth
            if 0 <= group <= last:
                messages.append(Message(kind, group))
        if frame in frames:
            messages.append(Message(DIAG, frames[frame]))
    return messages


def message_beats(message, burst):
    if message.kind == DIAG:
        return [Beat(message, 0, part, False) for part in range(DIAG_BEATS)]
    framed = message.kind == MF and message.index % groups_per_symbol(burst) == 0
    return [Beat(message, lane, part, framed and lane == 0 and part == 0)
            for lane in range(burst.lanes)
            for part in range(USERS // VECTOR_BEAT_USERS)]


def link_beats(burst):
    return [beat for message in schedule(burst) for beat in message_beats(message, burst)]


# link words

def _field(value, width):
    return int(value) & ((1 << width) - 1)


def link_word(beat, values, burst):
    """120-bit data of one beat; values maps each kind to its array(s)."""
    message = beat.message
    word = 0
    if message.kind == DIAG:
        row = values[DIAG][message.index]
        for i in range(DIAG_BEAT_USERS):
            user = DIAG_BEAT_USERS * beat.part + i
            word |= _field(row[user], LINK_FIELD_W) << (LINK_FIELD_W * i)
        return word

    real, imag = values[message.kind]
    subcarrier = message.index * burst.lanes + beat.lane
    for i in range(VECTOR_BEAT_USERS):
        user = VECTOR_BEAT_USERS * beat.part + i
        pair = (_field(real[subcarrier, user], LINK_FIELD_W)
                | _field(imag[subcarrier, user], LINK_FIELD_W) << LINK_FIELD_W)
        word |= pair << (2 * LINK_FIELD_W * i)
    return word


# stream words

def sample_words(samples):
    """(last, data) for every sample beat of a node."""
    real, imag = samples
    words = []
    for subcarrier in range(real.shape[0]):
        for part in range(BEATS_PER_SUBCARRIER):
            word = 0
            for i in range(4):
                antenna = 4 * part + i
                word |= (_field(real[subcarrier, antenna], SAMPLE_W)
                         | _field(imag[subcarrier, antenna], SAMPLE_W) << SAMPLE_W) << (24 * i)
            words.append([False, word])
    words[-1][0] = True
    return [tuple(word) for word in words]


def estimate_words(estimates):
    real, imag = estimates
    words = []
    for bundle in range(real.shape[0]):
        for antenna in range(ANTENNAS):
            for part in range(ESTIMATE_BEATS_PER_ANTENNA):
                word = 0
                for i in range(4):
                    user = 4 * part + i
                    word |= (_field(real[bundle, antenna, user], SAMPLE_W)
                             | _field(imag[bundle, antenna, user], SAMPLE_W) << SAMPLE_W) << (24 * i)
                words.append(word)
    return words


def symbol_words(iterate):
    real, imag = iterate
    words = []
    for subcarrier in range(real.shape[0]):
        for part in range(USERS // VECTOR_BEAT_USERS):
            word = 0
            for i in range(VECTOR_BEAT_USERS):
                user = VECTOR_BEAT_USERS * part + i
                word |= (_field(real[subcarrier, user], ITERATE_W)
                         | _field(imag[subcarrier, user], ITERATE_W) << ITERATE_W) << (32 * i)
            words.append([False, word])
    words[-1][0] = True
    return [tuple(word) for word in words]


# chain

Chain = namedtuple('Chain', 'burst partials totals iterates exponent mantissa node_tallies update_tally')


def bundle_of(burst):
    index = np.arange(subcarriers(burst))
    return (index % (SUBCARRIERS_PER_BUNDLE * burst.bundles)) // SUBCARRIERS_PER_BUNDLE


def _per_bundle(burst, function, rows, tables, tally):
    """Applies function(table_b, rows_b, tally) bundle by bundle."""
    bundles = bundle_of(burst)
    real = np.zeros((subcarriers(burst), USERS), dtype=np.int64)
    imag = np.zeros_like(real)
    for bundle in range(burst.bundles):
        chosen = bundles == bundle
        part = function(tables[bundle], (rows[0][chosen], rows[1][chosen]), tally)
        real[chosen], imag[chosen] = part
    return real, imag


def _sum_nodes(partials, kind, nodes):
    if kind == DIAG:
        return wrap(sum(partials[node][DIAG] for node in nodes), SUM_W)
    return tuple(wrap(sum(partials[node][kind][i] for node in nodes), SUM_W) for i in range(2))


def partial_sums(burst, partials, nodes):
    """Wrapped sums over the given nodes, zeros for none, per kind."""
    if not nodes:
        zeros = np.zeros((subcarriers(burst), USERS), dtype=np.int64)
        sums = {kind: (zeros, zeros) for kind in VECTOR_KINDS}
        sums[DIAG] = np.zeros((burst.bundles, USERS), dtype=np.int64)
        return sums
    return {kind: _sum_nodes(partials, kind, nodes) for kind in (DIAG,) + VECTOR_KINDS}


def run_chain(burst, estimates, samples):
    """estimates[n]: (re, im) of shape (C, 16, 12); samples[n]: (re, im) of shape (S 96 C, 16)."""
    nodes = range(len(estimates))
    node_tallies = [Tally() for _ in nodes]
    update_tally = Tally()
    partials = [{} for _ in nodes]
    grams = []

    # estimates and matched filter
    for node in nodes:
        tally = node_tallies[node]
        tables = [(estimates[node][0][b], estimates[node][1][b]) for b in range(burst.bundles)]
        grams.append([gram(table, tally) for table in tables])
        partials[node][DIAG] = np.stack([diagonal(table, tally) for table in tables])
        partials[node][MF] = _per_bundle(burst, matched_filter, samples[node], tables, tally)

    # reciprocals and x(0)
    diag_total = _sum_nodes(partials, DIAG, nodes)
    exponent, mantissa = reciprocals(diag_total)
    bundles = bundle_of(burst)
    exponent_sc = exponent[bundles]
    mantissa_sc = mantissa[bundles]
    mf_total = _sum_nodes(partials, MF, nodes)
    iterates = [first_iterate(mf_total, exponent_sc, mantissa_sc, update_tally)]

    # three orders
    for order, kind in enumerate(GX):
        for node in nodes:
            partials[node][kind] = _per_bundle(burst, product, iterates[order],
                                               grams[node], node_tallies[node])
        total = _sum_nodes(partials, kind, nodes)
        iterates.append(next_iterate(iterates[0], iterates[order], total,
                                     exponent_sc, mantissa_sc, update_tally))

    totals = partial_sums(burst, partials, list(nodes))
    return Chain(burst, partials, totals, iterates, exponent, mantissa, node_tallies, update_tally)


def node_links(chain, node):
    """Link words (first, data) on reduce_in, reduce_out and the return link of one node."""
    count = len(chain.partials)
    upstream = partial_sums(chain.burst, chain.partials, list(range(node)))
    downstream = partial_sums(chain.burst, chain.partials, list(range(node + 1)))
    streams = {'upstream': [], 'reduce': [], 'totals': []}
    for beat in link_beats(chain.burst):
        streams['upstream'].append((beat.first, link_word(beat, upstream, chain.burst)))
        streams['reduce'].append((beat.first, link_word(beat, downstream, chain.burst)))
        streams['totals'].append((beat.first, link_word(beat, chain.totals, chain.burst)))
    if node == count - 1:
        assert streams['reduce'] == streams['totals']
    return streams


# scenario

QAM_SCALE = 20724         # 2^16 / sqrt(10), unit mean power
AMPLITUDE = 112           # estimate std a part, about 5.3 sigma of sample headroom
NOISE = 13                # sample noise std a part, near 30 dB SNR

Scenario = namedtuple('Scenario', 'levels estimates noise samples')


class Stream:
    """Counter-based splitmix64, so the same seed gives the same numbers on any machine."""

    GAMMA = np.uint64(0x9E3779B97F4A7C15)

    def __init__(self, seed):
        self.seed = np.uint64(seed)
        self.count = 0

    def words(self, count):
        index = np.arange(self.count + 1, self.count + count + 1, dtype=np.uint64)
        self.count += count
        z = self.seed + index * self.GAMMA
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        return z ^ (z >> np.uint64(31))

    def normal(self, shape, std):
        """Integers near std times a Gaussian (sum of twelve 16-bit uniforms)."""
        size = int(np.prod(shape))
        words = self.words(3 * size).reshape(size, 3)
        total = np.zeros(size, dtype=np.int64)
        for k in range(4):
            total += ((words >> np.uint64(16 * k)) & np.uint64(0xFFFF)).astype(np.int64).sum(axis=1)
        return rhu((total - 393210) * std, 16).reshape(shape)

    def levels(self, shape):
        words = self.words(int(np.prod(shape)))
        return (2 * (words & np.uint64(3)).astype(np.int64) - 3).reshape(shape)


def receive(estimate, levels, noise, burst, tally):
    """y = H s + noise of one node, quantized to 12 bits."""
    hr, hi = estimate
    lr, li = levels
    bundles = bundle_of(burst)
    real = np.einsum('sau,su->sa', hr[bundles], lr) - np.einsum('sau,su->sa', hi[bundles], li)
    imag = np.einsum('sau,su->sa', hr[bundles], li) + np.einsum('sau,su->sa', hi[bundles], lr)
    real = rhu(real * QAM_SCALE, 16) + noise[0]
    imag = rhu(imag * QAM_SCALE, 16) + noise[1]
    return (tally.clamp(real, SAMPLE_W, 'sample'), tally.clamp(imag, SAMPLE_W, 'sample'))


def make_scenario(burst, nodes, seed, amplitude=AMPLITUDE, noise=NOISE):
    stream = Stream(seed)
    count = subcarriers(burst)
    levels = (stream.levels((count, USERS)), stream.levels((count, USERS)))
    estimates, noises = [], []
    for _ in range(nodes):
        shape = (burst.bundles, ANTENNAS, USERS)
        estimates.append((sat(stream.normal(shape, amplitude), SAMPLE_W),
                          sat(stream.normal(shape, amplitude), SAMPLE_W)))
        noises.append((stream.normal((count, ANTENNAS), noise),
                       stream.normal((count, ANTENNAS), noise)))
    return Scenario(levels, estimates, noises, None)


def with_samples(scenario, burst, tally):
    samples = [receive(estimate, scenario.levels, noise, burst, tally)
               for estimate, noise in zip(scenario.estimates, scenario.noise)]
    return scenario._replace(samples=samples)


# quality

def error_db(levels, iterate):
    """Error of an iterate against the sent symbols, relative to their power."""
    sent = (levels[0] + 1j * levels[1]) * (QAM_SCALE / 2 ** 16)
    got = (iterate[0] + 1j * iterate[1]) / 2 ** ITERATE_FRACTION
    return 10 * math.log10(np.mean(np.abs(got - sent) ** 2) / np.mean(np.abs(sent) ** 2))


def float_reference(burst, estimates, samples):
    """Unquantized x(3) and the zero-forcing solution, for comparison."""
    bundles = bundle_of(burst)
    neumann = np.zeros((subcarriers(burst), USERS), dtype=complex)
    forcing = np.zeros_like(neumann)
    for subcarrier in range(subcarriers(burst)):
        bundle = bundles[subcarrier]
        gram_total = np.zeros((USERS, USERS), dtype=complex)
        matched = np.zeros(USERS, dtype=complex)
        for (hr, hi), (yr, yi) in zip(estimates, samples):
            h = hr[bundle] + 1j * hi[bundle]
            y = yr[subcarrier] + 1j * yi[subcarrier]
            gram_total += h.conj().T @ h
            matched += h.conj().T @ y
        inverse_diag = 1 / np.real(np.diag(gram_total))
        x0 = inverse_diag * matched
        x = x0
        for _ in range(ORDERS):
            x = x0 + x - inverse_diag * (gram_total @ x)
        neumann[subcarrier] = x
        forcing[subcarrier] = np.linalg.solve(gram_total, matched)
    scale = 2 ** ITERATE_FRACTION
    return ((neumann.real * scale, neumann.imag * scale),
            (forcing.real * scale, forcing.imag * scale))


def main():
    parser = argparse.ArgumentParser(description='Run one chain scenario and print its quality.')
    parser.add_argument('--nodes', type=int, default=8)
    parser.add_argument('--lanes', type=int, default=2)
    parser.add_argument('--depth', type=int, default=2)
    parser.add_argument('--bundles', type=int, default=2)
    parser.add_argument('--symbols', type=int, default=3)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--amplitude', type=int, default=AMPLITUDE)
    parser.add_argument('--noise', type=int, default=NOISE)
    args = parser.parse_args()

    burst = Burst(args.lanes, args.depth, args.bundles, args.symbols)
    input_tally = Tally()
    scenario = with_samples(make_scenario(burst, args.nodes, args.seed, args.amplitude, args.noise),
                            burst, input_tally)
    chain = run_chain(burst, scenario.estimates, scenario.samples)
    neumann, forcing = float_reference(burst, scenario.estimates, scenario.samples)

    print(f'nodes {args.nodes}, lanes {args.lanes}, D {args.depth}, C {args.bundles}, '
          f'{args.symbols} symbols, {len(link_beats(burst))} link beats')
    for order, iterate in enumerate(chain.iterates):
        print(f'x({order}) error {error_db(scenario.levels, iterate):6.1f} dB')
    print(f'float x(3) error {error_db(scenario.levels, neumann):6.1f} dB')
    print(f'zero forcing error {error_db(scenario.levels, forcing):6.1f} dB')
    print('exponents', sorted(set(chain.exponent.ravel().tolist())))
    print('inputs', input_tally.events() or 'no clipping')
    for node, tally in enumerate(chain.node_tallies):
        print(f'node {node}', tally.events() or 'no events')
    print('update', chain.update_tally.events() or 'no events')


if __name__ == '__main__':
    main()
