# Denoiser build

include tools/tools.mk

BUILD := build
TILE := $(BUILD)/dnr_tile
TOP := $(BUILD)/dnr_top

.PHONY: all tile top clean FORCE
.PHONY: tile-synth tile-floorplan tile-place tile-views tile-image tile-early
.PHONY: top-synth top-floorplan top-place
.DELETE_ON_ERROR:
.SECONDARY:
.NOTPARALLEL:
.SECONDEXPANSION:

all: tile top

# tile
RTL_dnr_tile := $(sort $(wildcard rtl/dnr_tile*.sv)) rtl/dnr_clock_gate.sv
SDC_dnr_tile := constraints/dnr_tile_func.sdc
FLOORPLAN_dnr_tile := flow/dnr_tile/grid.tcl flow/common/scan.tcl
PLACE_dnr_tile := flow/common/scan.tcl

# Views come from the routed tile.
TILE_VIEW_SOURCE := 6_final
TILE_VIEWS := $(TILE)/views/dnr_tile.lef $(foreach corner,ss tt ff,$(TILE)/views/dnr_tile_$(corner).lib)

tile: tile-views tile-image tile-gds
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-views: $(TILE_VIEWS)
tile-image: $(TILE)/3_place.png

tile-early: $(TILE)/3_place.odb
	signoff run signoff/dnr_tile.toml --early $(TILE)/3_place.def --out $(BUILD)/signoff/dnr_tile.early

-include flow/dnr_tile/backend.mk

# top
# The tile is read for its ports and parameters, and built from its views.
RTL_dnr_top := $(filter-out rtl/dnr_tile_%,$(sort $(wildcard rtl/*.sv)))
BLACKBOXES_dnr_top := dnr_tile
SDC_dnr_top := constraints/dnr_top_func.sdc
LIBS_dnr_top := $(TILE)/views/dnr_tile_ss.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_HELPERS := $(filter-out %/floorplan.tcl %/place.tcl %/views.tcl,$(wildcard flow/dnr_top/*.tcl))
FLOORPLAN_dnr_top := $(TILE_VIEWS) flow/common/scan.tcl $(TOP_HELPERS)
PLACE_dnr_top := $(TILE_VIEWS) flow/common/scan.tcl $(TOP_HELPERS)
-include flow/dnr_top/dnr_top.mk
-include flow/dnr_top/backend.mk
include tools/equiv.mk
include tools/flat.mk
include tools/power.mk
include tools/handoff.mk
include tools/memory.mk

top: top-place
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# Each stage reruns when the content of its inputs changes, whatever their
# dates, because build/ is restored into fresh checkouts. A stamp lists the
# hashes of the inputs and is rewritten only when that list changes.
stamp = @mkdir -p $(@D); { $(versions); sha256sum $(1); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
common = tools/tools.mk tools/report_hook.tcl flow/common/platform.tcl flow/common/report.tcl flow/$(1)/settings.tcl $(SDC_$(1))

# synthesis
$(BUILD)/%/stamps/synth: $$(LIBS_$$*) FORCE
	$(call stamp,$(RTL_$*) $(LIBS_$*) tools/synth.tcl $(call common,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@echo "synthesis: $*"
	@mkdir -p $(@D)/logs
	@$(call synthesize,$*)
	@cp $(SDC_$*) $(@D)/1_synth.sdc
	@grep -h "FLOW-040" $(@D)/logs/1_synth.log

# floorplan, power grid and scan flops
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v $$(FLOORPLAN_$$*) FORCE
	$(call stamp,$(@D)/synth flow/$*/floorplan.tcl $(FLOORPLAN_$*) $(call common,$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	@echo "floorplan: $*"
	@$(call layout,$*,floorplan,2_floorplan)
	@grep -h "^floorplan:\|^scan:" $(@D)/logs/2_floorplan.log

# placement and scan chains
$(BUILD)/%/stamps/place: $(BUILD)/%/2_floorplan.odb $$(PLACE_$$*) FORCE
	$(call stamp,$(@D)/floorplan flow/$*/place.tcl $(PLACE_$*) $(call common,$*))

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place
	@echo "placement: $*"
	@$(call layout,$*,place,3_place,$(PLACE_VARS_$*))
	@grep -h "^scan:\|^Design area\|^vt:\|^gating:\|^tree:\|^worst slack\|^tns" $(@D)/logs/3_place.log

# picture of the placed layout
$(BUILD)/%/stamps/image: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$(@D)/place flow/common/image.tcl $(call common,$*))

$(BUILD)/%/3_place.png: $(BUILD)/%/stamps/image
	@echo "picture: $*"
	@$(call picture,$*,$(@D)/3_place.def,$@)

# tile views for the top, one session each
$(TILE)/stamps/views: $(TILE)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call stamp,$(@D)/$(word 2,$(subst _, ,$(TILE_VIEW_SOURCE))) flow/dnr_tile/views.tcl $(call common,dnr_tile))

$(TILE)/views/dnr_tile.lef: $(TILE)/stamps/views
	@echo "abstract: dnr_tile"
	@$(call layout,dnr_tile,views,views_lef,CORNER=LEF VIEW_SOURCE=$(TILE_VIEW_SOURCE).odb)

$(TILE)/views/dnr_tile_%.lib: $(TILE)/stamps/views
	@echo "timing view: dnr_tile $*"
	@$(call layout,dnr_tile,views,views_$*,CORNER=$$(echo $* | tr a-z A-Z) VIEW_SOURCE=$(TILE_VIEW_SOURCE).odb)

# top views, one session each
TOP_VIEWS := $(TOP)/views/dnr_top.lef $(foreach corner,ss tt ff,$(TOP)/views/dnr_top_$(corner).lib)

$(TOP)/stamps/views: $(TOP)/6_final.odb FORCE
	$(call stamp,$(@D)/final flow/dnr_top/views.tcl $(TILE_VIEWS) $(call common,dnr_top))

$(TOP)/views/dnr_top.lef: $(TOP)/stamps/views
	@echo "abstract: dnr_top"
	@$(call layout,dnr_top,views,views_lef,CORNER=LEF)

$(TOP)/views/dnr_top_%.lib: $(TOP)/stamps/views
	@echo "timing view: dnr_top $*"
	@$(call layout,dnr_top,views,views_$*,CORNER=$$(echo $* | tr a-z A-Z))

# hand-off package of both levels
# The constraints are written first, with the port budgets' reference
# resolved on each routed level at each corner, and the package script then collects the
# views, the power table and the model and writes the manifest.
COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+modified)
.PHONY: views
views: $(TILE_VIEWS) $(TILE)/6_final.gds $(TOP_VIEWS) $(TOP)/6_final.gds $(POWER)/figures.txt
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF)/dnr_tile $(HANDOFF)/dnr_top $(HANDOFF_WORK)
	@echo "parasitics: dnr_tile"
	@$(call handoff_spef,dnr_tile,)
	@echo "parasitics: dnr_top"
	@$(call handoff_spef,dnr_top,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(TILE)/views/dnr_tile.lef)
	@for level in dnr_tile dnr_top; do \
		for mode in func shift; do \
			for corner in ss tt ff; do \
				echo "constraints: $$level $$mode $$corner"; \
				$(call handoff_constraints,$${level},$${mode},$${corner}) || exit 1; \
				grep '^handoff constraints: .* from ' $(HANDOFF_WORK)/$${level}_$${mode}_$${corner}_sdc.log; \
			done; \
		done; \
	done
	@python3 scripts/handoff_package.py --build $(BUILD) --power $(POWER)/figures.txt \
		--platform $(FLOW_HOME)/platforms/asap7 --spef $(HANDOFF_WORK) --out $(HANDOFF)

