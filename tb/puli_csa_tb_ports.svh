// Puli-CSA testbench drivers and monitors

// Run state
int          error_count = 0;
logic        reset_done = 0;
logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

function automatic void fail(input string what);
  error_count++;
  $display("[%0.1f ns] error: %s", $realtime, what);
  if (error_count >= 8) begin
    $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  end
endfunction

function automatic logic [31:0] random32();
  random_state = random_state ^ (random_state << 13);
  random_state = random_state ^ (random_state >> 7);
  random_state = random_state ^ (random_state << 17);
  return random_state[31:0];
endfunction

function automatic int random_below(input int limit);
  return int'(random32() % 32'(limit));
endfunction

// Count clock edges
longint core_edges = 0;
longint acq_edges = 0;
longint fab_edges = 0;
int     acq_release_edges = 0;

always @(posedge clk_core)
  core_edges <= core_edges + 1;

realtime core_edge_time = 0;

always @(posedge clk_core)
  core_edge_time = $realtime;

always @(posedge clk_acq)
  acq_edges <= acq_edges + 1;

always @(posedge clk_fab)
  fab_edges <= fab_edges + 1;

always @(posedge clk_acq or negedge rst_acq_n or negedge rst_core_n)
  if (!rst_acq_n || !rst_core_n)
    acq_release_edges <= 0;
  else if (acq_release_edges < 1000)
    acq_release_edges <= acq_release_edges + 1;

task automatic core_cycles(input int count);
  repeat (count) @(posedge clk_core);
endtask

task automatic fab_cycles(input int count);
  repeat (count) @(posedge clk_fab);
endtask

// Record source
logic [63:0] records_to_send[$];
logic [63:0] records_held[$];
realtime     records_held_time[$];
logic        records_held_back = 0;
int          record_gap_percent = 0;
longint      records_accepted = 0;
longint      first_accept_cycle = -1;
longint      last_accept_cycle = -1;

// A reset is judged from the sample after it falls, since it may fall on the sampling edge itself
initial begin : record_source
  logic taken;
  logic in_reset;
  logic in_reset_before;
  in_reset_before = 1;
  forever begin
    @(negedge clk_acq);
    taken = rec_valid && rec_ready;
    in_reset = !rst_acq_n || !rst_core_n;
    if (rec_ready && (in_reset ? in_reset_before : acq_release_edges < 2))
      fail("rec_ready is high while a half of the FIFO is in reset");
    in_reset_before = in_reset;
    if (reset_done && $isunknown(rec_ready))
      fail("rec_ready is unknown");

    @(posedge clk_acq);
    #0.5;
    if (taken) begin
      records_accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = acq_edges;
      last_accept_cycle = acq_edges;
      if (records_held_back) begin
        records_held.push_back(rec_data);
        records_held_time.push_back($realtime);
      end else
        model_record(rec_data);
      rec_valid = 0;
    end
    if (!rec_valid && records_to_send.size() > 0 && random_below(100) >= record_gap_percent) begin
      rec_data = records_to_send.pop_front();
      rec_valid = 1;
    end
  end
end

task automatic wait_records_sent();
  while (records_to_send.size() > 0 || rec_valid)
    @(posedge clk_acq);
  @(posedge clk_acq);
endtask

// Drain sink
logic [64:0] beats_seen[$];
logic        compare_held = 0;
int          drain_stall_percent = 0;
int          drain_burst_cycles = 1;
int          drain_burst_left = 0;
longint      beats_checked = 0;
logic        check_against_file = 0;
logic [68:0] file_beats [65536];
int          file_beat_count = 0;
int          file_beat_position = 0;

initial begin : drain_ready_driver
  forever begin
    @(posedge clk_core);
    #0.5;
    if (drain_stall_percent <= 0) begin
      drain_ready = 1;
    end else if (drain_stall_percent >= 100) begin
      drain_ready = 0;
    end else if (drain_burst_left > 0) begin
      drain_burst_left--;
      drain_ready = 0;
    end else if (random_below(100) < drain_stall_percent) begin
      drain_burst_left = random_below(drain_burst_cycles);
      drain_ready = 0;
    end else begin
      drain_ready = 1;
    end
  end
end

