// Puli-CSA testbench fire control runs

// Steps whose fires are judged once the register write that they meet has ended
longint      step_log_edge [$];
realtime     step_log_time [$];
logic        step_log_crossing [$];
int          step_log_moved [$];
logic [15:0] step_log_line [$];
logic [15:0] step_log_index [$];

// Rows whose headers show whether their crossing fired
int          judged_tag [$];
logic        judged_fired [$];
logic [15:0] judged_line [$];
logic [15:0] judged_index [$];

localparam int STEP_BEFORE = 0;
localparam int STEP_INSIDE = 1;
localparam int STEP_AFTER = 2;

task automatic scan_step_logged(input int direction, input int hold);
  logic crossing;
  {enc_scan_a, enc_scan_b} = quadrature_next({enc_scan_a, enc_scan_b}, direction);
  scan_steps_taken++;
  crossing = model_scan_step(direction);
  step_log_edge.push_back(core_edges);
  step_log_time.push_back($realtime);
  step_log_crossing.push_back(crossing);
  step_log_moved.push_back(model_scan_moved);
  step_log_line.push_back(model_scan_line);
  step_log_index.push_back(model_index_position);
  #(core_period * hold);
endtask

// Wait for a clk_fab edge 2.0 to 3.6 ns after a clk_core edge, one of the five phases that the two clocks take
// A write started there crosses the bridge in the same number of core cycles every time.
task automatic fab_align(output realtime aligned, output realtime core_edge);
  do
    @(posedge clk_fab);
  while ($realtime - core_edge_time < 2.0 || $realtime - core_edge_time >= 3.6);
  aligned = $realtime;
  core_edge = core_edge_time;
endtask

// Close one row of each tag, which frees its table entry
// The closes run in a process of their own, since Verilator copies a timed task into every caller.
int    close_request = 0;
string close_what = "";
int    close_tags [$];

initial begin : row_closer
  forever begin
    wait (close_request != 0);
    foreach (close_tags[number])
      records_to_send.push_back(random_record(random_below(model_columns), close_tags[number]));
    send_and_settle();
    reg_write(REG_FLUSH, 1);
    wait_drain(close_what);
    close_request = 0;
  end
end

task automatic close_rows(input string what, input int tags_to_close [$]);
  close_what = what;
  close_tags = tags_to_close;
  close_request = 1;
  wait (close_request == 0);
endtask

// Free the entries of the next count tags in one direction
task automatic free_tags_ahead(input string what, input int direction, input int count);
  int tags_ahead [$];
  for (int step = 1; step <= count; step++)
    tags_ahead.push_back(int'(model_scan_line[5:0] + 6'(direction * step)));
  close_rows(what, tags_ahead);
endtask

