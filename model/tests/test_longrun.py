import functools

import pytest

from model import longrun, tags


def scenario(name):
    return next(item for item in longrun.scenarios() if item.name == name)


def run(name, seconds=0.1, variant="A", seed=1, **options):
    return longrun.LongRun(variant, scenario(name), seed, seconds, **options).run()


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("name", ["case1", "case5", "case6", "idle"])
def test_second_review_cases(name, variant):
    result = run(name, variant=variant, seconds=0.15)
    assert result.ok, longrun.format_result(result)
    assert result.wraps > 0


@pytest.mark.parametrize("variant", ["A", "B"])
@pytest.mark.parametrize("name", ["case1", "case5", "case6"])
def test_fixed_rule_keeps_the_second_review_cases(name, variant):
    result = run(name, variant=variant, seconds=0.15, lag_rule="fixed")
    assert result.ok, longrun.format_result(result)


def test_check_across_sets_passes_and_fails_with_the_fixed_rule():
    realigned = run("mixed", seconds=0.2)
    assert realigned.ok, longrun.format_result(realigned)
    assert realigned.figures.cross_ratio <= 1.0
    fixed = run("mixed", seconds=0.2, lag_rule="fixed")
    assert fixed.figures.cross_violations > 0
    assert fixed.figures.same_violations == 0
    assert not fixed.ok


def test_realigned_trace_fails_the_fixed_rule():
    trace = []
    result = longrun.LongRun("B", scenario("mixed"), 3, 0.03, trace=trace).run()
    assert result.picks > 1000
    assert tags.check_trace(trace, "B").ok
    assert not tags.check_trace(trace, "B", lag_rule="fixed").ok


def test_same_set_pairs_stay_within_the_bound():
    result = run("mixed", seconds=0.1)
    assert result.figures.same_violations == 0, longrun.format_result(result)
    assert result.figures.same_ratio > 0.1
    assert result.saved_replies > 0
    assert not result.errors


def test_flow_order_rule_breaks_the_same_set_bound():
    result = run("case1", unfair="flow-order")
    assert result.figures.same_violations > 0
    assert not result.share_ok
    assert not result.ok


def test_wide_first_rule_breaks_the_other_set_check():
    result = run("case1", unfair="wide")
    assert result.figures.cross_violations > 0
    assert not result.ok


def test_idle_set_credit_and_the_lift():
    plain = run("idle", seconds=0.2, lift_idle=False, lag_rule="fixed")
    assert plain.figures.cross_ratio > 4
    lifted = run("idle", seconds=0.2, lag_rule="fixed")
    assert lifted.figures.cross_ratio <= 1.0, longrun.format_result(lifted)
    # The realign rule lifts every narrow set, so it does not need the lift
    realigned = run("idle", seconds=0.2, lift_idle=False)
    assert realigned.figures.cross_ratio <= 1.0, longrun.format_result(realigned)


class ForgetsSavedLength(tags.Scheduler):
    """The old reply rule, which keeps the stale head when the reply says empty."""

    def reply(self, number, head_length, dispatched_length):
        state = self.flows[number]
        if head_length == 0 and state.count > 0:
            head_length = state.head
        super().reply(number, head_length, dispatched_length)


def test_stale_head_length_is_caught():
    environment = longrun.LongRun("A", scenario("case6"), 1, 0.3)
    broken = ForgetsSavedLength("A")
    for number, flow in environment.flows.items():
        spec = flow.spec
        broken.config(number, spec.iw, int(spec.bonded), spec.slot)
    environment.scheduler = broken
    result = environment.run()
    assert result.saved_replies > 0
    assert any("the queue head is" in error for error in result.errors)


def test_generated_trace_passes_check_ops():
    trace = []
    result = longrun.LongRun("B", scenario("mixed"), 3, 0.03, trace=trace).run()
    assert result.picks > 1000
    check = tags.check_trace(trace, "B")
    assert check.ok, check.message
    assert check.wraps > 0

    index = next(index for index, line in enumerate(trace) if line.startswith("R "))
    words = trace[index].split()
    words[3] = str(int(words[3]) + 1)
    assert not tags.check_trace(trace[:index] + [" ".join(words)] + trace[index + 1:], "B").ok


