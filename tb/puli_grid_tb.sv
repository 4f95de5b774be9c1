// Grid partition testbench

module puli_grid_tb;

  localparam int INIT_CYCLES = 512;
  localparam int INIT_SLACK = 24;
  localparam int MOST_ENTRIES = 8192;
  localparam int MOST_BEATS = 8192;
  localparam int HANG_CYCLES = 4000;

  typedef enum int {VALID_HELD, VALID_GAPS} valid_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM, READY_STALLS, READY_MERGE, READY_LOW} ready_mode_t;

  // ports
  real         period_ns = 8.333;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        rec_valid = 1'b0;
  logic        rec_close = 1'b0;
  logic [71:0] rec_data = '0;
  logic        drain_ready = 1'b0;
  logic [4:0]  drain_columns = 5'd16;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  wire         rec_ready;
  wire         drain_valid;
  wire  [63:0] drain_data;
  wire         drain_last;
  wire         busy;
  wire  [1:0]  scan_out;

  puli_grid dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_close     (rec_close),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .drain_ready   (drain_ready),
    .drain_columns (drain_columns),
    .busy          (busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // reference grids, written from the update rule
  logic [31:0] grid_a [64][16];
  logic [31:0] grid_b [64][16];
  logic [64:0] expected [$];

  function automatic logic [31:0] next_a(logic [31:0] word, logic [71:0] data);
    if (!word[31] || data[46:31] > word[15:0])
      return {1'b1, data[61], data[60:47], data[46:31]};
    return word;
  endfunction

  function automatic logic [31:0] next_b(logic [31:0] word, logic [71:0] data);
    if (data[29:16] == 14'h3FFF)
      return word;
    if (!word[31] || data[29:16] < word[29:16])
      return {1'b1, data[30], data[29:16], data[15:0]};
    return word;
  endfunction

  function automatic void reference_apply(logic close, logic [71:0] data);
    int row = int'(data[71:66]);
    int column = int'(data[65:62]);
    if (!close) begin
      grid_a[row][column] = next_a(grid_a[row][column], data);
      grid_b[row][column] = next_b(grid_b[row][column], data);
      return;
    end
    for (int local_column = 0; local_column < int'(drain_columns); local_column++) begin
      expected.push_back({local_column == int'(drain_columns) - 1, grid_b[row][local_column], grid_a[row][local_column]});
      grid_a[row][local_column] = '0;
      grid_b[row][local_column] = '0;
    end
  endfunction

  function automatic void reference_clear();
    foreach (grid_a[row, column]) begin
      grid_a[row][column] = '0;
      grid_b[row][column] = '0;
    end
    expected.delete();
  endfunction

  // case files from the model
  logic [75:0] case_in [MOST_ENTRIES];
  logic [67:0] case_exp [MOST_BEATS];
  logic [7:0]  case_cfg [1];
  int          case_entries;
  int          case_beats;
  int          case_next_beat;
  int          case_last_record;
  bit          case_checked;
  string       case_name;

  // stimulus and bookkeeping
  logic [72:0] pending [$];
  valid_mode_t valid_mode = VALID_HELD;
  ready_mode_t ready_mode = READY_HIGH;
  int          gap_percent = 30;
  string       test = "workload";
  int          seed = 1;
  longint      cycle = 0;
  longint      last_progress = 0;
  longint      last_accept = -1000;
  longint      last_activity = 0;
  longint      release_cycle = 0;
  bit          init_done = 1'b0;
  int          pending_history = 0;
  int          stall_left = 0;
  bit          merge_gap = 1'b0;
  bit          entry_taken = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_taken = 1'b0;
  logic [64:0] previous_beat;
  bit          reset_seen = 1'b0;
  int          beats_seen = 0;
  int          accepts_seen = 0;

  // throughput windows
  bit          measuring = 1'b0;
  int          measure_index = 0;
  int          measure_last = 0;
  longint      measure_first_cycle = -1;
  longint      measure_last_cycle = -1;
  int          measure_count = 0;
  longint      row_first_cycle = -1;
  int          row_beats = 0;
  longint      drain_beats = 0;
  longint      drain_cycles = 0;
  int          stream_beats = 0;
  longint      stream_first_cycle = -1;
  longint      stream_last_cycle = -1;

  // report the first failure only, since the run goes on to the end of the time step
  bit failed = 1'b0;

  task automatic fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s at cycle %0d (%0t)", test, message, cycle, $time);
    $finish;
  endtask

  function automatic string beat_text(logic [64:0] beat);
    return $sformatf("last %0d B %08h A %08h", beat[64], beat[63:32], beat[31:0]);
  endfunction

  // load one case of entries, expected beats and drain columns
  task automatic load_case(string name);
    string stem = {"tests/cases/grid_", name};
    foreach (case_in[index])
      case_in[index] = '1;
    foreach (case_exp[index])
      case_exp[index] = '1;
    case_cfg[0] = 8'hFF;
    $readmemh({stem, ".in"}, case_in);
    $readmemh({stem, ".exp"}, case_exp);
    $readmemh({stem, ".cfg"}, case_cfg);
    case_entries = 0;
    while (case_entries < MOST_ENTRIES && case_in[case_entries][75:73] == 3'b000)
      case_entries++;
    case_beats = 0;
    while (case_beats < MOST_BEATS && case_exp[case_beats][67:65] == 3'b000)
      case_beats++;
    if (case_entries == 0 || case_entries == MOST_ENTRIES || case_beats == MOST_BEATS || case_cfg[0] > 8'd16)
      fail($sformatf("case %s did not load (%0d entries, %0d beats, columns %0d)", name, case_entries, case_beats, case_cfg[0]));
    case_last_record = 0;
    for (int index = 0; index < case_entries; index++)
      if (!case_in[index][72])
        case_last_record = index;
    case_name = name;
    case_next_beat = 0;
    case_checked = 1'b1;
    $display("case %s: %0d entries, %0d beats, drain_columns %0d", name, case_entries, case_beats, case_cfg[0]);
  endtask

  // one core cycle: sample at the falling edge, check, then drive for the next rising edge
  task automatic step();
    bit accept;
    bit take;
    logic [64:0] beat;

    @(negedge clk_core);
    cycle++;
    beat = {drain_last, drain_data};

    // outputs held in reset
    if (!rst_n) begin
      if (rec_ready || drain_valid)
        fail("rec_ready or drain_valid high in reset");
      previous_valid = 1'b0;
      return;
    end

    // drain protocol
    if (previous_valid && !previous_taken && !reset_seen && (!drain_valid || beat !== previous_beat))
      fail($sformatf("beat withdrawn or changed before it was taken (%s, then valid %0d %s)", beat_text(previous_beat), drain_valid, beat_text(beat)));
    if (drain_valid && expected.size() == 0)
      fail($sformatf("unexpected beat %s", beat_text(beat)));
    reset_seen = 1'b0;

    // init runs for its full length with rec_ready low
    if (!init_done) begin
      if (cycle - release_cycle > 2 && cycle - release_cycle < INIT_CYCLES && !busy)
        fail("busy low while the SRAMs are cleared");
      if (rec_ready && cycle - release_cycle <= INIT_CYCLES)
        fail($sformatf("rec_ready high %0d cycles after reset, before the %0d-cycle clear", cycle - release_cycle, INIT_CYCLES));
      if (cycle - release_cycle > INIT_CYCLES + INIT_SLACK)
        fail("rec_ready still low after the clear");
      if (rec_ready) begin
        init_done = 1'b1;
        last_activity = cycle;
        $display("rec_ready rose %0d cycles after reset", cycle - release_cycle);
      end
    end

    // busy whenever something is held, low once idle
    if (init_done) begin
      if (cycle - last_accept >= 2 && cycle - last_accept <= 3 && !busy)
        fail("busy low with an entry just taken");
      if (pending_history >= 3 && !busy)
        fail("busy low with beats still to come");
      if (expected.size() == 0 && cycle - last_activity > 24 && busy)
        fail($sformatf("busy high while idle (last transfer %0d cycles ago)", cycle - last_activity));
    end
    pending_history = expected.size() != 0 ? pending_history + 1 : 0;

    // retire the entry taken at the last rising edge, then present the next
    if (entry_taken) begin
      rec_valid = 1'b0;
      entry_taken = 1'b0;
    end
    if (!rec_valid && pending.size() != 0 && (valid_mode == VALID_HELD || $urandom_range(99) >= gap_percent)) begin
      {rec_close, rec_data} = pending.pop_front();
      rec_valid = 1'b1;
    end
    accept = rec_valid && rec_ready;

    // choose drain_ready
    case (ready_mode)
      READY_HIGH: drain_ready = 1'b1;
      READY_LOW: drain_ready = 1'b0;
      READY_RANDOM: drain_ready = $urandom_range(99) < 60;
      READY_MERGE: drain_ready = !merge_gap;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          drain_ready = 1'b0;
        end else begin
          drain_ready = 1'b1;
          if ($urandom_range(999) < 8)
            stall_left = $urandom_range(300, 20);
        end
      end
    endcase
    take = drain_valid && drain_ready;
    merge_gap = take && drain_last;

    // entry taken at the next rising edge
    if (accept) begin
      reference_apply(rec_close, rec_data);
      last_accept = cycle;
      last_activity = cycle;
      last_progress = cycle;
      accepts_seen++;
      if (measuring) begin
        if (measure_index <= measure_last) begin
          if (measure_first_cycle < 0)
            measure_first_cycle = cycle;
          measure_last_cycle = cycle;
          measure_count++;
        end
        measure_index++;
      end
    end
    entry_taken = accept;

    // beat taken at the next rising edge
    if (take) begin
      logic [64:0] wanted = expected.pop_front();
      if (beat !== wanted)
        fail($sformatf("beat %0d is %s, the reference gives %s", beats_seen, beat_text(beat), beat_text(wanted)));
      if (case_checked) begin
        if (case_next_beat >= case_beats)
          fail($sformatf("beat %0d beyond the %0d of case %s", case_next_beat, case_beats, case_name));
        if ({case_exp[case_next_beat][64], case_exp[case_next_beat][63:0]} !== beat)
          fail($sformatf("beat %0d of case %s is %s, the model gives %s", case_next_beat, case_name, beat_text(beat),
                         beat_text(case_exp[case_next_beat][64:0])));
        if (measuring && case_next_beat >= case_beats - stream_beats) begin
          if (stream_first_cycle < 0)
            stream_first_cycle = cycle;
          stream_last_cycle = cycle;
        end
        case_next_beat++;
      end
      beats_seen++;
      last_activity = cycle;
      last_progress = cycle;
      if (row_first_cycle < 0)
        row_first_cycle = cycle;
      row_beats++;
      if (drain_last) begin
        drain_beats += row_beats;
        drain_cycles += cycle - row_first_cycle + 1;
        row_first_cycle = -1;
        row_beats = 0;
      end
    end
    previous_valid = drain_valid;
    previous_taken = take;
    previous_beat = beat;

    // watchdog
    if ((pending.size() != 0 || expected.size() != 0 || rec_valid) && cycle - last_progress > HANG_CYCLES)
      fail($sformatf("no progress for %0d cycles (%0d entries to send, %0d beats to come)", HANG_CYCLES, pending.size(), expected.size()));
  endtask

  // reset, asserted at any point of a cycle and released at a falling edge
  task automatic apply_reset(int cycles, bit with_record = 1'b0);
    #($urandom_range(99) * period_ns / 100.0);
    rst_n = 1'b0;
    $display("reset asserted with %0d beats to come", expected.size());
    #(period_ns / 100.0);
    if (rec_ready || drain_valid)
      fail("rec_ready or drain_valid still high after rst_n fell");
    reference_clear();
    init_done = 1'b0;
    pending_history = 0;
    reset_seen = 1'b1;
    row_first_cycle = -1;
    row_beats = 0;
    repeat (cycles + 1)
      step();
    rst_n = 1'b1;
    release_cycle = cycle;
    if (entry_taken)
      rec_valid = 1'b0;
    entry_taken = 1'b0;

    // a record in the first cycle after reset
    if (with_record) begin
      {rec_close, rec_data} = record_at($urandom_range(63), $urandom_range(15), 16'h1234, 14'h0123);
      rec_valid = 1'b1;
      $display("reset released with a record of row %0d column %0d presented", rec_data[71:66], rec_data[65:62]);
    end
  endtask

  // cycle until everything sent has come back and the partition is idle
  task automatic settle(longint limit);
    longint start = cycle;
    while (pending.size() != 0 || rec_valid || expected.size() != 0 || !init_done || busy) begin
      step();
      if (cycle - start > limit)
        fail($sformatf("not idle after %0d cycles (%0d entries to send, %0d beats to come, busy %0d)", limit, pending.size(), expected.size(), busy));
    end
    repeat (4)
      step();
  endtask

  task automatic set_columns(int columns);
    settle(20000);
    drain_columns = 5'(columns);
    step();
  endtask

  // play one case file and check every beat against the model and the reference
  task automatic play_case(string name, valid_mode_t valid, ready_mode_t ready, bit measure = 1'b0);
    load_case(name);
    set_columns(int'(case_cfg[0]));
    valid_mode = valid;
    ready_mode = ready;
    if (case_cfg[0] != 8'(drain_columns))
      fail("drain_columns not applied");
    for (int index = 0; index < case_entries; index++)
      pending.push_back(case_in[index][72:0]);
    measuring = measure;
    measure_index = 0;
    measure_last = case_last_record;
    measure_first_cycle = -1;
    measure_count = 0;
    drain_beats = 0;
    drain_cycles = 0;
    stream_beats = (case_entries - 1 - case_last_record) * int'(drain_columns);
    stream_first_cycle = -1;
    settle(200000);
    if (case_next_beat != case_beats)
      fail($sformatf("case %s gave %0d of its %0d beats", name, case_next_beat, case_beats));
    case_checked = 1'b0;
    measuring = 1'b0;
    $display("case %s passed: %0d beats checked", name, case_beats);
  endtask

  function automatic real records_per_cycle();
    return real'(measure_count) / real'(measure_last_cycle - measure_first_cycle + 1);
  endfunction

  task automatic report_rates(string where, bit figures);
    real records = records_per_cycle();
    real beats = drain_cycles == 0 ? 0.0 : real'(drain_beats) / real'(drain_cycles);
    $display("%s: %0d entries in %0d cycles, %0d beats in %0d row cycles", where, measure_count,
             measure_last_cycle - measure_first_cycle + 1, drain_beats, drain_cycles);
    if (!figures)
      return;
    if (measure_count != measure_last_cycle - measure_first_cycle + 1)
      fail($sformatf("%s: records_per_core_cycle %0.6f, one record per core cycle is required", where, records));
    if (drain_beats == 0 || drain_beats != drain_cycles)
      fail($sformatf("%s: drain_beats_per_core_cycle %0.6f, one beat per core cycle is required", where, beats));

    // rows of queued tokens follow each other with no idle cycle
    $display("%s: %0d beats of the closing tokens in %0d cycles", where, stream_beats, stream_last_cycle - stream_first_cycle + 1);
    if (stream_beats == 0 || stream_last_cycle - stream_first_cycle + 1 != stream_beats)
      fail($sformatf("%s: idle cycles between the rows of queued tokens", where));
    $display("FIGURE records_per_core_cycle %0.6f", records);
    $display("FIGURE drain_beats_per_core_cycle %0.6f", beats);
  endtask

  // random entries on a few rows, so that cells meet often
  function automatic logic [72:0] random_entry(int rows[$], int close_percent);
    logic [71:0] data;
    int row = rows[$urandom_range(rows.size() - 1)];
    if ($urandom_range(99) < close_percent)
      return {1'b1, 6'(row), 66'd0};
    data = 72'({$urandom, $urandom, $urandom});
    data[71:66] = 6'(row);
    if ($urandom_range(99) < 15)
      data[29:16] = 14'h3FFF;
    if ($urandom_range(99) < 20)
      data[46:31] = 16'($urandom_range(3));
    if ($urandom_range(99) < 20)
      data[29:16] = 14'($urandom_range(3));
    return {1'b0, data};
  endfunction

  function automatic logic [72:0] record_at(int row, int column, int amp, int time_value);
    return {1'b0, 6'(row), 4'(column), 1'b0, 14'(time_value), 16'(amp), 1'b0, 14'(time_value), 16'(amp)};
  endfunction

  function automatic logic [72:0] token_of(int row);
    return {1'b1, 6'(row), 66'd0};
  endfunction

  task automatic random_traffic(int count, int close_percent);
    int rows[$];
    repeat ($urandom_range(8, 2))
      rows.push_back($urandom_range(63));
    repeat (count)
      pending.push_back(random_entry(rows, close_percent));
    foreach (rows[index])
      pending.push_back(token_of(rows[index]));
  endtask

  // tokens for every row, so that the whole grid is checked
  task automatic drain_everything();
    valid_mode = VALID_HELD;
    ready_mode = READY_HIGH;
    for (int row = 0; row < 64; row++)
      pending.push_back(token_of(row));
    settle(20000);
  endtask

  // runs

  task automatic run_workload();
    play_case("workload", VALID_HELD, READY_HIGH, 1'b1);
    report_rates("workload", 1'b1);
  endtask

  task automatic run_forward();
    play_case("forward", VALID_HELD, READY_HIGH);
    apply_reset(4);
    play_case("forward", VALID_GAPS, READY_HIGH);
    apply_reset(4);
    play_case("forward", VALID_GAPS, READY_RANDOM);
  endtask

  task automatic run_rules();
    play_case("rules", VALID_HELD, READY_HIGH);
    apply_reset(4);
    gap_percent = 60;
    play_case("rules", VALID_GAPS, READY_RANDOM);
  endtask

  task automatic run_scan5();
    play_case("scan5", VALID_HELD, READY_HIGH, 1'b1);
    report_rates("five columns, drain_ready high", 1'b1);
    apply_reset(4);
    play_case("scan5", VALID_HELD, READY_MERGE, 1'b1);
    report_rates("five columns, one idle drain cycle per row", 1'b0);
  endtask

  task automatic run_columns();
    play_case("columns0", VALID_HELD, READY_HIGH);
    play_case("columns5", VALID_HELD, READY_HIGH);
    play_case("columns16", VALID_HELD, READY_HIGH);
    apply_reset(4);
    play_case("columns0", VALID_GAPS, READY_RANDOM);
    play_case("columns5", VALID_GAPS, READY_STALLS);
    play_case("columns16", VALID_GAPS, READY_RANDOM);
  endtask

  task automatic run_reopen();
    play_case("reopen", VALID_HELD, READY_HIGH);
    apply_reset(4);
    play_case("reopen", VALID_GAPS, READY_STALLS);
  endtask

  // drains of rows one address bit apart, and records right behind their token
  task automatic run_near();
    play_case("near1", VALID_HELD, READY_HIGH);
    play_case("near3", VALID_HELD, READY_HIGH);
    play_case("near4", VALID_HELD, READY_HIGH);
    apply_reset(4);
    play_case("near1", VALID_GAPS, READY_RANDOM);
    play_case("near3", VALID_GAPS, READY_RANDOM);
    play_case("near4", VALID_GAPS, READY_STALLS);
  endtask

  // updates go on under a stalled drain, except for the row being drained
  task automatic run_stall();
    int touched[] = '{2, 3, 4, 5, 6, 8};
    int taken;
    longint start;

    play_case("random", VALID_GAPS, READY_STALLS);
    set_columns(16);

    // row 2 filled, then its drain stalled
    valid_mode = VALID_HELD;
    ready_mode = READY_LOW;
    for (int column = 0; column < 16; column++)
      pending.push_back(record_at(2, column, 100 + column, 50 + column));
    pending.push_back(token_of(2));
    repeat (40)
      step();
    if (!drain_valid)
      fail("no beat of row 2 with drain_ready low");

    // other rows of both banks pass the stalled drain
    start = cycle;
    taken = accepts_seen;
    for (int index = 0; index < 64; index++)
      pending.push_back(record_at(index % 2 == 0 ? 4 + 2 * (index % 3) : 3, index % 16, index, 1000 - index));
    while (pending.size() != 0 || rec_valid) begin
      step();
      if (cycle - start > 64 + 24)
        fail($sformatf("records of other rows held behind a stalled drain (%0d of 64 taken)", accepts_seen - taken));
    end
    $display("64 records of rows 3, 4, 6 and 8 taken in %0d cycles under a stalled drain", cycle - start);

    // a record of the row being drained waits, and so does the queue behind it
    pending.push_back(record_at(2, 7, 16'hFFFF, 1));
    for (int index = 0; index < 40; index++)
      pending.push_back(record_at(5, index % 16, index, index));
    taken = accepts_seen;
    repeat (120)
      step();
    if (accepts_seen - taken > 24)
      fail($sformatf("%0d entries taken while a record of the row being drained should wait", accepts_seen - taken));
    $display("%0d entries taken behind a record of the row being drained", accepts_seen - taken);

    // release, then close the rows touched
    ready_mode = READY_HIGH;
    foreach (touched[index])
      pending.push_back(token_of(touched[index]));
    settle(20000);
  endtask

  task automatic run_reset();
    // a record in the first cycle after the power-on reset, taken after the clear
    apply_reset(3, 1'b1);
    settle(5000);

    repeat (4) begin
      // every cell written, so that the clear is seen at every address
      valid_mode = VALID_HELD;
      ready_mode = READY_HIGH;
      for (int row = 0; row < 64; row++)
        for (int column = 0; column < 16; column++)
          pending.push_back(record_at(row, column, $urandom_range(16'hFFFF, 1), $urandom_range(14'h3FFE)));

      // reset in mid-traffic, with beats in flight
      valid_mode = VALID_GAPS;
      ready_mode = READY_RANDOM;
      random_traffic(600, 8);
      repeat ($urandom_range(1500, 1100))
        step();
      while (expected.size() == 0)
        step();
      if (pending.size() == 0)
        fail("traffic ended before the reset");
      $display("reset with %0d entries still to send", pending.size());
      pending.delete();
      apply_reset($urandom_range(20, 2), 1'b1);

      // reset again while the SRAMs are cleared
      if ($urandom_range(1)) begin
        repeat ($urandom_range(400, 50))
          step();
        apply_reset($urandom_range(6, 2), 1'b1);
      end
      settle(5000);

      // the clear left every cell empty
      random_traffic(80, 0);
      settle(5000);
      drain_everything();
    end
  endtask

  task automatic run_random();
    int columns[] = '{16, 0, 5, 16, 1, 15, 16, 9};
    foreach (columns[index]) begin
      set_columns(columns[index]);
      valid_mode = valid_mode_t'($urandom_range(1));
      ready_mode = ready_mode_t'($urandom_range(3));
      $display("phase %0d: drain_columns %0d, valid mode %0d, ready mode %0d", index, columns[index], valid_mode, ready_mode);
      random_traffic(1500, $urandom_range(12, 2));
      settle(50000);
    end
    set_columns(16);
    drain_everything();
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reference_clear();
    $display("run %s, seed %0d, clock %0.3f ns", test, seed, period_ns);

    // power-on reset
    if (test != "reset")
      apply_reset(3);

    case (test)
      "workload": run_workload();
      "forward": run_forward();
      "rules": run_rules();
      "scan5": run_scan5();
      "columns": run_columns();
      "reopen": run_reopen();
      "near": run_near();
      "stall": run_stall();
      "reset": run_reset();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    settle(20000);
    $display("%0d entries taken, %0d beats checked in %0d cycles", accepts_seen, beats_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(400000.0 * period_ns);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test, cycle);
    $finish;
  end

endmodule
