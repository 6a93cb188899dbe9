// Gridder tile: one forward and one return chain stage around its pixel lanes.
module idg_tile #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [2:0]  tile_id,

  input  logic        fwd_in_valid,
  input  logic        fwd_in_first,
  input  logic        fwd_in_last,
  input  logic [5:0]  fwd_in_group,
  input  logic        fwd_in_parity,
  input  logic [79:0] fwd_in_vis,
  input  logic [15:0] fwd_in_nterm,
  input  logic [3:0]  fwd_in_nterm_lane,
  input  logic        fwd_in_nterm_valid,

  output logic        fwd_out_valid,
  output logic        fwd_out_first,
  output logic        fwd_out_last,
  output logic [5:0]  fwd_out_group,
  output logic        fwd_out_parity,
  output logic [79:0] fwd_out_vis,
  output logic [15:0] fwd_out_nterm,
  output logic [3:0]  fwd_out_nterm_lane,
  output logic        fwd_out_nterm_valid,

  input  logic        ret_in_valid,
  input  logic [9:0]  ret_in_pixel,
  input  logic        ret_in_parity,
  input  logic [39:0] ret_in_re,
  input  logic [39:0] ret_in_im,

  output logic        ret_out_valid,
  output logic [9:0]  ret_out_pixel,
  output logic        ret_out_parity,
  output logic [39:0] ret_out_re,
  output logic [39:0] ret_out_im
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // FORWARD STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_out_valid <= 1'b0;
      fwd_out_nterm_valid <= 1'b0;
    end else begin
      fwd_out_valid <= fwd_in_valid;
      fwd_out_nterm_valid <= fwd_in_nterm_valid;
    end
  end

  always_ff @(posedge clk) begin
    fwd_out_first <= fwd_in_first;
    fwd_out_last <= fwd_in_last;
    fwd_out_group <= fwd_in_group;
    fwd_out_parity <= fwd_in_parity;
    fwd_out_vis <= fwd_in_vis;
    fwd_out_nterm <= fwd_in_nterm;
    fwd_out_nterm_lane <= fwd_in_nterm_lane;
  end

  // LANES
  // The tile number is a static strap. Registering it keeps the pin out of
  // the lanes' multiplier paths.
  logic [2:0]       tile_number;
  logic [LANES-1:0] sum_valid;
  logic [LANES-1:0] sum_taken;
  logic [9:0]       sum_pixel  [LANES];
  logic             sum_parity [LANES];
  logic [39:0]      sum_re     [LANES];
  logic [39:0]      sum_im     [LANES];

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] lane_number;

    assign lane_number = 4'(LANES * tile_number + lane);

    idg_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .lane_number      (lane_number),
      .beat_valid       (fwd_out_valid),
      .beat_first       (fwd_out_first),
      .beat_last        (fwd_out_last),
      .beat_group       (fwd_out_group),
      .beat_parity      (fwd_out_parity),
      .beat_vis         (fwd_out_vis),
      .beat_nterm       (fwd_out_nterm),
      .beat_nterm_lane  (fwd_out_nterm_lane),
      .beat_nterm_valid (fwd_out_nterm_valid),
      .sum_taken        (sum_taken[lane]),
      .sum_valid        (sum_valid[lane]),
      .sum_pixel        (sum_pixel[lane]),
      .sum_parity       (sum_parity[lane]),
      .sum_re           (sum_re[lane]),
      .sum_im           (sum_im[lane])
    );
  end

  // INSERTION
  // Upstream sums always pass. An empty slot takes the lowest waiting lane,
  // which keeps each group in lane order at the end of the chain.
  logic        insert_valid;
  logic [9:0]  insert_pixel;
  logic        insert_parity;
  logic [39:0] insert_re;
  logic [39:0] insert_im;

  always_comb begin
    insert_valid = 1'b0;
    insert_pixel = sum_pixel[0];
    insert_parity = sum_parity[0];
    insert_re = sum_re[0];
    insert_im = sum_im[0];
    sum_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_valid[lane] && !insert_valid) begin
        insert_valid = 1'b1;
        insert_pixel = sum_pixel[lane];
        insert_parity = sum_parity[lane];
        insert_re = sum_re[lane];
        insert_im = sum_im[lane];
        sum_taken[lane] = !ret_in_valid;
      end
    end
  end

  // RETURN STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_out_valid <= 1'b0;
    end else begin
      ret_out_valid <= ret_in_valid || insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_out_pixel <= ret_in_valid ? ret_in_pixel : insert_pixel;
    ret_out_parity <= ret_in_valid ? ret_in_parity : insert_parity;
    ret_out_re <= ret_in_valid ? ret_in_re : insert_re;
    ret_out_im <= ret_in_valid ? ret_in_im : insert_im;
  end

endmodule
