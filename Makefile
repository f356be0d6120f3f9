# Greipaldin-EQ build

SYMBOLS ?= 16

# Speed grade: constraints/grade_$(GRADE).sdc sets its core_clk period. The
# released 1,400 MHz grade builds in build/ and signs off with
# signoff/greipaldin_eq.toml, any other grade in build/grade$(GRADE)/ with
# signoff/greipaldin_eq_$(GRADE).toml.
GRADE ?= 1400
ifeq ($(wildcard constraints/grade_$(GRADE).sdc),)
$(error GRADE=$(GRADE): there is no constraints/grade_$(GRADE).sdc)
endif
export GRADE
RELEASED_GRADE := $(filter 1400,$(GRADE))
GRADE_BUILD := $(if $(RELEASED_GRADE),build,build/grade$(GRADE))
GRADE_NAME := greipaldin_eq$(if $(RELEASED_GRADE),,_$(GRADE))
DESIGN_JSON := $(if $(RELEASED_GRADE),design.json,design_$(GRADE).json)

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include project.mk
include scripts/signoff/checks.mk
include flow/backend.mk
include flow/handoff.mk
include tools/equivalence.mk
