"""Memory clock gates against their port enables, from bench runs with tests/memory_gates_bind.sv."""

import argparse
import json
import pathlib
import re
import sys

GATE = re.compile(
    r"^memory_gate (\S+) (\S+) cycles=(\d+) enabled=(\d+) edges=(\d+) missed=(\d+) extra=(\d+) "
    r"repeated=(\d+) unknown=(\d+)$")
COUNTS = ("cycles", "enabled", "edges", "missed", "extra", "repeated", "unknown")
RUN = re.compile(r"^run (\S+), seed \d+, clk period ([0-9.]+) ns$")
EXIT = re.compile(r"^simulator exit (\d+)$")

# The checker's instance in each wrapper and the gate that it watches
GATE_NAMES = {"u_write_gate_check": "u_write_gate", "u_read_gate_check": "u_read_gate", "u_gate_check": "u_gate"}


# File list of the bench, the design and the simulation models, with the
# description's paths moved into a copy of its source folder
def file_list(arguments):
    design = json.loads(arguments.design.read_text())
    old, new = arguments.moved or ("", "")
    files = []
    for path in design["bench"]["files"] + design["files"]:
        if old and path.startswith(old.rstrip("/") + "/"):
            path = new.rstrip("/") + path[len(old.rstrip("/")):]
        files.append(path)
    files += arguments.add
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit("memory gates: no file " + ", ".join(missing))
    print("\n".join(files))


def design_tests(path):
    design = json.loads(path.read_text())
    tests = []
    for argument in design["bench"]["plusargs"]:
        if not argument.startswith("+test="):
            sys.exit(f"memory gates: {path} has a bench argument {argument} that is not a test")
        tests.append(argument[len("+test="):])
    return tests


# One bench run: its gates, the bench's own verdict, and what fails the run.
# The gates are counted whatever the verdict, but a run passes only with the
# bench's own BENCH PASS at its end and a clean exit of the simulator.
def read_run(path, test, period):
    faults = []
    gates = []
    if not path.is_file():
        return gates, "", [f"no log {path}"]
    run = None
    exit_code = None
    verdict = ""
    errors = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("memory_gate"):
            found = GATE.match(line)
            if not found:
                faults.append(f"unparsed line: {line}")
                continue
            instance = found.group(1).split(".")
            wrapper = ".".join(instance[2:-1])
            gate = GATE_NAMES.get(instance[-1], instance[-1])
            gates.append({"gate": f"{wrapper}.{gate}", "pin": found.group(2),
                          **dict(zip(COUNTS, (int(found.group(index)) for index in range(3, 10))))})
        elif RUN.match(line):
            run = RUN.match(line)
        elif EXIT.match(line):
            exit_code = int(EXIT.match(line).group(1))
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdict = line
        elif line.startswith("ERROR"):
            errors.append(line)
    if run is None:
        faults.append("the bench did not start")
    elif run.group(1) != test or abs(float(run.group(2)) - period) > 1e-6:
        faults.append(f"the run is {run.group(1)} at {run.group(2)} ns, not {test} at {period} ns")
    if not verdict:
        faults.append("the bench did not reach its end")
    elif "stopped after" in verdict:
        faults.append(f"the bench stopped early ({verdict})")
    elif verdict.startswith("BENCH FAIL"):
        faults.append(f"the bench failed ({verdict})")
    bench_failed = verdict.startswith("BENCH FAIL")
    other_errors = [line for line in errors if not (bench_failed and line.endswith(": bench failed"))]
    if exit_code is None:
        faults.append("the simulator did not finish")
    elif exit_code != 0 and (other_errors or not bench_failed):
        faults.append(f"the simulator exited with {exit_code}" + (f": {other_errors[0]}" if other_errors else ""))
    return gates, verdict, faults


