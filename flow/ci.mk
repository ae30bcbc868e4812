# ===========================================================================
# ci.mk : continuous integration and sign-off entry points
# ===========================================================================

GUARD_DIR := $(BLOCK_BUILD)/guards

# A name lookup that misses, in any mode's SDC, is a fault of the flow
SDC_MISS_PATTERN = \[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)

# ---------------------------------------------------------------------------
# Placed-design guards
# ---------------------------------------------------------------------------

.PHONY: place-guards
place-guards: $(PLACE_DB)
	@mkdir -p $(GUARD_DIR)
	env GUARD_DB=$(PLACE_DB) GUARD_SDC="$(SDC_FUNC) $(SDC_SHIFT)" \
	    $(OPENROAD_EXE) -exit scripts/check_place_guards.tcl > $(GUARD_DIR)/guards.log 2>&1 \
	    || { grep -E "^(PASS|FAIL)|ERROR|Error" $(GUARD_DIR)/guards.log >&2; exit 1; }
	@grep -E "^(PASS|FAIL)" $(GUARD_DIR)/guards.log
	@if grep -E "$(SDC_MISS_PATTERN)" $(GUARD_DIR)/guards.log $(PLACE_DIR)/stage.log; then \
	    echo "FAIL sdc_names            a constraint matches nothing"; exit 1; \
	 else echo "PASS sdc_names            every constraint matches"; fi
	@grep -q "^place_guards: PASS" $(GUARD_DIR)/guards.log

# ---------------------------------------------------------------------------
# Checks of every landing
# ---------------------------------------------------------------------------

.PHONY: check
check:
	scripts/ci_check.sh

# The placement stage writes its netlist beside its database
$(PLACED_NETLIST): $(PLACE_DB)
	@test -s $@

# ---------------------------------------------------------------------------
# Released results
# ---------------------------------------------------------------------------

# A block with released layouts records digests of their final DEF, GDS
# and abstract (scripts/release_digest.py; paths count from the build
# folder). A rebuild that differs from the record fails, so a change made
# for another level is seen to leave the released layouts as they were.
RELEASED_DIGESTS ?= $(wildcard $(BLOCK_DIR)/released.sha256)

.PHONY: released-digests
released-digests:
	@test -n "$(RELEASED_DIGESTS)" || { echo "released_digests: FAIL $(BLOCK_DIR) records no released digest" >&2; exit 1; }
	$(PYTHON) scripts/release_digest.py check --record $(RELEASED_DIGESTS) --root $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------

# The last layout stage, whose database and GDS signoff/$(BLOCK).toml names
SIGNOFF_LAYOUT ?= finish

# The base first, then each metal revision made on it. A revision is
# built only on the base whose digest is recorded. Then each further level
# named in SIGNOFF_LEVELS, each in its own build folder and set-up, and last
# the released digests, which name results of those levels too.
SIGNOFF_REVISIONS ?= $(if $(wildcard eco/$(REVISION)/*.patch),$(REVISION))
SIGNOFF_LEVELS    ?=

.PHONY: print-signoff-levels
print-signoff-levels:
	@echo $(filter-out $(BLOCK),$(SIGNOFF_LEVELS))

.PHONY: signoff signoff-level
signoff-level:
	$(MAKE) $(SIGNOFF_LAYOUT) views
	scripts/signoff_all.sh $(BLOCK)

signoff:
	$(MAKE) $(SIGNOFF_LAYOUT) views
	status=0; scripts/signoff_all.sh $(BLOCK) || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    $(MAKE) revision revision-views REVISION=$$revision && \
	    CHECK_PREFIX=revision-check- scripts/signoff_all.sh $(DESIGN_NAME)_$$revision || status=1; \
	done; \
	for level in $(filter-out $(BLOCK),$(SIGNOFF_LEVELS)); do \
	    BLOCK=$$level $(MAKE) --no-print-directory BLOCK=$$level signoff-level || status=1; \
	done; \
	if [ -n "$(RELEASED_DIGESTS)" ]; then $(MAKE) --no-print-directory released-digests || status=1; fi; \
	exit $$status
