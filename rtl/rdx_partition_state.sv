module rdx_partition_state
  import rdx_pkg::*;
#(
  localparam int SLOT_WIDTH = $clog2(SLOTS_PER_PARTITION) + 1,
  localparam int LINE_WIDTH = $clog2(LINES_PER_PARTITION) + 1,
  localparam int COUNT_WIDTH = 24
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [1:0][FINE_WIDTH-1:0] lookup_fine,
  output logic [1:0][SLOT_WIDTH-1:0] lookup_slot,
  output logic [1:0][LINE_WIDTH-1:0] lookup_line,

  input  logic [1:0] assign_valid,
  input  logic [1:0][FINE_WIDTH-1:0] assign_fine,
  input  logic [1:0][SLOT_WIDTH-1:0] assign_slot,

  input  logic [3:0] complete_valid,
  // fine index of a completing write without its two low bits, which the bank implies
  input  logic [3:0][FINE_WIDTH-3:0] complete_quarter,

  input  logic [FINE_WIDTH-1:0] issue_fine,
  output logic [SLOT_WIDTH-1:0] issue_slot,
  output logic [LINE_WIDTH-1:0] issue_line,
  output logic [COUNT_WIDTH-1:0] issue_base,
  output logic issue_ready,
  input  logic line_read,
  input  logic flush_active,

  output logic [FINE_PARTITIONS-1:0] ready,
  output logic [FINE_PARTITIONS-1:0] open
);

  // per partition: next slot to assign, lines written complete, lines read, and the
  // count of tuples in lines already read; count = base + slots assigned - slots read
  logic [SLOT_WIDTH-1:0] slot [FINE_PARTITIONS];
  logic [LINE_WIDTH-1:0] done [FINE_PARTITIONS];
  logic [LINE_WIDTH-1:0] line [FINE_PARTITIONS];
  logic [COUNT_WIDTH-1:0] base [FINE_PARTITIONS];

  logic partial;
  logic [LINE_WIDTH-1:0] next_line;
  logic [COUNT_WIDTH-1:0] next_base;
  logic first_valid;
  logic [FINE_WIDTH-1:0] first_fine;
  logic [SLOT_WIDTH-1:0] first_slot;

  // lookups
  for (genvar port = 0; port < 2; port++) begin : gen_lookup
    assign lookup_slot[port] = slot[lookup_fine[port]];
    assign lookup_line[port] = line[lookup_fine[port]];
  end

  assign issue_slot = slot[issue_fine];
  assign issue_line = line[issue_fine];
  assign issue_base = base[issue_fine];
  assign issue_ready = ready[issue_fine];

  // line read update
  assign partial = line_read && !issue_ready;
  assign next_line = issue_line + 1'b1;
  assign next_base = issue_base + (issue_ready ? COUNT_WIDTH'(4) : COUNT_WIDTH'(issue_slot[1:0]));

  // a partial line read moves the slot pointer to the next line; it happens only during
  // a flush, when the window assigns no slot, so it takes the first assignment port
  assign first_valid = flush_active ? partial : assign_valid[0];
  assign first_fine = flush_active ? issue_fine : assign_fine[0];
  assign first_slot = flush_active ? {next_line, 2'b00} : assign_slot[0];

  for (genvar entry = 0; entry < FINE_PARTITIONS; entry++) begin : gen_entry
    localparam int COMPLETE_BANK = (entry + 3) % 4;

    logic first_hit;
    logic second_hit;
    logic read_hit;
    logic complete_hit;
    logic read_clk;
    logic [LINE_WIDTH-1:0] line_word;
    logic [COUNT_WIDTH-1:0] base_word;

    assign first_hit = first_valid && first_fine == entry[FINE_WIDTH-1:0];
    assign second_hit = assign_valid[1] && assign_fine[1] == entry[FINE_WIDTH-1:0];
    assign read_hit = line_read && issue_fine == entry[FINE_WIDTH-1:0];

    // the fourth slot of every line of a partition lies in the same bank
    assign complete_hit = complete_valid[COMPLETE_BANK]
                          && complete_quarter[COMPLETE_BANK] == entry[FINE_WIDTH-1:2];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot[entry] <= '0;
      end else if (second_hit) begin
        slot[entry] <= assign_slot[1];
      end else if (first_hit) begin
        slot[entry] <= first_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        done[entry] <= '0;
      end else if (complete_hit || (partial && read_hit)) begin
        done[entry] <= done[entry] + 1'b1;
      end
    end

    rdx_clock_gate u_read_gate (
      .clk(clk),
      .enable(reset || read_hit),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (reset) begin
        line_word <= '0;
        base_word <= '0;
      end else begin
        line_word <= next_line;
        base_word <= next_base;
      end
    end

    assign line[entry] = line_word;
    assign base[entry] = base_word;

    assign ready[entry] = done[entry] != line[entry];
    assign open[entry] = slot[entry][1:0] != 2'd0;
  end

endmodule
