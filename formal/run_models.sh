#!/usr/bin/env bash
# =====================================================================
# run_models.sh   Build and check the protocol models
# =====================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
budget=${MODEL_BUDGET:-300}

# Each design run is a model and its overrides.
runs=(
  "sqf_messages"
  "sqf_messages DELETES=1"
  "sqf_pipeline"
)

# Each rule switch is turned off once, and that run must fail with its error.
# The failing runs use one thread, so that the search is breadth first and
# always stops at the shortest trace.
variants=(
  "sqf_messages CREDIT_RULE=0                       deadlock"
  "sqf_messages CREDIT_TO_DECISION=0                first half always finds a holder entry"
  "sqf_messages FENCE_TO_COMPARE=0                  fence released before an early SQE"
  "sqf_messages DECISION_STALL=0                    held command finds no held-list entry"
  "sqf_messages DELETES=1,DELETE_PURGE=0            first half of a deleted SQ left waiting"
  "sqf_messages DELETES=1,FENCE_COUNTS_REQUEST=0    delete done with an SQE of the SQ still in flight"
  "sqf_messages DELETES=1,DELETE_WAITS_DISPATCH=0   delete done with a command of the SQ still in the block"
  "sqf_messages DELETES=1,DELETE_WAITS_COMPLETION=0 delete done with a completion of the SQ still queued"
  "sqf_messages DELETES=1,CREATE_CLEARS_FUSED=0     fused state of the deleted SQ applied to the re-created SQ"
  "sqf_pipeline GRANT_BYPASS=0                      command passes a valid overlapping lock"
  "sqf_pipeline HELD_FORWARD=0,PASS_LIMIT=9,PAIR_WAKE_STICKY=0 waiting pair left waiting with its way free"
  "sqf_pipeline STRONG_EXCLUSION=1                  locked pair alone on its range"
  "sqf_pipeline HELD_FORWARD=0,PASS_LIMIT=2         held command passed by a later overlapping pair"
  "sqf_pipeline HELD_UNTIL_WRITTEN=0                held command passed by a later overlapping pair"
  "sqf_pipeline PAIR_LEVEL_RETRY=0                  waiting pair left waiting with its way free"
  "sqf_pipeline TAGS=5,MASK_FOLLOWS_FALL=0          held command outlasts the locks of its mask"
)

# ---------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$out" || exit 2

# ---------------------------------------------------------------------
# One check: model name, run name, overrides
# ---------------------------------------------------------------------

last_log=
check() {
  local model=$1 name=$2 threads=$3
  shift 3
  local source=$out/$name.m
  cp "$here/$model.m" "$source" || return 2
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^  $key +: [0-9]+;" "$source"; then
      echo "FAIL: $model has no constant $key" >&2
      return 2
    fi
    sed -Ei "s/^(  $key +): [0-9]+;/\1: $value;/" "$source"
  done

  last_log=$out/$name.log
  rumur --deadlock-detection stuck --threads "$threads" \
        --output "$out/$name.c" "$source" >"$out/$name.gen.log" 2>&1 || {
    echo "FAIL: $name does not translate, see $out/$name.gen.log" >&2
    return 2
  }
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
    echo "FAIL: $name does not compile" >&2
    return 2
  }

  local start=$SECONDS status
  timeout "$budget" "$out/$name" >"$last_log" 2>&1
  status=$?
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$last_log" | tail -1 | awk '{print $1}')
  printf '%-48s %10s states %5ss  ' "$name" "${states:-?}" "$((SECONDS - start))"
  if [ "$status" -eq 124 ]; then
    echo "time budget of ${budget}s exceeded"
    return 3
  fi
  if grep -q 'No error found' "$last_log" && [ "$status" -eq 0 ]; then
    echo "pass"
    return 0
  fi
  echo "error: $(grep -E -A2 'error trace for|property .* violated' "$last_log" \
                 | grep -E -v 'error trace for|^[[:space:]]*$' | head -1 | sed 's/^[[:space:]]*//')"
  return 1
}

# ---------------------------------------------------------------------
# Single run on request
# ---------------------------------------------------------------------

model=
overrides=()
while getopts "m:D:" option; do
  case $option in
    m) model=$OPTARG ;;
    D) overrides+=("$OPTARG") ;;
    *) echo "usage: $0 [-m MODEL] [-D NAME=VALUE]..." >&2; exit 2 ;;
  esac
done

if [ -n "$model" ] || [ ${#overrides[@]} -gt 0 ]; then
  if [ -z "$model" ]; then
    echo "FAIL: -D needs -m" >&2
    exit 2
  fi
  name=$model
  for setting in "${overrides[@]}"; do name=${name}_${setting%%=*}_${setting#*=}; done
  check "$model" "$name" 4 "${overrides[@]}"
  exit $?
fi

# ---------------------------------------------------------------------
# Models as designed
# ---------------------------------------------------------------------

failed=0
for line in "${runs[@]}"; do
  read -r -a words <<<"$line"
  model=${words[0]}
  name=$model
  for setting in "${words[@]:1}"; do name=${name}_${setting%%=*}_${setting#*=}; done
  check "$model" "$name" 4 "${words[@]:1}" || failed=1
done

# ---------------------------------------------------------------------
# Each rule removed must fail
# ---------------------------------------------------------------------

for line in "${variants[@]}"; do
  read -r model settings expected <<<"$line"
  IFS=, read -r -a list <<<"$settings"
  name=$model
  for setting in "${list[@]}"; do name=${name}_${setting%%=*}_${setting#*=}; done
  check "$model" "$name" 1 "${list[@]}"
  status=$?
  if [ "$status" -ne 1 ]; then
    echo "  expected the error \"$expected\"" >&2
    failed=1
  elif ! grep -q "$expected" "$last_log"; then
    echo "  failed, but not with \"$expected\"" >&2
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
