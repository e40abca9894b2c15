module wce_fit_solve (
  input  logic               clk,
  input  logic               rst_n,
  output logic               ready,
  input  logic               load,
  input  logic signed [22:0] sum_u,
  input  logic signed [22:0] sum_v,
  input  logic signed [22:0] sum_y,
  input  logic signed [39:0] sum_uu,
  input  logic signed [39:0] sum_vv,
  input  logic signed [39:0] sum_uv,
  input  logic signed [39:0] sum_yu,
  input  logic signed [39:0] sum_yv,
  output logic               done,
  input  logic               taken,
  output logic signed [23:0] coefficient1,
  output logic signed [24:0] discriminant,
  output logic [1:0]         flags,
  output logic [15:0]        a1,
  output logic [15:0]        a2,
  output logic [15:0]        offset
);

  localparam int MATRIX_BITS = 28;
  localparam logic signed [23:0] COEFFICIENT_LIMIT = 24'sd8388607;
  localparam int OFFSET_ROUNDING = 8064;
  localparam int OFFSET_DIVISOR = 16128;

  // schedule, a product started at one step is written back at the next
  localparam logic [5:0] STEP_NORMALIZE = 6'd6;
  localparam logic [5:0] STEP_SINGULAR = 6'd10;
  localparam logic [5:0] STEP_DIVISOR = 6'd11;
  localparam logic [5:0] STEP_DIVIDE1 = 6'd12;
  localparam logic [5:0] STEP_DIVIDE2 = 6'd19;
  localparam logic [5:0] STEP_OFFSET1 = 6'd21;
  localparam logic [5:0] STEP_SQUARE = 6'd22;
  localparam logic [5:0] STEP_COEFFICIENT2 = 6'd26;
  localparam logic [5:0] STEP_OFFSET2 = 6'd28;
  localparam logic [5:0] STEP_DIVIDE3 = 6'd29;
  localparam logic [5:0] STEP_LAST = 6'd36;

  // operand sources
  localparam logic [2:0] SOURCE_U = 3'd0;
  localparam logic [2:0] SOURCE_V = 3'd1;
  localparam logic [2:0] SOURCE_Y = 3'd2;
  localparam logic [2:0] SOURCE_MATRIX = 3'd3;
  localparam logic [2:0] SOURCE_COEFFICIENT1 = 3'd4;
  localparam logic [2:0] SOURCE_COEFFICIENT2 = 3'd5;

  logic               busy;
  logic [5:0]         step;
  logic               singular;

  logic signed [22:0] held_u;
  logic signed [22:0] held_v;
  logic signed [22:0] held_y;
  logic signed [45:0] matrix [5];
  logic [4:0]         shift;
  logic signed [55:0] product;
  logic signed [56:0] determinant;
  logic signed [56:0] numerator1;
  logic signed [56:0] numerator2;
  logic [4:0]         divisor_shift;
  logic [23:0]        divisor;
  logic               overflow;
  logic               negative;
  logic signed [23:0] coefficient2;
  logic signed [47:0] offset_numerator;
  logic [22:0]        square_term;
  logic signed [21:0] offset_value;

  function automatic logic [5:0] bit_length(input logic [63:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int k = 0; k < 64; k++) begin
      if (value[k]) begin
        length = 6'(k + 1);
      end
    end
    return length;
  endfunction

  // operand selection, decoded a cycle ahead
  logic [5:0] step_next;
  logic [2:0] source_a;
  logic [2:0] source_b;
  logic [2:0] index_a;
  logic [2:0] index_b;
  logic [2:0] source_a_next;
  logic [2:0] source_b_next;
  logic [2:0] index_a_next;
  logic [2:0] index_b_next;

  assign step_next = load ? 6'd0 : step + 6'd1;

  always_comb begin
    source_a_next = SOURCE_U;
    source_b_next = SOURCE_U;
    index_a_next = 3'd0;
    index_b_next = 3'd0;
    case (step_next)
      6'd1: begin
        source_a_next = SOURCE_V;
        source_b_next = SOURCE_V;
      end
      6'd2: begin
        source_b_next = SOURCE_V;
      end
      6'd3: begin
        source_a_next = SOURCE_Y;
      end
      6'd4: begin
        source_a_next = SOURCE_Y;
        source_b_next = SOURCE_V;
      end
      6'd7: begin
        source_a_next = SOURCE_MATRIX;
        source_b_next = SOURCE_MATRIX;
        index_a_next = 3'd0;
        index_b_next = 3'd1;
      end
      6'd8: begin
        source_a_next = SOURCE_MATRIX;
        source_b_next = SOURCE_MATRIX;
        index_a_next = 3'd2;
        index_b_next = 3'd2;
      end
      6'd9: begin
        source_a_next = SOURCE_MATRIX;
        source_b_next = SOURCE_MATRIX;
        index_a_next = 3'd3;
        index_b_next = 3'd1;
      end
      6'd10: begin
        source_a_next = SOURCE_MATRIX;
        source_b_next = SOURCE_MATRIX;
        index_a_next = 3'd2;
        index_b_next = 3'd4;
      end
      6'd11: begin
        source_a_next = SOURCE_MATRIX;
        source_b_next = SOURCE_MATRIX;
        index_a_next = 3'd0;
        index_b_next = 3'd4;
      end
      6'd12: begin
        source_a_next = SOURCE_MATRIX;
        source_b_next = SOURCE_MATRIX;
        index_a_next = 3'd2;
        index_b_next = 3'd3;
      end
      6'd20: begin
        source_a_next = SOURCE_COEFFICIENT1;
      end
      6'd21: begin
        source_a_next = SOURCE_COEFFICIENT1;
        source_b_next = SOURCE_COEFFICIENT1;
      end
      6'd27: begin
        source_a_next = SOURCE_COEFFICIENT2;
        source_b_next = SOURCE_V;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_a <= SOURCE_U;
      source_b <= SOURCE_U;
      index_a <= 3'd0;
      index_b <= 3'd0;
    end else begin
      source_a <= source_a_next;
      source_b <= source_b_next;
      index_a <= index_a_next;
      index_b <= index_b_next;
    end
  end

  logic signed [45:0]            entry_a;
  logic signed [45:0]            entry_b;
  logic signed [MATRIX_BITS-1:0] scaled_a;
  logic signed [MATRIX_BITS-1:0] scaled_b;
  logic signed [MATRIX_BITS-1:0] operand_a;
  logic signed [MATRIX_BITS-1:0] operand_b;

  always_comb begin
    case (index_a)
      3'd0: entry_a = matrix[0];
      3'd1: entry_a = matrix[1];
      3'd2: entry_a = matrix[2];
      3'd3: entry_a = matrix[3];
      default: entry_a = matrix[4];
    endcase
    case (index_b)
      3'd0: entry_b = matrix[0];
      3'd1: entry_b = matrix[1];
      3'd2: entry_b = matrix[2];
      3'd3: entry_b = matrix[3];
      default: entry_b = matrix[4];
    endcase
  end
  assign scaled_a = MATRIX_BITS'(entry_a >>> shift);
  assign scaled_b = MATRIX_BITS'(entry_b >>> shift);

  function automatic logic signed [MATRIX_BITS-1:0] select(
    input logic [2:0]                    source,
    input logic signed [MATRIX_BITS-1:0] scaled,
    input logic signed [22:0]            u,
    input logic signed [22:0]            v,
    input logic signed [22:0]            y,
    input logic signed [23:0]            first,
    input logic signed [23:0]            second
  );
    case (source)
      SOURCE_U: return MATRIX_BITS'(u);
      SOURCE_V: return MATRIX_BITS'(v);
      SOURCE_Y: return MATRIX_BITS'(y);
      SOURCE_MATRIX: return scaled;
      SOURCE_COEFFICIENT1: return MATRIX_BITS'(first);
      default: return MATRIX_BITS'(second);
    endcase
  endfunction

  assign operand_a = select(source_a, scaled_a, held_u, held_v, held_y, coefficient1, coefficient2);
  assign operand_b = select(source_b, scaled_b, held_u, held_v, held_y, coefficient1, coefficient2);

  // centring writeback
  logic [2:0]         centre_index;
  logic signed [45:0] centre_entry;
  logic signed [45:0] centre_result;

  assign centre_index = 3'(step - 6'd1);
  always_comb begin
    case (centre_index)
      3'd0: centre_entry = matrix[0];
      3'd1: centre_entry = matrix[1];
      3'd2: centre_entry = matrix[2];
      3'd3: centre_entry = matrix[3];
      default: centre_entry = matrix[4];
    endcase
  end
  assign centre_result = (centre_entry <<< 7) - (centre_entry <<< 1) - 46'(product);

  // normalization
  logic [45:0] spread;
  logic [5:0]  spread_length;

  always_comb begin
    spread = 46'd0;
    for (int j = 0; j < 5; j++) begin
      spread = spread | (matrix[j] ^ {46{matrix[j][45]}});
    end
  end

  assign spread_length = bit_length(64'(spread));

  // divider operands
  logic [5:0]         determinant_length;
  logic signed [56:0] numerator;
  logic signed [56:0] numerator_shifted;
  logic [56:0]        numerator_magnitude;
  logic               numerator_overflow;
  logic signed [33:0] offset_reduced;
  logic [33:0]        offset_magnitude;
  logic               divide_start;
  logic [47:0]        dividend;
  logic [23:0]        divide_divisor;
  logic [23:0]        quotient;
  logic signed [23:0] coefficient_next;

  assign determinant_length = bit_length(64'(determinant));
  assign numerator = (step == STEP_DIVIDE1) ? numerator1 : numerator2;
  assign numerator_shifted = numerator >>> divisor_shift;
  assign numerator_magnitude = numerator_shifted[56] ? 57'(-numerator_shifted) : 57'(numerator_shifted);
  assign numerator_overflow = numerator_magnitude >= {31'd0, divisor, 2'd0};
  assign offset_reduced = 34'(offset_numerator >>> 14);
  assign offset_magnitude = offset_reduced[33] ? 34'(-offset_reduced) : 34'(offset_reduced);

  always_comb begin
    divide_start = 1'b0;
    dividend = {numerator_magnitude[26:0], 21'd0};
    divide_divisor = divisor;
    if (busy && (step == STEP_DIVIDE1 || step == STEP_DIVIDE2)) begin
      divide_start = 1'b1;
    end
    if (busy && step == STEP_DIVIDE3) begin
      divide_start = 1'b1;
      dividend = 48'(offset_magnitude) + 48'(OFFSET_ROUNDING);
      divide_divisor = 24'(OFFSET_DIVISOR);
    end
  end

  wce_fit_divide u_divide (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divide_divisor),
    .quotient (quotient)
  );

  assign coefficient_next = overflow ? (negative ? -COEFFICIENT_LIMIT : COEFFICIENT_LIMIT) : (negative ? -signed'(quotient) : signed'(quotient));

  // sequence
  assign ready = ~busy & (~done | taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 6'd0;
      singular <= 1'b0;
      held_u <= 23'sd0;
      held_v <= 23'sd0;
      held_y <= 23'sd0;
      for (int j = 0; j < 5; j++) begin
        matrix[j] <= 46'sd0;
      end
      shift <= 5'd0;
      product <= 56'sd0;
      determinant <= 57'sd0;
      numerator1 <= 57'sd0;
      numerator2 <= 57'sd0;
      divisor_shift <= 5'd0;
      divisor <= 24'd0;
      overflow <= 1'b0;
      negative <= 1'b0;
      coefficient1 <= 24'sd0;
      coefficient2 <= 24'sd0;
      offset_numerator <= 48'sd0;
      square_term <= 23'd0;
      discriminant <= 25'sd0;
      offset_value <= 22'sd0;
      flags <= 2'd0;
    end else begin
      product <= operand_a * operand_b;
      if (taken) begin
        done <= 1'b0;
      end
      if (load) begin
        busy <= 1'b1;
        step <= 6'd0;
        held_u <= sum_u;
        held_v <= sum_v;
        held_y <= sum_y;
        matrix[0] <= 46'(sum_uu);
        matrix[1] <= 46'(sum_vv);
        matrix[2] <= 46'(sum_uv);
        matrix[3] <= 46'(sum_yu);
        matrix[4] <= 46'(sum_yv);
        coefficient1 <= 24'sd0;
        coefficient2 <= 24'sd0;
        discriminant <= 25'sd0;
        offset_value <= 22'sd0;
        flags <= 2'd0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step >= 6'd1 && step <= 6'd5) begin
          matrix[centre_index] <= centre_result;
        end
        case (step)
          STEP_NORMALIZE: begin
            shift <= (spread_length > 6'(MATRIX_BITS - 1)) ? 5'(spread_length - 6'(MATRIX_BITS - 1)) : 5'd0;
          end
          6'd8: begin
            determinant <= 57'(product);
          end
          6'd9: begin
            determinant <= determinant - 57'(product);
          end
          STEP_SINGULAR: begin
            numerator1 <= 57'(product);
            singular <= determinant <= 57'sd0;
            divisor_shift <= (determinant_length > 6'd24) ? 5'(determinant_length - 6'd24) : 5'd0;
          end
          STEP_DIVISOR: begin
            numerator1 <= numerator1 - 57'(product);
            divisor <= 24'(determinant >> divisor_shift);
          end
          STEP_DIVIDE1: begin
            numerator2 <= 57'(product);
            overflow <= numerator_overflow;
            negative <= numerator_shifted[56];
          end
          6'd13: begin
            numerator2 <= numerator2 - 57'(product);
          end
          STEP_DIVIDE2: begin
            coefficient1 <= coefficient_next;
            overflow <= numerator_overflow;
            negative <= numerator_shifted[56];
          end
          STEP_OFFSET1: begin
            offset_numerator <= (48'(held_y) <<< 21) - 48'(product);
          end
          STEP_SQUARE: begin
            square_term <= 23'(product >>> 23);
          end
          STEP_COEFFICIENT2: begin
            coefficient2 <= coefficient_next;
          end
          6'd27: begin
            discriminant <= 25'(square_term) + 25'(coefficient2);
          end
          STEP_OFFSET2: begin
            offset_numerator <= offset_numerator - 48'(product);
          end
          STEP_DIVIDE3: begin
            negative <= offset_reduced[33];
          end
          STEP_LAST: begin
            busy <= 1'b0;
            done <= 1'b1;
            if (singular) begin
              coefficient1 <= 24'sd0;
              coefficient2 <= 24'sd0;
              discriminant <= 25'sd0;
              offset_value <= 22'sd0;
              flags <= 2'd1;
            end else begin
              offset_value <= negative ? -22'(quotient) : 22'(quotient);
              flags <= (discriminant >= 25'sd0) ? 2'd2 : 2'd0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // rounded fields
  logic signed [24:0] rounded1;
  logic signed [24:0] rounded2;
  logic signed [17:0] scaled1;
  logic signed [17:0] scaled2;

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign rounded1 = 25'(coefficient1) + 25'sd64;
  assign rounded2 = 25'(coefficient2) + 25'sd64;
  assign scaled1 = 18'(rounded1 >>> 7);
  assign scaled2 = 18'(rounded2 >>> 7);
  assign a1 = saturate(22'(scaled1));
  assign a2 = saturate(22'(scaled2));
  assign offset = saturate(offset_value);

endmodule
