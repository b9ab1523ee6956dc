"""Bit-exact model of the scheduler's tag engine and member sorters."""

from dataclasses import dataclass

TAG_MASK = 0xFFFF_FFFF
MAX_INCREMENT = 1 << 27
LAG_LIMIT = 1 << 29
MAX_PACKET = 1518
MIN_PACKET = 60
COUNT_MASK = (1 << 14) - 1
SEQ_MASK = 0xFFFF
CHANNELS_PER_GROUP = 4
SETS_PER_GROUP = 5
WIDE_SET = 4
LAG_RULES = ("fixed", "clock", "realign")

# Variant B: low-latency order and shaper
STAMP_MASK = 0xFFFF
PROFILES = 16
TIME_UNITS_PER_CYCLE = 16
RATE_MASK = (1 << 18) - 1
DEPTH_LIMIT = 1 << 30

# Unconfigured flows (iw 0) and their report in 0x0340
UNCONFIGURED_IW = 0xFFFF
REPORT_COUNT_LIMIT = 4095
FLOW_FIELD_MASK = 0xFFF


@dataclass(frozen=True)
class Variant:
    name: str
    channels: int
    groups: int
    flows_per_group: int

    @property
    def flows(self):
        return self.groups * self.flows_per_group


VARIANTS = {
    "A": Variant("A", 32, 8, 256),
    "B": Variant("B", 16, 4, 1024),
}


def signed(value):
    value &= TAG_MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def before(a, b):
    return signed(a - b) < 0


def tag_max(a, b):
    return b if before(a, b) else a


class TraceError(Exception):
    """An operation that the engine must never see in this state."""


@dataclass
class Pick:
    channel: int
    flow: int
    length: int
    start: int
    finish: int
    vclock: int
    seq: int


class FlowState:
    __slots__ = ("tag", "head", "increment", "count", "pending", "saved", "saved_valid",
                 "seq", "iw", "bonded", "slot", "picked_length", "place", "picked_from",
                 "restart", "low", "profile", "parked", "due", "covered", "theoretical")

    def __init__(self):
        self.iw = 0
        self.bonded = 0
        self.slot = 0
        self.low = 0
        self.profile = 0
        self.clear()

    def clear(self):
        self.tag = 0
        self.head = 0
        self.increment = 0
        self.count = 0
        self.pending = False
        self.saved = 0
        self.saved_valid = False
        self.seq = 0
        self.picked_length = 0
        self.restart = False
        # Where the flow waits, as (low, set) of its tree or low-latency list, kept apart
        # from its configuration because a write does not move a waiting flow
        self.place = None
        self.picked_from = 0
        self.parked = False
        self.due = 0
        self.covered = True
        # Theoretical times of the sustained and the peak bucket. None is a full bucket.
        self.theoretical = [None, None]

    @property
    def set_index(self):
        return WIDE_SET if self.bonded else self.slot

    @property
    def in_tree(self):
        return self.place is not None

    @property
    def charged_iw(self):
        return self.iw or UNCONFIGURED_IW


class GroupState:
    __slots__ = ("vclock", "set_clock", "offset", "members", "pending", "set_pending",
                 "low_order", "stamp", "changed")

    def __init__(self):
        self.clear()

    def clear(self):
        self.vclock = 0
        self.set_clock = [0] * SETS_PER_GROUP
        self.offset = [0] * SETS_PER_GROUP
        self.members = [set() for _ in range(SETS_PER_GROUP)]
        self.pending = 0
        self.set_pending = [0] * SETS_PER_GROUP
        self.low_order = [[] for _ in range(SETS_PER_GROUP)]
        self.stamp = 0
        self.changed = False


