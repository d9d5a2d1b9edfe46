# ===========================================================================
# layout_options.tcl : options of laypnr that OpenROAD does not have
# ===========================================================================

# The layout flow runs in laypnr (tools.mk) and keeps to OpenROAD's commands.
# Where laypnr needs an option of its own, this file holds it in a Tcl
# variable, and the flow uses the variable. Under OpenROAD the flow sets
# each variable empty.

# laypnr's hold repair also pads endpoints that meet the hold margin
# narrowly, as it judges them on wires taken somewhat worse. On the top's
# extracted wires 25 endpoints were under the 10 ps margin, and the repair
# added 497 buffers, most before the realigner's capture registers at
# 37 ps of slack; with -hold_missed_only it added 8 and ended at the same
# worst slack of 10.0 ps. The top's flow uses it where its setup says so.
set hold_missed_only_options {-hold_missed_only}
