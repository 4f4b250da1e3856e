# ============================================================================
# cnoc_fabric.toml : sign-off configuration of the fabric top
# ============================================================================

include  = ["signoff/cnoc_fabric.limits.toml"]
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

# Hardened router tile
[[macro]]
name = "cnoc_tile"
lef  = "build/cnoc_tile/abstract/cnoc_tile.lef"
gds  = "build/cnoc_tile/6_final.gds"
lib  = { slow = "build/cnoc_tile/abstract/cnoc_tile_ss.lib", typical = "build/cnoc_tile/abstract/cnoc_tile_tt.lib", fast = "build/cnoc_tile/abstract/cnoc_tile_ff.lib" }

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
