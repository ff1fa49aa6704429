# LEF abstract against the final layout, and placed in a small top

ABSTRACT_CHECK_LEF ?= $(HANDOFF_DIR)/unst_bpu.lef
ABSTRACT_CHECK_DIR ?= $(HANDOFF_DIR)/checks/abstract
ABSTRACT_CHECK_TIMEOUT := 600

.PHONY: abstract_check abstract_check_failures
handoff_checks: abstract_check
handoff_failures: abstract_check_failures

# Passes only on a clean exit whose last line of the check is its PASS summary
abstract_check: $(ABSTRACT_CHECK_LEF) $(HANDOFF_LAYOUT_DEF)
	@mkdir -p $(ABSTRACT_CHECK_DIR)
	@echo "abstract_check: $(ABSTRACT_CHECK_LEF) against $(HANDOFF_LAYOUT_DEF)"
	@PLATFORM_DIR=$(PLATFORM_DIR) ABSTRACT_LEF=$(ABSTRACT_CHECK_LEF) ABSTRACT_DEF=$(HANDOFF_LAYOUT_DEF) \
		ABSTRACT_LOG=$(HANDOFF_DIR)/logs/abstract.log ABSTRACT_OUT=$(ABSTRACT_CHECK_DIR) \
		timeout $(ABSTRACT_CHECK_TIMEOUT) $(PNR) flow/handoff/checks/abstract_check.tcl \
		> $(ABSTRACT_CHECK_DIR)/check.log 2>&1; \
	status=$$?; grep "^abstract_check" $(ABSTRACT_CHECK_DIR)/check.log; \
	if [ $$status -ne 0 ] || ! grep "^abstract_check" $(ABSTRACT_CHECK_DIR)/check.log | tail -n 1 | grep -q "^abstract_check: PASS,"; then \
		grep -q "^abstract_check: \(PASS\|FAIL\)," $(ABSTRACT_CHECK_DIR)/check.log || { tail -n 15 $(ABSTRACT_CHECK_DIR)/check.log; \
			echo "abstract_check: FAIL, the layout tool stopped with exit $$status, see $(ABSTRACT_CHECK_DIR)/check.log"; }; \
		exit 1; \
	fi

# Failure demonstrations, each on a faulty copy of the abstract
ABSTRACT_FAILURES_DIR := $(HANDOFF_DIR)/checks/abstract_failures
ABSTRACT_BAD := python3 flow/handoff/checks/abstract_bad.py
# $(call abstract_bad_run,NAME) checks the copy NAME.lef in a folder of its own
abstract_bad_run = abstract_check ABSTRACT_CHECK_LEF=$(ABSTRACT_FAILURES_DIR)/$(1).lef \
	ABSTRACT_CHECK_DIR=$(ABSTRACT_FAILURES_DIR)/$(1)

abstract_check_failures: $(HANDOFF_DIR)/unst_bpu.lef $(HANDOFF_LAYOUT_DEF)
	@mkdir -p $(ABSTRACT_FAILURES_DIR)
	@$(ABSTRACT_BAD) move_pin $< core_clk 0.048 $(ABSTRACT_FAILURES_DIR)/moved_pin.lef
	$(call expect_failure,core_clk moved by one M5 track,$(ABSTRACT_FAILURES_DIR)/moved_pin.log,^abstract_check: signal pins .*core_clk .*FAIL$$,$(call abstract_bad_run,moved_pin))
	@$(ABSTRACT_BAD) flip_direction $< 'fetch_rsp_taken[0]' $(ABSTRACT_FAILURES_DIR)/flipped_pin.lef
	$(call expect_failure,fetch_rsp_taken[0] made an input,$(ABSTRACT_FAILURES_DIR)/flipped_pin.log,^abstract_check: signal pins .*fetch_rsp_taken.0. is INPUT .*FAIL$$,$(call abstract_bad_run,flipped_pin))
	@$(ABSTRACT_BAD) close_band $< 7 $(ABSTRACT_FAILURES_DIR)/closed_band.lef
	$(call expect_failure,the eighth M7 band closed,$(ABSTRACT_FAILURES_DIR)/closed_band.log,^abstract_check: M7 open bands .*is not open.*FAIL$$,$(call abstract_bad_run,closed_band))
	@$(ABSTRACT_BAD) narrow_bands $< 0.040 $(ABSTRACT_FAILURES_DIR)/narrow_bands.lef
	$(call expect_failure,bands opened by the minimum spacing only,$(ABSTRACT_FAILURES_DIR)/narrow_bands.log,^abstract_check: M7 free tracks .*LEF [0-9]* of [0-9]*.*FAIL$$,$(call abstract_bad_run,narrow_bands))
	@echo "abstract_check_failures: PASS, the abstract check failed on each faulty copy"

# The block drops into release 1.2's place, so its abstract must have the size, pins, supply pins and
# M7 openings of the one written from release 1.1's layout, which make release_rebuild builds.
# Obstructions inside the outline may differ from 2.0 on, and the check lists those that do.
ABSTRACT_BASE_DIR := $(HANDOFF_DIR)/release_1.1
ABSTRACT_BASE_LEF := $(ABSTRACT_BASE_DIR)/unst_bpu.lef
ABSTRACT_RELEASE_LOG ?= $(ABSTRACT_CHECK_DIR)/release.log

