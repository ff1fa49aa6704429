# Unst-BPU scan capture mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

# clocks
set core_period 1000
set port_period 10000
set tck_period 20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period $port_period [get_ports port_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro views are typical only, so their delays carry 10% either way. Their setup and hold
# times grow by 10% in both checks (50 ps becomes 55 ps).
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# mode
# The tester holds test_mode high in capture, which passes the reset pins straight to the registers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en low in capture, so every flop takes its functional input at speed.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk port_clk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set fetch_outputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_taken[*] fetch_rsp_ckpt[*] fetch_rsp_meta[*]}]
set_load 5 $fetch_outputs
set_load 10 [get_ports {upd_ready rp_ack rp_rdata[*] tap_tdo scan_out[*]}]

# core_clk: fetch, north edge
set core [at_mean_arrival core_clk]
set fetch_inputs [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_input_delay {*}$core -max 470 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 530 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# core_clk: update and redirect, east edge
set update_inputs [get_ports {upd_valid upd_addr[*] upd_meta[*] upd_ckpt[*] upd_br_valid[*] upd_taken[*] upd_redirect}]
set_input_delay {*}$core -max 650 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 650 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# core_clk: scan and test, west edge
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# port_clk: register port, west edge
set port [at_mean_arrival port_clk]
set register_inputs [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set register_outputs [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$port -max [expr {0.4 * $port_period}] $register_inputs
set_input_delay {*}$port -min 0 $register_inputs
set_output_delay {*}$port -max [expr {0.4 * $port_period}] $register_outputs
set_output_delay {*}$port -min 0 $register_outputs

# tck: test access port, west edge
# tap_tdo is launched on the falling edge of tck and sampled on the rising edge outside.
set tap [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# resets
# In test mode core_rst_n bypasses its synchronizer and reaches every core_clk register. The
# tester holds it still around each capture edge.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_clocks core_clk]
# The tester never moves the reset near a capture edge, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
# The raw core_rst_n also forces the fetch and update handshake outputs low within a core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to [get_ports {fetch_req_ready fetch_rsp_valid upd_ready}]
# That gate follows the pin whenever it moves, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n] -to [get_ports {fetch_req_ready fetch_rsp_valid upd_ready}]
# In test mode port_rst_n bypasses its synchronizer and reaches every port_clk register. The
# tester holds it still around each capture edge.
set_max_delay -ignore_clock_latency $port_period -from [get_ports port_rst_n] -to [get_clocks port_clk]
# The tester never moves the reset near a capture edge, so no hold check applies.
set_false_path -hold -from [get_ports port_rst_n] -to [get_clocks port_clk]
# The raw port_rst_n also forces rp_ack low within a port period.
set_max_delay -ignore_clock_latency $port_period -from [get_ports port_rst_n] -to [get_ports rp_ack]
# That gate follows the pin whenever it moves, so no hold check applies.
set_false_path -hold -from [get_ports port_rst_n] -to [get_ports rp_ack]
# trst_n clears the TAP flops directly, and TMS is held high while it is released.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n] -to [get_clocks tck]
# No removal check applies to the flops that trst_n releases. With TMS high each loads its own reset
# value at the next tck edge: the controller in Test-Logic-Reset, the instruction and data registers,
# the start request, tap_tdo and the second stage of the result flops' reset synchronizer. That
# synchronizer's first stage may resolve either way and is read only by its second. The result flops
# are released from the synchronizer, so their recovery and removal are checked inside tck.
set_false_path -hold -from [get_ports trst_n] -to [get_clocks tck]

# crossings
# The register port's request enters core_clk through a two-flop synchronizer, and its command is
# held until the acknowledge returns. The bound keeps the command bits within a core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks port_clk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
# The acknowledge and held read data return to port_clk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks port_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]
# The BIST start request enters core_clk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# BIST done and running enter tck through two-flop synchronizers, and the fail flags are taken
# under the synchronized done.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
