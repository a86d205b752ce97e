# Partition pin plan with the link bus on the north edge

set pin_plan {
    link       top    0.05 0.95 {lclk lrst_n link_*}
    fabric     top    0.02 0.30 {fab_*}
    enqueue    top    0.30 0.62 {enq_*}
    scoreboard top    0.62 0.82 {sb_dep_*}
    control    top    0.82 0.98 {core_clk core_rst_n port_index* cfg_* stat_* test_mode scan_*}
}
