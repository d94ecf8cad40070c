"""Cell counts by class of a block and of a chip with two of them, as placed and as synthesized."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "cell_count.py"
CASE = ROOT / "tests" / "cases" / "cell_count"


def count(block_def=CASE / "block.def"):
    command = [sys.executable, str(SCRIPT), "--level", str(block_def), str(CASE / "block.v"),
               "--level", str(CASE / "chip.def"), str(CASE / "chip.v"),
               "--lef", str(CASE / "cells.lef"), "--lib", str(CASE / "cells_ss.lib"),
               "--clock-scripts", str(CASE / "cts_pads.tcl")]
    return subprocess.run(command, capture_output=True, text=True)


def tables(output):
    found, title = {}, None
    for line in output.splitlines():
        if not line.startswith(" "):
            title = line.split(":")[0].split(" (")[0]
            found[title] = {}
            continue
        match = re.fullmatch(r"\s+(.+?)\s+(\d+)\s+(\d+|-)", line)
        if match and title:
            found[title][match.group(1)] = (int(match.group(2)), match.group(3))
    return found


def test_block_and_chip_counts():
    result = count()
    assert result.returncode == 0, result.stdout
    found = tables(result.stdout)
    block = found["block"]
    assert block["logic"] == (2, "3")
    assert block["flip-flops"] == (2, "2")
    assert block["latches"] == (1, "1")
    assert block["clock gates"] == (1, "1")
    assert block["clock tree buffers and inverters"] == (2, "-")
    assert block["repair buffers"] == (2, "-")
    assert block["repair gates"] == (1, "-")
    assert block["other added cells"] == (1, "-")
    for row in ("filler", "tap", "decap", "edge"):
        assert block[row] == (1, "-")
    assert block["total"] == (18, "9")
    assert found["chip"]["clock tree buffers and inverters"] == (1, "-")
    total = found["chip with 2 x block"]
    assert total["logic"] == (5, "7")
    assert total["flip-flops"] == (4, "4")
    assert total["macros"] == (2, "2")
    assert total["total"] == (39, "19")


def test_master_without_lef_fails(tmp_path):
    text = (CASE / "block.def").read_text().replace("NAND2x1_ASAP7_75t_R + PLACED ( 1000", "NAND3x1_ASAP7_75t_R + PLACED ( 1000")
    bad = tmp_path / "block.def"
    bad.write_text(text)
    result = count(bad)
    assert result.returncode == 1
    assert "FAIL input: no LEF gives the master NAND3x1_ASAP7_75t_R" in result.stdout


def test_missing_netlist_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--level", str(CASE / "block.def"), str(tmp_path / "none.v"),
               "--lef", str(CASE / "cells.lef"), "--lib", str(CASE / "cells_ss.lib")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL input: cannot read" in result.stdout
