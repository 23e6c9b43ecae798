#!/usr/bin/env python3
"""Static schedule of the 8x8 solve, written as the ROM module ls_schedule.sv.

Usage: python3 rtl/ls_schedule.py [output]. The operations follow the
order of the specification's elimination and back substitution; we list-
schedule them on the solver's datapath (two multiply-subtract lanes, one
converter, one reciprocal unit) with the operand timing of ls_solver.
"""

import os
import sys
from collections import defaultdict

# Datapath timing in cycles after issue
PRODUCT_LATENCY = 2
SUM_LATENCY = 4
ADDEND_OFFSET = 2
RECIPROCAL_LATENCY = 9
CONVERT_LATENCY = 2

# A solve starts before the accumulator's last terms have landed (SOLVE_LEAD
# in ls_accumulator.sv). M_00 has a register of its own and is settled from
# the first cycle. Ring x is settled from cycle 7, ring z from 8 and ring y from 9.
SETTLED = {"m00": 1, "x": 7, "z": 8, "y": 9}

# Factor banks of each column, the same as in ls_operand_store.sv. Step k keeps
# its factor of column i in bank k mod BANKS[i], so later steps can write their
# factors while the updates of earlier ones still read theirs.
BANKS = [1, 1, 1, 1, 1, 2, 2, 5]

# Word layout, the same as word_t in ls_solver.sv: kind 2:0, a 5:3, b 8:6,
# pair 10:9, lane enables 12:11, x source 14:13, z source 17:15, y from the sum
# 18, convert 19, convert index 25:20, reciprocal start 26, reciprocal lane 27
KIND = {"none": 0, "U": 1, "B": 2, "L": 3, "X": 4, "C": 5, "R": 6}
X_SELECT = {"F": 0, "S": 1, "CV": 2}
Z_SELECT = {"F": 0, "P": 1, "Pb0": 2, "Pb1": 3, "RC": 4}
Y_SELECT = {"F": 0, "S": 1}
WORD_BITS = 28


class Value:
    def __init__(self, location, name):
        self.location = location
        self.name = name
        self.producer = None
        self.register = None
        self.time = None
        self.readers = []
        self.previous = None
        self.next = None
        self.store_reads = []


class Operation:
    def __init__(self, unit, kind, **fields):
        self.unit = unit
        self.kind = kind
        self.fields = fields
        self.operands = []
        self.writes = []
        self.cycle = None
        self.choice = {}
        self.height = 0
        self.pivot = False
        self.final = False


class Program:
    def __init__(self):
        self.operations = []
        self.current = {}

    def read(self, location):
        return self.current[location]

    def define(self, location, name):
        value = Value(location, name)
        value.previous = self.current.get(location)
        if value.previous is not None:
            value.previous.next = value
        self.current[location] = value
        return value

    def add(self, operation):
        self.operations.append(operation)
        for operand in operation.operands:
            for value in operand["values"]:
                if value is not None and operation not in value.readers:
                    value.readers.append(operation)
        for value, register, lane in operation.writes:
            value.producer = operation
        return operation


def matrix(i, j):
    return ("A", i, j)


def rhs(i, half):
    return ("B", i, half)


def factor(i, k):
    return ("L", i, k % BANKS[i])


def source_of(index):
    if index == 0:
        return "m00"
    if index < 21:
        return "xyz"[index % 3]
    return "xy"[((index - 21) >> 1) & 1]


def moment_entries(index):
    p, q = index // 3, index % 3
    return [(m, n) for m in range(8) for n in range(m, 8)
            if (m >> 1) + (n >> 1) == p and (m & 1) + (n & 1) == q]


