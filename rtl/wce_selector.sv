module wce_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        done,
  input  logic        held,
  input  logic [2:0]  found10,
  input  logic [2:0]  found90,
  input  logic [47:0] edge_times,
  input  logic [26:0] indices90,
  input  logic [31:0] overshoots,
  input  logic [31:0] energy,
  input  logic [1:0]  segment_channel,
  input  logic [7:0]  segment_offset,
  input  logic [7:0]  pre,
  input  logic [4:0]  lead,
  input  logic [7:0]  window_address,
  input  logic        port_busy,
  input  logic [47:0] ring_data,
  output logic [2:0]  ring_read,
  output logic [7:0]  ring_address,
  output logic        seg_valid,
  output logic [15:0] seg_data,
  output logic        seg_last,
  input  logic        seg_ready,
  output logic        packet_done,
  output logic        sent
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    DONE
  } state_t;

  state_t             state;
  logic [7:0]         word_index;
  logic               clamp;
  logic [8:0]         index90;
  logic               found;
  logic signed [10:0] start_raw;
  logic               start_clamp;
  logic [7:0]         window_start;
  logic               issue;
  logic               sample_issue;
  logic [15:0]        measurement;
  logic               stage_valid;
  logic               stage_sample;
  logic               stage_last;
  logic [15:0]        stage_word;
  logic [15:0]        stage_data;
  logic [15:0]        fifo_data [4];
  logic [3:0]         fifo_last;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic               load;

  // segment start as a window index, where index 0 is sample -pre and 128 the latest start
  always_comb begin
    case (segment_channel)
      2'd0: begin
        index90 = indices90[8:0];
        found = found90[0];
      end
      2'd1: begin
        index90 = indices90[17:9];
        found = found90[1];
      end
      default: begin
        index90 = indices90[26:18];
        found = found90[2];
      end
    endcase
  end

  assign start_raw = $signed({2'b00, index90}) + $signed({3'b000, segment_offset}) + $signed({3'b000, pre}) - $signed({6'b000000, lead});
  assign start_clamp = !found || (start_raw > 11'sd128);
  assign window_start = start_clamp ? 8'd128 : start_raw[7:0];

  // packet words
  always_comb begin
    case (word_index[2:0])
      3'd0: measurement = {7'd0, segment_channel, clamp, ~found90, ~found10};
      3'd1: measurement = edge_times[15:0];
      3'd2: measurement = edge_times[31:16];
      3'd3: measurement = edge_times[47:32];
      3'd4: measurement = overshoots[15:0];
      3'd5: measurement = overshoots[31:16];
      3'd6: measurement = energy[31:16];
      default: measurement = energy[15:0];
    endcase
  end

  // a word is started only when the buffer has room for it and every word before it
  assign issue = (state == SEND) && (word_index != 8'd136) && !port_busy && ({1'b0, count} + {3'b000, stage_valid} < 4'd4);
  assign sample_issue = issue && (word_index >= 8'd8);
  assign ring_read = sample_issue ? (3'b001 << segment_channel) : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word_index <= '0;
      clamp <= 1'b0;
      ring_address <= '0;
      packet_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (done) begin
            state <= SEND;
            word_index <= '0;
            clamp <= start_clamp;
            ring_address <= window_address + window_start;
          end
        end
        SEND: begin
          if (issue) begin
            word_index <= word_index + 8'd1;
          end
          if (sample_issue) begin
            ring_address <= ring_address + 8'd1;
          end
          if (sent) begin
            state <= DONE;
            packet_done <= 1'b1;
          end
        end
        default: begin
          // held until the capture side has left FROZEN
          if (!held) begin
            state <= IDLE;
            packet_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // one cycle of ring read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_sample <= 1'b0;
      stage_last <= 1'b0;
      stage_word <= '0;
    end else begin
      stage_valid <= issue;
      stage_sample <= word_index >= 8'd8;
      stage_last <= word_index == 8'd135;
      stage_word <= measurement;
    end
  end

  always_comb begin
    case (segment_channel)
      2'd0: stage_data = stage_sample ? ring_data[15:0] : stage_word;
      2'd1: stage_data = stage_sample ? ring_data[31:16] : stage_word;
      default: stage_data = stage_sample ? ring_data[47:32] : stage_word;
    endcase
  end

  // skid buffer and output register
  assign load = (count != 3'd0) && (!seg_valid || seg_ready);
  assign sent = seg_valid && seg_ready && seg_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        fifo_data[k] <= '0;
      end
      fifo_last <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      seg_valid <= 1'b0;
      seg_data <= '0;
      seg_last <= 1'b0;
    end else begin
      if (stage_valid) begin
        fifo_data[write_pointer] <= stage_data;
        fifo_last[write_pointer] <= stage_last;
        write_pointer <= write_pointer + 2'd1;
      end
      if (load) begin
        seg_valid <= 1'b1;
        seg_data <= fifo_data[read_pointer];
        seg_last <= fifo_last[read_pointer];
        read_pointer <= read_pointer + 2'd1;
      end else if (seg_ready) begin
        seg_valid <= 1'b0;
      end
      count <= count + {2'b00, stage_valid} - {2'b00, load};
    end
  end

endmodule
