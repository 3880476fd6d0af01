PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(PROJECT)/build

# DESIGN
export DESIGN_NAME = hmt
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD)/platform/asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT)/constraints/func.sdc

# MACROS
SRAMS = fakeram7_128x64 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# SYNTHESIS
# The slow corner's Liberty drives mapping, since the stock corner is the fast one. The stock
# adder map and the early ABC pass are left out, because they map wide arithmetic slowly on ASAP7.
export CORNER = WC

# SLVT Liberty is read so that the platform's dont-use list, not a missing file, keeps those cells out
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# State machines keep the RTL's encoding. With Yosys's recoding, the rtl check could not pair
# 6,825 registers with the RTL on the synthesized netlist, and 3,371 without it (Trumpeter-HMT runs, F4).
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SKIP_REPORT_METRICS = 1
