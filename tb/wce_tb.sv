module wce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POSITIONS = 4;
  localparam int STREAM_DEPTH = 1 << 17;
  localparam int EVENT_DEPTH = 1 << 14;
  localparam int CONFIG_DEPTH = 4096;
  localparam int ERROR_LIMIT = 30;

  // trigger samples at least this far from the stream start and from the last accepted trigger must be taken
  localparam int MUST_FIRST = 256;
  localparam int MUST_GAP = 880;

  // a packet's slot is complete this long after the next trigger of its position at the latest
  localparam real SLOT_COMPLETE_NS = 4000.0;

  // trig pulses of one position rise at least this many clk_smp cycles apart between acquisition resets
  localparam int TRIGGER_SPACING = 416;

  localparam real DRIVE_NS = 0.2;
  localparam real SAMPLE_NS = 0.4;
  localparam real HCLK_NS = 20.0;
  localparam real TEST_CLK_NS = 40.0;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h5743_4504;

  localparam int ARM = 0;
  localparam int CORR0 = 1;
  localparam int CORR1 = 2;
  localparam int CORR2 = 3;
  localparam int TRIG = 4;
  localparam int MODE = 5;
  localparam int SEG = 6;
  localparam int FINAL0 = 7;
  localparam int FINAL1 = 8;
  localparam int RING_ADDR = 9;
  localparam int RING_DATA = 10;

  localparam int FIRM = 0;
  localparam int SMP_MAYBE = 1;
  localparam int HOST_MAYBE = 2;
  localparam int MUST_DROP = 3;

  localparam int READY_OFF = 0;
  localparam int READY_ON = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic        clk_smp;
  logic        test_clk;
  logic        rst_smp_n;
  logic [47:0] smp_data [POSITIONS];
  logic        smp_valid [POSITIONS];
  logic [3:0]  trig;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        res_ready;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // another slave's wait state, seen by this one as hready low
  logic hready_hold;

  assign hready = hready_hold ? 1'b0 : hreadyout;

  wce_top dut (
    .clk_smp    (clk_smp),
    .test_clk   (test_clk),
    .rst_smp_n  (rst_smp_n),
    .smp0_data  (smp_data[0]),
    .smp0_valid (smp_valid[0]),
    .smp1_data  (smp_data[1]),
    .smp1_valid (smp_valid[1]),
    .smp2_data  (smp_data[2]),
    .smp2_valid (smp_valid[2]),
    .smp3_data  (smp_data[3]),
    .smp3_valid (smp_valid[3]),
    .trig       (trig),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  int    seed;
  real   smp_period;
  real   hclk_offset;
  real   watchdog_us;
  bit    toggle_test_clk;
  bit    verbose;
  bit    drop_triggers;
  int    errors;
  bit    finished;

  // vectors
  string      case_name;
  logic [55:0] stream_memory [POSITIONS * STREAM_DEPTH];
  logic [55:0] corrected_memory [POSITIONS * STREAM_DEPTH];
  logic [35:0] event_memory [POSITIONS * EVENT_DEPTH];
  logic [35:0] config_memory [CONFIG_DEPTH];
  int          stream_length [POSITIONS];
  int          corrected_length [POSITIONS];
  int          event_count [POSITIONS];
  int          event_slot [int];
  bit          event_captured [int];

  // sample drivers
  int  smp_edges;
  int  hclk_edges;
  bit  playing [POSITIONS];
  int  cursor [POSITIONS];
  int  valid_count [POSITIONS];
  int  captured [POSITIONS][8];
  bit  acq_checks_on;
  bit  host_checks_on;

  // trigger bookkeeping
  int  trigger_count [POSITIONS];
  int  epoch_trigger_count [POSITIONS];
  int  last_trigger_index [POSITIONS];
  int  event_number [POSITIONS];
  int  armed_pre [POSITIONS];
  int  armed_lead [POSITIONS];
  int  pulse_cycles [POSITIONS];
  int  pulse_rise [POSITIONS];
  bit  pulse_reset [POSITIONS];

  // scoreboard
  logic [255:0] expect_record [POSITIONS][$];
  logic [255:0] expect_mask [POSITIONS][$];
  logic [255:0] record_mask;
  int           expect_kind [POSITIONS][$];
  real          expect_time [POSITIONS][$];
  int           records_received;
  int           maybe_delivered;
  int           maybe_dropped;
  real          arrival_time [$];
  bit           order_known;
  int           order_position;
  real          order_trigger_time;
  int           order_checks;
  real          smp_reset_start;
  real          smp_reset_end;

  // result stream receiver
  int          ready_mode;
  int          ready_percent;
  int          word_index;
  logic [31:0] record_words [8];
  bit          holding;
  logic [31:0] held_data;
  logic        held_last;

  // host bus
  bit          bus_active;
  bit          address_accepted;
  logic [11:0] request_address;
  bit          request_write;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  bit          request_now;
  logic [31:0] reply_data;
  bit          reply_error;
  int          request_count;
  int          reply_count;
  int          bus_idle_from;
  logic [31:0] shadow [POSITIONS][16];
  logic [31:0] random_state;

  // helpers

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic stop_on_errors();
    wait (errors >= ERROR_LIMIT);
    $display("too many errors, run stopped");
    finish_run();
  endtask

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [11:0] register_address(input int position, input int index);
    return 12'h100 + 12'(position * 64) + 12'(index * 4);
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      ARM:       return 32'h0000_0001;
      CORR0:     return 32'hFFFF_FFFF;
      CORR1:     return 32'hFFFF_FFFF;
      CORR2:     return 32'hFFFF_FFFF;
      TRIG:      return 32'hFFFF_FFFF;
      MODE:      return 32'h031F_FF07;
      SEG:       return 32'h0000_FFFF;
      FINAL0:    return 32'hFFFF_FFFF;
      FINAL1:    return 32'h0000_FFFF;
      RING_ADDR: return 32'h0000_03FF;
      default:   return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      CORR0:   return 32'h4000_0000;
      CORR1:   return 32'h4000_0000;
      CORR2:   return 32'h4000_0000;
      MODE:    return 32'h0100_4000;
      SEG:     return 32'h0000_4000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_config_register(input int index);
    return index >= CORR0 && index <= FINAL1;
  endfunction

  function automatic bit mode_legal(input logic [31:0] value);
    int pre;
    int lead;
    pre = int'(value[15:8]);
    lead = int'(value[20:16]);
    return pre <= 128 && pre >= 16 + lead;
  endfunction

  function automatic int event_key(input int position, input int index);
    return (position << 26) | index;
  endfunction

  function automatic logic [47:0] corrected_sample(input int position, input int index);
    if (index < 0 || index >= corrected_length[position])
      return 48'hx;
    return corrected_memory[position * STREAM_DEPTH + index][47:0];
  endfunction

  // clocks

  task automatic drive_clk_smp();
    real high;
    real low;
    high = $rtoi(smp_period * 500.0) / 1000.0;
    low = smp_period - high;
    forever begin
      #(low) clk_smp = 1'b1;
      #(high) clk_smp = 1'b0;
    end
  endtask

  task automatic drive_hclk();
    #(hclk_offset);
    forever begin
      hclk = 1'b1;
      #(HCLK_NS / 2.0) hclk = 1'b0;
      #(HCLK_NS / 2.0);
    end
  endtask

  task automatic drive_test_clk();
    if (toggle_test_clk) begin
      forever begin
        #(TEST_CLK_NS / 2.0) test_clk = 1'b0;
        #(TEST_CLK_NS / 2.0) test_clk = 1'b1;
      end
    end
  endtask

  task automatic count_hclk();
    forever begin
      @(posedge hclk);
      hclk_edges++;
    end
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s did not finish in %0.1f us", test_name, watchdog_us));
    finish_run();
  endtask

  // vectors

  task automatic load_case(input string name);
    string directory;
    int    words;
    int    index;
    case_name = name;
    directory = {"tests/cases/", name, "/"};
    for (int i = 0; i < POSITIONS * STREAM_DEPTH; i++) begin
      stream_memory[i] = '1;
      corrected_memory[i] = '1;
    end
    for (int i = 0; i < POSITIONS * EVENT_DEPTH; i++)
      event_memory[i] = '1;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_memory[i] = '1;
    event_slot.delete();
    event_captured.delete();
    record_mask = '1;
    for (int p = 0; p < POSITIONS; p++)
      last_trigger_index[p] = -1;

    $readmemh({directory, "config.hex"}, config_memory);
    if (config_memory[0][35:32] != 0)
      fail($sformatf("%sconfig.hex is empty", directory));
    for (int i = 1; i <= 2 * int'(config_memory[0][31:0]); i++)
      if (i >= CONFIG_DEPTH || config_memory[i][35:32] != 0)
        fail($sformatf("%sconfig.hex holds fewer pairs than its count", directory));

    for (int p = 0; p < POSITIONS; p++) begin
      $readmemh($sformatf("%ssmp%0d.hex", directory, p), stream_memory, p * STREAM_DEPTH);
      $readmemh($sformatf("%scorr%0d.hex", directory, p), corrected_memory, p * STREAM_DEPTH);
      $readmemh($sformatf("%sevents%0d.hex", directory, p), event_memory, p * EVENT_DEPTH);

      stream_length[p] = 0;
      words = 0;
      while (stream_length[p] < STREAM_DEPTH && stream_memory[p * STREAM_DEPTH + stream_length[p]][55:49] == 0) begin
        words += int'(stream_memory[p * STREAM_DEPTH + stream_length[p]][48]);
        stream_length[p]++;
      end
      corrected_length[p] = 0;
      while (corrected_length[p] < STREAM_DEPTH && corrected_memory[p * STREAM_DEPTH + corrected_length[p]][55:48] == 0)
        corrected_length[p]++;
      if (stream_length[p] == 0)
        fail($sformatf("%ssmp%0d.hex is empty", directory, p));
      if (stream_length[p] >= STREAM_DEPTH)
        fail($sformatf("%ssmp%0d.hex is longer than the bench's %0d lines", directory, p, STREAM_DEPTH));
      if (corrected_length[p] != words)
        fail($sformatf("%scorr%0d.hex has %0d samples for %0d valid samples", directory, p, corrected_length[p], words));

      if (event_memory[p * EVENT_DEPTH][35:32] != 0) begin
        fail($sformatf("%sevents%0d.hex is empty", directory, p));
        event_count[p] = 0;
      end else begin
        event_count[p] = int'(event_memory[p * EVENT_DEPTH][31:0]);
      end
      if (1 + 9 * event_count[p] > EVENT_DEPTH) begin
        fail($sformatf("%sevents%0d.hex has more events than the bench holds", directory, p));
        event_count[p] = 0;
      end
      for (int k = 0; k < event_count[p]; k++) begin
        for (int w = 0; w < 9; w++)
          if (event_memory[p * EVENT_DEPTH + 1 + 9 * k + w][35:32] != 0)
            fail($sformatf("%sevents%0d.hex holds fewer words than its count", directory, p));
        index = int'(event_memory[p * EVENT_DEPTH + 1 + 9 * k][31:0]);
        if (index >= words)
          fail($sformatf("%sevents%0d.hex event %0d at sample %0d beyond the stream", directory, p, k, index));
        if (k > 0 && index <= int'(event_memory[p * EVENT_DEPTH + 1 + 9 * (k - 1)][31:0]))
          fail($sformatf("%sevents%0d.hex event %0d is out of order", directory, p, k));
        if (event_memory[p * EVENT_DEPTH + 2 + 9 * k][31:30] != 2'(p) || event_memory[p * EVENT_DEPTH + 2 + 9 * k][15:0] != 0)
          fail($sformatf("%sevents%0d.hex event %0d has a wrong position or event number", directory, p, k));
        event_slot[event_key(p, index)] = k;
      end
      note($sformatf("case %s position %0d: %0d lines, %0d valid samples, %0d trigger samples",
                     name, p, stream_length[p], words, event_count[p]));
    end
  endtask

  function automatic int event_index(input int position, input int k);
    return int'(event_memory[position * EVENT_DEPTH + 1 + 9 * k][31:0]);
  endfunction

  function automatic logic [255:0] event_record(input int position, input int k);
    logic [255:0] record;
    for (int w = 0; w < 8; w++)
      record[32 * w +: 32] = event_memory[position * EVENT_DEPTH + 2 + 9 * k + w][31:0];
    return record;
  endfunction

  // sample streams and trigger latency

  task automatic start_stream(input int position);
    cursor[position] = 0;
    valid_count[position] = 0;
    playing[position] = 1'b1;
  endtask

  task automatic stop_stream(input int position);
    playing[position] = 1'b0;
  endtask

  task automatic handle_trigger(input int position, input int index);
    int           key;
    int           k;
    logic [255:0] record;
    trigger_count[position]++;
    epoch_trigger_count[position]++;
    if (index < 0) begin
      fail($sformatf("trig[%0d] with no valid sample at the pins 6 clk_smp edges earlier", position));
      return;
    end
    last_trigger_index[position] = index;
    key = event_key(position, index);
    if (!event_slot.exists(key)) begin
      fail($sformatf("trig[%0d] for valid sample %0d, which is no trigger sample of case %s", position, index, case_name));
      return;
    end
    k = event_slot[key];
    event_captured[key] = 1'b1;
    if (verbose)
      note($sformatf("trig[%0d] at valid sample %0d, event %0d", position, index, event_number[position]));
    record = event_record(position, k);
    record[15:0] = 16'(event_number[position]);
    event_number[position]++;
    if (rst_smp_n === 1'b0 || drop_triggers) begin
      maybe_dropped++;
      return;
    end
    expect_record[position].push_back(record);
    expect_mask[position].push_back(record_mask);
    expect_kind[position].push_back(FIRM);
    expect_time[position].push_back($realtime);
  endtask

  task automatic drive_samples();
    logic [55:0] entry;
    int          slot;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int s = 0; s < 8; s++)
        captured[p][s] = -1;
      pulse_cycles[p] = 0;
      pulse_rise[p] = -TRIGGER_SPACING;
      pulse_reset[p] = 1'b1;
    end
    forever begin
      @(posedge clk_smp);
      smp_edges++;
      #(DRIVE_NS);

      // a trig pulse is two cycles, and its rise belongs to the sample captured 5 edges before its own edge
      for (int p = 0; p < POSITIONS; p++) begin
        if (rst_smp_n !== 1'b1)
          pulse_reset[p] = 1'b1;
        if (!acq_checks_on)
          continue;
        if ($isunknown(trig[p]))
          fail($sformatf("trig[%0d] is unknown", p));
        if (trig[p] !== 1'b1) begin
          // the acquisition reset clears trig at once, so it may cut a pulse short
          if (pulse_cycles[p] == 1 && !pulse_reset[p])
            fail($sformatf("trig[%0d] high for one cycle only", p));
          pulse_cycles[p] = 0;
          continue;
        end
        pulse_cycles[p]++;
        if (pulse_cycles[p] == 3)
          fail($sformatf("trig[%0d] high for more than two cycles", p));
        if (pulse_cycles[p] > 1)
          continue;
        if (!pulse_reset[p] && smp_edges - pulse_rise[p] < TRIGGER_SPACING)
          fail($sformatf("trig[%0d] rose again %0d clk_smp cycles after its last rise", p, smp_edges - pulse_rise[p]));
        pulse_rise[p] = smp_edges;
        pulse_reset[p] = rst_smp_n !== 1'b1;
        handle_trigger(p, captured[p][(smp_edges - 5) & 7]);
      end

      slot = (smp_edges + 1) & 7;
      for (int p = 0; p < POSITIONS; p++) begin
        if (playing[p] && cursor[p] < stream_length[p]) begin
          entry = stream_memory[p * STREAM_DEPTH + cursor[p]];
          smp_valid[p] = entry[48];
          smp_data[p] = entry[47:0];
          captured[p][slot] = entry[48] ? valid_count[p] : -1;
          valid_count[p] += int'(entry[48]);
          cursor[p]++;
          if (cursor[p] >= stream_length[p])
            playing[p] = 1'b0;
        end else begin
          smp_valid[p] = 1'b0;
          smp_data[p] = 48'({random_word(), random_word()} >> 16);
          captured[p][slot] = -1;
        end
      end
    end
  endtask

  // scoreboard

  function automatic int pending_firm();
    int count;
    count = 0;
    for (int p = 0; p < POSITIONS; p++)
      for (int i = 0; i < expect_kind[p].size(); i++)
        if (expect_kind[p][i] == FIRM)
          count++;
    return count;
  endfunction

  function automatic int pending_all();
    int count;
    count = 0;
    for (int p = 0; p < POSITIONS; p++)
      count += expect_kind[p].size();
    return count;
  endfunction

  // records of recent triggers cannot be published yet, so an acquisition reset drops them and a host reset keeps them
  task automatic mark_pending(input int kind, input real recent_ns);
    bit recent;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int i = expect_kind[p].size() - 1; i >= 0; i--) begin
        recent = expect_time[p][i] >= $realtime - recent_ns;
        if (kind == MUST_DROP || (kind == SMP_MAYBE && recent)) begin
          maybe_dropped++;
          expect_record[p].delete(i);
          expect_mask[p].delete(i);
          expect_kind[p].delete(i);
          expect_time[p].delete(i);
        end else if (kind == SMP_MAYBE) begin
          expect_kind[p][i] = SMP_MAYBE;
        end else if (!recent) begin
          expect_kind[p][i] = HOST_MAYBE;
        end
      end
    end
  endtask

  // Once every record published before an acquisition reset has left the
  // FIFO, the records that the reset may have dropped are known to be lost.
  // Forgetting them keeps a later record with the same words, such as one
  // from a restarted stream, from being matched to one of them.
  task automatic forget_lost_records();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (status[9:4] == 6'd0 && res_valid !== 1'b1 && word_index == 0)
        break;
    end
    if (status[9:4] != 6'd0) begin
      fail("the FIFO did not drain after the acquisition reset");
      return;
    end
    for (int p = 0; p < POSITIONS; p++)
      for (int i = expect_kind[p].size() - 1; i >= 0; i--)
        if (expect_kind[p][i] == SMP_MAYBE) begin
          maybe_dropped++;
          expect_record[p].delete(i);
          expect_mask[p].delete(i);
          expect_kind[p].delete(i);
          expect_time[p].delete(i);
        end
  endtask

  task automatic show_mismatch(input logic [255:0] received, input logic [255:0] expected);
    for (int w = 0; w < 8; w++)
      $display("    word %0d received %h expected %h%s", w, received[32 * w +: 32], expected[32 * w +: 32],
               received[32 * w +: 32] == expected[32 * w +: 32] ? "" : "  <--");
  endtask

  task automatic show_candidates(input logic [255:0] received);
    int           position;
    logic [255:0] record;
    position = int'(received[31:30]);
    for (int k = 0; k < event_count[position]; k++) begin
      record = event_record(position, k);
      if (record[63:32] == received[63:32] && record[95:64] == received[95:64])
        $display("    measurements match the trigger at valid sample %0d of case %s", event_index(position, k), case_name);
    end
  endtask

  // The fit takes the next position after the last one that has a complete slot. A position re-arms
  // only after its packet is sent, so its second waiting trigger dates the completion of the first.
  task automatic check_order(input int position, input int kind);
    int skipped;
    if (kind != FIRM) begin
      order_known = 1'b0;
      return;
    end
    if (order_known) begin
      order_checks++;
      for (int step = 1; step < POSITIONS; step++) begin
        skipped = (order_position + step) % POSITIONS;
        if (skipped == position)
          break;
        if (expect_kind[skipped].size() >= 2 && expect_kind[skipped][0] == FIRM && expect_kind[skipped][1] == FIRM
            && expect_time[skipped][1] + SLOT_COMPLETE_NS < order_trigger_time)
          fail($sformatf("record of position %0d follows one of position %0d, passing over position %0d, whose event %0d was sent before %0.3f ns",
                         position, order_position, skipped, expect_record[skipped][0][15:0], expect_time[skipped][1]));
      end
    end
    order_known = 1'b1;
    order_position = position;
    order_trigger_time = expect_time[position][0];
  endtask

  task automatic match_record(input logic [255:0] received);
    int position;
    int kind;
    position = int'(received[31:30]);
    forever begin
      if (expect_record[position].size() == 0) begin
        fail($sformatf("record of position %0d, event %0d, with no trigger", position, received[15:0]));
        show_mismatch(received, '0);
        return;
      end
      kind = expect_kind[position][0];
      if ((received & expect_mask[position][0]) == (expect_record[position][0] & expect_mask[position][0])) begin
        if (kind != FIRM)
          maybe_delivered++;
        check_order(position, kind);
        void'(expect_record[position].pop_front());
        void'(expect_mask[position].pop_front());
        void'(expect_kind[position].pop_front());
        void'(expect_time[position].pop_front());
        return;
      end
      if (kind == FIRM) begin
        fail($sformatf("record of position %0d differs from the expected event %0d", position, expect_record[position][0][15:0]));
        show_mismatch(received, expect_record[position][0]);
        show_candidates(received);
        void'(expect_record[position].pop_front());
        void'(expect_mask[position].pop_front());
        void'(expect_kind[position].pop_front());
        void'(expect_time[position].pop_front());
        return;
      end

      // an acquisition reset loses the newest records of a position and a host reset the oldest
      if (kind == HOST_MAYBE) begin
        maybe_dropped++;
        void'(expect_record[position].pop_front());
        void'(expect_mask[position].pop_front());
        void'(expect_kind[position].pop_front());
        void'(expect_time[position].pop_front());
      end else begin
        while (expect_kind[position].size() > 0 && expect_kind[position][0] == SMP_MAYBE) begin
          maybe_dropped++;
          void'(expect_record[position].pop_front());
          void'(expect_mask[position].pop_front());
          void'(expect_kind[position].pop_front());
          void'(expect_time[position].pop_front());
        end
      end
    end
  endtask

  task automatic receive_results();
    logic [255:0] record;
    holding = 1'b0;
    word_index = 0;
    forever begin
      @(posedge hclk);
      #(DRIVE_NS);
      case (ready_mode)
        READY_OFF: res_ready = 1'b0;
        READY_ON:  res_ready = 1'b1;
        default:   res_ready = random_range(0, 99) < ready_percent;
      endcase
      #(SAMPLE_NS - DRIVE_NS);

      if (!host_checks_on || hresetn !== 1'b1) begin
        word_index = 0;
        holding = 1'b0;
        continue;
      end
      if ($isunknown(res_valid)) begin
        fail("res_valid is unknown");
        continue;
      end
      if (!bus_active && hclk_edges >= bus_idle_from && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("idle bus with hreadyout %b hresp %b", hreadyout, hresp));
      if (holding && (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last))
        fail("result word changed before res_ready took it");
      holding = 1'b0;
      if (res_valid !== 1'b1)
        continue;
      if ($isunknown({res_data, res_last}))
        fail("res_data or res_last unknown with res_valid");
      if (!res_ready) begin
        holding = 1'b1;
        held_data = res_data;
        held_last = res_last;
        continue;
      end

      record_words[word_index] = res_data;
      if (res_last !== (word_index == 7))
        fail($sformatf("res_last is %b on word %0d of a record", res_last, word_index));
      if (word_index < 7) begin
        word_index++;
        continue;
      end
      word_index = 0;
      for (int w = 0; w < 8; w++)
        record[32 * w +: 32] = record_words[w];
      records_received++;
      arrival_time.push_back($realtime);
      if (verbose)
        note($sformatf("record of position %0d event %0d", record[31:30], record[15:0]));
      match_record(record);
    end
  endtask

  // host bus

  // one process runs every transfer, so that its body is built once
  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                            input bit start_now = 1'b0);
    request_address = address;
    request_write = write;
    request_size = size;
    request_data = write_data;
    request_now = start_now;
    request_count++;
    wait (reply_count == request_count);
    read_data = reply_data;
    error = reply_error;
  endtask

  task automatic serve_bus();
    forever begin
      wait (request_count != reply_count);
      ahb_transfer(request_address, request_write, request_size, request_data, reply_data, reply_error, request_now);
      reply_count++;
    end
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                              input bit start_now);
    int cycles;
    if (!start_now) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    bus_active = 1'b1;
    address_accepted = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    hwdata = random_word();
    #(SAMPLE_NS - DRIVE_NS);
    cycles = 0;
    while (hready !== 1'b1) begin
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("address phase at %h never saw hready", address));
        break;
      end
      @(posedge hclk);
      #(SAMPLE_NS);
    end

    @(posedge hclk);
    #(DRIVE_NS);
    address_accepted = 1'b1;
    hsel = random_word() % 4 == 0;
    htrans = 2'b00;
    haddr = 12'(random_word());
    hwrite = random_word() % 2 == 0;
    hsize = 3'd2;
    hwdata = write ? write_data : random_word();
    #(SAMPLE_NS - DRIVE_NS);
    read_data = 'x;
    error = 1'b0;
    cycles = 0;
    forever begin
      if (hreadyout === 1'b1 && hresp === 1'b0) begin
        read_data = hrdata;
        if (!write && $isunknown(hrdata))
          fail($sformatf("read of %h returned unknown bits %h", address, hrdata));
        break;
      end
      if (hreadyout === 1'b0 && hresp === 1'b1) begin
        @(posedge hclk);
        #(SAMPLE_NS);
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("ERROR response at %h not two cycles (second cycle hreadyout %b hresp %b)", address, hreadyout, hresp));
        error = 1'b1;
        break;
      end
      if (hreadyout !== 1'b0 || hresp !== 1'b0) begin
        fail($sformatf("bad response at %h: hreadyout %b hresp %b", address, hreadyout, hresp));
        error = 1'b1;
        break;
      end
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("transfer at %h never completed", address));
        error = 1'b1;
        break;
      end
      @(posedge hclk);
      #(SAMPLE_NS);
    end
    hsel = 1'b0;
    bus_active = 1'b0;
    bus_idle_from = hclk_edges + 1;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input string what = "", input bit start_now = 1'b0);
    logic [31:0] unused;
    bit          error;
    int          position;
    int          index;
    ahb_access(address, 1'b1, 3'd2, data, unused, error, start_now);
    if (error != expect_error)
      fail($sformatf("write %h to %h %s ended %s, expected %s", data, address, what,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (!error && address >= 12'h100 && address < 12'h200) begin
      position = int'(address[7:6]);
      index = int'(address[5:2]);
      shadow[position][index] = data & register_mask(index);
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error,
                          input string what = "");
    bit error;
    ahb_access(address, 1'b0, 3'd2, 32'h0, data, error);
    if (error != expect_error)
      fail($sformatf("read of %h %s ended %s, expected %s", address, what,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_register(input int position, input int index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bus_read(register_address(position, index), value, 1'b0, what);
    if (value !== expected)
      fail($sformatf("position %0d register %0d reads %h, expected %h (%s)", position, index, value, expected, what));
  endtask

  task automatic check_shadow(input int position, input string what);
    for (int index = CORR0; index <= FINAL1; index++)
      check_register(position, index, shadow[position][index], what);
  endtask

  // packets sent and the acknowledge belong to the acquisition side, so a host reset alone keeps them
  task automatic check_reset_values(input string what, input bit acquisition_too = 1'b1);
    logic [31:0] value;
    for (int p = 0; p < POSITIONS; p++) begin
      if (acquisition_too) begin
        check_register(p, ARM, 32'h0, what);
      end else begin
        read_arm(p, value);
        if (value[0] !== 1'b0)
          fail($sformatf("ARM of position %0d reads %h %s", p, value, what));
      end
      for (int index = CORR0; index <= FINAL1; index++) begin
        check_register(p, index, register_reset(index), what);
        shadow[p][index] = register_reset(index);
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(STATUS_ADDRESS, status, 1'b0, "STATUS");
    if ((status & ~32'h00FF_03F1) != 0)
      fail($sformatf("STATUS %h has unused bits set", status));
  endtask

  task automatic read_arm(input int position, output logic [31:0] value);
    bus_read(register_address(position, ARM), value, 1'b0, "ARM");
    if ((value & ~32'h0000_00F7) != 0)
      fail($sformatf("ARM of position %0d reads %h with unused bits set", position, value));
    if (value[1] == 1'b0 && value[2] == 1'b1)
      fail($sformatf("position %0d busy with its acknowledge low", position));
  endtask

  task automatic wait_ack(input int position, input bit level, input int limit = 400);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      read_arm(position, value);
      if (value[1] == level)
        return;
    end
    fail($sformatf("acknowledge of position %0d did not go to %0d", position, level));
  endtask

  task automatic wait_status_ready(input int limit = 200);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[0] == 1'b1)
        return;
    end
    fail("STATUS bit 0 did not rise after the acquisition reset");
  endtask

  // configuration and arming

  task automatic apply_config();
    int          pairs;
    logic [11:0] address;
    logic [31:0] data;
    pairs = int'(config_memory[0][31:0]);
    for (int i = 0; i < pairs; i++) begin
      address = config_memory[1 + 2 * i][11:0];
      data = config_memory[2 + 2 * i][31:0];
      if (address < 12'h100 || address >= 12'h200 || !is_config_register(int'(address[5:2])) || address[1:0] != 0)
        fail($sformatf("config.hex of %s writes %h, which is no configuration register", case_name, address));
      bus_write(address, data, int'(address[5:2]) == MODE && !mode_legal(data), "from config.hex");
    end
  endtask

  task automatic note_armed(input int position);
    armed_pre[position] = int'(shadow[position][MODE][15:8]);
    armed_lead[position] = int'(shadow[position][MODE][20:16]);
  endtask

  task automatic arm_positions(input logic [3:0] mask);
    for (int p = 0; p < POSITIONS; p++)
      if (mask[p]) begin
        note_armed(p);
        bus_write(register_address(p, ARM), 32'h1, 1'b0, "arm");
      end
    for (int p = 0; p < POSITIONS; p++)
      if (mask[p])
        wait_ack(p, 1'b1);
  endtask

  task automatic disarm_positions(input logic [3:0] mask, input int limit = 2000);
    for (int p = 0; p < POSITIONS; p++)
      if (mask[p])
        bus_write(register_address(p, ARM), 32'h0, 1'b0, "disarm");
    for (int p = 0; p < POSITIONS; p++)
      if (mask[p])
        wait_ack(p, 1'b0, limit);
  endtask

  task automatic wait_streams_done(input logic [3:0] mask, input real limit_us);
    real deadline;
    bit  done;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      done = 1'b1;
      for (int p = 0; p < POSITIONS; p++)
        if (mask[p] && playing[p])
          done = 1'b0;
      if (done)
        return;
      if ($realtime > deadline) begin
        fail("sample streams did not finish in time");
        return;
      end
      wait_hclk(16);
    end
  endtask

  task automatic wait_drained(input real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (pending_firm() > 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("%0d expected records did not arrive within %0.1f us", pending_firm(), limit_us));
        for (int p = 0; p < POSITIONS; p++)
          for (int i = 0; i < expect_kind[p].size(); i++)
            if (expect_kind[p][i] == FIRM)
              $display("    position %0d event %0d triggered at %0.3f ns", p, expect_record[p][i][15:0], expect_time[p][i]);
        return;
      end
      wait_hclk(16);
    end
    wait_hclk(100);
  endtask

  // capture check
  task automatic check_captures(input logic [3:0] mask);
    int last;
    int index;
    int taken;
    for (int p = 0; p < POSITIONS; p++) begin
      if (!mask[p])
        continue;
      last = -MUST_GAP;
      taken = 0;
      for (int k = 0; k < event_count[p]; k++) begin
        index = event_index(p, k);
        if (event_captured.exists(event_key(p, index))) begin
          last = index;
          taken++;
        end else if (index >= MUST_FIRST && index - last >= MUST_GAP) begin
          fail($sformatf("position %0d did not trigger at valid sample %0d of case %s", p, index, case_name));
        end
      end
      note($sformatf("position %0d took %0d of %0d trigger samples of case %s", p, taken, event_count[p], case_name));
    end
  endtask

  // ring reads

  task automatic check_ring(input int position, input int channel, input int first, input int count);
    logic [31:0] value;
    logic [47:0] sample;
    int          index;
    bus_write(register_address(position, RING_ADDR), (channel << 8) | first, 1'b0, "RING_ADDR");
    for (int i = 0; i < count; i++) begin
      bus_read(register_address(position, RING_DATA), value, 1'b0, "RING_DATA");
      index = last_trigger_index[position] - armed_pre[position] + first + i;
      sample = corrected_sample(position, index);
      if ($isunknown(sample)) begin
        fail($sformatf("ring index %0d of position %0d lies outside the corrected samples", first + i, position));
        return;
      end
      if (value !== {16'h0, sample[16 * channel +: 16]}) begin
        fail($sformatf("ring of position %0d channel %0d index %0d reads %h, expected %h (valid sample %0d)",
                       position, channel, first + i, value, sample[16 * channel +: 16], index));
        return;
      end
    end
    check_register(position, RING_ADDR, ((channel << 8) + first + count) & 32'h3FF, "RING_ADDR after reads");
  endtask

  task automatic check_rings(input logic [3:0] mask, input int count);
    logic [31:0] value;
    for (int p = 0; p < POSITIONS; p++) begin
      if (!mask[p])
        continue;
      for (int channel = 0; channel < 3; channel++)
        check_ring(p, channel, (256 - count) / 2, count);
      bus_write(register_address(p, RING_ADDR), 32'h305, 1'b0, "RING_ADDR channel 3");
      bus_read(register_address(p, RING_DATA), value, 1'b1, "RING_DATA of channel 3");
      check_register(p, RING_ADDR, 32'h305, "RING_ADDR after a refused read");
    end
  endtask

  // resets

  // starts at the next rising clk_smp edge, or at the last edge of either kind
  task automatic smp_reset_low(input int cycles, input bit at_edge = 1'b0);
    if (!at_edge)
      @(posedge clk_smp);
    #(DRIVE_NS);
    smp_reset_start = $realtime;
    order_known = 1'b0;
    note("rst_smp_n low");
    rst_smp_n = 1'b0;
    repeat (cycles) @(posedge clk_smp);
    #(DRIVE_NS);
    for (int p = 0; p < POSITIONS; p++) begin
      event_number[p] = 0;
      epoch_trigger_count[p] = 0;
    end
    smp_reset_end = $realtime;
    rst_smp_n = 1'b1;
  endtask

  task automatic smp_reset_pulse(input int cycles, input bit at_edge = 1'b0);
    mark_pending(SMP_MAYBE, 280.0 * smp_period);
    smp_reset_low(cycles, at_edge);
  endtask

  // asserted at once, released just after an hclk edge once the minimum time is over
  task automatic host_reset_low(input int cycles);
    real start;
    start = $realtime;
    order_known = 1'b0;
    note("hresetn low");
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (cycles) @(posedge hclk);
    while ($realtime + DRIVE_NS - start < real'(cycles) * HCLK_NS - 0.001)
      @(posedge hclk);
    #(DRIVE_NS);
    hresetn = 1'b1;
  endtask

  // returns at the drive point of the first hclk cycle after the release
  task automatic host_reset_pulse(input int cycles, input real delay, input int kind);
    #(delay);
    mark_pending(kind, 280.0 * smp_period);
    host_reset_low(cycles);
  endtask

  // runs

  task automatic start_all(input logic [3:0] mask);
    for (int p = 0; p < POSITIONS; p++)
      if (mask[p])
        start_stream(p);
  endtask

  task automatic run_case(input string name, input bit read_rings);
    int    last [POSITIONS];
    bit    disarmed [POSITIONS];
    bit    done;
    real   deadline;
    if (name != "")
      load_case(name);
    apply_config();
    arm_positions(4'hF);
    start_all(4'hF);
    for (int p = 0; p < POSITIONS; p++) begin
      last[p] = event_count[p] > 0 ? event_index(p, event_count[p] - 1) : -1;
      disarmed[p] = 1'b0;
    end

    // disarm each position right after its last trigger, so its rings keep that window
    deadline = $realtime + 2000.0 * 1000.0;
    forever begin
      done = 1'b1;
      for (int p = 0; p < POSITIONS; p++) begin
        if (!disarmed[p] && event_count[p] > 0 && last_trigger_index[p] == last[p]) begin
          bus_write(register_address(p, ARM), 32'h0, 1'b0, "disarm after the last trigger");
          disarmed[p] = 1'b1;
        end
        if (!disarmed[p] && !playing[p]) begin
          if (event_count[p] > 0)
            fail($sformatf("position %0d did not trigger at its last trigger sample %0d", p, last[p]));
          bus_write(register_address(p, ARM), 32'h0, 1'b0, "disarm");
          disarmed[p] = 1'b1;
        end
        done &= disarmed[p];
      end
      if (done)
        break;
      if ($realtime > deadline) begin
        fail("case did not reach its last triggers");
        break;
      end
      wait_hclk(1);
    end
    for (int p = 0; p < POSITIONS; p++)
      wait_ack(p, 1'b0, 2000);
    wait_streams_done(4'hF, 2000.0);
    wait_drained(200.0);
    check_captures(4'hF);
    if (read_rings)
      for (int p = 0; p < POSITIONS; p++)
        if (event_count[p] > 0)
          check_rings(4'(1 << p), 256);
  endtask

  task automatic run_workload();
    real first;
    real figure;
    real slope;
    real sum_index;
    real sum_time;
    real sum_square;
    real sum_product;
    int  count;
    int  span;
    load_case("workload");
    apply_config();
    ready_mode = READY_ON;
    arm_positions(4'hF);
    arrival_time.delete();
    start_all(4'hF);
    wait_streams_done(4'hF, 5000.0);
    disarm_positions(4'hF);
    wait_drained(500.0);
    count = arrival_time.size();
    if (count < 3) begin
      fail($sformatf("workload gave %0d records, too few to measure", count));
      return;
    end
    // Arrivals are seen on hclk edges, 20 ns apart, and the bench's clk_smp
    // of 6.249 ns drifts against hclk, so the first and last arrivals alone
    // resolve only one hclk period over the span (0.014 cycles at 56
    // records). The figure is the least-squares slope of arrival against
    // record number, over every record.
    first = arrival_time[0];
    sum_index = 0.0;
    sum_time = 0.0;
    sum_square = 0.0;
    sum_product = 0.0;
    for (int index = 0; index < count; index++) begin
      sum_index += real'(index);
      sum_time += arrival_time[index] - first;
      sum_square += real'(index) * real'(index);
      sum_product += real'(index) * (arrival_time[index] - first);
    end
    slope = (real'(count) * sum_product - sum_index * sum_time) / (real'(count) * sum_square - sum_index * sum_index);
    figure = slope / (4.0 * smp_period);
    span = count - 1;
    $display("FIGURE fit_cycles_per_segment %0.2f", figure);
    note($sformatf("workload: first to last record %0.3f clk_qtr cycles a segment",
                   (arrival_time[span] - first) / real'(span) / (4.0 * smp_period)));
    note($sformatf("workload: %0d records, %0d %0d %0d %0d triggers", count,
                   trigger_count[0], trigger_count[1], trigger_count[2], trigger_count[3]));
  endtask

  task automatic run_basic();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    run_case("basic", 1'b1);
  endtask

  task automatic run_falling_gaps();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    run_case("falling", 1'b1);
    run_case("gaps", 1'b1);
  endtask

  task automatic run_ramp();
    bit lead_seen;
    ready_mode = READY_ON;
    run_case("ramp", 1'b1);
    lead_seen = 1'b0;
    for (int p = 0; p < POSITIONS; p++)
      lead_seen |= armed_lead[p] > 0;
    if (!lead_seen)
      fail("ramp case programs no position with a lead");
  endtask

  task automatic run_clamp();
    int clamped;
    int missing;
    logic [255:0] record;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    run_case("clamp", 1'b1);
    clamped = 0;
    missing = 0;
    for (int p = 0; p < POSITIONS; p++)
      for (int k = 0; k < event_count[p]; k++) begin
        record = event_record(p, k);
        if (!event_captured.exists(event_key(p, event_index(p, k))))
          continue;
        clamped += int'(record[22]);
        missing += int'(record[21:19] != 0);
      end
    note($sformatf("clamp case: %0d clamped records, %0d with a missing 90%% point", clamped, missing));
    if (clamped == 0 || missing == 0)
      fail("clamp case gave no clamped record or none with a missing 90% point");
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] written;
    bit          error;
    int          total;
    int          expected_count;
    logic [11:0] unmapped [$];
    logic [31:0] bad_modes [$];
    logic [31:0] good_modes [$];
    int          first_count [POSITIONS];
    int          busy_count;
    int          first_records;

    // identity and reset values
    bus_read(ID_ADDRESS, value, 1'b0, "ID");
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    read_status(status);
    if (status !== 32'h0000_0001)
      fail($sformatf("STATUS after reset reads %h", status));
    check_reset_values("after reset");

    // read back with unused bits
    for (int p = 0; p < POSITIONS; p++)
      for (int index = CORR0; index <= RING_ADDR; index++) begin
        written = random_word();
        if (index == MODE)
          written = {written[31:16] & 16'hFFE0, 8'd100, written[7:0]};
        bus_write(register_address(p, index), written, 1'b0, "random value");
        check_register(p, index, written & register_mask(index), "written value");
      end
    for (int p = 0; p < POSITIONS; p++)
      for (int index = CORR0; index <= FINAL1; index++)
        bus_write(register_address(p, index), register_reset(index), 1'b0, "back to reset");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(ID_ADDRESS, 1'b0, 3'(size), 32'h0, value, error);
      if (!error)
        fail($sformatf("read of ID with hsize %0d not refused", size));
      ahb_access(register_address(size % 4, CORR1), 1'b1, 3'(size), 32'h1234_5678, value, error);
      if (!error)
        fail($sformatf("write with hsize %0d not refused", size));
      check_register(size % 4, CORR1, register_reset(CORR1), "after a refused write");
    end

    // addresses outside the map
    unmapped = '{12'h008, 12'h00C, 12'h010, 12'h0FC, 12'h12C, 12'h130, 12'h13C, 12'h1AC, 12'h1FC,
                 12'h200, 12'h228, 12'h400, 12'h7FC, 12'hFFC, 12'h102, 12'h111, 12'h001};
    foreach (unmapped[i]) begin
      bus_read(unmapped[i], value, 1'b1, "unmapped");
      bus_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped");
    end
    for (int p = 0; p < POSITIONS; p++) begin
      check_register(p, ARM, 32'h0, "after unmapped writes");
      check_register(p, CORR0, register_reset(CORR0), "after unmapped writes");
    end

    // transfers the slave must not take
    @(posedge hclk);
    #(DRIVE_NS);
    hready_hold = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = register_address(0, TRIG);
    hwrite = 1'b1;
    hsize = 3'd2;
    @(posedge hclk);
    #(DRIVE_NS);
    hready_hold = 1'b0;
    hwdata = 32'hDEAD_BEEF;
    htrans = 2'b01;
    hsel = 1'b1;
    haddr = register_address(0, TRIG);
    hwrite = 1'b1;
    @(posedge hclk);
    #(DRIVE_NS);
    hwdata = 32'hDEAD_BEEF;
    htrans = 2'b00;
    @(posedge hclk);
    #(DRIVE_NS);
    haddr = register_address(0, TRIG);
    @(posedge hclk);
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    #(DRIVE_NS);
    htrans = 2'b00;
    check_register(0, TRIG, 32'h0, "after transfers not for this slave");

    // MODE limits
    bad_modes = '{32'h0000_8100, 32'h0000_0F00, 32'h0005_1400, 32'h0000_FF00, 32'h0000_0000, 32'h001F_2E00, 32'h0001_1000};
    good_modes = '{32'h0000_1000, 32'h0000_8000, 32'h001F_2F00, 32'h031F_8007, 32'h0005_1500};
    foreach (bad_modes[i]) begin
      bus_write(register_address(i % 4, MODE), bad_modes[i], 1'b1, "MODE outside the limits");
      check_register(i % 4, MODE, register_reset(MODE), "after a refused MODE");
    end
    foreach (good_modes[i]) begin
      bus_write(register_address(i % 4, MODE), good_modes[i], 1'b0, "MODE at the limits");
      check_register(i % 4, MODE, good_modes[i], "MODE at the limits");
    end
    for (int p = 0; p < POSITIONS; p++)
      bus_write(register_address(p, MODE), register_reset(MODE), 1'b0, "MODE back to reset");

    // arming handshake and writes that race it
    load_case("basic");
    apply_config();
    ready_mode = READY_OFF;
    for (int p = 0; p < POSITIONS; p++) begin
      written = shadow[p][TRIG];
      bus_write(register_address(p, TRIG), {16'hFFFF, written[15:0]}, 1'b0, "slope that never triggers");
      bus_write(register_address(p, TRIG), written, 1'b0, "level right before arming");
      note_armed(p);
      bus_write(register_address(p, ARM), 32'h1, 1'b0, "arm");
      if (p % 2 == 0) begin
        bus_write(register_address(p, ARM), 32'h0, 1'b1, "disarm before the acknowledge");
        bus_read(register_address(p, ARM), value, 1'b0, "ARM while arming");
        if (value[0] !== 1'b1)
          fail($sformatf("ARM of position %0d reads %h after a refused disarm", p, value));
      end else begin
        bus_write(register_address(p, CORR0), ~shadow[p][CORR0], 1'b1, "configuration while arming");
      end
      wait_ack(p, 1'b1);
      bus_write(register_address(p, ARM), 32'h1, 1'b0, "arm again");
      for (int index = CORR0; index <= FINAL1; index++)
        bus_write(register_address(p, index), ~shadow[p][index], 1'b1, "configuration of an armed position");
      bus_write(register_address(p, RING_ADDR), 32'h012, 1'b0, "RING_ADDR while armed");
      bus_read(register_address(p, RING_DATA), value, 1'b1, "RING_DATA while armed");
      check_register(p, RING_ADDR, 32'h012, "RING_ADDR after a refused read");
      check_shadow(p, "after refused writes");
    end
    read_status(status);
    if (status[19:16] !== 4'hF || status[0] !== 1'b1)
      fail($sformatf("STATUS with all positions armed reads %h", status));

    // results pile up in the FIFO while the stream is held
    start_all(4'hF);
    wait_streams_done(4'hF, 2000.0);
    total = 0;
    for (int p = 0; p < POSITIONS; p++)
      total += trigger_count[p];
    expected_count = total > 32 ? 32 : total;
    for (int i = 0; i < 2000; i++) begin
      read_status(status);
      if (int'(status[9:4]) == expected_count && (total > 32 || status[23:20] == 0))
        break;
      wait_hclk(20);
    end
    if (int'(status[9:4]) != expected_count)
      fail($sformatf("STATUS counts %0d records in the FIFO, expected %0d", status[9:4], expected_count));
    for (int p = 0; p < POSITIONS; p++) begin
      read_arm(p, value);
      if (total <= 32 && value[7:4] !== 4'(trigger_count[p]))
        fail($sformatf("ARM of position %0d counts %0d packets, expected %0d", p, value[7:4], trigger_count[p] % 16));
    end

    // a full FIFO holds the formatter back and loses nothing
    disarm_positions(4'hF);
    load_case("falling");
    apply_config();
    arm_positions(4'hF);
    start_all(4'hF);
    wait_streams_done(4'hF, 2000.0);
    wait_ns(20000.0);
    read_status(status);
    if (pending_firm() < 32)
      fail($sformatf("only %0d records waiting, too few to fill the FIFO", pending_firm()));
    if (status[9:4] !== 6'd32)
      fail($sformatf("STATUS counts %0d records in a full FIFO", status[9:4]));
    check_captures(4'hF);

    // with the fit held, a position takes one trigger more than its bank has free slots, then waits
    busy_count = 0;
    disarm_positions(4'hF);
    load_case("workload");
    apply_config();
    arm_positions(4'hF);
    for (int p = 0; p < POSITIONS; p++)
      first_count[p] = trigger_count[p];
    start_all(4'hF);
    wait_streams_done(4'hF, 2000.0);
    for (int p = 0; p < POSITIONS; p++) begin
      read_arm(p, value);
      note($sformatf("position %0d took %0d triggers with the fit held, %0d records waiting, busy %b",
                     p, trigger_count[p] - first_count[p], expect_kind[p].size(), value[2]));
      if (trigger_count[p] - first_count[p] > 9)
        fail($sformatf("position %0d took %0d triggers with the fit held and a bank of 8 slots",
                       p, trigger_count[p] - first_count[p]));
      if (trigger_count[p] - first_count[p] == 9 && value[2] !== 1'b1)
        fail($sformatf("position %0d not busy with a full bank, ARM reads %h", p, value));
      busy_count += int'(value[2]);
    end
    if (busy_count == 0)
      fail("no position waits for a free slot with the fit held");

    // A slow host keeps the FIFO full, so that the roots, the solver and the sums all move on at
    // the record taken. Each result must still come from its own segment.
    ready_mode = READY_RANDOM;
    ready_percent = 3;
    first_records = records_received;
    wait (records_received >= first_records + 8);
    ready_percent = 50;
    wait_drained(600.0);
    read_status(status);
    if (status[9:4] !== 6'd0)
      fail($sformatf("STATUS counts %0d records after draining", status[9:4]));

    // disarm and the writes that race the acknowledge
    for (int p = 0; p < POSITIONS; p++) begin
      bus_write(register_address(p, ARM), 32'h0, 1'b0, "disarm");
      if (p % 2 == 0)
        bus_write(register_address(p, ARM), 32'h1, 1'b1, "arm before the acknowledge falls");
      else
        bus_write(register_address(p, SEG), ~shadow[p][SEG], 1'b1, "configuration while disarming");
      wait_ack(p, 1'b0);
      check_shadow(p, "after refused writes while disarming");
      bus_write(register_address(p, SEG), shadow[p][SEG] ^ 32'h0101, 1'b0, "configuration once idle");
      check_shadow(p, "after a write once idle");
    end
    read_status(status);
    if (status[23:16] !== 8'h00)
      fail($sformatf("STATUS with all positions idle reads %h", status));
  endtask

  task automatic run_ring_race();
    logic [31:0] value;
    logic [47:0] sample;
    int          end_cycles;
    int          start;
    int          offset;
    int          channel;
    int          first;
    int          address;
    int          index;
    int          okay;
    int          refused;
    int          count;
    int          position;
    int          trigger;
    bit          error;

    load_case("basic");
    apply_config();
    ready_mode = READY_ON;

    // time from trig to the end of a packet, seen in ARM bit 2
    arm_positions(4'h1);
    count = trigger_count[0];
    start_stream(0);
    wait (trigger_count[0] > count);
    start = hclk_edges;
    do
      read_arm(0, value);
    while (value[2] == 1'b1 || hclk_edges - start < 20);
    end_cycles = hclk_edges - start;
    note($sformatf("packet ends about %0d hclk cycles after trig", end_cycles));
    disarm_positions(4'h1);
    stop_stream(0);
    wait_drained(100.0);

    for (int iteration = 0; iteration < 24; iteration++) begin
      position = iteration % 4;
      offset = end_cycles - 14 + iteration;
      channel = iteration % 3;
      first = random_range(0, 200);
      arm_positions(4'(1 << position));
      count = trigger_count[position];
      start_stream(position);
      wait (trigger_count[position] > count);
      start = hclk_edges;
      trigger = last_trigger_index[position];
      bus_write(register_address(position, RING_ADDR), (channel << 8) | first, 1'b0, "RING_ADDR");
      while (hclk_edges < start + offset - 1)
        @(posedge hclk);
      bus_write(register_address(position, ARM), 32'h0, 1'b0, "disarm near the end of the packet");

      // each read is refused or returns the frozen window, never a new sample
      address = first;
      okay = 0;
      refused = 0;
      for (int i = 0; i < 40; i++) begin
        ahb_access(register_address(position, RING_DATA), 1'b0, 3'd2, 32'h0, value, error);
        if (error) begin
          refused++;
          continue;
        end
        okay++;
        index = trigger - armed_pre[position] + address;
        sample = corrected_sample(position, index);
        if (value !== {16'h0, sample[16 * channel +: 16]})
          fail($sformatf("race read %0d of position %0d channel %0d index %0d gave %h, frozen sample is %h",
                         i, position, channel, address, value, sample[16 * channel +: 16]));
        address++;
        if (address > 255)
          break;
      end
      wait_ack(position, 1'b0);
      check_register(position, RING_ADDR, ((channel << 8) + address) & 32'h3FF, "RING_ADDR after race reads");
      note($sformatf("race %0d: disarm %0d cycles after trig, %0d reads returned data, %0d refused",
                     iteration, offset, okay, refused));
      stop_stream(position);
      wait_drained(100.0);
    end
  endtask

  task automatic run_disarm();
    logic [31:0] value;
    logic [31:0] status;
    real         delays [$];
    real         disarm_time;
    int          position;
    int          count;
    bit          error;
    bit          changed;
    bit          busy_seen;
    int          reads;

    load_case("basic");
    apply_config();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    delays = '{30.0, 400.0, 900.0, 1300.0, 1700.0, 2100.0, 2500.0, 2900.0, 3300.0, 3800.0, 4400.0, 5000.0};
    foreach (delays[i]) begin
      position = i % 4;
      arm_positions(4'(1 << position));
      count = trigger_count[position];
      start_stream(position);
      wait (trigger_count[position] > count);
      wait_ns(delays[i]);
      bus_write(register_address(position, ARM), 32'h0, 1'b0, "disarm during a packet");
      disarm_time = $realtime;

      // the acknowledge holds until the packet is done, and configuration stays closed
      changed = 1'b0;
      busy_seen = 1'b0;
      reads = 0;
      forever begin
        ahb_access(register_address(position, FINAL1), 1'b1, 3'd2, shadow[position][FINAL1] ^ 32'h5A5A, value, error);
        read_arm(position, value);
        reads++;
        busy_seen |= value[2];
        if (value[1] == 1'b1 && !error)
          fail($sformatf("configuration write to position %0d taken while its acknowledge is high", position));
        if (!error)
          changed = 1'b1;
        if (value[1] == 1'b0)
          break;
        if (reads > 1000) begin
          fail($sformatf("position %0d acknowledge did not fall after a disarm", position));
          break;
        end
      end
      note($sformatf("disarm %0.0f ns after trig: busy %0s, acknowledge fell after %0.0f ns",
                     delays[i], busy_seen ? "seen" : "not seen", $realtime - disarm_time));
      if (delays[i] < 2000.0 && !busy_seen)
        fail($sformatf("position %0d not busy within %0.0f ns of its trigger", position, delays[i] + 200.0));
      if (!changed)
        check_shadow(position, "after refused writes during a packet");
      bus_write(register_address(position, FINAL1), shadow[position][FINAL1], 1'b0, "configuration once idle");
      read_status(status);
      if (status[16 + position] !== 1'b0 || status[20 + position] !== 1'b0)
        fail($sformatf("STATUS %h shows position %0d not idle", status, position));
      if (delays[i] < 2000.0)
        for (int channel = 0; channel < 3; channel++)
          check_ring(position, channel, 0, 8);
      stop_stream(position);
      wait_drained(100.0);
    end
  endtask

  task automatic status_during_smp_reset(output bit done);
    logic [31:0] status;
    real         start;
    real         fall_limit;
    real         fall_time;
    real         rise_limit;
    real         release_time;
    bit          fallen;
    wait (rst_smp_n === 1'b0);
    start = smp_reset_start;
    fall_limit = 16.0 * smp_period + 8.0 * HCLK_NS;
    fallen = 1'b0;
    fall_time = 0.0;
    while ($realtime - start < 3000.0) begin
      read_status(status);
      if (!fallen && status[0] == 1'b0) begin
        fallen = 1'b1;
        fall_time = $realtime;
        if (fall_time - start > fall_limit)
          fail($sformatf("STATUS bit 0 fell %0.1f ns after the acquisition reset began", fall_time - start));
      end
      if (fallen && status[0] == 1'b1 && rst_smp_n === 1'b0)
        fail("STATUS bit 0 rose while rst_smp_n is low");
      if (fallen && status[0] == 1'b1) begin
        release_time = smp_reset_end;
        rise_limit = 24.0 * smp_period + 8.0 * HCLK_NS;
        if ($realtime - release_time > rise_limit)
          fail($sformatf("STATUS bit 0 rose %0.1f ns after the acquisition reset ended", $realtime - release_time));
        done = 1'b1;
        return;
      end
    end
    fail(fallen ? "STATUS bit 0 did not rise after the acquisition reset" : "STATUS bit 0 did not fall in the acquisition reset");
    done = 1'b0;
  endtask

  task automatic wait_rearmed(input logic [3:0] mask);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if ((status[19:16] & mask) == mask)
        return;
    end
    fail($sformatf("positions %b did not re-arm by themselves after the acquisition reset, STATUS %h", mask, status));
  endtask

  task automatic ring_read_any(input int position, input string what);
    logic [31:0] value;
    bit          error;
    ahb_access(register_address(position, RING_DATA), 1'b0, 3'd2, 32'h0, value, error, 1'b1);
    if (!error && value[31:16] !== 16'h0)
      fail($sformatf("RING_DATA %s reads %h", what, value));
  endtask

  task automatic run_smp_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [47:0] sample;
    bit          error;
    real         read_start;
    int          read_edges;
    int          okay_count;
    int          error_count;
    int          channel;
    int          first;
    bit          done;
    int          count;
    int          published;
    int          delivered;
    int          spare;
    int          rise;
    logic [3:0]  seen [2];
    bit          cut_seen;
    bit          hidden_seen;

    load_case("workload");
    apply_config();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    arm_positions(4'hF);
    start_all(4'hF);

    // position 3 keeps a frozen window to read from
    spare = 3;
    count = trigger_count[spare];
    wait (trigger_count[spare] > count);
    disarm_positions(4'(1 << spare));
    check_ring(spare, 0, 0, 8);
    wait_ns(3000.0);

    // published records survive, STATUS bit 0 follows the reset
    ready_mode = READY_OFF;
    wait_ns(8000.0);
    read_status(status);
    published = int'(status[9:4]);
    delivered = maybe_delivered;
    note($sformatf("%0d records published before the acquisition reset", published));
    if (published < 2)
      fail("too few records in the FIFO to check that they survive the acquisition reset");
    fork
      smp_reset_pulse(8);
      status_during_smp_reset(done);
    join
    ring_read_any(spare, "in the first cycle after STATUS bit 0 rose");
    wait_rearmed(4'h7);
    ready_mode = READY_RANDOM;
    wait_ns(6000.0);
    if (maybe_delivered - delivered < published)
      fail($sformatf("%0d records were published before the acquisition reset, %0d delivered after it",
                     published, maybe_delivered - delivered));

    // The reset starts at every clk_smp edge from the address phase of a ring
    // read of a frozen window to the end of the read. An OKAY must carry the
    // sample at RING_ADDR and advance it; an ERROR must leave it.
    bus_write(register_address(spare, RING_ADDR), 32'h010, 1'b0, "RING_ADDR");
    address_accepted = 1'b0;
    fork
      ahb_access(register_address(spare, RING_DATA), 1'b0, 3'd2, 32'h0, value, error);
      begin
        wait (address_accepted);
        read_start = $realtime;
      end
    join
    read_edges = int'((($realtime - read_start) * 2.0) / smp_period) + 2;
    note($sformatf("a ring read lasts %0.1f ns, the reset starts at %0d clk_smp edges in turn", $realtime - read_start, read_edges));
    okay_count = 0;
    error_count = 0;
    for (int edge_index = 0; edge_index < read_edges; edge_index++) begin
      count = trigger_count[spare];
      arm_positions(4'(1 << spare));
      while (trigger_count[spare] == count) begin
        if (!playing[spare])
          start_stream(spare);
        wait_hclk(16);
      end
      disarm_positions(4'(1 << spare));
      channel = edge_index % 3;
      first = random_range(0, 255);
      sample = corrected_sample(spare, last_trigger_index[spare] - armed_pre[spare] + first);
      bus_write(register_address(spare, RING_ADDR), (channel << 8) | first, 1'b0, "RING_ADDR");
      address_accepted = 1'b0;
      fork
        ahb_access(register_address(spare, RING_DATA), 1'b0, 3'd2, 32'h0, value, error);
        begin
          wait (address_accepted);
          repeat (edge_index + 1) @(clk_smp);
          smp_reset_pulse(8, 1'b1);
        end
      join
      if (error) begin
        error_count++;
        check_register(spare, RING_ADDR, (channel << 8) | first, "RING_ADDR after an ERROR across the acquisition reset");
      end else begin
        okay_count++;
        if (value !== {16'h0, sample[16 * channel +: 16]})
          fail($sformatf("RING_DATA read with the acquisition reset %0d clk_smp edges in ended OKAY with %h, expected %h",
                         edge_index + 1, value, sample[16 * channel +: 16]));
        check_register(spare, RING_ADDR, ((channel << 8) + first + 1) & 32'h3FF, "RING_ADDR after an OKAY across the acquisition reset");
      end
      wait_status_ready();
      ring_read_any(spare, "right after the acquisition reset");
      forget_lost_records();
      wait_rearmed(4'h7);
    end
    note($sformatf("ring reads across the acquisition reset: %0d OKAY, %0d ERROR", okay_count, error_count));
    if (okay_count == 0 || error_count == 0)
      fail("the acquisition reset did not start both before and after the ring's reply");
    for (int p = 0; p < 3; p++)
      if (!playing[p])
        start_stream(p);

    wait_ns(8000.0);
    for (int p = 0; p < 3; p++)
      if (epoch_trigger_count[p] == 0)
        fail($sformatf("position %0d did not trigger after the last acquisition reset", p));
    disarm_positions(4'h7, 4000);
    wait_drained(400.0);

    // A reset whose clear lands on the edge where trig rises must leave no pulse after it. Every
    // position gets an edge at the same sample of a synthetic stream, and the reset starts in each
    // of the 8 cycles before the rise.
    for (int p = 0; p < POSITIONS; p++) begin
      stop_stream(p);
      event_count[p] = 0;
    end
    build_growing(1'b0);
    apply_config();
    arm_positions(4'hF);
    cut_seen = 1'b0;
    hidden_seen = 1'b0;
    for (int offset = 1; offset <= 8; offset++) begin
      @(posedge clk_smp);
      #(SAMPLE_NS);
      start_all(4'hF);
      rise = smp_edges + 1 + event_index(0, 0) + 6;
      wait (smp_edges == rise - offset - 1);
      fork
        smp_reset_pulse(8);
        begin
          wait (smp_edges == rise);
          #(SAMPLE_NS);
          seen[0] = trig;
          @(posedge clk_smp);
          #(SAMPLE_NS);
          seen[1] = trig;
        end
      join
      note($sformatf("acquisition reset %0d cycles before a rise: trig %b, then %b", offset, seen[0], seen[1]));
      cut_seen |= seen[0] == 4'hF && seen[1] == 4'h0;
      hidden_seen |= seen[0] == 4'h0 && seen[1] == 4'h0;
      for (int p = 0; p < POSITIONS; p++)
        stop_stream(p);
      wait_status_ready();
      wait_rearmed(4'hF);
    end
    if (!cut_seen || !hidden_seen)
      fail("no acquisition reset cleared trig in the cycle of its rise");
    disarm_positions(4'hF, 4000);
  endtask

  task automatic run_host_reset();
    logic [31:0] status;
    logic [31:0] value;
    int          total;
    int          count;
    int          target;
    real         delay;
    bit          error;
    bit          acknowledged;

    // records waiting in the FIFO are lost
    load_case("workload");
    apply_config();
    ready_mode = READY_OFF;
    arm_positions(4'hF);
    start_all(4'hF);
    total = 0;
    while (total < 6) begin
      wait_hclk(20);
      total = trigger_count[0] + trigger_count[1] + trigger_count[2] + trigger_count[3];
    end
    disarm_positions(4'hF, 4000);
    for (int p = 0; p < POSITIONS; p++)
      stop_stream(p);
    count = pending_all();
    for (int i = 0; i < 400; i++) begin
      read_status(status);
      if (int'(status[9:4]) == count)
        break;
      wait_hclk(20);
    end
    if (int'(status[9:4]) != count)
      fail($sformatf("STATUS counts %0d records in the FIFO, expected %0d", status[9:4], count));
    @(posedge hclk);
    #(DRIVE_NS);
    host_reset_pulse(4, 0.0, MUST_DROP);
    wait_status_ready();
    read_status(status);
    if (status !== 32'h0000_0001)
      fail($sformatf("STATUS after the host reset reads %h", status));
    check_reset_values("after the host reset", 1'b0);
    ready_mode = READY_ON;
    wait_ns(3000.0);

    // A reset in mid-stream leaves whole records and idle positions. The last two land in the
    // captures of positions 3 and 1, whose packets keep the energy length and the gains of their
    // copies while the host registers return to their reset values.
    for (int iteration = 0; iteration < 5; iteration++) begin
      target = iteration == 3 ? 3 : (iteration == 4 ? 1 : 0);
      apply_config();
      arm_positions(iteration >= 3 ? 4'hF : 4'h7);
      start_all(4'hF);
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      wait_ns(5000.0);
      if (iteration >= 2) begin
        count = trigger_count[target];
        wait (trigger_count[target] > count);
        wait_ns(iteration >= 3 ? 60.0 : 150.0);
      end else begin
        for (int i = 0; i < 2000; i++) begin
          @(posedge hclk);
          if (word_index >= 2 + iteration && word_index <= 5)
            break;
        end
      end
      delay = real'(random_range(0, 19000)) / 1000.0;
      host_reset_pulse(4, delay, HOST_MAYBE);

      // the access in the first cycle after the release is taken
      case (iteration)
        0: begin
          bus_write(register_address(3, TRIG), 32'h1357_2468, 1'b0, "to an idle position in the first cycle after the host reset", 1'b1);
          check_register(3, TRIG, 32'h1357_2468, "written in the first cycle after the host reset");
        end
        1: begin
          bus_write(register_address(0, RING_ADDR), 32'h2A5, 1'b0, "in the first cycle after the host reset", 1'b1);
          check_register(0, RING_ADDR, 32'h2A5, "written in the first cycle after the host reset");
        end
        default: begin
          ahb_access(register_address(target, TRIG), 1'b1, 3'd2, 32'h1357_2468, value, error, 1'b1);
          acknowledged = 1'b0;
          for (int i = 0; i < 3; i++) begin
            read_arm(target, value);
            acknowledged |= value[1];
          end
          if (acknowledged && !error)
            fail($sformatf("configuration write in the first cycle after the host reset taken while position %0d still acknowledges", target));
          if (acknowledged)
            check_register(target, TRIG, 32'h0, "after a refused write in the first cycle after the host reset");
          else
            note($sformatf("position %0d no longer acknowledged after the host reset, first-cycle write not judged", target));
        end
      endcase

      for (int i = 0; i < 2000; i++) begin
        read_status(status);
        if (status[23:16] == 8'h00)
          break;
        wait_hclk(10);
      end
      if (status[23:16] !== 8'h00)
        fail($sformatf("positions not idle after the host reset, STATUS %h", status));
      bus_write(register_address(3, TRIG), 32'h0, 1'b0, "back to reset");
      bus_write(register_address(0, TRIG), 32'h0, 1'b0, "back to reset");
      check_reset_values("after the host reset", 1'b0);
      total = trigger_count[0] + trigger_count[1] + trigger_count[2] + trigger_count[3];
      wait_ns(2000.0);
      if (trigger_count[0] + trigger_count[1] + trigger_count[2] + trigger_count[3] != total)
        fail("a position triggered while idle after the host reset");
      wait_drained(200.0);
    end

    apply_config();
    arm_positions(4'hF);
    start_all(4'hF);
    wait_ns(8000.0);
    disarm_positions(4'hF, 4000);
    wait_drained(400.0);

    // a host reset a few clk_smp cycles after the ARM bit is set, while the position takes its copy
    for (int p = 0; p < POSITIONS; p++) begin
      bus_write(register_address(p, ARM), 32'h1, 1'b0, "arm right before a host reset");
      @(posedge hclk);
      host_reset_pulse(4, 5.0 + 4.5 * real'(p), HOST_MAYBE);
      wait_ack(p, 1'b0);
      read_status(status);
      if (status[23:16] !== 8'h00)
        fail($sformatf("position %0d not idle after a host reset right after its arm, STATUS %h", p, status));
    end
    total = trigger_count[0] + trigger_count[1] + trigger_count[2] + trigger_count[3];
    wait_ns(3000.0);
    if (trigger_count[0] + trigger_count[1] + trigger_count[2] + trigger_count[3] != total)
      fail("a position triggered after a host reset cleared its arm");
  endtask

  task automatic both_reset_pulse(input real host_offset);
    fork
      begin
        if (host_offset > 0.0)
          #(host_offset);
        host_reset_low(4);
      end
      begin
        if (host_offset < 0.0)
          #(-host_offset);
        smp_reset_low(8);
      end
    join
  endtask

  task automatic run_both_resets();
    real offsets [$];
    offsets = '{0.0, -31.7, 13.3, 47.9, -5.1};
    load_case("basic");
    apply_config();
    arm_positions(4'hF);
    start_all(4'hF);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    foreach (offsets[i]) begin
      wait_ns(real'(random_range(6000, 12000)));
      mark_pending(MUST_DROP, 0.0);
      drop_triggers = 1'b1;
      both_reset_pulse(offsets[i]);
      drop_triggers = 1'b0;
      wait_status_ready();
      check_reset_values("after both resets");
      for (int p = 0; p < POSITIONS; p++)
        if (epoch_trigger_count[p] != 0)
          fail($sformatf("position %0d triggered after both resets without being armed", p));
      apply_config();
      arm_positions(4'hF);
      start_all(4'hF);
    end
    wait_ns(12000.0);
    disarm_positions(4'hF, 4000);
    wait_drained(400.0);
    for (int p = 0; p < POSITIONS; p++)
      if (epoch_trigger_count[p] == 0)
        fail($sformatf("position %0d did not trigger after the last reset", p));
  endtask


  // own stimulus for correction limits and the trigger rule, independent of the model

  function automatic logic signed [15:0] correct(input logic signed [15:0] x, input logic signed [15:0] offset,
                                                 input logic signed [15:0] gain);
    logic signed [16:0] difference;
    logic signed [33:0] product;
    logic signed [33:0] rounded;
    difference = 17'(x) - 17'(offset);
    product = 34'(difference) * 34'(gain);
    rounded = (product + 34'sd8192) >>> 14;
    if (rounded > 34'sd32767)
      return 16'sh7FFF;
    if (rounded < -34'sd32768)
      return 16'sh8000;
    return 16'(rounded);
  endfunction

  function automatic bit trigger_condition(input logic signed [15:0] previous, input logic signed [15:0] current,
                                           input logic [31:0] trig_value, input bit falling);
    logic signed [15:0] level;
    logic signed [16:0] rise;
    logic signed [16:0] slope;
    level = trig_value[15:0];
    slope = 17'({1'b0, trig_value[31:16]});
    rise = 17'(current) - 17'(previous);
    if (falling)
      return previous > level && current <= level && -rise >= slope;
    return previous < level && current >= level && rise >= slope;
  endfunction

  // trigger channel value by phase, where phase 0 to 1 is an edge and phase 2 to 3 misses by one step
  function automatic logic signed [15:0] edge_value(input int position, input int phase);
    int noise;
    noise = random_range(0, 4000);
    case (position)
      1: case (phase)
           0: return 16'(-32768 + noise);
           1: return 16'(16384 + noise);
           2: return 16'(-32768 + noise);
           default: return 16'sd16383;
         endcase
      // corrected -999 to 1 misses the slope of 1001 by one, from an odd prior
      2: case (phase)
           0: return 16'(-32768 + 8 * noise);
           1: return 16'(16384 + noise);
           2: return 16'sd15385;
           default: return 16'sd16385;
         endcase
      default: case (phase)
           0: return 16'(-32768 + noise);
           1: return 16'(16384 + noise);
           2: return -16'sd16383;
           default: return 16'(20000 + noise);
         endcase
    endcase
  endfunction

  function automatic int window_sample(input int position, input int index, input int channel);
    return int'($signed(corrected_memory[position * STREAM_DEPTH + index][16 * channel +: 16]));
  endfunction

  // record words 0 to 4 of a trigger at valid sample trigger, from the extraction rules
  function automatic logic [255:0] measured_record(input int position, input int trigger, input logic [31:0] mode,
                                                   input logic [31:0] seg, input logic [47:0] final_levels);
    logic [255:0] record;
    logic [15:0]  edge_time [3];
    logic [15:0]  overshoot [3];
    logic [2:0]   no10;
    logic [2:0]   no90;
    logic [1:0]   channel;
    int           index90 [3];
    int           pre;
    int           lead;
    int           last;
    int           base;
    int           final_level;
    int           sample;
    int           peak;
    int           i10;
    int           start;
    longint       difference;
    longint       p10;
    longint       p90;
    longint       energy;
    longint       excess;
    bit           rising;
    bit           clamp;

    pre = int'(mode[15:8]);
    lead = int'(mode[20:16]);
    last = 255 - pre;
    for (int c = 0; c < 3; c++) begin
      base = 0;
      for (int i = -lead - 16; i < -lead; i++)
        base += window_sample(position, trigger + i, c);
      base = base >>> 4;
      final_level = int'($signed(final_levels[16 * c +: 16]));
      difference = longint'(final_level - base);
      p10 = base + ((difference * 6554) >>> 16);
      p90 = base + ((difference * 58982) >>> 16);
      rising = final_level > base;

      i10 = -1000;
      index90[c] = -1000;
      peak = window_sample(position, trigger - lead, c);
      for (int i = -lead; i <= last; i++) begin
        sample = window_sample(position, trigger + i, c);
        if (i10 == -1000 && (rising ? sample >= p10 : sample <= p10))
          i10 = i;
        if (i10 != -1000 && index90[c] == -1000 && (rising ? sample >= p90 : sample <= p90))
          index90[c] = i;
        if (rising ? sample > peak : sample < peak)
          peak = sample;
      end
      no10[c] = i10 == -1000;
      no90[c] = index90[c] == -1000;
      edge_time[c] = no90[c] ? 16'h0 : 16'(index90[c] - i10);
      excess = rising ? longint'(peak - final_level) : longint'(final_level - peak);
      overshoot[c] = excess > 32767 ? 16'h7FFF : (excess < -32768 ? 16'h8000 : 16'(excess));
    end

    energy = 0;
    for (int i = -lead; i < -lead + int'(seg[15:8]) && i <= last; i++)
      energy += longint'(window_sample(position, trigger + i, 1)) * longint'(window_sample(position, trigger + i, 2));

    channel = mode[25:24] == 2'd3 ? 2'd2 : mode[25:24];
    start = index90[channel] + int'(seg[7:0]);
    clamp = no90[channel] || start > 128 - pre;

    record = '0;
    record[31:28] = {2'(position), channel};
    record[22:16] = {clamp, no90, no10};
    record[63:32] = {edge_time[0], edge_time[1]};
    record[95:64] = {edge_time[2], overshoot[1]};
    record[127:112] = overshoot[2];
    record[159:128] = energy[39:8];
    return record;
  endfunction

  task automatic build_synthetic();
    logic [31:0] gains [7];
    logic [31:0] corr [3];
    logic [31:0] trig_value;
    logic [31:0] mode;
    logic [31:0] seg;
    logic signed [15:0] raw [3];
    logic signed [15:0] corrected [3];
    logic signed [15:0] previous;
    logic [47:0] final_levels;
    logic [255:0] record;
    int          pairs;
    int          line;
    int          valid;
    int          phase;
    int          trig_channel;
    int          pre;
    int          lead;
    int          events;
    int          base;
    bit          falling;

    case_name = "synthetic";
    event_slot.delete();
    event_captured.delete();
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_memory[i] = '1;
    // gains of one half put every odd difference on a rounding tie
    gains = '{32'h7FFF, 32'h8000, 32'h4000, 32'h0001, 32'h2000, 32'hE000, random_word()};
    record_mask = '0;
    record_mask[31:28] = 4'hF;
    record_mask[25:16] = 10'h3FF;
    record_mask[15:0] = 16'hFFFF;
    record_mask[159:32] = {32'hFFFF_FFFF, 32'hFFFF_0000, 64'hFFFF_FFFF_FFFF_FFFF};
    pairs = 0;

    for (int p = 0; p < POSITIONS; p++) begin
      // trigger channel saturates, the others at random
      trig_channel = p < 3 ? p : 3;
      for (int c = 0; c < 3; c++)
        corr[c] = {gains[random_range(0, 6)][15:0], random_word()[15:0]};
      corr[(trig_channel + 1) % 3] = {gains[4 + p % 2][15:0], random_word()[15:0]};
      case (p)
        0: begin
          corr[0] = 32'h7FFF_0000;
          trig_value = 32'hFFFF_7FFF;
          falling = 1'b0;
        end
        1: begin
          corr[1] = 32'h8000_0000;
          trig_value = 32'h7530_8000;
          falling = 1'b1;
        end
        2: begin
          corr[2] = 32'h4000_4000;
          trig_value = 32'h03E9_0000;
          falling = 1'b0;
        end
        default: begin
          corr[0] = 32'h7FFF_0000;
          trig_value = 32'hFFFF_7FFF;
          falling = 1'b0;
        end
      endcase
      lead = random_range(0, 12);
      pre = random_range(16 + lead, 128);
      mode = {6'h0, 2'(random_range(0, 3)), 3'h0, 5'(lead), 8'(pre), 5'h0, falling, 2'(trig_channel)};
      seg = {16'h0, 8'(random_range(1, 255)), 8'(random_range(0, 255))};
      for (int c = 0; c < 3; c++) begin
        config_memory[1 + 2 * pairs] = {24'h0, register_address(p, CORR0 + c)};
        config_memory[2 + 2 * pairs] = {4'h0, corr[c]};
        pairs++;
      end
      config_memory[1 + 2 * pairs] = {24'h0, register_address(p, TRIG)};
      config_memory[2 + 2 * pairs] = {4'h0, trig_value};
      pairs++;
      config_memory[1 + 2 * pairs] = {24'h0, register_address(p, MODE)};
      config_memory[2 + 2 * pairs] = {4'h0, mode};
      pairs++;
      config_memory[1 + 2 * pairs] = {24'h0, register_address(p, SEG)};
      config_memory[2 + 2 * pairs] = {4'h0, seg};
      pairs++;
      final_levels = {random_word()[15:0], random_word()};
      config_memory[1 + 2 * pairs] = {24'h0, register_address(p, FINAL0)};
      config_memory[2 + 2 * pairs] = {4'h0, final_levels[31:0]};
      pairs++;
      config_memory[1 + 2 * pairs] = {24'h0, register_address(p, FINAL1)};
      config_memory[2 + 2 * pairs] = {20'h0, final_levels[47:32]};
      pairs++;

      // an edge every 1200 valid samples from 300 on, and a near miss between
      base = p * EVENT_DEPTH;
      events = 0;
      valid = 0;
      previous = 0;
      line = 0;
      while (valid < 5000) begin
        phase = (valid / 300) % 4;
        for (int c = 0; c < 3; c++)
          raw[c] = 16'(random_word());
        raw[p < 3 ? p : 0] = edge_value(p, phase);
        for (int c = 0; c < 3; c++)
          corrected[c] = correct(raw[c], corr[c][15:0], corr[c][31:16]);
        stream_memory[p * STREAM_DEPTH + line] = {7'h0, 1'b1, raw[2], raw[1], raw[0]};
        if (random_range(0, 9) == 0 && valid > 10) begin
          stream_memory[p * STREAM_DEPTH + line] = {7'h0, 1'b0, random_word()[15:0], random_word()};
          line++;
          continue;
        end
        corrected_memory[p * STREAM_DEPTH + valid] = {8'h0, corrected[2], corrected[1], corrected[0]};
        if (trig_channel < 3) begin
          if (trigger_condition(previous, corrected[trig_channel], trig_value, falling)) begin
            event_memory[base + 1 + 9 * events] = 36'(valid);
            event_slot[event_key(p, valid)] = events;
            events++;
          end
          previous = corrected[trig_channel];
        end
        valid++;
        line++;
      end
      stream_length[p] = line;
      corrected_length[p] = valid;
      event_count[p] = events;
      event_memory[base] = 36'(events);
      for (int k = 0; k < events; k++) begin
        record = measured_record(p, event_index(p, k), mode, seg, final_levels);
        for (int w = 0; w < 8; w++)
          event_memory[base + 2 + 9 * k + w] = {4'h0, record[32 * w +: 32]};
      end
      stream_memory[p * STREAM_DEPTH + line] = '1;
      note($sformatf("synthetic position %0d: %0d lines, %0d trigger samples, pre %0d lead %0d", p, line, events, pre, lead));
    end
    config_memory[0] = 36'(pairs);
  endtask

  // Unit gains, a step on channel 0 and a growing cosine on the segment channel, so that the fit
  // sees a radius above one and gives a decay of 0. With burst set, the cosine grows by 2.2 a sample
  // over the last 11 samples of a clamped segment, which saturates a2 at -2 and the radius at 0xFFFF.
  // Odd leads take every other sample through the second lane of the lead delay, and the ramp on
  // channel 0 puts its 90% point on an even index in one event and on an odd index in the next.
  task automatic build_growing(input bit burst);
    logic [255:0] record;
    logic [31:0] mode;
    logic [31:0] seg;
    int   pairs;
    int   valid;
    int   distance;
    real  amplitude;
    logic signed [15:0] sample [3];

    case_name = burst ? "burst" : "growing";
    event_slot.delete();
    event_captured.delete();
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_memory[i] = '1;
    record_mask = '0;
    record_mask[31:28] = 4'hF;
    record_mask[25:0] = 26'h3FF_FFFF;
    record_mask[159:32] = {32'hFFFF_FFFF, 32'hFFFF_0000, 64'hFFFF_FFFF_FFFF_FFFF};
    record_mask[6 * 32 +: 16] = 16'hFFFF;
    if (burst) begin
      record_mask[3 * 32 +: 16] = 16'hFFFF;
      record_mask[5 * 32 +: 16] = 16'hFFFF;
    end
    pairs = 0;

    for (int p = 0; p < POSITIONS; p++) begin
      mode = {6'h0, 2'd1, 3'h0, 5'(2 * p + 1), 8'd100, 8'h00};
      seg = {16'h0, 8'd64, burst ? 8'd255 : 8'(random_range(0, 20))};
      for (int index = CORR0; index <= FINAL1; index++) begin
        config_memory[1 + 2 * pairs] = {24'h0, register_address(p, index)};
        case (index)
          TRIG:    config_memory[2 + 2 * pairs] = 36'h0_03E8_0000;
          MODE:    config_memory[2 + 2 * pairs] = {4'h0, mode};
          SEG:     config_memory[2 + 2 * pairs] = {4'h0, seg};
          FINAL0:  config_memory[2 + 2 * pairs] = 36'h0_0000_2710;
          default: config_memory[2 + 2 * pairs] = {4'h0, register_reset(index)};
        endcase
        pairs++;
      end

      // an edge every 1200 samples from sample 300 on
      for (valid = 0; valid < 5000; valid++) begin
        distance = (valid + 900) % 1200;
        if (distance >= 1000)
          distance -= 1200;
        sample[0] = -16'sd10000;
        if (distance >= 0 && distance < 400)
          sample[0] = 16'(distance >= 30 ? 10000 : ((valid + 900) / 1200 % 2 == 0 ? 1000 : 1300) + 300 * distance);
        sample[1] = 16'sd0;
        if (!burst && distance >= -110 && distance < 160) begin
          amplitude = 100.0 * $pow(1.02, real'(distance + 110));
          sample[1] = 16'($rtoi($floor(amplitude * $cos(6.283185307 * 0.01 * real'(distance)) + 0.5)));
        end
        if (burst && distance >= 145 && distance <= 155) begin
          amplitude = 3.0 * $pow(2.2, real'(distance - 145));
          sample[1] = 16'($rtoi($floor(amplitude * $cos(1.047197551 * real'(distance - 145)) + 0.5)));
        end
        sample[2] = 16'(random_range(-50, 50));
        stream_memory[p * STREAM_DEPTH + valid] = {7'h0, 1'b1, sample[2], sample[1], sample[0]};
        corrected_memory[p * STREAM_DEPTH + valid] = {8'h0, sample[2], sample[1], sample[0]};
        if (distance == 0) begin
          event_memory[p * EVENT_DEPTH + 1 + 9 * event_count[p]] = 36'(valid);
          event_slot[event_key(p, valid)] = event_count[p];
          event_count[p]++;
        end
      end
      stream_length[p] = valid;
      corrected_length[p] = valid;
      stream_memory[p * STREAM_DEPTH + valid] = '1;
      last_trigger_index[p] = -1;

      for (int k = 0; k < event_count[p]; k++) begin
        record = measured_record(p, event_index(p, k), mode, seg, 48'h0000_0000_2710);
        if (burst) begin
          record[3 * 32 +: 16] = 16'hFFFF;
          record[5 * 32 +: 16] = 16'h8000;
        end
        for (int w = 0; w < 8; w++)
          event_memory[p * EVENT_DEPTH + 2 + 9 * k + w] = {4'h0, record[32 * w +: 32]};
      end
    end
    config_memory[0] = 36'(pairs);
  endtask

  task automatic run_saturation();
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    build_synthetic();
    for (int p = 0; p < 3; p++)
      if (event_count[p] < 4)
        fail($sformatf("synthetic stream of position %0d has only %0d trigger samples", p, event_count[p]));
    if (event_count[3] != 0)
      fail("synthetic stream of position 3 has trigger samples on channel 3");
    run_case("", 1'b1);
    if (trigger_count[3] != 0)
      fail("position 3 triggered on channel 3");

    for (int p = 0; p < POSITIONS; p++)
      event_count[p] = 0;
    build_growing(1'b0);
    run_case("", 1'b0);
    for (int p = 0; p < POSITIONS; p++)
      event_count[p] = 0;
    build_growing(1'b1);
    run_case("", 1'b0);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int p = 0; p < POSITIONS; p++)
      for (int i = 0; i < expect_kind[p].size(); i++)
        if (expect_kind[p][i] == FIRM) begin
          errors++;
          $display("ERROR: record of position %0d event %0d (trig at %0.3f ns) never arrived",
                   p, expect_record[p][i][15:0], expect_time[p][i]);
        end
    $display("%s: %0d records received, %0d from before a reset, %0d lost to a reset, %0d checked for order, triggers %0d %0d %0d %0d",
             test_name, records_received, maybe_delivered, maybe_dropped, order_checks,
             trigger_count[0], trigger_count[1], trigger_count[2], trigger_count[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  initial begin : main
    test_name = "workload";
    seed = 1;
    smp_period = 6.249;
    watchdog_us = 0.0;
    errors = 0;
    finished = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", smp_period));
    void'($value$plusargs("timeout_us=%f", watchdog_us));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    toggle_test_clk = test_name == "saturation";
    verbose = $test$plusargs("verbose");
    drop_triggers = 1'b0;
    if (watchdog_us == 0.0)
      watchdog_us = 3000.0;

    // hclk starts at a phase of clk_smp that no small ratio repeats
    hclk_offset = 1.0 + 17.0 * ((real'(seed) * 0.6180339887) - $floor(real'(seed) * 0.6180339887));

    clk_smp = 1'b0;
    hclk = 1'b0;
    test_clk = 1'b1;
    // Both resets start high, so that asserting them is an edge. The simulator applies an
    // asynchronous clear on the falling edge only, and a reset that starts low from a random
    // state would clear nothing behind the stopped divided clocks.
    rst_smp_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready_hold = 1'b0;
    res_ready = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      smp_data[p] = '0;
      smp_valid[p] = 1'b0;
      playing[p] = 1'b0;
      cursor[p] = 0;
      valid_count[p] = 0;
      stream_length[p] = 0;
      corrected_length[p] = 0;
      event_count[p] = 0;
      trigger_count[p] = 0;
      epoch_trigger_count[p] = 0;
      last_trigger_index[p] = -1;
      event_number[p] = 0;
      armed_pre[p] = 64;
      armed_lead[p] = 0;
      for (int index = 0; index < 16; index++)
        shadow[p][index] = register_reset(index);
    end
    smp_edges = 0;
    hclk_edges = 0;
    acq_checks_on = 1'b0;
    host_checks_on = 1'b0;
    records_received = 0;
    order_known = 1'b0;
    order_checks = 0;
    maybe_delivered = 0;
    maybe_dropped = 0;
    ready_mode = READY_ON;
    ready_percent = 100;
    word_index = 0;
    holding = 1'b0;
    bus_active = 1'b0;
    address_accepted = 1'b0;
    request_count = 0;
    reply_count = 0;
    bus_idle_from = 0;
    case_name = "";
    record_mask = '1;

    $display("wce_tb: test %s, seed %0d, clk_smp %0.3f ns, hclk offset %0.4f ns", test_name, seed, smp_period, hclk_offset);
    fork
      drive_clk_smp();
      drive_hclk();
      drive_test_clk();
      count_hclk();
      drive_samples();
      receive_results();
      serve_bus();
      watchdog();
      stop_on_errors();
    join_none

    // Both resets together, at their minimum lengths only where the run tests a random start.
    // They are asserted after 300 ns of running clocks, so that reset synchronizers whose
    // outputs start low from a random state have shifted in ones first. Their assertion is
    // then an edge on every internal reset net as well.
    #(303.3);
    if (test_name == "both_resets") begin
      fork
        host_reset_low(4);
        smp_reset_low(8);
      join
    end else begin
      fork
        host_reset_low(8);
        smp_reset_low(32);
      join
    end
    host_checks_on = 1'b1;
    acq_checks_on = 1'b1;
    wait_status_ready();

    case (test_name)
      "workload":     run_workload();
      "basic":        run_basic();
      "falling_gaps": run_falling_gaps();
      "ramp":         run_ramp();
      "clamp":        run_clamp();
      "ahb":          run_ahb();
      "ring_race":    run_ring_race();
      "disarm":       run_disarm();
      "smp_reset":    run_smp_reset();
      "host_reset":   run_host_reset();
      "both_resets":  run_both_resets();
      "saturation":   run_saturation();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
