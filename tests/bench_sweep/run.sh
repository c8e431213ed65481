#!/bin/bash
# ===========================================================================
# run.sh: the RTL bench's runs from many random starts
# ===========================================================================
# Usage: make bench-sweep [STARTS=N], or tests/bench_sweep/run.sh [N [RTL_FOLDER]]
# Run from the repository root. RTL_FOLDER replaces rtl/ in the file list.
#
# Each run of design.json's bench (every +test=) goes from zeros, from all
# ones, and from N random starts (random register values and $urandom
# seed 1 to N), as Verilator gives them. Sign-off runs three random starts
# on the netlists; this sweep looks for rarer misses on the RTL. A run passes
# when its last line (before the simulator's report) is BENCH PASS and no
# line holds BENCH FAIL or %Error.
# The runs in tests/bench_sweep/cases (TEST START reason) are added to these
# whatever N is. The misses listed in tests/bench_sweep/listed (TEST START
# reason) are reported as listed, and a START of * lists the run from every
# start; any other miss, or a listed one that now passes, fails the sweep.

set -u
starts=${1:-20}
rtl=${2:-rtl}
work=build/bench_sweep
listed=tests/bench_sweep/listed
cases=tests/bench_sweep/cases
jobs=${SWEEP_JOBS:-6}
verilator=${SIM_TWO_STATE:-verilator}
# The RTL bench is built with its fetch probes. SWEEP_DEFINES adds defines,
# such as +define+RELEASE_1_0 for the RTL of release 1.0.
defines="+define+RTL_PROBES ${SWEEP_DEFINES:-}"

fail() { echo "bench_sweep: FAIL ($1)"; exit 1; }

command -v "$verilator" > /dev/null || fail "$verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -f "$listed" ] || fail "$listed is missing"
[ -f "$cases" ] || fail "$cases is missing"
rm -rf "$work"
mkdir -p "$work/runs"

# File list and run names from design.json
python3 - "$rtl" > "$work/setup.sh" << 'PY' || fail "design.json could not be read"
import json, sys
rtl = sys.argv[1].rstrip('/')
d = json.load(open('design.json'))
files = [rtl + f[3:] if f.startswith('rtl/') else f for f in d['files']]
bench = d['bench']
tests = [p.split('=', 1)[1] for p in bench['plusargs'] if p.startswith('+test=')]
if len(tests) != len(bench['plusargs']):
    sys.exit('a run of design.json has plusargs other than +test=')
period = d['clocks'][0]['period_ns']
print('files="%s"' % ' '.join(files + bench['files']))
print('top=%s' % bench['top'])
print('tests="%s"' % ' '.join(tests))
print('period=%s' % period)
PY
. "$work/setup.sh"

# Run list: every test from each start, and the added cases
for test in $tests; do
    for start in zeros ones $(seq 1 "$starts"); do echo "$test $start"; done
done > "$work/list.txt"
while read -r test start reason; do
    case $test in ''|'#'*) continue ;; esac
    echo " $tests " | grep -q " $test " || fail "$cases names test=$test, which design.json does not run"
    case $start in
        zeros|ones|[1-9]|[1-9][0-9]|[1-9][0-9][0-9]) ;;
        *) fail "$cases gives start '$start' for test=$test" ;;
    esac
    echo "$test $start" >> "$work/list.txt"
done < "$cases"
sort -u "$work/list.txt" -o "$work/list.txt"

# Build: the cells that the RTL instantiates come from tb/cells
echo "bench_sweep: building the bench of $rtl"
"$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -j "$jobs" --output-groups "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" --top-module "$top" -o bench \
    -Itb/macros -Itb -I"$rtl" $defines tb/cells/*.sv $files > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the bench did not build"; }
[ -x "$work/obj/bench" ] || fail "no bench was built"

# Runs
one_run() {
    local test=$1 start=$2 args
    case $start in
        zeros) args="+verilator+rand+reset+0" ;;
        ones)  args="+verilator+rand+reset+1" ;;
        *)     args="+verilator+rand+reset+2 +verilator+seed+$start" ;;
    esac
    local log=$work/runs/$test.$start.log
    timeout 600 "$work/obj/bench" +test=$test +period_ns=$period $args > "$log" 2>&1
    local last
    # the simulator's own report lines start with '- '
    last=$(grep -v -E '^[[:space:]]*$|^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
        echo "$test $start pass"
    else
        echo "$test $start miss $(grep -m1 -E 'BENCH FAIL|%Error' "$log" | cut -c1-160)"
    fi
}
export -f one_run
export work period
xargs -P "$jobs" -n 2 bash -c 'one_run "$0" "$1"' < "$work/list.txt" | sort > "$work/results.txt"

expected=$(wc -l < "$work/list.txt")
got=$(wc -l < "$work/results.txt")
[ "$got" -eq "$expected" ] || fail "$got results for $expected runs"

# Judgement against the listed misses
status=0
while read -r test start verdict rest; do
    case $verdict in
        pass|miss) ;;
        *) echo "bench_sweep: unparsed result: $test $start $verdict"; status=1; continue ;;
    esac
    if grep -q -E "^$test ($start|\*) " "$listed"; then
        if [ "$verdict" = miss ]; then
            echo "listed miss: $test from start $start: $rest"
        else
            echo "bench_sweep: listed miss $test $start now passes: remove it from $listed"
            status=1
        fi
    elif [ "$verdict" = miss ]; then
        echo "MISS: $test from start $start: $rest"
        status=1
    fi
done < "$work/results.txt"

passed=$(grep -c ' pass$' "$work/results.txt")
echo "bench_sweep: $passed of $got runs passed ($(echo $tests | wc -w) tests, zeros, ones and $starts random starts, and $cases)"
[ $status -eq 0 ] || fail "see the lines above; logs in $work/runs"
echo "bench_sweep: PASS"
