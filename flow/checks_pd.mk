# Physical checks that the signoff command does not make, on the databases named below
#
# Every check prints one line per item and a summary, and fails on a missed target or on anything it
# cannot read. Logs go to $(PD_CHECKS). Each *-bad target runs its check on a known bad case from
# tests/cases and passes only when the check fails that case on the expected item.

SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PD_THREADS ?= 3
PD_CHECKS := $(abspath $(BUILD))/checks
PD_PLATFORM := $(FLOW_HOME)/platforms/asap7
PD_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(PD_THREADS)
PD_STA := FLOW_HOME=$(FLOW_HOME) sta -no_init -exit -threads $(PD_THREADS)

# Databases, netlists and parasitics
# The final files come from each level's signoff run. Clear a SPEF variable (PD_SLICE_SPEF_SS=) to time a
# database with placement estimates instead, as before routing.
PD_SLICE_RESULTS ?= $(BUILD)/sgu_slice/results/asap7/sgu_slice/base
PD_TOP_RESULTS ?= $(BUILD)/sgu_top/results/asap7/sgu_top/base
PD_SLICE_DB ?= $(PD_SLICE_RESULTS)/6_final.odb
PD_TOP_DB ?= $(PD_TOP_RESULTS)/6_final.odb
PD_SLICE_VIEWS ?= $(BUILD)/sgu_slice/views
PD_SLICE_SIGNOFF ?= $(BUILD)/signoff/sgu_slice
PD_TOP_SIGNOFF ?= $(BUILD)/signoff/sgu_top
PD_SLICE_NETLIST ?= $(PD_SLICE_SIGNOFF)/layout/final.v
PD_TOP_NETLIST ?= $(PD_TOP_SIGNOFF)/layout/final.v
PD_SLICE_SPEF_SS ?= $(PD_SLICE_SIGNOFF)/parasitics/SS.spef
PD_SLICE_SPEF_TT ?= $(PD_SLICE_SIGNOFF)/parasitics/TT.spef
PD_SLICE_SPEF_FF ?= $(PD_SLICE_SIGNOFF)/parasitics/FF.spef
PD_TOP_SPEF_SS ?= $(PD_TOP_SIGNOFF)/parasitics/SS.spef
PD_TOP_SPEF_TT ?= $(PD_TOP_SIGNOFF)/parasitics/TT.spef
PD_TOP_SPEF_FF ?= $(PD_TOP_SIGNOFF)/parasitics/FF.spef
PD_SRAM_LIBS := $(PD_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PD_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

# Slice floorplan settings
PD_SLICE_CONFIG := flow/sgu_slice/config.mk
pd_setting = $(shell awk '$$1 == "export" && $$2 == "$(1)" && $$3 == "=" {print $$4}' $(PD_SLICE_CONFIG))
PD_WEST_CHANNEL := $(call pd_setting,SLICE_WEST_CHANNEL_WIDTH)
PD_HALO := $(call pd_setting,MACRO_ROWS_HALO_X) $(call pd_setting,MACRO_ROWS_HALO_Y)

# $(call pd_run,LOG,COMMAND): runs a check into LOG, shows its verdict lines and keeps its exit status
define pd_run
	@mkdir -p $(PD_CHECKS)
	@status=0; $(2) > $(PD_CHECKS)/$(1) 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|NOTE) |^check_' $(PD_CHECKS)/$(1) || true; \
	  echo "log: $(PD_CHECKS)/$(1)"; exit $$status
endef

