"""The PLL's supply rail and clock output load: the good case passes, and each fault fails its own check."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_pll.py"
CASES = ROOT / "tests" / "cases" / "pll"
VIEWS = ROOT / "views" / "pll"


def check(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *[str(argument) for argument in arguments]],
                          capture_output=True, text=True)


def rail(def_name, sources="sources.toml"):
    return check("--def", CASES / f"{def_name}.def", "--lef", CASES / "tech.lef", CASES / "npu_pll.lef",
                 "--sources", CASES / sources)


def load(spef, *liberty):
    liberty = liberty or [VIEWS / f"npu_pll_{corner}.lib" for corner in ("ss", "tt", "ff")]
    return check("--def", CASES / "routed_good.def", "--liberty", *liberty, "--spef", CASES / spef,
                 "--lib", CASES / "load_cells_ss.lib")


def test_rail_good_case_passes():
    result = rail("routed_good")
    assert result.returncode == 0, result.stdout
    for name in ("vdd_pll net", "vdd_pll joins", "vdd_pll connected", "vdd_pll pin", "vdd_pll bumps"):
        assert f"PASS {name}:" in result.stdout


def test_strap_touching_vdd_fails():
    result = rail("rail_touches_vdd")
    assert result.returncode == 1
    assert "FAIL vdd_pll joins: VDD_PLL touches VDD at 2 shapes" in result.stdout


def test_missing_pin_connection_fails():
    result = rail("rail_no_pin")
    assert result.returncode == 1
    assert "FAIL vdd_pll pin: VDD_PLL wiring lands on 0 of the 2 shapes" in result.stdout
    assert "FAIL vdd_pll connected:" in result.stdout


def test_core_source_on_pll_strap_fails():
    result = rail("routed_good", "sources_vdd_on_pll_strap.toml")
    assert result.returncode == 1
    assert "FAIL vdd_pll bumps:" in result.stdout
    assert "1 of 4 other feed points on VDD_PLL (first VDD at 120.000 30.000)" in result.stdout


def test_load_good_case_passes():
    result = load("load_good.spef")
    assert result.returncode == 0, result.stdout
    for corner in ("ss", "tt", "ff"):
        assert f"PASS clk_out max_capacitance npu_pll_{corner}: 20.000 fF" in result.stdout
    assert "= 2.120 fF, limit 20 fF" in result.stdout


def test_heavy_load_fails():
    result = load("load_heavy.spef")
    assert result.returncode == 1
    assert "FAIL clk_out load: net clk_pll from u_pll/clk_out: wire 21.520 fF + pins 0.600 fF" in result.stdout


def test_high_max_capacitance_fails():
    result = load("load_good.spef", CASES / "npu_pll_heavy.lib")
    assert result.returncode == 1
    assert "FAIL clk_out max_capacitance npu_pll_heavy: 30.000 fF" in result.stdout


def test_missing_spef_fails():
    result = load("no_such.spef")
    assert result.returncode == 1
    assert "FAIL input: cannot read" in result.stdout


def test_load_cell_without_liberty_fails():
    result = check("--def", CASES / "routed_good.def", "--spef", CASES / "load_good.spef",
                   "--lib", VIEWS / "npu_pll_ss.lib")
    assert result.returncode == 1
    assert "no input capacitance for u_pll_clock_buffer/A" in result.stdout
