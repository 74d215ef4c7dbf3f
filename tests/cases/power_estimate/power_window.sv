// ============================================================================
// power_window.sv : workload bench with a dump window for power
// ============================================================================

`timescale 1ns / 1ps

module power_window;

  tb_maritime_cmb bench ();

  string   dump_file  = "power.vcd";
  longint  from_cycle = 0;
  longint  cycles     = 0;
  longint  cycle      = 0;
  bit      dumping    = 1'b0;
  bit      closed     = 1'b0;
  bit      stopped    = 1'b0;
  realtime begin_ns   = 0.0;
  realtime end_ns     = 0.0;

  initial begin
    void'($value$plusargs("power_vcd=%s", dump_file));
    void'($value$plusargs("power_from=%d", from_cycle));
    void'($value$plusargs("power_cycles=%d", cycles));
  end

  // Cycles from the last release of rst_main_n
  always @(posedge bench.clk_main or negedge bench.rst_main_n)
    if (!bench.rst_main_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;

  // Only the block's own nets are dumped, not the ports inside each cell
  // model, and the power script gives each net's activity to all its pins.
  // It reads the dump up to the window's end, so the unknown values that
  // $dumpoff writes one period later lie beyond it.
  always @(posedge bench.clk_main) begin
    if (bench.rst_main_n && !dumping && cycle == from_cycle) begin
      dumping  = 1'b1;
      begin_ns = $realtime;
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end
    else if (dumping && !closed && cycles > 0 && cycle == from_cycle + cycles) begin
      closed = 1'b1;
      end_ns = $realtime;
    end
    else if (closed && !stopped) begin
      stopped = 1'b1;
      $dumpoff;
    end
  end

  final begin
    if (!dumping)
      $display("POWER WINDOW none: the run ended before cycle %0d", from_cycle);
    else
      $display("POWER WINDOW %0.3f %0.3f ns, %0d clk_main cycles from cycle %0d",
               begin_ns, closed ? end_ns : $realtime,
               closed ? cycles : cycle - from_cycle, from_cycle);
  end

endmodule
