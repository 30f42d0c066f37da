# Uberaba-MTI implementation flow

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
export FLOW_HOME

LANE_NETLIST ?= build/synth/mti_lane/1_synth.v
TOP_NETLIST ?= build/synth/mti_top/1_synth.v
LANE_SDC ?= constraints/mti_lane_func.sdc
TOP_SDC ?= constraints/mti_top_func.sdc

LANE := build/mti_lane
TOP := build/mti_top
LANE_VIEWS := $(LANE)/views/mti_lane.lef $(LANE)/views/mti_lane_ss.lib $(LANE)/views/mti_lane_tt.lib \
	$(LANE)/views/mti_lane_ff.lib

FLOW_COMMON := flow/lib/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/scan_swap.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/report_place.tcl
# Each level's synthesis depends on the RTL files that its design file lists
design_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_SOURCES := $(call design_files,designs/mti_lane.json) flow/lib/synth.tcl
TOP_SOURCES := $(call design_files,designs/mti_top.json) flow/lib/synth.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-picture lane-module-picture top-synth top-floorplan top-place \
	top-picture top-final-picture lane-cts lane-route lane-eco lane-hold lane-gds top-cts top-route top-eco top-hold top-gds scan-shift reset-x \
	scan-shift-selftest reset-x-selftest signoff own-checks formal loop-slack top-views flat-timing flat-timing-selftest ci-flow check-floorplan check-floorplan-selftest test FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes, so a stage is redone when an input's
# content changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs changed: $@"; fi
endef

# Run one flow stage in OpenROAD
# run_stage(block, script, log, environment)
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "Running $(2) for $(1), log build/$(1)/logs/$(3).log"
	@BLOCK=$(1) $(4) $(OPENROAD) -no_init -exit $(2) > build/$(1)/logs/$(3).log 2>&1; status=$$?; \
		grep -E '^(Cell area|Scan|Port buffers|Not scanned|SDC|check_setup|Supplies|Placed|Micro|Global|Detailed|Floorplan|Removing|Views|Top|Check|Macros|Repair buffers|Clock|Final|ECO|Hold ECO|Design area|\[ERROR|Error)' \
		build/$(1)/logs/$(3).log; exit $$status
endef

# Synthesis
build/stamps/synth_mti_lane.sha256: $(LANE_SOURCES) $(wildcard flow/mti_lane/synth.tcl designs/mti_lane.json) FORCE
	$(call stamp,)
build/synth/mti_lane/1_synth.v: build/stamps/synth_mti_lane.sha256
	@mkdir -p $(@D)
	@echo "Synthesizing mti_lane, log $(@D)/synth.log"
	DESIGN=mti_lane BLOCK=mti_lane $(YOSYS) -c flow/lib/synth.tcl > $(@D)/synth.log 2>&1
lane-synth: build/synth/mti_lane/1_synth.v

build/stamps/synth_mti_top.sha256: $(TOP_SOURCES) $(wildcard flow/mti_top/synth.tcl designs/mti_top.json) FORCE
	$(call stamp,)
build/synth/mti_top/1_synth.v: build/stamps/synth_mti_top.sha256
	@mkdir -p $(@D)
	@echo "Synthesizing mti_top, log $(@D)/synth.log"
	DESIGN=mti_top BLOCK=mti_top $(YOSYS) -c flow/lib/synth.tcl > $(@D)/synth.log 2>&1
top-synth: build/synth/mti_top/1_synth.v

# Lane tile
$(LANE)/stamps/floorplan.sha256: $(LANE_NETLIST) $(LANE_SDC) $(FLOORPLAN_SCRIPTS) flow/mti_lane/setup.tcl \
		flow/mti_lane/floorplan.tcl FORCE
	$(call stamp,$(LANE_CELL_AREA))
$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan.sha256
	$(call run_stage,mti_lane,flow/lib/floorplan.tcl,2_floorplan,NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC) \
		$(if $(LANE_CELL_AREA),LANE_CELL_AREA=$(LANE_CELL_AREA)))
lane-floorplan: $(LANE)/2_floorplan.odb

$(LANE)/stamps/place.sha256: $(LANE)/2_floorplan.odb $(LANE_SDC) $(PLACE_SCRIPTS) flow/mti_lane/setup.tcl FORCE
	$(call stamp,)
$(LANE)/3_place.odb: $(LANE)/stamps/place.sha256
	$(call run_stage,mti_lane,flow/lib/place.tcl,3_1_global,SDC=$(LANE_SDC) PLACE_STEP=global)
	$(call run_stage,mti_lane,flow/lib/place.tcl,3_place,SDC=$(LANE_SDC) PLACE_STEP=detail)
