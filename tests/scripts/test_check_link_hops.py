import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_link_hops.py"
CASE = ROOT / "tests" / "cases" / "link_hops"
LEFS = [CASE / "cells.lef", CASE / "wdec_slice.lef"]

sys.path.insert(0, str(ROOT / "scripts"))
import check_link_hops as hops  # noqa: E402


def check(def_path, limit=50, *options):
    command = [sys.executable, str(SCRIPT), "--def", str(def_path), "--lef", *[str(lef) for lef in LEFS],
               "--limit", str(limit), *options]
    return subprocess.run(command, capture_output=True, text=True)


def rows(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"(\S+->\S+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(\S+) -> (\S+)$", line)
        if match:
            kind, link, count, longest, launch, capture = match.groups()
            found[(kind, link)] = (int(count), float(longest), launch, capture)
    return found


def test_good_case_passes():
    result = check(CASE / "good.def")
    assert result.returncode == 0, result.stdout
    found = rows(result.stdout)
    assert found[("T1->T2", "0")][:2] == (1, 20.0)
    assert found[("T2->T1", "0")][:2] == (1, 20.0)
    assert found[("T2->T3", "0")][:2] == (1, 30.1)
    assert found[("T3->T2", "0")][:2] == (1, 30.3)
    assert found[("T3->slice", "0")] == (2, 16.0, "u_link_0.u_station.lnk_data[0]$_DFFE_PP_", "u_slice_0/lnk_data[0]")
    assert found[("slice->T3", "0")] == (2, 13.4, "u_slice_0/lnk_ready", "u_link_0.u_station.credit_return$_DFF_P_")
    assert found[("T1->T1", "-")][:2] == (1, 0.3)
    assert found[("T3->T3", "0")][:2] == (1, 0.3)
    assert len(found) == 8
    assert "PASS groups: 2 T1, 2 T2 and 3 T3 flops, 1 slice, link 0" in result.stdout
    assert "PASS hop length: 10 hops, none over 50.0 um, longest 30.3 um, T3->T2 of link 0" in result.stdout


def test_scan_and_clock_pins_end_no_hop():
    found = rows(check(CASE / "good.def").stdout)
    assert ("T1->T3", "0") not in found
    assert all("u_status" not in row[3] for row in found.values())


def test_long_hop_fails():
    result = check(CASE / "long_hop.def")
    assert result.returncode == 1
    found = rows(result.stdout)
    assert found[("T2->T3", "0")][1] == 130.1
    assert found[("T3->slice", "0")][1] == 116.0
    assert "FAIL hop length: 2 of 10 hops over 50.0 um (T2->T3 0, T3->slice 0), longest 130.1 um" in result.stdout


def test_limit_applies_to_every_kind():
    result = check(CASE / "good.def", 30.2)
    assert result.returncode == 1
    assert "FAIL hop length: 1 of 10 hops over 30.2 um (T3->T2 0)" in result.stdout


def test_missing_slice_fails():
    result = check(CASE / "missing_slice.def")
    assert result.returncode == 1
    assert ("FAIL groups: 2 T1, 2 T2 and 3 T3 flops, 0 slices, link 0: no slice u_slice_0; "
            "no T3->slice hop of link 0; no slice->T3 hop of link 0") in result.stdout


def test_expected_links_must_be_present():
    result = check(CASE / "good.def", 50, "--links", "2")
    assert result.returncode == 1
    assert ("FAIL groups: 2 T1, 2 T2 and 3 T3 flops, 1 slice, links 0 to 1: no T2 flops of link 1; "
            "no T3 flops of link 1; no slice u_slice_1; no T2->T3 hop of link 1") in result.stdout
    assert check(CASE / "good.def", 50, "--links", "1").returncode == 0


def test_mirrored_slice_pins():
    result = check(CASE / "mirrored.def")
    assert result.returncode == 0, result.stdout
    found = rows(result.stdout)
    assert found[("T3->slice", "0")][1] == 15.7
    assert found[("slice->T3", "0")] == (2, 12.3, "u_slice_0/lnk_ready", "u_link_0.u_station.lnk_valid$_DFFE_PP_")


