# ===========================================================================
# Makefile : block build entry points
# ===========================================================================

BLOCK ?= bft

.DEFAULT_GOAL := synth

include flow/flow.mk
