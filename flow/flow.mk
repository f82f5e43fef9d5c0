# Physical flow of the bank partition

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef ROUTER_RUN
include $(FLOW_ROOT)/tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_NETLIST ?= $(FLOW_ROOT)/build/synth/l2_bank/l2_bank.v
BANK_SDC ?= $(FLOW_ROOT)/constraints/l2_bank_func.sdc
BANK_VIEW_SDC ?= $(FLOW_ROOT)/constraints/l2_bank_views.sdc
BANK_SDC_BODY ?= $(FLOW_ROOT)/constraints/l2_bank.sdc
BANK_OUT ?= $(FLOW_ROOT)/build/physical/l2_bank
BANK_FLOW := $(FLOW_ROOT)/flow/bank
BANK_THREADS := 6
PYTHON_EXE ?= python3

# Run the router on the bank's own thread count
$(BANK_OUT)/%: THREADS := $(BANK_THREADS)

BANK_STAMPS := $(BANK_OUT)/stamps
BANK_STAGES := 1_floorplan 2_power 3_scan 4_place 5_stitch 6_detail

# Record each input's content, so that a stage is redone when a content changes, never on a date alone
stamp = $(BANK_STAMPS)/$(subst /,_,$(patsubst $(FLOW_ROOT)/%,%,$(abspath $(1)))).sha
define content_rule
$(call stamp,$(1)): $(1) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< | cmp -s - $$@ || sha256sum $$< > $$@
endef
FORCE:

BANK_COMMON := $(BANK_FLOW)/common.tcl $(BANK_FLOW)/settings.tcl $(BANK_SDC_BODY)
BANK_INPUTS := $(BANK_COMMON) $(BANK_NETLIST) $(BANK_SDC) $(BANK_VIEW_SDC) $(BANK_FLOW)/pins.tcl \
  $(foreach script,floorplan power scan_swap place scan_stitch detail_place clock_tree route final abstract,$(BANK_FLOW)/$(script).tcl) \
  $(BANK_FLOW)/gds.py $(foreach stage,$(BANK_STAGES) 7_clock 8_route 6_final,$(BANK_OUT)/$(stage).odb)
$(foreach file,$(BANK_INPUTS),$(eval $(call content_rule,$(file))))

# Run one stage script in the router: $(1) script, $(2) log name, $(3) constraints, $(4) corner
define run_stage
	@mkdir -p $(BANK_OUT)/logs
	@echo "bank stage $(2)"
	@cd $(FLOW_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) RESULT_DIR=$(BANK_OUT) NETLIST=$(BANK_NETLIST) \
	  SDC_FILE=$(or $(3),$(BANK_SDC)) CORNER=$(or $(4),SS) THREADS=$(THREADS) \
	  $(ROUTER_RUN) $(BANK_FLOW)/$(1).tcl > $(BANK_OUT)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BANK_OUT)/logs/$(2).log; echo "bank stage $(2) failed, log in $(BANK_OUT)/logs/$(2).log"; exit 1; }
endef

$(BANK_OUT)/1_floorplan.odb: $(call stamp,$(BANK_FLOW)/floorplan.tcl) $(call stamp,$(BANK_FLOW)/pins.tcl) \
    $(foreach file,$(BANK_COMMON) $(BANK_NETLIST) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,floorplan,floorplan)

$(BANK_OUT)/2_power.odb: $(call stamp,$(BANK_FLOW)/power.tcl) $(call stamp,$(BANK_OUT)/1_floorplan.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,power,power)

$(BANK_OUT)/3_scan.odb: $(call stamp,$(BANK_FLOW)/scan_swap.tcl) $(call stamp,$(BANK_OUT)/2_power.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,scan_swap,scan_swap)

$(BANK_OUT)/4_place.odb: $(call stamp,$(BANK_FLOW)/place.tcl) $(call stamp,$(BANK_OUT)/3_scan.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,place,place)

