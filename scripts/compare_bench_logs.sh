#!/bin/bash
# Compares every run's log of two testbench runs: compare_bench_logs.sh OLD_DIR NEW_DIR
# The simulator's wall and cpu times and the source line of $finish are left out of both. The
# core_reset pulse lines, which the testbench prints from release 1.2 on, are left out of the new
# log only where the old one has none.
set -u
old=$1
new=$2
runs=0
differ=0
clean() {
  sed -E -e 's/; walltime .*//' -e '/^- Verilator: cpu /d' -e 's/^- .*:[0-9]+: Verilog /- Verilog /' "$1"
}
for log in "$old"/run.*.log; do
  test -f "$log" || { echo "no run logs in $old"; exit 1; }
  name=$(basename "$log")
  runs=$((runs + 1))
  pulses=$(grep -c '^core_reset pulse ' "$log")
  if [ ! -f "$new/$name" ]; then
    echo "missing $name"
    differ=$((differ + 1))
  elif [ "$pulses" -gt 0 ] && diff <(clean "$log") <(clean "$new/$name") > /dev/null; then
    echo "same $name, $pulses pulse lines in both"
  elif [ "$pulses" -eq 0 ] && diff <(clean "$log") <(clean "$new/$name" | grep -v '^core_reset pulse ') > /dev/null; then
    echo "same $name, $(grep -c '^core_reset pulse ' "$new/$name") pulse lines added"
  else
    echo "differs $name"
    differ=$((differ + 1))
  fi
done
echo "$runs runs, $differ differ"
test "$differ" -eq 0
