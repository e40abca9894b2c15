module wce_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic             global_reg,
  input  logic [1:0]       position,
  input  logic [3:0]       index,
  input  logic [31:0]      write_data,
  input  logic             ring_advance,
  output logic [31:0]      read_data,
  input  logic             acquisition_ready,
  input  logic [5:0]       records,
  input  logic [3:0]       sts_ack,
  input  logic [3:0]       sts_busy,
  input  logic [3:0][3:0]  sts_count,
  output logic [3:0]       arm,
  output logic [3:0]       ack,
  output logic [3:0][47:0] cfg_offset,
  output logic [3:0][47:0] cfg_gain,
  output logic [3:0][47:0] cfg_final,
  output logic [3:0][15:0] cfg_level,
  output logic [3:0][15:0] cfg_slope,
  output logic [3:0][1:0]  cfg_trig_ch,
  output logic [3:0]       cfg_trig_fall,
  output logic [3:0][7:0]  cfg_pre,
  output logic [3:0][4:0]  cfg_lead,
  output logic [3:0][7:0]  cfg_energy_len,
  output logic [3:0][1:0]  cfg_seg_ch,
  output logic [3:0][7:0]  cfg_seg_offset,
  output logic [3:0][9:0]  ring_addr
);

  localparam logic [3:0] INDEX_ARM = 4'd0;
  localparam logic [3:0] INDEX_CORR0 = 4'd1;
  localparam logic [3:0] INDEX_CORR1 = 4'd2;
  localparam logic [3:0] INDEX_CORR2 = 4'd3;
  localparam logic [3:0] INDEX_TRIG = 4'd4;
  localparam logic [3:0] INDEX_MODE = 4'd5;
  localparam logic [3:0] INDEX_SEG = 4'd6;
  localparam logic [3:0] INDEX_FINAL0 = 4'd7;
  localparam logic [3:0] INDEX_FINAL1 = 4'd8;
  localparam logic [3:0] INDEX_RING_ADDR = 4'd9;
  localparam logic [23:0] ID_UPPER = 24'h574345;
  localparam logic [7:0] REVISION = 8'h04;

  logic [7:0]      revision;
  logic [3:0]      busy;
  logic [3:0][3:0] count_gray;
  logic [3:0][3:0] count;
  logic [31:0]     status;
  logic [31:0]     position_data;

  // status from the partitions
  // status synchronizers
  // Not cleared by hresetn. A cleared copy of sts_ack would read 0 for two
  // cycles after the reset while a position still acknowledges an arm, and
  // the first access after the reset would be judged against it.
  for (genvar p = 0; p < 4; p++) begin : g_status
    wce_sync u_ack_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (sts_ack[p]),
      .q     (ack[p])
    );

    wce_sync u_busy_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (sts_busy[p]),
      .q     (busy[p])
    );

    for (genvar i = 0; i < 4; i++) begin : g_count
      wce_sync u_count_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (sts_count[p][i]),
        .q     (count_gray[p][i])
      );

      assign count[p][i] = ^count_gray[p][3:i];
    end
  end

  // configuration and ring address
  // Each register has its own clock gate, since writes are rare and a
  // multiplexer on every bit would cost more than the gates. The gates also
  // open during reset, so that simulators which see no reset edge at time 0
  // still clear the registers behind them.
  logic [3:0] [9:0] register_write;
  logic [3:0] [9:1] register_clk;

  for (genvar p = 0; p < 4; p++) begin : g_position
    for (genvar r = 1; r < 10; r++) begin : g_gate
      assign register_write[p][r] = (write && !global_reg && position == 2'(p) && index == 4'(r))
                                    || (r == INDEX_RING_ADDR && ring_advance && position == 2'(p));

      wce_clock_gate u_gate (
        .clk       (clk),
        .enable    (register_write[p][r] | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (register_clk[p][r])
      );
    end

    assign register_write[p][0] = write && !global_reg && position == 2'(p) && index == INDEX_ARM;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        arm[p] <= 1'b0;
      end else if (register_write[p][INDEX_ARM]) begin
        arm[p] <= write_data[0];
      end
    end

    logic [31:0] corr0;
    logic [31:0] corr1;
    logic [31:0] corr2;
    logic [31:0] trig;
    logic [17:0] mode;
    logic [15:0] seg;
    logic [31:0] final0;
    logic [15:0] final1;
    logic [9:0]  ring;

    always_ff @(posedge register_clk[p][INDEX_CORR0] or negedge rst_n) begin
      if (!rst_n) begin
        corr0 <= 32'h4000_0000;
      end else begin
        corr0 <= write_data;
      end
    end

    always_ff @(posedge register_clk[p][INDEX_CORR1] or negedge rst_n) begin
      if (!rst_n) begin
        corr1 <= 32'h4000_0000;
      end else begin
        corr1 <= write_data;
      end
    end

    always_ff @(posedge register_clk[p][INDEX_CORR2] or negedge rst_n) begin
      if (!rst_n) begin
        corr2 <= 32'h4000_0000;
      end else begin
        corr2 <= write_data;
      end
    end

    always_ff @(posedge register_clk[p][INDEX_TRIG] or negedge rst_n) begin
      if (!rst_n) begin
        trig <= 32'd0;
      end else begin
        trig <= write_data;
      end
    end

    // mode holds seg_ch, lead, pre, trig_fall and trig_ch
    always_ff @(posedge register_clk[p][INDEX_MODE] or negedge rst_n) begin
      if (!rst_n) begin
        mode <= {2'd1, 5'd0, 8'd64, 1'b0, 2'd0};
      end else begin
        mode <= {write_data[25:24], write_data[20:16], write_data[15:8], write_data[2:0]};
      end
    end

    always_ff @(posedge register_clk[p][INDEX_SEG] or negedge rst_n) begin
      if (!rst_n) begin
        seg <= {8'd64, 8'd0};
      end else begin
        seg <= write_data[15:0];
      end
    end

    always_ff @(posedge register_clk[p][INDEX_FINAL0] or negedge rst_n) begin
      if (!rst_n) begin
        final0 <= 32'd0;
      end else begin
        final0 <= write_data;
      end
    end

    always_ff @(posedge register_clk[p][INDEX_FINAL1] or negedge rst_n) begin
      if (!rst_n) begin
        final1 <= 16'd0;
      end else begin
        final1 <= write_data[15:0];
      end
    end

    // a write and an advance never meet, the bus carries one transfer at a time
    always_ff @(posedge register_clk[p][INDEX_RING_ADDR] or negedge rst_n) begin
      if (!rst_n) begin
        ring <= 10'd0;
      end else if (ring_advance) begin
        ring <= ring + 10'd1;
      end else begin
        ring <= write_data[9:0];
      end
    end

    assign cfg_gain[p] = {corr2[31:16], corr1[31:16], corr0[31:16]};
    assign cfg_offset[p] = {corr2[15:0], corr1[15:0], corr0[15:0]};
    assign cfg_slope[p] = trig[31:16];
    assign cfg_level[p] = trig[15:0];
    assign cfg_seg_ch[p] = mode[17:16];
    assign cfg_lead[p] = mode[15:11];
    assign cfg_pre[p] = mode[10:3];
    assign cfg_trig_fall[p] = mode[2];
    assign cfg_trig_ch[p] = mode[1:0];
    assign cfg_energy_len[p] = seg[15:8];
    assign cfg_seg_offset[p] = seg[7:0];
    assign cfg_final[p] = {final1, final0};
    assign ring_addr[p] = ring;
  end

  // read data
  assign status = {8'd0, busy, ack, 6'd0, records, 3'd0, acquisition_ready};

  always_comb begin
    case (index)
      INDEX_ARM: position_data = {24'd0, count[position], 1'b0, busy[position], ack[position], arm[position]};
      INDEX_CORR0: position_data = {cfg_gain[position][15:0], cfg_offset[position][15:0]};
      INDEX_CORR1: position_data = {cfg_gain[position][31:16], cfg_offset[position][31:16]};
      INDEX_CORR2: position_data = {cfg_gain[position][47:32], cfg_offset[position][47:32]};
      INDEX_TRIG: position_data = {cfg_slope[position], cfg_level[position]};
      INDEX_MODE: position_data = {6'd0, cfg_seg_ch[position], 3'd0, cfg_lead[position], cfg_pre[position], 5'd0, cfg_trig_fall[position], cfg_trig_ch[position]};
      INDEX_SEG: position_data = {16'd0, cfg_energy_len[position], cfg_seg_offset[position]};
      INDEX_FINAL0: position_data = cfg_final[position][31:0];
      INDEX_FINAL1: position_data = {16'd0, cfg_final[position][47:32]};
      INDEX_RING_ADDR: position_data = {22'd0, ring_addr[position]};
      default: position_data = 32'd0;
    endcase
  end

  // layout revision
  for (genvar i = 0; i < 8; i++) begin : u_revision
    wce_revision_bit #(
      .VALUE (REVISION[i])
    ) u_cell (
      .value (revision[i])
    );
  end

  assign read_data = global_reg ? (index[0] ? status : {ID_UPPER, revision}) : position_data;

endmodule
