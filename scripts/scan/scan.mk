NETLIST ?= build/flow/final/hmt_final.v
SCAN_WORK ?= build/scan
SCAN_THREADS ?= 3
SCAN_SIM = SCAN_THREADS=$(SCAN_THREADS) bash scripts/scan/scan_sim.sh

.PHONY: scan-sim scan-selftest

# SHIFT THROUGH EVERY CHAIN
scan-sim:
	$(SCAN_SIM) $(NETLIST) $(SCAN_WORK)/sim

# BROKEN NETLISTS
# Each copy must fail for its own fault, and where the simulation runs, every
# other chain must pass.
SCAN_FAULTS ?= cut swap stuck
SCAN_FAULT_CHAIN ?= 3

scan-selftest:
	bash tests/cases/scan/selftest.sh $(NETLIST) $(SCAN_WORK)/selftest $(SCAN_FAULT_CHAIN) $(SCAN_FAULTS)
