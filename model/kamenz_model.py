#!/usr/bin/env python3
# kamenz-sched reference model

import argparse
import sys

WAYS = 4
PORTS = 4
QUEUE_DEPTH = 64
RANGES = 8

WAYS_BY_CODE = (1, 2, 4, 8, 16, 3, 6, 12)

OP_READ = 0
OP_WRITE = 1
OP_COMMIT = 2
OP_RESERVED = 3

KIND_READ_DATA = 0
KIND_WRITE_DONE = 1
KIND_DECODE_ERROR = 2

NODE0_STATUS = 0x40
PORT_CREDIT_INIT = 0x10
PORT_THROTTLE = 0x11
PORT_STATUS = 0x20

# Rules that the self-test must catch when one of them is broken on purpose
MUTATIONS = ("granularity", "three-way", "raw-filter", "credit-cap", "write-hash", "throttle")
mutation = None


# Ring message fields

def pack_message(data, address, node, op, done=0):
    return (data & 0xFFFFFFFF) | (address & 0xFF) << 32 | (node & 7) << 40 | (op & 3) << 43 | (done & 1) << 45


def unpack_message(word):
    return {
        "data": word & 0xFFFFFFFF,
        "address": word >> 32 & 0xFF,
        "node": word >> 40 & 7,
        "op": word >> 43 & 3,
        "done": word >> 45 & 1,
    }


# Line hash and tags

def line_hash(address):
    value = 0
    for k in range(40):
        if address >> k & 1:
            value ^= 1 << (k % 3)
    return value


def cxl_tag(host_tag, hash_value, way):
    return (host_tag & 0x3FF) | (hash_value & 7) << 10 | (way & 7) << 13


# Interleave decode

def ways_count(code):
    return WAYS_BY_CODE[code & 7]


def granule_shift(code):
    code &= 7
    if mutation == "granularity":
        return 2 + code
    return 2 + min(code, 6)


def target_index(granule, ways):
    if ways % 3 == 0:
        power = ways // 3
        if mutation == "three-way":
            return granule % ways
        return 3 * (granule % power) + granule % 3
    return granule % ways


class Range:
    def __init__(self):
        self.control = 0
        self.base = 0
        self.limit = 0
        self.targets = [0] * 16

    def enabled(self):
        return self.control & 1 == 1

    def ways(self):
        return ways_count(self.control >> 1 & 7)

    def granularity(self):
        return self.control >> 4 & 7

    def copy(self):
        other = Range()
        other.control = self.control
        other.base = self.base
        other.limit = self.limit
        other.targets = list(self.targets)
        return other


def decode(ranges, address, ways_per_port=WAYS):
    """Return (port, way, error) for a 46-bit line address."""
    if address >> 40 != 0:
        return (0, 0, True)
    window = address >> 22 & 0x3FFFF
    for entry in ranges:
        if not entry.enabled():
            continue
        if not entry.base <= window <= entry.limit:
            continue
        granule = address >> granule_shift(entry.granularity())
        target = entry.targets[target_index(granule, entry.ways())]
        port = target >> 3 & 3
        way = target & 7
        if way >= ways_per_port:
            return (0, 0, True)
        return (port, way, False)
    return (0, 0, True)


# Ring nodes

class Node:
    """Working registers, committed flag and the ring side of the commit."""

    def __init__(self, number):
        self.number = number
        self.committed = False
        self.busy = False

    def serve(self, word, scheduler):
        message = unpack_message(word)
        if message["node"] != self.number or message["done"] or message["op"] == OP_RESERVED:
            return word
        op = message["op"]
        address = message["address"]
        if op == OP_READ:
            value = self.read(address, scheduler)
            return pack_message(0 if value is None else value, address, self.number, op, 1)
        if self.busy:
            return word
        if op == OP_WRITE:
            if self.write(address, message["data"]):
                self.committed = False
        else:
            self.busy = True
            scheduler.pending_commits.append(self.number)
        return pack_message(message["data"], address, self.number, op, 1)


