include = "signoff/tmux_part.limits.toml"
design = "designs/tmux_part.json"
patience = 3

[files]
synth = "build/tmux_part/synth/tmux_part.v"
def = "build/tmux_part/final.def"
gds = "build/tmux_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmux_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmux_part.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
