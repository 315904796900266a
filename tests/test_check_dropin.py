import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
REFERENCE = ROOT / "flow/dropin/release_1_2.txt"


def check(facts, reference=REFERENCE):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_dropin.py"), "--facts", str(facts),
                             "--reference", str(reference)], capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def variant(tmp_path, old, new):
    text = REFERENCE.read_text()
    assert text.count(old) == 1
    path = tmp_path / "facts.txt"
    path.write_text(text.replace(old, new))
    return path


def test_reference_drops_in():
    code, lines = check(REFERENCE)
    assert code == 0, lines
    assert lines[-1] == "PASS: drop-in, 393 facts compared, 0 differences"


@pytest.mark.parametrize("old, new, difference", [
    ("pin clk input south Metal2 1352.010 0.000 1352.310 2.000",
     "pin clk input south Metal2 1352.490 0.000 1352.790 2.000",
     "FAIL pin clk: reference input south Metal2 1352.010 0.000 1352.310 2.000, "
     "layout input south Metal2 1352.490 0.000 1352.790 2.000"),
    ("core 18.240 11.340 2691.840 1682.100", "core 18.240 11.340 2691.840 1685.880",
     "FAIL core: reference 18.240 11.340 2691.840 1682.100, layout 18.240 11.340 2691.840 1685.880"),
])
def test_one_change_fails(tmp_path, old, new, difference):
    code, lines = check(variant(tmp_path, old, new))
    assert code == 1
    assert lines[1:] == [difference, "FAIL: drop-in, 393 facts compared, 1 difference"]


def test_swapped_pins_fail(tmp_path):
    text = REFERENCE.read_text()
    text = text.replace("order south 70 clk", "order south 70 rst_n\norder south 71 clk", 1)
    text = text.replace("order south 71 rst_n\n", "", 1)
    swapped = tmp_path / "swapped.txt"
    swapped.write_text(text)
    code, lines = check(swapped)
    assert code == 1
    assert "FAIL order south 70: reference clk, layout rst_n" in lines
    assert "FAIL order south 71: reference rst_n, layout clk" in lines


def test_unparsed_line_fails(tmp_path):
    text = REFERENCE.read_text().replace("1682.320\n", "1682.32\n", 1)
    broken = tmp_path / "broken.txt"
    broken.write_text(text)
    code, lines = check(broken)
    assert code == 1
    assert any("cannot parse 'strap VDD TopMetal1" in line for line in lines)
    assert lines[-1].startswith("FAIL: drop-in check did not run")


def test_missing_input_fails(tmp_path):
    code, lines = check(tmp_path / "absent.txt")
    assert code == 1
    assert lines[0] == f"FAIL {tmp_path / 'absent.txt'} does not exist"
