# ===========================================================================
# dropin.mk : a level's abstract against the slot it takes
# ===========================================================================

# ---------------------------------------------------------------------------
# Own checks of a level
# ---------------------------------------------------------------------------

# The whole sign-off runs the common own checks of every level, then those
# that the level adds here (make print-level-own-checks). A level's
# checks.mk adds to the list with +=.
LEVEL_OWN_CHECKS += $(if $(strip $(DROP_IN_OF)),check-dropin)

.PHONY: print-level-own-checks
print-level-own-checks:
	@echo $(strip $(LEVEL_OWN_CHECKS))

# ---------------------------------------------------------------------------
# Drop-in abstract
# ---------------------------------------------------------------------------

# A level that takes another level's slot sets DROP_IN_OF to that level.
# Its abstract must then have the other's outline, obstructions and pins,
# shape for shape. The other level's views are read from the same build
# folder, under its own top cell (DROP_IN_CELL, the level's name unless
# given).
DROP_IN_OF   ?=
DROP_IN_CELL ?= $(DROP_IN_OF)
DROP_IN_LEF   = $(BUILD_DIR)/$(DROP_IN_OF)/views/$(DROP_IN_CELL).lef

.PHONY: check-dropin
check-dropin:
	@test -n "$(strip $(DROP_IN_OF))" || { echo "check-dropin: FAIL $(BLOCK) names no DROP_IN_OF"; exit 1; }
	$(call run_check,dropin,$(PYTHON) scripts/check_dropin.py \
	    --lef $(VIEW_LEF) --slot $(DROP_IN_LEF))
