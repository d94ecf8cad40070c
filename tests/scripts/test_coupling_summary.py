"""Slack by net group, plain and with coupling: the good runs give their tables, and each broken run fails."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "coupling_summary.py"
CASES = ROOT / "tests" / "cases" / "coupling"


def summarize(folder, *runs, out=None):
    command = [sys.executable, str(SCRIPT), str(CASES / folder), *runs]
    if out:
        command += ["--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True)


def tables(output):
    found, title = {}, None
    for line in output.splitlines():
        match = re.match(r"\S.*\((\w+)\): slack in ps$", line)
        if match:
            title = match.group(1)
            found[title] = {}
            continue
        match = re.fullmatch(r"\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)", line)
        if match and title and match.group(1) != "group":
            found[title][match.group(1)] = (int(match.group(2)), *match.group(3, 4, 5), int(match.group(6)))
    return found


def test_good_runs_give_their_tables():
    result = summarize("good", "func_slow_setup", "func_fast_hold")
    assert result.returncode == 0, result.stdout
    found = tables(result.stdout)
    setup = found["func_slow_setup"]
    assert setup["weight_bus"] == (2, "40.0", "30.0", "50.8", 0)
    assert setup["link"] == (1, "116.9", "-12.1", "129.0", 1)
    assert setup["partial_sum"] == (1, "63.5", "22.4", "41.1", 0)
    assert setup["stream"] == (1, "24.2", "-5.0", "29.2", 1)
    assert setup["other"] == (1, "43.8", "-344.4", "388.2", 1)
    assert setup["reset"] == (0, "-", "-", "-", 0)
    assert setup["total"] == (6, "24.2", "-344.4", "388.2", 3)
    hold = found["func_fast_hold"]
    assert hold["reset"] == (1, "14.0", "16.5", "-2.5", 0)
    assert hold["scan"] == (1, "-", "-2.0", "-", 1)
    assert hold["total"] == (4, "14.0", "-109.8", "145.0", 3)
    assert "endpoints in one reading only: 0; endpoints whose worst path changes group with coupling: 1" in result.stdout
    assert "endpoints in one reading only: 1; endpoints whose worst path changes group with coupling: 0" in result.stdout
    assert re.search(r"worst 5 coupling:\n\s+-344\.4  other\s+u_stream_input\.beat_tags\[7\]", result.stdout)


def test_summary_is_written_to_the_file(tmp_path):
    out = tmp_path / "summary.txt"
    result = summarize("good", "func_slow_setup", "func_fast_hold", out=out)
    assert result.returncode == 0, result.stdout
    assert out.read_text() == result.stdout


def test_slack_that_is_no_number_fails():
    result = summarize("broken", "func_slow_setup")
    assert result.returncode == 1
    assert "FAIL input:" in result.stdout
    assert "func_slow_setup_coupling.tsv line 4: slack 'n/a' is not a number" in result.stdout


def test_missing_reading_fails():
    result = summarize("broken", "func_fast_hold")
    assert result.returncode == 1
    assert "FAIL input: cannot read" in result.stdout
    assert "func_fast_hold_coupling.tsv" in result.stdout


def test_readings_without_endpoints_fail():
    result = summarize("broken", "shift_slow_setup")
    assert result.returncode == 1
    assert "FAIL input: shift_slow_setup: no endpoint in any group" in result.stdout


def test_unknown_group_fails():
    result = summarize("broken", "shift_fast_hold")
    assert result.returncode == 1
    assert "shift_fast_hold_coupling.tsv line 4: unknown group 'trunk'" in result.stdout


def test_broken_set_fails_as_a_whole():
    result = summarize("broken", "func_slow_setup", "func_fast_hold", "shift_slow_setup", "shift_fast_hold")
    assert result.returncode == 1
    assert "slack in ps" not in result.stdout


def test_bound_reading_gives_its_table():
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "good"), "func_slow_setup", "--against", "bound"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    setup = tables(result.stdout)["func_slow_setup"]
    assert setup["link"] == (1, "116.9", "-24.1", "141.0", 1)
    assert setup["total"] == (6, "24.2", "-24.1", "141.0", 1)
    assert "worst bound" in result.stdout


def test_missing_bound_reading_fails():
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "good"), "func_fast_hold", "--against", "bound"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "func_fast_hold_bound.tsv" in result.stdout


def test_slice_groups_give_their_table():
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "slice"), "func_slow_setup", "--level", "slice",
                             "--against", "bound"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    setup = tables(result.stdout)["func_slow_setup"]
    assert list(setup) == ["link", "weight_bus", "status", "reset", "scan", "sram", "other", "total"]
    assert setup["status"] == (1, "28.0", "3.5", "24.5", 0)
    assert setup["sram"] == (1, "23.7", "-14.2", "37.9", 1)
    assert setup["other"] == (2, "0.9", "-10.9", "17.3", 2)
    assert setup["total"] == (8, "0.9", "-14.2", "37.9", 3)


def test_slice_endpoint_keeps_its_plain_group():
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "slice"), "func_slow_setup", "--level", "slice"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    setup = tables(result.stdout)["func_slow_setup"]
    assert setup["reset"] == (1, "187.7", "96.8", "90.9", 0)
    assert "endpoints whose worst path changes group with coupling: 1" in result.stdout


def test_groups_of_the_other_level_fail():
    result = summarize("slice", "func_slow_setup")
    assert result.returncode == 1
    assert "func_slow_setup_plain.tsv line 4: unknown group 'status'" in result.stdout
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "good"), "func_slow_setup", "--level", "slice"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "func_slow_setup_plain.tsv line 5: unknown group 'stream'" in result.stdout
