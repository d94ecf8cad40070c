import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def run(case):
    return subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_sram_pins.py"),
         "--def", os.path.join(CASES, "sram_pins", f"{case}.def"),
         "--lef", os.path.join(CASES, "pll", "tech.lef"), os.path.join(CASES, "sram_pins", "sram.lef")],
        capture_output=True, text=True)


def test_shapes_on_their_pins_pass():
    result = run("good")
    assert result.returncode == 0, result.stdout
    assert "2 M4 supply shapes over them, 0 outside" in result.stdout


def test_shape_on_the_other_net_fails():
    result = run("wrong_net")
    assert result.returncode == 1
    assert "VSS over u_ram" in result.stdout


def test_shape_off_the_pin_fails():
    result = run("off_pin")
    assert result.returncode == 1
    assert "VDD over u_ram" in result.stdout


def test_missing_technology_fails():
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_sram_pins.py"),
         "--def", os.path.join(CASES, "sram_pins", "good.def"),
         "--lef", os.path.join(CASES, "sram_pins", "sram.lef")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout
