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

.PHONY: compact-views-pictures

# COMPACT DERIVATIVE
# Placed with the register block marked, routed, and a closeup of the
# register block's access_addr bits 3 to 9 (their QN nets). These pictures
# stay under build/ and are not committed.
compact-views-pictures: $(PICTURES_DIR)/ipf_compact_placed.png $(PICTURES_DIR)/ipf_compact_routed.png \
  $(PICTURES_DIR)/ipf_compact_closeup.png

$(PICTURES_DIR)/ipf_compact_placed.png: $(COMPACT_PNR_DIR)/place.def scripts/layout_view.tcl
	@mkdir -p $(@D)
	$(LAYOUT_VIEW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(VIEW_WIDTH) PICTURE_MODE=placed \
	  PICTURE_MARK='u_registers*' > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

$(PICTURES_DIR)/ipf_compact_routed.png: $(COMPACT_BACKEND_DIR)/final.def scripts/layout_view.tcl
	@mkdir -p $(@D)
	$(LAYOUT_VIEW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(VIEW_WIDTH) PICTURE_MODE=routed \
	  > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

# The net names change with every synthesis run, so they are found in the
# DEF by the flop pins that they connect.
$(PICTURES_DIR)/ipf_compact_closeup.nets: $(COMPACT_BACKEND_DIR)/final.def
	@mkdir -p $(@D)
	awk '/^NETS/ {nets = 1} nets && /^    - / && /u_registers\.access_addr\\\[[3-9]\\\]\$$_DFF_P_ QN/ {print $$2}' \
	  $< > $@.tmp
	test -s $@.tmp || { echo "$@: no access_addr net found in $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(PICTURES_DIR)/ipf_compact_closeup.png: $(COMPACT_BACKEND_DIR)/final.def $(PICTURES_DIR)/ipf_compact_closeup.nets \
  scripts/layout_view.tcl
	$(LAYOUT_VIEW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=$(VIEW_WIDTH) PICTURE_MODE=closeup \
	  PICTURE_NETS=$(PICTURES_DIR)/ipf_compact_closeup.nets PICTURE_MARK='u_registers*' \
	  > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
