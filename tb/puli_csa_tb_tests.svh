// Puli-CSA testbench runs

// Record builders
function automatic logic [63:0] make_record(input int beam, input int row, input logic [11:0] a_amp,
                                           input logic [13:0] a_time, input logic [11:0] b_amp, input logic [13:0] b_time);
  return {6'(beam), 6'(row), a_amp, a_time, b_amp, b_time};
endfunction

// Small value ranges make equal amplitudes and times common on repeated cells
function automatic logic [63:0] random_record(input int beam, input int row);
  logic [11:0] a_amp;
  logic [13:0] b_time;
  int          roll;
  roll = random_below(100);
  if (roll < 4)
    a_amp = 12'h000;
  else if (roll < 8)
    a_amp = 12'hFFF;
  else if (roll < 25)
    a_amp = 12'(100 + random_below(3));
  else
    a_amp = 12'(random32());
  roll = random_below(100);
  if (roll < 12)
    b_time = NO_ARRIVAL;
  else if (roll < 30)
    b_time = 14'(500 + random_below(3));
  else
    b_time = 14'(random_below(16383));
  return make_record(beam, row, a_amp, 14'(random32()), 12'(random32()), b_time);
endfunction

// Queue one record of every beam, in shuffled order
task automatic queue_full_row(input int row);
  int beams [64];
  int pick;
  int swap;
  for (int beam = 0; beam < tags; beam++)
    beams[beam] = beam;
  for (int place = tags - 1; place > 0; place--) begin
    pick = random_below(place + 1);
    swap = beams[place];
    beams[place] = beams[pick];
    beams[pick] = swap;
  end
  for (int place = 0; place < tags; place++)
    records_to_send.push_back(random_record(beams[place], row));
endtask

