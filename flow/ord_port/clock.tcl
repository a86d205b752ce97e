# Partition clock plan

# tree cells and wire
# The tree is estimated on M5, where it is routed, because the platform's
# default clock wire has nearly three times the resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_sink_cluster 24

# margins in ps
set hold_margin 15

# Port registers of each interface, found from their ports, hang on a
# branch of their own and are held within 25 ps of their own mean.
set port_group_limit 25
set port_branches 1
set port_groups {
    link       lclk     {link_*}
    fabric     core_clk {fab_*}
    enqueue    core_clk {enq_* stat_*}
    scoreboard core_clk {sb_dep_*}
    config     core_clk {cfg_* port_index*}
}

# The partition has no planned offsets.
set offset_groups {}
