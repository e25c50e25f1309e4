#!/usr/bin/env python3
"""Self-checks of the reference model and the committed cases."""

import filecmp
import os
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfar_model as model
import gen_cases
from cfar_model import (BEATS, CELLS, FULL, LAGGING, LEADING, Config,
                        DEFAULT_CONFIG)
from gen_cases import Rng

CASES = os.path.join(gen_cases.ROOT, "tests", "cases")


def flat_line(value=100):
    return [value] * CELLS


def line_with(cells, base=100):
    line = flat_line(base)
    for cell, value in cells.items():
        line[cell] = value
    return line


# Selection lane

def test_select_matches_sorting():
    rng = Rng(11)
    for index in range(6000):
        count = 24 if index % 3 else 12
        if index % 4 == 0:
            cells = [rng.below(8) for _ in range(count)]
        elif index % 4 == 1:
            cells = [0xFFFF - rng.below(4) for _ in range(count)]
        else:
            cells = [rng.below(0x10000) for _ in range(count)]
        rank = rng.between(1, count)
        seed = rng.below(0x10000)
        span = rng.below(16)
        statistic, _ = model.select_passes(cells, rank, seed, span)
        assert statistic == sorted(cells)[rank - 1], (cells, rank, seed, span)


def test_select_corners():
    for span in range(16):
        step = 1 << span
        for base in sorted({0, step, 0x8000, 0x10000 - 2 * step, 0x10000 - step} - {0x10000}):
            for seed in (base, base + step - 1, 0, 0xFFFF):
                for answer in (0, 1, base - step - 1, base - step, base - 1, base,
                               base + step - 1, base + step, 0xFFFE, 0xFFFF):
                    if not 0 <= answer <= 0xFFFF or not 0 <= seed <= 0xFFFF:
                        continue
                    for rank in (1, 12, 24):
                        cells = [answer] * 24
                        for index in range(rank - 1):
                            cells[index] = max(answer - 1 - index, 0)
                        for index in range(rank, 24):
                            cells[index] = min(answer + index, 0xFFFF)
                        statistic, passes = model.select_passes(cells, rank, seed, span)
                        assert statistic == sorted(cells)[rank - 1], (answer, rank, seed, span)
                        assert passes <= model.MAX_PASSES


def test_nine_pass_bound():
    rng = Rng(12)
    worst = 0
    for span in range(16):
        for _ in range(300):
            cells = [rng.below(0x10000) for _ in range(24)]
            rank = rng.between(1, 24)
            _, passes = model.select_passes(cells, rank, rng.below(0x10000), span)
            worst = max(worst, passes)
            assert passes <= 9, (cells, rank, span, passes)

    # an outer answer always costs exactly 1 + 8
    _, passes = model.select_passes([0xFFFF] * 24, 10, 0xFFFF, 6)
    assert passes == 9
    _, passes = model.select_passes([0] * 24, 10, 0x8000, 15)
    assert passes == 9

    # inner answers cost 1 + ceil(span / 2)
    for span in range(16):
        _, passes = model.select_passes([0x4000] * 12, 5, 0x4000, span)
        assert passes == 1 + (span + 1) // 2, (span, passes)
    assert worst == 9


def test_select_checks_its_result():
    for cells, rank, seed, span in (([5] * 24, 24, 5, 0), ([1, 2, 3] * 4, 7, 0xFFFF, 15)):
        statistic, passes = model.select(cells, rank, seed, span)
        assert statistic == sorted(cells)[rank - 1] and passes <= 9


# Window choice

def test_choice_incomplete_halves():
    # cell 5: lagging half incomplete, leading half flat, so the leading half
    line = line_with({0: 9000, 1: 9000, 2: 9000})
    assert model.cell_result(line, 5, DEFAULT_CONFIG).window == LEADING
    # cell 13 is the last with an incomplete lagging half
    assert model.cell_result(line, 13, DEFAULT_CONFIG).window == LEADING
    assert model.cell_result(flat_line(), 14, DEFAULT_CONFIG).window == FULL
    # cell 1015: leading half incomplete even with a variable lagging half
    line = line_with({1001: 60000})
    assert model.cell_result(line, 1015, DEFAULT_CONFIG).window == LAGGING
    assert model.cell_result(line, 1010, DEFAULT_CONFIG).window == LAGGING
    assert model.cell_result(flat_line(), 1009, DEFAULT_CONFIG).window == FULL


