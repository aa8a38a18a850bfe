module fritzlar_rdx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // the top chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,

  input  logic west_valid,
  input  logic west_config,
  input  logic [3:0] west_lane_valid,
  input  logic [511:0] west_data,
  output logic west_credit,
  output logic west_ready,

  output logic east_valid,
  output logic [1:0] east_kind,
  output logic [9:0] east_partition,
  output logic [3:0] east_lane_valid,
  output logic [511:0] east_data,
  input  logic east_credit,
  output logic east_ready
);

  localparam int FINE_WIDTH = rdx_pkg::FINE_WIDTH;

  logic sync_rst_n;
  logic top_rst_n;

  logic [3:0] link_valid;
  logic [3:0][1:0] link_kind;
  logic [3:0][1:0] link_slot_valid;
  logic [3:0][2*FINE_WIDTH-1:0] link_fine;
  logic [3:0][255:0] link_data;
  logic [3:0] link_credit;

  logic [3:0] line_valid;
  logic [3:0][1:0] line_kind;
  logic [3:0][3:0] line_lane_valid;
  logic [3:0][FINE_WIDTH-1:0] line_fine;
  logic [3:0][511:0] line_data;
  logic [3:0] line_credit;

  // reset
  rdx_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= sync_rst_n;
  end

  // partitions
  rdx_splitter u_splitter (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .west_valid(west_valid),
    .west_config(west_config),
    .west_lane_valid(west_lane_valid),
    .west_data(west_data),
    .west_credit(west_credit),
    .west_ready(west_ready),
    .link0_valid(link_valid[0]),
    .link0_kind(link_kind[0]),
    .link0_slot_valid(link_slot_valid[0]),
    .link0_fine(link_fine[0]),
    .link0_data(link_data[0]),
    .link0_credit(link_credit[0]),
    .link1_valid(link_valid[1]),
    .link1_kind(link_kind[1]),
    .link1_slot_valid(link_slot_valid[1]),
    .link1_fine(link_fine[1]),
    .link1_data(link_data[1]),
    .link1_credit(link_credit[1]),
    .link2_valid(link_valid[2]),
    .link2_kind(link_kind[2]),
    .link2_slot_valid(link_slot_valid[2]),
    .link2_fine(link_fine[2]),
    .link2_data(link_data[2]),
    .link2_credit(link_credit[2]),
    .link3_valid(link_valid[3]),
    .link3_kind(link_kind[3]),
    .link3_slot_valid(link_slot_valid[3]),
    .link3_fine(link_fine[3]),
    .link3_data(link_data[3]),
    .link3_credit(link_credit[3])
  );

  rdx_group u_group0 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .ingress_valid(link_valid[0]),
    .ingress_kind(link_kind[0]),
    .ingress_slot_valid(link_slot_valid[0]),
    .ingress_fine(link_fine[0]),
    .ingress_data(link_data[0]),
    .ingress_credit(link_credit[0]),
    .egress_valid(line_valid[0]),
    .egress_kind(line_kind[0]),
    .egress_lane_valid(line_lane_valid[0]),
    .egress_fine(line_fine[0]),
    .egress_data(line_data[0]),
    .egress_credit(line_credit[0])
  );

  rdx_group u_group1 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .ingress_valid(link_valid[1]),
    .ingress_kind(link_kind[1]),
    .ingress_slot_valid(link_slot_valid[1]),
    .ingress_fine(link_fine[1]),
    .ingress_data(link_data[1]),
    .ingress_credit(link_credit[1]),
    .egress_valid(line_valid[1]),
    .egress_kind(line_kind[1]),
    .egress_lane_valid(line_lane_valid[1]),
    .egress_fine(line_fine[1]),
    .egress_data(line_data[1]),
    .egress_credit(line_credit[1])
  );

  rdx_group u_group2 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .ingress_valid(link_valid[2]),
    .ingress_kind(link_kind[2]),
    .ingress_slot_valid(link_slot_valid[2]),
    .ingress_fine(link_fine[2]),
    .ingress_data(link_data[2]),
    .ingress_credit(link_credit[2]),
    .egress_valid(line_valid[2]),
    .egress_kind(line_kind[2]),
    .egress_lane_valid(line_lane_valid[2]),
    .egress_fine(line_fine[2]),
    .egress_data(line_data[2]),
    .egress_credit(line_credit[2])
  );

  rdx_group u_group3 (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .ingress_valid(link_valid[3]),
    .ingress_kind(link_kind[3]),
    .ingress_slot_valid(link_slot_valid[3]),
    .ingress_fine(link_fine[3]),
    .ingress_data(link_data[3]),
    .ingress_credit(link_credit[3]),
    .egress_valid(line_valid[3]),
    .egress_kind(line_kind[3]),
    .egress_lane_valid(line_lane_valid[3]),
    .egress_fine(line_fine[3]),
    .egress_data(line_data[3]),
    .egress_credit(line_credit[3])
  );

  // merge
  rdx_merge u_merge (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .egress_valid(line_valid),
    .egress_kind(line_kind),
    .egress_lane_valid(line_lane_valid),
    .egress_fine(line_fine),
    .egress_data(line_data),
    .egress_credit(line_credit),
    .east_valid(east_valid),
    .east_kind(east_kind),
    .east_partition(east_partition),
    .east_lane_valid(east_lane_valid),
    .east_data(east_data),
    .east_credit(east_credit),
    .east_ready(east_ready)
  );

  assign scan_out[11:10] = 2'b00;

endmodule
