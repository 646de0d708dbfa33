#!/usr/bin/env python3
# Directed vectors from the reference model

import hashlib
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sre_model as model  # noqa: E402

VECTOR_DIR = Path(__file__).resolve().parent.parent / "tb" / "vectors"
MAX_OPS = 4096

OPCODES = {
    "write": 0x01,
    "read": 0x02,
    "flip": 0x03,
    "stuck": 0x04,
    "wait": 0x05,
    "drain": 0x06,
    "apb_write": 0x07,
    "apb_expect": 0x08,
    "end": 0xFF,
}

# Mask of LOG_DATA_HI without the timestamp
LOG_HI_MASK = 0x0000000F


# Operation builders
def write(channel, address, data):
    return ("write", channel, address, data)


def read(channel, address, tag):
    return ("read", channel, address, tag)


def flip(channel, address, bit):
    return ("flip", channel, address, bit)


def stick(channel, address, bit, level):
    return ("stuck", channel, address, bit, level & 1)


def release(channel, address, bit):
    return ("stuck", channel, address, bit, 2)


def wait(cycles):
    return ("wait", cycles)


def drain():
    return ("drain",)


def apb_write(name, value, channel=None):
    return ("apb_write", model.register_address(name, channel), value)


def expect(name, channel=None, mask=0xFFFFFFFF):
    return ("apb_expect", model.register_address(name, channel), mask, name, channel)


def expect_log(channel, count):
    ops = []
    for _ in range(count):
        ops.append(expect("LOG_DATA_LO", channel))
        ops.append(expect("LOG_DATA_HI", channel, LOG_HI_MASK))
    return ops


def repair(channel, enabled):
    return apb_write("CTRL", 1 if enabled else 0, channel)


def repair_round(*channels):
    return [repair(c, True) for c in channels] + [drain()] + [repair(c, False) for c in channels]


def pattern(label, index):
    return int.from_bytes(hashlib.sha256(f"{label}:{index}".encode()).digest(), "little")


def stored_bit(data, bit):
    return (model.encode_word(data) >> bit) & 1


# Scenario: codec
CODEC_POSITIONS = (0, 1, 2, 9, 17, 26, 33, 41, 50, 55, 56, 60, 63, 64, 68, 71)
CODEC_PAIRS = ((0, 1), (13, 56), (30, 63), (7, 66), (45, 71), (64, 65), (67, 70), (2, 69))


def codec():
    singles = [0x12300 + k for k in range(16)]
    clean = 0x12310
    doubles = [0x34500 + k for k in range(8)]
    check_only = 0x34510
    ops = [repair(0, False), repair(1, False)]
    ops += [write(0, a, pattern("codec", k)) for k, a in enumerate(singles + [clean])]
    ops += [write(1, a, pattern("codec-double", k)) for k, a in enumerate(doubles + [check_only])]
    ops += [drain()]

    # Spread single errors over every codeword
    for k, a in enumerate(singles):
        ops += [flip(0, a, 72 * i + CODEC_POSITIONS[(k + 5 * i) % 16]) for i in range(4)]

    # Add a double error and a check-bit error per word
    for k, a in enumerate(doubles):
        i = k % 4
        first, second = CODEC_PAIRS[k]
        ops += [flip(1, a, 72 * i + first), flip(1, a, 72 * i + second), flip(1, a, 72 * ((i + 1) % 4) + 64 + k)]
    ops += [flip(1, check_only, 72 * i + 64 + 2 * i) for i in range(4)]

    ops += [read(0, a, 0x100 + k) for k, a in enumerate(singles + [clean])]
    ops += [read(1, a, 0x200 + k) for k, a in enumerate(doubles + [check_only])]
    ops += [drain()]
    ops += [expect(name, c) for c in (0, 1) for name in ("CNT_CORRECTED", "CNT_UNCORRECTABLE", "LEVELS", "LOG_WR_PTR")]

    ops += repair_round(0, 1)
    ops += [read(0, a, 0x300 + k) for k, a in enumerate(singles)]
    ops += [read(1, a, 0x400 + k) for k, a in enumerate(doubles + [check_only])]
    ops += [drain()]
    ops += [expect(name, c) for c in (0, 1) for name in ("CNT_REPAIRED", "CNT_FAILED", "LEVELS")]
    return ops


