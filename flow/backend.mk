# ===========================================================================
# backend.mk : clock tree, routing, ECO, finishing and hand-off views
# ===========================================================================
#
# Make variables
#
#   OPENROAD_EXE             place-and-route tool (tools/tools.mk), run as
#                            OPENROAD_EXE -exit SCRIPT
#   DROUTE_THREADS           threads of detailed routing, part of the
#                            stage's settings so that a rerun gives the
#                            same wires
#   BACKEND_CPUS             CPU list that the stages are pinned to with
#                            taskset; empty leaves them unpinned
#   MIN_CLOCK_ROUTING_LAYER  lowest layer of the clock nets above the leaves
#   VIEW_CORNERS             corners of the timing views and SPEF files
#   ECO_SETUP_MARGIN         setup slack in ps that the ECO stage repairs to
#   ECO_HOLD_MARGIN          hold slack in ps that the ECO stage repairs to
#   ECO_FORCE_HOLD_PIN       register inputs that the ECO stage gives one hold
#                            buffer each, whatever their slack; empty in the
#                            flow
#   ECO_FORCE_RESIZE         pairs of instance and master that the ECO stage
#                            resizes, whatever their slack; empty in the flow
#   SCAN_FLOP_ENABLE_PIN     scan enable pin of the kit's scan flops, which
#                            the netlist trace counts
#
#   Each stage reads the database that the one before it saved. Results are
#   in build/$(BLOCK)/<stage>/, with the log, reports and time.txt (wall
#   seconds and peak memory). The stages run in the order cts, groute,
#   droute, eco and finish. Fill goes in before detailed routing, the ECO
#   stage repairs the routed block on its own extraction, and finish
#   extracts the result and writes the GDS, so the sign-off layout is
#   always build/$(BLOCK)/final/.
# ===========================================================================

export DROUTE_THREADS          ?= $(THREADS)
export MIN_CLOCK_ROUTING_LAYER ?= M5
BACKEND_CPUS                   ?=
VIEW_CORNERS                   ?= SS TT FF
KLAYOUT_PYTHON                 ?= $(or $(PYTHON_EXE),python3)

# On four layouts the worst setup slack of the flow's extraction read 8 to
# 18 ps below sign-off's, so the ECO stage repairs setup to a small margin.
# Its hold, read on its own extraction with each corner's SPEF, was 0.6 ps
# above sign-off's at FF on the routed block of eefd637 (8.6 against 8.0
# ps), and a forced hold buffer's estimate 0.1 ps above its extracted slack,
# so 2 ps covers both (runs/eco.rst). After 2,076 new buffers the estimate
# read 4.8 ps above sign-off, so a large hold repair must be signed off.
export ECO_SETUP_MARGIN        ?= 5
export ECO_HOLD_MARGIN         ?= 2
export ECO_FORCE_HOLD_PIN      ?=
export ECO_FORCE_RESIZE        ?=

export SPEF_CORNERS = $(VIEW_CORNERS)
export MODE_SDCS    = $(subst :, ,$(join $(addsuffix :,$(MODES)),$(SDC_FILES)))
export RCX_RULES

# Setup at the slow corner, hold at the slow and fast corners, with each
# macro view read once
BACKEND_LIB_FILES = $(filter-out $(MACRO_LIB_FILES),$(SS_LIB_FILES) $(FF_LIB_FILES)) $(MACRO_LIB_FILES)

LAYOUT_STAGES += cts grt route eco finish

CTS_DIR    := $(BLOCK_BUILD)/cts
GROUTE_DIR := $(BLOCK_BUILD)/groute
DROUTE_DIR := $(BLOCK_BUILD)/droute
ECO_DIR    := $(BLOCK_BUILD)/eco
FINAL_DIR  := $(BLOCK_BUILD)/final
VIEWS_DIR  := $(BLOCK_BUILD)/views

