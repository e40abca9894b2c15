module wce_fit_read #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            slot_avail,
  input  logic [11:0]           slot_index,
  output logic [3:0]            slot_done,
  output logic [3:0]            bank_rd,
  output logic [8:0]            bank_addr,
  input  logic [255:0]          bank_rd_data,
  output logic                  group_valid,
  input  logic                  group_ready,
  output logic [LANES*16-1:0]   group_samples,
  output logic [6:0]            group_index,
  output logic                  group_first,
  output logic                  group_last,
  output logic                  measure_valid,
  input  logic                  measure_taken,
  output logic [127:0]          measure,
  output logic [1:0]            measure_position
);

  localparam logic [1:0] KIND_SAMPLE = 2'd1;
  localparam logic [1:0] KIND_MEASURE_LOW = 2'd2;
  localparam logic [1:0] KIND_MEASURE_HIGH = 2'd3;

  logic       active;
  logic [1:0] position;
  logic [2:0] slot;
  logic [5:0] word;
  logic       low_requested;
  logic       high_requested;
  logic       measure_claimed;
  logic [1:0] last_position;

  logic [1:0]  request_kind;
  logic [1:0]  request_position;
  logic [1:0]  response_kind;
  logic [1:0]  response_position;
  logic [63:0] response_data;

  logic [63:0] buffer [4];
  logic [1:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  stored;
  logic [2:0]  reserved;
  logic [6:0]  index;
  logic        pop;

  // round-robin pick
  logic [3:0] candidates;
  logic       pick_found;
  logic [1:0] pick;

  // a bank just finished is passed over for two cycles, until the writer shows its next slot
  logic [3:0] slot_done_previous;

  assign candidates = slot_avail & ~slot_done & ~slot_done_previous;

  always_comb begin
    pick_found = 1'b0;
    pick = last_position;
    for (int k = 1; k <= 4; k++) begin
      if (!pick_found && candidates[2'(last_position + k[1:0])]) begin
        pick_found = 1'b1;
        pick = 2'(last_position + k[1:0]);
      end
    end
  end

  // next read, samples first, measurement words in the cycles the buffer is full
  logic       current_active;
  logic [1:0] current_position;
  logic [2:0] current_slot;
  logic [5:0] current_word;
  logic       current_low;
  logic       current_high;
  logic       request_sample;
  logic       request_low;
  logic       request_high;
  logic       request_any;
  logic       finished;

  assign current_active = active | pick_found;
  assign current_position = active ? position : pick;
  assign current_slot = active ? slot : slot_index[3*pick +: 3];
  assign current_word = active ? word : 6'd2;
  assign current_low = active & low_requested;
  assign current_high = active & high_requested;
  assign request_sample = current_active & (current_word <= 6'd33) & ((reserved < 3'd4) | pop);
  assign request_low = current_active & ~request_sample & ~current_low & ~measure_claimed;
  assign request_high = current_active & ~request_sample & current_low & ~current_high;
  assign request_any = request_sample | request_low | request_high;
  assign finished = (request_sample & (current_word == 6'd33) & current_high)
                  | (request_high & (current_word == 6'd34));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= 2'd0;
      slot <= 3'd0;
      word <= 6'd2;
      low_requested <= 1'b0;
      high_requested <= 1'b0;
      measure_claimed <= 1'b0;
      last_position <= 2'd3;
      bank_rd <= 4'd0;
      bank_addr <= 9'd0;
      slot_done <= 4'd0;
      slot_done_previous <= 4'd0;
      request_kind <= 2'd0;
      request_position <= 2'd0;
    end else begin
      bank_rd <= 4'd0;
      slot_done <= 4'd0;
      slot_done_previous <= slot_done;
      request_kind <= 2'd0;
      if (!active && pick_found) begin
        active <= 1'b1;
        position <= pick;
        slot <= slot_index[3*pick +: 3];
        word <= 6'd2;
        low_requested <= 1'b0;
        high_requested <= 1'b0;
        last_position <= pick;
      end
      if (request_any) begin
        bank_rd[current_position] <= 1'b1;
        request_position <= current_position;
      end
      if (request_sample) begin
        bank_addr <= {current_slot, current_word};
        request_kind <= KIND_SAMPLE;
        word <= current_word + 6'd1;
      end
      if (request_low) begin
        bank_addr <= {current_slot, 6'd0};
        request_kind <= KIND_MEASURE_LOW;
        low_requested <= 1'b1;
      end
      if (request_high) begin
        bank_addr <= {current_slot, 6'd1};
        request_kind <= KIND_MEASURE_HIGH;
        high_requested <= 1'b1;
      end
      if (finished) begin
        active <= 1'b0;
        slot_done[current_position] <= 1'b1;
      end
      if (request_low) begin
        measure_claimed <= 1'b1;
      end else if (measure_taken) begin
        measure_claimed <= 1'b0;
      end
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_kind <= 2'd0;
      response_position <= 2'd0;
    end else begin
      response_kind <= request_kind;
      response_position <= request_position;
    end
  end

  assign response_data = bank_rd_data[64*response_position +: 64];

  // measurement words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure <= 128'd0;
      measure_position <= 2'd0;
      measure_valid <= 1'b0;
    end else begin
      if (response_kind == KIND_MEASURE_LOW) begin
        measure[63:0] <= response_data;
      end
      if (response_kind == KIND_MEASURE_HIGH) begin
        measure[127:64] <= response_data;
        measure_position <= response_position;
        measure_valid <= 1'b1;
      end else if (measure_taken) begin
        measure_valid <= 1'b0;
      end
    end
  end

  // sample groups
  logic [2:0] take;
  logic [7:0] remaining;
  logic       fire;
  logic       crossing;

  assign remaining = 8'd128 - {1'b0, index};
  assign take = (remaining < 8'(LANES)) ? remaining[2:0] : 3'(LANES);
  assign group_valid = stored >= {2'd0, take};
  assign fire = group_valid & group_ready;
  assign group_index = index;
  assign group_first = index == 7'd0;
  assign group_last = remaining == {5'd0, take};
  assign crossing = ({1'b0, read_pointer[1:0]} + take) >= 3'd4;
  assign pop = fire & crossing;

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [3:0]  location;
    logic [63:0] source;

    assign location = read_pointer + 4'(i);
    assign source = buffer[location[3:2]];
    assign group_samples[16*i +: 16] = (i < take) ? source[16*location[1:0] +: 16] : 16'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        buffer[k] <= 64'd0;
      end
      write_pointer <= 2'd0;
      read_pointer <= 4'd0;
      stored <= 5'd0;
      reserved <= 3'd0;
      index <= 7'd0;
    end else begin
      if (response_kind == KIND_SAMPLE) begin
        buffer[write_pointer] <= response_data;
        write_pointer <= write_pointer + 2'd1;
      end
      stored <= stored + ((response_kind == KIND_SAMPLE) ? 5'd4 : 5'd0) - (fire ? {2'd0, take} : 5'd0);
      reserved <= reserved + (request_sample ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
      if (fire) begin
        read_pointer <= read_pointer + {1'b0, take};
        index <= group_last ? 7'd0 : index + 7'(take);
      end
    end
  end

endmodule
