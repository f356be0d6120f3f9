# The project's own sign-off checks, run after the sign-off command

include tools/simulation.mk

OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_BUILD := $(GRADE_BUILD)/own
OWN_LOGS := $(OWN_BUILD)/logs
OWN_FLOW := $(FLOW_BUILD)

# The final database once the flow writes it, else the placed one; each
# check prints the layout that it read
OWN_LAYOUT ?= $(firstword $(wildcard $(OWN_FLOW)/6_final.odb) $(OWN_FLOW)/4_place.odb)
OWN_CLOCK_LAYOUT ?= $(OWN_LAYOUT)
# Extracted parasitics of the routed layout at each corner; empty before routing
OWN_SPEF_SS ?=
OWN_SPEF_FF ?=
OWN_CHAIN_REPORT ?= $(OWN_FLOW)/reports/4_scan_chains.rpt
OWN_CHAINS := $(shell sed -n 's/^set scan_chain_count *//p' flow/settings.tcl)
OWN_NETLIST := $(OWN_BUILD)/netlist.v
OWN_HOLD_PATTERN ?= hold*
OWN_HOLD_LOGS ?= $(wildcard $(OWN_FLOW)/logs/*.log)
OWN_FLOORPLAN_DEF ?= $(OWN_FLOW)/1_floorplan.def
OWN_FLOORPLAN_LOG ?= $(OWN_FLOW)/logs/1_floorplan.log
OWN_SYNTH_AREA ?= $(firstword $(wildcard $(OWN_FLOW)/reports/synth/area.rpt $(OWN_FLOW)/synth/area.rpt))
OWN_MODES := func shift

export SIM_RUN SIM_NETLIST_OPTIONS PNR_RUN

OWN_CHECKS := scan-shift reset-x reset-x-netlist clock-schedule hold-buffers slvt-share start-utilization clock-slew notch-wires
OWN_NEGATIVE := scan-shift-cut scan-shift-enable reset-x-removed clock-schedule-shifted clock-schedule-cut clock-insertion-no-spef notch-wires-crossing \
  hold-buffers-over hold-buffers-unnamed slvt-share-over start-utilization-grown clock-slew-limited clock-slew-unlimited

.PHONY: own-checks own-checks-negative clock-insertion $(OWN_CHECKS) $(addprefix negative-,$(OWN_NEGATIVE))

# Every check runs; the summary fails if one did
own-checks:
	@mkdir -p $(OWN_LOGS)
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$check: $$(tail -n 1 $(OWN_LOGS)/$$check.log)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	    echo "FAIL $$check: $$(grep -E '(^|: )FAIL' $(OWN_LOGS)/$$check.log | head -n 4 | paste -sd ';' -)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

# Each check on its bad input must fail, and with the failure that was put in
own-checks-negative:
	@mkdir -p $(OWN_LOGS)
	@passed=0; failed=0; failures=""; \
	for case in $(OWN_NEGATIVE); do \
	  if $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) negative-$$case > $(OWN_LOGS)/negative-$$case.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$case: $$(tail -n 1 $(OWN_LOGS)/negative-$$case.log)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$case"; \
	    echo "FAIL $$case: the check did not fail as expected, see $(OWN_LOGS)/negative-$$case.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

# $(call expect_failure,COMMAND,PATTERN): COMMAND must fail and print PATTERN
define expect_failure
	@mkdir -p $(OWN_BUILD)/negative; { $(1); echo "exit status $$?"; } > $(OWN_BUILD)/negative/$@.out 2>&1; cat $(OWN_BUILD)/negative/$@.out; \
	  if grep -q '^exit status 0$$' $(OWN_BUILD)/negative/$@.out; then echo "the check passed a bad input"; exit 1; fi; \
	  grep -Eq '$(2)' $(OWN_BUILD)/negative/$@.out || { echo "the check failed, but not with: $(2)"; exit 1; }; \
	  echo "failed as it should: $$(grep -E -m 1 '$(2)' $(OWN_BUILD)/negative/$@.out)"
endef

# Netlist with the scan chains, written afresh from the layout each time. The
# checks never ask make to rebuild the layout: sign-off builds it first.
.PHONY: $(OWN_NETLIST)
$(OWN_NETLIST):
	@mkdir -p $(OWN_BUILD)
	OWN_LAYOUT=$(OWN_LAYOUT) OWN_NETLIST=$@ $(PNR_RUN) scripts/signoff/write_netlist.tcl > $(OWN_BUILD)/write_netlist.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/write_netlist.log; exit 1; }

# Scan shift through every chain, functional inputs toggling
scan-shift: $(OWN_NETLIST)
	CHAINS=$(OWN_CHAINS) scripts/signoff/scan_shift.sh $(OWN_NETLIST) $(OWN_BUILD)/scan_shift $(OWN_CHAIN_REPORT)

negative-scan-shift-cut: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)/negative
	python3 tests/cases/scan_shift/break_chain.py $(OWN_NETLIST) $(OWN_BUILD)/negative/chain_cut.v --mode cut --chain 3
	$(call expect_failure,CHAINS=$(OWN_CHAINS) scripts/signoff/scan_shift.sh $(OWN_BUILD)/negative/chain_cut.v $(OWN_BUILD)/negative/scan_shift_cut,FAIL: chain 3 )

negative-scan-shift-enable: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)/negative
	python3 tests/cases/scan_shift/break_chain.py $(OWN_NETLIST) $(OWN_BUILD)/negative/chain_enable.v --mode enable --chain 3
	$(call expect_failure,CHAINS=$(OWN_CHAINS) scripts/signoff/scan_shift.sh $(OWN_BUILD)/negative/chain_enable.v $(OWN_BUILD)/negative/scan_shift_enable,^chain 3: FAIL)

# Four-state reset: the RTL, and the netlist from the layout
reset-x:
	scripts/signoff/reset_x.sh rtl rtl/files.f $(OWN_BUILD)/reset_x

reset-x-netlist: $(OWN_NETLIST)
	scripts/signoff/reset_x.sh netlist $(OWN_NETLIST) $(OWN_BUILD)/reset_x_netlist

negative-reset-x-removed:
	tests/cases/reset_x/remove_reset.sh $(OWN_BUILD)/negative/reset_x_rtl
	$(call expect_failure,scripts/signoff/reset_x.sh rtl $(OWN_BUILD)/negative/reset_x_rtl/files.f $(OWN_BUILD)/negative/reset_x,^readout_tvalid: FAIL)

# Clock arrivals at SS against the insertion window, the skew limit and the schedule
$(OWN_BUILD)/clock/schedule.tcl: doc/skew_schedule.rst scripts/signoff/skew_schedule.py
	@mkdir -p $(@D)
	python3 scripts/signoff/skew_schedule.py $< $@

clock-schedule: $(OWN_BUILD)/clock/schedule.tcl
	OWN_OUT=$(OWN_BUILD)/clock OWN_SCHEDULE=$< OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_SPEF=$(OWN_SPEF_SS) \
	  $(PNR_RUN) scripts/signoff/clock_schedule.tcl > $(OWN_BUILD)/clock/clock_schedule.log 2>&1; status=$$?; \
	  grep -E '^(layout|core_clk mean|group|FAIL|PASS)' $(OWN_BUILD)/clock/clock_schedule.log; \
	  test $$status -eq 0 && tail -n 1 $(OWN_BUILD)/clock/clock_schedule.log | grep -q '^PASS clock_schedule'

# Nothing of the routed layout in the notch, read from the final DEF
OWN_FINAL_DEF ?= $(OWN_FLOW)/6_final.def
OWN_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
notch-wires:
	python3 scripts/signoff/notch_wires.py $(OWN_FINAL_DEF) --lef $(OWN_TECH_LEF)

negative-notch-wires-crossing:
	python3 scripts/signoff/notch_wires.py tests/cases/notch_wires/clean.def --lef $(OWN_TECH_LEF)
	$(call expect_failure,python3 scripts/signoff/notch_wires.py tests/cases/notch_wires/wire_in_notch.def --lef $(OWN_TECH_LEF),^FAIL notch_wires: in the notch: 3 signal shapes)

# Insertion at SS and FF for the integration notes (a report, judged by no
# limit), on the parasitics of a sign-off run (INSERTION_RUN)
INSERTION_RUN ?= $(SIGNOFF_OUT)
# $(call clock_insertion,CORNER)
define clock_insertion
	OWN_OUT=$(OWN_BUILD)/clock OWN_CORNER=$(1) OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_SPEF=$(INSERTION_RUN)/parasitics/$(1).spef \
	  $(PNR_RUN) scripts/signoff/clock_insertion.tcl > $(OWN_BUILD)/clock/clock_insertion_$(1).log 2>&1 \
	  || { grep -E '^FAIL' $(OWN_BUILD)/clock/clock_insertion_$(1).log; exit 1; }
endef

clock-insertion:
	@mkdir -p $(OWN_BUILD)/clock
	$(call clock_insertion,SS)
	$(call clock_insertion,FF)
	@cat $(OWN_BUILD)/clock/clock_insertion_SS.rpt $(OWN_BUILD)/clock/clock_insertion_FF.rpt

negative-clock-insertion-no-spef:
	@mkdir -p $(OWN_BUILD)/negative/clock_insertion
	$(call expect_failure,OWN_OUT=$(OWN_BUILD)/negative/clock_insertion OWN_CORNER=FF OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_SPEF= $(PNR_RUN) scripts/signoff/clock_insertion.tcl,^FAIL clock_insertion: the check could not run: no SPEF for FF)

negative-clock-schedule-shifted:
	@mkdir -p $(OWN_BUILD)/negative/clock_shifted
	python3 scripts/signoff/skew_schedule.py tests/cases/clock_schedule/shifted_schedule.rst $(OWN_BUILD)/negative/shifted_schedule.tcl
	$(call expect_failure,OWN_OUT=$(OWN_BUILD)/negative/clock_shifted OWN_SCHEDULE=$(OWN_BUILD)/negative/shifted_schedule.tcl OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_SPEF=$(OWN_SPEF_SS) $(PNR_RUN) scripts/signoff/clock_schedule.tcl,^FAIL group buffer: .* off its scheduled arrival)

negative-clock-schedule-cut: $(OWN_BUILD)/clock/schedule.tcl
	@mkdir -p $(OWN_BUILD)/negative/clock_cut
	OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_OUT=$(OWN_BUILD)/negative/clock_cut.odb $(PNR_RUN) tests/cases/clock_schedule/cut_clock.tcl
	$(call expect_failure,OWN_OUT=$(OWN_BUILD)/negative/clock_cut OWN_SCHEDULE=$< OWN_LAYOUT=$(OWN_BUILD)/negative/clock_cut.odb OWN_SPEF= $(PNR_RUN) scripts/signoff/clock_schedule.tcl,^FAIL sink u_decision_resolver.carry_copy.* has no clock arrival)

# Hold-buffer area, with the flow's logs to prove the name pattern
hold-buffers:
	@mkdir -p $(OWN_LOGS)
	OWN_LAYOUT=$(OWN_LAYOUT) OWN_HOLD_PATTERN='$(OWN_HOLD_PATTERN)' OWN_HOLD_LOGS="$(OWN_HOLD_LOGS)" \
	  $(PNR_RUN) scripts/signoff/hold_buffers.tcl > $(OWN_LOGS)/hold_buffers.tool.log 2>&1; status=$$?; \
	  grep -E '^(layout|hold buffers|PASS|FAIL)' $(OWN_LOGS)/hold_buffers.tool.log; test $$status -eq 0

negative-hold-buffers-over:
	@mkdir -p $(OWN_BUILD)/negative
	OWN_LAYOUT=$(OWN_LAYOUT) OWN_SHARE=7.5 OWN_OUT=$(OWN_BUILD)/negative/hold_over.odb $(PNR_RUN) tests/cases/hold_buffers/add_hold_buffers.tcl
	$(call expect_failure,OWN_LAYOUT=$(OWN_BUILD)/negative/hold_over.odb OWN_HOLD_PATTERN='$(OWN_HOLD_PATTERN)' OWN_HOLD_LOGS="$(OWN_HOLD_LOGS)" $(PNR_RUN) scripts/signoff/hold_buffers.tcl,^FAIL hold_buffers: 7.5.% of the cell area)

# A log in which repair reports buffers that the pattern does not find
negative-hold-buffers-unnamed:
	@mkdir -p $(OWN_BUILD)/negative
	echo "Inserted 120 hold buffers." > $(OWN_BUILD)/negative/hold_repair.log
	$(call expect_failure,OWN_LAYOUT=$(OWN_LAYOUT) OWN_HOLD_PATTERN='$(OWN_HOLD_PATTERN)' OWN_HOLD_LOGS=$(OWN_BUILD)/negative/hold_repair.log $(PNR_RUN) scripts/signoff/hold_buffers.tcl,^FAIL hold_buffers: repair reported 120 hold buffers)

# SLVT share of the cells
slvt-share:
	@mkdir -p $(OWN_LOGS)
	OWN_LAYOUT=$(OWN_LAYOUT) $(PNR_RUN) scripts/signoff/slvt_share.tcl > $(OWN_LOGS)/slvt_share.tool.log 2>&1; status=$$?; \
	  grep -E '^(layout|PASS|FAIL)' $(OWN_LOGS)/slvt_share.tool.log; test $$status -eq 0

negative-slvt-share-over:
	@mkdir -p $(OWN_BUILD)/negative
	OWN_LAYOUT=$(OWN_LAYOUT) OWN_SHARE=33 OWN_OUT=$(OWN_BUILD)/negative/slvt_over.odb $(PNR_RUN) tests/cases/slvt_share/swap_to_slvt.tcl
	$(call expect_failure,OWN_LAYOUT=$(OWN_BUILD)/negative/slvt_over.odb $(PNR_RUN) scripts/signoff/slvt_share.tcl,^FAIL slvt_share: 33.0% of the cells)

# Starting utilization: the floorplan check's own figure, held to one point
start-utilization:
	@mkdir -p $(OWN_BUILD)/start_utilization
	-$(call CHECK_RUN,flow/settings.tcl,$(OWN_FLOORPLAN_DEF),floorplan) > $(OWN_BUILD)/start_utilization/floorplan_check.log 2>&1
	python3 scripts/signoff/start_utilization.py --check-output $(OWN_BUILD)/start_utilization/floorplan_check.log \
	  --floorplan-log $(OWN_FLOORPLAN_LOG) $(if $(OWN_SYNTH_AREA),--synthesis-area $(OWN_SYNTH_AREA))

negative-start-utilization-grown:
	@mkdir -p $(OWN_BUILD)/negative
	python3 tests/cases/start_utilization/grow_outline.py $(OWN_FLOORPLAN_DEF) $(OWN_FLOORPLAN_LOG) 1.03 \
	  $(OWN_BUILD)/negative/floorplan_grown.def $(OWN_BUILD)/negative/floorplan_grown.log
	-$(call CHECK_RUN,flow/settings.tcl,$(OWN_BUILD)/negative/floorplan_grown.def,floorplan) > $(OWN_BUILD)/negative/floorplan_grown_check.log 2>&1
	$(call expect_failure,python3 scripts/signoff/start_utilization.py --check-output $(OWN_BUILD)/negative/floorplan_grown_check.log --floorplan-log $(OWN_BUILD)/negative/floorplan_grown.log,^FAIL start_utilization: 59)

# Clock-path slew at each corner and mode, where the constraints limit it
clock-slew:
	OWN_LAYOUT=$(OWN_LAYOUT) OWN_SDC_DIR=constraints OWN_MODES="$(OWN_MODES)" OWN_SPEF_SS=$(OWN_SPEF_SS) OWN_SPEF_FF=$(OWN_SPEF_FF) \
	  scripts/signoff/clock_slew.sh $(OWN_BUILD)/clock_slew

# The functional constraints without their clock-path limit
negative-clock-slew-unlimited:
	@mkdir -p $(OWN_BUILD)/negative/clock_slew_unlimited
	sed -e '/set_max_transition.*-clock_path/d' constraints/func.sdc > $(OWN_BUILD)/negative/clock_slew_unlimited/func.sdc
	$(call expect_failure,OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_SDC_DIR=$(OWN_BUILD)/negative/clock_slew_unlimited OWN_MODES=func OWN_SPEF_SS=$(OWN_SPEF_SS) OWN_SPEF_FF=$(OWN_SPEF_FF) scripts/signoff/clock_slew.sh $(OWN_BUILD)/negative/clock_slew_unlimited/out,^FAIL clock_slew: no set_max_transition -clock_path)

negative-clock-slew-limited:
	$(call expect_failure,OWN_LAYOUT=$(OWN_CLOCK_LAYOUT) OWN_SDC_DIR=tests/cases/clock_slew OWN_MODES=func OWN_SPEF_SS=$(OWN_SPEF_SS) OWN_SPEF_FF=$(OWN_SPEF_FF) scripts/signoff/clock_slew.sh $(OWN_BUILD)/negative/clock_slew,^FAIL clock_slew/func/SS: [0-9]+ of)
