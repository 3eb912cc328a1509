# Flat timing commands

FLAT := $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_CONSTRAINTS := constraints

# flat_session(corner, mode, prefix, results, constraints): time the top
# with its tiles flat, from the final netlists and parasitics of both levels,
# into prefix.log and prefix_paths.txt
flat_session = $(FLOW_ENV) RESULTS_DIR=$(4)/dnr_top CORNER=$(1) MODE=$(2) \
	TOP_NETLIST=$(4)/dnr_top/6_final.v TOP_SPEF=$(4)/dnr_top/6_final.spef \
	TILE_NETLIST=$(4)/dnr_tile/6_final.v TILE_SPEF=$(4)/dnr_tile/6_final.spef \
	SDC_FILE=$(5)/dnr_top_$(2).sdc PATHS_REPORT=$(3)_paths.txt \
	laypnr -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(3).log 2>&1

# flat_results(log): figures and results of a session, or the end of its log
# if it stopped before its checks
flat_results = if grep -q '^flat timing: .* \(passed\|failed\)' $(1); then \
	grep '^flat:\|^PASS\|^FAIL' $(1); \
	else tail -n 20 $(1); echo "FAIL flat session: stopped before its checks, see $(1)"; fi

.PHONY: flat-timing

# every corner and mode on the current build
flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/figures.new
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    prefix=$(FLAT)/$$(echo $$corner | tr A-Z a-z)_$$mode; \
	    echo "flat timing: $$corner $$mode"; \
	    $(call flat_session,$$corner,$$mode,$${prefix},$(BUILD),$(FLAT_CONSTRAINTS)) || status=1; \
	    { $(call flat_results,$${prefix}.log); } | tee -a $(FLAT)/figures.new; \
	  done; \
	done; \
	mv $(FLAT)/figures.new $(FLAT)/figures.txt; \
	echo "flat timing: figures in $(FLAT)/figures.txt"; \
	grep '^FAIL' $(FLAT)/figures.txt; \
	exit $$status

# one case of tests/cases/flat_timing, at SS in functional mode
flat-timing-case-%: FORCE
	@echo "flat timing case: $*"
	@python3 tests/cases/flat_timing/make_case.py $* --results $(BUILD) --constraints $(FLAT_CONSTRAINTS) \
		--out $(FLAT)/cases/$*
	@status=0; \
	$(call flat_session,SS,func,$(FLAT)/cases/$*/ss_func,$(FLAT)/cases/$*,$(FLAT)/cases/$*/constraints) || status=1; \
	$(call flat_results,$(FLAT)/cases/$*/ss_func.log); \
	exit $$status
