# own checks and their failing inputs

CHECK_OPENROAD := openroad -no_init -no_splash -threads 3 -exit
BAD := build/checks/bad
BUILD ?= build/flow
FINAL_DIR ?= $(BUILD)
CHECKS_OUT ?= build/checks

.PHONY: checks check-clock check-hold check-vt check-utilisation check-scan-chains check-scan-shift check-reset check-spares

# own checks on the final database
checks: check-clock check-hold check-vt check-utilisation check-scan-chains check-scan-shift check-reset check-spares

# Both corners run, and either failing fails the target.
check-clock:
	status=0; \
	CHECK_DB=$(FINAL_DIR)/6_final.odb CLOCK_SPEF=$(FINAL_DIR)/6_final.spef CLOCK_REPORT=$(CHECKS_OUT)/clock_report_SS.txt \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; \
	CHECK_DB=$(FINAL_DIR)/6_final.odb CLOCK_SPEF=$(FINAL_DIR)/6_final.spef CLOCK_CORNER=FF CLOCK_REPORT=$(CHECKS_OUT)/clock_report_FF.txt \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl || status=1; \
	exit $$status

# The flow's port and post-route delay cells and the hold ECO's cells are BUFx2 under names
# of their own, so they are named here.
check-hold:
	CHECK_DB=$(FINAL_DIR)/6_final.odb HOLD_NAMES='port_hold_* hold_eco_* hold_post_*' $(CHECK_OPENROAD) scripts/hold_buffers.tcl

check-vt:
	CHECK_DB=$(FINAL_DIR)/6_final.odb $(CHECK_OPENROAD) scripts/vt_share.tcl

check-utilisation:
	CHECK_DB=$(BUILD)/2_floorplan.odb $(CHECK_OPENROAD) scripts/utilisation.tcl
	CHECK_DB=$(FINAL_DIR)/6_final.odb FLOORPLAN_DB=$(BUILD)/2_floorplan.odb $(CHECK_OPENROAD) scripts/utilisation.tcl

check-scan-chains:
	CHECK_DB=$(FINAL_DIR)/6_final.odb CHAIN_FILE=$(CHECKS_OUT)/scan_chains.txt $(CHECK_OPENROAD) scripts/scan_chains.tcl

check-scan-shift: check-scan-chains
	SCAN_DB=$(FINAL_DIR)/6_final.odb CHAIN_FILE=$(CHECKS_OUT)/scan_chains.txt SCAN_BUILD=$(CHECKS_OUT)/scan scripts/scan_shift.sh

check-reset:
	scripts/reset_xcheck.sh

check-spares:
	CHECK_DB=$(FINAL_DIR)/6_final.odb $(CHECK_OPENROAD) scripts/spare_cells.tcl

.PHONY: check-clock-bad check-hold-bad check-vt-bad check-utilisation-bad check-scan-chains-bad check-scan-shift-bad check-reset-bad check-bench-reset-bad \
  check-spares-bad

# a macro clock pin hung straight on the clk_core port
check-clock-bad:
	@mkdir -p $(BAD)
	printf '%s\n' \
	  'set block [ord::get_db_block]' \
	  'set pin [[$$block findInst u_egress.u_buffer0.u_macro] findITerm clk]' \
	  '$$pin disconnect' \
	  '$$pin connect [[$$block findBTerm clk_core] getNet]' \
	  'write_db $(BAD)/clock_early_macro.odb' \
	  | $(CHECK_OPENROAD) -db $(BUILD)/4_cts.odb
	! CHECK_DB=$(BAD)/clock_early_macro.odb CLOCK_REPORT=$(BAD)/clock_report.txt \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(BAD)/clock.log
	grep '^FAIL clock_skew [0-9]' $(BAD)/clock.log

# hold repair run away, 20,000 delay cells
check-hold-bad:
	@mkdir -p $(BAD)
	printf '%s\n' \
	  'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]' \
	  'for {set n 100001} {$$n <= 120000} {incr n} { odb::dbInst_create $$block $$master hold$$n }' \
	  'write_db $(BAD)/hold_runaway.odb' \
	  | $(CHECK_OPENROAD) -db $(BUILD)/4_cts.odb
	! CHECK_DB=$(BAD)/hold_runaway.odb $(CHECK_OPENROAD) scripts/hold_buffers.tcl > $(BAD)/hold.log
	grep '^FAIL hold_buffers [0-9]' $(BAD)/hold.log

