# SETTINGS
# The levels, libraries and folders come from flow.mk, which must be included first.
VERIFY_DIR := $(abspath $(or $(BUILD),build))/verify
VERIFY_THREADS ?= 4
EQCHECK_BUDGET_S ?= 900
LANE_NETLIST ?=
TOP_NETLIST ?=

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: verify-netlist-lane verify-netlist-top scan-shift-lane scan-shift-top scan-shift-bad-case \
    reset-x reset-x-lane reset-x-top reset-x-bad-case equivalence-lane equivalence-top equivalence-bad-case

# LAST NETLISTS
# A level's last netlist is the final one where the flow got that far, else one written from its last database.
# LANE_NETLIST or TOP_NETLIST on make's command line names another.
lane_VERIFY_NETLIST := $(VERIFY_DIR)/netlist/mpm_lane.v
top_VERIFY_NETLIST := $(VERIFY_DIR)/netlist/mpm.v
lane_GIVEN_NETLIST = $(LANE_NETLIST)
top_GIVEN_NETLIST = $(TOP_NETLIST)

# last_netlist LEVEL
define last_netlist
	mkdir -p $(VERIFY_DIR)/netlist
	if [ -n "$($(1)_GIVEN_NETLIST)" ]; then \
	    cp $($(1)_GIVEN_NETLIST) $($(1)_VERIFY_NETLIST) && echo "$($(1)_GIVEN_NETLIST)" > $($(1)_VERIFY_NETLIST:.v=.from); \
	elif [ -f $($(1)_RESULTS)/6_final.v ]; then \
	    cp $($(1)_RESULTS)/6_final.v $($(1)_VERIFY_NETLIST) && echo "$($(1)_RESULTS)/6_final.v" > $($(1)_VERIFY_NETLIST:.v=.from); \
	else \
	    database=; \
	    for stage in 3_place 4_cts 5_route 6_final; do \
	        if [ -f $($(1)_RESULTS)/$$stage.odb ]; then database=$($(1)_RESULTS)/$$stage.odb; fi; \
	    done; \
	    test -n "$$database" || { echo "$($(1)_DESIGN): no netlist or placed database in $($(1)_RESULTS)"; exit 1; }; \
	    LAYOUT_DB=$$database LAYOUT_NETLIST=$($(1)_VERIFY_NETLIST) $(LAYPNR) -exit tools/write_netlist.tcl \
	        > $($(1)_VERIFY_NETLIST:.v=.log) 2>&1 || { cat $($(1)_VERIFY_NETLIST:.v=.log); exit 1; }; \
	    echo "$$database" > $($(1)_VERIFY_NETLIST:.v=.from); \
	fi
	@echo "$($(1)_DESIGN) netlist: $$(cat $($(1)_VERIFY_NETLIST:.v=.from))"
endef

verify-netlist-lane:
	$(call last_netlist,lane)

verify-netlist-top:
	$(call last_netlist,top)

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT ones are copies under their own names, without the
# primitives that the RVT file already holds, and the RVT file must come first.
CELL_MODEL_DIR := $(ASAP7)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
VERIFY_CELLS := $(VERIFY_DIR)/cells/asap7_R.v $(VERIFY_DIR)/cells/asap7_L.v $(VERIFY_DIR)/cells/asap7_SL.v
MACRO_MODELS := models/fakeram_256x128.v models/fakeregfile_128x64.v models/fakeram7_2048x39.v

$(VERIFY_DIR)/cells/asap7_R.v: $(CELL_MODELS)
	mkdir -p $(dir $@)
	cat $^ > $@

$(VERIFY_DIR)/cells/asap7_%.v: $(CELL_MODELS)
	mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# SIMULATION
# Netlists run from X with zero-delay cells. A run passes when poppy ends with 0 and its last line is the pass line.
POPPY_RTL = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS)
POPPY_NETLIST = $(POPPY_RTL) -nospecify

# sim_pass LOG, PASS LINE
sim_pass = test $$status -eq 0 && tail -n 1 $(1) | grep -qx '$(2)' || { echo "$(1): no pass"; exit 1; }

# SCAN SHIFT
# Chains are traced back from each scan output in the netlist, then a random pattern is shifted through all of
# them at once with test_mode and scan_en high. The top's chains through the lanes are traced into the lane netlist.