class Scheduler:
    """Sequential engine: one call per operation, in engine order.

    `unfair` exists so that the fairness checks can be seen to fail. With
    "wide" a pick always prefers the wide root, and with "flow-order" a set
    is ordered by flow number alone. `lift_idle=False` restores the earlier
    activation, which gave an idle set credit for its idle time, and
    `lag_limit` replaces D. Both are for studies only.

    In variant B a flow may be low-latency and may have a shaping profile.
    `unfair="low-last"` serves the fair queuer ahead of the low-latency
    order and `unfair="unshaped"` inserts a flow whatever its buckets hold,
    so that the checks on both can be seen to fail. A flow that the shaper
    releases with its tag behind its set clock starts at the set clock.

    `lag_rule="realign"`, the default and the rule of the RTL, acts when the
    competition changes. An activation or a pick that takes a flow's last
    packet marks the group, and the next pick of the group that finds a
    candidate first lifts every narrow set whose lowest waiting tag trails V,
    so that tag lands on V. Every pick
    raises the wide set's clock to V, so a bonded flow never starts below V,
    and an activation keeps a finish tag only within the increment of the
    flow's last packet. That increment is the product stored when the head
    was set, so a new inverse weight written while the flow was idle does not
    count. Equal keys of the narrow and the wide root go to the narrow one.
    "clock" is the earlier form, which lifted every narrow set's clock
    to V at the change itself and so pushed a backlogged flow a whole packet
    past V. "fixed" keeps only the lag limit D. Both are for studies.

    A configuration write may come at any time. It never moves a waiting
    flow, which keeps its place (tree or low-latency list of the set it
    started waiting in) until a pick takes it there, and that pick moves the
    clocks of that set. A write that changes the set or class, or finds the
    flow idle, sets restart, and the flow then starts at its set clock the
    next time it starts waiting.
    """

    def __init__(self, variant="A", unfair="", lift_idle=True, lag_limit=LAG_LIMIT, lag_rule="realign"):
        if lag_rule not in LAG_RULES:
            raise ValueError(f"unknown lag rule {lag_rule}; choose from {', '.join(LAG_RULES)}")
        self.variant = VARIANTS[variant] if isinstance(variant, str) else variant
        self.unfair = unfair
        self.lift_idle = lift_idle
        self.lag_limit = lag_limit
        self.lag_rule = lag_rule
        self.flows = [FlowState() for _ in range(self.variant.flows)]
        self.groups = [GroupState() for _ in range(self.variant.groups)]
        self.wraps = [0] * self.variant.groups
        self.extended = self.variant.name == "B"
        self.profiles = [(0, 0, 0, 0)] * PROFILES
        self.now = 0
        self.late = 0
        self.clear_unconfigured_report()

    # Addressing

    def flow(self, number):
        if not 0 <= number < self.variant.flows:
            raise TraceError(f"flow {number} is outside the {self.variant.flows} flows of variant {self.variant.name}")
        return self.flows[number]

    def group_of_flow(self, number):
        return number // self.variant.flows_per_group

    def check_channel(self, channel):
        if not 0 <= channel < self.variant.channels:
            raise TraceError(f"channel {channel} is outside the {self.variant.channels} channels of variant {self.variant.name}")

    @staticmethod
    def check_length(length, what):
        if not MIN_PACKET <= length <= MAX_PACKET:
            raise TraceError(f"{what} {length} is outside {MIN_PACKET}..{MAX_PACKET}")

    # Sorted sets

    def root(self, group, set_index):
        members = self.groups[group].members[set_index]
        best = None
        best_tag = 0
        for number in members:
            tag = self.flows[number].tag
            if self.unfair == "flow-order":
                if best is None or number < best:
                    best, best_tag = number, tag
            elif best is None or before(tag, best_tag) or (tag == best_tag and number < best):
                best, best_tag = number, tag
        if best is not None and len(members) > 2 and not self.unfair:
            # The order is total only while a set spans less than half the
            # tag range, so a wider spread is reported rather than resolved.
            for number in members:
                if before(self.flows[number].tag, best_tag):
                    raise TraceError(f"tags of set {set_index} in group {group} span more than half the tag range")
        return best

    def insert(self, number, state):
        if state.in_tree or state.parked:
            raise TraceError(f"flow {number} is already in its tree")
        group = self.groups[self.group_of_flow(number)]
        set_index = state.set_index
        if self.extended:
            due = self.due_time(state)
            state.covered = due is None
            if due is not None and self.unfair != "unshaped":
                state.parked = True
                state.due = due
                return
            if state.low:
                group.low_order[set_index].append((group.stamp, number))
                group.stamp = (group.stamp + 1) & STAMP_MASK
                state.place = (1, set_index)
                return
        group.members[set_index].add(number)
        state.place = (0, set_index)

    def remove(self, number, state):
        _, set_index = state.place
        self.groups[self.group_of_flow(number)].members[set_index].discard(number)
        state.place = None

    def release(self, number, state):
        group = self.groups[self.group_of_flow(number)]
        group.pending -= 1
        group.set_pending[state.picked_from] -= 1
        state.pending = False

    def restart(self, number, state):
        """Start a flow that was written at its set clock, where it starts waiting."""
        if not state.restart:
            return
        group = self.groups[self.group_of_flow(number)]
        state.tag = group.set_clock[state.set_index]
        state.restart = False
        self.competition_changed(group)

    # Shaper

    def effective_times(self, state):
        """Bucket times after the clamp to the depth, or None for an unshaped flow."""
        if not state.profile:
            return None
        if self.now is None:
            raise TraceError("operation on a shaped flow without its time")
        sustained, sustained_depth, peak, peak_depth = self.profiles[state.profile]
        times = []
        for index, depth in ((0, sustained_depth), (1, peak_depth)):
            floor = (self.now - depth) & TAG_MASK
            stored = state.theoretical[index]
            times.append(floor if stored is None else tag_max(stored, floor))
        return times, (sustained, peak)

    def due_time(self, state):
        """None when both buckets cover the head packet, else the time at which they will."""
        found = self.effective_times(state)
        if found is None:
            return None
        times, rates = found
        due = None
        for time, rate in zip(times, rates):
            ready = (time + state.head * rate) & TAG_MASK
            if signed(ready - self.now) > 0:
                due = ready if due is None else tag_max(due, ready)
        return due

    def charge(self, number, state, length):
        found = self.effective_times(state)
        if found is None:
            return
        if not state.covered:
            raise TraceError(f"flow {number} picked at {self.now}, but its last check did not find it covered")
        times, rates = found
        for index, (time, rate) in enumerate(zip(times, rates)):
            # A profile written after the check can leave X ahead of t, which is allowed
            state.theoretical[index] = (time + length * rate) & TAG_MASK

    def unpark(self, number):
        state = self.flow(number)
        if not self.extended or not state.parked:
            raise TraceError(f"release of flow {number}, which is not held by the shaper")
        if signed(self.now - state.due) > 0:
            self.late = max(self.late, (self.now - state.due) & TAG_MASK)
        state.parked = False

        # A tag left behind its set clock while the flow was held starts at the clock
        clock = self.groups[self.group_of_flow(number)].set_clock[state.set_index]
        if before(state.tag, clock):
            state.tag = clock
        self.restart(number, state)
        self.insert(number, state)

    def set_profile(self, profile, sustained, sustained_depth, peak, peak_depth):
        if not self.extended:
            raise TraceError(f"variant {self.variant.name} has no shaper")
        if not 1 <= profile < PROFILES:
            raise TraceError(f"profile {profile} is out of range")
        for rate in (sustained, peak):
            if not 0 <= rate <= RATE_MASK:
                raise TraceError(f"rate {rate} of profile {profile} is out of range")
        for depth in (sustained_depth, peak_depth):
            if not 0 <= depth < DEPTH_LIMIT:
                raise TraceError(f"depth {depth} of profile {profile} is out of range")
        self.profiles[profile] = (sustained, sustained_depth, peak, peak_depth)

    # Low-latency order

    def pick_low(self, channel, group_index, slot):
        """The oldest low-latency flow whose set holds the channel, or None."""
        group = self.groups[group_index]
        best = None
        for index in (slot, WIDE_SET):
            if group.low_order[index]:
                stamp, number = group.low_order[index][0]
                if best is None or (stamp - best[0]) & STAMP_MASK >= 0x8000:
                    best = (stamp, number, index)
        return best

    def serve_low(self, channel, group_index, best):
        group = self.groups[group_index]
        _, number, index = best
        group.low_order[index].pop(0)
        state = self.flows[number]
        state.place = None
        length = state.head
        self.charge(number, state, length)
        if state.count == 1 and self.unfair != "low-no-lift":
            self.competition_changed(group)
        state.count -= 1
        state.pending = True
        state.picked_length = length
        state.picked_from = index
        group.pending += 1
        group.set_pending[index] += 1
        seq = state.seq
        state.seq = (seq + 1) & SEQ_MASK
        return Pick(channel, number, length, state.tag, state.tag, group.vclock, seq)

    # Operations

    def activate(self, number, state, length):
        group = self.groups[self.group_of_flow(number)]
        set_index = state.set_index

        # A set that wakes up starts at the group clock. The realign rule leaves
        # this to the next pick, which lifts the set by its new root.
        if (self.lift_idle and self.lag_rule != "realign" and not group.members[set_index]
                and not group.set_pending[set_index]):
            if signed(group.set_clock[set_index] + group.offset[set_index] - group.vclock) < 0:
                group.offset[set_index] = (group.vclock - group.set_clock[set_index]) & TAG_MASK
        clock = group.set_clock[set_index]
        window = MAX_INCREMENT
        if self.lag_rule != "fixed":
            self.competition_changed(group)
            window = state.increment
        ahead = signed(state.tag - clock)
        if not 0 <= ahead <= window:
            state.tag = clock
        self.restart(number, state)
        self.set_head(number, state, length)
        self.insert(number, state)

    def set_head(self, number, state, length):
        state.head = length
        state.increment = length * state.charged_iw
        if state.iw == 0:
            self.unconfigured_any = True
            self.unconfigured_count = min(self.unconfigured_count + 1, REPORT_COUNT_LIMIT)
            self.unconfigured_last = number

    def clear_unconfigured_report(self):
        self.unconfigured_any = False
        self.unconfigured_count = 0
        self.unconfigured_last = 0

    def unconfigured_report(self):
        """Register 0x0340 as the engine would read it."""
        return (int(self.unconfigured_any) << 31 | self.unconfigured_count << 16
                | self.unconfigured_last & FLOW_FIELD_MASK)

    def status(self, number):
        """Register 0xD000 + f: restart, pending and count."""
        state = self.flow(number)
        return int(state.restart) << 17 | int(state.pending) << 16 | state.count

    def competition_changed(self, group):
        if self.lag_rule == "clock":
            self.lift_clocks(group)
        elif self.lag_rule == "realign":
            group.changed = True

    @staticmethod
    def lift_clocks(group):
        for index in range(WIDE_SET):
            if signed(group.set_clock[index] + group.offset[index] - group.vclock) < 0:
                group.offset[index] = (group.vclock - group.set_clock[index]) & TAG_MASK

    def realign(self, group_index):
        """Lift every narrow set whose lowest waiting tag trails V, so that tag lands on V.

        The set clock is raised to the root's tag with it, which keeps C + O at V.
        A root behind its set clock (a shaped flow released late) is lifted only
        as far as the clock.
        """
        group = self.groups[group_index]
        group.changed = False
        for index in range(WIDE_SET):
            clock = group.set_clock[index]
            root = self.root(group_index, index)
            if root is not None:
                clock = tag_max(clock, self.flows[root].tag)
            if signed(clock + group.offset[index] - group.vclock) < 0:
                group.set_clock[index] = clock
                group.offset[index] = (group.vclock - clock) & TAG_MASK

    def arrival(self, number, length):
        state = self.flow(number)
        self.check_length(length, "arrival length")
        if state.count == COUNT_MASK:
            raise TraceError(f"packet count of flow {number} overflows")

        if state.pending:
            if state.count == 0:
                state.saved = length
                state.saved_valid = True
        elif state.count == 0:
            self.activate(number, state, length)
        state.count += 1

    def reply(self, number, head_length, dispatched_length):
        state = self.flow(number)
        if not state.pending:
            raise TraceError(f"reply for flow {number}, which has no pick outstanding")
        if head_length:
            self.check_length(head_length, "head length")
        if dispatched_length not in (0, state.picked_length):
            raise TraceError(f"reply for flow {number} dispatched {dispatched_length} bytes, the pick took {state.picked_length}")

        self.release(number, state)
        saved_valid = state.saved_valid
        state.saved_valid = False

        # A void dispatch means the shell had already lost the queue
        if dispatched_length == 0:
            state.count = 0
            return
        if state.count == 0:
            return

        if head_length:
            length = head_length
        elif saved_valid:
            length = state.saved
        else:
            raise TraceError(f"reply for flow {number} reports an empty queue, but {state.count} packets are counted")
        self.restart(number, state)
        self.set_head(number, state, length)
        self.insert(number, state)

    def announce(self, number, length, count):
        state = self.flow(number)
        self.check_length(length, "announced head length")
        if not 1 <= count <= COUNT_MASK:
            raise TraceError(f"announced count {count} of flow {number} is out of range")
        if state.in_tree:
            raise TraceError(f"announce for flow {number}, which is already in its tree")
        if state.pending:
            self.release(number, state)
        state.count = count
        state.pending = False
        state.saved_valid = False
        self.activate(number, state, length)

    def clear(self):
        for state in self.flows:
            state.clear()
        for group in self.groups:
            group.clear()

    def config(self, number, iw, bonded, slot, low=0, profile=0):
        state = self.flow(number)
        if not 0 <= iw <= 0xFFFF:
            raise TraceError(f"inverse weight {iw} of flow {number} is out of range")
        if bonded not in (0, 1) or not 0 <= slot < CHANNELS_PER_GROUP:
            raise TraceError(f"channel set {bonded} {slot} of flow {number} is out of range")
        if (low or profile) and not self.extended:
            raise TraceError(f"variant {self.variant.name} has no low-latency class or shaper")
        if low not in (0, 1) or not 0 <= profile < PROFILES:
            raise TraceError(f"class {low} or profile {profile} of flow {number} is out of range")

        # Restart when the place changes or the flow is idle
        moved = (WIDE_SET if bonded else slot) != state.set_index or low != state.low
        if moved or (state.count == 0 and not state.pending):
            state.restart = True
        state.iw = iw
        state.bonded = bonded
        state.slot = slot
        state.low = low
        state.profile = profile

    def pick(self, channel):
        self.check_channel(channel)
        group_index = channel // CHANNELS_PER_GROUP
        slot = channel % CHANNELS_PER_GROUP
        group = self.groups[group_index]
        if group.pending:
            raise TraceError(f"pick on channel {channel} while group {group_index} has a pick outstanding")

        # Low-latency flows go first
        low = self.pick_low(channel, group_index, slot) if self.extended else None
        if low is not None and self.unfair != "low-last":
            return self.serve_low(channel, group_index, low)

        # Choose between the narrow and the wide root
        narrow = self.root(group_index, slot)
        wide = self.root(group_index, WIDE_SET)
        if narrow is None and wide is None:
            return self.serve_low(channel, group_index, low) if low is not None else None
        if low is not None:
            raise TraceError(f"low-latency flow {low[1]} waits while channel {channel} serves the fair queuer")
        if group.changed:
            self.realign(group_index)
        if narrow is None:
            number = wide
        elif wide is None:
            number = narrow
        else:
            narrow_key = self.flows[narrow].tag + group.offset[slot]
            wide_key = self.flows[wide].tag + group.offset[WIDE_SET]
            if self.unfair == "wide":
                number = wide
            elif before(narrow_key, wide_key):
                number = narrow
            elif before(wide_key, narrow_key):
                number = wide
            elif self.lag_rule == "realign":
                # A bonded flow starting at V waits behind a narrow root lifted to V
                number = narrow
            else:
                number = min(narrow, wide)

        state = self.flows[number]
        _, set_index = state.place
        start = state.tag
        length = state.head
        if self.extended:
            self.charge(number, state, length)

        # Clocks
        group.set_clock[set_index] = tag_max(group.set_clock[set_index], start)
        old_vclock = group.vclock
        group.vclock = tag_max(group.vclock, (start + group.offset[set_index]) & TAG_MASK)
        if group.vclock < old_vclock:
            self.wraps[group_index] += 1
        for index in range(SETS_PER_GROUP):
            lag = signed(group.set_clock[index] + group.offset[index] - group.vclock)
            if lag < -self.lag_limit:
                group.offset[index] = (group.vclock - self.lag_limit - group.set_clock[index]) & TAG_MASK

        if self.lag_rule != "fixed":
            wide_clock = group.set_clock[WIDE_SET] + group.offset[WIDE_SET]
            if before(wide_clock, group.vclock):
                group.set_clock[WIDE_SET] = (group.vclock - group.offset[WIDE_SET]) & TAG_MASK
            if state.count == 1:
                self.competition_changed(group)

        # Flow
        state.tag = (start + state.increment) & TAG_MASK
        state.count -= 1
        state.pending = True
        state.picked_length = length
        state.picked_from = set_index
        group.pending += 1
        group.set_pending[set_index] += 1
        self.remove(number, state)
        seq = state.seq
        state.seq = (seq + 1) & SEQ_MASK
        return Pick(channel, number, length, start, state.tag, group.vclock, seq)