function automatic void compare_beats();
  logic [64:0] seen;
  beat_t       wanted;
  while (!compare_held && beats_seen.size() > 0 && expected_beats.size() > 0) begin
    seen = beats_seen.pop_front();
    wanted = expected_beats.pop_front();
    if (seen != {wanted.last, wanted.data})
      fail($sformatf("drain beat %0d is %h last %b, the reference expects %h last %b",
                     beats_checked, seen[63:0], seen[64], wanted.data, wanted.last));
    beats_checked++;
  end
endfunction

// Every header taken, for tests that judge one row on its own
logic [63:0] headers_seen[$];

initial begin : drain_monitor
  logic        waiting;
  logic [63:0] waiting_data;
  logic        waiting_last;
  logic [68:0] from_file;
  logic        in_reset_before;
  logic        row_start;
  waiting = 0;
  waiting_data = 0;
  waiting_last = 0;
  in_reset_before = 1;
  row_start = 1;
  forever begin
    @(negedge clk_core);
    if (!rst_core_n) begin
      if (drain_valid && in_reset_before)
        fail("drain_valid is high while the core is in reset");
      waiting = 0;
      row_start = 1;
    end else begin
      if (reset_done && $isunknown({drain_valid, drain_last}))
        fail("drain_valid or drain_last is unknown");
      if (waiting && (!drain_valid || drain_data !== waiting_data || drain_last !== waiting_last))
        fail("a drain beat was withdrawn or changed previous it was taken");
      if (drain_valid && drain_ready) begin
        beats_seen.push_back({drain_last, drain_data});
        if (row_start)
          headers_seen.push_back(drain_data);
        row_start = drain_last;
        if (check_against_file) begin
          from_file = file_beats[file_beat_position];
          if (file_beat_position >= file_beat_count)
            fail($sformatf("drain beat %0d is beyond the model's %0d beats", file_beat_position, file_beat_count));
          else if (from_file[64:0] !== {drain_last, drain_data})
            fail($sformatf("drain beat %0d is %h last %b, the model's file has %h last %b",
                           file_beat_position, drain_data, drain_last, from_file[63:0], from_file[64]));
          file_beat_position++;
        end
      end
      waiting = drain_valid && !drain_ready;
      waiting_data = drain_data;
      waiting_last = drain_last;
      compare_beats();
    end
    in_reset_before = !rst_core_n;
  end
end

// Note the core edge of the first beat taken after the watch is set
logic    header_watch = 0;
longint  header_edge = 0;
realtime header_time = 0;

initial begin : header_monitor
  forever begin
    @(negedge clk_core);
    if (header_watch && drain_valid && drain_ready) begin
      header_edge = core_edges;
      header_time = core_edge_time;
      header_watch = 0;
    end
  end
end

// Wait until every expected beat has arrived, then for a quiet spell
task automatic drain_service(input string what, input int timeout_us);
  realtime deadline;
  realtime unexpected_since;
  deadline = $realtime + timeout_us * 1000.0;
  unexpected_since = -1;
  while (expected_beats.size() > 0 || beats_seen.size() > 0) begin
    if ($realtime > deadline) begin
      fail($sformatf("%s: time-out with %0d beats still expected and %0d unmatched", what, expected_beats.size(), beats_seen.size()));
      return;
    end
    if (expected_beats.size() == 0 && !compare_held) begin
      if (unexpected_since < 0)
        unexpected_since = $realtime;
      else if ($realtime - unexpected_since > 3000.0) begin
        fail($sformatf("%s: %0d drain beats arrived that the reference does not expect, first %h",
                       what, beats_seen.size(), beats_seen[0][63:0]));
        beats_seen.delete();
        return;
      end
    end else begin
      unexpected_since = -1;
    end
    @(negedge clk_core);
  end
  core_cycles(300);
  if (beats_seen.size() > 0) begin
    fail($sformatf("%s: %0d drain beats arrived after the last expected one, first %h", what, beats_seen.size(), beats_seen[0][63:0]));
    beats_seen.delete();
  end
endtask

// Run the long waits in processes of their own, since Verilator copies a timed task into every caller
localparam int WAIT_DRAIN = 1;
localparam int WAIT_FIRES = 2;
localparam int WAIT_SENT = 3;
localparam int WAIT_QUIET = 4;

int    wait_kind = 0;
string wait_what = "";
int    wait_timeout_us = 0;

initial begin : wait_server
  forever begin
    wait (wait_kind != 0);
    case (wait_kind)
      WAIT_DRAIN: drain_service(wait_what, wait_timeout_us);
      WAIT_FIRES: fire_service(wait_what);
      WAIT_SENT:  sent_service(wait_timeout_us);
      default:    quiet_service(wait_what);
    endcase
    wait_kind = 0;
  end
