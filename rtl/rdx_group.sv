module rdx_group
  import rdx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // the chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,

  input  logic ingress_valid,
  input  logic [1:0] ingress_kind,
  input  logic [1:0] ingress_slot_valid,
  input  logic [2*FINE_WIDTH-1:0] ingress_fine,
  input  logic [255:0] ingress_data,
  output logic ingress_credit,

  output logic egress_valid,
  output logic [1:0] egress_kind,
  output logic [3:0] egress_lane_valid,
  output logic [FINE_WIDTH-1:0] egress_fine,
  output logic [511:0] egress_data,
  input  logic egress_credit
);

  localparam int SLOT_WIDTH = $clog2(SLOTS_PER_PARTITION) + 1;
  localparam int LINE_WIDTH = $clog2(LINES_PER_PARTITION) + 1;

  logic local_rst_n;
  logic reset;

  logic head_valid;
  logic [5:0] head_pointer;
  logic [1:0] head_kind;
  logic head_second;
  logic [1:0][FINE_WIDTH-1:0] head_fine;
  logic head_advance;
  logic fifo_read_enable;
  logic [5:0] fifo_read_address;
  logic [255:0] fifo_read_data;
  logic entry_free;

  logic [1:0][SLOT_WIDTH-1:0] lookup_slot;
  logic [1:0][SLOT_WIDTH-1:0] lookup_used;
  logic [1:0] assign_valid;
  logic [1:0][FINE_WIDTH-1:0] assign_fine;
  logic [1:0][SLOT_WIDTH-1:0] assign_slot;

  logic [3:0] window_valid;
  logic [3:0][7:0] window_address;
  logic [3:0][TUPLE_WIDTH-1:0] window_data;
  logic [3:0] window_last;
  logic window_held;
  logic [3:0] complete_valid;
  logic [3:0][FINE_WIDTH-1:0] complete_fine;

  logic stall_full;
  logic [FINE_WIDTH-1:0] stall_fine;
  logic marker_valid;
  logic [1:0] marker_kind;
  logic [FINE_WIDTH-1:0] marker_fine;
  logic marker_release;

  logic [FINE_PARTITIONS-1:0] ready;
  logic [FINE_PARTITIONS-1:0] open;
  logic [FINE_WIDTH-1:0] issue_fine;
  logic [SLOT_WIDTH-1:0] issue_slot;
  logic [LINE_WIDTH-1:0] issue_line;
  logic [23:0] issue_base;
  logic issue_ready;
  logic base_busy;
  logic update_valid;
  logic update_partial;
  logic [FINE_WIDTH-1:0] update_fine;
  logic line_read;
  logic [7:0] read_address;

  logic landing_valid;
  logic landing_line;
  logic [1:0] landing_kind;
  logic [3:0] landing_lanes;
  logic [FINE_WIDTH-1:0] landing_fine;
  logic [12:0] landing_low;
  logic [11:0] landing_high;

  logic [3:0][TUPLE_WIDTH-1:0] bank_read_data;

  assign scan_out = 2'b00;

  // local reset at the partition edge
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign reset = !local_rst_n;

  rdx_ingress_fifo u_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ingress_valid(ingress_valid),
    .ingress_kind(ingress_kind),
    .ingress_slot_valid(ingress_slot_valid),
    .ingress_fine(ingress_fine),
    .ingress_data(ingress_data),
    .ingress_credit(ingress_credit),
    .head_valid(head_valid),
    .head_pointer(head_pointer),
    .head_kind(head_kind),
    .head_second(head_second),
    .head_fine(head_fine),
    .head_advance(head_advance),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .read_data(fifo_read_data),
    .entry_free(entry_free)
  );

  rdx_write_window u_window (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_pointer(head_pointer),
    .head_kind(head_kind),
    .head_second(head_second),
    .head_fine(head_fine),
    .head_advance(head_advance),
    .read_enable(fifo_read_enable),
    .read_address(fifo_read_address),
    .read_data(fifo_read_data),
    .entry_free(entry_free),
    .lookup_slot(lookup_slot),
    .lookup_used(lookup_used),
    .assign_valid(assign_valid),
    .assign_fine(assign_fine),
    .assign_slot(assign_slot),
    .line_read(line_read),
    .update_valid(update_valid),
    .update_partial(update_partial),
    .update_fine(update_fine),
    .bank_valid(window_valid),
    .bank_address(window_address),
    .bank_data(window_data),
    .bank_last(window_last),
    .held_valid(window_held),
    .stall_full(stall_full),
    .stall_fine(stall_fine),
    .marker_valid(marker_valid),
    .marker_kind(marker_kind),
    .marker_fine(marker_fine),
    .marker_release(marker_release)
  );

  // a bank write of the fourth slot of a line completes it
  for (genvar bank = 0; bank < 4; bank++) begin : gen_complete
    assign complete_valid[bank] = window_valid[bank] && window_last[bank] && !line_read;
    assign complete_fine[bank] = window_address[bank][7:8-FINE_WIDTH];
  end

  rdx_partition_state u_state (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_fine(head_fine),
    .lookup_slot(lookup_slot),
    .lookup_used(lookup_used),
    .assign_valid(assign_valid),
    .assign_fine(assign_fine),
    .assign_slot(assign_slot),
    .complete_valid(complete_valid),
    .complete_fine(complete_fine),
    .issue_fine(issue_fine),
    .issue_slot(issue_slot),
    .issue_line(issue_line),
    .issue_base(issue_base),
    .issue_ready(issue_ready),
    .base_busy(base_busy),
    .update_valid(update_valid),
    .update_partial(update_partial),
    .update_fine(update_fine),
    .line_read(line_read),
    .ready(ready),
    .open(open)
  );

  rdx_read_scheduler u_scheduler (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .open(open),
    .issue_fine(issue_fine),
    .issue_slot(issue_slot),
    .issue_line(issue_line),
    .issue_base(issue_base),
    .issue_ready(issue_ready),
    .base_busy(base_busy),
    .update_valid(update_valid),
    .update_fine(update_fine),
    .line_read(line_read),
    .read_address(read_address),
    .bank_valid(window_valid),
    .held_valid(window_held),
    .complete_valid(complete_valid),
    .stall_full(stall_full),
    .stall_fine(stall_fine),
    .marker_valid(marker_valid),
    .marker_kind(marker_kind),
    .marker_fine(marker_fine),
    .marker_release(marker_release),
    .egress_credit(egress_credit),
    .landing_valid(landing_valid),
    .landing_line(landing_line),
    .landing_kind(landing_kind),
    .landing_lanes(landing_lanes),
    .landing_fine(landing_fine),
    .landing_low(landing_low),
    .landing_high(landing_high)
  );

  // bank array: a line read takes all four banks at one address
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    rdx_bank_ram u_ram (
      .clk(clk),
      .enable(line_read || window_valid[bank]),
      .write_enable(window_valid[bank] && !line_read),
      .address(line_read ? read_address : window_address[bank]),
      .write_data(window_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  rdx_egress_register u_egress (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .bank_data(bank_read_data),
    .landing_valid(landing_valid),
    .landing_line(landing_line),
    .landing_kind(landing_kind),
    .landing_lanes(landing_lanes),
    .landing_fine(landing_fine),
    .landing_low(landing_low),
    .landing_high(landing_high),
    .egress_valid(egress_valid),
    .egress_kind(egress_kind),
    .egress_lane_valid(egress_lane_valid),
    .egress_fine(egress_fine),
    .egress_data(egress_data)
  );

endmodule
