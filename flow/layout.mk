# ===========================================================================
# layout.mk : floorplan, power grid and placement stages
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# A stage runs as $(OPENROAD_EXE) -exit SCRIPT, in the place-and-route tool
# that tools/tools.mk names, and reads the database that the stage before it
# saved. The tap distance is half the tap pitch within one row. The placer's
# own seed is 1, and another seed draws the global placement anew, for the
# further layouts that the stage margins are measured on. The picture needs
# OpenROAD with its GUI.
export THREADS       ?= 4
export TAP_DISTANCE  ?= 25
export PLACE_DENSITY ?= 0.45
export PLACE_SEED    ?= 1
FLOORPLAN_EXTRA_INPUTS ?=
PICTURE_EXE          ?= openroad
PICTURE_WIDTH        ?= 900

LAYOUT_STAGES += floorplan pdn place

FLOORPLAN_DIR := $(BLOCK_BUILD)/floorplan
PDN_DIR       := $(BLOCK_BUILD)/pdn
PLACE_DIR     := $(BLOCK_BUILD)/place

FLOORPLAN_DB  := $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
PDN_DB        := $(PDN_DIR)/$(DESIGN_NAME).odb
PLACE_DB      := $(PLACE_DIR)/$(DESIGN_NAME).odb
PLACE_PICTURE := $(PLACE_DIR)/$(DESIGN_NAME).png

LAYOUT_VERSION     = THREADS=$(THREADS) $(shell $(OPENROAD_EXE) -version 2>/dev/null)
FLOORPLAN_SETTINGS = $(LAYOUT_VERSION) TAP_DISTANCE=$(TAP_DISTANCE) $(TAP_CELL_NAME) \
                     $(PLACE_SITE) $(SCAN_ENABLE_PORT)
PDN_SETTINGS       = $(LAYOUT_VERSION)
PLACE_SETTINGS     = $(LAYOUT_VERSION) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_SEED=$(PLACE_SEED) \
                     $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(CLOCKS) $(RESET_PORTS) \
                     $(SCAN_IN_PORTS) $(SCAN_OUT_PORTS) $(DONT_USE_CELLS) SPARE_SETTINGS=$(SPARE_SETTINGS)

# $(call run_stage,SCRIPT,INPUT,FOLDER)
define run_stage
	@rm -f $(3)/$(DESIGN_NAME).odb $(3)/$(DESIGN_NAME).def
	env STAGE_INPUT=$(2) RESULTS_DIR=$(3) \
	    $(OPENROAD_EXE) -exit $(1) > $(3)/stage.log 2>&1 \
	    || { tail -20 $(3)/stage.log >&2; exit 1; }
	@test -s $(3)/$(DESIGN_NAME).odb && test -s $(3)/$(DESIGN_NAME).def
endef

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(PLATFORM_STAMP) \
                   flow/stages/floorplan.tcl flow/stages/load.tcl flow/stages/scan_swap.tcl \
                   $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.tcl $(FLOORPLAN_EXTRA_INPUTS)

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,flow/stages/floorplan.tcl,$(SYNTH_NETLIST),$(FLOORPLAN_DIR))

.PHONY: floorplan
floorplan: $(FLOORPLAN_DB)

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

PDN_INPUTS = $(FLOORPLAN_DB) $(PLATFORM_STAMP) flow/stages/pdn.tcl flow/stages/load.tcl \
             $(BLOCK_DIR)/pdn.tcl

$(PDN_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DB)
	$(call content_stamp,$(PDN_INPUTS),$(PDN_SETTINGS))

$(PDN_DB): $(PDN_DIR)/inputs.sha
	$(call run_stage,flow/stages/pdn.tcl,$(FLOORPLAN_DB),$(PDN_DIR))

.PHONY: pdn
pdn: $(PDN_DB)

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# A block with spare cells gives their settings in its spares.tcl.
export SPARE_SETTINGS ?= $(wildcard $(BLOCK_DIR)/spares.tcl)

PLACE_INPUTS = $(PDN_DB) $(PLATFORM_STAMP) $(SDC_FUNC) flow/stages/place.tcl \
               flow/stages/load.tcl flow/stages/spares.tcl flow/stages/scan_stitch.tcl \
               flow/stages/gate_latency.tcl $(BLOCK_DIR)/margins.tcl $(BLOCK_DIR)/cts.tcl \
               $(SPARE_SETTINGS)

$(PLACE_DIR)/inputs.sha: FORCE | $(PDN_DB)
	$(call content_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	$(call run_stage,flow/stages/place.tcl,$(PDN_DB),$(PLACE_DIR))

.PHONY: place
place: $(PLACE_DB)

# ---------------------------------------------------------------------------
# Picture and floorplan check
# ---------------------------------------------------------------------------

$(PLACE_PICTURE): $(PLACE_DB) scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PICTURE_EXE) -exit -no_init scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log >&2; exit 1; }
	@test -s $@

.PHONY: picture
picture: $(PLACE_PICTURE)

.PHONY: check-floorplan
CHECK_TARGETS ?= $(wildcard $(BLOCK_DIR)/floorplan_checks.tcl)

check-floorplan: $(FLOORPLAN_DB) $(PLACE_DB)
	env CHECK_DB=$(FLOORPLAN_DB) CHECK_TARGETS=$(CHECK_TARGETS) $(OPENROAD_EXE) -exit scripts/check_floorplan.tcl
	env CHECK_DB=$(PLACE_DB) CHECK_CHAINS=$(PLACE_DIR)/scan_chains.txt CHECK_TARGETS=$(CHECK_TARGETS) \
	    $(OPENROAD_EXE) -exit scripts/check_floorplan.tcl

.PHONY: clean-layout
clean-layout:
	rm -rf $(FLOORPLAN_DIR) $(PDN_DIR) $(PLACE_DIR)
