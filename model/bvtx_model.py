from dataclasses import dataclass, field

LAYERS = 5
SEED_STREAM = LAYERS
STREAMS = LAYERS + 1
LAYER_RANGE = (5, 7)
REVISION = "A"

LATENCY = 900
SKEW_LIMIT = 16
REPEAT_WINDOW = 1384
SEARCH_DELAY = 5
PASS_CYCLES = 25
FREE_DELAY = 517
QUEUE_DEPTH = 4
DROPPED_DELAY = 4
MAX_SEEDS = 8
MAX_PASSES = 3
QUIET_EDGES = 16
RESTART_RANGE = (513, 560)
TRANSFER_RANGE = (2, 12)
STATUS_MAX = 0xFFFF

RUN, LATE, HALT, RESYNC = "run", "late", "halt", "resync"

CONTROL = 0x000
WINDOW = 0x004
MULTIPLICITY = 0x008
LAYER_THRESHOLD = 0x00C
MASK0 = 0x010
MASK1 = 0x014
MASK2 = 0x018
EVENTS = 0x040
FLAGGED = 0x044
DROPPED = 0x048
TURNAROUND = 0x04C
OVERRUNS = 0x050

SETTINGS_FIELDS = {
    WINDOW: 0x00000F0F,
    MULTIPLICITY: 0x00003FFF,
    LAYER_THRESHOLD: 0x000707FF,
    MASK0: 0x07FFFFFF,
    MASK1: 0x07FFFFFF,
    MASK2: 0x07FFFFFF,
}
STATUS_REGISTERS = (EVENTS, FLAGGED, DROPPED, TURNAROUND, OVERRUNS)

DEFAULT_MASK = (0x07C, 0x0FE, 0x1FF, 0x1FF, 0x1FF, 0x1FF, 0x1FF, 0x0FE, 0x07C)

# apb access windows in clk edges from the op's release, as the bench checks them
WRITE_EDGES = 10
READ_EDGES = 10
STATUS_EDGES = 40
TRANSFER_WAIT_EDGES = 30
RESEND_EDGES = 60
PRESETN_EDGES = 4


@dataclass(frozen=True)
class Settings:
    tmin: int = 0
    tmax: int = 15
    multiplicity: int = 6
    layer_threshold: int = 1
    layer_count_threshold: int = 3
    mask: tuple = DEFAULT_MASK

    @staticmethod
    def from_registers(regs):
        window = regs[WINDOW]
        thresholds = regs[LAYER_THRESHOLD]
        rows = []
        for address in (MASK0, MASK1, MASK2):
            for part in range(3):
                rows.append((regs[address] >> (9 * part)) & 0x1FF)
        return Settings(
            tmin=window & 0xF,
            tmax=(window >> 8) & 0xF,
            multiplicity=regs[MULTIPLICITY] & 0x3FFF,
            layer_threshold=thresholds & 0x7FF,
            layer_count_threshold=(thresholds >> 16) & 0x7,
            mask=tuple(rows),
        )

    def registers(self):
        regs = {
            WINDOW: self.tmin | (self.tmax << 8),
            MULTIPLICITY: self.multiplicity,
            LAYER_THRESHOLD: self.layer_threshold | (self.layer_count_threshold << 16),
        }
        for index, address in enumerate((MASK0, MASK1, MASK2)):
            rows = self.mask[3 * index:3 * index + 3]
            regs[address] = rows[0] | (rows[1] << 9) | (rows[2] << 18)
        return regs


DEFAULTS = Settings()
DEFAULT_REGISTERS = DEFAULTS.registers()


@dataclass
class Beat:
    edge: int
    stream: int
    valid: int = 0
    eoe: int = 0
    eta: int = 0
    phi: int = 0
    time: int = 0
    bcid: int = 0


@dataclass
class ApbOp:
    kind: str                  # read, write, presetn, idle
    addr: int = 0
    data: int = 0
    edge: int = None           # release edge, None to follow the previous op at once
    level: int = 1             # presetn level
    cycles: int = 0            # idle pclk cycles
    release_presetn: bool = False
    at_reset_rise: bool = False
    figure: bool = False
    note: str = ""
    # filled in by plan_apb
    start: int = 0
    end: int = 0
    access_min: int = 1
    access_max: int = 1
    early_end: int = 0


