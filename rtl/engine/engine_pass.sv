// ============================================================================
// engine_pass.sv : constituent sums per label over the slot copy
// ============================================================================
module engine_pass #(
  parameter int LANES  = 8,
  parameter int ROWS   = 9,
  parameter int GROUPS = 3
) (
  input  logic               clk,
  input  logic               reset,

  // Slot copy, one EBR per lane, address {context, row}
  input  logic               copy_write   [LANES],
  input  logic [5:0]         copy_address [LANES],
  input  logic [35:0]        copy_data    [LANES],

  // Schedule, start is one cycle ahead of row 0
  input  logic               start,
  input  logic [1:0]         start_context,

  // Label read from the loop lanes, address {context, group}
  output logic [3:0]         label_address,
  input  logic [3:0]         lane_label [LANES*GROUPS],
  input  logic [GROUPS-1:0]  group_seen [3],

  // Sums by jet, from FINISH + 1 cycles after start until the next pass ends
  output logic [20:0]        sum_pt  [LANES],
  output logic signed [32:0] sum_eta [LANES],
  output logic [30:0]        sum_u   [LANES]
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Start is high in cycle -1. Row r is read from the copy at c = r + 1, its
  // label chosen at r + 2 and accumulated at r + 3. Merge step s runs at
  // MERGE + s. The own labels of an odd event settle only at c = 3, so row 0
  // takes its label in the accumulate cycle.
  localparam int MERGE      = ROWS + 3;
  localparam int FINISH     = MERGE + LANES;
  localparam int GROUP_ROWS = ROWS / GROUPS;

  // Stage c is high in cycle c
  logic [FINISH-1:0] stage;
  logic [1:0]        context_id;
  logic [3:0]        row;
  logic              reading;

  always_ff @(posedge clk)
    if (reset)
      stage <= '0;
    else
      stage <= {stage[FINISH-2:0], start};

  always_ff @(posedge clk)
    if (start)
      context_id <= start_context;

  always_ff @(posedge clk)
    if (stage[0]) begin
      reading <= 1'b1;
      row     <= 4'd0;
    end else begin
      if (stage[ROWS])
        reading <= 1'b0;
      row <= row + 4'd1;
    end

  // Selects are registered one cycle ahead, since they fan out to every
  // lane. Row r = GROUP_ROWS g + j takes its labels from loop lanes
  // LANES j + m of group g.
  logic [GROUP_ROWS-1:0] pick;
  logic [1:0]            label_group;
  logic [GROUPS-1:0]     seen;

  assign label_address = {context_id, label_group};
  assign seen          = group_seen[context_id];

  always_ff @(posedge clk) begin
    pick        <= '0;
    label_group <= 2'd0;
    for (int r = 1; r < ROWS; r++)
      if (stage[r + 1]) begin
        pick[r % GROUP_ROWS] <= seen[r / GROUP_ROWS];
        label_group          <= 2'(r / GROUP_ROWS);
      end
  end

  // Between passes every lane writes zero to its accumulators, adding a
  // zero addend to a cleared total, so that each pass finds them cleared. The
  // merge label ring visits every label in eight cycles, and passes start
  // one event period apart, which leaves sixteen. A reset also starts the
  // sweep. No write is made in a reset cycle, when the state may be
  // arbitrary, and the addend is cleared in it. Row 0 also adds to a cleared
  // total, because its label is not known when the total is read.
  logic row_zero, selecting, selecting_next, multiplying, merging, merge_last;
  logic sweeping, sweep_next, ring_load, clearing;

  assign selecting_next = stage[2] || (selecting && !stage[ROWS + 1]);
  assign sweep_next     = !start && (reset || stage[FINISH-1] || sweeping);
  assign ring_load      = reset || stage[MERGE - 2];
  assign merge_last     = stage[FINISH-1];

  always_ff @(posedge clk)
    if (reset) begin
      {row_zero, selecting, multiplying, merging} <= '0;
    end else begin
      row_zero  <= stage[2];
      selecting <= selecting_next;
      if (stage[1] || stage[ROWS + 1])
        multiplying <= stage[1];
      if (stage[MERGE - 1] || stage[FINISH - 2])
        merging <= stage[MERGE - 1];
    end

  always_ff @(posedge clk) begin
    sweeping <= sweep_next;
    clearing <= sweep_next || stage[2];
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  // One adder per lane covers the three sums, pt in bits 20:0, u in 51:21 and
  // E in 84:52. The pt and u sums never carry out of their fields, and E is
  // on top, so the fields need no guard bits.
  localparam int WORD   = 85;
  localparam int E_BASE = 52;

  logic [WORD-1:0] next  [LANES];
  logic [WORD-1:0] final_word [LANES];
  logic [3:0]      ring  [LANES];

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    localparam int PREVIOUS = (m + LANES - 1) % LANES;

    // ------------------------------------------------------------------------
    // Slot copy
    // ------------------------------------------------------------------------
    // The load writes the third context while the pass reads another, so the
    // two ports never meet on one address and need no collision logic.
    (* ram_style = "block", no_rw_check *) logic [35:0] copy [64];
    logic [35:0] stored;

    always_ff @(posedge clk)
      if (copy_write[m])
        copy[copy_address[m]] <= copy_data[m];

    // The reset clears the read register inside the EBR, so that the pt
    // copy below holds a known value from the first pass.
    always_ff @(posedge clk)
      if (reset)
        stored <= '0;
      else if (reading)
        stored <= copy[{context_id, row}];

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    // The eta and u operands are zero outside the accumulate cycles, so the
    // products are zero in the merge.
    logic [13:0]        operand_pt;
    logic signed [11:0] operand_eta;
    logic [9:0]         operand_u;
    logic signed [26:0] product_eta;
    logic [23:0]        product_u;

    // The multipliers take their own copy of pt, which can be placed beside
    // them while operand_pt stays by the carry chain. The copy is not
    // cleared, which also keeps synthesis from merging it with operand_pt.
    logic [13:0] multiplier_pt;

    assign product_eta = $signed({1'b0, multiplier_pt}) * operand_eta;
    assign product_u   = multiplier_pt * operand_u;

    always_ff @(posedge clk)
      if (reset || !multiplying)
        {operand_pt, operand_eta, operand_u} <= '0;
      else
        {operand_pt, operand_eta, operand_u} <= stored;

    always_ff @(posedge clk)
      multiplier_pt <= stored[35:22];

    // ------------------------------------------------------------------------
    // Label select
    // ------------------------------------------------------------------------
    // Labels run from 1 to 8. Rows without a label add into entry 0, which
    // the merge never reads, so the write needs no label test.
    logic [3:0] choice, label, write_label;
    logic       update, write;

    // The merge label of lane m in step s is (m - s) mod LANES + 1, which is
    // the label lane m - 1 had one cycle earlier. The ring is zero while rows
    // are chosen and loaded again for the merge.
    always_ff @(posedge clk)
      if (ring_load)
        ring[m] <= 4'(m + 1);
      else if (selecting_next)
        ring[m] <= 4'd0;
      else
        ring[m] <= ring[PREVIOUS];

    always_comb begin
      choice = ring[m];
      for (int j = 0; j < GROUP_ROWS; j++)
        choice |= pick[j] ? lane_label[LANES * j + m] : 4'd0;
    end

    assign write_label = row_zero ? lane_label[m] : label;
    assign write       = !reset && (row_zero || update);

    always_ff @(posedge clk) begin
      label  <= choice;
      update <= sweep_next || selecting;
    end

    // ------------------------------------------------------------------------
    // Accumulate and merge
    // ------------------------------------------------------------------------
    // In merge step s lane m adds its total of label (m - s) mod LANES + 1 to
    // the partial of lane m - 1, so each label's partial passes every lane
    // once.
    (* ram_style = "distributed" *) logic [75:0] total [16];

    initial
      for (int e = 0; e < 16; e++)
        total[e] = '0;

    logic [17:0]        total_pt;
    logic signed [29:0] total_eta;
    logic [27:0]        total_u;
    logic [WORD-1:0]    product_word, partial;

    assign {total_pt, total_eta, total_u} = total[label];

    // The addend is the product while rows accumulate and the partial of
    // lane m - 1 during the merge, and zero otherwise. Each source is zero
    // while the other is in use, so the adder takes their OR. E above bit 29
    // is not stored, so the product leaves it at zero.
    assign product_word = {3'd0, 30'(product_eta), 7'd0, product_u, 7'd0, operand_pt};

    always_ff @(posedge clk)
      if (reset || !merging)
        partial <= '0;
      else
        partial <= next[PREVIOUS];

    // ------------------------------------------------------------------------
    // Adder
    // ------------------------------------------------------------------------
    // The carry cells are instantiated so that the addend OR and the clear
    // share the LUT of each sum bit, which computes (A & ~B) ^ (C | D) on
    // total A, clear B, product C and partial D (ADD_INIT). Where that LUT
    // gives 0 the cell carries out its entry at C = D = 0, here A & ~B, which
    // is the carry because both operands are then equal.
    localparam logic [15:0] ADD_INIT = 16'hDDD2;
    localparam int          CELLS    = (WORD + 1) / 2;

    logic [2*CELLS-1:0] total_bits, product_bits, partial_bits;
    logic [CELLS-1:0]   carry_in;

    // verilator lint_off UNUSEDSIGNAL
    logic [2*CELLS-1:0] sum;
    logic [CELLS-1:0]   carry_out;
    // verilator lint_on UNUSEDSIGNAL

    assign total_bits   = (2*CELLS)'({33'(total_eta), 31'(total_u), 21'(total_pt)});
    assign product_bits = (2*CELLS)'(product_word);
    assign partial_bits = (2*CELLS)'(partial);

    // The products enter the adder unregistered, and their carry path sets
    // the clock. The chain is therefore cut below E, where the u sum never
    // carries, so that a product ripples through one field only.
    always_comb begin
      carry_in             = {carry_out[CELLS-2:0], 1'b0};
      carry_in[E_BASE / 2] = 1'b0;
    end

    for (genvar c = 0; c < CELLS; c++) begin : g_adder
      CCU2C #(
        .INIT0     (ADD_INIT),
        .INIT1     (ADD_INIT),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
      ) pair (
        .CIN  (carry_in[c]),
        .A0   (total_bits[2*c]),
        .B0   (clearing),
        .C0   (product_bits[2*c]),
        .D0   (partial_bits[2*c]),
        .A1   (total_bits[2*c + 1]),
        .B1   (clearing),
        .C1   (product_bits[2*c + 1]),
        .D1   (partial_bits[2*c + 1]),
        .S0   (sum[2*c]),
        .S1   (sum[2*c + 1]),
        .COUT (carry_out[c])
      );
    end

    assign next[m] = sum[WORD-1:0];

    always_ff @(posedge clk)
      if (write)
        total[write_label] <= {next[m][17:0], next[m][81:52], next[m][48:21]};

    // The last step also fills the result, which holds until the next pass
    // ends while the merge registers are used again.
    always_ff @(posedge clk)
      if (merge_last)
        final_word[m] <= next[m];
  end

  // ==========================================================================
  // Sums by jet
  // ==========================================================================
  // After the last merge step lane m holds label (m + 1) mod LANES + 1.
  for (genvar k = 0; k < LANES; k++) begin : g_jet
    localparam int SOURCE = (k + LANES - 1) % LANES;

    assign sum_pt[k]  = final_word[SOURCE][20:0];
    assign sum_u[k]   = final_word[SOURCE][51:21];
    assign sum_eta[k] = final_word[SOURCE][84:52];
  end

endmodule
