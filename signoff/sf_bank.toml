include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"
# Gate-level runs of the longer tests take over 20 minutes with the
# partitions' netlists, so every tool gets more time.
patience = 3

# The flow variant whose final layout is judged: the routed database after its
# timing repair (eco), or before it (base).
[vars]
layout = "eco"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank_shift.sdc"]

# Port budgets from the slice's floorplan, as derived in the port budget notes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lk_*"
input_ns = [0.0, 0.73]

[[timing.port]]
name = "rs_*"
output_ns = [0.0, 0.828]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.828]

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_upset_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every partition has the same test ports, and the bank has no reset synchroniser or clock mux for scan_mode to bypass"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches the chains after global placement"

[[extra_bench]]
top = "sf_bank_tb"
files = ["tb/models/fakeram_upset_pkg.sv", "tb/models/fakeram_256x128.sv", "model/sf_interface_pkg.sv", "tb/sf_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[files]
synth = "build/flow/sf_bank/results/asap7/sf_bank/base/1_2_yosys.v"
odb = "build/flow/sf_bank/results/asap7/sf_bank/$layout/6_final.odb"
gds = "build/flow/sf_bank/results/asap7/sf_bank/$layout/6_final.gds"
