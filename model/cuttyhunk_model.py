"""Cuttyhunk-CP reference model"""

import bisect
from dataclasses import dataclass, field

TICKS = 64
STAMP_MOD = 1 << 16
CANDIDATES = 3
SUM_MAX = 4095
RECENT_CYCLES = 192
START_CYCLES = 256
WINDOW_BEHIND = 960 * TICKS
EDGE_CYCLES = 64
CONFIRM_CYCLES = 128
HEARD_AHEAD_CYCLES = 32
ANCHOR_CYCLES = 192
FOLLOW_CYCLES = 320
STORE_DEPTH = 256
FRAMER_DEPTH = 8
EVENT_CYCLES = 20

# register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
CLUSTER_WINDOW = 0x03
PROMPT_WINDOW = 0x04
DELAY = 0x05
COMPTON_EDGE = 0x06
ENERGY_WINDOW = 0x07
PAIR_MASK = 0x08
LAG_LIMIT = 0x09
PROBE_COUNT = 0x0A
PROBE_CYCLES0 = 0x0B
PROBE_CYCLES1 = 0x0C
OCCUPANCY = 0x0D
OFFSET_BASE = 0x10
COUNTER_BASE = 0x20
SCATTER_BASE = 0x40

ID_VALUE = 0x43485001

COUNTER_NAMES = [
    "SINGLES0", "SINGLES1", "PROMPT", "DELAYED", "MULTIPLE", "MASKED",
    "EVENT_DROP", "STORE_DROP",
    "PARITY0", "PARITY1", "PARITY2", "PARITY3",
    "FORMAT0", "FORMAT1", "FORMAT2", "FORMAT3",
    "LATE0", "LATE1", "LATE2", "LATE3",
    "SINGLE_DROP",
]
COUNTER = {name: number for number, name in enumerate(COUNTER_NAMES)}

# control bits
COUNTER_CLEAR = 1 << 8
OUTPUT_RESET = 1 << 9
PROBE_ARM = 1 << 10
STATUS_CLEAR = 1 << 11

# status bits
STATUS_RELEASE_VALID = 1 << 14
STATUS_FLUSH_DONE = 1 << 15
STATUS_FLUSH = 1 << 16
STATUS_ACCEPT = 1 << 17
STATUS_OFFSET_REFUSED = 1 << 18


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def scatter_reset(index):
    return 64 + 8 * index if index <= 21 else 0


def register_resets():
    values = {
        ID: ID_VALUE, CONTROL: 0, STATUS: 0, CLUSTER_WINDOW: 32,
        PROMPT_WINDOW: 40, DELAY: 32, COMPTON_EDGE: 341,
        ENERGY_WINDOW: 0x028A015E, PAIR_MASK: 0xFFFF, LAG_LIMIT: 256,
        PROBE_COUNT: 0, PROBE_CYCLES0: 0, PROBE_CYCLES1: 0, OCCUPANCY: 0,
    }
    for module in range(8):
        values[OFFSET_BASE + module] = 0
    for number in range(len(COUNTER_NAMES)):
        values[COUNTER_BASE + number] = 0
    for index in range(32):
        values[SCATTER_BASE + index] = scatter_reset(index)
    return values


def stored_value(address, data):
    """Value that a write leaves in a read-write register, or None."""
    data &= 0xFFFFFFFF
    if address == CONTROL:
        return data & 0xFF
    if address in (CLUSTER_WINDOW, PROMPT_WINDOW, COMPTON_EDGE):
        return data & 0x3FF
    if address == DELAY:
        return min(max(data & 0x7F, 8), 64)
    if address == ENERGY_WINDOW:
        return data & 0x03FF03FF
    if address == PAIR_MASK:
        return data & 0xFFFF
    if address == LAG_LIMIT:
        return min(data & 0x1FF, 256)
    if address == PROBE_COUNT:
        return data & 0xFFFF
    if OFFSET_BASE <= address < OFFSET_BASE + 8:
        return data & 0xFFF
    if SCATTER_BASE <= address < SCATTER_BASE + 32:
        return data & 0xFF
    return None


# lane words

def lane_modules(lane):
    return (2 * lane, 2 * lane + 1)


def encode_word(module, row, col, stamp, energy, parity_error=False):
    word = ((module & 7) << 37) | ((row & 31) << 32) | ((col & 31) << 27)
    word |= ((stamp % STAMP_MOD) << 11) | ((energy & 0x3FF) << 1)
    parity = bin(word).count("1") & 1
    word |= parity
    if parity_error:
        word ^= 1
    return word