# scan_shift DESIGN, BLOCK, FOLDER, NETLISTS
define scan_shift
	mkdir -p $(3); \
	    tclsh scripts/scan_chains.tcl $(1) $(3)/chains.txt $(4) > $(3)/trace.log 2>&1; \
	    trace_status=$$?; \
	    cat $(3)/trace.log; \
	    test -s $(3)/chains.txt || exit 1; \
	    status=0; \
	    $(POPPY_NETLIST) --top mpm_scan_shift_tb -GBLOCK=$(2) -GCHAINS=$$(grep -vc '^#' $(3)/chains.txt) \
	        $(VERIFY_CELLS) $(MACRO_MODELS) $(4) tb/mpm_scan_shift_tb.sv +chains=$(3)/chains.txt +seed=1 \
	        > $(3)/shift.log 2>&1 || status=$$?; \
	    grep -v ', pass$$' $(3)/shift.log | tail -n 20; \
	    test $$trace_status -eq 0 && $(call sim_pass,$(3)/shift.log,SCAN PASS)
endef

scan-shift-lane: verify-netlist-lane $(VERIFY_CELLS)
	$(call scan_shift,mpm_lane,0,$(VERIFY_DIR)/scan/lane,$(lane_VERIFY_NETLIST))

scan-shift-top: verify-netlist-lane verify-netlist-top $(VERIFY_CELLS)
	$(call scan_shift,mpm,1,$(VERIFY_DIR)/scan/top,$(top_VERIFY_NETLIST) $(lane_VERIFY_NETLIST))

# Two lane netlists that must fail: chains 0 and 1 with crossed inputs, and a chain broken by a tied scan input.
# Each copy must differ from the netlist by the lines the rule changes, and the shift itself must fail.
SCAN_BAD_DIR := $(VERIFY_DIR)/scan/bad
SCAN_BAD_CASES := crossed_chains:2 tied_input:1

scan-shift-bad-case: $(foreach case,$(SCAN_BAD_CASES),scan-shift-bad-$(firstword $(subst :, ,$(case))))

scan-shift-bad-%: verify-netlist-lane $(VERIFY_CELLS)
	mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_$*.sed $(lane_VERIFY_NETLIST) > $(SCAN_BAD_DIR)/$*.v
	test "$$(diff $(lane_VERIFY_NETLIST) $(SCAN_BAD_DIR)/$*.v | grep -c '^>')" \
	    -eq $(lastword $(subst :, ,$(filter $*:%,$(SCAN_BAD_CASES)))) \
	    || { echo "$*: the rule no longer changes the netlist as it should"; exit 1; }
	if ( $(call scan_shift,mpm_lane,0,$(SCAN_BAD_DIR)/$*,$(SCAN_BAD_DIR)/$*.v) ); then \
	    echo "$*: the scan shift passed a broken netlist"; exit 1; \
	fi
	grep -q 'SCAN FAIL: [0-9]* of' $(SCAN_BAD_DIR)/$*/shift.log || { echo "$*: the shift did not find the broken chains"; exit 1; }
	@echo "$*: fails as it must"

# RESET FROM UNKNOWN STATE
# Four states, from X everywhere, with both resets held for the specification's minimum length, which is read from
# the specification's Resets section.
RESET_NS = $(shell tr '\n' ' ' < doc/interface.rst | grep -o 'minimum length of each reset[^.]* is [0-9.]* ns' \
    | grep -o '[0-9.]* ns$$' | cut -d ' ' -f 1)
