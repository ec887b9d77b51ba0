# Gorham-QE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Layouts repeat exactly at a fixed thread count, and the released ones were
# made at 12.
THREADS ?= 12
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc

BUILD := build/flow
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export FLOW_HOME
export FLOW_BUILD := $(BUILD)
export FLOW_REPORTS := $(REPORTS)
export SDC_FILE

.PHONY: synth floorplan place scan spares cts global-route route post-route final gds lef liberty netlist sdc spef views picture signoff \
  ci-flow feed-points clean ci ci-bench ci-layout check-floorplan check-floorplan-bad check-clock-ladder

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
scan: $(BUILD)/3_scan.odb
spares: $(BUILD)/3_spares.odb
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
post-route: $(BUILD)/5_post.odb
final: $(BUILD)/6_final.odb

# continuous integration
# The testbench, the model's tests, the two sizes and the reset simulation run
# beside the layout. CI builds the flow through detailed placement in
# build/ci/flow, so that a full build never goes on from its placement. The
# flow runs in a make without parallel jobs, because ORFS makes 1_2_yosys.v
# and 1_2_yosys.sdc by one rule that is not grouped, and a parallel make runs
# Yosys once for each of them.
#
# CI places by wirelength alone (GPL_TIMING_DRIVEN=0), and this is the only
# way in which its layout is made differently from the full flow's. The
# resizer runs inside timing-driven placement take most of its time, and
# place.tcl repairs slew, capacitance and wire length in either case before it
# legalizes. None of the checks that CI runs depends on where the cells lie.
# The unconstrained endpoints and the SDC's objects are checked on the netlist
# before placement, and the supplies after it. The early sign-off times the
# netlist with ideal clocks and no parasitics, and its tap rule and the
# floorplan rules hold for any legal placement in the floorplan's rows,
# blockages and halos. Placed slack is judged by make signoff alone, and the
# slack that CI prints is not the full flow's.
SIGNOFF_CONFIG := signoff/qe_engine.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CI_JOBS ?= 5
CI_BUILD := build/ci/flow
CI_MAKE := $(MAKE) --no-print-directory -j1 BUILD=$(CI_BUILD)

.PHONY: ci-model ci-sizes ci-reset ci-early ci-floorplan ci-configs

ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --keep-going --output-sync=target ci-layout ci-bench ci-model ci-sizes ci-reset \
	  check-intent ci-configs check-clock-ladder

# testbench, model and simulations
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-configs:
	signoff validate $(SIGNOFF_CONFIG)

ci-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check

ci-sizes:
	scripts/run_sizes.sh

ci-reset:
	scripts/reset_xcheck.sh

# layout
ci-flow:
	$(CI_MAKE) $(CI_BUILD)/3_place.odb

$(CI_BUILD)/3_1_gpl.odb: private export GPL_TIMING_DRIVEN := 0

ci-layout: ci-early ci-floorplan

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CI_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

ci-floorplan: ci-flow
	$(CI_MAKE) check-floorplan check-floorplan-bad

# clock driver ladder of the post-route stage, and a ladder without BUFx12
check-clock-ladder:
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/clock_ladder/ladder.tcl 2>&1 | tee $(LOGS)/clock_ladder.log

# floorplan rules on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-bad: $(BUILD)/3_place.odb
	! $(OPENROAD) -db $< tests/cases/floorplan_bad/flip_in0.tcl > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -q '^FAIL orientation' $(LOGS)/check_floorplan_bad.log
	! FLOORPLAN_BAD=$(abspath $(BUILD))/floorplan_bad $(OPENROAD) -db $< tests/cases/floorplan_bad/chain_count_17.tcl \
	  > $(LOGS)/check_floorplan_chains_bad.log 2>&1
	grep -q '^FAIL chains .*17 chains (at most 16)' $(LOGS)/check_floorplan_chains_bad.log

# input stamps
# Each stage depends on a stamp that holds the hashes of its inputs. The stamp
# is rewritten only when a hash changes, so a stage reruns when the content of
# an input changes and not when only its date does.
define update_stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# an OpenROAD stage, logged and timed
define openroad_stage
	/usr/bin/time -f "$(1): %e s elapsed, %M kB peak" -o $(LOGS)/$(1).time \
	  $(OPENROAD) flow/$(2).tcl 2>&1 | tee $(LOGS)/$(1).log
	@cat $(LOGS)/$(1).time
endef

