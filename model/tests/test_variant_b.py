import pytest

from model import tags

UNITS_PER_US = 90 * tags.TIME_UNITS_PER_CYCLE


def rate_units(megabits):
    """Inverse rate in time units per byte."""
    return round(8 * 90e6 * tags.TIME_UNITS_PER_CYCLE / (megabits * 1e6))


def backlog(model, flow, packets, length):
    for _ in range(packets):
        model.arrival(flow, length)


def serve(model, channel, time):
    """One pick with its reply at once, the head staying the same length."""
    model.now = time
    pick = model.pick(channel)
    if pick is not None:
        state = model.flows[pick.flow]
        model.reply(pick.flow, pick.length if state.count else 0, pick.length)
    return pick


# Low-latency order

def test_low_latency_flow_goes_ahead_of_a_smaller_tag():
    model = tags.Scheduler("B")
    model.config(0, 10, 0, 0)
    model.config(1, 60000, 0, 0, low=1)
    backlog(model, 0, 3, 100)
    backlog(model, 1, 3, 100)
    picks = [serve(model, 0, 0).flow for _ in range(4)]
    assert picks == [1, 1, 1, 0]


def test_low_latency_pick_moves_no_clock_and_keeps_the_tag():
    model = tags.Scheduler("B")
    model.config(0, 1000, 1, 0)
    model.config(5, 1000, 1, 0, low=1)
    backlog(model, 0, 2, 200)
    serve(model, 1, 0)
    group = model.groups[0]
    before = (group.vclock, list(group.set_clock), list(group.offset), model.flows[5].tag)
    backlog(model, 5, 1, 300)
    pick = serve(model, 2, 0)
    assert (pick.flow, pick.start, pick.finish) == (5, model.flows[5].tag, model.flows[5].tag)
    assert (group.vclock, group.set_clock, group.offset, model.flows[5].tag) == before


def test_oldest_low_latency_flow_whose_set_holds_the_channel():
    model = tags.Scheduler("B")
    model.config(0, 100, 1, 0, low=1)
    model.config(1, 100, 0, 2, low=1)
    model.config(2, 100, 0, 3, low=1)
    model.arrival(2, 64)
    model.arrival(0, 64)
    model.arrival(1, 64)
    assert serve(model, 2, 0).flow == 0
    assert serve(model, 2, 0).flow == 1
    assert serve(model, 1, 0) is None
    assert serve(model, 3, 0).flow == 2


def test_low_latency_entry_order_follows_the_replies():
    model = tags.Scheduler("B")
    for flow in (0, 1):
        model.config(flow, 100, 1, 0, low=1)
    backlog(model, 0, 2, 64)
    backlog(model, 1, 2, 64)
    assert [serve(model, 0, 0).flow for _ in range(4)] == [0, 1, 0, 1]


def test_low_latency_served_first_check_fails_on_a_bad_rule():
    model = tags.Scheduler("B", unfair="low-last")
    model.config(0, 10, 0, 0)
    model.config(1, 10, 0, 0, low=1)
    model.arrival(0, 100)
    model.arrival(1, 100)
    with pytest.raises(tags.TraceError, match="low-latency flow 1 waits"):
        model.pick(0)


def test_variant_a_has_no_class_or_profile():
    with pytest.raises(tags.TraceError):
        tags.Scheduler("A").config(0, 10, 0, 0, low=1)
    with pytest.raises(tags.TraceError):
        tags.Scheduler("A").set_profile(1, 10, 100000, 10, 100000)


def test_clear_empties_the_low_latency_order():
    model = tags.Scheduler("B")
    model.config(0, 10, 0, 0, low=1)
    model.arrival(0, 100)
    model.clear()
    assert serve(model, 0, 0) is None
    model.arrival(0, 100)
    assert serve(model, 0, 0).flow == 0


# Shaper

def greedy_run(model, flow, channel, microseconds, length):
    """Keep one flow backlogged, offer a pick every microsecond, release on time."""
    sent = []
    for step in range(microseconds):
        time = step * UNITS_PER_US
        model.now = time
        state = model.flows[flow]
        if state.parked and tags.signed(time - state.due) >= 0:
            model.unpark(flow)
        while state.count < 4:
            model.arrival(flow, length)
        pick = serve(model, channel, time)
        if pick is not None:
            sent.append((time, pick.length))
    return sent


@pytest.mark.parametrize("megabits,length", [(10, 1518), (10, 64), (45, 700)])
def test_shaped_flow_holds_its_sustained_rate(megabits, length):
    model = tags.Scheduler("B")
    sustained = rate_units(megabits)
    depth = 4 * tags.MAX_PACKET * sustained
    model.set_profile(3, sustained, depth, rate_units(55), 2 * tags.MAX_PACKET * rate_units(55))
    model.config(7, 1000, 0, 1, profile=3)
    sent = greedy_run(model, 7, 1, 20000, length)
    span = 20000 * UNITS_PER_US
    total = sum(size for _, size in sent)
    assert total * sustained <= span + depth + length * sustained
    assert total * sustained >= span - 2 * length * sustained - UNITS_PER_US * 2

    # Every window obeys the bucket: bytes x I <= window + depth
    for first in range(0, len(sent), 7):
        start = sent[first][0]
        for last in range(first, len(sent)):
            window = sent[last][0] - start
            size = sum(item[1] for item in sent[first:last + 1])
            assert size * sustained <= window + depth + length * sustained


