import sys

from harness import report, run_tests

import sequencer as seq


def fire(t, width=200.0):
    return ("fire", t, width)


def run(events, **options):
    return seq.Sequencer(**options).run(events)


def results(outcome):
    return [(d.result, d.code) for d in outcome.decisions]


# fire detection

def test_pulse_widths():
    # edges every 20 ns from 0; a pulse rising 5 ns after an edge
    pulses = [(1005, 110), (2005, 120), (3005, 90), (4019, 110), (5019, 300)]
    assert seq.detect_strobes(pulses, [], 0.0) == [None, (2020.0,), (), None, (5020.0, 5040.0)]


def test_pulse_widths_at_every_phase():
    for step in range(40):
        rise = 1000 + 0.5 * step
        assert seq.detect_strobes([(rise, 130)], [], 0.0)[0], rise
        assert seq.detect_strobes([(rise, 99.5)], [], 0.0) == [()], rise
    # both edges land on sampling edges, so a 120 ns pulse can lose a sample
    assert seq.detect_strobes([(998, 120)], [], 0.0) == [None]


def test_transition_within_the_fire_path_window():
    assert seq.detect_strobes([(990, 200)], [], 0.0) == [(1000.0, 1020.0)]
    assert seq.detect_strobes([(1000, 200)], [], 0.0) == [(1000.0, 1020.0)]
    assert seq.detect_strobes([(989.5, 200)], [], 0.0) == [(1000.0,)]
    assert seq.detect_strobes([(1000.5, 200)], [], 0.0) == [(1020.0,)]
    assert seq.detect_strobes([(1001, 100)], [], 0.0) == [()]


def test_both_transitions_delayed_alike():
    # a rise seen late brings a fall seen late, so six high samples remain
    assert seq.detect_strobes([(995, 125)], [], 0.0) == [(1000.0, 1020.0)]
    assert seq.detect_strobes([(998.5, 130)], [], 0.0) == [(1000.0, 1020.0)]


def test_marked_frame():
    assert seq.marked_frame(1020.0, 0.0) == 1200.0
    assert seq.marked_frame(1040.0, 0.0) == 1240.0
    assert seq.marked_frame(1040.0, 20.0) == 1220.0


def test_rearm_after_six_low_samples():
    # lows at 1220 to 1320 are six samples, 1220 to 1300 only five
    assert seq.detect_strobes([(1005, 200), (1325, 200)], [], 0.0) == [(1020.0,), (1340.0,)]
    assert seq.detect_strobes([(1005, 200), (1305, 200)], [], 0.0) == [(1020.0,), ()]


def test_fire_across_reset_release():
    pulses = [(5500, 2000), (7705, 200), (20005, 200), (25080, 300)]
    resets = [(5000, 6000), (20000, 25000)]
    assert seq.detect_strobes(pulses, resets, 0.0) == [(), (7720.0,), (), ()]


def test_arming_after_release():
    # low samples count from 2020, 2040 or 2060 at the latest after a release at 2000
    resets = [(1000, 2000)]
    assert seq.detect_strobes([(2105, 200)], resets, 0.0) == [()]
    assert seq.detect_strobes([(2125, 200)], resets, 0.0) == [None]
    assert seq.detect_strobes([(2145, 200)], resets, 0.0) == [None]
    assert seq.detect_strobes([(2165, 200)], resets, 0.0) == [(2180.0,)]
    # with edges at 10, 30, 50 ns past each 20 ns step, the third edge after 2000 is 2050
    assert seq.detect_strobes([(2155, 200)], resets, 10.0) == [(2170.0,)]
    assert seq.detect_strobes([(2135, 200)], resets, 10.0) == [None]


def test_core_reset_rearms_fire():
    for kind in ("core_reset", "cap_reset"):
        outcome = run([(kind, 5000, 6000), fire(5500, 2000), fire(7705)])
        assert results(outcome) == [("applied", None), ("not taken", None), ("accepted", "A")], kind


def test_fire_right_after_power_up():
    assert seq.detect_strobes([(40, 300), (1005, 200)], [], 0.0) == [(), (1020.0,)]


# acceptance table

