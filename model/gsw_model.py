#!/usr/bin/env python3
"""Cycle-level reference model of the group switch tile."""

import argparse
import random
import sys
from collections import defaultdict, deque

# Sizes, as in gsw_pkg
QUEUE_DEPTH = 115
PACKET_FLITS = 5
ESCAPE_SLOTS = 10
SHARED_SLOTS = QUEUE_DEPTH - 2 * ESCAPE_SLOTS
ADAPTIVE_PACKETS = SHARED_SLOTS // PACKET_FLITS
ESCAPE_PACKETS = ESCAPE_SLOTS // PACKET_FLITS
NUM_PORTS = 8
NUM_VCS = 4

# Pipeline, in clock edges
HOLD_CYCLES = 5
GRANT_TO_PIN = 4
CREDIT_DELAY = 2

# Route tables and their arbiter order
TABLE_INPUTS = ((0, 1, 6, 7), (2, 3, 4, 5))

# Credit regions: VC1 escape, VC3 escape, shared pool of VC0 and VC2
REGION_OF_VC = (2, 0, 2, 1)
REGION_SIZE = (ESCAPE_SLOTS, ESCAPE_SLOTS, SHARED_SLOTS)


def is_ring_port(port):
    return 2 <= port <= 5


def is_global_port(port):
    return port >= 6


def is_continuing(in_port, in_vc, out_port, out_vc):
    same_ring_opposite = (is_ring_port(in_port) and is_ring_port(out_port)
                          and in_port >> 1 == out_port >> 1
                          and in_port != out_port)
    return same_ring_opposite and in_vc == out_vc


def needs_two_packets(in_port, in_vc, out_port, out_vc):
    return is_ring_port(out_port) and not is_continuing(in_port, in_vc, out_port, out_vc)


def output_vc(in_vc, out_port, escape):
    phase = (in_vc >> 1) | int(is_global_port(out_port))
    return (phase << 1) | int(escape)


def default_route_table():
    # Minimal candidate and escape output are both the destination port
    table = []
    for index in range(256):
        port = index % NUM_PORTS
        table.append((True, 1 << port, port, 1 << port, port))
    return table


class Packet:
    __slots__ = ("number", "source", "vc", "dest", "pin_cycle", "out_port", "out_vc")

    def __init__(self, number, source, vc, dest, pin_cycle):
        self.number = number
        self.source = source
        self.vc = vc
        self.dest = dest
        self.pin_cycle = pin_cycle
        self.out_port = None
        self.out_vc = None


