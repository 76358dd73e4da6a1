SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD ?= 0.64

SIM_RTL = $(wildcard models/*.v) $(wildcard rtl/common/*.v) $(wildcard rtl/lane/*.v) $(wildcard rtl/top/*.v)
SIM_BENCH = tb/mpm_model_pkg.sv tb/mpm_tb.sv
# runs are named TEST or TEST-SEED
SIM_RUNS = workload carry stalls latency backpressure toggle ring resets bist bist_backpressure revision random-1 random-2

SIM_VERILATOR_FLAGS = --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	-Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module mpm_tb

sim_test = $(firstword $(subst -, ,$(1)))
sim_seed = $(or $(word 2,$(subst -, ,$(1))),1)
sim_args = +test=$(call sim_test,$(1)) +seed=$(call sim_seed,$(1)) +period_ns=$(SIM_PERIOD)

# A run passes when its last line of its own is BENCH PASS and it printed no BENCH FAIL.
sim_verdict = grep -v '^- \|^FIGURE ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
	|| { echo "$(1): no pass"; exit 1; }

.PHONY: bench sim sim-verilator sim-poppy sim-model

bench: sim-model sim

sim: sim-verilator sim-poppy

# VERILATOR
$(SIM_DIR)/verilator/Vmpm_tb: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(dir $@)
	verilator $(SIM_VERILATOR_FLAGS) -Mdir $(dir $@) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1

$(SIM_DIR)/verilator/%.log: $(SIM_DIR)/verilator/Vmpm_tb FORCE
	$< $(call sim_args,$*) +verilator+rand+reset+2 +verilator+seed+$(call sim_seed,$*) > $@ 2> $(@:.log=.err) || true
	@$(call sim_verdict,$@)

sim-verilator: $(SIM_RUNS:%=$(SIM_DIR)/verilator/%.log)

# POPPY
# Registers of the design start from random values, so every run also begins from a random state.
$(SIM_DIR)/poppy/files.f: $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(dir $@)
	printf '%s\n' $(abspath $(SIM_RTL) $(SIM_BENCH)) > $@

$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/poppy/files.f FORCE
	poppy sim -f $< --top mpm_tb --seed $(call sim_seed,$*) --two-state=random:$(call sim_seed,$*) \
		--two-state-module mpm $(call sim_args,$*) > $@ 2> $(@:.log=.err) || true
	@$(call sim_verdict,$@)

sim-poppy: $(SIM_RUNS:%=$(SIM_DIR)/poppy/%.log)

# MODEL ALONE
$(SIM_DIR)/model/Vmpm_model_tb: tb/mpm_model_pkg.sv tb/mpm_model_tb.sv
	@mkdir -p $(dir $@)
	verilator $(SIM_VERILATOR_FLAGS:mpm_tb=mpm_model_tb) -Mdir $(dir $@) $^ > $(SIM_DIR)/model/build.log 2>&1

sim-model: $(SIM_DIR)/model/Vmpm_model_tb
	$< | grep -qx 'MODEL PASS' || { echo "the model fails its own cases"; exit 1; }

FORCE:
