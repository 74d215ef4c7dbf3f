routed netlist build/eco/finish/maritime_cmb.v

         output    checked    unknown  first unknown (ns)
      dac_valid       8804          0  -
 ring_out_valid       1499          0  -
       scan_out       8804          0  -
       dac_data       8801          0  -
  ring_out_data       1456          0  -
dac_valid strobes 2200, 148 of them with a non-zero sample; ring_out_valid bytes 24
RESET STATE PASS: 2200 slots after reset
