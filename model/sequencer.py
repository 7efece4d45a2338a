"""Event-level model of fire detection, firing codes, acceptance and drop counters.

Times are in ns from the end of rst_n. A time that the interface gives only
as a window is carried as a (lo, hi) interval. When an outcome depends on
where in a window an event falls, or the interface gives no outcome, the
event is reported as ambiguous and every later event as undecided.
"""

from dataclasses import dataclass
from itertools import product

from pcp_model import frame_words, stored_gate_delay

EDGE_NS = 20.0
FRAME_NS = 40.0
SAMPLE_NS = 320.0
WORD_NS = 2000.0 / 115.0
FIRE_PATH_NS = 10.0
RELEASE_EDGES = 3
JUDGE_NS = 300.0
LAST_WRITE_NS = 1000.0
ESTIMATE_NS = 1000.0
FIRST_WORD_NS = 200.0
MARGIN_ACCEPT_NS = 13600.0
MARGIN_DROP_NS = 13400.0
COUNTER_MAX = 0xFFFF


@dataclass
class Decision:
    index: int
    kind: str
    time_ns: float
    result: str
    code: str = None
    states: str = None
    fire_drops: int = None
    pair_drops: int = None
    reason: str = ""


@dataclass
class Frame:
    a_index: int
    b_index: int
    first_word_ns: tuple
    last_word_ns: tuple
    words: int
    cut: bool = False
    stream_ns: tuple = None


@dataclass
class Pair:
    a_index: int
    gate_delay: int
    elements: int
    a_start: tuple
    a_end: tuple
    b_index: int = None
    b_start: tuple = None
    b_end: tuple = None
    estimate_end: tuple = None


@dataclass
class Outcome:
    decisions: list
    frames: list
    fire_drops: int
    pair_drops: int
    frames_sent: int
    ambiguous: bool


# fire detection

