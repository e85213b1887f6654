include = "signoff/lovage_dpe.limits.toml"
design = "design.json"
patience = 4

# -D stage=3_place judges an earlier database of the flow, and
# -D part_views=build/lovage_dpe/part the partition's views that the top's
# own flow made.
[vars]
stage = "6_final"
part_views = "build/dpe_part"

[files]
synth = "build/lovage_dpe/1_synth.v"
odb = "build/lovage_dpe/$stage.odb"
gds = "build/lovage_dpe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lovage_dpe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lovage_dpe.shift.sdc"]

# Scan ports carry no data in functional mode and keep a third of the core
# period outside. The tester takes 30% of the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.31]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["pt_in*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pt_out*"]
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Hardened partition, eight copies
[[macro]]
name = "dpe_part"
lef = "$part_views/dpe_part.lef"
gds = "build/dpe_part/6_final.gds"
lib = { slow = "$part_views/dpe_part_slow.lib", typical = "$part_views/dpe_part_typical.lib", fast = "$part_views/dpe_part_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the top's own registers join the chains after it"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets from outside, each taken into its clock by a two-flop synchronizer that is kept off the scan chains"

# Ring node crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_req_sync.d*"]
reason = "four-phase request from the ring side, two flops in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ack_sync.d*"]
reason = "four-phase acknowledge from the core side, two flops in ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core_reset_sync.d*"]
reason = "the core side's reset state, two flops in ring_clk, so that the top node passes packets untaken while it is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_read*", "top_reg_addr*", "top_reg_wdata*"]
reason = "held from request to acknowledge, and read in clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_value*"]
reason = "held from acknowledge until the next request, and read in ring_clk only after the synchronized acknowledge"

