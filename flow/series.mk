# ===========================================================================
# series.mk : level sources patched from the block's
# ===========================================================================
#
# Make variables
#
#   SOURCE_SERIES       patch folders applied in order to a copy of rtl/,
#                       tb/, model/ and design.json, each folder's patches
#                       in name order (for example eco/rev1 eco/cw)
#   SERIES_SRC          the copy, $(dir $(DESIGN_JSON))tree, with
#                       DESIGN_JSON its design description that reads it
#
# A patch may edit design.json, for a file or macro that the level adds.
# The copy is made anew whenever a patch or a copied file changes.
# ===========================================================================

SERIES_SRC     := $(dir $(DESIGN_JSON))tree
SERIES_STAMP   := $(dir $(DESIGN_JSON))inputs.sha
SERIES_PATCHES  = $(foreach folder,$(SOURCE_SERIES),$(sort $(wildcard $(folder)/*.patch)))
SERIES_COPIED   = rtl tb model design.json

$(SERIES_STAMP): FORCE
	$(call content_stamp,$(SERIES_PATCHES) scripts/revision_design.py \
	    $(shell find $(SERIES_COPIED) -type f | sort),$(SOURCE_SERIES))

$(DESIGN_JSON): $(SERIES_STAMP)
	@for folder in $(SOURCE_SERIES); do \
	    test -n "$$(ls $$folder/*.patch 2>/dev/null)" || { echo "series: $$folder holds no patch" >&2; exit 1; }; \
	done
	rm -rf $(SERIES_SRC)
	mkdir -p $(SERIES_SRC)
	cp -r $(SERIES_COPIED) $(SERIES_SRC)/
	for patch in $(SERIES_PATCHES); do \
	    echo "series: applying $$patch"; \
	    patch -p1 -s -F0 --no-backup-if-mismatch -d $(SERIES_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/revision_design.py --design $(SERIES_SRC)/design.json --src $(SERIES_SRC) --out $@

.PHONY: design-source
design-source: $(DESIGN_JSON)
	@echo "series: patched sources in $(SERIES_SRC), design $(DESIGN_JSON)"
