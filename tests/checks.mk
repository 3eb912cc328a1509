# Project checks

include tools/sim.mk

CHECKS := $(BUILD)/checks
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

# The checks read the last database of each level. The top reads the tile
# netlist of the same stage as the views that it was built from.
TOP_CHECK_SOURCE := $(if $(wildcard $(TOP)/6_final.odb),6_final,3_place)
TILE_CHECK_DB := $(TILE)/$(TILE_VIEW_SOURCE).odb
TOP_CHECK_DB := $(TOP)/$(TOP_CHECK_SOURCE).odb

# export_netlist(design, database): netlist of a level for simulation
export_netlist = mkdir -p $(CHECKS)/$(1) && echo "netlist: $(1) from $(2)" && \
	$(call gate_netlist,$(2),$(CHECKS)/$(1)/netlist.v,$(CHECKS)/$(1)/netlist.log)

.PHONY: tile-scan top-scan reset-check reset-check-rtl reset-check-netlist tile-mix top-mix

# scan shift through every chain
tile-scan: $(TILE_CHECK_DB)
	@$(call export_netlist,dnr_tile,$(TILE_CHECK_DB))
	@python3 scripts/scan_shift.py --top dnr_tile --chains 1 \
		--netlist $(CHECKS)/dnr_tile/netlist.v \
		--clock clk --high scan_en --high rst_n --out $(CHECKS)/dnr_tile/scan \
		--simulate "$(call simulate_gates,$(CHECKS)/dnr_tile/scan/files.f,scan_shift_tb,1)"

# Every memory must stay idle through the shift, which test mode ensures.
TOP_SCAN = python3 scripts/scan_shift.py --top dnr_top --chains 20 \
	--netlist $(CHECKS)/dnr_top/netlist.v $(CHECKS)/dnr_tile/netlist.v --model $(SRAM_MODELS) \
	--idle-macro fakeram_256x128 --idle-macro fakeram_256x64 \
	--clock clk --clock pclk --high scan_en --high rst_n --high presetn $(1) \
	--out $(2) --simulate "$(call simulate_gates,$(2)/files.f,scan_shift_tb,1)"

top-scan: $(TOP_CHECK_DB) $(TILE_CHECK_DB)
	@$(call export_netlist,dnr_tile,$(TILE_CHECK_DB))
	@$(call export_netlist,dnr_top,$(TOP_CHECK_DB))
	@$(call TOP_SCAN,--high test_mode,$(CHECKS)/dnr_top/scan)

# a shift with test mode low must fail, since the memories then follow the chains
.PHONY: top-scan-case-test-mode-low
top-scan-case-test-mode-low: $(TOP_CHECK_DB) $(TILE_CHECK_DB)
	@$(call export_netlist,dnr_tile,$(TILE_CHECK_DB))
	@$(call export_netlist,dnr_top,$(TOP_CHECK_DB))
	@$(call TOP_SCAN,,$(CHECKS)/dnr_top/scan_case_test_mode_low)

# no unknown control output of the top after both resets
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	@python3 scripts/reset_check.py --source $(sort $(RTL_dnr_top) $(RTL_dnr_tile)) --model $(SRAM_MODELS) \
		--out $(CHECKS)/reset/rtl \
		--simulate "$(call simulate,$(CHECKS)/reset/rtl/files.f,reset_check_tb,1)"

reset-check-netlist: $(TOP)/1_synth.v $(TILE)/1_synth.v
	@python3 scripts/reset_check.py --source $(TOP)/1_synth.v $(TILE)/1_synth.v --model $(SRAM_MODELS) \
		--out $(CHECKS)/reset/netlist \
		--simulate "$(call simulate_gates,$(CHECKS)/reset/netlist/files.f,reset_check_tb,1)"

# from an unknown and from random starts, every register at its reset value
# after both resets, no interrupt with nothing sent, and FRAMING for a
# misplaced hidden-state transfer
RESET_START := $(CHECKS)/reset_start
RESET_START_DRAWS := 1 2 3 4 5 6 7 8
reset_start = python3 scripts/reset_start.py --source $(1) --model $(SRAM_MODELS) --out $(2) \
	--draws $(RESET_START_DRAWS) --jobs $(THREADS) \
	--simulate "$(call simulate,$(2)/files.f,reset_start_tb,1)" \
	--simulate-random "$(call simulate_random_start,$(2)/files.f,reset_start_tb,dnr_top,DRAW)"

