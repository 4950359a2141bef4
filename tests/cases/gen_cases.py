#!/usr/bin/env python3
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import ulc_model as m  # noqa: E402
import ulc_stream as s  # noqa: E402

# WORKLOAD PLAN
WORKLOAD_SHIFT_FIRST = 9
WORKLOAD_SHIFT_SECOND = 8
WORKLOAD_SECOND_PRBS = 8

# FLAGS
BEAT_SYM = 1
BEAT_PRB = 2
BEAT_ADMITS = 8
BEAM_SYM = 1
BEAM_PRB = 2

# TIMED BEATS
TIMING_AFTER_PRB = 0
TIMING_WRITE_ANSWERED = 1
TIMING_WRITE_LAST = 2
TIMING_READ_ANSWERED = 3
TIMING_READ_LAST = 4
TIMING_WRITE = 5
TIMING_READS = (TIMING_READ_ANSWERED, TIMING_READ_LAST)

# Restarts after a swap: (subcarriers of the PRB before the ant_sym, edges from the swap's admission to the
# ant_sym). 1 to 49 are beat 0 of the 2nd to 8th subcarriers at full rate, 18 is the 4th one a cycle late.
RESTARTS_AFTER_SWAP = ((1, 1), (2, 9), (3, 17), (3, 18), (4, 25), (5, 33), (6, 41), (7, 49))


class Scenario:
    """A beat stream fed through the model, with its expected beams and sections."""

    def __init__(self, memory):
        self.model = s.Combiner(memory)
        self.beats = []
        self.beams = []
        self.sections = []
        self.timing = []
        self.section_start = 0
        self.section_shift = 0

    def configure(self, shift, table_select=0):
        assert self.model.write_register(s.CTRL, 0) == s.OK
        assert self.model.write_register(s.SHIFT, shift) == s.OK
        assert self.model.write_register(s.TABLE_SELECT, table_select) == s.OK
        assert self.model.write_register(s.CTRL, 1) == s.OK
        self.section_shift = shift

    def beat(self, data, sym=False, prb=False):
        admitted = self.model.beat(data, sym, prb)
        flags = (BEAT_SYM if sym else 0) | (BEAT_PRB if prb else 0) | (BEAT_ADMITS if admitted else 0)
        self.beats.append((flags, data))
        if admitted:
            for beam in admitted.beams:
                self.beams.append(((BEAM_SYM if beam.sym else 0) | (BEAM_PRB if beam.prb else 0), beam.word))

    def subcarrier(self, samples, sym=False, prb=False, markers=None, length=m.BEATS):
        """Beats of one subcarrier; markers maps a beat to its (sym, prb) instead."""
        for b in range(length):
            flags = (sym, prb) if b == 0 else (False, False)
            if markers and b in markers:
                flags = markers[b]
            self.beat(m.pack_beat(samples, b), *flags)

    def hold(self, offset):
        """The next beat transfers offset edges after the latest PRB-first admission."""
        self.timing.append((len(self.beats), TIMING_AFTER_PRB, offset, 0, 0))

    def packet(self, index, kind, offset, register, value=0):
        """A register packet timed against beat index; a read records the value that it must return."""
        if kind in TIMING_READS:
            status, value = self.model.read_register(register)
        else:
            status = self.model.write_register(register, value)
        assert status == s.OK
        self.timing.append((index, kind, offset, register, value))

    def timed_subcarrier(self, samples, beat, packet, before, sym=False, prb=False):
        """One subcarrier with a packet timed against its beat; before places the packet's effect ahead of it."""
        for b in range(m.BEATS):
            flags = (sym, prb) if b == 0 else (False, False)
            if b == beat and before:
                self.packet(len(self.beats), *packet)
            self.beat(m.pack_beat(samples, b), *flags)
            if b == beat and not before:
                self.packet(len(self.beats) - 1, *packet)

    def close_section(self):
        model = self.model
        self.sections.append((self.section_start, len(self.beats), self.section_shift, model.sym_errors,
                              model.prb_errors, model.align_errors, model.admitted))
        self.section_start = len(self.beats)


