// ============================================================================
// engine_lane.sv : slot store and cone test of one lane
// ============================================================================
module engine_lane (
  input  logic              clk,

  // Slot store, address {context, group}, data {key pt, eta, u}
  input  logic              slot_write,
  input  logic [3:0]        slot_address,
  input  logic [31:0]       slot_data,

  // Read stage
  input  logic [3:0]        read_address,

  // Cone stage
  input  logic signed [9:0] seed_eta,
  input  logic [7:0]        seed_phi,

  // Label stage. Labelling is low in cycles without a pass. A clear writes
  // the iteration input in every lane and also raises newly.
  input  logic              group_good,
  input  logic              label_clear,
  input  logic [3:0]        label_address,
  input  logic              labelling,
  input  logic [3:0]        iteration,
  input  logic [9:0]        radius_squared,
  output logic              newly,

  // Label read of the constituent pass
  input  logic [3:0]        pass_address,
  output logic [3:0]        pass_label,

  // Maximum tree leaf, zero when the slot cannot seed
  output logic [13:0]       key
);

  // ==========================================================================
  // Carry cell functions
  // ==========================================================================
  // Functions of the cell inputs {D, C, B, A}. Where a function is 0, the
  // cell carries out its value at C = D = 0, so each one is chosen to give
  // the right carry there.
  localparam logic [15:0] SUBTRACT    = 16'hA5AA;   // A ^ (~C & D), D = 1
  localparam logic [15:0] ADD         = 16'h5AAA;   // A ^ (C & D), D = 1
  localparam logic [15:0] CARRY       = 16'h00FF;   // ~D, D = 1, sum is the carry in, carries out 1
  localparam logic [15:0] SQUARE_BIT0 = 16'h22D2;   // (A & ~B) ^ (C & ~D)
  localparam logic [15:0] SQUARE_BIT1 = 16'hA66A;   // A ^ (B & (C ^ D))
  localparam logic [15:0] LOW_SUM     = 16'h6969;   // ~(A ^ B) ^ C
  localparam logic [15:0] LOW_CARRY   = 16'h8787;   // ~(A & B) ^ C
  localparam logic [15:0] COMPARE     = 16'hA5A5;   // ~A ^ C
  localparam logic [15:0] KILL        = 16'h1000;   // ~A & ~B & C & D
  localparam logic [15:0] TOGGLE      = 16'hF0F0;   // C

  // ==========================================================================
  // Squares
  // ==========================================================================
  // Entry d holds the square of d over 4. Bit 1 of a square is always clear
  // and bit 0 is the difference's own bit 0, so both are left to the label
  // stage. A difference of 31 or more cannot pass while R2 stays at 900 or
  // below, so any value above 225 will do for it. The values given to -32,
  // -31 and 31 are the ones that mapped to the fewest LUTs (50 against 51
  // for 240 in all three).
  function automatic logic [511:0] square_table();
    logic [511:0] table_value = '0;
    for (int index = 0; index < 64; index++) begin
      int value = index < 32 ? index : index - 64;
      table_value[8*index +: 8] = value > -31 && value < 31 ? 8'(value * value / 4) :
                                  value == -32 ? 8'd232 : value == -31 ? 8'd248 : 8'd240;
    end
    return table_value;
  endfunction

  localparam logic [511:0] SQUARES = square_table();

  // ==========================================================================
  // Stores
  // ==========================================================================
  // The loop reads only whether a slot is labelled, so it keeps that flag in
  // a RAM of its own instead of a second read port of the labels. A clear
  // writes the flag with labelling low.
  (* ram_style = "distributed" *) logic [31:0] slots    [16];
  (* ram_style = "distributed" *) logic [3:0]  labels   [16];
  (* ram_style = "distributed" *) logic        labelled [16];

  logic taken;

  always_ff @(posedge clk)
    if (slot_write)
      slots[slot_address] <= slot_data;

  always_ff @(posedge clk)
    if (newly) begin
      labels[label_address]   <= iteration;
      labelled[label_address] <= labelling;
    end

  assign taken      = labelled[label_address];
  assign pass_label = labels[pass_address];

  // ==========================================================================
  // Read stage
  // ==========================================================================
  // The address is registered instead of the word, and the slot is read in
  // the cone stage. A word written in the read cycle is then already stored.
  logic [3:0] cone_address;

  always_ff @(posedge clk)
    cone_address <= read_address;

  // ==========================================================================
  // Carry chain
  // ==========================================================================
  // The sum of the squares, the differences and the label stage test share
  // one chain, which nextpnr then pads with one feed-in and one feed-out cell
  // instead of three of each. Cells 8, 17 and 28 put out their carry in and
  // carry out 1 whatever it was, so the segments do not disturb each other.
  //
  //   cells  0 to  8   label stage, sum of the squares over 4
  //   cells  9 to 28   cone stage, phi - seed phi and eta - seed eta
  //   cells 29 to 41   label stage, distance <= R2 and the label conditions
  localparam int CELLS = 42;

  // From cell 41 down to cell 0, as are the inputs below
  localparam logic [CELLS*16-1:0] FUNCTIONS = {
    TOGGLE, KILL, KILL, {8{COMPARE}}, LOW_CARRY, LOW_SUM,
    CARRY, COMPARE, {9{SUBTRACT}}, CARRY, {8{SUBTRACT}},
    CARRY, {6{ADD}}, SQUARE_BIT1, SQUARE_BIT0
  };

  // The vectors are split for Verilator, which would see one loop through
  // the whole chain. Sums of cells that only pass a carry are not read.
  logic [CELLS-1:0] chain_a     /* verilator split_var */;
  logic [CELLS-1:0] chain_b     /* verilator split_var */;
  logic [CELLS-1:0] chain_c     /* verilator split_var */;
  logic [CELLS-1:0] chain_d     /* verilator split_var */;

  // verilator lint_off UNUSEDSIGNAL
  logic [CELLS-1:0] chain_sum   /* verilator split_var */;
  logic [CELLS/2:0] chain_carry /* verilator split_var */;
  // verilator lint_on UNUSEDSIGNAL

  assign chain_carry[0] = 1'b0;

  for (genvar c = 0; c < CELLS; c += 2) begin : g_chain
    CCU2C #(
      .INIT0     (FUNCTIONS[16*c +: 16]),
      .INIT1     (FUNCTIONS[16*(c + 1) +: 16]),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) pair (
      .CIN  (chain_carry[c/2]),
      .A0   (chain_a[c]),
      .B0   (chain_b[c]),
      .C0   (chain_c[c]),
      .D0   (chain_d[c]),
      .A1   (chain_a[c + 1]),
      .B1   (chain_b[c + 1]),
      .C1   (chain_c[c + 1]),
      .D1   (chain_d[c + 1]),
      .S0   (chain_sum[c]),
      .S1   (chain_sum[c + 1]),
      .COUT (chain_carry[c/2 + 1])
    );
  end

  // ==========================================================================
  // Cone stage
  // ==========================================================================
  logic [13:0]       slot_pt;
  logic signed [9:0] slot_eta;
  logic [7:0]        slot_phi;

  assign {slot_pt, slot_eta, slot_phi} = slots[cone_address];

  // The seed enters inverted, and cells 8 and 17 carry 1 into the phi and
  // eta fields. Both fields are one bit narrower than their difference, so
  // cells 17 and 28 put out its inverted sign. That holds for eta in offset
  // binary, and cell 27 takes the two sign bits as inverted.
  logic [10:0] delta_eta;
  logic [8:0]  delta_phi;
  logic        eta_near, phi_near;

  assign delta_eta = {!chain_sum[28], chain_sum[27:18]};
  assign delta_phi = {!chain_sum[17], chain_sum[16:9]};

  // -32 <= d <= 31
  assign eta_near = delta_eta[10:5] == 6'b000000 || delta_eta[10:5] == 6'b111111;
  assign phi_near = delta_phi[8:5] == 4'b0000 || delta_phi[8:5] == 4'b1111;

  // The low bits of both squares over 4 are formed in cells 0 and 1 from
  // the low bits of the differences.
  logic [7:2]  cone_eta_square;
  logic [7:1]  cone_phi_square;
  logic [2:0]  cone_eta;
  logic [1:0]  cone_phi;
  logic        cone_eta_near, cone_phi_near;
  logic [13:0] cone_pt;

  always_ff @(posedge clk) begin
    cone_eta_square <= SQUARES[{delta_eta[5:0], 3'd2} +: 6];
    cone_phi_square <= SQUARES[{delta_phi[5:0], 3'd1} +: 7];
    cone_eta        <= delta_eta[2:0];
    cone_phi        <= delta_phi[1:0];
    cone_eta_near   <= eta_near;
    cone_phi_near   <= phi_near;
    cone_pt         <= slot_pt;
  end

  // ==========================================================================
  // Label stage
  // ==========================================================================
  // Cells 29 to 38 add R2 and the complement of the distance {sum, low bits},
  // whose low bits come from bit 0 of both differences, and carry out 1 when
  // the distance is at most R2. Cells 39 and 40 pass that carry only for a
  // near, free slot of a good group while labelling. Cell 41 puts it out,
  // also set by a clear, which makes it the write enable of the labels.
  logic [8:0] distance;

  assign distance = chain_sum[8:0];
  assign newly    = chain_sum[41];

  always_ff @(posedge clk)
    if (!group_good || taken || newly)
      key <= '0;
    else
      key <= cone_pt;

  // ==========================================================================
  // Chain inputs
  // ==========================================================================
  assign chain_a = {
    1'b0, 1'b0, taken, distance[7:0], cone_phi[0], cone_phi[0],
    1'b0, slot_eta, 1'b0, slot_phi,
    1'b0, cone_phi_square, cone_phi[1]
  };

  assign chain_b = {
    1'b0, 1'b0, distance[8], 8'd0, cone_eta[0], cone_eta[0],
    20'd0,
    1'b0, 6'd0, cone_eta[0], cone_phi[0]
  };

  assign chain_c = {
    label_clear, cone_phi_near, group_good, radius_squared,
    1'b0, seed_eta, 1'b0, seed_phi,
    1'b0, cone_eta_square, cone_eta[1], cone_eta[1]
  };

  assign chain_d = {
    1'b0, labelling, cone_eta_near, 10'd0,
    20'hFFFFF,
    1'b1, 6'b111111, cone_eta[2], cone_eta[0]
  };

`ifndef SYNTHESIS
  // ==========================================================================
  // Schedule checks
  // ==========================================================================
  // verilator coverage_off

  // The lane has no reset, so the checks wait for one clock edge, which lets
  // the engine reset clear the strobes of the power-up state. A pass carries
  // iteration 1 to 8 into the label stage and a clear carries 0.
  // verilator lint_off PROCASSINIT
  logic checking = 1'b0;

  always_ff @(posedge clk)
    checking <= 1'b1;
  // verilator lint_on PROCASSINIT

  assert property (@(posedge clk) disable iff (!checking) label_clear |-> iteration == 4'd0)
    else $error("label clear: clear of address %0d met a pass of iteration %0d in the label stage",
                label_address, iteration);

  assert property (@(posedge clk) disable iff (!checking) label_clear |-> !labelling)
    else $error("label clear: labelling was high during the clear of address %0d", label_address);
  // verilator coverage_on
`endif

endmodule
