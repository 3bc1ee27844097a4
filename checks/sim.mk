# ============================================================================
# sim.mk: scan shift and four-state reset simulations
# ============================================================================

CHECKS_BUILD := $(BUILD_ROOT)/checks
CHECKS_MODELS := $(sort $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/models/*.sv)))

.PHONY: check-scan-slice check-scan-top check-scan-slice-fault check-scan-top-fault \
        check-xprop check-xprop-fault check-invariants check-invariants-fault

# ----------------------------------------------------------------------------
# Register invariants
# ----------------------------------------------------------------------------
# The slice's duplicated registers (u_dwrr's release_nonzero, u_cbuf's
# per-bank buffer_valid copies) carry assertions that they equal what they
# stand for; tests/invariants drives both modules with random inputs, and
# its fault test breaks each copy once and must see its assertion fail.
check-invariants:
	cd $(ROOT) && tests/invariants/run.sh $(CHECKS_BUILD)/invariants

check-invariants-fault:
	cd $(ROOT) && tests/invariants/fault.sh $(CHECKS_BUILD)/invariants_fault

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Each level is read from its latest database: the final one once it exists,
# else the placed one, where the chains are stitched.
scan_db = $(firstword $(wildcard $(BUILD_ROOT)/$(1)/6_final.odb) $(BUILD_ROOT)/$(1)/5_place.odb)

SCAN_SLICE_DB ?= $(call scan_db,ciu_slice)
SCAN_TOP_DB   ?= $(call scan_db,ciu_top)
SCAN_SLICE_CHAINS ?= $(BUILD_ROOT)/ciu_slice/scan_chains.tsv
SCAN_TOP_CHAINS   ?= $(BUILD_ROOT)/ciu_top/scan_chains.tsv
# model: each slice is a shift register per chain, of the length in its
# chain table; netlist: the slice's own netlist in all eight places (flat)
SCAN_TOP_SLICE ?= model

SCAN_TOP_ARGS = --level ciu_top --db $(SCAN_TOP_DB) --chains $(SCAN_TOP_CHAINS) \
  --slice-db $(SCAN_SLICE_DB) --slice-chains $(SCAN_SLICE_CHAINS) --models $(CHECKS_MODELS)

check-scan-slice:
	cd $(ROOT) && $(PYTHON_EXE) checks/scan/scan_shift.py --level ciu_slice --db $(SCAN_SLICE_DB) \
	  --chains $(SCAN_SLICE_CHAINS) --models $(CHECKS_MODELS) --out $(CHECKS_BUILD)/scan/ciu_slice

check-scan-top:
	cd $(ROOT) && $(PYTHON_EXE) checks/scan/scan_shift.py $(SCAN_TOP_ARGS) \
	  --slice-view $(SCAN_TOP_SLICE) --out $(CHECKS_BUILD)/scan/ciu_top

check-scan-slice-fault:
	cd $(ROOT) && $(PYTHON_EXE) checks/scan/scan_faults.py --level ciu_slice --db $(SCAN_SLICE_DB) \
	  --chains $(SCAN_SLICE_CHAINS) --models $(CHECKS_MODELS) --out $(CHECKS_BUILD)/scan/faults/ciu_slice

check-scan-top-fault:
	cd $(ROOT) && $(PYTHON_EXE) checks/scan/scan_faults.py $(SCAN_TOP_ARGS) \
	  --out $(CHECKS_BUILD)/scan/faults/ciu_top

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The whole RTL of each level, the slice's included at the top
XPROP_SLICE_RTL := rtl/lib/ciu_pkg.sv \
  $(filter-out rtl/lib/ciu_pkg.sv,$(sort $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/lib/*.sv)))) \
  $(sort $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/slice/*.sv)))
XPROP_TOP_RTL := $(XPROP_SLICE_RTL) $(sort $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/rtl/top/*.sv)))

xprop = cd $(ROOT) && $(PYTHON_EXE) checks/xprop/xprop.py --level $(1) --rtl $(2) \
  --models $(CHECKS_MODELS) --out $(CHECKS_BUILD)/xprop/$(3)

# Both levels run, and the target fails if either does
check-xprop:
	@status=0; \
	$(call xprop,ciu_slice,$(XPROP_SLICE_RTL),ciu_slice) || status=1; \
	$(call xprop,ciu_top,$(XPROP_TOP_RTL),ciu_top) || status=1; \
	exit $$status

check-xprop-fault:
	@status=0; \
	$(call xprop,ciu_slice,$(XPROP_SLICE_RTL),faults/egress_valid) --fault egress_valid || status=1; \
	$(call xprop,ciu_top,$(XPROP_TOP_RTL),faults/issue_credits) --fault issue_credits || status=1; \
	exit $$status
