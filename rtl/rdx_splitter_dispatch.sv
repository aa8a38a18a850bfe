module rdx_splitter_dispatch #(
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH,
  localparam int WORD_WIDTH = 4 + 2 * FINE_WIDTH + 256
) (
  input  logic [1:0]              kind,
  input  logic [15:0]             select,
  input  logic [4*FINE_WIDTH-1:0] fine,
  input  logic [511:0]            data,
  input  logic                    tail_odd,
  output logic [WORD_WIDTH-1:0]   even_word,
  output logic [WORD_WIDTH-1:0]   odd_word
);

  import rdx_pkg::LINK_TUPLES;
  import rdx_pkg::LINK_STATUS;

  localparam int STATUS_FINE = 32;

  logic                  takes_first [2];
  logic [3:0]            slot_select [2][2];
  logic [1:0]            slot_valid [2];
  logic [FINE_WIDTH-1:0] slot_fine [2][2];
  logic [127:0]          slot_tuple [2][2];
  logic [1:0]            word_kind [2];
  logic                  status_read;

  // the first word goes to the bank of the queue tail and takes ranks 0 and 1, the second word goes to the other
  // bank and takes ranks 2 and 3. The lane selects are steered here so that no entry of the queue needs a mux of
  // its own.
  assign takes_first[0] = ~tail_odd;
  assign takes_first[1] = tail_odd;
  assign status_read = kind == LINK_STATUS;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      word_kind[bank] = takes_first[bank] ? kind : LINK_TUPLES;
      for (int slot = 0; slot < 2; slot++) begin
        slot_select[bank][slot] = takes_first[bank] ? select[4*slot +: 4] : select[4*(slot+2) +: 4];
        slot_valid[bank][slot] = |slot_select[bank][slot];
        slot_fine[bank][slot] = '0;
        slot_tuple[bank][slot] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          slot_fine[bank][slot] = slot_fine[bank][slot]
                                | ({FINE_WIDTH{slot_select[bank][slot][lane]}} & fine[FINE_WIDTH*lane +: FINE_WIDTH]);
          slot_tuple[bank][slot] = slot_tuple[bank][slot]
                                 | ({128{slot_select[bank][slot][lane]}} & data[128*lane +: 128]);
        end
      end

      // a status read names its fine partition in slot 0
      slot_fine[bank][0] = slot_fine[bank][0]
                         | ({FINE_WIDTH{takes_first[bank] & status_read}} & data[STATUS_FINE +: FINE_WIDTH]);
    end
  end

  assign even_word = {word_kind[0], slot_valid[0], slot_fine[0][1], slot_fine[0][0], slot_tuple[0][1], slot_tuple[0][0]};
  assign odd_word = {word_kind[1], slot_valid[1], slot_fine[1][1], slot_fine[1][0], slot_tuple[1][1], slot_tuple[1][0]};

endmodule
