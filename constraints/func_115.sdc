# 115 MHz GRADE
set clk_dmap_period 8.695
source [file join [file dirname [info script]] func.sdc]
