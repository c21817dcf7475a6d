# ======================================================================
# test_model.py
# Properties of the reference model
# ======================================================================

import os
import random
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import ilv_model as model

CASES = os.path.join(ROOT, "tests", "cases")

SKEWED_COUNTS = [(48, 48, 32, 0), (0, 48, 48, 32), (0, 32, 48, 48), (32, 48, 16, 32), (16, 48, 48, 16)]


def skewed_entry(counts, generator):
    masks = [sum(1 << n for n in generator.sample(range(48), count)) for count in counts]
    return model.make_entry(masks)


def table_write(index, entry, tag=1):
    return [(1, 0, model.OPCODE_TABLE_WRITE | tag << 8 | index << 16), (1, 0, entry)]


def status_read(tag=2):
    return [(1, 0, model.OPCODE_STATUS_READ | tag << 8)]


def skewed_table(generator, entries=64):
    table = [model.DEFAULT_ENTRY] * entries
    words = []
    for index in range(entries):
        if index % 3:
            table[index] = skewed_entry(SKEWED_COUNTS[index % len(SKEWED_COUNTS)], generator)
            words += table_write(index, table[index])
    return table, words


def random_frame(generator):
    return [(0, int(k == 0), generator.getrandbits(192)) for k in range(512)]


def group_entries(table):
    return [table[group % len(table)] for group in range(128)]


def inverse_frame(groups, entries):
    # closed form, no banks
    symbols = [(data >> (12 * k)) & 0xFFF for _, data in groups for k in range(16)]
    amp_rows = [[0] * 256 for _ in range(256)]
    sign_rows = [[0] * 128 for _ in range(256)]
    for step in range(256):
        c, m = divmod(step, 64)
        c_sign, m_sign = divmod(step, 128)
        for t in range(32):
            symbol = symbols[32 * step + t]
            i, s = divmod(t, 8)
            i_sign, s_sign = divmod(t, 16)
            for d in range(4):
                amp_rows[4 * m + i][64 * c + 8 * s + 2 * d] = (symbol >> (3 * d)) & 1
                amp_rows[4 * m + i][64 * c + 8 * s + 2 * d + 1] = (symbol >> (3 * d + 1)) & 1
                sign_rows[2 * m_sign + i_sign][64 * c_sign + 4 * s_sign + d] = (symbol >> (3 * d + 2)) & 1

    amp_nibbles = []
    sign_nibbles = []
    for row in range(256):
        amp_shift = (29 * row) % 256
        packed = [amp_rows[row][(b + amp_shift) % 256] for b in range(256)]
        amp_nibbles += [packed[4 * n:4 * n + 4] for n in range(64)]
        sign_shift = (13 * row) % 128
        packed = [sign_rows[row][(b + sign_shift) % 128] for b in range(128)]
        sign_nibbles += [packed[4 * n:4 * n + 4] for n in range(32)]

    amp_stream = iter(amp_nibbles)
    sign_stream = iter(sign_nibbles)
    words = []
    for group in range(128):
        masks = model.entry_masks(entries[group])
        for mask in masks:
            bits = []
            for n in range(48):
                bits += next(amp_stream) if (mask >> n) & 1 else next(sign_stream)
            words.append(model.bits_value(bits))
    return words


# ----------------------------------------------------------------------
# Data path
# ----------------------------------------------------------------------

def test_every_symbol_bit_comes_from_one_input_bit():
    generator = random.Random(11)
    _, writes = skewed_table(generator)
    labels = [[(k, b) for b in range(192)] for k in range(512)]
    frame = [(0, int(k == 0), labels[k]) for k in range(512)]

    slice_model = model.Slice(64, symbolic=True).run(writes + frame)

    assert len(slice_model.groups) == 512
    assert [first for first, _ in slice_model.groups] == [1] + [0] * 511
    seen = [label for _, bits in slice_model.groups for label in bits]
    assert len(seen) == 512 * 192
    assert sorted(seen) == [label for word in labels for label in word]


@pytest.mark.parametrize("skewed", [False, True])
def test_frame_round_trips_through_inverse(skewed):
    generator = random.Random(12)
    if skewed:
        table, writes = skewed_table(generator)
    else:
        table, writes = [model.DEFAULT_ENTRY] * 64, []
    frame = random_frame(generator)

    slice_model = model.Slice(64).run(writes + frame)

    assert inverse_frame(slice_model.groups, group_entries(table)) == [data for _, _, data in frame]


