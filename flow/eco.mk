# A change in metal only on the rebuilt layout of the current base layers. Release 1.2 was made so on
# release 1.1, and its tree (make release_rebuild) still builds it. Here the stages are kept for a
# later change on release 2.0: the change's connection list comes from the dry run, its RTL is the
# RTL of rtl/, and ECO_CONFIG names its sign-off configuration.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_FILES ?= $(RTL_FILES)
ECO_SYNTH_NETLIST ?= $(SYNTH_NETLIST)

CLEAN_DIRS += $(ECO_DIR)

# The change starts only from a rebuilt layout whose base layers equal the committed digest.
# The marker holds the check's summary and is written only on a pass.
ECO_START_DEF := $(PNR_DIR)/final.def
ECO_BASE_EQUAL := $(ECO_DIR)/base_equal.txt

$(ECO_BASE_EQUAL): $(ECO_BASE_EQUAL).sha256
	@rm -f $@
	@$(MAKE) --no-print-directory base_check BASE_CHECK_DEF=$(ECO_START_DEF) BASE_CHECK_DIR=$(ECO_DIR)/base_check \
		|| { echo "eco: the rebuilt layout differs from $(BASE_DIGEST), so the change is not made"; exit 1; }
	@tail -n 1 $(ECO_DIR)/base_check/check.log > $@

$(ECO_BASE_EQUAL).sha256: $(ECO_START_DEF) FORCE
	$(call stamp,$(ECO_START_DEF) $(BASE_DIGEST) $(BASE_SCRIPT))

# Routing of the change on the released layout, from the connection list of the change
# description. It writes final.def, final.odb and final.v beside its reports, and the netlist of
# the routed layout must be the ECO netlist. Like the layout stages from the spares on, it saves
# nothing unless the spares are as the released table has them, bar those that the change takes,
# and no tie cell drives more than 8 loads.
ECO_CONNECTIONS ?= $(ECO_DIR)/plan/connections.tsv
ECO_SPARES := $(PNR_DIR)/spares.tsv
ECO_LAYOUT := $(ECO_DIR)/final.odb
ECO_ENV = $(PNR_ENV) RESULTS_DIR=$(ECO_DIR) START_DEF=$(ECO_START_DEF) CONNECTIONS=$(ECO_CONNECTIONS) \
	SPARE_TABLE=$(ECO_SPARES)

.PHONY: eco_layout eco_gds
eco_layout: $(ECO_LAYOUT)

$(ECO_LAYOUT): $(ECO_LAYOUT).sha256
	@echo "layout: metal_change"
	@mkdir -p $(ECO_DIR)/logs
	@$(ECO_ENV) $(PNR) flow/metal_change.tcl > $(ECO_DIR)/logs/metal_change.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/metal_change.log; exit 1; }
	@grep "^metal_change: .*nets routed again\|^spares: \|^ties: " $(ECO_DIR)/logs/metal_change.log
	@$(ECO_NETLIST_CHECK) --connections $(ECO_CONNECTIONS) --check $(ECO_DIR)/final.v > $(ECO_DIR)/logs/netlist_check.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/logs/netlist_check.log; rm -f $@; echo "eco: the routed layout is not the ECO netlist"; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/netlist_check.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_LAYOUT)

# The stage on faulty copies of its inputs, each of which must stop it before it saves: an input of
# a taken spare left open, every taken input put on one tie, and a spare that is no longer fixed.
ECO_BAD := $(ECO_DIR)/failures

# $(call eco_layout_failure,NAME,WHAT,EXPECTED LINE,START DEF) runs the stage on the connection
# list in $(ECO_BAD)/NAME
define eco_layout_failure
@if $(ECO_ENV) RESULTS_DIR=$(ECO_BAD)/$(1) CONNECTIONS=$(ECO_BAD)/$(1)/connections.tsv START_DEF=$(4) \
	$(PNR) flow/metal_change.tcl > $(ECO_BAD)/$(1)/metal_change.log 2>&1; then \
	echo "check_failures: $(2): the stage saved its layout  FAIL"; exit 1; \
elif grep -q "$(3)" $(ECO_BAD)/$(1)/metal_change.log; then \
	echo "check_failures: $(2): $$(grep -m 1 "$(3)" $(ECO_BAD)/$(1)/metal_change.log)  PASS"; \
else \
	tail -n 5 $(ECO_BAD)/$(1)/metal_change.log; \
	echo "check_failures: $(2): failed without the expected line  FAIL"; exit 1; \
fi
endef

.PHONY: eco_layout_failures
eco_layout_failures: $(ECO_BASE_EQUAL) $(ECO_CONNECTIONS)
	@mkdir -p $(ECO_BAD)/open_input $(ECO_BAD)/tie_overload $(ECO_BAD)/unfixed_spare
	@awk -F'\t' -v OFS='\t' 'NR > 1 && !done && $$3 ~ /^spare_/ { $$4 = "-"; done = 1 } { print }' \
		$(ECO_CONNECTIONS) > $(ECO_BAD)/open_input/connections.tsv
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$3 ~ /^spare_/ { if (tie == "") tie = $$3; $$4 = tie } { print }' \
		$(ECO_CONNECTIONS) > $(ECO_BAD)/tie_overload/connections.tsv
	@cp $(ECO_CONNECTIONS) $(ECO_BAD)/unfixed_spare/connections.tsv
	@sed 's/^\( *- spare_c05_nand2 .*\) + FIXED /\1 + PLACED /' $(ECO_START_DEF) > $(ECO_BAD)/unfixed_spare/final.def
	$(call eco_layout_failure,open_input,an input of a taken spare left open,^spares: .* is open after the change$$,$(ECO_START_DEF))
	$(call eco_layout_failure,tie_overload,every taken input on one tie,^ties: .* drives [0-9]* loads. over 8$$,$(ECO_START_DEF))
	$(call eco_layout_failure,unfixed_spare,a spare of the start layout no longer fixed,^spares: spare_c05_nand2 is PLACED. not fixed$$,$(ECO_BAD)/unfixed_spare/final.def)

