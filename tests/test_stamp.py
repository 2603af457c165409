"""scripts/stamp.py on the SPEF files in tests/cases/stamp: a SPEF that differs only in its *DATE
line gives the same stamp, and one that differs in a value gives another."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "stamp"


def stamp_text(tmp_path, spef):
    stamp = tmp_path / "stage"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "stamp.py"), str(stamp), str(CASES / spef)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return stamp.read_text().split()[-1]


def test_spef_date_left_out(tmp_path):
    assert stamp_text(tmp_path / "a", "a.spef") == stamp_text(tmp_path / "b", "b_date.spef")


def test_spef_value_counts(tmp_path):
    assert stamp_text(tmp_path / "a", "a.spef") != stamp_text(tmp_path / "c", "c_value.spef")
