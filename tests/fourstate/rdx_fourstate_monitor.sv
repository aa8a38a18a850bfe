`timescale 1ns / 1ps

// watches the ports of the stimulus testbench, a second top in the same simulation
module rdx_fourstate_monitor;

  // the spec lets the ready outputs fall 6 edges after the first edge that samples rst_n low
  localparam int READY_EDGES = 6;

  longint edges = 0;
  longint first_low_edge = -1;
  bit ready_risen = 1'b0;
  int failures = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FOURSTATE FAIL edge %0d: %s", edges, text);
    end
  endtask

  always @(posedge rdx_stimulus_tb.clk) begin
    edges++;
    if (first_low_edge < 0 && rdx_stimulus_tb.rst_n === 1'b0) begin
      first_low_edge = edges;
      $display("FOURSTATE rst_n first sampled low at edge %0d", edges);
    end
  end

  always @(negedge rdx_stimulus_tb.clk) begin
    if (first_low_edge >= 0 && edges >= first_low_edge + READY_EDGES) begin
      if ((^{rdx_stimulus_tb.west_ready, rdx_stimulus_tb.east_ready}) === 1'bx) begin
        fail($sformatf("west_ready %b east_ready %b", rdx_stimulus_tb.west_ready, rdx_stimulus_tb.east_ready));
      end
      if (rdx_stimulus_tb.west_ready !== 1'b1 && rdx_stimulus_tb.west_credit !== 1'b0) begin
        fail($sformatf("west_credit %b while west_ready is not high", rdx_stimulus_tb.west_credit));
      end
      if (rdx_stimulus_tb.east_ready !== 1'b1 && rdx_stimulus_tb.east_valid !== 1'b0) begin
        fail($sformatf("east_valid %b while east_ready is not high", rdx_stimulus_tb.east_valid));
      end
    end

    if (!ready_risen && (rdx_stimulus_tb.west_ready === 1'b1 || rdx_stimulus_tb.east_ready === 1'b1)) begin
      ready_risen = 1'b1;
      $display("FOURSTATE ready first high at edge %0d", edges);
    end
    if (ready_risen) begin
      if ((^{rdx_stimulus_tb.west_credit, rdx_stimulus_tb.west_ready, rdx_stimulus_tb.east_valid,
             rdx_stimulus_tb.east_ready, rdx_stimulus_tb.east_kind, rdx_stimulus_tb.east_lane_valid,
             rdx_stimulus_tb.east_partition}) === 1'bx) begin
        fail($sformatf("control output unknown: west_credit %b west_ready %b east_valid %b east_ready %b east_kind %b east_lane_valid %b east_partition %b",
                       rdx_stimulus_tb.west_credit, rdx_stimulus_tb.west_ready, rdx_stimulus_tb.east_valid,
                       rdx_stimulus_tb.east_ready, rdx_stimulus_tb.east_kind, rdx_stimulus_tb.east_lane_valid,
                       rdx_stimulus_tb.east_partition));
      end
      if (rdx_stimulus_tb.east_valid === 1'b1 && (^rdx_stimulus_tb.east_data) === 1'bx) begin
        fail($sformatf("east_data unknown in a beat of kind %0d partition %0d", rdx_stimulus_tb.east_kind,
                       rdx_stimulus_tb.east_partition));
      end
    end
  end

  final begin
    $display("FOURSTATE %0d failures, %0d edges", failures, edges);
  end

endmodule
