# Physical flow of the top level

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef ROUTER_RUN
include $(TOP_ROOT)/tools/tools.mk
endif

TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_LAYOUT_NETLIST ?= $(TOP_ROOT)/build/synth/purlin_l2/purlin_l2.v
TOP_SDC ?= $(TOP_ROOT)/constraints/purlin_l2_func.sdc
TOP_SDC_BODY ?= $(TOP_ROOT)/constraints/purlin_l2.sdc
TOP_BANK_DIR ?= $(TOP_ROOT)/build/physical/l2_bank/abstract
TOP_BANK_LEF ?= $(TOP_BANK_DIR)/l2_bank.lef
TOP_BANK_LIB ?= $(TOP_BANK_DIR)/l2_bank_ss.lib
TOP_BANK_TT_LIB ?= $(TOP_BANK_DIR)/l2_bank_tt.lib
TOP_BANK_FF_LIB ?= $(TOP_BANK_DIR)/l2_bank_ff.lib
TOP_BANK_GDS ?= $(TOP_ROOT)/build/physical/l2_bank/6_final.gds
TOP_BANK_NETLIST ?= $(TOP_ROOT)/build/physical/l2_bank/6_final.v
TOP_OUT ?= $(TOP_ROOT)/build/physical/purlin_l2
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_THREADS := 4
TOP_HOOKS ?= $(TOP_ROOT)/tools/layout/top.tcl

# Hold the banks' inputs to their budget: due by 60% of the 889 ps period, less the 27 ps
# setup uncertainty that the top's timing subtracts, as the functional constraints have them
TOP_BANK_BUDGET_LIB := $(TOP_OUT)/views/l2_bank_budget_ss.lib
TOP_BUDGET_ARGS := --period 889 --input-share 0.6 --uncertainty 27
TOP_BANK_FF_BUDGET_LIB := $(TOP_OUT)/views/l2_bank_budget_ff.lib

# Run the router on the top's own thread count
$(TOP_OUT)/%: THREADS := $(TOP_THREADS)

TOP_STAMPS := $(TOP_OUT)/stamps
TOP_STAGES := 1_floorplan 2_power 3_scan 4_place 5_stitch 6_detail 7_cts 8_route 9_eco 6_final

# Record each input's content, so that a stage is redone when a content changes, never on a date alone
top_stamp = $(TOP_STAMPS)/$(subst /,_,$(patsubst $(TOP_ROOT)/%,%,$(abspath $(1)))).sha
define top_content_rule
$(call top_stamp,$(1)): $(1) TOP_FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< | cmp -s - $$@ || sha256sum $$< > $$@
endef
.PHONY: TOP_FORCE
TOP_FORCE:

# Stamp the bank's views and GDS by content alone, never naming them as prerequisites, so
# that no top target can start a stage of the bank's flow
define top_view_rule
$(call top_stamp,$(1)): TOP_FORCE
	@mkdir -p $$(@D)
	@test -f $(1) || { echo "missing $(1)"; exit 1; }
	@sha256sum $(1) | cmp -s - $$@ || sha256sum $(1) > $$@
endef
TOP_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIB) $(TOP_BANK_TT_LIB) $(TOP_BANK_FF_LIB) $(TOP_BANK_GDS) $(TOP_BANK_NETLIST)
$(foreach file,$(TOP_VIEWS),$(eval $(call top_view_rule,$(file))))

TOP_COMMON := $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_HOOKS) $(TOP_SDC) $(TOP_SDC_BODY) $(TOP_BANK_LEF) $(TOP_BANK_BUDGET_LIB)
TOP_INPUTS := $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_HOOKS) $(TOP_SDC) $(TOP_SDC_BODY) $(TOP_BANK_BUDGET_LIB) \
  $(TOP_BANK_FF_BUDGET_LIB) \
  $(TOP_LAYOUT_NETLIST) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/gds.py \
  $(foreach script,floorplan power scan_swap place scan_stitch detail_place report route_trial droute_trial drop cts route eco final,$(TOP_FLOW)/$(script).tcl) \
  $(foreach stage,$(TOP_STAGES),$(TOP_OUT)/$(stage).odb)
$(foreach file,$(TOP_INPUTS),$(eval $(call top_content_rule,$(file))))

# Derive the budget view from the bank's timing view
$(TOP_BANK_BUDGET_LIB): $(call top_stamp,$(TOP_BANK_LIB)) $(TOP_ROOT)/scripts/budget_view $(TOP_ROOT)/flow/top.mk
	@mkdir -p $(@D)
	python3 $(TOP_ROOT)/scripts/budget_view $(TOP_BANK_LIB) $@ $(TOP_BUDGET_ARGS)

