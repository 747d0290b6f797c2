import random

import numpy as np
import pytest

from model.codes import CODES, COLUMNS, code_number
from model.ldpc import (DECISION_DELAY, WRITE_DELAY, decode, hard, layer_update,
                        reference_decode, transmit)
from model.report import schedule


@pytest.mark.parametrize("code", CODES, ids=lambda c: c.name)
def test_high_snr_converges(code):
    generator = random.Random(500 + code.number)
    information, _, llr = transmit(code, 6.0, generator)
    result = decode(code.number, llr, limit=8, early_stop=True)
    assert result.parity_ok
    assert result.iterations <= 3
    assert (result.information == information).all()
    assert not code.syndrome(hard(result.posterior)).any()


@pytest.mark.parametrize("number", [0, 7, 8, 11])
def test_engine_matches_sequential_decoding(number):
    generator = random.Random(900 + number)
    for snr in (1.5, 3.0, 4.0):
        _, _, llr = transmit(number, snr, generator)
        for early_stop in (False, True):
            for limit in (2, 8):
                result = decode(number, llr, limit=limit, early_stop=early_stop)
                iterations, parity_ok, information = reference_decode(
                    number, llr, limit=limit, early_stop=early_stop)
                assert (result.iterations, result.parity_ok) == (iterations, parity_ok)
                assert (result.information == information).all()


def test_layer_arithmetic():
    # lane 0 has a unique minimum at position 1, lane 1 a tie at 3
    q_values = np.array([[5, -3], [-2, 3], [9, 3], [-31, 31]])
    messages, posteriors = layer_update(q_values, offset=1)
    assert messages[:, 0].tolist() == [1, -4, 1, -1]
    assert messages[:, 1].tolist() == [2, -2, -2, -2]
    assert posteriors[:, 0].tolist() == [6, -6, 10, -31]
    assert posteriors[:, 1].tolist() == [-1, 1, 1, 29]


def test_write_and_decision_timing():
    code = CODES[code_number(1944, "5/6")]
    llr = np.full(COLUMNS * code.z, 15)
    result = decode(code.number, llr, limit=1, early_stop=True, trace=True)
    reads = [e for e in result.events if e["kind"] == "read"]
    writes = [e for e in result.events if e["kind"] == "write"]
    layer0 = [e for e in reads if e["layer"] == 0]
    last = layer0[-1]["cycle"]
    for position, e in enumerate(w for w in writes if w["layer"] == 0):
        assert e["cycle"] == last + WRITE_DELAY + position
    decision = [e for e in result.events if e["kind"] == "decision"][0]
    assert decision["cycle"] == result.last_reads[0] + DECISION_DELAY
    sweeps = [e["cycle"] for e in result.events if e["kind"] == "sweep"]
    assert sweeps[0] == writes[-1]["cycle"] + 1
    assert result.finish == sweeps[-1] + DECISION_DELAY
    assert result.parity_ok and result.iterations == 1


def test_iteration_lengths():
    stalls = {}
    for number in (code_number(1944, "1/2"), code_number(1944, "5/6")):
        _, steady = schedule(CODES[number])
        stalls[number] = sum(steady[-1])
    assert stalls[code_number(1944, "1/2")] == 129
    assert stalls[code_number(1944, "5/6")] == 44


def test_sweep_confirms_every_stop():
    generator = random.Random(31)
    number = code_number(1944, "1/2")
    for _ in range(12):
        _, _, llr = transmit(number, 1.75, generator)
        result = decode(number, llr, limit=8, early_stop=True)
        if result.parity_ok:
            assert not CODES[number].syndrome(hard(result.posterior)).any()
