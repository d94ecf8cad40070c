import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
METAL_ONLY = os.path.join(CASES, "metal_only")
LEFS = [os.path.join(CASES, "pll", "tech.lef"), os.path.join(CASES, "sram_pins", "sram.lef")]


def run(new, old=os.path.join(METAL_ONLY, "old.def"), lefs=LEFS):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_metal_only.py"),
         "--old", old, "--new", new, "--lef", *lefs],
        capture_output=True, text=True)


def case(name):
    return os.path.join(METAL_ONLY, f"{name}.def")


def test_layout_against_itself_passes():
    result = run(case("old"))
    assert result.returncode == 0, result.stdout
    assert "added: 0 special shapes" in result.stdout
    assert result.stdout.rstrip().endswith("metal only: PASS")


def test_shapes_added_on_the_pins_pass():
    result = run(case("new"))
    assert result.returncode == 0, result.stdout
    assert "3 of 3 signal nets" in result.stdout
    assert "added: 4 special shapes, 4 accepted" in result.stdout
    assert result.stdout.rstrip().endswith("metal only: PASS")


@pytest.mark.parametrize("name, fault", [
    ("moved_cell", "u_buf_1: moved from (9.540 7.000) to (9.594 7.000)"),
    ("outside_pin", "VSS M4 (14.748 3.104) (15.252 3.200): outside every SRAM pin of its net"),
    ("wrong_net", "VDD M4 (3.748 3.152) (4.252 3.248): on the VSS pin of u_ram_west"),
    ("signal_change", "mid: routing differs"),
    ("removed_shape", "VSS M1 (1.000 7.261) (19.000 7.279)"),
])
def test_damaged_layouts_fail(name, fault):
    result = run(case(name))
    assert result.returncode == 1, result.stdout
    assert fault in result.stdout
    assert result.stdout.rstrip().endswith("metal only: FAIL")


def test_unread_token_fails(tmp_path):
    text = open(case("new")).read().replace("( u_buf_1 A ) + USE SIGNAL", "( u_buf_1 A ) stray + USE SIGNAL")
    damaged = tmp_path / "stray.def"
    damaged.write_text(text)
    result = run(str(damaged))
    assert result.returncode == 1
    assert "NETS mid: cannot read 'stray" in result.stdout


def test_cut_layout_fails(tmp_path):
    lines = open(case("new")).read().splitlines(keepends=True)
    damaged = tmp_path / "cut.def"
    damaged.write_text("".join(lines[:len(lines) // 2]))
    result = run(str(damaged))
    assert result.returncode == 1
    assert "metal only: FAIL" in result.stdout


def test_missing_sram_lef_fails():
    result = run(case("new"), lefs=LEFS[:1])
    assert result.returncode == 1
    assert "no LEF gives fakeram_small" in result.stdout