# Hold the banks' inputs at FF to their earliest: functional inputs no earlier than 20 ps after
# the mean clock arrival, scan inputs at it, as the bank was signed off; the top's 8 ps of hold
# uncertainty counts toward it. The view counts from its own bank's mean arrival, and the budget
# from the mean over the registers of both levels, which lay up to 5.5 ps after a bank's own
# (flat timing at FF of b443674: bank 1 at 422.7 ps, both levels at 428.2 ps), so the ECO,
# the only stage that reads this view, asks for 26 ps
TOP_FF_BUDGET_ARGS := $(TOP_BUDGET_ARGS) --input-earliest 26 --hold-uncertainty 8 --earliest-at-mean scan_in
$(TOP_BANK_FF_BUDGET_LIB): $(call top_stamp,$(TOP_BANK_FF_LIB)) $(TOP_ROOT)/scripts/budget_view $(TOP_ROOT)/flow/top.mk
	@mkdir -p $(@D)
	python3 $(TOP_ROOT)/scripts/budget_view $(TOP_BANK_FF_LIB) $@ $(TOP_FF_BUDGET_ARGS)

# Run one stage script in the router: $(1) script, $(2) log name, $(3) bank timing view, $(4) corner,
# $(5) bank timing view at FF
define top_run_stage
	@mkdir -p $(TOP_OUT)/logs
	@echo "top stage $(2)"
	@cd $(TOP_ROOT) && PLATFORM_DIR=$(TOP_PLATFORM_DIR) RESULT_DIR=$(TOP_OUT) NETLIST=$(TOP_LAYOUT_NETLIST) \
	  SDC_FILE=$(TOP_SDC) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(or $(3),$(TOP_BANK_BUDGET_LIB)) CORNER=$(or $(4),SS) \
	  BANK_FF_LIB=$(or $(5),$(TOP_BANK_FF_LIB)) BANK_NETLIST=$(TOP_BANK_NETLIST) BUMP_DIR=$(TOP_OUT)/bumps THREADS=$(THREADS) LAYOUT_HOOKS=$(TOP_HOOKS) \
	  $(ROUTER_RUN) $(TOP_FLOW)/$(1).tcl > $(TOP_OUT)/logs/$(2).log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/$(2).log; echo "top stage $(2) failed, log in $(TOP_OUT)/logs/$(2).log"; exit 1; }
endef

$(TOP_OUT)/1_floorplan.odb: $(call top_stamp,$(TOP_FLOW)/floorplan.tcl) $(call top_stamp,$(TOP_FLOW)/pins.tcl) \
    $(foreach file,$(TOP_COMMON) $(TOP_LAYOUT_NETLIST),$(call top_stamp,$(file)))
	$(call top_run_stage,floorplan,floorplan)

$(TOP_OUT)/2_power.odb: $(call top_stamp,$(TOP_FLOW)/power.tcl) $(call top_stamp,$(TOP_OUT)/1_floorplan.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,power,power)

$(TOP_OUT)/3_scan.odb: $(call top_stamp,$(TOP_FLOW)/scan_swap.tcl) $(call top_stamp,$(TOP_OUT)/2_power.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,scan_swap,scan_swap)

$(TOP_OUT)/4_place.odb: $(call top_stamp,$(TOP_FLOW)/place.tcl) $(call top_stamp,$(TOP_OUT)/3_scan.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,place,place)

$(TOP_OUT)/5_stitch.odb: $(call top_stamp,$(TOP_FLOW)/scan_stitch.tcl) $(call top_stamp,$(TOP_OUT)/4_place.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,scan_stitch,scan_stitch)

$(TOP_OUT)/6_detail.odb: $(call top_stamp,$(TOP_FLOW)/detail_place.tcl) $(call top_stamp,$(TOP_OUT)/5_stitch.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,detail_place,detail_place)

$(TOP_OUT)/7_cts.odb: $(call top_stamp,$(TOP_FLOW)/cts.tcl) $(call top_stamp,$(TOP_OUT)/6_detail.odb) \
    $(call top_stamp,$(TOP_BANK_FF_LIB)) $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,cts,cts)

$(TOP_OUT)/8_route.odb: $(call top_stamp,$(TOP_FLOW)/route.tcl) $(call top_stamp,$(TOP_OUT)/7_cts.odb) \
    $(call top_stamp,$(TOP_BANK_FF_LIB)) $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,route,route)

