# Purlin-L2 build

ROOT := $(CURDIR)
include tools/tools.mk

.DEFAULT_GOAL := synth
SHELL := /bin/bash

# Keep build/ where it is: a link stays a link (its target is made if missing), and a
# fresh clone gets a plain folder
BUILD_DIR := $(shell if [ -L build ]; then mkdir -p "$$(readlink -f build)"; elif [ ! -e build ]; then mkdir build; fi; readlink -f build)

# Sources
PACKAGE := rtl/purlin_pkg.sv
BANK_RTL = $(PACKAGE) $(sort $(wildcard rtl/l2_*.sv))
TOP_RTL = $(BANK_RTL) $(sort $(wildcard rtl/purlin_l2*.sv))
LEVELS := l2_bank purlin_l2

# Run a build stage only when its inputs' content or its command line has changed: the
# stamp holds the hash of both, and a failed run leaves no stamp
# $(1) stamp, $(2) input files, $(3) command
define stage
	$(shell mkdir -p $(dir $(1)))$(file >$(1).command,$(3))
	@hash=$$(cat $(2) $(1).command | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  echo "$(1): running"; \
	  ( $(3) ) && echo $$hash > $(1); \
	fi; \
	test -f $(1)
endef

# Synthesis
BANK_SYNTH_DIR ?= build/synth/l2_bank
BANK_PARAMETERS ?=
BANK_NETLIST = $(BANK_SYNTH_DIR)/l2_bank.v
TOP_SYNTH_DIR ?= build/synth/purlin_l2
TOP_NETLIST = $(TOP_SYNTH_DIR)/purlin_l2.v

BANK_SYNTH_INPUTS = $(BANK_RTL) constraints/l2_bank.sdc constraints/l2_bank_func.sdc tools/synth/l2_bank.tcl tools/tools.mk
BANK_SYNTH_CMD = SYNTH_SOURCES="$(BANK_RTL)" $(SYNTH_RUN) tools/synth/l2_bank.tcl $(BANK_SYNTH_DIR) \
  constraints/l2_bank_func.sdc $(BANK_PARAMETERS) > $(BANK_SYNTH_DIR)/synth.log 2>&1 \
  && tail -n 12 $(BANK_SYNTH_DIR)/synth.log \
  || { tail -n 30 $(BANK_SYNTH_DIR)/synth.log; false; }

TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/purlin_l2.sdc constraints/purlin_l2_func.sdc tools/synth/purlin_l2.tcl tools/tools.mk
TOP_SYNTH_CMD = SYNTH_SOURCES="$(TOP_RTL)" $(SYNTH_RUN) tools/synth/purlin_l2.tcl $(TOP_SYNTH_DIR) \
  constraints/purlin_l2_func.sdc > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
  && tail -n 12 $(TOP_SYNTH_DIR)/synth.log \
  || { tail -n 30 $(TOP_SYNTH_DIR)/synth.log; false; }

.PHONY: synth synth-bank synth-top
synth: synth-bank synth-top

synth-bank:
	$(call stage,$(BANK_SYNTH_DIR)/done,$(BANK_SYNTH_INPUTS),$(BANK_SYNTH_CMD))
	@scripts/vt_share $(BANK_NETLIST)

synth-top:
	$(call stage,$(TOP_SYNTH_DIR)/done,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_CMD))
	@scripts/vt_share $(TOP_NETLIST)

