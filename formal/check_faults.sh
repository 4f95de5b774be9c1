#!/bin/sh
# Forwarding proof on broken copies of grid_rmw

faults=tests/cases/forwarding_faults
copy=build/formal/fault
failed=0
count=0

for patch in "$faults"/*.patch; do
    name=$(basename "$patch" .patch)
    count=$((count + 1))

    # patch a fresh copy, never rtl/
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/grid_rmw.v "$copy/grid_rmw.v"
    if ! patch --quiet --no-backup-if-mismatch "$copy/grid_rmw.v" "$patch" || cmp -s rtl/grid_rmw.v "$copy/grid_rmw.v"; then
        echo "fault $name: patch does not apply"
        failed=$((failed + 1))
        continue
    fi

    # expect fail turns a caught fault into a zero exit
    echo "fault $name: running the proof"
    log=build/formal/fault_$name.log
    sby -f -j 2 --prefix "build/formal/fault_$name" formal/grid_rmw.sby fault > "$log" 2>&1
    result=$?
    status=$(cat "build/formal/fault_${name}_fault/status" 2>/dev/null)
    if [ $result -eq 0 ] && [ "${status%% *}" = "FAIL" ]; then
        echo "fault $name: caught, $(grep -m 1 -o 'failed assertion.*' "$log")"
    else
        echo "fault $name: not caught (sby exit $result, status ${status:-missing}), see $log"
        failed=$((failed + 1))
    fi
done

if [ $count -eq 0 ]; then
    echo "no fault patches in $faults"
    exit 1
fi
echo "$((count - failed)) of $count faults caught"
[ $failed -eq 0 ]
