`timescale 1ns/1ps
// ============================================================================
// DELAYF.v : input delay line with dynamic tap control
// ============================================================================

module DELAYF #(
    parameter         DEL_MODE    = "USER_DEFINED",
    parameter         DEL_VALUE   = 0,
    // Assumed tap step, not a device figure
    parameter integer TAP_STEP_PS = 25
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    localparam integer TAP_LAST = 127;

    integer tap;
    reg     delayed;

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "%m: DEL_MODE %0s is not modelled", DEL_MODE);
        if (DEL_VALUE < 0 || DEL_VALUE > TAP_LAST)
            $fatal(1, "%m: DEL_VALUE %0d outside 0..%0d", DEL_VALUE, TAP_LAST);
        tap     = DEL_VALUE;
        delayed = 1'b0;
    end

    // verilator lint_off BLKSEQ

    // Tap counter
    always @(negedge LOADN)
        tap = DEL_VALUE;

    // DIRECTION is taken on the falling edge of MOVE, so one pulse is one step
    always @(negedge MOVE) begin
        if (LOADN === 1'b1) begin
            if (DIRECTION === 1'b0 && tap < TAP_LAST)
                tap = tap + 1;
            else if (DIRECTION === 1'b1 && tap > 0)
                tap = tap - 1;
        end
    end

    // verilator lint_on BLKSEQ

    // Transport delay
`ifdef VERILATOR
    // An intra-assignment delay holds its process under this simulator, so
    // every change of A during the delay would be lost once the delay exceeds
    // one UI. The changes wait in a queue with their due times instead.
    realtime due [$];
    reg      value [$];

    always @(A) begin
        due.push_back($realtime + tap * TAP_STEP_PS / 1000.0);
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
        delayed <= #(tap * TAP_STEP_PS / 1000.0) A;
`endif

    assign Z     = delayed;
    assign CFLAG = (DIRECTION === 1'b0 && tap == TAP_LAST) ||
                   (DIRECTION === 1'b1 && tap == 0);

endmodule
