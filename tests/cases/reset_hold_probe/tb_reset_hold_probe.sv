// ============================================================================
// tb_reset_hold_probe.sv : held-clock reset at each slot offset
// ============================================================================

`timescale 1ns / 1ps

module tb_reset_hold_probe;

  // The derivative's resets run holds clk_main low for a 280 ns reset and
  // lets it run again three periods after the release.
  localparam real RESET_LOW_NS = 280.0;

  real   period_ns;
  int    offset;
  string position;

  logic clk_main    = 1'b0;
  logic clk_ring    = 1'b0;
  logic rst_main_n  = 1'b1;
  logic rst_ring_n  = 1'b1;
  logic clock_held  = 1'b0;

  logic        clk_half;
  logic        clk_qtr;
  logic        clk_ring_tree;
  logic        rst_main_sync_n;
  logic        rst_half_sync_n;
  logic        rst_qtr_sync_n;
  logic        rst_ring_sync_n;
  logic [1:0]  phase;
  logic        run;
  logic [14:0] slot_count;
  logic        epoch_first;
  logic        epoch_mark;
  logic [15:0] rephase_count;

  cmb_clocking u_clocking (
    .clk_main        (clk_main),
    .clk_ring        (clk_ring),
    .rst_main_n      (rst_main_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (1'b0),
    .sample_sync     (1'b0),
    .clk_half        (clk_half),
    .clk_qtr         (clk_qtr),
    .clk_ring_tree   (clk_ring_tree),
    .rst_main_sync_n (rst_main_sync_n),
    .rst_half_sync_n (rst_half_sync_n),
    .rst_qtr_sync_n  (rst_qtr_sync_n),
    .rst_ring_sync_n (rst_ring_sync_n),
    .phase           (phase),
    .run             (run),
    .slot_count      (slot_count),
    .epoch_first     (epoch_first),
    .epoch_mark      (epoch_mark),
    .rephase_count   (rephase_count)
  );

  // ==========================================================================
  // Divided periods
  // ==========================================================================

  realtime     last_qtr     = -1.0;
  realtime     last_half    = -1.0;
  realtime     min_qtr      = 1.0e9;
  realtime     min_half     = 1.0e9;
  realtime     gap_across   = -1.0;
  int unsigned edges_since  = 0;
  int          edges_across = -1;
  bit          reset_done   = 1'b0;

  always @(posedge clk_main)
    edges_since++;

  always @(posedge clk_qtr) begin
    if (last_qtr >= 0.0 && $realtime - last_qtr < min_qtr)
      min_qtr = $realtime - last_qtr;
    if (reset_done && edges_across < 0) begin
      edges_across = edges_since;
      gap_across   = $realtime - last_qtr;
    end
    last_qtr    = $realtime;
    edges_since = 0;
  end

  always @(posedge clk_half) begin
    if (last_half >= 0.0 && $realtime - last_half < min_half)
      min_half = $realtime - last_half;
    last_half = $realtime;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A held clock ends its high phase and then stays low, as in the
  // derivative's bench.
  task automatic main_clock();
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      if (!clock_held || clk_main)
        clk_main = ~clk_main;
    end
  endtask

  always #25.0 clk_ring = ~clk_ring;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("offset=%d", offset) ||
        !$value$plusargs("position=%s", position) || offset < -3 || offset > 3 ||
        !(position == "high" || position == "low"))
      $fatal(1, "probe: +period_ns, +offset=-3..3 and +position=high|low are needed");

    fork
      main_clock();
    join_none

    #0.2;
    rst_main_n = 1'b0;
    rst_ring_n = 1'b0;
    #250.0;
    @(negedge clk_main);
    #1.0;
    rst_main_n = 1'b1;
    rst_ring_n = 1'b1;
    wait (run);
    repeat (8) @(posedge clk_qtr);

    // A negative offset holds the clock that many edges before the next
    // clk_qtr edge, which on the steady grid is 4 + offset edges after one.
    @(posedge clk_qtr);
    repeat ((offset + 4) % 4) @(posedge clk_main);
    #(position == "high" ? period_ns / 4.0 : 3.0 * period_ns / 4.0);

    // held-clock reset
    rst_main_n = 1'b0;
    clock_held = 1'b1;
    #(RESET_LOW_NS);
    rst_main_n = 1'b1;
    reset_done = 1'b1;
    #(3.0 * period_ns);
    clock_held = 1'b0;

    wait (edges_across >= 0);
    repeat (8) @(posedge clk_qtr);
    $display("PROBE period_ns=%0.3f offset=%0d position=%s edges_across=%0d gap_across_ns=%0.3f min_qtr_ns=%0.3f min_half_ns=%0.3f short=%s",
             period_ns, offset, position, edges_across, gap_across, min_qtr, min_half,
             (min_qtr < 4.0 * period_ns - 0.01 || min_half < 2.0 * period_ns - 0.01) ? "yes" : "no");
    $finish;
  end

endmodule