# The power figures are made again when the netlists, parasitics, bench or
# scripts that they rest on change.
$(BUILD)/stamps/power: $(TOP)/6_final.v $(TILE)/6_final.v $(TOP)/6_final.spef $(TILE)/6_final.spef FORCE
	$(call stamp,$(POWER_NETLISTS) $(TOP)/6_final.spef $(TILE)/6_final.spef $(POWER_BENCH) $(POWER_MODELS) \
		scripts/activity.py scripts/activity_harness.cpp scripts/power_figures.py scripts/power.tcl tools/power.mk)

$(POWER)/figures.txt: $(BUILD)/stamps/power
	@$(MAKE) power-figures

# The power folder's path is resolved in each make, so another make names the
# figures by this target.
.PHONY: power-figures-current
power-figures-current: $(POWER)/figures.txt

# layout tables of the integration notes, from the routed top and its abstract
.PHONY: layout-tables
layout-tables: $(TOP)/6_final.def $(TOP)/views/dnr_top.lef
	@mkdir -p doc/tables
	@{ echo ".. Generated by scripts/layout_tables.py from the routed top and its abstract (make layout-tables)."; \
		echo; \
		python3 scripts/layout_tables.py --def $(TOP)/6_final.def --lef $(TOP)/views/dnr_top.lef \
			$(foreach lef,$(TILE)/views/dnr_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
			$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,--macro-lef $(lef)); \
	} > doc/tables/dnr_top_layout.rst.new
	@mv doc/tables/dnr_top_layout.rst.new doc/tables/dnr_top_layout.rst
	@echo "layout tables: doc/tables/dnr_top_layout.rst"

# Rebuild every level to GDS, then run sign-off on each and the project's own
# checks. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS :=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) tile top top-gds || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/dnr_tile.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/dnr_top.toml || status=1; \
	$(MAKE) flat-timing flat-compare FLAT_SOURCE=signoff || status=1; \
	$(MAKE) -k power-figures-current tile-scan top-scan reset-check tile-mix top-mix || status=1; \
	$(MAKE) power-map || status=1; \
	$(MAKE) views handoff-timing handoff-compare || status=1; \
	for case in power-case-window power-map-case-tiles power-map-case-east top-scan-case-test-mode-low flat-compare-case-joint handoff-case-no-reference; do \
		if $(MAKE) $$case; then echo "FAIL $$case passed"; status=1; else echo "PASS $$case failed as it must"; fi; \
	done; \
	python3 scripts/check_floorplan.py dnr_tile --def $(TILE)/6_final.def || status=1; \
	python3 scripts/check_floorplan.py dnr_top --def $(TOP)/6_final.def || status=1; \
	exit $$status

# flat timing against each level's own sign-off, after both whole runs
.PHONY: flat-compare
flat-compare:
	@python3 scripts/flat_compare.py --flat $(BUILD)/flat --signoff $(BUILD)/signoff --out $(BUILD)/flat/compare.txt

clean:
	rm -rf $(TILE) $(TOP)

FORCE:

# checks that CI runs
.PHONY: check
check:
	bash tests/run_checks.sh

-include tests/checks.mk
