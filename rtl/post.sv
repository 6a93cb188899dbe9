// End of the return chain, which rounds each lane sum, applies the screens and adds it into the accumulators.
module post (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         sum_valid,
  input  logic [9:0]   sum_pixel,
  input  logic         sum_parity,
  input  logic [39:0]  sum_re,
  input  logic [39:0]  sum_im,

  input  logic [1:0]   pass_first,
  input  logic [1:0]   pass_last,

  output logic         screen_read_enable,
  output logic         screen_read_parity,
  output logic [7:0]   screen_read_address,
  input  logic [127:0] screen_p0_data,
  input  logic [127:0] screen_p1_data,
  input  logic [127:0] screen_q0_data,
  input  logic [127:0] screen_q1_data,

  output logic         acc_enable,
  output logic         acc_write,
  output logic         acc_bank,
  output logic [7:0]   acc_address,
  output logic [127:0] acc_write_data,
  input  logic [127:0] acc0_read_data,
  input  logic [127:0] acc1_read_data,

  output logic         group_done,          // a last-pass group is in the accumulators
  output logic         pass_done,
  output logic         pass_done_parity,
  output logic [31:0]  pass_count
);

  // ROUNDING
  // Sum rounding is split over two stages: the first keeps the truncated
  // value and the round-up bit, the second adds them and saturates.
  function automatic logic round_up_sum(input logic [39:0] value);
    round_up_sum = value[12] & ((|value[11:0]) | value[13]);
  endfunction

  function automatic logic signed [23:0] saturate_sum(input logic signed [26:0] high, input logic up);
    logic signed [27:0] rounded;
    rounded = 28'(high) + 28'(up);
    if (rounded[27:23] == {5{rounded[27]}})
      saturate_sum = rounded[23:0];
    else
      saturate_sum = {rounded[27], {23{~rounded[27]}}};
  endfunction

  function automatic logic signed [15:0] round_gain(input logic signed [32:0] value);
    logic signed [18:0] rounded;
    logic               up;
    up = value[14] & ((|value[13:0]) | value[15]);
    rounded = 19'($signed(value[32:15])) + 19'(up);
    if (rounded[18:15] == {4{rounded[18]}})
      round_gain = rounded[15:0];
    else
      round_gain = {rounded[18], {15{~rounded[18]}}};
  endfunction

  function automatic logic signed [31:0] round_product(input logic signed [40:0] value);
    logic signed [34:0] rounded;
    logic               up;
    up = value[6] & ((|value[5:0]) | value[7]);
    rounded = 35'($signed(value[40:7])) + 35'(up);
    if (rounded[34:31] == {4{rounded[34]}})
      round_product = rounded[31:0];
    else
      round_product = {rounded[34], {31{~rounded[34]}}};
  endfunction

  function automatic logic signed [31:0] add_saturate(input logic signed [31:0] left, input logic signed [31:0] right);
    logic signed [32:0] total;
    total = 33'(left) + 33'(right);
    if (total[32] == total[31])
      add_saturate = total[31:0];
    else
      add_saturate = {total[32], {31{~total[32]}}};
  endfunction

  // CARRY-SAVE PRODUCTS
  // Both complex products are formed as m0*q0 + m1*q1 from radix-4 Booth
  // rows and a tree of 3:2 counters. The product stage registers the tree
  // at four rows, and the next stage finishes it and adds, because a
  // multiplier with its carry-propagate adder does not fit one cycle. All
  // arithmetic is modulo 2^41, which is exact for every result kept.
  localparam int PRODUCT_ROWS = 17;

  typedef logic [40:0] product_row_t;
  typedef logic [PRODUCT_ROWS-1:0][40:0] product_rows_t;

  // A multiplier is registered as its eight Booth digits, each a one, two
  // and negative flag, with a negated product taken as negated digits.
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } booth_digits_t;

  function automatic booth_digits_t booth_encode(input logic signed [15:0] multiplier, input logic negate);
    logic [16:0] bits;
    logic [2:0]  triplet;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      triplet = bits[2*digit +: 3];
      one[digit] = triplet[0] ^ triplet[1];
      two[digit] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      negative[digit] = triplet[2] & ~(triplet[1] & triplet[0]);
      if (negate)
        negative[digit] = (one[digit] | two[digit]) & ~negative[digit];
    end
    booth_encode = {one, two, negative};
  endfunction

  // A row keeps only its low bits, with the sign bit inverted, and the
  // constant added in product_pair restores its sign extension.
  function automatic product_row_t booth_row(input logic signed [24:0] multiplicand, input logic one, input logic two,
                                             input logic negative, input int width);
    product_row_t magnitude;
    product_row_t row;
    logic         positive;
    magnitude = one ? 41'(multiplicand) : two ? 41'(multiplicand) << 1 : 41'd0;
    row = negative ? ~magnitude : magnitude;
    positive = ~row[width-1];
    booth_row = (row & ((41'd1 << (width - 1)) - 41'd1)) | (41'(positive) << (width - 1));
  endfunction

  function automatic logic [163:0] compress(input product_rows_t rows_in, input int rows_used, input int rows_left);
    product_rows_t rows;
    product_rows_t next;
    int            count;
    int            next_count;
    int            index;
    rows = rows_in;
    next = rows_in;
    count = rows_used;
    while (count > rows_left) begin
      next_count = 0;
      for (index = 0; index + 2 < count; index += 3) begin
        next[next_count] = rows[index] ^ rows[index+1] ^ rows[index+2];
        next[next_count+1] = ((rows[index] & rows[index+1]) | (rows[index] & rows[index+2]) | (rows[index+1] & rows[index+2])) << 1;
        next_count += 2;
      end
      for (; index < count; index++) begin
        next[next_count] = rows[index];
        next_count++;
      end
      rows = next;
      count = next_count;
    end
    for (index = count; index < 4; index++)
      rows[index] = '0;
    compress = {rows[3], rows[2], rows[1], rows[0]};
  endfunction

  function automatic product_row_t carry_save_add(input logic [163:0] vectors);
    product_rows_t rows;
    logic [163:0]  pair;
    rows = '0;
    rows[3:0] = vectors;
    pair = compress(rows, 4, 2);
    carry_save_add = pair[40:0] + pair[81:41];
  endfunction

  // The one that completes a negative row's two's complement sits in a free
  // low column of the next row. The last row takes the ones of both last
  // digits and the constant that restores the sign extension of every row,
  // which lies above bit 15.
  function automatic logic [163:0] product_pair(input logic signed [24:0] m0, input booth_digits_t q0,
                                               input logic signed [24:0] m1, input booth_digits_t q1,
                                               input int multiplicand_width);
    product_rows_t rows;
    product_row_t  row;
    product_row_t  extension;
    logic [24:0]   multiplicand;
    logic [7:0]    one;
    logic [7:0]    two;
    logic [7:0]    negative;
    extension = '0;
    for (int product = 0; product < 2; product++) begin
      multiplicand = product == 0 ? m0 : m1;
      {one, two, negative} = product == 0 ? q0 : q1;
      for (int digit = 0; digit < 8; digit++) begin
        row = booth_row(multiplicand, one[digit], two[digit], negative[digit], multiplicand_width + 1) << (2 * digit);
        if (digit > 0)
          row[2*digit-2] = negative[digit-1];
        rows[8*product+digit] = row;
        extension = extension - (41'd1 << (multiplicand_width + 2 * digit));
      end
    end
    rows[16] = extension | (41'({q1.negative[7] & q0.negative[7], q1.negative[7] ^ q0.negative[7]}) << 14);
    product_pair = compress(rows, PRODUCT_ROWS, 4);
  endfunction

  // STAGE 1: SUM TRUNCATION, SCREEN READ
  logic                valid1;
  logic [9:0]          pixel1;
  logic                parity1;
  logic                first1;
  logic                last1;
  logic signed [26:0]  high_re1;
  logic signed [26:0]  high_im1;
  logic                up_re1;
  logic                up_im1;
  logic                clock1;

  assign screen_read_enable = sum_valid;
  assign screen_read_parity = sum_parity;
  assign screen_read_address = sum_pixel[9:2];

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (clock1)
  );

  always_ff @(posedge clock1) begin
    pixel1 <= sum_pixel;
    parity1 <= sum_parity;
    first1 <= pass_first[sum_parity];
    last1 <= pass_last[sum_parity];
    high_re1 <= sum_re[39:13];
    high_im1 <= sum_im[39:13];
    up_re1 <= round_up_sum(sum_re);
    up_im1 <= round_up_sum(sum_im);
  end

  // STAGE 2: SCREEN LANE SELECT, SUM ROUNDING
  logic                valid2;
  logic [9:0]          pixel2;
  logic                parity2;
  logic                first2;
  logic                last2;
  logic signed [23:0]  r_re2;
  logic signed [23:0]  r_im2;
  logic signed [15:0]  sp_re2;
  logic signed [15:0]  sp_im2;
  booth_digits_t       sq_re_digits2;
  booth_digits_t       sq_im_digits2;
  booth_digits_t       sq_im_negated_digits2;
  logic [127:0]        p_word;
  logic [127:0]        q_word;
  logic [31:0]         p_lane;
  logic [31:0]         q_lane;
  logic                clock2;

  assign p_word = parity1 ? screen_p1_data : screen_p0_data;
  assign q_word = parity1 ? screen_q1_data : screen_q0_data;
  assign p_lane = p_word[32*pixel1[1:0] +: 32];
  assign q_lane = q_word[32*pixel1[1:0] +: 32];

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clock2)
  );

  always_ff @(posedge clock2) begin
    pixel2 <= pixel1;
    parity2 <= parity1;
    first2 <= first1;
    last2 <= last1;
    r_re2 <= saturate_sum(high_re1, up_re1);
    r_im2 <= saturate_sum(high_im1, up_im1);
    sp_re2 <= p_lane[15:0];
    sp_im2 <= p_lane[31:16];
    sq_re_digits2 <= booth_encode(q_lane[15:0], 1'b0);
    sq_im_digits2 <= booth_encode(q_lane[31:16], 1'b0);
    sq_im_negated_digits2 <= booth_encode(q_lane[31:16], 1'b1);
  end

  // STAGE 3: SCREEN PARTIAL PRODUCTS
  logic                valid3;
  logic [9:0]          pixel3;
  logic                parity3;
  logic                first3;
  logic                last3;
  logic signed [23:0]  r_re3;
  logic signed [23:0]  r_im3;
  logic [163:0]        screen_re;
  logic [163:0]        screen_im;
  logic [32:0]         g_re_rows3 [4];
  logic [32:0]         g_im_rows3 [4];
  logic                clock3;

  assign screen_re = product_pair(25'(sp_re2), sq_re_digits2, 25'(sp_im2), sq_im_digits2, 16);
  assign screen_im = product_pair(25'(sp_im2), sq_re_digits2, 25'(sp_re2), sq_im_negated_digits2, 16);

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clock3)
  );

  always_ff @(posedge clock3) begin
    pixel3 <= pixel2;
    parity3 <= parity2;
    first3 <= first2;
    last3 <= last2;
    r_re3 <= r_re2;
    r_im3 <= r_im2;
    for (int index = 0; index < 4; index++) begin
      g_re_rows3[index] <= screen_re[41*index +: 33];
      g_im_rows3[index] <= screen_im[41*index +: 33];
    end
  end

  // STAGE 4: SCREEN PRODUCT, SP TIMES CONJUGATE SQ
  logic                valid4;
  logic [9:0]          pixel4;
  logic                parity4;
  logic                first4;
  logic                last4;
  logic signed [23:0]  r_re4;
  logic signed [23:0]  r_im4;
  logic signed [32:0]  g_re4;
  logic signed [32:0]  g_im4;
  logic [40:0]         g_re_total;
  logic [40:0]         g_im_total;
  logic                clock4;

  assign g_re_total = carry_save_add({8'd0, g_re_rows3[3], 8'd0, g_re_rows3[2], 8'd0, g_re_rows3[1], 8'd0, g_re_rows3[0]});
  assign g_im_total = carry_save_add({8'd0, g_im_rows3[3], 8'd0, g_im_rows3[2], 8'd0, g_im_rows3[1], 8'd0, g_im_rows3[0]});

  clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clock4)
  );

  always_ff @(posedge clock4) begin
    pixel4 <= pixel3;
    parity4 <= parity3;
    first4 <= first3;
    last4 <= last3;
    r_re4 <= r_re3;
    r_im4 <= r_im3;
    g_re4 <= g_re_total[32:0];
    g_im4 <= g_im_total[32:0];
  end

  // STAGE 5: SCREEN GAIN ROUNDING
  logic                valid5;
  logic [9:0]          pixel5;
  logic                parity5;
  logic                first5;
  logic                last5;
  logic signed [23:0]  r_re5;
  logic signed [23:0]  r_im5;
  logic signed [15:0]  gain_re;
  logic signed [15:0]  gain_im;
  booth_digits_t       gain_re_digits5;
  booth_digits_t       gain_im_digits5;
  booth_digits_t       gain_im_negated_digits5;
  logic                clock5;

  assign gain_re = round_gain(g_re4);
  assign gain_im = round_gain(g_im4);

  clock_gate u_gate5 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clock5)
  );

  always_ff @(posedge clock5) begin
    pixel5 <= pixel4;
    parity5 <= parity4;
    first5 <= first4;
    last5 <= last4;
    r_re5 <= r_re4;
    r_im5 <= r_im4;
    gain_re_digits5 <= booth_encode(gain_re, 1'b0);
    gain_im_digits5 <= booth_encode(gain_im, 1'b0);
    gain_im_negated_digits5 <= booth_encode(gain_im, 1'b1);
  end

  // STAGE 6: CORRECTION PARTIAL PRODUCTS
  logic                valid6;
  logic [9:0]          pixel6;
  logic                parity6;
  logic                first6;
  logic                last6;
  logic [163:0]        corrected_re;
  logic [163:0]        corrected_im;
  logic [163:0]        y_re_rows6;
  logic [163:0]        y_im_rows6;
  logic                clock6;

  assign corrected_re = product_pair(25'(r_re5), gain_re_digits5, 25'(r_im5), gain_im_negated_digits5, 24);
  assign corrected_im = product_pair(25'(r_re5), gain_im_digits5, 25'(r_im5), gain_re_digits5, 24);

  clock_gate u_gate6 (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_en),
    .gated_clk   (clock6)
  );

  always_ff @(posedge clock6) begin
    pixel6 <= pixel5;
    parity6 <= parity5;
    first6 <= first5;
    last6 <= last5;
    y_re_rows6 <= corrected_re;
    y_im_rows6 <= corrected_im;
  end

  // STAGE 7: CORRECTED SUM, ACCUMULATOR READ DATA
  // The even pixel of a pair reads the accumulator word from stage 5, and
  // the word is registered here before the add. The same word is read again
  // only in the next pass of its group, at least 63 groups later, so no
  // write is ever pending for it and the add needs no bypass.
  logic                valid7;
  logic [9:0]          pixel7;
  logic                parity7;
  logic                first7;
  logic                last7;
  logic signed [40:0]  y_re7;
  logic signed [40:0]  y_im7;
  logic [127:0]        read_word7;
  logic                acc_read;
  logic                read_capture;
  logic                clock7;
  logic                read_clock;

  assign acc_read = valid5 & ~pixel5[0] & ~first5;
  assign read_capture = valid6 & ~pixel6[0] & ~first6;

  clock_gate u_gate7 (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_en),
    .gated_clk   (clock7)
  );

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge clock7) begin
    pixel7 <= pixel6;
    parity7 <= parity6;
    first7 <= first6;
    last7 <= last6;
    y_re7 <= carry_save_add(y_re_rows6);
    y_im7 <= carry_save_add(y_im_rows6);
  end

  always_ff @(posedge read_clock) begin
    read_word7 <= pixel6[9] ? acc1_read_data : acc0_read_data;
  end

  // STAGE 8: OUTPUT ROUNDING, ACCUMULATOR OPERAND
  // Each pixel takes its half of the word while the read register still
  // holds it, and a first pass adds zero.
  logic                valid8;
  logic [9:0]          pixel8;
  logic                parity8;
  logic                last8;
  logic signed [31:0]  y_re8;
  logic signed [31:0]  y_im8;
  logic [63:0]         operand8;
  logic                clock8;

  clock_gate u_gate8 (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (scan_en),
    .gated_clk   (clock8)
  );

  always_ff @(posedge clock8) begin
    pixel8 <= pixel7;
    parity8 <= parity7;
    last8 <= last7;
    y_re8 <= round_product(y_re7);
    y_im8 <= round_product(y_im7);
    if (first7)
      operand8 <= 64'd0;
    else if (pixel7[0])
      operand8 <= read_word7[127:64];
    else
      operand8 <= read_word7[63:0];
  end

  // STAGE 9: ACCUMULATE
  logic                valid9;
  logic [9:0]          pixel9;
  logic                parity9;
  logic                last9;
  logic [63:0]         new_pair;
  logic [63:0]         even_result;
  logic [63:0]         odd_result;
  logic                even_enable;
  logic                odd_enable;
  logic                even_clock;
  logic                odd_clock;

  assign new_pair[31:0] = add_saturate(y_re8, operand8[31:0]);
  assign new_pair[63:32] = add_saturate(y_im8, operand8[63:32]);
  assign even_enable = valid8 & ~pixel8[0];
  assign odd_enable = valid8 & pixel8[0];

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (even_enable),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (odd_enable),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_result <= new_pair;
  end

  always_ff @(posedge odd_clock) begin
    pixel9 <= pixel8;
    parity9 <= parity8;
    last9 <= last8;
    odd_result <= new_pair;
  end

  // ACCUMULATOR PORT
  // Reads leave stage 5 on even pixels and writes leave stage 9 on odd
  // ones. Within a burst the pairs arrive back to back, and the feeder never
  // starts a burst 17 or 19 cycles after the one before, so the two never
  // meet in one cycle.
  assign acc_enable = acc_read | acc_write;
  assign acc_write = valid9;
  assign acc_bank = acc_write ? pixel9[9] : pixel5[9];
  assign acc_address = acc_write ? pixel9[8:1] : pixel5[8:1];
  assign acc_write_data = {odd_result, even_result};

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
    end else begin
      valid1 <= sum_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7;
      valid9 <= odd_enable;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      group_done <= 1'b0;
      pass_done <= 1'b0;
      pass_done_parity <= 1'b0;
      pass_count <= 32'd0;
    end else begin
      group_done <= acc_write & last9 & (&pixel9[3:0]);
      pass_done <= acc_write & (&pixel9);
      pass_done_parity <= parity9;
      if (pass_done)
        pass_count <= pass_count + 32'd1;
    end
  end

