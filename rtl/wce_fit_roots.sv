module wce_fit_roots (
  input  logic               clk,
  input  logic               rst_n,
  output logic               ready,
  input  logic               load,
  input  logic signed [23:0] coefficient1,
  input  logic signed [24:0] discriminant,
  input  logic [1:0]         flags,
  output logic               done,
  input  logic               taken,
  output logic [15:0]        radius,
  output logic [15:0]        frequency,
  output logic [15:0]        decay
);

  localparam int GAIN_INVERSE = 10188014;
  localparam int LOG_TWO = 11629080;
  localparam int ONE = 16777216;

  // schedule, three root bits, two rotations or one logarithm step a cycle
  localparam logic [5:0] STEP_ROTATE = 6'd8;
  localparam logic [5:0] STEP_ROTATE_FIRST = 6'd9;
  localparam logic [5:0] STEP_ROTATE_LAST = 6'd17;
  localparam logic [5:0] STEP_SCALE = 6'd18;
  localparam logic [5:0] STEP_NORMALIZE = 6'd19;
  localparam logic [5:0] STEP_LOG_LAST = 6'd35;
  localparam logic [5:0] STEP_LAST = 6'd36;

  function automatic logic signed [25:0] angle_step(input logic [4:0] i);
    case (i)
      5'd0: return 26'sd2097152;
      5'd1: return 26'sd1238021;
      5'd2: return 26'sd654136;
      5'd3: return 26'sd332050;
      5'd4: return 26'sd166669;
      5'd5: return 26'sd83416;
      5'd6: return 26'sd41718;
      5'd7: return 26'sd20860;
      5'd8: return 26'sd10430;
      5'd9: return 26'sd5215;
      5'd10: return 26'sd2608;
      5'd11: return 26'sd1304;
      5'd12: return 26'sd652;
      5'd13: return 26'sd326;
      5'd14: return 26'sd163;
      5'd15: return 26'sd81;
      5'd16: return 26'sd41;
      default: return 26'sd20;
    endcase
  endfunction

  function automatic logic [25:0] log_step(input logic [4:0] k);
    case (k)
      5'd1: return 26'd6802576;
      5'd2: return 26'd3743728;
      5'd3: return 26'd1976071;
      5'd4: return 26'd1017112;
      5'd5: return 26'd516263;
      5'd6: return 26'd260117;
      5'd7: return 26'd130563;
      5'd8: return 26'd65408;
      5'd9: return 26'd32736;
      5'd10: return 26'd16376;
      5'd11: return 26'd8190;
      5'd12: return 26'd4096;
      5'd13: return 26'd2048;
      5'd14: return 26'd1024;
      5'd15: return 26'd512;
      default: return 26'd256;
    endcase
  endfunction

  logic               busy;
  logic [5:0]         step;
  logic [47:0]        radicand;
  logic [24:0]        remainder;
  logic [23:0]        root;
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic signed [25:0] angle;
  logic [26:0]        radius_fine;
  logic [23:0]        value;
  logic [25:0]        total;
  logic               decay_zero;
  logic signed [23:0] coefficient1_held;
  logic [1:0]         flags_held;

  // square root
  logic [24:0] root_remainder [4];
  logic [23:0] root_partial [4];

  assign root_remainder[0] = remainder;
  assign root_partial[0] = root;

  for (genvar k = 0; k < 3; k++) begin : root_bit
    logic [26:0] extended;
    logic [26:0] trial;
    logic        fits;

    assign extended = {root_remainder[k], radicand[47-2*k -: 2]};
    assign trial = {1'b0, root_partial[k], 2'b01};
    assign fits = extended >= trial;
    assign root_remainder[k+1] = fits ? 25'(extended - trial) : extended[24:0];
    assign root_partial[k+1] = {root_partial[k][22:0], fits};
  end

  // rotation
  logic [4:0]         rotation;
  logic signed [25:0] x_middle;
  logic signed [25:0] y_middle;
  logic signed [25:0] angle_middle;
  logic signed [25:0] x_next;
  logic signed [25:0] y_next;
  logic signed [25:0] angle_next;

  always_comb begin
    if (y >= 26'sd0) begin
      x_middle = x + (y >>> rotation);
      y_middle = y - (x >>> rotation);
      angle_middle = angle + angle_step(rotation);
    end else begin
      x_middle = x - (y >>> rotation);
      y_middle = y + (x >>> rotation);
      angle_middle = angle - angle_step(rotation);
    end
    if (y_middle >= 26'sd0) begin
      x_next = x_middle + ((y_middle >>> 1) >>> rotation);
      y_next = y_middle - ((x_middle >>> 1) >>> rotation);
      angle_next = angle_middle + angle_step(rotation | 5'd1);
    end else begin
      x_next = x_middle - ((y_middle >>> 1) >>> rotation);
      y_next = y_middle + ((x_middle >>> 1) >>> rotation);
      angle_next = angle_middle - angle_step(rotation | 5'd1);
    end
  end

  // logarithm
  logic [4:0]  log_shift;
  logic [24:0] log_trial;
  logic [23:0] value_next;
  logic [25:0] total_next;

  assign log_trial = {1'b0, value} + {1'b0, value >> log_shift};
  assign value_next = log_trial[24] ? value : log_trial[23:0];
  assign total_next = log_trial[24] ? total : total + log_step(log_shift);

  // results
  logic [49:0] scaled_product;
  logic [18:0]        radius_scaled;
  logic signed [18:0] frequency_scaled;
  logic [18:0]        decay_scaled;
  logic [22:0] magnitude;

  assign magnitude = 23'(-discriminant);
  assign scaled_product = 50'(unsigned'(x)) * 50'(GAIN_INVERSE);
  assign radius_scaled = 19'((28'(radius_fine) + 28'd256) >> 9);
  assign frequency_scaled = 19'((27'(angle) + 27'sd128) >>> 8);
  assign decay_scaled = 19'((27'(total) + 27'(ONE) - 27'(value) + 27'd128) >> 8);

  assign ready = ~busy & (~done | taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 6'd0;
      coefficient1_held <= 24'sd0;
      flags_held <= 2'd0;
      radicand <= 48'd0;
      remainder <= 25'd0;
      root <= 24'd0;
      x <= 26'sd0;
      y <= 26'sd0;
      angle <= 26'sd0;
      rotation <= 5'd0;
      log_shift <= 5'd1;
      radius_fine <= 27'd0;
      value <= 24'd0;
      total <= 26'd0;
      decay_zero <= 1'b0;
      radius <= 16'd0;
      frequency <= 16'd0;
      decay <= 16'd0;
    end else begin
      if (taken) begin
        done <= 1'b0;
      end
      if (load) begin
        radius <= 16'd0;
        frequency <= 16'd0;
        decay <= 16'd0;
        step <= 6'd0;
        coefficient1_held <= coefficient1;
        radicand <= {2'd0, magnitude[22:0], 23'd0};
        remainder <= 25'd0;
        root <= 24'd0;
        flags_held <= flags;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step < STEP_ROTATE) begin
          remainder <= root_remainder[3];
          root <= root_partial[3];
          radicand <= {radicand[41:0], 6'd0};
        end
        if (step == STEP_ROTATE) begin
          rotation <= 5'd0;
          if (coefficient1_held < 24'sd0) begin
            x <= 26'(root);
            y <= -26'(coefficient1_held);
            angle <= 26'sd4194304;
          end else begin
            x <= 26'(coefficient1_held);
            y <= 26'(root);
            angle <= 26'sd0;
          end
        end
        if (step >= STEP_ROTATE_FIRST && step <= STEP_ROTATE_LAST) begin
          rotation <= rotation + 5'd2;
          x <= x_next;
          y <= y_next;
          angle <= angle_next;
        end
        if (step == STEP_SCALE) begin
          radius_fine <= 27'(scaled_product >> 22);
        end
        if (step == STEP_NORMALIZE) begin
          log_shift <= 5'd1;
          decay_zero <= radius_fine >= 27'(ONE);
          if (radius_fine < 27'(ONE / 2)) begin
            value <= 24'(radius_fine << 1);
            total <= 26'(LOG_TWO);
          end else begin
            value <= 24'(radius_fine);
            total <= 26'd0;
          end
        end
        if (step > STEP_NORMALIZE && step <= STEP_LOG_LAST) begin
          log_shift <= log_shift + 5'd1;
          value <= value_next;
          total <= total_next;
        end
        if (step == STEP_LAST) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (step == STEP_LAST && flags_held == 2'd0) begin
          radius <= (radius_scaled > 19'd65535) ? 16'hFFFF : radius_scaled[15:0];
          if (frequency_scaled < 19'sd0) begin
            frequency <= 16'd0;
          end else if (frequency_scaled > 19'sd65535) begin
            frequency <= 16'hFFFF;
          end else begin
            frequency <= frequency_scaled[15:0];
          end
          if (decay_zero) begin
            decay <= 16'd0;
          end else if (decay_scaled > 19'd65535) begin
            decay <= 16'hFFFF;
          end else begin
            decay <= decay_scaled[15:0];
          end
        end
      end
    end
  end

endmodule
