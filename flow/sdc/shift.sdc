# Scan shift mode of drumlin_rast (ps, fF): both clocks at 100 MHz
set clk_period 10000
set ring_period 10000
set test_value 1

# clk port budgets (ps outside the block): 40% of the period
set edge_outside [expr {0.4 * $clk_period}]
set gray_outside [expr {0.4 * $clk_period}]

source [file join [file dirname [file normalize [info script]]] drumlin_rast.sdc]
