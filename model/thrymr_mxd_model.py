#!/usr/bin/env python3
# Thrymr-MXD reference model

import argparse
import sys
from dataclasses import dataclass, field

TILES = 8
ROWS = 64
ROW_BITS = 512
ROW_MASK = (1 << ROW_BITS) - 1
LINE_MASK = (1 << 38) - 1
SEQ_MOD = 1 << 16
QUEUE_DEPTH = 64
ORDER_DEPTH = 32

OP_LOAD = 1
OP_STORE = 2
OP_COMPUTE = 3
OP_BARRIER = 4

ERROR_OPCODE = 1 << 0
ERROR_NOTICE = 1 << 1
ERROR_L2 = 1 << 2

ID_VALUE = 0x4D58_4400
CTRL_RESET = 0x3


def seq_older(a, b):
    return 1 <= (b - a) % SEQ_MOD < SEQ_MOD // 2


def default_array(op, row_a, row_b):
    return (row_a + row_b + op) & ROW_MASK


@dataclass
class Instruction:
    opcode: int
    tile: int = 0
    source_a: int = 0
    source_b: int = 0
    array_op: int = 0
    base: int = 0
    stride: int = 0

    def lines(self):
        return [(self.base + row * self.stride) & LINE_MASK for row in range(ROWS)]


def decode(word):
    return Instruction(
        opcode=word & 0xF,
        tile=(word >> 4) & 0x7,
        source_a=(word >> 8) & 0x7,
        source_b=(word >> 12) & 0x7,
        array_op=(word >> 16) & 0xFFFF,
        base=(word >> 64) & LINE_MASK,
        stride=(word >> 112) & 0xFFFF,
    )


def encode(opcode, tile=0, source_a=0, source_b=0, array_op=0, base=0, stride=0):
    return ((opcode & 0xF) | (tile & 7) << 4 | (source_a & 7) << 8 | (source_b & 7) << 12
            | (array_op & 0xFFFF) << 16 | (base & LINE_MASK) << 64 | (stride & 0xFFFF) << 112)


@dataclass
class Entry:
    seq: int
    instruction: Instruction


@dataclass
class MxdModel:
    array_function: object = default_array
    order_depth: int = ORDER_DEPTH
    inject: str = ""
    memory: dict = field(default_factory=dict)
    l2_error_lines: set = field(default_factory=set)

    def __post_init__(self):
        self.tiles = [[0] * ROWS for _ in range(TILES)]
        self.error = 0
        self.ctrl = CTRL_RESET
        self.engine_reset()

    # resets
    def engine_reset(self):
        self.queue = []
        self.window = {}
        self.acks = []
        self.in_reset = False
        self.ctrl = CTRL_RESET
        self.instr_count = 0
        self.beat_count = 0
        self.tiles_defined = [False] * TILES

    def ahb_reset(self):
        self.error = 0

    # store path
    def snot_ready(self):
        return not self.in_reset and len(self.window) < self.order_depth

    def disp_ready(self):
        return (not self.in_reset and self.ctrl & 1 and len(self.queue) < QUEUE_DEPTH
                and len(self.window) < self.order_depth)

    def allocate(self, seq, line):
        if not self.snot_ready():
            return False
        self.window[seq] = line & LINE_MASK
        return True

    def done(self, seq):
        if self.in_reset:
            return
        if seq in self.window:
            del self.window[seq]
            self.run()
        else:
            self.error |= ERROR_NOTICE

    def core_write(self, line, data):
        self.memory[line & LINE_MASK] = data & ROW_MASK

    def dispatch(self, seq, word):
        if not self.disp_ready():
            return False
        self.queue.append(Entry(seq, decode(word)))
        self.run()
        return True

    # execution in program order
    def blocked(self, entry):
        if self.inject == "no-ordering-check":
            return False
        instruction = entry.instruction
        if instruction.opcode not in (OP_LOAD, OP_STORE):
            return False
        if self.inject == "loads-only-check" and instruction.opcode == OP_STORE:
            return False
        lines = set(instruction.lines())
        return any(seq_older(seq, entry.seq) and line in lines for seq, line in self.window.items())

    def run(self):
        while self.queue and not self.blocked(self.queue[0]):
            self.execute(self.queue.pop(0))

    def read_line(self, line):
        if line in self.l2_error_lines:
            self.error |= ERROR_L2
        return self.memory.get(line, 0)

    def execute(self, entry):
        instruction = entry.instruction
        opcode = instruction.opcode
        if opcode == OP_LOAD:
            rows = [self.read_line(line) for line in instruction.lines()]
            self.tiles[instruction.tile] = rows
            self.tiles_defined[instruction.tile] = True
            self.beat_count += ROWS
        elif opcode == OP_STORE:
            for row, line in enumerate(instruction.lines()):
                if self.inject == "store-rows-reversed":
                    row = ROWS - 1 - row
                self.memory[line] = self.tiles[instruction.tile][row]
            self.beat_count += ROWS
        elif opcode == OP_COMPUTE:
            source_a = self.tiles[instruction.source_a]
            source_b = self.tiles[instruction.source_b]
            self.tiles[instruction.tile] = [
                self.array_function(instruction.array_op, source_a[row], source_b[row]) & ROW_MASK
                for row in range(ROWS)]
            self.tiles_defined[instruction.tile] = (
                self.tiles_defined[instruction.source_a] and self.tiles_defined[instruction.source_b])
        elif opcode == OP_BARRIER:
            self.acks.append(entry.seq)
        else:
            self.error |= ERROR_OPCODE
        self.instr_count += 1

    # registers
    def ahb_read(self, address):
        status = ((1 if self.queue else 0) | (2 if self.in_reset else 0)
                  | len(self.queue) << 8 | len(self.window) << 16)
        registers = {
            0x000: ID_VALUE,
            0x004: CTRL_RESET if self.in_reset else self.ctrl,
            0x008: status,
            0x00C: self.error,
            0x010: self.instr_count & 0xFFFF_FFFF,
            0x014: self.beat_count & 0xFFFF_FFFF,
        }
        return registers.get(address & 0xFFC, 0)

    def ahb_write(self, address, value):
        address &= 0xFFC
        if address == 0x004:
            self.ctrl = value & 0x3
            self.run()
        elif address == 0x00C:
            self.error &= ~value


