"""First core clock cycle in which two port traces of one bench run differ (tests/bench_port_trace.sv)."""

import argparse
import pathlib
import sys


def read_trace(path):
    if not path.is_file():
        sys.exit(f"port trace: no log {path}")
    cycles = []
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("port_trace "):
            fields = line.split()
            try:
                ports = dict(field.split("=", 1) for field in fields[2:])
                cycles.append((int(fields[1]), ports))
            except ValueError:
                sys.exit(f"port trace: unparsed line in {path}: {line}")
    if not cycles:
        sys.exit(f"port trace: {path} holds no trace line")
    return cycles


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("first", type=pathlib.Path)
parser.add_argument("second", type=pathlib.Path)
parser.add_argument("--names", nargs=2, default=["first", "second"])
arguments = parser.parse_args()


# A digit that one simulator holds unknown (x or z: the project's simulator
# starts registers and memories unknown, Verilator at a value) matches any
# digit of the other
def same(value, other):
    if value is None or other is None or len(value) != len(other):
        return value == other
    return all(a == b or a in "xzXZ" or b in "xzXZ" for a, b in zip(value, other))


first, second = read_trace(arguments.first), read_trace(arguments.second)
print(f"port traces: {len(first)} falling edges under {arguments.names[0]}, {len(second)} under {arguments.names[1]}")
for (cycle, ports), (other_cycle, other_ports) in zip(first, second):
    if cycle != other_cycle or set(ports) != set(other_ports) or \
            not all(same(ports[name], other_ports[name]) for name in ports):
        names = list(ports) + [name for name in other_ports if name not in ports]
        print(f"first difference at the falling edge of cycle {cycle} ({arguments.names[0]}) "
              f"and {other_cycle} ({arguments.names[1]})")
        for name in names:
            if not same(ports.get(name), other_ports.get(name)):
                print(f"  {name}: {ports.get(name)} against {other_ports.get(name)}")
        sys.exit(1)
if len(first) != len(second):
    print(f"the traces agree for {min(len(first), len(second))} falling edges, then one ends")
    sys.exit(1)
print("the traces agree at every falling edge")