def build():
    program = Program()
    reciprocals = []

    # Conversions of the sums
    for index in range(21):
        operation = Operation("convert", "convert", index=index)
        for m, n in moment_entries(index):
            operation.writes.append((program.define(matrix(m, n), f"f{m}{n}"), "CV", None))
        program.add(operation)
    for m in range(8):
        for half in range(2):
            operation = Operation("convert", "convert", index=21 + 2 * m + half)
            operation.writes.append((program.define(rhs(m, half), f"b{m}{half}"), "CV", None))
            program.add(operation)

    # Ridge on the diagonal
    for m in range(8):
        lane = m & 1
        operation = Operation("lane", "R", a=m, b=0, p=m >> 1, enable=1 << lane)
        values = [None, None]
        values[lane] = program.read(matrix(m, m))
        operation.operands.append(dict(port="x", values=values, broadcast=False))
        operation.writes.append((program.define(matrix(m, m), f"d{m}"), "S", lane))
        operation.pivot = m == 0
        program.add(operation)

    # Elimination
    for k in range(8):
        pivot = program.read(matrix(k, k))
        operation = Operation("reciprocal", "reciprocal", k=k)
        operation.operands.append(dict(port="pivot", values=[pivot], broadcast=False))
        reciprocal = program.define(matrix(k, k), f"r{k}")
        operation.writes.append((reciprocal, "RC", None))
        program.add(operation)
        reciprocals.append(operation)

        for p in range((k + 1) >> 1, 4):
            columns = [c if c > k else None for c in (2 * p, 2 * p + 1)]
            enable = sum(1 << n for n in range(2) if columns[n] is not None)
            operation = Operation("lane", "L", a=k, b=0, p=p, enable=enable)
            operation.operands.append(dict(port="x", broadcast=False, values=[
                program.read(matrix(k, c)) if c is not None else None for c in columns]))
            operation.operands.append(dict(port="z", values=[reciprocal, reciprocal], broadcast=True))
            for n in range(2):
                if columns[n] is not None:
                    operation.writes.append((program.define(factor(columns[n], k), f"l{k}{columns[n]}"), "P", n))
            program.add(operation)

        for i in range(k + 1, 8):
            multiplier = program.read(factor(i, k))
            for p in range(i >> 1, 4):
                columns = [2 * p if 2 * p >= i else None, 2 * p + 1]
                enable = sum(1 << n for n in range(2) if columns[n] is not None)
                operation = Operation("lane", "U", a=i, b=k, p=p, enable=enable)
                operation.operands.append(dict(port="x", broadcast=False, values=[
                    program.read(matrix(k, c)) if c is not None else None for c in columns]))
                operation.operands.append(dict(port="z", values=[multiplier, multiplier], broadcast=True))
                operation.operands.append(dict(port="y", broadcast=False, values=[
                    program.read(matrix(i, c)) if c is not None else None for c in columns]))
                for n in range(2):
                    if columns[n] is not None:
                        operation.writes.append((program.define(matrix(i, columns[n]), f"a{k}{i}{columns[n]}"), "S", n))
                operation.pivot = i == k + 1 and p == i >> 1
                program.add(operation)
            operation = Operation("lane", "B", a=i, b=k, p=0, enable=3)
            operation.operands.append(dict(port="x", broadcast=False, values=[program.read(rhs(k, 0)), program.read(rhs(k, 1))]))
            operation.operands.append(dict(port="z", values=[multiplier, multiplier], broadcast=True))
            operation.operands.append(dict(port="y", broadcast=False, values=[program.read(rhs(i, 0)), program.read(rhs(i, 1))]))
            for n in range(2):
                operation.writes.append((program.define(rhs(i, n), f"b{k}{i}{n}"), "S", n))
            program.add(operation)

    # Back substitution, the partial sums kept in place of b
    for i in range(7, -1, -1):
        for j in range(i + 1, 8):
            entry = program.read(matrix(i, j))
            operation = Operation("lane", "X", a=i, b=j, p=j >> 1, enable=3)
            operation.operands.append(dict(port="x", values=[entry, entry], broadcast=True))
            operation.operands.append(dict(port="z", broadcast=False, values=[program.read(rhs(j, 0)), program.read(rhs(j, 1))]))
            operation.operands.append(dict(port="y", broadcast=False, values=[program.read(rhs(i, 0)), program.read(rhs(i, 1))]))
            for n in range(2):
                operation.writes.append((program.define(rhs(i, n), f"x{i}{j}{n}"), "S", n))
            program.add(operation)
        reciprocal = program.read(matrix(i, i))
        operation = Operation("lane", "C", a=i, b=0, p=i >> 1, enable=3)
        operation.operands.append(dict(port="x", broadcast=False, values=[program.read(rhs(i, 0)), program.read(rhs(i, 1))]))
        operation.operands.append(dict(port="z", values=[reciprocal, reciprocal], broadcast=True))
        for n in range(2):
            operation.writes.append((program.define(rhs(i, n), f"c{i}{n}"), "P", n))
        operation.final = True
        program.add(operation)
    return program, reciprocals


