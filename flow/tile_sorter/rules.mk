# Top level: what the level's stages need beyond the common rules, a picture
# of the placement and the bump feed points for the drop analysis.

# Slice views, the partition's own unless a folder of the same layout is named
# (make tile_sorter-place SLICE_VIEWS=DIR)
SLICE_VIEWS ?= build/bin_slice/views
export SLICE_VIEWS
SLICE_VIEW_FILES := $(SLICE_VIEWS)/bin_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/bin_slice_$(corner).lib)

# The views take the date of their stamp, so that one written earlier in the
# same run does not count as new on every later call.
ifeq ($(SLICE_VIEWS),build/bin_slice/views)
$(SLICE_VIEW_FILES): build/bin_slice/views.ok
	touch $@
endif

# Synthesis takes the slices as cells of their slow timing view, so the slice's
# own files stay out of the top's list (clock_gate.v is shared).
# The setting is private, so that the slice's own synthesis, when make runs it
# as a prerequisite here, does not take it.
RTL_tile_sorter := $(filter-out $(filter-out rtl/clock_gate.v,$(RTL_bin_slice)),$(call design_files,tile_sorter))
build/tile_sorter/synth.v: $(SLICE_VIEWS)/bin_slice_slow.lib
build/tile_sorter/synth.v build/tile_sorter/equiv.ok: private export SYNTH_MACRO_LIBS = $(SLICE_VIEWS)/bin_slice_slow.lib

build/tile_sorter/2_floorplan.odb: $(SLICE_VIEW_FILES)

# The floorplan check holds the top to its layer plan.
build/tile_sorter/check.ok: scripts/check_layer_plan.tcl

# Pictures are drawn by OpenROAD, offscreen.
build/tile_sorter/%.png: build/tile_sorter/%.odb flow/tile_sorter/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_DEF=build/tile_sorter/$*.def TOP_IMAGE=$@ \
	  openroad -exit flow/tile_sorter/image.tcl 2>&1 | tee build/tile_sorter/$*.image.log

# The feed points follow the M9 straps and the outline, so they are made again
# from the floorplan and kept beside the scripts for the sign-off configuration.
flow/tile_sorter/power_sources.toml: build/tile_sorter/2_floorplan.odb flow/tile_sorter/power_sources.tcl
	TOP_DB=$< TOP_SOURCES=$@ $(PNR_RUN) flow/tile_sorter/power_sources.tcl

.PHONY: tile_sorter-picture tile_sorter-sources
tile_sorter-picture: build/tile_sorter/4_place.png build/tile_sorter/5_placed.png
tile_sorter-sources: flow/tile_sorter/power_sources.toml

# The top's clock stage draws the H-tree and builds only the trees below it.
# It draws the tree's wires as well, unless CLOCK_WIRES=0 (H-tree record).
export CLOCK_WIRES
build/tile_sorter/6_cts.odb: build/tile_sorter/5_placed.odb $(subst %,tile_sorter,$(FLOW_COMMON)) flow/tile_sorter/cts.tcl flow/tile_sorter/clock.tcl \
    flow/tile_sorter/clock_wires.tcl flow/tile_sorter/clock_sinks.tcl flow/tile_sorter/scan_order.tcl flow/tile_sorter/clock_report.tcl flow/common/report.tcl
	DESIGN=tile_sorter $(PNR_RUN) flow/tile_sorter/cts.tcl 2>&1 | tee build/tile_sorter/6_cts.log
build/tile_sorter/7_groute.odb: build/tile_sorter/6_cts.odb $(subst %,tile_sorter,$(FLOW_COMMON)) flow/tile_sorter/groute.tcl \
    flow/tile_sorter/clock_report.tcl flow/common/report.tcl
	DESIGN=tile_sorter $(PNR_RUN) flow/tile_sorter/groute.tcl 2>&1 | tee build/tile_sorter/7_groute.log

