# Release 1.2: the CONTROL[3] and identity change in metal only on the rebuilt 1.1 layout

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# patched copies of the RTL and testbench
ECO_RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SOURCES_STAMP := $(ECO_SRC)/patched

.PHONY: eco_sources
eco_sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): $(ECO_SOURCES_STAMP).sha256
	@echo "eco: patching a copy of rtl/ and tb/"
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -s < $$patch \
		|| { echo "eco: $$patch does not apply"; exit 1; }; done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

$(ECO_SOURCES_STAMP).sha256: FORCE
	$(call stamp,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCHES))

CLEAN_DIRS += $(ECO_DIR)

# The patched RTL synthesized as release 1.1 was, for equivalence with the ECO netlist
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/unst_bpu.v

.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_NETLIST).sha256
	@echo "synthesis: $@ from the patched RTL"
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@$(call synthesize,$(ECO_SYNTH_DIR),$(CELL_LIBS) $(MACRO_VIEWS),$(SYNTH_SDC),$(ECO_RTL_FILES))

$(ECO_SYNTH_NETLIST).sha256: $(ECO_SOURCES_STAMP) $(MACRO_VIEWS) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SDC) $(SIGNOFF_SDC_HELPER) tools/synth.tcl $(CELL_LIBS) $(MACRO_VIEWS))

# The change starts only from a rebuilt 1.1 layout whose base layers equal the committed digest.
# The marker holds the check's summary and is written only on a pass.
ECO_START_DEF := $(PNR_DIR)/final.def
ECO_BASE_EQUAL := $(ECO_DIR)/base_equal.txt

$(ECO_BASE_EQUAL): $(ECO_BASE_EQUAL).sha256
	@rm -f $@
	@$(MAKE) --no-print-directory base_check BASE_CHECK_DEF=$(ECO_START_DEF) BASE_CHECK_DIR=$(ECO_DIR)/base_check \
		|| { echo "eco: the rebuilt 1.1 layout differs from $(BASE_DIGEST), so the change is not made"; exit 1; }
	@tail -n 1 $(ECO_DIR)/base_check/check.log > $@

$(ECO_BASE_EQUAL).sha256: $(ECO_START_DEF) FORCE
	$(call stamp,$(ECO_START_DEF) $(BASE_DIGEST) $(BASE_SCRIPT))

# Routing of the change on the released layout, from the connection list of the change
# description. It writes final.def, final.odb and final.v beside its reports, and the netlist of
# the routed layout must be the ECO netlist.
ECO_CONNECTIONS ?= $(ECO_DIR)/plan/connections.tsv
ECO_LAYOUT := $(ECO_DIR)/final.odb
ECO_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO_DIR) START_DEF=$(ECO_START_DEF) CONNECTIONS=$(ECO_CONNECTIONS)

.PHONY: eco_layout eco_gds
eco_layout: $(ECO_LAYOUT)

$(ECO_LAYOUT): $(ECO_LAYOUT).sha256
	@echo "layout: metal_change"
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_ENV) $(PNR) flow/metal_change.tcl > $(ECO_DIR)/logs/metal_change.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/metal_change.log; exit 1; }
	@grep "^metal_change: .*nets routed again" $(ECO_DIR)/logs/metal_change.log
	@$(ECO_NETLIST_CHECK) --connections $(ECO_CONNECTIONS) --check $(ECO_DIR)/final.v > $(ECO_DIR)/logs/netlist_check.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/logs/netlist_check.log; rm -f $@; echo "eco: the routed layout is not the ECO netlist"; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/netlist_check.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_LAYOUT)

$(ECO_LAYOUT).sha256: $(ECO_BASE_EQUAL) $(ECO_CONNECTIONS) $(ECO_NETLIST) FORCE
	$(call stamp,flow/metal_change.tcl $(PNR_COMMON) constraints/shift.sdc constraints/capture.sdc \
		$(ECO_START_DEF) $(ECO_CONNECTIONS))

eco_gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.gds.sha256
	@echo "layout: stream of the change"
	@$(KLAYOUT) -zz -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
		-r flow/scripts/stream_gds.py > $(ECO_DIR)/logs/stream.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/stream.log; exit 1; }