def test_choice_variability():
    # lagging of cell 100 is cells 86..97, leading cells 103..114
    # one strong cell of 1200 among zeros: S = 1200, Q = 1,440,000,
    # 192 * Q = 276,480,000 > 48 * S * S = 69,120,000, so variable
    spike = {cell: 0 for cell in range(86, 98)}
    spike[90] = 1200
    assert model.cell_result(line_with(spike), 100, DEFAULT_CONFIG).window == LEADING
    mirrored = {cell + 17: value for cell, value in spike.items()}
    assert model.cell_result(line_with(mirrored), 100, DEFAULT_CONFIG).window == LAGGING
    both = dict(spike)
    both.update(mirrored)
    assert model.cell_result(line_with(both), 100, DEFAULT_CONFIG).window == FULL

    # four equal cells among twelve: 192 * 4a^2 equals 48 * (4a)^2, not variable (strict)
    quarter = {cell: (500 if cell < 90 else 0) for cell in range(86, 98)}
    result = model.cell_result(line_with(quarter, base=166), 100, DEFAULT_CONFIG)
    assert model.is_variable(2000, 4 * 500 * 500, 0x30) is False
    assert model.is_variable(1500, 3 * 500 * 500, 0x30) is True
    assert result.window == FULL


def test_choice_means():
    # flat halves: S_L = 1200, S_D = 4800; 16 * 4800 = 76,800 > 48 * 1200 = 57,600
    line = line_with({cell: 400 for cell in range(103, 115)})
    assert model.cell_result(line, 100, DEFAULT_CONFIG).window == LEADING
    line = line_with({cell: 400 for cell in range(86, 98)})
    assert model.cell_result(line, 100, DEFAULT_CONFIG).window == LAGGING
    # exactly three times the mean: 16 * 3600 = 48 * 1200, alike, so full
    line = line_with({cell: 300 for cell in range(103, 115)})
    assert model.cell_result(line, 100, DEFAULT_CONFIG).window == FULL
    # equal sums that differ under a limit below 1.0 give the leading half
    config = Config(mr_limit=0x08)
    assert model.cell_result(flat_line(), 100, config).window == LEADING
    assert model.cell_result(flat_line(), 100, DEFAULT_CONFIG).window == FULL


# Rank, statistic and hit

def test_rank_clamps_and_statistic():
    assert Config(rank_full=0, rank_half=0).k_full == 1
    assert Config(rank_full=0, rank_half=0).k_half == 1
    assert Config(rank_full=31, rank_half=15).k_full == 24
    assert Config(rank_full=25, rank_half=13).k_half == 12
    assert Config(rank_full=7, rank_half=5).k_full == 7

    # full window of cell 100 holds 1..24 in some order
    values = list(range(1, 25))
    cells = {cell: value for cell, value in zip(list(range(86, 98)) + list(range(103, 115)), values[::-1])}
    line = line_with(cells)
    for rank, expected in ((0, 1), (1, 1), (18, 18), (24, 24), (31, 24)):
        result = model.cell_result(line, 100, Config(rank_full=rank, vi_limit=0xFF, mr_limit=0xFF))
        assert result.window == FULL and result.statistic == expected, (rank, result)
    # half window of cell 5 is cells 8..19
    line = line_with({cell: cell for cell in range(8, 20)})
    for rank, expected in ((0, 8), (9, 16), (12, 19), (15, 19)):
        assert model.cell_result(line, 5, Config(rank_half=rank)).statistic == expected


def test_hit_is_strict():
    # T = 100 and scale 5.0: threshold 16 * x > 8000
    line = flat_line()
    line[100] = 500
    assert model.cell_result(line, 100, DEFAULT_CONFIG).hit is False
    line[100] = 501
    assert model.cell_result(line, 100, DEFAULT_CONFIG).hit is True
    assert model.is_hit(0, 0, 0) is False
    assert model.is_hit(1, 0xFFFF, 0) is True


