# Digest of the base layers of the final layout, and its check against a rebuild

BASE_DIR := $(BUILD)/base
# The level names its digest (BASE_DIGEST), written at a release of new base layers from its layout
# of record. Release 1.1's stays in release 1.2's tree.
BASE_SCRIPT := flow/scripts/base_digest.py
BASE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
BASE_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
BASE_PYTHON := $(or $(PYTHON_EXE),python3) $(BASE_SCRIPT)
BASE_CHECK_DEF ?= $(PNR_DIR)/final.def
BASE_CHECK_DIR ?= $(BASE_DIR)/check

.PHONY: base_digest base_check base_check_moved base_check_strap base_check_unreadable

# The committed digest is written only by this target, never by the check.
base_digest: $(BASE_DIGEST)

$(BASE_DIGEST): $(BASE_DIR)/digest.sha256
	@mkdir -p $(@D)
	@$(BASE_PYTHON) write --def $(PNR_DIR)/final.def --lef $(BASE_TECH_LEF) --digest $@

$(BASE_DIR)/digest.sha256: $(PNR_DIR)/final.def FORCE
	$(call stamp,$(PNR_DIR)/final.def $(BASE_SCRIPT) $(BASE_TECH_LEF))

# The check has no prerequisites, so that it never starts a layout run, and fails on a missing
# DEF. It passes only on a clean exit whose last line is its PASS summary.
base_check:
	@mkdir -p $(BASE_CHECK_DIR)
	@echo "base_check: $(BASE_CHECK_DEF) against $(BASE_DIGEST)"
	@$(BASE_PYTHON) check --def $(BASE_CHECK_DEF) --lef $(BASE_TECH_LEF) --digest $(BASE_DIGEST) \
		$(addprefix --cell-lef ,$(BASE_CELL_LEFS)) > $(BASE_CHECK_DIR)/check.log 2>&1; \
	status=$$?; grep "^base_check" $(BASE_CHECK_DIR)/check.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(BASE_CHECK_DIR)/check.log | grep -q "^base_check: PASS,"; then \
		grep -q "^base_check: \(PASS\|FAIL\)," $(BASE_CHECK_DIR)/check.log || { tail -n 15 $(BASE_CHECK_DIR)/check.log; \
			echo "base_check: FAIL, the check stopped with exit $$status"; }; \
		if grep -q "^  cells" $(BASE_CHECK_DIR)/check.log; then \
			echo "base_check: the rebuilt cells of each differing row are listed in $(BASE_CHECK_DIR)/check.log"; fi; \
		exit 1; \
	fi

# Failure runs, each on a faulty copy of the final DEF. The copy's maker prints the group that the
# check must name.
BASE_FAILURES_DIR := $(BASE_DIR)/failures
BASE_MOVED_CELL := u_core.u_ckpt.u_clock_gate.u_icg
BASE_SITE_WIDTH := 54
BASE_STRAP_Y := 50080
BASE_M8_TRACK := 80
# $(call base_bad_run,NAME) checks NAME.def in a folder of its own
base_bad_run = base_check BASE_CHECK_DEF=$(BASE_FAILURES_DIR)/$(1).def BASE_CHECK_DIR=$(BASE_FAILURES_DIR)/$(1)


base_check_moved:
	@mkdir -p $(BASE_FAILURES_DIR)
	@$(BASE_PYTHON) spoil move $(PNR_DIR)/final.def $(BASE_FAILURES_DIR)/moved.def --cell $(BASE_MOVED_CELL) \
		--distance $(BASE_SITE_WIDTH) > $(BASE_FAILURES_DIR)/moved.group || { cat $(BASE_FAILURES_DIR)/moved.group; exit 1; }
	$(call expect_failure,$(BASE_MOVED_CELL) one site east,$(BASE_FAILURES_DIR)/moved.log,^base_check: $$(cat $(BASE_FAILURES_DIR)/moved.group): .*FAIL$$,$(call base_bad_run,moved))

base_check_strap:
	@mkdir -p $(BASE_FAILURES_DIR)
	@$(BASE_PYTHON) spoil wire $(PNR_DIR)/final.def $(BASE_FAILURES_DIR)/strap.def --layer M8 --at $(BASE_STRAP_Y) \
		--distance $(BASE_M8_TRACK) > $(BASE_FAILURES_DIR)/strap.group || { cat $(BASE_FAILURES_DIR)/strap.group; exit 1; }
	$(call expect_failure,the M8 strap at y $(BASE_STRAP_Y) one track north,$(BASE_FAILURES_DIR)/strap.log,^base_check: $$(cat $(BASE_FAILURES_DIR)/strap.group): .*FAIL$$,$(call base_bad_run,strap))

base_check_unreadable:
	@mkdir -p $(BASE_FAILURES_DIR)
	@$(BASE_PYTHON) spoil garble $(PNR_DIR)/final.def $(BASE_FAILURES_DIR)/unreadable.def --cell $(BASE_MOVED_CELL) \
		> $(BASE_FAILURES_DIR)/unreadable.group || { cat $(BASE_FAILURES_DIR)/unreadable.group; exit 1; }
	$(call expect_failure,a placement without its closing parenthesis,$(BASE_FAILURES_DIR)/unreadable.log,^base_check: FAIL. cannot read .* unreadable point,$(call base_bad_run,unreadable))

CLEAN_DIRS += $(BASE_DIR)
