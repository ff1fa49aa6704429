# Enable duty of the register groups at the workload, and the saving of a clock gate on each group
# that writes seldom

.PHONY: register_duty register_duty_table register_duty_failures

POWER_DIR := $(BUILD)/power
POWER_TIMEOUT := 120
POWER_VCD := $(POWER_DIR)/workload.vcd
POWER_LOG := $(POWER_DIR)/workload.log

# The workload line of the testbench, at the first clock's period as sign-off runs it, with the
# bench of the level's design description
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
POWER_PLUSARGS := +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS)

REGISTER_DUTY_NETLIST ?= $(SYNTH_NETLIST)
REGISTER_DUTY_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
REGISTER_DUTY_OUT ?= $(POWER_DIR)/register_duty.tsv
REGISTER_DUTY_FLOPS ?= $(POWER_DIR)/register_flops.tsv

# Sign-off's macro clock gates size an added gate: their write gates are enabled from never to a
# third of the cycles at the workload.
REGISTER_DUTY_GATES := u_write_gate\.u_icg$$

CLEAN_DIRS += $(POWER_DIR)

# RTL simulation with every signal dumped
$(POWER_VCD): $(CHECK_CELLS) FORCE
	@mkdir -p $(POWER_DIR)
	@rm -f $@
	@printf '%s\n' $(CHECK_MACRO_MODELS) $(CHECK_CELLS) $(RTL_FILES) \
		$(filter-out $(CHECK_MACRO_MODELS),$(BENCH_FILES)) > $(POWER_DIR)/files.f
	@echo "register_duty: simulating $(POWER_PLUSARGS)"
	@timeout $(POWER_TIMEOUT) $(SIM) $(SIM_CHECK_OPTIONS) $(call SIM_VCD,$@) -f $(POWER_DIR)/files.f \
		--top $(BENCH_TOP) $(POWER_PLUSARGS) \
		> $(POWER_LOG) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(POWER_LOG))" != "BENCH PASS" ]; then \
		tail -n 15 $(POWER_LOG); rm -f $@; \
		echo "register_duty: the simulation ended with exit $$status and without BENCH PASS  FAIL"; exit 1; \
	fi

# duty and saving tables from the dump
define register_duty_table
	@$(call need,register_duty,$(POWER_VCD) $(REGISTER_DUTY_NETLIST) $(REGISTER_DUTY_INSTANCES))
	@python3 flow/scripts/register_duty.py --vcd $(POWER_VCD) --log $(POWER_LOG) \
		--start-figure workload_start_ns --end-figure workload_end_ns --scope $(BENCH_TOP).dut --clock core_clk \
		--netlist $(REGISTER_DUTY_NETLIST) --out $(REGISTER_DUTY_OUT) --flop-out $(REGISTER_DUTY_FLOPS) \
		$(if $(REGISTER_DUTY_INSTANCES),--instances $(REGISTER_DUTY_INSTANCES) --gates '$(REGISTER_DUTY_GATES)')
	@echo "register_duty: $(REGISTER_DUTY_OUT)"
endef

register_duty: $(POWER_VCD)
	$(register_duty_table)

register_duty_table:
	$(register_duty_table)

# Failure demonstrations on faulty copies of the netlist and the power table
DUTY_FAILURES := $(POWER_DIR)/failures
DUTY_RUN = register_duty_table REGISTER_DUTY_NETLIST=$(1) REGISTER_DUTY_INSTANCES=$(2) \
	REGISTER_DUTY_OUT=$(DUTY_FAILURES)/$(3).tsv REGISTER_DUTY_FLOPS=$(DUTY_FAILURES)/$(3).flops.tsv

# $(call spoil,SED SCRIPT,INPUT,OUTPUT) writes a copy with exactly one line changed
spoil = sed '$(1)' $(2) > $(3) && test "$$(diff $(2) $(3) | grep -c '^<')" = 1 \
	|| { echo "register_duty_failures: the fault $(1) does not change one line of $(2)"; exit 1; }

register_duty_failures: $(POWER_VCD)
	@$(call need,register_duty_failures,$(REGISTER_DUTY_NETLIST) $(REGISTER_DUTY_INSTANCES))
	@mkdir -p $(DUTY_FAILURES)
	@$(call spoil,s/\\u_core\.u_update\.tage_data_q\[144\]\$$_DFFE_PP_ /\\u_core.u_update.tage_spare_q[144]$$_DFFE_PP_ /,$(REGISTER_DUTY_NETLIST),$(DUTY_FAILURES)/unknown_flop.v)
	$(call expect_failure,a flop that the simulation lacks,$(DUTY_FAILURES)/unknown_flop.log,^register_duty: .*flops of the netlist are not in the VCD  FAIL,$(call DUTY_RUN,$(DUTY_FAILURES)/unknown_flop.v,$(REGISTER_DUTY_INSTANCES),unknown_flop))
	@$(call spoil,s/\\u_core\.u_history\.gh\[300\]\$$_DFF_P_ /\\u_core.u_history.gh[600]$$_DFF_P_ /,$(REGISTER_DUTY_NETLIST),$(DUTY_FAILURES)/wide_bit.v)
	$(call expect_failure,a bit beyond the width of gh,$(DUTY_FAILURES)/wide_bit.log,^register_duty: .*bit 600 is outside,$(call DUTY_RUN,$(DUTY_FAILURES)/wide_bit.v,$(REGISTER_DUTY_INSTANCES),wide_bit))
	@sed '/\\u_core\.u_history\.gh\[\(3[2-9]\|4[0-7]\)\]\$$_DFF_P_ /s/^\( *\)[A-Za-z0-9_]*DFF[A-Za-z0-9_]* /\1BUFx2_ASAP7_75t_L /' \
		$(REGISTER_DUTY_NETLIST) > $(DUTY_FAILURES)/empty_slice.v
	$(call expect_failure,history slice 2 without flops,$(DUTY_FAILURES)/empty_slice.log,^register_duty: the group u_core.u_history.gh\[47:32\] has no flop,$(call DUTY_RUN,$(DUTY_FAILURES)/empty_slice.v,$(REGISTER_DUTY_INSTANCES),empty_slice))
	@$(call spoil,/^u_core\.u_update\.tage_data_q\[144\]\$$_DFFE_PP_\t/d,$(REGISTER_DUTY_INSTANCES),$(DUTY_FAILURES)/lost_flop.tsv)
	$(call expect_failure,a flop missing from the power table,$(DUTY_FAILURES)/lost_flop.log,^register_duty: 1 flops of the netlist are not in,$(call DUTY_RUN,$(REGISTER_DUTY_NETLIST),$(DUTY_FAILURES)/lost_flop.tsv,lost_flop))
