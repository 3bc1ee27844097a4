# ============================================================================
# route.mk: slice clock tree, global and detailed routing
# ============================================================================
# Included by the Makefile after the slice's placement stages, whose
# variables and stage macros it uses.

ROUTE_TCL := $(SCRIPTS_DIR)/corners.tcl $(COMMON_TCL)

# Hold margin at both corners, in ps
SLICE_HOLD_MARGIN ?= 10

# Global-route capacity: the share of tracks held back on every layer. The
# inbound pins along the north edge bring about 400 port nets into a band a
# few microns deep: at 0.25 the route of commit 3c0c685 overflowed there by
# 1 to 3 tracks a cell (403 in all), at 0.15 by 2 in all, which the
# detailed router is left to clear.
SLICE_GRT_ADJUSTMENT       ?= 0.15
SLICE_GRT_ALLOW_CONGESTION ?= 1

# Iterations of the detailed router: its count stood near 535 after 14 on
# the slice of run S23, each further one taking up to 11 minutes
SLICE_ROUTE_END_ITER ?= 16

SLICE_ROUTE_SETTINGS := $(SLICE_SETTINGS) HOLD_SLACK_MARGIN=$(SLICE_HOLD_MARGIN) \
  GRT_ADJUSTMENT=$(SLICE_GRT_ADJUSTMENT) GRT_ALLOW_CONGESTION=$(SLICE_GRT_ALLOW_CONGESTION) \
  ROUTE_END_ITER=$(SLICE_ROUTE_END_ITER)

.PHONY: slice-cts slice-grt slice-route

slice-cts:   $(SLICE_BUILD)/6_1_cts.odb
slice-grt:   $(SLICE_BUILD)/6_2_grt.odb
slice-route: $(SLICE_BUILD)/6_3_route.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(SLICE_STAMPS)/6_1_cts.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/cts.tcl $(SLICE_SDC) $(ROUTE_TCL))

$(SLICE_BUILD)/6_1_cts.odb: $(SLICE_BUILD)/5_place.odb $(SLICE_STAMPS)/6_1_cts.md5
	$(call openroad_stage,$(SLICE),cts.tcl,6_1_cts,$(SLICE_ROUTE_SETTINGS))

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
$(SLICE_STAMPS)/6_2_grt.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/global_route.tcl $(SLICE_SDC) $(ROUTE_TCL))

$(SLICE_BUILD)/6_2_grt.odb: $(SLICE_BUILD)/6_1_cts.odb $(SLICE_STAMPS)/6_2_grt.md5
	$(call openroad_stage,$(SLICE),global_route.tcl,6_2_grt,$(SLICE_ROUTE_SETTINGS))

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
$(SLICE_STAMPS)/6_3_route.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/detail_route.tcl $(SLICE_SDC) $(ROUTE_TCL))

$(SLICE_BUILD)/6_3_route.odb: $(SLICE_BUILD)/6_2_grt.odb $(SLICE_STAMPS)/6_3_route.md5
	$(call openroad_stage,$(SLICE),detail_route.tcl,6_3_route,$(SLICE_ROUTE_SETTINGS))

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------
.PHONY: slice-eco

slice-eco: $(SLICE_BUILD)/6_4_eco.odb

# SLICE_ECO_SPEF_DIR names a sign-off run's parasitics folder of the routed
# database (SS.spef, FF.spef), on which the ECO then repairs; empty, it
# extracts with the kit's rules. SLICE_ECO_REROUTE is changed (the changed
# nets, those of moved cells and those of their neighbours) or all. S24's
# ECO, rerouting all, lost 40 ps of setup at sign-off (-90.2 to -130.3 ps).
SLICE_ECO_SPEF_DIR ?=
SLICE_ECO_REROUTE  ?= changed
# Setup margin of the ECO's repair, in ps. S28's ECO, without one, reached
# 0.0 ps on its own estimate and -44.0 ps at sign-off. S30's, with 45 ps,
# reached +45.4 ps on its estimate by resizing 1,088 cells, rerouted 24,666
# nets and read -90.4 ps at sign-off, so the margin stays at 0.
SLICE_ECO_SETUP_MARGIN ?= 0
# Cells padded by two sites before the ECO's legalization, by instance name,
# which each synthesis gives anew. S33's ECO stopped in its detailed route's
# second iteration on a scan input without an access point beside the new
# hold buffers (DRT-1231), and S35's on a scan enable in the release queue;
# they padded u_egress.entries[106] and u_release_queue.entry[11][0] (commit
# 4c4ab78). An ECO that stops so runs again with the pin's instance added
# (access_retry.sh), so the list starts empty.
SLICE_ECO_PAD_INSTANCES ?=
# Register clock pins further than this (um) from their tree buffer move to
# the nearest net of the same tree (clock_far.tcl); 0 turns it off. S33's
# clocks check failed on two such pins, 53.0 and 57.9 um from their buffers,
# at 86.8 and 82.1 ps of clock slew at TT (limit 60 ps); the next, 46.9 um
# from its buffer (grant_slot[1]), passed, and at 45 um it would have moved
# a level down its tree, one buffer later, on the slice's worst setup path.
SLICE_ECO_FAR_CLOCK_UM ?= 50
SLICE_ECO_SPEF     := $(if $(SLICE_ECO_SPEF_DIR),$(SLICE_ECO_SPEF_DIR)/SS.spef $(SLICE_ECO_SPEF_DIR)/FF.spef)

