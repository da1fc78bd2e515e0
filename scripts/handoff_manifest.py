"""Hand-off folder of both levels, with a manifest of every file, its checksum and the commit."""

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

import klayout.db as db

EXTENSIONS = {"gds": "gds", "lef": "lef", "liberty": "lib", "netlist": "v", "spef": "spef", "sdc": "sdc"}
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CONDITIONS = {"liberty": CORNERS, "spef": CORNERS, "sdc": tuple(f"{mode}_{corner}" for mode in MODES for corner in CORNERS)}
GDS_HEADER = b"\x00\x06\x00\x02"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A file must name the level it is handed off for, so that a folder variable
# pointed at the wrong build is caught here
def content_fault(path, view, level):
    if path.stat().st_size == 0:
        return "is empty"
    if view == "gds":
        with open(path, "rb") as stream:
            if stream.read(4) != GDS_HEADER:
                return "does not start with a GDS header record"
        return None
    patterns = {
        "lef": rf"^MACRO {level}$",
        "liberty": rf'^\s*cell \("?{level}"?\)',
        "netlist": rf"^module {level} ",
        "spef": rf'^\*DESIGN "{level}"$',
        "sdc": rf"^current_design {level}$",
    }
    if view not in patterns:
        return None
    pattern = re.compile(patterns[view])
    with open(path, errors="replace") as stream:
        if any(pattern.match(line) for line in stream):
            return None
    return f"has no line matching {patterns[view]}"


def clock_period(path, clock):
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] != ["create_clock"] or "-name" not in words or "-period" not in words:
                continue
            if words[words.index("-name") + 1] == clock:
                return float(words[words.index("-period") + 1])
    return None


# The block's own shapes and instances as they stand in a GDS, layer by layer
def block_digest(path, name):
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(name)
    if cell is None:
        return None
    digest = {}
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest[str(layout.get_info(index))] = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}"
                       for instance in cell.each_inst())
    digest["instances"] = hashlib.sha256("\n".join(instances).encode()).hexdigest()
    return digest


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="hand-off folder, written anew")
    parser.add_argument("--file", nargs=4, action="append", required=True,
                        metavar=("LEVEL", "VIEW", "CONDITION", "SOURCE"),
                        help="a file to hand off; CONDITION is a corner, a mode or -")
    parser.add_argument("--source-folder", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"),
                        help="layout build that a level's files come from")
    parser.add_argument("--holds", nargs=2, action="append", default=[], metavar=("TOP", "BLOCK"),
                        help="the GDS of TOP must hold the GDS of BLOCK unchanged")
    parser.add_argument("--checked", action="append", default=[], help="a check that make ran on the files")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--goal", default="handoff", help="make goal that writes the folder")
    parser.add_argument("--grade", nargs=3, metavar=("NAME", "CLOCK", "PERIOD"),
                        help="speed grade of the files; every functional SDC must give CLOCK this period")
    arguments = parser.parse_args()

    # Inputs
    faults = []
    entries = []
    seen = set()
    for level, view, condition, source in arguments.file:
        source_path = pathlib.Path(source)
        if view not in EXTENSIONS:
            faults.append(f"{source}: unknown view {view}")
            continue
        allowed = CONDITIONS.get(view, ("-",))
        if condition not in allowed:
            faults.append(f"{source}: {view} takes {', '.join(allowed)}, not {condition}")
            continue
        suffix = "" if condition == "-" else f"_{condition}"
        name = f"{level}/{level}{suffix}.{EXTENSIONS[view]}"
        if name in seen:
            faults.append(f"{name} is given twice")
            continue
        seen.add(name)
        if not source_path.is_file():
            faults.append(f"{source}: missing")
            continue
        fault = content_fault(source_path, view, level)
        if fault:
            faults.append(f"{source}: {fault}")
            continue
        entries.append((name, level, view, condition, source_path))

    # Every level has all its views
    for level in sorted({item[0] for item in arguments.file}):
        for view, extension in EXTENSIONS.items():
            for condition in CONDITIONS.get(view, ("-",)):
                suffix = "" if condition == "-" else f"_{condition}"
                if f"{level}/{level}{suffix}.{extension}" not in seen:
                    faults.append(f"{level}: no {view}" + ("" if condition == "-" else f" for {condition}"))

    # Each top holds the very block that is handed off with it
    if not faults:
        gds = {level: path for _, level, view, _, path in entries if view == "gds"}
        for top, block in arguments.holds:
            if top not in gds or block not in gds:
                faults.append(f"{top} holds {block}, but one of them has no GDS")
                continue
            inside = block_digest(gds[top], block)
            alone = block_digest(gds[block], block)
            if inside is None or alone is None:
                faults.append(f"{top}: no structure {block} in {gds[top] if inside is None else gds[block]}")
                continue
            differing = sorted(key for key in inside.keys() | alone.keys() if inside.get(key) != alone.get(key))
            if differing:
                faults.append(f"{top}: {block} in {gds[top]} differs from {gds[block]} in {', '.join(differing)}")

    # Functional SDCs of the grade
    grade = None
    grade_checked = []
    if arguments.grade:
        name, clock, period = arguments.grade
        period = float(period)
        grade = {"name": name, "clock": clock, "period_ps": int(period) if period.is_integer() else period}
        for _, _, view, condition, path in entries:
            if view != "sdc" or not condition.startswith("func_"):
                continue
            found = clock_period(path, clock)
            if found is None:
                faults.append(f"{path}: no create_clock for {clock}")
            elif abs(found - period) > 1e-3:
                faults.append(f"{path}: {clock} has a period of {found:g} ps, not the {name} grade's {period:g} ps")
        grade_checked.append(f"Every functional SDC gives {clock} the {name} grade's period of {period:g} ps")
    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        sys.exit(1)

    # Commit of the work tree
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=normal").splitlines()

    # Copy into a fresh folder, then put it in place of the old one
    staging = arguments.out.with_name(arguments.out.name + ".part")
    shutil.rmtree(staging, ignore_errors=True)
    files = []
    for name, level, view, condition, source_path in entries:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source_path, target)
        record = {"path": name, "level": level, "view": view}
        if view == "sdc":
            record["mode"], record["corner"] = condition.split("_")
        elif condition != "-":
            record["corner"] = condition
        record.update({"source": str(source_path), "bytes": target.stat().st_size, "sha256": sha256(target)})
        files.append(record)

    manifest = {"generator": f"scripts/handoff_manifest.py (make {arguments.goal})"}
    if grade:
        manifest["grade"] = grade
    manifest.update({
        "commit": commit,
        "dirty": bool(changes),
        "changes": changes,
        "layouts": dict(arguments.source_folder),
        "checked": [f"{top}'s GDS holds the structure {block} with the same shapes on every layer and the same "
                    f"instances as {block}'s GDS" for top, block in arguments.holds] + grade_checked + arguments.checked,
        "notes": arguments.note,
        "files": files,
    })
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    shutil.rmtree(arguments.out, ignore_errors=True)
    staging.rename(arguments.out)
    print(f"handoff: {len(files)} files in {arguments.out}, commit {commit}{' (dirty)' if changes else ''}")


if __name__ == "__main__":
    main()
