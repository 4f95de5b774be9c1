// Puli-CSA testbench reference

// Register map
localparam logic [11:0] REG_ID             = 12'h000;
localparam logic [11:0] REG_COLUMNS        = 12'h004;
localparam logic [11:0] REG_DISTANCE       = 12'h008;
localparam logic [11:0] REG_FLUSH          = 12'h00C;
localparam logic [11:0] REG_STATUS         = 12'h010;
localparam logic [11:0] REG_DROPPED        = 12'h014;
localparam logic [11:0] REG_FILTER         = 12'h018;
localparam logic [11:0] REG_BACKLASH       = 12'h01C;
localparam logic [11:0] REG_PITCH          = 12'h020;
localparam logic [11:0] REG_SCAN_POSITION  = 12'h024;
localparam logic [11:0] REG_INDEX_POSITION = 12'h028;
localparam logic [11:0] REG_FIRE_CONTROL   = 12'h02C;
localparam logic [11:0] REG_GAIN           = 12'h100;
localparam logic [31:0] BLOCK_ID           = 32'h5055_4C49;
localparam logic [13:0] NO_ARRIVAL         = 14'h3FFF;

// Expected drain beats
typedef struct packed {
  logic        last;
  logic [63:0] data;
} beat_t;

beat_t expected_beats[$];

// Loop bounds are variables, to keep Verilator from unrolling these loops into every caller
int          tags = 64;

// Dispatch and grid state
int          model_columns = 64;
int          model_distance = 1;
logic [15:0] model_gain [64];
logic        model_open [64];
int          model_current = 0;
logic [31:0] model_grid_a [4096];
logic [31:0] model_grid_b [4096];
logic [31:0] model_dropped = 0;
int          model_rows_closed = 0;

// Fire-position table
logic        model_armed [64];
logic        model_entry_overrun [64];
logic [15:0] model_line [64];
logic [15:0] model_index [64];

// Status flags and configuration
logic        model_overrun = 0;
logic        model_scan_error = 0;
logic        model_index_error = 0;
logic [15:0] model_filter = 16'h0404;
logic [11:0] model_backlash = 0;
logic [15:0] model_pitch = 16;
logic [1:0]  model_fire_control = 2'b01;

// Encoder positions
int          model_play = 0;
logic [15:0] model_scan_line = 0;
int          model_scan_phase = 0;
logic [15:0] model_index_position = 0;
int          model_scan_moved = 0;

function automatic int ring_distance(input int first, input int second);
  int step;
  step = (first - second + 64) % 64;
  return (step < 64 - step) ? step : 64 - step;
endfunction

