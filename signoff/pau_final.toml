# ---------------------------------------------------------------------------
# pau_final.toml  Sign-off configuration, final revision
# ---------------------------------------------------------------------------

include = "signoff/pau.limits.toml"
name    = "pau_final"
design  = "designs/pau_final.json"
patience = 4

[files]
synth = "build/final/results/asap7/pau/final/1_synth.v"
odb   = "build/final/results/asap7/pau/final/6_final.odb"
gds   = "build/final/results/asap7/pau/final/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pau_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pau_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

# ---------------------------------------------------------------------------
# Netlist structures
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["out_vertex[0]", "out_vertex[1]", "out_vertex[32]", "out_vertex[33]",
          "out_vertex[64]", "out_vertex[65]", "out_vertex[96]", "out_vertex[97]"]
reason = "egress lane n carries only the banks whose index ends in n, so the two low vertex bits of each lane are its lane number"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, and APB3 byte address bits 1 and 0 select nothing"

[[allow]]
what   = "unread_input"
names  = ["pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]",
          "pwdata[10]", "pwdata[11]", "pwdata[12]"]
reason = "no register field has these bits, and the interface specification has them ignore writes"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.stage_first"]
modes  = ["func"]
reason = "rst_n is asserted and released at any time and enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
to     = ["u_apb_reset.u_sync.stage_first"]
modes  = ["func"]
reason = "presetn is asynchronous to pclk and enters the APB side through its own two-stage synchronizer"

# ---------------------------------------------------------------------------
# APB handshake between pclk and clk
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.bridge_request"]
to     = ["u_regs.u_request_sync.stage_first"]
reason = "the bridge's request level is sampled by two core flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack"]
to     = ["u_apb_bridge.u_ack_sync.stage_first"]
reason = "the core's acknowledge level is sampled by two pclk flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.bridge_write", "u_apb_bridge.bridge_address", "u_apb_bridge.bridge_wdata"]
reason = "write, address and data are loaded before the request rises and held until the acknowledge is seen, and the core reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_error", "u_regs.core_rdata"]
reason = "error and read data are loaded with the acknowledge and held until the request falls, and the bridge reads them only once the synchronized acknowledge is high"

# ---------------------------------------------------------------------------
# Same outline and pins as the base revision
# ---------------------------------------------------------------------------

[frozen]
start  = "build/base/results/asap7/pau/base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "both revisions share one outline and one pin list"
