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

# The block drops into release 1.2's place, so its abstract must hold the same pins and shapes as
# the one written from release 1.1's layout, which make release_rebuild builds. Obstructions inside
# may differ from 2.0 on, which this comparison does not yet allow for.
ABSTRACT_BASE_DIR := $(HANDOFF_DIR)/release_1.1
ABSTRACT_BASE_LEF := $(ABSTRACT_BASE_DIR)/unst_bpu.lef

.PHONY: abstract_release_check abstract_release_failure
handoff_checks: abstract_release_check
handoff_failures: abstract_release_failure

$(ABSTRACT_BASE_LEF): $(ABSTRACT_BASE_LEF).sha256
	$(call handoff_run,abstract,abstract_1.1,HANDOFF_DIR=$(ABSTRACT_BASE_DIR) LAYOUT_DB=$(RELEASE_SRC)/build/pnr/fill.odb)

$(ABSTRACT_BASE_LEF).sha256: FORCE
	$(call stamp,$(RELEASE_SRC)/build/pnr/fill.odb flow/handoff/abstract.tcl)

abstract_release_check: $(ABSTRACT_CHECK_LEF) $(ABSTRACT_BASE_LEF)
	@python3 flow/handoff/checks/lef_same.py $(ABSTRACT_BASE_LEF) $(ABSTRACT_CHECK_LEF)

# The copy with core_clk moved by one track, from the abstract check's bad inputs
abstract_release_failure: abstract_check_failures $(ABSTRACT_BASE_LEF)
	$(call expect_failure,core_clk moved by one M5 track against release 1.1's abstract,$(ABSTRACT_FAILURES_DIR)/release_moved_pin.log,^abstract_release_check: .*pin core_clk differs.*FAIL$$,abstract_release_check ABSTRACT_CHECK_LEF=$(ABSTRACT_FAILURES_DIR)/moved_pin.lef)