class MapNode(Node):
    def __init__(self):
        super().__init__(0)
        self.working = [Range() for _ in range(RANGES)]

    def read(self, address, scheduler):
        if address == NODE0_STATUS:
            status = int(self.busy) | int(self.committed) << 1
            status |= int(scheduler.map_loaded) << 2 | int(scheduler.staging_overflow) << 3
            return status
        index, field = address >> 3, address & 7
        if index >= RANGES or field > 5:
            return 0
        entry = self.working[index]
        if field == 0:
            return entry.control
        if field == 1:
            return entry.base
        if field == 2:
            return entry.limit
        first = 6 * (field - 3)
        count = 4 if field == 5 else 6
        value = 0
        for slot in range(count):
            value |= entry.targets[first + slot] << 5 * slot
        return value

    def write(self, address, data):
        index, field = address >> 3, address & 7
        if address >= 0x40 or field > 5:
            return False
        entry = self.working[index]
        if field == 0:
            entry.control = data & 0x7F
        elif field == 1:
            entry.base = data & 0x3FFFF
        elif field == 2:
            entry.limit = data & 0x3FFFF
        else:
            first = 6 * (field - 3)
            count = 4 if field == 5 else 6
            for slot in range(count):
                entry.targets[first + slot] = data >> 5 * slot & 0x1F
        return True


class PortNode(Node):
    def __init__(self, port):
        super().__init__(1 + port)
        self.port = port
        self.way_limit = [0] * WAYS
        self.credit_init = 0
        self.throttle = 0

    def read(self, address, scheduler):
        partition = scheduler.ports[self.port]
        if address < WAYS:
            return self.way_limit[address]
        if address == PORT_CREDIT_INIT:
            return self.credit_init
        if address == PORT_THROTTLE:
            return self.throttle
        if address == PORT_STATUS:
            status = int(self.busy) | int(self.committed) << 1 | int(partition.credits_loaded) << 2
            status |= int(partition.req_over_return) << 3 | int(partition.rwd_over_return) << 4
            for way in range(WAYS):
                status |= int(partition.stray_completion[way]) << 5 + way
            return status
        return 0

    def write(self, address, data):
        if address < WAYS:
            self.way_limit[address] = data & 0x3F3F
        elif address == PORT_CREDIT_INIT:
            self.credit_init = data & 0xFFFF
        elif address == PORT_THROTTLE:
            self.throttle = data & 1
        else:
            return False
        return True


# Port partition

class Request:
    def __init__(self, address, tag, write, age):
        self.address = address
        self.tag = tag
        self.write = write
        self.age = age
        self.hash = line_hash(address)
        self.port = None
        self.way = None
        self.older_writes = set()


