# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views for chip integration
# ---------------------------------------------------------------------------

.PHONY: handoff handoff-check handoff-cases handoff-ir handoff-ir-cases $(foreach level,$(LEVELS),handoff-$(level))

HANDOFF              := build/handoff
HANDOFF_CORNERS      := SS TT FF
HANDOFF_MODES        := func shift capture
HANDOFF_WORKLOADS    := traffic shift
HANDOFF_LIB_rx_port   := SS TT FF
HANDOFF_LIB_ozieri_tl := SS FF

# The top's layout holds the partition's, and its timing views read the
# partition's hand-off views of the same corner.
HANDOFF_SOURCES_rx_port   := build/rx_port/final.odb build/rx_port/final.gds
HANDOFF_SOURCES_ozieri_tl := build/ozieri_tl/final.odb build/ozieri_tl/final.gds build/rx_port/final.gds

# Sign-off configuration of each workload
workload_config = signoff/$(1)$(if $(filter shift,$(2)),_shift).toml

# ===========================================================================
# Source records
# ===========================================================================

# The views depend on a stamp of the final files, not on the files
# themselves, so that the hand-off never starts the flow. A missing or empty
# final file stops the hand-off here.
$(HANDOFF)/%/sources.stamp: FORCE
	@for file in $(HANDOFF_SOURCES_$*); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty, build it with make $*-gds"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_SOURCES_$*),$(OPENROAD) -version)

# Each view gets a record of the files that it was written from, VIEW.source
# beside it and, in a text view, the same lines as a comment at its top.
RECORD := scripts/handoff_record.sh

# One OpenROAD session on a level's final database
# $(1) level, $(2) view, $(3) log name, $(4) further settings
handoff_session = LEVEL=$(1) VIEW=$(2) DATABASE=build/$(1)/final.odb $(4) \
    $(OPENROAD) -exit -no_init -threads 4 -log $(HANDOFF)/$(1)/$(3).log <(echo 'source scripts/handoff_views.tcl')

# ===========================================================================
# Views of one level
# ===========================================================================

define handoff_rules

# ---- layout ---------------------------------------------------------------
# The flow's GDS already holds the fillers of every flavour and, at the top,
# the partition's layout. The kit has no metal fill.
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/sources.stamp
	$(RECORD) begin $$@ $(HANDOFF_SOURCES_$(1))
	cp build/$(1)/final.gds $$@.partial
	$(RECORD) seal $$@

# ---- abstract -------------------------------------------------------------
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/sources.stamp scripts/handoff_views.tcl
	$(RECORD) begin $$@ build/$(1)/final.odb
	$$(call handoff_session,$(1),abstract,abstract,OUT=$$@.partial)
	$(RECORD) seal $$@ '#'

# ---- netlists -------------------------------------------------------------
# As built, with supply pins, and without the cells that have no signal pin
# (fillers, taps), for simulation.
$(foreach kind,built pg sim,$(HANDOFF)/$(1)/$(1)_$(kind).v) &: $(HANDOFF)/$(1)/sources.stamp scripts/handoff_views.tcl
	for kind in built pg sim; do $(RECORD) begin $(HANDOFF)/$(1)/$(1)_$$$$kind.v build/$(1)/final.odb || exit 1; done
	$$(call handoff_session,$(1),netlist,netlist,OUT=$(HANDOFF)/$(1)/$(1))
	for kind in built pg sim; do $(RECORD) seal $(HANDOFF)/$(1)/$(1)_$$$$kind.v // || exit 1; done

# ---- parasitics -----------------------------------------------------------
# Sign-off extracts its three corners with the kit's one rule file, so one
# extraction is written under each corner's name.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF)/$(1)/sources.stamp scripts/handoff_views.tcl
	for corner in $(HANDOFF_CORNERS); do $(RECORD) begin $(HANDOFF)/$(1)/$(1)_$$$$corner.spef build/$(1)/final.odb || exit 1; done
	$$(call handoff_session,$(1),parasitics,parasitics,OUT=$(HANDOFF)/$(1)/$(1) CORNERS="$(HANDOFF_CORNERS)")
	for corner in $(HANDOFF_CORNERS); do $(RECORD) seal $(HANDOFF)/$(1)/$(1)_$$$$corner.spef // || exit 1; done

# ---- timing models --------------------------------------------------------
# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output. The session also writes the clock arrival at the
# level's registers, which heads the model.
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/$(1)/sources.stamp $(HANDOFF)/$(1)/$(1)_%.spef scripts/handoff_views.tcl $$(KIT_LIBS) \
                            $(if $(filter ozieri_tl,$(1)),$(HANDOFF)/rx_port/rx_port_%.lib constraints/ozieri_tl/handoff_views.sdc,constraints/ozieri_tl/rx_port_views.sdc)
	$(RECORD) begin $$@ build/$(1)/final.odb
	$$(call handoff_session,$(1),liberty,liberty_$$*,CORNER=$$* SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef OUT=$$@.partial CLOCK=$$@.clock)
	@test -s $$@.clock || { echo "handoff: the session wrote no clock arrival for $$@"; exit 1; }
	$(RECORD) seal $$@ '/*' '*/' $$@.clock

# ---- constraints ----------------------------------------------------------
# The mode constraints as the flow and sign-off read them
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc
	$(RECORD) begin $$@ $$<
	cp $$< $$@.partial
	$(RECORD) seal $$@ '#'

