# ---------------------------------------------------------------------------
# targets.mk
# Flat timing and target checks after sign-off
# ---------------------------------------------------------------------------

STA ?= sta

.PHONY: flat-timing flat-timing-cases targets targets-cases

# Each tool sources its script from a pipe, as in the main Makefile, so
# that an edit during a run does not break it.

# Bad cases: each must fail with the failure that it names.
# $(1) case prefix, $(2) log folder, $(3) command with its settings
define run_cases
	@mkdir -p $(2)
	@for case in tests/cases/$(1)_*.tcl; do \
	    expected=$$(sed -n 's/^set expected_failure //p' $$case); \
	    log=$(2)/$$(basename $$case .tcl).log; \
	    if BAD_CASE=$$case $(3) > $$log 2>&1; then \
	        echo "$@: $$case passed, but must fail"; exit 1; \
	    elif grep -q "^FAIL $$expected" $$log; then \
	        echo "$@: $$case fails as expected:"; grep "^FAIL $$expected" $$log; \
	    else \
	        echo "$@: $$case did not fail on $$expected:"; tail -5 $$log; exit 1; \
	    fi; \
	done
endef

# ===========================================================================
# Flat timing across the hierarchy
# ===========================================================================

# Inputs are the final netlists and extracted parasitics that sign-off
# writes for each level. %CORNER% stands for the kit's corner tag (SS, FF).
# FLAT_FROM=build/estimated takes those of the placed levels instead.
FLAT_FROM              ?= build/signoff
FLAT_TOP_NETLIST       ?= $(FLAT_FROM)/ozieri_tl/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_FROM)/rx_port/layout/final.v
FLAT_TOP_SPEF          ?= $(FLAT_FROM)/ozieri_tl/parasitics/%CORNER%.spef
FLAT_PARTITION_SPEF    ?= $(FLAT_FROM)/rx_port/parasitics/%CORNER%.spef
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_OUT               ?= build/targets/flat
FLAT_MODES             := func shift capture
FLAT_CORNERS           := slow fast
FLAT_RUNS              := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

flat_environment = TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
                   TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
                   UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) OUT=$(FLAT_OUT)

# One sta session for each mode and corner
.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-%: $(KIT_LIBS)
	@mkdir -p $(FLAT_OUT)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(flat_environment) \
	    $(STA) -threads 4 -no_init -no_splash -exit <(echo 'source scripts/flat_timing.tcl') 2>&1 | tee $(FLAT_OUT)/$*.log | grep -E '^(PASS|FAIL)'

flat-timing: $(FLAT_RUNS)
	@grep -h -E '^(PASS|FAIL) flat' $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(patsubst flat-%,%,$(run)).log)

flat-timing-cases: $(KIT_LIBS)
	$(call run_cases,flat,$(FLAT_OUT)/cases,MODE=func CORNER=slow $(flat_environment) OUT=$(FLAT_OUT)/cases \
	    $(STA) -threads 4 -no_init -no_splash -exit <(echo 'source scripts/flat_timing.tcl'))

# Netlist and parasitics estimated from a level's placed database, for a
# flat run ahead of routing. Its figures are estimates.
.PHONY: $(foreach level,$(LEVELS),estimated-$(level))
$(foreach level,$(LEVELS),estimated-$(level)): estimated-%: $(KIT_LIBS)
	@mkdir -p build/estimated/$*
	LEVEL=$* DATABASE=$(or $(ESTIMATED_DB),build/$*/place.odb) OUT=build/estimated/$* \
	    $(OPENROAD) -exit -no_init -threads 4 -log build/estimated/$*/estimated_views.log <(echo 'source scripts/estimated_views.tcl')

# ===========================================================================
# Targets that sign-off does not judge
# ===========================================================================

# The IR reports are listed as level, workload and report, one sign-off run
# for each workload.
TARGETS_PARTITION_DB   ?= build/rx_port/final.odb
TARGETS_TOP_DB         ?= build/ozieri_tl/final.odb
TARGETS_PARTITION_SPEF ?= build/signoff/rx_port/parasitics/SS.spef
TARGETS_FLAT_CLOCK     ?= $(FLAT_OUT)/func_SS.summary
TARGETS_IR_REPORTS     ?= rx_port   traffic build/signoff/rx_port/report.json \
                          rx_port   shift   build/signoff/rx_port_shift/report.json \
                          ozieri_tl traffic build/signoff/ozieri_tl/report.json \
                          ozieri_tl shift   build/signoff/ozieri_tl_shift/report.json
TARGETS_OUT            ?= build/targets

targets_environment = PARTITION_DB=$(TARGETS_PARTITION_DB) TOP_DB=$(TARGETS_TOP_DB) \
                      PARTITION_SPEF=$(TARGETS_PARTITION_SPEF) FLAT_CLOCK=$(TARGETS_FLAT_CLOCK) \
                      IR_REPORTS="$(strip $(TARGETS_IR_REPORTS))"

targets: $(KIT_LIBS)
	@mkdir -p $(TARGETS_OUT)
	$(targets_environment) $(OPENROAD) -exit -no_init -threads 4 -log $(TARGETS_OUT)/targets.log <(echo 'source scripts/targets.tcl')

targets-cases: $(KIT_LIBS)
	$(call run_cases,targets,$(TARGETS_OUT)/cases,$(targets_environment) $(OPENROAD) -exit -no_init -threads 4 <(echo 'source scripts/targets.tcl'))
