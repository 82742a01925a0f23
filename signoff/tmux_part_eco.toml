include = "signoff/tmux_part.limits.toml"
design = "build/eco/tmux_part_eco.json"
patience = 3

[files]
synth = "build/eco/synth/tmux_part.v"
def = "build/eco/tmux_part/final.def"
gds = "build/eco/tmux_part/final.gds"

# The crossing cap is made on the routed base by rewiring spare cells and routing the touched nets again, so
# every cell keeps its place and only metal changes.
[frozen]
start = "build/tmux_part/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/tmux_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmux_part.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "tl_cycle[0]"]
reason = "port widths follow the interface. A register write carries 16 bits and LINK_ENABLE keeps 12 of them, and the drain test compares the timeline cycle with 38, an even bound that bit 0 never decides"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# PORTS THE LOCKED LIMITS LEAVE OUT
# Budgets of the partition's own ports, derived in the layout flow notes; drivers and loads are the top's
# port buffers and a short channel wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.380]

[[timing.port]]
name = "lane_in*"
input_ns = [0.0, 0.430]

[[timing.port]]
name = "lane_out*"
output_ns = [0.0, 0.430]

[[timing.port]]
name = "tl_*"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_rdata*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
