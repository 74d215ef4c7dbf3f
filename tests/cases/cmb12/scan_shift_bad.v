// ============================================================================
// scan_shift_bad.v : eight short chains, one flop off its chain
// ============================================================================
// Chain 5 reaches its middle flop, whose scan enable is tied low, so that
// flop takes its data input and the flush must fail on chain 5.

module maritime_cmb12 (clk_main, rst_main_n, sample_sync, test_mode, scan_en, scan_in, scan_out,
    replay_data, replay_valid, dac_data, dac_valid, clk_ring, rst_ring_n, ring_in_data,
    ring_in_valid, ring_out_data, ring_out_valid);
 input clk_main;
 input rst_main_n;
 input sample_sync;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [15:0] replay_data;
 input replay_valid;
 output [23:0] dac_data;
 output dac_valid;
 input clk_ring;
 input rst_ring_n;
 input [7:0] ring_in_data;
 input ring_in_valid;
 output [7:0] ring_out_data;
 output ring_out_valid;

 wire low;
 wire chain0_first;
 wire chain0_middle;
 wire chain1_first;
 wire chain1_middle;
 wire chain2_first;
 wire chain2_middle;
 wire chain3_first;
 wire chain3_middle;
 wire chain4_first;
 wire chain4_middle;
 wire chain5_first;
 wire chain5_middle;
 wire chain6_first;
 wire chain6_middle;
 wire chain7_first;
 wire chain7_middle;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 chain0_first_reg (.Q(chain0_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[0]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_middle_reg (.Q(chain0_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain0_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_last_reg (.Q(scan_out[0]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain0_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_first_reg (.Q(chain1_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[1]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_middle_reg (.Q(chain1_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain1_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_last_reg (.Q(scan_out[1]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain1_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_first_reg (.Q(chain2_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[2]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_middle_reg (.Q(chain2_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain2_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_last_reg (.Q(scan_out[2]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain2_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_first_reg (.Q(chain3_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[3]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_middle_reg (.Q(chain3_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain3_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_last_reg (.Q(scan_out[3]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain3_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_first_reg (.Q(chain4_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[4]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_middle_reg (.Q(chain4_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain4_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain4_last_reg (.Q(scan_out[4]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain4_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_first_reg (.Q(chain5_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[5]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain5_middle_reg (.Q(chain5_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain5_first),
    .D(low),
    .SCE(low));
 sg13g2_sdfrbpq_1 chain5_last_reg (.Q(scan_out[5]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain5_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_first_reg (.Q(chain6_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[6]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_middle_reg (.Q(chain6_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain6_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain6_last_reg (.Q(scan_out[6]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain6_middle),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_first_reg (.Q(chain7_first),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(scan_in[7]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_middle_reg (.Q(chain7_middle),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain7_first),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain7_last_reg (.Q(scan_out[7]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .SCD(chain7_middle),
    .D(low),
    .SCE(scan_en));
endmodule