def decode_word(word):
    return {
        "module": (word >> 37) & 7,
        "row": (word >> 32) & 31,
        "col": (word >> 27) & 31,
        "stamp": (word >> 11) & 0xFFFF,
        "energy": (word >> 1) & 0x3FF,
        "parity_ok": bin(word).count("1") % 2 == 0,
    }


@dataclass
class LaneWord:
    """A word and the cycle at which its board sends it. An open word's outcome is left open, because the
    specification lets it be either taken or dropped as late."""
    send: int
    word: int
    beats: int = 10
    note: str = ""
    open: bool = False


@dataclass
class MarkerRun:
    """Markers that the testbench makes itself, one every period cycles,
    the first stamped first and each later one step ticks on."""
    start: int
    end: int
    period: int
    first: int
    step: int


@dataclass
class Timing:
    """Latencies that the specification leaves open, in core cycles.

    Each lane's words also take a lane-dependent extra time (skew), because
    the lanes' clocks and synchronizers are independent."""
    name: str
    word: float
    config: int
    stop: int
    release: int
    skew: tuple = (0, 0, 0, 0)
    open_shift: int = 0


TIMINGS = [
    Timing("early", 15.0, 2, 2, 0),
    Timing("late", 27.0, 9, 7, 3),
    Timing("early words", 15.0, 9, 7, 3),
    Timing("late words", 27.0, 2, 2, 0),
    Timing("lanes 0 and 2 late", 21.0, 5, 4, 1, (3, -3, 3, -3)),
    Timing("lanes 1 and 3 late", 21.0, 5, 4, 1, (-3, 3, -3, 3)),
    Timing("outer lanes late", 21.0, 5, 4, 1, (3, -3, -3, 3)),
]

# Open words also reach the ingress this many cycles early or late, so that both of their outcomes are seen
OPEN_TIMINGS = [
    Timing("open words early", 15.0, 2, 2, 0, open_shift=-8),
    Timing("open words late", 15.0, 2, 2, 0, open_shift=8),
]

RX_PERIODS_NS = [10.00, 10.04, 9.97, 10.07]


@dataclass
class Hit:
    lane: int
    module: int
    row: int
    col: int
    energy: int
    time: int
    segment: int
    arrival: int
    order: int
    open: bool = False

    @property
    def plate(self):
        return self.module >> 2

    @property
    def plate_row(self):
        return 23 * ((self.module >> 1) & 1) + self.row

    @property
    def plate_col(self):
        return 23 * (self.module & 1) + self.col


@dataclass
class Single:
    plate: int
    module: int
    row: int
    col: int
    energy: int
    time: int
    segment: int
    hits: list = field(default_factory=list)
    ready: int = 0


@dataclass
class Event:
    delayed: bool
    single0: Single
    single1: Single
    difference: int
    segment: int
    ready: int = 0

    def bits(self, sequence=0):
        s0, s1 = self.single0, self.single1
        value = (1 if self.delayed else 0) << 79
        value |= (s0.module & 3) << 77
        value |= s0.row << 72
        value |= s0.col << 67
        value |= (s0.energy & 0x3FF) << 57
        value |= ((s1.module - 4) & 3) << 55
        value |= s1.row << 50
        value |= s1.col << 45
        value |= (s1.energy & 0x3FF) << 35
        value |= (s0.time % STAMP_MOD) << 19
        value |= (self.difference & 0xFFF) << 7
        value |= sequence & 0x7F
        return value


class Ambiguous(Exception):
    pass


# ingress and release, cycle by cycle

class LaneState:
    def __init__(self):
        self.joined = False
        self.last = 0
        self.recent_until = -1


