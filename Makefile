# ============================================================================
# Makefile : Lint, tests, synthesis and packing of the image
# ============================================================================

# Every stage leaves a stamp named by a digest of its input files' names and
# contents and of its own command, so it runs again when either changes and
# never because of a file date. A failed stage leaves no stamp.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD       ?= build
JOBS        ?= 4
TOP         := ehime_acq_top
LPF         := constraints/ehime_acq.lpf
DEVICE      := --85k --package CABGA554 --speed 8

quote  = '$(subst ','"'"',$(1))'
digest = $(shell (echo '$(1)'; printf '%s' $(call quote,$(2)); cat $(1) /dev/null 2>/dev/null) | sha256sum | cut -c1-16)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL         := $(shell grep -v '^\s*\#' flow/sources.f 2>/dev/null)
# Out-of-context timing wrappers (*_ooc.sv) are not part of the image.
RTL_FOUND   := $(sort $(shell find rtl \( -name '*.sv' -o -name '*.v' \) -not -name '*_ooc.sv' 2>/dev/null))
MODELS      := tb/models/ecp5_sim_pkg.sv $(filter-out tb/models/ecp5_sim_pkg.sv,$(sort $(wildcard tb/models/*.sv)))
TB_TOP      := tb/top/tb_top_pkg.sv $(filter-out tb/top/tb_top_pkg.sv,$(sort $(wildcard tb/top/*.sv)))
TB_SRC      := $(TB_TOP) $(wildcard tb/top/*.svh)
UNITS       := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tb/unit/*/*.sv)))))
MODEL_PY    := $(sort $(shell find model -name '*.py' -not -path '*/__pycache__/*' 2>/dev/null) $(wildcard model/acq/data/*))

VERILATOR   := verilator --timing --timescale 1ns/1ps
# Flops start at 0, as the device's do after configuration, and an
# asynchronous reset that is high from time 0 sees an edge there, as it sees
# a level in the device.
SIM_FLAGS   := --binary --x-assign unique --x-initial unique --x-initial-edge -O2
SIM_RUN     := +verilator+rand+reset+0 +verilator+quiet

# Verilator's C++ goes through ccache where it is on PATH, with the cache in
# the build folder, so the runtime library and the files that a planted-bug
# copy leaves unchanged are compiled once per folder. Without the sloppiness
# below nothing hits, because the top-level testbench uses a precompiled
# header and Python sets LC_CTYPE for the copies that scripts/mutate.py
# builds. Verilator's output uses no __TIME__ and defines no macro ahead of
# that header, and the locale changes only the language of compiler messages.
ifneq ($(shell command -v ccache 2>/dev/null),)
export OBJCACHE          := ccache
export CCACHE_DIR        ?= $(abspath $(BUILD))/ccache
export CCACHE_SLOPPINESS := pch_defines,time_macros,locale
endif

# Fails unless flow/sources.f exists, lists only files that exist, lists
# every file under rtl/ and defines the top level.
define check_sources
	@test -f flow/sources.f || { echo "$(1): flow/sources.f is missing"; exit 1; }
	@for file in $(RTL); do test -f $$file || { echo "$(1): $$file is listed in flow/sources.f but missing"; exit 1; }; done
	@for file in $(RTL_FOUND); do grep -qx "$$file" flow/sources.f || { echo "$(1): $$file is not listed in flow/sources.f"; exit 1; }; done
	@grep -qs '^\s*module\s\+$(TOP)\b' $(RTL) || { echo "$(1): no module $(TOP) in flow/sources.f, so the top level is not built yet"; exit 1; }
endef

.PHONY: test cases case-digests lint doc-check model-test unit tb tb-build synth pack mutation mutation-rtl mutation-constraint pnr floorplan hold-demo ooc model-perf model-handover model coverage \
        netlist-smoke four-state status clean tb-full-rate tb-full-mixed tb-full-sdram release

# Synthesis comes first because it heads the longest chain, and make -j starts
# the prerequisites in the order given.
test: synth lint doc-check cases model-test unit mutation tb pack

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LINT_CMD := $(VERILATOR) --lint-only --top-module $(TOP) $(MODELS) $(RTL)
LINT_OK  := $(BUILD)/lint/$(call digest,flow/sources.f $(RTL) $(MODELS),$(LINT_CMD)).ok

lint: $(LINT_OK)

$(LINT_OK):
	$(call check_sources,lint)
	@mkdir -p $(@D)
	$(LINT_CMD) > $(@D)/lint.log 2>&1 || { cat $(@D)/lint.log; exit 1; }
	@echo "lint: $(words $(RTL)) files clean"
	@touch $@

# ----------------------------------------------------------------------------
# Hand-off documents
# ----------------------------------------------------------------------------

# The pin plan and the register tables are compared with the LPF, the device
# database and the RTL, and each planted mismatch must fail.
DOC_INPUTS := doc/pin_plan.rst doc/interface.rst $(LPF) flow/check_docs.py flow/pins.py flow/check_io.py \
              rtl/core/ehime_acq_top.sv rtl/io/acq_io.sv rtl/infra/acq_regs.sv rtl/generated/acq_pkg.sv
DOC_OK     := $(BUILD)/doc/$(call digest,$(DOC_INPUTS),check_docs pin default address).ok

doc-check: $(DOC_OK)

$(DOC_OK):
	@mkdir -p $(@D)
	python3 flow/check_docs.py > $(@D)/check_docs.log 2>&1 || { cat $(@D)/check_docs.log; exit 1; }
	@for fault in pin default address; do \
	  if python3 flow/check_docs.py --inject $$fault > $(@D)/check_docs_$$fault.log 2>&1; then \
	    echo "doc-check: the planted $$fault mismatch passed"; exit 1; fi; \
	  grep -q 'FAILED' $(@D)/check_docs_$$fault.log || { cat $(@D)/check_docs_$$fault.log; exit 1; }; \
	done
	@echo "doc-check: $$(tail -n 1 $(@D)/check_docs.log | cut -c 13-); planted pin, default and address mismatches fail"
	@touch $@

# ----------------------------------------------------------------------------
# Test vector cases
# ----------------------------------------------------------------------------

# The case folders under tests/cases are written by the model and are not
# kept in the repository. The stamp beside them names the digest of the
# model that wrote them, and the listing .made.sha256 of what it wrote makes
# a folder changed or removed since then be written again. The committed
# listing is what the vectors must be, so a change of the model's output
# fails the cases stage, and every stage that reads the vectors waits for it,
# until make case-digests rewrites the listing. Stages that read a case are
# keyed on its lines of that listing.
CASES         := tests/cases
CASES_DIGESTS := $(CASES)/digests.sha256
CASES_CMD     := python3 -m acq.cases --jobs 7 --out ../$(CASES)
CASES_MADE    := $(CASES)/.made.$(call digest,$(MODEL_PY),$(CASES_CMD))
CASES_CURRENT := $(shell python3 model/acq/digests.py check $(CASES) $(CASES)/.made.sha256 > /dev/null 2>&1 && echo current)
CASES_OK      := $(BUILD)/cases/$(call digest,$(CASES_DIGESTS) model/acq/digests.py,$(notdir $(CASES_MADE))).ok
case_key       = $(shell grep -F ' $(1)/' $(CASES_DIGESTS) 2>/dev/null | sha256sum | cut -c1-16)

cases: $(CASES_OK)

ifneq ($(CASES_CURRENT),current)
$(CASES_MADE): FORCE
endif

.PHONY: FORCE
FORCE:

$(CASES_MADE):
	@mkdir -p $(BUILD)/cases
	@rm -f $(CASES)/.made.*
	@start=$$(date +%s); \
	cd model && $(CASES_CMD) > $(abspath $(BUILD))/cases/generate.log 2>&1 \
	  || { tail -n 30 $(abspath $(BUILD))/cases/generate.log; echo "cases: the model failed to write the cases"; exit 1; }; \
	echo "cases: written in $$(( $$(date +%s) - start )) s"
	@python3 model/acq/digests.py write $(CASES) $(CASES)/.made.sha256 > /dev/null
	@touch $@

$(CASES_OK): $(CASES_MADE)
	@mkdir -p $(@D)
	@test -f $(CASES_DIGESTS) || { echo "cases: $(CASES_DIGESTS) is missing"; exit 1; }
	python3 model/acq/digests.py compare $(CASES)/.made.sha256 $(CASES_DIGESTS) > $(@D)/compare.log 2>&1 \
	  || { cat $(@D)/compare.log; echo "cases: the model's vectors differ from $(CASES_DIGESTS) (make case-digests rewrites it)"; exit 1; }
	@# a changed digest and a dropped line must fail
	@awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } 1' \
	  $(CASES_DIGESTS) > $(@D)/changed.sha256
	@grep -v '^#' $(CASES_DIGESTS) | tail -n +2 > $(@D)/dropped.sha256
	@for planted in changed dropped; do \
	  if python3 model/acq/digests.py compare $(CASES)/.made.sha256 $(@D)/$$planted.sha256 > $(@D)/$$planted.log 2>&1; then \
	    echo "cases: the listing with a $$planted digest passed"; exit 1; fi; \
	  grep -q 'FAILED' $(@D)/$$planted.log || { cat $(@D)/$$planted.log; exit 1; }; \
	done
	@echo "cases: $$(tail -n 1 $(@D)/compare.log | cut -c 10-); a changed and a dropped digest fail"
	@touch $@

# Rewrites the committed listing from the vectors that the model now writes.
case-digests: $(CASES_MADE)
	python3 model/acq/digests.py write $(CASES) $(CASES_DIGESTS) --header

# ----------------------------------------------------------------------------
# Model tests
# ----------------------------------------------------------------------------

MODEL_CMD := python3 -m pytest -q -p no:cacheprovider tests
MODEL_OK  := $(BUILD)/model/$(call digest,$(MODEL_PY),$(MODEL_CMD) $(notdir $(CASES_MADE))).ok

model-test: $(MODEL_OK)

$(MODEL_OK): | $(CASES_MADE)
	@mkdir -p $(@D)
	cd model && $(MODEL_CMD) > $(abspath $(@D))/pytest.log 2>&1 || { cat $(abspath $(@D))/pytest.log; exit 1; }
	@echo "model-test: $$(tail -n 1 $(@D)/pytest.log)"
	@touch $@

# Acquisition figures of the model, about 36 minutes on 8 cores, and the
# phase-tracking loop figures (the loop start campaign of four loops, about
# 5 hours on 8 cores), outside CI
model-perf:
	cd model && python3 -m perf.campaign --jobs 8 --out $(abspath $(BUILD))/model-perf
	cd model && python3 -m perf.symbol_loop --jobs 6 --out $(abspath $(BUILD))/model-perf
	cd model && python3 -m perf.loop_start --jobs 8 --methods release mean-bpsk review-fixed review-fixed-w8 \
	  --verdict review-fixed-w8 --out $(abspath $(BUILD))/model-perf

# Lock errors of the whole model against the truth, which rewrite the loop
# start campaign's handover file (about an hour on 6 cores), outside CI
model-handover:
	cd model && python3 -m perf.handover --jobs 6 --out $(abspath $(BUILD))/handover

# Murphi models of the link and SDRAM replay protocols, outside CI
model:
	formal/run.sh $(abspath $(BUILD))/formal

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

# A unit folder tb/unit/NAME runs through its own run.sh or Makefile where it
# has one. Otherwise its tb_*.sv is built here and run once per word of
# UNIT_RUNS_NAME, with the plusargs of a run joined by commas.
UNIT_RUNS_chan := \
  +case=tests/cases/chan_rate0,+gaps=0 \
  +case=tests/cases/chan_rate0,+gaps=2,+seed=3 \
  +case=tests/cases/chan_rate1,+gaps=1,+seed=4 \
  +case=tests/cases/chan_rate2,+gaps=2,+seed=5 \
  +case=tests/cases/chan_stress_sat,+gaps=2,+seed=6 \
  +case=tests/cases/chan_stress_min,+gaps=1,+seed=7

UNIT_CASES := $(shell grep -v -e '^\#' -e ' top_' $(CASES_DIGESTS) 2>/dev/null | sha256sum | cut -c1-16)
unit_top    = $(basename $(notdir $(firstword $(wildcard tb/unit/$(1)/tb_*.sv))))
unit_key    = $(call digest,flow/sources.f $(RTL) $(MODELS) $(wildcard tb/unit/$(1)/*) scripts/plant_fault.py,$(SIM_FLAGS) $(SIM_RUN) $(UNIT_RUNS_$(1)) $(UNIT_CASES))
unit_ok     = $(BUILD)/unit/$(1)/$(call unit_key,$(1)).ok
UNIT_OK    := $(foreach unit,$(UNITS),$(call unit_ok,$(unit)))

unit: $(UNIT_OK)

$(foreach unit,$(UNITS),$(eval unit-$(unit): $(call unit_ok,$(unit))))

$(BUILD)/unit/%.ok: | $(CASES_OK)
	$(eval unit := $(firstword $(subst /, ,$*)))
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	if test -f tb/unit/$(unit)/run.sh; then \
	  bash tb/unit/$(unit)/run.sh > $(@D)/unit.log 2>&1 || { tail -n 30 $(@D)/unit.log; echo "unit $(unit) FAILED, log $(@D)/unit.log"; exit 1; }; \
	elif test -f tb/unit/$(unit)/Makefile; then \
	  $(MAKE) --no-print-directory -C tb/unit/$(unit) test > $(@D)/unit.log 2>&1 || { tail -n 30 $(@D)/unit.log; echo "unit $(unit) FAILED, log $(@D)/unit.log"; exit 1; }; \
	else \
	  test -n "$(UNIT_RUNS_$(unit))" || { echo "unit $(unit): no run.sh, no Makefile and no UNIT_RUNS_$(unit) in the Makefile"; exit 1; }; \
	  test -n "$(call unit_top,$(unit))" || { echo "unit $(unit): no tb/unit/$(unit)/tb_*.sv"; exit 1; }; \
	  $(VERILATOR) $(SIM_FLAGS) -j $(JOBS) -Wno-fatal --top-module $(call unit_top,$(unit)) -Mdir $(@D)/obj \
	    $(MODELS) $(RTL) $(wildcard tb/unit/$(unit)/*.sv) -o sim > $(@D)/unit.log 2>&1 || { cat $(@D)/unit.log; exit 1; }; \
	  status=0; index=0; \
	  for run in $(UNIT_RUNS_$(unit)); do \
	    index=$$((index + 1)); \
	    if $(@D)/obj/sim $(SIM_RUN) $${run//,/ } > $(@D)/run$$index.log 2>&1; then \
	      echo "unit $(unit) run $$index passed ($$run)" >> $(@D)/unit.log; \
	    else \
	      echo "unit $(unit) run $$index FAILED ($$run), log $(@D)/run$$index.log"; tail -n 20 $(@D)/run$$index.log; status=1; \
	    fi; \
	  done; \
	  test $$status -eq 0; \
	fi; \
	echo "unit $(unit): passed ($$(( $$(date +%s) - start )) s)"
	@touch $@

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------

# Each run names its case under tests/cases and its plusargs. Every model
# case runs whole, the latency cases included, and the variants reuse the
# coinciding-header case, which is the shortest with every carrier busy. The
# clock events near the start of the edge-fault case share that case. The
# runs are listed by their CPU time in CI, longest first, because make -j
# starts them in this order. pll-repeat, reset-pass and register-defaults
# come third to fifth because a planted-fault stage waits for each and adds
# a build and a run.
TOP_RUNS := tracking capture clock-slow pll-repeat reset-pass register-defaults high-snr clock-fast reset-dp short-frames sdram-seam \
            reacq link-load enable \
            link-resets sdram-resets queue-load smoke sdram-page clock-stop sdram-replay latency latency-k35 full-load \
            reset-adc race-margin reset-link stall sdram-host reset-spi link-test spi-length link-errors drift coincide low-snr

TOP_CASE_smoke        := top_smoke
TOP_CASE_coincide     := top_coincide
TOP_CASE_latency      := top_latency
TOP_CASE_latency-k35  := top_latency_k35
TOP_CASE_low-snr      := top_low_snr
TOP_CASE_high-snr     := top_high_snr
TOP_CASE_tracking     := top_tracking
TOP_CASE_capture      := top_low_snr_capture
TOP_CASE_full-load    := top_full_load
TOP_CASE_drift        := top_coincide
TOP_ARGS_drift        := +adc_wander_ps=25000 +adc_wander_us=300 +adc_jitter_ps=400 +seed=11
TOP_CASE_stall        := top_fault_edge
TOP_ARGS_stall        := +clock_event=stall +adc_stall_cycles=4 +seed=12
TOP_CASE_spi-length   := top_coincide
TOP_ARGS_spi-length   := +spi_bad_length +seed=13
TOP_CASE_reset-dp     := top_coincide
TOP_ARGS_reset-dp     := +reset_domain=dp +seed=14
# The first window that reset-pass decides after its restart locks on code
# word 1, which the first pass tests on the lanes whose rings the reset left
# holding part of a pass. In top_coincide that window is rejected, and a ring
# added at the first dump passed.
TOP_CASE_reset-pass   := top_link_load
TOP_ARGS_reset-pass   := +reset_domain=dp +reset_in_pass +seed=38
TOP_CASE_reset-link   := top_coincide
TOP_ARGS_reset-link   := +reset_domain=link +seed=15
TOP_CASE_reset-spi    := top_coincide
TOP_ARGS_reset-spi    := +reset_domain=spi +seed=16
TOP_CASE_link-test    := top_coincide
TOP_ARGS_link-test    := +link_test +seed=17
TOP_CASE_clock-stop   := top_fault_stop
TOP_ARGS_clock-stop   := +clock_event=stop +clock_event_us=20 +seed=18
TOP_CASE_clock-slow   := top_fault_edge
TOP_ARGS_clock-slow   := +clock_event=error +clock_error=-0.01 +clock_event_us=5000 +seed=19
TOP_CASE_clock-fast   := top_fault_edge
TOP_ARGS_clock-fast   := +clock_event=error +clock_error=0.005 +clock_event_us=2000 +seed=20
TOP_CASE_reset-adc    := top_fault_edge
TOP_ARGS_reset-adc    := +reset_domain=adc +seed=21
TOP_CASE_reacq        := top_reacq
TOP_ARGS_reacq        := +clock_event=stop +clock_event_us=20 +seed=22
TOP_CASE_sdram-replay := top_sdram_replay
TOP_ARGS_sdram-replay := +sdram=replay +sdram_output_delay=3.4 +sdram_return_delay=0.4 +seed=24
TOP_CASE_sdram-seam   := top_sdram_seam
TOP_ARGS_sdram-seam   := +sdram=replay +clock_event=stop +clock_event_us=20 +sdram_output_delay=5.6 \
                         +sdram_return_delay=0.6 +seed=25
TOP_CASE_sdram-page   := top_sdram_page
TOP_ARGS_sdram-page   := +sdram=replay +seed=26
TOP_CASE_sdram-host   := top_sdram_replay
TOP_ARGS_sdram-host   := +sdram=host +seed=32
TOP_CASE_sdram-resets := top_sdram_replay
TOP_ARGS_sdram-resets := +sdram=resets +seed=33
TOP_CASE_short-frames := top_short_frames
TOP_ARGS_short-frames := +symbol_grid +seed=27
TOP_CASE_link-load    := top_link_load
TOP_ARGS_link-load    := +symbol_grid +link_occupancy_min=0.83 +seed=28
TOP_CASE_queue-load   := top_queue_load
TOP_ARGS_queue-load   := +seed=29
TOP_CASE_link-resets  := top_link_load
TOP_ARGS_link-resets  := +reset_domain=link_packets +seed=30
TOP_CASE_link-errors  := top_coincide
TOP_ARGS_link-errors  := +link_test +link_errors=4 +seed=31
TOP_CASE_enable       := top_enable
TOP_ARGS_enable       := +seed=37
TOP_CASE_pll-repeat   := top_smoke
TOP_ARGS_pll-repeat   := +pll_repeat +seed=37
TOP_CASE_race-margin  := top_race_margin
TOP_ARGS_race-margin  := +release_margin_min=16000 +release_margin_max=46000 +seed=37
# Every register with a default is read after power-up, after rst_n and
# after a late reference edge, each following a replay of carrier 0.
TOP_CASE_register-defaults := top_sdram_replay
TOP_ARGS_register-defaults := +register_defaults +reset_low_ns=200 +seed=39

TB_CMD   := $(VERILATOR) $(SIM_FLAGS) --top-module tb_top -Itb/top $(MODELS) $(RTL) $(TB_TOP)
TB_KEY   := $(call digest,flow/sources.f $(RTL) $(MODELS) $(TB_SRC),$(TB_CMD))
TB_DIR   := $(BUILD)/tb/$(TB_KEY)
TB_SIM   := $(TB_DIR)/obj/tb_top

top_key   = $(call digest,,$(call case_key,$(TOP_CASE_$(1))) $(TB_KEY) $(SIM_RUN) $(1) $(TOP_ARGS_$(1)))
top_ok    = $(TB_DIR)/$(1).$(call top_key,$(1)).ok
TOP_OK   := $(foreach run,$(TOP_RUNS),$(call top_ok,$(run)))

tb-build: $(TB_SIM)

tb: $(TOP_OK)

$(foreach run,$(TOP_RUNS),$(eval tb-$(run): $(call top_ok,$(run))))

$(TB_SIM):
	$(call check_sources,tb)
	@mkdir -p $(TB_DIR)
	@start=$$(date +%s); \
	$(TB_CMD) -j $(JOBS) -Mdir $(TB_DIR)/obj -o tb_top > $(TB_DIR)/build.log 2>&1 || { cat $(TB_DIR)/build.log; exit 1; }; \
	echo "tb-build: $$(( $$(date +%s) - start )) s"

# Reacquisition at 1.25 Msym/s with the longest waits, 49 ms of the new
# epoch, outside CI. The case is written to the build folder.
REACQ_DIR := $(BUILD)/reacq/$(TB_KEY)

tb-reacq-full: $(TB_SIM)
	@mkdir -p $(REACQ_DIR)
	cd model && python3 -c 'from acq import cases; cases.reacq_full_case("$(abspath $(REACQ_DIR))")'
	@start=$$(date +%s); \
	$(TB_SIM) $(SIM_RUN) +case=$(REACQ_DIR)/top_reacq_full +clock_event=stop +clock_event_us=20 +seed=23 \
	  > $(REACQ_DIR)/reacq-full.log 2>&1 || \
	  { grep -v ' pass ' $(REACQ_DIR)/reacq-full.log | tail -n 40; echo "tb reacq-full FAILED, log $(REACQ_DIR)/reacq-full.log"; exit 1; }; \
	grep -E 'clock event|first decision word|^[0-9]+ passed' $(REACQ_DIR)/reacq-full.log; \
	python3 -c 'import json, sys; held = json.load(open(sys.argv[1]))["phase_held"]; print("phase held after the clock return, ms:", held["carriers_ms"])' \
	  $(REACQ_DIR)/top_reacq_full/meta.json; \
	echo "tb reacq-full: $$(( $$(date +%s) - start )) s, log $(REACQ_DIR)/reacq-full.log"

# Full-length runs at the stated rates, outside CI. Each writes its case to
# the build folder with the model and runs it with the buffer, link and SDRAM
# monitors of the testbench (+watermarks).
FULL_DIR        := $(BUILD)/full/$(TB_KEY)
FULL_CASE_rate  := full_rate_case
FULL_ARGS_rate  := +symbol_grid +link_occupancy_min=0.83 +watermarks +seed=34
FULL_CASE_mixed := full_mixed_case
FULL_ARGS_mixed := +watermarks +capture_carrier=0 +capture_mbps=40 +seed=35
FULL_CASE_sdram := full_sdram_case
FULL_ARGS_sdram := +sdram=replay +clock_event=stop +clock_event_us=20 +watermarks +capture_mbps=40 +seed=36

tb-full-rate tb-full-mixed tb-full-sdram: tb-full-%: $(TB_SIM)
	@mkdir -p $(FULL_DIR)
	@start=$$(date +%s); \
	cd model && python3 -c 'from acq import cases; cases.$(FULL_CASE_$*)("$(abspath $(FULL_DIR))")' || exit 1; \
	echo "tb full-$*: case written in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(TB_SIM) $(SIM_RUN) +case=$(FULL_DIR)/top_full_$* $(FULL_ARGS_$*) > $(FULL_DIR)/full-$*.log 2>&1 || \
	  { grep -v ' pass ' $(FULL_DIR)/full-$*.log | tail -n 60; \
	    echo "tb full-$* FAILED ($$(( $$(date +%s) - start )) s), log $(FULL_DIR)/full-$*.log"; exit 1; }; \
	grep -E 'worst decision|link load|at the pins|SDRAM|capture|replay|symbol grid|^high-water|^  |^[0-9]+ passed' \
	  $(FULL_DIR)/full-$*.log; \
	echo "tb full-$*: $$(( $$(date +%s) - start )) s, log $(FULL_DIR)/full-$*.log"

# A copy of the register block raises the PLL loss interrupt only where
# PLL_LOSS rises, as before the fix of review R30. The pll-repeat run must
# fail on it at irq_n, and pass on the design first.
PLL_FAULT_FROM := {pll_fall | pll_loss & ~pll_loss_seen,
PLL_FAULT_TO   := {pll_loss & ~pll_loss_seen,
PLL_FAULT_DIR  := $(BUILD)/tb-fault/$(call digest,,$(call case_key,$(TOP_CASE_pll-repeat)) $(TB_KEY) $(PLL_FAULT_FROM) $(PLL_FAULT_TO) $(TOP_ARGS_pll-repeat))
PLL_FAULT_OK   := $(PLL_FAULT_DIR)/pll-fault.ok

.PHONY: tb-pll-fault
tb-pll-fault: $(PLL_FAULT_OK)

# Set here, below the variable, because make expands a prerequisite list as
# it reads the line.
tb: $(PLL_FAULT_OK)

$(PLL_FAULT_OK): $(call top_ok,pll-repeat)
	@mkdir -p $(@D)
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); sys.exit(1) if text.count(sys.argv[2]) != 1 else \
	  open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
	  rtl/infra/acq_regs.sv '$(PLL_FAULT_FROM)' '$(PLL_FAULT_TO)' $(@D)/acq_regs.sv \
	  || { echo "tb pll-fault: the fault text is not found once in rtl/infra/acq_regs.sv"; exit 1; }
	@start=$$(date +%s); \
	$(subst rtl/infra/acq_regs.sv,$(@D)/acq_regs.sv,$(TB_CMD)) -j $(JOBS) -Mdir $(@D)/obj -o tb_top > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }; \
	echo "tb pll-fault build: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	if $(@D)/obj/tb_top $(SIM_RUN) +case=tests/cases/$(TOP_CASE_pll-repeat) $(TOP_ARGS_pll-repeat) > $(@D)/pll-repeat.log 2>&1; then \
	  echo "tb pll-fault: the pll-repeat run passed with the interrupt on the first loss only"; exit 1; fi; \
	grep -q 'FAIL irq_n still high .* after the fall of PLL B lock 2, PLL_LOSS still set' $(@D)/pll-repeat.log \
	  || { tail -n 30 $(@D)/pll-repeat.log; echo "tb pll-fault: the run failed, but not on irq_n at the second PLL B loss"; exit 1; }; \
	echo "tb pll-fault: caught, $$(grep -c ' FAIL ' $(@D)/pll-repeat.log) checks failed ($$(( $$(date +%s) - start )) s)"
	@touch $@

# A copy of the header-test lane adds the ring at the first dump of a pass
# and clears it only by pushing zeros after the last dump, as before review
# R36 but without the ring's reset. Only a clk_dp reset in a pass leaves the
# ring unclear, so the reset-pass run must fail on it at a decision word,
# and pass on the design first.
RING_FAULT_FILE  := rtl/hdr/acq_hdr_lane.sv
RING_FAULT_FROM  := assign metric_base = total_first ? '0 : ring[0];
RING_FAULT_TO    := assign metric_base = ring[0];
RING_CLEAR_FROM  := ring[7] <= metric_next;
RING_CLEAR_TO    := ring[7] <= total_last ? '0 : metric_next;
RING_FAULT_DIR   := $(BUILD)/tb-fault/$(call digest,scripts/plant_fault.py,$(call case_key,$(TOP_CASE_reset-pass)) \
                    $(TB_KEY) $(RING_FAULT_FROM) $(RING_FAULT_TO) $(RING_CLEAR_FROM) $(RING_CLEAR_TO) $(TOP_ARGS_reset-pass))
RING_FAULT_OK    := $(RING_FAULT_DIR)/ring-fault.ok

.PHONY: tb-ring-fault
tb-ring-fault: $(RING_FAULT_OK)

tb: $(RING_FAULT_OK)

$(RING_FAULT_OK): $(call top_ok,reset-pass)
	@mkdir -p $(@D)
	@cp $(RING_FAULT_FILE) $(@D)/acq_hdr_lane.sv
	@python3 scripts/plant_fault.py $(@D)/acq_hdr_lane.sv $(call quote,$(RING_FAULT_FROM)) $(call quote,$(RING_FAULT_TO)) \
	  && python3 scripts/plant_fault.py $(@D)/acq_hdr_lane.sv $(call quote,$(RING_CLEAR_FROM)) $(call quote,$(RING_CLEAR_TO)) \
	  || { echo "tb ring-fault: the fault text is not found once in $(RING_FAULT_FILE)"; exit 1; }
	@start=$$(date +%s); \
	$(subst $(RING_FAULT_FILE),$(@D)/acq_hdr_lane.sv,$(TB_CMD)) -j $(JOBS) -Mdir $(@D)/obj -o tb_top > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }; \
	echo "tb ring-fault build: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	if $(@D)/obj/tb_top $(SIM_RUN) +case=tests/cases/$(TOP_CASE_reset-pass) $(TOP_ARGS_reset-pass) > $(@D)/reset-pass.log 2>&1; then \
	  echo "tb ring-fault: the reset-pass run passed with the ring added at the first dump"; exit 1; fi; \
	grep -q 'FAIL carrier [0-3] decision word [0-9]' $(@D)/reset-pass.log \
	  || { tail -n 30 $(@D)/reset-pass.log; echo "tb ring-fault: the run failed, but not on a decision word"; exit 1; }; \
	echo "tb ring-fault: caught, $$(grep -c ' FAIL ' $(@D)/reset-pass.log) checks failed ($$(( $$(date +%s) - start )) s)"
	@touch $@

# A copy of the replay presenter leaves the page being presented without a
# reset, as before the fix of REPLAY_PAGE, so the register keeps the page
# reached through a clk_dp reset. The register-defaults run must fail on
# REPLAY_PAGE after rst_n and after the PLL A loss, and pass on the design
# first.
PAGE_FAULT_FILE := rtl/sdram/acq_sdram_presenter.sv
PAGE_FAULT_FROM := if (rst) begin\n      next_page    <= '0;\n    end else if (session == SESSION_ACCEPT) begin
PAGE_FAULT_TO   := if (session == SESSION_ACCEPT) begin
PAGE_FAULT_DIR  := $(BUILD)/tb-fault/$(call digest,scripts/plant_fault.py,$(call case_key,$(TOP_CASE_register-defaults)) \
                   $(TB_KEY) $(PAGE_FAULT_FROM) $(PAGE_FAULT_TO) $(TOP_ARGS_register-defaults))
PAGE_FAULT_OK   := $(PAGE_FAULT_DIR)/page-fault.ok

.PHONY: tb-page-fault
tb-page-fault: $(PAGE_FAULT_OK)

tb: $(PAGE_FAULT_OK)

$(PAGE_FAULT_OK): $(call top_ok,register-defaults)
	@mkdir -p $(@D)
	@cp $(PAGE_FAULT_FILE) $(@D)/acq_sdram_presenter.sv
	@python3 scripts/plant_fault.py $(@D)/acq_sdram_presenter.sv $(call quote,$(PAGE_FAULT_FROM)) $(call quote,$(PAGE_FAULT_TO)) \
	  || { echo "tb page-fault: the fault text is not found once in $(PAGE_FAULT_FILE)"; exit 1; }
	@start=$$(date +%s); \
	$(subst $(PAGE_FAULT_FILE),$(@D)/acq_sdram_presenter.sv,$(TB_CMD)) -j $(JOBS) -Mdir $(@D)/obj -o tb_top > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }; \
	echo "tb page-fault build: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	if $(@D)/obj/tb_top $(SIM_RUN) +case=tests/cases/$(TOP_CASE_register-defaults) $(TOP_ARGS_register-defaults) \
	  > $(@D)/register-defaults.log 2>&1; then \
	  echo "tb page-fault: the register-defaults run passed with REPLAY_PAGE kept through the resets"; exit 1; fi; \
	for reset in 'the chip reset' 'the PLL A loss'; do \
	  grep -q "FAIL REPLAY_PAGE 0x[0-9a-f]* after $$reset," $(@D)/register-defaults.log \
	    || { tail -n 30 $(@D)/register-defaults.log; echo "tb page-fault: the run failed, but not on REPLAY_PAGE after $$reset"; exit 1; }; \
	done; \
	echo "tb page-fault: caught, $$(grep -c ' FAIL ' $(@D)/register-defaults.log) checks failed ($$(( $$(date +%s) - start )) s)"
	@touch $@

$(TB_DIR)/%.ok: $(TB_SIM) | $(CASES_OK)
	$(eval run := $(firstword $(subst ., ,$*)))
	@test -d tests/cases/$(TOP_CASE_$(run)) || { echo "tb $(run): case tests/cases/$(TOP_CASE_$(run)) is missing"; exit 1; }
	@start=$$(date +%s); \
	$(TB_SIM) $(SIM_RUN) +case=tests/cases/$(TOP_CASE_$(run)) $(TOP_ARGS_$(run)) > $(TB_DIR)/$(run).log 2>&1 || \
	  { grep -v ' pass ' $(TB_DIR)/$(run).log | tail -n 40; echo "tb $(run) FAILED ($$(( $$(date +%s) - start )) s), log $(TB_DIR)/$(run).log"; exit 1; }; \
	echo "tb $(run): $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TB_DIR)/$(run).log) ($$(( $$(date +%s) - start )) s)"
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------

# The ECP5 cell library is read first, so that the primitives of the I/O ring
# elaborate with their parameters.
YOSYS_LIB  := $(shell yosys-config --datdir 2>/dev/null)/lattice
# The reset copies and the lanes' control registers are kept apart, so that
# no merged control net reaches thousands of flops across the die, and so are
# the copies of the epoch restart and of the carrier enables, the header
# test's copy of each carrier's release, and the copies of the large clk_dp
# control nets (register read select, SDRAM replay's clock fault, the lanes'
# dump, valid and ring shift, the header test's ingest and metric selects).
SYNTH_KEEP := w:core.rst_channelizer %ci1 w:core.rst_search %ci1 w:core.rst_header_test %ci1 \
              w:core.rst_symbol_path %ci1 w:core.header_test.g_lane*.rst_lane %ci1 \
              w:core.header_test.decision.rst_counters %ci1 \
              w:core.carriers*.search.control.release_copy_* %ci1 w:core.restart_* %ci1 \
              w:core.enable_channelizer %ci1 w:core.enable_search %ci1 \
              w:core.header_test.g_lane*.lane_unit.stage_valid %ci1 \
              w:core.header_test.g_lane*.lane_unit.dump %ci1 \
              w:core.header_test.g_lane*.lane_unit.dump_pair %ci1 \
              w:core.header_test.g_lane*.lane_unit.valid_pair %ci1 \
              w:core.header_test.g_lane*.lane_unit.shift_half %ci1 \
              w:core.header_test.ingest_carrier %ci1 w:core.header_test.metric_lane %ci1 \
              w:core.regs.read_carrier_copy %ci1 w:core.clock_fault_replay %ci1
SYNTH_CMD  := read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
              read_slang -v $(YOSYS_LIB)/cells_bb_ecp5.v $(RTL) --top $(TOP); \
              setattr -set keep 1 $(SYNTH_KEEP); \
              synth_ecp5 -top $(TOP) -run begin:map_ffs; opt_clean; \
              select $(TOP); write_rtlil -selected
# Synthesis stops before flop mapping so that flow/srst_singletons.py can mark
# the flops whose synchronous reset drives no other flop; their resets become
# logic, so that no flop needs a logic tile of its own (record of run 12).
SYNTH_CMD2 := hierarchy -top $(TOP); \
              dffunmap -srst-only a:srst_singleton; \
              synth_ecp5 -top $(TOP) -run map_ffs:
SYNTH_KEY  := $(call digest,flow/sources.f flow/srst_singletons.py $(RTL),$(SYNTH_CMD) $(SYNTH_CMD2))
SYNTH_DIR  := $(BUILD)/synth/$(SYNTH_KEY)
SYNTH_JSON := $(SYNTH_DIR)/$(TOP).json

synth: $(SYNTH_JSON)

$(SYNTH_JSON):
	$(call check_sources,synth)
	@test -f flow/srst_singletons.py || { echo "synth: flow/srst_singletons.py is missing"; exit 1; }
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p "$(SYNTH_CMD) $(@D)/flops.il" \
	  > /dev/null 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	python3 flow/srst_singletons.py $(@D)/flops.il $(@D)/marked.il > $(@D)/srst.log 2>&1 \
	  || { cat $(@D)/srst.log; exit 1; }; \
	TMPDIR=/tmp yosys -q -l $(@D)/synth2.log -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; read_rtlil $(@D)/marked.il; $(SYNTH_CMD2); write_json $@.partial; tee -q -o $(@D)/stat.txt stat" \
	  > /dev/null 2>&1 || { tail -n 30 $(@D)/synth2.log; exit 1; }; \
	rm -f $(@D)/flops.il $(@D)/marked.il; \
	echo "synth: $$(( $$(date +%s) - start )) s; $$(cat $(@D)/srst.log)"
	@grep -E 'LUT4|TRELLIS_FF|DP16KD|MULT18X18D' $(@D)/stat.txt | tail -n 4
	mv $@.partial $@

# The netlist to pack can be given, so that a constraint mutant reuses the
# synthesized design.
PACK_NETLIST ?= $(SYNTH_JSON)
PACK_CMD     := nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --pack-only
# Sites of the block RAMs and multipliers for place and route, by type,
# instance and rank, generated by make floorplan. The pack stage checks that
# they fit the netlist.
FLOORPLAN    := constraints/hard_blocks.txt
PACK_KEY     := $(call digest,$(LPF) $(FLOORPLAN) $(wildcard flow/*.py),$(PACK_CMD) $(SYNTH_KEY))
PACK_DIR     := $(BUILD)/pack/$(PACK_KEY)

pack: $(PACK_DIR)/pack.ok

$(PACK_DIR)/pack.ok: $(PACK_NETLIST)
	@test -f $(LPF) || { echo "pack: $(LPF) is missing"; exit 1; }
	@test -f flow/check_io.py || { echo "pack: flow/check_io.py is missing"; exit 1; }
	@mkdir -p $(@D)
	$(PACK_CMD) --json $(PACK_NETLIST) --write $(@D)/packed.json --log $(@D)/pack.log > /dev/null 2>&1 \
	  || { tail -n 30 $(@D)/pack.log; exit 1; }
	python3 flow/check_io.py --lpf $(LPF) --netlist $(PACK_NETLIST) --packed $(@D)/packed.json \
	  > $(@D)/check_io.log 2>&1 || { cat $(@D)/check_io.log; exit 1; }
	@echo "pack: $$(tail -n 1 $(@D)/check_io.log)"
	@test -f $(FLOORPLAN) || { echo "pack: $(FLOORPLAN) is missing"; exit 1; }
	python3 flow/floorplan.py apply $(PACK_NETLIST) $(FLOORPLAN) > $(@D)/floorplan.log 2>&1 \
	  || { cat $(@D)/floorplan.log; exit 1; }
	@# the check must fail on a floorplan that lacks one site
	@grep -v '^#' $(FLOORPLAN) | tail -n +2 > $(@D)/floorplan_short.txt
	@if python3 flow/floorplan.py apply $(PACK_NETLIST) $(@D)/floorplan_short.txt > $(@D)/floorplan_short.log 2>&1; then \
	  echo "pack: the floorplan check passed a floorplan without one site"; exit 1; fi
	@# a renamed multiplier keeps its own site, an added one fails its unit
	python3 flow/floorplan.py apply $(PACK_NETLIST) $(FLOORPLAN) --inject rename > $(@D)/floorplan_rename.log 2>&1 \
	  || { cat $(@D)/floorplan_rename.log; echo "pack: the floorplan failed on a renamed multiplier"; exit 1; }
	@if python3 flow/floorplan.py apply $(PACK_NETLIST) $(FLOORPLAN) --inject extra > $(@D)/floorplan_extra.log 2>&1; then \
	  echo "pack: the floorplan check passed a unit with one multiplier more"; exit 1; fi
	@grep -q 'MULT18X18D cells in the netlist' $(@D)/floorplan_extra.log \
	  || { cat $(@D)/floorplan_extra.log; echo "pack: the added multiplier failed without the unit count"; exit 1; }
	@echo "pack: $$(tail -n 1 $(@D)/floorplan.log); a renamed multiplier keeps its site; a missing site and an added multiplier fail"
	@touch $@

# ----------------------------------------------------------------------------
# Planted bugs
# ----------------------------------------------------------------------------

# The unmutated checks that the table names must pass as well, or a mutant's
# failure proves nothing.
check_ok        = $(if $(filter pack,$(1)),$(PACK_DIR)/pack.ok,$(if $(filter unit-%,$(1)),$(call unit_ok,$(1:unit-%=%)),$(call top_ok,$(1:tb-%=%))))
MUTATION_INPUTS := Makefile tests/mutations.csv scripts/mutate.py
MUTATION_KEY    := $(TB_KEY) $(SYNTH_KEY) $(PACK_KEY)

# The RTL rows need no netlist, so they run beside synthesis once their
# checks have passed. They also wait for the testbench build, so that the
# build of each copy finds the unchanged files in ccache.
# The constraint rows start with the netlist, beside the unmutated packing,
# and the stage is stamped only after that packing has passed too.
MUTATION_RTL_CHECKS        := $(foreach check,$(shell python3 scripts/mutate.py checks --kind rtl 2>/dev/null),$(call check_ok,$(check)))
MUTATION_RTL_OK            := $(BUILD)/mutants/rtl.$(call digest,$(MUTATION_INPUTS),rtl $(MUTATION_KEY) $(MUTATION_RTL_CHECKS:$(BUILD)/%=%)).ok
MUTATION_CONSTRAINT_CHECKS := $(foreach check,$(shell python3 scripts/mutate.py checks --kind constraint 2>/dev/null),$(call check_ok,$(check)))
MUTATION_CONSTRAINT_OK     := $(BUILD)/mutants/constraint.$(call digest,$(MUTATION_INPUTS),constraint $(MUTATION_KEY) $(MUTATION_CONSTRAINT_CHECKS:$(BUILD)/%=%)).ok
MUTATION_OK                := $(BUILD)/mutants/$(call digest,,$(notdir $(MUTATION_RTL_OK) $(MUTATION_CONSTRAINT_OK))).ok

mutation: $(MUTATION_OK)
mutation-rtl: $(MUTATION_RTL_OK)
mutation-constraint: $(MUTATION_CONSTRAINT_OK)

$(MUTATION_RTL_OK): $(MUTATION_RTL_CHECKS) | $(TB_SIM)
	@test -f tests/mutations.csv || { echo "mutation: tests/mutations.csv is missing"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/mutate.py run --kind rtl --table tests/mutations.csv --work $(abspath $(BUILD))/mutants --jobs 4
	@touch $@

$(MUTATION_CONSTRAINT_OK): $(SYNTH_JSON) $(filter-out $(PACK_DIR)/pack.ok,$(MUTATION_CONSTRAINT_CHECKS))
	@test -f tests/mutations.csv || { echo "mutation: tests/mutations.csv is missing"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/mutate.py run --kind constraint --table tests/mutations.csv --work $(abspath $(BUILD))/mutants \
	  --netlist $(abspath $(SYNTH_JSON)) --jobs 4
	@touch $@

$(MUTATION_OK): $(MUTATION_RTL_OK) $(MUTATION_CONSTRAINT_OK) $(MUTATION_CONSTRAINT_CHECKS)
	@touch $@

# ----------------------------------------------------------------------------
# Place and route, outside CI
# ----------------------------------------------------------------------------

# The first seed is the committed one; the release needs it and at least one
# of the other three to pass: every clock met, no hold violation, every
# crossing within budget, all within the time limit of flow/pnr.sh. Seed 2 is
# committed since run 03.
PNR_SEEDS ?= 2 1 3 4
PNR_KEY   := $(call digest,$(FLOORPLAN) flow/pnr.sh flow/floorplan.py,$(SYNTH_KEY))
PNR_DIR   := $(BUILD)/pnr/$(PNR_KEY)

pnr: $(SYNTH_JSON)
	@test -f $(LPF) || { echo "pnr: $(LPF) is missing"; exit 1; }
	@test -f $(FLOORPLAN) || { echo "pnr: $(FLOORPLAN) is missing"; exit 1; }
	FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $(PNR_DIR) $(SYNTH_JSON) $(PNR_SEEDS)

# Regenerates the committed floorplan of the block RAMs and multipliers from
# the synthesized netlist: eight free placements, then two rounds of four
# placements and a site assignment (flow/floorplan.sh), about 75 minutes.
# It is needed only when a unit's count of block RAMs or multipliers changes.
floorplan: $(SYNTH_JSON)
	flow/floorplan.sh $(BUILD)/floorplan/$(SYNTH_KEY) $(SYNTH_JSON) $(FLOORPLAN)

# A small design whose hold violation the place-and-route check must report.
hold-demo:
	flow/hold_demo/run.sh $(BUILD)/hold_demo

# The routed checks of the PLL lock crossings and of the SCLK paths between
# opposite edges on a small design, routed in a few seconds: both must pass,
# and each planted fault must fail its check. It runs in CI.
ROUTED_DEMO_INPUTS := $(wildcard flow/routed_demo/*) flow/routed_timing.py flow/sclk_edges.py \
                      flow/lock_crossings.py flow/crossings.py
ROUTED_DEMO_OK     := $(BUILD)/routed-demo/$(call digest,$(ROUTED_DEMO_INPUTS),routed demo).ok

.PHONY: routed-demo
routed-demo: $(ROUTED_DEMO_OK)

test: $(ROUTED_DEMO_OK)

$(ROUTED_DEMO_OK):
	@mkdir -p $(@D)
	flow/routed_demo/run.sh $(@D)/run > $(@D)/run.log 2>&1 || { cat $(@D)/run.log; exit 1; }
	@tail -n 1 $(@D)/run.log
	@touch $@

# ----------------------------------------------------------------------------
# Out-of-context timing of one unit, outside CI
# ----------------------------------------------------------------------------

# Each unit names its top and its clocks, a third above their frequency in
# the image: make ooc-link, or make ooc for every unit. The unit's instance
# in the image and in its top (none for the top itself) carry the entries
# of the image's keep list over to the unit.
OOC_channelizer         := acq_channelizer clk=107
OOC_carrier-search      := acq_carrier_search clk=107
OOC_header-test         := acq_header_test_ooc clk=107
OOC_symbol-path         := acq_symbol_path clk=107
OOC_link                := acq_link clk=107 clk_link=100
OOC_clock-monitor       := acq_clock_monitor clk=107 clk_adc=53
OOC_sdram-ctrl          := acq_sdram_ctrl clk=133
OOC_sdram-replay        := acq_sdram_replay clk_dp=107 clk_sdram=133
OOC_UNITS               := channelizer carrier-search header-test symbol-path link clock-monitor sdram-ctrl sdram-replay

OOC_PATH_channelizer    := core.carriers*.channelizer channelizer
OOC_PATH_carrier-search := core.carriers*.search
OOC_PATH_header-test    := core.header_test header_test
OOC_PATH_symbol-path    := core.symbol_path
OOC_PATH_link           := core.link
OOC_PATH_clock-monitor  := core.clock_monitor
OOC_PATH_sdram-ctrl     := core.sdram_replay.controller
OOC_PATH_sdram-replay   := core.sdram_replay

ooc: $(addprefix ooc-,$(OOC_UNITS))

ooc-%:
	@test -n "$(OOC_$*)" || { echo "ooc: no unit $*, units: $(OOC_UNITS)"; exit 1; }
	@test -n "$(OOC_PATH_$*)" || { echo "ooc: no instance of unit $* in the image (OOC_PATH_$*)"; exit 1; }
	KEEP=$(call quote,$(SYNTH_KEEP)) IMAGE_PATH='$(word 1,$(OOC_PATH_$*))' UNIT_PATH='$(word 2,$(OOC_PATH_$*))' \
	  EXTRA_SOURCES="$(if $(filter header-test,$*),tb/unit/hdr/acq_header_test_ooc.sv)" \
	  flow/ooc.sh $(firstword $(OOC_$*)) $(BUILD)/ooc/$* $(wordlist 2,9,$(OOC_$*))

# ----------------------------------------------------------------------------
# Line coverage of the RTL by the top-level runs, outside CI
# ----------------------------------------------------------------------------

COV_DIR := $(BUILD)/coverage/$(TB_KEY)

coverage: $(CASES_OK)
	$(call check_sources,coverage)
	@mkdir -p $(COV_DIR)
	$(TB_CMD) --coverage-line -Wno-UNOPTFLAT -j $(JOBS) -Mdir $(COV_DIR)/obj -o tb_top > $(COV_DIR)/build.log 2>&1 || { cat $(COV_DIR)/build.log; exit 1; }
	@$(foreach run,$(TOP_RUNS),$(COV_DIR)/obj/tb_top $(SIM_RUN) +case=tests/cases/$(TOP_CASE_$(run)) $(TOP_ARGS_$(run)) +verilator+coverage+file+$(COV_DIR)/$(run).dat > $(COV_DIR)/$(run).log 2>&1 & ) wait
	@for run in $(TOP_RUNS); do grep -qE '^[0-9]+ passed, 0 failed$$' $(COV_DIR)/$$run.log || { echo "coverage: run $$run failed, log $(COV_DIR)/$$run.log"; exit 1; }; done
	verilator_coverage --write $(COV_DIR)/merged.dat $(addprefix $(COV_DIR)/,$(addsuffix .dat,$(TOP_RUNS)))
	python3 flow/coverage.py $(COV_DIR)/merged.dat flow/sources.f --require 90

# ----------------------------------------------------------------------------
# Smoke run on the synthesized netlist, outside CI
# ----------------------------------------------------------------------------

# The synth stage's netlist, or the one that NETLIST_JSON names, runs the
# smoke case of the top-level testbench with yosys's ECP5 models. The PLL,
# clock buffer and DDR registers, which yosys does not model, take the
# project's models as in the RTL runs. The models of tb/netlist come first and
# replace yosys's block RAM black box and its pad, which Verilator rejects, so
# exactly those two are declared twice in different places. Verilator 5.046
# reads yosys's cells_ff.vh and cells_io.vh twice through -I, which declares
# their modules twice at one place, and those are not counted. The wrapper that gives the netlist the
# top level's name and the nets that the testbench reads is generated from
# the testbench and the netlist.
NETLIST_JSON   ?= $(SYNTH_JSON)
NETLIST_SYNTH  := $(notdir $(patsubst %/,%,$(dir $(NETLIST_JSON))))
NETLIST_MODELS := tb/models/ecp5_sim_pkg.sv tb/models/EHXPLLL.sv tb/models/DCCA.sv tb/models/IDDRX1F.sv \
                  tb/models/ODDRX1F.sv tb/models/sdram_model.sv $(sort $(wildcard tb/netlist/*.sv))
NETLIST_CMD    := $(VERILATOR) $(SIM_FLAGS) -Wno-fatal +define+NETLIST_SIM --top-module tb_top -Itb/top -I$(YOSYS_LIB) \
                  $(NETLIST_MODELS) $(YOSYS_LIB)/cells_sim_ecp5.v
NETLIST_KEY    := $(call digest,$(NETLIST_MODELS) tb/netlist/wrapper.py $(TB_SRC),$(call case_key,top_smoke) $(NETLIST_CMD) $(NETLIST_SYNTH) $(SIM_RUN) $(TOP_ARGS_smoke))
NETLIST_DIR    := $(BUILD)/netlist/$(NETLIST_SYNTH)/$(NETLIST_KEY)

netlist-smoke: $(NETLIST_DIR)/smoke.ok

$(NETLIST_DIR)/smoke.ok: $(NETLIST_JSON) | $(CASES_OK)
	@test -f $(NETLIST_JSON) || { echo "netlist-smoke: $(NETLIST_JSON) is missing"; exit 1; }
	@mkdir -p $(@D)
	python3 tb/netlist/wrapper.py --netlist $(NETLIST_JSON) --top $(TOP) --out $(@D)/$(TOP).sv $(TB_SRC)
	TMPDIR=/tmp yosys -q -l $(@D)/netlist.log -p "read_json $(NETLIST_JSON); rename $(TOP) $(TOP)_netlist; write_verilog -noattr $(@D)/netlist.v" \
	  > /dev/null 2>&1 || { tail -n 30 $(@D)/netlist.log; exit 1; }
	@start=$$(date +%s); \
	$(NETLIST_CMD) $(@D)/netlist.v $(@D)/$(TOP).sv $(TB_TOP) -j $(JOBS) -Mdir $(@D)/obj -o tb_top > $(@D)/build.log 2>&1 \
	  || { grep -A 4 '%Error' $(@D)/build.log | head -n 40; exit 1; }; \
	echo "netlist-smoke build: $$(( $$(date +%s) - start )) s"
	@twice=$$(awk '/%Warning-MODDUP:/ { match($$0, /module: .[A-Za-z0-9_]+/); name = substr($$0, RSTART + 9, RLENGTH - 9); \
	  split($$2, at, ":"); duplicate = at[1] ":" at[2] } \
	  /Location of original declaration/ && name != "" { split($$1, at, ":"); if (at[1] ":" at[2] != duplicate) print name; name = "" }' \
	  $(@D)/build.log | sort -u | tr '\n' ' '); \
	test "$$twice" = "DP16KD TRELLIS_IO " || { echo "netlist-smoke: modules declared twice: $$twice(DP16KD and TRELLIS_IO expected)"; exit 1; }
	@start=$$(date +%s); \
	$(@D)/obj/tb_top $(SIM_RUN) +case=tests/cases/top_smoke $(TOP_ARGS_smoke) > $(@D)/smoke.log 2>&1 || \
	  { grep -v ' pass ' $(@D)/smoke.log | tail -n 40; echo "netlist-smoke FAILED ($$(( $$(date +%s) - start )) s), log $(@D)/smoke.log"; exit 1; }; \
	echo "netlist-smoke on netlist $(NETLIST_SYNTH): $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(@D)/smoke.log) ($$(( $$(date +%s) - start )) s)"
	@touch $@

# ----------------------------------------------------------------------------
# Four-state run in Icarus, outside CI
# ----------------------------------------------------------------------------

# Icarus 13 cannot read the RTL's SystemVerilog, so yosys's front end
# elaborates the design without optimization and writes it as Verilog, in
# which every flop starts unknown. The primitives take the models of
# tb/models, the PLL one of its own that Icarus can run. Icarus gives a
# declaration's initial value no event at time 0, so an asynchronous reset
# that is high from configuration would reach its flops only once their clock
# runs. The initial values are therefore assigned after a #0 delay, when every
# process waits, and the reset sees an edge as with --x-initial-edge.
FOURSTATE_CASE    := top_smoke
FOURSTATE_SAMPLES := 800
FOURSTATE_MODELS  := $(filter-out tb/models/ecp5_sim_pkg.sv tb/models/EHXPLLL.sv tb/models/sdram_model.sv,$(MODELS)) \
                     $(sort $(wildcard tb/fourstate/*.sv))
FOURSTATE_ELAB    := read_verilog -lib -specify +/lattice/cells_sim_ecp5.v; \
                     read_slang -v $(YOSYS_LIB)/cells_bb_ecp5.v $(RTL) --top $(TOP); \
                     hierarchy -top $(TOP); proc; bwmuxmap; opt_clean
FOURSTATE_INIT    := s/^(\s*reg (\[[0-9]+:[0-9]+\] )?)(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$$]*) = ([0-9]+.[hb][0-9a-fA-FxXzZ]+);$$/\1\3;\n  initial \#0 \3 = \4;/
FOURSTATE_RUN     := +case=tests/cases/$(FOURSTATE_CASE) +samples=$(FOURSTATE_SAMPLES)
FOURSTATE_KEY     := $(call digest,flow/sources.f $(RTL) $(FOURSTATE_MODELS),$(call case_key,$(FOURSTATE_CASE)) $(FOURSTATE_ELAB) $(FOURSTATE_INIT) $(FOURSTATE_RUN))
FOURSTATE_DIR     := $(BUILD)/fourstate/$(FOURSTATE_KEY)

four-state: $(FOURSTATE_DIR)/four-state.ok

$(FOURSTATE_DIR)/four-state.ok: | $(CASES_OK)
	$(call check_sources,four-state)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	TMPDIR=/tmp yosys -q -l $(@D)/elaborate.log -p "$(FOURSTATE_ELAB); write_verilog -noattr $(@D)/design.v" \
	  > /dev/null 2>&1 || { tail -n 30 $(@D)/elaborate.log; exit 1; }; \
	sed -E -i '$(FOURSTATE_INIT)' $(@D)/design.v; \
	! grep -E '^\s*reg\b[^;]*=' $(@D)/design.v || { echo "four-state: initial values above not moved to time 0"; exit 1; }; \
	echo "four-state: $$(grep -c '^  initial #0 ' $(@D)/design.v) initial values at time 0"; \
	printf '+timescale+1ns/1ps\n' > $(@D)/timescale.f; \
	iverilog -g2012 -c $(@D)/timescale.f -s tb_fourstate -o $(@D)/tb_fourstate.vvp $(FOURSTATE_MODELS) $(@D)/design.v \
	  > $(@D)/build.log 2>&1 || { head -n 40 $(@D)/build.log; exit 1; }; \
	echo "four-state build: $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	vvp -n $(@D)/tb_fourstate.vvp $(FOURSTATE_RUN) > $(@D)/run.log 2>&1 || \
	  { tail -n 40 $(@D)/run.log; echo "four-state FAILED ($$(( $$(date +%s) - start )) s), log $(@D)/run.log"; exit 1; }; \
	grep -qE '^[0-9]+ passed, 0 failed$$' $(@D)/run.log || { tail -n 40 $(@D)/run.log; echo "four-state: no passing tally, log $(@D)/run.log"; exit 1; }; \
	echo "four-state: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(@D)/run.log) ($$(( $$(date +%s) - start )) s)"
	@touch $@

# ----------------------------------------------------------------------------
# Release checks, outside CI
# ----------------------------------------------------------------------------

# Every release check on the clean checkout's commit: CI, place and route,
# out-of-context timing, coverage, the netlist smoke run, the four-state run,
# the Murphi models and the full-length runs, in about four hours.
release:
	flow/release.sh $(BUILD)

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

STAGES := lint:$(LINT_OK) doc-check:$(DOC_OK) cases:$(CASES_OK) model-test:$(MODEL_OK) synth:$(SYNTH_JSON) pack:$(PACK_DIR)/pack.ok \
          mutation:$(MUTATION_OK) $(foreach unit,$(UNITS),unit-$(unit):$(call unit_ok,$(unit))) \
          $(foreach run,$(TOP_RUNS),tb-$(run):$(call top_ok,$(run))) tb-pll-fault:$(PLL_FAULT_OK) tb-ring-fault:$(RING_FAULT_OK) \
          tb-page-fault:$(PAGE_FAULT_OK) routed-demo:$(ROUTED_DEMO_OK)

status:
	@passed=0; failed=0; \
	for stage in $(STAGES); do \
	  if test -f $${stage#*:}; then echo "passed  $${stage%%:*}"; passed=$$((passed + 1)); \
	  else echo "FAILED  $${stage%%:*}"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(BUILD)/lint $(BUILD)/doc $(BUILD)/model $(BUILD)/unit $(BUILD)/tb $(BUILD)/synth $(BUILD)/pack $(BUILD)/mutants \
	  $(BUILD)/ccache
