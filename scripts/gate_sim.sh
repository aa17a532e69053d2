#!/usr/bin/env bash
# Root clock gate simulation of sgu_slice and sgu_top on an idle unit (Verilator)
#
# usage: scripts/gate_sim.sh OUT_DIR [CASE_FILE]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/gate_sim.sh OUT_DIR [CASE_FILE]}
case_file=${2:-}

fail() {
  echo "FAIL gate_sim: $*"
  exit 1
}

for tool in verilator make; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# RTL copy, with the case's changes if one is given
mkdir -p "$out"
rm -rf "$out/rtl"
cp -r rtl "$out/rtl"
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "no case file $case_file"
  while read -r key file line rest; do
    case "$key" in
      ''|'#'*) ;;
      change)
        old=${rest%% => *}
        new=${rest#* => }
        [ "$old" != "$rest" ] || fail "$case_file: a change needs 'OLD => NEW'"
        [ -f "$out/$file" ] || fail "$case_file: no file $file"
        grep -qF -- "$old" <(sed -n "${line}p" "$out/$file") || fail "$case_file: '$old' is not on line $line of $file"
        awk -v n="$line" -v old="$old" -v new="$new" \
          'NR == n { i = index($0, old); $0 = substr($0, 1, i - 1) new substr($0, i + length(old)) } { print }' \
          "$out/$file" > "$out/changed" && mv "$out/changed" "$out/$file"
        echo "gate_sim: $file line $line: '$old' made '$new'"
        ;;
      expect) ;;
      *) fail "$case_file: unknown line '$key $file'" ;;
    esac
  done < "$case_file"
fi

# Idle run of each bench
# The plan gives no closing time, so the gates get the 100 cycles between the end of the resets and
# the 3000-cycle idle window. A gate held open fails any bound.
failed=0
for level in sgu_slice sgu_top; do
  dir=$out/$level
  rm -rf "$dir"
  mkdir -p "$dir"
  rtl=("$out"/rtl/models/*.sv "$out"/rtl/common/*.sv "$out"/rtl/slice/*.sv)
  [ "$level" = sgu_top ] && rtl+=("$out"/rtl/top/*.sv)

  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
      -Wno-UNOPTFLAT -Wno-ZERODLY --Mdir "$dir/obj" -o sim --top-module "sgu_gate_${level#sgu_}_sim" \
      --output-groups 2 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
      -Itb -j 2 "${rtl[@]}" "tb/${level}_tb.sv" tb/sgu_gate_sim.sv > "$dir/build.log" 2>&1; then
    echo "FAIL $level: the simulation does not build, see $dir/build.log"
    failed=$((failed + 1))
    continue
  fi
  "$dir/obj/sim" +test=idle +period_ns=0.88889 > "$dir/run.log" 2>&1
  summary=$(grep "^gate_sim $level: [0-9]* idle cycles" "$dir/run.log")
  read -r idle edges < <(echo "$summary" | sed -E 's/.*: ([0-9]+) idle cycles, ([0-9]+) gated.*/\1 \2/')
  if ! grep -q "^BENCH PASS" "$dir/run.log" || [ -z "$summary" ]; then
    echo "FAIL $level: the idle run did not pass, see $dir/run.log"
    failed=$((failed + 1))
  elif [ "$idle" -lt 3000 ]; then
    echo "FAIL $level: only $idle idle cycles were watched"
    failed=$((failed + 1))
  elif [ "$edges" -ne 0 ]; then
    echo "FAIL $level: root gate open on an idle unit, $edges gated clock edges in $idle idle cycles"
    grep "link .*, [1-9][0-9]* gated" "$dir/run.log" | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "PASS $level: root gates closed through $idle idle cycles"
  fi
done

echo "gate_sim: $((2 - failed)) of 2 levels passed"
[ "$failed" -eq 0 ]
