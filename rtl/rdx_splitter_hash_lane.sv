module rdx_splitter_hash_lane #(
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH
) (
  input  logic [63:0]           key,
  input  logic [7:0]            coarse_block_hashed,
  input  logic [7:0]            coarse_block_key,
  input  logic [7:0]            coarse_offset,
  input  logic [7:0]            fine_block_hashed,
  input  logic [7:0]            fine_block_key,
  input  logic [7:0]            fine_offset,
  output logic [1:0]            coarse,
  output logic [FINE_WIDTH-1:0] fine
);

  import rdx_hash_pkg::HASH_ROWS;

  localparam int COARSE_WINDOW = 8 + 1;
  localparam int FINE_WINDOW = 8 + FINE_WIDTH - 1;

  logic [63:0]              hashed;
  logic [COARSE_WINDOW-1:0] coarse_window;
  logic [FINE_WINDOW-1:0]   fine_window;

  // product with the matrix over gf(2)
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      hashed[row] = ^(key & HASH_ROWS[64*row +: 64]);
    end
  end

  // rotate right by whole blocks of 8, taking the hash or the raw key
  always_comb begin
    for (int index = 0; index < COARSE_WINDOW; index++) begin
      coarse_window[index] = 1'b0;
      for (int block = 0; block < 8; block++) begin
        coarse_window[index] = coarse_window[index]
                             | (coarse_block_hashed[block] & hashed[(8 * block + index) % 64])
                             | (coarse_block_key[block] & key[(8 * block + index) % 64]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < FINE_WINDOW; index++) begin
      fine_window[index] = 1'b0;
      for (int block = 0; block < 8; block++) begin
        fine_window[index] = fine_window[index]
                           | (fine_block_hashed[block] & hashed[(8 * block + index) % 64])
                           | (fine_block_key[block] & key[(8 * block + index) % 64]);
      end
    end
  end

  // then by the offset inside the block
  always_comb begin
    coarse = '0;
    for (int index = 0; index < 2; index++) begin
      for (int offset = 0; offset < 8; offset++) begin
        coarse[index] = coarse[index] | (coarse_offset[offset] & coarse_window[offset + index]);
      end
    end
  end

  always_comb begin
    fine = '0;
    for (int index = 0; index < FINE_WIDTH; index++) begin
      for (int offset = 0; offset < 8; offset++) begin
        fine[index] = fine[index] | (fine_offset[offset] & fine_window[offset + index]);
      end
    end
  end

endmodule