def edge_index_after(frame_phase_ns, t):
    i = int((t - frame_phase_ns) // EDGE_NS)
    while frame_phase_ns + EDGE_NS * i <= t:
        i += 1
    return i


def first_edge_from(frame_phase_ns, t):
    return frame_phase_ns + EDGE_NS * -(-(t - frame_phase_ns) // EDGE_NS)


def release_end(off, frame_phase_ns):
    """The edge from which arming samples count at the latest after a reset ends at off."""
    return frame_phase_ns + EDGE_NS * (edge_index_after(frame_phase_ns, off) + RELEASE_EDGES - 1)


def seen_edges(rise, fall, frame_phase_ns):
    """(first high edge, first low edge) of a pulse for every delay of the fire path.

    The path delays both transitions by the same d, 0 to FIRE_PATH_NS. A
    transition reaching the flip-flop exactly on an edge may be seen there or
    one edge later.
    """
    edges = [first_edge_from(frame_phase_ns, c) for c in (rise, fall)]
    lead = [edge - c for edge, c in zip(edges, (rise, fall))]
    options = set()
    for late in product((0, 1), repeat=2):
        low = max([0.0] + [a for a, l in zip(lead, late) if l])
        high = min([FIRE_PATH_NS] + [a for a, l in zip(lead, late) if not l])
        if low <= high:
            options.add(tuple(edge + EDGE_NS * l for edge, l in zip(edges, late)))
    return sorted(options)


def step(armed, run, value, t):
    """One adc_clk sample. Returns (armed, run, S1 of a strobe taken here or None)."""
    if value == "R":
        return False, 0, None
    if armed:
        if value == 0:
            return True, 0, None
        if run + 1 == 6:
            return False, 0, t - 5 * EDGE_NS
        return True, run + 1, None
    if value == 1:
        return False, 0, None
    if run + 1 == 6:
        return True, 0, None
    return False, run + 1, None


def detect_strobes(pulses, resets, frame_phase_ns):
    """pulses: sorted (rise_ns, width_ns). resets: (on_ns, off_ns) of the capture unit.

    Returns for each pulse None when it may or may not be taken, () when it
    is not taken, or the possible S1 times when it is.
    """
    for (rise, width), (next_rise, _) in zip(pulses, pulses[1:] + [(float("inf"), 0)]):
        if width <= 0 or rise + width + FIRE_PATH_NS >= next_rise:
            raise ValueError("fire pulses must be positive and more than 10 ns apart")
    resets = [(-EDGE_NS, 0.0)] + list(resets)
    releases = [(off, release_end(off, frame_phase_ns)) for _, off in resets]
    options = [seen_edges(rise, rise + width, frame_phase_ns) for rise, width in pulses]
    changes = sorted([t for rise, width in pulses for t in (rise, rise + width + FIRE_PATH_NS)]
                     + [t for on, off in resets for t in (on, off)] + [end for _, end in releases])

    def sample(t, seen):
        if any(on <= t <= off for on, off in resets):
            return {"R"}
        values = {"R"} if any(off < t < end for off, end in releases) else set()
        return values | {int(seen is not None and seen[0] <= t < seen[1])}

    def owner(t):
        for p, (rise, width) in enumerate(pulses):
            if rise <= t <= rise + width + FIRE_PATH_NS:
                return p
        return None

    # each branch carries the edges at which its pulse is seen
    outcomes = [set() for _ in pulses]
    branches = {(False, 0, None, None)}
    region = None
    i = edge_index_after(frame_phase_ns, 0.0)
    end = changes[-1] + 20 * EDGE_NS
    while frame_phase_ns + EDGE_NS * i <= end:
        t = frame_phase_ns + EDGE_NS * i
        current = owner(t)
        if current != region:
            if region is not None:
                for _, _, s1, _ in branches:
                    outcomes[region].add(s1)
            seens = [None] if current is None else options[current]
            branches = {(armed, run, None, seen) for armed, run, _, _ in branches for seen in seens}
        region = current

        stepped = set()
        for armed, run, s1, seen in branches:
            for value in sample(t, seen):
                new_armed, new_run, taken = step(armed, run, value, t)
                stepped.add((new_armed, new_run, taken if taken is not None else s1, seen))
        branches = stepped

        # a quiet stretch outside every pulse settles within six samples
        later = [c for c in changes if c > t]
        values = sample(t, None)
        if current is None and len(values) == 1 and later:
            quiet = int((later[0] - t) // EDGE_NS) - 1
            if quiet > 8:
                value = next(iter(values))
                for _ in range(8):
                    branches = {step(armed, run, value, t)[:2] + (None, None) for armed, run, _, _ in branches}
                i += quiet
                continue
        i += 1
    if region is not None:
        for _, _, s1, _ in branches:
            outcomes[region].add(s1)

    results = []
    for seen in outcomes:
        if not seen or seen == {None}:
            results.append(())
        elif None in seen:
            results.append(None)
        else:
            results.append(tuple(sorted(seen)))
    return results


def marked_frame(s1, frame_phase_ns):
    s10 = s1 + 9 * EDGE_NS
    k = -(-(s10 - frame_phase_ns) // FRAME_NS)
    return frame_phase_ns + FRAME_NS * k


def judging_window(s1_options, frame_phase_ns):
    """Marked frames of the possible S1 times, and the span in which the strobe is judged."""
    marks = sorted({marked_frame(s1, frame_phase_ns) for s1 in s1_options})
    return marks, (marks[0] + FRAME_NS, marks[-1] + FRAME_NS + JUDGE_NS)


# sequencer

def table(code, state, allowed):
    """(accepted, next state, FIRE_DROPS step, PAIR_DROPS step)."""
    if code == "A":
        if state == "IDLE" and allowed:
            return True, "A_RUN", 0, 0
        return False, "unchanged", 1, 1
    if state == "A_RUN":
        return False, "IDLE", 1, 1
    if state == "WAIT_B":
        return (True, "B_RUN", 0, 0) if allowed else (False, "IDLE", 1, 1)
    return False, "unchanged", 1, 0


class Sequencer:
    """Events are tuples:

    ("fire", rise_ns, width_ns), ("restart", t), ("clear_counts", t),
    ("write", t, {"gate_delay": v, "elem_en": v, "mbist_en": v}),
    ("cap_reset", on_ns, off_ns), ("core_reset", on_ns, off_ns), ("status", t).

    Commands carry the time at which they take effect, and one that falls in
    a strobe's judging window makes the strobe ambiguous. A status event
    records the states that STATUS may show at t. stream_starts can give the
    observed first-word time of each frame in order, which narrows the end of
    ESTIMATE and the window of the 13.5 us rule.
    """

    def __init__(self, frame_phase_ns=0.0, gate_delay=35, elem_en=0xFF, stream_starts=None):
        self.frame_phase = frame_phase_ns
        self.registers = {"gate_delay": stored_gate_delay(gate_delay), "elem_en": elem_en & 0xFF, "mbist_en": 0}
        self.stream_starts = list(stream_starts or [])

    def run(self, events):
        self.fire_drops = 0
        self.pair_drops = 0
        self.counts_cleared = float("-inf")
        self.next_code = "A"
        self.pair = None
        self.frames = []
        self.decisions = [None] * len(events)
        self.stopped = False

        fires = sorted((e[1], e[2], n) for n, e in enumerate(events) if e[0] == "fire")
        resets = [(e[1], e[2]) for e in events if e[0] in ("cap_reset", "core_reset")]
        detected = detect_strobes([(rise, width) for rise, width, _ in fires], resets, self.frame_phase)

        timeline = []
        for (rise, width, n), s1_options in zip(fires, detected):
            start = judging_window(s1_options, self.frame_phase)[1][0] if s1_options else rise
            timeline.append((start, n, s1_options))
        self.commands = []
        for n, event in enumerate(events):
            if event[0] != "fire":
                timeline.append((event[1], n, None))
            if event[0] not in ("fire", "status"):
                self.commands.append((event[1], n))
        timeline.sort(key=lambda item: (item[0], item[1]))

        for _, n, s1_options in timeline:
            event = events[n]
            if self.stopped:
                self.decisions[n] = Decision(n, event[0], event[1], "undecided")
            elif event[0] == "fire":
                self.fire(n, event, s1_options)
            else:
                getattr(self, event[0])(n, event)

        sent = sum(1 for f in self.frames if not f.cut and f.last_word_ns[0] > self.counts_cleared)
        return Outcome(self.decisions, self.frames, self.fire_drops, self.pair_drops, sent & 0xFFFF, self.stopped)

    # bookkeeping

    def record(self, n, event, result, states, code=None):
        self.decisions[n] = Decision(n, event[0], event[1], result, code, "/".join(sorted(states)),
                                     self.fire_drops, self.pair_drops)

    def ambiguous(self, n, event, reason, code=None):
        self.decisions[n] = Decision(n, event[0], event[1], "ambiguous", code, reason=reason)
        self.stopped = True

    def count(self, fire=0, pair=0):
        self.fire_drops = min(COUNTER_MAX, self.fire_drops + fire)
        self.pair_drops = min(COUNTER_MAX, self.pair_drops + pair)

    def phases(self):
        """(state, earliest start, latest end) of each state of the pair in progress.

        A_RUN and B_RUN begin when their strobe is judged, anywhere in its window.
        """
        pair = self.pair
        if pair is None:
            return [("IDLE", float("-inf"), float("inf"))]
        spans = [("IDLE", float("-inf"), pair.a_start[1]), ("A_RUN", pair.a_start[0], pair.a_end[1])]
        if pair.b_index is None:
            return spans + [("WAIT_B", pair.a_end[0], float("inf"))]
        return spans + [
            ("WAIT_B", pair.a_end[0], pair.b_start[1]),
            ("B_RUN", pair.b_start[0], pair.b_end[1]),
            ("ESTIMATE", pair.b_end[0], pair.estimate_end[1]),
            ("IDLE", pair.estimate_end[0], float("inf")),
        ]

    def states_in(self, lo, hi):
        pair = self.pair
        if pair is not None and pair.estimate_end is not None and pair.estimate_end[1] < lo:
            self.pair = None
        return {state for state, start, end in self.phases() if start <= hi and end >= lo}

    def abandon_pair(self):
        if self.pair is not None and self.pair.b_index is not None:
            self.frames.pop()
        self.pair = None

    # fire

    def fire(self, n, event, s1_options):
        if s1_options is None:
            self.ambiguous(n, event, "the pulse may or may not be taken as a strobe")
            return
        if s1_options == ():
            self.decisions[n] = Decision(n, "fire", event[1], "not taken",
                                         fire_drops=self.fire_drops, pair_drops=self.pair_drops)
            return

        code = self.next_code
        marks, window = judging_window(s1_options, self.frame_phase)
        near = [m for t, m in self.commands if window[0] <= t <= window[1]]
        if near:
            self.ambiguous(n, event, f"event {near[0]} falls within the strobe's judging window", code)
            return

        registers = dict(self.registers)
        states = self.states_in(*window)
        outcomes = set()
        for state in states:
            for allowed in self.acceptance(code, state, registers, window, marks):
                outcomes.add(table(code, state, allowed))
        if len(outcomes) != 1:
            self.ambiguous(n, event, f"the outcome depends on timing within a window: {sorted(outcomes)}", code)
            return

        accepted, next_state, fire_step, pair_step = outcomes.pop()
        self.next_code = "B" if code == "A" else "A"
        self.count(fire_step, pair_step)
        if accepted and code == "A":
            gate_delay = registers["gate_delay"]
            last_write = SAMPLE_NS * (gate_delay + 256)
            self.pair = Pair(n, gate_delay, bin(registers["elem_en"]).count("1"), window,
                             (marks[0] + last_write, marks[-1] + last_write + LAST_WRITE_NS))
        elif accepted:
            self.open_stream(n, window, marks)
        elif next_state == "IDLE":
            self.pair = None
        self.record(n, event, "accepted" if accepted else "dropped", states, code)

    def open_stream(self, n, window, marks):
        pair = self.pair
        last_write = SAMPLE_NS * (pair.gate_delay + 256)
        pair.b_index = n
        pair.b_start = window
        pair.b_end = (marks[0] + last_write, marks[-1] + last_write + LAST_WRITE_NS)
        estimate_end = (pair.b_end[0], pair.b_end[1] + ESTIMATE_NS)
        first = (estimate_end[0], estimate_end[1] + FIRST_WORD_NS)
        if len(self.frames) < len(self.stream_starts):
            observed = self.stream_starts[len(self.frames)]
            estimate_end = (max(pair.b_end[0], observed - FIRST_WORD_NS), observed)
            first = (observed, observed)
        pair.estimate_end = estimate_end
        words = frame_words(pair.elements)
        last = (first[0] + (words - 1) * WORD_NS, first[1] + (words - 1) * WORD_NS)
        self.frames.append(Frame(pair.a_index, n, first, last, words, stream_ns=estimate_end))

    def acceptance(self, code, state, registers, window, marks):
        """Possible truth values of every condition other than the state."""
        if registers["mbist_en"] or (code == "A" and registers["elem_en"] == 0):
            return {False}
        gate_delay = registers["gate_delay"]
        if code == "B" and state == "WAIT_B":
            gate_delay = self.pair.gate_delay
        first_write = (marks[0] + SAMPLE_NS * gate_delay, marks[-1] + SAMPLE_NS * gate_delay)
        allowed = set()
        streams = [f for f in self.frames
                   if not f.cut and f.b_index is not None and f.stream_ns[0] <= window[1] and f.last_word_ns[1] >= window[0]]
        surely_streaming = any(f.stream_ns[1] <= window[0] and f.last_word_ns[0] >= window[1] for f in streams)
        # IDLE after a pair's ESTIMATE means that its frame already counts as streaming
        if state == "IDLE" and self.pair is not None and self.pair.b_index is not None:
            surely_streaming = True
        if not surely_streaming:
            allowed.add(True)
        for stream in streams:
            margin = (first_write[0] - stream.first_word_ns[1], first_write[1] - stream.first_word_ns[0])
            if margin[0] >= MARGIN_ACCEPT_NS:
                allowed.add(True)
            elif margin[1] < MARGIN_DROP_NS:
                allowed.add(False)
            else:
                allowed |= {True, False}
        return allowed

    # commands

    def restart(self, n, event):
        # in ESTIMATE only the code count restarts, and the pair keeps its frame
        states = self.states_in(event[1], event[1])
        abandon = states & {"A_RUN", "WAIT_B", "B_RUN"}
        if abandon and states & {"ESTIMATE", "IDLE"}:
            self.ambiguous(n, event, "CMD.RESTART may fall before or after the end of the pair's B gate")
            return
        if abandon:
            self.abandon_pair()
            self.count(pair=1)
        self.next_code = "A"
        self.record(n, event, "applied", states)

    def cap_reset(self, n, event):
        states = self.states_in(event[1], event[1])
        abandon = states & {"A_RUN", "WAIT_B", "B_RUN", "ESTIMATE"}
        if abandon and "IDLE" in states:
            self.ambiguous(n, event, "CTRL.CAP_RST may fall before or after the start of the stream")
            return
        if abandon:
            self.abandon_pair()
            self.count(pair=1)
        self.record(n, event, "applied", states)

    def core_reset(self, n, event):
        t = event[1]
        states = self.states_in(t, t)
        abandon = states & {"A_RUN", "WAIT_B", "B_RUN", "ESTIMATE"}
        if abandon and "IDLE" in states:
            self.ambiguous(n, event, "CTRL.CORE_RST may fall before or after the start of the stream")
            return
        if abandon:
            self.abandon_pair()
            self.count(pair=1)
        for frame in self.frames:
            if frame.cut or frame.last_word_ns[1] < t:
                continue
            if frame.stream_ns[1] < t <= frame.last_word_ns[0]:
                frame.cut = True
            else:
                self.ambiguous(n, event, "CTRL.CORE_RST may fall before or after the end of the stream")
                return
        self.next_code = "A"
        self.record(n, event, "applied", states)

    def write(self, n, event):
        fields = event[2]
        if "gate_delay" in fields:
            self.registers["gate_delay"] = stored_gate_delay(fields["gate_delay"])
        if "elem_en" in fields:
            self.registers["elem_en"] = fields["elem_en"] & 0xFF
        if "mbist_en" in fields:
            self.registers["mbist_en"] = fields["mbist_en"] & 1
        self.record(n, event, "applied", self.states_in(event[1], event[1]))

    def status(self, n, event):
        self.record(n, event, "read", self.states_in(event[1], event[1]))

    def clear_counts(self, n, event):
        t = event[1]
        if any(not f.cut and f.last_word_ns[0] <= t <= f.last_word_ns[1] for f in self.frames):
            self.ambiguous(n, event, "CMD.CLEAR_COUNTS may fall before or after the end of a frame")
            return
        self.fire_drops = 0
        self.pair_drops = 0
        self.counts_cleared = t
        self.record(n, event, "applied", self.states_in(t, t))
