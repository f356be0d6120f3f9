# Hand-off views of the final layout, and the checks that read them back

HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff_work
HANDOFF_CHECK := $(FLOW_BUILD)/handoff_check
HANDOFF_CELL := $(shell sed -n 's/^set design *//p' flow/settings.tcl)
# view files by speed grade: greipaldin_eq for 1,400 MHz, greipaldin_eq_1500 and so on
HANDOFF_NAME := $(GRADE_NAME)
export HANDOFF_NAME
HANDOFF_CHAINS := $(shell sed -n 's/^set scan_chain_count *//p' flow/settings.tcl)
HANDOFF_SHIFT_PERIOD := $(shell sed -n 's/^create_clock -name scan_clk -period \([0-9.]*\).*/\1/p' constraints/shift.sdc)
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_SCAN_REPORT := $(FLOW_BUILD)/reports/4_scan_chains.rpt
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_lef.tcl flow/handoff_overlap.tcl flow/handoff_sdc.tcl flow/notch.tcl \
  scripts/handoff/scan_description.py scripts/signoff/scan_chains.py scripts/spare_cells.py
HANDOFF_LEF := $(HANDOFF)/$(HANDOFF_NAME).lef
HANDOFF_OVERLAP := $(HANDOFF)/$(HANDOFF_NAME)_overlap.tcl
HANDOFF_MANIFEST := $(HANDOFF)/$(HANDOFF_NAME).sha256
HANDOFF_SPARES := $(HANDOFF)/$(HANDOFF_NAME)_spares.csv
SPARE_LEFS := $(foreach flavor,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SPARE_CHECK = python3 scripts/spare_cells.py $(1) $(addprefix --lef ,$(SPARE_LEFS)) --settings flow/settings.tcl \
  --output $(2) --units $(3)
HANDOFF_CPUS ?= $(BACKEND_CPUS)
HANDOFF_THREADS ?= 8
HANDOFF_RUN = taskset -c $(HANDOFF_CPUS) $(PNR_RUN)
HANDOFF_READER = taskset -c $(HANDOFF_CPUS) openroad -no_init -threads $(HANDOFF_THREADS) -exit
export HANDOFF_THREADS

# Differences allowed against the reference timing, in ps. The model's arcs
# are tables, interpolated at each port's slew and load.
SDC_TOLERANCE := 1.0
MODEL_TOLERANCE := 2.0

.PHONY: handoff handoff-checks handoff-checks-negative handoff-lef-check handoff-sdc-check handoff-model-check \
  handoff-spares-check handoff-spares-negative \
  handoff-lef-check-negative handoff-sdc-check-negative handoff-model-check-negative handoff-scan-negative

# The views, rebuilt whole into a fresh folder: abstract and netlist, then
# parasitics and timing model a corner a session, so no corner's delays leak
# into the other's, then the SDC of each mode and corner on that corner's
# parasitics in OpenROAD, which sign-off runs, the scan chains and the GDS
$(STAMPS)/handoff.hash: $(FLOW_BUILD)/10_eco.odb $(FINAL_GDS) FORCE
	$(call stamp,$(FLOW_BUILD)/10_eco.odb $(FINAL_GDS) $(HANDOFF_SCAN_REPORT) $(HANDOFF_SCRIPTS) flow/handoff.mk \
	  $(BACKEND_COMMON) $(CONSTRAINTS))

# The checksums go last, so a folder without them is unfinished
$(HANDOFF_MANIFEST): $(STAMPS)/handoff.hash
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF) $(LOGS)
	for part in views $(HANDOFF_CORNERS); do \
	  HANDOFF_PART=$$part $(HANDOFF_RUN) flow/handoff.tcl > $(LOGS)/handoff_$$part.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_$$part.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_PART=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_READER) flow/handoff.tcl \
	    > $(LOGS)/handoff_sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOGS)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/handoff/scan_description.py $(HANDOFF)/$(HANDOFF_NAME).v --chains $(HANDOFF_CHAINS) \
	  --flow-report $(HANDOFF_SCAN_REPORT) --period-ps $(HANDOFF_SHIFT_PERIOD) --output $(HANDOFF)/$(HANDOFF_NAME)_scan.stil
	$(call SPARE_CHECK,$(FINAL_DEF),$(HANDOFF_SPARES),$(HANDOFF)/$(HANDOFF_NAME)_spare_units.csv) > $(LOGS)/handoff_spares.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_spares.log; exit 1; }
	@tail -n 1 $(LOGS)/handoff_spares.log
	ln -f $(FINAL_GDS) $(HANDOFF)/$(HANDOFF_NAME).gds 2>/dev/null || cp $(FINAL_GDS) $(HANDOFF)/$(HANDOFF_NAME).gds
	cp flow/handoff_overlap.tcl $(HANDOFF_OVERLAP)
	@grep -h -E '^(abstract|hand-off SDC):' $(LOGS)/handoff_*.log
	@mkdir -p $(HANDOFF_WORK)
	(cd $(HANDOFF) && sha256sum $(HANDOFF_NAME).* $(HANDOFF_NAME)_*) > $(HANDOFF_WORK)/manifest.new && mv $(HANDOFF_WORK)/manifest.new $@
	@ls $(HANDOFF)