class Partition:
    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.read_queue = [[] for _ in range(WAYS)]
        self.write_queue = [[] for _ in range(WAYS)]
        self.outstanding = [[] for _ in range(WAYS)]
        self.req_credits = 0
        self.rwd_credits = 0
        self.req_loaded = 0
        self.rwd_loaded = 0
        self.credits_loaded = False
        self.maximum = [0] * WAYS
        self.minimum = [0] * WAYS
        self.limit = [0] * WAYS
        self.throttle = False
        self.req_over_return = False
        self.rwd_over_return = False
        self.stray_completion = [False] * WAYS
        self.pending_writes = [set() for _ in range(WAYS)]
        self.beat0 = {}

    def apply(self, node):
        for way in range(WAYS):
            self.maximum[way] = node.way_limit[way] & 0x3F
            self.minimum[way] = node.way_limit[way] >> 8 & 0x3F
            self.limit[way] = self.maximum[way]
        self.throttle = node.throttle == 1
        if not self.credits_loaded:
            self.req_loaded = node.credit_init & 0xFF
            self.rwd_loaded = node.credit_init >> 8 & 0xFF
            self.req_credits = self.req_loaded
            self.rwd_credits = self.rwd_loaded
            self.credits_loaded = True

    def room(self, way):
        return (QUEUE_DEPTH - len(self.read_queue[way]) >= 2
                and QUEUE_DEPTH - len(self.write_queue[way]) >= 2)

    def enqueue(self, request):
        way = request.way
        if request.write:
            self.write_queue[way].append(request)
            self.pending_writes[way].add(request)
        else:
            request.older_writes = {w for w in self.pending_writes[way] if w.hash == request.hash}
            if mutation == "raw-filter":
                request.older_writes = set()
            self.read_queue[way].append(request)

    def effective_limit(self, way):
        return self.limit[way] if self.throttle else self.maximum[way]

    def ready(self, request):
        way = request.way
        if len(self.outstanding[way]) >= self.effective_limit(way):
            return False
        if request.write:
            if self.rwd_credits == 0:
                return False
            if mutation == "write-hash":
                return True
            return not any(o.write and o.hash == request.hash for o in self.outstanding[way])
        if self.req_credits == 0:
            return False
        return not request.older_writes

    def pick(self):
        """Issue the oldest ready head, or return None."""
        heads = []
        for way in range(WAYS):
            for queue in (self.read_queue[way], self.write_queue[way]):
                if queue and self.ready(queue[0]):
                    heads.append(queue[0])
        if not heads:
            return None
        chosen = min(heads, key=lambda request: request.age)
        queue = self.write_queue if chosen.write else self.read_queue
        queue[chosen.way].pop(0)
        if chosen.write:
            self.rwd_credits -= 1
        else:
            self.req_credits -= 1
        self.outstanding[chosen.way].append(chosen)
        return chosen

    def credit(self, req=0, rwd=0):
        if req:
            if self.req_credits >= self.req_loaded and mutation != "credit-cap":
                self.req_over_return = True
            else:
                self.req_credits += 1
        if rwd:
            if self.rwd_credits >= self.rwd_loaded and mutation != "credit-cap":
                self.rwd_over_return = True
            else:
                self.rwd_credits += 1

    def adjust(self, way, devload):
        if not self.throttle:
            return
        floor = min(self.minimum[way], self.maximum[way])
        if mutation == "throttle":
            devload = 3 - devload
        if devload == 0:
            self.limit[way] = min(self.limit[way] + 1, self.maximum[way])
        elif devload == 2:
            self.limit[way] = max(self.limit[way] - 1, floor)
        elif devload == 3:
            self.limit[way] = floor

    def respond(self, tag16, beat=0, cmp=0, poison=0, devload=1, data=0):
        """Take one response and return a completion tuple when it completes a request."""
        way = tag16 >> 13 & 7
        host_tag = tag16 & 0x3FF
        if way >= WAYS:
            return None
        match = [o for o in self.outstanding[way] if o.tag == host_tag]
        if not cmp and beat == 0:
            self.beat0[host_tag] = (data, poison)
            return None
        if not match:
            self.stray_completion[way] = True
            return None
        request = match[0]
        self.outstanding[way].remove(request)
        self.adjust(way, devload)
        if request.write:
            self.pending_writes[way].discard(request)
            for queue in self.read_queue[way]:
                queue.older_writes.discard(request)
            return (host_tag, KIND_WRITE_DONE, 0, 0)
        first_data, first_poison = self.beat0.pop(host_tag, (0, 0))
        return (host_tag, KIND_READ_DATA, first_data | data << 256, int(first_poison or poison))

    def empty(self):
        queued = any(self.read_queue[w] or self.write_queue[w] for w in range(WAYS))
        writing = any(o.write for w in range(WAYS) for o in self.outstanding[w])
        return not queued and not writing


# Whole block

