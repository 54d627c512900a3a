// ============================================================================
// mac_transmit.sv : response and ARP reply frames, RGMII transmit
// ============================================================================
module mac_transmit
  import host_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4F_4C_31_54_00,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_01_0A
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start_response,
  input  logic        start_arp,
  output logic        frame_active,
  output logic        response_active,

  input  logic [47:0] destination_mac,
  input  logic [31:0] destination_ip,
  input  logic [15:0] destination_port,
  input  logic [15:0] identifier,
  input  logic [6:0]  count,

  output logic [5:0]  read_address,
  input  logic [34:0] read_word,

  output logic [7:0]  tx_data,
  output logic [1:0]  tx_ctl_ddr
);

  localparam int GAP_CYCLES = 12;

  // Constant words of the IPv4 header: version and length, flags (DF),
  // TTL 64 and UDP, source address
  localparam logic [15:0] HEADER_SUM =
    ones_add(ones_add(ones_add(16'h4500, 16'h4000), ones_add(16'h4011, IP_ADDRESS[31:16])),
             IP_ADDRESS[15:0]);

  // ==========================================================================
  // Frame sequence
  // ==========================================================================
  // The frame byte k is at position k + 14, which puts the preamble at 6 to
  // 13 and the first access word of a response at 64.
  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, FCS} state_t;
  state_t     state;
  logic       pending, arp, busy, accept, draining;
  logic [9:0] position;
  logic [1:0] fcs_index;
  logic [3:0] gap;
  logic [6:0] words;
  logic       last_data, data_done, body_last, header, padded;

  // A start is taken only while no frame is pending or under way, so the
  // frame type never changes after it is taken
  assign busy   = pending || state != IDLE;
  assign accept = (start_response || start_arp) && !busy;

  // Both cover the output pipeline as well and fall in the cycle after the
  // last FCS byte is on tx_data. A request waiting at CHECK then cannot start
  // before an eth_tx reset that cuts the last bytes of the frame.
  always_ff @(posedge clk)
    if (reset) begin
      frame_active    <= 1'b0;
      response_active <= 1'b0;
    end else begin
      frame_active    <= accept || busy || draining;
      response_active <= accept ? !start_arp : (busy || draining) && !arp;
    end

  assign last_data = !arp && !header && position[2:0] == 3'd7 && words == count;
  assign body_last = padded && (arp || data_done || last_data);
  assign header    = position[9:6] == '0;

  // A reset starts a full gap, because it may have cut a frame on tx_data
  always_ff @(posedge clk)
    if (reset) begin
      state     <= IDLE;
      pending   <= 1'b0;
      arp       <= 1'b0;
      gap       <= 4'(GAP_CYCLES);
      position  <= '0;
      fcs_index <= '0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
        arp     <= start_arp;
      end
      if (gap != '0)
        gap <= gap - 1'b1;

      case (state)
        IDLE:
          if (pending && gap == '0) begin
            pending  <= 1'b0;
            position <= 10'd6;
            state    <= PREAMBLE;
          end
        PREAMBLE: begin
          position <= position + 1'b1;
          if (position == 10'd13)
            state <= BODY;
        end
        BODY: begin
          position <= position + 1'b1;
          if (body_last) begin
            fcs_index <= '0;
            state     <= FCS;
          end
        end
        default: begin
          fcs_index <= fcs_index + 1'b1;
          if (fcs_index == 2'd3) begin
            gap   <= 4'(GAP_CYCLES);
            state <= IDLE;
          end
        end
      endcase
    end

  // padded is set from frame byte 60 on, the end of the shortest frame
  always_ff @(posedge clk)
    if (state == PREAMBLE) begin
      data_done <= 1'b0;
      padded    <= 1'b0;
    end else begin
      if (last_data)
        data_done <= 1'b1;
      if (position == 10'd72)
        padded <= 1'b1;
    end

  // The buffer word follows its address by two cycles and is used a cycle
  // after its position, so the address moves two bytes ahead of each word.
  // In the last byte of word j, words is j + 1.
  always_ff @(posedge clk)
    if (state != BODY)
      words <= '0;
    else if (!header && position[2:0] == 3'd6)
      words <= words + 1'b1;

  assign read_address = words[5:0];

`ifndef SYNTHESIS
  // Start checks
  always_ff @(posedge clk)
    if (!reset) begin
      assert (!(start_response && start_arp))
        else $error("mac_transmit: response and ARP reply started together");
      assert (!(start_response || start_arp) || !busy)
        else $error("mac_transmit: start while a frame is pending or under way");
    end
`endif

  // ==========================================================================
  // IPv4 header checksum
  // ==========================================================================
  // Summed during the preamble. The carry of each step is added in the next,
  // and positions 10 to 13 add only carries.
  logic [15:0] ip_length, udp_length, operand;
  logic [16:0] sum;
  logic [15:0] checksum;

  assign ip_length  = {6'd0, count + 7'd4, 3'b100};
  assign udp_length = {6'd0, count + 7'd2, 3'b000};
  assign checksum   = ~sum[15:0];

  always_comb
    case (position[3:0])
      4'd6:    operand = HEADER_SUM;
      4'd7:    operand = ip_length;
      4'd8:    operand = destination_ip[31:16];
      4'd9:    operand = destination_ip[15:0];
      default: operand = '0;
    endcase

  always_ff @(posedge clk)
    if (state == IDLE)
      sum <= '0;
    else if (state == PREAMBLE)
      sum <= {1'b0, sum[15:0]} + {1'b0, operand} + 17'(sum[16]);

  // ==========================================================================
  // Byte selection
  // ==========================================================================
  // Each position gives a constant byte or one of the variable bytes below.
  // The choice is registered with the position, and the byte is put
  // together from it in the next cycle.
  typedef enum int {
    MAC_0, MAC_1, MAC_2, MAC_3, MAC_4, MAC_5, IP_0, IP_1, IP_2, IP_3,
    PORT_0, PORT_1, IDENTIFIER_0, IDENTIFIER_1, CHECKSUM_0, CHECKSUM_1,
    IP_LENGTH_0, IP_LENGTH_1, UDP_LENGTH_0, UDP_LENGTH_1, COUNT,
    STATUS, DATA_0, DATA_1, DATA_2, DATA_3, SOURCES
  } source_t;

  logic [SOURCES-1:0] pick, pick_next;
  logic [7:0]         fixed, fixed_next;
  logic [7:0]         sources [SOURCES];

  function automatic logic [7:0] mac_byte(input int index);
    return MAC_ADDRESS[8 * (5 - index) +: 8];
  endfunction

  function automatic logic [7:0] ip_byte(input int index);
    return IP_ADDRESS[8 * (3 - index) +: 8];
  endfunction

  always_comb begin
    pick_next  = '0;
    fixed_next = 8'h00;
    if (state == PREAMBLE) begin
      fixed_next = position == 10'd13 ? 8'hD5 : 8'h55;
    end else if (!header) begin
      if (!arp && !data_done)
        case (position[2:0])
          3'd0:    pick_next[STATUS] = 1'b1;
          3'd4:    pick_next[DATA_0] = 1'b1;
          3'd5:    pick_next[DATA_1] = 1'b1;
          3'd6:    pick_next[DATA_2] = 1'b1;
          3'd7:    pick_next[DATA_3] = 1'b1;
          default: ;
        endcase
    end else begin
      case (position[5:0])
        6'd14:   pick_next[MAC_0] = 1'b1;
        6'd15:   pick_next[MAC_1] = 1'b1;
        6'd16:   pick_next[MAC_2] = 1'b1;
        6'd17:   pick_next[MAC_3] = 1'b1;
        6'd18:   pick_next[MAC_4] = 1'b1;
        6'd19:   pick_next[MAC_5] = 1'b1;
        6'd20:   fixed_next = mac_byte(0);
        6'd21:   fixed_next = mac_byte(1);
        6'd22:   fixed_next = mac_byte(2);
        6'd23:   fixed_next = mac_byte(3);
        6'd24:   fixed_next = mac_byte(4);
        6'd25:   fixed_next = mac_byte(5);
        6'd26:   fixed_next = 8'h08;
        6'd27:   fixed_next = arp ? 8'h06 : 8'h00;
        default: ;
      endcase

      // ARP reply
      if (arp)
        case (position[5:0])
          6'd29:   fixed_next = 8'h01;
          6'd30:   fixed_next = 8'h08;
          6'd32:   fixed_next = 8'h06;
          6'd33:   fixed_next = 8'h04;
          6'd35:   fixed_next = 8'h02;
          6'd36:   fixed_next = mac_byte(0);
          6'd37:   fixed_next = mac_byte(1);
          6'd38:   fixed_next = mac_byte(2);
          6'd39:   fixed_next = mac_byte(3);
          6'd40:   fixed_next = mac_byte(4);
          6'd41:   fixed_next = mac_byte(5);
          6'd42:   fixed_next = ip_byte(0);
          6'd43:   fixed_next = ip_byte(1);
          6'd44:   fixed_next = ip_byte(2);
          6'd45:   fixed_next = ip_byte(3);
          6'd46:   pick_next[MAC_0] = 1'b1;
          6'd47:   pick_next[MAC_1] = 1'b1;
          6'd48:   pick_next[MAC_2] = 1'b1;
          6'd49:   pick_next[MAC_3] = 1'b1;
          6'd50:   pick_next[MAC_4] = 1'b1;
          6'd51:   pick_next[MAC_5] = 1'b1;
          6'd52:   pick_next[IP_0] = 1'b1;
          6'd53:   pick_next[IP_1] = 1'b1;
          6'd54:   pick_next[IP_2] = 1'b1;
          6'd55:   pick_next[IP_3] = 1'b1;
          default: ;
        endcase

      // IPv4, UDP and response header
      else
        case (position[5:0])
          6'd28:   fixed_next = 8'h45;
          6'd30:   pick_next[IP_LENGTH_0] = 1'b1;
          6'd31:   pick_next[IP_LENGTH_1] = 1'b1;
          6'd34:   fixed_next = 8'h40;
          6'd36:   fixed_next = 8'h40;
          6'd37:   fixed_next = 8'h11;
          6'd38:   pick_next[CHECKSUM_0] = 1'b1;
          6'd39:   pick_next[CHECKSUM_1] = 1'b1;
          6'd40:   fixed_next = ip_byte(0);
          6'd41:   fixed_next = ip_byte(1);
          6'd42:   fixed_next = ip_byte(2);
          6'd43:   fixed_next = ip_byte(3);
          6'd44:   pick_next[IP_0] = 1'b1;
          6'd45:   pick_next[IP_1] = 1'b1;
          6'd46:   pick_next[IP_2] = 1'b1;
          6'd47:   pick_next[IP_3] = 1'b1;
          6'd48:   fixed_next = HOST_PORT[15:8];
          6'd49:   fixed_next = HOST_PORT[7:0];
          6'd50:   pick_next[PORT_0] = 1'b1;
          6'd51:   pick_next[PORT_1] = 1'b1;
          6'd52:   pick_next[UDP_LENGTH_0] = 1'b1;
          6'd53:   pick_next[UDP_LENGTH_1] = 1'b1;
          6'd56:   fixed_next = RESPONSE_MAGIC[15:8];
          6'd57:   fixed_next = RESPONSE_MAGIC[7:0];
          6'd58:   pick_next[IDENTIFIER_0] = 1'b1;
          6'd59:   pick_next[IDENTIFIER_1] = 1'b1;
          6'd61:   pick_next[COUNT] = 1'b1;
          default: ;
        endcase
    end
  end

  always_ff @(posedge clk) begin
    pick  <= pick_next;
    fixed <= fixed_next;
  end

  assign sources[MAC_0]        = destination_mac[47:40];
  assign sources[MAC_1]        = destination_mac[39:32];
  assign sources[MAC_2]        = destination_mac[31:24];
  assign sources[MAC_3]        = destination_mac[23:16];
  assign sources[MAC_4]        = destination_mac[15:8];
  assign sources[MAC_5]        = destination_mac[7:0];
  assign sources[IP_0]         = destination_ip[31:24];
  assign sources[IP_1]         = destination_ip[23:16];
  assign sources[IP_2]         = destination_ip[15:8];
  assign sources[IP_3]         = destination_ip[7:0];
  assign sources[PORT_0]       = destination_port[15:8];
  assign sources[PORT_1]       = destination_port[7:0];
  assign sources[IDENTIFIER_0] = identifier[15:8];
  assign sources[IDENTIFIER_1] = identifier[7:0];
  assign sources[CHECKSUM_0]   = checksum[15:8];
  assign sources[CHECKSUM_1]   = checksum[7:0];
  assign sources[IP_LENGTH_0]  = ip_length[15:8];
  assign sources[IP_LENGTH_1]  = ip_length[7:0];
  assign sources[UDP_LENGTH_0] = udp_length[15:8];
  assign sources[UDP_LENGTH_1] = udp_length[7:0];
  assign sources[COUNT]        = {1'b0, count};
  assign sources[STATUS]       = {5'd0, read_word[34:32]};
  assign sources[DATA_0]       = read_word[31:24];
  assign sources[DATA_1]       = read_word[23:16];
  assign sources[DATA_2]       = read_word[15:8];
  assign sources[DATA_3]       = read_word[7:0];

  logic [7:0] body_byte;

  always_comb begin
    body_byte = fixed;
    for (int i = 0; i < SOURCES; i++)
      body_byte |= sources[i] & {8{pick[i]}};
  end

  // ==========================================================================
  // Output pipeline
  // ==========================================================================
  // The byte is registered once more before the CRC, and the FCS follows the
  // last body byte because the CRC is complete in the cycle after it.
  typedef enum logic [1:0] {SYMBOL_IDLE, SYMBOL_PREAMBLE, SYMBOL_BODY, SYMBOL_FCS} symbol_t;
  symbol_t     chosen, symbol;
  logic [1:0]  chosen_fcs, symbol_fcs;
  logic [7:0]  symbol_byte;
  logic [31:0] crc;

  always_ff @(posedge clk)
    if (reset) begin
      chosen <= SYMBOL_IDLE;
      symbol <= SYMBOL_IDLE;
    end else begin
      case (state)
        PREAMBLE: chosen <= SYMBOL_PREAMBLE;
        BODY:     chosen <= SYMBOL_BODY;
        FCS:      chosen <= SYMBOL_FCS;
        default:  chosen <= SYMBOL_IDLE;
      endcase
      symbol <= chosen;
    end

  assign draining = chosen != SYMBOL_IDLE || symbol != SYMBOL_IDLE;

  always_ff @(posedge clk) begin
    chosen_fcs  <= fcs_index;
    symbol_fcs  <= chosen_fcs;
    symbol_byte <= body_byte;
  end

  always_ff @(posedge clk)
    if (symbol == SYMBOL_PREAMBLE)
      crc <= CRC_INIT;
    else if (symbol == SYMBOL_BODY)
      crc <= crc_byte(crc, symbol_byte);

  always_ff @(posedge clk)
    if (reset) begin
      tx_data    <= '0;
      tx_ctl_ddr <= '0;
    end else begin
      tx_data    <= symbol == SYMBOL_FCS ? ~crc[8 * symbol_fcs +: 8] :
                    symbol == SYMBOL_IDLE ? 8'h00 : symbol_byte;
      tx_ctl_ddr <= {2{symbol != SYMBOL_IDLE}};
    end

endmodule
