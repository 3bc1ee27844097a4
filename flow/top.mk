# ============================================================================
# top.mk: top-level stages from synthesis to GDS
# ============================================================================

TOP       := ciu_top
TOP_BUILD := $(BUILD_ROOT)/$(TOP)
TOP_RTL   ?= rtl/lib/ciu_pkg.sv $(filter-out rtl/lib/ciu_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
             rtl/slice/ciu_ring_node.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC   := flow/ciu_top.sdc

# Slice views from its abstract, one Liberty per corner
SLICE_LEF    ?= $(SLICE_BUILD)/ciu_slice.lef
SLICE_LIB_SS ?= $(SLICE_BUILD)/ciu_slice_SS.lib
SLICE_LIB_FF ?= $(SLICE_BUILD)/ciu_slice_FF.lib
SLICE_LIB_TT ?= $(SLICE_BUILD)/ciu_slice_TT.lib

# Synthesis takes the slice as the black box of its Liberty view, which
# carries its ports without the parameters that its RTL would add.
TOP_SETTINGS := \
  RTL_FILES="$(TOP_RTL)" \
  CLOCK_PERIOD=1176 \
  EXTRA_LIBS=$(abspath $(SLICE_LIB_SS)) \
  SDC_FILE=$(FLOW_DIR)/ciu_top.sdc \
  EXTRA_LEFS=$(abspath $(SLICE_LEF)) \
  EXTRA_LIBS_SS=$(abspath $(SLICE_LIB_SS)) \
  EXTRA_LIBS_FF=$(abspath $(SLICE_LIB_FF)) \
  EXTRA_LIBS_TT=$(abspath $(SLICE_LIB_TT)) \
  MAX_ROUTING_LAYER=M7 \
  MIN_CLK_ROUTING_LAYER=M6 \
  PLACE_DENSITY=0.55 \
  SCAN_CHAINS="core_clk 96 102 ring_clk 103 103" \
  SCAN_BRANCHES=1

# Four threads for every top stage but the detailed route, which takes
# eight: on four, its later iterations took 3 to 19 minutes each
TOP_ROUTE_THREADS ?= 8
$(TOP_BUILD)/%: NUM_CORES := 4
top%: NUM_CORES := 4
$(TOP_BUILD)/6_3_route.odb: NUM_CORES := $(TOP_ROUTE_THREADS)

.PHONY: top top-synth top-scan top-floorplan top-pdn top-place top-report clean-top

top: top-final top-gds

top-synth:     $(TOP_BUILD)/1_synth.v
top-scan:      $(TOP_BUILD)/2_scan.odb
top-floorplan: $(TOP_BUILD)/3_floorplan.odb
top-pdn:       $(TOP_BUILD)/4_pdn.odb
top-place:     $(TOP_BUILD)/5_place.odb
top-report:    $(TOP_BUILD)/reports/congestion.txt

# Each stage depends on a stamp of its own sources and on the stage before.
# The slice views count by content in the stamp of the first stage that
# reads them, so that make never builds them from here.
TOP_STAMPS := $(TOP_BUILD)/stamps

$(TOP_STAMPS)/1_synth.md5: FORCE
	+$(call stamp,$(TOP_RTL) $(SCRIPTS_DIR)/synth.tcl $(SLICE_LIB_SS))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/1_synth.md5
	$(call yosys_stage,$(TOP),synth.tcl,1_synth,$(TOP_SETTINGS))

$(TOP_STAMPS)/2_scan.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/scan.tcl $(COMMON_TCL) $(SLICE_LEF))

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/1_synth.v $(TOP_STAMPS)/2_scan.md5
	$(call openroad_stage,$(TOP),scan.tcl,2_scan,$(TOP_SETTINGS))

$(TOP_STAMPS)/3_floorplan.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/floorplan_top.tcl $(COMMON_TCL))

$(TOP_BUILD)/3_floorplan.odb: $(TOP_BUILD)/2_scan.odb $(TOP_STAMPS)/3_floorplan.md5
	$(call openroad_stage,$(TOP),floorplan_top.tcl,3_floorplan,$(TOP_SETTINGS))

$(TOP_STAMPS)/4_pdn.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/pdn_top.tcl $(COMMON_TCL))

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/3_floorplan.odb $(TOP_STAMPS)/4_pdn.md5
	$(call openroad_stage,$(TOP),pdn_top.tcl,4_pdn,$(TOP_SETTINGS))

# Global placement (5_1_gpl.odb), repair, legalization and timing
$(TOP_STAMPS)/5_place.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/place_top.tcl $(SCRIPTS_DIR)/place_stages.tcl $(SCRIPTS_DIR)/scan_stitch.tcl \
	  $(SCRIPTS_DIR)/constraints_top.tcl $(SCRIPTS_DIR)/report_top.tcl $(TOP_SDC) $(COMMON_TCL) \
	  $(SLICE_LIB_SS))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_pdn.odb $(TOP_STAMPS)/5_place.md5
	$(call openroad_stage,$(TOP),place_top.tcl,5_place,$(TOP_SETTINGS))

