// ============================================================================
// request_engine.sv : request check, register accesses and response store
// ============================================================================
module request_engine
  import host_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  fifo_clear,

  // Crossing FIFO head
  input  logic                  head_valid,
  input  logic [ENTRY_BITS-1:0] head,
  output logic                  pop,

  // Register bus
  output logic                  issue,
  output logic                  bus_request,
  output logic [30:0]           bus_address,
  output logic                  bus_write,
  output logic [31:0]           bus_write_data,
  input  logic                  bus_done,
  input  logic [2:0]            bus_status,
  input  logic [31:0]           bus_read_data,

  // Response buffer
  output logic                  buffer_write,
  output logic [5:0]            buffer_address,
  output logic [34:0]           buffer_data,

  // Transmitter
  output logic                  start_response,
  output logic                  start_arp,
  input  logic                  frame_active,
  input  logic                  response_active,
  output logic [47:0]           destination_mac,
  output logic [31:0]           destination_ip,
  output logic [15:0]           destination_port,
  output logic [15:0]           identifier,
  output logic [6:0]            count
);

  // ==========================================================================
  // Steps at the FIFO head
  // ==========================================================================
  // The first three header entries are stored, the identifier distance is
  // classified in CLASSIFY, and CHECK acts on it in the next cycle. An entry
  // that does not start a request is passed over at HEAD_MAC, which is how
  // the rest of a request cut short by a reset is thrown away.
  //
  // A reset returns only ACCESS to HEAD_MAC. The other steps hold, because a
  // request or ARP request whose first entries are already popped must be
  // taken up again after the reset. Only the FIFO clear restarts them.
  typedef enum logic [2:0] {HEAD_MAC, HEAD_IP, HEAD_PORT, CLASSIFY, CHECK, ACCESS, SKIP} step_t;
  typedef enum logic [1:0] {NONE, PENDING, DONE} progress_t;

  step_t       step;
  progress_t   progress;
  logic [15:0] last_identifier, distance;
  logic        ahead, same;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic        arp;
  logic [6:0]  remaining, written;
  logic        store;
  logic        is_new, free, carry_out, answer, hold;

  assign identifier = last_identifier;

  // A new request and an ARP request wait for free. Progress stays pending
  // from CHECK to STORE, which starts the response a few cycles after the
  // last access has left ACCESS, so frame_active alone is not enough.
  assign free      = progress != PENDING && !frame_active;
  assign is_new    = progress == NONE || ahead;
  assign carry_out = is_new && free;
  assign answer    = !is_new && same && progress == DONE && !frame_active;

  // A new request waits for the last one and for the transmitter. A repeat
  // of a done request waits only behind an ARP reply, since a response under
  // way already answers it.
  assign hold = is_new ? !carry_out
                       : same && progress == DONE && frame_active && !response_active;

  assign distance = head[31:16] - last_identifier;

  assign issue = !reset && step == ACCESS && head_valid && (!bus_request || bus_done);

  // Nothing is taken from the FIFO in reset, so the requests behind the one
  // under way are kept
  always_comb
    if (reset)
      pop = 1'b0;
    else
      case (step)
        HEAD_IP:  pop = head_valid && (!arp || free);
        CLASSIFY: pop = 1'b0;
        CHECK:    pop = !hold;
        ACCESS:   pop = issue;
        default:  pop = head_valid;
      endcase

  always_ff @(posedge clk)
    if (fifo_clear || (reset && step == ACCESS))
      step <= HEAD_MAC;
    else if (!reset)
      case (step)
        HEAD_MAC:
          if (head_valid && head[ENTRY_FIRST])
            step <= HEAD_IP;
        HEAD_IP:
          if (pop)
            step <= arp ? HEAD_MAC : HEAD_PORT;
        HEAD_PORT:
          if (head_valid)
            step <= CLASSIFY;
        CLASSIFY:
          if (head_valid)
            step <= CHECK;
        CHECK:
          if (carry_out)
            step <= ACCESS;
          else if (!hold)
            step <= SKIP;
        ACCESS:
          if (issue && remaining == 7'd1)
            step <= HEAD_MAC;
        default:
          if (head_valid && remaining == 7'd1)
            step <= HEAD_MAC;
      endcase

  always_ff @(posedge clk)
    if (reset) begin
      progress        <= NONE;
      last_identifier <= '0;
    end else begin
      if (step == CHECK && carry_out) begin
        last_identifier <= head[31:16];
        progress        <= PENDING;
      end

      if (store)
        progress <= DONE;
    end

  // Header fields and identifier class
  always_ff @(posedge clk) begin
    if (step == HEAD_MAC && head_valid) begin
      source_mac <= head[63:16];
      arp        <= head[1];
    end
    if (step == HEAD_IP && head_valid)
      source_ip <= head[63:32];
    if (step == HEAD_PORT && head_valid)
      source_port <= head[63:48];
    if (step == CLASSIFY) begin
      ahead <= distance != '0 && !distance[15];
      same  <= distance == '0;
    end
  end

  // Response destination, taken when a request is carried out or answered
  // and when an ARP reply starts
  always_ff @(posedge clk) begin
    if ((step == CHECK && (carry_out || answer)) || (step == HEAD_IP && pop && arp)) begin
      destination_mac <= source_mac;
      destination_ip  <= arp ? head[63:32] : source_ip;
    end
    if (step == CHECK && (carry_out || answer))
      destination_port <= source_port;
    if (step == CHECK && carry_out)
      count <= head[6:0];
  end

  always_ff @(posedge clk)
    if (step == CHECK)
      remaining <= head[6:0];
    else if (pop && (step == ACCESS || step == SKIP))
      remaining <= remaining - 1'b1;

  // ==========================================================================
  // Register bus
  // ==========================================================================
  // An access is held on the bus until bus_done, and the next one may be
  // issued in the cycle of bus_done.
  always_ff @(posedge clk)
    if (reset)
      bus_request <= 1'b0;
    else if (issue)
      bus_request <= 1'b1;
    else if (bus_done)
      bus_request <= 1'b0;

  always_ff @(posedge clk)
    if (issue) begin
      bus_write      <= head[63];
      bus_address    <= head[62:32];
      bus_write_data <= head[31:0];
    end

  // ==========================================================================
  // WRITE and STORE
  // ==========================================================================
  // Read data is returned only by a read that ends OK
  assign buffer_write = bus_done;
  assign buffer_data  = {bus_status,
                         (bus_write || bus_status != STATUS_OK) ? 32'd0 : bus_read_data};

  assign written = {1'b0, buffer_address} + 1'b1;

  always_ff @(posedge clk)
    if (step == CHECK && carry_out)
      buffer_address <= '0;
    else if (bus_done)
      buffer_address <= written[5:0];

  always_ff @(posedge clk)
    if (reset)
      store <= 1'b0;
    else
      store <= bus_done && written == count;

  assign start_response = store || (step == CHECK && answer);
  assign start_arp      = step == HEAD_IP && pop && arp;

endmodule
