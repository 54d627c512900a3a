// ============================================================================
// output_buffer.sv : frame words crossing from engine to tx_sclk
// ============================================================================
module output_buffer
  import l1t_pkg::*;
  import jet_pkg::*;
(
  input  logic         engine_clk,
  input  logic         engine_reset,

  input  logic         event_valid,
  input  event_info_t  event_info,

  input  logic         count_valid,
  input  logic [5:0]   kept_count,

  input  logic         jet_valid,
  input  logic [3:0]   jet_index,
  // Kept flag and seed identity are not sent
  // verilator lint_off UNUSEDSIGNAL
  input  kept_jet_t    jet,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         sums_valid,
  input  logic [15:0]  ht,
  input  logic [15:0]  mhx,
  input  logic [15:0]  mhy,

  // Read side, addressed from tx_sclk
  input  logic [4:0]   read_address,
  output logic [47:0]  read_word,
  output logic [8:0]   tag [2]
);

  // ==========================================================================
  // Event of the words being written
  // ==========================================================================
  event_info_t info;

  always_ff @(posedge engine_clk)
    if (event_valid)
      info <= event_info;

  // The tag of a parity is written when the event enters the back end, well
  // before the framer reads it at the frame start, and it is cleared by the
  // engine reset, so the framer sends idle frames while the engines restart.
  always_ff @(posedge engine_clk)
    if (engine_reset)
      tag <= '{default: '0};
    else if (event_valid)
      tag[event_info.number[0]] <= {1'b1, event_info.number};

  // ==========================================================================
  // Word writes
  // ==========================================================================
  if (SUMS_WORD < 8 || STATUS_WORD < 8 || STATUS_WORD > 15) begin : g_words
    $error("output_buffer: the sums and status words must sit in the upper RAM");
  end

  // Words 0 to 7 of both parities sit in the lower RAM, which takes the
  // sorter's jet as it is, so the winner select reaches it without a
  // multiplexer. Jets 8 to 11, the sums and the status sit in the upper RAM,
  // which is written one cycle later from registered inputs. The framer
  // reads those words a link cycle before their first beat, 34 ns or more
  // after this write (41 ns measured in the board testbench for a read in
  // the first beat, less one link cycle), against 8 ns for jet 0, whose
  // first beat is read in the cycle that sends it.
  logic        late_jet, late_sums;
  logic [2:0]  late_index;
  logic [47:0] late_jet_data, late_sums_data;

  always_ff @(posedge engine_clk)
    if (engine_reset) begin
      late_jet  <= 1'b0;
      late_sums <= 1'b0;
    end else begin
      late_jet  <= jet_valid && jet_index[3];
      late_sums <= sums_valid;
    end

  always_ff @(posedge engine_clk) begin
    late_index     <= jet_index[2:0];
    late_jet_data  <= {jet.pt, jet.eta, jet.phi, jet.owner, jet.index, jet.neighbour};
    late_sums_data <= {ht, mhx, mhy};
  end

  // The kept count is ready before the first jet, so the status word waits
  // for a cycle in which the upper RAM takes no jet or sums.
  logic        write, status_pending;
  logic [5:0]  count;
  logic [2:0]  write_word;
  logic [47:0] write_data;

  always_ff @(posedge engine_clk)
    if (engine_reset)
      status_pending <= 1'b0;
    else if (count_valid)
      status_pending <= 1'b1;
    else if (!late_jet && !late_sums)
      status_pending <= 1'b0;

  always_ff @(posedge engine_clk)
    if (count_valid)
      count <= kept_count;

  always_comb begin
    write      = 1'b1;
    write_word = 3'(STATUS_WORD % 8);
    write_data = {info.bad, info.idle, info.out_of_region, count, info.bank,
                  info.aligned, 17'd0};
    if (late_jet) begin
      write_word = late_index;
      write_data = late_jet_data;
    end else if (late_sums) begin
      write_word = 3'(SUMS_WORD % 8);
      write_data = late_sums_data;
    end else if (!status_pending) begin
      write = 1'b0;
    end
  end

  // Read asynchronously by the framer, which samples a word only at a fixed
  // distance from its write, so no path of these RAMs needs a synchronizer.
  (* ram_style = "distributed" *) logic [47:0] lower_words [16];
  (* ram_style = "distributed" *) logic [47:0] upper_words [16];

  always_ff @(posedge engine_clk)
    if (jet_valid && !jet_index[3] && !engine_reset)
      lower_words[{info.number[0], jet_index[2:0]}] <=
        {jet.pt, jet.eta, jet.phi, jet.owner, jet.index, jet.neighbour};

  always_ff @(posedge engine_clk)
    if (write && !engine_reset)
      upper_words[{info.number[0], write_word}] <= write_data;

  assign read_word = read_address[3] ? upper_words[{read_address[4], read_address[2:0]}]
                                     : lower_words[{read_address[4], read_address[2:0]}];

endmodule
