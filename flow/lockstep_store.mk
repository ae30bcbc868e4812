# ===========================================================================
# lockstep_store.mk : two-macro matrix store against the eight-bank one
# ===========================================================================

STORE_LOCKSTEP_DIR    ?= $(BUILD_DIR)/store_lockstep
STORE_LOCKSTEP_SEEDS  ?= 1 2 3
STORE_LOCKSTEP_FAULTS  = wrong_half wrong_enable free_clock

.PHONY: store-lockstep
store-lockstep:
	tests/store_lockstep/run.sh --build $(BUILD_DIR) --out $(STORE_LOCKSTEP_DIR)/none \
	    --seeds "$(STORE_LOCKSTEP_SEEDS)" --threads $(THREADS)

# Each faulty copy must fail on a mismatch. An exit for any other reason
# (a build error, a short run) does not count as caught.
.PHONY: store-lockstep-faults
store-lockstep-faults:
	@for fault in $(STORE_LOCKSTEP_FAULTS); do \
	    log=$(STORE_LOCKSTEP_DIR)/$$fault.log; mkdir -p $(STORE_LOCKSTEP_DIR); \
	    tests/store_lockstep/run.sh --build $(BUILD_DIR) --out $(STORE_LOCKSTEP_DIR)/$$fault \
	        --seeds "$(STORE_LOCKSTEP_SEEDS)" --threads $(THREADS) --fault $$fault > $$log 2>&1; \
	    status=$$?; \
	    caught=$$(grep -c "^store_lockstep: seed [0-9]* FAIL  LOCKSTEP MISMATCH" $$log); \
	    seeds=$$(echo $(STORE_LOCKSTEP_SEEDS) | wc -w); \
	    grep "LOCKSTEP MISMATCH" $$log | grep "^store_lockstep" | head -3; \
	    if [ $$status -ne 0 ] && [ $$caught -eq $$seeds ]; then \
	        echo "store_lockstep: fault $$fault caught by $$caught of $$seeds seeds"; \
	    else \
	        echo "store_lockstep: FAIL fault $$fault caught by $$caught of $$seeds seeds (exit $$status), log $$log"; \
	        exit 1; \
	    fi; \
	done