def test_running_sums_match():
    rng = Rng(13)
    for index in range(4):
        cells = [rng.below(0x10000) >> rng.below(12) for _ in range(CELLS)]
        config = Config(rank_full=rng.below(32), rank_half=rng.below(16), scale=rng.below(256),
                        vi_limit=rng.below(256), mr_limit=rng.below(256))
        assert model.line_results(cells, config) == [model.cell_result(cells, cut, config) for cut in range(CELLS)]


# Records

def test_record_fields():
    result = model.CellResult(cell=1023, window=LAGGING, rank=9, statistic=0xFFC0, hit=True)
    record = model.hit_record(1, 255, result, 0xABCD)
    assert record == (1 << 46) | (255 << 38) | (1023 << 28) | (2 << 26) | (0xABCD << 10) | 0x3FF
    assert record >> 47 == 0
    assert model.end_record(1, model.FLAG_DISCARDED | model.FLAG_TLAST, 256, 0x40000) == \
        (1 << 47) | (1 << 46) | (1 << 45) | (1 << 42) | (256 << 33) | 0x40000
    assert model.token_record(1) == 0xC00000000000
    assert Config().word() == 18 | 9 << 5 | 0x50 << 9 | 0x30 << 17 | 0x30 << 25 | 6 << 33
    assert Config.from_word(Config(3, 4, 5, 6, 7, 8).word()) == Config(3, 4, 5, 6, 7, 8)


# Stream

def clutter_line(clutter):
    return model.line_beats(clutter.cells(CELLS))


def beats_of(lines, tuser_first=True):
    beats = []
    for number, line in enumerate(lines):
        for index, tdata in enumerate(line):
            beats.append((tdata, tuser_first and number == 0 and index == 0, index == BEATS - 1))
    return beats


def test_stream_frames():
    clutter = model.Clutter(5)
    lines = [clutter_line(clutter) for _ in range(3)]
    beats = [(7, False, False)] * 3 + beats_of(lines)
    beats += [(lines[0][0], True, False)] + [(tdata, False, False) for tdata in lines[1][1:200]]
    beats += [(1, True, True)]
    result = model.run_stream(beats)
    ends = [model.decode_record(record) for _, record in result.ends]
    assert [frame for frame, _ in result.ends] == [0, 1]
    assert (ends[0]["parity"], ends[0]["discarded"], ends[0]["early"], ends[0]["tlast"], ends[0]["lines"]) == (0, 1, 1, 0, 3)
    assert (ends[1]["parity"], ends[1]["discarded"], ends[1]["early"], ends[1]["tlast"], ends[1]["lines"]) == (1, 0, 1, 0, 0)
    assert ends[1]["hits"] == 0
    assert ends[0]["hits"] == sum(1 for key in result.hits if key[0] == 0) > 0
    assert len(result.open_frames()) == 1 and result.open_frames()[0].flags == model.FLAG_TLAST

    # every hit of frame 0 is its line's model result
    for line_number, line in enumerate(lines):
        cells = [value for tdata in line for value in model.beat_cells(tdata)]
        expected = {result_.cell for result_ in model.line_hits(cells, DEFAULT_CONFIG)}
        assert expected == {cell for frame, line_, cell in result.hits if frame == 0 and line_ == line_number}


def test_stream_full_frame_and_discard():
    line = model.line_beats(flat_line())
    beats = beats_of([line] * 256)
    beats += [(0, False, False)] * 4 + [(0, False, True)]
    beats += beats_of([line])
    beats += [(0, True, False)]
    result = model.run_stream(beats)
    ends = [model.decode_record(record) for _, record in result.ends]
    assert ends[0]["lines"] == 256 and ends[0]["early"] == 0 and ends[0]["discarded"] == 0
    assert ends[1]["lines"] == 1 and ends[1]["early"] == 1 and ends[1]["discarded"] == 1
    assert ends[1]["tlast"] == 0

    # the next frame's mag_tuser right after line 255 discards nothing
    beats = beats_of([line] * 256) + beats_of([line]) + [(0, True, False)]
    ends = [model.decode_record(record) for _, record in model.run_stream(beats).ends]
    assert ends[1]["discarded"] == 0 and ends[1]["lines"] == 1


