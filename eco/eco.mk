# Band mask ECO

ECO_BUILD   ?= build/spd_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_ADDED   := $(shell find eco/files -type f 2>/dev/null | sort)
ECO_FROZEN  := $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
ECO_INPUTS  := $(ECO_FROZEN) $(ECO_PATCHES) $(ECO_ADDED) eco/eco.mk

# The copy's RTL, under the frozen file list's names
ECO_FILE_LIST := $(ECO_BUILD)/files.f
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-model eco-bench eco-bench-selftest eco-refresh

eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.stamp: $(ECO_INPUTS) FORCE
	$(call stamp,eco sources,$(ECO_INPUTS))

# Copy the frozen sources, apply every patch without fuzz, then add the new files.
# A patch that does not apply leaves its .rej file in the copy, with every other patch applied, for the rebase.
$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	rm -rf $(ECO_SRC)/model/__pycache__
	cp -r eco/files/. $(ECO_SRC)/
	@failed=""; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco-sources: applying $$patch"; \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || failed="$$failed $$patch"; \
	done; \
	for patch in $$failed; do \
	    echo "eco-sources: FAIL $$patch does not apply cleanly to the frozen sources" >&2; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "eco-sources: rebase in $(ECO_SRC), remove the .rej files, then run make eco-refresh" >&2; \
	    exit 1; \
	fi
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_FILE_LIST)
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches and $(words $(ECO_ADDED)) new files in $(ECO_SRC)"
	touch $@

$(ECO_RTL_FILES) $(ECO_FILE_LIST): $(ECO_BUILD)/sources.done ;

# Rewrite the patches and the new files from an edited copy
eco-refresh:
	bash eco/refresh_patches.sh $(ECO_SRC)

# Synthesis of the copy, with the base's recipe and settings
ECO_SYNTH_DIR    := $(ECO_BUILD)/synth
ECO_SYNTH_INPUTS := $(ECO_FILE_LIST) $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk \
                    $(LIB_SLOW) $(TECH_LEF) $(CELL_LEFS)

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_VERSION) $(TOP) $(SDC_FUNC) threads=$(THREADS),$(ECO_SYNTH_INPUTS))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/synth.stamp
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_FILE_LIST),$(SDC_FUNC))

# Model self-checks of the copy, then the copy's cases regenerated: the locked ones must equal the frozen
# tree's byte for byte, and the ECO's own must equal the ones in eco/files
eco-model: $(ECO_BUILD)/sources.done
	cd $(ECO_SRC) && $(MODEL_RUN) -m pytest -p no:cacheprovider -q model/test_model.py
	@for file in tests/cases/*.hex; do \
	    cmp $$file $(ECO_SRC)/$$file || { echo "eco-model: FAIL $(ECO_SRC)/$$file differs from the locked case"; exit 1; }; \
	done
	@echo "eco-model: the copy holds the $(words $(wildcard tests/cases/*.hex)) locked case files unchanged"
	cd $(ECO_SRC) && $(MODEL_RUN) model/gen_cases.py --check

# The ECO's runs of the copy's bench under the simulator, at both grades' periods
ECO_BENCH_DIR  := $(ECO_BUILD)/bench
ECO_BENCH_RUNS ?= regs
ECO_PERIODS    ?= 6.66 7.52
ECO_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_MODELS     := $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(ECO_KIT)/sg13g2_sram/verilog/$(SRAM).v \
                  $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call eco_simulate,OUT_DIR,RTL_FILE_LIST): each run at each period, a line of verdict a run, and the
# number of runs that did not pass in OUT_DIR/failed
define eco_simulate
	mkdir -p $(1)
	{ echo "-DFUNCTIONAL"; printf '%s\n' $(ECO_MODELS); grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*#' $(2); \
	  printf '%s\n' $(ECO_SRC)/tb/spd_tb_pkg.sv $(ECO_SRC)/tb/spd_tb.sv; } > $(1)/files.f
	@failed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	    for period in $(ECO_PERIODS); do \
	        log=$(1)/$$run.$$period.log; \
	        echo "eco-bench: +test=$$run at $$period ns, log in $$log"; \
	        status=0; \
	        timeout 900 $(SIM_RUN) -f $(1)/files.f --top spd_tb +test=$$run \
	            +cases=$(ECO_SRC)/tests/cases +period_ns=$$period > $$log 2>&1 || status=$$?; \
	        grep -E "^ERROR|records checked|checks, .* errors" $$log | head -n 12 || true; \
	        if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	            echo "eco-bench: +test=$$run at $$period ns: BENCH PASS"; \
	        else \
	            echo "eco-bench: +test=$$run at $$period ns: FAIL (exit $$status)"; \
	            failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done; \
	echo $$failed > $(1)/failed
endef

eco-bench: $(ECO_BUILD)/sources.done
	$(call eco_simulate,$(ECO_BENCH_DIR),$(ECO_FILE_LIST))
	@test "$$(cat $(ECO_BENCH_DIR)/failed)" = 0

# The same runs must fail on the frozen RTL, which has no BAND register
ECO_BENCH_BAD := $(ECO_BENCH_DIR)_selftest
eco-bench-selftest: $(ECO_BUILD)/sources.done
	@echo "eco-bench-selftest: the ECO's runs on the frozen RTL"
	$(call eco_simulate,$(ECO_BENCH_BAD),$(FILE_LIST))
	@test "$$(cat $(ECO_BENCH_BAD)/failed)" = $(words $(foreach run,$(ECO_BENCH_RUNS),$(ECO_PERIODS))) \
	    || { echo "eco-bench-selftest: a run passed on the frozen RTL"; exit 1; }
	@for log in $(ECO_BENCH_BAD)/*.log; do \
	    grep -q "address 0x0a reads" $$log || { echo "eco-bench-selftest: $$log failed for another reason"; exit 1; }; \
	done
	@for log in $(ECO_BENCH_BAD)/regs.*.log; do \
	    [ -f $$log ] || continue; \
	    awk '/records checked/ && $$5 != $$7 { found = 1 } END { exit !found }' $$log \
	        || { echo "eco-bench-selftest: $$log gave the expected records in every case"; exit 1; }; \
	    grep "records checked" $$log; \
	done
	@echo "eco-bench-selftest: every run failed as expected"
