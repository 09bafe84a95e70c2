include = "signoff/dfs.limits.toml"
design = "build/eco1/design.json"
related_clocks = [["clk", "aclk"]]

# Release 1.1: eco/eco1.patch on the RTL, taken into the 1.0 final database by flow/eco1.tcl.
[files]
synth = "build/eco1/synth/dfs.v"
odb = "build/eco1/final/dfs.odb"
gds = "build/eco1/gds/dfs.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# AXI4-LITE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "registers are 32-bit and word-aligned, the protection type is ignored, and no writable register has a field in bits 30 to 28"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/dfs.lef"
built = "build/eco1/views/dfs.lef"

[[rebuilt]]
committed = "views/eco1/dfs_slow.lib"
built = "build/eco1/views/dfs_slow.lib"

[[rebuilt]]
committed = "views/eco1/dfs_typical.lib"
built = "build/eco1/views/dfs_typical.lib"

[[rebuilt]]
committed = "views/eco1/dfs_fast.lib"
built = "build/eco1/views/dfs_fast.lib"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer on its own clock"

# POWER
[power]
workload = "test=workload"

# FROZEN
# Everything but the patched cone, its hold buffers and the nets they touch stays where 1.0 put it.
[frozen]
start = "build/flow/final/dfs.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_125057_", "_125058_", "_125224_", "_125915_", "_126168_", "_126412_", "_126762_", "_126931_", "_127109_", "_127384_"]
reason = "release 1.1 is an ECO on the 1.0 layout; the excepted cells are the old read-multiplexer gates of ID bit 0 and of the template shadows' bit 0, which the functional patch replaces (build/eco1/patch/changes.rpt)"

# GOALS OF 1.1
# Hold margin for the chip's flat timing. The Vt mix and leakage are the own check eco1-check-vt.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0
