#!/usr/bin/env bash
# Icarus run of one check's testbench: simulate.sh RUN WORD ROOTS FILE... [-- PLUSARG...]
# ROOTS are the top modules, comma-separated. The run passes when the log's
# last verdict line is "WORD PASS", or with WORD "-" when it ends normally.
set -uo pipefail

run=$1
word=$2
roots=()
for root in ${3//,/ }; do
    roots+=(-s "$root")
done
shift 3
files=()
while [[ $# -gt 0 && $1 != -- ]]; do
    files+=("$1")
    shift
done
[[ $# -gt 0 ]] && shift
mkdir -p "$(dirname "$run")"

if ! iverilog -g2012 -o "$run.vvp" "${roots[@]}" "${files[@]}" > "$run.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$run.compile.log" | head -20
    echo "$(basename "$run"): FAIL, Icarus could not build the testbench; see $run.compile.log"
    exit 1
fi

vvp -n "$run.vvp" "$@" > "$run.log" 2>&1
status=$?
rm -f "$run.vvp"
if [[ $word == - ]]; then
    if [[ $status -ne 0 ]] || ! grep -q "\$finish called" "$run.log"; then
        echo "$(basename "$run"): FAIL, the simulation stopped; see $run.log"
        exit 1
    fi
    exit 0
fi
grep -E "^[a-z_ ]+: " "$run.log" | grep -v "\$finish" | head -40
verdict=$(grep -E "^$word (PASS|FAIL)" "$run.log" | tail -1)
if [[ $status -ne 0 || $verdict != "$word PASS" ]]; then
    echo "$(basename "$run"): FAIL${verdict:+, $verdict}; see $run.log"
    exit 1
fi
echo "$(basename "$run"): PASS"
