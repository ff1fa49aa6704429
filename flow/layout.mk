# Layout from the synthesized netlist through detailed placement, included by the Makefile.
# $(PNR) runs a layout script and exits. It is set with the other tools.

PNR_DIR := build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/func.sdc
PNR_FLOW_SDC ?= constraints/macro_clock_lead.sdc
PNR_THREADS ?= 4
OPENROAD ?= openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC) FLOW_SDC=$(PNR_FLOW_SDC) NUM_CORES=$(PNR_THREADS)

# $(call pnr_run,STAGE) runs flow/STAGE.tcl, which writes STAGE.odb and STAGE.def
pnr_run = @mkdir -p $(PNR_DIR)/logs && echo "layout: $(1)" \
	&& $(PNR_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }

PNR_COMMON := flow/setup.tcl $(PNR_SDC) $(PNR_FLOW_SDC)

.PHONY: layout layout_floorplan layout_place floorplan_check layout_picture pin_order

layout_floorplan: $(PNR_DIR)/scan_swap.odb
layout_place: $(PNR_DIR)/scan_stitch.odb
layout: $(PNR_DIR)/detail_place.odb

$(PNR_DIR)/floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
	$(call pnr_run,floorplan)

$(PNR_DIR)/pins.odb: flow/pins.tcl flow/pin_order.tcl $(PNR_DIR)/floorplan.odb
	$(call pnr_run,pins)

$(PNR_DIR)/m7_bands.odb: flow/m7_bands.tcl $(PNR_DIR)/pins.odb
	$(call pnr_run,m7_bands)

$(PNR_DIR)/pdn.odb: flow/pdn.tcl $(PNR_DIR)/m7_bands.odb
	$(call pnr_run,pdn)

$(PNR_DIR)/scan_swap.odb: flow/scan_swap.tcl $(PNR_DIR)/pdn.odb
	$(call pnr_run,scan_swap)

$(PNR_DIR)/place.odb: flow/place.tcl $(PNR_DIR)/scan_swap.odb
	$(call pnr_run,place)

$(PNR_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(PNR_DIR)/place.odb
	$(call pnr_run,scan_stitch)

$(PNR_DIR)/detail_place.odb: flow/detail_place.tcl $(PNR_DIR)/scan_stitch.odb
	$(call pnr_run,detail_place)

# floorplan and scan targets, on the placed design
floorplan_check: $(PNR_DIR)/detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	CHECK_START_DEF=$(PNR_DIR)/scan_swap.def CHECK_DEF=$(PNR_DIR)/detail_place.def \
	CHECK_SCANDEF=$(PNR_DIR)/scan_stitch.scandef \
	$(OPENROAD) -no_splash -exit flow/checks/floorplan_check.tcl

# picture of the placed design for the README
layout_picture: $(PNR_DIR)/detail_place.odb
	@mkdir -p doc/img
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/detail_place.def PNG=doc/img/placed.png \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

# pin order table for the interface document
pin_order: flow/pin_order.tcl flow/pin_table.tcl
	tclsh flow/pin_table.tcl doc/pin_order.rst

CLEAN_DIRS += $(PNR_DIR)
