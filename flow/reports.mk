# Reports read from a whole sign-off run, for the run records

REPORTS_DIR := build/reports
REPORTS_SIGNOFF ?= $(SIGNOFF_OUT)
REPORT_TIMER := $(OPENROAD) -no_splash -exit -threads 1

.PHONY: scan_enable_report worst_paths path_compare

# scan_en into its scan enable pins in shift mode, at both corners
scan_enable_report:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/scan_enable.txt
	@for corner in SS FF; do \
		SIGNOFF_DIR=$(REPORTS_SIGNOFF) CORNER=$$corner VIEWS_DIR=build/views \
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
	@SIGNOFF_DIR=$(REPORTS_SIGNOFF) VIEWS_DIR=build/views ENDPOINTS=$(REPORTS_DIR)/paths/endpoints.txt \
		REPORT=$(REPORTS_DIR)/paths/new.rpt $(REPORT_TIMER) flow/scripts/worst_paths.tcl > $(REPORTS_DIR)/paths/new.log 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/paths/new.log; exit 1; }
	@python3 flow/scripts/path_compare.py --old $(REPORTS_DIR)/paths/old.rpt --new $(REPORTS_DIR)/paths/new.rpt \
		--endpoints $(REPORTS_DIR)/paths/endpoints.txt > $(REPORTS_DIR)/paths/compare.tsv
	@column -t -s "	" $(REPORTS_DIR)/paths/compare.tsv

CLEAN_DIRS += $(REPORTS_DIR)

# Worst setup and hold slack through every existing pin that a metal change drives and into the D
# pins of its spare flops, in each mode at every corner, from the change's sign-off run
CHANGE_SLACK_SIGNOFF ?= $(ECO_SIGNOFF_OUT)
CHANGE_SLACK_CONNECTIONS ?= build/eco/plan/connections.tsv

.PHONY: change_slack_report
change_slack_report:
	@mkdir -p $(REPORTS_DIR)/change_slack
	@awk -F'\t' 'NR > 1 && ($$1 !~ /^spare_/ || $$2 == "D") && $$2 !~ /^(SETN|RESETN)$$/ { print $$1 "/" $$2 }' \
		$(CHANGE_SLACK_CONNECTIONS) \
		| sort -u > $(REPORTS_DIR)/change_slack/pins.txt
	@rm -f $(REPORTS_DIR)/change_slack.tsv
	@for mode in func shift capture; do for corner in SS TT FF; do \
		SIGNOFF_DIR=$(CHANGE_SLACK_SIGNOFF) MODE=$$mode CORNER=$$corner VIEWS_DIR=build/views \
			PINS=$(REPORTS_DIR)/change_slack/pins.txt REPORT=$(REPORTS_DIR)/change_slack/$${mode}_$$corner.tsv \
			$(REPORT_TIMER) flow/scripts/change_slack.tcl > $(REPORTS_DIR)/change_slack/$${mode}_$$corner.log 2>&1 \
			|| { tail -5 $(REPORTS_DIR)/change_slack/$${mode}_$$corner.log; exit 1; }; \
		sed "s/^/$$mode\t$$corner\t/" $(REPORTS_DIR)/change_slack/$${mode}_$$corner.tsv >> $(REPORTS_DIR)/change_slack.tsv; \
	done; done
	@echo "change_slack: $$(wc -l < $(REPORTS_DIR)/change_slack.tsv) rows in $(REPORTS_DIR)/change_slack.tsv"
