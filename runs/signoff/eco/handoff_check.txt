PASS  plain func             SDC commands with literal values only
PASS  plain shift            SDC commands with literal values only
PASS  read func slow         no error or warning
PASS  setup func slow        1.0309 against 1.0309 ns, +0.0 ps
PASS  hold func slow         0.2755 against 0.2755 ns, +0.0 ps
PASS  read func fast         no error or warning
PASS  setup func fast        2.8537 against 2.8537 ns, +0.0 ps
PASS  hold func fast         0.0874 against 0.0874 ns, +0.0 ps
PASS  read shift slow        no error or warning
PASS  setup shift slow       14.8810 against 14.8818 ns, -0.8 ps
PASS  hold shift slow        0.2259 against 0.2259 ns, +0.0 ps
PASS  read shift fast        no error or warning
PASS  setup shift fast       17.9721 against 17.9721 ns, +0.0 ps
PASS  hold shift fast        0.0848 against 0.0841 ns, +0.7 ps
PASS  lef topmetal2          no TopMetal2 shape, pin or obstruction
PASS  lef pins               83 signal pins, one for each port bit of the netlist
PASS  lef supply             VDD, VSS on TopMetal1 only
PASS  lef obstructions       on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
PASS  liberty slow           1.08 V 125 C, 83 of 83 ports
PASS  liberty fast           1.32 V -40 C, 83 of 83 ports
PASS  liberty fast outputs   42 outputs, the closest scan_out[0] at 1.212 fast against 2.811 slow ns
21 passed, 0 failed