class Ingress:
    """Lane ingress and release unit over a whole run, for one timing."""

    def __init__(self, timing, scenario):
        self.timing = timing
        self.scenario = scenario
        self.registers = register_resets()
        self.counters = []
        self.hits = []
        self.segment = 0
        self.segment_starts = [0]
        self.segment_ends = {}
        self.release_log = {0: []}
        self.status_log = []
        self.decisions = []
        self.placed = {}
        self.events = []
        self.stores = [[] for _ in range(8)]
        self.store_max = [0] * 8
        self.accept = True
        self.flushing = False
        self.in_reset = False
        self.order = 0
        self.live = []
        self.time_log = ([], [])
        self.epochs = []
        self.reset_time(0)
        self.reset_state()

    def reset_state(self):
        self.lanes = [LaneState() for _ in range(4)]
        self.release_valid = False
        self.release = 0
        self.first_word_cycle = None
        self.taken_cycle = None
        self.stores = [[] for _ in range(8)]
        self.live = []

    def reset_time(self, cycle):
        self.time = None
        self.time_cycle = cycle
        self.restart_count(cycle)
        self.end_check()
        self.time_log[0].append(cycle)
        self.time_log[1].append(None)
        self.epochs.append([cycle, None])

    def restart_count(self, cycle):
        self.unconfirmed = 0
        self.count_cycle = cycle

    def start_check(self, cycle):
        self.restart_count(cycle)
        self.checking = True
        self.noted = None

    def end_check(self):
        self.checking = False
        self.noted = None

    def advance_count(self, cycle):
        """Count the cycles up to this one in which the check of T runs, the lanes accept words and a lane is
        recent."""
        if self.accept and self.time is not None and self.checking:
            recent_end = max([min(cycle, lane.recent_until) for lane in self.lanes] + [self.count_cycle])
            self.unconfirmed += recent_end - self.count_cycle
        self.count_cycle = cycle

    def set_time(self, cycle, value):
        self.time = value
        self.time_cycle = cycle
        self.time_log[0].append(cycle)
        self.time_log[1].append(value)

    def time_at(self, cycle):
        """T at a cycle, or None while it is invalid."""
        cycles, values = self.time_log
        index = bisect.bisect_right(cycles, cycle) - 1
        if index < 0 or values[index] is None:
            return None
        return values[index] + (cycle - cycles[index]) * TICKS

    def extend(self, cycle, stamp, state, recent, lane):
        """Wide time of a taken word's stamp, and T's anchor, rise and confirmation.

        The RTL raises T two cycles after the word, to the word's time plus those two cycles; the model does it at
        once."""
        # anchor T on the first word after rst_n
        if self.time is None:
            self.set_time(cycle, stamp)
            self.restart_count(cycle)
            self.end_check()
            self.epochs[-1][1] = cycle
            return stamp

        # place the stamp in the window from 960 cycles before T to 64 cycles after it
        now = self.time + (cycle - self.time_cycle) * TICKS
        wide = self.in_window(now, stamp)

        # move a word just below the window's upper end into a noted word's period, or place a recent lane's word at
        # or after L
        early = self.across_edge(now, wide)
        if early:
            wide -= STAMP_MOD
        elif recent:
            wide = max(wide, state.last + (stamp - state.last) % STAMP_MOD)

        # take T after 192 counted cycles of a restart's check without a confirmation
        if self.checking and self.unconfirmed >= ANCHOR_CYCLES:
            self.set_time(cycle, wide)
            self.end_check()
            self.events.append((cycle, "T taken by lane %d" % lane))
            return wide
        if early:
            self.events.append((cycle, "lane %d placed a period early" % lane))
            return wide

        # note the least whole cycles after the window's lower end
        if self.checking:
            cycles = (wide - (now - WINDOW_BEHIND)) // TICKS
            if cycles < EDGE_CYCLES:
                self.noted = cycles if self.noted is None else min(self.noted, cycles)
                self.events.append((cycle, "lane %d noted %d cycles into the window" % (lane, cycles)))

        # confirm T, and raise it to a later word
        if wide >= now - CONFIRM_CYCLES * TICKS:
            if self.checking:
                self.events.append((cycle, "T confirmed by lane %d" % lane))
            self.unconfirmed = 0
            self.end_check()
        if wide > now:
            self.set_time(cycle, wide)
        return wide

    @staticmethod
    def in_window(now, stamp):
        """Wide time of a stamp in the window from 960 cycles before T to 64 cycles after it."""
        floor = now - WINDOW_BEHIND
        return floor + (stamp - floor) % STAMP_MOD

    def across_edge(self, now, place):
        """Whether a word of the check placed in the last 64 cycles of the window has more whole cycles after T than
        the least noted count, so that it lies less than 64 cycles before a noted word's stamp."""
        if not self.checking or self.noted is None or not now <= place < now + EDGE_CYCLES * TICKS:
            return False
        return (place - now) // TICKS > self.noted

    def judge_discarded(self, cycle, lane, stamp):
        """A disabled lane's word in a restart's check: it confirms T from 128 cycles before it to 32 cycles after
        it, unless it lies across the window's edge from a noted word, and never moves T.

        The model judges such words only while the lanes accept words, and a case whose outcome would hang on a
        word discarded during stop is refused."""
        if self.time is None or not self.checking:
            return
        now = self.time + (cycle - self.time_cycle) * TICKS
        place = self.in_window(now, stamp)
        if not now - CONFIRM_CYCLES * TICKS <= place < now + HEARD_AHEAD_CYCLES * TICKS:
            return
        if self.across_edge(now, place):
            return
        if not self.accept:
            raise Ambiguous("%s: a word of disabled lane %d at cycle %d during stop lies within %d cycles of T"
                            % (self.scenario.name, lane, cycle, CONFIRM_CYCLES))
        self.advance_count(cycle)
        self.unconfirmed = 0
        self.end_check()
        self.events.append((cycle, "T confirmed by disabled lane %d" % lane))

    def receiver_error(self, lane, item, fields):
        """The receiver's check that a word fails, or None."""
        marker = fields["row"] == 31 and fields["col"] == 31
        if item.beats < 10:
            return "FORMAT"
        if not fields["parity_ok"]:
            return "PARITY"
        if fields["module"] not in lane_modules(lane) or (
                not marker and (fields["row"] > 22 or fields["col"] > 22)):
            return "FORMAT"
        return None

    def enabled(self, lane):
        return bool(self.registers[CONTROL] >> lane & 1)

    def lane_reset(self, lane):
        return bool(self.registers[CONTROL] >> (4 + lane) & 1)

    def offset(self, module):
        return sext(self.registers[OFFSET_BASE + module], 12)

    def min_offset(self, lane):
        return min(self.offset(m) for m in lane_modules(lane))

    def window(self):
        return self.registers[CLUSTER_WINDOW]

    def count(self, cycle, name, note=""):
        self.counters.append((cycle, COUNTER[name], note))

    def watermark(self, lane):
        return self.lanes[lane].last + self.min_offset(lane)

    def word(self, cycle, lane, item):
        """One word taken from the lane FIFO by the ingress."""
        state = self.lanes[lane]
        fields = decode_word(item.word)
        if self.in_reset or self.lane_reset(lane):
            self.decisions.append((item, "discarded"))
            return

        # a disabled lane's word that passes the receiver is judged against T, and discarded
        if not self.enabled(lane):
            if self.receiver_error(lane, item, fields) is None:
                self.judge_discarded(cycle, lane, fields["stamp"])
            self.decisions.append((item, "discarded"))
            return
        if not self.accept:
            self.decisions.append((item, "discarded"))
            return
        error = self.receiver_error(lane, item, fields)
        if error is not None:
            self.count(cycle, "%s%d" % (error, lane))
            self.decisions.append((item, error.lower()))
            return
        marker = fields["row"] == 31 and fields["col"] == 31
        self.advance_count(cycle)
        recent = cycle < state.recent_until
        state.recent_until = cycle + RECENT_CYCLES
        wide = self.extend(cycle, fields["stamp"], state, recent, lane)
        self.placed[id(item)] = wide
        self.taken_cycle = cycle
        if self.first_word_cycle is None:
            self.first_word_cycle = cycle
        if marker:
            when = wide + self.min_offset(lane)
        else:
            when = wide + self.offset(fields["module"])
        if not marker and self.release_valid and when < self.release:
            state.last = wide
            self.count(cycle, "LATE%d" % lane, "open" if item.open else "release")
            self.decisions.append((item, "late release"))
            return
        if not state.joined:
            if self.release_valid and when < self.release:
                state.last = wide
                self.decisions.append((item, "marker before release"))
                return
            state.joined = True
        state.last = wide
        if marker:
            self.decisions.append((item, "marker"))
            return
        module = fields["module"]
        if len(self.stores[module]) >= STORE_DEPTH:
            self.count(cycle, "STORE_DROP")
            self.decisions.append((item, "store full"))
            return
        self.stores[module].append(when)
        self.store_max[module] = max(self.store_max[module], len(self.stores[module]))
        self.order += 1
        self.hits.append(Hit(lane, module, fields["row"], fields["col"], fields["energy"],
                             when, self.segment, cycle, self.order, item.open))
        self.decisions.append((item, "stored"))

    def settle(self, cycle):
        """Liveness and the release time after this cycle's words."""
        lag_limit = self.registers[LAG_LIMIT] * TICKS
        self.advance_count(cycle)
        for lane, state in enumerate(self.lanes):
            if self.lane_reset(lane) or not self.enabled(lane):
                state.recent_until = -1
            if state.joined and (not self.enabled(lane) or self.lane_reset(lane)
                                 or not self.accept or cycle >= state.recent_until):
                state.joined = False
        candidates = [lane for lane, s in enumerate(self.lanes) if s.joined]
        live = []
        if candidates:
            # stale by lag behind the leading time
            floor = max(self.watermark(lane) for lane in candidates) - lag_limit
            for lane in candidates:
                if self.watermark(lane) < floor:
                    self.lanes[lane].joined = False
                else:
                    live.append(lane)
        self.live = live
        if not self.accept:
            return
        if not self.release_valid:
            active = [l for l in range(4) if self.enabled(l) and not self.lane_reset(l)]
            everyone = active and all(self.lanes[l].joined for l in active)
            timed_out = (self.first_word_cycle is not None
                         and cycle - self.first_word_cycle >= START_CYCLES)
            if live and (everyone or timed_out):
                self.release_valid = True
                self.release = min(self.watermark(l) for l in live) - self.window()
                self.log_release(cycle)
        else:
            # R follows the earliest live watermark, or T while no lane is joined, and never moves back
            value = None
            if live:
                value = min(self.watermark(l) for l in live) - self.window()
            elif self.following(cycle):
                value = self.time_at(cycle) - FOLLOW_CYCLES * TICKS
            if value is not None and value > self.release:
                self.release = value
                self.log_release(cycle)

    def following(self, cycle):
        """Whether R follows T, FOLLOW_CYCLES behind it, in this cycle: R valid, words accepted, no lane joined
        and recent, and no word taken."""
        return (self.release_valid and self.accept and self.taken_cycle != cycle
                and not any(state.joined for state in self.lanes))

    def log_release(self, cycle):
        self.release_log.setdefault(self.segment, []).append(
            (cycle + self.timing.release, self.release))
        for store in self.stores:
            while store and store[0] < self.release:
                store.pop(0)

    def status(self):
        value = 0
        for lane, state in enumerate(self.lanes):
            if state.joined:
                value |= 1 << lane
        for lane in self.live:
            value |= 1 << (4 + lane)
        for lane in range(4):
            if self.lane_reset(lane):
                value |= 1 << (8 + lane)
        if self.release_valid:
            value |= STATUS_RELEASE_VALID
        if self.flushing:
            value |= STATUS_FLUSH
        if self.accept:
            value |= STATUS_ACCEPT
        return value


