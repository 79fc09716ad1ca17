"""Transaction-level reference model of Masham-RBP, without cycle timing."""

from collections import deque
from dataclasses import dataclass, field

PORTS = 4
QUEUES = 256
BUFFER_DEPTH = 64
FLIT_BYTES = 16
LINE_BYTES = 64
POINTER_BITS = 19
POINTER_MASK = (1 << POINTER_BITS) - 1
LINE_POINTER_MASK = (1 << (POINTER_BITS - 6)) - 1
MAX_SIZE = 12

TOP_ID = 0x5242_5030
PORT_ID = 0x5242_5031

STATUS_NOT_TAKEN = 0
STATUS_DONE = 1
STATUS_BUSY = 2
STATUS_REFUSED = 3

CMD_WRITE_CONTEXT = 1
CMD_SET_ENABLE = 2
CMD_CLEAR_ENABLE = 4
CMD_RESET_POINTERS = 8

TOP_COUNTERS = ("grants", "drops_disabled", "drops_length", "tail_updates", "aborts", "snoops", "snoop_hits", "releases")
PORT_COUNTERS = ("flits", "framed", "dropped", "aborted")


def header_flit(queue, length, reserved=0):
    return (reserved << 24) | ((length & 0xFFFF) << 8) | (queue & 0xFF)


def payload_flits(payload):
    """The flits of a payload, with the bytes past its end zero."""
    flits = []
    for start in range(0, len(payload), FLIT_BYTES):
        flits.append(int.from_bytes(bytes(payload[start:start + FLIT_BYTES]).ljust(FLIT_BYTES, b"\0"), "little"))
    return flits


@dataclass
class Queue:
    enabled: bool = False
    size: int = 0
    base: int = 0
    tail: int = 0
    head: int = 0
    staged_line: int = 0
    staged: bytearray = field(default_factory=bytearray)
    holder: int = None

    def capacity(self):
        return LINE_BYTES << self.size

    def used(self):
        return (self.tail - self.head) & POINTER_MASK

    def address(self, line_pointer):
        return self.base + (line_pointer & ((1 << self.size) - 1))


@dataclass
class Message:
    port: int
    queue: int
    length: int
    flits: list = field(default_factory=list)
    state: str = "framed"
    start: int = 0
    popped: int = 0
    aborted: bool = False
    base: int = 0
    size: int = 0

    def payload_count(self):
        return (self.length + FLIT_BYTES - 1) // FLIT_BYTES


@dataclass
class Port:
    number: int
    entries: int = 0
    received: deque = field(default_factory=deque)
    expected_payload: int = 0
    framed: deque = field(default_factory=deque)
    counters: dict = field(default_factory=lambda: dict.fromkeys(PORT_COUNTERS, 0))


