#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_model.py    Transaction model of grow and refine memory ports
# ----------------------------------------------------------------------------

import argparse
import random
from collections import OrderedDict, deque
from dataclasses import dataclass, field

import gen_cases
from haiphong_model import component_regions, grow_region, pixel_in_region

# ----------------------------------------------------------------------------
# Assumptions
# ----------------------------------------------------------------------------
# Grow loop stages: pop and bitmap lookup (1), bitmap read of missed words
# (2), capture and free-neighbor mask (3), tile reads of the own-row and
# upper-row words (4), lower-row word (5), band compare (6), cross-lane
# check, claim write and push (7). A stage holds until its ports are
# granted, and the pop behind it holds too.
# Port order in a cycle: bitmap reads, tile reads (older pops first), then
# claim writes merged by word into the bitmap ports left free, lowest lane
# first. Candidates not granted retry in the next cycle.
# The claim broadcast keeps cached bitmap words current, so a cached word is
# never read twice. A word already being read for an older pop of the same
# lane counts as a hit. The seed is a pop of its own that claims the seed
# pixel, and the seed is then popped like any pixel.
# A lane whose frontier runs empty refills from the queue head, from its own
# region while its pops drain, or from any region once idle, and an idle
# lane refills before it takes a new region.
# The frontier pops in push order, because a last-in first-out frontier
# follows one chain of pushes and leaves the lane waiting on its own loop.

LOOP_STAGES        = 7
POP_INTERVAL       = 2       # cycles between two pops of one lane
POPS_IN_FLIGHT     = 4
FRONTIER_DEPTH     = 8       # flops, first in first out
BITMAP_PORTS       = 2       # per bank
TILE_PORTS         = 1       # per bank
BITMAP_CACHE       = 6       # words per lane, least recently used
TILE_CACHE         = 6       # words per lane, least recently used
QUEUE_DEPTH        = 512
QUEUE_READ_LATENCY = 2
REFILL_BURST       = 4       # entries of one region per refill
DESCRIPTOR_CYCLES  = 10      # 8 words at one a cycle plus read latency
FLUSH_WRITE_CYCLES = 9       # first flush of a slot, 8 lo words and 1 hi word
FLUSH_ADD_CYCLES   = 11      # later flush, read, add and write pipelined

SOLVE_INTERVAL     = 8       # cycles between solver issues
SOLVE_LATENCY      = 16
SCAN_OVERHEAD      = 4       # bitmap and tile read latency per window
SUM_WORDS          = 8
PLANE_WORDS        = 3
VERDICT_CYCLES     = 8       # descriptor words per pad test

TILE_TARGET        = 3600
CYCLE_LIMIT        = 200000


# ----------------------------------------------------------------------------
# Grow state
# ----------------------------------------------------------------------------

@dataclass
class GrowRegion:
    index: int
    slot: int
    region: object


@dataclass
class Pop:
    x: int
    y: int
    region: GrowRegion
    seed: bool
    stage: int = 1
    stage_done: bool = False
    bitmap_misses: list = field(default_factory=list)
    free_neighbors: list = field(default_factory=list)
    upper_reads: list = field(default_factory=list)
    lower_reads: list = field(default_factory=list)
    candidates: list = field(default_factory=list)


@dataclass
class Lane:
    index: int
    region: GrowRegion = None
    frontier: list = field(default_factory=list)
    pops: list = field(default_factory=list)
    last_pop: int = -POP_INTERVAL
    bitmap_cache: OrderedDict = field(default_factory=OrderedDict)
    tile_cache: OrderedDict = field(default_factory=OrderedDict)
    bitmap_in_flight: set = field(default_factory=set)
    spill_buffer: deque = field(default_factory=deque)
    arriving: list = field(default_factory=list)
    refill_left: int = 0

    def idle(self):
        return not (self.frontier or self.pops or self.arriving or self.refill_left)


