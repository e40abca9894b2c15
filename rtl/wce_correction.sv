module wce_correction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] data_in,
  input  logic        valid_in,
  input  logic [47:0] offset,
  input  logic [47:0] gain,
  output logic [47:0] data_out,
  output logic        valid_out
);

  logic [2:0][16:0] difference;
  logic [2:0][25:0] product_low;
  logic [2:0][24:0] product_high;
  logic [2:0][32:0] total;
  logic [2:0][15:0] corrected;
  logic             valid_difference;
  logic             valid_product;

  // offset subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      valid_difference <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        difference[c] <= {data_in[16*c+15], data_in[16*c +: 16]} - {offset[16*c+15], offset[16*c +: 16]};
      end
      valid_difference <= valid_in;
    end
  end

  // partial products, gain split into an unsigned low byte and a signed high byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      valid_product <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        product_low[c] <= 26'($signed(difference[c]) * $signed({1'b0, gain[16*c +: 8]}));
        product_high[c] <= 25'($signed(difference[c]) * $signed(gain[16*c+8 +: 8]));
      end
      valid_product <= valid_difference;
    end
  end

  // sum, rounding and saturation
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = {product_high[c], 8'd0} + {{7{product_low[c][25]}}, product_low[c]} + 33'd8192;
      if (total[c][32:29] == 4'b0000 || total[c][32:29] == 4'b1111) begin
        corrected[c] = total[c][29:14];
      end else if (total[c][32]) begin
        corrected[c] = 16'h8000;
      end else begin
        corrected[c] = 16'h7fff;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
      valid_out <= 1'b0;
    end else begin
      data_out <= corrected;
      valid_out <= valid_product;
    end
  end

endmodule