# Trace text

OP_FIELDS = {"A": 2, "R": 3, "N": 3, "X": 0, "W": 4, "P": 6, "E": 1, "Y": 5}
# Variant B writes the class and profile with each configuration
WIDE_CONFIG_FIELDS = 6


def parse_op(line):
    """Return (kind, fields) or None for a blank or comment line."""
    op = parse_timed_op(line)
    return None if op is None else op[:2]


def parse_timed_op(line):
    """Return (kind, fields, time) or None for a blank or comment line.

    A line may end in @t, the engine time of the operation in variant B, and
    time is None without it.
    """
    text = line.split("#", 1)[0].strip()
    if not text:
        return None
    words = text.split()
    time = None
    if words[-1].startswith("@"):
        try:
            time = int(words.pop()[1:], 10)
        except ValueError:
            raise ValueError(f"unparsed line: {line.rstrip()}") from None
        if not words or not 0 <= time <= TAG_MASK:
            raise ValueError(f"unparsed line: {line.rstrip()}")
    kind = words[0]
    sizes = (OP_FIELDS.get(kind), WIDE_CONFIG_FIELDS if kind == "W" else None)
    if len(words) - 1 not in sizes:
        raise ValueError(f"unparsed line: {line.rstrip()}")
    try:
        fields = [int(word, 10) for word in words[1:]]
    except ValueError:
        raise ValueError(f"unparsed line: {line.rstrip()}") from None
    return kind, fields, time


