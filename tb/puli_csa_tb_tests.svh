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

// Sustained workload from the model's files
logic [64:0] file_records [65536];
logic [16:0] file_gains [64];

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
  bus_add(BUS_NONSEQ, 12'h02C, 1, 3'd2, 32'h0000_0011);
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
  reg_check(REG_STATUS);
  records_to_send.push_back(random_record(2, int'(model_scan_line[5:0] - 6'd1)));
  records_to_send.push_back(random_record(3, int'(model_scan_line[5:0])));
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("fires one cycle apart");
  reg_write(REG_STATUS, 32'h10);
  reg_check(REG_STATUS);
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
  reg_check_all("end of the encoder run");
  $display("[%0.1f ns] encoder: %0d fires, longest latency %0d core cycles", $realtime, fires_seen, fire_latency_max);
endtask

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

  $display("[%0.1f ns] rows: reversals inside and beyond a close distance of 5 (R9)", $realtime);
  reg_write(REG_DISTANCE, 5);
  walk = '{10, 11, 12, 11, 10, 13, 14, 15, 16, 12, 20, 14, 62, 63, 0, 1, 61, 3, 2, 35};
  foreach (walk[step])
    queue_random_row(walk[step], 6, 64, 30);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  wait_drain("reversals");

  $display("[%0.1f ns] rows: flush with records held in the FIFO, then a second flush merged", $realtime);
  reg_write(REG_DISTANCE, 7);
  drain_stall_percent = 100;
  for (int tag = 20; tag < 70; tag += 10)
    queue_full_row(tag % 64);
  send_and_settle();
  core_cycles(200);
  raw_write(REG_FLUSH, 1);
  reg_read(REG_STATUS, status);
  if (!status[0])
    fail("flush_busy is low while records wait in the FIFO behind a stalled drain");
  queue_random_row(60 % 64, 12, 64, 0);
  send_and_settle();
  reg_write(REG_FLUSH, 1);
  drain_stall_percent = 0;
  wait_drain("merged flush");
  wait_status_idle("merged flush");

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
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");
  reg_check_all("end of the rows run");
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
