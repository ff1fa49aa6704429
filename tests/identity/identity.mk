# Identity checks of the bench, seen to fail at eight tables on an RTL with the ten-table identity

.PHONY: identity_failures identity_run

IDENTITY_DIR := $(BUILD)/identity_failures
IDENTITY_TABLES := 8
IDENTITY_TIMEOUT := 120
IDENTITY_RTL := $(addprefix $(IDENTITY_DIR)/,$(RTL_FILES))
CLEAN_DIRS += $(IDENTITY_DIR)

# ten-table identity, as release 2.1 sets it
IDENTITY_ID ?= 32'h4250_0A02
IDENTITY_IDCODE ?= 32'h2B5D_0001

# bench top, files and clock as sign-off takes them from the design description
IDENTITY_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
IDENTITY_BENCH = $(filter-out $(CHECK_MACRO_MODELS),\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
IDENTITY_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# $(call identity_line,TEST) is the first bench line of the design description that runs TEST
identity_line = $(shell python3 -c 'import json, sys; \
	runs = [line[1:].replace(" +", ",") for line in json.load(open("design.json"))["bench"]["plusargs"]]; \
	tests = lambda run: dict(word.split("=", 1) for word in run.split(",")).get("test", "").split("+"); \
	print(next((run for run in runs if sys.argv[1] in tests(run)), ""))' $(1))
IDENTITY_REGISTER_RUN = $(call identity_line,workload)
IDENTITY_TAP_RUN = $(call identity_line,tap)

# bench lines of the identity checks at eight tables against the ten-table values
IDENTITY_REGISTER_FAIL := BENCH FAIL register 00 against the model reads 42500a02, expected 42500802
IDENTITY_IDCODE_FAIL := BENCH FAIL IDCODE 2b5d0001 .*expected 2b5d2001
IDENTITY_PAUSE_FAIL := BENCH FAIL IDCODE through Pause-DR 2b5d0001

identity_failures: $(CHECK_CELLS)
	@test -n "$(if $(and $(BUILD),$(value expect_failure),$(CHECK_CELLS)),ready)" \
		|| { echo "identity_failures: no build folder, cell models or failure helper  FAIL"; exit 1; }
	@test -n "$(IDENTITY_REGISTER_RUN)" && test -n "$(IDENTITY_TAP_RUN)" && test -n "$(IDENTITY_TOP)" \
		&& test -n "$(IDENTITY_PERIOD)" \
		|| { echo "identity_failures: no workload or tap line, bench top or clock period in design.json  FAIL"; exit 1; }

# RTL copy with the ten-table identity and nothing else changed
	@rm -rf $(IDENTITY_DIR) && mkdir -p $(IDENTITY_DIR)/rtl $(IDENTITY_DIR)/sim
	@cp $(RTL_FILES) $(IDENTITY_DIR)/rtl/
	@sed -e "s/^\( *parameter logic \[31:0\] BPU_ID = \).*;/\1$(IDENTITY_ID);/" \
		-e "s/^\( *parameter logic \[31:0\] TAP_IDCODE = \).*;/\1$(IDENTITY_IDCODE);/" \
		rtl/bpu_pkg.sv > $(IDENTITY_DIR)/rtl/bpu_pkg.sv
	@diff rtl/bpu_pkg.sv $(IDENTITY_DIR)/rtl/bpu_pkg.sv > $(IDENTITY_DIR)/bpu_pkg.diff; \
		test "$$(grep -c '^>' $(IDENTITY_DIR)/bpu_pkg.diff)" -eq 2 \
		&& grep -q "^ *parameter logic \[31:0\] BPU_ID = $(IDENTITY_ID);" $(IDENTITY_DIR)/rtl/bpu_pkg.sv \
		&& grep -q "^ *parameter logic \[31:0\] TAP_IDCODE = $(IDENTITY_IDCODE);" $(IDENTITY_DIR)/rtl/bpu_pkg.sv \
		|| { cat $(IDENTITY_DIR)/bpu_pkg.diff; echo "identity_failures: the package copy does not change BPU_ID and TAP_IDCODE alone  FAIL"; exit 1; }
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELLS) $(IDENTITY_RTL) $(IDENTITY_BENCH) > $(IDENTITY_DIR)/sim/files.f

# bad inputs
	$(call expect_failure,ID register of ten tables at eight,$(IDENTITY_DIR)/register.log,^identity: $(IDENTITY_REGISTER_RUN): $(IDENTITY_REGISTER_FAIL),\
		identity_run IDENTITY_RUN=$(IDENTITY_REGISTER_RUN))
	$(call expect_failure,IDCODE of ten tables at eight,$(IDENTITY_DIR)/idcode.log,^identity: $(IDENTITY_TAP_RUN): $(IDENTITY_IDCODE_FAIL),\
		identity_run IDENTITY_RUN=$(IDENTITY_TAP_RUN))
	@echo "identity_failures: PASS, the ID register and the IDCODE checks failed on the ten-table identity"

# One bench line on the copy. It fails with the bench's identity lines, and with a line of its own
# when the run passes, stops without a BENCH FAIL line or fails on anything else.
identity_run:
	@test -n "$(IDENTITY_RUN)" || { echo "identity: no bench line given  FAIL"; exit 1; }
	@log="$(IDENTITY_DIR)/sim/$(IDENTITY_RUN).log"; \
	timeout $(IDENTITY_TIMEOUT) $(SIM) $(SIM_CHECK_OPTIONS) $(call sim_define,BPU_NUM_TAGGED,$(IDENTITY_TABLES)) \
		-f $(IDENTITY_DIR)/sim/files.f --top $(IDENTITY_TOP) \
		+$$(echo $(IDENTITY_RUN) | sed 's/,/ +/g') +period_ns=$(IDENTITY_PERIOD) > "$$log" 2>&1; status=$$?; \
	failures=$$(grep "^BENCH FAIL" "$$log" | grep -v "^BENCH FAIL [0-9]* errors$$"); \
	others=$$(echo "$$failures" | grep -v -e "^$(IDENTITY_REGISTER_FAIL)" -e "^$(IDENTITY_IDCODE_FAIL)" -e "^$(IDENTITY_PAUSE_FAIL)"); \
	if [ -z "$$failures" ] && [ $$status -eq 0 ] && [ "$$(tail -n 1 "$$log")" = "BENCH PASS" ]; then \
		echo "identity: $(IDENTITY_RUN): BENCH PASS"; exit 0; \
	elif [ -z "$$failures" ]; then \
		tail -n 15 "$$log"; echo "identity: $(IDENTITY_RUN): stopped with exit $$status and no BENCH FAIL line  FAIL"; exit 1; \
	elif [ -n "$$others" ]; then \
		echo "identity: $(IDENTITY_RUN): failed on another check, $$(echo "$$others" | head -n 1)  FAIL"; exit 1; \
	fi; \
	echo "$$failures" | sed "s/^/identity: $(IDENTITY_RUN): /"; exit 1
