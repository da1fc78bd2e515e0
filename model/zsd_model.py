#!/usr/bin/env python3
"""Reference model of the Stonefish-ZSD zero-skip dispatcher."""

import argparse
import random
import sys

CHANNELS = 128
BLOCK = 16
BLOCKS = CHANNELS // BLOCK
LANES = 8
WORD = 4
ROW = 16
RING_ROWS = 128
SLOTS = 16
BANK_READS = 4
SLICES = 4

# Slice pipeline depths in cycles, after the latency table
VISIBLE_DELAY = 4
READ_DELAY = 3
DONE_DELAY = 2

# Configuration addresses and the AHB windows that reach them
CONTROL = 0x00
STEAL_THRESHOLD = 0x01
SLICE_WINDOW = 0x400
SLICE_STRIDE = 0x100
BROADCAST_WINDOW = 0x800
STEAL_FLOOR_WORDS = 2


class SliceConfig:
    def __init__(self):
        self.steal_enable = True
        self.threshold = 0

    def write(self, address, data):
        if address == CONTROL:
            self.steal_enable = bool(data & 1)
        elif address == STEAL_THRESHOLD:
            self.threshold = data & 0x7F


def window_write(configs, haddr, hwdata):
    """Apply an AHB write to the slice configurations and return the slices it reached."""
    offset = haddr & 0xFFF
    if BROADCAST_WINDOW <= offset < BROADCAST_WINDOW + SLICE_STRIDE:
        slices = list(range(SLICES))
    elif SLICE_WINDOW <= offset < BROADCAST_WINDOW:
        slices = [(offset - SLICE_WINDOW) // SLICE_STRIDE]
    else:
        return []
    address = (offset & 0xFF) >> 2
    for index in slices:
        configs[index].write(address, hwdata & 0xFFFF)
    return slices


# Steal rule of the slice. The plan is made a cycle before the grant from the
# victim's read pointer and range end, and counts the entries past the word
# boundary two words on, which the victim's reads in both cycles cannot pass.

def steal_entries(pointer, limit):
    return limit - WORD * (pointer // WORD + 2)


def steal_permitted(pointer, limit, threshold):
    boundary_word = pointer // WORD + 2
    limit_word = -(-limit // WORD)
    floor_met = limit_word - boundary_word >= STEAL_FLOOR_WORDS
    return floor_met and steal_entries(pointer, limit) > threshold


def one_lane_bound(threshold):
    """Largest token, in nonzero channels, that no steal can split at this threshold."""
    return max(threshold, WORD * (STEAL_FLOOR_WORDS - 1)) + 2 * WORD


class WeightTable:
    def __init__(self):
        self.rows = [0] * (2 * CHANNELS)

    def write(self, address, data):
        self.rows[address & 0xFF] = data & ((1 << 64) - 1)

    def row(self, tile, channel):
        return self.rows[tile << 7 | channel]


def signed(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def bitmap(values):
    masks = []
    for block in range(BLOCKS):
        mask = 0
        for position in range(BLOCK):
            if values[block * BLOCK + position]:
                mask |= 1 << position
        masks.append(mask)
    presence = sum(1 << block for block, mask in enumerate(masks) if mask)
    return presence, masks


def blocks_sent(values):
    presence, _ = bitmap(values)
    return [block for block in range(BLOCKS) if presence >> block & 1 or block == BLOCKS - 1]


def entries(values):
    listed = [(signed(value), channel) for channel, value in enumerate(values) if value]
    return [(value, channel, int(index == len(listed) - 1)) for index, (value, channel) in enumerate(listed)]


def dispatch(values, tag, tile, weights):
    pairs = sorted((value, weights.row(tile, channel)) for value, channel, _ in entries(values))
    return pairs, tag


# Issue-rate estimate of one slice

class Token:
    def __init__(self):
        self.taken = 0
        self.written = 0
        self.closed = False
        self.issued = 0
        self.claimed = False
        self.rows = 0
        self.complete_at = None
        self.reported = False


class Lane:
    def __init__(self):
        self.token = None
        self.pointer = 0
        self.end = None
        self.held = []
        self.arriving = []

    def limit(self):
        if self.end is None:
            return self.token.written
        return min(self.end, self.token.written)

    def drained(self):
        return self.token is None or (self.token.closed and self.pointer >= self.limit())


def random_token(rng, density):
    values = [0] * CHANNELS
    for channel in rng.sample(range(CHANNELS), round(density * CHANNELS)):
        values[channel] = rng.randrange(1, 256)
    return values


def slice_run(density, cycles=6000, warmup=1000, steal=True, threshold=0, seed=1):
    rng = random.Random(seed)
    lanes = [Lane() for _ in range(LANES)]
    ring = []
    offered = []
    current = None
    pending_blocks = []
    landing = []
    rows_in_use = 0
    pairs = 0
    steals = 0
    priority = 0

    for cycle in range(cycles):
        # The slice's share of the top's ingress, one token every eight cycles
        if cycle % (2 * SLICES) == 0:
            offered.append(random_token(rng, density))

        # Issue, and words landing in the lane buffers
        for lane in lanes:
            if lane.held:
                lane.held.pop(0).issued += 1
                pairs += cycle >= warmup
            for due, token, count in lane.arriving:
                if due == cycle:
                    lane.held += [token] * count
            lane.arriving = [item for item in lane.arriving if item[0] > cycle]

        # Done reports, one a cycle, oldest first
        for token in ring:
            if token.closed and token.issued == token.written and token.complete_at is None:
                token.complete_at = cycle
        for token in ring:
            if not token.reported and token.complete_at is not None and token.complete_at + DONE_DELAY <= cycle:
                token.reported = True
                break

        # Rows leave the ring in token order
        while ring and ring[0].reported:
            rows_in_use -= ring.pop(0).rows

        # Input, one block a cycle while a slot and ring rows are free
        slots_in_use = sum(1 for token in ring if not token.reported)
        if current is None and offered and slots_in_use < SLOTS:
            values = offered.pop(0)
            masks = bitmap(values)[1]
            pending_blocks = [bin(masks[block]).count("1") for block in blocks_sent(values)]
            current = Token()
            ring.append(current)
        if current is not None:
            taken = current.taken + pending_blocks[0]
            extra = -(-taken // ROW) - current.rows
            if rows_in_use + extra <= RING_ROWS:
                pending_blocks.pop(0)
                current.taken = taken
                current.rows += extra
                rows_in_use += extra
                landing.append((cycle + VISIBLE_DELAY, current, taken, not pending_blocks))
                if not pending_blocks:
                    current = None
        for due, token, written, closing in landing:
            if due == cycle:
                token.written = written
                token.closed = closing
        landing = [item for item in landing if item[0] > cycle]

        # Claims of the oldest unclaimed token once the lane's own list is read out
        for lane in lanes:
            if lane.drained():
                waiting = [token for token in ring if not token.claimed and token.written]
                if waiting:
                    waiting[0].claimed = True
                    lane.token, lane.pointer, lane.end = waiting[0], 0, None
                elif not lane.held and not lane.arriving:
                    lane.token = None

        # Bank reads, four a cycle with rotating priority, into a buffer of two words
        granted = 0
        for index in range(LANES):
            lane = lanes[(priority + index) % LANES]
            if lane.token is None or granted == BANK_READS or lane.pointer >= lane.limit():
                continue
            if len(lane.held) + sum(count for _, _, count in lane.arriving) > WORD:
                continue
            count = min(lane.limit(), (lane.pointer // WORD + 1) * WORD) - lane.pointer
            lane.arriving.append((cycle + READ_DELAY, lane.token, count))
            lane.pointer += count
            granted += 1
        priority = (priority + 1) % LANES

        # Steal, one a cycle, to the lowest idle lane from the longest closed list.
        # Here the plan and the grant fall in one cycle, so the entries are
        # counted from the pointer after this cycle's read.
        idle = [lane for lane in lanes if lane.token is None]
        victims = [lane for lane in lanes if lane.token is not None and lane.token.closed]
        if steal and idle and victims:
            victim = max(victims, key=lambda lane: lane.limit() - lane.pointer)
            boundary = -(-victim.pointer // WORD) * WORD
            words = -(-(victim.limit() - boundary) // WORD)
            if words >= STEAL_FLOOR_WORDS and victim.limit() - boundary > threshold:
                split = boundary + WORD * (words - words // 2)
                idle[0].token, idle[0].pointer, idle[0].end = victim.token, split, victim.limit()
                victim.end = split
                steals += cycle >= warmup

    return pairs * 1000 // (cycles - warmup), steals


def issue_rate(density, cycles=6000, warmup=1000, steal=True, threshold=0, seed=1):
    return slice_run(density, cycles, warmup, steal, threshold, seed)[0]


def selftest():
    weights = WeightTable()
    for address in range(2 * CHANNELS):
        weights.write(address, 0x0101010101010101 * (address & 0x7F) | address << 56)
    checks = []

    values = [0] * CHANNELS
    values[3] = 5
    values[70] = 0xFE
    checks.append(("two channels, entries", entries(values), [(5, 3, 0), (-2, 70, 1)]))
    checks.append(("two channels, blocks", blocks_sent(values), [0, 4, 7]))
    checks.append(("two channels, pairs", dispatch(values, 0x21, 1, weights),
                   ([(-2, weights.row(1, 70)), (5, weights.row(1, 3))], 0x21)))

    values = [0] * CHANNELS
    checks.append(("all zero, pairs", dispatch(values, 0x80, 0, weights), ([], 0x80)))
    checks.append(("all zero, blocks", blocks_sent(values), [7]))

    values[127] = 0x80
    checks.append(("last channel only, presence", bitmap(values)[0], 0x80))
    checks.append(("last channel only, pairs", dispatch(values, 7, 0, weights),
                   ([(-128, weights.row(0, 127))], 7)))

    values = [1] * CHANNELS
    checks.append(("dense, pair count", len(dispatch(values, 1, 0, weights)[0]), 128))
    checks.append(("empty traffic rate", issue_rate(0.0, cycles=400, warmup=100), 0))
    checks.append(("dense rate bounded by the lanes", issue_rate(1.0, cycles=1200, warmup=400) <= LANES * 1000, True))

    # Steal threshold
    checks.append(("threshold at the floor", steal_permitted(0, 13, 4), True))
    checks.append(("threshold above the floor", steal_permitted(0, 13, 5), False))
    checks.append(("floor alone", steal_permitted(0, 12, 0), False))
    checks.append(("dense list, count 108", steal_entries(12, 128), 108))
    checks.append(("dense list against 107", steal_permitted(12, 128, 107), True))
    checks.append(("dense list against 108", steal_permitted(12, 128, 108), False))
    checks.append(("upper half after a split", steal_entries(72, 128), 48))
    checks.append(("one lane bound at 0", one_lane_bound(0), 12))
    checks.append(("one lane bound at 40", one_lane_bound(40), 48))
    splits = {threshold: [limit for limit in range(129) for pointer in range(limit + 1)
                          if steal_permitted(pointer, limit, threshold)]
              for threshold in range(128)}
    checks.append(("no split at or below the bound",
                   all(limit > one_lane_bound(threshold) for threshold, limits in splits.items() for limit in limits), True))
    checks.append(("a split just above the bound",
                   all(steal_permitted(0, one_lane_bound(threshold) + 1, threshold) for threshold in range(120)), True))
    checks.append(("thresholds 0 to 4 equal", all(splits[threshold] == splits[0] for threshold in range(5)), True))
    checks.append(("no split at 120 and above", all(not splits[threshold] for threshold in range(120, 128)), True))

    configs = [SliceConfig() for _ in range(SLICES)]
    checks.append(("slice 2 window", window_write(configs, 0x604, 0x0028), [2]))
    checks.append(("slice 2 threshold", [config.threshold for config in configs], [0, 0, 40, 0]))
    checks.append(("broadcast window", window_write(configs, 0x804, 0xFFFF), [0, 1, 2, 3]))
    checks.append(("bits 15:7 ignored", [config.threshold for config in configs], [127] * SLICES))
    checks.append(("control untouched", [config.steal_enable for config in configs], [True] * SLICES))
    checks.append(("status is no window", window_write(configs, 0x004, 0), []))

    base = slice_run(0.25, cycles=1500, warmup=300)
    checks.append(("threshold 4 as 0", slice_run(0.25, cycles=1500, warmup=300, threshold=4), base))
    checks.append(("steals at threshold 0", base[1] > 0, True))
    middle = slice_run(0.25, cycles=1500, warmup=300, threshold=16)[1]
    checks.append(("fewer steals at 16", 0 < middle < base[1], True))
    checks.append(("no steal at 127", slice_run(0.25, cycles=1500, warmup=300, threshold=127)[1], 0))

    failed = 0
    for name, got, expected in checks:
        if got != expected:
            print(f"selftest {name}: got {got}, expected {expected}")
            failed += 1
    print(f"selftest {'FAIL' if failed else 'PASS'}: {len(checks) - failed} of {len(checks)}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--density", type=float, default=0.5)
    parser.add_argument("--no-steal", action="store_true")
    parser.add_argument("--threshold", type=int, nargs="+", default=[0],
                        help="STEAL_THRESHOLD, one value for every slice or one for each")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    thresholds = arguments.threshold
    if len(thresholds) == 1:
        thresholds = thresholds * SLICES
    if len(thresholds) != SLICES or not all(0 <= threshold <= 0x7F for threshold in thresholds):
        parser.error(f"--threshold takes 1 or {SLICES} values from 0 to 127")
    total = 0
    for index, threshold in enumerate(thresholds):
        rate, steals = slice_run(arguments.density, steal=not arguments.no_steal,
                                 threshold=threshold, seed=arguments.seed)
        total += rate
        print(f"slice {index}, threshold {threshold}: {rate} pairs per 1,000 cycles, {steals} steals")
    print(f"density {arguments.density}: {total} pairs per 1,000 cycles at the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
