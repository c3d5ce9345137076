# =============================================================================
# test_drc_markers.py
# DRC marker summary and comparison on small cases (tests/cases/drc_markers)
# =============================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "drc_markers.py")
CASES = os.path.join(ROOT, "tests", "cases", "drc_markers")


def case(name):
    return os.path.join(CASES, name)


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


def table(stdout):
    rows = {}
    for line in stdout.splitlines()[1:]:
        rule, total, inside = line.split()
        rows[rule] = (int(total), int(inside))
    return rows


def test_summary_counts_markers_by_rule_and_in_tiles():
    rc, out, err = run("summary", case("top.def"), case("tile.def"), case("markers_tiles.txt"))
    assert rc == 0, err
    assert table(out) == {
        # three in tile 0; outside it one just past its east edge, one just
        # above it, and one whose corner is in it but whose centre is not
        "M1.S.2": (6, 3),
        "V0.S.1": (1, 1),       # in tile 15, which is flipped
        "M4.S.5": (1, 0),
        "M4.S.3": (1, 0),
        "LIG.S.4-5": (1, 0),
        "Total": (10, 4),
    }


def test_diff_names_markers_and_their_nets():
    rc, out, err = run("diff", case("top.def"), case("markers_a.txt"),
                       case("top.def"), case("markers_b.txt"),
                       "--nets", case("rerouted.txt"))
    assert rc == 0, err
    lines = [line.split() for line in out.splitlines()]
    assert lines[0] == ["only", "in", "A:", "1"]
    assert lines[1] == ["V5.M6.AUX.2", "334.988", "19.984", "335.012", "20.016", "net_a*"]
    assert lines[2] == ["only", "in", "B:", "4"]
    assert lines[3] == ["LIG.S.4-5", "200.000", "40.000", "200.100", "40.100", "(no", "net", "found)"]
    assert lines[4] == ["M1.S.2", "9.900", "4.900", "9.950", "4.950", "(no", "net", "found)"]
    assert lines[5] == ["M1.S.2", "10.050", "4.900", "10.100", "4.950", "(no", "net", "found)"]
    assert lines[6] == ["M4.S.3", "339.900", "19.990", "340.000", "20.010", "net_a*"]
    assert lines[7] == ["rule", "A", "B", "B-A"]
    assert lines[8:] == [["LIG.S.4-5", "0", "1", "+1"],
                         ["M1.S.2", "2", "4", "+2"],
                         ["M4.S.3", "0", "1", "+1"],
                         ["V5.M6.AUX.2", "1", "0", "-1"],
                         ["Total", "5", "8", "+3"]]


def test_wire_patch_and_via_landing_are_found():
    # The first marker lies 60 nm past the end of net_b's M4 wire, within
    # its patch (RECT), and 65 nm from net_a's M4 wire. The second lies on
    # the M4 landing of net_d's via from M3, which has no M4 wire. The
    # third lies on net_c's M2 wire and the fourth on net_a's via from M4
    # to M5: neither is of the marker's layer, so no net is named. The
    # fifth lies on net_d's vertical M3 wire, 0.8 um from its via.
    rc, out, err = run("diff", case("top.def"), case("markers_a.txt"),
                       case("top.def"), case("markers_patch.txt"))
    assert rc == 0, err
    assert "M4.S.5           330.090    20.065   330.100    20.070  net_b\n" in out
    assert "M4.S.3           360.020    25.000   360.030    25.010  net_d\n" in out
    assert "M4.S.3           350.500    29.990   350.600    30.010  (no net found)\n" in out
    assert "V5.M6.AUX.2      329.990    19.990   330.010    20.010  (no net found)\n" in out
    assert "M3.S.1           359.990    25.790   360.010    25.810  net_d\n" in out


def test_bad_marker_lines_fail():
    rc, _, err = run("summary", case("top.def"), case("tile.def"), case("markers_bad.txt"))
    assert rc != 0 and "markers_bad.txt:2: bad coordinate" in err
    rc, _, err = run("summary", case("top.def"), case("tile.def"), case("markers_short.txt"))
    assert rc != 0 and "markers_short.txt:1: not 'rule x0 y0 x1 y1'" in err


def test_top_without_sixteen_tiles_fails():
    rc, _, err = run("summary", case("top_15_tiles.def"), case("tile.def"), case("markers_a.txt"))
    assert rc != 0 and "15 tiles, expected 16" in err
    rc, _, err = run("summary", case("tile.def"), case("tile.def"), case("markers_a.txt"))
    assert rc != 0 and "0 tiles, expected 16" in err


def test_turned_tile_fails():
    rc, _, err = run("summary", case("top_turned_tile.def"), case("tile.def"), case("markers_a.txt"))
    assert rc != 0 and "turned E" in err


# -----------------------------------------------------------------------------
# compare
# -----------------------------------------------------------------------------

COMPARE_CASES = os.path.join(ROOT, "tests", "cases", "drc_markers_compare")


def compare_case(name):
    return os.path.join(COMPARE_CASES, name)


def compare(list_a="markers_a.txt", list_b="markers_b.txt",
            tile_a="tile_a.def", top_b="top_b.def"):
    return run("compare",
               compare_case("top_a.def"), compare_case(tile_a), compare_case(list_a),
               compare_case(top_b), compare_case("tile_b.def"), compare_case(list_b))


def rule_rows(stdout):
    lines = stdout.splitlines()
    start = next(n for n, line in enumerate(lines) if line.startswith("Rule")) + 1
    rows = {}
    for line in lines[start:]:
        if not line.strip():
            break
        rule, *values = line.split()
        rows[rule] = tuple(values)
    return rows


def test_compare_wire_counts_nets_of_top_and_sixteen_tiles():
    # Special nets, patches and vias add no length, and a wire's end
    # extension is ignored.
    rc, out, err = compare()
    assert rc == 0, err
    lines = [line.split() for line in out.splitlines()[:5]]
    assert lines[1][-2:] == ["400.0", "300.0"]
    assert lines[2][-2:] == ["25.0", "12.5"]
    assert lines[3][-2:] == ["800.0", "500.0"]
    assert lines[4] == ["SRAMs", "2", "2"]


def test_compare_gives_rates_change_and_split_by_rule():
    rc, out, err = compare()
    assert rc == 0, err
    assert rule_rows(out) == {
        # markers, per mm, change, per SRAM, in tiles, top area; one marker
        # of B lies in B's larger tile, outside A's outline
        "M1.S.2": ("16", "11", "20.0000", "22.0000", "+10.0", "8.00", "5.50", "0", "0", "16", "11"),
        "GATE.S.1": ("8", "6", "10.0000", "12.0000", "+20.0", "4.00", "3.00", "4", "3", "4", "3"),
        "V4.M5.AUX.2": ("4", "2", "5.0000", "4.0000", "-20.0", "2.00", "1.00", "0", "0", "4", "2"),
        "M4.S.3": ("2", "0", "2.5000", "0.0000", "-100.0", "1.00", "0.00", "1", "0", "1", "0"),
        "GATE.ACTIVE.S.4": ("0", "1", "0.0000", "2.0000", "new", "0.00", "0.50", "0", "0", "0", "1"),
        "Total": ("30", "20", "37.5000", "40.0000", "+6.7", "15.00", "10.00", "5", "3", "25", "17"),
    }


def test_compare_flags_rates_up_by_more_than_ten_percent():
    # M1.S.2 rises by exactly 10%, which is not flagged.
    rc, out, err = compare()
    assert rc == 0, err
    assert out.splitlines()[-1] == "Rate up by more than 10%: GATE.S.1 GATE.ACTIVE.S.4"


def test_compare_bad_inputs_fail():
    rc, out, err = compare(list_b=os.path.join(CASES, "markers_bad.txt"))
    assert rc != 0 and "markers_bad.txt:2: bad coordinate" in err and not out
    rc, out, err = compare(list_a="missing.txt")
    assert rc != 0 and "missing.txt: No such file or directory" in err
    assert "Traceback" not in err and not out
    rc, _, err = compare(list_b="markers_empty.txt")
    assert rc != 0 and "markers_empty.txt: no markers" in err
    rc, _, err = compare(tile_a=os.path.join(CASES, "tile.def"))
    assert rc != 0 and "tile.def: no routed wire in NETS" in err
    rc, _, err = compare(top_b=os.path.join(CASES, "top.def"))
    assert rc != 0 and "top.def: no fakeram_256x128" in err
