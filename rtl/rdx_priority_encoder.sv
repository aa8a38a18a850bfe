module rdx_priority_encoder #(
  parameter int WIDTH = 64,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic found,
  output logic [INDEX_WIDTH-1:0] index
);

  // level k holds WIDTH >> k nodes; each keeps the lowest request below it
  for (genvar level = 0; level <= INDEX_WIDTH; level++) begin : gen_level
    logic [(WIDTH >> level)-1:0] node_found;
    logic [(WIDTH >> level)-1:0][INDEX_WIDTH-1:0] node_index;

    if (level == 0) begin : gen_leaf
      assign node_found = request;
      assign node_index = '0;
    end else begin : gen_pair
      for (genvar node = 0; node < (WIDTH >> level); node++) begin : gen_node
        logic low_found;
        logic high_found;
        logic [INDEX_WIDTH-1:0] low_index;
        logic [INDEX_WIDTH-1:0] high_index;

        assign low_found = gen_level[level-1].node_found[2*node];
        assign high_found = gen_level[level-1].node_found[2*node+1];
        assign low_index = gen_level[level-1].node_index[2*node];
        assign high_index = gen_level[level-1].node_index[2*node+1];
        assign node_found[node] = low_found || high_found;
        assign node_index[node] = low_found ? low_index : high_index | INDEX_WIDTH'(1 << (level - 1));
      end
    end
  end

  assign found = gen_level[INDEX_WIDTH].node_found[0];
  assign index = gen_level[INDEX_WIDTH].node_index[0];

endmodule
