// Puli-CSA top-level testbench

`timescale 1ns/1ps

module puli_csa_tb;

  // Clocks and resets
  logic        clk_core = 0;
  logic        clk_acq = 0;
  logic        clk_fab = 0;
  logic        clk_scan = 0;
  logic        rst_core_n = 0;
  logic        rst_acq_n = 0;
  logic        rst_fab_n = 0;
  real         core_period = 8.333;

  // Record input
  logic        rec_valid = 0;
  logic [63:0] rec_data = 0;
  wire         rec_ready;

  // Fire trigger
  wire         fire_pulse;
  wire  [5:0]  fire_row;

  // Drain stream
  wire         drain_valid;
  wire  [63:0] drain_data;
  wire         drain_last;
  logic        drain_ready = 0;

  // AHB-Lite slave
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 0;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Encoders and test
  logic        enc_scan_a = 0;
  logic        enc_scan_b = 0;
  logic        enc_index_a = 0;
  logic        enc_index_b = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [11:0] scan_in = 0;
  wire  [11:0] scan_out;

  puli_csa dut (
    .clk_core      (clk_core),
    .clk_acq       (clk_acq),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_acq_n     (rst_acq_n),
    .rst_fab_n     (rst_fab_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .fire_pulse    (fire_pulse),
    .fire_row      (fire_row),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .drain_ready   (drain_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .enc_scan_a    (enc_scan_a),
    .enc_scan_b    (enc_scan_b),
    .enc_index_a   (enc_index_a),
    .enc_index_b   (enc_index_b),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "puli_csa_tb_reference.svh"
  `include "puli_csa_tb_ports.svh"
  `include "puli_csa_tb_tests.svh"
  `include "puli_csa_tb_fire.svh"
  `include "puli_csa_tb_flush.svh"

  // Generate the clocks, with start phases that follow the seed
  initial begin : core_clock
    real high;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high);
      clk_core = 1;
      #(high);
      clk_core = 0;
    end
  end

  initial begin : acq_clock
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(1.3 + (seed % 7) * 1.1);
    forever begin
      clk_acq = 1;
      #5;
      clk_acq = 0;
      #5;
    end
  end

  initial begin : fab_clock
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(3.7 + (seed % 11) * 1.7);
    forever begin
      clk_fab = 1;
      #10;
      clk_fab = 0;
      #10;
    end
  end

  initial begin : scan_clock
    forever begin
      #20;
      clk_scan = ~clk_scan;
    end
  end

  // Assert every reset from time zero and release them in their own ways
  task automatic power_on_reset();
    model_reset();
    rst_core_n = 0;
    rst_acq_n = 0;
    rst_fab_n = 0;
    #(200.0 + random_below(1000) / 100.0);
    rst_core_n = 1;
    #(random_below(700) / 100.0);
    rst_acq_n = 1;
    @(posedge clk_fab);
    #0.5;
    rst_fab_n = 1;
    reset_done = 1;
    core_cycles(40);
  endtask

  // Stop a run that no longer advances, at about twice its usual length
  real watchdog_us = 1000.0;

  initial begin : watchdog
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":          watchdog_us = 500.0;
      "rate16":            watchdog_us = 300.0;
      "rate5":             watchdog_us = 200.0;
      "registers":         watchdog_us = 300.0;
      "encoder":           watchdog_us = 900.0;
      "rows":              watchdog_us = 5000.0;
      "resets":            watchdog_us = 400.0;
      "random":            watchdog_us = 800.0;
      default:             watchdog_us = 1000.0;
    endcase
    #(watchdog_us * 1000.0);
    $display("error: watchdog time-out after %0.0f us", watchdog_us);
    $display("BENCH FAIL time-out");
    $finish;
  end

  // Run the chosen test
  initial begin : main
    string test_name;
    int    seed;
    int    workload_columns;
    logic  fire_only;
    logic  flush_only;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    $display("[%0.1f ns] puli_csa_tb: test %s, seed %0d, clk_core period %0.3f ns", $realtime, test_name, seed, core_period);

    // The registers, encoder and rate16 runs end with fire control checks, which +fire_only runs alone
    // The rows run ends with the flush mark checks, which +flush_only runs alone
    fire_only = $test$plusargs("fire_only");
    flush_only = $test$plusargs("flush_only");
    power_on_reset();
    case (test_name)
      "workload", "rate16", "rate5": begin
        workload_columns = test_name == "workload" ? 64 : test_name == "rate16" ? 16 : 5;
        if (!fire_only)
          test_file_workload($sformatf("csa_c%0d", workload_columns), workload_columns, test_name == "workload");
        if (test_name == "rate16")
          fire_control_workload(16, 4000);
      end
      "registers": begin
        if (!fire_only)
          test_registers();
        fire_control_registers();
      end
      "encoder": begin
        if (!fire_only)
          test_encoder();
        test_fire_control();
      end
      "rows": begin
        if (!flush_only)
          test_rows();
        flush_marks();
      end
      "resets":    test_resets();
      "crossings": test_crossings();
      "random":    test_random();
      default:     fail($sformatf("no test is called %s", test_name));
    endcase

    // Check that nothing is left over
    if (records_to_send.size() > 0 || rec_valid)
      fail($sformatf("%0d records were never accepted", records_to_send.size()));
    if (expected_beats.size() > 0 || beats_seen.size() > 0)
      fail($sformatf("%0d beats still expected and %0d unmatched at the end", expected_beats.size(), beats_seen.size()));
    if (fires_expected.size() > 0)
      fail($sformatf("%0d expected fires never came", fires_expected.size()));
    $display("[%0.1f ns] %s: %0d records accepted, %0d drain beats checked in %0d rows, %0d fires",
             $realtime, test_name, records_accepted, beats_checked, model_rows_closed, fires_seen);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  end

endmodule
