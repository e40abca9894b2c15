module wce_packer (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_half,
  input  logic        rst_half_n,
  input  logic        half_phase,
  input  logic [47:0] sample,
  input  logic        push,
  input  logic        mark,
  input  logic        last,
  input  logic        restart,
  output logic [95:0] word,
  output logic        word_valid,
  output logic        word_mark,
  output logic        word_lane,
  output logic        word_last
);

  logic [47:0] sample_in;
  logic        push_in;
  logic        mark_in;
  logic        last_in;
  logic        restart_in;
  logic [47:0] hold0;
  logic        hold0_mark;
  logic        hold0_last;
  logic [47:0] hold1;
  logic        hold1_mark;
  logic        hold1_last;
  logic        have0;
  logic        pair_ready;
  logic [47:0] lane1;
  logic        lane1_mark;
  logic        lane1_last;
  logic        emit;

  // stage 5 copy of the written sample
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_in <= '0;
      push_in <= 1'b0;
      mark_in <= 1'b0;
      last_in <= 1'b0;
      restart_in <= 1'b0;
    end else begin
      sample_in <= sample;
      push_in <= push;
      mark_in <= mark;
      last_in <= last;
      restart_in <= restart;
    end
  end

  // pairing
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      hold0 <= '0;
      hold0_mark <= 1'b0;
      hold0_last <= 1'b0;
      hold1 <= '0;
      hold1_mark <= 1'b0;
      hold1_last <= 1'b0;
      have0 <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      if (half_phase) begin
        pair_ready <= 1'b0;
      end
      if (restart_in) begin
        have0 <= 1'b0;
      end else if (push_in) begin
        if (have0 && !half_phase) begin
          hold1 <= sample_in;
          hold1_mark <= mark_in;
          hold1_last <= last_in;
          pair_ready <= 1'b1;
          have0 <= 1'b0;
        end else if (have0) begin
          have0 <= 1'b0;
        end else begin
          hold0 <= sample_in;
          hold0_mark <= mark_in;
          hold0_last <= last_in;
          // the last sample of a capture leaves at once with an empty second lane
          if (last_in) begin
            hold1_mark <= 1'b0;
            hold1_last <= 1'b0;
            pair_ready <= 1'b1;
          end else begin
            have0 <= 1'b1;
          end
        end
      end
    end
  end

  // clk_half word, loaded at the end of a half_phase cycle
  assign lane1 = pair_ready ? hold1 : sample_in;
  assign lane1_mark = pair_ready ? hold1_mark : mark_in;
  assign lane1_last = pair_ready ? hold1_last : last_in;
  assign emit = pair_ready | (have0 & push_in);

  always_ff @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      word <= '0;
      word_valid <= 1'b0;
      word_mark <= 1'b0;
      word_lane <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word <= {lane1, hold0};
      word_valid <= emit;
      word_mark <= emit & (hold0_mark | lane1_mark);
      word_lane <= emit & lane1_mark;
      word_last <= emit & (hold0_last | lane1_last);
    end
  end

endmodule
