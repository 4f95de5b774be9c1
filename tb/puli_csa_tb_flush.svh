// Puli-CSA testbench flush marks

// Records of one check
// The first 400 alternate between tags 0 and 32, so each closes the row before it, and the rest are of tag 5.
localparam int MARK_ALTERNATING = 400;
localparam int MARK_RECORDS = 640;
localparam int MARK_TAG = 5;

logic [63:0] mark_records [$];
int          mark_offered = 0;

// Offer records up to a count
task automatic mark_send_until(input int count);
  while (mark_offered < count) begin
    records_to_send.push_back(mark_records[mark_offered]);
    mark_offered++;
  end
  send_and_settle(1000);
endtask

// Start a check behind a half-rate drain
task automatic mark_start(input string what);
  $display("[%0.1f ns] rows: %s", $realtime, what);
  reg_write(REG_DISTANCE, 31);
  headers_seen.delete();
  mark_records.delete();
  mark_offered = 0;
  for (int number = 0; number < MARK_RECORDS; number++)
    mark_records.push_back(random_record(random_below(64), number < MARK_ALTERNATING ? 32 * (number % 2) : MARK_TAG));
  drain_stall_percent = 50;
  drain_burst_cycles = 1;
endtask

// Judge STATUS, then write
task automatic mark_write(input int taken, input logic [11:0] address, input logic [31:0] value,
                          input logic [1:0] busy_mask, input logic [1:0] busy);
  logic [31:0] status;
  mark_send_until(taken);
  reg_read(REG_STATUS, status);
  if ((status[1:0] & busy_mask) != (busy & busy_mask))
    fail($sformatf("STATUS is %h after %0d records, busy bits %b expected under mask %b", status, taken, busy, busy_mask));
  reg_write(address, value);
  $display("[%0.1f ns] rows: %h written to %h after %0d records, STATUS was %h", $realtime, value, address, taken, status);
endtask

// Drain, count and close the rows
task automatic mark_finish(input string what, input int rows_wanted);
  int rows_seen;
  drain_stall_percent = 0;
  mark_send_until(MARK_RECORDS);
  wait_drain(what, 400);
  wait_status_idle(what);
  rows_seen = 0;
  foreach (headers_seen[number])
    if (int'(headers_seen[number][37:32]) == MARK_TAG)
      rows_seen++;
  if (rows_seen != rows_wanted)
    fail($sformatf("%s: %0d rows of tag %0d drained, expected %0d", what, rows_seen, MARK_TAG, rows_wanted));
  else
    $display("[%0.1f ns] rows: %s: %0d rows of tag %0d drained", $realtime, what, rows_seen, MARK_TAG);
  reg_write(REG_FLUSH, 1);
  wait_drain(what);
  reg_check(REG_DROPPED);
  reg_check(REG_COLUMNS);
  reg_write(REG_COLUMNS, 64);
  wait_status_idle(what);
  reg_write(REG_DROPPED, 0);
endtask

// Flush marks behind a waiting flush
// A flush_case of 0 runs every check, and another number runs that check alone.
task automatic flush_marks();
  int flush_case;
  if (!$value$plusargs("flush_case=%d", flush_case))
    flush_case = 0;

  // Second FLUSH
  if (flush_case == 0 || flush_case == 1) begin
    mark_start("a second FLUSH while the first waits for its records");
    mark_write(480, REG_FLUSH, 1, 2'b11, 2'b00);
    mark_write(540, REG_FLUSH, 1, 2'b11, 2'b01);
    mark_finish("FLUSH behind a waiting FLUSH", 2);
  end

  // Column change behind a FLUSH
  if (flush_case == 0 || flush_case == 2) begin
    mark_start("a column change while a FLUSH waits for its records");
    mark_write(480, REG_FLUSH, 1, 2'b11, 2'b00);
    mark_write(540, REG_COLUMNS, 40, 2'b11, 2'b01);
    mark_finish("COLUMNS behind a waiting FLUSH", 2);
  end

  // Records taken after the COLUMNS write wait at dispatch and pass it under the new N.
  if (flush_case == 0 || flush_case == 3) begin
    mark_start("a FLUSH while a column change waits for its records");
    mark_write(480, REG_COLUMNS, 40, 2'b11, 2'b00);
    mark_write(540, REG_FLUSH, 1, 2'b11, 2'b11);
    mark_finish("FLUSH behind a waiting column change", 2);
  end

  // The last two writes meet one write pointer, so the second closes nothing.
  if (flush_case == 0 || flush_case == 4) begin
    mark_start("four more FLUSH writes while the first waits for its records");
    mark_write(480, REG_FLUSH, 1, 2'b11, 2'b00);
    mark_write(500, REG_FLUSH, 1, 2'b11, 2'b01);
    mark_write(520, REG_FLUSH, 1, 2'b11, 2'b01);
    mark_write(540, REG_FLUSH, 1, 2'b11, 2'b01);
    mark_write(540, REG_FLUSH, 1, 2'b11, 2'b01);
    mark_finish("FLUSH writes behind a waiting FLUSH", 4);
  end
endtask
