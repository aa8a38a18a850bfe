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
  output logic [63:0]             head_rank_select,
  output logic [4*FINE_WIDTH-1:0] head_fine,
  output logic [511:0]            head_data,
  output logic [3:0]              head_need_one,
  output logic [3:0]              head_need_two
);

  import rdx_pkg::GROUPS;
  import rdx_pkg::LINK_FLUSH;
  import rdx_pkg::LINK_STATUS;

  localparam int ENTRIES = 8;
  localparam int BEAT_WIDTH = 2 + 16 * GROUPS + 4 * FINE_WIDTH + 512;
  localparam int ENTRY_WIDTH = 2 * GROUPS + BEAT_WIDTH;
  localparam int STATUS_GROUP = 32 + FINE_WIDTH;
  localparam int SLICE_WIDTH = 64;
  localparam int SLICES = (ENTRY_WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  logic [3:0]             lane_match [GROUPS];
  logic [2:0]             preceding [GROUPS][4];
  logic [63:0]            radix_rank_select;
  logic [GROUPS-1:0]      radix_need_one;
  logic [GROUPS-1:0]      radix_need_two;
  logic [ENTRY_WIDTH-1:0] radix_entry;
  logic [ENTRY_WIDTH-1:0] entries [ENTRIES];
  logic [ENTRIES-1:0]     entry_clock;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRIES-1:0]     head;
  logic [ENTRIES-1:0]     head_next;
  logic [ENTRIES-1:0]     tail;
  logic                   empty;
  logic                   empty_next;
  logic                   single;
  logic                   room_ready;
  logic                   push;
  logic                   pop;

  // tuples of each group, lower lanes first
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_match[group][lane] = radix_lane_valid[lane] & (radix_coarse[2*lane +: 2] == group[1:0]);
      end
    end
  end

  // lane select of each group and rank, bit 16 * group + 4 * rank + lane. a tuple of rank r sits in lane r or
  // above, so 6 of each group's 16 selects are constant
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      preceding[group][0] = 3'd0;
      for (int lane = 1; lane < 4; lane++) begin
        preceding[group][lane] = preceding[group][lane-1] + {2'd0, lane_match[group][lane-1]};
      end
      for (int rank = 0; rank < 4; rank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          radix_rank_select[16*group + 4*rank + lane] = lane >= rank
                                                      ? lane_match[group][lane] & (preceding[group][lane] == 3'(rank))
                                                      : 1'b0;
        end
      end
    end
  end

  // words that the beat writes into each group queue
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      radix_need_one[group] = (|lane_match[group])
                            | (radix_kind == LINK_FLUSH)
                            | ((radix_kind == LINK_STATUS) & (radix_data[STATUS_GROUP +: 2] == group[1:0]));
      radix_need_two[group] = (lane_match[group][0] & lane_match[group][1] & (lane_match[group][2] | lane_match[group][3]))
                            | (lane_match[group][2] & lane_match[group][3] & (lane_match[group][0] | lane_match[group][1]));
    end
  end

  assign radix_entry = {radix_need_two, radix_need_one, radix_kind, radix_rank_select, radix_fine, radix_data};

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

  assign head_valid = radix_valid | ~empty;
  assign {head_need_two, head_need_one, head_kind, head_rank_select, head_fine, head_data} = head_entry;

  // the head leaves once every queue that it writes has room
  assign room_ready = &((~head_need_one | room_one) & (~head_need_two | room_two));
  assign beat_leaves = head_valid & room_ready;

  assign push = radix_valid & ~(empty & beat_leaves);
  assign pop = beat_leaves & ~empty;
  assign single = tail == {head[ENTRIES-2:0], head[ENTRIES-1]};
  assign head_next = pop ? {head[ENTRIES-2:0], head[ENTRIES-1]} : head;
  assign empty_next = empty ? ~push : (single & pop & ~push);

  // no overflow, since the sender holds at most 8 credits
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      head <= ENTRIES'(1);
      tail <= ENTRIES'(1);
      empty <= 1'b1;
    end else begin
      head <= head_next;
      if (push) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      empty <= empty_next;
    end
  end

  // head, passed through from the hash register while the buffer is empty. the mux selects, head & ~empty and
  // empty, are registers of their own for each 64 bits of the entry: driven from head and empty directly, each
  // select fanned out to every bit of the entry through a buffer tree that took most of the cycle. keep stops
  // synthesis from merging the copies. they are stored low-active: the library's flops give QN only, and
  // high-active selects synthesized to about 5% more cells.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_head_slice
    localparam int LOW = slice * SLICE_WIDTH;
    localparam int WIDTH = ENTRY_WIDTH - LOW < SLICE_WIDTH ? ENTRY_WIDTH - LOW : SLICE_WIDTH;

    logic [ENTRIES-1:0] head_select_entry_n;
    logic               head_select_through_n;
    logic [WIDTH-1:0]   head_part;

    (* keep *) always_ff @(posedge clk) begin
      if (!local_reset_n) begin
        head_select_entry_n <= '1;
        head_select_through_n <= 1'b0;
      end else begin
        head_select_entry_n <= ~(head_next & {ENTRIES{~empty_next}});
        head_select_through_n <= ~empty_next;
      end
    end

    always_comb begin
      head_part = radix_entry[LOW +: WIDTH] & {WIDTH{~head_select_through_n}};
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_part = head_part | (entries[entry][LOW +: WIDTH] & {WIDTH{~head_select_entry_n[entry]}});
      end
    end

    assign head_entry[LOW +: WIDTH] = head_part;
  end

endmodule