class Engine:
    def __init__(self):
        self.events = []
        self.line_writes = []
        self.tail_updates = []
        self.ring_select = 0
        self.staged_base_low = 0
        self.staged_base_high = 0
        self.context_read = None
        self.counters = dict.fromkeys(TOP_COUNTERS, 0)
        self.round_robin = PORTS - 1
        self.grant_order = {queue: deque() for queue in range(QUEUES)}
        self.queues = [Queue() for _ in range(QUEUES)]
        self.ports = [Port(number) for number in range(PORTS)]
        self.memory = {}

    # link side

    def flit(self, port, value):
        """A flit taken from link port. The link may only send with a credit."""
        state = self.ports[port]
        if state.entries >= BUFFER_DEPTH:
            raise ValueError(f"port {port} sent a flit with no credit")
        state.entries += 1
        state.counters["flits"] += 1
        if state.expected_payload == 0:
            queue = value & 0xFF
            length = (value >> 8) & 0xFFFF
            message = Message(port, queue, length)
            state.framed.append(message)
            state.counters["framed"] += 1
            state.expected_payload = message.payload_count()
            self._free(state, 1)
        else:
            state.framed[-1].flits.append(value)
            state.expected_payload -= 1
        self._run()

    def send(self, port, queue, payload, reserved=0):
        """A whole message from port, as the link would send it."""
        self.flit(port, header_flit(queue, len(payload), reserved))
        for value in payload_flits(payload):
            self.flit(port, value)

    def credits(self, port):
        return [event[2] for event in self.events if event[0] == "credit" and event[1] == port]

    def _free(self, state, count):
        state.entries -= count
        self.events.append(("credit", state.number, count))

    # mesh side

    def release(self, queue, head_line):
        self.queues[queue].head = (head_line & LINE_POINTER_MASK) << 6
        self.counters["releases"] += 1
        self._run()

    def snoop(self, queue, line):
        """(hit, fill, data) for the staged line of a queue."""
        state = self.queues[queue]
        self.counters["snoops"] += 1
        fill = len(state.staged)
        if fill and state.staged_line == line & LINE_POINTER_MASK:
            self.counters["snoop_hits"] += 1
            return True, fill, bytes(state.staged) + bytes(LINE_BYTES - fill)
        return False, 0, bytes(LINE_BYTES)

    def lines(self):
        return self.line_writes

    def tails(self):
        return self.tail_updates

    # resets

    def rx_reset(self, port):
        """The port's granted messages finish with zero data and abort, and the rest of its buffer is lost."""
        state = self.ports[port]
        kept = deque()
        for message in state.framed:
            if message.state == "granted":
                message.aborted = True
                message.flits = message.flits[:message.popped] + [0] * (message.payload_count() - message.popped)
                kept.append(message)
            elif message.state == "framed" and self.queues[message.queue].holder == port:
                self.queues[message.queue].holder = None
        state.framed = kept
        state.expected_payload = 0
        state.entries = 0
        self._run()
        self.events.append(("ready", port))

    def core_reset(self):
        """Every queue is cleared and every message in flight is lost, with no tail update."""
        kept = (self.events, self.line_writes, self.tail_updates, self.memory)
        self.__init__()
        self.events, self.line_writes, self.tail_updates, self.memory = kept
        for port in range(PORTS):
            self.events.append(("ready", port))

    # register ring

    def ring(self, node, write, addr, data=0):
        """(status, data) of one ring packet."""
        if node == 0:
            return self._top_register(write, addr, data)
        if 1 <= node <= PORTS:
            return self._port_register(self.ports[node - 1], write, addr)
        return STATUS_NOT_TAKEN, data

    def _top_register(self, write, addr, data):
        readable = {0x000: lambda: TOP_ID, 0x004: lambda: self.ring_select, 0x008: lambda: self.staged_base_low,
                    0x00C: lambda: self.staged_base_high, 0x030: lambda: 1}
        for index, name in enumerate(TOP_COUNTERS):
            readable[0x040 + 4 * index] = lambda name=name: self.counters[name] & 0xFFFF_FFFF
        if self.context_read is not None:
            for offset, value in zip((0x018, 0x01C, 0x020, 0x024), self.context_read):
                readable[offset] = lambda value=value: value
        if not write:
            if addr in readable:
                return STATUS_DONE, readable[addr]()
            if addr in (0x018, 0x01C, 0x020, 0x024):
                return STATUS_DONE, 0
            return STATUS_REFUSED, 0
        if addr == 0x004:
            self.ring_select = data & 0xFF
        elif addr == 0x008:
            self.staged_base_low = data & 0xFFFF_FFFF
        elif addr == 0x00C:
            self.staged_base_high = data & 0x0F03
        elif addr == 0x010:
            self._command(self.ring_select, data)
        elif addr == 0x014:
            queue = self.queues[self.ring_select]
            high = (queue.base >> 32) | (queue.size << 8) | (int(queue.enabled) << 16) | (1 << 31)
            self.context_read = (queue.base & 0xFFFF_FFFF, high, queue.tail, queue.head)
        else:
            return STATUS_REFUSED, data
        return STATUS_DONE, data

    def _port_register(self, state, write, addr):
        if write:
            return STATUS_REFUSED, 0
        if addr == 0x000:
            return STATUS_DONE, PORT_ID
        if addr == 0x004:
            return STATUS_DONE, 1 | (state.entries << 8) | (state.number << 16)
        for index, name in enumerate(PORT_COUNTERS):
            if addr == 0x010 + 4 * index:
                return STATUS_DONE, state.counters[name] & 0xFFFF_FFFF
        return STATUS_REFUSED, 0

    def _command(self, number, command):
        queue = self.queues[number]
        if command & CMD_WRITE_CONTEXT:
            size = (self.staged_base_high >> 8) & 0xF
            if not 1 <= size <= MAX_SIZE:
                raise ValueError(f"queue {number}: size {size} is outside 1 to {MAX_SIZE}")
            queue.base = ((self.staged_base_high & 0x3) << 32) | self.staged_base_low
            queue.size = size
        if command & CMD_SET_ENABLE:
            queue.enabled = True
        if command & CMD_CLEAR_ENABLE:
            queue.enabled = False
        if command & CMD_RESET_POINTERS:
            queue.tail = 0
            queue.head = 0
            queue.staged_line = 0
            queue.staged = bytearray()
        self._run()

    # allocation, pops and placement

    def configure(self, queue, base, size, enable=True):
        """The ring writes that set a queue up."""
        self.ring(0, True, 0x004, queue)
        self.ring(0, True, 0x008, base & 0xFFFF_FFFF)
        self.ring(0, True, 0x00C, (size << 8) | (base >> 32))
        self.ring(0, True, 0x010, CMD_WRITE_CONTEXT | (CMD_SET_ENABLE if enable else 0))

    def _run(self):
        while self._allocate() or self._pop():
            pass

    def _requests(self):
        """The header each port asks a slot for, if any."""
        found = {}
        for state in self.ports:
            granted = [message for message in state.framed if message.state == "granted"]
            waiting = [message for message in state.framed if message.state == "framed"]
            if waiting and len(granted) < 2:
                found[state.number] = waiting[0]
        return found

    def _allocate(self):
        requests = self._requests()
        for step in range(1, PORTS + 1):
            port = (self.round_robin + step) % PORTS
            message = requests.get(port)
            if message is None:
                continue
            queue = self.queues[message.queue]
            if queue.holder is not None and queue.holder != port:
                continue
            self.round_robin = port
            if not queue.enabled or message.length > queue.capacity() - LINE_BYTES:
                self._drop(message, "drops_disabled" if not queue.enabled else "drops_length")
                return True
            if message.length <= queue.capacity() - queue.used():
                queue.holder = None
                message.state = "granted"
                message.start = queue.tail
                message.base = queue.base
                message.size = queue.size
                queue.tail = (queue.tail + message.length) & POINTER_MASK
                self.grant_order[message.queue].append(message)
                self.counters["grants"] += 1
                return True
            queue.holder = port
        return False

    def _drop(self, message, counter):
        state = self.ports[message.port]
        queue = self.queues[message.queue]
        if queue.holder == message.port:
            queue.holder = None
        message.state = "dropped"
        self.counters[counter] += 1
        state.counters["dropped"] += 1
        self._discard(state)

    def _discard(self, state):
        """A dropped message's payload is read out and thrown away as it arrives."""
        while state.framed and state.framed[0].state == "dropped":
            message = state.framed[0]
            if message.popped < len(message.flits):
                self._free(state, len(message.flits) - message.popped)
                message.popped = len(message.flits)
            if message.popped < message.payload_count():
                return
            state.framed.popleft()

    def _pop(self):
        progress = False
        for state in self.ports:
            self._discard(state)
            if not state.framed or state.framed[0].state != "granted":
                continue
            message = state.framed[0]
            if self.grant_order[message.queue][0] is not message:
                continue
            while message.popped < len(message.flits):
                self._place(message)
                progress = True
            if message.popped == message.payload_count():
                state.framed.popleft()
                self.grant_order[message.queue].popleft()
                self._finish(message)
                progress = True
        return progress

    def _place(self, message):
        """One pop: its bytes join the staged line, and a completed line leaves."""
        queue = self.queues[message.queue]
        index = message.popped
        data = message.flits[index].to_bytes(FLIT_BYTES, "little")
        for offset in range(min(FLIT_BYTES, message.length - FLIT_BYTES * index)):
            pointer = (message.start + FLIT_BYTES * index + offset) & POINTER_MASK
            line = pointer >> 6
            if not queue.staged:
                queue.staged_line = line
            queue.staged.append(data[offset])
            if len(queue.staged) == LINE_BYTES:
                self._write_line(message, line, bytes(queue.staged))
                queue.staged = bytearray()
                queue.staged_line = (line + 1) & LINE_POINTER_MASK
        message.popped += 1
        if not message.aborted:
            self._free(self.ports[message.port], 1)

    def _write_line(self, message, line, data):
        address = message.base + (line & ((1 << message.size) - 1))
        self.memory[address] = data
        self.events.append(("line", address, data))
        self.line_writes.append((address, data))

    def _finish(self, message):
        queue_pointer = (message.start + message.length) & POINTER_MASK
        self.events.append(("tail", message.queue, queue_pointer, message.aborted))
        self.tail_updates.append((message.queue, queue_pointer, message.aborted))
        self.counters["tail_updates"] += 1
        if message.aborted:
            self.counters["aborts"] += 1
            self.ports[message.port].counters["aborted"] += 1