# Trial global route and cell listing, shared with the slice
$(TOP_STAMPS)/5_report.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/place_report.tcl $(SCRIPTS_DIR)/layout_image.py $(TOP_SDC) $(COMMON_TCL))

$(TOP_BUILD)/reports/congestion.txt: $(TOP_BUILD)/5_place.odb $(TOP_STAMPS)/5_report.md5
	$(call openroad_stage,$(TOP),place_report.tcl,5_report,$(TOP_SETTINGS))
	$(PYTHON_EXE) $(SCRIPTS_DIR)/layout_image.py $(TOP_BUILD)/reports/5_place_cells.txt \
	  $(TOP_BUILD)/reports/5_place.png

clean-top:
	rm -rf $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Clock tree, routing, fill and GDS
# ----------------------------------------------------------------------------
# The slice's fast view is first read by the tree stage, and its layout only
# by the GDS merge.
TOP_HOLD_MARGIN   ?= 10
TOP_ROUTE_TCL     := $(SCRIPTS_DIR)/corners.tcl $(COMMON_TCL) $(SCRIPTS_DIR)/constraints_top.tcl \
                     $(SCRIPTS_DIR)/clock_top.tcl $(SCRIPTS_DIR)/report_top.tcl $(SCRIPTS_DIR)/stage_top.tcl
# A route with a few overflowing cells goes on to the detailed router
TOP_GRT_ALLOW_CONGESTION ?= 1
# Congestion iterations of the top's global route: 50 took 8,333 s
TOP_GRT_ITERATIONS ?= 12
# Iterations of the detailed router. Unbounded on four threads (run T9),
# its count fell from 14,231 to 216 by the 11th, rose to 1,534 in the 18th,
# fell to 101 and rose again, while each iteration from the 20th took 3 to
# 19 minutes; it was stopped in the 29th. The bound ended it at the 12th
# until run T20, whose count still fell by a quarter an iteration at the
# 12th (309, 152, 117) in iterations of 3.4 minutes on eight threads, with
# every violation in one 22 x 8 um window at the inner corner: the bound
# now ends it at the 20th.
TOP_ROUTE_END_ITER ?= 19
TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) \
  GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION) GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) \
  ROUTE_END_ITER=$(TOP_ROUTE_END_ITER)
# The routed database that is filled: the detailed route's, or an ECO's
# (TOP_FINAL_SOURCE=6_4_eco or 6_5_eco2) or a metal repair's (6_6_fix)
TOP_FINAL_SOURCE  ?= 6_3_route
SLICE_GDS         ?= $(SLICE_BUILD)/6_final.gds

.PHONY: top-cts top-grt top-route top-eco top-eco2 top-fix top-final top-gds

top-cts:   $(TOP_BUILD)/6_1_cts.odb
top-grt:   $(TOP_BUILD)/6_2_grt.odb
top-route: $(TOP_BUILD)/6_3_route.odb
top-eco:   $(TOP_BUILD)/6_4_eco.odb
top-eco2:  $(TOP_BUILD)/6_5_eco2.odb
top-fix:   $(TOP_BUILD)/6_6_fix.odb
top-final: $(TOP_BUILD)/reports/6_final_summary.txt
top-gds:   $(TOP_BUILD)/6_final.gds

$(TOP_STAMPS)/6_1_cts.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/cts_top.tcl $(TOP_SDC) $(TOP_ROUTE_TCL) $(SLICE_LIB_FF))

$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/5_place.odb $(TOP_STAMPS)/6_1_cts.md5
	$(call openroad_stage,$(TOP),cts_top.tcl,6_1_cts,$(TOP_ROUTE_SETTINGS))

$(TOP_STAMPS)/6_2_grt.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/global_route_top.tcl $(SCRIPTS_DIR)/layers_top.tcl $(TOP_SDC) $(TOP_ROUTE_TCL))

$(TOP_BUILD)/6_2_grt.odb: $(TOP_BUILD)/6_1_cts.odb $(TOP_STAMPS)/6_2_grt.md5
	$(call openroad_stage,$(TOP),global_route_top.tcl,6_2_grt,$(TOP_ROUTE_SETTINGS))

# Detailed route, the repair ECO on the routed database and fill are the
# slice's own stages
$(TOP_STAMPS)/6_3_route.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/detail_route.tcl $(TOP_SDC) $(TOP_ROUTE_TCL))

$(TOP_BUILD)/6_3_route.odb: $(TOP_BUILD)/6_2_grt.odb $(TOP_STAMPS)/6_3_route.md5
	$(call openroad_stage,$(TOP),detail_route.tcl,6_3_route,$(TOP_ROUTE_SETTINGS))

# The top's ECO also delays slice clock pins that arrive early on the
# extracted wires, and moves port registers that arrive late at either
# corner up their clock chains (clock_eco.tcl). TOP_ECO_SPEF_DIR names a
# sign-off run's parasitics of the routed database, as for the slice.
TOP_ECO_SPEF_DIR ?=
TOP_ECO_SPEF     := $(if $(TOP_ECO_SPEF_DIR),$(TOP_ECO_SPEF_DIR)/SS.spef $(TOP_ECO_SPEF_DIR)/FF.spef)

