module wce_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic        energy_a,
  input  logic        energy_b,
  input  logic [15:0] voltage_a,
  input  logic [15:0] current_a,
  input  logic [15:0] voltage_b,
  input  logic [15:0] current_b,
  output logic [31:0] energy
);

  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [39:0] sum;

  // products of lanes outside the energy window are zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= energy_a ? ($signed(voltage_a) * $signed(current_a)) : 32'sd0;
      product_b <= energy_b ? ($signed(voltage_b) * $signed(current_b)) : 32'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (first) begin
      sum <= '0;
    end else begin
      sum <= sum + 40'(product_a) + 40'(product_b);
    end
  end

  assign energy = sum[39:8];

endmodule
