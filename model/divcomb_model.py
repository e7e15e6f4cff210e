"""Reference model of the diversity combiner, at the level of symbols, frames and beats."""

import bisect
import heapq
from dataclasses import dataclass, field

MARKER_A = 0x5F2B9A278A18207F
MARKER_B = 0xAA6774B1BDAD9238
MARKER = [(-1 if (MARKER_A >> k) & 1 else 1, -1 if (MARKER_B >> k) & 1 else 1) for k in range(64)]

MARGIN = 32
WRITE_WINDOW = 40
ACCESS_SPAN = 72
READY_AFTER_RESET = 3
SYMBOL_SPACE = 131072
DELAY_SPACE = 8192
BUFFER_WORDS = 2048
OVERRUN_WORDS = 2040
CREDITS = 12
HUNT, VERIFY, LOCK = "HUNT", "VERIFY", "LOCK"
WEIGHT_LATENCY = 7
ISSUE_TO_OUTPUT = 7

# event kinds
EV_WRITE = 0x01
EV_READ = 0x02
EV_CORE_RESET = 0x04
EV_REG_RESET = 0x05
EV_DEC_STALL = 0x06
EV_END = 0x07

# registers
ID, CTRL, FRAME_LEN, CORR_THRESH, LOCK_CFG, MAX_SKEW, STALL_LIMIT, OUT_SHIFT = range(8)
WEIGHT_OVR = (0x08, 0x09, 0x0A)
STATUS = 0x0B
WEIGHT = (0x0C, 0x0D, 0x0E)
DELAY = (0x0F, 0x10, 0x11)
PHASE = 0x12
ID_VALUE = 0xDC01
WRITE_MASK = {CTRL: 0x0007, FRAME_LEN: 0xFFFC, CORR_THRESH: 0x03FF, LOCK_CFG: 0x00FF,
              MAX_SKEW: 0x1FFF, STALL_LIMIT: 0xFFFF, OUT_SHIFT: 0x000F,
              0x08: 0x007F, 0x09: 0x007F, 0x0A: 0x007F}


class ModelError(Exception):
    pass


def reset_values(marker_match):
    return {CTRL: 0x0007, FRAME_LEN: 0x4000, CORR_THRESH: 7 * marker_match, LOCK_CFG: 0x0033,
            MAX_SKEW: 0x0800, STALL_LIMIT: 0x0400, OUT_SHIFT: 6, 0x08: 0, 0x09: 0, 0x0A: 0}


def stored_value(address, data):
    value = data & WRITE_MASK[address]
    if address == OUT_SHIFT:
        value = min(value, 10)
    return value


# symbol arithmetic

def signed4(code):
    value = code & 0xF
    value = value - 16 if value >= 8 else value
    return -7 if value == -8 else value


def unpack_symbol(byte):
    return signed4(byte), signed4(byte >> 4)


def derotate(i, q, phase):
    return [(i, q), (q, -i), (-i, -q), (-q, i)][phase]


def correlate(window, marker_match):
    """X and Y over the last marker_match symbols, window[0] oldest."""
    x = y = 0
    for (a, b), (i, q) in zip(MARKER[64 - marker_match:], window):
        x += a * i + b * q
        y += a * q - b * i
    return x, y


def hypothesis(x, y):
    metrics = (x, y, -x, -y)
    best = max(metrics)
    return metrics.index(best), best


