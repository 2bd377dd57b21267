# ---------------------------------------------------------------------------
# seq_slice.toml  Port slice sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/seq_slice.limits.toml"
design  = "designs/seq_slice.json"

[files]
synth = "build/seq_slice/1_synth.v"
def   = "build/seq_slice/6_final.def"
gds   = "build/seq_slice/6_final.gds"

# ===========================================================================
# Port budgets, derived from the top's timing in the functional SDC
# ===========================================================================
[[timing.port]]
name      = ["tcp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.020, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["tcp_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ===========================================================================
# Memories: the kit's views, our own models
# ===========================================================================
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

# The top's template memory, which the top's testbench needs around the slice
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/seq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/seq_slice_shift.sdc"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# ===========================================================================
# Crossings between core_clk and ring_clk
# ===========================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q", "u_ring_node.acknowledge_q", "u_ring_node.core_running_q",
          "u_ring_node.u_below_ring_sync.src_toggle_q"]
reason = "snapshot request and acknowledge toggles, the core-running flag and the below-ring event toggle, each read only by a two-stage synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.snapshot_q"]
reason = "counter snapshot, held still while the acknowledge toggle crosses; copy_q loads it through a clock gate enabled from the acknowledge synchronizer"

# ===========================================================================
# Inputs that the slice never reads
# ===========================================================================
[[allow]]
what   = "unread_input"
names  = ["host_tx_tuser[6]", "host_tx_tuser[7]", "host_tx_tuser[43]", "host_tx_tuser[44]",
         "host_tx_tuser[45]", "host_tx_tuser[46]", "host_tx_tuser[47]", "host_tx_tuser[48]",
         "host_tx_tuser[49]", "host_tx_tuser[50]", "host_tx_tuser[51]", "host_tx_tuser[52]",
         "host_tx_tuser[53]", "host_tx_tuser[54]", "host_tx_tuser[55]", "host_tx_tuser[56]",
         "host_tx_tuser[57]", "host_tx_tuser[58]", "host_tx_tuser[59]", "host_tx_tuser[60]",
         "host_tx_tuser[61]", "host_tx_tuser[62]", "host_tx_tuser[63]"]
reason = "the descriptor's slice field (bits 7:6), which the top's host split has already decoded, and its reserved bits 63:43"

[[allow]]
what   = "unread_input"
names  = ["tcp_rx_tuser[6]", "tcp_rx_tuser[7]", "tcp_rx_tuser[19]", "tcp_rx_tuser[20]", "tcp_rx_tuser[21]",
         "tcp_rx_tuser[22]", "tcp_rx_tuser[23]", "tcp_rx_tuser[24]", "tcp_rx_tuser[25]", "tcp_rx_tuser[26]",
         "tcp_rx_tuser[27]", "tcp_rx_tuser[28]", "tcp_rx_tuser[29]", "tcp_rx_tuser[30]", "tcp_rx_tuser[31]",
         "tcp_rx_tuser[32]", "tcp_rx_tuser[33]", "tcp_rx_tuser[34]", "tcp_rx_tuser[35]", "tcp_rx_tuser[36]",
         "tcp_rx_tuser[37]", "tcp_rx_tuser[38]", "tcp_rx_tuser[39]", "tcp_rx_tuser[40]", "tcp_rx_tuser[41]",
         "tcp_rx_tuser[42]", "tcp_rx_tuser[43]", "tcp_rx_tuser[44]", "tcp_rx_tuser[45]", "tcp_rx_tuser[46]",
         "tcp_rx_tuser[47]", "tcp_rx_tuser[48]", "tcp_rx_tuser[49]", "tcp_rx_tuser[50]", "tcp_rx_tuser[51]",
         "tcp_rx_tuser[52]", "tcp_rx_tuser[53]", "tcp_rx_tuser[54]", "tcp_rx_tuser[55]", "tcp_rx_tuser[56]",
         "tcp_rx_tuser[57]", "tcp_rx_tuser[58]", "tcp_rx_tuser[59]", "tcp_rx_tuser[60]", "tcp_rx_tuser[61]",
         "tcp_rx_tuser[62]", "tcp_rx_tuser[63]"]
reason = "the receive descriptor carries only the session (bits 5:0 used, 7:6 ignored) and the length (bits 18:8); its other bits are 0"

[[allow]]
what   = "unread_input"
names  = ["ring_in_data[45]", "ring_in_data[46]", "ring_in_data[47]"]
reason = "reserved bits 47:45 of a ring flit"
