# Back end, from the placed database to GDS; the hand-off views are in
# flow/handoff.mk. Each stage reruns when the hash of its inputs changes, as
# in flow/flow.mk.

BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
BACKEND_CPUS ?= 7-14
BACKEND_RUN = taskset -c $(BACKEND_CPUS) $(PNR_RUN)
SCHEDULE := $(FLOW_BUILD)/schedule.tcl
FINAL_DEF := $(FLOW_BUILD)/6_final.def
FINAL_GDS := $(FLOW_BUILD)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts groute route finish trim eco gds backend_clean

# Offsets of the scheduled groups, from the skew schedule document
$(SCHEDULE): doc/skew_schedule.rst scripts/signoff/skew_schedule.py
	@mkdir -p $(@D)
	python3 scripts/signoff/skew_schedule.py $< $@

# $(call backend_stage,NAME,INPUTS,SCRIPTS): one script, one .odb and .def
define backend_stage
$(STAMPS)/$(1).hash: $(2) FORCE
	$$(call stamp,$(2) $(3) $(BACKEND_COMMON) $(CONSTRAINTS))

$(FLOW_BUILD)/$(1).odb: $(STAMPS)/$(1).hash
	@mkdir -p $(LOGS)
	$$(BACKEND_RUN) $(firstword $(3)) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E "^$(1)[:_ ]|^(after|group|trunk|antenna|rows)" $(LOGS)/$(1).log || true
endef

$(eval $(call backend_stage,6_cts,$(FLOW_BUILD)/4_spares.odb $(SCHEDULE),flow/6_cts.tcl flow/clock_tree.tcl flow/notch.tcl))
$(eval $(call backend_stage,7_groute,$(FLOW_BUILD)/6_cts.odb,flow/7_global_route.tcl))
$(eval $(call backend_stage,8_route,$(FLOW_BUILD)/7_groute.odb,flow/8_detail_route.tcl))
$(eval $(call backend_stage,9_finish,$(FLOW_BUILD)/8_route.odb,flow/9_finish.tcl))
$(eval $(call backend_stage,9_clock_trim,$(FLOW_BUILD)/9_finish.odb $(SCHEDULE),flow/9_clock_trim.tcl flow/clock_tree.tcl))
$(eval $(call backend_stage,10_eco,$(FLOW_BUILD)/9_clock_trim.odb $(SCHEDULE),flow/10_eco.tcl flow/clock_tree.tcl))

cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_groute.odb
route: $(FLOW_BUILD)/8_route.odb
finish: $(FLOW_BUILD)/9_finish.odb
trim: $(FLOW_BUILD)/9_clock_trim.odb
eco: $(FLOW_BUILD)/10_eco.odb

# The ECO stage writes the final DEF beside its database
$(FINAL_DEF): $(FLOW_BUILD)/10_eco.odb

# GDS: the final DEF streamed with the kit's cells, kept as instances
$(STAMPS)/gds.hash: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py)

$(FINAL_GDS): $(STAMPS)/gds.hash
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) flow/gds.py $(FINAL_DEF) $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -n 2 $(LOGS)/gds.log

gds: $(FINAL_GDS)

backend_clean:
	rm -f $(addprefix $(FLOW_BUILD)/,6_cts.odb 7_groute.odb 8_route.odb 9_finish.odb 9_clock_trim.odb 10_eco.odb) $(FINAL_DEF) $(FINAL_GDS)
