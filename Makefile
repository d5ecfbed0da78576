# Jute-RSP build
export FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/base
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/eco
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)
OPENROAD = openroad -exit -no_init -threads 8

.PHONY: synth floorplan place cts route final eco eco2 eco3 check_floorplan check_floorplan_case picture model ci power breakdown power_case clock_report clock_report_case netsim netsim_cases views views_cases region_check region_check_case operand_hold signed signoff own_checks clean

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

# Timing ECO rounds, each finished as a flow variant of its own: eco repairs the routed database, and eco2 the
# result of eco where that still misses a bar, giving a fast-corner hold miss a delay cell before it repairs. eco3
# repairs the result of eco2 where that still misses, with 0.05 ns of setup margin: the resizer times the nets that
# it changes on placement estimates, and in run 28 a path that eco2 left at +0.005 ns read -0.040 ns once routed.
ECO2_RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/eco2
ECO3_RESULTS := $(BUILD)/results/ihp-sg13g2/jute_rsp/eco3

define eco_round
mkdir -p $(3)
cp $(2)/6_final.odb $(3)/6_0_base.odb
$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
  ECO_ODB=$(3)/6_0_base.odb ECO_SPEF=$(2)/6_final.spef ECO_HOLD_MEND=$(4) SETUP_SLACK_MARGIN=$(5)
cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

