# ============================================================================
# signoff_own.mk: the project's own timing and floorplan checks
# ============================================================================
# Included by the Makefile after flow/common.mk. Every check prints a PASS
# or FAIL line with its figures, writes its report under build/checks/sta
# or build/checks/floorplan and exits non-zero on a failure or when it
# cannot run.

CHECKS_DIR      := $(ROOT)/checks
STA_BUILD       := $(BUILD_ROOT)/checks/sta
FLOORPLAN_BUILD := $(BUILD_ROOT)/checks/floorplan
CHECK_THREADS   ?= 2
CHECK_TIMEOUT   ?= 3600
STA             ?= sta

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Flat timing reads the sign-off command's out folders (layout/final.v and
# parasitics/CORNER.spef of each level) with the clocks propagated. With
# CHECK_SOURCE=placed it reads the placed databases instead, with wires
# estimated from placement and ideal clocks.
CHECK_SOURCE       ?= signoff
CHECK_TOP_OUT      ?= $(BUILD_ROOT)/signoff/ciu_top
CHECK_SLICE_OUT    ?= $(BUILD_ROOT)/signoff/ciu_slice
CHECK_TOP_PLACED   ?= $(BUILD_ROOT)/ciu_top/5_place.odb
CHECK_SLICE_PLACED ?= $(BUILD_ROOT)/ciu_slice/5_place.odb
CHECK_SLICE_LIB    ?= $(BUILD_ROOT)/ciu_slice/ciu_slice_SS.lib
CHECK_TOP_SDC      ?= $(ROOT)/flow/ciu_top.sdc
CHECK_BUDGET_SDC   ?= $(ROOT)/flow/ciu_slice_budget.sdc

# The floorplan checks read each level's latest database
CHECK_SLICE_DB      ?= $(firstword $(wildcard $(BUILD_ROOT)/ciu_slice/6_final.odb $(BUILD_ROOT)/ciu_slice/5_place.odb))
CHECK_TOP_DB        ?= $(firstword $(wildcard $(BUILD_ROOT)/ciu_top/6_final.odb $(BUILD_ROOT)/ciu_top/5_place.odb))
CHECK_SLICE_SCAN_DB ?= $(BUILD_ROOT)/ciu_slice/2_scan.odb

VIEWS_DIR := $(STA_BUILD)/views
FLAT_DIR  := $(STA_BUILD)/$(CHECK_SOURCE)

PLACED_INPUTS := $(VIEWS_DIR)/ciu_top/netlist.v $(VIEWS_DIR)/ciu_slice/netlist.v

ifeq ($(CHECK_SOURCE),placed)
  FLAT_TOP_NETLIST   := $(VIEWS_DIR)/ciu_top/netlist.v
  FLAT_SLICE_NETLIST := $(VIEWS_DIR)/ciu_slice/netlist.v
  flat_top_spef       = $(VIEWS_DIR)/ciu_top/estimate.spef
  flat_slice_spef     = $(VIEWS_DIR)/ciu_slice/estimate.spef
  FLAT_CLOCKS        := ideal
  FLAT_WIRES         := estimated from placement
  FLAT_FILES         := $(CHECK_TOP_PLACED) $(CHECK_SLICE_PLACED)
else ifeq ($(CHECK_SOURCE),signoff)
  FLAT_TOP_NETLIST   := $(CHECK_TOP_OUT)/layout/final.v
  FLAT_SLICE_NETLIST := $(CHECK_SLICE_OUT)/layout/final.v
  flat_top_spef       = $(CHECK_TOP_OUT)/parasitics/$(1).spef
  flat_slice_spef     = $(CHECK_SLICE_OUT)/parasitics/$(1).spef
  FLAT_CLOCKS        := propagated
  FLAT_WIRES         := extracted by the sign-off command
  FLAT_FILES         := $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
                        $(foreach corner,SS FF,$(call flat_top_spef,$(corner)) $(call flat_slice_spef,$(corner)))
else
  $(error CHECK_SOURCE is signoff or placed, not $(CHECK_SOURCE))
