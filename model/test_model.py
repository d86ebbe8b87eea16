import collections
import filecmp
import random
import subprocess
import sys
from pathlib import Path

import numpy
import pytest

import kiska_model as model

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"


def diagonal_matrix(values):
    matrix = model.empty_matrix()
    for row, column in model.ENTRIES:
        matrix[row][column] = (values[row], 0) if row == column else (0, 0)
    return matrix


def to_numpy(matrix):
    full = numpy.zeros((model.PORTS, model.PORTS), dtype=complex)
    for row, column in model.ENTRIES:
        full[row, column] = complex(*matrix[row][column])
        full[column, row] = full[row, column].conjugate()
    return full


def random_vectors(rng, count, noise, interferer):
    signature = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(model.PORTS)]
    vectors = []
    for _ in range(count):
        symbol = complex(rng.gauss(0, 1), rng.gauss(0, 1))
        vector = []
        for port in range(model.PORTS):
            sample = interferer * symbol * signature[port] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            vector.append((min(max(round(sample.real), -2048), 2047), min(max(round(sample.imag), -2048), 2047)))
        vectors.append(vector)
    return vectors


def group_stream(symbol, group, count=None, seed=0, last=True):
    rng = random.Random(seed)
    count = model.group_size(group) if count is None else count
    stream = []
    for index in range(count):
        vector = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(model.PORTS)]
        stream.append((model.pack_vector(vector), (symbol << 6) | group, int(last and index == count - 1)))
    return stream


def sums_of(stream):
    return model.outer_product([model.unpack_vector(data) for data, _, _ in stream])


# Arithmetic

def test_rnd_is_half_up():
    assert model.rnd(7, 0) == 7
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 1) == -3
    assert model.rnd(2047, 12) == 0
    assert model.rnd(2048, 12) == 1
    assert model.rnd(-2048, 12) == 0
    assert model.rnd(-2049, 12) == -1


def test_sat16_limits():
    assert model.sat16(32767) == 32767
    assert model.sat16(32768) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-32769) == -32768
    assert model.sat16(-5) == -5


def test_reciprocal_edges():
    assert model.reciprocal(-3) == 32767
    assert model.reciprocal(0) == 32767
    assert model.reciprocal(256) == 32767
    assert model.reciprocal(257) == 32640
    assert model.reciprocal(16384) == 512
    assert model.reciprocal(32767) == 256


# Covariance and normalization

def test_outer_product_of_two_vectors():
    first = [(1, 2), (3, -1)] + [(0, 0)] * 6
    second = [(-2, 0), (1, 1)] + [(0, 0)] * 6
    sums = model.outer_product([first, second])
    assert sums[0][0] == (9, 0)
    assert sums[0][1] == (-1, 9)
    assert sums[1][1] == (12, 0)
    assert sums[0][2] == (0, 0)


def test_outer_product_at_full_scale():
    vector = [(-2048, -2048)] * 4 + [(2047, 2047)] * 4
    merged = model.merge(model.outer_product([vector] * 36), model.outer_product([vector] * 36))
    assert merged[0][0] == (72 << 23, 0)
    assert merged[0][7] == (-72 * 2 * 2048 * 2047, 0)
    assert merged[7][7] == (72 * 2 * 2047 * 2047, 0)


def test_shrink_floors():
    covariance = diagonal_matrix([100, 100, 100, 100, 100, 100, 100, 101])
    covariance[0][1] = (-3, 5)
    shrunk = model.shrink(covariance, 1)
    assert shrunk[0][1] == (-1, 3)
    assert shrunk[0][0] == (50 + (100 >> 1), 0)
    assert shrunk[7][7] == (51 + (100 >> 1), 0)
    shrunk = model.shrink(covariance, 7)
    assert shrunk[0][1] == (-2, 5)
    assert shrunk[0][0] == (100, 0)


def test_exponent_edges():
    normalized, exponent = model.normalize(diagonal_matrix([(1 << 14) - 1] + [5] * 7))
    assert exponent == 0
    assert normalized[0][0] == ((1 << 14) - 1, 0)
    assert normalized[1][1] == (5, 0)

    normalized, exponent = model.normalize(diagonal_matrix([1 << 14] + [5] * 7))
    assert exponent == 1
    assert normalized[0][0] == (1 << 13, 0)
    assert normalized[1][1] == (3, 0)

    normalized, exponent = model.normalize(diagonal_matrix([(1 << 15) - 1] + [-5] * 7))
    assert exponent == 1
    assert normalized[0][0] == (1 << 14, 0)
    assert normalized[1][1] == (-2, 0)


# Solve

def test_diagonal_solve():
    normalized = diagonal_matrix([8192, 16384, 257, 200, 32767, 1000, 4096, 12000])
    factored, reciprocals = model.factor(normalized)
    assert reciprocals == [1024, 512, 32640, 32767, 256, 8388, 2048, 699]
    weights = model.output(model.invert_u(factored), reciprocals)
    for i in range(model.PORTS):
        assert weights[i][i] == (reciprocals[i], 0)


def test_two_port_solve_by_hand():
    normalized = diagonal_matrix([8192] * 8)
    normalized[0][1] = (4096, 0)
    factored, reciprocals = model.factor(normalized)
    assert reciprocals[:2] == [1024, 1365]
    assert factored[0][1] == (2048, 0)
    assert factored[1][1] == (6144, 0)
    inverse = model.invert_u(factored)
    assert inverse[0][1] == (-2048, 0)
    weights = model.output(inverse, reciprocals)
    assert weights[0][0] == (1365, 0)
    assert weights[0][1] == (-682, 0)
    assert weights[1][1] == (1365, 0)
    assert weights[2][2] == (1024, 0)


