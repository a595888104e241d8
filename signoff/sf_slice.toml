include = "signoff/sf_slice.limits.toml"
design = "design.json"
# Gate-level runs of the longer tests take over 20 minutes with the
# partitions' netlists, so every tool gets more time.
patience = 2

# The flow variant whose final layout is judged: the routed database after its
# timing repair (eco), or before it (base).
[vars]
layout = "eco"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

# Ports that the slice's limits leave open in a mode, as the SDCs constrain them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_upset_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "sf_bank"
lef = "build/views/sf_bank/sf_bank.lef"
gds = "build/flow/sf_bank/results/asap7/sf_bank/$layout/6_final.gds"
lib = { slow = "build/views/sf_bank/sf_bank_slow.lib", typical = "build/views/sf_bank/sf_bank_typical.lib", fast = "build/views/sf_bank/sf_bank_fast.lib" }

[[macro]]
name = "sf_remap"
lef = "build/views/sf_remap/sf_remap.lef"
gds = "build/flow/sf_remap/results/asap7/sf_remap/$layout/6_final.gds"
lib = { slow = "build/views/sf_remap/sf_remap_slow.lib", typical = "build/views/sf_remap/sf_remap_typical.lib", fast = "build/views/sf_remap/sf_remap_fast.lib" }

[[allow]]
what = "constant_output"
names = ["rsp_flit[42]", "rsp_flit[43]", "rsp_flit[44]", "rsp_flit[45]", "rsp_flit[46]", "rsp_flit[47]", "rsp_flit[48]", "rsp_flit[49]", "rsp_flit[50]", "rsp_flit[51]", "rsp_flit[52]", "rsp_flit[53]", "rsp_flit[54]", "rsp_flit[55]", "rsp_flit[56]", "rsp_flit[57]", "rsp_flit[58]", "rsp_flit[59]", "rsp_flit[60]", "rsp_flit[61]", "rsp_flit[62]", "rsp_flit[63]"]
reason = "response flit bits 63 to 42 are reserved and sent as 0, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["req_flit[66]", "req_flit[67]", "req_flit[68]", "req_flit[69]", "req_flit[70]", "req_flit[71]", "req_flit[72]", "req_flit[73]", "req_flit[74]", "req_flit[75]", "req_flit[76]", "req_flit[77]", "req_flit[78]", "req_flit[79]", "req_flit[80]", "req_flit[81]", "req_flit[82]", "req_flit[83]", "req_flit[84]", "req_flit[85]", "req_flit[86]", "req_flit[87]", "req_flit[88]", "req_flit[89]", "req_flit[90]", "req_flit[91]", "req_flit[92]", "req_flit[93]", "req_flit[94]", "req_flit[95]"]
reason = "request flit bits 95 to 66 are reserved and ignored, as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops at the floorplan and stitches its eight chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is captured asynchronously and released through two flops on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronisers, so that the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q*", "u_ring_node.ack_q*"]
reason = "the ring node's request and acknowledge each cross through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_command_q*", "u_ring_node.access_address_q*", "u_ring_node.access_data_q*", "u_ring_node.read_data_q*", "u_ring_node.answer_error_q*"]
reason = "the access and its answer are held steady from before the request or acknowledge is raised until the other side has taken them"

[[crossing]]
scheme = "static"
from = [
  "u_remap.cfg_rdata[9]", "u_remap.cfg_rdata[10]", "u_remap.cfg_rdata[11]", "u_remap.cfg_rdata[12]", "u_remap.cfg_rdata[13]", "u_remap.cfg_rdata[14]",
  "u_remap.cfg_rdata[15]", "u_remap.cfg_rdata[16]", "u_remap.cfg_rdata[17]", "u_remap.cfg_rdata[18]", "u_remap.cfg_rdata[19]", "u_remap.cfg_rdata[20]",
  "u_remap.cfg_rdata[21]", "u_remap.cfg_rdata[22]", "u_remap.cfg_rdata[23]", "u_remap.cfg_rdata[24]", "u_remap.cfg_rdata[25]", "u_remap.cfg_rdata[26]",
  "u_remap.cfg_rdata[27]", "u_remap.cfg_rdata[28]", "u_remap.cfg_rdata[29]", "u_remap.cfg_rdata[30]", "u_remap.cfg_rdata[31]",
  "u_remap.mr_status[2]",
]
reason = "remap drives read bits 31 to 9 and status bit 2 as constant 0 (its own structure allowances), and its timing view gives a constant output no clock"

[files]
synth = "build/flow/sf_slice/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/flow/sf_slice/results/asap7/sf_slice/$layout/6_final.odb"
gds = "build/flow/sf_slice/results/asap7/sf_slice/$layout/6_final.gds"

[[fault]]
patch = "tests/cases/cfg_hold_break.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/unmapped_status_width.patch"
fails = "bench:run/test=misroute"
