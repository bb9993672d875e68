// Per-node terms of the node test
//
// Every other cycle one axis enters: the difference P - O is formed exactly
// and rounded both down and up to FP32 in three stages, and the scale term s
// is taken from the reciprocal and the node's scale exponent. In the two
// cycles after the difference is ready the multiplier starts the near bound
// (rounded down) and the far bound (rounded up) from the difference that
// bounds each product, or passes the difference through for an infinite
// reciprocal. The multiplier has four stages (operands, carry-save tree,
// carry-propagate sum, rounding), and the terms of each axis stay in their
// registers until the next node overwrites them.
module rtu_node_setup import rtu_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             diff_valid,
  input  logic [1:0]       diff_axis,
  input  logic [31:0]      diff_frame,
  input  logic [31:0]      diff_origin,
  input  logic [31:0]      diff_rcp,
  input  logic [7:0]       diff_scale,
  input  logic             prod_valid,
  input  logic [1:0]       prod_axis,
  input  logic             prod_far,
  input  logic [31:0]      prod_rcp,
  output logic [2:0][23:0] s_significand,
  output logic [2:0][10:0] s_exponent,
  output logic [2:0]       s_negative,
  output logic [2:0][31:0] b_near,
  output logic [2:0][31:0] b_far,
  output logic [2:0]       infinite
);

  function automatic logic [4:0] leading_zeros24(input logic [23:0] value);
    logic [4:0] count;
    count = 5'd24;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) count = 5'(23 - i);
    end
    return count;
  endfunction

  // Carry-save reduction of the 24 partial-product rows to two, in seven
  // levels of 3:2 compressors.
  function automatic logic [1:0][47:0] compress(input logic [23:0][47:0] rows);
    logic [23:0][47:0] level;
    logic [23:0][47:0] next;
    int count;
    int kept;
    level = rows;
    count = 24;
    for (int depth = 0; depth < 7; depth++) begin
      next = '0;
      kept = 0;
      for (int g = 0; g < 8; g++) begin
        if (3 * g + 2 < count) begin
          next[kept] = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
          next[kept + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                            | (level[3 * g + 1] & level[3 * g + 2])) << 1;
          kept = kept + 2;
        end
      end
      for (int r = 0; r < 24; r++) begin
        if ((r >= (count / 3) * 3) && (r < count)) begin
          next[kept] = level[r];
          kept = kept + 1;
        end
      end
      level = next;
      count = kept;
    end
    return level[1:0];
  endfunction

  // stage valids
  logic [2:1] diff_stage;
  logic [3:1] prod_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_stage <= '0;
      prod_stage <= '0;
    end else begin
      diff_stage <= {diff_stage[1], diff_valid};
      prod_stage <= {prod_stage[2:1], prod_valid};
    end
  end

  // scale term s
  logic [7:0]         rcp_field;
  logic               rcp_infinite;
  logic signed [10:0] scale;

  assign rcp_field = diff_rcp[30:23];
  assign rcp_infinite = (rcp_field == 8'hff);
  assign scale = 11'(signed'(diff_scale));

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      if (diff_valid && (diff_axis == 2'(a))) begin
        if (rcp_infinite) begin
          s_significand[a] <= 24'h80_0000;
          s_exponent[a] <= scale - 11'sd27;
        end else begin
          s_significand[a] <= (rcp_field == 8'd0) ? 24'd0 : {1'b1, diff_rcp[22:0]};
          s_exponent[a] <= $signed({3'd0, rcp_field}) + scale - 11'sd154;
        end
        s_negative[a] <= diff_rcp[31] && !rcp_infinite;
      end
    end
  end

  // difference stage 1: order by exponent and align
  // Terms with equal exponents are not ordered here, so stage 2 also forms
  // the reversed difference for them.
  logic [7:0]  frame_field;
  logic [7:0]  origin_field;
  logic [23:0] frame_sig;
  logic [23:0] origin_sig;
  logic        frame_first;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [27:0] small_window;
  logic [27:0] small_shifted;
  logic        small_lost;
  logic [27:0] diff_a_q;
  logic [27:0] diff_b_q;
  logic        diff_subtract_q;
  logic        diff_negative_q;
  logic [7:0]  diff_exp_q;

  assign frame_field = diff_frame[30:23];
  assign origin_field = diff_origin[30:23];
  assign frame_sig = (frame_field == 8'd0) ? 24'd0 : {1'b1, diff_frame[22:0]};
  assign origin_sig = (origin_field == 8'd0) ? 24'd0 : {1'b1, diff_origin[22:0]};
  assign frame_first = (frame_field >= origin_field);
  assign distance = frame_first ? (frame_field - origin_field) : (origin_field - frame_field);
  assign shift = (distance[7:5] != 3'd0) ? 5'd31 : distance[4:0];
  assign small_window = {1'b0, frame_first ? origin_sig : frame_sig, 3'd0};
  assign small_shifted = small_window >> shift;
  assign small_lost = |(small_window & ~({28{1'b1}} << shift));

  always_ff @(posedge clk) begin
    if (diff_valid) begin
      diff_a_q <= {1'b0, frame_first ? frame_sig : origin_sig, 3'd0};
      diff_b_q <= {small_shifted[27:1], small_shifted[0] | small_lost};
      diff_subtract_q <= (diff_frame[31] == diff_origin[31]);
      diff_negative_q <= frame_first ? diff_frame[31] : !diff_origin[31];
      diff_exp_q <= frame_first ? frame_field : origin_field;
    end
  end

  // difference stage 2: add or subtract
  // The exponent cases of stage 3 are decided here: the far path moves the
  // exponent by -1 to +2, and the near path underflows when its shift
  // reaches e - 2.
  logic [27:0]       forward;
  logic [27:0]       reverse;
  logic [27:0]       total;
  logic [3:0][7:0]   step_field;
  logic [3:0]        step_over;
  logic [3:0]        step_under;
  logic [27:0]       sum_q;
  logic              sum_negative_q;
  logic [7:0]        sum_exp_q;
  logic [3:0][7:0]   sum_field_q;
  logic [3:0]        sum_over_q;
  logic [3:0]        sum_under_q;
  logic signed [9:0] sum_near_limit_q;

  assign forward = diff_a_q - diff_b_q;
  assign reverse = diff_b_q - diff_a_q;
  assign total = diff_a_q + diff_b_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      step_field[k] = diff_exp_q + 8'(k) - 8'd1;
      step_over[k] = ({2'd0, diff_exp_q} + 10'(k) > 10'd255);
      step_under[k] = ({2'd0, diff_exp_q} + 10'(k) < 10'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (diff_stage[1]) begin
      if (!diff_subtract_q) begin
        sum_q <= total;
      end else if (forward[27]) begin
        sum_q <= reverse;
      end else begin
        sum_q <= forward;
      end
      sum_negative_q <= diff_negative_q ^ (diff_subtract_q && forward[27]);
      sum_exp_q <= diff_exp_q;
      sum_field_q <= step_field;
      sum_over_q <= step_over;
      sum_under_q <= step_under;
      sum_near_limit_q <= $signed({2'd0, diff_exp_q}) - 10'sd2;
    end
  end

  // difference stage 3: both directed roundings
  // A sum below bit 25 comes from cancellation of close terms and is exact
  // with bit 0 clear, so only the one-bit normalizations need the rounding
  // increment. Index k of the exponent cases stands for a move of k - 1.
  logic              near_path;
  logic [4:0]        near_shift;
  logic [22:0]       near_fraction;
  logic [7:0]        near_field;
  logic              near_under;
  logic [22:0]       far_fraction;
  logic              far_inexact;
  logic [1:0]        far_step;
  logic [22:0]       far_up;
  logic              far_carry;
  logic [1:0]        away_step;
  logic [31:0]       toward_zero;
  logic [31:0]       away_zero;
  logic [31:0]       diff_down_q;
  logic [31:0]       diff_up_q;

  assign near_path = (sum_q[27:25] == 3'd0);
  assign near_shift = leading_zeros24(sum_q[24:1]);
  assign near_fraction = 23'(sum_q[24:1] << near_shift);
  assign near_field = sum_exp_q - 8'd2 - 8'(near_shift);
  assign near_under = ($signed({5'd0, near_shift}) >= sum_near_limit_q);

  always_comb begin
    if (sum_q[27]) begin
      far_fraction = sum_q[26:4];
      far_inexact = (sum_q[3:0] != 4'd0);
      far_step = 2'd2;
    end else if (sum_q[26]) begin
      far_fraction = sum_q[25:3];
      far_inexact = (sum_q[2:0] != 3'd0);
      far_step = 2'd1;
    end else begin
      far_fraction = sum_q[24:2];
      far_inexact = (sum_q[1:0] != 2'd0);
      far_step = 2'd0;
    end
  end

  assign {far_carry, far_up} = {1'b0, far_fraction} + 24'(far_inexact);
  assign away_step = far_step + 2'(far_carry);

  always_comb begin
    if (near_path) begin
      toward_zero = near_under ? 32'd0 : {sum_negative_q, near_field, near_fraction};
      away_zero = near_under ? {sum_negative_q, 31'h0080_0000} : {sum_negative_q, near_field, near_fraction};
    end else begin
      if (sum_over_q[far_step]) begin
        toward_zero = {sum_negative_q, 31'h7f7f_ffff};
      end else if (sum_under_q[far_step]) begin
        toward_zero = 32'd0;
      end else begin
        toward_zero = {sum_negative_q, sum_field_q[far_step], far_fraction};
      end
      if (sum_over_q[away_step]) begin
        away_zero = {sum_negative_q, 31'h7f80_0000};
      end else if (sum_under_q[away_step]) begin
        away_zero = {sum_negative_q, 31'h0080_0000};
      end else begin
        away_zero = {sum_negative_q, sum_field_q[away_step], far_up};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diff_stage[2]) begin
      if (sum_q == 28'd0) begin
        diff_down_q <= 32'd0;
        diff_up_q <= 32'd0;
      end else if (sum_negative_q) begin
        diff_down_q <= away_zero;
        diff_up_q <= toward_zero;
      end else begin
        diff_down_q <= toward_zero;
        diff_up_q <= away_zero;
      end
    end
  end

  // product stage 1: operands of d * r
  logic [7:0]         prod_field;
  logic               prod_infinite;
  logic               prod_negative_rcp;
  logic [31:0]        d_value;
  logic [23:0]        mul_d_q;
  logic [23:0]        mul_r_q;
  logic signed [10:0] mul_exp_q;
  logic               mul_negative_q;
  logic               mul_zero_q;
  logic               mul_inf_q;
  logic               mul_up_q;
  logic [1:0]         mul_axis_q;
  logic               mul_rcp_infinite_q;

  assign prod_field = prod_rcp[30:23];
  assign prod_infinite = (prod_field == 8'hff);
  assign prod_negative_rcp = prod_rcp[31] && !prod_infinite;
  assign d_value = (prod_far ^ prod_negative_rcp) ? diff_up_q : diff_down_q;

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      mul_d_q <= {1'b1, d_value[22:0]};
      mul_r_q <= prod_infinite ? 24'h80_0000 : {1'b1, prod_rcp[22:0]};
      mul_exp_q <= $signed({3'd0, d_value[30:23]}) + $signed({3'd0, prod_infinite ? 8'd127 : prod_field}) - 11'sd127;
      mul_negative_q <= d_value[31] ^ prod_negative_rcp;
      mul_zero_q <= (d_value[30:23] == 8'd0) || (prod_field == 8'd0);
      mul_inf_q <= (d_value[30:23] == 8'hff);
      mul_up_q <= prod_far;
      mul_axis_q <= prod_axis;
      mul_rcp_infinite_q <= prod_infinite;
    end
  end

  // product stage 2: partial products reduced to carry-save form
  logic [23:0][47:0]  rows;
  logic [1:0][47:0]   pair_q;
  logic signed [10:0] pair_exp_q;
  logic               pair_negative_q;
  logic               pair_zero_q;
  logic               pair_inf_q;
  logic               pair_up_q;
  logic [1:0]         pair_axis_q;
  logic               pair_rcp_infinite_q;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      rows[j] = mul_r_q[j] ? (48'(mul_d_q) << j) : 48'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (prod_stage[1]) begin
      pair_q <= compress(rows);
      pair_exp_q <= mul_exp_q;
      pair_negative_q <= mul_negative_q;
      pair_zero_q <= mul_zero_q;
      pair_inf_q <= mul_inf_q;
      pair_up_q <= mul_up_q;
      pair_axis_q <= mul_axis_q;
      pair_rcp_infinite_q <= mul_rcp_infinite_q;
    end
  end

  // product stage 3: carry-propagate sum
  // The sum uses four carry-select segments of 12 bits. The exponent cases of
  // stage 4 (a carry-out of the significands adds 0, 1 or 2 to the exponent)
  // are decided here, beside the sum.
  logic [3:0][12:0]   segment0;
  logic [3:0][12:0]   segment1;
  logic [47:0]        product;
  logic [2:0][7:0]    pair_field;
  logic [2:0]         pair_over;
  logic [2:0]         pair_under;
  logic [47:0]        product_q;
  logic [2:0][7:0]    product_field_q;
  logic [2:0]         product_over_q;
  logic [2:0]         product_under_q;
  logic               product_negative_q;
  logic               product_zero_q;
  logic               product_inf_q;
  logic               product_up_q;
  logic [1:0]         product_axis_q;
  logic               product_rcp_infinite_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      segment0[i] = {1'b0, pair_q[0][12 * i +: 12]} + {1'b0, pair_q[1][12 * i +: 12]};
      segment1[i] = {1'b0, pair_q[0][12 * i +: 12]} + {1'b0, pair_q[1][12 * i +: 12]} + 13'd1;
    end
    for (int k = 0; k < 3; k++) begin
      pair_field[k] = 8'(pair_exp_q + 11'(k));
      pair_over[k] = (pair_exp_q + 11'(k) > 11'sd254);
      pair_under[k] = (pair_exp_q + 11'(k) < 11'sd1);
    end
  end

  always_comb begin
    logic        carry;
    logic [12:0] chosen;
    carry = 1'b0;
    for (int i = 0; i < 4; i++) begin
      chosen = carry ? segment1[i] : segment0[i];
      product[12 * i +: 12] = chosen[11:0];
      carry = chosen[12];
    end
  end

  always_ff @(posedge clk) begin
    if (prod_stage[2]) begin
      product_q <= product;
      product_field_q <= pair_field;
      product_over_q <= pair_over;
      product_under_q <= pair_under;
      product_negative_q <= pair_negative_q;
      product_zero_q <= pair_zero_q;
      product_inf_q <= pair_inf_q;
      product_up_q <= pair_up_q;
      product_axis_q <= pair_axis_q;
      product_rcp_infinite_q <= pair_rcp_infinite_q;
    end
  end

  // product stage 4: directed rounding into the axis registers
  logic [22:0] product_fraction;
  logic        product_inexact;
  logic        product_away;
  logic [22:0] bound_fraction;
  logic        bound_carry;
  logic [1:0]  bound_step;
  logic [31:0] bound;

  assign product_fraction = product_q[47] ? product_q[46:24] : product_q[45:23];
  assign product_inexact = product_q[47] ? (product_q[23:0] != 24'd0) : (product_q[22:0] != 23'd0);
  assign product_away = product_up_q ^ product_negative_q;
  assign {bound_carry, bound_fraction} = {1'b0, product_fraction} + 24'(product_away && product_inexact);
  assign bound_step = 2'(product_q[47]) + 2'(bound_carry);

  always_comb begin
    if (product_inf_q) begin
      bound = {product_negative_q, 31'h7f80_0000};
    end else if (product_zero_q) begin
      bound = 32'd0;
    end else begin
      if (product_over_q[bound_step]) begin
        bound = product_away ? {product_negative_q, 31'h7f80_0000} : {product_negative_q, 31'h7f7f_ffff};
      end else if (product_under_q[bound_step]) begin
        bound = product_away ? {product_negative_q, 31'h0080_0000} : 32'd0;
      end else begin
        bound = {product_negative_q, product_field_q[bound_step], bound_fraction};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      if (prod_stage[3] && (product_axis_q == 2'(a))) begin
        if (product_up_q) begin
          b_far[a] <= bound;
          infinite[a] <= product_rcp_infinite_q;
        end else begin
          b_near[a] <= bound;
        end
      end
    end
  end

endmodule