end

task automatic wait_for(input int kind, input string what, input int timeout_us);
  wait_what = what;
  wait_timeout_us = timeout_us;
  wait_kind = kind;
  wait (wait_kind == 0);
endtask

task automatic wait_drain(input string what, input int timeout_us = 200);
  wait_for(WAIT_DRAIN, what, timeout_us);
endtask

// Fire monitor
// A fire counts towards the latency figures when its input edge, not a FILTER write, completed the count.
typedef struct packed {
  logic [5:0]  tag;
  logic [15:0] line;
  logic [15:0] index;
  logic [63:0] edge_count;
  logic [15:0] earliest;
  logic [15:0] bound;
  logic        lost;
  logic        measured;
  logic [7:0]  length;
} fire_t;

fire_t  fires_expected[$];
fire_t  fires_held[$];
logic   fires_held_back = 0;
logic   next_fire_lost = 0;
int     fire_latency_max = 0;
int     fires_seen = 0;
longint last_fire_edge = 0;
longint previous_fire_edge = 0;
longint fire_edges[$];
realtime last_fire_time = 0;

// Fires noted without an expectation, for tests that judge them once a register write has ended
logic       fires_logged = 0;
longint     fire_log_edge [$];
realtime    fire_log_time [$];
logic [5:0] fire_log_row [$];

// Latency by filter length, in core cycles from the input edge that completes the count
int latency_count [256];
int latency_least [256];
int latency_most [256];