$(TOP_OUT)/9_eco.odb: $(call top_stamp,$(TOP_FLOW)/eco.tcl) $(call top_stamp,$(TOP_OUT)/8_route.odb) \
    $(call top_stamp,$(TOP_BANK_FF_BUDGET_LIB)) $(call top_stamp,$(TOP_BANK_NETLIST)) $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,eco,eco,,,$(TOP_BANK_FF_BUDGET_LIB))

$(TOP_OUT)/6_final.odb: $(call top_stamp,$(TOP_FLOW)/final.tcl) $(call top_stamp,$(TOP_OUT)/9_eco.odb) \
    $(call top_stamp,$(TOP_BANK_FF_LIB)) $(call top_stamp,$(TOP_BANK_NETLIST)) $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,final,final)

# Merge the cells' drawn layouts and the bank's GDS into the routed top
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(TOP_OUT)/6_final.gds: $(call top_stamp,$(TOP_FLOW)/gds.py) $(call top_stamp,$(TOP_OUT)/6_final.odb) \
    $(call top_stamp,$(TOP_BANK_GDS)) $(call top_stamp,$(TOP_BANK_LEF))
	@echo "top stage gds"
	@cd $(TOP_ROOT) && PLATFORM_DIR=$(TOP_PLATFORM_DIR) RESULT_DIR=$(TOP_OUT) BANK_LEF=$(TOP_BANK_LEF) BANK_GDS=$(TOP_BANK_GDS) \
	  $(TOP_PYTHON) $(TOP_FLOW)/gds.py $(SRAM_MACROS) > $(TOP_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/gds.log; echo "top stage gds failed, log in $(TOP_OUT)/logs/gds.log"; exit 1; }

# Time the placed top with the bank's own view as well
$(TOP_OUT)/reports/6_view_summary.txt: $(call top_stamp,$(TOP_FLOW)/report.tcl) $(call top_stamp,$(TOP_OUT)/6_detail.odb) \
    $(call top_stamp,$(TOP_BANK_LIB)) $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,report,report,$(TOP_BANK_LIB))

# Route the placed top globally as a trial, for congestion and timing on its routes
$(TOP_OUT)/reports/6_route_trial_paths.rpt: $(call top_stamp,$(TOP_FLOW)/route_trial.tcl) $(call top_stamp,$(TOP_OUT)/6_detail.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,route_trial,route_trial)

# Route the placed top in detail as a trial, for the router's violations
$(TOP_OUT)/logs/droute_trial.log: $(call top_stamp,$(TOP_FLOW)/droute_trial.tcl) $(call top_stamp,$(TOP_OUT)/6_detail.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file)))
	$(call top_run_stage,droute_trial,droute_trial)

# Check the routed top's static drop from the bump sources to the banks' pins against its 2% share
$(TOP_OUT)/reports/6_final_drop.rpt: $(call top_stamp,$(TOP_FLOW)/drop.tcl) $(call top_stamp,$(TOP_OUT)/6_final.odb) \
    $(foreach file,$(TOP_COMMON),$(call top_stamp,$(file))) $(TOP_OUT)/bumps/VSS.vsrc
	$(call top_run_stage,drop,drop,$(TOP_BANK_TT_LIB),TT)

$(TOP_OUT)/bumps/VSS.vsrc: $(call top_stamp,$(TOP_OUT)/2_power.odb) $(TOP_ROOT)/scripts/bump_sources
	python3 $(TOP_ROOT)/scripts/bump_sources $(TOP_OUT)/2_power.def $(TOP_OUT)/bumps/sources.toml --vsrc-dir $(TOP_OUT)/bumps

# Stages by name
.PHONY: top-floorplan top-power top-scan top-place top-stitch top-detail top-cts top-route top-eco top-final top-gds \
  top-report top-route-trial top-droute-trial top-drop place-top
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-power: $(TOP_OUT)/2_power.odb
top-scan: $(TOP_OUT)/3_scan.odb
top-place: $(TOP_OUT)/4_place.odb
top-stitch: $(TOP_OUT)/5_stitch.odb
top-detail: $(TOP_OUT)/6_detail.odb
top-cts: $(TOP_OUT)/7_cts.odb
top-route: $(TOP_OUT)/8_route.odb
top-eco: $(TOP_OUT)/9_eco.odb
top-final: $(TOP_OUT)/6_final.odb
top-gds: $(TOP_OUT)/6_final.gds
top-report: $(TOP_OUT)/reports/6_view_summary.txt
top-route-trial: $(TOP_OUT)/reports/6_route_trial_paths.rpt
top-droute-trial: $(TOP_OUT)/logs/droute_trial.log
top-drop: $(TOP_OUT)/reports/6_final_drop.rpt
place-top: top-detail top-report

