module wce_reset_control (
  input  logic clk_smp,
  input  logic clk_half,
  input  logic clk_qtr,
  input  logic hclk,
  input  logic rst_smp_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic divider_run,
  output logic rst_smp_domain_n,
  output logic rst_half_domain_n,
  output logic rst_qtr_domain_n,
  output logic rst_bus_n,
  output logic rst_host_n,
  output logic rst_fifo_write_n,
  output logic rst_fifo_read_n,
  output logic acquisition_ready
);

  logic request_n;
  logic stopping;
  logic clear_wait;
  logic clearing;
  logic [3:0] clear_age;
  logic release_clear;
  logic clear_n;
  logic acquisition_view;

  // acquisition reset request
  wce_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_smp),
    .rst_n (1'b1),
    .d     (rst_smp_n),
    .q     (request_n)
  );

  // stop, clear and restart sequence
  // These registers take their reset from the synchronized request alone.
  // An asynchronous clear would reach the divider's data inputs out of step
  // with clk_smp and could cut a divided clock pulse short.
  assign release_clear = clearing & request_n & (&clear_age);
  assign divider_run = request_n & ~stopping;

  // The clear outlasts the request by four cycles. The age restarts while the
  // request is held, so it is known from the first cycles of a reset even in a
  // simulation that starts from unknown values.
  always_ff @(posedge clk_smp) begin
    stopping <= ~request_n | (stopping & ~release_clear);
    clear_wait <= stopping & ~release_clear;
    clearing <= (clear_wait | clearing) & ~release_clear;
    if (request_n) begin
      clear_age <= {clear_age[2:0], 1'b1} & {4{clearing}};
    end else begin
      clear_age <= 4'd0;
    end
  end

  // release order clk_smp, clk_half, clk_qtr
  assign clear_n = ~clearing | test_mode;

  wce_reset_sync u_smp_sync (
    .clk       (clk_smp),
    .clear_n   (clear_n),
    .test_mode (test_mode),
    .rst_n     (rst_smp_domain_n)
  );

  wce_reset_sync u_half_sync (
    .clk       (clk_half),
    .clear_n   (rst_smp_domain_n),
    .test_mode (test_mode),
    .rst_n     (rst_half_domain_n)
  );

  wce_reset_sync u_qtr_sync (
    .clk       (clk_qtr),
    .clear_n   (rst_half_domain_n),
    .test_mode (test_mode),
    .rst_n     (rst_qtr_domain_n)
  );

  // host side
  assign rst_bus_n = hresetn | test_mode;

  wce_reset_sync u_host_sync (
    .clk       (hclk),
    .clear_n   (rst_bus_n),
    .test_mode (test_mode),
    .rst_n     (rst_host_n)
  );

  // FIFO sides
  // clk_qtr is stopped during an acquisition reset. A simulation that starts
  // from unknown values with both resets low may clear the FIFO write side
  // only at the first clk_qtr edge, so the read side is released after the
  // write side and never takes a write pointer from before that edge. The
  // clear follows rst_host_n, which hclk drives low while hresetn is low.
  wce_reset_sync u_fifo_write_sync (
    .clk       (clk_qtr),
    .clear_n   (rst_host_n),
    .test_mode (test_mode),
    .rst_n     (rst_fifo_write_n)
  );

  wce_reset_sync u_fifo_read_sync (
    .clk       (hclk),
    .clear_n   (rst_fifo_write_n),
    .test_mode (test_mode),
    .rst_n     (rst_fifo_read_n)
  );

  // host view of the acquisition reset
  wce_reset_sync u_acquisition_view_sync (
    .clk       (hclk),
    .clear_n   (rst_qtr_domain_n),
    .test_mode (test_mode),
    .rst_n     (acquisition_view)
  );

  // The view falls with the acquisition reset, at any time against hclk, so
  // every hclk register takes it only through this synchronizer.
  wce_sync u_acquisition_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acquisition_view),
    .q     (acquisition_ready)
  );

endmodule
