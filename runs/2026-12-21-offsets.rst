Clock offsets at the planned values and at 0 ps
===============================================

The finished top was analysed with ``make offset-analysis-sitar_ord`` (``scripts/offset_analysis.tcl``), which times
both sides of each offset group, counts the hold cells in front of the
SRAMs and the scoreboard registers, and gives every register group's
achieved offset at SS and FF. It was run on the release build
(``runs/2026-12-21-release.rst``) and, before that, on an earlier build of
the same flow, whose finished DEF and netlist of both levels the release
build repeats byte for byte. Both reports are equal past their first two
lines.

For the 0 ps case the placed top of the same build was copied into a
build folder of its own, and the clock tree, route and finish stages were
run there with ``SRAM_OFFSET=0 SCOREBOARD_OFFSET=0`` (four threads, on the
flow of commit ``0d25d12``). Placement itself had run with the planned
offsets as ideal latencies, so the 0 ps top keeps a placement made for the
other plan. Its stages ended as follows:

::

    cts: setup worst slack 35.7 ps, TNS 0.0 ps, hold worst slack 15.0 ps at the slow corner
    route: 0 violations after detailed routing call 2
    route: setup worst slack 21.5 ps, TNS 0.0 ps, hold worst slack 11.3 ps at the slow corner

The analysis was then run on each finished top, with the offsets set as
each was built. The specification's section on clock offsets gives the
figures and the reasons. Nothing else was run on the 0 ps top: no
sign-off, no flat timing.

Planned offsets
---------------

::

    offset analysis of sitar_ord after finish
    database build/sitar_ord/layout/finish.odb, partition views build/sitar_ord/layout/../../ord_port/layout/abstract, wires extracted, build/sitar_ord/layout/finish.spef
    planned offsets: SRAM clocks -80 ps, scoreboard +40 ps
    
    slack in ps: setup at slow, hold at fast, with the failing endpoints of each
    group       side     setup  failing      hold  failing
    sram        in       176.5        0      19.4        0
    sram        out       34.8        0     112.5        0
    scoreboard  in        34.8        0      17.9        0
    scoreboard  out       80.6        0      17.9        0
    
    worst paths
    sram        in   setup u_queue1.write_word[77]$_DFF_P_/QN to u_queue1.u_sram_b.u_macro/wdata_in[13]
    sram        in   hold  u_queue7.write_word[56]$_DFF_P_/QN to u_queue7.u_sram_a.u_macro/wdata_in[56]
    sram        out  setup u_queue7.u_sram_b.u_macro/rdata_out[54] to u_scoreboard.departed[377]$_SDFFE_PP0P_/D
    sram        out  hold  u_queue1.u_sram_b.u_macro/rdata_out[55] to u_scoreboard.stored[18]$_DFF_P_/D
    scoreboard  in   setup u_queue7.u_sram_b.u_macro/rdata_out[54] to u_scoreboard.departed[377]$_SDFFE_PP0P_/D
    scoreboard  in   hold  u_scoreboard.departed[53]$_SDFFE_PP0P_/QN to u_scoreboard.departed[36]$_SDFFE_PP0P_/SI
    scoreboard  out  setup u_scoreboard.departed[346]$_SDFFE_PP0P_/QN to u_port3/sb_dep_token[58]
    scoreboard  out  hold  u_scoreboard.departed[53]$_SDFFE_PP0P_/QN to u_scoreboard.departed[36]$_SDFFE_PP0P_/SI
    
    hold cells
    group               cells  delay cells   area um2
    SRAM inputs            39            0       2.84
    scoreboard inputs    1346            0     120.05
    whole top            3800            0     324.84
    hold cells take 4.84% of 6717.4 um2 of standard cells
    
    register group offsets in ps against the mean of the clock's other registers of the top
    corner group             pins  planned     mean    least     most  reference  note
    slow   sram                32      -80    -78.6    -86.0    -67.7      338.6  
    slow   scoreboard         672      +40    +41.6    +38.8    +52.0      338.6  
    slow   u_port0              1     -200   -189.5   -189.5   -189.5      338.6  
    slow   u_port1              1     -200   -197.8   -197.8   -197.8      338.6  
    slow   u_port2              1     -200   -191.9   -191.9   -191.9      338.6  
    slow   u_port3              1     -200   -185.5   -185.5   -185.5      338.6  
    slow   scheduler ports    960       +0     +8.6     -5.3    +20.5      338.6  
    slow   apb ports           83       +0     -0.1     -0.9     +1.0       83.5  
    fast   sram                32      -80    -48.2    -55.0    -41.1      203.3  
    fast   scoreboard         672      +40    +24.7    +21.1    +34.8      203.3  
    fast   u_port0              1     -120   -111.9   -111.9   -111.9      203.3  
    fast   u_port1              1     -120   -119.3   -119.3   -119.3      203.3  
    fast   u_port2              1     -120   -114.2   -114.2   -114.2      203.3  
    fast   u_port3              1     -120   -108.2   -108.2   -108.2      203.3  
    fast   scheduler ports    960       +0     +1.1     -7.4    +12.9      203.3  
    fast   apb ports           83       +0     -0.1     -1.0     +1.1       47.4  

