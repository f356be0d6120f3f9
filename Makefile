# Greipaldin-EQ build

SYMBOLS ?= 16

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
include project.mk
include scripts/signoff/checks.mk
include flow/backend.mk
include flow/handoff.mk
include tools/equivalence.mk
