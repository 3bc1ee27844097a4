# ============================================================================
# model.mk: Murphi models of the slice protocol
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_RUNS    := messages pipeline pipeline_4slot

.PHONY: model model-faults

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Model sources
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/messages.m: formal/messages.m formal/model.mk | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: formal/pipeline.m formal/model.mk | $(MODEL_BUILD)
	cp $< $@

# One tenant with four slots, the smallest size with a refill stall
$(MODEL_BUILD)/pipeline_4slot.m: formal/pipeline.m formal/model.mk | $(MODEL_BUILD)
	sed -e 's/^  SLOTS           : 3;/  SLOTS           : 4;/' \
	    -e 's/^  TENANTS         : 2;/  TENANTS         : 1;/' $< > $@
	grep -q '^  SLOTS           : 4;' $@
	grep -q '^  TENANTS         : 1;' $@

# ----------------------------------------------------------------------------
# Verifier build and run
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --colour off $(MODEL_RUMUR_EXTRA) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier ends by itself within the time limit
# and reports no error. Unreached cover properties count as errors.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E -o '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log > $@
	echo "$*: `cat $@`"

.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).c $(MODEL_BUILD)/$(run).verifier)

# ----------------------------------------------------------------------------
# Seeded faults
# ----------------------------------------------------------------------------

# Each fault edits one model with sed and must make its verifier stop with
# the error given. The edit must change the source, and a run that ends
# for another reason, or times out, fails the target.
MODEL_FAULTS := stale_link release_link new_head_link ready_same_cycle \
                ready_same_cycle_progress refill_arrival refill_without_link no_refill_stall \
                link_during_refill no_forwarding bypass_kept grant_when_full late_beat \
                bank_read_at_grant bypass_replaced bypass_capture_during_read \
                duplicate_accepted \
                no_release_credit advance_unknown release_credit_short \
                reuse_while_beat_in_flight \
                reuse_before_return reset_keeps_releases \
                early_completion late_completion

fault_stale_link_model          := pipeline
fault_stale_link_edit           := /^      link_valid\[slot\] := false;/d
fault_stale_link_error          := read of undefined value in link_valid

fault_release_link_model        := pipeline
fault_release_link_edit         := s/& link_tail = old_head then/\& false then/
fault_release_link_error        := each stream holds exactly its issued reads

fault_new_head_link_model       := pipeline
fault_new_head_link_edit        := s/& link_tail = state.head then/\& false then/
fault_new_head_link_error       := each stream holds exactly its issued reads

fault_ready_same_cycle_model    := pipeline
fault_ready_same_cycle_edit     := s/^          if state.head_valid then/          if state.head_valid \& !(link_active \& link_empty \& item.tenant = tenant \& item.bit = bit) then/
fault_ready_same_cycle_error    := ready flag follows the head arrival

# Same fault with its flag check removed and deadlock detection off, so
# that only the progress property can report it
fault_ready_same_cycle_progress_model := pipeline
fault_ready_same_cycle_progress_edit  := $(fault_ready_same_cycle_edit);/^invariant "ready flag follows the head arrival"/,/end end;/d
fault_ready_same_cycle_progress_error := liveness property
fault_ready_same_cycle_progress_rumur := --deadlock-detection off

fault_refill_arrival_model      := pipeline
fault_refill_arrival_edit       := s/^      state.next_arrived := arrived\[refill_data.next\];/      state.next_arrived := false;/
fault_refill_arrival_error      := next-arrived flag follows the next slot arrival

fault_refill_without_link_model := pipeline
fault_refill_without_link_edit  := s/^        elsif next_linked then/        elsif true then/
fault_refill_without_link_error := each stream holds exactly its issued reads

fault_no_refill_stall_model     := pipeline_4slot
fault_no_refill_stall_edit      := s/link_stall := refill_read.valid;/link_stall := false;/
fault_no_refill_stall_error     := link table read and written in one cycle

# The same stall removed with its own check, so that the link lands while
# its stream's next slot is unknown
fault_link_during_refill_model  := pipeline_4slot
fault_link_during_refill_edit   := s/link_stall := refill_read.valid;/link_stall := false;/;/assert !refill_read.valid "link table read and written in one cycle";/d
fault_link_during_refill_error  := link on an unknown next slot without its refill data

fault_no_forwarding_model       := pipeline
fault_no_forwarding_edit        := s/^      forward := true;/      table_read := true;/
fault_no_forwarding_error       := stream table read and written in one cycle

