"""Self-test of the fec_rx reference model (pytest or plain python3)."""

import pathlib
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import fec_model as model  # noqa: E402
from fec_model import H_REAL, H_VIRTUAL, ModelError, decode, position_syndrome  # noqa: E402


def stream(rows, errors=None, stream_start=True, seed=1):
    """Clock lines for a reset, an optional stream start and encoded rows with planted errors."""
    errors = errors or {}
    rng = random.Random(seed)
    transmitter = model.Transmitter()
    lines = [("X", None)] * 4
    if stream_start:
        lines.append(("C", 0x803))
    sent = []
    for index in range(rows):
        row = transmitter.encode(rng.getrandbits(model.PAYLOAD_BITS))
        sent.append(row)
        mask = 0
        for bit in errors.get(index, []):
            mask ^= 1 << bit
        lines.append(("R", row ^ mask))
    return lines, sent


def test_tables_match_package():
    assert H_REAL[0] == 0x1464C
    assert H_REAL[127] == 0x10000
    assert H_VIRTUAL[0] == 0x166CC
    assert H_VIRTUAL[127] == 0x1AD8E


def test_trace_is_bit_five():
    for value in range(256):
        trace = 0
        power = value
        for _ in range(8):
            trace ^= power
            power = model.gf_multiply(power, power)
        assert trace in (0, 1)
        assert trace == model.gf_trace(value)


def test_encoder_zero_syndromes():
    rng = random.Random(7)
    transmitter = model.Transmitter()
    rows = [transmitter.encode(rng.getrandbits(model.PAYLOAD_BITS)) for _ in range(200)]
    for index, row in enumerate(rows):
        virtual = 0
        for group, delay in enumerate(model.DELAYS):
            if index >= delay:
                virtual |= rows[index - delay] & model.GROUP_MASKS[group]
        assert model.real_syndrome(row) ^ model.virtual_syndrome(virtual) == 0


def test_decode_table():
    assert decode(0) == []
    assert decode(1 << 16) == [255]
    assert decode(0x0100) is None
    for position in range(255):
        assert decode(position_syndrome(position)) == [position]
        assert decode(position_syndrome(position) ^ (1 << 16)) == [position, 255]
    for first in range(255):
        for second in range(first + 1, 255):
            syndrome = position_syndrome(first) ^ position_syndrome(second)
            assert decode(syndrome) == [first, second]
    # three errors: odd parity with D != 0 is a failure
    three = position_syndrome(10) ^ position_syndrome(40) ^ position_syndrome(200)
    assert three >> 16 == 1
    assert decode(three) is None


def test_position_map():
    assert model.position_target(16) == (0, False)
    assert model.position_target(126) == (110, False)
    assert model.position_target(0) == (111, False)
    assert model.position_target(15) == (126, False)
    assert model.position_target(255) == (127, False)
    assert model.position_target(127) == (0, True)
    assert model.position_target(254) == (127, True)


def test_schedule_rule():
    assert model.DEFAULT_SCHEDULE == (0, 6, 12, 18, 24)
    assert model.schedule_legal(list(model.DEFAULT_SCHEDULE), model.ALL_ENABLED)
    assert model.schedule_legal([0, 6, 12, 18, 30], model.ALL_ENABLED)
    assert model.schedule_legal([0, 8, 14, 22, 28], model.ALL_ENABLED)
    assert not model.schedule_legal([0, 4, 8, 12, 16], model.ALL_ENABLED)
    assert not model.schedule_legal([3, 8, 13, 18, 23], model.ALL_ENABLED)
    assert not model.schedule_legal([0, 6, 12, 18, 32], model.ALL_ENABLED)
    assert not model.schedule_legal([2, 8, 14, 20, 26], model.ALL_ENABLED)
    assert not model.schedule_legal([0, 12, 6, 18, 24], model.ALL_ENABLED)
    assert model.schedule_legal([0, 3, 10, 13, 20], 0x15)
    assert not model.schedule_legal([0, 3, 10, 13, 20], 0x07)


def test_single_error_per_group():
    errors = {}
    bits = {}
    for group in range(model.GROUPS):
        row = 40 + 40 * group
        bits[row] = 16 * group + 5
        errors[row] = [bits[row]]
    lines, sent = stream(420, errors)
    result = model.simulate(lines, latency_limit=48)
    departed = {row.number: row for row in result.rows}
    for row, bit in bits.items():
        assert departed[row].log == [bit]
    for row in result.rows:
        assert row.payload == sent[row.number] & model.PAYLOAD_MASK
    assert result.receiver.counters["corrected"] == 8


def test_replies():
    receiver = model.Receiver()
    reply = receiver.control(0x0803)
    assert reply == 0x0803 | (model.DECODERS << 32)
    assert receiver.stream_start
    receiver.advance(0)
    assert receiver.control(0x0813) >> 16 & 1
    assert receiver.control(0x0221) >> 16 & 1
    assert receiver.control(0x0907) == 0x0907 | (1 << 16)
    assert receiver.control(0x0700) >> 32 == 1
    assert receiver.control(0x0702) >> 32 == 1
    assert receiver.control(0x0700) >> 32 == 0


def test_consistency_catches_corrupt_syndrome():
    lines, _ = stream(60, {20: [7, 99]})
    receiver = model.Receiver()
    for kind, value in lines:
        if kind == "X":
            receiver.reset()
        elif kind == "C":
            receiver.control(value)
        else:
            receiver.advance(value)
    receiver.check()
    receiver.window[10].syndrome ^= H_REAL[3]
    try:
        receiver.check()
    except ModelError:
        return
    raise AssertionError("a corrupted syndrome passed the consistency check")


def test_consistency_catches_missing_fold_in():
    class NoFoldIn(model.Receiver):
        def fold_in(self, stage):
            return 0

    lines, _ = stream(80, {20: [100]})
    receiver = NoFoldIn()
    try:
        for kind, value in lines:
            if kind == "X":
                receiver.reset()
            elif kind == "C":
                receiver.control(value)
            else:
                receiver.advance(value)
    except ModelError:
        return
    raise AssertionError("a receiver without fold-in passed the consistency check")


def test_duplicate_check():
    lines, _ = stream(50)
    receiver = model.Receiver()
    receiver.check_duplicates = True
    for kind, value in lines[:-1]:
        if kind == "X":
            receiver.reset()
        elif kind == "C":
            receiver.control(value)
        else:
            receiver.advance(value)
    receiver.window[3].log.extend([9, 9])
    assert receiver.duplicate_logs()
    try:
        receiver.advance(lines[-1][1])
    except ModelError:
        return
    raise AssertionError("a duplicate log entry passed the check")


def test_duplicate_check_catches_missing_stale_rule():
    class NoStaleRule(model.Receiver):
        def stale(self, entry, position, pending_positions):
            return False

    lines, _ = stream(80, {40: [3]})
    receiver = NoStaleRule()
    receiver.check_duplicates = True
    try:
        for kind, value in lines:
            if kind == "X":
                receiver.reset()
            elif kind == "C":
                receiver.control(value)
            else:
                receiver.advance(value)
    except ModelError as error:
        assert "twice" in str(error)
        return
    raise AssertionError("a receiver without the stale rule logged no bit twice")


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"{test.__name__} passed")
