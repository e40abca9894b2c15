module wce_position (
  input  logic        clk_smp,
  input  logic        clk_half,
  input  logic        rst_smp_n,
  input  logic        rst_half_n,
  input  logic        half_phase,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  output logic        trig,
  output logic        seg_valid,
  output logic [15:0] seg_data,
  output logic        seg_last,
  input  logic        seg_ready,
  input  logic [47:0] cfg_offset,
  input  logic [47:0] cfg_gain,
  input  logic [47:0] cfg_final,
  input  logic [15:0] cfg_level,
  input  logic [15:0] cfg_slope,
  input  logic [1:0]  cfg_trig_ch,
  input  logic        cfg_trig_fall,
  input  logic [7:0]  cfg_pre,
  input  logic [4:0]  cfg_lead,
  input  logic [7:0]  cfg_energy_len,
  input  logic [1:0]  cfg_seg_ch,
  input  logic [7:0]  cfg_seg_offset,
  input  logic        cfg_arm,
  output logic        sts_ack,
  output logic        sts_busy,
  output logic [3:0]  sts_count,
  input  logic        rd_req,
  input  logic [9:0]  rd_addr,
  output logic        rd_ack,
  output logic        rd_err,
  output logic [15:0] rd_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic        smp_rst_n;
  logic        half_rst_n;

  logic        arm;
  logic        copy;
  logic [47:0] offset;
  logic [47:0] gain;
  logic [15:0] level;
  logic [15:0] slope;
  logic [1:0]  trig_channel;
  logic        trig_fall;
  logic [7:0]  pre;
  logic [47:0] half_final;
  logic [7:0]  half_pre;
  logic [4:0]  half_lead;
  logic [7:0]  half_energy_length;
  logic [1:0]  half_segment_channel;
  logic [7:0]  half_segment_offset;

  logic [47:0] corrected;
  logic        corrected_valid;
  logic        accept;

  logic        write;
  logic [7:0]  write_address;
  logic        last;
  logic        restart;
  logic        waiting;
  logic        idle;
  logic        busy;
  logic        held;
  logic        rings_frozen;
  logic [7:0]  oldest_address;
  logic [7:0]  window_address;

  logic [95:0] word;
  logic        word_valid;
  logic        word_mark;
  logic        word_lane;
  logic        word_last;

  logic        advance;
  logic        capture;
  logic        first;
  logic        lane_a;
  logic        lane_b;
  logic        energy_a;
  logic        energy_b;
  logic [8:0]  position_a;
  logic [8:0]  position_b;
  logic        done;

  logic [95:0] tap;
  logic        tap_start;
  logic        tap_lane;
  logic [95:0] late;
  logic        late_start;
  logic        late_lane;
  logic [95:0] expired;

  logic [2:0]  found10;
  logic [2:0]  found90;
  logic [47:0] edge_times;
  logic [26:0] indices90;
  logic [31:0] overshoots;
  logic [31:0] energy;

  logic [2:0]  segment_read;
  logic [7:0]  segment_address;
  logic [2:0]  ring_read;
  logic [7:0]  ring_address;
  logic [47:0] ring_data;
  logic        port_busy;
  logic        pending;
  logic        packet_done;
  logic        sent;

  // resets
  wce_reset_retime u_rst_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  wce_reset_retime u_rst_half (
    .clk       (clk_half),
    .rst_in_n  (rst_half_n),
    .test_mode (test_mode),
    .rst_n     (half_rst_n)
  );

  // arming and configuration copy
  wce_config_shadow u_config (
    .clk_smp              (clk_smp),
    .rst_smp_n            (smp_rst_n),
    .clk_half             (clk_half),
    .rst_half_n           (half_rst_n),
    .cfg_arm              (cfg_arm),
    .cfg_offset           (cfg_offset),
    .cfg_gain             (cfg_gain),
    .cfg_final            (cfg_final),
    .cfg_level            (cfg_level),
    .cfg_slope            (cfg_slope),
    .cfg_trig_ch          (cfg_trig_ch),
    .cfg_trig_fall        (cfg_trig_fall),
    .cfg_pre              (cfg_pre),
    .cfg_lead             (cfg_lead),
    .cfg_energy_len       (cfg_energy_len),
    .cfg_seg_ch           (cfg_seg_ch),
    .cfg_seg_offset       (cfg_seg_offset),
    .idle                 (idle),
    .arm                  (arm),
    .copy                 (copy),
    .offset               (offset),
    .gain                 (gain),
    .level                (level),
    .slope                (slope),
    .trig_channel         (trig_channel),
    .trig_fall            (trig_fall),
    .pre                  (pre),
    .half_final           (half_final),
    .half_pre             (half_pre),
    .half_lead            (half_lead),
    .half_energy_length   (half_energy_length),
    .half_segment_channel (half_segment_channel),
    .half_segment_offset  (half_segment_offset)
  );

  // correction and trigger
  wce_correction u_correction (
    .clk       (clk_smp),
    .rst_n     (smp_rst_n),
    .data_in   (smp_data),
    .valid_in  (smp_valid),
    .offset    (offset),
    .gain      (gain),
    .data_out  (corrected),
    .valid_out (corrected_valid)
  );

  wce_trigger u_trigger (
    .clk     (clk_smp),
    .rst_n   (smp_rst_n),
    .sample  (corrected),
    .valid   (corrected_valid),
    .level   (level),
    .slope   (slope),
    .channel (trig_channel),
    .fall    (trig_fall),
    .waiting (waiting),
    .accept  (accept),
    .trig    (trig)
  );

  // capture and rings
  wce_ring_control u_ring_control (
    .clk            (clk_smp),
    .rst_n          (smp_rst_n),
    .valid          (corrected_valid),
    .accept         (accept),
    .arm            (arm),
    .copy           (copy),
    .pre            (pre),
    .packet_done    (packet_done),
    .read_pending   (pending),
    .write          (write),
    .write_address  (write_address),
    .last           (last),
    .restart        (restart),
    .waiting        (waiting),
    .idle           (idle),
    .busy           (busy),
    .held           (held),
    .rings_frozen   (rings_frozen),
    .oldest_address (oldest_address)
  );

  wce_ring_ram u_ring0 (
    .wr_clk  (clk_smp),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_data (corrected[15:0]),
    .rd_clk  (clk_half),
    .rd_en   (ring_read[0]),
    .rd_addr (ring_address),
    .rd_data (ring_data[15:0]),
    .scan_en (scan_en)
  );

  wce_ring_ram u_ring1 (
    .wr_clk  (clk_smp),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_data (corrected[31:16]),
    .rd_clk  (clk_half),
    .rd_en   (ring_read[1]),
    .rd_addr (ring_address),
    .rd_data (ring_data[31:16]),
    .scan_en (scan_en)
  );

  wce_ring_ram u_ring2 (
    .wr_clk  (clk_smp),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_data (corrected[47:32]),
    .rd_clk  (clk_half),
    .rd_en   (ring_read[2]),
    .rd_addr (ring_address),
    .rd_data (ring_data[47:32]),
    .scan_en (scan_en)
  );

  // two samples a clk_half word
  wce_packer u_packer (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_rst_n),
    .clk_half   (clk_half),
    .rst_half_n (half_rst_n),
    .half_phase (half_phase),
    .sample     (corrected),
    .push       (write),
    .mark       (accept),
    .last       (last),
    .restart    (restart),
    .word       (word),
    .word_valid (word_valid),
    .word_mark  (word_mark),
    .word_lane  (word_lane),
    .word_last  (word_last)
  );

  // lead delay, window and measurements
  wce_lead_delay u_lead_delay (
    .clk        (clk_half),
    .rst_n      (half_rst_n),
    .scan_en    (scan_en),
    .lead       (half_lead),
    .advance    (advance),
    .word       (word),
    .word_mark  (word_mark),
    .word_lane  (word_lane),
    .tap        (tap),
    .tap_start  (tap_start),
    .tap_lane   (tap_lane),
    .late       (late),
    .late_start (late_start),
    .late_lane  (late_lane),
    .expired    (expired)
  );

  wce_window u_window (
    .clk           (clk_half),
    .rst_n         (half_rst_n),
    .word_valid    (word_valid),
    .word_last     (word_last),
    .tap_start     (tap_start),
    .late_start    (late_start),
    .late_lane     (late_lane),
    .pre           (half_pre),
    .lead          (half_lead),
    .energy_length (half_energy_length),
    .sent          (sent),
    .advance       (advance),
    .capture       (capture),
    .first         (first),
    .lane_a        (lane_a),
    .lane_b        (lane_b),
    .energy_a      (energy_a),
    .energy_b      (energy_b),
    .position_a    (position_a),
    .position_b    (position_b),
    .done          (done)
  );

  wce_extraction #(
    .PEAK (1'b0)
  ) u_extraction0 (
    .clk          (clk_half),
    .rst_n        (half_rst_n),
    .advance      (advance),
    .capture      (capture),
    .capture_lane (tap_lane),
    .tap_a        (tap[15:0]),
    .tap_b        (tap[63:48]),
    .expired_a    (expired[15:0]),
    .expired_b    (expired[63:48]),
    .final_level  (half_final[15:0]),
    .first        (first),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .position_a   (position_a),
    .position_b   (position_b),
    .late_a       (late[15:0]),
    .late_b       (late[63:48]),
    .found10      (found10[0]),
    .found90      (found90[0]),
    .edge_time    (edge_times[15:0]),
    .index90      (indices90[8:0]),
    .overshoot    ()
  );

  wce_extraction #(
    .PEAK (1'b1)
  ) u_extraction1 (
    .clk          (clk_half),
    .rst_n        (half_rst_n),
    .advance      (advance),
    .capture      (capture),
    .capture_lane (tap_lane),
    .tap_a        (tap[31:16]),
    .tap_b        (tap[79:64]),
    .expired_a    (expired[31:16]),
    .expired_b    (expired[79:64]),
    .final_level  (half_final[31:16]),
    .first        (first),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .position_a   (position_a),
    .position_b   (position_b),
    .late_a       (late[31:16]),
    .late_b       (late[79:64]),
    .found10      (found10[1]),
    .found90      (found90[1]),
    .edge_time    (edge_times[31:16]),
    .index90      (indices90[17:9]),
    .overshoot    (overshoots[15:0])
  );

  wce_extraction #(
    .PEAK (1'b1)
  ) u_extraction2 (
    .clk          (clk_half),
    .rst_n        (half_rst_n),
    .advance      (advance),
    .capture      (capture),
    .capture_lane (tap_lane),
    .tap_a        (tap[47:32]),
    .tap_b        (tap[95:80]),
    .expired_a    (expired[47:32]),
    .expired_b    (expired[95:80]),
    .final_level  (half_final[47:32]),
    .first        (first),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .position_a   (position_a),
    .position_b   (position_b),
    .late_a       (late[47:32]),
    .late_b       (late[95:80]),
    .found10      (found10[2]),
    .found90      (found90[2]),
    .edge_time    (edge_times[47:32]),
    .index90      (indices90[26:18]),
    .overshoot    (overshoots[31:16])
  );

  wce_energy u_energy (
    .clk       (clk_half),
    .rst_n     (half_rst_n),
    .first     (first),
    .energy_a  (energy_a),
    .energy_b  (energy_b),
    .voltage_a (late[31:16]),
    .current_a (late[47:32]),
    .voltage_b (late[79:64]),
    .current_b (late[95:80]),
    .energy    (energy)
  );

  // link packet, ring reads and status
  wce_selector u_selector (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .done            (done),
    .held            (held),
    .found10         (found10),
    .found90         (found90),
    .edge_times      (edge_times),
    .indices90       (indices90),
    .overshoots      (overshoots),
    .energy          (energy),
    .segment_channel (half_segment_channel),
    .segment_offset  (half_segment_offset),
    .pre             (half_pre),
    .lead            (half_lead),
    .window_address  (window_address),
    .port_busy       (port_busy),
    .ring_data       (ring_data),
    .ring_read       (segment_read),
    .ring_address    (segment_address),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_last        (seg_last),
    .seg_ready       (seg_ready),
    .packet_done     (packet_done),
    .sent            (sent)
  );

  wce_ring_bridge u_bridge (
    .clk             (clk_half),
    .rst_n           (half_rst_n),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_ack          (rd_ack),
    .rd_err          (rd_err),
    .rd_data         (rd_data),
    .rings_frozen    (rings_frozen),
    .oldest_address  (oldest_address),
    .segment_read    (segment_read),
    .segment_address (segment_address),
    .ring_data       (ring_data),
    .window_address  (window_address),
    .ring_read       (ring_read),
    .ring_address    (ring_address),
    .port_busy       (port_busy),
    .pending         (pending)
  );

  wce_status u_status (
    .clk         (clk_half),
    .rst_n       (half_rst_n),
    .idle        (idle),
    .busy        (busy),
    .packet_done (packet_done),
    .sent        (sent),
    .sts_ack     (sts_ack),
    .sts_busy    (sts_busy),
    .sts_count   (sts_count)
  );

  // chains are stitched after placement
  assign scan_out = 2'b00;

endmodule
