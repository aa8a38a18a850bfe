module rdx_write_window
  import rdx_pkg::*;
#(
  localparam int SLOT_WIDTH = $clog2(SLOTS_PER_PARTITION) + 1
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
  input  logic [1:0][SLOT_WIDTH-1:0] lookup_used,
  output logic [1:0] assign_valid,
  output logic [1:0][FINE_WIDTH-1:0] assign_fine,
  output logic [1:0][SLOT_WIDTH-1:0] assign_slot,

  input  logic line_read,
  input  logic update_valid,
  input  logic update_partial,
  input  logic [FINE_WIDTH-1:0] update_fine,

  output logic [3:0] bank_valid,
  output logic [3:0][7:0] bank_address,
  output logic [3:0][TUPLE_WIDTH-1:0] bank_data,
  output logic [3:0] bank_last,
  output logic held_valid,

  output logic stall_full,
  output logic [FINE_WIDTH-1:0] stall_fine,
  output logic marker_valid,
  output logic [1:0] marker_kind,
  output logic [FINE_WIDTH-1:0] marker_fine,
  input  logic marker_release
);

  // word stage: the word whose tuples take slots, with its own copies of the next slot
  // and the slots in use of both partitions
  logic stage_valid;
  logic [5:0] stage_pointer;
  logic [1:0] stage_kind;
  logic stage_second;
  logic [1:0][FINE_WIDTH-1:0] stage_fine;
  logic stage_same;
  logic stage_merged;
  logic [1:0] stage_done;
  logic [1:0][SLOT_WIDTH-1:0] stage_slot;
  logic [1:0][SLOT_WIDTH-1:0] stage_used;
  logic [1:0][1:0] stage_bank;
  logic stage_clk;

  logic tuples;
  logic same;
  logic merged;
  logic [1:0] pending;
  logic [1:0][SLOT_WIDTH-1:0] slot;
  logic [1:0] room;
  logic [1:0][1:0] bank;
  logic bank_clash;
  logic [1:0] wanted;
  logic [1:0] empty;
  logic held_empty;
  logic [1:0] held_block;
  logic held_take;
  logic [1:0] write_load;
  logic [1:0] write_park;
  logic [1:0] read_load;
  logic [1:0] read_park;
  logic [1:0] write_take;
  logic [1:0] read_take;
  logic [1:0] load;
  logic [1:0] park;
  logic write_finish;
  logic read_finish;
  logic head_free;
  logic write_stay;
  logic read_stay;
  logic [5:0] write_address;
  logic [5:0] read_stay_address;
  logic write_advance;
  logic read_advance;
  logic [1:0] take;
  logic finish;
  logic stay;
  logic [1:0] head_blocked;
  logic [1:0] claim_valid;
  logic [1:0][SLOT_WIDTH-1:0] claim_slot;

  // held tuple: the last one of a word whose bank register is taken, so that the word
  // leaves the stage; it goes to its bank register ahead of every later tuple
  logic [1:0] held_bank;
  logic [FINE_WIDTH-1:0] held_fine;
  logic [TUPLE_WIDTH-1:0] held_data;
  logic [7:0] held_address;
  logic held_last;
  logic held_clk;

  assign tuples = stage_kind == LINK_TUPLES;
  assign same = stage_same;
  assign pending[0] = !stage_done[0];
  assign pending[1] = stage_second && !stage_done[1];

  // slot 1 of the partition of a waiting slot 0 comes right after it
  assign merged = stage_merged;

  // slot, room and bank of each tuple
  assign slot[0] = stage_slot[0];
  assign slot[1] = merged ? stage_slot[0] + 1'b1 : stage_slot[1];
  assign room[0] = !stage_used[0][SLOT_WIDTH-1];
  assign room[1] = merged ? !stage_used[0][SLOT_WIDTH-1] && !(&stage_used[0][SLOT_WIDTH-2:0])
                          : !stage_used[1][SLOT_WIDTH-1];

  assign bank[0] = stage_bank[0];
  assign bank[1] = merged ? stage_bank[0] + 1'b1 : stage_bank[1];
  assign bank_clash = !merged && stage_bank[1] == stage_bank[0];

  // takes for a write cycle, when every bank register is written, and for a read
  // cycle, when only empty ones load; the read decision comes late, so it picks last.
  // a tuple that finds its bank register taken is held, if it is the word's last
  assign wanted[0] = stage_valid && tuples && pending[0] && room[0];
  assign wanted[1] = stage_valid && tuples && pending[1] && room[1];
  assign empty[0] = !bank_valid[bank[0]];
  assign empty[1] = !bank_valid[bank[1]];
  assign held_empty = !bank_valid[held_bank];

  // a held tuple is written in every write cycle; in a read cycle one that stays keeps
  // the later tuples of its partition back, so that a line's slots are written in order
  for (genvar index = 0; index < 2; index++) begin : gen_held_block
    assign held_block[index] = held_valid && (held_bank == bank[index] || (!held_empty && held_fine == stage_fine[index]));
  end

  assign write_load[0] = wanted[0] && !(held_valid && held_bank == bank[0]);
  assign write_load[1] = wanted[1] && (stage_done[0] || write_load[0]) && !(write_load[0] && bank_clash)
                         && !(held_valid && held_bank == bank[1]);
  assign write_park[0] = wanted[0] && !pending[1] && !write_load[0];
  assign write_park[1] = wanted[1] && (stage_done[0] || write_load[0]) && !write_load[1];

  assign read_load[0] = wanted[0] && empty[0] && !held_block[0];
  assign read_load[1] = wanted[1] && empty[1] && !held_block[1] && (stage_done[0] || read_load[0])
                        && !(read_load[0] && bank_clash);
  assign read_park[0] = wanted[0] && !pending[1] && !read_load[0] && (!held_valid || held_empty);
  assign read_park[1] = wanted[1] && (stage_done[0] || read_load[0]) && !read_load[1] && (!held_valid || held_empty);

  assign write_take = write_load | write_park;
  assign read_take = read_load | read_park;
  assign load = line_read ? read_load : write_load;
  assign park = line_read ? read_park : write_park;
  assign take = line_read ? read_take : write_take;
  assign held_take = held_valid && (!line_read || held_empty);

  assign write_finish = (stage_done[0] || write_take[0]) && (!stage_second || stage_done[1] || write_take[1]);
  assign read_finish = (stage_done[0] || read_take[0]) && (!stage_second || stage_done[1] || read_take[1]);
  assign finish = !tuples ? marker_release : line_read ? read_finish : write_finish;

  // a word whose partition gets a slot at this edge waits, so that its lookup sees the
  // assignment; a line read's update is forwarded instead, except a partial line's, which
  // moves the slot pointer
  for (genvar index = 0; index < 2; index++) begin : gen_blocked
    assign head_blocked[index] = (stage_valid && tuples && pending[0] && stage_fine[0] == head_fine[index])
                                 || (stage_valid && tuples && pending[1] && stage_fine[1] == head_fine[index])
                                 || (assign_valid[0] && assign_fine[0] == head_fine[index])
                                 || (assign_valid[1] && assign_fine[1] == head_fine[index])
                                 || (update_valid && update_partial && update_fine == head_fine[index]);
  end

  assign stay = stage_valid && !finish;
  assign head_free = head_valid && !(head_kind == LINK_TUPLES && (head_blocked[0] || (head_second && head_blocked[1])));
  assign write_advance = head_free && (!stage_valid || (tuples ? write_finish : marker_release));
  assign read_advance = head_free && (!stage_valid || (tuples ? read_finish : marker_release));
  assign entry_free = stage_valid && finish;
  assign head_advance = line_read ? read_advance : write_advance;

  // slot assignment, both tuples of one partition in one write, registered on the way
  // to the partition state
  assign claim_valid[0] = take[0];
  assign claim_slot[0] = (take[1] && same) ? stage_slot[0] + SLOT_WIDTH'(2) : stage_slot[0] + SLOT_WIDTH'(1);
  assign claim_valid[1] = take[1] && !(take[0] && same);
  assign claim_slot[1] = stage_slot[1] + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      assign_valid <= '0;
    end else begin
      assign_valid <= claim_valid;
    end
    assign_fine <= stage_fine;
    assign_slot <= claim_slot;
  end

  // fifo data of the word in the stage, read again while it waits; otherwise the head
  // word is read, which is harmless when it does not enter
  assign write_stay = stage_valid && (tuples ? !write_finish : !marker_release);
  assign read_stay = stage_valid && (tuples ? !read_finish : !marker_release);
  assign write_address = write_stay ? stage_pointer : head_pointer;
  assign read_stay_address = read_stay ? stage_pointer : head_pointer;
  assign read_address = line_read ? read_stay_address : write_address;
  assign read_enable = stay ? tuples : head_valid && head_kind == LINK_TUPLES;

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
    stage_same <= head_fine[0] == head_fine[1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_done <= '0;
    end else begin
      stage_valid <= head_advance || (stage_valid && !finish);
      stage_done <= head_advance ? 2'b00 : stage_done | take;
    end
    stage_merged <= head_advance ? head_fine[0] == head_fine[1] : stage_merged && !take[0];
  end

  // pointer copies: looked up when the word enters, then updated by its own
  // assignments and by the state updates of line reads; each is prepared for a write
  // cycle and for a read cycle, and the read decision picks last
  for (genvar index = 0; index < 2; index++) begin : gen_copy
    logic [1:0] write_taken;
    logic [1:0] read_taken;
    logic read_hit;
    logic head_hit;
    logic [SLOT_WIDTH-1:0] used_after_read;
    logic [SLOT_WIDTH-1:0] lookup_after_read;
    logic [2:0][SLOT_WIDTH-1:0] slot_step;
    logic [2:0][SLOT_WIDTH-1:0] used_step;
    logic [2:0][1:0] bank_step;
    logic [SLOT_WIDTH-1:0] write_slot;
    logic [SLOT_WIDTH-1:0] write_used;
    logic [1:0] write_bank;
    logic [SLOT_WIDTH-1:0] read_slot;
    logic [SLOT_WIDTH-1:0] read_used;
    logic [1:0] read_bank;

    assign write_taken = index == 0 ? {1'b0, write_take[0]} + {1'b0, write_take[1] && same}
                                    : {1'b0, write_take[1]} + {1'b0, write_take[0] && same};
    assign read_taken = index == 0 ? {1'b0, read_take[0]} + {1'b0, read_take[1] && same}
                                   : {1'b0, read_take[1]} + {1'b0, read_take[0] && same};
    assign read_hit = update_valid && update_fine == stage_fine[index];
    assign head_hit = update_valid && update_fine == head_fine[index];
    assign used_after_read = stage_used[index] - (read_hit ? SLOT_WIDTH'(4) : SLOT_WIDTH'(0));
    assign lookup_after_read = lookup_used[index] - (head_hit ? SLOT_WIDTH'(4) : SLOT_WIDTH'(0));

    for (genvar step = 0; step < 3; step++) begin : gen_step
      assign slot_step[step] = stage_slot[index] + SLOT_WIDTH'(step);
      assign used_step[step] = used_after_read + SLOT_WIDTH'(step);
      assign bank_step[step] = stage_bank[index] + 2'(step);
    end

    // the bank of the next slot is kept beside it, out of the take path
    assign write_slot = write_advance ? lookup_slot[index] : slot_step[write_taken];
    assign write_used = write_advance ? lookup_after_read : used_step[write_taken];
    assign write_bank = write_advance ? lookup_slot[index][1:0] + bank_offset(head_fine[index]) : bank_step[write_taken];
    assign read_slot = read_advance ? lookup_slot[index] : slot_step[read_taken];
    assign read_used = read_advance ? lookup_after_read : used_step[read_taken];
    assign read_bank = read_advance ? lookup_slot[index][1:0] + bank_offset(head_fine[index]) : bank_step[read_taken];

    always_ff @(posedge clk) begin
      stage_slot[index] <= line_read ? read_slot : write_slot;
      stage_used[index] <= line_read ? read_used : write_used;
      stage_bank[index] <= line_read ? read_bank : write_bank;
    end
  end

  // write window, one tuple register for each bank
  for (genvar index = 0; index < 4; index++) begin : gen_bank
    logic [2:0] bank_load;
    logic bank_clk;
    logic [TUPLE_WIDTH-1:0] data;
    logic [7:0] address;
    logic last;

    assign bank_load[0] = load[0] && bank[0] == index[1:0];
    assign bank_load[1] = load[1] && bank[1] == index[1:0];
    assign bank_load[2] = held_take && held_bank == index[1:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_valid[index] <= 1'b0;
      end else begin
        bank_valid[index] <= (|bank_load) || (bank_valid[index] && line_read);
      end
    end

    rdx_clock_gate u_bank_gate (
      .clk(clk),
      .enable(|bank_load),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    // a held tuple for this bank leaves no other tuple this bank in the cycle, and slot 0
    // goes ahead of slot 1, so the choice needs no take
    always_ff @(posedge bank_clk) begin
      if (held_valid && held_bank == index[1:0]) begin
        data <= held_data;
        address <= held_address;
        last <= held_last;
      end else if (!(pending[0] && bank[0] == index[1:0])) begin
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

  // held tuple register; only the word's last pending tuple is held
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= (|park) || (held_valid && !held_take);
    end
  end

  rdx_clock_gate u_held_gate (
    .clk(clk),
    .enable(|park),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (pending[1]) begin
      held_bank <= bank[1];
      held_fine <= stage_fine[1];
      held_data <= read_data[1];
      held_address <= {stage_fine[1], slot[1][SLOT_WIDTH-2:2]};
      held_last <= slot[1][1:0] == 2'd3;
    end else begin
      held_bank <= bank[0];
      held_fine <= stage_fine[0];
      held_data <= read_data[0];
      held_address <= {stage_fine[0], slot[0][SLOT_WIDTH-2:2]};
      held_last <= slot[0][1:0] == 2'd3;
    end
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
