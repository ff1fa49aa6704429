# Reports read from a whole sign-off run, for the run records

REPORTS_DIR := $(BUILD)/reports
REPORTS_SIGNOFF ?= $(SIGNOFF_OUT)
REPORT_TIMER := $(OPENROAD) -no_splash -exit -threads 1

.PHONY: scan_enable_report worst_paths path_compare

# scan_en into its scan enable pins in shift mode, at both corners
scan_enable_report:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/scan_enable.txt
	@for corner in SS FF; do \
		SIGNOFF_DIR=$(REPORTS_SIGNOFF) CORNER=$$corner VIEWS_DIR=$(BUILD)/views \
			$(REPORT_TIMER) flow/scripts/scan_enable.tcl > $(REPORTS_DIR)/scan_enable_$$corner.log 2>&1 \
			|| { tail -5 $(REPORTS_DIR)/scan_enable_$$corner.log; exit 1; }; \
		grep "^scan_enable" $(REPORTS_DIR)/scan_enable_$$corner.log >> $(REPORTS_DIR)/scan_enable.txt; \
	done
	@cat $(REPORTS_DIR)/scan_enable.txt

# The worst setup endpoints of a run (WORST_PATHS of them, func at SS), and the paths to every
# endpoint of the union with an older run (PATHS_OLD, its output folder) in both, compared
WORST_PATHS ?= 20
PATHS_OLD ?=
PATHS_OLD_VIEWS ?= $(PATHS_OLD)/../../views
worst_endpoints = grep "^slack	max	setup	" $(1)/timing/func/SS/sta.tsv | sort -t "	" -k5,5g | head -n $(WORST_PATHS) | cut -f6

path_compare:
	@test -n "$(PATHS_OLD)" || { echo "path_compare: PATHS_OLD names no older sign-off run"; exit 1; }
	@mkdir -p $(REPORTS_DIR)/paths
	@{ $(call worst_endpoints,$(PATHS_OLD)); $(call worst_endpoints,$(REPORTS_SIGNOFF)); } | awk '!seen[$$0]++' \
		> $(REPORTS_DIR)/paths/endpoints.txt
	@test $$(wc -l < $(REPORTS_DIR)/paths/endpoints.txt) -ge $(WORST_PATHS) || { echo "path_compare: too few endpoints"; exit 1; }
	@SIGNOFF_DIR=$(PATHS_OLD) VIEWS_DIR=$(PATHS_OLD_VIEWS) ENDPOINTS=$(REPORTS_DIR)/paths/endpoints.txt \
		REPORT=$(REPORTS_DIR)/paths/old.rpt $(REPORT_TIMER) flow/scripts/worst_paths.tcl > $(REPORTS_DIR)/paths/old.log 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/paths/old.log; exit 1; }
	@SIGNOFF_DIR=$(REPORTS_SIGNOFF) VIEWS_DIR=$(BUILD)/views ENDPOINTS=$(REPORTS_DIR)/paths/endpoints.txt \
		REPORT=$(REPORTS_DIR)/paths/new.rpt $(REPORT_TIMER) flow/scripts/worst_paths.tcl > $(REPORTS_DIR)/paths/new.log 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/paths/new.log; exit 1; }
	@python3 flow/scripts/path_compare.py --old $(REPORTS_DIR)/paths/old.rpt --new $(REPORTS_DIR)/paths/new.rpt \
		--endpoints $(REPORTS_DIR)/paths/endpoints.txt > $(REPORTS_DIR)/paths/compare.tsv
	@column -t -s "	" $(REPORTS_DIR)/paths/compare.tsv

CLEAN_DIRS += $(REPORTS_DIR)

# Worst setup and hold slack through every existing pin that the 1.2 change drives and into the D
# pins of its spare flops, in each mode at every corner, from the change's sign-off run
CHANGE_SLACK_SIGNOFF ?= $(BUILD)/signoff/unst_bpu_1_2
CHANGE_SLACK_CONNECTIONS ?= $(BUILD)/eco/plan/connections.tsv

