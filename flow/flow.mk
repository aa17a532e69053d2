# Slice flow targets, included by the project Makefile
#
# Each stage runs when the hash of its inputs and settings differs from the key that its last run left
# in build/sgu_slice/stamps. A key includes the key of the stage before it, so a change reruns its own
# stage and every later one, and ORFS keeps each stage's database for the restart.

FLOW_HOME ?= /opt/orfs/flow
SLICE_NUM_CORES := 6
# The ECO's sessions and its sign-off runs may use fewer threads than the stages before it, without a new
# key for those stages. Its detailed route held about 21 GB at 6 threads (runs/eco-4).
SLICE_ECO_CORES ?= $(SLICE_NUM_CORES)

SLICE_CONFIG := $(CURDIR)/flow/sgu_slice/config.mk
SLICE_WORK := $(abspath $(BUILD))/sgu_slice
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/sgu_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/sgu_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/sgu_slice/base
SLICE_DECODE_WINDOW ?= 64

# The platform resets DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
# Synthesis maps without SLVT, which ABC otherwise chose for 46% of the cells against a limit of 32%,
# so SLVT enters only where timing repair swaps it in.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SLICE_SYNTH_DONT_USE := $(SLICE_DONT_USE) *_ASAP7_75t_SL

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(SLICE_NUM_CORES) \
  SLICE_DECODE_WINDOW=$(SLICE_DECODE_WINDOW)

# Stage keys
slice_config_part = awk '/^\# $(1)$$/{on=1} /^\# $(2)$$/{on=0} on' $(SLICE_CONFIG)
slice_hash = $(shell { $(1); } | sha256sum | cut -c1-16)

SLICE_SYNTH_INPUTS := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) constraints/sgu_slice.sdc
SLICE_FLOORPLAN_INPUTS := flow/scripts/slice_geometry.tcl flow/scripts/slice_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/slice_macros.tcl \
  flow/scripts/slice_pdn.tcl
SLICE_PLACE_INPUTS := flow/scripts/slice_pre_place.tcl flow/scripts/slice_chain_hold.tcl flow/scripts/slice_post_global_place.tcl flow/scripts/slice_east_fence.tcl flow/scripts/slice_fence_release.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_port_buffer.tcl \
  flow/scripts/slice_place_repair.tcl
SLICE_CTS_INPUTS := flow/scripts/slice_pre_cts.tcl flow/scripts/slice_sram_clocks.tcl flow/scripts/slice_clock_far_sinks.tcl flow/scripts/slice_post_cts.tcl flow/scripts/slice_clock_balance.tcl \
  constraints/sgu_slice.sdc
SLICE_GRT_INPUTS := flow/scripts/slice_fastroute.tcl flow/scripts/slice_pre_grt.tcl flow/scripts/grt_incremental.tcl
SLICE_SIGNOFF_INPUTS := signoff/sgu_slice.toml signoff/sgu_slice.limits.toml designs/sgu_slice.json \
  constraints/sgu_slice.sdc constraints/sgu_slice_func.sdc constraints/sgu_slice_shift.sdc

SLICE_SYNTH_KEY := $(call slice_hash,echo '$(SLICE_SYNTH_DONT_USE) $(SLICE_DONT_USE) $(SLICE_NUM_CORES) $(SLICE_DECODE_WINDOW)'; \
  awk '/^\# Synthesis$$/{exit} 1' $(SLICE_CONFIG); $(call slice_config_part,Synthesis,Floorplan); cat $(SLICE_SYNTH_INPUTS))
SLICE_FLOORPLAN_KEY := $(call slice_hash,echo $(SLICE_SYNTH_KEY); \
  $(call slice_config_part,Floorplan,Placement); cat $(SLICE_FLOORPLAN_INPUTS))
SLICE_PLACE_KEY := $(call slice_hash,echo $(SLICE_FLOORPLAN_KEY); \
  $(call slice_config_part,Placement,Clock tree); cat $(SLICE_PLACE_INPUTS))
SLICE_CTS_KEY := $(call slice_hash,echo $(SLICE_PLACE_KEY); \
  $(call slice_config_part,Clock tree,Routing); cat $(SLICE_CTS_INPUTS))
SLICE_GRT_KEY := $(call slice_hash,echo $(SLICE_CTS_KEY); \
  $(call slice_config_part,Routing,Finishing); cat $(SLICE_GRT_INPUTS))