$(SLICE_STAMPS)/6_4_eco.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_hold.tcl $(SCRIPTS_DIR)/clock_far.tcl $(SLICE_SDC) $(ROUTE_TCL) $(SLICE_ECO_SPEF))

$(SLICE_BUILD)/6_4_eco.odb: $(SLICE_BUILD)/6_3_route.odb $(SLICE_STAMPS)/6_4_eco.md5
	$(call openroad_access_stage,$(SLICE),eco.tcl,6_4_eco,$(SLICE_ROUTE_SETTINGS) \
	  ECO_SPEF_DIR=$(SLICE_ECO_SPEF_DIR) ECO_REROUTE=$(SLICE_ECO_REROUTE) \
	  ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_PAD_INSTANCES='$(SLICE_ECO_PAD_INSTANCES)' \
	  ECO_FAR_CLOCK_UM=$(SLICE_ECO_FAR_CLOCK_UM),ECO_PAD_INSTANCES,instance)

# ----------------------------------------------------------------------------
# Metal repair of the router's last violations
# ----------------------------------------------------------------------------
# route_fix.tcl routes again every net whose guides come within
# SLICE_FIX_WINDOW_UM of a marker of SLICE_FIX_SOURCE's detailed route, and
# touches no cell. S35's ECO left 3 violations at bank 0's west edge
# (read_data[68] on M2 and M3 at the macro's corner, beat_data[21] on M4),
# which its final database takes with SLICE_FINAL_SOURCE=6_5_fix.
.PHONY: slice-fix slice-fix2

SLICE_FIX_SOURCE    ?= 6_4_eco
SLICE_FIX_WINDOW_UM ?= 2
# Pins (instance/pin) whose nets are routed again too. A pass that stops
# with DRT-1231 on a pin without an access point (S35's first fix, on
# u_issue_queue.entries[71]'s scan enable; S37's on stream_length[92]'s)
# runs again with that pin added (access_retry.sh), so the list starts
# empty; instance names are each synthesis's own.
SLICE_FIX_PIN_NETS  ?=

slice-fix: $(SLICE_BUILD)/6_5_fix.odb

$(SLICE_STAMPS)/6_5_fix.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/route_fix.tcl $(SLICE_SDC) $(ROUTE_TCL))

$(SLICE_BUILD)/6_5_fix.odb: $(SLICE_BUILD)/$(SLICE_FIX_SOURCE).odb $(SLICE_STAMPS)/6_5_fix.md5
	$(call openroad_access_stage,$(SLICE),route_fix.tcl,6_5_fix,$(SLICE_ROUTE_SETTINGS) \
	  FIX_SOURCE=$(SLICE_FIX_SOURCE) FIX_STAGE=6_5_fix FIX_WINDOW_UM=$(SLICE_FIX_WINDOW_UM) \
	  FIX_PIN_NETS='$(SLICE_FIX_PIN_NETS)',FIX_PIN_NETS,pin)

# A second pass on the first one's database, in a narrower window: S35's
# first pass cleared its ECO's 3 violations and left 1, an M4 spacing
# between bank 0 and its own read_data[127] at the same west edge
# (SLICE_FINAL_SOURCE=6_5_fix2 takes it).
SLICE_FIX2_WINDOW_UM ?= 1

slice-fix2: $(SLICE_BUILD)/6_5_fix2.odb

$(SLICE_STAMPS)/6_5_fix2.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/route_fix.tcl $(SLICE_SDC) $(ROUTE_TCL))

$(SLICE_BUILD)/6_5_fix2.odb: $(SLICE_BUILD)/6_5_fix.odb $(SLICE_STAMPS)/6_5_fix2.md5
	$(call openroad_access_stage,$(SLICE),route_fix.tcl,6_5_fix2,$(SLICE_ROUTE_SETTINGS) \
	  FIX_SOURCE=6_5_fix FIX_STAGE=6_5_fix2 FIX_WINDOW_UM=$(SLICE_FIX2_WINDOW_UM) \
	  FIX_PIN_NETS='$(SLICE_FIX_PIN_NETS)',FIX_PIN_NETS,pin)

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------
.PHONY: slice-final slice-gds

slice-final: $(SLICE_BUILD)/6_final.odb
slice-gds:   $(SLICE_BUILD)/6_final.gds

$(SLICE_STAMPS)/6_final.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/final.tcl $(COMMON_TCL))

# The routed database that is filled: the detailed route's, the ECO's
# (SLICE_FINAL_SOURCE=6_4_eco) or its metal repair's (6_5_fix). Without a
# sign-off run's parasitics (SLICE_ECO_SPEF_DIR), the ECO repairs hold on
# the kit's rules, which sign-off does not see (3,551 delay buffers on the
# first routed slice).
SLICE_FINAL_SOURCE ?= 6_3_route

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/$(SLICE_FINAL_SOURCE).odb $(SLICE_STAMPS)/6_final.md5
	$(call openroad_stage,$(SLICE),final.tcl,6_final,$(SLICE_ROUTE_SETTINGS) FINAL_SOURCE=$(SLICE_FINAL_SOURCE))

$(SLICE_STAMPS)/6_gds.md5: FORCE
	+$(call stamp,$(SCRIPTS_DIR)/gds.sh)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb $(SLICE_STAMPS)/6_gds.md5
	@echo "[$(SLICE)] gds.sh"
	@$(SCRIPTS_DIR)/gds.sh $(SLICE) $(SLICE_BUILD) > $(SLICE_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 $(SLICE_BUILD)/logs/6_gds.log; exit 1; }
	@tail -n 3 $(SLICE_BUILD)/logs/6_gds.log
