# Routing congestion by layer

.PHONY: report-congestion

# Global routes of the clocked layout, as the routing stage makes them, with
# the GCell map drawn by layer and the nets through the corridor's west end
CONGESTION_STAGE ?= 11_cts
CONGESTION_BASE = $(FLOW_BUILD)/reports/congestion

report-congestion: $(FLOW_BUILD)/$(CONGESTION_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/reports
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_BASE=$(CONGESTION_BASE) \
	  $(call layout,flow/report_congestion.tcl,$(FLOW_BUILD)/report_congestion.log)
	@grep '^congestion' $(FLOW_BUILD)/report_congestion.log
	$(or $(PYTHON_EXE),python3) flow/congestion_map.py --map $(CONGESTION_BASE).csv --out $(CONGESTION_BASE).png
