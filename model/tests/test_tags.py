import random
import subprocess
import sys
from pathlib import Path

import pytest

from model import tags

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "model"


def manifest():
    rows = []
    for line in (CASES / "cases.txt").read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if line:
            rows.append(line)
    return rows


@pytest.mark.parametrize("row", manifest(), ids=lambda row: "-".join(row))
def test_hand_written_case(row):
    name, variant, expect = row[:3]
    options = dict(word.split("=", 1) for word in row[3:])
    lines = (CASES / name).read_text().splitlines()
    result = tags.check_trace(lines, variant, lift_idle=options.get("rule") != "old",
                              lag_rule=options.get("lag", "realign"))
    if expect == "pass":
        assert result.ok, result.message
    else:
        assert not result.ok
        assert result.message.startswith(f"line {options['line']}:"), result.message


# Unbounded reference

class Unbounded:
    """Section arithmetic on Python integers, so no tag ever wraps."""

    def __init__(self, variant, lag_rule="realign"):
        self.variant = tags.VARIANTS[variant]
        self.lag_rule = lag_rule
        self.tag = {}
        self.head = {}
        self.increment = {}
        self.count = {}
        self.pending = {}
        self.saved = {}
        self.config = {}
        groups = self.variant.groups
        self.vclock = [0] * groups
        self.set_clock = [[0] * 5 for _ in range(groups)]
        self.offset = [[0] * 5 for _ in range(groups)]
        self.members = [[set() for _ in range(5)] for _ in range(groups)]
        self.busy = [[0] * 5 for _ in range(groups)]
        self.changed = [False] * groups

    def set_of(self, flow):
        iw, bonded, slot = self.config[flow]
        return 4 if bonded else slot

    def group_of(self, flow):
        return flow // self.variant.flows_per_group

    def activate(self, flow, length):
        group, index = self.group_of(flow), self.set_of(flow)
        if self.busy[group][index] == 0 and self.lag_rule != "realign":
            self.offset[group][index] = max(self.offset[group][index], self.vclock[group] - self.set_clock[group][index])
        self.busy[group][index] += 1
        window = tags.MAX_INCREMENT
        if self.lag_rule == "clock":
            self.lift_clocks(group)
        if self.lag_rule != "fixed":
            self.changed[group] = True
            window = self.increment.get(flow, 0)
        clock = self.set_clock[group][index]
        tag = self.tag.get(flow, 0)
        if not 0 <= tag - clock <= window:
            tag = clock
        self.tag[flow] = tag
        self.head[flow] = length
        self.increment[flow] = length * self.config[flow][0]
        self.members[group][index].add(flow)

    def lift_clocks(self, group):
        for index in range(4):
            self.offset[group][index] = max(self.offset[group][index],
                                            self.vclock[group] - self.set_clock[group][index])

    def realign(self, group):
        self.changed[group] = False
        for index in range(4):
            lowest = self.set_clock[group][index]
            if self.members[group][index]:
                lowest = max(lowest, min(self.tag[f] for f in self.members[group][index]))
            if lowest + self.offset[group][index] < self.vclock[group]:
                self.set_clock[group][index] = lowest
                self.offset[group][index] = self.vclock[group] - lowest

    def arrival(self, flow, length):
        count = self.count.get(flow, 0)
        if self.pending.get(flow):
            if count == 0:
                self.saved[flow] = length
        elif count == 0:
            self.activate(flow, length)
        self.count[flow] = count + 1

    def reply(self, flow, head_length, dispatched):
        self.pending[flow] = False
        if dispatched == 0:
            self.count[flow] = 0
        if self.count[flow] == 0:
            self.busy[self.group_of(flow)][self.set_of(flow)] -= 1
        else:
            self.head[flow] = head_length or self.saved[flow]
            self.increment[flow] = self.head[flow] * self.config[flow][0]
            self.members[self.group_of(flow)][self.set_of(flow)].add(flow)

    def pick(self, channel):
        group, slot = channel // 4, channel % 4
        if not self.members[group][slot] and not self.members[group][4]:
            return None
        if self.changed[group]:
            self.realign(group)
        candidates = []
        for order, index in enumerate((slot, 4)):
            if self.members[group][index]:
                flow = min(self.members[group][index], key=lambda f: (self.tag[f], f))
                tie = order if self.lag_rule == "realign" else flow
                candidates.append((self.tag[flow] + self.offset[group][index], tie, flow))
        _, _, flow = min(candidates)
        index = self.set_of(flow)
        start, length = self.tag[flow], self.head[flow]
        self.set_clock[group][index] = max(self.set_clock[group][index], start)
        self.vclock[group] = max(self.vclock[group], start + self.offset[group][index])
        vclock = self.vclock[group]
        for other in range(5):
            if self.set_clock[group][other] + self.offset[group][other] - vclock < -tags.LAG_LIMIT:
                self.offset[group][other] = vclock - tags.LAG_LIMIT - self.set_clock[group][other]
        if self.lag_rule != "fixed":
            self.set_clock[group][4] = max(self.set_clock[group][4], vclock - self.offset[group][4])
            if self.count[flow] == 1:
                self.changed[group] = True
                if self.lag_rule == "clock":
                    self.lift_clocks(group)
        self.tag[flow] = start + length * self.config[flow][0]
        self.count[flow] -= 1
        self.pending[flow] = True
        self.members[group][index].discard(flow)
        return flow, length, start, self.tag[flow], vclock


