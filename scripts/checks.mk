.PHONY: check-slvt check-slvt-bad-case check-ir-sum check-ir-sum-bad-case check-flat-timing check-flat-timing-lane \
    check-flat-timing-bad-case check-flat-timing-scan-bad-case check-gds check-gds-bad-case gds-picture

# INPUTS
# Each check exits with 1 on a miss and 2 when it can't run, and writes to build/checks/.
CHECKS = $(BUILD)/checks
LANE_ROUTED ?= $(BUILD)/mpm_lane/results/asap7/mpm_lane/base
TOP_ROUTED ?= $(BUILD)/mpm/results/asap7/mpm/base
LANE_RUN ?= $(BUILD)/signoff/mpm_lane
TOP_RUN ?= $(BUILD)/signoff/mpm

# SLVT SHARE
# Each level's routed DEF, or its placed one until it routes
SLVT_LANE ?= $(firstword $(wildcard $(LANE_ROUTED)/6_final.def) $(BUILD)/mpm_lane/placed.def)
SLVT_TOP ?= $(firstword $(wildcard $(TOP_ROUTED)/6_final.def) $(BUILD)/mpm/placed.def)

check-slvt:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/check_slvt.py $(SLVT_LANE) $(SLVT_TOP) | tee $(CHECKS)/slvt.log

check-slvt-bad-case:
	python3 scripts/check_slvt.py tests/cases/slvt_bad_lane.def; test $$? -eq 1

# IR DROP OF BOTH LEVELS
# The sign-off runs of the lane and the top, as folders or report.json files
IR_LANE ?= $(LANE_RUN)
IR_TOP ?= $(TOP_RUN)

check-ir-sum:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/check_ir_sum.py --lane $(IR_LANE) --top $(IR_TOP) | tee $(CHECKS)/ir_sum.log

# The bad pair must miss, and a report whose drop can't be read must stop the check.
check-ir-sum-bad-case:
	python3 scripts/check_ir_sum.py --lane tests/cases/ir_sum_bad_lane.json --top tests/cases/ir_sum_bad_top.json; \
	    test $$? -eq 1
	python3 scripts/check_ir_sum.py --lane tests/cases/ir_sum_bad_lane.json --top tests/cases/ir_sum_unparsed_top.json; \
	    test $$? -eq 2

# TOP DROP WITH THE PARTITIONS' CURRENT AT THEIR PADS
# An estimate beside sign-off's figure: sign-off ties each partition's pads together at one node, and this gives
# each pad the power of the cells nearest to it, from the partition's own run.
IR_PADS_DIR = $(CHECKS)/ir_pads
.PHONY: ir-pads ir-pads-bad-case
ir-pads:
	python3 scripts/ir_pads.py prepare $(IR_TOP) $(IR_LANE) $(LANE_LEF) $(IR_PADS_DIR)
	IR_PADS_DIR=$(IR_PADS_DIR) IR_PADS_DEF=$(IR_TOP)/layout/final.def IR_PADS_LANE_LEF=$(LANE_LEF) IR_SUPPLY=$(IR_SUPPLY) \
	    openroad -no_splash -exit scripts/ir_pads.tcl > $(IR_PADS_DIR)/solve.log 2>&1 || { tail -3 $(IR_PADS_DIR)/solve.log; exit 2; }
	set -o pipefail; python3 scripts/ir_pads.py report $(IR_PADS_DIR) $(IR_SUPPLY) | tee $(IR_PADS_DIR)/report.txt

# A run folder without a power report must stop the estimate.
ir-pads-bad-case:
	python3 scripts/ir_pads.py prepare tests/cases $(IR_LANE) $(LANE_LEF) $(CHECKS)/ir_pads_bad; test $$? -eq 2

