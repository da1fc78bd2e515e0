"""Scan chain lengths of a level after an ECO, for scripts/scan_check.py."""

import argparse
import pathlib
import re
import sys

STITCH = re.compile(r"scan chain (\d+): (\d+) flops")
SEGMENT = re.compile(r"scan chain (\d+): (\d+) spine flops behind (\S+)\s*$")
ADDED = re.compile(r"^(?:eco|repair): new scan flop (\S+) follows (\S+)$")
COUNTS = re.compile(r"^eco: (\d+) new scan flops, (\d+) flops removed$")
REPAIR_COUNTS = re.compile(r"^repair: (\d+) new scan flops, (\d+) renamed, (\d+) removed$")
RENAMED = re.compile(r"^repair: (\S+) takes the chain place of (\S+)$")
BRIDGED = re.compile(r"^repair: chain bridged over (\S+)$")


class CheckError(Exception):
    pass


# Words of a Tcl list line, braced or bare, with braces nested
def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise CheckError(f"unbalanced braces in '{text}'")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            word = text[position:end]
            if any(character in word for character in '\\"{}[$'):
                raise CheckError(f"word '{word}' needs Tcl quoting rules that this reader lacks")
            words.append(word)
            position = end
    return words


# The chains before the change as lists of flops from scan input to scan
# output, and the slice pin that each chain's own flops follow, if any
def closed_chains(path):
    sources = {}
    outputs = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = tcl_words(line)
        if len(words) == 4 and words[0] == "flop":
            sources[words[1]] = tcl_words(words[3])
        elif len(words) == 3 and words[0] == "output":
            outputs[words[1]] = tcl_words(words[2])
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if not outputs:
        raise CheckError(f"{path} names no scan output")

    chains = {}
    heads = {}
    for port, source in outputs.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if not match:
            raise CheckError(f"{path}: scan output '{port}' is not scan_out[N]")
        chain = int(match.group(1))
        flops = []
        while source[0] == "flop":
            if source[1] in flops or len(flops) > len(sources):
                raise CheckError(f"{path}: chain {chain} loops at {source[1]}")
            if source[1] not in sources:
                raise CheckError(f"{path}: chain {chain} reaches {source[1]}, which has no scan input")
            flops.append(source[1])
            source = sources[source[1]]
        if len(source) == 3 and source[0] == "slice":
            heads[chain] = f"{source[1]}/{source[2]}"
        elif source != ["port", f"scan_in[{chain}]"]:
            raise CheckError(f"{path}: chain {chain} starts at {' '.join(source)}, not scan_in[{chain}] or a slice pin")
        chains[chain] = flops[::-1]
    on_chains = sum(len(flops) for flops in chains.values())
    if on_chains != len(sources):
        raise CheckError(f"{path}: {len(sources)} scan flops, of which {on_chains} lie on a chain")
    return chains, heads


def stitched_lengths(path):
    lengths = {}
    heads = {}
    for line in path.read_text(errors="replace").splitlines():
        match = SEGMENT.search(line)
        if match:
            heads[int(match.group(1))] = match.group(3)
        else:
            match = STITCH.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path} reports no scan chain")
    return lengths, heads


# New, renamed and removed flops from the change's record. The slice's ECO
# names new flops and counts removed ones; the spine's repair also names the
# flops that it renames and those whose place in the chain it bridges.
def changes(path):
    added = []
    renamed = []
    removed = []
    counts = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        for pattern, found in ((ADDED, added), (RENAMED, renamed), (BRIDGED, removed)):
            match = pattern.match(line)
            if match:
                found.append(match.groups() if pattern.groups > 1 else match.group(1))
                break
        else:
            match = COUNTS.match(line) or REPAIR_COUNTS.match(line)
            if match:
                if counts is not None:
                    raise CheckError(f"{path} gives its counts twice")
                numbers = [int(number) for number in match.groups()]
                counts = (numbers[0], 0, numbers[1]) if len(numbers) == 2 else tuple(numbers)
            elif line.startswith(("eco:", "repair:")) and ("scan flop" in line or "chain" in line):
                raise CheckError(f"{path}: line not understood: {line}")
    if counts is None:
        raise CheckError(f"{path} has no count of new and removed flops: the stage did not finish")
    if counts[0] != len(added):
        raise CheckError(f"{path} counts {counts[0]} new scan flops and names {len(added)}")
    if counts[1] != len(renamed):
        raise CheckError(f"{path} counts {counts[1]} renamed flops and names {len(renamed)}")
    # A record that names no removed flop cannot tell which chain lost it
    if counts[2] != len(removed):
        raise CheckError(f"{path}: {counts[2]} flops removed, and the record names {len(removed)}")
    return added, renamed, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stitch", type=pathlib.Path, required=True, help="stitch report of the level before the change")
    parser.add_argument("--links", type=pathlib.Path, required=True, help="scan links of the level before the change")
    parser.add_argument("--changes", type=pathlib.Path, required=True, help="log of the scan netlist of the change")
    arguments = parser.parse_args()

    try:
        for path in (arguments.stitch, arguments.links, arguments.changes):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        chains, heads = closed_chains(arguments.links)
        stitched, stitched_heads = stitched_lengths(arguments.stitch)
        traced = {chain: len(flops) for chain, flops in chains.items()}
        if traced != stitched:
            raise CheckError(f"the links give lengths {traced}, the stitch report {stitched}")
        if heads != stitched_heads:
            raise CheckError(f"the links give the chains behind {heads}, the stitch report {stitched_heads}")

        chain_of = {flop: chain for chain, flops in chains.items() for flop in flops}
        new = {chain: 0 for chain in chains}
        gone = {chain: 0 for chain in chains}
        added, renamed, removed = changes(arguments.changes)
        for flop, previous in renamed:
            if previous not in chain_of:
                raise CheckError(f"renamed flop {flop} takes the place of {previous}, which lies on no chain")
            chain_of[flop] = chain_of.pop(previous)
        for flop in removed:
            if flop not in chain_of:
                raise CheckError(f"removed flop {flop} lies on no chain")
            gone[chain_of.pop(flop)] += 1
        for flop, previous in added:
            if flop in chain_of:
                raise CheckError(f"new flop {flop} is already on chain {chain_of[flop]}")
            if previous not in chain_of:
                raise CheckError(f"new flop {flop} follows {previous}, which lies on no chain")
            chain_of[flop] = chain_of[previous]
            new[chain_of[flop]] += 1
    except CheckError as error:
        sys.exit(f"scan chains of the change cannot be told: {error}")

    # A chain behind a slice is written as the stitch report writes it, which
    # the scan check reads with nothing after the slice pin
    for chain in sorted(chains):
        length = traced[chain] + new[chain] - gone[chain]
        if chain in heads:
            print(f"scan chain {chain}: {length} spine flops behind {heads[chain]}")
        else:
            print(f"scan chain {chain}: {length} flops, {traced[chain]} before the change, {new[chain]} new and {gone[chain]} removed")


if __name__ == "__main__":
    main()
