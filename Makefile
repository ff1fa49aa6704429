# Unst-BPU build. The tools behind each step are set in tools/tools.mk.

# Level: the ten-table grade unst_bpu_1g, or the eight-table derivative unst_bpu_t8. Each has its
# own build folder, design description, sign-off configuration, outline and generated inputs.
LEVELS := unst_bpu_1g unst_bpu_t8
LEVEL ?= unst_bpu_1g
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is not one of $(LEVELS))
endif
include flow/levels/$(LEVEL).mk

include tools/tools.mk

# The derivative's design description is design.json with the derivative's defines, written by
# make level_design and held to that by make level_design_check.
LEVEL_DESIGN_SCRIPT := python3 -B flow/scripts/level_design.py
DERIVED_LEVEL := unst_bpu_t8

.PHONY: level_design level_design_check level_design_run
level_design level_design_check:
	@$(MAKE) --no-print-directory level_design_run LEVEL=$(DERIVED_LEVEL) \
		LEVEL_DESIGN_MODE=$(if $(filter level_design,$@),write,check)

level_design_run:
	@$(LEVEL_DESIGN_SCRIPT) $(LEVEL_DESIGN_MODE) design.json $(DESIGN) $(RTL_DEFINES)

FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all synth equivalence early views docs ci signoff clean FORCE
all: synth

FORCE:

# Stamps are kept, though pattern rules make them.
.SECONDARY:

# Content stamps: NAME.sha256 lies beside each output and holds the sums of its inputs. It is
# rewritten only when they change, so a stage is redone when an input's content changes, not its date.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# sources
RTL_FILES := rtl/bpu_pkg.sv $(filter-out rtl/bpu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Slow-corner cells: LVT for the bulk, SLVT for late paths, and RVT for the port drivers that the
# SDC names and any RVT cell that the RTL instantiates. The macro views come last.
CELL_LIBS := $(foreach vt,LVT SLVT,\
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz)

# macro views without power
MACROS := fakeregfile_128x64 fakeram7_64x256
MACRO_VIEWS := $(MACROS:%=$(BUILD)/views/%.lib)

views: $(MACRO_VIEWS)

$(BUILD)/views/%.lib: $(BUILD)/views/%.lib.sha256
	tclsh flow/scripts/strip_macro_power.tcl $(KIT_LIB_DIR)/$*.lib $@

$(BUILD)/views/%.lib.sha256: FORCE
	$(call stamp,$(KIT_LIB_DIR)/$*.lib flow/scripts/strip_macro_power.tcl)

# synthesis
SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/unst_bpu.v
SYNTH_SDC := constraints/func.sdc $(MACRO_LEAD_SDC)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	@echo "synthesis: $@"
	@rm -rf $(SYNTH_DIR)/stages
	@$(call synthesize,$(SYNTH_DIR),$(CELL_LIBS) $(MACRO_VIEWS),$(SYNTH_SDC),$(RTL_FILES),$(RTL_DEFINES))

$(SYNTH_NETLIST).sha256: $(MACRO_VIEWS) $(BUILD)/defines.txt FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC) $(SIGNOFF_SDC_HELPER) tools/synth.tcl $(CELL_LIBS) $(MACRO_VIEWS) $(BUILD)/defines.txt)

# The level's defines are kept in a file, so that a change of them redoes synthesis.
$(BUILD)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi


# layout, from its own include, which may set EQUIVALENCE_NETLIST and EARLY_DATABASE below
-include flow/layout.mk
-include flow/base.mk
-include flow/release.mk
-include flow/reports.mk

# hand-off views, then the includes of their checks
-include flow/handoff/handoff.mk
-include $(filter-out flow/handoff/handoff.mk,$(sort $(wildcard flow/handoff/*.mk)))

# own checks beside sign-off
-include checks/checks.mk
-include checks/bench.mk
-include checks/gating.mk
-include scripts/num_tagged.mk
-include tests/identity/identity.mk
-include tests/faults/faults.mk
-include flow/eco_plan/dry_run.mk
-include flow/eco.mk
-include flow/power.mk

# equivalence
# The layout flow may point EQUIVALENCE_NETLIST at its placed netlist. The checker runs in the real
# folder behind build/, because it refuses paths through links.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_RESULT := $(BUILD)/equivalence/result.txt

equivalence: $(EQUIVALENCE_RESULT)

$(EQUIVALENCE_RESULT): $(EQUIVALENCE_RESULT).sha256
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against the RTL"
	@rm -f $@
	@mkdir -p $(BUILD)/equivalence && test -d "$(realpath $(BUILD))"
	@$(call prove_equal,$(realpath $(BUILD))/equivalence/work,$(EQUIVALENCE_NETLIST),$(SYNTH_DIR)/stages,$(CELL_LIBS) $(MACRO_VIEWS),$(RTL_FILES),$(RTL_DEFINES))
	@echo "$(EQUIVALENCE_NETLIST) equal to the RTL" > $@

$(EQUIVALENCE_RESULT).sha256: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(BUILD)/defines.txt FORCE
	$(call stamp,$(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(CELL_LIBS) $(MACRO_VIEWS) $(BUILD)/defines.txt)

# constraints before routing
# The layout flow may point EARLY_DATABASE at its placed DEF, which also has its taps judged.
EARLY_DATABASE ?= $(SYNTH_NETLIST)

early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DATABASE) --out $(BUILD)/signoff_early -j 4

# documents parse cleanly, with the generated pin-order table in place
DOCS := $(wildcard doc/*.rst doc/*/*.rst)

docs: doc/pin_order.rst
	@for doc in $(DOCS); do python3 -m docutils --strict --report=2 $$doc /dev/null || exit 1; done
	@echo "documents parse: $(words $(DOCS)) files"

# landing checks, run by CI
ci:
	bash scripts/ci.sh

.PHONY: print_build
print_build:
	@echo $(BUILD)

# Whole sign-off of both levels, one after the other: every stage of a level to GDS, the sign-off
# command on every check, and the own checks on the final netlist. Releases 1.1 and 1.2 are then
# rebuilt from release 1.2's commit, and 2.0 and 2.1 from their own, and compared with the digests
# of their results, since their sign-off is on record. make signoff_level LEVEL=... signs off one.
# Failures that stand in signoff/pending leave the verdict open. SIGNOFF_FLAGS=--release gives
# the release run, with the release bars.
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)
SIGNOFF_THREADS := 8
SIGNOFF_FLAGS ?=

.PHONY: signoff_level
signoff:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory signoff_level LEVEL=$$level || status=1; done; \
	$(MAKE) --no-print-directory release_rebuild || status=1; \
	exit $$status

signoff_level: views synth layout bumps
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k checks checks_final floorplan_check clock_report macro_lead_check leakage_check \
		tie_check spare_check base_check record_check \
		TIE_CHECK_STAGE=fill SPARE_CHECK_STAGE=fill || status=1; \
	exit $$status

CLEAN_DIRS += $(BUILD)/views $(BUILD)/syn $(BUILD)/equivalence $(BUILD)/signoff_early

clean:
	rm -rf $(CLEAN_DIRS)