# $(call pd_expect_fail,LOG,COMMAND,LINE): the check must fail, end in its own summary and print LINE
define pd_expect_fail
	@mkdir -p $(PD_CHECKS)
	@if $(2) > $(PD_CHECKS)/$(1) 2>&1; then \
	  echo "$(1): the check passed a case that breaks its target"; exit 1; \
	fi
	@grep -q -E '^check_[a-z_]+: [0-9]+ items, [0-9]+ failed$$' $(PD_CHECKS)/$(1) || \
	  { echo "$(1): the check stopped without its verdict"; tail -n 5 $(PD_CHECKS)/$(1); exit 1; }
	@grep -q -E '$(3)' $(PD_CHECKS)/$(1) || \
	  { echo "$(1): no line matches '$(3)'"; grep -E '^(PASS|FAIL) ' $(PD_CHECKS)/$(1); exit 1; }
	@echo "$(1): failed as it must ($$(grep -E '$(3)' $(PD_CHECKS)/$(1) | head -n 1 | tr -s ' '))"
endef

.PHONY: checks-pd checks-pd-bad check-utilization check-utilization-bad check-channels check-channels-bad \
  check-htree-layers check-htree-layers-bad check-clock check-clock-bad check-hold-buffers check-hold-buffers-bad check-slvt check-slvt-bad \
  check-idle-power check-idle-power-bad flat-timing flat-timing-bad pd-netlists

checks-pd: check-utilization check-channels check-htree-layers check-clock check-hold-buffers check-slvt \
  check-idle-power flat-timing
checks-pd-bad: check-utilization-bad check-channels-bad check-htree-layers-bad check-clock-bad check-hold-buffers-bad \
  check-slvt-bad check-idle-power-bad flat-timing-bad

# Utilization
PD_UTILIZATION = CHECK_HALO="$(PD_HALO)" $(PD_OPENROAD) scripts/check_utilization.tcl

check-utilization:
	$(call pd_run,utilization.log,CHECK_DB=$(PD_SLICE_DB) SLICE_WEST_CHANNEL_WIDTH=$(PD_WEST_CHANNEL) $(PD_UTILIZATION))

# The crowded case keeps the outline and the west channel that it was drawn for.
check-utilization-bad:
	$(call pd_expect_fail,utilization_bad.log,CHECK_DEF=tests/cases/slice_crowded.def \
	  CHECK_LEFS=tests/cases/crowd_block.lef SLICE_WEST_CHANNEL_WIDTH=59.66 $(PD_UTILIZATION),^FAIL utilization/slice)

# Channels
check-channels:
	$(call pd_run,channels.log,CHECK_DB=$(PD_TOP_DB) $(PD_OPENROAD) scripts/check_channels.tcl)

check-channels-bad:
	$(call pd_expect_fail,channels_bad.log,CHECK_DEF=tests/cases/top_channels_bad.def \
	  CHECK_LEFS=tests/cases/sgu_slice_outline.lef $(PD_OPENROAD) scripts/check_channels.tcl,^FAIL channel/s1-s2)

# H-tree and ring_clk trunk on M6 and M7
check-htree-layers:
	$(call pd_run,htree_layers.log,CHECK_DB=$(PD_TOP_DB) $(PD_OPENROAD) scripts/check_htree_layers.tcl)

# The bad case takes one trunk net down to M4 for 20 um between its stacks.
check-htree-layers-bad:
	$(call pd_expect_fail,htree_layers_bad.log,CHECK_DEF=tests/cases/htree_layers_bad.def $(PD_OPENROAD) \
	  scripts/check_htree_layers.tcl,^FAIL htree/clk_htree_root_net)

# Clock insertion and skew across the hierarchy: the top's run first, then the slice's, which adds its latencies
PD_CLOCK_TOP = CLOCK_LEVEL=top CLOCK_TOP_FILE=$(PD_CHECKS)/clock_top.tsv CHECK_DB=$(PD_TOP_DB) \
  CHECK_SPEF=$(PD_TOP_SPEF_SS) CHECK_SDC=constraints/sgu_top_func.sdc CHECK_LIBS=$(PD_SLICE_VIEWS)/sgu_slice_ss.lib \
  $(PD_OPENROAD) scripts/check_clock.tcl
