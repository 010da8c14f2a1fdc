#!/bin/sh
# Moves the first M7 wire segment of a signal net in a routed DEF up to M8, which carries power alone, and
# the floorplan check must refuse that wire and nothing else.
set -u
routed=$1
settings=$2
mutant=$3
report=${mutant%.def}.txt
awk '/^NETS /{nets = 1} /^END NETS/{nets = 0}
    nets && /^    - /{signal = / \+ USE SIGNAL/}
    nets && signal && !planted && /^      (\+ ROUTED|NEW) M7 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/{sub(/ M7 /, " M8 "); planted = 1}
    {print}' "$routed" > "$mutant"

# The plant must change the one digit of that layer and nothing else
if [ "$(cmp -l "$routed" "$mutant" | wc -l)" -ne 1 ]; then
    echo "no M7 signal wire moved in $routed"
    exit 1
fi
grep -m1 -n -E "^      (\+ ROUTED|NEW) M8 \(" "$mutant"

python3 scripts/check_floorplan.py "$mutant" --settings "$settings" > "$report" 2>&1
status=$?
grep -E "^miss|^FLOORPLAN" "$report"
if [ $status -ne 1 ] || ! grep -q "^miss: signal wires on M8: 1 segments" "$report" ||
    ! grep -q "^FLOORPLAN CHECK FAIL: 1 misses" "$report"; then
    echo "the floorplan check ended with $status without refusing the M8 wire alone"
    exit 1
fi
echo "the floorplan check refused the signal wire on M8"
