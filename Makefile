# Tile-bin sorter: synthesis and layout by level and stage
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:

LEVELS := bin_slice tile_sorter
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_bin_slice ?= $(call design_files,bin_slice)
RTL_tile_sorter ?= $(call design_files,tile_sorter)

FLOW_COMMON := flow/common/setup.tcl flow/common/design.tcl flow/common/constraints.tcl flow/common/save.tcl flow/common/summary.tcl flow/%/setup.tcl constraints/%.func.sdc $(LAYOUT_HOOKS)
# A level's own scripts, each with the stage that sources it
level_scripts = $$(wildcard $$(addprefix flow/$$*/,$(1)))

PHONY_TARGETS := all model ci signoff handoff
.PHONY: $(PHONY_TARGETS) $(foreach level,$(LEVELS),$(addprefix $(level)-,synth equiv floorplan scan place placed cts groute route final gds early check views handoff))
all: bin_slice-placed bin_slice-early bin_slice-check

model:
	model/murphi/run.sh

# Synthesis
build/%/synth.v: $$(RTL_$$*) rtl/sorter_config.vh constraints/%.func.sdc tools/synth.tcl
	mkdir -p build/$*
	$(SYNTH_RUN) $* build/$* constraints/$*.func.sdc $(RTL_$*) 2>&1 | tee build/$*/synth.log

build/%/equiv.ok: build/%/synth.v tools/equiv.sh
	$(EQUIV_RUN) $* build/$* $(RTL_$*) 2>&1 | tee build/$*/equiv.log
	touch $@

# Layout stages, each from the last one's database
build/%/2_floorplan.odb: build/%/synth.v $(FLOW_COMMON) flow/common/floorplan.tcl $(call level_scripts,floorplan.tcl macros.tcl pdn.tcl pins.tcl)
	DESIGN=$* $(PNR_RUN) flow/common/floorplan.tcl 2>&1 | tee build/$*/2_floorplan.log

build/%/3_scan.odb: build/%/2_floorplan.odb $(FLOW_COMMON) flow/common/scan_swap.tcl
	DESIGN=$* $(PNR_RUN) flow/common/scan_swap.tcl 2>&1 | tee build/$*/3_scan.log

build/%/4_place.odb: build/%/3_scan.odb $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl $(call level_scripts,regions.tcl scan_stitch.tcl)
	DESIGN=$* $(PNR_RUN) flow/common/place.tcl 2>&1 | tee build/$*/4_place.log

build/%/5_placed.odb: build/%/4_place.odb $(FLOW_COMMON) flow/common/detail.tcl flow/common/report.tcl $(call level_scripts,port_buffers.tcl layer_plan.tcl)
	DESIGN=$* $(PNR_RUN) flow/common/detail.tcl 2>&1 | tee build/$*/5_placed.log

build/%/6_cts.odb: build/%/5_placed.odb $(FLOW_COMMON) flow/common/cts.tcl flow/common/clock_report.tcl flow/common/report.tcl
	DESIGN=$* $(PNR_RUN) flow/common/cts.tcl 2>&1 | tee build/$*/6_cts.log

build/%/7_groute.odb: build/%/6_cts.odb $(FLOW_COMMON) flow/common/groute.tcl flow/common/report.tcl
	DESIGN=$* $(PNR_RUN) flow/common/groute.tcl 2>&1 | tee build/$*/7_groute.log

build/%/8_route.odb: build/%/7_groute.odb $(FLOW_COMMON) flow/common/route.tcl flow/common/routed_save.tcl flow/common/extract.tcl flow/common/rcx.tcl flow/common/report.tcl
	DESIGN=$* $(PNR_RUN) flow/common/route.tcl 2>&1 | tee build/$*/8_route.log

build/%/final.odb: build/%/8_route.odb $(FLOW_COMMON) flow/common/final.tcl flow/common/extract.tcl flow/common/rcx.tcl flow/common/report.tcl flow/common/clock_report.tcl
	DESIGN=$* $(PNR_RUN) flow/common/final.tcl 2>&1 | tee build/$*/final.log

build/%/final.gds: build/%/final.odb flow/common/gds.sh
	flow/common/gds.sh $* 2>&1 | tee build/$*/gds.log

# Netlist of a saved stage
build/%/4_place.v: build/%/4_place.odb flow/common/netlist.tcl
	NETLIST_STAGE=4_place DESIGN=$* $(PNR_RUN) flow/common/netlist.tcl 2>&1 | tee build/$*/4_place.netlist.log

