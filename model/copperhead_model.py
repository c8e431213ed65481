# ===========================================================================
# copperhead_model.py: reference model of the Copperhead-SCH scheduler
# ===========================================================================

import math
import random
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Port-level constants
# ---------------------------------------------------------------------------

CHANNELS = 32
CLASSES = 4
QUEUES_PER_CLASS = 4
QUEUES = CHANNELS * CLASSES * QUEUES_PER_CLASS

CORE_PERIOD_NS = 1.111
MEM_PERIOD_NS = 1.0
FAB_PERIOD_NS = 2.5

CREDIT_MAX = 4095
BACKLOG_MAX = (1 << 32) - 1
INDEX_MODULUS = 1 << 16
SEQUENCE_MODULUS = 128
REFILL_PERIOD = 128

BURST_BYTES = 512
REQUIRED_MPS = 781.25
PEAK_MPS = 1000.0 / CORE_PERIOD_NS


def queue_number(channel, klass, index):
    return (channel << 4) | (klass << 2) | index


def queue_fields(queue):
    return queue >> 4, (queue >> 2) & 3, queue & 3


def state_bank(queue):
    channel, klass, index = queue_fields(queue)
    return (index + channel + klass) % 4


# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

@dataclass
class Register:
    name: str
    offset: int
    reset: int
    mask: int
    read_only: bool = False
    reset_known: bool = True
    legal: tuple = None


def register_map():
    regs = [
        Register("ID", 0x000, 0x43534801, 0xFFFFFFFF, read_only=True),
        Register("CONTROL", 0x004, 0x0, 0x1),
        Register("STATUS", 0x008, 0x0, 0x1, read_only=True, reset_known=False),
        Register("RING_BASE_LO", 0x010, 0x0, 0xFFFFFFC0),
        Register("RING_BASE_HI", 0x014, 0x0, 0xFFFFFFFF),
        Register("RING_LOG2", 0x018, 0x3, 0xF, legal=(3, 15)),
    ]
    for k in range(4):
        regs.append(Register(f"CLASS_QUANTUM{k}", 0x020 + 4 * k, 0x200, 0xFFFF))
    for j in range(4):
        regs.append(Register(f"QUEUE_QUANTUM{j}", 0x030 + 4 * j, 0x200, 0xFFFF))
    regs.append(Register("CHANNEL_BURST", 0x040, 0x2000, 0xFFFFF))
    regs.append(Register("CLASS_BURST", 0x044, 0x2000, 0xFFFFF))
    for c in range(CHANNELS):
        regs.append(Register(f"CHANNEL_RATE{c}", 0x080 + 4 * c, 0x0, 0xFFFF))
    for c in range(CHANNELS):
        regs.append(Register(f"CHANNEL_BACKLOG{c}", 0x100 + 4 * c, 0x0, 0xFFFFFFFF, read_only=True))
    for c in range(CHANNELS):
        regs.append(Register(f"CHANNEL_CREDIT{c}", 0x180 + 4 * c, 0x0, 0xFFF, read_only=True))
    for n in range(CHANNELS * CLASSES):
        regs.append(Register(f"CLASS_RATE{n}", 0x200 + 4 * n, 0x0, 0xFFFF))
    return regs


def unmapped_offsets():
    mapped = {r.offset for r in register_map()}
    picks = [0x00C, 0x01C, 0x048, 0x04C, 0x07C, 0x400, 0x404, 0x7FC, 0x800, 0xFFC]
    for offset in picks:
        assert offset not in mapped
    return picks


# ---------------------------------------------------------------------------
# Descriptors and rings
# ---------------------------------------------------------------------------

def descriptor(length, handle):
    return ((handle & ((1 << 48) - 1)) << 16) | (length & 0xFFFF)


def descriptor_length(word):
    return word & 0xFFFF


def tagged_handle(epoch, queue, index, salt):
    return ((epoch & 0xFF) << 40) | ((queue & 0x1FF) << 31) | ((index & 0xFFFF) << 15) | (salt & 0x7FFF)


def ring_address(base, ring_log2, queue, index):
    entries = 1 << ring_log2
    return base + queue * entries * 8 + (index % entries) * 8


# ---------------------------------------------------------------------------
# Credits
# ---------------------------------------------------------------------------

class CreditCounter:
    """Credits held by one channel: saturating returns, one per grant."""

    def __init__(self):
        self.held = 0

    def give(self, count):
        self.held = min(CREDIT_MAX, self.held + count)

    def take(self):
        if self.held == 0:
            raise ValueError("grant without credit")
        self.held -= 1


