// Four-state check of the control outputs

`timescale 1ns / 1ps

module four_state_tb;

    reg         clk_core = 1'b0;
    reg         clk_acq = 1'b0;
    reg         clk_fab = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_acq_n = 1'b0;
    reg         rst_fab_n = 1'b0;
    reg         rec_valid = 1'b0;
    reg  [63:0] rec_data = 64'd0;
    wire        rec_ready;
    wire        fire_pulse;
    wire [5:0]  fire_row;
    wire        drain_valid;
    wire [63:0] drain_data;
    wire        drain_last;
    reg         ahb_hsel = 1'b0;
    reg  [11:0] ahb_haddr = 12'd0;
    reg  [1:0]  ahb_htrans = 2'd0;
    reg         ahb_hwrite = 1'b0;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    reg         enc_scan_a = 1'b0;
    reg         enc_scan_b = 1'b0;
    wire [11:0] scan_out;

    puli_csa dut (
        .clk_core     (clk_core),
        .clk_acq      (clk_acq),
        .clk_fab      (clk_fab),
        .clk_scan     (1'b0),
        .rst_core_n   (rst_core_n),
        .rst_acq_n    (rst_acq_n),
        .rst_fab_n    (rst_fab_n),
        .rec_valid    (rec_valid),
        .rec_data     (rec_data),
        .rec_ready    (rec_ready),
        .fire_pulse   (fire_pulse),
        .fire_row     (fire_row),
        .drain_valid  (drain_valid),
        .drain_data   (drain_data),
        .drain_last   (drain_last),
        .drain_ready  (1'b1),
        .ahb_hsel     (ahb_hsel),
        .ahb_haddr    (ahb_haddr),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (ahb_hwrite),
        .ahb_hsize    (3'd2),
        .ahb_hwdata   (32'd0),
        .ahb_hready   (ahb_hreadyout),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .enc_scan_a   (enc_scan_a),
        .enc_scan_b   (enc_scan_b),
        .enc_index_a  (1'b0),
        .enc_index_b  (1'b0),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (12'd0),
        .scan_out     (scan_out)
    );

    always #4.1665 clk_core = ~clk_core;
    always #5 clk_acq = ~clk_acq;
    always #10 clk_fab = ~clk_fab;

    // sample the control outputs once every reset has acted

    reg     checking = 1'b0;
    integer unknowns = 0;
    integer samples = 0;
    integer beats = 0;
    integer rows = 0;
    integer fires = 0;

    task judge(input value, input [8*24-1:0] name);
        begin
            samples = samples + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10)
                    $display("[%0.1f ns] %0s is %b", $realtime, name, value);
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (checking) begin
            judge(fire_pulse, "fire_pulse");
            judge(drain_valid, "drain_valid");
            judge(drain_last, "drain_last");
            judge(dut.u_grid0.rec_ready, "u_grid0.rec_ready");
            judge(dut.u_grid0.drain_valid, "u_grid0.drain_valid");
            judge(dut.u_grid0.drain_last, "u_grid0.drain_last");
            judge(dut.u_grid0.busy, "u_grid0.busy");
            judge(dut.u_grid1.rec_ready, "u_grid1.rec_ready");
            judge(dut.u_grid1.drain_valid, "u_grid1.drain_valid");
            judge(dut.u_grid1.drain_last, "u_grid1.drain_last");
            judge(dut.u_grid1.busy, "u_grid1.busy");
            judge(dut.u_grid2.rec_ready, "u_grid2.rec_ready");
            judge(dut.u_grid2.drain_valid, "u_grid2.drain_valid");
            judge(dut.u_grid2.drain_last, "u_grid2.drain_last");
            judge(dut.u_grid2.busy, "u_grid2.busy");
            judge(dut.u_grid3.rec_ready, "u_grid3.rec_ready");
            judge(dut.u_grid3.drain_valid, "u_grid3.drain_valid");
            judge(dut.u_grid3.drain_last, "u_grid3.drain_last");
            judge(dut.u_grid3.busy, "u_grid3.busy");
            if (drain_valid === 1'b1)
                beats = beats + 1;
            if (drain_valid === 1'b1 && drain_last === 1'b1)
                rows = rows + 1;
            if (fire_pulse === 1'b1)
                fires = fires + 1;
        end
    end

    always @(posedge clk_acq)
        if (checking)
            judge(rec_ready, "rec_ready");

    // regional gates, dispatch in bit 0 and partition k in bit k+1
    // Synthesis flattens the top, so the netlist names each gate cell by its RTL path.
    wire [4:0] gate_enable;
    wire [4:0] gate_clock;

`ifdef NETLIST
    assign gate_enable = {dut.\u_gate_grid3/u_cell .GATE, dut.\u_gate_grid2/u_cell .GATE,
                          dut.\u_gate_grid1/u_cell .GATE, dut.\u_gate_grid0/u_cell .GATE,
                          dut.\u_gate_dispatch/u_cell .GATE};
    assign gate_clock = {dut.\u_gate_grid3/u_cell .GCLK, dut.\u_gate_grid2/u_cell .GCLK,
                         dut.\u_gate_grid1/u_cell .GCLK, dut.\u_gate_grid0/u_cell .GCLK,
                         dut.\u_gate_dispatch/u_cell .GCLK};