$(BANK_OUT)/5_stitch.odb: $(call stamp,$(BANK_FLOW)/scan_stitch.tcl) $(call stamp,$(BANK_OUT)/4_place.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,scan_stitch,scan_stitch)

$(BANK_OUT)/6_detail.odb: $(call stamp,$(BANK_FLOW)/detail_place.tcl) $(call stamp,$(BANK_OUT)/5_stitch.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,detail_place,detail_place)

$(BANK_OUT)/7_clock.odb: $(call stamp,$(BANK_FLOW)/clock_tree.tcl) $(call stamp,$(BANK_OUT)/6_detail.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,clock_tree,clock_tree)

$(BANK_OUT)/8_route.odb: $(call stamp,$(BANK_FLOW)/route.tcl) $(call stamp,$(BANK_OUT)/7_clock.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,route,route)

$(BANK_OUT)/6_final.odb: $(call stamp,$(BANK_FLOW)/final.tcl) $(call stamp,$(BANK_OUT)/8_route.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_SDC),$(call stamp,$(file)))
	$(call run_stage,final,final)

# Merge the cells' drawn layouts into the routed bank
$(BANK_OUT)/6_final.gds: $(call stamp,$(BANK_FLOW)/gds.py) $(call stamp,$(BANK_OUT)/6_final.odb)
	@echo "bank stage gds"
	@cd $(FLOW_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) RESULT_DIR=$(BANK_OUT) $(PYTHON_EXE) $(BANK_FLOW)/gds.py \
	  fakeram7_64x256 fakeram_256x128 fakeram7_256x32 > $(BANK_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(BANK_OUT)/logs/gds.log; echo "bank stage gds failed"; exit 1; }

# Write each corner's view in a session of its own, so that no view takes another corner's delays
$(BANK_OUT)/abstract/l2_bank.lef: $(call stamp,$(BANK_FLOW)/abstract.tcl) $(call stamp,$(BANK_OUT)/6_final.odb) \
    $(foreach file,$(BANK_COMMON) $(BANK_VIEW_SDC),$(call stamp,$(file)))
	$(call run_stage,abstract,abstract_ss,$(BANK_VIEW_SDC),SS)
	$(call run_stage,abstract,abstract_tt,$(BANK_VIEW_SDC),TT)
	$(call run_stage,abstract,abstract_ff,$(BANK_VIEW_SDC),FF)

# Stages by name; bank-gpl-check is the flow through global placement, with its checks
.PHONY: bank-floorplan bank-power bank-scan bank-place bank-stitch bank-detail place-bank bank-gpl-check \
  bank-clock bank-route bank-final layout
bank-floorplan: $(BANK_OUT)/1_floorplan.odb
bank-power: $(BANK_OUT)/2_power.odb
bank-scan: $(BANK_OUT)/3_scan.odb
bank-place: $(BANK_OUT)/4_place.odb
bank-stitch: $(BANK_OUT)/5_stitch.odb
bank-detail: $(BANK_OUT)/6_detail.odb
place-bank: bank-detail
bank-clock: $(BANK_OUT)/7_clock.odb
bank-route: $(BANK_OUT)/8_route.odb
bank-final: $(BANK_OUT)/6_final.gds
bank-gpl-check: bank-place
layout: place-bank bank-final bank-abstract place-top

# Views for the top: the abstract and the routed bank's timing at each corner
.PHONY: bank-abstract
bank-abstract: $(BANK_OUT)/abstract/l2_bank.lef

# Floorplan and scan check, on the stitched layout unless a DEF is named
CHECK_DEF ?= $(BANK_OUT)/5_stitch.def
.PHONY: check-floorplan
check-floorplan: $(if $(filter $(BANK_OUT)/%,$(CHECK_DEF)),$(patsubst %.def,%.odb,$(CHECK_DEF)))
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(FLOW_ROOT)/scripts/check_floorplan $(CHECK_DEF)

