// ============================================================================
// output_framer.sv : output frames on the jet and reserved pairs
// ============================================================================
module output_framer
  import l1t_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        frame_start,
  input  logic [7:0]  event_number,
  input  logic        fallback,
  input  logic        idle_request,

  output logic [4:0]  read_address,
  input  logic [47:0] read_word,
  input  logic [8:0]  tag [2],

  output logic [3:0]  tx_data [2 * OUTPUT_LANES]
);

  localparam int LAST_BEAT   = EVENT_LINK_CYCLES - 1;
  localparam int LAST_WORD   = 44;
  localparam int CRC_LAST    = 59;
  localparam int CRC_HIGH    = 61;

  // Lane group bits in time order 1011 and 1100 of the sync pattern
  localparam logic [15:0] SYNC_FIRST  = 16'hDDDD;
  localparam logic [15:0] SYNC_SECOND = 16'h3333;

  // Frame bit 16 b + i is bit i of beat b, and a field goes out MSB first
  function automatic logic [15:0] reversed(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = value[15 - i];
    return result;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [15:0] beat);
    logic [31:0] next = crc;
    for (int i = 0; i < 16; i++)
      next = {next[30:0], 1'b0} ^ (next[31] ^ beat[i] ? CRC_POLY : 32'd0);
    return next;
  endfunction

  // ==========================================================================
  // Frame settings
  // ==========================================================================
  // The number and the fallback and idle flags are taken with frame_start,
  // and the tag is compared in the next cycle, the one that sends beat 0.
  logic       start;
  logic [7:0] number;
  logic       backup, idle, data_frame;
  logic       tag_match;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      start <= 1'b0;
    else
      start <= frame_start;

  always_ff @(posedge clk)
    if (frame_start) begin
      number <= event_number;
      backup <= fallback;
      idle   <= idle_request;
    end

  assign tag_match = tag[number[0]] == {1'b1, number};

  always_ff @(posedge clk)
    if (reset)
      data_frame <= 1'b0;
    else if (start)
      data_frame <= tag_match && !backup && !idle;

  // ==========================================================================
  // Beat count
  // ==========================================================================
  // Every beat is loaded into an output register one cycle before it is
  // sent, so the count runs from frame_start and describes the beat being
  // loaded. The count is reset asynchronously, so the gearbox takes zero
  // words while the domain is in reset.
  logic       running;
  logic [5:0] beat;
  logic       ends;

  assign ends = !frame_start && (!running || beat == 6'(LAST_BEAT));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      running <= 1'b0;
      beat    <= '0;
    end else begin
      running <= !ends;
      beat    <= frame_start ? 6'd1 : beat + 6'd1;
    end

  // Kind of the beat, one flag each, low outside a running frame. The flags
  // are decoded from the count of the beat before, so no decode waits for
  // the increment. The one-hot chunk is zero outside the words of a data
  // frame, so that it alone selects the read word.
  logic       second_sync, header, crc_high, crc_low, in_crc;
  logic [2:0] chunk;
  logic [3:0] word, next_word;

  assign next_word = header ? '0 : chunk[2] ? word + 4'd1 : word;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      second_sync <= 1'b0;
      header      <= 1'b0;
      crc_high    <= 1'b0;
      crc_low     <= 1'b0;
      in_crc      <= 1'b0;
      chunk       <= '0;
    end else begin
      second_sync <= frame_start;
      header      <= !frame_start && second_sync;
      crc_high    <= !frame_start && running && beat == 6'(CRC_HIGH - 1);
      crc_low     <= !frame_start && crc_high;
      in_crc      <= !frame_start && (second_sync || in_crc && beat != 6'(CRC_LAST));
      if (frame_start || beat == 6'(LAST_WORD))
        chunk <= '0;
      else if (header)
        chunk <= {2'b00, data_frame};
      else
        chunk <= {chunk[1:0], chunk[2]};
    end

  always_ff @(posedge clk)
    word <= next_word;

  // The address leads the count by a cycle, so each word is on read_word
  // in the cycle that loads its first beat
  always_ff @(posedge clk)
    read_address <= {number[0], next_word};

  // ==========================================================================
  // Beats
  // ==========================================================================
  // Jet 0 is written by the engines too late to be loaded a cycle ahead, so
  // its first beat goes from read_word to the lanes in the cycle that sends
  // it, past the output register. The register takes a copy of that beat a
  // cycle early, which may be caught in the write and is never sent.
  // jet_ahead is kept by name, so that the crossing check finds it
  (* keep *) logic [15:0] jet_ahead;
  logic [15:0] reserved_ahead;
  logic [15:0] word_beat, reserved_next, jet_next;
  (* keep *) logic [15:0] fixed_beat;
  (* keep *) logic [2:0]  select;
  logic        direct;
  logic [31:0] jet_crc, reserved_crc;
  logic [31:0] jet_crc_next, reserved_crc_next;
  logic [15:0] reserved_header;

  assign reserved_header = reversed({number, 6'd0, backup, 1'b1});

  // The chunk is zero in every other beat, so the word beat is simply
  // merged with the fixed beats. The select and the fixed beat are kept
  // apart, so that the read word passes two LUT levels to the register.
  assign select    = frame_start ? 3'b000 : chunk;
  assign word_beat = reversed({16{select[0]}} & read_word[47:32]
                            | {16{select[1]}} & read_word[31:16]
                            | {16{select[2]}} & read_word[15:0]);

  always_comb begin
    fixed_beat    = {16{second_sync}} & SYNC_SECOND
                  | {16{header}}      & reversed({number, 6'd0, backup, !data_frame})
                  | {16{crc_high}}    & reversed(jet_crc_next[31:16])
                  | {16{crc_low}}     & reversed(jet_crc[15:0]);
    reserved_next = {16{second_sync}} & SYNC_SECOND
                  | {16{header}}      & reserved_header
                  | {16{crc_high}}    & reversed(reserved_crc_next[31:16])
                  | {16{crc_low}}     & reversed(reserved_crc[15:0]);
    if (frame_start) begin
      fixed_beat    = SYNC_FIRST;
      reserved_next = SYNC_FIRST;
    end
  end

  assign jet_next = word_beat | fixed_beat;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      jet_ahead      <= '0;
      reserved_ahead <= '0;
      direct         <= 1'b0;
    end else begin
      jet_ahead      <= jet_next;
      reserved_ahead <= reserved_next;
      direct         <= !frame_start && chunk[0] && word == '0;
    end

  // ==========================================================================
  // Outputs and CRC
  // ==========================================================================
  // The CRC runs one beat behind, on a registered copy of the jet beat, so
  // the high CRC beat is loaded from its next value. It is set to its initial
  // value in the idle cycle before the header is taken, so that no
  // multiplexer lies ahead of the step. Every reserved beat inside the CRC
  // but the header is zero, so the reserved CRC needs no copy.
  logic [15:0] jet_beat, jet_sent;
  logic        crc_first, crc_update;
  logic        crc_first_ahead, crc_update_ahead;

  assign jet_beat = direct ? reversed(read_word[47:32]) : jet_ahead;

  assign jet_crc_next      = crc_step(jet_crc, jet_sent);
  assign reserved_crc_next = crc_step(reserved_crc,
                                      crc_first ? reserved_header : '0);

  always_ff @(posedge clk) begin
    jet_sent         <= jet_beat;
    crc_first_ahead  <= !frame_start && header;
    crc_update_ahead <= !frame_start && in_crc;
    crc_first        <= crc_first_ahead;
    crc_update       <= crc_update_ahead;
    if (crc_first_ahead) begin
      jet_crc      <= CRC_INIT;
      reserved_crc <= CRC_INIT;
    end else if (crc_update) begin
      jet_crc      <= jet_crc_next;
      reserved_crc <= reserved_crc_next;
    end
  end

  for (genvar lane = 0; lane < OUTPUT_LANES; lane++) begin : g_lane
    assign tx_data[lane]                = jet_beat[4 * lane +: 4];
    assign tx_data[OUTPUT_LANES + lane] = reserved_ahead[4 * lane +: 4];
  end

endmodule
