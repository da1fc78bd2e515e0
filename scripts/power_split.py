"""Power of a slice against a base, split into SRAMs, clock gates, flops, clock buffers and other cells."""

import argparse
import collections
import pathlib
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_CELLS = ("fakeram_256x64", "fakeregfile_128x64")
SRAM_FLOOR_MW = 3.0

# Gates of the SRAM clock pins, by their place in the wrappers
MEMORY_GATE = re.compile(r"(^|[./])(u_read_gate|u_write_gate|u_weight_bank[./]u_gate)[./]u_icg$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
# Buffers of the clock tree, and the lead buffers of the SRAM clock pins
CLOCK_BUFFER = re.compile(r"^(clkbuf_|sram_clock_buffer_|memory_clock_buffer_)")

GROUPS = ["SRAM macros", "memory clock gates", "other clock gates", "flops", "clock buffers", "other standard cells"]


def group_of(instance, cell):
    if cell in SRAM_CELLS:
        return "SRAM macros"
    if cell.startswith("ICG"):
        return "memory clock gates" if MEMORY_GATE.search(instance) else "other clock gates"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_BUFFER.match(instance):
        return "clock buffers"
    return "other standard cells"


# Rows of one report in mW; any line that is not a row of six columns with
# numbers stops the script
def read_report(path):
    if not path.is_file():
        sys.exit(f"power split: no report {path}")
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"power split: {path} does not begin with the header {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"power split: {path} line {number} has {len(fields)} columns: {line}")
        instance, cell = fields[0], fields[1]
        try:
            total = float(fields[5]) * 1000.0
            parts = [float(field) * 1000.0 for field in fields[2:5]]
        except ValueError:
            sys.exit(f"power split: {path} line {number} has a value that is not a number: {line}")
        if instance in rows:
            sys.exit(f"power split: {path} line {number} repeats instance {instance}")
        if abs(sum(parts) - total) > 1e-6 + 1e-3 * abs(total):
            sys.exit(f"power split: {path} line {number}: total {total:.6f} mW is not the sum of its parts")
        rows[instance] = (cell, total)
    if not any(cell in SRAM_CELLS for cell, _ in rows.values()):
        sys.exit(f"power split: {path} has no SRAM rows ({', '.join(SRAM_CELLS)})")
    return rows


def split(rows):
    power = collections.defaultdict(float)
    count = collections.Counter()
    for instance, (cell, total) in rows.items():
        group = group_of(instance, cell)
        power[group] += total
        count[group] += 1
    return power, count


def level_name(path):
    parts = path.resolve().parts
    return parts[-3] if len(parts) >= 3 and parts[-2] == "power" else str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", type=pathlib.Path, help="power/instances.tsv of the base run")
    parser.add_argument("changed", type=pathlib.Path, help="power/instances.tsv of the low-power run")
    parser.add_argument("--memory-gates", type=int, help="memory clock gates that the low-power run must hold")
    arguments = parser.parse_args()

    base = read_report(arguments.base)
    changed = read_report(arguments.changed)
    base_power, base_count = split(base)
    changed_power, changed_count = split(changed)
    base_total = sum(total for _, total in base.values())
    changed_total = sum(total for _, total in changed.values())
    base_name = level_name(arguments.base)
    changed_name = level_name(arguments.changed)

    print(f"power of {changed_name} against {base_name}, in mW")
    print(f"{'group':22s} {'cells':>6s} {base_name[:22]:>22s} {'cells':>6s} {changed_name[:22]:>22s} {'saving':>8s}")
    print(f"{'total':22s} {len(base):6d} {base_total:22.3f} {len(changed):6d} {changed_total:22.3f} "
          f"{base_total - changed_total:8.3f}")
    for group in GROUPS:
        print(f"{group:22s} {base_count[group]:6d} {base_power[group]:22.3f} {changed_count[group]:6d} "
              f"{changed_power[group]:22.3f} {base_power[group] - changed_power[group]:8.3f}")

    memory_saving = base_power["SRAM macros"] - changed_power["SRAM macros"]
    cell_saving = (base_total - base_power["SRAM macros"]) - (changed_total - changed_power["SRAM macros"])
    saving = base_total - changed_total
    share = 100.0 * saving / base_total if base_total else 0.0
    print()
    print(f"saving {saving:.3f} mW ({share:.1f}%): SRAMs {memory_saving:.3f} mW, "
          f"standard cells {cell_saving:.3f} mW with the memory clock gates")

    # Each SRAM against the floor that static drop takes for it
    print()
    print(f"SRAMs against the {SRAM_FLOOR_MW:g} mW floor")
    print(f"{'instance':40s} {'cell':20s} {base_name[:22]:>22s} {changed_name[:22]:>22s}  result")
    shortfall = collections.defaultdict(float)
    instances = collections.Counter()
    for instance in sorted(set(base) | set(changed)):
        cells = {rows[instance][0] for rows in (base, changed) if instance in rows}
        if not cells & set(SRAM_CELLS):
            continue
        cell = sorted(cells)[0]
        before = f"{base[instance][1]:22.3f}" if instance in base else f"{'none':>22s}"
        if instance not in changed:
            print(f"{instance:40s} {cell:20s} {before} {'none':>22s}  not in {changed_name}")
            continue
        after = changed[instance][1]
        instances[cell] += 1
        if after < SRAM_FLOOR_MW:
            shortfall[cell] = max(shortfall[cell], SRAM_FLOOR_MW - after)
            result = f"under by {SRAM_FLOOR_MW - after:.3f} mW"
        else:
            result = "above"
        print(f"{instance:40s} {cell:20s} {before} {after:22.3f}  {result}")
    for cell in sorted(instances):
        if shortfall[cell]:
            print(f"{cell}: {instances[cell]} instances, a top-up of {shortfall[cell]:.3f} mW each "
                  f"adds {shortfall[cell] * instances[cell]:.3f} mW to the slice")
        else:
            print(f"{cell}: {instances[cell]} instances, all at or above the floor")

    if arguments.memory_gates is not None and changed_count["memory clock gates"] != arguments.memory_gates:
        sys.exit(f"power split: {changed_name} holds {changed_count['memory clock gates']} memory clock gates, "
                 f"not {arguments.memory_gates}")


if __name__ == "__main__":
    main()