@dataclass
class Case:
    name: str
    beats: list
    resets: list               # (edge, level) of rst_n, sampled at that edge and after
    apb: list
    end: int
    check_from: int = 3
    event_cycles: bool = False


@dataclass
class Cluster:
    eta: int
    phi: int
    multiplicity: int
    layers: int
    seed: int
    passes: int


@dataclass
class Event:
    number: int
    first: int
    index: int
    settings: Settings
    close: int = None
    ended: dict = field(default_factory=dict)
    ids: dict = field(default_factory=dict)
    lost_in: bool = False
    bcid: int = 0
    missing: list = field(default_factory=list)
    mismatch: list = field(default_factory=list)
    flags: dict = field(default_factory=dict)
    searched: bool = False
    dropped: bool = False
    passes: int = 0
    clusters: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    free: int = None
    turnaround: int = 0
    seeds: list = field(default_factory=list)
    word: int = 0
    words: list = field(default_factory=list)
    killed: bool = False


def set_layers(count):
    global LAYERS, SEED_STREAM, STREAMS
    if not LAYER_RANGE[0] <= count <= LAYER_RANGE[1]:
        raise ValueError(f"LAYERS = {count} lies outside {LAYER_RANGE[0]} to {LAYER_RANGE[1]}")
    LAYERS = count
    SEED_STREAM = count
    STREAMS = count + 1


def set_revision(name):
    global REVISION
    if name not in ("A", "B"):
        raise ValueError(f"revision {name} is neither A nor B")
    REVISION = name


def clamp(value, low, high):
    return max(low, min(high, value))


def offset(moment, total):
    if total == 0:
        return 0
    lead = total.bit_length() - 1
    index = ((total << 6) >> lead) - 64
    reciprocal = (1 << 23) // (129 + 2 * index)
    rounded = (moment * reciprocal + (1 << (15 + lead))) >> (16 + lead)
    return clamp(rounded, -4, 4)


def cone(maps, ce, cp, settings):
    total = eta_moment = phi_moment = 0
    layer_count = 0
    base_word = (cp - 4) // 8
    for layer_map in maps:
        n_layer = e_layer = p_layer = 0
        for r in range(9):
            eta = ce + r - 4
            if eta < 0 or eta > 63:
                continue
            row = settings.mask[r]
            for k in range(2):
                word = base_word + k
                if word < 0 or word > 7:
                    continue
                for b in range(8):
                    phi = 8 * word + b
                    c = phi - cp + 4
                    if c < 0 or c > 8 or not (row >> c) & 1:
                        continue
                    n = layer_map[eta][phi]
                    n_layer += n
                    e_layer += n * (r - 4)
                    p_layer += n * (c - 4)
        total += n_layer
        eta_moment += e_layer
        phi_moment += p_layer
        if n_layer >= settings.layer_threshold:
            layer_count += 1
    return total, eta_moment, phi_moment, layer_count


def search(maps, seeds, settings):
    clusters = []
    passes = 0
    for index, (seed_eta, seed_phi) in enumerate(seeds[:MAX_SEEDS]):
        ce, cp = seed_eta, seed_phi
        for number in range(1, MAX_PASSES + 1):
            total, eta_moment, phi_moment, layer_count = cone(maps, ce, cp, settings)
            passes += 1
            de = offset(eta_moment, total)
            dp = offset(phi_moment, total)
            new_eta = clamp(ce + de, 0, 63)
            new_phi = clamp(cp + dp, 0, 63)
            if total == 0 or (de == 0 and dp == 0) or number == MAX_PASSES:
                clusters.append(Cluster(new_eta, new_phi, total, layer_count, index, number))
                break
            ce, cp = new_eta, new_phi
    return clusters, passes


def decide(clusters, settings):
    accepted = [c for c in clusters
                if c.multiplicity > 0
                and c.multiplicity >= settings.multiplicity
                and c.layers >= settings.layer_count_threshold]
    accepted.sort(key=lambda c: (-c.multiplicity, c.seed))
    kept = []
    for c in accepted:
        if any(abs(c.eta - k.eta) <= 2 and abs(c.phi - k.phi) <= 2 for k in kept):
            continue
        kept.append(c)
    return kept


def record_word(c):
    return (c.eta | (c.phi << 6) | ((c.multiplicity & 0x3FFF) << 12)
            | ((c.layers & 0x7) << 26) | ((c.seed & 0x7) << 29))


