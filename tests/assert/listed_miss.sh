#!/usr/bin/env bash
# Listed priority-bound miss
# Exits 0 when a run log of priority_one_cell ended and failed only on the priority bound, 1 otherwise.
set -u

log=$1
[ -f "$log" ] || { echo "listed_miss: $log is missing"; exit 1; }

# Take only a run that reached its summary line
summary='^BENCH FAIL priority_one_cell: [0-9]+ failures$'
grep -E -q "$summary" "$log" || { echo "listed_miss: $log has no failure summary of priority_one_cell"; exit 1; }

# Reject every failure that is not a lower class starting ahead of a waiting packet
others=$(grep "BENCH FAIL" "$log" | grep -E -v -e "$summary" \
    -e '^BENCH FAIL priority_one_cell: cycle [0-9]+ \(a \+ [0-9]+\): .* started in class [0-9] while .* waited in class [0-9] since its last cell')
if [ -n "$others" ]; then
    echo "listed_miss: $log fails on more than the priority bound:"
    echo "$others" | head -3
    exit 1
fi
echo "listed_miss: $log fails only on the priority bound ($(grep -c 'waited in class' "$log") misses)"
