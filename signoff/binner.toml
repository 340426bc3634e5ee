include = "signoff/binner.limits.toml"
name = "binner-$variant"
design = "designs/binner.json"

[vars]
variant = "base"

[files]
synth = "build/binner-$variant/1_synth.v"
def = "build/binner-$variant/final.def"
gds = "build/binner-$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/binner.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/binner.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "sram_1r1w_64x64_wide"
lef = "macros/sram_1r1w_64x64_wide.lef"
gds = "build/macros/sram_1r1w_64x64_wide.gds"
lib = { slow = "macros/sram_1r1w_64x64_wide_ss.lib", typical = "macros/sram_1r1w_64x64_wide_tt.lib", fast = "macros/sram_1r1w_64x64_wide_ff.lib" }
model = ["macros/sram_1r1w_64x64_wide.v"]

[[macro]]
name = "sram_1r1w_64x64"
lef = "macros/sram_1r1w_64x64.lef"
gds = "build/macros/sram_1r1w_64x64.gds"
lib = { slow = "macros/sram_1r1w_64x64_ss.lib", typical = "macros/sram_1r1w_64x64_tt.lib", fast = "macros/sram_1r1w_64x64_ff.lib" }
model = ["macros/sram_1r1w_64x64.v"]

[[macro]]
name = "sram_1r1w_128x64_mask"
lef = "macros/sram_1r1w_128x64_mask.lef"
gds = "build/macros/sram_1r1w_128x64_mask.gds"
lib = { slow = "macros/sram_1r1w_128x64_mask_ss.lib", typical = "macros/sram_1r1w_128x64_mask_tt.lib", fast = "macros/sram_1r1w_128x64_mask_ff.lib" }
model = ["macros/sram_1r1w_128x64_mask.v"]

[[macro]]
name = "setup_partition"
lef = "build/setup_partition-$variant/abstract/setup_partition.lef"
gds = "build/setup_partition-$variant/final.gds"
lib = { slow = "build/setup_partition-$variant/abstract/setup_partition_ss.lib", typical = "build/setup_partition-$variant/abstract/setup_partition_tt.lib", fast = "build/setup_partition-$variant/abstract/setup_partition_ff.lib" }

[[macro]]
name = "bin_partition"
lef = "build/bin_partition/abstract/bin_partition.lef"
gds = "build/bin_partition/final.gds"
lib = { slow = "build/bin_partition/abstract/bin_partition_ss.lib", typical = "build/bin_partition/abstract/bin_partition_tt.lib", fast = "build/bin_partition/abstract/bin_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a synchronizer in their own domain"
