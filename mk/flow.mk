FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
THREADS ?= 8
BUILD_DIR ?= build
FLOW_SCRATCH := $(BUILD_DIR)/flow_scratch
LIB_DIR := $(FLOW_SCRATCH)/lib
RTL_FILES ?= rtl/vps_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TILE_RTL_FILES ?= $(filter-out rtl/top/%,$(RTL_FILES))

TILE := $(BUILD_DIR)/vps_tile
TOP := $(BUILD_DIR)/vps_top
FLOW_COMMON := flow/common.tcl
TILE_VIEW_DIR := $(TILE)/views
TILE_VIEWS := $(TILE_VIEW_DIR)/vps_tile.lef $(foreach corner,slow typical fast,$(TILE_VIEW_DIR)/vps_tile_$(corner).lib)

# what differs between the levels
SYNTH_FILES_vps_tile = $(TILE_RTL_FILES)
SYNTH_FILES_vps_top = $(RTL_FILES)
FLOORPLAN_SCRIPT_vps_tile := flow/floorplan.tcl
FLOORPLAN_SCRIPT_vps_top := flow/top_floorplan.tcl
BLOCK_VIEWS_vps_top = $(TILE_VIEWS)
PDN_SCRIPT_vps_tile := flow/pdn.tcl
PDN_SCRIPT_vps_top := flow/top_pdn.tcl

# liberty, unpacked for abc
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	@zcat $< > $@.new && mv $@.new $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@cp $< $@

# content stamps
# A stage reruns when the md5 of its inputs changes, not their dates, since the
# checkout is laid anew for every run. Paths are kept relative to the build
# folder, so that a stage built in another folder can be moved in. $(1) stamp,
# $(2) input files, $(3) words that also count, such as file lists.
define write_stamp
@mkdir -p $(dir $(1))
@{ md5sum $(2) | sed 's|  $(BUILD_DIR)/|  |'; echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# $(1) level, $(2) stage, $(3) command; the log and the run time go to logs/
define run_stage
@mkdir -p $(BUILD_DIR)/$(1)/logs
@echo "$(2) $(1)"
@LEVEL=$(1) OUT_DIR=$(BUILD_DIR)/$(1) LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
  TILE_VIEW_DIR=$(TILE_VIEW_DIR) /usr/bin/time -f '%e s elapsed, %M kB' -o $(BUILD_DIR)/$(1)/logs/$(2).time \
  env $(3) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }
@echo "$(2) $(1): $$(cat $(BUILD_DIR)/$(1)/logs/$(2).time)"
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: FORCE
FORCE:

.PRECIOUS: $(foreach stage,synth floorplan pdn gpl place image,$(BUILD_DIR)/%/$(stage).stamp) \
  $(foreach stage,floorplan pdn gpl place,$(BUILD_DIR)/%/$(stage).odb) $(BUILD_DIR)/%/synth.v

# synthesis
$(BUILD_DIR)/%/synth.stamp: FORCE | $(CELL_LIBS)
	$(call write_stamp,$@,$(SYNTH_FILES_$*) flow/synth.tcl $(FLOW_COMMON) flow/settings_$*.tcl,$(SYNTH_FILES_$*))

$(BUILD_DIR)/%/synth.v: $(BUILD_DIR)/%/synth.stamp
	$(call run_stage,$*,synth,RTL_FILES="$(SYNTH_FILES_$*)" $(YOSYS) -c flow/synth.tcl)

# the top reads the tile's views from its floorplan on
$(foreach stage,floorplan gpl place,$(TOP)/$(stage).stamp): $(TILE_VIEWS)

# floorplan and power grid
$(BUILD_DIR)/%/floorplan.stamp: $(BUILD_DIR)/%/synth.v FORCE
	$(call write_stamp,$@,$< $(BLOCK_VIEWS_$*) $(FLOORPLAN_SCRIPT_$*) $(FLOW_COMMON) flow/settings_$*.tcl)

$(BUILD_DIR)/%/floorplan.odb: $(BUILD_DIR)/%/floorplan.stamp
	$(call run_stage,$*,floorplan,$(OPENROAD_RUN) $(FLOORPLAN_SCRIPT_$*))

