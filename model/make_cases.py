#!/usr/bin/env python3
"""txenc testbench cases"""

import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txenc_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# record operations
OP_BURST = 0x1
OP_EVENT = 0x2
OP_CHECK = 0x3
OP_EPOCH = 0x5
OP_MODE = 0x7
OP_HEADER = 0x8
OP_STROBE = 0xA
OP_RESET = 0xB
OP_END = 0xF

# wait conditions
CYCLE = 1
SYMBOL_END = 2
EVENT = 3
STROBE = 4
RELEASE = 5
BEAT = 6

# strobe flags
STARTS = 0x01
OVERRUN = 0x02
IGNORED = 0x04
ZERO = 0x08
EXACT = 0x10
FIGURE = 0x20

# pre_ready modes
HIGH = 0
LOW = 1
RANDOM = 2

NONE13 = 0x1FFF


def record(op, cond=None, delay=0, payload=0):
    kind, arg = cond if cond else (0, 0)
    assert 0 <= delay < 1 << 16 and 0 <= arg < 1 << 24
    return op << 124 | kind << 120 | arg << 96 | delay << 80 | payload


class Case:
    """One testbench run: scripts for every port and the model beside them."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.Encoder()
        self.cfg_script = []
        self.cfg_data = []
        self.port_data = {m.DTU: [], m.RTX: []}
        self.open_burst = False
        self.mon_script = []
        self.port_script = {m.DTU: [], m.RTX: []}
        self.strobe_script = []
        self.ready_script = []
        self.reset_script = []
        self.consumed = []
        self.beats = []
        self.events = 0
        self.checks = 0
        self.strobes = 0
        self.resets = 0
        self.free = {m.DTU: 0, m.RTX: 0}
        self.watchdog = 400000
        self.headers = []
        self.underruns = {line: [] for line in range(m.LINES)}
        self.symbols = {}
        self.line_source = {}
        self.line_due = {}

    # events

    def event(self):
        self.events += 1
        assert self.events < 256
        return self.events

    def cfg_event(self):
        number = self.event()
        self.cfg_script.append(record(OP_EVENT, payload=number))
        self.open_burst = False
        return number

    def mon_event(self, cond=None, delay=0):
        number = self.event()
        self.mon_script.append(record(OP_EVENT, cond, delay, number))
        return number

    # configuration port

    def cfg(self, words, lasts=None, cond=None, delay=0, floor=None, first_cycle=False, model=True):
        """Offer words at the cfg port; the first waits for cond."""
        if lasts is None:
            lasts = [False] * (len(words) - 1) + [True]
        merge = self.open_burst and (self.cfg_script[-1] >> 20 & 0x3FFF) + len(words) < 1 << 14
        if merge and cond is None and floor is None and not first_cycle:
            self.cfg_script[-1] += len(words) << 20
        else:
            payload = len(words) << 20 | len(self.cfg_data)
            if first_cycle:
                payload |= 1 << 34
            if floor:
                kind, arg, floor_delay = floor
                payload |= 1 << 35 | kind << 76 | arg << 52 | floor_delay << 36
            self.cfg_script.append(record(OP_BURST, cond, delay, payload))
        self.open_burst = True
        for data, last in zip(words, lasts):
            self.cfg_data.append(int(last) << 32 | data)
        if model:
            self.model.cfg(words, lasts)

    def load_tables(self, tables, lines=range(m.LINES), cond=None, delay=0, first_cycle=False, floor=None):
        """Write every word of the named lines' shadow tables."""
        first = True
        for line in lines:
            for start in range(0, m.TABLE_WORDS, m.TABLE_BURST):
                values = tables[line][start : start + m.TABLE_BURST]
                self.cfg(m.table_packet(line, start, values), cond=cond if first else None, delay=delay,
                         first_cycle=first_cycle and first, floor=floor if first else None)
                first = False

    def write_words(self, line, first, values, cond=None, delay=0, floor=None):
        for i in range(0, len(values), m.TABLE_BURST):
            chunk = values[i : i + m.TABLE_BURST]
            self.cfg(m.table_packet(line, (first + i) % m.TABLE_WORDS, chunk), cond=cond if i == 0 else None,
                     delay=delay, floor=floor if i == 0 else None)

    def check(self, mask, value=None, cond=None, delay=0):
        """Check cfg_status against the model's flags at this point."""
        if value is None:
            value = self.model.live_status() & mask
        self.checks += 1
        self.mon_script.append(record(OP_CHECK, cond, delay, self.checks << 16 | mask << 8 | value))

    # DTU ports

    def dtu(self, source, line, words, deadline=None, cond=None, delay=0, sync=False,
            first_cycle=False, done_event=False, latency=0, inject=False, model=True, ordered=False):
        """Offer one DTU at a port and store it in the model's ring.

        deadline is the index of the first strobe whose symbol may need it."""
        assert 1 <= len(words) <= m.LONGEST_DTU
        number = self.event() if done_event else 0
        payload = (line << 77 | (len(words) - 1) << 71 | int(sync) << 70 | int(first_cycle) << 69
                   | number << 61 | (NONE13 if deadline is None else deadline) << 48 | latency << 32)
        script = self.port_script[source]
        self.headers.append((script, len(script), line, deadline, self.resets))
        script.append(record(OP_HEADER, cond, delay, payload | NONE13 << 19 | len(self.port_data[source])))
        self.port_data[source].extend(words)
        if model:
            self.model.store(line, words, 1 << 30 if deadline is None else deadline, inject)
            # a release at or after the strobe by which the line's earlier DTUs were due orders them
            due = self.line_due.get(line, -1)
            if cond and cond[0] in (STROBE, SYMBOL_END) and due is not None and cond[1] >= due:
                ordered = True
            self.note_source(line, source, ordered)
            if deadline is None or due is None:
                self.line_due[line] = None
            else:
                self.line_due[line] = max(due, deadline)
        return number

    def note_source(self, line, source, ordered=False):
        """A line may change source only where the case orders the two DTUs."""
        previous = self.line_source.get(line)
        if previous is not None and previous != source and not ordered:
            raise RuntimeError("%s: line %d changes source without an ordering condition" % (self.name, line))
        self.line_source[line] = source

    def words(self, count):
        return [self.rng.getrandbits(32) for _ in range(count)]

    def split(self, count, shortest=1, longest=m.LONGEST_DTU):
        lengths = []
        while count > 0:
            length = min(count, self.rng.randint(shortest, longest))
            lengths.append(length)
            count -= length
        return lengths

    # symbols

    def strobe(self, count, cond=None, delay=0, gap=0, starts=True, exact=True, figure=False,
               ignored=False):
        index = self.strobes
        self.strobes += 1
        flags = 0
        offset = 0
        symbol = None
        if ignored:
            flags |= IGNORED
        else:
            symbol = self.model.strobe(index, count & 0xFFFF, starts)
        if symbol is not None:
            flags |= STARTS
            if exact:
                flags |= EXACT
            if figure:
                flags |= FIGURE
            if symbol["zero"]:
                flags |= ZERO
                assert not any(symbol["beats"])
            else:
                offset = len(self.beats)
                self.beats.extend(symbol["beats"])
            for line, short in enumerate(symbol["underrun"]):
                if short:
                    self.underruns[line].append((index, self.resets))
            self.symbols[index] = symbol
        elif not ignored:
            flags |= OVERRUN
        self.consumed.append(list(self.model.consumed))
        payload = (count & 0xFFFF) | flags << 16 | offset << 24 | gap << 48
        self.strobe_script.append(record(OP_STROBE, cond, delay, payload))
        return index

    def ready(self, mode, probability=256, cond=None, delay=0):
        self.ready_script.append(record(OP_MODE, cond, delay, mode | min(probability, 255) << 8
                                        | int(probability >= 256) << 16))

    def reset(self, cond, delay=0, fall=300, length=4, rise=600, glitch=False):
        """Assert rst_core_n after cond, fall and rise in per-mille of a cycle."""
        assert 0 < fall < 1000 and 0 < rise < 1000 and 500 not in (fall, rise)
        self.resets += 1
        self.reset_script.append(record(OP_RESET, cond, delay, fall | length << 16 | rise << 32
                                        | int(glitch) << 48))
        for script in (self.cfg_script, self.mon_script, self.port_script[m.DTU], self.port_script[m.RTX]):
            script.append(record(OP_EPOCH))
        self.open_burst = False
        self.line_source = {}
        self.line_due = {}
        self.model.reset()
        return self.resets

    # output

    def finish(self):
        self._mark_underruns()
        if self.model.held:
            raise RuntimeError("%s: packets still held at the end" % self.name)
        folder = os.path.join(CASES, self.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)
        # sizes of the bench's memories
        assert len(self.beats) <= 65536 and len(self.cfg_data) <= 65536 and len(self.cfg_script) < 32768
        assert all(len(self.port_data[p]) <= 65536 and len(self.port_script[p]) < 8192 for p in (m.DTU, m.RTX))
        assert self.strobes < 256 and self.resets < 32 and len(self.ready_script) < 32768
        ends = (self.cfg_script, self.mon_script, self.port_script[m.DTU], self.port_script[m.RTX],
                self.strobe_script, self.ready_script, self.reset_script)
        for script in ends:
            script.append(record(OP_END))
        files = {
            "cfg.hex": (self.cfg_script, 32),
            "cfg_data.hex": (self.cfg_data or [0], 9),
            "dtu_data.hex": (self.port_data[m.DTU] or [0], 8),
            "rtx_data.hex": (self.port_data[m.RTX] or [0], 8),
            "mon.hex": (self.mon_script, 32),
            "dtu.hex": (self.port_script[m.DTU], 32),
            "rtx.hex": (self.port_script[m.RTX], 32),
            "strobe.hex": (self.strobe_script, 32),
            "ready.hex": (self.ready_script, 32),
            "reset.hex": (self.reset_script, 32),
            "beats.hex": (self.beats or [0], 48),
            "consumed.hex": ([pack_consumed(c) for c in self.consumed] or [0], 48),
            "params.hex": ([self.watchdog, self.free[m.DTU], self.free[m.RTX], len(self.strobe_script),
                            len(self.beats)], 8),
        }
        for name, (values, width) in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("// generated by model/make_cases.py, case %s\n" % self.name)
                for value in values:
                    handle.write("%0*x\n" % (width, value))
        loaded = sum(1 for s in self.symbols.values() if not s["zero"])
        short = sum(len(strobes) for strobes in self.underruns.values())
        print("%-18s %3d strobes, %2d loaded symbols, %5d cfg words, %5d+%5d DTU words, %3d checks, "
              "%d dry line-symbols" % (
                  self.name, self.strobes, loaded, len(self.cfg_data),
                  len(self.port_data[m.DTU]), len(self.port_data[m.RTX]),
                  self.checks, short))

    def _mark_underruns(self):
        """Let the bench check that no word reaches a line while it runs dry."""
        for script, position, line, deadline, epoch in self.headers:
            if deadline is None:
                deadline = 1 << 30
            earlier = [k for k, when in self.underruns[line] if k < deadline and when == epoch]
            if earlier:
                script[position] = script[position] & ~(NONE13 << 19) | max(earlier) << 19


