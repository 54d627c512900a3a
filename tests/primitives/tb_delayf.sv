`timescale 1ns/1ps
// ============================================================================
// tb_delayf.sv : tap steps, limits and load of DELAYF
// ============================================================================

module tb_delayf;

    `include "check.svh"

    localparam real TAP       = 0.025;
    localparam real TOLERANCE = 0.001;

    reg a;
    reg loadn;
    reg move;
    reg direction;

    `FREE_CLOCK(a, 5.0, 1'b0)

    wire z, cflag;
    wire z_zero, cflag_zero;

    DELAYF #(.DEL_VALUE(10)) line (.A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
                                   .Z(z), .CFLAG(cflag));
    DELAYF                   line_zero (.A(a), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
                                        .Z(z_zero), .CFLAG(cflag_zero));

    // Long line fed faster than its delay
    localparam real         UI      = 1.786;
    localparam logic [63:0] PATTERN = 64'hbc5af00f3c96bce1;

    reg  fast;
    wire fast_z, fast_cflag;

    DELAYF #(.DEL_VALUE(100)) line_long (.A(fast), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
                                         .Z(fast_z), .CFLAG(fast_cflag));

    real a_rise, a_fall, z_rise, z_fall;

    always @(posedge a) a_rise = $realtime;
    always @(negedge a) a_fall = $realtime;
    always @(posedge z) z_rise = $realtime;
    always @(negedge z) z_fall = $realtime;

    task automatic expect_taps(input integer taps, input string where);
        @(posedge a);
        @(negedge a);
        #4.0;
        `CHECK(near(z_rise - a_rise, taps * TAP, TOLERANCE) &&
               near(z_fall - a_fall, taps * TAP, TOLERANCE),
               $sformatf("%s: delay %0.3f ns, expected %0d taps", where, z_rise - a_rise, taps))
    endtask

    task automatic pulse_move(input integer pulses);
        repeat (pulses) begin
            #1.0 move = 1'b1;
            #1.0 move = 1'b0;
        end
        #0.1;
    endtask

    initial begin
        loadn     = 1'b0;
        move      = 1'b0;
        direction = 1'b0;
        #3.0 loadn = 1'b1;

        expect_taps(10, "DEL_VALUE after load");
        `CHECK(z_zero === a, "zero-tap line does not follow A")
        `CHECK(cflag === 1'b0 && cflag_zero === 1'b0, "CFLAG away from the ends")

        // Up five
        pulse_move(5);
        expect_taps(15, "five steps up");

        // Up to the top, where CFLAG holds and further moves do nothing
        pulse_move(111);
        `CHECK(cflag === 1'b0, "CFLAG one tap below the top")
        pulse_move(1);
        `CHECK(cflag === 1'b1, "CFLAG at tap 127")
        pulse_move(3);
        expect_taps(127, "top of range");
        `CHECK(cflag === 1'b1, "CFLAG after moves past the top")

        // Down flag is only at tap 0
        direction = 1'b1;
        #0.1;
        `CHECK(cflag === 1'b0, "CFLAG at tap 127 moving down")
        pulse_move(127);
        `CHECK(cflag === 1'b1, "CFLAG at tap 0")
        pulse_move(2);
        expect_taps(0, "bottom of range");

        // Load and moves while loading
        direction = 1'b0;
        pulse_move(20);
        expect_taps(20, "twenty steps up from zero");
        loadn = 1'b0;
        pulse_move(4);
        #1.0 loadn = 1'b1;
        expect_taps(10, "LOADN back to DEL_VALUE");

        pulse_move(40);
        expect_taps(50, "forty steps up");

        // Every bit survives a delay of 1.4 UI
        fork
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                fast = PATTERN[bit_index];
                #(UI);
            end
            begin
                logic [63:0] seen;
                #(100 * TAP + UI / 2);
                for (int bit_index = 0; bit_index < 64; bit_index++) begin
                    seen[bit_index] = fast_z;
                    #(UI);
                end
                `CHECK(seen === PATTERN, $sformatf("tap 100 at one bit per UI: %h, sent %h", seen, PATTERN))
            end
        join

        finish_test(13, 0, 0);
    end

    `TIMEOUT(20000.0)

endmodule