PD_CLOCK_SLICE = CLOCK_LEVEL=slice CLOCK_TOP_FILE=$(PD_CHECKS)/clock_top.tsv CHECK_DB=$(PD_SLICE_DB) \
  CHECK_SPEF=$(PD_SLICE_SPEF_SS) CHECK_SDC=constraints/sgu_slice_func.sdc CHECK_LIBS="$(PD_SRAM_LIBS)" \
  $(PD_OPENROAD) scripts/check_clock.tcl

check-clock:
	@rm -f $(PD_CHECKS)/clock_top.tsv
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-clock-top || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-clock-slice || status=1; \
	  exit $$status

.PHONY: pd-clock-top pd-clock-slice
pd-clock-top:
	$(call pd_run,clock_top.log,$(PD_CLOCK_TOP))

pd-clock-slice:
	$(call pd_run,clock_slice.log,$(PD_CLOCK_SLICE))

PD_SKEWED := tests/cases/skewed_tree
check-clock-bad:
	$(call pd_expect_fail,clock_top_bad.log,CLOCK_LEVEL=top CLOCK_TOP_FILE=$(PD_CHECKS)/clock_top_bad.tsv \
	  CHECK_NETLIST=$(PD_SKEWED)/sgu_top.v CHECK_TOP=sgu_top CHECK_SDC=$(PD_SKEWED)/sgu_top.sdc \
	  CHECK_LIBS=$(PD_SKEWED)/sgu_slice.lib $(PD_STA) scripts/check_clock.tcl,^FAIL clk/slice_pins)
	$(call pd_expect_fail,clock_slice_bad.log,CLOCK_LEVEL=slice CLOCK_TOP_FILE=$(PD_CHECKS)/clock_top_bad.tsv \
	  CHECK_NETLIST=$(PD_SKEWED)/sgu_slice.v CHECK_TOP=sgu_slice CHECK_SDC=$(PD_SKEWED)/sgu_slice.sdc \
	  $(PD_STA) scripts/check_clock.tcl,^FAIL clk/skew)

# Hold buffers and SLVT share, at each level
check-hold-buffers:
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-hold-buffers-slice || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-hold-buffers-top || status=1; \
	  exit $$status

check-slvt:
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-slvt-slice || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-slvt-top || status=1; \
	  exit $$status

.PHONY: pd-hold-buffers-slice pd-hold-buffers-top pd-slvt-slice pd-slvt-top
pd-hold-buffers-slice:
	$(call pd_run,hold_buffers_slice.log,CHECK_DB=$(PD_SLICE_DB) $(PD_OPENROAD) scripts/check_hold_buffers.tcl)

pd-hold-buffers-top:
	$(call pd_run,hold_buffers_top.log,CHECK_DB=$(PD_TOP_DB) $(PD_OPENROAD) scripts/check_hold_buffers.tcl)

pd-slvt-slice:
	$(call pd_run,slvt_slice.log,CHECK_DB=$(PD_SLICE_DB) $(PD_OPENROAD) scripts/check_slvt.tcl)

pd-slvt-top:
	$(call pd_run,slvt_top.log,CHECK_DB=$(PD_TOP_DB) $(PD_OPENROAD) scripts/check_slvt.tcl)

check-hold-buffers-bad:
	$(call pd_expect_fail,hold_buffers_bad.log,CHECK_DEF=tests/cases/cells_bad.def $(PD_OPENROAD) \
	  scripts/check_hold_buffers.tcl,^FAIL hold_buffers/)
	$(call pd_expect_fail,hold_kinds_bad.log,CHECK_DEF=tests/cases/hold_kinds_bad.def $(PD_OPENROAD) \
	  scripts/check_hold_buffers.tcl,^FAIL hold_buffers/sgu_fragment +12\.[0-9]+ %)

check-slvt-bad:
	$(call pd_expect_fail,slvt_bad.log,CHECK_DEF=tests/cases/cells_bad.def $(PD_OPENROAD) scripts/check_slvt.tcl,^FAIL slvt/)

