# Own checks beside sign-off: scan flush, four-state reset check and threshold share

include tools/sim_checks.mk

.PHONY: checks checks_final check_failures
.PHONY: scan_flush scan_flush_final xcheck xcheck_rtl xcheck_synth vt_share vt_share_final

CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT := 120
CHECK_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_MACRO_MODELS = tb/bpu_fault_pkg.sv $(MACROS:%=tb/models/%.sv)

CHECK_SYNTH_NETLIST ?= $(BUILD)/syn/unst_bpu.v
CHECK_PLACED_NETLIST ?= $(BUILD)/pnr/detail_place.v
CHECK_FINAL_NETLIST ?= $(BUILD)/pnr/final.v
CHECK_SCAN_DEFINITION ?= $(BUILD)/pnr/scan_stitch.scandef

# Clock edges during each reset, the minimum of the interface's reset rules
XCHECK_RESET_EDGES := 2

# SLVT share limit of the block's targets, in percent of standard cells
SLVT_LIMIT_PCT := 28

# CI runs the first set on the placed netlist, sign-off adds the second on the final one.
checks: scan_flush xcheck vt_share
checks_final: scan_flush_final vt_share_final

# kit models under every threshold suffix
$(CHECK_CELLS): checks/cell_models.tcl $(wildcard $(CHECK_KIT_MODELS)/*.v)
	@tclsh checks/cell_models.tcl $(CHECK_KIT_MODELS) $@

# $(call need,CHECK,FILES) stops the check when an input is missing
need = for input in $(2); do test -f $$input || { echo "$(1): $$input is missing  FAIL"; \
	echo "$(1): FAIL, cannot run"; exit 1; }; done

# $(call verdict,CHECK,LOG) shows the check's lines. It passes only on a clean exit whose last
# line of the check is its PASS summary.
verdict = status=$$?; grep "^$(1)" $(2); \
	if [ $$status -ne 0 ] || ! grep "^$(1)" $(2) | tail -n 1 | grep -q "^$(1)[^,]*: PASS"; then \
		grep -q "^$(1)[^,]*: \(PASS\|FAIL\)," $(2) || { tail -n 15 $(2); \
			echo "$(1): FAIL, the simulation stopped with exit $$status, see $(2)"; }; \
		exit 1; \
	fi

# scan flush
# $(call scan_flush,WORK_DIR,NETLIST,SCAN_DEFINITION)
define scan_flush
	@$(call need,scan_flush,$(2) $(3))
	@mkdir -p $(1)
	@tclsh checks/scan_chains.tcl $(3) $(1)/chains.txt > $(1)/chains.log 2>&1 \
		|| { cat $(1)/chains.log; echo "scan_flush: FAIL, cannot read $(3)"; exit 1; }
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELLS) $(2) checks/scan_flush_tb.sv > $(1)/files.f
	@echo "scan_flush: $(2) with $(3)"
	@timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_CHECK_OPTIONS) $(SIM_NETLIST_OPTIONS) -f $(1)/files.f \
		--top scan_flush_tb +chains=$(1)/chains.txt > $(1)/sim.log 2>&1; \
		$(call verdict,scan_flush,$(1)/sim.log)
endef

SCAN_FLUSH_DIR ?= $(CHECKS_DIR)/scan_flush
SCAN_FLUSH_NETLIST ?= $(CHECK_PLACED_NETLIST)

scan_flush: $(CHECK_CELLS)
	$(call scan_flush,$(SCAN_FLUSH_DIR),$(SCAN_FLUSH_NETLIST),$(CHECK_SCAN_DEFINITION))

scan_flush_final: $(CHECK_CELLS)
	$(call scan_flush,$(CHECKS_DIR)/scan_flush_final,$(CHECK_FINAL_NETLIST),$(CHECK_SCAN_DEFINITION))

# four-state reset check
# $(call xcheck,WORK_DIR,LABEL,SOURCES,OPTIONS)
define xcheck
	@$(call need,xcheck $(2),$(3))
	@mkdir -p $(1)
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELLS) $(3) checks/xcheck_tb.sv > $(1)/files.f
	@timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_CHECK_OPTIONS) $(4) \
		$(call sim_define,CORE_EDGES,$(XCHECK_RESET_EDGES)) $(call sim_define,PORT_EDGES,$(XCHECK_RESET_EDGES)) \
		-f $(1)/files.f --top xcheck_tb +label=$(2) > $(1)/sim.log 2>&1; \
		$(call verdict,xcheck $(2),$(1)/sim.log)
endef

XCHECK_SYNTH_DIR ?= $(CHECKS_DIR)/xcheck_synth
XCHECK_NETLIST ?= $(CHECK_SYNTH_NETLIST)

xcheck: xcheck_rtl xcheck_synth

xcheck_rtl: $(CHECK_CELLS)
	$(call xcheck,$(CHECKS_DIR)/xcheck_rtl,rtl,$(RTL_FILES),)

xcheck_synth: $(CHECK_CELLS)
	$(call xcheck,$(XCHECK_SYNTH_DIR),netlist,$(XCHECK_NETLIST),$(SIM_NETLIST_OPTIONS))

# threshold share
VT_SHARE_NETLISTS ?= $(CHECK_SYNTH_NETLIST) $(CHECK_PLACED_NETLIST)

vt_share:
	@tclsh checks/vt_share.tcl $(SLVT_LIMIT_PCT) "$(MACROS)" $(VT_SHARE_NETLISTS)

vt_share_final:
	@tclsh checks/vt_share.tcl $(SLVT_LIMIT_PCT) "$(MACROS)" $(CHECK_FINAL_NETLIST)

# Failure demonstrations. Each check runs on a faulty copy of its input and must fail on the
# item that the fault touches.
FAILURES_DIR := $(CHECKS_DIR)/failures
BAD_INPUTS := tclsh checks/bad_inputs.tcl
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call expect_failure,TITLE,LOG,LINE PATTERN,MAKE ARGUMENTS)
define expect_failure
	@if $(CHECK_MAKE) $(4) > $(2) 2>&1; then \
		echo "check_failures: $(1): the check passed  FAIL"; exit 1; \
	elif grep -q "$(3)" $(2); then \
		echo "check_failures: $(1): $$(grep -m 1 "$(3)" $(2) | tr -s ' ')  PASS"; \
	else \
		tail -n 15 $(2); echo "check_failures: $(1): failed without the expected line  FAIL"; exit 1; \
	fi
endef

SHORT_CHAIN := $(FAILURES_DIR)/short_chain
SHORT_CHAIN_RUN := scan_flush CHECK_SCAN_DEFINITION=$(SHORT_CHAIN).scandef SCAN_FLUSH_DIR=$(SHORT_CHAIN)
BROKEN_LINK := $(FAILURES_DIR)/broken_link
BROKEN_LINK_RUN := scan_flush SCAN_FLUSH_NETLIST=$(BROKEN_LINK).v SCAN_FLUSH_DIR=$(BROKEN_LINK)
UNRESET := $(FAILURES_DIR)/unreset_output
UNRESET_RUN := xcheck_synth XCHECK_NETLIST=$(UNRESET).v XCHECK_SYNTH_DIR=$(UNRESET)
SLVT := $(FAILURES_DIR)/slvt
SLVT_RUN := vt_share VT_SHARE_NETLISTS=$(SLVT).v
UNREADABLE_RUN := vt_share VT_SHARE_NETLISTS=tests/cases/vt_share_unreadable.v
CHECK_PLACED_DEF ?= $(BUILD)/pnr/detail_place.def
CHECK_SPARE_TABLE ?= $(BUILD)/pnr/spares.tsv
SPARE_REMOVED := $(FAILURES_DIR)/spare_removed
SPARE_REMOVED_RUN := spare_check SPARE_CHECK_DEF=$(SPARE_REMOVED).def SPARE_CHECK_TABLE=$(CHECK_SPARE_TABLE) \
	SPARE_CHECK_LOG=$(SPARE_REMOVED).check.log
# $(call outline_run,NAME) runs the floorplan check on the faulty copy NAME.def of the placed layout
outline_run = floorplan_check FLOORPLAN_CHECK_DB= FLOORPLAN_CHECK_DEF=$(FAILURES_DIR)/$(1).def
# $(call reference_run,NAME) runs it with the faulty copy NAME.tsv of the outline reference
reference_run = floorplan_check FLOORPLAN_CHECK_DB= OUTLINE_REFERENCE=$(FAILURES_DIR)/$(1).tsv

# Figures of the level's outline reference and bump file that the faults change
DIE_WIDER := $(shell awk '$$1 == "die" {printf "%.3f", $$4 + 0.054}' $(OUTLINE_REFERENCE) 2> /dev/null)
BAND_8_WIRED := $(shell awk '$$1 == "band" && $$2 == 8 {print $$5 - 1}' $(OUTLINE_REFERENCE) 2> /dev/null)
FEEDS_SHORT := $(shell grep -c '^ *\["M9", ' $(BUMPS_FILE) 2> /dev/null | awk '{print $$1 - 1}')

# A die that is not the level's: the derivative's for the ten-table grade, release 1.1's for the derivative
OTHER_DIE := $(shell awk '$$1 == "die" {print $$(NF - 1), $$NF}' \
	$(if $(OUTLINE_RELEASE),flow/levels/unst_bpu_t8.outline,flow/base/outline_1.1.tsv) 2> /dev/null)

check_failures: $(CHECK_CELLS)
	@$(call need,check_failures,$(CHECK_SCAN_DEFINITION) $(CHECK_PLACED_NETLIST) $(CHECK_SYNTH_NETLIST) \
		$(CHECK_PLACED_DEF) $(CHECK_SPARE_TABLE) $(OUTLINE_REFERENCE) $(BUMPS_FILE))
	@test -n "$(DIE_WIDER)" && test -n "$(BAND_8_WIRED)" && test -n "$(FEEDS_SHORT)" && test -n "$(OTHER_DIE)" \
		|| { echo "check_failures: no die, band 8 or feed points in $(OUTLINE_REFERENCE) or $(BUMPS_FILE)  FAIL"; exit 1; }
	@mkdir -p $(FAILURES_DIR)
	@$(BAD_INPUTS) short_chain $(CHECK_SCAN_DEFINITION) 5 $(SHORT_CHAIN).scandef
	$(call expect_failure,chain 5 one flop short in the scan definition,$(SHORT_CHAIN).log,^scan_flush: chain  5 .*FAIL$$,$(SHORT_CHAIN_RUN))
	@$(BAD_INPUTS) broken_link $(CHECK_SCAN_DEFINITION) 9 40 $(CHECK_PLACED_NETLIST) $(BROKEN_LINK).v
	$(call expect_failure,chain 9 cut at flop 40 in the netlist,$(BROKEN_LINK).log,^scan_flush: chain  9 .*FAIL$$,$(BROKEN_LINK_RUN))
	@$(BAD_INPUTS) unreset_output $(CHECK_SYNTH_NETLIST) tap_tdo tck $(UNRESET).v
	$(call expect_failure,tap_tdo from a flop without reset,$(UNRESET).log,^xcheck netlist: tap_tdo .*FAIL$$,$(UNRESET_RUN))
	@$(BAD_INPUTS) slvt $(CHECK_PLACED_NETLIST) $(SLVT).v
	$(call expect_failure,every LVT cell swapped to SLVT,$(SLVT).log,^vt_share: .*FAIL$$,$(SLVT_RUN))
	$(call expect_failure,a netlist statement that cannot be read,$(FAILURES_DIR)/unreadable.log,^vt_share: .*cannot read statement,$(UNREADABLE_RUN))
	@$(BAD_INPUTS) spare_removed $(CHECK_PLACED_DEF) spare_c05_nand2 $(SPARE_REMOVED).def
	$(call expect_failure,spare_c05_nand2 taken out of the placed layout,$(SPARE_REMOVED).log,^spares: spare_c05_nand2 is missing,$(SPARE_REMOVED_RUN))
	@$(BAD_INPUTS) pin_moved $(CHECK_PLACED_DEF) core_clk 48 0 $(FAILURES_DIR)/pin_moved.def
	$(call expect_failure,core_clk one M5 track east,$(FAILURES_DIR)/pin_moved.log,^FAIL  pins against $(OUTLINE_NAME): core_clk M5 ,$(call outline_run,pin_moved))
	@$(BAD_INPUTS) pins_swapped $(CHECK_PLACED_DEF) 'scan_in[0]' 'scan_in[1]' $(FAILURES_DIR)/pins_swapped.def
	$(call expect_failure,scan_in[0] and scan_in[1] swapped,$(FAILURES_DIR)/pins_swapped.log,^FAIL  pin order against $(OUTLINE_NAME): the west edge has scan_in.1. at place 1 ,$(call outline_run,pins_swapped))
	@$(BAD_INPUTS) die_wider $(CHECK_PLACED_DEF) 54 $(FAILURES_DIR)/die_wider.def
	$(call expect_failure,the die one site wider,$(FAILURES_DIR)/die_wider.log,^FAIL  die and core: die 0.000 0.000 $(DIE_WIDER) ,$(call outline_run,die_wider))
	@$(BAD_INPUTS) band_moved $(CHECK_PLACED_DEF) 8 64 $(FAILURES_DIR)/band_moved.def
	$(call expect_failure,M7 band 8 one track east,$(FAILURES_DIR)/band_moved.log,^FAIL  M7 bands against $(OUTLINE_NAME): band 8 .* is missing,$(call outline_run,band_moved))
	@$(BAD_INPUTS) band_moved $(CHECK_PLACED_DEF) 8 0 $(FAILURES_DIR)/band_removed.def
	$(call expect_failure,M7 band 8 taken out,$(FAILURES_DIR)/band_removed.log,^FAIL  M7 bands against $(OUTLINE_NAME): band 8 .* is missing,$(call outline_run,band_removed))
	@$(BAD_INPUTS) band_wire $(CHECK_PLACED_DEF) 8 core_rst_n $(FAILURES_DIR)/band_wire.def
	$(call expect_failure,a wire on the middle track of M7 band 8,$(FAILURES_DIR)/band_wire.log,^FAIL  M7 bands against $(OUTLINE_NAME): band 8 .* has $(BAND_8_WIRED) free tracks,$(call outline_run,band_wire))
	@$(BAD_INPUTS) straps_moved $(CHECK_PLACED_DEF) VSS M9 1000 $(FAILURES_DIR)/straps_moved.def
	$(call expect_failure,the VSS straps on M9 1 um east,$(FAILURES_DIR)/straps_moved.log,^FAIL  supply mesh against $(OUTLINE_NAME): M9 VSS ,$(call outline_run,straps_moved))
	$(call expect_failure,the VSS straps on M9 1 um east under the bumps,$(FAILURES_DIR)/straps_moved_bumps.log,^FAIL  bump feed points: ,$(call outline_run,straps_moved))
	@$(BAD_INPUTS) line_dropped $(FLOORPLAN_CHECK_BUMPS) 6 $(FAILURES_DIR)/bumps_short.toml
	$(call expect_failure,the sign-off bump file without its first feed point,$(FAILURES_DIR)/bumps_short.log,^FAIL  sign-off bump file: $(FEEDS_SHORT) feed points,floorplan_check FLOORPLAN_CHECK_DB= FLOORPLAN_CHECK_BUMPS=$(FAILURES_DIR)/bumps_short.toml)
	@$(BAD_INPUTS) field_dropped $(OUTLINE_REFERENCE) 10 $(FAILURES_DIR)/outline_short_line.tsv
	$(call expect_failure,a pin line of the outline reference without its last field,$(FAILURES_DIR)/outline_short_line.log,^FAIL  outline reference: .*line 10 cannot be read,$(call reference_run,outline_short_line))
	$(call expect_failure,no outline reference,$(FAILURES_DIR)/outline_missing.log,^FAIL  outline reference: .*no such file,$(call reference_run,no_outline))
	@$(BAD_INPUTS) outline_die $(OUTLINE_REFERENCE) $(OTHER_DIE) $(FAILURES_DIR)/outline_other_die.tsv
	$(call expect_failure,the outline reference with the other level's die,$(FAILURES_DIR)/outline_other_die.log,^FAIL  floorplan settings: die $(word 1,$(DIE_SIZE)) x $(word 2,$(DIE_SIZE)) um .* has $(word 1,$(OTHER_DIE)) x $(word 2,$(OTHER_DIE)) um,$(call reference_run,outline_other_die))
	@$(BAD_INPUTS) bump_moved $(OUTLINE_REFERENCE) 1 25 $(FAILURES_DIR)/bump_moved.tsv
	$(call expect_failure,the first bump of the outline reference half a pitch east,$(FAILURES_DIR)/bump_moved.log,^FAIL  bump array: bumps at x = .* are not 50 um apart,$(call reference_run,bump_moved))
	@$(BAD_INPUTS) lone_macro_turned $(CHECK_PLACED_DEF) fakeregfile_128x64 $(FAILURES_DIR)/lone_macro_turned.def
	$(call expect_failure,the lone macro of the row turned away from its channel,$(FAILURES_DIR)/lone_macro_turned.log,^FAIL  macro orientation: .* does not face a channel of its own,$(call outline_run,lone_macro_turned))
	@echo "check_failures: PASS, every check failed on its faulty input"

CLEAN_DIRS += $(CHECKS_DIR)
