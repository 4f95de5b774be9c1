#!/usr/bin/env python3
# Puli-CSA reference model

import argparse
import copy
import pathlib
import random
import sys
from dataclasses import dataclass

ROWS = 64
COLUMNS = 64
PARTITIONS = 4
LOCAL_COLUMNS = 16
NO_ARRIVAL = 0x3FFF
BLOCK_ID = 0x5055_4C49
COMMAND = "python3 model/puli_model.py generate"


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def ring_distance(first, second):
    step = abs(first - second) % ROWS
    return min(step, ROWS - step)


# front-end record

@dataclass(frozen=True)
class Record:
    beam: int
    row: int
    a_amp: int
    a_time: int
    b_amp: int
    b_time: int

    @classmethod
    def unpack(cls, word):
        return cls(bits(word, 63, 58), bits(word, 57, 52), bits(word, 51, 40), bits(word, 39, 26), bits(word, 25, 14), bits(word, 13, 0))

    def pack(self):
        return (self.beam << 58) | (self.row << 52) | (self.a_amp << 40) | (self.a_time << 26) | (self.b_amp << 14) | self.b_time


# partition entry

@dataclass(frozen=True)
class Entry:
    row: int
    column: int = 0
    a_sat: int = 0
    a_time: int = 0
    a_amp: int = 0
    b_sat: int = 0
    b_time: int = NO_ARRIVAL
    b_amp: int = 0
    close: bool = False

    @classmethod
    def token(cls, row):
        return cls(row, b_time=0, close=True)

    def data(self):
        return ((self.row << 66) | (self.column << 62) | (self.a_sat << 61) | (self.a_time << 47) | (self.a_amp << 31)
                | (self.b_sat << 30) | (self.b_time << 16) | self.b_amp)

    def word(self):
        return (int(self.close) << 72) | self.data()


def apply_gain(amplitude, gain):
    product = (amplitude * gain) >> 8
    if product > 0xFFFF:
        return 0xFFFF, 1
    return product, 0


# grid words and the update rule

def grid_word(sat, time, amp):
    return (1 << 31) | (sat << 30) | (time << 16) | amp


def hit(word):
    return word >> 31


def update_a(word, sat, time, amp):
    if not hit(word) or amp > bits(word, 15, 0):
        return grid_word(sat, time, amp)
    return word


def update_b(word, sat, time, amp):
    if time == NO_ARRIVAL:
        return word
    if not hit(word) or time < bits(word, 29, 16):
        return grid_word(sat, time, amp)
    return word


class Partition:
    def __init__(self, drain_columns=LOCAL_COLUMNS):
        self.drain_columns = drain_columns
        self.reset()

    def reset(self):
        self.grid_a = [[0] * LOCAL_COLUMNS for _ in range(ROWS)]
        self.grid_b = [[0] * LOCAL_COLUMNS for _ in range(ROWS)]

    def accept(self, entry):
        """Apply one entry in queue order and return the drain beats as (last, data) pairs."""
        if not entry.close:
            cells_a, cells_b = self.grid_a[entry.row], self.grid_b[entry.row]
            cells_a[entry.column] = update_a(cells_a[entry.column], entry.a_sat, entry.a_time, entry.a_amp)
            cells_b[entry.column] = update_b(cells_b[entry.column], entry.b_sat, entry.b_time, entry.b_amp)
            return []

        beats = []
        for column in range(self.drain_columns):
            last = int(column == self.drain_columns - 1)
            beats.append((last, (self.grid_b[entry.row][column] << 32) | self.grid_a[entry.row][column]))
            self.grid_a[entry.row][column] = 0
            self.grid_b[entry.row][column] = 0
        return beats


# encoders

FORWARD = {0b00: 0b10, 0b10: 0b11, 0b11: 0b01, 0b01: 0b00}


class Encoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.stages = [[0, 0], [0, 0]]
        self.accepted = [0, 0]
        self.held = [0, 0]

    def tick(self, inputs, length):
        """Advance one core cycle and return (step, error)."""
        before = (self.accepted[0] << 1) | self.accepted[1]

        # filter each synchronised input
        for pin in range(2):
            synced = self.stages[pin][1]
            if synced == self.accepted[pin]:
                self.held[pin] = 0
                continue
            self.held[pin] += 1
            if self.held[pin] >= max(length, 1):
                self.accepted[pin] = synced
                self.held[pin] = 0

        # shift the synchronisers
        for pin in range(2):
            self.stages[pin] = [inputs[pin] & 1, self.stages[pin][0]]

        # decode in 4x quadrature
        after = (self.accepted[0] << 1) | self.accepted[1]
        if after == before:
            return 0, False
        if after ^ before == 0b11:
            return 0, True
        return (1 if FORWARD[before] == after else -1), False


@dataclass
class TableEntry:
    armed: bool = False
    overrun: bool = False
    line: int = 0
    index: int = 0


# whole block

