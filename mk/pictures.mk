# LAYOUT VIEWS
# Wide views of a DEF for reviews, drawn like the README pictures but with
# the macros outlined, the die outline measured and the pins kept in view.
# PICTURE_DEF, PICTURE_OUT and PICTURE_MODE (placed, routed or closeup) are
# given to $(LAYOUT_VIEW) as NAME=value words after it or in the environment
# ahead of it. PICTURE_MARK is a glob of instances drawn in magenta, and
# PICTURE_NETS names a file of nets, one a line, that a closeup frames and
# draws in yellow. PICTURE_WIDTH is in pixels and is 1600 unless set.
LAYOUT_VIEW = $(SHELL) -c 'for setting; do export "$$setting" || exit 1; done; \
  QT_QPA_PLATFORM=offscreen exec openroad -no_init -no_splash -exit scripts/layout_view.tcl' layout_view

VIEW_WIDTH ?= 1600
PICTURES_DIR := $(BUILD)/pictures

.PHONY: metal-pictures

# SPARE CELLS AND THE METAL CHANGE
# The base's placement with its spare clusters in magenta, its routed
# layout, and the change's nets in yellow over the base, with the spare
# cells marked. These go into the README and the layout notes.
metal-pictures: runs/ipf_compact_spares.png runs/ipf_compact_spares_routed.png runs/ipf_compact_metal_change.png

runs/ipf_compact_spares.png: $(COMPACT_PNR_DIR)/place.def scripts/layout_view.tcl
	$(LAYOUT_VIEW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(VIEW_WIDTH) PICTURE_MODE=placed \
	  PICTURE_MARK='spare_*' > $(COMPACT_PNR_DIR)/spares_picture.log 2>&1 \
	  || { tail -20 $(COMPACT_PNR_DIR)/spares_picture.log; exit 1; }

runs/ipf_compact_spares_routed.png: $(COMPACT_BACKEND_DIR)/final.def scripts/layout_view.tcl
	$(LAYOUT_VIEW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(VIEW_WIDTH) PICTURE_MODE=routed \
	  > $(COMPACT_BACKEND_DIR)/wide_picture.log 2>&1 || { tail -20 $(COMPACT_BACKEND_DIR)/wide_picture.log; exit 1; }

runs/ipf_compact_metal_change.png: $(METAL_BACKEND_DIR)/final.def $(METAL_BACKEND_DIR)/reports/metal_nets.txt \
  scripts/layout_view.tcl
	$(LAYOUT_VIEW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(VIEW_WIDTH) PICTURE_MODE=closeup \
	  PICTURE_NETS=$(METAL_BACKEND_DIR)/reports/metal_nets.txt PICTURE_MARK='spare_*' \
	  > $(METAL_BACKEND_DIR)/picture.log 2>&1 || { tail -20 $(METAL_BACKEND_DIR)/picture.log; exit 1; }
