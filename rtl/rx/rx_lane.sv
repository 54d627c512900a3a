// ============================================================================
// rx_lane.sv : lane bit aligner, frame strobe and lost detector
// ============================================================================
module rx_lane
  import l1t_pkg::*;
  import rx_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [3:0] raw,
  input  logic       frame_wrap,

  input  logic       retrain,
  input  logic       align_load,
  input  logic [1:0] align_offset,
  input  logic       skew,

  output logic       trained,
  output logic       frame_start,
  output logic       beat_start,
  output logic [3:0] beat_data,
  output logic       lost
);

  logic [3:0] raw_last;
  logic [1:0] offset;

  always_ff @(posedge clk)
    raw_last <= raw;

  // ==========================================================================
  // Bit aligner
  // ==========================================================================
  logic [7:0] pair;

  assign pair = {raw, raw_last};

  always_ff @(posedge clk or posedge reset)
    if (reset)
      trained <= 1'b0;
    else
      trained <= !retrain && (trained || align_load);

  // The offset only matters once the lane is trained, and a load always
  // comes with one, so it is taken even in a retrain cycle.
  always_ff @(posedge clk)
    if (align_load)
      offset <= align_offset;

  // ==========================================================================
  // Frame strobe
  // ==========================================================================
  // The count is zero in the link cycle in which the sync reached the lane.
  // The trainer sees it a cycle later and loads two cycles after that, so
  // the count starts at 3.
  // The strobe is registered from count 62, so it is high at count 0, one
  // cycle ahead of beat 0 leaving the aligner register.
  link_count_t frame_count;

  always_ff @(posedge clk)
    frame_count <= align_load ? link_count(3) : link_next(frame_count);

  // ==========================================================================
  // Deskew
  // ==========================================================================
  // A lane one link cycle early is read one cycle late. The choice is made
  // ahead of the beat register, which keeps the mux out of the paths that read
  // the beat. The skew only changes on the way to lock, while the beat is not
  // yet read.
  logic [3:0] data, data_next;
  logic       start_next;

  assign data_next  = pair[3'(offset) +: 4];
  assign start_next = trained && !retrain && frame_count == link_count(LAST_BEAT);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      data        <= '0;
      frame_start <= 1'b0;
      beat_data   <= '0;
      beat_start  <= 1'b0;
    end else begin
      data        <= data_next;
      frame_start <= start_next;
      beat_data   <= skew ? data : data_next;
      beat_start  <= skew ? frame_start : start_next;
    end

  // ==========================================================================
  // Lost lane
  // ==========================================================================
  // A good lane never stays quiet for 62 link cycles, because of its sync, so
  // every period of the link-cycle count holds a transition.
  logic quiet, transition;

  assign transition = has_transition(raw, raw_last[3]);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      quiet <= 1'b0;
      lost  <= 1'b0;
    end else begin
      quiet <= !transition && (quiet || frame_wrap);
      if (frame_wrap)
        lost <= quiet;
    end

endmodule