0 ps
----

::

    offset analysis of sitar_ord after finish
    database BUILD/sitar_ord/layout/finish.odb, partition views BUILD/sitar_ord/layout/../../ord_port/layout/abstract, wires extracted, BUILD/sitar_ord/layout/finish.spef
    planned offsets: SRAM clocks +0 ps, scoreboard +0 ps
    
    slack in ps: setup at slow, hold at fast, with the failing endpoints of each
    group       side     setup  failing      hold  failing
    sram        in       185.3        0      19.9        0
    sram        out       21.5        0     164.2        0
    scoreboard  in        21.5        0      15.4        0
    scoreboard  out       74.8        0      15.4        0
    
    worst paths
    sram        in   setup u_queue0.write_word[76]$_DFF_P_/QN to u_queue0.u_sram_b.u_macro/wdata_in[12]
    sram        in   hold  u_queue7.head_pointer[6]$_SDFFE_PP0P_/QN to u_queue7.u_sram_a.u_macro/raddr_in[6]
    sram        out  setup u_queue5.u_sram_b.u_macro/rdata_out[62] to u_scoreboard.count[238]$_SDFFE_PP0P_/D
    sram        out  hold  u_queue1.u_sram_a.u_macro/rdata_out[43] to u_queue1.sched_data[43]$_DFF_P_/D
    scoreboard  in   setup u_queue5.u_sram_b.u_macro/rdata_out[62] to u_scoreboard.count[238]$_SDFFE_PP0P_/D
    scoreboard  in   hold  u_scoreboard.departed[199]$_SDFFE_PP0P_/QN to u_scoreboard.departed[193]$_SDFFE_PP0P_/SI
    scoreboard  out  setup u_scoreboard.departed[351]$_SDFFE_PP0P_/QN to u_port3/sb_dep_token[63]
    scoreboard  out  hold  u_scoreboard.departed[199]$_SDFFE_PP0P_/QN to u_scoreboard.departed[193]$_SDFFE_PP0P_/SI
    
    hold cells
    group               cells  delay cells   area um2
    SRAM inputs          1453            0     123.94
    scoreboard inputs      36            0       2.77
    whole top            2705            0     223.56
    hold cells take 3.34% of 6689.7 um2 of standard cells
    
    register group offsets in ps against the mean of the clock's other registers of the top
    corner group             pins  planned     mean    least     most  reference  note
    slow   sram                32       +0     +3.1     -7.3    +12.1      323.5  
    slow   scoreboard         672       +0     -3.8    -14.9     +9.8      323.5  
    slow   u_port0              1     -200   -177.6   -177.6   -177.6      323.5  mean beyond +-20 of plan
    slow   u_port1              1     -200   -188.0   -188.0   -188.0      323.5  
    slow   u_port2              1     -200   -166.5   -166.5   -166.5      323.5  mean beyond +-20 of plan
    slow   u_port3              1     -200   -192.0   -192.0   -192.0      323.5  
    slow   scheduler ports    960       +0     +5.3    -13.4    +10.8      323.5  
    slow   apb ports           83       +0     -0.1     -1.6     +1.8       74.8  
    fast   sram                32       +0     +0.8     -4.6     +7.3      189.4  
    fast   scoreboard         672       +0     -2.6     -9.2     +6.6      189.4  
    fast   u_port0              1     -120    -98.7    -98.7    -98.7      189.4  
    fast   u_port1              1     -120   -108.4   -108.4   -108.4      189.4  
    fast   u_port2              1     -120    -88.8    -88.8    -88.8      189.4  
    fast   u_port3              1     -120   -100.7   -100.7   -100.7      189.4  
    fast   scheduler ports    960       +0     +0.2     -7.8     +6.3      189.4  
    fast   apb ports           83       +0     -0.1     -1.4     +2.1       42.5  

The SRAM side moved as the requirements' plan did not expect. At 0 ps the
SRAMs' inputs took 1,453 hold cells, at -80 ps 39, because the macros'
hold requirement is larger than the clock-to-output of the registers that
feed them. The scoreboard's inputs took 1,346 hold cells at +40 ps and 36
at 0 ps. The tightest loop, from the SRAMs' read data into the scoreboard,
closed at 34.8 ps with the offsets and at 21.5 ps without.
