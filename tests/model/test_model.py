"""Checks of the reference model and of the committed testbench cases."""

import filecmp
import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
import aeq_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
CASE_NAMES = sorted(path.name for path in CASES.iterdir() if (path / 'params.hex').exists())


# rounding and clamping

@pytest.mark.parametrize('value, shift, expected', [
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
    (1024, 11, 1), (-1024, 11, 0), (1023, 11, 0), (-1025, 11, -1),
    (3072, 11, 2), (-3072, 11, -1), (2048, 12, 1), (-2048, 12, 0),
    (8, 4, 1), (-8, 4, 0), (24, 4, 2), (-24, 4, -1), (0, 5, 0),
])
def test_rhu_rounds_ties_up(value, shift, expected):
    assert model.rhu(value, shift) == expected
    assert model.rhu(np.array([value], dtype=np.int64), shift)[0] == expected
    assert model.rhu(np.array([value], dtype=np.int64), np.array([shift]))[0] == expected


def test_rhu_needs_a_shift():
    with pytest.raises(ValueError, match='at least 1'):
        model.rhu(5, 0)


@pytest.mark.parametrize('value, width, expected', [
    (32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768), (-32769, 16, -32768),
    (65535, 17, 65535), (65536, 17, 65535), (-65536, 17, -65536), (-65537, 17, -65536),
    (0, 16, 0), (2047, 12, 2047), (-2049, 12, -2048),
])
def test_sat_edges(value, width, expected):
    assert model.sat(value, width) == expected
    assert model.sat(np.array([value], dtype=np.int64), width)[0] == expected


@pytest.mark.parametrize('value, expected', [
    (0, 0), (524287, 524287), (524288, -524288), (-524289, 524287), (8 * 65535, 524280),
])
def test_wrap_20(value, expected):
    assert model.wrap(value, 20) == expected


def test_tally_counts_ties_and_clamps():
    tally = model.Tally()
    values = np.array([1024, -1024, 1023, 65536 * 2048], dtype=np.int64)
    result = tally.narrow(values, 11, 17, 'probe')
    assert result.tolist() == [1, 0, 0, 65535]
    assert tally['probe ties'] == 2
    assert tally['probe negative ties'] == 1
    assert tally['probe saturations'] == 1
    assert tally['probe negative saturations'] == 0


# reciprocal

@pytest.mark.parametrize('total, exponent, mantissa', [
    (1, 0, 32768), (2, 1, 32768), (3, 1, 21845), (4, 2, 32768), (7, 2, 18724),
    (2 ** 18, 18, 32768), (2 ** 18 + 1, 18, 32767), (2 ** 19 - 8, 18, 16384),
    (2 ** 19 - 1, 18, 16384), (2 ** 14 - 1, 13, 16385), (2 ** 15 - 1, 14, 16384),
    (0, 0, 32768), (-1, 0, 32768), (-(2 ** 19), 0, 32768),
])
def test_reciprocal(total, exponent, mantissa):
    assert model.reciprocal(total) == (exponent, mantissa)


def test_reciprocal_fits_its_fields():
    for total in range(1, 2 ** 19, 997):
        exponent, mantissa = model.reciprocal(total)
        assert 0 <= exponent <= 18
        assert 2 ** 14 <= mantissa <= 2 ** 15 < 2 ** model.RECIP_W


# iterate update

def one(value):
    return np.array([[value]], dtype=np.int64)


def test_first_iterate():
    tally = model.Tally()
    x = model.first_iterate((one(16), one(-16)), one(1), one(21845), tally)
    assert (x[0][0, 0], x[1][0, 0]) == (10923, -10922)
    assert tally['x(0) ties'] == 2

    x = model.first_iterate((one(100), one(-100)), one(0), one(32768), tally)
    assert (x[0][0, 0], x[1][0, 0]) == (32767, -32768)
    assert tally['x(0) saturations'] == 2


