# Zoom channelizer: model, bench, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
SIGNOFF ?= signoff
CONFIG := signoff/zoom_channelizer.toml

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include tests/scan/scan.mk
include tests/bist/bist.mk
include tests/crossing/crossing.mk

.PHONY: all ci lock check-design signoff-function signoff-early signoff views clean

all: final

# What CI runs on every landing
ci: lock model-test signoff-function crossing-sweep ci-flow floorplan-check signoff-early tm2-wide-space-bad

lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early build/zoom_channelizer/3_1_global.odb

# Whole sign-off from the routed design, then the project's own checks on
# the same results. Every step runs, and the target fails if any of them did.
FINAL_ODB := build/zoom_channelizer/6_final.odb
SIGNOFF_OUT := build/signoff/zoom_channelizer
OWN_CHECKS := own-scan own-reset-rtl own-reset-netlist own-clock own-current own-power own-bist own-utilization
OWN_NETLIST = $(SCAN_DIR)/zoom_channelizer_6_final.v
OWN_RTL ?= rtl

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures. The hand-off views are built first, since sign-off holds the
# committed abstract and Liberty to them.
SIGNOFF_ARGS ?=
signoff: final views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; done; \
	exit $$status

.PHONY: $(OWN_CHECKS)
own-scan:
	$(MAKE) --no-print-directory scan-netlist ODB=$(FINAL_ODB)
	$(MAKE) --no-print-directory scan-sim NETLIST=$(OWN_NETLIST)

own-reset-rtl:
	$(MAKE) --no-print-directory reset-x-sim NETLIST=$(OWN_RTL)

own-reset-netlist: own-scan
	$(MAKE) --no-print-directory reset-x-sim NETLIST=$(OWN_NETLIST)

own-clock:
	$(MAKE) --no-print-directory clock-check ODB=$(FINAL_ODB) SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

own-current:
	$(MAKE) --no-print-directory current-density ODB=$(FINAL_ODB) IR_DIR=$(SIGNOFF_OUT)/ir

own-bist: own-scan
	$(MAKE) --no-print-directory bist-sim NETLIST=$(OWN_NETLIST)
	$(MAKE) --no-print-directory bist-sim-fault NETLIST=$(OWN_NETLIST)

own-power:
	$(MAKE) --no-print-directory power-report RUN=$(SIGNOFF_OUT) ODB=$(FINAL_ODB)

own-utilization:
	$(MAKE) --no-print-directory utilization-check ODB=build/zoom_channelizer/2_floorplan.odb

clean:
	rm -rf build/*
