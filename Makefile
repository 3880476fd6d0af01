BUILD ?= build
FLOW ?= $(BUILD)/flow
PLATFORM_DIR := $(BUILD)/platform/asap7
THREADS := 8
# Detailed routing scales with threads where the other stages do not; its count is pinned too,
# since a route repeats exactly only at the same count.
ROUTE_THREADS := 14
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
openroad_at = QT_QPA_PLATFORM=offscreen FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(1) \
	/usr/bin/time -f '%e s, %M kB' -o $@.time openroad -no_init -no_splash -threads $(1) -exit
OPENROAD = $(call openroad_at,$(THREADS))

.PHONY: setup synth floorplan pdn place cts grt route eco final views signoff check check-selftest check-routed-selftest ci clean
.SECONDARY:
.DELETE_ON_ERROR:

# CONTENT STAMPS
# Each committed input has a stamp that is rewritten, when make starts, only if the input's
# content changed. Stages depend on the stamps of their committed inputs and on the files of
# earlier stages, so a fresh checkout rebuilds nothing whose inputs read the same.
HASH := $(FLOW)/hash
stamps = $(addprefix $(HASH)/,$(addsuffix .sha256,$(1)))
STAMPED := $(sort flow/setup_tech.tcl flow/config.mk design.json $(RTL_FILES) $(wildcard constraints/*.sdc flow/*.tcl))
STAMP_ERRORS := $(shell for file in $(STAMPED); do \
	stamp=$(HASH)/$$file.sha256; mkdir -p $$(dirname $$stamp); \
	sha256sum $$file | cmp -s - $$stamp 2>/dev/null || sha256sum $$file > $$stamp || echo $$file; done)
ifneq ($(STAMP_ERRORS),)
$(error cannot stamp $(STAMP_ERRORS))
endif

# TECHNOLOGY SET-UP
PLATFORM_FILES := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/cells.tcl $(PLATFORM_DIR)/setRC.tcl

setup: $(PLATFORM_FILES)

$(PLATFORM_FILES) &: $(call stamps,flow/setup_tech.tcl $(wildcard flow/rc_table.tcl))
	tclsh flow/setup_tech.tcl $(PLATFORM_DIR)

# SYNTHESIS
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	BUILD=$(abspath $(BUILD)) WORK_HOME=$(abspath $(FLOW))/synth NUM_CORES=$(THREADS) FLOW_VARIANT=base
ORFS_RESULTS := $(FLOW)/synth/results/asap7/hmt/base
DESIGN_FILES ?= design.json $(RTL_FILES)
SYNTH_INPUTS := flow/config.mk constraints/func.sdc $(DESIGN_FILES)

synth: $(FLOW)/synth/hmt_synth.odb

$(FLOW)/synth/hmt_synth.odb: $(call stamps,$(SYNTH_INPUTS)) $(PLATFORM_FILES)
	@mkdir -p $(dir $@)
	$(ORFS) clean_synth
	/usr/bin/time -f '%e s, %M kB' -o $@.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/synth/hmt_synth.v
	cp $(ORFS_RESULTS)/1_synth.sdc $(FLOW)/synth/hmt_synth.sdc
	cp $(FLOW)/synth/reports/asap7/hmt/base/synth_stat.txt $(FLOW)/synth/cells.rpt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN
STAGE_INPUTS := flow/session.tcl constraints/func.sdc

floorplan: $(FLOW)/floorplan/hmt_floorplan.odb

$(FLOW)/floorplan/hmt_floorplan.odb: $(call stamps,flow/floorplan.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/synth/hmt_synth.odb
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/floorplan/floorplan.log flow/floorplan.tcl

# POWER GRID
pdn: $(FLOW)/pdn/hmt_pdn.odb

$(FLOW)/pdn/hmt_pdn.odb: $(call stamps,flow/pdn.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/floorplan/hmt_floorplan.odb
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/pdn/pdn.log flow/pdn.tcl

# PLACEMENT
place: $(FLOW)/place/hmt_place.odb

$(FLOW)/place/hmt_place.odb: $(call stamps,flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/pdn/hmt_pdn.odb
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/place/place.log flow/place.tcl

# FLOORPLAN CHECK
CHECK_ODB ?= $(FLOW)/place/hmt_place.odb
check: $(CHECK_ODB)
	FLOW=$(FLOW) CHECK_ODB=$(CHECK_ODB) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The floorplan check must fail on a damaged copy of the placed database
check-selftest: $(FLOW)/place/hmt_place.odb
	FLOW=$(FLOW) openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl > $(FLOW)/check-bad.log 2>&1
	! FLOW=$(FLOW) CHECK_ODB=$(FLOW)/check-bad/hmt_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW)/check-bad/check.log 2>&1
	grep -q "FAIL .*is R90" $(FLOW)/check-bad/check.log
	grep -q "FAIL mesh_in2_hdr.5. is on M4" $(FLOW)/check-bad/check.log
	grep -q "FAIL .*VDD is not on the VDD net" $(FLOW)/check-bad/check.log
	grep -q "FAIL the database routes signals up to level" $(FLOW)/check-bad/check.log
	grep -q "FAIL chain 3 does not end on scan_out" $(FLOW)/check-bad/check.log
	grep -c "^FAIL" $(FLOW)/check-bad/check.log

# The floorplan check must also fail on a damaged copy of the routed database. It has no
# prerequisite, so that a missing routed database fails here instead of starting a route.
check-routed-selftest:
	FLOW=$(FLOW) openroad -no_init -no_splash -exit tests/cases/floorplan_routed_bad.tcl > $(FLOW)/check-routed-bad.log 2>&1
	! FLOW=$(FLOW) CHECK_ODB=$(FLOW)/check-routed-bad/hmt_route.odb PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW)/check-routed-bad/check.log 2>&1
	grep -q "FAIL 1 signal wires on M8" $(FLOW)/check-routed-bad/check.log
	grep -q "FAIL 1 signal wires on M1" $(FLOW)/check-routed-bad/check.log
	grep -q "FAIL 1 signal vias reach M8" $(FLOW)/check-routed-bad/check.log
	grep -q "FAIL 1 clock wires on M1" $(FLOW)/check-routed-bad/check.log
	grep -q "FAIL 1 nets with two or more connections have no wire, first rst_n" $(FLOW)/check-routed-bad/check.log

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
include model/model.mk

# SCAN SHIFT SIMULATION
include scripts/scan/scan.mk

# OWN CHECKS
include scripts/own/own.mk

# RC TABLE AND CORRELATION
include scripts/rc/rc.mk

# CLOCK TREE
cts: $(FLOW)/cts/hmt_cts.odb

$(FLOW)/cts/hmt_cts_tree.odb: $(call stamps,flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/scan_reorder.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/place/hmt_place.odb
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/cts/cts.log flow/cts.tcl

$(FLOW)/cts/hmt_cts_setup.odb: $(call stamps,flow/cts_repair.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/cts/hmt_cts_tree.odb
	CORNERS=slow $(OPENROAD) -log $(FLOW)/cts/cts_setup.log flow/cts_repair.tcl

$(FLOW)/cts/hmt_cts.odb: $(call stamps,flow/cts_hold.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/cts/hmt_cts_setup.odb
	$(OPENROAD) -log $(FLOW)/cts/cts_hold.log flow/cts_hold.tcl

# GLOBAL ROUTE
grt: $(FLOW)/grt/hmt_grt.odb

$(FLOW)/grt/hmt_grt_setup.odb: $(call stamps,flow/grt.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/cts/hmt_cts.odb
	@mkdir -p $(dir $@)
	CORNERS=slow $(OPENROAD) -log $(FLOW)/grt/grt.log flow/grt.tcl

$(FLOW)/grt/hmt_grt.odb: $(call stamps,flow/grt_hold.tcl flow/vt_twins.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/grt/hmt_grt_setup.odb
	$(OPENROAD) -log $(FLOW)/grt/grt_hold.log flow/grt_hold.tcl

# DETAILED ROUTE AND FILL
route: $(FLOW)/route/hmt_route.odb

$(FLOW)/route/hmt_route.odb: $(call stamps,flow/route.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/grt/hmt_grt.odb
	@mkdir -p $(dir $@)
	$(call openroad_at,$(ROUTE_THREADS)) -log $(FLOW)/route/route.log flow/route.tcl

# ECO ON THE ROUTED DATABASE
# Setup repair by threshold-voltage swaps on extracted parasitics, which changes no wire. One
# session chooses the swaps, and a second applies them to the routed database.
eco: $(FLOW)/eco/hmt_eco.odb

$(FLOW)/eco/hmt_eco.odb: $(call stamps,flow/eco.tcl flow/eco_apply.tcl flow/vt_twins.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/route/hmt_route.odb
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/eco/eco.log flow/eco.tcl
	$(OPENROAD) -log $(FLOW)/eco/eco_apply.log flow/eco_apply.tcl

# FINAL DATABASE AND GDS
# The SRAMs have no layout in the kit, so they stream as empty cells.
final: $(FLOW)/final/hmt_final.gds

$(FLOW)/final/hmt_final.odb: $(call stamps,flow/final.tcl $(STAGE_INPUTS)) $(PLATFORM_FILES) $(FLOW)/eco/hmt_eco.odb
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/final/final.log flow/final.tcl

# The ECO may leave a few SLVT cells, so every flavour is streamed.
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SRAM_LEFS := $(foreach name,fakeram7_128x64 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(name).lef)

$(FLOW)/final/hmt_final.gds: $(FLOW)/final/hmt_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW)/final/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) \
		--reference-dir $(abspath $(FLOW)/final)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hmt \
		-rd in_def=$(FLOW)/final/hmt_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FLOW)/final/klayout.lyt -rd layer_map="" -rd config_file="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/final/gds.log 2>&1 || (tail -20 $(FLOW)/final/gds.log; exit 1)

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF and SDC, and a Liberty timing model for each corner, each
# corner in a session of its own.
views: $(FLOW)/views/hmt_fast.lib

$(FLOW)/views/hmt_fast.lib: $(call stamps,flow/views.tcl) $(FLOW)/final/hmt_final.gds
	@mkdir -p $(dir $@)
	CORNERS=slow $(OPENROAD) -log $(FLOW)/views/slow.log flow/views.tcl
	CORNERS=fast $(OPENROAD) -log $(FLOW)/views/fast.log flow/views.tcl

# SIGN-OFF
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(FLOW)