def lane_arrivals(scenario, lane, timing):
    """Cycle at which each word of a lane reaches its ingress."""
    beat = RX_PERIODS_NS[lane] / scenario.period_ns
    end = -1e9
    result = []
    for item in scenario.lanes[lane]:
        start = max(float(item.send), end)
        end = start + item.beats * beat
        shift = timing.open_shift if item.open else 0
        result.append((int(start + timing.word + timing.skew[lane] + shift + (item.beats - 10) * beat + 0.999), item))
    return result


@dataclass
class Scenario:
    name: str
    lanes: list = field(default_factory=lambda: [[], [], [], []])
    markers: list = field(default_factory=lambda: [[], [], [], []])
    writes: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    end: int = 0
    period_ns: float = 7.5


def marker_run_words(lane, run):
    cycle = run.start
    stamp = run.first
    while cycle < run.end:
        yield cycle, LaneWord(cycle, encode_word(2 * lane, 31, 31, stamp, 0), note="marker run")
        cycle += run.period
        stamp += run.step


def run_ingress(scenario, timing):
    """Run lanes, configuration, resets and stops cycle by cycle."""
    ingress = Ingress(timing, scenario)
    timeline = []
    for lane in range(4):
        for cycle, item in lane_arrivals(scenario, lane, timing):
            timeline.append((cycle, 2, "word", (lane, item)))
        for run in scenario.markers[lane]:
            for cycle, item in marker_run_words(lane, run):
                timeline.append((int(cycle + timing.word + timing.skew[lane]), 2, "word", (lane, item)))
    for cycle, address, data in scenario.writes:
        timeline.append((cycle + timing.config, 1, "write", (address, data)))
    for low, high in scenario.resets:
        timeline.append((low, 0, "reset low", None))
        timeline.append((high + 2, 0, "reset high", None))
    for cycle, level in scenario.stops:
        timeline.append((cycle + timing.stop, 0, "stop", level))
    timeline.sort(key=lambda entry: (entry[0], entry[1]))
    position = 0
    cycle = 0
    stop_level = False
    while True:
        while position < len(timeline) and timeline[position][0] <= cycle:
            _, _, kind, payload = timeline[position]
            position += 1
            if kind == "word":
                ingress.word(cycle, *payload)
            elif kind == "write":
                apply_write(ingress, cycle, *payload)
            elif kind == "reset low":
                ingress.in_reset = True
                ingress.events.append((cycle, "reset"))
                ingress.segment_ends[ingress.segment] = ("reset", cycle)
                ingress.segment += 1
                ingress.segment_starts.append(cycle)
                ingress.registers = register_resets()
                ingress.reset_state()
                ingress.reset_time(cycle)
                ingress.accept = True
                ingress.flushing = False
                stop_level = False
            elif kind == "reset high":
                ingress.in_reset = False
            elif kind == "stop":
                stop_level = payload
                if payload and ingress.accept:
                    ingress.advance_count(cycle)
                    ingress.accept = False
                    ingress.flushing = True
                    ingress.segment_ends[ingress.segment] = ("flush", cycle)
                    ingress.events.append((cycle, "flush"))
                    for lane in ingress.lanes:
                        lane.joined = False
                    ingress.stores = [[] for _ in range(8)]
        if ingress.flushing and not stop_level:
            ingress.accept = True
            ingress.flushing = False
            ingress.segment += 1
            ingress.segment_starts.append(cycle)
            # T runs on through the stop, and a check of T starts
            ingress.reset_state()
            ingress.start_check(cycle)
            ingress.events.append((cycle, "restart"))
        ingress.settle(cycle)
        ingress.status_log.append((cycle, ingress.status()))
        if position >= len(timeline) and cycle >= scenario.end:
            break
        horizon = [timeline[position][0] if position < len(timeline) else scenario.end]
        for state in ingress.lanes:
            if state.joined and state.recent_until > cycle:
                horizon.append(state.recent_until)
        if ingress.first_word_cycle is not None and not ingress.release_valid:
            horizon.append(ingress.first_word_cycle + START_CYCLES)
        if ingress.following(cycle + 1):
            horizon.append(cycle + 1)
        cycle = max(cycle + 1, min(horizon))
    ingress.segment_ends.setdefault(ingress.segment, ("end", scenario.end))
    return ingress