endif

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_DIR)/$(mode)_$(corner)/summary.txt))

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------
# The checks never name a database or sign-off output as a prerequisite,
# because the flow's own rules would then rebuild it. A stamp of their
# sizes and dates stands in, and is replaced only when one of them changes.
# A missing file is left to the check, which fails on it by name.
# $(call input_stamp,FILES)
input_stamp = @mkdir -p $(@D) && { for file in $(1); do \
    if [ -e "$$file" ]; then stat -L -c '%n %s %Y' "$$file"; else echo "$$file missing"; fi; \
  done > $@.new; } && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: checks-force
checks-force:

# $(call level_views,LEVEL,DB,TOP_LAYER,EXTRA_LIB): netlist and placed-wire
# SPEF of a level, from a copy of its database
define level_views
	@mkdir -p $(VIEWS_DIR)/$(1)
	@echo "[checks] views of $(1) from $(2)"
	@cp $(2) $(VIEWS_DIR)/$(1)/copy.odb || { echo "FAIL views of $(1): cannot read $(2)"; exit 1; }
	@$(if $(4),cp $(4) $(VIEWS_DIR)/$(1)/extra.lib)
	@cd $(ROOT) && env LEVEL_DB=$(VIEWS_DIR)/$(1)/copy.odb LEVEL_SOURCE=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) \
	  ESTIMATE=1 MAX_ROUTING_LAYER=$(3) EXTRA_LIBS="$(if $(4),$(VIEWS_DIR)/$(1)/extra.lib)" \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	  $(CHECKS_DIR)/timing/level_views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
	  || { tail -n 5 $(VIEWS_DIR)/$(1).log; echo "FAIL views of $(1): cannot run (log $(VIEWS_DIR)/$(1).log)"; exit 1; }
	@rm -f $(VIEWS_DIR)/$(1)/copy.odb
endef

# $(call flat_session,FOLDER,MODE,CORNER,TOP_NETLIST,SLICE_NETLIST,TOP_SPEF,SLICE_SPEF,CLOCKS,WIRES,EXTRA_SDC)
define flat_session
	@rm -rf $(1) && mkdir -p $(1)
	@echo "[checks] flat timing $(2) $(3), $(8) clocks, wires $(9)"
	@cd $(ROOT) && env MODE=$(2) CORNER=$(3) OUT_DIR=$(1) TOP_NETLIST=$(4) SLICE_NETLIST=$(5) \
	  TOP_SPEF=$(6) SLICE_SPEF=$(7) CLOCKS=$(8) WIRES="$(9)" EXTRA_SDC="$(10)" \
	  SDC_FILES="$(CHECK_TOP_SDC)" TOP_MODULE=ciu_top SLICE_MODULE=ciu_slice \
	  timeout $(CHECK_TIMEOUT) /usr/bin/time -f "elapsed %e s, peak %M kB" \
	  $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(CHECKS_DIR)/timing/flat_timing.tcl \
	  > $(1).log 2>&1 \
	  || { grep -h '^flat_timing:' $(1).log || grep -v '^Warning' $(1).log | tail -n 4; \
	       echo "FAIL flat timing $(2) $(3): cannot run (log $(1).log)"; exit 1; }
	@tail -n 1 $(1).log
endef

# $(call physical_check,CHECK,SCRIPT,SETTINGS)
define physical_check
	@mkdir -p $(FLOORPLAN_BUILD)/copies
	@cd $(ROOT) && env COPY_DIR=$(FLOORPLAN_BUILD)/copies REPORT=$(FLOORPLAN_BUILD)/$(1).txt $(3) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  $(CHECKS_DIR)/physical/$(2) \
	  || { status=$$?; [ $$status -ne 124 ] || echo "FAIL $(1): timed out"; exit $$status; }
endef

JUDGE     := $(PYTHON_EXE) $(CHECKS_DIR)/timing/judge_timing.py
MAKE_SELF  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Views of the placed levels
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/ciu_slice.stamp: checks-force
	$(call input_stamp,$(CHECK_SLICE_PLACED))

$(VIEWS_DIR)/ciu_top.stamp: checks-force
	$(call input_stamp,$(CHECK_TOP_PLACED) $(CHECK_SLICE_LIB))

$(VIEWS_DIR)/ciu_slice/netlist.v: $(VIEWS_DIR)/ciu_slice.stamp $(CHECKS_DIR)/timing/level_views.tcl
	$(call level_views,ciu_slice,$(CHECK_SLICE_PLACED),M5,)

