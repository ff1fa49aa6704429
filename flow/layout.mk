# Layout from the synthesized netlist to the routed and filled design, included by the Makefile.
# $(PNR) runs a layout script and exits. It is set with the other tools.

PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/func.sdc
PNR_FLOW_SDC ?= $(MACRO_LEAD_SDC)
# Thread counts are fixed, because a stage repeats its result exactly only at the same count, and a
# later metal-only change must start from a rebuild equal to the released layout.
override PNR_THREADS := 4
override ROUTE_THREADS := 4
OPENROAD ?= openroad
KLAYOUT ?= klayout

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC) FLOW_SDC=$(PNR_FLOW_SDC) VIEWS_DIR=$(BUILD)/views NUM_CORES=$(PNR_THREADS) \
	CTS_ARGS="$(CTS_ARGS)" DIE_SIZE="$(DIE_SIZE)" CHANNEL_WIDTHS="$(CHANNEL_WIDTHS)"

# $(call pnr_run,STAGE) runs flow/STAGE.tcl, which writes STAGE.odb and STAGE.def
pnr_run = @mkdir -p $(PNR_DIR)/logs && echo "layout: $(1)" \
	&& $(PNR_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }

PNR_COMMON := flow/setup.tcl $(PNR_SDC) $(PNR_FLOW_SDC) $(MACRO_VIEWS)

# Every stage is redone when the content of one of its inputs changes: its script, the common
# settings and constraints, the stage before it (or the netlist) and any input of its own.
# $(call layout_stage,STAGE,PREVIOUS,OWN INPUTS)
define layout_stage
$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).odb.sha256
	$$(call pnr_run,$(1))

$(PNR_DIR)/$(1).odb.sha256: $(2) $(3) $(PNR_COMMON) FORCE
	$$(call stamp,flow/$(1).tcl $(PNR_COMMON) $(2) $(3))
endef

$(eval $(call layout_stage,floorplan,$(PNR_NETLIST),$(PNR_DIR)/floorplan_settings.txt))
$(eval $(call layout_stage,pins,$(PNR_DIR)/floorplan.odb,flow/pin_order.tcl))
$(eval $(call layout_stage,m7_bands,$(PNR_DIR)/pins.odb))
$(eval $(call layout_stage,pdn,$(PNR_DIR)/m7_bands.odb))
$(eval $(call layout_stage,scan_swap,$(PNR_DIR)/pdn.odb))
$(eval $(call layout_stage,place,$(PNR_DIR)/scan_swap.odb))
$(eval $(call layout_stage,spares,$(PNR_DIR)/place.odb,$(PNR_NETLIST)))
$(eval $(call layout_stage,scan_stitch,$(PNR_DIR)/spares.odb))
$(eval $(call layout_stage,detail_place,$(PNR_DIR)/scan_stitch.odb))
$(eval $(call layout_stage,cts,$(PNR_DIR)/detail_place.odb,$(PNR_DIR)/cts_args.txt))
$(eval $(call layout_stage,global_route,$(PNR_DIR)/cts.odb))
$(eval $(call layout_stage,detail_route,$(PNR_DIR)/global_route.odb))
# The ECO repairs hold in the test modes too, so their constraints are inputs of its own.
$(eval $(call layout_stage,eco,$(PNR_DIR)/detail_route.odb,constraints/shift.sdc constraints/capture.sdc))
# Leakage recovery changes masters between threshold twins only. It times the test modes as the ECO does.
$(eval $(call layout_stage,leakage,$(PNR_DIR)/eco.odb,constraints/shift.sdc constraints/capture.sdc))
$(eval $(call layout_stage,fill,$(PNR_DIR)/leakage.odb))

# The level's die and channel widths are kept in a file, so that a change of them redoes the
# floorplan.
$(PNR_DIR)/floorplan_settings.txt: FORCE
	@mkdir -p $(@D)
	@test -n "$(DIE_SIZE)" || { echo "layout: $(LEVEL) has no outline yet (make outline LEVEL=$(LEVEL))"; exit 1; }
	@printf 'die %s\nchannels %s\n' "$(DIE_SIZE)" "$(CHANNEL_WIDTHS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The tree builder's own options come with the tool settings. They are kept in
