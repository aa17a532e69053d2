# Four-state reset simulation and scan shift simulation, included by the project Makefile

BUILD ?= build
CHECKS_SIM := $(BUILD)/checks

# Scan shift runs on the latest database of each level unless told otherwise
SCAN_SLICE_RESULTS ?= build/sgu_slice/results/asap7/sgu_slice/base
SCAN_TOP_RESULTS ?= build/sgu_top/results/asap7/sgu_top/base
SCAN_SLICE_DB ?= $(firstword $(wildcard $(SCAN_SLICE_RESULTS)/6_final.odb) $(SCAN_SLICE_RESULTS)/3_place.odb)
SCAN_TOP_DB ?= $(firstword $(wildcard $(SCAN_TOP_RESULTS)/6_final.odb) $(SCAN_TOP_RESULTS)/3_place.odb)

RESET_SIM_BAD_CASE := tests/cases/reset_sim_short.txt
SCAN_SIM_BAD_CASE := tests/cases/scan_break_slice.txt
GATE_SIM_BAD_CASE := tests/cases/gate_sim_open.txt
WINDOW_BENCH_BAD_CASE := tests/cases/window32_lost_second_half.patch

.PHONY: reset-sim reset-sim-bad scan-sim-slice scan-sim-top scan-sim-bad gate-sim gate-sim-bad bench-window32 \
  bench-window32-bad

reset-sim:
	@mkdir -p $(CHECKS_SIM)
	set -o pipefail; bash scripts/reset_sim.sh $(CHECKS_SIM)/reset | tee $(CHECKS_SIM)/reset.log

# One-cycle resets must leave the handshake outputs named in the case unknown. The run must end in the
# script's own verdict lines, so a crash or a missing tool does not count as the expected failure.
reset-sim-bad:
	@mkdir -p $(CHECKS_SIM)
	@if bash scripts/reset_sim.sh $(CHECKS_SIM)/reset_bad $(RESET_SIM_BAD_CASE) > $(CHECKS_SIM)/reset_bad.log 2>&1; then \
	  echo "reset_sim passed resets shorter than their minimum"; exit 1; \
	fi
	@grep -q "^reset_sim: [0-9] of 2 levels passed" $(CHECKS_SIM)/reset_bad.log \
	  || { echo "reset_sim ended without its verdict, see $(CHECKS_SIM)/reset_bad.log"; exit 1; }
	@awk '$$1 == "expect" { print $$2, $$3 }' $(RESET_SIM_BAD_CASE) | while read -r level output; do \
	  grep -E "^FAIL $$level: unknown:.* $$output( |$$)" $(CHECKS_SIM)/reset_bad.log > /dev/null \
	    || { echo "reset_sim did not report $$output of $$level unknown"; exit 1; }; \
	done
	@echo "reset_sim failed the one-cycle resets on the outputs that the case names, as it must"

scan-sim-slice:
	@mkdir -p $(CHECKS_SIM)
	set -o pipefail; python3 scripts/scan_sim.py sgu_slice --slice-db $(SCAN_SLICE_DB) --out $(CHECKS_SIM)/scan_slice \
	  | tee $(CHECKS_SIM)/scan_slice.log

scan-sim-top:
	@mkdir -p $(CHECKS_SIM)
	set -o pipefail; python3 scripts/scan_sim.py sgu_top --slice-db $(SCAN_SLICE_DB) --top-db $(SCAN_TOP_DB) \
	  --out $(CHECKS_SIM)/scan_top | tee $(CHECKS_SIM)/scan_top.log

# The broken chain must fail in the trace and in the shift, and no other chain may fail.
scan-sim-bad:
	@mkdir -p $(CHECKS_SIM)
	@if python3 scripts/scan_sim.py sgu_slice --slice-db $(SCAN_SLICE_DB) --out $(CHECKS_SIM)/scan_bad \
	    --case $(SCAN_SIM_BAD_CASE) > $(CHECKS_SIM)/scan_bad.log 2>&1; then \
	  echo "scan_sim passed a broken chain"; exit 1; \
	fi
	@grep -q "^scan_sim sgu_slice: 7 of 8 chains passed" $(CHECKS_SIM)/scan_bad.log \
	  || { echo "scan_sim did not pass the other seven chains, see $(CHECKS_SIM)/scan_bad.log"; exit 1; }
	@awk '$$1 == "expect" { print $$2 }' $(SCAN_SIM_BAD_CASE) | while read -r chain; do \
	  grep -F "$$chain " $(CHECKS_SIM)/scan_bad.log | grep "FAIL reaches constant" \
	    | grep -q "walking one was not seen" \
	    || { echo "scan_sim did not fail $$chain for the break"; exit 1; }; \
	done
	@echo "scan_sim failed the broken chain in the trace and in the shift, as it must"

gate-sim:
	@mkdir -p $(CHECKS_SIM)
	set -o pipefail; bash scripts/gate_sim.sh $(CHECKS_SIM)/gate | tee $(CHECKS_SIM)/gate.log

# A root gate held open must fail at every level that the case names, on the gate and not on the run.
gate-sim-bad:
	@mkdir -p $(CHECKS_SIM)
	@if bash scripts/gate_sim.sh $(CHECKS_SIM)/gate_bad $(GATE_SIM_BAD_CASE) > $(CHECKS_SIM)/gate_bad.log 2>&1; then \
	  echo "gate_sim passed a root gate held open"; exit 1; \
	fi
	@grep -q "^gate_sim: [0-9] of 2 levels passed" $(CHECKS_SIM)/gate_bad.log \
	  || { echo "gate_sim ended without its verdict, see $(CHECKS_SIM)/gate_bad.log"; exit 1; }
	@awk '$$1 == "expect" { print $$2 }' $(GATE_SIM_BAD_CASE) | while read -r level; do \
	  grep -q "^FAIL $$level: root gate open on an idle unit" $(CHECKS_SIM)/gate_bad.log \
	    || { echo "gate_sim did not report the gate of $$level open"; exit 1; }; \
	done
	@echo "gate_sim failed the root gate held open at every level that the case names, as it must"

bench-window32:
	@mkdir -p $(CHECKS_SIM)
	set -o pipefail; bash scripts/window_bench.sh $(CHECKS_SIM)/window32 | tee $(CHECKS_SIM)/window32.log

# A decoder that never finishes a bitmap word's second half must fail the case replay on the words
# it sends, with the bench built and the verdict line written.
bench-window32-bad:
	@mkdir -p $(CHECKS_SIM)
	@if bash scripts/window_bench.sh $(CHECKS_SIM)/window32_bad $(WINDOW_BENCH_BAD_CASE) > $(CHECKS_SIM)/window32_bad.log 2>&1; then \
	  echo "window_bench passed a decoder that loses the second half of a bitmap word"; exit 1; \
	fi
	@grep -q "^window_bench: [0-9]* of [0-9]* runs passed" $(CHECKS_SIM)/window32_bad.log \
	  || { echo "window_bench ended without its verdict, see $(CHECKS_SIM)/window32_bad.log"; exit 1; }
	@grep -Eq "^FAIL test=cases,untimed_cases: ERROR .*word [0-9a-f]+, (expected|case expects)" $(CHECKS_SIM)/window32_bad.log \
	  || { echo "window_bench did not fail the case replay on a word, see $(CHECKS_SIM)/window32_bad.log"; exit 1; }
	@echo "window_bench failed the case replay on the decoder that loses a word's second half, as it must"
