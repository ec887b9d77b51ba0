# signal wire model fitted to extraction, and its gain at global route

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/flow
WIRE_RC := $(BUILD)/wire_rc
WIRE_RC_COMPARE := $(WIRE_RC)/compare
WIRE_RC_BAD := $(WIRE_RC)/bad
WIRE_RC_KIT = $(FLOW_HOME)/platforms/asap7/setRC.tcl
WIRE_RC_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

.PHONY: wire-rc-fit wire-rc-compare wire-rc-fit-bad wire-rc-compare-bad

# per-net data of both databases
$(WIRE_RC)/estimated.csv: $(BUILD)/5_1_grt.odb scripts/wire_rc_data.tcl flow/setup.tcl constraints/func.sdc
	@mkdir -p $(@D)
	SDC_FILE=constraints/func.sdc WIRE_RC_DB=$< WIRE_RC_CSV=$@ \
	  $(WIRE_RC_OPENROAD) scripts/wire_rc_data.tcl 2>&1 | tee $(WIRE_RC)/estimated.log

$(WIRE_RC)/routed.csv: $(BUILD)/5_route.odb $(BUILD)/5_route.spef scripts/wire_rc_data.tcl flow/setup.tcl constraints/func.sdc
	@mkdir -p $(@D)
	SDC_FILE=constraints/func.sdc WIRE_RC_DB=$< WIRE_RC_SPEF=$(BUILD)/5_route.spef WIRE_RC_CSV=$@ \
	  $(WIRE_RC_OPENROAD) scripts/wire_rc_data.tcl 2>&1 | tee $(WIRE_RC)/routed.log

# fit, written into the flow
wire-rc-fit: $(WIRE_RC)/estimated.csv $(WIRE_RC)/routed.csv
	python3 scripts/fit_wire_rc.py --estimated $(WIRE_RC)/estimated.csv --routed $(WIRE_RC)/routed.csv \
	  --kit $(WIRE_RC_KIT) --tcl flow/wire_rc.tcl --report $(WIRE_RC)/fit_report.txt

# global route with the kit's and the fitted layer values against the routed SPEF
# Each session reports every endpoint, so that the summary can take the worst
# of either side. Sessions run one at a time.
wire-rc-compare: $(BUILD)/5_1_grt.odb $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/wire_rc.tcl
	@mkdir -p $(WIRE_RC_COMPARE)
	for mode in func shift; do \
	  COMPARE_DB=$(BUILD)/5_1_grt.odb COMPARE_MODE=$$mode COMPARE_LABEL=kit COMPARE_OUT=$(WIRE_RC_COMPARE) \
	    $(WIRE_RC_OPENROAD) scripts/estimate_vs_routed.tcl > $(WIRE_RC_COMPARE)/kit_$$mode.log 2>&1 || exit 1; \
	  COMPARE_DB=$(BUILD)/5_1_grt.odb COMPARE_MODE=$$mode COMPARE_LABEL=fit COMPARE_OUT=$(WIRE_RC_COMPARE) \
	    COMPARE_WIRE_RC=flow/wire_rc.tcl \
	    $(WIRE_RC_OPENROAD) scripts/estimate_vs_routed.tcl > $(WIRE_RC_COMPARE)/fit_$$mode.log 2>&1 || exit 1; \
	  COMPARE_DB=$(BUILD)/5_route.odb COMPARE_SPEF=$(BUILD)/5_route.spef COMPARE_MODE=$$mode COMPARE_LABEL=routed \
	    COMPARE_OUT=$(WIRE_RC_COMPARE) \
	    $(WIRE_RC_OPENROAD) scripts/estimate_vs_routed.tcl > $(WIRE_RC_COMPARE)/routed_$$mode.log 2>&1 || exit 1; \
	done
	python3 scripts/estimate_vs_routed.py $(WIRE_RC_COMPARE) --summary $(WIRE_RC_COMPARE)/summary.txt

# one net missing from the routed data, and M4 lengths doubled in the estimated data
wire-rc-fit-bad: $(WIRE_RC)/estimated.csv $(WIRE_RC)/routed.csv
	@mkdir -p $(WIRE_RC_BAD)
	python3 tests/cases/wire_rc_bad/break_data.py $(WIRE_RC)/estimated.csv $(WIRE_RC)/routed.csv $(WIRE_RC_BAD)
	! python3 scripts/fit_wire_rc.py --estimated $(WIRE_RC)/estimated.csv --routed $(WIRE_RC_BAD)/routed_missing.csv \
	  --kit $(WIRE_RC_KIT) --tcl $(WIRE_RC_BAD)/wire_rc.tcl --report $(WIRE_RC_BAD)/fit_report.txt > $(WIRE_RC_BAD)/missing.log
	grep '^FAIL wire_rc_join 1 estimated nets are not in .* and 0 routed nets not in ' $(WIRE_RC_BAD)/missing.log
	! python3 scripts/fit_wire_rc.py --estimated $(WIRE_RC_BAD)/estimated_m4.csv --routed $(WIRE_RC)/routed.csv \
	  --kit $(WIRE_RC_KIT) --tcl $(WIRE_RC_BAD)/wire_rc.tcl --report $(WIRE_RC_BAD)/fit_report.txt > $(WIRE_RC_BAD)/m4.log
	grep '^FAIL wire_rc_lengths estimated C differs from the layer lengths' $(WIRE_RC_BAD)/m4.log

# the worst estimated hold endpoint of clk_core at FF missing from the routed report
wire-rc-compare-bad:
	@mkdir -p $(WIRE_RC_BAD)
	python3 tests/cases/wire_rc_bad/drop_endpoint.py $(WIRE_RC_COMPARE) $(WIRE_RC_BAD)/compare
	! python3 scripts/estimate_vs_routed.py $(WIRE_RC_BAD)/compare > $(WIRE_RC_BAD)/compare.log
	grep '^FAIL estimate_vs_routed kit func fast hold: .* is not in the routed report$$' $(WIRE_RC_BAD)/compare.log