$(VIEWS_DIR)/ciu_top/netlist.v: $(VIEWS_DIR)/ciu_top.stamp $(CHECKS_DIR)/timing/level_views.tcl
	$(call level_views,ciu_top,$(CHECK_TOP_PLACED),M7,$(wildcard $(CHECK_SLICE_LIB)))

# ----------------------------------------------------------------------------
# Flat timing, budgets and skew
# ----------------------------------------------------------------------------
.PHONY: check-flat check-budgets check-skew check-slvt check-utilization check-pins check-own

# One session per mode and corner, shared by the three timing checks
$(FLAT_DIR)/inputs.stamp: checks-force
	$(call input_stamp,$(FLAT_FILES))

FLAT_PREREQUISITES := $(FLAT_DIR)/inputs.stamp $(if $(filter placed,$(CHECK_SOURCE)),$(PLACED_INPUTS)) \
                      $(CHECK_TOP_SDC) $(CHECKS_DIR)/timing/flat_timing.tcl

$(FLAT_DIR)/%/summary.txt: $(FLAT_PREREQUISITES)
	$(call flat_session,$(@D),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(call flat_top_spef,$(word 2,$(subst _, ,$*))),$(call flat_slice_spef,$(word 2,$(subst _, ,$*))),$(FLAT_CLOCKS),$(FLAT_WIRES),)

check-flat: $(FLAT_SESSIONS)
	@$(JUDGE) flat $(FLAT_DIR) $(STA_BUILD)/check-flat.txt

check-budgets: $(FLAT_SESSIONS)
	@$(JUDGE) budgets $(FLAT_DIR) $(STA_BUILD)/check-budgets.txt $(CHECK_BUDGET_SDC)

check-skew: $(FLAT_SESSIONS)
	@$(JUDGE) skew $(FLAT_DIR) $(STA_BUILD)/check-skew.txt

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
check-slvt:
	$(call physical_check,check-slvt,slvt_share.tcl,SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB) SLICE_INSTANCES=8 SLVT_MAX_PCT=$(SLVT_MAX_PCT))

check-utilization:
	$(call physical_check,check-utilization,utilization.tcl,SLICE_SCAN_DB=$(CHECK_SLICE_SCAN_DB) SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB))

check-pins:
	$(call physical_check,check-pins,pin_sides.tcl,SLICE_DB=$(CHECK_SLICE_DB) TOP_DB=$(CHECK_TOP_DB))

# Every check runs, and the target fails if any of them failed
check-own:
	@failed=""; \
	for check in check-flat check-budgets check-skew check-slvt check-utilization check-pins; do \
	  $(MAKE_SELF) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# ----------------------------------------------------------------------------
# Fault runs: each check on a bad input must fail
# ----------------------------------------------------------------------------
# The timing faults use the placed levels: one session with a hold
# uncertainty of 2 ns, a copy of it with one slice clocked late, and a
# budget file whose ring budget is cut to 100 ps.
FAULT_DIR        := $(STA_BUILD)/faults
FLOORPLAN_FAULTS := $(FLOORPLAN_BUILD)/faults
EXPECT           := $(CHECKS_DIR)/expect_failure.sh

.PHONY: check-faults-own check-faults-flat check-faults-budgets check-faults-skew \
        check-faults-slvt check-faults-utilization check-faults-pins

check-faults-own: check-faults-flat check-faults-budgets check-faults-skew \
                  check-faults-slvt check-faults-utilization check-faults-pins

$(FAULT_DIR)/hold.sdc:
	@mkdir -p $(@D)
	@echo 'set_clock_uncertainty -hold 2000 [all_clocks]' > $@

$(FAULT_DIR)/budget.sdc: $(CHECK_BUDGET_SDC)
	@mkdir -p $(@D)
	@sed -E 's/^(  set ring +)2500$$/\1100/' $< > $@
	@grep -Eq '^  set ring +100$$' $@ || { echo "FAIL fault input $@: the ring budget was not found"; exit 1; }

