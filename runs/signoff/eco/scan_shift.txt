netlist build/eco/finish/maritime_cmb.v
chain  flops lockups inverted  first flop                                                   last flop
    0   1673       0        0  u_track_code/host_read_data[14]$_DFF_PP0_                    scan_tail[0]$_DFF_PP0_
    1   1673       2        0  u_correlator/sums[1][46]$_DFF_PP0_                           scan_tail[1]$_DFF_PP0_
    2   1681       4        0  u_track/g_pending[2].params[14]$_DFF_PP0_                    scan_tail[2]$_DFF_PP0_
    3   1673       0        0  u_ring/response_hold[17]$_DFFE_PP_                           scan_tail[3]$_DFF_PP0_
    4   1673       0        0  g_engine[0].u_engine/capture[37]$_DFF_PP0_                   scan_tail[4]$_DFF_PP0_
    5   1673       0        0  u_regen/g_store[3].entry[96]$_DFF_PP0_                       scan_tail[5]$_DFF_PP0_
    6   1680       2        0  u_track/g_pending[3].params[116]$_DFF_PP0_                   scan_tail[6]$_DFF_PP0_
    7   1672       0        0  g_engine[0].u_engine/product_i[6]$_DFF_PP0_                  scan_tail[7]$_DFF_PP0_

chain  length  measured  compared  errors
    0    1673      1673      3434       0
    1    1673      1673      3434       0
    2    1681      1681      3426       0
    3    1673      1673      3434       0
    4    1673      1673      3434       0
    5    1673      1673      3434       0
    6    1680      1680      3427       0
    7    1672      1672      3435       0
SCAN PASS: 8 chains, 5107 shifts at 40.0 ns