def test_stream_misplaced_tlast():
    line = model.line_beats(flat_line())
    beats = beats_of([line, line])
    beats[600] = (beats[600][0], False, True)
    beats += [(0, True, False)]
    ends = [model.decode_record(record) for _, record in model.run_stream(beats).ends]
    assert ends[0]["tlast"] == 1 and ends[0]["lines"] == 2

    beats = beats_of([line, line])
    beats[1023] = (beats[1023][0], False, False)
    beats += [(0, True, False)]
    ends = [model.decode_record(record) for _, record in model.run_stream(beats).ends]
    assert ends[0]["tlast"] == 1 and ends[0]["lines"] == 2


def test_stream_config_per_frame():
    line = [100] * CELLS
    line[500] = 350
    beats = beats_of([model.line_beats(line)])
    low = Config(scale=0x30)
    stream = beats + beats + beats + [(0, True, False)]
    changes = [(0, DEFAULT_CONFIG), (100, low), (2 * BEATS, DEFAULT_CONFIG)]
    result = model.run_stream(stream, changes)

    # a change in mid-frame waits for the next frame
    assert sorted(result.hits) == [(1, 0, 500)]
    parities = [model.decode_record(record)["parity"] for _, record in result.ends]
    assert parities == [0, 1, 0]


def test_stream_bist_abort():
    line = model.line_beats(flat_line())
    beats = beats_of([line, line]) + beats_of([line]) + [(0, True, False)]
    result = model.run_stream(beats, bist=[BEATS + 10])
    ends = [model.decode_record(record) for _, record in result.ends]
    assert ends[0]["bist"] == 1 and ends[0]["lines"] == 1 and ends[0]["early"] == 0
    assert ends[1]["discarded"] == 1 and ends[1]["parity"] == 0


def test_det_stream_sorting():
    clutter = model.Clutter(9)
    lines = [clutter_line(clutter) for _ in range(6)]
    beats = beats_of(lines) + beats_of(lines[:5]) + [(0, True, False)]
    result = model.run_stream(beats)

    # records as four partitions might interleave them, frame 1 ahead of frame 0's end
    queues = {}
    for (frame, line, cell) in sorted(result.hits):
        queues.setdefault(line % 4, []).append(result.hits[(frame, line, cell)])
    words = []
    while any(queues.values()):
        for partition in range(4):
            if queues.get(partition):
                words.append(queues[partition].pop(0))
    words += [record for _, record in result.ends]
    hits, ends = model.sort_det_stream(words)
    assert hits == result.hits and ends == result.ends

    # a record sent out of cell order is refused
    swapped = list(words)
    first = next(index for index in range(len(words) - 1)
                 if model.decode_record(words[index])["line"] == model.decode_record(words[index + 4])["line"])
    swapped[first], swapped[first + 4] = swapped[first + 4], swapped[first]
    try:
        model.sort_det_stream(swapped)
    except AssertionError:
        pass
    else:
        raise AssertionError("an out-of-order stream was accepted")


# Workload generator

def test_clutter_sequence():
    # seed 1: states 1015568748, 1586005467, 2165703038
    clutter = model.Clutter(1)
    assert [clutter.draw() for _ in range(3)] == [15496, 24200, 33046]
    # i = 0x88 + 0x3C - 255 = -59, q = 0x88 + 0x5E - 255 = -25, isqrt(4106) = 64,
    # level 8 gives 64 * 8 >> 4 = 32, and r2 & 15 = 6 adds no target
    clutter = model.Clutter(1)
    assert clutter.cell() == 32
    values = model.Clutter(2).cells(CELLS * 16)
    rate = sum(1 for value in values if value >= 4096) / len(values)
    assert 0.04 < rate < 0.09 and max(values) <= 0xFFFF


# Cases

def test_cases_reproduce():
    with tempfile.TemporaryDirectory() as directory:
        written = gen_cases.generate(gen_cases.DEFAULT_SEED, directory)
        names = sorted(os.path.basename(path) for path in written)
        committed = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
        assert names == committed, (names, committed)
        _, mismatch, errors = filecmp.cmpfiles(directory, CASES, names, shallow=False)
        assert not mismatch and not errors, (mismatch, errors)


