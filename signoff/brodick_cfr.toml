include = "signoff/brodick_cfr.limits.toml"
design = "design.json"

# clk_axi is divided from clk_core outside the block and reaches it in phase,
# every AXI edge on a core edge, and both are timed together in every mode.
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Macro models: the kit's regfile models have the wrong ports and its RAM
# models OR on writes
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow after synthesis"

# Handshake budgets: the specification's port table gives in_* only an input
# and out_* only an output budget; the ready signals take the budget of the
# samples they answer
[[timing.port]]
name = "out_ready"
input_ns = [0.0, 0.424]

[[timing.port]]
name = "in_ready"
output_ns = [0.0, 0.376]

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

# Power from the workload run, fed at the bumps: VDD and VSS bumps on 50 um
# grids half a pitch apart, each with a 16 um landing pad. A pad meets every M9
# strap of its net wholly under it, and each such strap gets a point every 2 um
# along the pad, as written to build/flow/power_sources.toml by the power grid
# stage. A single point per strap would make the thin M9 carry a bump's
# current through one strap width.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 6.945, 19.000], ["M9", 6.945, 21.000], ["M9", 6.945, 23.000], ["M9", 6.945, 25.000], ["M9", 6.945, 27.000], ["M9", 6.945, 29.000], ["M9", 6.945, 31.000],
    ["M9", 12.501, 19.000], ["M9", 12.501, 21.000], ["M9", 12.501, 23.000], ["M9", 12.501, 25.000], ["M9", 12.501, 27.000], ["M9", 12.501, 29.000], ["M9", 12.501, 31.000],
    ["M9", 18.057, 19.000], ["M9", 18.057, 21.000], ["M9", 18.057, 23.000], ["M9", 18.057, 25.000], ["M9", 18.057, 27.000], ["M9", 18.057, 29.000], ["M9", 18.057, 31.000],
    ["M9", 56.949, 19.000], ["M9", 56.949, 21.000], ["M9", 56.949, 23.000], ["M9", 56.949, 25.000], ["M9", 56.949, 27.000], ["M9", 56.949, 29.000], ["M9", 56.949, 31.000],
    ["M9", 62.505, 19.000], ["M9", 62.505, 21.000], ["M9", 62.505, 23.000], ["M9", 62.505, 25.000], ["M9", 62.505, 27.000], ["M9", 62.505, 29.000], ["M9", 62.505, 31.000],
    ["M9", 68.061, 19.000], ["M9", 68.061, 21.000], ["M9", 68.061, 23.000], ["M9", 68.061, 25.000], ["M9", 68.061, 27.000], ["M9", 68.061, 29.000], ["M9", 68.061, 31.000],
    ["M9", 106.953, 19.000], ["M9", 106.953, 21.000], ["M9", 106.953, 23.000], ["M9", 106.953, 25.000], ["M9", 106.953, 27.000], ["M9", 106.953, 29.000], ["M9", 106.953, 31.000],
    ["M9", 112.509, 19.000], ["M9", 112.509, 21.000], ["M9", 112.509, 23.000], ["M9", 112.509, 25.000], ["M9", 112.509, 27.000], ["M9", 112.509, 29.000], ["M9", 112.509, 31.000],
    ["M9", 118.065, 19.000], ["M9", 118.065, 21.000], ["M9", 118.065, 23.000], ["M9", 118.065, 25.000], ["M9", 118.065, 27.000], ["M9", 118.065, 29.000], ["M9", 118.065, 31.000],
    ["M9", 156.957, 19.000], ["M9", 156.957, 21.000], ["M9", 156.957, 23.000], ["M9", 156.957, 25.000], ["M9", 156.957, 27.000], ["M9", 156.957, 29.000], ["M9", 156.957, 31.000],
    ["M9", 162.513, 19.000], ["M9", 162.513, 21.000], ["M9", 162.513, 23.000], ["M9", 162.513, 25.000], ["M9", 162.513, 27.000], ["M9", 162.513, 29.000], ["M9", 162.513, 31.000],
    ["M9", 168.069, 19.000], ["M9", 168.069, 21.000], ["M9", 168.069, 23.000], ["M9", 168.069, 25.000], ["M9", 168.069, 27.000], ["M9", 168.069, 29.000], ["M9", 168.069, 31.000],
    ["M9", 6.945, 69.000], ["M9", 6.945, 71.000], ["M9", 6.945, 73.000], ["M9", 6.945, 75.000], ["M9", 6.945, 77.000], ["M9", 6.945, 79.000], ["M9", 6.945, 81.000],
    ["M9", 12.501, 69.000], ["M9", 12.501, 71.000], ["M9", 12.501, 73.000], ["M9", 12.501, 75.000], ["M9", 12.501, 77.000], ["M9", 12.501, 79.000], ["M9", 12.501, 81.000],
    ["M9", 18.057, 69.000], ["M9", 18.057, 71.000], ["M9", 18.057, 73.000], ["M9", 18.057, 75.000], ["M9", 18.057, 77.000], ["M9", 18.057, 79.000], ["M9", 18.057, 81.000],
    ["M9", 56.949, 69.000], ["M9", 56.949, 71.000], ["M9", 56.949, 73.000], ["M9", 56.949, 75.000], ["M9", 56.949, 77.000], ["M9", 56.949, 79.000], ["M9", 56.949, 81.000],
    ["M9", 62.505, 69.000], ["M9", 62.505, 71.000], ["M9", 62.505, 73.000], ["M9", 62.505, 75.000], ["M9", 62.505, 77.000], ["M9", 62.505, 79.000], ["M9", 62.505, 81.000],
    ["M9", 68.061, 69.000], ["M9", 68.061, 71.000], ["M9", 68.061, 73.000], ["M9", 68.061, 75.000], ["M9", 68.061, 77.000], ["M9", 68.061, 79.000], ["M9", 68.061, 81.000],
    ["M9", 106.953, 69.000], ["M9", 106.953, 71.000], ["M9", 106.953, 73.000], ["M9", 106.953, 75.000], ["M9", 106.953, 77.000], ["M9", 106.953, 79.000], ["M9", 106.953, 81.000],
    ["M9", 112.509, 69.000], ["M9", 112.509, 71.000], ["M9", 112.509, 73.000], ["M9", 112.509, 75.000], ["M9", 112.509, 77.000], ["M9", 112.509, 79.000], ["M9", 112.509, 81.000],
    ["M9", 118.065, 69.000], ["M9", 118.065, 71.000], ["M9", 118.065, 73.000], ["M9", 118.065, 75.000], ["M9", 118.065, 77.000], ["M9", 118.065, 79.000], ["M9", 118.065, 81.000],
    ["M9", 156.957, 69.000], ["M9", 156.957, 71.000], ["M9", 156.957, 73.000], ["M9", 156.957, 75.000], ["M9", 156.957, 77.000], ["M9", 156.957, 79.000], ["M9", 156.957, 81.000],
    ["M9", 162.513, 69.000], ["M9", 162.513, 71.000], ["M9", 162.513, 73.000], ["M9", 162.513, 75.000], ["M9", 162.513, 77.000], ["M9", 162.513, 79.000], ["M9", 162.513, 81.000],
    ["M9", 168.069, 69.000], ["M9", 168.069, 71.000], ["M9", 168.069, 73.000], ["M9", 168.069, 75.000], ["M9", 168.069, 77.000], ["M9", 168.069, 79.000], ["M9", 168.069, 81.000],
    ["M9", 6.945, 119.000], ["M9", 6.945, 121.000], ["M9", 6.945, 123.000], ["M9", 6.945, 125.000], ["M9", 6.945, 127.000], ["M9", 6.945, 129.000], ["M9", 6.945, 131.000],
    ["M9", 12.501, 119.000], ["M9", 12.501, 121.000], ["M9", 12.501, 123.000], ["M9", 12.501, 125.000], ["M9", 12.501, 127.000], ["M9", 12.501, 129.000], ["M9", 12.501, 131.000],
    ["M9", 18.057, 119.000], ["M9", 18.057, 121.000], ["M9", 18.057, 123.000], ["M9", 18.057, 125.000], ["M9", 18.057, 127.000], ["M9", 18.057, 129.000], ["M9", 18.057, 131.000],
    ["M9", 56.949, 119.000], ["M9", 56.949, 121.000], ["M9", 56.949, 123.000], ["M9", 56.949, 125.000], ["M9", 56.949, 127.000], ["M9", 56.949, 129.000], ["M9", 56.949, 131.000],
    ["M9", 62.505, 119.000], ["M9", 62.505, 121.000], ["M9", 62.505, 123.000], ["M9", 62.505, 125.000], ["M9", 62.505, 127.000], ["M9", 62.505, 129.000], ["M9", 62.505, 131.000],
    ["M9", 68.061, 119.000], ["M9", 68.061, 121.000], ["M9", 68.061, 123.000], ["M9", 68.061, 125.000], ["M9", 68.061, 127.000], ["M9", 68.061, 129.000], ["M9", 68.061, 131.000],
    ["M9", 106.953, 119.000], ["M9", 106.953, 121.000], ["M9", 106.953, 123.000], ["M9", 106.953, 125.000], ["M9", 106.953, 127.000], ["M9", 106.953, 129.000], ["M9", 106.953, 131.000],
    ["M9", 112.509, 119.000], ["M9", 112.509, 121.000], ["M9", 112.509, 123.000], ["M9", 112.509, 125.000], ["M9", 112.509, 127.000], ["M9", 112.509, 129.000], ["M9", 112.509, 131.000],
    ["M9", 118.065, 119.000], ["M9", 118.065, 121.000], ["M9", 118.065, 123.000], ["M9", 118.065, 125.000], ["M9", 118.065, 127.000], ["M9", 118.065, 129.000], ["M9", 118.065, 131.000],
    ["M9", 156.957, 119.000], ["M9", 156.957, 121.000], ["M9", 156.957, 123.000], ["M9", 156.957, 125.000], ["M9", 156.957, 127.000], ["M9", 156.957, 129.000], ["M9", 156.957, 131.000],
    ["M9", 162.513, 119.000], ["M9", 162.513, 121.000], ["M9", 162.513, 123.000], ["M9", 162.513, 125.000], ["M9", 162.513, 127.000], ["M9", 162.513, 129.000], ["M9", 162.513, 131.000],
    ["M9", 168.069, 119.000], ["M9", 168.069, 121.000], ["M9", 168.069, 123.000], ["M9", 168.069, 125.000], ["M9", 168.069, 127.000], ["M9", 168.069, 129.000], ["M9", 168.069, 131.000],
]
sources.VSS = [
    ["M9", 31.947, 19.000], ["M9", 31.947, 21.000], ["M9", 31.947, 23.000], ["M9", 31.947, 25.000], ["M9", 31.947, 27.000], ["M9", 31.947, 29.000], ["M9", 31.947, 31.000],
    ["M9", 37.503, 19.000], ["M9", 37.503, 21.000], ["M9", 37.503, 23.000], ["M9", 37.503, 25.000], ["M9", 37.503, 27.000], ["M9", 37.503, 29.000], ["M9", 37.503, 31.000],
    ["M9", 43.059, 19.000], ["M9", 43.059, 21.000], ["M9", 43.059, 23.000], ["M9", 43.059, 25.000], ["M9", 43.059, 27.000], ["M9", 43.059, 29.000], ["M9", 43.059, 31.000],
    ["M9", 81.951, 19.000], ["M9", 81.951, 21.000], ["M9", 81.951, 23.000], ["M9", 81.951, 25.000], ["M9", 81.951, 27.000], ["M9", 81.951, 29.000], ["M9", 81.951, 31.000],
    ["M9", 87.507, 19.000], ["M9", 87.507, 21.000], ["M9", 87.507, 23.000], ["M9", 87.507, 25.000], ["M9", 87.507, 27.000], ["M9", 87.507, 29.000], ["M9", 87.507, 31.000],
    ["M9", 93.063, 19.000], ["M9", 93.063, 21.000], ["M9", 93.063, 23.000], ["M9", 93.063, 25.000], ["M9", 93.063, 27.000], ["M9", 93.063, 29.000], ["M9", 93.063, 31.000],
    ["M9", 131.955, 19.000], ["M9", 131.955, 21.000], ["M9", 131.955, 23.000], ["M9", 131.955, 25.000], ["M9", 131.955, 27.000], ["M9", 131.955, 29.000], ["M9", 131.955, 31.000],
    ["M9", 137.511, 19.000], ["M9", 137.511, 21.000], ["M9", 137.511, 23.000], ["M9", 137.511, 25.000], ["M9", 137.511, 27.000], ["M9", 137.511, 29.000], ["M9", 137.511, 31.000],
    ["M9", 143.067, 19.000], ["M9", 143.067, 21.000], ["M9", 143.067, 23.000], ["M9", 143.067, 25.000], ["M9", 143.067, 27.000], ["M9", 143.067, 29.000], ["M9", 143.067, 31.000],
    ["M9", 181.959, 19.000], ["M9", 181.959, 21.000], ["M9", 181.959, 23.000], ["M9", 181.959, 25.000], ["M9", 181.959, 27.000], ["M9", 181.959, 29.000], ["M9", 181.959, 31.000],
    ["M9", 187.515, 19.000], ["M9", 187.515, 21.000], ["M9", 187.515, 23.000], ["M9", 187.515, 25.000], ["M9", 187.515, 27.000], ["M9", 187.515, 29.000], ["M9", 187.515, 31.000],
    ["M9", 31.947, 69.000], ["M9", 31.947, 71.000], ["M9", 31.947, 73.000], ["M9", 31.947, 75.000], ["M9", 31.947, 77.000], ["M9", 31.947, 79.000], ["M9", 31.947, 81.000],
    ["M9", 37.503, 69.000], ["M9", 37.503, 71.000], ["M9", 37.503, 73.000], ["M9", 37.503, 75.000], ["M9", 37.503, 77.000], ["M9", 37.503, 79.000], ["M9", 37.503, 81.000],
    ["M9", 43.059, 69.000], ["M9", 43.059, 71.000], ["M9", 43.059, 73.000], ["M9", 43.059, 75.000], ["M9", 43.059, 77.000], ["M9", 43.059, 79.000], ["M9", 43.059, 81.000],
    ["M9", 81.951, 69.000], ["M9", 81.951, 71.000], ["M9", 81.951, 73.000], ["M9", 81.951, 75.000], ["M9", 81.951, 77.000], ["M9", 81.951, 79.000], ["M9", 81.951, 81.000],
    ["M9", 87.507, 69.000], ["M9", 87.507, 71.000], ["M9", 87.507, 73.000], ["M9", 87.507, 75.000], ["M9", 87.507, 77.000], ["M9", 87.507, 79.000], ["M9", 87.507, 81.000],
    ["M9", 93.063, 69.000], ["M9", 93.063, 71.000], ["M9", 93.063, 73.000], ["M9", 93.063, 75.000], ["M9", 93.063, 77.000], ["M9", 93.063, 79.000], ["M9", 93.063, 81.000],
    ["M9", 131.955, 69.000], ["M9", 131.955, 71.000], ["M9", 131.955, 73.000], ["M9", 131.955, 75.000], ["M9", 131.955, 77.000], ["M9", 131.955, 79.000], ["M9", 131.955, 81.000],
    ["M9", 137.511, 69.000], ["M9", 137.511, 71.000], ["M9", 137.511, 73.000], ["M9", 137.511, 75.000], ["M9", 137.511, 77.000], ["M9", 137.511, 79.000], ["M9", 137.511, 81.000],
    ["M9", 143.067, 69.000], ["M9", 143.067, 71.000], ["M9", 143.067, 73.000], ["M9", 143.067, 75.000], ["M9", 143.067, 77.000], ["M9", 143.067, 79.000], ["M9", 143.067, 81.000],
    ["M9", 181.959, 69.000], ["M9", 181.959, 71.000], ["M9", 181.959, 73.000], ["M9", 181.959, 75.000], ["M9", 181.959, 77.000], ["M9", 181.959, 79.000], ["M9", 181.959, 81.000],
    ["M9", 187.515, 69.000], ["M9", 187.515, 71.000], ["M9", 187.515, 73.000], ["M9", 187.515, 75.000], ["M9", 187.515, 77.000], ["M9", 187.515, 79.000], ["M9", 187.515, 81.000],
    ["M9", 31.947, 119.000], ["M9", 31.947, 121.000], ["M9", 31.947, 123.000], ["M9", 31.947, 125.000], ["M9", 31.947, 127.000], ["M9", 31.947, 129.000], ["M9", 31.947, 131.000],
    ["M9", 37.503, 119.000], ["M9", 37.503, 121.000], ["M9", 37.503, 123.000], ["M9", 37.503, 125.000], ["M9", 37.503, 127.000], ["M9", 37.503, 129.000], ["M9", 37.503, 131.000],
    ["M9", 43.059, 119.000], ["M9", 43.059, 121.000], ["M9", 43.059, 123.000], ["M9", 43.059, 125.000], ["M9", 43.059, 127.000], ["M9", 43.059, 129.000], ["M9", 43.059, 131.000],
    ["M9", 81.951, 119.000], ["M9", 81.951, 121.000], ["M9", 81.951, 123.000], ["M9", 81.951, 125.000], ["M9", 81.951, 127.000], ["M9", 81.951, 129.000], ["M9", 81.951, 131.000],
    ["M9", 87.507, 119.000], ["M9", 87.507, 121.000], ["M9", 87.507, 123.000], ["M9", 87.507, 125.000], ["M9", 87.507, 127.000], ["M9", 87.507, 129.000], ["M9", 87.507, 131.000],
    ["M9", 93.063, 119.000], ["M9", 93.063, 121.000], ["M9", 93.063, 123.000], ["M9", 93.063, 125.000], ["M9", 93.063, 127.000], ["M9", 93.063, 129.000], ["M9", 93.063, 131.000],
    ["M9", 131.955, 119.000], ["M9", 131.955, 121.000], ["M9", 131.955, 123.000], ["M9", 131.955, 125.000], ["M9", 131.955, 127.000], ["M9", 131.955, 129.000], ["M9", 131.955, 131.000],
    ["M9", 137.511, 119.000], ["M9", 137.511, 121.000], ["M9", 137.511, 123.000], ["M9", 137.511, 125.000], ["M9", 137.511, 127.000], ["M9", 137.511, 129.000], ["M9", 137.511, 131.000],
    ["M9", 143.067, 119.000], ["M9", 143.067, 121.000], ["M9", 143.067, 123.000], ["M9", 143.067, 125.000], ["M9", 143.067, 127.000], ["M9", 143.067, 129.000], ["M9", 143.067, 131.000],
    ["M9", 181.959, 119.000], ["M9", 181.959, 121.000], ["M9", 181.959, 123.000], ["M9", 181.959, 125.000], ["M9", 181.959, 127.000], ["M9", 181.959, 129.000], ["M9", 181.959, 131.000],
    ["M9", 187.515, 119.000], ["M9", 187.515, 121.000], ["M9", 187.515, 123.000], ["M9", 187.515, 125.000], ["M9", 187.515, 127.000], ["M9", 187.515, 129.000], ["M9", 187.515, 131.000],
]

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

# Scan ports keep the shift budget in the other modes too, since the
# constraints time them in every mode
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