@dataclass
class GrowStatistics:
    cycles: int = 0
    pops: int = 0
    claimed: int = 0
    bitmap_reads: list = field(default_factory=lambda: [0, 0])
    bitmap_writes: list = field(default_factory=lambda: [0, 0])
    bitmap_lookups: int = 0
    bitmap_hits: int = 0
    tile_reads: list = field(default_factory=lambda: [0, 0])
    tile_lookups: int = 0
    tile_hits: int = 0
    claim_retries: int = 0
    over_port_cycles: int = 0
    spills: int = 0
    drops: int = 0
    refills: int = 0
    queue_peak: int = 0
    shared_region_cycles: int = 0
    record_busy: int = 0
    flushes: int = 0
    add_flushes: int = 0
    lane_busy: int = 0


def cache_lookup(cache, key):
    if key in cache:
        cache.move_to_end(key)
        return True
    return False


def cache_fill(cache, key, capacity):
    cache[key] = True
    cache.move_to_end(key)
    while len(cache) > capacity:
        cache.popitem(last=False)


def bitmap_word(x, y):
    return (y & 1, y >> 1, x >> 4)


def tile_word(x, y):
    return (y & 1, y >> 1, x >> 2)


def window_neighbors(x, y, window):
    return [(nx, ny) for nx, ny in ((x - 1, y), (x + 1, y), (x, y - 1), (x, y + 1))
            if window.contains(nx, ny)]


# ----------------------------------------------------------------------------
# Grow model
# ----------------------------------------------------------------------------

