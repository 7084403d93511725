# ECO 2 ON THE COMPACT DERIVATIVE
# Read after flow/settings.tcl in place of the derivative's settings.
source [file join [file dirname [info script]] rapd_compact_spares.tcl]

set eco2(hold_margin) 0.15             ;# ns of estimated hold slack on the clear before routing
set eco2(max_delays) 6                 ;# spare delay cells that the clear may take
set eco2(slack_tolerance) 0.010        ;# ns that an endpoint of the base may move
set eco2(coupling_ff) 0.01             ;# capacitance change that marks a net as beside a new wire
set eco2(max_isolations) 8           ;# spare buffers that transition and load repair may take
