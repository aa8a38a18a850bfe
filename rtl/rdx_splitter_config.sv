module rdx_splitter_config (
  input  logic       clk,
  input  logic       local_reset_n,
  input  logic       scan_en,
  input  logic       port_valid,
  input  logic       port_config,
  input  logic [1:0] opcode,
  input  logic [5:0] new_coarse_position,
  input  logic [5:0] new_fine_position,
  input  logic       new_hash_enable,
  output logic [1:0] beat_kind,
  output logic [7:0] coarse_block_hashed,
  output logic [7:0] coarse_block_key,
  output logic [7:0] coarse_offset,
  output logic [7:0] fine_block_hashed,
  output logic [7:0] fine_block_key,
  output logic [7:0] fine_offset
);

  import rdx_pkg::*;

  logic [5:0] coarse_position;
  logic [5:0] fine_position;
  logic       hash_enable;
  logic       changed;
  logic       set_radix;
  logic [7:0] new_coarse_block;
  logic [7:0] new_fine_block;
  logic       config_clock;

  assign set_radix = port_valid & port_config & (opcode == OPCODE_SET_RADIX);

  assign changed = (new_coarse_position != coarse_position)
                 | (new_fine_position != fine_position)
                 | (new_hash_enable != hash_enable);

  // a changed set radix flushes first
  always_comb begin
    beat_kind = LINK_TUPLES;
    if (port_config) begin
      case (opcode)
        OPCODE_SET_RADIX: beat_kind = changed ? LINK_FLUSH : LINK_TUPLES;
        OPCODE_FLUSH: beat_kind = LINK_FLUSH;
        OPCODE_STATUS: beat_kind = LINK_STATUS;
        default: beat_kind = LINK_TUPLES;
      endcase
    end
  end

  // one-hot rotations, as a block of 8 bits and an offset in it, with the block select split by hash enable
  assign new_coarse_block = 8'd1 << new_coarse_position[5:3];
  assign new_fine_block = 8'd1 << new_fine_position[5:3];

  rdx_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (set_radix | ~local_reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!local_reset_n) begin
      coarse_position <= RESET_COARSE_POSITION;
      fine_position <= RESET_FINE_POSITION;
      hash_enable <= RESET_HASH_ENABLE;
      coarse_block_hashed <= RESET_HASH_ENABLE ? 8'd1 << RESET_COARSE_POSITION[5:3] : 8'd0;
      coarse_block_key <= RESET_HASH_ENABLE ? 8'd0 : 8'd1 << RESET_COARSE_POSITION[5:3];
      coarse_offset <= 8'd1 << RESET_COARSE_POSITION[2:0];
      fine_block_hashed <= RESET_HASH_ENABLE ? 8'd1 << RESET_FINE_POSITION[5:3] : 8'd0;
      fine_block_key <= RESET_HASH_ENABLE ? 8'd0 : 8'd1 << RESET_FINE_POSITION[5:3];
      fine_offset <= 8'd1 << RESET_FINE_POSITION[2:0];
    end else begin
      coarse_position <= new_coarse_position;
      fine_position <= new_fine_position;
      hash_enable <= new_hash_enable;
      coarse_block_hashed <= new_hash_enable ? new_coarse_block : 8'd0;
      coarse_block_key <= new_hash_enable ? 8'd0 : new_coarse_block;
      coarse_offset <= 8'd1 << new_coarse_position[2:0];
      fine_block_hashed <= new_hash_enable ? new_fine_block : 8'd0;
      fine_block_key <= new_hash_enable ? 8'd0 : new_fine_block;
      fine_offset <= 8'd1 << new_fine_position[2:0];
    end
  end

endmodule
