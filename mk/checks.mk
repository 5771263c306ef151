# checks that the sign-off command does not make. Each bad case edits a copy of
# a good input, and its target passes only if the check then fails as expected.
BUILD_DIR ?= build
OPENROAD ?= openroad
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_TILE_ODB ?= $(BUILD_DIR)/vps_tile/final.odb
CHECK_TOP_ODB ?= $(BUILD_DIR)/vps_top/final.odb
SLVT_BAD_TILE_ODB ?= $(BUILD_DIR)/vps_tile/place.odb
RECORD_BAD_TOP_ODB ?= $(CHECK_TOP_ODB)

# $(1) target, $(2) report, $(3) expected lines; the check must have exited with 1
define expect_failure
status=$$?; cat $(2); \
if [ $$status -ne 1 ]; then echo "$(1): the check did not fail as it should (status $$status)"; exit 1; fi; \
while read -r line; do \
  grep -qF "$$line" $(2) || { echo "$(1): no line with: $$line"; exit 1; }; \
done < $(3); \
echo "$(1): the check failed as expected"
endef

# four-state reset check
check-four-state:
	@scripts/four_state.py --out $(CHECKS_DIR)/four_state

check-four-state-bad:
	@mkdir -p $(CHECKS_DIR)
	@scripts/four_state.py --out $(CHECKS_DIR)/four_state_bad \
	  --patch tests/cases/four_state_bad/tile_count_reset.patch > $(CHECKS_DIR)/four_state_bad.txt; \
	  $(call expect_failure,$@,$(CHECKS_DIR)/four_state_bad.txt,tests/cases/four_state_bad/expected.txt)

# SLVT share over both levels
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@TILE_ODB=$(CHECK_TILE_ODB) TOP_ODB=$(CHECK_TOP_ODB) \
	  $(OPENROAD) -exit -no_splash scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt.txt; \
	  status=$$?; cat $(CHECKS_DIR)/slvt.txt; exit $$status

check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/slvt_bad
	@IN_ODB=$(SLVT_BAD_TILE_ODB) OUT_ODB=$(CHECKS_DIR)/slvt_bad/tile.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/slvt_bad/edit.tcl > $(CHECKS_DIR)/slvt_bad/edit.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/slvt_bad/edit.log; exit 1; }
	@TILE_ODB=$(CHECKS_DIR)/slvt_bad/tile.odb TOP_ODB=$(CHECK_TOP_ODB) \
	  $(OPENROAD) -exit -no_splash scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_bad/check.txt; \
	  $(call expect_failure,$@,$(CHECKS_DIR)/slvt_bad/check.txt,tests/cases/slvt_bad/expected.txt)

# record path depth
check-record-depth:
	@mkdir -p $(CHECKS_DIR)
	@TOP_ODB=$(CHECK_TOP_ODB) $(OPENROAD) -exit -no_splash scripts/check_record_depth.tcl > $(CHECKS_DIR)/record_depth.txt; \
	  status=$$?; cat $(CHECKS_DIR)/record_depth.txt; exit $$status

check-record-depth-bad:
	@mkdir -p $(CHECKS_DIR)/record_depth_bad
	@IN_ODB=$(RECORD_BAD_TOP_ODB) OUT_ODB=$(CHECKS_DIR)/record_depth_bad/top.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/record_depth_bad/edit.tcl > $(CHECKS_DIR)/record_depth_bad/edit.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/record_depth_bad/edit.log; exit 1; }
	@TOP_ODB=$(CHECKS_DIR)/record_depth_bad/top.odb \
	  $(OPENROAD) -exit -no_splash scripts/check_record_depth.tcl > $(CHECKS_DIR)/record_depth_bad/check.txt; \
	  $(call expect_failure,$@,$(CHECKS_DIR)/record_depth_bad/check.txt,tests/cases/record_depth_bad/expected.txt)

# the top-level and tile benches on copies of the RTL with planted faults
check-bench-bad:
	@tests/cases/bench_bad/check.sh $(CHECKS_DIR)/bench_bad

.PHONY: check-bench-bad check-four-state check-four-state-bad check-slvt check-slvt-bad check-record-depth check-record-depth-bad check-flat-timing check-flat-timing-bad

# flat timing across both levels, from the sign-off runs of each
FLAT_TILE_RUN ?= $(BUILD_DIR)/signoff/vps_tile
FLAT_TOP_RUN ?= $(BUILD_DIR)/signoff/vps_top

check-flat-timing:
	@TILE_RUN=$(FLAT_TILE_RUN) TOP_RUN=$(FLAT_TOP_RUN) REPORT_DIR=$(CHECKS_DIR)/flat_timing scripts/flat_timing.sh

check-flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/flat_timing_bad/tile/parasitics
	@ln -sfn $(abspath $(FLAT_TILE_RUN))/layout $(CHECKS_DIR)/flat_timing_bad/tile/layout
	@for corner in SS FF; do \
	  tests/cases/flat_timing_bad/strip_nets.sh $(FLAT_TILE_RUN)/parasitics/$$corner.spef \
	    $(CHECKS_DIR)/flat_timing_bad/tile/parasitics/$$corner.spef || exit 1; \
	done
	@TILE_RUN=$(CHECKS_DIR)/flat_timing_bad/tile TOP_RUN=$(FLAT_TOP_RUN) REPORT_DIR=$(CHECKS_DIR)/flat_timing_bad/reports \
	  scripts/flat_timing.sh > $(CHECKS_DIR)/flat_timing_bad/check.txt; \
	  $(call expect_failure,$@,$(CHECKS_DIR)/flat_timing_bad/check.txt,tests/cases/flat_timing_bad/expected.txt)
	@tests/cases/flat_timing_unclocked/shift_sdc.sh constraints $(CHECKS_DIR)/flat_timing_unclocked/sdc
	@MODES=shift CORNERS=slow SDC_DIR=$(CHECKS_DIR)/flat_timing_unclocked/sdc TILE_RUN=$(FLAT_TILE_RUN) TOP_RUN=$(FLAT_TOP_RUN) \
	  REPORT_DIR=$(CHECKS_DIR)/flat_timing_unclocked/reports scripts/flat_timing.sh > $(CHECKS_DIR)/flat_timing_unclocked/check.txt; \
	  $(call expect_failure,$@,$(CHECKS_DIR)/flat_timing_unclocked/check.txt,tests/cases/flat_timing_unclocked/expected.txt)
