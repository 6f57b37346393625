#!/usr/bin/env bash
# Landing checks; prints 'N passed, N failed' and fails if any step fails.
set -u
cd "$(dirname "$0")/.."

# THREADS
# Steps run side by side, each on a fixed thread count, and a step starts only
# while the running ones leave it room within CI_THREADS (15 on the CI machine).
# The mutants are the longest step and take 10 from the start, although two
# preparation processes of the command fill their first eleven minutes. The
# partition's placement and views and the top's synthesis and placement follow
# one another on 4, and the top's early run takes 3, since its audits run one
# at a time.
# The partition's mutants borrow 8 of the top mutant step's threads: they
# start with it and run inside its preparation (two processes for about
# eleven minutes), and end before its mutant runs take all ten.
# The function, model, equivalence and partition early steps take 1 each in
# what is left. The long bench step takes 2 and builds the RTL bench and its
# mutant side by side, one thread each, once the early runs leave room.
CI_THREADS=${CI_THREADS:-15}
MUTANT_JOBS=${MUTANT_JOBS:-10}
PARTITION_MUTANT_JOBS=${PARTITION_MUTANT_JOBS:-8}
FLOW_JOBS=${FLOW_JOBS:-4}
EARLY_JOBS=${EARLY_JOBS:-3}
CHECK_JOBS=${CHECK_JOBS:-1}
LONG_BENCH_JOBS=${LONG_BENCH_JOBS:-2}
LOG_DIR=build/ci
TAIL_LINES=${TAIL_LINES:-40}

# STEP COMMANDS
# Each step writes to its own log, STEP_LOG, so the verdict is its last line.
# A run passes on SIGNOFF PARTIAL, or OPEN where only pending items fail.
signoff_only() {
    local config=$1 checks=$2 out=$3 jobs=$4
    signoff run "$config" --only "$checks" --out "$out" -j "$jobs" || return 1
    tail -n 1 "$STEP_LOG" | grep -Eq '^SIGNOFF (PARTIAL|PASS|OPEN)'
}

early() {
    local config=$1 database=$2 out=$3 jobs=$4
    test -f "$database" || { echo "early: $database is missing"; return 1; }
    signoff run "$config" --early "$database" --out "$out" -j "$jobs" || return 1
    tail -n 1 "$STEP_LOG" | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'
}

# STEPS
# name, threads, steps it needs, command; listed in the order they are started
# when threads are free.
names=()
declare -A threads needs command state started seconds pids lender borrowed
add() {
    local name=$1
    names+=("$name")
    threads[$name]=$2
    needs[$name]=$3
    shift 3
    command[$name]="$*"
    state[$name]=waiting
}

add mutants-fxrx "$MUTANT_JOBS" "" \
    signoff_only signoff/fxrx.toml mutants "$LOG_DIR/mutants-fxrx" "$MUTANT_JOBS"
# The partition's mutants, in threads lent by mutants-fxrx while that
# prepares (see THREADS)
add mutants-fxrx_intf "$PARTITION_MUTANT_JOBS" "" \
    signoff_only signoff/fxrx_intf.toml mutants "$LOG_DIR/mutants-fxrx_intf" "$PARTITION_MUTANT_JOBS"
lender[mutants-fxrx_intf]=mutants-fxrx

# Partition flow through placement, with its constraint and floorplan checks
add partition-place "$FLOW_JOBS" "" make ci-partition NUM_CORES="$FLOW_JOBS"
add partition-views "$FLOW_JOBS" "partition-place" make fxrx_intf-views NUM_CORES="$FLOW_JOBS"

# The top's constraints name scan flops, which synthesis does not map, so its
# early run needs the placed top with its chains stitched. The top's synthesis
# stamp holds NUM_CORES, so every make call on the top passes the same count,
# or it would synthesize and place again.
add top-synthesis "$FLOW_JOBS" "" make fxrx-synth NUM_CORES="$FLOW_JOBS"
add top-place "$FLOW_JOBS" "top-synthesis partition-views" make fxrx-place NUM_CORES="$FLOW_JOBS"
add early-fxrx "$EARLY_JOBS" "top-place" \
    early signoff/fxrx.toml build/fxrx/3_place.def "$LOG_DIR/early-fxrx" "$EARLY_JOBS"