// Match the noted fires to the noted steps and hold each crossing to the value that the specification fixes
// A crossing whose step must have come before the data phase, since even its fire would have risen by then, uses the
// old value. One whose input edge follows the data phase uses the new value, and one in between may use either.
task automatic judge_logged_steps(input string what, input logic [1:0] old_value, input logic [1:0] new_value,
                                  input realtime phase_start, input realtime phase_end, output string pattern);
  int     earliest;
  int     zone;
  int     found;
  int     previous_zone;
  longint latency;
  logic   fired;
  logic   old_fires;
  logic   new_fires;
  logic   used [$];
  string  where;

  earliest = model_filter[7:0] < 1 ? 1 : int'(model_filter[7:0]);
  foreach (fire_log_edge[fire])
    used.push_back(0);
  pattern = "";
  previous_zone = STEP_BEFORE;
  foreach (step_log_edge[step]) begin
    if (!step_log_crossing[step])
      continue;
    if (step_log_time[step] + (earliest + 8) * core_period < phase_start)
      zone = STEP_BEFORE;
    else if (step_log_time[step] > phase_end)
      zone = STEP_AFTER;
    else
      zone = STEP_INSIDE;
    where = zone == STEP_BEFORE ? "before the data phase" : zone == STEP_AFTER ? "after the data phase" : "in the window";

    // Find the fire of this crossing within its latency bound
    found = -1;
    foreach (fire_log_edge[fire]) begin
      latency = fire_log_edge[fire] - step_log_edge[step];
      if (found < 0 && !used[fire] && fire_log_row[fire] == step_log_line[step][5:0] && latency >= earliest && latency <= earliest + 8)
        found = fire;
    end
    fired = found >= 0;
    if (fired)
      used[found] = 1;

    old_fires = fire_allowed(old_value, step_log_moved[step]);
    new_fires = fire_allowed(new_value, step_log_moved[step]);
    if (zone == STEP_BEFORE && fired != old_fires)
      fail($sformatf("%s: a %s crossing onto line %h %s %s, as FIRE_CONTROL %b would, not the old %b", what,
                     step_log_moved[step] > 0 ? "forward" : "backward", step_log_line[step], where,
                     fired ? "fired" : "did not fire", new_value, old_value));
    if (zone == STEP_AFTER && fired != new_fires)
      fail($sformatf("%s: a %s crossing onto line %h %s %s, as FIRE_CONTROL %b would, not the new %b", what,
                     step_log_moved[step] > 0 ? "forward" : "backward", step_log_line[step], where,
                     fired ? "fired" : "did not fire", old_value, new_value));
    if (fired && !old_fires && fire_log_time[found] <= phase_start)
      fail($sformatf("%s: a crossing onto line %h fired %0.1f ns before the data phase of the write that enabled it", what,
                     step_log_line[step], phase_start - fire_log_time[found]));
    if (fired)
      model_fire(int'(step_log_line[step][5:0]), step_log_line[step], step_log_index[step]);

    // Mark the window with brackets and each crossing with 1 for a fire and 0 for none
    if (zone == STEP_INSIDE && previous_zone == STEP_BEFORE)
      pattern = {pattern, "["};
    if (zone == STEP_AFTER && previous_zone != STEP_AFTER)
      pattern = {pattern, previous_zone == STEP_INSIDE ? "]" : "[]"};
    pattern = {pattern, fired ? "1" : "0"};
    previous_zone = zone;

    judged_tag.push_back(int'(step_log_line[step][5:0]));
    judged_fired.push_back(fired);
    judged_line.push_back(step_log_line[step]);
    judged_index.push_back(step_log_index[step]);
  end
  foreach (fire_log_edge[fire])
    if (!used[fire])
      fail($sformatf("%s: a fire of row %0d that no crossing explains within its latency bound", what, fire_log_row[fire]));
  step_log_edge.delete();
  step_log_time.delete();
  step_log_crossing.delete();
  step_log_moved.delete();
  step_log_line.delete();
  step_log_index.delete();
  fire_log_edge.delete();
  fire_log_time.delete();
  fire_log_row.delete();
endtask

// Close the judged rows and check that a row's header carries its fire exactly when the crossing fired
// Every judged tag had its entry freed before its crossing, so a crossing that did not fire leaves a stale header.
task automatic close_judged_rows(input string what);
  int found;
  if (judged_tag.size() == 0)
    return;
  headers_seen.delete();
  close_rows(what, judged_tag);
  foreach (judged_tag[row]) begin
    found = -1;
    foreach (headers_seen[number])
      if (found < 0 && int'(headers_seen[number][37:32]) == judged_tag[row])
        found = number;
    if (found < 0)
      fail($sformatf("%s: no header of row %0d came", what, judged_tag[row]));
    else if (judged_fired[row])
      check_header(what, headers_seen[found], judged_tag[row], 0, judged_line[row], judged_index[row]);
    else if (headers_seen[found][63:62] != 2'b01)
      fail($sformatf("%s: header %h of row %0d, whose crossing did not fire, is not stale or has overrun set", what,
                     headers_seen[found], judged_tag[row]));
  end
  judged_tag.delete();
  judged_fired.delete();
  judged_line.delete();
  judged_index.delete();
  reg_check(REG_STATUS);
endtask

// Write FIRE_CONTROL at an aligned clk_fab edge and note the data phase of the write
task automatic fire_control_aligned_write(input realtime aligned, input logic [1:0] value, output realtime phase_start,
                                          output realtime phase_end);
  logic        response;
  logic [31:0] unused;
  #(aligned + 200.5 - $realtime);
  bus_single(1, REG_FIRE_CONTROL, 3'd2, {30'h2AAA_AAAA, value}, response, unused);
  phase_start = bus_accepted_time[0];
  phase_end = bus_done_time[0] - 1.0;
  if (response)
    fail($sformatf("write of %b to FIRE_CONTROL answered ERROR", value));
  else
    model_fire_control = value;
endtask

// FIRE_CONTROL written while the scan crosses a grid line every third core cycle
task automatic fire_control_window(input string what, input logic [1:0] old_value, input logic [1:0] new_value,
                                   input int direction, input int shift);
  realtime aligned;
  realtime core_edge;
  realtime phase_start;
  realtime phase_end;
  logic    write_done;
  int      steps_after;
  string   pattern;

  reg_write(REG_FIRE_CONTROL, old_value);
  free_tags_ahead(what, direction, 32);

  // Start the steps shift cycles after the core edge that follows the aligned one, and the write 200 ns after that edge
  fab_align(aligned, core_edge);
  fires_logged = 1;
  write_done = 0;
  fork
    begin
      fire_control_aligned_write(aligned, new_value, phase_start, phase_end);
      write_done = 1;
    end
    begin
      #(core_edge + (shift + 1.3) * core_period - $realtime);
      steps_after = 0;
      while (steps_after < 4 && step_log_edge.size() < 32) begin
        scan_step_logged(direction, 3);
        if (write_done)
          steps_after++;
      end
    end
  join
  if (steps_after < 4)
    fail($sformatf("%s: the write of FIRE_CONTROL did not end within 32 steps", what));
  core_cycles(20);
  fires_logged = 0;

  judge_logged_steps(what, old_value, new_value, phase_start, phase_end, pattern);
  $display("[%0.1f ns] encoder: %s, steps %0d cycles after the core edge: %s (window in brackets, 1 fired)",
           $realtime, what, shift, pattern);
  close_judged_rows(what);
  reg_check(REG_SCAN_POSITION);
endtask

// Cross a grid line in each core cycle around a FIRE_CONTROL write that stops such crossings from firing
// A crossing decided just before the new value arrives has its fire in the holding register and the output stage when
// the value arrives, and that fire must still leave with its table entry.
task automatic fire_control_meets_fire(input string what, input logic [1:0] old_value, input logic [1:0] new_value,
                                       input int direction);
  realtime aligned;
  realtime core_edge;
  realtime phase_start;
  realtime phase_end;
  int      earliest;
  int      first;
  int      last;
  int      fired_before;
  int      quiet_after;
  string   pattern;
  string   trials;
  int      zone;
  int      previous_zone;

  // Time an aligned write that changes nothing, to place the sweep
  earliest = model_filter[7:0] < 1 ? 1 : int'(model_filter[7:0]);
  reg_write(REG_FIRE_CONTROL, old_value);
  fab_align(aligned, core_edge);
  fire_control_aligned_write(aligned, old_value, phase_start, phase_end);
  first = int'($floor((phase_start - core_edge) / core_period)) - earliest - 10;
  if (first < 1)
    first = 1;
  last = int'($ceil((phase_end - core_edge) / core_period)) + 2;
  $display("[%0.1f ns] encoder: %s: data phase %0.1f to %0.1f ns after the core edge, crossings %0d to %0d cycles after it",
           $realtime, what, phase_start - core_edge, phase_end - core_edge, first, last);

  trials = "";
  previous_zone = STEP_BEFORE;
  fired_before = 0;
  quiet_after = 0;
  for (int offset = first; offset <= last; offset++) begin
    if (judged_tag.size() == 0)
      free_tags_ahead(what, direction, 16);
    reg_write(REG_FIRE_CONTROL, old_value);
    fab_align(aligned, core_edge);
    fires_logged = 1;
    fork
      fire_control_aligned_write(aligned, new_value, phase_start, phase_end);
      begin
        #(core_edge + (offset + 0.3) * core_period - $realtime);
        scan_step_logged(direction, 0);
      end
    join
    core_cycles(earliest + 12);
    fires_logged = 0;
    judge_logged_steps(what, old_value, new_value, phase_start, phase_end, pattern);
    if (pattern.len() == 0) begin
      fail($sformatf("%s: the step %0d cycles after the core edge crossed no line", what, offset));
      continue;
    end

    // Rebuild one bracketed pattern for the whole sweep from each trial's own
    zone = pattern.len() > 1 && pattern.getc(1) == "]" ? STEP_AFTER : pattern.getc(0) == "[" ? STEP_INSIDE : STEP_BEFORE;
    if (zone == STEP_INSIDE && previous_zone == STEP_BEFORE)
      trials = {trials, "["};
    if (zone == STEP_AFTER && previous_zone != STEP_AFTER)
      trials = {trials, previous_zone == STEP_INSIDE ? "]" : "[]"};
    trials = {trials, pattern.substr(pattern.len() - 1, pattern.len() - 1)};
    previous_zone = zone;
    if (pattern == "1")
      fired_before++;
    if (pattern == "[]0")
      quiet_after++;
    if (judged_tag.size() >= 16 || offset == last)
      close_judged_rows(what);
  end
  $display("[%0.1f ns] encoder: %s, one crossing in each cycle from %0d to %0d: %s (window in brackets, 1 fired)",
           $realtime, what, first, last, trials);
  if (fired_before < 2 || quiet_after < 2)
    fail($sformatf("%s: %0d trials fired before the data phase and %0d stayed quiet after it, at least 2 of each are wanted",
                   what, fired_before, quiet_after));
  reg_check(REG_SCAN_POSITION);
endtask

// Walk the scan axis in segments, reading the position after each, and count what the steps of c did
int walk_forward = 0;
int walk_backward = 0;
int walk_play_only = 0;
int walk_lowest = 0;
int walk_highest = 0;
logic [15:0] walk_start = 0;

task automatic scan_walk(input string what, input int segments [$], input int hold);
  int position;
  walk_start = model_scan_line;
  walk_forward = 0;
  walk_backward = 0;
  walk_play_only = 0;
  walk_lowest = 0;
  walk_highest = 0;
  foreach (segments[segment]) begin
    encoder_align();
    for (int count = 0; count < (segments[segment] < 0 ? -segments[segment] : segments[segment]); count++) begin
      scan_step(segments[segment] < 0 ? -1 : 1, hold);
      if (model_scan_moved == 0 && segments[segment] < 0)
        walk_play_only++;
      if (model_scan_moved > 0 && model_scan_phase == 0)
        walk_forward++;
      if (model_scan_moved < 0 && model_scan_phase == 0)
        walk_backward++;
      position = int'($signed(16'(model_scan_line - walk_start)));
      if (position < walk_lowest)
        walk_lowest = position;
      if (position > walk_highest)
        walk_highest = position;
    end
    wait_fires(what);
    reg_check(REG_SCAN_POSITION);
  end
  $display("[%0.1f ns] encoder: %s: %0d forward and %0d backward crossings, %0d backward steps that only took up play",
           $realtime, what, walk_forward, walk_backward, walk_play_only);
endtask

// Close a row of every tag that the last walk reached, so that each header shows the walk's fires
task automatic close_walked_rows(input string what);
  int tags_walked [$];
  for (int line = walk_lowest; line <= walk_highest && tags_walked.size() < 64; line++)
    tags_walked.push_back(int'(walk_start[5:0] + 6'(line)));
  close_rows(what, tags_walked);