FLAG_BITS = {
    "missing": 17, "mismatch": 18, "repeat": 19, "rate": 20,
    "seed_overflow": 21, "lost": 22, "overrun": 23, "dropped": 24, "late": 31,
}
FLAGGED_MASK = sum(1 << bit for bit in FLAG_BITS.values())


def decision_word(event):
    word = event.bcid & 0xFFF
    word |= (len(event.kept) & 0xF) << 12
    accept = bool(event.kept)
    # revision B does not accept an event closed with a stream missing or an ID mismatched
    if REVISION == "B" and (event.flags.get("missing") or event.flags.get("mismatch")):
        accept = False
    word |= int(accept) << 16
    for name, bit in FLAG_BITS.items():
        if event.flags.get(name):
            word |= 1 << bit
    faults = 0
    for layer in set(event.missing) | set(event.mismatch):
        if layer < LAYERS:
            faults |= 1 << layer
    word |= (faults & 0x3F) << 25
    return word


class ModelError(Exception):
    pass


def rst_level(resets, edge):
    level = 0
    for change, value in sorted(resets):
        if change <= edge:
            level = value
    return level


def plan_apb(ops, resets=()):
    # earliest release and latest completion of every op, in clk edges
    previous_early = previous_end = 0
    transfer_end = -1
    for op in ops:
        if op.edge is None:
            op.start = previous_early
            latest = previous_end
        else:
            if op.edge < previous_end:
                raise ModelError(f"apb op at edge {op.edge} released before the previous op ends ({previous_end})")
            op.start = op.edge
            latest = op.edge + 3
        shortest = 4
        if op.kind == "write":
            length = WRITE_EDGES
            op.access_min, op.access_max = 1, 1
            if op.start <= transfer_end:
                length = max(length, transfer_end - latest + TRANSFER_WAIT_EDGES)
                op.access_max = 255
            op.end = latest + length
            if op.addr == CONTROL and op.data & 1:
                transfer_end = op.end + TRANSFER_RANGE[1]
        elif op.kind == "read":
            if op.addr in STATUS_REGISTERS:
                op.end = latest + STATUS_EDGES
                op.access_min, op.access_max = 4, 13
                shortest = 11
            else:
                op.end = latest + READ_EDGES
                op.access_min, op.access_max = 1, 1
                if op.addr == CONTROL and op.start <= transfer_end:
                    raise ModelError(f"CONTROL read at edge {op.start} meets a settings transfer")
        elif op.kind == "presetn":
            op.end = latest + PRESETN_EDGES
            shortest = 1
        elif op.kind == "idle":
            op.end = latest + 3 * op.cycles + 3
            shortest = 2 * op.cycles + 1
        else:
            raise ModelError(f"unknown apb op {op.kind}")
        if op.release_presetn:
            op.access_max = 255
            op.end += RESEND_EDGES
        if op.release_presetn or (op.kind == "presetn" and op.level == 1):
            if rst_level(resets, op.start) == 1:
                transfer_end = max(transfer_end, op.end + RESEND_EDGES)
        op.early_end = op.start + shortest
        previous_early, previous_end = op.early_end, op.end
    return ops


def free_points(case):
    # the outcomes that the specification leaves open, each with its options
    points = []
    ops = case.apb
    transfers = []
    for index, op in enumerate(ops):
        if op.kind == "write" and op.addr == CONTROL and op.data & 1:
            transfers.append(index)
            points.append(("transfer", index, ("early", "late")))
        if op.kind == "presetn" and op.level == 0:
            interrupted = [i for i in transfers
                           if ops[i].start + TRANSFER_RANGE[0] < op.end
                           and op.start <= ops[i].end + TRANSFER_RANGE[1]]
            for i in interrupted:
                points.append(("interrupt", (i, index), ("discarded", "kept")))
        if (op.kind == "presetn" and op.level == 1) or op.release_presetn:
            points.append(("resend", index, ("early", "late")))
    for number, (edge, level) in enumerate(case.resets):
        if level == 1 and number > 0 and case.resets[number - 1][1] == 0:
            points.append(("restart", edge, tuple(restart_classes(case, edge))))
    return points


def port_eoe_edges(case):
    return sorted({b.edge for b in case.beats if b.eoe})


