# hand-off views of both levels for the integrator
HANDOFF_RUN ?= unnamed
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_TILE_ODB ?= $(TILE)/final.odb
HANDOFF_TILE_GDS ?= $(TILE)/final.gds
HANDOFF_TOP_ODB ?= $(TOP)/final.odb
HANDOFF_TOP_GDS ?= $(TOP)/final.gds
HANDOFF_TILE_VIEWS ?= $(TILE_VIEW_DIR)
HANDOFF_ODB_vps_tile = $(HANDOFF_TILE_ODB)
HANDOFF_ODB_vps_top = $(HANDOFF_TOP_ODB)
HANDOFF_GDS_vps_tile = $(HANDOFF_TILE_GDS)
HANDOFF_GDS_vps_top = $(HANDOFF_TOP_GDS)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

# $(1) level, $(2) corner or mode; one OpenROAD session each
define handoff_session
@LEVEL=$(1) OUT_DIR=$(HANDOFF_DIR)/$(1) ODB=$(HANDOFF_ODB_$(1)) VIEW=$(2) SDC_FILE=constraints/$(1)_func.sdc \
  LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) TILE_VIEW_DIR=$(HANDOFF_TILE_VIEWS) \
  /usr/bin/time -f '%e s elapsed, %M kB' -o $(HANDOFF_LOGS)/$(1)_$(2).time \
  $(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
@echo "handoff $(1) $(2): $$(cat $(HANDOFF_LOGS)/$(1)_$(2).time)"

endef

# The layouts are not prerequisites, so that a hand-off never starts a flow
# stage: the levels are finished first (make final-tile final-top).
handoff: handoff-tile handoff-top

handoff-tile handoff-top: handoff-%: | $(CELL_LIBS)
	@for input in $(HANDOFF_ODB_vps_$*) $(HANDOFF_GDS_vps_$*); do \
	  test -s $$input || { echo "handoff vps_$*: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)/vps_$*
	@mkdir -p $(HANDOFF_DIR)/vps_$* $(HANDOFF_LOGS)
	$(foreach view,slow slow_early typical typical_early fast fast_early func shift,$(call handoff_session,vps_$*,$(view)))
	@cp $(HANDOFF_GDS_vps_$*) $(HANDOFF_DIR)/vps_$*/vps_$*.gds
	@scripts/handoff_manifest.sh vps_$* $(HANDOFF_DIR)/vps_$* $(HANDOFF_ODB_vps_$*) $(HANDOFF_GDS_vps_$*) "$(HANDOFF_RUN)"

.PHONY: handoff handoff-tile handoff-top

# the top's views as the integrator reads them
# The tile's views are the ones the top is built and signed off with. The
# sign-off command reads the tile's LEF and GDS at the top, and the flat timing
# check times the tile's own netlist in place of its liberty, so this check
# reads the top's views alone.
VIEWS_TOP ?= $(HANDOFF_DIR)/vps_top
VIEWS_TILE ?= $(HANDOFF_DIR)/vps_tile
VIEWS_RUN = LIB_DIR=$(LIB_DIR) FLOW_HOME=$(FLOW_HOME) TILE_VIEWS_DIR=$(VIEWS_TILE) scripts/check_views.sh

check-views: | $(CELL_LIBS)
	@VIEWS_DIR=$(VIEWS_TOP) REPORT_DIR=$(CHECKS_DIR)/views $(VIEWS_RUN)

check-views-bad: | $(CELL_LIBS)
	@mkdir -p $(CHECKS_DIR)/views_bad
	@tests/cases/views_bad/drop_pin.sh $(VIEWS_TOP) $(CHECKS_DIR)/views_bad/vps_top 'rec_valid[1]'
	@VIEWS_DIR=$(CHECKS_DIR)/views_bad/vps_top REPORT_DIR=$(CHECKS_DIR)/views_bad/reports $(VIEWS_RUN) \
	  > $(CHECKS_DIR)/views_bad/check.txt; \
	  $(call expect_failure,$@,$(CHECKS_DIR)/views_bad/check.txt,tests/cases/views_bad/expected.txt)

.PHONY: check-views check-views-bad
