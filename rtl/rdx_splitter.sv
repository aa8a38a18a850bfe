module rdx_splitter #(
  parameter int FINE_PARTITIONS = rdx_pkg::FINE_PARTITIONS,
  localparam int FINE_WIDTH = $clog2(FINE_PARTITIONS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out,

  input  logic                    west_valid,
  input  logic                    west_config,
  input  logic [3:0]              west_lane_valid,
  input  logic [511:0]            west_data,
  output logic                    west_credit,
  output logic                    west_ready,

  output logic                    link0_valid,
  output logic [1:0]              link0_kind,
  output logic [1:0]              link0_slot_valid,
  output logic [2*FINE_WIDTH-1:0] link0_fine,
  output logic [255:0]            link0_data,
  input  logic                    link0_credit,

  output logic                    link1_valid,
  output logic [1:0]              link1_kind,
  output logic [1:0]              link1_slot_valid,
  output logic [2*FINE_WIDTH-1:0] link1_fine,
  output logic [255:0]            link1_data,
  input  logic                    link1_credit,

  output logic                    link2_valid,
  output logic [1:0]              link2_kind,
  output logic [1:0]              link2_slot_valid,
  output logic [2*FINE_WIDTH-1:0] link2_fine,
  output logic [255:0]            link2_data,
  input  logic                    link2_credit,

  output logic                    link3_valid,
  output logic [1:0]              link3_kind,
  output logic [1:0]              link3_slot_valid,
  output logic [2*FINE_WIDTH-1:0] link3_fine,
  output logic [255:0]            link3_data,
  input  logic                    link3_credit
);

  localparam int GROUPS = rdx_pkg::GROUPS;
  localparam int WORD_WIDTH = 4 + 2 * FINE_WIDTH + 256;

  logic                    local_reset_n;
  logic                    ready_port;

  logic                    port_valid;
  logic                    port_config;
  logic [3:0]              port_lane_valid;
  logic [511:0]            port_data;

  logic                    radix_valid;
  logic [1:0]              radix_kind;
  logic [3:0]              radix_lane_valid;
  logic [7:0]              radix_coarse;
  logic [4*FINE_WIDTH-1:0] radix_fine;
  logic [511:0]            radix_data;

  logic                    head_valid;
  logic                    beat_leaves;
  logic [1:0]              head_kind;
  logic [63:0]             head_rank_select;
  logic [4*FINE_WIDTH-1:0] head_fine;
  logic [511:0]            head_data;
  logic [GROUPS-1:0]       head_need_one;
  logic [GROUPS-1:0]       head_need_two;

  logic [GROUPS-1:0]       room_one;
  logic [GROUPS-1:0]       room_two;

  logic [GROUPS-1:0]       link_valid;
  logic [1:0]              link_kind [GROUPS];
  logic [1:0]              link_slot_valid [GROUPS];
  logic [2*FINE_WIDTH-1:0] link_fine [GROUPS];
  logic [255:0]            link_data [GROUPS];
  logic [GROUPS-1:0]       link_credit;

  // partition reset register, and the port register of west_ready beside it. both load rst_n, and keep on both
  // stops synthesis from merging them, which would leave the port on the reset tree.
  (* keep *) always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    ready_port <= rst_n;
  end

  assign west_ready = ready_port;
  assign scan_out = '0;

  rdx_splitter_west_port u_west_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .local_reset_n   (local_reset_n),
    .west_valid      (west_valid),
    .west_config     (west_config),
    .west_lane_valid (west_lane_valid),
    .west_data       (west_data),
    .west_credit     (west_credit),
    .beat_leaves     (beat_leaves),
    .port_valid      (port_valid),
    .port_config     (port_config),
    .port_lane_valid (port_lane_valid),
    .port_data       (port_data)
  );

  rdx_splitter_hash_stage #(
    .FINE_WIDTH (FINE_WIDTH)
  ) u_hash_stage (
    .clk              (clk),
    .local_reset_n    (local_reset_n),
    .scan_en          (scan_en),
    .port_valid       (port_valid),
    .port_config      (port_config),
    .port_lane_valid  (port_lane_valid),
    .port_data        (port_data),
    .radix_valid      (radix_valid),
    .radix_kind       (radix_kind),
    .radix_lane_valid (radix_lane_valid),
    .radix_coarse     (radix_coarse),
    .radix_fine       (radix_fine),
    .radix_data       (radix_data)
  );

  rdx_splitter_west_buffer #(
    .FINE_WIDTH (FINE_WIDTH)
  ) u_west_buffer (
    .clk              (clk),
    .local_reset_n    (local_reset_n),
    .scan_en          (scan_en),
    .radix_valid      (radix_valid),
    .radix_kind       (radix_kind),
    .radix_lane_valid (radix_lane_valid),
    .radix_coarse     (radix_coarse),
    .radix_fine       (radix_fine),
    .radix_data       (radix_data),
    .room_one         (room_one),
    .room_two         (room_two),
    .head_valid       (head_valid),
    .beat_leaves      (beat_leaves),
    .head_kind        (head_kind),
    .head_rank_select (head_rank_select),
    .head_fine        (head_fine),
    .head_data        (head_data),
    .head_need_one    (head_need_one),
    .head_need_two    (head_need_two)
  );

  // one queue and link for each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WORD_WIDTH-1:0]   even_word;
    logic [WORD_WIDTH-1:0]   odd_word;
    logic [WORD_WIDTH-1:0]   head_word;
    logic                    tail_odd;
    logic                    credit_available;
    logic                    send;
    logic [1:0]              distribution_kind;
    logic [15:0]             distribution_select;
    logic [4*FINE_WIDTH-1:0] distribution_fine;
    logic [511:0]            distribution_data;
    logic                    write_one;
    logic                    write_two;

    // the beat and this group's lane selects, registered under the group
    rdx_splitter_distribution #(
      .FINE_WIDTH (FINE_WIDTH)
    ) u_distribution (
      .clk                 (clk),
      .local_reset_n       (local_reset_n),
      .scan_en             (scan_en),
      .head_valid          (head_valid),
      .beat_leaves         (beat_leaves),
      .head_kind           (head_kind),
      .head_select         (head_rank_select[16*group +: 16]),
      .head_fine           (head_fine),
      .head_data           (head_data),
      .head_need_one       (head_need_one[group]),
      .head_need_two       (head_need_two[group]),
      .distribution_kind   (distribution_kind),
      .distribution_select (distribution_select),
      .distribution_fine   (distribution_fine),
      .distribution_data   (distribution_data),
      .write_one           (write_one),
      .write_two           (write_two)
    );

    rdx_splitter_dispatch #(
      .FINE_WIDTH (FINE_WIDTH)
    ) u_dispatch (
      .kind        (distribution_kind),
      .select      (distribution_select),
      .fine        (distribution_fine),
      .data        (distribution_data),
      .tail_odd    (tail_odd),
      .even_word   (even_word),
      .odd_word    (odd_word)
    );

    rdx_splitter_word_queue #(
      .WORD_WIDTH (WORD_WIDTH)
    ) u_word_queue (
      .clk              (clk),
      .local_reset_n    (local_reset_n),
      .scan_en          (scan_en),
      .even_word        (even_word),
      .odd_word         (odd_word),
      .write_one        (write_one),
      .write_two        (write_two),
      .credit_available (credit_available),
      .tail_odd         (tail_odd),
      .send             (send),
      .head_word        (head_word),
      .room_one         (room_one[group]),
      .room_two         (room_two[group])
    );

    rdx_splitter_link_port #(
      .FINE_WIDTH (FINE_WIDTH)
    ) u_link_port (
      .clk              (clk),
      .local_reset_n    (local_reset_n),
      .scan_en          (scan_en),
      .send             (send),
      .head_word        (head_word),
      .credit_available (credit_available),
      .link_valid       (link_valid[group]),
      .link_kind        (link_kind[group]),
      .link_slot_valid  (link_slot_valid[group]),
      .link_fine        (link_fine[group]),
      .link_data        (link_data[group]),
      .link_credit      (link_credit[group])
    );
  end

  // link ports
  assign link0_valid = link_valid[0];
  assign link0_kind = link_kind[0];
  assign link0_slot_valid = link_slot_valid[0];
  assign link0_fine = link_fine[0];
  assign link0_data = link_data[0];
  assign link_credit[0] = link0_credit;

  assign link1_valid = link_valid[1];
  assign link1_kind = link_kind[1];
  assign link1_slot_valid = link_slot_valid[1];
  assign link1_fine = link_fine[1];
  assign link1_data = link_data[1];
  assign link_credit[1] = link1_credit;

  assign link2_valid = link_valid[2];
  assign link2_kind = link_kind[2];
  assign link2_slot_valid = link_slot_valid[2];
  assign link2_fine = link_fine[2];
  assign link2_data = link_data[2];
  assign link_credit[2] = link2_credit;

  assign link3_valid = link_valid[3];
  assign link3_kind = link_kind[3];
  assign link3_slot_valid = link_slot_valid[3];
  assign link3_fine = link_fine[3];
  assign link3_data = link_data[3];
  assign link_credit[3] = link3_credit;

endmodule
