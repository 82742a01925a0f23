include = "signoff/tmux_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tmux_top/synth/tmux_top.v"
def = "build/tmux_top/final.def"
gds = "build/tmux_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmux_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmux_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "tmux_part"
lef = "build/tmux_part/views/tmux_part.lef"
gds = "build/tmux_part/final.gds"
lib = { slow = "build/tmux_part/views/tmux_part_SS.lib", typical = "build/tmux_part/views/tmux_part_TT.lib", fast = "build/tmux_part/views/tmux_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
