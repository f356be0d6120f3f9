# Project targets beside the flow: bench, sign-off runs and CI

SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_JOBS ?= 8

.PHONY: design.json bench bench-four-state function ci signoff route-check route-check-negative \
  power-sources power-sources-check power-sources-negative

design.json:
	python3 scripts/design_json.py

# testbench runs in Verilator, as sign-off builds them. The runner sets the
# released grade's period, so another grade's bench runs in make function.
bench:
	$(if $(RELEASED_GRADE),,$(error make bench runs the 1,400 MHz period only, use make function GRADE=$(GRADE)))
	tb/run_bench.sh -j 4

bench-four-state:
	DESIGN_JSON=$(DESIGN_JSON) tools/bench_four_state.sh -j 4

# lock, design and bench (mutants once the bench passes), on the sources alone
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(GRADE_BUILD)/signoff/function

ci:
	scripts/ci.sh

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage,faults

print-%:
	@echo $($*)

# the ECO's slack, held to signoff/pending, then sign-off's own routing
# check on the ECO's layout (6_final.def): a router marker that
# no pending row lists ends it in SIGNOFF FAIL, and so does a run with no
# verdict line
ROUTE_REPORTS := $(FLOW_BUILD)/reports
ROUTE_OUT := $(GRADE_BUILD)/signoff/routing
route-check: $(FLOW_BUILD)/10_eco.odb
	python3 scripts/route_check.py $(ROUTE_REPORTS)/10_eco_setup.rpt $(ROUTE_REPORTS)/10_eco_hold.rpt signoff/pending
	@mkdir -p $(dir $(ROUTE_OUT))
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only routing --out $(ROUTE_OUT) | tee $(ROUTE_OUT).out
	grep -E '^SIGNOFF ' $(ROUTE_OUT).out | tail -n 1 | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'

# passes only if the check fails on a missed hold and no pending row
route-check-negative:
	! python3 scripts/route_check.py tests/cases/route_check/setup_met.rpt \
	  tests/cases/route_check/hold_missed.rpt tests/cases/route_check/pending_empty

# Feed points of the assumed bump array for sign-off's drop check, from the
# grid stage; the check fails if the committed file no longer matches
POWER_SOURCES := signoff/power_sources.toml
power-sources: $(FLOW_BUILD)/2_pdn.odb
	python3 scripts/power_sources.py $(FLOW_BUILD)/2_pdn.def $(POWER_SOURCES)

power-sources-check: $(FLOW_BUILD)/2_pdn.odb
	python3 scripts/power_sources.py $(FLOW_BUILD)/2_pdn.def $(POWER_SOURCES) --check

# passes only if the check fails on each bad input
power-sources-negative:
	sh tests/cases/power_sources/run.sh

# The whole sign-off: the flow from a clean checkout to GDS, the sign-off
# command, then our own checks on its extracted parasitics. Every step runs,
# and the target fails if any did.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_OUT := $(GRADE_BUILD)/signoff/$(GRADE_NAME)
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) own-checks OWN_SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef OWN_SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  || status=1; \
	exit $$status

# Pictures for runs/ (generated, committed with their scripts): the routed
# layout without the mesh, and each rail's drop from a sign-off run's
# voltage files (PICTURE_RUN, the whole run by default). A grade other
# than 1,400 MHz adds its own suffix: runs/routed_layout_1500.png and so on.
MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
PICTURE_RUN ?= $(SIGNOFF_OUT)
PICTURE_SUFFIX := $(if $(RELEASED_GRADE),,_$(GRADE))
.PHONY: pictures
pictures:
	python3 scripts/layout_picture.py $(FINAL_DEF) runs/routed_layout$(PICTURE_SUFFIX).png $(addprefix --lef ,$(MACRO_LEFS))
	for net in VDD VSS; do \
	  python3 scripts/drop_map.py $(PICTURE_RUN)/ir/$$net.voltage.csv $(FINAL_DEF) runs/drop_$${net}$(PICTURE_SUFFIX).png \
	    --net $$net $(addprefix --lef ,$(MACRO_LEFS)) || exit 1; \
	done

