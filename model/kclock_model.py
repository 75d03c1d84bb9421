import bisect
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import coefficients  # noqa: E402

# CONSTANTS
SYNC_STAGES = 2
DELAY_LIMIT = 1500
GAP_WORDS = 256
QUEUE_CAPACITY = 11

# The edge at which a k-sample reaches the packer queue is not specified beyond n + 6. The queue is
# followed for every latency in this range, with the beat presented at the same clk_qtr edge taken
# out before or after the arriving k-sample, and only what all of them agree on is checked.
QUEUE_LATENCIES = range(6, 41)

# Beat entries for the bench: a checked beat, any beats up to a tlast, any beats up to a core reset
BEAT_CHECKED = 0
BEAT_OPEN_TO_LAST = 1
BEAT_OPEN_TO_RESET = 2
GROUP_NONE = 127

MASK23 = (1 << 23) - 1
MASK20 = (1 << 20) - 1

REG_ID = 0x00
REG_CTRL = 0x04
REG_LOOP_GAIN = 0x08
REG_NOMINAL_PERIOD = 0x0C
REG_DELAY = 0x10
REG_DELAY_LIMIT = 0x14
REG_MEASURE = 0x18
REG_LINE_LENGTH = 0x1C
REG_STATUS = 0x20
REG_DELAY_STATUS = 0x24
REG_CLAMP_COUNT = 0x28
REG_DROP_COUNT = 0x2C
REG_SHORT_LINE_COUNT = 0x30
REG_OVERRANGE_COUNT = 0x34
REG_MARKER_COUNT = 0x38
REG_LINE_COUNT = 0x3C

CONFIG_RESET = {
    REG_CTRL: 0x00000001,
    REG_LOOP_GAIN: 0x00000703,
    REG_NOMINAL_PERIOD: 0x00008000,
    REG_DELAY: 0x00000000,
    REG_DELAY_LIMIT: 0x05DC0000,
    REG_MEASURE: 0x00100000,
    REG_LINE_LENGTH: 0x00000100,
}
CONFIG_MASK = {
    REG_CTRL: 0x00000003,
    REG_LOOP_GAIN: 0x00000F07,
    REG_NOMINAL_PERIOD: 0x000FFFFF,
    REG_DELAY: 0x000007FF,
    REG_DELAY_LIMIT: 0x07FF07FF,
    REG_MEASURE: 0x07FF01FF,
    REG_LINE_LENGTH: 0x000003FF,
}
COUNTERS = {
    REG_CLAMP_COUNT: "clamp",
    REG_DROP_COUNT: "drop",
    REG_SHORT_LINE_COUNT: "short_line",
    REG_OVERRANGE_COUNT: "overrange",
    REG_MARKER_COUNT: "marker",
    REG_LINE_COUNT: "line",
}
STATUS_BITS = {8: "no_edge", 9: "divider_restart", 10: "packer_overflow"}

# The specification fixes the edge at which a decision is made, but not the edge at which a
# counter or status bit shows it. Each one gets an earliest edge (the anchor) and a slack, and a
# read near a change accepts every value within that slack.
SLACK = {
    "clamp": 2, "drop": 2, "short_line": 12, "overrange": 12, "marker": 12, "line": 12,
    "no_edge": 2, "divider_restart": 2, "packer_overflow": 2,
    "sweep_active": 2, "active_delay": 2, "measured_delay": 2, "measured_valid": 2,
}

# Handshake edge of an AXI request that is raised after clk_half edge c: c + 4.
AXI_LATENCY = 4
AXI_LATE_WINDOW = 24


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def majority(a, b, c):
    return 1 if a + b + c >= 2 else 0


# EDGE DECODER
def decode_word(phase, previous_bit31):
    raw = [(phase >> i) & 1 for i in range(32)]
    corrected = [0] * 32
    corrected[0] = majority(previous_bit31, raw[0], raw[1])
    for i in range(1, 31):
        corrected[i] = majority(raw[i - 1], raw[i], raw[i + 1])
    corrected[31] = raw[31]
    edges = []
    before = previous_bit31
    for i in range(32):
        if corrected[i] == 1 and before == 0:
            edges.append(i)
        before = corrected[i]
    return edges