def test_next_iterate_clamps_after_the_sum():
    tally = model.Tally()
    x0 = (one(32767), one(100))
    xk = (one(32767), one(50))
    total = (one(1), one(1))
    x = model.next_iterate(x0, xk, total, one(0), one(32768), tally)
    assert (x[0][0, 0], x[1][0, 0]) == (32767, 100 + 50 - 2048)

    x = model.next_iterate((one(0), one(0)), (one(0), one(0)), (one(16), one(-16)),
                           one(1), one(21845), tally)
    assert (x[0][0, 0], x[1][0, 0]) == (-10923, 10922)


# node partials

def column(real, imag, user=0):
    hr = np.zeros((model.ANTENNAS, model.USERS), dtype=np.int64)
    hi = np.zeros_like(hr)
    hr[:, user] = real
    hi[:, user] = imag
    return hr, hi


def test_matched_filter_by_hand():
    tally = model.Tally()
    hr, hi = column(0, 0)
    hr[0, 0], hi[0, 0] = 1024, 0
    yr = np.zeros((1, model.ANTENNAS), dtype=np.int64)
    yi = np.zeros_like(yr)
    yr[0, 0], yi[0, 0] = 3, 1
    real, imag = model.matched_filter((hr, hi), (yr, yi), tally)
    assert (real[0, 0], imag[0, 0]) == (2, 1)

    hr[0, 0], hi[0, 0] = 1, 2
    yr[0, 0], yi[0, 0] = 3 * 2048, 4 * 2048
    real, imag = model.matched_filter((hr, hi), (yr, yi), tally)
    assert (real[0, 0], imag[0, 0]) == (11, -2)


def test_rail_estimates_saturate():
    tally = model.Tally()
    estimate = column(-2048, -2048)
    samples = (np.full((1, model.ANTENNAS), -2048), np.full((1, model.ANTENNAS), -2048))
    real, imag = model.matched_filter(estimate, samples, tally)
    assert (real[0, 0], imag[0, 0]) == (65535, 0)

    gram_real, gram_imag = model.gram(estimate, tally)
    assert (gram_real[0, 0], gram_imag[0, 0]) == (32767, 0)
    assert model.diagonal(estimate, tally)[0] == 65535
    assert tally['gram saturations'] == 1
    assert tally['diagonal saturations'] == 1


def test_gram_rows_round_separately():
    hr, hi = column(0, 0)
    hr[0, 0] = -1
    hr[0, 1], hi[0, 1] = -2048, -2048
    real, imag = model.gram((hr, hi), model.Tally())
    assert (real[0, 1], imag[0, 1]) == (1, 1)
    assert (real[1, 0], imag[1, 0]) == (1, 0)


def test_product_by_hand():
    gr = np.eye(model.USERS, dtype=np.int64) * 1024
    gi = np.zeros_like(gr)
    gi[0, 1] = 512
    xr = np.zeros((1, model.USERS), dtype=np.int64)
    xi = np.zeros_like(xr)
    xr[0, 0], xi[0, 0], xr[0, 1] = 5, 7, 3
    real, imag = model.product((gr, gi), (xr, xi), model.Tally())
    assert (real[0, 0], imag[0, 0]) == (5, 7 + 2)
    assert (real[0, 1], imag[0, 1]) == (3, 0)


# schedule

def kinds(messages):
    return [(message.kind, message.index) for message in messages]


def test_schedule_one_bundle_depth_one():
    messages = kinds(model.schedule(model.Burst(2, 1, 1, 1)))
    assert len(messages) == 1 + 4 * 48
    assert messages[:11] == [
        ('diag', 0),
        ('mf', 0),
        ('mf', 1), ('gx0', 0),
        ('mf', 2), ('gx0', 1), ('gx1', 0),
        ('mf', 3), ('gx0', 2), ('gx1', 1), ('gx2', 0),
    ]
    assert messages[-10:] == [
        ('mf', 47), ('gx0', 46), ('gx1', 45), ('gx2', 44),
        ('gx0', 47), ('gx1', 46), ('gx2', 45),
        ('gx1', 47), ('gx2', 46),
        ('gx2', 47),
    ]


def test_schedule_second_diagonal():
    messages = kinds(model.schedule(model.Burst(2, 2, 2, 1)))
    assert len(messages) == 2 + 4 * 96
    assert messages.index(('diag', 1)) == 53
    assert messages[49:56] == [
        ('mf', 15), ('gx0', 13), ('gx1', 11), ('gx2', 9), ('diag', 1),
        ('mf', 16), ('gx0', 14),
    ]


