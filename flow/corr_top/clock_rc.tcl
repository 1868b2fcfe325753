# Clock wire values for the top's placement estimates, fitted to the routed layout.
#
# The platform's values for clock wires on Metal4 and Metal5 (their mean, 6.58e-4 kohm and 1.26e-4 pF
# a micron) read the clock arrivals of run clean-02's routed top too early: over its 2,569 register
# and partition clock pins, the placement estimate was 0.495 ns early on average against the
# extraction at sign-off's maximum RC (slow corner, no derate), and 0.70 ns early at the clk_div4
# lanes, which sat at the far end of the longest branch. The tree script set its trims on those
# estimates, and the lanes then missed the crossing skew. Scaling the mean's resistance by 1.5 and its
# capacitance by 2.0 (coupling and the 12% of maximum RC, which the platform's values leave out)
# fitted the same pins with a mean error of -0.002 ns, rms 0.062 ns, from -0.075 to +0.233 ns. On the
# routed layout of run top-09, a different placement, the same values read the pins with a mean error
# of +0.055 ns, rms 0.065 ns, from -0.034 to +0.165 ns (the platform's: -0.439 ns mean). The factors
# were read from a grid of resistance and capacitance scales on those two finished layouts
# (scripts/fit_clock_rc.tcl); the layout that the tree then builds was not among them.
set_wire_rc -clock -resistance 9.866e-4 -capacitance 2.522e-4
