#!/usr/bin/env bash
# Builds the layout, runs the sign-off and the project's own checks, and closes with one verdict line.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/signoff-own
mkdir -p "$build"
pending=signoff/pending
failed=0
open=0

# LAYOUT
if ! make gds views; then
    echo "signoff: the layout did not build, so nothing was judged"
    exit 1
fi

# SIGN-OFF COMMAND
# It runs in the background while the own checks below run, and is judged after them. RECORD=1 renews
# runs/signoff.csv from this run's figures. The layout is built by then, so the checks take eight
# of the machine's cores (R10's run at four took 1 h 25 min).
record=()
if [ "${RECORD:-0}" = 1 ]; then record=(--record); fi
signoff run signoff/afe.toml -j 8 "${record[@]}" > "$build/signoff.log" 2>&1 &
signoff_pid=$!

# OWN CHECKS
# A miss that signoff/pending lists under the check's key is open, any other is a failure.
own() {
    local key=$1
    shift
    if "$@" >"$build/$key.log" 2>&1; then
        echo "signoff: $key passed"
    elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
        echo "signoff: $key open (listed in $pending)"
        open=$((open + 1))
    else
        echo "signoff: $key FAILED (last lines of $build/$key.log follow)"
        tail -n 20 "$build/$key.log"
        failed=$((failed + 1))
    fi
}

final=build/afe/7_eco.odb
own scan_shift make check-scan DATABASE=$final NETLIST=build/afe/7_eco.v
own reset_x make check-reset-x
own slvt_share make check-slvt DATABASE=$final
own read_path_slack make check-read-path DATABASE=$final SPEF=build/afe/7_eco.spef
own floorplan make check-floorplan DATABASE=$final
own bad_inputs make own-checks-bad DATABASE=$final NETLIST=build/afe/7_eco.v

# VERDICT OF THE SIGN-OFF COMMAND
wait "$signoff_pid"
cat "$build/signoff.log"
verdict=$(grep -E '^SIGNOFF ' "$build/signoff.log" | tail -n 1)
case $verdict in
    "SIGNOFF PASS"*) ;;
    "SIGNOFF OPEN"*) open=$((open + 1)) ;;
    *) failed=$((failed + 1)); verdict=${verdict:-"no verdict line"} ;;
esac
echo "signoff: sign-off run: $verdict"

echo "signoff: $failed failed, $open open"
[ "$failed" -eq 0 ]