@pytest.mark.parametrize('lanes, frames', [(1, {31: 1, 63: 2}), (2, {15: 1, 31: 2}), (3, {13: 1, 26: 2})])
def test_diagonal_frames(lanes, frames):
    assert model.diagonal_frames(model.Burst(lanes, 2, 3, 1)) == frames


def test_beats_and_framing():
    burst = model.Burst(2, 1, 1, 2)
    beats = model.link_beats(burst)
    assert len(beats) == 2 + 4 * 96 * 8
    assert [beat.first for beat in beats[:11]] == [False, False, True] + [False] * 8
    assert [(beat.lane, beat.part) for beat in beats[2:10]] == [
        (0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1), (1, 2), (1, 3)]
    framed = [(beat.message.kind, beat.message.index) for beat in beats if beat.first]
    assert framed == [('mf', 0), ('mf', 48)]


def test_link_word_layout():
    burst = model.Burst(2, 1, 1, 1)
    real = np.zeros((96, model.USERS), dtype=np.int64)
    imag = np.zeros_like(real)
    real[1, 4], imag[1, 4] = -1, 2
    diag = np.arange(model.USERS, dtype=np.int64)[None, :] - 3
    values = {'mf': (real, imag), 'diag': diag}
    beat = model.Beat(model.Message('mf', 0), 1, 1, False)
    assert model.link_word(beat, values, burst) == (0x00002FFFFF << 40)
    beat = model.Beat(model.Message('diag', 0), 0, 0, False)
    assert model.link_word(beat, values, burst) == int(
        '00002' '00001' '00000' 'FFFFF' 'FFFFE' 'FFFFD', 16)


# committed cases

def read_hex(path):
    lines = (line.strip() for line in path.read_text().splitlines())
    return [int(line, 16) for line in lines if line and not line.startswith('//')]


def test_cases_regenerate_exactly(tmp_path):
    subprocess.run([sys.executable, str(ROOT / 'model' / 'make_cases.py'), '--out', str(tmp_path)],
                   check=True, capture_output=True)
    assert sorted(path.name for path in tmp_path.iterdir()) == CASE_NAMES
    for name in CASE_NAMES:
        files = sorted(path.name for path in (CASES / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / name).iterdir())
        _, mismatch, errors = filecmp.cmpfiles(CASES / name, tmp_path / name, files, shallow=False)
        assert mismatch == [] and errors == [], f'{name}: {mismatch + errors}'


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def spec_rhu(value, shift):
    return (value + 2 ** (shift - 1)) // 2 ** shift


def spec_sat(value, width):
    return max(-(2 ** (width - 1)), min(2 ** (width - 1) - 1, value))


def narrow(value, shift, width):
    return complex(spec_sat(spec_rhu(int(value.real), shift), width),
                   spec_sat(spec_rhu(int(value.imag), shift), width))


def fields(word, count, width):
    return [signed(word >> (width * i), width) for i in range(count)]


def decode_link(word, beat):
    if beat.message.kind == 'diag':
        return fields(word, 6, 20)
    parts = fields(word, 6, 20)
    return [complex(parts[2 * i], parts[2 * i + 1]) for i in range(3)]


