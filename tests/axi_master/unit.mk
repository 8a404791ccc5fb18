# Unit testbench of the AXI master's drain-read order

ifndef SIM_TOP
include tools/tools.mk
endif

AXI_MASTER_UNIT ?= build/checks/axi_master
AXI_MASTER_UNIT_SOURCES := tests/axi_master/drain_order_tb.sv rtl/axi_master.v rtl/clock_gate.v sim/ICGx1_ASAP7_75t_R.v
axi_master_unit = $(SIM_RUN) $(SIM_TOP) drain_order_tb $(AXI_MASTER_UNIT_SOURCES) +case=$(1) > $(AXI_MASTER_UNIT)/$(1).log 2>&1

.PHONY: axi-master-unit

# The overtaking read is the bad input. Its run counts only when it fails at
# the master's own assertion and not at a check of the testbench.
axi-master-unit: $(AXI_MASTER_UNIT_SOURCES)
	mkdir -p $(AXI_MASTER_UNIT)
	$(call axi_master_unit,ordered); echo $$? > $(AXI_MASTER_UNIT)/ordered.status
	$(call axi_master_unit,overtake); echo $$? > $(AXI_MASTER_UNIT)/overtake.status
	for run in ordered overtake; do echo "$$run, exit $$(cat $(AXI_MASTER_UNIT)/$$run.status):"; cat $(AXI_MASTER_UNIT)/$$run.log; done
	status=0; \
	if [ "$$(cat $(AXI_MASTER_UNIT)/ordered.status)" = 0 ] && grep -q '^PASS ordered' $(AXI_MASTER_UNIT)/ordered.log \
	    && ! grep -q drain_read_after_writes $(AXI_MASTER_UNIT)/ordered.log; then \
	  echo "axi-master-unit: ordered read passed"; \
	else echo "axi-master-unit: FAIL, the ordered read did not pass"; status=1; fi; \
	if [ "$$(cat $(AXI_MASTER_UNIT)/overtake.status)" != 0 ] && grep -q 'dut\.drain_read_after_writes' $(AXI_MASTER_UNIT)/overtake.log \
	    && ! grep -q '^FAIL' $(AXI_MASTER_UNIT)/overtake.log; then \
	  echo "axi-master-unit: overtaking read failed at drain_read_after_writes, as it should"; \
	else echo "axi-master-unit: FAIL, the overtaking read was not caught by drain_read_after_writes"; status=1; fi; \
	exit $$status