def format_pick(channel, pick):
    if pick is None:
        return f"P {channel} -1 0 0 0 0"
    return f"P {channel} {pick.flow} {pick.length} {pick.start} {pick.finish} {pick.vclock}"


def apply_op(scheduler, kind, fields):
    """Apply one non-pick operation."""
    if kind == "E":
        scheduler.unpark(*fields)
    elif kind == "Y":
        scheduler.set_profile(*fields)
    elif kind == "A":
        scheduler.arrival(*fields)
    elif kind == "R":
        scheduler.reply(*fields)
    elif kind == "N":
        scheduler.announce(*fields)
    elif kind == "X":
        scheduler.clear()
    elif kind == "W":
        scheduler.config(*fields)
    else:
        raise ValueError(f"not an operation: {kind}")


def flushed_answers(lines):
    """Line numbers of empty picks that only precede a clear.

    The engine answers every pick request it holds with nothing before it
    takes EV_CLEAR, whatever the model would have picked.
    """
    flushed = set()
    waiting = []
    for number, line in enumerate(lines, 1):
        try:
            op = parse_op(line)
        except ValueError:
            return flushed
        if op is None:
            continue
        kind, fields = op
        if kind == "P" and fields[1] == -1:
            waiting.append(number)
            continue
        if kind == "X":
            flushed.update(waiting)
        waiting = []
    return flushed


