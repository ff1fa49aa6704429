# Simulator options of the project's own checks, included by checks/checks.mk

# Netlists run without their specify blocks, from the cells' functions alone.
SIM_NETLIST_OPTIONS := -nospecify

# Runs repeat with a fixed thread count and seed.
SIM_CHECK_OPTIONS := --threads 2 --seed 1

# $(call sim_define,NAME,VALUE) sets a text macro of the testbench
sim_define = -D$(1)=$(2)

# $(call SIM_VCD,FILE) dumps every signal of the design to FILE
SIM_VCD = -vcd $(1)

# $(call sim_include,FOLDER) adds a folder to the search path of `include
sim_include = -I$(1)
