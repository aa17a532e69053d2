#!/usr/bin/env bash
# Slice bench at a decode window of 32 (Verilator)
#
# usage: scripts/window_bench.sh OUT_DIR [PATCH]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/window_bench.sh OUT_DIR [PATCH]}
patch_file=${2:-}
run_timeout=${WINDOW_BENCH_TIMEOUT:-120}

fail() {
  echo "FAIL window_bench: $*"
  exit 1
}

for tool in verilator make patch timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# RTL copy at DECODE_WINDOW 32, with the case's patch if one is given
# The sign-off bench may not override parameters, so the copy's default is changed instead.
mkdir -p "$out"
rm -rf "$out/rtl" "$out/obj" "$out/runs"
cp -r rtl "$out/rtl"
slice=$out/rtl/slice/sgu_slice.sv
[ "$(grep -c "parameter int DECODE_WINDOW = 64" "$slice")" -eq 1 ] \
  || fail "rtl/slice/sgu_slice.sv does not set DECODE_WINDOW to 64 on exactly one line"
sed -i "s/parameter int DECODE_WINDOW = 64/parameter int DECODE_WINDOW = 32/" "$slice"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  patch -s -p1 -d "$out" < "$patch_file" || fail "$patch_file does not apply"
  echo "window_bench: $patch_file applied"
fi

# Bench build
# The ICG model comes from the gate simulation's bench, since Verilator does not take the kit's.
rtl=("$out"/rtl/models/*.sv "$out"/rtl/common/*.sv "$out"/rtl/slice/*.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-UNOPTFLAT -Wno-ZERODLY --Mdir "$out/obj" -o bench --top-module sgu_slice_tb \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -Itb -j 4 "${rtl[@]}" tb/sgu_slice_tb.sv tb/sgu_gate_sim.sv > "$out/build.log" 2>&1; then
  fail "the bench does not build, see $out/build.log"
fi

# Runs
# These are the sign-off bench's runs without workload, which judges the latency and throughput
# limits that the plan says a window of 32 misses. The cases replay without their latency check.
runs=(
  "+test=idle"
  "+test=cases +untimed_cases"
  "+test=random_bitmaps +seed=3"
  "+test=conflicts"
  "+test=stalls +seed=5"
  "+test=fill"
  "+test=ring"
  "+test=core_reset +seed=7"
  "+test=snapshot_ring_reset +seed=19 +verilator+rand+reset+1"
  "+test=both_resets +seed=13"
  "+test=short_resets +seed=17"
)
mkdir -p "$out/runs"
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -E 's/^\+//; s/ \+/,/g')
  log=$out/runs/$name.log
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$out/obj/bench" $run +period_ns=0.88889 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: ran past $run_timeout s"
    failed=$((failed + 1))
  elif grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|^ERROR\|%Error" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 "^ERROR\|%Error\|BENCH FAIL" "$log" || echo "no verdict line, exit $status")"
    failed=$((failed + 1))
  fi
done

echo "window_bench: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[ "$failed" -eq 0 ]
