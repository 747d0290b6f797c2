from model.vectors import CASES, SETS, generate

FILES = ("count.hex", "code.hex", "llr.hex", "result.hex", "bits.hex")


def test_vectors_are_current(tmp_path):
    generate(list(SETS), tmp_path)
    for name in SETS:
        for filename in FILES:
            fresh = (tmp_path / name / filename).read_bytes()
            committed = (CASES / name / filename).read_bytes()
            assert fresh == committed, f"{name}/{filename} differs from a fresh generation"
