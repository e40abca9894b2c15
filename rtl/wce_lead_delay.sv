module wce_lead_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  lead,
  input  logic        advance,
  input  logic [95:0] word,
  input  logic        word_mark,
  input  logic        word_lane,
  output logic [95:0] tap,
  output logic        tap_start,
  output logic        tap_lane,
  output logic [95:0] late,
  output logic        late_start,
  output logic        late_lane,
  output logic [95:0] expired
);

  logic        gated_clk;
  logic [95:0] line [1:15];
  logic [95:0] candidate [16];
  logic [95:0] selected;
  logic [47:0] carry;
  logic [95:0] history [1:8];
  logic [4:1]  history_start;
  logic [4:1]  history_lane;

  // the whole line moves only when a word enters it
  // The gate also opens while reset is held, so that a simulation that sees
  // no reset edge at its start still clears the line at the next clock.
  wce_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // tap by whole words, then by one lane for an odd lead
  always_comb begin
    candidate[0] = word;
    for (int k = 1; k < 16; k++) begin
      candidate[k] = line[k];
    end
  end

  assign selected = candidate[lead[4:1]];
  assign tap = lead[0] ? {selected[47:0], carry} : selected;
  assign tap_start = word_mark;
  assign tap_lane = word_lane;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < 16; k++) begin
        line[k] <= '0;
      end
      carry <= '0;
      for (int k = 1; k < 9; k++) begin
        history[k] <= '0;
      end
      history_start <= '0;
      history_lane <= '0;
    end else begin
      line[1] <= word;
      for (int k = 2; k < 16; k++) begin
        line[k] <= line[k-1];
      end
      carry <= selected[95:48];
      history[1] <= tap;
      for (int k = 2; k < 9; k++) begin
        history[k] <= history[k-1];
      end
      history_start <= {history_start[3:1], tap_start};
      history_lane <= {history_lane[3:1], tap_lane};
    end
  end

  assign late = history[4];
  assign late_start = history_start[4];
  assign late_lane = history_lane[4];
  assign expired = history[8];

endmodule