def gate_faults(gate, extra_limit):
    faults = []
    if gate["cycles"] == 0:
        faults.append("no cycles")
    if gate["missed"]:
        faults.append(f"{gate['missed']} missed")
    if gate["repeated"]:
        faults.append(f"{gate['repeated']} cycles with more than one edge")
    if gate["extra"] > extra_limit:
        faults.append(f"{gate['extra']} extra")
    return faults


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="file list of the bench run")
    files.add_argument("design", type=pathlib.Path, help="design description")
    files.add_argument("--moved", nargs=2, metavar=("FROM", "TO"), help="source folder of the description and its copy")
    files.add_argument("--add", nargs="*", default=[], help="models and checks to compile with it")
    table = commands.add_parser("table", help="table of the runs")
    table.add_argument("logs", nargs="+", type=pathlib.Path, help="bench logs TEST.log")
    table.add_argument("--period", type=float, required=True, help="clk period of the runs, ns")
    table.add_argument("--pin", action="append", required=True, metavar="PIN=COUNT", help="gates that each run must show")
    table.add_argument("--extra-limit", type=int, default=0, help="extra open cycles allowed to a gate")
    table.add_argument("--gates", action="store_true", help="a row for every gate")
    table.add_argument("--all-tests-of", type=pathlib.Path, metavar="DESIGN", help="every bench test of it must have a log")
    arguments = parser.parse_args()
    if arguments.command == "files":
        file_list(arguments)
        return

    expected = {}
    for item in arguments.pin:
        pin, _, count = item.partition("=")
        expected[pin] = int(count)
    tests = [log.stem for log in arguments.logs]
    failed = 0
    print(f"memory clock gates on the RTL, clk period {arguments.period} ns, scan_en low")
    if arguments.all_tests_of:
        for test in design_tests(arguments.all_tests_of):
            if test not in tests:
                print(f"{test}: FAIL: no run, where the design description lists it")
                failed += 1

    header = f"{'test':18s} {'pin':5s} {'gates':>5s} {'cycles':>8s} {'enable high':>16s} {'edges':>8s} {'missed':>7s} {'extra':>6s}  result"
    if arguments.gates:
        header = f"{'gate':58s} {'pin':5s} {'cycles':>7s} {'enable high':>15s} {'edges':>7s} {'missed':>7s} {'extra':>6s}  result"
    print(header)
    totals = {"gates": 0, "missed": 0, "extra": 0}
    passed = 0
    for log, test in zip(arguments.logs, tests):
        gates, verdict, faults = read_run(log, test, arguments.period)
        for pin, count in expected.items():
            seen = sum(1 for gate in gates if gate["pin"] == pin)
            if seen != count:
                faults.append(f"{seen} {pin} gates, not {count}")
        for pin in sorted({gate["pin"] for gate in gates} - set(expected)):
            faults.append(f"gates on an unknown pin {pin}")
        for fault in faults:
            print(f"{test}: FAIL: {fault}")
        run_failed = bool(faults)

        if arguments.gates:
            for gate in gates:
                problems = gate_faults(gate, arguments.extra_limit)
                run_failed = run_failed or bool(problems)
                result = "FAIL: " + ", ".join(problems) if problems else "pass"
                print(f"{gate['gate']:58s} {gate['pin']:5s} {gate['cycles']:7d} {gate['enabled']:7d} "
                      f"{percent(gate['enabled'], gate['cycles']):6.1f}% {gate['edges']:7d} {gate['missed']:7d} "
                      f"{gate['extra']:6d}  {result}")
        else:
            for pin in expected:
                group = [gate for gate in gates if gate["pin"] == pin]
                problems = [(gate["gate"], gate_faults(gate, arguments.extra_limit)) for gate in group]
                problems = [f"{name} {', '.join(faults)}" for name, faults in problems if faults]
                sums = {name: sum(gate[name] for gate in group) for name in COUNTS}
                result = "pass" if group and not problems else "FAIL"
                if problems:
                    result += ": " + problems[0] + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")
                run_failed = run_failed or not group or bool(problems)
                print(f"{test:18s} {pin:5s} {len(group):5d} {sums['cycles']:8d} {sums['enabled']:8d} "
                      f"{percent(sums['enabled'], sums['cycles']):6.1f}% {sums['edges']:8d} {sums['missed']:7d} "
                      f"{sums['extra']:6d}  {result}")
        unknown = max((gate["unknown"] for gate in gates), default=0)
        if unknown and arguments.gates:
            print(f"{test}: up to {unknown} cycles a gate with scan_en or the enable unknown, not judged")
        totals["gates"] += len(gates)
        totals["missed"] += sum(gate["missed"] for gate in gates)
        totals["extra"] += sum(gate["extra"] for gate in gates)
        if run_failed:
            failed += 1
        else:
            passed += 1

    print(f"{totals['gates']} gates judged in {len(tests)} runs, {totals['missed']} missed accesses, "
          f"{totals['extra']} extra open cycles")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or totals["gates"] == 0 else 0)


if __name__ == "__main__":
    main()
