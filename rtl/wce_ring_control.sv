module wce_ring_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid,
  input  logic       accept,
  input  logic       arm,
  input  logic       copy,
  input  logic [7:0] pre,
  input  logic       packet_done,
  input  logic       read_pending,
  output logic       write,
  output logic [7:0] write_address,
  output logic       last,
  output logic       restart,
  output logic       waiting,
  output logic       idle,
  output logic       busy,
  output logic       held,
  output logic       rings_frozen,
  output logic [7:0] oldest_address
);

  typedef enum logic [2:0] {
    IDLE,
    ARMING,
    FILL,
    WAIT,
    POST,
    FROZEN
  } state_t;

  state_t     state;
  logic [7:0] count;
  logic       capturing;
  logic       fill_last;

  assign capturing = (state == FILL) | (state == WAIT) | (state == POST);
  assign write = valid & capturing;
  assign waiting = (state == WAIT) & arm;
  assign fill_last = (count == pre - 8'd1);
  assign last = valid & (state == POST) & (count == 8'd254 - pre);
  assign idle = (state == IDLE);
  assign busy = (state == POST) | (state == FROZEN);
  assign held = (state == FROZEN);

  // entering FILL, from a new arm or a re-arm after the packet
  always_comb begin
    restart = 1'b0;
    if (arm && !read_pending) begin
      if (state == ARMING && count == 8'd0) begin
        restart = 1'b1;
      end
      if (state == FROZEN && packet_done) begin
        restart = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (write) begin
      write_address <= write_address + 8'd1;
    end
  end

  // capture states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      rings_frozen <= 1'b0;
      oldest_address <= '0;
    end else begin
      case (state)
        IDLE: begin
          // three cycles for the first sample corrected with the new copy to reach stage 4
          if (copy) begin
            state <= ARMING;
            count <= 8'd2;
          end
        end
        ARMING: begin
          if (!arm) begin
            state <= IDLE;
          end else if (count != 8'd0) begin
            count <= count - 8'd1;
          end
        end
        FILL: begin
          if (!arm) begin
            state <= IDLE;
          end else if (valid) begin
            count <= count + 8'd1;
            if (fill_last) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!arm) begin
            state <= IDLE;
          end else if (accept) begin
            state <= POST;
            count <= '0;
            oldest_address <= write_address - pre;
          end
        end
        POST: begin
          if (valid) begin
            count <= count + 8'd1;
          end
          if (last) begin
            state <= FROZEN;
            rings_frozen <= 1'b1;
          end
        end
        FROZEN: begin
          if (packet_done && !arm) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (restart) begin
        state <= FILL;
        count <= '0;
        rings_frozen <= 1'b0;
      end
    end
  end

endmodule
