// One pixel lane: phase, phasor lookup, complex multiply and 40-bit accumulate.
module idg_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  lane_number,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [5:0]  beat_group,
  input  logic        beat_parity,
  input  logic [79:0] beat_vis,
  input  logic [15:0] beat_nterm,
  input  logic [3:0]  beat_nterm_lane,
  input  logic        beat_nterm_valid,
  input  logic        sum_taken,
  output logic        sum_valid,
  output logic [9:0]  sum_pixel,
  output logic        sum_parity,
  output logic [39:0] sum_re,
  output logic [39:0] sum_im
);

  // QUARTER-WAVE TABLE
  // Sample k sits at the middle of its 1/1024-turn step. Every value lies at
  // least 3e-4 away from a rounding tie, so double precision rounds exactly.
  function automatic logic [256*13-1:0] quarter_wave();
    real angle;
    quarter_wave = '0;
    for (int k = 0; k < 256; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(2 * k + 1) / 2048.0;
      quarter_wave[13*k +: 13] = 13'($rtoi(8191.0 * $sin(angle) + 0.5));
    end
  endfunction

  localparam logic [256*13-1:0] QUARTER_WAVE = quarter_wave();

  // MULTIPLIER ARITHMETIC
  // Products are built from radix-4 Booth rows, sign-extended to 32 bits and
  // summed modulo 2^32, and reduced by carry-save adders. A digit is
  // {negative, two, one}. A negative row is the complement of the selected
  // multiple, and its +1 goes into a separate correction row.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[2] = bits[2];
  endfunction

  function automatic logic [31:0] booth_row(input logic [31:0] multiplicand, input logic [2:0] digit);
    logic [31:0] selected;
    selected = ({32{digit[0]}} & multiplicand) | ({32{digit[1]}} & (multiplicand << 1));
    booth_row = selected ^ {32{digit[2]}};
  endfunction

  // Returns {carry, sum} of three rows.
  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    logic [31:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    compress = {majority << 1, first ^ second ^ third};
  endfunction

  // Nine rows to two in four levels of carry-save adders.
  function automatic logic [63:0] reduce_nine(input logic [9*32-1:0] rows);
    logic [63:0] level1_a;
    logic [63:0] level1_b;
    logic [63:0] level1_c;
    logic [63:0] level2_a;
    logic [63:0] level2_b;
    logic [63:0] level3;
    level1_a = compress(rows[0*32 +: 32], rows[1*32 +: 32], rows[2*32 +: 32]);
    level1_b = compress(rows[3*32 +: 32], rows[4*32 +: 32], rows[5*32 +: 32]);
    level1_c = compress(rows[6*32 +: 32], rows[7*32 +: 32], rows[8*32 +: 32]);
    level2_a = compress(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
    level2_b = compress(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
    level3 = compress(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
    reduce_nine = compress(level3[31:0], level3[63:32], level2_b[63:32]);
  endfunction

  // BEAT FIELDS
  logic signed [15:0] vis_u;
  logic signed [15:0] vis_v;
  logic signed [15:0] vis_w;
  logic signed [15:0] vis_re;
  logic signed [15:0] vis_im;
  logic signed [4:0]  offset_l;
  logic signed [4:0]  offset_m;

  assign vis_u = beat_vis[15:0];
  assign vis_v = beat_vis[31:16];
  assign vis_w = beat_vis[47:32];
  assign vis_re = beat_vis[63:48];
  assign vis_im = beat_vis[79:64];

  // Offsets from the subgrid centre, l = x - 16 and m = y - 16, for pixel
  // 16 * group + lane_number.
  assign offset_l = {~beat_group[0], lane_number};
  assign offset_m = {~beat_group[5], beat_group[4:1]};

  // N-TERM
  // The n-term is kept as eight Booth digits, recoded on delivery to keep the
  // recoder out of stage 1.
  logic        delivery;
  logic        group_start;
  logic        nterm_next_clk;
  logic        nterm_current_clk;
  logic [16:0] delivered_bits;
  logic [23:0] delivered_digits;
  logic [23:0] nterm_next;
  logic [23:0] nterm_current;
  logic [23:0] nterm_digits;

  assign delivery = beat_nterm_valid && beat_nterm_lane == lane_number;
  assign group_start = beat_valid && beat_first;
  assign delivered_bits = {beat_nterm, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_nterm_digit
    assign delivered_digits[3*digit +: 3] = booth_digit(delivered_bits[2*digit +: 3]);
  end

  clock_gate u_gate_nterm_next (
    .clk         (clk),
    .enable      (delivery),
    .test_enable (scan_en),
    .gated_clk   (nterm_next_clk)
  );

  clock_gate u_gate_nterm_current (
    .clk         (clk),
    .enable      (group_start),
    .test_enable (scan_en),
    .gated_clk   (nterm_current_clk)
  );

  always_ff @(posedge nterm_next_clk) begin
    nterm_next <= delivered_digits;
  end

  always_ff @(posedge nterm_current_clk) begin
    nterm_current <= nterm_next;
  end

  // The first beat of a group switches to the new n-term and uses it itself.
  // The select leaves out beat_valid because stage 1 only loads valid beats.
  assign nterm_digits = beat_first ? nterm_next : nterm_current;

  // VALID PIPELINE
  logic [7:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[6:1], beat_valid};
    end
  end

  // STAGE 1: PHASE PRODUCTS IN CARRY-SAVE FORM
  // u*l + v*m only matters modulo 2^16, so its rows are formed in the upper
  // half of the word.
  logic               stage1_clk;
  logic               first_1;
  logic               last_1;
  logic [5:0]         group_1;
  logic               parity_1;
  logic signed [15:0] re_1;
  logic signed [15:0] im_1;
  logic [31:0]        w_wide;
  logic [31:0]        u_wide;
  logic [31:0]        v_wide;
  logic [6:0]         offset_l_bits;
  logic [6:0]         offset_m_bits;
  logic [9*32-1:0]    nterm_rows;
  logic [9*32-1:0]    offset_rows;
  logic [31:0]        nterm_correction;
  logic [31:0]        offset_l_correction;
  logic [31:0]        offset_m_correction;
  logic [63:0]        nterm_reduced;
  logic [63:0]        offset_reduced;
  logic [31:0]        nterm_sum;
  logic [31:0]        nterm_carry;
  logic [15:0]        offset_sum;
  logic [15:0]        offset_carry;

  assign w_wide = 32'(vis_w);
  assign u_wide = 32'(vis_u);
  assign v_wide = 32'(vis_v);
  assign offset_l_bits = {offset_l[4], offset_l, 1'b0};
  assign offset_m_bits = {offset_m[4], offset_m, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_nterm_row
    assign nterm_rows[32*digit +: 32] = booth_row(w_wide, nterm_digits[3*digit +: 3]) << (2 * digit);
    assign nterm_correction[2*digit +: 2] = {1'b0, nterm_digits[3*digit + 2]};
  end

  assign nterm_correction[31:16] = '0;
  assign nterm_rows[8*32 +: 32] = nterm_correction;

  for (genvar digit = 0; digit < 3; digit++) begin : g_offset_row
    logic [2:0] offset_l_digit;
    logic [2:0] offset_m_digit;

    assign offset_l_digit = booth_digit(offset_l_bits[2*digit +: 3]);
    assign offset_m_digit = booth_digit(offset_m_bits[2*digit +: 3]);
    assign offset_rows[32*digit +: 32] = booth_row(u_wide, offset_l_digit) << (16 + 2 * digit);
    assign offset_rows[32*(digit+3) +: 32] = booth_row(v_wide, offset_m_digit) << (16 + 2 * digit);
    assign offset_l_correction[16 + 2*digit +: 2] = {1'b0, offset_l_digit[2]};
    assign offset_m_correction[16 + 2*digit +: 2] = {1'b0, offset_m_digit[2]};
  end

  assign offset_l_correction[15:0] = '0;
  assign offset_l_correction[31:22] = '0;
  assign offset_m_correction[15:0] = '0;
  assign offset_m_correction[31:22] = '0;
  assign offset_rows[6*32 +: 32] = offset_l_correction;
  assign offset_rows[7*32 +: 32] = offset_m_correction;
  assign offset_rows[8*32 +: 32] = '0;

  assign nterm_reduced = reduce_nine(nterm_rows);
  assign offset_reduced = reduce_nine(offset_rows);

  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    first_1 <= beat_first;
    last_1 <= beat_last;
    group_1 <= beat_group;
    parity_1 <= beat_parity;
    re_1 <= vis_re;
    im_1 <= vis_im;
    nterm_sum <= nterm_reduced[31:0];
    nterm_carry <= nterm_reduced[63:32];
    offset_sum <= offset_reduced[31:16];
    offset_carry <= offset_reduced[63:48];
  end

  // STAGE 2: PHASE IN CARRY-SAVE FORM
  // Adding u*l + v*m above bit 16 of w * n' takes floor(w * n' / 2^16) and
  // wraps the phase modulo one turn.
  logic               stage2_clk;
  logic               first_2;
  logic               last_2;
  logic [5:0]         group_2;
  logic               parity_2;
  logic signed [15:0] re_2;
  logic signed [15:0] im_2;
  logic [63:0]        phase_partial;
  logic [63:0]        phase_reduced;
  logic [31:0]        phase_sum;
  logic [31:0]        phase_carry;

  assign phase_partial = compress(nterm_sum, nterm_carry, {offset_sum, 16'd0});
  assign phase_reduced = compress(phase_partial[31:0], phase_partial[63:32], {offset_carry, 16'd0});

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    group_2 <= group_1;
    parity_2 <= parity_1;
    re_2 <= re_1;
    im_2 <= im_1;
    phase_sum <= phase_reduced[31:0];
    phase_carry <= phase_reduced[63:32];
  end

  // STAGE 3: TABLE INDEX
  logic               stage3_clk;
  logic               first_3;
  logic               last_3;
  logic [5:0]         group_3;
  logic               parity_3;
  logic signed [15:0] re_3;
  logic signed [15:0] im_3;
  logic [31:0]        phase_wide;
  logic [9:0]         table_index;

  assign phase_wide = phase_sum + phase_carry;

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    first_3 <= first_2;
    last_3 <= last_2;
    group_3 <= group_2;
    parity_3 <= parity_2;
    re_3 <= re_2;
    im_3 <= im_2;
    table_index <= phase_wide[31:22];
  end

  // STAGE 4: PHASOR DIGITS
  // The table magnitudes are recoded into signed Booth digits here, to keep
  // the recoder out of stage 5.
  logic               stage4_clk;
  logic               first_4;
  logic               last_4;
  logic [5:0]         group_4;
  logic               parity_4;
  logic signed [15:0] re_4;
  logic signed [15:0] im_4;
  logic [1:0]         quadrant;
  logic [7:0]         sine_address;
  logic [7:0]         cosine_address;
  logic [14:0]        sine_bits;
  logic [14:0]        cosine_bits;
  logic               sine_negative;
  logic               cosine_negative;
  logic [20:0]        sine_digits;
  logic [20:0]        minus_sine_digits;
  logic [20:0]        cosine_digits;
  logic [20:0]        sine_saved;
  logic [20:0]        minus_sine_saved;
  logic [20:0]        cosine_saved;

  assign quadrant = table_index[9:8];
  assign sine_address = quadrant[0] ? ~table_index[7:0] : table_index[7:0];
  assign cosine_address = ~sine_address;
  assign sine_bits = {1'b0, QUARTER_WAVE[13*sine_address +: 13], 1'b0};
  assign cosine_bits = {1'b0, QUARTER_WAVE[13*cosine_address +: 13], 1'b0};

  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  // The phasor sign flips the sign of every Booth digit of the magnitude.
  for (genvar digit = 0; digit < 7; digit++) begin : g_phasor_digit
    logic [2:0] sine_digit;
    logic [2:0] cosine_digit;

    assign sine_digit = booth_digit(sine_bits[2*digit +: 3]);
    assign cosine_digit = booth_digit(cosine_bits[2*digit +: 3]);
    assign sine_digits[3*digit +: 3] = {sine_digit[2] ^ sine_negative, sine_digit[1:0]};
    assign minus_sine_digits[3*digit +: 3] = {sine_digit[2] ^ ~sine_negative, sine_digit[1:0]};
    assign cosine_digits[3*digit +: 3] = {cosine_digit[2] ^ cosine_negative, cosine_digit[1:0]};
  end

  clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    first_4 <= first_3;
    last_4 <= last_3;
    group_4 <= group_3;
    parity_4 <= parity_3;
    re_4 <= re_3;
    im_4 <= im_3;
    sine_saved <= sine_digits;
    minus_sine_saved <= minus_sine_digits;
    cosine_saved <= cosine_digits;
  end

  // STAGE 5: COMPLEX PRODUCT ROWS
  // Sixteen rows per component are reduced to four.
  logic               stage5_clk;
  logic               first_5;
  logic               last_5;
  logic [5:0]         group_5;
  logic               parity_5;
  logic [31:0]        re_wide;
  logic [31:0]        im_wide;
  logic [18*32-1:0]   real_rows;
  logic [18*32-1:0]   imag_rows;
  logic [31:0]        sine_correction;
  logic [31:0]        minus_sine_correction;
  logic [31:0]        cosine_correction;
  logic [63:0]        real_reduced_low;
  logic [63:0]        real_reduced_high;
  logic [63:0]        imag_reduced_low;
  logic [63:0]        imag_reduced_high;
  logic [4*32-1:0]    real_rows_saved;
  logic [4*32-1:0]    imag_rows_saved;

  assign re_wide = 32'(re_4);
  assign im_wide = 32'(im_4);

  for (genvar digit = 0; digit < 7; digit++) begin : g_product_row
    assign real_rows[32*digit +: 32] = booth_row(re_wide, cosine_saved[3*digit +: 3]) << (2 * digit);
    assign real_rows[32*(digit+9) +: 32] = booth_row(im_wide, minus_sine_saved[3*digit +: 3]) << (2 * digit);
    assign imag_rows[32*digit +: 32] = booth_row(re_wide, sine_saved[3*digit +: 3]) << (2 * digit);
    assign imag_rows[32*(digit+9) +: 32] = booth_row(im_wide, cosine_saved[3*digit +: 3]) << (2 * digit);
    assign sine_correction[2*digit +: 2] = {1'b0, sine_saved[3*digit + 2]};
    assign minus_sine_correction[2*digit +: 2] = {1'b0, minus_sine_saved[3*digit + 2]};
    assign cosine_correction[2*digit +: 2] = {1'b0, cosine_saved[3*digit + 2]};
  end

  assign sine_correction[31:14] = '0;
  assign minus_sine_correction[31:14] = '0;
  assign cosine_correction[31:14] = '0;
  assign real_rows[7*32 +: 32] = cosine_correction;
  assign real_rows[8*32 +: 32] = '0;
  assign real_rows[16*32 +: 32] = minus_sine_correction;
  assign real_rows[17*32 +: 32] = '0;
  assign imag_rows[7*32 +: 32] = sine_correction;
  assign imag_rows[8*32 +: 32] = '0;
  assign imag_rows[16*32 +: 32] = cosine_correction;
  assign imag_rows[17*32 +: 32] = '0;

  assign real_reduced_low = reduce_nine(real_rows[0 +: 9*32]);
  assign real_reduced_high = reduce_nine(real_rows[9*32 +: 9*32]);
  assign imag_reduced_low = reduce_nine(imag_rows[0 +: 9*32]);
  assign imag_reduced_high = reduce_nine(imag_rows[9*32 +: 9*32]);

  clock_gate u_gate_stage5 (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    first_5 <= first_4;
    last_5 <= last_4;
    group_5 <= group_4;
    parity_5 <= parity_4;
    real_rows_saved <= {real_reduced_high, real_reduced_low};
    imag_rows_saved <= {imag_reduced_high, imag_reduced_low};
  end

  // STAGE 6: TERM IN CARRY-SAVE FORM
  logic               stage6_clk;
  logic               first_6;
  logic               last_6;
  logic [5:0]         group_6;
  logic               parity_6;
  logic [63:0]        real_partial;
  logic [63:0]        real_reduced;
  logic [63:0]        imag_partial;
  logic [63:0]        imag_reduced;
  logic [31:0]        real_sum;
  logic [31:0]        real_carry;
  logic [31:0]        imag_sum;
  logic [31:0]        imag_carry;

  assign real_partial = compress(real_rows_saved[0 +: 32], real_rows_saved[32 +: 32], real_rows_saved[64 +: 32]);
  assign real_reduced = compress(real_partial[31:0], real_partial[63:32], real_rows_saved[96 +: 32]);
  assign imag_partial = compress(imag_rows_saved[0 +: 32], imag_rows_saved[32 +: 32], imag_rows_saved[64 +: 32]);
  assign imag_reduced = compress(imag_partial[31:0], imag_partial[63:32], imag_rows_saved[96 +: 32]);

  clock_gate u_gate_stage6 (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    first_6 <= first_5;
    last_6 <= last_5;
    group_6 <= group_5;
    parity_6 <= parity_5;
    real_sum <= real_reduced[31:0];
    real_carry <= real_reduced[63:32];
    imag_sum <= imag_reduced[31:0];
    imag_carry <= imag_reduced[63:32];
  end

  // STAGE 7: TERM
  // The carry-propagate adders take their operands straight from registers.
  logic               stage7_clk;
  logic               first_7;
  logic               last_7;
  logic [5:0]         group_7;
  logic               parity_7;
  logic [31:0]        real_total;
  logic [31:0]        imag_total;
  logic signed [30:0] term_re;
  logic signed [30:0] term_im;

  assign real_total = real_sum + real_carry;
  assign imag_total = imag_sum + imag_carry;

  clock_gate u_gate_stage7 (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    first_7 <= first_6;
    last_7 <= last_6;
    group_7 <= group_6;
    parity_7 <= parity_6;
    term_re <= real_total[30:0];
    term_im <= imag_total[30:0];
  end

  // ACCUMULATOR
  // Each sum is kept as a carry-save pair modulo 2^40, so the single-cycle
  // loop holds one carry-save adder and the clear. The carry-propagate add
  // is done once a group, on the way to the holding register.
  logic        accumulator_clk;
  logic [39:0] term_re_wide;
  logic [39:0] term_im_wide;
  logic [39:0] kept_re_sum;
  logic [39:0] kept_re_carry;
  logic [39:0] kept_im_sum;
  logic [39:0] kept_im_carry;
  logic [39:0] accumulator_re_sum;
  logic [39:0] accumulator_re_carry;
  logic [39:0] accumulator_im_sum;
  logic [39:0] accumulator_im_carry;
  logic [5:0]  group_8;
  logic        parity_8;
  logic        group_done;

  assign term_re_wide = 40'(term_re);
  assign term_im_wide = 40'(term_im);
  assign kept_re_sum = first_7 ? 40'd0 : accumulator_re_sum;
  assign kept_re_carry = first_7 ? 40'd0 : accumulator_re_carry;
  assign kept_im_sum = first_7 ? 40'd0 : accumulator_im_sum;
  assign kept_im_carry = first_7 ? 40'd0 : accumulator_im_carry;

  clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    group_8 <= group_7;
    parity_8 <= parity_7;
    accumulator_re_sum <= kept_re_sum ^ kept_re_carry ^ term_re_wide;
    accumulator_re_carry <= ((kept_re_sum & kept_re_carry) | (kept_re_sum & term_re_wide) | (kept_re_carry & term_re_wide)) << 1;
    accumulator_im_sum <= kept_im_sum ^ kept_im_carry ^ term_im_wide;
    accumulator_im_carry <= ((kept_im_sum & kept_im_carry) | (kept_im_sum & term_im_wide) | (kept_im_carry & term_im_wide)) << 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_done <= 1'b0;
    end else begin
      group_done <= valid[7] && last_7;
    end
  end

  // HOLDING REGISTER
  // Loaded in the cycle after the group's last term, while the accumulator
  // can already take the next group's first term.
  logic       holding_clk;
  logic [5:0] sum_group;

  clock_gate u_gate_holding (
    .clk         (clk),
    .enable      (group_done),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    sum_group <= group_8;
    sum_parity <= parity_8;
    sum_re <= accumulator_re_sum + accumulator_re_carry;
    sum_im <= accumulator_im_sum + accumulator_im_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= group_done || (sum_valid && !sum_taken);
    end
  end

  assign sum_pixel = {sum_group, lane_number};

endmodule
