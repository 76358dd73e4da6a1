# Synthesis by gatesyn, placement and routing by laypnr running OpenROAD-flow-scripts. Each level has a short name
# (lane, top) used in the targets, such as synth-lane, floorplan-lane, place-lane and abstract-lane.

# SETTINGS
FLOW_THREADS ?= 6
PROJECT_ROOT := $(CURDIR)
FLOW_BUILD := $(abspath $(or $(BUILD),build))
ASAP7 := $(FLOW_HOME)/platforms/asap7
LAYPNR := /usr/local/bin/laypnr

# LEVELS
FLOW_LEVELS := lane top

lane_DESIGN := mpm_lane
lane_RTL = $(sort $(wildcard rtl/common/*.v rtl/lane/*.v))
lane_BLACKBOXES :=
lane_MACROS := fakeram_256x128 fakeregfile_128x64

top_DESIGN := mpm
top_RTL = $(sort $(wildcard rtl/common/*.v rtl/top/*.v rtl/lane/*.v))
top_BLACKBOXES := mpm_lane
top_MACROS := fakeram7_2048x39
# The top starts again whenever the lane's views are written anew, or its repair settings change.
top_LAYOUT_INPUTS = $(wildcard $(FLOW_BUILD)/mpm_lane/views/mpm_lane.lef) tools/repair.tcl

# LIBRARIES
# Synthesis maps at the slow corner over three thresholds. Standard cells come first, since the first file sets the
# units, and the SRAM views go last.
SYNTH_VTS := R L SL
corner_libs = $(foreach vt,$(SYNTH_VTS), \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
slow_libs = $(call corner_libs,SS)
cell_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(SYNTH_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform's bars on fractional drives stay. DFFHQx4 has no scan twin, and the clock gates are the RTL's own.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# laypnr times the flat block of five netlists in seconds, where sta takes minutes a corner.
FLAT_TIMER := $(LAYPNR) -exit

# laypnr's own settings for the top's timing repairs, which its hooks read.
mpm_PNR_SETTINGS := TOOL_REPAIR_TCL=$(PROJECT_ROOT)/tools/repair.tcl

# ORFS under laypnr. The two synthesis results are copied in by hand, and -o keeps make from rebuilding them.
orfs_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
    PROJECT_ROOT=$(PROJECT_ROOT) \
    WORK_HOME=$(FLOW_BUILD)/$(or $(2),$(1)) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    PNR_AIM=1 \
    $($(1)_PNR_SETTINGS) \
    -o $(call orfs_results,$(1))/1_2_yosys.v \
    -o $(call orfs_results,$(1))/1_2_yosys.sdc

# SYNTHESIS OF ONE LEVEL
define synth_rules
$(1)_SYNTH ?= $(FLOW_BUILD)/synth/$($(1)_DESIGN)

.PHONY: synth-$(1)
synth-$(1): $$($(1)_SYNTH)/$($(1)_DESIGN).v

$$($(1)_SYNTH)/$($(1)_DESIGN).v: $$($(1)_RTL) constraints/$($(1)_DESIGN).sdc tools/synth.tcl
	rm -rf $$($(1)_SYNTH)
	mkdir -p $$($(1)_SYNTH)
	DESIGN_NAME=$($(1)_DESIGN) \
	SYNTH_DIR=$$($(1)_SYNTH) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$$(slow_libs) $$(foreach name,$($(1)_MACROS),$(ASAP7)/lib/NLDM/$$(name).lib)" \
	SYNTH_LEFS="$$(cell_lefs) $$(foreach name,$($(1)_MACROS),$(ASAP7)/lef/$$(name).lef)" \
	SYNTH_RTL="$$($(1)_RTL)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	SYNTH_SDC=constraints/$($(1)_DESIGN).sdc \
	PLATFORM_DIR=$(ASAP7) \
	gatesyn --run-record $$($(1)_SYNTH)/run.json tools/synth.tcl > $$($(1)_SYNTH)/synth.log 2>&1
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call synth_rules,$(level))))

# STEPS OF ONE LEVEL
define level_rules
$(1)_RESULTS := $(call orfs_results,$($(1)_DESIGN))

.PHONY: floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) clean-$(1)

# A new netlist, constraint or layout setting starts the layout afresh.
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_SYNTH)/$($(1)_DESIGN).v constraints/$($(1)_DESIGN).sdc $$($(1)_LAYOUT_INPUTS) \
        $$(filter-out %/picture.tcl %/abstract.tcl %/mode_constraints.tcl, \
            $$(wildcard flow/$($(1)_DESIGN)/* flow/common/*.tcl))
	rm -rf $(FLOW_BUILD)/$($(1)_DESIGN)/results $(FLOW_BUILD)/$($(1)_DESIGN)/logs $(FLOW_BUILD)/$($(1)_DESIGN)/reports $(FLOW_BUILD)/$($(1)_DESIGN)/objects
	mkdir -p $$($(1)_RESULTS)
	cp $$< $$@
	cp -p constraints/$($(1)_DESIGN).sdc $$($(1)_RESULTS)/1_2_yosys.sdc

floorplan-$(1): $$($(1)_RESULTS)/1_2_yosys.v
	$$(call orfs,$($(1)_DESIGN)) floorplan
	LAYOUT_DB=$$($(1)_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(FLOW_BUILD)/$($(1)_DESIGN)/floorplan.def \
	    $(LAYPNR) -exit tools/write_def.tcl

place-$(1): $$($(1)_RESULTS)/1_2_yosys.v
	$$(call orfs,$($(1)_DESIGN)) place
	LAYOUT_DB=$$($(1)_RESULTS)/3_place.odb LAYOUT_DEF=$(FLOW_BUILD)/$($(1)_DESIGN)/placed.def \
	    $(LAYPNR) -exit tools/write_def.tcl

cts-$(1): place-$(1)
	$$(call orfs,$($(1)_DESIGN)) cts

grt-$(1): place-$(1)
	$$(call orfs,$($(1)_DESIGN)) grt

route-$(1): place-$(1)
	$$(call orfs,$($(1)_DESIGN)) route

# Fill, extraction, the final netlist and the GDS.
final-$(1): route-$(1)
	$$(call orfs,$($(1)_DESIGN)) finish

clean-$(1):
	rm -rf $$($(1)_SYNTH) $(FLOW_BUILD)/$($(1)_DESIGN)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# PICTURES
# OpenROAD draws the placed DEF; the picture is then cut to 16 colours to stay small. The top's script also reads the
# lane's abstract, and its finer resolution keeps the spine's cells visible.
lane_PICTURE := flow/common/picture.tcl
lane_PICTURE_RESOLUTION := 0.2
top_PICTURE := flow/mpm/picture.tcl
top_PICTURE_RESOLUTION := 0.15

define picture_rules
.PHONY: picture-$(1)
picture-$(1): $(FLOW_BUILD)/$($(1)_DESIGN)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$(FLOW_BUILD)/$($(1)_DESIGN)/placed.png \
	    PICTURE_RESOLUTION=$($(1)_PICTURE_RESOLUTION) LANE_LEF=$(FLOW_BUILD)/mpm_lane/views/mpm_lane.lef \
	    openroad -no_splash -exit $($(1)_PICTURE)
	convert $(FLOW_BUILD)/$($(1)_DESIGN)/placed.png -resize 900x900 -colors 16 PNG8:runs/$($(1)_DESIGN)_placed.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call picture_rules,$(level))))

# The routed top with its signal layers. The lane's own script draws its cells, SRAMs and reserved M6 bands without
# wires, which at its scale hide the placement.
lane_ROUTED_PICTURE := flow/mpm_lane/picture.tcl
lane_ROUTED_LAYERS :=
top_ROUTED_PICTURE := $(top_PICTURE)
top_ROUTED_LAYERS := M2 M3 M4 M5 M6 M7

define routed_picture_rules
.PHONY: routed-picture-$(1)
routed-picture-$(1):
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_RESULTS)/6_final.def \
	    PICTURE_FILE=$(FLOW_BUILD)/$($(1)_DESIGN)/routed.png PICTURE_LAYERS="$($(1)_ROUTED_LAYERS)" \
	    PICTURE_RESOLUTION=$($(1)_PICTURE_RESOLUTION) LANE_LEF=$(FLOW_BUILD)/mpm_lane/views/mpm_lane.lef \
	    openroad -no_splash -exit $($(1)_ROUTED_PICTURE)
	convert $(FLOW_BUILD)/$($(1)_DESIGN)/routed.png -resize 900x900 -colors 32 PNG8:runs/$($(1)_DESIGN)_routed.png
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call routed_picture_rules,$(level))))

# LANE HAND-OFF VIEWS
# From the routed lane: Liberty at three corners, one a session, with the extracted wires; the LEF abstract; the
# netlist, parasitics, constraints of both modes and GDS. The top is built on these.
LANE_VIEWS := $(FLOW_BUILD)/mpm_lane/views
.PHONY: views-lane
views-lane: final-lane
	rm -rf $(LANE_VIEWS)
	mkdir -p $(LANE_VIEWS)
	for corner in slow:SS typical:TT fast:FF; do \
	    VIEW_CORNER=$${corner%:*} \
	    VIEW_LIBS="$(call corner_libs,$${corner#*:}) $(foreach name,$(lane_MACROS),$(ASAP7)/lib/NLDM/$(name).lib)" \
	    VIEW_DB=$(lane_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(lane_RESULTS)/6_final.spef \
	    VIEW_DIR=$(LANE_VIEWS) \
	    CONSTRAINTS_FILE=constraints/mpm_lane.sdc \
	    $(LAYPNR) -exit flow/mpm_lane/abstract.tcl > $(LANE_VIEWS)/$${corner%:*}.log 2>&1 || exit 1; \
	done
	VIEW_LIBS="$(call corner_libs,SS) $(foreach name,$(lane_MACROS),$(ASAP7)/lib/NLDM/$(name).lib)" \
	VIEW_DB=$(lane_RESULTS)/6_final.odb VIEW_SPEF=$(lane_RESULTS)/6_final.spef \
	CONSTRAINTS_FILE=constraints/mpm_lane_shift.sdc VIEW_SDC=$(LANE_VIEWS)/mpm_lane_shift.sdc \
	    $(LAYPNR) -exit flow/common/mode_constraints.tcl > $(LANE_VIEWS)/shift_sdc.log 2>&1
	cp $(lane_RESULTS)/6_final.gds $(LANE_VIEWS)/mpm_lane.gds
	cp $(lane_RESULTS)/6_final.v $(LANE_VIEWS)/mpm_lane.v
	cp $(lane_RESULTS)/6_final.spef $(LANE_VIEWS)/mpm_lane.spef
	cp $(lane_RESULTS)/6_final.sdc $(LANE_VIEWS)/mpm_lane.sdc
	cp $(lane_RESULTS)/6_final.def $(LANE_VIEWS)/mpm_lane.def

# BLOCK HAND-OFF VIEWS
# The block as chip integration takes it: Liberty at three corners, each on the lane's view of that corner, the LEF
# abstract, the merged GDS, and both levels' netlists, parasitics and constraints.
TOP_VIEWS := $(FLOW_BUILD)/mpm/views
.PHONY: views-top views
views-top: final-top
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	for corner in slow:SS typical:TT fast:FF; do \
	    VIEW_CORNER=$${corner%:*} \
	    VIEW_LIBS="$(call corner_libs,$${corner#*:}) $(LANE_VIEWS)/mpm_lane_$${corner%:*}.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib" \
	    VIEW_DB=$(top_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(top_RESULTS)/6_final.spef \
	    VIEW_DIR=$(TOP_VIEWS) \
	    CONSTRAINTS_FILE=constraints/mpm.sdc \
	    $(LAYPNR) -exit flow/mpm/abstract.tcl > $(TOP_VIEWS)/$${corner%:*}.log 2>&1 || exit 1; \
	done
	VIEW_LIBS="$(call corner_libs,SS) $(LANE_VIEWS)/mpm_lane_slow.lib $(ASAP7)/lib/NLDM/fakeram7_2048x39.lib" \
	VIEW_DB=$(top_RESULTS)/6_final.odb VIEW_SPEF=$(top_RESULTS)/6_final.spef \
	CONSTRAINTS_FILE=constraints/mpm_shift.sdc VIEW_SDC=$(TOP_VIEWS)/mpm_shift.sdc \
	    $(LAYPNR) -exit flow/common/mode_constraints.tcl > $(TOP_VIEWS)/shift_sdc.log 2>&1
	cp $(top_RESULTS)/6_final.gds $(TOP_VIEWS)/mpm.gds
	cp $(top_RESULTS)/6_final.v $(TOP_VIEWS)/mpm.v
	cp $(top_RESULTS)/6_final.spef $(TOP_VIEWS)/mpm.spef
	cp $(top_RESULTS)/6_final.sdc $(TOP_VIEWS)/mpm.sdc
	cp $(LANE_VIEWS)/mpm_lane.v $(LANE_VIEWS)/mpm_lane.spef $(LANE_VIEWS)/mpm_lane.sdc $(LANE_VIEWS)/mpm_lane_shift.sdc \
	    $(TOP_VIEWS)/

# The spare cell lists go beside the views (scripts/checks.mk).
views: views-lane views-top
	$(MAKE) --no-print-directory spare-list

# LANE VIEWS FROM PLACEMENT
# The lane's Liberty at three corners, one a session, and its LEF abstract, from the placed database.
.PHONY: abstract-lane
abstract-lane: place-lane
	mkdir -p $(FLOW_BUILD)/mpm_lane/views
	for corner in slow:SS typical:TT fast:FF; do \
	    VIEW_CORNER=$${corner%:*} \
	    VIEW_LIBS="$(call corner_libs,$${corner#*:}) $(foreach name,$(lane_MACROS),$(ASAP7)/lib/NLDM/$(name).lib)" \
	    VIEW_DB=$(lane_RESULTS)/3_place.odb \
	    VIEW_DIR=$(FLOW_BUILD)/mpm_lane/views \
	    CONSTRAINTS_FILE=constraints/mpm_lane.sdc \
	    $(LAYPNR) -exit flow/mpm_lane/abstract.tcl > $(FLOW_BUILD)/mpm_lane/views/$${corner%:*}.log 2>&1 || exit 1; \
	done
