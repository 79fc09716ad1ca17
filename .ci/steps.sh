#!/usr/bin/env bash
# The project's test steps: sign-off of the sources, the partition through its clock tree, and own checks
set -u -o pipefail

cd "$(dirname "$0")/.."
CI_MIN_FREE_GB=${CI_MIN_FREE_GB:-10}
mkdir -p build/ci
LOGS=build/ci
passed=0
failed=0
failures=()

note() {
    printf '%s\n' "$*"
}

# A step passes only on exit 0. Its output goes to its own log, and a failure prints the log's end.
step() {
    local name=$1
    shift
    local started=$SECONDS
    "$@" > "$LOGS/$name.log" 2>&1
    judge "$name" $? $started
}

# A step started in the background is judged when it ends.
begin() {
    local name=$1
    shift
    "$@" > "$LOGS/$name.log" 2>&1 &
    eval "pid_$name=$! started_$name=$SECONDS"
}

finish() {
    local name=$1
    local pid started
    eval "pid=\$pid_$name started=\$started_$name"
    wait "$pid"
    judge "$name" $? "$started"
}

judge() {
    local name=$1 code=$2 started=$3
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        note "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        note "FAIL $name (exit $code, $((SECONDS - started)) s, log $LOGS/$name.log)"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# A step whose input is missing fails with the reason, and is never skipped.
needs() {
    local missing=()
    for file in "$@"; do
        [ -e "$file" ] || missing+=("$file")
    done
    if [ ${#missing[@]} -gt 0 ]; then
        echo "missing: ${missing[*]}"
        return 1
    fi
}

installed() {
    for command in "$@"; do
        command -v "$command" > /dev/null || { echo "$command is not installed"; return 1; }
    done
}

# tools and packages
setup() {
    installed python3 make signoff yosys openroad sta verilator || return 1
    # The steps write about 3 GB here, and a compiler that runs out of disk fails with no reason shown.
    local free_gb
    free_gb=$(df -Pk build | awk 'NR == 2 { print int($4 / 1048576) }')
    [ -n "$free_gb" ] || { echo "free disk space of build/ could not be read"; return 1; }
    echo "free disk space of build/: $free_gb GB"
    [ "$free_gb" -ge "$CI_MIN_FREE_GB" ] || { echo "under $CI_MIN_FREE_GB GB free for build/"; return 1; }
    [ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set"; return 1; }
    python3 -m pytest --version > /dev/null 2>&1 || python3 -m pip install --quiet --no-cache-dir pytest || return 1
    python3 -m pytest --version
}

# The draws of mutants are the longest steps, so they get most of the threads.
bench() {
    local level=$1 jobs=$2
    needs "signoff/$level.toml" || return 1
    signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs" --out "build/ci/signoff_$level"
}

# The 1.25 GHz grade runs the same RTL with core_clk at 0.8 ns. The top's bench runs there too; coverage and
# mutants are those of the 1.125 GHz runs, and the partition's bench is the top's bench again.
bench_only() {
    local level=$1 jobs=$2
    needs "signoff/$level.toml" || return 1
    signoff run "signoff/$level.toml" --only lock,design,bench -j "$jobs" --out "build/ci/signoff_$level"
}

lock_only() {
    local level=$1
    needs "signoff/$level.toml" || return 1
    signoff run "signoff/$level.toml" --only lock,design --out "build/ci/lock_$level"
}

# Design files of the 1.25 GHz grade against the ones they are made from
grade_designs() {
    needs Makefile || return 1
    make check-designs
}

early() {
    local level=$1 layout=$2
    needs "signoff/$level.toml" "$layout" || return 1
    signoff run "signoff/$level.toml" --early "$layout" -j 4 --out "build/ci/early_$level"
}

flow_through_placement() {
    needs Makefile || return 1
    make ci-flow
}

equivalence() {
    needs build/rbp_port/cts.def || return 1
    make equivalence-port
}

top_synthesis() {
    needs Makefile || return 1
    make synth-top
}

floorplan_scan() {
    needs build/rbp_port/cts.def flow/rbp_port.mk signoff/pending || return 1
    python3 checks/floorplan_scan.py --level rbp_port --def build/rbp_port/cts.def --settings flow/rbp_port.mk --pending signoff/pending
}

scan_shift() {
    needs build/rbp_port/cts.def || return 1
    make scan-sim-port STAGE=cts && make scan-sim-bad STAGE=cts
}

reset_unknowns() {
    needs tb/scan.mk || return 1
    make xcheck && make xcheck-bad
}

# The drop counters' carry after 65,535 drops, which the sign-off's list leaves out (tb/bench.mk), and the snoop
# flood under the wrapper that counts waits at the partitions' pins, on one build of the bench
own_bench_runs() {
    needs tb/bench.mk tb/tb_pop_pins.sv || return 1
    make bench BENCH_TESTS="drop_counts snoop_flood" BENCH_DIR=build/ci/own_bench
}

buffer_resets() {
    needs tests/unit/buffer/Makefile || return 1
    make -f tests/unit/buffer/Makefile
}

# The partition's and the top control's unit tests, with the response path's bad cases
port_unit() {
    needs tests/unit/port/Makefile || return 1
    make -f tests/unit/port/Makefile BUILD=build/ci/unit_port && make -f tests/unit/port/Makefile BUILD=build/ci/unit_port bad-offset bad-discard bad-abort-read
}

top_control_unit() {
    needs tests/unit/top_control/Makefile || return 1
    make -C tests/unit/top_control && make -C tests/unit/top_control bad-offset bad-drop
}

# The free-space tracker's release buffer, with a bad copy whose first entry never matches a repeated queue
free_space_unit() {
    needs tests/unit/free_space/Makefile || return 1
    make -f tests/unit/free_space/Makefile BUILD=build/ci/unit_free_space && make -f tests/unit/free_space/Makefile BUILD=build/ci/unit_free_space bad-match
}

pop_flood_unit() {
    needs tests/unit/pop_flood/Makefile || return 1
    make unit-pop-flood
}

# Pointer resets with messages in flight, at two and four banks, with the bad copy of the egress check
pointer_reset_unit() {
    needs tests/unit/top_datapath/Makefile || return 1
    make -f tests/unit/top_datapath/Makefile BUILD=build/ci/unit_top_datapath pointer-reset pointer-reset-bad
}

model_tests() {
    needs tests || return 1
    python3 -m pytest -q -p no:cacheprovider tests
}

own_check_cases() {
    python3 checks/run_cases.py
}

step setup setup

# sources: the lock of all four configurations, the design, bench, coverage and mutants of both levels at
# 1.125 GHz, and the design of both and the top's bench at 1.25 GHz, beside the flow
step lock signoff lock
step lock_rbp_port_1250 lock_only rbp_port_1250
step grade_designs grade_designs
begin bench_rbp_top bench rbp_top 6

# The top's draw of mutants is the longest chain, so everything started after it runs at nice 5.
renice -n 5 -p $$ > /dev/null 2>&1 || true
begin bench_rbp_port bench rbp_port 5
begin bench_rbp_top_1250 bench_only rbp_top_1250 2
begin own_bench_runs own_bench_runs

# the partition through its clock tree, where the scan chains are stitched, its equivalence and both levels' constraints
step flow_through_placement flow_through_placement
step equivalence equivalence
step early_rbp_port_1250 early rbp_port_1250 build/rbp_port/cts.def
step top_synthesis top_synthesis
step early_rbp_top_1250 early rbp_top_1250 build/rbp_top/synth.v
step floorplan_scan floorplan_scan
step scan_shift scan_shift
step reset_unknowns reset_unknowns
step buffer_resets buffer_resets
step pop_flood_unit pop_flood_unit
step port_unit port_unit
step top_control_unit top_control_unit
step free_space_unit free_space_unit
step pointer_reset_unit pointer_reset_unit

# own checks and the reference model
step model_tests model_tests
step own_check_cases own_check_cases

finish bench_rbp_top
finish bench_rbp_port
finish bench_rbp_top_1250
finish own_bench_runs

if [ $failed -gt 0 ]; then
    note "failed steps: ${failures[*]}"
fi
note "$passed passed, $failed failed"
[ $failed -eq 0 ]
