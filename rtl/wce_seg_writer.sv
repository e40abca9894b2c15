module wce_seg_writer (
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        qtr_phase,
  input  logic        seg_valid,
  input  logic [15:0] seg_data,
  input  logic        seg_last,
  output logic        seg_ready,
  output logic        write_valid,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_taken,
  output logic        slot_avail,
  output logic [2:0]  slot_index,
  input  logic        slot_done
);

  localparam int SLOTS = 8;
  localparam int BANK_WORDS_IN_FLIGHT = 3;

  logic        accept;
  logic        word_complete;
  logic        packet_start;
  logic [1:0]  pack_count;
  logic [47:0] pack_data;
  logic        in_packet;
  logic [3:0]  reserved;
  logic [1:0]  outstanding;
  logic        drain_seen;
  logic        free_seen;
  logic        handoff_valid;
  logic [63:0] handoff_data;
  logic        handoff_last;
  logic        handoff_taken;

  logic [1:0]  pack_count_next;
  logic        in_packet_next;
  logic [3:0]  reserved_next;
  logic [1:0]  outstanding_next;
  logic        slot_ok;
  logic        buffer_ok;

  logic        qtr_alive;
  logic        drained;
  logic        freed;
  logic [1:0]  buffer_count;
  logic        buffer_room;
  logic        push;
  logic [63:0] entry0_data;
  logic [8:0]  entry0_addr;
  logic        entry0_last;
  logic [63:0] entry1_data;
  logic [8:0]  entry1_addr;
  logic        entry1_last;
  logic [2:0]  fill_slot;
  logic [5:0]  fill_word;
  logic [3:0]  complete_count;
  logic        slot_complete;

  // link side, clk_half
  assign accept = seg_valid & seg_ready;
  assign word_complete = accept & (pack_count == 2'd3);
  assign packet_start = accept & ~in_packet;

  // clk_qtr pulses are counted once, at the clk_half edge that ends their cycle
  assign drain_seen = qtr_phase & drained;
  assign free_seen = qtr_phase & freed;

  // the bank word in the handoff register moves on at a clk_qtr edge with room
  assign handoff_taken = qtr_phase & buffer_room;

  assign pack_count_next = pack_count + {1'b0, accept};
  assign in_packet_next = accept ? ~seg_last : in_packet;
  assign reserved_next = reserved + {3'd0, packet_start} - {3'd0, free_seen};
  assign outstanding_next = outstanding + {1'b0, word_complete} - {1'b0, drain_seen};

  // Outstanding counts bank words from completion until their bank write is
  // seen here, so it never undercounts the handoff register and the buffer.
  assign slot_ok = in_packet_next | (reserved_next < 4'(SLOTS));
  assign buffer_ok = (pack_count_next != 2'd3) | (outstanding_next < 2'(BANK_WORDS_IN_FLIGHT));

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      pack_count <= 2'd0;
      pack_data <= '0;
      in_packet <= 1'b0;
      reserved <= 4'd0;
      outstanding <= 2'd0;
      handoff_valid <= 1'b0;
      handoff_data <= '0;
      handoff_last <= 1'b0;
      seg_ready <= 1'b0;
    end else begin
      pack_count <= pack_count_next;
      in_packet <= in_packet_next;
      reserved <= reserved_next;
      outstanding <= outstanding_next;
      seg_ready <= qtr_alive & slot_ok & buffer_ok;

      if (accept) begin
        pack_data <= {seg_data, pack_data[47:16]};
      end

      if (word_complete) begin
        handoff_valid <= 1'b1;
        handoff_data <= {seg_data, pack_data};
        handoff_last <= seg_last;
      end else if (handoff_taken) begin
        handoff_valid <= 1'b0;
      end
    end
  end

  // bank side, clk_qtr
  assign buffer_room = buffer_count != 2'd2;
  assign push = handoff_valid & buffer_room;
  assign write_valid = buffer_count != 2'd0;
  assign write_addr = entry0_addr;
  assign write_data = entry0_data;
  assign slot_complete = write_taken & entry0_last;
  assign slot_avail = complete_count != 4'd0;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      qtr_alive <= 1'b0;
      drained <= 1'b0;
      freed <= 1'b0;
      buffer_count <= 2'd0;
      entry0_data <= '0;
      entry0_addr <= '0;
      entry0_last <= 1'b0;
      entry1_data <= '0;
      entry1_addr <= '0;
      entry1_last <= 1'b0;
      fill_slot <= 3'd0;
      fill_word <= 6'd0;
      complete_count <= 4'd0;
      slot_index <= 3'd0;
    end else begin
      qtr_alive <= 1'b1;
      drained <= write_taken;
      freed <= slot_done;
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, write_taken};
      complete_count <= complete_count + {3'd0, slot_complete} - {3'd0, slot_done};

      if (slot_done) begin
        slot_index <= slot_index + 3'd1;
      end

      // buffer entries, oldest in entry 0
      if (write_taken) begin
        entry0_data <= entry1_data;
        entry0_addr <= entry1_addr;
        entry0_last <= entry1_last;
      end

      if (push) begin
        if (buffer_count == 2'd0 || (buffer_count == 2'd1 && write_taken)) begin
          entry0_data <= handoff_data;
          entry0_addr <= {fill_slot, fill_word};
          entry0_last <= handoff_last;
        end else begin
          entry1_data <= handoff_data;
          entry1_addr <= {fill_slot, fill_word};
          entry1_last <= handoff_last;
        end

        if (handoff_last) begin
          fill_slot <= fill_slot + 3'd1;
          fill_word <= 6'd0;
        end else begin
          fill_word <= fill_word + 6'd1;
        end
      end
    end
  end

endmodule