# Overflow of the global route over the outline, from a flow run's
# congestion report and its DEF (CONGESTION_RUN, this checkout's by default)
CONGESTION_RUN ?= $(FLOW_BUILD)
.PHONY: congestion-map congestion-map-negative
congestion-map:
	python3 scripts/congestion_map.py $(CONGESTION_RUN)/reports/7_congestion.rpt $(CONGESTION_RUN)/7_groute.def \
	  runs/congestion_map.png $(addprefix --lef ,$(MACRO_LEFS))

# passes only if the map fails on the report's broken line
congestion-map-negative:
	@mkdir -p build
	! python3 scripts/congestion_map.py tests/cases/congestion_map/broken_line.rpt \
	  tests/cases/congestion_map/block.def build/congestion_map_negative.png 2> build/congestion_map_negative.log
	cat build/congestion_map_negative.log
	grep -q 'FAIL: tests/cases/congestion_map/broken_line.rpt line 7: cannot parse' build/congestion_map_negative.log

# Pin table for the integration notes, from the final DEF (generated, committed)
PIN_TABLE_RUN ?=
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(FINAL_DEF) doc/pins.rst --run "$(PIN_TABLE_RUN)"

# Worst setup path of each path class at SS on the final layout, with its
# period budget, for the design documents. It reads the ECO's database and
# parasitics as they stand and never asks make to rebuild them.
PATH_CLASSES_CPUS ?= 0-6
PATH_CLASSES_RUN = GRADE=$(GRADE) FLOW_BUILD=$(1) taskset -c $(PATH_CLASSES_CPUS) $(PNR_RUN) scripts/path_classes.tcl
PATH_CLASSES_EMPTY := $(GRADE_BUILD)/path_classes_negative
.PHONY: path-classes path-classes-negative
path-classes:
	@mkdir -p $(FLOW_BUILD)/reports $(LOGS)
	$(call PATH_CLASSES_RUN,$(FLOW_BUILD)) > $(LOGS)/path_classes.log 2>&1 || { tail -n 20 $(LOGS)/path_classes.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/path_classes.rpt
	@tail -n 1 $(LOGS)/path_classes.log

# passes only if the report fails on a build folder without the database
path-classes-negative:
	@rm -rf $(PATH_CLASSES_EMPTY) && mkdir -p $(PATH_CLASSES_EMPTY)
	! $(call PATH_CLASSES_RUN,$(PATH_CLASSES_EMPTY)) > $(PATH_CLASSES_EMPTY).log 2>&1
	cat $(PATH_CLASSES_EMPTY).log
	grep -q '^FAIL path_classes: no database $(PATH_CLASSES_EMPTY)/10_eco.odb$$' $(PATH_CLASSES_EMPTY).log

# Leakage of each threshold flavour at TT on the final layout, and what the
# SLVT cells add over their LVT and RVT twins, for the design documents. It
# reads the ECO's database as it stands and never asks make to rebuild it.
LEAKAGE_CPUS ?= 0-6
LEAKAGE_RUN = GRADE=$(GRADE) FLOW_BUILD=$(1) taskset -c $(LEAKAGE_CPUS) $(PNR_RUN) scripts/leakage_by_vt.tcl
LEAKAGE_EMPTY := $(GRADE_BUILD)/leakage_negative
.PHONY: leakage leakage-negative
leakage:
	@mkdir -p $(FLOW_BUILD)/reports $(LOGS)
	$(call LEAKAGE_RUN,$(FLOW_BUILD)) > $(LOGS)/leakage.log 2>&1 || { tail -n 20 $(LOGS)/leakage.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/leakage.rpt
	@tail -n 1 $(LOGS)/leakage.log

# passes only if the report fails on a build folder without the database
leakage-negative:
	@rm -rf $(LEAKAGE_EMPTY) && mkdir -p $(LEAKAGE_EMPTY)
	! $(call LEAKAGE_RUN,$(LEAKAGE_EMPTY)) > $(LEAKAGE_EMPTY).log 2>&1
	cat $(LEAKAGE_EMPTY).log
	grep -q '^FAIL leakage_by_vt: no database $(LEAKAGE_EMPTY)/10_eco.odb$$' $(LEAKAGE_EMPTY).log
