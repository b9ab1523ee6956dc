from pathlib import Path

import pytest

from model import tags

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "model"


# Planted faults

class MovesAtWrite(tags.Scheduler):
    """A write takes a waiting flow out of its place and puts it in the new one at once."""

    def config(self, number, *arguments, **options):
        state = self.flow(number)
        waiting = state.place
        if waiting is not None:
            low, set_index = waiting
            group = self.groups[self.group_of_flow(number)]
            if low:
                group.low_order[set_index] = [entry for entry in group.low_order[set_index]
                                              if entry[1] != number]
            else:
                group.members[set_index].discard(number)
            state.place = None
        super().config(number, *arguments, **options)
        if waiting is not None:
            self.restart(number, state)
            self.insert(number, state)


class PlaceFromConfig(tags.Scheduler):
    """A pick takes the set of its clocks and its removal from the configuration."""

    def config(self, number, *arguments, **options):
        super().config(number, *arguments, **options)
        state = self.flows[number]
        if state.place is not None:
            state.place = (state.low, state.set_index)


class NoIdleRestart(tags.Scheduler):
    """Only a change of set or class restarts a flow."""

    def config(self, number, iw, bonded, slot, low=0, profile=0):
        state = self.flow(number)
        earlier = state.restart
        moved = (tags.WIDE_SET if bonded else slot) != state.set_index or low != state.low
        super().config(number, iw, bonded, slot, low, profile)
        if not moved:
            state.restart = earlier


class NoRestart(tags.Scheduler):
    """A written flow keeps its tag wherever it starts waiting."""

    def restart(self, number, state):
        state.restart = False


class ReleaseKeepsTag(tags.Scheduler):
    """A release applies only the rule for a tag behind its set clock."""

    def unpark(self, number):
        self.flow(number).restart = False
        super().unpark(number)


class IncrementAtWrite(tags.Scheduler):
    """A new iw also charges the packet already at the head."""

    def config(self, number, *arguments, **options):
        super().config(number, *arguments, **options)
        state = self.flows[number]
        state.increment = state.head * state.charged_iw


class UnconfiguredFree(tags.Scheduler):
    """An iw of 0 is charged as 0."""

    def set_head(self, number, state, length):
        super().set_head(number, state, length)
        state.increment = length * state.iw


class UnconfiguredCountWraps(tags.Scheduler):
    """The count of 0x0340 wraps in its 12 bits instead of saturating."""

    def set_head(self, number, state, length):
        super().set_head(number, state, length)
        if state.iw == 0:
            self.wrapping = (getattr(self, "wrapping", 0) + 1) & 0xFFF
            self.unconfigured_count = self.wrapping


class RemovalByClass(tags.Scheduler):
    """A fair pick of a flow whose class is now low-latency sends its removal to the list."""

    def remove(self, number, state):
        if not state.low:
            super().remove(number, state)


class CoveredAtPick(tags.Scheduler):
    """The earlier rule: a pick must find the buckets covering its packet."""

    def charge(self, number, state, length):
        found = self.effective_times(state)
        if found is not None:
            for time, rate in zip(*found):
                if tags.signed(time + length * rate - self.now) > 0:
                    raise tags.TraceError(f"flow {number} picked before its profile allows")
        super().charge(number, state, length)


class LateProfile(tags.Scheduler):
    """A profile write takes effect one operation after its place in the trace."""

    deferred = None

    def set_profile(self, *values):
        self.deferred = values

    def catch_up(self):
        if self.deferred is not None:
            super().set_profile(*self.deferred)
            self.deferred = None

    def arrival(self, *arguments):
        super().arrival(*arguments)
        self.catch_up()

    def reply(self, *arguments):
        super().reply(*arguments)
        self.catch_up()

    def unpark(self, *arguments):
        super().unpark(*arguments)
        self.catch_up()

    def config(self, *arguments, **options):
        super().config(*arguments, **options)
        self.catch_up()

    def pick(self, *arguments):
        pick = super().pick(*arguments)
        self.catch_up()
        return pick


# Hand-written traces (they pass in cases.txt), with the plants that must fail them and where

TRACES = [
    ("config_set.ops.log", "A", [(MovesAtWrite, 29), (PlaceFromConfig, 44), (NoRestart, 26)]),
    ("config_idle.ops.log", "A", [(NoIdleRestart, 15), (NoRestart, 15)]),
    ("config_iw.ops.log", "A", [(IncrementAtWrite, 11)]),
    ("unconfigured.ops.log", "A", [(UnconfiguredFree, 7)]),
    ("config_release.ops.log", "B", [(ReleaseKeepsTag, 20), (NoRestart, 20)]),
    ("config_class.ops.log", "B", [(MovesAtWrite, 16), (RemovalByClass, 21), (NoRestart, 22)]),
    ("profile_order.ops.log", "B", [(LateProfile, 11)]),
    ("profile_pick.ops.log", "B", [(CoveredAtPick, 11)]),
]


