#!/usr/bin/env python3
"""Copy of the compaction crossbar with one distance bit inverted where a
channel stays in place at one step, as sign-off's mutant draw inverts it."""
import argparse
import pathlib
import sys

STAYS = "          step_distance[step+1][i] = step_distance[step][i];\n"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("--step", type=int, required=True)
parser.add_argument("--channel", type=int, required=True)
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

text = arguments.source.read_text()
if text.count(STAYS) != 1:
    sys.exit(f"mutate_compact: the distance of a staying channel is assigned {text.count(STAYS)} times in "
             f"{arguments.source}, not once")
mask = f"4'b{1 << arguments.bit:04b}"
mutated = STAYS.replace("step_distance[step][i];",
                        f"step_distance[step][i] ^ ((step == {arguments.step} && i == {arguments.channel}) ? {mask} : 4'b0000);")
arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "golden.sv").write_text(text)
(arguments.out / "mutant.sv").write_text(text.replace(STAYS, mutated))
