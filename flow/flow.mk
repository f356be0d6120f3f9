# Flow stages from synthesis to placement. Each stage reruns when the hash of
# its inputs changes, not their dates: a stamp file holds that hash and is
# rewritten only when it differs.

FLOW_BUILD := $(GRADE_BUILD)/flow
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
NETLIST := $(FLOW_BUILD)/1_synth.v
RTL_FILES := $(shell sed -e 's|//.*||' rtl/files.f | grep -v '^ *$$' | grep -v '^rtl/macros/')
# Shared constraints and this grade's period
CONSTRAINTS := $(filter-out constraints/grade_%,$(wildcard constraints/*.sdc)) constraints/grade_$(GRADE).sdc
FLOW_COMMON := flow/flow.mk flow/common.tcl flow/settings.tcl $(PNR_TOOL_FILES)
PICTURE_VIEWER := openroad

export FLOW_BUILD
export FLOW_NETLIST := $(NETLIST)
export FLOW_HOME

# hash of the files in $(1) and the words in $(2), written to $@ if changed
define stamp
@mkdir -p $(STAMPS)
@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE synth floorplan pdn scan place spares reports picture check_floorplan test_check_floorplan early flow_clean pins_1400 check_pins check_pins_negative
FORCE:

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stamp,rtl/files.f $(RTL_FILES) $(SYNTH_TOOL_FILES) $(CONSTRAINTS),SYMBOLS=$(SYMBOLS))

$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(FLOW_BUILD)/reports/synth $(LOGS)
	$(SYNTH_RUN) rtl/files.f constraints/func.sdc $(SYMBOLS) $@ $(FLOW_BUILD)/reports/synth > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040" $(LOGS)/synth.log || true

synth: $(NETLIST)

# Layout stages: each runs one script and saves an .odb and a .def
define layout_stage
$(STAMPS)/$(1).hash: $(2) FORCE
	$$(call stamp,$(2) $(3) $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS)
	$$(PNR_RUN) $(firstword $(3)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST),flow/1_floorplan.tcl flow/pins_1400.tcl))
$(eval $(call layout_stage,2_pdn,$(FLOW_BUILD)/1_floorplan.odb,flow/2_pdn.tcl flow/mesh.tcl flow/notch.tcl))
$(eval $(call layout_stage,3_scan,$(FLOW_BUILD)/2_pdn.odb,flow/3_scan.tcl))
$(eval $(call layout_stage,4_place,$(FLOW_BUILD)/3_scan.odb,flow/4_place.tcl flow/scan_chains.tcl))
$(eval $(call layout_stage,4_spares,$(FLOW_BUILD)/4_place.odb,flow/4_spares.tcl))

# Reports at the first placement, spares in
$(STAMPS)/5_reports.hash: $(FLOW_BUILD)/4_spares.odb FORCE
	$(call stamp,$(FLOW_BUILD)/4_spares.odb flow/5_reports.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(FLOW_BUILD)/reports/5_summary.rpt: $(STAMPS)/5_reports.hash
	@mkdir -p $(LOGS)
	$(PNR_RUN) flow/5_reports.tcl > $(LOGS)/5_reports.log 2>&1 || { tail -30 $(LOGS)/5_reports.log; exit 1; }
	@cat $@

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/4_spares.odb
reports: $(FLOW_BUILD)/reports/5_summary.rpt

# Picture of the placed layout
picture: $(FLOW_BUILD)/4_spares.png
$(FLOW_BUILD)/4_spares.png: $(FLOW_BUILD)/4_spares.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/4_spares.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_VIEWER) -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

# Floorplan and scan check on the placed layout, and its negative test
CHECK_RUN = CHECK_SETTINGS=$(1) CHECK_DEF=$(2) CHECK_STAGE=$(3) $(PICTURE_VIEWER) -exit -no_init scripts/check_floorplan.tcl

check_floorplan: $(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/4_spares.odb
	@mkdir -p $(LOGS)
	$(call CHECK_RUN,flow/settings.tcl,$(FLOW_BUILD)/1_floorplan.def,floorplan) > $(LOGS)/check_floorplan.log 2>&1; \
	  first=$$?; $(call CHECK_RUN,flow/settings.tcl,$(FLOW_BUILD)/4_spares.def,place) >> $(LOGS)/check_floorplan.log 2>&1; \
	  second=$$?; grep -E "^(PASS|FAIL)|passed, " $(LOGS)/check_floorplan.log; test $$first = 0 -a $$second = 0

test_check_floorplan: $(FLOW_BUILD)/4_spares.odb
	sh tests/cases/check_floorplan/run.sh $(FLOW_BUILD)/4_spares.def

# Pins of the 1,400 MHz grade, which every grade takes: the generator, the
# check of this grade's floorplan against them, and its negative test (one
# pin moved by 48 nm)
pins_1400: $(FLOW_BUILD)/1_floorplan.odb
	$(if $(RELEASED_GRADE),,$(error make pins_1400 writes the 1,400 MHz grade's pins only))
	python3 scripts/pin_places.py $(FLOW_BUILD)/1_floorplan.def flow/pins_1400.tcl

check_pins: $(FLOW_BUILD)/1_floorplan.odb
	python3 scripts/pin_places.py $(FLOW_BUILD)/1_floorplan.def flow/pins_1400.tcl --check

check_pins_negative: $(FLOW_BUILD)/1_floorplan.odb
	@mkdir -p $(LOGS)
	awk 'NR == 2 { $$4 += 48 } { print }' flow/pins_1400.tcl > $(LOGS)/pins_spoiled.tcl
	! python3 scripts/pin_places.py $(FLOW_BUILD)/1_floorplan.def $(LOGS)/pins_spoiled.tcl --check 2> $(LOGS)/pins_negative.log
	grep -q 'FAIL: 1 pin lines of $(LOGS)/pins_spoiled.tcl and 1 of' $(LOGS)/pins_negative.log

# Sign-off's early check of the constraints and taps on the placed layout
early: $(FLOW_BUILD)/4_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_spares.def --out $(GRADE_BUILD)/signoff/$(GRADE_NAME).early

flow_clean:
	rm -rf $(FLOW_BUILD)
