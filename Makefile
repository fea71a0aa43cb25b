export FLOW_VARIANT ?= base

RESULTS := build/flow/results/ihp-sg13g2/szeged_rect/$(FLOW_VARIANT)
LOGS := build/flow/logs/ihp-sg13g2/szeged_rect/$(FLOW_VARIANT)
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow
THREADS ?= 4
ROUTE_THREADS ?= 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)

RTL := $(wildcard rtl/*.sv)
CONSTRAINTS := constraints/szeged_rect.func.sdc constraints/szeged_rect.shift.sdc
SETTINGS := flow/common.tcl

VARIANT_SUFFIX := $(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))

.PHONY: test synth floorplan place place-detail early check-floorplan check-floorplan-bad check-floorplan-final-bad clean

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

$(RESULTS)/3_1_spares.odb: $(RESULTS)/3_1_place_global.odb flow/spares.tcl $(SETTINGS)
	$(OPENROAD) -log $(LOGS)/3_1_spares.log flow/spares.tcl

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_spares.odb flow/scan_stitch.tcl
	$(OPENROAD) -log $(LOGS)/3_2_scan_stitch.log flow/scan_stitch.tcl

$(RESULTS)/3_3_place_detail.odb: $(RESULTS)/3_2_scan_stitch.odb flow/place_detail.tcl flow/stage_rule.tcl
	$(OPENROAD) -log $(LOGS)/3_3_place_detail.log flow/place_detail.tcl

# EARLY SIGN-OFF
early: $(RESULTS)/3_3_place_detail.odb
	signoff run signoff/szeged_rect.toml --early $(RESULTS)/3_3_place_detail.odb -j $(SIGNOFF_JOBS)

# FLOORPLAN CHECK
FLOORPLAN_DB := $(RESULTS)/2_1_floorplan.odb
PLACED_DB := $(RESULTS)/3_3_place_detail.odb
PLACED_STAGE := placement

check-floorplan: $(PLACED_DB) scripts/check_floorplan.tcl
	CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_PLACED_DB=$(PLACED_DB) CHECK_STAGE=$(PLACED_STAGE) \
		$(OPENROAD) scripts/check_floorplan.tcl

# Every case must fail, each on the check that its fault belongs to.
check-floorplan-bad: $(RESULTS)/3_3_place_detail.odb scripts/check_floorplan.tcl
	mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/die_resized.tcl
	! CHECK_FLOORPLAN_DB=$(RESULTS)/die_resized.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_die_resized.log
	grep -q "^die  *FAIL  die 2875.68 x 1810.62" $(LOGS)/check_die_resized.log
	! CHECK_SETTINGS=tests/cases/wrong_orientation.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_wrong_orientation.log
	grep -q "^macro  *FAIL  u_band_right_even" $(LOGS)/check_wrong_orientation.log
	$(OPENROAD) tests/cases/pin_north.tcl
	! CHECK_PLACED_DB=$(RESULTS)/pin_north.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_pin_north.log
	grep -q "^pins  *FAIL" $(LOGS)/check_pin_north.log
	@echo "check-floorplan-bad: every bad input was rejected"

# A final database with a signal wire on TopMetal1 must fail the layer item.
check-floorplan-final-bad: scripts/check_floorplan.tcl tests/cases/wire_top_metal.tcl
	mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/wire_top_metal.tcl
	! CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_PLACED_DB=$(RESULTS)/wire_top_metal.odb CHECK_STAGE=final \
		$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_wire_top_metal.log
	grep -q "^layers  *FAIL  signals up to Metal5, [1-9][0-9]* shapes above" $(LOGS)/check_wire_top_metal.log
	@echo "check-floorplan-final-bad: the wire on TopMetal1 was found"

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

# REFUSED PACKETS RESUMED AFTER A CUT
CUT_BENCH := tb/szeged_rect_cut_tb.sv tests/fourstate/sg13g2_slgcp_1.v

.PHONY: check-cut check-cut-bad

check-cut:
	mkdir -p build/cut
	iverilog -g2012 -DFUNCTIONAL -o build/cut/sim -s szeged_rect_cut_tb $(RTL_FILES) $(CUT_BENCH) $(SRAM_MODELS) 2> build/cut/compile.log
	vvp -n build/cut/sim | tee build/cut/run.log
	grep -q "^BENCH PASS" build/cut/run.log

# The patched copy must fail, which shows that the bench sees a lost rejection event.
check-cut-bad:
	rm -rf build/cut/bad
	mkdir -p build/cut/bad
	cp -r rtl build/cut/bad/
	patch -d build/cut/bad -p1 < tests/cases/cut_reject_lost.patch
	iverilog -g2012 -DFUNCTIONAL -o build/cut/bad/sim -s szeged_rect_cut_tb $(addprefix build/cut/bad/,$(RTL_FILES)) $(CUT_BENCH) $(SRAM_MODELS) 2> build/cut/bad/compile.log
	vvp -n build/cut/bad/sim | tee build/cut/bad/run.log
	grep -q "^BENCH FAIL" build/cut/bad/run.log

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

.PHONY: cts route-global route final views signoff

# CLOCK TREE
cts: $(RESULTS)/4_2_cts_repair.odb

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_4_clone.odb flow/cts.tcl flow/reports.tcl
	$(OPENROAD) -log $(LOGS)/4_1_cts.log flow/cts.tcl

$(RESULTS)/4_2_cts_repair.odb: $(RESULTS)/4_1_cts.odb flow/cts_repair.tcl flow/stage_rule.tcl flow/reports.tcl $(CONSTRAINTS)
	$(OPENROAD) -log $(LOGS)/4_2_cts_repair.log flow/cts_repair.tcl

# CLOCK INSERTION
# Mean insertion of release 1.2 (run 19) at each corner, at the clock-tree stage with placement
# parasitics and on the final database with each corner's extracted view. The SoC is balanced to it,
# so a new layout must stay within 0.1 ns at both stages, and routing does not start until the tree
# stage has passed.
INSERTION_CTS := slow:3.746 typ:2.492 fast:1.773
INSERTION_FINAL := slow:3.683 typ:2.271 fast:1.483
INSERTION_DIR := build/clock_report$(VARIANT_SUFFIX)/cts

$(RESULTS)/4_2_insertion.rpt: $(RESULTS)/4_2_cts_repair.odb scripts/clock_report.tcl
	rm -f $@
	mkdir -p $(INSERTION_DIR)
	status=0; pids=""; \
	for pair in $(INSERTION_CTS); do \
		CLOCK_DB=$(RESULTS)/4_2_cts_repair.odb CLOCK_CORNER=$${pair%%:*} CLOCK_REFERENCE_MEAN=$${pair#*:} \
			CLOCK_REPORT_DIR=$(INSERTION_DIR) openroad -exit -no_init -threads 1 scripts/clock_report.tcl \
			> $(INSERTION_DIR)/$${pair%%:*}.log & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^mean insertion" $(INSERTION_DIR)/clock_slow.rpt $(INSERTION_DIR)/clock_typ.rpt $(INSERTION_DIR)/clock_fast.rpt \
		> $(INSERTION_DIR)/insertion.rpt || status=1; \
	cat $(INSERTION_DIR)/insertion.rpt; \
	test $$status -eq 0 && test $$(grep -c "^mean insertion PASS" $(INSERTION_DIR)/insertion.rpt) -eq 3
	cp $(INSERTION_DIR)/insertion.rpt $@

# ROUTING
route-global: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_2_cts_repair.odb flow/route_global.tcl flow/stage_rule.tcl flow/reports.tcl | $(RESULTS)/4_2_insertion.rpt
	$(OPENROAD) -log $(LOGS)/5_1_grt.log flow/route_global.tcl

route: $(RESULTS)/5_3_fill.odb

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb flow/route_detail.tcl
	$(OPENROAD_ROUTE) -log $(LOGS)/5_2_route.log flow/route_detail.tcl

$(RESULTS)/5_3_fill.odb: $(RESULTS)/5_2_route.odb flow/fill.tcl
	$(OPENROAD) -log $(LOGS)/5_3_fill.log flow/fill.tcl

# FINAL VIEWS
final: $(RESULTS)/6_final.gds

# ECO
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fill.odb flow/eco.tcl flow/stage_rule.tcl flow/reports.tcl
	$(OPENROAD_ROUTE) -log $(LOGS)/5_4_eco.log flow/eco.tcl

# Second round: resizing only, on the extracted wires of the first round's routing.
$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_eco.odb flow/eco.tcl flow/stage_rule.tcl flow/reports.tcl
	ECO_MODE=size ECO_FROM=5_4_eco ECO_TO=5_5_eco $(OPENROAD_ROUTE) -log $(LOGS)/5_5_eco.log flow/eco.tcl

# Facing via cuts on different nets, which Magic reads as one contact, are routed again.
$(RESULTS)/5_6_reroute.odb: $(RESULTS)/5_5_eco.odb flow/reroute.tcl flow/facing_cuts.tcl
	$(OPENROAD_ROUTE) -log $(LOGS)/5_6_reroute.log flow/reroute.tcl

$(RESULTS)/6_final.gds: $(RESULTS)/5_6_reroute.odb flow/final.tcl flow/reports.tcl
	$(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

# HAND-OFF VIEWS
# One session a corner, so that each timing view and SPEF carries its own corner's delays.
views: $(RESULTS)/szeged_rect_slow.lib $(RESULTS)/szeged_rect_typ.lib $(RESULTS)/szeged_rect_fast.lib

$(RESULTS)/szeged_rect_%.lib: $(RESULTS)/6_final.gds flow/views.tcl $(CONSTRAINTS)
	VIEW_CORNER=$* $(OPENROAD) -log $(LOGS)/6_views_$*.log flow/views.tcl

# HAND-OFF SET
# The set for integration, from the final database: GDS, abstract with antenna areas, netlists, spare
# list, timing models, SPEF and a stand-alone SDC for each mode and corner, listed with their sha256 in
# MANIFEST.
HANDOFF := build/handoff$(VARIANT_SUFFIX)
VIEW_LIBS := $(RESULTS)/szeged_rect_slow.lib $(RESULTS)/szeged_rect_typ.lib $(RESULTS)/szeged_rect_fast.lib
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(HANDOFF)/szeged_rect.$(mode).$(corner).sdc))
HANDOFF_COPIES := $(HANDOFF)/szeged_rect.gds $(foreach corner,slow typ fast,$(HANDOFF)/szeged_rect_$(corner).lib $(HANDOFF)/szeged_rect_$(corner).spef)

.PHONY: handoff handoff-sdc-bad
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/szeged_rect.lef $(HANDOFF)/szeged_rect_spares.tsv &: $(VIEW_LIBS) flow/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -log $(LOGS)/7_handoff.log flow/handoff.tcl

# Each SDC is written in a session of one corner and then read alone in a new one, which must give every
# port the slack of the mode SDC.
$(HANDOFF)/szeged_rect.%.sdc: $(VIEW_LIBS) flow/handoff_sdc.tcl $(CONSTRAINTS)
	mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) HANDOFF_STEP=write \
		$(OPENROAD) -log $(LOGS)/7_handoff_sdc_$*.log flow/handoff_sdc.tcl
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) HANDOFF_STEP=compare \
		$(OPENROAD) -log $(LOGS)/7_handoff_sdc_$*_compare.log flow/handoff_sdc.tcl

$(HANDOFF)/szeged_rect.gds: $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/szeged_rect_%.lib: $(RESULTS)/szeged_rect_%.lib
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/szeged_rect_%.spef: $(RESULTS)/szeged_rect_%.lib
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/szeged_rect_$*.spef $@

$(HANDOFF)/MANIFEST: $(HANDOFF)/szeged_rect.lef $(HANDOFF)/szeged_rect_spares.tsv $(HANDOFF_SDCS) $(HANDOFF_COPIES)
	mkdir -p build/handoff_work
	commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit=$$commit-modified; fi; \
	{ echo "commit $$commit"; cd $(HANDOFF) && ls | grep -v '^MANIFEST$$' | xargs sha256sum; } > build/handoff_work/MANIFEST
	test $$(grep -c '  szeged_rect' build/handoff_work/MANIFEST) -eq 17
	test $$(wc -l < build/handoff_work/MANIFEST) -eq 18
	mv build/handoff_work/MANIFEST $@
	cat $@

# Pin table of the integration notes, generated from the hand-off abstract of the named run.
.PHONY: pin-table
pin-table: scripts/pin_table.tcl
	test -n "$(RUN_NAME)"
	mkdir -p build/handoff_work
	tclsh scripts/pin_table.tcl $(HANDOFF)/szeged_rect.lef "$(RUN_NAME)" > build/handoff_work/pins.rst
	mv build/handoff_work/pins.rst doc/integration_pins.rst

# A budget copied without the clock arrival must differ from the mode SDC at the stream inputs.
handoff-sdc-bad: $(HANDOFF)/szeged_rect.func.slow.sdc
	mkdir -p build/handoff_work
	sed '0,/^set_input_delay -clock clk -max [0-9.]* \$$stream_inputs$$/s//set_input_delay -clock clk -max 4.7 $$stream_inputs/' \
		$< > build/handoff_work/no_arrival.sdc
	! cmp -s $< build/handoff_work/no_arrival.sdc
	! HANDOFF_SDC=build/handoff_work/no_arrival.sdc HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_STEP=compare \
		$(OPENROAD) flow/handoff_sdc.tcl > build/handoff_work/no_arrival.log
	grep -q "FLW-0067.*differs from constraints/szeged_rect.func.sdc" build/handoff_work/no_arrival.log
	@echo "handoff-sdc-bad: the budget without the clock arrival was rejected"

# SIGN-OFF
# make signoff builds release 1.4 to its hand-off set and runs signoff run and every own check. Every check
# runs even when an earlier one fails, each failure is listed in the failed file, and the target fails if
# any did. A line that calls make runs nothing else, so that a dry run (make -n) only prints.
FINAL_DB := $(RESULTS)/6_final.odb
SIGNOFF_NAME := szeged_rect$(VARIANT_SUFFIX)
SIGNOFF_FAILED := build/signoff/$(SIGNOFF_NAME).failed
OWN_CHECKS := check-floorplan check-scan stage-table clock-report check-facing-cuts check-handoff check-fourstate \
	check-macro-clocks power-report check-spares balance-chains

.PHONY: signoff-variant
signoff:
	$(MAKE) signoff-variant

signoff-variant: handoff
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_NAME) \
		|| echo "signoff run" >> $(SIGNOFF_FAILED)
	FANOUT_DB=$(FINAL_DB) $(OPENROAD) scripts/check_fanout.tcl || echo check-fanout >> $(SIGNOFF_FAILED)
	CHAIN_DB=$(FINAL_DB) $(OPENROAD) scripts/check_chains.tcl || echo check-chains >> $(SIGNOFF_FAILED)
	MACRO_CLOCK_DB=$(RESULTS)/4_1_cts.odb $(OPENROAD) scripts/check_macro_clocks.tcl || echo "check-macro-clocks 4_1_cts" >> $(SIGNOFF_FAILED)
	$(MAKE) -k $(OWN_CHECKS) STAGE_SPEF=$(RESULTS)/szeged_rect_slow.spef || echo "own checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "$(SIGNOFF_NAME) failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# MACRO CLOCKS
# Every macro's A_CLK must trace back to clk through buffers and inverters only, on the clock-tree and
# on the final database.
MACRO_CLOCK_DB ?= $(FINAL_DB)

.PHONY: check-macro-clocks check-macro-clocks-bad
check-macro-clocks: scripts/check_macro_clocks.tcl
	MACRO_CLOCK_DB=$(MACRO_CLOCK_DB) $(OPENROAD) scripts/check_macro_clocks.tcl

# The mesh macro's clock buffer moved behind the line gate must fail the trace.
check-macro-clocks-bad: $(RESULTS)/4_1_cts.odb scripts/check_macro_clocks.tcl tests/cases/macro_clock_gated.tcl
	mkdir -p $(LOGS)
	MACRO_CLOCK_DB=$(RESULTS)/4_1_cts.odb MACRO_CLOCK_BAD_DB=$(RESULTS)/macro_clock_gated.odb \
		$(OPENROAD) tests/cases/macro_clock_gated.tcl
	! MACRO_CLOCK_DB=$(RESULTS)/macro_clock_gated.odb $(OPENROAD) scripts/check_macro_clocks.tcl \
		> $(LOGS)/check_macro_clock_gated.log
	grep -q "^u_mesh.u_macro  *FAIL .*driven through sg13g2_slgcp_1 u_gate_line.u_cell" $(LOGS)/check_macro_clock_gated.log
	@echo "check-macro-clocks-bad: the macro clock behind the line gate was found"

# SPARE CELLS
# The spare groups against the spare stage's list: every kind of every group, each cell unmoved, unsized
# and locked with its dont_touch mark, inputs tied and outputs open, supplies, the flops on their chains,
# scan enable, free-running clock and synchronized reset, every logic cell within reach of a group, and
# the budget. The database is not a prerequisite, so that the check never starts a flow stage.
SPARE_DB ?= $(FINAL_DB)
SPARE_LIST ?= $(RESULTS)/spares.tsv

.PHONY: check-spares check-spares-bad
check-spares: scripts/check_spares.tcl $(SETTINGS)
	SPARE_DB=$(SPARE_DB) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl

# A group removed, a spare input left floating and a spare resized must each fail their own item.
check-spares-bad: scripts/check_spares.tcl $(SETTINGS) tests/cases/spare_group_removed.tcl \
		tests/cases/spare_input_floating.tcl tests/cases/spare_resized.tcl
	mkdir -p $(LOGS)
	SPARE_DB=$(SPARE_DB) SPARE_BAD_DB=$(RESULTS)/spare_group_removed.odb $(OPENROAD) tests/cases/spare_group_removed.tcl
	! SPARE_DB=$(RESULTS)/spare_group_removed.odb SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl \
		> $(LOGS)/check_spare_group_removed.log
	grep -q "^kinds  *FAIL  1 of [0-9]* groups incomplete: x08y05 has none of its " $(LOGS)/check_spare_group_removed.log
	grep -q "^SPARE CHECK FAIL" $(LOGS)/check_spare_group_removed.log
	SPARE_DB=$(SPARE_DB) SPARE_BAD_DB=$(RESULTS)/spare_input_floating.odb $(OPENROAD) tests/cases/spare_input_floating.tcl
	! SPARE_DB=$(RESULTS)/spare_input_floating.odb SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl \
		> $(LOGS)/check_spare_input_floating.log
	grep -q "^tied  *FAIL  1 of [0-9]* inputs not tied: spare_x07y04_nand2/B floating" $(LOGS)/check_spare_input_floating.log
	grep -q "^SPARE CHECK FAIL" $(LOGS)/check_spare_input_floating.log
	SPARE_DB=$(SPARE_DB) SPARE_BAD_DB=$(RESULTS)/spare_resized.odb $(OPENROAD) tests/cases/spare_resized.tcl
	! SPARE_DB=$(RESULTS)/spare_resized.odb SPARE_LIST=$(SPARE_LIST) $(OPENROAD) scripts/check_spares.tcl \
		> $(LOGS)/check_spare_resized.log
	grep -q "^unchanged  *FAIL  .*resized 1 (spare_x09y06_nand2 sg13g2_nand2_1 -> sg13g2_nand2_2)" $(LOGS)/check_spare_resized.log
	grep -q "^SPARE CHECK FAIL" $(LOGS)/check_spare_resized.log
	@echo "check-spares-bad: the removed group, the floating input and the resized spare were found"

# CLOCK POWER ESTIMATE
# The clock-tree database timed for power before routing, with placement wires and the activity of the
# last sign-off workload. Gates that the workload did not have need their open fraction in
# CLOCK_POWER_FRACTIONS (pattern=fraction, space separated, matched against gate names).
CLOCK_POWER_DB ?= $(RESULTS)/4_2_cts_repair.odb
CLOCK_POWER_ACTIVITY ?= build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl

.PHONY: clock-power
clock-power: scripts/clock_power.tcl
	mkdir -p $(LOGS)
	CLOCK_POWER_DB=$(CLOCK_POWER_DB) CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
		CLOCK_POWER_FRACTIONS="$(CLOCK_POWER_FRACTIONS)" $(OPENROAD) -log $(LOGS)/clock_power.log scripts/clock_power.tcl

# POWER REPORT
# The sign-off run and the database are not prerequisites, so that the report never starts a flow stage.
POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
POWER_DB ?= $(FINAL_DB)
POWER_DIR ?= build/power_report/$(notdir $(POWER_SIGNOFF))

.PHONY: power-report power-report-bad
power-report: scripts/clock_branches.tcl scripts/power_report.py
	mkdir -p $(POWER_DIR)
	BRANCH_DB=$(POWER_DB) BRANCH_OUT=$(POWER_DIR)/branches.tsv $(OPENROAD) scripts/clock_branches.tcl \
		> $(POWER_DIR)/branches.log
	status=0; \
	python3 scripts/power_report.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DIR)/branches.tsv \
		$(POWER_SIGNOFF)/activity/activity.tcl --figures $(POWER_SIGNOFF)/report.json \
		> $(POWER_DIR)/power_report.rpt || status=1; \
	cat $(POWER_DIR)/power_report.rpt; \
	exit $$status

# The intact rows must pass, and the same rows with one cut short or with a cell of no class must fail.
POWER_CASE_INPUTS := tests/cases/power_branches.tsv tests/cases/power_activity.tcl
POWER_CASES := $(addprefix tests/cases/power_,instances.tsv unparsed.tsv unknown_master.tsv)

power-report-bad: scripts/power_report.py $(POWER_CASES) $(POWER_CASE_INPUTS)
	mkdir -p build/power_report/bad
	python3 scripts/power_report.py tests/cases/power_instances.tsv $(POWER_CASE_INPUTS) \
		> build/power_report/bad/intact.log
	grep -q "^POWER REPORT PASS" build/power_report/bad/intact.log
	! python3 scripts/power_report.py tests/cases/power_unparsed.tsv $(POWER_CASE_INPUTS) \
		> build/power_report/bad/unparsed.log
	grep -q "^POWER REPORT FAIL: tests/cases/power_unparsed.tsv line 9: 4 columns, expected 6" \
		build/power_report/bad/unparsed.log
	! python3 scripts/power_report.py tests/cases/power_unknown_master.tsv $(POWER_CASE_INPUTS) \
		> build/power_report/bad/unknown_master.log
	grep -q "^POWER REPORT FAIL: instance eco_spare_0 (sg13g2_sighold, logic) falls in no class" \
		build/power_report/bad/unknown_master.log
	@echo "power-report-bad: the row cut short and the cell of no class were rejected"

# BALANCING CHAINS
# The database, the SPEF and the sign-off run are not prerequisites, so that the report never starts a flow
# stage. Each corner runs in a session of its own on its own SPEF, and all three take their power from the
# sign-off table, which has the typical corner only.
CHAINS_DB ?= $(FINAL_DB)
CHAINS_SPEF_DIR ?= $(RESULTS)
CHAINS_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CHAINS_DIR ?= build/balance_chains$(VARIANT_SUFFIX)
CHAINS_RUN = CHAINS_DB=$(CHAINS_DB) CHAINS_FIGURES=$(CHAINS_SIGNOFF)/report.json $(OPENROAD) scripts/balance_chains.tcl

.PHONY: balance-chains balance-chains-bad
balance-chains: scripts/balance_chains.tcl
	mkdir -p $(CHAINS_DIR)
	rm -f $(CHAINS_DIR)/chains_*.rpt
	status=0; \
	pids=""; \
	for corner in slow typ fast; do \
		CHAINS_CORNER=$$corner CHAINS_SPEF=$(CHAINS_SPEF_DIR)/szeged_rect_$$corner.spef \
			CHAINS_POWER=$(CHAINS_SIGNOFF)/power/instances.tsv CHAINS_REPORT_DIR=$(CHAINS_DIR) \
			$(CHAINS_RUN) > $(CHAINS_DIR)/chains_$$corner.log & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow typ fast; do \
		if [ -f $(CHAINS_DIR)/chains_$$corner.rpt ]; then cat $(CHAINS_DIR)/chains_$$corner.rpt; \
		else tail -n 5 $(CHAINS_DIR)/chains_$$corner.log; status=1; fi; \
		echo; \
	done; \
	exit $$status

# A missing SPEF, a power table without one chain buffer and a table with a row cut short must each stop
# the report.
CHAINS_BAD := $(CHAINS_DIR)/bad
CHAINS_TABLE := $(CHAINS_SIGNOFF)/power/instances.tsv
CHAINS_BAD_RUN = CHAINS_CORNER=typ CHAINS_SPEF=$(2) CHAINS_POWER=$(3) CHAINS_REPORT_DIR=$(CHAINS_BAD)/$(1) \
	$(CHAINS_RUN) > $(CHAINS_BAD)/$(1).log

balance-chains-bad: scripts/balance_chains.tcl
	rm -rf $(CHAINS_BAD)
	mkdir -p $(CHAINS_BAD)
	! $(call CHAINS_BAD_RUN,no_spef,$(CHAINS_BAD)/missing.spef,$(CHAINS_TABLE))
	grep -q "^BALANCE CHAINS FAIL: cannot read $(CHAINS_BAD)/missing.spef" $(CHAINS_BAD)/no_spef.log
	sed '0,/^clock_delay_/{/^clock_delay_/d}' $(CHAINS_TABLE) > $(CHAINS_BAD)/no_chain_buffer.tsv
	! $(call CHAINS_BAD_RUN,no_chain_buffer,$(CHAINS_SPEF_DIR)/szeged_rect_typ.spef,$(CHAINS_BAD)/no_chain_buffer.tsv)
	grep -q "^BALANCE CHAINS FAIL: chain buffer clock_delay_[0-9]* not in the power table" \
		$(CHAINS_BAD)/no_chain_buffer.log
	sed '5s/\t[^\t]*$$//' $(CHAINS_TABLE) > $(CHAINS_BAD)/unparsed.tsv
	! $(call CHAINS_BAD_RUN,unparsed,$(CHAINS_SPEF_DIR)/szeged_rect_typ.spef,$(CHAINS_BAD)/unparsed.tsv)
	grep -q "^BALANCE CHAINS FAIL: $(CHAINS_BAD)/unparsed.tsv line 5: 5 columns, expected 6" $(CHAINS_BAD)/unparsed.log
	rm -f $(CHAINS_BAD)/*.tsv
	@echo "balance-chains-bad: the missing SPEF, the missing chain buffer and the short row were rejected"

# PIN COMPARISON
# The abstract's pins against release 1.2's, taken from its rebuild by make past-release RELEASE=1.2:
# names, directions, use, layers and shapes must be equal, and changed antenna figures are listed.
# Release 1.2 was built as the base variant, so its set is in build/handoff of its worktree.
REFERENCE_LEF ?= build/past/release_1.2/build/handoff/szeged_rect.lef

.PHONY: compare-pins compare-pins-bad
compare-pins: scripts/compare_pins.py
	python3 scripts/compare_pins.py $(REFERENCE_LEF) $(HANDOFF)/szeged_rect.lef

# The clk pin moved up by 0.42 um must fail.
compare-pins-bad: scripts/compare_pins.py
	mkdir -p build/handoff_work
	sed 's/^\(        RECT  0 \)1152.38 0.72 1152.58 ;/\11152.80 0.72 1153.00 ;/' $(REFERENCE_LEF) > build/handoff_work/pin_moved.lef
	! cmp -s $(REFERENCE_LEF) build/handoff_work/pin_moved.lef
	! python3 scripts/compare_pins.py $(REFERENCE_LEF) build/handoff_work/pin_moved.lef > build/handoff_work/pin_moved.log
	grep -q "^  clk: shapes" build/handoff_work/pin_moved.log
	@echo "compare-pins-bad: the moved clk pin was found"

# PIN POSITIONS
# flow/pins.tcl holds release 1.1's pin places, written from its abstract.
PIN_SOURCE_LEF ?= build/past/release_1.1/build/handoff_eco1/szeged_rect.lef

.PHONY: pin-positions
pin-positions: scripts/pin_positions.py
	python3 scripts/pin_positions.py $(PIN_SOURCE_LEF) flow/pins.tcl "the abstract of release 1.1 (run 12)"

# CLOCK PICTURE
# The clock nets over the placement, coloured by branch, for the run records.
.PHONY: clock-picture
clock-picture: scripts/clock_picture.tcl scripts/clock_view.tcl
	test -n "$(LAYOUT_PNG)"
	LAYOUT_DB=$(or $(LAYOUT_DB),$(FINAL_DB)) LAYOUT_PNG=$(LAYOUT_PNG) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/clock_picture.tcl

# SPARE PICTURE
# The spare groups over the placement, for the run records.
.PHONY: spare-picture
spare-picture: scripts/spare_picture.tcl scripts/spare_view.tcl
	test -n "$(LAYOUT_PNG)"
	LAYOUT_DB=$(or $(LAYOUT_DB),$(FINAL_DB)) LAYOUT_PNG=$(LAYOUT_PNG) QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/spare_picture.tcl

# FACING CUTS
.PHONY: check-facing-cuts check-facing-cuts-bad
check-facing-cuts: scripts/check_facing_cuts.tcl flow/facing_cuts.tcl
	FACING_DB=$(FINAL_DB) $(OPENROAD) scripts/check_facing_cuts.tcl

# A new net's Via1 placed 0.22 um from a signal Via1 must be found.
check-facing-cuts-bad: scripts/check_facing_cuts.tcl flow/facing_cuts.tcl tests/cases/facing_cut.tcl
	mkdir -p $(LOGS)
	! FACING_DB=$(FINAL_DB) FACING_CASE=tests/cases/facing_cut.tcl $(OPENROAD) scripts/check_facing_cuts.tcl \
		> $(LOGS)/check_facing_cuts_bad.log
	grep -q "^facing cuts: Via1 at .* facing_cut_probe" $(LOGS)/check_facing_cuts_bad.log
	grep -q "^FACING CUTS FAIL" $(LOGS)/check_facing_cuts_bad.log
	@echo "check-facing-cuts-bad: the facing Via1 was found"

# The kit's extra DRC rules, which the full run leaves out (see signoff/szeged_rect.toml), on their own.
.PHONY: drc-extra
drc-extra:
	mkdir -p build/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(SIGNOFF_NAME).toml > build/drc_extra/$(SIGNOFF_NAME).toml
	grep -q "^extra_rules = true$$" build/drc_extra/$(SIGNOFF_NAME).toml
	signoff run build/drc_extra/$(SIGNOFF_NAME).toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/drc_extra$(VARIANT_SUFFIX)

.PHONY: stage-table stage-table-bad clock-report clock-report-bad

# STAGE TABLE
# The databases are not prerequisites, so that a check never starts a flow stage.
STAGE_DB ?= $(RESULTS)/6_final.odb

stage-table: scripts/stage_table.tcl
	STAGE_DB=$(STAGE_DB) STAGE_REPORT=build/stage_table/stage_table$(VARIANT_SUFFIX).rpt $(OPENROAD) scripts/stage_table.tcl

# The cut clock must push stages past 90% of its period, and the unmatched groups and the registers left
# in no group must be found.
stage-table-bad: scripts/stage_table.tcl tests/cases/stage_table_fast.sdc tests/cases/stage_table_unmatched.tcl
	mkdir -p build/stage_table
	! STAGE_DB=$(STAGE_DB) STAGE_SDC=tests/cases/stage_table_fast.sdc STAGE_REPORT=build/stage_table/fast.rpt \
		$(OPENROAD) scripts/stage_table.tcl > build/stage_table/fast.log
	grep -q "^period 9.000 ns" build/stage_table/fast.rpt
	grep -q " over  " build/stage_table/fast.rpt
	grep -q "^STAGE TABLE FAIL" build/stage_table/fast.rpt
	! STAGE_DB=$(STAGE_DB) STAGE_EXTRA=tests/cases/stage_table_unmatched.tcl STAGE_REPORT=build/stage_table/unmatched.rpt \
		$(OPENROAD) scripts/stage_table.tcl > build/stage_table/unmatched.log
	grep -q "^3 hier .* no registers" build/stage_table/unmatched.rpt
	grep -q "^0 reset first stage .* no path" build/stage_table/unmatched.rpt
	grep -q "^register in no group: u_bilinear_left0.filtered" build/stage_table/unmatched.rpt
	grep -q "^STAGE TABLE FAIL" build/stage_table/unmatched.rpt
	@echo "stage-table-bad: the cut clock, the unmatched groups and the registers in no group were rejected"

# CLOCK REPORT
CLOCK_DB ?= $(RESULTS)/6_final.odb

# Each corner reads its own extracted view, which is also the one handed off.
clock-report: scripts/clock_report.tcl
	status=0; \
	for pair in $(INSERTION_FINAL); do \
		CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$${pair%%:*} CLOCK_SPEF=$(RESULTS)/szeged_rect_$${pair%%:*}.spef \
			CLOCK_REFERENCE_MEAN=$${pair#*:} CLOCK_REPORT_DIR=build/clock_report$(VARIANT_SUFFIX) \
			$(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# The placed database has no tree, so its registers hang straight on the port and gate nets.
clock-report-bad: scripts/clock_report.tcl
	mkdir -p build/clock_report
	! CLOCK_DB=$(RESULTS)/3_3_place_detail.odb CLOCK_CORNER=slow CLOCK_REPORT_DIR=build/clock_report/no_tree \
		$(OPENROAD) scripts/clock_report.tcl > build/clock_report/no_tree.log
	grep -q "^on the port net: *[1-9]" build/clock_report/no_tree/clock_slow.rpt
	grep -q "^no tree buffer: *[1-9]" build/clock_report/no_tree/clock_slow.rpt
	grep -q "^CLOCK REPORT FAIL" build/clock_report/no_tree/clock_slow.rpt
	! CLOCK_DB=$(RESULTS)/4_2_cts_repair.odb CLOCK_CORNER=fast CLOCK_REFERENCE_MEAN=1.273 \
		CLOCK_REPORT_DIR=build/clock_report/late_reference $(OPENROAD) scripts/clock_report.tcl \
		> build/clock_report/late_reference.log
	grep -q "^mean insertion FAIL: .* against 1.273 ns" build/clock_report/late_reference/clock_fast.rpt
	@echo "clock-report-bad: the database without a tree and the insertion off its reference were rejected"

.PHONY: check-scan check-scan-bad

# SCAN SHIFT SIMULATION
SCAN_DB ?= $(RESULTS)/6_final.odb
SCAN_DIR := build/scan_shift$(VARIANT_SUFFIX)
STDCELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SCAN_SIM = iverilog -g2012 -o $(1)/sim -s scan_shift_tb -I $(1) scripts/scan_shift_tb.sv $(1)/szeged_rect_sim.v $(STDCELL_MODELS) $(SRAM_MODELS) 2> $(1)/compile.log

check-scan: scripts/scan_shift.tcl scripts/scan_shift_tb.sv
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) $(OPENROAD) scripts/scan_shift.tcl
	$(call SCAN_SIM,$(SCAN_DIR))
	vvp -n $(SCAN_DIR)/sim | tee $(SCAN_DIR)/run.log
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/run.log

# Chain 5 skips one flop, so the run must fail and name that chain.
check-scan-bad: scripts/scan_shift.tcl scripts/scan_shift_tb.sv tests/cases/broken_chain.tcl
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR)/broken $(OPENROAD) tests/cases/broken_chain.tcl
	SCAN_DB=$(SCAN_DIR)/broken/broken_chain.odb SCAN_DIR=$(SCAN_DIR)/broken $(OPENROAD) scripts/scan_shift.tcl
	$(call SCAN_SIM,$(SCAN_DIR)/broken)
	vvp -n $(SCAN_DIR)/broken/sim | tee $(SCAN_DIR)/broken/run.log
	grep -q "^fail: chain 5 " $(SCAN_DIR)/broken/run.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/broken/run.log
	@echo "check-scan-bad: the skipped flop of chain 5 was found"

.PHONY: rc-correlation rc-correlation-bad

# RC CORRELATION
# flow/rc.tcl is rewritten only after the comparison on the global route has run.
RC_ROUTED_DB ?= $(RESULTS)/5_3_fill.odb
RC_GRT_DB ?= $(RESULTS)/5_1_grt.odb

rc-correlation: scripts/rc_correlation.tcl
	RC_STEP=extract RC_ROUTED_DB=$(RC_ROUTED_DB) $(OPENROAD) scripts/rc_correlation.tcl
	RC_STEP=compare RC_GRT_DB=$(RC_GRT_DB) $(OPENROAD) scripts/rc_correlation.tcl
	cp build/rc/rc.tcl flow/rc.tcl

# Without the SPEF read back the timer holds no wire parasitics, so the run must stop on the annotation.
rc-correlation-bad: scripts/rc_correlation.tcl
	rm -rf build/rc/no_annotation
	mkdir -p build/rc/no_annotation
	! RC_STEP=extract RC_ROUTED_DB=$(RC_ROUTED_DB) RC_DIR=build/rc/no_annotation RC_SKIP_READ_SPEF=1 \
		$(OPENROAD) scripts/rc_correlation.tcl > build/rc/no_annotation/extract.log
	grep -q "^RC CORRELATION FAIL: [1-9][0-9]* drivers of routed nets unannotated" build/rc/no_annotation/extract.log
	test ! -e build/rc/no_annotation/rc.tcl
	@echo "rc-correlation-bad: the unannotated extraction was rejected"

# A net named like an instance cannot be told apart in the SPEF name map: extraction must stop.
.PHONY: extraction-bad
extraction-bad: flow/common.tcl tests/cases/name_clash.tcl
	rm -rf build/rc/name_clash
	mkdir -p build/rc/name_clash
	! CLASH_DB=$(RC_ROUTED_DB) CLASH_DIR=build/rc/name_clash $(OPENROAD) tests/cases/name_clash.tcl \
		> build/rc/name_clash/extract.log
	grep -q "FLW-0036.*partially annotated" build/rc/name_clash/extract.log
	@echo "extraction-bad: the partially annotated extraction was rejected"

.PHONY: unit-cells unit-cells-bad cell-growth cell-growth-bad

# CELLS BY UNIT
# A synthesis that keeps every module, in a variant of its own, counted without buffers.
UNITS_NETLIST := build/flow/results/ihp-sg13g2/szeged_rect/units/1_2_yosys.v

unit-cells: scripts/unit_cells.py
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 scripts/unit_cells.py $(UNITS_NETLIST) > build/unit_cells.rpt
	cat build/unit_cells.rpt

# A module outside every unit must stop the count.
unit-cells-bad: scripts/unit_cells.py tests/cases/unit_cells_unknown.v
	mkdir -p build
	! python3 scripts/unit_cells.py tests/cases/unit_cells_unknown.v 2> build/unit_cells_bad.log
	grep -q "^UNIT CELLS FAIL: module rect_spare belongs to no unit" build/unit_cells_bad.log
	@echo "unit-cells-bad: the unknown module was rejected"

# CELL GROWTH
# Each cell that a stage adds or removes is given a cause, from the synthesized netlist to the final database.
cell-growth: scripts/cell_growth.tcl
	$(OPENROAD) scripts/cell_growth.tcl

# A cell that no stage adds must be left without a cause.
cell-growth-bad: scripts/cell_growth.tcl tests/cases/spare_cell.tcl
	mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/spare_cell.tcl
	! GROWTH_FINAL_DB=$(RESULTS)/spare_cell.odb GROWTH_REPORT=build/cell_growth_bad.rpt \
		$(OPENROAD) scripts/cell_growth.tcl > $(LOGS)/cell_growth_bad.log
	grep -q "^unclassified: 6_final added spare_nand (sg13g2_nand2_1)" $(LOGS)/cell_growth_bad.log
	grep -q "^CELL GROWTH FAIL" $(LOGS)/cell_growth_bad.log
	@echo "cell-growth-bad: the spare cell was found"

# HAND-OFF CHECK
# The set is read as the integration will read it: the abstract, the netlists against the signed-off
# database, MANIFEST, and each corner's timing model against the flat block in a session of its own.
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_CHECK_DIR ?= build/handoff_check$(VARIANT_SUFFIX)
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_DB=$(HANDOFF_DB) \
	$(OPENROAD) scripts/check_handoff.tcl

.PHONY: check-handoff check-handoff-bad

# The set is not a prerequisite, so that the check never builds it.
check-handoff: scripts/check_handoff.tcl
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	HANDOFF_STEP=lef $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/lef.log || status=1; \
	HANDOFF_STEP=netlist $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/netlist.log || status=1; \
	pids=""; \
	for corner in slow typ fast; do \
		HANDOFF_STEP=timing HANDOFF_CORNER=$$corner $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/timing_$$corner.log & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	HANDOFF_STEP=summary $(HANDOFF_CHECK) || status=1; \
	exit $$status

# Each case is a copy of the set with one fault, which must fail on the check that the fault belongs to.
HANDOFF_BAD := $(HANDOFF_CHECK_DIR)/bad
HANDOFF_CASES := $(addprefix tests/cases/handoff_,copy.tcl pin_north.tcl lef_property.tcl setup_shift.tcl \
	renamed_instance.tcl stale_manifest.tcl spare_moved.tcl)
HANDOFF_BAD_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CASE_DIR=$(HANDOFF_BAD)/$(1) $(OPENROAD) tests/cases/handoff_$(1).tcl \
	> $(HANDOFF_BAD)/$(1)_copy.log && \
	! HANDOFF_STEP=$(2) HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_BAD)/$(1) HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/$(1)_check \
	HANDOFF_DB=$(HANDOFF_DB) $(OPENROAD) scripts/check_handoff.tcl > $(HANDOFF_BAD)/$(1).log

check-handoff-bad: scripts/check_handoff.tcl $(HANDOFF_CASES)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	$(call HANDOFF_BAD_RUN,pin_north,lef)
	grep -q "^pins  *FAIL .*s_axis_tvalid off the west edge" $(HANDOFF_BAD)/pin_north.log
	$(call HANDOFF_BAD_RUN,lef_property,lef)
	grep -q "^lef  *FAIL .*unparsed: line 11 (macro): PROPERTY heightInRows 473 ;" $(HANDOFF_BAD)/lef_property.log
	$(call HANDOFF_BAD_RUN,setup_shift,timing)
	grep -q "^setup  *FAIL .*s_axis_tdata\[0\] flat -\?[0-9.]* model -\?[0-9.]* diff +0.2000" $(HANDOFF_BAD)/setup_shift.log
	$(call HANDOFF_BAD_RUN,renamed_instance,netlist)
	grep -q "^netlist  *FAIL  szeged_rect.v differs from 6_final.odb at line [0-9]*: hand-off \".*_renamed" \
		$(HANDOFF_BAD)/renamed_instance.log
	$(call HANDOFF_BAD_RUN,stale_manifest,netlist)
	grep -q "^sha256  *FAIL .*differing from MANIFEST: szeged_rect.func.typ.sdc$$" $(HANDOFF_BAD)/stale_manifest.log
	$(call HANDOFF_BAD_RUN,spare_moved,netlist)
	grep -q "^spares  *FAIL .*moved: spare_x[0-9]*y[0-9]*_nand2 at ([0-9.]*, [0-9.]*) in the list, ([0-9.]*, [0-9.]*) in 6_final.odb" \
		$(HANDOFF_BAD)/spare_moved.log
	@echo "check-handoff-bad: every faulty copy of the set was rejected"

# PAST RELEASES
# A past release is rebuilt from its commit in a worktree of its own, with an empty build folder, by that
# commit's make signoff. Release 1.1's make signoff builds release 1.0 first. The lock check finds no
# locked files from such a worktree and is not applicable there.
RELEASE_COMMIT_1.0 := b027010f9d95184e53ed86f931354c0d521cc4bf
RELEASE_COMMIT_1.1 := 5fa42dc173bc60f488cdc1754dccac7f65560425
RELEASE_COMMIT_1.2 := 9dedc68e399b4bbe8937be330ad2941b6546e09e
PAST_DIR = build/past/release_$(RELEASE)

.PHONY: past-release
past-release:
	test -n "$(RELEASE_COMMIT_$(RELEASE))"
	if [ -d $(PAST_DIR) ]; then git worktree remove --force $(PAST_DIR); fi
	git worktree prune
	git worktree add --detach $(PAST_DIR) $(RELEASE_COMMIT_$(RELEASE))
	$(MAKE) -C $(PAST_DIR) signoff FLOW_VARIANT=base SIGNOFF_JOBS=$(SIGNOFF_JOBS)

# SPARE TRIAL
# One spare gate and one spare flop of release 1.3 are wired by metal alone on a copy of its final
# database, in the variant trial. The final stage then runs unchanged on the result, and the frozen
# check compares it with the base database. The base database has no rule here, so a missing one stops
# the target.
TRIAL_LOGS := build/flow/logs/ihp-sg13g2/szeged_rect/trial
BASE_FINAL_DB := build/flow/results/ihp-sg13g2/szeged_rect/base/6_final.odb

.PHONY: spare-trial
spare-trial: $(BASE_FINAL_DB) flow/spare_trial.tcl flow/final.tcl signoff/szeged_rect_trial.toml
	mkdir -p $(TRIAL_LOGS)
	FLOW_VARIANT=trial $(OPENROAD) -log $(TRIAL_LOGS)/5_6_spare_trial.log flow/spare_trial.tcl
	FLOW_VARIANT=trial $(OPENROAD) -log $(TRIAL_LOGS)/6_final.log flow/final.tcl
	signoff run signoff/szeged_rect_trial.toml --only frozen --out build/signoff/trial
