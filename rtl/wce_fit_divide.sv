module wce_fit_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] dividend,
  input  logic [23:0] divisor,
  output logic [23:0] quotient
);

  // two radix-4 digits a cycle, complete six cycles after start
  localparam int DIGITS = 2;

  logic [23:0] remainder;
  logic [23:0] bits;
  logic [23:0] divisor_held;
  logic [25:0] divisor_triple;
  logic [2:0]  count;

  logic [23:0] stage_remainder [DIGITS+1];
  logic [23:0] stage_quotient [DIGITS+1];

  assign stage_remainder[0] = remainder;
  assign stage_quotient[0] = quotient;

  // the three trial subtractions of a digit run side by side
  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic [25:0] shifted;
    logic [26:0] less1;
    logic [26:0] less2;
    logic [26:0] less3;

    assign shifted = {stage_remainder[k], bits[23-2*k -: 2]};
    assign less1 = {1'b0, shifted} - {3'd0, divisor_held};
    assign less2 = {1'b0, shifted} - {2'd0, divisor_held, 1'b0};
    assign less3 = {1'b0, shifted} - {1'b0, divisor_triple};

    logic [1:0] digit_value;

    assign digit_value = !less3[26] ? 2'd3 : (!less2[26] ? 2'd2 : (!less1[26] ? 2'd1 : 2'd0));
    assign stage_remainder[k+1] = !less3[26] ? less3[23:0] : (!less2[26] ? less2[23:0] : (!less1[26] ? less1[23:0] : shifted[23:0]));
    assign stage_quotient[k+1] = {stage_quotient[k][21:0], digit_value};
  end

  // the dividend's upper half must be below the divisor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 24'd0;
      bits <= 24'd0;
      divisor_held <= 24'd0;
      divisor_triple <= 26'd0;
      quotient <= 24'd0;
      count <= 3'd0;
    end else if (start) begin
      remainder <= dividend[47:24];
      bits <= dividend[23:0];
      divisor_held <= divisor;
      divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
      quotient <= 24'd0;
      count <= 3'd6;
    end else if (count != 3'd0) begin
      remainder <= stage_remainder[DIGITS];
      bits <= {bits[23-2*DIGITS:0], {2*DIGITS{1'b0}}};
      quotient <= stage_quotient[DIGITS];
      count <= count - 3'd1;
    end
  end

endmodule
