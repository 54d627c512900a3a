`timescale 1ns/1ps
// ============================================================================
// DELAYG.v : input delay line with a fixed setting
// ============================================================================

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);

    // The fixed line is the dynamic one with its tap never moved
    /* verilator lint_off UNUSEDSIGNAL */
    wire at_end;
    /* verilator lint_on UNUSEDSIGNAL */

    DELAYF #(
        .DEL_MODE  (DEL_MODE),
        .DEL_VALUE (DEL_VALUE)
    ) line (
        .A         (A),
        .LOADN     (1'b1),
        .MOVE      (1'b0),
        .DIRECTION (1'b0),
        .Z         (Z),
        .CFLAG     (at_end)
    );

endmodule
