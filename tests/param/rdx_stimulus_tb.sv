`timescale 1ns / 1ps

module rdx_stimulus_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic west_valid = 1'b0;
  logic west_config = 1'b0;
  logic [3:0] west_lane_valid = '0;
  logic [511:0] west_data = '0;
  logic west_credit;
  logic west_ready;
  logic east_valid;
  logic [1:0] east_kind;
  logic [9:0] east_partition;
  logic [3:0] east_lane_valid;
  logic [511:0] east_data;
  logic east_credit = 1'b0;
  logic east_ready;

  fritzlar_rdx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_valid(west_valid),
    .west_config(west_config),
    .west_lane_valid(west_lane_valid),
    .west_data(west_data),
    .west_credit(west_credit),
    .west_ready(west_ready),
    .east_valid(east_valid),
    .east_kind(east_kind),
    .east_partition(east_partition),
    .east_lane_valid(east_lane_valid),
    .east_data(east_data),
    .east_credit(east_credit),
    .east_ready(east_ready)
  );

  always #0.5 clk = ~clk;

  int beats_file;
  longint cycle = 0;
  longint max_cycles = 3000000;
  int quiet_cycles = 2000;
  int east_gap_percent = 0;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;

  int west_credits = 0;
  bit west_credit_pending = 1'b0;
  int east_credits = 0;
  int east_owed = 0;
  bit east_credit_pending = 1'b0;
  longint stall_until = 0;
  longint last_beat_cycle = 0;

  bit east_ready_before = 1'b0;
  logic [1:0] held_kind = '0;
  logic [9:0] held_partition = '0;
  logic [3:0] held_lane_valid = '0;
  logic [511:0] held_data = '0;

  longint reset_low_cycle = -1;
  longint reset_high_cycle = -1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = next_random();
    end
    return value;
  endfunction

  task automatic error(string text);
    $fdisplay(beats_file, "E %0d %s", cycle, text);
    errors++;
  endtask

  task automatic drive_idle();
    west_valid = 1'b0;
    west_config = next_random() % 2;
    west_lane_valid = next_random() % 16;
    west_data = noise();
  endtask

  // inputs are driven and outputs sampled at the falling edge, so that the next rising
  // edge sees exactly the values read and written here
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (cycle > max_cycles) begin
      error("watchdog: traffic did not drain");
      $fclose(beats_file);
      $finish;
    end

    // west credits
    if (west_credit_pending) begin
      west_credits++;
    end
    if (!west_ready) begin
      west_credits = 0;
    end
    west_credit_pending = west_credit && west_ready;
    if (west_credit && !west_ready) begin
      error("west_credit high while west_ready low");
    end
    if (west_credits + int'(west_credit_pending) > 8) begin
      error("more than 8 west credits granted");
    end

    // reset timing
    if (west_ready !== east_ready) begin
      error("west_ready and east_ready differ");
    end
    if (reset_low_cycle >= 0 && cycle - reset_low_cycle == 7 && east_ready) begin
      error("ready still high 6 edges after rst_n sampled low");
    end
    if (reset_high_cycle >= 0 && cycle - reset_high_cycle == 9 && !east_ready) begin
      error("ready still low 8 edges after rst_n sampled high");
    end

    // east beats
    if (east_ready_before && !east_ready) begin
      $fdisplay(beats_file, "R %0d", cycle);
    end
    if (east_valid) begin
      if (!east_ready) begin
        error("east_valid high while east_ready low");
      end
      if (east_credits == 0) begin
        error("east beat sent without a credit");
      end
      east_credits--;
      east_owed++;
      last_beat_cycle = cycle;
      $fdisplay(beats_file, "B %0d %0h %0h %0h %0h", cycle, east_kind, east_partition, east_lane_valid,
                east_data);
      held_kind = east_kind;
      held_partition = east_partition;
      held_lane_valid = east_lane_valid;
      held_data = east_data;
    end else if (east_ready && !east_ready_before) begin
      if (east_kind != 0 || east_partition != 0 || east_lane_valid != 0 || east_data != 0) begin
        error("east outputs not zero after reset");
      end
      held_kind = '0;
      held_partition = '0;
      held_lane_valid = '0;
      held_data = '0;
    end else if (east_ready) begin
      if (east_kind != held_kind || east_partition != held_partition || east_lane_valid != held_lane_valid
          || east_data != held_data) begin
        error("east outputs changed without east_valid");
      end
    end
    east_ready_before = east_ready;

    // downstream credits, noise while east_ready is low since those pulses are ignored
    if (east_credit_pending) begin
      east_credits++;
    end
    east_credit_pending = 1'b0;
    if (!east_ready) begin
      east_credits = 0;
      east_owed = 8;
      east_credit = next_random() % 2;
    end else if (east_owed > 0 && cycle >= stall_until && next_random() % 100 >= east_gap_percent) begin
      east_credit = 1'b1;
      east_owed--;
      east_credit_pending = 1'b1;
    end else begin
      east_credit = 1'b0;
    end
  endtask

  task automatic send(logic config_beat, logic [3:0] lane_valid, logic [511:0] data);
    while (west_credits == 0) begin
      tick();
    end
    west_valid = 1'b1;
    west_config = config_beat;
    west_lane_valid = lane_valid;
    west_data = data;
    west_credits--;
    tick();
    drive_idle();
  endtask

  initial begin
    string stimulus_path;
    string beats_path;
    string code;
    int stimulus_file;
    int count;
    logic [3:0] lane_valid;
    logic [511:0] data;
    int cycles;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("beats=%s", beats_path)) begin
      $display("usage: +stimulus=FILE +beats=FILE [+seed=N] [+east_gap_percent=N] [+max_cycles=N] [+quiet_cycles=N]");
      $finish;
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    void'($value$plusargs("east_gap_percent=%d", east_gap_percent));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'h9e37_79b9 + 1;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    beats_file = $fopen(beats_path, "w");
    if (stimulus_file == 0 || beats_file == 0) begin
      $display("cannot open %s or %s", stimulus_path, beats_path);
      $finish;
    end

    // power-up reset, for the shortest time allowed
    drive_idle();
    rst_n = 1'b0;
    repeat (8) tick();
    rst_n = 1'b1;
    reset_high_cycle = cycle;

    while (!$feof(stimulus_file)) begin
      count = $fscanf(stimulus_file, "%s", code);
      if (count != 1) begin
        break;
      end
      if (code == "D" || code == "C") begin
        count = $fscanf(stimulus_file, "%h %h", lane_valid, data);
        send(code == "C", lane_valid, data);
      end else begin
        count = $fscanf(stimulus_file, "%d", cycles);
        if (code == "W") begin
          repeat (cycles) tick();
        end else if (code == "S") begin
          stall_until = cycle + cycles;
        end else if (code == "R") begin
          rst_n = 1'b0;
          reset_low_cycle = cycle;
          reset_high_cycle = -1;
          repeat (cycles) tick();
          rst_n = 1'b1;
          reset_high_cycle = cycle;
          reset_low_cycle = -1;
        end else begin
          error({"unknown stimulus line ", code});
          count = 0;
        end
      end
      if (count != 1 && count != 2) begin
        error("unreadable stimulus line");
        break;
      end
    end

    // drain: the east port stays quiet for a while once every stall is over
    if (last_beat_cycle < stall_until) begin
      last_beat_cycle = stall_until;
    end
    if (last_beat_cycle < cycle) begin
      last_beat_cycle = cycle;
    end
    while (cycle - last_beat_cycle < quiet_cycles) begin
      tick();
    end
    $fdisplay(beats_file, "END %0d", cycle);
    $fclose(beats_file);
    $display("%0d cycles, %0d protocol errors", cycle, errors);
    $finish;
  end

endmodule
