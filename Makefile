# ---------------------------------------------------------------------------
# Makefile
# Flow stages, early sign-off and continuous integration
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS        ?= yosys
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
export FLOW_HOME

LEVELS       := rx_port ozieri_tl

.PHONY: all synth place early early-rx_port early-ozieri_tl ci check-floorplan rx_port-views pictures FORCE \
             signoff signoff-rx_port signoff-rx_port_shift signoff-ozieri_tl signoff-ozieri_tl_shift model
.DELETE_ON_ERROR:

all: place

# ===========================================================================
# Kit copies
# ===========================================================================

# Yosys reads no gzipped Liberty, so the gzipped views get run-time copies.
KIT_ZIPPED := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_211120.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_220122.lib.gz)
KIT_LIBS   := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,build/kit/%,$(KIT_ZIPPED))

build/kit/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.partial && mv $@.partial $@

# Layout views of the cells and macros
VT_TAGS            := L R SL
KIT_GDS            := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
rx_port_MACROS     := fakeregfile_128x64 fakeram7_64x256
ozieri_tl_MACROS   := fakeram_256x64
ozieri_tl_GDS_EXTRA := build/rx_port/final.gds
level_lefs          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,$(VT_TAGS),$(abspath $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)) \
                      $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                      $(if $(filter ozieri_tl,$(1)),$(abspath build/rx_port/views/rx_port.lef))

# ===========================================================================
# Content stamps
# ===========================================================================

# A stage reruns when the content of its inputs changes. Each stamp lists the
# hashes of the files and the tool version, and is rewritten only when that
# list differs, so a fresh checkout with new file dates reruns nothing.
# $(1) files, $(2) tool
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2) 2>&1 | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

design_json  = $(or $(DESIGN_JSON_$(1)),designs/$(1).json)
design_files = $(shell jq -r '.files[]' $(call design_json,$(1)))

# ===========================================================================
# Flow stages of one level
# ===========================================================================

# OpenROAD reads its main script while it runs, so an edit during a run
# breaks that run. Each stage sources its script instead, which Tcl reads
# whole at the start.
define level_rules

$(1)_SETUP := flow/kit.tcl flow/stage.tcl flow/$(1)/setup.tcl

build/$(1)/synth.stamp: $$(KIT_LIBS) FORCE
	$$(call stamp,$$($(1)_SETUP) flow/synth.tcl $$(call design_json,$(1)) $$(call design_files,$(1)),$(YOSYS) -V)

build/$(1)/synth.v: build/$(1)/synth.stamp
	LEVEL=$(1) DESIGN_JSON=$$(call design_json,$(1)) $(YOSYS) -q -l build/$(1)/synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" build/$(1)/synth_stat.txt | head -4

# Every stage reads the partition's timing views with the kit, but only the
# tree and later stages are redone when they change (order-only here).
build/$(1)/floorplan.stamp: build/$(1)/synth.v $$($(1)_BLOCK_LEF) FORCE | $$($(1)_BLOCK_TIMING)
	$$(call stamp,$$($(1)_SETUP) $$< flow/floorplan.tcl flow/scan.tcl flow/$(1)/floorplan.tcl $$(wildcard flow/$(1)/outline.tcl) $$($(1)_BLOCK_LEF),$(OPENROAD) -version)

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/floorplan.log <(echo 'source flow/floorplan.tcl')

build/$(1)/pdn.stamp: build/$(1)/floorplan.odb FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/pdn.tcl $$(wildcard flow/$(1)/grid.tcl),$(OPENROAD) -version)

build/$(1)/pdn.odb: build/$(1)/pdn.stamp
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/pdn.log <(echo 'source flow/pdn.tcl')

build/$(1)/place.stamp: build/$(1)/pdn.odb $$($(1)_PLACE_TIMING) FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/place.tcl flow/fence.tcl flow/scan.tcl flow/$(1)/eco.tcl $$($(1)_PLACE_TIMING) $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/place.odb: build/$(1)/place.stamp
	LEVEL=$(1) $$(if $$($(1)_PLACE_TIMING),BLOCK_VIEWS=$$($(1)_PLACE_VIEWS)) $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/place.log <(echo 'source flow/place.tcl')

