# ===========================================================================
# layout_options.tcl : options of laypnr that OpenROAD does not have
# ===========================================================================

# The layout flow runs in laypnr (tools.mk) and keeps to OpenROAD's commands.
# Where laypnr needs an option of its own, this file holds it in a Tcl
# variable, and the flow uses the variable. Under OpenROAD the flow sets
# each variable empty.

# laypnr's hold repair also pads endpoints that meet the hold margin
# narrowly, as it judges them on wires taken somewhat worse. On the top's
# extracted wires (run 20, try G) 25 endpoints were under the 10 ps margin
# and the repair added 497 buffers; in the flow the same repair had put 411
# of its 527 before the realigner's capture registers, one of which met
# hold by 37.4 ps without them. With -hold_missed_only it added 8 and ended
# at the same worst slack of 10.0 ps. The top's setup asks for it.
set hold_missed_only_options {-hold_missed_only}