.PHONY: abstract_release_check abstract_release_failure abstract_release_obstruction
handoff_checks: abstract_release_check
handoff_failures: abstract_release_failure abstract_release_obstruction

$(ABSTRACT_BASE_LEF): $(ABSTRACT_BASE_LEF).sha256
	$(call handoff_run,abstract,abstract_1.1,HANDOFF_DIR=$(ABSTRACT_BASE_DIR) LAYOUT_DB=$(RELEASE_SRC)/build/pnr/fill.odb)

$(ABSTRACT_BASE_LEF).sha256: FORCE
	$(call stamp,$(RELEASE_SRC)/build/pnr/fill.odb flow/handoff/abstract.tcl)

# Passes only on a clean exit whose last line is the PASS summary
abstract_release_check: $(ABSTRACT_CHECK_LEF) $(ABSTRACT_BASE_LEF)
	@mkdir -p $(dir $(ABSTRACT_RELEASE_LOG))
	@python3 flow/handoff/checks/lef_same.py $(ABSTRACT_BASE_LEF) $(ABSTRACT_CHECK_LEF) > $(ABSTRACT_RELEASE_LOG) 2>&1; \
	status=$$?; cat $(ABSTRACT_RELEASE_LOG); \
	if [ $$status -ne 0 ] || ! tail -n 1 $(ABSTRACT_RELEASE_LOG) | grep -q "^abstract_release_check: PASS,"; then \
		tail -n 1 $(ABSTRACT_RELEASE_LOG) | grep -q "^abstract_release_check: FAIL," \
			|| echo "abstract_release_check: FAIL, the comparison stopped with exit $$status"; \
		exit 1; \
	fi

# $(call abstract_release_run,NAME) compares the copy NAME.lef with release 1.1's abstract
abstract_release_run = abstract_release_check ABSTRACT_CHECK_LEF=$(ABSTRACT_FAILURES_DIR)/$(1).lef \
	ABSTRACT_RELEASE_LOG=$(ABSTRACT_FAILURES_DIR)/release_$(1).check.log

# core_clk moved by one track and the eighth band closed, from the abstract check's bad inputs, and
# the outline one placement site (0.054 um) wider
abstract_release_failure: abstract_check_failures $(ABSTRACT_BASE_LEF)
	$(call expect_failure,core_clk moved by one M5 track against release 1.1's abstract,$(ABSTRACT_FAILURES_DIR)/release_moved_pin.log,^abstract_release_check: signal pins .*pin core_clk differs.*FAIL$$,$(call abstract_release_run,moved_pin))
	$(call expect_failure,the eighth M7 band closed against release 1.1's abstract,$(ABSTRACT_FAILURES_DIR)/release_closed_band.log,^abstract_release_check: M7 openings .*not open as in the base.*FAIL$$,$(call abstract_release_run,closed_band))
	@$(ABSTRACT_BAD) widen $(HANDOFF_DIR)/unst_bpu.lef 0.054 $(ABSTRACT_FAILURES_DIR)/wider.lef
	$(call expect_failure,outline 0.054 um wider against release 1.1's abstract,$(ABSTRACT_FAILURES_DIR)/release_wider.log,^abstract_release_check: size .*the base is .*FAIL$$,$(call abstract_release_run,wider))

# An obstruction that differs inside the outline passes, and the check names it. Here the M2
# obstruction ends 0.5 um short of the east edge.
ABSTRACT_OBSTRUCTION := $(ABSTRACT_FAILURES_DIR)/trimmed_m2
abstract_release_obstruction: $(HANDOFF_DIR)/unst_bpu.lef $(ABSTRACT_BASE_LEF)
	@mkdir -p $(ABSTRACT_FAILURES_DIR)
	@$(ABSTRACT_BAD) trim_obstruction $< M2 0.5 $(ABSTRACT_OBSTRUCTION).lef
	@if ! $(CHECK_MAKE) $(call abstract_release_run,trimmed_m2) > $(ABSTRACT_OBSTRUCTION).log 2>&1; then \
		tail -n 15 $(ABSTRACT_OBSTRUCTION).log; \
		echo "check_failures: M2 obstruction trimmed against release 1.1's abstract: the check failed  FAIL"; exit 1; \
	elif grep -q "^abstract_release_check: obstruction M2 " $(ABSTRACT_OBSTRUCTION).log \
		&& grep -q "^abstract_release_check: PASS, .*obstructions differ on 1 layer (M2)$$" $(ABSTRACT_OBSTRUCTION).log; then \
		echo "check_failures: M2 obstruction trimmed against release 1.1's abstract:" \
			"$$(grep -m 1 '^abstract_release_check: obstruction M2 ' $(ABSTRACT_OBSTRUCTION).log | tr -s ' ')  PASS"; \
	else \
		tail -n 15 $(ABSTRACT_OBSTRUCTION).log; \
		echo "check_failures: M2 obstruction trimmed against release 1.1's abstract: passed without naming the difference  FAIL"; exit 1; \
	fi
