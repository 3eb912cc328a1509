# Top-level stages

# The floorplan reads the tile's abstract, and places the pins, the power
# grid and the scan flops.
FLOORPLAN_dnr_top := flow/dnr_top/pins.tcl flow/dnr_top/grid.tcl flow/common/scan.tcl \
	$(TILE)/views/dnr_tile.lef

# Placement stitches the scan chains after a first pass.
PLACE_dnr_top := flow/dnr_top/chains.tcl flow/dnr_top/scan_enable.tcl tools/top_place_hook.tcl
PLACE_VARS_dnr_top := PLACE_HOOK=tools/top_place_hook.tcl

.PHONY: top-image top-check

top: top-image
top-image: $(TOP)/3_place.png

# picture of the placed top, drawn at the scale of its settings
$(TOP)/stamps/picture: $(TOP)/3_place.odb FORCE
	$(call stamp,$(@D)/place flow/dnr_top/picture.tcl $(call common,dnr_top))

$(TOP)/3_place.png: $(TOP)/stamps/picture
	@echo "picture: dnr_top"
	@$(call logged,$(TOP)/logs/image.log,\
		$(FLOW_ENV) DESIGN=dnr_top RESULTS_DIR=$(TOP) IMAGE_DEF=$(TOP)/3_place.def IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/dnr_top/picture.tcl)

# floorplan and scan targets of the placed top
top-check: $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py dnr_top

# small picture of the top for the README, from its last database
README_IMAGE_SOURCE := $(if $(wildcard $(TOP)/6_final.def),6_final,3_place)
.PHONY: readme-image
readme-image: $(TOP)/$(README_IMAGE_SOURCE).odb
	@mkdir -p doc/images
	@echo "picture: doc/images/dnr_top.png from $(README_IMAGE_SOURCE)"
	@$(call logged,$(TOP)/logs/readme_image.log,\
		$(FLOW_ENV) DESIGN=dnr_top RESULTS_DIR=$(TOP) IMAGE_DEF=$(TOP)/$(README_IMAGE_SOURCE).def IMAGE_FILE=doc/images/dnr_top.png \
		IMAGE_RESOLUTION=0.7 QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -no_init -no_splash -exit flow/dnr_top/picture.tcl)