handoff: $(HANDOFF_MANIFEST)

# $(call handoff_failure,COMMAND,LOG,PATTERNS[,CASE]): COMMAND must fail and
# its output must match every extended regular expression in PATTERNS
define handoff_failure
	@{ $(1); echo "exit status $$?"; } > $(2) 2>&1; \
	  if grep -q '^exit status 0$$' $(2); then echo "FAIL $@$(if $(4), ($(4))): the check passed a bad input, see $(2)"; exit 1; fi; \
	  for pattern in $(3); do \
	    grep -Eq "$$pattern" $(2) || { echo "FAIL $@$(if $(4), ($(4))): the check failed, but not with: $$pattern (see $(2))"; exit 1; }; \
	    echo "failed as it should: $$(grep -E -m 1 "$$pattern" $(2))"; \
	  done; echo "PASS $@$(if $(4), ($(4)))"
endef

# Abstract: read back beside the final DEF in a fresh session, on the kit's
# technology LEF with the shipped overlap layer. $(call
# lef_check,LEF,OVERLAP,FOLDER), OVERLAP none to leave the layer out
lef_check = mkdir -p $(3) && HANDOFF_LEF=$(1) HANDOFF_OVERLAP=$(2) HANDOFF_DEF=$(FINAL_DEF) \
  HANDOFF_LISTING=$(3)/lef_listing.txt $(HANDOFF_READER) flow/handoff_lef_check.tcl > $(3)/lef_read.log 2>&1 \
  && python3 scripts/handoff/lef_check.py $(3)/lef_listing.txt --report $(3)/lef_check.rpt

handoff-lef-check: $(HANDOFF_MANIFEST)
	$(call lef_check,$(HANDOFF_LEF),$(HANDOFF_OVERLAP),$(HANDOFF_CHECK)/lef)

handoff-lef-check-negative: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_CHECK)/negative
	python3 tests/cases/handoff_lef/spoil_lef.py $(HANDOFF_LEF) $(HANDOFF_CHECK)/negative/spoiled.lef
	$(call handoff_failure,$(call lef_check,$(HANDOFF_CHECK)/negative/spoiled.lef,$(HANDOFF_OVERLAP),$(HANDOFF_CHECK)/negative/lef),\
	  $(HANDOFF_CHECK)/negative/lef.out,'obstructions on M5 reach into the notch' 'pin sample_valid: shapes differ' \
	  'no overlap shapes' 'pin host_clk off the M[0-9] tracks',spoiled abstract)
	$(call handoff_failure,$(call lef_check,$(HANDOFF_LEF),none,$(HANDOFF_CHECK)/negative/lef_without_overlap),\
	  $(HANDOFF_CHECK)/negative/lef_without_overlap.out,'technology read back has no overlap layer' \
	  'no overlap shapes: the outline reads as a rectangle',without the overlap layer)

