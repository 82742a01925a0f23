# Signal wires keep the kit's fitted values. Clock wires are estimated on M5, where the tree runs.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
