"""Directed cases and random traffic against the reference model."""

import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.reference import rbp_model  # noqa: E402
from model.reference.rbp_model import Engine, header_flit, payload_flits  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def payload(step, length):
    return bytes((step * 41 + k * 7 + 1) % 256 for k in range(length))


def host_image(steps, placed):
    """Host bytes of the placed messages, worked out apart from the model: as staged, and as lines once complete."""
    context = {}
    lengths = {}
    for index, step in enumerate(steps):
        if "configure" in step:
            queue, base, size, _ = step["configure"]
            context[queue] = (base, size)
        for kind in ("send", "partial"):
            if kind in step:
                lengths[index] = (step[kind][1], step[kind][2], dict(context))
    staged = {}
    written = {}
    lines = {}
    for entry in placed:
        index, start = entry[0], entry[1]
        zero_from = entry[2] if len(entry) > 2 else None
        queue, length, seen = lengths[index]
        base, size = seen[queue]
        data = payload(index, length)
        for k in range(length):
            pointer = (start + k) & rbp_model.POINTER_MASK
            address = base + ((pointer >> 6) % (1 << size))
            value = 0 if zero_from is not None and k // 16 >= zero_from else data[k]
            staged[(address, pointer % 64)] = value
            line = lines.setdefault((base, pointer >> 6), {})
            line[pointer % 64] = (address, value)
            if len(line) == 64:
                written.update({(address, offset): value for offset, (address, value) in line.items()})
    return staged, written


def run_case(case):
    engine = Engine()
    steps = case["steps"]
    for index, step in enumerate(steps):
        if "configure" in step:
            queue, base, size, enable = step["configure"]
            engine.configure(queue, base, size, enable)
        elif "send" in step:
            port, queue, length = step["send"]
            engine.send(port, queue, payload(index, length))
        elif "partial" in step:
            port, queue, length, count = step["partial"]
            engine.flit(port, header_flit(queue, length))
            for value in payload_flits(payload(index, length))[:count]:
                engine.flit(port, value)
        elif "release" in step:
            engine.release(*step["release"])
        elif "rx_reset" in step:
            engine.rx_reset(step["rx_reset"])
        elif "snoop" in step:
            hit, fill, data = engine.snoop(*step["snoop"])
            assert [hit, fill] == step["expect"], f"step {index}: snoop {step['snoop']}"
            step["answer"] = data
        elif "ring" in step:
            node, write, addr, data = step["ring"]
            status, value = engine.ring(node, write, addr, data)
            expected_status, expected_value = step["expect"]
            assert status == expected_status, f"step {index}: ring status"
            if expected_value is not None:
                assert value == expected_value, f"step {index}: ring data {value:#x}"
    return engine


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    engine = run_case(case)
    assert engine.tails() == [tuple(entry) for entry in case["tails"]]
    assert len(engine.lines()) == case["lines"]

    # every byte written, and every staged byte a snoop saw, is where the placement puts it
    staged, written = host_image(case["steps"], case["placed"])
    assert set(engine.memory) == {address for address, _ in written}
    for address, data in engine.memory.items():
        for offset in range(64):
            assert data[offset] == written[(address, offset)], f"line {address:#x} byte {offset}"
    for step in case["steps"]:
        if "answer" in step and step["expect"][0]:
            queue, line = step["snoop"]
            base = engine.queues[queue].base
            size = engine.queues[queue].size
            address = base + (line % (1 << size))
            for offset in range(step["expect"][1]):
                assert step["answer"][offset] == staged[(address, offset)]
    for name, value in case.get("counters", {}).items():
        assert engine.counters[name] == value, name


def test_pointers_wrap():
    """The 19-bit pointer and the line address both wrap, and a full queue waits for its release."""
    engine = Engine()
    engine.configure(9, 0x240, 1)
    pointer = 0
    wrapped = False
    for step in range(10000):
        length = 48 + step % 17
        engine.send(step % 4, 9, payload(step, length))
        queue, finish, abort = engine.tails()[-1]
        assert (queue, finish, abort) == (9, (pointer + length) & rbp_model.POINTER_MASK, False)
        wrapped |= finish < pointer
        pointer = finish
        engine.release(9, pointer >> 6)
    assert wrapped
    assert {address for address, _ in engine.lines()} == {0x240, 0x241}


def test_credits_stop_a_waiting_port():
    """A message that waits for space keeps its flits, so the link runs out of credits."""
    engine = Engine()
    engine.configure(10, 0x280, 2)
    engine.send(0, 10, payload(0, 192))
    engine.send(0, 10, payload(1, 192))
    with pytest.raises(ValueError):
        for value in [header_flit(10, 1024)] * 80:
            engine.flit(0, value)


def test_random_traffic_lands_in_order():
    """Random messages of four ports: tails per queue in grant order, bytes at their addresses, credits within 64."""
    generator = random.Random(7)
    engine = Engine()
    queues = list(range(8))
    for queue in queues:
        engine.configure(queue, 0x1000 * (queue + 1), generator.randint(3, 6))
    sent = {queue: [] for queue in queues}
    outstanding = [0] * 4
    for step in range(600):
        port = generator.randrange(4)
        queue = generator.choice(queues)
        length = generator.randint(0, 200)
        data = payload(step, length)
        flits = 1 + len(payload_flits(data))
        if outstanding[port] + flits > rbp_model.BUFFER_DEPTH:
            continue
        before = len(engine.events)
        engine.send(port, queue, data)
        sent[queue].append(data)
        for event in engine.events[before:]:
            if event[0] == "tail":
                engine.release(event[1], event[2] >> 6)
        outstanding = [engine.ports[number].entries for number in range(4)]
        assert all(0 <= count <= rbp_model.BUFFER_DEPTH for count in outstanding)
    for queue in queues:
        finishes = [finish for number, finish, _ in engine.tails() if number == queue]
        state = engine.queues[queue]
        assert finishes[-1] == state.tail
        stream = b"".join(data for data in sent[queue] if len(data) <= state.capacity() - 64)
        written = b"".join(data for address, data in engine.lines()
                           if state.base <= address < state.base + (1 << state.size))
        assert stream.startswith(written)
        assert len(written) == (state.tail >> 6) * 64


def test_snoop_misses_a_written_line():
    engine = Engine()
    engine.configure(11, 0x2C0, 3)
    engine.send(0, 11, payload(0, 70))
    assert engine.snoop(11, 0)[:2] == (False, 0)
    assert engine.snoop(11, 1)[:2] == (True, 6)
    assert engine.snoop(11, 1)[2][6:] == bytes(58)
