module latency_tb;

  import fritzlar_rdx_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [11:0] scan_in;
  wire [11:0] scan_out;
  logic west_valid;
  logic west_config;
  logic [3:0] west_lane_valid;
  logic [511:0] west_data;
  wire west_credit;
  wire west_ready;
  wire east_valid;
  wire [1:0] east_kind;
  wire [9:0] east_partition;
  wire [3:0] east_lane_valid;
  wire [511:0] east_data;
  logic east_credit;
  wire east_ready;

  fritzlar_rdx dut (
    .clk,
    .rst_n,
    .scan_en,
    .scan_in,
    .scan_out,
    .west_valid,
    .west_config,
    .west_lane_valid,
    .west_data,
    .west_credit,
    .west_ready,
    .east_valid,
    .east_kind,
    .east_partition,
    .east_lane_valid,
    .east_data,
    .east_credit,
    .east_ready
  );

  // macro pins in each group, the first fifo macro's write enable and the first bank's enable and write enable
  wire [3:0] fifo_write;
  wire [3:0] bank_read;

  assign fifo_write[0] = dut.u_group0.u_fifo.gen_ram[0].u_ram.u_macro.wen_in;
  assign fifo_write[1] = dut.u_group1.u_fifo.gen_ram[0].u_ram.u_macro.wen_in;
  assign fifo_write[2] = dut.u_group2.u_fifo.gen_ram[0].u_ram.u_macro.wen_in;
  assign fifo_write[3] = dut.u_group3.u_fifo.gen_ram[0].u_ram.u_macro.wen_in;

  assign bank_read[0] = dut.u_group0.gen_bank[0].u_ram.u_macro.ce_in && !dut.u_group0.gen_bank[0].u_ram.u_macro.we_in;
  assign bank_read[1] = dut.u_group1.gen_bank[0].u_ram.u_macro.ce_in && !dut.u_group1.gen_bank[0].u_ram.u_macro.we_in;
  assign bank_read[2] = dut.u_group2.gen_bank[0].u_ram.u_macro.ce_in && !dut.u_group2.gen_bank[0].u_ram.u_macro.we_in;
  assign bank_read[3] = dut.u_group3.gen_bank[0].u_ram.u_macro.ce_in && !dut.u_group3.gen_bank[0].u_ram.u_macro.we_in;

  // rising edges so far, and a pin seen at a falling edge is taken at the next one
  longint edges;
  longint west_edge;
  longint fifo_edge [4];
  longint bank_edge [4];
  longint east_edge;
  int fifo_writes [4];
  int bank_reads [4];
  int west_credits;
  int east_grants;
  bit send;
  beat_t beat;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    for (int group = 0; group < 4; group++) begin
      if (rst_n && fifo_write[group]) begin
        fifo_writes[group]++;
        if (fifo_edge[group] < 0) begin
          fifo_edge[group] = edges + 1;
        end
      end
      if (rst_n && bank_read[group]) begin
        bank_reads[group]++;
        if (bank_edge[group] < 0) begin
          bank_edge[group] = edges + 1;
        end
      end
    end
    if (east_valid && east_edge < 0) begin
      east_edge = edges;
    end

    // eight credits when east_ready rises, then one back for each east beat
    if (east_valid) begin
      east_grants++;
    end
    east_credit = east_ready && east_grants > 0;
    if (east_credit) begin
      east_grants--;
    end

    west_valid = 0;
    if (west_ready && send && west_credits > 0) begin
      west_valid = 1;
      west_config = beat.configuration;
      west_lane_valid = beat.lane_valid;
      west_data = beat.data;
      west_credits--;
      west_edge = edges + 1;
      send = 0;
    end
    if (!west_ready) begin
      west_credits = 0;
    end else if (west_credit) begin
      west_credits++;
    end
  end

  initial begin
    stimulus source;
    int partition;
    real period_ns;
    bit failed;

    clk = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    west_valid = 0;
    west_config = 0;
    west_lane_valid = '0;
    west_data = '0;
    east_credit = 0;
    edges = 0;
    west_credits = 0;
    east_grants = EAST_BUFFER;
    send = 0;
    failed = 0;
    source = new();
    void'($urandom(7));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    fork
      forever begin
        #(period_ns * 0.5ns);
        clk = ~clk;
      end
    join_none

    fork
      begin
        repeat (5000) @(posedge clk);
        $display("LATENCY ERROR time-out");
        $finish;
      end
    join_none

    repeat (16) @(negedge clk);
    rst_n = 1;
    wait (east_ready);
    repeat (20) @(negedge clk);

    // one full line for one partition of each group in turn, with nothing else in flight
    for (int group = 0; group < 4; group++) begin
      west_edge = -1;
      east_edge = -1;
      for (int other = 0; other < 4; other++) begin
        fifo_edge[other] = -1;
        bank_edge[other] = -1;
        fifo_writes[other] = 0;
        bank_reads[other] = 0;
      end
      partition = group * FINE_PARTITIONS + $urandom_range(FINE_PARTITIONS - 1);
      source.key_mode = KEYS_PARTITION;
      source.target_partition = partition;
      @(posedge clk);
      beat = source.data(4'b1111);
      send = 1;
      repeat (100) @(posedge clk);

      if (west_edge < 0 || east_edge < 0 || fifo_edge[group] < 0 || bank_edge[group] < 0) begin
        $display("LATENCY ERROR group %0d: west edge %0d, fifo write %0d, bank read %0d, east %0d", group,
          west_edge, fifo_edge[group], bank_edge[group], east_edge);
        failed = 1;
        continue;
      end
      for (int other = 0; other < 4; other++) begin
        if (other != group && (fifo_writes[other] > 0 || bank_reads[other] > 0)) begin
          $display("LATENCY ERROR group %0d: group %0d was active too", group, other);
          failed = 1;
        end
      end
      if (fifo_writes[group] != 2 || bank_reads[group] != 1) begin
        $display("LATENCY ERROR group %0d: %0d fifo writes and %0d bank reads for one beat of four tuples", group,
          fifo_writes[group], bank_reads[group]);
        failed = 1;
      end
      $display("LATENCY group %0d ingress %0d", group, fifo_edge[group] - west_edge);
      $display("LATENCY group %0d egress %0d", group, east_edge - bank_edge[group]);
    end
    if (!failed) begin
      $display("LATENCY DONE");
    end
    $finish;
  end

endmodule
