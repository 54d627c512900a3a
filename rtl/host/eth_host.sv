// ============================================================================
// eth_host.sv : Ethernet register host, UDP requests to the bus
// ============================================================================
module eth_host
  import host_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4F_4C_31_54_00,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_01_0A
) (
  input  logic        eth_rx_clk,
  input  logic        eth_rx_reset,
  input  logic [7:0]  rgmii_rx_data,
  input  logic [1:0]  rgmii_rx_ctl_ddr,

  input  logic        eth_tx_clk,
  input  logic        eth_tx_reset,
  output logic [7:0]  rgmii_tx_data,
  output logic [1:0]  rgmii_tx_ctl_ddr,

  // Register bus in eth_tx, one access at a time
  output logic        bus_request,
  output logic [30:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        target_claim,
  input  logic        target_done,
  input  logic [2:0]  target_status,
  input  logic [31:0] target_read_data
);

  // ==========================================================================
  // FIFO clear
  // ==========================================================================
  // Asserted only while both domains are in reset, which a board reset
  // always causes. A reset of one domain alone leaves the FIFO to the other.
  logic both_in_reset, write_clear, read_clear;

  assign both_in_reset = eth_rx_reset && eth_tx_reset;

  domain_reset fifo_write_clear (
    .clk      (eth_rx_clk),
    .reset_in (both_in_reset),
    .reset    (write_clear)
  );

  domain_reset fifo_read_clear (
    .clk      (eth_tx_clk),
    .reset_in (both_in_reset),
    .reset    (read_clear)
  );

  // ==========================================================================
  // eth_rx
  // ==========================================================================
  logic                  write_start, write, write_room, commit;
  logic [ENTRY_BITS-1:0] write_data;

  mac_receive #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS)
  ) receive (
    .clk         (eth_rx_clk),
    .reset       (eth_rx_reset),
    .rx_data     (rgmii_rx_data),
    .rx_ctl_ddr  (rgmii_rx_ctl_ddr),
    .write_start (write_start),
    .write       (write),
    .write_data  (write_data),
    .write_room  (write_room),
    .commit      (commit)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================
  logic                  head_valid, pop;
  logic [ENTRY_BITS-1:0] head;

  request_fifo fifo (
    .write_clk   (eth_rx_clk),
    .write_clear (write_clear),
    .write_start (write_start),
    .write       (write),
    .write_data  (write_data),
    .write_room  (write_room),
    .commit      (commit),
    .read_clk    (eth_tx_clk),
    .read_clear  (read_clear),
    .head_valid  (head_valid),
    .head        (head),
    .pop         (pop)
  );

  // ==========================================================================
  // eth_tx
  // ==========================================================================
  logic        issue, bus_done;
  logic [2:0]  bus_status, local_status;
  logic [31:0] bus_read_data, local_read_data;

  logic        buffer_write;
  logic [5:0]  buffer_address, read_address;
  logic [34:0] buffer_data, read_word;

  logic        start_response, start_arp, frame_active, response_active;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port, identifier;
  logic [6:0]  count;

  request_engine engine (
    .clk              (eth_tx_clk),
    .reset            (eth_tx_reset),
    .fifo_clear       (read_clear),
    .head_valid       (head_valid),
    .head             (head),
    .pop              (pop),
    .issue            (issue),
    .bus_request      (bus_request),
    .bus_address      (bus_address),
    .bus_write        (bus_write),
    .bus_write_data   (bus_write_data),
    .bus_done         (bus_done),
    .bus_status       (bus_status),
    .bus_read_data    (bus_read_data),
    .buffer_write     (buffer_write),
    .buffer_address   (buffer_address),
    .buffer_data      (buffer_data),
    .start_response   (start_response),
    .start_arp        (start_arp),
    .frame_active     (frame_active),
    .response_active  (response_active),
    .destination_mac  (destination_mac),
    .destination_ip   (destination_ip),
    .destination_port (destination_port),
    .identifier       (identifier),
    .count            (count)
  );

  // Identity registers answer every address that no target claims
  board_registers identity (
    .clk       (eth_tx_clk),
    .load      (issue),
    .address   (head[62:32]),
    .write     (head[63]),
    .status    (local_status),
    .read_data (local_read_data)
  );

  assign bus_done      = bus_request && (!target_claim || target_done);
  assign bus_status    = target_claim ? target_status : local_status;
  assign bus_read_data = target_claim ? target_read_data : local_read_data;

  response_buffer buffer (
    .clk           (eth_tx_clk),
    .write         (buffer_write),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  mac_transmit #(
    .MAC_ADDRESS (MAC_ADDRESS),
    .IP_ADDRESS  (IP_ADDRESS)
  ) transmit (
    .clk              (eth_tx_clk),
    .reset            (eth_tx_reset),
    .start_response   (start_response),
    .start_arp        (start_arp),
    .frame_active     (frame_active),
    .response_active  (response_active),
    .destination_mac  (destination_mac),
    .destination_ip   (destination_ip),
    .destination_port (destination_port),
    .identifier       (identifier),
    .count            (count),
    .read_address     (read_address),
    .read_word        (read_word),
    .tx_data          (rgmii_tx_data),
    .tx_ctl_ddr       (rgmii_tx_ctl_ddr)
  );

endmodule
