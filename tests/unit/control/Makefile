# Control unit bench

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := ../../..
N ?= 4
SEED ?= 1
BUILD ?= /var/cache/atka_enc/control/n$(N)
RTL := $(ROOT)/rtl/atka_axi_slave.sv $(ROOT)/rtl/atka_regfile.sv
SOURCES := $(RTL) atka_control_tb.sv

.PHONY: run random-start icarus lint

# Pass a run only on its BENCH PASS line with no failure beside it, because both
# simulators exit with status 0 at $finish
verdict = if grep -q '^BENCH PASS' $(1) && ! grep -q -E 'BENCH FAIL|%Error' $(1); then \
	  echo "control bench $@: pass"; \
	else \
	  echo "control bench $@: FAIL, log $(1)"; exit 1; \
	fi

run: $(BUILD)/Vatka_control_tb
	$(BUILD)/Vatka_control_tb +seed=$(SEED) 2>&1 | tee $(BUILD)/run.log
	@$(call verdict,$(BUILD)/run.log)

# Start every flip-flop from a random value before the first reset
random-start: $(BUILD)/Vatka_control_tb
	$(BUILD)/Vatka_control_tb +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED) 2>&1 \
	  | tee $(BUILD)/random-start.log
	@$(call verdict,$(BUILD)/random-start.log)

# Run four-state, so that an unknown output after reset fails a comparison
icarus: $(SOURCES)
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -P atka_control_tb.N=$(N) -o $(BUILD)/icarus/atka_control_tb.vvp $(SOURCES)
	vvp -n $(BUILD)/icarus/atka_control_tb.vvp +seed=$(SEED) 2>&1 | tee $(BUILD)/icarus/run.log
	@$(call verdict,$(BUILD)/icarus/run.log)

lint:
	verilator --lint-only -Wall -Wno-fatal $(ROOT)/rtl/atka_axi_slave.sv
	verilator --lint-only -Wall -Wno-fatal -GN=$(N) $(ROOT)/rtl/atka_regfile.sv

$(BUILD)/Vatka_control_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 1 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module atka_control_tb -GN=$(N) --Mdir $(BUILD) -o Vatka_control_tb $(SOURCES)
