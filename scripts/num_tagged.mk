# Bench and synthesis runs at another legal NUM_TAGGED, given to the RTL by the define BPU_NUM_TAGGED

.PHONY: num_tagged num_tagged_failures

NUM_TAGGED_RUN ?=
NUM_TAGGED_LEGAL := 8 9 10
NUM_TAGGED_DIR := $(BUILD)/num_tagged/$(NUM_TAGGED_RUN)
NUM_TAGGED_SDC ?= $(SYNTH_SDC)
NUM_TAGGED_TIMEOUT := 120
NUM_TAGGED_SUMMARY := $(NUM_TAGGED_DIR)/summary.txt
CLEAN_DIRS += $(BUILD)/num_tagged

# bench runs, files and clock as sign-off takes them from the design description
NUM_TAGGED_TESTS ?= $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; \
	print(" ".join(run[1:].replace(" +", ",") for run in bench["plusargs"]))')
NUM_TAGGED_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
NUM_TAGGED_BENCH = $(filter-out $(CHECK_MACRO_MODELS),\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
NUM_TAGGED_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
NUM_TAGGED_WORKLOAD = $(firstword $(filter test=workload%,$(NUM_TAGGED_TESTS)))

num_tagged:
	@case " $(NUM_TAGGED_LEGAL) " in *" $(NUM_TAGGED_RUN) "*) ;; \
		*) echo "num_tagged: NUM_TAGGED_RUN=$(NUM_TAGGED_RUN) is not one of $(NUM_TAGGED_LEGAL)  FAIL"; exit 1;; esac

# The simulator takes the level's defines as well, so a level that sets the table count would
# give the bench two values. The runs start from the ten-table level.
	@test -z "$(filter BPU_NUM_TAGGED=%,$(RTL_DEFINES))" \
		|| { echo "num_tagged: LEVEL=$(LEVEL) sets $(filter BPU_NUM_TAGGED=%,$(RTL_DEFINES)) already  FAIL"; exit 1; }
	@test -n "$(NUM_TAGGED_WORKLOAD)" && test -n "$(NUM_TAGGED_TOP)" && test -n "$(NUM_TAGGED_PERIOD)" \
		|| { echo "num_tagged: no workload run, bench top or clock period in design.json  FAIL"; exit 1; }
	@for input in $(MACRO_VIEWS) $(NUM_TAGGED_SDC); do test -f $$input \
		|| { echo "num_tagged: $$input is missing (make views gives the macro views)  FAIL"; exit 1; }; done
	@git rev-parse HEAD > /dev/null 2>&1 || { echo "num_tagged: no git commit here to record with the run  FAIL"; exit 1; }

# Constraints that name a tagged table beyond the build's last one would find nothing.
	@last=$$(($(lastword $(NUM_TAGGED_LEGAL)) - 1)); for index in $$(seq $(NUM_TAGGED_RUN) $$last); do \
		if grep -n "tage_t$$index\b" $(NUM_TAGGED_SDC); then \
			echo "num_tagged: the constraints name table $$index, which NUM_TAGGED=$(NUM_TAGGED_RUN) leaves out  FAIL"; exit 1; \
		fi; done

# run folder, with the commit and the tree's state
	@rm -rf $(NUM_TAGGED_DIR) && mkdir -p $(NUM_TAGGED_DIR)/sim $(NUM_TAGGED_DIR)/syn
	@{ echo "commit $$(git rev-parse HEAD)"; git status --short; } > $(NUM_TAGGED_DIR)/commit.txt
	@echo "num_tagged $(NUM_TAGGED_RUN): RTL of rtl/ with BPU_NUM_TAGGED=$(NUM_TAGGED_RUN)" | tee $(NUM_TAGGED_SUMMARY)

# bench runs
	@tclsh checks/cell_models.tcl $(CHECK_KIT_MODELS) $(NUM_TAGGED_DIR)/sim/cells.v > $(NUM_TAGGED_DIR)/sim/cells.log 2>&1 \
		|| { cat $(NUM_TAGGED_DIR)/sim/cells.log; echo "num_tagged: no cell models  FAIL"; exit 1; }
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(NUM_TAGGED_DIR)/sim/cells.v $(RTL_FILES) $(NUM_TAGGED_BENCH) \
		> $(NUM_TAGGED_DIR)/sim/files.f
	@for run in $(NUM_TAGGED_TESTS); do \
		log="$(NUM_TAGGED_DIR)/sim/$$run.log"; \
		timeout $(NUM_TAGGED_TIMEOUT) $(SIM) $(SIM_CHECK_OPTIONS) $(call sim_define,BPU_NUM_TAGGED,$(NUM_TAGGED_RUN)) \
			-f $(NUM_TAGGED_DIR)/sim/files.f --top $(NUM_TAGGED_TOP) \
			+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(NUM_TAGGED_PERIOD) > "$$log" 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 "$$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$$log"; then \
			echo "num_tagged $(NUM_TAGGED_RUN): $$run: PASS"; \
		else \
			echo "num_tagged $(NUM_TAGGED_RUN): $$run: FAIL, exit $$status, $$(grep -m 1 'BENCH FAIL' "$$log" || tail -n 1 "$$log")"; \
		fi | tee -a $(NUM_TAGGED_SUMMARY); \
	done

# bench figures
	@for run in $(NUM_TAGGED_TESTS); do \
		grep "^FIGURE\|^INFO stuck bit" "$(NUM_TAGGED_DIR)/sim/$$run.log" | sed "s/^/num_tagged $(NUM_TAGGED_RUN): $$run: /"; \
	done | tee -a $(NUM_TAGGED_SUMMARY)
	@for figure in fetch_rate_pct update_rate_pct response_latency_max redirect_restart_max; do \
		grep -q "^FIGURE $$figure " "$(NUM_TAGGED_DIR)/sim/$(NUM_TAGGED_WORKLOAD).log" \
		|| echo "num_tagged $(NUM_TAGGED_RUN): $(NUM_TAGGED_WORKLOAD) printed no $$figure: FAIL" | tee -a $(NUM_TAGGED_SUMMARY); \
	done

# synthesis
	@echo "num_tagged $(NUM_TAGGED_RUN): synthesis in $(NUM_TAGGED_DIR)/syn"
	@$(call synthesize,$(NUM_TAGGED_DIR)/syn,$(CELL_LIBS) $(MACRO_VIEWS),$(NUM_TAGGED_SDC),$(RTL_FILES),BPU_NUM_TAGGED=$(NUM_TAGGED_RUN))
	@awk '$$1 == "cells" || $$1 == "registers" || $$1 == "area" {print "num_tagged $(NUM_TAGGED_RUN): synthesis " $$0}' \
		$(NUM_TAGGED_DIR)/syn/results.txt | tee -a $(NUM_TAGGED_SUMMARY)
	@awk '$(foreach macro,$(MACROS),$$3 == "$(macro)" ||) 0 {count += $$1; area += $$2} \
		END {printf "num_tagged $(NUM_TAGGED_RUN): synthesis macros %d, macro area %.3f\n", count, area}' \
		$(NUM_TAGGED_DIR)/syn/cells.txt | tee -a $(NUM_TAGGED_SUMMARY)
	@test $$(grep -c ": synthesis \(cells\|area\|macros\) " $(NUM_TAGGED_SUMMARY)) -eq 3 \
		|| { echo "num_tagged $(NUM_TAGGED_RUN): no cell count or area in $(NUM_TAGGED_DIR)/syn  FAIL"; exit 1; }

# verdict
	@failures=$$(grep -c ": FAIL" $(NUM_TAGGED_SUMMARY)); \
	if [ $$failures -ne 0 ]; then echo "num_tagged $(NUM_TAGGED_RUN): FAIL, $$failures failures"; exit 1; fi
	@echo "num_tagged $(NUM_TAGGED_RUN): PASS, $(words $(NUM_TAGGED_TESTS)) bench runs and the synthesis"

# Failure demonstrations, each in a folder of its own so that no real run is emptied
NUM_TAGGED_FAILURES := $(BUILD)/num_tagged/failures
NUM_TAGGED_FAILURE_RUN = num_tagged NUM_TAGGED_DIR=$(NUM_TAGGED_FAILURES)/$(1) $(2)
comma := ,

num_tagged_failures:
	@rm -rf $(NUM_TAGGED_FAILURES) && mkdir -p $(NUM_TAGGED_FAILURES)
	$(call expect_failure,NUM_TAGGED of 7,$(NUM_TAGGED_FAILURES)/seven.log,^num_tagged: NUM_TAGGED_RUN=7 is not one of,\
		$(call NUM_TAGGED_FAILURE_RUN,seven,NUM_TAGGED_RUN=7))
	$(call expect_failure,the eight-table level at 9 tables,$(NUM_TAGGED_FAILURES)/level.log,^num_tagged: LEVEL=unst_bpu_t8 sets BPU_NUM_TAGGED=8 already,\
		$(call NUM_TAGGED_FAILURE_RUN,level,NUM_TAGGED_RUN=9 LEVEL=unst_bpu_t8))
	@{ cat constraints/func.sdc; echo "set_dont_touch [get_cells -hierarchical *u_tage_t9]"; } \
		> $(NUM_TAGGED_FAILURES)/table_nine.sdc
	$(call expect_failure,constraints on table 9 at 9 tables,$(NUM_TAGGED_FAILURES)/table_nine.log,name table 9,\
		$(call NUM_TAGGED_FAILURE_RUN,table_nine,NUM_TAGGED_RUN=9 NUM_TAGGED_SDC="$(NUM_TAGGED_FAILURES)/table_nine.sdc $(MACRO_LEAD_SDC)"))
	$(call expect_failure,stuck bit in table 9 at 9 tables,$(NUM_TAGGED_FAILURES)/stuck.log,test=bist_fault.*: FAIL,\
		$(call NUM_TAGGED_FAILURE_RUN,stuck,NUM_TAGGED_RUN=9 NUM_TAGGED_TESTS="test=workload$(comma)seed=1 test=bist_fault$(comma)stuck_instance=u_tage_t9"))
	@echo "num_tagged_failures: PASS, every bad input failed the run"
