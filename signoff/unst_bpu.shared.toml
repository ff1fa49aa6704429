# Unst-BPU sign-off entries that both levels share: modes, scan, unused ports, coverage and crossings

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in placement order after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and port_clk"

# Ports that the specification leaves unused

[[allow]]
what = "constant_output"
names = [
    "fetch_rsp_meta[143]", "fetch_rsp_meta[144]", "fetch_rsp_meta[145]", "fetch_rsp_meta[146]",
    "fetch_rsp_meta[147]", "fetch_rsp_meta[148]", "fetch_rsp_meta[149]", "fetch_rsp_meta[150]",
    "fetch_rsp_meta[151]", "fetch_rsp_meta[152]", "fetch_rsp_meta[153]", "fetch_rsp_meta[154]",
    "fetch_rsp_meta[155]", "fetch_rsp_meta[156]", "fetch_rsp_meta[157]", "fetch_rsp_meta[158]",
    "fetch_rsp_meta[159]", "fetch_rsp_meta[160]", "fetch_rsp_meta[161]", "fetch_rsp_meta[162]",
    "fetch_rsp_meta[163]", "fetch_rsp_meta[164]", "fetch_rsp_meta[165]", "fetch_rsp_meta[166]",
    "fetch_rsp_meta[167]", "fetch_rsp_meta[168]", "fetch_rsp_meta[169]", "fetch_rsp_meta[170]",
    "fetch_rsp_meta[171]", "fetch_rsp_meta[172]", "fetch_rsp_meta[173]", "fetch_rsp_meta[174]",
    "fetch_rsp_meta[175]", "fetch_rsp_meta[176]", "fetch_rsp_meta[177]", "fetch_rsp_meta[178]",
    "fetch_rsp_meta[179]", "fetch_rsp_meta[180]", "fetch_rsp_meta[181]", "fetch_rsp_meta[182]",
    "fetch_rsp_meta[183]", "fetch_rsp_meta[184]", "fetch_rsp_meta[185]", "fetch_rsp_meta[186]",
    "fetch_rsp_meta[187]", "fetch_rsp_meta[188]", "fetch_rsp_meta[189]", "fetch_rsp_meta[190]",
    "fetch_rsp_meta[191]",
]
reason = "reserved metadata bits, driven 0 as the specification's metadata map states"

[[allow]]
what = "unread_input"
names = [
    "fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[24]", "fetch_req_addr[25]",
    "fetch_req_addr[26]", "fetch_req_addr[27]", "fetch_req_addr[28]", "fetch_req_addr[29]",
    "fetch_req_addr[30]", "fetch_req_addr[31]", "fetch_req_addr[32]", "fetch_req_addr[33]",
]
reason = "the prediction hashes read bits 21 to 0 of the folded address, which is made of address bits 47 to 2"

[[allow]]
what = "unread_input"
names = [
    "upd_addr[0]", "upd_addr[1]", "upd_addr[22]", "upd_addr[23]", "upd_addr[24]", "upd_addr[25]",
    "upd_addr[26]", "upd_addr[27]", "upd_addr[28]", "upd_addr[29]", "upd_addr[30]", "upd_addr[31]",
    "upd_addr[32]", "upd_addr[33]",
]
reason = "training recomputes rows and the loop tag from bits 19 to 0 of the folded address, which is made of address bits 47 to 2"

[[allow]]
what = "unread_input"
names = [
    "upd_meta[143]", "upd_meta[144]", "upd_meta[145]", "upd_meta[146]", "upd_meta[147]",
    "upd_meta[148]", "upd_meta[149]", "upd_meta[150]", "upd_meta[151]", "upd_meta[152]",
    "upd_meta[153]", "upd_meta[154]", "upd_meta[155]", "upd_meta[156]", "upd_meta[157]",
    "upd_meta[158]", "upd_meta[159]", "upd_meta[160]", "upd_meta[161]", "upd_meta[162]",
    "upd_meta[163]", "upd_meta[164]", "upd_meta[165]", "upd_meta[166]", "upd_meta[167]",
    "upd_meta[168]", "upd_meta[169]", "upd_meta[170]", "upd_meta[171]", "upd_meta[172]",
    "upd_meta[173]", "upd_meta[174]", "upd_meta[175]", "upd_meta[176]", "upd_meta[177]",
    "upd_meta[178]", "upd_meta[179]", "upd_meta[180]", "upd_meta[181]", "upd_meta[182]",
    "upd_meta[183]", "upd_meta[184]", "upd_meta[185]", "upd_meta[186]", "upd_meta[187]",
    "upd_meta[188]", "upd_meta[189]", "upd_meta[190]", "upd_meta[191]",
]
reason = "reserved metadata bits, ignored at update as the specification's metadata map states"

[[allow]]
what = "unread_input"
names = ["upd_meta[21]", "upd_meta[22]", "upd_meta[89]", "upd_meta[90]"]
reason = "training needs only the alternate's direction, the top bit of each slot's alt_ctr"

[[allow]]
what = "unread_input"
names = [
    "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]",
    "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]",
    "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]",
    "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]",
    "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]",
]
reason = "only the CONTROL register is writable, and it has four bits"

# Coverage
# A gated register's clock edge comes only when its gate's enable is high, and the enable is the OR
# of the conditions of the register's branches, so the implicit hold arm after the last condition
# never runs in simulation. The hold is kept so that the register holds whatever the gate does.
[[coverage.exclude]]
module = "bpu_update"
text = ["end else if (tage_en[i]) begin", "end else if (bim_en) begin", "end else if (sc_en) begin"]
reason = "the U2 write registers are clocked only when sweep_write or their write enable is high, so their hold arm has no clock edge"

[[coverage.exclude]]
module = "bpu_regport_core"
text = ["end else if (redirect_accept) begin"]
reason = "the redirect count is clocked only in reset or when a redirect is taken, so its hold arm has no clock edge"

# Crossings in test modes, where the reset pins bypass their synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes the reset pins straight to the registers, and the tester holds them still around every shift and capture edge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
reason = "asynchronous reset pins, each released into its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops asynchronously as IEEE 1149.1 asks, and TMS is held high while it is released, so the controller, the instruction and data registers, the start request and tap_tdo load their reset values at the first tck edge. The BIST result flops are released through a two-flop reset synchronizer on tck, whose first stage is read only by its second"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regport_port.req_q"]
reason = "register-port request into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport_port.cmd_we", "u_regport_port.cmd_addr", "u_regport_port.cmd_wdata"]
reason = "the command is held in the port_clk pin registers until the acknowledge returns, and core_clk reads it only under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_core.ack"]
reason = "register-port acknowledge back into port_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport_core.rdata"]
reason = "the read data is held until the request falls, and port_clk takes it only under the synchronized acknowledge"

# Memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_request"]
reason = "BIST start request from tck into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.u_start_sync.stage2"]
reason = "the synchronized BIST start request echoed back into tck as its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.running"]
reason = "BIST done and running from core_clk into tck"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.bist_fail"]
reason = "the fail flags are sticky once a run is done, and tck takes them only on the rise of the synchronized done"
