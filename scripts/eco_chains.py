"""Scan chain lengths of the changed slice, for scripts/scan_check.py."""

import argparse
import pathlib
import re
import sys

STITCH = re.compile(r"scan chain (\d+): (\d+) flops")
ADDED = re.compile(r"^eco: new scan flop (\S+) follows (\S+)$")
COUNTS = re.compile(r"^eco: (\d+) new scan flops, (\d+) flops removed$")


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


# The closed chains as lists of flops from scan input to scan output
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
        if source != ["port", f"scan_in[{chain}]"]:
            raise CheckError(f"{path}: chain {chain} starts at {' '.join(source)}, not scan_in[{chain}]")
        chains[chain] = flops[::-1]
    on_chains = sum(len(flops) for flops in chains.values())
    if on_chains != len(sources):
        raise CheckError(f"{path}: {len(sources)} scan flops, of which {on_chains} lie on a chain")
    return chains


def stitched_lengths(path):
    lengths = {}
    for line in path.read_text(errors="replace").splitlines():
        match = STITCH.search(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise CheckError(f"{path} reports no scan chain")
    return lengths


# New flops from the change's record, each with the flop that it follows
def changes(path):
    added = []
    counts = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        match = ADDED.match(line)
        if match:
            added.append(match.group(1, 2))
            continue
        match = COUNTS.match(line)
        if match:
            if counts is not None:
                raise CheckError(f"{path} gives its counts twice")
            counts = int(match.group(1)), int(match.group(2))
        elif line.startswith("eco:") and "scan flop" in line:
            raise CheckError(f"{path}: line not understood: {line}")
    if counts is None:
        raise CheckError(f"{path} has no count of new and removed flops: the stage did not finish")
    if counts[0] != len(added):
        raise CheckError(f"{path} counts {counts[0]} new scan flops and names {len(added)}")
    # The record names no removed flop, so a chain that lost one cannot be told
    if counts[1]:
        raise CheckError(f"{path}: {counts[1]} flops removed, and the record does not say from which chains")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stitch", type=pathlib.Path, required=True, help="stitch report of the closed slice")
    parser.add_argument("--links", type=pathlib.Path, required=True, help="scan links of the closed slice")
    parser.add_argument("--changes", type=pathlib.Path, required=True, help="log of the scan netlist of the change")
    arguments = parser.parse_args()

    try:
        for path in (arguments.stitch, arguments.links, arguments.changes):
            if not path.is_file():
                raise CheckError(f"no file {path}")
        chains = closed_chains(arguments.links)
        stitched = stitched_lengths(arguments.stitch)
        traced = {chain: len(flops) for chain, flops in chains.items()}
        if traced != stitched:
            raise CheckError(f"the closed links give lengths {traced}, the stitch report {stitched}")

        chain_of = {flop: chain for chain, flops in chains.items() for flop in flops}
        new = {chain: 0 for chain in chains}
        for flop, previous in changes(arguments.changes):
            if flop in chain_of:
                raise CheckError(f"new flop {flop} is already on chain {chain_of[flop]}")
            if previous not in chain_of:
                raise CheckError(f"new flop {flop} follows {previous}, which lies on no chain")
            chain_of[flop] = chain_of[previous]
            new[chain_of[flop]] += 1
    except CheckError as error:
        sys.exit(f"scan chains of the change cannot be told: {error}")

    for chain in sorted(chains):
        print(f"scan chain {chain}: {traced[chain] + new[chain]} flops, {traced[chain]} closed and {new[chain]} new")


if __name__ == "__main__":
    main()
