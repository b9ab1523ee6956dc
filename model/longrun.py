"""Long generated scheduler traces with fairness checks."""

import heapq
import random
import sys
import time as wallclock
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

from .tags import (CHANNELS_PER_GROUP, LAG_LIMIT, MAX_PACKET, TAG_MASK, TIME_UNITS_PER_CYCLE,
                   WIDE_SET, Scheduler, TraceError, VARIANTS, format_pick, signed)

BYTES_PER_NS = 60e6 / 8 / 1e9
BUCKET_CAP = MAX_PACKET + 4000 * BYTES_PER_NS
ENGINE_GAP_NS = 100
US = 1000.0
MS = 1e6

MIXED_LENGTHS = (64, 128, 576, 1024, 1518, 1518)
FULL = (MAX_PACKET,)

# Shaper time in units of 1/16 of a 90 MHz sched_clk cycle
UNITS_PER_NS = 90e6 * TIME_UNITS_PER_CYCLE / 1e9
SLOT_NS = 256 / 90e6 * 1e9

# Configuration writes in service
WRITE_GAP_NS = 2 * MS
DRAIN_POLL_NS = 20 * US
REUSE_GAP_NS = 20 * US
WRITE_WEIGHTS = (6000, 15000, 20000, 30000, 60000, 65535)
PROFILES = ((1152, 6_994_944, 209, 317_262), (461, 2_798_316, 209, 317_262))


@dataclass
class FlowSpec:
    name: str
    member: int
    iw: int
    bonded: bool
    slot: int = 0
    lengths: tuple = MIXED_LENGTHS
    pattern: str = "greedy"
    on_ns: float = 0.0
    off_ns: float = 0.0
    packets_per_s: float = 0.0
    depth: int = 6
    low: int = 0
    profile: int = 0
    writes: str = ""


@dataclass
class Scenario:
    name: str
    groups: list
    lockstep: bool = False
    expect_saved: bool = False
    shares: tuple = ()
    peers: tuple = ()
    writes: bool = False
    default: bool = True


def weight(value):
    return 60000 // value