# synthesis
# ORFS synthesises from the project's sources into its own work folders.
# DONT_USE_CELLS goes on the command line, since the platform overwrites it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/qe_engine/base/1_2_yosys.v

$(BUILD)/1_synth.stamp: $(RTL_FILES) flow/config.mk flow/synth_memories.tcl FORCE
	$(update_stamp)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	rm -rf $(ORFS_WORK)
	/usr/bin/time -f "1_synth: %e s elapsed, %M kB peak" -o $(LOGS)/1_synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(THREADS) \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" \
	  SDC_FILE=$(abspath $(SDC_FILE)) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  synth 2>&1 | tee $(LOGS)/1_synth.log
	@cat $(LOGS)/1_synth.time
	cp $(ORFS_NETLIST) $@

# floorplan, pins, taps and power grid
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl FORCE
	$(update_stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call openroad_stage,2_floorplan,floorplan)

# global placement
$(BUILD)/3_1_gpl.stamp: $(BUILD)/2_floorplan.odb $(SDC_FILE) flow/setup.tcl flow/global_place.tcl FORCE
	$(update_stamp)

$(BUILD)/3_1_gpl.odb: $(BUILD)/3_1_gpl.stamp
	$(call openroad_stage,3_1_gpl,global_place)

# repair and detailed placement
$(BUILD)/3_place.stamp: $(BUILD)/3_1_gpl.odb $(SDC_FILE) flow/setup.tcl flow/place.tcl FORCE
	$(update_stamp)

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call openroad_stage,3_place,place)

# scan stitching
$(BUILD)/3_scan.stamp: $(BUILD)/3_place.odb $(SDC_FILE) flow/setup.tcl flow/scan_plan.tcl flow/scan.tcl FORCE
	$(update_stamp)

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.stamp
	$(call openroad_stage,3_scan,scan)

# spare cells, after stitching so that their flops stay off the chains
$(BUILD)/3_spares.stamp: $(BUILD)/3_scan.odb $(SDC_FILE) flow/setup.tcl flow/spares.tcl FORCE
	$(update_stamp)

$(BUILD)/3_spares.odb: $(BUILD)/3_spares.stamp
	$(call openroad_stage,3_spares,spares)

# clock tree, then setup and hold repair at both corners
$(BUILD)/4_cts.stamp: $(BUILD)/3_spares.odb $(SDC_FILE) flow/setup.tcl flow/cts.tcl flow/delay_cells.tcl FORCE
	$(update_stamp)

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call openroad_stage,4_cts,cts)

# global route and repair in both modes on its parasitics, with the fitted wire values
$(BUILD)/5_1_grt.stamp: $(BUILD)/4_cts.odb $(SDC_FILE) constraints/shift.sdc flow/setup.tcl flow/wire_rc.tcl \
  flow/global_route.tcl flow/delay_cells.tcl FORCE
	$(update_stamp)

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	$(call openroad_stage,5_1_grt,global_route)

# decap, detailed route, filler and extraction
$(BUILD)/5_route.stamp: $(BUILD)/5_1_grt.odb flow/setup.tcl flow/route.tcl FORCE
	$(update_stamp)

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(call openroad_stage,5_route,route)

$(BUILD)/5_route.spef: $(BUILD)/5_route.odb ;

# repair on the extracted wires, in both modes at every corner
# The stage runs its OpenROAD sessions from a script, since a routing round
# that stops on DRT-1231 runs again in a session of its own.
$(BUILD)/5_post.stamp: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(SDC_FILE) constraints/shift.sdc flow/setup.tcl \
  flow/wire_rc.tcl flow/delay_cells.tcl flow/post_route.sh flow/post_repair.tcl flow/post_access.tcl flow/post_reroute.tcl \
  flow/post_timing.tcl flow/clock_slew.tcl FORCE
	$(update_stamp)

$(BUILD)/5_post.odb: $(BUILD)/5_post.stamp
	/usr/bin/time -f "5_post: %e s elapsed, %M kB peak" -o $(LOGS)/5_post.time \
	  env THREADS=$(THREADS) flow/post_route.sh 2>&1 | tee $(LOGS)/5_post.log
	@cat $(LOGS)/5_post.time

$(BUILD)/5_post.spef: $(BUILD)/5_post.odb ;