class GrowModel:
    def __init__(self, tile, descriptors, lane_count):
        self.tile = tile
        self.regions = []
        for component, descriptor in enumerate(descriptors):
            for region in component_regions(component, descriptor):
                self.regions.append(GrowRegion(len(self.regions), region.slot, region))
        self.lanes = [Lane(index) for index in range(lane_count)]
        self.visited = bytearray(64 * 64)
        self.queue = deque()
        self.pending_dispatch = deque()
        self.next_region = 0
        self.descriptor_ready = DESCRIPTOR_CYCLES
        self.flush_queue = deque()
        self.flush_busy_until = 0
        self.written_slots = set()
        self.statistics = GrowStatistics()
        self.cycle = 0

    def is_visited(self, x, y):
        return self.visited[64 * y + x]

    # dispatch and flush
    def dispatch_step(self):
        if self.pending_dispatch or self.next_region >= len(self.regions):
            return
        if self.cycle >= self.descriptor_ready:
            self.pending_dispatch.extend(self.regions[self.next_region:self.next_region + 3])
            self.next_region += 3
            self.descriptor_ready = self.cycle + DESCRIPTOR_CYCLES

    def flush(self, lane):
        if lane.region is not None:
            self.flush_queue.append(lane.region.slot)
            lane.region = None

    def flush_step(self):
        if self.flush_queue and self.cycle >= self.flush_busy_until:
            slot = self.flush_queue.popleft()
            if slot in self.written_slots:
                length = FLUSH_ADD_CYCLES
                self.statistics.add_flushes += 1
            else:
                length = FLUSH_WRITE_CYCLES
            self.written_slots.add(slot)
            self.flush_busy_until = self.cycle + length
            self.statistics.record_busy += length
            self.statistics.flushes += 1

    # queue refill and new regions
    def start_step(self):
        for lane in self.lanes:
            arrived = [item for item in lane.arriving if item[0] <= self.cycle]
            for item in arrived:
                lane.arriving.remove(item)
                lane.frontier.append(item[1])

        read_free = True
        for lane in self.lanes:
            if lane.refill_left and read_free:
                if self.queue and self.queue[0][0] is lane.region:
                    _, x, y = self.queue.popleft()
                    lane.arriving.append((self.cycle + QUEUE_READ_LATENCY, (x, y, False)))
                    lane.refill_left -= 1
                    read_free = False
                else:
                    lane.refill_left = 0

        for lane in self.lanes:
            if lane.frontier or lane.arriving or lane.refill_left:
                continue
            if lane.pops:
                if read_free and self.queue and self.queue[0][0] is lane.region:
                    self.refill(lane)
                    read_free = False
                continue
            if self.queue:
                if read_free:
                    self.refill(lane)
                    read_free = False
            elif self.pending_dispatch:
                self.flush(lane)
                lane.region = self.pending_dispatch.popleft()
                seed_x, seed_y = lane.region.region.seed
                lane.frontier.append((seed_x, seed_y, True))
            else:
                self.flush(lane)

    def refill(self, lane):
        region, x, y = self.queue.popleft()
        if lane.region is not region:
            self.flush(lane)
            lane.region = region
        lane.arriving.append((self.cycle + QUEUE_READ_LATENCY, (x, y, False)))
        lane.refill_left = REFILL_BURST - 1
        self.statistics.refills += 1

    # pop issue
    def issue_step(self):
        for lane in self.lanes:
            if not lane.frontier or len(lane.pops) >= POPS_IN_FLIGHT:
                continue
            if self.cycle - lane.last_pop < POP_INTERVAL:
                continue
            if any(pop.stage == 1 for pop in lane.pops):
                continue
            x, y, seed = lane.frontier.pop(0)
            lane.pops.append(Pop(x, y, lane.region, seed))
            lane.last_pop = self.cycle
            self.statistics.pops += 1

    # stage work without ports
    def stage_one(self, lane, pop):
        window = pop.region.region.window
        if pop.seed:
            words = {bitmap_word(pop.x, pop.y)}
        else:
            words = {bitmap_word(nx, ny) for nx, ny in window_neighbors(pop.x, pop.y, window)}
        for word in sorted(words):
            self.statistics.bitmap_lookups += 1
            if cache_lookup(lane.bitmap_cache, word) or word in lane.bitmap_in_flight:
                self.statistics.bitmap_hits += 1
            else:
                pop.bitmap_misses.append(word)
                lane.bitmap_in_flight.add(word)
        pop.stage_done = True

    def stage_three(self, lane, pop):
        window = pop.region.region.window
        if pop.seed:
            pop.free_neighbors = [(pop.x, pop.y)] if not self.is_visited(pop.x, pop.y) else []
        else:
            pop.free_neighbors = [(nx, ny) for nx, ny in window_neighbors(pop.x, pop.y, window)
                                  if not self.is_visited(nx, ny)]
        words = {tile_word(nx, ny) for nx, ny in pop.free_neighbors}
        for word in sorted(words):
            self.statistics.tile_lookups += 1
            if cache_lookup(lane.tile_cache, word):
                self.statistics.tile_hits += 1
            elif word[1] * 2 + word[0] > pop.y:
                pop.lower_reads.append(word)
            else:
                pop.upper_reads.append(word)
        pop.stage_done = True

    def stage_six(self, lane, pop):
        region = pop.region.region
        pop.candidates = [(nx, ny) for nx, ny in pop.free_neighbors
                          if not self.is_visited(nx, ny) and pixel_in_region(self.tile, region, nx, ny)]
        pop.stage_done = True

    # ports
    def bitmap_read_step(self, bitmap_ports):
        for lane in self.lanes:
            for pop in lane.pops:
                if pop.stage != 2 or pop.stage_done:
                    continue
                for word in list(pop.bitmap_misses):
                    bank = word[0]
                    if bitmap_ports[bank] == 0:
                        continue
                    bitmap_ports[bank] -= 1
                    self.statistics.bitmap_reads[bank] += 1
                    pop.bitmap_misses.remove(word)
                    lane.bitmap_in_flight.discard(word)
                    cache_fill(lane.bitmap_cache, word, BITMAP_CACHE)
                pop.stage_done = not pop.bitmap_misses

    def tile_read_step(self, tile_ports):
        for stage in (5, 4):
            for lane in self.lanes:
                for pop in lane.pops:
                    if pop.stage != stage or pop.stage_done:
                        continue
                    reads = pop.lower_reads if stage == 5 else pop.upper_reads
                    for word in list(reads):
                        bank = word[0]
                        if tile_ports[bank] == 0:
                            continue
                        tile_ports[bank] -= 1
                        self.statistics.tile_reads[bank] += 1
                        reads.remove(word)
                        cache_fill(lane.tile_cache, word, TILE_CACHE)
                    pop.stage_done = not reads

    def claim_step(self, bitmap_ports):
        granted_words = [set(), set()]
        wanted = 0
        for lane in self.lanes:
            for pop in lane.pops:
                if pop.stage != LOOP_STAGES or pop.stage_done:
                    continue
                remaining = []
                for x, y in pop.candidates:
                    if self.is_visited(x, y):
                        continue
                    wanted += 1
                    word = bitmap_word(x, y)
                    bank = word[0]
                    if word not in granted_words[bank]:
                        if bitmap_ports[bank] == 0:
                            remaining.append((x, y))
                            self.statistics.claim_retries += 1
                            continue
                        bitmap_ports[bank] -= 1
                        granted_words[bank].add(word)
                        self.statistics.bitmap_writes[bank] += 1
                    self.visited[64 * y + x] = 1
                    self.statistics.claimed += 1
                    self.push(lane, pop.region, x, y)
                pop.candidates = remaining
                pop.stage_done = not remaining
        if any(pop.candidates for lane in self.lanes for pop in lane.pops if pop.stage == LOOP_STAGES):
            self.statistics.over_port_cycles += 1

    def push(self, lane, region, x, y):
        if len(lane.frontier) < FRONTIER_DEPTH:
            lane.frontier.append((x, y, False))
        else:
            lane.spill_buffer.append((region, x, y))

    def spill_step(self):
        for lane in self.lanes:
            if lane.spill_buffer:
                entry = lane.spill_buffer.popleft()
                self.statistics.spills += 1
                if len(self.queue) < QUEUE_DEPTH:
                    self.queue.append(entry)
                else:
                    self.statistics.drops += 1
                break
        self.statistics.queue_peak = max(self.statistics.queue_peak, len(self.queue))

    # pipeline advance
    def advance_step(self):
        for lane in self.lanes:
            occupied = set()
            kept = []
            for pop in lane.pops:
                if pop.stage_done and pop.stage == LOOP_STAGES:
                    continue
                if pop.stage_done and pop.stage + 1 not in occupied:
                    pop.stage += 1
                    pop.stage_done = False
                occupied.add(pop.stage)
                kept.append(pop)
            lane.pops = kept

    def finished(self):
        return (self.next_region >= len(self.regions) and not self.pending_dispatch
                and not self.queue and not self.flush_queue
                and self.cycle >= self.flush_busy_until
                and all(lane.idle() and lane.region is None and not lane.spill_buffer
                        for lane in self.lanes))

    def run(self):
        while not self.finished():
            if self.cycle > CYCLE_LIMIT:
                raise RuntimeError("grow model did not finish")
            self.dispatch_step()
            self.start_step()
            self.issue_step()

            for lane in self.lanes:
                for pop in lane.pops:
                    if pop.stage_done:
                        continue
                    if pop.stage == 1:
                        self.stage_one(lane, pop)
                    elif pop.stage == 3:
                        self.stage_three(lane, pop)
                    elif pop.stage == 6:
                        self.stage_six(lane, pop)

            bitmap_ports = [BITMAP_PORTS, BITMAP_PORTS]
            tile_ports = [TILE_PORTS, TILE_PORTS]
            self.bitmap_read_step(bitmap_ports)
            self.tile_read_step(tile_ports)
            self.claim_step(bitmap_ports)
            self.spill_step()
            self.flush_step()
            self.advance_step()

            active = [lane.region.index for lane in self.lanes if lane.region is not None and lane.pops]
            if len(active) != len(set(active)):
                self.statistics.shared_region_cycles += 1
            self.statistics.lane_busy += sum(1 for lane in self.lanes if lane.pops)
            self.cycle += 1
        self.statistics.cycles = self.cycle
        self.check_membership()
        return self.statistics

    # claimed pixels must be the reference model's regions
    def check_membership(self):
        if self.statistics.drops:
            return
        expected = bytearray(64 * 64)
        for entry in self.regions:
            for x, y in grow_region(self.tile, entry.region):
                expected[64 * y + x] = 1
        if expected != self.visited:
            raise RuntimeError("claimed pixels differ from the reference model's regions")