def test_case_files_check_against_model():
    for name in sorted(os.listdir(CASES)):
        path = os.path.join(CASES, name)
        with open(path) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("// generated by model/gen_cases.py ") and lines[0].endswith(" -- do not edit")
        assert lines[1].startswith("// seed 0x")
        words = [int(line, 16) for line in lines if not line.startswith("//")]
        if name.startswith("lane_"):
            count = words[0]
            assert len(words) == 1 + 30 * count
            for index in range(count):
                case = words[1 + 30 * index:31 + 30 * index]
                cells = model.chosen_cells(case[:24], case[24])
                assert model.select(cells, case[25], case[26], case[27]) == (case[28], case[29])
        elif name.startswith("frame_"):
            beats, changes, hits, ends = words[:4]
            body = words[4:]
            assert len(body) == beats + changes + hits + ends
            stream = [(word & 0xFFFFFFFF, bool(word >> 33 & 1), bool(word >> 32 & 1)) for word in body[:beats]]
            moves = [(word >> 40, Config.from_word(word & (1 << 37) - 1)) for word in body[beats:beats + changes]]
            result = model.run_stream(stream, moves)
            assert [frame << 48 | record for frame, record in result.sorted_hits()] == body[beats + changes:beats + changes + hits]
            assert [frame << 48 | record for frame, record in result.ends] == body[beats + changes + hits:]


def test_bist_map():
    bits = [model.bist_map_bit(partition, sram) for partition in range(4) for sram in range(4)]
    bits += [model.bist_map_bit(bank=bank) for bank in range(2)]
    assert bits == list(range(model.BIST_MAP_BITS))
    assert model.bist_map_bit(2, 1) == 9
    assert model.bist_status([]) == (0b010, 0)
    assert model.bist_status([17]) == (0b110, 1 << 17)
    for bad in ({"partition": 4, "sram": 0}, {"partition": 0, "sram": 4}, {"bank": 2}, {"partition": 0, "bank": 0}):
        try:
            model.bist_map_bit(**bad)
        except ValueError:
            continue
        raise AssertionError(f"bist_map_bit accepted {bad}")


# Status word

def test_status_word():
    status = model.Status(bist_done=True, bist_fail=True, configured=True, flags=0b1010,
                          frames_closed=0xBEEF, queue_held=True)
    assert status.word() == 1 | 1 << 1 | 1 << 2 | 0b1010 << 3 | 0xBEEF << 7 | 1 << 23
    assert status.word() >> 24 == 0
    assert model.Status.from_word(status.word()) == status
    assert model.Status().word() == 0
    try:
        model.Status.from_word(1 << 24)
    except ValueError:
        pass
    else:
        raise AssertionError("a status word with bit 24 set was read")

    status = model.Status(frames_closed=0xFFFF)
    status.frame_closed(model.end_record(0, 0, 1, 0))
    assert status.frames_closed == 0 and not status.queue_held


def test_status_queue_flag():
    # the output stage takes six records before the SRAMs fill
    status = model.Status(configured=True)
    status.records_inside(517)
    assert not status.queue_held
    status.records_inside(518)
    assert status.queue_held and status.word() >> 23 == 1

    # sticky as the queue drains, and through a BIST; only a core reset clears it
    status.records_inside(0)
    status.bist_start()
    assert status.queue_held and not status.bist_done
    status.bist_end()
    assert status.queue_held and status.bist_done
    status.core_reset()
    assert status.word() == 0

    # a BIST alone does not set it
    status.bist_start()
    status.bist_end([3])
    assert status.word() == 0b011


def test_stream_status():
    line = model.line_beats(flat_line())
    beats = [(0, False, False)] + beats_of([line, line]) + beats_of([line]) + [(0, True, False)]
    result = model.run_stream(beats, bist=[BEATS + 10])
    ends = [model.decode_record(record) for _, record in result.ends]
    assert len(ends) == 2
    flags = 0
    for _, record in result.ends:
        flags |= record >> 42 & 0xF
    word = result.status.word()
    assert word & 0b111 == 0b101 and word >> 3 & 0xF == flags == 0b1110
    assert word >> 7 & 0xFFFF == 2 and word >> 23 == 0

    result.status.records_inside(model.QUEUE_RECORDS + model.OUTPUT_STAGE_RECORDS)
    assert result.status.word() >> 23 == 1


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {str(error)[:300]}")
        else:
            print(f"PASS {test.__name__}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