# Checks on the placed level
build/%/early.ok: build/%/5_placed.odb signoff/%.toml $$(wildcard constraints/$$*.*.sdc)
	signoff run signoff/$*.toml --early build/$*/5_placed.def 2>&1 | tee build/$*/early.log
	grep -q '^SIGNOFF PARTIAL' build/$*/early.log
	touch $@

build/%/check.ok: build/%/5_placed.odb scripts/check_floorplan.tcl flow/%/setup.tcl
	DESIGN=$* DB=$< $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee build/$*/check.log
	touch $@

# Abstract and timing views for the level above, one corner a session
VIEW_SOURCE ?= final
VIEW_CORNERS := slow typical fast

build/%/views.ok: build/%/$(VIEW_SOURCE).odb $(FLOW_COMMON) flow/common/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) VIEW_WITHOUT_DRIVERS=1 DESIGN=$* \
	    $(PNR_RUN) flow/common/views.tcl 2>&1 | tee build/$*/views_$$corner.log || exit 1; \
	done
	touch $@

$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-equiv: build/$(level)/equiv.ok))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan: build/$(level)/3_scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/4_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-placed: build/$(level)/5_placed.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: build/$(level)/6_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-groute: build/$(level)/7_groute.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: build/$(level)/8_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: build/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: build/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval $(level)-early: build/$(level)/early.ok))
$(foreach level,$(LEVELS),$(eval $(level)-check: build/$(level)/check.ok))
$(foreach level,$(LEVELS),$(eval $(level)-views: build/$(level)/views.ok))
$(foreach level,$(LEVELS),$(eval $(level)-handoff: build/$(level)/handoff.ok))