fault_bypass_kept_model         := pipeline
fault_bypass_kept_edit          := /elsif granted.valid & granted.bypass then/{n;d}
fault_bypass_kept_error         := bypass holds the data of a waiting head

fault_grant_when_full_model     := pipeline
fault_grant_when_full_edit      := s/& (!ReadBlocked() | FromBypass(tenant, bit))//
fault_grant_when_full_error     := bank read granted while the write buffer is full

# The bank is addressed from the grant loop, one cycle early, so a grant in
# the cycle after its beat went into the write buffer reads the bank first
fault_bank_read_at_grant_model  := pipeline
fault_bank_read_at_grant_edit   := s/^      granted.bypass := FromBypass(choice.tenant, choice.bit);/&\n      if !granted.bypass then fill.generation := bank_data[state.head]; endif;/
fault_bank_read_at_grant_error  := read of undefined value in bank_data

fault_bypass_replaced_model     := pipeline
fault_bypass_replaced_edit      := s/^  if accepted & !bypass.valid & /  if accepted \& /
fault_bypass_replaced_error     := chunk data from another fill

fault_bypass_capture_during_read_model := pipeline
fault_bypass_capture_during_read_edit  := s/^  if accepted & !bypass.valid & !(grant_stage.valid & grant_stage.bypass) then/  if accepted \& !bypass.valid then/
fault_bypass_capture_during_read_error := chunk data from another fill

fault_duplicate_accepted_model  := pipeline
fault_duplicate_accepted_edit   := /^         & !arrived\[input_beat.slot\]/d
fault_duplicate_accepted_error  := arrived slots hold their own data

fault_late_beat_model           := pipeline
fault_late_beat_edit            := /^         & issued\[input_beat.slot\]/d
fault_late_beat_error           := arrived slots hold their own data

fault_no_release_credit_model   := pipeline
fault_no_release_credit_edit    := s/ & release_credits > 0))/))/
fault_no_release_credit_error   := release without a credit

fault_advance_unknown_model     := pipeline
fault_advance_unknown_edit      := s/stream\[tenant\]\[bit\].next_state != NEXT_UNKNOWN & //
fault_advance_unknown_error     := advance with the next slot unknown

fault_release_credit_short_model := pipeline
fault_release_credit_short_edit  := s/release_credits > 0))/release_credits > 1))/
fault_release_credit_short_error := deadlock

fault_reuse_while_beat_in_flight_model := pipeline
fault_reuse_while_beat_in_flight_edit  := /^    & !(input_beat.valid & input_beat.slot = slot)/d
fault_reuse_while_beat_in_flight_error := arrived slots hold their own data

fault_reuse_before_return_model := messages
fault_reuse_before_return_edit  := /^  rule "requester issues"/,/==>/{/completion_flying/d}
fault_reuse_before_return_error := one completion per tag

fault_reset_keeps_releases_model := messages
fault_reset_keeps_releases_edit  := /^rule "core reset"/,/^end;/{/ClearRelease/d}
fault_reset_keeps_releases_error := release of a free tag

fault_early_completion_model    := messages
fault_early_completion_edit     := s/^    completion_held\[slot\] := true;/    completion_flying[slot][tag_generation[slot]] := true;/
fault_early_completion_error    := deadlock

fault_late_completion_model     := messages
fault_late_completion_edit      := s/if slot_issued\[slot\] & !slot_arrived\[slot\] then/if !slot_arrived[slot] then/
fault_late_completion_error     := arrived data is current

define model_fault
$(MODEL_BUILD)/fault_$(1).m: $(MODEL_BUILD)/$(fault_$(1)_model).m
	sed -e '$(fault_$(1)_edit)' $$< > $$@
	! cmp -s $$< $$@

$(MODEL_BUILD)/fault_$(1).c: MODEL_RUMUR_EXTRA := $(fault_$(1)_rumur)

$(MODEL_BUILD)/fault_$(1).caught: $(MODEL_BUILD)/fault_$(1).verifier
	rm -f $$@
	status=0; timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/fault_$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ]; then echo "fault $(1): not caught"; exit 1; fi
	grep -q '$(fault_$(1)_error)' $(MODEL_BUILD)/fault_$(1).log
	echo "fault $(1): $(fault_$(1)_error)" > $$@
	cat $$@
endef

$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_fault,$(fault))))

.SECONDARY: $(foreach fault,$(MODEL_FAULTS),$(MODEL_BUILD)/fault_$(fault).c $(MODEL_BUILD)/fault_$(fault).verifier)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/fault_%.caught)