function automatic logic [16:0] apply_gain(input logic [11:0] raw, input logic [15:0] gain);
  logic [27:0] product;
  product = raw * gain;
  if (product[27:8] > 20'h0FFFF)
    return {1'b1, 16'hFFFF};
  return {1'b0, product[23:8]};
endfunction

// Set every reference state to its core reset value
function automatic void model_reset();
  model_columns = 64;
  model_distance = 1;
  model_current = 0;
  model_dropped = 0;
  model_overrun = 0;
  model_scan_error = 0;
  model_index_error = 0;
  model_filter = 16'h0404;
  model_backlash = 0;
  model_pitch = 16;
  model_fire_control = 2'b01;
  model_play = 0;
  model_scan_line = 0;
  model_scan_phase = 0;
  model_index_position = 0;
  for (int tag = 0; tag < tags; tag++) begin
    model_gain[tag] = 16'h0100;
    model_open[tag] = 0;
    model_armed[tag] = 0;
    model_entry_overrun[tag] = 0;
    model_line[tag] = 0;
    model_index[tag] = 0;
  end
  for (int slot = 0; slot < tags * 64; slot++) begin
    model_grid_a[slot] = 0;
    model_grid_b[slot] = 0;
  end
endfunction

// Close one row into the expected drain stream
function automatic void model_close(input int tag);
  beat_t beat;
  beat.last = 0;
  beat.data = {model_entry_overrun[tag], !model_armed[tag], 24'b0, tag[5:0], model_line[tag], model_index[tag]};
  expected_beats.push_back(beat);
  for (int column = 0; column < model_columns; column++) begin
    beat.last = (column == model_columns - 1);
    beat.data = {model_grid_b[tag * 64 + column], model_grid_a[tag * 64 + column]};
    expected_beats.push_back(beat);
    model_grid_a[tag * 64 + column] = 0;
    model_grid_b[tag * 64 + column] = 0;
  end
  model_armed[tag] = 0;
  model_entry_overrun[tag] = 0;
  model_open[tag] = 0;
  model_rows_closed++;
endfunction

// Pass one record through gain and dispatch
function automatic void model_record(input logic [63:0] word);
  int beam;
  int row;
  int slot;
  logic [16:0] a_gained;
  logic [16:0] b_gained;
  logic [31:0] stored;

  beam = int'(word[63:58]);
  row = int'(word[57:52]);
  if (beam >= model_columns) begin
    if (model_dropped != 32'hFFFF_FFFF)
      model_dropped = model_dropped + 1;
    return;
  end

  for (int step = 1; step < tags; step++) begin
    int tag;
    tag = (row + step) % 64;
    if (model_open[tag] && ring_distance(tag, row) >= model_distance)
      model_close(tag);
  end
  model_open[row] = 1;
  model_current = row;

  a_gained = apply_gain(word[51:40], model_gain[beam]);
  b_gained = apply_gain(word[25:14], model_gain[beam]);
  slot = row * 64 + beam;

  stored = model_grid_a[slot];
  if (!stored[31] || a_gained[15:0] > stored[15:0])
    model_grid_a[slot] = {1'b1, a_gained[16], word[39:26], a_gained[15:0]};

  stored = model_grid_b[slot];
  if (word[13:0] != NO_ARRIVAL && (!stored[31] || word[13:0] < stored[29:16]))
    model_grid_b[slot] = {1'b1, b_gained[16], word[13:0], b_gained[15:0]};
endfunction

function automatic void model_flush();
  for (int step = 1; step <= tags; step++) begin
    int tag;
    tag = (model_current + step) % 64;
    if (model_open[tag])
      model_close(tag);
  end
endfunction

function automatic void model_set_columns(input int columns);
  if (columns < 1 || columns > 64 || columns == model_columns)
    return;
  model_flush();
  model_columns = columns;
endfunction

// Record one fire in the position table
function automatic void model_fire(input int tag, input logic [15:0] line, input logic [15:0] index);
  if (!model_armed[tag]) begin
    model_armed[tag] = 1;
    model_line[tag] = line;
    model_index[tag] = index;
  end else if (model_line[tag] != line) begin
    model_entry_overrun[tag] = 1;
    model_overrun = 1;
  end
endfunction

function automatic int byte_lanes(input logic [11:0] address, input logic [2:0] size);
  case (size)
    3'd0:    return 1 << address[1:0];
    3'd1:    return address[1] ? 32'b1100 : 32'b0011;
    default: return 32'b1111;
  endcase
endfunction

function automatic logic [31:0] lane_mask(input logic [11:0] address, input logic [2:0] size);
  logic [31:0] mask;
  int lanes;
  lanes = byte_lanes(address, size);
  for (int lane = 0; lane < 4; lane++)
    mask[lane * 8 +: 8] = lanes[lane] ? 8'hFF : 8'h00;
  return mask;
endfunction

function automatic logic is_mapped(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  return word <= REG_FIRE_CONTROL || (word >= REG_GAIN && word < 12'h200);
endfunction

function automatic logic expect_error(input logic [11:0] address, input logic [2:0] size);
  if (!is_mapped(address) || size >= 3)
    return 1;
  if (size == 1 && address[0])
    return 1;
  if (size == 2 && address[1:0] != 0)
    return 1;
  return 0;
endfunction

// Move the scan axis one count and tell whether it stepped onto a grid line, noting the direction of c in model_scan_moved
// The play is kept when BACKLASH is written, so it may stand above the new B.
function automatic logic model_scan_step(input int direction);
  model_scan_moved = 0;
  if (direction > 0 && model_play < int'(model_backlash)) begin
    model_play++;
    return 0;
  end
  if (direction < 0 && model_play > 0) begin
    model_play--;
    return 0;
  end
  model_scan_moved = direction > 0 ? 1 : -1;
  if (direction > 0) begin
    model_scan_phase++;
    if (model_scan_phase >= int'(model_pitch)) begin
      model_scan_phase = 0;
      model_scan_line = model_scan_line + 1;
    end
  end else if (model_scan_phase == 0) begin
    model_scan_line = model_scan_line - 1;
    model_scan_phase = int'(model_pitch) - 1;
  end else begin
    model_scan_phase--;
  end
  return model_scan_phase == 0;
endfunction

// Tell whether a crossing reached by a step of c in the given direction fires under a FIRE_CONTROL value
function automatic logic fire_allowed(input logic [1:0] control, input int moved);
  return control[0] && (moved > 0 || !control[1]);
endfunction

function automatic logic [31:0] model_scan_position();
  return {model_scan_line, 16'(model_scan_phase)};
endfunction

// Register value and the bits that a read must match
function automatic logic [63:0] model_register(input logic [11:0] address);
  logic [11:0] word;
  word = {address[11:2], 2'b00};
  if (word >= REG_GAIN && word < 12'h200)
    return {32'hFFFF_FFFF, 16'b0, model_gain[word[7:2]]};
  case (word)
    REG_ID:             return {32'hFFFF_FFFF, BLOCK_ID};
    REG_COLUMNS:        return {32'hFFFF_FFFF, 32'(model_columns)};
    REG_DISTANCE:       return {32'hFFFF_FFFF, 32'(model_distance)};
    REG_FLUSH:          return {32'hFFFF_FFFF, 32'b0};
    REG_STATUS:         return {32'hFFFF_FFFC, 25'b0, model_index_error, model_scan_error, model_overrun, 4'b0};
    REG_DROPPED:        return {32'hFFFF_FFFF, model_dropped};
    REG_FILTER:         return {32'hFFFF_FFFF, 16'b0, model_filter};
    REG_BACKLASH:       return {32'hFFFF_FFFF, 20'b0, model_backlash};
    REG_PITCH:          return {32'hFFFF_FFFF, 16'b0, model_pitch};
    REG_SCAN_POSITION:  return {32'hFFFF_FFFF, model_scan_position()};
    REG_INDEX_POSITION: return {32'hFFFF_FFFF, 16'b0, model_index_position};
    REG_FIRE_CONTROL:   return {32'hFFFF_FFFF, 30'b0, model_fire_control};
    default:            return {32'hFFFF_FFFF, 32'b0};
  endcase
endfunction

// Apply an accepted register write
function automatic void model_register_write(input logic [11:0] address, input logic [2:0] size, input logic [31:0] bus);
  logic [11:0] word;
  logic [31:0] mask;
  logic [31:0] merged;
  logic [63:0] current;
  word = {address[11:2], 2'b00};
  mask = lane_mask(address, size);
  current = model_register(word);
  merged = (current[31:0] & ~mask) | (bus & mask);

  if (word >= REG_GAIN && word < 12'h200) begin
    model_gain[word[7:2]] = merged[15:0];
    return;
  end
  case (word)
    REG_COLUMNS:  model_set_columns(int'(merged[6:0]));
    REG_DISTANCE: model_distance = int'({merged[4:1], 1'b1});
    REG_FLUSH:    if (bus[0] && mask[0]) model_flush();
    REG_STATUS: begin
      if (bus[4] && mask[4]) model_overrun = 0;
      if (bus[5] && mask[5]) model_scan_error = 0;
      if (bus[6] && mask[6]) model_index_error = 0;
    end
    REG_DROPPED:  model_dropped = 0;
    REG_FILTER:   model_filter = merged[15:0];
    REG_BACKLASH: model_backlash = merged[11:0];
    REG_PITCH:    if (merged[15:0] != 0) model_pitch = merged[15:0];
    REG_FIRE_CONTROL: model_fire_control = merged[1:0];
    default: ;
  endcase
endfunction