# HISTORY
def history_address(sample_index):
    pair = (sample_index % 2048) // 2
    return pair % 4, (sample_index % 2048) // 8, sample_index % 2


def read_addresses(s0):
    pair = (s0 % 2048) // 2
    return [((pair // 4) + (1 if bank < pair % 4 else 0)) % 256 for bank in range(4)]


def window_entries(s0):
    pair = (s0 % 2048) // 2
    addresses = read_addresses(s0)
    entries = []
    for k in range(8):
        p = (pair + k // 2) % 1024
        bank = p % 4
        entries.append((bank, addresses[bank], k % 2))
    return entries


def clamp_window(s0, valid_count, fill_count, taps):
    age = (4 * valid_count - s0) % 2048
    clamped = False
    if age < taps or age >= 1792:
        age = taps
        clamped = True
    elif age > 4 * fill_count:
        age = 4 * fill_count
        clamped = True
    return (4 * valid_count - age) % 2048, clamped


# INTERPOLATOR
def interpolate(taps_values, mu, table):
    sums = []
    for k in range(4):
        total = sum(table[m][k] * taps_values[m] for m in range(len(taps_values)))
        sums.append(total >> 10)
    y = sums[3]
    for k in (2, 1, 0):
        y = ((y * mu) >> 8) + sums[k]
    return max(-32768, min(32767, y))


def overrange(sample):
    return sample == -8192 or sample == 8191


# LOOP
class Loop:
    def __init__(self, kp, ki, t0):
        self.kp = kp
        self.ki = ki
        self.t0 = t0
        self.s = None
        self.period = None

    def step(self, x):
        if self.s is None:
            self.period = self.t0
            self.s = (x + self.t0) & MASK23
            return x
        error = signed((x - self.s) & MASK23, 16)
        proportional = error >> self.kp
        integral = error >> self.ki
        position = (self.s + proportional) & MASK23
        self.s = (self.s + self.period + proportional + integral) & MASK23
        self.period = (self.period + integral) & MASK20
        return position


# REGISTER TIMELINES
class Timeline:
    """A core register seen by reads: changes anchored at an edge, shown within a slack."""

    def __init__(self, name, initial=0):
        self.name = name
        self.changes = [(-1, initial)]

    def set(self, edge, value):
        self.changes.append((edge, value))

    def value(self, edge, offset):
        result = self.changes[0][1]
        for anchor, value in self.changes:
            if anchor + offset <= edge:
                result = value
        return result


class EventRegister:
    """A counter or a sticky status bit: events, clears at exact edges and core resets."""

    def __init__(self, name, sticky):
        self.name = name
        self.sticky = sticky
        self.events = []
        self.clears = []

    def event(self, edge):
        self.events.append(edge)

    def clear(self, edge):
        self.clears.append(edge)

    def value(self, edge, offset, running, reset_starts):
        items = [(r, 0) for r in reset_starts]
        items += [(c, 1) for c in self.clears]
        for anchor in self.events:
            shown = anchor + offset
            if all(running(x) for x in range(anchor, shown + 1)):
                items.append((shown, 2))
        items.sort()
        count = 0
        for when, kind in items:
            if when > edge:
                break
            if kind == 0:
                count = 0
            elif not running(when):
                continue
            elif kind == 1:
                count = 0
            elif self.sticky:
                count = 1
            else:
                count = min(count + 1, 65535)
        return count if running(edge) else 0


# STIMULUS ROW
class Row:
    __slots__ = ("rst_n", "axi_rst_n", "valid", "trig", "div_sync", "ch0", "ch1", "phase")

    def __init__(self):
        self.rst_n = 0
        self.axi_rst_n = 0
        self.valid = 0
        self.trig = 0
        self.div_sync = 0
        self.ch0 = [0, 0, 0, 0]
        self.ch1 = [0, 0, 0, 0]
        self.phase = 0


class AxiOp:
    def __init__(self, cycle, kind, address, data=0, strobe=0xF, exact=True, check=True, note="", hold=0):
        self.cycle = cycle
        self.kind = kind
        self.hold = hold                     # clk_half edges with bready or rready low after the handshake
        self.bus_address = address
        self.address = address & 0xFC
        self.data = data
        self.strobe = strobe
        self.exact = exact
        self.check = check
        self.note = note
        self.expect_mask = 0
        self.expect_low = 0
        self.expect_high = 0

    def handshakes(self):
        if self.exact:
            return [self.cycle + AXI_LATENCY]
        return list(range(self.cycle + AXI_LATENCY, self.cycle + AXI_LATE_WINDOW))


class Line:
    def __init__(self, number, length):
        self.number = number
        self.length = length
        self.ksamples = []
        self.words = []
        self.issued = 0
        self.end = None
        self.last_word = None


# MODEL
class Model:
    def __init__(self, taps=6):
        self.taps = taps
        self.table = coefficients.coefficients(taps)

    def run(self, rows, ops):
        self.rows = rows
        self.ops = sorted(ops, key=lambda op: op.cycle)
        cycles = len(rows)
        self.running_edges = [self._running(e) for e in range(cycles + 1)]
        self.reset_starts = [e for e in range(cycles + 1)
                             if not self.running_edges[e] and (e == 0 or self.running_edges[e - 1])]

        self.registers = {name: EventRegister(name, False) for name in COUNTERS.values()}
        for name in STATUS_BITS.values():
            self.registers[name] = EventRegister(name, True)
        self.overflow_variants = []
        self.pulses = [e for e, row in enumerate(rows) if row.div_sync]
        self.timelines = {name: Timeline(name) for name in
                          ("sweep_active", "active_delay", "measured_delay", "measured_valid")}

        self.lines = []
        self.groups = []
        self.config_writes = []
        self.axi_resets = self._axi_reset_windows()
        self.triggers = []
        self._schedule_axi()

        self._reset_core()
        in_reset = True
        last_sync = None
        captured = None
        for e in range(cycles):
            row = rows[e]

            # divider restart, never reset
            if row.div_sync:
                aligned = last_sync is not None and (e - last_sync) >= 4 and (e - last_sync) % 4 == 0
                if not aligned:
                    self.registers["divider_restart"].event(e + 1)
                last_sync = e

            if not self.running_edges[e]:
                if not in_reset:
                    self._interrupt(e)
                self._reset_core()
                in_reset = True
                captured = None
                continue
            in_reset = False

            self._finish_reads(e)
            if captured is not None and captured.valid:
                self._process_word(e, captured)
            self._trigger(e)

            self.valid_count_at[e] = self.valid_count + (1 if row.valid else 0)
            captured = row

        self._follow_queue()
        self._finish_lines()
        self._resolve_reads(cycles)
        return self

    # reset and clocks
    def _running(self, e):
        if e < 2:
            return False
        return self.rows[min(e - 2, len(self.rows) - 1)].rst_n == 1

    def running(self, e):
        if e < 0:
            return False
        if e >= len(self.running_edges):
            return self.running_edges[-1]
        return self.running_edges[e]

    def _axi_reset_windows(self):
        windows = []
        start = None
        for e, row in enumerate(self.rows):
            if row.axi_rst_n == 0 and start is None:
                start = e
            if row.axi_rst_n == 1 and start is not None:
                windows.append((start, e))
                start = None
        if start is not None:
            windows.append((start, len(self.rows)))
        return windows

    def _reset_core(self):
        self.state = "IDLE"
        self.previous_bit31 = 1
        self.write_index = 0
        self.valid_count = 0
        self.valid_count_at = {}
        self.memory = [[None] * 2048, [None] * 2048]
        self.interval = 0
        self.gap = 0
        self.line = None
        self.loop = None
        self.sweep = None
        self.marker_pending = False
        self.measured = 0
        self.measured_valid = False
        self.active_delay = 0
        self.pending_reads = []

    def _interrupt(self, e):
        group = len(self.groups) + 1
        members = []
        for line in self.lines:
            if line.end is None:
                line.end = ("interrupted", group)
                members.append(line)
            elif line.end[0] in ("full", "short") and line.last_word >= e - 64:
                line.end = ("interrupted-after", group, line.end)
                members.append(line)
        self.groups.append((e, members))
        for name in ("sweep_active", "active_delay", "measured_delay", "measured_valid"):
            self.timelines[name].set(e, 0)

    # configuration seen by sweep control at edge e (register values after edge e - 1)
    def config(self, e):
        values = dict(CONFIG_RESET)
        events = [(h, 0, op) for op, h in self.config_writes]
        events += [(start, 1, None) for start, _ in self.axi_resets]
        events.sort(key=lambda item: (item[0], item[1]))
        for when, kind, op in events:
            if when > e - 1:
                break
            if kind == 1:
                values = dict(CONFIG_RESET)
            else:
                values[op.address] = self._merge(values[op.address], op)
        return values

    @staticmethod
    def _merge(old, op):
        strobe_mask = 0
        for byte in range(4):
            if (op.strobe >> byte) & 1:
                strobe_mask |= 0xFF << (8 * byte)
        new = (old & ~strobe_mask) | (op.data & strobe_mask)
        return new & CONFIG_MASK[op.address]

    def _schedule_axi(self):
        self.status_clears = {}
        for op in self.ops:
            if op.kind != "w":
                continue
            hand = op.handshakes()[0]
            if op.address in CONFIG_MASK:
                self.config_writes.append((op, hand))
            elif op.address in COUNTERS:
                if not op.exact:
                    raise ValueError("counter clear at cycle %d must be exact" % op.cycle)
                self.registers[COUNTERS[op.address]].clear(hand + 1)
            elif op.address == REG_STATUS and (op.strobe >> 1) & 1:
                if not op.exact:
                    raise ValueError("status clear at cycle %d must be exact" % op.cycle)
                for bit, name in STATUS_BITS.items():
                    if (op.data >> bit) & 1:
                        self.registers[name].clear(hand + 1)
                        self.status_clears.setdefault(name, []).append(hand + 1)

    # word processing at edge e for the word captured at edge e - 1
    def _process_word(self, e, word):
        n = e - 1
        edges = decode_word(word.phase, self.previous_bit31)
        self.previous_bit31 = (word.phase >> 31) & 1
        if len(edges) > 1:
            self.registers["drop"].event(e)
        edge = edges[0] if edges else None

        if self.state == "WAIT":
            count = self.interval
            started = False
            if edge is not None:
                interval = min(count + edge // 8, 2047)
                if interval >= self.sweep["blank"]:
                    self._measure(e, interval)
                    self._start_line(e)
                    started = True
            if not started and count >= 2047:
                self.state = "IDLE"
                self.registers["no_edge"].event(e)
                self.timelines["sweep_active"].set(e, 0)
            self.interval = min(count + 4, 2047)
            if started:
                self._line_edge(e, n, edge)
        elif self.state == "LINE":
            if edge is not None:
                self.gap = 0
                self._line_edge(e, n, edge)
            else:
                self.gap += 1
                if self.gap >= GAP_WORDS:
                    self._end_line(e, n, "short")

        self._write(word)

    def _measure(self, e, interval):
        sweep = self.sweep
        if interval <= DELAY_LIMIT + sweep["offset"]:
            value = max(interval - sweep["offset"], sweep["delay_min"])
            value = min(value, min(sweep["delay_max"], DELAY_LIMIT))
            self.measured = value
            self.measured_valid = True
            self.timelines["measured_delay"].set(e, value)
            self.timelines["measured_valid"].set(e, 1)
        else:
            self.registers["no_edge"].event(e)

    def _start_line(self, e):
        self.state = "LINE"
        self.gap = 0
        sweep = self.sweep
        self.line = Line(len(self.lines), sweep["length"])
        self.lines.append(self.line)
        self.loop = Loop(sweep["kp"], sweep["ki"], sweep["t0"])

    def _line_edge(self, e, n, edge):
        t = (32 * self.write_index + edge) % (1 << 14)
        x = (t * (1 << 9) - self.active_delay * (1 << 12)) & MASK23
        position = self.loop.step(x)
        line = self.line
        index = line.issued
        line.issued += 1
        line.words.append(n)
        self.pending_reads.append((n, position, line, index))
        line.last_word = n
        if index + 1 == 4 * line.length:
            self._end_line(e, n, "full")

    def _end_line(self, e, n, kind):
        self.line.end = (kind,)
        self.line.last_word = n
        self.registers["line"].event(e)
        if kind == "short":
            self.registers["short_line"].event(e)
        self.state = "IDLE"
        self.timelines["sweep_active"].set(e, 0)
        self.line = None
        self.loop = None

    def _write(self, word):
        base = 4 * self.write_index
        for channel, samples in enumerate((word.ch0, word.ch1)):
            for j in range(4):
                sample = signed(samples[j], 14)
                entry = (sample & 0x3FFF) | (0x4000 if overrange(sample) else 0)
                if j == 0 and self.marker_pending:
                    entry |= 0x8000
                self.memory[channel][(base + j) % 2048] = entry
        self.marker_pending = False
        self.write_index = (self.write_index + 1) % 512
        self.valid_count += 1

    def _trigger(self, e):
        if e < 3:
            return
        if not (self.rows[e - 2].trig == 1 and self.rows[e - 3].trig == 0):
            return
        config = self.config(e)
        self.triggers.append(e)
        if not config[REG_CTRL] & 1:
            return
        if self.state == "LINE":
            self._end_line(e, e - 1, "short")
        hold = (config[REG_CTRL] >> 1) & 1
        delay = min(config[REG_DELAY] & 0x7FF, DELAY_LIMIT)
        gains = config[REG_LOOP_GAIN]
        limits = config[REG_DELAY_LIMIT]
        measure = config[REG_MEASURE]
        length = config[REG_LINE_LENGTH] & 0x3FF
        self.sweep = {
            "kp": gains & 0x7,
            "ki": (gains >> 8) & 0xF,
            "t0": config[REG_NOMINAL_PERIOD] & MASK20,
            "delay_min": limits & 0x7FF,
            "delay_max": (limits >> 16) & 0x7FF,
            "offset": measure & 0x1FF,
            "blank": (measure >> 16) & 0x7FF,
            "length": length if length else 1024,
        }
        if hold or not self.measured_valid:
            self.active_delay = delay
        else:
            self.active_delay = self.measured
        self.timelines["active_delay"].set(e, self.active_delay)
        self.timelines["sweep_active"].set(e, 1)
        self.state = "WAIT"
        self.interval = 4 * SYNC_STAGES
        self.marker_pending = True

    # read side at edge n + 4 for an edge of the word captured at edge n
    def _finish_reads(self, e):
        keep = []
        for item in self.pending_reads:
            n, position, line, index = item
            if n + 4 != e:
                keep.append(item)
                continue
            count = self.valid_count_at.get(n + 2)
            if count is None:
                count = self.valid_count
            valid_words = count % 512
            fill = min(count, 511)
            s0 = ((position >> 12) - (self.taps // 2 - 1)) % 2048
            s0, clamped = clamp_window(s0, valid_words, fill, self.taps)
            mu = 0 if clamped else (position >> 4) & 0xFF
            outputs = []
            marked = False
            flagged = False
            for channel in range(2):
                if 4 * fill < self.taps:
                    values = [0] * self.taps
                else:
                    values = []
                    for m in range(self.taps):
                        entry = self.memory[channel][(s0 + m) % 2048]
                        if entry is None:
                            raise AssertionError("unwritten history entry %d read at edge %d" % ((s0 + m) % 2048, e))
                        values.append(signed(entry, 14))
                        marked |= bool(entry & 0x8000)
                        flagged |= bool(entry & 0x4000)
                outputs.append(interpolate(values, mu, self.table))
            if clamped:
                self.registers["clamp"].event(e)
            if flagged:
                self.registers["overrange"].event(e + 1)
            if marked:
                self.registers["marker"].event(e + 1)
            line.ksamples.append((index, outputs[0] & 0xFFFF, outputs[1] & 0xFFFF))
        self.pending_reads = keep

    # packer queue
    @staticmethod
    def _end_kind(line):
        end = line.end
        if end is None or end[0] == "interrupted":
            return None
        if end[0] == "interrupted-after":
            return end[2][0]
        return end[0]

    def _qtr_edge(self, e):
        at = bisect.bisect_left(self.pulses, e)
        return at > 0 and (e - self.pulses[at - 1]) % 4 == 0

    def _queue_items(self, latency):
        items = {}
        for line in self.lines:
            for index, n in enumerate(line.words):
                items.setdefault(n + latency, []).append(("sample", line.number, index, n))
            if self._end_kind(line) is not None:
                items.setdefault(line.last_word + latency, []).append(("end", line.number, None, line.last_word))
        for r in self.reset_starts:
            items.setdefault(r, []).insert(0, ("reset", None, None, r))
        return items

    def queue_drops(self, latency, pop_first):
        """Drops at one latency as (edge, line, index), index None for a line end that may be lost."""
        items = self._queue_items(latency)
        edges = sorted(items)
        drops = []
        complete = 0
        lanes = 0
        at = 0
        e = edges[0] if edges else 0
        while at < len(edges):
            if complete == 0 and lanes == 0:
                e = max(e, edges[at])
            pop = complete > 0 and self._qtr_edge(e)
            held = complete - (1 if pop and pop_first else 0)
            for kind, number, index, n in items.get(e, ()):
                if kind == "reset":
                    complete = lanes = held = 0
                    pop = False
                elif any(n < r <= e for r in self.reset_starts):
                    continue
                elif kind == "sample":
                    if 4 * held + lanes < QUEUE_CAPACITY:
                        lanes += 1
                        if lanes == 4:
                            complete += 1
                            held += 1
                            lanes = 0
                    else:
                        drops.append((e, number, index))
                elif lanes:
                    complete += 1
                    held += 1
                    lanes = 0
                elif self._end_kind(self.lines[number]) == "short" or self._dropped_last(drops, number):
                    # A beat of zeros takes a slot of its own. The 11 k-samples fill three beat slots, so
                    # it is taken as possibly lost only when three beats are complete.
                    if held <= 2:
                        complete += 1
                        held += 1
                    else:
                        drops.append((e, number, None))
            if pop:
                complete -= 1
            while at < len(edges) and edges[at] <= e:
                at += 1
            e += 1
        return drops

    def _dropped_last(self, drops, number):
        line = self.lines[number]
        return any(d[1] == number and d[2] == len(line.words) - 1 for d in drops)

    def _follow_queue(self):
        self.first_drop = {}
        self.end_unsure = set()
        variants = {}
        for latency in QUEUE_LATENCIES:
            for pop_first in (False, True):
                drops = self.queue_drops(latency, pop_first)
                for e, number, index in drops:
                    if index is None:
                        self.end_unsure.add(number)
                    elif index < self.first_drop.get(number, index + 1):
                        self.first_drop[number] = index
                sample_edges = tuple(e for e, _, index in drops if index is not None)
                all_edges = tuple(e for e, _, _ in drops)
                variants[sample_edges] = True
                variants[all_edges] = True
        self.overflow_variants = []
        for edges in variants:
            register = EventRegister("packer_overflow", True)
            for e in edges:
                register.event(e)
            for e in self.status_clears.get("packer_overflow", []):
                register.clear(e)
            self.overflow_variants.append(register)

    # packer
    def _finish_lines(self):
        self.beats = []
        group_of = {}
        for group, (_, members) in enumerate(self.groups, start=1):
            for line in members:
                group_of[line.number] = group
        skip_until = None
        for line in self.lines:
            start = line.words[0] if line.words else line.last_word
            if skip_until is not None and start is not None and start < skip_until:
                continue
            skip_until = None
            samples = sorted(line.ksamples)
            for position, (index, _, _) in enumerate(samples):
                assert index == position, "k-sample order broken in line %d" % line.number
            kind = self._end_kind(line)
            group = group_of.get(line.number, 0)
            lanes = [(s[1], s[2]) for s in samples]
            if kind == "short":
                while len(lanes) % 4:
                    lanes.append((0, 0))
                if len(lanes) == len(samples):
                    lanes += [(0, 0)] * 4
            beats = len(lanes) // 4
            first = self.first_drop.get(line.number)
            unsure = first is not None or line.number in self.end_unsure
            if unsure:
                beats = (first if first is not None else len(samples)) // 4
            for b in range(beats):
                data = 0
                for k in range(4):
                    ch0, ch1 = lanes[4 * b + k]
                    data |= ch0 << (16 * k)
                    data |= ch1 << (64 + 16 * k)
                last = 1 if (kind in ("short", "full") and b == len(lanes) // 4 - 1) else 0
                self.beats.append((data, last, group, BEAT_CHECKED))
            if not unsure:
                continue

            # the rest of the line is open, up to its tlast if every latency gives one, else up to a core reset
            if kind is not None and line.number not in self.end_unsure:
                self.beats.append((0, 1, group, BEAT_OPEN_TO_LAST))
                continue
            end = line.last_word
            later = [r for r in self.reset_starts if r > end]
            if group:
                self.beats.append((0, 0, group, BEAT_OPEN_TO_RESET))
            elif later:
                self.beats.append((0, 0, self.reset_starts.index(later[0]), BEAT_OPEN_TO_RESET))
                skip_until = later[0]
            else:
                self.beats.append((0, 0, GROUP_NONE, BEAT_OPEN_TO_RESET))
                skip_until = len(self.rows) + 1

    # reads of the register file
    def _resolve_reads(self, cycles):
        for op in self.ops:
            if op.kind != "r":
                continue
            values = set()
            for hand in op.handshakes():
                values |= self._read_values(op.address, hand)
            low = min(values)
            high = max(values)
            if op.address in COUNTERS:
                op.expect_mask, op.expect_low, op.expect_high = 0xFFFFFFFF, low, high
            else:
                mask = 0xFFFFFFFF
                for value in values:
                    mask &= ~(value ^ low)
                op.expect_mask = mask & 0xFFFFFFFF
                op.expect_low = op.expect_high = low & mask
            if not op.check:
                op.expect_mask = op.expect_low = op.expect_high = 0

    def _read_values(self, address, hand):
        edge = hand - 1
        if address == REG_ID:
            return {0x4B520100 | self.taps}
        if address in CONFIG_MASK:
            return {self.config(hand)[address]}
        if address in COUNTERS:
            register = self.registers[COUNTERS[address]]
            return {register.value(edge, d, self.running, self.reset_starts) for d in range(SLACK[register.name] + 1)}
        if address == REG_STATUS:
            options = [self._timeline_values("sweep_active", edge)]
            for bit, name in STATUS_BITS.items():
                registers = self.overflow_variants if name == "packer_overflow" else [self.registers[name]]
                bits = {register.value(edge, d, self.running, self.reset_starts) << bit
                        for register in registers for d in range(SLACK[name] + 1)}
                options.append(bits)
            return {sum(combo) for combo in itertools.product(*options)}
        if address == REG_DELAY_STATUS:
            options = [self._timeline_values("active_delay", edge),
                       {v << 16 for v in self._timeline_values("measured_delay", edge)},
                       {v << 31 for v in self._timeline_values("measured_valid", edge)}]
            return {sum(combo) for combo in itertools.product(*options)}
        return {0}

    def _timeline_values(self, name, edge):
        if not self.running(edge):
            return {0}
        timeline = self.timelines[name]
        return {timeline.value(edge, d) for d in range(SLACK[name] + 1)}

    # final values, for recipes and reports
    def counter(self, name, edge):
        return self.registers[name].value(edge, 0, self.running, self.reset_starts)
