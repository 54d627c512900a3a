// ============================================================================
// router_tb_top.sv : event timer, buffers and halo router
// ============================================================================
module router_tb_top
  import l1t_pkg::*;
  import rx_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic [REGIONS-1:0]                       capture_toggle,
  input  logic [REGIONS-1:0]                       capture_valid,
  input  logic [REGIONS*9-1:0]                     capture_time,
  input  logic [REGIONS-1:0]                       region_aligned,
  input  logic [REGIONS-1:0]                       word_write,
  input  logic [5:0]                               word_address,
  input  logic [REGIONS-1:0][BUFFER_WORD_BITS-1:0] word_data,
  input  logic [REGIONS-1:0]                       status_write,
  input  logic                                     status_parity,
  input  logic [REGIONS-1:0][14:0]                 status_data,

  input  logic                                     active_bank,
  input  logic [1:0][6:0]                          seed_band,
  input  logic [1:0][REGIONS-1:0]                  region_enable,

  output logic                                     locked,
  output logic                                     started,
  output logic [5:0]                               timer,
  output logic [1:0]                               event_count,
  output logic [1:0]                               event_tag,
  output logic [REGIONS-1:0]                       retrain,

  output logic                                     event_start,
  output logic                                     event_bank,
  output logic                                     load_valid,
  output logic [4:0]                               load_index,
  output logic [REGIONS*GROUPS*38-1:0]             load_slot,
  output logic                                     good_valid,
  output logic [REGIONS*GROUPS-1:0]                region_good,
  output logic                                     status_valid,
  output logic                                     status_bank,
  output logic [REGIONS-1:0]                       status_bad,
  output logic [REGIONS-1:0]                       status_idle,
  output logic [REGIONS-1:0]                       status_out_of_region,
  output logic [REGIONS-1:0]                       status_aligned
);

  logic                                     board_toggle;
  board_time_t                              phase_time;
  logic [5:0]                               read_address;
  logic [REGIONS-1:0][BUFFER_WORD_BITS-1:0] read_data;
  logic                                     status_read_parity;
  frame_status_t [REGIONS-1:0]              status_read;
  slot_t [REGIONS-1:0][GROUPS-1:0]          slots;
  logic [REGIONS-1:0][GROUPS-1:0]           good_flags;

  assign load_slot   = slots;
  assign region_good = good_flags;

  for (genvar region = 0; region < REGIONS; region++) begin : g_buffer
    elastic_buffer buffer (
      .write_clk          (clk),
      .word_write         (word_write[region]),
      .word_address       (word_address),
      .word_data          (word_data[region]),
      .status_write       (status_write[region]),
      .status_parity      (status_parity),
      .status_data        (status_data[region]),
      .read_clk           (clk),
      .read_address       (read_address),
      .read_data          (read_data[region]),
      .status_read_parity (status_read_parity),
      .status_read        (status_read[region])
    );
  end

  // The reference marker is held low, so the board cycle runs from reset
  event_timer timer_unit (
    .clk              (clk),
    .reset            (reset),
    .event_tag        (event_tag),
    .retrain          (retrain),
    .locked           (locked),
    .started          (started),
    .timer            (timer),
    .event_count      (event_count),
    .reference_marker (1'b0),
    .capture_toggle   (capture_toggle),
    .capture_valid    (capture_valid),
    .capture_time     (capture_time),
    .board_toggle     (board_toggle),
    .number_step      (),
    .phase_toggle     (),
    .phase_time       (phase_time)
  );

  halo_router router (
    .clk                  (clk),
    .reset                (reset),
    .locked               (locked),
    .started              (started),
    .timer                (timer),
    .event_count          (event_count),
    .phase_time           (phase_time),
    .board_toggle         (board_toggle),
    .region_aligned       (region_aligned),
    .active_bank          (active_bank),
    .seed_band            (seed_band),
    .region_enable        (region_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .status_read_parity   (status_read_parity),
    .status_read          (status_read),
    .event_start          (event_start),
    .event_bank           (event_bank),
    .load_valid           (load_valid),
    .load_index           (load_index),
    .load_slot            (slots),
    .good_valid           (good_valid),
    .region_good          (good_flags),
    .status_valid         (status_valid),
    .status_bank          (status_bank),
    .status_bad           (status_bad),
    .status_idle          (status_idle),
    .status_out_of_region (status_out_of_region),
    .status_aligned       (status_aligned)
  );

endmodule