.PHONY: reset-start reset-start-case-framing
reset-start:
	@$(call reset_start,$(sort $(RTL_dnr_top) $(RTL_dnr_tile)),$(RESET_START)/rtl)

# The strip unit with its framing event left out of the reset must fail: from
# an unknown start the event then carries an unknown value out of the reset
# into the framing event's crossing.
RESET_START_CASE := $(RESET_START)/case_framing
reset-start-case-framing:
	@mkdir -p $(RESET_START_CASE)/rtl
	@sed '/if (rst) begin/,/end else begin/ s/^\( *\)ev_framing <= 1.b0;/\1;/' rtl/dnr_seq_strip.sv \
		> $(RESET_START_CASE)/rtl/dnr_seq_strip.sv
	@test "$$(diff rtl/dnr_seq_strip.sv $(RESET_START_CASE)/rtl/dnr_seq_strip.sv | grep -c '^>')" = 1 || \
		{ echo "reset start: case not made, the reset of ev_framing was not found once in rtl/dnr_seq_strip.sv"; exit 2; }
	@$(call reset_start,$(sort $(filter-out rtl/dnr_seq_strip.sv,$(RTL_dnr_top)) $(RTL_dnr_tile)) \
		$(RESET_START_CASE)/rtl/dnr_seq_strip.sv,$(RESET_START_CASE))

# SLVT share, clock gating and cells by kind of the placed or final layout
tile-mix: $(TILE_CHECK_DB)
	@python3 scripts/cell_mix.py dnr_tile --def $(TILE)/$(TILE_VIEW_SOURCE).def \
		--kinds-table $(CHECKS)/dnr_tile/cell_kinds.md

top-mix: $(TOP_CHECK_DB) $(TILE_CHECK_DB)
	@python3 scripts/cell_mix.py dnr_top --def $(TOP)/$(TOP_CHECK_SOURCE).def \
		--tile-def $(TILE)/$(TILE_VIEW_SOURCE).def --kinds-table $(CHECKS)/dnr_top/cell_kinds.md

# keep-out against the power map of the full-load run
POWER_MAP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(TILE)/views/dnr_tile.lef
power_map = python3 scripts/power_map.py --cells $(1) --top-def $(TOP)/6_final.def \
	--tile-def $(TILE)/6_final.def --lef $(POWER_MAP_LEFS)

.PHONY: power-map power-map-case-tiles power-map-case-east
power-map:
	@$(call power_map,$(POWER)/workload_cells.rpt)

# a report without the tiles' cells must fail
power-map-case-tiles:
	@grep -v 'g_tile' $(POWER)/workload_cells.rpt > $(POWER)/case_no_tiles.rpt
	@$(call power_map,$(POWER)/case_no_tiles.rpt)

# a report in which the four tiles of the field's east end draw three times
# their power must fail: the keep-out then stands far from the hottest slot
power-map-case-east:
	@awk '$$5 ~ /^g_tile\\\[[4-7]\\\]/ { $$4 = 3 * $$4 } { print }' $(POWER)/workload_cells.rpt \
		> $(POWER)/case_east.rpt
	@$(call power_map,$(POWER)/case_east.rpt)

# strip and frame cycles from the phase schedule, and the RTL's against them
THROUGHPUT_RUNS := short narrow

.PHONY: frame-cycles throughput
frame-cycles:
	@python3 model/frame_cycles.py

throughput:
	@python3 scripts/throughput.py --source $(sort $(RTL_dnr_top) $(RTL_dnr_tile)) --model $(SRAM_MODELS) \
		--out $(CHECKS)/throughput --runs $(THROUGHPUT_RUNS) \
		--build "$(call bench_build,$(CHECKS)/throughput,throughput_tb)" \
		--simulate "$(call bench_run,$(CHECKS)/throughput)"
