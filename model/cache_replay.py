#!/usr/bin/env python3
"""Cycle replay of the compensator's reference caches on the strip workload."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ecu_model  # noqa: E402
import workload  # noqa: E402

WIDTH = 720
BLOCKS_PER_ROW = 180
LINES_PER_CACHE = 128
READ_LATENCY = 32
MAX_OUTSTANDING = 8
WRITER_BLOCKS = 8
WRITER_CREDIT_DELAY = 12
WRITER_DRAIN = 48
REQUEST_SLOTS = 4
LOOKUP_STAGES = 2
PREPARE_STAGES = 3


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def load_field(seed, eco=False):
    """Final block vectors of the strip workload after projection and filling."""
    strip = workload.strip(seed=seed)
    final = ecu_model.final_vectors(strip.vectors, strip.height, eco)
    field = [tuple(final[by][bx]) for by in range(strip.height) for bx in range(BLOCKS_PER_ROW)]
    return strip.height, field


# set index: plane in bit 6, then a function of row and line column
MAPPINGS = {
    "row12": lambda row, column: (12 * row + column) & 63,
    "r3c3": lambda row, column: ((row & 7) << 3) | (column & 7),
}


def set_index(plane, row, column, mapping):
    return (plane << 6) | MAPPINGS[mapping](row, column)


def block_rows(bx, by, vx, vy, scale, height):
    """Window rows of one block in one cache: (plane, row, first word, last word)."""
    dx = -scale * vx
    dy = -scale * vy
    rows = []
    ix = 4 * bx + (dx >> 2)
    iy = 4 * by + (dy >> 2)
    first = clamp(ix, 0, WIDTH - 1)
    last = clamp(ix + (4 if dx & 3 else 3), 0, WIDTH - 1)
    for t in range(5 if dy & 3 else 4):
        rows.append((0, clamp(iy + t, 0, 4 * height - 1), first >> 3, last >> 3))
    icx = 2 * bx + (dx >> 3)
    icy = 2 * by + (dy >> 3)
    first = 2 * clamp(icx, 0, WIDTH // 2 - 1)
    last = 2 * clamp(icx + (2 if dx & 7 else 1), 0, WIDTH // 2 - 1) + 1
    for t in range(3 if dy & 7 else 2):
        rows.append((1, clamp(icy + t, 0, 2 * height - 1), first >> 3, last >> 3))
    return rows


def block_lines(rows):
    lines = []
    for plane, row, first, last in rows:
        for column in sorted({first >> 3, last >> 3}):
            if (plane, row, column) not in lines:
                lines.append((plane, row, column))
    return lines


def check_mapping(mapping, height):
    """The lines of a block, and of a block with its right neighbour at the
    same vector, lie in distinct sets for every fraction and position."""
    for scale in (1, 2):
        for vy in range(-128, 129):
            for vx in range(-40, 41):
                for bx in (0, 1, 14, 15, 16, 89, 178, 179):
                    for by in (0, 1, height // 2, height - 2, height - 1):
                        lines = block_lines(block_rows(bx, by, vx, vy, scale, height))
                        if bx < BLOCKS_PER_ROW - 1:
                            right = block_lines(block_rows(bx + 1, by, vx, vy, scale, height))
                            lines += [line for line in right if line not in lines]
                        sets = [set_index(p, r, c, mapping) for p, r, c in lines]
                        if len(set(sets)) != len(sets):
                            return (scale, vx, vy, bx, by)
    return None


class Cache:
    def __init__(self, beat_slots):
        self.tag = [None] * LINES_PER_CACHE
        self.last_use = [-1] * LINES_PER_CACHE
        self.issued = 0
        self.completed = 0
        self.beat_slots = beat_slots
        self.beats = collections.deque()
        self.word_ptr = [0, 0]
        self.beats_written = 0
        self.requests = collections.deque()
        self.pending = []
        self.misses = 0


def replay(height, field, depth, mapping, beat_slots, lanes=4, pair=True, frame_start=None):
    blocks = len(field)
    caches = [Cache(beat_slots), Cache(beat_slots)]
    rows_of = []
    for index, (vx, vy) in enumerate(field):
        bx = index % BLOCKS_PER_ROW
        by = index // BLOCKS_PER_ROW
        rows_of.append([block_rows(bx, by, vx, vy, scale, height) for scale in (1, 2)])

    # a block joins the group of its left neighbour when both have the same
    # vector and the neighbour opened that group
    joins = [False] * blocks
    for index in range(1, blocks):
        joins[index] = (pair and index % BLOCKS_PER_ROW != 0 and field[index] == field[index - 1]
                        and not joins[index - 1])

    # vectors arrive once the filler has released their row
    if frame_start is None:
        arrival = [0] * blocks
    else:
        arrival = [frame_start + BLOCKS_PER_ROW * (min(i // BLOCKS_PER_ROW + 9, height - 1) + 1) + 8
                   for i in range(blocks)]

    beats_per_block = -(-24 // lanes)
    luma_lead = max(min(beat * lanes + lanes - 1, 15) // 4 + 1 - beat for beat in range(-(-16 // lanes)))
    queue = collections.deque()
    stamps = {}
    credit = WRITER_BLOCKS
    credit_returns = collections.deque()
    outstanding = collections.deque()
    round_robin = 0
    fabric_free = 0
    lookup_block = 0
    lookup_started = False
    run = 0
    run_lines = None
    run_of = [0] * blocks
    ready_at = [0] * blocks
    lookup_tail = 0
    group = []
    group_start = 0
    ready_step = 0
    read_row = 0
    read_length = 0
    read_done = 0
    release = [0, 0]
    window_next = 0
    lane_next = 0
    first_accept = None
    last_read = None
    stalls = collections.Counter()
    groups = collections.Counter()
    cycle = 0

    while read_done < blocks:
        while credit_returns and credit_returns[0] <= cycle:
            credit_returns.popleft()
            credit += 1

        # read schedule: a group of one block or two neighbours, both caches in step
        busy = [[False, False], [False, False]]
        if not group and queue and ready_at[queue[0]] <= cycle:
            head = queue[0]
            candidate = [head]
            if head + 1 < blocks and joins[head + 1]:
                candidate.append(head + 1)
            waiting = len(queue) < len(candidate) or ready_at[candidate[-1]] > cycle
            present = not waiting and all(caches[c].completed >= stamps[candidate[-1]][c] for c in (0, 1))
            if release[window_next] > cycle:
                stalls["window"] += 1
            elif not present:
                stalls["fill"] += 1
            elif credit < len(candidate):
                stalls["credit"] += 1
            else:
                group = candidate
                for _ in group:
                    queue.popleft()
                credit -= len(group)
                groups[len(group)] += 1
                read_row = 0
                read_length = max(len(rows_of[head][0]), len(rows_of[head][1]))
                # the lanes start once the row that the first block's beats
                # need last has reached the window, six cycles after its step
                group_start = cycle
                ready_step = max(luma_lead, read_length - 1 - 18 // lanes)
        if group:
            for c in (0, 1):
                if read_row < len(rows_of[group[0]][c]):
                    first = rows_of[group[0]][c][read_row][2]
                    last = max(rows_of[block][c][read_row][3] for block in group)
                    for word in range(first, last + 1):
                        busy[c][word & 1] = True
            read_row += 1
            if read_row == read_length:
                for block in group:
                    lane_start = max(group_start + ready_step + 6, lane_next)
                    lane_next = lane_start + beats_per_block
                    credit_returns.append(lane_next + WRITER_CREDIT_DELAY)
                release[window_next] = lane_next - 3
                window_next ^= 1
                read_done += len(group)
                last_read = cycle
                group = []

        # fill words into SRAM cycles that the read schedule leaves idle
        for c, cache in enumerate(caches):
            for parity in (0, 1):
                if not busy[c][parity] and cache.word_ptr[parity] < len(cache.beats) + cache.beats_written:
                    cache.word_ptr[parity] += 1
            while cache.beats and min(cache.word_ptr) > cache.beats_written:
                cache.beats.popleft()
                cache.beats_written += 1
                if cache.beats_written % 4 == 0:
                    cache.completed += 1

        # shared R channel, one beat a cycle, held while the target buffer is full
        if outstanding:
            burst = outstanding[0]
            if burst[1] <= cycle and cycle >= fabric_free:
                cache = caches[burst[0]]
                if len(cache.beats) < cache.beat_slots:
                    cache.beats.append(cycle)
                    burst[2] -= 1
                    fabric_free = cycle + 1
                    if burst[2] == 0:
                        outstanding.popleft()
                else:
                    stalls["r held"] += 1

        # address channel, round robin between the caches
        for turn in range(2):
            c = (round_robin + turn) & 1
            if caches[c].requests and caches[c].requests[0] <= cycle and len(outstanding) < MAX_OUTSTANDING:
                caches[c].requests.popleft()
                outstanding.append([c, cycle + 1 + READ_LATENCY + 2, 4])
                round_robin = c ^ 1
                break

        # tag lookup: a block with the lines of the block before joins its run
        # at once, the first block of a run checks one line a cycle
        if lookup_block < blocks and arrival[lookup_block] <= cycle and lookup_block - read_done < depth:
            if not lookup_started:
                lookup_started = True
                if first_accept is None:
                    first_accept = cycle
                lines = [block_lines(rows) for rows in rows_of[lookup_block]]
                if lines != run_lines:
                    run_lines = lines
                    run += 1
                    lookup_tail = LOOKUP_STAGES
                    for cache, own in zip(caches, lines):
                        cache.pending = list(own)
            oldest = run_of[read_done] if read_done < lookup_block else run
            for cache in caches:
                if cache.pending:
                    line = cache.pending[0]
                    index = set_index(*line, mapping)
                    if cache.tag[index] == line:
                        cache.last_use[index] = run
                        cache.pending.pop(0)
                    elif cache.last_use[index] >= oldest:
                        stalls["victim still needed"] += 1
                    elif len(cache.requests) < REQUEST_SLOTS:
                        cache.tag[index] = cache.pending.pop(0)
                        cache.last_use[index] = run
                        cache.issued += 1
                        cache.misses += 1
                        cache.requests.append(cycle + 2)
            if not caches[0].pending and not caches[1].pending and lookup_tail > 0:
                lookup_tail -= 1
            elif not caches[0].pending and not caches[1].pending:
                run_of[lookup_block] = run
                ready_at[lookup_block] = cycle + PREPARE_STAGES
                stamps[lookup_block] = (caches[0].issued, caches[1].issued)
                queue.append(lookup_block)
                lookup_block += 1
                lookup_started = False
        cycle += 1
        if cycle > 100 * blocks + 100000:
            raise RuntimeError("replay does not progress")

    block_cycles = last_read - first_accept + 1 + WRITER_DRAIN
    return {
        "blocks": blocks,
        "block_cycles": block_cycles,
        "rate": block_cycles / blocks,
        "last_read": last_read,
        "stalls": stalls,
        "groups": groups,
        "misses": [cache.misses for cache in caches],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=32, help="lookahead in blocks")
    parser.add_argument("--mapping", choices=sorted(MAPPINGS), default="row12")
    parser.add_argument("--beats", type=int, default=4, help="beat buffer slots a cache")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--no-pair", action="store_true", help="read every block on its own")
    parser.add_argument("--startup", type=int, default=1800, help="cycles from start to the first vector")
    parser.add_argument("--eco", action="store_true", help="vectors of the ECO revision")
    args = parser.parse_args()

    height, field = load_field(args.seed, args.eco)
    print("workload            strip seed %d, %d block rows, %d blocks, %s revision"
          % (args.seed, height, len(field), "ECO" if args.eco else "base"))
    failure = check_mapping(args.mapping, height)
    if failure is not None:
        print("set mapping %s puts two lines of one block in one set: scale %d, v = (%d, %d), block (%d, %d)"
              % ((args.mapping,) + failure))
        return 1
    print("set mapping %s      own lines of every block in distinct sets" % args.mapping)

    options = (height, field, args.depth, args.mapping, args.beats, args.lanes, not args.no_pair)
    result = replay(*options)
    frame = replay(*options, frame_start=args.startup)
    stalls = result["stalls"]
    print("organization        lookahead %d blocks, beat buffer %d beats a cache, %d lanes, %s"
          % (args.depth, args.beats, args.lanes, "pairs" if not args.no_pair else "single blocks"))
    print("line fills          %d previous, %d before (%.2f beats a block a cache)"
          % (result["misses"][0], result["misses"][1], 2 * sum(result["misses"]) / result["blocks"]))
    print("groups              %d single, %d pairs" % (result["groups"][1], result["groups"][2]))
    print("schedule waits      fill %d, window %d, credit %d cycles; R held %d cycles; lookup on a needed victim %d"
          % (stalls["fill"], stalls["window"], stalls["credit"], stalls["r held"], stalls["victim still needed"]))
    print("block cycles        %d (with %d cycles of writer drain)" % (result["block_cycles"], WRITER_DRAIN))
    print("cycles per block    %.3f" % result["rate"])
    print("frame cycles        %d (first vector at cycle %d)" % (frame["last_read"] + WRITER_DRAIN, args.startup))
    return 0 if result["rate"] <= 9.0 else 1


if __name__ == "__main__":
    sys.exit(main())