def scenarios():
    def mixed(offset):
        return [
            FlowSpec("B1", offset + 1, weight(1), True),
            FlowSpec("B2", offset + 2, weight(2), True, lengths=FULL),
            FlowSpec("B3", offset + 3, weight(1), True, pattern="onoff", on_ns=20 * MS, off_ns=30 * MS),
            FlowSpec("B4", offset + 4, weight(3), True, pattern="poisson", packets_per_s=4000),
            FlowSpec("S0a", offset + 10, weight(1), False, 0),
            FlowSpec("S0b", offset + 11, weight(3), False, 0, pattern="onoff", on_ns=15 * MS, off_ns=10 * MS),
            FlowSpec("S1", offset + 12, weight(1), False, 1, lengths=FULL),
            FlowSpec("S2", offset + 13, 40000, False, 2, pattern="poisson", packets_per_s=3000),
            FlowSpec("S3a", offset + 14, 65535, False, 3, pattern="onoff", on_ns=5 * MS, off_ns=40 * MS),
            FlowSpec("S3b", offset + 15, weight(2), False, 3),
        ]

    return [
        Scenario("mixed", [("first", mixed(0)), ("last", mixed(200))], expect_saved=True),
        Scenario("case1", [("first", [
            FlowSpec("B", 7, weight(1), True),
            FlowSpec("X", 20, weight(4), False, 0),
            FlowSpec("Y", 21, weight(1), False, 0),
        ])], shares=("X", "Y", 4.0)),
        Scenario("case5", [("first", [
            FlowSpec("P", 30, weight(10), True, lengths=FULL),
            FlowSpec("Q", 31, weight(1), True, lengths=FULL),
        ])], lockstep=True, shares=("P", "Q", 10.0)),
        Scenario("case6", [("last", [
            FlowSpec("R", 40, weight(1), True, pattern="chase", depth=1),
            FlowSpec("T", 41, weight(2), False, 1, pattern="poisson", packets_per_s=3000),
            FlowSpec("U", 42, weight(1), True, lengths=FULL, pattern="onoff", on_ns=2 * MS, off_ns=3 * MS),
        ])], expect_saved=True),
        # Bonded flows that empty and restart every few picks against single-channel flows
        # that never drain. Every channel carries the same load, so the single-channel
        # flows of a group must be served alike.
        Scenario("restart", [("first", [
            FlowSpec("R", 60, weight(10), True, lengths=FULL, pattern="periodic", packets_per_s=9000),
            FlowSpec("M0", 61, weight(1), False, 0, lengths=FULL),
            FlowSpec("M1", 62, weight(1), False, 1, lengths=FULL),
            FlowSpec("M2", 63, weight(1), False, 2, lengths=FULL),
            FlowSpec("M3", 64, weight(1), False, 3, lengths=FULL),
        ]), ("last", [
            FlowSpec("Q", 70, weight(1), True, lengths=FULL, pattern="periodic", packets_per_s=4200),
            FlowSpec("L0", 71, weight(1), False, 0, lengths=FULL),
            FlowSpec("L1", 72, weight(1), False, 1, lengths=FULL),
            FlowSpec("L2", 73, weight(1), False, 2, lengths=FULL),
            FlowSpec("L3", 74, weight(1), False, 3, lengths=FULL),
        ])], peers=("M0", "M1", "M2", "M3", "L0", "L1", "L2", "L3")),
        Scenario("idle", [("first", [
            FlowSpec("W1", 50, weight(1), True, lengths=FULL, pattern="onoff", on_ns=10 * MS, off_ns=40 * MS),
            FlowSpec("N0", 51, weight(1), False, 0, lengths=FULL),
            FlowSpec("N1", 52, weight(1), False, 1, lengths=FULL),
            FlowSpec("N2", 53, weight(1), False, 2, lengths=FULL),
            FlowSpec("N3", 54, weight(1), False, 3, lengths=FULL),
        ])]),
        # Flows written while they carry traffic: weights, sets, slots, deletion and reuse,
        # and in variant B the class and the profile of waiting flows
        Scenario("writes", [("first", [
            FlowSpec("G1", 80, weight(1), True, writes="weight"),
            FlowSpec("G2", 81, weight(2), True, lengths=FULL, writes="set"),
            FlowSpec("H0", 82, weight(1), False, 0, writes="set"),
            FlowSpec("H0b", 83, weight(3), False, 0, lengths=FULL, writes="weight"),
            FlowSpec("H1", 84, weight(1), False, 1, writes="slot"),
            FlowSpec("H2", 85, weight(2), False, 2, writes="slot"),
            FlowSpec("H3", 86, weight(1), False, 3, writes="weight"),
            FlowSpec("K", 87, weight(2), False, 1, pattern="onoff", on_ns=3 * MS, off_ns=2 * MS, writes="delete"),
            FlowSpec("J", 88, weight(1), True, pattern="poisson", packets_per_s=3000, writes="delete"),
            FlowSpec("P0", 99, 6000, False, 0, writes="weight"),
            FlowSpec("P0b", 100, 6000, False, 0, lengths=FULL),
        ]), ("last", [
            FlowSpec("L", 90, weight(1), False, 2, pattern="poisson", packets_per_s=4000, low=1, writes="class"),
            FlowSpec("Q", 91, weight(2), False, 3, writes="class"),
            FlowSpec("Z", 92, weight(1), False, 1, profile=1, writes="profile"),
            FlowSpec("Zb", 93, weight(1), True, lengths=FULL, profile=1, writes="profile"),
            FlowSpec("U0", 94, weight(1), False, 0, writes="set"),
            FlowSpec("U1", 95, weight(2), False, 1, writes="weight"),
            FlowSpec("U2", 96, weight(1), False, 2, writes="slot"),
            FlowSpec("U3", 97, weight(1), False, 3, lengths=FULL, writes="delete"),
            FlowSpec("V", 98, weight(3), True, writes="set"),
            FlowSpec("N1", 101, 6000, False, 1),
        ])], writes=True, default=False),
    ]