def read_offset(port):
    return ADDEND_OFFSET if port == "y" else 0


def result_offset(register):
    return {"S": SUM_LATENCY, "P": PRODUCT_LATENCY, "CV": CONVERT_LATENCY, "RC": RECIPROCAL_LATENCY}[register]


def set_heights(program):
    # Longest path to the last coefficient, with forwarding latencies
    for operation in reversed(program.operations):
        height = PRODUCT_LATENCY + 1 if operation.final else 0
        for value, register, lane in operation.writes:
            for reader in value.readers:
                for operand in reader.operands:
                    if value in operand["values"]:
                        latency = result_offset(register) - read_offset(operand["port"])
                        height = max(height, latency + reader.height)
        # A reader of an old version holds back the writer of the next one
        for operand in operation.operands:
            for value in operand["values"]:
                if value is not None and value.next is not None and value.next.producer is not operation:
                    height = max(height, value.next.producer.height - 2)
        operation.height = height


def bus_of(location):
    if location[0] == "A":
        return "AE" if location[2] % 2 == 0 else "AO"
    if location[0] == "B":
        return "BE" if location[2] == 0 else "BO"
    return None


class Scheduler:
    def __init__(self, program, reciprocals):
        self.program = program
        self.reciprocals = reciprocals
        self.bus = {}
        self.reciprocal_busy = set()

    def operand_choice(self, operand, cycle):
        port = operand["port"]
        needed = cycle + read_offset(port)
        active = [(n, v) for n, v in enumerate(operand["values"]) if v is not None]
        if any(v.time is None for n, v in active):
            return None
        choices = []
        first = active[0][1]
        if port in ("x", "y") and all(v.register == f"S{n}" and v.time == needed for n, v in active):
            choices.append("S")
        if port == "x" and all(v.register == "CV" and v.time == needed for n, v in active):
            choices.append("CV")
        if port == "z":
            if operand["broadcast"] and first.register in ("P0", "P1") and first.time == needed:
                choices.append("Pb" + first.register[1])
            if not operand["broadcast"] and all(v.register == f"P{n}" and v.time == needed for n, v in active):
                choices.append("P")
            if first.register == "RC" and first.time <= needed:
                k = first.producer.fields["k"]
                following = self.reciprocals[k + 1] if k < 7 else None
                if following is None or following.cycle is None or following.cycle + RECIPROCAL_LATENCY > needed:
                    choices.append("RC")
        # Through the store: written at the end of its result cycle, fetched a cycle before use
        if all(v.time + 2 <= needed for n, v in active):
            if all(v.next is None or v.next.time is None or v.next.time >= needed - 1 for n, v in active):
                choices.append("F")
        return (choices[0], needed) if choices else None

    def try_lane(self, operation, cycle):
        choice = {}
        for operand in operation.operands:
            selected = self.operand_choice(operand, cycle)
            if selected is None:
                return None
            choice[operand["port"]] = selected
        wanted = {}
        for value, register, lane in operation.writes:
            time = cycle + result_offset(register)
            previous = value.previous
            if previous is not None:
                if any(r is not operation and r.cycle is None for r in previous.readers):
                    return None
                if any(fetch > time for fetch in previous.store_reads):
                    return None
            bus = bus_of(value.location)
            if bus:
                key = (bus, time)
                source = f"{register}{lane}"
                if self.bus.get(key, source) != source or wanted.get(key, source) != source:
                    return None
                wanted[key] = source
        if operation.pivot:
            start = cycle + SUM_LATENCY
            if any(t in self.reciprocal_busy for t in range(start, start + RECIPROCAL_LATENCY)):
                return None
        return choice, wanted

    def commit(self, operation, cycle, choice, wanted):
        operation.cycle = cycle
        operation.choice = choice
        self.bus.update(wanted)
        for value, register, lane in operation.writes:
            value.time = cycle + result_offset(register)
            value.register = register + ("" if lane is None else str(lane))
        for operand in operation.operands:
            selected, needed = choice[operand["port"]]
            if selected == "F":
                for value in operand["values"]:
                    if value is not None:
                        value.store_reads.append(needed - 1)

    def run(self, limit=256):
        lanes = [o for o in self.program.operations if o.unit == "lane"]
        converts = [o for o in self.program.operations if o.unit == "convert"]
        for cycle in range(1, limit):
            # The reciprocal starts as its pivot leaves the adder
            for operation in self.reciprocals:
                pivot = operation.operands[0]["values"][0]
                if operation.cycle is None and pivot.time == cycle:
                    assert not any(t in self.reciprocal_busy for t in range(cycle, cycle + RECIPROCAL_LATENCY))
                    self.reciprocal_busy.update(range(cycle, cycle + RECIPROCAL_LATENCY))
                    self.commit(operation, cycle, {"pivot": (pivot.register, cycle)}, {})
            for operation in sorted([o for o in converts if o.cycle is None], key=lambda o: -o.height):
                if cycle < SETTLED[source_of(operation.fields["index"])]:
                    continue
                wanted = {(bus_of(v.location), cycle + CONVERT_LATENCY): "CV" for v, r, l in operation.writes}
                if all(self.bus.get(key, "CV") == "CV" for key in wanted):
                    self.commit(operation, cycle, {}, wanted)
                    break
            for operation in sorted([o for o in lanes if o.cycle is None], key=lambda o: -o.height):
                result = self.try_lane(operation, cycle)
                if result:
                    self.commit(operation, cycle, *result)
                    break
            if all(o.cycle is not None for o in self.program.operations):
                break
        missing = [o for o in self.program.operations if o.cycle is None]
        if missing:
            raise SystemExit(f"{len(missing)} operations left unscheduled")


