// ============================================================================
// tx_lane_io.sv : UI shift and 4:1 gearbox of one output lane
// ============================================================================
module tx_lane_io (
  input  logic       eclk,
  input  logic       sclk,
  input  logic       gear_reset,
  input  logic       reset,
  input  logic [1:0] shift,
  input  logic [3:0] data,
  output logic       pad
);

  // ==========================================================================
  // Shift by 0 to 3 UI
  // ==========================================================================
  // Bit 0 of a word leaves first, so a later stream takes its first bits
  // from the end of the word before. One step moves 1 UI, the other 2 UI.
  // The steps are logic ahead of the ODDRX2F, so that the output buffer is
  // read as late as the frame allows.
  logic [3:0] step_1, word;
  logic       last_1;
  logic [1:0] last_2;

  assign step_1 = shift[0] ? {data[2:0], last_1} : data;
  assign word   = shift[1] ? {step_1[1:0], last_2} : step_1;

  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      last_1 <= 1'b0;
      last_2 <= '0;
    end else begin
      last_1 <= data[3];
      last_2 <= step_1[3:2];
    end

  // ==========================================================================
  // Gearbox
  // ==========================================================================
  ODDRX2F gearbox (
    .ECLK (eclk),
    .SCLK (sclk),
    .RST  (gear_reset),
    .D0   (word[0]),
    .D1   (word[1]),
    .D2   (word[2]),
    .D3   (word[3]),
    .Q    (pad)
  );

endmodule
