# Clock tree and routing stages, after flow/flow.mk

.PHONY: cts groute clock-route route eco

# The tree, its repair and the router give results that depend on the thread
# count, so each stage runs at a fixed one.
CTS_RUN   = $(OPENROAD) -no_init -no_splash -threads 4 -exit
ROUTE_RUN = $(OPENROAD) -no_init -no_splash -threads 8 -exit

cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb
clock-route: $(BUILD_DIR)/clock_route.odb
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

# Clock-only route of the upper clock nets
$(BUILD_DIR)/clock_route.sha: $(BUILD_DIR)/groute.odb FORCE
	$(call content_hash,$@,$< flow/clock_route.tcl flow/clock_wires.tcl flow/clock_guides.tcl,$(LIBRARY_SETTINGS))

# Each pass is a session of its own, because a second detailed route in one
# session works on the router's own copy of the design from the first, wires
# removed since included. A pass routes the upper nets that have no wire yet.
CLOCK_ROUTE_PASSES := 1 2 3 4 5 6 7 8

$(BUILD_DIR)/clock_route.odb: $(BUILD_DIR)/clock_route.sha
	@rm -f $(BUILD_DIR)/clock_route.log $(BUILD_DIR)/clock_route_pass*.odb
	input=$(BUILD_DIR)/groute.odb; \
	for pass in $(CLOCK_ROUTE_PASSES); do \
	  output=$(BUILD_DIR)/clock_route_pass$$pass.odb; \
	  CLOCK_ROUTE_INPUT=$$input CLOCK_ROUTE_OUTPUT=$$output CLOCK_ROUTE_PASS=$$pass REPORT_DIR=$(BUILD_DIR)/reports \
	    $(ROUTE_RUN) flow/clock_route.tcl 2>&1 | tee -a $(BUILD_DIR)/clock_route.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	  if grep -q "^clock route $$pass: every upper net drawn" $(BUILD_DIR)/clock_route.log; then \
	    mv $$output $@; rm -f $(BUILD_DIR)/clock_route_pass*.odb; exit 0; \
	  fi; \
	  input=$$output; \
	done; \
	echo "upper clock nets still below M6 outside their windows after $(words $(CLOCK_ROUTE_PASSES)) passes"; exit 1

# Detailed route
$(BUILD_DIR)/route.sha: $(BUILD_DIR)/clock_route.odb FORCE
	$(call content_hash,$@,$< flow/route.tcl flow/clock_wires.tcl,$(LIBRARY_SETTINGS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha
	CLOCK_ROUTE_ODB=$(BUILD_DIR)/clock_route.odb ROUTE_ODB=$@ REPORT_DIR=$(BUILD_DIR)/reports \
	  $(ROUTE_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

# Timing ECO
# Each round extracts its input database in a session of its own first, and
# leaves the routing as it is when that shows no violation. The second round
# mends what the rerouting of the first moved, and the third the nets of the
# second's new buffers, whose wire repair could only estimate (eco-08 left
# two of them over the slew limit at sign-off). The route after the repair
# gets up to four sessions: one that stops on a pin without an access point
# lists the wires to take out (exit status 3), and the next starts again
# from the repaired database.
ECO_ROUTE_ATTEMPTS := 1 2 3 4

define eco_round
$(BUILD_DIR)/eco$(1).sha: $(2) FORCE
	$$(call content_hash,$$@,$$< flow/extract.tcl flow/eco.tcl flow/access_shorts.tcl flow/eco_route.tcl flow/net_names.tcl flow/clock_wires.tcl constraints/wcu_func.sdc,$$(LIBRARY_SETTINGS) $$(PLACE_SETTINGS))

$(3): $(BUILD_DIR)/eco$(1).sha
	@rm -f $$@ $(BUILD_DIR)/eco$(1)_repaired.odb $(BUILD_DIR)/eco$(1)_clear.txt $(BUILD_DIR)/eco$(1)_route.log
	ROUTE_ODB=$(2) ROUTE_SPEF=$(basename $(2)).spef \
	  $$(ROUTE_RUN) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/extract$(1).log; test $$$${PIPESTATUS[0]} -eq 0
	ROUTE_ODB=$(2) ROUTE_SPEF=$(basename $(2)).spef ECO_REPAIRED_ODB=$(BUILD_DIR)/eco$(1)_repaired.odb \
	  FUNC_SDC=constraints/wcu_func.sdc REPORT_DIR=$(BUILD_DIR)/reports/eco$(1) \
	  $$(ROUTE_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco$(1).log; test $$$${PIPESTATUS[0]} -eq 0
	for attempt in $$(ECO_ROUTE_ATTEMPTS); do \
	  ECO_REPAIRED_ODB=$(BUILD_DIR)/eco$(1)_repaired.odb ECO_CLEAR_LIST=$(BUILD_DIR)/eco$(1)_clear.txt \
	  ECO_ROUTE_ATTEMPT=$$$$attempt FINAL_ODB=$$@ FUNC_SDC=constraints/wcu_func.sdc REPORT_DIR=$(BUILD_DIR)/reports/eco$(1) \
	    $$(ROUTE_RUN) flow/eco_route.tcl 2>&1 | tee -a $(BUILD_DIR)/eco$(1)_route.log; \
	  status=$$$${PIPESTATUS[0]}; \
	  [ $$$$status -eq 3 ] || break; \
	done; \
	[ $$$$status -eq 0 ] && test -s $$@
	rm -f $(BUILD_DIR)/eco$(1)_repaired.odb
endef

$(eval $(call eco_round,1,$(BUILD_DIR)/route.odb,$(BUILD_DIR)/eco1.odb))
$(eval $(call eco_round,2,$(BUILD_DIR)/eco1.odb,$(BUILD_DIR)/eco2.odb))
$(eval $(call eco_round,3,$(BUILD_DIR)/eco2.odb,$(BUILD_DIR)/final.odb))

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