# FLAT TIMING
# Each level's routed netlist and SPEF from its sign-off run. Until the lane has one, its routed netlist and an
# extraction of its routed DEF stand in. CORNER in a SPEF path is replaced by each corner's name.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
FLAT_LANE_NETLIST ?= $(firstword $(wildcard $(LANE_RUN)/layout/final.v) $(LANE_ROUTED)/6_final.v)
FLAT_LANE_SPEF ?= $(if $(wildcard $(LANE_RUN)/parasitics/*.spef),$(LANE_RUN)/parasitics/CORNER.spef,$(CHECKS)/mpm_lane/mpm_lane.spef)
FLAT_TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_RUN)/parasitics/CORNER.spef
FLAT_SDC_func ?= constraints/mpm.sdc
FLAT_SDC_shift ?= constraints/mpm_shift.sdc
FLAT_LANE_SDC_func ?= constraints/mpm_lane.sdc
FLAT_LANE_SDC_shift ?= constraints/mpm_lane_shift.sdc

# The timer that reads the flat netlists; the tools' make include may name a faster one.
FLAT_TIMER ?= sta -no_splash -exit

LANE_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(CHECKS)/mpm_lane/mpm_lane.spef: $(LANE_ROUTED)/6_final.def scripts/extract_parasitics.tcl
	@mkdir -p $(dir $@)
	EXTRACT_DEF=$< EXTRACT_LEFS="$(LANE_MACRO_LEFS)" EXTRACT_SPEF=$@ \
	    openroad -no_splash -exit scripts/extract_parasitics.tcl > $(CHECKS)/mpm_lane/extract.log 2>&1

# One session for each mode and corner: folder, design, SDC variable, netlists, SPEF, block and block SPEF. The
# worst status of the sessions is the target's.
flat_session = \
	out=$(CHECKS)/$(1)/$(mode)-$(corner); \
	mkdir -p $$out; \
	FLAT_DESIGN=$(2) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SDC=$($(3)_$(mode)) FLAT_OUT=$$out \
	FLAT_NETLISTS="$(4)" FLAT_SPEF=$(subst CORNER,$(corner),$(5)) \
	FLAT_BLOCK=$(6) FLAT_BLOCK_SPEF=$(subst CORNER,$(corner),$(7)) \
	    $(FLAT_TIMER) scripts/check_flat_timing.tcl > $$out/check.log 2>&1; \
	result=$$?; \
	if grep -q '^Flat timing of' $$out/check.log; then sed -n '/^Flat timing of/,$$p' $$out/check.log; \
	else grep '^ERROR' $$out/check.log; fi; \
	if [ $$result -gt $$status ]; then status=$$result; fi;

flat_sessions = status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))) \
	exit $$status

# Both levels flat: the top with the lane at u_lane0 to u_lane3
check-flat-timing: $(filter $(CHECKS)/%,$(FLAT_LANE_SPEF))
	@$(call flat_sessions,flat,mpm,FLAT_SDC,$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),mpm_lane,$(FLAT_LANE_SPEF))

# The lane alone with its own constraints
check-flat-timing-lane: $(filter $(CHECKS)/%,$(FLAT_LANE_SPEF))
	@$(call flat_sessions,flat_lane,mpm_lane,FLAT_LANE_SDC,$(FLAT_LANE_NETLIST),$(FLAT_LANE_SPEF),,)

# A lane whose second register is clocked through three delay cells, which gives negative slack and skew over
# both limits in every copy
check-flat-timing-bad-case:
	@mkdir -p $(CHECKS)/flat_bad
	FLAT_DESIGN=mpm FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_bad.sdc FLAT_OUT=$(CHECKS)/flat_bad \
	FLAT_NETLISTS="tests/cases/flat_timing_bad_lane.v tests/cases/flat_timing_bad_top.v" \
	FLAT_SPEF=tests/cases/flat_timing_bad_top.spef \
	FLAT_BLOCK=mpm_lane FLAT_BLOCK_SPEF=tests/cases/flat_timing_bad_lane.spef \
	    $(FLAT_TIMER) scripts/check_flat_timing.tcl; test $$? -eq 1

# The same lane with the spine's ports taken for scan ports, whose output misses its setup, so that the scan port
# margin must miss too
check-flat-timing-scan-bad-case:
	@mkdir -p $(CHECKS)/flat_scan_bad
	FLAT_DESIGN=mpm FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_scan_bad.sdc \
	FLAT_OUT=$(CHECKS)/flat_scan_bad FLAT_SCAN_PORTS="spine_in spine_out" \
	FLAT_NETLISTS="tests/cases/flat_timing_bad_lane.v tests/cases/flat_timing_bad_top.v" \
	FLAT_SPEF=tests/cases/flat_timing_bad_top.spef \
	FLAT_BLOCK=mpm_lane FLAT_BLOCK_SPEF=tests/cases/flat_timing_bad_lane.spef \
	    $(FLAT_TIMER) scripts/check_flat_timing.tcl > $(CHECKS)/flat_scan_bad/check.log 2>&1; \
	    status=$$?; grep -E '^(scan ports|MISS: scan)' $(CHECKS)/flat_scan_bad/check.log; \
	    test $$status -eq 1 && grep -q '^MISS: scan port setup' $(CHECKS)/flat_scan_bad/check.log

# IR MAPS
# Both rails of each level from its sign-off run, on a fixed scale up to the level's limit, at the typical corner's
# supply, where sign-off measures power and drop. The top shows its partitions, placed as the run's DEF places them,
# and each rail's bumps.
IR_SUPPLY ?= 0.7
IR_LANE_DEF ?= $(IR_LANE)/layout/final.def
IR_TOP_DEF ?= $(IR_TOP)/layout/final.def
IR_LEFS = $(FLOW_HOME)/platforms/asap7/lef
IR_LANE_BLOCKS = --macros $(IR_LEFS)/fakeram_256x128.lef $(IR_LEFS)/fakeregfile_128x64.lef
IR_TOP_BLOCKS = --partitions $(IR_LANE_DEF) --macros $(IR_LEFS)/fakeram7_2048x39.lef --bumps flow/mpm/bumps.toml

.PHONY: ir-maps ir-maps-bad-case
ir-maps:
	for level in mpm_lane mpm; do \
	    if [ $$level = mpm ]; then run=$(IR_TOP); layout=$(IR_TOP_DEF); blocks="$(IR_TOP_BLOCKS)"; \
	    else run=$(IR_LANE); layout=$(IR_LANE_DEF); blocks="$(IR_LANE_BLOCKS)"; fi; \
	    for net in VDD VSS; do \
	        python3 scripts/ir_map.py --table $$run/ir/$$net.voltage.csv --net $$net --supply $(IR_SUPPLY) \
	            --limits signoff/$$level.limits.toml --def $$layout $$blocks --run $$(basename $$run) \
	            --out runs/$${level}_ir_$$net.png || exit 1; \
	    done; \
	done

# A table without pins and one with a voltage that is not a number must each stop the map.
ir-maps-bad-case:
	@mkdir -p $(CHECKS)/ir
	for table in ir_map_no_pins ir_map_bad_voltage; do \
	    python3 scripts/ir_map.py --table tests/cases/$$table.csv --net VDD --limits signoff/mpm_lane.limits.toml \
	        --out $(CHECKS)/ir/$$table.png > $(CHECKS)/ir/$$table.log 2>&1; \
	    status=$$?; cat $(CHECKS)/ir/$$table.log; \
	    if [ $$status -ne 2 ] || ! grep -q "^ir_map: tests/cases/$$table.csv" $(CHECKS)/ir/$$table.log; then exit 1; fi; \
	done

# MERGED GDS
# The block's GDS against the routed DEFs of both levels: the lane's cells and SRAMs, its four placements in the top,
# and the top's VDD and VSS straps on M7 to M9.
GDS_BLOCK ?= $(BUILD)/mpm/views/mpm.gds
GDS_TOP_DEF ?= $(TOP_ROUTED)/6_final.def
GDS_LANE_DEF ?= $(LANE_ROUTED)/6_final.def

check-gds:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/check_gds.py $(GDS_BLOCK) $(GDS_TOP_DEF) $(GDS_LANE_DEF) | tee $(CHECKS)/gds.log

# Copies of both DEFs with one lane cell changed, u_lane2 turned and one M8 strap widened must give a miss for each.
# The case reads the block's GDS and both routed DEFs, which a clean checkout lacks, so it is not among CI's bad cases.
GDS_BAD = $(CHECKS)/gds_bad
check-gds-bad-case:
	@mkdir -p $(GDS_BAD)
	sed -f tests/cases/gds_bad_top.sed $(GDS_TOP_DEF) > $(GDS_BAD)/top.def
	sed -f tests/cases/gds_bad_lane.sed $(GDS_LANE_DEF) > $(GDS_BAD)/lane.def
	python3 scripts/check_gds.py $(GDS_BLOCK) $(GDS_BAD)/top.def $(GDS_BAD)/lane.def > $(GDS_BAD)/check.log; \
	    status=$$?; cat $(GDS_BAD)/check.log; test $$status -eq 1
	for miss in 'mpm_lane holds .* DECAPx6_ASAP7_75t_R' 'u_lane2 should be' 'VDD M8 wire'; do \
	    grep -q "^MISS: $$miss" $(GDS_BAD)/check.log || { echo "check-gds-bad-case: no miss for $$miss"; exit 1; }; \
	done

# SPARE CELLS
# The islands of each level's routed DEF: distance from every logic cell, contents, ties, spare share and the spare
# flops' clocks and chains. There is no fallback to a placed DEF, so a level that has not routed fails.
SPARES = $(CHECKS)/spares
SPARES_LANE_DEF ?= $(LANE_ROUTED)/6_final.def
SPARES_TOP_DEF ?= $(TOP_ROUTED)/6_final.def

# One level's check: level, DEF and log. A log without the verdict counts as a check that could not run, and the
# worse status of the two levels is the target's.
spare_check = \
	CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LANE_LEF=$(LANE_LEF) CHECK_OUT=$(SPARES) \
	    openroad -no_splash -exit scripts/check_spares.tcl > $(3) 2>&1; \
	result=$$?; \
	if grep -q '^Spare cells of' $(3); then sed -n '/^Spare cells of/,$$p' $(3); else grep '^ERROR' $(3) || tail -3 $(3); fi; \
	if [ $$result -eq 0 ] && ! grep -q '^SPARE CELL CHECK PASSED' $(3); then result=2; fi; \
	if [ $$result -gt $$status ]; then status=$$result; fi;

.PHONY: check-spares check-spares-bad-case spare-list
check-spares:
	@mkdir -p $(SPARES)
	@status=0; \
	$(call spare_check,mpm_lane,$(SPARES_LANE_DEF),$(SPARES)/mpm_lane.log) \
	$(call spare_check,mpm,$(SPARES_TOP_DEF),$(SPARES)/mpm.log) \
	exit $$status

# A copy of the lane's routed DEF with island i05 taken out, island i08 without its XOR, a tie-high of island i12
# over its fanout and a flop of island i15 off its chain must give a miss for each. It reads the routed DEF, so CI
# runs it after the layout.
SPARES_BAD = $(CHECKS)/spares_bad
check-spares-bad-case:
	@mkdir -p $(SPARES_BAD)
	sed -f tests/cases/spares_bad_lane.sed $(SPARES_LANE_DEF) > $(SPARES_BAD)/lane.def
	CHECK_LEVEL=mpm_lane CHECK_DEF=$(SPARES_BAD)/lane.def CHECK_OUT=$(SPARES_BAD) \
	    openroad -no_splash -exit scripts/check_spares.tcl > $(SPARES_BAD)/check.log 2>&1; \
	    status=$$?; sed -n '/^Spare cells of/,$$p' $(SPARES_BAD)/check.log; test $$status -eq 1
	for miss in 'distance: [0-9]* standard cells lie over' 'island i08 lacks xor' \
	    'tie spare_i12_tiehi0 drives 12 pins, over' 'spare flop spare_i15_flop0 is on no scan chain'; do \
	    grep -q "^MISS: $$miss" $(SPARES_BAD)/check.log || { echo "check-spares-bad-case: no miss for $$miss"; exit 1; }; \
	done

# SPARE CELL LISTS
# The hand-off list of each level's spare cells, from its routed DEF, beside the level's other views
spare_list = \
	LIST_LEVEL=$(1) LIST_DEF=$(2) LIST_LANE_LEF=$(LANE_LEF) LIST_CSV=$(3) \
	    openroad -no_splash -exit scripts/spare_list.tcl > $(SPARES)/list_$(1).log 2>&1 \
	    || { status=$$?; grep -E '^(ERROR|SPARE LIST)' $(SPARES)/list_$(1).log || tail -3 $(SPARES)/list_$(1).log; \
	    exit $$status; }; \
	grep '^Spare list of' $(SPARES)/list_$(1).log

spare-list:
	@mkdir -p $(SPARES) $(BUILD)/mpm_lane/views $(BUILD)/mpm/views
	@$(call spare_list,mpm_lane,$(SPARES_LANE_DEF),$(BUILD)/mpm_lane/views/mpm_lane_spares.csv)
	@$(call spare_list,mpm,$(SPARES_TOP_DEF),$(BUILD)/mpm/views/mpm_spares.csv)

# LAYOUT PICTURE
# The merged GDS with the partitions' cells, SRAMs and M4 wiring. It is drawn at three times the final width and
# scaled down, which blends wires finer than a pixel with the cells below.
gds-picture:
	@mkdir -p $(CHECKS)
	python3 scripts/gds_picture.py $(GDS_BLOCK) $(CHECKS)/mpm_layout.png
	convert $(CHECKS)/mpm_layout.png -filter box -resize 900x -colors 16 +dither PNG8:runs/mpm_layout.png

# CLOCK INSERTION
# The block's clock arrival at its flops and SRAMs, both levels flat, in each mode and corner, for the integration
# notes. The views' own min_clock_tree_path and max_clock_tree_path stand in their Liberty files.
INSERTION_MODES ?= func shift
INSERTION_CORNERS ?= SS TT FF

.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(CHECKS)/clock_insertion
	@for mode in $(INSERTION_MODES); do \
	    for corner in $(INSERTION_CORNERS); do \
	        log=$(CHECKS)/clock_insertion/$$mode-$$corner.log; \
	        INSERTION_MODE=$$mode INSERTION_CORNER=$$corner \
	        INSERTION_TOP_ROUTED=$(TOP_ROUTED) INSERTION_LANE_ROUTED=$(LANE_ROUTED) \
	            sta -no_splash -exit scripts/clock_insertion.tcl > $$log 2>&1 || { tail -3 $$log; exit 2; }; \
	        sed -n '/^mpm, /,$$p' $$log; \
	    done; \
	done

# SCAN PORT DELAYS
# Delay at SS between each chain's end flops and its scan ports, on each level's routed database and extraction:
# level, Liberty, LEF, routed folder and shift constraints.
scan_port_delays = \
	DELAY_LIBS="$(2)" DELAY_LEFS="$(3)" DELAY_DEF=$(4)/6_final.def DELAY_SPEF=$(4)/6_final.spef \
	CONSTRAINTS_FILE=$(5) DELAY_TABLE=$(CHECKS)/scan_port_delays_$(1).csv \
	    openroad -no_splash -exit scripts/scan_port_delays.tcl > $(CHECKS)/scan_port_delays_$(1).log 2>&1 \
	    || { tail -5 $(CHECKS)/scan_port_delays_$(1).log; exit 2; }; \
	grep -E "^(Mean|last|scan_in|partition)" $(CHECKS)/scan_port_delays_$(1).log

.PHONY: scan-port-delays scan-port-delays-lane scan-port-delays-top
scan-port-delays: scan-port-delays-lane scan-port-delays-top

scan-port-delays-lane:
	@mkdir -p $(CHECKS)
	@echo "Lane, SS:"
	@$(call scan_port_delays,lane,$(slow_libs) $(foreach name,$(lane_MACROS),$(ASAP7)/lib/NLDM/$(name).lib),\
	    $(cell_lefs) $(foreach name,$(lane_MACROS),$(ASAP7)/lef/$(name).lef),$(LANE_ROUTED),constraints/mpm_lane_shift.sdc)

scan-port-delays-top:
	@mkdir -p $(CHECKS)
	@echo "Top, SS:"
	@$(call scan_port_delays,top,$(slow_libs) $(LANE_VIEWS)/mpm_lane_slow.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib,\
	    $(cell_lefs) $(LANE_LEF) $(ASAP7)/lef/fakeram7_2048x39.lef,$(TOP_ROUTED),constraints/mpm_shift.sdc)

# DROP ESTIMATE OF A LAYOUT
# The flow's own grid analysis of a level's routed DEF, between sign-off runs, with the instance power of that level's
# sign-off run. The top takes each partition at its own run's power and the bumps as sources. IR_SPOTS names
# instances whose drop is printed beside each rail's worst.
IR_ESTIMATE_DIR ?= $(CHECKS)/ir_estimate
IR_ESTIMATE_LANE_DEF ?= $(LANE_ROUTED)/6_final.def
IR_ESTIMATE_TOP_DEF ?= $(TOP_ROUTED)/6_final.def
IR_ESTIMATE_BUMPS ?= flow/mpm/bumps.toml
IR_SPOTS ?=
limits_macro_mw = $(shell python3 -c "import tomllib; \
    print(' '.join(f'{k} {v}' for k, v in tomllib.load(open('$(1)', 'rb'))['power']['macro_mw'].items()))")
run_power_mw = $(shell python3 -c "import json; print(json.load(open('$(1)/report.json'))['figures']['power_mw'])")

.PHONY: ir-estimate-lane ir-estimate-top
ir-estimate-lane:
	@mkdir -p $(IR_ESTIMATE_DIR)/mpm_lane
	IR_DEF=$(IR_ESTIMATE_LANE_DEF) IR_POWER=$(IR_LANE)/power/instances.tsv IR_SUPPLY=$(IR_SUPPLY) \
	IR_MACRO_MW="$(call limits_macro_mw,signoff/mpm_lane.limits.toml)" IR_MACRO_LEFS="$(LANE_MACRO_LEFS)" \
	IR_OUT=$(IR_ESTIMATE_DIR)/mpm_lane IR_SPOTS="$(IR_SPOTS)" \
	    openroad -no_splash -exit scripts/ir_estimate.tcl > $(IR_ESTIMATE_DIR)/mpm_lane/estimate.log 2>&1 \
	    || { tail -3 $(IR_ESTIMATE_DIR)/mpm_lane/estimate.log; exit 2; }
	grep -E '^(Instance power:|VDD |VSS )' $(IR_ESTIMATE_DIR)/mpm_lane/estimate.log

ir-estimate-top:
	@mkdir -p $(IR_ESTIMATE_DIR)/mpm
	IR_DEF=$(IR_ESTIMATE_TOP_DEF) IR_POWER=$(IR_TOP)/power/instances.tsv IR_SUPPLY=$(IR_SUPPLY) \
	IR_MACRO_MW="$(call limits_macro_mw,signoff/mpm.limits.toml) mpm_lane $(call run_power_mw,$(IR_LANE))" \
	IR_MACRO_LEFS="$(LANE_LEF) $(IR_LEFS)/fakeram7_2048x39.lef" IR_BUMPS=$(IR_ESTIMATE_BUMPS) \
	IR_OUT=$(IR_ESTIMATE_DIR)/mpm IR_SPOTS="$(IR_SPOTS)" \
	    openroad -no_splash -exit scripts/ir_estimate.tcl > $(IR_ESTIMATE_DIR)/mpm/estimate.log 2>&1 \
	    || { tail -3 $(IR_ESTIMATE_DIR)/mpm/estimate.log; exit 2; }
	grep -E '^(Instance power:|VDD |VSS )' $(IR_ESTIMATE_DIR)/mpm/estimate.log

# SLACK NEAR A SPOT
# Setup at SS and hold at FF of the paths through the cells within 10 um of each point of SPOT_POINTS (x y pairs), on
# each level's routed DEF with the flow's extraction.
SPOT_POINTS ?=
SPOT_RADIUS ?= 10
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
spot_cell_libs = $(foreach vt,R L SL,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*))
spot_session = SPOT_DEF=$(1)/6_final.def SPOT_SPEF=$(1)/6_final.spef SPOT_SDC=$(1)/6_final.sdc SPOT_LEFS="$(2)" \
	SPOT_SLOW_LIBS="$(call spot_cell_libs,SS) $(3)" SPOT_FAST_LIBS="$(call spot_cell_libs,FF) $(4)" \
	SPOT_RADIUS=$(SPOT_RADIUS) SPOT_POINTS="$(SPOT_POINTS)" openroad -no_splash -exit scripts/spot_slack.tcl

.PHONY: spot-slack-lane spot-slack-top
spot-slack-lane:
	@mkdir -p $(CHECKS)
	$(call spot_session,$(LANE_ROUTED),$(LANE_MACRO_LEFS),$(LANE_MACRO_LEFS:$(FLOW_HOME)/platforms/asap7/lef/%.lef=$(NLDM)/%.lib),$(LANE_MACRO_LEFS:$(FLOW_HOME)/platforms/asap7/lef/%.lef=$(NLDM)/%.lib)) \
	    > $(CHECKS)/spot_slack_lane.log 2>&1 || { tail -3 $(CHECKS)/spot_slack_lane.log; exit 2; }
	grep '^Spot' $(CHECKS)/spot_slack_lane.log

spot-slack-top:
	@mkdir -p $(CHECKS)
	$(call spot_session,$(TOP_ROUTED),$(LANE_LEF) $(IR_LEFS)/fakeram7_2048x39.lef,$(dir $(LANE_LEF))mpm_lane_slow.lib $(NLDM)/fakeram7_2048x39.lib,$(dir $(LANE_LEF))mpm_lane_fast.lib $(NLDM)/fakeram7_2048x39.lib) \
	    > $(CHECKS)/spot_slack_top.log 2>&1 || { tail -3 $(CHECKS)/spot_slack_top.log; exit 2; }
	grep '^Spot' $(CHECKS)/spot_slack_top.log
