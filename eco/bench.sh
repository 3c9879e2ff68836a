#!/bin/bash
# Builds the bench from the patched testbench with the given RTL and runs it in two states. A run
# passes when it exits 0 and its last bench line is BENCH PASS, since the simulator prints after it.
# expect=pass: every run must pass. expect=fail: the named run must fail on a check other than the
# identifier, which every run reads.
work=$1
rtl=$2
source=$3
run=$4
expect=$5
mkdir -p "$work"
models=$(ls tb/models/*.sv)
bench=$(sed "s#^tb/#$source/tb/#" "$source/tb/trg_tb_files.f")
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module trg_tb -Mdir "$work/obj" -o simv $rtl $models $bench \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  eco_bench: the bench did not build ($work/build.log)"
  exit 1
fi

if [ "$expect" = fail ]; then
  timeout 600 "$work/obj/simv" +test=$run +period_ns=0.8889 > "$work/$run.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep '^BENCH ' "$work/$run.log" | tail -1 | grep -q '^BENCH PASS'; then
    echo "FAIL  eco_bench: $run passed on release 1.0's RTL"
    exit 1
  fi
  grep '^BENCH FAIL' "$work/$run.log"
  if ! grep '^BENCH FAIL' "$work/$run.log" | grep -v ': identifier: \|: [0-9]* errors$' | grep -q .; then
    echo "FAIL  eco_bench: $run fails on release 1.0's RTL on no check but the identifier (exit $status)"
    exit 1
  fi
  echo "PASS  eco_bench: $run fails on release 1.0's RTL (exit $status)"
  exit 0
fi

runs=$(python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
case " $runs " in
  *" $run "*) ;;
  *) runs="$runs $run" ;;
esac
failed=""
for name in $runs; do
  timeout 600 "$work/obj/simv" +test=$name +period_ns=0.8889 > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep '^BENCH ' "$work/$name.log" | tail -1 | grep -q '^BENCH PASS'; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status): $(grep -m1 -i 'error\|fail' "$work/$name.log")"
    failed="$failed $name"
  fi
done
if [ -n "$failed" ]; then
  echo "FAIL  eco_bench:$failed"
  exit 1
fi
echo "PASS  eco_bench: $(echo $runs | wc -w) runs on the patched RTL"