$(BUILD_DIR)/%/pdn.stamp: $(BUILD_DIR)/%/floorplan.odb FORCE
	$(call write_stamp,$@,$< $(PDN_SCRIPT_$*) $(FLOW_COMMON) flow/settings_$*.tcl)

$(BUILD_DIR)/%/pdn.odb: $(BUILD_DIR)/%/pdn.stamp
	$(call run_stage,$*,pdn,$(OPENROAD_RUN) $(PDN_SCRIPT_$*))

# global placement with its checks, then repair and legal placement
$(BUILD_DIR)/%/gpl.stamp: $(BUILD_DIR)/%/pdn.odb FORCE
	$(call write_stamp,$@,$< $(BLOCK_VIEWS_$*) flow/global_place.tcl $(FLOW_COMMON) flow/settings_$*.tcl constraints/$*_func.sdc,$(THREADS))

$(BUILD_DIR)/%/gpl.odb: $(BUILD_DIR)/%/gpl.stamp
	$(call run_stage,$*,gpl,SDC_FILE=constraints/$*_func.sdc $(OPENROAD_RUN) flow/global_place.tcl)

$(BUILD_DIR)/%/place.stamp: $(BUILD_DIR)/%/gpl.odb FORCE
	$(call write_stamp,$@,$< $(BLOCK_VIEWS_$*) flow/place.tcl $(FLOW_COMMON) flow/settings_$*.tcl constraints/$*_func.sdc,$(THREADS))

$(BUILD_DIR)/%/place.odb: $(BUILD_DIR)/%/place.stamp
	$(call run_stage,$*,place,SDC_FILE=constraints/$*_func.sdc $(OPENROAD_RUN) flow/place.tcl)

$(BUILD_DIR)/%/image.stamp: $(BUILD_DIR)/%/place.odb FORCE
	$(call write_stamp,$@,$< flow/image.tcl)

$(BUILD_DIR)/%/reports/place.png: $(BUILD_DIR)/%/image.stamp
	$(call run_stage,$*,image,IMAGE=$@ ODB=$(BUILD_DIR)/$*/place.odb \
	  xvfb-run -a -s "-screen 0 1920x1080x24" $(OPENROAD) -gui -no_splash flow/image.tcl)

# clock tree, routing and the finished layout
BACKEND_COMMON = flow/backend.tcl $(FLOW_COMMON) flow/settings_$*.tcl flow/settings_backend_$*.tcl

.PRECIOUS: $(foreach stage,cts grt route eco_global eco final,$(BUILD_DIR)/%/$(stage).stamp $(BUILD_DIR)/%/$(stage).odb) $(BUILD_DIR)/%/final.gds

.SECONDEXPANSION:
$(BUILD_DIR)/%/cts.stamp: $(BUILD_DIR)/%/place.odb FORCE
	$(call write_stamp,$@,$< $(BLOCK_VIEWS_$*) flow/cts.tcl $(BACKEND_COMMON) constraints/$*_func.sdc,$(THREADS))

$(BUILD_DIR)/%/cts.odb: $(BUILD_DIR)/%/cts.stamp
	$(call run_stage,$*,cts,SDC_FILE=constraints/$*_func.sdc $(OPENROAD_RUN) flow/cts.tcl)

$(BUILD_DIR)/%/grt.stamp: $(BUILD_DIR)/%/cts.odb FORCE
	$(call write_stamp,$@,$< $(BLOCK_VIEWS_$*) flow/global_route.tcl $(BACKEND_COMMON) constraints/$*_func.sdc constraints/$*_shift.sdc,$(THREADS))

$(BUILD_DIR)/%/grt.odb: $(BUILD_DIR)/%/grt.stamp
	$(call run_stage,$*,grt,SDC_FILE=constraints/$*_func.sdc $(OPENROAD_RUN) flow/global_route.tcl)

$(BUILD_DIR)/%/route.stamp: $(BUILD_DIR)/%/grt.odb FORCE
	$(call write_stamp,$@,$< flow/detail_route.tcl $(BACKEND_COMMON),$(THREADS))