# a file, so that a change of them redoes the tree.
$(PNR_DIR)/cts_args.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(CTS_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Detailed routing has a count of its own
$(PNR_DIR)/detail_route.odb: private override PNR_THREADS = $(ROUTE_THREADS)

.PHONY: layout layout_floorplan layout_place layout_cts layout_route layout_final gds bumps
.PHONY: floorplan_check spare_check tie_check tie_check_failure clock_report layout_picture pin_order
.PHONY: leakage_check leakage_check_failures

layout_floorplan: $(PNR_DIR)/scan_swap.odb
layout_place: $(PNR_DIR)/detail_place.odb
layout_cts: $(PNR_DIR)/cts.odb
layout_route: $(PNR_DIR)/detail_route.odb
layout_final: $(PNR_DIR)/fill.odb
layout: $(PNR_DIR)/final.gds

# The fill stage writes the final DEF and netlist beside its database
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/fill.odb

# GDS: the cells' layouts merged under the routed DEF
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.gds.sha256
	@echo "layout: stream"
	@$(KLAYOUT) -zz -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
		-r flow/scripts/stream_gds.py > $(PNR_DIR)/logs/stream.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/logs/stream.log; exit 1; }

$(PNR_DIR)/final.gds.sha256: $(PNR_DIR)/final.def FORCE
	$(call stamp,flow/scripts/stream_gds.py $(PNR_DIR)/final.def)

# Bump feed points for static IR, read by sign-off beside its configuration
bumps: $(BUMPS_FILE)

$(BUMPS_FILE): $(PNR_DIR)/fill.odb flow/scripts/bump_sources.tcl
	$(PNR_ENV) BUMPS_FILE=$@ $(PNR) flow/scripts/bump_sources.tcl > $(PNR_DIR)/logs/bumps.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/logs/bumps.log; exit 1; }
	@tail -3 $(PNR_DIR)/logs/bumps.log

# Outline reference of the level: die, core, pins, M7 bands, supply mesh and bump feed points.
# The ten-table grade keeps release 1.1's, written from the abstract and final DEF of release 1.1 as
# a build of release 1.2's tree holds them (OUTLINE_BASE_BUILD), and from the bump feed points of
# release 1.2's commit. A level without a release writes its own from its final DEF and bump file.
OUTLINE_BASE_COMMIT := 1020255
OUTLINE_BASE_BUILD ?=
OUTLINE_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: outline_reference
ifeq ($(OUTLINE_RELEASE),1.1)
outline_reference:
	@test -n "$(OUTLINE_BASE_BUILD)" || { echo "outline_reference: OUTLINE_BASE_BUILD names no build of release 1.2"; exit 1; }
	@mkdir -p $(BUILD)/outline
	@git show $(OUTLINE_BASE_COMMIT):signoff/bumps.toml > $(BUILD)/outline/bumps_1.1.toml
	$(or $(PYTHON_EXE),python3) flow/scripts/outline_reference.py \
		--lef $(OUTLINE_BASE_BUILD)/handoff/release_1.1/unst_bpu.lef --def $(OUTLINE_BASE_BUILD)/pnr/final.def \
		--bumps $(BUILD)/outline/bumps_1.1.toml --tech-lef $(OUTLINE_TECH_LEF) \
		--release 1.1 --out $(OUTLINE_REFERENCE)
else
# The final layout is read as it stands and not rebuilt. The bump file must give the feed points
# of its M9 straps, or no table is written.
outline_reference:
	@for input in $(PNR_DIR)/final.def $(BUMPS_FILE); do \
		test -f $$input || { echo "outline_reference: $$input is missing"; exit 1; }; done
	$(or $(PYTHON_EXE),python3) flow/scripts/outline_reference.py --level $(LEVEL) \
		--def $(PNR_DIR)/final.def --bumps $(BUMPS_FILE) --tech-lef $(OUTLINE_TECH_LEF) --out $(OUTLINE_REFERENCE)
endif

# floorplan and scan targets, on the placed design or on a later stage. FLOORPLAN_CHECK_DB= with
# the DEFs named checks a layout that this tree did not build.
FLOORPLAN_CHECK_STAGE ?= detail_place
FLOORPLAN_CHECK_DB ?= $(PNR_DIR)/$(FLOORPLAN_CHECK_STAGE).odb
FLOORPLAN_CHECK_DEF ?= $(PNR_DIR)/$(FLOORPLAN_CHECK_STAGE).def
FLOORPLAN_CHECK_START_DEF ?= $(PNR_DIR)/scan_swap.def
FLOORPLAN_CHECK_SCANDEF ?= $(PNR_DIR)/scan_stitch.scandef
FLOORPLAN_CHECK_BUMPS ?= $(BUMPS_FILE)

