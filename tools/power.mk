# Power figure commands

# The build folder is resolved once, so that a run keeps to one build even
# where the link moves while it runs.
POWER_BUILD := $(or $(realpath $(BUILD)),$(BUILD))
POWER := $(POWER_BUILD)/power
POWER_NETLISTS := $(POWER_BUILD)/dnr_top/6_final.v $(POWER_BUILD)/dnr_tile/6_final.v
POWER_RUNS := workload idle halfrate
POWER_BENCH := tb/dnr_tb_source.sv tb/dnr_tb_sink.sv tb/dnr_tb_apb.sv tb/dnr_top_tb.sv
POWER_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

# activity_build(folder): the bench on the gate netlists of folder/files.f,
# with the harness that traces one window into SAIF. Underscored names are
# traced too, because the netlists' nets and cells mostly have them.
activity_build = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore \
	-Wno-fatal -Wno-lint -Wno-style --top-module dnr_top_tb --prefix Vbench --timescale 1ns/1ps \
	--x-initial unique --x-assign unique --threads 1 -j $(THREADS) \
	-Mdir $(1)/obj -o bench -f $(1)/files.f $(abspath scripts/activity_harness.cpp)

# activity_run(folder): the built bench, from a random state
activity_run = $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+1

# power_session(results): one run's power from the final netlists and
# parasitics of both levels
power_session = $(FLOW_ENV) RESULTS_DIR=$(1)/dnr_top \
	TOP_NETLIST=$(1)/dnr_top/6_final.v TOP_SPEF=$(1)/dnr_top/6_final.spef \
	TILE_NETLIST=$(1)/dnr_tile/6_final.v TILE_SPEF=$(1)/dnr_tile/6_final.spef \
	SDC_FILE=constraints/dnr_top_func.sdc \
	laypnr -threads $(THREADS) -no_init -no_splash -exit scripts/power.tcl

.PHONY: power-activity power-figures power-case-window

# activity of the bench runs over their windows, three runs side by side
power-activity:
	@python3 scripts/activity.py --out $(POWER)/activity --runs $(POWER_RUNS) \
		--netlist $(POWER_NETLISTS) --model $(POWER_MODELS) --bench $(POWER_BENCH) \
		--jobs 3 --build "$(call activity_build,$(POWER)/activity)" --simulate "$(call activity_run,$(POWER)/activity)"

# standard-cell power of each run and the ratios to the full load
power-figures: power-activity
	@python3 scripts/power_figures.py --runs $(POWER_RUNS) --activity $(POWER)/activity --out $(POWER) \
		--netlist $(POWER_NETLISTS) --session "$(call power_session,$(POWER_BUILD))"

# a run that prints no window must fail
# The resets run has no power window of its own.
power-case-window:
	@python3 scripts/activity.py --out $(POWER)/case --runs resets \
		--netlist $(POWER_NETLISTS) --model $(POWER_MODELS) --bench $(POWER_BENCH) \
		--jobs 1 --build "$(call activity_build,$(POWER)/case)" --simulate "$(call activity_run,$(POWER)/case)"
