# The tree builder trades skew for timing unless bounded. The bounds keep a reserve for routing under the
# 60 ps partition limit and the 120 ps limit over the die.
set skew_bounds {tmux_part 40 tmux_top 80}
set tool_cts_options [list -max_skew [dict get $skew_bounds $block]]