class Scheduler:
    def __init__(self):
        self.map_node = MapNode()
        self.port_nodes = [PortNode(p) for p in range(PORTS)]
        self.ports = [Partition(p) for p in range(PORTS)]
        self.pending_commits = []
        self.core_reset()

    def nodes(self):
        return [self.map_node] + self.port_nodes

    def core_reset(self):
        for partition in self.ports:
            partition.reset()
        self.core_map = [Range() for _ in range(RANGES)]
        self.map_loaded = False
        self.staging_overflow = False
        self.age = 0
        self.completions = []
        for node in self.nodes():
            if node.committed and not node.busy:
                node.busy = True
                self.pending_commits.append(node.number)

    def ring_reset(self):
        # A commit that is cut short either copied already or never will
        for node in self.nodes():
            node.committed = False
            node.busy = False
        self.pending_commits = []

    def ring(self, word):
        for node in self.nodes():
            word = node.serve(word, self)
        return word

    def draining(self):
        return 0 in self.pending_commits

    def ready(self):
        loaded = self.map_loaded and all(p.credits_loaded for p in self.ports)
        return loaded and not self.draining()

    def accept(self, requests):
        """Take up to two (address, tag, write) requests, lane 0 first."""
        if not self.ready():
            return False
        taken = []
        for lane, (address, tag, write) in enumerate(requests):
            request = Request(address, tag, write, 2 * self.age + lane)
            port, way, error = decode(self.core_map, address)
            if error:
                self.completions.append((tag, KIND_DECODE_ERROR, 0, 0))
                continue
            request.port, request.way = port, way
            taken.append(request)
        for request in taken:
            self.ports[request.port].enqueue(request)
        self.age += 1
        return True

    def finish_commits(self):
        """Copy every waiting commit whose core side allows it."""
        waiting = []
        for number in self.pending_commits:
            if number == 0:
                if not all(p.empty() for p in self.ports):
                    waiting.append(number)
                    continue
                self.core_map = [entry.copy() for entry in self.map_node.working]
                self.map_loaded = True
                node = self.map_node
            else:
                node = self.port_nodes[number - 1]
                self.ports[number - 1].apply(node)
            node.busy = False
            node.committed = True
        self.pending_commits = waiting

    def issue(self, port):
        return self.ports[port].pick()

    def respond(self, port, tag16, **fields):
        completion = self.ports[port].respond(tag16, **fields)
        if completion is not None:
            self.completions.append(completion)
        return completion


# Self-test helpers

class Failures:
    def __init__(self):
        self.count = 0
        self.checks = 0

    def expect(self, name, seen, wanted):
        self.checks += 1
        if seen != wanted:
            self.count += 1
            print("FAIL %s: got %r, expected %r" % (name, seen, wanted))


def write_range(scheduler, index, enable, ways_code, granularity, base, limit, targets):
    control = enable | ways_code << 1 | granularity << 4
    words = [control, base, limit]
    padded = list(targets) + [0] * (16 - len(targets))
    for first, count in ((0, 6), (6, 6), (12, 4)):
        value = 0
        for slot in range(count):
            value |= padded[first + slot] << 5 * slot
        words.append(value)
    for field, value in enumerate(words):
        scheduler.ring(pack_message(value, 8 * index + field, 0, OP_WRITE))


def configure_port(scheduler, port, maximum, minimum, req_credits, rwd_credits, throttle=0):
    node = 1 + port
    for way in range(WAYS):
        scheduler.ring(pack_message(maximum | minimum << 8, way, node, OP_WRITE))
    scheduler.ring(pack_message(req_credits | rwd_credits << 8, PORT_CREDIT_INIT, node, OP_WRITE))
    scheduler.ring(pack_message(throttle, PORT_THROTTLE, node, OP_WRITE))
    scheduler.ring(pack_message(0, 0, node, OP_COMMIT))


def target(port, way):
    return port << 3 | way


def issued_tag(scheduler, port):
    request = scheduler.issue(port)
    return None if request is None else request.tag