# The layout target builds the top to GDS after the bank's views
layout: top-gds

# Bump sources for the sign-off's drop analysis, from the top's grid
TOP_BUMPS := $(TOP_ROOT)/signoff/purlin_l2.bumps.toml
.PHONY: top-bumps
top-bumps: $(TOP_OUT)/2_power.odb
	python3 $(TOP_ROOT)/scripts/bump_sources $(TOP_OUT)/2_power.def $(TOP_BUMPS) --vsrc-dir $(TOP_OUT)/bumps

# Layout picture of the placed top, drawn by OpenROAD's own viewer
TOP_IMAGE := $(TOP_ROOT)/doc/images/purlin_l2_placed.png
.PHONY: top-image
top-image: $(TOP_OUT)/6_detail.odb
	@mkdir -p $(dir $(TOP_IMAGE))
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM_DIR) BANK_LEF=$(TOP_BANK_LEF) \
	  IMAGE_DEF=$(TOP_OUT)/6_detail.def IMAGE_FILE=$(TOP_IMAGE) openroad -no_init -exit $(TOP_FLOW)/image.tcl
	python3 $(TOP_ROOT)/scripts/tag_image $(TOP_IMAGE) "Generated by flow/top/image.tcl (make -f flow/top.mk top-image) from $(notdir $(TOP_OUT))/6_detail.def"

# Channel, track grid and pin side check of the top, on the placed top unless a DEF is named
TOP_CHECK_DEF ?= $(TOP_OUT)/6_detail.def
.PHONY: check-channels check-channels-case
check-channels: $(if $(filter $(TOP_OUT)/%,$(TOP_CHECK_DEF)),$(patsubst %.def,%.odb,$(TOP_CHECK_DEF)))
	python3 $(TOP_ROOT)/scripts/check_channels $(TOP_CHECK_DEF) $(TOP_BANK_LEF)

# Show the check failing on a wide channel, a copy off the grid and a pin on the wrong edge
check-channels-case:
	@mkdir -p $(TOP_OUT)/logs
	@if python3 $(TOP_ROOT)/scripts/check_channels $(TOP_ROOT)/tests/cases/top_wide_channel.def \
	  $(TOP_ROOT)/tests/cases/l2_bank_outline.lef > $(TOP_OUT)/logs/wide_channel.log; then \
	  echo "the check passed a wide channel"; exit 1; fi
	@grep "FAIL  channel u_bank1 to u_bank2 is 13.824 um" $(TOP_OUT)/logs/wide_channel.log
	@grep "FAIL  u_bank5 x = 248.886 um" $(TOP_OUT)/logs/wide_channel.log
	@grep "FAIL  mesh_\* pins on the north edge: mesh_tx_valid on the south edge" $(TOP_OUT)/logs/wide_channel.log
	@echo "the check rejects a wide channel, a copy off the grid and a pin on the wrong edge"

# Layout picture of the routed top; it builds nothing, so run it after the layout
TOP_ROUTED_IMAGE := $(TOP_ROOT)/doc/images/purlin_l2_routed.png
.PHONY: top-image-routed
top-image-routed:
	@test -f $(TOP_OUT)/6_final.def || { echo "top-image-routed: $(TOP_OUT)/6_final.def is missing (make layout)"; false; }
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM_DIR) BANK_LEF=$(TOP_BANK_LEF) \
	  IMAGE_DEF=$(TOP_OUT)/6_final.def IMAGE_FILE=$(TOP_ROUTED_IMAGE) openroad -no_init -exit $(TOP_FLOW)/image.tcl
	python3 $(TOP_ROOT)/scripts/tag_image $(TOP_ROUTED_IMAGE) "Generated by flow/top/image.tcl (make -f flow/top.mk top-image-routed) from $(notdir $(TOP_OUT))/6_final.def"

