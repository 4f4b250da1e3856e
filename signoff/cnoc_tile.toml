# ============================================================================
# cnoc_tile.toml : sign-off configuration of the router tile
# ============================================================================

include = ["signoff/cnoc_tile.limits.toml", "signoff/cnoc_tile.power.toml"]
design  = "designs/cnoc_tile.json"
patience = 2

[files]
synth = "build/cnoc_tile/1_synth.v"
def   = "build/cnoc_tile/6_final.def"
gds   = "build/cnoc_tile/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cnoc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cnoc_tile_shift.sdc"]

# Port budgets of the tile, derived in the specification
[[timing.port]]
name      = "ring*_dir*"
modes     = ["func"]
input_ns  = [0.0, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "node_*"
modes     = ["func"]
input_ns  = [0.0, 0.150]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.467]
output_ns = [0.0, 0.467]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# Run that gives the power. The drop of each tile copy sets it to that
# copy's replay of the fabric virus run (-D workload=...).
[vars]
workload = "test=workload"

# Power from the router bench's replay of the virus
[power]
workload = "$workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
