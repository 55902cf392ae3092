# Clock tree and routing stages, after flow/flow.mk

.PHONY: cts groute route eco

# The tree, its repair and the router give results that depend on the thread
# count, so each stage runs at a fixed one.
CTS_RUN   = $(OPENROAD) -no_init -no_splash -threads 4 -exit
ROUTE_RUN = $(OPENROAD) -no_init -no_splash -threads 8 -exit

cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/final.odb

# Clock tree
$(BUILD_DIR)/cts.sha: $(BUILD_DIR)/placed.odb FORCE
	$(call content_hash,$@,$< flow/cts.tcl flow/clock_tree.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha
	PLACED_ODB=$(BUILD_DIR)/placed.odb CTS_ODB=$@ FUNC_SDC=constraints/wcu_func.sdc \
	  REPORT_DIR=$(BUILD_DIR)/reports \
	  $(CTS_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0

# Global route and repair
$(BUILD_DIR)/groute.sha: $(BUILD_DIR)/cts.odb FORCE
	$(call content_hash,$@,$< flow/groute.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS) $(PLACE_SETTINGS))

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/groute.sha
	CTS_ODB=$(BUILD_DIR)/cts.odb GROUTE_ODB=$@ \
	  FUNC_SDC=constraints/wcu_func.sdc REPORT_DIR=$(BUILD_DIR)/reports \
	  $(ROUTE_RUN) flow/groute.tcl 2>&1 | tee $(BUILD_DIR)/groute.log; test $${PIPESTATUS[0]} -eq 0

# Detailed route
$(BUILD_DIR)/route.sha: $(BUILD_DIR)/groute.odb FORCE
	$(call content_hash,$@,$< flow/route.tcl flow/clock_guides.tcl,$(LIBRARY_SETTINGS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha
	GROUTE_ODB=$(BUILD_DIR)/groute.odb ROUTE_ODB=$@ REPORT_DIR=$(BUILD_DIR)/reports \
	  $(ROUTE_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

# Timing ECO
# Two rounds: the second mends what the rerouting of the first moved. Each
# round extracts its input database in a session of its own first.
$(BUILD_DIR)/eco1.sha: $(BUILD_DIR)/route.odb FORCE
	$(call content_hash,$@,$< flow/extract.tcl flow/eco.tcl flow/net_names.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS) $(PLACE_SETTINGS))

$(BUILD_DIR)/eco1.odb: $(BUILD_DIR)/eco1.sha
	ROUTE_ODB=$(BUILD_DIR)/route.odb ROUTE_SPEF=$(BUILD_DIR)/route.spef \
	  $(ROUTE_RUN) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/extract1.log; test $${PIPESTATUS[0]} -eq 0
	ROUTE_ODB=$(BUILD_DIR)/route.odb ROUTE_SPEF=$(BUILD_DIR)/route.spef FINAL_ODB=$@ \
	  FUNC_SDC=constraints/wcu_func.sdc REPORT_DIR=$(BUILD_DIR)/reports/eco1 \
	  $(ROUTE_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco1.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD_DIR)/eco2.sha: $(BUILD_DIR)/eco1.odb FORCE
	$(call content_hash,$@,$< flow/extract.tcl flow/eco.tcl flow/net_names.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS) $(PLACE_SETTINGS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco2.sha
	ROUTE_ODB=$(BUILD_DIR)/eco1.odb ROUTE_SPEF=$(BUILD_DIR)/eco1.spef \
	  $(ROUTE_RUN) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/extract2.log; test $${PIPESTATUS[0]} -eq 0
	ROUTE_ODB=$(BUILD_DIR)/eco1.odb ROUTE_SPEF=$(BUILD_DIR)/eco1.spef FINAL_ODB=$@ \
	  FUNC_SDC=constraints/wcu_func.sdc REPORT_DIR=$(BUILD_DIR)/reports/eco2 \
	  $(ROUTE_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco2.log; test $${PIPESTATUS[0]} -eq 0

# Pictures of the final layout and of the global-route congestion
.PHONY: pictures
pictures: $(BUILD_DIR)/final.odb $(BUILD_DIR)/groute.odb
	PICTURE_ODB=$(BUILD_DIR)/final.odb PICTURE_KIND=layout PICTURE_DIR=$(BUILD_DIR)/pictures \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/pictures.tcl
	PICTURE_ODB=$(BUILD_DIR)/groute.odb PICTURE_KIND=congestion PICTURE_DIR=$(BUILD_DIR)/pictures \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/pictures.tcl
	ls -l $(BUILD_DIR)/pictures

# Clock buffer table, from which the tree's cluster sizes are taken
.PHONY: clock-buffers
clock-buffers:
	TABLE_CORNER=TT TABLE_LIBS="$(TYPICAL_LIBS)" TABLE_DIR=$(BUILD_DIR)/clock_buffers \
	  $(OPENROAD_RUN) flow/clock_buffers.tcl > $(BUILD_DIR)/clock_buffers_tt.log 2>&1
	TABLE_CORNER=SS TABLE_LIBS="$(SLOW_LIBS)" TABLE_DIR=$(BUILD_DIR)/clock_buffers \
	  $(OPENROAD_RUN) flow/clock_buffers.tcl > $(BUILD_DIR)/clock_buffers_ss.log 2>&1
	@grep -h '^\(corner\|TT\|SS\) ' $(BUILD_DIR)/clock_buffers_tt.log $(BUILD_DIR)/clock_buffers_ss.log
