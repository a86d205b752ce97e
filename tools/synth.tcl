# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# read the slow corner
# The first library sets the units, so the macros' views, which are in ns,
# come after the cells.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}

# read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach view $::env(SYNTH_MACRO_LEFS) {
    read_lef $view
}

# Keep every register of the text under its own name, so that the sign-off
# register match and the scan chains see the RTL's flops one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
set_reset_inputs $::env(SYNTH_RESETS)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design

# read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# map
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v

# report
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
