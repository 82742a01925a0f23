include = "signoff/tmux_top.limits.toml"
design = "build/eco/design_eco.json"
patience = 3

[files]
synth = "build/tmux_top/synth/tmux_top.v"
def = "build/tmux_top/final.def"
gds = "build/eco/tmux_top/final.gds"

# The top is frozen in the ECO revision. Only the partition inside it changes, by metal. The revision's top is the
# base's DEF by construction, with its GDS streamed from that DEF and the changed partition, so it has no layout
# check of its own. The command judges its ports, netlist, clock tree and logic against the base's routed netlist.
[frozen]
start = "build/tmux_top/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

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
lef = "build/eco/tmux_part/views/tmux_part.lef"
gds = "build/eco/tmux_part/final.gds"
lib = { slow = "build/eco/tmux_part/views/tmux_part_SS.lib", typical = "build/eco/tmux_part/views/tmux_part_TT.lib", fast = "build/eco/tmux_part/views/tmux_part_FF.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores address bits 1 and 0, and every register takes at most 16 bits of a write"

# CLOCK CROSSINGS
# The APB and core sides hand over on toggles and reset flags through two-flop synchronizers. The APB side echoes
# the core's reset flag from its synchronizer, and the core echoes the APB flag from a register once its last
# request is answered. Request and response fields are held from before their
# toggle changes until the handshake ends.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_q", "u_apb.response_toggle_core", "u_apb.apb_link_q", "u_apb.core_link_q", "u_apb.u_apb_in.stage_second", "u_apb.apb_reset_echo_q"]
reason = "handshake toggles and reset flags, and the echoes of the reset flags"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write_q", "u_apb.request_address_q", "u_apb.request_wdata_q", "u_regbus.response_error", "u_regbus.response_rdata"]
reason = "request and response fields, taken only once the synchronized toggle has changed"

# The APB reset's fall is sampled directly by the slave and timed as an APB input, so it is no crossing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, into a two-flop synchronizer of the core domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# PORTS THE LOCKED LIMITS LEAVE OUT
# The marker is timed like the links; shift mode keeps the functional budgets on data ports, and scan
# ports get 4 ns there.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mark_*"
input_ns = [0.0, 0.340]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Each partition counts with the power of its own whole run. Its 12 SRAMs alone add 42 mW there, so six
# partitions below 252 mW mean that a run was missing and the grid was judged unloaded.
[[goal]]
figure = "macro_power_mw"
min = 252
