# ============================================================================
# power.mk : top-level power map and keep-out position
# ============================================================================

POWER_MAP_DIR    ?= $(BUILD)/measure/power_map
POWER_TOP_DB     ?= $(LAYOUT_DIR)/cranefly_ptw/3_place.odb
POWER_SLICE_DB   ?= $(LAYOUT_DIR)/ptw_slice/6_final.odb
POWER_SLICE_SPEF ?= $(LAYOUT_DIR)/ptw_slice/6_final.spef
POWER_ACTIVITY   ?= 0.1
POWER_BIN        ?= 2.16
POWER_PYTHON     ?= $(or $(PYTHON_EXE),python3)

.PHONY: power-map-top

# The layouts are read, never rebuilt here: the top's first placement, and
# the routed partition with its extracted parasitics, whose power is mapped
# into each of the four copies.
power-map-top: scripts/power_map.tcl scripts/power_map.py
	@for input in $(POWER_TOP_DB) $(POWER_SLICE_DB) $(POWER_SLICE_SPEF) $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIB); do \
	  test -f $$input || { echo "power-map-top: missing $$input"; exit 1; }; \
	done
	mkdir -p $(POWER_MAP_DIR)
	$(SLICE_ENV) RESULTS_DIR=$(POWER_MAP_DIR) POWER_DB=$(POWER_SLICE_DB) POWER_SPEF=$(POWER_SLICE_SPEF) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_MAP_DIR)/ptw_slice.csv \
	  $(PNR) scripts/power_map.tcl > $(POWER_MAP_DIR)/ptw_slice.log 2>&1 \
	  || { tail -20 $(POWER_MAP_DIR)/ptw_slice.log; exit 1; }
	$(TOP_ENV) RESULTS_DIR=$(POWER_MAP_DIR) POWER_DB=$(POWER_TOP_DB) POWER_SPEF= \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_MAP_DIR)/cranefly_ptw.csv \
	  $(PNR) scripts/power_map.tcl > $(POWER_MAP_DIR)/cranefly_ptw.log 2>&1 \
	  || { tail -20 $(POWER_MAP_DIR)/cranefly_ptw.log; exit 1; }
	$(POWER_PYTHON) scripts/power_map.py --top $(POWER_MAP_DIR)/cranefly_ptw.csv \
	  --partition $(POWER_MAP_DIR)/ptw_slice.csv --bin $(POWER_BIN) --out $(POWER_MAP_DIR) \
	  | tee $(POWER_MAP_DIR)/power_map.txt
