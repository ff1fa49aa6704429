# Directed fault tests: an error and its clear in one core cycle, and the TAP's BIST result after trst_n

.PHONY: fault_tests fault_test

FAULT_TESTS := error_clear bist_trst
FAULT_TESTS_DIR := $(BUILD)/fault_tests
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
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELLS) $(RTL_FILES) tests/faults/$(FAULT_TEST)_tb.sv \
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