add top-floorplan 1 "top-place" make fxrx-check-floorplan NUM_CORES="$FLOW_JOBS"

# Checks beside the flow
add lock 1 "" signoff lock
add early-fxrx_intf "$CHECK_JOBS" "partition-place" \
    early signoff/fxrx_intf.toml build/fxrx_intf/3_place.def "$LOG_DIR/early-fxrx_intf" "$CHECK_JOBS"
add partition-equivalence "$CHECK_JOBS" "partition-place" \
    make fxrx_intf-equiv-place NUM_CORES="$CHECK_JOBS"
add function-fxrx "$CHECK_JOBS" "" \
    signoff_only signoff/fxrx.toml lock,design,bench,coverage "$LOG_DIR/function-fxrx" "$CHECK_JOBS"
add function-fxrx_intf "$CHECK_JOBS" "" \
    signoff_only signoff/fxrx_intf.toml lock,design,bench "$LOG_DIR/function-fxrx_intf" "$CHECK_JOBS"
add model 1 "" python3 -m pytest -q tests
add bench-long "$LONG_BENCH_JOBS" "" make -j "$LONG_BENCH_JOBS" bench-long bench-mutant BENCH_THREADS=1

# SCHEDULER
passed=0
failed=0
free=$CI_THREADS
running=0
begin=$SECONDS
mkdir -p "$LOG_DIR"

finish() {
    local name=$1 verdict=$2 note=${3:-}
    state[$name]=$verdict
    seconds[$name]=$((SECONDS - ${started[$name]:-$SECONDS}))
    echo "=== $name: $verdict (${seconds[$name]} s)$note"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        if [ -f "$LOG_DIR/$name.log" ]; then
            echo "--- last lines of $LOG_DIR/$name.log"
            tail -n "$TAIL_LINES" "$LOG_DIR/$name.log" | sed 's/^/    /'
        fi
    fi
}

while :; do
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        for need in ${needs[$name]}; do
            case ${state[$need]} in
                PASS) ;;
                FAIL) ready=0; finish "$name" FAIL ", not run: $need failed"; break ;;
                *) ready=0 ;;
            esac
        done
        [ "$ready" -eq 1 ] || continue
        # A step with a lender waits for it to start, and runs in its threads
        # while it runs; once the lender has ended, it needs threads of its own.
        host=${lender[$name]:-}
        borrowed[$name]=0
        if [ -n "$host" ]; then
            case ${state[$host]} in
                waiting) continue ;;
                running) [ "${threads[$name]}" -le "${threads[$host]}" ] && borrowed[$name]=1 ;;
            esac
        fi
        if [ "${borrowed[$name]}" -eq 0 ]; then
            [ "${threads[$name]}" -le "$free" ] || continue
            free=$((free - threads[$name]))
        fi
        running=$((running + 1))
        state[$name]=running
        started[$name]=$SECONDS
        echo "--- $name: started, ${threads[$name]} threads$([ "${borrowed[$name]}" -eq 1 ] && echo " of $host's"), at $((SECONDS - begin)) s"
        (
            export STEP_LOG=$LOG_DIR/$name.log
            echo "$ ${command[$name]}"
            eval "${command[$name]}"
        ) > "$LOG_DIR/$name.log" 2>&1 < /dev/null &
        pids[$!]=$name
    done
    [ "$running" -eq 0 ] && break

    wait -n -p done_pid
    status=$?
    name=${pids[$done_pid]}
    unset "pids[$done_pid]"
    [ "${borrowed[$name]:-0}" -eq 1 ] || free=$((free + threads[$name]))
    running=$((running - 1))
    if [ "$status" -eq 0 ]; then
        finish "$name" PASS
    else
        finish "$name" FAIL
    fi
done

# A step that never found room fails too
for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] && finish "$name" FAIL ", not run: needs ${threads[$name]} threads"
done

# SUMMARY
echo
for name in "${names[@]}"; do
    printf '%-22s %-4s %5s s\n' "$name" "${state[$name]}" "${seconds[$name]}"
done
echo "all steps in $((SECONDS - begin)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