$(ECO_DIR)/final.gds.sha256: $(ECO_DIR)/final.def FORCE
	$(call stamp,flow/scripts/stream_gds.py $(ECO_DIR)/final.def)

# Masks that the change alters, by comparing the 1.1 and 1.2 GDS layer by layer. Only the signal
# routing from V1 to M7 may differ.
ECO_MASKS := $(ECO_DIR)/masks.tsv

.PHONY: eco_masks
eco_masks: $(ECO_MASKS)
	@tail -n 1 $(ECO_DIR)/logs/mask_compare.log

$(ECO_MASKS): $(ECO_MASKS).sha256
	@$(KLAYOUT) -zz -rd old_gds=$(PNR_DIR)/final.gds -rd new_gds=$(ECO_DIR)/final.gds -rd report=$@.new \
		-r flow/scripts/mask_compare.py > $(ECO_DIR)/logs/mask_compare.log 2>&1; \
		status=$$?; grep "^mask_compare: \(PASS\|FAIL\)" $(ECO_DIR)/logs/mask_compare.log \
		|| { tail -n 5 $(ECO_DIR)/logs/mask_compare.log; echo "mask_compare: FAIL, the comparison stopped with exit $$status"; }; \
		[ $$status -eq 0 ] && tail -n 1 $(ECO_DIR)/logs/mask_compare.log | grep -q "^mask_compare: PASS," || exit 1
	@mv $@.new $@

$(ECO_MASKS).sha256: $(PNR_DIR)/final.gds $(ECO_DIR)/final.gds FORCE
	$(call stamp,$(PNR_DIR)/final.gds $(ECO_DIR)/final.gds flow/scripts/mask_compare.py)

# The own checks of the 1.2 layout, each on the change's files
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_SETTINGS := CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_FINAL_NETLIST=$(ECO_DIR)/final.v \
	CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco_checks eco_floorplan_check eco_clock_report
eco_checks:
	@$(MAKE) --no-print-directory -k scan_flush_final xcheck vt_share_final $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory xcheck_synth $(ECO_CHECK_SETTINGS) XCHECK_NETLIST=$(ECO_DIR)/final.v \
		XCHECK_SYNTH_DIR=$(ECO_CHECKS_DIR)/xcheck_final || status=1; \
	$(MAKE) --no-print-directory -k eco_floorplan_check eco_clock_report eco_masks || status=1; \
	exit $${status:-0}

eco_floorplan_check: $(ECO_LAYOUT)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	CHECK_START_DEF=$(PNR_DIR)/scan_swap.def CHECK_DEF=$(ECO_DIR)/final.def \
	CHECK_SCANDEF=$(PNR_DIR)/scan_stitch.scandef \
	$(OPENROAD) -no_splash -exit flow/checks/floorplan_check.tcl

eco_clock_report: $(ECO_LAYOUT)
	$(PNR_ENV) RESULTS_DIR=$(ECO_DIR) STAGE=final $(PNR) flow/checks/clock_report.tcl

# Sign-off of the change, then its own checks
ECO_SIGNOFF_OUT := build/signoff/unst_bpu_1_2

.PHONY: eco_signoff
eco_signoff: views eco_sources eco_synth eco_layout eco_gds bumps
	signoff run signoff/unst_bpu_1_2.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k eco_checks || status=1; \
	exit $$status

# The change's sources and testbench under the sign-off command, as CI runs them
.PHONY: signoff_change_function
signoff_change_function: eco_sources
	signoff run signoff/unst_bpu_1_2.toml --only lock,design,bench --out build/signoff_ci/change -j 4

# The nets whose V1 landings the change redid, for the exceptions of the change's frozen check
.PHONY: eco_via_landings
eco_via_landings: $(ECO_LAYOUT)
	@python3 flow/scripts/via_landings.py $(ECO_START_DEF) $(ECO_DIR)/final.def

# The mask comparison on a copy of the 1.2 GDS with one M1 rectangle added in an empty corner of
# the core, which it must report as an M1 change
ECO_MASKS_BAD := $(ECO_DIR)/failures/m1_added

.PHONY: eco_masks_failure
handoff_failures: eco_masks_failure