def credit_schedule(returns, backlog):
    """Cumulative grants after each credit return settles, for one channel."""
    counter = CreditCounter()
    granted = 0
    expected = []
    for count in returns:
        counter.give(count)
        while counter.held > 0 and granted < backlog:
            counter.take()
            granted += 1
        expected.append(granted)
    return expected


# ---------------------------------------------------------------------------
# Deficit round robin
# ---------------------------------------------------------------------------

def drr_grants(quanta, lengths, grants):
    """Classic DRR over always-backlogged flows with a fixed length each."""
    flows = len(quanta)
    deficit = [0] * flows
    order = []
    turn = 0
    fresh = True
    while len(order) < grants:
        if fresh:
            deficit[turn] += quanta[turn]
            fresh = False
        if lengths[turn] <= deficit[turn]:
            deficit[turn] -= lengths[turn]
            order.append(turn)
            continue
        turn = (turn + 1) % flows
        fresh = True
    return order


def class_round_order(quanta, lengths, grants, pointer=0):
    """Class picks of one channel whose classes all stay backlogged, as the
    class stage makes them (interface specification, section 14.7): a class is
    served in the current round while its deficit is positive, in order from
    the class pointer, and a new round, in which every class gains its
    quantum, starts only when no class has a positive deficit."""
    classes = len(quanta)
    if min(quanta) <= 0:
        raise ValueError("every quantum must be positive")
    deficit = [0] * classes
    order = []
    while len(order) < grants:
        served = [k for k in ((pointer + i) % classes for i in range(classes)) if deficit[k] > 0]
        if not served:
            deficit = [d + q for d, q in zip(deficit, quanta)]
            continue
        chosen = served[0]
        order.append(chosen)
        deficit[chosen] -= lengths[chosen]
        pointer = (chosen + 1) % classes
    return order


def drr_bytes(quanta, lengths, grants, skip=0):
    order = drr_grants(quanta, lengths, skip + grants)[skip:]
    total = [0] * len(quanta)
    for flow in order:
        total[flow] += lengths[flow]
    return total


def drr_pair_error(bytes_a, bytes_b, quantum_a, quantum_b):
    return abs(bytes_a * quantum_b - bytes_b * quantum_a)


def drr_pair_limit(quantum_a, quantum_b, max_length):
    """Spec bound: each share within one quantum plus one maximum length."""
    return (quantum_a + max_length) * quantum_b + (quantum_b + max_length) * quantum_a


def drr_share_holds(measured, quanta, max_length):
    for a in range(len(quanta)):
        for b in range(a + 1, len(quanta)):
            error = drr_pair_error(measured[a], measured[b], quanta[a], quanta[b])
            if error > drr_pair_limit(quanta[a], quanta[b], max_length):
                return False
    return True


# ---------------------------------------------------------------------------
# Token buckets
# ---------------------------------------------------------------------------

class TokenBucket:
    """Gains rate every 128 cycles up to burst, loses each grant, may go negative."""

    def __init__(self, rate, burst):
        self.rate = rate
        self.burst = burst
        self.balance = 0

    def refill(self):
        self.balance = min(self.burst, self.balance + self.rate)

    def eligible(self):
        return self.rate == 0 or self.balance > 0

    def debit(self, length):
        self.balance -= length


def shaped_bytes(rate, burst, length, cycles, refill_phase=0):
    """Bytes a backlogged shaped flow is granted when it is picked at once."""
    bucket = TokenBucket(rate, burst)
    total = 0
    for cycle in range(cycles):
        if (cycle + refill_phase) % REFILL_PERIOD == 0:
            bucket.refill()
        if bucket.eligible():
            bucket.debit(length)
            total += length
    return total


def shaping_upper_bound(rate, burst, max_length, cycles):
    """Bound on any window; one extra refill covers the window's phase."""
    return (rate * (cycles + REFILL_PERIOD)) // REFILL_PERIOD + burst + max_length


