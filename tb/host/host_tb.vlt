// ============================================================================
// host_tb.vlt : eth_host signals read by the host testbench
// ============================================================================
`verilator_config

public_flat_rd -module "eth_host" -var "start_response"
public_flat_rd -module "eth_host" -var "start_arp"
public_flat_rd -module "eth_host" -var "frame_active"
