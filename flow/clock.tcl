# Each SRAM has a clock gate of its own. The gate goes on the macro's clock pin, just outside the macro edge,
# before the tree is built, so that the tree ends at the gate and the short wire behind it is known when the tree
# balances the gate's delay against the registers.
proc place_macro_clock_gates {master pin} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "clock: [$inst getName] $pin is not driven by a clock gate"
        }

        lassign [$iterm getAvgXY] found x y
        set box [$inst getBBox]
        set width [[$gate getMaster] getWidth]
        if {$x - [$box xMin] < [$box xMax] - $x} {
            set gate_x [expr {[$box xMin] - $width}]
        } else {
            set gate_x [$box xMax]
        }
        $gate setLocation $gate_x [expr {int($y)}]
        $gate setPlacementStatus PLACED
        puts "clock: [$gate getName] beside [$inst getName]/$pin"
    }
}
