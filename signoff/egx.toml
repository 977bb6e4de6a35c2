# -----------------------------------------------------------------------------
# egx.toml: sign-off configuration of the egx block
# -----------------------------------------------------------------------------
include = "signoff/egx.limits.toml"
design  = "design.json"

# The constraint audit of func at SS took more than 60 minutes in run signoff-2
# (4,168 signal ports, each traced on its own)
patience = 6

[files]
synth = "build/synth/egx.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/egx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egx_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/egx_capture.sdc"]

# The fast port clocks keep running in shift, where they clock only the clock
# controllers, so they keep the functional period and uncertainty there.
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 0.67797
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "link_clk"
modes          = ["shift"]
period_ns      = 0.71429
uncertainty_ns = [0.008, 0.020]

# -----------------------------------------------------------------------------
# Port budgets outside the functional mode
# -----------------------------------------------------------------------------
# Capture runs the port registers at the functional rate, and shift takes the
# same budgets against scan_clk.
[[timing.port]]
name      = "fab_*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 0.260]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "lnk_*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "csr_*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# The tester drives the scan ports at 100 MHz.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and test straps
[[timing.port]]
name   = "*"
driver = "BUFx4_ASAP7_75t_R"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo*.w_gray_q", "u_tx_fifo*.r_gray_q", "u_rx_fifo*.w_gray_q", "u_rx_fifo*.r_gray_q"]
reason = "Gray-coded FIFO pointers, of which one bit moves per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo*.w_state_q", "u_tx_fifo*.r_state_q", "u_rx_fifo*.w_state_q", "u_rx_fifo*.r_state_q"]
reason = "FIFO rejoin states, coded so that one bit moves per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.req_level_q", "u_csr.ack_level_q"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.plane_enable_q"]
reason = "plane enable bits, each a configuration level synchronised on its own"

[[crossing]]
scheme = "synchroniser"
from   = ["occ_start"]
reason = "capture trigger from the tester, synchronised in each clock controller"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.hold_write_q", "u_csr.hold_addr_q", "u_csr.hold_wdata_q", "u_csr.reply_q"]
reason = "register access words. The request words are held while the synchronised request level that loads them is high. The reply changes only while the acknowledge level is low on both sides, and the core side holds that level, also through a core reset, until the request falls"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the reset synchronizers"

[[crossing]]
scheme = "static"
from   = ["u_occ_core.shift_open_q", "u_occ_core.pulse_q", "u_occ_link.shift_open_q", "u_occ_link.pulse_q"]
modes  = ["shift"]
reason = "the clock controllers open the branch gates before scan_clk starts and hold them open through the shift"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