# Timing sessions for the comparisons, one corner each: $(call
# timing_run,CORNER,VIEW,SDC,SKIP,RECORD,RUNNER), VIEW netlist or a model's Liberty
timing_run = HANDOFF_CORNER=$(1) HANDOFF_SDC=$(3) HANDOFF_SKIP="$(4)" HANDOFF_RECORD=$(5) \
  $(if $(filter netlist,$(2)),HANDOFF_VIEW=netlist HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_NAME).v \
    HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_NAME)_$(1).spef,HANDOFF_VIEW=model HANDOFF_MODEL=$(2) \
    HANDOFF_WRAPPER=$(HANDOFF_WORK)/model_top.v) \
  $(6) flow/handoff_timing.tcl > $(5:.txt=.log) 2>&1 || { tail -20 $(5:.txt=.log); exit 1; }

# SDC: the hand-off netlist and the corner's SPEF timed with the hand-off SDC
# alone, in OpenROAD, against the slack that the session which wrote the SDC
# measured with the project's constraints on the layout, as sign-off does
SDC_COMPARE = python3 scripts/handoff/compare_slack.py --tolerance $(SDC_TOLERANCE)

handoff-sdc-check: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_CHECK)/sdc
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  record=$(HANDOFF_CHECK)/sdc/$${mode}_$$corner; \
	  $(call timing_run,$$corner,netlist,$(HANDOFF)/$(HANDOFF_NAME)_$${mode}_$$corner.sdc,,$${record}.txt,$(HANDOFF_READER)); \
	  $(SDC_COMPARE) $${record}.txt $(HANDOFF_WORK)/signoff_$${mode}_$$corner.txt --label sdc_$${mode}_$$corner \
	    --report $${record}.rpt > /dev/null || status=1; tail -n 1 $${record}.rpt; \
	done; done; exit $$status

handoff-sdc-check-negative: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_CHECK)/negative
	python3 tests/cases/handoff_sdc/spoil_sdc.py $(HANDOFF)/$(HANDOFF_NAME)_func_SS.sdc $(HANDOFF_CHECK)/negative/spoiled.sdc
	$(call timing_run,SS,netlist,$(HANDOFF_CHECK)/negative/spoiled.sdc,,$(HANDOFF_CHECK)/negative/sdc_spoiled.txt,$(HANDOFF_READER))
	$(call handoff_failure,$(SDC_COMPARE) $(HANDOFF_CHECK)/negative/sdc_spoiled.txt $(HANDOFF_WORK)/signoff_func_SS.txt \
	  --label sdc_spoiled --report $(HANDOFF_CHECK)/negative/sdc.rpt,$(HANDOFF_CHECK)/negative/sdc.out,\
	  '^FAIL sdc_spoiled' 'port (sample_data|scan_in)\[[0-9]+\] max slack' 'port scan_out\[[0-9]+\] max slack')

# Timing model: the model inside a wrapper against the netlist with its SPEF,
# port by port, with the functional hand-off SDC of the corner. Neither reads
# set_driving_cell, since the model was written without it, and the model
# session reads no command that names the block's inner pins or cells.
MODEL_SKIP := set_driving_cell get_pins get_cells
MODEL_COMPARE = python3 scripts/handoff/compare_slack.py --tolerance $(MODEL_TOLERANCE) --ports-only \
  --waive 'core_clk=a clock port carries the internal paths too, which the model leaves out' \
  --waive 'host_clk=a clock port carries the internal paths too, which the model leaves out' \
  --waive 'cfg_clk=a clock port carries the internal paths too, which the model leaves out' \
  $(foreach port,core_rst_n host_rst_n cfg_rst_n scan_in scan_out,\
    --waive '$(port)=its max delay ignores clock latency, which the model holds inside its arcs')

$(HANDOFF_WORK)/model_top.v: $(HANDOFF_MANIFEST) scripts/handoff/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/handoff/model_wrapper.py $(HANDOFF)/$(HANDOFF_NAME).v --module $(HANDOFF_CELL) --output $@

