# Simulator commands

# gate_netlist(database, netlist, log): Verilog of a layout database without its physical cells
gate_netlist = $(call logged,$(3),\
	LAYOUT_DB=$(1) NETLIST=$(2) laypnr -threads $(THREADS) -no_init -no_splash -exit tools/equiv/netlist.tcl)

# simulate_gates(files, top, seed): four-state simulation of gate netlists
# with the kit's cell models. Their specify blocks give only zero delays and
# timing checks, which a functional run without delays must not apply.
simulate_gates = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# bench_build(folder, top): two-state testbench of folder/files.f, compiled
# into folder/obj/bench
bench_build = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(2) \
	-j $(THREADS) -Mdir $(1)/obj -o bench -f $(1)/files.f

# bench_run(folder): the compiled testbench
bench_run = $(1)/obj/bench

# simulate_random_start(files, top, module, draw): simulation in which every
# instance of module runs in two states from a start state drawn at random by
# the number draw, and the rest in four states
simulate_random_start = poppy sim -f $(1) --top $(2) --seed 1 --two-state=random:$(4) --two-state-module $(3)