RESET_DIR := $(VERIFY_DIR)/reset_x
RESET_RTL = $(wildcard models/*.v rtl/common/*.v rtl/lane/*.v rtl/top/*.v)
RESET_BLOCK_RTL = $(wildcard rtl/common/*.v rtl/top/*.v)

# reset_x NAME, POPPY, FILES, OTHER TOP
define reset_x
	test -n "$(RESET_NS)" || { echo "no minimum reset length found in the specification"; exit 1; }; \
	    mkdir -p $(RESET_DIR); \
	    status=0; \
	    $(2) --top mpm_reset_x_tb $(4) $(3) tb/mpm_reset_x_tb.sv +reset_ns=$(RESET_NS) \
	        > $(RESET_DIR)/$(1).log 2>&1 || status=$$?; \
	    grep ' ns: ' $(RESET_DIR)/$(1).log | head -n 20; \
	    tail -n 3 $(RESET_DIR)/$(1).log; \
	    $(call sim_pass,$(RESET_DIR)/$(1).log,RESET X PASS)
endef

reset-x:
	$(call reset_x,rtl,$(POPPY_RTL),$(RESET_RTL))

# The block's RTL around the lane netlist, then both netlists.
reset-x-lane: verify-netlist-lane $(VERIFY_CELLS)
	$(call reset_x,lane,$(POPPY_NETLIST),$(VERIFY_CELLS) $(MACRO_MODELS) $(RESET_BLOCK_RTL) $(lane_VERIFY_NETLIST))

reset-x-top: verify-netlist-lane verify-netlist-top $(VERIFY_CELLS)
	$(call reset_x,top,$(POPPY_NETLIST),$(VERIFY_CELLS) $(MACRO_MODELS) $(top_VERIFY_NETLIST) $(lane_VERIFY_NETLIST))

# Lane 2 held out of reset must leave its outputs unknown, and the run must say so.
reset-x-bad-case:
	if ( $(call reset_x,fault,$(POPPY_RTL),$(RESET_RTL) tests/cases/reset_x_lane_unreset.sv,--top mpm_reset_x_fault) ); then \
	    echo "the reset check passed a lane left out of reset"; exit 1; \
	fi
	grep -q 'RESET X FAIL: [0-9]* unknown' $(RESET_DIR)/fault.log && grep -q 'u_lane2 ' $(RESET_DIR)/fault.log \
	    || { echo "the reset check failed, but not on lane 2's unknown outputs"; exit 1; }
	@echo "reset_x_lane_unreset: fails as it must"

# EQUIVALENCE
# The reference is the level's RTL with scan_out taken off, the candidate its last netlist with scan_out made a
# wire, and scan_en is held low. The lane is a black box at the top on both sides. eqcheck refuses paths through a
# symbolic link and inputs in its own folder, so it runs in the folder's real path with the inputs one below.
# Only exit 0 passes.
eqcheck_libs = $(slow_libs) $(foreach name,$($(1)_MACROS),$(ASAP7)/lib/NLDM/$(name).lib)
lane_EQCHECK_CLOCKS := 'clk'
top_EQCHECK_CLOCKS := 'clk', 'ring_clk'
lane_EQCHECK_RULES :=
top_EQCHECK_RULES := control_rule: off

# eqcheck_inputs LEVEL, FOLDER
define eqcheck_inputs
	rm -rf $(2)
	mkdir -p $(2)/in
	test -d $($(1)_SYNTH)/stages || { echo "$($(1)_SYNTH)/stages: synthesis wrote no stages"; exit 1; }
	gatesyn ref --top $($(1)_DESIGN) --threads $(VERIFY_THREADS) $(addprefix --lib ,$(call eqcheck_libs,$(1))) \
	    $(addprefix --blackbox ,$($(1)_BLACKBOXES)) --remove-port scan_out --findings $(2)/in/findings.txt \
	    -o $(2)/in/ref.v $($(1)_RTL) > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
	tclsh scripts/netlist_drop_port.tcl scan_out $($(1)_VERIFY_NETLIST) $(2)/in/net.v
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$($(1)_DESIGN)'"; \
	    echo "verilog_design2_top: '$($(1)_DESIGN)'"; \
	    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(call eqcheck_libs,$(1))))]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$($(1)_EQCHECK_CLOCKS)]"; \
	    echo "$($(1)_EQCHECK_RULES)"; \
	    echo "constants: {scan_en: 0}"; \
	    echo "hints: ['$$(realpath $($(1)_SYNTH)/stages)']"; \
	    echo "threads: $(VERIFY_THREADS)"; \
	    echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'eqcheck.log'"; \
	} > $(2)/job.yaml
endef

# eqcheck_run FOLDER
define eqcheck_run
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; \
	    echo $$status > $(1)/exit_status; \
	    grep 'Verdict\|Found difference' $(1)/run.log | cut -c 1-400; \
	    echo "eqcheck exit $$status"; \
	    test $$status -eq 0
endef

equivalence-lane: verify-netlist-lane
	$(call eqcheck_inputs,lane,$(VERIFY_DIR)/eqcheck/lane)
	$(call eqcheck_run,$(VERIFY_DIR)/eqcheck/lane)

equivalence-top: verify-netlist-top
	$(call eqcheck_inputs,top,$(VERIFY_DIR)/eqcheck/top)
	$(call eqcheck_run,$(VERIFY_DIR)/eqcheck/top)

# The lane netlist with the buffer at ring_out_valid made an inverter must be found different: exit 1, not 2.
EQCHECK_BAD_DIR := $(VERIFY_DIR)/eqcheck/bad

equivalence-bad-case: verify-netlist-lane
	$(call eqcheck_inputs,lane,$(EQCHECK_BAD_DIR))
	sed -f tests/cases/equivalence_inverted_output.sed $(EQCHECK_BAD_DIR)/in/net.v > $(EQCHECK_BAD_DIR)/in/bad.v
	test "$$(diff $(EQCHECK_BAD_DIR)/in/net.v $(EQCHECK_BAD_DIR)/in/bad.v | grep -c '^>')" -eq 1 \
	    || { echo "eqcheck_inverted_output: the rule no longer changes one gate"; exit 1; }
	mv $(EQCHECK_BAD_DIR)/in/bad.v $(EQCHECK_BAD_DIR)/in/net.v
	-$(call eqcheck_run,$(EQCHECK_BAD_DIR))
	test "$$(cat $(EQCHECK_BAD_DIR)/exit_status)" -eq 1 || { echo "eqcheck_inverted_output: not found different"; exit 1; }
	@echo "eqcheck_inverted_output: fails as it must"
