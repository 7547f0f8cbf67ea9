# Modes, scan, ports, crossings, allowed structures, the power workload and
# coverage exclusions.

# clk_axi is divided from clk_core outside the block and reaches it in phase,
# every AXI edge on a core edge, and both are timed together in every mode.
related_clocks = [["clk_axi", "clk_core"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CFR_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CFR_GRADE = "$grade" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CFR_GRADE = "$grade" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { CFR_GRADE = "$grade" }

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow after synthesis"

# Drivers and loads assumed at every port (integration notes)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 7

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist.tap_status_valid"]
reason = "MBIST start from tck into clk_core and the status flag back into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.tap_status"]
to = ["u_tap.status_hold"]
reason = "the MBIST status word is held stable in clk_core and loaded into tck only once the synchronized status flag is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
reason = "each reset enters its own domain's two-flop reset synchronizer, and the logic is reset from its output"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously by TRST; the TAP is clocked by tck alone and its reset is released with tck stopped"

# Lockup latches and unused address bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from clk_core to clk_axi flops"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word on a word-aligned address, so the byte-offset bits are not decoded"

# Power from the workload run, fed at the bumps. The feed points under each
# bump pad (sources.VDD and sources.VSS) follow the power grid and are written
# into signoff/brodick_cfr.power.toml by the flow.
[power]
workload = "test=workload"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "cfr_fft_twiddle_rom"
text = ["default: entry = '0;"]
reason = "the twiddle unit folds every angle onto the first octant before the table, so the index never exceeds 32"

[[coverage.exclude]]
module = "cfr_mbist"
text = ["if (start_pulse) begin"]
reason = "the march clock runs in IDLE only in reset or with start_pulse high, so IDLE never sees an edge without a start"

[[coverage.exclude]]
module = "cfr_mbist"
text = ["default: begin"]
reason = "the sequencer state holds only its five enumerated codes"

[[coverage.exclude]]
module = "cfr_tap"
text = ["end else if (state == SHIFT_DR) begin"]
reason = "the shift register's clock gate opens only in Capture-DR and Shift-DR, and scan_mode, which forces it open, holds the TAP in reset"