SLICE_ROUTE_KEY := $(call slice_hash,echo $(SLICE_GRT_KEY))
SLICE_ECO_KEY := $(call slice_hash,echo $(SLICE_ROUTE_KEY) $(SLICE_ECO_REPAIR) $(SLICE_ECO_HOLD_MARGIN) $(SLICE_ECO_SETUP_MARGIN) $(SLICE_ECO_CORES); \
  cat flow/scripts/eco.tcl flow/scripts/grt_incremental.tcl)
SLICE_ACCEPT_KEY := $(call slice_hash,echo $(SLICE_ECO_KEY); cat flow/scripts/eco_accept.py $(SLICE_SIGNOFF_INPUTS))
SLICE_FINAL_KEY := $(call slice_hash,echo $(SLICE_ACCEPT_KEY); \
  $(call slice_config_part,Finishing,End))

# Runs command $(3) unless stamp $(1) holds key $(2) and result $(4) exists.
define slice_command
	@mkdir -p $(SLICE_STAMPS)
	@if [ -f $(4) ] && [ "$$(cat $(SLICE_STAMPS)/$(1).key 2>/dev/null)" = "$(2)" ]; then \
	  echo "sgu_slice $(1) is up to date (key $(2))"; \
	else \
	  rm -f $(SLICE_STAMPS)/$(1).key && \
	  start=$$(date +%s) && \
	  $(3) && \
	  echo "sgu_slice $(1) took $$(( $$(date +%s) - start )) s" | tee $(SLICE_STAMPS)/$(1).time && \
	  echo $(2) > $(SLICE_STAMPS)/$(1).key; \
	fi
endef

# Runs ORFS steps $(3) with dont-use list $(5) unless stamp $(1) holds key $(2) and result $(4) exists.
slice_stage = $(call slice_command,$(1),$(2),$(SLICE_ORFS) DONT_USE_CELLS='$(5)' $(3),$(4))

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-eco-accept eco-accept-bad slice-final slice-image-route slice-check-floorplan slice-check-floorplan-bad slice-ci slice-image slice-clean

slice-synth:
	$(call slice_stage,synth,$(SLICE_SYNTH_KEY),do-yosys-canonicalize do-yosys do-1_synth,$(SLICE_RESULTS)/1_synth.odb,$(SLICE_SYNTH_DONT_USE))

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_KEY),do-floorplan,$(SLICE_RESULTS)/2_floorplan.odb,$(SLICE_DONT_USE))

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_KEY),do-place,$(SLICE_RESULTS)/3_place.odb,$(SLICE_DONT_USE))

slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_CTS_KEY),do-cts,$(SLICE_RESULTS)/4_cts.odb,$(SLICE_DONT_USE))

slice-grt: slice-cts
	$(call slice_stage,grt,$(SLICE_GRT_KEY),do-5_1_grt,$(SLICE_RESULTS)/5_1_grt.odb,$(SLICE_DONT_USE))

slice-route: slice-grt
	$(call slice_stage,route,$(SLICE_ROUTE_KEY),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SLICE_RESULTS)/5_route.odb,$(SLICE_DONT_USE))

# Timing ECO on the routed database: reads 5_3_fillcell.odb, the router's own result, and writes 5_route.odb,
# which the finishing stage reads, so a rerun starts from the same routed database.
# The first session extracts, reports both corners and writes the routed database unchanged; when setup or
# hold misses, or a slew or capacitance limit, a second session repairs them from that extraction and routes
# the changed nets again. With the
# patches kept (flow/scripts/eco.tcl), a hold repair of 262 buffers on a routed slice routed to 2,616
# violations after the first pass and 247 after the second (runs/eco-2), where the same repair had met about
# 236,000 before (runs/eco-1).
SLICE_ECO_REPAIR := design setup hold
# The ECO repairs hold up to 5 ps, below the slice's 15 ps margin. At 15 ps its repair put 455 delay cells
# on 519 endpoints and routed 3,940 nets again, for a miss of 4.3 ps that sign-off read as 3.0 ps
# (runs/eco-6).
SLICE_ECO_HOLD_MARGIN := 5
# Setup is repaired up to 10 ps. The ECO's own timing read +0.1 ps on slice-route-18 where sign-off read
# -4.1 ps on a fill input (runs/slice-route-18), and the extractions differ by about that much.
SLICE_ECO_SETUP_MARGIN := 10
SLICE_ECO_ORFS = $(SLICE_ORFS) NUM_CORES=$(SLICE_ECO_CORES) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN)
SLICE_ECO_STEP = $(SLICE_ECO_ORFS) run $(call eco_first,$(SLICE_ECO_REPAIR)) && \
  $(call eco_repair,$(SLICE_ECO_ORFS),$(SLICE_RESULTS),$(SLICE_ECO_REPAIR))

