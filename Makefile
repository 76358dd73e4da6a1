# Llanberis-MPM build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
BUILD ?= build

.DEFAULT_GOAL := all
.PHONY: all layout signoff ci ci-function ci-layout ci-route ci-route-bad-case ci-checks ci-bad-cases ci-early \
    ci-floorplan ci-floorplan-bad-case clean eco-source

# RELEASE 1.2 SOURCES
# Release 1.1's RTL and bench are frozen, so that make rebuilds its layout. Release 1.2's changes to them stand as
# patches in eco/, which make applies to a copy in build/eco. The copy's files are touched after the stamp, so that
# make takes them as made by it.
ECO_SOURCE := $(abspath $(or $(BUILD),build))/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FILES := $(sort $(wildcard models/*.v rtl/common/*.v rtl/lane/*.v rtl/top/*.v tb/*.sv))
ECO_COPIES := $(addprefix $(ECO_SOURCE)/,$(ECO_FILES))

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(ECO_FILES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_FILES) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@
	touch $(ECO_COPIES)

$(ECO_COPIES): $(ECO_SOURCE)/applied ;

include tools/check.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include scripts/checks.mk

all: layout

# FUNCTION
# The bench at both levels, with coverage and mutants. The lane is tested where it stands in the top's bench.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function: eco-source
	signoff run signoff/mpm_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function/mpm_eco
	signoff run signoff/mpm_lane.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function/mpm_lane

# LAYOUT
# Both levels at full size to GDS: the lane with its hand-off views first, then release 1.1's top on those views, and
# release 1.2's top by the ECO on it.
layout:
	$(MAKE) --no-print-directory views-lane
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco-top

ci-layout: layout

# Each routed level has a clean route and no negative final slack, or its miss stands in signoff/pending.
ci-route:
	python3 scripts/check_route.py mpm_lane $(BUILD)/mpm_lane/reports/asap7/mpm_lane/base \
	    $(BUILD)/mpm_lane/logs/asap7/mpm_lane/base signoff/pending
	python3 scripts/check_route.py mpm $(BUILD)/mpm_eco/reports/asap7/mpm/base $(BUILD)/mpm_eco/logs/asap7/mpm/base \
	    signoff/pending

# The check must find misses (exit 1, not 2) in a level with router violations and negative slack.
ci-route-bad-case:
	python3 scripts/check_route.py bad tests/cases/route_bad tests/cases/route_bad signoff/pending; test $$? -eq 1

# OWN CHECKS
# What sign-off does not judge level by level, on the routed design, and each check's bad case, which must miss.
NETLIST_CHECKS = scan-shift-lane scan-shift-top reset-x reset-x-lane reset-x-top equivalence-lane equivalence-top

ci-checks: check-slvt ci-route $(NETLIST_CHECKS)

ci-bad-cases: check-slvt-bad-case check-ir-sum-bad-case check-flat-timing-bad-case check-flat-timing-scan-bad-case \
    ci-route-bad-case \
    ci-floorplan-bad-case scan-shift-bad-case reset-x-bad-case equivalence-bad-case ir-maps-bad-case \
    ir-pads-bad-case eco-bad-cases

# SIGN-OFF
# Both levels rebuilt to GDS with their views, a whole sign-off run of each, the lane first, the checks across both
# levels and the merged GDS. SIGNOFF_ARGS passes options to both runs, such as --record or --release.
# Every step runs, and the target fails if any failed.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory views-top synth-eco eco-source
	status=0; \
	signoff run signoff/mpm_lane.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mpm_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-slvt check-ir-sum check-flat-timing ci-floorplan ci-route check-gds \
	    $(NETLIST_CHECKS) \
	    || status=1; \
	exit $$status

# EARLY SIGN-OFF
# Constraints and taps of each placed design, in every mode and corner.
ci-early:
	signoff run signoff/mpm_lane.toml --early $(BUILD)/mpm_lane/placed.def --out $(BUILD)/signoff/early/mpm_lane
	signoff run signoff/mpm.toml --early $(BUILD)/mpm/placed.def --out $(BUILD)/signoff/early/mpm

# FLOORPLAN AND SCAN TARGETS
LANE_LEF = $(BUILD)/mpm_lane/views/mpm_lane.lef

ci-floorplan:
	CHECK_LEVEL=mpm_lane CHECK_DEF=$(BUILD)/mpm_lane/placed.def openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=mpm CHECK_DEF=$(BUILD)/mpm/placed.def CHECK_LANE_LEF=$(LANE_LEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must find misses (exit 1, not 2) in a lane whose settings and layout break the targets.
ci-floorplan-bad-case:
	CHECK_LEVEL=mpm_lane CHECK_DEF=tests/cases/floorplan_bad_lane.def CHECK_CONFIG=tests/cases/floorplan_bad_lane.mk \
	    openroad -no_splash -exit scripts/check_floorplan.tcl; test $$? -eq 1

clean:
	rm -rf $(BUILD)/*