# Lint of both levels
LINT_DIR := build/lint
LINT_TRUSTED = $(call lint_trusted,$(LINT_DIR)/clock_gates.sv $(wildcard model/sram/*.sv))

$(LINT_DIR)/clock_gates.sv: $(LINT_CELL_MODELS)
	mkdir -p $(LINT_DIR)
	awk '/^module ICG/ { keep = 1; print; next } keep && /^[ \t]*(input|output)/ { print; next } \
	  keep { print "endmodule"; keep = 0 }' $< > $@

.PHONY: lint
lint: $(LINT_DIR)/clock_gates.sv
	$(LINT_RUN) $(LINT_TRUSTED) --top l2_bank $(BANK_RTL)
	$(LINT_RUN) $(LINT_TRUSTED) --top purlin_l2 $(TOP_RTL)

# Unit tests of the leaf modules, and the protocol models (outside CI)
ifneq ($(wildcard tests/unit/unit.mk),)
include tests/unit/unit.mk
else
.PHONY: unit
unit:
	@echo "unit: tests/unit/unit.mk is missing"; false
endif

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model: model/model.mk is missing"; false
endif

# Testbench on the RTL through the sign-off command, each level into its own folder
BENCH_CHECKS ?= design,bench
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants,goals
SIGNOFF_OUT := build/signoff

.PHONY: bench ci-bench
bench:
	status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$$level.bench || status=1; \
	done; exit $$status

# The mutant draws take most of CI's time, and run on eight threads. CI's runs are named as
# such, since the goal on the die area has no layout to measure there.
CI_BENCH_THREADS ?= 8
ci-bench:
	$(SIGNOFF) run signoff/purlin_l2.toml -j $(CI_BENCH_THREADS) -D run_kind=-ci --only $(CI_BENCH_CHECKS) --out $(SIGNOFF_OUT)/purlin_l2.ci
	$(SIGNOFF) run signoff/l2_bank.toml -j $(CI_BENCH_THREADS) -D run_kind=-ci --only $(CI_BENCH_CHECKS) --out $(SIGNOFF_OUT)/l2_bank.ci

# Constraints and taps before routing: each level on its placed DEF once the flow has made
# one, else on its synthesized netlist. CI places only the bank, so it takes the top's netlist.
BANK_PLACED_DEF := build/physical/l2_bank/5_stitch.def
BANK_PLACED_NETLIST := build/physical/l2_bank/5_stitch.v
BANK_EARLY_INPUT ?= $(if $(wildcard $(BANK_PLACED_DEF)),$(BANK_PLACED_DEF),$(BANK_NETLIST))
TOP_PLACED_DEF := build/physical/purlin_l2/6_detail.def
TOP_EARLY_INPUT ?= $(if $(wildcard $(TOP_PLACED_DEF)),$(TOP_PLACED_DEF),$(TOP_NETLIST))

.PHONY: early early-bank early-top
early: early-bank early-top

early-bank:
	@test -f $(BANK_EARLY_INPUT) || { echo "early-bank: $(BANK_EARLY_INPUT) is missing (make synth-bank)"; false; }
	$(SIGNOFF) run signoff/l2_bank.toml -j $(THREADS) --early $(BANK_EARLY_INPUT)

early-top:
	@test -f $(TOP_EARLY_INPUT) || { echo "early-top: $(TOP_EARLY_INPUT) is missing (make synth-top)"; false; }
	$(SIGNOFF) run signoff/purlin_l2.toml -j $(THREADS) --early $(TOP_EARLY_INPUT)

# Equivalence of each level's netlist (synthesized, or EQ_NETLIST for the bank) with its RTL.
# A placed netlist is proved once its scan chains are stitched, since an open scan input is
# refused. The checker refuses paths through a link and inputs in its own folder, so it runs
# in the build folder's real path with its inputs one folder below.
# $(1) level, $(2) netlist, $(3) synthesis folder, $(4) RTL, $(5) options of the reference
eq_dir = $(BUILD_DIR)/equivalence/$(1)
eq_cmd = rm -rf $(eq_dir)/in && mkdir -p $(eq_dir)/in \
  && $(EQ_REF_RUN) $(5) --top $(1) -o $(eq_dir)/in/reference.v --findings $(eq_dir)/in/reference.findings $(4) \
     > $(eq_dir)/reference.log 2>&1 \
  && tclsh tools/equivalence/drop_outputs.tcl $(2) $(eq_dir)/in/netlist.v scan_out \
  && cp -r $(3)/stages $(eq_dir)/in/stages \
  && sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' \
     -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence/$(1).yaml > $(eq_dir)/job.yaml \
  && cd $(eq_dir) && $(EQ_RUN) job.yaml > check.log 2>&1; \
  status=$$?; tail -n 15 $(eq_dir)/check.log; exit $$status
eq_inputs = $(4) $(2) tools/equivalence/$(1).yaml tools/equivalence/drop_outputs.tcl tools/tools.mk
comma := ,
empty :=
space := $(empty) $(empty)

EQ_NETLIST ?= $(BANK_NETLIST)

.PHONY: equivalence equivalence-top
equivalence: synth-bank
	$(call stage,$(call eq_dir,l2_bank)/done,$(call eq_inputs,l2_bank,$(EQ_NETLIST),,$(BANK_RTL)),$(call eq_cmd,l2_bank,$(EQ_NETLIST),$(BANK_SYNTH_DIR),$(BANK_RTL),))

equivalence-top: synth-top
	$(call stage,$(call eq_dir,purlin_l2)/done,$(call eq_inputs,purlin_l2,$(TOP_NETLIST),,$(TOP_RTL)),$(call eq_cmd,purlin_l2,$(TOP_NETLIST),$(TOP_SYNTH_DIR),$(TOP_RTL),$(EQ_TOP_REF_OPTIONS)))

# Layout targets of the physical flow, and the project's own checks
-include flow/flow.mk
-include scripts/checks.mk

# Continuous integration: stops at the first failure
.PHONY: ci
ci:
	@if [ -f tests/unit/unit.mk ]; then $(MAKE) --no-print-directory unit; fi
	$(MAKE) --no-print-directory reset-edges
	$(MAKE) --no-print-directory -j 2 ci-bench ci-build

# CI's builds and checks of the netlists and the bank's placement, beside its bench runs, which
# need none of them: the bench runs' mutant draws took 18 of CI's 27 minutes with these after
# them, on six threads at most beside the draws' eight; each step keeps to one job, as before
.PHONY: ci-build
ci-build:
	$(MAKE) --no-print-directory -j 1 synth-bank
	$(MAKE) --no-print-directory -j 1 -f flow/flow.mk bank-gpl-check
	$(MAKE) --no-print-directory -j 1 -f flow/flow.mk bank-stitch
	$(MAKE) --no-print-directory -j 1 equivalence EQ_NETLIST=$(BANK_PLACED_NETLIST)
	$(MAKE) --no-print-directory -j 1 synth-top
	$(MAKE) --no-print-directory -j 1 equivalence-top
	$(MAKE) --no-print-directory -j 1 early-bank BANK_EARLY_INPUT=$(BANK_PLACED_DEF)
	$(MAKE) --no-print-directory -j 1 early-top TOP_EARLY_INPUT=$(TOP_NETLIST)
	$(MAKE) --no-print-directory -j 1 -f flow/flow.mk check-floorplan

# Every level rebuilt and signed off, the bank first
.PHONY: signoff
# Cores of each sign-off run
SIGNOFF_JOBS ?= 8
# Every check runs even after a failure, and the target fails at the end if any did. The bank's
# run reads only the bank's layout, so it runs while the top is laid out; its console output
# is printed when both have ended. The top's run needs the bank's verdict, so it comes last.
signoff: synth
	$(MAKE) --no-print-directory -f flow/flow.mk place-bank bank-final bank-abstract
	status=0; mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run signoff/l2_bank.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_OUT)/l2_bank.console.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory -f flow/flow.mk layout || status=1; \
	wait $$bank || status=1; cat $(SIGNOFF_OUT)/l2_bank.console.log; \
	$(SIGNOFF) run signoff/purlin_l2.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	for check in check-floorplan check-channels top-drop; do $(MAKE) --no-print-directory -f flow/flow.mk $$check || status=1; done; \
	for check in xcheck reset-edges vt-share scan-shift flat-timing check-m6 handoff; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Release runs of both levels on the layouts in build/, each in a folder of its own: the
# release bars, under which an open item fails. A run with --record can't apply them, so
# they come after make signoff, never in its place.
SIGNOFF_RELEASE_OUT := build/signoff_release
.PHONY: release
release:
	status=0; for level in l2_bank purlin_l2; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_RELEASE_OUT)/$$level || status=1; \
	done; exit $$status

# Hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order) in
# build/handoff/<level>/, after the top's timing views and pin table; fails naming every view
# that is missing or older than its level's routed database
.PHONY: handoff
handoff: top-views top-pin-order
	python3 scripts/handoff $(BUILD_DIR)/handoff

# Print a variable, as in make print-SYNTH_LIBS
print-%:
	@echo '$($*)'