lane-place: $(LANE)/3_place.odb $(LANE)/3_place.png

# The top reads the routed tile's views. LANE_VIEW_STAGE=3_place gives early views from the placed tile.
LANE_VIEW_STAGE ?= 6_final
$(LANE)/stamps/views.sha256: $(LANE)/$(LANE_VIEW_STAGE).odb $(LANE_SDC) $(FLOW_COMMON) flow/lib/views.tcl FORCE
	$(call stamp,$(LANE_VIEW_STAGE))
$(LANE)/views/mti_lane_%.lib: $(LANE)/stamps/views.sha256
	$(call run_stage,mti_lane,flow/lib/views.tcl,views_$*,SDC=$(LANE_SDC) VIEW_STAGE=$(LANE_VIEW_STAGE) \
		CORNER=$(shell echo $* | tr a-z A-Z))
$(LANE)/views/mti_lane.lef: $(LANE)/views/mti_lane_ss.lib
$(LANE)/views/mti_lane.gds: $(LANE)/6_final.gds
	cp $< $@
lane-views: $(LANE_VIEWS) $(LANE)/views/mti_lane.gds

$(LANE)/3_place.png: $(LANE)/3_place.odb flow/lib/picture.tcl flow/lib/picture.py
	BLOCK=mti_lane $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(LANE)/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py $(LANE)/3_place.boxes $@
lane-picture: $(LANE)/3_place.png

# Tile picture by module; LANE_PICTURE_RUN names the run that made the routed database
# Its own name, since LANE_RUN names the tile's run in the views' manifest (flow/views.mk).
LANE_PICTURE_RUN ?= unrecorded
$(LANE)/6_final.modules: $(LANE)/6_final.odb flow/lib/module_picture.tcl flow/mti_lane/setup.tcl
	BLOCK=mti_lane $(OPENROAD) -no_init -exit flow/lib/module_picture.tcl > $(LANE)/logs/module_picture.log 2>&1; \
		status=$$?; grep -E '^(Module picture|Error)' $(LANE)/logs/module_picture.log; exit $$status
runs/img/lane_final_$(LANE_PICTURE_RUN).png: $(LANE)/6_final.modules flow/lib/module_picture.py
	$(PYTHON_EXE) flow/lib/module_picture.py $< $@ $(LANE_PICTURE_RUN)
lane-module-picture: runs/img/lane_final_$(LANE_PICTURE_RUN).png

# Top
$(TOP)/stamps/floorplan.sha256: $(TOP_NETLIST) $(TOP_SDC) $(FLOORPLAN_SCRIPTS) flow/mti_top/setup.tcl \
		flow/mti_top/floorplan.tcl $(LANE_VIEWS) FORCE
	$(call stamp,)
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.sha256
	$(call run_stage,mti_top,flow/lib/floorplan.tcl,2_floorplan,NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC))
top-floorplan: $(TOP)/2_floorplan.odb

$(TOP)/stamps/place.sha256: $(TOP)/2_floorplan.odb $(TOP_SDC) $(PLACE_SCRIPTS) flow/mti_top/setup.tcl FORCE
	$(call stamp,)
$(TOP)/3_place.odb: $(TOP)/stamps/place.sha256
	$(call run_stage,mti_top,flow/lib/place.tcl,3_1_global,SDC=$(TOP_SDC) PLACE_STEP=global)
	$(call run_stage,mti_top,flow/lib/place.tcl,3_place,SDC=$(TOP_SDC) PLACE_STEP=detail)
top-place: $(TOP)/3_place.odb $(TOP)/3_place.png

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/lib/picture.tcl flow/lib/picture.py
	BLOCK=mti_top $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py $(TOP)/3_place.boxes $@
top-picture: $(TOP)/3_place.png

# Top picture of the final database, fill left out; TOP_PICTURE_RUN names the run that made it
TOP_PICTURE_RUN ?= unrecorded
runs/img/top_final_$(TOP_PICTURE_RUN).png: $(TOP)/6_final.odb flow/lib/picture.tcl flow/lib/picture.py
	BLOCK=mti_top PICTURE_STAGE=6_final $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(TOP)/logs/final_picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py $(TOP)/6_final.boxes $@
top-final-picture: runs/img/top_final_$(TOP_PICTURE_RUN).png

