include = "signoff/sf_remap.limits.toml"
design = "designs/sf_remap.json"
# Gate-level runs of the longer tests take over 20 minutes with the
# partitions' netlists, so every tool gets more time.
patience = 2

# The flow variant whose final layout is judged: the routed database after its
# timing repair (eco), or before it (base).
[vars]
layout = "eco"

[[mode]]
name = "func"
sdc = ["constraints/sf_remap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_remap_shift.sdc"]

# Port budgets from the slice's floorplan, as derived in the port budget notes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hand_*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "lk_*"
output_ns = [0.0, 0.878]

[[timing.port]]
name = "mr_*"
output_ns = [0.0, 0.878]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.73]

[[timing.port]]
name = "tgt_vector*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[allow]]
what = "constant_output"
names = ["cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the register access carries 32 data bits and remap's widest register, a bucket entry, is 9 bits wide, so the upper read bits are zero, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register access carries 32 data bits and remap's widest register, a bucket entry, is 9 bits wide, so writes to the upper bits are ignored, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["mr_status[2]"]
reason = "remap answers only a lookup (status 0) or a misroute, unmapped bucket, dead core or bad opcode (8 to 11), none of which sets bit 2; the field is the response status, whose bit 2 only a bank sets"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "remap has no reset synchroniser, so test mode has nothing to bypass; the port keeps remap's test pins the same as the bank's"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches the chains after global placement"

[files]
synth = "build/flow/sf_remap/results/asap7/sf_remap/base/1_2_yosys.v"
odb = "build/flow/sf_remap/results/asap7/sf_remap/$layout/6_final.odb"
gds = "build/flow/sf_remap/results/asap7/sf_remap/$layout/6_final.gds"
