// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_sim;

`ifdef SCAN_TOP
    localparam CHAINS = 12;
`else
    localparam CHAINS = 2;
`endif
    localparam DEPTH  = 65536;
    localparam MARGIN = 4;
    localparam PERIOD = 40;

    reg               clk_scan = 1'b0;
    reg  [CHAINS-1:0] scan_in  = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // shift mode with the resets held inactive
`ifdef SCAN_TOP
    puli_csa dut (
        .clk_core     (1'b0),
        .clk_acq      (1'b0),
        .clk_fab      (1'b0),
        .clk_scan     (clk_scan),
        .rst_core_n   (1'b1),
        .rst_acq_n    (1'b1),
        .rst_fab_n    (1'b1),
        .rec_valid    (1'b0),
        .rec_data     (64'd0),
        .rec_ready    (),
        .fire_pulse   (),
        .fire_row     (),
        .drain_valid  (),
        .drain_data   (),
        .drain_last   (),
        .drain_ready  (1'b0),
        .ahb_hsel     (1'b0),
        .ahb_haddr    (12'd0),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd0),
        .ahb_hwdata   (32'd0),
        .ahb_hready   (1'b1),
        .ahb_hrdata   (),
        .ahb_hreadyout(),
        .ahb_hresp    (),
        .enc_scan_a   (1'b0),
        .enc_scan_b   (1'b0),
        .enc_index_a  (1'b0),
        .enc_index_b  (1'b0),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    puli_grid dut (
        .clk_core     (clk_scan),
        .rst_n        (1'b1),
        .rec_valid    (1'b0),
        .rec_close    (1'b0),
        .rec_data     (72'd0),
        .rec_ready    (),
        .drain_valid  (),
        .drain_data   (),
        .drain_last   (),
        .drain_ready  (1'b0),
        .drain_columns(5'd0),
        .busy         (),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`endif

    integer          length     [0:CHAINS-1];
    integer          segment    [0:CHAINS-1];
    integer          measured   [0:CHAINS-1];
    integer          zeros      [0:CHAINS-1];
    integer          checked    [0:CHAINS-1];
    integer          mismatches [0:CHAINS-1];
    reg     [15:0]   lfsr       [0:CHAINS-1];
    reg [CHAINS-1:0] history    [0:DEPTH-1];

    integer      chain;
    integer      cycle;
    integer      cycles;
    integer      position;
    integer      failures;
    integer      value;
    reg          expected;
    reg [8*32:1] option;

    // Bit that chain c takes in cycle t. Each segment is longer than the chain: alternating
    // bits, zeros with one walking 1, ones with one walking 0, then a pseudo-random run.
    function stream_bit(input integer c, input integer t);
        begin
            position = t % segment[c];
            case (t / segment[c])
                0:       stream_bit = ~t[0];
                1:       stream_bit = position == segment[c] - 1;
                2:       stream_bit = position != segment[c] - 1;
                3:       stream_bit = lfsr[c][0];
                default: stream_bit = t[0];
            endcase
        end
    endfunction

    initial begin
        failures = 0;
        cycles   = 0;

        // read the chain lengths
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(option, "length%0d=%%d", chain);
            if (!$value$plusargs(option, value) || value < 1) begin
                $display("FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain]     = value;
            segment[chain]    = length[chain] + MARGIN;
            measured[chain]   = -1;
            zeros[chain]      = 0;
            checked[chain]    = 0;
            mismatches[chain] = 0;
            lfsr[chain]       = 16'hACE1 ^ chain;
            if (5 * segment[chain] > cycles)
                cycles = 5 * segment[chain];
        end
        if (cycles > DEPTH) begin
            $display("FAIL %0d cycles exceed the history of %0d", cycles, DEPTH);
            $finish;
        end
        $display("Shifting %0d chains for %0d cycles", CHAINS, cycles);
        $fflush;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin

            // apply the next bits
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = stream_bit(chain, cycle);
                if (cycle / segment[chain] == 3)
                    lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5],
                                   lfsr[chain][15:1]};
            end
            history[cycle] = scan_in;

            // compare the outputs before the edge
            #(PERIOD / 4);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = history[cycle - length[chain]][chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (mismatches[chain] <= 5)
                            $display("Mismatch on chain %0d in cycle %0d: scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                    end
                end

                // time the walking 1, which follows a run of zeros
                if (scan_out[chain] === 1'b1 && zeros[chain] >= MARGIN && measured[chain] < 0
                        && cycle > 2 * segment[chain] - 1)
                    measured[chain] = cycle - (2 * segment[chain] - 1);
                zeros[chain] = scan_out[chain] === 1'b0 ? zeros[chain] + 1 : 0;
            end

            #(PERIOD / 4) clk_scan = 1'b1;
            #(PERIOD / 2) clk_scan = 1'b0;
            if (cycle % 1000 == 999) begin
                $display("Cycle %0d of %0d", cycle + 1, cycles);
                $fflush;
            end
        end

        // summarise each chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("Chain %0d: length %0d, walking 1 after %0d cycles, %0d bits checked, %0d mismatches",
                     chain, length[chain], measured[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || measured[chain] != length[chain])
                failures = failures + 1;
        end
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL on %0d chains", failures);
        $finish;
    end

endmodule