class Tile:
    """One tile with its upstream sources and downstream sinks."""

    def __init__(self, pattern="uniform", seed=1, shift=1, sink_delay=0,
                 script=None, route_table=None, hold_cycles=HOLD_CYCLES,
                 counter_reload=REGION_SIZE):
        self.pattern = pattern
        self.random = random.Random(seed)
        self.shift = shift
        self.sink_delay = sink_delay
        self.script = defaultdict(list)
        for cycle, source, vc, dest in script or ():
            self.script[cycle].append((source, vc, dest))
        self.route_table = route_table or default_route_table()
        self.hold_cycles = hold_cycles
        self.cycle = 0
        self.events = defaultdict(list)
        self.packet_count = 0

        # Sources
        self.source_credit = [list(REGION_SIZE) for _ in range(NUM_PORTS)]
        self.source_packet = [None] * NUM_PORTS
        self.source_position = [0] * NUM_PORTS
        self.pin = [None] * NUM_PORTS

        # Input stage and route lookup
        self.input_register = [None] * NUM_PORTS
        self.pending_lookup = [None] * NUM_PORTS
        self.lookup_ack = [None] * NUM_PORTS
        self.table_pointer = [0, 0]
        self.queue_used = [[0, 0, 0] for _ in range(NUM_PORTS)]
        self.route_fifo = [[deque() for _ in range(NUM_VCS)] for _ in range(NUM_PORTS)]
        self.select_pointer = [[0] * NUM_VCS for _ in range(NUM_PORTS)]
        self.request = [[None] * NUM_VCS for _ in range(NUM_PORTS)]

        # Allocator
        self.counter = [list(counter_reload) for _ in range(NUM_PORTS)]
        self.room_one = [True] * NUM_PORTS
        self.room_two = [True] * NUM_PORTS
        self.output_ready = [True] * NUM_PORTS
        self.input_busy = [0] * NUM_PORTS
        self.output_busy = [0] * NUM_PORTS
        self.input_pointer = [0] * NUM_PORTS
        self.output_pointer = [0] * NUM_PORTS

        # Downstream neighbours
        self.downstream_used = [[0, 0, 0] for _ in range(NUM_PORTS)]

        # Results
        self.output_flits = [0] * NUM_PORTS
        self.output_pin = [None] * NUM_PORTS
        self.head_latency = []
        self.errors = defaultdict(int)
        self.measure_from = 0
        self.last_delivered = {}

    # Traffic
    def choose_destination(self, source):
        if self.pattern == "permutation":
            return (source + self.shift) % NUM_PORTS
        return self.random.randrange(NUM_PORTS)

    def next_source_flit(self, source, edge):
        packet = self.source_packet[source]
        if packet is not None and self.source_position[source] < PACKET_FLITS - 1:
            self.source_position[source] += 1
            return (packet, self.source_position[source])

        self.source_packet[source] = None
        credit = self.source_credit[source]
        if self.pattern in ("uniform", "permutation"):
            open_vcs = [vc for vc in range(NUM_VCS)
                        if credit[REGION_OF_VC[vc]] >= PACKET_FLITS]
            if not open_vcs:
                return None
            vc = self.random.choice(open_vcs)
            dest = self.choose_destination(source)
        else:
            scripted = [entry for entry in self.script.get(edge, ()) if entry[0] == source]
            if not scripted:
                return None
            _, vc, dest = scripted[0]
            if credit[REGION_OF_VC[vc]] < PACKET_FLITS:
                self.errors["script_without_credit"] += 1
                return None

        credit[REGION_OF_VC[vc]] -= PACKET_FLITS
        packet = Packet(self.packet_count, source, vc, dest, edge)
        self.packet_count += 1
        self.source_packet[source] = packet
        self.source_position[source] = 0
        return (packet, 0)

    # Route selection for the head packet of one VC
    def select_route(self, port, vc, packet):
        valid, min0, esc0, min1, esc1 = self.route_table[packet.dest]
        phase = vc >> 1
        mask = min1 if phase else min0
        escape_port = esc1 if phase else esc0
        if vc & 1 == 0:
            pointer = self.select_pointer[port][vc]
            for step in range(NUM_PORTS):
                candidate = (pointer + step) % NUM_PORTS
                if not mask >> candidate & 1 or not self.output_ready[candidate]:
                    continue
                candidate_vc = output_vc(vc, candidate, False)
                if needs_two_packets(port, vc, candidate, candidate_vc):
                    room = self.room_two[candidate]
                else:
                    room = self.room_one[candidate]
                if room:
                    return candidate, candidate_vc
        return escape_port, output_vc(vc, escape_port, True)

    def step(self):
        edge = self.cycle + 1

        # Allocator, on the registers of this cycle
        picks = {}
        for port in range(NUM_PORTS):
            if self.input_busy[port]:
                continue
            for step in range(NUM_VCS):
                vc = (self.input_pointer[port] + step) % NUM_VCS
                request = self.request[port][vc]
                if request is None:
                    continue
                out_port, out_vc, need = request
                if self.output_busy[out_port] or not self.output_ready[out_port]:
                    continue
                if self.counter[out_port][REGION_OF_VC[out_vc]] < need:
                    continue
                picks[port] = (vc, out_port, out_vc)
                break

        grants = []
        for out_port in range(NUM_PORTS):
            for step in range(NUM_PORTS):
                port = (self.output_pointer[out_port] + step) % NUM_PORTS
                if port in picks and picks[port][1] == out_port:
                    grants.append((port,) + picks[port])
                    self.output_pointer[out_port] = (port + 1) % NUM_PORTS
                    break

        # Room levels are registered from the counters of this cycle
        next_room_one = [self.counter[o][2] >= PACKET_FLITS for o in range(NUM_PORTS)]
        next_room_two = [self.counter[o][2] >= 2 * PACKET_FLITS for o in range(NUM_PORTS)]

        for port in range(NUM_PORTS):
            if self.input_busy[port]:
                self.input_busy[port] -= 1
            if self.output_busy[port]:
                self.output_busy[port] -= 1

        for port, vc, out_port, out_vc in grants:
            packet = self.route_fifo[port][vc].popleft()
            packet.out_port = out_port
            packet.out_vc = out_vc
            self.counter[out_port][REGION_OF_VC[out_vc]] -= PACKET_FLITS
            self.input_busy[port] = self.hold_cycles - 1
            self.output_busy[out_port] = self.hold_cycles - 1
            self.input_pointer[port] = (vc + 1) % NUM_VCS
            self.select_pointer[port][vc] = (out_port + 1) % NUM_PORTS
            for position in range(PACKET_FLITS):
                self.events[edge + 1 + position].append(("read", port, packet, position))
                self.events[edge + GRANT_TO_PIN + position].append(("out", out_port, packet, position))

        # Scheduled reads, output flits, downstream frees and credits
        self.output_pin = [None] * NUM_PORTS
        for event in self.events.pop(edge, ()):
            kind = event[0]
            if kind == "read":
                _, port, packet, position = event
                self.queue_used[port][REGION_OF_VC[packet.vc]] -= 1
                self.events[edge + 1 + CREDIT_DELAY].append(("source_credit", port, packet.vc))
            elif kind == "out":
                self.send_flit(edge, event[1], event[2], event[3])
            elif kind == "arrive":
                _, out_port, region = event
                if self.sink_delay:
                    self.downstream_used[out_port][region] += 1
                    self.events[edge + self.sink_delay].append(("free", out_port, region))
                else:
                    self.events[edge + CREDIT_DELAY].append(("credit", out_port, region))
            elif kind == "free":
                _, out_port, region = event
                self.downstream_used[out_port][region] -= 1
                self.events[edge + CREDIT_DELAY].append(("credit", out_port, region))
            elif kind == "credit":
                _, out_port, region = event
                if self.counter[out_port][region] >= REGION_SIZE[region]:
                    self.errors["credit_overflow"] += 1
                else:
                    self.counter[out_port][region] += 1
            elif kind == "source_credit":
                _, port, vc = event
                self.source_credit[port][REGION_OF_VC[vc]] += 1

        self.room_one = next_room_one
        self.room_two = next_room_two

        # Route entries from lookups launched at the last edge
        for port in range(NUM_PORTS):
            packet = self.lookup_ack[port]
            if packet is None:
                continue
            fifo = self.route_fifo[port][packet.vc]
            fifo.append(packet)
            limit = ESCAPE_PACKETS if packet.vc & 1 else ADAPTIVE_PACKETS
            if len(fifo) > limit:
                self.errors["route_fifo_overflow"] += 1

        # Request registers
        for port in range(NUM_PORTS):
            for vc in range(NUM_VCS):
                fifo = self.route_fifo[port][vc]
                if not fifo:
                    self.request[port][vc] = None
                    continue
                out_port, out_vc = self.select_route(port, vc, fifo[0])
                need = PACKET_FLITS
                if needs_two_packets(port, vc, out_port, out_vc):
                    need = 2 * PACKET_FLITS
                self.request[port][vc] = (out_port, out_vc, need)

        # Route-table arbiters
        # A head asks from the input register in its first cycle, then from
        # the pending register until it wins.
        next_ack = [None] * NUM_PORTS
        for port in range(NUM_PORTS):
            flit = self.input_register[port]
            if flit is not None and flit[1] == 0:
                self.accept_head(port, flit[0])
        for table, inputs in enumerate(TABLE_INPUTS):
            for step in range(len(inputs)):
                slot = (self.table_pointer[table] + step) % len(inputs)
                port = inputs[slot]
                if self.lookup_ack[port] is not None or self.pending_lookup[port] is None:
                    continue
                next_ack[port] = self.pending_lookup[port]
                self.pending_lookup[port] = None
                self.table_pointer[table] = (slot + 1) % len(inputs)
                break
        self.lookup_ack = next_ack

        # Input registers and sources
        for port in range(NUM_PORTS):
            self.input_register[port] = self.pin[port]
            self.pin[port] = self.next_source_flit(port, edge)

        self.check_counters()
        self.cycle = edge

    def accept_head(self, port, packet):
        # The head reserves room for its whole packet at the input stage
        region = REGION_OF_VC[packet.vc]
        if self.queue_used[port][region] + PACKET_FLITS > REGION_SIZE[region]:
            self.errors["input_overflow"] += 1
        self.queue_used[port][region] += PACKET_FLITS
        if self.pending_lookup[port] is not None:
            self.errors["lookup_overrun"] += 1
        self.pending_lookup[port] = packet

    def send_flit(self, edge, out_port, packet, position):
        if self.output_pin[out_port] is not None:
            self.errors["output_collision"] += 1
        self.output_pin[out_port] = (packet, position)
        if edge >= self.measure_from:
            self.output_flits[out_port] += 1
        if position == 0:
            self.head_latency.append((packet, edge - packet.pin_cycle))
            key = (packet.source, packet.vc)
            if self.last_delivered.get(key, -1) > packet.number:
                self.errors["reorder"] += 1
            self.last_delivered[key] = packet.number
        self.events[edge + 1].append(("arrive", out_port, REGION_OF_VC[packet.out_vc]))

    def check_counters(self):
        for out_port in range(NUM_PORTS):
            for region in range(3):
                value = self.counter[out_port][region]
                free = REGION_SIZE[region] - self.downstream_used[out_port][region]
                if value < 0:
                    self.errors["counter_negative"] += 1
                if value > free:
                    self.errors["counter_above_room"] += 1

    def run(self, cycles, warmup=0):
        self.measure_from = warmup
        while self.cycle < cycles:
            self.step()
        return self

    def throughput(self):
        window = self.cycle - self.measure_from
        return sum(self.output_flits) / (NUM_PORTS * window)


