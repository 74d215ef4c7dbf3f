// ============================================================================
// tb_apply_probe.sv : parameter applies of the channel engines
// ============================================================================

// The reference is the bench's model, cmb_model.sv. Each engine has its own
// model instance, which is given only that engine's channel slots, so that
// the instance's synthetic sum is the engine's sum. Release 1.2's engine
// runs beside the engine under test with the same inputs, as a second
// reference.
//
// The model applies a flagged slot c in slot c + 2 of the commit's epoch and
// knows no epoch mark that cuts the copy, so its slots count on across the
// mark. It is the reference in every case. Release 1.2's engine is a second
// reference wherever it follows the model.

`timescale 1ns / 1ps

module tb_apply_probe;

  import cmb_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  ENGINES       = 3;
  localparam int  SYNTH_SLOTS   = 4 * ENGINES;
  localparam int  CHANNEL_SLOTS = SYNTH_SLOTS + 4;
  localparam int  CODE_WORDS    = 96;
  localparam real PERIOD_NS     = 10.0;
  localparam int  SETUP_MARK    = 8;
  localparam int  PARK_MARK     = 26;
  localparam int  PROBE_MARK    = 48;
  localparam int  LAST_SLOT     = PROBE_MARK + SYNTH_SLOTS + 48;
  localparam int  MARK_SLOTS    = LAST_SLOT + 8;

  // model instances of each engine
  localparam int  ON_TIME       = 0;
  localparam int  LATE          = 1;
  localparam int  EARLY         = 2;

  // ==========================================================================
  // Case
  // ==========================================================================
  string case_name;
  string slot_text;
  string start;
  string cut;
  int    load;
  int    idle;
  int    seed;
  bit    flagged_slot [SYNTH_SLOTS];

  // ==========================================================================
  // Engines
  // ==========================================================================
  logic        clk          = 1'b0;
  logic        rst_n        = 1'b0;
  logic [1:0]  phase        = 2'd3;
  logic        run          = 1'b0;
  logic        apply_valid  = 1'b0;
  logic [4:0]  apply_slot   = '0;
  logic [63:0] apply_word0  = '0;
  logic [63:0] apply_word1  = '0;
  logic [63:0] apply_word2  = '0;
  logic        code_request = 1'b0;
  logic        code_write   = 1'b0;
  logic [8:0]  code_address = '0;
  logic [63:0] code_data     [ENGINES];
  logic        test_done     [ENGINES];
  logic        released_done [ENGINES];
  logic [63:0] test_read     [ENGINES];
  logic [63:0] released_read [ENGINES];
  logic [15:0] test_i        [ENGINES];
  logic [15:0] test_q        [ENGINES];
  logic [15:0] released_i    [ENGINES];
  logic [15:0] released_q    [ENGINES];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    cmb_chan_engine #(.INDEX(e)) u_test (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .phase           (phase),
      .run             (run),
      .apply_valid     (apply_valid),
      .apply_slot      (apply_slot),
      .apply_word0     (apply_word0),
      .apply_word1     (apply_word1),
      .apply_word2     (apply_word2),
      .code_request    (code_request),
      .code_write      (code_write),
      .code_address    (code_address),
      .code_write_data (code_data[e]),
      .code_done       (test_done[e]),
      .code_read_data  (test_read[e]),
      .sum_i           (test_i[e]),
      .sum_q           (test_q[e])
    );

    cmb_chan_engine_released #(.INDEX(e)) u_released (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .phase           (phase),
      .run             (run),
      .apply_valid     (apply_valid),
      .apply_slot      (apply_slot),
      .apply_word0     (apply_word0),
      .apply_word1     (apply_word1),
      .apply_word2     (apply_word2),
      .code_request    (code_request),
      .code_write      (code_write),
      .code_address    (code_address),
      .code_write_data (code_data[e]),
      .code_done       (released_done[e]),
      .code_read_data  (released_read[e]),
      .sum_i           (released_i[e]),
      .sum_q           (released_q[e])
    );
  end

  // ==========================================================================
  // Models and words
  // ==========================================================================
  cmb_model  model [3][ENGINES];
  cmb_random word_generator;
  cmb_random noise_generator;
  bit [63:0] code_word  [ENGINES][CODE_WORDS];
  bit [63:0] setup_word [SYNTH_SLOTS][3];
  bit [63:0] park_word  [SYNTH_SLOTS][3];
  bit [63:0] probe_word [SYNTH_SLOTS][3];

  function automatic bit [63:0] word0_of(bit [31:0] carrier_rate, bit [31:0] code_rate);
    return {carrier_rate, code_rate};
  endfunction

  function automatic bit [63:0] word1_of(bit [31:0] carrier_phase, int chip, bit [17:0] fraction);
    return {carrier_phase, 14'(chip), fraction};
  endfunction

  function automatic bit [63:0] word2_of(int base, int length, int amplitude, bit enable, bit boc,
                                         bit load_phases);
    return {30'd0, load_phases, boc, enable, 8'(amplitude), 14'(length), 9'(base)};
  endfunction

  // Rates below 0.95 chip per sample, lengths of 64 to 1,000 chips, so that
  // a code of any base below 64 stays inside the written words.
  function automatic void random_words(output bit [63:0] word [3], input bit load_phases,
                                       input bit keep_code, input bit [63:0] running_word2);
    int base;
    int length;
    base    = keep_code ? int'(running_word2[8:0]) : word_generator.range(0, 63);
    length  = keep_code ? int'(running_word2[22:9]) : word_generator.range(64, 1000);
    word[0] = word0_of(word_generator.next(), word_generator.next() % 32'hF333_3333);
    if (load_phases)
      word[1] = word1_of(word_generator.next(), word_generator.range(0, length - 1), 18'(word_generator.next()));
    else
      word[1] = word_generator.word();
    word[2] = word2_of(base, length, word_generator.range(1, 255), 1'b1, word_generator.next() % 2,
                       load_phases);
  endfunction

  // ==========================================================================
  // Slot sequencer and commit copy
  // ==========================================================================

  // The sequencer follows the clocking unit: a re-phase ends a slot after
  // phase 3 with idle cycles, in which phase stays 3. The apply follows the
  // ring node: registered at the end of phase 3 of epoch slot c, so that it
  // reaches the engines in the next cycle, idle or phase 0.
  bit        sequencing  = 1'b0;
  int        slot        = 0;
  int        epoch_slot  = 0;
  int        idle_left   = 0;
  bit        copy_active = 1'b0;
  bit        mark_at     [MARK_SLOTS];
  int        idle_before [MARK_SLOTS];
  bit        commit_at   [MARK_SLOTS];
  bit        copy_flag   [CHANNEL_SLOTS];
  bit [63:0] copy_word   [CHANNEL_SLOTS][3];
  int        applies_sent;
  int        applies_wanted;
  string     apply_where;

  task automatic arm(bit [63:0] word [SYNTH_SLOTS][3], bit flags [SYNTH_SLOTS]);
    for (int c = 0; c < SYNTH_SLOTS; c++) begin
      copy_flag[c] = flags[c];
      copy_word[c] = word[c];
    end
    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < ENGINES; e++) begin
        model[m][e].armed = 1;
        for (int c = 4 * e; c < 4 * e + 4; c++) begin
          if (flags[c]) begin
            model[m][e].update_flag[c] = 1;
            for (int w = 0; w < 3; w++) begin
              model[m][e].bank_word[1 - model[m][e].active_bank][3 * c + w]  = word[c][w];
              model[m][e].bank_known[1 - model[m][e].active_bank][3 * c + w] = 1;
            end
          end
        end
      end
    end
  endtask

  function automatic void start_slot();
    bit mark;
    mark = mark_at[slot];
    if (mark)
      epoch_slot = 0;
    else
      epoch_slot++;
    if (mark && commit_at[slot] && !copy_active)
      copy_active = 1;

    for (int m = 0; m < 3; m++) begin
      for (int e = 0; e < ENGINES; e++) begin
        model[m][e].begin_slot(mark);
        model[m][e].note_dac(1'b0, 1'b1);
      end
    end

    // the late and early instances move the probe's applies by one slot
    if (mark && slot == PROBE_MARK) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int c = 4 * e; c < 4 * e + 4; c++) begin
          if (flagged_slot[c]) begin
            model[LATE][e].synth_apply_at[c]  = model[LATE][e].synth_apply_at[c] + 1;
            model[EARLY][e].synth_apply_at[c] = model[EARLY][e].synth_apply_at[c] - 1;
          end
        end
      end
    end
  endfunction

  function automatic void end_slot();
    for (int m = 0; m < 3; m++)
      for (int e = 0; e < ENGINES; e++)
        model[m][e].end_slot(0, 0, 1);
  endfunction

  always @(posedge clk) begin
    if (sequencing) begin
      // apply
      if (run && phase == 2'd3 && copy_active && epoch_slot < CHANNEL_SLOTS) begin
        apply_slot  <= 5'(epoch_slot);
        apply_valid <= copy_flag[epoch_slot];
        if (copy_flag[epoch_slot]) begin
          apply_word0 <= copy_word[epoch_slot][0];
          apply_word1 <= copy_word[epoch_slot][1];
          apply_word2 <= copy_word[epoch_slot][2];
          copy_flag[epoch_slot] = 0;
        end else begin
          apply_word0 <= noise_generator.word();
          apply_word1 <= noise_generator.word();
          apply_word2 <= noise_generator.word();
        end
      end else begin
        apply_valid <= 1'b0;
        apply_word0 <= noise_generator.word();
        apply_word1 <= noise_generator.word();
        apply_word2 <= noise_generator.word();
      end
      if (run && phase == 2'd1 && epoch_slot == CHANNEL_SLOTS)
        copy_active = 0;

      // phase and idle cycles
      if (!run) begin
        if (idle_left == 0) begin
          run   <= 1'b1;
          phase <= 2'd0;
          start_slot();
        end else begin
          idle_left--;
        end
      end else if (phase != 2'd3) begin
        phase <= phase + 2'd1;
      end else begin
        end_slot();
        slot++;
        if (idle_before[slot] > 0) begin
          run       <= 1'b0;
          idle_left  = idle_before[slot] - 1;
        end else begin
          phase <= 2'd0;
          start_slot();
        end
      end
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // The sum of slot n is written at the end of phase 2 of slot n + 1 and is
  // read here in phase 3 of that slot. Slots before the probe's commit are
  // counted apart, and the late and early instances are compared from it on.
  int    samples;
  int    before_test;
  int    before_released;
  int    test_model;
  int    released_model;
  int    test_released;
  int    test_late;
  int    test_early;
  int    released_late;
  int    released_early;
  int    late_seen;
  int    early_seen;
  string first_model;
  string first_released;
  string epoch_name [MARK_SLOTS];

  function automatic string pair(int value_i, int value_q);
    return $sformatf("%0d/%0d", value_i, value_q);
  endfunction

  function automatic string sum_text(logic [15:0] value_i, logic [15:0] value_q);
    if ($isunknown({value_i, value_q}))
      return "X";
    return pair(int'($signed(value_i)), int'($signed(value_q)));
  endfunction

  function automatic string position(int e, int n);
    int first;
    first = n;
    while (first > 0 && !mark_at[first])
      first--;
    return $sformatf("engine %0d slot %0d (epoch slot %0d of the %s epoch)", e, n, n - first,
                     mark_at[first] ? epoch_name[first] : "reset");
  endfunction

  function automatic void compare(int n);
    int        index;
    bit [15:0] expected [3][2];
    bit        test_ok [3];
    bit        released_ok [3];
    bit        pair_ok;
    index = n % HISTORY_DEPTH;
    for (int e = 0; e < ENGINES; e++) begin
      for (int m = 0; m < 3; m++) begin
        expected[m][0] = 16'(model[m][e].synth_i_history[index]);
        expected[m][1] = 16'(model[m][e].synth_q_history[index]);
        test_ok[m]     = test_i[e] === expected[m][0] && test_q[e] === expected[m][1];
        released_ok[m] = released_i[e] === expected[m][0] && released_q[e] === expected[m][1];
      end
      pair_ok = test_i[e] === released_i[e] && test_q[e] === released_q[e];
      samples++;

      // first mismatches
      if (!test_ok[ON_TIME] && first_model == "")
        first_model = $sformatf("%s: model %s, engine under test %s, release 1.2 %s", position(e, n),
                                pair(int'($signed(expected[ON_TIME][0])), int'($signed(expected[ON_TIME][1]))),
                                sum_text(test_i[e], test_q[e]), sum_text(released_i[e], released_q[e]));
      if (!pair_ok && first_released == "")
        first_released = $sformatf("%s: engine under test %s, release 1.2 %s", position(e, n),
                                   sum_text(test_i[e], test_q[e]), sum_text(released_i[e], released_q[e]));
      if (!pair_ok)
        test_released++;

      // before the probe's commit
      if (n < PROBE_MARK) begin
        if (!test_ok[ON_TIME])
          before_test++;
        if (!released_ok[ON_TIME])
          before_released++;
        continue;
      end

      // from the probe's commit on
      if (expected[LATE][0] != expected[ON_TIME][0] || expected[LATE][1] != expected[ON_TIME][1])
        late_seen++;
      if (expected[EARLY][0] != expected[ON_TIME][0] || expected[EARLY][1] != expected[ON_TIME][1])
        early_seen++;
      if (!test_ok[ON_TIME])
        test_model++;
      if (!released_ok[ON_TIME])
        released_model++;
      if (!test_ok[LATE])
        test_late++;
      if (!test_ok[EARLY])
        test_early++;
      if (!released_ok[LATE])
        released_late++;
      if (!released_ok[EARLY])
        released_early++;
    end
  endfunction

  // Release 1.2's ring gates tell whether the engines had stopped in the
  // last phase before the probe's commit.
  int stopped_engines;

  always @(negedge clk) begin
    if (sequencing && run && phase == 2'd3 && slot >= 1)
      compare(slot - 1);
    if (sequencing && run && phase == 2'd3 && slot == PROBE_MARK - 1)
      stopped_engines = int'(!g_engine[0].u_released.ring_enable) + int'(!g_engine[1].u_released.ring_enable) +
                        int'(!g_engine[2].u_released.ring_enable);
    if (sequencing && apply_valid && slot >= PROBE_MARK) begin
      applies_sent++;
      apply_where = {apply_where, apply_where == "" ? "" : ",",
                     run ? $sformatf("e%0dp%0d", epoch_slot, phase) : $sformatf("idle_after_e%0d", epoch_slot)};
    end
  end

  function automatic string fit(int on_time, int late, int early);
    if (on_time == 0)
      return "on_time";
    if (late == 0)
      return "late";
    if (early == 0)
      return "early";
    return "none";
  endfunction

  // ==========================================================================
  // Code memories
  // ==========================================================================
  task automatic load_codes();
    for (int w = 0; w < CODE_WORDS; w++) begin
      @(posedge clk);
      code_request <= 1'b1;
      code_write   <= 1'b1;
      code_address <= 9'(w);
      for (int e = 0; e < ENGINES; e++)
        code_data[e] <= code_word[e][w];
      @(posedge clk);
      code_request <= 1'b0;
      code_write   <= 1'b0;
      @(posedge clk);
      @(negedge clk);
      for (int e = 0; e < ENGINES; e++)
        if (test_done[e] !== 1'b1 || released_done[e] !== 1'b1)
          $fatal(1, "probe: code write %0d of engine %0d not done", w, e);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    bit no_flags [SYNTH_SLOTS];
    bit all_flags [SYNTH_SLOTS];
    int slot_number;
    int cut_slot;

    if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("slot=%s", slot_text) ||
        !$value$plusargs("load=%d", load) || !$value$plusargs("start=%s", start) ||
        !$value$plusargs("cut=%s", cut) || !$value$plusargs("idle=%d", idle) ||
        !$value$plusargs("seed=%d", seed))
      $fatal(1, "probe: +case, +slot, +load, +start, +cut, +idle and +seed are needed");
    if (!(start == "stopped" || start == "parked" || start == "running") ||
        !(cut == "none" || cut == "apply" || cut == "effect") ||
        load < 0 || load > 1 || idle < 0 || idle > 3 || (cut == "none") != (idle == 0))
      $fatal(1, "probe: case %s out of range", case_name);

    // flagged slots
    for (int c = 0; c < SYNTH_SLOTS; c++) begin
      no_flags[c]  = 0;
      all_flags[c] = 1;
    end
    if (slot_text == "all") begin
      if (cut != "none")
        $fatal(1, "probe: a cut copy takes one flagged slot");
      flagged_slot = all_flags;
      slot_number  = -1;
    end else begin
      slot_number = slot_text.atoi();
      if (slot_number < 0 || slot_number >= SYNTH_SLOTS || slot_text != $sformatf("%0d", slot_number))
        $fatal(1, "probe: slot %s out of range", slot_text);
      flagged_slot = no_flags;
      flagged_slot[slot_number] = 1;
    end

    word_generator  = new(seed);
    noise_generator = new(seed + 7919);
    for (int m = 0; m < 3; m++)
      for (int e = 0; e < ENGINES; e++)
        model[m][e] = new(ENGINES);

    // codes
    for (int e = 0; e < ENGINES; e++) begin
      for (int w = 0; w < CODE_WORDS; w++) begin
        code_word[e][w] = word_generator.word();
        for (int m = 0; m < 3; m++) begin
          model[m][e].code_word[e][w]  = code_word[e][w];
          model[m][e].code_known[e][w] = 1;
        end
      end
    end

    // Words of the running channels, of their stop and of the probe's
    // commit. A parked channel keeps its phases, code and amplitude.
    for (int c = 0; c < SYNTH_SLOTS; c++) begin
      random_words(setup_word[c], 1'b1, 1'b0, '0);
      park_word[c][0] = '0;
      park_word[c][1] = word_generator.word();
      park_word[c][2] = setup_word[c][2] & ~(64'd1 << 31) & ~(64'd1 << 33);
      random_words(probe_word[c], load[0], start != "stopped" && !load[0], setup_word[c][2]);
    end

    // epochs
    for (int s = 0; s < MARK_SLOTS; s++) begin
      mark_at[s]     = 0;
      idle_before[s] = 0;
      commit_at[s]   = 0;
    end
    mark_at[PROBE_MARK]    = 1;
    commit_at[PROBE_MARK]  = 1;
    epoch_name[PROBE_MARK] = "probe";
    if (start != "stopped") begin
      mark_at[SETUP_MARK]    = 1;
      commit_at[SETUP_MARK]  = 1;
      epoch_name[SETUP_MARK] = "setup";
    end
    if (start == "parked") begin
      mark_at[PARK_MARK]    = 1;
      commit_at[PARK_MARK]  = 1;
      epoch_name[PARK_MARK] = "park";
    end
    if (cut != "none") begin
      cut_slot              = PROBE_MARK + slot_number + (cut == "apply" ? 1 : 2);
      mark_at[cut_slot]     = 1;
      idle_before[cut_slot] = idle;
      epoch_name[cut_slot]  = "cut";
    end
    applies_wanted = slot_number < 0 ? SYNTH_SLOTS : 1;

    // reset, then the codes while the sequencer is idle
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    load_codes();

    // slots
    @(negedge clk);
    sequencing = 1;
    if (start != "stopped") begin
      wait (slot == SETUP_MARK - 1 && phase == 2'd2);
      arm(setup_word, all_flags);
    end
    if (start == "parked") begin
      wait (slot == PARK_MARK - 1 && phase == 2'd2);
      arm(park_word, all_flags);
    end
    wait (slot == PROBE_MARK - 1 && phase == 2'd2);
    arm(probe_word, flagged_slot);
    wait (slot == LAST_SLOT);
    @(negedge clk);
    sequencing = 0;

    for (int m = 0; m < 3; m++)
      for (int e = 0; e < ENGINES; e++)
        if (model[m][e].failed)
          $fatal(1, "probe: the model refused the stimulus of case %s: %s", case_name, model[m][e].failure);

    if (first_model != "")
      $display("MISMATCH case=%s against the model: %s", case_name, first_model);
    if (first_released != "")
      $display("MISMATCH case=%s against release 1.2: %s", case_name, first_released);
    $display("PROBE case=%s slot=%s load=%0d start=%s cut=%s idle=%0d stopped=%0d apply=%s applies=%0d/%0d %s",
             case_name, slot_text, load, start, cut, idle, stopped_engines, apply_where == "" ? "none" : apply_where,
             applies_sent, applies_wanted,
             $sformatf("samples=%0d late_seen=%0d early_seen=%0d before_test=%0d before_release=%0d %s",
                       samples, late_seen, early_seen, before_test, before_released,
                       $sformatf("test_model=%0d test_release=%0d release_model=%0d test_fit=%s release_fit=%s",
                                 test_model, test_released, released_model, fit(test_model, test_late, test_early),
                                 fit(released_model, released_late, released_early))));
    $finish;
  end

endmodule
