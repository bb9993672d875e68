// Triangle engine: interpolation, watertight test, reciprocal and barycentrics on one multiply-add.
// Every triangle runs the same schedule of 46 operations, read from a table indexed by the
// triangle's age in cycles, and a triangle that arrives 48 cycles after the previous one fills
// the issue slots that the previous one leaves empty. Intermediate values live in a register
// file with one context for each of the two triangles that can be live at once.
module rtu_tri_engine
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_kind,
  input  logic [7:0]   in_tag,
  input  logic [511:0] in_data,
  input  logic [135:0] in_ray,
  output logic         res_valid,
  output logic [7:0]   res_tag,
  output logic         res_hit,
  output logic [31:0]  res_t,
  output logic [31:0]  res_u,
  output logic [31:0]  res_v,
  output logic [31:0]  res_prim
);

  localparam int RESULT_CYCLE = TRI_LATENCY - 1;
  localparam int ENTRIES = 14;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;

  // schedule table fields
  typedef enum logic [2:0] {
    A_VERT1,
    A_VERT0,
    A_SX,
    A_SY,
    A_SZ,
    A_REG,
    A_SEED,
    A_DET
  } source_a_t;

  typedef enum logic [2:0] {
    B_TIME_NOW,
    B_TIME,
    B_WEIGHT,
    B_REG,
    B_ONE,
    B_SEED
  } source_b_t;

  typedef enum logic [2:0] {
    C_ORIGIN,
    C_REG,
    C_ZERO,
    C_ONE,
    C_SEED
  } source_c_t;

  typedef enum logic [2:0] {
    D_NONE,
    D_REG,
    D_ROLE,
    D_DET,
    D_RES_T,
    D_RES_U,
    D_RES_V
  } dest_t;

  typedef enum logic [1:0] {
    CAPTURE_NONE,
    CAPTURE_EDGE0,
    CAPTURE_EDGE1,
    CAPTURE_EDGE2
  } capture_t;

  typedef struct packed {
    logic      valid;
    source_a_t a_source;
    logic [3:0] a_index;
    logic      a_negate;
    source_b_t b_source;
    logic [3:0] b_index;
    source_c_t c_source;
    logic [3:0] c_index;
    logic      c_negate;
    dest_t     dest;
    logic [3:0] dest_index;
    logic [1:0] dest_axis;
    capture_t  capture;
  } slot_t;

  localparam slot_t SLOT_IDLE = '{valid: 1'b0, a_source: A_REG, b_source: B_REG, c_source: C_REG,
                                  dest: D_NONE, capture: CAPTURE_NONE, default: '0};

  function automatic slot_t slot_op(
    input source_a_t a_source,
    input logic [3:0] a_index,
    input logic      a_negate,
    input source_b_t b_source,
    input logic [3:0] b_index,
    input source_c_t c_source,
    input logic [3:0] c_index,
    input logic      c_negate,
    input dest_t     dest,
    input logic [3:0] dest_index,
    input logic [1:0] dest_axis,
    input capture_t  capture
  );
    slot_t row;
    row.valid = 1'b1;
    row.a_source = a_source;
    row.a_index = a_index;
    row.a_negate = a_negate;
    row.b_source = b_source;
    row.b_index = b_index;
    row.c_source = c_source;
    row.c_index = c_index;
    row.c_negate = c_negate;
    row.dest = dest;
    row.dest_index = dest_index;
    row.dest_axis = dest_axis;
    row.capture = capture;
    return row;
  endfunction

  // Issue schedule by age, the cycle count from the triangle's cycle 0. A row names each
  // operand's source and index (vertex k*3+axis, origin axis or register), whether the sign of a
  // or c is inverted, and where the result goes. D_ROLE writes A of an axis to entry
  // index + role, so the shear reads A by kx, ky and kz at fixed entries. Ages 3, 5, 7, 11 to 13,
  // 45, 46, 50, 52, 54 and 56 to 58 are empty. At one triangle every 48 cycles the previous
  // triangle's ages 51 to 61 fall on ages 3 to 13 of the next one.
  function automatic slot_t schedule(input logic [6:0] age);
    slot_t row;
    case (age)
      7'd2:   row = slot_op(A_VERT1, 4'd6,  1'b0, B_TIME_NOW, 4'd0,  C_ORIGIN, 4'd0,  1'b1, D_REG,   4'd0,  2'd0, CAPTURE_NONE);  // x20
      7'd4:   row = slot_op(A_VERT1, 4'd7,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd1,  1'b1, D_REG,   4'd1,  2'd0, CAPTURE_NONE);  // x21
      7'd6:   row = slot_op(A_VERT1, 4'd8,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd2,  1'b1, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // x22
      7'd8:   row = slot_op(A_VERT1, 4'd3,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd0,  1'b1, D_REG,   4'd3,  2'd0, CAPTURE_NONE);  // x10
      7'd9:   row = slot_op(A_VERT1, 4'd4,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd1,  1'b1, D_REG,   4'd4,  2'd0, CAPTURE_NONE);  // x11
      7'd10:  row = slot_op(A_VERT1, 4'd5,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd2,  1'b1, D_REG,   4'd5,  2'd0, CAPTURE_NONE);  // x12
      7'd14:  row = slot_op(A_VERT1, 4'd0,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd0,  1'b1, D_REG,   4'd0,  2'd0, CAPTURE_NONE);  // x00
      7'd15:  row = slot_op(A_VERT1, 4'd1,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd1,  1'b1, D_REG,   4'd1,  2'd0, CAPTURE_NONE);  // x01
      7'd16:  row = slot_op(A_VERT1, 4'd2,  1'b0, B_TIME,     4'd0,  C_ORIGIN, 4'd2,  1'b1, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // x02
      7'd17:  row = slot_op(A_VERT0, 4'd6,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd0,  1'b0, D_ROLE,  4'd6,  2'd0, CAPTURE_NONE);  // A20
      7'd18:  row = slot_op(A_VERT0, 4'd7,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd1,  1'b0, D_ROLE,  4'd6,  2'd1, CAPTURE_NONE);  // A21
      7'd19:  row = slot_op(A_VERT0, 4'd8,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd2,  1'b0, D_ROLE,  4'd6,  2'd2, CAPTURE_NONE);  // A22
      7'd20:  row = slot_op(A_VERT0, 4'd3,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd3,  1'b0, D_ROLE,  4'd3,  2'd0, CAPTURE_NONE);  // A10
      7'd21:  row = slot_op(A_VERT0, 4'd4,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd4,  1'b0, D_ROLE,  4'd3,  2'd1, CAPTURE_NONE);  // A11
      7'd22:  row = slot_op(A_VERT0, 4'd5,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd5,  1'b0, D_ROLE,  4'd3,  2'd2, CAPTURE_NONE);  // A12
      7'd23:  row = slot_op(A_VERT0, 4'd0,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd0,  1'b0, D_ROLE,  4'd0,  2'd0, CAPTURE_NONE);  // A00
      7'd24:  row = slot_op(A_VERT0, 4'd1,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd1,  1'b0, D_ROLE,  4'd0,  2'd1, CAPTURE_NONE);  // A01
      7'd25:  row = slot_op(A_VERT0, 4'd2,  1'b0, B_WEIGHT,   4'd0,  C_REG,    4'd2,  1'b0, D_ROLE,  4'd0,  2'd2, CAPTURE_NONE);  // A02
      7'd26:  row = slot_op(A_SX,    4'd0,  1'b1, B_REG,      4'd8,  C_REG,    4'd6,  1'b0, D_REG,   4'd9,  2'd0, CAPTURE_NONE);  // X2
      7'd27:  row = slot_op(A_SY,    4'd0,  1'b1, B_REG,      4'd5,  C_REG,    4'd4,  1'b0, D_REG,   4'd10, 2'd0, CAPTURE_NONE);  // Y1
      7'd28:  row = slot_op(A_SY,    4'd0,  1'b1, B_REG,      4'd8,  C_REG,    4'd7,  1'b0, D_REG,   4'd11, 2'd0, CAPTURE_NONE);  // Y2
      7'd29:  row = slot_op(A_SX,    4'd0,  1'b1, B_REG,      4'd5,  C_REG,    4'd3,  1'b0, D_REG,   4'd12, 2'd0, CAPTURE_NONE);  // X1
      7'd30:  row = slot_op(A_SX,    4'd0,  1'b1, B_REG,      4'd2,  C_REG,    4'd0,  1'b0, D_REG,   4'd13, 2'd0, CAPTURE_NONE);  // X0
      7'd31:  row = slot_op(A_SY,    4'd0,  1'b1, B_REG,      4'd2,  C_REG,    4'd1,  1'b0, D_REG,   4'd11, 2'd0, CAPTURE_NONE);  // Y0
      7'd32:  row = slot_op(A_REG,   4'd9,  1'b0, B_REG,      4'd10, C_ZERO,   4'd0,  1'b0, D_REG,   4'd9,  2'd0, CAPTURE_NONE);  // pU
      7'd33:  row = slot_op(A_REG,   4'd11, 1'b0, B_REG,      4'd12, C_ZERO,   4'd0,  1'b0, D_REG,   4'd11, 2'd0, CAPTURE_NONE);  // qU
      7'd34:  row = slot_op(A_REG,   4'd13, 1'b0, B_REG,      4'd11, C_ZERO,   4'd0,  1'b0, D_REG,   4'd10, 2'd0, CAPTURE_NONE);  // pV
      7'd35:  row = slot_op(A_REG,   4'd11, 1'b0, B_REG,      4'd9,  C_ZERO,   4'd0,  1'b0, D_REG,   4'd9,  2'd0, CAPTURE_NONE);  // qV
      7'd36:  row = slot_op(A_REG,   4'd12, 1'b0, B_REG,      4'd11, C_ZERO,   4'd0,  1'b0, D_REG,   4'd9,  2'd0, CAPTURE_NONE);  // pW
      7'd37:  row = slot_op(A_REG,   4'd10, 1'b0, B_REG,      4'd13, C_ZERO,   4'd0,  1'b0, D_REG,   4'd0,  2'd0, CAPTURE_NONE);  // qW
      7'd38:  row = slot_op(A_REG,   4'd9,  1'b0, B_ONE,      4'd0,  C_REG,    4'd11, 1'b1, D_REG,   4'd1,  2'd0, CAPTURE_EDGE0);  // U
      7'd39:  row = slot_op(A_REG,   4'd10, 1'b0, B_ONE,      4'd0,  C_REG,    4'd9,  1'b1, D_REG,   4'd0,  2'd0, CAPTURE_EDGE1);  // V
      7'd40:  row = slot_op(A_SZ,    4'd0,  1'b0, B_REG,      4'd2,  C_ZERO,   4'd0,  1'b0, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // Z0
      7'd41:  row = slot_op(A_SZ,    4'd0,  1'b0, B_REG,      4'd5,  C_ZERO,   4'd0,  1'b0, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // Z1
      7'd42:  row = slot_op(A_REG,   4'd9,  1'b0, B_ONE,      4'd0,  C_REG,    4'd0,  1'b1, D_REG,   4'd3,  2'd0, CAPTURE_EDGE2);  // W
      7'd43:  row = slot_op(A_REG,   4'd1,  1'b0, B_ONE,      4'd0,  C_REG,    4'd0,  1'b0, D_REG,   4'd4,  2'd0, CAPTURE_NONE);  // d1
      7'd44:  row = slot_op(A_REG,   4'd1,  1'b0, B_REG,      4'd2,  C_ZERO,   4'd0,  1'b0, D_REG,   4'd4,  2'd0, CAPTURE_NONE);  // T1
      7'd47:  row = slot_op(A_REG,   4'd4,  1'b0, B_ONE,      4'd0,  C_REG,    4'd3,  1'b0, D_DET,   4'd0,  2'd0, CAPTURE_NONE);  // det
      7'd48:  row = slot_op(A_SZ,    4'd0,  1'b0, B_REG,      4'd8,  C_ZERO,   4'd0,  1'b0, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // Z2
      7'd49:  row = slot_op(A_REG,   4'd0,  1'b0, B_REG,      4'd2,  C_REG,    4'd4,  1'b0, D_REG,   4'd4,  2'd0, CAPTURE_NONE);  // T2
      7'd51:  row = slot_op(A_DET,   4'd0,  1'b1, B_SEED,     4'd0,  C_ONE,    4'd0,  1'b0, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // e
      7'd53:  row = slot_op(A_REG,   4'd3,  1'b0, B_REG,      4'd2,  C_REG,    4'd4,  1'b0, D_REG,   4'd2,  2'd0, CAPTURE_NONE);  // T3
      7'd55:  row = slot_op(A_SEED,  4'd0,  1'b0, B_REG,      4'd2,  C_SEED,   4'd0,  1'b0, D_REG,   4'd3,  2'd0, CAPTURE_NONE);  // x1
      7'd59:  row = slot_op(A_REG,   4'd2,  1'b0, B_REG,      4'd3,  C_ZERO,   4'd0,  1'b0, D_RES_T, 4'd0,  2'd0, CAPTURE_NONE);  // t
      7'd60:  row = slot_op(A_REG,   4'd1,  1'b0, B_REG,      4'd3,  C_ZERO,   4'd0,  1'b0, D_RES_U, 4'd0,  2'd0, CAPTURE_NONE);  // u
      7'd61:  row = slot_op(A_REG,   4'd0,  1'b0, B_REG,      4'd3,  C_ZERO,   4'd0,  1'b0, D_RES_V, 4'd0,  2'd0, CAPTURE_NONE);  // v
      default: row = SLOT_IDLE;
    endcase
    return row;
  endfunction

  // beats of a triangle
  logic beat0;
  logic beat1;

  assign beat0 = in_valid && in_kind == KIND_TRI && !in_last;
  assign beat1 = in_valid && in_kind == KIND_TRI && in_last;

  // contexts and ages
  logic       newest;
  logic       fresh;
  logic [1:0] active;
  logic [6:0] age [2];

  assign fresh = !newest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= 1'b0;
    end else if (beat0) begin
      newest <= fresh;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[i] <= 1'b0;
        age[i] <= 7'd0;
      end else if (beat0 && fresh == i) begin
        active[i] <= 1'b1;
        age[i] <= 7'd2;
      end else if (active[i]) begin
        active[i] <= age[i] != 7'(RESULT_CYCLE);
        age[i] <= age[i] + 7'd1;
      end
    end
  end

  // shared operand registers, read only before the next triangle overwrites them
  logic [31:0] vertex0 [9];
  logic [31:0] vertex1 [9];
  logic [31:0] origin [3];
  logic [31:0] shear_x;
  logic [31:0] shear_y;
  logic [31:0] shear_z;
  logic [11:0] time_q;
  logic [2:0]  perm;

  always_ff @(posedge clk) begin
    if (beat0) begin
      for (int k = 0; k < 3; k++) begin
        for (int a = 0; a < 3; a++) begin
          vertex0[3*k+a] <= in_data[96*k+32*a +: 32];
        end
      end
      for (int v = 0; v < 7; v++) begin
        vertex1[v] <= in_data[288+32*v +: 32];
      end
      for (int a = 0; a < 3; a++) begin
        origin[a] <= in_ray[SIDE_ORIGIN_LSB+32*a +: 32];
      end
      shear_x <= in_ray[SIDE_DIR_LSB +: 32];
      shear_y[7:0] <= in_ray[SIDE_DIR_LSB+32 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (beat1) begin
      vertex1[7] <= in_data[31:0];
      vertex1[8] <= in_data[63:32];
      shear_y[31:8] <= in_ray[SIDE_DIR_LSB+40-SIDE_HALF +: 24];
      shear_z <= in_ray[SIDE_DIR_LSB+64-SIDE_HALF +: 32];
      time_q <= in_ray[SIDE_TIME_LSB-SIDE_HALF +: 12];
      perm <= in_ray[SIDE_PERM_LSB-SIDE_HALF +: 3];
    end
  end

  // per-context result fields, live until the result cycle
  logic [7:0]  tag_q [2];
  logic [31:0] prim_q [2];
  logic [31:0] tmin_q [2];
  logic [31:0] tmax_q [2];

  for (genvar i = 0; i < 2; i++) begin : g_context
    always_ff @(posedge clk) begin
      if (beat0 && fresh == i) begin
        tag_q[i] <= in_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (beat1 && newest == i) begin
        prim_q[i] <= in_data[95:64];
        tmin_q[i] <= in_ray[SIDE_TMIN_LSB-SIDE_HALF +: 32];
        tmax_q[i] <= in_ray[SIDE_TMAX_LSB-SIDE_HALF +: 32];
      end
    end
  end

  // time weights
  // tau / 4096 and (4096 - tau) / 4096 are exact in FP32.
  function automatic logic [31:0] fraction_to_fp(input logic [12:0] value);
    logic [31:0] result;
    result = 32'd0;
    for (int p = 0; p < 13; p++) begin
      if (value[p]) begin
        result = {1'b0, 8'(115 + p), 23'(value << (23 - p))};
      end
    end
    return result;
  endfunction

  logic [31:0] time_now;
  logic [31:0] time_weight;
  logic [31:0] rest_weight;

  assign time_now = fraction_to_fp({1'b0, in_ray[SIDE_TIME_LSB-SIDE_HALF +: 12]});
  assign time_weight = fraction_to_fp({1'b0, time_q});
  assign rest_weight = fraction_to_fp(13'd4096 - {1'b0, time_q});

  // next row, looked up one cycle ahead
  logic [6:0] next_age [2];
  logic [1:0] next_live;
  slot_t      next_row [2];
  slot_t      row;
  logic       row_context;

  for (genvar i = 0; i < 2; i++) begin : g_lookup
    assign next_age[i] = (beat0 && fresh == i) ? 7'd2 : age[i] + 7'd1;
    assign next_live[i] = (beat0 && fresh == i) || (active[i] && age[i] != 7'(RESULT_CYCLE));
    assign next_row[i] = next_live[i] ? schedule(next_age[i]) : SLOT_IDLE;
  end

  logic row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= next_row[0].valid || next_row[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_row[0].valid || next_row[1].valid) begin
      row_context <= !next_row[0].valid;
      row <= next_row[0].valid ? next_row[0] : next_row[1];
    end
  end

  // register file
  logic        write_enable;
  logic        write_context;
  logic [3:0]  write_index;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] fma_result;

  rtu_tri_regfile #(
    .ENTRIES   (ENTRIES),
    .INDEX_BITS(4)
  ) u_regfile (
    .clk          (clk),
    .write_enable (write_enable),
    .write_context(write_context),
    .write_index  (write_index),
    .write_data   (fma_result),
    .read_context (row_context),
    .read_index_a (row.a_index),
    .read_index_b (row.b_index),
    .read_index_c (row.c_index),
    .read_a       (read_a),
    .read_b       (read_b),
    .read_c       (read_c)
  );

  // reciprocal seed
  logic [31:0] det_q;
  logic [31:0] seed;

  rtu_tri_seed u_seed (
    .det (det_q),
    .seed(seed)
  );

  // operand sources
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_comb begin
    case (row.a_source)
      A_VERT1: operand_a = vertex1[row.a_index];
      A_VERT0: operand_a = vertex0[row.a_index];
      A_SX:    operand_a = shear_x;
      A_SY:    operand_a = shear_y;
      A_SZ:    operand_a = shear_z;
      A_SEED:  operand_a = seed;
      A_DET:   operand_a = det_q;
      default: operand_a = read_a;
    endcase
  end

  always_comb begin
    case (row.b_source)
      B_TIME_NOW: operand_b = time_now;
      B_TIME:     operand_b = time_weight;
      B_WEIGHT:   operand_b = rest_weight;
      B_ONE:      operand_b = FP_ONE;
      B_SEED:     operand_b = seed;
      default:    operand_b = read_b;
    endcase
  end

  always_comb begin
    case (row.c_source)
      C_ORIGIN: operand_c = origin[row.c_index[1:0]];
      C_ZERO:   operand_c = 32'd0;
      C_ONE:    operand_c = FP_ONE;
      C_SEED:   operand_c = seed;
      default:  operand_c = read_c;
    endcase
  end

  // multiply-add
  logic fma_valid;
  logic result_zero;
  logic result_nan;

  rtu_fma u_fma (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue       (row_valid),
    .a           (operand_a),
    .b           (operand_b),
    .c           (operand_c),
    .neg_a       (row.a_negate),
    .neg_c       (row.c_negate),
    .result_valid(fma_valid),
    .result      (fma_result),
    .result_zero (result_zero),
    .result_nan  (result_nan)
  );

  // axis roles
  // kz = perm[1:0], kx and ky follow it cyclically and swap when perm[2] is set.
  function automatic logic [1:0] axis_role(input logic [1:0] axis, input logic [2:0] order);
    logic [1:0] kz;
    logic [1:0] kx;
    kz = order[1:0];
    kx = (kz == 2'd2) ? 2'd0 : kz + 2'd1;
    if (order[2]) begin
      kx = (kx == 2'd2) ? 2'd0 : kx + 2'd1;
    end
    if (axis == kz) begin
      return 2'd2;
    end else if (axis == kx) begin
      return 2'd0;
    end
    return 2'd1;
  endfunction

  // write-back pipeline, aligned with the multiply-add stages
  logic [2:0] back_valid;
  logic       back_context [3];
  dest_t      back_dest [3];
  logic [3:0] back_index [3];
  capture_t   back_capture [3];
  logic [3:0] issue_index;

  assign issue_index = (row.dest == D_ROLE) ? row.dest_index + {2'd0, axis_role(row.dest_axis, perm)} : row.dest_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 3'b000;
    end else begin
      back_valid <= {back_valid[1:0], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      back_context[0] <= row_context;
      back_dest[0] <= row.dest;
      back_index[0] <= issue_index;
      back_capture[0] <= row.capture;
    end
  end

  for (genvar s = 1; s < 3; s++) begin : g_back
    always_ff @(posedge clk) begin
      if (back_valid[s-1]) begin
        back_context[s] <= back_context[s-1];
        back_dest[s] <= back_dest[s-1];
        back_index[s] <= back_index[s-1];
        back_capture[s] <= back_capture[s-1];
      end
    end
  end

  assign write_enable = back_valid[2] && (back_dest[2] == D_REG || back_dest[2] == D_ROLE);
  assign write_context = back_context[2];
  assign write_index = back_index[2];

  // results and hit conditions
  logic [31:0] result_t;
  logic [31:0] result_u;
  logic [2:0]  edge_below;
  logic [2:0]  edge_above;
  always_ff @(posedge clk) begin
    if (back_valid[2] && back_dest[2] == D_DET) begin
      det_q <= fma_result;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid[2] && back_dest[2] == D_RES_T) begin
      result_t <= fma_result;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid[2] && back_dest[2] == D_RES_U) begin
      result_u <= fma_result;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_edge
    always_ff @(posedge clk) begin
      if (back_valid[2] && back_capture[2] == capture_t'(k + 1)) begin
        edge_below[k] <= fma_result[31] && !result_zero && !result_nan;
        edge_above[k] <= !fma_result[31] && !result_zero && !result_nan;
      end
    end
  end

  // Ordered keys of FP32 patterns, with denormals read as zero of either sign.
  function automatic logic signed [31:0] order_key(input logic [31:0] value);
    logic [30:0] magnitude;
    magnitude = (value[30:23] == 8'd0) ? 31'd0 : value[30:0];
    return value[31] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  function automatic logic is_nan(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 23'd0;
  endfunction

  logic result_context;
  logic enclosed;
  logic det_valid;
  logic after_tmin;
  logic before_tmax;
  logic [31:0] tmin;
  logic [31:0] tmax;

  assign result_context = active[1] && age[1] == 7'(RESULT_CYCLE);
  assign tmin = tmin_q[result_context];
  assign tmax = tmax_q[result_context];
  assign enclosed = !((|edge_below) && (|edge_above));
  assign det_valid = det_q[30:23] != 8'd0 && !is_nan(det_q);
  assign after_tmin = !is_nan(tmin) && !is_nan(result_t) && order_key(tmin) <= order_key(result_t);
  assign before_tmax = !is_nan(tmax) && !is_nan(result_t) && order_key(result_t) < order_key(tmax);

  assign res_valid = (active[0] && age[0] == 7'(RESULT_CYCLE)) || result_context;
  assign res_tag = tag_q[result_context];
  assign res_prim = prim_q[result_context];
  assign res_hit = enclosed && det_valid && after_tmin && before_tmax;
  assign res_t = result_t;
  assign res_u = result_u;
  assign res_v = fma_result;

  // contract checks
  logic [6:0] previous_age;
  dest_t      last_dest;
  logic       fresh_active;

  assign previous_age = age[newest];
  assign last_dest = back_dest[2];
  assign fresh_active = active[fresh];

  // We hold the checks off until the reset has been sampled at two edges in a row, because registers power
  // up random and some checks look one cycle back. The record is a queue because synthesis skips variables
  // of dynamic size, so the netlist stays as it is.
  bit reset_seen [$];
  assert property (@(posedge clk) 1'b1) if (!rst_n && $past(!rst_n)) reset_seen = {1'b1};

  // A new triangle needs its context free, and comes exactly TRI_INTERVAL or at least TRI_GAP
  // cycles after the previous one, whose age is one ahead of that distance at the new beat 0.
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) !beat0 || !fresh_active)
    else $error("triangle arrives while its context is busy");
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
                   !(beat0 && active[newest]) || previous_age == 7'(TRI_INTERVAL + 1) || previous_age >= 7'(TRI_GAP + 1))
    else $error("triangle arrives in a cycle the interval rule forbids");
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) !$past(beat0) || beat1)
    else $error("triangle beat 1 missing after beat 0");
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) !beat1 || $past(beat0))
    else $error("triangle beat 1 without beat 0");
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
                   !(next_row[0].valid && next_row[1].valid))
    else $error("issue slot collision between the two triangles");
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0) fma_valid == back_valid[2])
    else $error("write-back out of step with the multiply-add");
  assert property (@(posedge clk) disable iff (!rst_n || reset_seen.size() == 0)
                   !res_valid || (back_valid[2] && last_dest == D_RES_V))
    else $error("result cycle without the last operation");

endmodule
