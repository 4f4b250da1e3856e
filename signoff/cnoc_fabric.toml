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

# Command handshake between the APB block and the counter control
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.command_req", "u_counter_ctrl.command_ack", "u_counter_ctrl.count_heads"]
modes  = ["func"]
reason = "request and acknowledge of the four-phase command handshake, and the count mode level, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_counter_ctrl.fabric_active"]
modes  = ["func"]
reason = "fabric out-of-reset status, which rises once after the fabric reset and falls only with it, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.command_op", "u_apb_regs.command_index", "u_apb_regs.command_mode"]
to     = ["u_counter_ctrl.clear", "u_counter_ctrl.snapshot_select", "u_counter_ctrl.mode_write", "u_counter_ctrl.mode_value"]
modes  = ["func"]
reason = "command fields, loaded only when a COMMAND write is taken and without reset, so held while command_req is high, through an APB reset too; the counter control takes them only when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_flit_counters.snapshot"]
to     = ["u_apb_regs.snap_q"]
modes  = ["func"]
reason = "snapshot register, settled a cycle before the acknowledge rises; the APB block loads it on the synchronized acknowledge"

# Register map
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte lanes below the word address, and COMMAND bits that the register map ignores (Chartreuse-NOC interface, section 5.2)"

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