@dataclass
class CheckResult:
    ok: bool
    message: str
    lines: int = 0
    ops: int = 0
    picks: int = 0
    found: int = 0
    wraps: int = 0
    late: int = 0


def check_trace(lines, variant, unfair="", lift_idle=True, lag_rule="realign", scheduler=None):
    """Replay a recorded trace and compare every pick with the model (or with `scheduler`)."""
    if scheduler is None:
        scheduler = Scheduler(variant, unfair=unfair, lift_idle=lift_idle, lag_rule=lag_rule)
    result = CheckResult(False, "", 0)
    flushed = flushed_answers(lines)
    for number, line in enumerate(lines, 1):
        result.lines = number
        try:
            op = parse_timed_op(line)
        except ValueError as error:
            result.message = f"line {number}: {error}"
            return result
        if op is None:
            continue
        kind, fields, scheduler.now = op
        result.ops += 1

        try:
            if kind != "P":
                apply_op(scheduler, kind, fields)
                continue
            channel = fields[0]
            if number in flushed:
                result.picks += 1
                continue
            pick = scheduler.pick(channel)
        except TraceError as error:
            result.message = f"line {number}: {error}"
            return result

        result.picks += 1
        expected = format_pick(channel, pick)
        recorded = "P " + " ".join(str(field) for field in fields)
        if expected != recorded:
            result.message = (f"line {number}: pick differs\n"
                              f"  trace: {recorded}\n"
                              f"  model: {expected}  (P channel flow length S F V)")
            return result
        if pick is not None:
            result.found += 1

    result.wraps = sum(scheduler.wraps)
    result.late = scheduler.late
    if result.ops == 0:
        result.message = "no operations in the trace"
        return result
    result.ok = True
    result.message = (f"{result.ops} operations, {result.picks} picks "
                      f"({result.found} found) match the model")
    return result