def pack_consumed(values):
    return sum((v & 0xFFFFFF) << 24 * line for line, v in enumerate(values))


# Tables

def random_table(rng, low, high, zeros=0.05, unused=0.01):
    """512 table words with bit counts mostly in low..high."""
    entries = []
    for tone in range(m.TONES):
        roll = rng.random()
        if roll < zeros:
            bits = 0
        elif roll < zeros + unused:
            bits = rng.randint(13, 15)
        else:
            bits = rng.randint(low, high)
        entries.append(bits << 12 | rng.randint(0, 4095))
    return [m.table_word(entries[i : i + 4]) for i in range(0, m.TONES, 4)]


def table_set(rng, profile):
    return [random_table(rng, low, high) for low, high in profile]


def words_needed(bits):
    return (bits + 31) // 32


CASE_BUILDERS = {}


def case(function):
    CASE_BUILDERS[function.__name__] = function
    return function


# Shared steps

def supply(c, strobe, tables, sources, cond=None, delay=0, extra=0, shortest=4, longest=m.LONGEST_DTU,
           lines=range(m.LINES), first_cond=None, mark_last=False, ordered=False):
    """Give every line the words its symbol at 'strobe' needs, DTUs interleaved by line."""
    needs = m.symbol_needs(tables) if tables is not None else [0] * m.LINES
    queues = {}
    for line in lines:
        short = needs[line] - c.model.streams[line].available(strobe)
        count = max(0, words_needed(short)) + extra
        queues[line] = c.split(count, shortest, longest) if count else []
    marks = {}
    started = set()
    while any(queues.values()):
        for line in lines:
            if not queues[line]:
                continue
            length = queues[line].pop(0)
            line_cond, line_delay = cond, delay
            if first_cond and line in first_cond and line not in started:
                line_cond, line_delay = first_cond[line], 64
            started.add(line)
            number = c.dtu(sources[line], line, c.words(length), deadline=strobe, cond=line_cond,
                           delay=line_delay, done_event=mark_last and not queues[line],
                           ordered=ordered or first_cond is not None and line in first_cond)
            if number:
                marks[line] = number
    return marks


def beat(strobe, number):
    """Wait condition: beat 'number' of the symbol of 'strobe' has transferred."""
    return (BEAT, strobe << 11 | number)


def by_parity(flip=False):
    return {line: (line + int(flip)) % 2 for line in range(m.LINES)}


def first_strobe(c, count, delay=40):
    """A zero symbol right after power-on loads the first count."""
    return c.strobe(count, cond=(RELEASE, 0), delay=delay)


def arm_swap(c, target, cond=None, delay=0, floor=None):
    c.cfg(m.swap_packet(target), cond=cond, delay=delay, floor=floor)
    return c.cfg_event()