# Each orientation as a matrix on (x, y), after which the outline is moved
# back so that its lower left corner sits on the placement point.
MATRICES = {
    "N": ((1, 0), (0, 1)), "W": ((0, -1), (1, 0)), "S": ((-1, 0), (0, -1)), "E": ((0, 1), (-1, 0)),
    "FN": ((-1, 0), (0, 1)), "FS": ((1, 0), (0, -1)), "FW": ((0, 1), (1, 0)), "FE": ((0, -1), (-1, 0)),
}


@pytest.mark.parametrize("orient", sorted(MATRICES))
def test_pin_centre_in_every_orientation(orient):
    macro = {"width": 20.0, "height": 10.0, "origin": (0.0, 0.0),
             "pins": {"p": {"rects": [(3.0, 9.6, 3.024, 10.0)]}}}
    component = {"x": 100.0, "y": 50.0, "orient": orient}
    matrix = MATRICES[orient]

    def turn(x, y):
        return (matrix[0][0] * x + matrix[0][1] * y, matrix[1][0] * x + matrix[1][1] * y)

    corners = [turn(x, y) for x in (0.0, 20.0) for y in (0.0, 10.0)]
    shift = (min(x for x, _ in corners), min(y for _, y in corners))
    x, y = turn(3.012, 9.8)
    expected = (100.0 + x - shift[0], 50.0 + y - shift[1])
    assert hops.pin_centre("u", "p", component, macro) == pytest.approx(expected)


def test_orientation_aliases(tmp_path):
    text = (CASE / "mirrored.def").read_text().replace("( 50000 30000 ) FS", "( 50000 30000 ) MX")
    damaged = tmp_path / "alias.def"
    damaged.write_text(text)
    assert rows(check(damaged).stdout)[("T3->slice", "0")][1] == 15.7


def test_unknown_master_fails():
    result = check(CASE / "unknown_master.def")
    assert result.returncode == 1
    assert result.stdout.strip() == "FAIL input: masters missing from the LEFs: BUFx9_ASAP7_75t_R"


def test_unparsed_net_fails():
    result = check(CASE / "unparsed.def")
    assert result.returncode == 1
    assert "FAIL input:" in result.stdout
    assert "net send_data: cannot read" in result.stdout


@pytest.mark.parametrize("old, new, message", [
    ("( u_slice_0 lnk_data[0] )", "( u_slice_0 lnk_data[1] )", "names pin lnk_data[1] of u_slice_0"),
    ("( room_inverter A )", "( room_buffer A )", "names component room_buffer"),
    ("( PIN s_axis_tready )", "( PIN s_axis_tvalid )", "names port s_axis_tvalid"),
    ("+ PLACED ( 20000 20270 ) FS", "+ PLACD ( 20000 20270 ) FS", "cannot read '+ PLACD"),
    ("ROW ROW_1", "RWO ROW_1", "cannot read 'RWO ROW_1"),
    ("COMPONENTS 14 ;", "COMPONENTS 15 ;", "COMPONENTS declares 15 items and holds 14"),
])
def test_unresolved_or_unread_input_fails(tmp_path, old, new, message):
    text = (CASE / "good.def").read_text()
    assert old in text
    damaged = tmp_path / "damaged.def"
    damaged.write_text(text.replace(old, new, 1))
    result = check(damaged)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL input:") and message in result.stdout, result.stdout


def test_out_and_json(tmp_path):
    out, figures = tmp_path / "hops.txt", tmp_path / "hops.json"
    result = check(CASE / "long_hop.def", 50, "--out", str(out), "--json", str(figures))
    assert result.returncode == 1
    assert out.read_text() == result.stdout
    written = json.loads(figures.read_text())
    assert written["passed"] is False
    assert written["longest"]["kind"] == "T2->T3" and written["longest"]["longest"] == pytest.approx(130.135)
    assert written["links"] == [0] and written["missing"] == []


def test_repeaters_between_stages():
    result = check(CASE / "good.def", 50, "--repeaters")
    assert result.returncode == 0, result.stdout
    assert "between stages: 3 buffers and inverters, 0 hold cells" in result.stdout
    assert "between stages" not in check(CASE / "good.def").stdout
