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
# Same outline and pins as the base revision
# ---------------------------------------------------------------------------

[frozen]
start  = "build/base/results/asap7/pau/base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "both revisions share one outline and one pin list"
