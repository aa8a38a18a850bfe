module rdx_write_window
  import rdx_pkg::*;
#(
  localparam int SLOT_WIDTH = $clog2(SLOTS_PER_PARTITION) + 1,
  localparam int LINE_WIDTH = $clog2(LINES_PER_PARTITION) + 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic head_valid,
  input  logic [5:0] head_pointer,
  input  logic [1:0] head_kind,
  input  logic head_second,
  input  logic [1:0][FINE_WIDTH-1:0] head_fine,
  output logic head_advance,

  output logic read_enable,
  output logic [5:0] read_address,
  input  logic [1:0][TUPLE_WIDTH-1:0] read_data,
  output logic entry_free,

  input  logic [1:0][SLOT_WIDTH-1:0] lookup_slot,
  input  logic [1:0][LINE_WIDTH-1:0] lookup_line,
  output logic [1:0] assign_valid,
  output logic [1:0][FINE_WIDTH-1:0] assign_fine,
  output logic [1:0][SLOT_WIDTH-1:0] assign_slot,

  input  logic line_read,
  input  logic [FINE_WIDTH-1:0] read_fine,

  output logic [3:0] bank_valid,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][TUPLE_WIDTH-1:0] bank_data,
  output logic [3:0] bank_last,

  output logic stall_full,
  output logic [FINE_WIDTH-1:0] stall_fine,
  output logic marker_valid,
  output logic [1:0] marker_kind,
  output logic [FINE_WIDTH-1:0] marker_fine,
  input  logic marker_release
);

  // word stage: the word whose tuples take slots, with its own copies of the slot and
  // line pointers of both partitions, kept current by forwarding every update
  logic stage_valid;
  logic [5:0] stage_pointer;
  logic [1:0] stage_kind;
  logic stage_second;
  logic [1:0][FINE_WIDTH-1:0] stage_fine;
  logic [1:0] stage_done;
  logic [1:0][SLOT_WIDTH-1:0] stage_slot;
  logic [1:0][LINE_WIDTH-1:0] stage_line;
  logic stage_clk;

  logic tuples;
  logic same;
  logic [1:0] pending;
  logic [1:0][SLOT_WIDTH-1:0] slot;
  logic [1:0][SLOT_WIDTH-1:0] used;
  logic [1:0] room;
  logic [1:0][1:0] bank;
  logic [3:0] free;
  logic [1:0] take;
  logic finish;

  assign tuples = stage_kind == LINK_TUPLES;
  assign same = stage_fine[0] == stage_fine[1];
  assign pending[0] = !stage_done[0];
  assign pending[1] = stage_second && !stage_done[1];

  // slot, room and bank of each tuple
  assign slot[0] = stage_slot[0];
  assign slot[1] = (same && pending[0]) ? stage_slot[0] + 1'b1 : stage_slot[1];

  for (genvar index = 0; index < 2; index++) begin : gen_slot
    assign used[index] = slot[index] - {stage_line[index], 2'b00};
    assign room[index] = !used[index][SLOT_WIDTH-1];
    assign bank[index] = slot[index][1:0] + stage_fine[index][1:0];
  end

  // a bank register is free when empty or written this cycle
  assign free = ~bank_valid | {4{!line_read}};

  assign take[0] = stage_valid && tuples && pending[0] && room[0] && free[bank[0]];
  assign take[1] = stage_valid && tuples && pending[1] && room[1] && free[bank[1]]
                   && (stage_done[0] || take[0]) && !(take[0] && bank[1] == bank[0]);

  always_comb begin
    if (tuples) begin
      finish = (stage_done[0] || take[0]) && (!stage_second || stage_done[1] || take[1]);
    end else begin
      finish = marker_release;
    end
  end

  assign entry_free = stage_valid && finish;
  assign head_advance = head_valid && (!stage_valid || finish);

  // slot assignment, both tuples of one partition in one write
  assign assign_valid[0] = take[0];
  assign assign_fine[0] = stage_fine[0];
  assign assign_slot[0] = stage_slot[0] + ((take[1] && same) ? SLOT_WIDTH'(2) : SLOT_WIDTH'(1));
  assign assign_valid[1] = take[1] && !(take[0] && same);
  assign assign_fine[1] = stage_fine[1];
  assign assign_slot[1] = stage_slot[1] + 1'b1;

  // fifo data of the word in the stage, read again while it waits
  assign read_address = head_advance ? head_pointer : stage_pointer;
  assign read_enable = head_advance ? head_kind == LINK_TUPLES : stage_valid && tuples && !finish;

  rdx_clock_gate u_stage_gate (
    .clk(clk),
    .enable(head_advance),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pointer <= head_pointer;
    stage_kind <= head_kind;
    stage_second <= head_second;
    stage_fine <= head_fine;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_done <= '0;
    end else begin
      stage_valid <= head_advance || (stage_valid && !finish);
      stage_done <= head_advance ? 2'b00 : stage_done | take;
    end
  end

  // pointer copies: looked up when the word enters, updated by this cycle's writes
  for (genvar index = 0; index < 2; index++) begin : gen_copy
    logic [FINE_WIDTH-1:0] fine;
    logic [SLOT_WIDTH-1:0] slot_before;
    logic [LINE_WIDTH-1:0] line_before;

    assign fine = head_advance ? head_fine[index] : stage_fine[index];
    assign slot_before = head_advance ? lookup_slot[index] : stage_slot[index];
    assign line_before = head_advance ? lookup_line[index] : stage_line[index];

    always_ff @(posedge clk) begin
      if (assign_valid[0] && fine == assign_fine[0]) begin
        stage_slot[index] <= assign_slot[0];
      end else if (assign_valid[1] && fine == assign_fine[1]) begin
        stage_slot[index] <= assign_slot[1];
      end else begin
        stage_slot[index] <= slot_before;
      end
      stage_line[index] <= line_before + LINE_WIDTH'(line_read && read_fine == fine);
    end
  end

  // write window, one tuple register for each bank
  for (genvar index = 0; index < 4; index++) begin : gen_bank
    logic [1:0] load;
    logic bank_clk;
    logic [TUPLE_WIDTH-1:0] data;
    logic [7:0] address;
    logic last;

    assign load[0] = take[0] && bank[0] == index[1:0];
    assign load[1] = take[1] && bank[1] == index[1:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_valid[index] <= 1'b0;
      end else begin
        bank_valid[index] <= (|load) || (bank_valid[index] && line_read);
      end
    end

    rdx_clock_gate u_bank_gate (
      .clk(clk),
      .enable(|load),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (load[1]) begin
        data <= read_data[1];
        address <= {stage_fine[1], slot[1][SLOT_WIDTH-2:2]};
        last <= slot[1][1:0] == 2'd3;
      end else begin
        data <= read_data[0];
        address <= {stage_fine[0], slot[0][SLOT_WIDTH-2:2]};
        last <= slot[0][1:0] == 2'd3;
      end
    end

    assign bank_data[index] = data;
    assign bank_address[index] = address;
    assign bank_last[index] = last;
  end

  // stall on a full partition, seen by the scheduler one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_full <= 1'b0;
    end else begin
      stall_full <= stage_valid && tuples && (pending[0] ? !room[0] : pending[1] && !room[1]);
    end
    stall_fine <= pending[0] ? stage_fine[0] : stage_fine[1];
  end

  assign marker_valid = stage_valid && !tuples;
  assign marker_kind = stage_kind;
  assign marker_fine = stage_fine[0];

endmodule
