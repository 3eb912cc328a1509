# Memory clock and hold figures

# A layout database of the top and its parasitics; another layout, such as
# an earlier release's, is given on make's command line.
MEMORY_DB := $(TOP)/6_final.odb
MEMORY_SPEF := $(TOP)/6_final.spef
MEMORY_REPORT := $(BUILD)/checks/dnr_top/memory_timing.txt

.PHONY: memory-timing

# each memory's clock arrival, slacks and hold buffers, and the top's hold buffers
memory-timing: $(MEMORY_DB)
	@mkdir -p $(dir $(MEMORY_REPORT))
	@$(call logged,$(MEMORY_REPORT).log,\
		$(FLOW_ENV) DESIGN=dnr_top RESULTS_DIR=$(TOP) DATABASE=$(MEMORY_DB) SPEF=$(MEMORY_SPEF) SDC_FILE=$(SDC_dnr_top) \
		laypnr -threads $(THREADS) -no_init -no_splash -exit scripts/memory_timing.tcl)
	@grep '^memory timing:' $(MEMORY_REPORT).log | tee $(MEMORY_REPORT)
