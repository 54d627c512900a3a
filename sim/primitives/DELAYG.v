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

    // Assumed tap step, not a device figure
    localparam integer TAP_STEP_PS = 25;
    localparam integer TAP_LAST    = 127;

    reg delayed;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "%m: DEL_MODE %0s is not modelled", DEL_MODE);
        if (DEL_VALUE < 0 || DEL_VALUE > TAP_LAST)
            $fatal(1, "%m: DEL_VALUE %0d outside 0..%0d", DEL_VALUE, TAP_LAST);
        delayed = 1'b0;
    end

    // Transport delay
`ifdef VERILATOR
    // As in DELAYF, the changes wait in a queue with their due times, so
    // that none is lost while an earlier one is still in the line.
    realtime due [$];
    reg      value [$];

    always @(A) begin
        due.push_back($realtime + DEL_VALUE * TAP_STEP_PS / 1000.0);
        value.push_back(A);
    end

    initial forever begin
        wait (due.size() != 0);
        if (due[0] > $realtime)
            #(due[0] - $realtime);
        delayed = value[0];
        void'(due.pop_front());
        void'(value.pop_front());
    end
`else
    always @(A)
        delayed <= #(DEL_VALUE * TAP_STEP_PS / 1000.0) A;
`endif

    assign Z = delayed;

endmodule
