module rdx_read_scheduler
  import rdx_pkg::*;
#(
  localparam int SLOT_WIDTH = $clog2(SLOTS_PER_PARTITION) + 1,
  localparam int LINE_WIDTH = $clog2(LINES_PER_PARTITION) + 1,
  localparam int COUNT_WIDTH = 24
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [FINE_PARTITIONS-1:0] ready,
  input  logic [FINE_PARTITIONS-1:0] open,
  output logic [FINE_WIDTH-1:0] issue_fine,
  input  logic [SLOT_WIDTH-1:0] issue_slot,
  input  logic [LINE_WIDTH-1:0] issue_line,
  input  logic [COUNT_WIDTH-1:0] issue_base,
  input  logic issue_ready,
  input  logic base_busy,
  input  logic update_valid,
  input  logic [FINE_WIDTH-1:0] update_fine,

  output logic line_read,
  output logic [7:0] read_address,
  input  logic [3:0] bank_valid,
  input  logic held_valid,
  input  logic [3:0] complete_valid,

  input  logic stall_full,
  input  logic [FINE_WIDTH-1:0] stall_fine,
  input  logic marker_valid,
  input  logic [1:0] marker_kind,
  input  logic [FINE_WIDTH-1:0] marker_fine,
  output logic marker_release,

  input  logic egress_credit,

  output logic landing_valid,
  output logic landing_line,
  output logic [1:0] landing_kind,
  output logic [3:0] landing_lanes,
  output logic [FINE_WIDTH-1:0] landing_fine,
  output logic [COUNT_WIDTH/2:0] landing_low,
  output logic [COUNT_WIDTH/2-1:0] landing_high
);

  typedef enum logic [1:0] {
    ISSUE_LINE,
    ISSUE_STATUS,
    ISSUE_FLUSH_DONE
  } issue_type_t;

  logic [1:0] credits;
  logic [1:0] credits_next;
  logic credit_ready;
  logic [2:0] completions;
  logic [8:0] ready_lines;
  logic [8:0] ready_lines_next;
  logic ready_pair;
  logic reads_first;

  logic issue_valid;
  logic line_pending;
  issue_type_t issue_type;
  logic issue_fire;
  logic issue_load;
  logic marker_fire;

  logic status_marker;
  logic flush_active;
  logic flush_drain;
  logic [FINE_PARTITIONS-1:0] candidate;
  logic [FINE_PARTITIONS-1:0] masked;
  logic pick_found;
  logic [FINE_WIDTH-1:0] pick_fine;
  logic stall_pick;
  logic inject_status;
  logic inject_flush;
  logic status_arm;
  logic status_armed;
  logic [COUNT_WIDTH-1:0] status_base;
  logic [SLOT_WIDTH-1:0] status_used;
  logic status_clk;
  logic count_clk;

  // merge credits, two at reset
  assign credits_next = credits + {1'b0, egress_credit} - {1'b0, issue_fire};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
      credit_ready <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ready <= credits_next != 2'd0;
    end
  end

  // ready lines over all partitions, one cycle behind the writes and reads
  assign ready_lines_next = ready_lines + 9'(completions) - 9'(landing_line && landing_kind == LINE_FULL);

  always_ff @(posedge clk) begin
    if (reset) begin
      completions <= '0;
      ready_lines <= '0;
      ready_pair <= 1'b0;
    end else begin
      completions <= 3'(complete_valid[0]) + 3'(complete_valid[1])
                     + 3'(complete_valid[2]) + 3'(complete_valid[3]);
      ready_lines <= ready_lines_next;
      ready_pair <= ready_lines_next > 9'd1;
    end
  end

  assign reads_first = stall_full || ready_pair;

  // markers in the word stage
  assign status_marker = marker_valid && marker_kind == LINK_STATUS;
  assign flush_active = marker_valid && marker_kind != LINK_STATUS;
  assign flush_drain = flush_active && bank_valid == 4'd0 && !held_valid;

  // candidates: ready lines, and open lines once a flush has drained the window
  assign candidate = ready | (open & {FINE_PARTITIONS{flush_drain}});

  always_comb begin
    masked = candidate;
    if (line_pending) begin
      masked[issue_fine] = 1'b0;
    end
    if (update_valid) begin
      masked[update_fine] = 1'b0;
    end
  end

  // lowest partition first, in a tree of pairs
  rdx_priority_encoder #(
    .WIDTH(FINE_PARTITIONS)
  ) u_pick (
    .request(masked),
    .found(pick_found),
    .index(pick_fine)
  );

  // a partition that stalls the window goes ahead of the others
  assign stall_pick = stall_full && candidate[stall_fine]
                      && !(line_pending && stall_fine == issue_fine)
                      && !(update_valid && stall_fine == update_fine);

  assign inject_status = status_marker && !(issue_valid && issue_type == ISSUE_STATUS);
  assign inject_flush = flush_drain && candidate == '0 && !issue_valid;

  // issue stage
  assign line_read = line_pending && credit_ready && ((bank_valid == 4'd0 && !held_valid) || reads_first);
  // a status waits for the base updates of earlier reads, then takes its count parts
  // in one cycle and sends in a later one
  assign status_arm = issue_valid && issue_type == ISSUE_STATUS && !base_busy && !status_armed;
  assign marker_fire = issue_valid && issue_type != ISSUE_LINE && credit_ready
                       && !(issue_type == ISSUE_STATUS && !status_armed);
  assign issue_fire = line_read || marker_fire;
  assign issue_load = !issue_valid || issue_fire;
  assign marker_release = marker_fire;

  // a line in the stage is also kept as one flag, for an early read decision
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      line_pending <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= inject_status || inject_flush || pick_found;
      line_pending <= !inject_status && !inject_flush && pick_found;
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

  // the egress word of each issue, taken by the egress register one edge later
  always_ff @(posedge clk) begin
    if (reset) begin
      landing_valid <= 1'b0;
      landing_line <= 1'b0;
    end else begin
      landing_valid <= issue_fire;
      landing_line <= line_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_type != ISSUE_LINE) begin
      landing_kind <= issue_type == ISSUE_STATUS ? LINE_STATUS : LINE_FLUSH_DONE;
      landing_lanes <= 4'b0000;
    end else if (issue_ready) begin
      landing_kind <= LINE_FULL;
      landing_lanes <= 4'b1111;
    end else begin
      landing_kind <= LINE_PARTIAL;
      landing_lanes <= {1'b0, issue_slot[1:0] == 2'd3, issue_slot[1], issue_slot[1:0] != 2'd0};
    end
    landing_fine <= issue_type == ISSUE_FLUSH_DONE ? '0 : issue_fine;
  end

  // status count: base and slots in use, then the lower half of the sum with its carry,
  // and the upper half in the egress register; the flush done word keeps both at zero
  always_ff @(posedge clk) begin
    if (reset) begin
      status_armed <= 1'b0;
    end else begin
      status_armed <= status_armed ? !marker_fire : status_arm;
    end
  end

  rdx_clock_gate u_status_gate (
    .clk(clk),
    .enable(status_arm),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_base <= issue_base;
    status_used <= issue_slot - {issue_line, 2'b00};
  end

  rdx_clock_gate u_count_gate (
    .clk(clk),
    .enable(marker_fire),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (issue_type == ISSUE_STATUS) begin
      landing_low <= {1'b0, status_base[COUNT_WIDTH/2-1:0]} + (COUNT_WIDTH/2+1)'(status_used);
      landing_high <= status_base[COUNT_WIDTH-1:COUNT_WIDTH/2];
    end else begin
      landing_low <= '0;
      landing_high <= '0;
    end
  end

endmodule
