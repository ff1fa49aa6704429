# Directed fault tests: an error and its clear in one core cycle, and the TAP's BIST result after trst_n

.PHONY: fault_tests fault_test fault_failures

FAULT_TESTS := error_clear bist_trst
FAULT_TESTS_DIR := $(BUILD)/fault_tests
FAULT_RTL = $(RTL_FILES)
FAULT_TEST_TIMEOUT := 60
CLEAN_DIRS += $(FAULT_TESTS_DIR)

# every test runs, and the target fails if any of them does
fault_tests:
	@status=0; \
	for test in $(FAULT_TESTS); do \
		$(MAKE) --no-print-directory fault_test FAULT_TEST=$$test || status=1; \
	done; \
	exit $$status

# One test. It passes only when every case line passes, the simulator exits 0 and the log ends
# with the test's own count of its cases.
fault_test: $(CHECK_CELLS)
	@test -n "$(FAULT_TEST)" && test -f tests/faults/$(FAULT_TEST)_tb.sv \
		|| { echo "fault_tests: no test named '$(FAULT_TEST)'  FAIL"; exit 1; }
	@mkdir -p $(FAULT_TESTS_DIR)
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELLS) $(FAULT_RTL) tests/faults/$(FAULT_TEST)_tb.sv \
		> $(FAULT_TESTS_DIR)/$(FAULT_TEST).f
	@log=$(FAULT_TESTS_DIR)/$(FAULT_TEST).log; \
	timeout $(FAULT_TEST_TIMEOUT) $(SIM) $(SIM_CHECK_OPTIONS) -f $(FAULT_TESTS_DIR)/$(FAULT_TEST).f \
		--top $(FAULT_TEST)_tb > $$log 2>&1; status=$$?; \
	grep -e "^FAULT TEST PASS " -e "^FAULT TEST FAIL " -e "^  also: " $$log; \
	cases=$$(grep -c -e "^FAULT TEST PASS " -e "^FAULT TEST FAIL " $$log); \
	failures=$$(grep -c "^FAULT TEST FAIL " $$log); \
	last=$$(grep "^FAULT TEST " $$log | tail -n 1); \
	counted="FAULT TEST END $(FAULT_TEST): $$cases cases, $$((cases - failures)) passed, $$failures failed"; \
	where="$(FAULT_TEST) at $(LEVEL)"; \
	if [ "$$last" != "$$counted" ]; then \
		tail -n 15 $$log; echo "fault_tests: $$where stopped with exit $$status and without its final line, see $$log  FAIL"; exit 1; \
	elif [ $$failures -gt 0 ]; then \
		echo "fault_tests: $$where: $$failures of $$cases cases failed  FAIL"; exit 1; \
	elif [ $$status -ne 0 ] || [ $$cases -eq 0 ]; then \
		tail -n 15 $$log; echo "fault_tests: $$where: exit $$status with $$cases cases, see $$log  FAIL"; exit 1; \
	fi; \
	echo "fault_tests: $$where: $$cases cases passed  PASS"

# Both tests on a copy of the RTL with the two faults put back by before_mend.patch. Exactly the
# cases of the two faults must fail there, and every other case must pass.
FAULT_FAILURES_DIR := $(BUILD)/fault_failures
FAULT_BEFORE_PATCH ?= tests/faults/before_mend.patch
FAULT_EXPECTED := bist_trst:trst_done_taken_late bist_trst:trst_fail_flag_late error_clear:clear_u1_same_cycle
CLEAN_DIRS += $(FAULT_FAILURES_DIR)

fault_failures: $(CHECK_CELLS)
	@rm -rf $(FAULT_FAILURES_DIR) && mkdir -p $(FAULT_FAILURES_DIR)
	@cp --parents $(RTL_FILES) $(FAULT_FAILURES_DIR)/
	@patch -s -p1 -d $(FAULT_FAILURES_DIR) < $(FAULT_BEFORE_PATCH) \
		|| { echo "fault_failures: the RTL before the mends could not be made  FAIL"; exit 1; }
	@for test in $(FAULT_TESTS); do \
		if $(MAKE) --no-print-directory fault_test FAULT_TEST=$$test FAULT_TESTS_DIR=$(FAULT_FAILURES_DIR)/$$test \
			FAULT_RTL="$(addprefix $(FAULT_FAILURES_DIR)/,$(RTL_FILES))" > $(FAULT_FAILURES_DIR)/$$test.out 2>&1; then \
			echo "fault_failures: $$test at $(LEVEL) passed on the RTL before the mends  FAIL"; exit 1; \
		fi; \
	done
	@failed=$$(for test in $(FAULT_TESTS); do \
		grep "^FAULT TEST FAIL " $(FAULT_FAILURES_DIR)/$$test/$$test.log | sed "s/^FAULT TEST FAIL \([^:]*\):.*/$$test:\1/"; \
		done | sort | tr '\n' ' ' | sed 's/ $$//'); \
	if [ "$$failed" = "$(FAULT_EXPECTED)" ]; then \
		echo "fault_failures: PASS, on the RTL before the mends at $(LEVEL) exactly these cases failed: $$failed"; \
	else \
		echo "fault_failures: at $(LEVEL) the cases '$$failed' failed, expected '$(FAULT_EXPECTED)'  FAIL"; exit 1; \
	fi

# own checks and their bad inputs
checks: fault_tests
check_failures: fault_failures
