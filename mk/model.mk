MODEL_BUILD   := build/model
MODEL_RUMUR   := rumur --threads 8 --deadlock-detection stuck
MODEL_CC      := cc -O2 -mcx16 -pthread
MODEL_SECONDS := 300

# Generate, compile and run one verifier (name, source). A time-out fails.
define model_check
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$(1).log; echo "MODEL FAIL $(1)"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	@echo "MODEL PASS $(1): $$(grep -E '[0-9]+ states,' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# Inject one fault with sed (name, source, sed script) and expect an error report.
define model_fault
	sed $(3) $(2) > $(MODEL_BUILD)/faults/$(1).m
	! cmp -s $(2) $(MODEL_BUILD)/faults/$(1).m
	rumur --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/faults/$(1).c $(MODEL_BUILD)/faults/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/faults/$(1) $(MODEL_BUILD)/faults/$(1).c
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/faults/$(1) > $(MODEL_BUILD)/faults/$(1).log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(MODEL_BUILD)/faults/$(1).log
	@echo "FAULT CAUGHT $(1): $$(grep -m 1 -E 'failed|Assertion|deadlock' $(MODEL_BUILD)/faults/$(1).log | sed 's/^[[:space:]]*//')"
endef

.PHONY: model model-faults

model:
	command -v rumur > /dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_BUILD)

	$(call model_check,link,models/link.m)

# Three handles reach the reuse of a source slot by the next job. Reset and the
# liveness property are left out, and the link depth and drain count are 1, to
# keep this run within the time limit.
	sed -e 's/HANDLE_COUNT : 2;/HANDLE_COUNT : 3;/' \
	    -e 's/LINK_DEPTH   : 2;/LINK_DEPTH   : 1;/' \
	    -e 's/DRAIN_CYCLES : 2;/DRAIN_CYCLES : 1;/' \
	    -e 's/resets_open := true;/resets_open := false;/' \
	    -e '/^liveness/,/;$$/d' models/link.m > $(MODEL_BUILD)/link_three_handles.m
	grep -q 'HANDLE_COUNT : 3;' $(MODEL_BUILD)/link_three_handles.m
	grep -q 'LINK_DEPTH   : 1;' $(MODEL_BUILD)/link_three_handles.m
	grep -q 'DRAIN_CYCLES : 1;' $(MODEL_BUILD)/link_three_handles.m
	! grep -q -E '^liveness|resets_open := true;' $(MODEL_BUILD)/link_three_handles.m
	$(call model_check,link_three_handles,$(MODEL_BUILD)/link_three_handles.m)

	$(call model_check,pipeline,models/pipeline.m)

model-faults:
	command -v rumur > /dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_BUILD)/faults

# insert without the compare against every entry
	$(call model_fault,link_duplicate_handle,models/link.m,-e 's/& !in_table(backpointers\[job_source\]\[k\])/\& true/')

# release with a map byte write outstanding
	$(call model_fault,link_early_release,models/link.m,-e 's/!is_active(s) & !writes_pending(s) & !commit_valid/!is_active(s) \& !commit_valid/')

# frees not held during a map write-back
	$(call model_fault,link_free_in_writeback,models/link.m,-e 's/& slabs\[free_queue\[0\].place.slab\].home != WRITING_BACK/\& true/' -e 's/& slabs\[freed_slab(free_queue\[0\])\].home != WRITING_BACK/\& true/')

# insert of a slot freed since the scan read it
	$(call model_fault,pipeline_freed_since_scan,models/pipeline.m,-e 's/if scan_ready.freed then/if false then/')

# match vector not corrected for the changes of its own cycle
	$(call model_fault,pipeline_uncorrected_match,models/pipeline.m,-e 's/if changed\[e\] then/if false then/')