def aligned_script():
    # Four heads meet on the west table in one cycle, each to its own output
    return [(1, 0, 0, 2), (1, 1, 0, 3), (1, 6, 0, 4), (1, 7, 0, 5)]


def single_script():
    return [(1, 0, 0, 5)]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pattern", choices=("uniform", "permutation", "aligned", "single"),
                        default="uniform")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=int, default=1)
    parser.add_argument("--sink-delay", type=int, default=0)
    args = parser.parse_args(argv)

    if args.pattern in ("aligned", "single"):
        script = aligned_script() if args.pattern == "aligned" else single_script()
        tile = Tile(pattern=args.pattern, script=script, sink_delay=args.sink_delay)
        tile.run(max(args.cycles, 40))
        print(f"head_latency_cycles {max(latency for _, latency in tile.head_latency)}")
    else:
        tile = Tile(pattern=args.pattern, seed=args.seed, shift=args.shift,
                    sink_delay=args.sink_delay)
        tile.run(args.cycles, warmup=args.cycles // 5)
        print(f"{args.pattern}_throughput {tile.throughput():.3f}")
        heads = [latency for _, latency in tile.head_latency]
        print(f"mean_head_latency_cycles {sum(heads) / len(heads):.1f}")

    for name in sorted(tile.errors):
        print(f"error {name} {tile.errors[name]}")
    return 1 if tile.errors else 0


if __name__ == "__main__":
    sys.exit(main())
