"""The MD5 comparison of released layouts (scripts/check_md5.py) passes the recorded file and fails others."""

import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_md5.py"


def run(record, layout):
    return subprocess.run([sys.executable, str(SCRIPT), "--record", str(record), "--revision", "base",
                           "--file", str(layout), "--what", "test layout"], capture_output=True, text=True)


def test_same_sum_passes(tmp_path):
    layout = tmp_path / "lze.def"
    layout.write_text("DESIGN lze ;\nEND DESIGN\n")
    record = tmp_path / "record.md5"
    record.write_text(f"# record\n{hashlib.md5(layout.read_bytes()).hexdigest()} base\n{'0' * 32} drop\n")
    result = run(record, layout)
    assert result.returncode == 0 and "md5: PASS" in result.stdout


def test_changed_layout_fails(tmp_path):
    layout = tmp_path / "lze.def"
    layout.write_text("DESIGN lze ;\nEND DESIGN\n")
    record = tmp_path / "record.md5"
    record.write_text(f"{hashlib.md5(layout.read_bytes()).hexdigest()} base\n")
    layout.write_text("DESIGN lze ;\nCOMPONENTS 1 ;\nEND DESIGN\n")
    result = run(record, layout)
    assert result.returncode == 1 and "md5: FAIL" in result.stdout


def test_missing_layout_fails(tmp_path):
    record = tmp_path / "record.md5"
    record.write_text(f"{'0' * 32} base\n")
    result = run(record, tmp_path / "none.def")
    assert result.returncode == 1 and "md5: FAIL" in result.stdout


def test_bad_record_fails(tmp_path):
    layout = tmp_path / "lze.def"
    layout.write_text("DESIGN lze ;\n")
    for text in ("", "not a sum base\n", f"{'0' * 32} drop\n",
                 f"{hashlib.md5(layout.read_bytes()).hexdigest()} base\n{'0' * 32} base\n"):
        record = tmp_path / "record.md5"
        record.write_text(text)
        result = run(record, layout)
        assert result.returncode == 1 and "md5: FAIL" in result.stdout, text
