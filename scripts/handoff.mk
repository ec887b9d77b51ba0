# pin list, clock report and spare-cell list for chip integration

BUILD ?= build/flow
HANDOFF ?= build/handoff
HANDOFF_BAD ?= $(HANDOFF)/bad
FINAL_DIR ?= $(BUILD)
HANDOFF_DB ?= $(FINAL_DIR)/6_final.odb
HANDOFF_SPEF ?= $(FINAL_DIR)/6_final.spef
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads 3 -exit

.PHONY: pin-list clock-report spare-list pin-list-bad clock-report-bad

pin-list: $(HANDOFF)/pin_list.txt

$(HANDOFF)/pin_list.txt: $(HANDOFF_DB) scripts/pin_list.tcl constraints/func.sdc signoff/qe_engine.limits.toml
	@mkdir -p $(@D)
	CHECK_DB=$(HANDOFF_DB) PIN_LIST=$@ $(HANDOFF_OPENROAD) scripts/pin_list.tcl > $(HANDOFF)/pin_list.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL' $(HANDOFF)/pin_list.log; exit $$status

# The list goes out only when every spare rule passes on the same database.
spare-list: $(HANDOFF)/spare_cells.txt

$(HANDOFF)/spare_cells.txt: $(HANDOFF_DB) scripts/spare_cells.tcl constraints/func.sdc
	@mkdir -p $(@D)
	CHECK_DB=$(HANDOFF_DB) SPARE_LIST=$@ $(HANDOFF_OPENROAD) scripts/spare_cells.tcl > $(HANDOFF)/spare_cells.log 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL' $(HANDOFF)/spare_cells.log; exit $$status

# The report goes to integration whether or not clk_core meets its insertion
# and skew limits, since check-clock judges those and the report carries the
# verdicts. Any other failure (an unresolved clock pin, a pin without an
# arrival, a run that stops before its verdicts) fails the report.
clock_report_complete = grep -q '^[A-Z]* clock_skew [0-9]' $(1) \
  && ! grep '^FAIL' $(1) | grep -v '^FAIL clock_\(insertion\|skew\) [0-9]'

clock-report: $(HANDOFF)/clock_report_SS.txt $(HANDOFF)/clock_report_FF.txt

$(HANDOFF)/clock_report_%.txt: $(HANDOFF_DB) $(HANDOFF_SPEF) scripts/clock_report.tcl constraints/func.sdc
	@mkdir -p $(@D)
	CHECK_DB=$(HANDOFF_DB) CLOCK_SPEF=$(HANDOFF_SPEF) CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	  $(HANDOFF_OPENROAD) scripts/clock_report.tcl > $(HANDOFF)/clock_report_$*.log 2>&1 || true
	grep '^PASS\|^FAIL' $(HANDOFF)/clock_report_$*.log
	$(call clock_report_complete,$(HANDOFF)/clock_report_$*.log)

# in_tdata[0] pulled 5 um off the south edge
pin-list-bad: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_BAD)
	! PIN_LIST=$(HANDOFF_BAD)/pin_list.txt $(HANDOFF_OPENROAD) -db $(HANDOFF_DB) tests/cases/pin_list_bad/pull_pin.tcl \
	  > $(HANDOFF_BAD)/pin_list.log 2>&1
	grep '^FAIL pin_edge 1 of' $(HANDOFF_BAD)/pin_list.log

# a register port flop with its clock pin left open, on the clock tree's database
clock-report-bad: $(BUILD)/4_cts.odb
	@mkdir -p $(HANDOFF_BAD)
	CLOCK_REPORT=$(HANDOFF_BAD)/clock_report.txt $(HANDOFF_OPENROAD) -db $< tests/cases/clock_report_bad/open_cfg_clock.tcl \
	  > $(HANDOFF_BAD)/clock_report.log 2>&1 || true
	! { $(call clock_report_complete,$(HANDOFF_BAD)/clock_report.log); }
	grep '^FAIL clock_pins [0-9]* flop .* 1 pins unresolved' $(HANDOFF_BAD)/clock_report.log

# The chip's view of the engine is release 1.1's: the LEF abstract and the
# pin list equal those in runs/015-handoff/ but for the lines that name their
# source.
RELEASED_VIEWS := runs/015-handoff

.PHONY: check-handoff check-handoff-bad

check-handoff: $(FINAL_DIR)/qe_engine.lef $(HANDOFF)/pin_list.txt
	status=0; \
	scripts/compare_handoff.py $(RELEASED_VIEWS)/qe_engine.lef $(FINAL_DIR)/qe_engine.lef || status=1; \
	scripts/compare_handoff.py $(RELEASED_VIEWS)/pin_list.txt $(HANDOFF)/pin_list.txt || status=1; \
	exit $$status

# in_tdata[0] moved one track east in the abstract
check-handoff-bad: $(FINAL_DIR)/qe_engine.lef
	@mkdir -p $(HANDOFF_BAD)
	tests/cases/handoff_bad/move_pin.py $< $(HANDOFF_BAD)/qe_engine_moved.lef
	! scripts/compare_handoff.py $(RELEASED_VIEWS)/qe_engine.lef $(HANDOFF_BAD)/qe_engine_moved.lef > $(HANDOFF_BAD)/handoff.log
	grep '^FAIL handoff_equal .* differs from .* in [0-9]* lines' $(HANDOFF_BAD)/handoff.log