handoff-model-check: $(HANDOFF_WORK)/model_top.v
	@mkdir -p $(HANDOFF_CHECK)/model
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  record=$(HANDOFF_CHECK)/model/$$corner; sdc=$(HANDOFF)/$(HANDOFF_NAME)_func_$$corner.sdc; \
	  $(call timing_run,$$corner,$(HANDOFF)/$(HANDOFF_NAME)_$$corner.lib,$$sdc,$(MODEL_SKIP),$${record}_model.txt,$(HANDOFF_RUN)); \
	  $(call timing_run,$$corner,netlist,$$sdc,set_driving_cell,$${record}_flat.txt,$(HANDOFF_RUN)); \
	  $(MODEL_COMPARE) $${record}_model.txt $${record}_flat.txt --label model_$$corner \
	    --report $${record}.rpt > /dev/null || status=1; tail -n 1 $${record}.rpt; \
	done; exit $$status

handoff-model-check-negative: $(HANDOFF_WORK)/model_top.v
	@mkdir -p $(HANDOFF_CHECK)/negative
	python3 tests/cases/handoff_model/spoil_model.py $(HANDOFF)/$(HANDOFF_NAME)_SS.lib $(HANDOFF_CHECK)/negative/spoiled.lib
	$(call timing_run,SS,$(HANDOFF_CHECK)/negative/spoiled.lib,$(HANDOFF)/$(HANDOFF_NAME)_func_SS.sdc,$(MODEL_SKIP),$(HANDOFF_CHECK)/negative/model_spoiled.txt,$(HANDOFF_RUN))
	$(call timing_run,SS,netlist,$(HANDOFF)/$(HANDOFF_NAME)_func_SS.sdc,set_driving_cell,$(HANDOFF_CHECK)/negative/model_flat.txt,$(HANDOFF_RUN))
	$(call handoff_failure,$(MODEL_COMPARE) $(HANDOFF_CHECK)/negative/model_spoiled.txt $(HANDOFF_CHECK)/negative/model_flat.txt \
	  --label model_spoiled --report $(HANDOFF_CHECK)/negative/model.rpt,$(HANDOFF_CHECK)/negative/model.out,\
	  '^FAIL model_spoiled' 'port sample_valid max slack')

# Scan description: a chain one flop shorter in the flow's report
handoff-scan-negative: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_CHECK)/negative
	sed -e 's/^3 \([a-z_]*\) \([0-9]*\)/3 \1 1/' $(HANDOFF_SCAN_REPORT) > $(HANDOFF_CHECK)/negative/scan_chains.rpt
	$(call handoff_failure,python3 scripts/handoff/scan_description.py $(HANDOFF)/$(HANDOFF_NAME).v --chains $(HANDOFF_CHAINS) \
	  --flow-report $(HANDOFF_CHECK)/negative/scan_chains.rpt --period-ps $(HANDOFF_SHIFT_PERIOD) \
	  --output $(HANDOFF_CHECK)/negative/scan.stil,$(HANDOFF_CHECK)/negative/scan.out,'chain 3: [0-9]+ flops in the netlist. 1 in')

# Spare cells: the listing's check on the final DEF, and its bad cases (a
# spare's input on a functional net among them)
handoff-spares-check: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_CHECK)
	$(call SPARE_CHECK,$(FINAL_DEF),$(HANDOFF_CHECK)/spares.csv,$(HANDOFF_CHECK)/spare_units.csv)
	cmp $(HANDOFF_CHECK)/spares.csv $(HANDOFF_SPARES)

handoff-spares-negative:
	sh tests/cases/spare_cells/run.sh

# Every check runs; the summary fails if one did
HANDOFF_CHECKS := handoff-lef-check handoff-sdc-check handoff-model-check handoff-spares-check
HANDOFF_NEGATIVE := handoff-lef-check-negative handoff-sdc-check-negative handoff-model-check-negative handoff-scan-negative \
  handoff-spares-negative

handoff-checks handoff-checks-negative: $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_CHECK)
	@passed=0; failed=0; failures=""; \
	for check in $(if $(filter %-negative,$@),$(HANDOFF_NEGATIVE),$(HANDOFF_CHECKS)); do \
	  if $(MAKE) --no-print-directory $$check > $(HANDOFF_CHECK)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$check"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$check"; \
	    echo "FAIL $$check: $$(grep -E '^FAIL' $(HANDOFF_CHECK)/$$check.log | head -n 4 | paste -sd ';' -)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0
