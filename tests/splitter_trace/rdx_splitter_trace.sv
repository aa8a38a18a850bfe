module rdx_splitter_trace #(
  localparam int FINE_WIDTH = rdx_pkg::FINE_WIDTH
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic [1:0]              scan_in,
  input logic [1:0]              scan_out,
  input logic                    west_valid,
  input logic                    west_config,
  input logic [3:0]              west_lane_valid,
  input logic [511:0]            west_data,
  input logic                    west_credit,
  input logic                    west_ready,
  input logic                    link0_valid,
  input logic [1:0]              link0_kind,
  input logic [1:0]              link0_slot_valid,
  input logic [2*FINE_WIDTH-1:0] link0_fine,
  input logic [255:0]            link0_data,
  input logic                    link0_credit,
  input logic                    link1_valid,
  input logic [1:0]              link1_kind,
  input logic [1:0]              link1_slot_valid,
  input logic [2*FINE_WIDTH-1:0] link1_fine,
  input logic [255:0]            link1_data,
  input logic                    link1_credit,
  input logic                    link2_valid,
  input logic [1:0]              link2_kind,
  input logic [1:0]              link2_slot_valid,
  input logic [2*FINE_WIDTH-1:0] link2_fine,
  input logic [255:0]            link2_data,
  input logic                    link2_credit,
  input logic                    link3_valid,
  input logic [1:0]              link3_kind,
  input logic [1:0]              link3_slot_valid,
  input logic [2*FINE_WIDTH-1:0] link3_fine,
  input logic [255:0]            link3_data,
  input logic                    link3_credit
);

  int    handle;
  int    cycle;
  int    flip_cycle;
  string path;

  // only the engine's own splitter is traced, not the bench's standalone copy
  initial begin
    handle = 0;
    cycle = 0;
    flip_cycle = -1;
    path = $sformatf("%m");
    if (path.len() >= 22 && path.substr(path.len() - 22, path.len() - 1) == "dut.u_splitter.u_trace") begin
      if ($value$plusargs("trace=%s", path)) begin
        handle = $fopen(path, "w");
      end
      void'($value$plusargs("trace_flip=%d", flip_cycle));
    end
  end

  // every port at each falling edge, in the order of the port list
  always @(negedge clk) begin
    if (handle != 0) begin
      $fwrite(handle, "%0d %h %h %h %h %h %h %h %h %h %h %h", cycle, rst_n, scan_en, scan_in, scan_out,
              west_valid, west_config, west_lane_valid, west_data, west_credit ^ (cycle == flip_cycle), west_ready,
              {link0_valid, link0_kind, link0_slot_valid});
      $fwrite(handle, " %h %h %h", link0_fine, link0_data, link0_credit);
      $fwrite(handle, " %h %h %h %h", {link1_valid, link1_kind, link1_slot_valid}, link1_fine, link1_data, link1_credit);
      $fwrite(handle, " %h %h %h %h", {link2_valid, link2_kind, link2_slot_valid}, link2_fine, link2_data, link2_credit);
      $fwrite(handle, " %h %h %h %h\n", {link3_valid, link3_kind, link3_slot_valid}, link3_fine, link3_data, link3_credit);
    end
    cycle <= cycle + 1;
  end

endmodule

bind rdx_splitter rdx_splitter_trace u_trace (.*);
