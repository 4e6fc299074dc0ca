"""The stricter antenna check (scripts/check_antenna_strict.sh) on two small layouts from
scripts/antenna_fixture.py: a gate on a large Metal1 plate with no diode must fail it, and the same gate with
a diode joined on Metal1 must pass."""
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


@pytest.fixture(scope="module")
def fixture_gds(tmp_path_factory):
    out = tmp_path_factory.mktemp("antenna") / "fixture.gds"
    python = os.environ.get("PYTHON_EXE", sys.executable)
    subprocess.run([python, os.path.join(ROOT, "scripts/antenna_fixture.py"), str(out)], check=True)
    return out


def run_check(gds, top, out):
    return subprocess.run(["bash", os.path.join(ROOT, "scripts/check_antenna_strict.sh"), str(gds), top, str(out), "2"],
                          capture_output=True, text=True)


def test_gate_without_diode_fails(fixture_gds, tmp_path):
    result = run_check(fixture_gds, "antenna_bad", tmp_path / "bad")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  stricter antenna check: 2 gates break the antenna rules" in result.stdout
    assert "Ant.b_Metal1" in result.stdout
    ratios = [float(line.split("ratio ")[1].split()[0]) for line in result.stdout.splitlines() if "ratio " in line]
    assert ratios and all(3000 < r < 3600 for r in ratios), result.stdout


def test_gate_with_diode_passes(fixture_gds, tmp_path):
    result = run_check(fixture_gds, "antenna_good", tmp_path / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  stricter antenna check" in result.stdout


def test_missing_layout_fails(tmp_path):
    result = run_check(tmp_path / "none.gds", "antenna_bad", tmp_path / "none")
    assert result.returncode == 1
    assert "no GDS" in result.stdout


def test_unreadable_report_fails(tmp_path):
    report = tmp_path / "broken.lyrdb"
    report.write_text("<report-database><categories>")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/antenna_report.py"), str(report)],
                            capture_output=True, text=True)
    assert result.returncode == 2
