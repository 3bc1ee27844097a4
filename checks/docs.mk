# ============================================================================
# docs.mk: floorplan and pin tables for the specification
# ============================================================================

PLAN_TOP_DB    ?= $(BUILD_ROOT)/ciu_top/6_final.odb
PLAN_SLICE_DB  ?= $(BUILD_ROOT)/ciu_slice/6_final.odb
PLAN_TABLES    ?= $(ROOT)/doc/floorplan_tables.rst

# The tables name the runs that made the databases, which no database
# records, so these are set again whenever a database is replaced.
PLAN_TOP_RUN   ?= T24g
PLAN_SLICE_RUN ?= S31

.PHONY: plan-tables

# The databases are not prerequisites, so that make never rebuilds a level
# from here; the script fails on a missing one.
plan-tables:
	@cd $(ROOT) && env ROOT=$(ROOT) TOP_DB=$(PLAN_TOP_DB) SLICE_DB=$(PLAN_SLICE_DB) \
	  TOP_RUN=$(PLAN_TOP_RUN) SLICE_RUN=$(PLAN_SLICE_RUN) TABLES_FILE=$(PLAN_TABLES) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(SCRIPTS_DIR)/plan_tables.tcl \
	  || { echo "FAIL plan-tables: no tables written"; exit 1; }
