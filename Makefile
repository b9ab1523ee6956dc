# marostica-tm build: lint, synthesis of shell and cores, join, place and route

BUILD   := build/flow
PYTHON  ?= python3
STAGE   := $(PYTHON) tools/stage.py
SEED    := $(shell cat flow/seed)
SEEDS   := 2 3 4
LUT_CAP := 52900

# Sources
PACKAGE     := rtl/common/tm_pkg.sv
COMMON      := $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
SHELL_PKGS  := $(sort $(shell find rtl/shell -name '*_pkg.sv'))
SHELL_RTL   := $(sort $(filter-out $(SHELL_PKGS),$(shell find rtl/shell -name '*.sv')))
CORE_PKGS   := $(sort $(shell find rtl/core -name '*_pkg.sv'))
CORE_RTL    := $(sort $(filter-out $(CORE_PKGS),$(shell find rtl/core -name '*.sv')))
SHELL_SRC   := $(PACKAGE) $(SHELL_PKGS) $(COMMON) $(SHELL_RTL)
CORE_SRC    := $(PACKAGE) $(CORE_PKGS) $(COMMON) $(CORE_RTL)
GOLDEN_SRC  := $(PACKAGE) rtl/top/tm_core_golden.sv
TOP_SRC     := rtl/top/tm_top.sv
MODELS      := $(sort $(wildcard sim/ecp5/*.v))
CONSTRAINTS := constraints/tm_pins.lpf constraints/tm_timing.lpf

SLANG_FLAGS := --allow-use-before-declare

.PHONY: all lint lint-a lint-b lint-golden pins tools-test clocking-sim \
        synth-shell synth-a synth-b synth-golden join-a join-b join-golden \
        identity identity-selftest pack-a golden pnr-a pnr-b pnr-golden seeds-a full ci clean \
        synth-core-a synth-core-b synth-core-golden shell-lock placement-check

all: synth-a

# Lint
VERILATOR_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps flow/lint.vlt

lint: lint-a lint-b lint-golden

lint-a:
	$(VERILATOR_LINT) $(SHELL_SRC) $(CORE_PKGS) $(CORE_RTL) $(TOP_SRC) $(MODELS) --top-module tm_top

lint-b:
	$(VERILATOR_LINT) +define+TM_VARIANT_B $(SHELL_SRC) $(CORE_PKGS) $(CORE_RTL) $(TOP_SRC) $(MODELS) --top-module tm_top

lint-golden:
	$(VERILATOR_LINT) $(GOLDEN_SRC) --top-module tm_core_golden

# Pin plan and flow tools
pins:
	$(PYTHON) tools/pinplan.py --check

tools-test:
	$(PYTHON) -m pytest -q tools/tests

clocking-sim:
	mkdir -p $(BUILD)/clocking
	iverilog -g2012 -o $(BUILD)/clocking/tb.vvp -s tm_clocking_tb rtl/common/tm_reset_sync.sv \
	  rtl/common/tm_sync_bit.sv $(MODELS) $(wildcard rtl/shell/clocking/*.sv) tools/tests/tm_clocking_tb.sv
	vvp -n $(BUILD)/clocking/tb.vvp | tee $(BUILD)/clocking/icarus.log
	grep -q '^PASS tm_clocking' $(BUILD)/clocking/icarus.log

# Synthesis, one part at a time
synth-shell:
	@$(STAGE) $(BUILD)/shell/stamp --in $(SHELL_SRC) flow/synth.sh --out $(BUILD)/shell/tm_shell.json \
	  --tool yosys -- flow/synth.sh tm_shell tm_shell $(BUILD)/shell $(SLANG_FLAGS) $(SHELL_SRC)


synth-core-a:
	@$(STAGE) $(BUILD)/core_a/stamp --in $(CORE_SRC) flow/synth.sh --out $(BUILD)/core_a/tm_core.json \
	  --tool yosys -- flow/synth.sh tm_core tm_core $(BUILD)/core_a $(SLANG_FLAGS) $(CORE_SRC)

synth-core-b:
	@$(STAGE) $(BUILD)/core_b/stamp --in $(CORE_SRC) flow/synth.sh --out $(BUILD)/core_b/tm_core.json \
	  --tool yosys -- flow/synth.sh tm_core tm_core $(BUILD)/core_b $(SLANG_FLAGS) -D TM_VARIANT_B $(CORE_SRC)

synth-core-golden:
	@$(STAGE) $(BUILD)/core_golden/stamp --in $(GOLDEN_SRC) flow/synth.sh --out $(BUILD)/core_golden/tm_core.json \
	  --tool yosys -- flow/synth.sh tm_core_golden tm_core $(BUILD)/core_golden $(GOLDEN_SRC)

# Join without optimization across the boundary
define join_image
join-$(1): synth-shell synth-core-$(1)
	@$$(STAGE) $$(BUILD)/$(1)/join.stamp --in $$(BUILD)/shell/tm_shell.json $$(BUILD)/core_$(1)/tm_core.json \
	  $$(PACKAGE) $$(TOP_SRC) flow/join.sh --out $$(BUILD)/$(1)/joined.json --tool yosys -- \
	  flow/join.sh $$(BUILD)/shell/tm_shell.json $$(BUILD)/core_$(1)/tm_core.json $$(BUILD)/$(1)/joined.json \
	  $$(PACKAGE) $$(TOP_SRC)
	$$(PYTHON) tools/synth_report.py $$(BUILD)/$(1)/joined.stat.json $$(BUILD)/shell/tm_shell.stat.json \
	  $$(BUILD)/core_$(1)/tm_core.stat.json
endef
$(eval $(call join_image,a))
$(eval $(call join_image,b))
$(eval $(call join_image,golden))

synth-a: join-a
synth-b: join-b
synth-golden: join-golden

# Shell netlist identity
identity: join-a join-b join-golden
	$(PYTHON) tools/check_shell_identity.py --shell $(BUILD)/shell/tm_shell.json \
	  $(BUILD)/a/joined.json $(BUILD)/b/joined.json $(BUILD)/golden/joined.json

# The identity check must reject a shell that differs in one LUT
identity-selftest: join-golden
	$(PYTHON) tools/mutate_netlist.py $(BUILD)/shell/tm_shell.json $(BUILD)/mutant/tm_shell.json
	flow/join.sh $(BUILD)/mutant/tm_shell.json $(BUILD)/core_golden/tm_core.json $(BUILD)/mutant/joined.json \
	  $(PACKAGE) $(TOP_SRC)
	! $(PYTHON) tools/check_shell_identity.py --shell $(BUILD)/shell/tm_shell.json \
	  $(BUILD)/golden/joined.json $(BUILD)/mutant/joined.json

# Device pack, no placement
pack-a: join-a
	@$(STAGE) $(BUILD)/a/pack.stamp --in $(BUILD)/a/joined.json $(CONSTRAINTS) flow/pack.sh \
	  --tool nextpnr-ecp5 -- flow/pack.sh $(BUILD)/a/joined.json $(BUILD)/a/pack
	! grep -E 'does not exist in design|ERROR' $(BUILD)/a/pack/pack.log

# Place and route, committed seed, with the shell lock once it exists
LOCK     ?= $(wildcard flow/tm_shell.lock)
LOCK_ENV := $(if $(LOCK),TM_SHELL_LOCK=$(LOCK),)

define pnr_image
pnr-$(1): join-$(1)
	@$$(STAGE) $$(BUILD)/$(1)/pnr.stamp --in $$(BUILD)/$(1)/joined.json $$(CONSTRAINTS) flow/pnr.sh flow/seed \
	  flow/shell_lock.py $$(LOCK) --out $$(BUILD)/$(1)/seed$$(SEED)/tm.bit --tool nextpnr-ecp5 ecppack -- \
	  env $$(LOCK_ENV) flow/pnr.sh $$(BUILD)/$(1)/joined.json $$(BUILD)/$(1)/seed$$(SEED) $$(SEED); \
	status=$$$$?; \
	$$(PYTHON) tools/pnr_report.py $$(BUILD)/$(1)/seed$$(SEED)/report.json $$(BUILD)/$(1)/seed$$(SEED)/pnr.log \
	  $$(foreach f,$$(CONSTRAINTS),--lpf $$(f)) $(2) --out $$(BUILD)/$(1)/seed$$(SEED)/summary.md || status=1; \
	$$(PYTHON) tools/placement_png.py $$(BUILD)/$(1)/seed$$(SEED)/routed.json $$(BUILD)/$(1)/seed$$(SEED)/placement.png; \
	exit $$$$status
endef
$(eval $(call pnr_image,a,--lut-cap $(LUT_CAP)))
$(eval $(call pnr_image,b,))
$(eval $(call pnr_image,golden,))

golden: pnr-golden

# Three more seeds of variant A, side by side because nextpnr uses one core
seeds-a: join-a
	for seed in $(SEEDS); do \
	  ( env $(LOCK_ENV) flow/pnr.sh $(BUILD)/a/joined.json $(BUILD)/a/seed$$seed $$seed > $(BUILD)/a/seed$$seed.out 2>&1; \
	    $(PYTHON) tools/pnr_report.py $(BUILD)/a/seed$$seed/report.json $(BUILD)/a/seed$$seed/pnr.log \
	      $(foreach f,$(CONSTRAINTS),--lpf $(f)) --lut-cap $(LUT_CAP) --out $(BUILD)/a/seed$$seed/summary.md \
	      > /dev/null 2>&1; echo $$? > $(BUILD)/a/seed$$seed.status ) & \
	done; wait
	for seed in $(SEEDS); do echo "seed $$seed: report status $$(cat $(BUILD)/a/seed$$seed.status)"; done
	grep -l '^0$$' $(foreach s,$(SEEDS),$(BUILD)/a/seed$(s).status) > /dev/null

# Shell lock from the variant A closure run
shell-lock: pnr-a
	( echo "# Generated by flow/shell_lock.py from the routed variant A image, seed $(SEED). Do not edit."; \
	  cat $(BUILD)/a/seed$(SEED)/shell.placement ) > flow/tm_shell.lock

placement-check: pnr-a pnr-b golden
	$(PYTHON) tools/check_shell_placement.py $(BUILD)/a/seed$(SEED)/shell.placement \
	  $(BUILD)/b/seed$(SEED)/shell.placement $(BUILD)/golden/seed$(SEED)/shell.placement

# Everything from committed files
full: pins lint tools-test clocking-sim identity identity-selftest pnr-a pnr-b golden placement-check seeds-a

# Continuous integration
-include tb/tb.mk

CI_SIM := $(if $(wildcard tb/tb.mk),sim,)

ci: pins lint tools-test clocking-sim
	$(PYTHON) -m pytest -q model
	$(if $(CI_SIM),$(MAKE) $(CI_SIM),@echo "ci: tb/tb.mk missing, no top-level testbench" && false)
	$(MAKE) -j4 synth-a pack-a identity-selftest

clean:
	rm -rf $(BUILD)

