# ============================================================================
# test_check_route.py : routed-result check on clean and faulty reports
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "route_check"


def run(case):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_route.py"), "flk_test",
         "--reports", str(CASES / case), "--pending", str(CASES / "pending")],
        capture_output=True, text=True)


def test_clean_reports_pass():
    result = run("clean")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failed" in result.stdout


def test_faults_fail_and_pending_rows_stay_open():
    result = run("faults")
    assert result.returncode == 1
    assert "FAIL  flk_test:route:drc: 1 router violations" in result.stdout
    assert "FAIL  flk_test:route:unrouted" in result.stdout
    assert "FAIL  flk_test:route:setup:core_clk" in result.stdout
    assert "OPEN  flk_test:route:hold:core_clk" in result.stdout
    assert "3 failed" in result.stdout


def test_missing_report_fails(tmp_path):
    (tmp_path / "11_eco_drc.rpt").write_text("")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_route.py"), "flk_test",
         "--reports", str(tmp_path), "--pending", str(CASES / "pending")],
        capture_output=True, text=True)
    assert result.returncode != 0


def test_unread_drc_text_fails(tmp_path):
    for name in ("11_eco.timing", "11_eco.unrouted"):
        (tmp_path / name).write_text((CASES / "clean" / name).read_text())
    (tmp_path / "11_eco_drc.rpt").write_text("something the router never writes\n")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_route.py"), "flk_test",
         "--reports", str(tmp_path), "--pending", str(CASES / "pending")],
        capture_output=True, text=True)
    assert result.returncode != 0