// Queue records of random beams, some repeated one to four records later
task automatic queue_random_row(input int row, input int count, input int beam_limit, input int repeat_percent);
  logic [63:0] recent [$];
  logic [63:0] word;
  for (int number = 0; number < count; number++) begin
    if (recent.size() > 0 && random_below(100) < repeat_percent)
      word = random_record(int'(recent[random_below(recent.size())][63:58]), row);
    else
      word = random_record(random_below(beam_limit), row);
    records_to_send.push_back(word);
    recent.push_back(word);
    if (recent.size() > 4)
      void'(recent.pop_front());
  end
endtask

task automatic sent_service(input int timeout_us);
  realtime deadline;
  deadline = $realtime + timeout_us * 1000.0;
  while (records_to_send.size() > 0 || rec_valid) begin
    if ($realtime > deadline) begin
      fail($sformatf("the FIFO took no record for %0d us, %0d records left", timeout_us, records_to_send.size()));
      records_to_send.delete();
      return;
    end
    @(posedge clk_acq);
  end
  core_cycles(60);
endtask

task automatic send_and_settle(input int timeout_us = 100);
  wait_for(WAIT_SENT, "", timeout_us);
endtask

// Write a register without touching the reference
task automatic raw_write(input logic [11:0] address, input logic [31:0] value);
  logic        response;
  logic [31:0] unused;
  bus_single(1, address, 3'd2, value, response, unused);
  if (response)
    fail($sformatf("write of %h to %h answered ERROR", value, address));
endtask

// Background traffic
logic traffic_on = 0;
int   traffic_row = 0;

initial begin : traffic_source
  forever begin
    @(posedge clk_acq);
    #0.7;
    if (traffic_on && records_to_send.size() < 16) begin
      queue_full_row(traffic_row);
      traffic_row = (traffic_row + 1) % 64;
    end
  end
end

// Split the drain beats seen so far into rows of the current column count
int parsed_row_tag [$];
int parsed_row_start [$];

function automatic void parse_rows();
  int position;
  parsed_row_tag.delete();
  parsed_row_start.delete();
  position = 0;
  while (position + model_columns < beats_seen.size()) begin
    parsed_row_tag.push_back(int'(beats_seen[position][37:32]));
    parsed_row_start.push_back(position + 1);
    position += model_columns + 1;
  end
endfunction

// Wait until no beat has arrived for a while and STATUS is idle
task automatic quiet_service(input string what);
  int last_size;
  int quiet;
  last_size = -1;
  quiet = 0;
  for (int cycle = 0; cycle < 100000 && quiet < 400; cycle++) begin
    @(negedge clk_core);
    if (beats_seen.size() == last_size)
      quiet++;
    else
      quiet = 0;
    last_size = beats_seen.size();
  end
  if (quiet < 400)
    fail($sformatf("%s: the drain never went quiet", what));
  wait_status_idle(what);
endtask

task automatic wait_quiet(input string what);
  wait_for(WAIT_QUIET, what, 0);
endtask

// Decide which held records reached dispatch, feed the reference and compare
// A record of a dropped column leaves no cell behind, and only the DROPPED count shows that it passed dispatch
task automatic resolve_held(input string what, input int before_reset, input int at_least = 0, input int at_most = -1,
                            input int dropped_passed = 0);
  int          reached;
  int          drops_left;
  int          tag;
  int          beam;
  int          found;
  logic        made;
  logic [63:0] word;
  parse_rows();
  reached = 0;
  drops_left = dropped_passed;
  for (int number = 0; number < before_reset; number++) begin
    word = records_held[number];
    tag = int'(word[57:52]);
    beam = int'(word[63:58]);
    if (beam >= model_columns) begin
      made = drops_left > 0;
      if (made)
        drops_left--;
    end else begin
      found = -1;
      for (int row = 0; row < parsed_row_tag.size() && found < 0; row++)
        if (parsed_row_tag[row] == tag)
          found = parsed_row_start[row];
      made = found >= 0 && beats_seen[found + beam][31];
    end
    if (made && reached != number && beam >= model_columns)
      fail($sformatf("%s: record %0d was counted in DROPPED although record %0d before it was lost", what, number, reached));
    else if (made && reached != number)
      fail($sformatf("%s: record %0d reached the grid although record %0d before it was lost", what, number, reached));
    if (made)
      reached = number + 1;
  end
  $display("[%0.1f ns] %s: %0d of %0d records accepted before the reset reached the grid", $realtime, what, reached, before_reset);
  if (drops_left > 0)
    fail($sformatf("%s: DROPPED counts %0d more records than the held ones that passed dispatch", what, drops_left));
  if (reached < at_least)
    fail($sformatf("%s: %0d held records passed dispatch, although it had taken %0d before the reset", what, reached, at_least));
  if (at_most >= 0 && reached > at_most)
    fail($sformatf("%s: %0d held records passed dispatch, although only the first %0d had left the FIFO before the reset",
                   what, reached, at_most));
  for (int number = 0; number < reached; number++)
    model_record(records_held[number]);
  for (int number = before_reset; number < records_held.size(); number++)
    model_record(records_held[number]);
  model_flush();
  records_held.delete();
  records_held_time.delete();
  records_held_back = 0;
  compare_held = 0;
  wait_drain(what);
endtask

// Find where a flush written during a stream of one row split it, then feed the reference and compare
task automatic resolve_flush_split(input string what, input realtime write_started, input realtime write_done);
  int   tag;
  int   first_row;
  int   second_row;
  int   split;
  int   beam;
  logic in_first;
  logic in_second;
  parse_rows();
  tag = int'(records_held[0][57:52]);
  first_row = -1;
  second_row = -1;
  for (int row = 0; row < parsed_row_tag.size(); row++)
    if (parsed_row_tag[row] == tag) begin
      if (first_row < 0)
        first_row = parsed_row_start[row];
      else if (second_row < 0)
        second_row = parsed_row_start[row];
    end
  split = 0;
  for (int number = 0; number < records_held.size(); number++) begin
    beam = int'(records_held[number][63:58]);
    in_first = first_row >= 0 && beats_seen[first_row + beam][31];
    in_second = second_row >= 0 && beats_seen[second_row + beam][31];
    if (in_first == in_second)
      fail($sformatf("%s: record %0d of beam %0d is in %s", what, number, beam, in_first ? "both rows" : "neither row"));
    else if (in_first && split != number)
      fail($sformatf("%s: record %0d went ahead of the flush although record %0d did not", what, number, split));
    else if (in_first)
      split = number + 1;
  end
  for (int number = 0; number < records_held.size(); number++) begin
    if (number < split && records_held_time[number] > write_done)
      fail($sformatf("%s: record %0d, accepted after the flush write completed, was flushed with the earlier ones", what, number));
    if (number >= split && records_held_time[number] < write_started)
      fail($sformatf("%s: record %0d, accepted before the flush write started, was left for after it", what, number));
  end
  $display("[%0.1f ns] %s: the flush mark fell after %0d of %0d records", $realtime, what, split, records_held.size());
  for (int number = 0; number < records_held.size(); number++) begin
    if (number == split)
      model_flush();
    model_record(records_held[number]);
  end
  if (split == records_held.size())
    model_flush();
  model_flush();
  records_held.delete();
  records_held_time.delete();
  records_held_back = 0;
  compare_held = 0;
  wait_drain(what);
endtask

// Drop the expectations of a core reset once it has been asserted
task automatic core_reset_taken(input string what);
  #15;
  if (beats_seen.size() > 0)
    fail($sformatf("%s: %0d beats before the reset were not expected", what, beats_seen.size()));
  beats_seen.delete();
  expected_beats.delete();
  fires_expected.delete();
  model_reset();
endtask

// Wait until nothing is in flight and no register is accessed, so that every regional gate can close
task automatic wait_block_idle(input string what);
  int quiet;
  if (records_to_send.size() > 0 || rec_valid)
    send_and_settle();
  wait_status_idle(what);
  quiet = 0;
  for (int cycle = 0; cycle < 20000 && quiet < 200; cycle++) begin
    @(negedge clk_core);
    quiet = (drain_valid || fires_expected.size() > 0) ? 0 : quiet + 1;
  end
  if (quiet < 200 || expected_beats.size() > 0)
    fail($sformatf("%s: the block never went idle", what));
endtask

task automatic wait_headers(input int count, input string what);
  for (int cycle = 0; cycle < 5000 && headers_seen.size() < count; cycle++)
    @(negedge clk_core);
  if (headers_seen.size() < count)
    fail($sformatf("%s: %0d of %0d headers arrived", what, headers_seen.size(), count));
endtask

// Judge one header field by field, with the overrun bit expected clear unless it is left out
function automatic void check_header(input string what, input logic [63:0] header, input int tag, input logic stale,
                                     input logic [15:0] line, input logic [15:0] index, input logic judge_overrun = 1);
  logic [63:0] wanted;
  wanted = {1'b0, stale, 24'b0, 6'(tag), line, index};
  if (!judge_overrun)
    wanted[63] = header[63];
  if (header !== wanted)
    fail($sformatf("%s: header %h, expected row %0d with overrun %b, stale %b, line %h and index %h", what, header, tag,
                   wanted[63], stale, line, index));
  else
    $display("[%0.1f ns] %s: header of row %0d has stale %b, line %h and index %h", $realtime, what, tag, stale, line, index);
endfunction

// Sustained workload from the model's files
logic [64:0] file_records [65536];
logic [16:0] file_gains [64];
real         records_rate_least = -1.0;

task automatic test_file_workload(input string name, input int columns, input logic power_window);
  string  base;
  int     record_count;
  longint accepted_before;
  longint cycles;
  real    rate;
  realtime started;

  // Load the record stream, gains and expected beats
  base = {"tests/cases/", name};
  for (int entry = 0; entry < 65536; entry++) begin
    file_records[entry] = {1'b1, 64'b0};
    file_beats[entry] = {1'b1, 68'b0};
  end
  for (int beam = 0; beam < tags; beam++)
    file_gains[beam] = {1'b1, 16'b0};
  $readmemh({base, ".rec"}, file_records);
  $readmemh({base, ".gain"}, file_gains);
  $readmemh({base, ".drain"}, file_beats);
  record_count = 0;
  while (record_count < 65535 && !file_records[record_count][64])
    record_count++;
  file_beat_count = 0;
  while (file_beat_count < 65535 && !file_beats[file_beat_count][68])
    file_beat_count++;
  for (int beam = 0; beam < tags; beam++)
    if (file_gains[beam][16])
      fail($sformatf("%s.gain holds no gain for beam %0d", base, beam));
  if (record_count == 0 || file_beat_count == 0 || record_count >= 65535 || file_beat_count >= 65535) begin
    fail($sformatf("%s: read %0d records and %0d beats", base, record_count, file_beat_count));
    return;
  end
  $display("[%0.1f ns] workload %s: %0d records, %0d beats, %0d active columns", $realtime, name, record_count, file_beat_count, columns);

  // Configure as the model did
  reg_write(REG_COLUMNS, columns);
  wait_status_idle("COLUMNS");
  reg_write(REG_DISTANCE, 1);
  for (int beam = 0; beam < tags; beam++)
    reg_write(REG_GAIN + 12'(beam * 4), {16'b0, file_gains[beam][15:0]});
  reg_check_all("configuration");

  // Stream every record at the full rate
  drain_stall_percent = 0;
  record_gap_percent = 0;
  check_against_file = 1;
  file_beat_position = 0;
  accepted_before = records_accepted;
  first_accept_cycle = -1;
  core_cycles(10);
  started = $realtime;
  for (int entry = 0; entry < record_count; entry++)
    records_to_send.push_back(file_records[entry][63:0]);
  send_and_settle(400);
  if (power_window) begin
    $display("FIGURE traffic_start_ns %0.1f", started);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
  end

  // Flush and take the last rows
  reg_write(REG_FLUSH, 1);
  wait_drain(name, 400);
  if (file_beat_position != file_beat_count)
    fail($sformatf("%s: %0d of the model's %0d beats arrived", name, file_beat_position, file_beat_count));
  check_against_file = 0;

  // Measure the record rate
  cycles = last_accept_cycle - first_accept_cycle + 1;
  rate = real'(records_accepted - accepted_before) / real'(cycles);
  records_rate_least = rate;
  $display("[%0.1f ns] %s: %0d records accepted in %0d clk_acq cycles", $realtime, name, records_accepted - accepted_before, cycles);
  $display("FIGURE records_per_acq_cycle %0.6f", rate);
  if (records_accepted - accepted_before != cycles)
    fail($sformatf("%s: the front end was held off for %0d cycles", name, cycles - (records_accepted - accepted_before)));
  wait_status_idle(name);
  reg_check(REG_DROPPED);
  reg_check(REG_STATUS);
endtask

// Registers and the AHB-Lite slave
task automatic test_registers();
  logic        response;
  logic [31:0] value;
  int          held_before;

  $display("[%0.1f ns] registers: reset values", $realtime);
  reg_check_all("reset values");

  $display("[%0.1f ns] registers: byte and halfword reads", $realtime);
  bus_clear();
  for (int lane = 0; lane < 4; lane++)
    bus_add(BUS_NONSEQ, REG_ID + 12'(lane), 0, 3'd0, 0);
  bus_add(BUS_NONSEQ, REG_ID, 0, 3'd1, 0);
  bus_add(BUS_NONSEQ, REG_ID + 2, 0, 3'd1, 0);
  bus_add(BUS_NONSEQ, REG_FILTER + 1, 0, 3'd0, 0);
  bus_add(BUS_NONSEQ, REG_PITCH + 2, 0, 3'd1, 0);
  bus_run("byte and halfword reads");

  $display("[%0.1f ns] registers: word writes and field limits", $realtime);
  reg_write(REG_GAIN + 20, 32'hDEAD_1234);
  reg_write(REG_GAIN + 252, 32'h0000_FFFF);
  reg_write(REG_FILTER, 32'hFFFF_0A0B);
  reg_write(REG_BACKLASH, 32'hFFFF_F123);
  reg_write(REG_PITCH, 32'h1234_0010);
  reg_write(REG_PITCH, 32'h0001_0000);
  reg_write(REG_PITCH, 0);
  reg_write(REG_DISTANCE, 6);
  reg_check(REG_DISTANCE);
  reg_write(REG_DISTANCE, 32'h20);
  reg_check(REG_DISTANCE);
  reg_write(REG_DISTANCE, 32'hFFFF_FFFF);
  reg_check(REG_DISTANCE);
  reg_write(REG_DISTANCE, 1);
  reg_write(REG_COLUMNS, 0);
  reg_write(REG_COLUMNS, 65);
  reg_write(REG_COLUMNS, 32'h80);
  reg_write(REG_COLUMNS, 32'h140);
  reg_check(REG_COLUMNS);
  reg_write(REG_COLUMNS, 32);
  wait_status_idle("COLUMNS 32");
  reg_check(REG_COLUMNS);
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");
  reg_write(REG_ID, 32'h1234_5678);
  reg_write(REG_SCAN_POSITION, 32'hFFFF_FFFF);
  reg_write(REG_INDEX_POSITION, 32'hFFFF_FFFF);
  reg_write(REG_FLUSH, 32'hFFFF_FFFF);
  reg_write(REG_STATUS, 32'hFFFF_FFFF);
  reg_write(REG_DROPPED, 32'hFFFF_FFFF);
  wait_status_idle("FLUSH");
  reg_check_all("word writes");

  $display("[%0.1f ns] registers: byte and halfword writes", $realtime);
  bus_clear();
  for (int lane = 0; lane < 4; lane++)
    bus_add(BUS_NONSEQ, REG_GAIN + 36 + 12'(lane), 1, 3'd0, random32());
  bus_add(BUS_NONSEQ, REG_GAIN + 40, 1, 3'd1, random32());
  bus_add(BUS_NONSEQ, REG_GAIN + 42, 1, 3'd1, random32());
  bus_add(BUS_NONSEQ, REG_FILTER + 1, 1, 3'd0, random32());
  bus_add(BUS_NONSEQ, REG_FILTER, 1, 3'd0, random32());
  bus_add(BUS_NONSEQ, REG_BACKLASH + 2, 1, 3'd1, random32());
  bus_add(BUS_NONSEQ, REG_BACKLASH + 1, 1, 3'd0, random32());
  bus_add(BUS_NONSEQ, REG_GAIN + 36, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 40, 0, 3'd0, 0);
  bus_add(BUS_NONSEQ, REG_FILTER + 2, 0, 3'd1, 0);
  bus_add(BUS_NONSEQ, REG_BACKLASH + 3, 0, 3'd0, 0);
  bus_run("byte and halfword writes");
  reg_check_all("byte and halfword writes");
  for (int beam = 0; beam < tags; beam += 5) begin
    bus_clear();
    for (int next = beam; next < beam + 5 && next < tags; next++) begin
      bus_add(BUS_NONSEQ, REG_GAIN + 12'(next * 4 + 1), 1, 3'd0, random32());
      bus_add(BUS_NONSEQ, REG_GAIN + 12'(next * 4), 1, 3'd0, random32());
      bus_add(BUS_NONSEQ, REG_GAIN + 12'(next * 4 + 2), 1, 3'd1, random32());
    end
    bus_run("byte lanes of every gain");
  end
  reg_check_all("byte lanes of every gain");

  $display("[%0.1f ns] registers: ERROR responses", $realtime);
  bus_clear();
  bus_add(BUS_NONSEQ, REG_GAIN + 4, 1, 3'd2, 32'h0000_0077);
  bus_add(BUS_NONSEQ, 12'h034, 1, 3'd2, 32'h0000_0011);
  bus_add(BUS_NONSEQ, REG_GAIN + 8, 1, 3'd2, 32'h0000_0088);
  bus_add(BUS_NONSEQ, 12'h0FC, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 4, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, 12'h200, 1, 3'd2, 32'h0000_0022);
  bus_add(BUS_NONSEQ, 12'hFFC, 1, 3'd2, 32'h0000_0033);
  bus_add(BUS_NONSEQ, 12'h7FC, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 5, 1, 3'd1, 32'h0055_5500);
  bus_add(BUS_NONSEQ, REG_GAIN + 6, 1, 3'd2, 32'h5555_5555);
  bus_add(BUS_NONSEQ, REG_FILTER + 3, 1, 3'd1, 32'h5555_5555);
  bus_add(BUS_NONSEQ, REG_DISTANCE + 1, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN, 1, 3'd3, 32'h0000_0044);
  bus_add(BUS_NONSEQ, REG_ID, 0, 3'd3, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 12, 1, 3'd7, 32'h0000_0066);
  bus_add(BUS_NONSEQ, REG_GAIN + 8, 0, 3'd2, 0);
  bus_run("ERROR responses");
  bus_clear();
  bus_add(BUS_NONSEQ, 12'h030, 1, 3'd0, 32'h0000_0001);
  bus_add(BUS_NONSEQ, REG_COLUMNS + 2, 1, 3'd2, 32'h0000_0004);
  bus_add(BUS_NONSEQ, REG_FLUSH + 1, 1, 3'd1, 32'h0000_0101);
  bus_run("ERROR responses");
  reg_check_all("after ERROR responses");

  $display("[%0.1f ns] registers: IDLE, BUSY and SEQ transfers", $realtime);
  bus_clear();
  bus_add(BUS_IDLE, REG_GAIN + 12, 1, 3'd2, 32'h1111);
  bus_add(BUS_NONSEQ, REG_GAIN + 12, 1, 3'd2, 32'h0303);
  bus_add(BUS_BUSY, REG_GAIN + 16, 1, 3'd2, 32'h2222);
  bus_add(BUS_SEQ, REG_GAIN + 16, 1, 3'd2, 32'h0404);
  bus_add(BUS_IDLE, REG_GAIN + 16, 0, 3'd2, 0);
  bus_add(BUS_IDLE, REG_COLUMNS, 1, 3'd2, 32'h5);
  bus_add(BUS_SEQ, REG_GAIN + 12, 0, 3'd2, 0);
  bus_add(BUS_BUSY, REG_GAIN + 12, 1, 3'd2, 32'h3333);
  bus_add(BUS_NONSEQ, REG_GAIN + 16, 0, 3'd2, 0);
  bus_add(BUS_IDLE, REG_GAIN + 16, 1, 3'd2, 32'h4444);
  bus_run("IDLE, BUSY and SEQ transfers");

  $display("[%0.1f ns] registers: another slave holds the bus", $realtime);
  held_before = ahb_held_off;
  for (int waits = 0; waits < 4; waits++) begin
    other_wait_states = waits;
    bus_clear();
    bus_add(BUS_OTHER, REG_GAIN + 24, 1, 3'd2, 32'h0BAD);
    bus_add(BUS_NONSEQ, REG_GAIN + 28, 1, 3'd2, 32'h0700 + waits);
    bus_add(BUS_OTHER, REG_GAIN + 28, 0, 3'd2, 0);
    bus_add(BUS_OTHER, REG_GAIN + 28, 1, 3'd2, 32'h0BAD);
    bus_add(BUS_NONSEQ, REG_GAIN + 24, 0, 3'd2, 0);
    bus_add(BUS_NONSEQ, REG_GAIN + 28, 0, 3'd2, 0);
    bus_add(BUS_OTHER, REG_GAIN + 24, 1, 3'd2, 32'h0BAD);
    bus_add(BUS_NONSEQ, 12'h200, 1, 3'd2, 32'h0BAD);
    bus_add(BUS_OTHER, REG_GAIN + 24, 0, 3'd2, 0);
    bus_add(BUS_NONSEQ, REG_GAIN + 28, 1, 3'd1, 32'h0000_0A00 + waits);
    bus_add(BUS_OTHER, REG_GAIN + 28, 0, 3'd2, 0);
    bus_add(BUS_OTHER, REG_GAIN + 28, 0, 3'd2, 0);
    bus_add(BUS_NONSEQ, REG_GAIN + 28, 0, 3'd0, 0);
    bus_run("another slave on the bus");
  end
  other_wait_states = 2;

  // Each address phase above that met the other slave's wait states must have been left alone
  $display("[%0.1f ns] registers: %0d address phases presented while another slave held hready low",
           $realtime, ahb_held_off - held_before);
  if (ahb_held_off - held_before < 12)
    fail($sformatf("only %0d address phases met another slave's wait states", ahb_held_off - held_before));

  $display("[%0.1f ns] registers: back-to-back transfers", $realtime);
  bus_clear();
  bus_add(BUS_NONSEQ, REG_GAIN + 44, 1, 3'd2, 32'h00A1);
  bus_add(BUS_NONSEQ, REG_GAIN + 48, 1, 3'd2, 32'h00B2);
  bus_add(BUS_NONSEQ, REG_GAIN + 44, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 48, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 44, 1, 3'd2, 32'hC3C3);
  bus_add(BUS_NONSEQ, REG_GAIN + 44, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 49, 1, 3'd0, 32'h0000_7E00);
  bus_add(BUS_NONSEQ, REG_GAIN + 48, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_GAIN + 48, 1, 3'd1, 32'h0000_0101);
  bus_add(BUS_SEQ, REG_GAIN + 52, 1, 3'd2, 32'h0000_0202);
  bus_add(BUS_SEQ, REG_GAIN + 48, 0, 3'd2, 0);
  bus_add(BUS_SEQ, REG_GAIN + 52, 0, 3'd2, 0);
  bus_run("back-to-back transfers");

  $display("[%0.1f ns] registers: transfers in the first cycle after rst_fab_n (R8)", $realtime);
  for (int attempt = 0; attempt < 4; attempt++) begin
    @(posedge clk_fab);
    #0.5;
    rst_fab_n = 0;
    fab_cycles(5);
    fork
      begin
        @(posedge clk_fab);
        #0.5;
        rst_fab_n = 1;
      end
    join_none
    bus_clear();
    if (attempt % 2 == 0)
      bus_add(BUS_NONSEQ, REG_GAIN + 56, 1, 3'd2, random32());
    else
      bus_add(BUS_NONSEQ, REG_GAIN + 56, 0, 3'd2, 0);
    bus_add(BUS_NONSEQ, REG_GAIN + 56, 0, 3'd2, 0);
    bus_run("first cycle after rst_fab_n");
    if (bus_abandoned)
      fail("the transfer in the first cycle after rst_fab_n was abandoned");
  end

  reg_check_all("end of the register run");
endtask

// Encoders, backlash, grid lines and fire
task automatic test_encoder();
  int length;

  $display("[%0.1f ns] encoder: steps on a pitch of one count", $realtime);
  reg_write(REG_PITCH, 1);
  length = int'(model_filter[7:0]);
  encoder_align();
  scan_move(8, length + 2);
  wait_fires("forward steps");
  reg_check(REG_SCAN_POSITION);

  $display("[%0.1f ns] encoder: pulses shorter than the filter", $realtime);
  encoder_align();
  for (int pin = 0; pin < 2; pin++) begin
    encoder_glitch(pin, length - 2);
    #(core_period * (length + 3));
  end
  scan_move(-3, length + 2);
  encoder_glitch(1, length - 2);
  #(core_period * (length + 3));
  wait_fires("reverse steps");
  reg_check(REG_SCAN_POSITION);

  pitch_one_back_and_forth();
  pitch_write_leaving_zero();

  $display("[%0.1f ns] encoder: both scan inputs change at once", $realtime);
  {enc_scan_a, enc_scan_b} = ~{enc_scan_a, enc_scan_b};
  model_scan_error = 1;
  #(core_period * (length + 3));
  reg_check(REG_SCAN_POSITION);
  reg_check(REG_STATUS);
  reg_write(REG_STATUS, 32'h20);
  reg_check(REG_STATUS);
  encoder_align();
  scan_move(2, length + 2);
  wait_fires("steps after the error");

  $display("[%0.1f ns] encoder: index axis with a filter of 10", $realtime);
  bus_clear();
  bus_add(BUS_NONSEQ, REG_FILTER + 1, 1, 3'd0, 32'h5A5A_0A5A);
  bus_run("index filter");
  encoder_align();
  index_move(5, 12);
  encoder_glitch(2, 8);
  #(core_period * 13);
  encoder_glitch(3, 8);
  #(core_period * 13);
  index_move(-2, 12);
  reg_check(REG_INDEX_POSITION);
  {enc_index_a, enc_index_b} = ~{enc_index_a, enc_index_b};
  model_index_error = 1;
  #(core_period * 14);
  reg_check(REG_STATUS);
  reg_write(REG_STATUS, 32'h40);
  index_move(-6, 12);
  reg_check(REG_INDEX_POSITION);
  reg_check(REG_STATUS);

  $display("[%0.1f ns] encoder: filter lengths 0 and 12", $realtime);
  reg_write(REG_FILTER, 32'h0A00);
  encoder_align();
  scan_move(5, 3);
  scan_step(-1, 4);
  scan_step(1, 4);
  wait_fires("filter length 0");

  // A fire in the cycle after another finds the holding register busy, so it is lost and sets overrun
  reg_check(REG_STATUS);
  encoder_align();
  scan_step(1, 1);
  next_fire_lost = 1;
  scan_step(1, 6);
  wait_fires("fires one cycle apart");
  check_fire_spacing(1);
  reg_check(REG_STATUS);
  records_to_send.push_back(random_record(2, int'(model_scan_line[5:0] - 6'd1)));
  records_to_send.push_back(random_record(3, int'(model_scan_line[5:0])));
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("fires one cycle apart");
  reg_write(REG_STATUS, 32'h10);
  reg_check(REG_STATUS);

  // Fires two cycles apart are both recorded, with no overrun
  $display("[%0.1f ns] encoder: fires two cycles apart", $realtime);
  encoder_align();
  scan_step(1, 2);
  scan_step(1, 6);
  wait_fires("fires two cycles apart");
  check_fire_spacing(2);
  reg_check(REG_STATUS);
  records_to_send.push_back(random_record(2, int'(model_scan_line[5:0] - 6'd1)));
  records_to_send.push_back(random_record(3, int'(model_scan_line[5:0])));
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("fires two cycles apart");
  reg_check(REG_STATUS);

  five_fires_in_a_row();
  reg_write(REG_FILTER, 32'h0A0C);
  encoder_align();
  encoder_glitch(0, 10);
  #(core_period * 15);
  scan_move(3, 14);
  encoder_glitch(1, 10);
  #(core_period * 15);
  scan_move(-2, 14);
  wait_fires("filter length 12");
  reg_check(REG_SCAN_POSITION);

  // Bring both encoders to 00 before the core reset, so that nothing counts at release
  $display("[%0.1f ns] encoder: backlash of 3 on a pitch of 4, after a core reset", $realtime);
  encoder_align();
  while ({enc_scan_a, enc_scan_b} != 2'b00)
    scan_step(1, 14);
  while ({enc_index_a, enc_index_b} != 2'b00)
    index_step(1, 12);
  wait_fires("return to 00");
  reg_check(REG_STATUS);
  rst_core_n = 0;
  core_reset_taken("encoder");
  #(200);
  rst_core_n = 1;
  core_cycles(20);
  reg_check_all("after the core reset");
  reg_write(REG_BACKLASH, 3);
  reg_write(REG_PITCH, 4);
  reg_write(REG_FILTER, 32'h0303);
  encoder_align();
  scan_move(10, 5);
  wait_fires("forward 10");
  reg_check(REG_SCAN_POSITION);
  scan_move(-3, 5);
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(-1, 5);
  scan_move(-2, 5);
  scan_move(-5, 5);
  wait_fires("back beyond the play");
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(-4, 5);
  scan_move(2, 5);
  wait_fires("below zero");
  reg_check(REG_SCAN_POSITION);

  $display("[%0.1f ns] encoder: random walk with reversals", $realtime);
  begin
    int direction;
    direction = 1;
    encoder_align();
    for (int step = 0; step < 160; step++) begin
      if (random_below(100) < 20)
        direction = -direction;
      scan_step(direction, 5);
      if (step % 40 == 39) begin
        wait_fires("random walk");
        reg_check(REG_SCAN_POSITION);
        encoder_align();
      end
    end
  end
  wait_fires("random walk");
  reg_check_all("after the random walk");

  settings_while_moving();
  reg_check_all("end of the encoder run");
  $display("[%0.1f ns] encoder: %0d fires, longest latency %0d core cycles", $realtime, fires_seen, fire_latency_max);
  report_fire_latency();
endtask

task automatic check_fire_spacing(input int cycles);
  if (last_fire_edge - previous_fire_edge != cycles)
    fail($sformatf("the last two fires came %0d core cycles apart, not %0d", last_fire_edge - previous_fire_edge, cycles));
endtask

// Every step fires on a pitch of one, each backward step from phase 0 included
task automatic pitch_one_back_and_forth();
  int          walk [$];
  int          length;
  int          fires_before;
  logic [15:0] line;
  logic [31:0] value;

  $display("[%0.1f ns] encoder: back and forth on a pitch of one, across line 0 (E4)", $realtime);
  reg_write(REG_PITCH, 1);
  length = int'(model_filter[7:0]);

  // Walk with reversals down through line 0 and back, reading the position every six steps
  walk = '{1, -1, 1, -1, -1, 1, -1, -1, -1, -1, -1, -1, -1, -1, 1, -1, 1, 1, -1, 1, 1, 1, 1, 1};
  line = model_scan_line;
  fires_before = fires_seen;
  encoder_align();
  foreach (walk[step]) begin
    scan_step(walk[step], length + 2);
    line = line + 16'(walk[step]);
    if (step % 6 == 5) begin
      wait_fires("back and forth on a pitch of one");
      reg_read(REG_SCAN_POSITION, value);
      if (value != {line, 16'h0000})
        fail($sformatf("SCAN_POSITION reads %h after %0d steps back and forth, expected line %h at phase 0", value, step + 1, line));
      encoder_align();
    end
  end
  if (fires_seen - fires_before != walk.size())
    fail($sformatf("%0d steps on a pitch of one gave %0d fires", walk.size(), fires_seen - fires_before));
endtask

// A write whose result would leave PITCH at 0 is ignored as a whole
task automatic pitch_write_leaving_zero();
  int          length;
  int          fires_before;
  logic [31:0] value;

  $display("[%0.1f ns] encoder: byte and halfword writes that would leave PITCH 0100 at 0 (E7)", $realtime);
  length = int'(model_filter[7:0]);

  // Write 0 to the upper byte and to the lower halfword, with other lanes that are not 0
  reg_write(REG_PITCH, 32'h0100);
  bus_clear();
  bus_add(BUS_NONSEQ, REG_PITCH + 1, 1, 3'd0, 32'hA5A5_00A5);
  bus_add(BUS_NONSEQ, REG_PITCH, 1, 3'd1, 32'h5A5A_0000);
  bus_run("writes that would leave PITCH at 0");
  reg_read(REG_PITCH, value);
  if (value != 32'h0100)
    fail($sformatf("PITCH reads %h after writes that would leave it at 0, not 0100", value));

  // Scan two grid lines of 256 counts
  fires_before = fires_seen;
  encoder_align();
  scan_move(512, length + 2);
  wait_fires("two lines of 256 counts");
  if (fires_seen - fires_before != 2)
    fail($sformatf("512 counts on a pitch of 256 gave %0d fires", fires_seen - fires_before));
  reg_check(REG_SCAN_POSITION);

  // Write 0 to the upper byte of 0102, which leaves 2 and is taken
  $display("[%0.1f ns] encoder: a byte write of 0 to the upper byte of PITCH 0102 is taken", $realtime);
  reg_write(REG_PITCH, 32'h0102);
  bus_clear();
  bus_add(BUS_NONSEQ, REG_PITCH + 1, 1, 3'd0, 32'hA5A5_00A5);
  bus_run("byte write that leaves PITCH at 2");
  reg_read(REG_PITCH, value);
  if (value != 32'h0002)
    fail($sformatf("PITCH reads %h after a byte write of 0 to its upper byte, not 0002", value));

  // Scan two grid lines of 2 counts
  fires_before = fires_seen;
  encoder_align();
  scan_move(4, length + 2);
  wait_fires("two lines of 2 counts");
  if (fires_seen - fires_before != 2)
    fail($sformatf("4 counts on a pitch of 2 gave %0d fires", fires_seen - fires_before));
  reg_check(REG_SCAN_POSITION);
  reg_write(REG_PITCH, 1);
endtask

// In a run of fires in consecutive cycles every second one is recorded, and the others set STATUS.overrun
task automatic five_fires_in_a_row();
  int          first_tag;
  int          found;
  int          row_beats;
  logic [15:0] base_line;
  logic [15:0] index;
  logic [31:0] earlier [5];
  logic [31:0] status;
  beat_t       beat;

  $display("[%0.1f ns] encoder: five fires in consecutive cycles (E3)", $realtime);

  // Close a row of each of the five tags ahead, so that every entry is free and its last line and index are known
  first_tag = int'(model_scan_line[5:0] + 6'd1);
  headers_seen.delete();
  for (int fire = 0; fire < 5; fire++)
    records_to_send.push_back(random_record(fire, (first_tag + fire) % 64));
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("rows ahead of the five fires");
  for (int fire = 0; fire < 5; fire++) begin
    found = -1;
    foreach (headers_seen[number])
      if (int'(headers_seen[number][37:32]) == (first_tag + fire) % 64)
        found = number;
    if (found < 0)
      fail($sformatf("no header of row %0d came ahead of the five fires", (first_tag + fire) % 64));
    earlier[fire] = found < 0 ? 32'b0 : headers_seen[found][31:0];
  end

  // Take five forward steps one core cycle apart on a pitch of one
  base_line = model_scan_line;
  index = model_index_position;
  fire_edges.delete();
  encoder_align();
  for (int fire = 0; fire < 5; fire++) begin
    next_fire_lost = fire % 2 == 1;
    scan_step(1, fire == 4 ? 6 : 1);
  end
  wait_fires("five fires in consecutive cycles");
  if (fire_edges.size() != 5 || fire_edges[fire_edges.size() - 1] - fire_edges[0] != 4)
    fail($sformatf("%0d fires came, not five in consecutive core cycles", fire_edges.size()));
  reg_read(REG_STATUS, status);
  if (!status[4])
    fail($sformatf("STATUS is %h after fires in consecutive cycles, with overrun clear", status));

  // Send one record of each fired row and flush, holding the comparison until the headers are judged
  records_held_back = 1;
  compare_held = 1;
  headers_seen.delete();
  for (int fire = 0; fire < 5; fire++)
    records_to_send.push_back(random_record(5 + fire, (first_tag + fire) % 64));
  send_and_settle();
  raw_write(REG_FLUSH, 1);
  wait_headers(5, "five fires in consecutive cycles");
  row_beats = model_columns + 1;
  for (int cycle = 0; cycle < 2000 && beats_seen.size() < 5 * row_beats; cycle++)
    @(negedge clk_core);

  // Rows of the first, third and fifth fire carry that fire, and the others keep their last line and index
  // The overrun bit of a row whose fire was lost in a run is left unjudged, since only STATUS.overrun is defined for it.
  for (int fire = 0; fire < 5 && fire < headers_seen.size(); fire++)
    if (fire % 2 == 0)
      check_header("five fires in consecutive cycles", headers_seen[fire], (first_tag + fire) % 64, 0,
                   base_line + 16'(fire + 1), index);
    else
      check_header("five fires in consecutive cycles", headers_seen[fire], (first_tag + fire) % 64, 1,
                   earlier[fire][31:16], earlier[fire][15:0], 0);
  if (headers_seen.size() >= 4)
    $display("[%0.1f ns] encoder: overrun bits %b and %b in the rows of the second and fourth fire", $realtime,
             headers_seen[1][63], headers_seen[3][63]);

  // Feed the reference, taking the unjudged bits as seen, and compare every beat
  foreach (records_held[number])
    model_record(records_held[number]);
  model_flush();
  for (int fire = 1; fire < 5; fire += 2)
    if (fire < headers_seen.size() && fire * row_beats < expected_beats.size()) begin
      beat = expected_beats[fire * row_beats];
      beat.data[63] = headers_seen[fire][63];
      expected_beats[fire * row_beats] = beat;
    end
  records_held.delete();
  records_held_time.delete();
  records_held_back = 0;
  compare_held = 0;
  wait_drain("five fires in consecutive cycles");
  reg_check(REG_STATUS);
  reg_write(REG_STATUS, 32'h10);
  reg_check(REG_STATUS);
endtask

// Print the latency at each filter length and the worst excess over the length, with 0 counted as 1
task automatic report_fire_latency();
  int lengths;
  int beyond;
  int limit;
  lengths = 0;
  beyond = -1;
  limit = 256;
  for (int length = 0; length < limit; length++)
    if (latency_count[length] > 0) begin
      lengths++;
      $display("[%0.1f ns] encoder: filter length %0d, %0d fires, %0d to %0d core cycles from the input edge",
               $realtime, length, latency_count[length], latency_least[length], latency_most[length]);
      if (latency_most[length] - (length < 1 ? 1 : length) > beyond)
        beyond = latency_most[length] - (length < 1 ? 1 : length);
    end
  if (lengths < 2)
    fail($sformatf("fire latency measured at %0d filter lengths", lengths));
  $display("FIGURE fire_latency_cycles_beyond_filter %0d", beyond);
endtask

// Write a register while the scan axis takes steps whose outcome does not depend on the new value
task automatic write_while_stepping(input logic [11:0] address, input logic [31:0] value, input int counts);
  longint write_start;
  longint write_end;
  int     steps_before;
  int     steps_inside;
  encoder_align();
  steps_before = scan_steps_taken;
  steps_inside = 0;
  write_start = core_edges;
  write_end = core_edges;
  fork
    begin
      reg_write(address, value);
      write_end = core_edges;
      steps_inside = scan_steps_taken - steps_before;
    end
    scan_move(counts, 4);
  join
  $display("[%0.1f ns] encoder: write of %0h to %h took %0d core cycles, with %0d of %0d steps taken before it completed",
           $realtime, value, address, write_end - write_start, steps_inside, counts < 0 ? -counts : counts);
  if (steps_inside < 2 || steps_inside >= (counts < 0 ? -counts : counts))
    fail("the register write did not fall among the steps");
endtask

// FILTER, BACKLASH and PITCH written while the scan moves
task automatic settings_while_moving();
  longint write_start;
  longint write_end;
  longint step_edge;

  $display("[%0.1f ns] encoder: PITCH written below the phase while the scan moves", $realtime);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_BACKLASH, 0);
  reg_write(REG_PITCH, 16);
  encoder_align();
  while (model_play > 0)
    scan_step(-1, 4);
  while (model_scan_phase != 14)
    scan_step(1, 4);
  wait_fires("phase 14");
  reg_check(REG_SCAN_POSITION);

  // Steps back from phase 14 count the phase down under either pitch
  write_while_stepping(REG_PITCH, 4, -8);
  wait_fires("steps back during the PITCH write");
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(-1, 4);
  reg_check(REG_SCAN_POSITION);
  scan_move(1, 4);
  wait_fires("forward from phase 5 under a pitch of 4");
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(-1, 4);
  reg_check(REG_SCAN_POSITION);
  scan_move(1, 4);
  wait_fires("back and forward across the line");
  reg_check(REG_SCAN_POSITION);

  $display("[%0.1f ns] encoder: steps back to the line from a phase above the new pitch", $realtime);
  reg_write(REG_PITCH, 16);
  encoder_align();
  while (model_scan_phase != 15)
    scan_step(1, 4);
  wait_fires("phase 15");
  write_while_stepping(REG_PITCH, 5, -8);
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(-6, 4);
  reg_check(REG_SCAN_POSITION);
  scan_move(-1, 4);
  wait_fires("phase 1 down to the line");
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(-1, 4);
  reg_check(REG_SCAN_POSITION);
  scan_move(-4, 4);
  wait_fires("a full pitch of 5 back");
  reg_check(REG_SCAN_POSITION);

  // Steps back from a play of 12 reduce the play under either backlash
  $display("[%0.1f ns] encoder: BACKLASH written below the play while the scan moves", $realtime);
  reg_write(REG_PITCH, 4);
  reg_write(REG_BACKLASH, 12);
  encoder_align();
  scan_move(15, 4);
  wait_fires("forward beyond a play of 12");
  reg_check(REG_SCAN_POSITION);
  write_while_stepping(REG_BACKLASH, 2, -8);
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  for (int count = 0; count < 5; count++) begin
    scan_move(1, 4);
    wait_fires("forward with the play above the backlash");
    reg_check(REG_SCAN_POSITION);
    encoder_align();
  end
  scan_move(-2, 4);
  reg_check(REG_SCAN_POSITION);
  scan_move(-3, 4);
  wait_fires("back through the new play");
  reg_check(REG_SCAN_POSITION);
  encoder_align();
  scan_move(2, 4);
  scan_move(1, 4);
  wait_fires("forward through the new play");
  reg_check(REG_SCAN_POSITION);

  // A pitch of one fires at every count, so each fire shows when its step was taken
  $display("[%0.1f ns] encoder: a shorter FILTER reaching a change held longer than it", $realtime);
  reg_write(REG_BACKLASH, 0);
  encoder_align();
  while (model_play > 0)
    scan_step(-1, 4);
  reg_write(REG_PITCH, 1);
  reg_write(REG_FILTER, 32'h01FA);
  encoder_align();
  step_edge = core_edges;
  scan_step_within(1, 150, 0, 258, 0);
  write_start = core_edges;
  reg_write(REG_FILTER, 32'h013C);
  write_end = core_edges;
  wait_fires("filter of 250 cut to 60");
  $display("[%0.1f ns] encoder: the change held %0d core cycles when the write started, the write took %0d, the fire came %0d after it started",
           $realtime, write_start - step_edge, write_end - write_start, last_fire_edge - write_start);
  if (last_fire_edge <= write_start || last_fire_edge > write_end + 10)
    fail($sformatf("the held change fired %0d core cycles after the FILTER write started, which took %0d",
                   last_fire_edge - write_start, write_end - write_start));
  if (write_end - write_start + 10 >= 60)
    fail("the FILTER write took too long to tell a taken change from a restarted count");
  reg_check(REG_SCAN_POSITION);

  $display("[%0.1f ns] encoder: FILTER written shorter and longer while a change is held", $realtime);
  reg_write(REG_FILTER, 32'h01FA);
  encoder_align();
  step_edge = core_edges;
  scan_step_within(1, 0, 120, 128, 1);
  reg_write(REG_FILTER, 32'h0178);
  if (core_edges + 2 - step_edge >= 120)
    fail("the FILTER write of 120 arrived after the change had held that long");
  wait_fires("filter of 250 cut to 120");
  reg_write(REG_FILTER, 32'h013C);
  encoder_align();
  step_edge = core_edges;
  scan_step_within(1, 0, 200, 208, 1);
  reg_write(REG_FILTER, 32'h01C8);
  if (core_edges + 2 - step_edge >= 60)
    fail("the FILTER write of 200 arrived after the change had held for the old 60");
  wait_fires("filter of 60 raised to 200");
  reg_check(REG_SCAN_POSITION);
  reg_write(REG_FILTER, 32'h0303);
endtask

// A fire with every regional gate closed must still reach the table
task automatic fire_while_idle();
  int          tag;
  logic [15:0] line;
  logic [15:0] index;

  $display("[%0.1f ns] rows: a fire with the block idle, then its records and a record that closes the row (E1)", $realtime);
  reg_write(REG_DISTANCE, 1);
  reg_write(REG_PITCH, 4);

  // Walk to the count before a grid line
  encoder_align();
  index_move(3, 6);
  while (model_scan_phase != 3)
    scan_step(1, 6);
  wait_fires("up to the count before a line");
  tag = int'(model_scan_line[5:0] + 6'd1);
  line = model_scan_line + 16'd1;
  index = model_index_position;

  // Close a row of the tag first, so that the fire finds its entry free
  records_to_send.push_back(random_record(3, tag));
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("row ahead of the fire while idle");

  // Fire once with every gate closed, and let the block fall idle again
  wait_block_idle("fire while idle");
  encoder_align();
  scan_step(1, 6);
  wait_fires("fire while idle");
  core_cycles(100);

  // Send records of the fired row and one that closes it
  headers_seen.delete();
  queue_random_row(tag, 6, 64, 20);
  records_to_send.push_back(random_record(7, (tag + 1) % 64));
  send_and_settle();
  wait_headers(1, "fire while idle");
  if (headers_seen.size() > 0)
    check_header("fire while idle", headers_seen[0], tag, 0, line, index);
  reg_write(REG_FLUSH, 1);
  wait_drain("fire while idle");
endtask

// An encoder error with every regional gate closed must still reach STATUS
task automatic encoder_error_while_idle();
  logic [31:0] status;

  $display("[%0.1f ns] rows: encoder errors with the block idle (E1)", $realtime);

  // Change both scan inputs at once with every gate closed
  wait_block_idle("scan encoder error while idle");
  encoder_align();
  {enc_scan_a, enc_scan_b} = ~{enc_scan_a, enc_scan_b};
  model_scan_error = 1;
  core_cycles(100);
  reg_read(REG_STATUS, status);
  if (!status[5])
    fail($sformatf("STATUS is %h after a scan encoder error with the block idle, with bit 5 clear", status));
  reg_check(REG_SCAN_POSITION);
  reg_write(REG_STATUS, 32'h20);

  // Change both index inputs at once with every gate closed
  wait_block_idle("index encoder error while idle");
  encoder_align();
  {enc_index_a, enc_index_b} = ~{enc_index_a, enc_index_b};
  model_index_error = 1;
  core_cycles(100);
  reg_read(REG_STATUS, status);
  if (!status[6])
    fail($sformatf("STATUS is %h after an index encoder error with the block idle, with bit 6 clear", status));
  reg_check(REG_INDEX_POSITION);
  reg_write(REG_STATUS, 32'h40);
  reg_check(REG_STATUS);
endtask

// Steps of the fire-at-close sweep, in core cycles from the closing record's transfer
localparam int SWEEP_FIRST = -11;
localparam int SWEEP_LAST = 12;

// Row open and close, flush, the fire-position table and column changes
// Local columns written just ahead of a close, -1 for none
int pattern_columns [8][4] = '{'{0, -1, -1, -1}, '{1, 0, -1, -1}, '{0, 0, -1, -1}, '{2, 1, 0, -1},
                               '{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 1, 0, 0}, '{0, 2, 0, 1}};

task automatic test_rows();
  int          walk [$];
  int          row;
  int          column;
  logic [31:0] status;
  longint      accepted;
  int          held_off;
  realtime     write_started;
  realtime     write_done;

  $display("[%0.1f ns] rows: the first record after reset closes nothing", $realtime);
  queue_random_row(40, 8, 64, 20);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("first record after reset");

  $display("[%0.1f ns] rows: a fire while dispatch is idle lands in the header (R4)", $realtime);
  core_cycles(400);
  encoder_align();
  index_move(5, 6);
  reg_write(REG_PITCH, 4);
  encoder_align();
  scan_move(4, 6);
  wait_fires("fire while idle");
  core_cycles(300);
  queue_random_row(1, 10, 64, 20);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("fire while idle");

  fire_while_idle();
  encoder_error_while_idle();

  $display("[%0.1f ns] rows: reversals inside and beyond a close distance of 5 (R9)", $realtime);
  reg_write(REG_DISTANCE, 5);
  walk = '{10, 11, 12, 11, 10, 13, 14, 15, 16, 12, 20, 14, 62, 63, 0, 1, 61, 3, 2, 35};
  foreach (walk[step])
    queue_random_row(walk[step], 6, 64, 30);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("reversals");

  // Row 60 closes at the first mark. Its later records start a new accumulation, which the second flush closes.
  $display("[%0.1f ns] rows: flush with records held in the FIFO, then a second flush while the first waits", $realtime);
  reg_write(REG_DISTANCE, 7);
  drain_stall_percent = 100;
  for (int tag = 20; tag < 70; tag += 10)
    queue_full_row(tag % 64);
  send_and_settle();
  core_cycles(200);
  reg_write(REG_FLUSH, 1);
  reg_read(REG_STATUS, status);
  if (!status[0])
    fail("flush_busy is low while records wait in the FIFO behind a stalled drain");
  queue_random_row(60 % 64, 12, 64, 0);
  send_and_settle();
  reg_read(REG_STATUS, status);
  if (!status[0])
    fail("flush_busy fell before the second flush, with the first one's records behind a stalled drain");
  reg_write(REG_FLUSH, 1);
  drain_stall_percent = 0;
  wait_drain("second flush");
  wait_status_idle("second flush");

  $display("[%0.1f ns] rows: the FIFO fills behind a stalled drain", $realtime);
  reg_write(REG_DISTANCE, 1);
  drain_stall_percent = 100;
  accepted = records_accepted;
  for (int tag = 20; tag < 29; tag++)
    queue_full_row(tag);
  held_off = 0;
  for (int cycle = 0; cycle < 20000 && held_off < 300; cycle++) begin
    @(negedge clk_acq);
    held_off = (rec_valid && !rec_ready) ? held_off + 1 : 0;
  end
  if (held_off < 300)
    fail("the front end was never held off behind a stalled drain");
  if (records_accepted - accepted < 256)
    fail($sformatf("the FIFO held the front end off after %0d records", records_accepted - accepted));
  $display("[%0.1f ns] rows: the front end was held off after %0d records", $realtime, records_accepted - accepted);
  drain_stall_percent = 0;
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("full FIFO");

  // The later attempts stall dispatch behind two closed rows, so that the mark passes a stalled pipeline
  $display("[%0.1f ns] rows: a flush written while a row streams in", $realtime);
  for (int attempt = 0; attempt < 6; attempt++) begin
    if (attempt >= 3) begin
      drain_stall_percent = 100;
      queue_full_row(33 + attempt);
      queue_full_row(40 + attempt);
      send_and_settle();
    end
    records_held_back = 1;
    compare_held = 1;
    queue_full_row(30 + attempt);
    wait (records_held.size() >= 10 + 6 * (attempt % 3));
    write_started = $realtime;
    raw_write(REG_FLUSH, 1);
    write_done = $realtime;
    send_and_settle();
    drain_stall_percent = 0;
    wait_status_idle("flush during a stream");
    raw_write(REG_FLUSH, 1);
    wait_quiet("flush during a stream");
    resolve_flush_split("flush during a stream", write_started, write_done);
  end

  $display("[%0.1f ns] rows: two accumulations of one tag behind a stalled drain", $realtime);
  reg_write(REG_DISTANCE, 1);
  reg_write(REG_PITCH, 2);
  drain_stall_percent = 100;
  encoder_align();
  scan_move(2, 6);
  wait_fires("first visit");
  queue_random_row(2, 8, 64, 0);
  send_and_settle();
  scan_move(2, 6);
  wait_fires("next line");
  queue_random_row(3, 8, 64, 0);
  send_and_settle();
  core_cycles(100);
  encoder_align();
  index_move(3, 6);
  scan_move(-2, 6);
  wait_fires("second visit");
  queue_random_row(2, 8, 64, 0);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  core_cycles(200);
  drain_stall_percent = 0;
  wait_drain("two accumulations");

  $display("[%0.1f ns] rows: 64 fires behind a stalled drain set overrun (R6)", $realtime);
  reg_write(REG_PITCH, 1);
  drain_stall_percent = 100;
  encoder_align();
  for (int line = 0; line < 4; line++) begin
    scan_step(1, 6);
    wait_fires("rows before the stall");
    records_to_send.push_back(random_record(0, int'(model_scan_line[5:0])));
    records_to_send.push_back(random_record(16, int'(model_scan_line[5:0])));
    records_to_send.push_back(random_record(32, int'(model_scan_line[5:0])));
    records_to_send.push_back(random_record(48, int'(model_scan_line[5:0])));
    send_and_settle();
    encoder_align();
  end
  core_cycles(100);
  scan_move(64, 6);
  wait_fires("64 more lines");
  reg_check(REG_STATUS);
  reg_write(REG_FLUSH, 1);
  drain_stall_percent = 0;
  wait_drain("overrun");
  reg_write(REG_STATUS, 32'h10);
  reg_check(REG_STATUS);

  $display("[%0.1f ns] rows: column changes while rows are open", $realtime);
  drain_stall_percent = 30;
  drain_burst_cycles = 20;
  queue_full_row(8);
  queue_full_row(9);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  queue_full_row(10);
  send_and_settle();
  reg_write(REG_COLUMNS, 16);
  queue_full_row(11);
  queue_full_row(12);
  send_and_settle();
  wait_status_idle("COLUMNS 16");
  reg_check(REG_COLUMNS);
  reg_write(REG_COLUMNS, 64);
  queue_random_row(11, 24, 64, 0);
  queue_full_row(10);
  queue_random_row(12, 24, 64, 0);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("columns back to 64");
  wait_status_idle("COLUMNS 64");
  reg_check(REG_DROPPED);

  $display("[%0.1f ns] rows: a second column change while the first is busy", $realtime);
  drain_stall_percent = 100;
  queue_full_row(13);
  send_and_settle();
  reg_write(REG_COLUMNS, 20);
  reg_read(REG_STATUS, status);
  if (!status[1])
    fail("columns_busy is low while a closed row waits at the drain port");
  reg_write(REG_COLUMNS, 24);
  drain_stall_percent = 0;
  wait_status_idle("COLUMNS 24");
  reg_check(REG_COLUMNS);
  queue_full_row(14);
  queue_full_row(15);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("columns 24");

  $display("[%0.1f ns] rows: dropped records", $realtime);
  reg_check(REG_DROPPED);
  reg_write(REG_DROPPED, 0);
  reg_check(REG_DROPPED);
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");

  // Send the close of each row right behind writes to the first columns that its drain reads
  $display("[%0.1f ns] rows: drains right behind records to the first columns", $realtime);
  row = 40;
  for (int partition = 0; partition < 4; partition++)
    for (int pattern = 0; pattern < 12; pattern++) begin
      queue_random_row(row, 3, 64, 0);
      send_and_settle();
      core_cycles(100);
      for (int place = 0; place < 4; place++) begin
        column = pattern_columns[pattern % 8][place];
        if (column >= 0 && pattern % 2 == 0)
          records_to_send.push_back(random_record(16 * partition + column, row));
        else if (column >= 0)
          records_to_send.push_back(make_record(16 * partition + column, row, 12'hFFF ^ 12'(place), 14'h3FFF ^ 14'(place),
                                                12'hFFF, 14'h3FFE ^ 14'(random_below(256))));
      end
      for (int count = 0; count < pattern / 4; count++)
        records_to_send.push_back(random_record(16 * ((partition + 1 + count) % 4) + 8, row));
      row = (row + 1) % 64;
      records_to_send.push_back(random_record(random_below(64), row));
    end
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("drains behind records");

  // Revisit the last columns of a row while its drain clears them, with old values that a stale read would keep
  $display("[%0.1f ns] rows: records right behind the drain that clears their cells", $realtime);
  for (int partition = 0; partition < 4; partition++)
    for (int gap = 0; gap < 3; gap++) begin
      for (int column = 13; column < 16; column++)
        records_to_send.push_back(make_record(16 * partition + column, row, 12'hFFF, 14'(column), 12'h800, 14'h10));
      records_to_send.push_back(random_record(random_below(64), (row + 1) % 64));
      for (int count = 0; count < gap; count++)
        records_to_send.push_back(random_record(16 * ((partition + 1) % 4) + count, (row + 1) % 64));
      for (int column = 15; column > 11; column--)
        records_to_send.push_back(make_record(16 * partition + column, row, 12'h005, 14'(column + 100), 12'h001, 14'h1000));
      records_to_send.push_back(random_record(random_below(64), (row + 2) % 64));
      send_and_settle();
      core_cycles(150);
      row = (row + 2) % 64;
    end
  reg_write(REG_FLUSH, 1);
  wait_drain("records behind the drain");

  // Close one row twice in quick succession with one to three columns in a partition, so that its second drain reads cells the first is still clearing
  $display("[%0.1f ns] rows: a row drained twice with few columns in the last partition", $realtime);
  for (int partition = 0; partition < 4; partition++)
    for (int count = 1; count < 4; count++) begin
      reg_write(REG_COLUMNS, 16 * partition + count);
      wait_status_idle("COLUMNS");
      for (int between = 1; between < 8; between++) begin
        for (int column = 0; column < count; column++)
          records_to_send.push_back(make_record(16 * partition + column, row, 12'hFFF, 14'(column), 12'h800, 14'h10));
        for (int step = 1; step <= between % 4; step++)
          records_to_send.push_back(random_record(0, (row + step) % 64));
        for (int step = 0; step <= between / 4 + between % 3; step++)
          records_to_send.push_back(random_record(0, row));
        records_to_send.push_back(random_record(0, (row + between + 1) % 64));
        send_and_settle();
        row = (row + between + 2) % 64;
      end
      reg_write(REG_FLUSH, 1);
      wait_drain("row drained twice");
    end

  // Hold two flushes behind a column change, so that both closes of one row reach the partition with three columns
  // back to back and its second drain reads each cell three cycles after the first cleared it
  $display("[%0.1f ns] rows: two closes of one row back to back behind a column change", $realtime);
  for (int partition = 1; partition < 4; partition++) begin
    reg_write(REG_COLUMNS, 16 * partition + 2);
    wait_status_idle("COLUMNS");
    drain_stall_percent = 100;
    records_to_send.push_back(random_record(0, (row + 32) % 64));
    send_and_settle();
    reg_write(REG_COLUMNS, 16 * partition + 3);
    for (int column = 0; column < 3; column++)
      records_to_send.push_back(make_record(16 * partition + column, row, 12'hFFF, 14'(column), 12'h800, 14'h10));
    send_and_settle();
    reg_write(REG_FLUSH, 1);
    records_to_send.push_back(random_record(0, row));
    send_and_settle();
    reg_write(REG_FLUSH, 1);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS is %h with a column change and two flushes held behind a stalled drain", status));
    drain_stall_percent = 0;
    wait_drain("two closes back to back");
    row = (row + 1) % 64;
  end
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");

  // Change the column count with a row open and the drain idle, over counts that split each partition
  $display("[%0.1f ns] rows: column counts that split each partition", $realtime);
  for (int partition = 0; partition < 4; partition++)
    for (int count = 5; count < 16; count += 5) begin
      reg_write(REG_COLUMNS, 16 * partition + count);
      wait_status_idle("COLUMNS");
      queue_full_row(row);
      send_and_settle();
      core_cycles(200);
      row = (row + 1) % 64;
    end
  reg_write(REG_FLUSH, 1);
  wait_drain("column counts");

  // Take every table entry through arm, close, a second arm and an overrun
  $display("[%0.1f ns] rows: every entry of the fire-position table", $realtime);
  reg_write(REG_COLUMNS, 2);
  wait_status_idle("COLUMNS 2");
  reg_write(REG_FILTER, 32'h0101);
  for (int phase = 0; phase < 6; phase++) begin
    if (phase == 1 || phase == 3 || phase == 4) begin
      encoder_align();
      for (int line = 0; line < tags; line++) begin
        scan_step(1, 3);
        index_step(1, 3);
      end
      if (phase == 1) begin
        scan_move(-3, 3);
        scan_move(3, 3);
      end
      wait_fires("table sweep");
      reg_check(REG_STATUS);
    end else begin
      for (int line = 0; line < tags; line++)
        records_to_send.push_back(random_record(line % 2, int'(model_scan_line[5:0] + 6'(line + 1))));
      send_and_settle();
      reg_write(REG_FLUSH, 1);
      wait_drain("table sweep");
    end
  end
  reg_write(REG_STATUS, 32'h10);
  reg_check(REG_STATUS);

  fire_at_close_sweep();
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");
  reg_check_all("end of the rows run");
endtask

// Fire on a row around the cycle in which dispatch closes it
// A fire that rises no later than the closing record's transfer belongs to the closed row, and one that rises
// after the closed row's header has left belongs to the next accumulation. Either is allowed in between.
localparam int ZONE_AHEAD = 0;
localparam int ZONE_FREE = 1;
localparam int ZONE_BEHIND = 2;

int sweep_distance [$];
int sweep_took [$];
int sweep_zone [$];
int sweep_wrapped [$];

task automatic fire_at_close(input int offset, input logic wrapped, input logic running);
  int          tag;
  int          distance;
  int          zone;
  int          closing_slot;
  logic        took;
  logic [63:0] header;
  logic [63:0] leading;
  logic [63:0] closing;
  longint      fire_edge;
  realtime     fire_time;
  realtime     transfer_time;
  realtime     step_time;
  fire_t       fire;

  // Open the row with one record, its entry free or armed with the line 64 lines back
  tag = int'(model_scan_line[5:0]);
  encoder_align();
  if (wrapped) begin
    index_step(1, 4);
    records_to_send.push_back(random_record(0, tag));
    send_and_settle();
    scan_move(63, 3);
    wait_fires("walk to the line before the wrap");
    reg_write(REG_STATUS, 32'h10);
  end else begin
    scan_step(-1, 4);
    index_step(1, 4);
    wait_fires("step back from the line");
    records_to_send.push_back(random_record(0, tag));
    send_and_settle();
  end

  // Send the record that closes the row and take the step that fires on it, offset cycles apart
  // The transfer is placed on a clk_acq edge 2.5 to 4.2 ns after a clk_core edge, so that it crosses the FIFO
  // in the same number of core cycles every time and each offset moves the fire by one cycle against it.
  // A running trial sends a record of the open row two clk_acq cycles ahead, so that the dispatch region has
  // taken it and is still clocked when the closing record arrives.
  records_held_back = 1;
  compare_held = 1;
  fires_held_back = 1;
  header_watch = 1;
  closing = random_record(1, (tag + 1) % 64);
  leading = running ? random_record(1, tag) : 64'd0;
  closing_slot = running ? 1 : 0;
  do
    @(posedge clk_acq);
  while ($realtime - core_edge_time < 2.5 || $realtime - core_edge_time >= 4.2);
  transfer_time = $realtime + 100.0;
  step_time = transfer_time - ($realtime - core_edge_time) + (offset + 0.3) * core_period;
  fork
    begin
      #(transfer_time - 35.0 - $realtime);
      if (running)
        records_to_send.push_back(leading);
      #20.0;
      records_to_send.push_back(closing);
    end
    begin
      #(step_time - $realtime);
      scan_step(1, 0);
    end
  join
  send_and_settle();
  wait_fires("fire at the close");
  fire_edge = last_fire_edge;
  fire_time = last_fire_time;

  // Start the next accumulation of the row and close it
  records_to_send.push_back(random_record(0, tag));
  send_and_settle();
  raw_write(REG_FLUSH, 1);
  for (int cycle = 0; cycle < 2000 && beats_seen.size() < 3 * (model_columns + 1); cycle++)
    @(negedge clk_core);
  fires_held_back = 0;
  if (header_watch || beats_seen.size() != 3 * (model_columns + 1) || fires_held.size() != 1 || records_held.size() != closing_slot + 2) begin
    fail($sformatf("fire at the close: %0d beats, %0d fires and %0d records seen", beats_seen.size(), fires_held.size(),
                   records_held.size()));
    header_watch = 0;
    fires_held.delete();
    records_held.delete();
    records_held_time.delete();
    beats_seen.delete();
    records_held_back = 0;
    compare_held = 0;
    return;
  end

  // Class the trial by the closed row's header and hold it to the rule of its zone
  // The record source notes a transfer half a nanosecond after its clk_acq edge.
  header = beats_seen[0][63:0];
  took = wrapped ? header[63] : !header[62];
  if (records_held_time[closing_slot] - 0.5 - transfer_time > 0.1 || records_held_time[closing_slot] - 0.5 - transfer_time < -0.1)
    fail($sformatf("fire at the close: the closing record was taken %0.1f ns from its planned edge",
                   records_held_time[closing_slot] - 0.5 - transfer_time));
  if (running && (records_held_time[1] - records_held_time[0] - 20.0 > 0.1 || records_held_time[1] - records_held_time[0] - 20.0 < -0.1))
    fail($sformatf("fire at the close: the leading record was taken %0.1f ns ahead of the closing record, not 20.0",
                   records_held_time[1] - records_held_time[0]));
  zone = fire_time <= transfer_time ? ZONE_AHEAD : fire_time > header_time ? ZONE_BEHIND : ZONE_FREE;
  if (int'(header[37:32]) != tag)
    fail($sformatf("fire at the close: the first header is of row %0d, not %0d", header[37:32], tag));
  if (zone == ZONE_AHEAD && !took)
    fail($sformatf("fire at the close: a fire %0.1f ns ahead of the closing record's transfer was left to the next accumulation",
                   transfer_time - fire_time));
  if (zone == ZONE_BEHIND && took)
    fail($sformatf("fire at the close: a fire %0.1f ns after the closed row's header went into that row", fire_time - header_time));

  // Feed the reference in the order seen and compare every beat
  fire = fires_held.pop_front();
  if (running)
    model_record(records_held[0]);
  if (took)
    model_fire(int'(fire.tag), fire.line, fire.index);
  model_record(records_held[closing_slot]);
  if (!took)
    model_fire(int'(fire.tag), fire.line, fire.index);
  model_record(records_held[closing_slot + 1]);
  model_flush();
  records_held.delete();
  records_held_time.delete();
  records_held_back = 0;
  compare_held = 0;
  core_cycles(2);
  if (expected_beats.size() > 0 || beats_seen.size() > 0)
    fail($sformatf("fire at the close: %0d beats expected and %0d seen are left over", expected_beats.size(), beats_seen.size()));
  expected_beats.delete();
  beats_seen.delete();
  reg_check(REG_STATUS);
  if (model_overrun)
    reg_write(REG_STATUS, 32'h10);

  distance = int'(header_edge - fire_edge);
  sweep_distance.push_back(distance);
  sweep_took.push_back(int'(took));
  sweep_zone.push_back(zone);
  sweep_wrapped.push_back(int'(wrapped));
  $display("[%0.1f ns] rows: %0s, dispatch %0s, step %0d core cycles from the transfer, fire %0.1f ns after the transfer and %0d cycles ahead of the header, %0s",
           $realtime, wrapped ? "armed entry, line 64 on" : "free entry", running ? "running" : "idle", offset,
           fire_time - transfer_time, distance,
           took ? "the closed row took it" : "the next accumulation took it");

  // Walk back, so that the last fire arms the entry again with the first line
  if (wrapped) begin
    encoder_align();
    scan_move(-64, 3);
    wait_fires("walk back");
  end
endtask

// Check that the fires covered every cycle from ahead of the transfer to behind the header, and find where the
// outcome changed
task automatic check_sweep(input logic wrapped);
  int    lowest_ahead;
  int    highest_behind;
  int    highest_left;
  int    lowest_took;
  int    ahead;
  int    behind;
  logic  hit;
  string hits;
  string missed;
  lowest_ahead = 1000;
  highest_behind = -1000;
  highest_left = -1000;
  lowest_took = 1000;
  ahead = 0;
  behind = 0;
  hits = "";
  foreach (sweep_distance[trial])
    if (sweep_wrapped[trial] == int'(wrapped)) begin
      hits = {hits, $sformatf(" %0d", sweep_distance[trial])};
      if (sweep_zone[trial] == ZONE_AHEAD) begin
        ahead++;
        if (sweep_distance[trial] < lowest_ahead)
          lowest_ahead = sweep_distance[trial];
      end
      if (sweep_zone[trial] == ZONE_BEHIND) begin
        behind++;
        if (sweep_distance[trial] > highest_behind)
          highest_behind = sweep_distance[trial];
      end
      if (sweep_took[trial] && sweep_distance[trial] < lowest_took)
        lowest_took = sweep_distance[trial];
      if (!sweep_took[trial] && sweep_distance[trial] > highest_left)
        highest_left = sweep_distance[trial];
    end
  $display("[%0.1f ns] rows: %0s: %0d fires ahead of the transfer, %0d behind the header, cycles ahead of the header by trial:%0s",
           $realtime, wrapped ? "armed entry" : "free entry", ahead, behind, hits);
  if (ahead < 2 || behind < 2) begin
    fail($sformatf("fire at the close: %0d fires came ahead of the closing record and %0d behind the header, at least 2 of each are wanted",
                   ahead, behind));
    return;
  end

  // Every cycle between the last fire behind the header and the first ahead of the transfer must have had a fire
  missed = "";
  for (int distance = highest_behind; distance <= lowest_ahead; distance++) begin
    hit = 0;
    foreach (sweep_distance[trial])
      if (sweep_wrapped[trial] == int'(wrapped) && sweep_distance[trial] == distance)
        hit = 1;
    if (!hit)
      missed = {missed, $sformatf(" %0d", distance)};
  end
  if (missed != "")
    fail($sformatf("fire at the close: no fire came this many cycles ahead of the header:%0s", missed));

  // The table write met the close in the highest left trial, if the outcome changed once
  if (highest_left < lowest_took)
    $display("[%0.1f ns] rows: %0s: the closed row took every fire from %0d cycles ahead of the header, so the table write met the close at %0d, with the fire %0d to %0d cycles from the close",
             $realtime, wrapped ? "armed entry" : "free entry", lowest_took, highest_left,
             highest_behind - highest_left - 3, lowest_ahead - highest_left - 3);
  else
    $display("[%0.1f ns] rows: %0s: the outcome changed more than once between %0d and %0d cycles ahead of the header",
             $realtime, wrapped ? "armed entry" : "free entry", lowest_took, highest_left);
endtask

task automatic fire_at_close_sweep();
  $display("[%0.1f ns] rows: a fire on a row around the cycle in which dispatch closes it", $realtime);
  reg_write(REG_FLUSH, 1);
  wait_drain("before the fire at the close");
  reg_write(REG_DISTANCE, 1);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_BACKLASH, 0);
  reg_write(REG_PITCH, 1);
  drain_stall_percent = 0;
  sweep_distance.delete();
  sweep_took.delete();
  sweep_zone.delete();
  sweep_wrapped.delete();

  // Sweep with the dispatch region stopped, then running
  // In a stopped region the header leaves a cycle later unless the fire's own wake has opened the region
  // before the closing record arrives, so the idle trials skip one distance and repeat another. The running
  // trials keep the region clocked, and there each step moves the fire by exactly one cycle against the header.
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
    fire_at_close(offset, 0, 0);
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
    fire_at_close(offset, 0, 1);
  check_sweep(0);

  // Arm the row's entry with a fire on its line, then fire on the line 64 further on around the close
  encoder_align();
  scan_step(-1, 4);
  scan_step(1, 4);
  wait_fires("arm the entry");
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
    fire_at_close(offset, 1, 0);
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
    fire_at_close(offset, 1, 1);
  check_sweep(1);
  wait_drain("after the fire at the close");
endtask

// Fabric reset in a chosen cycle of a register write, then a transfer in the first cycle after it
task automatic fabric_reset_during_write(input int cycle, input logic same_register, output logic performed);
  logic [15:0] earlier;
  logic [15:0] written;
  logic [15:0] third;
  logic [31:0] value;
  realtime     asserted;
  earlier = model_filter;
  written = ~earlier;
  third = 16'(random32());
  performed = 0;
  asserted = 0;
  fork
    begin
      bus_clear();
      bus_add(BUS_NONSEQ, REG_FILTER, 1, 3'd2, {16'hFFFF, written});
      bus_run();
    end
    begin
      fab_cycles(cycle + 1);
      #0.5;
      asserted = $realtime;
      rst_fab_n = 0;
    end
  join

  // Release after exactly six cycles, with the next transfer already on the bus
  #(asserted + 100.5 - $realtime);
  fork
    begin
      @(posedge clk_fab);
      #0.5;
      rst_fab_n = 1;
    end
  join_none
  bus_clear();
  if (same_register)
    bus_add(BUS_NONSEQ, REG_FILTER, 1, 3'd2, {16'b0, third});
  else
    bus_add(BUS_NONSEQ, REG_BACKLASH, 1, 3'd2, random32());
  bus_run();
  if (bus_abandoned || bus_response[0])
    fail("the write in the first cycle after rst_fab_n was not taken");
  else
    model_register_write(bus_address[0], bus_size[0], bus_wdata[0]);
  fab_cycles(4);
  reg_read(REG_FILTER, value);
  if (same_register) begin
    if (value[15:0] != third)
      fail($sformatf("FILTER reads %h after a reset in cycle %0d, not the later write %h", value, cycle, third));
  end else begin
    if (value[15:0] != earlier && value[15:0] != written)
      fail($sformatf("FILTER reads %h after a reset in cycle %0d of its write, neither %h nor %h", value, cycle, earlier, written));
    performed = value[15:0] == written;
  end
  model_filter = value[15:0];
  reg_check(REG_BACKLASH);
  reg_check(REG_PITCH);
  reg_check(REG_DISTANCE);
  reg_check(REG_COLUMNS);
endtask

task automatic core_reset_mid_traffic(input int variant);
  logic        response;
  logic [31:0] unused;
  logic [31:0] value;
  reg_write(REG_FIRE_CONTROL, 32'(2 + variant));
  core_cycles(300 + random_below(600));
  @(posedge clk_fab);
  #(2.0 + random_below(1500) / 100.0);
  rst_core_n = 0;
  fork
    core_reset_taken("core reset");
  join_none

  // A read that starts while the core is in reset must end in ERROR
  if (variant == 0) begin
    fork
      begin
        #120;
        rst_core_n = 1;
      end
    join_none
    bus_single(0, REG_COLUMNS, 3'd2, 0, response, unused);
    if (!response)
      fail("a read that started during the core reset answered OKAY");
    fab_cycles(8);
    reg_check(REG_FIRE_CONTROL);
    return;
  end

  // Write in the first fabric cycle after the release, which is either refused or done
  value = 32'(1 + random_below(4000));
  fork
    begin
      #120;
      rst_core_n = 1;
    end
  join_none
  fab_cycles(5);
  bus_single(1, REG_BACKLASH, 3'd2, value, response, unused);
  if (!response)
    model_backlash = value[11:0];
  fab_cycles(8);
  reg_check(REG_BACKLASH);
  reg_check(REG_FIRE_CONTROL);
  $display("[%0.1f ns] resets: the write in the first cycle after the core reset was %s", $realtime, response ? "refused" : "done");
endtask

task automatic acq_reset_mid_traffic();
  int      before_reset;
  realtime asserted;
  traffic_on = 0;
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("before the acquisition reset");
  records_held_back = 1;
  compare_held = 1;
  traffic_row = 0;
  traffic_on = 1;
  core_cycles(100 + random_below(300));
  #(random_below(1000) / 100.0);
  asserted = $realtime;
  rst_acq_n = 0;
  @(posedge clk_acq);
  #1;
  before_reset = records_held.size();
  records_to_send.delete();
  traffic_row = 32;
  #(asserted + 120.0 - $realtime);
  rst_acq_n = 1;
  core_cycles(200);
  traffic_on = 0;
  send_and_settle();
  raw_write(REG_FLUSH, 1);
  wait_quiet("acquisition reset");
  resolve_held("acquisition reset", before_reset);
endtask

task automatic all_resets_mid_traffic();
  logic        response;
  logic [31:0] unused;
  core_cycles(300 + random_below(600));
  @(posedge clk_fab);
  #0.5;
  rst_fab_n = 0;
  rst_core_n = 0;
  rst_acq_n = 0;
  core_reset_taken("all resets");
  fab_cycles(5);
  fork
    begin
      @(posedge clk_fab);
      #0.5;
      rst_fab_n = 1;
      rst_core_n = 1;
      rst_acq_n = 1;
    end
  join_none
  bus_single(1, REG_BACKLASH, 3'd2, 32'h0009, response, unused);
  if (!response)
    model_backlash = 9;
  fab_cycles(8);
  reg_check(REG_BACKLASH);
endtask

// A core reset before or after the table takes a fire leaves the tag's entry free, with line and index 0
task automatic core_reset_with_fire_pending(input int delay);
  int      tag;
  realtime asserted;
  string   place;

  place = delay == 1 ? "holding register" : delay == 2 ? "table's write stage" : "table";
  $display("[%0.1f ns] resets: core reset %0d core cycles after a fire, with the fire in the %s (E10)", $realtime, delay, place);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_BACKLASH, 0);
  reg_write(REG_PITCH, 1);
  reg_write(REG_DISTANCE, 1);

  // Stop the scan axis one step short of 00 and the index axis at 00, so that nothing counts at the release
  encoder_align();
  while ({enc_scan_a, enc_scan_b} != 2'b01 || model_scan_line < 5)
    scan_step(1, 4);
  while ({enc_index_a, enc_index_b} != 2'b00 || model_index_position == 0)
    index_step(1, 4);
  wait_fires("walk before the core reset");
  tag = int'(model_scan_line[5:0] + 6'd1);
  wait_block_idle("fire before the core reset");

  // Fire, then assert the core reset 2.5 ns past the core edge that comes delay cycles after the fire
  encoder_align();
  scan_step(1, 0);
  for (int cycle = 0; cycle < 20 && !fire_pulse; cycle++) begin
    @(posedge clk_core);
    #0.1;
  end
  if (!fire_pulse) begin
    fail("the step before the core reset did not fire");
    return;
  end
  #(core_period * (delay + 0.3));
  asserted = $realtime;
  rst_core_n = 0;
  core_reset_taken("fire before the core reset");
  #(asserted + 120.0 - $realtime);
  rst_core_n = 1;

  // Send records of the fired tag and a record that closes its row
  core_cycles(20);
  headers_seen.delete();
  queue_random_row(tag, 4, 64, 0);
  records_to_send.push_back(random_record(9, (tag + 1) % 64));
  send_and_settle();
  wait_headers(1, "fire before the core reset");
  if (headers_seen.size() > 0)
    check_header("fire before the core reset", headers_seen[0], tag, 1, 16'h0000, 16'h0000);
  reg_check(REG_SCAN_POSITION);
  reg_check(REG_INDEX_POSITION);
  reg_write(REG_FLUSH, 1);
  wait_drain("fire before the core reset");
endtask

// Resets of each domain in mid-traffic
task automatic test_resets();
  int   performed;
  logic done;
  drain_stall_percent = 10;
  drain_burst_cycles = 8;
  traffic_row = 0;
  traffic_on = 1;

  $display("[%0.1f ns] resets: fabric reset in each cycle of a register write (R13), with traffic", $realtime);
  performed = 0;
  // Start each attempt one fabric cycle later, so that the five phases of clk_core at a clk_fab edge are all met
  for (int cycle = 0; cycle < 10; cycle++)
    for (int attempt = 0; attempt < 5; attempt++) begin
      fab_cycles(attempt);
      fabric_reset_during_write(cycle, attempt % 2 == 1, done);
      performed += int'(done);
    end
  $display("[%0.1f ns] resets: the interrupted write was performed in %0d of 30 cases", $realtime, performed);

  $display("[%0.1f ns] resets: core reset alone in mid-traffic", $realtime);
  core_reset_mid_traffic(0);
  core_reset_mid_traffic(1);

  $display("[%0.1f ns] resets: acquisition reset alone in mid-traffic", $realtime);
  for (int attempt = 0; attempt < 2; attempt++)
    acq_reset_mid_traffic();

  $display("[%0.1f ns] resets: all three together in mid-traffic", $realtime);
  traffic_on = 1;
  all_resets_mid_traffic();
  core_cycles(2000);
  traffic_on = 0;
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("after all resets");

  for (int delay = 1; delay <= 3; delay++)
    core_reset_with_fire_pending(delay);
  reg_check_all("end of the reset run");
endtask

// Acquisition reset with the whole path behind the FIFO stalled, so that exactly the FIFO's records are lost
task automatic acq_reset_behind_stall();
  int          held_off;
  int          passed;
  int          before_reset;
  logic [31:0] value;

  // Drop beams 60 to 63, which mark the stream because DROPPED counts each of them at dispatch
  reg_write(REG_COLUMNS, 60);
  wait_status_idle("COLUMNS 60");
  reg_write(REG_DROPPED, 0);

  // Close a row with every marked record, so that the header queue fills and dispatch holds a close
  drain_stall_percent = 100;
  records_held_back = 1;
  compare_held = 1;
  for (int pair = 0; pair < 16; pair++) begin
    records_to_send.push_back(random_record(60 + pair % 4, pair));
    records_to_send.push_back(random_record((pair * 13) % 60, pair));
  end
  for (int number = 0; number < 320; number++)
    records_to_send.push_back(random_record(number / 40, 16 + number % 40));

  // Wait until the FIFO is full and nothing leaves it
  held_off = 0;
  for (int cycle = 0; cycle < 5000 && held_off < 200; cycle++) begin
    @(negedge clk_acq);
    held_off = (rec_valid && !rec_ready) ? held_off + 1 : 0;
  end
  if (held_off < 200)
    fail("the front end was never held off behind a stalled dispatch");
  reg_read(REG_DROPPED, value);
  passed = int'(value);
  core_cycles(100);
  reg_read(REG_DROPPED, value);
  if (int'(value) != passed)
    fail($sformatf("DROPPED moved from %0d to %0d with the drain stalled", passed, value));
  if (passed < 1 || passed >= 16)
    fail($sformatf("dispatch stalled after %0d marked records, not within the first 16", passed));
  before_reset = records_held.size();
  $display("[%0.1f ns] crossings: %0d records accepted, dispatch stalled after %0d marked records", $realtime,
           before_reset, passed);

  // Reset for the minimum length with the drain still stalled
  @(posedge clk_acq);
  #3.1;
  rst_acq_n = 0;
  #120;
  rst_acq_n = 1;
  if (records_held.size() != before_reset)
    fail("the FIFO took a record while it was full");
  records_to_send.delete();

  // Release the drain and send new records behind the reset
  core_cycles(50);
  drain_stall_percent = 0;
  for (int beam = 0; beam < 60; beam += 7)
    records_to_send.push_back(random_record(beam, 58));
  send_and_settle();
  raw_write(REG_FLUSH, 1);
  wait_quiet("full FIFO behind a stalled dispatch");

  // Expect every record up to the one that dispatch held, and none of the 256 that the full FIFO held
  reg_read(REG_DROPPED, value);
  resolve_held("full FIFO behind a stalled dispatch", before_reset, 2 * passed, before_reset - 256, int'(value));
  reg_check(REG_DROPPED);
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");
endtask

// Resets swept over the cycles of a transfer between clocks
task automatic test_crossings();
  logic [63:0] first;
  logic [63:0] second;
  realtime     asserted;
  realtime     measured;

  $display("[%0.1f ns] crossings: acquisition reset in each cycle of a FIFO write crossing", $realtime);
  drain_stall_percent = 0;
  for (int offset = 0; offset < 14; offset++)
    for (int fraction = 0; fraction < 2; fraction++) begin
      records_held_back = 1;
      compare_held = 1;
      first = random_record(3 + offset, 10 + fraction);
      second = random_record(5, 40);
      repeat (offset % 5)
        @(posedge clk_acq);
      records_to_send.push_back(first);
      wait (records_held.size() > 0);
      #(offset * 10.0 + fraction * 5.0);
      rst_acq_n = 0;
      records_to_send.push_back(second);
      #(120.0);
      rst_acq_n = 1;
      send_and_settle();
      raw_write(REG_FLUSH, 1);
      wait_quiet("FIFO crossing");
      resolve_held("FIFO crossing", 1);
    end

  $display("[%0.1f ns] crossings: acquisition reset around the read pointer crossing of a full FIFO", $realtime);
  measured = 0;
  for (int attempt = 0; attempt < 8; attempt++) begin
    int      before_reset;
    int      held_off;
    realtime released;
    records_held_back = 1;
    compare_held = 1;
    drain_stall_percent = 100;
    for (int row = 0; row < 9; row++)
      queue_full_row(row);
    held_off = 0;
    for (int cycle = 0; cycle < 5000 && held_off < 100; cycle++) begin
      @(negedge clk_acq);
      held_off = (rec_valid && !rec_ready) ? held_off + 1 : 0;
    end
    if (held_off < 100)
      fail("the front end was never held off behind a stalled drain");

    // Time the first space in the FIFO once, then reset up to six cycles ahead of it
    @(posedge clk_core);
    #0.2;
    released = $realtime;
    drain_stall_percent = 0;
    if (attempt == 0) begin
      while (!rec_ready)
        @(negedge clk_acq);
      measured = $realtime - released;
      $display("[%0.1f ns] crossings: the full FIFO took a record %0.1f ns after the drain resumed", $realtime, measured);
    end
    #(released + measured + 10.7 - 10.0 * attempt + 1.3 * (attempt % 3) - $realtime);
    asserted = $realtime;
    rst_acq_n = 0;
    @(posedge clk_acq);
    #1;
    before_reset = records_held.size();
    records_to_send.delete();
    queue_random_row(40, 16, 64, 0);
    #(asserted + 120.0 - $realtime);
    rst_acq_n = 1;
    send_and_settle();
    raw_write(REG_FLUSH, 1);
    wait_quiet("full FIFO and acquisition reset");
    resolve_held("full FIFO and acquisition reset", before_reset);
  end

  $display("[%0.1f ns] crossings: acquisition reset with a full FIFO behind a stalled dispatch", $realtime);
  acq_reset_behind_stall();

  $display("[%0.1f ns] crossings: core reset in each cycle of a FIFO write crossing", $realtime);
  for (int offset = 0; offset < 6; offset++) begin
    longint earlier;
    first = random_record(7, 20 + offset);
    second = random_record(9, 50);
    earlier = records_accepted;
    records_to_send.push_back(first);
    wait (records_accepted > earlier);
    #(offset * 10.0 + 3.3);
    asserted = $realtime;
    rst_core_n = 0;
    core_reset_taken("FIFO crossing and core reset");
    records_to_send.push_back(second);
    #(asserted + 120.0 - $realtime);
    rst_core_n = 1;
    send_and_settle();
    core_cycles(600);
    reg_write(REG_FLUSH, 1);
    wait_drain("FIFO crossing and core reset");
  end

  $display("[%0.1f ns] crossings: core reset in each cycle of a register write", $realtime);
  for (int cycle = 0; cycle < 9; cycle++) begin
    asserted = 0;
    fork
      begin
        bus_clear();
        bus_add(BUS_NONSEQ, REG_FILTER, 1, 3'd2, 32'h1357);
        bus_run();
      end
      begin
        fab_cycles(cycle + 1);
        #(2.0 + cycle * 1.7);
        asserted = $realtime;
        rst_core_n = 0;
        fork
          core_reset_taken("register write and core reset");
        join_none
        #120;
        rst_core_n = 1;
      end
    join

    // The slave learns of the reset within three fabric cycles, so a later answer is ERROR
    if (!bus_done[0])
      fail("the register write during a core reset never completed");
    else if (!bus_response[0] && (cycle == 0 || bus_done_time[0] > asserted + 60.0))
      fail($sformatf("a register write answered OKAY %0.1f ns after the core reset was asserted", bus_done_time[0] - asserted));
    fab_cycles(6);
    reg_check(REG_FILTER);
  end
  core_cycles(600);
  reg_check_all("end of the crossing run");
endtask

// Random traffic, configuration and drain stalls
task automatic test_random();
  int row;
  int rows;
  int columns;
  int distance;

  reg_write(REG_PITCH, 2);
  row = random_below(64);
  for (int phase = 0; phase < 8; phase++) begin
    distance = 2 * random_below(random_below(2) == 0 ? 3 : 16) + 1;
    columns = random_below(3) == 0 ? 1 + random_below(64) : 64;
    $display("[%0.1f ns] random: phase %0d, close distance %0d, %0d columns", $realtime, phase, distance, columns);
    reg_write(REG_DISTANCE, distance);
    reg_write(REG_COLUMNS, columns);
    wait_status_idle("COLUMNS");
    for (int count = 0; count < 6; count++)
      reg_write(REG_GAIN + 12'(random_below(64) * 4), random_below(4) == 0 ? random32() : 32'(random_below(1024)));
    if (phase % 3 == 1) begin
      encoder_align();
      scan_move(2 * (1 + random_below(6)), 6);
      wait_fires("random fires");
    end

    drain_stall_percent = random_below(4) * 15;
    drain_burst_cycles = 1 + random_below(40);
    record_gap_percent = random_below(3) * 20;
    rows = 10 + random_below(20);
    for (int visit = 0; visit < rows; visit++) begin
      case (random_below(10))
        0:       row = (row + 63) % 64;
        1:       row = random_below(64);
        2, 3:    row = row;
        default: row = (row + 1) % 64;
      endcase
      if (random_below(4) == 0)
        queue_full_row(row);
      else
        queue_random_row(row, 1 + random_below(40), random_below(2) == 0 || columns > 60 ? 64 : columns + 4, 30);
    end
    send_and_settle();
    reg_write(REG_FLUSH, 1);
    wait_drain($sformatf("random phase %0d", phase));
    wait_status_idle("random phase");
    reg_check(REG_DROPPED);
    reg_check(REG_STATUS);
  end
  record_gap_percent = 0;
  reg_check_all("end of the random run");
endtask
