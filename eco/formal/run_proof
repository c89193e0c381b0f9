#!/usr/bin/env bash
# ============================================================================
# run_proof  Counter saturation proof on the ECO and release RTL
# ============================================================================
# The ECO's counters must be proved and the release counters, which wrap,
# must be refuted by top_hold alone. Any other outcome, a time-out or an
# undecided engine included, fails the run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${WORK_DIR:-$root/build/eco1/proof}
limit=${TASK_SECONDS:-300}

# Abc hangs with a long TMPDIR
export TMPDIR=/tmp

if [[ ! -f $root/build/eco1/rtl/rdv_counters.v ]]; then
    echo "run_proof: no patched RTL in build/eco1/rtl (make eco1-rtl)" >&2
    exit 1
fi
mkdir -p "$work"

# Task and expected status. A pdr task ending in a digit checks that counter
# alone.
tasks=(
    "patched_induction PASS"
    "patched_cover     PASS"
    "patched_pdr0      PASS"
    "patched_pdr1      PASS"
    "patched_pdr2      PASS"
    "patched_pdr3      PASS"
    "patched_pdr4      PASS"
    "release_induction FAIL"
    "release_pdr0      FAIL"
    "release_pdr1      FAIL"
    "release_pdr2      FAIL"
    "release_pdr3      FAIL"
    "release_pdr4      FAIL"
)

# ----------------------------------------------------------------------------
# Runs, two at a time
# ----------------------------------------------------------------------------
cd "$root/eco/formal"
running=0
for entry in "${tasks[@]}"; do
    read -r task expected <<< "$entry"
    (
        start=$SECONDS
        timeout "$limit" sby -f -d "$work/$task" eco1_counters.sby "$task" > "$work/$task.log" 2>&1
        echo "$? $((SECONDS - start))" > "$work/$task.exit"
    ) &
    running=$((running + 1))
    if (( running >= 2 )); then
        wait -n
        running=$((running - 1))
    fi
done
wait

# ----------------------------------------------------------------------------
# Outcomes
# ----------------------------------------------------------------------------
status=0
declare -A side_ok=([patched]=1 [release]=1)
declare -A side_note=([patched]="" [release]="")
declare -A side_seconds=([patched]=0 [release]=0)

for entry in "${tasks[@]}"; do
    read -r task expected <<< "$entry"
    side=${task%%_*}
    code=NONE
    seconds=0
    [[ -f $work/$task.exit ]] && read -r code seconds < "$work/$task.exit"
    outcome=$(grep -o 'DONE ([A-Z]*' "$work/$task.log" 2>/dev/null | tail -1 | cut -c7-)
    outcome=${outcome:-NONE}
    [[ $code == 124 ]] && outcome=TIMEOUT

    failed=$(sed -n 's/.*failed assertion eco1_counters\.\\\(g_check\[[0-9]\]\)\.g_selected\.\([a-z_]*\).*/\1.\2/p' \
        "$work/$task.log" 2>/dev/null | sort -u)
    verdict=ok
    if [[ $outcome != "$expected" ]]; then
        verdict=WRONG
    elif [[ $expected == FAIL ]]; then
        if [[ -z $failed ]] || grep -qv '\.top_hold$' <<< "$failed"; then
            verdict=WRONG
        elif [[ $task =~ pdr([0-4])$ ]] && grep -qv "^g_check\[${BASH_REMATCH[1]}\]" <<< "$failed"; then
            verdict=WRONG
        fi
    fi
    if [[ $verdict != ok ]]; then
        status=1
        side_ok[$side]=0
    fi

    printf '%-20s %-8s expected %-5s %-6s %4d s  %s\n' "$task" "$outcome" "$expected" "$verdict" "$seconds" \
        "$(echo $failed)"
    side_note[$side]="${side_note[$side]} ${task#*_}=$outcome"
    side_seconds[$side]=$((side_seconds[$side] + seconds))
done

echo
if [[ ${side_ok[patched]} == 1 ]]; then
    echo "VERDICT patched rdv_counters.v: PROVED, saturates (${side_note[patched]# }, ${side_seconds[patched]} s)"
else
    echo "VERDICT patched rdv_counters.v: WRONG, expected a proof (${side_note[patched]# })"
fi
if [[ ${side_ok[release]} == 1 ]]; then
    echo "VERDICT release rdv_counters.v: REFUTED by top_hold, wraps as expected (${side_note[release]# }, ${side_seconds[release]} s)"
else
    echo "VERDICT release rdv_counters.v: WRONG, expected a top_hold failure (${side_note[release]# })"
fi

exit $status
