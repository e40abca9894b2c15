module wce_config_shadow (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        cfg_arm,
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
  input  logic        idle,
  output logic        arm,
  output logic        copy,
  output logic [47:0] offset,
  output logic [47:0] gain,
  output logic [15:0] level,
  output logic [15:0] slope,
  output logic [1:0]  trig_channel,
  output logic        trig_fall,
  output logic [7:0]  pre,
  output logic [47:0] half_final,
  output logic [7:0]  half_pre,
  output logic [4:0]  half_lead,
  output logic [7:0]  half_energy_length,
  output logic [1:0]  half_segment_channel,
  output logic [7:0]  half_segment_offset
);

  logic        arm_previous;
  logic [47:0] final_level;
  logic [4:0]  lead;
  logic [7:0]  energy_length;
  logic [1:0]  segment_channel;
  logic [7:0]  segment_offset;

  // arm edge
  wce_sync u_arm_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (cfg_arm),
    .q     (arm)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      arm_previous <= 1'b0;
    end else begin
      arm_previous <= arm;
    end
  end

  assign copy = arm & ~arm_previous & idle;

  // shadow copy, taken only at arm
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      offset <= '0;
      gain <= {3{16'h4000}};
      final_level <= '0;
      level <= '0;
      slope <= '0;
      trig_channel <= '0;
      trig_fall <= 1'b0;
      pre <= 8'd64;
      lead <= '0;
      energy_length <= 8'd64;
      segment_channel <= 2'd1;
      segment_offset <= '0;
    end else if (copy) begin
      offset <= cfg_offset;
      gain <= cfg_gain;
      final_level <= cfg_final;
      level <= cfg_level;
      slope <= cfg_slope;
      trig_channel <= cfg_trig_ch;
      trig_fall <= cfg_trig_fall;
      pre <= cfg_pre;
      lead <= cfg_lead;
      energy_length <= cfg_energy_len;
      segment_channel <= cfg_seg_ch;
      segment_offset <= cfg_seg_offset;
    end
  end

  // clk_half copies, so that extraction logic starts at a clk_half register
  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_final <= '0;
      half_pre <= 8'd64;
      half_lead <= '0;
      half_energy_length <= 8'd64;
      half_segment_channel <= 2'd1;
      half_segment_offset <= '0;
    end else begin
      half_final <= final_level;
      half_pre <= pre;
      half_lead <= lead;
      half_energy_length <= energy_length;
      half_segment_channel <= (segment_channel == 2'd3) ? 2'd2 : segment_channel;
      half_segment_offset <= segment_offset;
    end
  end

endmodule
