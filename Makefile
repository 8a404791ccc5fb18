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

FLOW_COMMON := flow/common/setup.tcl flow/common/design.tcl flow/common/save.tcl flow/%/setup.tcl constraints/%.func.sdc
block_flow = $$(wildcard flow/$$*/*.tcl)

.PHONY: all model $(foreach level,$(LEVELS),$(addprefix $(level)-,synth equiv floorplan scan place placed early check views))
all: bin_slice-placed bin_slice-early bin_slice-check

model:
	model/murphi/run.sh

# Synthesis
build/%/synth.v: $$(RTL_$$*) constraints/%.func.sdc tools/synth.tcl
	mkdir -p build/$*
	$(SYNTH_RUN) $* build/$* constraints/$*.func.sdc $(RTL_$*) 2>&1 | tee build/$*/synth.log

build/%/equiv.ok: build/%/synth.v tools/equiv.sh
	$(EQUIV_RUN) $* build/$* $(RTL_$*) 2>&1 | tee build/$*/equiv.log
	touch $@

# Layout stages, each from the last one's database
build/%/2_floorplan.odb: build/%/synth.v $(FLOW_COMMON) flow/common/floorplan.tcl $(block_flow)
	DESIGN=$* $(PNR_RUN) flow/common/floorplan.tcl 2>&1 | tee build/$*/2_floorplan.log

build/%/3_scan.odb: build/%/2_floorplan.odb $(FLOW_COMMON) flow/common/scan_swap.tcl
	DESIGN=$* $(PNR_RUN) flow/common/scan_swap.tcl 2>&1 | tee build/$*/3_scan.log

build/%/4_place.odb: build/%/3_scan.odb $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl
	DESIGN=$* $(PNR_RUN) flow/common/place.tcl 2>&1 | tee build/$*/4_place.log

build/%/5_placed.odb: build/%/4_place.odb $(FLOW_COMMON) flow/common/detail.tcl flow/common/report.tcl
	DESIGN=$* $(PNR_RUN) flow/common/detail.tcl 2>&1 | tee build/$*/5_placed.log

# Checks on the placed level
build/%/early.ok: build/%/5_placed.odb signoff/%.toml $$(wildcard constraints/$$*.*.sdc)
	signoff run signoff/$*.toml --early build/$*/5_placed.def 2>&1 | tee build/$*/early.log
	grep -q '^SIGNOFF PARTIAL' build/$*/early.log
	touch $@

build/%/check.ok: build/%/5_placed.odb scripts/check_floorplan.tcl flow/%/setup.tcl
	DESIGN=$* DEF=build/$*/5_placed.def openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee build/$*/check.log
	touch $@

# Abstract and timing views for the level above, one corner a session
VIEW_SOURCE ?= 5_placed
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
$(foreach level,$(LEVELS),$(eval $(level)-early: build/$(level)/early.ok))
$(foreach level,$(LEVELS),$(eval $(level)-check: build/$(level)/check.ok))
$(foreach level,$(LEVELS),$(eval $(level)-views: build/$(level)/views.ok))
