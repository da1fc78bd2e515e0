"""Table of the flat timing runs, one row for each mode and corner."""

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(
    r"^flat summary: mode (\S+) corner (\S+) setup (\S+) tns (\S+) hold (\S+) "
    r"boundary_setup (\S+) boundary_hold (\S+) unannotated (\d+) parasitics (.+)$")
SLACKS = ("setup", "tns", "hold", "boundary setup", "boundary hold")


# A report that is missing, or lacks its one summary line, fails its row
def read_row(path, mode, corner):
    if not path.is_file():
        return None, f"no report {path}"
    rows = [SUMMARY.match(line) for line in path.read_text(errors="replace").splitlines()]
    rows = [row for row in rows if row]
    if len(rows) != 1:
        return None, f"{path} holds {len(rows)} summary lines, not one"
    row = rows[0]
    if (row.group(1), row.group(2)) != (mode, corner):
        return None, f"{path} is for {row.group(1)} {row.group(2)}, not {mode} {corner}"
    try:
        figures = dict(zip(SLACKS, (float(row.group(index)) for index in range(3, 8))))
    except ValueError:
        return None, f"{path}: a slack cannot be read: {row.group(0)}"
    figures["unannotated"] = int(row.group(8))
    figures["parasitics"] = row.group(9)
    return figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="folder of the reports MODE_CORNER.rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    header = f"{'mode':6s} {'corner':6s} {'setup':>9s} {'tns':>10s} {'hold':>8s} {'across setup':>13s} {'across hold':>12s}  result"
    print("flat timing, slacks in ps")
    print(header)
    passed = 0
    failed = 0
    parasitics = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            figures, fault = read_row(arguments.folder / f"{mode}_{corner}.rpt", mode, corner)
            if figures is None:
                print(f"{mode:6s} {corner.upper():6s} {'':>9s} {'':>10s} {'':>8s} {'':>13s} {'':>12s}  FAIL: {fault}")
                failed += 1
                continue
            faults = [name for name in SLACKS if figures[name] < 0]
            if figures["unannotated"]:
                faults.append(f"{figures['unannotated']} nets without parasitics")
            parasitics.add(figures["parasitics"])
            result = "FAIL: " + ", ".join(faults) if faults else "pass"
            print(f"{mode:6s} {corner.upper():6s} {figures['setup']:9.1f} {figures['tns']:10.1f} {figures['hold']:8.1f} "
                  f"{figures['boundary setup']:13.1f} {figures['boundary hold']:12.1f}  {result}")
            if faults:
                failed += 1
            else:
                passed += 1
    for source in sorted(parasitics):
        print(f"parasitics {source}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