def test_table_rows():
    assert seq.table("A", "IDLE", True) == (True, "A_RUN", 0, 0)
    for state in ("IDLE", "A_RUN", "WAIT_B", "B_RUN", "ESTIMATE"):
        assert seq.table("A", state, False) == (False, "unchanged", 1, 1), state
    for state in ("A_RUN", "WAIT_B", "B_RUN", "ESTIMATE"):
        assert seq.table("A", state, True) == (False, "unchanged", 1, 1), state
    assert seq.table("B", "WAIT_B", True) == (True, "B_RUN", 0, 0)
    assert seq.table("B", "WAIT_B", False) == (False, "IDLE", 1, 1)
    for allowed in (True, False):
        assert seq.table("B", "A_RUN", allowed) == (False, "IDLE", 1, 1)
        for state in ("IDLE", "B_RUN", "ESTIMATE"):
            assert seq.table("B", state, allowed) == (False, "unchanged", 1, 0), state


def test_clean_pair():
    outcome = run([fire(10005), fire(200005)])
    assert results(outcome) == [("accepted", "A"), ("accepted", "B")]
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (0, 0, 1)
    frame = outcome.frames[0]
    # B marked at 200,200 ns, last write 291 x 320 ns later within 1 us, estimate under 1 us,
    # first word within 0.2 us
    assert frame.first_word_ns == (293320.0, 295520.0)
    assert frame.stream_ns == (293320.0, 295320.0)
    assert frame.words == 5462


def test_b_in_a_run():
    outcome = run([fire(10005), fire(50005), fire(150005), fire(350005)])
    assert results(outcome) == [("accepted", "A"), ("dropped", "B"), ("accepted", "A"), ("accepted", "B")]
    assert outcome.decisions[1].states == "A_RUN"
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (1, 1, 1)


def test_doubled_pulse():
    outcome = run([fire(10005), fire(10505)])
    assert results(outcome) == [("accepted", "A"), ("dropped", "B")]
    assert (outcome.fire_drops, outcome.pair_drops) == (1, 1)


def test_b_dropped_in_wait_b_and_b_in_idle():
    events = [fire(10005), ("write", 150000, {"mbist_en": 1}), fire(200005),
              ("write", 250000, {"mbist_en": 0, "elem_en": 0}), fire(300005), fire(400005)]
    outcome = run(events)
    assert results(outcome) == [("accepted", "A"), ("applied", None), ("dropped", "B"), ("applied", None),
                                ("dropped", "A"), ("dropped", "B")]
    assert outcome.decisions[2].states == "WAIT_B"
    assert [(outcome.decisions[i].fire_drops, outcome.decisions[i].pair_drops) for i in (2, 4, 5)] == [
        (1, 1), (2, 2), (3, 2)]


def test_strobes_in_b_run_and_estimate():
    events = [fire(10005), fire(200005), fire(220005), fire(260005),
              fire(293005), fire(500005), fire(700005)]
    outcome = run(events, stream_starts=[294000.0])
    decisions = outcome.decisions
    assert results(outcome) == [("accepted", "A"), ("accepted", "B"), ("dropped", "A"), ("dropped", "B"),
                                ("dropped", "A"), ("dropped", "B"), ("accepted", "A")]
    assert [decisions[i].states for i in (2, 3, 4, 5)] == ["B_RUN", "B_RUN", "B_RUN/ESTIMATE", "IDLE"]
    assert [(decisions[i].fire_drops, decisions[i].pair_drops) for i in (2, 3, 4, 5)] == [
        (1, 1), (2, 1), (3, 2), (4, 2)]
    assert outcome.frames_sent == 1

    events = [fire(10005), fire(200005), fire(293005), fire(500005), fire(700005)]
    outcome = run(events, stream_starts=[294000.0])
    assert outcome.decisions[2].states == "B_RUN/ESTIMATE"
    assert results(outcome) == [("accepted", "A"), ("accepted", "B"), ("dropped", "A"),
                                ("dropped", "B"), ("accepted", "A")]
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (2, 1, 1)


def test_stream_margin():
    # first word at 294,000 ns; GATE_DELAY 35 puts the first write 11,200 ns after the marked frame
    pair = [fire(10005), fire(200005)]
    cases = [(294505, ("dropped", "A")), (295805, ("dropped", "A")), (296005, ("ambiguous", "A")),
             (296205, ("accepted", "A")), (300005, ("accepted", "A"))]
    for t, expected in cases:
        outcome = run(pair + [fire(t)], stream_starts=[294000.0])
        assert results(outcome)[2] == expected, (t, results(outcome))
    outcome = run(pair + [fire(295805)], stream_starts=[294000.0])
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (1, 1, 1)
    # a longer gate delay moves the first write out of reach of the stream
    outcome = run(pair + [("write", 250000, {"gate_delay": 45}), fire(294505)], stream_starts=[294000.0])
    assert results(outcome)[3] == ("accepted", "A")