// Fires come in consecutive cycles only where every second one is lost
initial begin : fire_monitor
  logic       previous;
  logic       previous_lost;
  logic       row_known;
  logic [5:0] row_held;
  fire_t      wanted;
  int         latency;
  logic       in_reset_before;
  previous = 0;
  previous_lost = 0;
  row_known = 0;
  row_held = 0;
  in_reset_before = 1;
  forever begin
    @(negedge clk_core);
    if (!rst_core_n) begin
      if (fire_pulse && in_reset_before)
        fail("fire_pulse is high while the core is in reset");
      previous = 0;
      previous_lost = 0;
      row_known = 0;
    end else begin
      if (reset_done && $isunknown({fire_pulse, fire_row}))
        fail("fire_pulse or fire_row is unknown");
      if (fire_pulse) begin
        fires_seen++;
        if (previous && !previous_lost && !(fires_expected.size() > 0 && fires_expected[0].lost))
          fail("fire_pulse is high for two cycles in a row");
        previous_lost = fires_expected.size() > 0 && fires_expected[0].lost;
        if (fires_logged) begin
          fire_log_edge.push_back(core_edges);
          fire_log_time.push_back(core_edge_time);
          fire_log_row.push_back(fire_row);
        end else if (fires_expected.size() == 0) begin
          fail($sformatf("unexpected fire of row %0d", fire_row));
        end else begin
          wanted = fires_expected.pop_front();
          latency = int'(core_edges - wanted.edge_count);
          if (fire_row != wanted.tag)
            fail($sformatf("fire_row is %0d, expected %0d (line %0d)", fire_row, wanted.tag, wanted.line));
          if (latency > int'(wanted.bound))
            fail($sformatf("fire latency %0d core cycles is over the bound of %0d", latency, wanted.bound));
          if (latency < int'(wanted.earliest))
            fail($sformatf("fire latency %0d core cycles is under the filter's %0d", latency, wanted.earliest));
          if (latency > fire_latency_max)
            fire_latency_max = latency;
          if (wanted.measured) begin
            if (latency_count[wanted.length] == 0 || latency < latency_least[wanted.length])
              latency_least[wanted.length] = latency;
            if (latency_count[wanted.length] == 0 || latency > latency_most[wanted.length])
              latency_most[wanted.length] = latency;
            latency_count[wanted.length]++;
          end
          if (wanted.lost)
            model_overrun = 1;
          else if (fires_held_back)
            fires_held.push_back(wanted);
          else
            model_fire(int'(wanted.tag), wanted.line, wanted.index);
        end
        fire_edges.push_back(core_edges);
        previous_fire_edge = last_fire_edge;
        last_fire_edge = core_edges;
        last_fire_time = core_edge_time;
        row_held = fire_row;
        row_known = 1;
      end else if (row_known && fire_row != row_held) begin
        fail("fire_row changed without a fire_pulse");
      end
      previous = fire_pulse;
    end
    in_reset_before = !rst_core_n;
  end
end

task automatic fire_service(input string what);
  int waited;
  waited = 0;
  while (fires_expected.size() > 0 && waited < 2000) begin
    @(negedge clk_core);
    waited++;
  end
  if (fires_expected.size() > 0) begin
    fail($sformatf("%s: %0d expected fires never came, first row %0d", what, fires_expected.size(), fires_expected[0].tag));
    fires_expected.delete();
  end
  core_cycles(20);
endtask

task automatic wait_fires(input string what);
  wait_for(WAIT_FIRES, what, 0);
endtask

// Encoder drive
function automatic logic [1:0] quadrature_next(input logic [1:0] pins, input int direction);
  case (pins)
    2'b00:   return direction > 0 ? 2'b10 : 2'b01;
    2'b10:   return direction > 0 ? 2'b11 : 2'b00;
    2'b11:   return direction > 0 ? 2'b01 : 2'b10;
    default: return direction > 0 ? 2'b00 : 2'b11;
  endcase
endfunction

// Align encoder edges to a fixed point inside the core cycle
task automatic encoder_align();
  @(posedge clk_core);
  #(core_period * 0.3);
endtask

// Step the scan axis with its own latency bound, for a FILTER written while the step is held
// A filter length of 0 acts as 1.
int scan_steps_taken = 0;

task automatic scan_step_within(input int direction, input int hold, input int length, input int bound, input logic measured);
  fire_t fire;
  {enc_scan_a, enc_scan_b} = quadrature_next({enc_scan_a, enc_scan_b}, direction);
  scan_steps_taken++;
  if (model_scan_step(direction) && fire_allowed(model_fire_control, model_scan_moved)) begin
    fire.tag = model_scan_line[5:0];
    fire.line = model_scan_line;
    fire.index = model_index_position;
    fire.edge_count = core_edges;
    fire.earliest = 16'(length < 1 ? 1 : length);
    fire.bound = 16'(bound);
    fire.lost = next_fire_lost;
    fire.measured = measured;
    fire.length = 8'(length);
    fires_expected.push_back(fire);
    next_fire_lost = 0;
  end
  #(core_period * hold);
endtask

task automatic scan_step(input int direction, input int hold);
  int length;
  length = int'(model_filter[7:0]);
  scan_step_within(direction, hold, length, (length < 1 ? 1 : length) + 8, 1);
endtask

task automatic scan_move(input int counts, input int hold);
  for (int count = 0; count < (counts < 0 ? -counts : counts); count++)
    scan_step(counts < 0 ? -1 : 1, hold);
endtask

task automatic index_step(input int direction, input int hold);
  {enc_index_a, enc_index_b} = quadrature_next({enc_index_a, enc_index_b}, direction);
  model_index_position = model_index_position + 16'(direction);
  #(core_period * hold);
endtask

task automatic index_move(input int counts, input int hold);
  for (int count = 0; count < (counts < 0 ? -counts : counts); count++)
    index_step(counts < 0 ? -1 : 1, hold);
endtask

// Pulse one encoder input (0 scan a, 1 scan b, 2 index a, 3 index b) and restore it
task automatic encoder_glitch(input int pin, input int width);
  case (pin)
    0:       enc_scan_a = !enc_scan_a;
    1:       enc_scan_b = !enc_scan_b;
    2:       enc_index_a = !enc_index_a;
    default: enc_index_b = !enc_index_b;
  endcase
  #(core_period * width);
  case (pin)
    0:       enc_scan_a = !enc_scan_a;
    1:       enc_scan_b = !enc_scan_b;
    2:       enc_index_a = !enc_index_a;
    default: enc_index_b = !enc_index_b;
  endcase
endtask

// AHB-Lite interconnect with a second slave
logic fab_owner_ours = 0;
int   other_wait_states = 2;
int   other_wait_left = 0;

always @(posedge clk_fab or negedge rst_fab_n)
  if (!rst_fab_n) begin
    fab_owner_ours <= 0;
    other_wait_left <= 0;
  end else if (ahb_hready) begin
    fab_owner_ours <= ahb_hsel;
    other_wait_left <= (!ahb_hsel && ahb_htrans[1]) ? other_wait_states : 0;
  end else if (other_wait_left > 0) begin
    other_wait_left <= other_wait_left - 1;
  end

assign ahb_hready = fab_owner_ours ? ahb_hreadyout : (other_wait_left == 0);

// AHB-Lite response monitor
int ahb_held_off = 0;

initial begin : ahb_monitor
  logic error_first;
  logic ready_before;
  logic taken_before;
  logic held_off;
  int   reset_edges;
  error_first = 0;
  ready_before = 1;
  taken_before = 0;
  reset_edges = 0;
  forever begin
    @(negedge clk_fab);
    if (!rst_fab_n) begin
      if (reset_edges > 0 && (!ahb_hreadyout || ahb_hresp))
        fail("the slave does not hold hreadyout high and hresp low during rst_fab_n");
      error_first = 0;
      ready_before = 1;
      taken_before = 0;
    end else begin
      if (reset_done && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail("hreadyout or hresp is unknown");
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("an ERROR response did not end in its second cycle");
      if (ahb_hresp && ahb_hreadyout && !error_first)
        fail("an ERROR response ended without its first cycle");
      error_first = ahb_hresp && !ahb_hreadyout;

      // A slave starts wait states only for an address phase that it took, with hready high
      if (ready_before && !taken_before && !ahb_hreadyout)
        fail("the slave inserted a wait state without taking an address phase");
      ready_before = ahb_hreadyout;
      taken_before = ahb_hsel && ahb_htrans[1] && ahb_hready;
      held_off = ahb_hsel && ahb_htrans[1] && !ahb_hready && !fab_owner_ours;
      if (held_off)
        ahb_held_off++;
    end
    @(posedge clk_fab);
    reset_edges = rst_fab_n ? 0 : reset_edges + 1;
  end
end

// AHB-Lite master
localparam int BUS_NONSEQ = 0;
localparam int BUS_SEQ = 1;
localparam int BUS_IDLE = 2;
localparam int BUS_BUSY = 3;
localparam int BUS_OTHER = 4;

int          bus_count = 0;
int          bus_kind [16];
logic [11:0] bus_address [16];
logic        bus_write [16];
logic [2:0]  bus_size [16];
logic [31:0] bus_wdata [16];
logic [31:0] bus_rdata [16];
logic        bus_response [16];
logic        bus_done [16];
realtime     bus_done_time [16];
int          bus_waits [16];
longint      bus_accepted_edge [16];
realtime     bus_accepted_time [16];
logic        bus_abandoned = 0;
longint      bus_address_edge = 0;

function automatic void bus_clear();
  bus_count = 0;
endfunction

function automatic void bus_add(input int kind, input logic [11:0] address, input logic write,
                                input logic [2:0] size, input logic [31:0] wdata);
  bus_kind[bus_count] = kind;
  bus_address[bus_count] = address;
  bus_write[bus_count] = write;
  bus_size[bus_count] = size;
  bus_wdata[bus_count] = wdata;
  bus_rdata[bus_count] = 0;
  bus_response[bus_count] = 0;
  bus_done[bus_count] = 0;
  bus_done_time[bus_count] = 0;
  bus_waits[bus_count] = 0;
  bus_accepted_edge[bus_count] = 0;
  bus_accepted_time[bus_count] = 0;
  bus_count++;
endfunction

task automatic bus_present(input int number);
  if (number >= bus_count) begin
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    return;
  end
  ahb_haddr = bus_address[number];
  ahb_hwrite = bus_write[number];
  ahb_hsize = bus_size[number];
  case (bus_kind[number])
    BUS_NONSEQ: {ahb_hsel, ahb_htrans} = 3'b110;
    BUS_SEQ:    {ahb_hsel, ahb_htrans} = 3'b111;
    BUS_IDLE:   {ahb_hsel, ahb_htrans} = 3'b100;
    BUS_BUSY:   {ahb_hsel, ahb_htrans} = 3'b101;
    default:    {ahb_hsel, ahb_htrans} = 3'b010;
  endcase
endtask

// Run the listed transfers back to back, pipelined as AHB-Lite allows
task automatic bus_service();
  int          presented;
  int          data_phase;
  int          waits;
  logic        ready;
  logic        response;
  logic [31:0] rdata;
  presented = 0;
  data_phase = -1;
  waits = 0;
  bus_abandoned = 0;
  @(posedge clk_fab);
  #1;
  bus_present(0);
  forever begin
    @(negedge clk_fab);
    ready = ahb_hready;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    @(posedge clk_fab);
    #1;
    if (!rst_fab_n) begin
      bus_abandoned = 1;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      return;
    end
    if (ready) begin
      if (data_phase >= 0) begin
        bus_done[data_phase] = 1;
        bus_done_time[data_phase] = $realtime;
        bus_response[data_phase] = response;
        bus_rdata[data_phase] = rdata;
        bus_waits[data_phase] = waits;
      end
      waits = 0;
      data_phase = -1;
      if (presented < bus_count) begin
        data_phase = presented;
        bus_accepted_edge[presented] = fab_edges;
        bus_accepted_time[presented] = $realtime - 1.0;
        presented++;
      end
      ahb_hwdata = (data_phase >= 0 && bus_write[data_phase]) ? bus_wdata[data_phase] : random32();
      bus_present(presented);
      if (data_phase < 0)
        return;
    end else begin
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer %0d at %h hangs in wait states", data_phase, bus_address[data_phase < 0 ? 0 : data_phase]));
        bus_abandoned = 1;
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        return;
      end
    end
  end
endtask

logic  bus_start = 0;
string bus_what = "";

initial begin : bus_master
  forever begin
    wait (bus_start);
    bus_service();
    if (bus_what != "")
      bus_check(bus_what);
    bus_start = 0;
  end
end

// Run the transfers and, given a name, check them
task automatic bus_run(input string what = "");
  bus_what = what;
  bus_start = 1;
  wait (!bus_start);
endtask

// Check every transfer of the last run in order and apply its writes to the reference
function automatic void bus_check(input string what);
  logic [63:0] wanted;
  for (int number = 0; number < bus_count; number++) begin
    if (!bus_done[number]) begin
      fail($sformatf("%s: transfer %0d did not complete", what, number));
      continue;
    end
    case (bus_kind[number])
      BUS_IDLE, BUS_BUSY: begin
        if (bus_response[number] || bus_waits[number] != 0)
          fail($sformatf("%s: an IDLE or BUSY transfer got %0d wait states and response %b", what, bus_waits[number], bus_response[number]));
      end
      BUS_OTHER: ;
      default: begin
        if (bus_response[number] != expect_error(bus_address[number], bus_size[number]))
          fail($sformatf("%s: %s of size %0d at %h answered %s", what, bus_write[number] ? "write" : "read",
                         bus_size[number], bus_address[number], bus_response[number] ? "ERROR" : "OKAY"));
        else if (!bus_response[number] && bus_write[number])
          model_register_write(bus_address[number], bus_size[number], bus_wdata[number]);
        else if (!bus_response[number]) begin
          wanted = model_register(bus_address[number]);
          if (((bus_rdata[number] ^ wanted[31:0]) & wanted[63:32]) != 0)
            fail($sformatf("%s: read of %h gave %h, expected %h", what, bus_address[number], bus_rdata[number], wanted[31:0]));
        end
      end
    endcase
  end
endfunction

task automatic bus_single(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic response, output logic [31:0] rdata);
  bus_clear();
  bus_add(BUS_NONSEQ, address, write, size, wdata);
  bus_run();
  response = bus_response[0];
  rdata = bus_rdata[0];
endtask

task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
  bus_clear();
  bus_add(BUS_NONSEQ, address, 1, 3'd2, value);
  bus_run($sformatf("write of %h to %h", value, address));
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
  logic response;
  bus_single(0, address, 3'd2, 0, response, value);
  if (response)
    fail($sformatf("read of %h answered ERROR", address));
endtask

task automatic reg_check(input logic [11:0] address);
  bus_clear();
  bus_add(BUS_NONSEQ, address, 0, 3'd2, 0);
  bus_run($sformatf("read of %h", address));
endtask

// Read every register and compare it with the reference
task automatic reg_check_all(input string what);
  logic [11:0] address;
  for (int word = 0; word <= 11; word++) begin
    address = 12'(word * 4);
    reg_check(address);
  end
  for (int beam = 0; beam < tags; beam += 4) begin
    bus_clear();
    for (int next = 0; next < 4; next++)
      bus_add(BUS_NONSEQ, REG_GAIN + 12'((beam + next) * 4), 0, 3'd2, 0);
    bus_run(what);
  end
endtask

task automatic wait_status_idle(input string what);
  logic [31:0] status;
  for (int attempt = 0; attempt < 400; attempt++) begin
    reg_read(REG_STATUS, status);
    if (status[1:0] == 0)
      return;
    core_cycles(20);
  end
  fail($sformatf("%s: STATUS stays busy (%h)", what, status));
endtask