`ifndef SYNTHESIS
  // PIPELINE CHECKS
  // The reset synchronizer powers up in any state, so checking starts only
  // after a reset has been seen.
  logic       reset_seen = 1'b0;
  logic       checking;
  logic       order_valid_q;
  logic [9:0] order_pixel_q;

  assign checking = reset_seen & ~rst;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
    order_valid_q <= ~rst & sum_valid;
    order_pixel_q <= sum_pixel;
    if (checking & sum_valid & sum_pixel[0])
      assert (order_valid_q & (order_pixel_q == {sum_pixel[9:1], 1'b0}))
      else $error("post: pixel %0d arrived without pixel %0d just before it", sum_pixel, {sum_pixel[9:1], 1'b0});
    if (checking & order_valid_q & ~order_pixel_q[0])
      assert (sum_valid & (sum_pixel == {order_pixel_q[9:1], 1'b1}))
      else $error("post: pixel %0d was not followed by pixel %0d", order_pixel_q, {order_pixel_q[9:1], 1'b1});
    if (checking)
      assert (~(acc_read & acc_write))
      else $error("post: accumulator read and write in one cycle");
    if (checking & acc_read)
      assert (~(valid6 & (pixel6[9:1] == pixel5[9:1])) & ~(valid7 & (pixel7[9:1] == pixel5[9:1]))
              & ~(valid8 & (pixel8[9:1] == pixel5[9:1])) & ~(valid9 & (pixel9[9:1] == pixel5[9:1])))
      else $error("post: accumulator word %0d read while its write is pending", pixel5[9:1]);
  end
`endif

endmodule
