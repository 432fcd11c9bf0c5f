#!/usr/bin/env bash
# Testbench runs with assertions
set -u

cd "$(dirname "$0")/../.." || exit 1

fail() {
    echo "ASSERT FAIL $*"
    exit 1
}

# Read the options
build=build/assert
replacements=()
while [ $# -gt 0 ]; do
    case "$1" in
        --build) build=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        *) fail "unknown option $1 (use --build DIR, --replace RTL_FILE=CASE_FILE)" ;;
    esac
done

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"

# Take the sources, include folders and bench settings from design.json
mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))') \
    || fail "design.json has no file lists"
mapfile -t includes < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join("-I" + i for i in d["inc"] + d["bench"]["inc"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"].get("timescale") or "1ns/1ps")')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
models=(tests/models/*.sv)

# Put each case file in place of its RTL file
for replacement in "${replacements[@]}"; do
    original=${replacement%%=*}
    case_file=${replacement#*=}
    [ -f "$case_file" ] || fail "$case_file is missing"
    found=0
    for index in "${!files[@]}"; do
        if [ "${files[$index]}" = "$original" ]; then
            files[$index]=$case_file
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$original is not a source of design.json"
    echo "assert: using $case_file for $original"
done

for file in "${models[@]}" "${files[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Compile with assertions, at the design's default of 8 banks and with QM_BANKS at the other accepted counts
compile() {
    local banks=$1
    local dir=$2
    shift 2
    echo "assert: compiling ${#files[@]} files and ${#models[@]} models at $banks banks into $dir"
    start=$SECONDS
    verilator --binary --assert --timing --timescale "$timescale" -Wno-fatal -j 4 \
        --top-module "$top" --Mdir "$dir" -o bench "${includes[@]}" "$@" \
        "${models[@]}" "${files[@]}" > "$dir.compile.log" 2>&1 \
        || fail "compile at $banks banks failed, see $dir.compile.log"
    echo "assert: compiled in $((SECONDS - start)) s"
}

mkdir -p "$build"
compile 8 "$build/obj"
compile 6 "$build/obj_banks6" +define+QM_BANKS=6
compile 7 "$build/obj_banks7" +define+QM_BANKS=7

# Run the random and cases tests at 8 banks, and the rate, withdrawn-verdict and priority tests at every bank count
runs=()
for obj in obj obj_banks6 obj_banks7; do
    if [ $obj = obj ]; then
        runs+=("obj +test=random +seed=1" "obj +test=random +seed=2" "obj +test=random +seed=3" "obj +test=cases")
    fi
    for test in ingress_rate withdrawn_verdict priority_burst one_cell_rate one_cell_backlog priority_one_cell \
        priority_shared_macro; do
        runs+=("$obj +test=$test")
    done
done
failures=0
for entry in "${runs[@]}"; do
    obj=${entry%% *}
    run=${entry#* }
    name=$obj,$(echo "$run" | tr -d '+' | tr ' =' ',_')
    log="$build/$name.log"
    echo "assert: running $run in $obj"
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout 300 "$build/$obj/bench" $run +period_ns="$period" > "$log" 2>&1
    status=$?
    fired=$(grep -c "Assertion failed" "$log")
    if [ $status -ne 0 ] || [ "$fired" -ne 0 ] || grep -q -e "BENCH FAIL" -e "%Error" "$log" \
        || [ "$(grep "^BENCH " "$log" | tail -1)" != "BENCH PASS" ]; then
        grep -m 3 -e "Assertion failed" -e "BENCH FAIL" -e "%Error" "$log"
        echo "assert: FAIL $run in $obj, exit status $status, $fired assertions fired, see $log"
        failures=$((failures + 1))
    else
        echo "assert: PASS $run in $obj in $((SECONDS - start)) s"
    fi
done

[ $failures -eq 0 ] || fail "$failures of ${#runs[@]} runs"
echo "ASSERT PASS ${#runs[@]} runs"
