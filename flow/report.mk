# Layout report on the routed database, after flow/flow.mk

.PHONY: layout-report layout-report-bad

LAYOUT_REPORT_RUN = FINAL_ODB=$(BUILD_DIR)/final.odb REPORT_DIR=$(BUILD_DIR)/reports \
  $(OPENROAD_RUN) scripts/layout_report.tcl

layout-report: $(BUILD_DIR)/final.odb
	$(LAYOUT_REPORT_RUN)

# A clock wire on M3, an M6 wire and a supply via on reserved tracks and a
# wire in the keep-out must fail the report on exactly those four items.
layout-report-bad: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/reports
	@if LAYOUT_CASE=tests/cases/layout_report_bad.tcl LAYOUT_REPORT=$(BUILD_DIR)/reports/layout_report_bad.rpt \
	  $(LAYOUT_REPORT_RUN) > $(BUILD_DIR)/reports/layout_report_bad.log 2>&1; then \
	  echo "layout-report passed the bad case"; exit 1; \
	fi
	@grep "^FAIL  non-leaf clock below M6" $(BUILD_DIR)/reports/layout_report_bad.log
	@grep "^FAIL  reserved M6 shapes" $(BUILD_DIR)/reports/layout_report_bad.log
	@grep "^FAIL  reserved M7 shapes" $(BUILD_DIR)/reports/layout_report_bad.log
	@grep "^FAIL  keep-out shapes M1-M7" $(BUILD_DIR)/reports/layout_report_bad.log
	@if [ $$(grep -c "^FAIL" $(BUILD_DIR)/reports/layout_report_bad.log) -ne 4 ]; then \
	  echo "layout-report failed on other items as well"; exit 1; \
	fi
	@echo "layout-report failed on the four bad shapes, as it must"