def line_in(window, offset=0):
    return window << 22 | offset


def booted(maximum=4, minimum=1, req_credits=4, rwd_credits=4, throttle=0):
    scheduler = Scheduler()
    write_range(scheduler, 0, 1, 2, 0, 0, 0, [target(0, w) for w in range(4)])
    scheduler.ring(pack_message(0, 0, 0, OP_COMMIT))
    for port in range(PORTS):
        configure_port(scheduler, port, maximum, minimum, req_credits, rwd_credits, throttle)
    scheduler.finish_commits()
    return scheduler


# Worked examples

def test_decode(check):
    print("self-test: interleave decode")
    scheduler = Scheduler()
    three = [target(1, 0), target(1, 1), target(1, 2)]
    write_range(scheduler, 0, 1, 5, 0, 0x0C, 0x0C, three)
    twelve = [target(p, w) for p in range(4) for w in range(3)]
    write_range(scheduler, 1, 1, 7, 7, 0x18, 0x19, twelve)
    write_range(scheduler, 2, 1, 0, 0, 0x10, 0x30, [target(3, 3)])
    write_range(scheduler, 3, 0, 0, 0, 0x40, 0x40, [target(2, 2)])
    write_range(scheduler, 4, 1, 1, 3, 0x50, 0x50, [target(2, 1), target(0, 5)])
    scheduler.ring(pack_message(0, 0, 0, OP_COMMIT))
    scheduler.finish_commits()
    ranges = scheduler.core_map

    # Three ways at 256 B, window 0x0C starts at a granule that is 0 mod 3
    check.expect("3-way granule 0", decode(ranges, line_in(0x0C, 0)), (1, 0, False))
    check.expect("3-way granule 1", decode(ranges, line_in(0x0C, 4)), (1, 1, False))
    check.expect("3-way last line of granule 1", decode(ranges, line_in(0x0C, 7)), (1, 1, False))
    check.expect("3-way granule 5", decode(ranges, line_in(0x0C, 20)), (1, 2, False))

    # Twelve ways with code 7 (16 KB), window 0x18 starts at a granule that is 0 mod 12
    check.expect("12-way c=5 gives index 5", decode(ranges, line_in(0x18, 5 << 8)), (1, 2, False))
    check.expect("12-way c=7 gives index 10", decode(ranges, line_in(0x18, 7 << 8)), (3, 1, False))
    check.expect("12-way last line of c=7", decode(ranges, line_in(0x18, (8 << 8) - 1)), (3, 1, False))
    seen = sorted(decode(ranges, line_in(0x19, c << 8))[:2] for c in range(25, 37))
    check.expect("12 consecutive granules visit each target", seen, sorted(divmod(t, 8) for t in twelve))

    # Range selection and errors
    check.expect("lowest hitting range wins", decode(ranges, line_in(0x18, 0)), (0, 0, False))
    check.expect("second range past the first", decode(ranges, line_in(0x22, 0)), (3, 3, False))
    check.expect("disabled range misses", decode(ranges, line_in(0x40, 0)), (0, 0, True))
    check.expect("above every limit", decode(ranges, line_in(0x51, 0)), (0, 0, True))
    check.expect("A[45:40] nonzero", decode(ranges, 1 << 40 | line_in(0x10, 0)), (0, 0, True))
    check.expect("two ways at 2 KB, granule 0", decode(ranges, line_in(0x50, 31)), (2, 1, False))
    check.expect("way 5 is a decode error", decode(ranges, line_in(0x50, 32)), (0, 0, True))


