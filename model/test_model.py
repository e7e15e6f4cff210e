"""Unit checks of the reference model (pytest, or run directly)."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import divcomb_model as model  # noqa: E402
import make_cases  # noqa: E402


def rotate(i, q, phase):
    for _ in range(phase):
        i, q = -q, i
    return i, q


# correlator

def peaks_of(stream, marker_match, threshold):
    window = [(0, 0)] * marker_match
    found = []
    for index, symbol in enumerate(stream):
        window = window[1:] + [symbol]
        phase, metric = model.hypothesis(*model.correlate(window, marker_match))
        if metric >= threshold:
            found.append((index, phase))
    return found


def check_peak(phase, marker_match, expected_index, expected_phase):
    rng = random.Random(phase * 100 + marker_match)
    data = [(rng.choice((-5, 5)), rng.choice((-5, 5))) for _ in range(100)]
    marker = [rotate(5 * a, 5 * b, phase) for a, b in model.MARKER]
    stream = data + marker + data[:40]
    assert peaks_of(stream, marker_match, 7 * marker_match) == [(expected_index, expected_phase)]


def test_peak_at_marker_end_in_each_phase():
    for marker_match in (24, 32, 40):
        for phase in range(4):
            check_peak(phase, marker_match, 100 + 63, phase)


def test_tie_prefers_lower_phase():
    assert model.hypothesis(5, 5) == (0, 5)
    assert model.hypothesis(-5, 5) == (1, 5)
    assert model.hypothesis(-5, -5) == (2, 5)


# de-rotation

def check_derotation(phase, expected):
    assert model.derotate(3, -2, phase) == expected


def test_derotation_table():
    for phase, expected in enumerate(((3, -2), (-2, -3), (-3, 2), (2, 3))):
        check_derotation(phase, expected)
    for phase in range(4):
        for i in range(-7, 8):
            for q in range(-7, 8):
                assert model.derotate(*rotate(i, q, phase), phase) == (i, q)


def test_minus_eight_reads_as_minus_seven():
    assert model.unpack_symbol(0x88) == (-7, -7)
    assert model.unpack_symbol(0x7F) == (-1, 7)


# weight

def frame_moments(symbols):
    s1 = sum(abs(i) + abs(q) for i, q in symbols)
    s2 = sum(i * i + q * q for i, q in symbols)
    return s1, s2


def check_weight(symbols, locked, expected):
    # a 192-symbol frame has a window of 128 symbols ahead of its closing marker
    assert model.frame_weight(192, *frame_moments(symbols), locked) == expected


def test_weight_hand_worked_frame():
    # 64 symbols (4, 4) and 64 symbols (2, -2): S1 = 768, S2 = 2560,
    # D = 256 x 2560 - 768^2 = 65536, 4 S1^2 / D = 2359296 / 65536 = 36
    frame = [(4, 4)] * 64 + [(2, -2)] * 64
    assert frame_moments(frame) == (768, 2560)
    check_weight(frame, True, 36)
    check_weight(frame, False, 0)
    check_weight([(3, -3)] * 128, True, 63)
    check_weight([(5, 5)] * 127 + [(4, 5)], True, 63)


# round and saturate

ROUNDING = [
    (0, 15, 15), (0, 16, 15), (0, -16, -16), (0, -17, -16), (0, 1323, 15), (0, -1323, -16),
    (5, 15, 0), (5, 16, 1), (5, -16, 0), (5, -17, -1), (5, 48, 2), (5, 495, 15), (5, 496, 15),
    (5, -497, -16), (5, -1323, -16),
    (10, 511, 0), (10, 512, 1), (10, -512, 0), (10, -513, -1), (10, 1323, 1), (10, -1323, -1),
]


def check_rounding(shift, total, expected):
    assert model.round_saturate(total, shift) == expected


def test_round_half_up_and_saturate():
    for shift, total, expected in ROUNDING:
        check_rounding(shift, total, expected)


def test_out_shift_write_stores_ten():
    for data, stored in ((11, 10), (15, 10), (0xFFF5, 5), (10, 10), (0, 0)):
        assert model.stored_value(model.OUT_SHIFT, data) == stored


# lock unit after a register write

def lock_stream(frame_starts, length, seed):
    """Symbols of amplitude 5 with a marker at each frame start, one accepted per cycle from cycle 10."""
    rng = random.Random(seed)
    symbols = [(rng.choice((-5, 5)), rng.choice((-5, 5))) for _ in range(length)]
    for first in frame_starts:
        for k, (a, b) in enumerate(model.MARKER):
            symbols[first + k] = (5 * a, 5 * b)
    return symbols, [10 + n for n in range(length)]


def lock_registers(writes, values):
    initial = model.reset_values(40)
    initial.update(values)
    registers = model.RegisterTimeline(initial)
    for cycle, address, data in writes:
        registers.write(address, data, cycle, cycle + model.WRITE_WINDOW)
    return registers


def test_frame_len_below_count_leaves_verify():
    # One marker in 2,048-symbol framing, then 512-symbol frames from symbol 1,024
    symbols, accepted = lock_stream((0, 1024, 1536, 2048), 2600, 11)
    writes = [(accepted[800], model.FRAME_LEN, 0x0200)]
    registers = lock_registers(writes, {model.FRAME_LEN: 0x0800, model.LOCK_CFG: 0x23})
    front = model.front_end(symbols, accepted, 2700, registers, 40)
    hits = [cycle - 6 - 10 for cycle, _ in front.hits]
    assert hits == [63, 1024 + 63, 1536 + 63, 2048 + 63]
    assert [(cycle - 6 - 10, level) for cycle, level, _ in front.lock_changes] == [(2048 + 63, True)]
    assert [boundary.index for boundary in front.boundaries] == hits


def test_frame_len_write_meeting_a_peak_is_refused():
    # The next marker comes while the write may or may not have acted
    symbols, accepted = lock_stream((0, 600), 800, 12)
    writes = [(accepted[600 + 63] - 20, model.FRAME_LEN, 0x0200)]
    registers = lock_registers(writes, {model.FRAME_LEN: 0x0800, model.LOCK_CFG: 0x23})
    try:
        model.front_end(symbols, accepted, 900, registers, 40)
    except model.ModelError as error:
        assert "FRAME_LEN" in str(error) or "frame position" in str(error)
    else:
        raise AssertionError("a peak within the write's window was not refused")


def stopped_path(writes, limit=0x0400, end=30000):
    symbols, accepted = lock_stream((0,), 300, 13)
    registers = lock_registers(writes, {model.LOCK_CFG: 0x31, model.STALL_LIMIT: limit})
    return model.front_end(symbols, accepted, end, registers, 40), accepted[-1]


def test_stall_at_unchanged_limit():
    # idle in cycles last + 1 to last + 16L, out of LOCK from edge last + 16L + 2
    front, last = stopped_path([])
    assert front.stalls == [(last + 2 + 16 * 0x400, last + 2 + 16 * 0x400)]
    assert front.lock_changes[-1] == (last + 2 + 16 * 0x400, False, "stall")


def test_stall_limit_lowered_below_idle_time():
    # Idle for 300 cycles when the limit drops to 64 cycles: the stall comes where the write acts
    front, last = stopped_path([(600, model.STALL_LIMIT, 4)])
    assert last + 1 + 64 < 600 - model.MARGIN
    assert front.stalls == [(601 - model.MARGIN, 601 + model.WRITE_WINDOW + model.MARGIN)]
    assert front.lock_changes[-1] == (601 + model.WRITE_WINDOW + model.MARGIN, False, "stall")


def test_stall_limit_lowered_above_idle_time():
    front, last = stopped_path([(400, model.STALL_LIMIT, 0x40)])
    assert front.stalls == [(last + 2 + 16 * 0x40, last + 2 + 16 * 0x40)]


def test_stall_limit_zero_waits_two_to_the_twenty_cycles():
    front, last = stopped_path([], limit=0, end=1100000)
    assert front.stalls == [(last + 2 + (1 << 20), last + 2 + (1 << 20))]


# pairing and joining

def window_edge_joins(lag):
    """sat0 starts alone and sat1 sends the same frames `lag` cycles later, with MAX_SKEW 4 (64 cycles)."""
    run = make_cases.Run("window", 11, 32, 256)
    run.registers = run.configure(ctrl=0x3, frame_len=256, max_skew=4, lock_cfg=0x31)
    tx = make_cases.Transmitter(run.rng, 256, 256 * 4)
    for p, delay in ((0, 0), (1, lag)):
        run.stream(p, tx, 0, len(tx.symbols), make_cases.Timing(1, 40 + delay), 5, 0.5, 0, pad=1 + p)
    log = make_cases.finish(run).segments[0].logs[0]
    return [p for _, p, _ in log.joins]


def test_stamps_exactly_the_window_apart_pair():
    assert window_edge_joins(64) == [1]
    assert window_edge_joins(65) == []


def request_loss(offset):
    """sat0 is aligned alone and sat1, 95 cycles ahead, is enabled after sat0's first stamp. sat1's input
    stops so that its stall takes it out of LOCK `offset` cycles after sat0's second stamp, and resumes
    104 symbols later. Returns the tracker's log and that stamp's cycle."""
    run = make_cases.Run("request_loss", 13, 32, 256)
    run.registers = run.configure(ctrl=0x1, frame_len=256, max_skew=7, lock_cfg=0x11, stall_limit=4)
    tx = make_cases.Transmitter(run.rng, 256, 256 * 6 + 100)
    sat1 = make_cases.Timing(1, 40)
    sat0 = make_cases.Timing(1, 135)
    stamps = [sat0.cycle(256 * k + 63) + 6 for k in range(2)]
    stop = stamps[1] + offset - 16 * 4 - 2 - 40
    run.stream(0, tx, 0, 256 * 6, sat0, 5, 0.5, 0, pad=1)
    run.stream(1, tx, 0, stop + 1, sat1, 5, 0.5, 0, pad=2)
    run.stream(1, tx, stop + 105, len(tx.symbols), sat1, 5, 0.5, 0, until=sat0.cycle(256 * 6 - 1) + 1)
    run.write(stamps[0] + 40, model.CTRL, 0x3)
    return make_cases.finish(run).segments[0].logs[0], stamps[1]


def test_loss_of_lock_discards_a_pending_pair_request():
    # lost in the stamp cycle no request is made, lost in the request or the load cycle it is
    # discarded, and sat1 pairs again at sat0's next stamp
    for offset in (0, 1, 2):
        log, stamp = request_loss(offset)
        assert log.lost_requests == ([(stamp + offset, 1, stamp)] if offset else [])
        assert [cycle for cycle, q, _, _ in log.pair_loads if q == 1] == [stamp + 256 + 2]
        assert [p for _, p, _ in log.joins] == [1]


def test_pair_load_in_the_join_cycle_is_discarded():
    run = make_cases.Run("pair_load", 12, 32, 128)
    run.registers = run.configure(frame_len=128, max_skew=2, lock_cfg=0x11)
    _, ofdm_misses = make_cases.pair_load_traffic(run, 40, 14)
    log = make_cases.finish(run).segments[0].logs[0]
    joins = {cycle for cycle, p, _ in log.joins if p == 1}
    assert log.discards and all(cycle in joins and p == 1 for cycle, p in log.discards)

    # where OFDM is dropped in that cycle, the first beat issues in the next one, as without the load
    dropped = [cycle for cycle, _ in log.discards if (cycle, 2, "frame start") in log.drops]
    assert len(dropped) == len(ofdm_misses)
    for cycle in dropped:
        first = next(beat for beat in log.beats if beat.issue > cycle)
        assert first.frame_start and first.issue == cycle + 1


# word offsets

def check_word_select(offset, expected):
    words = (0x03020100, 0x07060504)
    assert model.beat_from_words(words, offset) == expected


def test_word_select():
    for offset in range(4):
        check_word_select(offset, [offset + k for k in range(4)])


def offset_case(offset_a, offset_b, lead):
    """sat0 and sat1 carry the same noise-free frames, their stamps at word offsets offset_a and offset_b."""
    run = make_cases.Run("offsets", 7 + 4 * offset_a + offset_b, 32, 128)
    run.registers = run.configure(frame_len=128, corr_thresh=4 * 32, max_skew=14, lock_cfg=0x22, out_shift=0)
    run.registers += [(0x08, 0x41), (0x09, 0x41), (0x0A, 0x40)]
    tx = make_cases.Transmitter(run.rng, 128, 128 * 8)
    reference = make_cases.Timing(4, 500 + 40 * 4)
    for p, offset in ((0, offset_a), (1, offset_b)):
        timing = make_cases.Timing(4, 500 + (lead * 4 if p else 0))
        run.stream(p, tx, 0, len(tx.symbols), timing, 3, 0.0, 0, blank=(0, 1, 2) if p else (), pad=60 + offset)
    run.stream(2, tx, 0, len(tx.symbols), reference, 3, 0.0, 0, pad=61)
    return run, tx


def check_offsets(offset_a, offset_b, lead, shift_b=0):
    run, tx = offset_case(offset_a, offset_b, lead)
    if shift_b:
        run.targets[1] = run.targets[1][shift_b:]
    result = make_cases.finish(run)
    log = result.segments[0].logs[0]
    both = [load[0] for load in log.loads if {0, 1} <= load[3]]
    assert both, "sat1 never joined"
    combined = [beat.data for beat in log.beats if beat.issue >= both[0]]
    assert len(combined) > 40
    for data in combined:
        for lane in range(4):
            i = data >> (10 * lane) & 0x1F
            q = data >> (10 * lane + 5) & 0x1F
            # weights 1 + 1 on equal symbols of amplitude 3 give exactly +-6
            assert {i, q} <= {6, 32 - 6}, f"lane {lane} of beat {data:010x} mixes different symbols"


def test_sixteen_word_offset_pairs():
    for offset_a in range(4):
        for offset_b in range(4):
            check_offsets(offset_a, offset_b, (offset_a + offset_b) % 5)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print("passed", name)