def apply_write(ingress, cycle, address, data):
    registers = ingress.registers
    if OFFSET_BASE <= address < OFFSET_BASE + 8:
        lane = (address - OFFSET_BASE) // 2
        if ingress.enabled(lane) and not ingress.lane_reset(lane):
            ingress.events.append((cycle, "offset refused"))
            return
    if address == CONTROL:
        for bit, name in ((COUNTER_CLEAR, "counter clear"), (OUTPUT_RESET, "output reset"),
                          (PROBE_ARM, "probe arm"), (STATUS_CLEAR, "status clear")):
            if data & bit:
                ingress.events.append((cycle, name))
    value = stored_value(address, data)
    if value is not None:
        registers[address] = value


# clustering, selection and pairing, which do not depend on timing

def adjacent(hit, candidate):
    return abs(hit.plate_row - candidate.plate_row) <= 1 and abs(hit.plate_col - candidate.plate_col) <= 1


class Cluster:
    def __init__(self, hit, age):
        self.first = hit.time
        self.total = min(hit.energy, SUM_MAX)
        self.candidates = [hit]
        self.hits = [hit]
        self.age = age

    def add(self, hit):
        self.total = min(self.total + hit.energy, SUM_MAX)
        place = len(self.candidates)
        for index, candidate in enumerate(self.candidates):
            if candidate.energy < hit.energy:
                place = index
                break
        self.candidates.insert(place, hit)
        del self.candidates[CANDIDATES:]
        self.hits.append(hit)


