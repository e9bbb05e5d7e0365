# ------------------------------------------------------------------------
# naseberry_liq.toml    Sign-off configuration of naseberry_liq
# ------------------------------------------------------------------------

include  = ["signoff/naseberry_liq.limits.toml", "signoff/naseberry_liq.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/naseberry_liq/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/naseberry_liq/base/6_final.odb"
gds   = "build/flow/results/asap7/naseberry_liq/base/6_final.gds"

# Reduced stack: the technology LEF without M8, M9, V7 and V8
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- abstracts
# Written by make handoff from the final layout
[[rebuilt]]
committed = "abstract/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "abstract/*.lib"
built     = "build/handoff/*.lib"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/naseberry_liq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/naseberry_liq.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched after it"

# ---------------------------------------------------------------- allowed
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte addresses of 32-bit registers, whose bits [1:0] are ignored (Naseberry-LIQ interface specification, section 9.1 Handshake)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in every domain that it resets: rst_n in clk and reg_clk, reg_rst_n in reg_clk"

# Shift mode times scan_en as an input, and the crossing search takes it as
# 0, so the synchronizers' functional D paths are searched there as well.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
to     = ["core_reset.meta_n", "reg_port.core_reset_view.meta_n", "port_reset.meta_n"]
modes  = ["shift"]
reason = "the same two-stage reset synchronizers as in func: with scan_en taken as 0 in the crossing search, each first stage samples its raw reset pin"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_port.request_level", "reg_port.ack_level"]
reason = "register port handshake levels between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from   = ["reg_port.access_we", "reg_port.access_addr", "reg_port.access_wdata", "reg_port.read_hold"]
reason = "held request and read-data bundles, loaded only while the synchronized level qualifies them"

# ---------------------------------------------------------------- ports
# Scan ports in functional mode: 30% of the period of their clock, as for
# any port that the specification gives no budget.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name   = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# Shift mode keeps the functional port delays against the 10 ns clocks.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.282]
output_ns = [0.0, 0.282]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0