`else
    assign gate_enable = {dut.u_gate_grid3.u_cell.GATE, dut.u_gate_grid2.u_cell.GATE,
                          dut.u_gate_grid1.u_cell.GATE, dut.u_gate_grid0.u_cell.GATE,
                          dut.u_gate_dispatch.u_cell.GATE};
    assign gate_clock = {dut.u_gate_grid3.u_cell.GCLK, dut.u_gate_grid2.u_cell.GCLK,
                         dut.u_gate_grid1.u_cell.GCLK, dut.u_gate_grid0.u_cell.GCLK,
                         dut.u_gate_dispatch.u_cell.GCLK};
`endif

    // Every gate must stand open through a core reset, so count the edges in reset with one closed
    integer reset_edges = 0;
    integer reset_closed = 0;

    always @(posedge clk_core) begin
        if (checking && !rst_core_n) begin
            reset_edges = reset_edges + 1;
            if (gate_enable !== 5'b11111) begin
                reset_closed = reset_closed + 1;
                if (reset_closed <= 3)
                    $display("[%0.1f ns] gate enables %b in reset", $realtime, gate_enable);
            end
        end
    end

    // judge each enable at the edge and each gated clock in the high phase that follows
    always @(posedge clk_core) begin
        if (checking) begin
            judge(gate_enable[0], "enable_dispatch");
            judge(gate_enable[1], "enable_grid[0]");
            judge(gate_enable[2], "enable_grid[1]");
            judge(gate_enable[3], "enable_grid[2]");
            judge(gate_enable[4], "enable_grid[3]");
            #1;
            judge(gate_clock[0], "clk_dispatch");
            judge(gate_clock[1], "clk_grid[0]");
            judge(gate_clock[2], "clk_grid[1]");
            judge(gate_clock[3], "clk_grid[2]");
            judge(gate_clock[4], "clk_grid[3]");
        end
    end

    // Take each enable in the low phase, as the gate's latch does, and count the edges
    // that still pass a closed gate. With scan_en low, none may.
    reg [4:0] gate_held = 5'b11111;

    always @(negedge clk_core)
        gate_held <= gate_enable;

    genvar gate;
    generate
        for (gate = 0; gate < 5; gate = gate + 1) begin : g_gate
            integer closed_cycles = 0;
            integer passed_edges = 0;

            always @(posedge clk_core)
                if (checking && gate_held[gate] === 1'b0)
                    closed_cycles = closed_cycles + 1;

            always @(posedge gate_clock[gate])
                if (checking && gate_held[gate] === 1'b0) begin
                    passed_edges = passed_edges + 1;
                    if (passed_edges <= 3)
                        $display("[%0.1f ns] gate %0d passes an edge with its enable low", $realtime, gate);
                end
        end
    endgenerate

    // judge every gate once it has been closed for a while
    integer gate_faults;

    task judge_gates;
        begin
            gate_faults = 0;
            $display("core reset: %0d edges, %0d of them with a gate closed", reset_edges, reset_closed);
            if (reset_edges == 0 || reset_closed != 0)
                gate_faults = gate_faults + 1;
            report_gate("u_gate_dispatch", g_gate[0].closed_cycles, g_gate[0].passed_edges);
            report_gate("u_gate_grid0", g_gate[1].closed_cycles, g_gate[1].passed_edges);
            report_gate("u_gate_grid1", g_gate[2].closed_cycles, g_gate[2].passed_edges);
            report_gate("u_gate_grid2", g_gate[3].closed_cycles, g_gate[3].passed_edges);
            report_gate("u_gate_grid3", g_gate[4].closed_cycles, g_gate[4].passed_edges);
        end
    endtask

    task report_gate(input [8*16-1:0] name, input integer closed, input integer passed);
        begin
            $display("%0s: closed for %0d cycles, %0d edges passed while closed", name, closed, passed);
            if (closed < 100 || passed != 0)
                gate_faults = gate_faults + 1;
        end
    endtask

    always @(posedge clk_fab) begin
        if (checking) begin
            judge(ahb_hreadyout, "ahb_hreadyout");
            judge(ahb_hresp, "ahb_hresp");
        end
    end

    // send one record on clk_acq
    task send(input [5:0] beam, input [5:0] row, input [11:0] amplitude);
        begin
            @(posedge clk_acq);
            #1;
            rec_valid = 1'b1;
            rec_data = {beam, row, amplitude, 14'd100, amplitude, 14'd200};
            @(posedge clk_acq);
            while (rec_ready !== 1'b1)
                @(posedge clk_acq);
            #1;
            rec_valid = 1'b0;
        end
    endtask

    // step the scan encoder forward once
    task step(input integer count);
        begin
            {enc_scan_a, enc_scan_b} = (count % 4 == 0) ? 2'b10 : (count % 4 == 1) ? 2'b11
                                     : (count % 4 == 2) ? 2'b01 : 2'b00;
            #100;
        end
    endtask

    integer index;

    // stop a run that hangs on a handshake
    initial begin
        #1000000;
        $fatal(1, "FOUR-STATE FAIL: no progress after 1 ms");
    end

    initial begin
        // hold every reset for its minimum length of 120 ns, then start sampling
        $display("Holding the resets for 120 ns");
        #120;
        checking = 1'b1;
        #40;
        @(posedge clk_fab);
        #1;
        rst_fab_n = 1'b1;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        $display("[%0.1f ns] resets released", $realtime);

        // read the identifier over AHB-Lite
        @(posedge clk_fab);
        #1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h000;
        @(posedge clk_fab);
        while (ahb_hreadyout !== 1'b1)
            @(posedge clk_fab);
        #1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        @(posedge clk_fab);
        while (ahb_hreadyout !== 1'b1)
            @(posedge clk_fab);
        $display("[%0.1f ns] ID reads %h, response %b", $realtime, ahb_hrdata, ahb_hresp);

        // move the scan encoder over one grid line
        for (index = 0; index < 20; index = index + 1)
            step(index);
        $display("[%0.1f ns] %0d fire pulses after 20 encoder steps", $realtime, fires);

        // send row 0 to every partition, then row 2, which closes row 0
        for (index = 0; index < 4; index = index + 1)
            send(index * 16, 6'd0, 12'd300 + index);
        for (index = 0; index < 4; index = index + 1)
            send(index * 16 + 1, 6'd2, 12'd400 + index);
        $display("[%0.1f ns] 8 records sent", $realtime);

        // wait for the drained row
        index = 0;
        while (rows == 0 && index < 20000) begin
            @(posedge clk_core);
            index = index + 1;
        end
        repeat (20) @(posedge clk_core);
        $display("[%0.1f ns] %0d drain beats in %0d rows, %0d unknown of %0d samples",
                 $realtime, beats, rows, unknowns, samples);

        // idle, so that every gate stays closed for a while
        repeat (200) @(posedge clk_core);
        judge_gates;
        if (unknowns == 0 && rows == 1 && beats == 65 && fires > 0 && gate_faults == 0) begin
            $display("FOUR-STATE PASS");
            $finish;
        end
        $fatal(1, "FOUR-STATE FAIL");
    end

endmodule
