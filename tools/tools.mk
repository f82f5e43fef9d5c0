# Team tools and their command lines

# Programs
SYNTHESIS ?= gatesyn
ROUTER ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
SIGNOFF ?= signoff
THREADS ?= 4

# Kit views
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef
SIGNOFF_SDC_DIR := /opt/signoff

# Standard cells by corner and flavour; the first library read sets the units (ps, fF)
cell_libs = $(foreach vt,$(2),\
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# SRAM macros of a bank (typical views only)
SRAM_MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# Synthesis: slow corner, RVT first so that flops and clock cells stay RVT, LVT where
# timing needs it; SLVT is left to timing repair after placement
SYNTH_CORNER := SS
SYNTH_FLAVOURS := RVT LVT
SYNTH_LIBS = $(call cell_libs,$(SYNTH_CORNER),$(SYNTH_FLAVOURS))

# Barred: flops without a scan twin (DFFHQx4 and DFFLQx4 have Q, the SDFH and SDFL cells only
# QN), scan flops themselves, LVT flops (flops stay RVT, for their hold margin at the fast
# corner) and the platform's fractional sizes
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFF*_ASAP7_75t_L

# Arguments of the synthesis scripts: tools/synth/LEVEL.tcl OUT_DIR SDC PARAMETERS..
SYNTH_ENV = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)
SYNTH_RUN = $(SYNTH_ENV) $(SYNTHESIS)

# Lint by the synthesis reader under its rules for hand-written RTL. The kit's clock gates
# are declared by their ports alone (their models hold primitives that the reader refuses),
# and the SRAM macros by the project's models; both are trusted, not judged.
LINT_CELL_MODELS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_RUN = $(SYNTHESIS) lint --rules chip --portable --no-latches --empty-blackboxes --threads $(THREADS)
lint_trusted = $(foreach file,$(1),--ours $(file))

# Equivalence: the reference is the RTL, without the scan outputs; a placed netlist may hold
# SLVT cells from timing repair, so all three flavours are read
EQ_LIBS = $(call cell_libs,$(SYNTH_CORNER),RVT LVT SLVT) $(SRAM_LIBS)
EQ_REF_RUN = $(SYNTHESIS) ref --threads $(THREADS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out
EQ_TOP_REF_OPTIONS := --blackbox l2_bank
EQ_RUN = $(EQUIVALENCE) --config
EQ_BUDGET_S := 3600

# Simulator (four-state runs of the project's own)
SIM_RUN = $(SIMULATOR) sim
SIM_VERILATE = $(SIMULATOR) verilate

# Place and route; the physical flow reads these
ROUTER_RUN = $(ROUTER) -threads $(THREADS) -no_init -no_splash -exit
