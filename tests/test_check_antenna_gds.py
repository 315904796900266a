import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts/check_antenna_gds.py"
MAKE_GDS = ROOT / "tests/cases/antenna_gds.py"
KIT_DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"


def layout(tmp_path, case):
    out = tmp_path / f"{case}.gds"
    subprocess.run(["klayout", "-b", "-r", str(MAKE_GDS), "-rd", f"case={case}", "-rd", f"out={out}"], check=True)
    return out


def check(tmp_path, gds, env=None):
    run = subprocess.run([sys.executable, str(CHECK), "--gds", str(gds), "--top", "top", "--work", str(tmp_path / "work"),
                          "--threads", "2"], capture_output=True, text=True, env=env)
    return run.returncode, run.stdout


@pytest.mark.parametrize("case", ["unprotected", "driver_above"])
def test_unprotected_gate_fails(tmp_path, case):
    code, out = check(tmp_path, layout(tmp_path, case))
    assert code == 1, out
    assert "from Metal2, metal ratio up to 250.6 (Ant.b_Metal2" in out and "6 markers on 1 gates" in out
    assert out.strip().endswith("FAIL")


def test_kit_deck_passes_a_driver_above(tmp_path):
    # Why the check is there: the kit's own deck takes the net as protected on every layer.
    gds = layout(tmp_path, "driver_above")
    report = tmp_path / "kit.lyrdb"
    subprocess.run(["klayout", "-b", "-r", str(KIT_DECK), "-rd", f"input={gds}", "-rd", "topcell=top",
                    "-rd", f"report={report}", "-rd", "threads=2"], check=True, capture_output=True)
    assert "<item>" not in report.read_text()


def test_diode_on_the_wire_passes(tmp_path):
    code, out = check(tmp_path, layout(tmp_path, "diode_low"))
    assert code == 0, out
    assert "0 markers on 0 gates" in out and out.strip().endswith("PASS")


def test_missing_gds_fails(tmp_path):
    code, out = check(tmp_path, tmp_path / "none.gds")
    assert code == 1 and "does not exist" in out


def test_changed_kit_deck_fails(tmp_path):
    # A kit deck without one of the places to change can't give the strict copy.
    deck = tmp_path / "pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck.parent.mkdir(parents=True)
    deck.write_text(KIT_DECK.read_text().replace("{ var =>", "{ layer =>"))
    env = dict(os.environ, PDK_ROOT=str(tmp_path / "pdk"))
    code, out = check(tmp_path, layout(tmp_path, "unprotected"), env=env)
    assert code == 1 and "places with '{ var =>'" in out


def test_relative_paths(tmp_path):
    # make signoff names the GDS and the work folder from the project's root; KLayout would read a relative report
    # path from the GDS's folder.
    (tmp_path / "layout").mkdir()
    gds = layout(tmp_path / "layout", "unprotected")
    run = subprocess.run([sys.executable, str(CHECK), "--gds", f"layout/{gds.name}", "--top", "top", "--work", "work/antenna",
                          "--threads", "2"], capture_output=True, text=True, cwd=tmp_path)
    assert run.returncode == 1, run.stdout
    assert "6 markers on 1 gates" in run.stdout