def test_peak_bucket_limits_the_burst_after_idle():
    model = tags.Scheduler("B")
    sustained, peak = rate_units(2), rate_units(20)
    model.set_profile(1, sustained, 20 * 1518 * sustained, peak, 1518 * peak)
    model.config(3, 1000, 1, 0, profile=1)
    sent = greedy_run(model, 3, 0, 6000, 1518)
    gaps = [later[0] - earlier[0] for earlier, later in zip(sent, sent[1:])]
    assert len(sent) >= 9
    assert min(gaps) >= 1518 * peak
    assert max(gaps) <= 1518 * peak + UNITS_PER_US


def test_parked_flow_keeps_its_tag_until_its_release():
    model = tags.Scheduler("B")
    model.set_profile(2, rate_units(1), tags.MAX_PACKET * rate_units(1), 0, 0)
    model.config(0, 1000, 0, 0, profile=2)
    model.config(1, 1000, 0, 0)
    model.now = 0
    backlog(model, 0, 3, 1000)
    backlog(model, 1, 6, 1000)
    assert serve(model, 0, 0).flow == 0
    state = model.flows[0]
    assert state.parked and state.tag == 1000 * 1000
    later = state.due
    picks = [serve(model, 0, later - 10).flow for _ in range(3)]
    assert picks == [1, 1, 1]
    assert state.tag == 1000 * 1000
    model.now = later
    model.unpark(0)
    assert state.tag == model.groups[0].set_clock[0] == 2 * 1000 * 1000 and state.in_tree
    assert serve(model, 0, later).flow == 0


def test_held_flow_does_not_fall_half_the_tag_range_behind():
    # Flow 1 moves the set clock by 1,518 x 65,535 units per pick, so 15 picks while flow 0
    # is held leave it 1.5e9 behind. Kept over two holds, its tag would lie more than half
    # the tag range behind and compare as ahead of flow 1.
    model = tags.Scheduler("B")
    model.set_profile(2, rate_units(1), tags.MAX_PACKET * rate_units(1), 0, 0)
    model.config(0, 1000, 0, 0, profile=2)
    model.config(1, 0xFFFF, 0, 0)
    model.now = 0
    backlog(model, 0, 4, tags.MAX_PACKET)
    backlog(model, 1, 50, tags.MAX_PACKET)
    state = model.flows[0]
    clock = model.groups[0].set_clock
    assert serve(model, 0, 0).flow == 0
    for _ in range(3):
        due = state.due
        assert [serve(model, 0, due - 10).flow for _ in range(15)] == [1] * 15
        assert tags.signed(clock[0] - state.tag) > 0
        model.now = due
        model.unpark(0)
        assert state.tag == clock[0]
        assert serve(model, 0, due).flow == 0


def test_release_before_the_due_time_parks_again():
    model = tags.Scheduler("B")
    model.set_profile(2, rate_units(1), tags.MAX_PACKET * rate_units(1), 0, 0)
    model.config(0, 1000, 0, 0, profile=2)
    model.now = 0
    backlog(model, 0, 2, 1000)
    serve(model, 0, 0)
    due = model.flows[0].due
    model.now = due - 1
    model.unpark(0)
    assert model.flows[0].parked and model.flows[0].due == due
    with pytest.raises(tags.TraceError, match="not held"):
        model.flows[0].parked = False
        model.unpark(0)


def test_shaped_rate_check_fails_on_a_bad_rule():
    model = tags.Scheduler("B", unfair="unshaped")
    model.set_profile(1, rate_units(1), tags.MAX_PACKET * rate_units(1), 0, 0)
    model.config(0, 1000, 0, 0, profile=1)
    with pytest.raises(tags.TraceError, match="did not find it covered"):
        greedy_run(model, 0, 0, 100, 1000)


def test_idle_flow_starts_with_full_buckets_across_a_time_wrap():
    model = tags.Scheduler("B")
    model.set_profile(1, rate_units(10), 2 * 1518 * rate_units(10), 0, 0)
    model.config(0, 1000, 0, 0, profile=1)
    model.now = tags.TAG_MASK - 100
    backlog(model, 0, 2, 1518)
    assert serve(model, 0, model.now).flow == 0
    assert serve(model, 0, model.now).flow == 0
    assert model.flows[0].count == 0


def test_trace_lines_of_variant_b():
    lines = [
        "Y 1 1000 1000000 100 200000 @0",
        "W 4 500 0 1 0 1 @0",
        "W 9 500 0 1 1 0 @0",
        "A 4 1000 @16",
        "A 4 1000 @32",
        "A 9 100 @48",
        "P 1 9 100 0 0 0 @64",
        "R 9 0 100 @80",
        "P 1 4 1000 0 500000 0 @96",
        "R 4 1000 1000 @112",
        "E 4 @2000000",
        "P 1 4 1000 500000 1000000 500000 @2000016",
    ]
    result = tags.check_trace(lines, "B")
    assert result.ok, result.message
    early = lines[:10] + ["E 4 @1000"] + lines[11:]
    assert not tags.check_trace(early, "B").ok
    assert not tags.check_trace(["W 4 500 0 1 1 0 @0"], "A").ok
    assert tags.parse_timed_op("A 4 1000 @16") == ("A", [4, 1000], 16)
    with pytest.raises(ValueError):
        tags.parse_op("A 4 1000 @x")
