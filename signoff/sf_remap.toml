include = "signoff/sf_remap.limits.toml"
design = "designs/sf_remap.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches the chains after global placement"

[files]
synth = "build/flow/sf_remap/results/asap7/sf_remap/base/1_2_yosys.v"
odb = "build/flow/sf_remap/results/asap7/sf_remap/base/6_final.odb"
gds = "build/flow/sf_remap/results/asap7/sf_remap/base/6_final.gds"