# Netlists written from the databases, for the gate-level runs and for flat timing before sign-off's own
PD_NETLISTS := $(PD_CHECKS)/netlists
$(PD_NETLISTS)/sgu_slice.v: $(PD_SLICE_DB)
	$(call pd_run,netlist_slice.log,CHECK_DB=$(PD_SLICE_DB) NETLIST_OUT=$@ $(PD_OPENROAD) scripts/check_netlist.tcl)

$(PD_NETLISTS)/sgu_top.v: $(PD_TOP_DB)
	$(call pd_run,netlist_top.log,CHECK_DB=$(PD_TOP_DB) NETLIST_OUT=$@ $(PD_OPENROAD) scripts/check_netlist.tcl)

pd-netlists: $(PD_NETLISTS)/sgu_slice.v $(PD_NETLISTS)/sgu_top.v

# Idle power
# Each level's bench runs idle and workload on that level's netlist: the slice bench on the slice, the top
# bench on the top with the slices as RTL. The unit counts the top's cells and eight slices at the slice
# runs' power, which is how signoff counts a hardened block's copies.
PD_POWER := $(PD_CHECKS)/power
PD_POWER_RUNS := --run +test=idle --run +test=workload --threads $(PD_THREADS) --include tb
PD_SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
PD_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv

$(PD_POWER)/cells.v: $(PD_NETLISTS)/sgu_slice.v $(PD_NETLISTS)/sgu_top.v
	@mkdir -p $(PD_POWER)
	python3 scripts/check_power_cells.py --platform $(PD_PLATFORM) --out $@ $(addprefix --netlist ,$^)

# Verilator 5.046 stops with an internal error (V3Localize) when it traces either bench, unless its own
# optimizations are off.
$(PD_POWER)/sgu_slice/workload.vcd: $(PD_NETLISTS)/sgu_slice.v $(PD_POWER)/cells.v
	python3 scripts/check_power_activity.py --bench sgu_slice_tb --work $(dir $@) $(PD_POWER_RUNS) --verilator-option=-O0 \
	  scripts/check_power_harness.sv tb/sgu_slice_tb.sv $^ $(PD_MODELS)

$(PD_POWER)/sgu_top/workload.vcd: $(PD_NETLISTS)/sgu_top.v $(PD_POWER)/cells.v
	python3 scripts/check_power_activity.py --bench sgu_top_tb --work $(dir $@) $(PD_POWER_RUNS) --verilator-option=-O0 \
	  scripts/check_power_harness.sv tb/sgu_top_tb.sv $^ $(PD_SLICE_RTL) $(PD_MODELS)

PD_POWER_SLICE = CHECK_DB=$(PD_SLICE_DB) CHECK_SPEF=$(PD_SLICE_SPEF_TT) CHECK_SDC=constraints/sgu_slice_func.sdc \
  CHECK_LIBS="$(PD_SRAM_LIBS)" POWER_SCOPE=check_power_harness/bench/dut \
  POWER_IDLE_VCD=$(PD_POWER)/sgu_slice/idle.vcd POWER_WORKLOAD_VCD=$(PD_POWER)/sgu_slice/workload.vcd \
  POWER_RESULT=$(PD_POWER)/sgu_slice.power $(PD_OPENROAD) scripts/check_idle_power.tcl
PD_POWER_TOP = CHECK_DB=$(PD_TOP_DB) CHECK_SPEF=$(PD_TOP_SPEF_TT) CHECK_SDC=constraints/sgu_top_func.sdc \
  CHECK_LIBS=$(PD_SLICE_VIEWS)/sgu_slice_tt.lib POWER_SCOPE=check_power_harness/bench/dut \
  POWER_IDLE_VCD=$(PD_POWER)/sgu_top/idle.vcd POWER_WORKLOAD_VCD=$(PD_POWER)/sgu_top/workload.vcd \
  POWER_RESULT=$(PD_POWER)/sgu_top.power POWER_SLICE_RESULT=$(PD_POWER)/sgu_slice.power \
  $(PD_OPENROAD) scripts/check_idle_power.tcl