# Layout picture of the placed bank, drawn by OpenROAD's own viewer
BANK_IMAGE := $(FLOW_ROOT)/doc/images/l2_bank_placed.png
.PHONY: bank-image
bank-image: $(BANK_OUT)/6_detail.odb
	@mkdir -p $(dir $(BANK_IMAGE))
	cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BANK_OUT)/6_detail.def \
	  IMAGE_FILE=$(BANK_IMAGE) openroad -no_init -exit $(BANK_FLOW)/image.tcl
	python3 $(FLOW_ROOT)/scripts/tag_image $(BANK_IMAGE) "Generated by flow/bank/image.tcl (make -f flow/flow.mk bank-image) from $(notdir $(BANK_OUT))/6_detail.def at commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)"

# Show the check failing on a floorplan with a turned macro
.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p $(BANK_OUT)/logs
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 $(FLOW_ROOT)/scripts/check_floorplan $(FLOW_ROOT)/tests/cases/rotated_macro.def \
	  > $(BANK_OUT)/logs/rotated_macro.log; then echo "the check passed a turned macro"; exit 1; fi
	@grep "in E, not turned" $(BANK_OUT)/logs/rotated_macro.log
	@echo "the check rejects a turned macro"

# Hold cells of a routed level by endpoint class, at the fast and slow corners; they build nothing
# Reports and logs go to HOLD_CELLS_OUT where it is given, else beside the layout.
# $(1) level, $(2) layout folder, $(3) constraints, $(4) bank timing view folder at the top
HOLD_CELLS_OUT ?=
define hold_cells
	@test -f $(2)/6_final.odb -a -f $(2)/6_final.spef || { echo "$(1) hold cells: no routed layout in $(2)"; false; }
	@out=$(or $(HOLD_CELLS_OUT),$(2)/reports); mkdir -p $$out; \
	for corner in FF SS; do \
	  echo "$(1) hold cells at $$corner"; \
	  view=$(if $(4),HOLD_BANK_LIB=$(4)/l2_bank_$$(echo $$corner | tr A-Z a-z).lib); \
	  log=$$out/hold_cells_$(1)_$$corner.log; \
	  ( cd $(FLOW_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) HOLD_CORNER=$$corner HOLD_DB=$(2)/6_final.odb \
	    HOLD_SPEF=$(2)/6_final.spef HOLD_SDC=$(3) HOLD_REPORT=$$out/hold_cells_$(1)_$$corner.tsv $$view THREADS=$(THREADS) \
	    $(ROUTER_RUN) scripts/hold_cells.tcl ) > $$log 2>&1 || { tail -20 $$log; echo "$(1) hold cells failed, log in $$log"; exit 1; }; \
	  sed -n '/^worst slack/p;/class at/,/^wrote/p' $$log; \
	done
endef

.PHONY: bank-hold-cells top-hold-cells
bank-hold-cells:
	$(call hold_cells,bank,$(BANK_OUT),$(BANK_SDC))
top-hold-cells:
	$(call hold_cells,top,$(TOP_OUT),$(TOP_SDC),$(TOP_BANK_DIR))

# Top-level stages
-include $(FLOW_ROOT)/flow/top.mk

# Layout picture of the routed bank; it builds nothing, so run it after the layout
BANK_ROUTED_IMAGE := $(FLOW_ROOT)/doc/images/l2_bank_routed.png
.PHONY: bank-image-routed
bank-image-routed:
	@test -f $(BANK_OUT)/6_final.def || { echo "bank-image-routed: $(BANK_OUT)/6_final.def is missing (make layout)"; false; }
	cd $(FLOW_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(BANK_OUT)/6_final.def \
	  IMAGE_FILE=$(BANK_ROUTED_IMAGE) openroad -no_init -exit $(BANK_FLOW)/image.tcl
	python3 $(FLOW_ROOT)/scripts/tag_image $(BANK_ROUTED_IMAGE) "Generated by flow/bank/image.tcl (make -f flow/flow.mk bank-image-routed) from $(notdir $(BANK_OUT))/6_final.def at commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)"