build/tile_sorter/8_route.odb: build/tile_sorter/7_groute.odb $(subst %,tile_sorter,$(FLOW_COMMON)) flow/tile_sorter/route.tcl flow/common/routed_save.tcl flow/common/extract.tcl flow/common/rcx.tcl flow/common/report.tcl
	DESIGN=tile_sorter $(PNR_RUN) flow/tile_sorter/route.tcl 2>&1 | tee build/tile_sorter/8_route.log

# Last repairs on the routed top, before the fill, in up to three passes. A
# pass that finds nothing to repair writes no database, and the last one that
# did becomes the stage's.
ECO_PASSES := 3
build/tile_sorter/8_eco.odb: build/tile_sorter/8_route.odb $(subst %,tile_sorter,$(FLOW_COMMON)) flow/tile_sorter/eco.tcl flow/common/routed_save.tcl flow/common/extract.tcl flow/common/rcx.tcl flow/common/report.tcl
	rm -f build/tile_sorter/8_eco_*
	for pass in $$(seq $(ECO_PASSES)); do \
	  ECO_PASS=$$pass DESIGN=tile_sorter $(PNR_RUN) flow/tile_sorter/eco.tcl 2>&1 | tee build/tile_sorter/8_eco_$$pass.log || exit 1; \
	  test -e build/tile_sorter/8_eco_$$pass.odb || break; \
	  last=$$pass; \
	done; \
	for file in odb def spef summary; do cp build/tile_sorter/8_eco_$$last.$$file build/tile_sorter/8_eco.$$file || exit 1; done
build/tile_sorter/final.odb: build/tile_sorter/8_eco.odb

# The top's GDS takes in the slice's own layout, which the slice's flow makes,
# so make tile_sorter-gds from an empty build folder builds the slice's first.
build/tile_sorter/final.gds: build/tile_sorter/final.odb build/bin_slice/final.gds flow/tile_sorter/gds.sh
	flow/tile_sorter/gds.sh 2>&1 | tee build/tile_sorter/gds.log

# The README's picture, scaled down from the routed top's
doc/images/tile_sorter_routed.png: build/tile_sorter/final.png
	convert $< -resize 900x -colors 64 $@

# Table of cuts of the spine, tried on release 1.0's netlist at the 74-row
# outline that overflowed, and read for the current floorplan at the 88 rows
# of the 54% outline and at the 122 rows that are built. Release 1.0's top is
# synthesised again from its own commit.
RELEASE_1_0 := 47ec8ad
RELEASE_1_0_DIR := build/release_1_0
$(RELEASE_1_0_DIR)/build/tile_sorter/synth.v: $(SLICE_VIEWS)/bin_slice_slow.lib
	rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)
	git archive $(RELEASE_1_0) rtl designs constraints tools | tar -x -C $(RELEASE_1_0_DIR)
	cd $(RELEASE_1_0_DIR) && files=$$(python3 -c 'import json; top = json.load(open("designs/tile_sorter.json"))["files"]; \
	  slice = set(json.load(open("designs/bin_slice.json"))["files"]) - {"rtl/clock_gate.v"}; \
	  print(" ".join(f for f in top if f not in slice))') && mkdir -p build/tile_sorter && \
	  SYNTH_MACRO_LIBS=$(abspath $(SLICE_VIEWS)/bin_slice_slow.lib) $(SYNTH_RUN) tile_sorter build/tile_sorter \
	  constraints/tile_sorter.func.sdc $$files > build/tile_sorter/synth.log 2>&1

doc/spine_cuts.inc: scripts/spine_cuts.py scripts/spine_cuts_plan_1_0.toml scripts/spine_cuts_plan.toml \
    $(RELEASE_1_0_DIR)/build/tile_sorter/synth.v build/tile_sorter/synth.v
	python3 scripts/spine_cuts.py \
	  --case 'Release 1.0, attempt 1 (74 rows)' $(RELEASE_1_0_DIR)/build/tile_sorter/synth.v scripts/spine_cuts_plan_1_0.toml \
	  --case 'Spill chain, crossbar whole' build/tile_sorter/synth.v scripts/spine_cuts_plan.toml \
	  --at 88 --at 122 --output $@
