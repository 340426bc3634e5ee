include = "signoff/binner.limits.toml"
name = "binner-$variant"
design = "designs/$rtl.json"

# the strip's stepping is laid out from release 1.2's patched RTL: -D variant=strip -D rtl=binner_eco
[vars]
variant = "base"
rtl = "binner"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets still pass their synchronizers, whose flops are in the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_core_access.acknowledge"]
reason = "the register handshake's request into the core and acknowledge back, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.unit_reset"]
reason = "the ring node's own copy of the core reset passes a two-stage synchronizer into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_address", "u_ring_node.held_data", "u_ring_node.held_write"]
to = ["u_ring_node.u_core_access.reg_address", "u_ring_node.u_core_access.reg_write_data", "u_ring_node.u_core_access.reg_write"]
reason = "held in the ring domain from before the request rises until the acknowledge is seen, and loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_access.acknowledge_status", "u_ring_node.u_core_access.acknowledge_data"]
to = ["u_ring_node.held_data", "u_ring_node.response_status"]
reason = "held in the core domain from before the acknowledge rises until the request is seen low, and loaded in the ring domain on the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = ["axi_awburst[0]", "axi_awburst[1]", "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]"]
reason = "every burst is 16 beats of 16 bytes, incrementing (binner interface, AXI write master), so AWLEN, AWSIZE and AWBURST are fixed"
