# ===========================================================================
# route_eco.tcl : dawlish_top edits on the routed database
# ===========================================================================

source [file dirname [info script]]/setup.tcl

# Flat timing in shift mode at FF missed hold by 1.1 ps at this pin (run
# record 18). Flat, the port budget counts from a partition register's early
# arrival, while this register sits behind the pass-through's clock gate, so
# the top's own timing cannot see the miss and its repair leaves the path.
set eco_hold_pins {u_pass_through.stage_data[61]$_DFF_P_/D}
set eco_hold_cell BUFx2_ASAP7_75t_R

source $flow_dir/common/route_eco.tcl