check-idle-power: $(PD_POWER)/sgu_slice/workload.vcd $(PD_POWER)/sgu_top/workload.vcd
	@rm -f $(PD_POWER)/sgu_slice.power
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-power-slice || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-power-top || status=1; \
	  exit $$status

.PHONY: pd-power-slice pd-power-top
pd-power-slice:
	$(call pd_run,idle_power_slice.log,$(PD_POWER_SLICE))

pd-power-top:
	$(call pd_run,idle_power_top.log,$(PD_POWER_TOP))

PD_IDLE_BAD := tests/cases/idle_power_bad
check-idle-power-bad:
	$(call pd_expect_fail,idle_power_bad.log,CHECK_NETLIST=$(PD_SKEWED)/sgu_top.v CHECK_TOP=sgu_top \
	  CHECK_SDC=$(PD_SKEWED)/sgu_top.sdc CHECK_LIBS=$(PD_SKEWED)/sgu_slice.lib POWER_SCOPE=check_power_harness/bench/dut \
	  POWER_IDLE_VCD=$(PD_IDLE_BAD)/idle.vcd POWER_WORKLOAD_VCD=$(PD_IDLE_BAD)/workload.vcd \
	  POWER_RESULT=$(PD_CHECKS)/idle_power_bad.power POWER_SLICE_RESULT=$(PD_IDLE_BAD)/sgu_slice.power \
	  $(PD_STA) scripts/check_idle_power.tcl,^FAIL ratio/unit)

# Scan ports in func, at gate level
# The top's constraints give the clk chains' scan ports five cycles in func, on the strength of the top
# bench's scan_in playback. Only the routed netlists carry scan flops behind scan_in, so the core_reset run
# that holds the playback goes on both levels' netlists here. PD_SCAN_BENCH names another folder of the
# bench, for netlists older than the checkout.
PD_SCAN_GATE := $(PD_CHECKS)/scan_multicycle
PD_SCAN_BENCH ?= tb
PD_SCAN_GATE_RUN = python3 scripts/scan_multicycle_gate.py --top-netlist $(PD_NETLISTS)/sgu_top.v \
  --slice-netlist $(PD_NETLISTS)/sgu_slice.v --cells $(PD_POWER)/cells.v --bench $(PD_SCAN_BENCH) --threads $(PD_THREADS)

.PHONY: scan-multicycle-gate scan-multicycle-gate-bad
scan-multicycle-gate: $(PD_NETLISTS)/sgu_slice.v $(PD_NETLISTS)/sgu_top.v $(PD_POWER)/cells.v
	$(call pd_run,scan_multicycle.log,$(PD_SCAN_GATE_RUN) --out $(PD_SCAN_GATE))

# The case connects the scan enable of the first flop of one top clk chain to the core reset, so scan_in
# reaches that flop in func, and only in cycles where the bench's model does not look at the outputs.
scan-multicycle-gate-bad: $(PD_NETLISTS)/sgu_slice.v $(PD_NETLISTS)/sgu_top.v $(PD_POWER)/cells.v
	$(call pd_expect_fail,scan_multicycle_bad.log,$(PD_SCAN_GATE_RUN) --out $(PD_SCAN_GATE)_bad \
	  --case tests/cases/scan_enable_reset.txt,^FAIL playback/differ)

# Flat timing at SS and FF
PD_FLAT = FLAT_TOP_NETLIST=$(PD_TOP_NETLIST) FLAT_SLICE_NETLIST=$(PD_SLICE_NETLIST) \
  FLAT_SDC=constraints/sgu_top_func.sdc CHECK_LIBS="$(PD_SRAM_LIBS)"