# ----------------------------------------------------------------------------
# Refine phase
# ----------------------------------------------------------------------------

@dataclass
class RefineStatistics:
    cycles: int = 0
    solves: int = 0
    solver_busy: int = 0
    scan_busy: int = 0
    record_port_busy: dict = field(default_factory=dict)
    verdict_tail: int = 0


def scan_cycles(window):
    row_pairs = (window.y1 >> 1) - (window.y0 >> 1) + 1
    words = (window.x1 >> 2) - (window.x0 >> 2) + 1
    return row_pairs * words + SCAN_OVERHEAD


def refine_model(descriptors):
    regions = [region for component, descriptor in enumerate(descriptors)
               for region in component_regions(component, descriptor)]
    count = len(regions)
    statistics = RefineStatistics()

    # pass-1 sums come from the record store at one word a cycle
    solve_queue = [(SUM_WORDS * (index + 1), index, 1) for index in range(count)]
    solver_free = 0
    plane_ready = {}

    def issue_solves(until):
        nonlocal solver_free
        solve_queue.sort()
        while solve_queue and solve_queue[0][0] <= until:
            ready, index, pass_number = solve_queue.pop(0)
            start = max(ready, solver_free)
            solver_free = start + SOLVE_INTERVAL
            plane_ready[(index, pass_number)] = start + SOLVE_LATENCY
            statistics.solves += 1
            statistics.solver_busy += SOLVE_INTERVAL

    # scanner takes the job whose previous plane is ready first
    scanner_free = 0
    scans_left = [(pass_number, index) for pass_number in (2, 3) for index in range(count)]
    while scans_left:
        issue_solves(scanner_free)
        candidates = [(pass_number, index) for pass_number, index in scans_left
                      if (index, pass_number - 1) in plane_ready]
        if not candidates:
            issue_solves(CYCLE_LIMIT)
            continue
        job = min(candidates,
                  key=lambda item: (max(plane_ready[(item[1], item[0] - 1)], scanner_free), item))
        pass_number, index = job
        start = max(scanner_free, plane_ready[(index, pass_number - 1)])
        length = scan_cycles(regions[index].window)
        scanner_free = start + length
        statistics.scan_busy += length
        scans_left.remove(job)
        solve_queue.append((scanner_free + SUM_WORDS, index, pass_number))
    issue_solves(CYCLE_LIMIT)

    # pad tests after each component's last plane
    verdict_free = 0
    for component in range(len(descriptors)):
        ready = max(plane_ready[(3 * component + kind, 3)] for kind in range(3))
        verdict_free = max(verdict_free, ready) + VERDICT_CYCLES
    statistics.cycles = verdict_free
    statistics.verdict_tail = verdict_free - max(plane_ready.values())

    # record words a region: sums and planes of three passes, reads for scans and pad test
    statistics.record_port_busy = {
        "lo read":  SUM_WORDS * count,
        "lo write": 2 * SUM_WORDS * count,
        "hi read":  3 * (PLANE_WORDS + 1) * count,
        "hi write": 3 * PLANE_WORDS * count,
    }
    return statistics


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def run_tiles(tiles, lane_count):
    rows = []
    for tile, descriptors in tiles:
        grow = GrowModel(tile, descriptors, lane_count).run()
        refine = refine_model(descriptors)
        rows.append((grow, refine))
    return rows