# Scenario: columns
def columns():
    # Build each check-bit syndrome by hand, so that a decoder built on other columns returns other data
    addresses = [0x2A000 + k for k in range(16)]
    ops = [repair(0, False)]
    ops += [write(0, a, pattern("columns", k)) for k, a in enumerate(addresses)]
    ops += [drain()]
    for k, a in enumerate(addresses):
        for i in range(4):
            column = model.DATA_COLUMNS[4 * k + i]
            ops += [flip(0, a, 72 * i + 64 + bit) for bit in range(8) if (column >> bit) & 1]
    ops += [read(0, a, 0x500 + k) for k, a in enumerate(addresses)]
    ops += [drain(), expect("CNT_CORRECTED", 0), expect("CNT_UNCORRECTABLE", 0), expect("LEVELS", 0)]
    return ops


# Scenario: patch
def patch():
    address = 0x0A3C5
    data = pattern("patch", 0)
    return [
        expect("ID"),
        expect("STATUS"),
        expect("IRQ_ENABLE"),
        expect("CTRL", 0),
        expect("SCRUB_INTERVAL", 0),
        repair(0, False),
        write(0, address, data),
        drain(),
        flip(0, address, 72 + 17),
        read(0, address, 0x011),
        read(0, address, 0x012),
        drain(),
        expect("LEVELS", 0),
        expect("CNT_CORRECTED", 0),
        expect("CNT_REPEAT", 0),
        expect("LOG_WR_PTR", 0),
        *expect_log(0, 1),
        expect("LOG_WR_PTR", 0),
        expect("LOG_RD_PTR", 0),
        *repair_round(0),
        read(0, address, 0x013),
        drain(),
        expect("LEVELS", 0),
        expect("CNT_CORRECTED", 0),
        expect("CNT_REPEAT", 0),
        expect("CNT_REPAIRED", 0),
        expect("CNT_FAILED", 0),
        expect("LOG_WR_PTR", 0),
        apb_write("CNT_CORRECTED", 0x1234, 0),
        expect("CNT_CORRECTED", 0),
        expect("CNT_REPEAT", 0),
    ]


# Scenario: stuck
def stuck():
    address = 0x5A5A5
    data = pattern("stuck", 0)
    stuck_bit = 72 + 21
    return [
        repair(0, False),
        write(0, address, data),
        drain(),
        stick(0, address, stuck_bit, 1 - stored_bit(data, stuck_bit)),
        read(0, address, 0x031),
        drain(),
        *repair_round(0),
        expect("CNT_REPAIRED", 0),
        expect("CNT_FAILED", 0),
        expect("IRQ_STATUS"),
        read(0, address, 0x032),
        drain(),
        expect("LEVELS", 0),

        # Upset in another codeword of the failed word
        flip(0, address, 72 * 3 + 40),
        read(0, address, 0x033),
        drain(),
        expect("LEVELS", 0),
        *repair_round(0),
        read(0, address, 0x034),
        drain(),
        expect("CNT_REPAIRED", 0),

        # Upset in the codeword with the stuck bit
        flip(0, address, 72 + 50),
        read(0, address, 0x035),
        drain(),
        expect("LEVELS", 0),
        *repair_round(0),
        read(0, address, 0x036),
        drain(),
        expect("CNT_CORRECTED", 0),
        expect("CNT_REPEAT", 0),
        expect("CNT_REPAIRED", 0),
        expect("CNT_FAILED", 0),
        expect("LEVELS", 0),
        expect("LOG_WR_PTR", 0),
        *expect_log(0, 4),
        apb_write("IRQ_STATUS", 0x10),
        expect("IRQ_STATUS"),
    ]


