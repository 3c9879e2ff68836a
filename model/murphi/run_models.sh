#!/bin/bash
# Runs each Murphi model to completion, then a planted fault that must fail.
set -u
out=${1:-build/model}
mkdir -p "$out"
here=$(dirname "$0")
status=0

check() {
  local name=$1 source=$2 expect=$3
  rumur --output "$out/$name.c" "$source" || { echo "MODEL $name: rumur failed"; status=1; return; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "MODEL $name: compile failed"; status=1; return; }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local states=$(grep -Eo '[0-9]+ states' "$out/$name.log" | tail -1)
  if [ $rc -eq 124 ]; then
    echo "MODEL $name: FAIL (past five minutes)"
    status=1
  elif [ "$expect" = pass ] && grep -q "No error found" "$out/$name.log"; then
    echo "MODEL $name: PASS ($states)"
  elif [ "$expect" = fail ] && grep -q "error(s) found" "$out/$name.log"; then
    echo "MODEL $name: planted fault caught ($(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | xargs))"
  else
    echo "MODEL $name: FAIL (expected $expect, see $out/$name.log)"
    status=1
  fi
}

check dll_messages "$here/dll_messages.m" pass
check pick_pipeline "$here/pick_pipeline.m" pass

# PLANTED FAULT
# An NP or Cpl waits for the released posted count to equal its PCOUNT.
sed 's/p_released < queue\[c\].entry\[0\].pcount/p_released != queue[c].entry[0].pcount/' \
  "$here/pick_pipeline.m" > "$out/pick_pipeline_equal.m"
check pick_pipeline_equal "$out/pick_pipeline_equal.m" fail

# A Nak replays from the TLP after the oldest unacknowledged one.
sed '/d.kind = NAK & acked < next_tlp/,/end;/s/replay_next := acked;/replay_next := acked + 1;/' \
  "$here/dll_messages.m" > "$out/dll_messages_skip.m"
check dll_messages_skip "$out/dll_messages_skip.m" fail

exit $status
