import cmath
import math
import os
import random
import subprocess
import sys

import pytest

import dpe_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
TABLE = model.standard_table()

# rounding in seven passes, in LSB of D per component
DFT_TOLERANCE = 24


def dft(block):
    samples = [complex(i, q) for i, q in block]
    return [sum(x * cmath.exp(-2j * math.pi * k * n / 128) for n, x in enumerate(samples)) for k in range(128)]


@pytest.mark.parametrize("amplitude", [20, 700, 9000, 32767])
def test_transform_matches_dft(amplitude):
    rng = random.Random(amplitude)
    block = [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(128)]
    spectrum, exponent, shifts = model.transform(block, TABLE)
    assert exponent == sum(shifts) <= 14
    reference = dft(block)
    for k in range(128):
        i, q = spectrum[model.bitrev7(k)]
        error = complex(i, q) - reference[k] / 2 ** exponent
        assert abs(error.real) <= DFT_TOLERANCE and abs(error.imag) <= DFT_TOLERANCE, (k, error)


def test_tone_lands_on_its_bin():
    block = [(round(5000 * math.cos(2 * math.pi * n / 128)), round(5000 * math.sin(2 * math.pi * n / 128))) for n in range(128)]
    spectrum, exponent, _ = model.transform(block, TABLE)
    peak = max(range(128), key=lambda position: model.magnitude(*spectrum[position]))
    assert peak == model.bitrev7(1) == 64
    assert abs(spectrum[peak][0] * 2 ** exponent - 640000) < 640000 * 0.001


def test_width():
    assert [model.width(x) for x in (0, -1, 8191, -8192, 8192, 32767, -32768)] == [1, 1, 14, 14, 15, 16, 16]


def test_expansion_and_window():
    assert model.expand(63, 9) == 32256
    assert model.expand(-64, 9) == -32768
    assert model.expand(40, 12) == 32767
    assert model.expand(-1, 15) == -32768
    assert model.apply_window(-32768, 0x8000) == -32768
    assert model.apply_window(32767, 0xFFFF) == 32767
    assert model.apply_window(3, 0x4000) == 2
    assert model.apply_window(-3, 0x4000) == -1


def test_twiddles():
    cosine, sine = model.twiddle(TABLE, 0)
    assert (cosine, sine) == (0x7FFF, 0)
    assert model.twiddle(TABLE, 32) == (0, 0x7FFF)
    assert model.butterfly_twiddle(TABLE, 0, 32) == (0, 0x7FFF)
    assert model.butterfly_twiddle(TABLE, 0, 48) == (-model.twiddle(TABLE, 16)[1], model.twiddle(TABLE, 16)[0])
    assert all(word >> 16 != 0x8000 and word & 0xFFFF != 0x8000 for word in TABLE[:64])


def test_recompressor_carry():
    # D = 254 at E = 0 is 63.5, which rounds to 64 and needs exponent 1
    assert model.recompress([254] + [0] * 7, [0] * 8) == (1, [32] + [0] * 7, False)
    assert model.recompress([252] + [0] * 7, [0] * 8) == (0, [63] + [0] * 7, False)
    assert model.recompress([-258] + [0] * 7, [0] * 8) == (0, [-64] + [0] * 7, False)
    assert model.recompress([-16384] * 8, [8] * 8) == (14, [-64] * 8, False)
    assert model.recompress([32766] + [0] * 7, [14] * 8) == (15, [63] + [0] * 7, True)


def test_aligner():
    assert model.magnitude(-32768, 5) == 32770
    assert model.magnitude(3, -7) == 8
    field, saturated = model.align([(8191, 0), (0, 0), (0, 0), (0, 0)], [1, 1, 1, 1])
    assert (field, saturated) == ((1 << 12) | 2048, False)
    field, _ = model.align([(100, 0), (100, 0), (100, 0), (100, 0)], [4, 2, 2, 2])
    assert field == (100 + 3 * 25) * 4
    field, saturated = model.align([(32766, 32766)] * 4, [14] * 4)
    assert (field, saturated) == ((15 << 12) | 4095, True)


def test_cube_word_round_trip():
    samples = [(-64, 63), (0, -1), (17, -17), (63, -64)]
    word = model.pack_cube(9, samples, True, True)
    assert word >> 60 == 0b11
    assert model.unpack_cube(word) == (9, samples)


def test_stream_markers():
    rng = random.Random(7)
    words = [model.pack_cube(1, [(rng.randint(-64, 63), 0)] * 4, n == 0, n == 0) for n in range(128)]
    junk = [model.pack_cube(0, [(1, 1)] * 4, False, True)]
    cube, cfar, status = model.run_stream(junk + words + words[:5], TABLE)
    assert len(cube) == 128 and len(cfar) == 64
    assert status == 0
    assert cfar[0][:2] == (True, True) and not any(entry[1] for entry in cfar[1:])
    broken = list(words)
    broken[9] |= 1 << 60
    assert model.run_stream(broken, TABLE)[2] == model.MARKER_ERR


@pytest.mark.parametrize("arguments", [[], ["--self-test"]])
def test_check_mapping(arguments):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_mapping.py")] + arguments, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout
