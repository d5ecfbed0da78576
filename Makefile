# Jute-RSP build
export FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)
OPENROAD = openroad -exit -no_init -threads 8

.PHONY: synth floorplan place cts route final check_floorplan check_floorplan_case clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

check_floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database whose rx_valid pin was moved to the east edge.
check_floorplan_case:
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(BUILD)/moved_pin.odb $(OPENROAD) tests/cases/moved_pin.tcl
	! CHECK_ODB=$(BUILD)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/moved_pin.log 2>&1
	grep "FAIL.*rx_valid (east, not west)" $(BUILD)/moved_pin.log

clean:
	rm -rf $(BUILD)