# Rules of a level beyond the common ones
-include $(wildcard flow/*/rules.mk)

# Continuous integration. Each target fails when its check fails or can't run.
CI := build/ci
.PHONY: ci-lock ci-bench ci-slice-place ci-slice-equiv ci-slice-early ci-top-early ci-floorplan

ci-lock:
	mkdir -p $(CI)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock --out $(CI)/lock-$$level 2>&1 | tee $(CI)/lock-$$level.log || exit 1; \
	  grep -Eq '^PASS +lock ' $(CI)/lock-$$level.log || exit 1; \
	done

# Function of the RTL: design description and bench, coverage, and mutants. Each
# builds its own simulation, so the three run side by side, each on its own
# cores. Misses on the pending list leave a verdict PARTIAL; anything else fails.
CI_BENCH_JOBS ?= 1
CI_COVERAGE_JOBS ?= 1
CI_MUTANT_JOBS ?= 6
FUNCTION_CHECKS := bench coverage mutants

ci-bench:
	mkdir -p $(CI)
	signoff run signoff/tile_sorter.toml --only design,bench -j $(CI_BENCH_JOBS) --out $(CI)/bench > $(CI)/bench.log 2>&1 & \
	signoff run signoff/tile_sorter.toml --only coverage -j $(CI_COVERAGE_JOBS) --out $(CI)/coverage > $(CI)/coverage.log 2>&1 & \
	signoff run signoff/tile_sorter.toml --only mutants -j $(CI_MUTANT_JOBS) --out $(CI)/mutants > $(CI)/mutants.log 2>&1 & \
	wait
	for check in $(FUNCTION_CHECKS); do cat $(CI)/$$check.log; done
	for check in $(FUNCTION_CHECKS); do grep -Eq '^SIGNOFF PARTIAL' $(CI)/$$check.log || exit 1; done

# The slice through global placement: constraints, macros and supplies in each mode
ci-slice-place: build/bin_slice/4_place.odb scripts/check_placed.tcl
	test -n "$(wildcard constraints/bin_slice.*.sdc)"
	for sdc in $(wildcard constraints/bin_slice.*.sdc); do \
	  log=build/bin_slice/check_placed_$$(basename $$sdc .sdc).log; \
	  DESIGN=bin_slice DB=$< SDC=$$sdc $(PNR_RUN) scripts/check_placed.tcl 2>&1 | tee $$log || exit 1; \
	  grep -q '^check_placed: all rules passed' $$log || exit 1; \
	done

ci-slice-equiv: build/bin_slice/4_place.v $(RTL_bin_slice) tools/equiv.sh
	EQUIV_NETLIST=$< EQUIV_NAME=equiv_place EQUIV_SCAN=1 $(EQUIV_RUN) bin_slice build/bin_slice $(RTL_bin_slice) 2>&1 | tee build/bin_slice/equiv_place.log

ci-slice-early: build/bin_slice/early.ok

# The top's early check needs only the slice's timing view, so CI writes it
# from the placed slice rather than routing the slice first.
ci-top-early: signoff/tile_sorter.toml $(wildcard constraints/tile_sorter.*.sdc)
	mkdir -p $(CI)
	$(MAKE) VIEW_SOURCE=5_placed build/tile_sorter/synth.v
	signoff run signoff/tile_sorter.toml --early build/tile_sorter/synth.v --out $(CI)/top-early 2>&1 | tee $(CI)/top-early.log
	grep -q '^SIGNOFF PARTIAL' $(CI)/top-early.log

ci-floorplan: build/bin_slice/check.ok

ci: ci-lock ci-bench ci-slice-place ci-slice-equiv ci-slice-early ci-top-early ci-floorplan

# Every level to GDS, the sign-off runs, then the project's own checks on the
# routed levels. A level's run starts only after the one below has finished.
# A level that does not pass stops nothing after it, and makes the target fail
# at the end. Lines that call make stand alone, since make -n runs them. The
# top's feed points are made again from its floorplan before its run, so a
# committed set that no longer fits the outline shows as a change.
SIGNOFF_JOBS ?= 4
signoff: bin_slice-gds
	rm -f build/signoff.failed
	signoff run signoff/bin_slice.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee build/signoff-bin_slice.log || touch build/signoff.failed
	$(MAKE) tile_sorter-gds tile_sorter-sources
	signoff run signoff/tile_sorter.toml -j $(SIGNOFF_JOBS) --record 2>&1 | tee build/signoff-tile_sorter.log || touch build/signoff.failed
	$(MAKE) -k CHECK_SOURCE=final checks flat-timing clock-figures slice-budgets || touch build/signoff.failed
	test ! -e build/signoff.failed

# Hand-off views of each level, a folder each: GDS, LEF, Liberty per corner,
# netlist, SPEF per corner and SDC per mode, all from the flow's own databases
# and views, none from a sign-off run. The kit's extraction rules hold one
# process corner, so the flow times its slow and fast corners on the one
# final.spef, extracted as the sign-off extracts every corner. The typical SPEF
# is extracted again from the final DEF and must equal final.spef but for its
# date, which catches a final.spef left over from an earlier run whose
# extraction was refused. The SDC is written
# after the constraints are applied, so that no line needs the sign-off's procedures,
# one file a mode and corner: each port budget counts from the register nearest
# the mean clock arrival at that corner, as the sign-off counts it.
HANDOFF := build/handoff
HANDOFF_MODES := func shift

build/%/handoff.ok: build/%/final.odb build/%/final.gds build/%/views.ok flow/common/handoff_sdc.tcl flow/common/handoff_spef.tcl flow/common/extract.tcl flow/common/rcx.tcl \
    scripts/plain_sdc.tcl $$(wildcard constraints/$$*.*.sdc)
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	cp build/$*/final.gds $(HANDOFF)/$*/$*.gds
	cp build/$*/views/$*.lef $(foreach corner,$(VIEW_CORNERS),build/$*/views/$*_$(corner).lib) $(HANDOFF)/$*/
	cp build/$*/final.v $(HANDOFF)/$*/$*.v
	cp build/$*/final.spef $(HANDOFF)/$*/$*_slow.spef
	cp build/$*/final.spef $(HANDOFF)/$*/$*_fast.spef
	HANDOFF_SPEF=$(HANDOFF)/$*/$*_typical.spef DESIGN=$* $(PNR_RUN) flow/common/handoff_spef.tcl 2>&1 | tee build/$*/handoff_spef.log
	cmp -s <(grep -v '^\*DATE' build/$*/final.spef) <(grep -v '^\*DATE' $(HANDOFF)/$*/$*_typical.spef) || \
	  { echo "handoff: build/$*/final.spef is not the extraction of build/$*/final.odb"; exit 1; }
	for mode in $(HANDOFF_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$*/$*_$${mode}_$$corner.sdc DESIGN=$* \
	    $(PNR_RUN) flow/common/handoff_sdc.tcl 2>&1 | tee build/$*/handoff_$${mode}_$$corner.log || exit 1; \
	done; done
	tclsh scripts/plain_sdc.tcl $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$*/$*_$(mode)_$(corner).sdc)) \
	  2>&1 | tee build/$*/handoff_sdc_check.log
	touch $@

handoff: $(foreach level,$(LEVELS),build/$(level)/handoff.ok)

# Pin map of the integration notes, by query of the routed top
doc/pin_map.inc: build/tile_sorter/final.odb scripts/pin_map.tcl
	PIN_DB=$< PIN_MAP=$@ $(PNR_RUN) scripts/pin_map.tcl

include scripts/checks.mk
include tests/axi_master/unit.mk
