// Slab distance of one box plane per cycle
//
// Each issue interpolates a pair of 8-bit plane offsets at the ray time in
// fixed point with 4 fraction bits, rounding down for a lower plane and up for
// an upper one. The plane is then multiplied by the axis scale s and added to
// the axis bound b, exactly, and the sum is rounded to a 16-bit significand
// toward minus infinity (UP = 0, near planes) or plus infinity (UP = 1, far
// planes). We sample s four cycles and b six cycles after the issue, and the
// result stands on t_value eleven cycles after it.
module rtu_plane_eval import rtu_pkg::*; #(
  parameter bit UP = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [7:0]         in_offset0,
  input  logic [7:0]         in_offset1,
  input  logic               in_ceil,
  input  logic [11:0]        in_time,
  input  logic [23:0]        s_significand,
  input  logic signed [10:0] s_exponent,
  input  logic               s_negative,
  input  logic [31:0]        b_value,
  input  logic               b_infinite_axis,
  output logic               t_valid,
  output logic [31:0]        t_value,
  output logic               t_infinite_axis
);

  function automatic logic [3:0] leading_zeros12(input logic [11:0] value);
    logic [3:0] count;
    count = 4'd12;
    for (int i = 0; i < 12; i++) begin
      if (value[i]) count = 4'(11 - i);
    end
    return count;
  endfunction

  // Carry-save reduction of up to 13 rows to two, in five levels of 3:2
  // compressors.
  function automatic logic [1:0][35:0] compress(input logic [12:0][35:0] rows);
    logic [12:0][35:0] level;
    logic [12:0][35:0] next;
    int count;
    int kept;
    level = rows;
    count = 13;
    for (int depth = 0; depth < 5; depth++) begin
      next = '0;
      kept = 0;
      for (int g = 0; g < 4; g++) begin
        if (3 * g + 2 < count) begin
          next[kept] = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
          next[kept + 1] = ((level[3 * g] & level[3 * g + 1]) | (level[3 * g] & level[3 * g + 2])
                            | (level[3 * g + 1] & level[3 * g + 2])) << 1;
          kept = kept + 2;
        end
      end
      for (int r = 0; r < 13; r++) begin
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

  function automatic logic [5:0] leading_zeros40(input logic [39:0] value);
    logic [5:0] count;
    count = 6'd40;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) count = 6'(39 - i);
    end
    return count;
  endfunction

  // stage valids
  logic [11:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], in_valid};
    end
  end

  assign t_valid = valid[11];

  // stage 1: offsets of the issuing plane
  logic [7:0]        base_q;
  logic signed [8:0] slope_q;
  logic              ceil_q;
  logic [11:0]       time_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      base_q <= in_offset0;
      slope_q <= $signed({1'b0, in_offset1}) - $signed({1'b0, in_offset0});
      ceil_q <= in_ceil;
      time_q <= in_time;
    end
  end

  // stage 2: interpolation at the ray time, in carry-save form
  // The rows are two's complement and the sum is taken modulo 2^22, which is
  // exact because the interpolated value lies in 0 to 255 * 4096.
  logic [12:0][35:0] blend_rows;
  logic [1:0][35:0]  blend_pair;
  logic [1:0][21:0]  blend_pair_q;
  logic              blend_pair_ceil_q;

  always_comb begin
    blend_rows = '0;
    for (int j = 0; j < 12; j++) begin
      blend_rows[j] = time_q[j] ? 36'(22'(slope_q) << j) : 36'd0;
    end
    blend_rows[12] = 36'({base_q, 12'd0});
  end

  assign blend_pair = compress(blend_rows);

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      blend_pair_q[0] <= blend_pair[0][21:0];
      blend_pair_q[1] <= blend_pair[1][21:0];
      blend_pair_ceil_q <= ceil_q;
    end
  end

  // stage 3: interpolated plane offset
  logic [19:0] blend_q;
  logic        blend_ceil_q;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      blend_q <= 20'(blend_pair_q[0] + blend_pair_q[1]);
      blend_ceil_q <= blend_pair_ceil_q;
    end
  end

  // stage 4: floor or ceiling to 1/16, then normalize
  logic [11:0] plane;
  logic [3:0]  plane_shift;
  logic [11:0] plane_norm_q;
  logic [3:0]  plane_shift_q;
  logic        plane_zero_q;

  assign plane = blend_q[19:8] + 12'(blend_ceil_q && (blend_q[7:0] != 8'd0));
  assign plane_shift = leading_zeros12(plane);

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      plane_norm_q <= plane << plane_shift;
      plane_shift_q <= plane_shift;
      plane_zero_q <= (plane == 12'd0);
    end
  end

  // stage 5: plane * s in carry-save form
  // Both exponents of the product are formed here, so stage 6 only selects.
  logic [12:0][35:0]  prod_rows;
  logic [1:0][35:0]   prod_pair_q;
  logic signed [10:0] prod_exp_q;
  logic signed [10:0] prod_exp_low_q;
  logic               prod_zero_q;
  logic               prod_negative_q;

  always_comb begin
    prod_rows = '0;
    for (int j = 0; j < 12; j++) begin
      prod_rows[j] = plane_norm_q[j] ? (36'(s_significand) << j) : 36'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      prod_pair_q <= compress(prod_rows);
      prod_exp_q <= s_exponent - $signed({7'd0, plane_shift_q});
      prod_exp_low_q <= s_exponent - $signed({7'd0, plane_shift_q}) - 11'sd1;
      prod_zero_q <= plane_zero_q || (s_significand == 24'd0);
      prod_negative_q <= s_negative;
    end
  end

  // stage 6: product, normalized to bit 35
  logic [35:0]        product;
  logic [35:0]        p_sig_q;
  logic signed [10:0] p_exp_q;
  logic               p_zero_q;
  logic               p_negative_q;

  assign product = prod_pair_q[0] + prod_pair_q[1];

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      p_sig_q <= product[35] ? product : {product[34:0], 1'b0};
      p_exp_q <= product[35] ? prod_exp_q : prod_exp_low_q;
      p_zero_q <= prod_zero_q;
      p_negative_q <= prod_negative_q;
    end
  end

  // stage 7: order the two terms by magnitude
  logic [7:0]         b_field;
  logic               b_zero;
  logic               b_infinite;
  logic [35:0]        b_sig;
  logic signed [10:0] b_exp;
  logic signed [10:0] p_ahead;
  logic signed [10:0] b_ahead;
  logic               product_first;
  logic signed [10:0] distance;
  logic [35:0]        big_q;
  logic [35:0]        small_q;
  logic [5:0]         shift_q;
  logic               subtract_q;
  logic               negative_q;
  logic signed [10:0] big_exp_q;
  logic               zero_q;
  logic               infinite_q;
  logic               infinite_axis_q;

  assign b_field = b_value[30:23];
  assign b_zero = (b_field == 8'd0);
  assign b_infinite = (b_field == 8'hff);
  assign b_sig = {1'b1, b_value[22:0], 12'd0};
  assign b_exp = $signed({3'd0, b_field}) - 11'sd162;
  assign p_ahead = p_exp_q - b_exp;
  assign b_ahead = b_exp - p_exp_q;
  assign product_first = !p_zero_q && !b_infinite
                         && (b_zero || (!p_ahead[10] && ((p_ahead != 11'sd0) || (p_sig_q >= b_sig))));
  assign distance = product_first ? p_ahead : b_ahead;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      big_q <= product_first ? p_sig_q : b_sig;
      small_q <= product_first ? (b_zero ? 36'd0 : b_sig) : (p_zero_q ? 36'd0 : p_sig_q);
      shift_q <= (distance[10:6] != 5'd0) ? 6'd63 : distance[5:0];
      subtract_q <= p_negative_q ^ b_value[31];
      negative_q <= product_first ? p_negative_q : b_value[31];
      big_exp_q <= product_first ? p_exp_q : b_exp;
      zero_q <= p_zero_q && b_zero;
      infinite_q <= b_infinite;
      infinite_axis_q <= b_infinite_axis;
    end
  end

  // stage 8: align the smaller term in a 40-bit window
  // The larger term sits at bits 38:3 and bit 0 collects the sticky of the
  // smaller one, which is enough for a 16-bit rounding because bits are only
  // lost when the two terms are at least four binades apart.
  logic [39:0]        small_window;
  logic [39:0]        small_shifted;
  logic               small_lost;
  logic [39:0]        small_aligned;
  logic [39:0]        add_a_q;
  logic [39:0]        add_b_q;
  logic               add_carry_q;
  logic               add_negative_q;
  logic signed [10:0] add_exp_q;
  logic               add_zero_q;
  logic               add_infinite_q;
  logic               add_infinite_axis_q;

  assign small_window = {1'b0, small_q, 3'd0};
  assign small_shifted = small_window >> shift_q;
  assign small_lost = |(small_window & ~({40{1'b1}} << shift_q));
  assign small_aligned = {small_shifted[39:1], small_shifted[0] | small_lost};

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      add_a_q <= {1'b0, big_q, 3'd0};
      add_b_q <= small_aligned ^ {40{subtract_q}};
      add_carry_q <= subtract_q;
      add_negative_q <= negative_q;
      add_exp_q <= big_exp_q - 11'sd3;
      add_zero_q <= zero_q;
      add_infinite_q <= infinite_q;
      add_infinite_axis_q <= infinite_axis_q;
    end
  end

  // stage 9: add, the larger magnitude first
  logic [39:0]        sum_q;
  logic               sum_negative_q;
  logic signed [10:0] sum_exp_q;
  logic               sum_zero_q;
  logic               sum_infinite_q;
  logic               sum_infinite_axis_q;

  // Four carry-select segments of 10 bits keep the 40-bit add within the
  // cycle.
  logic [3:0][10:0] segment0;
  logic [3:0][10:0] segment1;
  logic [39:0]      sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      segment0[i] = {1'b0, add_a_q[10 * i +: 10]} + {1'b0, add_b_q[10 * i +: 10]};
      segment1[i] = {1'b0, add_a_q[10 * i +: 10]} + {1'b0, add_b_q[10 * i +: 10]} + 11'd1;
    end
  end

  always_comb begin
    logic        carry;
    logic [10:0] chosen;
    carry = add_carry_q;
    for (int i = 0; i < 4; i++) begin
      chosen = carry ? segment1[i] : segment0[i];
      sum[10 * i +: 10] = chosen[9:0];
      carry = chosen[10];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      sum_q <= sum;
      sum_negative_q <= add_negative_q;
      sum_exp_q <= add_exp_q;
      sum_zero_q <= add_zero_q;
      sum_infinite_q <= add_infinite_q;
      sum_infinite_axis_q <= add_infinite_axis_q;
    end
  end

  // stage 10: normalize to bit 39
  logic [5:0]         sum_shift;
  logic [38:0]        norm_q;
  logic signed [10:0] norm_biased_q;
  logic               norm_negative_q;
  logic               norm_zero_q;
  logic               norm_infinite_q;
  logic               norm_infinite_axis_q;

  assign sum_shift = leading_zeros40(sum_q);

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      norm_q <= 39'(sum_q << sum_shift);
      norm_biased_q <= sum_exp_q + 11'sd166 - $signed({5'd0, sum_shift});
      norm_negative_q <= sum_negative_q;
      norm_zero_q <= sum_zero_q || (sum_q == 40'd0);
      norm_infinite_q <= sum_infinite_q;
      norm_infinite_axis_q <= sum_infinite_axis_q;
    end
  end

  // stage 11: directed rounding to 16 bits
  logic        away;
  logic        inexact;
  logic [14:0] fraction;
  logic        carry;
  logic [7:0]  biased;
  logic        overflow;
  logic        underflow;

  assign away = UP ^ norm_negative_q;
  assign inexact = (norm_q[23:0] != 24'd0);
  assign {carry, fraction} = {1'b0, norm_q[38:24]} + 16'(away && inexact);
  assign underflow = (norm_biased_q < 11'sd1);
  assign overflow = (norm_biased_q > 11'sd254) || ((norm_biased_q == 11'sd254) && carry);
  assign biased = norm_biased_q[7:0] + 8'(carry);

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      t_infinite_axis <= norm_infinite_axis_q;
      if (norm_infinite_q) begin
        t_value <= {norm_negative_q, 31'h7f80_0000};
      end else if (norm_zero_q) begin
        t_value <= 32'd0;
      end else if (underflow) begin
        t_value <= away ? {norm_negative_q, 31'h0080_0000} : 32'd0;
      end else if (overflow) begin
        t_value <= away ? {norm_negative_q, 31'h7f80_0000} : {norm_negative_q, 31'h7f7f_ff00};
      end else begin
        t_value <= {norm_negative_q, biased, fraction, 8'd0};
      end
    end
  end

endmodule