build/$(1)/gpl.stamp: build/$(1)/pdn.odb FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/place.tcl flow/scan.tcl $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/gpl.odb: build/$(1)/gpl.stamp
	LEVEL=$(1) STAGE=gpl $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/gpl.log <(echo 'source flow/place.tcl')

build/$(1)/cts.stamp: build/$(1)/place.odb $$($(1)_BLOCK_TIMING) $$($(1)_CLOCK_INPUTS) FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/cts.tcl flow/fence.tcl flow/hold.tcl flow/power.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/groups.tcl) $$($(1)_BLOCK_TIMING) $$($(1)_CLOCK_INPUTS) $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/cts.odb: build/$(1)/cts.stamp
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/cts.log <(echo 'source flow/cts.tcl')

build/$(1)/grt.stamp: build/$(1)/cts.odb $$($(1)_BLOCK_TIMING) $$($(1)_CLOCK_INPUTS) FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/route.tcl flow/fence.tcl $$(wildcard flow/$(1)/grt.tcl flow/$(1)/groups.tcl) $$($(1)_BLOCK_TIMING) $$($(1)_CLOCK_INPUTS) $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/grt.odb: build/$(1)/grt.stamp
	LEVEL=$(1) STAGE=grt $(OPENROAD) -exit -no_init -threads 8 -log build/$(1)/grt.log <(echo 'source flow/route.tcl')

build/$(1)/route.stamp: build/$(1)/grt.odb FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/route.tcl,$(OPENROAD) -version)

build/$(1)/route.odb: build/$(1)/route.stamp
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 8 -log build/$(1)/route.log <(echo 'source flow/route.tcl')

# The ECO extracts the routed database in a session of its own, since
# extraction drops the router's patches from the database that it reads.
build/$(1)/eco.stamp: build/$(1)/route.odb $$($(1)_BLOCK_TIMING) FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/route_eco.tcl flow/hold.tcl flow/power.tcl $$($(1)_BLOCK_TIMING) $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/eco.odb: build/$(1)/eco.stamp
	LEVEL=$(1) STAGE=extract $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/eco_extract.log <(echo 'source flow/route_eco.tcl')
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 8 -log build/$(1)/eco.log <(echo 'source flow/route_eco.tcl')