class Flow:
    def __init__(self, number, spec, group, extended):
        self.number = number
        self.spec = spec
        self.group = group
        self.iw = spec.iw
        self.bonded = int(spec.bonded)
        self.slot = spec.slot
        self.low = spec.low if extended else 0
        self.profile = spec.profile if extended else 0
        self.queue = deque()
        self.on = spec.pattern != "onoff"
        self.service = 0
        self.bytes = 0

        # Writes in service. A restarted flow is settled once it starts waiting after its
        # last write, and a flow with only a new iw after its first pick charged with it.
        self.settled = True
        self.written = None
        self.renewal = None
        self.deleted = False

    @property
    def set_index(self):
        return WIDE_SET if self.bonded else self.slot

    @property
    def channels(self):
        base = self.group * CHANNELS_PER_GROUP
        return tuple(range(base, base + 4)) if self.bonded else (base + self.slot,)

    @property
    def checked(self):
        """Fair, unshaped and settled, so its service can be compared."""
        return self.settled and not self.low and not self.profile


class Channel:
    def __init__(self, number, tokens):
        self.number = number
        self.tokens = tokens
        self.updated = 0.0
        self.idle = False
        self.asking = False

    def refill(self, now):
        self.tokens = min(BUCKET_CAP, self.tokens + (now - self.updated) * BYTES_PER_NS)
        self.updated = now


@dataclass
class Figures:
    same_ratio: float = 0.0
    same_value: int = 0
    same_pair: str = ""
    cross_ratio: float = 0.0
    cross_value: int = 0
    cross_pair: str = ""
    cross_violations: int = 0
    same_violations: int = 0
    writes: int = 0
    restarts: int = 0
    reuses: int = 0
    settle_violations: int = 0
    peer_ratio: float = 0.0
    peer_pair: str = ""
    peer_violations: int = 0


@dataclass
class Result:
    scenario: str
    variant: str
    seconds: float
    picks: int = 0
    wraps: int = 0
    saved_replies: int = 0
    cross_checks: int = 0
    figures: Figures = field(default_factory=Figures)
    shares: str = ""
    share_ok: bool = True
    errors: list = field(default_factory=list)
    wall: float = 0.0

    @property
    def ok(self):
        figures = self.figures
        return (not self.errors and figures.same_violations == 0 and figures.cross_violations == 0
                and figures.peer_violations == 0 and figures.settle_violations == 0 and self.share_ok)


