DESIGN := bolus_chip
BUILD := build/$(DESIGN)
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,build/kit/$(SRAM)_$(corner).lib)
export BUILD_DIR = $(BUILD)
OPENROAD := openroad -exit -no_splash -threads 4
OPENROAD_ROUTE := openroad -exit -no_splash -threads 8
RTL := $(sort $(wildcard rtl/*.sv)) $(wildcard design.json)
SDC := constraints/bolus_chip.sdc

# SOURCE STAMPS
# A stage depends on the checksums of its sources, which are rewritten only when the content
# changes, so a fresh checkout or an edit of another stage's settings reruns nothing.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
FORCE:
.PRECIOUS: $(STAMPS)/%.md5

.PHONY: signoff ci all synth floorplan place congestion ci-flow check-floorplan test-check-floorplan test-ci-checks early cts route eco test-eco gds clean trial-timing
.DELETE_ON_ERROR:

all: place

# KIT VIEWS
build/kit/$(SRAM)_%.lib: $(KIT)/lib/$(SRAM)_%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# SYNTHESIS
synth: $(BUILD)/synth.v

# synth.done marks the last synthesis. synth.v keeps its date when a new synthesis gives the same
# netlist byte for byte, so that the stages after it are kept.
$(BUILD)/synth.done: $(call stamp,$(RTL) flow/synth.tcl flow/synth_map.tcl flow/abc.script flow/settings/design.tcl flow/settings/synth.tcl) $(SRAM_LIBS)
	@mkdir -p $(@D)
	@if [ -f $(BUILD)/synth.v ]; then mv $(BUILD)/synth.v $(BUILD)/synth.v.previous; fi
	yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@grep "LOGIC CELLS" $(BUILD)/synth.log
	@if [ -f $(BUILD)/synth.v.previous ] && cmp -s $(BUILD)/synth.v $(BUILD)/synth.v.previous; then \
	  mv $(BUILD)/synth.v.previous $(BUILD)/synth.v; echo "synth.v unchanged, later stages kept"; \
	else rm -f $(BUILD)/synth.v.previous; fi
	touch $@

$(BUILD)/synth.v: $(BUILD)/synth.done
	@test -f $@

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v $(call stamp,flow/floorplan.tcl flow/pinout.tcl flow/macros.tcl flow/common.tcl flow/settings/design.tcl flow/settings/floorplan.tcl)
	$(OPENROAD) -log $(BUILD)/2_1_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/2_2_scan_replace.odb: $(BUILD)/2_1_floorplan.odb $(call stamp,flow/scan_replace.tcl)
	$(OPENROAD) -log $(BUILD)/2_2_scan_replace.log flow/scan_replace.tcl > /dev/null

$(BUILD)/2_floorplan.odb: $(BUILD)/2_2_scan_replace.odb $(call stamp,flow/pdn.tcl)
	$(OPENROAD) -log $(BUILD)/2_3_pdn.log flow/pdn.tcl > /dev/null

# PLACEMENT
$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb $(call stamp,flow/global_place.tcl flow/settings/place.tcl $(SDC))
	$(OPENROAD) -log $(BUILD)/3_1_global_place.log flow/global_place.tcl > /dev/null

$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_global_place.odb $(call stamp,flow/scan_stitch.tcl)
	$(OPENROAD) -log $(BUILD)/3_2_scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(BUILD)/3_place.odb: $(BUILD)/3_2_scan_stitch.odb $(call stamp,flow/detail_place.tcl)
	$(OPENROAD) -log $(BUILD)/3_3_detail_place.log flow/detail_place.tcl > /dev/null
	@grep -E "^(RESULT|UTILIZATION)" $(BUILD)/3_3_detail_place.log

place: $(BUILD)/3_place.odb
	CHECK_LEGAL=1 CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) -log $(BUILD)/check_placed_floorplan.log \
	  scripts/check_floorplan.tcl > /dev/null || { grep FAIL $(BUILD)/check_placed_floorplan.log; exit 1; }

congestion: $(BUILD)/3_place.odb
	$(OPENROAD) -log $(BUILD)/3_4_congestion.log flow/congestion.tcl > /dev/null

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# Through global placement and stitching, then the flow's own checks on that database.
ci-flow: $(BUILD)/3_2_scan_stitch.odb check-floorplan
	for mode in func shift mbist capture; do \
	  CHECK_MODE=$$mode $(OPENROAD) -log $(BUILD)/ci_checks_$$mode.log flow/ci_checks.tcl > /dev/null || \
	    { grep FAIL $(BUILD)/ci_checks_$$mode.log; exit 1; }; \
	done

check-floorplan: $(BUILD)/3_2_scan_stitch.odb
	$(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  { grep FAIL $(BUILD)/check_floorplan.log; exit 1; }

# An SDC that stops with an error part way must fail the constraint check.
test-ci-checks: $(BUILD)/3_2_scan_stitch.odb
	! CHECK_MODE=shift CHECK_SDC=tests/cases/sdc_stops.sdc $(OPENROAD) -log $(BUILD)/ci_checks_bad.log \
	  flow/ci_checks.tcl > /dev/null
	grep "^FAIL.*reading the SDC stopped" $(BUILD)/ci_checks_bad.log

test-check-floorplan: $(BUILD)/3_2_scan_stitch.odb
	tests/cases/run_check_floorplan.sh

early: $(BUILD)/3_2_scan_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_scan_stitch.odb

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(call stamp,flow/cts.tcl flow/settings/cts.tcl flow/settings/repair.tcl)
	$(OPENROAD) -log $(BUILD)/4_cts.log flow/cts.tcl > /dev/null
	@grep -E "^(TREE|RESULT)" $(BUILD)/4_cts.log

# ROUTING
# The global route stage repairs in func, then repairs hold in mbist, shift and capture, each mode
# in a session of its own, and reports func and mbist again on the result.
route: $(BUILD)/final.odb
eco: $(BUILD)/5_7_eco.odb

$(BUILD)/5_1_1_grt.odb: $(BUILD)/4_cts.odb $(call stamp,flow/global_route.tcl flow/settings/route.tcl flow/settings/repair.tcl)
	$(OPENROAD) -log $(BUILD)/5_1_1_grt.log flow/global_route.tcl > /dev/null
	@grep -E "^(ROUTED|REPAIRED|RESULT) " $(BUILD)/5_1_1_grt.log

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_1_grt.odb $(call stamp,flow/mode_timing.tcl)
	TIMING_MODE=mbist TIMING_FROM=5_1_1_grt TIMING_TO=5_1_2_mbist \
	  $(OPENROAD) -log $(BUILD)/5_1_2_mbist.log flow/mode_timing.tcl > /dev/null
	TIMING_MODE=shift TIMING_FROM=5_1_2_mbist TIMING_TO=5_1_3_shift \
	  $(OPENROAD) -log $(BUILD)/5_1_3_shift.log flow/mode_timing.tcl > /dev/null
	TIMING_MODE=capture TIMING_FROM=5_1_3_shift TIMING_TO=5_1_grt \
	  $(OPENROAD) -log $(BUILD)/5_1_3_capture.log flow/mode_timing.tcl > /dev/null
	for mode in func mbist; do \
	  TIMING_MODE=$$mode TIMING_FROM=5_1_grt $(OPENROAD) -log $(BUILD)/5_1_4_$$mode.log flow/mode_timing.tcl \
	    > /dev/null || exit 1; \
	done
	@grep -hE "^(ENTRY|REPAIRED) " $(BUILD)/5_1_2_mbist.log $(BUILD)/5_1_3_shift.log $(BUILD)/5_1_3_capture.log \
	  $(BUILD)/5_1_4_*.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb $(call stamp,flow/detail_route.tcl flow/settings/route.tcl)
	$(OPENROAD_ROUTE) -log $(BUILD)/5_2_route.log flow/detail_route.tcl > /dev/null
	@grep -E "^ANTENNA" $(BUILD)/5_2_route.log

# ECO
# Repair on the extracted parasitics of the routed database, then the same extraction again and
# a report of every mode.
$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb \
    $(call stamp,flow/eco.tcl flow/extract.tcl flow/settings/route.tcl flow/settings/repair.tcl)
	EXTRACT_FROM=5_2_route $(OPENROAD) -log $(BUILD)/5_3_extract_route.log flow/extract.tcl > /dev/null
	$(OPENROAD_ROUTE) -log $(BUILD)/5_3_eco.log flow/eco.tcl > /dev/null || { grep "FAIL" $(BUILD)/5_3_eco.log; exit 1; }
	EXTRACT_FROM=5_3_eco $(OPENROAD) -log $(BUILD)/5_3_extract_eco.log flow/extract.tcl > /dev/null
	@grep -hE "^(EXTRACTED|ELECTRICAL|SIZED|REPAIRED|SETUP|ECO) " $(BUILD)/5_3_eco.log

# The second to fifth passes, each on the extraction of the pass before it, and the report of
# every mode on the fifth. The third repairs in mbist, whose BIST paths no func pass sees, the
# fourth repairs hold in capture, where the clock branches meet, and the fifth repairs in func
# again.
$(BUILD)/5_4_eco.odb: $(BUILD)/5_3_eco.odb
	ECO_FROM=5_3_eco ECO_TO=5_4_eco $(OPENROAD_ROUTE) -log $(BUILD)/5_4_eco.log flow/eco.tcl > /dev/null || \
	  { grep "FAIL" $(BUILD)/5_4_eco.log; exit 1; }
	EXTRACT_FROM=5_4_eco $(OPENROAD) -log $(BUILD)/5_4_extract_eco.log flow/extract.tcl > /dev/null
	@grep -hE "^(EXTRACTED|ELECTRICAL|SIZED|REPAIRED|SETUP|ECO) " $(BUILD)/5_4_eco.log

$(BUILD)/5_5_eco.odb: $(BUILD)/5_4_eco.odb
	ECO_MODE=mbist ECO_FROM=5_4_eco ECO_TO=5_5_eco $(OPENROAD_ROUTE) -log $(BUILD)/5_5_eco.log flow/eco.tcl \
	  > /dev/null || { grep "FAIL" $(BUILD)/5_5_eco.log; exit 1; }
	EXTRACT_FROM=5_5_eco $(OPENROAD) -log $(BUILD)/5_5_extract_eco.log flow/extract.tcl > /dev/null
	@grep -hE "^(EXTRACTED|ELECTRICAL|SIZED|REPAIRED|SETUP|ECO) " $(BUILD)/5_5_eco.log

$(BUILD)/5_6_eco.odb: $(BUILD)/5_5_eco.odb
	ECO_MODE=capture ECO_FROM=5_5_eco ECO_TO=5_6_eco $(OPENROAD_ROUTE) -log $(BUILD)/5_6_eco.log flow/eco.tcl \
	  > /dev/null || { grep "FAIL" $(BUILD)/5_6_eco.log; exit 1; }
	EXTRACT_FROM=5_6_eco $(OPENROAD) -log $(BUILD)/5_6_extract_eco.log flow/extract.tcl > /dev/null
	@grep -hE "^(EXTRACTED|ELECTRICAL|SIZED|REPAIRED|SETUP|ECO) " $(BUILD)/5_6_eco.log

$(BUILD)/5_7_eco.odb: $(BUILD)/5_6_eco.odb $(call stamp,flow/mode_timing.tcl)
	ECO_FROM=5_6_eco ECO_TO=5_7_eco $(OPENROAD_ROUTE) -log $(BUILD)/5_7_eco.log flow/eco.tcl > /dev/null || \
	  { grep "FAIL" $(BUILD)/5_7_eco.log; exit 1; }
	EXTRACT_FROM=5_7_eco $(OPENROAD) -log $(BUILD)/5_7_extract_eco.log flow/extract.tcl > /dev/null
	for mode in func mbist shift capture; do \
	  TIMING_MODE=$$mode TIMING_FROM=5_7_eco TIMING_SPEF=5_7_eco $(OPENROAD) -log $(BUILD)/5_7_timing_$$mode.log \
	    flow/mode_timing.tcl > /dev/null || exit 1; \
	done
	@grep -hE "^(EXTRACTED|ELECTRICAL|SIZED|REPAIRED|SETUP|ECO) " $(BUILD)/5_7_eco.log $(BUILD)/5_7_timing_*.log

# An ECO whose detailed route is cut short after one pass must stop with its FAIL line.
test-eco: $(BUILD)/5_2_route.odb
	rm -rf $(BUILD)/eco_test
	mkdir -p $(BUILD)/eco_test
	ln -s $(abspath $(BUILD))/5_2_route.odb $(BUILD)/eco_test/5_2_route.odb
	BUILD_DIR=$(BUILD)/eco_test EXTRACT_FROM=5_2_route $(OPENROAD) -log $(BUILD)/eco_test/extract.log \
	  flow/extract.tcl > /dev/null
	! BUILD_DIR=$(BUILD)/eco_test ROUTE_ITERATIONS=1 $(OPENROAD) -log $(BUILD)/eco_test/eco.log flow/eco.tcl > /dev/null
	grep "^FAIL the ECO route ends with" $(BUILD)/eco_test/eco.log

# SRAM CLOCKS
# An SRAM read path that the ECO passes leave short of 0.08 ns gets its head moved up the tree.
$(BUILD)/5_8_sram_clock.odb: $(BUILD)/5_7_eco.odb $(call stamp,flow/sram_clock.tcl)
	$(OPENROAD_ROUTE) -log $(BUILD)/5_8_sram_clock.log flow/sram_clock.tcl > /dev/null || \
	  { grep "FAIL" $(BUILD)/5_8_sram_clock.log; exit 1; }
	EXTRACT_FROM=5_8_sram_clock $(OPENROAD) -log $(BUILD)/5_8_extract.log flow/extract.tcl > /dev/null
	for mode in func mbist shift capture; do \
	  TIMING_MODE=$$mode TIMING_FROM=5_8_sram_clock TIMING_SPEF=5_8_sram_clock $(OPENROAD) \
	    -log $(BUILD)/5_8_timing_$$mode.log flow/mode_timing.tcl > /dev/null || exit 1; \
	done
	@grep -hE "^(EXTRACTED|SRAM CLOCK|REPAIRED) " $(BUILD)/5_8_sram_clock.log $(BUILD)/5_8_timing_*.log

# PORT CLOCKS
# A port group whose registers lead the port registers' mean arrival by more than 0.1 ns at slow
# gets buffers in front of its driver.
$(BUILD)/5_9_port_clock.odb: $(BUILD)/5_8_sram_clock.odb $(call stamp,flow/port_clock.tcl)
	$(OPENROAD_ROUTE) -log $(BUILD)/5_9_port_clock.log flow/port_clock.tcl > /dev/null || \
	  { grep "FAIL" $(BUILD)/5_9_port_clock.log; exit 1; }
	EXTRACT_FROM=5_9_port_clock $(OPENROAD) -log $(BUILD)/5_9_extract.log flow/extract.tcl > /dev/null
	for mode in func mbist shift capture; do \
	  TIMING_MODE=$$mode TIMING_FROM=5_9_port_clock TIMING_SPEF=5_9_port_clock $(OPENROAD) \
	    -log $(BUILD)/5_9_timing_$$mode.log flow/mode_timing.tcl > /dev/null || exit 1; \
	done
	@grep -hE "^(EXTRACTED|PORT CLOCK|REPAIRED) " $(BUILD)/5_9_port_clock.log $(BUILD)/5_9_timing_*.log

$(BUILD)/final.odb: $(BUILD)/5_9_port_clock.odb $(call stamp,flow/finish.tcl)
	$(OPENROAD) -log $(BUILD)/6_finish.log flow/finish.tcl > /dev/null

# GDS
# Cells, pads, bond pads and SRAMs from the kit, the seal ring from the kit's generator, then
# density fill on Activ, GatPoly and every metal.
KIT_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/sg13g2_io.gds $(KIT)/gds/bondpad_70x70.gds $(KIT)/gds/$(SRAM).gds
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/sg13g2_io.lef \
  $(KIT)/lef/bondpad_70x70.lef $(KIT)/lef/$(SRAM).lef
KLAYOUT_SG13G2 := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
gds: $(BUILD)/final.gds

$(BUILD)/sealring.gds: $(BUILD)/final.odb
	@mkdir -p $(@D)
	DIE=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units}' $(BUILD)/final.def); \
	$(KLAYOUT_SG13G2) -rd width=$$DIE -rd height=$$DIE -rd output=$@ -r $(KIT_SCRIPTS)/sealring.py

$(BUILD)/unfilled.gds: $(BUILD)/final.odb $(call stamp,flow/gds.py) $(BUILD)/sealring.gds
	klayout -zz -rd top=$(DESIGN) -rd def_file=$(BUILD)/final.def -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	  -rd seal=$(BUILD)/sealring.gds -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map -rd out=$@ \
	  -r flow/gds.py > $(BUILD)/6_gds.log 2>&1 || { tail $(BUILD)/6_gds.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/unfilled.gds $(call stamp,flow/fill.py)
	klayout -zz -rd input=$< -rd output=$@ -rd threads=4 -r flow/fill.py > $(BUILD)/6_fill.log 2>&1 || \
	  { tail $(BUILD)/6_fill.log; exit 1; }
	@grep "^FILL" $(BUILD)/6_fill.log

clean:
	rm -rf $(BUILD) build/kit

# TRIAL TIMING
# Global placement with electrical repair only, for judging RTL changes in a folder of their own
# (make trial-timing BUILD=/path).
trial-timing: $(BUILD)/3_1_global_place.odb
	$(OPENROAD) -log $(BUILD)/trial_timing.log scripts/trial_timing.tcl > /dev/null
	@grep "TRIAL TIMING" $(BUILD)/trial_timing.log
	@python3 scripts/endpoint_groups.py $(BUILD)/trial_timing_endpoints.txt

# OWN MEASUREMENTS
# Sign-off's drop run draws the workload's power, and current-density judges 1.25 times that.
IR ?= build/signoff/$(DESIGN)/ir
ODB ?= $(BUILD)/final.odb
TECH_LEF := $(KIT)/lef/sg13g2_tech.lef
.PHONY: current-density test-current-density ir-map test-ir-map utilization port-skew test-port-skew

current-density:
	python3 scripts/current_density.py $(IR) $(TECH_LEF) --odb $(ODB)

test-current-density:
	python3 scripts/current_density.py tests/cases/current_density_good $(TECH_LEF) \
	  --shapes tests/cases/current_density_good/shapes.tsv
	for case in bad:"1 of 26 segments and vias over the limit" unknown_layer:"unknown layer Metal6" \
	    unparsed:"unparsed line" missing:"no VSS.current.csv"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  output=$$(python3 scripts/current_density.py tests/cases/current_density_$$name $(TECH_LEF) \
	    --shapes tests/cases/current_density_good/shapes.tsv) && \
	    { echo "current_density.py passed the $$name case"; exit 1; }; \
	  echo "$$output" | grep "FAIL.*$$expected" || { echo "current_density.py missed: $$expected"; exit 1; }; \
	done
	@echo "current_density.py: good passes, bad cases fail"

# Drop per rail at 1.25 times the run's power, with a picture of the drop over the die.
IR_MAP ?= $(BUILD)/ir_drop.png
ir-map:
	@mkdir -p $(dir $(IR_MAP))
	python3 scripts/ir_map.py $(IR) --png $(IR_MAP)

test-ir-map:
	python3 scripts/ir_map.py tests/cases/ir_map_good
	for case in high:"worst scaled drop 2.604%" unparsed:"unparsed line" missing:"no VSS.voltage.csv"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  output=$$(python3 scripts/ir_map.py tests/cases/ir_map_$$name) && \
	    { echo "ir_map.py passed the $$name case"; exit 1; }; \
	  echo "$$output" | grep "FAIL.*$$expected" || { echo "ir_map.py missed: $$expected"; exit 1; }; \
	done
	@echo "ir_map.py: good passes, bad cases fail"

utilization:
	@mkdir -p $(BUILD)
	ODB=$(ODB) $(OPENROAD) -log $(BUILD)/utilization.log scripts/utilization.tcl > /dev/null; \
	  status=$$?; grep -v '^\[' $(BUILD)/utilization.log; exit $$status

port-skew:
	@mkdir -p $(BUILD)
	ODB=$(ODB) $(OPENROAD) -log $(BUILD)/port_skew.log scripts/port_clock_skew.tcl > /dev/null; \
	  status=$$?; grep -v '^\[' $(BUILD)/port_skew.log; exit $$status

# A port pattern that matches nothing, and a missing database, must both fail.
test-port-skew: $(BUILD)/3_2_scan_stitch.odb
	@mkdir -p $(BUILD)
	! PORT_INTERFACES="$$(cat tests/cases/port_skew_bad_interfaces.txt)" ODB=$(BUILD)/3_2_scan_stitch.odb \
	  $(OPENROAD) -log $(BUILD)/port_skew_bad.log scripts/port_clock_skew.tcl > /dev/null
	grep "^FAIL" $(BUILD)/port_skew_bad.log
	! ODB=$(BUILD)/missing.odb $(OPENROAD) -log $(BUILD)/utilization_bad.log scripts/utilization.tcl > /dev/null
	grep "^FAIL" $(BUILD)/utilization_bad.log

# OWN SIMULATIONS
NETLIST ?= $(BUILD)/final.v
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
FOUR_STATE_DIR ?= $(BUILD)/four_state

.PHONY: scan-shift test-scan-shift four-state test-four-state probe-bench test-probe-bench sram-guard test-sram-guard

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) --out $(SCAN_SHIFT_DIR)

test-scan-shift:
	tests/scan/run_bad_cases.sh $(NETLIST) $(SCAN_SHIFT_DIR)_cases

# Icarus does not read every SystemVerilog construct of the RTL (packed array parameters,
# unpacked array assignment), so the four-state run takes the synthesized netlist by default.
FOUR_STATE_NETLIST ?= $(BUILD)/synth.v
four-state:
	scripts/four_state.sh --out $(FOUR_STATE_DIR) $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))

test-four-state:
	tests/four_state/run_bad_case.sh $(FOUR_STATE_DIR)_no_reset $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))

# The top testbench wrapped with checks inside the chip, on the RTL.
PROBE_DIR ?= build/probe
probe-bench:
	tests/probe/run.sh $(PROBE_DIR)

test-probe-bench:
	tests/probe/run_bad_case.sh $(PROBE_DIR)_bad_case

# The SRAM wrapper's BIST enable guard on its own. The unit Makefile runs in its own folder, so
# its build folder must not be relative.
SRAM_GUARD_DIR ?= $(abspath build/unit/buffer)
SRAM_GUARD_FAULTS := sram_guard_first_term sram_guard_second_term
sram-guard:
	$(MAKE) -C tests/unit/buffer guard BUILD_DIR=$(SRAM_GUARD_DIR)

# Each planted fault goes into a copy of rtl/ and must stop the bench with its own FAIL line. A
# build that fails is reported as such and fails the target.
test-sram-guard:
	for fault in $(SRAM_GUARD_FAULTS); do \
	  dir=$(SRAM_GUARD_DIR)/guard_faults/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir/copy && cp -r rtl $$dir/copy/ || exit 1; \
	  patch -d $$dir/copy -p1 < tests/faults/$$fault.patch > /dev/null || { echo "$$fault: patch failed"; exit 1; }; \
	  $(MAKE) -C tests/unit/buffer $$dir/guard/Vsram_guard_tb RTL_DIR=$$dir/copy/rtl BUILD_DIR=$$dir \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; echo "$$fault: build failed"; exit 1; }; \
	  $$dir/guard/Vsram_guard_tb > $$dir/run.log 2>&1 && \
	    { tail -n 3 $$dir/run.log; echo "$$fault: the guard bench passed"; exit 1; }; \
	  grep "^SRAM GUARD FAIL" $$dir/run.log || \
	    { tail -n 5 $$dir/run.log; echo "$$fault: the guard bench failed without SRAM GUARD FAIL"; exit 1; }; \
	done
	@echo "sram guard bench: both planted faults caught"

# The PO corrector at every accepted lane count, one build folder each. Every count runs even
# when an earlier one fails, and the target fails if any did.
PO_UNIT_DIR ?= $(abspath build/unit)
PO_UNIT_LANES := 4 6 8 12
.PHONY: po-unit test-po-unit
po-unit:
	@mkdir -p $(PO_UNIT_DIR)
	status=0; \
	for lanes in $(PO_UNIT_LANES); do \
	  start=$$(date +%s); \
	  VERILATOR_JOBS=4 tests/unit/po/run.sh $(PO_UNIT_DIR)/po_$$lanes $$lanes > $(PO_UNIT_DIR)/po_$$lanes.log 2>&1 || status=1; \
	  grep -E "^(SWEEP|FAIL|PASS)" $(PO_UNIT_DIR)/po_$$lanes.log || { tail -n 5 $(PO_UNIT_DIR)/po_$$lanes.log; status=1; }; \
	  echo "po unit lanes $$lanes: $$(($$(date +%s) - start)) s"; \
	done; \
	exit $$status

# The expected sweep one cycle long at 4 lanes must fail every full-pace case.
test-po-unit:
	@mkdir -p $(PO_UNIT_DIR)
	! VERILATOR_JOBS=4 tests/unit/po/run.sh $(PO_UNIT_DIR)/po_offset 4 +sweep_offset=1 > $(PO_UNIT_DIR)/po_offset.log 2>&1
	grep "^FAIL .*flagged1: po_sweep_cycles 9568, expected 9569" $(PO_UNIT_DIR)/po_offset.log
	full=$$(grep -c "^SWEEP .* expected 9569" $(PO_UNIT_DIR)/po_offset.log); \
	  caught=$$(grep -c "^FAIL .*: po_sweep_cycles 9568, expected 9569" $(PO_UNIT_DIR)/po_offset.log); \
	  [ "$$full" -gt 0 ] && [ "$$caught" -eq "$$full" ] || \
	    { echo "po unit bench: $$caught of $$full full-pace cases failed on the wrong expectation"; exit 1; }
	@echo "po unit bench: expected sweep off by one caught"

# POWER BREAKDOWN
# Power by group, unit and bank from a database and the per-pin activity that sign-off's power
# run wrote for that database's netlist, at typical. By default the routed database of the last
# sign-off run with its extraction.
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_ODB ?= $(POWER_RUN)/layout/final.odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_REPORT ?= $(BUILD)/power_breakdown.txt
.PHONY: power-breakdown stage-power test-power-breakdown
power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  $(OPENROAD) scripts/power_breakdown.tcl > $(POWER_REPORT:.txt=.log) 2>&1 || \
	  { grep -A2 "^Error" $(POWER_REPORT:.txt=.log); exit 1; }
	grep -E "^(POWER|GROUP|UNIT|BANK)" $(POWER_REPORT:.txt=.log) > $(POWER_REPORT)
	@grep -E "^(POWER|GROUP)" $(POWER_REPORT)

# An unrouted stage (STAGE=3_place or 4_cts) on placement estimates. Sign-off's power run on it
# writes the activity of that netlist and then stops at extraction, which finds no routed net.
STAGE ?= 4_cts
stage-power: $(BUILD)/$(STAGE).odb
	-signoff run signoff/$(DESIGN).toml --only power -D layout_odb=$(BUILD)/$(STAGE).odb \
	  --out $(BUILD)/power_$(STAGE) -j 4 > $(BUILD)/power_$(STAGE).log
	test -s $(BUILD)/power_$(STAGE)/activity/activity.tcl
	$(MAKE) power-breakdown POWER_ODB=$(BUILD)/$(STAGE).odb POWER_SPEF= \
	  POWER_ACTIVITY=$(BUILD)/power_$(STAGE)/activity/activity.tcl POWER_REPORT=$(BUILD)/power_$(STAGE).txt

# An activity file that annotates no register must stop the breakdown.
test-power-breakdown: $(BUILD)/3_2_scan_stitch.odb
	@mkdir -p $(BUILD)/power_test
	printf 'set "::so::activity(clk_core)" {2.12e+08 0.5}\n' > $(BUILD)/power_test/activity.tcl
	! POWER_ODB=$(BUILD)/3_2_scan_stitch.odb POWER_SPEF= POWER_ACTIVITY=$(BUILD)/power_test/activity.tcl \
	  $(OPENROAD) scripts/power_breakdown.tcl > $(BUILD)/power_test/breakdown.log 2>&1
	grep "register pins have no activity from the run" $(BUILD)/power_test/breakdown.log

# Release 1.4 against release 1.3, cycle by cycle at the chip ports and in the gated banks.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_BASE ?= 5d24954
.PHONY: lockstep test-lockstep
lockstep:
	LOCKSTEP_BASE=$(LOCKSTEP_BASE) tests/lockstep/run.sh $(LOCKSTEP_DIR)

# An erasure flag set one cycle late, planted in a copy of rtl/, must fail with a difference.
test-lockstep:
	@mkdir -p $(LOCKSTEP_DIR)
	LOCKSTEP_BASE=$(LOCKSTEP_BASE) tests/lockstep/run.sh --patch tests/lockstep/flag_delay.patch \
	  $(LOCKSTEP_DIR) > $(LOCKSTEP_DIR)/fault.log 2>&1; \
	  status=$$?; cat $(LOCKSTEP_DIR)/fault.log; \
	  [ $$status -ne 0 ] || { echo "lockstep: the planted fault passed"; exit 1; }; \
	  grep -q "first difference at cycle" $(LOCKSTEP_DIR)/fault.log || \
	    { echo "lockstep: failed without naming a difference"; exit 1; }
	@echo "lockstep: planted fault caught"

# STRICT ANTENNA CHECK
# The kit's antenna deck with a diode or driver counted only from the metal that joins it
# (scripts/antenna_strict.sh), on the filled GDS. It takes over half an hour on the die.
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_OUT ?= $(BUILD)/antenna_strict
.PHONY: antenna-strict test-antenna-strict test-own-decks
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(DESIGN) $(ANTENNA_OUT)

# A gate with a long Metal3 wire fails, one with a ratio of about 210 stands, and the long wire
# with a diode beside the gate passes.
test-antenna-strict:
	rm -rf $(BUILD)/antenna_cases
	@mkdir -p $(BUILD)/antenna_cases
	klayout -b -r tests/cases/antenna_cases.py -rd cell_gds=$(KIT)/gds/sg13g2_stdcell.gds -rd out=$(BUILD)/antenna_cases
	EXPECT_MARKERS=1 scripts/antenna_strict.sh $(BUILD)/antenna_cases/antenna_bad.gds $(DESIGN) $(BUILD)/antenna_cases/bad
	scripts/antenna_strict.sh $(BUILD)/antenna_cases/antenna_stands.gds $(DESIGN) $(BUILD)/antenna_cases/stands \
	  | tee $(BUILD)/antenna_cases/stands.txt
	grep -q "^STANDS Ant.b_Metal3 2[01][0-9]\.[0-9] at" $(BUILD)/antenna_cases/stands.txt
	scripts/antenna_strict.sh $(BUILD)/antenna_cases/antenna_good.gds $(DESIGN) $(BUILD)/antenna_cases/good

# Sign-off's own deck: two wide TopMetal2 lines 3.0 um apart fail, 5.0 um apart pass.
test-own-decks:
	rm -rf $(BUILD)/deck_cases
	@mkdir -p $(BUILD)/deck_cases
	klayout -b -r tests/cases/topmetal2_cases.py -rd out=$(BUILD)/deck_cases
	for case in bad good; do \
	  klayout -b -r signoff/decks/topmetal2_wide_space.drc -rd input=$(abspath $(BUILD))/deck_cases/topmetal2_$$case.gds \
	    -rd top_cell=$(DESIGN) -rd report=$(abspath $(BUILD))/deck_cases/topmetal2_$$case.lyrdb > $(BUILD)/deck_cases/$$case.log 2>&1 || \
	    { tail -5 $(BUILD)/deck_cases/$$case.log; exit 1; }; \
	done
	python3 scripts/lyrdb_markers.py $(BUILD)/deck_cases/topmetal2_bad.lyrdb --expect-markers
	python3 scripts/lyrdb_markers.py $(BUILD)/deck_cases/topmetal2_good.lyrdb

# GUARD DIODES
# Each macro or pad input, and each cell input that a macro or pad drives, has its diode
# (flow/common.tcl). The test reads the stitched placement, which has none, and must fail; with
# a final database, test-guard-diodes-final deletes the diodes of one SRAM input and must fail.
.PHONY: check-guard-diodes test-guard-diodes test-guard-diodes-final
check-guard-diodes:
	$(OPENROAD) -log $(BUILD)/check_guard_diodes.log scripts/check_guard_diodes.tcl > /dev/null || \
	  { grep -E "^(UNGUARDED|FAIL)" $(BUILD)/check_guard_diodes.log; exit 1; }
	@grep -E "^(GUARD|PASS)" $(BUILD)/check_guard_diodes.log

test-guard-diodes: $(BUILD)/3_2_scan_stitch.odb
	! CHECK_ODB=$(BUILD)/3_2_scan_stitch.odb $(OPENROAD) -log $(BUILD)/check_guard_diodes_bad.log \
	  scripts/check_guard_diodes.tcl > /dev/null
	grep "^FAIL .* pins have no diode beside them" $(BUILD)/check_guard_diodes_bad.log

test-guard-diodes-final: $(BUILD)/final.odb
	! CHECK_BREAK=1 $(OPENROAD) -log $(BUILD)/check_guard_diodes_break.log scripts/check_guard_diodes.tcl > /dev/null
	grep "^BREAK" $(BUILD)/check_guard_diodes_break.log
	grep "^FAIL .* pins have no diode beside them" $(BUILD)/check_guard_diodes_break.log

# FULL SIGN-OFF
# Every stage from a clean checkout to the filled GDS, then the sign-off command with its
# figures recorded in runs/signoff.csv, then the own checks on the final database. Each step
# runs even when an earlier one fails, and the target fails if any did.
signoff: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/$(DESIGN).toml --record || status=1; \
	$(MAKE) scan-shift NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) four-state FOUR_STATE_NETLIST=$(BUILD)/final.v || status=1; \
	$(MAKE) current-density || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) port-skew || status=1; \
	$(MAKE) check-guard-diodes || status=1; \
	$(MAKE) antenna-strict || status=1; \
	exit $$status

# HAND-OFF
# Views for chip integration from the final database, each read back by the tool that uses it.
# Every read-back runs even when an earlier one fails, and the target fails if any did.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift mbist capture
STA := sta -no_splash -exit
.PHONY: handoff handoff-model-order pinout mbist-final test-mbist-final test-handoff

handoff: $(BUILD)/final.gds $(SRAM_LIBS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -log $(HANDOFF)/logs/views.log flow/handoff.tcl > /dev/null
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(OPENROAD) \
	      -log $(HANDOFF)/logs/write_$${mode}_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	    grep "^HANDOFF" $(HANDOFF)/logs/write_$${mode}_$$corner.log; \
	  done; \
	done
	status=0; \
	for netlist in $(DESIGN).v $(DESIGN)_pg.v; do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_NETLIST=$(HANDOFF)/$$netlist $(OPENROAD) \
	    -log $(HANDOFF)/logs/read_$$netlist.log flow/handoff_check.tcl > /dev/null || status=1; \
	  grep -E "^(ABSTRACT|NETLIST|FAIL)" $(HANDOFF)/logs/read_$$netlist.log; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_VIEW=spef \
	      HANDOFF_LOG=$(HANDOFF)/logs/write_$${mode}_$$corner.log \
	      $(STA) flow/handoff_sta.tcl > $(HANDOFF)/logs/read_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(SPEF|SLACK|FAIL)" $(HANDOFF)/logs/read_$${mode}_$$corner.log; \
	  done; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_VIEW=model \
	    $(STA) flow/handoff_sta.tcl > $(HANDOFF)/logs/read_model_$$corner.log 2>&1 || status=1; \
	  grep -E "^(MODEL|FAIL)" $(HANDOFF)/logs/read_model_$$corner.log; \
	done; \
	$(MAKE) --no-print-directory handoff-model-order || status=1; \
	DIE=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units}' $(BUILD)/final.def); \
	klayout -zz -rd gds=$(BUILD)/final.gds -rd top=$(DESIGN) -rd die=$$DIE -r flow/handoff_gds.py \
	  > $(HANDOFF)/logs/read_gds.log 2>&1 || status=1; \
	grep -E "^(GDS|FAIL)" $(HANDOFF)/logs/read_gds.log; \
	exit $$status

# With several corners loaded, the fast model takes the slow clock-to-output, which hides hold
# misses at the board, so the models must order slow, typical, fast.
handoff-model-order:
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/read_model_$(corner).log) | awk \
	  '/^MODEL/ {delay[++count] = $$6; line = line " " $$2 " " $$6} \
	  END {print "MODEL ORDER" line; if (count != 3 || !(delay[1] > delay[2] && delay[2] > delay[3])) \
	    {print "FAIL clock-to-output not slow > typical > fast"; exit 1}}'

pinout: $(BUILD)/final.odb
	ODB=$(BUILD)/final.odb PINOUT=doc/pinout.rst $(OPENROAD) -log $(BUILD)/pinout.log scripts/pinout_table.tcl > /dev/null || \
	  { grep FAIL $(BUILD)/pinout.log; exit 1; }
	@grep "^PINOUT" $(BUILD)/pinout.log

# Zero-delay gate-level run of the bench's MBIST test on the final netlist.
mbist-final: $(BUILD)/final.odb
	scripts/mbist_final.sh --netlist $(BUILD)/final.v --out $(BUILD)/mbist_final

# A stuck read bit in u_buf1_ram2, MBIST_PASS bit 7, must fail the same run.
test-mbist-final: $(BUILD)/final.odb
	@mkdir -p $(BUILD)
	! scripts/mbist_final.sh --netlist $(BUILD)/final.v --out $(BUILD)/mbist_final_stuck --stuck-bit u_buf1_ram2 \
	  > $(BUILD)/mbist_final_stuck.txt 2>&1
	cat $(BUILD)/mbist_final_stuck.txt
	grep -q "^MBIST_PASS 037f MBIST_FAIL 0080" $(BUILD)/mbist_final_stuck.txt
	grep -q "^FAIL u_buf1_ram2" $(BUILD)/mbist_final_stuck.txt
	@echo "mbist-final: stuck bit in u_buf1_ram2 caught"

test-handoff:
	tests/handoff/run_bad_cases.sh $(HANDOFF) $(BUILD)/handoff_cases
