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

# budgets that the locked limits leave to the specification: tri_ready and the scan ports, and every
# interface in the shift mode, where the functional budgets stand against the 10 ns clocks
[[timing.port]]
name = ["tri_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.236]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.094]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tri_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["cp_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.250]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.250]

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
