"""Own-check record of a release: the result tables that an earlier record
lists, read again from a build folder, under a new first line."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", type=pathlib.Path, help="earlier record, whose '== PATH' blocks name the tables")
    parser.add_argument("build", type=pathlib.Path, help="build folder that holds the tables")
    parser.add_argument("--title", required=True, help="first line of the new record")
    parser.add_argument("--results", type=pathlib.Path, action="append", required=True,
                        help="file of a make run's result lines, once for each run")
    arguments = parser.parse_args()

    # A block name without a folder is a section heading. A check that failed
    # leaves its table as TABLE.out.
    blocks = [line[3:].strip() for line in arguments.record.read_text().splitlines() if line.startswith("== ")]
    if not blocks:
        sys.exit(f"{arguments.record} names no result table")
    tables = {}
    for block in blocks:
        if "/" not in block:
            continue
        for name in (block, block + ".out"):
            if (arguments.build / name).is_file():
                tables[block] = name
                break
        else:
            sys.exit(f"no table {block} under {arguments.build}")
    results = []
    for path in arguments.results:
        lines = path.read_text().splitlines()
        first = next((number for number, line in enumerate(lines) if line.startswith(("PASS check", "FAIL check"))), None)
        found = [] if first is None else [line for line in lines[first:]
                                           if line.startswith(("PASS check", "FAIL check"))
                                           or (" passed, " in line and line[:1].isdigit())]
        if not found:
            sys.exit(f"{path} holds no result line")
        results += found

    print(arguments.title)
    for block in blocks:
        print()
        if block not in tables:
            print(f"== {block}")
            continue
        print(f"== {tables[block]}")
        print((arguments.build / tables[block]).read_text().rstrip("\n"))
    print()
    print("\n".join(results))


if __name__ == "__main__":
    main()
