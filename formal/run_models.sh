#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${FORMAL_BUILD:-$here/../build/formal}
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "rumur not found (apt package rumur)" >&2
  exit 1
fi

failures=0

# Run one model, optionally with its constants edited by a sed expression.
# A replay passes only when the checker stops on the expected message.
run() {
  local name=$1 model=$2 edit=$3 expect=$4 threads=$5
  local limit=${FORMAL_TIME_LIMIT:-300}

  sed -e "$edit" "$here/$model.m" > "$out/$name.m"
  if [ -n "$edit" ] && cmp -s "$here/$model.m" "$out/$name.m"; then
    printf '%-32s FAIL  the edit "%s" changed nothing\n' "$name" "$edit"
    failures=$((failures + 1))
    return
  fi
  if ! rumur --threads "$threads" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1; then
    printf '%-32s FAIL  rumur, see %s\n' "$name" "$out/$name.rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    printf '%-32s FAIL  compile, see %s\n' "$name" "$out/$name.cc.log"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | grep -Eo '^[0-9]+')

  local reason
  reason=$(grep -m 1 -E 'Assertion failed|invariant .* failed|violated|deadlock|undefined value|not hit' "$out/$name.log" | sed -E 's/^[[:space:]]*//; s/[^ ]+\.m:[0-9.-]+: //')

  local verdict
  if [ "$rc" -eq 124 ]; then
    verdict="FAIL  no result within $limit s"
  elif [ -z "$expect" ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict="pass  ${states} states"
    else
      verdict="FAIL  ${reason:-checker exit code $rc}"
    fi
  elif [ "$rc" -ne 0 ] && [[ $reason == *"$expect"* ]]; then
    verdict="fails as expected  ${states} states  $reason"
  else
    verdict="FAIL  expected \"$expect\", got \"${reason:-exit code $rc}\""
  fi
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-32s %s  %d s  (%s)\n' "$name" "$verdict" "$seconds" "$out/$name.log"
}

# MODELS
if [ "${1:-}" != replay ]; then
  run coalesce_messages coalesce_messages '' '' 2
  run coalesce_pipeline coalesce_pipeline '' '' 2
  run coalesce_pipeline_one_beat coalesce_pipeline 's/BEATS: 2;/BEATS: 1;/' '' 2
  run coalesce_pipeline_four_open coalesce_pipeline \
    's/CLUSTERS: 4;/CLUSTERS: 3;/; s/OPEN_LIMIT: 3;/OPEN_LIMIT: 4;/' '' 2

# COUNTEREXAMPLES
else
  run replay_beat0_merge coalesce_pipeline \
    's/BEAT_PATH: 0;/BEAT_PATH: 1;/' \
    'feature beat out of order' 1
  run replay_release_merge coalesce_pipeline \
    's/BEATS: 2;/BEATS: 1;/; s/BEAT_PATH: 0;/BEAT_PATH: 1;/' \
    'invariant "each request owned exactly once" failed' 1
  run replay_beat0_allocate coalesce_pipeline \
    's/BEAT_PATH: 0;/BEAT_PATH: 2;/' \
    'invariant "one waiting entry per index" failed' 1
  run replay_release_block coalesce_pipeline \
    's/BLOCK_IN_RELEASE: false;/BLOCK_IN_RELEASE: true;/' \
    'deadlock' 1
  run replay_stale_weight coalesce_messages \
    's/DRAIN_WAITS_FOR_WEIGHTS: true;/DRAIN_WAITS_FOR_WEIGHTS: false;/' \
    'weight beat out of order' 1
fi

[ "$failures" -eq 0 ]