# Scenario: stale
def stale():
    first = 0x00777
    second = 0x00778
    return [
        repair(0, False),
        write(0, first, pattern("stale", 0)),
        write(0, second, pattern("stale", 1)),
        drain(),
        flip(0, first, 0),
        flip(0, second, 0),
        read(0, first, 0x041),
        read(0, second, 0x042),
        drain(),

        # Rewrite both words while their patches wait for repair
        write(0, first, pattern("stale", 2)),
        write(0, second, pattern("stale", 3)),
        drain(),

        # Replace the stale patch of the first word
        flip(0, first, 1),
        read(0, first, 0x043),
        read(0, second, 0x044),
        drain(),
        flip(0, first, 2),
        flip(0, second, 1),
        flip(0, second, 2),
        read(0, first, 0x045),
        read(0, second, 0x046),
        drain(),
        expect("LEVELS", 0),
        expect("CNT_CORRECTED", 0),
        expect("CNT_UNCORRECTABLE", 0),
        expect("CNT_REPEAT", 0),
        expect("LOG_WR_PTR", 0),
        *expect_log(0, 4),
        *repair_round(0),
        read(0, first, 0x047),
        read(0, second, 0x048),
        drain(),
        expect("CNT_REPAIRED", 0),
        expect("CNT_FAILED", 0),
        expect("LEVELS", 0),
    ]


# Scenario: partial
def partial():
    address = 0x0BEEF
    return [
        repair(0, False),
        write(0, address, pattern("partial", 0)),
        drain(),
        flip(0, address, 40),
        flip(0, address, 72 * 2 + 5),
        flip(0, address, 72 * 2 + 66),
        read(0, address, 0x051),
        read(0, address, 0x052),
        drain(),
        expect("LEVELS", 0),
        expect("IRQ_STATUS"),
        expect("LOG_WR_PTR", 0),
        *expect_log(0, 1),
        *repair_round(0),
        read(0, address, 0x053),
        drain(),
        expect("CNT_CORRECTED", 0),
        expect("CNT_UNCORRECTABLE", 0),
        expect("CNT_REPEAT", 0),
        expect("CNT_REPAIRED", 0),
        expect("LEVELS", 0),
        expect("LOG_WR_PTR", 0),

        # Rewrite ends the condition
        write(0, address, pattern("partial", 1)),
        read(0, address, 0x054),
        drain(),
        expect("CNT_UNCORRECTABLE", 0),
        expect("LOG_WR_PTR", 0),
    ]


# Scenario: refused
def refused():
    addresses = [0x40000 + k for k in range(65)]
    last = addresses[-1]
    ops = [repair(0, False)]
    ops += [write(0, a, pattern("refused", k)) for k, a in enumerate(addresses)]
    ops += [drain()]
    ops += [flip(0, a, (37 * k) % 288) for k, a in enumerate(addresses)]
    ops += [read(0, a, 0x600 + k) for k, a in enumerate(addresses[:-1])]
    ops += [drain(), expect("LEVELS", 0)]

    # Push of the 65th word is refused
    ops += [read(0, last, 0x700), drain()]
    ops += [expect(name, 0) for name in ("LEVELS", "CNT_QUEUE_DROP", "CNT_CORRECTED", "LOG_WR_PTR")]
    ops += [apb_write("LOG_RD_PTR", 64, 0), *expect_log(0, 1), expect("LOG_RD_PTR", 0)]
    ops += repair_round(0)
    ops += [expect(name, 0) for name in ("LEVELS", "CNT_REPAIRED", "CNT_REPEAT")]

    # Next read pushes it again
    ops += [read(0, last, 0x701), drain()]
    ops += [expect(name, 0) for name in ("LEVELS", "CNT_QUEUE_DROP", "CNT_REPEAT")]
    ops += [expect("LOG_WR_PTR", 0, 0xFF)]
    ops += repair_round(0)
    ops += [read(0, last, 0x702), drain()]
    ops += [expect(name, 0) for name in ("LEVELS", "CNT_REPAIRED", "CNT_FAILED")]
    return ops


