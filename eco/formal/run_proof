#!/usr/bin/env bash
# ============================================================================
# run_proof  Proofs of STATUS.SATURATED on the eco2 RTL
# ============================================================================
# Every task must end in its expected outcome, PASS unless EXPECT=FAIL. A
# time-out, an error, an undecided engine or a missing log fails the run,
# and so does a FAIL that names no assertion or cover.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/eco2/proof}
limit=${TASK_SECONDS:-120}
jobs=${JOBS:-2}
expect=${EXPECT:-PASS}
RTL_DIR=$(cd "${RTL_DIR:-$root/build/eco2/rtl}" && pwd) || exit 1
release=$(cd "${RELEASE_RTL_DIR:-$root/rtl}" && pwd) || exit 1
export RTL_DIR

# Abc hangs with a long TMPDIR
export TMPDIR=/tmp

for file in rdv_counters.v rdv_axi_slave.v rdv_clock_gate.v; do
    for dir in "$RTL_DIR" "$release"; do
        if [[ ! -f $dir/$file ]]; then
            echo "run_proof: $dir/$file is missing" >&2
            exit 1
        fi
    done
done
rm -rf "$work"
mkdir -p "$work/release"
work=$(cd "$work" && pwd)

# ----------------------------------------------------------------------------
# Ports of the RTL under test
# ----------------------------------------------------------------------------
# Release 1.3 has neither SATURATED port. RTL with one port and not the
# other is refused.
counter_port=0
slave_port=0
grep -Eq '^\s*output\s+wire\s+saturated\b' "$RTL_DIR/rdv_counters.v" && counter_port=1
grep -Eq '^\s*input\s+wire\s+reg_saturated\b' "$RTL_DIR/rdv_axi_slave.v" && slave_port=1
if [[ $counter_port != "$slave_port" ]]; then
    echo "run_proof: $RTL_DIR has the SATURATED port on one module only" >&2
    exit 1
fi
export SATURATED_PORTS=$counter_port

# ----------------------------------------------------------------------------
# Release 1.3 under its own module names
# ----------------------------------------------------------------------------
for module in rdv_counters rdv_axi_slave rdv_clock_gate; do
    sed -e "s/^module $module (/module ${module}_release (/" \
        -e 's/^\( *\)rdv_clock_gate u_/\1rdv_clock_gate_release u_/' \
        "$release/$module.v" > "$work/release/${module}_release.v"
done

# One module line in each file, and one line for each of the 7 gates
renamed=$(cat "$work"/release/*_release.v | grep -c '^module .*_release (\|rdv_clock_gate_release u_')
if [[ $renamed != 10 ]]; then
    echo "run_proof: renamed $renamed lines in the copies of $release, expected 10" >&2
    exit 1
fi
export RELEASE_DIR=$work/release

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Task names given as arguments run those tasks only
tasks=(status status_cover miter miter_cover)
(( $# > 0 )) && tasks=("$@")

cd "$root/eco/formal"
running=0
for task in "${tasks[@]}"; do
    case $task in
        status*) file=status_saturated.sby ;;
        miter*)  file=release_miter.sby ;;
        *) echo "run_proof: no task $task" >&2; exit 1 ;;
    esac
    (
        start=$SECONDS
        timeout "$limit" sby -f -d "$work/$task" "$file" "$task" > "$work/$task.log" 2>&1
        echo "$? $((SECONDS - start))" > "$work/$task.exit"
    ) &
    running=$((running + 1))
    if (( running >= jobs )); then
        wait -n
        running=$((running - 1))
    fi
done
wait

# ----------------------------------------------------------------------------
# Outcomes
# ----------------------------------------------------------------------------
status=0
summary=""
total=0

for task in "${tasks[@]}"; do
    code=NONE
    seconds=0
    [[ -f $work/$task.exit ]] && read -r code seconds < "$work/$task.exit"
    outcome=$(grep -o 'DONE ([A-Z]*' "$work/$task.log" 2>/dev/null | tail -1 | cut -c7-)
    outcome=${outcome:-NONE}
    [[ $code == 124 ]] && outcome=TIMEOUT

    # Failed assertions and unreached covers, by name
    names=$(sed -n -e 's/.*summary: *failed assertion [a-z_]*\.\([^ ]*\) at .*/\1/p' \
                   -e 's/.*Unreached cover statement at [a-z_]*: \([^ ]*\).*/\1/p' \
        "$work/$task.log" 2>/dev/null | sort -u | tr '\n' ' ')
    names=${names% }

    # A proof must also name k-induction, and a refutation needs a name
    verdict=ok
    if [[ $expect == PASS ]]; then
        if [[ $outcome != PASS || $code != 0 ]]; then
            verdict=WRONG
        elif [[ $task != *_cover ]] && ! grep -q 'successful proof by k-induction' "$work/$task.log"; then
            verdict=WRONG
        fi
    elif [[ $outcome != FAIL || -z $names ]]; then
        verdict=WRONG
    fi
    [[ $verdict == ok ]] || status=1

    printf '%-12s %-8s expected %-5s %-6s %4d s  %s\n' "$task" "$outcome" "$expect" "$verdict" "$seconds" "$names"
    summary="$summary $task=$outcome"
    total=$((total + seconds))
done

echo
if [[ $status == 0 && $expect == PASS ]]; then
    echo "PROOF PASS: $RTL_DIR ($(echo $summary), $total s of task time)"
elif [[ $status == 0 ]]; then
    echo "PROOF REFUTED as expected: $RTL_DIR ($(echo $summary))"
else
    echo "PROOF FAIL: $RTL_DIR ($(echo $summary), expected $expect)"
fi
exit $status
