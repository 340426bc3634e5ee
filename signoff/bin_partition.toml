include = "signoff/bin_partition.limits.toml"
design = "designs/bin_partition.json"

[files]
synth = "build/bin_partition/1_synth.v"
def = "build/bin_partition/final.def"
gds = "build/bin_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_partition.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/bin_partition.sdc"]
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
name = "sram_1r1w_128x64_mask"
lef = "macros/sram_1r1w_128x64_mask.lef"
gds = "build/macros/sram_1r1w_128x64_mask.gds"
lib = { slow = "macros/sram_1r1w_128x64_mask_ss.lib", typical = "macros/sram_1r1w_128x64_mask_tt.lib", fast = "macros/sram_1r1w_128x64_mask_ff.lib" }
model = ["macros/sram_1r1w_128x64_mask.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
