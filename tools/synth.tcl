# INPUTS
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set top viseu_dmap

# KIT
# The cells' Liberty and the LEF are the OpenROAD platform's copies, which the layout and the
# sign-off read too. The kit's SRAM view equals the sign-off's corrected copy of the platform's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# The first Liberty file sets the time unit (ns), so the cells come before the SRAM.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Without the LEF the estimate falls back on the library's wire load model, which
# more than doubles the wire load of a block of this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

set_thread_count 4

# CELLS
# Scan flops are left to scan insertion, delay cells to hold repair. The clock gate
# with a test pin, which the library marks dont_use, is freed because the RTL
# instantiates it.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_sighold sg13g2_antennanp
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the sign-off's
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
read_slang -top $top {*}$sources
link_design $top

# Root and leaf clock gates are instantiated cells, and an always-open one would
# otherwise be swept.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
