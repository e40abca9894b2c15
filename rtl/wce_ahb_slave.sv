module wce_ahb_slave (
  input  logic        hclk,
  input  logic        rst_bus_n,
  input  logic        rst_host_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        reg_write,
  output logic        reg_global,
  output logic [1:0]  reg_position,
  output logic [3:0]  reg_index,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic [3:0]  arm,
  input  logic [3:0]  ack,
  input  logic        acquisition_ready,
  output logic        ring_start,
  output logic        ring_advance,
  input  logic        ring_done,
  input  logic        ring_error,
  input  logic [15:0] ring_data
);

  localparam logic [3:0] INDEX_ARM = 4'd0;
  localparam logic [3:0] INDEX_MODE = 4'd5;
  localparam logic [3:0] INDEX_FINAL1 = 4'd8;
  localparam logic [3:0] INDEX_RING_DATA = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    MODE_CHECK,
    RING_WAIT,
    ERROR_END
  } state_t;

  state_t      state;
  state_t      state_wait;
  state_t      state_next;
  logic        take;
  logic        addr_global;
  logic        addr_position;
  logic        ap_legal;
  logic        ap_write;
  logic        arm_here;
  logic        ack_here;
  logic        config_reg;
  logic        refused;
  logic        mode_write;
  logic        ring_read;
  logic [31:0] mode_data;
  logic [8:0]  pre_floor;
  logic        mode_bad;

  // address phase
  assign take = hsel & hready & htrans[1] & hreadyout;
  assign addr_global = (haddr == 12'h000) | (haddr == 12'h004);
  assign addr_position = (haddr[11:8] == 4'h1) & (haddr[1:0] == 2'd0) & (haddr[5:2] <= INDEX_RING_DATA);

  always_ff @(posedge hclk or negedge rst_bus_n) begin
    if (!rst_bus_n) begin
      state <= IDLE;
      ap_legal <= 1'b0;
      ap_write <= 1'b0;
      reg_global <= 1'b0;
      reg_position <= 2'd0;
      reg_index <= 4'd0;
    end else begin
      state <= state_next;

      if (take) begin
        ap_legal <= (hsize == 3'd2) & (addr_global | addr_position);
        ap_write <= hwrite;
        reg_global <= addr_global;
        reg_position <= haddr[7:6];
        reg_index <= addr_global ? {3'd0, haddr[2]} : haddr[5:2];
      end
    end
  end

  // refusals
  assign arm_here = arm[reg_position];
  assign ack_here = ack[reg_position];
  assign config_reg = (reg_index != INDEX_ARM) & (reg_index <= INDEX_FINAL1);
  assign mode_write = ap_write & ~reg_global & (reg_index == INDEX_MODE);
  assign ring_read = ~ap_write & ~reg_global & (reg_index == INDEX_RING_DATA);

  always_comb begin
    refused = ~ap_legal;
    if (ap_write && !reg_global && config_reg && (arm_here || ack_here)) begin
      refused = 1'b1;
    end
    if (ap_write && !reg_global && reg_index == INDEX_ARM && arm_here != ack_here) begin
      refused = 1'b1;
    end
    if (ring_read && (arm_here || !acquisition_ready)) begin
      refused = 1'b1;
    end
  end

  // pre limits, checked one cycle later on the held write data
  always_ff @(posedge hclk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      mode_data <= '0;
    end else if (state == DATA) begin
      mode_data <= hwdata;
    end
  end

  assign pre_floor = 9'd16 + {4'd0, mode_data[20:16]};
  assign mode_bad = (mode_data[15:8] > 8'd128) | ({1'b0, mode_data[15:8]} < pre_floor);

  // data phase
  always_comb begin
    state_wait = state;
    hreadyout = 1'b1;
    hresp = 1'b0;
    reg_write = 1'b0;
    reg_write_data = hwdata;
    ring_start = 1'b0;
    ring_advance = 1'b0;

    case (state)
      DATA: begin
        if (!rst_host_n) begin
          hreadyout = 1'b0;
        end else if (refused) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          state_wait = ERROR_END;
        end else if (mode_write) begin
          hreadyout = 1'b0;
          state_wait = MODE_CHECK;
        end else if (ring_read) begin
          hreadyout = 1'b0;
          ring_start = 1'b1;
          state_wait = RING_WAIT;
        end else begin
          reg_write = ap_write;
        end
      end
      MODE_CHECK: begin
        reg_write_data = mode_data;
        if (mode_bad) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          state_wait = ERROR_END;
        end else begin
          reg_write = 1'b1;
        end
      end
      RING_WAIT: begin
        if (!ring_done) begin
          hreadyout = 1'b0;
        end else if (ring_error) begin
          hreadyout = 1'b0;
          hresp = 1'b1;
          state_wait = ERROR_END;
        end else begin
          ring_advance = 1'b1;
        end
      end
      ERROR_END: begin
        hresp = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    if (!hreadyout) begin
      state_next = state_wait;
    end else if (take) begin
      state_next = DATA;
    end else begin
      state_next = IDLE;
    end
  end

  assign hrdata = (state == RING_WAIT) ? {16'd0, ring_data} : reg_read_data;

endmodule