# every RVT cell swapped for its SLVT twin
check-vt-bad:
	@mkdir -p $(BAD)
	printf '%s\n' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if { [regsub {_ASAP7_75t_R$$} [[$$inst getMaster] getName] _ASAP7_75t_SL name] } {' \
	  '    $$inst swapMaster [[ord::get_db] findMaster $$name]' \
	  '  }' \
	  '}' \
	  'write_db $(BAD)/vt_slvt.odb' \
	  | $(CHECK_OPENROAD) -db $(BUILD)/3_place.odb
	! CHECK_DB=$(BAD)/vt_slvt.odb $(CHECK_OPENROAD) scripts/vt_share.tcl > $(BAD)/vt.log
	grep '^FAIL slvt_share [0-9]' $(BAD)/vt.log

# floorplan without its two ingress buffers
check-utilisation-bad:
	@mkdir -p $(BAD)
	printf '%s\n' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if { [[$$inst getMaster] getName] == "fakeram_256x128" } { odb::dbInst_destroy $$inst }' \
	  '}' \
	  'write_db $(BAD)/utilisation_floorplan.odb' \
	  | $(CHECK_OPENROAD) -db $(BUILD)/2_floorplan.odb
	! CHECK_DB=$(BAD)/utilisation_floorplan.odb $(CHECK_OPENROAD) scripts/utilisation.tcl > $(BAD)/utilisation.log
	grep '^FAIL starting_utilisation [0-9]' $(BAD)/utilisation.log

# one scan flop's SI moved onto scan_in[0], and a plain flop that is no spare
check-scan-chains-bad:
	@mkdir -p $(BAD)
	printf '%s\n' \
	  'set block [ord::get_db_block]' \
	  'foreach inst [$$block getInsts] { if { [string match SDF* [[$$inst getMaster] getName]] } { set flop $$inst ; break } }' \
	  'set pin [$$flop findITerm SI]' \
	  '$$pin disconnect' \
	  '$$pin connect [[$$block findBTerm {scan_in[0]}] getNet]' \
	  'odb::dbInst_create $$block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] u_sequencer.unscanned' \
	  'write_db $(BAD)/scan_fork.odb' \
	  | $(CHECK_OPENROAD) -db $(FINAL_DIR)/6_final.odb
	! CHECK_DB=$(BAD)/scan_fork.odb CHAIN_FILE=$(BAD)/scan_fork_chains.txt \
	  $(CHECK_OPENROAD) scripts/scan_chains.tcl > $(BAD)/scan_chains.log
	grep '^FAIL scan_stitching [0-9]' $(BAD)/scan_chains.log
	grep '^FAIL scan_coverage .* 1 other flops without scan, .*without scan: u_sequencer.unscanned$$' $(BAD)/scan_chains.log

# one scan input tied to scan_en in the final netlist
check-scan-shift-bad:
	@mkdir -p $(BAD)
	CHECK_DB=$(FINAL_DIR)/6_final.odb CHAIN_FILE=$(BAD)/scan_chains.txt $(CHECK_OPENROAD) scripts/scan_chains.tcl
	echo 'write_verilog $(BAD)/scan_good.v' | $(CHECK_OPENROAD) -db $(FINAL_DIR)/6_final.odb
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(BAD)/scan_good.v > $(BAD)/scan_tied.v
	! SCAN_NETLIST=$(BAD)/scan_tied.v CHAIN_FILE=$(BAD)/scan_chains.txt SCAN_BUILD=$(BAD)/scan \
	  scripts/scan_shift.sh > $(BAD)/scan_shift.log
	grep '^FAIL scan_shift [0-9]* of' $(BAD)/scan_shift.log