# Clock tree, routing, fill and GDS of one level
# later_stages(block, build folder, SDC, macro LEFs, macro GDS)
CTS_SCRIPTS := $(FLOW_COMMON) flow/lib/corners.tcl flow/lib/cts.tcl flow/lib/pad_modes.tcl
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/lib/corners.tcl flow/lib/route.tcl flow/lib/pad_modes.tcl
define later_stages
$(2)/stamps/cts.sha256: $(2)/3_place.odb $(3) $(CTS_SCRIPTS) flow/$(1)/clock.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,)
$(2)/4_cts.odb: $(2)/stamps/cts.sha256
	$$(call run_stage,$(1),flow/lib/cts.tcl,4_cts,SDC=$(3))

$(2)/stamps/route.sha256: $(2)/4_cts.odb $(3) $(ROUTE_SCRIPTS) flow/$(1)/clock.tcl flow/$(1)/route.tcl \
		flow/$(1)/setup.tcl FORCE
	$$(call stamp,)
$(2)/5_route.odb: $(2)/stamps/route.sha256
	$$(call run_stage,$(1),flow/lib/route.tcl,5_1_grt,SDC=$(3) ROUTE_STEP=global)
	$$(call run_stage,$(1),flow/lib/route.tcl,5_2_route,SDC=$(3) ROUTE_STEP=detail)

# ECO on the routed database: buffers where the extracted slew is over the block's target, then routing again
$(2)/stamps/eco.sha256: $(2)/5_route.odb $(3) $(ROUTE_SCRIPTS) flow/lib/eco.tcl flow/$(1)/route.tcl \
		flow/$(1)/setup.tcl FORCE
	$$(call stamp,)
$(2)/5_3_eco.odb: $(2)/stamps/eco.sha256
	$$(call run_stage,$(1),flow/lib/eco.tcl,5_3_eco,SDC=$(3))

# Hold ECO on the ECO's route: delay cells where its extraction still misses hold, then routing again
$(2)/stamps/hold.sha256: $(2)/5_3_eco.odb $(3) $(ROUTE_SCRIPTS) flow/lib/eco.tcl flow/$(1)/route.tcl \
		flow/$(1)/setup.tcl FORCE
	$$(call stamp,)
$(2)/5_4_hold.odb: $(2)/stamps/hold.sha256
	$$(call run_stage,$(1),flow/lib/eco.tcl,5_4_hold,SDC=$(3) ECO_PASS=hold)

$(2)/stamps/final.sha256: $(2)/5_4_hold.odb $(3) $(FLOW_COMMON) flow/lib/finish.tcl FORCE
	$$(call stamp,)
$(2)/6_final.odb: $(2)/stamps/final.sha256
	$$(call run_stage,$(1),flow/lib/finish.tcl,6_final,SDC=$(3))

$(2)/6_final.gds: $(2)/6_final.odb flow/lib/gds.sh $(5)
	BUILD_DIR=$(2) flow/lib/gds.sh $(1) $(2) $(4) -- $(5)
endef
$(eval $(call later_stages,mti_lane,$(LANE),$(LANE_SDC),,))
$(eval $(call later_stages,mti_top,$(TOP),$(TOP_SDC),$(LANE)/views/mti_lane.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,$(LANE)/views/mti_lane.gds))

# Top views for the chip, from the routed top
TOP_VIEWS := $(TOP)/views/mti_top.lef $(TOP)/views/mti_top_ss.lib $(TOP)/views/mti_top_tt.lib \
	$(TOP)/views/mti_top_ff.lib
$(TOP)/stamps/views.sha256: $(TOP)/6_final.odb $(TOP_SDC) $(FLOW_COMMON) flow/lib/views.tcl FORCE
	$(call stamp,)
$(TOP)/views/mti_top_%.lib: $(TOP)/stamps/views.sha256
	$(call run_stage,mti_top,flow/lib/views.tcl,views_$*,SDC=$(TOP_SDC) CORNER=$(shell echo $* | tr a-z A-Z))
$(TOP)/views/mti_top.lef: $(TOP)/views/mti_top_ss.lib
top-views: $(TOP_VIEWS)

lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-eco: $(LANE)/5_3_eco.odb
lane-hold: $(LANE)/5_4_hold.odb
lane-gds: $(LANE)/6_final.gds
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-hold: $(TOP)/5_4_hold.odb
top-gds: $(TOP)/6_final.gds

# Floorplan and scan targets
check-floorplan: $(LANE)/3_place.odb $(TOP)/3_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a bad setting
check-floorplan-selftest: $(LANE)/3_place.odb $(TOP)/3_place.odb
	scripts/check_floorplan_selftest.sh

