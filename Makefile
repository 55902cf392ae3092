# Washita-WCU build

BUILD_DIR ?= build/wcu
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth floorplan pdn place check-floorplan check-floorplan-bad early bench bench4 model ci

all: place

include flow/flow.mk

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb

# Verification
bench:
	signoff run signoff/wcu.toml --only design,bench --out build/signoff/bench

bench4:
	scripts/bench_banks4.sh

model:
	scripts/run_models.sh

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD_DIR)/placed.odb
	$(CHECK_RUN)

# A bank turned the wrong way must fail the check, on its macro item.
check-floorplan-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p $(BUILD_DIR)/reports
	@if CHECK_CASE=tests/cases/floorplan_rotated_bank.tcl $(CHECK_RUN) > $(BUILD_DIR)/reports/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed a rotated bank"; exit 1; \
	fi
	@grep "^FAIL  macro" $(BUILD_DIR)/reports/check_floorplan_bad.log
	@echo "check-floorplan failed on the rotated bank, as it must"

# Constraints and taps on the placed database
early: $(BUILD_DIR)/placed.odb
	signoff run signoff/wcu.toml --early $< --out $(BUILD_DIR)/signoff/early

# Landing checks
ci: check-floorplan early
	signoff run signoff/wcu.toml --only lock,design,bench --out build/signoff/ci
