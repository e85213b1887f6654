include = ["signoff/dpe_part.limits.toml", "signoff/dpe_part.ports.toml"]
design = "designs/dpe_part.json"

# -D stage=3_place judges an earlier database of the flow.
[vars]
stage = "6_final"

[files]
synth = "build/dpe_part/1_synth.v"
odb = "build/dpe_part/$stage.odb"
gds = "build/dpe_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_part.func.sdc", "constraints/dpe_part.budgets.tcl"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_part.shift.sdc", "constraints/dpe_part.budgets.tcl"]

# The top registers both ends of every core port in its spine stations, and
# the ring hops from node to node through the top. Each port's budget comes
# from its eight contexts at the top, in signoff/dpe_part.ports.toml (written
# by tools/port_budgets.tcl), and holds in both modes.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
reason = "scan flops are swapped in before placement and the chains are stitched after it"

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
reason = "the core side's reset state, two flops in ring_clk, so that a node in core reset passes packets untaken"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_read*", "reg_addr*", "reg_wdata*"]
reason = "held from request to acknowledge, and read in clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_value*"]
reason = "held from acknowledge until the next request, and read in ring_clk only after the synchronized acknowledge"