class Block:
    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.scan = Encoder()
        self.index_axis = Encoder()
        self.reset()

    def reset(self):
        """Core reset: registers, dispatch, fire logic and partitions."""
        self.columns = 64
        self.distance = 1
        self.filter = 0x0404
        self.backlash = 0
        self.pitch = 16
        self.fire_control = 0x1
        self.gains = [0x0100] * COLUMNS
        self.overrun = False
        self.scan_error = False
        self.index_error = False
        self.dropped = 0
        self.open = [False] * ROWS
        self.current = 0
        self.table = [TableEntry() for _ in range(ROWS)]
        self.play = 0
        self.line = 0
        self.phase = 0
        self.index = 0
        self.fire_row = 0
        self.fires = []
        self.held_cycle = None
        self.table_writes = []
        self.cycle = 0
        self.arriving = (self.filter, self.backlash, self.pitch, self.fire_control)
        self.applied = self.arriving
        self.drain = []
        self.scan.reset()
        self.index_axis.reset()
        for partition in self.partitions:
            partition.reset()
        self._apply_columns()

    def _apply_columns(self):
        for number, partition in enumerate(self.partitions):
            partition.drain_columns = max(0, min(LOCAL_COLUMNS, self.columns - LOCAL_COLUMNS * number))

    # dispatch

    def record(self, word):
        record = Record.unpack(word)
        if record.beam >= self.columns:
            self.dropped = min(self.dropped + 1, 0xFFFF_FFFF)
            return

        # close rows at distance D or more, in tag order from t+1
        tag = record.row
        for step in range(1, ROWS):
            row = (tag + step) % ROWS
            if self.open[row] and ring_distance(row, tag) >= self.distance:
                self._close(row)
        self.open[tag] = True
        self.current = tag

        # gain and route
        gain = self.gains[record.beam]
        a_amp, a_sat = apply_gain(record.a_amp, gain)
        b_amp, b_sat = apply_gain(record.b_amp, gain)
        entry = Entry(tag, record.beam % LOCAL_COLUMNS, a_sat, record.a_time, a_amp, b_sat, record.b_time, b_amp)
        self.partitions[record.beam // LOCAL_COLUMNS].accept(entry)

    def _close(self, row):
        entry = self.table[row]
        header = (int(entry.overrun) << 63) | (int(not entry.armed) << 62) | (row << 32) | (entry.line << 16) | entry.index
        columns = []
        for partition in self.partitions:
            columns += [data for _, data in partition.accept(Entry.token(row))]
        self.drain.append((0, header))
        self.drain += [(int(number == len(columns) - 1), data) for number, data in enumerate(columns)]

        # free the entry, keeping its position for a stale header
        entry.armed = False
        entry.overrun = False
        self.open[row] = False

    def flush(self):
        for step in range(1, ROWS + 1):
            row = (self.current + step) % ROWS
            if self.open[row]:
                self._close(row)

    def set_columns(self, columns):
        if columns < 1 or columns > COLUMNS or columns == self.columns:
            return
        self.flush()
        self.columns = columns
        self._apply_columns()

    # encoders, backlash, grid lines and fire

    def tick(self, scan_a=0, scan_b=0, index_a=0, index_b=0):
        """Advance one core cycle of the ungated logic and return the fire row, or None.

        Records, closes and register writes issued between two ticks act in the cycle of the next tick.
        A close in the cycle of a table write takes the entry before the write.
        """
        while self.table_writes and self.table_writes[0][0] <= self.cycle:
            self._table_write(*self.table_writes.pop(0)[1:])

        # FILTER, BACKLASH, PITCH and FIRE_CONTROL reach the encoders and fire logic two cycles after the write
        scan_length, backlash, pitch, fire_control = bits(self.applied[0], 7, 0), *self.applied[1:]
        index_length = bits(self.applied[0], 15, 8)
        self.applied = self.arriving
        self.arriving = (self.filter, self.backlash, self.pitch, self.fire_control)

        step, error = self.index_axis.tick((index_a, index_b), index_length)
        self.index_error |= error
        self.index = (self.index + step) & 0xFFFF

        step, error = self.scan.tick((scan_a, scan_b), scan_length)
        self.scan_error |= error
        moved = self._scan_step(step, backlash, pitch) if step else 0
        fired = self.line % ROWS if moved and self.phase == 0 and self._fires(fire_control, moved) else None
        if fired is not None:
            self.fire_row = fired
            self.fires.append((self.cycle, fired, self.line, self.index))

            # the holding register is busy for one cycle after it takes a fire
            if self.held_cycle == self.cycle - 1:
                self.overrun = True
            else:
                self.held_cycle = self.cycle
                self.table_writes.append((self.cycle + 3, fired, self.line, self.index))
        self.cycle += 1
        return fired

    @staticmethod
    def _fires(fire_control, moved):
        """Whether a crossing reached by a step of c in direction moved fires."""
        return bool(fire_control & 1) and (moved > 0 or not fire_control & 2)

    def _scan_step(self, step, backlash, pitch):
        """Move the scan axis one raw count and return the direction in which c moved, or 0."""
        # backlash: play is r - c, kept when B changes, so it may stand above a new B
        if step > 0 and self.play < backlash:
            self.play += 1
            return 0
        if step < 0 and self.play > 0:
            self.play -= 1
            return 0

        # grid line crossing, with line and phase kept when P changes
        if step > 0:
            self.phase += 1
            if self.phase >= pitch:
                self.phase = 0
                self.line = (self.line + 1) & 0xFFFF
        elif self.phase == 0:
            self.line = (self.line - 1) & 0xFFFF
            self.phase = pitch - 1
        else:
            self.phase -= 1
        return 1 if step > 0 else -1

    def _table_write(self, row, line, index):
        entry = self.table[row]
        if not entry.armed:
            entry.armed = True
            entry.line = line
            entry.index = index
        elif entry.line != line:
            entry.overrun = True
            self.overrun = True

    # registers

    def _register(self, address):
        if address == 0x000:
            return BLOCK_ID
        if address == 0x004:
            return self.columns
        if address == 0x008:
            return self.distance
        if address == 0x010:
            return (int(self.overrun) << 4) | (int(self.scan_error) << 5) | (int(self.index_error) << 6)
        if address == 0x014:
            return self.dropped
        if address == 0x018:
            return self.filter
        if address == 0x01C:
            return self.backlash
        if address == 0x020:
            return self.pitch
        if address == 0x024:
            return (self.line << 16) | self.phase
        if address == 0x028:
            return self.index
        if address == 0x02C:
            return self.fire_control
        if 0x100 <= address < 0x200:
            return self.gains[(address - 0x100) >> 2]
        return 0

    @staticmethod
    def _legal(address, size):
        word = address & ~3
        mapped = word <= 0x02C or 0x100 <= word < 0x200
        return mapped and size <= 2 and address % (1 << size) == 0 and 0 <= address < 0x1000

    def read(self, address, size=2):
        if not self._legal(address, size):
            return "ERROR", 0
        return "OKAY", self._register(address & ~3)

    def write(self, address, data, size=2):
        """AHB write of HWDATA data, whose lanes follow the address, returning the response."""
        if not self._legal(address, size):
            return "ERROR"
        word = address & ~3
        mask = 0
        for lane in range(address & 3, (address & 3) + (1 << size)):
            mask |= 0xFF << (8 * lane)
        value = (self._register(word) & ~mask) | (data & mask)

        if word == 0x004:
            self.set_columns(value & 0x7F)
        elif word == 0x008:
            self.distance = (value & 0x1F) | 1
        elif word == 0x00C and data & mask & 1:
            self.flush()
        elif word == 0x010:
            cleared = data & mask
            self.overrun &= not bits(cleared, 4, 4)
            self.scan_error &= not bits(cleared, 5, 5)
            self.index_error &= not bits(cleared, 6, 6)
        elif word == 0x014:
            self.dropped = 0
        elif word == 0x018:
            self.filter = value & 0xFFFF
        elif word == 0x01C:
            self.backlash = value & 0xFFF
        elif word == 0x020 and value & 0xFFFF:
            self.pitch = value & 0xFFFF
        elif word == 0x02C:
            self.fire_control = value & 0x3
        elif 0x100 <= word < 0x200:
            self.gains[(word - 0x100) >> 2] = value & 0xFFFF
        return "OKAY"


# self-test

def selftest():
    failures = []

    def expect(what, seen, wanted):
        print(f"selftest: {what}: {'ok' if seen == wanted else 'FAIL'}")
        if seen != wanted:
            failures.append(f"{what}: {seen!r} instead of {wanted!r}")

    # gain
    expect("gain of 1.0", apply_gain(0xABC, 0x0100), (0xABC, 0))
    expect("gain saturates", apply_gain(0xFFF, 0x1200), (0xFFFF, 1))
    expect("gain just below saturation", apply_gain(0xFFF, 0x1000), (0xFFF0, 0))

    # update rule
    empty = 0
    stored = grid_word(1, 40, 500)
    expect("A empty takes amp 0", update_a(empty, 0, 7, 0), grid_word(0, 7, 0))
    expect("A larger replaces", update_a(stored, 0, 9, 501), grid_word(0, 9, 501))
    expect("A tie keeps", update_a(stored, 0, 9, 500), stored)
    expect("B no arrival keeps empty", update_b(empty, 1, NO_ARRIVAL, 9), 0)
    expect("B empty takes", update_b(empty, 0, 100, 9), grid_word(0, 100, 9))
    expect("B earlier replaces", update_b(stored, 0, 39, 1), grid_word(0, 39, 1))
    expect("B tie keeps", update_b(stored, 0, 40, 9), stored)

    # quadrature
    encoder = Encoder()
    steps = []
    for a, b in [(1, 0), (1, 1), (0, 1), (0, 0), (0, 1), (1, 1), (0, 0)]:
        for _ in range(3):
            steps.append(encoder.tick((a, b), 0))
    expect("quadrature counts", [step for step, _ in steps if step], [1, 1, 1, 1, -1, -1])
    expect("both inputs flag an error", [error for _, error in steps].count(True), 1)

    # glitch filter
    for width, wanted in ((3, 0), (4, 2)):
        encoder = Encoder()
        steps = [encoder.tick((int(2 <= cycle < 2 + width), 0), 4)[0] for cycle in range(20)]
        expect(f"pulse of {width} under L = 4", sum(1 for step in steps if step), wanted)

    # dispatch close order and distance
    block = Block()
    block.write(0x008, 5)
    for row in (62, 2, 32):
        block.record(Record(0, row, 1, 1, 1, 1).pack())
    headers = [bits(data, 37, 32) for _, data in block.drain[::COLUMNS + 1]]
    expect("rows close in tag order from t+1", headers, [62, 2])
    block.record(Record(0, 34, 1, 1, 1, 1).pack())
    expect("row within D stays open", len(block.drain), 2 * (COLUMNS + 1))
    block.write(0x00C, 1)
    headers = [bits(data, 37, 32) for _, data in block.drain[::COLUMNS + 1]]
    expect("flush closes from the row after the current one", headers, [62, 2, 32, 34])

    # backlash and grid lines
    block = Block()
    block.write(0x018, 0)
    block.write(0x01C, 2)
    block.write(0x020, 4)
    sequence = [(0, 0), (1, 0), (1, 1), (0, 1)]
    position = 0
    for move in [1] * 10 + [-1] * 4 + [1] * 2:
        position += move
        for _ in range(4):
            block.tick(*sequence[position % 4])
    for _ in range(4):
        block.tick(*sequence[position % 4])
    expect("corrected position after reversal", (block.line, block.phase), (1, 2))
    expect("fires at grid lines", [row for _, row, _, _ in block.fires], [1, 2])

    # fire-position table
    def move(block, counts, position=[0]):
        for _ in range(abs(counts)):
            position[0] += 1 if counts > 0 else -1
            for _ in range(4):
                block.tick(*sequence[position[0] % 4])
        for _ in range(4):
            block.tick(*sequence[position[0] % 4])

    def headers_of(block):
        return [(bits(data, 63, 62), bits(data, 37, 32), bits(data, 31, 16)) for _, data in block.drain[::COLUMNS + 1]]

    block = Block()
    block.write(0x018, 0)
    block.write(0x020, 2)
    move(block, 2)
    move(block, -1)
    move(block, 1)
    block.record(Record(0, 1, 1, 1, 1, 1).pack())
    move(block, 2)
    block.record(Record(0, 2, 1, 1, 1, 1).pack())
    expect("same-line refire changes nothing", (headers_of(block), block.overrun), ([(0, 1, 1)], False))
    move(block, 128)
    block.record(Record(0, 40, 1, 1, 1, 1).pack())
    expect("other-line fire sets overrun", (headers_of(block)[-1], block.overrun), ((2, 2, 2), True))
    block.write(0x00C, 1)
    block.record(Record(0, 40, 1, 1, 1, 1).pack())
    block.write(0x00C, 1)
    expect("snapshot at close, then stale", headers_of(block)[-2:], [(0, 40, 40), (1, 40, 40)])

    # settings and the ungated logic
    def settled(block):
        for _ in range(4):
            block.tick(*block.inputs)
        return block

    def fresh(filter_value, pitch, backlash=0):
        block = Block()
        block.inputs = (0, 0)
        block.position = 0
        block.write(0x018, filter_value)
        block.write(0x020, pitch)
        block.write(0x01C, backlash)
        return settled(block)

    def walk(block, counts):
        for _ in range(abs(counts)):
            block.position += 1 if counts > 0 else -1
            block.inputs = sequence[block.position % 4]
            settled(block)
        return block

    def ticks_to_step(block, limit=400):
        before = (block.line, block.phase, block.play)
        for count in range(1, limit):
            block.tick(*block.inputs)
            if (block.line, block.phase, block.play) != before:
                return count
        return None

    def begin_step(block):
        block.position += 1
        block.inputs = sequence[block.position % 4]
        return block

    # a step in the cycle after a PITCH write uses the old pitch
    base = walk(fresh(0, 4), 2)
    delay = ticks_to_step(begin_step(copy.deepcopy(base)))
    for gap, wanted in ((0, (0, 3)), (1, (0, 3)), (2, (1, 0))):
        block = begin_step(copy.deepcopy(base))
        for _ in range(delay - gap - 1):
            block.tick(*block.inputs)
        block.write(0x020, 2)
        for _ in range(gap + 1):
            block.tick(*block.inputs)
        expect(f"step {gap} cycles after a PITCH write", (block.line, block.phase), wanted)

    # a change held for the new filter length or more is taken when the length arrives
    block = begin_step(fresh(200, 1))
    for _ in range(100):
        block.tick(*block.inputs)
    block.write(0x018, 20)
    expect("held change taken when a shorter length arrives", ticks_to_step(block), 3)
    block = begin_step(fresh(200, 1))
    for _ in range(5):
        block.tick(*block.inputs)
    block.write(0x018, 120)
    taken = ticks_to_step(block) + 5
    expect("held change counted from its start", taken, ticks_to_step(begin_step(fresh(120, 1))))
    block = begin_step(fresh(60, 1))
    for _ in range(5):
        block.tick(*block.inputs)
    block.write(0x018, 200)
    expect("longer length applies to a held change", ticks_to_step(block) + 5, ticks_to_step(begin_step(fresh(200, 1))))

    # play kept above a new backlash
    block = walk(fresh(0, 16, 8), 10)
    walk(block, -3)
    block.write(0x01C, 2)
    trail = [(block.phase, block.play)]
    for counts in (1, -4, -2):
        walk(block, counts)
        trail.append((block.phase, block.play))
    expect("play above a new backlash", trail, [(2, 5), (3, 5), (3, 1), (2, 0)])

    # line and phase kept under a smaller pitch
    block = walk(fresh(0, 16), 10)
    block.write(0x020, 4)
    walk(block, 1)
    expect("forward from a phase above a new pitch", (block.line, block.phase, block.fires[-1][1]), (1, 0, 1))
    block = walk(fresh(0, 16), 14)
    block.write(0x020, 4)
    walk(block, -10)
    fires = len(block.fires)
    walk(block, -4)
    expect("backward from a phase above a new pitch", (block.line, block.phase, block.fires[fires:]), (0, 0, [(block.fires[-1][0], 0, 0, 0)]))
    walk(block, -1)
    expect("backward below line 0 with the new pitch", (block.line, block.phase), (0xFFFF, 3))

    # holding register: a fire right after a recorded one is lost, two cycles apart both are kept
    for spacing, count, wanted in ((1, 2, (1, True)), (2, 2, (2, False)), (1, 5, (3, True))):
        block = fresh(0, 1)
        for position in range(1, count + 1):
            block.inputs = sequence[position % 4]
            for _ in range(spacing):
                block.tick(*block.inputs)
        settled(settled(block))
        armed = sum(entry.armed for entry in block.table)
        cycles = [cycle for cycle, _, _, _ in block.fires]
        expect(f"{count} fires {spacing} cycles apart", (cycles[1] - cycles[0], armed, block.overrun), (spacing, *wanted))

    # table write three cycles after the fire, against a close of its row in the cycles around it
    for distance in range(1, 6):
        block = fresh(0, 2)
        walk(block, 1)
        block.record(Record(0, 1, 1, 1, 1, 1).pack())
        begin_step(block)
        while not block.tick(*block.inputs):
            pass
        for _ in range(distance - 1):
            block.tick(*block.inputs)
        block.record(Record(0, 2, 1, 1, 1, 1).pack())
        settled(block)
        block.record(Record(0, 1, 1, 1, 1, 1).pack())
        block.write(0x00C, 1)
        stale = [bits(data, 62, 62) for _, data in block.drain[::COLUMNS + 1]]
        wanted = [1, 1, 0] if distance <= 3 else [0, 1, 1]
        expect(f"close {distance} cycles after the fire", stale, wanted)

    # fire control: enable cleared, crossings move line and phase and leave the table alone
    def rows_fired(block, first=0):
        return [row for _, row, _, _ in block.fires[first:]]

    block = walk(fresh(0, 1), 3)
    block.write(0x02C, 0)
    walk(block, 66)
    expect("no fire with enable cleared", (rows_fired(block), block.line, block.overrun), ([1, 2, 3], 69, False))
    expect("table kept with enable cleared", [(entry.armed, entry.line) for entry in block.table[1:5]],
           [(True, 1), (True, 2), (True, 3), (False, 0)])
    block.write(0x02C, 1)
    walk(block, 1)
    expect("enable set again", (rows_fired(block, 3), block.overrun), ([6], False))

    # forward_only fires on forward steps of c alone
    for control, wanted in ((0x1, [1, 1, 0, 1]), (0x3, [1, 1]), (0x2, [])):
        block = fresh(0, 4)
        block.write(0x02C, control)
        for counts in (6, -6, 4):
            walk(block, counts)
        expect(f"FIRE_CONTROL {control} on a pitch of 4, back and forth", rows_fired(block), wanted)

    # with backlash the direction is that of c, and steps that only take up play never fire
    for control, wanted in ((0x1, [1, 0, 1]), (0x3, [1, 1])):
        block = fresh(0, 1, 2)
        block.write(0x02C, control)
        trail = []
        for counts in (3, -2, -1, 2, 1):
            walk(block, counts)
            trail.append((block.line, block.play))
        expect(f"FIRE_CONTROL {control} with a backlash of 2", (rows_fired(block), trail),
               (wanted, [(1, 2), (1, 0), (0, 0), (0, 2), (1, 2)]))

    # a crossing in the cycle after a FIRE_CONTROL write uses the old value
    base = walk(fresh(0, 1), 2)
    delay = ticks_to_step(begin_step(copy.deepcopy(base)))
    for gap, wanted in ((0, [3]), (1, [3]), (2, [])):
        block = begin_step(copy.deepcopy(base))
        for _ in range(delay - gap - 1):
            block.tick(*block.inputs)
        block.write(0x02C, 0)
        for _ in range(gap + 1):
            block.tick(*block.inputs)
        expect(f"crossing {gap} cycles after enable is cleared", rows_fired(block, 2), wanted)

    # a crossing that does not fire leaves the holding register free for a fire in the next cycle
    for control, wanted in ((0x3, ([0], True, False)), (0x1, ([63, 0], False, True))):
        block = fresh(0, 1)
        block.write(0x02C, control)
        settled(block)
        for position in (-1, 0):
            block.inputs = sequence[position % 4]
            block.tick(*block.inputs)
        settled(settled(block))
        expect(f"fire right after a crossing under FIRE_CONTROL {control}",
               (rows_fired(block), block.table[0].armed, block.overrun), wanted)

    # a fire already in the holding register reaches the table when enable is cleared
    block = begin_step(fresh(0, 1))
    while not block.tick(*block.inputs):
        pass
    block.write(0x02C, 0)
    settled(block)
    expect("fire held when enable is cleared", (block.table[1].armed, block.table[1].line), (True, 1))

    # FIRE_CONTROL register
    block = Block()
    expect("FIRE_CONTROL after reset", block.read(0x02C), ("OKAY", 1))
    trail = []
    for address, data, size in ((0x02C, 0xFFFF_FFFE, 0), (0x02D, 0xFFFF_FFFF, 0), (0x02E, 0xFFFF_FFFF, 1),
                                (0x02F, 0xFFFF_FFFF, 0), (0x02C, 0x0000_FFFD, 1), (0x02C, 0xFFFF_FFFF, 2)):
        block.write(address, data, size)
        trail.append(block.read(0x02C)[1])
    expect("FIRE_CONTROL byte, halfword and word writes", trail, [2, 2, 2, 2, 1, 3])
    expect("FIRE_CONTROL misaligned halfword", block.write(0x02D, 0, 1), "ERROR")
    block.reset()
    expect("FIRE_CONTROL after a core reset", block.read(0x02C), ("OKAY", 1))

    # registers
    block = Block()
    expect("ID", block.read(0x000), ("OKAY", BLOCK_ID))
    expect("misaligned word", block.read(0x006), ("ERROR", 0))
    expect("unmapped", block.read(0x030), ("ERROR", 0))
    block.write(0x009, 0x0600, 0)
    expect("DISTANCE byte write keeps bit 0", block.read(0x008), ("OKAY", 1))
    block.write(0x008, 0x1E)
    expect("DISTANCE reads odd", block.read(0x008), ("OKAY", 0x1F))

    for failure in failures:
        print(f"selftest FAIL {failure}")
    print("selftest PASS" if not failures else f"selftest FAIL, {len(failures)} checks")
    return not failures


# case generation

def write_words(path, words, digits, note=""):
    lines = [f"// generated by {COMMAND}{note}"]
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path} ({len(words)} lines)")