# ECO sessions at either level: eco_first gives the first session's settings, and eco_repair runs the
# repair session when the first asks for one, with the level's ORFS command $(1), results folder $(2) and
# repair kinds $(3). A session whose route stops on DRT-1231 or leaves violations names in 5_4_eco.next
# the database that the next session starts from (flow/scripts/eco.tcl), up to six more sessions. A
# session whose route leaves as many violations as the one before ends the chain with that database.
ECO_RUN = RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_SDC=5_route.sdc ECO_OUT=5_route.odb
eco_first = $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco ECO_IN=5_3_fillcell.odb ECO_REPAIR='$(1)'
eco_repair = if [ -f $(2)/5_4_eco.repair ]; then \
    rm -f $(2)/5_4_eco.next; \
    $(1) run $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_repair ECO_IN=5_3_fillcell.odb ECO_REPAIR='$(3)' \
      ECO_SPEF=$(2)/5_4_eco.spef || \
    for session in 1 2 3 4 5 6; do \
      [ -f $(2)/5_4_eco.next ] || exit 1; \
      next=$$(cat $(2)/5_4_eco.next); \
      rm $(2)/5_4_eco.next; \
      $(1) run $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco_resume_$$session ECO_IN=$$next \
        ECO_REPAIR='$(3)' ECO_RESUME=1 && break; \
      [ $$session -lt 6 ] || exit 1; \
    done; \
  fi

# ECO acceptance at either level, with the level's sign-off configuration $(1), results folder $(2),
# output folder $(3) and threads $(4)
# The repaired database becomes 5_route.odb, which the finishing stage reads, only when sign-off's own
# slack and electrical checks read it better than the unrepaired one (flow/scripts/eco_accept.py);
# otherwise the unrepaired one does. Each sign-off run has its own output folder, and the two run side by
# side (about 25 minutes each at the top). Exit status 1 is a verdict of sign-off, and the script then reads
# its report; any other failure stops the step.
eco_accept = if [ ! -f $(2)/5_4_eco_repaired.odb ]; then \
    cp $(2)/5_3_fillcell.odb $(2)/5_route.odb; \
    echo "eco_accept: no repaired database; 5_route.odb is the unrepaired database" | tee $(2)/5_4_eco_accept.txt; \
  else \
    mkdir -p $(3) || exit 1; \
    { $(SIGNOFF) run $(1) -D database=$(2)/5_3_fillcell.odb --only slack,electrical -j $(4) \
        --out $(3)/unrepaired > $(3)/unrepaired.log 2>&1 || [ $$? -eq 1 ]; } & \
    unrepaired=$$!; \
    { $(SIGNOFF) run $(1) -D database=$(2)/5_4_eco_repaired.odb --only slack,electrical -j $(4) \
        --out $(3)/repaired > $(3)/repaired.log 2>&1 || [ $$? -eq 1 ]; } && \
    wait $$unrepaired && \
    status=0 && \
    { python3 flow/scripts/eco_accept.py $(3)/unrepaired $(3)/repaired $(2)/5_4_eco_repaired.txt \
        > $(2)/5_4_eco_accept.txt || status=$$?; } && \
    cat $(2)/5_4_eco_accept.txt && \
    case $$status in \
      0) cp $(2)/5_4_eco_repaired.odb $(2)/5_route.odb ;; \
      3) cp $(2)/5_3_fillcell.odb $(2)/5_route.odb ;; \
      *) exit 1 ;; \
    esac; \
  fi

slice-eco: slice-route
	$(call slice_command,eco,$(SLICE_ECO_KEY),$(SLICE_ECO_STEP),$(SLICE_RESULTS)/5_route.odb)

slice-eco-accept: slice-eco
	$(call slice_command,accept,$(SLICE_ACCEPT_KEY),$(call eco_accept,signoff/sgu_slice.toml,$(SLICE_RESULTS),$(SLICE_WORK)/eco,$(SLICE_ECO_CORES)),$(SLICE_RESULTS)/5_4_eco_accept.txt)

