# ==============================================================================
# rast_top.toml    Sign-off configuration of the top level
# ==============================================================================

include = "signoff/rast_top.limits.toml"
design  = "designs/rast_top.json"

# Extraction, the decks and gate-level simulation read 14 mm2 and some
# 150,000 instances here, against the lane's 0.85 mm2
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/orfs/results/sky130hd/rast_top/base/1_2_yosys.v"
odb   = "build/flow/orfs/results/sky130hd/rast_top/base/6_final.odb"
gds   = "build/flow/orfs/results/sky130hd/rast_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name  = "disp_pll"
lef   = "views/disp_pll.lef"
lib   = { slow = "views/disp_pll_ss.lib", typical = "views/disp_pll_tt.lib", fast = "views/disp_pll_ff.lib" }
model = ["views/disp_pll_model.sv"]

# The hardened lane: the abstract that the top was placed with, and the
# Liberty written from the routed lane, one corner a session
[[macro]]
name = "rast_lane"
lef  = "build/flow/orfs/results/sky130hd/rast_lane/base/rast_lane.lef"
gds  = "build/flow/orfs/results/sky130hd/rast_lane/base/6_final.gds"

[macro.lib]
slow    = "build/flow/views/rast_lane/rast_lane_slow.lib"
typical = "build/flow/views/rast_lane/rast_lane_typical.lib"
fast    = "build/flow/views/rast_lane/rast_lane_fast.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rast_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rast_top_capture.sdc"]

# ------------------------------------------------------------------------------
# Clocks beyond the specification's
# ------------------------------------------------------------------------------

# The reference is still defined in the test modes, where it reaches only the
# PLL, which test_mode holds off
[[timing.clock]]
name           = "ref_clk"
modes          = ["shift", "capture"]
period_ns      = 37.037
uncertainty_ns = [0.05, 0.33]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# irq leaves on the south edge with the APB
[[timing.port]]
name      = "irq"
output_ns = [0.0, 10.0]

# The scan ports are idle in functional mode and take the segment stream's
# budget on clk_pix there
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The test modes keep the functional budgets on test_clk, and the scan ports
# take the APB's
[[timing.port]]
name      = "s_seg_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "m_pix_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = "apb_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clocks, resets and test inputs
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns limit lies below any sky130hd driver at ss; held to the SDC's 0.75 ns"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Test modes take every domain reset straight from its pin, after the
# synchronisers, so shifted data never resets a chain
[[crossing]]
scheme = "other"
from   = ["rst_pix_n", "presetn"]
modes  = ["shift", "capture"]
reason = "reset bypass in test_mode: the pins drive the reset muxes after the synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock"]
to     = ["*u_lock_sync.meta"]
modes  = ["func"]
reason = "PLL lock, from the lock detector on ref_clk, two flops in the pclk domain"

[[crossing]]
scheme = "reset"
from   = ["presetn", "rst_pix_n", "u_pll.lock"]
modes  = ["func"]
reason = "asynchronous resets, each released through a reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["*pix_reset_seen*"]
modes  = ["func"]
reason = "clk_pix reset request from the pclk side, released by the clk_pix reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["*bridge_request*", "*bridge_acknowledge*"]
modes  = ["func"]
reason = "register bridge toggles, two flops on the receiving side"

[[crossing]]
scheme = "qualified"
from   = ["*bridge_addr*", "*bridge_write*", "*bridge_wdata*", "*bridge_rdata*"]
modes  = ["func"]
reason = "bridge data held still from its toggle to the returning acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["*pix_irq*"]
modes  = ["func"]
reason = "clk_pix interrupt level, two flops in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_pix_reset_sync.sync"]
to     = ["*u_pix_active_sync.meta"]
modes  = ["func"]
reason = "clk_pix reset state read by the APB side, two flops in the pclk domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The stitched chains end at the lanes' scan_in pins, which the RTL ties
# low. In functional mode scan_en holds every lane flop on its D input, so
# the comparison holds those pins at the RTL's 0 too.
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis; the RTL ties scan_out and the lanes' scan_in low"

[inserted.hold]
scan_en              = 0
test_mode            = 0
"u_lane0/scan_in[0]" = 0
"u_lane0/scan_in[1]" = 0
"u_lane1/scan_in[0]" = 0
"u_lane1/scan_in[1]" = 0
"u_lane2/scan_in[0]" = 0
"u_lane2/scan_in[1]" = 0
"u_lane3/scan_in[0]" = 0
"u_lane3/scan_in[1]" = 0

# ------------------------------------------------------------------------------
# Listed structures
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the pclk registers to the clk_pix registers"

# The slave starts a transfer at its first selected cycle, the setup phase,
# and raises PREADY from a register, so never before the access phase
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "transfers start in the setup phase and PREADY is registered, so PENABLE carries nothing new"

# ------------------------------------------------------------------------------
# Registers that synthesis restructured
# ------------------------------------------------------------------------------

# Synthesis turns these unpacked arrays into memories with wider words and
# maps them back to flops under the words' names: the binner's 16 windings
# become four 40-bit words (winding[g][10i+b] holds winding[4g+i][b]), and
# the sorter's four 7-bit queue entries two 14-bit words.
[[retimed]]
registers = ["u_binner.winding*", "u_binner.u_sort.queue_first*", "u_binner.u_sort.queue_last*"]
reason    = "synthesis packs the unpacked arrays into wider memory words, so their flops carry the words' names"
