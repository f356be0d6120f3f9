# The project's own sign-off checks, run after the sign-off command

include tools/simulation.mk

OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_BUILD := build/own
OWN_LOGS := $(OWN_BUILD)/logs
OWN_FLOW := build/flow

# The placed database until the routed one exists; sign-off sets the final one
OWN_LAYOUT ?= $(OWN_FLOW)/4_place.odb
OWN_CHAIN_REPORT ?= $(OWN_FLOW)/reports/4_scan_chains.rpt
OWN_CHAINS := $(shell sed -n 's/^set scan_chain_count *//p' flow/settings.tcl)
OWN_NETLIST := $(OWN_BUILD)/netlist.v

export SIM_RUN SIM_NETLIST_OPTIONS

OWN_CHECKS := scan-shift reset-x reset-x-netlist
OWN_NEGATIVE := scan-shift-cut scan-shift-enable reset-x-removed

.PHONY: own-checks own-checks-negative $(OWN_CHECKS) $(addprefix negative-,$(OWN_NEGATIVE))

# Every check runs; the summary fails if one did
own-checks:
	@mkdir -p $(OWN_LOGS)
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$check: $$(tail -n 1 $(OWN_LOGS)/$$check.log)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	    echo "FAIL $$check: $$(grep -E 'FAIL' $(OWN_LOGS)/$$check.log | grep -v '^make' | head -n 4 | paste -sd ';' -)"; \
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
	    passed=$$((passed + 1)); echo "PASS $$case: $$(grep -E 'FAIL' $(OWN_LOGS)/negative-$$case.log | grep -v '^make' | tail -n 1)"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$case"; \
	    echo "FAIL $$case: the check did not fail as expected, see $(OWN_LOGS)/negative-$$case.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

# $(call expect_failure,COMMAND,PATTERN): COMMAND must fail and print PATTERN
define expect_failure
	@{ $(1); echo "exit status $$?"; } > $@.out 2>&1; cat $@.out; \
	  if grep -q '^exit status 0$$' $@.out; then echo "the check passed a bad input"; exit 1; fi; \
	  grep -Eq '$(2)' $@.out || { echo "the check failed, but not with: $(2)"; exit 1; }
endef

# Netlist with the scan chains, written from the layout
$(OWN_NETLIST): $(OWN_LAYOUT) scripts/signoff/write_netlist.tcl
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