def restart_edge(eoe_edges, finish):
    quiet = 0
    edge = finish
    eoe = set(eoe_edges)
    while True:
        if edge in eoe:
            quiet = 0
        else:
            quiet += 1
        if quiet == QUIET_EDGES:
            return edge + 1
        edge += 1


def held_transfer(case, rise):
    # the transfer that an APB reset still low at the rise of rst_n holds back, which the
    # restart waits for
    low = False
    for op in case.apb:
        release = (op.kind == "presetn" and op.level == 1) or op.release_presetn
        if not (release or (op.kind == "presetn" and op.level == 0)):
            continue
        if op.start <= rise <= op.end:
            raise ModelError(f"presetn changes at {op.start}..{op.end}, with the rise of rst_n at {rise}")
        if op.end < rise:
            low = not release
        elif low and release:
            return op.start + TRANSFER_RANGE[0], op.end + RESEND_EDGES
    if low:
        raise ModelError(f"presetn is still low at the end of the run after the rise of rst_n at {rise}")
    return None


def restart_classes(case, rise):
    # restart points that lead to different outcomes; one bit early and late for slack
    eoe = port_eoe_edges(case)
    beat_edges = sorted({b.edge for b in case.beats if b.valid or b.eoe})
    classes = {}
    first, last = rise + RESTART_RANGE[0] - 1, rise + RESTART_RANGE[1] + 1
    held = held_transfer(case, rise)
    if held is not None:
        first, last = max(first, held[0]), max(last, held[1])
    for finish in range(first, last + 1):
        resume = restart_edge(eoe, finish)
        following = next((e for e in beat_edges if e >= resume), None)
        classes.setdefault(following, resume)
    return sorted(classes.values())


