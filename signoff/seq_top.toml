# ---------------------------------------------------------------------------
# seq_top.toml  Session layer top sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seq_top.limits.toml", "flow/seq_top/bumps.toml"]
design  = "designs/seq_top.json"

[files]
synth = "build/seq_top/1_synth.v"
def   = "build/seq_top/6_final.def"
gds   = "build/seq_top/6_final.gds"

# ===========================================================================
# Port slice, hardened once and placed four times
# ===========================================================================
[[macro]]
name = "seq_slice"
lef  = "build/seq_slice/views/seq_slice.lef"
gds  = "build/seq_slice/6_final.gds"
lib  = { slow = "build/seq_slice/views/seq_slice_ss.lib", typical = "build/seq_slice/views/seq_slice_tt.lib", fast = "build/seq_slice/views/seq_slice_ff.lib" }

# ===========================================================================
# Memories: the kit's views, our own models
# ===========================================================================
[[macro]]
name  = "fakeram7_256x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib" }
model = ["rtl/macros/fakeram7_256x256.v"]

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

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["flow/sdc/seq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/seq_top_shift.sdc"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains 16 and 17 are stitched after placement, and the RTL ties their scan outputs low"

# ===========================================================================
# Constant outputs
# ===========================================================================
[[allow]]
what   = "constant_output"
names  = ["tcp0_tx_tuser[6]", "tcp0_tx_tuser[7]", "tcp1_tx_tuser[7]", "tcp2_tx_tuser[6]"]
reason = "bits 7:6 of a transmit descriptor give the slice number, which the top fills in (0 to 3), so slice 0's are both 0, slice 1's bit 7 and slice 2's bit 6"

# ===========================================================================
# Crossings
# ===========================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "raw reset pins, each synchronized in its own clock before use"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the synchronizers' second stages take scan_in; the pins are bounded by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.slice_core_rst_n_q[0]", "u_time.far_valid_q"]
reason = "core-running and time-valid flags for TOP_STATUS, read only by the ring root's two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_reset.slice_core_rst_n_q[0]", "u_time.far_valid_q"]
modes  = ["shift"]
reason = "in shift the synchronizer's second stage takes scan_in, so it is a plain chain link; shift timing bounds the path"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "in func scan_en is held at 0, so no scan flip-flop of a slice takes its scan_in; the chains are timed in shift against core_clk and ring_clk"