$(BUILD_DIR)/%/route.odb: $(BUILD_DIR)/%/route.stamp
	$(call run_stage,$*,route,$(OPENROAD_RUN) flow/detail_route.tcl)

# ECO, one corner a session: the port registers' clock branches, then setup
# and slew at the slow corner and hold at the fast one, each pass extracting
# its input in a session of its own, then a route and a check at each corner.
# The tile's ECO starts from its detailed routes. The top's runs first on its
# global routes, whose route is the top's first detailed route, and then on
# those routes: routed once, r40 read -100.7 ps of setup at SS where the
# global routes had given -26.5 ps. The first round is a stage of its own, so
# that a stopped run starts again from its routes.
ECO_RUN = SDC_FILE=constraints/$(1)_func.sdc $(OPENROAD_RUN) flow/eco.tcl
ECO_FROM_vps_tile := route
ECO_FROM_vps_top := eco_global
ECO_INPUTS = $(BLOCK_VIEWS_$(1)) flow/eco.tcl flow/settings_eco_$(1).tcl flow/port_buffers.tcl $(BACKEND_COMMON) constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# $(1) level, $(2) pass, $(3) input, $(4) output, $(5) name of the round
define eco_pass
$(call run_stage,$(1),$(5)_$(2)_extract,ECO_PASS=$(2) ECO_STEP=extract ECO_INPUT=$(3) ECO_OUTPUT=$(4) $(call ECO_RUN,$(1)))
$(call run_stage,$(1),$(5)_$(2)_repair,ECO_PASS=$(2) ECO_STEP=repair ECO_INPUT=$(3) ECO_OUTPUT=$(4) $(call ECO_RUN,$(1)))
endef

# $(1) level, $(2) input, $(3) output, $(4) name of the round
define eco_round
$(call eco_pass,$(1),clock,$(2),$(BUILD_DIR)/$(1)/$(4)_clock.odb,$(4))
$(call eco_pass,$(1),setup,$(BUILD_DIR)/$(1)/$(4)_clock.odb,$(BUILD_DIR)/$(1)/$(4)_setup.odb,$(4))
$(call eco_pass,$(1),hold,$(BUILD_DIR)/$(1)/$(4)_setup.odb,$(BUILD_DIR)/$(1)/$(4)_hold.odb,$(4))
$(call run_stage,$(1),$(4)_route,ECO_PASS=route ECO_INPUT=$(BUILD_DIR)/$(1)/$(4)_hold.odb ECO_OUTPUT=$(3) $(call ECO_RUN,$(1)))
endef

$(BUILD_DIR)/%/eco_global.stamp: $(BUILD_DIR)/%/grt.odb FORCE
	$(call write_stamp,$@,$< $(call ECO_INPUTS,$*),$(THREADS))

$(BUILD_DIR)/%/eco_global.odb: $(BUILD_DIR)/%/eco_global.stamp
	$(call eco_round,$*,$(BUILD_DIR)/$*/grt.odb,$@,eco_global)

$(BUILD_DIR)/%/eco.stamp: $(BUILD_DIR)/%/$$(ECO_FROM_$$*).odb FORCE
	$(call write_stamp,$@,$< $(call ECO_INPUTS,$*),$(THREADS))

$(BUILD_DIR)/%/eco.odb: $(BUILD_DIR)/%/eco.stamp
	$(call eco_round,$*,$(BUILD_DIR)/$*/$(ECO_FROM_$*).odb,$@,eco)
	$(call run_stage,$*,eco_check_slow,ECO_PASS=check ECO_INPUT=$@ CORNER=slow $(call ECO_RUN,$*))
	$(call run_stage,$*,eco_check_fast,ECO_PASS=check ECO_INPUT=$@ CORNER=fast $(call ECO_RUN,$*))

FINAL_FROM_vps_tile := eco
FINAL_FROM_vps_top := eco

$(BUILD_DIR)/%/final.stamp: $(BUILD_DIR)/%/$$(FINAL_FROM_$$*).odb FORCE
	$(call write_stamp,$@,$< $(BLOCK_VIEWS_$*) flow/finish.tcl $(BACKEND_COMMON) constraints/$*_func.sdc,$(THREADS))

