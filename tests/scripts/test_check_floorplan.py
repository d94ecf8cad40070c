"""The floorplan check fails its listed checks on the bad floorplan, and the PLL's routed checks fail on a cell in the
halo and on a wire over the PLL."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CONFIG = ROOT / "flow" / "top" / "config.mk"
FLOORPLAN = ROOT / "tests" / "cases" / "floorplan_bad"
PLL = ROOT / "tests" / "cases" / "pll"


def floorplan(def_path, lefs, *options):
    command = [sys.executable, str(SCRIPT), "--def", str(def_path), "--config", str(CONFIG),
               "--lef", *[str(lef) for lef in lefs], *options]
    return subprocess.run(command, capture_output=True, text=True)


def routed(name, lefs=("tech.lef", "cells.lef", "npu_pll.lef")):
    return floorplan(PLL / f"{name}.def", [PLL / lef for lef in lefs], "--pll-only", "--routed")


def failed(output):
    return {match.group(1) for match in re.finditer(r"^FAIL ([^:]+):", output, re.M)}


def test_bad_floorplan_fails_exactly_its_listed_checks():
    result = floorplan(FLOORPLAN / "wdec_top.def", sorted(FLOORPLAN.glob("*.lef")))
    expected = set((FLOORPLAN / "expected_failures.txt").read_text().split("\n")) - {""}
    assert result.returncode == 1
    assert failed(result.stdout) == expected, result.stdout


def test_placed_floorplan_runs_no_routed_checks():
    result = floorplan(FLOORPLAN / "wdec_top.def", sorted(FLOORPLAN.glob("*.lef")))
    assert "pll routing" not in result.stdout
    assert "pll halo cells" not in result.stdout


def test_routed_good_case_passes():
    result = routed("routed_good")
    assert result.returncode == 0, result.stdout
    assert "PASS pll halo cells: 3 components read, 0 within" in result.stdout
    assert "PASS pll routing:" in result.stdout
    assert "1 within the access window of the net's own pin" in result.stdout


def test_tap_cell_in_halo_fails():
    result = routed("routed_cell_in_halo")
    assert result.returncode == 1
    assert "FAIL pll halo cells: 4 components read, 1 within 6.0 um of u_pll (1 tap" in result.stdout
    assert "PASS pll routing:" in result.stdout


def test_m5_wire_over_pll_fails():
    result = routed("routed_m5_over_pll")
    assert result.returncode == 1
    assert "PASS pll halo cells:" in result.stdout
    assert "FAIL pll routing:" in result.stdout
    assert "first over_pll wire on M5" in result.stdout


def test_routed_checks_fail_without_technology():
    result = routed("routed_good", lefs=("cells.lef", "npu_pll.lef"))
    assert result.returncode == 1
    assert "FAIL input: no technology LEF" in result.stdout


def test_cell_without_lef_fails():
    result = routed("routed_cell_in_halo", lefs=("tech.lef", "npu_pll.lef"))
    assert result.returncode == 1
    assert "without a LEF size or placement" in result.stdout


def test_pin_net_along_the_edge_fails():
    result = routed("routed_pin_net_along_edge")
    assert result.returncode == 1
    assert "FAIL pll routing:" in result.stdout
    assert "at the PLL's pins" in result.stdout
