module rdx_splitter_west_buffer #(
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH
) (
  input  logic                    clk,
  input  logic                    local_reset_n,
  input  logic                    scan_en,
  input  logic                    radix_valid,
  input  logic [1:0]              radix_kind,
  input  logic [3:0]              radix_lane_valid,
  input  logic [7:0]              radix_coarse,
  input  logic [4*FINE_WIDTH-1:0] radix_fine,
  input  logic [511:0]            radix_data,
  input  logic [3:0]              room_one,
  input  logic [3:0]              room_two,
  output logic                    head_valid,
  output logic                    beat_leaves,
  output logic [1:0]              head_kind,
  output logic [3:0]              head_lane_valid,
  output logic [7:0]              head_coarse,
  output logic [4*FINE_WIDTH-1:0] head_fine,
  output logic [511:0]            head_data,
  output logic [3:0]              head_need_one,
  output logic [3:0]              head_need_two
);

  import rdx_pkg::GROUPS;
  import rdx_pkg::LINK_FLUSH;
  import rdx_pkg::LINK_STATUS;

  localparam int ENTRIES = 8;
  localparam int BEAT_WIDTH = 2 + 4 + 8 + 4 * FINE_WIDTH + 512;
  localparam int ENTRY_WIDTH = 2 * GROUPS + BEAT_WIDTH;
  localparam int STATUS_GROUP = 32 + FINE_WIDTH;

  logic [3:0]             lane_match [GROUPS];
  logic [GROUPS-1:0]      radix_need_one;
  logic [GROUPS-1:0]      radix_need_two;
  logic [ENTRY_WIDTH-1:0] radix_entry;
  logic [ENTRY_WIDTH-1:0] entries [ENTRIES];
  logic [ENTRIES-1:0]     entry_clock;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRIES-1:0]     head;
  logic [ENTRIES-1:0]     tail;
  logic                   empty;
  logic                   single;
  logic                   room_ready;
  logic                   push;
  logic                   pop;

  // words that the beat writes into each group queue
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_match[group][lane] = radix_lane_valid[lane] & (radix_coarse[2*lane +: 2] == group[1:0]);
      end
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      radix_need_one[group] = (|lane_match[group])
                            | (radix_kind == LINK_FLUSH)
                            | ((radix_kind == LINK_STATUS) & (radix_data[STATUS_GROUP +: 2] == group[1:0]));
      radix_need_two[group] = (lane_match[group][0] & lane_match[group][1] & (lane_match[group][2] | lane_match[group][3]))
                            | (lane_match[group][2] & lane_match[group][3] & (lane_match[group][0] | lane_match[group][1]));
    end
  end

  assign radix_entry = {radix_need_two, radix_need_one, radix_kind, radix_lane_valid, radix_coarse, radix_fine, radix_data};

  // entries, with one-hot pointers. the tail entry is always free, so it takes every valid beat, also one that
  // passes straight through an empty buffer and is never pushed: the pointers alone decide which entries hold
  // beats. the clock gate's enable thus comes from the hash register and the tail pointer only, not through the
  // queues' room check.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] stored;

    rdx_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (radix_valid & tail[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= radix_entry;
    end

    assign entries[entry] = stored;
  end

  // head, passed through from the hash register while the buffer is empty
  always_comb begin
    head_entry = radix_entry & {ENTRY_WIDTH{empty}};
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_entry = head_entry | (entries[entry] & {ENTRY_WIDTH{head[entry] & ~empty}});
    end
  end

  assign head_valid = radix_valid | ~empty;
  assign {head_need_two, head_need_one, head_kind, head_lane_valid, head_coarse, head_fine, head_data} = head_entry;

  // the head leaves once every queue that it writes has room
  assign room_ready = &((~head_need_one | room_one) & (~head_need_two | room_two));
  assign beat_leaves = head_valid & room_ready;

  assign push = radix_valid & ~(empty & beat_leaves);
  assign pop = beat_leaves & ~empty;
  assign single = tail == {head[ENTRIES-2:0], head[ENTRIES-1]};

  // no overflow, since the sender holds at most 8 credits
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      empty <= 1'b1;
    end else begin
      if (pop) begin
        head <= {head[ENTRIES-2:0], head[ENTRIES-1]};
      end
      if (push) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      empty <= empty ? ~push : (single & pop & ~push);
    end
  end

endmodule