def test_stream_window_without_observation():
    # the first word falls in 293,320 to 295,520 ns, so a mark from 297,920 ns clears 13.6 us
    outcome = run([fire(10005), fire(200005), fire(297685)])
    assert outcome.decisions[2].result == "ambiguous"
    outcome = run([fire(10005), fire(200005), fire(297725)])
    assert results(outcome)[2] == ("accepted", "A")


def test_stream_counts_from_end_of_estimate():
    # first word at 295,000 ns, so ESTIMATE ends between 294,800 and 295,000 ns;
    # a strobe marked at 294,680 ns is judged in ESTIMATE or in IDLE with a frame streaming
    outcome = run([fire(10005), fire(200005), fire(294485)], stream_starts=[295000.0])
    assert outcome.decisions[2].states == "ESTIMATE/IDLE"
    assert results(outcome)[2] == ("dropped", "A")
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (1, 1, 1)


def test_runs_start_at_acceptance():
    # A marked at 10,200 ns and judged from 10,240 to 10,540 ns; B likewise at 200,200 ns
    times = [10220, 10400, 10600, 200220, 200400, 200600]
    outcome = run([fire(10005), fire(200005)] + [("status", t) for t in times])
    assert [d.states for d in outcome.decisions[2:]] == [
        "IDLE", "A_RUN/IDLE", "A_RUN", "WAIT_B", "B_RUN/WAIT_B", "B_RUN"]
    # a restart between the marked frame and the judging acts on IDLE
    outcome = run([fire(10005), ("restart", 10220), fire(200005)])
    assert results(outcome) == [("accepted", "A"), ("applied", None), ("accepted", "B")]
    assert (outcome.pair_drops, outcome.frames_sent) == (0, 1)


def test_end_of_a_gate_is_a_window():
    # line A ends between 103,320 and 104,320 ns, and B is judged 40 to 340 ns after its mark
    assert results(run([fire(10005), fire(102705)]))[1] == ("dropped", "B")
    assert run([fire(10005), fire(102805)]).decisions[1].result == "ambiguous"
    assert run([fire(10005), fire(104005)]).decisions[1].result == "ambiguous"
    assert results(run([fire(10005), fire(104105)]))[1] == ("accepted", "B")


def test_five_khz_at_longest_gate():
    assert seq.Sequencer(gate_delay=400).registers["gate_delay"] == 356
    for start, frame_phase in ((10005, 0.0), (10019, 0.0), (10005, 20.0), (10019, 20.0)):
        events = [fire(start + 200000 * i) for i in range(6)]
        outcome = run(events, gate_delay=356, frame_phase_ns=frame_phase)
        assert results(outcome) == [("accepted", "A"), ("accepted", "B")] * 3, (start, frame_phase)
        assert outcome.frames_sent == 3
        assert outcome.decisions[2].states == "IDLE"


def test_restart():
    events = [fire(10005), ("restart", 150000), fire(200005), fire(400005)]
    outcome = run(events)
    assert results(outcome) == [("accepted", "A"), ("applied", None), ("accepted", "A"), ("accepted", "B")]
    assert (outcome.fire_drops, outcome.pair_drops) == (0, 1)
    # a restart in IDLE only makes the next strobe code A
    events = [("write", 1000, {"elem_en": 0}), fire(10005), ("write", 20000, {"elem_en": 3}),
              ("restart", 30000), fire(40005), fire(240005)]
    outcome = run(events)
    assert [r for r, _ in results(outcome)] == ["applied", "dropped", "applied", "applied", "accepted", "accepted"]
    assert outcome.frames[0].words == 1366
    assert (outcome.fire_drops, outcome.pair_drops) == (1, 1)


def test_restart_in_estimate():
    # only the count restarts, so the strobe at 400 us is code A and the pair keeps its frame
    events = [fire(10005), fire(200005), fire(260005), ("restart", 294500), fire(400005), fire(600005)]
    outcome = run(events, stream_starts=[295000.0])
    assert results(outcome) == [("accepted", "A"), ("accepted", "B"), ("dropped", "A"), ("applied", None),
                                ("accepted", "A"), ("accepted", "B")]
    assert outcome.decisions[3].states == "ESTIMATE"
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (1, 1, 2)
    outcome = run(events[:4], stream_starts=[294500.0])
    assert outcome.decisions[3].states == "ESTIMATE/IDLE"
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (1, 1, 1)


def test_restart_across_end_of_b_gate_is_ambiguous():
    outcome = run([fire(10005), fire(200005), ("restart", 293500)], stream_starts=[294000.0])
    assert outcome.decisions[2].result == "ambiguous"