def print_assumptions():
    print("Assumptions:")
    print(f"  grow loop {LOOP_STAGES} stages, one pop a lane every {POP_INTERVAL} cycles, "
          f"{POPS_IN_FLIGHT} pops in flight, frontier {FRONTIER_DEPTH} (first in, first out)")
    print(f"  bitmap {BITMAP_PORTS} ports a bank, tile {TILE_PORTS} port a bank, "
          f"reads before claims, claims merged by word")
    print(f"  per-lane caches {BITMAP_CACHE} bitmap words and {TILE_CACHE} tile words (LRU), "
          f"kept current by the claim broadcast")
    print(f"  seed queue {QUEUE_DEPTH} entries, one spill and one refill a cycle, "
          f"refill bursts of {REFILL_BURST}, idle lanes refill before new regions")
    print(f"  descriptor read {DESCRIPTOR_CYCLES} cycles a component, flush {FLUSH_WRITE_CYCLES} "
          f"cycles (first) or {FLUSH_ADD_CYCLES} (read, add, write)")
    print(f"  refine starts after grow (no pass-1 overlap), scans of 8 pixels a cycle plus {SCAN_OVERHEAD}, solver issue every "
          f"{SOLVE_INTERVAL} cycles with latency {SOLVE_LATENCY}, pad test {VERDICT_CYCLES} cycles")
    print()