endtask

// Crossings with enable cleared, forward_only on scans that go back and forth, and the holding register
string walk_names [4] = '{"a pitch of 4, back and forth", "a backlash of 3 on a pitch of 4, reversals within the play",
                          "a pitch of one, random walk", "a backlash of 2 on a pitch of one, random walk"};
int    walk_pitch [4] = '{4, 4, 1, 1};
int    walk_backlash [4] = '{0, 3, 0, 2};

task automatic fire_control_scans();
  int segments [$];
  int touched [$];
  int length;
  int fires_before;
  int direction;

  $display("[%0.1f ns] encoder: crossings with enable cleared over armed table entries", $realtime);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_BACKLASH, 0);
  reg_write(REG_PITCH, 1);
  reg_write(REG_FIRE_CONTROL, 1);
  length = 1;
  encoder_align();
  while (model_play > 0)
    scan_step(-1, length + 3);
  index_move(2, 4);
  wait_fires("play taken up");
  free_tags_ahead("enable cleared", 1, 8);

  // Arm four entries, then cross 66 lines with enable cleared, so that each armed tag is crossed again on another line
  encoder_align();
  scan_move(4, length + 3);
  wait_fires("four fires before enable is cleared");
  for (int tag = 0; tag < 8; tag++)
    touched.push_back(int'(model_scan_line[5:0] + 6'(tag - 3)));
  reg_write(REG_FIRE_CONTROL, 0);
  fires_before = fires_seen;
  encoder_align();
  scan_move(66, length + 3);
  wait_fires("66 lines with enable cleared");
  if (fires_seen != fires_before)
    fail($sformatf("%0d fires came with enable cleared", fires_seen - fires_before));
  reg_check(REG_SCAN_POSITION);
  reg_check(REG_STATUS);
  close_rows("enable cleared", touched);
  reg_check(REG_STATUS);

  $display("[%0.1f ns] encoder: enable set again", $realtime);
  reg_write(REG_FIRE_CONTROL, 32'hFFFF_FFFD);
  reg_check(REG_FIRE_CONTROL);
  encoder_align();
  scan_move(2, length + 3);
  wait_fires("enable set again");
  touched.delete();
  touched.push_back(int'(model_scan_line[5:0] - 6'd1));
  touched.push_back(int'(model_scan_line[5:0]));
  close_rows("enable set again", touched);

  // Walk back and forth with forward_only set, on a pitch of 4 with no backlash, then with a backlash of 3 reversing
  // within the play at a grid line and beyond it, then on a pitch of one, where every step of c crosses a line
  reg_write(REG_FIRE_CONTROL, 3);
  for (int walk = 0; walk < 4; walk++) begin
    $display("[%0.1f ns] encoder: forward_only, %s", $realtime, walk_names[walk]);
    reg_write(REG_PITCH, walk_pitch[walk]);
    reg_write(REG_BACKLASH, walk_backlash[walk]);
    segments.delete();
    case (walk)
      0: segments = '{6, -6, 9, -3, 2, -11, 7, 5, -4, 4, -9, 13};
      1: begin
        encoder_align();
        while (model_scan_phase != 3 || model_play != 3)
          scan_step(1, length + 3);
        wait_fires("up to the count before a line");
        segments = '{1, -3, 3, -3, 2, -3, 1, -4, 4, -7, 7, -3, -4, -1, 8};
      end
      default: begin
        direction = 1;
        for (int segment = 0; segment < 14; segment++) begin
          segments.push_back(direction * (1 + random_below(5)));
          direction = -direction;
        end
      end
    endcase
    index_move(1, 4);
    fires_before = fires_seen;
    scan_walk(walk_names[walk], segments, length + 3);
    if (fires_seen - fires_before != walk_forward || walk_backward == 0 || (walk_backlash[walk] > 0 && walk_play_only == 0))
      fail($sformatf("%s: %0d fires came for %0d forward and %0d backward crossings, with %0d backward steps within the play",
                     walk_names[walk], fires_seen - fires_before, walk_forward, walk_backward, walk_play_only));
    close_walked_rows(walk_names[walk]);
  end
  reg_write(REG_BACKLASH, 0);
  encoder_align();
  while (model_play > 0)
    scan_step(-1, length + 3);
  wait_fires("play taken up");

  // A crossing that does not fire leaves the holding register free, so a fire one cycle later is recorded
  $display("[%0.1f ns] encoder: forward_only, crossings one core cycle apart", $realtime);
  reg_write(REG_FILTER, 32'h0100);
  touched.delete();
  touched.push_back(int'(model_scan_line[5:0] - 6'd1));
  touched.push_back(int'(model_scan_line[5:0]));
  close_rows("crossings one cycle apart", touched);
  index_move(1, 4);
  fire_edges.delete();
  encoder_align();
  scan_step(-1, 1);
  scan_step(1, 1);
  scan_step(-1, 1);
  scan_step(1, 6);
  wait_fires("crossings one cycle apart");
  if (fire_edges.size() != 2 || fire_edges[1] - fire_edges[0] != 2)
    fail($sformatf("%0d fires came from four crossings one cycle apart, not two fires two cycles apart", fire_edges.size()));
  reg_check(REG_STATUS);
  close_rows("crossings one cycle apart", touched);
  reg_check(REG_STATUS);

  // Enable cleared with forward_only set fires in neither direction
  $display("[%0.1f ns] encoder: FIRE_CONTROL 2, enable cleared with forward_only set", $realtime);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_FIRE_CONTROL, 2);
  fires_before = fires_seen;
  encoder_align();
  scan_move(3, length + 3);
  scan_move(-5, length + 3);
  scan_move(2, length + 3);
  wait_fires("FIRE_CONTROL 2");
  if (fires_seen != fires_before)
    fail($sformatf("%0d fires came under FIRE_CONTROL 2", fires_seen - fires_before));
  reg_check(REG_SCAN_POSITION);
  reg_write(REG_FIRE_CONTROL, 1);
endtask

// FIRE_CONTROL written while the scan moves: the changes of the windows, then those of the sweeps
string      window_names [8] = '{"enable cleared", "enable set again", "forward_only set, backward steps",
                                 "forward_only cleared, backward steps", "forward_only set, forward steps",
                                 "enable cleared with forward_only set", "enable cleared around a forward crossing",
                                 "forward_only set around a backward crossing"};
