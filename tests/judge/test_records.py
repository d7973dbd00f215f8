# ------------------------------------------------------------------
# test_records.py: the readers reject what they cannot parse
# ------------------------------------------------------------------

import json

import pytest

import judge
import liberty

MODEL = """library (part_ss) {
  time_unit : "1ps";
  lu_table_template (slew_6) {
    variable_1 : input_net_transition;
    index_1 ("10, 20, 40, 60, 90, 120");
  }
  cell ("part") {
    pin ("clk") {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (slew_6) { values ("100, 102, 106, 110, 116, 122"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (slew_6) { values ("100, 102, 106, 110, 116, 122"); }
      }
    }
  }
}
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def test_records_without_end_line_are_rejected(tmp_path):
    path = write(tmp_path, "a.records", "clock\tclk_ctrl\t1000.000\t0\t-\n")
    with pytest.raises(judge.JudgeError, match="no end line"):
        judge.read_records(path)


def test_record_with_a_word_for_a_number_is_rejected(tmp_path):
    path = write(tmp_path, "a.records", "clock\tclk_ctrl\tNaNish\t0\t-\nend\n")
    with pytest.raises(judge.JudgeError, match="not a number"):
        judge.read_records(path)


def test_unknown_record_is_rejected(tmp_path):
    path = write(tmp_path, "a.records", "surprise\t1\nend\n")
    with pytest.raises(judge.JudgeError, match="unknown record"):
        judge.read_records(path)


def test_record_with_missing_field_is_rejected(tmp_path):
    path = write(tmp_path, "a.records", "sink\tu_ch0\tclk_ctrl\tclk_ctrl\t1.0\t2.0\t3.0\nend\n")
    with pytest.raises(judge.JudgeError, match="fields"):
        judge.read_records(path)


def test_check_report_line_that_does_not_parse_is_rejected(tmp_path):
    text = ("net n1\nmax slew\n\nPin  Limit  Slew  Slack\n----\n"
            "u_buf/Y   320.000  40.000  280.000 (MET)\ninvalid command name \"-max_slew\"\n")
    path = write(tmp_path, "a.checks", text)
    with pytest.raises(judge.JudgeError, match="cannot read"):
        judge.read_trunk_checks(path, {"n1": "cell"})


def test_trunk_net_without_a_check_report_is_rejected(tmp_path):
    text = "net n1\nmax slew\n\nu_buf/Y   320.000  40.000  280.000 (MET)\n"
    path = write(tmp_path, "a.checks", text)
    with pytest.raises(judge.JudgeError, match="no check report"):
        judge.read_trunk_checks(path, {"n1": "cell", "n2": "cell"})


def test_cell_driven_trunk_net_without_a_slew_limit_is_rejected(tmp_path):
    path = write(tmp_path, "a.checks", "net n1\nmax capacitance\n")
    with pytest.raises(judge.JudgeError, match="shows no slew limit"):
        judge.read_trunk_checks(path, {"n1": "cell"})


def test_port_driven_trunk_net_may_have_no_slew_limit(tmp_path):
    path = write(tmp_path, "a.checks", "net n1\n")
    assert judge.read_trunk_checks(path, {"n1": "port"})["n1"] == {"slew": [], "cap": []}


def test_check_report_violation_is_read(tmp_path):
    text = "net n1\nmax slew\n\nu_buf/Y   320.000  340.000  -20.000 (VIOLATED)\n"
    checks = judge.read_trunk_checks(write(tmp_path, "a.checks", text), {"n1": "cell"})
    assert checks["n1"]["slew"] == [("u_buf/Y", 320.0, 340.0, -20.0)]


def test_clock_tree_table_is_interpolated_in_slew(tmp_path):
    tables = liberty.clock_tree_tables(write(tmp_path, "m.lib", MODEL), "part")
    assert tables["clk"]["max"].at(50) == pytest.approx(108.0)
    assert tables["clk"]["min"].at(10) == pytest.approx(100.0)


def test_clock_tree_table_in_nanoseconds_is_scaled(tmp_path):
    text = MODEL.replace('"1ps"', '"1ns"').replace("10, 20, 40, 60, 90, 120", "0.01, 0.02, 0.04, 0.06, 0.09, 0.12")
    text = text.replace("100, 102, 106, 110, 116, 122", "0.100, 0.102, 0.106, 0.110, 0.116, 0.122")
    tables = liberty.clock_tree_tables(write(tmp_path, "m.lib", text), "part")
    assert tables["clk"]["max"].at(50) == pytest.approx(108.0)


def test_clock_tree_table_over_load_is_rejected(tmp_path):
    text = MODEL.replace("input_net_transition", "total_output_net_capacitance")
    with pytest.raises(liberty.LibertyError, match="input_net_transition"):
        liberty.clock_tree_tables(write(tmp_path, "m.lib", text), "part")


def test_model_without_the_cell_is_rejected(tmp_path):
    with pytest.raises(liberty.LibertyError, match="not found"):
        liberty.clock_tree_tables(write(tmp_path, "m.lib", MODEL), "other")


def test_unbalanced_model_is_rejected(tmp_path):
    with pytest.raises(liberty.LibertyError, match="open"):
        liberty.clock_tree_tables(write(tmp_path, "m.lib", MODEL.rstrip()[:-1]), "part")


def insertion(**changes):
    pin = {"clock": "clk", "registers": 10, "sram_pins": 1, "rise_mean_ps": [100, 110],
           "rise_earliest_ps": [90, 100], "rise_latest_ps": [110, 120]}
    pin.update(changes)
    return {"master": "part", "corner": "slow", "slews_ps": [10, 60], "pins": {"clk": pin}}


def test_insertion_file_is_read(tmp_path):
    table = judge.read_insertion(write(tmp_path, "i.json", json.dumps(insertion())))
    assert table["clk"]["latest"] == [110.0, 120.0]
    assert table["clk"]["registers"] == 11


def test_insertion_file_with_short_list_is_rejected(tmp_path):
    data = insertion(rise_earliest_ps=[90])
    with pytest.raises(judge.JudgeError, match="1 values for 2 slews"):
        judge.read_insertion(write(tmp_path, "i.json", json.dumps(data)))


def test_insertion_file_without_latest_is_rejected(tmp_path):
    data = insertion()
    del data["pins"]["clk"]["rise_latest_ps"]
    with pytest.raises(judge.JudgeError, match="rise_latest_ps"):
        judge.read_insertion(write(tmp_path, "i.json", json.dumps(data)))


def signoff_report(tmp_path, inputs):
    folder = tmp_path / "signoff"
    folder.mkdir()
    report = {"verdict": "FAIL", "figures": {}, "inputs": inputs,
              "checks": {"drc": {"status": "pass", "items": [{"name": "rule/x", "status": "pass"}]}}}
    (folder / "report.json").write_text(json.dumps(report))
    (folder / ".signoff").write_text("")


def test_stale_signoff_report_is_rejected(tmp_path):
    signoff_report(tmp_path, {"judge/README.md": "0" * 64})
    with pytest.raises(judge.JudgeError, match="stale"):
        judge.signoff_figures(str(tmp_path), ("mini", "chip9", "base"))


def test_signoff_report_of_another_run_is_rejected(tmp_path):
    readme = f"{judge.REPO}/judge/README.md"
    signoff_report(tmp_path, {"judge/README.md": judge.digest(readme)})
    with pytest.raises(judge.JudgeError, match="did not judge"):
        judge.signoff_figures(str(tmp_path), ("mini", "chip9", "base"))


def test_signoff_report_without_its_mark_is_rejected(tmp_path):
    readme = f"{judge.REPO}/judge/README.md"
    signoff_report(tmp_path, {"judge/README.md": judge.digest(readme)})
    (tmp_path / "signoff" / ".signoff").unlink()
    with pytest.raises(judge.JudgeError, match="rewritten during"):
        judge.signoff_figures(str(tmp_path), ("mini", "chip9", "base"))