def cluster_plate(hits, window):
    """Two-slot clustering of one plate's hits in time order."""
    ordered = sorted(hits, key=lambda h: (h.time, h.module, h.order))
    slots = []
    closed = []
    age = 0
    for hit in ordered:
        matches = [slot for slot in slots
                   if hit.time - slot.first <= window
                   and any(adjacent(hit, c) for c in slot.candidates)]
        if matches:
            min(matches, key=lambda s: s.age).add(hit)
            continue
        if len(slots) == 2:
            oldest = min(slots, key=lambda s: s.age)
            slots.remove(oldest)
            closed.append(oldest)
        age += 1
        slots.append(Cluster(hit, age))
    closed.extend(sorted(slots, key=lambda s: s.age))
    return closed


def select(cluster, registers):
    edge = registers[COMPTON_EDGE]
    if len(cluster.hits) == 1:
        chosen = cluster.hits[0]
    else:
        below = [c for c in cluster.candidates if c.energy <= edge]
        if below:
            def weight(c):
                return registers[SCATTER_BASE + min(c.energy >> 4, 31)]
            best = below[0]
            for candidate in below[1:]:
                if (weight(candidate), candidate.energy) > (weight(best), best.energy):
                    best = candidate
            chosen = best
        else:
            chosen = cluster.candidates[0]
    return chosen


