"""The bench's printed lines under the project's simulator and under Verilator, run by run.

Each run of a design description's bench is simulated by both, from the same
sources, test, seed and clock period. A run passes only when both logs end with
the bench's BENCH PASS and a clean exit and the bench's lines are the same in
both. Lines that a simulator prints of its own (its warnings, Verilator's
report block) are set aside first, and each kind is counted in the table.
"""

import argparse
import json
import pathlib
import re
import sys

EXIT = re.compile(r"^simulator exit (\d+)$")
# Lines of the simulators themselves, not of the bench
OWN_LINES = {
    "poppy": re.compile(r"^\S+:\d+: (warning|note): "),
    "verilator": re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )"),
}
SIMULATORS = ("poppy", "verilator")


def design_tests(path):
    design = json.loads(path.read_text())
    tests = []
    for argument in design["bench"]["plusargs"]:
        if not argument.startswith("+test="):
            sys.exit(f"bench simulators: {path} has a bench argument {argument} that is not a test")
        tests.append(argument[len("+test="):])
    if not tests:
        sys.exit(f"bench simulators: {path} lists no bench run")
    return tests


def period(arguments):
    design = json.loads(arguments.design.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"bench simulators: {arguments.design} has no single clock clk")
    print(f"{clocks[0]['period_ns']:g}")


def tests(arguments):
    print(" ".join(design_tests(arguments.design)))


# A log's bench lines, its verdict, its exit and the simulator's own lines
def read_log(path, simulator):
    if not path.is_file():
        return None
    lines = []
    own = 0
    exit_code = None
    for line in path.read_text(errors="replace").splitlines():
        match = EXIT.match(line)
        if match:
            exit_code = int(match.group(1))
        elif OWN_LINES[simulator].match(line):
            own += 1
        else:
            lines.append(line)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    return {"lines": lines, "own": own, "exit": exit_code, "verdict": verdict}


def compare(arguments):
    names = design_tests(arguments.design)
    faults = 0
    print(f"bench runs of {arguments.design} at {arguments.name}")
    print(f"{'run':<18} {'lines':>6} {'own lines':>10}  {'project':<12} {'Verilator':<12} result")
    for test in names:
        logs = {simulator: read_log(arguments.logs / f"{test}.{simulator}.log", simulator) for simulator in SIMULATORS}
        problems = []
        for simulator, log in logs.items():
            if log is None:
                problems.append(f"no {simulator} log")
            elif log["exit"] is None:
                problems.append(f"{simulator} log has no exit line")
            elif log["exit"] != 0:
                problems.append(f"{simulator} exit {log['exit']}")
            if log is not None and log["verdict"] != "BENCH PASS":
                problems.append(f"{simulator}: {log['verdict']}")
        if logs["poppy"] is not None and logs["verilator"] is not None:
            first, second = logs["poppy"]["lines"], logs["verilator"]["lines"]
            for number, (left, right) in enumerate(zip(first, second), 1):
                if left != right:
                    problems.append(f"line {number} differs: '{left}' against '{right}'")
                    break
            else:
                if len(first) != len(second):
                    problems.append(f"{len(first)} bench lines against {len(second)}")
        count = len(logs["poppy"]["lines"]) if logs["poppy"] else 0
        own = "/".join(str(logs[simulator]["own"]) if logs[simulator] else "-" for simulator in SIMULATORS)
        verdicts = [logs[simulator]["verdict"] if logs[simulator] else "no log" for simulator in SIMULATORS]
        result = "same" if not problems else "FAIL: " + "; ".join(problems)
        faults += bool(problems)
        print(f"{test:<18} {count:>6} {own:>10}  {verdicts[0]:<12} {verdicts[1]:<12} {result}")
    print(f"bench simulators {arguments.name}: {len(names)} runs, {len(names) - faults} the same and passed, "
          f"{faults} failed")
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, action in (("period", period), ("tests", tests)):
        command = commands.add_parser(name)
        command.add_argument("design", type=pathlib.Path)
        command.set_defaults(action=action)
    command = commands.add_parser("compare")
    command.add_argument("design", type=pathlib.Path)
    command.add_argument("logs", type=pathlib.Path)
    command.add_argument("--name", required=True)
    command.set_defaults(action=compare)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
