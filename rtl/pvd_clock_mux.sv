// Clock select between the functional and the test clock
module pvd_clock_mux (
    input  logic clk_func,
    input  logic clk_test,
    input  logic select,
    output logic clk_out
);

    sky130_fd_sc_hd__mux2_2 u_mux (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select),
        .X  (clk_out)
    );

endmodule