# Scenario: log
def log():
    first = 0x1C0DE
    second = 0x1C0DF
    return [
        repair(1, False),
        write(1, first, pattern("log", 0)),
        write(1, second, pattern("log", 1)),
        drain(),
        flip(1, first, 3),
        flip(1, second, 72 + 10),
        flip(1, second, 72 + 11),
        read(1, first, 0x081),
        read(1, second, 0x082),
        read(1, second, 0x083),
        drain(),

        # New upset in another codeword of the queued word
        flip(1, first, 72 * 2 + 30),
        read(1, first, 0x084),
        read(1, second, 0x085),
        drain(),
        expect("LEVELS", 1),
        expect("CNT_CORRECTED", 1),
        expect("CNT_UNCORRECTABLE", 1),
        expect("CNT_REPEAT", 1),
        expect("IRQ_STATUS"),
        expect("LOG_WR_PTR", 1),
        *expect_log(1, 3),
        *repair_round(1),
        read(1, first, 0x086),
        read(1, second, 0x087),
        drain(),

        # Condition ended by the clean read
        flip(1, first, 33),
        read(1, first, 0x088),
        drain(),
        expect("CNT_REPEAT", 1),
        expect("CNT_REPAIRED", 1),
        expect("LOG_WR_PTR", 1),
        *expect_log(1, 1),
        expect("CNT_CORRECTED", 0),
        expect("LOG_WR_PTR", 0),
    ]


# Scenario: setfull
def setfull():
    addresses = [0x00015 + 0x80 * k for k in range(6)]
    fifth, sixth = addresses[4], addresses[5]
    ops = [repair(0, False)]
    ops += [write(0, a, pattern("setfull", k)) for k, a in enumerate(addresses)]
    ops += [drain()]
    ops += [flip(0, a, 72 * (k % 4) + 9 * k) for k, a in enumerate(addresses)]
    ops += [read(0, a, 0x090 + k) for k, a in enumerate(addresses[:4])]

    # Fifth word finds the set full
    ops += [read(0, fifth, 0x0A0), read(0, fifth, 0x0A1), read(0, fifth, 0x0A2)]
    ops += [read(0, sixth, 0x0A3), read(0, fifth, 0x0A4)]
    ops += [drain()]
    ops += [expect(name, 0) for name in ("LEVELS", "CNT_SET_DROP", "CNT_CORRECTED", "CNT_REPEAT", "LOG_WR_PTR")]
    ops += expect_log(0, 7)

    # Repairs free the set
    ops += repair_round(0)
    ops += [read(0, fifth, 0x0A5), drain(), expect("LEVELS", 0)]
    ops += repair_round(0)
    ops += [read(0, fifth, 0x0A6), read(0, sixth, 0x0A7), drain()]
    ops += [expect(name, 0) for name in ("LEVELS", "CNT_SET_DROP", "CNT_REPAIRED", "LOG_WR_PTR")]
    ops += expect_log(0, 2)
    return ops


SCENARIOS = {
    "codec": codec,
    "columns": columns,
    "patch": patch,
    "stuck": stuck,
    "stale": stale,
    "partial": partial,
    "refused": refused,
    "log": log,
    "setfull": setfull,
}


# Line encoders
def op_line(opcode, channel=0, address=0, tag=0, value=0, data=0):
    word = (opcode << 312) | (channel << 304) | (address << 284) | (tag << 272) | (value << 256) | data
    return f"{word:080X}"


def response_line(response):
    word = (response.channel << 271) | (int(response.poisoned) << 270) | (int(response.corrected) << 269)
    word |= (response.tag << 256) | response.data
    return f"{word:068X}"


@dataclass
class Check:
    name: str
    channel: object
    value: int
    mask: int


@dataclass
class VectorRun:
    name: str
    block: model.Block = field(default_factory=model.Block)
    ops: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    checks: list = field(default_factory=list)

    def check_values(self, name, channel=None):
        return [check.value for check in self.checks if check.name == name and check.channel == channel]

    def log_entries(self, channel):
        low = self.check_values("LOG_DATA_LO", channel)
        high = self.check_values("LOG_DATA_HI", channel)
        return [model.unpack_log_entry(lo | (hi << 32)) for lo, hi in zip(low, high)]