# the spare group at the north-west corner removed, and one spare input left open
check-spares-bad:
	@mkdir -p $(BAD)
	BAD_DB=$(BAD)/spares_faults.odb $(CHECK_OPENROAD) -db $(FINAL_DIR)/6_final.odb tests/cases/spares_bad/faults.tcl
	! CHECK_DB=$(BAD)/spares_faults.odb $(CHECK_OPENROAD) scripts/spare_cells.tcl > $(BAD)/spares.log
	grep '^FAIL spare_reach [0-9.]* um ' $(BAD)/spares.log
	grep '^FAIL spare_inputs .*_nand2_1/A is unconnected' $(BAD)/spares.log

# core reset never asserted
check-reset-bad:
	@mkdir -p $(BAD)
	! RESET_BUILD=$(BAD)/reset scripts/reset_xcheck.sh +core_reset_cycles=0 > $(BAD)/reset.log
	grep '^FAIL reset_xcheck [0-9]* of' $(BAD)/reset.log

# ingress released from the raw rst_core_n, and out_tvalid or-ed with rst_core_n
# The clock gate model is taken from scripts/run_sizes.sh, so that the bench simulates the
# same cell as there.
check-bench-reset-bad: RESET_BAD = $(BAD)/bench_reset
check-bench-reset-bad: RESET_BENCH = nice -n 10 verilator --binary --timing -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module qe_engine_tb -o bench -Irtl -Itb \
  $(RESET_BAD)/cells.sv rtl/qe_pkg.sv $(wildcard tb/macros/*.sv) \
  $(filter-out rtl/qe_pkg.sv rtl/qe_engine.sv,$(wildcard rtl/*.sv)) tb/qe_bench.sv tb/qe_engine_tb.sv
check-bench-reset-bad:
	@mkdir -p $(RESET_BAD)/in_tready $(RESET_BAD)/out_tvalid
	sed -n "/<<'MODEL'/,/^MODEL$$/{//!p}" scripts/run_sizes.sh > $(RESET_BAD)/cells.sv
	grep '^module ICGx1_ASAP7_75t_L ' $(RESET_BAD)/cells.sv

	sed -f tests/cases/reset_release_bad/ingress_raw_reset.sed rtl/qe_engine.sv > $(RESET_BAD)/in_tready/qe_engine.sv
	diff rtl/qe_engine.sv $(RESET_BAD)/in_tready/qe_engine.sv > $(RESET_BAD)/in_tready/patch.diff; test $$? -eq 1
	$(RESET_BENCH) --Mdir $(RESET_BAD)/in_tready/obj $(RESET_BAD)/in_tready/qe_engine.sv > $(RESET_BAD)/in_tready/build.log 2>&1
	! $(RESET_BAD)/in_tready/obj/bench +test=core_reset +seed=1 +period_ns=0.909 > $(RESET_BAD)/in_tready/run.log 2>&1
	grep -x 'BENCH FAIL' $(RESET_BAD)/in_tready/run.log
	grep '^\[.*\] core cycle .*: in_tready high within two clk_core edges of a rst_core_n release$$' $(RESET_BAD)/in_tready/run.log

	sed -f tests/cases/reset_release_bad/out_tvalid_or.sed rtl/qe_engine.sv > $(RESET_BAD)/out_tvalid/qe_engine.sv
	diff rtl/qe_engine.sv $(RESET_BAD)/out_tvalid/qe_engine.sv > $(RESET_BAD)/out_tvalid/patch.diff; test $$? -eq 1
	$(RESET_BENCH) --Mdir $(RESET_BAD)/out_tvalid/obj $(RESET_BAD)/out_tvalid/qe_engine.sv > $(RESET_BAD)/out_tvalid/build.log 2>&1
	! $(RESET_BAD)/out_tvalid/obj/bench +test=core_reset +seed=1 +period_ns=0.909 > $(RESET_BAD)/out_tvalid/run.log 2>&1
	grep -x 'BENCH FAIL' $(RESET_BAD)/out_tvalid/run.log
	grep '^\[.*\] core cycle .*: out_tvalid high within two clk_core edges of a rst_core_n release$$' $(RESET_BAD)/out_tvalid/run.log
