# Equivalence of the layout's netlist with the RTL (tools/README.rst)

EQCHECK := eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 600

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the real folder of the grade's build with its inputs one folder below
EQ_DIR := $(shell readlink -m $(or $(GRADE_BUILD),build))/eqcheck
EQ_INPUTS := $(EQ_DIR)/in
EQ_FLOW_BUILD := $(or $(FLOW_BUILD),build/flow)
EQ_RTL_FILES := $(shell sed -e 's|//.*||' rtl/files.f | grep -v '^ *$$' | grep -v '^rtl/macros/')

# The netlist under test: by default written from the placed database, and
# EQ_DATABASE=build/flow/6_final.odb takes the routed one instead
EQ_DATABASE ?= $(EQ_FLOW_BUILD)/4_place.odb
EQ_DATABASE_NETLIST := $(EQ_DIR)/netlists/$(notdir $(basename $(EQ_DATABASE))).v
EQ_NETLIST ?= $(EQ_DATABASE_NETLIST)
EQ_NAME := $(notdir $(basename $(EQ_NETLIST)))

EQ_LIB_DIR := $(realpath $(FLOW_HOME))/platforms/asap7/lib/NLDM
EQ_LIBRARIES := $(foreach vt,RVT LVT SLVT, \
  $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib

# Cells with no function and no Liberty view: taps, fillers and decaps
EQ_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
  $(foreach size,4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

EQ_CLOCKS := core_clk host_clk cfg_clk
EQ_SCAN_OUTPUTS := scan_out

.PHONY: eqcheck eqcheck-negative

# Netlist of the layout database. An explicit rule, not a pattern, so that
# make never takes the database for an intermediate file and deletes it
$(EQ_DATABASE_NETLIST): $(EQ_DATABASE) tools/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PNR_RUN) tools/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

# Reference: the RTL as word-level cells, macros as boxes, no scan outputs
$(EQ_INPUTS)/reference.v: rtl/files.f $(EQ_RTL_FILES) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top greipaldin_eq -G SYMBOLS=$(SYMBOLS) $(addprefix --lib ,$(EQ_LIBRARIES)) \
	  $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --findings $(EQ_DIR)/reference.findings \
	  -o $@ $(EQ_RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }

# Hints: the inner stages of the synthesis run
$(EQ_INPUTS)/stages/ladder.txt: $(EQ_FLOW_BUILD)/1_synth.v
	rm -rf $(EQ_INPUTS)/stages
	@mkdir -p $(EQ_INPUTS)
	cp -r $(EQ_FLOW_BUILD)/reports/synth/stages $(EQ_INPUTS)/stages

# The netlist under test without the scan outputs
$(EQ_INPUTS)/$(EQ_NAME).v: $(EQ_NETLIST) tools/drop_ports.py
	@mkdir -p $(@D)
	python3 tools/drop_ports.py --top greipaldin_eq $(addprefix --port ,$(EQ_SCAN_OUTPUTS)) $< $@

EQ_REFERENCE_INPUTS := $(EQ_INPUTS)/reference.v $(EQ_INPUTS)/stages/ladder.txt

comma := ,
space := $(subst ,, )
eq_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# $(call eq_job,NAME): job file for in/NAME.v against the reference, in the
# working folder, with the report and log beside it
define eq_job
@printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/$(1).v', 'in/reference.v.boxes']" \
  "verilog_design1_top: 'greipaldin_eq'" \
  "verilog_design2_top: 'greipaldin_eq'" \
  "liberty_files: $(call eq_list,$(EQ_LIBRARIES))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call eq_list,$(EQ_CLOCKS))" \
  "control_rule: off" \
  "constants: {scan_enable: 0}" \
  "ignored_cells: $(call eq_list,$(EQ_PHYSICAL_CELLS))" \
  "hints: ['in/stages']" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)" \
  "report_json: '$(1).json'" \
  "log_file: '$(1).log'" > $(EQ_DIR)/$(1).yaml
endef

# Only exit 0 passes: 1 is a difference, 2 no answer within the budget, and
# 3 to 5 a refused input or a tool that could not run
eqcheck: $(EQ_REFERENCE_INPUTS) $(EQ_INPUTS)/$(EQ_NAME).v
	$(call eq_job,$(EQ_NAME))
	cd $(EQ_DIR) && $(EQCHECK) --config $(EQ_NAME).yaml > $(EQ_NAME).out 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQ_DIR)/$(EQ_NAME).out | sed 's/.*Verdict/Verdict/'; \
	  test $$status = 0 || { tail -20 $(EQ_DIR)/$(EQ_NAME).out; exit 1; }

# Negative case: one AND gate of the netlist turned into an OR must come out
# as a difference (exit 1). Exit 2, no answer within the budget, is reported
# as a listed miss only for a gate named in
# tests/cases/equivalence/listed_misses.txt. Any other outcome fails.
EQ_LISTED_MISSES := tests/cases/equivalence/listed_misses.txt

eqcheck-negative: $(EQ_REFERENCE_INPUTS) $(EQ_INPUTS)/$(EQ_NAME).v tests/cases/equivalence/flip_gate.py \
                  $(EQ_LISTED_MISSES)
	python3 tests/cases/equivalence/flip_gate.py $(EQ_INPUTS)/$(EQ_NAME).v $(EQ_INPUTS)/$(EQ_NAME)_flipped.v \
	  > $(EQ_DIR)/$(EQ_NAME)_flipped.flip || { cat $(EQ_DIR)/$(EQ_NAME)_flipped.flip; exit 1; }
	cat $(EQ_DIR)/$(EQ_NAME)_flipped.flip
	$(call eq_job,$(EQ_NAME)_flipped)
	cd $(EQ_DIR) && $(EQCHECK) --config $(EQ_NAME)_flipped.yaml > $(EQ_NAME)_flipped.out 2>&1; status=$$?; \
	  gate=$$(sed -n 's/^flip_gate: \(.*\) is now .*/\1/p' $(EQ_DIR)/$(EQ_NAME)_flipped.flip); \
	  grep -h "Verdict\|Found difference for" $(EQ_DIR)/$(EQ_NAME)_flipped.out | sed 's/.*\[eqcheck\] //'; \
	  if test $$status = 1; then echo "eqcheck-negative: the flipped gate $$gate was found"; \
	  elif test $$status = 2 && test -n "$$gate" && grep -q "^$$gate " $(CURDIR)/$(EQ_LISTED_MISSES); then \
	    echo "eqcheck-negative: LISTED MISS, no answer for the flipped gate $$gate, so the check fails on it:"; \
	    grep "^$$gate " $(CURDIR)/$(EQ_LISTED_MISSES); \
	  else echo "eqcheck-negative: expected exit 1 for the flipped gate $$gate, got $$status"; exit 1; fi

# Tool-neutral names for the rest of the project
.PHONY: equivalence equivalence-negative
equivalence: eqcheck
equivalence-negative: eqcheck-negative
