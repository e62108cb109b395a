from dataclasses import dataclass, field

SEQ_MOD = 64
WINDOW = 32
REPLAY_SLOTS = 128
QUIET_CYCLES = 512
TICK_CYCLES = 16
CELL_CYCLES = 10
RX_CELL_CYCLES = 41
NACK_REPEAT = 256
QUEUE_ENTRIES = 8
STAMP_MOD = 256
BUDGET_MAX = 253
POOL_LIMIT = 4
WAITING_LIMIT = 14
OTHER_WAITING_LIMIT = 9
RUNNING_KEEP = 3
RESTART_WAITING_LIMIT = 5
READY_DELAY = 8
HEADER_DELAY = 4
CELL_END_DELAY = 14
COMMIT_DELAY = 8
NACK_QUEUE_DELAY = 4
NO_CLASS = 15


class ModelError(Exception):
    pass


def seq_sub(a, b):
    return (a - b) % SEQ_MOD


def tick_of(cycle):
    return (cycle // TICK_CYCLES) % STAMP_MOD


def stamp_age(stamp, cycle):
    return (tick_of(cycle) - stamp) % STAMP_MOD


@dataclass
class Cell:
    kind: str
    cls: int
    seq: int
    oldest: int
    resend: bool = False
    restart: bool = False
    payload: object = None
    start: int = 0


@dataclass
class Reply:
    ack_a: tuple = (NO_CLASS, 0)
    ack_b: tuple = (NO_CLASS, 0)
    nack: tuple = (NO_CLASS, 0)
    restart_echo: bool = False


@dataclass
class Held:
    payload: object
    slot: int
    stamp: int = None


@dataclass
class ClassState:
    base: int = 0
    next: int = 0
    restart: bool = True
    timer: int = 0
    sync_request: bool = True
    held: dict = field(default_factory=dict)
    pool: list = field(default_factory=list)
    hub: list = field(default_factory=list)

    def outstanding(self, s):
        return seq_sub(s, self.base) < seq_sub(self.next, self.base)

    def live(self, s):
        return self.outstanding(s) and s in self.held

    def oldest(self):
        s = self.base
        while s != self.next:
            if self.live(s):
                return s
            s = (s + 1) % SEQ_MOD
        return self.next


class Port:
    """Sender side of one port: trackers, replay slots, resend queue, scheduler."""

    # revision=1 reads ages modulo 256 ticks and keeps no held stamps
    def __init__(self, num_classes=8, timeout=600, budgets=None, video_classes=1,
                 video_map=0, handshake=True, revision=2):
        self.num_classes = num_classes
        self.timeout = timeout
        self.revision = revision
        self.budgets = [0] * num_classes
        for cls, value in enumerate(budgets or []):
            self.write_budget(cls, value)
        self.video_classes = video_classes
        self.map_active = video_map
        self.map_shadow = video_map
        self.handshake = handshake
        self.starts = []
        self.expiries = []
        self.releases = []
        self.reset(0)

    # a core reset keeps the configuration here, as if software rewrote it at once
    def reset(self, cycle):
        self.counters = dict.fromkeys(
            ["CELLS_SENT", "RESENDS", "EXPIRED", "CRC_ERRORS", "NACKS", "ACKS", "SYNCS"], 0)
        self.classes = [ClassState(restart=self.handshake, sync_request=self.handshake)
                        for _ in range(self.num_classes)]
        self.free_slots = list(range(REPLAY_SLOTS))
        self.draining = []
        self.queue = []
        self.intake = []
        self.last_intake = -CELL_CYCLES
        self.intake_turn = 0
        self.quiet_until = cycle + QUIET_CYCLES
        self.lane_free_at = cycle
        self.reading = None
        self.pointer = 0
        self.idle_cycles = 0
        self.commits = []
        self.expiry_turn = 0
        self.commit_pending = False

    def write_map(self, low=None, high=None):
        if low is not None:
            self.map_shadow = (self.map_shadow & ~0xFFFFFFFF) | (low & 0xFFFFFFFF)
            self.commit_pending = False
        if high is not None:
            self.map_shadow = (self.map_shadow & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)
            self.commit_pending = True

    # the new value is in force from the next step on
    def write_budget(self, cls, value):
        if cls < self.num_classes:
            self.budgets[cls] = min(value & 0xFF, BUDGET_MAX)

    def offer(self, cls, payload):
        self.classes[cls].hub.append(payload)

    # helpers

    def quiet(self, cycle):
        return cycle < self.quiet_until

    def age_reached(self, cls, stamp, cycle):
        budget = self.budgets[cls]
        return budget != 0 and stamp_age(stamp, cycle) >= budget

    def hold_stamps(self, cycle):
        stale = (tick_of(cycle) + 2) % STAMP_MOD
        for state in self.classes:
            for held in state.held.values():
                if held.stamp >> 1 == stale >> 1:
                    held.stamp = (stale + 1) % STAMP_MOD

    def release(self, cls, s, cycle, why):
        held = self.classes[cls].held.pop(s)
        if self.reading and self.reading[0] == held.slot and cycle < self.reading[1]:
            self.draining.append((held.slot, self.reading[1]))
        else:
            self.free_slots.append(held.slot)
        self.queue = [entry for entry in self.queue if entry != (cls, s)]
        self.releases.append((cycle, why, cls, s, held.payload))
        return held

    def held(self, cls):
        return len(self.classes[cls].pool) + sum(1 for entry in self.intake if entry[1] == cls)

    def waiting(self):
        return sum(len(state.pool) for state in self.classes) + len(self.intake)

    def other_waiting(self, first=False):
        # cells of classes that are not video; for a first cell in restart a
        # filling class counts one
        total = 0
        for cls, state in enumerate(self.classes):
            if (self.video_classes >> cls) & 1:
                continue
            held = self.held(cls)
            if first and state.restart and held > 0:
                held = 1
            total += held
        return total

    def running_waiting(self):
        return sum(self.held(cls) for cls, state in enumerate(self.classes)
                   if not state.restart and not (self.video_classes >> cls) & 1)

    # received headers

    def take_reply(self, reply, commit_cycle):
        self.commits.append((commit_cycle, reply))

    def apply_ack(self, cls, a, cycle, echo):
        if cls >= self.num_classes:
            return
        state = self.classes[cls]
        if state.restart:
            if not echo:
                return
            state.restart = False
        if seq_sub(a + 1, state.base) > seq_sub(state.next, state.base):
            return
        if seq_sub(a + 1, state.base) == 0:
            return
        s = state.base
        while s != (a + 1) % SEQ_MOD:
            if s in state.held:
                self.release(cls, s, cycle, "ack")
            s = (s + 1) % SEQ_MOD
        state.base = (a + 1) % SEQ_MOD
        state.timer = 0
        self.counters["ACKS"] += 1

    def apply_nack(self, cls, s, cycle):
        if cls >= self.num_classes:
            return
        state = self.classes[cls]
        if state.restart or not state.live(s):
            return
        self.counters["NACKS"] += 1
        if self.age_reached(cls, state.held[s].stamp, cycle + 1):
            return
        self.request_resend(cls, s)

    def request_resend(self, cls, s):
        if (cls, s) not in self.queue and len(self.queue) < QUEUE_ENTRIES:
            self.queue.append((cls, s))

    def commit(self, cycle):
        remaining = []
        for due, reply in self.commits:
            if due > cycle:
                remaining.append((due, reply))
                continue
            if self.quiet(due):
                continue
            if due == cycle:
                self.apply_ack(reply.ack_a[0], reply.ack_a[1], cycle, reply.restart_echo)
                self.apply_ack(reply.ack_b[0], reply.ack_b[1], cycle, False)
                remaining.append((due, reply))
            elif due + NACK_QUEUE_DELAY + 1 == cycle:
                self.apply_nack(reply.nack[0], reply.nack[1], cycle)
            else:
                remaining.append((due, reply))
        self.commits = remaining

    # per-cycle work

    def expire(self, cycle):
        cls = self.expiry_turn
        self.expiry_turn = (self.expiry_turn + 1) % self.num_classes
        state = self.classes[cls]
        s = state.oldest()
        if state.live(s) and self.age_reached(cls, state.held[s].stamp, cycle):
            self.release(cls, s, cycle, "expired")
            self.expiries.append((cycle, cls, s))
            self.counters["EXPIRED"] += 1

    def run_timers(self, cycle):
        for cls, state in enumerate(self.classes):
            if state.sync_request and state.live(state.base):
                state.sync_request = False
            counting = state.next != state.base or (state.restart and state.pool)
            if not counting:
                continue
            state.timer += 1
            if state.timer < self.timeout:
                continue
            state.timer = 0
            if state.restart:
                state.sync_request = True
            elif state.live(state.base):
                self.request_resend(cls, state.base)
            else:
                state.sync_request = True

    def take_cells(self, cycle):
        for entry in list(self.intake):
            if entry[0] <= cycle:
                self.intake.remove(entry)
                self.classes[entry[1]].pool.append(entry[2])
        if cycle - self.last_intake < CELL_CYCLES:
            return
        # a class filling its pool in restart gets the turn only when no
        # other class that asks has a cell
        for asks in (self.want, self.fill_want):
            for step in range(self.num_classes):
                cls = (self.intake_turn + step) % self.num_classes
                if asks(cls) and self.classes[cls].hub:
                    payload = self.classes[cls].hub.pop(0)
                    self.intake.append((cycle + READY_DELAY, cls, Held(payload, self.free_slots.pop(0))))
                    self.last_intake = cycle
                    self.intake_turn = (cls + 1) % self.num_classes
                    return

    def filling(self, cls):
        return self.classes[cls].restart and self.held(cls) > 0

    def room(self, cls):
        state = self.classes[cls]
        mine = self.held(cls)
        allocated = seq_sub(state.next + mine, state.base)
        video = (self.video_classes >> cls) & 1
        if not self.video_classes or video:
            other_room = True
        elif not state.restart:
            other_room = (self.other_waiting() < OTHER_WAITING_LIMIT
                          or self.running_waiting() < RUNNING_KEEP)
        elif mine == 0:
            other_room = self.other_waiting(first=True) < OTHER_WAITING_LIMIT
        else:
            other_room = self.other_waiting() < OTHER_WAITING_LIMIT
        return (mine < POOL_LIMIT and allocated < WINDOW and self.waiting() < WAITING_LIMIT
                and other_room and len(self.free_slots) >= 2)

    def want(self, cls):
        return not self.filling(cls) and self.room(cls)

    def fill_want(self, cls):
        return self.filling(cls) and self.waiting() < RESTART_WAITING_LIMIT and self.room(cls)

    def free_drained(self, cycle):
        for slot, done in list(self.draining):
            if done <= cycle:
                self.draining.remove((slot, done))
                self.free_slots.append(slot)

    def check_queue(self, cycle):
        self.queue = [(cls, s) for cls, s in self.queue
                      if self.classes[cls].live(s) and not self.classes[cls].restart
                      and not self.age_reached(cls, self.classes[cls].held[s].stamp, cycle)]

    def pick(self, cycle):
        video_slot = (self.map_active >> self.pointer) & 1
        if video_slot:
            for cls in range(self.num_classes):
                if (self.video_classes >> cls) & 1 and self.new_ready(cls):
                    return ("new", cls, None)
        if self.queue:
            cls, s = self.queue[0]
            return ("resend", cls, s)
        for cls, state in enumerate(self.classes):
            if (state.sync_request and not self.quiet(cycle) and not state.live(state.base)
                    and (not state.restart or state.pool)):
                return ("sync", cls, None)
        for cls in range(self.num_classes):
            if self.new_ready(cls):
                return ("new", cls, None)
        return None

    def new_ready(self, cls):
        state = self.classes[cls]
        return bool(state.pool) and not state.restart and seq_sub(state.next, state.base) < WINDOW

    def start(self, choice, cycle):
        kind, cls, s = choice
        state = self.classes[cls]
        oldest = state.oldest()
        if kind == "new":
            held = state.pool.pop(0)
            held.stamp = tick_of(cycle)
            s = state.next
            state.held[s] = held
            state.next = (state.next + 1) % SEQ_MOD
            cell = Cell("data", cls, s, oldest, payload=held.payload, start=cycle)
            self.reading = (held.slot, cycle + 6)
        elif kind == "resend":
            self.queue.remove((cls, s))
            held = state.held[s]
            cell = Cell("data", cls, s, oldest, resend=True, payload=held.payload, start=cycle)
            self.reading = (held.slot, cycle + 6)
            self.counters["RESENDS"] += 1
        else:
            state.sync_request = False
            cell = Cell("sync", cls, state.next, oldest, restart=state.restart, start=cycle)
            self.counters["SYNCS"] += 1
        self.counters["CELLS_SENT"] += 1
        self.lane_free_at = cycle + CELL_CYCLES
        self.starts.append(cell)
        return cell

    def move_pointer(self):
        self.pointer = (self.pointer + 1) % 64
        if self.pointer == 0 and self.commit_pending:
            self.map_active = self.map_shadow
            self.commit_pending = False

    def step(self, cycle):
        self.commit(cycle)
        self.free_drained(cycle)
        self.expire(cycle)
        self.run_timers(cycle)
        self.take_cells(cycle)
        self.check_queue(cycle)
        cell = None
        if cycle >= self.lane_free_at:
            choice = self.pick(cycle)
            if choice is None:
                self.idle_cycles += 1
                if self.idle_cycles == CELL_CYCLES:
                    self.idle_cycles = 0
                    self.move_pointer()
            else:
                self.idle_cycles = 0
                cell = self.start(choice, cycle)
                self.move_pointer()

        # a first start has the stamp write in its cycle, so the held
        # stamps are rewritten a cycle later
        first_start = cell is not None and cell.kind == "data" and not cell.resend
        if self.revision >= 2 and not first_start:
            self.hold_stamps(cycle)
        return cell


@dataclass
class FarClass:
    e: int = 0
    buffer: dict = field(default_factory=dict)
    echo_due: bool = False
    change_since: int = None
    unacked: int = 0
    last_nack: int = None


class FarEnd:
    """The far end of one lane as the plan's far-end rule gives it.

    A duplicate data cell and a sync cell that leaves e where it is make the
    class's acknowledgment due again. reack=False drops that part of rule 4,
    which leaves a class stuck when the receive cell with its last
    acknowledgment is lost.
    """

    def __init__(self, num_classes=8, reack=True):
        self.reack = reack
        self.classes = [FarClass() for _ in range(num_classes)]
        self.deliveries = [[] for _ in range(num_classes)]
        self.given_up = [[] for _ in range(num_classes)]
        self.duplicates = 0

    def changed(self, state, cycle, delivered):
        if state.change_since is None:
            state.change_since = cycle
        state.unacked += delivered

    def deliver_run(self, cls, state, cycle):
        count = 0
        while state.e in state.buffer:
            self.deliveries[cls].append(state.buffer.pop(state.e))
            state.e = (state.e + 1) % SEQ_MOD
            count += 1
        return count

    def receive(self, cell, cycle):
        state = self.classes[cell.cls]
        if cell.kind == "sync" and cell.restart:
            state.e = cell.oldest
            state.buffer.clear()
            state.echo_due = True
            return
        step = seq_sub(cell.oldest, state.e)
        moved = 0
        if 1 <= step <= WINDOW - 1 or (step == WINDOW and cell.kind == "sync"):
            for k in range(step):
                s = (state.e + k) % SEQ_MOD
                state.buffer.pop(s, None)
                self.given_up[cell.cls].append(s)
            state.e = cell.oldest
            moved = 1 + self.deliver_run(cell.cls, state, cycle)
            self.changed(state, cycle, moved - 1)
        elif cell.kind == "sync" and self.reack:
            self.changed(state, cycle, 0)
        if cell.kind != "data":
            return
        d = seq_sub(cell.seq, state.e)
        if d == 0:
            self.deliveries[cell.cls].append(cell.payload)
            state.e = (state.e + 1) % SEQ_MOD
            self.changed(state, cycle, 1 + self.deliver_run(cell.cls, state, cycle))
        elif d < WINDOW:
            state.buffer[cell.seq] = cell.payload
        else:
            self.duplicates += 1
            if self.reack:
                self.changed(state, cycle, 0)

    def build_reply(self, cycle):
        reply = Reply()
        echo = [c for c, state in enumerate(self.classes) if state.echo_due]
        changed = [c for c, state in enumerate(self.classes) if state.change_since is not None]
        a = None
        if echo:
            a = echo[0]
            reply.restart_echo = True
        elif changed:
            a = min(changed, key=lambda c: self.classes[c].change_since)
        if a is not None:
            reply.ack_a = (a, (self.classes[a].e - 1) % SEQ_MOD)
            self.acknowledged(a)
        others = [c for c in changed if c != a and self.classes[c].change_since is not None]
        if others:
            b = max(others, key=lambda c: self.classes[c].unacked)
            reply.ack_b = (b, (self.classes[b].e - 1) % SEQ_MOD)
            self.acknowledged(b)
        for cls, state in enumerate(self.classes):
            gap = bool(state.buffer)
            due = state.last_nack is None or cycle - state.last_nack[0] >= NACK_REPEAT or state.last_nack[1] != state.e
            if gap and due:
                reply.nack = (cls, state.e)
                state.last_nack = (cycle, state.e)
                break
        return reply

    def acknowledged(self, cls):
        state = self.classes[cls]
        state.echo_due = False
        state.change_since = None
        state.unacked = 0


class Link:
    """A port, its lane to the far end and the far end's receive cells back.

    drop_cell(cell, count) and drop_reply(reply, index) return True for a cell
    or reply that is corrupted on the lane; count is how many times the cell's
    class and sequence have been started before.
    """

    def __init__(self, port, far_end=None, lane_delay=20, reply_delay=20,
                 drop_cell=None, drop_reply=None, check=True):
        self.port = port
        self.far_end = far_end or FarEnd(port.num_classes)
        self.lane_delay = lane_delay
        self.reply_delay = reply_delay
        self.drop_cell = drop_cell or (lambda cell, count: False)
        self.drop_reply = drop_reply or (lambda reply, index: False)
        self.check = check
        self.cycle = 0
        self.in_flight = []
        self.sent_count = {}
        self.dropped = []
        self.replies = 0
        self.nack_commits = []
        self.checked_releases = 0

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self

    def reset_port(self):
        """Core reset of the port alone; a cell cut on the lane is lost."""
        self.port.reset(self.cycle)
        self.in_flight = [entry for entry in self.in_flight
                          if entry[1].start + CELL_END_DELAY <= self.cycle]

    def step(self):
        cycle = self.cycle
        cell = self.port.step(cycle)
        if cell is not None:
            key = (cell.cls, cell.seq, cell.kind)
            count = self.sent_count.get(key, 0)
            self.sent_count[key] = count + 1
            if self.drop_cell(cell, count):
                self.dropped.append(cell)
            else:
                self.in_flight.append((cycle + CELL_END_DELAY + self.lane_delay, cell))
        arrived = [entry for entry in self.in_flight if entry[0] <= cycle]
        for entry in arrived:
            self.in_flight.remove(entry)
            self.far_end.receive(entry[1], cycle)
        if cycle % RX_CELL_CYCLES == 0:
            reply = self.far_end.build_reply(cycle)
            last_byte = cycle + RX_CELL_CYCLES - 1 + self.reply_delay
            if self.drop_reply(reply, self.replies):
                self.port.counters["CRC_ERRORS"] += 1
            else:
                self.port.take_reply(reply, last_byte + COMMIT_DELAY)
                if reply.nack[0] != NO_CLASS:
                    self.nack_commits.append((last_byte, reply.nack))
            self.replies += 1
        if self.check:
            self.check_releases()
        self.cycle += 1

    def check_releases(self):
        for entry in self.port.releases[self.checked_releases:]:
            _, why, cls, _, payload = entry
            if why == "ack" and payload not in self.far_end.deliveries[cls]:
                raise ModelError(f"class {cls} cell {payload!r} released as acknowledged but not delivered")
        self.checked_releases = len(self.port.releases)

    def retransmit_latencies(self):
        latencies = []
        for last_byte, (cls, s) in self.nack_commits:
            later = [cell.start for cell in self.port.starts
                     if cell.resend and cell.cls == cls and cell.seq == s and cell.start > last_byte]
            if later:
                latencies.append(later[0] + HEADER_DELAY - last_byte)
        return latencies

    def report(self):
        return {
            "deliveries": self.far_end.deliveries,
            "given_up": self.far_end.given_up,
            "dropped": [(cell.start, cell.kind, cell.cls, cell.seq) for cell in self.dropped],
            "expiries": list(self.port.expiries),
            "counters": dict(self.port.counters),
        }