def beat_word(beat):
    last, data = beat
    return (last << 64) | data


class Values:
    """Random grid fields, drawn often from a few corner values so that ties and saturation happen."""

    AMPS = [0, 1, 2, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
    TIMES = [0, 1, 2, 0x1FFF, 0x2000, 0x3FFD, 0x3FFE]

    def __init__(self, rng, corners=0.3, silent=0.15):
        self.rng = rng
        self.corners = corners
        self.silent = silent

    def amp(self):
        return self.rng.choice(self.AMPS) if self.rng.random() < self.corners else self.rng.getrandbits(16)

    def time(self):
        return self.rng.choice(self.TIMES) if self.rng.random() < self.corners else self.rng.randrange(NO_ARRIVAL)

    def entry(self, row, column):
        rng = self.rng
        b_time = NO_ARRIVAL if rng.random() < self.silent else self.time()
        return Entry(row, column, int(rng.random() < 0.2), self.time(), self.amp(), int(rng.random() < 0.2), b_time, self.amp())


def workload_entries(rng):
    values = Values(rng, corners=0.1)
    entries = []

    # back to back on one cell
    entries += [values.entry(9, 7) for _ in range(1500)]

    # random cells
    entries += [values.entry(rng.randrange(ROWS), rng.randrange(LOCAL_COLUMNS)) for _ in range(3000)]

    # forward scan, each row closed behind its last record
    for row in range(20, 44):
        columns = list(range(LOCAL_COLUMNS))
        rng.shuffle(columns)
        entries += [values.entry(row, column) for column in columns]
        entries.append(Entry.token(row))

    # close every row
    rows = list(range(ROWS))
    rng.shuffle(rows)
    entries += [Entry.token(row) for row in rows]
    return entries


def forward_entries(rng):
    values = Values(rng, corners=0.25)
    entries = []

    # one cell repeated at distance 1 to 4, fillers on the other bank, the same bank and the same row
    for _ in range(120):
        row = rng.randrange(ROWS)
        column = rng.randrange(LOCAL_COLUMNS)
        fillers = [(row ^ 1, column), ((row + 2) % ROWS, column), (row, column ^ 1), (row ^ 1, column ^ 3)]
        distance = rng.randrange(1, 5)
        for _ in range(rng.randrange(2, 6)):
            entries.append(values.entry(row, column))
            for _ in range(distance - 1):
                entries.append(values.entry(*rng.choice(fillers)))
        if rng.random() < 0.3:
            entries.append(Entry.token(row))

    # monotonic runs that lose a result to any missed forward
    for distance in range(1, 5):
        for descending in (False, True):
            row = rng.randrange(ROWS)
            column = rng.randrange(LOCAL_COLUMNS)
            amps = sorted(rng.sample(range(1, 0xFFFF), 12), reverse=descending)
            times = sorted(rng.sample(range(1, NO_ARRIVAL), 12), reverse=not descending)
            for amp, time in zip(amps, times):
                entries.append(Entry(row, column, 0, time, amp, 0, time, amp))
                for _ in range(distance - 1):
                    entries.append(values.entry(row ^ 1, column))
            entries.append(Entry.token(row))
            entries.append(Entry.token(row ^ 1))

    # dense traffic on four cells, closed right behind the last record
    cells = [(2, 5), (3, 5), (2, 6), (4, 5)]
    for _ in range(6):
        for _ in range(200):
            entries.append(values.entry(*rng.choice(cells)))
        for row in sorted({row for row, _ in cells}):
            entries.append(Entry.token(row))

    # close every row
    entries += [Entry.token(row) for row in range(ROWS)]
    return entries


def rules_entries(rng):
    entries = []
    closed = []

    # one rule per cell as (a_sat, a_time, a_amp, b_sat, b_time, b_amp), at distance 1 to 4
    cases = [
        [(0, 11, 0, 0, NO_ARRIVAL, 0)],
        [(1, 12, 0, 1, NO_ARRIVAL, 0xFFFF)],
        [(0, 13, 5, 0, 100, 6)],
        [(0, 14, 5, 0, 0x3FFE, 6)],
        [(0, 15, 100, 0, 200, 30), (0, 16, 101, 0, 199, 31)],
        [(0, 15, 100, 0, 200, 30), (0, 16, 99, 0, 201, 31)],
        [(0, 15, 100, 0, 200, 30), (1, 16, 100, 1, 200, 31)],
        [(1, 15, 0xFFFF, 1, 0, 0xFFFF), (0, 16, 0xFFFF, 0, 0, 0xFFFE)],
        [(0, 15, 0xFFFE, 0, 5, 1), (1, 16, 0xFFFF, 1, 4, 0xFFFF)],
        [(0, 15, 7, 0, 300, 8), (0, 16, 6, 0, NO_ARRIVAL, 0xFFFF), (0, 17, 8, 0, 299, 9)],
        [(0, 15, 0, 0, NO_ARRIVAL, 3), (0, 16, 0, 0, 50, 4), (0, 17, 0, 0, 50, 5)],
        [(0, 18, 3, 0, 0, 0), (0, 19, 3, 0, 0, 1), (0, 20, 4, 1, 0, 2)],
        [(0, 21, 0, 0, 0x3FFE, 0), (0, 22, 0, 0, 0x3FFD, 0)],
    ]
    for spacing in range(4):
        row = 8 * spacing
        for column, sequence in enumerate(cases):
            for number, fields in enumerate(sequence):
                if number:
                    entries += [Entry(row ^ 1, column, 0, 1, 1, 0, 1, 1)] * spacing
                entries.append(Entry(row, column, *fields))
        closed += [row, row ^ 1]

    # boundaries around the stored values
    values = Values(rng, corners=0.0)
    for _ in range(200):
        row = 40 + rng.randrange(8)
        column = rng.randrange(LOCAL_COLUMNS)
        amp = rng.randrange(1, 0xFFFF)
        time = rng.randrange(1, NO_ARRIVAL - 1)
        entries.append(Entry(row, column, 0, values.time(), amp, 0, time, values.amp()))
        for _ in range(rng.randrange(1, 4)):
            near_amp = amp + rng.choice((-1, 0, 1))
            near_time = time + rng.choice((-1, 0, 1))
            entries.append(Entry(row, column, rng.getrandbits(1), values.time(), near_amp, rng.getrandbits(1), near_time, values.amp()))
        if rng.random() < 0.3:
            entries.append(Entry.token(row))

    entries += [Entry.token(row) for row in closed + list(range(40, 48))]
    return entries


def scan_entries(rng, columns, rows, first_row):
    values = Values(rng, corners=0.1)
    entries = []
    for number in range(rows):
        row = (first_row + number) % ROWS
        order = list(range(columns))
        rng.shuffle(order)
        entries += [values.entry(row, column) for column in order]
        entries.append(Entry.token(row))
    return entries


def columns_entries(rng):
    values = Values(rng, corners=0.2)
    entries = []
    for _ in range(6):
        rows = rng.sample(range(ROWS), 6)
        for _ in range(150):
            entries.append(values.entry(rng.choice(rows), rng.randrange(LOCAL_COLUMNS)))
        entries += [Entry.token(row) for row in rows]
    return entries


def reopen_entries(rng):
    values = Values(rng, corners=0.2)
    entries = []
    for _ in range(150):
        row = rng.randrange(ROWS)
        column = rng.randrange(LOCAL_COLUMNS)
        before = [values.entry(row, rng.choice((column, column, rng.randrange(LOCAL_COLUMNS)))) for _ in range(rng.randrange(1, 5))]
        after = [values.entry(row, rng.choice((column, rng.randrange(LOCAL_COLUMNS)))) for _ in range(rng.randrange(1, 4))]
        gap = [values.entry(row ^ 1, rng.randrange(LOCAL_COLUMNS)) for _ in range(rng.randrange(0, 3))]

        # records, the token right behind them, a new accumulation right behind the token
        entries += before
        entries.append(Entry.token(row))
        entries += gap
        entries += after
        if rng.random() < 0.5:
            entries.append(Entry.token(row))

        # the same row closed twice in a row, and a token of an empty row
        if rng.random() < 0.1:
            entries += [Entry.token(row), Entry.token(row)]
    entries += [Entry.token(row) for row in range(ROWS)]
    return entries


def near_entries(rng, drain_columns):
    values = Values(rng, corners=0.2)
    entries = []
    for _ in range(300):
        row = rng.randrange(ROWS)
        near = row ^ (1 << rng.randrange(6))
        columns = list(range(drain_columns))

        # both rows written in the drained columns
        for target in (row, near):
            rng.shuffle(columns)
            entries += [values.entry(target, column) for column in columns]

        # drains of rows one address bit apart, and records right behind a token
        pattern = rng.randrange(4)
        if pattern == 0:
            entries += [Entry.token(row), Entry.token(near)]
        elif pattern == 1:
            entries += [Entry.token(row), Entry.token(row), Entry.token(near)]
        elif pattern == 2:
            entries.append(Entry.token(row))
            entries += [values.entry(row, rng.randrange(drain_columns)) for _ in range(rng.randrange(1, 4))]
            entries += [Entry.token(row), Entry.token(near)]
        else:
            entries.append(Entry.token(row))
            entries += [values.entry(near, rng.randrange(LOCAL_COLUMNS)) for _ in range(rng.randrange(1, 4))]
            entries += [Entry.token(near)]
    entries += [Entry.token(row) for row in range(ROWS)]
    return entries


def random_entries(rng, count):
    values = Values(rng, corners=0.2)
    rows = rng.sample(range(ROWS), 8)
    entries = []
    for _ in range(count):
        if rng.random() < 0.06:
            entries.append(Entry.token(rng.choice(rows)))
        else:
            entries.append(values.entry(rng.choice(rows), rng.randrange(LOCAL_COLUMNS)))
    entries += [Entry.token(row) for row in rows]
    return entries


GRID_CASES = [
    ("workload", 16, workload_entries),
    ("forward", 16, forward_entries),
    ("rules", 16, rules_entries),
    ("scan5", 5, lambda rng: scan_entries(rng, 5, 400, 60)),
    ("columns0", 0, columns_entries),
    ("columns5", 5, columns_entries),
    ("columns16", 16, columns_entries),
    ("reopen", 16, reopen_entries),
    ("near1", 1, lambda rng: near_entries(rng, 1)),
    ("near3", 3, lambda rng: near_entries(rng, 3)),
    ("near4", 4, lambda rng: near_entries(rng, 4)),
    ("random", 16, lambda rng: random_entries(rng, 4000)),
]

# chained cases run in this order with no reset between them
CHAINED = {"columns5": "columns0", "columns16": "columns5", "near3": "near1", "near4": "near3"}


def generate_grid(folder, seed):
    partitions = {}
    for number, (name, drain_columns, build) in enumerate(GRID_CASES):
        rng = random.Random(seed * 1000 + number)
        entries = build(rng)
        partition = partitions[CHAINED[name]] if name in CHAINED else Partition()
        partition.drain_columns = drain_columns
        partitions[name] = partition
        beats = [beat for entry in entries for beat in partition.accept(entry)]
        note = f", run after grid_{CHAINED[name]} with no reset" if name in CHAINED else ""
        write_words(folder / f"grid_{name}.in", [entry.word() for entry in entries], 19, note)
        write_words(folder / f"grid_{name}.exp", [beat_word(beat) for beat in beats], 17, note)
        write_words(folder / f"grid_{name}.cfg", [drain_columns], 2, note)


def block_gains(rng):
    gains = []
    for beam in range(COLUMNS):
        roll = rng.random()
        if beam == 3:
            gains.append(0)
        elif beam == 1 or roll < 0.15:
            gains.append(rng.randrange(0x1000, 0x10000))
        elif roll < 0.25:
            gains.append(0x0100)
        else:
            gains.append(rng.randrange(0x0040, 0x0800))
    return gains


def generate_block(folder, seed):
    for number, (columns, rows) in enumerate([(64, 313), (16, 313), (5, 1000)]):
        rng = random.Random(seed * 1000 + 100 + number)
        gains = block_gains(rng)
        block = Block()

        # configuration as the bench writes it
        block.write(0x004, columns)
        block.write(0x008, 1)
        for beam, gain in enumerate(gains):
            block.write(0x100 + 4 * beam, gain)

        # one fire of beams 0 to N-1 per row, forward scan
        records = []
        for step in range(rows):
            row = step % ROWS
            beams = list(range(columns))
            rng.shuffle(beams)
            for beam in beams:
                a_amp = rng.choice((0, 0xFFF)) if rng.random() < 0.05 else rng.getrandbits(12)
                b_time = NO_ARRIVAL if rng.random() < 0.12 else rng.randrange(NO_ARRIVAL)
                records.append(Record(beam, row, a_amp, rng.getrandbits(14), rng.getrandbits(12), b_time).pack())
        for word in records:
            block.record(word)
        block.write(0x00C, 1)

        name = f"csa_c{columns}"
        write_words(folder / f"{name}.rec", records, 16)
        write_words(folder / f"{name}.gain", gains, 4)
        write_words(folder / f"{name}.drain", [beat_word(beat) for beat in block.drain], 17)


def main(arguments):
    parser = argparse.ArgumentParser(description="Puli-CSA reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the test cases")
    generate.add_argument("--out", default="tests/cases", help="folder of the case files")
    generate.add_argument("--seed", type=int, default=1)
    commands.add_parser("selftest", help="check the model against directed cases")
    options = parser.parse_args(arguments)

    if options.command == "selftest":
        return 0 if selftest() else 1

    folder = pathlib.Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    generate_grid(folder, options.seed)
    generate_block(folder, options.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
