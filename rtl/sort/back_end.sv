// ============================================================================
// back_end.sv : axis correction, stitcher, sorter and output buffer
// ============================================================================
module back_end
  import l1t_pkg::*;
  import jet_pkg::*;
#(
  parameter string RECIPROCAL_FILE = "rtl/tables/reciprocal.hex",
  parameter string CORRECTION_FILE = "rtl/tables/correction_reset.hex",
  parameter string TRIG_FILE       = "rtl/tables/trig_cos_sin.hex"
) (
  input  logic              clk,
  input  logic              reset,

  // One entry per event started in the engines, before its jets
  input  logic              info_valid,
  input  event_info_t       info,

  // The engines run in step and raise these in the same cycle
  input  logic              jets_valid [REGIONS],
  input  engine_jet_t       jets [REGIONS][ENGINE_JETS],
  input  logic [WORDS-1:0]  owner_mask [REGIONS],

  input  logic [15:0]       ht_threshold [2],
  input  logic [11:0]       ht_eta_max [2],

  input  logic              table_write,
  input  logic              table_bank,
  input  logic [8:0]        table_address,
  input  logic [11:0]       table_data,

  // Read side of the output buffer, addressed from tx_sclk
  input  logic [4:0]        read_address,
  output logic [47:0]       read_word,
  output logic [8:0]        tag [2]
);

  // ==========================================================================
  // Event information queue
  // ==========================================================================
  // Up to three events are between their information and their jets. An
  // event whose information is missing writes no tag and goes out idle.
  localparam int QUEUE = 4;

  // Region 2 shares the lowest band of the die with the back end, so its
  // strobes serve the central logic
  localparam int CENTRAL = 2;

  event_info_t queue [QUEUE];
  logic [1:0]  write_pointer, read_pointer;
  logic [2:0]  queued;
  logic        central_valid;
  logic        event_valid;
  event_info_t event_info;

  assign central_valid = jets_valid[CENTRAL];
  assign event_valid   = central_valid && queued != '0;
  assign event_info    = queue[read_pointer];

  always_ff @(posedge clk)
    if (info_valid)
      queue[write_pointer] <= info;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
    end else begin
      if (info_valid && queued != 3'(QUEUE))
        write_pointer <= write_pointer + 2'd1;
      if (event_valid)
        read_pointer <= read_pointer + 2'd1;
      queued <= queued + 3'(info_valid && queued != 3'(QUEUE)) - 3'(event_valid);
    end

  // Bank settings of the event in the back end
  logic        bank;
  logic [15:0] threshold;
  logic [11:0] eta_max;

  always_ff @(posedge clk)
    if (event_valid)
      bank <= event_info.bank;

  assign threshold = ht_threshold[bank];
  assign eta_max   = ht_eta_max[bank];

  // ==========================================================================
  // Axis division and correction
  // ==========================================================================
  logic                 seeds_valid   [REGIONS];
  logic                 records_valid [REGIONS];
  logic [STEP_BITS-1:0] records_step  [REGIONS];
  logic [1:0]           seed_group    [REGIONS][AXIS_LANES];
  logic [4:0]           seed_index    [REGIONS][AXIS_LANES];
  jet_record_t          records       [REGIONS][AXIS_LANES];

  for (genvar r = 0; r < REGIONS; r++) begin : g_axis
    axis_correct #(
      .REGION          (r),
      .LANES           (AXIS_LANES),
      .RECIPROCAL_FILE (RECIPROCAL_FILE),
      .CORRECTION_FILE (CORRECTION_FILE)
    ) axis (
      .clk           (clk),
      .reset         (reset),
      .jets_valid    (jets_valid[r]),
      .jets          (jets[r]),
      .event_bank    (event_info.bank),
      .table_write   (table_write),
      .table_bank    (table_bank),
      .table_address (table_address),
      .table_data    (table_data),
      .seeds_valid   (seeds_valid[r]),
      .seeds_step    (),
      .seed_group    (seed_group[r]),
      .seed_index    (seed_index[r]),
      .records_valid (records_valid[r]),
      .records_step  (records_step[r]),
      .records       (records[r])
    );
  end

  // ==========================================================================
  // Stitcher and sorter
  // ==========================================================================
  logic                 kept_valid, count_valid;
  logic [STEP_BITS-1:0] kept_step;
  kept_jet_t            kept [REGIONS][AXIS_LANES];
  logic [5:0]           kept_count;

  stitcher stitch (
    .clk           (clk),
    .reset         (reset),
    .jets_valid    (central_valid),
    .owner_mask    (owner_mask),
    .seeds_valid   (seeds_valid[CENTRAL]),
    .seed_group    (seed_group),
    .seed_index    (seed_index),
    .records_valid (records_valid[CENTRAL]),
    .records_step  (records_step[CENTRAL]),
    .records       (records),
    .kept_valid    (kept_valid),
    .kept_step     (kept_step),
    .kept          (kept),
    .count_valid   (count_valid),
    .kept_count    (kept_count)
  );

  logic             jet_valid, sums_valid;
  logic [3:0]       jet_index;
  kept_jet_t        jet;
  logic [15:0]      ht;
  logic signed [15:0] mhx, mhy;

  sorter #(
    .TRIG_FILE (TRIG_FILE)
  ) sort (
    .clk          (clk),
    .reset        (reset),
    .kept_valid   (kept_valid),
    .kept_step    (kept_step),
    .kept         (kept),
    .ht_threshold (threshold),
    .ht_eta_max   (eta_max),
    .jet_valid    (jet_valid),
    .jet_index    (jet_index),
    .jet          (jet),
    .sums_valid   (sums_valid),
    .ht           (ht),
    .mhx          (mhx),
    .mhy          (mhy)
  );

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  output_buffer buffer (
    .engine_clk   (clk),
    .engine_reset (reset),
    .event_valid  (event_valid),
    .event_info   (event_info),
    .count_valid  (count_valid),
    .kept_count   (kept_count),
    .jet_valid    (jet_valid),
    .jet_index    (jet_index),
    .jet          (jet),
    .sums_valid   (sums_valid),
    .ht           (ht),
    .mhx          (mhx),
    .mhy          (mhy),
    .read_address (read_address),
    .read_word    (read_word),
    .tag          (tag)
  );

`ifndef SYNTHESIS
  // ==========================================================================
  // Schedule check
  // ==========================================================================
  // The central logic takes region 2's strobes for all six regions
  // verilator coverage_off
  for (genvar r = 0; r < REGIONS; r++) begin : g_strobe_check
    assert property (@(posedge clk) disable iff (reset) jets_valid[r] == central_valid)
      else $error("jets_valid of region %0d differs from region %0d", r, CENTRAL);
  end
  // verilator coverage_on
`endif

endmodule