CTS_DB     := $(CTS_DIR)/$(DESIGN_NAME).odb
GROUTE_DB  := $(GROUTE_DIR)/$(DESIGN_NAME).odb
DROUTE_DB  := $(DROUTE_DIR)/$(DESIGN_NAME).odb
ECO_DB     := $(ECO_DIR)/$(DESIGN_NAME).odb
FINAL_DB   := $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_GDS  := $(FINAL_DIR)/$(DESIGN_NAME).gds

BACKEND_SETTINGS = THREADS=$(THREADS) MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) \
                   $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(MODE_SDCS) \
                   $(shell $(OPENROAD_EXE) -version 2>/dev/null)

PIN_CPUS = $(if $(strip $(BACKEND_CPUS)),taskset -c $(BACKEND_CPUS))

# $(call backend_stage,SCRIPT,INPUT,FOLDER)
define backend_stage
	@mkdir -p $(3)
	@rm -f $(3)/$(DESIGN_NAME).odb $(3)/$(DESIGN_NAME).def
	env STAGE_INPUT=$(2) RESULTS_DIR=$(3) LIB_FILES="$(BACKEND_LIB_FILES)" \
	    /usr/bin/time -o $(3)/time.txt -f "%e s wall, %M kB peak" \
	    $(PIN_CPUS) $(OPENROAD_EXE) -exit $(1) > $(3)/stage.log 2>&1 \
	    || { tail -20 $(3)/stage.log >&2; exit 1; }
	@test -s $(3)/$(DESIGN_NAME).odb && test -s $(3)/$(DESIGN_NAME).def
	@cat $(3)/time.txt
endef

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

