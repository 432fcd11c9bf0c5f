#!/bin/sh
# Murphi model runs

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
threads=${MODEL_THREADS:-2}
time_limit=300

# Check the tools
for tool in rumur cc timeout sed; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: FAIL, $tool is not installed (apt-get install rumur)"
    exit 2
  fi
done
mkdir -p "$build_dir" || { echo "model: FAIL, cannot create $build_dir"; exit 2; }

# Write the pipeline's backpressure configuration: one verdict, egress room free each cycle
# The run fails if either constant is not where the substitution expects it.
backpressure=$build_dir/pipeline_backpressure.m
if ! sed -e 's/^  VERDICTS: 2;$/  VERDICTS: 1;/' -e 's/^  BACKPRESSURE: false;$/  BACKPRESSURE: true;/' \
     "$model_dir/pipeline.m" >"$backpressure" \
   || ! grep -q '^  VERDICTS: 1;$' "$backpressure" || ! grep -q '^  BACKPRESSURE: true;$' "$backpressure"; then
  echo "model pipeline_backpressure: FAIL, cannot write the configuration"
  exit 2
fi

# Model name, source and deadlock check
# The message model checks deadlock with a liveness property. The pipeline models stop the traffic and look for a
# drain cycle that leaves the state unchanged short of rest.
failures=0
count=0
for entry in "messages $model_dir/messages.m off" \
             "pipeline $model_dir/pipeline.m stuttering" \
             "pipeline_backpressure $backpressure stuttering"; do
  set -- $entry
  name=$1
  source_file=$2
  deadlock=$3
  count=$((count + 1))
  verifier=$build_dir/$name
  log=$build_dir/$name.log
  if [ ! -f "$source_file" ]; then
    echo "model $name: FAIL, $source_file is missing"
    failures=$((failures + 1))
    continue
  fi

  # Generate and compile the verifier
  echo "model $name: generating C"
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
       --output "$verifier.c" "$source_file"; then
    echo "model $name: FAIL, rumur rejected the model"
    failures=$((failures + 1))
    continue
  fi
  echo "model $name: compiling"
  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread; then
    echo "model $name: FAIL, the verifier did not compile"
    failures=$((failures + 1))
    continue
  fi

  # Run with the time limit
  echo "model $name: checking (limit ${time_limit} s, $threads threads, log $log)"
  start=$(date +%s)
  timeout "$time_limit" "$verifier" >"$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' "$log" | tail -n 1)
  errors=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) error(s) found.*/\1/p' "$log" | tail -n 1)
  if grep -q 'No error found' "$log"; then
    errors=0
  fi

  # Decide the verdict from the exit status and the summary
  if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, timed out after ${time_limit} s"
    failures=$((failures + 1))
  elif [ -z "$states" ] || [ -z "$errors" ]; then
    echo "model $name: FAIL, no summary in $log (exit status $status)"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
    echo "model $name: FAIL, $errors error(s), $states states, ${elapsed} s"
    grep -m 1 -A 2 'error trace for\|violated\|deadlock' "$log"
    failures=$((failures + 1))
  else
    echo "model $name: PASS, $states states, ${elapsed} s"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model: FAIL ($failures of $count)"
  exit 1
fi
echo "model: PASS"
