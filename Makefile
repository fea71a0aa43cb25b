export FLOW_VARIANT ?= base

RESULTS := build/flow/results/ihp-sg13g2/szeged_rect/$(FLOW_VARIANT)
LOGS := build/flow/logs/ihp-sg13g2/szeged_rect/$(FLOW_VARIANT)
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow
OPENROAD := openroad -exit -no_init -threads 4

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := constraints/szeged_rect.func.sdc constraints/szeged_rect.shift.sdc
SETTINGS := flow/common.tcl

.PHONY: test synth floorplan place place-detail early check-floorplan check-floorplan-bad clean

SIGNOFF_JOBS ?= 4

# FUNCTION
test:
	signoff run signoff/szeged_rect.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function


# SYNTHESIS
synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(RTL) flow/config.mk $(CONSTRAINTS)
	$(ORFS) synth

# FLOORPLAN
floorplan: $(RESULTS)/2_3_pdn.odb

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_2_yosys.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl

$(RESULTS)/2_2_scan_replace.odb: $(RESULTS)/2_1_floorplan.odb flow/scan_replace.tcl
	$(OPENROAD) -log $(LOGS)/2_2_scan_replace.log flow/scan_replace.tcl

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan_replace.odb flow/pdn.tcl
	$(OPENROAD) -log $(LOGS)/2_3_pdn.log flow/pdn.tcl

# PLACEMENT
place: $(RESULTS)/3_1_place_global.odb

$(RESULTS)/3_1_place_global.odb: $(RESULTS)/2_3_pdn.odb flow/place_global.tcl
	$(OPENROAD) -log $(LOGS)/3_1_place_global.log flow/place_global.tcl

place-detail: $(RESULTS)/3_3_place_detail.odb

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_place_global.odb flow/scan_stitch.tcl
	$(OPENROAD) -log $(LOGS)/3_2_scan_stitch.log flow/scan_stitch.tcl

$(RESULTS)/3_3_place_detail.odb: $(RESULTS)/3_2_scan_stitch.odb flow/place_detail.tcl
	$(OPENROAD) -log $(LOGS)/3_3_place_detail.log flow/place_detail.tcl

# EARLY SIGN-OFF
early: $(RESULTS)/3_3_place_detail.odb
	signoff run signoff/szeged_rect.toml --early $(RESULTS)/3_3_place_detail.odb -j $(SIGNOFF_JOBS)

# FLOORPLAN CHECK
check-floorplan: $(RESULTS)/3_3_place_detail.odb scripts/check_floorplan.tcl
	$(OPENROAD) scripts/check_floorplan.tcl

# Both cases must fail, each on the check that its fault belongs to.
check-floorplan-bad: $(RESULTS)/3_3_place_detail.odb scripts/check_floorplan.tcl
	mkdir -p $(LOGS)
	! CHECK_SETTINGS=tests/cases/wrong_orientation.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_wrong_orientation.log
	grep -q "^macro  *FAIL  u_band_right_even" $(LOGS)/check_wrong_orientation.log
	$(OPENROAD) tests/cases/pin_north.tcl
	! CHECK_PLACED_DB=$(RESULTS)/pin_north.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_pin_north.log
	grep -q "^pins  *FAIL" $(LOGS)/check_pin_north.log
	@echo "check-floorplan-bad: both bad inputs were rejected"

clean:
	rm -rf build/flow

# FOUR-STATE RESET CHECK
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_2048x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOURSTATE_BENCH := tests/fourstate/szeged_rect_reset_tb.sv tests/fourstate/sg13g2_slgcp_1.v

.PHONY: check-fourstate check-fourstate-bad

check-fourstate:
	mkdir -p build/fourstate
	iverilog -g2012 -DFUNCTIONAL -o build/fourstate/sim -s szeged_rect_reset_tb $(RTL_FILES) $(FOURSTATE_BENCH) $(SRAM_MODELS) 2> build/fourstate/compile.log
	vvp -n build/fourstate/sim | tee build/fourstate/run.log
	grep -q "^FOURSTATE PASS" build/fourstate/run.log

