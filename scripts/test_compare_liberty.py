# =============================================================================
# test_compare_liberty.py
# Liberty compare on small cases and the built views
# =============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPARE = os.path.join(ROOT, "scripts", "compare_liberty.py")
BREAK = os.path.join(ROOT, "tests", "liberty_break.py")
BLOCK = os.path.join(ROOT, "tests", "cases", "liberty", "block.lib")
BUILT_SLOW = os.path.join(ROOT, "build", "views", "jdd_top_slow.lib")


def run_compare(released, eco, *options):
    result = subprocess.run([sys.executable, COMPARE, released, eco, *options], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def edited(tmp_path, *replacements, name="eco.lib"):
    with open(BLOCK) as handle:
        text = handle.read()
    for old, new in replacements:
        assert text.count(old) == 1, f"{old!r} is not unique in the case"
        text = text.replace(old, new)
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def differences(output):
    return [line for line in output.splitlines() if line.startswith("DIFF ")]


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Name, edits of the case, options, exit status, text of the one difference
# (or None for none). quad_ready is the allowed pin unless the options say
# otherwise.
CASE_TABLE = [
    ("same", [], [], 0, None),
    ("allowed_within", [('"700.5,710.25,750"', '"700.5,712.25,750"')], [], 0,
     "DIFF pin quad_ready arc clk rising_edge sdf_cond 1'b1 #1 cell_rise: 1 of 6 differ, largest +2.000 ps"),
    ("allowed_over", [('"700.5,710.25,750"', '"700.5,722.25,750"')], [], 1,
     "largest +12.000 ps at entry 1 (710.250 -> 722.250) (over budget)"),
    ("allowed_second_arc", [('"11,26.5,91"', '"11,26.5,99"')], [], 1,
     "DIFF pin quad_ready arc clk rising_edge #1 rise_transition: 1 of 3 differ, largest +8.000 ps"),
    ("other_pin", [('"640,650,700"', '"640,650.01,700"')], [], 1,
     "DIFF pin rgb_valid arc clk rising_edge #1 cell_fall: 1 of 6 differ, largest +0.010 ps at entry 1 (650.000 -> 650.010) (not allowed)"),
    ("other_capacitance", [("capacitance : 0.4400;", "capacitance : 0.4500;")], [], 1,
     "DIFF pin rgb_valid attribute capacitance: 1 of 1 differ, largest +0.010 fF"),
    ("capacitance_range", [("(0.709065, 0.848750)", "(0.709065, 0.858750)")], [], 1,
     "DIFF pin quad_data[1] attribute rise_capacitance_range: 1 of 2 differ"),
    ("related_pin", [('related_pin : "clk";\n        timing_type : rising_edge;\n        cell_fall',
                      'related_pin : "quad_valid";\n        timing_type : rising_edge;\n        cell_fall')], [], 1,
     "DIFF pin rgb_valid arc clk rising_edge #1: only in the released view (not allowed)"),
    ("timing_type", [("timing_type : hold_rising;", "timing_type : hold_falling;")], [], 1,
     "DIFF pin quad_data[1] arc clk hold_falling #1: only in the ECO view (not allowed)"),
    ("allowed_table_gone", [('        rise_transition(template_3) {\n          values("11,26.5,91");\n        }\n', "")], [], 1,
     "DIFF pin quad_ready arc clk rising_edge #1 rise_transition: only in the released view (over budget)"),
    ("template_index", [('index_1("5,80");', 'index_1("5,85");')], ["--allow", "rgb_valid"], 1,
     "table index_1 differ"),
    ("bus_pin", [('"35,37,45"', '"35,37,47"')], [], 1,
     "DIFF pin quad_data[1] arc clk setup_rising #1 rise_constraint: 1 of 9 differ, largest +2.000 ps"),
    ("bus_pin_allowed", [('"35,37,45"', '"35,37,47"')], ["--allow", "quad_data*"], 0,
     "DIFF pin quad_data[1] arc clk setup_rising #1 rise_constraint: 1 of 9 differ, largest +2.000 ps at entry 8 (45.000 -> 47.000) (allowed)"),
    ("pin_gone", [('      pin("quad_data[0]") {', '      pin("quad_data[2]") {')], [], 1,
     "DIFF pin quad_data[0]: only in the released view (not allowed)"),
    ("cell_area", [("area : 120.5;", "area : 121.5;")], [], 1,
     "DIFF cell block area: '120.5' -> '121.5' (not allowed)"),
    ("cell_area_allowed", [("area : 120.5;", "area : 121.5;")],
     ["--allow", "quad_ready", "--cell-attribute", "area"], 0,
     "DIFF cell block area: '120.5' -> '121.5' (allowed)"),
    ("other_within", [('"640,650,700"', '"640,650.5,700"')],
     ["--allow", "quad_ready", "--other-tolerance-ps", "1"], 0,
     "largest +0.500 ps at entry 1 (650.000 -> 650.500) (within tolerance)"),
    ("other_beyond", [('"640,650,700"', '"640,651.5,700"')],
     ["--allow", "quad_ready", "--other-tolerance-ps", "1"], 1,
     "largest +1.500 ps at entry 1 (650.000 -> 651.500) (not allowed)"),
    ("other_capacitance_within", [("capacitance : 0.4400;", "capacitance : 0.4420;")],
     ["--allow", "quad_ready", "--other-tolerance-ff", "0.005"], 0,
     "DIFF pin rgb_valid attribute capacitance: 1 of 1 differ, largest +0.002 fF"),
    ("other_index_within", [('index_1("5,80");', 'index_1("5,80.04");')],
     ["--allow", "quad_ready", "--other-index-shift", "0.001"], 0,
     "moved by 0.050%"),
    ("other_index_beyond", [('index_1("5,80");', 'index_1("5,81");')],
     ["--allow", "quad_ready", "--other-index-shift", "0.001"], 1,
     "table index_1 differ"),
]


@pytest.mark.parametrize("name,edits,options,status,message", CASE_TABLE, ids=[row[0] for row in CASE_TABLE])
def test_case(tmp_path, name, edits, options, status, message):
    eco = edited(tmp_path, *edits)
    allowed = options or ["--allow", "quad_ready"]
    code, output = run_compare(BLOCK, eco, *allowed, "--tolerance-ps", "5")
    assert code == status, output
    found = differences(output)
    if message is None:
        assert found == [], output
        assert output.startswith("PASS liberty compare"), output
    else:
        assert any(message in line for line in found), output
        assert output.splitlines()[-1].startswith("PASS" if status == 0 else "FAIL"), output


def test_case_counts_every_difference(tmp_path):
    eco = edited(tmp_path, ('"640,650,700"', '"641,650,700"'), ('"700.5,710.25,750"', '"700.5,712.25,750"'),
                 ('"720,730.75,770.5"', '"720,740.75,770.5"'))
    code, output = run_compare(BLOCK, eco, "--allow", "quad_ready", "--tolerance-ps", "5")
    assert code == 1, output
    assert len(differences(output)) == 2, output
    assert "0 allowed, 1 not allowed, 1 over budget" in output


def test_case_arcs_told_apart_by_order(tmp_path):
    # Two arcs alike in every key are paired in the order of the file.
    released = edited(tmp_path, ("""        sdf_cond : "1'b1";\n""", ""), name="released.lib")
    eco = edited(tmp_path, ("""        sdf_cond : "1'b1";\n""", ""), ('"11,26.5,91"', '"11,26.5,92"'))
    code, output = run_compare(released, eco, "--allow", "quad_ready", "--tolerance-ps", "5")
    assert code == 0, output
    assert differences(output) == [
        "DIFF pin quad_ready arc clk rising_edge #2 rise_transition: 1 of 3 differ, "
        "largest +1.000 ps at entry 2 (91.000 -> 92.000) (allowed)"]


def test_case_units(tmp_path):
    # The same block in ns and pF compares equal.
    with open(BLOCK) as handle:
        text = handle.read()
    eco = text.replace('time_unit : "1ps";', 'time_unit : "1ns";').replace("(1,fF)", "(1,pf)")
    for values in ('"700.5,710.25,750"', '"720,730.75,770.5"', '"720.5,730.25,770"', '"740,750.75,790.5"',
                   '"10,25.5,90"', '"11,26.5,91"', '"640,650,700"', '"660,670,720"'):
        scaled = ",".join(f"{float(value) / 1000:g}" for value in values.strip('"').split(","))
        eco = eco.replace(values, f'"{scaled}"')
    for old, new in (("capacitance : 0.5000;", "capacitance : 0.0005;"), ("capacitance : 0.4400;", "capacitance : 0.00044;"),
                     ("max_capacitance : 50.00000;", "max_capacitance : 0.05;")):
        eco = eco.replace(old, new)
    path = tmp_path / "ns.lib"
    path.write_text(eco)
    code, output = run_compare(BLOCK, str(path), "--allow", "quad_ready", "--tolerance-ps", "0.001")
    assert code == 1, output
    failing = differences(output)
    # Only the tables and capacitances left in library units differ.
    assert failing and all("quad_data" in line or "clk attribute" in line for line in failing), output
    assert not any("quad_ready" in line or "rgb_valid" in line for line in failing), output


def test_case_unreadable(tmp_path):
    eco = edited(tmp_path, ('          values("640,650,700",\\', '          values("640,650,700",\\\n   ) }'))
    code, output = run_compare(BLOCK, eco, "--tolerance-ps", "5")
    assert code == 2, output
    assert output.startswith("FAIL liberty compare"), output


def test_case_missing_file(tmp_path):
    code, output = run_compare(BLOCK, str(tmp_path / "none.lib"), "--tolerance-ps", "5")
    assert code == 2, output
    assert "FAIL liberty compare" in output


def test_case_break_tool(tmp_path):
    broken = tmp_path / "broken.lib"
    result = subprocess.run([sys.executable, BREAK, BLOCK, str(broken), "--pin", "rgb_valid", "--add", "50"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "640 -> 690" in result.stdout
    code, output = run_compare(BLOCK, str(broken), "--allow", "quad_ready", "--tolerance-ps", "5")
    assert code == 1, output
    assert differences(output) == [
        "DIFF pin rgb_valid arc clk rising_edge #1 cell_fall: 1 of 6 differ, "
        "largest +50.000 ps at entry 0 (640.000 -> 690.000) (not allowed)"]


def test_case_break_tool_no_arc(tmp_path):
    result = subprocess.run([sys.executable, BREAK, BLOCK, str(tmp_path / "broken.lib"), "--pin", "clk", "--add", "50"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "has no timing group" in result.stdout


# -----------------------------------------------------------------------------
# Report without bounds
# -----------------------------------------------------------------------------

# Name, edits of the case, exit status, text of a difference. A table read
# at the released points is linear between the new points: 10 + 80 * 9 / 49
# at 10 fF on the new points 1 and 50, 10 + 30 * 9 / 19 on 1 and 20, where
# 50 fF lies beyond the new table.
REPORT_TABLE = [
    ("report_value", [('"700.5,710.25,750"', '"700.5,810.25,750"')], 0,
     "cell_rise: 1 of 6 differ, largest +100.000 ps at entry 1 (710.250 -> 810.250) (reported)"),
    ("report_area", [("area : 120.5;", "area : 121.5;")], 0,
     "DIFF cell block area: '120.5' -> '121.5' (reported)"),
    ("report_regridded", [('values("10,25.5,90");', 'index_1("1,50");\n          values("10,90");')], 0,
     "largest -0.806 ps at entry 1 (25.500 -> 24.694), new index_1 read at the released points (reported)"),
    ("report_regridded_two", [('"720.5,730.25,770",\\\n                 "740,750.75,790.5"',
                               '"720.5,770",\\\n                 "740,790.5"'),
                              ('          values("720.5,770"', '          index_2("1,50");\n          values("720.5,770"')], 0,
     "largest -1.474 ps at entry 4 (750.750 -> 749.276), new index_2 read at the released points (reported)"),
    ("report_beyond", [('values("10,25.5,90");', 'index_1("1,20");\n          values("10,40");')], 0,
     "largest -1.289 ps at entry 1 (25.500 -> 24.211), new index_1 read at the released points, "
     "1 beyond the new table left out (reported)"),
    ("report_pin_gone", [('      pin("quad_data[0]") {', '      pin("quad_data[2]") {')], 1,
     "DIFF pin quad_data[0]: only in the released view (different shape)"),
    ("report_arc_gone", [("timing_type : hold_rising;", "timing_type : hold_falling;")], 1,
     "DIFF pin quad_data[1] arc clk hold_rising #1: only in the released view (different shape)"),
    ("report_table_gone", [('        rise_transition(template_3) {\n          values("11,26.5,91");\n        }\n', "")], 1,
     "DIFF pin quad_ready arc clk rising_edge #1 rise_transition: only in the released view (different shape)"),
    ("report_direction", [("direction : output;\n      capacitance : 0.4400;", "direction : input;\n      capacitance : 0.4400;")], 1,
     "DIFF pin rgb_valid attribute direction: 'output' -> 'input' (different shape)"),
    ("report_variables", [("variable_1 : total_output_net_capacitance;", "variable_1 : input_net_transition;")], 1,
     "table over total_output_net_capacitance against input_net_transition (different shape)"),
]


@pytest.mark.parametrize("name,edits,status,message", REPORT_TABLE, ids=[row[0] for row in REPORT_TABLE])
def test_report(tmp_path, name, edits, status, message):
    eco = edited(tmp_path, *edits)
    code, output = run_compare(BLOCK, eco, "--report", "--largest", "3")
    assert code == status, output
    assert any(message in line for line in differences(output)), output
    assert output.splitlines()[-1].startswith("PASS" if status == 0 else "FAIL"), output


def test_report_largest(tmp_path):
    eco = edited(tmp_path, ('"640,650,700"', '"640,600,700"'), ('"700.5,710.25,750"', '"700.5,720.25,750"'),
                 ('"35,37,45"', '"35,37,47"'), ("capacitance : 0.4400;", "capacitance : 0.4500;"))
    code, output = run_compare(BLOCK, eco, "--report", "--largest", "1")
    assert code == 0, output
    lines = output.splitlines()
    assert "RANGE delay: 2 changed, from -50.000 to +10.000 ps" in lines, output
    assert any(line.startswith("LARGEST delay: pin rgb_valid arc clk rising_edge #1 cell_fall: ") for line in lines), output
    assert not any(line.startswith("LARGEST delay: pin quad_ready") for line in lines), output
    assert "RANGE constraint: 1 changed, from +2.000 to +2.000 ps" in lines, output
    assert "RANGE pin capacitance: 1 changed, from +0.010 to +0.010 fF" in lines, output
    assert lines[-1].startswith("PASS liberty compare") and "every change reported without bounds" in lines[-1], output


def test_report_takes_no_bounds(tmp_path):
    code, output = run_compare(BLOCK, BLOCK, "--report", "--tolerance-ps", "5")
    assert code == 2, output
    assert "--report takes no bounds" in output
    code, output = run_compare(BLOCK, BLOCK)
    assert code == 2, output
    assert "--tolerance-ps is required" in output


def test_report_unreadable(tmp_path):
    eco = edited(tmp_path, ('          values("640,650,700",\\', '          values("640,650,700",\\\n   ) }'))
    code, output = run_compare(BLOCK, eco, "--report")
    assert code == 2, output
    code, output = run_compare(BLOCK, str(tmp_path / "none.lib"), "--report")
    assert code == 2, output


def test_break_tool_drop(tmp_path):
    broken = tmp_path / "broken.lib"
    result = subprocess.run([sys.executable, BREAK, BLOCK, str(broken), "--pin", "quad_data[0]", "--drop"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "without pin quad_data[0]" in result.stdout
    code, output = run_compare(BLOCK, str(broken), "--report")
    assert code == 1, output
    assert differences(output) == ["DIFF pin quad_data[0]: only in the released view (different shape)"], output


# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

def test_built_release_view(tmp_path):
    assert os.path.isfile(BUILT_SLOW), f"the release views are not built: {BUILT_SLOW} is missing (make views)"
    code, output = run_compare(BUILT_SLOW, BUILT_SLOW, "--allow", "quad_ready", "--tolerance-ps", "5")
    assert code == 0, output
    broken = tmp_path / "broken.lib"
    subprocess.run([sys.executable, BREAK, BUILT_SLOW, str(broken), "--pin", "rgb_valid", "--add", "50"],
                   cwd=ROOT, check=True, capture_output=True, timeout=60)
    code, output = run_compare(BUILT_SLOW, str(broken), "--allow", "quad_ready", "--tolerance-ps", "5")
    assert code == 1, output
    found = differences(output)
    assert len(found) == 1 and found[0].startswith("DIFF pin rgb_valid arc clk rising_edge") and "+50.000 ps" in found[0], output
