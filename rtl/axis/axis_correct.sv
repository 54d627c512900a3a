// ============================================================================
// axis_correct.sv : jet axis division and pT correction
// ============================================================================
module axis_correct
  import l1t_pkg::*;
#(
  parameter int    REGION          = 0,
  parameter int    LANES           = 2,
  parameter string RECIPROCAL_FILE = "rtl/tables/reciprocal.hex",
  parameter string CORRECTION_FILE = "rtl/tables/correction_reset.hex",
  localparam int   STEPS           = ENGINE_JETS / LANES,
  localparam int   STEP_BITS       = $clog2(STEPS)
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 jets_valid,
  input  engine_jet_t          jets [ENGINE_JETS],
  input  logic                 event_bank,

  input  logic                 table_write,
  input  logic                 table_bank,
  input  logic [8:0]           table_address,
  input  logic [11:0]          table_data,

  // Seeds of the records that follow in the next cycle
  output logic                 seeds_valid,
  output logic [STEP_BITS-1:0] seeds_step,
  output logic [1:0]           seed_group [LANES],
  output logic [4:0]           seed_index [LANES],

  output logic                 records_valid,
  output logic [STEP_BITS-1:0] records_step,
  output jet_record_t          records [LANES]
);

  localparam int LATENCY    = 6;
  localparam int PHI_OFFSET = 240 * REGION - 184;

  // A comparison with a constant is built from gates, because Yosys would map
  // it to a carry chain of more cells than the few LUTs it needs
  function automatic logic at_least(input logic [14:0] value, input logic [14:0] limit);
    at_least = 1'b1;
    for (int b = 0; b < 15; b++)
      at_least = limit[b] ? value[b] && at_least : value[b] || at_least;
  endfunction

  // ==========================================================================
  // Issue control
  // ==========================================================================
  // Step s of an event is issued in cycle D + s, where D is the jets_valid
  // cycle, and issuing[s] is high in that cycle. direct is low from D + 1 to
  // D + STEPS - 1 and high at all other times.
  logic [STEPS-1:1] issuing;
  logic             issue;
  logic             direct;
  logic             bank;

  assign issue = jets_valid || |issuing;

  always_ff @(posedge clk)
    if (reset) begin
      issuing <= '0;
      direct  <= 1'b1;
    end else begin
      issuing[1] <= jets_valid;
      for (int s = 2; s < STEPS; s++)
        issuing[s] <= issuing[s - 1];
      direct <= !(jets_valid || |issuing[STEPS-2:1]);
    end

  always_ff @(posedge clk)
    if (jets_valid)
      bank <= event_bank;

  // ==========================================================================
  // Step count
  // ==========================================================================
  logic [STEP_BITS-1:0] issue_step;
  logic [STEP_BITS-1:0] step [1:LATENCY];

  always_comb begin
    issue_step = '0;
    for (int s = 1; s < STEPS; s++)
      if (issuing[s])
        issue_step = STEP_BITS'(s);
  end

  always_ff @(posedge clk) begin
    step[1] <= issue_step;
    for (int s = 2; s <= LATENCY; s++)
      step[s] <= step[s - 1];
  end

  // ==========================================================================
  // Tables
  // ==========================================================================
  logic [16:0] reciprocal [512];

  initial $readmemh(RECIPROCAL_FILE, reciprocal);

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LATENCY:1] valid;

  always_ff @(posedge clk)
    if (reset)
      valid <= '0;
    else
      valid <= {valid[LATENCY-1:1], issue};

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // ------------------------------------------------------------------------
    // Jet of the step
    // ------------------------------------------------------------------------
    // The engine holds its jets from jets_valid to the next jets_valid, so each
    // field is read where it is used. S of step s is used in cycle D + s and
    // E and F in cycle D + s + 1. The last step of each comes from a register
    // that holds it in that cycle only and is cleared at all other times, so
    // the pick of E and F is an OR of gated jets and that register.
    //
    // S is read straight from the engine while direct is high, which keeps
    // jets_valid off the path to the reciprocal EBR. The steps between the
    // first and the last come from next_pt, loaded a cycle ahead. Outside an
    // event S is then the held jet 0, so raw_2 is cleared instead.
    logic [20:0] next_pt;
    logic [20:0] last_pt;
    logic [32:0] last_eta;
    logic [30:0] last_u;

    always_ff @(posedge clk)
      if (issuing[STEPS-2]) begin
        next_pt <= '0;
      end else begin
        next_pt <= jets[LANES + l].sum_pt;
        for (int s = 2; s < STEPS - 1; s++)
          if (issuing[s - 1])
            next_pt <= jets[s * LANES + l].sum_pt;
      end

    always_ff @(posedge clk)
      if (issuing[STEPS-2])
        last_pt <= jets[(STEPS - 1) * LANES + l].sum_pt;
      else
        last_pt <= '0;

    always_ff @(posedge clk)
      if (issuing[STEPS-1]) begin
        last_eta <= jets[(STEPS - 1) * LANES + l].sum_eta;
        last_u   <= jets[(STEPS - 1) * LANES + l].sum_u;
      end else begin
        last_eta <= '0;
        last_u   <= '0;
      end

    logic [20:0] sum_pt;

    assign sum_pt = direct ? jets[l].sum_pt : next_pt | last_pt;

    // ------------------------------------------------------------------------
    // Leading zeros and mantissa
    // ------------------------------------------------------------------------
    // With z leading zeros in the 21-bit S, every normalization of the
    // division is a left shift by z: m - 512 is bits 19 to 11 of S << z, E'
    // is bits 32 to 15 of E << z and F' is bits 30 to 15 of F << z. E << z
    // and F << z cannot overflow, because abs(E) <= 2048 S and F < 608 S.
    // The count is split as z = 7 q + r, with q the 7-bit group that holds
    // the leading one, and every shift is made by 7 q first and then by r.
    // A jet with S > 0 has r at most 6, so the shifters leave out the terms
    // that only r = 7 would reach. The shift by 4 is decoded from S beside the
    // window multiplexer, and the shifts by 2 and 1 from the top bits of the
    // value they shift, which keeps the path from S to the EBR address short.
    logic [1:0] group_shift;
    logic [2:0] group_zeros;
    logic [8:0] mantissa;

    always_comb begin
      logic [16:0] window, fine;
      logic        upper, middle, by_4, by_2, by_1;
      upper       = sum_pt[20:14] != '0;
      middle      = sum_pt[13:7] != '0;
      group_shift = {!upper && !middle, !upper && middle};
      window      = upper ? sum_pt[20:4] : middle ? {sum_pt[13:0], 3'd0} : {sum_pt[6:0], 10'd0};
      by_4        = sum_pt[20:17] == '0 && (sum_pt[16:14] != '0 || sum_pt[13:10] == '0
                    && (sum_pt[9:7] != '0 || sum_pt[6:3] == '0));
      fine        = by_4 ? {window[12:0], 4'd0} : window;
      by_2        = fine[16:15] == '0;
      fine        = by_2 ? {fine[14:0], 2'd0} : fine;
      by_1        = !fine[16];
      fine        = by_1 ? {fine[15:0], 1'd0} : fine;
      group_zeros = {by_4, by_2, by_1};
      mantissa    = fine[15:7];
    end

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------
    logic [1:0]  group_shift_1;
    logic [2:0]  group_zeros_1;
    logic [15:0] raw_1;
    logic [16:0] reciprocal_1;

    always_ff @(posedge clk) begin
      group_shift_1 <= group_shift;
      group_zeros_1 <= group_zeros;
      raw_1         <= sum_pt[20:16] != '0 ? 16'hFFFF : sum_pt[15:0];
      reciprocal_1  <= reciprocal[mantissa];
    end

    // ------------------------------------------------------------------------
    // Picked jet and normalized sums
    // ------------------------------------------------------------------------
    // Bit 32 of E << z is the sign of E, because the shift cannot overflow.
    logic signed [32:0] sum_eta;
    logic [30:0]        sum_u;
    logic signed [17:0] eta_scaled;
    logic [15:0]        u_scaled;

    always_comb begin
      sum_eta = last_eta;
      sum_u   = last_u;
      for (int s = 0; s < STEPS - 1; s++)
        if (issuing[s + 1]) begin
          sum_eta = sum_eta | jets[s * LANES + l].sum_eta;
          sum_u   = sum_u | jets[s * LANES + l].sum_u;
        end
    end

    always_comb begin
      logic [31:0] eta_coarse, eta_fine;
      logic [30:0] u_coarse, u_fine;
      logic        by_7, by_14;
      {by_14, by_7} = group_shift_1;
      eta_coarse = '0;
      u_coarse   = '0;
      for (int b = 9; b < 32; b++)
        if (b >= 14)
          eta_coarse[b] = by_14 ? sum_eta[b - 14]
                        : by_7 ? sum_eta[b - 7] : sum_eta[b];
        else
          eta_coarse[b] = !by_14 && (by_7 ? sum_eta[b - 7] : sum_eta[b]);
      for (int b = 9; b < 31; b++)
        if (b >= 14)
          u_coarse[b] = by_14 ? sum_u[b - 14]
                      : by_7 ? sum_u[b - 7] : sum_u[b];
        else
          u_coarse[b] = !by_14 && (by_7 ? sum_u[b - 7] : sum_u[b]);
      eta_fine   = group_zeros_1[2] ? {eta_coarse[27:0], 4'd0} : eta_coarse;
      eta_fine   = group_zeros_1[1] ? {eta_fine[29:0], 2'd0} : eta_fine;
      eta_fine   = group_zeros_1[0] ? {eta_fine[30:0], 1'd0} : eta_fine;
      u_fine     = group_zeros_1[2] ? {u_coarse[26:0], 4'd0} : u_coarse;
      u_fine     = group_zeros_1[1] ? {u_fine[28:0], 2'd0} : u_fine;
      u_fine     = group_zeros_1[0] ? {u_fine[29:0], 1'd0} : u_fine;
      eta_scaled = {sum_eta[32], eta_fine[31:15]};
      u_scaled   = u_fine[30:15];
    end

    // ------------------------------------------------------------------------
    // Stage 2
    // ------------------------------------------------------------------------
    logic signed [17:0] eta_2;
    logic [15:0]        u_2;
    logic [15:0]        raw_2;
    logic [16:0]        reciprocal_2;

    always_ff @(posedge clk) begin
      eta_2        <= eta_scaled;
      u_2          <= u_scaled;
      reciprocal_2 <= reciprocal_1;
    end

    always_ff @(posedge clk)
      if (valid[1])
        raw_2 <= raw_1;
      else
        raw_2 <= '0;

    // ------------------------------------------------------------------------
    // Stage 3, axis products
    // ------------------------------------------------------------------------
    // Bits 19 to 0 of the products only decide the rounding through bit 20
    // verilator lint_off UNUSEDSIGNAL
    logic signed [35:0] eta_product;
    logic [32:0]        u_product;
    // verilator lint_on UNUSEDSIGNAL

    assign eta_product = eta_2 * $signed({1'b0, reciprocal_2});
    assign u_product   = u_2 * reciprocal_2;

    logic signed [15:0] eta_product_3;
    logic [12:0]        u_product_3;
    logic [15:0]        raw_3;
    logic [4:0]         pt_bin_3;

    always_ff @(posedge clk) begin
      eta_product_3 <= eta_product[35:20];
      u_product_3   <= u_product[32:20];
      raw_3         <= raw_2;
      pt_bin_3      <= raw_2[15:11] != '0 ? 5'd31 : raw_2[10:6];
    end

    // ------------------------------------------------------------------------
    // Eta rounding, limit and bin
    // ------------------------------------------------------------------------
    // With p the product bits 35 to 20, eta_axis is (p + 1) >> 1 limited to
    // -2048 to 2047, so it overflows for p >= 4095 and for p <= -4098. Both
    // tests and the bin are taken from p beside the rounding carry. The upper
    // limit is applied in stage 4 and the lower one in stage 5, so that each
    // is a synchronous set or reset of its register rather than a multiplexer.
    logic [11:0]        eta_rounded;
    logic               eta_high, eta_low;
    logic [3:0]         eta_bin;

    assign eta_rounded = 12'((eta_product_3[12:0] + 13'd1) >> 1);
    assign eta_high    = !eta_product_3[15] && at_least(eta_product_3[14:0], 15'd4095);
    assign eta_low     = eta_product_3[15] && !at_least(eta_product_3[14:0], 15'(32768 - 4097));

    // The bin min(abs(eta_axis) >> 7, 15) is (p + 1) >> 8 for a positive p
    // and (~p + 1) >> 8 for a negative one. With x the product bits made
    // positive, that is bits 15 to 8 of x plus one when bits 7 to 0 are all
    // ones, and it is built from gates to keep it off the carry chain.
    always_comb begin
      logic [15:0] magnitude;
      logic        bump;
      magnitude = eta_product_3 ^ {16{eta_product_3[15]}};
      bump      = magnitude[7:0] == 8'hFF && magnitude[11:8] != 4'hF;
      eta_bin   = magnitude[11:8];
      for (int b = 0; b < 4; b++) begin
        eta_bin[b] = magnitude[8 + b] ^ bump;
        bump       = bump && magnitude[8 + b];
      end
      if (magnitude[14:12] != '0)
        eta_bin = 4'd15;
    end

    // ------------------------------------------------------------------------
    // Global phi
    // ------------------------------------------------------------------------
    // phi = u_axis + 240 r - 904 leaves -720 to 719 only in region 0,
    // downwards, and in region 5, upwards, and is wrapped by 1,440 there.
    // With p the product bits 32 to 20, u_axis is (p + 1) >> 1 limited to
    // 607. phi is then bits 11 to 1 of p + 2 K + 1, where K is 240 r - 904
    // with the wrap added where it applies, and p >= 1215 gives a fixed phi.
    localparam int PHI_START = PHI_OFFSET - 720;
    localparam int U_UP      = -720 - PHI_START;
    localparam int U_DOWN    = 720 - PHI_START;
    localparam int PHI_LIMIT = PHI_START + 607 > 719 ? PHI_START + 607 - 1440 : PHI_START + 607;

    logic [11:0]        phi_addend;
    logic [10:0]        phi_sum;
    logic signed [10:0] phi;

    always_comb begin
      phi_addend = 12'(2 * PHI_START + 1);
      if (U_UP > 0 && !at_least(15'(u_product_3), 15'(2 * U_UP - 1)))
        phi_addend = 12'(2 * (PHI_START + 1440) + 1);
      if (U_DOWN < 608 && at_least(15'(u_product_3), 15'(2 * U_DOWN - 1)))
        phi_addend = 12'(2 * (PHI_START - 1440) + 1);
    end

    assign phi_sum = 11'((u_product_3[11:0] + phi_addend) >> 1);
    assign phi     = at_least(15'(u_product_3), 15'd1215) ? 11'(PHI_LIMIT) : phi_sum;

    // ------------------------------------------------------------------------
    // Correction table, one copy per lane
    // ------------------------------------------------------------------------
    // Host writes go to the shadow bank and reads to the active bank, so a
    // write and a read never meet on one address. Writes are refused in reset.
    (* no_rw_check *) logic [11:0] correction [1024];

    initial begin
      $readmemh(CORRECTION_FILE, correction, 0, 511);
      $readmemh(CORRECTION_FILE, correction, 512, 1023);
    end

    always_ff @(posedge clk)
      if (table_write && !reset)
        correction[{table_bank, table_address}] <= table_data;

    // ------------------------------------------------------------------------
    // Stage 4
    // ------------------------------------------------------------------------
    logic signed [11:0] eta_4;
    logic               eta_low_4;
    logic signed [10:0] phi_4;
    logic [15:0]        raw_4;
    logic [11:0]        factor_4;

    always_ff @(posedge clk) begin
      eta_4     <= eta_high ? 12'sd2047 : eta_rounded;
      eta_low_4 <= eta_low;
      phi_4     <= phi;
      raw_4     <= raw_3;
      factor_4  <= correction[{bank, eta_bin, pt_bin_3}];
    end

    // ------------------------------------------------------------------------
    // Seed of the step
    // ------------------------------------------------------------------------
    // Read from the engine in cycle D + s + 4 and decoded from slot g * 24 + i,
    // with bits 2 to 0 shared by i.
    logic [6:0] seed_slot;
    logic       seed_valid;
    logic [1:0] group;
    logic [1:0] index_high;

    always_comb begin
      seed_slot  = jets[l].seed_slot;
      seed_valid = jets[l].valid;
      for (int s = 1; s < STEPS; s++)
        if (step[4] == STEP_BITS'(s)) begin
          seed_slot  = jets[s * LANES + l].seed_slot;
          seed_valid = jets[s * LANES + l].valid;
        end
    end

    always_comb
      case (seed_slot[6:3])
        4'd0, 4'd1, 4'd2: group = 2'd0;
        4'd3, 4'd4, 4'd5: group = 2'd1;
        default:          group = 2'd2;
      endcase

    always_comb
      case (seed_slot[6:3])
        4'd1, 4'd4, 4'd7: index_high = 2'd1;
        4'd2, 4'd5, 4'd8: index_high = 2'd2;
        default:          index_high = 2'd0;
      endcase

    // ------------------------------------------------------------------------
    // Stage 5
    // ------------------------------------------------------------------------
    // The correction factor is registered out of the EBR, because the EBR
    // output delay and the multiplier do not fit one cycle.
    logic signed [11:0] eta_5;
    logic signed [10:0] phi_5;
    logic [15:0]        raw_5;
    logic [11:0]        factor_5;
    logic               null_5;
    logic [1:0]         group_5;
    logic [4:0]         index_5;

    always_ff @(posedge clk) begin
      eta_5    <= eta_low_4 ? -12'sd2048 : eta_4;
      phi_5    <= phi_4;
      raw_5    <= raw_4;
      factor_5 <= factor_4;
      null_5   <= !seed_valid;
      group_5  <= group;
      index_5  <= {index_high, seed_slot[2:0]};
    end

    // ------------------------------------------------------------------------
    // Correction product, saturation and record
    // ------------------------------------------------------------------------
    // verilator lint_off UNUSEDSIGNAL
    logic [27:0] pt_product;
    // verilator lint_on UNUSEDSIGNAL

    assign pt_product = raw_5 * factor_5;

    assign seed_group[l] = group_5;
    assign seed_index[l] = index_5;

    // Only the valid flag of a null record is cleared. Clearing every field
    // would put the zero test of the product on a 48-bit reset net.
    always_ff @(posedge clk)
      records[l] <= '{valid:      !null_5 && pt_product[27:10] != '0,
                      pt:         pt_product[27:26] != '0 ? 16'hFFFF : pt_product[25:10],
                      eta:        eta_5,
                      phi:        phi_5,
                      seed_group: group_5,
                      seed_index: index_5};
  end

  assign seeds_valid   = valid[LATENCY - 1];
  assign seeds_step    = step[LATENCY - 1];
  assign records_valid = valid[LATENCY];
  assign records_step  = step[LATENCY];


endmodule