def test_inverse_negates_before_rounding():
    factored = diagonal_matrix([8192] * 8)
    for row, column in model.ENTRIES:
        if row != column:
            factored[row][column] = (0, 0)
    factored[0][1] = (2048, 0)
    factored[1][2] = (1, -1)
    inverse = model.invert_u(factored)
    assert inverse[1][2] == (-1, 1)
    assert inverse[0][2] == (1, 0)


def test_factor_reads_previous_step():
    normalized = diagonal_matrix([16384, 16384, 16384, 8192, 8192, 8192, 8192, 8192])
    normalized[0][1] = (8192, 4096)
    normalized[0][2] = (-4096, 8192)
    normalized[1][2] = (2048, -2048)
    factored, reciprocals = model.factor(normalized)
    assert reciprocals[:2] == [512, 744]
    assert factored[0][1] == (2048, 1024)
    assert factored[0][2] == (-1024, 2048)
    assert factored[1][1] == (11264, 0)
    # Step 0 leaves E[1][2] at (2048, -7168) only if it reads the old E[0][1]
    assert factored[1][2] == (744, -2604)


@pytest.mark.parametrize("shift", range(1, 8))
def test_inverse_is_close(shift):
    rng = random.Random(40 + shift)
    worst = 0.0
    for _ in range(6):
        vectors = random_vectors(rng, 72, 300.0, 600.0)
        covariance = model.outer_product(vectors)
        normalized, exponent = model.normalize(model.shrink(covariance, shift))
        tally = collections.Counter()
        weights, solved_exponent = model.solve(covariance, shift, tally)
        assert solved_exponent == exponent
        assert sum(tally[phase] for phase in ("normalize", "factor", "inverse", "output")) == 0

        expected = numpy.linalg.inv(to_numpy(normalized) / 2 ** 15)
        upper = numpy.triu_indices(model.PORTS)
        error = numpy.abs(to_numpy(weights)[upper] / 2 ** 8 - expected[upper]).max()
        worst = max(worst, error / numpy.abs(expected[upper]).max())
    assert worst < 0.02


# Egress

def test_beat_layout():
    weights = model.empty_matrix()
    for index, (row, column) in enumerate(model.ENTRIES):
        weights[row][column] = (index - 18, 1000 * index - 32768)
    beats = model.beats(45, weights, 17)
    assert len(beats) == 9
    assert [last for _, _, last in beats] == [0] * 8 + [1]
    assert all(user == (17 << 6) | 45 for _, user, _ in beats)
    for index in range(36):
        data = beats[index // 4][0] >> (32 * (index % 4))
        assert model.signed(data, 16) == index - 18
        assert model.signed(data >> 16, 16) == 1000 * index - 32768


# Residual stream

def test_vector_packing():
    vector = [(-2048, 2047), (1, -1), (0, -2048), (2047, 0), (-1, 1), (5, 6), (-7, -8), (100, -100)]
    data = model.pack_vector(vector)
    assert data >> 192 == 0
    assert (data >> 12) & 0xFFF == 2047
    assert data & 0xFFF == 0x800
    assert model.unpack_vector(data) == vector


def test_full_slot():
    stream = []
    for symbol in range(2):
        for group in range(model.GROUPS):
            stream += group_stream(symbol, group, seed=100 * symbol + group)
    merged, dropped = model.receive(stream)
    assert dropped == []
    assert [group for group, _ in merged] == list(range(model.GROUPS))
    first = sums_of(group_stream(0, 7, seed=7))
    second = sums_of(group_stream(1, 7, seed=107))
    assert merged[7][1] == model.merge(first, second)
    assert len(model.egress(stream, 3)) == 9 * model.GROUPS


def test_malformed_groups():
    stream = (group_stream(0, 0, count=10, last=False)
              + group_stream(0, 1, count=35)
              + group_stream(0, 2, count=70)
              + group_stream(0, 46)
              + group_stream(0, 45, count=36)
              + group_stream(1, 3)
              + group_stream(0, 4)
              + group_stream(1, 4, count=5, last=False))
    merged, dropped = model.receive(stream)
    assert merged == []
    assert dropped == [(0, 0, "tags"), (0, 1, "count"), (0, 2, "count"), (0, 46, "group"),
                       (0, 45, "count"), (1, 3, "state"), (1, 4, "unfinished")]


def test_group_states():
    stream = (group_stream(0, 5, seed=1)
              + group_stream(0, 5, count=3)
              + group_stream(1, 5)
              + group_stream(0, 6, seed=2)
              + group_stream(0, 6, seed=3)
              + group_stream(1, 6, seed=4)
              + group_stream(0, 6, count=3)
              + group_stream(1, 6, seed=5)
              + group_stream(0, 6, seed=6)
              + group_stream(1, 6, seed=7)
              + group_stream(0, 8)
              + group_stream(1, 8)
              + group_stream(1, 8))
    merged, dropped = model.receive(stream)
    assert dropped == [(0, 5, "count"), (1, 5, "state"), (0, 6, "count"), (1, 6, "state"), (1, 8, "state")]
    assert [group for group, _ in merged] == [6, 6, 8]
    assert merged[0][1] == model.merge(sums_of(group_stream(0, 6, seed=3)), sums_of(group_stream(1, 6, seed=4)))
    assert merged[1][1] == model.merge(sums_of(group_stream(0, 6, seed=6)), sums_of(group_stream(1, 6, seed=7)))


# Data sets

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    names = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert len(names) == 4 * 8 + 1
    for name in names:
        assert (CASES / name).is_file(), name
        assert filecmp.cmp(CASES / name, tmp_path / name, shallow=False), name