def kept(total, registers):
    window = registers[ENERGY_WINDOW]
    low = window & 0x3FF
    high = (window >> 16) & 0x3FF
    return low <= total <= high


def pair_search(singles0, singles1, window, shift):
    """Windows over the merged stream, each opened by the earliest single left over.

    Plate 1 times are taken less shift, so the same search serves the delayed window."""
    items = [(s.time, 0, s) for s in singles0] + [(s.time - shift, 1, s) for s in singles1]
    items.sort(key=lambda item: (item[0], item[1]))
    windows = []
    index = 0
    while index < len(items):
        end = items[index][0] + window
        last = index
        while last < len(items) and items[last][0] <= end:
            last += 1
        windows.append((end, items[index:last]))
        index = last
    return windows


class Model:
    """Whole-chip outcome of a scenario under one timing."""

    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.ingress = run_ingress(scenario, timing)
        self.singles = []
        self.events = []
        self.windows = []
        self.counter_log = list(self.ingress.counters)
        self._backend()

    def registers_at(self, cycle):
        """Register values in force at a cycle (writes and resets replayed)."""
        registers = register_resets()
        changes = []
        for write_cycle, address, data in self.scenario.writes:
            changes.append((write_cycle + self.timing.config, 1, address, data))
        for low, _high in self.scenario.resets:
            changes.append((low, 0, None, None))
        for when, _order, address, data in sorted(changes, key=lambda c: (c[0], c[1])):
            if when > cycle:
                break
            if address is None:
                registers = register_resets()
                continue
            value = stored_value(address, data)
            if OFFSET_BASE <= address < OFFSET_BASE + 8:
                lane = (address - OFFSET_BASE) // 2
                control = registers[CONTROL]
                if control >> lane & 1 and not control >> (4 + lane) & 1:
                    continue
            if value is not None:
                registers[address] = value
        return registers

    def release_pass(self, segment, time):
        """First cycle at which the release time is past a time, or the flush."""
        log = self.ingress.release_log.get(segment, [])
        for cycle, value in log:
            if value > time:
                return cycle
        _kind, cycle = self.ingress.segment_ends.get(segment, ("end", self.scenario.end))
        return cycle + 10

    def _backend(self):
        segments = sorted({h.segment for h in self.ingress.hits})
        for segment in segments:
            # settings stay put within a segment; take them where its first hit arrives
            seg_hits = [h for h in self.ingress.hits if h.segment == segment]
            registers = self.registers_at(min(h.arrival for h in seg_hits))
            window = registers[CLUSTER_WINDOW]
            plate_singles = [[], []]
            for plate in (0, 1):
                clusters = cluster_plate([h for h in seg_hits if h.plate == plate], window)
                for cluster in clusters:
                    chosen = select(cluster, registers)
                    single = Single(plate, chosen.module, chosen.row, chosen.col,
                                    cluster.total, cluster.first, segment, cluster.hits)
                    single.ready = self.release_pass(segment, cluster.first + window) + 10
                    self.singles.append((single, kept(cluster.total, registers)))
                    if kept(cluster.total, registers):
                        plate_singles[plate].append(single)
                        self.counter_log.append((single.ready, COUNTER["SINGLES%d" % plate], open_note(single)))
            prompt = registers[PROMPT_WINDOW]
            delay = registers[DELAY] * TICKS
            mask = registers[PAIR_MASK]
            for delayed, shift in ((False, 0), (True, delay)):
                for end, members in pair_search(plate_singles[0], plate_singles[1], prompt, shift):
                    ones = [m for m in members if m[1] == 0]
                    twos = [m for m in members if m[1] == 1]
                    ready = self.release_pass(segment, end + shift + window) + 12
                    self.windows.append((segment, delayed, end, members, ready))
                    if not ones or not twos:
                        continue
                    note = open_note(*(m[2] for m in members))
                    self.counter_log.append((ready, COUNTER["DELAYED" if delayed else "PROMPT"], note))
                    if len(members) > 2:
                        self.counter_log.append((ready, COUNTER["MULTIPLE"], note))
                        continue
                    s0 = ones[0][2]
                    s1 = twos[0][2]
                    if not mask >> (4 * s0.module + (s1.module - 4)) & 1:
                        self.counter_log.append((ready, COUNTER["MASKED"], note))
                        continue
                    event = Event(delayed, s0, s1, s1.time - shift - s0.time, segment, ready)
                    self.events.append(event)
        self.events.sort(key=lambda e: (e.ready, e.delayed))
        self._framer()

    def _framer(self):
        """Queue of eight events behind the one on the wire, each 20 cycles."""
        self.framer_max = 0
        self.framer_drops = []
        self.framer_wait = {}
        queue = []
        wire_free = -1

        def start_next(now):
            nonlocal wire_free
            while queue and wire_free <= now:
                head = queue.pop(0)
                begin = max(wire_free, head.ready)
                self.framer_wait[id(head)] = begin - head.ready
                wire_free = begin + EVENT_CYCLES

        for event in self.events:
            start_next(event.ready)
            if not queue and wire_free <= event.ready:
                self.framer_wait[id(event)] = 0
                wire_free = event.ready + EVENT_CYCLES
                continue
            if len(queue) >= FRAMER_DEPTH:
                self.framer_drops.append(event)
                continue
            queue.append(event)
            self.framer_max = max(self.framer_max, len(queue))
        while queue:
            start_next(max(wire_free, queue[0].ready))