eco_masks_failure: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_MASKS_BAD)
	@$(KLAYOUT) -zz -rd gds_in=$(ECO_DIR)/final.gds -rd gds_out=$(ECO_MASKS_BAD)/final.gds -rd layer=19/0 \
		-rd box=2.0,2.0,2.5,2.018 -r flow/scripts/gds_add_shape.py > $(ECO_MASKS_BAD)/spoil.log 2>&1 \
		|| { cat $(ECO_MASKS_BAD)/spoil.log; exit 1; }
	@if $(KLAYOUT) -zz -rd old_gds=$(PNR_DIR)/final.gds -rd new_gds=$(ECO_MASKS_BAD)/final.gds \
		-rd report=$(ECO_MASKS_BAD)/masks.tsv -r flow/scripts/mask_compare.py > $(ECO_MASKS_BAD)/compare.log 2>&1; then \
		echo "handoff_failures: an M1 rectangle added to the 1.2 GDS: the comparison passed  FAIL"; exit 1; \
	elif grep -q "^mask_compare: FAIL, layers outside the signal routing changed: 19/0 M1" $(ECO_MASKS_BAD)/compare.log; then \
		echo "handoff_failures: an M1 rectangle added to the 1.2 GDS: $$(tail -n 1 $(ECO_MASKS_BAD)/compare.log)  PASS"; \
	else \
		tail -n 5 $(ECO_MASKS_BAD)/compare.log; \
		echo "handoff_failures: an M1 rectangle added to the 1.2 GDS: failed without the expected line  FAIL"; exit 1; \
	fi

# Overview of the 1.2 layout with the change's routes and the spares that it uses
.PHONY: eco_picture
eco_picture: $(ECO_LAYOUT) flow/overview_picture.py
	@{ grep "^change " $(ECO_DIR)/rerouted_nets.txt; \
		awk -F'\t' 'NR > 1 && $$1 ~ /^spare_/ { print "spare " $$1 }' $(ECO_CONNECTIONS) | sort -u; } > $(ECO_DIR)/picture.txt
	$(or $(PYTHON_EXE),python3) flow/overview_picture.py --def $(ECO_DIR)/final.def --platform $(PLATFORM_DIR) \
		--macros $(MACROS) --png doc/img/change_1_2.png --change $(ECO_DIR)/picture.txt --width 900

# Which parts of the change lie in the windows that the change's sign-off DRC drew
ECO_DRC_RUN ?= $(ECO_SIGNOFF_OUT)

.PHONY: eco_drc_windows
eco_drc_windows: eco_picture
	@$(or $(PYTHON_EXE),python3) flow/scripts/drc_windows.py --drc $(ECO_DRC_RUN)/drc --def $(ECO_DIR)/final.def \
		--change $(ECO_DIR)/picture.txt | tail -n 1

# The ECO netlist check's bad inputs run with the hand-off checks' bad inputs
handoff_failures: eco_netlist_failure

# The change must not start from a rebuilt 1.1 that differs from the digest: here the copy of the
# final DEF with one cell moved a site, from the base-layer check's own bad inputs
ECO_BASE_BAD := build/eco_base_failure

.PHONY: eco_base_failure
handoff_failures: eco_base_failure

eco_base_failure: base_check_moved
	@rm -rf $(ECO_BASE_BAD)
	@if $(MAKE) --no-print-directory $(ECO_BASE_BAD)/base_equal.txt ECO_DIR=$(ECO_BASE_BAD) \
		ECO_START_DEF=$(BASE_FAILURES_DIR)/moved.def > $(BASE_FAILURES_DIR)/eco_start.log 2>&1; then \
		echo "handoff_failures: the change started from a 1.1 layout with one cell moved  FAIL"; exit 1; \
	elif grep -q "^eco: the rebuilt 1.1 layout differs" $(BASE_FAILURES_DIR)/eco_start.log; then \
		echo "handoff_failures: a 1.1 layout with one cell moved: $$(grep -m 1 '^eco: ' $(BASE_FAILURES_DIR)/eco_start.log)  PASS"; \
	else \
		tail -n 5 $(BASE_FAILURES_DIR)/eco_start.log; \
		echo "handoff_failures: a 1.1 layout with one cell moved: failed without the expected line  FAIL"; exit 1; \
	fi
