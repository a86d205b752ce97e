#!/usr/bin/env bash
# Model check the ordering protocol

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model_dir=${MODEL_DIR:-$root/model/murphi}
case_dir=${CASE_DIR:-$root/tests/cases/murphi}
build_dir=${BUILD_DIR:-$root/build/murphi}
threads=${THREADS:-4}
limit=${LIMIT:-300}

mode=models
case ${1:-} in
  "") ;;
  --variants) mode=variants ;;
  *) echo "usage: $0 [--variants]" >&2; exit 2 ;;
esac

fail() {
  echo "run_models: $*" >&2
  exit 1
}

# Check the tools
command -v rumur > /dev/null || fail "rumur not found (apt package rumur)"
for tool in cc timeout sed cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$build_dir"

# The liveness proof of the cycle model does not finish within the time
# limit at a wait-queue depth of 4, so that size is checked for safety only
# and the drain property is proved at a depth of 2.
base_edits() {
  case $1 in
    order_messages) ;;
    order_cycle) echo '/^liveness/,$d' ;;
    order_cycle_drain)
      echo 's/^  WAIT_DEPTH: 4;/  WAIT_DEPTH: 2;/'
      echo 's/^  CLASS_CREDIT: 2;/  CLASS_CREDIT: 1;/'
      ;;
    *) fail "no run named $1" ;;
  esac
}

base_model() {
  case $1 in
    order_messages) echo order_messages ;;
    order_cycle | order_cycle_drain) echo order_cycle ;;
    *) fail "no run named $1" ;;
  esac
}

# Apply one sed script and insist that it changed the model
edit_model() {
  local source=$1 target=$2 script=$3
  sed -f "$script" "$source" > "$target.tmp" || fail "sed failed on $script"
  if cmp -s "$source" "$target.tmp"; then
    fail "$script changed nothing in $(basename "$source")"
  fi
  mv "$target.tmp" "$target"
}

# Generate, compile and run one verifier; set result, states and seconds
check() {
  local name=$1 model=$2
  shift 2
  local work=$build_dir/$name
  local source=$model_dir/$model.m
  [ -f "$source" ] || fail "missing model $source"
  cp "$source" "$work.m"

  local edits=$work.edits
  base_edits "${name%%+*}" > "$edits"
  if [ -s "$edits" ]; then
    edit_model "$work.m" "$work.m" "$edits"
  fi
  for script in "$@"; do
    edit_model "$work.m" "$work.m" "$script"
  done

  echo "[$name] generating the verifier"
  rumur --threads "$threads" --deadlock-detection stuck --output "$work.c" "$work.m" \
    > "$work.rumur.log" 2>&1 || { cat "$work.rumur.log" >&2; fail "rumur failed on $name"; }

  echo "[$name] compiling"
  cc -std=c11 -O2 -mcx16 -o "$work" "$work.c" -lpthread \
    > "$work.cc.log" 2>&1 || { cat "$work.cc.log" >&2; fail "cc failed on $name"; }

  echo "[$name] checking with $threads threads, limit ${limit} s"
  local start=$SECONDS
  timeout "$limit" "$work" > "$work.log" 2>&1 &
  local pid=$!
  local ticks=0 line
  while kill -0 "$pid" 2> /dev/null; do
    sleep 1
    ticks=$((ticks + 1))
    if [ $((ticks % 15)) -eq 0 ] && kill -0 "$pid" 2> /dev/null; then
      line=$(grep -E 'in the queue\.$|remaining$' "$work.log" | tail -n 1 || true)
      echo "[$name] $((SECONDS - start)) s:${line:+ ${line#*: }}"
    fi
  done
  local code=0
  wait "$pid" || code=$?
  seconds=$((SECONDS - start))

  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$work.log" | tail -n 1)
  states=${states:-unknown}
  if [ "$code" -eq 124 ]; then
    result="time-out after ${limit} s"
  elif [ "$code" -eq 0 ] && grep -q 'No error found\.' "$work.log"; then
    result="no error"
  elif [ "$code" -ne 0 ] && grep -q 'error(s) found' "$work.log"; then
    local message
    message=$(grep -m 1 -E 'liveness property ".*" violated' "$work.log" || true)
    if [ -z "$message" ]; then
      message=$(sed -n '/error trace for the error/{n;n;p;q}' "$work.log")
    fi
    result="error: $(echo "$message" | sed -E 's/^[[:space:]]+//; s/:$//')"
  else
    result="undecided (exit $code)"
  fi
  echo "[$name] $states states in $seconds s: $result"
}

if [ "$mode" = models ]; then
  status=0
  summary=""
  for name in order_messages order_cycle order_cycle_drain; do
    check "$name" "$(base_model "$name")"
    summary+=$(printf '%-20s %12s %6s s  %s' "$name" "$states" "$seconds" "$result")$'\n'
    [ "$result" = "no error" ] || status=1
  done
  echo
  printf '%-20s %12s %8s  %s\n' run states time result
  printf '%s' "$summary"
  [ "$status" -eq 0 ] || fail "a model did not pass"
  echo "run_models: every model passed"
  exit 0
fi

# Run each variant and compare with its expected outcome
status=0
shopt -s nullglob
cases=("$case_dir"/*.sed)
[ ${#cases[@]} -gt 0 ] || fail "no variants in $case_dir"
for script in "${cases[@]}"; do
  variant=$(basename "$script" .sed)
  model=$(sed -n 's/^# model: //p' "$script")
  expect=$(sed -n 's/^# expect: //p' "$script")
  [ -n "$model" ] && [ -n "$expect" ] || fail "$script lacks a model or expect line"
  case $model in
    order_messages) run=order_messages ;;
    order_cycle) run=order_cycle ;;
    *) fail "$script names an unknown model $model" ;;
  esac
  check "$run+$variant" "$model" "$script"

  # Accept any of the expected outcomes, since threads may meet another first
  verdict=UNEXPECTED
  while IFS= read -r wanted; do
    if [ "$wanted" = "no error" ]; then
      [ "$result" = "no error" ] && verdict=expected
    else
      case $result in
        "error: "*"$wanted"*) verdict=expected ;;
      esac
    fi
  done <<< "$expect"
  echo "[$variant] $verdict (wanted: ${expect//$'\n'/ or })"
  [ "$verdict" = expected ] || status=1
done
[ "$status" -eq 0 ] || fail "a variant did not end as expected"
echo "run_models: every variant ended as expected"