class LongRun:
    def __init__(self, variant, scenario, seed, seconds, unfair="", lift_idle=True,
                 lag_limit=LAG_LIMIT, lag_rule="realign", trace=None):
        self.variant = VARIANTS[variant]
        self.scenario = scenario
        self.rng = random.Random(seed)
        self.end = seconds * 1e9
        self.scheduler = Scheduler(variant, unfair=unfair, lift_idle=lift_idle, lag_limit=lag_limit,
                                   lag_rule=lag_rule)
        self.trace = trace
        self.events = []
        self.order = 0
        self.result = Result(scenario.name, variant, seconds)

        self.extended = self.variant.name == "B"
        self.now = 0.0
        self.profile_choice = 0
        if self.extended and scenario.writes:
            self.write_profile(0.0, 1, PROFILES[0])

        self.flows = {}
        self.group_flows = {}
        for position, specs in scenario.groups:
            group = 0 if position == "first" else self.variant.groups - 1
            members = []
            for spec in specs:
                member = spec.member if variant == "A" else spec.member * 389 % self.variant.flows_per_group
                number = group * self.variant.flows_per_group + member
                flow = Flow(number, spec, group, self.extended)
                self.flows[number] = flow
                members.append(flow)
                self.configure(flow)
            self.group_flows[group] = members

        self.channels = {}
        self.waiting = {group: [] for group in self.group_flows}
        self.outstanding = {group: None for group in self.group_flows}
        self.granting = {group: False for group in self.group_flows}
        self.last_slot = {group: CHANNELS_PER_GROUP - 1 for group in self.group_flows}
        self.pairs = {group: {} for group in self.group_flows}
        self.steady = {group: {} for group in self.group_flows}
        for group in self.group_flows:
            for slot in range(CHANNELS_PER_GROUP):
                number = group * CHANNELS_PER_GROUP + slot
                tokens = BUCKET_CAP if scenario.lockstep else self.rng.uniform(0, BUCKET_CAP)
                self.channels[number] = Channel(number, tokens)
                self.at(0.0 if scenario.lockstep else self.rng.uniform(0, 20 * US), self.ask, number)

        for flow in self.flows.values():
            self.start_source(flow)
        if scenario.writes:
            self.at(self.rng.uniform(0.5, 1.5) * WRITE_GAP_NS, self.write)

    # Event queue

    def at(self, when, action, *arguments):
        self.order += 1
        heapq.heappush(self.events, (when, self.order, action, arguments))

    def log(self, line):
        if self.trace is not None:
            self.trace.append(f"{line} @{self.time_units(self.now)}" if self.extended else line)

    @staticmethod
    def time_units(now):
        return int(now * UNITS_PER_NS) & TAG_MASK

    def stamp(self, now):
        self.now = now
        self.scheduler.now = self.time_units(now)

    def run(self):
        started = wallclock.perf_counter()
        try:
            while self.events:
                when, _, action, arguments = heapq.heappop(self.events)
                if when > self.end:
                    break
                self.stamp(when)
                action(when, *arguments)
        except TraceError as error:
            self.result.errors.append(f"{when / 1e6:.3f} ms: {error}")
        self.finish()
        self.result.wall = wallclock.perf_counter() - started
        return self.result

    # Sources

    def start_source(self, flow):
        spec = flow.spec
        if spec.pattern in ("greedy", "chase"):
            for index in range(spec.depth):
                self.at(self.rng.uniform(0, 10 * US), self.arrive, flow)
        elif spec.pattern == "onoff":
            self.at(self.rng.expovariate(1 / spec.off_ns), self.toggle, flow)
        elif spec.pattern == "periodic":
            self.at(self.rng.uniform(0, 1e9 / spec.packets_per_s), self.periodic, flow)
        else:
            self.at(self.rng.expovariate(spec.packets_per_s / 1e9), self.poisson, flow)

    def toggle(self, now, flow):
        flow.on = not flow.on
        spec = flow.spec
        if flow.on:
            for index in range(spec.depth - len(flow.queue)):
                self.at(now + self.rng.uniform(0, 5 * US), self.arrive, flow)
        self.at(now + self.rng.expovariate(1 / (spec.on_ns if flow.on else spec.off_ns)), self.toggle, flow)

    def poisson(self, now, flow):
        if len(flow.queue) < 256:
            self.arrive(now, flow)
        self.at(now + self.rng.expovariate(flow.spec.packets_per_s / 1e9), self.poisson, flow)

    def periodic(self, now, flow):
        self.arrive(now, flow)
        period = 1e9 / flow.spec.packets_per_s
        self.at(now + self.rng.uniform(0.98 * period, 1.02 * period), self.periodic, flow)

    def refill_greedy(self, now, flow):
        if flow.spec.pattern == "chase":
            # Aim the next arrival between the dispatch and its reply
            self.at(now + self.rng.uniform(0.9 * US, 2.2 * US), self.arrive, flow)
        elif flow.spec.pattern not in ("poisson", "periodic") and flow.on:
            self.at(now + self.rng.uniform(0.2 * US, 3 * US), self.arrive, flow)

    # Scheduler side

    def arrive(self, now, flow):
        if flow.deleted:
            return
        if flow.spec.pattern != "poisson" and (not flow.on or len(flow.queue) >= flow.spec.depth):
            return
        length = self.rng.choice(flow.spec.lengths)
        flow.queue.append(length)
        state = self.scheduler.flows[flow.number]
        idle = state.count == 0
        activates = idle and not state.pending
        self.scheduler.arrival(flow.number, length)
        self.log(f"A {flow.number} {length}")
        if activates:
            self.started_waiting(now, flow)
        if idle:
            self.became_backlogged(flow)
        if activates:
            self.wake(now, flow.group)

    def ask(self, now, number):
        channel = self.channels[number]
        channel.refill(now)
        if channel.tokens < MAX_PACKET:
            self.at(now + (MAX_PACKET - channel.tokens) / BYTES_PER_NS + 1, self.ask, number)
            return
        group = number // CHANNELS_PER_GROUP
        if not channel.asking:
            channel.asking = True
            self.waiting[group].append(number)
        self.schedule_grant(now, group)

    def wake(self, now, group):
        for slot in range(CHANNELS_PER_GROUP):
            channel = self.channels[group * CHANNELS_PER_GROUP + slot]
            if channel.idle:
                channel.idle = False
                self.ask(now, channel.number)

    def schedule_grant(self, now, group):
        if self.outstanding[group] is None and not self.granting[group] and self.waiting[group]:
            self.granting[group] = True
            self.at(now + ENGINE_GAP_NS, self.grant, group)

    def grant(self, now, group):
        self.granting[group] = False
        if self.outstanding[group] is not None or not self.waiting[group]:
            return

        # Next waiting channel after the last one served
        waiting = self.waiting[group]
        last = self.last_slot[group]
        number = min(waiting, key=lambda number: (number % CHANNELS_PER_GROUP - last - 1) % CHANNELS_PER_GROUP)
        waiting.remove(number)
        self.last_slot[group] = number % CHANNELS_PER_GROUP
        channel = self.channels[number]
        channel.asking = False
        channel.refill(now)

        pick = self.scheduler.pick(number)
        self.log(format_pick(number, pick))
        if pick is None:
            channel.idle = True
            self.schedule_grant(now, group)
            return

        flow = self.flows[pick.flow]
        self.result.picks += 1
        if flow.written is not None:
            flow.written[1] += 1
        if not flow.queue or flow.queue[0] != pick.length:
            self.result.errors.append(f"{now / 1e6:.3f} ms: pick of {flow.spec.name} took {pick.length} bytes, "
                                      f"the queue head is {flow.queue[0] if flow.queue else 'empty'}")
        self.account(number, flow, pick.length, (pick.finish - pick.start) & TAG_MASK)
        flow.queue.popleft()
        channel.tokens -= pick.length
        self.outstanding[group] = (flow, pick.length)
        if flow.renewal == "pick":
            flow.renewal = None
            self.settle(flow, restarted=False)
        self.at(now + self.rng.uniform(0.3 * US, 1.0 * US), self.dispatch, flow, pick.length)
        self.at(now + 1, self.ask, number)
        self.refill_greedy(now, flow)

    def dispatch(self, now, flow, length):
        # The shell reads the next head now, and later arrivals may pass the reply
        head = flow.queue[0] if flow.queue else 0
        self.at(now + self.rng.uniform(0.3 * US, 1.5 * US), self.reply, flow, head, length)

    def reply(self, now, flow, head, length):
        state = self.scheduler.flows[flow.number]
        if head == 0 and state.count > 0:
            self.result.saved_replies += 1
        self.scheduler.reply(flow.number, head, length)
        self.log(f"R {flow.number} {head} {length}")
        self.outstanding[flow.group] = None
        if state.in_tree or state.parked:
            self.started_waiting(now, flow)
        if state.in_tree:
            self.wake(now, flow.group)
        self.schedule_grant(now, flow.group)

    # Shaper releases

    def hold(self, now, flow):
        state = self.scheduler.flows[flow.number]
        delay = signed(state.due - self.scheduler.now) / UNITS_PER_NS
        self.at(now + max(0.0, delay) + self.rng.uniform(0, 2 * SLOT_NS), self.release, flow)

    def release(self, now, flow):
        state = self.scheduler.flows[flow.number]
        self.scheduler.unpark(flow.number)
        self.log(f"E {flow.number}")
        self.started_waiting(now, flow, head_set=False)
        if state.in_tree:
            self.wake(now, flow.group)
            self.schedule_grant(now, flow.group)

    # Configuration writes

    def configure(self, flow):
        self.scheduler.config(flow.number, flow.iw, flow.bonded, flow.slot, flow.low, flow.profile)
        if self.extended:
            self.log(f"W {flow.number} {flow.iw} {flow.bonded} {flow.slot} {flow.low} {flow.profile}")
        else:
            self.log(f"W {flow.number} {flow.iw} {flow.bonded} {flow.slot}")

    def write_profile(self, now, profile, values):
        self.scheduler.set_profile(profile, *values)
        self.log(f"Y {profile} {' '.join(str(value) for value in values)}")

    def write(self, now):
        """One write to a random flow that the scenario lets change, then the next."""
        self.at(now + self.rng.uniform(0.5, 1.5) * WRITE_GAP_NS, self.write)
        candidates = [flow for flow in self.flows.values() if flow.spec.writes and not flow.deleted
                      and (flow.spec.writes != "class" or self.extended)]
        flow = self.rng.choice(candidates)
        kind = flow.spec.writes
        if kind == "profile":
            if not self.extended:
                return
            self.profile_choice ^= 1
            self.write_profile(now, 1, PROFILES[self.profile_choice])
            self.result.figures.writes += 1
            return
        if kind == "delete":
            flow.deleted = True
            self.at(now + DRAIN_POLL_NS, self.drained, flow)
            return
        if kind == "weight":
            flow.iw = self.rng.choice([value for value in WRITE_WEIGHTS if value != flow.iw])
        elif kind == "set":
            flow.bonded ^= 1
            flow.slot = self.rng.randrange(CHANNELS_PER_GROUP)
        elif kind == "slot":
            flow.slot = (flow.slot + self.rng.randrange(1, CHANNELS_PER_GROUP)) % CHANNELS_PER_GROUP
        elif kind == "class":
            if not self.scheduler.flows[flow.number].count:
                return
            flow.low ^= 1
        self.rewrite(now, flow)

    def rewrite(self, now, flow):
        state = self.scheduler.flows[flow.number]
        place = "idle" if state.count == 0 and not state.pending else (
            "pending" if state.pending else ("held" if state.parked else "waiting"))
        restarts = state.restart
        self.configure(flow)
        self.result.figures.writes += 1
        if state.restart and not restarts:
            self.result.figures.restarts += 1

        # A written flow leaves every comparison until it settles. The write itself
        # changes no competition, because the engine does not realign at a write.
        flow.settled = False
        flow.written = [place, 0, now]
        flow.renewal = self.renewal_after(state)
        pairs = self.pairs[flow.group]
        for key in [key for key in pairs if flow.number in key]:
            del pairs[key]
        self.steady[flow.group].pop(flow.number, None)

    def drained(self, now, flow):
        status = self.scheduler.status(flow.number)
        if status & 0x3FFFF & ~(1 << 17):
            self.at(now + DRAIN_POLL_NS, self.drained, flow)
            return
        if flow.queue:
            self.result.errors.append(f"{now / 1e6:.3f} ms: flow {flow.spec.name} reads idle with "
                                      f"{len(flow.queue)} packets queued")

        # Reuse the number for a new flow of another configuration
        flow.iw = self.rng.choice(WRITE_WEIGHTS)
        flow.bonded = self.rng.randrange(2)
        flow.slot = self.rng.randrange(CHANNELS_PER_GROUP)
        self.rewrite(now, flow)
        self.result.figures.reuses += 1
        self.at(now + REUSE_GAP_NS, self.reuse, flow)

    def reuse(self, now, flow):
        flow.deleted = False
        flow.on = True
        if flow.spec.pattern in ("greedy", "chase"):
            for index in range(flow.spec.depth):
                self.at(now + self.rng.uniform(0, 10 * US), self.arrive, flow)

    @staticmethod
    def renewal_after(state):
        # A write that leaves restart clear changed only iw. The tag it keeps was formed
        # at the old iw, so the flow is compared again only after its first pick that adds
        # an increment formed with the new one.
        return None if state.restart else "head"

    def started_waiting(self, now, flow, head_set=True):
        """Check where a written flow first starts waiting again and open its comparisons."""
        state = self.scheduler.flows[flow.number]
        if state.parked:
            self.hold(now, flow)
        if flow.written is not None:
            place, picks, written = flow.written
            allowed = 1 if place == "waiting" else 0
            if picks > allowed or state.restart or (state.in_tree and state.place != (flow.low, flow.set_index)):
                self.result.figures.settle_violations += 1
                self.result.errors.append(f"{now / 1e6:.3f} ms: flow {flow.spec.name} written while {place} "
                                          f"at {written / 1e6:.3f} ms starts waiting after {picks} picks")
            flow.written = None
            if flow.renewal is None:
                self.settle(flow, restarted=True)

        # A release brings no new head
        if flow.renewal == "head" and head_set:
            flow.renewal = "pick"

    def settle(self, flow, restarted):
        flow.settled = True
        if self.scheduler.flows[flow.number].count:
            self.became_backlogged(flow, changed=restarted)

    # Fairness

    def competition_changed(self, group):
        # Service across sets is compared only while no flow of the group starts or
        # stops, because fair shares move when the competition does. Each such change
        # marks the group for a realign, which brings every set up to V. A flow that
        # settles after an iw write joins at the next change, because it settles at a
        # pick that does not realign.
        self.steady[group] = {other.number: other.service for other in self.group_flows[group]
                              if self.scheduler.flows[other.number].count and other.checked}

    def became_backlogged(self, flow, changed=True):
        if changed:
            self.competition_changed(flow.group)
        if not flow.checked:
            return
        pairs = self.pairs[flow.group]
        for other in self.group_flows[flow.group]:
            if other is flow or self.scheduler.flows[other.number].count == 0 or not other.checked:
                continue
            first, second = sorted((flow, other), key=lambda item: item.number)
            pairs[(first.number, second.number)] = [first.service, second.service, 0, 0]

    def account(self, channel, flow, length, charge):
        figures = self.result.figures
        pairs = self.pairs[flow.group]
        if not flow.checked:
            flow.service += charge
            flow.bytes += length
            if self.scheduler.flows[flow.number].count == 0:
                self.competition_changed(flow.group)
            return

        # Less-served flow denied its own channel
        for other in self.group_flows[flow.group]:
            if other is flow or other.set_index == flow.set_index or channel not in other.channels:
                continue
            if not other.checked or not self.scheduler.flows[other.number].in_tree:
                continue
            if other.number not in self.steady[flow.group] or flow.number not in self.steady[flow.group]:
                continue
            steady = self.steady[flow.group]
            mine = flow.service - steady[flow.number]
            theirs = other.service - steady[other.number]
            self.result.cross_checks += 1
            tolerance = MAX_PACKET * max(flow.iw, other.iw)
            excess = mine - theirs
            if excess / tolerance > figures.cross_ratio:
                figures.cross_ratio = excess / tolerance
                figures.cross_value = excess
                figures.cross_pair = f"{flow.spec.name} over {other.spec.name} on channel {channel}"
            if excess > tolerance:
                figures.cross_violations += 1

        flow.service += charge
        flow.bytes += length

        # Same-set pairs, and pairs of peers in different sets
        peers = self.scenario.peers
        for other in self.group_flows[flow.group]:
            if other is flow:
                continue
            peer = other.set_index != flow.set_index
            if peer and not (flow.spec.name in peers and other.spec.name in peers):
                continue
            key = (min(flow.number, other.number), max(flow.number, other.number))
            base = pairs.get(key)
            if base is None:
                continue
            first, second = (flow, other) if key[0] == flow.number else (other, flow)
            difference = (first.service - base[0]) - (second.service - base[1])
            base[2] = max(base[2], difference)
            base[3] = min(base[3], difference)
            spread = base[2] - base[3]
            bound = CHANNELS_PER_GROUP * MAX_PACKET * max(flow.iw, other.iw)
            if peer:
                if spread / bound > figures.peer_ratio:
                    figures.peer_ratio = spread / bound
                    figures.peer_pair = f"{first.spec.name} and {second.spec.name}"
                if spread > bound:
                    figures.peer_violations += 1
                continue
            if spread / bound > figures.same_ratio:
                figures.same_ratio = spread / bound
                figures.same_value = spread
                figures.same_pair = f"{first.spec.name} and {second.spec.name}"
            if spread > bound:
                figures.same_violations += 1

        if self.scheduler.flows[flow.number].count == 0:
            for key in [key for key in pairs if flow.number in key]:
                del pairs[key]
            self.competition_changed(flow.group)

    def finish(self):
        result = self.result
        result.wraps = sum(self.scheduler.wraps)
        if self.scenario.expect_saved and result.saved_replies == 0:
            result.errors.append("no reply was overtaken by an arrival")
        if self.scenario.shares:
            first, second, target = self.scenario.shares
            named = {flow.spec.name: flow for flow in self.flows.values()}
            ratio = named[first].bytes / max(1, named[second].bytes)
            result.shares = f"{first}:{second} = {ratio:.3f} (weights {target:g}:1)"
            # Both flows stay backlogged, so the byte ratio must follow the weights
            result.share_ok = abs(ratio - target) / target < 0.02