$(TOP_STAMPS)/6_4_eco.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_hold.tcl $(SCRIPTS_DIR)/clock_eco.tcl $(SCRIPTS_DIR)/eco_electrical.tcl $(TOP_SDC) $(TOP_ROUTE_TCL) $(TOP_ECO_SPEF))

$(TOP_BUILD)/6_4_eco.odb: $(TOP_BUILD)/6_3_route.odb $(TOP_STAMPS)/6_4_eco.md5
	$(call openroad_access_stage,$(TOP),eco.tcl,6_4_eco,$(TOP_ROUTE_SETTINGS) \
	  ECO_SPEF_DIR=$(TOP_ECO_SPEF_DIR) ECO_SLICE_CLOCKS=1 ECO_EXTRACTED_ELECTRICAL=1,ECO_PAD_INSTANCES,instance)

# A second pass of the same repair on the first one's database and its own
# sign-off parasitics (TOP_ECO2_SPEF_DIR), without the clock steps: on T24f
# the clocks check passed after the first pass, while hold at FF, two setup
# endpoints, 378 slew pins and 16 router markers were left.
TOP_ECO2_SPEF_DIR ?=
TOP_ECO2_SPEF     := $(if $(TOP_ECO2_SPEF_DIR),$(TOP_ECO2_SPEF_DIR)/SS.spef $(TOP_ECO2_SPEF_DIR)/FF.spef)

$(TOP_STAMPS)/6_5_eco2.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_hold.tcl $(SCRIPTS_DIR)/eco_electrical.tcl $(TOP_SDC) $(TOP_ROUTE_TCL) $(TOP_ECO2_SPEF))

$(TOP_BUILD)/6_5_eco2.odb: $(TOP_BUILD)/6_4_eco.odb $(TOP_STAMPS)/6_5_eco2.md5
	$(call openroad_access_stage,$(TOP),eco.tcl,6_5_eco2,$(TOP_ROUTE_SETTINGS) \
	  ECO_SOURCE=6_4_eco ECO_STAGE=6_5_eco2 ECO_SPEF_DIR=$(TOP_ECO2_SPEF_DIR) \
	  ECO_SLICE_CLOCKS=0 ECO_EXTRACTED_ELECTRICAL=1,ECO_PAD_INSTANCES,instance)

# Metal repair of the router's last violations on TOP_FIX_SOURCE's database
# (route_fix.tcl, as for the slice), which the final database takes with
# TOP_FINAL_SOURCE=6_6_fix
TOP_FIX_SOURCE    ?= 6_3_route
TOP_FIX_WINDOW_UM ?= 2

$(TOP_STAMPS)/6_6_fix.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/route_fix.tcl $(TOP_SDC) $(TOP_ROUTE_TCL))

$(TOP_BUILD)/6_6_fix.odb: $(TOP_BUILD)/$(TOP_FIX_SOURCE).odb $(TOP_STAMPS)/6_6_fix.md5
	$(call openroad_access_stage,$(TOP),route_fix.tcl,6_6_fix,$(TOP_ROUTE_SETTINGS) \
	  FIX_SOURCE=$(TOP_FIX_SOURCE) FIX_STAGE=6_6_fix FIX_WINDOW_UM=$(TOP_FIX_WINDOW_UM),FIX_PIN_NETS,pin)

$(TOP_STAMPS)/6_final.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/final.tcl $(COMMON_TCL))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/$(TOP_FINAL_SOURCE).odb $(TOP_STAMPS)/6_final.md5
	$(call openroad_stage,$(TOP),final.tcl,6_final,$(TOP_ROUTE_SETTINGS) FINAL_SOURCE=$(TOP_FINAL_SOURCE))

# Extracted timing at both corners, clock balance and cell counts
$(TOP_STAMPS)/6_report.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/final_report_top.tcl $(TOP_SDC) $(TOP_ROUTE_TCL))

$(TOP_BUILD)/reports/6_final_summary.txt: $(TOP_BUILD)/6_final.odb $(TOP_STAMPS)/6_report.md5
	$(call openroad_stage,$(TOP),final_report_top.tcl,6_report,$(TOP_ROUTE_SETTINGS) FINAL_SOURCE=$(TOP_FINAL_SOURCE))

# The slice's layout is merged by content, and a missing one stops the merge
$(TOP_STAMPS)/6_gds.md5: FORCE
	$(if $(wildcard $(SLICE_GDS)),,$(error $(SLICE_GDS) is missing: the top's GDS needs the routed slice's layout))
	+$(call stamp,$(SCRIPTS_DIR)/gds.sh $(SLICE_GDS) $(SLICE_LEF))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_STAMPS)/6_gds.md5
	@echo "[$(TOP)] gds.sh"
	@cd $(ROOT) && env $(TOP_SETTINGS) $(SCRIPTS_DIR)/gds.sh $(TOP) $(TOP_BUILD) $(SLICE_GDS) \
	  > $(TOP_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@tail -n 3 $(TOP_BUILD)/logs/6_gds.log
