module wce_ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_req,
  input  logic [9:0]  rd_addr,
  output logic        rd_ack,
  output logic        rd_err,
  output logic [15:0] rd_data,
  input  logic        rings_frozen,
  input  logic [7:0]  oldest_address,
  input  logic [2:0]  segment_read,
  input  logic [7:0]  segment_address,
  input  logic [47:0] ring_data,
  output logic [7:0]  window_address,
  output logic [2:0]  ring_read,
  output logic [7:0]  ring_address,
  output logic        port_busy,
  output logic        pending
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DATA,
    ANSWER
  } state_t;

  state_t      state;
  logic        request;
  logic [9:0]  address;
  logic        allowed;
  logic        error;
  logic [2:0]  bridge_read;
  logic [15:0] selected;

  wce_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_req),
    .q     (request)
  );

  // the capture side re-arms only while no request is waiting for its answer
  assign pending = request & ~rd_ack;

  // host read first on port B; the rings must be frozen in the cycle of the read
  assign port_busy = (state == READ);
  assign allowed = rings_frozen & (address[9:8] != 2'd3);

  always_comb begin
    bridge_read = 3'b000;
    if (port_busy && allowed) begin
      bridge_read[address[9:8]] = 1'b1;
    end
  end

  assign ring_read = port_busy ? bridge_read : segment_read;
  assign ring_address = port_busy ? (window_address + address[7:0]) : segment_address;

  always_comb begin
    case (address[9:8])
      2'd0: selected = ring_data[15:0];
      2'd1: selected = ring_data[31:16];
      default: selected = ring_data[47:32];
    endcase
  end

  // clk_half copy of the window start, set long before the rings freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_address <= '0;
    end else begin
      window_address <= oldest_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      address <= '0;
      error <= 1'b0;
      rd_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && !rd_ack) begin
            address <= rd_addr;
            state <= READ;
          end
        end
        READ: begin
          error <= ~allowed;
          state <= DATA;
        end
        DATA: begin
          rd_ack <= 1'b1;
          state <= ANSWER;
        end
        default: begin
          if (!request) begin
            rd_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // reply, kept through the reset
  // The host may have taken rd_ack into its synchronizer just before the
  // reset clears it, and then takes this reply, so the reset must not
  // change it.
  always_ff @(posedge clk) begin
    if (state == DATA) begin
      rd_data <= error ? 16'd0 : selected;
      rd_err <= error;
    end
  end

endmodule
