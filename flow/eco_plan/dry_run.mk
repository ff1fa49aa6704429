# Dry run of a metal-only change on the spare cells of the final layout, and the ECO netlist. The
# release 1.2 change (CONTROL[3] and its identity on release 1.1) and the bad inputs that this plan
# and the ECO netlist check were seen to fail on stay in release 1.2's tree, where
# make -C build/release_1.2/src dry_run_failure eco_netlist_failure runs them again.

.PHONY: dry_run eco_netlist

DRY_RUN_NETLIST ?= $(BUILD)/pnr/final.v
DRY_RUN_DEF ?= $(BUILD)/pnr/final.def
DRY_RUN_SPARES ?= $(BUILD)/pnr/spares.tsv
DRY_RUN_CHANGE ?=
DRY_RUN_REPORT ?= $(BUILD)/eco_plan/dry_run.rst
DRY_RUN_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
DRY_RUN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
DRY_RUN_DIR := $(BUILD)/eco_plan
DRY_RUN_VIEWS := $(sort $(wildcard $(BUILD)/views/*.lib))
DRY_RUN_SCRIPTS := $(sort $(wildcard flow/eco_plan/*.py)) flow/eco_plan/setup_slack.tcl
# Pins whose nets change, written only by a plan that passes
ECO_CONNECTIONS := $(BUILD)/eco/plan/connections.tsv
# --spares-outside-layout takes a spare table that is not the layout's, for trying the script
DRY_RUN_FLAGS ?=
# The layout as the report names it, and a paragraph for the report, such as why a plan is a draft
DRY_RUN_LAYOUT ?= the final layout
DRY_RUN_NOTE ?=

# Setup timing of a DEF, kept under the digest of the DEF, the constraints and the script, so that
# each layout is extracted and timed once.
# $(call dry_run_timing,DEF) sets the shell variable slack to the table, timing the DEF where needed.
define dry_run_timing
test -f $(1) || { echo "dry_run: $(1) is missing  FAIL"; exit 1; }; \
key=$$(cat $(1) constraints/func.sdc flow/eco_plan/setup_slack.tcl $(DRY_RUN_VIEWS) | sha256sum | cut -c1-16); \
slack=$(DRY_RUN_DIR)/timing/$$key.tsv; \
if [ ! -f $$slack ]; then \
	mkdir -p $(DRY_RUN_DIR)/timing && echo "dry_run: timing $(1)" && \
	DEF=$(1) PLATFORM_DIR=$(DRY_RUN_PLATFORM) VIEWS_DIR=$(BUILD)/views SDC_FILE=constraints/func.sdc \
		SLACK_TABLE=$$slack $(OPENROAD) -no_splash -threads 4 -exit flow/eco_plan/setup_slack.tcl \
		> $(DRY_RUN_DIR)/timing/$$key.log 2>&1 \
	|| { tail -5 $(DRY_RUN_DIR)/timing/$$key.log; echo "dry_run: timing $(1) failed  FAIL"; exit 1; }; \
fi
endef

# $(call dry_run_plan,NETLIST,SPARES,CHANGE,REPORT[,CONNECTIONS]), after dry_run_timing
dry_run_plan = python3 -B flow/eco_plan/dry_run.py --netlist $(1) --def $(DRY_RUN_DEF) --spares $(2) \
	--change $(3) $(addprefix --sdc ,$(DRY_RUN_SDC)) --slack $$slack --slack-constraints $${slack%.tsv}.sdc \
	--platform $(DRY_RUN_PLATFORM) --flow-settings flow/setup.tcl --report $(4) $(DRY_RUN_FLAGS) \
	--layout "$(DRY_RUN_LAYOUT)" $(if $(DRY_RUN_NOTE),--note "$(DRY_RUN_NOTE)") $(if $(5),--connections $(5))

# The inputs are not prerequisites, so that the plan never starts a layout run. Their stamp only
# tells the ECO netlist when the connection list is out of date.
define dry_run_recipe
@test -n "$(DRY_RUN_CHANGE)" || { echo "dry_run: DRY_RUN_CHANGE names no change description  FAIL"; exit 1; }
@$(call dry_run_timing,$(DRY_RUN_DEF)); \
$(call dry_run_plan,$(DRY_RUN_NETLIST),$(DRY_RUN_SPARES),$(DRY_RUN_CHANGE),$(DRY_RUN_REPORT),$(ECO_CONNECTIONS))
endef

dry_run: $(ECO_CONNECTIONS).sha256
	$(dry_run_recipe)

$(ECO_CONNECTIONS): $(ECO_CONNECTIONS).sha256
	$(dry_run_recipe)

$(ECO_CONNECTIONS).sha256: FORCE
	$(call stamp,$(DRY_RUN_NETLIST) $(DRY_RUN_DEF) $(DRY_RUN_SPARES) $(DRY_RUN_CHANGE) $(DRY_RUN_SDC) \
		$(DRY_RUN_SCRIPTS) $(DRY_RUN_VIEWS) flow/setup.tcl)

CLEAN_DIRS += $(DRY_RUN_DIR) $(BUILD)/eco/plan

# ECO netlist: the final netlist with exactly the listed pins reconnected
ECO_NETLIST := $(BUILD)/eco/netlist/unst_bpu.v
ECO_NETLIST_CHECK = python3 -B flow/eco_plan/eco_netlist.py --netlist $(DRY_RUN_NETLIST) \
	--platform $(DRY_RUN_PLATFORM) --views $(BUILD)/views

eco_netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_NETLIST).sha256
	@$(ECO_NETLIST_CHECK) --connections $(ECO_CONNECTIONS) --out $@

$(ECO_NETLIST).sha256: $(ECO_CONNECTIONS) $(MACRO_VIEWS) FORCE
	$(call stamp,$(DRY_RUN_NETLIST) $(ECO_CONNECTIONS) flow/eco_plan/eco_netlist.py flow/eco_plan/layout_data.py \
		$(MACRO_VIEWS))

CLEAN_DIRS += $(BUILD)/eco/netlist
