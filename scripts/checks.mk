# Project checks of both levels

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef SIM_RUN
include $(CHECKS_ROOT)/tools/tools.mk
endif
include $(CHECKS_ROOT)/tools/checks.mk

CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECK_RTL = $(CHECKS_ROOT)/rtl/purlin_pkg.sv $(sort $(wildcard $(CHECKS_ROOT)/rtl/l2_*.sv)) \
  $(sort $(wildcard $(CHECKS_ROOT)/rtl/purlin_l2*.sv))
CHECK_SRAM_MODELS = $(sort $(wildcard $(CHECKS_ROOT)/model/sram/*.sv))

# Cell models: the kit's RVT views, and LVT and SLVT copies of them made under build/
CELL_MODEL_DIR := $(KIT_DIR)/verilog/stdcell
CELL_MODELS_RVT := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS = $(CELL_MODELS_RVT) $(CHECKS_OUT)/cells/asap7_L.v $(CHECKS_OUT)/cells/asap7_SL.v

$(CHECKS_OUT)/cells/asap7_%.v: $(CELL_MODELS_RVT)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Netlists: synthesis for the reset check, the latest layout for the scan check
CHECK_BANK_NETLIST ?= $(CHECKS_ROOT)/build/synth/l2_bank/l2_bank.v
CHECK_TOP_NETLIST ?= $(CHECKS_ROOT)/build/synth/purlin_l2/purlin_l2.v
# The latest stitched stage of a level's layout, such as 6_detail or 8_route, and 6_final once routed
latest_stage = $(if $(wildcard $(CHECKS_ROOT)/build/physical/$(1)/6_final.v),6_final,$(basename $(notdir \
  $(lastword $(sort $(wildcard $(CHECKS_ROOT)/build/physical/$(1)/[5-9]_*.v))))))
latest_layout = $(CHECKS_ROOT)/build/physical/$(1)/$(or $(call latest_stage,$(1)),6_detail).v
SCAN_BANK_NETLIST ?= $(call latest_layout,l2_bank)
SCAN_TOP_NETLIST ?= $(call latest_layout,purlin_l2)
SCAN_BANK_LOG ?= $(CHECKS_ROOT)/build/physical/l2_bank/logs/scan_stitch.log
SCAN_TOP_LOG ?= $(CHECKS_ROOT)/build/physical/purlin_l2/logs/scan_stitch.log

# Run a bench into a log; pass only on a clean exit with its closing line
# $(1) log name, $(2) command, $(3) closing line
define run_check
	@mkdir -p $(CHECKS_OUT)
	@echo "$(1): running, log in $(CHECKS_OUT)/$(1).log"
	@$(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|xcheck|scan shift|ERROR)" $(CHECKS_OUT)/$(1).log | grep -v "edges$$"; \
	if [ $$status -ne 0 ] || ! grep -q "$(3)" $(CHECKS_OUT)/$(1).log; then \
	  grep -qE "^(PASS|FAIL)" $(CHECKS_OUT)/$(1).log || tail -n 20 $(CHECKS_OUT)/$(1).log; \
	  echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): PASS"
endef

# Unknown control outputs after reset, on the RTL and on both levels' synthesized netlists
XCHECK_BENCH := $(CHECKS_ROOT)/tests/xcheck/purlin_l2_xcheck_tb.sv
XCHECK_PASS := every control output known after reset

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-case
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call run_check,xcheck_rtl,$(call sim_check,purlin_l2_xcheck_tb,$(CHECK_RTL) $(CHECK_SRAM_MODELS) \
	  $(LINT_CELL_MODELS) $(XCHECK_BENCH)),$(XCHECK_PASS))

xcheck-netlist: $(CELL_MODELS)
	@test -f $(CHECK_TOP_NETLIST) || { echo "xcheck-netlist: $(CHECK_TOP_NETLIST) is missing (make synth-top)"; false; }
	@test -f $(CHECK_BANK_NETLIST) || { echo "xcheck-netlist: $(CHECK_BANK_NETLIST) is missing (make synth-bank)"; false; }
	$(call run_check,xcheck_netlist,$(call sim_check_gates,purlin_l2_xcheck_tb,$(CELL_MODELS) $(CHECK_SRAM_MODELS) \
	  $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST) $(XCHECK_BENCH)),$(XCHECK_PASS))

# Show the check failing when the mesh stop drives an unknown rx_active
xcheck-case:
	@mkdir -p $(CHECKS_OUT)
	@if $(call sim_check,purlin_l2_xcheck_tb,$(CHECK_RTL) $(CHECK_SRAM_MODELS) $(LINT_CELL_MODELS) \
	  $(XCHECK_BENCH) +unknown_rx_active) > $(CHECKS_OUT)/xcheck_case.log 2>&1; then \
	  echo "xcheck-case: the check passed an unknown rx_active"; exit 1; fi
	@grep "FAIL  core_req_ready unknown" $(CHECKS_OUT)/xcheck_case.log
	@echo "xcheck-case: the check rejects an unknown core_req_ready"

# Reset registers that change only at rising edges of clk, with rst_n lowered between edges in
# mid-traffic by the testbench's reset test, on the RTL
RESET_BENCH = $(CHECKS_ROOT)/model/purlin_ref_model.sv $(CHECKS_ROOT)/tb/purlin_tb_pkg.sv \
  $(CHECKS_ROOT)/tb/purlin_l2_tb.sv $(CHECKS_ROOT)/tests/reset/purlin_l2_reset_edges_tb.sv
RESET_PASS := every reset register changes only at a rising edge of clk
RESET_SEEDS := 1 2 3

.PHONY: reset-edges reset-edges-case $(addprefix reset-edges-,$(RESET_SEEDS))
reset-edges: $(addprefix reset-edges-,$(RESET_SEEDS))

$(addprefix reset-edges-,$(RESET_SEEDS)): reset-edges-%:
	$(call run_check,reset_edges_$*,$(call sim_check,purlin_l2_reset_edges_tb,$(CHECK_RTL) $(CHECK_SRAM_MODELS) \
	  $(LINT_CELL_MODELS) $(RESET_BENCH) +test=reset +seed=$*),$(RESET_PASS))

# Show the check failing on a synchronizer whose flops clear as soon as rst_n falls
RESET_CASE_RTL = $(filter-out %/l2_reset_sync.sv,$(CHECK_RTL)) $(CHECKS_ROOT)/tests/cases/l2_reset_sync_async_clear.sv
reset-edges-case:
	@mkdir -p $(CHECKS_OUT)
	@if $(call sim_check,purlin_l2_reset_edges_tb,$(RESET_CASE_RTL) $(CHECK_SRAM_MODELS) $(LINT_CELL_MODELS) \
	  $(RESET_BENCH) +test=reset +seed=1) > $(CHECKS_OUT)/reset_edges_case.log 2>&1 \
	  && ! grep -q "^FAIL" $(CHECKS_OUT)/reset_edges_case.log; then \
	  echo "reset-edges-case: the check passed an asynchronous clear"; exit 1; fi
	@grep -m 3 "^FAIL  port_rst_n" $(CHECKS_OUT)/reset_edges_case.log
	@echo "reset-edges-case: the check rejects a reset that reaches port_rst_n between edges"

# Scan shift through every chain of the bank's and the top's latest netlists
SCAN_BENCH := $(CHECKS_ROOT)/tests/scan/scan_driver.sv
SCAN_BANK_LENGTHS = $$($(CHECKS_ROOT)/scripts/scan_lengths $(SCAN_BANK_LOG) $(SCAN_BANK_NETLIST))
SCAN_TOP_LENGTHS = $$($(CHECKS_ROOT)/scripts/scan_lengths $(SCAN_TOP_LOG) $(SCAN_TOP_NETLIST) \
  $(SCAN_BANK_LOG) $(SCAN_BANK_NETLIST))
SCAN_PASS = all $(1) chains pass

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-case
scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(CELL_MODELS)
	@lengths="$(SCAN_BANK_LENGTHS)" && test -n "$$lengths" || { echo "scan-shift-bank: no chain lengths"; false; }
	$(call run_check,scan_bank,$(call sim_check_gates,l2_bank_scan_tb,$(CELL_MODELS) $(CHECK_SRAM_MODELS) \
	  $(SCAN_BANK_NETLIST) $(SCAN_BENCH) $(CHECKS_ROOT)/tests/scan/l2_bank_scan_tb.sv $(SCAN_BANK_LENGTHS)),$(call SCAN_PASS,4))

scan-shift-top: $(CELL_MODELS)
	@lengths="$(SCAN_TOP_LENGTHS)" && test -n "$$lengths" || { echo "scan-shift-top: no chain lengths"; false; }
	$(call run_check,scan_top,$(call sim_check_gates,purlin_l2_scan_tb,$(CELL_MODELS) $(CHECK_SRAM_MODELS) \
	  $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) $(CHECKS_ROOT)/tests/scan/purlin_l2_scan_tb.sv \
	  $(SCAN_TOP_LENGTHS)),$(call SCAN_PASS,36))

# Show the check failing on a copy of the bank with one scan input joined to its flop's data net
SCAN_BROKEN := $(CHECKS_OUT)/l2_bank_broken_chain.v
scan-shift-case: $(CELL_MODELS)
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_ROOT)/tests/scan/break_chain $(SCAN_BANK_NETLIST) $(SCAN_BROKEN) 1000
	@if $(call sim_check_gates,l2_bank_scan_tb,$(CELL_MODELS) $(CHECK_SRAM_MODELS) $(SCAN_BROKEN) $(SCAN_BENCH) \
	  $(CHECKS_ROOT)/tests/scan/l2_bank_scan_tb.sv $(SCAN_BANK_LENGTHS)) > $(CHECKS_OUT)/scan_case.log 2>&1; then \
	  echo "scan-shift-case: the check passed a broken chain"; exit 1; fi
	@grep "^FAIL  chain" $(CHECKS_OUT)/scan_case.log
	@echo "scan-shift-case: the check rejects a broken chain"

# Flat timing of the top over all eight bank copies, one corner and mode a session, on each
# level's latest stage: its extracted parasitics where the stage has them, else estimates
FLAT_OUT := $(CHECKS_OUT)/flat
FLAT_THREADS := 3
FLAT_BANK_STAGE ?= $(or $(call latest_stage,l2_bank),6_detail)
FLAT_TOP_STAGE ?= $(or $(call latest_stage,purlin_l2),6_detail)
FLAT_BANK_NETLIST ?= $(CHECKS_ROOT)/build/physical/l2_bank/$(FLAT_BANK_STAGE).v
FLAT_TOP_NETLIST ?= $(CHECKS_ROOT)/build/physical/purlin_l2/$(FLAT_TOP_STAGE).v
FLAT_BANK_EXTRACTED := $(wildcard $(CHECKS_ROOT)/build/physical/l2_bank/$(FLAT_BANK_STAGE).spef)
FLAT_TOP_EXTRACTED := $(wildcard $(CHECKS_ROOT)/build/physical/purlin_l2/$(FLAT_TOP_STAGE).spef)
FLAT_BANK_SPEF ?= $(or $(FLAT_BANK_EXTRACTED),$(FLAT_OUT)/l2_bank_estimate.spef)
FLAT_TOP_SPEF ?= $(or $(FLAT_TOP_EXTRACTED),$(FLAT_OUT)/purlin_l2_estimate.spef)
FLAT_PARASITICS ?= $(if $(FLAT_BANK_EXTRACTED),$(if $(FLAT_TOP_EXTRACTED),extracted,bank extracted and top estimated),$(if $(FLAT_TOP_EXTRACTED),top extracted and bank estimated,estimated))
# Clocks: ideal before the trees, the banks' own trees once they have one, propagated once both do
has_tree = $(or $(filter 6_final,$(1)),$(filter 7 8 9,$(firstword $(subst _, ,$(1)))))
FLAT_CLOCKS ?= $(if $(call has_tree,$(FLAT_BANK_STAGE)),$(if $(call has_tree,$(FLAT_TOP_STAGE)),propagated,banks),ideal)
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift
FLAT_INPUT_SHARE ?= 0.6
FLAT_OUTPUT_SHARE ?= 0.3
# Functional bank inputs no earlier than 20 ps after the mean clock arrival, scan inputs at it
FLAT_INPUT_EARLIEST ?= 20
# Registers of both levels within 5% of the 889 ps period of their mean clock arrival, in both modes
FLAT_SKEW_BOUND ?= 44.45

flat-timing flat-timing-case flat-timing-skew-case flat-timing-early-case: THREADS := $(FLAT_THREADS)

# Estimate a placed level's parasitics with its own flow's setup, each time, so that no
# estimate outlives its placement; the flow's databases are read, never rebuilt from here
# $(1) level, $(2) stage, $(3) its flow's environment
define flat_estimate
	@test -f $(CHECKS_ROOT)/build/physical/$(1)/$(2).odb \
	  || { echo "flat timing: build/physical/$(1)/$(2).odb is missing (place the level first)"; false; }
	@echo "flat timing: estimating the parasitics of $(1) from its placement ($(2))"
	@cd $(CHECKS_ROOT) && PLATFORM_DIR=$(KIT_DIR) RESULT_DIR=build/physical/$(1) THREADS=$(THREADS) $(3) \
	  FLAT_LEVEL=$(1) FLAT_STAGE=$(2) FLAT_SPEF=$(FLAT_OUT)/$(1)_estimate.spef \
	  $(ROUTER_RUN) scripts/flat_estimate.tcl > $(FLAT_OUT)/estimate_$(1).log 2>&1 \
	  || { tail -n 20 $(FLAT_OUT)/estimate_$(1).log; rm -f $(FLAT_OUT)/$(1)_estimate.spef; false; }
endef
FLAT_BANK_FLOW_ENV = NETLIST=$(FLAT_BANK_NETLIST) SDC_FILE=constraints/l2_bank_func.sdc
FLAT_TOP_FLOW_ENV = NETLIST=$(FLAT_TOP_NETLIST) SDC_FILE=constraints/purlin_l2_func.sdc \
  BANK_LEF=build/physical/l2_bank/abstract/l2_bank.lef BANK_LIB=build/physical/l2_bank/abstract/l2_bank_ss.lib

# Take a copy of each level's netlist and parasitics, so that every session reads the same
# files while the layout flows go on writing theirs
FLAT_INPUTS := $(FLAT_OUT)/inputs
define flat_parasitics
	@mkdir -p $(FLAT_OUT) $(FLAT_INPUTS)
	$(if $(FLAT_BANK_EXTRACTED),,$(call flat_estimate,l2_bank,$(FLAT_BANK_STAGE),$(FLAT_BANK_FLOW_ENV)))
	$(if $(FLAT_TOP_EXTRACTED),,$(call flat_estimate,purlin_l2,$(FLAT_TOP_STAGE),$(FLAT_TOP_FLOW_ENV)))
	@cp -p $(FLAT_BANK_NETLIST) $(FLAT_INPUTS)/l2_bank.v && cp -p $(FLAT_BANK_SPEF) $(FLAT_INPUTS)/l2_bank.spef \
	  && cp -p $(FLAT_TOP_NETLIST) $(FLAT_INPUTS)/purlin_l2.v && cp -p $(FLAT_TOP_SPEF) $(FLAT_INPUTS)/purlin_l2.spef
	@echo "flat timing: l2_bank $(FLAT_BANK_STAGE) and purlin_l2 $(FLAT_TOP_STAGE), $(FLAT_PARASITICS) parasitics, clocks $(FLAT_CLOCKS)"
endef

# Run one session: $(1) corner, $(2) mode, $(3) report folder, $(4) input share, $(5) bank copy and delay of a late
# tree root, $(6) earliest functional input
flat_session = cd $(CHECKS_ROOT) && PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
  FLAT_SKEW_BOUND=$(FLAT_SKEW_BOUND) FLAT_LATE_CLOCK="$(5)" FLAT_INPUT_EARLIEST=$(or $(6),$(FLAT_INPUT_EARLIEST)) \
  FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT_DIR=$(3) \
  FLAT_BANK_NETLIST=$(FLAT_INPUTS)/l2_bank.v FLAT_TOP_NETLIST=$(FLAT_INPUTS)/purlin_l2.v \
  FLAT_BANK_SPEF=$(FLAT_INPUTS)/l2_bank.spef FLAT_TOP_SPEF=$(FLAT_INPUTS)/purlin_l2.spef \
  FLAT_BANK_STAGE=$(FLAT_BANK_STAGE) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) \
  FLAT_INPUT_SHARE=$(4) FLAT_OUTPUT_SHARE=$(FLAT_OUTPUT_SHARE) \
  $(ROUTER_RUN) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

.PHONY: flat-timing flat-timing-case flat-timing-skew-case flat-timing-early-case
flat-timing:
	$(flat_parasitics)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  corner=$${session%_*}; mode=$${session#*_}; \
	  summary=$(FLAT_OUT)/flat_$$(echo $$corner | tr A-Z a-z)_$${mode}_summary.txt; \
	  rm -f $$summary; \
	  echo "flat timing: $$corner $$mode running, log in $(FLAT_OUT)/$${session}.log"; \
	  $(call flat_session,$${corner},$${mode},$(FLAT_OUT),$(FLAT_INPUT_SHARE)) || status=1; \
	  if [ -f $$summary ] && grep -q "^flat timing $$corner $$mode" $$summary; then cat $$summary; \
	  else tail -n 10 $(FLAT_OUT)/$${session}.log; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; echo "flat timing: PASS"

# Show the check failing when the banks' inputs are due at 30% of the period
flat-timing-case:
	$(flat_parasitics)
	@mkdir -p $(FLAT_OUT)/case
	@rm -f $(FLAT_OUT)/case/flat_ss_func_summary.txt
	@if $(call flat_session,SS,func,$(FLAT_OUT)/case,0.3); then \
	  echo "flat-timing-case: the check passed inputs due at 30% of the period"; exit 1; fi
	@grep "^bank ports" $(FLAT_OUT)/case/flat_ss_func_summary.txt
	@grep -m 3 "late:" $(FLAT_OUT)/case/flat_ss_func_summary.txt
	@echo "flat-timing-case: the check rejects late bank inputs"

# Reserved M6 bands over the banks, on both levels' routed layouts
M6_BANK_DEF ?= $(CHECKS_ROOT)/build/physical/l2_bank/6_final.def
M6_TOP_DEF ?= $(CHECKS_ROOT)/build/physical/purlin_l2/6_final.def

.PHONY: check-m6 check-m6-case
check-m6:
	@test -f $(M6_BANK_DEF) || { echo "check-m6: $(M6_BANK_DEF) is missing (the bank is not routed)"; false; }
	@test -f $(M6_TOP_DEF) || { echo "check-m6: $(M6_TOP_DEF) is missing (the top is not routed)"; false; }
	@mkdir -p $(CHECKS_OUT)
	@echo "check-m6: running, log in $(CHECKS_OUT)/m6_bands.log"
	@PLATFORM_DIR=$(KIT_DIR) python3 $(CHECKS_ROOT)/scripts/check_m6_bands $(M6_BANK_DEF) $(M6_TOP_DEF) \
	  > $(CHECKS_OUT)/m6_bands.log 2>&1; status=$$?; cat $(CHECKS_OUT)/m6_bands.log; exit $$status

# Show the check failing on a bank wire in a band and on top wires between the bands of both orientations
check-m6-case:
	@mkdir -p $(CHECKS_OUT)
	@if PLATFORM_DIR=$(KIT_DIR) python3 $(CHECKS_ROOT)/scripts/check_m6_bands $(CHECKS_ROOT)/tests/cases/m6_bank_in_band.def \
	  $(CHECKS_ROOT)/tests/cases/m6_top_off_band.def > $(CHECKS_OUT)/m6_case.log 2>&1; then \
	  echo "check-m6-case: the check passed wires off their bands"; exit 1; fi
	@grep "FAIL  bank signal: 2 of 3 M6 shapes in a reserved band, nets req_addr\[3\] rsp_data\[7\]" $(CHECKS_OUT)/m6_case.log
	@grep "mesh_rx_data\[12\] over u_bank0" $(CHECKS_OUT)/m6_case.log
	@grep "core_rsp_data\[40\] over u_bank4" $(CHECKS_OUT)/m6_case.log
	@echo "check-m6-case: the check rejects a bank wire in a band and top wires between the bands"

# Show the check failing when the tree root of one bank copy is slowed to 400 ps at SS
flat-timing-skew-case:
	@test "$(FLAT_CLOCKS)" = propagated || { echo "flat-timing-skew-case: needs both levels' clock trees (clocks $(FLAT_CLOCKS))"; false; }
	$(flat_parasitics)
	@mkdir -p $(FLAT_OUT)/skew_case
	@rm -f $(FLAT_OUT)/skew_case/flat_ss_func_summary.txt
	@if $(call flat_session,SS,func,$(FLAT_OUT)/skew_case,$(FLAT_INPUT_SHARE),u_bank3 400); then \
	  echo "flat-timing-skew-case: the check passed a bank copy clocked late"; exit 1; fi
	@grep -E "^(clock insertion|  u_bank3:|registers more than)" $(FLAT_OUT)/skew_case/flat_ss_func_summary.txt
	@grep -m 3 "off the mean: u_bank3/" $(FLAT_OUT)/skew_case/flat_ss_func_summary.txt
	@echo "flat-timing-skew-case: the check rejects a bank copy clocked late"

# Show the check failing when the banks' functional inputs may arrive no earlier than 150 ps at FF
flat-timing-early-case:
	$(flat_parasitics)
	@mkdir -p $(FLAT_OUT)/early_case
	@rm -f $(FLAT_OUT)/early_case/flat_ff_func_summary.txt
	@if $(call flat_session,FF,func,$(FLAT_OUT)/early_case,$(FLAT_INPUT_SHARE),,150); then \
	  echo "flat-timing-early-case: the check passed inputs earlier than 150 ps"; exit 1; fi
	@grep "^bank inputs" $(FLAT_OUT)/early_case/flat_ff_func_summary.txt
	@grep -m 3 "early:" $(FLAT_OUT)/early_case/flat_ff_func_summary.txt
	@echo "flat-timing-early-case: the check rejects bank inputs that arrive too early"

# SLVT share of each level's final layout, after the top's ECO stage
VT_SHARE_LAYOUTS = $(CHECKS_ROOT)/build/physical/l2_bank/6_final.def $(CHECKS_ROOT)/build/physical/purlin_l2/6_final.def

.PHONY: vt-share
vt-share:
	@status=0; for layout in $(VT_SHARE_LAYOUTS); do \
	  if [ ! -f $$layout ]; then echo "vt-share: $$layout is missing (make -f flow/flow.mk layout)"; status=1; \
	  elif ! $(CHECKS_ROOT)/scripts/vt_share $$layout; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "vt-share: PASS"; else echo "vt-share: FAIL"; fi; exit $$status

# Show the SLVT share check failing on a netlist with three SLVT cells of four
.PHONY: vt-share-case
vt-share-case:
	@mkdir -p $(CHECKS_OUT)
	@if $(CHECKS_ROOT)/scripts/vt_share $(CHECKS_ROOT)/tests/cases/slvt_heavy.v > $(CHECKS_OUT)/vt_share_case.log 2>&1; then \
	  echo "vt-share-case: the check passed 75% SLVT"; exit 1; fi
	@grep "vt_share: FAIL, SLVT share 75.0% is over the limit of 28%" $(CHECKS_OUT)/vt_share_case.log
	@echo "vt-share-case: the check rejects an SLVT share of 75%"