@pytest.mark.parametrize('name', CASE_NAMES)
def test_case_files_follow_the_formulas(name):
    """Recomputes the node's partials and the symbols with plain integers."""
    folder = CASES / name
    lanes, role, depth, bundles, symbols, nodes, node, *counts, delay, seed = read_hex(folder / 'params.hex')
    burst = model.Burst(lanes, depth, bundles, symbols)
    per_symbol = 96 * bundles

    estimate_data = read_hex(folder / 'estimates.hex')
    h = {}
    for index, word in enumerate(estimate_data):
        bundle, rest = divmod(index, 48)
        antenna, part = divmod(rest, 3)
        for i, (re, im) in enumerate(zip(fields(word, 8, 12)[0::2], fields(word, 8, 12)[1::2])):
            h[bundle, antenna, 4 * part + i] = complex(re, im)

    sample_data = read_hex(folder / 'samples.hex')
    assert [word >> 96 for word in sample_data] == [0] * (len(sample_data) - 1) + [1]
    y = {}
    for index, word in enumerate(sample_data):
        subcarrier, part = divmod(index, 4)
        for i, (re, im) in enumerate(zip(fields(word, 8, 12)[0::2], fields(word, 8, 12)[1::2])):
            y[subcarrier, 4 * part + i] = complex(re, im)

    beats = model.link_beats(burst)
    links = {kind: read_hex(folder / f'{kind}.hex') for kind in ('upstream', 'reduce', 'totals')}
    assert counts == [len(sample_data), len(estimate_data), len(beats), len(sample_data)]
    for kind, words in links.items():
        assert len(words) == len(beats)
        assert [word >> 120 for word in words] == [int(beat.first) for beat in beats], kind

    # totals of every message
    totals = {}
    for beat, word in zip(beats, links['totals']):
        values = decode_link(word, beat)
        message = beat.message
        if message.kind == 'diag':
            for i, value in enumerate(values):
                totals['diag', message.index, 6 * beat.part + i] = value
        else:
            subcarrier = message.index * lanes + beat.lane
            for i, value in enumerate(values):
                totals[message.kind, subcarrier, 3 * beat.part + i] = value

    # iterates from the totals
    def bundle(subcarrier):
        return (subcarrier % per_symbol) // 96

    reciprocal = {}
    for b in range(bundles):
        for user in range(12):
            total = max(totals['diag', b, user], 1)
            exponent = total.bit_length() - 1
            reciprocal[b, user] = exponent, 2 ** (exponent + 15) // total
    x = [{} for _ in range(4)]
    for subcarrier in range(per_symbol * symbols):
        for user in range(12):
            exponent, mantissa = reciprocal[bundle(subcarrier), user]
            x[0][subcarrier, user] = narrow(totals['mf', subcarrier, user] * mantissa, exponent + 4, 16)
    for order in range(3):
        for (subcarrier, user), x0 in x[0].items():
            exponent, mantissa = reciprocal[bundle(subcarrier), user]
            correction = narrow(totals[f'gx{order}', subcarrier, user] * mantissa, exponent + 4, 64)
            value = x0 + x[order][subcarrier, user] - correction
            x[order + 1][subcarrier, user] = complex(spec_sat(int(value.real), 16), spec_sat(int(value.imag), 16))

    # symbols
    symbol_data = read_hex(folder / 'symbols.hex')
    assert [word >> 96 for word in symbol_data] == [0] * (len(symbol_data) - 1) + [1]
    for index, word in enumerate(symbol_data):
        subcarrier, part = divmod(index, 4)
        parts = fields(word, 6, 16)
        for i in range(3):
            assert complex(parts[2 * i], parts[2 * i + 1]) == x[3][subcarrier, 3 * part + i]

    # local partials
    def local(message, lane, user):
        if message.kind == 'diag':
            column = [h[message.index, a, user] for a in range(16)]
            energy = sum(int(value.real) ** 2 + int(value.imag) ** 2 for value in column)
            return spec_sat(spec_rhu(energy, 11), 17)
        subcarrier = message.index * lanes + lane
        b = bundle(subcarrier)
        if message.kind == 'mf':
            return narrow(sum(h[b, a, user].conjugate() * y[subcarrier, a] for a in range(16)), 11, 17)
        order = int(message.kind[-1])
        result = 0
        for v in range(12):
            gram = narrow(sum(h[b, a, user].conjugate() * h[b, a, v] for a in range(16)), 12, 16)
            result += gram * x[order][subcarrier, v]
        return narrow(result, 10, 17)

    for beat, up, down, total in zip(beats, links['upstream'], links['reduce'], links['totals']):
        message = beat.message
        users = range(6 * beat.part, 6 * beat.part + 6) if message.kind == 'diag' \
            else range(3 * beat.part, 3 * beat.part + 3)
        expected = [local(message, beat.lane, user) for user in users]
        upstream = decode_link(up, beat)
        if role in (0, 1):
            assert upstream == [0] * len(upstream)
        assert [value - base for value, base in zip(decode_link(down, beat), upstream)] == expected
        if role in (0, 3):
            assert down == total
