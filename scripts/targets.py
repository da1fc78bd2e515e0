"""Table of the targets that sign-off does not measure, from measure_targets.tcl's figures."""

import argparse
import bisect
import pathlib
import re
import sys

LEVELS = ("zsd_slice", "stonefish_zsd")
SLVT_SHARE_MAX = 28.0
CHANNEL_MAX_UM = 12.0
# The specification starts the slice at 50% utilization. Its outline is
# snapped to rows and sites and fixed at RTL freeze, so the figure from the
# synthesized netlist is held to 50% within two points. A derivative on
# another outline gives its own bounds, and the die ratio, by option.
SLICE_START_UTILIZATION = (48.0, 52.0)
# Each memory clock gate is hung on the tree where its pin stands, outside
# the macro's 1 um halo, and detailed placement moves it by a few rows at
# most. Within 10 um its wire adds little to the pin's 25 fF, and the pin's
# lead is the one that the tree set. A gate further off has been moved by
# the placer after the tree.
MEMORY_GATE_DISTANCE_UM = 10.0
# The specification takes every SRAM at 3 mW or more for static drop
SRAM_POWER_FLOOR_MW = 3.0
SRAM_CELLS = ("fakeram_256x64", "fakeregfile_128x64")
LINE = re.compile(r"^figure (\S+) (\S+) (\S+) (.+)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Missing(Exception):
    pass


class Figures:
    def __init__(self, paths):
        self.values = {}
        for path in paths:
            if not path.is_file():
                raise SystemExit(f"targets: no figures file {path}")
            for line in path.read_text(errors="replace").splitlines():
                match = LINE.match(line)
                if match:
                    self.values[match.group(1, 2, 3)] = match.group(4).strip()
                elif line.startswith("figure"):
                    raise SystemExit(f"targets: {path}: line not understood: {line}")

    def has(self, level, stage):
        return any(key[:2] == (level, stage) for key in self.values)

    def text(self, level, stage, name):
        try:
            return self.values[(level, stage, name)]
        except KeyError:
            raise Missing(f"no figure {name} of {level} at {stage}")

    def number(self, level, stage, name):
        text = self.text(level, stage, name)
        try:
            return float(text)
        except ValueError:
            raise Missing(f"figure {name} of {level} at {stage} is '{text}'")

    def numbers(self, level, stage, name, count):
        words = self.text(level, stage, name).split()
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = []
        if len(values) != count:
            raise Missing(f"figure {name} of {level} at {stage} is '{' '.join(words)}'")
        return values


# Toggles per second and duty of each pin in the sign-off run's workload,
# by instance.pin. A later file stands over an earlier one.
class Activity:
    def __init__(self, paths):
        self.values = {}
        self.error = "" if paths else "no activity file given"
        for path in paths:
            if not path.is_file():
                self.error = f"no activity file {path}"
                return
            for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
                match = ACTIVITY.match(line.strip())
                if match:
                    try:
                        rate, duty = float(match.group(2)), float(match.group(3))
                    except ValueError:
                        match = None
                if match:
                    self.values[match.group(1).replace("\\", "")] = (rate, duty)
                elif line.startswith("set ") and "::so::activity(" in line:
                    self.error = f"{path}:{number}: line not understood: {line.strip()[:80]}"
                    return
            if not self.values:
                self.error = f"{path} gives no activity"
                return

    def pin(self, name):
        if self.error:
            raise Missing(self.error)
        try:
            return self.values[name]
        except KeyError:
            raise Missing(f"no activity of {name}")


# Power of each instance from the sign-off run's power report, in W. A later
# file stands over an earlier one.
class Power:
    def __init__(self, paths):
        self.rows = {}
        self.error = "" if paths else "no power report given"
        for path in paths:
            if not path.is_file():
                self.error = f"no power report {path}"
                return
            lines = path.read_text(errors="replace").splitlines()
            if not lines or lines[0].split("\t") != POWER_COLUMNS:
                self.error = f"{path} does not start with the columns {' '.join(POWER_COLUMNS)}"
                return
            for number, line in enumerate(lines[1:], 2):
                fields = line.split("\t")
                try:
                    self.rows[fields[0]] = (fields[1], float(fields[5]))
                except (IndexError, ValueError):
                    self.error = f"{path}:{number}: line not understood: {line[:80]}"
                    return

    def srams(self):
        if self.error:
            raise Missing(self.error)
        return sorted(name for name, (cell, _) in self.rows.items() if cell in SRAM_CELLS)

    def total_mw(self, instance):
        if self.error:
            raise Missing(self.error)
        try:
            return 1000.0 * self.rows[instance][1]
        except KeyError:
            raise Missing(f"no power of {instance}")


def out_of_order(text):
    """Pins that must move for the groups to stand in order: all but the
    longest run that never steps back to an earlier group."""
    try:
        ranks = [int(word) for word in text.split()]
    except ValueError:
        raise Missing(f"pin groups '{text[:40]}' cannot be read")
    if any(rank < 0 for rank in ranks):
        raise Missing("a pin belongs to no group")
    tails = []
    for rank in ranks:
        position = bisect.bisect_right(tails, rank)
        if position == len(tails):
            tails.append(rank)
        else:
            tails[position] = rank
    return len(ranks) - len(tails)


def utilization(figures, level, stage, core_stage):
    used = figures.number(level, stage, "cell_area_um2") + figures.number(level, stage, "macro_area_um2")
    return 100.0 * used / figures.number(level, core_stage, "core_area_um2")


# Rows of one level as (target, stage, measure), where measure gives the
# figure, the limit and whether it is met (None where no limit applies). A
# figure that is missing or cannot be read fails its row.
def rows(figures, level, bounds):
    latest = "final" if figures.has(level, "final") else "place"

    # Utilization
    # Spare cells go in after global placement, so the placed layout gives
    # their area, which the starting figure takes too.
    def start():
        spares = figures.number(level, "place", "spare_area_um2")
        value = utilization(figures, level, "synth", "floorplan")
        value += 100.0 * spares / figures.number(level, "floorplan", "core_area_um2")
        text = f"{value:.1f}%" + (f" with {spares:.1f} um2 of spares" if spares else "")
        if level != "zsd_slice":
            return text, "none", None
        low, high = bounds.slice_start_utilization
        return text, f"{low:g} to {high:g}%", low <= value <= high
    yield "utilization, synthesized netlist at the floorplan", "synth", start

    for stage in ("place", "final"):
        if stage == "place" or figures.has(level, stage):
            yield "utilization", stage, lambda stage=stage: (f"{utilization(figures, level, stage, stage):.1f}%", "none", None)

    # Slice outline
    if level == "zsd_slice" and bounds.slice_die_ratio:
        def ratio():
            value = figures.number(level, latest, "die_ratio")
            low, high = bounds.slice_die_ratio
            return f"{value:.3f}", f"{low:g} to {high:g}", low <= value <= high
        yield "slice die, width over height", latest, ratio

    # Threshold flavours
    def slvt():
        share = 100.0 * figures.number(level, latest, "slvt_cells") / figures.number(level, latest, "cells")
        return f"{share:.1f}% of {figures.number(level, latest, 'cells'):.0f} cells", f"at most {SLVT_SHARE_MAX:.0f}%", share <= SLVT_SHARE_MAX
    yield "SLVT share", latest, slvt

    # Channels and pins
    if level == "stonefish_zsd":
        for row in ("south", "north"):
            def channel(row=row):
                width = figures.number(level, latest, f"channel_{row}_um")
                return f"{width:.3f} um", f"0 to {bounds.channel_max:g} um", 0 < width <= bounds.channel_max
            yield f"channel between the slices, {row} row", latest, channel
    if level == "zsd_slice":
        def pins():
            count = figures.number(level, latest, "pins")
            faults = [figures.number(level, latest, name) for name in ("pins_off_north_edge", "pins_off_m5")]
            faults.append(out_of_order(figures.text(level, latest, "pin_groups_west_to_east")))
            edge = figures.text(level, latest, "long_edge")
            figure = f"{count:.0f} pins, {faults[0]:.0f} off the north edge, {faults[1]:.0f} off M5, {faults[2]:.0f} out of order"
            return figure, "all on the long north edge, M5, bus order", edge == "north" and not any(faults)
        yield "slice pin sides", latest, pins

    # Clocks
    # Skew here is the spread of the late arrivals at the flops' clock pins.
    clocks = ["clk"] if level == "zsd_slice" else ["clk", "hclk"]
    for clock in clocks:
        for members, label in (("port", "port registers"), ("all", "all registers")):
            def latency(clock=clock, members=members):
                tree = figures.text(level, latest, "clock_tree")
                if tree == "none":
                    return "n/a, no clock tree yet", "none", None
                if tree != "built":
                    raise Missing(f"clock_tree of {level} is '{tree}'")
                low, high, count = figures.numbers(level, latest, f"latency_{members}_{clock}_ps", 3)
                return f"insertion {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps, {count:.0f} flops", "none", None
            yield f"{clock} insertion delay and skew, {label}", latest, latency

    if level == "zsd_slice" and bounds.memory_clock_pins:
        yield from memory_rows(figures, level, bounds)


# Memory clock gates on the routed slice and SRAM power in the sign-off run
def memory_rows(figures, level, bounds):
    activity = Activity(bounds.activity)
    power = Power(bounds.power)
    prefix = "memory_clock:"
    pins = sorted(key[2][len(prefix):] for key in figures.values if key[:2] == (level, "final") and key[2].startswith(prefix))

    def count():
        found = figures.number(level, "final", "memory_clock_pins")
        return f"{found:.0f} on {figures.number(level, 'final', 'srams'):.0f} SRAMs", \
            f"{bounds.memory_clock_pins}", found == bounds.memory_clock_pins and len(pins) == found
    yield "memory clock pins", "final", count

    for pin in pins:
        def gate(pin=pin):
            words = figures.text(level, "final", prefix + pin).split()
            if len(words) != 3:
                raise Missing(f"figure {prefix + pin} is '{' '.join(words)}'")
            cell, instance, distance = words
            limit = f"clock gate within {bounds.memory_gate_distance:g} um"
            if cell == "none":
                return "not driven", limit, False
            try:
                distance = float(distance)
            except ValueError:
                raise Missing(f"distance of {instance} is '{distance}'")
            text = f"{cell} {instance} at {distance:.1f} um"
            if not cell.startswith("ICG"):
                return f"{text}, not a clock gate", limit, False
            _, enable_duty = activity.pin(f"{instance}.ENA")
            clock_rate, _ = activity.pin(f"{instance}.CLK")
            gated_rate, _ = activity.pin(f"{instance}.GCLK")
            if clock_rate <= 0:
                raise Missing(f"{instance}.CLK does not toggle in the workload")
            text += f", enable high {100 * enable_duty:.1f}%, clocked in {100 * gated_rate / clock_rate:.1f}% of cycles"
            return text, limit, distance <= bounds.memory_gate_distance
        yield f"memory clock {pin}", "final", gate

    # Every SRAM of the layout and of the report
    def sram_names():
        names = set(power.srams())
        names.update(pin.rpartition("/")[0] for pin in pins)
        return sorted(names)
    try:
        names = sram_names()
    except Missing as error:
        names = []
        failure = str(error)
    else:
        failure = "no SRAM in the power report or the layout"
    if not names:
        def none():
            raise Missing(failure)
        yield "SRAM power", "signoff", none
    for name in names:
        def sram(name=name):
            value = power.total_mw(name)
            floor = bounds.sram_power_floor
            return f"{value:.2f} mW", f"at least {floor:g} mW", value >= floor
        yield f"SRAM power {name}", "signoff", sram


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", type=pathlib.Path, nargs="+",
                        help="files of figure lines; a later file's figure stands over an earlier one's")
    parser.add_argument("--slice-start-utilization", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        default=SLICE_START_UTILIZATION, help="bounds of the slice's starting utilization, in percent")
    parser.add_argument("--slice-die-ratio", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="bounds of the slice die's width over its height, which is not judged without them")
    parser.add_argument("--channel-max", type=float, default=CHANNEL_MAX_UM, metavar="UM",
                        help="widest channel between the slices of a row")
    parser.add_argument("--memory-clock-pins", type=int, metavar="COUNT",
                        help="memory clock pins of the slice, each of which must be driven by a clock gate; "
                             "without it the gates and the SRAM power are not judged")
    parser.add_argument("--memory-gate-distance", type=float, default=MEMORY_GATE_DISTANCE_UM, metavar="UM",
                        help="farthest that a memory clock gate may stand from its pin")
    parser.add_argument("--activity", type=pathlib.Path, action="append", default=[], metavar="FILE",
                        help="activity of the sign-off run's workload, as Tcl settings of ::so::activity")
    parser.add_argument("--power", type=pathlib.Path, action="append", default=[], metavar="FILE",
                        help="power of each instance in the sign-off run, as a table of tab-separated columns")
    parser.add_argument("--sram-power-floor", type=float, default=SRAM_POWER_FLOOR_MW, metavar="MW",
                        help="least power of each SRAM")
    arguments = parser.parse_args()
    figures = Figures(arguments.figures)

    table = []
    passed = 0
    failed = 0
    for level in LEVELS:
        for target, stage, measure in rows(figures, level, arguments):
            try:
                figure, limit, met = measure()
            except Missing as error:
                figure, limit, met = f"cannot be read: {error}", "", False
            if met is None:
                result = "reported"
            elif met:
                result = "pass"
                passed += 1
            else:
                result = "FAIL"
                failed += 1
            table.append((target, level, stage, figure, limit, result))

    headings = ("target", "level", "stage", "figure", "limit", "result")
    widths = [max(len(row[column]) for row in table + [headings]) for column in range(len(headings))]
    for row in [headings] + table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