COLUMNS = (
    ("LANES",     "lane count"),
    ("grow",      "grow phase cycles"),
    ("pop/cyc",   "pops a cycle, all lanes"),
    ("lane busy", "lane cycles with a pop in flight"),
    ("bm port",   "bitmap port occupancy, reads and claim writes, both banks"),
    ("bm hit",    "bitmap word lookups served by the lane cache"),
    ("tile port", "tile bank port occupancy, both banks"),
    ("tile hit",  "tile word lookups served by the lane cache"),
    ("retries",   "claim candidates held a cycle for lack of a bitmap port"),
    ("spills",    "seed queue pushes"),
    ("q peak",    "largest seed queue depth"),
    ("shared",    "cycles with two lanes popping one region"),
    ("rec grow",  "record port occupancy by grow flushes"),
    ("refine",    "refine and verdict cycles after grow"),
    ("solver",    "solver issue occupancy in refine"),
    ("scanner",   "refine scanner occupancy"),
    ("rec port",  "busiest record port occupancy in refine (lo write)"),
    ("tile",      "grow plus refine cycles"),
    ("margin",    "target minus tile cycles"),
)


def table_row(lane_count, grow, refine):
    cycles = grow.cycles
    bitmap_port = percent(sum(grow.bitmap_reads) + sum(grow.bitmap_writes), 2 * BITMAP_PORTS * cycles)
    tile_port = percent(sum(grow.tile_reads), 2 * TILE_PORTS * cycles)
    total = grow.cycles + refine.cycles
    return (
        f"{lane_count}",
        f"{cycles}",
        f"{grow.pops / cycles:.2f}",
        f"{percent(grow.lane_busy, lane_count * cycles):.0f}%",
        f"{bitmap_port:.0f}%",
        f"{percent(grow.bitmap_hits, grow.bitmap_lookups):.0f}%",
        f"{tile_port:.0f}%",
        f"{percent(grow.tile_hits, grow.tile_lookups):.0f}%",
        f"{grow.claim_retries}",
        f"{grow.spills}",
        f"{grow.queue_peak}",
        f"{grow.shared_region_cycles}",
        f"{percent(grow.record_busy, cycles):.0f}%",
        f"{refine.cycles}",
        f"{percent(refine.solver_busy, refine.cycles):.0f}%",
        f"{percent(refine.scan_busy, refine.cycles):.0f}%",
        f"{percent(max(refine.record_port_busy.values()), refine.cycles):.0f}%",
        f"{total}",
        f"{TILE_TARGET - total}",
    )


def print_table(case, tiles, lane_counts):
    print(f"Case {case}: {len(tiles)} tiles, figures of the tile with the most cycles at each lane count.")
    print(" ".join(f"{name:>9}" for name, _ in COLUMNS))
    drops = 0
    for lane_count in lane_counts:
        rows = run_tiles(tiles, lane_count)
        grow, refine = max(rows, key=lambda row: row[0].cycles + row[1].cycles)
        drops += sum(row[0].drops for row in rows)
        print(" ".join(f"{value:>9}" for value in table_row(lane_count, grow, refine)))
    print(f"Seed queue drops in all runs: {drops}")
    print()
    for name, meaning in COLUMNS:
        print(f"  {name:<10} {meaning}")


def main():
    parser = argparse.ArgumentParser(description="Grow and refine port model")
    parser.add_argument("--case", default="workload", choices=sorted(gen_cases.CASES))
    parser.add_argument("--lanes", type=int, nargs="*", default=[3, 4, 5])
    arguments = parser.parse_args()

    seed, make_tiles = gen_cases.CASES[arguments.case]
    tiles = make_tiles(random.Random(seed))
    print_assumptions()
    print_table(arguments.case, tiles, arguments.lanes)


if __name__ == "__main__":
    main()
