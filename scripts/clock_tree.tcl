# ======================================================================
# clock_tree.tcl: insertion delay and skew of each clock
# ======================================================================

# ----------------------------------------------------------------------
# Libraries of the corner, netlist, constraints and parasitics
# ----------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_$::env(CORNER)_nldm_2*.lib*]] 0]
  }
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$master.lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------
# Per clock
# ----------------------------------------------------------------------
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