$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/final.stamp
	$(call run_stage,$*,final,FINAL_FROM=$(FINAL_FROM_$*) SDC_FILE=constraints/$*_func.sdc $(OPENROAD_RUN) flow/finish.tcl)

# layouts of the kit's cells, and of the level's own macros
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_vps_top = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TILE_VIEW_DIR)/vps_tile.lef
MACRO_GDS_vps_top = $(TILE)/final.gds
# the kit ships the memory's abstract only
EMPTY_CELLS_vps_top := fakeram7_128x64

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.odb flow/gds.py $$(MACRO_GDS_$$*)
	$(call run_stage,$*,gds,DESIGN=$* PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/$*/final.def GDS_FILE=$@ \
	  LEF_FILES="$(CELL_LEFS) $(MACRO_LEFS_$*)" GDS_FILES="$(CELL_GDS) $(MACRO_GDS_$*)" EMPTY_CELLS="$(EMPTY_CELLS_$*)" \
	  $(PYTHON_EXE) flow/gds.py)

# views of the finished tile for the top, one corner a session
$(TILE)/abstract.stamp: $(TILE)/final.odb FORCE
	$(call write_stamp,$@,$< flow/abstract.tcl $(FLOW_COMMON) flow/settings_vps_tile.tcl constraints/vps_tile_func.sdc)

$(TILE_VIEW_DIR)/vps_tile_%.lib: $(TILE)/abstract.stamp
	$(call run_stage,vps_tile,abstract_$*,CORNER=$* SDC_FILE=constraints/vps_tile_func.sdc $(OPENROAD_RUN) flow/abstract.tcl)

$(TILE_VIEW_DIR)/vps_tile.lef: $(TILE_VIEW_DIR)/vps_tile_slow.lib ;

# floorplan checks
check-floorplan-%: $(BUILD_DIR)/vps_%/floorplan.odb
	@CHECK_ODB=$< $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD_DIR)/vps_$*/check_floorplan.txt; \
	  status=$$?; cat $(BUILD_DIR)/vps_$*/check_floorplan.txt; exit $$status

# the bad case edits a good floorplan, and the checker must name each planted fault
FLOOR_BAD := $(FLOW_SCRATCH)/floorplan_bad
check-floorplan-bad: $(TILE)/floorplan.odb
	@mkdir -p $(FLOOR_BAD)
	@IN_ODB=$< OUT_ODB=$(FLOOR_BAD)/floorplan.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/floorplan_bad/edit.tcl > $(FLOOR_BAD)/edit.log 2>&1 \
	  || { tail -n 20 $(FLOOR_BAD)/edit.log; exit 1; }
	@CHECK_ODB=$(FLOOR_BAD)/floorplan.odb CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(FLOOR_BAD)/check.txt; \
	  status=$$?; cat $(FLOOR_BAD)/check.txt; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the checker passed a bad floorplan"; exit 1; fi; \
	  while read -r miss; do \
	    grep "^MISS " $(FLOOR_BAD)/check.txt | grep -qF "$$miss" || { echo "check-floorplan-bad: no miss for $$miss"; exit 1; }; \
	  done < tests/cases/floorplan_bad/expected.txt; \
	  echo "check-floorplan-bad: the checker failed as expected"

# targets
.PHONY: synth-tile floorplan-tile pdn-tile gpl-tile place-tile abstract-tile \
  cts-tile grt-tile route-tile eco-tile final-tile grt-top route-top eco-top final-top synth-top floorplan-top pdn-top gpl-top place-top check-floorplan check-floorplan-bad
synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
pdn-tile: $(TILE)/pdn.odb
gpl-tile: $(TILE)/gpl.odb
place-tile: $(TILE)/place.odb $(TILE)/reports/place.png
abstract-tile: $(TILE_VIEWS)
cts-tile: $(TILE)/cts.odb
grt-tile: $(TILE)/grt.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
eco-top: $(TOP)/eco.odb
final-tile: $(TILE)/final.odb $(TILE)/final.gds
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb $(TOP)/final.gds
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
gpl-top: $(TOP)/gpl.odb
place-top: $(TOP)/place.odb $(TOP)/reports/place.png
check-floorplan: check-floorplan-tile