def random_trace(variant, seed, steps, lag_rule="realign"):
    """Drive model and reference with the same legal operations."""
    rng = random.Random(seed)
    info = tags.VARIANTS[variant]
    model = tags.Scheduler(variant, lag_rule=lag_rule)
    reference = Unbounded(variant, lag_rule)
    flows = []
    lines = []
    for group in range(2):
        for member in range(6):
            flow = group * info.flows_per_group + member * 37 % info.flows_per_group
            bonded = member < 3
            iw = rng.choice([65535, 65000, 52000, 30000])
            flows.append(flow)
            model.config(flow, iw, int(bonded), member % 4)
            reference.config[flow] = (iw, int(bonded), member % 4)
            lines.append(f"W {flow} {iw} {int(bonded)} {member % 4}")
    queues = {flow: [] for flow in flows}
    outstanding = {}
    wraps_seen = 0

    for _ in range(steps):
        roll = rng.random()
        if roll < 0.35:
            flow = rng.choice(flows)
            length = rng.choice([60, 512, 1500, 1518, 1518])
            queues[flow].append(length)
            model.arrival(flow, length)
            reference.arrival(flow, length)
            lines.append(f"A {flow} {length}")
        elif roll < 0.7:
            group = rng.randrange(2)
            if group in outstanding:
                continue
            channel = group * 4 + rng.randrange(4)
            pick = model.pick(channel)
            expected = reference.pick(channel)
            lines.append(tags.format_pick(channel, pick))
            if expected is None:
                assert pick is None
                continue
            flow, length, start, finish, vclock = expected
            assert (pick.flow, pick.length) == (flow, length)
            assert (pick.start, pick.finish, pick.vclock) == tuple(v & tags.TAG_MASK for v in (start, finish, vclock))
            assert queues[flow].pop(0) == length
            # The shell may read the next head before later arrivals reach the core
            early_head = queues[flow][0] if queues[flow] else 0
            outstanding[group] = (flow, length, early_head if rng.random() < 0.5 else None)
            if vclock >> 32 > wraps_seen:
                wraps_seen = vclock >> 32
        elif outstanding:
            group = rng.choice(sorted(outstanding))
            flow, length, head = outstanding.pop(group)
            if head is None:
                head = queues[flow][0] if queues[flow] else 0
            model.reply(flow, head, length)
            reference.reply(flow, head, length)
            lines.append(f"R {flow} {head} {length}")
    return lines, wraps_seen


@pytest.mark.parametrize("lag_rule", tags.LAG_RULES)
@pytest.mark.parametrize("variant,seed", [("A", 1), ("A", 2), ("B", 3), ("B", 4)])
def test_wrapping_tags_match_unbounded_reference(variant, seed, lag_rule):
    lines, wraps = random_trace(variant, seed, 20000, lag_rule)
    assert wraps >= 2
    assert tags.check_trace(lines, variant, lag_rule=lag_rule).ok


def test_lag_rules_give_different_traces():
    lines, _ = random_trace("A", 5, 20000)
    assert tags.check_trace(lines, "A").ok
    assert not tags.check_trace(lines, "A", lag_rule="fixed").ok
    lines, _ = random_trace("A", 5, 20000, "fixed")
    assert tags.check_trace(lines, "A", lag_rule="fixed").ok
    assert not tags.check_trace(lines, "A").ok


