// ============================================================================
// board_time.sv : board time label of a link-clock edge
// ============================================================================
module board_time #(
  parameter int FINE_UI = 14,
  parameter int PERIODS = 18
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       reference_marker,
  input  logic       board_toggle,
  output logic [4:0] period,
  output logic [3:0] fine,
  output logic       label_valid
);

  // ==========================================================================
  // Marker and toggle samples
  // ==========================================================================
  logic [2:0] marker_sample, toggle_sample;
  logic [2:0] gap;
  logic [4:0] fine_step;
  logic       rise, board_seen, carry;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      marker_sample <= '0;
      toggle_sample <= '0;
    end else begin
      marker_sample <= {marker_sample[1:0], reference_marker};
      toggle_sample <= {toggle_sample[1:0], board_toggle};
    end

  assign rise       = marker_sample[1] && !marker_sample[2];
  assign board_seen = toggle_sample[1] != toggle_sample[2];
  assign fine_step  = 5'(fine) + 5'd4;
  assign carry      = fine_step >= 5'(FINE_UI);

  // ==========================================================================
  // Period and UI
  // ==========================================================================
  // A marker rise seen four cycles after the last one was sampled 3 UI
  // after the rise, and one seen three cycles after it 1 UI after it. The
  // board cycle 0 edge of the engine lies 3 UI into period 0, so the period
  // is set where the board toggle is seen. The labels run one cycle behind.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      gap         <= '0;
      period      <= '0;
      fine        <= '0;
      label_valid <= 1'b0;
    end else begin
      gap <= rise ? 3'd1 : gap == 3'd7 ? gap : gap + 3'd1;
      if (rise)
        fine <= gap == 3'd4 ? 4'd7 : 4'd5;
      else
        fine <= carry ? 4'(fine_step - 5'(FINE_UI)) : fine_step[3:0];
      if (board_seen) begin
        period      <= fine >= 4'd3 && fine <= 4'd9 ? '0 : 5'd1;
        label_valid <= 1'b1;
      end else if (carry)
        period <= period == 5'(PERIODS - 1) ? '0 : period + 1'b1;
    end

endmodule
