# ===========================================================================
# Makefile : block build entry points
# ===========================================================================

BLOCK ?= bft

# Levels that make signoff signs off after the block and its revisions
SIGNOFF_LEVELS ?= bft_c bft_cw

.DEFAULT_GOAL := synth

include flow/flow.mk