@pytest.mark.parametrize("length", [1, 302])
def test_early_first_discards_partial_frame(length):
    generator = random.Random(13)
    partial = random_frame(generator)[:length]
    frame = random_frame(generator)

    cut = model.Slice(64).run(partial + frame + status_read())
    clean = model.Slice(64).run(frame)

    assert cut.groups == clean.groups
    assert cut.responses[2] == (0, 1 << 16)
    assert cut.align_events == 1


def test_write_inside_group_applies_from_next_group():
    generator = random.Random(14)
    frame = random_frame(generator)
    entry = skewed_entry((48, 48, 32, 0), generator)
    late = frame[:42] + table_write(10, entry) + frame[42:]

    slice_model = model.Slice(64).run(late)

    # group 10 keeps the default, group 74 takes the new entry 10
    entries = [model.DEFAULT_ENTRY] * 128
    entries[74] = entry
    assert inverse_frame(slice_model.groups, entries) == [data for _, _, data in frame]
    assert slice_model.groups != model.Slice(64).run(frame).groups


# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

def test_rejected_entries_leave_table_unchanged():
    generator = random.Random(15)
    slice_model = model.Slice(64).run(table_write(6, skewed_entry((0, 32, 48, 48), generator)))
    before = list(slice_model.table)

    unbalanced = skewed_entry((48, 48, 33, 0), generator)
    out_of_range = skewed_entry((32, 32, 32, 32), generator)
    slice_model.run(table_write(6, unbalanced, tag=3) + table_write(64, out_of_range, tag=4) + status_read(tag=5))

    assert slice_model.table == before
    statuses = [data & 0xFF for _, data in slice_model.responses[1:3]]
    assert statuses == [model.STATUS_UNBALANCED, model.STATUS_BAD_ENTRY]
    assert slice_model.responses[-2:] == [(0, 2), (1, 1)]
    assert slice_model.undetermined() == []

    # an index out of range wins over an unbalanced payload
    slice_model.run(table_write(127, unbalanced, tag=6))
    assert slice_model.table == before
    assert slice_model.responses[-1][1] & 0xFF == model.STATUS_BAD_ENTRY


def test_datapath_reset_drops_partial_frame():
    generator = random.Random(16)
    frame = random_frame(generator)
    control = [(1, 0, model.OPCODE_CONTROL | 7 << 8 | 1 << 16)]
    stray = [(0, 0, generator.getrandbits(192))]

    slice_model = model.Slice(64).run(frame[:100] + control + stray + frame + status_read())

    assert slice_model.groups == model.Slice(64).run(frame).groups
    assert slice_model.responses[0] == (1, 0x40130700)
    assert slice_model.responses[3] == (0, 0)

    # a reset soon after a frame end can cut that frame's output
    assert slice_model.undetermined() != []
    slice_model.drain()
    slice_model.run(control)
    assert len(slice_model.undetermined()) == 1


def test_stalled_responses_drop_whole_packets():
    slice_model = model.Slice(64)
    slice_model.stall_responses()
    slice_model.run(status_read(1) + status_read(2) + status_read(3))
    slice_model.release_responses()
    slice_model.run(status_read(4))

    assert [data >> 8 & 0xFF for last, data in slice_model.responses[::4]] == [1, 2, 4]
    assert slice_model.responses[-1] == (1, 1 << 16)
    assert slice_model.undetermined() == []


# ----------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------

def test_checker_accepts_stored_case():
    case = os.path.join(CASES, "mixed")
    assert model.main([case + ".in", "--groups", case + ".out", "--responses", case + ".rsp"]) == 0


def test_checker_fails_on_corrupted_output(tmp_path):
    case = os.path.join(CASES, "mixed")
    with open(case + ".out") as handle:
        lines = handle.read().splitlines()
    value = int(lines[700], 16) ^ (1 << 97)
    lines[700] = "%050x" % value
    corrupted = tmp_path / "corrupted.out"
    corrupted.write_text("\n".join(lines) + "\n")

    assert model.main([case + ".in", "--groups", str(corrupted), "--responses", case + ".rsp"]) == 1