def frame_weight(frame_len, s1, s2, locked):
    """Weight of a frame whose quality window (all but the closing marker) gave s1 and s2."""
    if not locked:
        return 0
    denominator = 2 * (frame_len - 64) * s2 - s1 * s1
    if denominator <= 0:
        return 63
    return min(63, (4 * s1 * s1) // denominator)


def round_saturate(total, shift):
    if shift > 0:
        total = (total + (1 << (shift - 1))) >> shift
    return max(-16, min(15, total))


def combine_symbol(symbols, weights, phases, shift):
    """One combined symbol from up to three (i, q) inputs, None for a path that is not aligned."""
    sum_i = sum_q = 0
    for symbol, weight, phase in zip(symbols, weights, phases):
        if symbol is None:
            continue
        i, q = derotate(symbol[0], symbol[1], phase)
        sum_i += weight * i
        sum_q += weight * q
    return round_saturate(sum_i, shift), round_saturate(sum_q, shift)


def pack_beat(combined):
    data = 0
    for lane, (i, q) in enumerate(combined):
        data |= ((i & 0x1F) | ((q & 0x1F) << 5)) << (10 * lane)
    return data


def beat_from_words(words, offset):
    """Four symbols starting at symbol offset of the word pair (w, w + 1), each word four bytes."""
    merged = words[0] | (words[1] << 32)
    return [(merged >> (8 * (offset + k))) & 0xFF for k in range(4)]


# register timeline of one segment

class RegisterTimeline:
    def __init__(self, initial):
        self.initial = dict(initial)
        self.changes = {address: [] for address in initial}
        self.status_clears = []

    def write(self, address, data, start, end):
        if address == STATUS:
            self.status_clears.append((start, end, data))
        if address not in self.changes:
            return
        self.changes[address].append((start, end, stored_value(address, data)))
        self.changes[address].sort()

    def settled(self, address, cycle):
        value = self.initial[address]
        for start, end, new in self.changes[address]:
            if end <= cycle:
                value = new
        return value

    def possible(self, address, first, last):
        values = {self.settled(address, first - MARGIN)}
        for start, end, new in self.changes[address]:
            if start <= last + MARGIN and end >= first - MARGIN:
                values.add(new)
        return values

    def single(self, address, first, last=None, what="decision"):
        values = self.possible(address, first, first if last is None else last)
        if len(values) != 1:
            raise ModelError(f"register 0x{address:02x} changes near cycle {first} ({what})")
        return values.pop()

    def windows(self, address):
        return [(start, end) for start, end, _ in self.changes[address]]


def unique_outcome(values, function, what, cycle):
    outcomes = {function(value) for value in values}
    if len(outcomes) != 1:
        raise ModelError(f"{what} at cycle {cycle} depends on a register write in flight")
    return outcomes.pop()


# front end of one path

@dataclass
class Boundary:
    index: int
    cycle: int
    stamp: int
    weight: int
    phase: int
    locked_frame: bool
    locked_after: bool


@dataclass
class FrontEnd:
    boundaries: list = field(default_factory=list)
    locked_stamps: list = field(default_factory=list)
    lock_changes: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    peaks: list = field(default_factory=list)
    stalls: list = field(default_factory=list)
    unsure_stalls: list = field(default_factory=list)


def front_end(symbols, accepted, segment_end, registers, marker_match):
    """Correlator, lock unit and estimator of one path over one segment.

    Cycle offsets follow the pipeline table: peak at edge a+5 (decided in
    cycle a+4), lock decision at edge a+6 (cycle a+5), outputs seen from a+6.
    """
    result = FrontEnd()
    window = [(0, 0)] * marker_match
    state, count, hits, misses, phase = HUNT, 0, 0, 0, 0
    locked_since_boundary = False
    leaving = False
    s1 = s2 = 0

    def set_state(new_state, cycle, reason):
        nonlocal state, locked_since_boundary
        if state == LOCK and new_state != LOCK:
            result.lock_changes.append((cycle, False, reason))
            locked_since_boundary = False
        if state != LOCK and new_state == LOCK:
            result.lock_changes.append((cycle, True, reason))
        state = new_state

    def lock_config(cycle):
        value = registers.single(LOCK_CFG, cycle, what="lock decision")
        return max(1, value & 0xF), max(1, value >> 4 & 0xF)

    def stall_edges():
        edges = set()
        for start, end, _ in registers.changes[STALL_LIMIT]:
            edges.update((start - MARGIN, end + MARGIN, end + MARGIN + 1))
        return sorted(edges)

    def stall_reached(last_cycle, until, pick):
        # First cycle in which the idle time reaches the limit, with the limit taken in every cycle as
        # the smallest or the largest value it may hold there. A limit of 0 acts as 65,536.
        edges = stall_edges()
        cycle = last_cycle + 1
        while cycle <= until:
            limit = pick(registers.possible(STALL_LIMIT, cycle, cycle)) or 0x10000
            reach = last_cycle + 1 + 16 * limit
            if cycle >= reach:
                return cycle
            cycle = min([reach] + [edge for edge in edges if edge > cycle])
        return None

    def stall_check(last_cycle, next_cycle):
        # a hunting path has nothing to lose, so an unsure stall only matters if it is aligned
        limits = registers.possible(STALL_LIMIT, last_cycle, next_cycle)
        if next_cycle - last_cycle < 16 * min(limit or 0x10000 for limit in limits) - MARGIN:
            return
        first = stall_reached(last_cycle, next_cycle + MARGIN - 1, min)
        if first is None:
            return
        last = stall_reached(last_cycle, next_cycle - MARGIN, max)
        if last is None:
            if state != HUNT:
                raise ModelError(f"input gap ends within {MARGIN} cycles of the stall limit near cycle {first}")
            result.unsure_stalls.append((first + 1, next_cycle + MARGIN))
            return
        # A write that lowers the limit below the idle time makes the stall fall anywhere in its window.
        # The lock unit registers the stall, so the path is in HUNT from the next cycle (edge a + 16L + 2).
        nonlocal leaving
        leaving = False
        result.stalls.append((first + 1, last + 1))
        set_state(HUNT, last + 1, "stall")

    for index, ((i, q), cycle) in enumerate(zip(symbols, accepted)):
        if index > 0:
            stall_check(accepted[index - 1], cycle)

        # correlator
        window = window[1:] + [(i, q)]
        x, y = correlate(window, marker_match)
        hit_phase, metric = hypothesis(x, y)
        thresholds = registers.possible(CORR_THRESH, cycle + 4, cycle + 4)
        peak = unique_outcome(thresholds, lambda level: metric >= level, "peak decision", cycle + 4)
        if peak:
            result.peaks.append((index, cycle, hit_phase, metric))

        # lock unit, and the estimator's window of all but the last 64 symbols of a locked frame
        count += 1
        decision = cycle + 5
        if state == LOCK:
            frame_lens = registers.possible(FRAME_LEN, decision, decision)
            if len(frame_lens) != 1:
                raise ModelError(f"FRAME_LEN written during a locked frame at cycle {decision}")
            if count <= max(frame_lens) - 64:
                s1 += abs(i) + abs(q)
                s2 += i * i + q * q
        seen = cycle + 6
        boundary = False
        locked_frame = False
        if state == HUNT:
            if leaving:
                # Until the FRAME_LEN write has acted, the unit may still be in VERIFY
                if peak:
                    raise ModelError(f"peak at cycle {decision} while a FRAME_LEN write decides whether "
                                     f"the path has left VERIFY")
                leaving = not all(count >= length for length in registers.possible(FRAME_LEN, decision, decision))
            if peak:
                acq_hits, _ = lock_config(decision)
                boundary = True
                phase = hit_phase
                hits = 1
                misses = 0
                result.hits.append((seen, phase))
                set_state(LOCK if acq_hits <= 1 else VERIFY, seen, "hit")
        else:
            # A FRAME_LEN written at or below the count makes the next symbol the expected one
            frame_lens = registers.possible(FRAME_LEN, decision, decision)
            if state == VERIFY and not peak and len({count >= length for length in frame_lens}) > 1:
                expected = leaving = True
            else:
                expected = unique_outcome(frame_lens, lambda length: count >= length, "frame position", decision)
            if expected and state == VERIFY:
                if peak:
                    acq_hits, _ = lock_config(decision)
                    boundary = True
                    phase = hit_phase
                    hits += 1
                    result.hits.append((seen, phase))
                    if hits >= acq_hits:
                        misses = 0
                        set_state(LOCK, seen, "hit")
                else:
                    set_state(HUNT, seen, "miss")
            elif expected and state == LOCK:
                _, loss_misses = lock_config(decision)
                boundary = True
                was_locked = locked_since_boundary
                if peak:
                    misses = 0
                    phase = hit_phase
                    result.hits.append((seen, phase))
                else:
                    misses += 1
                    if misses >= loss_misses:
                        set_state(HUNT, seen, "miss")
                locked_frame = was_locked and state == LOCK

        # estimator
        if boundary:
            frame_lens = registers.possible(FRAME_LEN, decision, decision)
            if locked_frame and len(frame_lens) != 1:
                raise ModelError(f"FRAME_LEN written during a locked frame at cycle {decision}")
            weight = frame_weight(max(frame_lens), s1, s2, locked_frame)
            locked_after = state == LOCK
            locked_since_boundary = locked_after
            result.boundaries.append(Boundary(index, cycle, index + 1, weight, phase, locked_frame, locked_after))
            if locked_after:
                result.locked_stamps.append((seen, index + 1))
            count = 0
            s1 = s2 = 0

    if accepted:
        stall_check(accepted[-1], segment_end)
    return result


# delay tracker, buffers, combiner and output queue

@dataclass
class Beat:
    issue: int
    earliest: int
    frame_start: bool
    data: int
    sample: bool
    leave: int = 0


@dataclass
class TrackerLog:
    beats: list = field(default_factory=list)
    aligned_changes: list = field(default_factory=list)
    read_changes: list = field(default_factory=lambda: [[], [], []])
    loads: list = field(default_factory=list)
    overruns: list = field(default_factory=list)
    joins: list = field(default_factory=list)
    refusals: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    write_stalls: int = 0
    write_holds: list = field(default_factory=lambda: [0, 0, 0])
    weight_waits: int = 0
    discards: list = field(default_factory=list)
    pair_loads: list = field(default_factory=list)
    lost_requests: list = field(default_factory=list)


class PathData:
    def __init__(self, symbols, accepted, front):
        self.symbols = symbols
        self.accepted = accepted
        self.front = front
        words = len(symbols) // 4
        self.words = []
        for w in range(words):
            packed = 0
            for k, (i, q) in enumerate(symbols[4 * w:4 * w + 4]):
                packed |= ((q & 0xF) << 4 | (i & 0xF)) << (8 * k)
            self.words.append(packed)
        self.word_ready = [accepted[4 * w + 3] + 3 for w in range(words)]
        self.write_cycles = {accepted[4 * w + 3] + 2: w for w in range(words)}

    def words_written(self, cycle):
        return bisect.bisect_right(self.word_ready, cycle)


def tracker(paths, segment_start, segment_end, registers, ready_low, sample_allowed):
    """Cycle-by-cycle delay tracker for one segment."""
    log = TrackerLog()
    events = {}

    def add(cycle, item):
        events.setdefault(cycle, []).append(item)

    for p, path in enumerate(paths):
        for cycle, stamp in path.front.locked_stamps:
            add(cycle, ("stamp", p, stamp))
        for cycle, level, reason in path.front.lock_changes:
            add(cycle, ("lock", p, level, reason))
        for boundary in path.front.boundaries:
            add(boundary.cycle + delivery(boundary), ("deliver", p, boundary))
        for first, cycle in path.front.stalls:
            add(cycle, ("stall", p, first))
        for first, last in path.front.unsure_stalls:
            add(first, ("unsure stall", p))
        for start, end, value in registers.changes[CTRL]:
            if not value >> p & 1 and registers.settled(CTRL, start - 1) >> p & 1:
                add(end, ("disable", p, start))
        for cycle, word in path.write_cycles.items():
            add(cycle, ("write", p, word))
    last_event = max(events) if events else segment_start

    def decoder_ready(cycle):
        return not any(start <= cycle < start + length for start, length in ready_low)

    def first_ready(cycle):
        while not decoder_ready(cycle):
            cycle += 1
        return cycle

    aligned = set()
    read = [0, 0, 0]
    locked = [False, False, False]
    lost_since = [False, False, False]
    last_stamp = [None, None, None]
    held = [None, None, None]
    weights = [0, 0, 0]
    phases = [0, 0, 0]
    pairings = {}
    pending = []
    late_drops = []
    near_overrun = {}
    credit_returns = []
    state = {"streaming": False, "position": 0, "frame_from": None, "last_issue": -100,
             "leave_edge": 0, "waiting": False, "decided": None, "last_sample": False,
             "steps_at": None, "weighed": None, "loaded": {}, "stopped": None}

    def note_aligned(cycle):
        log.aligned_changes.append((cycle, frozenset(aligned)))

    def note_read(cycle, p):
        log.read_changes[p].append((cycle, read[p]))

    def enabled(p, cycle):
        values = registers.possible(CTRL, cycle, cycle)
        return unique_outcome(values, lambda bits: bool(bits >> p & 1), f"path {p} enable", cycle)

    def request_pairings(cycle, stamped, prior, registered):
        # Requests are decided against the anchor registered in the stamp cycle t. Stamps at most
        # W cycles apart pair, two in the same cycle too.
        a = min(registered)

        def recent(p):
            return prior[p] is not None and cycle - prior[p][0] <= 16 * registers.single(
                MAX_SKEW, cycle, what="pairing window")

        for q in range(3):
            if q in registered or not locked[q]:
                continue
            if q in stamped:
                partner = a in stamped or recent(a)
            else:
                partner = a in stamped and recent(q)
            if partner and enabled(q, cycle):
                pending.append({"path": q, "stamped": cycle})

    def take_offsets(cycle, registered):
        # The request cycle t+1 fixes the anchor of the pairing: its stamp gives the offset and its
        # read address the load in t+2.
        for request in pending:
            if request["stamped"] + 1 != cycle:
                continue
            a = min(registered)
            q = request["path"]
            if last_stamp[a] is None:
                raise ModelError(f"anchor {a} of the pairing of path {q} at cycle {cycle} has no stamp")
            request["anchor"] = a
            request["offset"] = last_stamp[q][1] - last_stamp[a][1]

    def take_loads(cycle, registered):
        # A path that joins in this cycle keeps the address it joins with, and a path aligned by the
        # load cycle needs none.
        for request in [request for request in pending if request["stamped"] + 2 == cycle]:
            pending.remove(request)
            q = request["path"]
            if q in registered:
                continue
            if state["steps_at"] == cycle and q in aligned:
                log.discards.append((cycle, q))
                continue
            log.pair_loads.append((cycle, q, request["anchor"], read[request["anchor"]]))
            read[q] = read[request["anchor"]] + request["offset"]
            pairings[q] = (cycle, request["anchor"], request["offset"])

    def stop_stream(cycle):
        state["streaming"] = False
        state["frame_from"] = None
        state["decided"] = None
        state["steps_at"] = None
        aligned.clear()
        pairings.clear()
        pending.clear()
        state["stopped"] = cycle
        note_aligned(cycle)

    def begin_frame(cycle):
        # steps 1 and 2 of a combined frame start, with the pairings loaded before this cycle
        for p in aligned | set(pairings):
            for first, last in paths[p].front.stalls:
                if first < last and first - MARGIN <= cycle <= last + MARGIN:
                    raise ModelError(f"combined frame start at {cycle} while the stall of path {p} "
                                     f"may come anywhere from {first} to {last}")
        state["frame_from"] = cycle
        state["decided"] = None
        state["steps_at"] = cycle
        for p in sorted(aligned):
            if not enabled(p, cycle) or not locked[p] or lost_since[p]:
                aligned.discard(p)
                log.drops.append((cycle, p, "frame start"))
        for q in sorted(pairings):
            if q in aligned or not locked[q] or not enabled(q, cycle):
                continue
            if paths[q].words_written(cycle) - read[q] // 4 >= OVERRUN_WORDS:
                log.refusals.append((cycle, q))
                continue
            del pairings[q]
            aligned.add(q)
            note_read(cycle, q)
            log.joins.append((cycle, q, read[q]))
        for p in range(3):
            lost_since[p] = False
        note_aligned(cycle)
        if not aligned:
            stop_stream(cycle)
            return
        weigh(cycle)

    def weigh(cycle):
        # step 3, taken in every cycle from steps 1 and 2 until the frame's first beat issues
        state["weighed"] = cycle
        waiting = False
        for p in sorted(aligned):
            if held[p] is not None and held[p].stamp == read[p]:
                continue
            if held[p] is None or held[p].stamp < read[p]:
                waiting = True
                continue
            aligned.discard(p)
            log.drops.append((cycle, p, "weight not held"))
            note_aligned(cycle)
        if not aligned:
            check_frame_start(state["frame_from"])
            stop_stream(cycle)
            return
        state["loaded"] = {p: held[p] for p in aligned}
        if not waiting and state["decided"] is None:
            state["decided"] = cycle

    def check_frame_start(first):
        for start, end in registers.windows(CTRL):
            if start <= first + MARGIN and end >= first - MARGIN:
                if registers.settled(CTRL, start - 1) != registers.settled(CTRL, end + 1):
                    raise ModelError(f"CTRL written near the combined frame start at {first}")

    def word_written(p, word, cycle):
        ready = paths[p].word_ready
        return 0 <= word < len(ready) and ready[word] <= cycle

    def drop_at_once(p, cycle, reason, since=None):
        since = cycle if since is None else since
        if p not in aligned:
            return
        if since - state["last_issue"] < MARGIN:
            raise ModelError(f"{reason} of path {p} at cycle {cycle} within {MARGIN} cycles of a beat")
        late_drops.append((cycle, p, reason, (read[p] + 3) // 4))
        aligned.discard(p)
        log.drops.append((cycle, p, reason))
        note_aligned(cycle)
        if not aligned:
            stop_stream(cycle)

    def issue_beat(cycle):
        frame_start = state["position"] == 0
        if frame_start:
            check_frame_start(state["frame_from"])
            if state["waiting"]:
                log.weight_waits += 1
            for p in range(3):
                weights[p] = phases[p] = 0
            # the weights and phases of the last step 3, in the cycle before this one
            for p in aligned:
                override = registers.single(WEIGHT_OVR[p], cycle, what="weight override load")
                weights[p] = override & 0x3F if override & 0x40 else state["loaded"][p].weight
                phases[p] = state["loaded"][p].phase
            log.loads.append((cycle, tuple(weights), tuple(phases), frozenset(aligned)))
        earliest = max(paths[p].word_ready[(read[p] + 3) // 4] for p in aligned)
        earliest = max(earliest, state["last_issue"] + 1)
        for p in aligned:
            check_read(paths[p], read[p], cycle, p)
        data = beat_data(paths, aligned, read, weights, phases, registers, cycle)
        # Earlier beats may still be in flight, but must leave the output register in time. The
        # previous issue bounds this one, so it must have been checked too or lie well before.
        registered = frame_start and state["decided"] == earliest and cycle == earliest + 1
        sample = (sample_allowed and (earliest == cycle or registered)
                  and (state["last_sample"] or earliest - state["last_issue"] >= 9)
                  and state["leave_edge"] <= earliest + ISSUE_TO_OUTPUT
                  and not any(earliest in paths[p].write_cycles for p in aligned)
                  and all(decoder_ready(c) for c in range(earliest - 16, earliest + 17)))
        beat = Beat(cycle, earliest, frame_start, data, sample)
        taken = first_ready(max(cycle + ISSUE_TO_OUTPUT, state["leave_edge"]))
        beat.leave = taken + 1
        state["leave_edge"] = taken + 1
        heapq.heappush(credit_returns, taken + 2)
        log.beats.append(beat)
        state["last_issue"] = cycle
        state["waiting"] = False
        state["decided"] = None
        state["last_sample"] = sample
        for p in range(3):
            read[p] += 4
        for p in aligned:
            note_read(cycle + 1, p)
        frame_len = registers.single(FRAME_LEN, cycle, what="combined frame position")
        state["position"] = (state["position"] + 1) % (frame_len // 4)
        if state["position"] == 0:
            state["frame_from"] = None
            state["steps_at"] = cycle + 1

    cycle = segment_start
    while cycle < segment_end:
        # the aligned set as registered in this cycle
        registered = frozenset(aligned)

        # front-end results and writes
        for item in events.get(cycle, ()):
            kind, p = item[0], item[1]
            if kind == "lock":
                locked[p] = item[2]
                if not item[2]:
                    lost_since[p] = True
                    pairings.pop(p, None)
                    # a loss in the request cycle or the load cycle discards the pending request
                    for request in [request for request in pending if request["path"] == p]:
                        log.lost_requests.append((cycle, p, request["stamped"]))
                        pending.remove(request)
            elif kind == "stall":
                drop_at_once(p, cycle, "stall", item[2])
            elif kind == "unsure stall" and p in aligned:
                raise ModelError(f"aligned path {p} idles within {MARGIN} cycles of its stall limit at {cycle}")
            elif kind == "disable":
                drop_at_once(p, cycle, "disable", item[2])
            elif kind == "deliver":
                held[p] = item[2]
            elif kind == "write" and p in aligned:
                unread = item[2] - read[p] // 4
                if unread >= OVERRUN_WORDS:
                    log.overruns.append((cycle, p))
                    near_overrun.pop(p, None)
                    drop_at_once(p, cycle, "overrun")
                elif unread >= OVERRUN_WORDS - 8:
                    near_overrun.setdefault(p, cycle)
                elif p in near_overrun and unread < OVERRUN_WORDS - 16:
                    raise ModelError(f"path {p} came within 8 words of an overrun at cycle {near_overrun[p]}")

        # pair requests of the cycle before take their offsets
        if state["streaming"] and registered:
            take_offsets(cycle, registered)

        # stamps: start and pair requests
        stamps = sorted((item[1], item[2]) for item in events.get(cycle, ()) if item[0] == "stamp")
        prior = list(last_stamp)
        for p, stamp in stamps:
            last_stamp[p] = (cycle, stamp)
        if stamps and not state["streaming"]:
            starters = [(p, stamp) for p, stamp in stamps if enabled(p, cycle)]
            if starters and state["stopped"] == cycle:
                raise ModelError(f"locked stamp at cycle {cycle}, in which the stream stops")
            if starters:
                state["streaming"] = True
                state["position"] = 0
                state["frame_from"] = None
                aligned.clear()
                pending.clear()
                for p, stamp in starters:
                    aligned.add(p)
                    read[p] = stamp
                    note_read(cycle, p)
                log.starts.append((cycle, *starters[0]))
                for q, stamp_q in starters[1:]:
                    log.joins.append((cycle, q, stamp_q))
                lost_since[:] = [False, False, False]
                note_aligned(cycle)
                state["steps_at"] = cycle + 1
        elif stamps and registered:
            request_pairings(cycle, {p for p, _ in stamps}, prior, registered)

        # steps 1 to 3 of a combined frame start, then the pair loads of this cycle
        if state["streaming"] and state["steps_at"] == cycle:
            begin_frame(cycle)
        if state["streaming"]:
            take_loads(cycle, registered)

        while credit_returns and credit_returns[0] <= cycle:
            heapq.heappop(credit_returns)

        # issue. The frame-start decision is registered, so the first beat of a frame issues at the
        # earliest in the cycle after a step 3 found every weight in.
        issue = False
        if state["streaming"] and len(credit_returns) < CREDITS:
            data_ready = all(word_written(p, (read[p] + 3) // 4, cycle) for p in aligned)
            blocked = any(cycle in paths[p].write_cycles for p in aligned)
            if data_ready and blocked:
                log.write_stalls += 1
                for p in aligned:
                    log.write_holds[p] += cycle in paths[p].write_cycles
            issue = data_ready and not blocked
            if issue and state["position"] == 0:
                if any(held[p] is None or held[p].stamp < read[p] for p in aligned):
                    state["waiting"] = True
                if state["decided"] is None or state["decided"] >= cycle:
                    issue = False
            if issue:
                issue_beat(cycle)
        if (not issue and state["streaming"] and state["position"] == 0 and state["frame_from"] is not None
                and state["weighed"] != cycle):
            weigh(cycle)

        cycle += 1
        if not state["streaming"] and cycle > last_event and not credit_returns:
            break

    if near_overrun:
        raise ModelError(f"a path came within 8 words of an overrun at cycle {min(near_overrun.values())}")
    # a beat soon after a drop is only unsure if the dropped path could have joined it
    for cycle, p, reason, word in late_drops:
        later = [beat.issue for beat in log.beats if beat.issue >= cycle]
        if later and later[0] - cycle < MARGIN and word_written(p, word, later[0] + MARGIN):
            raise ModelError(f"{reason} drop of path {p} at {cycle} within {MARGIN} cycles of a beat")
    return log


def delivery(boundary):
    """Cycles from the boundary symbol's acceptance to the weight reaching the tracker."""
    return WEIGHT_LATENCY


def check_read(path, position, cycle, p):
    first_word = position // 4
    if first_word < 0:
        raise ModelError(f"path {p} reads before its first symbol at cycle {cycle}")
    if path.words_written(cycle) - first_word > BUFFER_WORDS:
        raise ModelError(f"path {p} reads an overwritten word at cycle {cycle}")


def beat_data(paths, aligned, read, weights, phases, registers, cycle):
    # enable flops feed the multiply stage (edge i+4), the shift feeds rounding (edge i+6)
    enables = registers.possible(CTRL, cycle + 2, cycle + 3)
    shifts = registers.possible(OUT_SHIFT, cycle + 5, cycle + 5)
    results = set()
    for bits in enables:
        for shift in shifts:
            lanes = {}
            for p in aligned:
                word = read[p] // 4
                pair = paths[p].words[word], paths[p].words[word + 1] if word + 1 < len(paths[p].words) else 0
                lanes[p] = [unpack_symbol(byte) for byte in beat_from_words(pair, read[p] % 4)]
            combined = []
            for lane in range(4):
                symbols = [lanes[p][lane] if p in aligned else None for p in range(3)]
                lane_weights = [weights[p] if bits >> p & 1 else 0 for p in range(3)]
                combined.append(combine_symbol(symbols, lane_weights, phases, shift))
            results.add(pack_beat(combined))
    if len(results) != 1:
        raise ModelError(f"beat issued at cycle {cycle} depends on a register write in flight")
    return results.pop()


# cases, segments and register accesses

@dataclass
class Case:
    marker_match: int
    registers: list
    paths: list
    events: list


@dataclass
class Segment:
    start: int
    end: int
    registers: RegisterTimeline
    paths: list = field(default_factory=list)
    logs: list = field(default_factory=list)


@dataclass
class Result:
    expect: list
    events: list
    segments: list


def acceptance(stimulus, blocked):
    cycles = []
    previous = -1
    for idle, _ in stimulus:
        cycle = previous + 1 + idle
        for start, end in blocked:
            if start <= cycle < end:
                cycle = end
        cycles.append(cycle)
        previous = cycle
    return cycles


def run(case, skip_unsure_reads=False):
    """Replays a case and returns the expected beats and the events with read values filled in.

    With skip_unsure_reads a read whose value could change around its cycle is left out
    instead of raising, so a generator can place reads freely.
    """
    events = sorted(case.events, key=lambda event: (event[1], event[0]))
    end_cycles = [cycle for kind, cycle, _ in events if kind == EV_END]
    if len(end_cycles) != 1:
        raise ModelError("a case needs exactly one end event")
    run_end = end_cycles[0]
    core_resets = [(cycle, arg) for kind, cycle, arg in events if kind == EV_CORE_RESET]
    reg_resets = [(cycle, arg) for kind, cycle, arg in events if kind == EV_REG_RESET]
    ready_low = [(cycle, arg) for kind, cycle, arg in events if kind == EV_DEC_STALL]
    blocked = [(cycle, cycle + length + READY_AFTER_RESET) for cycle, length in core_resets]
    defaults = reset_values(case.marker_match)

    # segments between core resets
    base = dict(defaults)
    for address, data in case.registers:
        if address in WRITE_MASK:
            base[address] = stored_value(address, data)
    starts = [0] + [end for _, end in blocked]
    ends = [start for start, _ in blocked] + [run_end]
    segments = [Segment(start, end, RegisterTimeline(base if number == 0 else defaults))
                for number, (start, end) in enumerate(zip(starts, ends))]

    def segment_of(cycle):
        return next((segment for segment in segments if cycle < segment.end), segments[-1])

    # register writes
    for kind, cycle, arg in events:
        if kind != EV_WRITE:
            continue
        address, data = arg >> 16 & 0xFF, arg & 0xFFFF
        in_reset = [(c, n) for c, n in core_resets if c <= cycle < c + n]
        if in_reset:
            c, n = in_reset[0]
            segment_of(c + n + READY_AFTER_RESET).registers.write(address, data, c + n, max(cycle, c + n) + WRITE_WINDOW)
            continue
        segment = segment_of(cycle)
        cut_core = any(cycle <= c <= cycle + ACCESS_SPAN for c, _ in core_resets)
        cut_reg = any(cycle - MARGIN <= c <= cycle + ACCESS_SPAN for c, _ in reg_resets)
        if address in WRITE_MASK and (cut_core or cut_reg):
            value = stored_value(address, data)
            if value != segment.registers.settled(address, cycle):
                raise ModelError(f"write at cycle {cycle} may be cut by a reset and would change 0x{address:02x}")
            if cut_core and value != defaults[address]:
                raise ModelError(f"write at cycle {cycle} may be cut by a core reset and is not the reset value")
        if address == STATUS and (cut_core or cut_reg):
            raise ModelError(f"status write at cycle {cycle} may be cut by a reset")
        segment.registers.write(address, data, cycle, cycle + WRITE_WINDOW)

    # front ends
    accepted_all = [acceptance(stimulus, blocked) for stimulus in case.paths]
    for segment in segments:
        for p in range(3):
            chosen = [k for k, cycle in enumerate(accepted_all[p]) if segment.start <= cycle < segment.end]
            symbols = [unpack_symbol(case.paths[p][k][1]) for k in chosen]
            accepted = [accepted_all[p][k] for k in chosen]
            front = front_end(symbols, accepted, segment.end, segment.registers, case.marker_match)
            segment.paths.append(PathData(symbols, accepted, front))

    # tracker
    expect = []
    for number, segment in enumerate(segments):
        low = [(c, n) for c, n in ready_low if c < segment.end and c + n > segment.start]
        log = tracker(segment.paths, segment.start, segment.end, segment.registers, low, number == 0)
        segment.logs = [log]
        if number > 0:
            expect.append(("mark", core_resets[number - 1][0]))
        for beat in log.beats:
            count = beat.issue - beat.earliest + ISSUE_TO_OUTPUT
            expect.append(("beat", beat.earliest if beat.sample else None, beat.frame_start, beat.data, count))
        if number == len(segments) - 1:
            if log.beats and log.beats[-1].leave > run_end - MARGIN:
                raise ModelError(f"last beat leaves at {log.beats[-1].leave}, too close to the end at {run_end}")

    filled = []
    for kind, cycle, arg in events:
        if kind == EV_READ:
            address = arg >> 16 & 0xFF
            try:
                arg = address << 16 | read_register(segments, core_resets, address, cycle)
            except ModelError:
                if not skip_unsure_reads:
                    raise
                continue
        filled.append((kind, cycle, arg))
    return Result(expect, filled, segments)


# register reads

def read_register(segments, core_resets, address, cycle):
    def segment_of(c):
        return next((segment for segment in segments if c < segment.end), segments[-1])

    def after_reset(c, n):
        first = c + n + READY_AFTER_RESET
        return segment_of(first), first, c + n + ACCESS_SPAN + MARGIN

    in_reset = [(c, n) for c, n in core_resets if c <= cycle < c + n]
    if in_reset:
        windows = [after_reset(*in_reset[0])]
    else:
        windows = [(segment_of(cycle), cycle - MARGIN, cycle + ACCESS_SPAN)]
        windows += [after_reset(c, n) for c, n in core_resets if cycle < c <= cycle + ACCESS_SPAN]
    values = set()
    for segment, first, last in windows:
        if address == STATUS or address in DELAY or address in WEIGHT:
            for path in segment.paths:
                for low, high in path.front.stalls:
                    if low < high and first <= high + MARGIN and last >= low - MARGIN:
                        raise ModelError(f"read of 0x{address:02x} at cycle {cycle} near a stall that may "
                                         f"come anywhere from {low} to {high}")
        for log in segment.logs:
            for c in range(max(first, segment.start), min(last, segment.end - 1) + 1):
                values.add(register_value(segment, log, address, c))
    if len(values) != 1 or -1 in values:
        raise ModelError(f"read of 0x{address:02x} at cycle {cycle} has no single value")
    return values.pop()


def last_before(changes, cycle, default):
    value = default
    for when, new in changes:
        if when <= cycle:
            value = new
        else:
            break
    return value


def register_value(segment, log, address, cycle):
    registers = segment.registers
    if address == ID:
        return ID_VALUE
    if address in WRITE_MASK:
        values = registers.possible(address, cycle, cycle)
        return values.pop() if len(values) == 1 else -1
    aligned = last_before(log.aligned_changes, cycle, frozenset())
    if address == STATUS:
        value = 0
        for p, path in enumerate(segment.paths):
            level = last_before([(when, level) for when, level, _ in path.front.lock_changes], cycle, False)
            sticky = lost_sticky(registers, path.front, p, cycle)
            if sticky < 0:
                return -1
            value |= level << p | (p in aligned) << (3 + p) | sticky << (6 + p)
        return value
    if address in WEIGHT:
        p = WEIGHT.index(address)
        in_use = last_before([(when, weights[p]) for when, weights, _, _ in log.loads], cycle, 0)
        measured = last_before([(b.cycle + delivery(b), b.weight)
                                for b in segment.paths[p].front.boundaries], cycle, 0)
        return in_use | measured << 8
    if address in DELAY:
        p = DELAY.index(address)
        if p not in aligned:
            return 0
        written = 4 * segment.paths[p].words_written(cycle)
        return (written - last_before(log.read_changes[p], cycle, 0)) % DELAY_SPACE
    if address == PHASE:
        value = 0
        for p, path in enumerate(segment.paths):
            value |= last_before(path.front.hits, cycle, 0) << (2 * p)
        return value
    return 0


def lost_sticky(registers, front, p, cycle):
    losses = [when for when, level, _ in front.lock_changes if not level and when <= cycle]
    clears = [(start, end) for start, end, data in registers.status_clears if data >> (6 + p) & 1]
    value = 0
    for when in losses:
        for start, end in clears:
            if start - MARGIN <= when <= end + MARGIN:
                return -1
    for start, end in clears:
        if start <= cycle < end and losses and losses[-1] < start:
            return -1
    if losses:
        cleared_after = [end for start, end in clears if losses[-1] < start and end <= cycle]
        value = 0 if cleared_after else 1
    return value
