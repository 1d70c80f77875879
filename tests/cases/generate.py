#!/usr/bin/env python3
# ============================================================================
# generate.py : stimulus and expected results of the top-level testbench
# ============================================================================
"""Writes tests/cases/<run>.hex for tb/aladfar_acq_tb.sv.

Run from the project's root:  python3 tests/cases/generate.py
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.append(ROOT)

from model import channel                    # noqa: E402
from model import dfg                        # noqa: E402
from model import formats                    # noqa: E402
from model import filter as kfilter          # noqa: E402
from model import top                        # noqa: E402

# record kinds
K_DESC = 1
K_PKT = 2
K_SYNC = 3
K_WAIT = 4
K_RST_ASSERT = 5
K_RST_RELEASE = 6
K_TREADY = 7
K_MISC = 8
K_SCAN = 9
K_END = 15

# record flags
F_REL = 1 << 0
F_MAY_DROP_FULL = 1 << 1
F_GROUP_FULL = 1 << 2
F_LOST = 1 << 3
F_EXPECT_MISC = 1 << 4
F_MAY_DROP_RESET = 1 << 5
F_DURING_RESET = 1 << 6
F_EARLIEST = 1 << 7
F_NOWAIT = 1 << 8
F_STRAY_MARKER = 1 << 9
F_QUERY = 1 << 10
F_FIRST_READY = 1 << 11

# burst actions at the pins
A_NONE = 0
A_BURST = 1
A_GAP = 2

# reset points
P_RANDOM = 0
P_AFTER_DESC = 1
P_AFTER_SEED = 2
P_IN_REPORT = 3
P_IN_FILTER = 4

RANDOM_LANE = 0xFF
TREADY_HIGH = 2
NOISE = 0.8
MAX_OFFSET = 1.0 / (128 * 64 * 2)
WORDS = 16
HIGH_GRANT = 50
LOW_GRANT = 100


def grant_units(rate_low):
    return LOW_GRANT if rate_low else HIGH_GRANT


class Plan:
    """One run: records for the testbench, with the model stepped alongside."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = top.TopModel()
        self.records = []
        self.notes = []
        self.block = 0
        self.descriptors = 0
        self.symbol_seed = seed * 1000
        self.channels = {}
        self.last_grant = {}
        self.last_start = 0

    # ------------------------------------------------------------------
    # records
    # ------------------------------------------------------------------
    def record(self, kind, flags=0, lead=0, action=0, lane=0, gap_cycle=0, words=None, note=''):
        rec = [0] * WORDS
        rec[0] = (kind << 56) | ((flags & 0xFFFF) << 40) | ((lead & 0xFFFF) << 24) | (action << 16) | (lane << 8) | gap_cycle
        for index, value in (words or {}).items():
            rec[index] = value & ((1 << 64) - 1)
        self.records.append(rec)
        self.notes.append(note)

    def packet(self, beats, lasts=None, flags=0, misc=None, note=''):
        lasts = lasts or [0] * (len(beats) - 1) + [1]
        words = {1: beats[0], 2: beats[1] if len(beats) > 1 else 0}
        if misc is not None:
            words[4] = (misc[0] << 32) | misc[1]
            flags |= F_EXPECT_MISC
        self.record(K_PKT, flags=flags, lane=len(beats), gap_cycle=lasts[0] | (lasts[-1] << 1) if len(beats) > 1 else lasts[0],
                    words=words, note=note)

    def set_time(self, time):
        self.block = (time >> 11) & top.MASK13
        self.last_start = 0
        self.last_grant = {}
        self.packet([top.set_time_beat(time)], note='SET_TIME 0x%06x' % time)

    def set_inflation(self, rates):
        self.model.set_inflation(rates)
        self.packet([top.inflation_beat(rates)], note='SET_INFLATION ' + ' '.join('0x%03x' % r for r in rates))

    def set_filter(self, cfg, flags=0):
        self.model.set_filter(cfg)
        self.packet(list(top.set_filter_beats(cfg)), flags=flags, note='SET_FILTER')

    def malformed(self, beats, lasts, type_code, lost=False):
        misc = None if lost else (top.report_word(top.MALFORMED, info=type_code), 0xFFFFFFFF)
        self.packet(beats, lasts, misc=misc, note='malformed type %d' % type_code)

    def expect_misc(self, word, mask=0xFFFFFFFF, note=''):
        self.record(K_MISC, words={4: (word << 32) | mask}, note=note)

    def sync(self, extra=0, query=False):
        self.record(K_SYNC, flags=F_QUERY if query else 0, words={3: extra}, note='sync')

    def wait(self, cycles):
        self.record(K_WAIT, words={3: cycles}, note='wait %d' % cycles)

    def tready(self, mode):
        """m_axis_tready: False random, True held low, TREADY_HIGH held high."""
        notes = {0: 'm_axis_tready free', 1: 'm_axis_tready held low', TREADY_HIGH: 'm_axis_tready held high'}
        self.record(K_TREADY, words={1: int(mode)}, note=notes[int(mode)])

    def reset_assert(self, core=False, ports=(), point=P_RANDOM, window=200, port_of_point=0, stagger=0):
        mask = sum(1 << p for p in ports)
        self.record(K_RST_ASSERT, words={1: mask | (int(core) << 8), 2: stagger, 3: (window << 16) | (port_of_point << 8) | point},
                    note='assert core=%d ports=%s point=%d' % (core, list(ports), point))
        if core:
            self.model.reset_core()
            self.block = 0

    def reset_release(self, core=False, ports=(), stray_port=None, stray_rate=0, core_first=True):
        mask = sum(1 << p for p in ports)
        flags = 0
        extra = 0
        if stray_port is not None:
            flags |= F_STRAY_MARKER
            extra = stray_port | (stray_rate << 4)
        self.record(K_RST_RELEASE, flags=flags, words={1: mask | (int(core) << 8) | (int(core_first) << 9), 3: extra},
                    note='release core=%d ports=%s' % (core, list(ports)))

    def end(self):
        self.record(K_END, note='end')

    def scan_bursts(self, bursts):
        """Every reset, then one burst a port in test mode on scan_clk alone; ends the run."""
        self.model.reset_core()
        for port, onu, start in bursts:
            symbols = self.symbols(port, onu, False)
            result = self.model.descriptor(port, onu, False, start, top.BURST, symbols)
            words = {1: top.descriptor_beat(port, onu, False, start), 4: result['report'] << 32,
                     5: result['seed'] >> 64, 6: result['seed'] & ((1 << 64) - 1)}
            for pair in range(8):
                words[7 + pair] = (symbols[2 * pair] << 32) | symbols[2 * pair + 1]
            self.record(K_SCAN, words=words,
                        note='test mode: port %d onu %d start 0x%06x on scan_clk' % (port, onu, start))

    # ------------------------------------------------------------------
    # descriptors
    # ------------------------------------------------------------------
    def symbols(self, port, onu, rate_low):
        """Captured symbols of one burst through the ONU's own channel."""
        if (port, onu) not in self.channels:
            self.channels[(port, onu)] = (self.rng.uniform(0.0, 0.25), self.rng.random(), self.rng.random(),
                                          self.rng.uniform(-1.0, 1.0) * MAX_OFFSET)
        theta, psi, chi, omega = self.channels[(port, onu)]
        self.symbol_seed += 1
        return channel.burst_symbols(theta, psi, chi, self.rng.random(), omega, bool(rate_low), NOISE, self.symbol_seed)

    def desc(self, port, onu, rate_low, start=None, rel=None, lead=256, action=A_BURST, lane=RANDOM_LANE,
             gap_cycle=0, marker=0, outcome=None, flags=0, model=True, symbols=None, note=''):
        """A descriptor and its burst; returns the model's result."""
        if start is None:
            flags |= F_REL
            start = (self.block << 11) | 0x400
        if lead == 'earliest':
            flags |= F_EARLIEST
            lead = 0
        if outcome is None:
            outcome = {A_BURST: top.BURST, A_GAP: top.GAP, A_NONE: top.SILENT}[action]
        if symbols is None:
            symbols = self.symbols(port, onu, rate_low)
        if not model:
            result = dict(seed=None, report=top.report_word(top.DROP_RESET, port, onu))
        else:
            result = self.model.descriptor(port, onu, rate_low, start, outcome, symbols)
        seed = result['seed'] or 0
        words = {1: top.descriptor_beat(port, onu, rate_low, start),
                 3: ((marker & 0xFFFFFFFF) << 32) | ((rel or 0) & 0xFFFFFFFF),
                 4: result['report'] << 32,
                 5: seed >> 64, 6: seed & ((1 << 64) - 1),
                 15: (start << 32) | self.descriptors}
        for pair in range(8):
            words[7 + pair] = (symbols[2 * pair] << 32) | symbols[2 * pair + 1]
        if result['seed'] is not None:
            words[4] |= 1
        if not flags & F_REL:
            self.check_spacing(port, rate_low, start, lead, outcome == top.SILENT)
        self.descriptors += 1
        text = 'desc %d port %d onu %d %s start 0x%06x %s%s' % (
            self.descriptors - 1, port, onu, 'low' if rate_low else 'high', start,
            outcome, ' gap %s' % result.get('gap') if result.get('gap') is not None else '')
        self.record(K_DESC, flags=flags, lead=lead, action=action, lane=lane, gap_cycle=gap_cycle, words=words,
                    note=text + (' ' + note if note else ''))
        return result

    def check_spacing(self, port, rate_low, start, lead, silent):
        """Bursts of a port at least one shortest grant apart, descriptors in grant order."""
        if port in self.last_grant:
            last_start, last_rate, last_silent = self.last_grant[port]
            assert start - last_start >= (10 if last_silent else grant_units(last_rate)), (self.name, port, hex(start))
        self.last_grant[port] = (start, rate_low, silent)
        if lead != 0 and lead < 0:
            return
        assert start >= self.last_start, (self.name, port, hex(start))
        self.last_start = start

    # ------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------
    def write(self, folder):
        path = os.path.join(folder, self.name + '.hex')
        with open(path, 'w') as out:
            out.write('// generated by tests/cases/generate.py from model/top.py, model/filter.py and model/channel.py\n')
            out.write('// run %s: %d records of %d words, do not edit\n' % (self.name, len(self.records), WORDS))
            for rec, note in zip(self.records, self.notes):
                out.write('// %s\n' % note)
                for word in rec:
                    out.write('%016x\n' % word)
        return path