# The patched copy must fail, which shows that the check sees an unknown output.
check-fourstate-bad:
	rm -rf build/fourstate/bad
	mkdir -p build/fourstate/bad
	cp -r rtl build/fourstate/bad/
	patch -d build/fourstate/bad -p1 < tests/cases/fourstate_lost_reset.patch
	iverilog -g2012 -DFUNCTIONAL -o build/fourstate/bad/sim -s szeged_rect_reset_tb $(addprefix build/fourstate/bad/,$(RTL_FILES)) $(FOURSTATE_BENCH) $(SRAM_MODELS) 2> build/fourstate/bad/compile.log
	vvp -n build/fourstate/bad/sim | tee build/fourstate/bad/run.log
	grep -q "^FOURSTATE FAIL" build/fourstate/bad/run.log

.PHONY: clone check-fanout check-fanout-bad check-chains check-chains-bad

# CLONING
clone: $(RESULTS)/3_4_clone.odb

$(RESULTS)/3_4_clone.odb: $(RESULTS)/3_3_place_detail.odb flow/clone.tcl $(SETTINGS)
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_4_clone.log flow/clone.tcl

# FANOUT CHECK
check-fanout: $(RESULTS)/3_4_clone.odb scripts/check_fanout.tcl
	$(OPENROAD) scripts/check_fanout.tcl

# The placed database has no cloning stage, so the check must reject it.
check-fanout-bad: $(RESULTS)/3_3_place_detail.odb scripts/check_fanout.tcl
	mkdir -p $(LOGS)
	! FANOUT_DB=$(RESULTS)/3_3_place_detail.odb $(OPENROAD) scripts/check_fanout.tcl > $(LOGS)/check_fanout_place_detail.log
	grep -q "^FANOUT CHECK FAIL" $(LOGS)/check_fanout_place_detail.log
	@echo "check-fanout-bad: the database without clones was rejected"

# CHAIN CHECK
check-chains: $(RESULTS)/3_4_clone.odb scripts/check_chains.tcl
	$(OPENROAD) scripts/check_chains.tcl

check-chains-bad: $(RESULTS)/3_4_clone.odb scripts/check_chains.tcl tests/cases/unstitched_clone.tcl
	mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/unstitched_clone.tcl
	! CHAIN_DB=$(RESULTS)/unstitched_clone.odb $(OPENROAD) scripts/check_chains.tcl > $(LOGS)/check_chains_unstitched.log
	grep -q "^outside every chain: .*_clone" $(LOGS)/check_chains_unstitched.log
	@echo "check-chains-bad: the unstitched clone was found"

.PHONY: cts route-global route final

# CLOCK TREE
cts: $(RESULTS)/4_2_cts_repair.odb

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_3_place_detail.odb flow/cts.tcl flow/reports.tcl
	$(OPENROAD) -log $(LOGS)/4_1_cts.log flow/cts.tcl

$(RESULTS)/4_2_cts_repair.odb: $(RESULTS)/4_1_cts.odb flow/cts_repair.tcl flow/reports.tcl $(CONSTRAINTS)
	$(OPENROAD) -log $(LOGS)/4_2_cts_repair.log flow/cts_repair.tcl

# ROUTING
route-global: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_2_cts_repair.odb flow/route_global.tcl flow/reports.tcl
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/route_global.tcl

route: $(RESULTS)/5_3_fill.odb

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb flow/route_detail.tcl
	$(OPENROAD) -log $(LOGS)/5_2_route.log flow/route_detail.tcl

$(RESULTS)/5_3_fill.odb: $(RESULTS)/5_2_route.odb flow/fill.tcl
	$(OPENROAD) -log $(LOGS)/5_3_fill.log flow/fill.tcl

# FINAL VIEWS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_3_fill.odb flow/final.tcl flow/reports.tcl
	$(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl
