#!/usr/bin/env bash
# Murphi model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found"
    exit 2
  fi
done

failures=0
summary=()

# Run one model variant. expect is "pass" or the text that the error report must contain.
run() {
  local name=$1 model=$2 scenario=$3 bug=$4 expect=$5 deadlock=$6
  local source=$out/$name.m
  sed -e "s/^  SCENARIO: [0-9]*;/  SCENARIO: $scenario;/" \
      -e "s/^  BUG: [0-9]*;/  BUG: $bug;/" "$here/murphi/$model" > "$source"
  if ! grep -q "^  BUG: $bug;" "$source"; then
    echo "FAIL: $name could not select variant $bug"
    failures=$((failures + 1)); summary+=("$name FAIL setup"); return
  fi

  echo "== $name: $model scenario $scenario variant $bug, expecting $expect"
  if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" \
       > "$out/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL: $name did not build, see $out/$name.rumur.log and $out/$name.cc.log"
    failures=$((failures + 1)); summary+=("$name FAIL build"); return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log" | tail -1)
  local verdict

  if [ $status -eq 124 ]; then
    verdict="FAIL timeout after ${limit} s"
  elif [ -z "$states" ]; then
    verdict="FAIL no state count in the report"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      verdict="pass"
    else
      verdict="FAIL $(grep -m1 -E 'failed|deadlock|violated' "$out/$name.log" | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ $status -ne 0 ] && grep -q -- "$expect" "$out/$name.log"; then
      verdict="pass (counterexample found)"
    elif [ $status -ne 0 ]; then
      verdict="FAIL other error: $(grep -m1 -E 'failed|deadlock|violated' "$out/$name.log" | sed 's/^[[:space:]]*//')"
    else
      verdict="FAIL broken variant not caught"
    fi
  fi
  case $verdict in FAIL*) failures=$((failures + 1)) ;; esac
  echo "   $verdict, $states states, $seconds s"
  summary+=("$(printf '%-24s %-34s %10s states %5s s' "$name" "$verdict" "$states" "$seconds")")
}

# messages model
run messages            mxd_messages.m 0 0 pass stuck
run messages_bug1       mxd_messages.m 0 1 "deadlock" stuck
run messages_bug2       mxd_messages.m 0 2 "ahead of an older engine request" stuck
run messages_bug3       mxd_messages.m 0 3 "older core store pending" stuck
run messages_bug4       mxd_messages.m 0 4 "credits conserved" stuck
run messages_bug5       mxd_messages.m 0 5 "matches no outstanding request" stuck
run messages_bug6       mxd_messages.m 0 6 "matches no window entry" stuck
run messages_bug7       mxd_messages.m 0 7 "latest older store" stuck

# pipeline model, one run per scenario
for scenario in 1 2 3 4 5; do
  run pipeline_s$scenario mxd_lsu_pipeline.m $scenario 0 pass off
done
run pipeline_s1_bug1    mxd_lsu_pipeline.m 1 1 "violated" off
run pipeline_s2_bug2    mxd_lsu_pipeline.m 2 2 "latest older store" off
run pipeline_s3_bug2    mxd_lsu_pipeline.m 3 2 "latest older store" off
run pipeline_s2_bug3    mxd_lsu_pipeline.m 2 3 "older core store pending" off
run pipeline_s4_bug4    mxd_lsu_pipeline.m 4 4 "credits conserved" off
run pipeline_s4_bug5    mxd_lsu_pipeline.m 4 5 "matches no outstanding request" off
run pipeline_s4_bug6    mxd_lsu_pipeline.m 4 6 "matches no window entry" off
run pipeline_s1_bug7    mxd_lsu_pipeline.m 1 7 "older core store pending" off

echo
echo "Model summary ($threads threads, limit $limit s):"
printf '  %s\n' "${summary[@]}"
if [ $failures -ne 0 ]; then
  echo "MODELS FAIL: $failures run(s) failed"
  exit 1
fi
echo "MODELS PASS"
