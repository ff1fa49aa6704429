# Testbench at release 1.2's core_clk period

.PHONY: bench_1176

BENCH_1176_DIR := $(BUILD)/bench_1176
BENCH_1176_PERIOD_NS := 1.1765

# The sign-off command adds the first clock's period to every run, so the bench runs from copies of
# the design file and the configuration with core_clk at 1176 ps. Nothing else in them changes.
bench_1176:
	@mkdir -p $(BENCH_1176_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		clock = design["clocks"][0]; assert clock["port"] == "core_clk", clock; \
		clock["period_ns"] = clock["target_ns"] = float(sys.argv[1]); \
		json.dump(design, open(sys.argv[2], "w"), indent=1)' $(BENCH_1176_PERIOD_NS) $(BENCH_1176_DIR)/design.json
	sed 's|^design = "design.json"$$|design = "$(BENCH_1176_DIR)/design.json"|' $(SIGNOFF_CONFIG) \
		> $(BENCH_1176_DIR)/$(notdir $(SIGNOFF_CONFIG))
	@grep -q '^design = "$(BENCH_1176_DIR)/design.json"$$' $(BENCH_1176_DIR)/$(notdir $(SIGNOFF_CONFIG)) \
		|| { echo "bench_1176: no design line in $(SIGNOFF_CONFIG) to point at the copy  FAIL"; exit 1; }
	signoff run $(BENCH_1176_DIR)/$(notdir $(SIGNOFF_CONFIG)) --only bench --out $(BUILD)/signoff_runs/bench_1176 -j 4

CLEAN_DIRS += $(BENCH_1176_DIR)
