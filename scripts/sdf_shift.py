"""Timing checks of an SDF cut down to those that matter while scan_en is held at 1."""

import argparse
import pathlib
import re
import sys

CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\S+)\)")
CHECK_NAME = re.compile(r"\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|SKEW|NOCHANGE)\b")
CHECK = re.compile(r"\s*\((?:SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM)\s+(?:\(COND\s+\S+\s+)?"
                   r"(?:\((?:posedge|negedge)\s+([\w\[\]]+)\)|([\w\[\]]+))[\s)]")
INTERCONNECT = re.compile(r"(\s*\(INTERCONNECT\s+\S+\s+)(\S+)((?:\s+\([-0-9.:]*\))+)\)\s*$")
TRIPLE = re.compile(r"\(([-0-9.:]*)\)")

# Pins that scan_en deselects: the functional input of a scan flop and the
# enable of a clock gate, whose latch sees ENA or SE
DESELECTED = (
    (re.compile(r"SDF[HL]x\w+_ASAP7_75t_\w+$"), "D"),
    (re.compile(r"ICGx\w+_ASAP7_75t_\w+$"), "ENA"),
)


def deselected(celltype, pin):
    return any(pattern.match(celltype) and pin == name for pattern, name in DESELECTED)


def added(triple, delay):
    values = [f"{float(value) + delay:.4f}" if value else "" for value in triple.split(":")]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--late-clock", nargs=2, metavar=("PIN", "PS"),
                        help="add PS to the wire delay into PIN, named without escapes (bad case only)")
    arguments = parser.parse_args()

    late_pin, late_delay = None, 0.0
    if arguments.late_clock:
        late_pin, late_delay = arguments.late_clock[0], float(arguments.late_clock[1])

    celltype = None
    timescale = None
    removed = 0
    kept = 0
    delayed = 0
    with arguments.sdf.open() as source, arguments.output.open("w") as output:
        for line in source:
            match = CELLTYPE.search(line)
            if match:
                celltype = match.group(1)
            match = TIMESCALE.search(line)
            if match:
                timescale = match.group(1)
            match = CHECK.match(line)
            if CHECK_NAME.match(line) and not match:
                sys.exit(f"sdf_shift: timing check not understood: {line.strip()}")
            if match:
                if deselected(celltype, match.group(1) or match.group(2)):
                    removed += 1
                    continue
                kept += 1
            if late_pin:
                match = INTERCONNECT.match(line)
                if match and match.group(2).replace("\\", "") == late_pin:
                    line = match.group(1) + match.group(2) + TRIPLE.sub(
                        lambda triple: added(triple.group(1), late_delay), match.group(3)) + ")\n"
                    delayed += 1
            output.write(line)

    if celltype is None or kept == 0:
        sys.exit(f"sdf_shift: {arguments.sdf} holds no cells or no timing checks")
    if late_pin and timescale != "1ps":
        sys.exit(f"sdf_shift: the SDF's time unit is {timescale}, not 1ps")
    if late_pin and delayed == 0:
        sys.exit(f"sdf_shift: no wire delay into {late_pin}")
    print(f"sdf_shift: {kept} timing checks kept, {removed} on deselected pins left out"
          + (f", {late_delay:g} ps added into {late_pin}" if late_pin else ""))


if __name__ == "__main__":
    main()
