// Scale factor and mean of every engine's row, from one shared multiplier.
// The four engine contexts circulate in a ring of four stages: operand select,
// partial product tree, carry-propagate add, and a post stage that writes the
// context back. Each trip round the ring is one step of the engine's sequence,
// so a step always sees the result of the one before without stalls. Every
// kind takes the same twelve steps, and all four results leave with done.
module smu_shared_unit
  import smu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   kind,
  input  logic [3:0]   nan,
  input  logic [127:0] sum,
  input  logic [127:0] sumsq,
  input  logic [39:0]  ref_q,
  input  logic [31:0]  blocks,
  // the sign of epsilon is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  epsilon,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done,
  output logic [135:0] factor,
  output logic [127:0] mean
);

  localparam logic [5:0] LAST_COUNT = 6'd51;

  // post-stage operations
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_MEAN = 4'd1;
  localparam logic [3:0] OP_CLEAR = 4'd2;
  localparam logic [3:0] OP_MOVE = 4'd3;
  localparam logic [3:0] OP_SQUARES = 4'd4;
  localparam logic [3:0] OP_VARIANCE = 4'd5;
  localparam logic [3:0] OP_NORM = 4'd6;
  localparam logic [3:0] OP_ALIGN = 4'd7;
  localparam logic [3:0] OP_ADD = 4'd8;
  localparam logic [3:0] OP_ROOT_TERM = 4'd9;
  localparam logic [3:0] OP_RECIP_TERM = 4'd10;
  localparam logic [3:0] OP_ESTIMATE = 4'd11;
  localparam logic [3:0] OP_SQUARE = 4'd12;
  localparam logic [3:0] OP_RESULT = 4'd13;

  // multiplier operands
  localparam logic [2:0] A_SUM = 3'd0;
  localparam logic [2:0] A_WIDE = 3'd1;
  localparam logic [2:0] A_MANT = 3'd2;
  localparam logic [2:0] A_TERM = 3'd3;
  localparam logic [2:0] A_ESTIMATE = 3'd4;
  localparam logic [2:0] A_SEED = 3'd5;

  localparam logic [2:0] B_INVERSE = 3'd0;
  localparam logic [2:0] B_MEAN = 3'd1;
  localparam logic [2:0] B_SHIFT = 3'd2;
  localparam logic [2:0] B_SEED = 3'd3;
  localparam logic [2:0] B_ESTIMATE = 3'd4;
  localparam logic [2:0] B_ESTIMATE2 = 3'd5;
  localparam logic [2:0] B_TERM = 3'd6;

  // Sixteen Booth rows keep only an inverted sign bit, and this row adds back
  // minus 2^(33+2i) for every row i.
  localparam logic [61:0] SIGN_FIX = 62'h1555_5556_0000_0000;

  // sequencer
  logic       busy;
  logic [5:0] count;
  logic       busy_next;
  logic [5:0] count_next;
  logic       last;

  always_comb begin
    busy_next = busy;
    count_next = count;
    if (start) begin
      busy_next = 1'b1;
      count_next = '0;
    end else if (busy) begin
      busy_next = count != LAST_COUNT;
      count_next = count + 6'd1;
    end
  end

  // The results take last as their enable. It is a flop so that its wide
  // fanout to the engines' result registers starts at a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      last <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= busy_next;
      count <= count_next;
      last <= !start && busy && count == LAST_COUNT - 6'd1;
      done <= last;
    end
  end

  // epsilon for every engine
  logic [23:0]       epsilon_mant;
  logic signed [8:0] epsilon_exp;
  logic              epsilon_zero;

  always_ff @(posedge clk) begin
    if (start) begin
      epsilon_zero <= epsilon[30:23] == 8'd0 || epsilon[30:23] == 8'd255;
      epsilon_exp <= 9'($signed({1'b0, epsilon[30:23]}) - 9'sd127);
      if (epsilon[30:23] == 8'd0 || epsilon[30:23] == 8'd255) begin
        epsilon_mant <= '0;
      end else begin
        epsilon_mant <= {1'b1, epsilon[22:0]};
      end
    end
  end

  // Engine contexts, position 0 at operand select and 3 at the post stage.
  // The sum field later holds the mean times 2^6, the wide field the variance,
  // the smaller addend and the Newton term, the aux field {Q, B}, the
  // alignment shift and the root or reciprocal estimate.
  logic [1:0]         ctx_mode [4];
  logic signed [32:0] ctx_sum [4];
  logic [31:0]        ctx_wide [4];
  logic [23:0]        ctx_mant [4];
  logic signed [11:0] ctx_exp [4];
  logic [23:0]        ctx_aux [4];
  logic               ctx_zero [4];

  logic signed [32:0] post_sum;
  logic [31:0]        post_wide;
  logic [23:0]        post_mant;
  logic signed [11:0] post_exp;
  logic [23:0]        post_aux;
  logic               post_zero;

  // engine e enters at position (4 - e) % 4, so engine 0 issues first
  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 4; p++) begin
        ctx_mode[p] <= nan[(4 - p) % 4] ? KIND_EMPTY : kind[2*((4 - p) % 4) +: 2];
        ctx_sum[p] <= 33'($signed(sum[32*((4 - p) % 4) +: 32]));
        ctx_wide[p] <= sumsq[32*((4 - p) % 4) +: 32];
        ctx_aux[p] <= {7'd0, ref_q[10*((4 - p) % 4) +: 10], blocks[8*((4 - p) % 4) +: 7]};
      end
    end else begin
      ctx_mode[0] <= ctx_mode[3];
      ctx_sum[0] <= post_sum;
      ctx_wide[0] <= post_wide;
      ctx_aux[0] <= post_aux;
      for (int p = 1; p < 4; p++) begin
        ctx_mode[p] <= ctx_mode[p-1];
        ctx_sum[p] <= ctx_sum[p-1];
        ctx_wide[p] <= ctx_wide[p-1];
        ctx_aux[p] <= ctx_aux[p-1];
      end
    end
  end

  // the normalize steps write position 3 a cycle early, see below
  logic [23:0]        norm_mant;
  logic signed [11:0] norm_exp;
  logic               norm_zero;
  logic               norm_load;

  always_ff @(posedge clk) begin
    ctx_mant[0] <= post_mant;
    ctx_exp[0] <= post_exp;
    ctx_zero[0] <= post_zero;
    for (int p = 1; p < 3; p++) begin
      ctx_mant[p] <= ctx_mant[p-1];
      ctx_exp[p] <= ctx_exp[p-1];
      ctx_zero[p] <= ctx_zero[p-1];
    end
    if (norm_load) begin
      ctx_mant[3] <= norm_mant;
      ctx_exp[3] <= norm_exp;
      ctx_zero[3] <= norm_zero;
    end else begin
      ctx_mant[3] <= ctx_mant[2];
      ctx_exp[3] <= ctx_exp[2];
      ctx_zero[3] <= ctx_zero[2];
    end
  end

  // Step table
  // The table looks one cycle ahead at the next count and the next mode at
  // operand select, so the selects leave flops.
  logic [3:0] step;
  logic [1:0] mode;
  logic [2:0] a_next;
  logic [2:0] b_next;
  logic [3:0] op_next;
  logic [2:0] a_select;
  logic [2:0] b_select;
  logic [3:0] issue_op;

  assign step = count_next[5:2];
  assign mode = start ? (nan[0] ? KIND_EMPTY : kind[1:0]) : ctx_mode[3];

  always_comb begin
    a_next = A_ESTIMATE;
    b_next = B_TERM;
    op_next = OP_NONE;
    case (step)
      4'd0: begin
        a_next = A_SUM;
        b_next = B_INVERSE;
        case (mode)
          KIND_LAYERNORM: op_next = OP_MEAN;
          KIND_SOFTMAX: op_next = OP_MOVE;
          default: op_next = OP_CLEAR;
        endcase
      end
      4'd1: begin
        a_next = A_WIDE;
        b_next = B_INVERSE;
        if (mode[1]) begin
          op_next = OP_SQUARES;
        end else if (mode == KIND_SOFTMAX) begin
          op_next = OP_NORM;
        end
      end
      4'd2: begin
        a_next = A_SUM;
        b_next = B_MEAN;
        if (mode == KIND_LAYERNORM) begin
          op_next = OP_VARIANCE;
        end
      end
      4'd3: begin
        if (mode[1]) begin
          op_next = OP_NORM;
        end
      end
      4'd4: begin
        if (mode[1]) begin
          op_next = OP_ALIGN;
        end
      end
      4'd5: begin
        a_next = A_WIDE;
        b_next = B_SHIFT;
        if (mode[1]) begin
          op_next = OP_ADD;
        end
      end
      4'd6: begin
        a_next = A_SEED;
        b_next = B_SEED;
        if (mode[1]) begin
          op_next = OP_SQUARE;
        end
      end
      4'd7: begin
        a_next = A_MANT;
        b_next = B_TERM;
        if (mode[1]) begin
          op_next = OP_ROOT_TERM;
        end
      end
      4'd8: begin
        b_next = B_SEED;
        if (mode == KIND_SOFTMAX) begin
          a_next = A_MANT;
          op_next = OP_RECIP_TERM;
        end else begin
          a_next = A_TERM;
          op_next = mode[1] ? OP_ESTIMATE : OP_NONE;
        end
      end
      4'd9: begin
        if (mode == KIND_SOFTMAX) begin
          a_next = A_TERM;
          b_next = B_SEED;
          op_next = OP_ESTIMATE;
        end else begin
          a_next = A_ESTIMATE;
          b_next = B_ESTIMATE2;
          op_next = mode[1] ? OP_SQUARE : OP_NONE;
        end
      end
      4'd10: begin
        a_next = A_MANT;
        if (mode == KIND_SOFTMAX) begin
          b_next = B_ESTIMATE;
          op_next = OP_RECIP_TERM;
        end else begin
          b_next = B_TERM;
          op_next = mode[1] ? OP_ROOT_TERM : OP_NONE;
        end
      end
      4'd11: begin
        op_next = OP_RESULT;
      end
      default: begin
      end
    endcase
    if (!busy_next) begin
      op_next = OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    a_select <= a_next;
    b_select <= b_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_op <= OP_NONE;
    else
      issue_op <= op_next;
  end

  // Operand select
  logic [8:0]  recip_seed;
  logic [8:0]  rsqrt_seed;
  logic [30:0] inverse_blocks;
  logic        odd_shift;

  // B = 128 reads entry 0
  smu_invb_rom u_invb_rom (
    .index   (ctx_aux[0][6:0]),
    .inverse (inverse_blocks)
  );

  smu_recip_seed_rom u_recip_seed_rom (
    .index (ctx_mant[0][22:16]),
    .seed  (recip_seed)
  );

  smu_rsqrt_seed_rom u_rsqrt_seed_rom (
    .index ({ctx_exp[0][0], ctx_mant[0][22:17]}),
    .seed  (rsqrt_seed)
  );

  // Softmax always wants twice the mantissa, a root its odd exponent folded in.
  assign odd_shift = ctx_mode[0] == KIND_SOFTMAX || ctx_exp[0][0];

  logic [24:0]        addend_shift;
  logic signed [32:0] operand_a;

  // the smaller addend is shifted right by the multiplier, zero beyond 24
  always_comb begin
    addend_shift = '0;
    if (ctx_aux[0][4:0] <= 5'd24) begin
      addend_shift[5'd24 - ctx_aux[0][4:0]] = 1'b1;
    end
  end
  logic signed [31:0] operand_b;

  always_comb begin
    case (a_select)
      A_SUM: operand_a = ctx_sum[0];
      A_WIDE: operand_a = {1'b0, ctx_wide[0]};
      A_MANT: operand_a = odd_shift ? {8'd0, ctx_mant[0], 1'b0} : {9'd0, ctx_mant[0]};
      A_TERM: operand_a = {7'd0, ctx_wide[0][25:0]};
      A_ESTIMATE: operand_a = {9'd0, ctx_aux[0]};
      default: operand_a = {9'd0, rsqrt_seed, 15'd0};
    endcase
  end

  always_comb begin
    case (b_select)
      B_INVERSE: operand_b = {1'b0, inverse_blocks};
      B_MEAN: operand_b = 32'($signed(ctx_sum[0][32:6]));
      B_SHIFT: operand_b = {7'd0, addend_shift};
      B_SEED: operand_b = {9'd0, ctx_mode[0] == KIND_SOFTMAX ? recip_seed : rsqrt_seed, 14'd0};
      B_ESTIMATE: operand_b = {8'd0, ctx_aux[0]};
      B_ESTIMATE2: operand_b = {7'd0, ctx_aux[0], 1'b0};
      default: operand_b = {6'd0, ctx_wide[0][25:0]};
    endcase
  end

  logic signed [32:0] mul_a;
  logic signed [31:0] mul_b;
  logic [3:0]         tree_op;
  logic [3:0]         add_op;
  logic [3:0]         post_op;

  always_ff @(posedge clk) begin
    mul_a <= operand_a;
    mul_b <= operand_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_op <= OP_NONE;
      add_op <= OP_NONE;
      post_op <= OP_NONE;
    end else begin
      tree_op <= issue_op;
      add_op <= tree_op;
      post_op <= add_op;
    end
  end

  // Booth digits, product modulo 2^62
  logic [33:0] partial [16];
  logic [15:0] negate;
  logic [61:0] rows [17];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic low;
      logic one;
      logic two;
      low = i == 0 ? 1'b0 : mul_b[(2*i+31) % 32];
      one = mul_b[2*i] ^ low;
      two = (mul_b[2*i+1] && !mul_b[2*i] && !low) || (!mul_b[2*i+1] && mul_b[2*i] && low);
      negate[i] = mul_b[2*i+1];
      if (one) begin
        partial[i] = {mul_a[32], mul_a} ^ {34{negate[i]}};
      end else if (two) begin
        partial[i] = {mul_a, 1'b0} ^ {34{negate[i]}};
      end else begin
        partial[i] = {34{negate[i]}};
      end
    end
  end

  // the +1 of a negated row goes to a free bit of the next row
  always_comb begin
    rows[0] = 62'({!partial[0][33], partial[0][32:0]});
    for (int i = 1; i < 16; i++) begin
      rows[i] = (62'({!partial[i][33], partial[i][32:0]}) << (2*i)) | (62'(negate[i-1]) << (2*i-2));
    end
    rows[16] = SIGN_FIX | (62'(negate[15]) << 30);
  end

  // Carry-save tree, 17 rows to 2
  logic [61:0] tree1 [12];
  logic [61:0] tree2 [8];
  logic [61:0] tree3 [6];
  logic [61:0] tree4 [4];
  logic [61:0] tree5 [3];
  logic [61:0] tree6 [2];

  function automatic logic [123:0] carry_save(
    input logic [61:0] x,
    input logic [61:0] y,
    input logic [61:0] z
  );
    logic [61:0] total;
    logic [60:0] carry;
    total = x ^ y ^ z;
    carry = (x[60:0] & y[60:0]) | (x[60:0] & z[60:0]) | (y[60:0] & z[60:0]);
    return {carry, 1'b0, total};
  endfunction

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      {tree1[2*j+1], tree1[2*j]} = carry_save(rows[3*j], rows[3*j+1], rows[3*j+2]);
    end
    tree1[10] = rows[15];
    tree1[11] = rows[16];

    for (int j = 0; j < 4; j++) begin
      {tree2[2*j+1], tree2[2*j]} = carry_save(tree1[3*j], tree1[3*j+1], tree1[3*j+2]);
    end

    for (int j = 0; j < 2; j++) begin
      {tree3[2*j+1], tree3[2*j]} = carry_save(tree2[3*j], tree2[3*j+1], tree2[3*j+2]);
    end
    tree3[4] = tree2[6];
    tree3[5] = tree2[7];

    for (int j = 0; j < 2; j++) begin
      {tree4[2*j+1], tree4[2*j]} = carry_save(tree3[3*j], tree3[3*j+1], tree3[3*j+2]);
    end

    {tree5[1], tree5[0]} = carry_save(tree4[0], tree4[1], tree4[2]);
    tree5[2] = tree4[3];

    {tree6[1], tree6[0]} = carry_save(tree5[0], tree5[1], tree5[2]);
  end

  logic [61:0] sum_row;
  logic [61:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= tree6[0];
    carry_row <= tree6[1];
  end

  // Normalize S or the variance. This runs beside the carry-propagate add
  // because the post stage has no time left for it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] norm_aligned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  norm_zeros;

  assign norm_load = add_op == OP_NORM;

  smu_shared_normalize u_normalize (
    .value   (ctx_wide[2]),
    .aligned (norm_aligned),
    .zeros   (norm_zeros)
  );

  assign norm_mant = norm_aligned[31:8];
  assign norm_exp = 12'sd13 - 12'(norm_zeros);
  assign norm_zero = !norm_aligned[31];

  // Carry-propagate add, only bits 61:24 are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] full_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [37:0] product;

  assign full_product = sum_row + carry_row;

  always_ff @(posedge clk) begin
    product <= full_product[61:24];
  end

  // Post stage
  logic [25:0]        window;
  logic [26:0]        high_window;
  // a non-negative variance is below 2^27
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] variance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] epsilon_scaled;
  logic signed [11:0] addend_exp;
  logic signed [12:0] var_ahead;
  logic signed [12:0] epsilon_ahead;
  logic               take_var;
  logic [4:0]         align_shift;
  logic [24:0]        addend_total;
  logic signed [11:0] exp_up;

  // product >> 24 and >> 35
  assign window = product[25:0];
  assign high_window = product[37:11];

  // ms - floor(mean^2 / 2^18)
  assign variance = 36'(ctx_wide[3][26:0]) - 36'(product[34:0]);

  // eps' exponent, kept in the aux field from the normalize step
  assign epsilon_scaled = 12'(epsilon_exp) - 12'($signed({ctx_aux[3][16:7], 1'b0}));
  assign addend_exp = $signed(ctx_aux[3][11:0]);
  assign var_ahead = 13'(ctx_exp[3]) - 13'(addend_exp);
  assign epsilon_ahead = 13'(addend_exp) - 13'(ctx_exp[3]);
  assign take_var = epsilon_zero || (!ctx_zero[3] && !var_ahead[12]);

  // a zero addend has mantissa 0, so its shift does not matter
  always_comb begin
    if (take_var) begin
      align_shift = var_ahead > 13'sd25 ? 5'd25 : var_ahead[4:0];
    end else begin
      align_shift = epsilon_ahead > 13'sd25 ? 5'd25 : epsilon_ahead[4:0];
    end
  end

  assign addend_total = {1'b0, ctx_mant[3]} + window[24:0];
  assign exp_up = ctx_exp[3] + 12'sd1;

  always_comb begin
    post_sum = ctx_sum[3];
    post_wide = ctx_wide[3];
    post_mant = ctx_mant[3];
    post_exp = ctx_exp[3];
    post_aux = ctx_aux[3];
    post_zero = ctx_zero[3];
    case (post_op)
      OP_MEAN: begin
        post_sum = {high_window, 6'd0};
      end
      OP_CLEAR: begin
        post_sum = '0;
      end
      OP_MOVE: begin
        post_sum = '0;
        post_wide = ctx_sum[3][31:0];
      end
      OP_NORM: begin
        post_aux = 24'(epsilon_scaled);
      end
      OP_SQUARES: begin
        post_wide = 32'(high_window);
      end
      OP_VARIANCE: begin
        post_wide = variance[35] ? '0 : 32'(variance[26:0]);
      end
      OP_ALIGN: begin
        post_mant = take_var ? ctx_mant[3] : epsilon_mant;
        post_wide = 32'(take_var ? epsilon_mant : ctx_mant[3]);
        post_exp = take_var ? ctx_exp[3] : addend_exp;
        post_aux = 24'(align_shift);
        post_zero = ctx_zero[3] && epsilon_zero;
      end
      OP_ADD: begin
        if (addend_total[24]) begin
          post_mant = addend_total[24:1];
          post_exp = exp_up;
        end else begin
          post_mant = addend_total[23:0];
        end
      end
      OP_ROOT_TERM: begin
        post_wide = 32'(26'(3 << 23) - window);
      end
      OP_RECIP_TERM: begin
        post_wide = 32'({25'(1 << 24) - window[24:0], 1'b0});
      end
      OP_ESTIMATE: begin
        post_aux = window[23:0];
      end
      OP_SQUARE: begin
        post_wide = 32'({window[24:0], 1'b0});
      end
      OP_RESULT: begin
        // both estimates land in [2^22, 2^23), so renorm is a shift by one
        if (ctx_mode[3] == KIND_EMPTY) begin
          post_mant = '0;
          post_exp = '0;
        end else if (ctx_zero[3]) begin
          post_mant = 24'hFFFFFF;
          post_exp = 12'd255;
        end else if (ctx_mode[3] == KIND_SOFTMAX) begin
          post_mant = {window[22:0], 1'b0};
          post_exp = -ctx_exp[3];
        end else begin
          post_mant = {window[22:0], 1'b0};
          post_exp = ~(ctx_exp[3] >>> 1);
        end
      end
      default: begin
      end
    endcase
  end

  // Results, engine e at position 3 - e on the last count
  always_ff @(posedge clk) begin
    if (last) begin
      for (int e = 0; e < 4; e++) begin
        factor[34*e +: 34] <= {ctx_exp[3-e][9:0], ctx_mant[3-e]};
        mean[32*e +: 32] <= 32'($signed(ctx_sum[3-e][32:6]));
      end
    end
  end

endmodule