# A database whose hold lies between 0 and the stage's margin is kept, with
# its endpoints named. The stage's timing session is run on a routed
# database (POST_MARGIN_DB, by default the flow's own, which is not rebuilt
# for it) with a margin that no endpoint meets.
.PHONY: post-route-margin
POST_MARGIN_TEST := build/checks/post_margin
POST_MARGIN_DB ?= $(BUILD)/5_route.odb
post-route-margin:
	@mkdir -p $(POST_MARGIN_TEST)/logs $(POST_MARGIN_TEST)/reports
	rm -f $(POST_MARGIN_TEST)/5_post.odb
	cp $(POST_MARGIN_DB) $(POST_MARGIN_TEST)/5_post_routed.odb
	FLOW_BUILD=$(POST_MARGIN_TEST) FLOW_REPORTS=$(POST_MARGIN_TEST)/reports POST_HOLD_MARGIN=40 \
	  $(OPENROAD) flow/post_timing.tcl > $(POST_MARGIN_TEST)/logs/timing.log 2>&1
	grep 'FLW-0192.* hold .* is under the margin of 40.0 ps at ' $(POST_MARGIN_TEST)/logs/timing.log | cut -c1-240
	test -f $(POST_MARGIN_TEST)/5_post.odb

# final database, DEF, netlist, SDC and parasitics
$(BUILD)/6_final.stamp: $(BUILD)/5_post.odb constraints/shift.sdc $(SDC_FILE) flow/setup.tcl flow/final.tcl FORCE
	$(update_stamp)

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call openroad_stage,6_final,final)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# hand-off views
# They are built from the final database in FINAL_DIR, the flow's by default.
FINAL_DIR ?= $(BUILD)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
LIBERTY_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/qe_engine_$(corner).lib)
SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/qe_engine_$(mode).sdc)

gds: $(FINAL_DIR)/6_final.gds
lef: $(FINAL_DIR)/qe_engine.lef
liberty: $(LIBERTY_VIEWS)
netlist: $(FINAL_DIR)/6_final.v $(FINAL_DIR)/6_final_physical.v
sdc: $(SDC_VIEWS)
spef: $(FINAL_DIR)/6_final.spef
views: gds lef liberty netlist sdc spef pin-list clock-report spare-list
picture: $(FINAL_DIR)/6_final.png

$(BUILD)/6_final_physical.v: $(BUILD)/6_final.odb ;

