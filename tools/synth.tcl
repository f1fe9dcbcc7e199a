# tools.mk runs this script and passes the design in SYNTH_* variables
set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set reports $env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]
set_thread_count $env(SYNTH_THREADS)

# slow corner
# The first library sets the units (ps, fF), so the memories, which are in ns and pF, come last.
set kit $env(FLOW_HOME)/platforms/asap7
set vts [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "RVT LVT"}]
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeregfile_32x46.lib

# wires for the estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
set lef_names {RVT R LVT L SLVT SL}
foreach vt $vts {
  read_lef $kit/lef/asap7sc7p5t_28_[dict get $lef_names $vt]_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef $kit/lef/fakeregfile_32x46.lef
flow_source $kit/setRC.tcl

# barred cells
# The platform bars the smallest sizes for congestion. Scan flops come in with the layout flow's swap,
# so only flops with a scan twin may be used here: not DFFHQx4, DFFLQx4, the set-reset flop or latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# registers as the RTL names them, for the rtl check of sign-off
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# -needed_arms keeps the four-state simulation of the netlist from showing x where the RTL has a value
set_design_rules -same_polarity -needed_arms

# 5% of derate beyond the constraints, for the scan swap and what placement loses
set_layout_estimate -figures {derate 0.05}

# modules kept apart only where cells are to be counted by unit
if {[info exists env(SYNTH_HIERARCHY)] && $env(SYNTH_HIERARCHY)} {
  set_keep_hierarchy -all
}

set options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# clock gates stay as instantiated, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 30 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
write_netlist $netlist