flat-timing:
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-flat-ss || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pd-flat-ff || status=1; \
	  exit $$status

.PHONY: pd-flat-ss pd-flat-ff
pd-flat-ss:
	$(call pd_run,flat_timing_ss.log,FLAT_CORNER=SS FLAT_TOP_SPEF=$(PD_TOP_SPEF_SS) FLAT_SLICE_SPEF=$(PD_SLICE_SPEF_SS) \
	  FLAT_ANNOTATION_REPORT=$(PD_CHECKS)/flat_parasitics_ss.txt FLAT_REPORT=$(PD_CHECKS)/flat_timing_ss.rpt \
	  $(PD_FLAT) $(PD_STA) scripts/check_flat_timing.tcl)

pd-flat-ff:
	$(call pd_run,flat_timing_ff.log,FLAT_CORNER=FF FLAT_TOP_SPEF=$(PD_TOP_SPEF_FF) FLAT_SLICE_SPEF=$(PD_SLICE_SPEF_FF) \
	  FLAT_ANNOTATION_REPORT=$(PD_CHECKS)/flat_parasitics_ff.txt FLAT_REPORT=$(PD_CHECKS)/flat_timing_ff.rpt \
	  $(PD_FLAT) $(PD_STA) scripts/check_flat_timing.tcl)

# The top on the slice's timing models, as the top's sign-off times it, by the same path classes
PD_MODEL = FLAT_TOP_DB=$(PD_TOP_DB) FLAT_SDC=constraints/sgu_top_func.sdc \
  $(PD_OPENROAD) scripts/check_flat_timing.tcl

.PHONY: pd-model-ss pd-model-ff
pd-model-ss:
	$(call pd_run,model_timing_ss.log,FLAT_CORNER=SS FLAT_SLICE_MODEL=$(PD_SLICE_VIEWS)/sgu_slice_ss.lib \
	  FLAT_TOP_SPEF=$(PD_TOP_SPEF_SS) FLAT_ANNOTATION_REPORT=$(PD_CHECKS)/model_parasitics_ss.txt \
	  FLAT_REPORT=$(PD_CHECKS)/model_timing_ss.rpt $(PD_MODEL))

pd-model-ff:
	$(call pd_run,model_timing_ff.log,FLAT_CORNER=FF FLAT_SLICE_MODEL=$(PD_SLICE_VIEWS)/sgu_slice_ff.lib \
	  FLAT_TOP_SPEF=$(PD_TOP_SPEF_FF) FLAT_ANNOTATION_REPORT=$(PD_CHECKS)/model_parasitics_ff.txt \
	  FLAT_REPORT=$(PD_CHECKS)/model_timing_ff.rpt $(PD_MODEL))

PD_FLAT_BAD = FLAT_TOP_NETLIST=$(PD_SKEWED)/sgu_top.v FLAT_SLICE_NETLIST=$(PD_SKEWED)/sgu_slice.v \
  FLAT_SDC=$(PD_SKEWED)/sgu_top.sdc $(PD_STA) scripts/check_flat_timing.tcl
flat-timing-bad:
	$(call pd_expect_fail,flat_timing_ss_bad.log,FLAT_CORNER=SS $(PD_FLAT_BAD),^FAIL hold/SS/fill/s1-s2)
	$(call pd_expect_fail,flat_timing_ff_bad.log,FLAT_CORNER=FF $(PD_FLAT_BAD),^FAIL hold/FF/fill/s1-s2)
	$(call pd_expect_fail,flat_timing_spef_bad.log,FLAT_CORNER=SS FLAT_TOP_SPEF=$(PD_SKEWED)/sparse_top.spef \
	  FLAT_SLICE_SPEF=$(PD_SKEWED)/sparse_slice.spef FLAT_ANNOTATION_REPORT=$(PD_CHECKS)/flat_parasitics_bad.txt \
	  $(PD_FLAT_BAD),^FAIL parasitics/SS)
