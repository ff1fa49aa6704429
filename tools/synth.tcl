# Synthesis of unst_bpu at the slow corner
# gatesyn tools/synth.tcl OUT_DIR -- LIBERTY.. -- SDC.. -- RTL.. [-- NAME=VALUE..]

set groups {{}}
foreach word $argv {
    if {$word eq "--"} {
        lappend groups {}
    } else {
        lset groups end [concat [lindex $groups end] [list $word]]
    }
}
lassign $groups out libraries sdc_files rtl_files defines
set_thread_count 4

# libraries
# The cells come first, since the first file sets the units (ps, fF), and the macro views last.
foreach library $libraries {
    read_liberty $library
}

# cells
# The platform's bars on the smallest drive strengths hold for our layout too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# RVT is read only for the port drivers and for cells that the RTL instantiates, which stay.
set_dont_use {*_ASAP7_75t_R}
# Flops that have no scan twin, the scan flops themselves (swapped in after synthesis), latches
# (lockup latches come with the chains) and inferred clock gates.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICG*}

# registers
# Every register of the RTL keeps its name and polarity, so sign-off's RTL check and the
# equivalence job pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set define_options {}
foreach define $defines {
    lappend define_options -define $define
}
read_rtl -top unst_bpu {*}$define_options {*}$rtl_files

# constraints
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

# The clock gates must survive whatever their enables turn out to be.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# build
# A late derate 5% above the SDC's leaves room for what placement and the clock tree lose. The
# derate lengthens only paths between registers, so we also aim at 97% of the period, which keeps
# 30 ps on the paths from the port budgets too. At 1000 ps the update inputs into the loop table
# met the synthesis estimate by 1 ps and missed by 31 ps after placement. High effort also builds
# at medium effort and keeps the better netlist.
set_layout_estimate -figures {derate 0.05 aim 0.97}
synthesize -effort high -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/unst_bpu.v