def epoch_shifts(model, reference):
    """Whole stamp periods between a model's T and the reference model's, after each rst_n.

    The upper bits that T takes after rst_n depend on which word came first, and no pin shows them.
    They are compared where both models have T, and later anchors keep each word's placement."""
    shifts = []
    for (_reset, own), (_other_reset, other) in zip(model.ingress.epochs, reference.ingress.epochs):
        if own is None or other is None:
            shifts.append(0)
            continue
        cycle = max(own, other)
        difference = reference.ingress.time_at(cycle) - model.ingress.time_at(cycle)
        shifts.append(STAMP_MOD * round(difference / STAMP_MOD))
    return shifts


def open_note(*singles):
    return "open" if any(h.open for single in singles for h in single.hits) else ""


def outcome_key(model, reference=None):
    """What the ingress decided: the hits stored and the counts, with times moved by epoch_shifts, and
    without open words."""
    shifts = epoch_shifts(model, reference) if reference is not None else []
    resets = [reset for reset, _anchor in model.ingress.epochs]
    hits = []
    for h in model.ingress.hits:
        if h.open:
            continue
        epoch = bisect.bisect_right(resets, h.arrival) - 1
        time = h.time + (shifts[epoch] if epoch < len(shifts) else 0)
        hits.append((h.segment, h.lane, h.module, time, h.row, h.col, h.energy))
    counts = sorted(number for _c, number, note in model.ingress.counters if note != "open")
    return sorted(hits), counts


def compare_timings(scenario, timings=TIMINGS):
    """Run every timing, and the open timings where open words are sent; the parts checked exactly must agree."""
    if any(item.open for words in scenario.lanes for item in words):
        timings = list(timings) + OPEN_TIMINGS
    models = [Model(scenario, timing) for timing in timings]
    reference = outcome_key(models[0])
    for model in models[1:]:
        key = outcome_key(model, models[0])
        if key != reference:
            raise Ambiguous(describe_difference(scenario, models[0], model))
    return models


def describe_difference(scenario, first, second):
    lines = ["%s: outcome depends on timing (%s against %s)"
             % (scenario.name, first.timing.name, second.timing.name)]
    a = {id(item): what for item, what in first.ingress.decisions}
    b = {id(item): what for item, what in second.ingress.decisions}
    for lane in range(4):
        for item in scenario.lanes[lane]:
            if a.get(id(item)) != b.get(id(item)):
                lines.append("  lane %d word sent at %d (%s): %s / %s"
                             % (lane, item.send, item.note, a.get(id(item)), b.get(id(item))))
    return "\n".join(lines[:30])


def predicted_backlog(model, cycle_from, cycle_to):
    """Hits of each plate that become eligible at one jump of the release time.

    The jump is the largest single step of R between the two cycles, and the
    backlog counts the stored hits that it makes eligible at once."""
    log = model.ingress.release_log.get(model.ingress.segment, [])
    best = None
    previous = None
    for cycle, value in log:
        if previous is not None and cycle_from <= cycle <= cycle_to:
            step = value - previous
            if best is None or step > best[0]:
                best = (step, cycle, previous, value)
        previous = value
    if best is None:
        raise Ambiguous("no release step in the burst window")
    _step, cycle, low, high = best
    counts = [0, 0]
    for hit in model.ingress.hits:
        if low <= hit.time < high and hit.arrival < cycle:
            counts[hit.plate] += 1
    return counts, best
