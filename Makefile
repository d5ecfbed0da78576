# Jute-RSP build
export FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/base
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/eco
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)
OPENROAD = openroad -exit -no_init -threads 8

.PHONY: synth floorplan place cts route final eco check_floorplan check_floorplan_case picture model ci power power_case clock_report clock_report_case netsim netsim_cases signoff clean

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

# Timing ECO on the routed database, finished as flow variant eco
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_ODB=$(ECO_RESULTS)/6_0_base.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

check_floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database whose rx_valid pin was moved to the east edge.
check_floorplan_case:
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(BUILD)/moved_pin.odb $(OPENROAD) tests/cases/moved_pin.tcl
	! CHECK_ODB=$(BUILD)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/moved_pin.log 2>&1
	grep "FAIL.*rx_valid (east, not west)" $(BUILD)/moved_pin.log

# Checks of every landing: front-end sign-off, the flow through placement, the floorplan check with its bad case,
# and early sign-off of the constraints on the placed database
ci:
	signoff run signoff/jute_rsp.toml --only lock,design,bench,mutants,coverage
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) check_floorplan_case
	signoff run signoff/jute_rsp.toml --early $(RESULTS)/3_place.odb

# Standard-cell power for the three bench activities, idle and partial-load ratios and the gated-flop share.
# POWER_DB picks the database (default the placed one); a routed one also needs POWER_SPEF.
POWER_DB ?= $(RESULTS)/3_place.odb
POWER_OUT = $(BUILD)/power/$(basename $(notdir $(POWER_DB)))
power:
	sh scripts/power_sim.sh $(POWER_DB) $(POWER_OUT)
	POWER_ODB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_WORKLOAD=$(POWER_OUT)/workload.vcd \
	  POWER_BEAMS16=$(POWER_OUT)/beams16.vcd POWER_IDLE=$(POWER_OUT)/idle.vcd $(OPENROAD) scripts/power.tcl

# The power check must fail on an activity file in which only the clock toggles.
power_case:
	! POWER_ODB=$(POWER_DB) POWER_WORKLOAD=tests/cases/power_clock_only.vcd POWER_BEAMS16=$(POWER_OUT)/beams16.vcd \
	  POWER_IDLE=$(POWER_OUT)/idle.vcd $(OPENROAD) scripts/power.tcl > $(POWER_OUT)/clock_only.log 2>&1
	grep "FAIL  run workload activity on 1 pins" $(POWER_OUT)/clock_only.log

# Utilization, clock insertion delay and port-register skew of the routed design, one session for each corner.
# CLOCK_SPEF names one SPEF for all corners, or a folder that holds CORNER.spef for each.
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_OUT = $(CURDIR)/build/clock_report
CLOCK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_OPENROAD = openroad -exit -no_init -threads 2
clock_report:
	mkdir -p $(CLOCK_OUT)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_ODB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    $(CLOCK_OPENROAD) -log $(CLOCK_OUT)/$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# The clock report must fail on a database whose clk tree starts with two levels of delay cells.
clock_report_case:
	mkdir -p $(CLOCK_OUT)
	CLOCK_ODB=$(CLOCK_DB) BAD_ODB=$(CLOCK_OUT)/delayed_clock.odb $(CLOCK_OPENROAD) tests/cases/delayed_clock.tcl
	! CLOCK_ODB=$(CLOCK_OUT)/delayed_clock.odb CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=slow_1p08V_125C \
	  $(CLOCK_OPENROAD) scripts/clock_report.tcl > $(CLOCK_OUT)/delayed_clock.log 2>&1
	grep 'FAIL  clk mean register arrival' $(CLOCK_OUT)/delayed_clock.log

# Netlist simulations of our own: scan shift through all eight chains, no unknown control output after reset,
# and clutter latency at the pins. NETLIST picks the netlist, by default the final one.
NETLIST ?= $(RESULTS)/6_final.v
netsim:
	bash scripts/scan_shift.sh $(NETLIST)
	bash scripts/reset_xcheck.sh $(NETLIST)
	bash scripts/latency.sh $(NETLIST)

# Each netlist simulation must fail on its own broken netlist.
NETSIM_BAD = $(BUILD)/netsim_bad
netsim_cases:
	mkdir -p $(NETSIM_BAD)
	python3 tests/cases/netlist_edit.py scan_cut $(NETLIST) $(NETSIM_BAD)/scan_cut.v
	! NETSIM_WORK=$(NETSIM_BAD)/scan_cut bash scripts/scan_shift.sh $(NETSIM_BAD)/scan_cut.v > $(NETSIM_BAD)/scan_cut.log
	grep 'FAIL: chain [0-7]: no 1 reached' $(NETSIM_BAD)/scan_cut.log
	python3 tests/cases/netlist_edit.py reset_cut $(NETLIST) $(NETSIM_BAD)/reset_cut.v s_axi_bvalid
	! NETSIM_WORK=$(NETSIM_BAD)/reset_cut bash scripts/reset_xcheck.sh $(NETSIM_BAD)/reset_cut.v > $(NETSIM_BAD)/reset_cut.log
	grep 'FAIL: s_axi_bvalid unknown' $(NETSIM_BAD)/reset_cut.log
	python3 tests/cases/netlist_edit.py output_delay $(NETLIST) $(NETSIM_BAD)/output_delay.v 'cr_q[5]'
	! NETSIM_WORK=$(NETSIM_BAD)/output_delay bash scripts/latency.sh $(NETSIM_BAD)/output_delay.v > $(NETSIM_BAD)/output_delay.log
	grep 'FAIL: cr_q bit 5 has latency 7' $(NETSIM_BAD)/output_delay.log

# Full sign-off of the routed design, then our own scripts on the final netlist and database
# Every part runs even when an earlier one fails, and the target fails if any did.
signoff: final
	status=0; \
	signoff run signoff/jute_rsp.toml || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(MAKE) netsim netsim_cases || status=1; \
	$(MAKE) power power_case POWER_DB=$(RESULTS)/6_final.odb POWER_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) clock_report clock_report_case || status=1; \
	exit $$status

# Bench cases from the reference model
model:
	python3 model/gen_cases.py --out tests/cases

# Layout picture of the routed design, cells coloured by unit
picture:
	mkdir -p $(BUILD)/picture
	BOX_ODB=$(RESULTS)/6_final.odb BOX_OUT=$(BUILD)/picture/final.boxes $(OPENROAD) scripts/dump_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/picture/final.boxes -rd output=runs/layout.png

clean:
	rm -rf $(BUILD)
