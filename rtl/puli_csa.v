// Puli-CSA top level

module puli_csa (
    input  wire        clk_core,
    input  wire        clk_acq,
    input  wire        clk_fab,
    input  wire        clk_scan,
    input  wire        rst_core_n,
    input  wire        rst_acq_n,
    input  wire        rst_fab_n,

    input  wire        rec_valid,
    input  wire [63:0] rec_data,
    output wire        rec_ready,

    output wire        fire_pulse,
    output wire [5:0]  fire_row,

    output wire        drain_valid,
    output wire [63:0] drain_data,
    output wire        drain_last,
    input  wire        drain_ready,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    input  wire        enc_scan_a,
    input  wire        enc_scan_b,
    input  wire        enc_index_a,
    input  wire        enc_index_b,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    `include "puli_config.vh"

    // clock roots

    wire clk_core_root;
    wire clk_acq_root;
    wire clk_fab_root;

    csa_clock_mux u_mux_core (
        .clk_function(clk_core),
        .clk_scan    (clk_scan),
        .test_mode   (test_mode),
        .clk_out     (clk_core_root)
    );

    csa_clock_mux u_mux_acq (
        .clk_function(clk_acq),
        .clk_scan    (clk_scan),
        .test_mode   (test_mode),
        .clk_out     (clk_acq_root)
    );

    csa_clock_mux u_mux_fab (
        .clk_function(clk_fab),
        .clk_scan    (clk_scan),
        .test_mode   (test_mode),
        .clk_out     (clk_fab_root)
    );

    // resets

    wire rst_core_sync_n;
    wire rst_write_n;
    wire rst_pointer_n;
    wire rst_fifo_n;

    // A core reset drops rec_ready at once, so it enters the write side through a reset synchroniser
    assign rst_fifo_n = rst_acq_n & rst_core_n;

    csa_reset_sync u_reset_core (
        .clk       (clk_core_root),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_sync_n(rst_core_sync_n)
    );

    csa_reset_sync u_reset_write (
        .clk       (clk_acq_root),
        .rst_n     (rst_fifo_n),
        .test_mode (test_mode),
        .rst_sync_n(rst_write_n)
    );

    csa_reset_sync u_reset_pointer (
        .clk       (clk_acq_root),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_sync_n(rst_pointer_n)
    );

    // regional gates

    wire       enable_dispatch;
    wire [3:0] enable_grid;
    wire       clk_dispatch;
    wire [3:0] clk_grid;

    csa_clock_gate u_gate_dispatch (
        .clk      (clk_core_root),
        .enable   (enable_dispatch),
        .scan_en  (scan_en),
        .gated_clk(clk_dispatch)
    );

    csa_clock_gate u_gate_grid0 (
        .clk      (clk_core_root),
        .enable   (enable_grid[0]),
        .scan_en  (scan_en),
        .gated_clk(clk_grid[0])
    );

    csa_clock_gate u_gate_grid1 (
        .clk      (clk_core_root),
        .enable   (enable_grid[1]),
        .scan_en  (scan_en),
        .gated_clk(clk_grid[1])
    );

    csa_clock_gate u_gate_grid2 (
        .clk      (clk_core_root),
        .enable   (enable_grid[2]),
        .scan_en  (scan_en),
        .gated_clk(clk_grid[2])
    );

    csa_clock_gate u_gate_grid3 (
        .clk      (clk_core_root),
        .enable   (enable_grid[3]),
        .scan_en  (scan_en),
        .gated_clk(clk_grid[3])
    );

    // encoders and fire, ungated

    wire [15:0] filter;
    wire [11:0] backlash;
    wire [15:0] pitch;
    wire [1:0]  fire_control;
    wire        scan_step_up;
    wire        scan_step_down;
    wire        scan_error;
    wire        index_error;
    wire [15:0] index_position;
    wire [15:0] scan_line;
    wire [15:0] scan_phase;
    wire        table_write;
    wire [5:0]  table_row;
    wire [15:0] table_line;
    wire [15:0] table_index;
    wire        table_lost;
    wire        fire_wake;

    csa_encoder #(.COUNT_POSITION(0), .LENGTH_RESET(FILTER_RESET[7:0])) u_encoder_scan (
        .clk            (clk_core_root),
        .rst_n          (rst_core_sync_n),
        .enc_a          (enc_scan_a),
        .enc_b          (enc_scan_b),
        .filter_length  (filter[7:0]),
        .transfer_enable(enable_dispatch),
        .step_up        (scan_step_up),
        .step_down      (scan_step_down),
        .error_pending  (scan_error),
        .position       ()
    );

    csa_encoder #(.COUNT_POSITION(1), .LENGTH_RESET(FILTER_RESET[15:8])) u_encoder_index (
        .clk            (clk_core_root),
        .rst_n          (rst_core_sync_n),
        .enc_a          (enc_index_a),
        .enc_b          (enc_index_b),
        .filter_length  (filter[15:8]),
        .transfer_enable(enable_dispatch),
        .step_up        (),
        .step_down      (),
        .error_pending  (index_error),
        .position       (index_position)
    );

    csa_fire u_fire (
        .clk           (clk_core_root),
        .rst_n         (rst_core_sync_n),
        .step_up       (scan_step_up),
        .step_down     (scan_step_down),
        .backlash      (backlash),
        .pitch         (pitch),
        .fire_control  (fire_control),
        .index_position(index_position),
        .fire_pulse    (fire_pulse),
        .fire_row      (fire_row),
        .line          (scan_line),
        .phase         (scan_phase),
        .table_write   (table_write),
        .table_row     (table_row),
        .table_line    (table_line),
        .table_index   (table_index),
        .table_lost    (table_lost),
        .wake          (fire_wake)
    );

    // record FIFO

    wire        flush_request;
    wire        flush_columns;
    wire        fifo_valid;
    wire        fifo_token;
    wire        fifo_columns;
    wire [63:0] fifo_data;
    wire        fifo_ready;
    wire        fifo_wake;
    wire        fifo_busy;
    wire [8:0]  fifo_write_pointer;
    wire [8:0]  fifo_issue_pointer;
    wire        fifo_issue;
    wire        fifo_token_taken;
    wire        fifo_acq_run;
    wire        fifo_issue_hold;
    wire        token_here;
    wire        token_columns;
    wire        flush_armed;

    csa_rec_fifo u_rec_fifo (
        .clk_acq      (clk_acq_root),
        .rst_write_n  (rst_write_n),
        .rst_pointer_n(rst_pointer_n),
        .clk_core     (clk_core_root),
        .clk_read     (clk_dispatch),
        .rst_core_n   (rst_core_sync_n),
        .rst_acq_n    (rst_acq_n),
        .scan_en      (scan_en),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_ready    (rec_ready),
        .write_pointer_sync(fifo_write_pointer),
        .issue_pointer(fifo_issue_pointer),
        .read_issue   (fifo_issue),
        .pop_token    (fifo_token_taken),
        .acq_run      (fifo_acq_run),
        .issue_hold   (fifo_issue_hold),
        .token_here   (token_here),
        .token_columns(token_columns),
        .marks_waiting(flush_armed),
        .out_valid    (fifo_valid),
        .out_token    (fifo_token),
        .out_columns  (fifo_columns),
        .out_data     (fifo_data),
        .out_ready    (fifo_ready),
        .wake         (fifo_wake),
        .busy         (fifo_busy)
    );

    // flush marks

    csa_flush_marks u_flush_marks (
        .clk          (clk_dispatch),
        .rst_n        (rst_core_sync_n),
        .acq_run      (fifo_acq_run),
        .write_pointer(fifo_write_pointer),
        .issue_pointer(fifo_issue_pointer),
        .issue        (fifo_issue),
        .token_taken  (fifo_token_taken),
        .flush_request(flush_request),
        .flush_columns(flush_columns),
        .issue_hold   (fifo_issue_hold),
        .token_here   (token_here),
        .token_columns(token_columns),
        .waiting      (flush_armed)
    );

    // gain

    wire        gain_write;
    wire [5:0]  gain_index;
    wire [1:0]  gain_strobe;
    wire [15:0] gain_wdata;
    wire [15:0] gain_rdata;
    wire        gained_valid;
    wire        gained_token;
    wire        gained_columns;
    wire [73:0] gained_record;
    wire        gained_ready;
    wire        gain_busy;
    wire        gain_token_busy;

    csa_gain u_gain (
        .clk         (clk_dispatch),
        .rst_n       (rst_core_sync_n),
        .table_write (gain_write),
        .table_index (gain_index),
        .table_strobe(gain_strobe),
        .table_wdata (gain_wdata),
        .table_rdata (gain_rdata),
        .in_valid    (fifo_valid),
        .in_token    (fifo_token),
        .in_columns  (fifo_columns),
        .in_data     (fifo_data),
        .in_ready    (fifo_ready),
        .out_valid   (gained_valid),
        .out_token   (gained_token),
        .out_columns (gained_columns),
        .out_record  (gained_record),
        .out_ready   (gained_ready),
        .busy        (gain_busy),
        .token_busy  (gain_token_busy)
    );

    // dispatch

    wire [6:0]   columns;
    wire [19:0]  drain_columns;
    wire [4:0]   distance;
    wire         header_room;
    wire         merge_busy;
    wire [3:0]   grid_busy;
    wire [3:0]   grid_demand;
    wire [3:0]   dispatch_rec_valid;
    wire [3:0]   dispatch_rec_ready;
    wire [3:0]   grid_rec_valid;
    wire [3:0]   grid_rec_close;
    wire [287:0] grid_rec_data;
    wire [3:0]   grid_rec_ready;
    wire         close_valid;
    wire [5:0]   close_row;
    wire         dropped;
    wire         columns_apply;
    wire         dispatch_busy;
    wire         dispatch_token_busy;

    csa_dispatch u_dispatch (
        .clk           (clk_dispatch),
        .rst_n         (rst_core_sync_n),
        .in_valid      (gained_valid),
        .in_token      (gained_token),
        .in_columns    (gained_columns),
        .in_record     (gained_record),
        .in_ready      (gained_ready),
        .columns       (columns),
        .distance      (distance),
        .header_room   (header_room),
        .merge_idle    (~merge_busy),
        .grid_busy     (grid_busy),
        .grid_rec_valid(dispatch_rec_valid),
        .grid_rec_close(grid_rec_close),
        .grid_rec_data (grid_rec_data),
        .grid_rec_ready(dispatch_rec_ready),
        .close_valid   (close_valid),
        .close_row     (close_row),
        .dropped       (dropped),
        .columns_apply (columns_apply),
        .grid_demand   (grid_demand),
        .busy          (dispatch_busy),
        .token_busy    (dispatch_token_busy)
    );

    // drain merge

    wire         overrun;
    wire         table_pending;
    wire [3:0]   grid_drain_valid;
    wire [255:0] grid_drain_data;
    wire [3:0]   grid_drain_last;
    wire [3:0]   grid_drain_ready;
    wire [3:0]   merge_drain_valid;
    wire [3:0]   merge_drain_ready;

    csa_drain_merge u_drain_merge (
        .clk             (clk_dispatch),
        .rst_n           (rst_core_sync_n),
        .close_valid     (close_valid),
        .close_row       (close_row),
        .header_room     (header_room),
        .table_write     (table_write),
        .table_row       (table_row),
        .table_line      (table_line),
        .table_index     (table_index),
        .table_lost      (table_lost),
        .overrun         (overrun),
        .table_pending   (table_pending),
        .columns         (columns),
        .grid_drain_valid(merge_drain_valid),
        .grid_drain_data (grid_drain_data),
        .grid_drain_last (grid_drain_last),
        .grid_drain_ready(merge_drain_ready),
        .drain_valid     (drain_valid),
        .drain_data      (drain_data),
        .drain_last      (drain_last),
        .drain_ready     (drain_ready),
        .busy            (merge_busy)
    );

    // register bridge and registers

    wire        bridge_request;
    wire        bridge_write;
    wire [9:0]  bridge_address;
    wire [3:0]  bridge_strobe;
    wire [31:0] bridge_wdata;
    wire        bridge_acknowledge;
    wire [31:0] bridge_rdata;
    wire        bridge_wake;
    wire        access;
    wire        access_write;
    wire [9:0]  access_address;
    wire [3:0]  access_strobe;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    csa_ahb_slave u_ahb_slave (
        .clk            (clk_fab_root),
        .rst_n          (rst_fab_n),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .core_rst_n     (rst_core_sync_n),
        .request        (bridge_request),
        .request_write  (bridge_write),
        .request_address(bridge_address),
        .request_strobe (bridge_strobe),
        .request_wdata  (bridge_wdata),
        .acknowledge    (bridge_acknowledge),
        .read_data      (bridge_rdata)
    );

    csa_reg_bridge u_reg_bridge (
        .clk_core       (clk_core_root),
        .clk_gated      (clk_dispatch),
        .rst_n          (rst_core_sync_n),
        .fab_rst_n      (rst_fab_n),
        .request        (bridge_request),
        .request_write  (bridge_write),
        .request_address(bridge_address),
        .request_strobe (bridge_strobe),
        .request_wdata  (bridge_wdata),
        .acknowledge    (bridge_acknowledge),
        .read_data      (bridge_rdata),
        .access         (access),
        .access_write   (access_write),
        .access_address (access_address),
        .access_strobe  (access_strobe),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .wake           (bridge_wake)
    );

    csa_regs u_regs (
        .clk           (clk_dispatch),
        .rst_n         (rst_core_sync_n),
        .access        (access),
        .access_write  (access_write),
        .access_address(access_address),
        .access_strobe (access_strobe),
        .access_wdata  (access_wdata),
        .access_rdata  (access_rdata),
        .columns       (columns),
        .drain_columns (drain_columns),
        .distance      (distance),
        .flush_request (flush_request),
        .flush_columns (flush_columns),
        .filter        (filter),
        .backlash      (backlash),
        .pitch         (pitch),
        .fire_control  (fire_control),
        .gain_write    (gain_write),
        .gain_index    (gain_index),
        .gain_strobe   (gain_strobe),
        .gain_wdata    (gain_wdata),
        .gain_rdata    (gain_rdata),
        .flush_busy    (flush_armed | gain_token_busy | dispatch_token_busy),
        .columns_apply (columns_apply),
        .dropped       (dropped),
        .overrun       (overrun),
        .scan_error    (scan_error),
        .index_error   (index_error),
        .scan_line     (scan_line),
        .scan_phase    (scan_phase),
        .index_position(index_position)
    );

    // regional enables

    csa_clock_enable u_clock_enable (
        .clk             (clk_core_root),
        .rst_n           (rst_core_sync_n),
        .fifo_wake       (fifo_wake),
        .fifo_busy       (fifo_busy),
        .gain_busy       (gain_busy),
        .dispatch_busy   (dispatch_busy),
        .merge_busy      (merge_busy),
        .bridge_wake     (bridge_wake),
        .fire_wake       (fire_wake | table_pending),
        .error_wake      (scan_error | index_error),
        .grid_drain_valid(grid_drain_valid),
        .grid_demand     (grid_demand),
        .grid_busy       (grid_busy),
        .enable_dispatch (enable_dispatch),
        .enable_grid     (enable_grid)
    );

    // Qualify every handshake between dispatch and a partition with both enables, so that a side whose
    // clock stops never sees a transfer that the other side completed
    assign grid_rec_valid     = dispatch_rec_valid & {4{enable_dispatch}};
    assign dispatch_rec_ready = grid_rec_ready & enable_grid;
    assign merge_drain_valid  = grid_drain_valid & enable_grid;
    assign grid_drain_ready   = merge_drain_ready & enable_grid & {4{enable_dispatch}};

    // partitions

    puli_grid u_grid0 (
        .clk_core     (clk_grid[0]),
        .rst_n        (rst_core_sync_n),
        .rec_valid    (grid_rec_valid[0]),
        .rec_close    (grid_rec_close[0]),
        .rec_data     (grid_rec_data[71:0]),
        .rec_ready    (grid_rec_ready[0]),
        .drain_valid  (grid_drain_valid[0]),
        .drain_data   (grid_drain_data[63:0]),
        .drain_last   (grid_drain_last[0]),
        .drain_ready  (grid_drain_ready[0]),
        .drain_columns(drain_columns[4:0]),
        .busy         (grid_busy[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (scan_out[1:0])
    );

    puli_grid u_grid1 (
        .clk_core     (clk_grid[1]),
        .rst_n        (rst_core_sync_n),
        .rec_valid    (grid_rec_valid[1]),
        .rec_close    (grid_rec_close[1]),
        .rec_data     (grid_rec_data[143:72]),
        .rec_ready    (grid_rec_ready[1]),
        .drain_valid  (grid_drain_valid[1]),
        .drain_data   (grid_drain_data[127:64]),
        .drain_last   (grid_drain_last[1]),
        .drain_ready  (grid_drain_ready[1]),
        .drain_columns(drain_columns[9:5]),
        .busy         (grid_busy[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2])
    );

    puli_grid u_grid2 (
        .clk_core     (clk_grid[2]),
        .rst_n        (rst_core_sync_n),
        .rec_valid    (grid_rec_valid[2]),
        .rec_close    (grid_rec_close[2]),
        .rec_data     (grid_rec_data[215:144]),
        .rec_ready    (grid_rec_ready[2]),
        .drain_valid  (grid_drain_valid[2]),
        .drain_data   (grid_drain_data[191:128]),
        .drain_last   (grid_drain_last[2]),
        .drain_ready  (grid_drain_ready[2]),
        .drain_columns(drain_columns[14:10]),
        .busy         (grid_busy[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (scan_out[5:4])
    );

    puli_grid u_grid3 (
        .clk_core     (clk_grid[3]),
        .rst_n        (rst_core_sync_n),
        .rec_valid    (grid_rec_valid[3]),
        .rec_close    (grid_rec_close[3]),
        .rec_data     (grid_rec_data[287:216]),
        .rec_ready    (grid_rec_ready[3]),
        .drain_valid  (grid_drain_valid[3]),
        .drain_data   (grid_drain_data[255:192]),
        .drain_last   (grid_drain_last[3]),
        .drain_ready  (grid_drain_ready[3]),
        .drain_columns(drain_columns[19:15]),
        .busy         (grid_busy[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (scan_out[7:6])
    );

    // The top chains are stitched in the flow
    assign scan_out[11:8] = 4'd0;

    // no transfer into a gated region on a closed gate

    // The enables seen at an edge are the ones registered one edge earlier, which the gates hold for this edge
    always @(posedge clk_core_root) begin
        if (rst_core_sync_n && !scan_en) begin
            assert (!(grid_rec_valid[0] && grid_rec_ready[0]) || enable_grid[0]);
            assert (!(grid_rec_valid[1] && grid_rec_ready[1]) || enable_grid[1]);
            assert (!(grid_rec_valid[2] && grid_rec_ready[2]) || enable_grid[2]);
            assert (!(grid_rec_valid[3] && grid_rec_ready[3]) || enable_grid[3]);
            assert (!(grid_drain_valid[0] && grid_drain_ready[0]) || (enable_grid[0] && enable_dispatch));
            assert (!(grid_drain_valid[1] && grid_drain_ready[1]) || (enable_grid[1] && enable_dispatch));
            assert (!(grid_drain_valid[2] && grid_drain_ready[2]) || (enable_grid[2] && enable_dispatch));
            assert (!(grid_drain_valid[3] && grid_drain_ready[3]) || (enable_grid[3] && enable_dispatch));
            assert (!(drain_valid && drain_ready) || enable_dispatch);
            assert (!(fifo_valid && fifo_ready) || enable_dispatch);
            assert (!access || enable_dispatch);
            assert (!table_write || enable_dispatch);
            assert (!table_pending || enable_dispatch);
        end
    end

    // The qualifying gates above must never hold back a transfer. An entry that dispatch offers, and a beat
    // that a partition offers while the merge waits for it, must find both gates open.
    always @(posedge clk_core_root) begin
        if (rst_core_sync_n && !scan_en) begin
            assert (!dispatch_rec_valid[0] || (enable_grid[0] && enable_dispatch));
            assert (!dispatch_rec_valid[1] || (enable_grid[1] && enable_dispatch));
            assert (!dispatch_rec_valid[2] || (enable_grid[2] && enable_dispatch));
            assert (!dispatch_rec_valid[3] || (enable_grid[3] && enable_dispatch));
            assert (!(grid_drain_valid[0] && merge_drain_ready[0]) || (enable_grid[0] && enable_dispatch));
            assert (!(grid_drain_valid[1] && merge_drain_ready[1]) || (enable_grid[1] && enable_dispatch));
            assert (!(grid_drain_valid[2] && merge_drain_ready[2]) || (enable_grid[2] && enable_dispatch));
            assert (!(grid_drain_valid[3] && merge_drain_ready[3]) || (enable_grid[3] && enable_dispatch));
        end
    end

endmodule
