# ===========================================================================
# revision.mk : metal revision of a frozen base
# ===========================================================================
#
# Make variables
#
#   REVISION            revision name (rev1); its patch series is in
#                       eco/$(REVISION)/, applied in name order with patch -p1
#   REVISION_BUILD      build/$(DESIGN_NAME)_$(REVISION)
#   REVISION_SRC        patched copy of rtl/, tb/ and model/, with its own
#                       design.json that reads the copy
#
# The base's sources are never patched in place: the copy is made anew
# whenever a patch or a copied file changes.
# ===========================================================================

REVISION        ?= rev1
REVISION_DIR    := eco/$(REVISION)
REVISION_BUILD  := $(BUILD_DIR)/$(DESIGN_NAME)_$(REVISION)
REVISION_SRC    := $(REVISION_BUILD)/src
REVISION_DESIGN := $(REVISION_SRC)/design.json
REVISION_PATCHES = $(sort $(wildcard $(REVISION_DIR)/*.patch))
REVISION_COPIED  = rtl tb model
REVISION_RUNS    = $(wildcard $(REVISION_DIR)/plusargs.txt)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

$(REVISION_SRC)/inputs.sha: FORCE
	$(call content_stamp,$(REVISION_PATCHES) $(REVISION_RUNS) $(DESIGN_JSON) scripts/revision_design.py \
	    $(shell find $(REVISION_COPIED) -type f | sort),$(REVISION_COPIED))

$(REVISION_DESIGN): $(REVISION_SRC)/inputs.sha
	@test -n "$(REVISION_PATCHES)" || { echo "revision: $(REVISION_DIR) holds no patch" >&2; exit 1; }
	rm -rf $(REVISION_SRC)/tree
	mkdir -p $(REVISION_SRC)/tree
	cp -r $(REVISION_COPIED) $(REVISION_SRC)/tree/
	for patch in $(REVISION_PATCHES); do \
	    echo "revision: applying $$patch"; \
	    patch -p1 -s -F0 --no-backup-if-mismatch -d $(REVISION_SRC)/tree < $$patch || exit 1; \
	done
	$(PYTHON) scripts/revision_design.py --design $(DESIGN_JSON) --src $(REVISION_SRC)/tree \
	    $(if $(REVISION_RUNS),--plusargs $(REVISION_RUNS)) --out $@

.PHONY: revision-src
revision-src: $(REVISION_DESIGN)
	@echo "revision: patched sources in $(REVISION_SRC)/tree, design $(REVISION_DESIGN)"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The revision is made on the base that make has just built, so that base
# must be the signed-off one. Its final DEF, comment lines left out, is
# compared with the recorded digest.
BASE_DIGEST_RECORD ?= $(BLOCK_DIR)/base_def.sha256
BASE_DIGEST        := $(REVISION_BUILD)/base_def.sha256

define def_digest
	grep -v '^#' $(FINAL_DIR)/$(DESIGN_NAME).def | sha256sum | cut -d ' ' -f 1
endef

$(BASE_DIGEST): $(FINAL_DB) $(BASE_DIGEST_RECORD)
	@mkdir -p $(dir $@)
	@rm -f $@
	@digest=$$($(def_digest)); recorded=$$(grep -v '^#' $(BASE_DIGEST_RECORD) | head -1); \
	if [ "$$digest" != "$$recorded" ]; then \
	    echo "revision: the base's final DEF ($$digest) is not the recorded base ($$recorded)" >&2; exit 1; \
	fi; echo "$$digest" > $@; echo "revision: base DEF digest $$digest equals the record"

.PHONY: base-digest base-digest-record
base-digest: $(BASE_DIGEST)

# Written once, when the base is signed off
base-digest-record: $(FINAL_DB)
	{ echo "# Digest of the signed-off base's final DEF, comment lines left out;"; \
	  echo "# written by make base-digest-record from $$(git describe --always --dirty)"; \
	  $(def_digest); } > $(BASE_DIGEST_RECORD)
	cat $(BASE_DIGEST_RECORD)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The whole patched design, as the base was synthesized: the netlist that
# the revision's equivalence check compares with.
REVISION_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
                   PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_JSON=$(REVISION_DESIGN)
REVISION_SYNTH  := $(REVISION_BUILD)/$(BLOCK)/synth/$(DESIGN_NAME).v

$(REVISION_SYNTH): $(REVISION_DESIGN) FORCE | $(PLATFORM_DONE)
	$(REVISION_SUBMAKE) BUILD_DIR=$(REVISION_BUILD) synth

# The patch synthesis may use only the masters of the base's spares, with a
# plain flop for the spare scan flop, so that every gate of a patch cone has
# a spare of its own kind.
SPARE_PREFIX          ?= spare_
export SPARE_PREFIX
REVISION_PATCH_BUILD  := $(REVISION_BUILD)/patch
REVISION_PATCH_SYNTH  := $(REVISION_PATCH_BUILD)/$(BLOCK)/synth/$(DESIGN_NAME).v
REVISION_DONT_USE     := $(REVISION_PATCH_BUILD)/dont_use.txt
REVISION_FLOP         ?= DFFHQNx1_ASAP7_75t_L

$(REVISION_DONT_USE): $(BASE_DIGEST) scripts/revision_dont_use.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/revision_dont_use.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --prefix $(SPARE_PREFIX) \
	    --liberty $(PLATFORM_DIR)/lib/cells_SS.lib --flop $(REVISION_FLOP) \
	    --keep $(CLOCK_GATE_CELLS) $(REGISTER_CLOCK_GATE) $(TIE_CELLS) --out $@

$(REVISION_PATCH_SYNTH): $(REVISION_DESIGN) $(REVISION_DONT_USE) FORCE | $(PLATFORM_DONE)
	$(REVISION_SUBMAKE) BUILD_DIR=$(REVISION_PATCH_BUILD) SYNTH_DONT_USE_FILE=$(REVISION_DONT_USE) \
	    SYNTH_EXTRA_INPUTS=$(REVISION_DONT_USE) synth

.PHONY: revision-synth
revision-synth: $(REVISION_SYNTH) $(REVISION_PATCH_SYNTH)

# ---------------------------------------------------------------------------
# Patch cones
# ---------------------------------------------------------------------------

export REVISION
export REVISION_PATCH_TCL := $(REVISION_BUILD)/patch.tcl

$(REVISION_PATCH_TCL): $(REVISION_PATCH_SYNTH) $(BASE_DIGEST) scripts/revision_patch.py scripts/netlist_trace.py
	@rm -f $@
	$(PYTHON) scripts/revision_patch.py --base $(FINAL_DIR)/$(DESIGN_NAME).v --patched $(REVISION_PATCH_SYNTH) \
	    --liberty $(filter-out $(MACRO_LIB_FILES),$(SS_LIB_FILES)) --macro-liberty $(MACRO_LIB_FILES) \
	    --spare-prefix $(SPARE_PREFIX) --clock-ports $(CLOCKS) --scan-outputs $(SCAN_OUT_PORTS) \
	    --out $@ --report $(REVISION_BUILD)/patch.rpt

.PHONY: revision-patch
revision-patch: $(REVISION_PATCH_TCL)

# ---------------------------------------------------------------------------
# Revision stage and its finish
# ---------------------------------------------------------------------------

# Hold of the patch's data pins is repaired, from spare delay cells alone,
# to the ECO stage's margin.
export REVISION_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)

REVISION_STAGE_DIR := $(REVISION_BUILD)/$(BLOCK)/revision
REVISION_DB        := $(REVISION_STAGE_DIR)/$(DESIGN_NAME).odb
REVISION_FINAL_DIR := $(REVISION_BUILD)/$(BLOCK)/final
REVISION_FINAL_DB  := $(REVISION_FINAL_DIR)/$(DESIGN_NAME).odb
REVISION_FINAL_GDS := $(REVISION_FINAL_DIR)/$(DESIGN_NAME).gds
REVISION_INPUTS     = $(FINAL_DB) $(REVISION_PATCH_TCL) $(PLATFORM_STAMP) flow/stages/revision.tcl \
                      flow/stages/load.tcl $(BLOCK_DIR)/margins_backend.tcl scripts/revision_nets.py

$(REVISION_STAGE_DIR)/inputs.sha: FORCE | $(REVISION_PATCH_TCL)
	$(call content_stamp,$(REVISION_INPUTS),$(BACKEND_SETTINGS) DROUTE_THREADS=$(DROUTE_THREADS) $(SPARE_PREFIX) \
	    REVISION_HOLD_MARGIN=$(REVISION_HOLD_MARGIN) $(VIEW_CORNERS))

$(REVISION_DB): $(REVISION_STAGE_DIR)/inputs.sha
	$(call backend_stage,flow/stages/revision.tcl,$(FINAL_DB),$(REVISION_STAGE_DIR))
	@grep -E "^(revision|timing|hold)" $(REVISION_STAGE_DIR)/revision.rpt
	$(PYTHON) scripts/revision_nets.py --base $(FINAL_DIR)/$(DESIGN_NAME).def --revision $(REVISION_STAGE_DIR)/$(DESIGN_NAME).def \
	    --report $(REVISION_STAGE_DIR)/revision.rpt --out $(REVISION_STAGE_DIR)/nets.rpt || { rm -f $@; exit 1; }

REVISION_FINAL_INPUTS = $(REVISION_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/finish.tcl flow/stages/load.tcl

$(REVISION_FINAL_DIR)/inputs.sha: FORCE | $(REVISION_DB)
	$(call content_stamp,$(REVISION_FINAL_INPUTS),$(BACKEND_SETTINGS) $(VIEW_CORNERS))

$(REVISION_FINAL_DB): $(REVISION_FINAL_DIR)/inputs.sha
	$(call backend_stage,flow/stages/finish.tcl,$(REVISION_DB),$(REVISION_FINAL_DIR))

$(REVISION_FINAL_GDS): $(REVISION_FINAL_DB)
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/stages/gds.py --def $(REVISION_FINAL_DIR)/$(DESIGN_NAME).def --lyt $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --abstract '$(shell echo $(MACROS) | tr " " "|")' --out $@ > $(REVISION_FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(REVISION_FINAL_DIR)/gds.log >&2; exit 1; }
	@tail -1 $(REVISION_FINAL_DIR)/gds.log

.PHONY: revision
revision: $(REVISION_SYNTH) $(REVISION_FINAL_DB) $(REVISION_FINAL_GDS)

# ---------------------------------------------------------------------------
# Views and own checks of the revision
# ---------------------------------------------------------------------------

# The revision keeps the base's placement, tree and global route, so its
# build folder links to the base's stages, and the checks that compare
# routed timing with the stages' estimates read those.
REVISION_VARS = BUILD_DIR=$(REVISION_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_JSON=$(REVISION_DESIGN) \
                SLACK_PATCH_REPORT=$(REVISION_STAGE_DIR)/revision.rpt \
                SCAN_ENABLE_SPEF_PATTERNS="$(BUILD_DIR)/signoff/$(DESIGN_NAME)_$(REVISION)/parasitics/CORNER.spef \
                $(REVISION_FINAL_DIR)/$(DESIGN_NAME)_CORNER.spef"

.PHONY: revision-stage-links
revision-stage-links: $(REVISION_FINAL_DB)
	for stage in place cts groute; do \
	    ln -sfn ../../$(BLOCK)/$$stage $(REVISION_BUILD)/$(BLOCK)/$$stage; done

# A check of the revision, by its key: make revision-check-scan_shift
revision-check-%: revision-stage-links
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REVISION_VARS) $*

# Views from the revision's final database. The abstract must equal the
# base's, since only wires inside the block changed.
REVISION_VIEWS_DIR := $(REVISION_BUILD)/$(BLOCK)/views

.PHONY: revision-views
revision-views: $(REVISION_FINAL_DB) $(REVISION_FINAL_GDS) views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REVISION_VARS) \
	    -o $(REVISION_FINAL_DB) -o $(REVISION_FINAL_GDS) views
	@grep -v '^#' $(VIEWS_DIR)/$(VIEW_CELL).lef > $(REVISION_VIEWS_DIR)/base_abstract.lef
	@grep -v '^#' $(REVISION_VIEWS_DIR)/$(VIEW_CELL).lef > $(REVISION_VIEWS_DIR)/revision_abstract.lef
	@if cmp -s $(REVISION_VIEWS_DIR)/base_abstract.lef $(REVISION_VIEWS_DIR)/revision_abstract.lef; \
	then echo "revision: the abstract equals the base's"; \
	else echo "revision: the abstract differs from the base's" >&2; exit 1; fi

# Port timing of the revision's views against its own final layout. The
# revision's folder has no detailed route or ECO stage, so a sub-make that
# may remake the final database would route the base's global route again.
# The final database and the views are therefore marked old, and only the
# comparison sessions run. They must exist: make revision-views first.
REVISION_COMPARED = $(REVISION_FINAL_DB) $(REVISION_VIEWS_DIR)/$(VIEW_CELL).lef \
                    $(foreach corner,$(VIEW_CORNERS),$(REVISION_VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib)

.PHONY: revision-check-compare-views
revision-check-compare-views:
	@for file in $(REVISION_COMPARED); do \
	    test -s $$file || { echo "revision: no $$file, make revision-views first" >&2; exit 1; }; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REVISION_VARS) \
	    $(foreach file,$(REVISION_COMPARED),-o $(file)) compare-views

# ---------------------------------------------------------------------------
# Floorplan picture of the revision
# ---------------------------------------------------------------------------

# Drawn from the revision's final DEF as floorplan-picture draws the base.
# The target reads an existing final layout and never remakes it, because
# a remade revision would first remake the base (make revision first).
# Below 1000 px the picture script can find no room for every pin label, so
# the picture is drawn at 1000 px and scaled down for a page.
REVISION_PICTURE       ?= $(REVISION_FINAL_DIR)/floorplan.png
REVISION_PICTURE_WIDTH ?= 800
MAGICK_EXE             ?= magick

.PHONY: revision-floorplan-picture
revision-floorplan-picture:
	@test -s $(REVISION_FINAL_DIR)/$(DESIGN_NAME).def || \
	    { echo "revision: no $(REVISION_FINAL_DIR)/$(DESIGN_NAME).def, make revision first" >&2; exit 1; }
	env QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/floorplan_picture.py \
	    --def $(REVISION_FINAL_DIR)/$(DESIGN_NAME).def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --out $(REVISION_FINAL_DIR)/floorplan_drawn.png --width 1000 \
	    --title "$(VIEW_CELL) $(REVISION) floorplan, final layout" \
	    > $(REVISION_FINAL_DIR)/floorplan.log 2>&1 || { tail -20 $(REVISION_FINAL_DIR)/floorplan.log >&2; exit 1; }
	@head -1 $(REVISION_FINAL_DIR)/floorplan.log
	@mkdir -p $(dir $(REVISION_PICTURE))
	$(MAGICK_EXE) $(REVISION_FINAL_DIR)/floorplan_drawn.png -filter Lanczos -resize $(REVISION_PICTURE_WIDTH)x \
	    -colors 128 -strip -define png:exclude-chunks=date,time PNG8:$(REVISION_PICTURE)
	@test -s $(REVISION_PICTURE) && echo "revision: $(REVISION_PICTURE) at $(REVISION_PICTURE_WIDTH) px wide"
