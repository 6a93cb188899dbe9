// Gridder top level with the streams, the control, the nine SRAMs and the eight tiles.
module idg_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_phase,
  input  logic         axil_rst_n,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic [127:0] s_vis_tdata,
  input  logic         s_vis_tvalid,
  output logic         s_vis_tready,
  input  logic         s_vis_tlast,

  input  logic [127:0] s_scr_tdata,
  input  logic         s_scr_tvalid,
  output logic         s_scr_tready,
  input  logic         s_scr_tlast,

  output logic [127:0] m_sg_tdata,
  output logic         m_sg_tvalid,
  input  logic         m_sg_tready,
  output logic         m_sg_tlast
);

  // CLOCK AND RESETS
  logic       axil_clk;
  logic       core_rst;
  logic       axil_rst;
  (* keep *) logic [7:0] tile_rst_q;   // one copy a tile, placed beside it

  clock_div u_clock_div (
    .clk        (clk),
    .axil_phase (axil_phase),
    .scan_en    (scan_en),
    .axil_clk   (axil_clk)
  );

  sync_reset u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_rst)
  );

  sync_reset u_axil_reset (
    .clk         (axil_clk),
    .rst_n_async (axil_rst_n),
    .rst         (axil_rst)
  );

  // One flop a tile, placed by the flow next to the tile's reset pin.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_reset
    always_ff @(posedge clk) begin
      tile_rst_q[tile] <= core_rst;
    end
  end

  // REGISTERS
  logic        run;
  logic        tbl_req;
  logic        tbl_write;
  logic [8:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_wstrb;
  logic        tbl_done;
  logic        tbl_err;
  logic [31:0] tbl_rdata;
  logic        core_busy;
  logic [1:0]  error_flags;
  logic [1:0]  error_clear;
  logic [31:0] pass_count;
  logic [31:0] subgrid_count;

  axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .axil_rst       (axil_rst),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .run            (run),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_wstrb      (tbl_wstrb),
    .tbl_done       (tbl_done),
    .tbl_err        (tbl_err),
    .tbl_rdata      (tbl_rdata),
    .core_busy      (core_busy),
    .core_reset     (core_rst),
    .error_flags    (error_flags),
    .error_clear    (error_clear),
    .pass_count     (pass_count),
    .subgrid_count  (subgrid_count)
  );

  // VISIBILITY INGRESS
  logic        vis_write_enable;
  logic        vis_write_bank;
  logic [7:0]  vis_write_address;
  logic [79:0] vis_write_data;
  logic [1:0]  vis_full;
  logic [15:0] vis_last_index;
  logic [1:0]  vis_first;
  logic [1:0]  vis_last;
  logic        pass_done;
  logic        pass_done_parity;

  vis_in u_vis_in (
    .clk             (clk),
    .rst             (core_rst),
    .s_vis_tdata     (s_vis_tdata),
    .s_vis_tvalid    (s_vis_tvalid),
    .s_vis_tready    (s_vis_tready),
    .s_vis_tlast     (s_vis_tlast),
    .write_enable    (vis_write_enable),
    .write_bank      (vis_write_bank),
    .write_address   (vis_write_address),
    .write_data      (vis_write_data),
    .bank_full       (vis_full),
    .bank_last_index (vis_last_index),
    .bank_first      (vis_first),
    .bank_last       (vis_last),
    .bank_release    (pass_done),
    .release_parity  (pass_done_parity),
    .header_error    (error_flags[0]),
    .error_clear     (error_clear[0])
  );

  // SCREEN INGRESS
  logic         scr_write_enable;
  logic         scr_write_bank;
  logic         scr_write_station;
  logic [7:0]   scr_write_address;
  logic [127:0] scr_write_data;
  logic [1:0]   scr_full;

  scr_in u_scr_in (
    .clk            (clk),
    .rst            (core_rst),
    .s_scr_tdata    (s_scr_tdata),
    .s_scr_tvalid   (s_scr_tvalid),
    .s_scr_tready   (s_scr_tready),
    .s_scr_tlast    (s_scr_tlast),
    .write_enable   (scr_write_enable),
    .write_bank     (scr_write_bank),
    .write_station  (scr_write_station),
    .write_address  (scr_write_address),
    .write_data     (scr_write_data),
    .bank_full      (scr_full),
    .bank_release   (pass_done),
    .release_parity (pass_done_parity),
    .length_error   (error_flags[1]),
    .error_clear    (error_clear[1])
  );

  // FEEDER
  logic              vis_read_enable;
  logic              vis_read_bank;
  logic [7:0]        vis_read_address;
  logic [127:0]      vis0_rdata;
  logic [127:0]      vis1_rdata;
  logic              nterm_ce;
  logic              nterm_we;
  logic [5:0]        nterm_addr;
  logic [255:0]      nterm_wdata;
  logic [255:0]      nterm_rdata;
  logic [1:0]        pass_first;
  logic [1:0]        pass_last;
  logic [7:0]        drained_groups;

  logic [8:0]        fwd_valid;
  logic [8:0]        fwd_first;
  logic [8:0]        fwd_last;
  logic [8:0][5:0]   fwd_group;
  logic [8:0]        fwd_parity;
  logic [8:0][79:0]  fwd_vis;
  logic [8:0][15:0]  fwd_nterm;
  logic [8:0][3:0]   fwd_nterm_lane;
  logic [8:0]        fwd_nterm_valid;

  feeder u_feeder (
    .clk              (clk),
    .rst              (core_rst),
    .axil_rst         (axil_rst),
    .scan_en          (scan_en),
    .run              (run),
    .vis_full         (vis_full),
    .vis_last_index   (vis_last_index),
    .vis_first        (vis_first),
    .vis_last         (vis_last),
    .scr_full         (scr_full),
    .vis_read_enable  (vis_read_enable),
    .vis_read_bank    (vis_read_bank),
    .vis_read_address (vis_read_address),
    .vis0_read_data   (vis0_rdata[79:0]),
    .vis1_read_data   (vis1_rdata[79:0]),
    .nterm_enable     (nterm_ce),
    .nterm_write      (nterm_we),
    .nterm_address    (nterm_addr),
    .nterm_write_data (nterm_wdata),
    .nterm_read_data  (nterm_rdata),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_wstrb        (tbl_wstrb),
    .tbl_done         (tbl_done),
    .tbl_err          (tbl_err),
    .tbl_rdata        (tbl_rdata),
    .fwd_valid        (fwd_valid[0]),
    .fwd_first        (fwd_first[0]),
    .fwd_last         (fwd_last[0]),
    .fwd_group        (fwd_group[0]),
    .fwd_parity       (fwd_parity[0]),
    .fwd_vis          (fwd_vis[0]),
    .fwd_nterm        (fwd_nterm[0]),
    .fwd_nterm_lane   (fwd_nterm_lane[0]),
    .fwd_nterm_valid  (fwd_nterm_valid[0]),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_done        (pass_done),
    .pass_done_parity (pass_done_parity),
    .drained_groups   (drained_groups),
    .core_busy        (core_busy)
  );

  // TILES
  // The forward chain turns from T3 to T4 at the east end as a plain wire hop.
  logic [8:0]        ret_valid;
  logic [8:0][9:0]   ret_pixel;
  logic [8:0]        ret_parity;
  logic [8:0][39:0]  ret_re;
  logic [8:0][39:0]  ret_im;

  assign ret_valid[0] = 1'b0;
  assign ret_pixel[0] = 10'd0;
  assign ret_parity[0] = 1'b0;
  assign ret_re[0] = 40'd0;
  assign ret_im[0] = 40'd0;

  assign scan_out[19:16] = 4'd0;

  idg_tile u_tile0 (
    .clk                 (clk),
    .rst                 (tile_rst_q[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .tile_id             (3'd0),
    .fwd_in_valid        (fwd_valid[0]),
    .fwd_in_first        (fwd_first[0]),
    .fwd_in_last         (fwd_last[0]),
    .fwd_in_group        (fwd_group[0]),
    .fwd_in_parity       (fwd_parity[0]),
    .fwd_in_vis          (fwd_vis[0]),
    .fwd_in_nterm        (fwd_nterm[0]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[0]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[0]),
    .fwd_out_valid       (fwd_valid[1]),
    .fwd_out_first       (fwd_first[1]),
    .fwd_out_last        (fwd_last[1]),
    .fwd_out_group       (fwd_group[1]),
    .fwd_out_parity      (fwd_parity[1]),
    .fwd_out_vis         (fwd_vis[1]),
    .fwd_out_nterm       (fwd_nterm[1]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[1]),
    .fwd_out_nterm_valid (fwd_nterm_valid[1]),
    .ret_in_valid        (ret_valid[0]),
    .ret_in_pixel        (ret_pixel[0]),
    .ret_in_parity       (ret_parity[0]),
    .ret_in_re           (ret_re[0]),
    .ret_in_im           (ret_im[0]),
    .ret_out_valid       (ret_valid[1]),
    .ret_out_pixel       (ret_pixel[1]),
    .ret_out_parity      (ret_parity[1]),
    .ret_out_re          (ret_re[1]),
    .ret_out_im          (ret_im[1])
  );

  idg_tile u_tile1 (
    .clk                 (clk),
    .rst                 (tile_rst_q[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .tile_id             (3'd1),
    .fwd_in_valid        (fwd_valid[1]),
    .fwd_in_first        (fwd_first[1]),
    .fwd_in_last         (fwd_last[1]),
    .fwd_in_group        (fwd_group[1]),
    .fwd_in_parity       (fwd_parity[1]),
    .fwd_in_vis          (fwd_vis[1]),
    .fwd_in_nterm        (fwd_nterm[1]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[1]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[1]),
    .fwd_out_valid       (fwd_valid[2]),
    .fwd_out_first       (fwd_first[2]),
    .fwd_out_last        (fwd_last[2]),
    .fwd_out_group       (fwd_group[2]),
    .fwd_out_parity      (fwd_parity[2]),
    .fwd_out_vis         (fwd_vis[2]),
    .fwd_out_nterm       (fwd_nterm[2]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[2]),
    .fwd_out_nterm_valid (fwd_nterm_valid[2]),
    .ret_in_valid        (ret_valid[1]),
    .ret_in_pixel        (ret_pixel[1]),
    .ret_in_parity       (ret_parity[1]),
    .ret_in_re           (ret_re[1]),
    .ret_in_im           (ret_im[1]),
    .ret_out_valid       (ret_valid[2]),
    .ret_out_pixel       (ret_pixel[2]),
    .ret_out_parity      (ret_parity[2]),
    .ret_out_re          (ret_re[2]),
    .ret_out_im          (ret_im[2])
  );

  idg_tile u_tile2 (
    .clk                 (clk),
    .rst                 (tile_rst_q[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .tile_id             (3'd2),
    .fwd_in_valid        (fwd_valid[2]),
    .fwd_in_first        (fwd_first[2]),
    .fwd_in_last         (fwd_last[2]),
    .fwd_in_group        (fwd_group[2]),
    .fwd_in_parity       (fwd_parity[2]),
    .fwd_in_vis          (fwd_vis[2]),
    .fwd_in_nterm        (fwd_nterm[2]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[2]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[2]),
    .fwd_out_valid       (fwd_valid[3]),
    .fwd_out_first       (fwd_first[3]),
    .fwd_out_last        (fwd_last[3]),
    .fwd_out_group       (fwd_group[3]),
    .fwd_out_parity      (fwd_parity[3]),
    .fwd_out_vis         (fwd_vis[3]),
    .fwd_out_nterm       (fwd_nterm[3]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[3]),
    .fwd_out_nterm_valid (fwd_nterm_valid[3]),
    .ret_in_valid        (ret_valid[2]),
    .ret_in_pixel        (ret_pixel[2]),
    .ret_in_parity       (ret_parity[2]),
    .ret_in_re           (ret_re[2]),
    .ret_in_im           (ret_im[2]),
    .ret_out_valid       (ret_valid[3]),
    .ret_out_pixel       (ret_pixel[3]),
    .ret_out_parity      (ret_parity[3]),
    .ret_out_re          (ret_re[3]),
    .ret_out_im          (ret_im[3])
  );

  idg_tile u_tile3 (
    .clk                 (clk),
    .rst                 (tile_rst_q[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .tile_id             (3'd3),
    .fwd_in_valid        (fwd_valid[3]),
    .fwd_in_first        (fwd_first[3]),
    .fwd_in_last         (fwd_last[3]),
    .fwd_in_group        (fwd_group[3]),
    .fwd_in_parity       (fwd_parity[3]),
    .fwd_in_vis          (fwd_vis[3]),
    .fwd_in_nterm        (fwd_nterm[3]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[3]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[3]),
    .fwd_out_valid       (fwd_valid[4]),
    .fwd_out_first       (fwd_first[4]),
    .fwd_out_last        (fwd_last[4]),
    .fwd_out_group       (fwd_group[4]),
    .fwd_out_parity      (fwd_parity[4]),
    .fwd_out_vis         (fwd_vis[4]),
    .fwd_out_nterm       (fwd_nterm[4]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[4]),
    .fwd_out_nterm_valid (fwd_nterm_valid[4]),
    .ret_in_valid        (ret_valid[3]),
    .ret_in_pixel        (ret_pixel[3]),
    .ret_in_parity       (ret_parity[3]),
    .ret_in_re           (ret_re[3]),
    .ret_in_im           (ret_im[3]),
    .ret_out_valid       (ret_valid[4]),
    .ret_out_pixel       (ret_pixel[4]),
    .ret_out_parity      (ret_parity[4]),
    .ret_out_re          (ret_re[4]),
    .ret_out_im          (ret_im[4])
  );

  idg_tile u_tile4 (
    .clk                 (clk),
    .rst                 (tile_rst_q[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[9:8]),
    .scan_out            (scan_out[9:8]),
    .tile_id             (3'd4),
    .fwd_in_valid        (fwd_valid[4]),
    .fwd_in_first        (fwd_first[4]),
    .fwd_in_last         (fwd_last[4]),
    .fwd_in_group        (fwd_group[4]),
    .fwd_in_parity       (fwd_parity[4]),
    .fwd_in_vis          (fwd_vis[4]),
    .fwd_in_nterm        (fwd_nterm[4]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[4]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[4]),
    .fwd_out_valid       (fwd_valid[5]),
    .fwd_out_first       (fwd_first[5]),
    .fwd_out_last        (fwd_last[5]),
    .fwd_out_group       (fwd_group[5]),
    .fwd_out_parity      (fwd_parity[5]),
    .fwd_out_vis         (fwd_vis[5]),
    .fwd_out_nterm       (fwd_nterm[5]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[5]),
    .fwd_out_nterm_valid (fwd_nterm_valid[5]),
    .ret_in_valid        (ret_valid[4]),
    .ret_in_pixel        (ret_pixel[4]),
    .ret_in_parity       (ret_parity[4]),
    .ret_in_re           (ret_re[4]),
    .ret_in_im           (ret_im[4]),
    .ret_out_valid       (ret_valid[5]),
    .ret_out_pixel       (ret_pixel[5]),
    .ret_out_parity      (ret_parity[5]),
    .ret_out_re          (ret_re[5]),
    .ret_out_im          (ret_im[5])
  );

  idg_tile u_tile5 (
    .clk                 (clk),
    .rst                 (tile_rst_q[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:10]),
    .scan_out            (scan_out[11:10]),
    .tile_id             (3'd5),
    .fwd_in_valid        (fwd_valid[5]),
    .fwd_in_first        (fwd_first[5]),
    .fwd_in_last         (fwd_last[5]),
    .fwd_in_group        (fwd_group[5]),
    .fwd_in_parity       (fwd_parity[5]),
    .fwd_in_vis          (fwd_vis[5]),
    .fwd_in_nterm        (fwd_nterm[5]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[5]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[5]),
    .fwd_out_valid       (fwd_valid[6]),
    .fwd_out_first       (fwd_first[6]),
    .fwd_out_last        (fwd_last[6]),
    .fwd_out_group       (fwd_group[6]),
    .fwd_out_parity      (fwd_parity[6]),
    .fwd_out_vis         (fwd_vis[6]),
    .fwd_out_nterm       (fwd_nterm[6]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[6]),
    .fwd_out_nterm_valid (fwd_nterm_valid[6]),
    .ret_in_valid        (ret_valid[5]),
    .ret_in_pixel        (ret_pixel[5]),
    .ret_in_parity       (ret_parity[5]),
    .ret_in_re           (ret_re[5]),
    .ret_in_im           (ret_im[5]),
    .ret_out_valid       (ret_valid[6]),
    .ret_out_pixel       (ret_pixel[6]),
    .ret_out_parity      (ret_parity[6]),
    .ret_out_re          (ret_re[6]),
    .ret_out_im          (ret_im[6])
  );

  idg_tile u_tile6 (
    .clk                 (clk),
    .rst                 (tile_rst_q[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[13:12]),
    .scan_out            (scan_out[13:12]),
    .tile_id             (3'd6),
    .fwd_in_valid        (fwd_valid[6]),
    .fwd_in_first        (fwd_first[6]),
    .fwd_in_last         (fwd_last[6]),
    .fwd_in_group        (fwd_group[6]),
    .fwd_in_parity       (fwd_parity[6]),
    .fwd_in_vis          (fwd_vis[6]),
    .fwd_in_nterm        (fwd_nterm[6]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[6]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[6]),
    .fwd_out_valid       (fwd_valid[7]),
    .fwd_out_first       (fwd_first[7]),
    .fwd_out_last        (fwd_last[7]),
    .fwd_out_group       (fwd_group[7]),
    .fwd_out_parity      (fwd_parity[7]),
    .fwd_out_vis         (fwd_vis[7]),
    .fwd_out_nterm       (fwd_nterm[7]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[7]),
    .fwd_out_nterm_valid (fwd_nterm_valid[7]),
    .ret_in_valid        (ret_valid[6]),
    .ret_in_pixel        (ret_pixel[6]),
    .ret_in_parity       (ret_parity[6]),
    .ret_in_re           (ret_re[6]),
    .ret_in_im           (ret_im[6]),
    .ret_out_valid       (ret_valid[7]),
    .ret_out_pixel       (ret_pixel[7]),
    .ret_out_parity      (ret_parity[7]),
    .ret_out_re          (ret_re[7]),
    .ret_out_im          (ret_im[7])
  );

  idg_tile u_tile7 (
    .clk                 (clk),
    .rst                 (tile_rst_q[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:14]),
    .scan_out            (scan_out[15:14]),
    .tile_id             (3'd7),
    .fwd_in_valid        (fwd_valid[7]),
    .fwd_in_first        (fwd_first[7]),
    .fwd_in_last         (fwd_last[7]),
    .fwd_in_group        (fwd_group[7]),
    .fwd_in_parity       (fwd_parity[7]),
    .fwd_in_vis          (fwd_vis[7]),
    .fwd_in_nterm        (fwd_nterm[7]),
    .fwd_in_nterm_lane   (fwd_nterm_lane[7]),
    .fwd_in_nterm_valid  (fwd_nterm_valid[7]),
    .fwd_out_valid       (fwd_valid[8]),
    .fwd_out_first       (fwd_first[8]),
    .fwd_out_last        (fwd_last[8]),
    .fwd_out_group       (fwd_group[8]),
    .fwd_out_parity      (fwd_parity[8]),
    .fwd_out_vis         (fwd_vis[8]),
    .fwd_out_nterm       (fwd_nterm[8]),
    .fwd_out_nterm_lane  (fwd_nterm_lane[8]),
    .fwd_out_nterm_valid (fwd_nterm_valid[8]),
    .ret_in_valid        (ret_valid[7]),
    .ret_in_pixel        (ret_pixel[7]),
    .ret_in_parity       (ret_parity[7]),
    .ret_in_re           (ret_re[7]),
    .ret_in_im           (ret_im[7]),
    .ret_out_valid       (ret_valid[8]),
    .ret_out_pixel       (ret_pixel[8]),
    .ret_out_parity      (ret_parity[8]),
    .ret_out_re          (ret_re[8]),
    .ret_out_im          (ret_im[8])
  );
  // RETURN BUS
  // Two register stages carry the return chain from T7 in the west column
  // to post beside the accumulators, one at each end of the bus.
  logic        ret_west_valid_q;
  logic [9:0]  ret_west_pixel_q;
  logic        ret_west_parity_q;
  logic [39:0] ret_west_re_q;
  logic [39:0] ret_west_im_q;
  logic        ret_post_valid_q;
  logic [9:0]  ret_post_pixel_q;
  logic        ret_post_parity_q;
  logic [39:0] ret_post_re_q;
  logic [39:0] ret_post_im_q;
  logic        ret_west_clock;
  logic        ret_post_clock;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ret_west_valid_q <= 1'b0;
      ret_post_valid_q <= 1'b0;
    end else begin
      ret_west_valid_q <= ret_valid[8];
      ret_post_valid_q <= ret_west_valid_q;
    end
  end

  clock_gate u_ret_west_gate (
    .clk         (clk),
    .enable      (ret_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (ret_west_clock)
  );

  always_ff @(posedge ret_west_clock) begin
    ret_west_pixel_q <= ret_pixel[8];
    ret_west_parity_q <= ret_parity[8];
    ret_west_re_q <= ret_re[8];
    ret_west_im_q <= ret_im[8];
  end

  clock_gate u_ret_post_gate (
    .clk         (clk),
    .enable      (ret_west_valid_q),
    .test_enable (scan_en),
    .gated_clk   (ret_post_clock)
  );

  always_ff @(posedge ret_post_clock) begin
    ret_post_pixel_q <= ret_west_pixel_q;
    ret_post_parity_q <= ret_west_parity_q;
    ret_post_re_q <= ret_west_re_q;
    ret_post_im_q <= ret_west_im_q;
  end

  // POST
  logic         screen_read_enable;
  logic         screen_read_parity;
  logic [7:0]   screen_read_address;
  logic [127:0] scr_p0_rdata;
  logic [127:0] scr_p1_rdata;
  logic [127:0] scr_q0_rdata;
  logic [127:0] scr_q1_rdata;
  logic         post_acc_enable;
  logic         post_acc_write;
  logic         post_acc_bank;
  logic [7:0]   post_acc_address;
  logic [127:0] post_acc_wdata;
  logic [127:0] acc0_rdata;
  logic [127:0] acc1_rdata;
  logic         group_done;

  post u_post (
    .clk                 (clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .sum_valid           (ret_post_valid_q),
    .sum_pixel           (ret_post_pixel_q),
    .sum_parity          (ret_post_parity_q),
    .sum_re              (ret_post_re_q),
    .sum_im              (ret_post_im_q),
    .pass_first          (pass_first),
    .pass_last           (pass_last),
    .screen_read_enable  (screen_read_enable),
    .screen_read_parity  (screen_read_parity),
    .screen_read_address (screen_read_address),
    .screen_p0_data      (scr_p0_rdata),
    .screen_p1_data      (scr_p1_rdata),
    .screen_q0_data      (scr_q0_rdata),
    .screen_q1_data      (scr_q1_rdata),
    .acc_enable          (post_acc_enable),
    .acc_write           (post_acc_write),
    .acc_bank            (post_acc_bank),
    .acc_address         (post_acc_address),
    .acc_write_data      (post_acc_wdata),
    .acc0_read_data      (acc0_rdata),
    .acc1_read_data      (acc1_rdata),
    .group_done          (group_done),
    .pass_done           (pass_done),
    .pass_done_parity    (pass_done_parity),
    .pass_count          (pass_count)
  );

  // DRAIN
  logic       drain_acc_enable;
  logic       drain_acc_bank;
  logic [7:0] drain_acc_address;

  drain u_drain (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .group_done     (group_done),
    .post_enable    (post_acc_enable),
    .post_bank      (post_acc_bank),
    .acc_enable     (drain_acc_enable),
    .acc_bank       (drain_acc_bank),
    .acc_address    (drain_acc_address),
    .acc0_read_data (acc0_rdata),
    .acc1_read_data (acc1_rdata),
    .drained_groups (drained_groups),
    .m_sg_tdata     (m_sg_tdata),
    .m_sg_tvalid    (m_sg_tvalid),
    .m_sg_tready    (m_sg_tready),
    .m_sg_tlast     (m_sg_tlast),
    .subgrid_count  (subgrid_count)
  );

  // VISIBILITY BANKS
  // Ingress writes a bank only while the feeder leaves it alone, so each
  // port needs no arbitration, only a select.
  logic [1:0] vis_write_select;
  logic [1:0] vis_read_select;

  assign vis_write_select = {vis_write_enable & vis_write_bank, vis_write_enable & ~vis_write_bank};
  assign vis_read_select = {vis_read_enable & vis_read_bank, vis_read_enable & ~vis_read_bank};

  sram_256x128 u_vis0 (
    .clk   (clk),
    .ce    (vis_write_select[0] | vis_read_select[0]),
    .we    (vis_write_select[0]),
    .addr  (vis_write_select[0] ? vis_write_address : vis_read_address),
    .wdata ({48'd0, vis_write_data}),
    .rdata (vis0_rdata)
  );

  sram_256x128 u_vis1 (
    .clk   (clk),
    .ce    (vis_write_select[1] | vis_read_select[1]),
    .we    (vis_write_select[1]),
    .addr  (vis_write_select[1] ? vis_write_address : vis_read_address),
    .wdata ({48'd0, vis_write_data}),
    .rdata (vis1_rdata)
  );

  // N-TERM TABLE
  sram_64x256 u_nterm (
    .clk   (clk),
    .ce    (nterm_ce),
    .we    (nterm_we),
    .addr  (nterm_addr),
    .wdata (nterm_wdata),
    .rdata (nterm_rdata)
  );

  // SCREEN BANKS
  logic [1:0] scr_p_write_select;
  logic [1:0] scr_q_write_select;
  logic [1:0] scr_read_select;

  assign scr_p_write_select = {scr_write_enable & ~scr_write_station & scr_write_bank, scr_write_enable & ~scr_write_station & ~scr_write_bank};
  assign scr_q_write_select = {scr_write_enable & scr_write_station & scr_write_bank, scr_write_enable & scr_write_station & ~scr_write_bank};
  assign scr_read_select = {screen_read_enable & screen_read_parity, screen_read_enable & ~screen_read_parity};

  sram_256x128 u_scr_p0 (
    .clk   (clk),
    .ce    (scr_p_write_select[0] | scr_read_select[0]),
    .we    (scr_p_write_select[0]),
    .addr  (scr_p_write_select[0] ? scr_write_address : screen_read_address),
    .wdata (scr_write_data),
    .rdata (scr_p0_rdata)
  );

  sram_256x128 u_scr_p1 (
    .clk   (clk),
    .ce    (scr_p_write_select[1] | scr_read_select[1]),
    .we    (scr_p_write_select[1]),
    .addr  (scr_p_write_select[1] ? scr_write_address : screen_read_address),
    .wdata (scr_write_data),
    .rdata (scr_p1_rdata)
  );

  sram_256x128 u_scr_q0 (
    .clk   (clk),
    .ce    (scr_q_write_select[0] | scr_read_select[0]),
    .we    (scr_q_write_select[0]),
    .addr  (scr_q_write_select[0] ? scr_write_address : screen_read_address),
    .wdata (scr_write_data),
    .rdata (scr_q0_rdata)
  );

  sram_256x128 u_scr_q1 (
    .clk   (clk),
    .ce    (scr_q_write_select[1] | scr_read_select[1]),
    .we    (scr_q_write_select[1]),
    .addr  (scr_q_write_select[1] ? scr_write_address : screen_read_address),
    .wdata (scr_write_data),
    .rdata (scr_q1_rdata)
  );

  // ACCUMULATORS
  // Post has the port whenever it asks, and the drain only asks for a bank
  // that post leaves free in that cycle.
  logic [1:0] post_acc_select;
  logic [1:0] drain_acc_select;

  assign post_acc_select = {post_acc_enable & post_acc_bank, post_acc_enable & ~post_acc_bank};
  assign drain_acc_select = {drain_acc_enable & drain_acc_bank, drain_acc_enable & ~drain_acc_bank};

  sram_256x128 u_acc0 (
    .clk   (clk),
    .ce    (post_acc_select[0] | drain_acc_select[0]),
    .we    (post_acc_select[0] & post_acc_write),
    .addr  (post_acc_select[0] ? post_acc_address : drain_acc_address),
    .wdata (post_acc_wdata),
    .rdata (acc0_rdata)
  );

  sram_256x128 u_acc1 (
    .clk   (clk),
    .ce    (post_acc_select[1] | drain_acc_select[1]),
    .we    (post_acc_select[1] & post_acc_write),
    .addr  (post_acc_select[1] ? post_acc_address : drain_acc_address),
    .wdata (post_acc_wdata),
    .rdata (acc1_rdata)
  );

endmodule
