#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-$root/build/tb/obj}
period=${PERIOD_NS:-0.909}
models=${MODELS:-"tb/models/fakeram7_256x256.v tb/models/fakeram_256x128.v"}

rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

mkdir -p "$build"

start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-8}" --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$build" -o bench tb/cells/ICGx1_ASAP7_75t_L.v $models $rtl $bench > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "build failed"
    exit 1
}
echo "build $(( $(date +%s) - start )) s"

total=0
failed=0
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/plusargs.txt"
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/$name.log"
    begin=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/bench" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $begin" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- \|^$' "$log" | tail -1)
    printf '%-20s %6.2f s  %s\n' "$name" "$seconds" "$last"
    case "$last" in
        "BENCH PASS") ;;
        *) failed=$((failed + 1)) ;;
    esac
done < "$build/plusargs.txt"
printf 'total %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