HANDOFF_VIEWS_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
                      $(foreach kind,built pg sim,$(HANDOFF)/$(1)/$(1)_$(kind).v) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                      $(foreach corner,$(HANDOFF_LIB_$(1)),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) \
                      $(foreach workload,$(HANDOFF_WORKLOADS),$(HANDOFF)/$(1)/$(1)_ir_$(workload).txt)

# ---- IR reports -----------------------------------------------------------
# The sign-off command's own power and drop checks, one run a workload. Its
# exit status is not taken: a drop over the limit still makes a report, and
# a run that could not measure leaves figures out, which the report fails on.
# Each workload's runs share a folder, where the top's run finds the
# partition's run of the same workload.
$(foreach workload,$(HANDOFF_WORKLOADS),$(HANDOFF)/signoff/$(workload)/$(1)/report.json): \
$(HANDOFF)/signoff/%/$(1)/report.json: $(HANDOFF)/$(1)/sources.stamp \
        $(if $(filter ozieri_tl,$(1)),$(HANDOFF)/signoff/%/rx_port/report.json)
	rm -rf $$(@D) && mkdir -p $$(dir $$(@D))
	-$(SIGNOFF) run $$(call workload_config,$(1),$$*) -j 4 --only power,ir --out $$(@D) > $$(@D).log 2>&1
	@mkdir -p $$(@D) && cp $$(@D).log $$(@D)/signoff.log
	@tail -3 $$(@D).log

$(HANDOFF)/$(1)/$(1)_ir_%.txt: $(HANDOFF)/signoff/%/$(1)/report.json scripts/handoff_ir.tcl
	$(RECORD) begin $$@ build/$(1)/final.odb $$<
	LEVEL=$(1) WORKLOAD=$$* REPORT=$$< DATABASE=build/$(1)/final.odb OUT=$$@.partial \
	    $(if $(filter ozieri_tl,$(1)),PARTITION_REPORT=$(HANDOFF)/signoff/$$*/rx_port/report.json) tclsh scripts/handoff_ir.tcl
	$(RECORD) seal $$@ '#'

handoff-$(1): $$(HANDOFF_VIEWS_$(1))

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# ===========================================================================
# Boundary budgets
# ===========================================================================

# The budgets of the top's ports toward the flit layer and the ring stop,
# from the specification's limits and the mode constraints, with the clock
# arrival that both neighbours are balanced to.
HANDOFF_BUDGET_INPUTS := signoff/ozieri_tl.limits.toml signoff/ozieri_tl.base.toml \
                         $(foreach mode,$(HANDOFF_MODES),constraints/ozieri_tl/$(mode).sdc)
HANDOFF_BUDGET_CLOCKS := $(foreach corner,$(HANDOFF_LIB_ozieri_tl),$(HANDOFF)/ozieri_tl/ozieri_tl_$(corner).lib.clock)

$(HANDOFF)/ozieri_tl/ozieri_tl_budgets.txt: $(HANDOFF_BUDGET_INPUTS) scripts/handoff_budgets.py \
                                            $(foreach corner,$(HANDOFF_LIB_ozieri_tl),$(HANDOFF)/ozieri_tl/ozieri_tl_$(corner).lib)
	$(RECORD) begin $@ build/ozieri_tl/final.odb $(HANDOFF_BUDGET_INPUTS)
	python3 scripts/handoff_budgets.py --limits signoff/ozieri_tl.limits.toml signoff/ozieri_tl.base.toml \
	    --sdc $(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/ozieri_tl/$(mode).sdc) \
	    --clock $(HANDOFF_BUDGET_CLOCKS) --out $@.partial
	$(RECORD) seal $@ '#'

HANDOFF_VIEWS_ozieri_tl += $(HANDOFF)/ozieri_tl/ozieri_tl_budgets.txt

# ===========================================================================
# Hand-off
# ===========================================================================

# Every view is listed with the file that it must come from, so that the
# check finds a view that is missing, empty, changed since its record or
# written from another database than the final one of its level.
source_of = $(if $(filter %.sdc,$(1)),constraints/$(word 3,$(subst /, ,$(1)))/$(patsubst $(word 3,$(subst /, ,$(1)))_%,%,$(notdir $(1))),build/$(word 3,$(subst /, ,$(1)))/final.odb)
HANDOFF_PAIRS = $(foreach view,$(HANDOFF_VIEWS_rx_port) $(HANDOFF_VIEWS_ozieri_tl),$(view) $(call source_of,$(view)))

handoff-check:
	@HANDOFF_PAIRS="$(HANDOFF_PAIRS)" tclsh scripts/handoff_check.tcl

handoff: handoff-rx_port handoff-ozieri_tl
	@$(MAKE) --no-print-directory handoff-check

handoff-cases:
	$(call run_cases,handoff,$(HANDOFF)/cases,HANDOFF_PAIRS="$(HANDOFF_PAIRS)" tclsh scripts/handoff_check.tcl)

# The IR report script alone, on the sign-off reports as they are
handoff-ir: $(foreach level,$(LEVELS),$(foreach workload,$(HANDOFF_WORKLOADS),$(HANDOFF)/$(level)/$(level)_ir_$(workload).txt))

handoff-ir-cases:
	$(call run_cases,ir_report,$(HANDOFF)/cases,LEVEL=rx_port WORKLOAD=traffic REPORT=$(HANDOFF)/signoff/traffic/rx_port/report.json \
	    DATABASE=build/rx_port/final.odb OUT=$(HANDOFF)/cases/ir.txt tclsh scripts/handoff_ir.tcl)
