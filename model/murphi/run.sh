#!/usr/bin/env bash
# Rosarno-SEQ protocol models: build with rumur, compile, check
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
models=$root/model/murphi
out=${MODEL_OUT:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes with the Debian package rumur)" >&2
    exit 1
  fi
done

failures=0

# A run passes when its expected outcome is met: no error, which includes
# every cover being hit, or else the named error. Edits are sed expressions,
# one a line, and each must change the copy. Covers that are out of reach at
# a run's size are taken out before the build. A run that hits the time
# limit fails either way.
check() {
  local name=$1 model=$2 deadlock=$3 expect=$4 edits=$5 unreachable=$6
  local source=$out/$name.m log=$out/$name.log
  local status=0 verdict=pass

  if [ -n "$unreachable" ]; then
    while IFS= read -r cover; do
      edits+=$'\n'"s/^(\s*)cover \"$cover\".*\$/\1-- cover out of reach here/"
    done < <(tr '|' '\n' <<< "$unreachable")
  fi

  cp "$models/$model.m" "$source"
  while IFS= read -r edit; do
    [ -n "$edit" ] || continue
    cp "$source" "$source.before"
    sed -i -E "$edit" "$source"
    if cmp -s "$source.before" "$source"; then
      echo "model: $name: edit changed nothing: $edit" >&2
      failures=$((failures + 1))
      return
    fi
  done <<< "$edits"
  rm -f "$source.before"

  rumur --quiet --deadlock-detection "$deadlock" --threads "$threads" \
    --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n -E 's/^\s*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    verdict="FAIL (time limit of ${limit} s)"
  elif [ -z "$expect" ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
      local reason
      reason=$( (grep -A 2 'error trace for' "$log" || true) | sed -n '3s/^\s*//p')
      reason+=$(sed -n -E 's/^\s*(cover "[^"]*" not hit)/ \1;/p' "$log")
      verdict="FAIL (${reason:-see $log})"
    fi
  elif [ "$status" -eq 0 ] || ! grep -q -F "$expect" "$log"; then
    verdict="FAIL (expected: $expect)"
  else
    verdict="pass (finds: $expect)"
  fi

  printf '%-38s %12s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
  if [[ $verdict == FAIL* ]]; then
    failures=$((failures + 1))
  fi
}

fault() {
  echo "s/^  $1: false;/  $1: true;/"
}

size() {
  echo "s/^  $1: $2;/  $1: $3;/"
}

# Message model: two peers, and three peers so that a requeued miss can be
# passed by another
check messages messages stuck "" "" "requeued miss goes behind another"
peers="$(size KEYS 2 3; size ONE_HEADER_KEYS 0 2; size FLUSHES 1 0)"
check messages-requeue messages stuck "" "$peers" "flush evicts a context"
check messages-credit-at-pick messages stuck \
  "fetch queue overflow" "$peers"$'\n'"$(size MISS_CREDITS 2 1; fault FAULT_CREDIT_AT_PICK)" ""
check messages-retry-queue-fifo messages stuck \
  "header checked out of arrival order" "$(fault FAULT_RETRY_QUEUE_FIFO)" ""
check messages-slot-freed-at-read messages stuck \
  "park links behind a slot of another list" "$(fault FAULT_SLOT_FREED_AT_READ)" ""
check messages-error-answered-at-once messages stuck \
  "header checked out of arrival order" "$(fault FAULT_ERROR_ANSWERED_AT_ONCE)" ""
check messages-no-replay-continuation messages stuck \
  "deadlock" "$(fault FAULT_NO_REPLAY_CONTINUATION)" ""

# Pipeline model: one way, two ways with three peers, and two ways with the
# buffer bounds lowered so that they are reached by two peers
bounds="$(size WAYS 1 2; size WCB_HOLD_AT 5 2; size WCB_RETRY_AT 7 3)"
check pipeline pipeline stuttering "" "" "retry at the buffer bound"
check pipeline-two-ways pipeline stuttering "" \
  "$(size WAYS 1 2; size KEYS 2 3; size HEADERS 2 1; size ENTRIES 2 3)" \
  "park behind a list that is replaying|second replay request of one entry|hold seen by the dispatch|retry at the buffer bound"
check pipeline-buffer-bounds pipeline stuttering "" "$bounds" \
  "fill refused|eviction by a fill"
check pipeline-no-match-bypass pipeline stuttering \
  "one miss entry per key" "$(fault FAULT_NO_MATCH_BYPASS)" ""
check pipeline-one-empty-slot pipeline stuttering \
  "replayed header finds no line" "$(fault FAULT_ONE_EMPTY_SLOT)" ""
check pipeline-request-beside-pipeline pipeline stuttering \
  "replay follows a link that was never written" "$(fault FAULT_REQUEST_BESIDE_PIPELINE)" ""
check pipeline-buffer-match-before-insert pipeline stuttering \
  "header checked against a stale context" "$(fault FAULT_BUFFER_MATCH_BEFORE_INSERT)" ""
check pipeline-bound-retry-without-stop pipeline stuttering \
  "resent header passes a stopped slice" "$bounds"$'\n'"$(fault FAULT_BOUND_RETRY_WITHOUT_STOP)" ""
check pipeline-no-replay-continuation pipeline stuttering \
  "deadlock" "$(fault FAULT_NO_REPLAY_CONTINUATION)" ""

if [ "$failures" -ne 0 ]; then
  echo "model: $failures run(s) failed, logs in $out" >&2
  exit 1
fi
echo "model: all runs passed, logs in $out"
