"""line_coverage.py on small coverage files written here."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "line_coverage.py"

SOURCE = """module counter (input logic clk, input logic reset, output logic [3:0] count);
  always_ff @(posedge clk)
    if (reset)
      count <= '0;
    else
      count <= count + 4'd1;
endmodule
"""
PACKAGE = "package counter_pkg;\n  localparam int WIDTH = 4;\nendpackage\n"

INFO = """TN:verilator_coverage
SF:rtl/counter.sv
DA:2,40
DA:3,40
DA:4,0
BRDA:3,0,0,0
BRDA:3,0,1,40
DA:6,40
BRF:2
BRH:1
end_of_record
SF:tb/tb_counter.sv
DA:9,1
end_of_record
"""


def key(file, line, kind="line"):
    return f"\x01f\x02{file}\x01l\x02{line}\x01t\x02{kind}\x01h\x02tb.dut"


def run_data(counts):
    points = [key("rtl/counter.sv", 2), key("rtl/counter.sv", 4), key("rtl/counter.sv", 6), key("tb/tb_counter.sv", 9)]
    return "# SystemC::Coverage-3\n" + "".join(f"C '{p}' {c}\n" for p, c in zip(points, counts))


def setup(tmp_path, runs=None, info=INFO, sources=None):
    (tmp_path / "rtl").mkdir()
    sources = sources or {"rtl/counter_pkg.sv": PACKAGE, "rtl/counter.sv": SOURCE}
    for name, text in sources.items():
        (tmp_path / name).write_text(text)
    (tmp_path / "rtl" / "files.f").write_text("# compile order\n" + "\n".join(sources) + "\n")
    (tmp_path / "merged.info").write_text(info)
    runs = runs if runs is not None else [run_data([20, 0, 20, 1]), run_data([20, 0, 20, 1])]
    paths = []
    for index, text in enumerate(runs):
        path = tmp_path / f"run{index}.dat"
        path.write_text(text)
        paths.append(path.name)
    return paths


def run(tmp_path, paths, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), "--info", "merged.info", *options, *paths],
                            cwd=tmp_path, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_figure_and_table(tmp_path):
    paths = setup(tmp_path)
    code, output = run(tmp_path, paths, "--minimum", "75", "--table", "table.md")
    assert code == 0, output
    assert "75.00 % (3 of 4 lines over 2 runs) meets" in output
    table = (tmp_path / "table.md").read_text()
    assert "| `rtl/counter.sv` | 3 | 4 | 75.0 |" in table
    assert "| `rtl/counter_pkg.sv` | 0 | 0 | no line points |" in table
    assert "tb_counter" not in table


def test_below_bar(tmp_path):
    paths = setup(tmp_path)
    code, output = run(tmp_path, paths)
    assert code == 2, output
    assert "is below the bar of 90 %" in output


def test_empty_run(tmp_path):
    paths = setup(tmp_path, runs=[run_data([1, 1, 1, 1]), ""])
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "is empty" in output


def test_run_cut_inside_a_line(tmp_path):
    text = run_data([1, 1, 1, 1])
    paths = setup(tmp_path, runs=[text, text[:-20]])
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "is not a coverage point" in output


def test_run_cut_between_lines(tmp_path):
    text = run_data([1, 1, 1, 1])
    paths = setup(tmp_path, runs=[text, "".join(text.splitlines(keepends=True)[:3])])
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "differ in 2 points" in output


def test_run_without_rtl(tmp_path):
    text = "# SystemC::Coverage-3\nC '" + key("tb/tb_counter.sv", 9) + "' 1\n"
    paths = setup(tmp_path, runs=[text])
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "no point in rtl/" in output


def test_info_cut(tmp_path):
    paths = setup(tmp_path, info=INFO[:INFO.index("BRF")])
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "ends inside the file record" in output


def test_info_with_foreign_line(tmp_path):
    paths = setup(tmp_path, info=INFO.replace("DA:6,40", "DA 6 40"))
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "is not an lcov record" in output


def test_procedural_file_without_data(tmp_path):
    sources = {"rtl/counter.sv": SOURCE, "rtl/other.sv": SOURCE.replace("counter", "other")}
    paths = setup(tmp_path, sources=sources)
    code, output = run(tmp_path, paths, "--minimum", "0")
    assert code == 1
    assert "rtl/other.sv has procedural code but no line" in output
