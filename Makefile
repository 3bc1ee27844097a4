# ============================================================================
# Makefile: Sanukite-CIU implementation flow
# ============================================================================

include flow/common.mk

.DEFAULT_GOAL := slice

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A new checkout gives every source a new date while build/ is kept, so each
# stage depends on a stamp of its sources' md5 sums, which is replaced only
# when the sums change. The stamp is written while make expands the recipe,
# and the recipe line starts with +, so that make -n renews the stamps too
# and then lists only the stages whose sources changed.
stamp = $(shell mkdir -p $(@D) && cd $(ROOT) && md5sum $(patsubst $(ROOT)/%,%,$(1)) > $@.new \
          && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; })$(if $(filter 0,$(.SHELLSTATUS)),, \
          $(error $@: no md5 sums of $(1)))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
SLICE       := ciu_slice
SLICE_BUILD := $(BUILD_ROOT)/$(SLICE)
SLICE_RTL   ?= rtl/lib/ciu_pkg.sv $(filter-out rtl/lib/ciu_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
               $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC   := flow/ciu_slice.sdc flow/ciu_slice_budget.sdc
# The grant loop reaches every stream's state flops, so the cells are packed
# closer than the kit's 0.60: on the first 64-tenant netlist 0.72 took the
# slack after global placement from -390 to -279 ps.
SLICE_PLACE_DENSITY ?= 0.72

# Core of the outline frozen with the RTL (die 155.196 x 155.520 um, sized
# at 53% from the netlist of that time): the die area is a goal of the
# specification, and the top is built around it. Empty sizes the core from
# the netlist at 53%.
SLICE_CORE_UM ?= 154.116 154.440

SLICE_SETTINGS := \
  RTL_FILES="$(SLICE_RTL)" \
  SLICE_CORE_UM="$(SLICE_CORE_UM)" \
  CLOCK_PERIOD=1176 \
  SDC_FILE="$(addprefix $(ROOT)/,$(SLICE_SDC))" \
  MAX_ROUTING_LAYER=M5 \
  MACRO_Y_PITCH=0.048 \
  PIN_CONSTRAINTS=$(SCRIPTS_DIR)/pins_slice.tcl \
  PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
  PLACE_REPAIR_TIMING=1 \
  SCAN_CHAINS="core_clk 0 10 ring_clk 11 11"

COMMON_TCL   := $(SCRIPTS_DIR)/platform.tcl $(SCRIPTS_DIR)/checks.tcl
SLICE_STAMPS := $(SLICE_BUILD)/stamps

.PHONY: slice slice-synth slice-scan slice-floorplan slice-pdn slice-gpl slice-place \
        slice-report slice-check slice-abstract flow-ci clean-slice

slice: slice-place slice-report slice-check

slice-synth:     $(SLICE_BUILD)/1_synth.v
slice-scan:      $(SLICE_BUILD)/2_scan.odb
slice-floorplan: $(SLICE_BUILD)/3_floorplan.odb
slice-pdn:       $(SLICE_BUILD)/4_pdn.odb
slice-gpl:       $(SLICE_BUILD)/5_1_gpl.odb
slice-place:     $(SLICE_BUILD)/5_place.odb
slice-report:    $(SLICE_BUILD)/reports/congestion.txt

$(SLICE_STAMPS)/1_synth.md5: FORCE
	+$(call stamp,$(SLICE_RTL) $(SCRIPTS_DIR)/synth.tcl)

$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/1_synth.md5
	$(call yosys_stage,$(SLICE),synth.tcl,1_synth,$(SLICE_SETTINGS))

$(SLICE_STAMPS)/2_scan.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/scan.tcl $(COMMON_TCL))

$(SLICE_BUILD)/2_scan.odb: $(SLICE_BUILD)/1_synth.v $(SLICE_STAMPS)/2_scan.md5
	$(call openroad_stage,$(SLICE),scan.tcl,2_scan,$(SLICE_SETTINGS))

$(SLICE_STAMPS)/3_floorplan.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/floorplan_slice.tcl $(SCRIPTS_DIR)/pins_slice.tcl $(COMMON_TCL))

$(SLICE_BUILD)/3_floorplan.odb: $(SLICE_BUILD)/2_scan.odb $(SLICE_STAMPS)/3_floorplan.md5
	$(call openroad_stage,$(SLICE),floorplan_slice.tcl,3_floorplan,$(SLICE_SETTINGS))

$(SLICE_STAMPS)/4_pdn.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/pdn_slice.tcl $(COMMON_TCL))

$(SLICE_BUILD)/4_pdn.odb: $(SLICE_BUILD)/3_floorplan.odb $(SLICE_STAMPS)/4_pdn.md5
	$(call openroad_stage,$(SLICE),pdn_slice.tcl,4_pdn,$(SLICE_SETTINGS))

$(SLICE_STAMPS)/5_1_gpl.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/global_place.tcl $(SCRIPTS_DIR)/chunk_columns.tcl $(SCRIPTS_DIR)/pins_slice.tcl $(SLICE_SDC) $(COMMON_TCL))

$(SLICE_BUILD)/5_1_gpl.odb: $(SLICE_BUILD)/4_pdn.odb $(SLICE_STAMPS)/5_1_gpl.md5
	$(call openroad_stage,$(SLICE),global_place.tcl,5_1_gpl,$(SLICE_SETTINGS))

$(SLICE_STAMPS)/5_place.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/place.tcl $(SCRIPTS_DIR)/scan_stitch.tcl $(SLICE_SDC) $(COMMON_TCL))

$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/5_1_gpl.odb $(SLICE_STAMPS)/5_place.md5
	$(call openroad_stage,$(SLICE),place.tcl,5_place,$(SLICE_SETTINGS))

