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
  function automatic logic signed [23:0] round_sum(input logic signed [39:0] value);
    logic signed [27:0] rounded;
    logic               up;
    up = value[12] & ((|value[11:0]) | value[13]);
    rounded = 28'($signed(value[39:13])) + 28'(up);
    if (rounded[27:23] == {5{rounded[27]}})
      round_sum = rounded[23:0];
    else
      round_sum = {rounded[27], {23{~rounded[27]}}};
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

  // STAGE 1: SUM ROUNDING, SCREEN READ
  logic                valid1;
  logic [9:0]          pixel1;
  logic                parity1;
  logic                first1;
  logic                last1;
  logic signed [23:0]  r_re1;
  logic signed [23:0]  r_im1;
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
    r_re1 <= round_sum(sum_re);
    r_im1 <= round_sum(sum_im);
  end

  // STAGE 2: SCREEN LANE SELECT
  logic                valid2;
  logic [9:0]          pixel2;
  logic                parity2;
  logic                first2;
  logic                last2;
  logic signed [23:0]  r_re2;
  logic signed [23:0]  r_im2;
  logic signed [15:0]  sp_re2;
  logic signed [15:0]  sp_im2;
  logic signed [15:0]  sq_re2;
  logic signed [15:0]  sq_im2;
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
    r_re2 <= r_re1;
    r_im2 <= r_im1;
    sp_re2 <= p_lane[15:0];
    sp_im2 <= p_lane[31:16];
    sq_re2 <= q_lane[15:0];
    sq_im2 <= q_lane[31:16];
  end

  // STAGE 3: SCREEN PARTIAL PRODUCTS
  // Each product is split on the second operand into an unsigned low byte
  // and a signed high byte, and the halves are summed in the next stage.
  logic                valid3;
  logic [9:0]          pixel3;
  logic                parity3;
  logic                first3;
  logic                last3;
  logic signed [23:0]  r_re3;
  logic signed [23:0]  r_im3;
  logic signed [23:0]  screen_low3  [4];
  logic signed [23:0]  screen_high3 [4];
  logic                clock3;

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
    screen_low3[0] <= sp_re2 * $signed({1'b0, sq_re2[7:0]});
    screen_low3[1] <= sp_im2 * $signed({1'b0, sq_im2[7:0]});
    screen_low3[2] <= sp_im2 * $signed({1'b0, sq_re2[7:0]});
    screen_low3[3] <= sp_re2 * $signed({1'b0, sq_im2[7:0]});
    screen_high3[0] <= sp_re2 * $signed(sq_re2[15:8]);
    screen_high3[1] <= sp_im2 * $signed(sq_im2[15:8]);
    screen_high3[2] <= sp_im2 * $signed(sq_re2[15:8]);
    screen_high3[3] <= sp_re2 * $signed(sq_im2[15:8]);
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
  logic                clock4;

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
    g_re4 <= ((33'(screen_high3[0]) + 33'(screen_high3[1])) <<< 8) + 33'(screen_low3[0]) + 33'(screen_low3[1]);
    g_im4 <= ((33'(screen_high3[2]) - 33'(screen_high3[3])) <<< 8) + 33'(screen_low3[2]) - 33'(screen_low3[3]);
  end

  // STAGE 5: SCREEN GAIN ROUNDING
  logic                valid5;
  logic [9:0]          pixel5;
  logic                parity5;
  logic                first5;
  logic                last5;
  logic signed [23:0]  r_re5;
  logic signed [23:0]  r_im5;
  logic signed [15:0]  gain_re5;
  logic signed [15:0]  gain_im5;
  logic                clock5;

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
    gain_re5 <= round_gain(g_re4);
    gain_im5 <= round_gain(g_im4);
  end

  // STAGE 6: CORRECTION PARTIAL PRODUCTS
  logic                valid6;
  logic [9:0]          pixel6;
  logic                parity6;
  logic                first6;
  logic                last6;
  logic signed [31:0]  product_low6  [4];
  logic signed [31:0]  product_high6 [4];
  logic                clock6;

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
    product_low6[0] <= r_re5 * $signed({1'b0, gain_re5[7:0]});
    product_low6[1] <= r_im5 * $signed({1'b0, gain_im5[7:0]});
    product_low6[2] <= r_re5 * $signed({1'b0, gain_im5[7:0]});
    product_low6[3] <= r_im5 * $signed({1'b0, gain_re5[7:0]});
    product_high6[0] <= r_re5 * $signed(gain_re5[15:8]);
    product_high6[1] <= r_im5 * $signed(gain_im5[15:8]);
    product_high6[2] <= r_re5 * $signed(gain_im5[15:8]);
    product_high6[3] <= r_im5 * $signed(gain_re5[15:8]);
  end

  // STAGE 7: CORRECTED SUM
  logic                valid7;
  logic [9:0]          pixel7;
  logic                parity7;
  logic                first7;
  logic                last7;
  logic signed [40:0]  y_re7;
  logic signed [40:0]  y_im7;
  logic                clock7;

  clock_gate u_gate7 (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_en),
    .gated_clk   (clock7)
  );

  always_ff @(posedge clock7) begin
    pixel7 <= pixel6;
    parity7 <= parity6;
    first7 <= first6;
    last7 <= last6;
    y_re7 <= ((41'(product_high6[0]) - 41'(product_high6[1])) <<< 8) + 41'(product_low6[0]) - 41'(product_low6[1]);
    y_im7 <= ((41'(product_high6[2]) + 41'(product_high6[3])) <<< 8) + 41'(product_low6[2]) + 41'(product_low6[3]);
  end

  // STAGE 8: OUTPUT ROUNDING, ACCUMULATOR READ
  // The even pixel of a pair reads the accumulator word, so the data is on
  // the macro outputs while that pixel is added in the next cycle.
  logic                valid8;
  logic [9:0]          pixel8;
  logic                parity8;
  logic                first8;
  logic                last8;
  logic signed [31:0]  y_re8;
  logic signed [31:0]  y_im8;
  logic                acc_read;
  logic                clock8;

  assign acc_read = valid7 & ~pixel7[0] & ~first7;

  clock_gate u_gate8 (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (scan_en),
    .gated_clk   (clock8)
  );

  always_ff @(posedge clock8) begin
    pixel8 <= pixel7;
    parity8 <= parity7;
    first8 <= first7;
    last8 <= last7;
    y_re8 <= round_product(y_re7);
    y_im8 <= round_product(y_im7);
  end

  // STAGE 9: ACCUMULATE
  logic                valid9;
  logic [9:0]          pixel9;
  logic                parity9;
  logic                last9;
  logic [127:0]        acc_word;
  logic [63:0]         odd_hold;
  logic [63:0]         acc_pair;
  logic [63:0]         new_pair;
  logic [63:0]         even_result;
  logic [63:0]         odd_result;
  logic                even_enable;
  logic                odd_enable;
  logic                even_clock;
  logic                odd_clock;
  logic                hold_clock;

  assign acc_word = pixel8[9] ? acc1_read_data : acc0_read_data;
  assign acc_pair = pixel8[0] ? odd_hold : acc_word[63:0];
  assign new_pair[31:0] = first8 ? y_re8 : add_saturate(y_re8, acc_pair[31:0]);
  assign new_pair[63:32] = first8 ? y_im8 : add_saturate(y_im8, acc_pair[63:32]);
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

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (even_enable & ~first8),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge even_clock) begin
    even_result <= new_pair;
  end

  always_ff @(posedge hold_clock) begin
    odd_hold <= acc_word[127:64];
  end

  always_ff @(posedge odd_clock) begin
    pixel9 <= pixel8;
    parity9 <= parity8;
    last9 <= last8;
    odd_result <= new_pair;
  end

  // ACCUMULATOR PORT
  assign acc_enable = acc_read | acc_write;
  assign acc_write = valid9;
  assign acc_bank = acc_write ? pixel9[9] : pixel7[9];
  assign acc_address = acc_write ? pixel9[8:1] : pixel7[8:1];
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
  // PAIR ORDER CHECK
  logic       order_valid_q;
  logic [9:0] order_pixel_q;

  always_ff @(posedge clk) begin
    order_valid_q <= ~rst & sum_valid;
    order_pixel_q <= sum_pixel;
    if (~rst & sum_valid & sum_pixel[0])
      assert (order_valid_q & (order_pixel_q == {sum_pixel[9:1], 1'b0}))
      else $error("post: pixel %0d arrived without pixel %0d just before it", sum_pixel, {sum_pixel[9:1], 1'b0});
    if (~rst & order_valid_q & ~order_pixel_q[0])
      assert (sum_valid & (sum_pixel == {order_pixel_q[9:1], 1'b1}))
      else $error("post: pixel %0d was not followed by pixel %0d", order_pixel_q, {order_pixel_q[9:1], 1'b1});
    if (~rst)
      assert (~(acc_read & acc_write))
      else $error("post: accumulator read and write in one cycle");
  end
`endif

endmodule