def after_copy(strobe, extra=0):
    """Floor for a cfg word held behind the copy-back of the swap at 'strobe'."""
    return (STROBE, strobe, 4096 + 512 + extra)


def fresh_words(c, count, low=1, high=12):
    entries = [c.rng.randint(low, high) << 12 | c.rng.randint(1, 4095) for _ in range(4 * count)]
    return [m.table_word(entries[i : i + 4]) for i in range(0, 4 * count, 4)]


def clear_and_check(c, bits, cond=None, delay=0):
    """Clear status bits, then check that all flags read as the model says."""
    c.cfg(m.clear_packet(bits), cond=cond, delay=delay)
    done = c.cfg_event()
    c.check(0xFF, cond=(EVENT, done), delay=16)
    return done


# Cases

@case
def workload(c):
    """Sustained traffic: all lines loaded, both ports busy, strobes 4,700 cycles apart."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 80000
    profile = [(2, 10), (3, 9), (4, 12), (2, 8), (5, 11), (1, 7), (3, 12), (4, 10)]
    tables = table_set(c.rng, profile)
    s0 = first_strobe(c, 0x1000)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 0x1002, cond=(STROBE, s0), delay=8)
    c.check(0xFF, cond=(EVENT, sent), delay=16)
    symbols = 5
    switch = symbols // 2
    marks = {}
    previous = s0
    for k in range(symbols):
        index = c.strobes
        sources = by_parity(k >= switch)
        first = {line: (EVENT, marks[line]) for line in marks} if k == switch else None
        marks = supply(c, index, tables, sources, extra=8 if k == switch - 1 else 0,
                       first_cond=first, mark_last=k == switch - 1) or marks
        if k == 0:
            previous = c.strobe(0x1002, cond=(EVENT, sent), delay=300, gap=4200, figure=True)
            c.model.copy_done()
        else:
            previous = c.strobe(0x1002 + k, cond=(STROBE, previous), delay=4700, figure=True)
    c.check(0xFF, cond=(SYMBOL_END, previous), delay=32)


@case
def refill_drain(c):
    """Words arrive only between symbols and the precoder drains after the last tone."""
    c.watchdog = 80000
    profile = [(1, 6), (2, 6), (0, 8), (2, 5), (1, 7), (3, 6), (2, 8), (1, 5)]
    tables = table_set(c.rng, profile)
    s0 = first_strobe(c, 0x0200)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 0x0202, cond=(STROBE, s0), delay=8)
    previous = None
    for k in range(5):
        index = c.strobes
        cond = None if previous is None else (SYMBOL_END, previous)
        supply(c, index, tables, by_parity(k % 2 == 1), cond=cond, delay=8, shortest=8)
        if previous is None:
            previous = c.strobe(0x0202, cond=(EVENT, sent), delay=300, gap=4200, exact=False)
            c.model.copy_done()
        else:
            previous = c.strobe(0x0202 + k, cond=(STROBE, previous), delay=6000, exact=False)
        c.ready(LOW, cond=(STROBE, previous), delay=4000)
        c.ready(HIGH, cond=(STROBE, previous), delay=4150)
        c.check(0xFF, cond=(SYMBOL_END, previous), delay=24)


@case
def crossing_sources(c):
    """Both ports on crossing lines, rtx first on a tie, a reservation, two longest DTUs under a lagging room bit."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 70000
    profile = [(1, 6), (1, 6), (2, 7), (1, 8), (2, 6), (1, 5), (2, 6), (1, 7)]
    tables = table_set(c.rng, profile)
    s0 = first_strobe(c, 0x2000)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 0x2002, cond=(STROBE, s0), delay=8)
    first_loaded = c.strobes

    # cross lines on one macro, then on two macros
    for pair, rounds in (((0, 1), 10), ((2, 5), 8)):
        ports = {m.DTU: [], m.RTX: []}
        for r in range(rounds):
            for source in (m.DTU, m.RTX):
                line = pair[(r + source) % 2]
                ports[source].append({"line": line, "words": c.words(c.rng.randint(16, 40))})
        order = m.robust_queue_order(ports)
        for source in (m.DTU, m.RTX):
            for i, dtu in enumerate(ports[source]):
                c.dtu(source, dtu["line"], dtu["words"], deadline=first_loaded, sync=i == 0,
                      latency=len(dtu["words"]) + 2 * 40 + 48, model=False)
        store_in_order(c, ports, order, first_loaded)

    # rtx goes first when both ports start one line at one edge
    tie = {m.DTU: c.words(10), m.RTX: c.words(12)}
    for source in (m.DTU, m.RTX):
        c.dtu(source, 6, tie[source], deadline=first_loaded, sync=True, model=False)
    c.model.store(6, tie[m.RTX], first_loaded)
    c.model.store(6, tie[m.DTU], first_loaded)
    c.note_source(6, m.DTU, ordered=True)

    # fill ring 3 below the room threshold while its FIFO stays full
    for i in range(14):
        filled = c.dtu(m.DTU, 3, c.words(64), deadline=first_loaded, done_event=i == 13)
    below = m.RING_WORDS - m.ROOM_WORDS - (14 * 64 - m.DTU_FIFO_DEPTH)

    # Send one-word DTUs on rtx until the room bit is about to fall. The bit
    # at the pair's edge still shows the ring before the last four fillers,
    # so the pair starts four words past the threshold and ends four words
    # short of a full ring. One more filler leaves the pair waiting for good.
    for i in range(below + 4):
        c.dtu(m.RTX, 3, c.words(1), deadline=first_loaded, cond=(EVENT, filled) if i == 0 else None, delay=16,
              ordered=i == 0)

    # both ports start a longest DTU on it; neither may meet a full ring
    longest = {m.DTU: c.words(64), m.RTX: c.words(64)}
    for source in (m.DTU, m.RTX):
        c.dtu(source, 3, longest[source], deadline=first_loaded, sync=True, model=False,
              latency=64 + 64 + 48 if source == m.DTU else 64 + 48)
    c.model.store(3, longest[m.RTX], first_loaded)
    c.model.store(3, longest[m.DTU], first_loaded)
    c.note_source(3, m.DTU, ordered=True)

    # neither port starves the other lines meanwhile
    marks = []
    for source, lines in ((m.DTU, (4, 7)), (m.RTX, (0, 2))):
        for i, line in enumerate(lines):
            number = c.dtu(source, line, c.words(64), deadline=first_loaded, latency=64 + 48, done_event=i == 1)
            if number:
                marks.append(number)
    c.mon_event(cond=(EVENT, marks[0]))
    settle = c.mon_event(cond=(EVENT, marks[1]), delay=200)

    # dtu reserves line 1 while an rtx DTU owns it, and goes ahead of rtx's
    # next two DTUs on that line
    owner = c.words(40)
    waiter = c.words(12)
    behind = [c.words(24), c.words(24)]
    c.dtu(m.RTX, 1, owner, deadline=first_loaded, cond=(EVENT, settle), model=False)
    c.dtu(m.DTU, 1, waiter, deadline=first_loaded, cond=(EVENT, settle), delay=12, model=False,
          latency=12 + 40 + 48)
    c.dtu(m.RTX, 1, behind[0], deadline=first_loaded, model=False)
    reserved = c.dtu(m.RTX, 1, behind[1], deadline=first_loaded, model=False, done_event=True)
    for source, words in ((m.RTX, owner), (m.DTU, waiter), (m.RTX, behind[0]), (m.RTX, behind[1])):
        c.model.store(1, words, first_loaded)
        c.note_source(1, source, ordered=True)

    # top up every line but 3 once the shared traffic has settled
    previous = None
    lines = [line for line in range(m.LINES) if line != 3]
    for k in range(3):
        index = c.strobes
        cond = (EVENT, reserved) if previous is None else (STROBE, previous)
        supply(c, index, tables, by_parity(), cond=cond, lines=lines, ordered=previous is None)
        if previous is None:
            previous = c.strobe(0x2002, cond=(EVENT, sent), delay=300, gap=4200)
            c.model.copy_done()
        else:
            previous = c.strobe(0x2002 + k, cond=(STROBE, previous), delay=4700)
    c.check(0xFF, cond=(SYMBOL_END, previous), delay=32)


