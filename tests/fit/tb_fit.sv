`timescale 1ns / 1ps

module tb_fit #(
  parameter int LANES = 1
);

  localparam int WORDS = 144;
  localparam int MAX_SEGMENTS = 2048;
  localparam int SINGLE_COUNT = 120;
  localparam int LIMIT = (128 + LANES - 1) / LANES;

  localparam int MODE_ALL = 0;
  localparam int MODE_SINGLE = 1;
  localparam int MODE_RANDOM = 2;

  logic         clk;
  logic         rst_n;
  logic [3:0]   slot_avail;
  logic [11:0]  slot_index;
  logic [3:0]   slot_done;
  logic [3:0]   bank_rd;
  logic [8:0]   bank_addr;
  logic [255:0] bank_rd_data;
  logic         res_valid;
  logic         res_ready;
  logic [1:0]   res_position;
  logic [127:0] res_meas;
  logic [15:0]  res_a1;
  logic [15:0]  res_a2;
  logic [15:0]  res_c;
  logic [15:0]  res_radius;
  logic [15:0]  res_freq;
  logic [15:0]  res_decay;
  logic [1:0]   res_flags;
  logic         room;
  logic         fifo_write;
  logic [2:0]   fifo_word;
  logic [31:0]  fifo_data;

  wce_fit #(
    .FIT_LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot_avail   (slot_avail),
    .slot_index   (slot_index),
    .slot_done    (slot_done),
    .bank_rd      (bank_rd),
    .bank_addr    (bank_addr),
    .bank_rd_data (bank_rd_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_position (res_position),
    .res_meas     (res_meas),
    .res_a1       (res_a1),
    .res_a2       (res_a2),
    .res_c        (res_c),
    .res_radius   (res_radius),
    .res_freq     (res_freq),
    .res_decay    (res_decay),
    .res_flags    (res_flags)
  );

  // the top's formatter takes the results, as in wce_top
  wce_formatter u_formatter (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_position (res_position),
    .res_meas     (res_meas),
    .res_a1       (res_a1),
    .res_a2       (res_a2),
    .res_c        (res_c),
    .res_radius   (res_radius),
    .res_freq     (res_freq),
    .res_decay    (res_decay),
    .res_flags    (res_flags),
    .room         (room),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_word),
    .fifo_data    (fifo_data)
  );

  initial begin
    clk = 1'b0;
    forever #12.5 clk = ~clk;
  end

  logic [15:0] vectors [MAX_SEGMENTS * WORDS];
  int          segments;


  // banks and writer
  logic [63:0] bank [4][512];
  int          slot_segment [4][8];
  logic        slot_complete [4][8];
  int          queue_slot [4][8];
  int          queue_head [4];
  int          queue_count [4];
  int          expected [4][16];
  int          expected_head [4];
  int          expected_count [4];

  int          mode;
  int          enabled;
  int          next_segment;
  int          last_segment;
  int          results;
  int          errors;
  int          cycle;
  int          first_cycle;
  int          last_cycle;
  int          fill_chance;
  int          ready_chance;
  int          expected_position;
  int          writer_late;
  logic [3:0]  writer_avail;
  logic [11:0] writer_index;
  logic [3:0]  writer_avail_late;
  logic [11:0] writer_index_late;

  // the writer shows a freed slot one cycle after slot_done, or two when late
  assign slot_avail = writer_late ? writer_avail_late : writer_avail;
  assign slot_index = writer_late ? writer_index_late : writer_index;

  task automatic fill(input int p, input int s, input int segment);
    int base;
    base = segment * WORDS;
    for (int k = 0; k < 34; k++) begin
      logic [63:0] word;
      for (int j = 0; j < 4; j++) begin
        if (k < 2) begin
          word[16*j +: 16] = vectors[base + 128 + 4*k + j];
        end else begin
          word[16*j +: 16] = vectors[base + 4*(k-2) + j];
        end
      end
      bank[p][{s[2:0], 6'(k)}] = word;
    end
    slot_segment[p][s] = segment;
    slot_complete[p][s] = 1'b1;
    queue_slot[p][(queue_head[p] + queue_count[p]) % 8] = s;
    queue_count[p] = queue_count[p] + 1;
    expected[p][(expected_head[p] + expected_count[p]) % 16] = segment;
    expected_count[p] = expected_count[p] + 1;
  endtask

  // request checks, before the writer frees or refills a slot
  task automatic check_requests();
    if ((bank_rd & (bank_rd - 4'd1)) != 4'd0) begin
      $display("ERROR more than one bank read at once: %b", bank_rd);
      errors = errors + 1;
    end
    for (int p = 0; p < 4; p++) begin
      if (bank_rd[p] && !slot_complete[p][bank_addr[8:6]]) begin
        $display("ERROR read of position %0d slot %0d, which is not complete", p, bank_addr[8:6]);
        errors = errors + 1;
      end
      if (bank_rd[p] && bank_addr[5:0] > 6'd33) begin
        $display("ERROR read of word %0d", bank_addr[5:0]);
        errors = errors + 1;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < 4; p++) begin
      if (rst_n && bank_rd[p]) begin
        bank_rd_data[64*p +: 64] <= bank[p][bank_addr];
      end
    end
    if (rst_n) begin
      check_requests();
      for (int p = 0; p < 4; p++) begin
        if (slot_done[p]) begin
          if (queue_count[p] == 0) begin
            $display("ERROR slot_done of position %0d with no complete slot", p);
            errors = errors + 1;
          end else begin
            slot_complete[p][queue_slot[p][queue_head[p]]] = 1'b0;
            queue_head[p] = (queue_head[p] + 1) % 8;
            queue_count[p] = queue_count[p] - 1;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (enabled[p] && next_segment < last_segment && $urandom_range(99) < fill_chance) begin
          for (int s = 0; s < 8; s++) begin
            if (!slot_complete[p][s] && next_segment < last_segment && expected_count[p] < 16) begin
              fill(p, s, next_segment);
              next_segment = next_segment + 1;
            end
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        writer_avail[p] <= queue_count[p] != 0;
        writer_index[3*p +: 3] <= 3'(queue_slot[p][queue_head[p]]);
      end
      writer_avail_late <= writer_avail;
      writer_index_late <= writer_index;
      room <= $urandom_range(99) < ready_chance;
    end
  end

  // result checks
  logic [127:0] held_meas;
  logic [99:0]  held_fields;
  logic         held;

  always @(posedge clk) begin
    if (rst_n && held && {res_position, res_a1, res_a2, res_c, res_radius, res_freq, res_decay, res_flags} != held_fields) begin
      $display("ERROR result changed while held");
      errors = errors + 1;
    end
    if (rst_n && held && res_meas != held_meas) begin
      $display("ERROR measurements changed while held");
      errors = errors + 1;
    end
    held <= rst_n && res_valid && !res_ready;
    held_fields <= {res_position, res_a1, res_a2, res_c, res_radius, res_freq, res_decay, res_flags};
    held_meas <= res_meas;
    if (rst_n && res_valid && res_ready) begin
      check_result();
    end
  end

  // record checks
  // Each result taken by the formatter must come out as the next eight words,
  // whatever the fit does meanwhile.
  logic [31:0] record [16][8];
  int          record_count;
  int          record_head;
  int          record_word;
  int          event_number [4];

  task automatic expect_record();
    int p;
    int slot;
    p = int'(res_position);
    slot = (record_head + record_count) % 16;
    record[slot][0] = {res_position, res_meas[8:7], res_flags, 3'd0, res_meas[6:0], 16'(event_number[p])};
    record[slot][1] = {res_meas[31:16], res_meas[47:32]};
    record[slot][2] = {res_meas[63:48], res_meas[79:64]};
    record[slot][3] = {res_meas[95:80], res_radius};
    record[slot][4] = {res_meas[111:96], res_meas[127:112]};
    record[slot][5] = {res_a1, res_a2};
    record[slot][6] = {res_freq, res_decay};
    record[slot][7] = {{16{res_c[15]}}, res_c};
    event_number[p] = event_number[p] + 1;
    record_count = record_count + 1;
  endtask

  logic [31:0] written [8];

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      expect_record();
    end
    if (rst_n && fifo_write) begin
      if (int'(fifo_word) != record_word) begin
        $display("ERROR record word %0d written as word %0d", record_word, fifo_word);
        errors = errors + 1;
      end
      written[record_word] = fifo_data;
      record_word = (record_word + 1) % 8;
      if (record_word == 0 && record_count == 0) begin
        $display("ERROR record written with no result taken");
        errors = errors + 1;
      end else if (record_word == 0) begin
        for (int j = 0; j < 8; j++) begin
          if (written[j] !== record[record_head][j]) begin
            $display("ERROR record word %0d: got %08h, expected %08h", j, written[j], record[record_head][j]);
            errors = errors + 1;
          end
        end
        record_head = (record_head + 1) % 16;
        record_count = record_count - 1;
      end
    end
  end

  task automatic check_result();
    int p;
    int segment;
    int base;
    logic [15:0] want [7];
    logic [15:0] got [7];
    logic [127:0] want_meas;
    p = int'(res_position);
    if (expected_count[p] == 0) begin
      $display("ERROR result for position %0d with nothing expected", p);
      errors = errors + 1;
      return;
    end
    if (mode == MODE_ALL && p != expected_position) begin
      $display("ERROR position %0d out of round-robin order, expected %0d", p, expected_position);
      errors = errors + 1;
    end
    expected_position = (p + 1) % 4;
    segment = expected[p][expected_head[p]];
    expected_head[p] = (expected_head[p] + 1) % 16;
    expected_count[p] = expected_count[p] - 1;
    base = segment * WORDS;
    for (int j = 0; j < 7; j++) begin
      want[j] = vectors[base + 136 + j];
    end
    for (int j = 0; j < 8; j++) begin
      want_meas[16*j +: 16] = vectors[base + 128 + j];
    end
    got[0] = res_a1;
    got[1] = res_a2;
    got[2] = res_c;
    got[3] = res_radius;
    got[4] = res_freq;
    got[5] = res_decay;
    got[6] = {14'd0, res_flags};
    for (int j = 0; j < 7; j++) begin
      if (got[j] !== want[j]) begin
        $display("ERROR segment %0d field %0d: got %04h, expected %04h", segment, j, got[j], want[j]);
        errors = errors + 1;
      end
    end
    if (res_meas !== want_meas) begin
      $display("ERROR segment %0d measurements: got %h, expected %h", segment, res_meas, want_meas);
      errors = errors + 1;
    end
    if (results == 0) begin
      first_cycle = cycle;
    end
    if (results > 0 && cycle - last_cycle != LIMIT && $test$plusargs("intervals")) $display("interval %0d at result %0d", cycle - last_cycle, results);
    last_cycle = cycle;
    results = results + 1;
  endtask

  task automatic run(input int new_mode, input int first, input int count, input int banks,
                     input int fill_percent, input int ready_percent, input int late, input int abort);
    int waited;
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    mode = new_mode;
    enabled = 0;
    for (int p = 0; p < 4; p++) begin
      queue_head[p] = 0;
      queue_count[p] = 0;
      expected_head[p] = 0;
      expected_count[p] = 0;
      for (int s = 0; s < 8; s++) begin
        slot_complete[p][s] = 1'b0;
      end
    end
    writer_avail <= 4'd0;
    writer_index <= 12'd0;
    writer_avail_late <= 4'd0;
    writer_index_late <= 12'd0;
    writer_late = late;
    room <= 1'b0;
    record_count = 0;
    record_head = 0;
    record_word = 0;
    for (int p = 0; p < 4; p++) begin
      event_number[p] = 0;
    end
    next_segment = first;
    last_segment = first + count;
    results = 0;
    expected_position = 0;
    fill_chance = fill_percent;
    ready_chance = ready_percent;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    enabled = banks;
    waited = 0;
    while (results < count && waited < count * 400 + 1000 && (abort == 0 || waited < abort)) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (abort != 0) begin
      $display("mode %0d: reset after %0d cycles and %0d results", new_mode, waited, results);
      return;
    end
    if (results != count) begin
      $display("ERROR mode %0d: %0d of %0d results", new_mode, results, count);
      errors = errors + 1;
    end
    repeat (20) @(posedge clk);
    if (res_valid) begin
      $display("ERROR mode %0d: a result beyond the last segment", new_mode);
      errors = errors + 1;
    end
  endtask

  real interval;

  initial begin
    rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    held = 1'b0;
    bank_rd_data = 256'd0;
    // every segment line ends in a5a5
    $readmemh("tests/cases/fit/segments.hex", vectors);
    segments = 0;
    while (segments < MAX_SEGMENTS && vectors[segments * WORDS + WORDS - 1] === 16'hA5A5) begin
      segments = segments + 1;
    end
    if (segments < 100) begin
      $display("ERROR only %0d segments read from the vector file", segments);
      errors = errors + 1;
    end
    $display("segments %0d", segments);

    // random traffic cut by a reset
    run(MODE_RANDOM, 0, segments, 15, 50, 70, 0, 1237);

    // every position full, result always taken
    run(MODE_ALL, 0, segments, 15, 100, 100, 0, 0);
    interval = real'(last_cycle - first_cycle) / real'(results - 1);
    $display("FIGURE fit_cycles_per_segment %0.2f", interval);
    if (interval > real'(LIMIT)) begin
      $display("ERROR %0.2f cycles a segment, limit %0d", interval, LIMIT);
      errors = errors + 1;
    end

    // one position only
    run(MODE_SINGLE, 0, SINGLE_COUNT, 4, 100, 100, 0, 0);
    interval = real'(last_cycle - first_cycle) / real'(results - 1);
    $display("FIGURE fit_cycles_per_segment_one_position %0.2f", interval);
    if (interval > real'(LIMIT)) begin
      $display("ERROR %0.2f cycles a segment from one position, limit %0d", interval, LIMIT);
      errors = errors + 1;
    end

    // one position, late writer
    run(MODE_SINGLE, 0, SINGLE_COUNT, 1, 100, 100, 1, 0);
    interval = real'(last_cycle - first_cycle) / real'(results - 1);
    $display("FIGURE fit_cycles_per_segment_one_position_late_writer %0.2f", interval);
    if (interval > real'(LIMIT)) begin
      $display("ERROR %0.2f cycles a segment from one position, limit %0d", interval, LIMIT);
      errors = errors + 1;
    end

    // random slots and random result stalls, late writer
    run(MODE_RANDOM, 0, segments, 15, 3, 60, 1, 0);

    if (errors == 0) begin
      $display("PASS tb_fit lanes %0d", LANES);
    end else begin
      $display("FAIL tb_fit lanes %0d errors %0d", LANES, errors);
      $fatal(1, "tb_fit failed");
    end
    $finish;
  end

endmodule
