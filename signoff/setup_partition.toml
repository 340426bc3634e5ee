include = "signoff/setup_partition.limits.toml"
name = "setup_partition-$variant"
design = "designs/setup_partition.json"

[vars]
variant = "base"

[files]
synth = "build/setup_partition-$variant/1_synth.v"
def = "build/setup_partition-$variant/final.def"
gds = "build/setup_partition-$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/setup_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/setup_partition.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# partition budgets: pins are registered on both sides, and the partition keeps 30% of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "sram_1r1w_64x64"
lef = "macros/sram_1r1w_64x64.lef"
gds = "build/macros/sram_1r1w_64x64.gds"
lib = { slow = "macros/sram_1r1w_64x64_ss.lib", typical = "macros/sram_1r1w_64x64_tt.lib", fast = "macros/sram_1r1w_64x64_ff.lib" }
model = ["macros/sram_1r1w_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["tri_data[125]", "tri_data[126]", "tri_data[127]"]
reason = "bits 127 to 125 of the triangle word are reserved and ignored (binner interface, triangle format)"
