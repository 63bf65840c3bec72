# =============================================================================
# fill_guard.tcl
# Stops the flow's own filler step
# =============================================================================

# The flow's filler step would place the fillers on 5_2_route.odb and so drop
# the routed-layout repair. The repair and the fillers run as stages of their
# own (make route: eco.tcl, eco_third.tcl, eco_fourth.tcl, eco_fifth.tcl,
# fill.tcl), which write 5_3_fillcell.odb first, so the flow's step runs only
# when something bypasses them.
utl::error FLW 981 "The filler cells are placed by make route (flow/fill.tcl), after the routed-layout repair."
