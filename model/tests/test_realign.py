from collections import Counter

import pytest

from model import tags

WIDE = 0
NARROW = (1, 2, 3, 4)
IW = 1024
PICKS = 400


def restart_pattern(period, lag_rule="realign", variant="B"):
    """A bonded flow that gets one packet every `period` picks against four backlogged
    single-channel flows, one per channel of the group, all with the same weight.

    Channels ask in turn and every pick is answered at once, so the bonded flow empties
    after each of its picks and restarts when its next packet arrives.
    """
    model = tags.Scheduler(variant, lag_rule=lag_rule)
    model.config(WIDE, IW, 1, 0)
    for slot, flow in enumerate(NARROW):
        model.config(flow, IW, 0, slot)
    trace = [f"W {flow} {IW} {int(flow == WIDE)} {max(flow - 1, 0)}" for flow in (WIDE,) + NARROW]
    queued = Counter()
    for flow in NARROW:
        for _ in range(4):
            model.arrival(flow, tags.MAX_PACKET)
            queued[flow] += 1
            trace.append(f"A {flow} {tags.MAX_PACKET}")

    served = Counter()
    losses = Counter()
    longest_wait = 0
    for number in range(PICKS):
        if number % period == 0:
            model.arrival(WIDE, tags.MAX_PACKET)
            queued[WIDE] += 1
            trace.append(f"A {WIDE} {tags.MAX_PACKET}")
        channel = number % tags.CHANNELS_PER_GROUP
        narrow = NARROW[channel]
        pick = model.pick(channel)
        trace.append(tags.format_pick(channel, pick))
        served[pick.flow] += 1
        queued[pick.flow] -= 1

        # Picks of the bonded flow on a channel whose own flow was waiting
        if pick.flow == WIDE:
            losses[narrow] += 1
            longest_wait = max(longest_wait, losses[narrow])
        else:
            losses[narrow] = 0

        if pick.flow != WIDE:
            model.arrival(pick.flow, tags.MAX_PACKET)
            queued[pick.flow] += 1
            trace.append(f"A {pick.flow} {tags.MAX_PACKET}")
        head = tags.MAX_PACKET if queued[pick.flow] else 0
        model.reply(pick.flow, head, tags.MAX_PACKET)
        trace.append(f"R {pick.flow} {head} {tags.MAX_PACKET}")
    return served, longest_wait, trace


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("period", [2, 3, 4, 5])
def test_restarting_bonded_flow_does_not_starve_a_narrow_flow(period, variant):
    # The bonded flow is offered at least a fifth of the picks, its fair share against
    # four flows of the same weight, so every flow gets a fifth of them
    served, longest_wait, trace = restart_pattern(period, variant=variant)
    for flow in (WIDE,) + NARROW:
        assert abs(served[flow] - PICKS / 5) <= 1, served
    assert longest_wait <= 1, served
    assert tags.check_trace(trace, variant).ok


def test_restarting_bonded_flow_takes_its_own_rate_below_its_share():
    served, longest_wait, _ = restart_pattern(8)
    assert served[WIDE] == PICKS // 8
    assert longest_wait <= 1


@pytest.mark.parametrize("period", [3, 4])
def test_clock_rule_starves_or_overserves(period):
    # The earlier rule lifted every narrow set's clock to V at each restart, which put a
    # backlogged flow one packet above V, so the bonded flow won the contested picks
    served, longest_wait, trace = restart_pattern(period, lag_rule="clock")
    assert served[WIDE] > PICKS / 5 + 10 or min(served[flow] for flow in NARROW) < 10, served
    assert longest_wait > 1
    assert not tags.check_trace(trace, "B").ok


def test_realign_lifts_only_a_trailing_root():
    model = tags.Scheduler("A")
    model.config(0, 1000, 1, 0)
    model.config(1, 1000, 0, 0)
    model.config(2, 1000, 0, 1)
    for _ in range(3):
        model.arrival(0, 1000)
    for _ in range(2):
        model.arrival(1, 1000)
    for channel, flow in ((1, 0), (1, 0), (0, 1)):
        assert model.pick(channel).flow == flow
        model.reply(flow, 1000, 1000)
    group = model.groups[0]
    assert group.vclock == 1_000_000
    assert model.flows[1].tag + group.offset[0] == group.vclock

    # Flow 2 wakes set N1 at clock 0 while V is 1,000,000
    model.arrival(2, 1000)
    model.arrival(2, 1000)
    assert group.changed
    pick = model.pick(1)
    assert not group.changed
    assert pick.flow == 2
    assert pick.start + group.offset[1] == 1_000_000
    assert group.set_clock[1] + group.offset[1] == group.vclock

    # Flow 1 waits with its key on V, so its set is left alone. The earlier rule lifted
    # it a whole packet above V here.
    assert group.offset[0] == 0
    model.reply(2, 1000, 1000)
    assert model.pick(0).flow == 1
