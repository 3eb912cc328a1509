# Flat timing commands

FLAT := $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_CONSTRAINTS := constraints

# Inputs of a session: the flow's final netlists and parasitics by default,
# or with FLAT_SOURCE=signoff those that the sign-off runs exported and
# extracted, which both levels' own sign-off timed.
FLAT_SOURCE := flow
SIGNOFF_OUT := $(BUILD)/signoff

# flow_inputs(results): the flow's netlists and parasitics under results
flow_inputs = TOP_NETLIST=$(1)/dnr_top/6_final.v TOP_SPEF=$(1)/dnr_top/6_final.spef \
	TILE_NETLIST=$(1)/dnr_tile/6_final.v TILE_SPEF=$(1)/dnr_tile/6_final.spef

# signoff_inputs(corner): the sign-off's netlists and parasitics of a corner
signoff_inputs = TOP_NETLIST=$(SIGNOFF_OUT)/dnr_top/layout/final.v TOP_SPEF=$(SIGNOFF_OUT)/dnr_top/parasitics/$(1).spef \
	TILE_NETLIST=$(SIGNOFF_OUT)/dnr_tile/layout/final.v TILE_SPEF=$(SIGNOFF_OUT)/dnr_tile/parasitics/$(1).spef

FLAT_TIMER_HOOK := tools/flat_hook.tcl

flat_inputs = $(if $(filter signoff,$(FLAT_SOURCE)),$(call signoff_inputs,$(1)),$(call flow_inputs,$(BUILD)))

# flat_session(corner, mode, prefix, inputs, constraints): time the top with
# its tiles flat into prefix.log and prefix_paths.txt. The timer takes the
# inputs of a gate one by one, as the sign-off's does.
flat_session = $(FLOW_ENV) RESULTS_DIR=$(BUILD)/dnr_top CORNER=$(1) MODE=$(2) $(4) \
	SDC_FILE=$(5)/dnr_top_$(2).sdc PATHS_REPORT=$(3)_paths.txt WORK_DIR=$(3)_work \
	TIMER_HOOK=$(FLAT_TIMER_HOOK) \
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
	    echo "flat timing: $$corner $$mode from the $(FLAT_SOURCE)'s netlists and parasitics"; \
	    $(call flat_session,$$corner,$$mode,$${prefix},$(call flat_inputs,$$corner),$(FLAT_CONSTRAINTS)) || status=1; \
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
	$(call flat_session,SS,func,$(FLAT)/cases/$*/ss_func,$(call flow_inputs,$(FLAT)/cases/$*),$(FLAT)/cases/$*/constraints) || status=1; \
	$(call flat_results,$(FLAT)/cases/$*/ss_func.log); \
	exit $$status

# The comparison must fail on a flat run in the router's default timer, which
# counts inputs that switch together where the levels' sign-off does not.
.PHONY: flat-compare-case-joint
flat-compare-case-joint: FLAT_TIMER_HOOK :=
flat-compare-case-joint:
	@echo "flat compare case: joint inputs counted"
	@mkdir -p $(FLAT)/cases/joint
	@cp $(FLAT)/ss_shift.log $(FLAT)/ff_func.log $(FLAT)/ff_shift.log $(FLAT)/cases/joint/
	@$(call flat_session,SS,func,$(FLAT)/cases/joint/ss_func,$(call signoff_inputs,SS),$(FLAT_CONSTRAINTS)) || true
	@python3 scripts/flat_compare.py --flat $(FLAT)/cases/joint --signoff $(SIGNOFF_OUT)
