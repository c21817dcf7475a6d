# ======================================================================
# test_clock_sinks_compare.py
# scripts/clock_sinks_compare.py on small listings: a good pair passes,
# and an empty listing, a line that does not parse, a missing insertion
# and listings of different sinks each fail
# ======================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "clock_sinks_compare.py")

# clock, trim target, sink, insertion, leaf net, leaf cell, four leaf figures
LINE = "clk_core 350 u_a.q_reg[{index}] {insertion} clknet_leaf_1 BUFx16f_ASAP7_75t_L 115.3 127.4 111.9 128.0\n"


def listing(path, insertions):
    path.write_text("".join(LINE.format(index=n, insertion=value) for n, value in enumerate(insertions)))
    return str(path)


def compare(before, after):
    return subprocess.run([sys.executable, SCRIPT, before, after], capture_output=True, text=True)


def test_good_pair_passes(tmp_path):
    result = compare(listing(tmp_path / "a", [350.0, 352.0, 354.0]), listing(tmp_path / "b", [351.0, 353.0, 356.0]))
    assert result.returncode == 0, result.stdout + result.stderr
    row = [line for line in result.stdout.splitlines() if line.startswith("clk_core 350")]
    assert len(row) == 1
    # three sinks, before 350/352/354, after 351/353/356, mean change +1.3
    assert row[0].split()[2:] == ["3", "350.0", "352.0", "354.0", "351.0", "353.3", "356.0", "1.3", "1.0", "2.0"]


def test_empty_listing_fails(tmp_path):
    empty = tmp_path / "empty"
    empty.write_text("")
    result = compare(listing(tmp_path / "a", [350.0]), str(empty))
    assert result.returncode == 1
    assert "holds no sink" in result.stderr


def test_unparsed_line_fails(tmp_path):
    bad = tmp_path / "bad"
    bad.write_text(LINE.format(index=0, insertion=350.0) + "clk_core 350 truncated\n")
    result = compare(listing(tmp_path / "a", [350.0, 351.0]), str(bad))
    assert result.returncode == 1
    assert "does not parse" in result.stderr


def test_missing_insertion_fails(tmp_path):
    bad = tmp_path / "bad"
    bad.write_text(LINE.format(index=0, insertion="nan?"))
    result = compare(listing(tmp_path / "a", [350.0]), str(bad))
    assert result.returncode == 1
    assert "has no insertion" in result.stderr


def test_different_sinks_fail(tmp_path):
    result = compare(listing(tmp_path / "a", [350.0, 351.0]), listing(tmp_path / "b", [350.0]))
    assert result.returncode == 1
    assert "in one listing only" in result.stdout


@pytest.mark.parametrize("arguments", [[], ["only_one"]])
def test_wrong_arguments_fail(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
    assert result.returncode != 0