def format_result(result):
    figures = result.figures
    status = "PASS" if result.ok else "FAIL"
    lines = [
        f"{status} variant {result.variant} {result.scenario}: {result.picks} picks in {result.seconds:g} s, "
        f"{result.wraps} group clock wraps, {result.saved_replies} replies overtaken by an arrival",
        f"  same set: worst spread {figures.same_ratio:.3f} of the bound ({figures.same_pair or 'no pair'}), "
        f"{figures.same_violations} over",
        f"  other set: worst excess {figures.cross_ratio:.3f} packets ({figures.cross_pair or 'no pair'}), "
        f"{figures.cross_violations} over one packet in {result.cross_checks} comparisons",
    ]
    if result.scenario == "writes":
        lines.append(f"  writes: {figures.writes} ({figures.restarts} set restart, {figures.reuses} numbers reused), "
                     f"{figures.settle_violations} flows not waiting in their new place after their next pick")
    if figures.peer_pair:
        lines.append(f"  peers: worst spread {figures.peer_ratio:.3f} of the bound ({figures.peer_pair}), "
                     f"{figures.peer_violations} over")
    if result.shares:
        lines.append(f"  shares {result.shares}")
    for error in result.errors[:10]:
        lines.append(f"  ERROR {error}")
    lines.append(f"  {result.wall:.1f} s of wall time")
    return "\n".join(lines)


def main(arguments):
    chosen = [scenario for scenario in scenarios() if scenario.default]
    if arguments.scenario:
        names = {scenario.name for scenario in scenarios()}
        unknown = [name for name in arguments.scenario if name not in names]
        if unknown:
            print(f"unknown scenario {', '.join(unknown)}; choose from {', '.join(sorted(names))}")
            return 1
        chosen = [scenario for scenario in scenarios() if scenario.name in arguments.scenario]

    passed = True
    for index, scenario in enumerate(chosen):
        trace = [] if arguments.write_ops else None
        seed = arguments.seed + index + (1000 if arguments.variant == "B" else 0)
        run = LongRun(arguments.variant, scenario, seed, arguments.seconds, unfair=arguments.unfair,
                      lift_idle=not arguments.old_activation, lag_limit=arguments.lag_limit,
                      lag_rule=arguments.lag_rule, trace=trace)
        result = run.run()
        print(format_result(result))
        sys.stdout.flush()
        passed = passed and result.ok and result.picks > 0
        if trace is not None:
            folder = Path(arguments.write_ops)
            folder.mkdir(parents=True, exist_ok=True)
            (folder / f"{arguments.variant}-{scenario.name}.ops.log").write_text("\n".join(trace) + "\n")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1
