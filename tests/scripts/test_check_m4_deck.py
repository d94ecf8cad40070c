import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def run(case, work):
    gds = os.path.join(work, f"{case}.gds")
    subprocess.run(["klayout", "-b", "-r", os.path.join(ROOT, "tests", "scripts", "gds_from_shapes.py"),
                    "-rd", f"shapes={os.path.join(CASES, 'm4_deck', case + '.txt')}", "-rd", f"target={gds}"],
                   check=True, capture_output=True)
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_m4_deck.py"), "--gds", gds,
         "--def", os.path.join(CASES, "sram_pins", "good.def"),
         "--lef", os.path.join(CASES, "pll", "tech.lef"), os.path.join(CASES, "sram_pins", "sram.lef"),
         "--work", os.path.join(work, case)],
        capture_output=True, text=True)


def test_enclosure_alone_fails(tmp_path):
    result = run("bar_216", str(tmp_path))
    assert result.returncode == 1, result.stdout
    assert "M4.W.3 in shapes" in result.stdout


def test_bar_short_of_the_rule_fails(tmp_path):
    result = run("bar_480", str(tmp_path))
    assert result.returncode == 1, result.stdout
    assert "M4.W.3 in shapes" in result.stdout


def test_bar_of_the_grid_passes(tmp_path):
    result = run("bar_504", str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 M4 or V4 markers judged" in result.stdout


def test_missing_deck_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_m4_deck.py"), "--gds", "none.gds",
         "--def", os.path.join(CASES, "sram_pins", "good.def"),
         "--lef", os.path.join(CASES, "pll", "tech.lef"), os.path.join(CASES, "sram_pins", "sram.lef"),
         "--work", str(tmp_path), "--deck", str(tmp_path / "none.lydrc")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "no deck" in result.stdout
