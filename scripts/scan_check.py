"""Scan shift simulation judged against the chain lengths of the stitch report."""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"scan (\d+) in ([01xz]+) out ([01xz]+)$")
STITCH = re.compile(r"scan chain (\d+): (\d+) flops")
SEGMENT = re.compile(r"scan chain (\d+): (\d+) spine flops behind (\S+)\s*$")
SEGMENT_HEAD = re.compile(r"/scan_out\[(\d+)\]$")
WATCHED = re.compile(r"memory clock (\S.*) watched$")
RISES = re.compile(r"memory clock (\S.*): (\d+) rises in shift$")
MINIMUM_CHECKED = 64


class CheckError(Exception):
    pass


def stitch_lengths(sources, chains, add_segments=False):
    lengths = {}
    origins = {}
    segments = {}
    for source in sources:
        offset, _, path = source.partition(":")
        path = pathlib.Path(path)
        if not offset.isdigit() or not path.is_file():
            raise CheckError(f"stitch report {source} is not OFFSET:FILE of an existing file")
        found = 0
        for line in path.read_text(errors="replace").splitlines():
            match = SEGMENT.search(line)
            if not match and "spine flops" in line:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            if match:
                if not add_segments:
                    raise CheckError(f"{path} appends spine flops to a chain, which only --add-segments reads: {line.strip()}")
                chain = int(offset) + int(match.group(1))
                if chain in segments:
                    raise CheckError(f"chain {chain} is given two segments")
                segments[chain] = (int(match.group(2)), match.group(3), path)
                found += 1
                continue
            match = STITCH.search(line)
            if not match:
                continue
            chain = int(offset) + int(match.group(1))
            length = int(match.group(2))
            if lengths.get(chain, length) != length:
                raise CheckError(f"chain {chain} is reported with {lengths[chain]} and {length} flops")
            lengths[chain] = length
            origins[chain] = (int(match.group(1)), path)
            found += 1
        if not found:
            raise CheckError(f"{path} reports no scan chain")

    # A segment follows the scan output of the chain that it extends, so
    # the pin it names carries that chain's own number in its report
    parts = {}
    for chain, (length, head, path) in sorted(segments.items()):
        if chain not in lengths:
            raise CheckError(f"chain {chain} has a segment behind {head} in {path} but no chain ahead of it")
        own_chain, own_path = origins[chain]
        match = SEGMENT_HEAD.search(head)
        if own_path == path or not match or int(match.group(1)) != own_chain:
            raise CheckError(f"chain {chain}: the segment behind {head} does not follow chain {own_chain} of {own_path}")
        parts[chain] = (lengths[chain], length)
        lengths[chain] += length

    missing = [chain for chain in range(chains) if chain not in lengths]
    extra = [chain for chain in lengths if chain >= chains]
    if missing or extra:
        raise CheckError(f"stitch reports lack chains {missing} or add chains {extra}")
    return lengths, parts


# Lines "scan T in BITS out BITS", with chain 0 as the last bit
def simulation(path, chains):
    if not path.is_file():
        raise CheckError(f"no simulation log {path}")
    inputs = []
    outputs = []
    ended = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if not line.startswith("scan"):
            continue
        if line == "scan end":
            ended = True
            continue
        match = LINE.match(line)
        if not match or int(match.group(1)) != len(inputs):
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        if len(match.group(2)) != chains or len(match.group(3)) != chains:
            raise CheckError(f"{path}:{number}: {len(match.group(2))} chains, not {chains}")
        inputs.append(match.group(2)[::-1])
        outputs.append(match.group(3)[::-1])
    if not ended:
        raise CheckError(f"{path} has no 'scan end' line: the simulation did not finish")
    return inputs, outputs


