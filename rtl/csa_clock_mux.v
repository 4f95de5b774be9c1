// Clock root multiplexer

module csa_clock_mux (
    input  wire clk_function,
    input  wire clk_scan,
    input  wire test_mode,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0(clk_function),
        .A1(clk_scan),
        .S (test_mode),
        .X (clk_out)
    );

endmodule