def store_in_order(c, ports, order, strobe):
    """Store DTUs in the model in ring order."""
    for line in sorted(order):
        done = set()
        for source, i in order[line]:
            if (source, i) in done:
                continue
            done.add((source, i))
            c.model.store(line, ports[source][i]["words"], strobe)
            c.note_source(line, source, ordered=True)


@case
def unequal_loads(c):
    """One source round-robin over unequal lines; line 2 fills its ring and the rest never starve."""
    c.free = {m.DTU: 1, m.RTX: 0}
    c.watchdog = 70000
    profile = [(4, 10)] * m.LINES
    profile[2] = (2, 2)
    tables = table_set(c.rng, profile)
    needs = m.symbol_needs(tables)
    s0 = first_strobe(c, 0x3000)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 0x3002, cond=(STROBE, s0), delay=8)
    symbols = 4
    first_loaded = c.strobes

    # line 2 has far more data than its ring holds, all of it offered at once
    line2 = words_needed(needs[2] * symbols) + 1400
    queues = {2: [(length, None, None) for length in [32] * (line2 // 32)]}
    for k in range(symbols):
        strobe = first_loaded + k
        release = None if k == 0 else (STROBE, strobe - 1)
        for line in range(m.LINES):
            if line == 2:
                continue
            short = needs[line] * (k + 1) - 32 * sum(q[0] for q in queues.get(line, []))
            count = max(0, words_needed(short))
            queues.setdefault(line, []).extend((32, strobe, release) for _ in range((count + 31) // 32))

    # round-robin offer order; line 2's DTUs are due with the first symbol it needs them for
    used = 0
    while any(queues.values()):
        for line in range(m.LINES):
            if queues[line]:
                length, due, release = queues[line].pop(0)
                if line == 2:
                    due = first_loaded + used * 32 * 32 // max(1, needs[2])
                    used += 1
                    if due >= first_loaded + symbols:
                        due = None
                c.dtu(m.DTU, line, c.words(length), deadline=due, cond=release)
    previous = None
    for k in range(symbols):
        if previous is None:
            previous = c.strobe(0x3002, cond=(EVENT, sent), delay=300, gap=4200)
            c.model.copy_done()
        else:
            previous = c.strobe(0x3002 + k, cond=(STROBE, previous), delay=5500)
        c.check(0xFF, cond=(SYMBOL_END, previous), delay=24)


@case
def swap_window(c):
    """Swaps for passed, next and wrapped counts, at the window's edges, and two in a row."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 90000
    profile = [(1, 9)] * m.LINES
    tables = table_set(c.rng, profile)

    # a swap before any strobe is rejected
    c.cfg(m.swap_packet(0x0005), first_cycle=True)
    done = c.cfg_event()
    c.check(0xFF, cond=(EVENT, done), delay=16)
    done = clear_and_check(c, 0xFF, cond=(EVENT, done), delay=40)
    s0 = c.strobe(0xFFF0, cond=(RELEASE, 0), delay=200)
    c.load_tables(tables, cond=(EVENT, done), delay=32)
    done = c.cfg_event()

    # passed count, next count, the same count, half the window away: all rejected
    for target in (0xFFEB, 0xFFF1, 0xFFF0, (0xFFF0 + 32768) & 0xFFFF):
        done = arm_swap(c, target, cond=(EVENT, done), delay=32)
        c.check(0xFF, cond=(EVENT, done), delay=16)
        done = clear_and_check(c, 0xFF, cond=(EVENT, done), delay=40)

    # accepted across the wrap; count FFFF does not fire it, count 0003 does
    done = arm_swap(c, 0x0003, cond=(EVENT, done), delay=32)
    c.check(0xFF, cond=(EVENT, done), delay=16)
    s1 = c.strobe(0xFFFF, cond=(EVENT, done), delay=100, gap=4200)
    c.check(0xFF, cond=(STROBE, s1), delay=16)
    supply(c, c.strobes, tables, by_parity())
    s2 = c.strobe(0x0003, cond=(STROBE, s1), delay=4700)
    c.check(0xFF, cond=(STROBE, s2), delay=16)
    c.model.copy_done()

    # a partial update, then two swaps back to back: the second waits and sees the new count
    for line in range(m.LINES):
        c.write_words(line, 0, fresh_words(c, 2), cond=(EVENT, done) if line == 0 else None,
                      delay=24, floor=after_copy(s2) if line == 0 else None)
    done = arm_swap(c, 0x0005)
    c.check(0xFF, cond=(EVENT, done), delay=16)
    # the next strobe, 0005, fires the first; the second waits for its copy-back
    c.cfg(m.swap_packet(0x0006), cond=(EVENT, done), delay=24, floor=after_copy(c.strobes))
    held = c.cfg_event()
    supply(c, c.strobes, c.model.shadow, by_parity(), cond=(STROBE, s2))
    s3 = c.strobe(0x0005, cond=(STROBE, s2), delay=5200)
    c.model.copy_done()
    c.check(0xFF, cond=(EVENT, held), delay=16)
    done = clear_and_check(c, 0xFF, cond=(EVENT, held), delay=40)

    # the widest window, fired late by a skipped count
    done = arm_swap(c, (0x0005 + 32767) & 0xFFFF, cond=(EVENT, done), delay=32)
    c.check(0xFF, cond=(EVENT, done), delay=16)
    supply(c, c.strobes, c.model.active, by_parity(), cond=(STROBE, s3))
    s4 = c.strobe(0x0006, cond=(STROBE, s3), delay=5200)
    c.check(0xFF, cond=(STROBE, s4), delay=16)
    supply(c, c.strobes, c.model.shadow, by_parity(), cond=(STROBE, s4))
    s5 = c.strobe(0x8010, cond=(STROBE, s4), delay=4700)
    c.model.copy_done()
    c.check(0xFF, cond=(STROBE, s5), delay=16)
    c.check(0xFF, cond=(SYMBOL_END, s5), delay=32)


@case
def stall_overrun(c):
    """A long precoder stall across a swap's strobe, a short strobe interval, and a line run dry."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 90000
    profile = [(1, 9)] * m.LINES
    tables = table_set(c.rng, profile)
    s0 = first_strobe(c, 0x0100)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 0x0102, cond=(STROBE, s0), delay=8)
    supply(c, c.strobes, tables, by_parity())
    s1 = c.strobe(0x0102, cond=(EVENT, sent), delay=300, gap=4200)
    c.model.copy_done()

    # the swap for 0104 waits for the copy-back, then is armed at count 0102
    for line in range(m.LINES):
        c.write_words(line, 0, fresh_words(c, 1), cond=(EVENT, sent) if line == 0 else None,
                      delay=24, floor=after_copy(s1) if line == 0 else None)
    done = arm_swap(c, 0x0104)
    c.check(0xFF, cond=(EVENT, done), delay=16)
    supply(c, c.strobes, c.model.active, by_parity(), cond=(STROBE, s1))
    s2 = c.strobe(0x0103, cond=(STROBE, s1), delay=5200, exact=False)

    # the precoder stalls long enough that 0104 arrives while 0103 is still running
    c.ready(LOW, cond=(STROBE, s2), delay=1000)
    c.ready(HIGH, cond=(STROBE, s2), delay=2600)
    s3 = c.strobe(0x0104, cond=(STROBE, s2), delay=4700, starts=False)
    c.check(0xFF, cond=(STROBE, s3), delay=16)
    supply(c, c.strobes, c.model.shadow, by_parity(), cond=(STROBE, s2))
    s4 = c.strobe(0x0105, cond=(STROBE, s3), delay=4700)
    c.check(0xFF, cond=(STROBE, s4), delay=16)

    # a strobe 4,000 cycles after the last one always overruns
    s5 = c.strobe(0x0106, cond=(STROBE, s4), delay=4000, starts=False)
    c.check(0xFF, cond=(STROBE, s5), delay=16)
    c.model.copy_done()
    c.cfg(m.clear_packet(0xFF), cond=(EVENT, done), delay=24, floor=after_copy(s4))
    cleared = c.cfg_event()
    c.check(0xFF, cond=(EVENT, cleared), delay=16)

    # line 6 gets a third of its bits and nothing more until its symbol ends
    lines = [line for line in range(m.LINES) if line != 6]
    supply(c, c.strobes, c.model.active, by_parity(), cond=(STROBE, s4), lines=lines)
    needs = c.model.needs()
    partial = words_needed(needs[6] // 3 - c.model.streams[6].available(c.strobes))
    for length in c.split(max(1, partial), 8, 64):
        c.dtu(m.DTU, 6, c.words(length), deadline=c.strobes, cond=(STROBE, s4))
    s6 = c.strobe(0x0107, cond=(STROBE, s5), delay=1000)
    c.check(0xFF, cond=(SYMBOL_END, s6), delay=24)
    clear_and_check(c, 0xFF, cond=(SYMBOL_END, s6), delay=40)

    # line 6 resumes from its leftover bits once its symbol has ended
    supply(c, c.strobes, c.model.active, by_parity(), cond=(STROBE, s6), lines=lines)
    supply(c, c.strobes, c.model.active, by_parity(), cond=(SYMBOL_END, s6), delay=8, lines=[6])
    s7 = c.strobe(0x0108, cond=(STROBE, s6), delay=4900)
    c.check(0xFF, cond=(SYMBOL_END, s7), delay=24)


def traffic(c, epoch_cond, start, span, lines=range(m.LINES), step=90):
    """DTUs on both ports spread over a window, with no symbol taking their bits."""
    for offset in range(start, start + span, step):
        for source in (m.DTU, m.RTX):
            line = c.rng.choice([l for l in lines if l % 2 == source])
            c.dtu(source, line, c.words(c.rng.randint(20, 64)), cond=epoch_cond, delay=offset)


def cfg_traffic(c, epoch_cond, start, packets, tables):
    """Shadow table writes, one packet after another."""
    for i in range(packets):
        line = i % m.LINES
        first = (4 * i) % m.TABLE_WORDS
        c.cfg(m.table_packet(line, first, tables[line][first : first + 4]),
              cond=epoch_cond if i == 0 else None, delay=start if i == 0 else 0)


@case
def reset_phases(c):
    """Resets at several phases in mid-traffic; ports shut after edge a+2 and open at edge r+8."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 60000
    tables = table_set(c.rng, [(1, 9)] * m.LINES)

    # power-on: first-cycle accesses, a strobe at r+7 that is ignored, a swap with no count
    c.cfg(m.swap_packet(0x0010), first_cycle=True)
    done = c.cfg_event()
    c.check(0xFF, cond=(EVENT, done), delay=16)
    c.dtu(m.DTU, 0, c.words(20), first_cycle=True)
    c.dtu(m.RTX, 1, c.words(20), first_cycle=True)
    c.strobe(0x0040, cond=(RELEASE, 0), delay=6, ignored=True)
    strobe = c.strobe(0x0041, cond=(RELEASE, 0), delay=60, exact=False)
    traffic(c, (RELEASE, 0), 100, 2000)
    cfg_traffic(c, (RELEASE, 0), 200, 100, tables)

    plans = [
        # fall and rise in per-mille of a cycle, length in cycles, delay after the strobe
        dict(fall=100, rise=300, length=5, after=1500),
        dict(fall=550, rise=700, length=1, after=1200),
        dict(fall=900, rise=100, length=30, after=700, strobe_inside=True),
        dict(fall=200, rise=600, length=0, after=900, glitch=True),
        dict(fall=700, rise=900, length=3, after=1100),
    ]
    for number, plan in enumerate(plans, start=1):
        if plan.get("strobe_inside"):
            c.strobe(0x0050 + number, cond=(STROBE, strobe), delay=plan["after"] + 10, ignored=True)
        c.reset((STROBE, strobe), plan["after"], fall=plan["fall"], length=plan["length"],
                rise=plan["rise"], glitch=plan.get("glitch", False))
        epoch = (RELEASE, number)
        c.check(0xFF, cond=epoch, delay=8 if not plan.get("glitch") else 24)
        if not plan.get("glitch"):
            # every port works in the first cycle; the strobe at r+7 is ignored, r+8 counts
            c.cfg(m.swap_packet(0x0010) if number == 3 else m.clear_packet(0x01), first_cycle=True)
            done = c.cfg_event()
            c.check(0xFF, cond=(EVENT, done), delay=16)
            c.dtu(m.DTU, 2, c.words(30), first_cycle=True)
            c.dtu(m.RTX, 3, c.words(30), first_cycle=True)
            if number == 3:
                strobe = c.strobe(0x0060 + number, cond=epoch, delay=60)
            else:
                c.strobe(0x0060 + number, cond=epoch, delay=6, ignored=True)
                strobe = c.strobe(0x0070 + number, cond=epoch, delay=7, gap=1)
        else:
            strobe = c.strobe(0x0070 + number, cond=epoch, delay=40, exact=False)
        c.check(0xFF, cond=(STROBE, strobe), delay=30)
        traffic(c, epoch, 40, 1800)
        cfg_traffic(c, epoch, 100, 80, tables)
    c.check(0xFF, cond=(SYMBOL_END, strobe), delay=32)


@case
def reset_leftover(c):
    """A reset between symbols with bits left in the shifters; the next stream starts clean."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 90000
    first = table_set(c.rng, [(1, 11)] * m.LINES)
    s0 = first_strobe(c, 0x0200)
    c.load_tables(first, first_cycle=True)
    sent = arm_swap(c, 0x0202, cond=(STROBE, s0), delay=8)
    supply(c, c.strobes, first, by_parity())
    s1 = c.strobe(0x0202, cond=(EVENT, sent), delay=300, gap=4200)
    c.model.copy_done()
    supply(c, c.strobes, first, by_parity(), cond=(STROBE, s1), extra=40)
    s2 = c.strobe(0x0203, cond=(STROBE, s1), delay=4700)
    c.check(0xFF, cond=(SYMBOL_END, s2), delay=24)
    leftover = [len(stream.bits) - stream.position for stream in c.model.streams]
    assert any(bits % 32 for bits in leftover), leftover

    # reset between symbols, then reload
    number = c.reset((SYMBOL_END, s2), 300, fall=300, length=3, rise=400)
    epoch = (RELEASE, number)
    c.check(0xFF, cond=epoch, delay=8)
    second = table_set(c.rng, [(2, 12)] * m.LINES)
    c.dtu(m.DTU, 0, c.words(24), deadline=c.strobes + 1, first_cycle=True)
    c.dtu(m.RTX, 1, c.words(24), deadline=c.strobes + 1, first_cycle=True)
    c.load_tables(second, first_cycle=True)
    s3 = c.strobe(0x0300, cond=epoch, delay=40)
    c.check(0xFF, cond=(SYMBOL_END, s3), delay=24)
    sent = arm_swap(c, 0x0302, cond=(STROBE, s3), delay=8)
    supply(c, c.strobes, second, by_parity())
    s4 = c.strobe(0x0302, cond=(EVENT, sent), delay=300, gap=4200)
    c.model.copy_done()
    supply(c, c.strobes, second, by_parity(), cond=(STROBE, s4))
    s5 = c.strobe(0x0303, cond=(STROBE, s4), delay=4700)
    c.check(0xFF, cond=(SYMBOL_END, s5), delay=24)


@case
def partial_update(c):
    """Load, swap, rewrite parts, swap again; a symbol start suspends one copy-back."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 90000
    tables = table_set(c.rng, [(1, 10)] * m.LINES)
    s0 = first_strobe(c, 100)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 102, cond=(STROBE, s0), delay=8)
    supply(c, c.strobes, tables, by_parity())
    s1 = c.strobe(102, cond=(EVENT, sent), delay=300, gap=4200)
    c.model.copy_done()

    # whole new tables for lines 3 and 4, a few words of line 6
    rewrite = table_set(c.rng, [(2, 12)] * m.LINES)
    c.load_tables(rewrite, lines=(3, 4), cond=(EVENT, sent), delay=24, floor=after_copy(s1))
    c.write_words(6, 100, fresh_words(c, 12))
    sent = arm_swap(c, 104)
    c.check(0xFF, cond=(EVENT, sent), delay=16)
    supply(c, c.strobes, c.model.shadow, by_parity(), cond=(STROBE, s1))
    s2 = c.strobe(104, cond=(EVENT, sent), delay=200, gap=4800, exact=False)

    # stall the precoder so the copy-back starts only just before the next strobe
    c.ready(LOW, cond=(STROBE, s2), delay=2000)
    c.ready(HIGH, cond=(STROBE, s2), delay=2450)
    supply(c, c.strobes, c.model.active, by_parity(), cond=(STROBE, s2))
    s3 = c.strobe(105, cond=(STROBE, s2), delay=4800)
    c.model.copy_done()

    # the next write waits for the suspended copy to finish after the symbol at 105
    c.write_words(1, 200, fresh_words(c, 8), cond=(EVENT, sent), delay=24, floor=(STROBE, s3, 4096))
    sent = arm_swap(c, 107)
    c.check(0xFF, cond=(EVENT, sent), delay=16)
    supply(c, c.strobes, c.model.shadow, by_parity(), cond=(STROBE, s3))
    s4 = c.strobe(107, cond=(STROBE, s3), delay=5200)
    c.model.copy_done()
    supply(c, c.strobes, c.model.active, by_parity(), cond=(STROBE, s4))
    s5 = c.strobe(108, cond=(STROBE, s4), delay=4700)
    c.check(0xFF, cond=(SYMBOL_END, s5), delay=24)


@case
def ecc_packets(c):
    """Injected single, double and triple errors, and malformed packets that change nothing."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 80000
    tables = table_set(c.rng, [(1, 9)] * m.LINES)
    s0 = first_strobe(c, 0x0400, delay=20)
    first_loaded = c.strobes

    # one injection per empty ring, each followed by its flags and a clear
    injections = [
        (1 << 5, m.DTU, 0),
        (0b11, m.RTX, 2),
        (1 << 38, m.DTU, 4),
        ([0b11 << 10, 1 << 33], m.RTX, 6),
        (0b111 << 29, m.DTU, 1),
    ]
    cond = (RELEASE, 0)
    for mask, source, line in injections:
        masks = mask if isinstance(mask, list) else [mask]
        for i, value in enumerate(masks):
            c.cfg(m.inject_packet(value), cond=cond if i == 0 else None, delay=30 if i == 0 else 0)
        injected = c.cfg_event()
        stored = c.dtu(source, line, c.words(8), deadline=first_loaded, cond=(EVENT, injected), delay=24,
                       inject=True, done_event=True)
        c.check(0xFF, cond=(EVENT, stored), delay=40)
        done = clear_and_check(c, 0xC0, cond=(EVENT, stored), delay=60)
        cond = (EVENT, done)

    # two words stored at one edge: the rtx word takes the mask
    c.cfg(m.inject_packet(1 << 7 | 1 << 20), cond=cond, delay=30)
    injected = c.cfg_event()
    words = {m.DTU: c.words(6), m.RTX: c.words(6)}
    marks = [c.dtu(m.DTU, 3, words[m.DTU], deadline=first_loaded, cond=(EVENT, injected), delay=24, sync=True,
                   done_event=True, model=False),
             c.dtu(m.RTX, 5, words[m.RTX], deadline=first_loaded, cond=(EVENT, injected), delay=24, sync=True,
                   done_event=True, model=False)]
    c.model.store(5, words[m.RTX], first_loaded, inject=True)
    c.model.store(3, words[m.DTU], first_loaded)
    c.note_source(5, m.RTX)
    c.note_source(3, m.DTU)
    c.check(0xFF, cond=(EVENT, marks[1]), delay=40)
    done = clear_and_check(c, 0xC0, cond=(EVENT, marks[1]), delay=60)

    # load the tables, then malformed packets that would overwrite loaded words
    c.load_tables(tables, cond=(EVENT, done))
    loaded = c.cfg_event()
    bad = fresh_words(c, 4)
    malformed = [
        ([0x00000000], None),
        ([0x7000_0000, 0x1234, 0x5678], None),
        (m.table_packet(5, 10, bad[:2])[:4], None),
        (m.table_packet(2, 20, bad[:1]) + m.table_packet(2, 0, bad[2:3]), [False] * 5 + [True]),
        (m.inject_packet(0b11)[:2], None),
        (m.swap_packet(0x0402) + m.clear_packet(0xFF), [False, True]),
        (m.table_packet(7, 511, bad[:2])[:-1] + [bad[1] >> 32], [False] * 4 + [False, True]),
    ]
    done = loaded
    for words_, lasts in malformed:
        c.cfg(words_, lasts=lasts, cond=(EVENT, done), delay=32)
        dropped = c.cfg_event()
        c.check(0xFF, cond=(EVENT, dropped), delay=16)
        done = clear_and_check(c, 0x01, cond=(EVENT, dropped), delay=40)

    # a clean word after the dropped injection
    clean = c.dtu(m.RTX, 7, c.words(4), deadline=first_loaded, cond=(EVENT, done), delay=40, done_event=True)
    c.check(0xC0, cond=(EVENT, clean), delay=40)

    # a table write that wraps from word 511 to word 0, then the swap
    c.write_words(0, 510, list(tables[0][510:512]) + list(tables[0][0:2]), cond=(EVENT, done), delay=32)
    sent = arm_swap(c, 0x0402, cond=(STROBE, s0), delay=8)
    supply(c, first_loaded, tables, by_parity(), cond=(EVENT, marks[1]), delay=400, ordered=True)
    s1 = c.strobe(0x0402, cond=(EVENT, sent), delay=1000, gap=4200)
    c.model.copy_done()
    supply(c, c.strobes, tables, by_parity(), cond=(STROBE, s1))
    s2 = c.strobe(0x0403, cond=(STROBE, s1), delay=4700)
    c.check(0xFF, cond=(SYMBOL_END, s2), delay=24)


@case
def backpressure(c):
    """Random pre_ready at several rates, then long stalls at each output buffer phase; beats hold and stay two cycles apart."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 90000
    tables = table_set(c.rng, [(1, 10)] * m.LINES)
    c.ready(RANDOM, 80)
    s0 = c.strobe(0x0500, cond=(RELEASE, 0), delay=40, exact=False)
    c.load_tables(tables, first_cycle=True)
    sent = arm_swap(c, 0x0502, cond=(STROBE, s0), delay=8)
    previous = None
    for k, (chance, interval) in enumerate(((128, 6900), (205, 5800), (243, 4900))):
        supply(c, c.strobes, tables, by_parity(k % 2 == 1), cond=None if previous is None else (STROBE, previous))
        if previous is None:
            c.ready(RANDOM, chance, cond=(EVENT, sent), delay=100)
            previous = c.strobe(0x0502, cond=(EVENT, sent), delay=300, gap=9000, exact=False)
            c.model.copy_done()
        else:
            c.ready(RANDOM, chance, cond=(STROBE, previous), delay=last_interval - 300)
            previous = c.strobe(0x0502 + k, cond=(STROBE, previous), delay=last_interval, exact=False)
        last_interval = interval
        c.check(0xFF, cond=(SYMBOL_END, previous), delay=24)

    # Stall long enough to fill the partitions' output buffers, once at each
    # of their eight read positions. The beat after beat n is held. Tones
    # issue in pairs, so a buffer holds 8 entries at even positions and 7 at
    # odd ones.
    supply(c, c.strobes, tables, by_parity(True), cond=(STROBE, previous))
    c.ready(HIGH, cond=(STROBE, previous), delay=last_interval - 300)
    stalled = c.strobe(0x0505, cond=(STROBE, previous), delay=last_interval, exact=False)
    for k in range(8):
        number = 300 + 200 * k + k
        c.ready(LOW, cond=beat(stalled, number))
        c.ready(HIGH, cond=beat(stalled, number), delay=120)
    c.check(0xFF, cond=(SYMBOL_END, stalled), delay=24)


def trellis_walk(rng):
    """Data bits of 32 coded 2-by-2 pairs from state 0 that pass through every trellis state."""
    targets = list(range(16))
    rng.shuffle(targets)
    state = 0
    visited = {state}
    bits = []
    for target in targets:
        # every state lies exactly two pairs from any other
        choices = []
        for value in range(64):
            data = [value >> i & 1 for i in range(6)]
            _, _, middle = m.pair_encode(2, 2, data[:3], state)
            _, _, end = m.pair_encode(2, 2, data[3:], middle)
            if end == target:
                choices.append((data, middle))
        data, middle = rng.choice(choices)
        visited.update((middle, target))
        bits += data
        state = target
    assert len(visited) == 16
    return bits


def pack_words(bits):
    return [sum(bit << i for i, bit in enumerate(bits[k : k + 32])) for k in range(0, len(bits), 32)]


@case
def trellis_injection(c):
    """Coded pairs that read the state set by the pair before, a walk through all 16 trellis states, and injection packets followed at the next edge by a word on dtu, on rtx, on both, and after a second packet."""
    c.watchdog = 40000
    entry = 2 << 12 | 4095
    s0 = first_strobe(c, 0x0700)

    # tones 0 to 3 of every line at 2 bits
    first = [[m.table_word([entry] * 4)] + [0] * (m.TABLE_WORDS - 1) for _ in range(m.LINES)]
    c.load_tables(first, first_cycle=True)
    sent = arm_swap(c, 0x0702, cond=(STROBE, s0), delay=8)
    first_loaded = c.strobes

    # Start every line with 110001b. The first pair sets s0, and the second
    # pair's tone 3 shows it in Q. The walk for the next symbol follows.
    for line in range(m.LINES):
        bits = [1, 0, 0, 0, 1, 1] + trellis_walk(c.rng)
        bits += [c.rng.getrandbits(1) for _ in range(-len(bits) % 32)]
        c.dtu(by_parity()[line], line, pack_words(bits), deadline=first_loaded)
    s1 = c.strobe(0x0702, cond=(EVENT, sent), delay=300, gap=4200)
    c.model.copy_done()
    points = ((-1024, 1023), (-1024, 1023), (1023, 1023), (-1024, 1023))
    assert c.symbols[s1]["beats"][:4] == [m.pack_beat([point] * m.LINES) for point in points]
    c.check(0xFF, cond=(SYMBOL_END, s1), delay=24)

    # tones 0 to 63 at 2 bits for the walk
    for line in range(m.LINES):
        c.write_words(line, 0, [m.table_word([entry] * 4)] * 16, cond=(EVENT, sent) if line == 0 else None,
                      delay=24, floor=after_copy(s1) if line == 0 else None)
    sent = arm_swap(c, 0x0704)
    c.check(0xFF, cond=(EVENT, sent), delay=16)
    s2 = c.strobe(0x0704, cond=(EVENT, sent), delay=200, gap=4800)
    c.check(0xFF, cond=(SYMBOL_END, s2), delay=24)
    c.model.copy_done()
    last_loaded = c.strobes

    # Start the first packet once the copy-back after the walk has released
    # the cfg port, about 500 cycles after the symbol ends. A DTU waits on
    # the packet's own condition, one cycle more per packet word, so that its
    # first word transfers at the edge after the packet's last word. An event
    # after the packet would start it a cycle later. A latency of 3 holds the
    # three words to three edges in a row.
    idle = 40
    cond = (SYMBOL_END, s2)
    start = 512 + idle
    injected = {}
    for mask, source, line in ((0b11 << 8, m.DTU, 0), (0b11 << 20, m.RTX, 3)):
        c.cfg(m.inject_packet(mask), cond=cond, delay=start)
        stored = c.dtu(source, line, c.words(3), deadline=last_loaded, cond=cond, delay=start + 3, latency=3,
                       inject=True, done_event=True)
        injected[line] = len(c.model.streams[line].bits)
        c.check(0xFF, cond=(EVENT, stored), delay=40)
        done = clear_and_check(c, 0xC0, cond=(EVENT, stored), delay=60)
        cond = (EVENT, done)
        start = idle

    # rtx takes the mask when both ports store at one edge
    c.cfg(m.inject_packet(0b11 << 12), cond=cond, delay=idle)
    words = {m.DTU: c.words(3), m.RTX: c.words(3)}
    marks = [c.dtu(source, line, words[source], deadline=last_loaded, cond=cond, delay=idle + 3, sync=True,
                   latency=3, done_event=True, model=False) for source, line in ((m.DTU, 2), (m.RTX, 5))]
    c.model.store(5, words[m.RTX], last_loaded, inject=True)
    c.model.store(2, words[m.DTU], last_loaded)
    c.note_source(5, m.RTX)
    c.note_source(2, m.DTU)
    injected[5] = len(c.model.streams[5].bits)
    c.check(0xFF, cond=(EVENT, marks[1]), delay=40)
    done = clear_and_check(c, 0xC0, cond=(EVENT, marks[1]), delay=60)
    cond = (EVENT, done)

    # a second packet before any store replaces the mask
    c.cfg(m.inject_packet(0b11 << 4), cond=cond, delay=idle)
    c.cfg(m.inject_packet(0b11 << 16))
    stored = c.dtu(m.RTX, 7, c.words(3), deadline=last_loaded, cond=cond, delay=idle + 6, latency=3,
                   inject=True, done_event=True)
    injected[7] = len(c.model.streams[7].bits)
    c.check(0xFF, cond=(EVENT, stored), delay=40)
    done = clear_and_check(c, 0xC0, cond=(EVENT, stored), delay=60)

    # random loads on tones 0 to 63, then the stored words reach the beats
    for line in range(m.LINES):
        c.write_words(line, 0, fresh_words(c, 16), cond=(EVENT, done) if line == 0 else None, delay=8)
    sent = arm_swap(c, 0x0706)
    c.check(0xFF, cond=(EVENT, sent), delay=16)
    supply(c, last_loaded, c.model.shadow, by_parity(), cond=(EVENT, done), delay=8)
    s3 = c.strobe(0x0706, cond=(EVENT, sent), delay=300, gap=4200)
    c.model.copy_done()
    assert all(c.model.streams[line].position >= end for line, end in injected.items())
    c.check(0xFF, cond=(SYMBOL_END, s3), delay=24)


@case
def reset_pulse(c):
    """Short resets inside loaded symbols at both tone phases; the next symbol is all zeros (make check-reset-pulse)."""
    c.free = {m.DTU: 1, m.RTX: 1}
    c.watchdog = 90000
    epoch = (RELEASE, 0)

    # Pulses shorter than the partitions' tone pipeline, one edge apart, so
    # that the reset catches line A in one run and line B in the other
    plans = [
        dict(fall=200, rise=600, length=0, after=1500, glitch=True),
        dict(fall=200, rise=600, length=0, after=1501, glitch=True),
        dict(fall=300, rise=400, length=2, after=2100),
        dict(fall=300, rise=400, length=2, after=2101),
    ]
    for number, plan in enumerate(plans):
        base = 0x0400 + 0x10 * number
        tables = table_set(c.rng, [(1, 12)] * m.LINES)

        # zero symbol that loads the count, tables, swap, then a loaded symbol
        c.check(0xFF, cond=epoch, delay=8)
        c.load_tables(tables, first_cycle=True)
        zero = c.strobe(base, cond=epoch, delay=40)
        c.check(0xFF, cond=(SYMBOL_END, zero), delay=24)
        sent = arm_swap(c, base + 2, cond=(STROBE, zero), delay=8)
        supply(c, c.strobes, tables, by_parity())
        loaded = c.strobe(base + 2, cond=(EVENT, sent), delay=300, gap=4200)
        c.model.copy_done()

        # short reset in the middle of the loaded symbol
        released = c.reset((STROBE, loaded), plan["after"], fall=plan["fall"], length=plan["length"],
                           rise=plan["rise"], glitch=plan.get("glitch", False))
        epoch = (RELEASE, released)

    # the symbol after the last reset is all zeros too
    c.check(0xFF, cond=epoch, delay=24)
    last = c.strobe(0x0500, cond=epoch, delay=40)
    c.check(0xFF, cond=(SYMBOL_END, last), delay=24)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    names = args.cases or list(CASE_BUILDERS)
    for index, name in enumerate(CASE_BUILDERS):
        if name not in names:
            continue
        builder = CASE_BUILDERS[name]
        built = Case(name, seed=1000 + index)
        builder(built)
        built.finish()
    with open(os.path.join(CASES, "README"), "w") as handle:
        handle.write(README)
        for name, builder in CASE_BUILDERS.items():
            handle.write("%-18s %s\n" % (name, builder.__doc__))


README = """\
The case folders listed below are generated by model/make_cases.py from the
reference model in model/txenc_model.py. Run 'python3 model/make_cases.py' to
write them again, and do not edit them by hand. Each folder drives one run of
tb/txenc_tb.sv, selected with +test=NAME.

Every file is read with $readmemh. The scripts (cfg, mon, dtu, rtx, strobe,
ready, reset) hold 128-bit records: an operation in bits 127:124, a wait
condition in bits 123:80 and the operation's fields below. cfg_data, dtu_data
and rtx_data hold the words that the scripts offer, beats the expected
precoder beats of every loaded symbol, and consumed the bits each line has
taken by the end of each symbol, which the room check uses.

"""

if __name__ == "__main__":
    main()