CTS_INPUTS = $(PLACE_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/cts.tcl flow/stages/load.tcl \
             $(BLOCK_DIR)/cts.tcl $(BLOCK_DIR)/margins_backend.tcl

$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DB)
	$(call content_stamp,$(CTS_INPUTS),$(BACKEND_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(call backend_stage,flow/stages/cts.tcl,$(PLACE_DB),$(CTS_DIR))

.PHONY: cts
cts: $(CTS_DB)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

GROUTE_INPUTS = $(CTS_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/groute.tcl flow/stages/load.tcl $(LAYOUT_HOOKS) \
                $(BLOCK_DIR)/margins_backend.tcl

$(GROUTE_DIR)/inputs.sha: FORCE | $(CTS_DB)
	$(call content_stamp,$(GROUTE_INPUTS),$(BACKEND_SETTINGS))

$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha
	$(call backend_stage,flow/stages/groute.tcl,$(CTS_DB),$(GROUTE_DIR))

.PHONY: groute grt
groute grt: $(GROUTE_DB)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

DROUTE_INPUTS = $(GROUTE_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/droute.tcl flow/stages/load.tcl

$(DROUTE_DIR)/inputs.sha: FORCE | $(GROUTE_DB)
	$(call content_stamp,$(DROUTE_INPUTS),$(BACKEND_SETTINGS) DROUTE_THREADS=$(DROUTE_THREADS))

$(DROUTE_DB): $(DROUTE_DIR)/inputs.sha
	$(call backend_stage,flow/stages/droute.tcl,$(GROUTE_DB),$(DROUTE_DIR))

.PHONY: droute route
droute route: $(DROUTE_DB)

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Slew, capacitance, fanout, setup and hold are repaired on the routed
# block with its extracted parasitics. Only new and resized cells are
# placed, and only their nets are routed again. A block that meets every
# limit is passed on as copied files, and eco.rpt lists what was changed.
ECO_INPUTS = $(DROUTE_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/eco.tcl flow/stages/load.tcl \
             $(BLOCK_DIR)/margins_backend.tcl

$(ECO_DIR)/inputs.sha: FORCE | $(DROUTE_DB)
	$(call content_stamp,$(ECO_INPUTS),$(BACKEND_SETTINGS) $(VIEW_CORNERS) DROUTE_THREADS=$(DROUTE_THREADS) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_FORCE_HOLD_PIN=$(ECO_FORCE_HOLD_PIN) ECO_FORCE_RESIZE=$(ECO_FORCE_RESIZE))

# A block passed on unchanged is copied with its old dates, so the copies
# are dated now: the stage is then redone only when its inputs' content
# changes, not on every make call.
$(ECO_DB): $(ECO_DIR)/inputs.sha
	$(call backend_stage,flow/stages/eco.tcl,$(DROUTE_DB),$(ECO_DIR))
	@touch $(ECO_DB) $(ECO_DIR)/$(DESIGN_NAME).def $(wildcard $(ECO_DIR)/$(DESIGN_NAME).v)

.PHONY: eco
eco: $(ECO_DB)

# ---------------------------------------------------------------------------
# Finishing and GDS
# ---------------------------------------------------------------------------

FINAL_INPUTS = $(ECO_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/finish.tcl flow/stages/load.tcl \
               flow/stages/gds.py

$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_DB)
	$(call content_stamp,$(FINAL_INPUTS),$(BACKEND_SETTINGS) $(VIEW_CORNERS))

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	$(call backend_stage,flow/stages/finish.tcl,$(ECO_DB),$(FINAL_DIR))

# The memory macros ship no layout and stay LEF abstracts in the GDS.
$(FINAL_GDS): $(FINAL_DB)
	@rm -f $@
	$(KLAYOUT_PYTHON) flow/stages/gds.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --lyt $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --abstract '$(shell echo $(MACROS) | tr " " "|")' --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log >&2; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

.PHONY: finish
finish: $(FINAL_DB) $(FINAL_GDS)

# Picture of the final layout, drawn as the placement's is
FINAL_PICTURE := $(FINAL_DIR)/$(DESIGN_NAME).png

$(FINAL_PICTURE): $(FINAL_DB) scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def \
	    PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(PICTURE_EXE) -exit -no_init scripts/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log >&2; exit 1; }
	@test -s $@

.PHONY: picture-final
picture-final: $(FINAL_PICTURE)

# Floorplan of the final layout, cells coloured by unit, macros and pins named
FLOORPLAN_PICTURE := $(FINAL_DIR)/floorplan.png

$(FLOORPLAN_PICTURE): $(FINAL_DB) scripts/floorplan_picture.py
	env QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/floorplan_picture.py \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --out $@ --width 1000 --title "$(VIEW_CELL) floorplan, final layout" \
	    > $(FINAL_DIR)/floorplan.log 2>&1 || { tail -20 $(FINAL_DIR)/floorplan.log >&2; exit 1; }
	@head -1 $(FINAL_DIR)/floorplan.log

.PHONY: floorplan-picture
floorplan-picture: $(FLOORPLAN_PICTURE)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Every view is written from the final database into one folder. One
# session writes the abstract, both netlists and each mode's constraints,
# and one a corner writes that corner's timing model. The GDS and the
# extraction are the finish stage's, copied in.
# The views' top cell is the netlist's top module unless a level that
# shares the netlist names its own, so that a design can hold both.
export VIEW_CELL ?= $(DESIGN_NAME)

VIEW_LIBS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib)
VIEW_LEF      = $(VIEWS_DIR)/$(VIEW_CELL).lef
VIEW_WRITTEN  = $(VIEWS_DIR)/$(VIEW_CELL).v $(VIEWS_DIR)/$(VIEW_CELL)_physical.v \
                $(foreach mode,$(MODES),$(VIEWS_DIR)/$(VIEW_CELL)_$(mode).sdc) $(VIEWS_DIR)/NOTES.txt
VIEW_COPIES   = $(VIEWS_DIR)/$(VIEW_CELL).gds \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).spef)
VIEW_FILES    = $(VIEW_LEF) $(VIEW_WRITTEN) $(VIEW_LIBS) $(VIEW_COPIES)
VIEW_SETUP    = $(BLOCK_BUILD)/views_setup.done
VIEW_MANIFEST = $(VIEWS_DIR)/MANIFEST.csv
VIEW_INPUTS   = $(FINAL_DB) $(PLATFORM_STAMP) $(SDC_FILES) flow/stages/views.tcl flow/stages/load.tcl

$(VIEWS_DIR)/inputs.sha: FORCE | $(FINAL_DB)
	$(call content_stamp,$(VIEW_INPUTS),$(BACKEND_SETTINGS) $(VIEW_CORNERS) VIEW_CELL=$(VIEW_CELL))

# $(call view_session,CORNER,LIBRARIES,SPEF,LOG)
define view_session
	env STAGE_INPUT=$(FINAL_DB) RESULTS_DIR=$(VIEWS_DIR) LIB_FILES="$(2)" VIEW_CORNER=$(1) VIEW_SPEF=$(3) \
	    $(PIN_CPUS) $(OPENROAD_EXE) -exit flow/stages/views.tcl > $(4) 2>&1 \
	    || { tail -20 $(4) >&2; exit 1; }
endef

$(VIEWS_DIR)/$(VIEW_CELL)_%.lib: $(VIEWS_DIR)/inputs.sha
	@rm -f $@
	$(call view_session,$*,$(filter-out $(MACRO_LIB_FILES),$($*_LIB_FILES)) $(MACRO_LIB_FILES),$(FINAL_DIR)/$(DESIGN_NAME)_$*.spef,$(VIEWS_DIR)/views_$*.log)
	@test -s $@

$(VIEW_LEF): $(VIEWS_DIR)/inputs.sha
	@rm -f $@ $(VIEW_WRITTEN)
	$(call view_session,,$(SS_LIB_FILES),$(FINAL_DIR)/$(DESIGN_NAME)_SS.spef,$(VIEWS_DIR)/views.log)
	@test -s $@

$(VIEW_WRITTEN): $(VIEW_LEF)
	@test -s $@

ifeq ($(VIEW_CELL),$(DESIGN_NAME))
$(VIEWS_DIR)/$(VIEW_CELL).gds: $(FINAL_GDS)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(FINAL_DB)
	cp $(FINAL_DIR)/$(DESIGN_NAME)_$*.spef $@
else
$(VIEWS_DIR)/$(VIEW_CELL).gds: $(FINAL_GDS) scripts/view_rename.py
	$(KLAYOUT_PYTHON) scripts/view_rename.py gds $< $@ --from $(DESIGN_NAME) --to $(VIEW_CELL)

$(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(FINAL_DB) scripts/view_rename.py
	$(PYTHON) scripts/view_rename.py spef $(FINAL_DIR)/$(DESIGN_NAME)_$*.spef $@ --from $(DESIGN_NAME) --to $(VIEW_CELL)
endif

# The set-up's cell lists and layer RC, so that a top uses the same cells
# and wire estimates
$(VIEW_SETUP): $(PLATFORM_DONE) $(PLATFORM_STAMP)
	rm -rf $(VIEWS_DIR)/platform
	mkdir -p $(VIEWS_DIR)/platform
	cp -r $(PLATFORM_DIR)/lists $(PLATFORM_DIR)/layer_rc.tcl $(VIEWS_DIR)/platform/
	touch $@

# Size, checksum, the stage that wrote it and the checkout of every file
$(VIEW_MANIFEST): $(VIEW_FILES) $(VIEW_SETUP) FORCE
	@test -d $(VIEWS_DIR)/platform || { echo "views: $(VIEWS_DIR)/platform is missing" >&2; exit 1; }
	@commit=$$(git describe --always --dirty) || exit 1; \
	{ echo "file,bytes,sha256,stage,commit"; \
	  for file in $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)) $$(cd $(VIEWS_DIR) && find platform -type f | sort); do \
	    case $$file in *.gds|*.spef) stage=finish;; platform/*) stage=setup;; *) stage=views;; esac; \
	    printf '%s,%s,%s,%s,%s\n' $$file $$(stat -c %s $(VIEWS_DIR)/$$file) \
	      $$(sha256sum $(VIEWS_DIR)/$$file | cut -d ' ' -f 1) $$stage $$commit; \
	  done; } > $@.new && mv $@.new $@

.PHONY: views
views: $(VIEW_FILES) $(VIEW_SETUP) $(VIEW_MANIFEST)
	@ls $(VIEWS_DIR)

# Port timing of each corner's model under a top, against the block's own
# on its extraction. Both sides read the functional constraints.
COMPARE_DIR     := $(BLOCK_BUILD)/views_compare
COMPARE_THREADS ?= 1
COMPARE_TABLES   = $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/model_$(corner).tsv $(COMPARE_DIR)/block_$(corner).tsv)

# $(call compare_session,SIDE,CORNER,LIBRARIES)
define compare_session
	@mkdir -p $(COMPARE_DIR)
	@rm -f $@
	env COMPARE_SIDE=$(1) COMPARE_CORNER=$(2) COMPARE_OUT=$@ COMPARE_DIR=$(COMPARE_DIR) LIB_FILES="$(3)" THREADS=$(COMPARE_THREADS) \
	    STAGE_INPUT=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef \
	    $(PIN_CPUS) $(OPENROAD_EXE) -exit scripts/compare_views.tcl > $(@:.tsv=.log) 2>&1 \
	    || { tail -20 $(@:.tsv=.log) >&2; exit 1; }
	@test -s $@
endef

$(COMPARE_DIR)/model_%.tsv: $(VIEW_LEF) $(VIEWS_DIR)/$(VIEW_CELL)_%.lib scripts/compare_views.tcl
	$(call compare_session,model,$*,$(MACRO_LIB_FILES))

$(COMPARE_DIR)/block_%.tsv: $(FINAL_DB) $(SDC_FUNC) scripts/compare_views.tcl
	$(call compare_session,block,$*,$(filter-out $(MACRO_LIB_FILES),$($*_LIB_FILES)) $(MACRO_LIB_FILES))

.PHONY: compare-views
compare-views: $(COMPARE_TABLES) scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py --dir $(COMPARE_DIR) --corners $(VIEW_CORNERS) --out $(COMPARE_DIR)/tables.rst

# ---------------------------------------------------------------------------
# Netlist trace
# ---------------------------------------------------------------------------

# Direct loads of every input port, the macro pins that ports reach through
# combinational cells and the scan enable's fanout, in the final netlist.
# The target reads what finish wrote and builds none of it.
NETLIST_TRACE        := $(FINAL_DIR)/netlist_trace.txt
SCAN_FLOP_ENABLE_PIN ?= SE

.PHONY: netlist-trace
netlist-trace:
	@test -s $(FINAL_DIR)/$(DESIGN_NAME).v || { echo "netlist-trace: $(FINAL_DIR)/$(DESIGN_NAME).v is missing" >&2; exit 1; }
	@rm -f $(NETLIST_TRACE)
	$(PYTHON) scripts/netlist_trace.py --netlist $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --liberty $(filter-out $(MACRO_LIB_FILES),$(SS_LIB_FILES)) --macro-liberty $(MACRO_LIB_FILES) \
	    --clock-ports $(CLOCKS) --scan-enable $(SCAN_ENABLE_PORT) --flop-scan-enable-pin $(SCAN_FLOP_ENABLE_PIN) \
	    --out $(NETLIST_TRACE)

.PHONY: clean-backend
clean-backend:
	rm -rf $(CTS_DIR) $(GROUTE_DIR) $(DROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(VIEWS_DIR) $(VIEW_SETUP)