eco: $(ECO_RESULTS)/6_final.odb
eco2: $(ECO2_RESULTS)/6_final.odb
eco3: $(ECO3_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb flow/eco.tcl
	$(call eco_round,eco,$(RESULTS),$(ECO_RESULTS),0,0)

$(ECO2_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb flow/eco.tcl
	$(call eco_round,eco2,$(ECO_RESULTS),$(ECO2_RESULTS),1,0)

$(ECO3_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_final.odb flow/eco.tcl
	$(call eco_round,eco3,$(ECO2_RESULTS),$(ECO3_RESULTS),1,0.05)

# Closure check of the database in results folder $(1), verdict into file $(2), logged in variant $(3)
closure_check = $(ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_check \
  ECO_ODB=$(1)/6_final.odb ECO_SPEF=$(1)/6_final.spef ECO_CHECK=$(2)

# The database that is signed off: the routed one, or the last ECO round's when a round before misses a timing or
# electrical bar at the slow or fast corner
SIGNED := $(BUILD)/results/ihp-sg13g2/jute_rsp/signed
ECO_CHECK = $(ECO_RESULTS)/closure.txt
ECO2_CHECK = $(ECO2_RESULTS)/closure.txt
ECO3_CHECK = $(ECO3_RESULTS)/closure.txt
signed: final
	$(MAKE) $(SIGNED)/source.txt

# Redone when the routed database or the ECO script is newer than the signed copy
$(SIGNED)/source.txt: $(RESULTS)/6_final.odb flow/eco.tcl flow/config.mk
	mkdir -p $(ECO_RESULTS) $(ECO2_RESULTS) $(ECO3_RESULTS)
	rm -f $(ECO_CHECK) $(ECO2_CHECK) $(ECO3_CHECK)
	$(call closure_check,$(RESULTS),$(ECO_CHECK),eco)
	source=$(RESULTS); \
	if grep -qx missed $(ECO_CHECK); then \
	  $(MAKE) eco || exit 1; source=$(ECO_RESULTS); \
	  $(call closure_check,$(ECO_RESULTS),$(ECO2_CHECK),eco2) || exit 1; \
	  if grep -qx missed $(ECO2_CHECK); then \
	    $(MAKE) eco2 || exit 1; source=$(ECO2_RESULTS); \
	    $(call closure_check,$(ECO2_RESULTS),$(ECO3_CHECK),eco3) || exit 1; \
	    if grep -qx missed $(ECO3_CHECK); then $(MAKE) eco3 || exit 1; source=$(ECO3_RESULTS); \
	    elif ! grep -qx met $(ECO3_CHECK); then echo "no closure verdict after eco2"; exit 1; fi; \
	  elif ! grep -qx met $(ECO2_CHECK); then echo "no closure verdict after eco"; exit 1; fi; \
	elif ! grep -qx met $(ECO_CHECK); then echo "no closure verdict"; exit 1; fi; \
	rm -rf $(SIGNED) && mkdir -p $(SIGNED) && \
	for file in 6_final.odb 6_final.gds 6_final.spef 6_final.v 6_final.sdc; do cp $$source/$$file $(SIGNED)/ || exit 1; done; \
	echo "$$source" > $(SIGNED)/source.txt

CHECK_DB ?= $(RESULTS)/3_place.odb
check_floorplan:
	CHECK_ODB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database whose rx_valid pin was moved to the east edge, and on constraints that give the
# rx_ inputs no input delay.
check_floorplan_case:
	CHECK_ODB=$(CHECK_DB) BAD_ODB=$(BUILD)/moved_pin.odb $(OPENROAD) tests/cases/moved_pin.tcl
	! CHECK_ODB=$(BUILD)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/moved_pin.log 2>&1
	bash scripts/bad_case.sh $(BUILD)/moved_pin.log "FAIL.*rx_valid (east, not west)"
	sed '/^set_input_delay .* \[get_ports rx_\*\]$$/d' constraints/func.sdc > $(BUILD)/unclocked_rx.sdc
	! cmp -s constraints/func.sdc $(BUILD)/unclocked_rx.sdc
	! CHECK_ODB=$(CHECK_DB) CHECK_SDC=$(BUILD)/unclocked_rx.sdc $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/unclocked_rx.log 2>&1
	grep -A2 "FAIL  no unconstrained endpoint" $(BUILD)/unclocked_rx.log | grep -q "u_rx\."

# Checks of every landing: front-end sign-off, the flow through placement, the floorplan check with its bad case,
# and early sign-off of the constraints on the placed database
# The front-end checks and the flow run side by side, since the mutants take as long as placement.
ci:
	mkdir -p build
	signoff run signoff/jute_rsp.toml --only lock,design,bench,mutants,coverage --out build/signoff/front \
	  > build/ci_front.log 2>&1 & front=$$!; \
	$(MAKE) place; place=$$?; \
	wait $$front; front_status=$$?; \
	cat build/ci_front.log; \
	test $$place -eq 0 && test $$front_status -eq 0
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

# Area by cell class and unit, and power by the same groups with the activity that make power simulated
breakdown:
	POWER_ODB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_WORKLOAD=$(POWER_OUT)/workload.vcd \
	  POWER_BEAMS16=$(POWER_OUT)/beams16.vcd POWER_IDLE=$(POWER_OUT)/idle.vcd $(OPENROAD) scripts/breakdown.tcl

# The power check must fail on an activity file in which only the clock toggles.
power_case:
	! POWER_ODB=$(POWER_DB) POWER_WORKLOAD=tests/cases/power_clock_only.vcd POWER_BEAMS16=$(POWER_OUT)/beams16.vcd \
	  POWER_IDLE=$(POWER_OUT)/idle.vcd $(OPENROAD) scripts/power.tcl > $(POWER_OUT)/clock_only.log 2>&1
	bash scripts/bad_case.sh $(POWER_OUT)/clock_only.log "FAIL  run workload activity on 1 pins"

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
	bash scripts/bad_case.sh $(CLOCK_OUT)/delayed_clock.log 'FAIL  clk mean register arrival'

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
	bash scripts/bad_case.sh $(NETSIM_BAD)/scan_cut.log 'FAIL: chain [0-7]: no 1 reached'
	python3 tests/cases/netlist_edit.py reset_cut $(NETLIST) $(NETSIM_BAD)/reset_cut.v rec_valid
	! NETSIM_WORK=$(NETSIM_BAD)/reset_cut bash scripts/reset_xcheck.sh $(NETSIM_BAD)/reset_cut.v > $(NETSIM_BAD)/reset_cut.log
	bash scripts/bad_case.sh $(NETSIM_BAD)/reset_cut.log 'FAIL: rec_valid unknown'
	python3 tests/cases/netlist_edit.py output_delay $(NETLIST) $(NETSIM_BAD)/output_delay.v 'cr_q[5]'
	! NETSIM_WORK=$(NETSIM_BAD)/output_delay bash scripts/latency.sh $(NETSIM_BAD)/output_delay.v > $(NETSIM_BAD)/output_delay.log
	bash scripts/bad_case.sh $(NETSIM_BAD)/output_delay.log 'FAIL: cr_q bit 5 has latency 7'

# Hand-off views of a routed database (VIEWS_DB, by default the final one), each checked as it is written: the
# abstract and netlist, parasitics and a Liberty model at each corner, the constraints of each mode resolved at each
# corner, the SoC's side of them, and the GDS. views/ holds committed copies of the LEF and Liberty.
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_OUT ?= $(CURDIR)/build/views
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_OPENROAD = openroad -exit -no_init -threads 2
SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
VIEWS_GDS_CHECK = klayout -zz -r scripts/views_gds.py -rd lef=$(VIEWS_OUT)/jute_rsp.lef \
  -rd cells=$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  -rd srams="$(SRAM_GDS)/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(SRAM_GDS)/RM_IHPSG13_1P_64x64_c2_bm_bist.gds" \
  -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
views:
	mkdir -p $(VIEWS_OUT)
	VIEWS_ODB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/abstract.log scripts/views_abstract.tcl
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_ODB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$$corner \
	    $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/timing_$$corner.log scripts/views_timing.tcl || exit 1; \
	  for mode in func shift; do \
	    VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/sdc_$${mode}_$$corner.log scripts/views_sdc.tcl || exit 1; \
	    VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_READ_BACK=1 \
	      $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/sdc_$${mode}_$${corner}_read.log scripts/views_sdc.tcl || exit 1; \
	  done; \
	done
	$(VIEWS_GDS_CHECK) -rd gds=$(VIEWS_GDS) -rd output=$(VIEWS_OUT)/jute_rsp.gds
	for corner in all $(VIEWS_CORNERS); do \
	  VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=$${corner#all} \
	    $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/check_$$corner.log scripts/views_check.tcl || exit 1; \
	done

# Each check of the views must fail on its bad input: a VDD pin moved to TopMetal2, written constraints with more
# setup uncertainty, a GDS whose 64x64 SRAM is an empty cell, a fast model that is a copy of the slow one, and an SoC
# whose aclk branch is late.
VIEWS_BAD = $(BUILD)/views_bad
views_cases:
	mkdir -p $(VIEWS_BAD)/lef $(VIEWS_BAD)/sdc $(VIEWS_BAD)/gds $(VIEWS_BAD)/corners
	sed '/^  PIN VDD/,/^  END VDD/s/LAYER TopMetal1/LAYER TopMetal2/' $(VIEWS_OUT)/jute_rsp.lef > $(VIEWS_BAD)/lef/jute_rsp.lef
	! VIEWS_ODB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_BAD)/lef/jute_rsp.lef $(VIEWS_OPENROAD) scripts/views_abstract.tcl \
	  > $(VIEWS_BAD)/supply_layer.log 2>&1
	bash scripts/bad_case.sh $(VIEWS_BAD)/supply_layer.log 'FAIL  no shape above TopMetal1 (TopMetal2)'
	ln -sf $(VIEWS_OUT)/jute_rsp.v $(VIEWS_OUT)/jute_rsp_slow_1p08V_125C.spef $(VIEWS_OUT)/sdc_func_slow_1p08V_125C.slacks \
	  $(VIEWS_BAD)/sdc
	sed 's/^set_clock_uncertainty -setup 0.2600 clk$$/set_clock_uncertainty -setup 0.5600 clk/' \
	  $(VIEWS_OUT)/jute_rsp_func_slow_1p08V_125C.sdc > $(VIEWS_BAD)/sdc/jute_rsp_func_slow_1p08V_125C.sdc
	! VIEWS_OUT=$(VIEWS_BAD)/sdc VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=func VIEWS_READ_BACK=1 $(VIEWS_OPENROAD) \
	  scripts/views_sdc.tcl > $(VIEWS_BAD)/sdc.log 2>&1
	bash scripts/bad_case.sh $(VIEWS_BAD)/sdc.log 'FAIL  worst setup and hold slack'
	klayout -zz -r tests/cases/empty_sram.py -rd gds=$(VIEWS_GDS) -rd output=$(VIEWS_BAD)/gds/empty_sram.gds
	! $(VIEWS_GDS_CHECK) -rd gds=$(VIEWS_BAD)/gds/empty_sram.gds -rd output=$(VIEWS_BAD)/gds/copy.gds \
	  > $(VIEWS_BAD)/gds.log 2>&1
	bash scripts/bad_case.sh $(VIEWS_BAD)/gds.log 'FAIL  RM_IHPSG13_1P_64x64_c2_bm_bist (2 placed) equal to the kit'
	cp $(VIEWS_OUT)/jute_rsp.lef $(VIEWS_OUT)/jute_rsp_soc_*.sdc $(VIEWS_OUT)/jute_rsp_slow_1p08V_125C.lib \
	  $(VIEWS_OUT)/jute_rsp_typ_1p20V_25C.lib $(VIEWS_BAD)/corners
	sed 's/^library (jute_rsp_slow_1p08V_125C)/library (jute_rsp_fast_1p32V_m40C)/' \
	  $(VIEWS_OUT)/jute_rsp_slow_1p08V_125C.lib > $(VIEWS_BAD)/corners/jute_rsp_fast_1p32V_m40C.lib
	! VIEWS_OUT=$(VIEWS_BAD)/corners $(VIEWS_OPENROAD) scripts/views_check.tcl > $(VIEWS_BAD)/corners.log 2>&1
	bash scripts/bad_case.sh $(VIEWS_BAD)/corners.log 'FAIL  [0-9]* outputs slower at slow than at typical'
	! VIEWS_OUT=$(VIEWS_OUT) VIEWS_CORNER=slow_1p08V_125C VIEWS_SOC=unbalanced $(VIEWS_OPENROAD) scripts/views_check.tcl \
	  > $(VIEWS_BAD)/unbalanced.log 2>&1
	bash scripts/bad_case.sh $(VIEWS_BAD)/unbalanced.log 'FAIL  slow_1p08V_125C: clk and aclk rising edges within 0.3 ns'

# Full sign-off of the routed design, with our own scripts on the final netlist and database beside it (they
# finish well inside sign-off's DRC). Every part runs even when an earlier one fails, and the target fails if any did;
# its last line names the parts that failed.
# SIGNOFF_FLAGS=--release holds the run to the release bars, with nothing left open.
SIGNOFF_FLAGS ?=
signoff: signed
	failed=; \
	$(MAKE) views views_cases VIEWS_DB=$(SIGNED)/6_final.odb || failed="$$failed views"; \
	$(MAKE) own_checks > $(CURDIR)/build/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/jute_rsp.toml $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	wait $$own || failed="$$failed own_checks"; \
	cat $(CURDIR)/build/own_checks.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed in$$failed"; exit 1; fi; \
	echo "make signoff: views, sign-off and own checks passed"

# Our own scripts on the signed database and netlist, each with its bad case, each part in a make of its own so
# that every part runs whatever failed before it. A bad case's expected failure is printed behind "bad case, failing
# as required"; the last line names the parts that failed.
SIGNED_DB = POWER_DB=$(SIGNED)/6_final.odb POWER_SPEF=$(SIGNED)/6_final.spef CLOCK_DB=$(SIGNED)/6_final.odb \
  CLOCK_SPEF=$(SIGNED)/6_final.spef NETLIST=$(SIGNED)/6_final.v
OWN_PARTS = check_floorplan netsim netsim_cases power power_case clock_report clock_report_case region_check \
  region_check_case operand_hold bus_reset_edges bus_reset_edges_case
own_checks:
	failed=; \
	for part in $(OWN_PARTS); do \
	  $(MAKE) $$part $(SIGNED_DB) || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: status 1, failed in$$failed"; exit 1; fi; \
	echo "own checks: status 0"

# Region clock gates against the same RTL with them held open, and the check's own bad case
region_check:
	bash scripts/region_check.sh

REGION_BAD = $(CURDIR)/build/region_bad
region_check_case:
	bash tests/cases/region_cut.sh $(REGION_BAD)/rtl
	! REGION_WORK=$(REGION_BAD) REGION_RUNS=association bash scripts/region_check.sh $(REGION_BAD)/rtl > $(REGION_BAD)/check.log 2>&1
	bash scripts/bad_case.sh $(REGION_BAD)/check.log 'association: FAIL: .* differs first'

# Operand hold checks of the bench on the RTL, and on copies that reload each operand group while it is unused
operand_hold:
	bash tests/cases/operand_hold.sh $(CURDIR)/build/operand_hold

# Bus reset edge check on the RTL, and on a copy whose aclk flops take the bus reset as it falls (from the
# synchronizer's output, past the two sampling flops)
BUS_EDGES_BAD = $(CURDIR)/build/bus_reset_edges_bad
bus_reset_edges:
	bash tests/cases/bus_reset_edges.sh $(CURDIR)/build/bus_reset_edges

bus_reset_edges_case:
	rm -rf $(BUS_EDGES_BAD) && mkdir -p $(BUS_EDGES_BAD)/rtl && cp rtl/*.sv $(BUS_EDGES_BAD)/rtl/
	sed -i 's/^  assign reset_out_n = test_mode ? reset_in_n : stage2;/  assign reset_out_n = reset_in_n;/' \
	  $(BUS_EDGES_BAD)/rtl/rsp_reset_sync_clocked.sv
	grep -q '^  assign reset_out_n = reset_in_n;' $(BUS_EDGES_BAD)/rtl/rsp_reset_sync_clocked.sv
	! bash tests/cases/bus_reset_edges.sh $(BUS_EDGES_BAD)/work $(BUS_EDGES_BAD)/rtl > $(BUS_EDGES_BAD)/check.log 2>&1
	bash scripts/bad_case.sh $(BUS_EDGES_BAD)/check.log 'EDGE MISS u_regs.register_write changed'

# Bench cases from the reference model
model:
	python3 model/gen_cases.py --out tests/cases

# Layout picture of the signed-off database, cells coloured by unit
picture:
	mkdir -p $(BUILD)/picture
	BOX_ODB=$(SIGNED)/6_final.odb BOX_OUT=$(BUILD)/picture/final.boxes $(OPENROAD) scripts/dump_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/picture/final.boxes -rd output=runs/layout.png

clean:
	rm -rf $(BUILD)