# self-test
def pattern(tag, row):
    return (tag << 480 | row << 8 | 0xA5) & ROW_MASK


class SelfTest:
    def __init__(self, inject):
        self.inject = inject
        self.failures = []
        self.checks = 0

    def check(self, name, condition):
        self.checks += 1
        if not condition:
            self.failures.append(name)
            print(f"  FAIL {name}")

    def model(self, **options):
        return MxdModel(inject=self.inject, **options)

    def test_decode(self):
        word = encode(OP_COMPUTE, tile=5, source_a=2, source_b=7, array_op=0xBEEF,
                      base=0x3F_FFFF_FFFF, stride=0x1234)
        instruction = decode(word)
        self.check("decode fields", (instruction.opcode, instruction.tile, instruction.source_a,
                                     instruction.source_b, instruction.array_op, instruction.base,
                                     instruction.stride) == (3, 5, 2, 7, 0xBEEF, 0x3F_FFFF_FFFF, 0x1234))
        self.check("line wraps at 2^38", Instruction(OP_LOAD, base=LINE_MASK, stride=1).lines()[1] == 0)

    def test_load_store_compute(self):
        model = self.model()
        for row in range(ROWS):
            model.memory[1000 + 3 * row] = pattern(1, row)
            model.memory[5000 + row] = pattern(2, row)
        model.dispatch(1, encode(OP_LOAD, tile=0, base=1000, stride=3))
        model.dispatch(2, encode(OP_LOAD, tile=1, base=5000, stride=1))
        model.dispatch(3, encode(OP_COMPUTE, tile=2, source_a=0, source_b=1, array_op=7))
        model.dispatch(4, encode(OP_STORE, tile=2, base=9000, stride=1))
        model.dispatch(5, encode(OP_BARRIER))
        expected = [default_array(7, pattern(1, row), pattern(2, row)) for row in range(ROWS)]
        self.check("load with stride", model.tiles[0][10] == pattern(1, 10))
        self.check("compute rows", model.tiles[2] == expected)
        self.check("store rows", [model.memory[9000 + row] for row in range(ROWS)] == expected)
        self.check("barrier acknowledged", model.acks == [5])
        self.check("beat count", model.ahb_read(0x014) == 3 * ROWS)
        self.check("instruction count", model.ahb_read(0x010) == 5)

    def test_stride_zero(self):
        model = self.model()
        model.tiles[3] = [pattern(3, row) for row in range(ROWS)]
        model.dispatch(1, encode(OP_STORE, tile=3, base=77, stride=0))
        # The line keeps one row of the STORE, which one is not specified.
        self.check("stride 0 keeps one of the rows", model.memory[77] in model.tiles[3])

    def test_core_store_ordering(self):
        model = self.model()
        model.memory[200] = pattern(0, 0)
        model.allocate(10, 200)
        model.dispatch(11, encode(OP_LOAD, tile=4, base=190, stride=1))
        self.check("load held behind older core store", model.queue != [])
        model.core_write(200, pattern(9, 9))
        model.done(10)
        self.check("load sees the core store", model.tiles[4][10] == pattern(9, 9))

    def test_engine_store_ordering(self):
        model = self.model()
        model.tiles[1] = [pattern(1, row) for row in range(ROWS)]
        model.allocate(0xFFFE, 300)
        model.dispatch(0xFFFF, encode(OP_STORE, tile=1, base=300, stride=1))
        model.core_write(300, pattern(8, 0))
        model.done(0xFFFE)
        self.check("engine store lands after older core store (wrap)", model.memory[300] == pattern(1, 0))

    def test_store_store(self):
        model = self.model()
        model.tiles[0] = [pattern(1, row) for row in range(ROWS)]
        model.tiles[1] = [pattern(2, row) for row in range(ROWS)]
        model.dispatch(1, encode(OP_STORE, tile=0, base=400, stride=1))
        model.dispatch(2, encode(OP_STORE, tile=1, base=400, stride=1))
        model.dispatch(3, encode(OP_LOAD, tile=2, base=400, stride=1))
        self.check("younger store data kept", model.tiles[2] == model.tiles[1])

    def test_errors(self):
        model = self.model()
        model.dispatch(1, 0xF)
        self.check("unknown opcode sets ERROR.OPCODE", model.ahb_read(0x00C) == ERROR_OPCODE)
        self.check("unknown opcode not acknowledged", model.acks == [])
        model.done(42)
        self.check("stray done sets ERROR.NOTICE", model.ahb_read(0x00C) & ERROR_NOTICE)
        model.l2_error_lines.add(5)
        model.memory[5] = pattern(5, 5)
        model.dispatch(2, encode(OP_LOAD, tile=0, base=5, stride=0))
        self.check("L2 error sets ERROR.L2 and writes the row",
                   model.ahb_read(0x00C) & ERROR_L2 and model.tiles[0][0] == pattern(5, 5))
        model.ahb_write(0x00C, ERROR_OPCODE)
        self.check("ERROR write one to clear", not model.ahb_read(0x00C) & ERROR_OPCODE)
        model.ahb_reset()
        self.check("AHB reset clears ERROR", model.ahb_read(0x00C) == 0)

    def test_window_full(self):
        model = self.model(order_depth=2)
        self.check("allocate 1", model.allocate(1, 10))
        self.check("allocate 2", model.allocate(2, 11))
        self.check("third allocate waits", not model.allocate(3, 12))
        self.check("dispatch waits on a full window", not model.dispatch(4, encode(OP_BARRIER)))
        model.done(1)
        self.check("done frees an entry", model.allocate(3, 12))

    def test_reset_replay(self):
        model = self.model()
        model.allocate(1, 600)
        model.dispatch(2, encode(OP_LOAD, tile=0, base=600, stride=0))
        model.engine_reset()
        self.check("reset drops the queue", model.queue == [] and model.window == {})
        model.allocate(1, 600)
        model.dispatch(3, encode(OP_LOAD, tile=0, base=600, stride=0))
        self.check("replayed allocate holds the reload", model.queue != [])
        model.core_write(600, pattern(6, 0))
        model.done(1)
        self.check("reload sees the pending store", model.tiles[0][63] == pattern(6, 0))

    def test_enable(self):
        model = self.model()
        model.ahb_write(0x004, 0x2)
        self.check("ENABLE 0 stops dispatch", not model.dispatch(1, encode(OP_BARRIER)))
        self.check("CTRL reads the mode", model.ahb_read(0x004) == 0x2)
        model.engine_reset()
        self.check("engine reset restores CTRL", model.ahb_read(0x004) == CTRL_RESET)

    def run(self):
        tests = [name for name in dir(self) if name.startswith("test_")]
        for name in tests:
            print(f"running {name}")
            getattr(self, name)()
        verdict = "PASS" if not self.failures else "FAIL"
        print(f"self-test {verdict}: {self.checks} checks, {len(self.failures)} failed"
              + (f" (inject {self.inject})" if self.inject else ""))
        return not self.failures


def main():
    parser = argparse.ArgumentParser(description="Thrymr-MXD reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--inject", default="",
                        choices=["", "no-ordering-check", "loads-only-check", "store-rows-reversed"],
                        help="break one rule to see the self-test fail")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return 0 if SelfTest(args.inject).run() else 1


if __name__ == "__main__":
    sys.exit(main())
