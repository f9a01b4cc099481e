// Root clock mux
module tse_clock_mux (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire select_scan,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_func),
        .A1 (clk_scan),
        .S  (select_scan),
        .X  (clk_out)
    );

endmodule