def encode(program):
    words = defaultdict(int)
    for operation in program.operations:
        cycle = operation.cycle
        if operation.unit == "convert":
            words[cycle] |= (1 << 19) | (operation.fields["index"] << 20)
        elif operation.unit == "reciprocal":
            lane = int(operation.choice["pivot"][0][1])
            words[cycle] |= (1 << 26) | (lane << 27)
        else:
            f = operation.fields
            word = KIND[operation.kind] | (f["a"] << 3) | (f["b"] << 6) | (f["p"] << 9) | (f["enable"] << 11)
            word |= X_SELECT[operation.choice["x"][0]] << 13
            if "z" in operation.choice:
                word |= Z_SELECT[operation.choice["z"][0]] << 15
            if "y" in operation.choice:
                word |= Y_SELECT[operation.choice["y"][0]] << 18
            assert words[cycle] & 0x7FFFF == 0
            words[cycle] |= word
    return words


def schedule():
    program, reciprocals = build()
    set_heights(program)
    Scheduler(program, reciprocals).run()
    return program


def write_rom(path, words, last_cycle):
    lines = [
        "// Generated by rtl/ls_schedule.py from the solve's operation order; do not edit.",
        f"// One word per cycle after start; done comes {last_cycle + 2} cycles after start.",
        "",
        "module ls_schedule (",
        "  input  logic [7:0]  step,",
        f"  output logic [{WORD_BITS - 1}:0] word",
        ");",
        "",
        "  always_comb begin",
        "    case (step)",
    ]
    for cycle in sorted(words):
        lines.append(f"      8'd{cycle}: word = {WORD_BITS}'h{words[cycle]:07x};")
    lines += [
        f"      default: word = {WORD_BITS}'h0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    program = schedule()
    words = encode(program)
    last = max(o.cycle for o in program.operations if o.final) + PRODUCT_LATENCY
    # done is high in cycle last + 1, counted from 0 in the cycle after start
    if last + 2 > 256:
        raise SystemExit(f"done comes {last + 2} cycles after start, over 256")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ls_schedule.sv")
    write_rom(sys.argv[1] if len(sys.argv) > 1 else default, words, last)
    print(f"last coefficients in cycle {last}, done {last + 2} cycles after start")


if __name__ == "__main__":
    main()
