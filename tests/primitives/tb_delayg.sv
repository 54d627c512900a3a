`timescale 1ns/1ps
// ============================================================================
// tb_delayg.sv : fixed delay of DELAYG
// ============================================================================

module tb_delayg;

    `include "check.svh"

    localparam real TAP       = 0.025;
    localparam real TOLERANCE = 0.001;

    reg a;

    `FREE_CLOCK(a, 4.0, 1'b0)

    wire z_zero, z_rgmii, z_top;

    DELAYG                                     line_zero  (.A(a), .Z(z_zero));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(39))  line_rgmii (.A(a), .Z(z_rgmii));
    DELAYG #(.DEL_VALUE(127))                  line_top   (.A(a), .Z(z_top));

    real a_rise, a_fall;
    real rise [3];
    real fall [3];

    always @(posedge a) a_rise = $realtime;
    always @(negedge a) a_fall = $realtime;
    always @(posedge z_zero)  rise[0] = $realtime;
    always @(negedge z_zero)  fall[0] = $realtime;
    always @(posedge z_rgmii) rise[1] = $realtime;
    always @(negedge z_rgmii) fall[1] = $realtime;
    always @(posedge z_top)   rise[2] = $realtime;
    always @(negedge z_top)   fall[2] = $realtime;

    task automatic expect_taps(input integer line, input integer taps);
        `CHECK(near(rise[line] - a_rise, taps * TAP, TOLERANCE) &&
               near(fall[line] - a_fall, taps * TAP, TOLERANCE),
               $sformatf("line %0d: delay %0.3f ns, expected %0d taps", line, rise[line] - a_rise, taps))
    endtask

    // Each edge is checked once it has left the longest line
    initial begin
        repeat (3) begin
            @(negedge a);
            #3.5;
            expect_taps(0, 0);
            expect_taps(1, 39);
            expect_taps(2, 127);
        end
        finish_test(9, 0, 0);
    end

    `TIMEOUT(200.0)

endmodule