def shaping_lower_bound(rate, burst, max_length, cycles):
    """Least bytes when only the bucket limits a backlogged flow."""
    return max(0, (rate * (cycles - REFILL_PERIOD)) // REFILL_PERIOD - burst - 2 * max_length)


# ---------------------------------------------------------------------------
# Sustained rate
# ---------------------------------------------------------------------------

@dataclass
class FetchTiming:
    memory_ns: float = 400.0
    crossing_cycles: int = 20
    tracker_entries: int = 64
    repick_cycles: int = 6
    pipeline_cycles: int = 5
    notify_cycles: int = 3
    period_ns: float = CORE_PERIOD_NS

    @property
    def read_cycles(self):
        return math.ceil(self.memory_ns / self.period_ns) + self.crossing_cycles


@dataclass
class QueueFetch:
    tail: int = 0
    picked: int = 0
    ready_at: dict = field(default_factory=dict)
    covered: dict = field(default_factory=dict)
    wanted: set = field(default_factory=set)


def line_rate_per_queue(timing, lines_in_flight):
    """Descriptors per second for one queue, with the line drain overlapped."""
    drain_cycles = 8 * timing.repick_cycles
    cycle_ns = timing.read_cycles * timing.period_ns + (drain_cycles * timing.period_ns if lines_in_flight == 1 else 0)
    return lines_in_flight * 8 / cycle_ns * 1000.0


def tracker_limit_mps(timing):
    return timing.tracker_entries * 8 / (timing.read_cycles * timing.period_ns) * 1000.0


def sustained_rate(backlog, timing=None, queues=CHANNELS, cycles=12000, warmup=4000):
    """Grant rate (M/s) of one backlogged queue per channel, cycle by cycle.

    The writer keeps backlog descriptors notified and not granted, with one
    notification per grant. Reads follow the fetch rules of the specification:
    two lines are read when a queue starts, line k+2 at the first pick of line
    k, a line read with fewer valid descriptors is read again when the tail
    moves inside it, and at most tracker_entries reads are outstanding.
    """
    timing = timing or FetchTiming()
    state = [QueueFetch() for _ in range(queues)]
    busy_until = [0] * queues
    in_flight = []
    pending_notify = []
    granted_window = 0
    pointer = 0

    def issue(q, line, now):
        if len(in_flight) >= timing.tracker_entries:
            return False
        s = state[q]
        valid = min(8, max(0, s.tail - 8 * line))
        if valid == 0:
            return False
        arrive = now + timing.read_cycles
        in_flight.append(arrive)
        for d in range(8 * line, 8 * line + valid):
            if d not in s.ready_at or s.ready_at[d] > arrive:
                s.ready_at[d] = arrive
        s.covered[line] = max(s.covered.get(line, 0), valid)
        return True

    for q in range(queues):
        state[q].tail = backlog
        state[q].wanted = {0, 1}

    for now in range(cycles):
        in_flight[:] = [t for t in in_flight if t > now]

        while pending_notify and pending_notify[0][0] <= now:
            _, q = pending_notify.pop(0)
            state[q].tail += 1

        for q in range(queues):
            s = state[q]
            for line in sorted(s.wanted):
                covered = s.covered.get(line, 0)
                if covered < 8 and s.tail > 8 * line + covered:
                    if issue(q, line, now) and s.covered[line] == 8:
                        s.wanted.discard(line)
                elif covered == 8:
                    s.wanted.discard(line)

        for step in range(queues):
            q = (pointer + 1 + step) % queues
            s = state[q]
            if busy_until[q] > now or s.picked >= s.tail:
                continue
            if s.ready_at.get(s.picked, cycles + 1) > now:
                continue
            pointer = q
            busy_until[q] = now + timing.repick_cycles
            # line k+2 is read at the third pick of line k
            if s.picked % 8 == 2:
                s.wanted.add(s.picked // 8 + 2)
            s.ready_at.pop(s.picked, None)
            s.picked += 1
            grant_cycle = now + timing.pipeline_cycles
            if warmup <= grant_cycle < cycles:
                granted_window += 1
            pending_notify.append((grant_cycle + timing.notify_cycles, q))
            break

    window_ns = (cycles - warmup) * timing.period_ns
    return granted_window / window_ns * 1000.0


def least_backlog(target_mps, timing=None, limit=64):
    timing = timing or FetchTiming()
    for backlog in range(1, limit + 1):
        if sustained_rate(backlog, timing) >= target_mps:
            return backlog
    return None


def ring_log2_for(backlog):
    return max(3, math.ceil(math.log2(backlog)))


# ---------------------------------------------------------------------------
# Seeded stimulus
# ---------------------------------------------------------------------------

def random_lengths(seed, count, low=64, high=2048):
    generator = random.Random(seed)
    return [generator.randrange(low, high + 1, 8) for _ in range(count)]
