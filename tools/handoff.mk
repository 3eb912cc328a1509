# Hand-off commands

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TIMING := $(BUILD)/handoff_timing


# handoff_spef(level, macro LEFs): the package's parasitics of the routed
# level, extracted by OpenROAD from its DEF. laypnr's extraction of the top
# read a scan-shift path 16.4 ps slower than sign-off's, over the package's
# tolerance; OpenROAD's gave sign-off's slack to the tenth.
handoff_spef = $(call logged,$(HANDOFF_WORK)/$(1)_spef.log,\
	FLOW_DIR=flow DEF_FILE=$(BUILD)/$(1)/6_final.def SPEF_OUT=$(HANDOFF_WORK)/$(1).spef MACRO_LEFS="$(2)" \
	openroad -threads $(THREADS) -no_init -no_splash -exit scripts/handoff_spef.tcl)

# handoff_constraints(level, mode, corner): the stand-alone constraints of one
# mode and corner, with the port budgets' reference resolved on the routed
# level with that corner alone
handoff_constraints = $(call logged,$(HANDOFF_WORK)/$(1)_$(2)_$(3)_sdc.log,\
	$(FLOW_ENV) SCRIPTS_DIR=scripts DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) MODE=$(2) CORNER=$(3) \
	SPEF_FILE=$(HANDOFF_WORK)/$(1).spef SDC_SOURCE=constraints/$(1)_$(2).sdc SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	COMMIT=$(COMMIT) WORK_DIR=$(HANDOFF_WORK)/$(1)_$(2)_$(3) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl)

# handoff_session(level, corner, mode, prefix, package): one corner and mode
# of a level, timed from the package and the kit's libraries alone, in
# OpenSTA. laypnr's timer counted an output delay from its reference
# register's early arrival with a reconvergence credit, which read the tile's
# shift setup at SS 19 ps under sign-off's; OpenSTA gave sign-off's slack.
handoff_session = $(FLOW_ENV) SCRIPTS_DIR=scripts PACKAGE_DIR=$(5) DESIGN=$(1) CORNER=$(2) MODE=$(3) \
	WORK_DIR=$(4)_work PATHS_REPORT=$(4)_paths.txt \
	sta -no_splash -exit scripts/handoff_timing.tcl > $(4).log 2>&1

# handoff_results(log): the session's figures, or the end of its log
handoff_results = if grep -q '^handoff timing: .* done' $(1); then grep '^handoff:' $(1); \
	else tail -n 20 $(1); echo "FAIL handoff session: stopped before its figures, see $(1)"; fi

HANDOFF_SESSIONS := SS:func TT:func FF:func SS:shift FF:shift

.PHONY: handoff-timing handoff-compare handoff-case-no-reference

# every level, corner and mode of the package
handoff-timing:
	@rm -rf $(HANDOFF_TIMING)
	@mkdir -p $(HANDOFF_TIMING)
	@status=0; \
	for level in dnr_tile dnr_top; do \
	  for session in $(HANDOFF_SESSIONS); do \
	    corner=$${session%%:*}; mode=$${session##*:}; \
	    prefix=$(HANDOFF_TIMING)/$${level}_$$(echo $$corner | tr A-Z a-z)_$$mode; \
	    echo "package timing: $$level $$corner $$mode"; \
	    $(call handoff_session,$${level},$${corner},$${mode},$${prefix},$(HANDOFF)) || status=1; \
	    { $(call handoff_results,$${prefix}.log); } >> $(HANDOFF_TIMING)/figures.txt; \
	  done; \
	done; \
	grep 'wns\|FAIL' $(HANDOFF_TIMING)/figures.txt; \
	exit $$status

# package slack against each level's sign-off
handoff-compare:
	@python3 scripts/handoff_compare.py --figures $(HANDOFF_TIMING)/figures.txt --signoff $(BUILD)/signoff \
		--out $(HANDOFF_TIMING)/compare.txt

# The comparison must fail on constraints whose port delays count from the
# clock port instead of their reference register.
handoff-case-no-reference:
	@echo "package timing case: reference pins dropped"
	@rm -rf $(HANDOFF_TIMING)/case
	@mkdir -p $(HANDOFF_TIMING)/case/package/dnr_tile
	@cp $(HANDOFF)/dnr_tile/dnr_tile.v $(HANDOFF)/dnr_tile/dnr_tile.spef $(HANDOFF_TIMING)/case/package/dnr_tile/
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/dnr_tile/dnr_tile_func_ss.sdc \
		> $(HANDOFF_TIMING)/case/package/dnr_tile/dnr_tile_func_ss.sdc
	@$(call handoff_session,dnr_tile,SS,func,$(HANDOFF_TIMING)/case/ss_func,$(HANDOFF_TIMING)/case/package) || true
	@{ $(call handoff_results,$(HANDOFF_TIMING)/case/ss_func.log); } > $(HANDOFF_TIMING)/case/figures.txt
	@python3 scripts/handoff_compare.py --figures $(HANDOFF_TIMING)/case/figures.txt --signoff $(BUILD)/signoff \
		--only dnr_tile:func:SS
