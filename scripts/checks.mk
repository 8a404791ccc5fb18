# Project checks beside sign-off

CHECKS := build/checks

# Database stage that the scan and target checks read, placed until routing exists
CHECK_SOURCE ?= 5_placed

simulator = $(if $(SIM_TOP),$(SIM_RUN) $(SIM_TOP),$(error tools/tools.mk names no SIM_TOP))

.PHONY: checks checks-faults flat-timing clock-figures slice-budgets ir-stand-in \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,scan-shift reset-check targets))

# Netlist of a stage, as the layout tool writes it
$(CHECKS)/%/$(CHECK_SOURCE).v: build/%/$(CHECK_SOURCE).odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl

# Scan shift through every chain, with the kit's cell models
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeregfile_128x64.v
SCAN_bin_slice := --chains 16 --clock clk --hold rst=0
SCAN_tile_sorter := --chains 17 --clock clk --clock pclk --hold rst_n=1 --hold presetn=1
SCAN_NETLISTS_bin_slice := $(CHECKS)/bin_slice/$(CHECK_SOURCE).v
SCAN_NETLISTS_tile_sorter := $(CHECKS)/tile_sorter/$(CHECK_SOURCE).v $(CHECKS)/bin_slice/$(CHECK_SOURCE).v

scan_shift = python3 scripts/scan_shift.py --top $(1) $(SCAN_$(1)) $(addprefix --netlist ,$(SCAN_NETLISTS_$(1))) \
  $(addprefix --model ,$(MACRO_MODELS)) --simulator "$(simulator)"

$(CHECKS)/%/scan_shift.ok: $$(SCAN_NETLISTS_$$*) scripts/scan_shift.py
	$(call scan_shift,$*) --work $(CHECKS)/$*/scan_shift 2>&1 | tee $(CHECKS)/$*/scan_shift.log
	touch $@

# Control outputs known after reset, in four states. The top clears its tables
# within 300 cycles of the reset.
SIM_MODELS := sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)
RESET_bin_slice := --clock clk=943 --reset rst=1 --ready slice_ready --settle 400 \
  --control credit_valid --control spill_valid --control rec_rsp_valid --control append_pulse \
  --control drop_pulse --control flush_done --control slice_ready
RESET_tile_sorter := --clock clk=943 --clock pclk=5000 --reset rst_n=0 --reset presetn=0 --settle 300 \
  --apb-read "32'h008" --control 'tess*_ready' --control irq --control apb_pready --control apb_pslverr \
  --control 'axi_*valid' --control axi_bready --control axi_rready --control drain_valid

# The whole RTL of the level, slices included at the top
reset_check = python3 scripts/reset_check.py --top $(1) $(RESET_$(1)) --rtl $(call design_files,$(1)) --model $(SIM_MODELS) \
  --simulator "$(simulator)"

$(CHECKS)/%/reset_check.ok: $$(call design_files,$$*) $(SIM_MODELS) scripts/reset_check.py
	mkdir -p $(@D)
	$(call reset_check,$*) --work $(CHECKS)/$*/reset_check 2>&1 | tee $(CHECKS)/$*/reset_check.log
	touch $@

# SLVT share, hold buffers, utilisation and channels
$(CHECKS)/%/targets.ok: build/%/$(CHECK_SOURCE).odb build/%/3_scan.odb scripts/check_targets.tcl flow/%/setup.tcl
	mkdir -p $(@D)
	DESIGN=$* DB=$< SCAN_DB=build/$*/3_scan.odb $(PNR_RUN) scripts/check_targets.tcl 2>&1 \
	  | tee $(CHECKS)/$*/targets.log
	touch $@

$(foreach level,$(LEVELS),$(eval $(level)-scan-shift: $(CHECKS)/$(level)/scan_shift.ok))
$(foreach level,$(LEVELS),$(eval $(level)-reset-check: $(CHECKS)/$(level)/reset_check.ok))
$(foreach level,$(LEVELS),$(eval $(level)-targets: $(CHECKS)/$(level)/targets.ok))

checks: $(foreach level,$(LEVELS),$(level)-scan-shift $(level)-reset-check $(level)-targets) axi-master-unit

# Flat timing and clock figures across both levels at each corner, from the
# sign-off runs' netlists and parasitics (scripts/flat_load.tcl names the files)
FLAT_CORNERS := slow fast

flat-timing:
	mkdir -p $(CHECKS)/flat
	for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat/timing_$$corner.log || exit 1; \
	done

clock-figures:
	mkdir -p $(CHECKS)/flat
	for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner $(PNR_RUN) scripts/clock_figures.tcl 2>&1 | tee $(CHECKS)/flat/clock_$$corner.log || exit 1; \
	done

# Worst slack through each slice's port groups at all eight placements, beside
# the slice's own budgets: setup at SS, hold at SS and FF
slice-budgets:
	mkdir -p $(CHECKS)/flat
	for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner $(PNR_RUN) scripts/slice_budgets.tcl 2>&1 | tee $(CHECKS)/flat/slice_budgets_$$corner.log || exit 1; \
	done
	python3 scripts/slice_budget_table.py $(foreach corner,$(FLAT_CORNERS),--slacks $(CHECKS)/flat/slice_budgets_$(corner).tsv) \
	  --out $(CHECKS)/flat/slice_budgets.rst

# The table of the integration notes
doc/slice_budgets.inc: slice-budgets
	{ echo ".. Written by scripts/slice_budget_table.py from the flat runs on the final exports;"; \
	  echo "   make doc/slice_budgets.inc writes it again."; echo; cat $(CHECKS)/flat/slice_budgets.rst; } > $@

# The top's static drop with each slice's current spread over its supply pins,
# the own check that stands in for the sign-off's at the top (pending list).
# It reads the whole sign-off run's instance powers and the slice's recorded
# power.
IR_RUN = $(PNR_RUN) scripts/ir_stand_in.tcl

ir-stand-in:
	mkdir -p $(CHECKS)/ir
	IR_OUT=$(CHECKS)/ir $(IR_RUN) > $(CHECKS)/ir/ir.log 2>&1; status=$$?; \
	  grep -E '^(ir:|IR )' $(CHECKS)/ir/ir.log; exit $$status

# Each check on a planted fault, in a copy. The target passes only when every
# check fails as it should.
FAULTS := $(CHECKS)/faults
expect_failure = if $(1) > $(FAULTS)/$(2).log 2>&1; then echo "$(2): the fault was not found"; exit 1; \
  else echo "$(2): failed as it should"; tail -n 4 $(FAULTS)/$(2).log; fi

# Faulty copies of the slice's databases: every cell at SLVT, the clock pin on
# the north edge, and a register file moved onto its neighbour
define fault_all_slvt
read_db build/bin_slice/$(CHECK_SOURCE).odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_R$$} [[$$inst getMaster] getName] _ASAP7_75t_SL slvt]} {
    $$inst swapMaster [[ord::get_db] findMaster $$slvt]
  }
}
write_db $(FAULTS)/all_slvt.odb
endef

define fault_pin_north
read_db build/bin_slice/5_placed.odb
set block [ord::get_db_block]
set pin [[lindex [[$$block findBTerm clk] getBPins] 0] getBBox]
place_pin -pin_name clk -layer M3 -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$$pin xCenter]] [ord::dbu_to_microns [[$$block getDieArea] yMax]]]
write_db $(FAULTS)/pin_north.odb
endef

define fault_macro_moved
read_db build/bin_slice/4_place.odb
set block [ord::get_db_block]
set neighbour [[$$block findInst u_reorder_stage.u_store0.u_macro] getBBox]
[$$block findInst u_reorder_stage.u_store1.u_macro] setPlacementStatus PLACED
place_inst -name u_reorder_stage.u_store1.u_macro -status LOCKED \
  -location [list [ord::dbu_to_microns [$$neighbour xMin]] [ord::dbu_to_microns [$$neighbour yMin]]]
write_db $(FAULTS)/macro_moved.odb
endef

$(FAULTS):
	mkdir -p $@

checks-faults: $(CHECKS)/bin_slice/$(CHECK_SOURCE).v build/bin_slice/$(CHECK_SOURCE).odb build/bin_slice/3_scan.odb \
    build/bin_slice/4_place.odb build/bin_slice/5_placed.odb | $(FAULTS)
	$(call expect_failure,$(call scan_shift,bin_slice) --work $(FAULTS)/scan_cut --cut-chain 5,scan_cut)
	$(call expect_failure,$(call reset_check,bin_slice) --work $(FAULTS)/reset_slice --drop-reset tile_table.v:ready,reset_slice)
	$(call expect_failure,$(call reset_check,tile_sorter) --work $(FAULTS)/reset_top --drop-reset axi_master.v:awvalid_held,reset_top)
	$(foreach fault,all_slvt pin_north macro_moved,$(file >$(FAULTS)/$(fault).tcl,$(fault_$(fault))))
	for fault in all_slvt pin_north macro_moved; do \
	  $(PNR_RUN) $(FAULTS)/$$fault.tcl > $(FAULTS)/$$fault.make.log 2>&1 || { cat $(FAULTS)/$$fault.make.log; exit 1; }; \
	done
	$(call expect_failure,DESIGN=bin_slice DB=$(FAULTS)/all_slvt.odb SCAN_DB=build/bin_slice/3_scan.odb $(PNR_RUN) scripts/check_targets.tcl,targets_slvt)
	$(call expect_failure,DESIGN=bin_slice DB=$(FAULTS)/pin_north.odb $(PNR_RUN) scripts/check_floorplan.tcl,floorplan_pin_north)
	$(call expect_failure,DESIGN=bin_slice DB=$(FAULTS)/macro_moved.odb SDC=constraints/bin_slice.func.sdc $(PNR_RUN) scripts/check_placed.tcl,placed_macro_moved)
	{ cat constraints/bin_slice.func.sdc; echo 'set_false_path -from [get_ports -quiet no_such_port]'; } > $(FAULTS)/bin_slice.empty_list.sdc
	$(call expect_failure,DESIGN=bin_slice DB=build/bin_slice/4_place.odb SDC=$(FAULTS)/bin_slice.empty_list.sdc $(PNR_RUN) scripts/check_placed.tcl,placed_empty_list)
	$(call expect_failure,CORNER=slow TOP_NETLIST=$(FAULTS)/missing.v $(PNR_RUN) scripts/flat_timing.tcl,flat_missing)
	$(call expect_failure,CORNER=fast SLICE_INSTANCES=u_slice8 $(PNR_RUN) scripts/slice_budgets.tcl,budgets_no_instance)
	$(call expect_failure,python3 scripts/slice_budget_table.py --slacks $(CHECKS)/flat/slice_budgets_slow.tsv --out $(FAULTS)/budgets.rst,budgets_one_corner)
	$(call expect_failure,IR_KEEP=8 IR_OUT=$(FAULTS)/ir_few_bumps $(IR_RUN),ir_few_bumps)
