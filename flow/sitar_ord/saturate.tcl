# Saturating decode-miss counts

# The counters are mapped tightest first, by their setup slack on the 1.2
# top at SS (port 3 +148.5 ps, port 2 +166.3, port 1 +204.6, port 0
# +288.3), so that the nearest spares go where the margin is smallest.
# The upper flag of each is a spare flop, which joins the clock leaf of
# its nearest count register and the scan chain there.
set saturate_ports {3 2 1 0}
set saturate_width 16
set count_register {u_regs.miss_count[%d][%d]$_SDFF_PP0_}
set event_register {u_regs.miss_event[%d]$_SDFF_PP0_}

# A spare farther than this from the cells that it joins is not claimed.
set saturate_reach 75.0

# Kinds of spare that serve as a two-input AND, with the pins that take
# each input. An AO22 takes A AND B twice, and an OA21 takes A on both of
# its OR's pins, so that neither keeps a tied pin beside a routed one. An
# AO21 keeps B tied low. The OR that gives the inverted step is an OR2,
# an AO21 with A1 and A2 joined, or an AO22 with each pair joined.
set and_pins {
    AND2x2_ASAP7_75t_R {A B}
    AO22x1_ASAP7_75t_R {{A1 B1} {A2 B2}}
    OA21x2_ASAP7_75t_R {{A1 A2} B}
    AO21x1_ASAP7_75t_R {A1 A2}
}
set nand_pins {NAND2x1_ASAP7_75t_R {A B}}
set nor_pins {NOR2x1_ASAP7_75t_R {A B}}
set or_pins {OR2x2_ASAP7_75t_R {A B}}
set final_pins {
    OR2x2_ASAP7_75t_R {A B}
    AO21x1_ASAP7_75t_R {{A1 A2} B}
    AO22x1_ASAP7_75t_R {{A1 A2} {B1 B2}}
}
set flop_pins {SDFHx1_ASAP7_75t_R D}

# Estimated delays at SS, which choose between spares: a cell's own delay
# in ps and its delay for each fF of load. A count bit's copy starts from
# its register, a buffer or an inverter. Wires are taken at 0.2 fF/um.
set cell_delay {
    NAND2x1_ASAP7_75t_R {18 8}
    NOR2x1_ASAP7_75t_R {22 11}
    OR2x2_ASAP7_75t_R {30 4}
    AND2x2_ASAP7_75t_R {28 4}
    OA21x2_ASAP7_75t_R {32 4}
    AO22x1_ASAP7_75t_R {45 9}
    AO21x1_ASAP7_75t_R {40 9}
}
set driver_slope {SDF 12 BUF 4 INV 8}
set driver_delay {SDF 0 BUF 25 INV 20}
set wire_cap 0.2
set pin_cap 0.6
