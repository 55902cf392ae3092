# Clock tree and routing stages, after flow/flow.mk

.PHONY: cts route

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb

# Clock tree
$(BUILD_DIR)/cts.sha: $(BUILD_DIR)/placed.odb FORCE
	$(call content_hash,$@,$< flow/cts.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha
	PLACED_ODB=$(BUILD_DIR)/placed.odb CTS_ODB=$@ FUNC_SDC=constraints/wcu_func.sdc \
	  REPORT_DIR=$(BUILD_DIR)/reports \
	  $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0

# Routing
$(BUILD_DIR)/route.sha: $(BUILD_DIR)/cts.odb FORCE
	$(call content_hash,$@,$< flow/route.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS) $(PLACE_SETTINGS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha
	CTS_ODB=$(BUILD_DIR)/cts.odb GROUTE_ODB=$(BUILD_DIR)/groute.odb ROUTE_ODB=$@ \
	  FUNC_SDC=constraints/wcu_func.sdc REPORT_DIR=$(BUILD_DIR)/reports \
	  $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0
