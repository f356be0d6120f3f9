# Simulator behind the project's own sign-off scripts (scripts/signoff/checks.mk)

SIM := poppy
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --cache build/own/sim_cache
SIM_NETLIST_OPTIONS := -nospecify
