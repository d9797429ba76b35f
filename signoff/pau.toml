# ---------------------------------------------------------------------------
# pau.toml  Sign-off configuration, base revision
# ---------------------------------------------------------------------------

include = "signoff/pau.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/base/results/asap7/pau/base/1_synth.v"
odb   = "build/base/results/asap7/pau/base/6_final.odb"
gds   = "build/base/results/asap7/pau/base/6_final.gds"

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