class Core:
    def __init__(self, case, choices):
        self.case = case
        self.choices = choices
        self.beats = {}
        self.port_beat = set()
        self.port_eoe = set()
        for b in case.beats:
            if b.valid or b.eoe:
                self.beats.setdefault(b.edge, []).append(b)
                self.port_beat.add((b.edge, b.stream))
                if b.eoe:
                    self.port_eoe.add(b.edge)
        self.rst_changes = sorted(case.resets)
        self.events = []
        self.notes = []
        self.ambiguous = []
        self.status_log = []        # (register, low edge, high edge, value)
        self.reset_edges = []
        self.staging_loads = []
        self.apb_plan()

    def choice(self, key, default):
        return self.choices.get(key, default)

    def apb_plan(self):
        ops = self.case.apb
        working = dict(DEFAULT_REGISTERS)
        applied = dict(DEFAULT_REGISTERS)
        self.applied_at = [(-1, Settings.from_registers(applied))]
        self.working_reads = {}
        pending = {}
        for index, op in enumerate(ops):
            if op.kind == "write":
                if op.addr in SETTINGS_FIELDS:
                    working[op.addr] = op.data & SETTINGS_FIELDS[op.addr]
                elif op.addr == CONTROL and op.data & 1:
                    applied = dict(working)
                    group = Settings.from_registers(applied)
                    self.applied_at.append((op.start, group))
                    low = op.start + TRANSFER_RANGE[0]
                    high = op.end + TRANSFER_RANGE[1]
                    pending[index] = (low, high, group)
            elif op.kind == "presetn" and op.level == 0:
                working = dict(DEFAULT_REGISTERS)
                applied = dict(DEFAULT_REGISTERS)
                self.applied_at.append((op.start, Settings.from_registers(applied)))
                for i, (low, high, group) in list(pending.items()):
                    if low < op.end and op.start <= high:
                        outcome = self.choice(("interrupt", (i, index)), "discarded")
                        if outcome == "kept":
                            pending[i] = (low, low, group)
                        else:
                            del pending[i]
            if (op.kind == "presetn" and op.level == 1) or op.release_presetn:
                outcome = self.choice(("resend", index), "early")
                edge = op.start + TRANSFER_RANGE[0] if outcome == "early" else op.end + RESEND_EDGES
                pending[("resend", index)] = (edge, edge, Settings.from_registers(applied))
            if op.kind == "read" and op.addr not in STATUS_REGISTERS:
                if op.addr in SETTINGS_FIELDS:
                    self.working_reads[index] = working[op.addr]
                else:
                    self.working_reads[index] = 0
        # one transfer at a time, so they complete in the order they were started
        previous = None
        for key, (low, high, group) in pending.items():
            if isinstance(key, tuple):
                edge = low
            else:
                edge = low if self.choice(("transfer", key), "early") == "early" else high
            if previous is not None:
                edge = max(edge, previous + 1)
            previous = edge
            self.staging_loads.append((edge, group))

    def applied_before(self, edge):
        group = self.applied_at[0][1]
        for start, settings in self.applied_at:
            if start < edge:
                group = settings
        return group

    def rst_level(self, edge):
        level = 0
        for change, value in self.rst_changes:
            if change <= edge:
                level = value
        return level

    # reset and restart

    def reset_state(self, edge):
        if self.open is not None:
            self.notes.append(f"edge {edge}: open event dropped by the core reset")
        self.open = None
        self.in_reset = True
        self.restart_at = None
        self.state = [HALT] * STREAMS
        self.fill = [0] * STREAMS
        self.lost = [False] * STREAMS
        self.missed = [None] * STREAMS
        self.prev_id = [None] * STREAMS
        self.prev_id_edge = [None] * STREAMS
        self.windows = [(DEFAULTS.tmin, DEFAULTS.tmax)] * LAYERS
        self.maps = [[[[0] * 64 for _ in range(64)] for _ in range(LAYERS)] for _ in range(2)]
        self.banks = [[], []]
        self.overflow = [False, False]
        self.busy = [None, None]
        self.searches = []
        self.held = {}
        self.next_copy = DEFAULTS
        self.staging = None
        self.since_reset = []
        self.reset_edges.append(edge)

    def restart(self, edge):
        group = self.applied_before(self.rise)
        self.next_copy = group
        self.staging = None
        for layer in range(LAYERS):
            self.windows[layer] = (group.tmin, group.tmax)
        for s in range(STREAMS):
            self.state[s] = RESYNC
        self.notes.append(f"edge {edge}: streams restart in resync")

    # busy buffers

    def is_busy(self, index, edge):
        interval = self.busy[index]
        return interval is not None and interval[0] < edge < interval[1]

    # streams

    def raise_flag(self, name, edge):
        self.held.setdefault(name, edge)

    def swap(self, s):
        self.fill[s] ^= 1
        if s < LAYERS:
            self.windows[s] = (self.next_copy.tmin, self.next_copy.tmax)
        else:
            self.banks[self.fill[s]] = []
            self.overflow[self.fill[s]] = False

    def take(self, s, beat):
        index = self.fill[s]
        if s < LAYERS:
            tmin, tmax = self.windows[s]
            if tmin <= beat.time <= tmax:
                row = self.maps[index][s][beat.eta]
                if row[beat.phi] < 15:
                    row[beat.phi] += 1
        else:
            if len(self.banks[index]) < MAX_SEEDS:
                self.banks[index].append((beat.eta, beat.phi))
            else:
                self.overflow[index] = True

    def stream_beat(self, edge, beat):
        s = beat.stream
        if self.state[s] == HALT:
            return
        if (edge - 1, s) in self.port_beat:
            self.raise_flag("rate", edge)
            return
        if self.state[s] == RESYNC:
            if beat.eoe:
                self.state[s] = RUN
            return
        if self.state[s] == LATE:
            if beat.valid:
                self.lost[s] = True
            if not beat.eoe:
                return
            # the missed event's own end of event; the hits before it belonged to that event
            if beat.bcid == self.missed[s]:
                self.raise_flag("late", edge)
                self.lost[s] = False
                self.state[s] = RUN
                return
        elif beat.valid:
            if self.is_busy(self.fill[s], edge):
                self.lost[s] = True
            else:
                self.take(s, beat)
        if not beat.eoe:
            return
        ev = self.open
        repeat = ev is not None and s in ev.ended
        if (self.prev_id[s] is not None and self.prev_id[s] == beat.bcid
                and edge - self.prev_id_edge[s] < REPEAT_WINDOW):
            repeat = True
        if repeat:
            self.raise_flag("repeat", edge)
            return
        if ev is None:
            ev = Event(number=len(self.events), first=edge, index=self.fill[s],
                       settings=self.next_copy)
            if self.staging is not None:
                self.next_copy = self.staging
                self.staging = None
            else:
                self.next_copy = ev.settings
            self.events.append(ev)
            self.open = ev
        ev.ended[s] = edge
        ev.ids[s] = beat.bcid
        self.prev_id[s] = beat.bcid
        self.prev_id_edge[s] = edge
        ev.lost_in |= self.lost[s]
        self.lost[s] = False
        self.state[s] = RUN
        self.swap(s)

    # close

    def queue_entries(self, edge):
        taken = 0
        for ev in self.since_reset:
            if ev.dropped or ev.killed:
                continue
            last = ev.decision_edge + len(ev.kept)
            later = [o for o in self.since_reset if o.close > ev.close and not o.dropped and not o.killed]
            if later:
                last = min(last, later[0].decision_edge - 1)
            if last in (edge - 1, edge):
                self.ambiguous.append(f"edge {edge}: close meets the release of a queue entry at {last}")
            if last >= edge:
                taken += 1
        return taken

    def close(self, edge):
        ev = self.open
        self.open = None
        ev.close = edge
        for s in range(STREAMS):
            if s not in ev.ended:
                ev.missing.append(s)
                self.swap(s)
                ev.lost_in |= self.lost[s]
                self.lost[s] = False
                self.state[s] = LATE
        if SEED_STREAM in ev.ended:
            ev.bcid = ev.ids[SEED_STREAM]
        else:
            ev.bcid = ev.ids[min(s for s in ev.ended)]
        for s in ev.missing:
            self.missed[s] = ev.bcid
        ev.mismatch = [l for l in range(LAYERS) if l in ev.ids and ev.ids[l] != ev.bcid]
        ev.flags["missing"] = bool(ev.missing)
        ev.flags["mismatch"] = bool(ev.mismatch)
        for name, raised in self.held.items():
            ev.flags[name] = True
        self.held = {}

        index = ev.index
        busy = self.is_busy(index, edge)
        lost = ev.lost_in or busy
        overrun = any(c < edge < c + SEARCH_DELAY + PASS_CYCLES * p for c, p in self.searches)
        full = self.queue_entries(edge) >= QUEUE_DEPTH
        ev.flags["lost"] = lost
        ev.flags["overrun"] = overrun
        ev.flags["seed_overflow"] = self.overflow[index]
        ev.seeds = list(self.banks[index])
        ev.dropped = full
        if full and any(ev.flags.get(name) for name in ("rate", "late", "repeat")):
            self.ambiguous.append(f"edge {edge}: held flags go to a dropped event")
        ev.decision_edge = edge + LATENCY
        if not (lost or overrun or full):
            maps = self.maps[index]
            ev.clusters, ev.passes = search(maps, ev.seeds, ev.settings)
            ev.kept = decide(ev.clusters, ev.settings)
            ev.searched = True
            self.searches.append((edge, ev.passes))
        ev.free = edge + FREE_DELAY + PASS_CYCLES * ev.passes
        if busy:
            ev.turnaround = FREE_DELAY
        else:
            self.busy[index] = (edge, ev.free)
            ev.turnaround = ev.free - edge
            self.maps[index] = [[[0] * 64 for _ in range(64)] for _ in range(LAYERS)]

        self.count(EVENTS, edge, edge + 10, 1)
        if full:
            self.count(DROPPED, edge, edge + 10, 1)
        if lost or overrun:
            self.count(OVERRUNS, edge, edge + 10, 1, loose=full)
        self.status_log.append((TURNAROUND, edge, ev.free + 10, ev.turnaround))
        self.since_reset.append(ev)

    def count(self, register, low, high, value, loose=False):
        self.status_log.append((register, low, high, value if not loose else ("loose", value)))

    # main loop

    def run(self):
        self.events = []
        self.open = None
        self.reset_state(0)
        self.rise = None
        loads = list(self.staging_loads)
        for edge in range(self.case.end + 1):
            if self.rst_level(edge) == 0:
                if not self.in_reset:
                    self.reset_state(edge)
                while loads and loads[0][0] <= edge:
                    loads.pop(0)
                continue
            if self.in_reset:
                self.in_reset = False
                self.rise = edge
                points = [p for p in free_points(self.case) if p[0] == "restart" and p[1] == edge]
                options = points[0][2] if points else tuple(restart_classes(self.case, edge))
                self.restart_at = self.choice(("restart", edge), options[0])
            while loads and loads[0][0] <= edge:
                _, group = loads.pop(0)
                if edge < self.restart_at:
                    if group != self.applied_before(self.rise):
                        self.ambiguous.append(f"edge {edge}: a settings transfer completes between reset and restart")
                else:
                    self.staging = group
            if self.restart_at is not None and edge == self.restart_at:
                self.restart(edge)
            for beat in sorted(self.beats.get(edge, []), key=lambda b: b.stream):
                self.stream_beat(edge, beat)
            if self.open is not None:
                ev = self.open
                if len(ev.ended) == STREAMS or edge == ev.first + SKEW_LIMIT:
                    self.close(edge)
        self.finish()
        return self

    # outputs

    def finish(self):
        sent = [ev for ev in self.events if ev.close is not None and not ev.dropped]
        for ev in sent:
            ev.word = decision_word(ev)
        resets = sorted(self.reset_edges)
        for ev in self.events:
            if ev.close is None or not ev.dropped:
                continue
            target = next((o for o in sent if o.decision_edge >= ev.close + DROPPED_DELAY), None)
            if target is None:
                continue
            between = [r for r in resets if ev.close < r <= target.decision_edge]
            if between:
                continue
            target.flags["dropped"] = True
        for ev in sent:
            ev.word = decision_word(ev)
        self.timeline = {}
        for position, ev in enumerate(sent):
            words = [(ev.decision_edge, ev.word)]
            for k, c in enumerate(ev.kept):
                words.append((ev.decision_edge + 1 + k, record_word(c)))
            later = sent[position + 1:]
            if later:
                cut = later[0].decision_edge
                words = [w for w in words if w[0] < cut]
            later_resets = [r for r in resets if r > ev.close]
            if later_resets:
                limit = later_resets[0]
                for r in later_resets[:1]:
                    if any(abs(w[0] - r) <= 2 for w in words):
                        self.ambiguous.append(f"edge {r}: core reset meets a decision word")
                words = [w for w in words if w[0] < limit]
                if len(words) < 1 + len(ev.kept):
                    ev.killed = True
            ev.words = words
            for k, (edge, data) in enumerate(words):
                if edge > self.case.end:
                    raise ModelError(f"decision word of the event closed at {ev.close} falls after the end of the run")
                self.timeline[edge] = (1, int(k == 0), int(k == len(words) - 1), data, ev.close)
            if words and words[0][0] == ev.decision_edge and ev.word & FLAGGED_MASK:
                self.status_log.append((FLAGGED, ev.close, ev.decision_edge + 2, 1))

    def status(self, register, low, high):
        base = max([r for r in self.reset_edges if r <= low], default=0)
        if any(low < r <= high for r in self.reset_edges):
            raise ModelError(f"status read at {low}..{high} meets a core reset")
        strict = loose = 0
        meeting = []
        for reg, a, b, value in self.status_log:
            if reg != register or a < base:
                continue
            if a <= high and b >= low:
                meeting.append((a, b, value))
                continue
            if b < low:
                if register == TURNAROUND:
                    strict = loose = max(strict, value)
                elif isinstance(value, tuple):
                    loose += value[1]
                else:
                    strict += value
                    loose += value
        for a, b, value in meeting:
            if register == TURNAROUND and value <= strict:
                continue
            raise ModelError(f"status {register:#x} read at {low}..{high} meets a change at {a}..{b}")
        return min(strict, STATUS_MAX), min(loose, STATUS_MAX)

    def apb_expectations(self):
        results = []
        for index, op in enumerate(self.case.apb):
            if op.kind != "read":
                results.append(None)
                continue
            if op.addr not in STATUS_REGISTERS:
                results.append(("value", self.working_reads[index], None))
                continue
            low, high = op.start, op.end
            in_reset_low = self.rst_level(low) == 0
            in_reset_high = self.rst_level(high) == 0
            if in_reset_low and in_reset_high:
                results.append(("slverr", 0, None))
                continue
            if in_reset_low:
                rise = min(e for e, v in self.rst_changes if v == 1 and e > low)
                strict, loose = self.status(op.addr, rise, high)
                results.append(("either", strict, loose if loose != strict else None))
                continue
            strict, loose = self.status(op.addr, low, high)
            results.append(("value", loose, strict if loose != strict else None))
        return results


def simulate(case, choices=None):
    plan_apb(case.apb, case.resets)
    core = Core(case, choices or {})
    core.run()
    return core