# SAMPLES
def random_samples(generator, limit=2047):
    return [[[(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
              for _ in range(m.ROWS)] for _ in range(m.COLUMNS)] for _ in range(m.POLARIZATIONS)]


def constant_samples(i, q):
    return [[[(i, q)] * m.ROWS for _ in range(m.COLUMNS)] for _ in range(m.POLARIZATIONS)]


def alternating_samples(value):
    return [[[(value, -value - 1) if (pol + n + row) % 2 else (-value - 1, value)
              for row in range(m.ROWS)] for n in range(m.COLUMNS)] for pol in range(m.POLARIZATIONS)]


def impulse_samples(port, sample):
    pol, rest = divmod(port, 32)
    n, row = divmod(rest, 4)
    samples = constant_samples(0, 0)
    samples[pol][n] = list(samples[pol][n])
    samples[pol][n][row] = sample
    return samples


# TABLES
def moving_directions(generator, previous):
    """Eight directions whose v and h both differ from the previous PRB's."""
    directions = []
    for d in range(m.DIRECTIONS):
        while True:
            direction = generator.randrange(512)
            if previous is None:
                break
            old_v, old_h = m.direction_fields(previous[d])
            v, h = m.direction_fields(direction)
            if v != old_v and h != old_h:
                break
        directions.append(direction)
    return directions


def put_prb(memory, table, prb, directions, generator):
    for half in range(2):
        spare = generator.randrange(8)
        memory[m.table_address(table, prb, half)] = m.table_word(directions[4 * half:4 * half + 4], spare)


def workload_memory(generator):
    memory = [0] * s.TABLE_WORDS
    previous = None
    for table in range(2):
        for prb in range(m.PRBS):
            previous = moving_directions(generator, previous)
            put_prb(memory, table, prb, previous, generator)
    return memory


def arithmetic_memory(generator):
    memory = [0] * s.TABLE_WORDS
    direction = lambda v, h: (v << 5) | h
    prbs = [
        [direction(0, 0)] * m.DIRECTIONS,
        [direction(8, 16), direction(0, 16), direction(8, 0), direction(4, 8),
         direction(12, 24), direction(15, 31), direction(1, 1), direction(7, 15)],
        [generator.randrange(512) for _ in range(m.DIRECTIONS)],
        [direction(2, 4), direction(6, 12), direction(10, 20), direction(14, 28),
         direction(2, 28), direction(6, 20), direction(10, 12), direction(14, 4)],
        [generator.randrange(512) for _ in range(m.DIRECTIONS)],
    ]
    for prb, directions in enumerate(prbs):
        put_prb(memory, 0, prb, directions, generator)
    return memory


# SCENARIOS
def workload(memory, generator):
    scenario = Scenario(memory)
    scenario.configure(WORKLOAD_SHIFT_FIRST)
    for prb in range(m.PRBS):
        if prb == 100:
            assert scenario.model.write_register(s.TABLE_SELECT, 1) == s.OK
        if prb == 150:
            assert scenario.model.write_register(s.SHIFT, 5) == s.OK
        for sub in range(m.SUBCARRIERS_PER_PRB):
            samples = random_samples(generator)
            if prb == m.PRBS - 1 and sub == 0:
                # the swap into PRB 272 starts PRB 0 of table 1 three edges after this admission
                scenario.timed_subcarrier(samples, m.BEATS - 1, (TIMING_READ_LAST, 4, s.STATUS), False, prb=True)
            else:
                scenario.subcarrier(samples, sym=prb == 0 and sub == 0, prb=sub == 0)
    for prb in range(WORKLOAD_SECOND_PRBS):
        for sub in range(m.SUBCARRIERS_PER_PRB):
            samples = random_samples(generator)
            if prb == 0 and sub == 0:
                packet = (TIMING_WRITE_ANSWERED, 0, s.SHIFT, WORKLOAD_SHIFT_SECOND)
                scenario.timed_subcarrier(samples, m.BEATS - 1, packet, True, sym=True, prb=True)
            else:
                scenario.subcarrier(samples, prb=sub == 0)
    scenario.close_section()
    model = scenario.model
    assert (model.sym_errors, model.prb_errors, model.align_errors) == (0, 0, 0)
    assert model.subcarriers[-1].table == 1 and model.subcarriers[-1].shift == WORKLOAD_SHIFT_SECOND
    return scenario


def markers(memory, generator):
    scenario = Scenario(memory)
    scenario.configure(WORKLOAD_SHIFT_FIRST)

    def prb(count=m.SUBCARRIERS_PER_PRB, sym=False, marker=True, events=None):
        for sub in range(count):
            extra = (events or {}).get(sub)
            markers = None
            length = m.BEATS
            if extra is not None:
                markers = extra.get("markers")
                length = extra.get("length", m.BEATS)
            scenario.subcarrier(random_samples(generator), sym=sym and sub == 0,
                                prb=marker and sub == 0, markers=markers, length=length)

    # normal start
    prb(sym=True)
    prb()
    prb()
    scenario.close_section()

    # missing PRB marker
    prb(count=24)
    prb()
    scenario.close_section()

    # extra PRB marker
    prb(count=5)
    prb()
    prb()
    scenario.close_section()

    # ant_prb away from beat 0
    prb(events={3: {"markers": {4: (False, True)}}})
    prb()
    scenario.close_section()

    # ant_sym on beat 5 drops the partial subcarrier
    prb(count=4)
    scenario.subcarrier(random_samples(generator), length=5)
    prb(sym=True, marker=False)
    prb()
    scenario.close_section()

    # ant_sym early and late in a PRB
    for position in (1, 0, 2, 10, 11):
        prb(count=position)
        prb(sym=True, marker=position % 2 == 0)
        prb()
        scenario.close_section()

    # ant_sym while PRB 1 is prepared
    prb(count=5, sym=True)
    prb(sym=True)
    prb()
    scenario.close_section()

    # second ant_sym while PRB 0 is prepared
    scenario.subcarrier(random_samples(generator), sym=True, prb=True, length=3)
    prb(sym=True)
    prb()
    prb()
    scenario.close_section()

    # ant_sym at set distances after a swap, each starting a new symbol
    prb(sym=True)
    for count, offset in RESTARTS_AFTER_SWAP:
        prb(count=count)
        scenario.hold(offset)
        prb(sym=True)
    prb()
    scenario.close_section()

    model = scenario.model
    assert (model.sym_errors, model.prb_errors, model.align_errors) == (18, 16, 3)
    return scenario


def races(memory, generator):
    """Register packets timed against the edges at which SHIFT, TABLE_SELECT and STATUS[0] are sampled or change."""
    scenario = Scenario(memory)
    scenario.configure(WORKLOAD_SHIFT_FIRST)

    def symbol(packet=None, beat=0, before=True, count=3):
        samples = random_samples(generator)
        if packet is None:
            scenario.subcarrier(samples, sym=True, prb=True)
        else:
            scenario.timed_subcarrier(samples, beat, packet, before, sym=True, prb=True)
        for _ in range(count - 1):
            scenario.subcarrier(random_samples(generator))

    # SHIFT at the admission of a symbol's first subcarrier
    symbol((TIMING_WRITE_ANSWERED, 0, s.SHIFT, 4), m.BEATS - 1, True)
    symbol((TIMING_WRITE_LAST, 0, s.SHIFT, 11), m.BEATS - 1, False)
    symbol()

    # TABLE_SELECT at an unexpected ant_sym
    symbol((TIMING_WRITE_ANSWERED, 0, s.TABLE_SELECT, 1), 0, True)
    symbol((TIMING_WRITE_LAST, 0, s.TABLE_SELECT, 0), 0, False)

    # STATUS[0] at an unexpected ant_sym
    symbol((TIMING_READ_ANSWERED, 0, s.STATUS), 0, True)
    scenario.packet(len(scenario.beats), TIMING_WRITE, 0, s.TABLE_SELECT, 1)
    symbol((TIMING_READ_LAST, 2, s.STATUS), 0, False)
    scenario.close_section()

    model = scenario.model
    shifts = [sub.shift for sub in model.subcarriers if sub.sym]
    tables = [sub.table for sub in model.subcarriers if sub.sym]
    assert shifts == [4, 4, 11, 11, 11, 11, 11] and tables == [0, 0, 0, 1, 1, 0, 1]
    assert (model.sym_errors, model.prb_errors, model.align_errors) == (6, 6, 0)
    return scenario


def arithmetic(memory, generator):
    scenario = Scenario(memory)
    patterns = [
        lambda j: constant_samples(1, -2),
        lambda j: constant_samples(2047, -2048),
        lambda j: constant_samples(-2048, -2048),
        lambda j: constant_samples(2047, 2047),
        lambda j: constant_samples(64, 192),
        lambda j: constant_samples(-64, -192),
        lambda j: alternating_samples(2047),
        lambda j: impulse_samples((7 * j) % 64, (2047, -2048)),
        lambda j: impulse_samples((7 * j + 3) % 64, (-2048, 1)),
        lambda j: random_samples(generator, 63),
        lambda j: random_samples(generator),
        lambda j: constant_samples(-1, 1),
    ]
    for shift in (0, 12, 1, 7, 5):
        scenario.configure(shift)
        for j in range(5 * m.SUBCARRIERS_PER_PRB):
            samples = patterns[j % len(patterns)](j)
            scenario.subcarrier(samples, sym=j == 0, prb=j % m.SUBCARRIERS_PER_PRB == 0)
        scenario.close_section()
    model = scenario.model
    assert (model.sym_errors, model.prb_errors, model.align_errors) == (0, 0, 0)
    return scenario


# MEETINGS
# Every symbol of the meetings scenario is one subcarrier, and its beats are held to set edges: the ant_sym beat
# a gap after the previous admission and the completing beat MEETING_SETTLE edges after the ant_sym beat, when
# PRB 0's weights are ready. Packets are timed by the edge of their last word against one of these beats.
MEETING_SETTLE = 80
MEETING_GAP = 40
MEETING_READY = 73

# gate modes: the beat is offered for the planned edge, from it on, or at once and must wait for the planned edge
GATE_AT = 1
GATE_FROM = 0
GATE_WAITS = 2
MEETING_WAIT_OFFSETS = range(2, 8)
MEETING_WAIT_GAPS = (1, 2, MEETING_GAP)

OPCODE_REG_WRITE = 1
OPCODE_REG_READ = 2
OPCODE_TABLE_WRITE = 3
OPCODE_TABLE_READ = 4
PACKET_WORDS = {OPCODE_REG_WRITE: 2, OPCODE_REG_READ: 1, OPCODE_TABLE_WRITE: 3, OPCODE_TABLE_READ: 1}


class MeetingPlan:
    """Beats, gates and packets of the meetings scenario, with the edges that the interface gives for them."""

    def __init__(self, memory, generator):
        self.scenario = Scenario(memory)
        self.generator = generator
        self.gates = []
        self.packets = []
        self.edges = {}
        self.commands = []
        self.events = []
        self.ctrl_writes = [(-1000, 1)]
        self.next_gap = None
        self.symbol_start = None

    @property
    def model(self):
        return self.scenario.model

    # edges
    def setting(self, edge):
        """CTRL.enable as it stands in cycle edge."""
        return [value for write, value in self.ctrl_writes if write <= edge][-1]

    def running(self, edge):
        return self.setting(edge) and self.setting(edge - 1)

    def reads(self):
        """Cycles in which the generator reads the table: two from X + 3 for each command, cut by the next one."""
        commands = sorted(self.commands + [(edge, True) for edge in self.events if self.running(edge)])
        cycles = set()
        for index, (edge, prepares) in enumerate(commands):
            cut = commands[index + 1][0] + 3 if index + 1 < len(commands) else None
            if prepares:
                cycles.update(cycle for cycle in (edge + 3, edge + 4) if cut is None or cycle < cut)
        return cycles

    # beats
    def sym_beat(self):
        return self.symbol_start

    def last_beat(self):
        return self.symbol_start + m.BEATS - 1

    def begin(self, reference=None, gap=None, settle=MEETING_SETTLE, admit_at=None, mode=GATE_AT):
        """Place the next symbol's ant_sym beat gap edges after the reference beat (the last admission by default),
        and its completing beat settle edges later or at edge admit_at."""
        self.symbol_start = len(self.scenario.beats)
        if self.edges:
            reference = self.last_admission if reference is None else reference
            gap = self.next_gap if gap is None else gap
            self.gates.append((self.symbol_start, reference, gap, GATE_AT))
            self.edges[self.symbol_start] = self.edges[reference] + gap
        else:
            self.edges[self.symbol_start] = 0
        self.settle = settle if admit_at is None else admit_at - self.edges[self.symbol_start]
        self.mode = mode
        self.edges[self.last_beat()] = self.edges[self.symbol_start] + self.settle
        self.samples = random_samples(self.generator)

    def sym(self):
        if self.model.enabled and self.model.prepared_prb != 0:
            self.events.append(self.edges[self.symbol_start])
        self.scenario.beat(m.pack_beat(self.samples, 0), True, True)
        for beat in range(1, m.BEATS - 1):
            self.scenario.beat(m.pack_beat(self.samples, beat))

    def complete(self, gap=MEETING_GAP):
        """The completing beat as placed by begin; gap leads to the next ant_sym."""
        index = self.last_beat()
        self.gates.append((index, self.symbol_start, self.settle, self.mode))
        admitted = self.model.enabled and self.model.aligned
        self.scenario.beat(m.pack_beat(self.samples, m.BEATS - 1))
        if self.mode != GATE_FROM:
            if admitted:
                self.events.append(self.edges[index])
            self.last_admission = index
        else:
            del self.edges[index]
        self.next_gap = gap

    def next_prb(self, settle):
        """A subcarrier that begins the next PRB right after the last admission, its completing beat offered at
        once and transferred settle edges after that admission."""
        reference = self.last_admission
        self.symbol_start = len(self.scenario.beats)
        self.samples = random_samples(self.generator)
        self.scenario.beat(m.pack_beat(self.samples, 0), False, True)
        for beat in range(1, m.BEATS - 1):
            self.scenario.beat(m.pack_beat(self.samples, beat))
        index = self.last_beat()
        self.gates.append((index, reference, settle, GATE_WAITS))
        self.edges[index] = self.edges[reference] + settle
        self.scenario.beat(m.pack_beat(self.samples, m.BEATS - 1))
        self.events.append(self.edges[index])
        self.last_admission = index

    # packets
    def packet(self, reference, offset, opcode, address, value=0):
        """A packet whose last word is transferred offset edges after the reference beat, applied to the model now."""
        last = self.edges[reference] + offset
        model = self.model
        if opcode == OPCODE_REG_WRITE:
            status = model.write_register(address, value)
            if address == s.CTRL and status == s.OK:
                previous = self.setting(last + 3)
                self.ctrl_writes.append((last + 3, value & 1))
                if (value & 1) != previous:
                    self.commands.append((last + 3, bool(value & 1)))
        elif opcode == OPCODE_REG_READ:
            status, value = model.read_register(address)
        elif opcode == OPCODE_TABLE_WRITE:
            status = model.write_table(address, value)
        else:
            status, value = model.read_table(address)
        self.packets.append(dict(reference=reference, offset=offset, last=last, opcode=opcode, status=status,
                                 address=address, value=value))

    def new_word(self):
        return self.generator.randrange(1 << 39)

    def finish(self):
        """Answer header edges: L + 4 for register packets, G + 3 and G + 5 for table packets."""
        reads = self.reads()
        previous_free = None
        for packet in sorted(self.packets, key=lambda p: p["last"]):
            last = packet["last"]
            length = PACKET_WORDS[packet["opcode"]]
            if packet["opcode"] in (OPCODE_REG_WRITE, OPCODE_REG_READ):
                header = last + 4
            else:
                grant = last + 3
                while grant in reads:
                    grant += 1
                header = grant + (5 if packet["opcode"] == OPCODE_TABLE_READ else 3)
            packet["answer"] = header - last
            answers = 1
            if packet["status"] == s.OK and packet["opcode"] == OPCODE_REG_READ:
                answers = 2
            if packet["status"] == s.OK and packet["opcode"] == OPCODE_TABLE_READ:
                answers = 3
            # the first word needs the previous answer gone, one word every second cycle
            assert previous_free is None or last - (length - 1) > previous_free, packet
            previous_free = header + 2 * answers
        self.packets.sort(key=lambda p: p["last"])


def meetings(memory, generator):
    """Packets and markers timed to the edges at which requests meet on the index table, registers and counters."""
    plan = MeetingPlan(memory, generator)
    scenario = plan.scenario
    scenario.configure(WORKLOAD_SHIFT_FIRST)
    reads = [m.table_address(table, 1, half) for table in (0, 1) for half in (0, 1)]

    # table access against the generator's reads, with ant_sym 1, 2 or 40 edges after the admission
    plan.begin()
    plan.sym()
    plan.complete()
    count = 0
    for gap in MEETING_WAIT_GAPS:
        trials = [(OPCODE_TABLE_READ, offset) for offset in MEETING_WAIT_OFFSETS] + [(OPCODE_TABLE_WRITE, 3)]
        for opcode, offset in trials:
            plan.begin()
            plan.sym()
            if opcode == OPCODE_TABLE_READ:
                plan.packet(plan.last_beat(), offset - 3, opcode, reads[count % len(reads)])
            else:
                plan.packet(plan.last_beat(), offset - 3, opcode, m.table_address(1, 150 + count, count % 2),
                            plan.new_word())
            plan.complete(gap=gap)
            count += 1

    # table writes granted one cycle before and at the start of PRB 0 that switches the table in use
    switches = [
        (1, (1, 0), -1),   # to the table about to be used, granted before the start: written and used
        (0, (0, 1), 0),    # to the table about to be used, granted after the start: TABLE_IN_USE
        (1, (0, 0), -1),   # to the table about to be left, granted before the start: TABLE_IN_USE
        (0, (1, 1), 0),    # to the table about to be left, granted after the start: written
        (1, None, 0),      # table 1 in use with both words written above
        (0, None, 0),
    ]
    for select, target, offset in switches:
        plan.begin()
        plan.packet(plan.sym_beat(), -16, OPCODE_REG_WRITE, s.TABLE_SELECT, select)
        if target is not None and offset < 0:
            plan.packet(plan.sym_beat(), offset, OPCODE_TABLE_WRITE, m.table_address(target[0], 0, target[1]),
                        plan.new_word())
        plan.sym()
        if target is not None and offset >= 0:
            plan.packet(plan.sym_beat(), offset, OPCODE_TABLE_WRITE, m.table_address(target[0], 0, target[1]),
                        plan.new_word())
        plan.complete()
    switch_statuses = [p["status"] for p in plan.packets if p["opcode"] == OPCODE_TABLE_WRITE][-4:]
    assert switch_statuses == [s.OK, s.TABLE_IN_USE, s.TABLE_IN_USE, s.OK]

    # SHIFT with W at the admission and one edge after it
    plan.begin()
    plan.sym()
    plan.packet(plan.last_beat(), -3, OPCODE_REG_WRITE, s.SHIFT, 4)
    plan.complete()
    plan.begin()
    plan.sym()
    plan.complete()
    plan.packet(plan.last_beat(), -2, OPCODE_REG_WRITE, s.SHIFT, 11)

    # TABLE_SELECT with W two and three edges after an unexpected ant_sym
    plan.begin()
    plan.packet(plan.sym_beat(), -1, OPCODE_REG_WRITE, s.TABLE_SELECT, 1)
    plan.sym()
    plan.complete()
    plan.begin()
    plan.sym()
    plan.packet(plan.sym_beat(), 0, OPCODE_REG_WRITE, s.TABLE_SELECT, 0)
    plan.complete()

    # STATUS[0] read in the cycle before and the cycle of the start of PRB 0
    plan.begin()
    plan.packet(plan.sym_beat(), 1, OPCODE_REG_READ, s.STATUS)
    plan.sym()
    plan.complete()
    plan.begin()
    plan.packet(plan.sym_beat(), -16, OPCODE_REG_WRITE, s.TABLE_SELECT, 1)
    plan.sym()
    plan.packet(plan.sym_beat(), 2, OPCODE_REG_READ, s.STATUS)
    plan.complete()
    plan.begin()
    plan.packet(plan.sym_beat(), -16, OPCODE_REG_WRITE, s.TABLE_SELECT, 0)
    plan.sym()
    plan.complete()
    shifts = [sub.shift for sub in plan.model.subcarriers][-7:]
    tables = [sub.table for sub in plan.model.subcarriers][-7:]
    assert shifts == [4, 4, 11, 11, 11, 11, 11] and tables == [0, 0, 1, 1, 0, 1, 0], (shifts, tables)

    # counter clears with W one edge before and at the edge where the event counts
    for register in (s.SUBCARRIERS, s.SYM_ERRORS):
        for offset in (-2, -1):
            plan.begin()
            if register == s.SUBCARRIERS:
                plan.sym()
                if offset == -2:
                    plan.packet(plan.last_beat(), offset, OPCODE_REG_WRITE, register, 0)
                plan.complete()
                if offset == -1:
                    plan.packet(plan.last_beat(), offset, OPCODE_REG_WRITE, register, 0)
                plan.packet(plan.last_beat(), 10, OPCODE_REG_READ, register)
            else:
                if offset == -2:
                    plan.packet(plan.sym_beat(), offset, OPCODE_REG_WRITE, register, 0)
                plan.sym()
                if offset == -1:
                    plan.packet(plan.sym_beat(), offset, OPCODE_REG_WRITE, register, 0)
                plan.packet(plan.sym_beat(), 10, OPCODE_REG_READ, register)
                plan.complete()
    clears = [p["value"] for p in plan.packets if p["opcode"] == OPCODE_REG_READ][-4:]
    assert clears == [1, 0, 1, 0], clears

    # disable with W one edge and two edges before the completing beat
    plan.begin()
    plan.sym()
    plan.complete()
    plan.packet(plan.last_beat(), -4, OPCODE_REG_WRITE, s.CTRL, 0)
    plan.packet(plan.last_beat(), 10, OPCODE_REG_WRITE, s.CTRL, 1)
    plan.begin(mode=GATE_FROM)
    plan.sym()
    plan.packet(plan.sym_beat(), MEETING_SETTLE - 5, OPCODE_REG_WRITE, s.CTRL, 0)
    plan.packet(plan.sym_beat(), MEETING_SETTLE + 10, OPCODE_REG_WRITE, s.CTRL, 1)
    plan.complete()

    # completing beats that wait for their PRB's weights, ready at X + 71 and admitted at X + 73
    held_sym = plan.sym_beat()
    enable_edge = plan.ctrl_writes[-1][0]
    plan.begin(reference=held_sym, gap=MEETING_SETTLE + 40, admit_at=enable_edge + MEETING_READY, mode=GATE_WAITS)
    plan.sym()
    plan.complete()
    plan.begin(settle=MEETING_READY, mode=GATE_WAITS)
    plan.sym()
    plan.complete()
    plan.next_prb(MEETING_READY)
    plan.begin()
    plan.sym()
    plan.complete()

    plan.finish()
    scenario.close_section()
    model = plan.model
    assert model.align_errors == 0
    return plan


def write_meetings(plan):
    write_scenario("meetings", plan.scenario)
    write_lines(HERE / "meetings_gates.hex", [f"{beat:05x}{reference:05x}{offset:02x}{exact:x}"
                                             for beat, reference, offset, exact in plan.gates])
    write_lines(HERE / "meetings_plan.hex",
                [f"{p['reference']:05x}{p['offset'] & 0xFF:02x}{p['opcode']:x}{p['status']:x}{p['address']:04x}"
                 f"{p['value']:010x}{p['answer'] & 0xFF:02x}" for p in plan.packets])
    write_table(HERE / "meetings_table.hex", plan.model.memory)


# CROSS CHECK
def cross_check(scenario, every):
    """Recompute some subcarriers through the lanes, with 3 and 4 lanes."""
    for index in range(0, len(scenario.model.subcarriers), every):
        subcarrier = scenario.model.subcarriers[index]
        start = None
        count = -1
        for position, (flags, _) in enumerate(scenario.beats):
            if flags & BEAT_ADMITS:
                count += 1
                if count == index:
                    start = position - m.BEATS + 1
                    break
        samples = m.samples_from_beats([data for _, data in scenario.beats[start:start + m.BEATS]])
        directions = m.prb_directions(scenario.model.memory, subcarrier.table, subcarrier.prb)
        for lanes in m.LANE_OPTIONS:
            words = m.subcarrier_beams_reference(samples, directions, subcarrier.shift, lanes)
            assert words == [beam.word for beam in subcarrier.beams]


# FILES
def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def write_table(path, memory):
    write_lines(path, [f"{word:010x}" for word in memory])


def write_scenario(name, scenario):
    write_lines(HERE / f"{name}_beats.hex", [f"{flags:x}{data:048x}" for flags, data in scenario.beats])
    write_lines(HERE / f"{name}_beams.hex", [f"{flags:x}{word:016x}" for flags, word in scenario.beams])
    if scenario.timing:
        write_lines(HERE / f"{name}_timing.hex", [f"{index:05x}{kind:x}{offset & 0xFF:02x}{register:x}{value:08x}"
                                                  for index, kind, offset, register, value in scenario.timing])
    write_lines(HERE / f"{name}_sections.hex",
                [f"{start:05x}{end:05x}{shift:x}{sym:04x}{prb:04x}{align:04x}{count & 0xFFFF:04x}"
                 for start, end, shift, sym, prb, align, count in scenario.sections])


README = """\
Bench cases
===========

gen_cases.py writes every other file here, this README included, from the
model in model/ with fixed seeds. Run ``make cases`` after a change to the
model or to a scenario.

.. list-table::
   :header-rows: 1

   * - file
     - contents
{rows}

Formats:

- ``*_table.hex`` holds the 2048 table words, 10 hex digits each.
- ``*_beats.hex`` holds one antenna beat a line: a flag digit (bit 0 ant_sym,
  bit 1 ant_prb, bit 3 the beat completes a subcarrier that is admitted), then
  48 digits of ant_data.
- ``*_beams.hex`` holds one expected beam beat a line: a flag digit (bit 0
  beam_sym, bit 1 beam_prb), then 16 digits of beam_data.
- ``*_sections.hex`` holds one section of a scenario a line: start beat (5
  digits), end beat (5), shift (1), then SYM_ERRORS, PRB_ERRORS, ALIGN_ERRORS
  and SUBCARRIERS (4 each) as expected after the section's last beat.
- ``*_timing.hex`` holds one timed beat a line: beat (5 digits), kind (1),
  offset in edges (2, two's complement), register (1) and value (8), where
  the value is the one written or, for a read, the one expected with STATUS
  bit 2 left out. Kind 0 has the beat transferred at the offset after the
  latest admission of a PRB-first subcarrier. Kinds 1 and 2 are a REG_WRITE
  whose answer header is offered, or whose last word is transferred, at the
  offset after the beat's transfer, and kinds 3 and 4 a REG_READ timed the
  same way. Kind 5 is a REG_WRITE made while the beat waits.
- ``*_gates.hex`` holds one held beat a line: beat (5 digits), reference beat
  (5) and offset (2), so that the beat is transferred that many edges after
  the reference beat, then a digit that is 1 when that edge is exact and 0
  when it is only the earliest.
- ``*_plan.hex`` holds one packet a line: reference beat (5 digits), edge of
  the last word counted from that beat's transfer (2, two's complement),
  opcode (1), status (1), address (4), the value written or the value that
  a read must return (10, STATUS bit 2 left out), and the edge from which
  the answer header is offered, counted from the last word (2).
"""


def main():
    workload_table = workload_memory(random.Random(1))
    arithmetic_table = arithmetic_memory(random.Random(2))
    scenarios = {
        "workload": workload(workload_table, random.Random(3)),
        "markers": markers(workload_table, random.Random(4)),
        "arithmetic": arithmetic(arithmetic_table, random.Random(5)),
        "races": races(workload_table, random.Random(6)),
    }
    meeting_plan = meetings(workload_table, random.Random(7))
    cross_check(scenarios["workload"], 97)
    cross_check(scenarios["markers"], 7)
    cross_check(scenarios["arithmetic"], 1)
    cross_check(scenarios["races"], 1)

    write_table(HERE / "workload_table.hex", workload_table)
    write_table(HERE / "arithmetic_table.hex", arithmetic_table)
    for name, scenario in scenarios.items():
        write_scenario(name, scenario)
    write_meetings(meeting_plan)

    descriptions = {
        "workload_table.hex": "index table of every scenario but the arithmetic one",
        "arithmetic_table.hex": "index table of the arithmetic run",
        "workload_beats.hex": f"{m.PRBS} PRBs of symbol 1, then {WORKLOAD_SECOND_PRBS} PRBs of symbol 2",
        "workload_beams.hex": f"expected beams, shift {WORKLOAD_SHIFT_FIRST} then {WORKLOAD_SHIFT_SECOND}, "
                              "table 0 then table 1",
        "workload_sections.hex": "counters after the workload",
        "workload_timing.hex": "a STATUS read just after the switch to table 1 and the SHIFT write of symbol 2",
        "markers_beats.hex": "marker faults in sections",
        "markers_beams.hex": "expected beams of the marker faults",
        "markers_sections.hex": "sections and counters of the marker faults",
        "markers_timing.hex": "distances from a swap to the unexpected ant_sym that follows it",
        "arithmetic_beats.hex": "sample patterns in five sections",
        "arithmetic_beams.hex": "expected beams of the sample patterns",
        "arithmetic_sections.hex": "sections with their shift values",
        "races_beats.hex": "seven short symbols, each started against a timed register packet",
        "races_beams.hex": "expected beams of the timed packets",
        "races_sections.hex": "counters after the timed packets",
        "races_timing.hex": "SHIFT, TABLE_SELECT and STATUS packets timed against the sampling edges",
        "meetings_beats.hex": "one-subcarrier symbols whose beats are held to set edges",
        "meetings_beams.hex": "expected beams of the meetings scenario",
        "meetings_sections.hex": "counters after the meetings scenario",
        "meetings_gates.hex": "the held beats of the meetings scenario",
        "meetings_plan.hex": "packets timed against the held beats, with status, value and answer edge",
        "meetings_table.hex": "index table after the meetings scenario's table writes",
    }
    rows = "\n".join(f"   * - {name}\n     - {text}, written by gen_cases.py" for name, text in descriptions.items())
    (HERE / "README.rst").write_text(README.format(rows=rows))
    for name in descriptions:
        print(f"{name}: {sum(1 for _ in open(HERE / name))} lines")


if __name__ == "__main__":
    main()