# The acceptance script on made-up reports: against eco-4's figures (runs/eco-4-signoff.txt) it must keep
# the unrepaired database, and a report with an item that sign-off could not judge must stop the step.
ECO_ACCEPT_CASES := tests/cases/eco_accept

eco-accept-bad:
	@mkdir -p $(SLICE_WORK)
	@status=0; python3 flow/scripts/eco_accept.py $(ECO_ACCEPT_CASES)/unrepaired $(ECO_ACCEPT_CASES)/repaired_worse \
	  $(ECO_ACCEPT_CASES)/route_left.txt > $(SLICE_WORK)/eco_accept_worse.log || status=$$?; \
	  [ $$status -eq 3 ] && grep -q "^eco_accept: 5_route.odb is the unrepaired database" $(SLICE_WORK)/eco_accept_worse.log || \
	  { echo "eco_accept did not keep the unrepaired database against a worse repair"; cat $(SLICE_WORK)/eco_accept_worse.log; exit 1; }
	@status=0; python3 flow/scripts/eco_accept.py $(ECO_ACCEPT_CASES)/unrepaired $(ECO_ACCEPT_CASES)/repaired_unread \
	  $(ECO_ACCEPT_CASES)/route_clean.txt > $(SLICE_WORK)/eco_accept_unread.log || status=$$?; \
	  [ $$status -eq 1 ] && grep -q "^eco_accept: cannot read" $(SLICE_WORK)/eco_accept_unread.log || \
	  { echo "eco_accept went on past a report that it could not read"; cat $(SLICE_WORK)/eco_accept_unread.log; exit 1; }
	@tail -n 1 $(SLICE_WORK)/eco_accept_worse.log
	@cat $(SLICE_WORK)/eco_accept_unread.log
	@echo "eco_accept kept the unrepaired database against a worse repair and stopped on an unread report, as it must"

slice-final: slice-eco-accept
	$(call slice_stage,final,$(SLICE_FINAL_KEY),do-finish do-gds,$(SLICE_RESULTS)/6_final.gds,$(SLICE_DONT_USE))

# Floorplan and scan targets on the placed slice, and once on a known bad floorplan that must fail
SLICE_CHECK = FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=$(SLICE_CONFIG) \
  openroad -exit -no_init -threads $(SLICE_NUM_CORES) scripts/check_floorplan.tcl

slice-check-floorplan: slice-place
	CHECK_DB=$(SLICE_RESULTS)/3_place.odb $(SLICE_CHECK)

# The bad floorplan turns the index buffer, leaves the banks unmirrored and puts act_valid in line with a VSS
# strap. The run must end in the check's own verdict with those three items failed, so a crash or a missing
# tool does not count as the expected failure.
slice-check-floorplan-bad:
	@mkdir -p $(SLICE_WORK)
	@if CHECK_DEF=tests/cases/slice_floorplan_bad.def $(SLICE_CHECK) > $(SLICE_WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a floorplan that breaks the targets"; exit 1; \
	fi
	@grep -q "^FAIL macros/buffer_upright" $(SLICE_WORK)/check_floorplan_bad.log
	@grep -q "^FAIL macros/bank_columns" $(SLICE_WORK)/check_floorplan_bad.log
	@grep -q "^FAIL pins/straps: .*act_valid" $(SLICE_WORK)/check_floorplan_bad.log
	@grep -q "^check_floorplan: [0-9]* failed" $(SLICE_WORK)/check_floorplan_bad.log
	@echo "check_floorplan failed the bad floorplan on the turned buffer, the unmirrored banks and the pin on a strap, as it must"

slice-ci: slice-check-floorplan slice-check-floorplan-bad

# Layout picture of the placed slice
SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

slice-image: slice-place
	klayout -zz -rd layout_def=$(SLICE_RESULTS)/3_5_place_dp.def -rd out=$(SLICE_REPORTS)/sgu_slice_place.png \
	  -rd lefs="$(SLICE_LEFS)" -r flow/scripts/slice_image.py

slice-clean:
	rm -rf $(SLICE_WORK)

# Layout picture of the routed slice
slice-image-route:
	klayout -zz -rd layout_def=$(SLICE_RESULTS)/6_final.def -rd out=$(SLICE_REPORTS)/sgu_slice_route.png -rd width_ratio=1 \
	  -rd lefs="$(SLICE_LEFS)" -r flow/scripts/routed_image.py
