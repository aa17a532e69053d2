# sgu_top flow through placement, and the slice views that it reads

FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 4
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_WORK := $(abspath $(or $(BUILD),build))/sgu_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/sgu_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/sgu_top/base
TOP_STAMPS := $(TOP_WORK)/stamps

TOP_SLICE_WORK := $(abspath $(or $(BUILD),build))/sgu_slice
TOP_SLICE_RESULTS := $(TOP_SLICE_WORK)/results/asap7/sgu_slice/base
TOP_SLICE_VIEWS := $(TOP_SLICE_WORK)/views

TOP_CONFIG := $(CURDIR)/flow/sgu_top/config.mk
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_VIEWS=$(TOP_SLICE_VIEWS)

# Slice views
# The abstract and one timing model per corner come from the slice database named by SLICE_VIEW_SOURCE
# (the placed one now, 6_final once the slice is routed). Without it, an estimate is written: the abstract
# from the slice floorplan and the models from its synthesized netlist with ideal clocks.
SLICE_VIEW_SOURCE ?= 3_place
TOP_SLICE_PREREQ ?= slice-place
TOP_SLICE_VIEW_SDC := $(CURDIR)/constraints/sgu_slice.sdc
ifneq ($(wildcard $(TOP_SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb),)
  TOP_SLICE_VIEW_KIND := $(SLICE_VIEW_SOURCE)
  TOP_SLICE_LEF_DB := $(TOP_SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb
  TOP_SLICE_LIB_DB := $(TOP_SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb
else
  TOP_SLICE_VIEW_KIND := estimate
  TOP_SLICE_LEF_DB := $(TOP_SLICE_RESULTS)/2_floorplan.odb
  TOP_SLICE_LIB_DB := $(TOP_SLICE_RESULTS)/1_synth.odb
endif
TOP_SLICE_VIEW_PROPAGATED := $(if $(filter 4_% 5_% 6_%,$(SLICE_VIEW_SOURCE)),1,0)
TOP_SLICE_VIEW_SPEF := $(wildcard $(TOP_SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).spef)
TOP_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/sgu_slice/config.mk WORK_HOME=$(TOP_SLICE_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(TOP_CORES) LOG_DIR=$(TOP_SLICE_VIEWS)/logs OBJECTS_DIR=$(TOP_SLICE_VIEWS)/objects \
  REPORTS_DIR=$(TOP_SLICE_VIEWS)/reports run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl
# The view runs read the slice's platform, macro and library settings, which open its config.mk before the
# first stage heading; its stage settings reach the views through the slice database only.
TOP_SLICE_VIEW_CONFIG := $(TOP_STAMPS)/slice-views.config
TOP_SLICE_VIEW_INPUTS = $(TOP_SLICE_LEF_DB) $(TOP_SLICE_LIB_DB) $(TOP_SLICE_VIEW_SPEF) $(TOP_SLICE_VIEW_SDC) $(TOP_SLICE_VIEW_CONFIG) \
  $(CURDIR)/flow/scripts/views.tcl

# Top inputs
TOP_SYNTH_INPUTS = $(sort $(wildcard $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/top/*.sv)) $(CURDIR)/constraints/sgu_top.sdc
TOP_FLOORPLAN_INPUTS = $(addprefix $(CURDIR)/flow/scripts/, \
  top_die_area.tcl top_floorplan.tcl top_pdn.tcl top_htree.tcl scan_swap.tcl)
TOP_PLACE_INPUTS = $(addprefix $(CURDIR)/flow/scripts/, top_pins.tcl top_place.tcl top_ring_trunk.tcl top_collector_fence.tcl \
  top_scan_stitch.tcl scan_port_buffer.tcl top_port_buffers.tcl top_fence_release.tcl)
# The view source is not a setting: the views' content enters the keys of synthesis (abstract and ports) and of
# the clock tree (timing models), so a new source reruns only what its views change.
TOP_SETTINGS = $(TOP_CORES) $(TOP_DONT_USE)

# A stage's key lists the hashes of its inputs, its part of config.mk (from one heading to the next, or from
# the top with no first heading) and the settings, with the key of the stage before it. The key file is
# rewritten only when that list changes or the stage's result is missing, so the stage runs again only then.
# The key holds the hashes without the file names, so a checkout or build folder at another path reuses
# the stages that its content allows.
# $(call top_key,FILES,FIRST CONFIG HEADING,HEADING AFTER IT,RESULT)
define top_key
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(1) | cut -d ' ' -f 1; awk -v first='$(2)' -v after='$(3)' 'BEGIN {on = (first == "")} \
	  $$0 == "# " first {on = 1} $$0 == "# " after {on = 0} on' $(TOP_CONFIG); echo '$(TOP_SETTINGS)'; } > $@.new
	@if [ -f $(4) ] && cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: slice-views top-synth top-floorplan top-place top-report FORCE
FORCE:

slice-views: $(TOP_STAMPS)/slice-views.done
top-synth: $(TOP_STAMPS)/top-synth.done
top-floorplan: $(TOP_STAMPS)/top-floorplan.done
top-place: $(TOP_STAMPS)/top-place.done

$(TOP_STAMPS)/slice-views.key: FORCE | $(TOP_SLICE_PREREQ)
	@mkdir -p $(TOP_STAMPS)
	awk '/^# Synthesis$$/ {exit} 1' $(CURDIR)/flow/sgu_slice/config.mk > $(TOP_SLICE_VIEW_CONFIG)
	$(call top_key,$(TOP_SLICE_VIEW_INPUTS),Slice views,Libraries and corners,$(TOP_SLICE_VIEWS)/sgu_slice_ff.lib)

$(TOP_STAMPS)/slice-views.done: $(TOP_STAMPS)/slice-views.key
	mkdir -p $(TOP_SLICE_VIEWS)
	rm -f $(TOP_SLICE_VIEWS)/clock_latency.txt
	VIEW_DB=$(TOP_SLICE_LEF_DB) VIEW_LEF=$(TOP_SLICE_VIEWS)/sgu_slice.lef $(TOP_SLICE_ORFS) RUN_LOG_NAME_STEM=views_lef
	for corner in SS TT FF; do \
	  VIEW_DB=$(TOP_SLICE_LIB_DB) VIEW_SDC=$(TOP_SLICE_VIEW_SDC) VIEW_CORNER=$$corner \
	  VIEW_PROPAGATED=$(TOP_SLICE_VIEW_PROPAGATED) VIEW_SPEF=$(TOP_SLICE_VIEW_SPEF) \
	  VIEW_LATENCY=$$(if [ $$corner = SS ] && [ $(TOP_SLICE_VIEW_PROPAGATED) = 1 ]; then echo $(TOP_SLICE_VIEWS)/clock_latency.txt; fi) \
	  VIEW_LIB=$(TOP_SLICE_VIEWS)/sgu_slice_$$(echo $$corner | tr A-Z a-z).lib \
	    $(TOP_SLICE_ORFS) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	echo "$(TOP_SLICE_VIEW_KIND): abstract from $(TOP_SLICE_LEF_DB), models from $(TOP_SLICE_LIB_DB)" > $(TOP_SLICE_VIEWS)/source.txt
	grep -E '^ *(pin|bus) *\(' $(TOP_SLICE_VIEWS)/sgu_slice_ss.lib > $(TOP_SLICE_VIEWS)/ports.txt
	touch $@

# Synthesis and the floorplan read the slice's ports and outline only. Its timing first matters at the clock
# tree, where the top's branch is balanced to the slice's latency and timing is repaired, so new timing
# models of an unchanged slice outline restart the top there.
$(TOP_STAMPS)/top-synth.key: FORCE | $(TOP_STAMPS)/slice-views.done
	$(call top_key,$(TOP_SYNTH_INPUTS) $(TOP_SLICE_VIEWS)/sgu_slice.lef $(TOP_SLICE_VIEWS)/ports.txt,,Floorplan,$(TOP_RESULTS)/1_synth.odb)

$(TOP_STAMPS)/top-synth.done: $(TOP_STAMPS)/top-synth.key
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

$(TOP_STAMPS)/top-floorplan.key: FORCE | $(TOP_STAMPS)/top-synth.done
	$(call top_key,$(TOP_FLOORPLAN_INPUTS) $(TOP_STAMPS)/top-synth.key,Floorplan,Placement,$(TOP_RESULTS)/2_floorplan.odb)

$(TOP_STAMPS)/top-floorplan.done: $(TOP_STAMPS)/top-floorplan.key
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/top-place.key: FORCE | $(TOP_STAMPS)/top-floorplan.done
	$(call top_key,$(TOP_PLACE_INPUTS) $(TOP_STAMPS)/top-floorplan.key,Placement,Clock tree,$(TOP_RESULTS)/3_place.odb)

$(TOP_STAMPS)/top-place.done: $(TOP_STAMPS)/top-place.key
	$(TOP_ORFS) do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	touch $@

top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=top_report

# Clock tree, routing and finishing
TOP_CTS_INPUTS = $(addprefix $(CURDIR)/flow/scripts/, top_pre_cts.tcl top_post_cts.tcl top_htree_route.tcl) $(CURDIR)/constraints/sgu_top.sdc \
  $(addprefix $(TOP_SLICE_VIEWS)/, sgu_slice_ss.lib sgu_slice_tt.lib sgu_slice_ff.lib) $(wildcard $(TOP_SLICE_VIEWS)/clock_latency.txt)
TOP_GRT_INPUTS = $(addprefix $(CURDIR)/flow/scripts/, top_pre_grt.tcl grt_incremental.tcl)
TOP_SLICE_GDS = $(TOP_SLICE_RESULTS)/6_final.gds

.PHONY: top-cts top-grt top-route top-eco top-eco-accept top-final

top-cts: $(TOP_STAMPS)/top-cts.done
top-grt: $(TOP_STAMPS)/top-grt.done
top-route: $(TOP_STAMPS)/top-route.done
top-eco: $(TOP_STAMPS)/top-eco.done
top-eco-accept: $(TOP_STAMPS)/top-eco-accept.done
top-final: $(TOP_STAMPS)/top-final.done

$(TOP_STAMPS)/top-cts.key: FORCE | $(TOP_STAMPS)/top-place.done
	$(call top_key,$(TOP_CTS_INPUTS) $(TOP_STAMPS)/top-place.key,Clock tree,Routing,$(TOP_RESULTS)/4_cts.odb)

$(TOP_STAMPS)/top-cts.done: $(TOP_STAMPS)/top-cts.key
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/top-grt.key: FORCE | $(TOP_STAMPS)/top-cts.done
	$(call top_key,$(TOP_GRT_INPUTS) $(TOP_STAMPS)/top-cts.key,Routing,Detailed routing,$(TOP_RESULTS)/5_1_grt.odb)

$(TOP_STAMPS)/top-grt.done: $(TOP_STAMPS)/top-grt.key
	$(TOP_ORFS) do-5_1_grt
	touch $@

$(TOP_STAMPS)/top-route.key: FORCE | $(TOP_STAMPS)/top-grt.done
	$(call top_key,$(CURDIR)/flow/scripts/top_pre_drt.tcl $(TOP_STAMPS)/top-grt.key,Detailed routing,Finishing,$(TOP_RESULTS)/5_route.odb)

$(TOP_STAMPS)/top-route.done: $(TOP_STAMPS)/top-route.key
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Timing ECO on the routed database (flow/scripts/eco.tcl): reads 5_3_fillcell.odb and writes 5_route.odb.
# The first session extracts, reports both corners and writes the routed database unchanged; a miss or a slew
# or capacitance violation is repaired in a second session, as at the slice (flow/flow.mk, runs/eco-2).
# The top's ECO only reports. Its repair of top-route-19 changed 4,402 nets, whose route with the other wires
# kept met about 31,000 violations in the first pass whatever the guides, and routed again in full it lost
# 28.6 ps of setup on the spine's long nets, so the acceptance step kept the unrepaired top (runs/eco-8).
# Set TOP_ECO_REPAIR='design setup hold' to repair.
TOP_ECO_REPAIR := none
# private: a target-specific value is otherwise inherited by every prerequisite built for this target, so
# each stage key from the slice views on took the ECO setting, and the whole top rebuilt from synthesis.
$(TOP_STAMPS)/top-eco.key: private TOP_SETTINGS += ECO_REPAIR=$(TOP_ECO_REPAIR)
$(TOP_STAMPS)/top-eco.key: FORCE | $(TOP_STAMPS)/top-route.done
	$(call top_key,$(addprefix $(CURDIR)/flow/scripts/,eco.tcl grt_incremental.tcl) $(TOP_STAMPS)/top-route.key,Detailed routing,Finishing,$(TOP_RESULTS)/5_route.odb)

$(TOP_STAMPS)/top-eco.done: $(TOP_STAMPS)/top-eco.key
	$(TOP_ORFS) run $(call eco_first,$(TOP_ECO_REPAIR))
	$(call eco_repair,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_ECO_REPAIR))
	touch $@

# The repaired top becomes 5_route.odb only when sign-off reads it better than the unrepaired one, by the
# slice's rule (eco_accept in flow/flow.mk).
TOP_SIGNOFF_INPUTS = $(addprefix $(CURDIR)/,signoff/sgu_top.toml signoff/sgu_top.limits.toml designs/sgu_top.json \
  constraints/sgu_top.sdc constraints/sgu_top_func.sdc constraints/sgu_top_shift.sdc)

$(TOP_STAMPS)/top-eco-accept.key: FORCE | $(TOP_STAMPS)/top-eco.done
	$(call top_key,$(CURDIR)/flow/scripts/eco_accept.py $(TOP_SIGNOFF_INPUTS) $(TOP_STAMPS)/top-eco.key,Detailed routing,Finishing,$(TOP_RESULTS)/5_4_eco_accept.txt)

$(TOP_STAMPS)/top-eco-accept.done: $(TOP_STAMPS)/top-eco-accept.key
	$(call eco_accept,signoff/sgu_top.toml,$(TOP_RESULTS),$(TOP_WORK)/eco,$(TOP_CORES))
	touch $@

# The GDS merge takes the routed slice, so this stage stops on its key while the slice has no 6_final.gds.
$(TOP_STAMPS)/top-final.key: FORCE | $(TOP_STAMPS)/top-eco-accept.done
	$(call top_key,$(TOP_SLICE_GDS) $(TOP_STAMPS)/top-eco-accept.key,Finishing,,$(TOP_RESULTS)/6_final.gds)

$(TOP_STAMPS)/top-final.done: $(TOP_STAMPS)/top-final.key
	$(TOP_ORFS) do-finish do-gds
	touch $@

# Layout picture of the routed top, from the finishing stage's DEF
TOP_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_SLICE_VIEWS)/sgu_slice.lef

.PHONY: top-image
top-image:
	klayout -zz -rd layout_def=$(TOP_RESULTS)/6_final.def -rd out=$(TOP_REPORTS)/sgu_top_route.png -rd width_ratio=2 \
	  -rd lefs="$(TOP_IMAGE_LEFS)" -r $(CURDIR)/flow/scripts/routed_image.py

# Picture of the assembled unit, from the final databases of the top and the slice. unit-image-save copies
# it to runs/img for the README.
UNIT_IMAGE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
UNIT_IMAGE_SLICE_DB ?= $(TOP_SLICE_RESULTS)/6_final.odb
UNIT_IMAGE := $(abspath $(or $(BUILD),build))/images/sgu_unit.png

.PHONY: unit-image unit-image-save
unit-image:
	mkdir -p $(dir $(UNIT_IMAGE))
	UNIT_TOP_DB=$(UNIT_IMAGE_TOP_DB) UNIT_SLICE_DB=$(UNIT_IMAGE_SLICE_DB) UNIT_IMAGE=$(UNIT_IMAGE) \
	  openroad -threads 1 -python -exit $(CURDIR)/flow/scripts/unit_image.py

unit-image-save:
	cp $(UNIT_IMAGE) runs/img/sgu_unit.png