def test_capture_reset_abandons_pair():
    events = [fire(10005), ("cap_reset", 50000, 51000), fire(100005), fire(300005), fire(500005)]
    outcome = run(events)
    assert results(outcome) == [("accepted", "A"), ("applied", None), ("dropped", "B"),
                                ("accepted", "A"), ("accepted", "B")]
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (1, 1, 1)


def test_capture_reset_in_b_run_and_estimate():
    pair = [fire(10005), fire(200005)]
    later = [fire(400005), fire(600005)]
    outcome = run(pair + [("cap_reset", 250000, 251000)] + later)
    assert outcome.decisions[2].states == "B_RUN"
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (0, 1, 1)
    assert outcome.frames[0].a_index == 3
    # the abandoned pair never streams, so the one observed first word is the later pair's
    outcome = run(pair + [("cap_reset", 294500, 295500)] + later, stream_starts=[695000.0])
    assert outcome.decisions[2].states == "ESTIMATE"
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (0, 1, 1)
    assert outcome.frames[0].first_word_ns == (695000.0, 695000.0)


def test_capture_reset_during_stream():
    events = [fire(10005), fire(200005), ("cap_reset", 320000, 321000), fire(400005)]
    outcome = run(events)
    assert results(outcome)[3] == ("accepted", "A")
    assert outcome.frames_sent == 1 and outcome.pair_drops == 0


def test_core_reset_cuts_stream_and_code():
    events = [fire(10005), fire(200005), ("core_reset", 320000, 321000), fire(330005), fire(340005)]
    outcome = run(events)
    assert results(outcome)[3:] == [("accepted", "A"), ("dropped", "B")]
    assert outcome.frames[0].cut and outcome.frames_sent == 0
    assert (outcome.fire_drops, outcome.pair_drops) == (1, 1)
    events = [fire(10005), ("core_reset", 50000, 51000), fire(60005)]
    outcome = run(events)
    assert results(outcome)[2] == ("accepted", "A")
    assert (outcome.fire_drops, outcome.pair_drops) == (0, 1)


def test_core_reset_abandons_pair():
    pair = [fire(10005), fire(200005)]
    later = [fire(400005), fire(600005)]
    cases = [([fire(10005), ("core_reset", 50000, 51000)], "A_RUN"),
             ([fire(10005), ("core_reset", 150000, 151000)], "WAIT_B"),
             (pair + [("core_reset", 250000, 251000)], "B_RUN"),
             (pair + [("core_reset", 294500, 295500)], "ESTIMATE")]
    for events, state in cases:
        outcome = run(events + later, stream_starts=[695000.0])
        reset = len(events) - 1
        assert outcome.decisions[reset].states == state
        assert results(outcome)[reset + 1:] == [("accepted", "A"), ("accepted", "B")], state
        assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (0, 1, 1), state
        assert outcome.frames[0].a_index == reset + 1


def test_command_inside_judging_window():
    # marked frame 10,200 to 10,240 ns, judged from 10,240 to 10,540 ns
    expected = {10235: "dropped", 10240: "ambiguous", 10540: "ambiguous", 10545: "accepted"}
    for t, result in expected.items():
        outcome = run([fire(10005), ("write", t, {"elem_en": 0})])
        assert outcome.decisions[0].result == result, (t, outcome.decisions[0])
    assert outcome.decisions[1].result == "applied"
    outcome = run([fire(10005), ("write", 10300, {"gate_delay": 40})])
    assert outcome.decisions[1].result == "undecided"
    outcome = run([fire(10005), fire(200005), ("restart", 200300)])
    assert outcome.decisions[1].result == "ambiguous"


def test_clear_counts():
    events = [fire(10005), fire(50005), ("clear_counts", 60000), fire(150005), fire(350005)]
    outcome = run(events)
    assert (outcome.fire_drops, outcome.pair_drops, outcome.frames_sent) == (0, 0, 1)


def test_counters_saturate():
    sequencer = seq.Sequencer()
    sequencer.fire_drops = 0xFFFE
    sequencer.pair_drops = 3
    sequencer.count(fire=3, pair=1)
    assert (sequencer.fire_drops, sequencer.pair_drops) == (0xFFFF, 4)


def test_half_aperture_frame_length():
    outcome = run([fire(10005), fire(200005)], elem_en=0x0F)
    assert outcome.frames[0].words == 2731


if __name__ == "__main__":
    sys.exit(report(*run_tests(globals())))
