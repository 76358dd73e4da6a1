# Llanberis-MPM build. Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
BUILD ?= build

.DEFAULT_GOAL := all
.PHONY: all layout signoff ci ci-function ci-layout ci-route ci-route-bad-case ci-checks ci-bad-cases ci-early \
    ci-floorplan ci-floorplan-bad-case clean

include tools/check.mk
include tools/flow.mk
include tools/sim.mk
include tools/verify.mk
include scripts/checks.mk

all: layout

# FUNCTION
# The bench at both levels, with coverage and mutants. The lane is tested where it stands in the top's bench.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/mpm.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function/mpm
	signoff run signoff/mpm_lane.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function/mpm_lane

# LAYOUT
# Both levels at full size to GDS: the lane with its hand-off views first, then the top on those views.
layout:
	$(MAKE) --no-print-directory views-lane
	$(MAKE) --no-print-directory final-top

ci-layout: layout

# Each routed level has a clean route and no negative final slack, or its miss stands in signoff/pending.
ci-route:
	python3 scripts/check_route.py mpm_lane $(BUILD)/mpm_lane/reports/asap7/mpm_lane/base \
	    $(BUILD)/mpm_lane/logs/asap7/mpm_lane/base signoff/pending
	python3 scripts/check_route.py mpm $(BUILD)/mpm/reports/asap7/mpm/base $(BUILD)/mpm/logs/asap7/mpm/base \
	    signoff/pending

# The check must find misses (exit 1, not 2) in a level with router violations and negative slack.
ci-route-bad-case:
	python3 scripts/check_route.py bad tests/cases/route_bad tests/cases/route_bad signoff/pending; test $$? -eq 1

# OWN CHECKS
# What sign-off does not judge level by level, on the routed design, and each check's bad case, which must miss.
NETLIST_CHECKS = scan-shift-lane scan-shift-top reset-x reset-x-lane reset-x-top equivalence-lane equivalence-top

ci-checks: check-slvt ci-route check-spares release-compare $(NETLIST_CHECKS)

ci-bad-cases: check-slvt-bad-case check-ir-sum-bad-case check-flat-timing-bad-case check-flat-timing-scan-bad-case \
    ci-route-bad-case \
    ci-floorplan-bad-case scan-shift-bad-case reset-x-bad-case equivalence-bad-case ir-maps-bad-case \
    ir-pads-bad-case check-spares-bad-case release-check-bad-case

# SIGN-OFF
# Both levels rebuilt to GDS with their views, a whole sign-off run of each, the lane first, the checks across both
# levels and the merged GDS. SIGNOFF_ARGS passes options to both runs, such as --record or --release.
# Every step runs, and the target fails if any failed.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory views-top spare-list
	status=0; \
	signoff run signoff/mpm_lane.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mpm.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k check-slvt check-ir-sum check-flat-timing ci-floorplan ci-route check-gds \
	    check-spares release-compare \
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

# SPARE CELL PICTURES
# Each routed level with its spare islands highlighted.
.PHONY: spare-pictures
spare-pictures:
	for level in mpm_lane:flow/common/picture.tcl:0.2 mpm:flow/mpm/picture.tcl:0.15; do \
	    design=$${level%%:*}; rest=$${level#*:}; \
	    QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$$design/results/asap7/$$design/base/6_final.def \
	    PICTURE_FILE=$(BUILD)/$$design/spares.png PICTURE_RESOLUTION=$${rest#*:} PICTURE_HIGHLIGHT="spare_*" \
	    LANE_LEF=$(BUILD)/mpm_lane/views/mpm_lane.lef \
	        openroad -no_splash -exit $${rest%:*} > $(BUILD)/$$design/spares_picture.log 2>&1 || exit 1; \
	    convert $(BUILD)/$$design/spares.png -resize 800x800 -colors 32 PNG8:runs/$${design}_spares.png; \
	done

# RELEASE RECORD
# Digests of both levels' routed DEF and GDS. A metal-only change starts from a rebuild of the release, which must
# equal the record, since its metal is drawn for the base that the record names.
RELEASE_RECORD := flow/release.md5
RELEASE_BAD := $(BUILD)/release_bad
.PHONY: release-record release-check release-compare release-check-bad-case

release-record: layout
	python3 scripts/release_digest.py write $(RELEASE_RECORD) $(BUILD)

release-check: layout
	$(MAKE) --no-print-directory release-compare

# The build as it stands, without rebuilding
release-compare:
	python3 scripts/release_digest.py check $(RELEASE_RECORD) $(BUILD)

# The build with one filler of the top flipped must be found different: exit 1, not 2.
release-check-bad-case:
	rm -rf $(RELEASE_BAD)
	for layout in mpm_lane/results/asap7/mpm_lane/base mpm/results/asap7/mpm/base; do \
	    mkdir -p $(RELEASE_BAD)/$$layout; \
	    ln -s $(abspath $(BUILD))/$$layout/6_final.gds $(RELEASE_BAD)/$$layout/6_final.gds; \
	done
	ln -s $(abspath $(BUILD))/mpm_lane/results/asap7/mpm_lane/base/6_final.def \
	    $(RELEASE_BAD)/mpm_lane/results/asap7/mpm_lane/base/6_final.def
	sed -f tests/cases/release_flipped_cell.sed $(BUILD)/mpm/results/asap7/mpm/base/6_final.def \
	    > $(RELEASE_BAD)/mpm/results/asap7/mpm/base/6_final.def
	! cmp -s $(BUILD)/mpm/results/asap7/mpm/base/6_final.def $(RELEASE_BAD)/mpm/results/asap7/mpm/base/6_final.def
	python3 scripts/release_digest.py check $(RELEASE_RECORD) $(RELEASE_BAD); test $$? -eq 1

clean:
	rm -rf $(BUILD)/*