$(FAULT_DIR)/ideal/func_SS/summary.txt: $(PLACED_INPUTS) $(FAULT_DIR)/hold.sdc $(CHECKS_DIR)/timing/flat_timing.tcl
	$(call flat_session,$(@D),func,SS,$(VIEWS_DIR)/ciu_top/netlist.v,$(VIEWS_DIR)/ciu_slice/netlist.v,$(VIEWS_DIR)/ciu_top/estimate.spef,$(VIEWS_DIR)/ciu_slice/estimate.spef,ideal,estimated from placement,$(FAULT_DIR)/hold.sdc)

# Timing the untreed clock nets as propagated took 26 GB, so the skewed
# session is made from the ideal one: its registers get arrivals of 100 ps,
# those of u_slice3 320 ps.
$(FAULT_DIR)/skewed/func_SS/summary.txt: $(FAULT_DIR)/ideal/func_SS/summary.txt
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(<D)/boundary_registers.tsv $(@D)/
	@awk -F'\t' -v OFS='\t' 'NR == 1 { print; next } { late = $$2 == "u_slice3" ? 320 : 100; $$5 = late - 10; $$6 = late; print }' \
	  $(<D)/clock_pins.tsv > $(@D)/clock_pins.tsv
	@sed 's/^clocks .*/clocks          propagated/' $< > $@

check-faults-flat: $(FAULT_DIR)/ideal/func_SS/summary.txt $(PLACED_INPUTS)
	@CHECK_SESSIONS=func_SS $(EXPECT) "check-flat, hold uncertainty 2 ns" "fault: func SS: hold WNS" \
	  $(FAULT_DIR)/check-flat.log $(JUDGE) flat $(FAULT_DIR)/ideal $(FAULT_DIR)/check-flat.txt
	@$(EXPECT) "check-flat, no sessions" "cannot run: .*summary.txt is missing" \
	  $(FAULT_DIR)/check-flat-missing.log $(JUDGE) flat $(FAULT_DIR)/none $(FAULT_DIR)/check-flat-missing.txt
	@$(EXPECT) "flat session, missing SPEF" "cannot read .*missing.spef" $(FAULT_DIR)/session-missing.log \
	  $(MAKE_SELF) $(FAULT_DIR)/missing/func_SS/summary.txt
	@rm -rf $(FAULT_DIR)/missing

$(FAULT_DIR)/missing/func_SS/summary.txt: $(PLACED_INPUTS)
	$(call flat_session,$(@D),func,SS,$(VIEWS_DIR)/ciu_top/netlist.v,$(VIEWS_DIR)/ciu_slice/netlist.v,$(FAULT_DIR)/missing.spef,$(VIEWS_DIR)/ciu_slice/estimate.spef,ideal,estimated from placement,)

check-faults-budgets: $(FAULT_DIR)/ideal/func_SS/summary.txt $(FAULT_DIR)/budget.sdc
	@CHECK_SESSIONS=func_SS $(EXPECT) "check-budgets, ring budget 100 ps" "func +SS +ring_in_data +input setup" \
	  $(FAULT_DIR)/check-budgets.log $(JUDGE) budgets $(FAULT_DIR)/ideal $(FAULT_DIR)/check-budgets.txt $(FAULT_DIR)/budget.sdc

check-faults-skew: $(FAULT_DIR)/skewed/func_SS/summary.txt $(FAULT_DIR)/ideal/func_SS/summary.txt
	@CHECK_SESSIONS=func_SS $(EXPECT) "check-skew, u_slice3 clocked 220 ps late" \
	  "core_clk: registers on paths across u_slice3 spread by 220.0 ps" \
	  $(FAULT_DIR)/check-skew.log $(JUDGE) skew $(FAULT_DIR)/skewed $(FAULT_DIR)/check-skew.txt
	@CHECK_SESSIONS=func_SS $(EXPECT) "check-skew, ideal clocks" "cannot run: .*clocks are ideal" \
	  $(FAULT_DIR)/check-skew-ideal.log $(JUDGE) skew $(FAULT_DIR)/ideal $(FAULT_DIR)/check-skew-ideal.txt

# Damaged copies of the floorplan databases
FAULT_DBS := $(addprefix $(FLOORPLAN_FAULTS)/,slice_slvt.odb slice_pins.odb top_channel.odb top_spine.odb \
               top_pins.odb)