logic [1:0] window_old [8] = '{2'b01, 2'b00, 2'b01, 2'b11, 2'b01, 2'b11, 2'b01, 2'b01};
logic [1:0] window_new [8] = '{2'b00, 2'b01, 2'b11, 2'b01, 2'b11, 2'b10, 2'b00, 2'b11};
int         window_direction [8] = '{1, 1, -1, -1, 1, 1, 1, -1};

task automatic fire_control_writes();
  $display("[%0.1f ns] encoder: FIRE_CONTROL written while the scan crosses a line every third cycle", $realtime);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_BACKLASH, 0);
  reg_write(REG_PITCH, 1);
  encoder_align();
  while (model_play > 0)
    scan_step(-1, 4);
  index_move(1, 4);
  wait_fires("play taken up");
  for (int shift = 0; shift < 3; shift++)
    for (int change = 0; change < 6; change++)
      fire_control_window(window_names[change], window_old[change], window_new[change], window_direction[change], shift);

  $display("[%0.1f ns] encoder: FIRE_CONTROL changed with a fire in the holding register and the output stage", $realtime);
  for (int change = 0; change < 2; change++)
    fire_control_meets_fire(window_names[change + 6], window_old[change + 6], window_new[change + 6],
                            window_direction[change + 6]);
  reg_write(REG_FIRE_CONTROL, 1);
