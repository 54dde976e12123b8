# Flow settings

TOP := barbet_hdc
RESETS := rst_core_n rst_axi_n
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Pin the thread count, so that runs repeat
FLOW_THREADS ?= 4

FLOW_BUILD := build/flow

# Read the sources and the flow's constraints from design.json
DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_SDC ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["flow"]["sdc"]))' 2>/dev/null)

# The constraints source sign-off's port budget procedures from here
SDC_DIRS := /opt/signoff