def flatten(ops):
    for op in ops:
        if isinstance(op, list):
            yield from flatten(op)
        else:
            yield op


def run_scenario(name):
    """Run one scenario on a fresh model and return its lines, responses and register checks."""
    run = VectorRun(name)
    block = run.block
    busy = [False, False]

    for op in flatten(SCENARIOS[name]()):
        kind = op[0]

        # Keep the order of events fixed between the model and the design
        if kind in ("flip", "stuck") and busy[op[1]]:
            raise ValueError(f"{name}: {kind} while channel {op[1]} has live requests in flight")
        if kind in ("apb_write", "apb_expect") and any(busy):
            raise ValueError(f"{name}: APB access while live requests are in flight")
        if kind in ("write", "read"):
            channel = block.channels[op[1]]
            if channel.repair_enabled and channel.queue:
                raise ValueError(f"{name}: live request on channel {op[1]} while a repair can run")

        if kind == "write":
            _, ch, address, data = op
            block.channels[ch].lookup_write(address, data)
            run.ops.append(op_line(OPCODES[kind], ch, address, data=data))
            busy[ch] = True
        elif kind == "read":
            _, ch, address, tag = op
            response = block.channels[ch].lookup_read(address, tag)
            run.responses.append(response)
            run.expected.append(response_line(response))
            run.ops.append(op_line(OPCODES[kind], ch, address, tag=tag))
            busy[ch] = True
        elif kind == "flip":
            _, ch, address, bit = op
            block.channels[ch].device.flip(address, bit)
            run.ops.append(op_line(OPCODES[kind], ch, address, tag=bit))
        elif kind == "stuck":
            _, ch, address, bit, value = op
            if value & 2:
                block.channels[ch].device.release(address, bit)
            else:
                block.channels[ch].device.stick(address, bit, value)
            run.ops.append(op_line(OPCODES[kind], ch, address, tag=bit, value=value))
        elif kind == "wait":
            run.ops.append(op_line(OPCODES[kind], value=op[1]))
        elif kind == "drain":
            for ch, channel in enumerate(block.channels):
                words = len(channel.queue) if channel.repair_enabled else 0
                logged, allocated = channel.drain()
                if words > 1 and (len({entry["address"] for entry in logged}) > 1 or allocated):
                    raise ValueError(f"{name}: repairs of channel {ch} depend on their order")
                run.ops.append(op_line(OPCODES[kind], ch))
            busy = [False, False]
        elif kind == "apb_write":
            _, address, value = op
            block.apb_write(address, value)
            run.ops.append(op_line(OPCODES[kind], address=address, data=value & 0xFFFFFFFF))
        elif kind == "apb_expect":
            _, address, mask, register, ch = op
            value = block.apb_read(address) & mask
            run.checks.append(Check(register, ch, value, mask))
            run.ops.append(op_line(OPCODES[kind], address=address, data=(mask << 32) | value))
        else:
            raise ValueError(f"{name}: unknown operation {kind}")

    run.ops.append(op_line(OPCODES["end"]))
    run.expected.append("F" * 68)
    if len(run.ops) > MAX_OPS:
        raise ValueError(f"{name}: {len(run.ops)} operations exceed the testbench array")
    return run


def main():
    VECTOR_DIR.mkdir(parents=True, exist_ok=True)
    for name in SCENARIOS:
        run = run_scenario(name)
        (VECTOR_DIR / f"{name}.ops.hex").write_text("\n".join(run.ops) + "\n")
        (VECTOR_DIR / f"{name}.exp.hex").write_text("\n".join(run.expected) + "\n")
        print(f"{name}: {len(run.ops) - 1} operations, {len(run.responses)} responses, {len(run.checks)} register checks")
    print(f"wrote {2 * len(SCENARIOS)} files to {VECTOR_DIR}")


if __name__ == "__main__":
    main()
