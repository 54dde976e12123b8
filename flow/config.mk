# Flow settings

TOP := barbet_hdc
RESETS := rst_core_n rst_axi_n
# Installed flow, where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Pin the thread count, so that runs repeat
FLOW_THREADS ?= 8

FLOW_BUILD ?= build/flow

# Read the sources, clocks and the flow's constraints from design.json
DESIGN_JSON := design.json
design_json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))' 2>/dev/null)
RTL_FILES := $(call design_json,d["files"])
CLOCK_PORTS := $(call design_json,c["port"] for c in d["clocks"])
FLOW_SDC ?= $(call design_json,d["flow"]["sdc"])

# The constraints source sign-off's port budget procedures from here
SDC_DIRS := /opt/signoff

# Slow-corner timing views, SRAMs last
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SRAMS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32
LIBERTY_FILES := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIBERTY_GROUPS)))) \
  $(foreach sram,$(SRAMS),$(LIBERTY_DIR)/$(sram).lib)

# Scan ports added by the layout
# The equivalence proof holds the enable at 0 and leaves the chain outputs out,
# because the RTL ties them low and only the stitched layout drives them.
SCAN_HOLD := scan_en=0
SCAN_OUTPUTS := scan_out

# Sign-off configuration, with the modes and their constraints
SIGNOFF_CONFIG := signoff/barbet_hdc.toml
