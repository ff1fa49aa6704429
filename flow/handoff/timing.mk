# Liberty models of the block for every mode and corner, and their check in a small top

# Constraints without port drivers
# The models are written from each mode's hand-off constraints without their
# driving cells, which the model writer would count into every arc.
TIMING_SDC_DIR ?= $(HANDOFF_DIR)/sdc
TIMING_SDC := $(HANDOFF_MODES:%=$(TIMING_SDC_DIR)/%_no_drivers.sdc)

$(TIMING_SDC): $(TIMING_SDC_DIR)/%_no_drivers.sdc: $(TIMING_SDC_DIR)/%.sdc
	@awk '/^[ \t]*set_driving_cell/ { if (/\\$$/) { print "hand-off: " FILENAME " line " FNR " continues a set_driving_cell" > "/dev/stderr"; exit 1 } next } { print }' \
		$< > $@.new || { rm -f $@.new; exit 1; }
	@if grep -n set_driving_cell $@.new; then rm -f $@.new; echo "hand-off: $< keeps a driving cell"; exit 1; fi
	@mv $@.new $@
	@echo "hand-off: $@"

# Models
# One session a mode and corner, with that corner's cells only.
TIMING_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/unst_bpu_$(mode)_$(corner).lib))
HANDOFF_VIEWS += $(TIMING_MODELS)
handoff_views: $(TIMING_MODELS)

# $(call timing_model,MODE,CORNER)
define timing_model
$(HANDOFF_DIR)/unst_bpu_$(1)_$(2).lib: $(HANDOFF_DIR)/unst_bpu_$(1)_$(2).lib.sha256
	$$(call handoff_run,timing_model,timing_model_$(1)_$(2),MODE=$(1) CORNER=$(2) \
		SDC_FILE=$(TIMING_SDC_DIR)/$(1)_no_drivers.sdc MODEL_FILE=$$@.new)
	@mv $$@.new $$@

$(HANDOFF_DIR)/unst_bpu_$(1)_$(2).lib.sha256: $(HANDOFF_LAYOUT_DB) $(HANDOFF_DIR)/unst_bpu_$(2).spef \
		$(TIMING_SDC_DIR)/$(1)_no_drivers.sdc $(MACRO_VIEWS) FORCE
	$$(call stamp,$(HANDOFF_LAYOUT_DB) $(HANDOFF_DIR)/unst_bpu_$(2).spef $(TIMING_SDC_DIR)/$(1)_no_drivers.sdc \
		flow/handoff/timing_model.tcl $(MACRO_VIEWS))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# Context check
# Each model stands in a top that passes every port straight through, under
# the block's port budgets, and its ports' timing is compared with the flat
# timing of the final netlist on its extraction, mode by mode and corner by
# corner. Both sessions of a pair time in OpenSTA, the sign-off timer, since
# the router's timer reads output budgets and reconvergent inputs otherwise.
# Each pair runs its two sessions in turn, four pairs at a time, with one
# thread each. The sessions read the SEQ copies of the constraints check.
CONTEXT_DIR ?= $(HANDOFF_DIR)/checks/context
CONTEXT_MODES ?= $(HANDOFF_MODES)
CONTEXT_CORNERS ?= $(HANDOFF_CORNERS)
CONTEXT_WRAPPER := $(HANDOFF_DIR)/checks/context/unst_bpu_context.v
CONTEXT_TIMER ?= $(SDC_CHECK_TIMER)
CONTEXT_TIMEOUT := 600
# The failure demonstration gives every mode the model of another corner.
CONTEXT_MODEL_CORNER ?=
context_model = $(HANDOFF_DIR)/unst_bpu_$(1)_$(or $(CONTEXT_MODEL_CORNER),$(2)).lib
CONTEXT_PAIRS := $(foreach mode,$(CONTEXT_MODES),$(CONTEXT_CORNERS:%=$(mode)_%))

.PHONY: context_check context_check_wrong_corner
handoff_checks: context_check
handoff_failures: context_check_wrong_corner

$(CONTEXT_WRAPPER): $(HANDOFF_DIR)/unst_bpu.v flow/handoff/checks/context_wrapper.tcl
	@mkdir -p $(@D)
	@tclsh flow/handoff/checks/context_wrapper.tcl $< $@

