import numpy as np
import pytest

from model.codes import CODES, MAX_CIRCULANTS, code_number, parity_structure_holds

CIRCULANTS = [88, 88, 88, 88, 86, 88, 88, 85, 86, 88, 85, 79]


def test_circulant_counts():
    assert [code.circulants for code in CODES] == CIRCULANTS
    assert CODES[code_number(1944, "1/2")].circulants == 86
    assert CODES[code_number(1944, "5/6")].circulants == 79
    assert max(code.circulants for code in CODES) <= MAX_CIRCULANTS


@pytest.mark.parametrize("code", CODES, ids=lambda c: c.name)
def test_parity_structure(code):
    assert parity_structure_holds(code)
    assert code.layers == {"1/2": 12, "2/3": 8, "3/4": 6, "5/6": 4}[code.rate]


@pytest.mark.parametrize("code", CODES, ids=lambda c: c.name)
def test_encoder_syndrome(code):
    generator = np.random.default_rng(code.number)
    matrix = code.check_matrix()
    for _ in range(4):
        information = generator.integers(0, 2, code.information_bits, dtype=np.uint8)
        codeword = code.encode(information)
        assert (codeword[: code.information_bits] == information).all()
        assert not code.syndrome(codeword).any()
        assert not (matrix.astype(np.int64) @ codeword % 2).any()
