# Washita-WCU build

BUILD_DIR ?= build/wcu
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth floorplan pdn place cts route check-floorplan check-floorplan-bad early bench bench4 model reset-x reset-x-bad reset-x-sram-bad scan-shift scan-shift-bad ci

all: place

include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/report.mk
include flow/signoff.mk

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

# Four-state reset simulation of the RTL
reset-x:
	scripts/reset_x_check.sh

# A ready flop without its reset must fail the check, on a request ready output.
reset-x-bad:
	@mkdir -p build/reset_x_bad
	@if BUILD_DIR=build/reset_x_bad scripts/reset_x_check.sh --bad tests/cases/reset_x_unreset_ready.sed > build/reset_x_bad/check.log 2>&1; then \
	  echo "reset-x passed a ready flop without reset"; exit 1; \
	fi
	@grep "^RESET_X ERROR .*_req_ready is X" build/reset_x_bad/check.log
	@echo "reset-x failed on the ready flop without reset, as it must"

# A bank read request that resets to 1 must fail the check, on an SRAM enable.
reset-x-sram-bad:
	@mkdir -p build/reset_x_sram_bad
	@if BUILD_DIR=build/reset_x_sram_bad scripts/reset_x_check.sh --bad tests/cases/reset_x_sram_enabled.sed > build/reset_x_sram_bad/check.log 2>&1; then \
	  echo "reset-x passed an SRAM enabled in reset"; exit 1; \
	fi
	@grep "^RESET_X ERROR .*SRAM [0-7] enable is 1 during the core reset" build/reset_x_sram_bad/check.log | head -n 1
	@echo "reset-x failed on the SRAM enabled in reset, as it must"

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

# Shift simulation through every chain of the placed netlist
scan-shift: $(BUILD_DIR)/placed.odb
	BUILD_DIR=build/scan FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh $<

# A chain cut in the middle must fail the check, on that chain.
scan-shift-bad: $(BUILD_DIR)/placed.odb
	@mkdir -p build
	@if BUILD_DIR=build/scan_bad FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh --bad tests/cases/scan_broken_chain.tcl $< > build/scan_bad.log 2>&1; then \
	  echo "scan-shift passed a broken chain"; exit 1; \
	fi
	@grep "chain 7 is broken" build/scan_bad.log
	@grep "^SCAN chain 7 .*FAIL" build/scan_bad.log
	@echo "scan-shift failed on the broken chain, as it must"

# Constraints and taps on the placed database
early: $(BUILD_DIR)/placed.odb
	signoff run signoff/wcu.toml --early $< --out $(BUILD_DIR)/signoff/early

# Landing checks
ci: signoff-summary-bad reset-x reset-x-bad reset-x-sram-bad check-floorplan check-floorplan-bad early
	signoff run signoff/wcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