$(ECO_LAYOUT).sha256: $(ECO_BASE_EQUAL) $(ECO_CONNECTIONS) $(ECO_NETLIST) FORCE
	$(call stamp,flow/metal_change.tcl $(PNR_COMMON) constraints/shift.sdc constraints/capture.sdc \
		$(ECO_START_DEF) $(ECO_CONNECTIONS) $(ECO_SPARES))

eco_gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.gds.sha256
	@echo "layout: stream of the change"
	@$(KLAYOUT) -zz -rd platform_dir=$(PLATFORM_DIR) -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
		-r flow/scripts/stream_gds.py > $(ECO_DIR)/logs/stream.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/stream.log; exit 1; }

$(ECO_DIR)/final.gds.sha256: $(ECO_DIR)/final.def FORCE
	$(call stamp,flow/scripts/stream_gds.py $(ECO_DIR)/final.def)

# Masks that the change alters, by comparing the base and the changed GDS layer by layer. Only the signal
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

# The own checks of the changed layout, each on the change's files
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
	$(MAKE) --no-print-directory floorplan_check FLOORPLAN_CHECK_DB= FLOORPLAN_CHECK_DEF=$(ECO_DIR)/final.def

eco_clock_report: $(ECO_LAYOUT)
	$(PNR_ENV) RESULTS_DIR=$(ECO_DIR) STAGE=final $(PNR) flow/checks/clock_report.tcl

# Sign-off of the change with its own configuration, then its own checks
ECO_CONFIG ?=
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco

.PHONY: eco_signoff
eco_signoff: views eco_layout eco_gds bumps
	@test -n "$(ECO_CONFIG)" || { echo "eco_signoff: ECO_CONFIG names no sign-off configuration of the change"; exit 1; }
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k eco_checks || status=1; \
	exit $$status

# The nets whose V1 landings the change redid, for the exceptions of the change's frozen check
.PHONY: eco_via_landings
eco_via_landings: $(ECO_LAYOUT)
	@python3 flow/scripts/via_landings.py $(ECO_START_DEF) $(ECO_DIR)/final.def

# The mask comparison on a copy of the changed GDS with one M1 rectangle added in an empty corner of
# the core, which it must report as an M1 change
ECO_MASKS_BAD := $(ECO_DIR)/failures/m1_added

.PHONY: eco_masks_failure

eco_masks_failure: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_MASKS_BAD)
	@$(KLAYOUT) -zz -rd gds_in=$(ECO_DIR)/final.gds -rd gds_out=$(ECO_MASKS_BAD)/final.gds -rd layer=19/0 \
		-rd box=2.0,2.0,2.5,2.018 -r flow/scripts/gds_add_shape.py > $(ECO_MASKS_BAD)/spoil.log 2>&1 \
		|| { cat $(ECO_MASKS_BAD)/spoil.log; exit 1; }
	@if $(KLAYOUT) -zz -rd old_gds=$(PNR_DIR)/final.gds -rd new_gds=$(ECO_MASKS_BAD)/final.gds \
		-rd report=$(ECO_MASKS_BAD)/masks.tsv -r flow/scripts/mask_compare.py > $(ECO_MASKS_BAD)/compare.log 2>&1; then \
		echo "handoff_failures: an M1 rectangle added to the changed GDS: the comparison passed  FAIL"; exit 1; \
	elif grep -q "^mask_compare: FAIL, layers outside the signal routing changed: 19/0 M1" $(ECO_MASKS_BAD)/compare.log; then \
		echo "handoff_failures: an M1 rectangle added to the changed GDS: $$(tail -n 1 $(ECO_MASKS_BAD)/compare.log)  PASS"; \
	else \
		tail -n 5 $(ECO_MASKS_BAD)/compare.log; \
		echo "handoff_failures: an M1 rectangle added to the changed GDS: failed without the expected line  FAIL"; exit 1; \
	fi

# Overview of the changed layout with the change's routes and the spares that it uses
.PHONY: eco_picture
ECO_PICTURE ?= $(BUILD)/eco/change.png
eco_picture: $(ECO_LAYOUT) flow/overview_picture.py
	@{ grep "^change " $(ECO_DIR)/rerouted_nets.txt; \
		awk -F'\t' 'NR > 1 && $$1 ~ /^spare_/ { print "spare " $$1 }' $(ECO_CONNECTIONS) | sort -u; } > $(ECO_DIR)/picture.txt
	$(or $(PYTHON_EXE),python3) flow/overview_picture.py --def $(ECO_DIR)/final.def --platform $(PLATFORM_DIR) \
		--macros $(MACROS) --png $(ECO_PICTURE) --change $(ECO_DIR)/picture.txt --width 900

# Which parts of the change lie in the windows that the change's sign-off DRC drew
ECO_DRC_RUN ?= $(ECO_SIGNOFF_OUT)

.PHONY: eco_drc_windows
eco_drc_windows: eco_picture
	@$(or $(PYTHON_EXE),python3) flow/scripts/drc_windows.py --drc $(ECO_DRC_RUN)/drc --def $(ECO_DIR)/final.def \
		--change $(ECO_DIR)/picture.txt | tail -n 1
