from pathlib import Path

import pytest

import gen_cases

COMMITTED = Path(gen_cases.__file__).resolve().parents[1] / "tests" / "cases"


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_is_current(tmp_path, name):
    gen_cases.CASES[name]().save(tmp_path)
    for path in sorted(tmp_path.iterdir()):
        committed = COMMITTED / name / path.name
        assert committed.read_text() == path.read_text(), f"{committed} differs, run model/gen_cases.py"
