include = "signoff/dfs.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/synth/dfs.v"
odb = "build/flow/final/dfs.odb"
gds = "build/flow/gds/dfs.gds"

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
committed = "views/dfs.lef"
built = "build/flow/views/dfs.lef"

[[rebuilt]]
committed = "views/dfs_slow.lib"
built = "build/flow/views/dfs_slow.lib"

[[rebuilt]]
committed = "views/dfs_typical.lib"
built = "build/flow/views/dfs_typical.lib"

[[rebuilt]]
committed = "views/dfs_fast.lib"
built = "build/flow/views/dfs_fast.lib"

[[rebuilt]]
committed = "views/dfs_spares.txt"
built = "build/flow/views/dfs_spares.txt"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer on its own clock"

# POWER
[power]
workload = "test=workload"
