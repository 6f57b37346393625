"""The capture-hold judge (scripts/capture_hold.py) on small reports written
here: it passes a report without misses and fails a miss, a missing closing
line, an unparsed line and a negative worst hold with no miss listed."""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "capture_hold.py"

MISS = "path\tSS\t-12.50\tu_ring.request_data[0]/QN\tu_ring.reg_write_data[0]/D\tSDFHx1_ASAP7_75t_R\n"
WORST_CLEAN = ("worst\tSS\tmin\t4.20\ta/QN\tb/D\n"
               "worst\tSS\tmax\t1500.00\tc/QN\td/D\n")
WORST_MISS = ("worst\tSS\tmin\t-12.50\tu_ring.request_data[0]/QN\tu_ring.reg_write_data[0]/D\n"
              "worst\tSS\tmax\t1500.00\tc/QN\td/D\n")


def judge(tmp_path, text):
    report = tmp_path / "hold_SS.tsv"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--corner", "SS", str(report),
                           "--summary", str(tmp_path / "summary.txt")],
                          capture_output=True, text=True)


def test_passes_without_misses(tmp_path):
    result = judge(tmp_path, WORST_CLEAN + "done\tSS\t0\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "no miss" in result.stdout


def test_fails_on_a_miss(tmp_path):
    result = judge(tmp_path, MISS + WORST_MISS + "done\tSS\t1\n")
    assert result.returncode == 1
    assert "1 endpoint misses" in result.stdout


@pytest.mark.parametrize("text", [
    MISS + WORST_MISS,                              # no closing line
    MISS + WORST_MISS + "done\tSS\t2\n",            # wrong path count
    WORST_CLEAN + "done\tSS\t0\nstray line\n",      # unparsed line
    WORST_MISS + "done\tSS\t0\n",                   # worst hold below 0, no miss listed
    "worst\tSS\tmin\t4.20\ta/QN\tb/D\ndone\tSS\t0\n",  # no setup line
])
def test_fails_on_a_bad_report(tmp_path, text):
    result = judge(tmp_path, text)
    assert result.returncode != 0