def test_ring(check):
    print("self-test: register ring")
    scheduler = Scheduler()
    echoed = unpack_message(scheduler.ring(pack_message(0x1234, 1, 0, OP_WRITE)))
    check.expect("write served", echoed["done"], 1)
    check.expect("write stored masked", scheduler.map_node.working[0].base, 0x1234)
    reserved = pack_message(5, 1, 0, OP_RESERVED)
    check.expect("op 3 passes unchanged", scheduler.ring(reserved), reserved)
    done = pack_message(5, 1, 2, OP_WRITE, 1)
    check.expect("done message passes", scheduler.ring(done), done)
    check.expect("unmapped reads 0", unpack_message(scheduler.ring(pack_message(9, 0x3F, 0, OP_READ)))["data"], 0)
    scheduler.ring(pack_message(0, 0, 0, OP_COMMIT))
    busy = unpack_message(scheduler.ring(pack_message(0, NODE0_STATUS, 0, OP_READ)))["data"]
    check.expect("commit busy in status", busy & 1, 1)
    refused = unpack_message(scheduler.ring(pack_message(7, 1, 0, OP_WRITE)))
    check.expect("write while busy keeps done 0", refused["done"], 0)
    scheduler.finish_commits()
    status = unpack_message(scheduler.ring(pack_message(0, NODE0_STATUS, 0, OP_READ)))["data"]
    check.expect("committed and loaded", status & 7, 6)
    scheduler.ring(pack_message(3, 2, 0, OP_WRITE))
    status = unpack_message(scheduler.ring(pack_message(0, NODE0_STATUS, 0, OP_READ)))["data"]
    check.expect("write clears committed", status >> 1 & 1, 0)


def test_hash(check):
    print("self-test: line hash")
    check.expect("hash of 0b111", line_hash(0b111), 0b111)
    check.expect("hash of bit 39", line_hash(1 << 39), 0b001)
    check.expect("hash of bits 0 and 3", line_hash(0b1001), 0)
    check.expect("CXL tag", cxl_tag(0x3FF, 5, 3), 0x3FF | 5 << 10 | 3 << 13)


def test_issue(check):
    print("self-test: issue rules")
    # Line 16 is in way 0 like line 0, with hash 2 against hash 0
    scheduler = booted()
    line = line_in(0, 0)
    other = line_in(0, 16)
    check.expect("other line has another hash", line_hash(other) != line_hash(line), True)
    scheduler.accept([(line, 1, 1), (line, 2, 1)])
    scheduler.accept([(other, 3, 0), (line, 4, 0)])
    check.expect("oldest write issues", issued_tag(scheduler, 0), 1)
    check.expect("read of another hash passes a blocked write", issued_tag(scheduler, 0), 3)
    check.expect("read waits for both older writes", issued_tag(scheduler, 0), None)
    scheduler.respond(0, cxl_tag(1, line_hash(line), 0), cmp=1)
    check.expect("second write after the first completes", issued_tag(scheduler, 0), 2)
    check.expect("read still waits for the second write", issued_tag(scheduler, 0), None)
    scheduler.respond(0, cxl_tag(2, line_hash(line), 0), cmp=1)
    check.expect("read goes after the last completion", issued_tag(scheduler, 0), 4)

    scheduler = booted()
    scheduler.accept([(line, 5, 0)])
    scheduler.accept([(line, 6, 1)])
    check.expect("younger write does not block the read", issued_tag(scheduler, 0), 5)

    scheduler = booted(req_credits=1)
    scheduler.accept([(line_in(0, 1), 10, 0), (line_in(0, 2), 11, 0)])
    check.expect("one Req credit gives one read", issued_tag(scheduler, 0), 10)
    check.expect("no credit, no read", issued_tag(scheduler, 0), None)
    scheduler.ports[0].credit(req=1)
    check.expect("returned credit is used", issued_tag(scheduler, 0), 11)
    scheduler.ports[0].credit(req=1)
    scheduler.ports[0].credit(req=1)
    check.expect("pool stops at its loaded value", scheduler.ports[0].req_credits, 1)
    check.expect("over-return is sticky", scheduler.ports[0].req_over_return, True)

    scheduler = booted()
    scheduler.respond(0, cxl_tag(99, 0, 2), cmp=1)
    check.expect("completion with none outstanding", scheduler.ports[0].stray_completion, [False, False, True, False])