# The technology file names its LEFs by absolute path, since KLayout takes a
# relative one from the DEF's folder and drops the vias it cannot find.
$(FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(CELL_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@

# Cells stay instances of the kit's layouts. The fakeram and fakeregfile
# macros ship no layout, so their cells are left empty.
$(FINAL_DIR)/6_final.gds: $(FINAL_DIR)/6_final.def $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "6_gds: %e s elapsed, %M kB peak" -o $(FINAL_DIR)/logs/6_gds.time \
	  klayout -zz \
	  -rd design_name=qe_engine \
	  -rd in_def=$(FINAL_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FINAL_DIR)/logs/6_gds.log
	@cat $(FINAL_DIR)/logs/6_gds.time

# The tool's abstract gets the M8 straps as supply pins and keeps
# obstructions on M1 to M7 only.
$(FINAL_DIR)/qe_engine.lef: $(FINAL_DIR)/6_final.odb scripts/abstract_lef.tcl
	LEF_FILE=$@ $(OPENROAD) -db $< scripts/abstract_lef.tcl 2>&1 | tee $(FINAL_DIR)/logs/lef.log

# Timing views come one corner a session, in functional mode, from the SDC
# without its driving cells, which would otherwise count into every arc.
$(FINAL_DIR)/views.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	( echo '# generated by make from $< without set_driving_cell'; grep -v set_driving_cell $< ) > $@

$(FINAL_DIR)/qe_engine_%.lib: $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef $(FINAL_DIR)/views.sdc flow/timing_model.tcl
	FLOW_BUILD=$(FINAL_DIR) VIEW_CORNER=$* VIEW_SDC=$(FINAL_DIR)/views.sdc VIEW_LIBERTY=$@ \
	  $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(FINAL_DIR)/logs/liberty_$*.log

# Each mode's SDC as evaluated on the final layout, with the port delays
# tied to the register that the slow corner's parasitics put nearest the
# mean arrival.
$(FINAL_DIR)/qe_engine_%.sdc: constraints/%.sdc $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef flow/timing_model.tcl
	FLOW_BUILD=$(FINAL_DIR) VIEW_CORNER=slow VIEW_SDC=$< VIEW_CONSTRAINTS=$@ \
	  $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(FINAL_DIR)/logs/sdc_$*.log

# own checks of the views
.PHONY: check-views check-lef check-liberty check-lef-bad check-liberty-bad

check-views: check-lef check-liberty

check-lef: $(FINAL_DIR)/qe_engine.lef $(FINAL_DIR)/6_final.v
	VIEW_LEF=$(FINAL_DIR)/qe_engine.lef VIEW_NETLIST=$(FINAL_DIR)/6_final.v \
	  $(OPENROAD) scripts/check_lef.tcl 2>&1 | tee $(FINAL_DIR)/logs/check_lef.log

check-liberty: $(LIBERTY_VIEWS) $(FINAL_DIR)/qe_engine_func.sdc
	VIEW_LIBERTY="$(LIBERTY_VIEWS)" VIEW_SDC=$(FINAL_DIR)/qe_engine_func.sdc \
	  $(OPENROAD) scripts/check_liberty.tcl 2>&1 | tee $(FINAL_DIR)/logs/check_liberty.log

# an abstract without out_tlast, with cfg_ack on M4, VDD off M8 and M9 closed
check-lef-bad: $(FINAL_DIR)/qe_engine.lef $(FINAL_DIR)/6_final.v
	@mkdir -p $(BAD)
	VIEW_LEF=$< BAD_LEF=$(BAD)/qe_engine_faults.lef $(OPENROAD) tests/cases/lef_bad/faults.tcl
	! VIEW_LEF=$(BAD)/qe_engine_faults.lef VIEW_NETLIST=$(FINAL_DIR)/6_final.v \
	  $(OPENROAD) scripts/check_lef.tcl > $(BAD)/lef.log
	grep '^FAIL lef_signal_pins 1 of [0-9]* ports without a pin: out_tlast$$' $(BAD)/lef.log
	grep '^FAIL lef_pin_sides 1 pins off their side or layer: cfg_ack ' $(BAD)/lef.log
	grep '^FAIL lef_supply_pins VDD .*: no M8 shape$$' $(BAD)/lef.log
	grep '^FAIL lef_open_supply_layers 1 supply layers under an obstruction: M9$$' $(BAD)/lef.log

# views with a late input, a slow output, a lost hold arc and an input on the wrong clock
check-liberty-bad: $(LIBERTY_VIEWS) $(FINAL_DIR)/qe_engine_func.sdc
	@mkdir -p $(BAD)
	VIEW_LIBERTY="$(LIBERTY_VIEWS)" BAD_FOLDER=$(BAD) $(OPENROAD) tests/cases/liberty_bad/faults.tcl
	! VIEW_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(BAD)/qe_engine_$(corner).lib)" \
	  VIEW_SDC=$(FINAL_DIR)/qe_engine_func.sdc $(OPENROAD) scripts/check_liberty.tcl > $(BAD)/liberty.log
	grep '^slow miss: in_tvalid setup 600.0 ps' $(BAD)/liberty.log
	grep '^typical miss: out_tvalid clock to output' $(BAD)/liberty.log
	grep '^fast miss: cfg_req has no setup or no hold arc' $(BAD)/liberty.log
	grep '^fast miss: in_tlast is timed on clk_core in the SDC and has a setup_rising arc to clk_cfg' $(BAD)/liberty.log
	grep '^FAIL liberty_read fast .* 3 arcs that differ from the views before it' $(BAD)/liberty.log

# placement picture of the final database
$(FINAL_DIR)/6_final.png: $(FINAL_DIR)/6_final.odb flow/layout_picture.tcl flow/layout_picture.py
	FLOW_BUILD=$(FINAL_DIR) PICTURE_BOXES=$(FINAL_DIR)/6_final.boxes $(OPENROAD) flow/layout_picture.tcl > $(FINAL_DIR)/logs/picture.log 2>&1
	klayout -zz -rd boxes=$(FINAL_DIR)/6_final.boxes -rd out=$@ -rd width=900 -rd height=460 -r flow/layout_picture.py

# sign-off
# The command judges the flow's final layout, and the project's own checks
# follow. All of them run, and any failure fails the target.
PROJECT_CHECKS ?= check-floorplan checks check-views check-handoff

signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/qe_engine || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$check || status=1; \
	done; \
	exit $$status

# power feed points for sign-off
feed-points: $(BUILD)/2_floorplan.odb
	@FEED_ODB=$< $(OPENROAD) scripts/feed_points.tcl

clean:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/handoff.mk
include scripts/intent.mk
include scripts/wire_rc.mk

FORCE:
