# Functional mode of drumlin_rast (ps, fF)
set clk_period 1000
set ring_period 10000
set test_value 0

# clk port budgets (ps outside the block)
set edge_outside 400
set gray_outside 550

source [file join [file dirname [file normalize [info script]]] drumlin_rast.sdc]
