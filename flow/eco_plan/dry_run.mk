# Dry run of the release 1.2 change on the spare cells of the final layout, and the ECO netlist

.PHONY: dry_run dry_run_failure eco_netlist eco_netlist_failure

DRY_RUN_NETLIST ?= build/pnr/final.v
DRY_RUN_DEF ?= build/pnr/final.def
DRY_RUN_SPARES ?= build/pnr/spares.tsv
DRY_RUN_CHANGE ?= flow/eco_plan/alloc_disable.eco
DRY_RUN_REPORT ?= runs/dry_run_1.2.rst
DRY_RUN_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
DRY_RUN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
DRY_RUN_DIR := build/eco_plan
DRY_RUN_VIEWS := $(sort $(wildcard build/views/*.lib))
DRY_RUN_SCRIPTS := $(sort $(wildcard flow/eco_plan/*.py)) flow/eco_plan/setup_slack.tcl
# Pins whose nets change, written only by a plan that passes
ECO_CONNECTIONS := build/eco/plan/connections.tsv
# --spares-outside-layout takes a spare table that is not the layout's, for trying the script
DRY_RUN_FLAGS ?=
# The layout as the report names it, and a paragraph for the report, such as why a plan is a draft
DRY_RUN_LAYOUT ?= the final 1.1 layout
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
	DEF=$(1) PLATFORM_DIR=$(DRY_RUN_PLATFORM) VIEWS_DIR=build/views SDC_FILE=constraints/func.sdc \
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

# Each bad input must stop the plan with the line that names its fault.
# $(call dry_run_expect,TITLE,LOG,LINE PATTERN,NETLIST,SPARES,CHANGE[,COMMANDS BEFORE THE PLAN])
define dry_run_expect
	@$(call dry_run_timing,$(DRY_RUN_DEF)); $(7) \
	if $(call dry_run_plan,$(4),$(5),$(6),$(2:.log=.rst)) > $(2) 2>&1; then \
		echo "dry_run_failure: $(1): the plan passed  FAIL"; exit 1; \
	elif grep -q "$(3).*  FAIL$$" $(2); then \
		echo "dry_run_failure: $(1): $$(grep -m 1 "$(3).*  FAIL$$" $(2) | sed "s/  *FAIL$$//")  PASS"; \
	else \
		cat $(2); echo "dry_run_failure: $(1): failed without the expected line  FAIL"; exit 1; \
	fi
endef

# The register port's logic lies within 6 um of the west edge. With no gate spare west of 45 um,
# the nearest lies more than the 30 um cap from it. The port_clk flops stay, so that only the reach
# fails, and the buffer kept for the control net's repeater is not named, since it is gone too.
# The identity bits are then out of reach too, and each must be reported as keeping its 1.1 value.
DRY_RUN_FAR_X := 45
DRY_RUN_BAD := $(DRY_RUN_DIR)/failures

# A layout with this much less setup slack at every pin leaves some path of the change under the margin.
DRY_RUN_TIGHTER := 150
dry_run_tighten = awk -F'\t' -v OFS='\t' -v less=$(DRY_RUN_TIGHTER) \
	'/^\#/ || $$1 == "pin" || $$2 == "-" { print; next } { $$2 = sprintf("%.2f", $$2 - less); print }' \
	$$slack > $(DRY_RUN_BAD)/tight_slack.tsv && cp $${slack%.tsv}.sdc $(DRY_RUN_BAD)/tight_slack.sdc \
	&& slack=$(DRY_RUN_BAD)/tight_slack.tsv;

dry_run_failure:
	@mkdir -p $(DRY_RUN_BAD)
	@test -f $(DRY_RUN_SPARES) && test -f $(DRY_RUN_NETLIST) \
		|| { echo "dry_run_failure: $(DRY_RUN_SPARES) or $(DRY_RUN_NETLIST) is missing  FAIL"; exit 1; }
	@awk -F'\t' 'NR == 1 || $$5 >= $(DRY_RUN_FAR_X) || $$8 == "port_clk"' $(DRY_RUN_SPARES) > $(DRY_RUN_BAD)/far_spares.tsv
	@grep -v '^repeater_spare ' $(DRY_RUN_CHANGE) > $(DRY_RUN_BAD)/far_spares.eco
	$(call dry_run_expect,no gate spare west of x = $(DRY_RUN_FAR_X) um,$(DRY_RUN_BAD)/far_spares.log,is out of reach: [0-9.]* um,$(DRY_RUN_NETLIST),$(DRY_RUN_BAD)/far_spares.tsv,$(DRY_RUN_BAD)/far_spares.eco)
	@bits=$$(grep -c '^optional ' $(DRY_RUN_CHANGE)); kept=$$(grep -c 'keeps its 1.1 value' $(DRY_RUN_BAD)/far_spares.log); \
	if [ "$$bits" -gt 0 ] && [ "$$kept" -eq "$$bits" ]; then \
		echo "dry_run_failure: no gate spare west of x = $(DRY_RUN_FAR_X) um: all $$bits optional bits keep their 1.1 values  PASS"; \
	else \
		echo "dry_run_failure: no gate spare west of x = $(DRY_RUN_FAR_X) um: $$kept of $$bits optional bits keep their 1.1 values  FAIL"; exit 1; \
	fi
	@sed 's/^\( *[A-Za-z0-9_]* \)\\u_regport_core\.rdata\[3\]\$$_DFFE_PP_ /\1\\u_regport_core.rdata_3_renamed /' \
		$(DRY_RUN_NETLIST) > $(DRY_RUN_BAD)/no_rdata3.v
	$(call dry_run_expect,the rdata[3] register renamed in the netlist,$(DRY_RUN_BAD)/no_rdata3.log,u_regport_core.rdata\[3\] is not in the netlist,$(DRY_RUN_BAD)/no_rdata3.v,$(DRY_RUN_SPARES),$(DRY_RUN_CHANGE))
	$(call dry_run_expect,no spare table,$(DRY_RUN_BAD)/no_spares.log,no_spares.tsv is missing,$(DRY_RUN_NETLIST),$(DRY_RUN_BAD)/no_spares.tsv,$(DRY_RUN_CHANGE))
	@sed 's/^cell alloc_gate26 or2 /cell alloc_gate26 and2 /' $(DRY_RUN_CHANGE) > $(DRY_RUN_BAD)/and_gate.eco
	$(call dry_run_expect,an AND2 where the OR2 of u1_meta[26] belongs,$(DRY_RUN_BAD)/and_gate.log,check alloc26_n .* fails at,$(DRY_RUN_NETLIST),$(DRY_RUN_SPARES),$(DRY_RUN_BAD)/and_gate.eco)
	$(call dry_run_expect,setup slack $(DRY_RUN_TIGHTER) ps lower at every pin,$(DRY_RUN_BAD)/tight_slack.log,leaves -*[0-9]* ps of slack at .* under,$(DRY_RUN_NETLIST),$(DRY_RUN_SPARES),$(DRY_RUN_CHANGE),$(dry_run_tighten))
	@sed 's/^\(exchange idcode_reset28 u_tap\.idcode_dr\)\[28\]/\1[27]/' $(DRY_RUN_CHANGE) > $(DRY_RUN_BAD)/wrong_exchange.eco
	$(call dry_run_expect,the set and reset of idcode_dr[27] exchanged where [28] belongs,$(DRY_RUN_BAD)/wrong_exchange.log,check idcode_reset28 .* fails at,$(DRY_RUN_NETLIST),$(DRY_RUN_SPARES),$(DRY_RUN_BAD)/wrong_exchange.eco)
	@echo "dry_run_failure: PASS, the plan failed on each bad input"

CLEAN_DIRS += $(DRY_RUN_DIR) build/eco/plan

# ECO netlist: the final netlist with exactly the listed pins reconnected
ECO_NETLIST := build/eco/netlist/unst_bpu.v
ECO_NETLIST_CHECK = python3 -B flow/eco_plan/eco_netlist.py --netlist $(DRY_RUN_NETLIST) \
	--platform $(DRY_RUN_PLATFORM) --views build/views

eco_netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_NETLIST).sha256
	@$(ECO_NETLIST_CHECK) --connections $(ECO_CONNECTIONS) --out $@

$(ECO_NETLIST).sha256: $(ECO_CONNECTIONS) $(MACRO_VIEWS) FORCE
	$(call stamp,$(DRY_RUN_NETLIST) $(ECO_CONNECTIONS) flow/eco_plan/eco_netlist.py flow/eco_plan/layout_data.py \
		$(MACRO_VIEWS))

# Each bad input must stop the check with the line that names its fault.
# $(call eco_netlist_expect,TITLE,LOG,LINE PATTERN,ARGUMENTS)
define eco_netlist_expect
	@if $(ECO_NETLIST_CHECK) $(4) > $(2) 2>&1; then \
		echo "eco_netlist_failure: $(1): the check passed  FAIL"; exit 1; \
	elif grep -q "$(3)" $(2); then \
		echo "eco_netlist_failure: $(1): $$(grep -m 1 "$(3)" $(2) | sed "s/  *FAIL$$//")  PASS"; \
	else \
		cat $(2); echo "eco_netlist_failure: $(1): failed without the expected line  FAIL"; exit 1; \
	fi
endef

ECO_NETLIST_BAD := build/eco/netlist/failures

eco_netlist_failure: $(ECO_NETLIST)
	@mkdir -p $(ECO_NETLIST_BAD)
	@sed 's/^\( *\)BUFx4f_ASAP7_75t_L spare_c22_buf /\1BUFx2_ASAP7_75t_L spare_c22_buf /' $(ECO_NETLIST) \
		> $(ECO_NETLIST_BAD)/resized.v
	$(call eco_netlist_expect,a spare buffer resized,$(ECO_NETLIST_BAD)/resized.log,spare_c22_buf is a BUFx2,--connections $(ECO_CONNECTIONS) --check $(ECO_NETLIST_BAD)/resized.v)
	@grep -v '^u_tap\.idcode_dr\[28\][^	]*	SETN	' $(ECO_CONNECTIONS) > $(ECO_NETLIST_BAD)/short.tsv
	$(call eco_netlist_expect,the SETN line of idcode_dr[28] left out of the list,$(ECO_NETLIST_BAD)/short.log,SETN goes from .* but is not in the connection list,--connections $(ECO_NETLIST_BAD)/short.tsv --check $(ECO_NETLIST))
	@awk -F'\t' -v OFS='\t' 'NR == 2 { $$3 = $$3 "_stale" } { print }' $(ECO_CONNECTIONS) > $(ECO_NETLIST_BAD)/stale.tsv
	$(call eco_netlist_expect,a list whose first 1.1 net is not the netlist's,$(ECO_NETLIST_BAD)/stale.log,not on .* as the list says,--connections $(ECO_NETLIST_BAD)/stale.tsv --out $(ECO_NETLIST_BAD)/stale.v)
	@echo "eco_netlist_failure: PASS, the check failed on each bad input"

CLEAN_DIRS += build/eco/netlist