# Every flop starts unknown, so a chain of L flops shows X for exactly L
# cycles and then the input of L cycles before. SDFH has only QN, so every
# link inverts and a chain of odd length inverts the pattern.
def judge(chain, length, inputs, outputs):
    sent = [row[chain] for row in inputs]
    seen = [row[chain] for row in outputs]
    inverting = length % 2 == 1
    if len(seen) < length + MINIMUM_CHECKED:
        return f"only {len(seen)} cycles for {length} flops"
    if any(bit not in "01" for bit in sent):
        return "the pattern holds X or Z"

    known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
    if not known:
        return "output never known"
    first = known[0]
    if first != length:
        return f"output known from cycle {first}, so the chain holds {first} flops, not {length}"
    wrong = []
    for cycle in range(length, len(seen)):
        expected = str(int(sent[cycle - length]) ^ inverting)
        if seen[cycle] != expected:
            wrong.append(cycle)
    if wrong:
        polarity = "inverting" if inverting else "not inverting"
        return f"{len(wrong)} of {len(seen) - length} bits differ from the pattern {polarity}, first at cycle {wrong[0]}"
    return ""


# Lines of the watches that tests/scan_memory_clocks.sv binds to the SRAM
# clock pins: one when it starts and one with its count of rises at the end
def memory_clocks(path, expected):
    watched = set()
    rises = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if not line.startswith("memory clock"):
            continue
        match = WATCHED.match(line)
        if match:
            watched.add(match.group(1))
            continue
        match = RISES.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        rises[match.group(1)] = int(match.group(2))
    figure = f"{len(watched)} watched, {sum(rises.values())} rises in shift"
    if len(watched) != expected:
        return figure, f"{expected} pins must be watched"
    if set(rises) != watched:
        return figure, "a watch gave no count at the end"
    risen = sorted(name for name, count in rises.items() if count)
    if risen:
        return figure, f"{len(risen)} pins rose, first {risen[0]}"
    return figure, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=pathlib.Path, nargs="?", help="simulation log")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch", action="append", required=True,
                        help="OFFSET:FILE, a layout log whose chain K is chain OFFSET+K here")
    parser.add_argument("--add-segments", action="store_true",
                        help="add the spine flops that a report appends behind a chain of another report")
    parser.add_argument("--cycles-needed", action="store_true",
                        help="print the cycles that the simulation must run, and stop")
    parser.add_argument("--memory-clocks", type=int, metavar="COUNT",
                        help="SRAM clock pins that the simulation watches, none of which may rise in shift")
    arguments = parser.parse_args()

    if arguments.cycles_needed:
        try:
            lengths, _ = stitch_lengths(arguments.stitch, arguments.chains, arguments.add_segments)
        except CheckError as error:
            sys.exit(f"scan check cannot run: {error}")
        print(max(lengths.values()) + 2 * MINIMUM_CHECKED)
        return
    if arguments.log is None:
        parser.error("the simulation log is needed")

    try:
        lengths, parts = stitch_lengths(arguments.stitch, arguments.chains, arguments.add_segments)
        inputs, outputs = simulation(arguments.log, arguments.chains)
        if arguments.memory_clocks is not None:
            memory = memory_clocks(arguments.log, arguments.memory_clocks)
    except CheckError as error:
        checks = arguments.chains + (arguments.memory_clocks is not None)
        print(f"scan check cannot run: {error}")
        print(f"0 passed, {checks} failed")
        sys.exit(1)

    passed = 0
    for chain in range(arguments.chains):
        length = lengths[chain]
        polarity = "inverting" if length % 2 else "not inverting"
        sum_text = " = {} + {} spine".format(*parts[chain]) if chain in parts else ""
        fault = judge(chain, length, inputs, outputs)
        if fault:
            print(f"chain {chain:2d}: length {length:5d}{sum_text} {polarity:13s} FAIL: {fault}")
        else:
            print(f"chain {chain:2d}: length {length:5d}{sum_text} {polarity:13s} pass")
            passed += 1
    checks = arguments.chains
    if arguments.memory_clocks is not None:
        checks += 1
        figure, fault = memory
        if fault:
            print(f"memory clocks: {figure} FAIL: {fault}")
        else:
            print(f"memory clocks: {figure} pass")
            passed += 1
    failed = checks - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
