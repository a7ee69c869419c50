include = "signoff/lce_top.limits.toml"
design = "designs/lce_top.json"

[files]
synth = "build/lce_top/1_synth.v"
odb = "build/lce_top/6_final.odb"
gds = "build/lce_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lce_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "lce_bank"
lef = "build/views/lce_bank.lef"
gds = "build/lce_bank/6_final.gds"
lib = { slow = "build/views/lce_bank_SS.lib", typical = "build/views/lce_bank_TT.lib", fast = "build/views/lce_bank_FF.lib" }

[[macro]]
name = "lce_xbar"
lef = "build/views/lce_xbar.lef"
gds = "build/lce_xbar/6_final.gds"
lib = { slow = "build/views/lce_xbar_SS.lib", typical = "build/views/lce_xbar_TT.lib", fast = "build/views/lce_xbar_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, sampled by a two-flop synchroniser in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_o", "u_ctrl.u_cmd.ack_o"]
reason = "four-phase request and acknowledge between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.op_o", "u_ring_node.arg_o", "u_ctrl.u_cmd.answer_busy_o", "u_ctrl.u_cmd.answer_value_o"]
reason = "command and answer fields held stable while the handshake that qualifies them is high"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan chain data, read by the partitions' chains only while scan_en shifts on the 10 ns shift clock; scan_en is held at 0 in func mode"