# ----------------------------------------------------------------------------
# scenarios
# ----------------------------------------------------------------------------
RATES = [0x0A3, 0x0B1, 0x09C, 0x0C5, 0x08F]
BIG_RATES = [0x1F0, 0x3FF, 0x2E5, 0x101, 0x001]


def other_cfg():
    cfg = dict(kfilter.DEFAULT_CFG)
    for key in sorted(cfg):
        cfg[key] = max(1, (cfg[key] * 3) // 2)
    return cfg


def workload(plan):
    time0 = 0x0507E0
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.sync()
    low_ports = (2, 5, 7)
    patterns = {0: [0, 0, 1, 0, 1], 1: [2, 3, 2, 2, 3], 2: [4, 4, 5], 3: [6, 7, 8, 6, 6],
                4: [9, 9, 9, 10, 9], 5: [11, 12, 11], 6: [13, 14, 15, 13, 14], 7: [16, 16, 16]}
    items = []
    for port in range(8):
        rate_low = port in low_ports
        first = time0 + 24 + 3 * port
        for index, onu in enumerate(patterns[port]):
            start = first + index * grant_units(rate_low)
            lead = 'earliest' if (port + index) % 3 == 0 else 256
            items.append((start, port, onu, rate_low, lead))
    items.sort(key=lambda item: item[0])
    for start, port, onu, rate_low, lead in items:
        plan.desc(port, onu, rate_low, start=start, lead=lead)
    plan.sync(query=True)
    plan.end()


def rate_change(plan):
    time0 = 0x1FF7A0
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.sync()
    items = []
    for port in range(8):
        rate_low = port % 2 == 1
        start = time0 + 24 + 7 * port
        for index in range(4):
            onu = 20 + (index % 2)
            lead = 'earliest' if (index + port) % 2 else 256
            items.append((start, port, onu, rate_low, lead))
            start += grant_units(rate_low)
            rate_low = not rate_low
    items.sort(key=lambda item: item[0])
    last_rate = {}
    for start, port, onu, rate_low, lead in items:
        plan.desc(port, onu, rate_low, start=start, lead=lead)
        last_rate[port] = rate_low
    plan.sync(query=True)
    plan.wait(1500)
    start = time0 + 1000
    plan.set_time(start - 40)
    for port in range(8):
        plan.desc(port, 20, not last_rate[port], start=start, lead=256 + 7 - port, note='all ports at once')
    plan.sync(query=True)
    inflation_gaps(plan, 0x0300, HIGH_RATES, (2, 300), (2, 5))
    plan.end()


def sequences(plan):
    time0 = 0x7AFFB0
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.set_filter(other_cfg())
    plan.sync()
    base = time0 + 30
    A, B = 40, 41
    lists = {
        0: [(A, 0, 'earliest'), (B, 0, 'earliest'), (A, 0, 'earliest')],
        1: [(A, 0, 256), (A, 0, 'earliest'), (A, 0, 'earliest')],
        2: [(A, 0, 256), (B, 0, 'earliest'), (B, 0, 256), (A, 0, 'earliest')],
        3: [(A, 'gap', 'earliest'), (A, 0, 'earliest'), (A, 'gap', 'earliest'), (A, 0, 'earliest')],
        4: [(A, 'gap_last', 256), ('far', A, 256)],
        5: [(A, 'h', 'earliest'), (A, 'l', 'earliest'), (A, 'h', 'earliest'), (A, 'l', 'earliest')],
        6: [(A, 'h', 256), ('far', A, 'l'), ('far', A, 'h')],
        7: [(A, 'silent', 'earliest'), (A, 0, 'earliest'), (B, 0, 256)],
    }
    items = []
    for port, seq in lists.items():
        start = base + 2 * port
        rate_low = port in (2, 7)
        for entry in seq:
            gap_far = False
            if entry[0] == 'far':
                gap_far = True
                onu, rate_spec = entry[1], entry[2]
                lead = 256
            else:
                onu, rate_spec, lead = entry
            this_rate = rate_low
            action, gap_cycle = A_BURST, 0
            if rate_spec == 'h':
                this_rate = False
            elif rate_spec == 'l':
                this_rate = True
            elif rate_spec == 'gap':
                action, gap_cycle = A_GAP, 20
            elif rate_spec == 'gap_last':
                action, gap_cycle = A_GAP, 42
            elif rate_spec == 'silent':
                action = A_NONE
            if gap_far:
                start += 120
            items.append((start, port, onu, this_rate, lead, action, gap_cycle))
            start += grant_units(this_rate)
    items.sort(key=lambda item: item[0])
    for start, port, onu, rate_low, lead, action, gap_cycle in items:
        plan.desc(port, onu, rate_low, start=start, lead=lead, action=action, gap_cycle=gap_cycle,
                  lane=0 if action == A_GAP else RANDOM_LANE)
    plan.sync(query=True)

    # malformed packets and ignored fields
    plan.malformed([0x0 << 60 | 0x123], [1], 0)
    plan.malformed([0x9 << 60], [1], 9)
    plan.malformed([top.set_filter_beats(other_cfg())[0]], [1], 4)
    stray = top.descriptor_beat(1, 50, 0, time0 + 900)
    plan.malformed([top.descriptor_beat(1, 51, 0, time0 + 900), stray], [0, 1], 1)
    plan.malformed([top.T_QUERY << 60, 0], [0, 1], 5)
    plan.sync(query=True)
    plan.desc(3, A, False, start=time0 + 1100, lead=300, note='unused fields set')
    plan.records[-1][1] |= 0x5A5A5A << 24
    plan.sync()
    filter_back_to_back(plan, 0x7C0000)
    plan.end()


def silent_late(plan):
    time0 = 0x00FF00
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.sync()
    start = time0 + 30
    # silent ONUs; their next bursts come at the shortest grant at the other rate
    plan.desc(1, 60, False, start=start, lead=256, action=A_NONE)
    plan.desc(2, 62, True, start=start + 2, lead=256, action=A_NONE)
    # markers outside and inside the window
    plan.desc(4, 65, False, start=start + 6, lead=256, marker=100, outcome=top.SILENT)
    plan.desc(5, 66, True, start=start + 8, lead=256, marker=-100, outcome=top.SILENT)
    plan.desc(6, 67, False, start=start + 10, lead=256, marker=-40)
    plan.desc(7, 68, True, start=start + 12, lead=256, marker=20)
    plan.desc(0, 69, False, start=start + 14, lead=256, marker=40)
    # late descriptor, marker at its grant start
    plan.desc(3, 64, False, start=start + 4, lead=-100, outcome=top.SILENT)
    plan.desc(1, 61, True, start=start + HIGH_GRANT, lead='earliest')
    plan.desc(2, 63, False, start=start + 2 + HIGH_GRANT, lead='earliest')
    # the same ONUs again, so their saved words are checked
    start += 160
    for port, onu, rate_low in ((1, 60, True), (2, 63, True), (3, 64, False), (4, 65, False), (6, 67, True),
                                (7, 68, False)):
        plan.desc(port, onu, rate_low, start=start, lead=256)
        start += 2
    plan.desc(1, 61, False, start=start + LOW_GRANT, lead=256)
    plan.sync(query=True)
    far_markers(plan, 0x020000)
    conversion_edges(plan, 0x0500)
    plan.end()


def overflow(plan):
    time0 = 0x3C0000
    plan.set_time(time0)
    plan.sync()
    start = time0 + 30
    for index in range(8):
        flags = F_NOWAIT
        if index >= 4:
            flags |= F_MAY_DROP_FULL | F_GROUP_FULL
        plan.desc(0, 70 + index, False, start=start + index * HIGH_GRANT, lead='earliest', flags=flags)
    plan.desc(5, 80, True, start=start + 7 * HIGH_GRANT + 1, lead='earliest', flags=F_NOWAIT)
    plan.sync()

    # status queue overflow
    plan.tready(True)
    for index in range(16):
        plan.malformed([(0xA << 60) | index], [1], 0xA)
    start = time0 + 600
    plan.desc(5, 81, False, start=start, lead=256, flags=F_LOST)
    plan.desc(3, 82, True, start=start + 1, lead=256, flags=F_LOST)
    plan.desc(6, 83, False, start=start + 2, lead=256, action=A_GAP, gap_cycle=7, flags=F_LOST)
    plan.wait(2200)
    plan.malformed([0xB << 60], [1], 0xB, lost=True)
    plan.wait(50)
    plan.tready(False)
    plan.wait(60)
    plan.expect_misc(top.report_word(top.LOST, info=4), note='LOST 4')
    plan.malformed([0xC << 60], [1], 0xC)
    plan.sync()
    start = time0 + 900
    plan.desc(5, 81, False, start=start, lead=256, note='after a lost DONE')
    plan.desc(3, 82, True, start=start + 1, lead=256, note='after a lost DONE')
    plan.sync(query=True)
    plan.scan_bursts([(port, 84, SCAN_START + 2 * port) for port in range(8)])


def lanes(plan):
    time0 = 0x654000
    plan.set_time(time0)
    plan.sync()
    for port in range(8):
        plan.desc(port, 90, False, start=time0 + 24 + port, lead=256, lane=0)
    start = time0 + 24 + 60
    items = []
    for lane in range(24):
        for rate_low in (False, True):
            port = (lane + (4 if rate_low else 0)) % 8
            items.append((port, lane, rate_low))
    per_port = {p: [] for p in range(8)}
    for port, lane, rate_low in items:
        per_port[port].append((lane, rate_low))
    schedule = []
    for port in range(8):
        at = start + 2 * port
        for lane, rate_low in per_port[port]:
            schedule.append((at, port, lane, rate_low))
            at += grant_units(rate_low)
    schedule.sort()
    for at, port, lane, rate_low in schedule:
        plan.desc(port, 90 + (lane % 2), rate_low, start=at, lead='earliest' if lane % 3 else 256, lane=lane)
    plan.sync()
    address_bits(plan, 0x6A0000)
    quality_codes(plan, 0x6B0000)
    plan.end()


STEP_WAIT = 1650


def reset_core(plan):
    time0 = 0x2A0000
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.sync()
    start = time0 + 24
    for port in range(8):
        plan.desc(port, 100 + port, port % 3 == 0, start=start + 2 * port, lead=256)
    plan.sync()
    for round_index, point in enumerate((P_AFTER_DESC, P_AFTER_SEED, P_IN_REPORT)):
        for step in range(2):
            if step:
                plan.wait(STEP_WAIT)
            for port in range(7):
                plan.desc(port, 100 + port, (port + step + round_index) % 2 == 1, rel=20 + 2 * port, note='before reset')
        plan.reset_assert(core=True, point=point, window=400, port_of_point=(round_index * 3 + 1) % 7)
        plan.reset_release(core=True, stray_port=7, stray_rate=round_index % 2)
        plan.desc(7, 107, round_index == 1, rel=18, flags=F_FIRST_READY, note='first ready cycle, word cleared')
        for port in range(7):
            plan.desc(port, 100 + port, port % 2 == 0, rel=125 + 2 * port, note='cleared word')
        for port in range(8):
            plan.desc(port, 100 + port, port % 2 == 1, rel=225 + 2 * port, note='chained after reset')
        plan.sync(query=True)
    plan.reset_assert(core=True, point=P_IN_FILTER)
    plan.reset_release(core=True)
    plan.desc(2, 102, False, rel=18, flags=F_FIRST_READY, note='after a reset inside SET_FILTER')
    plan.sync()
    plan.end()


def reset_port(plan):
    time0 = 0x150000
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.sync()
    start = time0 + 24
    for port in range(8):
        plan.desc(port, 110 + port, port % 2 == 1, start=start + 2 * port, lead=256)
    plan.sync()
    for victim, rate_low, point in ((2, False, P_AFTER_DESC), (5, True, P_AFTER_SEED)):
        for step in range(2):
            if step:
                plan.wait(STEP_WAIT)
            for port in range(8):
                if port == victim:
                    plan.desc(port, 120 + port, rate_low, rel=20 + 2 * port, note='victim before reset')
                else:
                    plan.desc(port, 110 + port, (port + step) % 2 == 1, rel=20 + 2 * port)
        plan.reset_assert(ports=[victim], point=point, window=400, port_of_point=victim)
        plan.wait(12)
        plan.desc(victim, 121, rate_low, rel=18, action=A_NONE, flags=F_DURING_RESET, model=False,
                  note='inside the port reset')
        plan.reset_release(ports=[victim], stray_port=victim, stray_rate=int(rate_low))
        plan.desc(victim, 100 + victim, rate_low, rel=18, flags=F_MAY_DROP_RESET,
                  note='first cycle after the port reset')
        plan.wait(40)
        plan.desc(victim, 110 + victim, not rate_low, rel=120, note='word written before the reset')
        for port in range(8):
            if port != victim:
                plan.desc(port, 110 + port, port % 2 == 0, rel=125 + 2 * port, note='other port across the reset')
        plan.sync(query=True)
    reset_ends(plan)
    reset_all_ports(plan, 0x158000, ALL_RESET_EVENTS)
    plan.end()


def reset_ends(plan):
    """Resets of ports 0 and 7 with both of their INITs in flight."""
    for victim, rate_low, point in ((0, False, P_AFTER_DESC), (7, True, P_AFTER_SEED)):
        plan.wait(STEP_WAIT)
        for port in range(8):
            if port == victim:
                plan.desc(port, 120 + port, rate_low, rel=20 + 2 * port, note='victim before reset')
            else:
                plan.desc(port, 110 + port, port % 2 == 1, rel=20 + 2 * port)
        plan.desc(victim, 60 + victim, rate_low, rel=20 + 2 * victim + grant_units(rate_low),
                  note='victim, second in flight')
        plan.reset_assert(ports=[victim], point=point, window=400, port_of_point=victim)
        plan.reset_release(ports=[victim], stray_port=victim, stray_rate=int(rate_low))
        plan.desc(victim, 100 + victim, rate_low, rel=18, flags=F_MAY_DROP_RESET,
                  note='first cycle after the port reset')
        plan.wait(40)
        plan.desc(victim, 110 + victim, not rate_low, rel=120, note='word written before the reset')
        for port in range(8):
            if port != victim:
                plan.desc(port, 110 + port, port % 2 == 0, rel=125 + 2 * port, note='other port across the reset')
        plan.sync(query=True)


ALL_RESET_EVENTS = 12
DISPATCH_WAIT = 600


def reset_all_ports(plan, time0, events):
    """Every port reset at once, each with two INITs in flight and four descriptors queued."""
    # The 48 drops outlast a reset of the minimum length, so some ports still
    # hold their records when their reset ends. tready stays high, so that
    # none of the 48 reports is lost.
    plan.tready(TREADY_HIGH)
    for event in range(events):
        plan.set_time(time0)
        plan.sync()
        for index in range(6):
            # both INITs of every port leave before the queues fill, or the fifth is DROP_FULL
            if index == 2:
                plan.wait(DISPATCH_WAIT)
            for port in range(8):
                plan.desc(port, 6 * port + index, (port + index + event) % 2 == 1, rel=200 + 60 * index + 2 * port,
                          action=A_NONE, model=False, note='dropped at the reset of every port')
        plan.reset_assert(ports=range(8), point=P_AFTER_DESC)
        plan.reset_release(ports=range(8))
        plan.sync()
    plan.tready(False)

    # every port dispatches and retires again, from a word written before the resets
    plan.set_time(time0 + 0x400)
    plan.sync()
    for port in range(8):
        plan.desc(port, 110 + port, port % 2 == 1, rel=20 + 2 * port, note='after the resets of every port')
    plan.sync(query=True)


def reset_both(plan):
    time0 = 0x4D0000
    plan.set_time(time0)
    plan.set_inflation(RATES)
    plan.sync()
    start = time0 + 24
    for port in range(8):
        plan.desc(port, 30 + port, port % 2 == 0, start=start + 2 * port, lead=256)
    plan.sync()
    for port in range(8):
        if port != 6:
            plan.desc(port, 30 + port, port % 2 == 1, rel=20 + 2 * port)
    plan.reset_assert(core=True, ports=[3], point=P_AFTER_SEED, window=400, port_of_point=1)
    plan.reset_release(core=True, ports=[3], stray_port=3, stray_rate=1)
    plan.desc(6, 36, False, rel=18, flags=F_FIRST_READY, note='first ready cycle')
    for port in range(8):
        if port != 6:
            plan.desc(port, 30 + port, port % 2 == 0, rel=125 + 2 * port, note='cleared word')
    plan.sync()
    for port in range(8):
        plan.desc(port, 30 + port, port % 2 == 1, rel=20 + 2 * port)
    plan.reset_assert(core=True, ports=[5], point=P_AFTER_DESC, window=200, stagger=10)
    plan.reset_release(core=True)
    plan.desc(5, 35, True, rel=18, action=A_NONE, flags=F_FIRST_READY | F_DURING_RESET, model=False,
              note='port still in reset')
    plan.wait(100)
    plan.reset_release(ports=[5])
    plan.wait(40)
    for port in range(8):
        plan.desc(port, 30 + port, port % 2 == 0, rel=125 + 2 * port, note='cleared word')
    plan.sync(query=True)
    plan.end()


def clear_sweep(plan):
    time0 = 0x0FF800
    plan.set_time(time0)
    plan.sync()
    start = time0 + 24
    plan.desc(1, 127, False, start=start, lead=256, note='written before reset')
    plan.desc(0, 5, True, start=start + 2, lead=256)
    plan.sync()
    plan.reset_assert(core=True, point=P_RANDOM, window=20)
    plan.reset_release(core=True)
    plan.desc(1, 127, False, rel=18, flags=F_FIRST_READY, note='last address of the clear, word cleared')
    plan.desc(0, 126, True, rel=19, note='never written')
    plan.sync()
    plan.set_inflation(BIG_RATES)
    plan.sync()
    cases = []
    base_block = 0x0010
    time = base_block << 11
    plan.set_time(time)
    plan.sync()
    onus = [(1, 127, False), (2, 10, True), (3, 11, False), (4, 12, False), (5, 13, True), (6, 14, False)]
    for index, (port, onu, rate_low) in enumerate(onus):
        plan.desc(port, onu, rate_low, start=time + 30 + 2 * index, lead=256, note='first word')
    plan.sync()
    gaps = {1: 4095, 2: 4096, 3: 1, 4: 6000, 5: 37, 6: 8191}
    for port, onu, rate_low in onus:
        cases.append((gaps[port], port, onu, rate_low))
    for gap, port, onu, rate_low in sorted(cases):
        time = ((base_block + gap) & top.MASK13) << 11
        plan.set_time(time)
        plan.sync()
        plan.desc(port, onu, not rate_low, start=time + 30, lead=256, note='gap %d' % gap)
        plan.sync()
    time = ((base_block + 8191 + 2) & top.MASK13) << 11 | 0x7C0
    plan.set_time(time)
    plan.sync()
    plan.desc(6, 14, False, start=time + 60, lead=256, note='repeat after a normal gap, across a block')
    plan.sync(query=True)
    inflation_gaps(plan, 0x0200, GAP_RATES, (1, 2, 5), ())
    plan.end()


# ----------------------------------------------------------------------------
# saved-state addressing, inflation, window and filter constants
# ----------------------------------------------------------------------------
ADDRESS_ONUS = [0, 1, 2, 4, 8, 16, 32, 64]
GAP_RATES = [0x183, 0x1F1, 0x15D, 0x228, 0x135]
HIGH_RATES = [0x3A7, 0x35A, 0x3C2, 0x31D, 0x2F3]
SMALL_CFG = dict(r=16, q_angle=0, q_phase=0, q_freq=0)
FAR_BITS = [(3, 4, 6, 9, 18, 12, 15, 21), (18, 22, 5, 7, 10, 13, 16, 19)]


def address_bits(plan, time0):
    """ONUs one address bit apart on both ports of every SRAM, written and read back."""
    plan.set_time(time0)
    plan.sync()
    items = []
    for port in range(8):
        at = time0 + 24 + 2 * port
        for _ in range(2):
            for index, onu in enumerate(ADDRESS_ONUS):
                items.append((at, port, onu, 'earliest' if (index + port) % 2 else 256))
                at += HIGH_GRANT
    items.sort(key=lambda item: item[0])
    for at, port, onu, lead in items:
        plan.desc(port, onu, False, start=at, lead=lead, note='address bits')
    plan.sync(query=True)


def extreme_symbols(plan, rate_low):
    """Full-scale symbols that leave a quality code of 3."""
    while True:
        symbols = [formats.pack_symbol(*[plan.rng.choice((-32, 31)) for _ in range(4)]) for _ in range(16)]
        if kfilter.run_burst(0, 0, rate_low, plan.model.cfg, symbols)['seed'] & 15 == 3:
            return symbols


def following_symbols(rate_low, cfg):
    """Symbols that follow the filter's own prediction from the default prior, so that the quality is small."""
    symbols = [0] * 16
    for index in range(16):
        trace = []
        kfilter.run_burst(0, 0, rate_low, cfg, symbols, trace)
        scale = 2.0 ** -dfg.E_NU
        symbols[index] = formats.pack_symbol(*[max(-32, min(31, int(round(-trace[index]['env']['nu%d' % m] / scale))))
                                               for m in range(4)])
    return symbols


CODED = {}


def coded_symbols(rate_low, cfg):
    """Captured symbols for each quality code from 10 up that small changes to the followed ones reach."""
    key = (rate_low, tuple(sorted(cfg.items())))
    if key not in CODED:
        base = following_symbols(rate_low, cfg)
        found = {kfilter.run_burst(0, 0, rate_low, cfg, base)['seed'] & 15: base}
        for index in range(15, 7, -1):
            for component in range(4):
                for delta in range(-12, 13):
                    trial = list(base)
                    values = formats.unpack_symbol(trial[index])
                    values[component] = max(-32, min(31, values[component] + delta))
                    trial[index] = formats.pack_symbol(*values)
                    code = kfilter.run_burst(0, 0, rate_low, cfg, trial)['seed'] & 15
                    found.setdefault(code, trial)
        CODED[key] = {code: symbols for code, symbols in found.items() if code >= 10}
    return CODED[key]


def quality_codes(plan, time0):
    """Every port gets bursts with quality codes of 3 and of 10 and up, each on an ONU never written."""
    plan.set_time(time0)
    plan.sync()
    lists = {}
    for port in range(8):
        rate_low = port % 2 == 1
        coded = coded_symbols(rate_low, plan.model.cfg)
        lists[port] = [(3, extreme_symbols(plan, rate_low))] + sorted(coded.items())
    for index in range(max(len(item) for item in lists.values())):
        for port in range(8):
            if index < len(lists[port]):
                code, symbols = lists[port][index]
                rate_low = port % 2 == 1
                plan.desc(port, 96 + index, rate_low, start=time0 + 24 + 2 * port + 100 * index, lead=256,
                          symbols=symbols, note='quality code %d' % code)
    plan.sync()


def far_markers(plan, time0):
    """Markers 2^k + 3 time units ahead of the grant start, outside the window."""
    for round_index, bits in enumerate(FAR_BITS):
        plan.set_time(time0)
        plan.sync()
        items = []
        for port, k in enumerate(bits):
            rate_low = port in (2, 5)
            distance = (1 << k) + 3
            cycles = 8 - 16 * distance
            items.append((time0 + 25 + distance, port, rate_low, cycles // 2 if rate_low else cycles, k))
        items.sort(key=lambda item: item[0])
        for start, port, rate_low, marker, k in items:
            plan.desc(port, 40 + 8 * round_index + port, rate_low, start=start, lead='earliest', marker=marker,
                      outcome=top.SILENT, note='marker 2^%d + 3 units ahead' % k)
        plan.wait(25 * 16 + 300)
        plan.set_time((items[-1][0] + 20) & 0xFFFFFF)
        plan.sync(query=True)


def filter_back_to_back(plan, time0):
    """SET_FILTER twice in a row, then descriptors at once; the seeds need the second constants."""
    plan.set_time(time0)
    plan.sync()
    plan.set_filter(SMALL_CFG)
    plan.set_filter(dict(r=12000, q_angle=100, q_phase=3000, q_freq=40))
    for port in range(8):
        plan.desc(port, 42, port in (2, 7), start=time0 + 60 + 2 * port, lead='earliest', note='after SET_FILTER')
    plan.sync()
    time1 = time0 + 600
    plan.set_filter(other_cfg())
    plan.set_time(time1)
    for port in range(8):
        plan.desc(port, 42, port in (3, 6), start=time1 + 40 + 2 * port, lead='earliest', note='after SET_FILTER')
    plan.sync(query=True)


EDGE_CFG = dict(r=8192, q_angle=80, q_phase=4120, q_freq=20)
EDGE_RATE = 0x02F
SCAN_START = 24


def conversion_edges(plan, block):
    """Filter constants and increments that sit next to a rounding step of their conversion."""
    # At scale step 1 each Q is round(q / 64), and q mod 64 from 16 to 31 rounds down.
    plan.set_time(block << 11)
    plan.set_filter(EDGE_CFG)
    plan.sync()
    for port in range(8):
        plan.desc(port, 70 + port, port % 2 == 1, start=(block << 11) + 30 + 2 * port, lead=256,
                  note='Q rounding at scale step 1')
    plan.sync()

    # Increments (e, m) = (1, 15) at prior scale 7 convert to round(47 / 32) = 1.
    # Three rounds of repeats bring every saved variance low enough for that
    # scale.
    plan.set_filter(SMALL_CFG)
    plan.set_inflation([EDGE_RATE] * 5)
    plan.sync()
    for round_index in range(3):
        for port in range(8):
            plan.desc(port, 80 + port, port % 2 == 0, start=(block << 11) + 200 + 1600 * round_index + 2 * port,
                      lead=256, note='small saved variances')
        plan.sync()
    block += 2
    plan.set_time(block << 11)
    plan.sync()
    for port in range(8):
        result = plan.desc(port, 80 + port, port % 2 == 1, start=(block << 11) + 30 + 2 * port, lead=256,
                           note='increment at a rounding step')
        codes = formats.unpack_saved(result['prior'])['variances'] + result['increments']
        assert result['gap'] == 1 and kfilter.prior_scale(codes) == 7, (port, result['gap'])
        assert all(code == EDGE_RATE for code in result['increments'])
    plan.sync(query=True)


def port_round(plan, block, offset, rates_low, actions=None, lead=256, note=''):
    for port in range(8):
        action = actions[port] if actions else A_BURST
        plan.desc(port, 20 + port, port in rates_low, start=(block << 11) + offset + 2 * port, lead=lead,
                  action=action, gap_cycle=20 if action == A_GAP else 0, lane=0 if action == A_GAP else RANDOM_LANE,
                  note=note)


def inflation_gaps(plan, block, rates, gaps, low):
    """Repeats after gaps of whole 13-bit steps, unchained and chained after DONE and ABORT."""
    plan.set_time(block << 11)
    plan.set_filter(SMALL_CFG)
    plan.set_inflation(rates)
    plan.sync()
    for index in range(2):
        port_round(plan, block, 30 + 100 * index, low, note='no gap')
    plan.sync()
    for gap in gaps:
        block += gap
        plan.set_time((block << 11) + 0x100)
        plan.sync()
        port_round(plan, block, 0x100 + 30, low, note='gap %d' % gap)
        plan.sync()

    # chained with a gap of one step: a pair across the end of a block
    for parity in (0, 1):
        block += 2
        plan.set_time((block << 11) + 2048 - 60)
        plan.sync()
        actions = [A_GAP if (port + parity) % 2 else A_BURST for port in range(8)]
        port_round(plan, block, 2048 - 20, low, actions=actions, note='first of a pair')
        seconds = sorted(((block << 11) + 2048 - 20 + 2 * port + grant_units(port in low), port) for port in range(8))
        for start, port in seconds:
            plan.desc(port, 20 + port, port in low, start=start, lead='earliest', note='chained, next block')
        plan.sync()
        block += 1

    # chained after a SET_TIME of three steps while the first bursts run
    block += 1
    plan.set_time((block << 11) + 0x100)
    plan.sync()
    port_round(plan, block, 0x100 + 30, low, note='before a jump')
    plan.wait(256 + 64)
    block += 3
    plan.set_time((block << 11) + 0x100)
    # one shortest grant after the first bursts, in grant order
    for rel, port in sorted(((90 if port in low else 40) + 2 * port, port) for port in range(8)):
        plan.desc(port, 20 + port, port in low, rel=rel, note='chained, three steps on')
    plan.sync(query=True)


RUNS = [('workload', workload), ('rate_change', rate_change), ('sequences', sequences),
        ('silent_late', silent_late), ('overflow', overflow), ('lanes', lanes), ('reset_core', reset_core),
        ('reset_port', reset_port), ('reset_both', reset_both), ('clear_sweep', clear_sweep)]


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    for index, (name, build) in enumerate(RUNS):
        plan = Plan(name, 17 + index)
        build(plan)
        path = plan.write(folder)
        print('%-12s %4d records  %s' % (name, len(plan.records), os.path.relpath(path, ROOT)))


if __name__ == '__main__':
    main()
