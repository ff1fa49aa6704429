# How each step calls its tool, included by the top-level Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Tool versions go into the content stamps, so a new tool redoes its steps.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(EQUIVALENCE_TOOL) --version 2>&1; $(PNR_TOOL) -version 2>&1 | head -1)

# synthesis
# $(call synthesize,OUT_DIR,LIBERTY,SDC,RTL,DEFINES) writes OUT_DIR/unst_bpu.v, its stages and
# reports. DEFINES are NAME=VALUE words for the RTL, and may be left out.
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) -- $(2) -- $(3) -- $(4)$(if $(strip $(5)), -- $(5)) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# equivalence
EQUIVALENCE_SCRIPTS := tools/eqcheck_job.tcl
# $(call prove_equal,WORK_DIR,NETLIST,STAGES_DIR,LIBERTY,RTL,DEFINES) proves NETLIST equal to the
# RTL in WORK_DIR, which must be a real folder. Only exit 0 of the checker is a pass.
prove_equal = rm -rf $(1) && mkdir -p $(1)/in \
	&& $(SYNTH_TOOL) ref --top unst_bpu $(addprefix --lib ,$(4)) $(addprefix -D ,$(6)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(5) > $(1)/ref.log 2>&1 \
	&& tclsh tools/eqcheck_job.tcl $(1) $(2) $(3) $(4) \
	&& cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -3 $(1)/run.log; exit $$status

# layout
# $(PNR) SCRIPT runs one layout script, which takes OpenROAD's commands and reads its settings
# from the environment, and exits.
PNR = $(PNR_TOOL) -no_splash -exit -threads $(PNR_THREADS)

# The tree builder's skew bound, an option of this layout tool that the clock tree script passes on.
CTS_ARGS := -max_skew 30

# simulation
# $(SIM) -f LIST --top TOP --seed N compiles and runs a testbench in four states, with the level's
# defines.
SIM = $(SIM_TOOL) sim $(addprefix -D,$(RTL_DEFINES))
