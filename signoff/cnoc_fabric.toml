# ============================================================================
# cnoc_fabric.toml : sign-off configuration of the fabric top
# ============================================================================

include  = ["signoff/cnoc_fabric.limits.toml", "signoff/cnoc_fabric.power.toml"]
design   = "designs/cnoc_fabric.json"
patience = 4

[files]
synth = "build/cnoc_fabric/1_synth.v"
def   = "build/cnoc_fabric/6_final.def"
gds   = "build/cnoc_fabric/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cnoc_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cnoc_fabric_shift.sdc"]

# Scan ports in functional mode: held by case analysis, budget kept short
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Hardened router tile
[[macro]]
name = "cnoc_tile"
lef  = "build/cnoc_tile/abstract/cnoc_tile.lef"
gds  = "build/cnoc_tile/6_final.gds"
lib  = { slow = "build/cnoc_tile/abstract/cnoc_tile_SS.lib", typical = "build/cnoc_tile/abstract/cnoc_tile_TT.lib", fast = "build/cnoc_tile/abstract/cnoc_tile_FF.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets of each domain, released by a two-flop synchronizer"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's chains are added by the layout flow after synthesis"

# Power virus window of the fabric bench
[power]
workload = "test=workload"
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"
