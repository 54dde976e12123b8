# Congestion and drop estimates

.PHONY: report-congestion estimate-ir

# Global routes of the clocked layout, as the routing stage makes them, with
# the GCell map drawn by layer and the nets through the corridor's west end
CONGESTION_STAGE ?= 12_scan_order
CONGESTION_BASE = $(FLOW_BUILD)/reports/congestion

report-congestion: $(FLOW_BUILD)/$(CONGESTION_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/reports
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_BASE=$(CONGESTION_BASE) \
	  $(call layout,flow/report_congestion.tcl,$(FLOW_BUILD)/report_congestion.log)
	@grep '^congestion' $(FLOW_BUILD)/report_congestion.log
	@$(call router_tightest,$(FLOW_BUILD)/report_congestion.log) | grep . \
	  || { echo "FAIL congestion: no tightest area in $(FLOW_BUILD)/report_congestion.log"; exit 1; }
	$(or $(PYTHON_EXE),python3) flow/congestion_map.py --map $(CONGESTION_BASE).csv --out $(CONGESTION_BASE).png

# Static drop estimate of a layout stage, to compare floorplans and grids
# before sign-off judges the drop
ESTIMATE_STAGE ?= 7_detail
ESTIMATE_BASE = $(FLOW_BUILD)/reports/drop_$(ESTIMATE_STAGE)

estimate-ir: $(FLOW_BUILD)/$(ESTIMATE_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/reports
	@sources="$$(python3 flow/estimate_sources.py signoff/barbet_hdc.bumps.toml)" || exit 1; \
	ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_BASE=$(ESTIMATE_BASE) ESTIMATE_SOURCES="$$sources" \
	  $(call layout,flow/estimate_ir.tcl,$(FLOW_BUILD)/estimate_ir.log)
	@grep '^estimate' $(FLOW_BUILD)/estimate_ir.log
