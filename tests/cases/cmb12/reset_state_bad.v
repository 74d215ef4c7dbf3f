// ============================================================================
// reset_state_bad.v : dac_valid from a flop that no reset reaches
// ============================================================================
// dac_valid holds its own unknown start value, so the four-state run must
// find it unknown after reset. Every other output comes from a reset flop.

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

 wire high;
 wire low;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_dfrbpq_1 dac_valid_reg (.Q(dac_valid),
    .CLK(clk_main),
    .RESET_B(high),
    .D(dac_valid));
 sg13g2_dfrbpq_1 valid_reg (.Q(ring_out_valid),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_0 (.Q(scan_out[0]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_1 (.Q(scan_out[1]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_2 (.Q(scan_out[2]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_3 (.Q(scan_out[3]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_4 (.Q(scan_out[4]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_5 (.Q(scan_out[5]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_6 (.Q(scan_out[6]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 scan_out_reg_7 (.Q(scan_out[7]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_0 (.Q(dac_data[0]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_1 (.Q(dac_data[1]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_2 (.Q(dac_data[2]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_3 (.Q(dac_data[3]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_4 (.Q(dac_data[4]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_5 (.Q(dac_data[5]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_6 (.Q(dac_data[6]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_7 (.Q(dac_data[7]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_8 (.Q(dac_data[8]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_9 (.Q(dac_data[9]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_10 (.Q(dac_data[10]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_11 (.Q(dac_data[11]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_12 (.Q(dac_data[12]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_13 (.Q(dac_data[13]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_14 (.Q(dac_data[14]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_15 (.Q(dac_data[15]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_16 (.Q(dac_data[16]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_17 (.Q(dac_data[17]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_18 (.Q(dac_data[18]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_19 (.Q(dac_data[19]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_20 (.Q(dac_data[20]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_21 (.Q(dac_data[21]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_22 (.Q(dac_data[22]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 dac_data_reg_23 (.Q(dac_data[23]),
    .CLK(clk_main),
    .RESET_B(rst_main_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_0 (.Q(ring_out_data[0]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_1 (.Q(ring_out_data[1]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_2 (.Q(ring_out_data[2]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_3 (.Q(ring_out_data[3]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_4 (.Q(ring_out_data[4]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_5 (.Q(ring_out_data[5]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_6 (.Q(ring_out_data[6]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
 sg13g2_dfrbpq_1 ring_out_data_reg_7 (.Q(ring_out_data[7]),
    .CLK(clk_ring),
    .RESET_B(rst_ring_n),
    .D(low));
endmodule
