// kept as a module through synthesis, so that no slice's chain gates merge with another's and the chain
// crosses the merge band as one bus
(* keep_hierarchy *)
module rdx_merge_queue #(
  parameter int GROUP = 0,
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH,
  localparam int PARTITION_WIDTH = 2 + FINE_WIDTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic egress_valid,
  input  logic [1:0] egress_kind,
  input  logic [3:0] egress_lane_valid,
  input  logic [FINE_WIDTH-1:0] egress_fine,
  input  logic [511:0] egress_data,
  output logic egress_credit,

  output logic line_waiting,
  output logic flush_waiting,
  input  logic line_grant,
  input  logic flush_grant,

  input  logic chain_in_valid,
  input  logic [1:0] chain_in_kind,
  input  logic [PARTITION_WIDTH-1:0] chain_in_partition,
  input  logic [3:0] chain_in_lane_valid,
  input  logic [511:0] chain_in_data,

  output logic chain_out_valid,
  output logic [1:0] chain_out_kind,
  output logic [PARTITION_WIDTH-1:0] chain_out_partition,
  output logic [3:0] chain_out_lane_valid,
  output logic [511:0] chain_out_data
);

  localparam int WORD_WIDTH = 2 + 4 + FINE_WIDTH + 512;

  logic [WORD_WIDTH-1:0] incoming;
  logic [WORD_WIDTH-1:0] entry0;
  logic [WORD_WIDTH-1:0] entry1;
  logic [WORD_WIDTH-1:0] head;
  logic [1:0] occupied;
  logic [1:0] occupied_next;
  logic [1:0] holds_flush;
  logic [1:0] holds_flush_next;
  logic [1:0] written;
  logic [1:0] removed;
  logic write_pointer;
  logic [1:0] read_select;
  logic [1:0] read_select_next;
  logic incoming_flush;
  logic pop;
  logic entry0_load;
  logic entry1_load;
  logic entry0_clk;
  logic entry1_clk;
  logic arbitration_clk;
  logic arbitration_valid;
  logic [31:0] data_valid;
  logic [1:0] arbitration_kind;
  logic [3:0] arbitration_lane_valid;
  logic [FINE_WIDTH-1:0] arbitration_fine;
  logic [511:0] arbitration_data;
  logic [1:0] beat_kind;
  logic [PARTITION_WIDTH-1:0] beat_partition;
  logic [3:0] beat_lane_valid;
  logic [511:0] beat_data;

  // two entries, written at the tail
  assign incoming = {egress_kind, egress_lane_valid, egress_fine, egress_data};
  assign entry0_load = egress_valid & !write_pointer;
  assign entry1_load = egress_valid & write_pointer;

  rdx_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(entry0_load),
    .scan_en(scan_en),
    .gated_clk(entry0_clk)
  );

  rdx_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(entry1_load),
    .scan_en(scan_en),
    .gated_clk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= incoming;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= incoming;
  end

  // head, taken by a grant; the one-hot select keeps this to one and-or gate a bit
  assign head = ({WORD_WIDTH{read_select[0]}} & entry0) | ({WORD_WIDTH{read_select[1]}} & entry1);

  // queue state
  assign pop = line_grant | flush_grant;
  assign written = {entry1_load, entry0_load};
  assign removed = {2{pop}} & read_select;
  assign occupied_next = (occupied | written) & ~removed;
  assign read_select_next = pop ? {read_select[0], read_select[1]} : read_select;
  assign incoming_flush = egress_kind == rdx_pkg::LINE_FLUSH_DONE;
  assign holds_flush_next[0] = entry0_load ? incoming_flush : holds_flush[0];
  assign holds_flush_next[1] = entry1_load ? incoming_flush : holds_flush[1];

  always_ff @(posedge clk) begin
    holds_flush <= holds_flush_next;
  end

  // the head's state goes to the arbiter straight from flip-flops, since the arbiter
  // and the grant's way back take most of the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_pointer <= 1'b0;
      read_select <= 2'b01;
      line_waiting <= 1'b0;
      flush_waiting <= 1'b0;
      egress_credit <= 1'b0;
      arbitration_valid <= 1'b0;
    end else begin
      occupied <= occupied_next;
      write_pointer <= write_pointer ^ egress_valid;
      read_select <= read_select_next;
      line_waiting <= |(occupied_next & read_select_next & ~holds_flush_next);
      flush_waiting <= |(occupied_next & read_select_next & holds_flush_next);
      egress_credit <= pop;
      arbitration_valid <= line_grant;
    end
  end

  // arbitration register, loaded only by a grant
  rdx_clock_gate u_arbitration_gate (
    .clk(clk),
    .enable(line_grant),
    .scan_en(scan_en),
    .gated_clk(arbitration_clk)
  );

  always_ff @(posedge arbitration_clk) begin
    {arbitration_kind, arbitration_lane_valid, arbitration_fine, arbitration_data} <= head;
  end

  // this group's beat, with the group number above the fine index
  assign beat_kind = {2{arbitration_valid}} & arbitration_kind;
  assign beat_partition = {PARTITION_WIDTH{arbitration_valid}} & {2'(GROUP), arbitration_fine};
  assign beat_lane_valid = {4{arbitration_valid}} & arbitration_lane_valid;

  // the data's masks take their valid from 32 copies of the register, 16 bits a copy
  for (genvar copy = 0; copy < 32; copy++) begin : g_data_valid
    rdx_merge_valid_copy u_copy (
      .clk(clk),
      .rst_n(rst_n),
      .line_grant(line_grant),
      .arbitration_valid(data_valid[copy])
    );
    assign beat_data[16*copy +: 16] = {16{data_valid[copy]}} & arbitration_data[16*copy +: 16];
  end

  // chain toward the east end: the beat joins the bus from the slices to the west. At most one
  // arbitration register is valid in a cycle, so an OR is enough.
  if (GROUP == 0) begin : g_first
    assign chain_out_valid = arbitration_valid;
    assign chain_out_kind = beat_kind;
    assign chain_out_partition = beat_partition;
    assign chain_out_lane_valid = beat_lane_valid;
    assign chain_out_data = beat_data;
  end else begin : g_next
    assign chain_out_valid = chain_in_valid | arbitration_valid;
    assign chain_out_kind = chain_in_kind | beat_kind;
    assign chain_out_partition[FINE_WIDTH-1:0] = chain_in_partition[FINE_WIDTH-1:0] | beat_partition[FINE_WIDTH-1:0];
    assign chain_out_lane_valid = chain_in_lane_valid | beat_lane_valid;
    assign chain_out_data = chain_in_data | beat_data;

    // a bit of the group number is taken from the west only where a slice there can set it, so that
    // no gate of the chain is left with a constant input once the slices are flattened
    for (genvar group_bit = 0; group_bit < 2; group_bit++) begin : g_group_bit
      if (GROUP > (1 << group_bit)) begin : g_join
        assign chain_out_partition[FINE_WIDTH+group_bit] = chain_in_partition[FINE_WIDTH+group_bit] | beat_partition[FINE_WIDTH+group_bit];
      end else begin : g_start
        assign chain_out_partition[FINE_WIDTH+group_bit] = beat_partition[FINE_WIDTH+group_bit];
      end
    end
  end

  // checks start with the first reset, since every register holds any value before it
  bit checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // the group sends only with a credit, so it never writes a held entry
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(egress_valid && occupied[write_pointer]));
      assert (!(line_grant && !line_waiting));
      assert (!(flush_grant && !flush_waiting));
      assert (!(chain_in_valid && arbitration_valid));
      assert (data_valid == {32{arbitration_valid}});
    end
  end

endmodule
