BUILD ?= build
FLOW ?= $(BUILD)/flow
PLATFORM_DIR := $(BUILD)/platform/asap7
THREADS := 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD = QT_QPA_PLATFORM=offscreen FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	/usr/bin/time -f '%e s, %M kB' -o $@.time openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: setup synth floorplan pdn place scan cts route final signoff check ci clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp is rewritten only when its file's content changes, so stages follow content, not dates.
HASH := $(FLOW)/hash
stamps = $(addprefix $(HASH)/,$(addsuffix .sha256,$(1)))

$(HASH)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

# TECHNOLOGY SET-UP
PLATFORM_FILES := $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/cells.tcl $(PLATFORM_DIR)/setRC.tcl

setup: $(PLATFORM_FILES)

$(PLATFORM_FILES) &: $(call stamps,flow/setup_tech.tcl)
	tclsh flow/setup_tech.tcl $(PLATFORM_DIR)

# SYNTHESIS
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	BUILD=$(abspath $(BUILD)) WORK_HOME=$(abspath $(FLOW))/synth NUM_CORES=$(THREADS) FLOW_VARIANT=base
ORFS_RESULTS := $(FLOW)/synth/results/asap7/hmt/base
DESIGN_FILES ?= design.json $(RTL_FILES)
SYNTH_INPUTS := flow/config.mk constraints/func.sdc $(DESIGN_FILES) $(PLATFORM_FILES)

synth: $(FLOW)/synth/hmt_synth.odb

$(FLOW)/synth/hmt_synth.odb: $(call stamps,$(SYNTH_INPUTS))
	@mkdir -p $(dir $@)
	$(ORFS) clean_synth
	/usr/bin/time -f '%e s, %M kB' -o $@.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/synth/hmt_synth.v
	cp $(ORFS_RESULTS)/1_synth.sdc $(FLOW)/synth/hmt_synth.sdc
	cp $(FLOW)/synth/reports/asap7/hmt/base/synth_stat.txt $(FLOW)/synth/cells.rpt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN
STAGE_INPUTS := flow/session.tcl constraints/func.sdc $(PLATFORM_FILES)

floorplan: $(FLOW)/floorplan/hmt_floorplan.odb

$(FLOW)/floorplan/hmt_floorplan.odb: $(call stamps,flow/floorplan.tcl $(STAGE_INPUTS) $(FLOW)/synth/hmt_synth.odb)
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/floorplan/floorplan.log flow/floorplan.tcl

# POWER GRID
pdn: $(FLOW)/pdn/hmt_pdn.odb

$(FLOW)/pdn/hmt_pdn.odb: $(call stamps,flow/pdn.tcl $(STAGE_INPUTS) $(FLOW)/floorplan/hmt_floorplan.odb)
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/pdn/pdn.log flow/pdn.tcl

# PLACEMENT
place: $(FLOW)/place/hmt_place.odb

$(FLOW)/place/hmt_place.odb: $(call stamps,flow/place.tcl $(STAGE_INPUTS) $(FLOW)/pdn/hmt_pdn.odb)
	@mkdir -p $(dir $@)
	$(OPENROAD) -log $(FLOW)/place/place.log flow/place.tcl

# FLOORPLAN CHECK
check: $(FLOW)/place/hmt_place.odb
	FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# PROTOCOL MODELS
include model/model.mk

# LATER STAGES
scan cts route final signoff:
	@echo "make $@: this stage is not written yet" >&2
	@exit 1

clean:
	rm -rf $(FLOW)