# Estimated routing congestion (RUDY) of the placed top; it builds nothing either
TOP_CONGESTION_IMAGE := $(TOP_ROOT)/doc/images/purlin_l2_congestion.png
.PHONY: top-image-congestion
top-image-congestion:
	@test -f $(TOP_OUT)/6_detail.def || { echo "top-image-congestion: $(TOP_OUT)/6_detail.def is missing (make layout)"; false; }
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(TOP_PLATFORM_DIR) BANK_LEF=$(TOP_BANK_LEF) \
	  IMAGE_DEF=$(TOP_OUT)/6_detail.def IMAGE_FILE=$(TOP_CONGESTION_IMAGE) IMAGE_HEAT_MAP="Estimated Congestion (RUDY)" \
	  openroad -no_init -exit $(TOP_FLOW)/image.tcl
	python3 $(TOP_ROOT)/scripts/tag_image $(TOP_CONGESTION_IMAGE) "Generated by flow/top/image.tcl (make -f flow/top.mk top-image-congestion) from $(notdir $(TOP_OUT))/6_detail.def"

# Stamp the inputs of the views by content alone, in a folder of their own, never naming them
# as prerequisites, so that no view target can start a stage of the layout or of the bank
TOP_VIEW_STAMPS := $(TOP_OUT)/views/stamps
top_view_stamp = $(TOP_VIEW_STAMPS)/$(subst /,_,$(patsubst $(TOP_ROOT)/%,%,$(abspath $(1)))).sha
define top_view_input_rule
$(call top_view_stamp,$(1)): TOP_FORCE
	@mkdir -p $$(@D)
	@test -f $(1) || { echo "missing $(1)"; exit 1; }
	@sha256sum $(1) | cmp -s - $$@ || sha256sum $(1) > $$@
endef
TOP_VIEW_COMMON := $(TOP_FLOW)/views.tcl $(TOP_FLOW)/common.tcl $(TOP_FLOW)/settings.tcl $(TOP_HOOKS) $(TOP_BANK_LEF) \
  $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.spef
TOP_VIEW_INPUTS := $(TOP_VIEW_COMMON) $(TOP_SDC) $(TOP_SDC_BODY) $(TOP_BANK_LIB) $(TOP_BANK_TT_LIB) $(TOP_BANK_FF_LIB) \
  $(TOP_OUT)/6_final.def $(TOP_ROOT)/scripts/pin_order
$(foreach file,$(TOP_VIEW_INPUTS),$(eval $(call top_view_input_rule,$(file))))

# Take the functional constraints without their driving cell for the timing views, since
# write_timing_model would count the driving cell into every arc
TOP_VIEW_SDC_DIR := $(TOP_OUT)/views/sdc
TOP_VIEW_SDC := $(TOP_VIEW_SDC_DIR)/$(notdir $(TOP_SDC))
$(TOP_VIEW_SDC): $(call top_view_stamp,$(TOP_SDC)) $(call top_view_stamp,$(TOP_SDC_BODY))
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(TOP_SDC_BODY) > $(TOP_VIEW_SDC_DIR)/$(notdir $(TOP_SDC_BODY))
	cp $(TOP_SDC) $@
	@if grep -n set_driving_cell $(TOP_VIEW_SDC_DIR)/*.sdc; then echo "a driving cell is left in $(TOP_VIEW_SDC_DIR)"; rm -f $@; exit 1; fi

# Write the routed top's timing view of one corner in a session of its own, with the bank's
# view of the same corner: $(1) corner, $(2) the same in capitals, $(3) the bank's view
TOP_VIEW_DIR := $(TOP_OUT)/abstract
define top_view_corner_rule
$(TOP_VIEW_DIR)/purlin_l2_$(1).lib: $(TOP_VIEW_SDC) $(foreach file,$(TOP_VIEW_COMMON) $(3),$(call top_view_stamp,$(file)))
	@mkdir -p $(TOP_OUT)/logs
	@echo "top views $(1)"
	@cd $(TOP_ROOT) && PLATFORM_DIR=$(TOP_PLATFORM_DIR) RESULT_DIR=$(TOP_OUT) NETLIST=$(TOP_LAYOUT_NETLIST) \
	  SDC_FILE=$(TOP_VIEW_SDC) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(3) CORNER=$(2) THREADS=$$(THREADS) LAYOUT_HOOKS=$(TOP_HOOKS) \
	  $$(ROUTER_RUN) $(TOP_FLOW)/views.tcl > $(TOP_OUT)/logs/views_$(1).log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/views_$(1).log; echo "top views $(1) failed, log in $(TOP_OUT)/logs/views_$(1).log"; exit 1; }
endef
$(eval $(call top_view_corner_rule,ss,SS,$(TOP_BANK_LIB)))
$(eval $(call top_view_corner_rule,tt,TT,$(TOP_BANK_TT_LIB)))
$(eval $(call top_view_corner_rule,ff,FF,$(TOP_BANK_FF_LIB)))
TOP_VIEW_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/purlin_l2_$(corner).lib)

# Pin table of every port of the routed top, for the hand-off
TOP_PIN_TABLE := $(TOP_OUT)/views/purlin_l2_pins.tsv
$(TOP_PIN_TABLE): $(call top_view_stamp,$(TOP_ROOT)/scripts/pin_order) $(call top_view_stamp,$(TOP_OUT)/6_final.def)
	@mkdir -p $(@D)
	python3 $(TOP_ROOT)/scripts/pin_order $(TOP_OUT)/6_final.def --table $@

# Views of the routed top that its final stage does not write; they build no stage
.PHONY: top-views top-pin-order
top-views: $(TOP_VIEW_LIBS)
top-pin-order: $(TOP_PIN_TABLE)

# Pin order tables of the integration notes against the routed top
.PHONY: check-pin-order check-pin-order-case
check-pin-order:
	@test -f $(TOP_OUT)/6_final.def || { echo "check-pin-order: $(TOP_OUT)/6_final.def is missing (route the top first)"; false; }
	python3 $(TOP_ROOT)/scripts/pin_order $(TOP_OUT)/6_final.def --check $(TOP_ROOT)/doc/integration.rst

# Show the check failing on a layout with a request pin moved among the response pins
check-pin-order-case:
	@mkdir -p $(TOP_OUT)/logs
	@if python3 $(TOP_ROOT)/scripts/pin_order $(TOP_ROOT)/tests/cases/top_pin_moved.def \
	  --check $(TOP_ROOT)/tests/cases/top_pin_order.rst > $(TOP_OUT)/logs/pin_order_case.log; then \
	  echo "the check passed a moved pin"; exit 1; fi
	@grep "FAIL  south edge table" $(TOP_OUT)/logs/pin_order_case.log
	@grep "the layout gives 'request control   1 .*9.232 .*core_req_valid" $(TOP_OUT)/logs/pin_order_case.log
	@echo "the check rejects a request pin among the response pins"

# Compare the timing views with the routed top at the slow and fast corners, each side in a
# session of its own under the same constraints, the sign-off's unless named
TOP_VIEW_ARC_PORTS ?= core_rsp_valid core_rsp_data[0] core_rsp_data[255] core_inv_valid core_req_valid \
  core_req_addr[47] core_req_wdata[0] core_req_wdata[255] mesh_tx_valid mesh_rx_valid
TOP_VIEW_ARC_SDC ?= $(TOP_SDC)
TOP_VIEW_ARC_DIR ?= $(TOP_OUT)/views/arcs
.PHONY: top-views-compare
top-views-compare: THREADS := $(TOP_THREADS)
top-views-compare: $(TOP_VIEW_LIBS)
	@mkdir -p $(TOP_VIEW_ARC_DIR)
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  for side in layout view; do \
	    echo "top views: $$corner $$side timing, log in $(TOP_VIEW_ARC_DIR)/$${lower}_$$side.log"; \
	    cd $(TOP_ROOT) && PLATFORM_DIR=$(TOP_PLATFORM_DIR) RESULT_DIR=$(TOP_OUT) CORNER=$$corner VIEW_SIDE=$$side \
	      THREADS=$(THREADS) BANK_LEF=$(TOP_BANK_LEF) BANK_LIB=$(TOP_BANK_DIR)/l2_bank_$$lower.lib \
	      TOP_VIEW_LIB=$(TOP_VIEW_DIR)/purlin_l2_$$lower.lib SDC_FILE=$(TOP_VIEW_ARC_SDC) VIEW_DIR=$(TOP_VIEW_ARC_DIR) \
	      VIEW_PORTS="$(TOP_VIEW_ARC_PORTS)" VIEW_REPORT=$(TOP_VIEW_ARC_DIR)/$${lower}_$$side.txt \
	      VIEW_AGAINST=$(TOP_VIEW_ARC_DIR)/$${lower}_layout.txt \
	      $(ROUTER_RUN) scripts/view_arcs.tcl \
	      > $(TOP_VIEW_ARC_DIR)/$${lower}_$$side.log 2>&1 \
	      || { tail -20 $(TOP_VIEW_ARC_DIR)/$${lower}_$$side.log; exit 1; }; \
	  done; \
	  cat $(TOP_VIEW_ARC_DIR)/$${lower}_view.txt; \
	done