# Scan shift through every chain, and the four-state reset run, on the final netlists
scan-shift: $(LANE)/6_final.odb $(TOP)/6_final.odb
	$(PYTHON_EXE) scripts/scan_shift_sim.py --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v --jobs 2
reset-x: $(LANE)/6_final.odb
	$(PYTHON_EXE) scripts/reset_x_sim.py --lane-netlist $(LANE)/6_final.v

# Flat timing across the levels, one sta session a corner and mode
# The reports go to runs/flat_timing, the paths and logs to build/flat_timing. Every run is made, and the target fails
# after them if one failed.
STA ?= sta
flat-timing: $(LANE)/6_final.odb $(TOP)/6_final.odb
	@mkdir -p build/flat_timing
	@status=0; for corner in SS FF; do for mode in func shift; do \
		log=build/flat_timing/flat_$${corner}_$$mode.log; \
		echo "Flat timing at $$corner in $$mode, log $$log"; \
		CORNER=$$corner MODE=$$mode FLAT_THREADS=2 $(STA) -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -E '^flat_timing: (FAIL|PASS|NOT JUDGED)' $$log; \
	done; done; exit $$status

# Micro-rotation loop slack per tile instance, from the recorded flat timing; RUN names the run that made it
RUN ?= unrecorded
loop-slack:
	$(PYTHON_EXE) scripts/loop_slack_report.py --run $(RUN)

# Show that the checks fail on a bad input
flat-timing-selftest: $(LANE)/6_final.odb $(TOP)/6_final.odb
	scripts/flat_timing_selftest.sh
scan-shift-selftest: $(LANE)/6_final.odb
	scripts/scan_shift_sim_selftest.sh
reset-x-selftest:
	scripts/reset_x_sim_selftest.sh

# Rebuild every level to GDS and sign it off
# The tile goes first, since the top reads its routed views and its own sign-off run. Outside CI: it takes hours.
# SIGNOFF_FLAGS go to both sign-off runs (--record for a recorded run); RUN names the run in the loop-slack report.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) lane-gds lane-views
	signoff run signoff/mti_lane.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) top-gds top-views
	BUMP_OUTPUT=$(TOP)/power.toml $(OPENROAD) -no_init -exit scripts/bump_sources.tcl
	@tail -n +3 $(TOP)/power.toml | cmp -s - <(tail -n +3 signoff/mti_top.power.toml) || \
		{ echo "signoff/mti_top.power.toml differs from the routed top's straps: regenerate it"; exit 1; }
	signoff run signoff/mti_top.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

# The project's own checks on the final databases
# Every check runs, and the target fails after them if one failed, so that one miss hides no other.
own-checks: $(LANE)/6_final.odb $(TOP)/6_final.odb
	@failed=""; \
	$(MAKE) scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) reset-x || failed="$$failed reset-x"; \
	$(PYTHON_EXE) scripts/tile_reset_fanout.py $(LANE)/6_final.v || failed="$$failed tile-reset-fanout"; \
	$(MAKE) flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) loop-slack || failed="$$failed loop-slack"; \
	CHECK_DATABASES="mti_lane:$(LANE)/6_final.odb mti_top:$(TOP)/6_final.odb" $(OPENROAD) -no_init -exit \
		scripts/check_floorplan.tcl || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL ($$failed )"; exit 1; fi; \
	echo "own checks: PASS (scan-shift, reset-x, tile-reset-fanout, flat-timing, loop-slack, check-floorplan)"

include flow/views.mk
include flow/measure.mk

# Formal checks of the mutant survivors that no port observes (design review C7, C8 and C10)
formal:
	formal/run_formal.sh

# Continuous integration
# The lane tile from synthesis through global placement, with every SDC warning and check_setup finding an error,
# then the floorplan and scan check on that database.
ci-flow: build/synth/mti_lane/1_synth.v
	@rm -rf build/ci/mti_lane
	$(call run_stage,ci/mti_lane,flow/lib/floorplan.tcl,2_floorplan,BLOCK=mti_lane BUILD_DIR=build/ci/mti_lane \
		FLOW_STRICT=1 NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC))
	$(call run_stage,ci/mti_lane,flow/lib/place.tcl,3_1_global,BLOCK=mti_lane BUILD_DIR=build/ci/mti_lane \
		FLOW_STRICT=1 PLACE_STEP=global SDC=$(LANE_SDC))
	CHECK_DATABASES="mti_lane:build/ci/mti_lane/3_1_global.odb" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Project tests, as CI runs them
test:
	scripts/run_tests.sh
