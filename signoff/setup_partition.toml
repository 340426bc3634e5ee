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