# The trim swaps flavours on the extracted ECO database, whose wires it
# keeps, so it reads the ECO's SPEF.
build/$(1)/trim.stamp: build/$(1)/eco.odb $$($(1)_BLOCK_TIMING) FORCE
	$$(call stamp,$$($(1)_SETUP) $$< build/$(1)/eco.spef flow/trim.tcl flow/$(1)/trim.tcl $$($(1)_BLOCK_TIMING) $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/trim.odb: build/$(1)/trim.stamp
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/trim.log <(echo 'source flow/trim.tcl')

build/$(1)/final.stamp: build/$(1)/trim.odb $$($(1)_BLOCK_TIMING) FORCE
	$$(call stamp,$$($(1)_SETUP) $$< flow/final.tcl $$($(1)_BLOCK_TIMING) $$(wildcard constraints/$(1)/*.sdc),$(OPENROAD) -version)

build/$(1)/final.odb: build/$(1)/final.stamp
	LEVEL=$(1) $(OPENROAD) -exit -no_init -threads 4 -log build/$(1)/final.log <(echo 'source flow/final.tcl')

# The layout is streamed by the platform's own merge script, with a run-time
# technology file that names every LEF by its full path.
build/$(1)/final.gds: build/$(1)/final.odb $$($(1)_GDS_EXTRA)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output build/$(1)/klayout.lyt --reference-dir build/$(1) --lef-files $$(call level_lefs,$(1))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	    -rd in_files="$$(KIT_GDS) $$($(1)_GDS_EXTRA)" -rd seal_file="" -rd out_file=$$@ \
	    -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; rm -f $$@; exit 1; }

$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-place: build/$(1)/place.odb
$(1)-cts: build/$(1)/cts.odb
$(1)-grt: build/$(1)/grt.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-trim: build/$(1)/trim.odb
$(1)-final: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds

# Cell count by unit, from a hierarchical pass that leaves no netlist
$(1)-units: $$(KIT_LIBS)
	LEVEL=$(1) SYNTH_BY_UNIT=1 DESIGN_JSON=$$(call design_json,$(1)) $(YOSYS) -q -l build/$(1)/synth_units.log -c flow/synth.tcl

endef

# ===========================================================================
# Partition views for the top
# ===========================================================================

# The top reads the partition as an abstract and one timing view a corner,
# each corner written in a session of its own. The views come from the
# routed partition unless RX_PORT_VIEW_DB names an earlier stage.
# The abstract enters at the top's floorplan. The timing views enter at its
# tree, where the groups are balanced to the partition's insertion delay,
# and at each later stage, so new views of the routed partition redo the
# top from its tree, not from its placement.
RX_PORT_VIEW_DB        ?= build/rx_port/final.odb
VIEW_CORNERS           := slow typical fast
ozieri_tl_BLOCK_LEF    := build/rx_port/views/rx_port.lef
ozieri_tl_BLOCK_TIMING := $(foreach corner,$(VIEW_CORNERS),build/rx_port/views/rx_port_$(corner).lib)
ozieri_tl_BLOCK_VIEWS  := $(ozieri_tl_BLOCK_LEF) $(ozieri_tl_BLOCK_TIMING)
VIEW_INPUTS           := $(RX_PORT_VIEW_DB) flow/kit.tcl flow/rx_port/setup.tcl \
                         flow/ozieri_tl/rx_port_views.tcl

build/rx_port/views/rx_port.lef: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW=abstract VIEW_DB=$(RX_PORT_VIEW_DB) $(OPENROAD) -exit -no_init -threads 4 -log build/rx_port/views/abstract.log <(echo 'source flow/ozieri_tl/rx_port_views.tcl')

build/rx_port/views/rx_port_%.lib: $(VIEW_INPUTS) constraints/ozieri_tl/rx_port_views.sdc
	@mkdir -p $(@D)
	VIEW=$* VIEW_DB=$(RX_PORT_VIEW_DB) $(OPENROAD) -exit -no_init -threads 4 -log build/rx_port/views/$*.log <(echo 'source flow/ozieri_tl/rx_port_views.tcl')

# The top places with ideal clocks, and reads the slow view of the placed
# partition, whose clocks are ideal too (flow/ozieri_tl/setup.tcl).
ozieri_tl_PLACE_VIEWS  := build/rx_port/views_place/rx_port_%s.lib
ozieri_tl_PLACE_TIMING := build/rx_port/views_place/rx_port_slow.lib

build/rx_port/views_place/rx_port_slow.lib: build/rx_port/place.odb flow/kit.tcl flow/rx_port/setup.tcl \
                                           flow/ozieri_tl/rx_port_views.tcl constraints/ozieri_tl/rx_port_views.sdc
	@mkdir -p $(@D)
	VIEW=slow VIEW_DB=$< VIEW_OUT=$(@D) $(OPENROAD) -exit -no_init -threads 4 -log $(@D)/slow.log <(echo 'source flow/ozieri_tl/rx_port_views.tcl')

# The slow view's session also writes the partition's mean insertion delay.
ozieri_tl_CLOCK_INPUTS := build/rx_port/views/rx_port_insertion.tcl
build/rx_port/views/rx_port_insertion.tcl: build/rx_port/views/rx_port_slow.lib

rx_port-views: $(ozieri_tl_BLOCK_VIEWS)

# Placed layout pictures for the run records, about 500 pixels wide
runs/%_place.png: build/%/place.odb flow/ozieri_tl/picture.tcl
	DATABASE=$< PICTURE=$@ MICRONS_PER_PIXEL=$(if $(filter ozieri_tl,$*),2,0.5) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads 4 <(echo 'source flow/ozieri_tl/picture.tcl')

# Routed layout pictures, with the signal wires
runs/%_final.png: build/%/final.odb flow/ozieri_tl/picture.tcl
	DATABASE=$< PICTURE=$@ ROUTED=1 MICRONS_PER_PIXEL=$(if $(filter ozieri_tl,$*),2,0.5) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -threads 4 <(echo 'source flow/ozieri_tl/picture.tcl')

# Global routing congestion maps, from the database after global routing.
# The global router fills the map only in a session with the GUI.
runs/%_congestion.png: build/%/grt.odb flow/ozieri_tl/picture.tcl scripts/heatmap_png.py
	LEVEL=$* DATABASE=$< HEATMAP=build/$*/congestion.csv CONGESTION=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -threads 4 <(echo 'source flow/ozieri_tl/picture.tcl; exit')
	python3 scripts/heatmap_png.py build/$*/congestion.csv $@ $(if $(filter ozieri_tl,$*),2,0.5)

pictures: runs/ozieri_tl_place.png runs/rx_port_final.png runs/ozieri_tl_final.png

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include scripts/checks.mk
include scripts/targets.mk
include scripts/handoff.mk

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)
place: build/rx_port/place.odb

# ===========================================================================
# Early sign-off
# ===========================================================================

# The partition is judged on its placed database, the top on its netlist.
early-rx_port: build/rx_port/place.odb
	$(SIGNOFF) run signoff/rx_port.toml -j 4 --early $< --out build/signoff/rx_port.early

early-ozieri_tl: build/ozieri_tl/synth.v
	$(SIGNOFF) run signoff/ozieri_tl.toml -j 4 --early $< --out build/signoff/ozieri_tl.early

early: early-rx_port early-ozieri_tl

# CI judges the partition after global placement and legalization, without
# the repair passes, which take most of the placement stage's time.
ci-early-rx_port: build/rx_port/gpl.odb
	$(SIGNOFF) run signoff/rx_port.toml -j 4 --early $< --out build/signoff/rx_port.early

# ===========================================================================
# Sign-off
# ===========================================================================

# The fabric configuration of each level runs every check. The shift
# configuration differs only in its power workload, so it runs the power
# and drop checks alone, in a folder of its own.
signoff-rx_port: build/rx_port/final.gds
	$(SIGNOFF) run signoff/rx_port.toml -j 8 --out build/signoff/rx_port

signoff-rx_port_shift: build/rx_port/final.gds
	$(SIGNOFF) run signoff/rx_port_shift.toml -j 4 --only power,ir --out build/signoff/rx_port_shift

signoff-ozieri_tl: build/ozieri_tl/final.gds
	$(SIGNOFF) run signoff/ozieri_tl.toml -j 8 --out build/signoff/ozieri_tl

signoff-ozieri_tl_shift: build/ozieri_tl/final.gds
	$(SIGNOFF) run signoff/ozieri_tl_shift.toml -j 4 --only power,ir --out build/signoff/ozieri_tl_shift

# Both levels from their sources to GDS, then every sign-off run and the
# project's own checks, in this order, since flat timing reads the netlists
# and parasitics that the sign-off runs write and the target check reads
# their reports. A failure does not stop the later steps, and make exits
# with an error when any step failed.
SIGNOFF_STEPS := signoff-rx_port signoff-rx_port_shift signoff-ozieri_tl signoff-ozieri_tl_shift \
                 flat-timing scan-shift xcheck targets

signoff: build/rx_port/final.gds build/ozieri_tl/final.gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# ===========================================================================
# Continuous integration
# ===========================================================================

# Mutants and coverage share the sign-off run of the bench. Coverage adds
# its own instrumented build and twelve runs, which overlap the mutants.
lock-%:
	$(SIGNOFF) run signoff/$*.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/$*.ci

# The check must pass on the placed design and fail on each bad case with
# the failure that the case names.
check-floorplan: $(or $(FLOORPLAN_DB),build/rx_port/place.odb)
	LEVEL=rx_port DATABASE=$< $(OPENROAD) -exit -no_init -log build/rx_port/check_floorplan.log scripts/check_floorplan.tcl
	@for case in tests/cases/floorplan_*.tcl; do \
	    expected=$$(sed -n 's/^set expected_failure //p' $$case); \
	    log=build/rx_port/$$(basename $$case .tcl).log; \
	    if LEVEL=rx_port DATABASE=$< BAD_CASE=$$case $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "check-floorplan: $$case passed, but must fail"; exit 1; \
	    elif grep -q "^FAIL $$expected:" $$log; then \
	        echo "check-floorplan: $$case fails as expected:"; grep "^FAIL" $$log; \
	    else \
	        echo "check-floorplan: $$case did not fail on $$expected:"; tail -5 $$log; exit 1; \
	    fi; \
	done

ci:
	$(MAKE) -k lock-rx_port lock-ozieri_tl ci-early-rx_port early-ozieri_tl check-floorplan FLOORPLAN_DB=build/rx_port/gpl.odb

# ===========================================================================
# Protocol models
# ===========================================================================

# Rumur checkers of the ordering and credit rules, outside CI
model:
	$(MAKE) -C model

FORCE:
