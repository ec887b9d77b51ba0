# hold ECO on the final database
# The ECO starts from the flow's final database and parasitics and writes its
# own database, views and checks under build/eco. Its views and checks are the
# flow's, run with FINAL_DIR=build/eco.

ECO_BUILD := build/eco
ECO_CONFIG := signoff/qe_engine_hold.toml
ECO_MAKE := $(MAKE) --no-print-directory FINAL_DIR=$(ECO_BUILD) CHECKS_OUT=$(ECO_BUILD)/checks HANDOFF=$(ECO_BUILD)/handoff
ECO_ENV := ECO_BUILD=$(ECO_BUILD) ECO_START=$(BUILD)/6_final.odb ECO_START_SPEF=$(BUILD)/6_final.spef

.PHONY: eco eco-views eco-checks eco-check-floorplan eco-picture eco-signoff eco-cells eco-pins

eco: $(ECO_BUILD)/6_final.odb

# the flow's input stamps, with the ECO's own folders
define eco_stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(update_stamp)
endef

# delay cells, placed with every start cell locked, and incremental global route
$(ECO_BUILD)/1_placed.stamp: $(BUILD)/6_final.odb $(BUILD)/6_final.spef constraints/func.sdc constraints/shift.sdc \
  eco/setup.tcl eco/timing.tcl eco/hold.tcl FORCE
	$(eco_stamp)

$(ECO_BUILD)/1_placed.odb: $(ECO_BUILD)/1_placed.stamp
	$(ECO_ENV) /usr/bin/time -f "eco 1_placed: %e s elapsed, %M kB peak" -o $(ECO_BUILD)/logs/1_placed.time \
	  $(OPENROAD) eco/hold.tcl 2>&1 | tee $(ECO_BUILD)/logs/1_placed.log
	@cat $(ECO_BUILD)/logs/1_placed.time

# detailed route of the changed nets
$(ECO_BUILD)/2_routed.stamp: $(ECO_BUILD)/1_placed.odb eco/setup.tcl eco/route.tcl eco/route.sh FORCE
	$(eco_stamp)

$(ECO_BUILD)/2_routed.odb: $(ECO_BUILD)/2_routed.stamp
	rm -f $@
	$(ECO_ENV) THREADS=$(THREADS) eco/route.sh 2>&1 | tee $(ECO_BUILD)/logs/2_routed.log

# extraction, timing at every corner in both modes, and the final views
$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/2_routed.odb constraints/func.sdc constraints/shift.sdc \
  eco/setup.tcl eco/timing.tcl eco/final.tcl FORCE
	$(eco_stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	$(ECO_ENV) /usr/bin/time -f "eco 6_final: %e s elapsed, %M kB peak" -o $(ECO_BUILD)/logs/6_final.time \
	  $(OPENROAD) eco/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log
	@cat $(ECO_BUILD)/logs/6_final.time

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final_physical.v $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb ;

# hand-off views of the ECO's database
eco-views: $(ECO_BUILD)/6_final.odb
	$(ECO_MAKE) views

# Placement is frozen apart from the delay cells, so the floorplan rules are
# read on the final database itself.
eco-check-floorplan: $(ECO_BUILD)/6_final.odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl 2>&1 | tee $(ECO_BUILD)/logs/check_floorplan.log

eco-checks: eco-views
	status=0; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	for check in checks check-views; do \
	  $(ECO_MAKE) -k $$check || status=1; \
	done; \
	exit $$status

eco-signoff: eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/qe_engine_hold

# layout picture with the ECO's cells in black, whole and around the schedule SRAM
# The window takes in the schedule SRAM's pin edge (x = 85.8 um) and the logic east of it.
ECO_PICTURE_WINDOW := 60,80,110,138
eco-picture: $(ECO_BUILD)/6_final.odb eco/picture.tcl eco/picture.py
	ECO_BUILD=$(ECO_BUILD) PICTURE_BOXES=$(ECO_BUILD)/6_final.boxes $(OPENROAD) eco/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	klayout -zz -rd boxes=$(ECO_BUILD)/6_final.boxes -rd out=$(ECO_BUILD)/6_final.png -rd width=900 -rd height=460 -r eco/picture.py
	klayout -zz -rd boxes=$(ECO_BUILD)/6_final.boxes -rd out=$(ECO_BUILD)/6_final_zoom.png -rd width=900 -rd height=460 \
	  -rd window=$(ECO_PICTURE_WINDOW) -r eco/picture.py

# where the ECO's cells went, by the units and pins that they feed
eco-cells: $(ECO_BUILD)/6_final.odb eco/added_by_unit.tcl
	ECO_BUILD=$(ECO_BUILD) $(OPENROAD) eco/added_by_unit.tcl > $(ECO_BUILD)/logs/added_by_unit.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license' $(ECO_BUILD)/logs/added_by_unit.log \
	  > $(ECO_BUILD)/added_by_unit.txt; cat $(ECO_BUILD)/added_by_unit.txt; exit $$status

# slack at the pins that the third attempt gave their own delay cells, before and after
ECO_PINS := u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[100] u_sequencer.g_bank[0].u_schedule.u_macro/wd_in[49] \
  u_ingress.u_buffer0.u_macro/wd_in[14] g_tile[7].u_tile.read_constant[11]$$_DFF_P_/SI
eco-pins: $(ECO_BUILD)/6_final.odb eco/pin_slack.tcl
	PIN_DB=$(BUILD)/6_final.odb PIN_SPEF=$(BUILD)/6_final.spef PIN_NAMES='$(ECO_PINS)' \
	  $(OPENROAD) eco/pin_slack.tcl > $(ECO_BUILD)/logs/pins_start.log 2>&1
	PIN_DB=$(ECO_BUILD)/6_final.odb PIN_SPEF=$(ECO_BUILD)/6_final.spef PIN_NAMES='$(ECO_PINS)' \
	  $(OPENROAD) eco/pin_slack.tcl > $(ECO_BUILD)/logs/pins_final.log 2>&1
	for stage in start final; do \
	  awk -v stage=$$stage '/^pin_slack/ { name = $$2 " " $$3 " " $$4 } /^m(in|ax)_delay\// { split($$1, kind, "/") } \
	    / \((MET|VIOLATED)\)$$/ { print stage, name, kind[2], $$(NF-1) }' \
	    $(ECO_BUILD)/logs/pins_$$stage.log; \
	done | tee $(ECO_BUILD)/pin_slack.txt