$(FLOORPLAN_FAULTS)/slice_slvt.odb: checks-force
	@mkdir -p $(FLOORPLAN_FAULTS)/copies
	@cp $(CHECK_SLICE_DB) $(FLOORPLAN_FAULTS)/copies/slice.odb || { echo "FAIL fault databases: no slice database"; exit 1; }
	@cp $(CHECK_TOP_DB) $(FLOORPLAN_FAULTS)/copies/top.odb || { echo "FAIL fault databases: no top database"; exit 1; }
	@cd $(ROOT) && env SLICE_DB=$(FLOORPLAN_FAULTS)/copies/slice.odb TOP_DB=$(FLOORPLAN_FAULTS)/copies/top.odb FAULT_DIR=$(FLOORPLAN_FAULTS) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(CHECKS_DIR)/physical/make_faults.tcl \
	  > $(FLOORPLAN_FAULTS)/make_faults.log 2>&1 \
	  || { tail -n 5 $(FLOORPLAN_FAULTS)/make_faults.log; echo "FAIL fault databases: cannot make them"; exit 1; }
	@rm -rf $(FLOORPLAN_FAULTS)/copies

$(filter-out %/slice_slvt.odb,$(FAULT_DBS)): $(FLOORPLAN_FAULTS)/slice_slvt.odb
	@test -f $@

check-faults-slvt: $(FLOORPLAN_FAULTS)/slice_slvt.odb
	@$(EXPECT) "check-slvt, two cells in five on SLVT" "fault: ciu_slice: SLVT on" $(FLOORPLAN_FAULTS)/check-slvt.log \
	  $(MAKE_SELF) check-slvt FLOORPLAN_BUILD=$(FLOORPLAN_FAULTS) CHECK_SLICE_DB=$(FLOORPLAN_FAULTS)/slice_slvt.odb
	@$(EXPECT) "check-slvt, no database" "cannot run: cannot read" $(FLOORPLAN_FAULTS)/check-slvt-missing.log \
	  $(MAKE_SELF) check-slvt FLOORPLAN_BUILD=$(FLOORPLAN_FAULTS) CHECK_SLICE_DB=$(FLOORPLAN_FAULTS)/missing.odb

check-faults-utilization: $(FLOORPLAN_FAULTS)/top_channel.odb $(FLOORPLAN_FAULTS)/top_spine.odb
	@$(EXPECT) "check-utilization, channel of 14 um" "fault: top: channel u_slice0-u_slice1 is 13" \
	  $(FLOORPLAN_FAULTS)/check-utilization.log \
	  $(MAKE_SELF) check-utilization FLOORPLAN_BUILD=$(FLOORPLAN_FAULTS) CHECK_TOP_DB=$(FLOORPLAN_FAULTS)/top_channel.odb
	@$(EXPECT) "check-utilization, spine of 30.24 um" "fault: top: spine u_slice0-u_slice4 is 30.240 um wide, not 28.080" \
	  $(FLOORPLAN_FAULTS)/check-utilization-spine.log \
	  $(MAKE_SELF) check-utilization FLOORPLAN_BUILD=$(FLOORPLAN_FAULTS) CHECK_TOP_DB=$(FLOORPLAN_FAULTS)/top_spine.odb

check-faults-pins: $(FLOORPLAN_FAULTS)/slice_pins.odb $(FLOORPLAN_FAULTS)/top_pins.odb
	@$(EXPECT) "check-pins, egress pins moved" "fault: slice: egr_valid .* not on the south edge" \
	  $(FLOORPLAN_FAULTS)/check-pins.log \
	  $(MAKE_SELF) check-pins FLOORPLAN_BUILD=$(FLOORPLAN_FAULTS) \
	  CHECK_SLICE_DB=$(FLOORPLAN_FAULTS)/slice_pins.odb CHECK_TOP_DB=$(FLOORPLAN_FAULTS)/top_pins.odb
	@grep -q 'egr_valid\[5\] .* not where its group belongs' $(FLOORPLAN_FAULTS)/check-pins.log \
	  || { echo "FAIL fault test check-pins: the top's egr_valid[5] was not reported"; exit 1; }
