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
  output logic [1:0][SLOT_WIDTH-1:0] lookup_used,

  input  logic [1:0] assign_valid,
  input  logic [1:0][FINE_WIDTH-1:0] assign_fine,
  input  logic [1:0][SLOT_WIDTH-1:0] assign_slot,

  input  logic [3:0] complete_valid,
  input  logic [3:0][FINE_WIDTH-1:0] complete_fine,

  input  logic [FINE_WIDTH-1:0] issue_fine,
  output logic [SLOT_WIDTH-1:0] issue_slot,
  output logic [LINE_WIDTH-1:0] issue_line,
  output logic [COUNT_WIDTH-1:0] issue_base,
  output logic issue_ready,
  output logic base_busy,
  output logic update_valid,
  output logic update_partial,
  output logic [FINE_WIDTH-1:0] update_fine,
  input  logic line_read,

  output logic [FINE_PARTITIONS-1:0] ready,
  output logic [FINE_PARTITIONS-1:0] open
);

  // per partition: next slot to assign, lines written complete, lines read, and the
  // count of tuples in lines already read; count = base + slots assigned - slots read
  logic [SLOT_WIDTH-1:0] slot [FINE_PARTITIONS];
  logic [SLOT_WIDTH-1:0] used [FINE_PARTITIONS];
  logic [LINE_WIDTH-1:0] done [FINE_PARTITIONS];
  logic [LINE_WIDTH-1:0] line [FINE_PARTITIONS];
  logic [COUNT_WIDTH-1:0] base [FINE_PARTITIONS];

  logic partial;
  logic [LINE_WIDTH-1:0] update_line;
  logic first_valid;
  logic [FINE_WIDTH-1:0] first_fine;
  logic [SLOT_WIDTH-1:0] first_slot;

  logic [COUNT_WIDTH-1:0] update_base;
  logic [2:0] update_add;
  logic update_clk;
  logic write_valid;
  logic [FINE_WIDTH-1:0] write_fine;
  logic [COUNT_WIDTH-1:0] write_base;
  logic write_clk;

  // lookups
  for (genvar port = 0; port < 2; port++) begin : gen_lookup
    assign lookup_slot[port] = slot[lookup_fine[port]];
    assign lookup_used[port] = used[lookup_fine[port]];
  end

  assign issue_slot = slot[issue_fine];
  assign issue_line = line[issue_fine];
  assign issue_ready = ready[issue_fine];

  // a line read updates the state one edge later, from the update register; the
  // scheduler reads no partition that is still there, and the window waits for it
  rdx_clock_gate u_update_gate (
    .clk(clk),
    .enable(line_read),
    .scan_en(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_fine <= issue_fine;
    update_partial <= !issue_ready;
    update_line <= issue_line + 1'b1;
    update_base <= base[issue_fine];
    update_add <= issue_ready ? 3'd4 : {1'b0, issue_slot[1:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      update_valid <= line_read;
      write_valid <= update_valid;
    end
  end

  // a partial line moves the slot pointer to the next line; it is read only during a
  // flush, after the last slot assignment has been written, so it takes the first port
  assign partial = update_valid && update_partial;
  assign first_valid = partial || assign_valid[0];
  assign first_fine = partial ? update_fine : assign_fine[0];
  assign first_slot = partial ? {update_line, 2'b00} : assign_slot[0];

  // the base takes its sum one edge later again, and no status is sent meanwhile
  rdx_clock_gate u_write_gate (
    .clk(clk),
    .enable(update_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_fine <= update_fine;
    write_base <= update_base + COUNT_WIDTH'(update_add);
  end

  assign base_busy = update_valid || write_valid;
  assign issue_base = base[issue_fine];

  for (genvar entry = 0; entry < FINE_PARTITIONS; entry++) begin : gen_entry
    localparam int COMPLETE_BANK = (int'(bank_offset(entry)) + 3) % 4;

    logic first_hit;
    logic second_hit;
    logic read_hit;
    logic complete_hit;
    logic base_clk;
    logic [COUNT_WIDTH-1:0] base_word;

    assign first_hit = first_valid && first_fine == entry[FINE_WIDTH-1:0];
    assign second_hit = assign_valid[1] && assign_fine[1] == entry[FINE_WIDTH-1:0];
    assign read_hit = update_valid && update_fine == entry[FINE_WIDTH-1:0];

    // the fourth slot of every line of a partition lies in the same bank
    assign complete_hit = complete_valid[COMPLETE_BANK]
                          && complete_fine[COMPLETE_BANK] == entry[FINE_WIDTH-1:0];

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

    always_ff @(posedge clk) begin
      if (reset) begin
        line[entry] <= '0;
      end else if (read_hit) begin
        line[entry] <= update_line;
      end
    end

    rdx_clock_gate u_base_gate (
      .clk(clk),
      .enable(reset || (write_valid && write_fine == entry[FINE_WIDTH-1:0])),
      .scan_en(scan_en),
      .gated_clk(base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (reset) begin
        base_word <= '0;
      end else begin
        base_word <= write_base;
      end
    end

    assign base[entry] = base_word;
    assign used[entry] = slot[entry] - {line[entry], 2'b00};
    assign ready[entry] = done[entry] != line[entry];
    assign open[entry] = slot[entry][1:0] != 2'd0;
  end

endmodule