def read(name):
    return (CASES / name).read_text().splitlines()


@pytest.mark.parametrize("name,variant,plant,line",
                         [(name, variant, plant, line) for name, variant, plants in TRACES
                          for plant, line in plants],
                         ids=lambda value: value.__name__ if isinstance(value, type) else str(value))
def test_trace_fails_a_planted_fault(name, variant, plant, line):
    result = tags.check_trace(read(name), variant, scheduler=plant(variant))
    assert not result.ok
    assert result.message.startswith(f"line {line}:"), result.message


# Rules seen only in the state

def backlog(model, flow, packets, length=1000):
    for _ in range(packets):
        model.arrival(flow, length)


def answer(model, pick):
    state = model.flows[pick.flow]
    model.reply(pick.flow, pick.length if state.count else 0, pick.length)


def check_status_and_restart(kind):
    model = kind("A")
    model.config(0, 1000, 0, 0)
    model.config(1, 1000, 0, 0)
    assert model.status(0) == 1 << 17
    backlog(model, 0, 2)
    assert model.status(0) == 2
    pick = model.pick(0)
    assert model.status(0) == 1 << 16 | 1

    # A write of the same configuration to a flow that is not idle leaves restart clear
    model.config(0, 1000, 0, 0)
    assert model.status(0) == 1 << 16 | 1

    # Bonded and back again while pending, so the restart stays
    model.config(0, 1000, 1, 0)
    model.config(0, 1000, 0, 0)
    assert model.status(0) == 1 << 17 | 1 << 16 | 1
    answer(model, pick)
    assert model.status(0) == 1
    assert model.groups[0].changed

    model.clear()
    model.config(1, 1000, 0, 1)
    assert model.status(1) == 1 << 17
    model.clear()
    assert model.status(1) == 0


def test_status_and_restart():
    check_status_and_restart(tags.Scheduler)


def test_status_and_restart_fail_a_planted_fault():
    with pytest.raises(AssertionError):
        check_status_and_restart(NoIdleRestart)
    with pytest.raises(AssertionError):
        check_status_and_restart(NoRestart)


def check_announce_restarts(kind):
    # Flow 0 goes idle with its finish tag one packet ahead of C[0], inside its window
    model = kind("A")
    model.config(0, 1000, 0, 0)
    model.arrival(0, 100)
    answer(model, model.pick(0))
    assert model.flows[0].tag == 100_000
    model.config(0, 1000, 0, 0)
    model.announce(0, 100, 3)
    assert model.flows[0].tag == 0
    assert model.status(0) == 3


def test_announce_restarts():
    check_announce_restarts(tags.Scheduler)


def test_announce_restarts_fail_a_planted_fault():
    with pytest.raises(AssertionError):
        check_announce_restarts(NoRestart)


def check_unconfigured_report(kind):
    model = kind("B")
    model.config(2, 1000, 0, 0)
    assert model.unconfigured_report() == 0
    for _ in range(4094):
        model.arrival(4000, 100)
        answer(model, model.pick(12))
    assert model.flows[4000].increment == 100 * 65535
    assert model.unconfigured_report() == 1 << 31 | 4094 << 16 | 4000
    for flow in (2, 4001):
        model.config(flow, 0, 0, 1)
        model.arrival(flow, 100)
    assert model.unconfigured_report() == 1 << 31 | 4095 << 16 | 4001
    model.clear()
    assert model.unconfigured_report() == 1 << 31 | 4095 << 16 | 4001
    model.clear_unconfigured_report()
    assert model.unconfigured_report() == 0


def test_unconfigured_report():
    check_unconfigured_report(tags.Scheduler)


def test_unconfigured_report_fails_a_planted_fault():
    with pytest.raises(AssertionError):
        check_unconfigured_report(UnconfiguredCountWraps)
    with pytest.raises(AssertionError):
        check_unconfigured_report(UnconfiguredFree)


def test_written_fields_are_checked():
    model = tags.Scheduler("A")
    model.config(0, 0, 0, 0)
    for fields in ((0x10000, 0, 0), (-1, 0, 0), (10, 2, 0), (10, 0, 4)):
        with pytest.raises(tags.TraceError):
            model.config(0, *fields)
