import pytest

from model.tables import TABLES, TABLES_PATH, render


@pytest.mark.parametrize("table", TABLES, ids=lambda t: t.code.name)
def test_every_circulant_once(table):
    code = table.code
    listed = [(e.layer, e.column, e.shift) for e in table.entries]
    expected = [(layer, j, s) for layer, row in enumerate(code.rows) for j, s in row]
    assert sorted(listed) == sorted(expected)
    assert len(table.entries) == code.circulants
    assert [e.layer for e in table.entries] == sorted(e.layer for e in table.entries)


@pytest.mark.parametrize("table", TABLES, ids=lambda t: t.code.name)
def test_markers(table):
    entries = table.entries
    assert sum(e.layer_last for e in entries) == table.code.layers
    assert [e.code_last for e in entries] == [False] * (len(entries) - 1) + [True]
    position = 0
    for e in entries:
        assert e.position == position
        position = 0 if e.layer_last else position + 1
    assert all(e.number < 88 and e.position < 32 for e in entries)


@pytest.mark.parametrize("table", TABLES, ids=lambda t: t.code.name)
def test_read_order_rule(table):
    for layer, order in enumerate(table.orders):
        previous = [j for j, _ in table.orders[layer - 1]]
        columns = [j for j, _ in order]
        fresh = [j for j in columns if j not in previous]
        shared = [j for j in previous if j in columns]
        assert columns == sorted(fresh) + shared


def test_generated_rom_is_current():
    assert TABLES_PATH.read_text() == render()
