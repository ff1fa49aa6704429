# Register clock gates: enable assertions on the core's register groups, and equal loads of every
# register against release 2.0 in lockstep

include tools/sim_checks.mk

.PHONY: enable_assertions enable_assertions_2.0 enable_failures
.PHONY: equal_loads equal_loads_short equal_loads_failures gating_release_2.0

GATING_DIR := $(BUILD)/gating
GATING_CELLS ?= $(BUILD)/checks/cells/asap7_cells.v
GATING_TIMEOUT := 300
GATING_JOBS := 2

# release 2.0, exported from git
GATING_RELEASE := 8fd70f1
GATING_RTL_2_0 := $(GATING_DIR)/rtl_2.0/rtl
GATING_PREFIX := r20_
GATING_COPY_2_0 := $(GATING_DIR)/$(GATING_PREFIX)rtl

# bench files from the design file, the fault package ahead of the macro models that use it
GATING_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
GATING_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATING_FAULT_PACKAGE := tb/bpu_fault_pkg.sv
GATING_MODELS := $(sort $(wildcard tb/models/*.sv))
GATING_PLUSARGS := +period_ns=1.0

# Bench lines by number in design.json: workload with redirects, BIST with the sweep after it, and
# bad tags with the dead-tag recovery. Every line has the init sweep after power-up.
GATING_SHORT_LINES := 1 5 7
GATING_WORKLOAD_LINE := 1
GATING_BAD_TAGS_LINE := 7

# $(call gating_rtl,FOLDER) lists an RTL folder in compile order, packages first
gating_rtl = { ls $(1)/*_pkg.sv; ls $(1)/*.sv | grep -v '_pkg\.sv$$'; }

# $(call gating_files,LIST,RTL FOLDER,MORE) writes the file list of a bench run
gating_files = { printf '%s\n' $(GATING_FAULT_PACKAGE) $(GATING_MODELS) $(GATING_CELLS); $(call gating_rtl,$(2)); \
	printf '%s\n' $(filter-out $(GATING_FAULT_PACKAGE),$(GATING_BENCH)) $(3); } > $(1)

# $(call gating_lines,CHECK,DIR,SUMMARY,LINES,OPTIONS,MORE ARGUMENTS) runs bench lines, all for no LINES
gating_lines = python3 tests/gating/run_lines.py --check "$(1)" --out $(2) --summary "$(3)" --lines "$(4)" \
	--append "$(GATING_PLUSARGS)" --timeout $(GATING_TIMEOUT) --jobs $(GATING_JOBS) $(6) \
	-- $(SIM) $(SIM_CHECK_OPTIONS) $(5) -f $(2)/files.f --top $(GATING_TOP)

gating_release_2.0:
	@git cat-file -e $(GATING_RELEASE)^{commit} 2>/dev/null \
		|| { echo "gating: FAIL, commit $(GATING_RELEASE) of release 2.0 is missing"; exit 1; }
	@rm -rf $(GATING_DIR)/rtl_2.0.new && mkdir -p $(GATING_DIR)/rtl_2.0.new
	@git archive $(GATING_RELEASE) rtl | tar -x -C $(GATING_DIR)/rtl_2.0.new
	@if diff -r -q $(GATING_DIR)/rtl_2.0.new $(GATING_DIR)/rtl_2.0 > /dev/null 2>&1; then \
		rm -rf $(GATING_DIR)/rtl_2.0.new; \
	else \
		rm -rf $(GATING_DIR)/rtl_2.0 && mv $(GATING_DIR)/rtl_2.0.new $(GATING_DIR)/rtl_2.0; \
	fi
	@test -f $(GATING_RTL_2_0)/unst_bpu.sv || { echo "gating: FAIL, no RTL in commit $(GATING_RELEASE)"; exit 1; }

# enable assertions
# $(call enable_assertions,CHECK,DIR,RTL FOLDER,LINES,OPTIONS,MORE ARGUMENTS)
define enable_assertions
	@mkdir -p $(2)
	@$(call gating_files,$(2)/files.f,$(3),tests/gating/enable_assertions.sv)
	@echo "$(1): $(3) with tests/gating/enable_assertions.sv"
	@$(call gating_lines,$(1),$(2),GATING SUMMARY,$(4),$(5),$(6))
endef

enable_assertions: $(GATING_CELLS)
	$(call enable_assertions,enable_assertions,$(GATING_DIR)/enable_assertions,rtl,)

enable_assertions_2.0: gating_release_2.0 $(GATING_CELLS)
	$(call enable_assertions,enable_assertions 2.0,$(GATING_DIR)/enable_assertions_2.0,$(GATING_RTL_2_0),)

# $(call gating_expect,CHECK,TITLE,DIR,PATTERNS,COMMAND) passes when COMMAND fails and its run logs
# in DIR hold every pattern
define gating_expect
	@mkdir -p $(3)
	@if $(5) > $(3)/check.log 2>&1; then \
		cat $(3)/check.log; echo "$(1): $(2): the check passed  FAIL"; exit 1; \
	fi; \
	first=""; \
	for pattern in $(4); do \
		line=$$(grep -h -m 1 "$$pattern" $(3)/line*.log | sed 's/^.*\(GATING FAIL\|LOCKSTEP MISMATCH\)/\1/'); \
		[ -n "$$line" ] || { cat $(3)/check.log; echo "$(1): $(2): no $$pattern in the failure  FAIL"; exit 1; }; \
		[ -n "$$first" ] || first=$$line; \
	done; \
	echo "$(1): $(2): $$first  PASS"
endef

# Each run takes one term out of an enable of the assertions on release 2.0 and must fail there.
ENABLE_FAILURES_DIR := $(GATING_DIR)/enable_failures
ENABLE_RESTORE_RUN = $(call gating_lines,enable_failures,$(ENABLE_FAILURES_DIR)/restore,GATING SUMMARY,\
	$(GATING_WORKLOAD_LINE),$(call sim_define,GATING_DROP_RESTORE,1))
ENABLE_SWEEP_RUN = $(call gating_lines,enable_failures,$(ENABLE_FAILURES_DIR)/sweep,GATING SUMMARY,\
	$(GATING_WORKLOAD_LINE),$(call sim_define,GATING_DROP_SWEEP,1))
ENABLE_RECOVER_RUN = $(call gating_lines,enable_failures,$(ENABLE_FAILURES_DIR)/recover,GATING SUMMARY,\
	$(GATING_BAD_TAGS_LINE),$(call sim_define,GATING_DROP_RECOVER,1))

enable_failures: gating_release_2.0 $(GATING_CELLS)
	@for run in restore sweep recover; do \
		mkdir -p $(ENABLE_FAILURES_DIR)/$$run; \
		$(call gating_files,$(ENABLE_FAILURES_DIR)/$$run/files.f,$(GATING_RTL_2_0),tests/gating/enable_assertions.sv); \
	done
	$(call gating_expect,enable_failures,restore_q out of the history slices,$(ENABLE_FAILURES_DIR)/restore,'GATING FAIL history slice',$(ENABLE_RESTORE_RUN))
	$(call gating_expect,enable_failures,sweep_write out of the U2 write registers,$(ENABLE_FAILURES_DIR)/sweep,'GATING FAIL tagged table U2 write' 'GATING FAIL bimodal U2 write' 'GATING FAIL corrector U2 write',$(ENABLE_SWEEP_RUN))
	$(call gating_expect,enable_failures,recover out of clear in bad_tags,$(ENABLE_FAILURES_DIR)/recover,'GATING FAIL history slice' 'GATING FAIL loop entry',$(ENABLE_RECOVER_RUN))
	@echo "enable_failures: PASS, every run without one enable term failed on its group"

# equal loads
$(GATING_DIR)/registers_2.0.tsv: gating_release_2.0 tests/gating/registers.py
	@python3 tests/gating/registers.py prefix $(GATING_RTL_2_0) $(GATING_COPY_2_0) $(GATING_PREFIX)
	@python3 tests/gating/registers.py list $(GATING_RTL_2_0) $@ --cells $(GATING_CELLS) \
		--cell ICGx1_ASAP7_75t_L $(addprefix --model ,$(GATING_MODELS)) --package $(GATING_FAULT_PACKAGE)

# $(call equal_loads,CHECK,DIR,RTL FOLDER,LINES) runs release 2.0 in lockstep beside RTL FOLDER
define equal_loads
	@mkdir -p $(2)
	@python3 tests/gating/registers.py list $(3) $(2)/registers.tsv --cells $(GATING_CELLS) \
		--cell ICGx1_ASAP7_75t_L $(addprefix --model ,$(GATING_MODELS)) --package $(GATING_FAULT_PACKAGE)
	@python3 tests/gating/registers.py lockstep --check "$(1)" $(GATING_DIR)/registers_2.0.tsv $(2)/registers.tsv \
		$(2)/lockstep_registers.svh $(2)/failures.txt
	@$(call gating_files,$(2)/files.f,$(3),$$(cat $(GATING_COPY_2_0)/files.f) tests/gating/lockstep.sv)
	@echo "$(1): $(3) in lockstep with release 2.0 ($(GATING_RELEASE))"
	@$(call gating_lines,$(1),$(2),LOCKSTEP SUMMARY,$(4),$(call sim_include,$(2)),--failures $(2)/failures.txt)
endef

equal_loads: $(GATING_DIR)/registers_2.0.tsv $(GATING_CELLS)
	$(call equal_loads,equal_loads,$(GATING_DIR)/equal_loads,rtl,)

equal_loads_short: $(GATING_DIR)/registers_2.0.tsv $(GATING_CELLS)
	$(call equal_loads,equal_loads_short,$(GATING_DIR)/equal_loads_short,rtl,$(GATING_SHORT_LINES))

# The faulty copy of the RTL moves one load: restore_q is taken out of the gate enable of the history
# slices, so the resolved bit that R2 writes is lost.
EQUAL_LOADS_FAULT_DIR := $(GATING_DIR)/equal_loads_failures
EQUAL_LOADS_FAULT_RTL := $(EQUAL_LOADS_FAULT_DIR)/rtl
EQUAL_LOADS_FAULT_FILE := bpu_history.sv
EQUAL_LOADS_FAULT_EDIT := /slice_enable.*restore_q/ s/ *|| *restore_q//
EQUAL_LOADS_FAULT_SOURCE := rtl
EQUAL_LOADS_FAULT_TITLE := restore_q taken out of the history slices' gate enable
EQUAL_LOADS_FAULT_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equal_loads_fault_run

equal_loads_failures: $(GATING_DIR)/registers_2.0.tsv $(GATING_CELLS)
	@rm -rf $(EQUAL_LOADS_FAULT_RTL) && mkdir -p $(EQUAL_LOADS_FAULT_RTL)
	@cp $(EQUAL_LOADS_FAULT_SOURCE)/*.sv $(EQUAL_LOADS_FAULT_RTL)/
	@sed -i "$(EQUAL_LOADS_FAULT_EDIT)" $(EQUAL_LOADS_FAULT_RTL)/$(EQUAL_LOADS_FAULT_FILE)
	@changed=$$(diff $(EQUAL_LOADS_FAULT_SOURCE)/$(EQUAL_LOADS_FAULT_FILE) $(EQUAL_LOADS_FAULT_RTL)/$(EQUAL_LOADS_FAULT_FILE) | grep -c '^>'); \
		[ "$$changed" -eq 1 ] || { echo "equal_loads_failures: the edit changed $$changed lines of $(EQUAL_LOADS_FAULT_FILE), not one  FAIL"; exit 1; }; \
		echo "equal_loads_failures: $(EQUAL_LOADS_FAULT_FILE) edited: $$(diff $(EQUAL_LOADS_FAULT_SOURCE)/$(EQUAL_LOADS_FAULT_FILE) $(EQUAL_LOADS_FAULT_RTL)/$(EQUAL_LOADS_FAULT_FILE) | grep '^>' | tr -s ' ')"
	$(call gating_expect,equal_loads_failures,$(EQUAL_LOADS_FAULT_TITLE),$(EQUAL_LOADS_FAULT_DIR)/run,'LOCKSTEP MISMATCH u_core.u_history.gh',$(EQUAL_LOADS_FAULT_RUN))
	@echo "equal_loads_failures: PASS, the lockstep failed on the moved load"

.PHONY: equal_loads_fault_run
equal_loads_fault_run: $(GATING_DIR)/registers_2.0.tsv $(GATING_CELLS)
	$(call equal_loads,equal_loads_failures,$(EQUAL_LOADS_FAULT_DIR)/run,$(EQUAL_LOADS_FAULT_RTL),$(GATING_WORKLOAD_LINE))

CLEAN_DIRS += $(GATING_DIR)