# One pair: sh -c CONTEXT_SESSIONS pair MODE CORNER runs the flat session and
# then the model's, and leaves the exit status beside their logs.
CONTEXT_SESSIONS = pair=$(CONTEXT_DIR)/$$1_$$2; rm -rf $$pair; mkdir -p $$pair; \
	$(HANDOFF_ENV) SEQ_DIR=$(SDC_CHECK_SEQ_DIR) MODE=$$1 CORNER=$$2 CONTEXT_DIR=$$pair \
		NETLIST=$(HANDOFF_DIR)/unst_bpu.v SPEF_FILE=$(HANDOFF_DIR)/unst_bpu_$$2.spef \
		SDC_FILE=$(TIMING_SDC_DIR)/$$1_no_drivers.sdc \
		timeout $(CONTEXT_TIMEOUT) $(CONTEXT_TIMER) flow/handoff/checks/context_flat.tcl > $$pair/flat.log 2>&1 \
	&& MODE=$$1 CORNER=$$2 CONTEXT_DIR=$$pair MODEL_FILE=$(call context_model,$$1,$$2) WRAPPER=$(CONTEXT_WRAPPER) \
		timeout $(CONTEXT_TIMEOUT) $(CONTEXT_TIMER) flow/handoff/checks/context_check.tcl > $$pair/check.log 2>&1; \
	echo $$? > $$pair/status

# $(call context_verdict,MODE,CORNER) prints a pair's lines and counts it if it failed
define context_verdict
	pair=$(CONTEXT_DIR)/$(1)_$(2); \
	grep -h "^context_check" $$pair/flat.log $$pair/check.log 2>/dev/null; \
	status=$$(cat $$pair/status 2>/dev/null || echo none); \
	if [ "$$status" != 0 ] || ! tail -n 1 $$pair/check.log | grep -q "^context_check $(1) $(2): PASS,"; then \
		tail -n 1 $$pair/check.log 2>/dev/null | grep -q "^context_check $(1) $(2): FAIL," || { \
			tail -n 5 $$pair/flat.log $$pair/check.log 2>/dev/null; \
			echo "context_check $(1) $(2): FAIL, a session stopped with exit $$status, see $$pair"; }; \
		failed=$$((failed + 1)); \
	fi;
endef

CONTEXT_INPUTS = $(CONTEXT_WRAPPER) $(HANDOFF_DIR)/unst_bpu.v $(SDC_CHECK_SEQ_COPIES) \
	$(CONTEXT_CORNERS:%=$(HANDOFF_DIR)/unst_bpu_%.spef) \
	$(foreach mode,$(CONTEXT_MODES),$(TIMING_SDC_DIR)/$(mode)_no_drivers.sdc \
		$(foreach corner,$(CONTEXT_CORNERS),$(call context_model,$(mode),$(corner))))

context_check: $(CONTEXT_INPUTS)
	@for input in $(CONTEXT_INPUTS); do \
		test -s $$input || { echo "context_check: $$input is missing  FAIL"; echo "context_check: FAIL, cannot run"; exit 1; }; \
	done
	@test -n "$(SDC_CHECK_SEQ_COPIES)" || { echo "context_check: no SEQ library copies  FAIL"; echo "context_check: FAIL, cannot run"; exit 1; }
	@mkdir -p $(CONTEXT_DIR)
	@for pair in $(CONTEXT_PAIRS); do echo $${pair%_*} $${pair##*_}; done \
		| xargs -P 4 -L 1 sh -c '$(CONTEXT_SESSIONS)' pair
	@failed=0; \
	$(foreach mode,$(CONTEXT_MODES),$(foreach corner,$(CONTEXT_CORNERS),$(call context_verdict,$(mode),$(corner)))) \
	pairs=$(words $(CONTEXT_PAIRS)); \
	if [ $$failed -ne 0 ]; then \
		echo "context_check: FAIL, $$failed of $$pairs modes and corners differ from the flat timing"; exit 1; \
	fi; \
	echo "context_check: PASS, $$pairs modes and corners agree with the flat timing, tables in $(CONTEXT_DIR)"

# The fast models against the slow flat timing of the functional mode
CONTEXT_WRONG_CORNER := $(CONTEXT_DIR)/wrong_corner
context_check_wrong_corner: $(HANDOFF_DIR)/unst_bpu_func_fast.lib
	@mkdir -p $(CONTEXT_WRONG_CORNER)
	$(call expect_failure,fast model against slow flat timing,$(CONTEXT_WRONG_CORNER).log,^context_check func slow: FAIL. [0-9]* rows looser,\
		context_check CONTEXT_DIR=$(CONTEXT_WRONG_CORNER) CONTEXT_MODES=func CONTEXT_CORNERS=slow CONTEXT_MODEL_CORNER=fast)