.PHONY: change_slack_report
change_slack_report:
	@mkdir -p $(REPORTS_DIR)/change_slack
	@awk -F'\t' 'NR > 1 && ($$1 !~ /^spare_/ || $$2 == "D") && $$2 !~ /^(SETN|RESETN)$$/ { print $$1 "/" $$2 }' \
		$(CHANGE_SLACK_CONNECTIONS) \
		| sort -u > $(REPORTS_DIR)/change_slack/pins.txt
	@rm -f $(REPORTS_DIR)/change_slack.tsv
	@for mode in func shift capture; do for corner in SS TT FF; do \
		SIGNOFF_DIR=$(CHANGE_SLACK_SIGNOFF) MODE=$$mode CORNER=$$corner VIEWS_DIR=$(BUILD)/views \
			PINS=$(REPORTS_DIR)/change_slack/pins.txt REPORT=$(REPORTS_DIR)/change_slack/$${mode}_$$corner.tsv \
			$(REPORT_TIMER) flow/scripts/change_slack.tcl > $(REPORTS_DIR)/change_slack/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(REPORTS_DIR)/change_slack/$${mode}_$$corner.log; exit 1; }; \
		sed "s/^/$$mode\t$$corner\t/" $(REPORTS_DIR)/change_slack/$${mode}_$$corner.tsv >> $(REPORTS_DIR)/change_slack.tsv; \
	done; done
	@echo "change_slack: $$(wc -l < $(REPORTS_DIR)/change_slack.tsv) rows in $(REPORTS_DIR)/change_slack.tsv"

# Setup slack by path group, the worst endpoints and hold of a placed design, in func and capture,
# for the speed grade record. SPEED_RELEASE_SIGNOFF names the sign-off run of an older release and
# SPEED_RELEASE_PLACED its placed database, which are timed in the same groups with the constraints
# of SPEED_RELEASE_COMMIT. SPEED_MORE_RUNS puts the folders of other layouts first in the tables, as
# --run NAME FOLDER.
SPEED_STAGE ?= detail_place
SPEED_NAME ?= $(SPEED_STAGE)
SPEED_OUT ?= $(REPORTS_DIR)/speed
SPEED_MODES := func capture
SPEED_RELEASE_SIGNOFF ?=
SPEED_RELEASE_PLACED ?=
SPEED_RELEASE_COMMIT ?= 1020255
# The older release's name in the tables. Release 1.2 ran at 1176 ps, and its slacks are given less
# the period's loss as well.
SPEED_RELEASE_NAME ?= 1.2
SPEED_MORE_RUNS ?=
# SPEED_SIGNOFF names a sign-off run of the same layout, timed in the same groups with this tree's
# constraints, so that the tables give placed against signed-off slack by group
SPEED_SIGNOFF ?=

# $(call speed_placed,DATABASE,SDC_DIR,OUT_DIR) times a layout database in each mode
speed_placed = for mode in $(SPEED_MODES); do \
		mkdir -p $(3)/$$mode; \
		$(PNR_ENV) SPEED_DB=$(1) SPEED_SDC=$(2)/$$mode.sdc SPEED_OUT=$(3)/$$mode \
			$(PNR) flow/scripts/speed_report.tcl > $(3)/$$mode/speed_report.log 2>&1 \
			|| { tail -5 $(3)/$$mode/speed_report.log; exit 1; }; \
		grep "^speed_report" $(3)/$$mode/speed_report.log; \
	done