def test_cli_long_exit_code(tmp_path):
    from model.__main__ import main
    assert main(["long", "--variant", "A", "--seconds", "0.05", "--scenario", "case5",
                 "--write-ops", str(tmp_path)]) == 0
    assert (tmp_path / "A-case5.ops.log").exists()
    assert main(["long", "--variant", "A", "--seconds", "0.05", "--scenario", "case1", "--unfair", "wide"]) == 1
    assert main(["long", "--variant", "A", "--scenario", "nothing"]) == 1
    assert main(["long", "--variant", "A", "--seconds", "0.2", "--scenario", "mixed"]) == 0
    assert main(["long", "--variant", "A", "--seconds", "0.2", "--scenario", "mixed", "--lag-rule", "fixed"]) == 1


@pytest.mark.parametrize("variant", ["A", "B"])
def test_restarting_bonded_flows_keep_their_peers_level(variant):
    result = run("restart", variant=variant, seconds=0.3)
    assert result.ok, longrun.format_result(result)
    assert result.figures.peer_pair
    clock = run("restart", variant=variant, seconds=0.3, lag_rule="clock")
    assert clock.figures.peer_violations > 0
    assert not clock.ok


class StuckRestart(tags.Scheduler):
    """A restart that is never carried out, so a written flow keeps its old tag."""

    def restart(self, number, state):
        pass


@pytest.mark.parametrize("variant", ["A", "B"])
def test_writes_in_service_replay_and_settle(variant):
    trace = []
    result = longrun.LongRun(variant, scenario("writes"), 2, 0.1, trace=trace).run()
    assert not result.errors, longrun.format_result(result)
    figures = result.figures
    assert figures.writes > 20 and figures.restarts > 5 and figures.reuses > 0
    assert figures.settle_violations == 0
    check = tags.check_trace(trace, variant)
    assert check.ok, check.message


def test_settle_check_fails_on_a_stuck_restart():
    environment = longrun.LongRun("A", scenario("writes"), 2, 0.1)
    broken = StuckRestart("A")
    for number, flow in environment.flows.items():
        broken.config(number, flow.iw, flow.bonded, flow.slot)
    environment.scheduler = broken
    result = environment.run()
    assert result.figures.settle_violations > 0
    assert not result.ok


def test_same_set_bound_fails_in_the_writes_scenario_with_flow_order():
    result = run("writes", seconds=0.1, unfair="flow-order")
    assert result.figures.same_violations > 0
    assert not result.ok



class ComparesFromFirstWait(longrun.LongRun):
    """Compares a flow with a new iw from its first start of waiting, where its tag still
    carries the increment formed with the old iw."""

    @staticmethod
    def renewal_after(state):
        return None


class ComparesFromEveryWrite(longrun.LongRun):
    """Starts the intervals across sets at every write, where the engine does not realign."""

    def rewrite(self, now, flow):
        super().rewrite(now, flow)
        self.competition_changed(flow.group)


@functools.lru_cache(maxsize=None)
def writes_run(variant, seconds=0.5):
    seed = 1 + (1000 if variant == "B" else 0)
    return longrun.LongRun(variant, scenario("writes"), seed, seconds).run()


@pytest.mark.parametrize("variant", ["A", "B"])
def test_pair_interval_after_a_weight_write_starts_at_the_new_increment(variant):
    result = writes_run(variant)
    assert result.ok, longrun.format_result(result)
    assert result.figures.same_ratio > 0.1

    # The pair at iw 6,000 in N0 fails when the interval starts one old increment early
    early = ComparesFromFirstWait(variant, scenario("writes"), 1 + (1000 if variant == "B" else 0), 0.5).run()
    assert early.figures.same_violations > 0
    assert "P0" in early.figures.same_pair
    assert not early.ok


@pytest.mark.parametrize("variant", ["A", "B"])
def test_check_across_sets_holds_one_packet_through_writes(variant):
    result = writes_run(variant)
    assert result.figures.cross_violations == 0, longrun.format_result(result)
    assert result.cross_checks > 10000

    # A set may trail V between changes, and its credit counts if an interval starts there
    early = ComparesFromEveryWrite(variant, scenario("writes"), 1 + (1000 if variant == "B" else 0), 0.5).run()
    assert 1.0 < early.figures.cross_ratio < 2.0
    assert early.figures.same_violations == 0
    assert not early.ok


def test_check_across_sets_fails_in_the_writes_scenario_with_the_wide_rule():
    result = run("writes", seconds=0.1, unfair="wide")
    assert result.figures.cross_violations > 0
    assert not result.ok
