// Regional clock gate check

`timescale 1ns / 1ps

module gates_tb;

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
        .ahb_hwrite   (1'b0),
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

    // regional enables, dispatch in bit 0 and partition k in bit k+1
    // No port shows them, so the enable flops are probed inside the top.
    wire [4:0] enables = {dut.u_clock_enable.enable_grid, dut.u_clock_enable.enable_dispatch};
    wire [3:0] grid_busy = {dut.u_grid3.busy, dut.u_grid2.busy, dut.u_grid1.busy, dut.u_grid0.busy};

    // collect the enables seen high since the last clear, in the low phase
    reg [4:0] opened = 5'd0;
    integer   fires = 0;

    always @(negedge clk_core)
        opened = opened | enables;

    always @(posedge clk_core)
        if (fire_pulse === 1'b1)
            fires = fires + 1;

    integer failures = 0;

    task fail(input [8*80-1:0] message);
        begin
            failures = failures + 1;
            $display("[%0.1f ns] FAIL %0s, enables %b", $realtime, message, enables);
        end
    endtask

    // wait for every enable to fall, then watch that none opens on the idle block
    integer   cycles;
    reg [4:0] opened_before;

    task expect_closed(input [8*40-1:0] name, input integer limit);
        begin
            cycles = 0;
            while (enables !== 5'd0 && cycles < 1000) begin
                @(negedge clk_core);
                cycles = cycles + 1;
            end
            opened_before = opened;
            if (enables !== 5'd0) begin
                fail({name, ": enables still high after 1000 core cycles"});
            end else begin
                $display("[%0.1f ns] %0s: every enable low after %0d core cycles (limit %0d)", $realtime, name, cycles,
                         limit);
                if (cycles > limit)
                    fail({name, ": enables closed too late"});
                opened = 5'd0;
                repeat (64) @(negedge clk_core);
                if (opened !== 5'd0)
                    fail({name, ": an enable opened on an idle block"});
            end
        end
    endtask

    // wait for every partition to go idle
    task wait_grids_idle(input [8*40-1:0] name);
        begin
            cycles = 0;
            while (grid_busy !== 4'd0 && cycles < 2000) begin
                @(negedge clk_core);
                cycles = cycles + 1;
            end
            if (grid_busy !== 4'd0)
                fail({name, ": a partition is still busy"});
        end
    endtask

    // read one register over AHB-Lite
    task ahb_read(input [11:0] address);
        begin
            @(posedge clk_fab);
            #1;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = address;
            @(posedge clk_fab);
            while (ahb_hreadyout !== 1'b1)
                @(posedge clk_fab);
            #1;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            @(posedge clk_fab);
            while (ahb_hreadyout !== 1'b1)
                @(posedge clk_fab);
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

    // send one record and check the gates it opens
    // The partition's busy is awaited high and then low, because its enable
    // opens on dispatch's demand before the record reaches the queue.
    task record_opens(input [5:0] beam, input [5:0] row);
        reg [4:0] expected;
        begin
            expected = 5'b00001 | (5'b00010 << beam[5:4]);
            $display("[%0.1f ns] record of beam %0d, row %0d, to partition %0d", $realtime, beam, row, beam[5:4]);
            opened = 5'd0;
            @(posedge clk_acq);
            #1;
            rec_valid = 1'b1;
            rec_data = {beam, row, 12'd300, 14'd100, 12'd200, 14'd150};
            @(posedge clk_acq);
            while (rec_ready !== 1'b1)
                @(posedge clk_acq);
            #1;
            rec_valid = 1'b0;
            cycles = 0;
            while (grid_busy[beam[5:4]] !== 1'b1 && cycles < 200) begin
                @(negedge clk_core);
                cycles = cycles + 1;
            end
            if (grid_busy[beam[5:4]] !== 1'b1)
                fail("the record never reached its partition");
            wait_grids_idle("record");
            expect_closed("after a record", 16);
            $display("[%0.1f ns] the record opened %b, expected %b", $realtime, opened_before, expected);
            if (opened_before !== expected)
                fail("a record opened other enables than dispatch and its partition");
        end
    endtask

    // stop a run that hangs on a handshake
    initial begin
        #200000;
        $fatal(1, "GATES FAIL: no progress after 200 us");
    end

    integer index;
    integer fires_before;
    reg [5:0] row_tag;

    initial begin
        // hold every reset beyond its minimum length of 120 ns
        $display("Holding the resets for 160 ns");
        #160;
        @(posedge clk_fab);
        #1;
        rst_fab_n = 1'b1;
        rst_core_n = 1'b1;
        rst_acq_n = 1'b1;
        $display("[%0.1f ns] resets released", $realtime);

        // close after the SRAM clearing that follows reset
        wait_grids_idle("after reset");
        $display("[%0.1f ns] partitions idle %0d core cycles after the resets", $realtime, cycles);
        expect_closed("after reset", 16);

        // close after a register read, which opens dispatch alone
        opened = 5'd0;
        ahb_read(12'h010);
        $display("[%0.1f ns] STATUS reads %h, response %b", $realtime, ahb_hrdata, ahb_hresp);
        expect_closed("after an AHB read", 16);
        $display("[%0.1f ns] the read opened %b", $realtime, opened_before);
        if (opened_before !== 5'b00001)
            fail("a register read opened other enables than dispatch alone");

        // step the scan encoder short of a grid line at the reset pitch of 16 counts
        opened = 5'd0;
        fires_before = fires;
        for (index = 0; index < 15; index = index + 1)
            step(index);
        $display("[%0.1f ns] 15 encoder steps without a fire opened %b", $realtime, opened);
        if (opened !== 5'd0 || fires != fires_before)
            fail("encoder steps without a fire opened an enable");

        // fire on the 16th step
        opened = 5'd0;
        {enc_scan_a, enc_scan_b} = 2'b00;
        cycles = 0;
        while (fires == fires_before && cycles < 100) begin
            @(negedge clk_core);
            cycles = cycles + 1;
        end
        row_tag = fire_row;
        $display("[%0.1f ns] %0d fire %0d core cycles after the 16th encoder step, row %0d", $realtime,
                 fires - fires_before, cycles, row_tag);
        if (fires != fires_before + 1)
            fail("16 encoder steps did not fire exactly once");
        expect_closed("after a fire", 16);
        $display("[%0.1f ns] the fire opened %b", $realtime, opened_before);
        if (opened_before !== 5'b00001)
            fail("a fire opened other enables than dispatch alone");

        // send one record to each of two partitions in the fired row
        record_opens(6'd20, row_tag);
        record_opens(6'd50, row_tag);

        if (failures == 0) begin
            $display("GATES PASS");
            $finish;
        end
        $fatal(1, "GATES FAIL: %0d checks failed", failures);
    end

endmodule
