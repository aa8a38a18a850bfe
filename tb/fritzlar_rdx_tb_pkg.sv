package fritzlar_rdx_tb_pkg;

  // hash matrix rows, lowest first
  localparam logic [63:0] HASH_ROWS [64] = '{
    64'h690c66f7fb955fd3,
    64'hac70b2b44ca1f0b0,
    64'h80c89c5bf6966643,
    64'hb3d81ea0922a6328,
    64'h5307ccc4bb435029,
    64'hd0822bf3dd11db20,
    64'hd4b6946769e29bad,
    64'h69cbf9a538bf6e3c,
    64'hbffdfda1ffcbeb6b,
    64'h09eda3829caf9c47,
    64'h07d9e37a1239282c,
    64'hde79048a0e16b5d4,
    64'hf00991240815da60,
    64'hd5dee6f095771560,
    64'h86a28b43ae8d2925,
    64'habe3cdf4680e7f5c,
    64'hced862dcd7a9e9d6,
    64'h74dc8cfc22b42679,
    64'hbb803137624dbb25,
    64'ha673641e9b6486e9,
    64'hb2fb913d6bf097b3,
    64'he20d38eeb4a1bf3f,
    64'h23d1bdb717e9cc0b,
    64'h53dafce70ae87964,
    64'hbef22e68edd8e36c,
    64'h36e57a436e8d7eb1,
    64'h2e10d800d75a3aea,
    64'hbb5cf8957a32afd5,
    64'h6429f62f9d099230,
    64'hf0eec139c1d20e3e,
    64'hc66fb40b73ebf320,
    64'h80fa105f7529b81a,
    64'he12fd6e071f8251b,
    64'heab1112ae50b33ff,
    64'h97809c941f64830b,
    64'h84b63c2fb2e94578,
    64'ha46f54aecead0265,
    64'hd743cb3ab98e210c,
    64'h1e143aaee50d12cc,
    64'hfa865f965099949b,
    64'hc3f961826792bffd,
    64'h8d5563bbd3fdcd18,
    64'hd204c78f25c493f0,
    64'h0d24364ef9590ebc,
    64'h17e6976825115da7,
    64'h3dad40432f0e9645,
    64'hd2464f46f6ae8ad0,
    64'h40ba2a74a0375fc9,
    64'h8ad9d7bd53a398ae,
    64'hc23bbce5f33ebc92,
    64'h0994287baad25371,
    64'hb12c994d6deca12b,
    64'hfe2cf6b81c205297,
    64'hff089cca25693742,
    64'h66a5d7d48a670f52,
    64'hf0e639017a279f76,
    64'hf6ca73200be8d756,
    64'h07e42d1c5b67b022,
    64'h046bba2b4341fbb3,
    64'hd46dd5a34ea9fc6a,
    64'h1b77f6e4f30425d4,
    64'h9367276e01ccfca6,
    64'he02f7799dd6ac97d,
    64'h3e344bebc77a6167
  };

  localparam int FINE_PARTITIONS = rdx_pkg::FINE_PARTITIONS;
  localparam int FINE_WIDTH = $clog2(FINE_PARTITIONS);
  localparam int PARTITIONS = 4 * FINE_PARTITIONS;
  localparam int PARTITION_SLOTS = 1024 / FINE_PARTITIONS;

  localparam logic [1:0] KIND_FULL = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_FLUSH_DONE = 2'd3;

  localparam logic [1:0] OPCODE_SET_RADIX = 2'd0;
  localparam logic [1:0] OPCODE_FLUSH = 2'd1;
  localparam logic [1:0] OPCODE_STATUS = 2'd2;
  localparam logic [1:0] OPCODE_NONE = 2'd3;

  localparam int WEST_CREDITS = 8;
  localparam int EAST_BUFFER = 8;

  typedef struct packed {
    logic [5:0] coarse_position;
    logic [5:0] fine_position;
    logic hash_enable;
  } radix_config_t;

  localparam radix_config_t RESET_CONFIG = '{coarse_position: 6'd0, fine_position: 6'd2, hash_enable: 1'b1};

  typedef struct {
    logic configuration;
    logic [3:0] lane_valid;
    logic [511:0] data;
  } beat_t;

  typedef struct {
    logic [1:0] kind;
    logic [3:0] lane_valid;
    logic [511:0] data;
    int epoch;
  } line_t;

  typedef struct {
    int partition;
    logic [23:0] count;
    int epoch;
  } status_t;

  localparam logic [1:0] LINK_TUPLES = 2'd0;
  localparam logic [1:0] LINK_FLUSH = 2'd1;
  localparam logic [1:0] LINK_STATUS = 2'd2;

  localparam int FIFO_ENTRIES = 64;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] slot_valid;
    logic [2*FINE_WIDTH-1:0] fine;
    logic [255:0] data;
  } link_word_t;

  typedef enum int {KEYS_SPREAD, KEYS_GROUP, KEYS_PARTITION, KEYS_HOT, KEYS_ORDERED, KEYS_SEQUENCE} key_mode_t;

  function automatic logic [63:0] hash_key(logic [63:0] key);
    logic [63:0] hash;
    for (int row = 0; row < 64; row++) begin
      hash[row] = ^(key & HASH_ROWS[row]);
    end
    return hash;
  endfunction

  function automatic logic [63:0] rotate_right(logic [63:0] value, logic [5:0] amount);
    logic [127:0] doubled;
    doubled = {value, value};
    return doubled[amount +: 64];
  endfunction

  function automatic int partition_of(logic [63:0] key, radix_config_t radix);
    logic [63:0] hash;
    logic [63:0] coarse;
    logic [63:0] fine;
    hash = radix.hash_enable ? hash_key(key) : key;
    coarse = rotate_right(hash, radix.coarse_position);
    fine = rotate_right(hash, radix.fine_position);
    return int'(coarse[1:0]) * FINE_PARTITIONS + int'(fine[FINE_WIDTH-1:0]);
  endfunction

  // bank offset of a fine partition: the Gray code of its lowest base-4 digit plus its other digits, modulo 4
  function automatic int bank_offset(int fine);
    int gray [4] = '{0, 1, 3, 2};
    int sum;
    sum = gray[fine % 4];
    for (int rest = fine / 4; rest > 0; rest = rest / 4) begin
      sum += rest % 4;
    end
    return sum % 4;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic string describe_tuples(logic [3:0] lane_valid, logic [511:0] data);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane]) begin
        text = {text, $sformatf(" %0d:%08h", lane, data[128*lane+32 +: 32])};
      end else begin
        text = {text, $sformatf(" %0d:%0s", lane, data[128*lane +: 128] == '0 ? "empty" : "not-zero")};
      end
    end
    return text;
  endfunction

  // sequence numbers of the tuples in a link word, as in describe_tuples
  function automatic string describe_word(link_word_t word);
    string text;
    text = $sformatf("kind %0d slots %b fine %0d,%0d", word.kind, word.slot_valid, word.fine[FINE_WIDTH-1:0],
      word.fine[FINE_WIDTH +: FINE_WIDTH]);
    for (int slot = 0; slot < 2; slot++) begin
      if (word.data[128*slot +: 128] == '0) begin
        text = {text, $sformatf(" %0d:zero", slot)};
      end else begin
        text = {text, $sformatf(" %0d:%08h", slot, word.data[128*slot+32 +: 32])};
      end
    end
    return text;
  endfunction

  // reference model of the engine at its ports
  class reference_model;

    radix_config_t radix;
    logic [23:0] counts [PARTITIONS];
    logic [127:0] open_tuples [PARTITIONS][4];
    int open_fill [PARTITIONS];
    line_t expected_lines [PARTITIONS][$];
    status_t expected_status [4][$];
    int expected_flushes [$];
    int flushes_issued;
    int flushes_done;
    string messages [$];

    longint beats_accepted;
    longint tuples_accepted;
    longint tuples_left;
    longint full_lines_left;
    longint partial_lines_left;
    longint replies_left;
    longint flush_beats_left;
    longint tuples_lost;
    int partition_tuples [PARTITIONS];

    function new();
      beats_accepted = 0;
      tuples_accepted = 0;
      tuples_left = 0;
      full_lines_left = 0;
      partial_lines_left = 0;
      replies_left = 0;
      flush_beats_left = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        open_fill[partition] = 0;
        partition_tuples[partition] = 0;
      end
      reset();
      tuples_lost = 0;
    endfunction

    // tuples still held in the model are lost at a reset
    function void reset();
      radix = RESET_CONFIG;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        tuples_lost += open_fill[partition];
        foreach (expected_lines[partition][index]) begin
          tuples_lost += $countones(expected_lines[partition][index].lane_valid);
        end
        counts[partition] = '0;
        open_fill[partition] = 0;
        expected_lines[partition].delete();
      end
      for (int group = 0; group < 4; group++) begin
        expected_status[group].delete();
      end
      expected_flushes.delete();
      flushes_issued = 0;
      flushes_done = 0;
    endfunction

    function void error(string message);
      messages.push_back(message);
    endfunction

    function void close_line(int partition, logic [1:0] kind);
      line_t line;
      line.kind = kind;
      line.lane_valid = 4'((1 << open_fill[partition]) - 1);
      line.data = '0;
      for (int lane = 0; lane < open_fill[partition]; lane++) begin
        line.data[128*lane +: 128] = open_tuples[partition][lane];
      end
      line.epoch = flushes_issued;
      expected_lines[partition].push_back(line);
      open_fill[partition] = 0;
    endfunction

    function void add_tuple(logic [127:0] tuple);
      int partition;
      partition = partition_of(tuple[127:64], radix);
      counts[partition] = counts[partition] + 24'd1;
      partition_tuples[partition]++;
      open_tuples[partition][open_fill[partition]] = tuple;
      open_fill[partition]++;
      tuples_accepted++;
      if (open_fill[partition] == 4) begin
        close_line(partition, KIND_FULL);
      end
    endfunction

    function void flush();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (open_fill[partition] > 0) begin
          close_line(partition, KIND_PARTIAL);
        end
      end
      flushes_issued++;
      expected_flushes.push_back(flushes_issued);
    endfunction

    function void status_read(logic [9:0] field);
      status_t status;
      int group;
      group = int'(field[FINE_WIDTH +: 2]);
      status.partition = group * FINE_PARTITIONS + int'(field[FINE_WIDTH-1:0]);
      status.count = counts[status.partition];
      status.epoch = flushes_issued;
      expected_status[group].push_back(status);
    endfunction

    function void accept(beat_t beat);
      radix_config_t requested;
      beats_accepted++;
      if (!beat.configuration) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (beat.lane_valid[lane]) begin
            add_tuple(beat.data[128*lane +: 128]);
          end
        end
        return;
      end
      case (beat.data[1:0])
        OPCODE_SET_RADIX: begin
          requested.coarse_position = beat.data[13:8];
          requested.fine_position = beat.data[21:16];
          requested.hash_enable = beat.data[24];
          if (requested != radix) begin
            flush();
            radix = requested;
          end
        end
        OPCODE_FLUSH: flush();
        OPCODE_STATUS: status_read(beat.data[41:32]);
        default: ;
      endcase
    endfunction

    function void check_line(logic [1:0] kind, int partition, logic [3:0] lane_valid, logic [511:0] data);
      line_t line;
      if (partition >= PARTITIONS) begin
        error($sformatf("line with partition identifier %0d", partition));
        return;
      end
      if (expected_lines[partition].size() == 0) begin
        error($sformatf("unexpected line kind %0d for partition %0d, lanes%s", kind, partition,
          describe_tuples(lane_valid, data)));
        return;
      end
      line = expected_lines[partition].pop_front();
      if (kind != line.kind || lane_valid != line.lane_valid || data != line.data) begin
        error($sformatf("partition %0d line: got kind %0d lanes%s, expected kind %0d lanes%s", partition, kind,
          describe_tuples(lane_valid, data), line.kind, describe_tuples(line.lane_valid, line.data)));
      end
      if (line.epoch != flushes_done) begin
        error($sformatf("partition %0d: line of the traffic after %0d flushes left after %0d flush done beats",
          partition, line.epoch, flushes_done));
      end
      tuples_left += $countones(lane_valid);
      if (kind == KIND_FULL) begin
        full_lines_left++;
      end else begin
        partial_lines_left++;
      end
    endfunction

    function void check_status(int partition, logic [3:0] lane_valid, logic [511:0] data);
      status_t status;
      int group;
      replies_left++;
      if (partition >= PARTITIONS) begin
        error($sformatf("status reply with partition identifier %0d", partition));
        return;
      end
      group = partition / FINE_PARTITIONS;
      if (lane_valid != 4'b0000) begin
        error($sformatf("status reply with lane valids %b", lane_valid));
      end
      if (expected_status[group].size() == 0) begin
        error($sformatf("unexpected status reply for partition %0d", partition));
        return;
      end
      status = expected_status[group].pop_front();
      if (partition != status.partition) begin
        error($sformatf("status reply for partition %0d, expected partition %0d next in its group", partition,
          status.partition));
      end
      if (data != {488'd0, status.count}) begin
        error($sformatf("status reply for partition %0d: count %0d (upper bits %0s), expected %0d", partition,
          data[23:0], data[511:24] == '0 ? "zero" : "not zero", status.count));
      end
      if (status.epoch != flushes_done) begin
        error($sformatf("status reply for partition %0d read after %0d flushes left after %0d flush done beats",
          partition, status.epoch, flushes_done));
      end
    endfunction

    function void check_flush_done(int count, logic [3:0] lane_valid, logic [511:0] data);
      int index;
      flush_beats_left++;
      if (lane_valid != 4'b0000 || data != '0) begin
        error($sformatf("flush done beat with lane valids %b and data %0s", lane_valid,
          data == '0 ? "zero" : "not zero"));
      end
      if (expected_flushes.size() == 0) begin
        error($sformatf("unexpected flush done beat with count %0d", count));
        return;
      end
      index = expected_flushes.pop_front();
      if (count != index % 1024) begin
        error($sformatf("flush done count %0d, expected %0d", count, index % 1024));
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (expected_lines[partition].size() > 0 && expected_lines[partition][0].epoch < index) begin
          error($sformatf("flush done %0d left before a line of partition %0d from ahead of it", index, partition));
        end
      end
      for (int group = 0; group < 4; group++) begin
        if (expected_status[group].size() > 0 && expected_status[group][0].epoch < index) begin
          error($sformatf("flush done %0d left before the status reply for partition %0d read ahead of it",
            index, expected_status[group][0].partition));
        end
      end
      flushes_done = index;
    endfunction

    function void check_beat(logic [1:0] kind, logic [9:0] partition, logic [3:0] lane_valid, logic [511:0] data);
      case (kind)
        KIND_FULL, KIND_PARTIAL: check_line(kind, int'(partition), lane_valid, data);
        KIND_STATUS: check_status(int'(partition), lane_valid, data);
        default: check_flush_done(int'(partition), lane_valid, data);
      endcase
    endfunction

    function bit empty();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (expected_lines[partition].size() > 0 || open_fill[partition] > 0) begin
          return 0;
        end
      end
      for (int group = 0; group < 4; group++) begin
        if (expected_status[group].size() > 0) begin
          return 0;
        end
      end
      return expected_flushes.size() == 0;
    endfunction

    function void report_outstanding();
      if (expected_flushes.size() > 0) begin
        error($sformatf("%0d flush done beats outstanding", expected_flushes.size()));
      end
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (expected_lines[partition].size() > 0 || open_fill[partition] > 0) begin
          error($sformatf("partition %0d: %0d lines and %0d open tuples outstanding", partition,
            expected_lines[partition].size(), open_fill[partition]));
        end
      end
      for (int group = 0; group < 4; group++) begin
        if (expected_status[group].size() > 0) begin
          error($sformatf("group %0d: %0d status replies outstanding", group, expected_status[group].size()));
        end
      end
    endfunction

  endclass

  // expected words on each link of a splitter, in order, from the beats sent to it
  class link_model;

    radix_config_t radix;
    link_word_t expected [4][$];
    longint words_checked;
    string messages [$];

    function new();
      words_checked = 0;
      reset();
    endfunction

    function void reset();
      radix = RESET_CONFIG;
      for (int group = 0; group < 4; group++) begin
        expected[group].delete();
      end
    endfunction

    function void error(string message);
      messages.push_back(message);
    endfunction

    function void push_marker(int group, logic [1:0] kind, int fine);
      link_word_t word;
      word.kind = kind;
      word.slot_valid = 2'b00;
      word.fine = '0;
      word.fine[FINE_WIDTH-1:0] = FINE_WIDTH'(fine);
      word.data = '0;
      expected[group].push_back(word);
    endfunction

    function void flush();
      for (int group = 0; group < 4; group++) begin
        push_marker(group, LINK_FLUSH, 0);
      end
    endfunction

    // one word for each pair of a group's tuples, lower lanes first
    function void add_tuples(beat_t beat);
      link_word_t word [4];
      int fill [4];
      int partition;
      int group;
      for (group = 0; group < 4; group++) begin
        fill[group] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.lane_valid[lane]) begin
          partition = partition_of(beat.data[128*lane+64 +: 64], radix);
          group = partition / FINE_PARTITIONS;
          if (fill[group] % 2 == 0) begin
            word[group].kind = LINK_TUPLES;
            word[group].slot_valid = 2'b01;
            word[group].fine = '0;
            word[group].fine[FINE_WIDTH-1:0] = FINE_WIDTH'(partition % FINE_PARTITIONS);
            word[group].data = '0;
            word[group].data[127:0] = beat.data[128*lane +: 128];
          end else begin
            word[group].slot_valid = 2'b11;
            word[group].fine[FINE_WIDTH +: FINE_WIDTH] = FINE_WIDTH'(partition % FINE_PARTITIONS);
            word[group].data[255:128] = beat.data[128*lane +: 128];
            expected[group].push_back(word[group]);
          end
          fill[group]++;
        end
      end
      for (group = 0; group < 4; group++) begin
        if (fill[group] % 2 == 1) begin
          expected[group].push_back(word[group]);
        end
      end
    endfunction

    function void accept(beat_t beat);
      radix_config_t requested;
      logic [9:0] field;
      if (!beat.configuration) begin
        add_tuples(beat);
        return;
      end
      case (beat.data[1:0])
        OPCODE_SET_RADIX: begin
          requested.coarse_position = beat.data[13:8];
          requested.fine_position = beat.data[21:16];
          requested.hash_enable = beat.data[24];
          if (requested != radix) begin
            flush();
            radix = requested;
          end
        end
        OPCODE_FLUSH: flush();
        OPCODE_STATUS: begin
          field = beat.data[41:32];
          push_marker(int'(field[FINE_WIDTH +: 2]), LINK_STATUS, int'(field[FINE_WIDTH-1:0]));
        end
        default: ;
      endcase
    endfunction

    function void check_word(int group, link_word_t word);
      link_word_t expected_word;
      words_checked++;
      if (expected[group].size() == 0) begin
        error($sformatf("link %0d: unexpected word %0s", group, describe_word(word)));
        return;
      end
      expected_word = expected[group].pop_front();
      if (word != expected_word) begin
        error($sformatf("link %0d: got word %0s, expected %0s", group, describe_word(word),
          describe_word(expected_word)));
      end
    endfunction

    function bit empty();
      for (int group = 0; group < 4; group++) begin
        if (expected[group].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void report_outstanding();
      for (int group = 0; group < 4; group++) begin
        if (expected[group].size() > 0) begin
          error($sformatf("link %0d: %0d words outstanding, the next %0s", group, expected[group].size(),
            describe_word(expected[group][0])));
        end
      end
    endfunction

  endclass

  // beats for the sender, with keys chosen by partition under the fields that will apply to them
  class stimulus;

    radix_config_t radix;
    key_mode_t key_mode;
    int target_group;
    int target_partition;
    int hot_partitions [$];
    int unsigned sequence_number;
    string messages [$];

    // regular orders of fine partitions, one for each group: a few tuples given first, then a repeated cycle
    bit [3:0] order_groups;
    int order_first [4][$];
    int order_cycle [4][$];
    int order_position [4];

    // raw keys in a fixed order, a list given first and then offset plus step times i, modulo a bound unless zero
    logic [63:0] sequence_first [$];
    logic [63:0] sequence_offset;
    logic [63:0] sequence_step;
    logic [63:0] sequence_modulus;
    logic [63:0] sequence_index;
    int sequence_group;

    function new();
      radix = RESET_CONFIG;
      key_mode = KEYS_SPREAD;
      target_group = 0;
      target_partition = 0;
      sequence_number = 0;
      clear_order();
      clear_sequence();
    endfunction

    function void clear_order();
      order_groups = 4'b0000;
      for (int group = 0; group < 4; group++) begin
        order_first[group].delete();
        order_cycle[group].delete();
        order_position[group] = 0;
      end
    endfunction

    // fine partitions 0, stride, 2 stride and so on, repeated
    function void order_stride(int group, int stride);
      order_groups[group] = 1'b1;
      for (int fine = 0; fine < FINE_PARTITIONS; fine += stride) begin
        order_cycle[group].push_back(fine);
      end
    endfunction

    // each fine partition is first given enough tuples to bring its next slot to bank 0 under the offset,
    // then all of them in turn
    function void order_aligned(int group, bit digit_sum);
      int offset;
      order_groups[group] = 1'b1;
      for (int fine = 0; fine < FINE_PARTITIONS; fine++) begin
        offset = digit_sum ? bank_offset(fine) : fine % 4;
        repeat ((4 - offset) % 4) begin
          order_first[group].push_back(fine);
        end
        order_cycle[group].push_back(fine);
      end
    endfunction

    // with hashing off, the fine partition in the lowest key bits and the group right above them
    function logic [63:0] ordered_key();
      logic [63:0] key;
      int group;
      int fine;
      if (order_groups == 4'b0000) begin
        messages.push_back("bench: ordered keys with no order set");
        return random_key();
      end
      do begin
        group = $urandom_range(3);
      end while (!order_groups[group]);
      if (order_first[group].size() > 0) begin
        fine = order_first[group].pop_front();
      end else begin
        fine = order_cycle[group][order_position[group]];
        order_position[group] = (order_position[group] + 1) % order_cycle[group].size();
      end
      key = random_key();
      key[FINE_WIDTH-1:0] = FINE_WIDTH'(fine);
      key[FINE_WIDTH +: 2] = 2'(group);
      if (partition_of(key, radix) != group * FINE_PARTITIONS + fine) begin
        messages.push_back($sformatf("bench: ordered key for partition %0d falls elsewhere under the fields",
          group * FINE_PARTITIONS + fine));
      end
      return key;
    endfunction

    function void clear_sequence();
      sequence_first.delete();
      sequence_offset = '0;
      sequence_step = '0;
      sequence_modulus = '0;
      sequence_index = '0;
      sequence_group = -1;
    endfunction

    // the sequences below hold for coarse position 0, fine position 2 and hashing off, where key 4f + g
    // falls in fine partition f of group g

    // fine partitions 0, stride, 2 stride and so on of one group, modulo F
    function void sequence_stride(int group, int stride);
      clear_sequence();
      sequence_group = group;
      sequence_offset = 64'(group);
      sequence_step = 64'(4 * stride);
      sequence_modulus = 64'(4 * FINE_PARTITIONS);
    endfunction

    // keys 0, step, 2 step and so on
    function void sequence_spread(int step);
      clear_sequence();
      sequence_step = 64'(step);
    endfunction

    // fine partitions 1, 2 and 3 modulo 4 of every group first given 3, 2 and 1 tuples, then keys 0, 1, 2 and so on;
    // the priming keys come in key order, each repeated, or with the four groups in turn
    function void sequence_primed(bit interleaved);
      int tuples;
      clear_sequence();
      for (int fine = 0; fine < FINE_PARTITIONS; fine++) begin
        tuples = (4 - fine % 4) % 4;
        for (int index = 0; index < 4 * tuples; index++) begin
          if (interleaved) begin
            sequence_first.push_back(64'(4 * fine + index % 4));
          end else begin
            sequence_first.push_back(64'(4 * fine + index / tuples));
          end
        end
      end
      sequence_step = 64'd1;
    endfunction

    function logic [63:0] sequence_key();
      logic [63:0] key;
      if (sequence_first.size() > 0) begin
        return sequence_first.pop_front();
      end
      key = sequence_step * sequence_index;
      if (sequence_modulus != 0) begin
        key = key % sequence_modulus;
      end
      sequence_index++;
      key = sequence_offset + key;
      if (sequence_group >= 0 && partition_of(key, radix) / FINE_PARTITIONS != sequence_group) begin
        messages.push_back($sformatf("bench: key %0d falls outside group %0d under the fields", key, sequence_group));
      end
      return key;
    endfunction

    function void reset();
      radix = RESET_CONFIG;
      hot_partitions.delete();
    endfunction

    function logic [63:0] random_key();
      return {$urandom, $urandom};
    endfunction

    function int reachable_partition();
      return partition_of(random_key(), radix);
    endfunction

    // drawn from keys, so every hot partition can be reached under the current fields
    function void choose_hot(int count, bit [3:0] groups);
      int partition;
      hot_partitions.delete();
      while (hot_partitions.size() < count) begin
        partition = reachable_partition();
        if (groups[partition / FINE_PARTITIONS]) begin
          hot_partitions.push_back(partition);
        end
      end
    endfunction

    function int hot_partition();
      if (hot_partitions.size() == 0) begin
        choose_hot(8, 4'b1111);
      end
      return hot_partitions[$urandom_range(hot_partitions.size() - 1)];
    endfunction

    function logic [63:0] key_for_partition(int partition);
      logic [63:0] key;
      for (int attempt = 0; attempt < 20000; attempt++) begin
        key = random_key();
        if (partition_of(key, radix) == partition) begin
          return key;
        end
      end
      messages.push_back($sformatf("bench: no key found for partition %0d", partition));
      return key;
    endfunction

    function logic [63:0] key_for_group(int group);
      logic [63:0] key;
      do begin
        key = random_key();
      end while (partition_of(key, radix) / FINE_PARTITIONS != group);
      return key;
    endfunction

    function logic [63:0] next_key();
      case (key_mode)
        KEYS_GROUP: return key_for_group(target_group);
        KEYS_PARTITION: return key_for_partition(target_partition);
        KEYS_HOT: return key_for_partition(hot_partition());
        KEYS_ORDERED: return ordered_key();
        KEYS_SEQUENCE: return sequence_key();
        default: return random_key();
      endcase
    endfunction

    function beat_t data(logic [3:0] lane_valid);
      beat_t beat;
      beat.configuration = 0;
      beat.lane_valid = lane_valid;
      beat.data = random_data();
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane]) begin
          sequence_number++;
          beat.data[128*lane +: 128] = {next_key(), sequence_number, 32'($urandom)};
        end
      end
      return beat;
    endfunction

    // configuration packets carry random bits wherever they are ignored
    function beat_t opcode(logic [1:0] value);
      beat_t beat;
      beat.configuration = 1;
      beat.lane_valid = 4'($urandom);
      beat.data = random_data();
      beat.data[1:0] = value;
      return beat;
    endfunction

    function beat_t set_radix(logic [5:0] coarse_position, logic [5:0] fine_position, logic hash_enable);
      beat_t beat;
      beat = opcode(OPCODE_SET_RADIX);
      beat.data[13:8] = coarse_position;
      beat.data[21:16] = fine_position;
      beat.data[24] = hash_enable;
      radix.coarse_position = coarse_position;
      radix.fine_position = fine_position;
      radix.hash_enable = hash_enable;
      return beat;
    endfunction

    function beat_t status(int partition);
      beat_t beat;
      logic [9:0] field;
      field = 10'($urandom);
      field[FINE_WIDTH +: 2] = 2'(partition / FINE_PARTITIONS);
      field[FINE_WIDTH-1:0] = FINE_WIDTH'(partition % FINE_PARTITIONS);
      beat = opcode(OPCODE_STATUS);
      beat.data[41:32] = field;
      return beat;
    endfunction

  endclass

endpackage
