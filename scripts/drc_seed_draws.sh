#!/bin/bash
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 CONFIG BASE_OUT ECO_BUILD" >&2
    exit 2
fi
config=$1
base=$2
eco=$3
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_JOBS:-4}
last_seed=${LAST_SEED:-10}
python=${PYTHON_EXE:-python3}
cover=(
    "$python" "$(dirname "$0")/drc_window_cover.py"
    --def "$eco/final.def" --gds "$eco/final.gds" --changed "$eco/changed_nets.txt"
)
draws=(--draw "base=$base")

# DRAWS
# Each seed's run starts only when the draws so far leave a window of the
# changed nets unjudged. Status 2 of the cover check is a draw that cannot be
# used, which ends the loop at once.
"${cover[@]}" --complete "${draws[@]}"
state=$?
seed=1
while [ $state -eq 1 ] && [ $seed -le "$last_seed" ]; do
    out=${base}_drc_seed_$seed
    mkdir -p "$(dirname "$out")"
    echo "drc seeds: seed $seed into $out"
    "$signoff" run "$config" --only drc --seed "$seed" -j "$jobs" --out "$out" > "$out.log" 2>&1
    echo "drc seeds: seed $seed ended with status $?, log in $out.log"
    draws+=(--draw "$seed=$out")
    "${cover[@]}" --complete "${draws[@]}"
    state=$?
    seed=$((seed + 1))
done

# REPORT
mkdir -p "$eco/reports"
"${cover[@]}" "${draws[@]}" --out "$eco/reports/drc_seeds.txt"
