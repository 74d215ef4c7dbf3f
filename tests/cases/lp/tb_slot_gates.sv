// ============================================================================
// tb_slot_gates.sv : clock gates of the held slots
// ============================================================================

// The slot gates have no port, so probes bound into the design read each
// gate's output and judge it once a cycle, while the locked top-level
// testbench runs. A probe judges the edge of a cycle at the falling edge
// that ends the cycle, since the gated clock rises some delta cycles after
// clk. A failure ends the run through the testbench's own failure, so that
// its verdict is the run's.

`timescale 1ns / 1ps

package slot_gates_pkg;

  localparam int UNITS           = 5;
  localparam int ENGINE_UNITS    = 4;
  localparam int CORRELATOR_UNIT = 4;

  function automatic string unit_name(int unit);
    case (unit)
      CORRELATOR_UNIT: return "correlator";
      default:         return $sformatf("engine %0d", unit);
    endcase
  endfunction

  function automatic string gate_name(int unit, int gate);
    return $sformatf("%s %s %0d", unit_name(unit), unit < ENGINE_UNITS ? "slot" : "satellite", gate);
  endfunction

endpackage

module tb_slot_gates;

  import slot_gates_pkg::*;

  tb_maritime_cmb bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================

  bind cmb_chan_engine slot_gate_probe #(
    .UNIT  (INDEX),
    .WIDTH ($bits(slot[0]))
  ) u_slot_gate_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .write_run   (ring_enable),
    .gated_clock ({g_slot[3].u_slot_gate.gated_clk, g_slot[2].u_slot_gate.gated_clk,
                   g_slot[1].u_slot_gate.gated_clk, g_slot[0].u_slot_gate.gated_clk}),
    .values      ({slot[3], slot[2], slot[1], slot[0]})
  );

  bind cmb_correlator slot_gate_probe #(
    .UNIT  (slot_gates_pkg::CORRELATOR_UNIT),
    .WIDTH ($bits(sums[0]))
  ) u_slot_gate_probe (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase       (phase),
    .write_run   (run),
    .gated_clock ({g_sums[3].u_sums_gate.gated_clk, g_sums[2].u_sums_gate.gated_clk,
                   g_sums[1].u_sums_gate.gated_clk, g_sums[0].u_sums_gate.gated_clk}),
    .values      ({sums[3], sums[2], sums[1], sums[0]})
  );

  // ==========================================================================
  // Counts of the probes
  // ==========================================================================

  bit    bound         [UNITS]    = '{default: 1'b0};
  int    open_cycles   [UNITS][4] = '{default: '{default: 0}};
  int    closed_cycles [UNITS][4] = '{default: '{default: 0}};
  int    bypass_cycles [UNITS][4] = '{default: '{default: 0}};
  int    failures      [UNITS]    = '{default: 0};
  string first_failure [UNITS];

  // ==========================================================================
  // Summary
  // ==========================================================================

  function automatic bit expected(int unit, int engines);
    if (unit < ENGINE_UNITS)
      return unit < engines;
    if (unit == CORRELATOR_UNIT)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic string counts(int unit);
    string pulses;
    string closed;
    string bypassed;
    pulses   = "";
    closed   = "";
    bypassed = "";
    for (int gate = 0; gate < 4; gate++) begin
      pulses   = {pulses, $sformatf(" %0d", open_cycles[unit][gate])};
      closed   = {closed, $sformatf(" %0d", closed_cycles[unit][gate])};
      bypassed = {bypassed, $sformatf(" %0d", bypass_cycles[unit][gate])};
    end
    return $sformatf("pulses%s, closed cycles%s, bypassed cycles%s", pulses, closed, bypassed);
  endfunction

  final begin
    bit    pass;
    string problem;
    string verdict;
    pass = 1'b1;
    if (bench.engines == 0) begin
      $display("slot gates: the engine count was never read from status word 1");
      pass = 1'b0;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      problem = "";
      if (!bound[unit] && !expected(unit, bench.engines))
        continue;
      if (failures[unit] != 0)
        problem = first_failure[unit];
      else if (!bound[unit])
        problem = "probe never bound";
      else if (!expected(unit, bench.engines) && bench.engines != 0)
        problem = $sformatf("probe bound where the build has %0d engines", bench.engines);
      else
        for (int gate = 0; gate < 4 && problem == ""; gate++)
          if (open_cycles[unit][gate] == 0)
            problem = $sformatf("%s gate never seen open", gate_name(unit, gate));
          else if (closed_cycles[unit][gate] == 0)
            problem = $sformatf("%s gate never seen closed", gate_name(unit, gate));
      if (problem == "") begin
        verdict = "PASS";
      end else begin
        verdict = {"FAIL (", problem, ")"};
        pass    = 1'b0;
      end
      $display("slot gates %s: %s, %s", unit_name(unit), verdict, counts(unit));
    end
    if (pass)
      $display("SLOT GATES PASS");
    else
      $display("SLOT GATES FAIL");
  end

endmodule

module slot_gate_probe
  import slot_gates_pkg::*;
#(
  parameter int UNIT  = 0,
  parameter int WIDTH = 1
) (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic [1:0]         phase,
  input logic               write_run,
  input logic [3:0]         gated_clock,
  input logic [4*WIDTH-1:0] values
);

  initial
    tb_slot_gates.bound[UNIT] = 1'b1;

  function automatic void fail(int gate, string text);
    string line;
    line = $sformatf("%s %s", gate_name(UNIT, gate), text);
    tb_slot_gates.failures[UNIT]++;
    if (tb_slot_gates.first_failure[UNIT] == "")
      tb_slot_gates.first_failure[UNIT] = line;
    $display("[%0t] SLOT GATE FAIL: %s", $realtime, line);
    tb_slot_gates.bench.bench_fail(line);
  endfunction

  for (genvar gate = 0; gate < 4; gate++) begin : g_gate
    logic [WIDTH-1:0] value;
    logic             bypass_at_edge;
    logic             due_at_edge;
    bit               edge_seen  = 1'b0;
    int               pulses     = 0;
    realtime          pulse_time = -1.0;

    assign value = values[gate*WIDTH +: WIDTH];

    always @(posedge gated_clock[gate]) begin
      pulses++;
      pulse_time = $realtime;
    end

    // Values ahead of the edge, as the gate's latch holds them
    always @(posedge clk) begin
      bypass_at_edge = scan_en || !rst_n;
      due_at_edge    = write_run && phase == 2'(gate + 1);
      edge_seen      = 1'b1;
    end

    // Judge the edge
    always @(negedge clk) begin
      if (edge_seen && bypass_at_edge === 1'b1) begin
        if (pulses == 1)
          tb_slot_gates.bypass_cycles[UNIT][gate]++;
        else if (pulses == 0)
          fail(gate, "gate stayed closed while bypassed");
        else
          fail(gate, $sformatf("gate pulsed %0d times in one bypassed cycle", pulses));
      end else if (edge_seen && bypass_at_edge === 1'b0) begin
        if (due_at_edge !== 1'b0 && due_at_edge !== 1'b1)
          fail(gate, "write condition unknown while the bypass was low");
        else if (pulses > 1)
          fail(gate, $sformatf("gate pulsed %0d times in one cycle", pulses));
        else if (due_at_edge && pulses == 1)
          tb_slot_gates.open_cycles[UNIT][gate]++;
        else if (!due_at_edge && pulses == 0)
          tb_slot_gates.closed_cycles[UNIT][gate]++;
        else if (due_at_edge)
          fail(gate, "gate stayed closed while its slot was due");
        else
          fail(gate, "gate pulsed while its slot was not due");
      end
      pulses    = 0;
      edge_seen = 1'b0;
    end

    // Register changes, which only a pulse of the gate may give. A reset
    // clears the register without one.
    always @(value)
      if (rst_n === 1'b1 && pulse_time != $realtime)
        fail(gate, "register changed with no gate pulse");
  end

endmodule
