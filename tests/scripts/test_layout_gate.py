"""The layout gate passes met reports and fails unlisted misses and router violations."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "layout_gate"


def gate(report, pending, *drc):
    command = [sys.executable, str(ROOT / "scripts" / "layout_gate.py"), "--level", "wdec_top", "--stage", "final",
               "--logs", str(CASES / "logs"), "--pending", str(CASES / pending), "--report", str(CASES / report)]
    if drc:
        command += ["--drc-report", *[str(CASES / name) for name in drc]]
    return subprocess.run(command, capture_output=True, text=True)


def test_met_and_clean_passes():
    result = gate("met.rpt", "pending_empty", "eco_drc_clean.rpt")
    assert result.returncode == 0, result.stdout


def test_unlisted_setup_miss_fails():
    result = gate("setup_miss.rpt", "pending_empty")
    assert result.returncode == 1
    assert "FAIL wdec_top_flow_setup" in result.stdout


def test_listed_setup_miss_stays_open():
    result = gate("setup_miss.rpt", "pending_setup")
    assert result.returncode == 0
    assert "OPEN wdec_top_flow_setup" in result.stdout


def test_short_after_repair_fails():
    result = gate("met.rpt", "pending_empty", "eco_drc_short.rpt")
    assert result.returncode == 1
    assert "FAIL wdec_top_flow_drc: 1 router violations" in result.stdout


def test_missing_repair_report_fails():
    result = gate("met.rpt", "pending_empty", "no_such_report.rpt")
    assert result.returncode == 1


def test_key_prefix_names_the_pending_row():
    command = [sys.executable, str(ROOT / "scripts" / "layout_gate.py"), "--level", "wdec_top", "--stage", "place",
               "--logs", str(CASES / "logs"), "--pending", str(CASES / "pending_setup"),
               "--key-prefix", "wdec_top_flat_func_slow", "--report", str(CASES / "setup_miss.rpt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL wdec_top_flat_func_slow_setup" in result.stdout
