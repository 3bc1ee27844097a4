# ============================================================================
# common.mk: platform, tools and stage commands for every level
# ============================================================================

ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR      := $(ROOT)/flow
SCRIPTS_DIR   := $(FLOW_DIR)/scripts
BUILD_ROOT    := $(ROOT)/build

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM

# The first Vt gives the flops, clock gates and clock buffers.
VT_LIST       ?= LVT RVT SLVT
SLVT_MAX_PCT  ?= 32
SRAM_MASTERS  ?= fakeram_256x128 fakeram7_256x32 fakeram7_128x64
VT_TAGS       := $(foreach vt,$(VT_LIST),$(patsubst %VT,%,$(vt)))

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
MIN_ROUTING_LAYER     ?= M2
MIN_CLK_ROUTING_LAYER ?= M4

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
NUM_CORES     ?= 6
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

export FLOW_HOME PLATFORM_DIR LIB_DIR VT_LIST VT_TAGS SLVT_MAX_PCT SRAM_MASTERS PYTHON_EXE
export DONT_USE_CELLS MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER NUM_CORES
export SCRIPTS_DIR ROOT

# $(call openroad_stage,LEVEL,SCRIPT,LOG,SETTINGS): one OpenROAD session, output in the level's log folder
define openroad_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@echo "[$(1)] $(2)"
	@cd $(ROOT) && env DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $(4) \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(SCRIPTS_DIR)/$(2) > $(BUILD_ROOT)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(3).log; exit 1; }
	@tail -n 1 $(BUILD_ROOT)/$(1)/logs/$(3).log
endef

# $(call openroad_access_stage,LEVEL,SCRIPT,LOG,SETTINGS,VAR,MODE): one OpenROAD
# session of a stage that routes again on a routed database, run again by
# access_retry.sh where the router stops on a pin without an access point
# (DRT-1231), with the pin (MODE pin) or its instance (MODE instance) added
# to the list in VAR. The wrapper is in no stage's stamp: a stage that ran
# through at its first attempt gives the same result without it.
define openroad_access_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@echo "[$(1)] $(2)"
	@cd $(ROOT) && env DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $(4) \
	  bash $(SCRIPTS_DIR)/access_retry.sh $(5) $(6) $(BUILD_ROOT)/$(1)/logs/$(3).log \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(SCRIPTS_DIR)/$(2) \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(3).log; exit 1; }
	@tail -n 1 $(BUILD_ROOT)/$(1)/logs/$(3).log
endef

# $(call yosys_stage,LEVEL,SCRIPT,LOG,SETTINGS)
define yosys_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@echo "[$(1)] $(2)"
	@cd $(ROOT) && env DESIGN=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $(4) \
	  /usr/bin/time -f "elapsed %e s, peak %M kB" \
	  $(YOSYS) -q -c $(SCRIPTS_DIR)/$(2) -l $(BUILD_ROOT)/$(1)/logs/$(3).log \
	  > /dev/null 2> $(BUILD_ROOT)/$(1)/logs/$(3).time \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(3).log; exit 1; }
	@cat $(BUILD_ROOT)/$(1)/logs/$(3).time
endef
