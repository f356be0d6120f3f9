# Tools behind the flow's steps (tools/README.rst)

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

PNR := laypnr
PNR_RUN = $(PNR) -exit

SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
PNR_TOOL_FILES := tools/tools.mk
