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


def issue_rate(density, cycles=6000, warmup=1000, steal=True, seed=1):
    rng = random.Random(seed)
    lanes = [Lane() for _ in range(LANES)]
    ring = []
    offered = []
    current = None
    pending_blocks = []
    landing = []
    rows_in_use = 0
    pairs = 0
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

        # Steal, one a cycle, to the lowest idle lane from the longest closed list
        idle = [lane for lane in lanes if lane.token is None]
        victims = [lane for lane in lanes if lane.token is not None and lane.token.closed]
        if steal and idle and victims:
            victim = max(victims, key=lambda lane: lane.limit() - lane.pointer)
            boundary = -(-victim.pointer // WORD) * WORD
            words = -(-(victim.limit() - boundary) // WORD)
            if words >= 2:
                split = boundary + WORD * (words - words // 2)
                idle[0].token, idle[0].pointer, idle[0].end = victim.token, split, victim.limit()
                victim.end = split

    return pairs * 1000 // (cycles - warmup)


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
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    rate = issue_rate(arguments.density, steal=not arguments.no_steal, seed=arguments.seed)
    print(f"density {arguments.density}: {rate} pairs per 1,000 cycles a slice, {SLICES * rate} at the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
