# Hand-off views for chip integration and their checks, included by the Makefile

# Views from the final layout. Each corner's timing model is written in a session of its own.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LAYOUT_DB := $(PNR_DIR)/fill.odb
HANDOFF_LAYOUT_DEF := $(PNR_DIR)/final.def
HANDOFF_NETLIST := $(PNR_DIR)/final.v
HANDOFF_GDS := $(PNR_DIR)/final.gds
HANDOFF_SIGNOFF_OUT = $(SIGNOFF_OUT)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/unst_bpu_%.spef)
# The includes of the timing models and the constraints add theirs with +=.
HANDOFF_VIEWS := $(HANDOFF_DIR)/unst_bpu.gds $(HANDOFF_DIR)/unst_bpu.v $(HANDOFF_DIR)/unst_bpu.lef \
	$(HANDOFF_SPEF) $(HANDOFF_DIR)/unst_bpu.scandef
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DB=$(HANDOFF_LAYOUT_DB) \
	VIEWS_DIR=$(BUILD)/views CORNERS="$(HANDOFF_CORNERS)"

# $(call handoff_run,SCRIPT,LOG,SETTINGS[,TOOL]) runs flow/handoff/SCRIPT.tcl on the final database,
# under the layout tool unless TOOL names another
handoff_run = @mkdir -p $(HANDOFF_DIR)/logs && echo "hand-off: $(2)" \
	&& $(HANDOFF_ENV) $(3) $(or $(4),$(PNR)) flow/handoff/$(1).tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }

# Fails on any view that is missing or empty
handoff_manifest = @missing=0; \
	for view in $(HANDOFF_VIEWS); do \
		if [ ! -s $$view ]; then echo "hand-off: $$view is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "hand-off: $$missing of $(words $(HANDOFF_VIEWS)) views missing"; exit 1; fi; \
	echo "hand-off: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

.PHONY: handoff handoff_views handoff_check handoff_checks handoff_failures

# Each include names its views as prerequisites of handoff_views too, since
# a prerequisite list is read before the later includes.
handoff_views: $(HANDOFF_VIEWS)

handoff: handoff_views
	$(handoff_manifest)
	@$(MAKE) -k --no-print-directory handoff_checks handoff_failures

handoff_check:
	$(handoff_manifest)

# The committed scan chain and spare tables, written again from the final layout
.PHONY: handoff_tables
handoff_tables: scan_chain_table spare_table

# Each view's own check adds itself here, from its include beside this one,
# and its run on a bad input to handoff_failures.
handoff_checks:

handoff_failures:

$(HANDOFF_DIR)/unst_bpu.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/unst_bpu.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# The scan stitch writes the chains beside its database. The change left every chain as it was.
$(HANDOFF_DIR)/unst_bpu.scandef: $(PNR_DIR)/scan_stitch.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/scan_stitch.scandef $@

# Views are redone when the content of an input changes, as the layout's
# stages are: each view's stamp holds the sums of its inputs.
$(HANDOFF_DIR)/unst_bpu.lef: $(HANDOFF_DIR)/unst_bpu.lef.sha256
	$(call handoff_run,abstract,abstract)

$(HANDOFF_DIR)/unst_bpu.lef.sha256: $(HANDOFF_LAYOUT_DB) FORCE
	$(call stamp,$(HANDOFF_LAYOUT_DB) flow/handoff/abstract.tcl)

# The router's own extraction gave 9% more wire capacitance than the sign-off
# extraction from the same rules, so the hand-off SPEF is extracted by
# OpenROAD, as sign-off's is (tools/README.rst).
HANDOFF_EXTRACTOR := $(OPENROAD) -no_splash -exit -threads 4

HANDOFF_SPEF_STAMP := $(HANDOFF_DIR)/unst_bpu_spef.sha256

$(HANDOFF_SPEF) &: $(HANDOFF_SPEF_STAMP)
	$(call handoff_run,parasitics,parasitics,LAYOUT_DEF=$(HANDOFF_LAYOUT_DEF),$(HANDOFF_EXTRACTOR))

$(HANDOFF_SPEF_STAMP): $(HANDOFF_LAYOUT_DEF) FORCE
	$(call stamp,$(HANDOFF_LAYOUT_DEF) flow/handoff/parasitics.tcl)

CLEAN_DIRS += $(HANDOFF_DIR)
