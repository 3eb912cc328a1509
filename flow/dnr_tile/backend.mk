# Tile clock tree, routing and finishing

.PHONY: tile-cts tile-grt tile-route tile-final tile-gds

tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb
tile-gds: $(TILE)/6_final.gds

TILE_FIGURES := flow/dnr_tile/figures.tcl
TILE_SUMMARY = grep -h "^clock: \|^route:\|^final:\|^Design area\|^vt:\|^worst slack\|^tns\|GRT-9011" $(1)

# clock tree, port budgets and repair at both corners
$(TILE)/stamps/cts: $(TILE)/3_place.odb FORCE
	$(call stamp,$(@D)/place flow/dnr_tile/cts.tcl flow/common/scan.tcl tools/tree_hook.tcl $(TILE_FIGURES) $(call common,dnr_tile))

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	@echo "clock tree: dnr_tile"
	@$(call layout,dnr_tile,cts,4_cts,TREE_HOOK=tools/tree_hook.tcl)
	@$(call TILE_SUMMARY,$(@D)/logs/4_cts.log)

# global routes and repair on their parasitics
$(TILE)/stamps/grt: $(TILE)/4_cts.odb FORCE
	$(call stamp,$(@D)/cts flow/dnr_tile/global_route.tcl $(TILE_FIGURES) $(call common,dnr_tile))

$(TILE)/5_1_grt.odb: $(TILE)/stamps/grt
	@echo "global routing: dnr_tile"
	@$(call layout,dnr_tile,global_route,5_1_grt)
	@$(call TILE_SUMMARY,$(@D)/logs/5_1_grt.log)

# detailed routes
$(TILE)/stamps/route: $(TILE)/5_1_grt.odb FORCE
	$(call stamp,$(@D)/grt flow/dnr_tile/route.tcl $(TILE_FIGURES) $(call common,dnr_tile))

$(TILE)/5_route.odb: $(TILE)/stamps/route
	@echo "detailed routing: dnr_tile"
	@$(call layout,dnr_tile,route,5_route)
	@$(call TILE_SUMMARY,$(@D)/logs/5_route.log)

# fill, checks, netlist and parasitics
$(TILE)/stamps/final: $(TILE)/5_route.odb FORCE
	$(call stamp,$(@D)/route flow/dnr_tile/finish.tcl $(TILE_FIGURES) $(call common,dnr_tile))

$(TILE)/6_final.odb: $(TILE)/stamps/final
	@echo "finishing: dnr_tile"
	@$(call layout,dnr_tile,finish,6_final)
	@$(call TILE_SUMMARY,$(@D)/logs/6_final.log)

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb

# GDS with the standard cells' layouts, by KLayout
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE)/stamps/gds: $(TILE)/6_final.odb FORCE
	$(call stamp,$(@D)/final flow/common/stream.py $(ASAP7)/KLayout/asap7.lyt $(TILE_LEFS) $(TILE_CELL_GDS))

$(TILE)/6_final.gds: $(TILE)/stamps/gds
	@echo "stream: dnr_tile"
	@$(call logged,$(@D)/logs/6_final_gds.log,klayout -zz -r flow/common/stream.py \
		-rd def_file=$(@D)/6_final.def -rd gds_file=$@ -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
		-rd lef_files="$(TILE_LEFS)" -rd cell_files="$(TILE_CELL_GDS)")
	@grep -h "^stream: wrote" $(@D)/logs/6_final_gds.log