floorplan_check: $(FLOORPLAN_CHECK_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow CHECK_OUTLINE=$(OUTLINE_REFERENCE) CHECK_BUMPS=$(FLOORPLAN_CHECK_BUMPS) \
	CHECK_OUTLINE_NAME="$(OUTLINE_NAME)" CHECK_TWO_PORT=$(TWO_PORT_MACROS) DIE_SIZE="$(DIE_SIZE)" \
	CHECK_START_DEF=$(FLOORPLAN_CHECK_START_DEF) CHECK_DEF=$(FLOORPLAN_CHECK_DEF) \
	CHECK_SCANDEF=$(FLOORPLAN_CHECK_SCANDEF) \
	$(OPENROAD) -no_splash -exit flow/checks/floorplan_check.tcl

# spare cells of a stage from the scan stitch on, against the table of the spares stage. It
# passes only on a clean exit with every spare in place.
SPARE_CHECK_STAGE ?= detail_place
SPARE_CHECK_DEF ?= $(PNR_DIR)/$(SPARE_CHECK_STAGE).def
SPARE_CHECK_TABLE ?= $(PNR_DIR)/spares.tsv
SPARE_CHECK_LOG ?= $(BUILD)/checks/spare_check.log

spare_check:
	@for input in $(SPARE_CHECK_DEF) $(SPARE_CHECK_TABLE); do \
		test -f $$input || { echo "spares: $$input is missing  FAIL"; exit 1; }; done
	@mkdir -p $(dir $(SPARE_CHECK_LOG))
	@$(PNR_ENV) RESULTS_DIR=$(BUILD)/checks/spares SPARE_CHECK_DEF=$(SPARE_CHECK_DEF) SPARE_TABLE=$(SPARE_CHECK_TABLE) \
		$(PNR) flow/checks/spare_check.tcl > $(SPARE_CHECK_LOG) 2>&1; \
		status=$$?; grep "^spares" $(SPARE_CHECK_LOG); \
		if [ $$status -ne 0 ] || ! grep -q "^spares: \([0-9]*\) of \1 in place after" $(SPARE_CHECK_LOG); then \
			tail -n 3 $(SPARE_CHECK_LOG); echo "spares: FAIL, see $(SPARE_CHECK_LOG)"; exit 1; \
		fi

# tie cell fanout of a stage's database from the spares stage on. It passes only on a clean exit
# with the summary line, which gives the ties counted and the most loads on one.
TIE_CHECK_STAGE ?= detail_place
TIE_CHECK_DB ?= $(PNR_DIR)/$(TIE_CHECK_STAGE).odb
TIE_CHECK_SCRIPT ?= flow/checks/tie_check.tcl
TIE_CHECK_LOG ?= $(BUILD)/checks/tie_check.log

tie_check:
	@test -f $(TIE_CHECK_DB) || { echo "ties: $(TIE_CHECK_DB) is missing  FAIL"; exit 1; }
	@mkdir -p $(dir $(TIE_CHECK_LOG))
	@$(PNR_ENV) RESULTS_DIR=$(BUILD)/checks/ties TIE_CHECK_DB=$(TIE_CHECK_DB) \
		$(PNR) $(TIE_CHECK_SCRIPT) > $(TIE_CHECK_LOG) 2>&1; \
		status=$$?; grep "^tie" $(TIE_CHECK_LOG); \
		if [ $$status -ne 0 ] || ! grep -q "^ties: [1-9][0-9]* tie cells after .*, at most [0-8] loads, on " $(TIE_CHECK_LOG); then \
			tail -n 1 $(TIE_CHECK_LOG); echo "ties: FAIL, see $(TIE_CHECK_LOG)"; exit 1; \
		fi

# The placed database with its most loaded tie given a ninth load taken from other ties
TIE_OVERLOAD := $(BUILD)/checks/failures/tie_overload

tie_check_failure:
	@mkdir -p $(dir $(TIE_OVERLOAD))
	@if $(MAKE) --no-print-directory tie_check TIE_CHECK_SCRIPT=flow/checks/tie_overload.tcl \
		TIE_CHECK_LOG=$(TIE_OVERLOAD).log > $(TIE_OVERLOAD).make.log 2>&1; then \
		echo "check_failures: a tie cell given a ninth load: the check passed  FAIL"; exit 1; \
	elif grep -q "^ties: .* drives 9 loads, over 8$$" $(TIE_OVERLOAD).log; then \
		echo "check_failures: a tie cell given a ninth load: $$(grep -m 1 '^ties: .* drives 9 loads' $(TIE_OVERLOAD).log)  PASS"; \
	else \
		tail -n 15 $(TIE_OVERLOAD).make.log; \
		echo "check_failures: a tie cell given a ninth load: failed without the expected line  FAIL"; exit 1; \
	fi

check_failures: tie_check_failure

# The leakage stage's DEF against the ECO's. It passes only when every component keeps its place,
# orientation and status, every master change is to a threshold twin, and all else is the same,
# the nets' wiring included.
LEAKAGE_CHECK_BEFORE ?= $(PNR_DIR)/eco.def
LEAKAGE_CHECK_AFTER ?= $(PNR_DIR)/leakage.def
LEAKAGE_CHECK_LOG ?= $(BUILD)/checks/leakage_check.log

leakage_check:
	@for input in $(LEAKAGE_CHECK_BEFORE) $(LEAKAGE_CHECK_AFTER); do \
		test -f $$input || { echo "leakage_check: $$input is missing  FAIL"; exit 1; }; done
	@mkdir -p $(dir $(LEAKAGE_CHECK_LOG))
	@$(or $(PYTHON_EXE),python3) flow/checks/leakage_check.py --before $(LEAKAGE_CHECK_BEFORE) \
		--after $(LEAKAGE_CHECK_AFTER) > $(LEAKAGE_CHECK_LOG) 2>&1; \
		status=$$?; cat $(LEAKAGE_CHECK_LOG); \
		if [ $$status -ne 0 ] || ! grep -q "^leakage_check: .* unchanged  PASS$$" $(LEAKAGE_CHECK_LOG); then \
			echo "leakage_check: FAIL, see $(LEAKAGE_CHECK_LOG)"; exit 1; \
		fi

# The leakage stage's DEF with one cell moved by a site, one inverter given the next size, and one
# routed point of a net shifted by a track
LEAKAGE_FAULTS ?= $(BUILD)/checks/failures/leakage
LEAKAGE_FAULT_LINES := moved:changed.place.or.status footprint:not.to.a.threshold.twin wire:^leakage_check:.NETS.*differs

leakage_check_failures:
	@mkdir -p $(LEAKAGE_FAULTS)
	@for entry in $(LEAKAGE_FAULT_LINES); do \
		fault=$${entry%%:*}; expected=$${entry#*:}; \
		$(or $(PYTHON_EXE),python3) flow/checks/leakage_check.py --after $(LEAKAGE_CHECK_AFTER) --spoil $$fault \
			--out $(LEAKAGE_FAULTS)/$$fault.def || exit 1; \
		if $(MAKE) --no-print-directory leakage_check LEAKAGE_CHECK_AFTER=$(LEAKAGE_FAULTS)/$$fault.def \
			LEAKAGE_CHECK_LOG=$(LEAKAGE_FAULTS)/$$fault.log > $(LEAKAGE_FAULTS)/$$fault.make.log 2>&1; then \
			echo "check_failures: leakage DEF with a $$fault fault: the check passed  FAIL"; exit 1; \
		elif grep -q "$$expected" $(LEAKAGE_FAULTS)/$$fault.log; then \
			echo "check_failures: leakage DEF with a $$fault fault: $$(grep -m 1 "$$expected" $(LEAKAGE_FAULTS)/$$fault.log)  PASS"; \
		else \
			tail -n 5 $(LEAKAGE_FAULTS)/$$fault.make.log; \
			echo "check_failures: leakage DEF with a $$fault fault: failed without the expected line  FAIL"; exit 1; \
		fi; \
	done

# macro clock lead, register clock gates, skew and insertion delay, on a database from the clock
# tree on. The report is kept beside the stage's reports.
CLOCK_REPORT_STAGE ?= fill
CLOCK_REPORT_LOG ?= $(PNR_DIR)/reports/clock_report_$(CLOCK_REPORT_STAGE).log

# $(call clock_report_run,STAGE,LOG) writes the clock report of a stage to LOG and exits as the report does
clock_report_run = mkdir -p $(dir $(2)) && $(PNR_ENV) STAGE=$(1) $(PNR) flow/checks/clock_report.tcl > $(2) 2>&1

clock_report: $(PNR_DIR)/$(CLOCK_REPORT_STAGE).odb
	@$(call clock_report_run,$(CLOCK_REPORT_STAGE),$(CLOCK_REPORT_LOG)); status=$$?; \
		cat $(CLOCK_REPORT_LOG); exit $$status

# Macro clock lead constraints, written from the clock report of the final tree. The check passes
# only when both committed leads are within 25 ps of what the report of the current build gives.
# The tree builder adds delay buffers of about 11 ps at the slow corner until every macro leads by
# 50 ps at the fast corner, so the built lead moves in those steps, and a model taken from one tree
# has given a tree 21 ps away (run record *Power of release 2.1*, section Macro clock lead).
MACRO_LEAD_COMMITTED ?= $(MACRO_LEAD_SDC)
MACRO_LEAD_DIR := $(BUILD)/checks/macro_lead
MACRO_LEAD_REPORT ?= $(MACRO_LEAD_DIR)/clock_report.log
MACRO_LEAD = python3 -B flow/scripts/macro_lead_sdc.py

.PHONY: macro_lead_sdc macro_lead_check macro_lead_check_failure

macro_lead_sdc: $(PNR_DIR)/fill.odb
	@$(call clock_report_run,fill,$(MACRO_LEAD_REPORT)); $(MACRO_LEAD) --report $(MACRO_LEAD_REPORT) --out $(MACRO_LEAD_SDC)

macro_lead_check: $(PNR_DIR)/fill.odb
	@$(call clock_report_run,fill,$(MACRO_LEAD_REPORT)); $(MACRO_LEAD) --report $(MACRO_LEAD_REPORT) --check $(MACRO_LEAD_COMMITTED)

# The check on a copy of the generated file with the pin lead 30 ps longer, and on a copy of the
# clock report without its line for the macro clock gates
MACRO_LEAD_BAD := $(BUILD)/checks/failures/macro_lead

macro_lead_check_failure: $(PNR_DIR)/fill.odb
	@$(call clock_report_run,fill,$(MACRO_LEAD_BAD)/clock_report.log); \
		$(MACRO_LEAD) --report $(MACRO_LEAD_BAD)/clock_report.log --out $(MACRO_LEAD_BAD)/generated.sdc
	@awk '/^set macro_lead [0-9]+$$/ { $$3 += 30 } { print }' $(MACRO_LEAD_BAD)/generated.sdc > $(MACRO_LEAD_BAD)/longer_lead.sdc
	@if $(MACRO_LEAD) --report $(MACRO_LEAD_BAD)/clock_report.log --check $(MACRO_LEAD_BAD)/longer_lead.sdc \
		> $(MACRO_LEAD_BAD)/longer_lead.log 2>&1; then \
		echo "check_failures: the macro lead 30 ps longer than the tree's: the check passed  FAIL"; exit 1; \
	elif grep -q "^macro_lead_check: FAIL, $(MACRO_LEAD_BAD)/longer_lead.sdc has " $(MACRO_LEAD_BAD)/longer_lead.log; then \
		echo "check_failures: the macro lead 30 ps longer than the tree's: $$(tail -n 1 $(MACRO_LEAD_BAD)/longer_lead.log)  PASS"; \
	else \
		tail -n 5 $(MACRO_LEAD_BAD)/longer_lead.log; \
		echo "check_failures: the macro lead 30 ps longer than the tree's: failed without the expected line  FAIL"; exit 1; \
	fi
	@grep -v "^macro clock gates " $(MACRO_LEAD_BAD)/clock_report.log > $(MACRO_LEAD_BAD)/no_gate_line.log
	@if $(MACRO_LEAD) --report $(MACRO_LEAD_BAD)/no_gate_line.log --check $(MACRO_LEAD_BAD)/generated.sdc \
		> $(MACRO_LEAD_BAD)/no_gate_line.out 2>&1; then \
		echo "check_failures: a clock report without the macro clock gates: the check passed  FAIL"; exit 1; \
	elif grep -q "^macro_lead_check: FAIL, .* has no line for the macro clock gates$$" $(MACRO_LEAD_BAD)/no_gate_line.out; then \
		echo "check_failures: a clock report without the macro clock gates: $$(tail -n 1 $(MACRO_LEAD_BAD)/no_gate_line.out)  PASS"; \
	else \
		cat $(MACRO_LEAD_BAD)/no_gate_line.out; \
		echo "check_failures: a clock report without the macro clock gates: failed without the expected line  FAIL"; exit 1; \
	fi

# The bad inputs of the checks that need the final layout. CI builds only to placement, so these
# run beside make signoff.
.PHONY: layout_check_failures
layout_check_failures: macro_lead_check_failure leakage_check_failures

# pictures of the placed and the routed design for the README, and an overview of the routed
# block with its macros, M7 bands and supply mesh, in the level's folder of pictures
layout_picture: $(PNR_DIR)/detail_place.odb $(PNR_DIR)/final.def flow/picture.tcl \
		flow/overview_picture.py
	@test -n "$(PICTURE_DIR)" || { echo "layout_picture: $(LEVEL) names no folder of pictures (PICTURE_DIR)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/detail_place.def PNG=$(PICTURE_DIR)/placed.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/final.def PNG=$(PICTURE_DIR)/routed.png ROUTED=1 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	$(or $(PYTHON_EXE),python3) flow/overview_picture.py --def $(PNR_DIR)/final.def \
		--platform $(PLATFORM_DIR) --macros $(MACROS) --png $(PICTURE_DIR)/overview.png

# pin order table for the interface document
pin_order: flow/pin_order.tcl flow/pin_table.tcl
	tclsh flow/pin_table.tcl doc/pin_order.rst

CLEAN_DIRS += $(PNR_DIR)

# Bump feed points with the chip's bump array moved by half a pitch against
# the block, for the IR runs of the placement rule. A move of -25 um puts the
# bumps where +25 um does, with VDD and VSS exchanged.
BUMP_SHIFTS := shift_x:25:0 shift_y:0:25 shift_xy:25:25 swap_x:-25:0 swap_y:0:-25 swap_xy:25:-25
BUMPS_SHIFTED := $(foreach shift,$(BUMP_SHIFTS),$(BUILD)/bumps/$(word 1,$(subst :, ,$(shift))).toml)

.PHONY: bumps_shifted ir_breakdown
bumps_shifted: $(BUMPS_SHIFTED)

$(BUMPS_SHIFTED): $(BUILD)/bumps/%.toml: $(PNR_DIR)/fill.odb flow/scripts/bump_sources.tcl
	@mkdir -p $(@D)
	$(eval shift := $(subst :, ,$(filter $*:%,$(BUMP_SHIFTS))))
	$(PNR_ENV) BUMPS_FILE=$@ BUMP_SHIFT_X=$(word 2,$(shift)) BUMP_SHIFT_Y=$(word 3,$(shift)) \
		$(PNR) flow/scripts/bump_sources.tcl > $(BUILD)/bumps/$*.log 2>&1 || { tail -20 $(BUILD)/bumps/$*.log; exit 1; }
	@grep "bump at\|feed points" $(BUILD)/bumps/$*.log

# Static drop split by layer group, on the final layout, with the instance
# power of a sign-off power run (IR_POWER) and the macros at the
# specification's figures
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_BUMPS ?= $(BUMPS_FILE)
IR_OUT ?= $(BUILD)/ir/breakdown
IR_MACRO_MW := fakeregfile_128x64 2.0 fakeram7_64x256 3.0

ir_breakdown: $(PNR_DIR)/fill.odb
	@test -s $(IR_POWER) || { echo "ir_breakdown: no power report $(IR_POWER)"; exit 1; }
	@mkdir -p $(IR_OUT)
	@for net in VDD VSS; do \
		PLATFORM_DIR=$(PLATFORM_DIR) IR_NET=$$net IR_POWER=$(IR_POWER) IR_BUMPS=$(IR_BUMPS) \
		IR_DB=$(PNR_DIR)/fill.odb IR_OUT=$(IR_OUT) IR_MACRO_MW="$(IR_MACRO_MW)" \
		$(PNR) flow/scripts/ir_breakdown.tcl > $(IR_OUT)/$$net.log 2>&1 \
		|| { tail -5 $(IR_OUT)/$$net.log; exit 1; }; \
		echo "$$net:"; cat $(IR_OUT)/$$net.txt; \
	done

# Outline of a level from its synthesized netlist. It is written once, committed, and from then on
# a fixed input of the floorplan.
.PHONY: outline
outline: $(PNR_NETLIST)
	@test -n "$(OUTLINE_FILE)" || { echo "outline: $(LEVEL) keeps a fixed outline and derives none"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) OUTLINE_FILE=$(OUTLINE_FILE) $(PNR) flow/outline.tcl > $(PNR_DIR)/logs/outline.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/logs/outline.log; exit 1; }
	@grep "^outline:" $(PNR_DIR)/logs/outline.log