endtask

// Run the fire control checks of the encoder run on four active columns, which keeps each closed row short
task automatic test_fire_control();
  reg_write(REG_COLUMNS, 4);
  wait_status_idle("COLUMNS 4");
  reg_write(REG_DISTANCE, 1);
  fire_control_scans();
  fire_control_writes();
  reg_write(REG_COLUMNS, 64);
  wait_status_idle("COLUMNS 64");
  reg_check_all("end of the fire control checks");
endtask

// FIRE_CONTROL read-back after resets and writes of every size
task automatic fire_control_registers();
  realtime asserted;
  int      length;

  $display("[%0.1f ns] registers: FIRE_CONTROL after reset, byte and halfword writes", $realtime);
  reg_check(REG_FIRE_CONTROL);
  bus_clear();
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL, 1, 3'd2, 32'hFFFF_FFFF);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL, 1, 3'd0, 32'hA5A5_A5FE);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 1, 0, 3'd0, 0);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 1, 1, 3'd0, 32'hFFFF_FFFF);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 2, 1, 3'd1, 32'hFFFF_FFFF);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 3, 1, 3'd0, 32'hFFFF_FFFF);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 2, 0, 3'd1, 0);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL, 1, 3'd1, 32'h5A5A_FFFD);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 3, 0, 3'd0, 0);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 1, 1, 3'd1, 32'h0000_0000);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL, 1, 3'd3, 32'h0000_0000);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL + 2, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, 12'h030, 0, 3'd2, 0);
  bus_add(BUS_NONSEQ, REG_FIRE_CONTROL, 0, 3'd2, 0);
  bus_run("FIRE_CONTROL writes of every size");
  if (model_fire_control != 2'b01)
    fail($sformatf("the reference holds FIRE_CONTROL %b after the writes, not 01", model_fire_control));
  reg_write(REG_FIRE_CONTROL, 32'h0000_0100);
  reg_check(REG_FIRE_CONTROL);

  // A fabric reset alone leaves the register, and the fire logic, as they were
  $display("[%0.1f ns] registers: FIRE_CONTROL kept by a fabric reset alone", $realtime);
  reg_write(REG_FIRE_CONTROL, 2);
  @(posedge clk_fab);
  #0.5;
  rst_fab_n = 0;
  fab_cycles(6);
  #0.5;
  rst_fab_n = 1;
  reg_check(REG_FIRE_CONTROL);
  reg_write(REG_PITCH, 1);
  length = int'(model_filter[7:0]);
  encoder_align();
  scan_move(1, length + 3);
  scan_move(-1, length + 3);
  wait_fires("crossings after the fabric reset");
  reg_check(REG_SCAN_POSITION);

  // A core reset returns it to 1, and every crossing fires again
  // The scan inputs are back at 00, so nothing counts at the release.
  $display("[%0.1f ns] registers: FIRE_CONTROL written, then a core reset alone", $realtime);
  reg_write(REG_FIRE_CONTROL, 3);
  @(posedge clk_core);
  #2.5;
  asserted = $realtime;
  rst_core_n = 0;
  core_reset_taken("core reset with FIRE_CONTROL written");
  #(asserted + 120.0 - $realtime);
  rst_core_n = 1;
  core_cycles(20);
  reg_check(REG_FIRE_CONTROL);
  reg_check_all("after the core reset");
  reg_write(REG_PITCH, 1);
  encoder_align();
  scan_move(1, length + 3);
  scan_move(-1, length + 3);
  wait_fires("crossings after the core reset");
  reg_check(REG_SCAN_POSITION);
endtask

// Full-rate records behind a scan that goes back and forth with forward_only set
// The front end returns one record of every active beam for each fire, so the records follow the fires. Rows stay open
// over a reversal at a close distance of 5, so that no fire meets the close of its own row.
task automatic fire_control_workload(input int columns, input int record_target);
  int          beams [64];
  int          pick;
  int          swap;
  int          generated;
  int          fires_before;
  logic        primed;
  logic        generating;
  logic [63:0] staged [$];
  longint      accepted_before;
  longint      cycles;
  real         rate;

  $display("[%0.1f ns] forward-only workload: %0d active columns, back and forth with a backlash of 1 on a pitch of 2",
           $realtime, columns);
  reg_write(REG_COLUMNS, columns);
  wait_status_idle("COLUMNS");
  reg_write(REG_DISTANCE, 5);
  reg_write(REG_FILTER, 32'h0101);
  reg_write(REG_BACKLASH, 1);
  reg_write(REG_PITCH, 2);
  reg_write(REG_FIRE_CONTROL, 3);
  drain_stall_percent = 0;
  record_gap_percent = 0;
  encoder_align();
  index_move(3, 4);
  core_cycles(20);

  accepted_before = records_accepted;
  first_accept_cycle = -1;
  fires_before = fires_seen;
  generated = 0;
  primed = 0;
  generating = 1;
  fork
    // Queue the records of each fire, holding back the first four fires' worth so that the stream never runs dry
    begin
      while (generating) begin
        @(negedge clk_core);
        if (fire_pulse) begin
          for (int beam = 0; beam < columns; beam++)
            beams[beam] = beam;
          for (int place = columns - 1; place > 0; place--) begin
            pick = random_below(place + 1);
            swap = beams[place];
            beams[place] = beams[pick];
            beams[pick] = swap;
          end
          for (int place = 0; place < columns; place++)
            staged.push_back(random_record(beams[place], int'(fire_row)));
          generated += columns;
          if (!primed && staged.size() >= 4 * columns)
            primed = 1;
          if (primed)
            while (staged.size() > 0)
              records_to_send.push_back(staged.pop_front());
        end
      end
    end

    // Step 7 counts forward and 4 back while fewer than six fires' worth of records wait
    begin
      while (generated < record_target) begin
        while (records_to_send.size() + staged.size() >= 6 * columns)
          @(negedge clk_core);
        encoder_align();
        for (int count = 0; count < 11; count++)
          scan_step(count < 7 ? 1 : -1, 3);
      end
      wait_fires("forward-only workload");
      generating = 0;
    end
  join
  while (staged.size() > 0)
    records_to_send.push_back(staged.pop_front());
  send_and_settle(400);
  reg_write(REG_FLUSH, 1);
  wait_drain("forward-only workload", 400);

  cycles = last_accept_cycle - first_accept_cycle + 1;
  rate = real'(records_accepted - accepted_before) / real'(cycles);
  $display("[%0.1f ns] forward-only workload: %0d records for %0d fires accepted in %0d clk_acq cycles", $realtime,
           records_accepted - accepted_before, fires_seen - fires_before, cycles);
  if (records_accepted - accepted_before != cycles)
    fail($sformatf("forward-only workload: the front end was held off for %0d cycles", cycles - (records_accepted - accepted_before)));
  if (records_rate_least < 0 || rate < records_rate_least)
    records_rate_least = rate;
  $display("FIGURE records_per_acq_cycle %0.6f", records_rate_least);
  wait_status_idle("forward-only workload");
  reg_check(REG_STATUS);
  reg_check(REG_SCAN_POSITION);
  reg_write(REG_FIRE_CONTROL, 1);
endtask
