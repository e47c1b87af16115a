import filecmp
import os

from model import gen_case

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def test_short_case_is_current(tmp_path):
    gen_case.generate("short", str(tmp_path))
    committed = os.path.join(ROOT, "tests", "cases", "short")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(os.listdir(committed))
    match, mismatch, errors = filecmp.cmpfiles(committed, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []
