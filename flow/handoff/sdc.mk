# Hand-off constraints, one SDC a mode with its reference pins written out, and their check

HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/sdc/%.sdc)
HANDOFF_VIEWS += $(HANDOFF_SDC)

.PHONY: sdc_check sdc_check_failures
handoff_views: $(HANDOFF_SDC)
handoff_checks: sdc_check
handoff_failures: sdc_check_failures

# The generator is mostly one thread of reads and reports.
$(HANDOFF_SDC): override PNR_THREADS = 1
$(HANDOFF_SDC): $(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_DIR)/sdc/%.sdc.sha256
	$(call handoff_run,sdc,sdc_$*,MODE=$* HELPER=$(SIGNOFF_SDC_HELPER))

$(HANDOFF_SDC:%=%.sha256): $(HANDOFF_DIR)/sdc/%.sdc.sha256: $(HANDOFF_LAYOUT_DB) $(HANDOFF_SPEF) $(MACRO_VIEWS) FORCE
	$(call stamp,constraints/$*.sdc flow/handoff/sdc.tcl $(SIGNOFF_SDC_HELPER) $(HANDOFF_LAYOUT_DB) $(HANDOFF_SPEF) $(MACRO_VIEWS))

# Check
# Each mode and corner is timed in a session of its own, four at a time, with
# one thread each. The sessions read copies of the kit's SEQ libraries without
# the clock gates' arc conditions, as sign-off does.
SDC_CHECK_DIR ?= $(HANDOFF_DIR)/checks/sdc
SDC_CHECK_SDC_DIR ?= $(HANDOFF_DIR)/sdc
SDC_CHECK_NETLIST ?= $(HANDOFF_DIR)/unst_bpu.v
SDC_CHECK_PARASITICS_DIR ?= $(HANDOFF_DIR)
SDC_CHECK_MODES ?= $(HANDOFF_MODES)
SDC_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
# The check times in OpenSTA, sign-off's timer. The router's own timer read
# slacks up to 19 ps apart from sign-off's on the same netlist and parasitics
# (tools/README.rst).
SDC_CHECK_TIMER ?= sta -no_splash -no_init -threads 1 -exit
SDC_CHECK_TIMEOUT := 600
SDC_CHECK_TOLERANCE_PS := 1

SDC_CHECK_SEQ_DIR := $(HANDOFF_DIR)/checks/sdc/liberty
SDC_CHECK_SEQ_LIBS := $(foreach process,SS TT FF,$(foreach vt,RVT LVT SLVT,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_*.lib*)))))
SDC_CHECK_SEQ_COPIES := $(addprefix $(SDC_CHECK_SEQ_DIR)/,$(patsubst %.gz,%,$(notdir $(SDC_CHECK_SEQ_LIBS))))

$(SDC_CHECK_SEQ_COPIES) &: $(SDC_CHECK_SEQ_LIBS) flow/handoff/checks/sdc_liberty.tcl
	@mkdir -p $(SDC_CHECK_SEQ_DIR)
	@tclsh flow/handoff/checks/sdc_liberty.tcl $(SDC_CHECK_SEQ_DIR) $(SDC_CHECK_SEQ_LIBS) > $(SDC_CHECK_SEQ_DIR)/copies.log 2>&1 \
		|| { cat $(SDC_CHECK_SEQ_DIR)/copies.log; echo "sdc_check: FAIL, cannot copy the SEQ libraries"; exit 1; }

# One session: sh -c SESSION session MODE CORNER
SDC_CHECK_SESSION = MODE=$$1 CORNER=$$2 SDC_FILE=$(SDC_CHECK_SDC_DIR)/$$1.sdc NETLIST=$(SDC_CHECK_NETLIST) \
	SPEF=$(SDC_CHECK_PARASITICS_DIR)/unst_bpu_$$2.spef RESULT=$(SDC_CHECK_DIR)/$$1_$$2.tsv \
	SIGNOFF_TIMING=$(HANDOFF_SIGNOFF_OUT)/timing SEQ_DIR=$(SDC_CHECK_SEQ_DIR) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(BUILD)/views \
	timeout $(SDC_CHECK_TIMEOUT) $(SDC_CHECK_TIMER) flow/handoff/checks/sdc_check.tcl > $(SDC_CHECK_DIR)/$$1_$$2.log 2>&1; \
	grep "^sdc_check" $(SDC_CHECK_DIR)/$$1_$$2.log | grep -v ": done$$"; true

sdc_check: override PNR_THREADS = 1
sdc_check: $(SDC_CHECK_SEQ_COPIES)
	@$(call need,sdc_check,$(SDC_CHECK_MODES:%=$(SDC_CHECK_SDC_DIR)/%.sdc) $(SDC_CHECK_NETLIST) \
		$(SDC_CHECK_CORNERS:%=$(SDC_CHECK_PARASITICS_DIR)/unst_bpu_%.spef) $(HANDOFF_SIGNOFF_OUT)/report.json $(MACRO_VIEWS))
	@mkdir -p $(SDC_CHECK_DIR)
	@rm -f $(SDC_CHECK_DIR)/*.tsv
	@echo "sdc_check: $(SDC_CHECK_SDC_DIR) with $(SDC_CHECK_NETLIST) against $(HANDOFF_SIGNOFF_OUT)/report.json"
	@for mode in $(SDC_CHECK_MODES); do for corner in $(SDC_CHECK_CORNERS); do echo $$mode $$corner; done; done \
		| xargs -P 4 -L 1 sh -c '$(SDC_CHECK_SESSION)' session
	@tclsh flow/handoff/checks/sdc_compare.tcl $(HANDOFF_SIGNOFF_OUT)/report.json $(SDC_CHECK_DIR) \
		"$(SDC_CHECK_MODES)" "$(SDC_CHECK_CORNERS)" $(SDC_CHECK_TOLERANCE_PS) $(SDC_CHECK_NETLIST) \
		$(HANDOFF_SIGNOFF_OUT)/layout/final.v > $(SDC_CHECK_DIR)/compare.log 2>&1; \
		status=$$?; cat $(SDC_CHECK_DIR)/compare.log; \
		if [ $$status -ne 0 ] || ! tail -n 1 $(SDC_CHECK_DIR)/compare.log | grep -q "^sdc_check: PASS,"; then \
			tail -n 1 $(SDC_CHECK_DIR)/compare.log | grep -q "^sdc_check: FAIL," \
				|| echo "sdc_check: FAIL, the comparison stopped with exit $$status"; \
			exit 1; \
		fi

# Failure demonstrations on faulty copies of the functional constraints, timed
# at the slow corner alone
SDC_FAILURES_DIR := $(HANDOFF_DIR)/checks/sdc/failures
SDC_BAD := tclsh flow/handoff/checks/sdc_bad.tcl
# $(call sdc_bad_run,NAME) checks NAME/func.sdc in a folder of its own
sdc_bad_run = sdc_check SDC_CHECK_SDC_DIR=$(SDC_FAILURES_DIR)/$(1) SDC_CHECK_DIR=$(SDC_FAILURES_DIR)/$(1) \
	SDC_CHECK_MODES=func SDC_CHECK_CORNERS=slow

sdc_check_failures: $(SDC_CHECK_SDC_DIR)/func.sdc
	@mkdir -p $(SDC_FAILURES_DIR)/helper
	@cp constraints/func.sdc $(SDC_FAILURES_DIR)/helper/func.sdc
	$(call expect_failure,the constraints that source the budget helper,$(SDC_FAILURES_DIR)/helper.log,^sdc_check: func SS: .* calls source /opt/signoff/sdc.tcl  FAIL$$,$(call sdc_bad_run,helper))
	@$(SDC_BAD) missing $< core_clk $(SDC_FAILURES_DIR)/missing/func.sdc
	$(call expect_failure,a core_clk reference pin missing from the netlist,$(SDC_FAILURES_DIR)/missing.log,^sdc_check: func SS: .*_missing.*  FAIL$$,$(call sdc_bad_run,missing))
	@$(SDC_BAD) farthest $< $(SDC_CHECK_SDC_DIR)/func.reference core_clk $(SDC_FAILURES_DIR)/farthest/func.sdc
	$(call expect_failure,the core_clk register farthest from the mean as reference,$(SDC_FAILURES_DIR)/farthest.log,^sdc_check: func SS: core_clk reference .* ps from sign-off's .*FAIL$$,$(call sdc_bad_run,farthest))
	@echo "sdc_check_failures: PASS, the constraints check failed on each faulty copy"
