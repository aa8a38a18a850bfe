module rdx_read_scheduler
  import rdx_pkg::*;
#(
  localparam int SLOT_WIDTH = $clog2(SLOTS_PER_PARTITION) + 1,
  localparam int LINE_WIDTH = $clog2(LINES_PER_PARTITION) + 1,
  localparam int COUNT_WIDTH = 24
) (
  input  logic clk,
  input  logic reset,

  input  logic [FINE_PARTITIONS-1:0] ready,
  input  logic [FINE_PARTITIONS-1:0] open,
  output logic [FINE_WIDTH-1:0] issue_fine,
  input  logic [SLOT_WIDTH-1:0] issue_slot,
  input  logic [LINE_WIDTH-1:0] issue_line,
  input  logic [COUNT_WIDTH-1:0] issue_base,
  input  logic issue_ready,

  output logic line_read,
  output logic [7:0] read_address,
  input  logic [3:0] bank_valid,
  input  logic [3:0] complete_valid,

  input  logic stall_full,
  input  logic [FINE_WIDTH-1:0] stall_fine,
  input  logic marker_valid,
  input  logic [1:0] marker_kind,
  input  logic [FINE_WIDTH-1:0] marker_fine,
  output logic marker_release,
  output logic flush_active,

  input  logic egress_credit,

  output logic landing_valid,
  output logic [1:0] landing_kind,
  output logic [3:0] landing_lanes,
  output logic [FINE_WIDTH-1:0] landing_fine,

  output logic word_valid,
  output logic [1:0] word_kind,
  output logic [FINE_WIDTH-1:0] word_fine,
  output logic [COUNT_WIDTH-1:0] word_count
);

  typedef enum logic [1:0] {
    ISSUE_LINE,
    ISSUE_STATUS,
    ISSUE_FLUSH_DONE
  } issue_type_t;

  logic [1:0] credits;
  logic credit_ready;
  logic [8:0] ready_lines;
  logic reads_first;

  logic issue_valid;
  issue_type_t issue_type;
  logic issue_fire;
  logic issue_load;
  logic marker_fire;

  logic status_marker;
  logic flush_drain;
  logic [FINE_PARTITIONS-1:0] candidate;
  logic [FINE_PARTITIONS-1:0] masked;
  logic pick_found;
  logic [FINE_WIDTH-1:0] pick_fine;
  logic stall_pick;
  logic inject_status;
  logic inject_flush;

  logic [SLOT_WIDTH-1:0] used;

  // merge credits, two at reset
  assign credit_ready = credits != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + {1'b0, egress_credit} - {1'b0, issue_fire};
    end
  end

  // ready lines over all partitions
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_lines <= '0;
    end else begin
      ready_lines <= ready_lines
                     + 9'(complete_valid[0]) + 9'(complete_valid[1])
                     + 9'(complete_valid[2]) + 9'(complete_valid[3])
                     - 9'(line_read && issue_ready);
    end
  end

  assign reads_first = stall_full || ready_lines > 9'd1;

  // markers in the word stage
  assign status_marker = marker_valid && marker_kind == LINK_STATUS;
  assign flush_active = marker_valid && marker_kind != LINK_STATUS;
  assign flush_drain = flush_active && bank_valid == 4'd0;

  // candidates: ready lines, and open lines once a flush has drained the window
  assign candidate = ready | (open & {FINE_PARTITIONS{flush_drain}});

  always_comb begin
    masked = candidate;
    if (issue_valid && issue_type == ISSUE_LINE) begin
      masked[issue_fine] = 1'b0;
    end
  end

  // lowest partition first
  always_comb begin
    pick_found = 1'b0;
    pick_fine = '0;
    for (int entry = FINE_PARTITIONS - 1; entry >= 0; entry--) begin
      if (masked[entry]) begin
        pick_found = 1'b1;
        pick_fine = entry[FINE_WIDTH-1:0];
      end
    end
  end

  // a partition that stalls the window goes ahead of the others
  assign stall_pick = stall_full && masked[stall_fine];

  assign inject_status = status_marker && !(issue_valid && issue_type == ISSUE_STATUS);
  assign inject_flush = flush_drain && candidate == '0 && !issue_valid;

  // issue stage
  assign line_read = issue_valid && issue_type == ISSUE_LINE && credit_ready
                     && (bank_valid == 4'd0 || reads_first);
  assign marker_fire = issue_valid && issue_type != ISSUE_LINE && credit_ready && !landing_valid;
  assign issue_fire = line_read || marker_fire;
  assign issue_load = !issue_valid || issue_fire;
  assign marker_release = marker_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= inject_status || inject_flush || pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      if (inject_status) begin
        issue_type <= ISSUE_STATUS;
        issue_fine <= marker_fine;
      end else if (inject_flush) begin
        issue_type <= ISSUE_FLUSH_DONE;
        issue_fine <= pick_fine;
      end else begin
        issue_type <= ISSUE_LINE;
        issue_fine <= stall_pick ? stall_fine : pick_fine;
      end
    end
  end

  assign read_address = {issue_fine, issue_line[LINE_WIDTH-2:0]};

  // line meta data for the cycle the bank data arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= line_read;
    end
    landing_kind <= issue_ready ? LINE_FULL : LINE_PARTIAL;
    landing_lanes <= issue_ready ? 4'b1111 : {1'b0, issue_slot[1:0] == 2'd3, issue_slot[1], issue_slot[1:0] != 2'd0};
    landing_fine <= issue_fine;
  end

  // status reply and flush done word, straight into the egress register
  assign used = issue_slot - {issue_line, 2'b00};
  assign word_valid = marker_fire;
  assign word_kind = issue_type == ISSUE_STATUS ? LINE_STATUS : LINE_FLUSH_DONE;
  assign word_fine = issue_type == ISSUE_STATUS ? issue_fine : '0;
  assign word_count = issue_type == ISSUE_STATUS ? issue_base + COUNT_WIDTH'(used) : '0;

endmodule
