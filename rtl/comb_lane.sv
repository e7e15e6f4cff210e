// One symbol position of the combiner: de-rotation, weighted products,
// sums, and rounding with saturation to five bits, for I and for Q. We
// multiply magnitudes and carry each sign beside its product into the sum,
// which keeps the 24 multipliers unsigned and makes de-rotation a choice of
// magnitude and sign.
module comb_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0][7:0] sym,
  input  logic [2:0][5:0] weight,
  input  logic [2:0][1:0] phase,
  input  logic [11:0]     round_half,
  input  logic [3:0]      round_shift,
  output logic [9:0]      result
);

  // De-rotation by -90 degrees times the phase
  logic [2:0][2:0] magnitude_i;
  logic [2:0][2:0] magnitude_q;
  logic [2:0]      negative_i;
  logic [2:0]      negative_q;

  for (genvar p = 0; p < 3; p++) begin : gen_rotate
    logic [3:0] in_i;
    logic [3:0] in_q;
    logic [2:0] abs_i;
    logic [2:0] abs_q;

    assign in_i  = sym[p][3:0];
    assign in_q  = sym[p][7:4];
    assign abs_i = in_i[3] ? 3'(-in_i) : in_i[2:0];
    assign abs_q = in_q[3] ? 3'(-in_q) : in_q[2:0];

    always_comb begin
      case (phase[p])
        2'd0: begin
          magnitude_i[p] = abs_i;
          negative_i[p]  = in_i[3];
          magnitude_q[p] = abs_q;
          negative_q[p]  = in_q[3];
        end
        2'd1: begin
          magnitude_i[p] = abs_q;
          negative_i[p]  = in_q[3];
          magnitude_q[p] = abs_i;
          negative_q[p]  = ~in_i[3];
        end
        2'd2: begin
          magnitude_i[p] = abs_i;
          negative_i[p]  = ~in_i[3];
          magnitude_q[p] = abs_q;
          negative_q[p]  = ~in_q[3];
        end
        default: begin
          magnitude_i[p] = abs_q;
          negative_i[p]  = ~in_q[3];
          magnitude_q[p] = abs_i;
          negative_q[p]  = in_i[3];
        end
      endcase
    end
  end

  // Products with their signs, edge i+4
  logic [2:0][8:0] product_i;
  logic [2:0][8:0] product_q;
  logic [2:0]      product_negative_i;
  logic [2:0]      product_negative_q;

  for (genvar p = 0; p < 3; p++) begin : gen_product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_i[p]          <= 9'd0;
        product_q[p]          <= 9'd0;
        product_negative_i[p] <= 1'b0;
        product_negative_q[p] <= 1'b0;
      end else begin
        product_i[p]          <= magnitude_i[p] * weight[p];
        product_q[p]          <= magnitude_q[p] * weight[p];
        product_negative_i[p] <= negative_i[p];
        product_negative_q[p] <= negative_q[p];
      end
    end
  end

  // Sums with the rounding half, edge i+5. A negative term is its one's
  // complement plus one, and the ones are added with the half.
  function automatic logic [11:0] signed_sum(input logic [2:0][8:0] product, input logic [2:0] negative, input logic [11:0] half);
    logic [11:0] total;
    total = half + 12'(negative[0]) + 12'(negative[1]) + 12'(negative[2]);
    for (int p = 0; p < 3; p++) begin
      total = total + ({12{negative[p]}} ^ {3'd0, product[p]});
    end
    return total;
  endfunction

  logic [11:0] sum_i;
  logic [11:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 12'd0;
      sum_q <= 12'd0;
    end else begin
      sum_i <= signed_sum(product_i, product_negative_i, round_half);
      sum_q <= signed_sum(product_q, product_negative_q, round_half);
    end
  end

  // Shift and saturate, edge i+6
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;

  assign shifted_i = $signed(sum_i) >>> round_shift;
  assign shifted_q = $signed(sum_q) >>> round_shift;

  function automatic logic [4:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd15) begin
      return 5'b01111;
    end else if (value < -12'sd16) begin
      return 5'b10000;
    end else begin
      return value[4:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 10'd0;
    end else begin
      result <= {saturate(shifted_q), saturate(shifted_i)};
    end
  end

endmodule
