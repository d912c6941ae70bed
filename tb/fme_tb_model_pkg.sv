// ============================================================================
// fme_tb_model_pkg.sv : bit-exact reference model of the engine
// ============================================================================

package fme_tb_model_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  localparam int LANES          = fme_pkg::LANES;
  localparam int STEPS          = (25 + LANES - 1) / LANES;
  localparam int STEPS_PER_WORD = 128 / (21 * LANES);
  localparam int CLASS_WORDS    = (25 * STEPS + STEPS_PER_WORD - 1) / STEPS_PER_WORD;
  localparam int CLASS_BEATS    = (CLASS_WORDS + 1) / 2;
  localparam int CLASSES        = 56;
  localparam int OFFSETS        = 189;

  localparam int OP_LOAD = 0;
  localparam int OP_P2M  = 1;
  localparam int OP_M2M  = 2;
  localparam int OP_M2L  = 3;
  localparam int OP_L2L  = 4;
  localparam int OP_L2P  = 5;

  // ==========================================================================
  // Component order
  // ==========================================================================

  localparam int ALPHA_X [25] = '{0, 1, 0, 0, 2, 1, 0, 1, 0, 3, 2, 1, 0, 2, 1, 0, 4, 3, 2, 1, 0, 3, 2, 1, 0};
  localparam int ALPHA_Y [25] = '{0, 0, 1, 0, 0, 1, 2, 0, 1, 0, 1, 2, 3, 0, 1, 2, 0, 1, 2, 3, 4, 0, 1, 2, 3};
  localparam int ALPHA_Z [25] = '{0, 0, 0, 1, 0, 0, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 1};

  // ==========================================================================
  // Loop bounds
  // ==========================================================================
  // The model's loops run to these variables rather than to constants, so that the simulator compiles
  // them as loops instead of unrolling them, which keeps its build small and fast.

  int component_count = 25;
  int tile_count      = 8;
  int group_count     = 5;
  int lane_count      = LANES;
  int step_slots      = STEPS_PER_WORD;
  int class_count     = CLASSES;
  int class_beats     = CLASS_BEATS;
  int class_codes     = 64;

  // ==========================================================================
  // Model state
  // ==========================================================================

  // Memories as firmware loaded them
  int brick_mem   [256][25];
  bit brick_known [256];
  int pdata_mem   [256][4];
  bit pdata_known [256];

  // Operator store classes of the current M2L descriptor
  int       class_coef   [CLASSES][25][25];
  bit [2:0] class_parity [CLASSES][25][25];

  // M2L offsets in issue order
  int class_cx   [CLASSES];
  int class_cy   [CLASSES];
  int class_cz   [CLASSES];
  int offset_x   [OFFSETS];
  int offset_y   [OFFSETS];
  int offset_z   [OFFSETS];
  int offset_cls [OFFSETS];

  // Component of a multi-index, -1 where there is none
  int comp_of [5][5][2];

  // Result of the last computed descriptor
  int  result       [8][25];
  bit  result_sat   [8][25];
  bit  result_known [8];

  // Generators of the class coefficients and of the bench's stimulus
  longint unsigned class_state;
  longint unsigned stim_state;

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic int build_tables();
    int n;
    int c;
    int vx [2];
    int vy [2];
    int vz [2];
    int nx;
    int ny;
    int nz;
    for (int x = 0; x < 5; x++)
      for (int y = 0; y < 5; y++)
        for (int z = 0; z < 2; z++)
          comp_of[x][y][z] = -1;
    for (int k = 0; k < component_count; k++)
      comp_of[ALPHA_X[k]][ALPHA_Y[k]][ALPHA_Z[k]] = k;

    // Classes by cx + 4 cy + 16 cz, offsets with x fastest, positive value first
    n = 0;
    c = 0;
    for (int code = 0; code < class_codes; code++) begin
      int cx;
      int cy;
      int cz;
      cx = code % 4;
      cy = (code / 4) % 4;
      cz = code / 16;
      if (cx <= 1 && cy <= 1 && cz <= 1)
        continue;
      class_cx[c] = cx;
      class_cy[c] = cy;
      class_cz[c] = cz;
      nx = axis_values(cx, vx);
      ny = axis_values(cy, vy);
      nz = axis_values(cz, vz);
      for (int iz = 0; iz < nz; iz++)
        for (int iy = 0; iy < ny; iy++)
          for (int ix = 0; ix < nx; ix++) begin
            offset_x[n] = vx[ix];
            offset_y[n] = vy[iy];
            offset_z[n] = vz[iz];
            offset_cls[n] = c;
            n++;
          end
      c++;
    end
    if (n != OFFSETS || c != CLASSES)
      return 0;
    return 1;
  endfunction

  function automatic int axis_values(input int magnitude, output int values [2]);
    values[0] = magnitude;
    values[1] = -magnitude;
    if (magnitude == 1 || magnitude == 2)
      return 2;
    return 1;
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic int sext24(input logic [23:0] value);
    return int'(signed'({{8{value[23]}}, value}));
  endfunction

  function automatic int sext18(input logic [17:0] value);
    return int'(signed'({{14{value[17]}}, value}));
  endfunction

  // Shift, round half to even, saturate to 24 bits
  function automatic int round_result(input longint value, input int shift, output bit saturated);
    longint q;
    longint r;
    longint half;
    if (shift == 0) begin
      q = value;
    end else begin
      q = value >>> shift;
      r = value - (q <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (r > half || (r == half && q[0]))
        q = q + 1;
    end
    saturated = 1'b0;
    if (q > 64'sd8388607) begin
      q = 64'sd8388607;
      saturated = 1'b1;
    end else if (q < -64'sd8388608) begin
      q = -64'sd8388608;
      saturated = 1'b1;
    end
    return int'(q);
  endfunction

  // ==========================================================================
  // Monomial generator
  // ==========================================================================

  function automatic longint to_q216(input int value);
    return (longint'(value) + 64) >>> 7;
  endfunction

  function automatic longint mul_q216(input longint a, input longint b);
    return (a * b + 32768) >>> 16;
  endfunction

  function automatic longint power_q216(input int n, input longint u);
    longint p;
    p = 65536;
    if (n >= 1)
      p = u;
    if (n >= 2)
      p = mul_q216(p, mul_q216(u, 32768));
    if (n >= 3)
      p = mul_q216(p, mul_q216(u, 21845));
    if (n >= 4)
      p = mul_q216(p, mul_q216(u, 16384));
    return p;
  endfunction

  // m(beta)(v) for a vector of three Q1.23 values
  function automatic longint monomial(input int bx, input int by, input int bz, input int vx, input int vy, input int vz);
    longint px;
    longint py;
    longint pz;
    px = power_q216(bx, to_q216(vx));
    py = power_q216(by, to_q216(vy));
    pz = power_q216(bz, to_q216(vz));
    return mul_q216(mul_q216(px, py), pz);
  endfunction

  function automatic longint power_or_zero(input int n, input longint u);
    if (n < 0)
      return 0;
    return power_q216(n, u);
  endfunction

  // g(t, delta)(v) for a vector of three Q1.23 values, grouped by the power of z and rounded once
  function automatic longint traceless(input int tx, input int ty, input int tz,
                                       input int ex, input int ey, input int ez,
                                       input int vx, input int vy, input int vz);
    int a;
    int b;
    int c;
    longint ux;
    longint uy;
    longint uz;
    longint first;
    longint second;
    longint weight;
    longint total;
    a = tx - ex;
    b = ty - ey;
    c = tz - ez;
    ux = to_q216(vx);
    uy = to_q216(vy);
    uz = to_q216(vz);

    first = mul_q216(power_or_zero(a, ux), power_or_zero(b, uy));
    second = mul_q216(power_or_zero(a - 2, ux), power_or_zero(b, uy))
           + mul_q216(power_or_zero(a, ux), power_or_zero(b - 2, uy));
    if (a == 2 && b == 2)
      weight = 2;
    else if ((a == 4 && b == 0) || (a == 0 && b == 4))
      weight = 1;
    else
      weight = 0;

    total = first * power_or_zero(c, uz) - second * power_or_zero(c + 2, uz);
    // c + 4 reaches 5 only where the weight is zero
    if (weight != 0)
      total = total + weight * 65536 * power_or_zero(c + 4, uz);
    return (total + 32768) >>> 16;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each generator keeps its state in a variable that its caller assigns. Passing that variable as
  // an inout argument instead lets the compiled bench treat it as local and restart it at zero.
  function automatic longint unsigned next_state(input longint unsigned state);
    longint unsigned s;
    s = state;
    s = s ^ (s >> 12);
    s = s ^ (s << 25);
    s = s ^ (s >> 27);
    return s;
  endfunction

  function automatic logic [31:0] state_value(input longint unsigned state);
    longint unsigned m;
    m = state * 64'h2545F4914F6CDD1D;
    return m[63:32];
  endfunction

  function automatic void seed_stimulus(input longint unsigned seed);
    stim_state = seed * 64'h9E3779B97F4A7C15 + 64'h0123456789ABCDEF;
    if (stim_state == 0)
      stim_state = 1;
  endfunction

  function automatic logic [31:0] stim32();
    stim_state = next_state(stim_state);
    return state_value(stim_state);
  endfunction

  // Uniform in [low, high]
  function automatic int stim_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return int'(longint'(low) + longint'(longint'(stim32()) % span));
  endfunction

  function automatic int stim_percent(input int percent);
    return (stim32() % 100) < percent;
  endfunction

  // Signed value of a given width, with the limits and small values now and then
  function automatic int stim_signed(input int bits);
    logic [31:0] r;
    int top;
    int low;
    top = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    r = stim32();
    case (r[3:0])
      4'd0: return top;
      4'd1: return low;
      4'd2: return stim_range(-4, 4);
      default: return stim_range(low, top);
    endcase
  endfunction

  // ==========================================================================
  // Operator store classes
  // ==========================================================================

  // Mode 0: full range with the limits mixed in, mode 1: small values
  function automatic void make_classes(input longint unsigned seed, input int mode);
    logic [31:0] r;
    int value;
    class_state = seed * 64'hD1B54A32D192ED03 + 64'h5851F42D4C957F2D;
    if (class_state == 0)
      class_state = 1;
    for (int c = 0; c < class_count; c++)
      for (int j = 0; j < component_count; j++)
        for (int i = 0; i < component_count; i++) begin
          class_state = next_state(class_state);
          r = state_value(class_state);
          if (mode == 1)
            value = int'(signed'(r[9:0])) - 512;
          else if (r[31:26] == 6'd0)
            value = r[0] ? 131071 : -131072;
          else
            value = sext18(r[17:0]);
          class_coef[c][j][i] = value;
          class_parity[c][j][i] = {1'((ALPHA_Z[j] + ALPHA_Z[i]) % 2),
                                   1'((ALPHA_Y[j] + ALPHA_Y[i]) % 2),
                                   1'((ALPHA_X[j] + ALPHA_X[i]) % 2)};
        end
  endfunction

  // Word w of class c in the operator store layout
  function automatic logic [127:0] class_word(input int c, input int w);
    logic [127:0] word;
    int n;
    int j;
    int s;
    int i;
    int base;
    word = '0;
    for (int q = 0; q < step_slots; q++) begin
      n = w * STEPS_PER_WORD + q;
      if (n >= 25 * STEPS)
        break;
      j = n / STEPS;
      s = n % STEPS;
      for (int l = 0; l < lane_count; l++) begin
        i = LANES * s + l;
        base = 21 * (LANES * q + l);
        if (i < 25) begin
          word[base +: 18] = class_coef[c][j][i][17:0];
          word[base + 18 +: 3] = class_parity[c][j][i];
        end
      end
    end
    return word;
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================

  function automatic logic [127:0] pack_tensor_word(input int comps [25], input int w);
    logic [127:0] word;
    word = '0;
    for (int c = 0; c < group_count; c++)
      word[24 * c +: 24] = comps[5 * w + c][23:0];
    return word;
  endfunction

  function automatic logic [127:0] pack_particle(input int x, input int y, input int z, input int q);
    logic [127:0] word;
    word = '0;
    word[23:0] = x[23:0];
    word[47:24] = y[23:0];
    word[71:48] = z[23:0];
    word[95:72] = q[23:0];
    return word;
  endfunction

  // Output word 5t + g from the last result
  function automatic logic [127:0] result_word(input int w);
    int t;
    int g;
    logic [127:0] word;
    t = w / 5;
    g = w % 5;
    word = '0;
    for (int c = 0; c < group_count; c++)
      word[24 * c +: 24] = result[t][5 * g + c][23:0];
    return word;
  endfunction

  // ==========================================================================
  // Operators
  // ==========================================================================

  function automatic void finish_results(input longint acc [8][25], input int shift);
    for (int t = 0; t < tile_count; t++)
      for (int j = 0; j < component_count; j++)
        result[t][j] = round_result(acc[t][j], shift, result_sat[t][j]);
  endfunction

  function automatic bit negate(input bit [2:0] parity, input bit [2:0] flip);
    return ^(parity & flip);
  endfunction

  function automatic int brick_address(input int bx, input int by, input int bz);
    return bx + 6 * by + 36 * bz;
  endfunction

  // M2L: one target set over the 189 offsets with the classes now in the model
  function automatic void compute_m2l(input int shift);
    longint acc [8][25];
    int src [3];
    int address;
    bit [2:0] sign;
    bit [2:0] flip;
    int operand [25];
    longint sum;
    for (int t = 0; t < tile_count; t++) begin
      result_known[t] = 1'b1;
      for (int j = 0; j < component_count; j++)
        acc[t][j] = 0;
    end
    for (int n = 0; n < OFFSETS; n++) begin
      int c;
      c = offset_cls[n];
      sign = {offset_z[n] < 0, offset_y[n] < 0, offset_x[n] < 0};
      for (int t = 0; t < tile_count; t++) begin
        src[0] = 2 + t[0] + (t[0] ? -offset_x[n] : offset_x[n]);
        src[1] = 2 + t[1] + (t[1] ? -offset_y[n] : offset_y[n]);
        src[2] = 2 + t[2] + (t[2] ? -offset_z[n] : offset_z[n]);
        address = brick_address(src[0], src[1], src[2]);
        if (!brick_known[address])
          result_known[t] = 1'b0;
        for (int i = 0; i < component_count; i++)
          operand[i] = brick_mem[address][i];
        flip = sign ^ 3'(t);
        for (int j = 0; j < component_count; j++) begin
          sum = 0;
          for (int i = 0; i < component_count; i++) begin
            if (negate(class_parity[c][j][i], flip))
              sum = sum - longint'(class_coef[c][j][i]) * longint'(operand[i]);
            else
              sum = sum + longint'(class_coef[c][j][i]) * longint'(operand[i]);
          end
          acc[t][j] = acc[t][j] + sum;
        end
      end
    end
    finish_results(acc, shift);
  endfunction

  // Shift coefficients g(alpha(j), alpha(i)) (M2M) or g(alpha(i), alpha(j)) (L2L) of d
  function automatic void shift_matrix(input bit upward, input int dx, input int dy, input int dz,
                                       output longint coef [25][25], output bit [2:0] parity [25][25]);
    for (int j = 0; j < component_count; j++)
      for (int i = 0; i < component_count; i++) begin
        if (upward)
          coef[j][i] = traceless(ALPHA_X[j], ALPHA_Y[j], ALPHA_Z[j], ALPHA_X[i], ALPHA_Y[i], ALPHA_Z[i], dx, dy, dz);
        else
          coef[j][i] = traceless(ALPHA_X[i], ALPHA_Y[i], ALPHA_Z[i], ALPHA_X[j], ALPHA_Y[j], ALPHA_Z[j], dx, dy, dz);
        parity[j][i] = {1'((ALPHA_Z[j] + ALPHA_Z[i]) % 2),
                        1'((ALPHA_Y[j] + ALPHA_Y[i]) % 2),
                        1'((ALPHA_X[j] + ALPHA_X[i]) % 2)};
      end
  endfunction

  // M2M: parent t from its eight children at brick 8t + k
  function automatic void compute_m2m(input int dx, input int dy, input int dz, input int shift);
    longint acc [8][25];
    longint coef [25][25];
    bit [2:0] parity [25][25];
    int address;
    longint sum;
    shift_matrix(1'b1, dx, dy, dz, coef, parity);
    for (int t = 0; t < tile_count; t++) begin
      result_known[t] = 1'b1;
      for (int j = 0; j < component_count; j++)
        acc[t][j] = 0;
      for (int k = 0; k < tile_count; k++) begin
        address = 8 * t + k;
        if (!brick_known[address])
          result_known[t] = 1'b0;
        for (int j = 0; j < component_count; j++) begin
          sum = 0;
          for (int i = 0; i < component_count; i++)
            if (negate(parity[j][i], 3'(k)))
              sum = sum - coef[j][i] * longint'(brick_mem[address][i]);
            else
              sum = sum + coef[j][i] * longint'(brick_mem[address][i]);
          acc[t][j] = acc[t][j] + sum;
        end
      end
    end
    finish_results(acc, shift);
  endfunction

  // L2L: child t from the parent local at brick address 0
  function automatic void compute_l2l(input int dx, input int dy, input int dz, input int shift);
    longint acc [8][25];
    longint coef [25][25];
    bit [2:0] parity [25][25];
    longint sum;
    shift_matrix(1'b0, dx, dy, dz, coef, parity);
    for (int t = 0; t < tile_count; t++) begin
      result_known[t] = brick_known[0];
      for (int j = 0; j < component_count; j++) begin
        sum = 0;
        for (int i = 0; i < component_count; i++)
          if (negate(parity[j][i], 3'(t)))
            sum = sum - coef[j][i] * longint'(brick_mem[0][i]);
          else
            sum = sum + coef[j][i] * longint'(brick_mem[0][i]);
        acc[t][j] = sum;
      end
    end
    finish_results(acc, shift);
  endfunction

  // P2M: cell t from the charges and positions of its 25 particles
  function automatic void compute_p2m(input int shift);
    longint acc [8][25];
    int address;
    for (int t = 0; t < tile_count; t++) begin
      result_known[t] = 1'b1;
      for (int j = 0; j < component_count; j++)
        acc[t][j] = 0;
      for (int i = 0; i < component_count; i++) begin
        address = 25 * t + i;
        if (!pdata_known[address])
          result_known[t] = 1'b0;
        for (int j = 0; j < component_count; j++)
          acc[t][j] = acc[t][j] + traceless(ALPHA_X[j], ALPHA_Y[j], ALPHA_Z[j], 0, 0, 0, pdata_mem[address][0],
                                            pdata_mem[address][1], pdata_mem[address][2])
                                  * longint'(pdata_mem[address][3]);
      end
    end
    finish_results(acc, shift);
  endfunction

  // L2P: particle j of cell t from the local at brick address t, pass 0 potential, 1 to 3 gradient
  function automatic void compute_l2p(input int pass, input int shift);
    longint acc [8][25];
    int address;
    int ex;
    int ey;
    int ez;
    ex = pass == 1 ? 1 : 0;
    ey = pass == 2 ? 1 : 0;
    ez = pass == 3 ? 1 : 0;
    for (int t = 0; t < tile_count; t++) begin
      result_known[t] = brick_known[t];
      for (int j = 0; j < component_count; j++) begin
        address = 25 * t + j;
        if (!pdata_known[address])
          result_known[t] = 1'b0;
        acc[t][j] = 0;
        for (int i = 0; i < component_count; i++)
          acc[t][j] = acc[t][j] + traceless(ALPHA_X[i], ALPHA_Y[i], ALPHA_Z[i], ex, ey, ez, pdata_mem[address][0],
                                            pdata_mem[address][1], pdata_mem[address][2])
                                  * longint'(brick_mem[t][i]);
      end
    end
    finish_results(acc, shift);
  endfunction

  // Translations each operator issues, as BATCHES counts them
  function automatic int translations(input int op);
    case (op)
      OP_M2L: return OFFSETS;
      OP_M2M: return 8;
      OP_L2L: return 1;
      OP_P2M: return 8;
      OP_L2P: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic bit makes_output(input int op);
    return op >= OP_P2M && op <= OP_L2P;
  endfunction

  // ==========================================================================
  // Register map revision
  // ==========================================================================

  // STATUS bits 31:28, 0 before release 1.2
  localparam int REVISION = 1;

  function automatic logic [31:0] revision_bits(input int revision);
    return {4'(revision), 28'd0};
  endfunction

  // Operation codes that complete at once and set ILLEGAL_OP
  function automatic bit sets_illegal_op(input int op);
    return op > OP_L2P && op < 16;
  endfunction

endpackage
