module wce_west_ports (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][47:0] smp_data_in,
  input  logic [3:0]       smp_valid_in,
  output logic [3:0][47:0] smp_data,
  output logic [3:0]       smp_valid,
  input  logic [3:0]       trig_in,
  output logic [3:0]       trig
);

  logic [3:0] trig_delayed;

  // trig stays high for two cycles, since the front end takes it on a
  // clock of half the sample rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
      smp_valid <= '0;
      trig_delayed <= '0;
      trig <= '0;
    end else begin
      smp_data <= smp_data_in;
      smp_valid <= smp_valid_in;
      trig_delayed <= trig_in;
      trig <= trig_in | trig_delayed;
    end
  end

endmodule
