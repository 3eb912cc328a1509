# Top-level clock tree, routing and finishing

.PHONY: top-cts top-grt top-route top-eco top-final top-gds

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_2_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.png
top-gds: $(TOP)/6_final.gds

TOP_FIGURES := flow/dnr_top/figures.tcl $(TILE_VIEWS)
TOP_SUMMARY = grep -h "^clock: \|^route:\|^eco:\|^final:\|^Design area\|^vt:\|^worst slack\|^tns\|GRT-9011" $(1)

# clock tree, port budgets and repair at both corners
$(TOP)/stamps/cts: $(TOP)/3_place.odb FORCE
	$(call stamp,$(@D)/place flow/dnr_top/cts.tcl flow/common/scan.tcl tools/top_tree_hook.tcl tools/top_repair_hook.tcl $(TOP_FIGURES) $(call common,dnr_top))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	@echo "clock tree: dnr_top"
	@$(call layout,dnr_top,cts,4_cts,TREE_HOOK=tools/top_tree_hook.tcl REPAIR_HOOK=tools/top_repair_hook.tcl)
	@$(call TOP_SUMMARY,$(@D)/logs/4_cts.log)

# global routes and repair on their parasitics
$(TOP)/stamps/grt: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(@D)/cts flow/dnr_top/global_route.tcl $(TOP_FIGURES) $(call common,dnr_top))

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	@echo "global routing: dnr_top"
	@$(call layout,dnr_top,global_route,5_1_grt)
	@$(call TOP_SUMMARY,$(@D)/logs/5_1_grt.log)

# detailed routes
$(TOP)/stamps/route: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$(@D)/grt flow/dnr_top/route.tcl tools/top_route_hook.tcl $(TOP_FIGURES) $(call common,dnr_top))

$(TOP)/5_route.odb: $(TOP)/stamps/route
	@echo "detailed routing: dnr_top"
	@$(call layout,dnr_top,route,5_route,ROUTE_HOOK=tools/top_route_hook.tcl)
	@$(call TOP_SUMMARY,$(@D)/logs/5_route.log)

# hold buffers taken off paths under the setup target
$(TOP)/stamps/eco: $(TOP)/5_route.odb FORCE
	$(call stamp,$(@D)/route flow/dnr_top/eco.tcl $(TOP_FIGURES) $(call common,dnr_top))

$(TOP)/5_2_eco.odb: $(TOP)/stamps/eco
	@echo "timing ECO: dnr_top"
	@$(call layout,dnr_top,eco,5_2_eco)
	@$(call TOP_SUMMARY,$(@D)/logs/5_2_eco.log)

# fill, checks, netlist and parasitics
$(TOP)/stamps/final: $(TOP)/5_2_eco.odb FORCE
	$(call stamp,$(@D)/eco flow/dnr_top/finish.tcl $(TOP_FIGURES) $(call common,dnr_top))

$(TOP)/6_final.odb: $(TOP)/stamps/final
	@echo "finishing: dnr_top"
	@$(call layout,dnr_top,finish,6_final)
	@$(call TOP_SUMMARY,$(@D)/logs/6_final.log)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# picture of the finished top
$(TOP)/stamps/final_picture: $(TOP)/6_final.odb FORCE
	$(call stamp,$(@D)/final flow/dnr_top/picture.tcl $(call common,dnr_top))

$(TOP)/6_final.png: $(TOP)/stamps/final_picture
	@echo "picture: dnr_top, finished"
	@$(call logged,$(TOP)/logs/6_final_image.log,\
		$(FLOW_ENV) DESIGN=dnr_top RESULTS_DIR=$(TOP) IMAGE_DEF=$(TOP)/6_final.def IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit flow/dnr_top/picture.tcl)

# GDS with the layouts of the standard cells and the tile. The platform has
# no layout of the memories, so they stay empty cells, which sign-off takes
# as black boxes.
TOP_LEFS := $(TILE_LEFS) $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef $(TILE)/views/dnr_tile.lef
TOP_CELL_GDS := $(TILE_CELL_GDS) $(TILE)/6_final.gds

$(TOP)/stamps/gds: $(TOP)/6_final.odb $(TILE)/6_final.gds FORCE
	$(call stamp,$(@D)/final flow/common/stream.py $(ASAP7)/KLayout/asap7.lyt $(TOP_LEFS) $(TOP_CELL_GDS))

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	@echo "stream: dnr_top"
	@$(call logged,$(@D)/logs/6_final_gds.log,klayout -zz -r flow/common/stream.py \
		-rd def_file=$(@D)/6_final.def -rd gds_file=$@ -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_LEFS)" -rd cell_files="$(TOP_CELL_GDS)" -rd allow_empty="fakeram_.*")
	@grep -h "^stream: wrote" $(@D)/logs/6_final_gds.log
