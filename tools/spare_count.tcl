# ============================================================================
# spare_count.tcl: logic mapped to the spare groups' cell types
# ============================================================================

# Words: top, output folder, then the RTL files. The plain flop stands for
# the spare scan flop, whose scan pins a fix leaves on its chain.
lassign $argv top out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $nldm/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}

# ----------------------------------------------------------------------------
# Only the spare groups' types
# ----------------------------------------------------------------------------
set spare_types {DFFHQNx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NOR2xp33_ASAP7_75t_R INVx1_ASAP7_75t_R
                 AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R XOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R
                 BUFx4f_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set barred {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  if {[lsearch -exact $spare_types $name] < 0} {
    lappend barred $name
  }
}
set_dont_use $barred

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

read_rtl -top $top {*}$rtl_files
synthesize
report_cell_usage > $out_dir/cell_usage.txt
write_netlist $out_dir/$top.v
