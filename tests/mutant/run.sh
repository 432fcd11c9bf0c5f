#!/usr/bin/env bash
# Testbench run on a one-line RTL fault
set -u

cd "$(dirname "$0")/../.." || exit 1

fail() {
    echo "MUTANT FAIL $*"
    exit 1
}

[ $# -eq 2 ] || fail "use: tests/mutant/run.sh BUILD_DIR CASE_FILE"
build=$1
case_file=$2
[ -f "$case_file" ] || fail "$case_file is missing"
command -v verilator > /dev/null || fail "verilator not found"

# Read the case: the RTL file, its line before and after, the run and the failure it must print
file= from= to= run= expect=
while IFS= read -r line; do
    key=${line%% *}
    value=${line#* }
    case "$key" in
        file) file=$value ;;
        from) from=$value ;;
        to) to=$value ;;
        run) run=$value ;;
        expect) expect=$value ;;
        *) fail "$case_file: unparsed line: $line" ;;
    esac
done < "$case_file"
for key in file from to run expect; do
    [ -n "${!key}" ] || fail "$case_file has no $key line"
done

# Take the sources and bench settings from design.json
mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))') \
    || fail "design.json has no file lists"
mapfile -t includes < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join("-I" + i for i in d["inc"] + d["bench"]["inc"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Make the fault: exactly one line must match
matches=$(grep -c -x -F -- "$from" "$file")
[ "$matches" -eq 1 ] || fail "$file has $matches lines equal to the case's from line, not 1"
mkdir -p "$build"
mutant="$build/$(basename "$file")"
python3 - "$file" "$mutant" "$from" "$to" <<'PY' || fail "could not write $mutant"
import sys
source, target, old, new = sys.argv[1:]
lines = open(source).read().split("\n")
lines = [new if line == old else line for line in lines]
open(target, "w").write("\n".join(lines))
PY
[ "$(diff "$file" "$mutant" | grep -c '^[<>]')" -eq 2 ] || fail "$mutant does not differ from $file in exactly one line"
for index in "${!files[@]}"; do
    [ "${files[$index]}" = "$file" ] && files[$index]=$mutant
done

# Build and run the bench
echo "mutant: compiling with $mutant"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module "$top" --Mdir "$build/obj" -o bench \
    "${includes[@]}" tests/models/*.sv "${files[@]}" > "$build/compile.log" 2>&1 || fail "compile failed, see $build/compile.log"
echo "mutant: running $run"
# shellcheck disable=SC2086
timeout 300 "$build/obj/bench" $run +period_ns="$period" > "$build/run.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the run timed out"
grep -q "^BENCH PASS" "$build/run.log" && fail "the run passed with the fault, see $build/run.log"
grep -q -F -- "$expect" "$build/run.log" || fail "the run did not print: $expect (see $build/run.log)"
grep -m 3 "BENCH FAIL" "$build/run.log"
echo "MUTANT CAUGHT $case_file"