# Bump sites: one VDD and one VSS every 50 um on M9, each on a strap of its
# own net, over the 659.88 x 329.94 um die. The list follows the outline.
[power.sources]
VDD = [
    ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0],
    ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0],
    ["M9", 425.0, 25.0], ["M9", 475.0, 25.0], ["M9", 525.0, 25.0], ["M9", 575.0, 25.0],
    ["M9", 625.0, 25.0], ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0],
    ["M9", 175.0, 75.0], ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0],
    ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 475.0, 75.0], ["M9", 525.0, 75.0],
    ["M9", 575.0, 75.0], ["M9", 625.0, 75.0], ["M9", 25.0, 125.0], ["M9", 75.0, 125.0],
    ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0], ["M9", 275.0, 125.0],
    ["M9", 325.0, 125.0], ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 475.0, 125.0],
    ["M9", 525.0, 125.0], ["M9", 575.0, 125.0], ["M9", 625.0, 125.0], ["M9", 25.0, 175.0],
    ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0], ["M9", 225.0, 175.0],
    ["M9", 275.0, 175.0], ["M9", 325.0, 175.0], ["M9", 375.0, 175.0], ["M9", 425.0, 175.0],
    ["M9", 475.0, 175.0], ["M9", 525.0, 175.0], ["M9", 575.0, 175.0], ["M9", 625.0, 175.0],
    ["M9", 25.0, 225.0], ["M9", 75.0, 225.0], ["M9", 125.0, 225.0], ["M9", 175.0, 225.0],
    ["M9", 225.0, 225.0], ["M9", 275.0, 225.0], ["M9", 325.0, 225.0], ["M9", 375.0, 225.0],
    ["M9", 425.0, 225.0], ["M9", 475.0, 225.0], ["M9", 525.0, 225.0], ["M9", 575.0, 225.0],
    ["M9", 625.0, 225.0], ["M9", 25.0, 275.0], ["M9", 75.0, 275.0], ["M9", 125.0, 275.0],
    ["M9", 175.0, 275.0], ["M9", 225.0, 275.0], ["M9", 275.0, 275.0], ["M9", 325.0, 275.0],
    ["M9", 375.0, 275.0], ["M9", 425.0, 275.0], ["M9", 475.0, 275.0], ["M9", 525.0, 275.0],
    ["M9", 575.0, 275.0], ["M9", 625.0, 275.0], ["M9", 25.0, 325.0], ["M9", 75.0, 325.0],
    ["M9", 125.0, 325.0], ["M9", 175.0, 325.0], ["M9", 225.0, 325.0], ["M9", 275.0, 325.0],
    ["M9", 325.0, 325.0], ["M9", 375.0, 325.0], ["M9", 425.0, 325.0], ["M9", 475.0, 325.0],
    ["M9", 525.0, 325.0], ["M9", 575.0, 325.0], ["M9", 625.0, 325.0],
]
VSS = [
    ["M9", 50.0, 25.0], ["M9", 100.0, 25.0], ["M9", 150.0, 25.0], ["M9", 200.0, 25.0],
    ["M9", 250.0, 25.0], ["M9", 300.0, 25.0], ["M9", 350.0, 25.0], ["M9", 400.0, 25.0],
    ["M9", 450.0, 25.0], ["M9", 500.0, 25.0], ["M9", 550.0, 25.0], ["M9", 600.0, 25.0],
    ["M9", 650.0, 25.0], ["M9", 50.0, 75.0], ["M9", 100.0, 75.0], ["M9", 150.0, 75.0],
    ["M9", 200.0, 75.0], ["M9", 250.0, 75.0], ["M9", 300.0, 75.0], ["M9", 350.0, 75.0],
    ["M9", 400.0, 75.0], ["M9", 450.0, 75.0], ["M9", 500.0, 75.0], ["M9", 550.0, 75.0],
    ["M9", 600.0, 75.0], ["M9", 650.0, 75.0], ["M9", 50.0, 125.0], ["M9", 100.0, 125.0],
    ["M9", 150.0, 125.0], ["M9", 200.0, 125.0], ["M9", 250.0, 125.0], ["M9", 300.0, 125.0],
    ["M9", 350.0, 125.0], ["M9", 400.0, 125.0], ["M9", 450.0, 125.0], ["M9", 500.0, 125.0],
    ["M9", 550.0, 125.0], ["M9", 600.0, 125.0], ["M9", 650.0, 125.0], ["M9", 50.0, 175.0],
    ["M9", 100.0, 175.0], ["M9", 150.0, 175.0], ["M9", 200.0, 175.0], ["M9", 250.0, 175.0],
    ["M9", 300.0, 175.0], ["M9", 350.0, 175.0], ["M9", 400.0, 175.0], ["M9", 450.0, 175.0],
    ["M9", 500.0, 175.0], ["M9", 550.0, 175.0], ["M9", 600.0, 175.0], ["M9", 650.0, 175.0],
    ["M9", 50.0, 225.0], ["M9", 100.0, 225.0], ["M9", 150.0, 225.0], ["M9", 200.0, 225.0],
    ["M9", 250.0, 225.0], ["M9", 300.0, 225.0], ["M9", 350.0, 225.0], ["M9", 400.0, 225.0],
    ["M9", 450.0, 225.0], ["M9", 500.0, 225.0], ["M9", 550.0, 225.0], ["M9", 600.0, 225.0],
    ["M9", 650.0, 225.0], ["M9", 50.0, 275.0], ["M9", 100.0, 275.0], ["M9", 150.0, 275.0],
    ["M9", 200.0, 275.0], ["M9", 250.0, 275.0], ["M9", 300.0, 275.0], ["M9", 350.0, 275.0],
    ["M9", 400.0, 275.0], ["M9", 450.0, 275.0], ["M9", 500.0, 275.0], ["M9", 550.0, 275.0],
    ["M9", 600.0, 275.0], ["M9", 650.0, 275.0], ["M9", 50.0, 325.0], ["M9", 100.0, 325.0],
    ["M9", 150.0, 325.0], ["M9", 200.0, 325.0], ["M9", 250.0, 325.0], ["M9", 300.0, 325.0],
    ["M9", 350.0, 325.0], ["M9", 400.0, 325.0], ["M9", 450.0, 325.0], ["M9", 500.0, 325.0],
    ["M9", 550.0, 325.0], ["M9", 600.0, 325.0], ["M9", 650.0, 325.0],
]
