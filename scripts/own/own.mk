# OWN CHECKS
# Targets of the specification that signoff does not measure, each run on the database in STAGE.
FLOW ?= build/flow
STAGE ?= $(FLOW)/place/hmt_place.odb
PLATFORM_DIR ?= build/platform/asap7
OWN_OUT ?= build/own
OWN_THREADS ?= 4
OWN_RUN = FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(OWN_THREADS) scripts/own/openroad_args.sh

.PHONY: own own-slvt own-gating own-utilization own-insertion own-power own-power-sim own-margins own-selftest own-views

own: own-slvt own-gating own-utilization own-insertion own-power

own-slvt:
	$(OWN_RUN) scripts/own/slvt_share.tcl $(STAGE)

own-gating:
	$(OWN_RUN) scripts/own/clock_gating.tcl $(STAGE)

own-utilization:
	$(OWN_RUN) scripts/own/utilization.tcl $(STAGE)

own-insertion:
	$(OWN_RUN) scripts/own/clock_insertion.tcl $(STAGE)

# The stage reports under FLOW, not the database in STAGE
own-margins:
	tclsh scripts/own/stage_margins.tcl $(FLOW)

# TECHNOLOGY SET-UP
# The run-time platform copy against the kit it was made from
.PHONY: own-setup
own-setup:
	tclsh scripts/own/check_setup.tcl $(PLATFORM_DIR)

# IDLE POWER
# Gate-level activity of the netlist written from STAGE, so that every pin of the database can be
# annotated: idle after reset and sweep, and the steady window of the workload run.
own-power-sim:
	$(OWN_RUN) scripts/own/write_netlist.tcl $(STAGE) $(OWN_OUT)/power/stage.v
	FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(OWN_THREADS) \
	  scripts/own/power_sim.sh $(OWN_OUT)/power/stage.v $(OWN_OUT)/power

own-power: own-power-sim
	$(OWN_RUN) scripts/own/idle_power.tcl $(STAGE) \
	  $(OWN_OUT)/power/idle.vcd hmt_power_tb/dut $(OWN_OUT)/power/full.vcd hmt_power_tb/dut

# HAND-OFF VIEWS
# The views in VIEWS against the final database of FLOW, one corner a session
VIEWS ?= $(FLOW)/views
own-views:
	status=0; \
	for corner in slow fast; do \
	  CORNERS=$$corner $(OWN_RUN) scripts/own/check_views.tcl $(VIEWS) \
	    $(FLOW)/final/hmt_final.odb $(FLOW)/final/hmt_final.spef || status=1; \
	done; \
	exit $$status

# SELF-TEST
# Every check must fail on its bad input and on a missing database.
own-selftest:
	FLOW=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(OWN_THREADS) \
	  bash scripts/own/selftest.sh $(OWN_OUT)/selftest
