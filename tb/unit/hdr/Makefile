# ============================================================================
# Makefile : Header test unit testbench and out-of-context timing
# ============================================================================

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
# a build folder given to the top-level make on its command line reaches
# here too, so the unit takes a folder of its own below it
UNIT_BUILD := $(if $(BUILD),$(abspath $(BUILD))/unit-hdr,$(ROOT)/build/hdr)
CASES  ?= $(sort $(wildcard $(ROOT)/tests/cases/hdr_*))

SOURCES := $(ROOT)/rtl/generated/acq_pkg.sv \
           $(ROOT)/rtl/generated/acq_code_rom.sv \
           $(ROOT)/rtl/hdr/acq_hdr_crossbar.sv \
           $(ROOT)/rtl/hdr/acq_hdr_lane.sv \
           $(ROOT)/rtl/hdr/acq_hdr_decision.sv \
           $(ROOT)/rtl/hdr/acq_header_test.sv

TB_BIN := $(UNIT_BUILD)/obj/tb_acq_header_test

.PHONY: test lint clean

test: $(TB_BIN)
	@python3 run_cases.py --binary $(TB_BIN) --log $(UNIT_BUILD)/log $(CASES)

$(TB_BIN): $(SOURCES) tb_acq_header_test.sv
	mkdir -p $(UNIT_BUILD)
	verilator --binary -j 2 --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_acq_header_test --Mdir $(UNIT_BUILD)/obj -o tb_acq_header_test \
	  $(SOURCES) tb_acq_header_test.sv > $(UNIT_BUILD)/verilator.log 2>&1 || (tail -40 $(UNIT_BUILD)/verilator.log; exit 1)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module acq_header_test $(SOURCES)

clean:
	rm -rf $(UNIT_BUILD)/obj $(UNIT_BUILD)/log