def test_realign_keeps_a_finish_tag_only_within_the_last_increment():
    for lag_rule, kept in (("fixed", True), ("realign", False)):
        model = tags.Scheduler("A", lag_rule=lag_rule)
        model.config(0, 1000, 0, 0)
        model.arrival(0, 1518)
        pick = model.pick(0)
        model.reply(0, 0, 1518)
        assert pick.finish == 1_518_000
        # A stale tag ahead of its set clock by more than one packet, as after a wrap
        model.flows[0].tag = 2_000_000
        model.arrival(0, 60)
        assert (model.flows[0].tag == 2_000_000) == kept

    model = tags.Scheduler("A", lag_rule="realign")
    model.config(0, 1000, 0, 0)
    model.arrival(0, 1518)
    model.pick(0)
    model.reply(0, 0, 1518)
    model.arrival(0, 60)
    assert model.flows[0].tag == 1_518_000


def test_realign_window_is_the_stored_increment():
    # A smaller inverse weight written while the pick is outstanding must not shrink the
    # window, because the finish tag was formed with the old one (1,518 x 999 is below
    # 1,518,000). The flow is not idle at the write, so it does not restart.
    model = tags.Scheduler("A")
    model.config(0, 1000, 0, 0)
    model.arrival(0, 1518)
    model.pick(0)
    model.config(0, 999, 0, 0)
    model.reply(0, 0, 1518)
    model.arrival(0, 60)
    assert model.flows[0].tag == 1_518_000
    assert model.flows[0].increment == 60 * 999


def test_unknown_lag_rule_is_refused():
    with pytest.raises(ValueError, match="lag rule"):
        tags.Scheduler("A", lag_rule="loose")


def test_generated_trace_replays_and_corruption_is_caught():
    trace, _ = random_trace("A", 7, 3000)
    assert tags.check_trace(trace, "A").ok

    rng = random.Random(11)
    picks = [index for index, line in enumerate(trace) if line.startswith("P ") and " -1 " not in line]
    for index in rng.sample(picks, 20):
        words = trace[index].split()
        field = rng.randrange(2, 7)
        words[field] = str(int(words[field]) + 1)
        bad = trace[:index] + [" ".join(words)] + trace[index + 1:]
        result = tags.check_trace(bad, "A")
        assert not result.ok
        assert result.message.startswith(f"line {index + 1}:"), result.message


def test_signed_order_across_the_wrap():
    assert tags.before(0xFFFF_FF00, 0x0000_0100)
    assert not tags.before(0x0000_0100, 0xFFFF_FF00)
    assert tags.tag_max(0xFFFF_FF00, 0x10) == 0x10


def test_half_range_spread_is_reported():
    model = tags.Scheduler("A")
    for flow in range(3):
        model.config(flow, 1, 1, 0)
    model.arrival(0, 60)
    model.arrival(1, 60)
    model.arrival(2, 60)
    model.flows[1].tag = 0x7000_0000
    model.flows[2].tag = 0xE000_0000
    with pytest.raises(tags.TraceError, match="half the tag range"):
        model.pick(0)


def test_lift_idle_starts_a_returning_set_at_the_group_clock():
    lines = (CASES / "offset.ops.log").read_text().splitlines()
    model = tags.Scheduler("A")
    for line in lines:
        op = tags.parse_op(line)
        if op is None:
            continue
        kind, fields = op
        if kind == "P":
            pick = model.pick(fields[0])
            if pick.flow == 1:
                group = model.groups[0]
                assert (pick.start + group.offset[0]) & tags.TAG_MASK == group.vclock
                return
        else:
            tags.apply_op(model, kind, fields)
    raise AssertionError("flow 1 was never picked")


def run_cli(*arguments):
    return subprocess.run([sys.executable, "-m", "model", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=60)


def test_cli_exit_codes(tmp_path):
    assert run_cli("check-ops", str(CASES / "basic.ops.log"), "--variant", "A").returncode == 0
    assert run_cli("check-ops", str(CASES / "bad_value.ops.log"), "--variant", "A").returncode == 1
    assert run_cli("check-ops", str(tmp_path / "missing.log"), "--variant", "A").returncode == 1
    empty = tmp_path / "empty.log"
    empty.write_text("# nothing\n\n")
    assert run_cli("check-ops", str(empty), "--variant", "A").returncode == 1
    assert run_cli("check-ops", str(CASES / "basic.ops.log")).returncode != 0
    assert run_cli("check-ops", str(CASES / "realign.ops.log"), "--variant", "A").returncode == 0
    assert run_cli("check-ops", str(CASES / "realign.ops.log"), "--variant", "A", "--lag-rule", "fixed").returncode == 1
    assert run_cli("check-ops", str(CASES / "realign.ops.log"), "--variant", "A", "--lag-rule", "clock").returncode == 1