.PHONY: speed_report
speed_report: $(PNR_DIR)/$(SPEED_STAGE).odb
	@$(call speed_placed,$(PNR_DIR)/$(SPEED_STAGE).odb,constraints,$(SPEED_OUT))
	@if [ -n "$(SPEED_RELEASE_SIGNOFF)$(SPEED_RELEASE_PLACED)" ]; then \
		mkdir -p $(SPEED_OUT)/release/constraints; \
		for mode in $(SPEED_MODES); do \
			git show $(SPEED_RELEASE_COMMIT):constraints/$$mode.sdc > $(SPEED_OUT)/release/constraints/$$mode.sdc || exit 1; \
		done; \
	fi
	@if [ -n "$(SPEED_RELEASE_SIGNOFF)" ]; then \
		test -f $(SPEED_RELEASE_SIGNOFF)/layout/final.odb || { echo "speed_report: no sign-off layout in $(SPEED_RELEASE_SIGNOFF)"; exit 1; }; \
		for mode in $(SPEED_MODES); do \
			( cd $(SPEED_OUT)/release && SIGNOFF_DIR=$(abspath $(SPEED_RELEASE_SIGNOFF)) MODE=$$mode CORNER=SS \
				VIEWS_DIR=$(abspath $(BUILD)/views) SPEED_OUT=$$mode \
				$(REPORT_TIMER) $(CURDIR)/flow/scripts/speed_report.tcl > $$mode.log 2>&1 ) \
				|| { tail -5 $(SPEED_OUT)/release/$$mode.log; exit 1; }; \
			grep "^speed_report" $(SPEED_OUT)/release/$$mode.log; \
		done; \
	fi
	@if [ -n "$(SPEED_RELEASE_PLACED)" ]; then \
		test -f $(SPEED_RELEASE_PLACED) || { echo "speed_report: $(SPEED_RELEASE_PLACED) is missing"; exit 1; }; \
		$(call speed_placed,$(SPEED_RELEASE_PLACED),$(SPEED_OUT)/release/constraints,$(SPEED_OUT)/release_placed); \
	fi
	@if [ -n "$(SPEED_SIGNOFF)" ]; then \
		test -f $(SPEED_SIGNOFF)/layout/final.odb || { echo "speed_report: no sign-off layout in $(SPEED_SIGNOFF)"; exit 1; }; \
		mkdir -p $(SPEED_OUT)/signed_off/constraints; \
		cp constraints/*.sdc $(SPEED_OUT)/signed_off/constraints/; \
		for mode in $(SPEED_MODES); do \
			( cd $(SPEED_OUT)/signed_off && SIGNOFF_DIR=$(abspath $(SPEED_SIGNOFF)) MODE=$$mode CORNER=SS \
				VIEWS_DIR=$(abspath $(BUILD)/views) SPEED_OUT=$$mode \
				$(REPORT_TIMER) $(CURDIR)/flow/scripts/speed_report.tcl > $$mode.log 2>&1 ) \
				|| { tail -5 $(SPEED_OUT)/signed_off/$$mode.log; exit 1; }; \
			grep "^speed_report" $(SPEED_OUT)/signed_off/$$mode.log; \
		done; \
	fi
	@python3 flow/scripts/speed_tables.py $(SPEED_MORE_RUNS) --run "$(SPEED_NAME)" $(SPEED_OUT) \
		$(if $(SPEED_SIGNOFF),--signed-off $(SPEED_OUT)/signed_off) \
		$(if $(SPEED_RELEASE_PLACED),--release-placed $(SPEED_OUT)/release_placed) \
		$(if $(SPEED_RELEASE_SIGNOFF),--release $(SPEED_OUT)/release --release-name $(SPEED_RELEASE_NAME) \
			$(if $(filter 1.2,$(SPEED_RELEASE_NAME)),,--same-period)) > $(SPEED_OUT)/tables.rst
	@echo "speed_report: tables in $(SPEED_OUT)/tables.rst"

# Static drop of a placed design, split by layer group as ir_breakdown does, before there is a
# routed layout for sign-off's power and ir checks. A sign-off power run on the placed DEF
# (-D def=$(PNR_DIR)/detail_place.def) simulates the workload and writes the pin activities to
# activity/activity.tcl before its extraction stops on the unrouted nets. SPEED_ACTIVITY names
# that file. The macros draw the 1 GHz figures of the locked limits.
SPEED_ACTIVITY ?=
SPEED_IR_OUT ?= $(REPORTS_DIR)/ir_placed
SPEED_MACRO_MW := fakeregfile_128x64 2.36 fakeram7_64x256 3.53

.PHONY: speed_ir
speed_ir: $(PNR_DIR)/$(SPEED_STAGE).odb
	@test -f "$(SPEED_ACTIVITY)" || { echo "speed_ir: no activity file '$(SPEED_ACTIVITY)'"; exit 1; }
	@mkdir -p $(SPEED_IR_OUT)
	@$(PNR_ENV) POWER_DB=$(PNR_DIR)/$(SPEED_STAGE).odb POWER_ACTIVITY=$(SPEED_ACTIVITY) \
		POWER_OUT=$(SPEED_IR_OUT)/instances.tsv $(PNR) flow/scripts/placed_power.tcl > $(SPEED_IR_OUT)/power.log 2>&1 \
		|| { tail -5 $(SPEED_IR_OUT)/power.log; exit 1; }
	@grep "^placed_power" $(SPEED_IR_OUT)/power.log
	@for net in VDD VSS; do \
		PLATFORM_DIR=$(PLATFORM_DIR) IR_NET=$$net IR_POWER=$(SPEED_IR_OUT)/instances.tsv IR_BUMPS=$(IR_BUMPS) \
		IR_DB=$(PNR_DIR)/$(SPEED_STAGE).odb IR_OUT=$(SPEED_IR_OUT) IR_MACRO_MW="$(SPEED_MACRO_MW)" \
		$(PNR) flow/scripts/ir_breakdown.tcl > $(SPEED_IR_OUT)/$$net.log 2>&1 \
		|| { tail -5 $(SPEED_IR_OUT)/$$net.log; exit 1; }; \
		echo "$$net:"; cat $(SPEED_IR_OUT)/$$net.txt; \
	done

# Estimated routing demand of a placed stage, drawn in bins of 1 um with the scale topping out at
# 160% of the signal layers' supply, and its peak over the level's CONGESTION_WINDOW where it
# names one
CONGESTION_DEF ?= $(PNR_DIR)/cts.def
CONGESTION_PNG ?= $(REPORTS_DIR)/congestion.png

.PHONY: congestion_map
congestion_map:
	@test -f $(CONGESTION_DEF) || { echo "congestion_map: $(CONGESTION_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(CONGESTION_PNG))
	python3 flow/scripts/congestion_map.py --def $(CONGESTION_DEF) --png $(CONGESTION_PNG) --bin 1.0 --full 1.6 \
		$(if $(CONGESTION_WINDOW),--window $(CONGESTION_WINDOW))

# Where the SLVT cells of the final netlist went, by the unit of the registers that they feed
.PHONY: vt_units vt_units_leakage
vt_units:
	@test -f $(PNR_DIR)/final.v || { echo "vt_units: $(PNR_DIR)/final.v is missing"; exit 1; }
	python3 flow/scripts/vt_units.py $(PNR_DIR)/final.v

# Cells of each threshold and their Liberty leakage at SS by unit, before and after the leakage stage
VT_UNITS_BEFORE ?= $(PNR_DIR)/eco.v
VT_UNITS_AFTER ?= $(PNR_DIR)/leakage.v

vt_units_leakage:
	@for netlist in $(VT_UNITS_BEFORE) $(VT_UNITS_AFTER); do \
		test -f $$netlist || { echo "vt_units: $$netlist is missing"; exit 1; }; done
	@mkdir -p $(REPORTS_DIR)
	python3 flow/scripts/vt_units.py --before $(VT_UNITS_BEFORE) $(VT_UNITS_AFTER) --tsv $(REPORTS_DIR)/vt_units_leakage.tsv

# Slack at the enable of every clock gate, register and macro gates apart, on a sign-off run's
# extracted wires and built tree: setup at SS in func and capture, hold at FF in every mode. An
# enable that no timed path reaches fails. GATE_ENABLES_SIGNOFF names the run.
GATE_ENABLES_SIGNOFF ?= $(SIGNOFF_OUT)
GATE_ENABLES_OUT ?= $(REPORTS_DIR)/gate_enables
GATE_ENABLES_VIEWS := func:SS:setup capture:SS:setup func:FF:hold shift:FF:hold capture:FF:hold

# $(call gate_enables_run,OUT,MORE ENVIRONMENT)
define gate_enables_run
@test -f $(GATE_ENABLES_SIGNOFF)/layout/final.odb || { echo "gate_enables: no sign-off layout in $(GATE_ENABLES_SIGNOFF)  FAIL"; exit 1; }
@mkdir -p $(1)/constraints && cp constraints/*.sdc $(1)/constraints/
@for view in $(GATE_ENABLES_VIEWS); do \
	mode=$${view%%:*}; rest=$${view#*:}; corner=$${rest%%:*}; check=$${rest#*:}; \
	( cd $(1) && SIGNOFF_DIR=$(abspath $(GATE_ENABLES_SIGNOFF)) MODE=$$mode CORNER=$$corner GATE_CHECK=$$check \
		VIEWS_DIR=$(abspath $(BUILD)/views) $(2) $(REPORT_TIMER) $(CURDIR)/flow/scripts/gate_enables.tcl \
		> $$mode.$$corner.$$check.log 2>&1 ); status=$$?; \
	grep "^gate_enables" $(1)/$$mode.$$corner.$$check.log; \
	[ $$status -eq 0 ] && tail -n 1 $(1)/$$mode.$$corner.$$check.log | grep -q "^gate_enables: PASS" || exit 1; \
done
endef

.PHONY: gate_enables gate_enables_failure
gate_enables:
	$(call gate_enables_run,$(GATE_ENABLES_OUT),)

# The report with the enable arcs of one history slice gate disabled must fail on that gate
gate_enables_failure:
	@mkdir -p $(GATE_ENABLES_OUT)
	@if $(MAKE) --no-print-directory gate_enables GATE_ENABLES_OUT=$(GATE_ENABLES_OUT)/failure \
		GATE_ENABLES_VIEWS=func:SS:setup GATE_UNTIMED='u_core.u_history.g_slice\[3\].u_gate.u_icg' \
		> $(GATE_ENABLES_OUT)/failure.log 2>&1; then \
		echo "check_failures: a gate enable without timing arcs: the report passed  FAIL"; exit 1; \
	elif grep -q "^gate_enables: FAIL, 1 enables with no timed path: u_core.u_history.g_slice\[3\]" $(GATE_ENABLES_OUT)/failure.log; then \
		echo "check_failures: a gate enable without timing arcs: $$(grep -m 1 '^gate_enables: FAIL' $(GATE_ENABLES_OUT)/failure.log)  PASS"; \
	else \
		tail -n 5 $(GATE_ENABLES_OUT)/failure.log; \
		echo "check_failures: a gate enable without timing arcs: failed without the expected line  FAIL"; exit 1; \
	fi

layout_check_failures: gate_enables_failure

# Recovery and removal at the reset pins of the TAP's BIST result flops, on a sign-off run's
# extracted wires and built tree, in every mode: recovery at SS and removal at FF. Each pin must be
# timed from the output stage of the result flops' reset synchronizer. TAP_RELEASE_SIGNOFF names the run.
TAP_RELEASE_SIGNOFF ?= $(SIGNOFF_OUT)
TAP_RELEASE_OUT ?= $(REPORTS_DIR)/tap_reset_release
TAP_RELEASE_VIEWS := func:SS:recovery capture:SS:recovery shift:SS:recovery \
	func:FF:removal capture:FF:removal shift:FF:removal

.PHONY: tap_reset_release tap_reset_release_failure
tap_reset_release:
	@test -f $(TAP_RELEASE_SIGNOFF)/layout/final.odb \
		|| { echo "tap_reset_release: no sign-off layout in $(TAP_RELEASE_SIGNOFF)  FAIL"; exit 1; }
	@mkdir -p $(TAP_RELEASE_OUT)/constraints && cp constraints/*.sdc $(TAP_RELEASE_OUT)/constraints/
	@for view in $(TAP_RELEASE_VIEWS); do \
		mode=$${view%%:*}; rest=$${view#*:}; corner=$${rest%%:*}; check=$${rest#*:}; \
		( cd $(TAP_RELEASE_OUT) && SIGNOFF_DIR=$(abspath $(TAP_RELEASE_SIGNOFF)) MODE=$$mode CORNER=$$corner \
			RELEASE_CHECK=$$check VIEWS_DIR=$(abspath $(BUILD)/views) $(TAP_RELEASE_ENV) \
			$(REPORT_TIMER) $(CURDIR)/flow/scripts/tap_reset_release.tcl > $$mode.$$corner.$$check.log 2>&1 ); \
		status=$$?; grep "^tap_reset_release" $(TAP_RELEASE_OUT)/$$mode.$$corner.$$check.log; \
		[ $$status -eq 0 ] && tail -n 1 $(TAP_RELEASE_OUT)/$$mode.$$corner.$$check.log \
			| grep -q "^tap_reset_release: PASS" || exit 1; \
	done

# The report with the removal check into the result flops cut, as the reset exception once did
tap_reset_release_failure:
	@mkdir -p $(TAP_RELEASE_OUT)
	@if $(MAKE) --no-print-directory tap_reset_release TAP_RELEASE_OUT=$(TAP_RELEASE_OUT)/failure \
		TAP_RELEASE_VIEWS=func:FF:removal TAP_RELEASE_ENV=RELEASE_CUT=1 > $(TAP_RELEASE_OUT)/failure.log 2>&1; then \
		echo "check_failures: the result flops' removal check cut: the report passed  FAIL"; exit 1; \
	elif grep -q "^tap_reset_release: FAIL, .* has no timed removal path" $(TAP_RELEASE_OUT)/failure.log; then \
		echo "check_failures: the result flops' removal check cut: $$(grep -m 1 '^tap_reset_release: FAIL' $(TAP_RELEASE_OUT)/failure.log)  PASS"; \
	else \
		tail -n 5 $(TAP_RELEASE_OUT)/failure.log; \
		echo "check_failures: the result flops' removal check cut: failed without the expected line  FAIL"; exit 1; \
	fi

layout_check_failures: tap_reset_release_failure