def test_throttle(check):
    print("self-test: DevLoad throttle")
    scheduler = booted(maximum=3, minimum=1, req_credits=16, throttle=1)
    partition = scheduler.ports[0]
    for tag in range(3):
        scheduler.accept([(line_in(0, 16 * tag), tag, 0)])
    issued = [scheduler.issue(0) for _ in range(3)]
    check.expect("limit 3 allows three", [r is not None for r in issued], [True] * 3)
    issued = [r or Request(0, 0, 0, 0) for r in issued]
    scheduler.respond(0, cxl_tag(0, issued[0].hash, 0), beat=1, devload=2)
    check.expect("moderate lowers by one", partition.limit[0], 2)
    scheduler.respond(0, cxl_tag(1, issued[1].hash, 0), beat=1, devload=3)
    check.expect("severe sets the minimum", partition.limit[0], 1)
    scheduler.respond(0, cxl_tag(2, issued[2].hash, 0), beat=1, devload=0)
    check.expect("light raises by one", partition.limit[0], 2)
    scheduler.accept([(line_in(0, 1), 20, 0)])
    scheduler.accept([(line_in(0, 2), 21, 0)])
    scheduler.accept([(line_in(0, 3), 22, 0)])
    check.expect("limit 2 stops the third", [bool(scheduler.issue(0)) for _ in range(3)], [True, True, False])
    configure_port(scheduler, 0, 3, 1, 0, 0, 1)
    scheduler.finish_commits()
    check.expect("commit restarts at the maximum", partition.limit[0], 3)
    check.expect("later commit keeps the pools", partition.req_loaded, 16)


def test_completion(check):
    print("self-test: completions and commit drain")
    scheduler = booted()
    scheduler.accept([(line_in(0, 0), 30, 0), (1 << 40, 31, 0)])
    check.expect("decode error completes at once", scheduler.completions, [(31, KIND_DECODE_ERROR, 0, 0)])
    request = scheduler.issue(0)
    scheduler.respond(0, cxl_tag(30, request.hash, 0), beat=0, data=5, poison=1)
    scheduler.respond(0, cxl_tag(30, request.hash, 0), beat=1, data=6)
    check.expect("line joins both beats", scheduler.completions[-1], (30, KIND_READ_DATA, 5 | 6 << 256, 1))

    scheduler.accept([(line_in(0, 0), 32, 1)])
    scheduler.ring(pack_message(0, 0, 0, OP_COMMIT))
    scheduler.finish_commits()
    check.expect("map commit waits for the drain", scheduler.map_node.busy, True)
    check.expect("lanes closed while draining", scheduler.accept([(0, 33, 0)]), False)
    write = scheduler.issue(0)
    scheduler.respond(0, cxl_tag(32, write.hash, 0), cmp=1)
    scheduler.finish_commits()
    check.expect("map applied after the drain", scheduler.map_node.busy, False)

    scheduler.core_reset()
    check.expect("core reset restarts committed nodes", sorted(scheduler.pending_commits), [0, 1, 2, 3, 4])
    scheduler.finish_commits()
    check.expect("lanes open after the reload", scheduler.ready(), True)


def self_test():
    check = Failures()
    for test in (test_decode, test_ring, test_hash, test_issue, test_throttle, test_completion):
        test(check)
    print("%d passed, %d failed" % (check.checks - check.count, check.count))
    return check.count == 0


def main():
    global mutation
    parser = argparse.ArgumentParser(description="kamenz-sched reference model")
    parser.add_argument("--self-test", action="store_true", help="run the worked examples")
    parser.add_argument("--mutate", choices=MUTATIONS, help="break one rule to see the self-test fail")
    arguments = parser.parse_args()
    mutation = arguments.mutate
    if not arguments.self_test:
        parser.print_help()
        return 0
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