$(SLICE_STAMPS)/5_report.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/place_report.tcl $(SCRIPTS_DIR)/layout_image.py $(SLICE_SDC) $(COMMON_TCL))

$(SLICE_BUILD)/reports/congestion.txt: $(SLICE_BUILD)/5_place.odb $(SLICE_STAMPS)/5_report.md5
	$(call openroad_stage,$(SLICE),place_report.tcl,5_report,$(SLICE_SETTINGS))
	$(PYTHON_EXE) $(SCRIPTS_DIR)/layout_image.py $(SLICE_BUILD)/reports/5_place_cells.txt \
	  $(SLICE_BUILD)/reports/5_place.png

# Floorplan and scan targets on the latest placed database
slice-check: $(SLICE_BUILD)/5_place.odb
	$(call openroad_stage,$(SLICE),check_floorplan.tcl,check_floorplan,$(SLICE_SETTINGS) CHECK_DB=$< CHECK_LEGAL=1)
	$(call openroad_stage,$(SLICE),check_chains.tcl,check_chains,$(SLICE_SETTINGS) CHECK_DB=$<)

# Abstract and one Liberty view per corner, each corner in a session of its
# own; the SS session also writes the LEF
ABSTRACT_SOURCE ?= 5_place
# A source after the tree times the built tree; a routed one is extracted
ABSTRACT_TREE   := $(if $(filter 6_%,$(ABSTRACT_SOURCE)),1,0)
ABSTRACT_ROUTED := $(if $(filter 6_3% 6_4% 6_final,$(ABSTRACT_SOURCE)),1,0)
SLICE_VIEWS := $(SLICE_BUILD)/$(SLICE).lef $(foreach corner,SS FF TT,$(SLICE_BUILD)/$(SLICE)_$(corner).lib)
# A routed source is timed on a sign-off run's parasitics of the same
# database where SLICE_ABSTRACT_SPEF_DIR names them, else on the kit's
# extraction. On S31 the kit's extraction puts the slice's registers 93 to
# 206 ps after its clock pin at SS, sign-off's 156 to 358 ps; the top,
# balanced on the first, found the slices' registers 84 to 111 ps after its
# own in the flat skew check of T24e.
SLICE_ABSTRACT_SPEF_DIR ?=
SLICE_ABSTRACT_SPEF     := $(if $(SLICE_ABSTRACT_SPEF_DIR),$(foreach corner,SS FF TT,$(SLICE_ABSTRACT_SPEF_DIR)/$(corner).spef))

slice-abstract: $(SLICE_VIEWS)

$(SLICE_STAMPS)/abstract.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/abstract.tcl $(SLICE_SDC) $(COMMON_TCL) $(SLICE_ABSTRACT_SPEF))

$(SLICE_BUILD)/$(SLICE)_%.lib: $(SLICE_BUILD)/$(ABSTRACT_SOURCE).odb $(SLICE_STAMPS)/abstract.md5
	$(call openroad_stage,$(SLICE),abstract.tcl,abstract_$*,$(SLICE_SETTINGS) CORNER=$* ABSTRACT_DB=$< ABSTRACT_TREE=$(ABSTRACT_TREE) ABSTRACT_ROUTED=$(ABSTRACT_ROUTED) ABSTRACT_SPEF_DIR=$(SLICE_ABSTRACT_SPEF_DIR) SDC_NO_DRIVERS=1)

$(SLICE_BUILD)/$(SLICE).lef: $(SLICE_BUILD)/$(SLICE)_SS.lib
	@test -f $@

# ----------------------------------------------------------------------------
# Continuous integration: the slice through global placement
# ----------------------------------------------------------------------------
SLICE_CI := $(SLICE_BUILD)/ci

.PHONY: flow-ci-floorplan flow-ci-chains

flow-ci: flow-ci-floorplan flow-ci-chains

flow-ci-floorplan: $(SLICE_BUILD)/5_1_gpl.odb
	$(call openroad_stage,$(SLICE),check_floorplan.tcl,check_floorplan_ci,$(SLICE_SETTINGS) CHECK_DB=$<)

# Placement stitches the chains, so CI stitches them with the same script on
# the globally placed slice, in a folder of its own to leave the placed
# slice's chain table alone.
$(SLICE_STAMPS)/5_1_chains.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/stitch_gpl.tcl $(SCRIPTS_DIR)/scan_stitch.tcl $(COMMON_TCL))

$(SLICE_CI)/5_1_chains.odb: $(SLICE_BUILD)/5_1_gpl.odb $(SLICE_STAMPS)/5_1_chains.md5
	$(call openroad_stage,$(SLICE),stitch_gpl.tcl,5_1_chains,$(SLICE_SETTINGS) BUILD_DIR=$(SLICE_CI) SOURCE_DB=$<)

flow-ci-chains: $(SLICE_CI)/5_1_chains.odb
	$(call openroad_stage,$(SLICE),check_chains.tcl,check_chains_ci,$(SLICE_SETTINGS) CHECK_DB=$<)

clean-slice:
	rm -rf $(SLICE_BUILD)

# ----------------------------------------------------------------------------
# Checks of every landing, logs in build/ci
# ----------------------------------------------------------------------------
.PHONY: ci signoff
ci:
	bash tests/ci.sh

# Both levels from a clean checkout to GDS, ECOs included, the sign-off
# command on each and the project's own checks (hours; outside CI)
signoff:
	bash flow/signoff.sh

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/route.mk
-include flow/top.mk
include flow/views.mk
include checks/sim.mk
include checks/docs.mk

# ----------------------------------------------------------------------------
# Murphi models (outside CI)
# ----------------------------------------------------------------------------
include formal/model.mk
include checks/signoff_own.mk
