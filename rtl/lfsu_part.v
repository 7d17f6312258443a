module lfsu_part (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  input  wire [47:0] pix_data,
  input  wire        pix_valid,
  input  wire [7:0]  pix_beat,
  input  wire [2:0]  pix_slot,
  input  wire        pix_sof,

  input  wire        row_start,
  input  wire [8:0]  row_index,
  input  wire        row_sof,
  input  wire        row_page,

  input  wire        lane_hold,
  output wire [15:0] lane_data,
  output wire        lane_valid,
  output wire        lane_sof,
  output wire        lane_eol,

  input  wire [9:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  input  wire        cfg_write,
  input  wire        cfg_read,
  output wire [31:0] cfg_rdata,
  output wire        cfg_done
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // resets
  wire rst_sync_n;
  wire srst_n;

  lfsu_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // SRAM enables and the map write path take a reset that is synchronous
  // in assertion as well, so no SRAM input moves inside its hold window.
  // It is taken from the pin to release on the same edge as rst_sync_n.
  lfsu_sync u_srst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (srst_n)
  );

  // write side
  wire        base_write;
  wire [7:0]  base_wdata;
  wire [7:0]  base_pending;
  wire [7:0]  base_active;
  wire        wr_en_p0;
  wire        wr_en_p1;
  wire [8:0]  wr_addr;
  wire [23:0] wr_data_e0;
  wire [23:0] wr_data_e1;

  lfsu_wrctl u_wrctl (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_beat     (pix_beat),
    .pix_slot     (pix_slot),
    .pix_sof      (pix_sof),
    .base_write   (base_write),
    .base_wdata   (base_wdata),
    .base_pending (base_pending),
    .base_active  (base_active),
    .wr_en_p0     (wr_en_p0),
    .wr_en_p1     (wr_en_p1),
    .wr_addr      (wr_addr),
    .wr_data_e0   (wr_data_e0),
    .wr_data_e1   (wr_data_e1)
  );

  // banks
  wire        rd_en_p0e0;
  wire        rd_en_p0e1;
  wire        rd_en_p1e0;
  wire        rd_en_p1e1;
  wire [8:0]  rd_addr_p0e0;
  wire [8:0]  rd_addr_p0e1;
  wire [8:0]  rd_addr_p1e0;
  wire [8:0]  rd_addr_p1e1;
  wire [31:0] rd_data_p0e0;
  wire [31:0] rd_data_p0e1;
  wire [31:0] rd_data_p1e0;
  wire [31:0] rd_data_p1e1;

  lfsu_bank_ram u_bank_p0e0 (
    .clk     (clk),
    .wr_en   (wr_en_p0),
    .wr_addr (wr_addr),
    .wr_data ({8'd0, wr_data_e0}),
    .rd_en   (rd_en_p0e0),
    .rd_addr (rd_addr_p0e0),
    .rd_data (rd_data_p0e0)
  );

  lfsu_bank_ram u_bank_p0e1 (
    .clk     (clk),
    .wr_en   (wr_en_p0),
    .wr_addr (wr_addr),
    .wr_data ({8'd0, wr_data_e1}),
    .rd_en   (rd_en_p0e1),
    .rd_addr (rd_addr_p0e1),
    .rd_data (rd_data_p0e1)
  );

  lfsu_bank_ram u_bank_p1e0 (
    .clk     (clk),
    .wr_en   (wr_en_p1),
    .wr_addr (wr_addr),
    .wr_data ({8'd0, wr_data_e0}),
    .rd_en   (rd_en_p1e0),
    .rd_addr (rd_addr_p1e0),
    .rd_data (rd_data_p1e0)
  );

  lfsu_bank_ram u_bank_p1e1 (
    .clk     (clk),
    .wr_en   (wr_en_p1),
    .wr_addr (wr_addr),
    .wr_data ({8'd0, wr_data_e1}),
    .rd_en   (rd_en_p1e1),
    .rd_addr (rd_addr_p1e1),
    .rd_data (rd_data_p1e1)
  );

  // Assertions are judged only after this module has seen its reset: a simulation
  // that starts its registers at ones or at random values has no defined state
  // before then. Nothing but the assertions reads this register, so synthesis
  // removes it.
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The banks have no collision handling and their model would hide one. The check waits for
  // the synchronous reset, because the enables are unknown before it.
  always @(posedge clk) begin
    if (reset_seen && srst_n && wr_en_p0 && rd_en_p0e0)
      assert (wr_addr != rd_addr_p0e0);
    if (reset_seen && srst_n && wr_en_p0 && rd_en_p0e1)
      assert (wr_addr != rd_addr_p0e1);
    if (reset_seen && srst_n && wr_en_p1 && rd_en_p1e0)
      assert (wr_addr != rd_addr_p1e0);
    if (reset_seen && srst_n && wr_en_p1 && rd_en_p1e1)
      assert (wr_addr != rd_addr_p1e1);
  end

  // map
  wire        map_en;
  wire        map_wr;
  wire [8:0]  map_addr;
  wire [31:0] map_wdata;
  wire [31:0] map_rdata;
  wire        table_req;
  wire [8:0]  table_addr;
  wire [31:0] table_word;
  wire        grid_req;
  wire [8:0]  grid_addr;
  wire        grid_grant;
  wire [31:0] grid_word;
  wire        grid_word_valid;

  lfsu_map_ram u_map (
    .clk     (clk),
    .en      (map_en),
    .wr      (map_wr),
    .addr    (map_addr),
    .wr_data (map_wdata),
    .rd_data (map_rdata)
  );

  lfsu_mapsched u_mapsched (
    .clk             (clk),
    .srst_n          (srst_n),
    .scan_en         (scan_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_rdata       (cfg_rdata),
    .cfg_done        (cfg_done),
    .base_write      (base_write),
    .base_wdata      (base_wdata),
    .base_pending    (base_pending),
    .base_active     (base_active),
    .table_req       (table_req),
    .table_addr      (table_addr),
    .table_word      (table_word),
    .grid_req        (grid_req),
    .grid_addr       (grid_addr),
    .grid_grant      (grid_grant),
    .grid_word       (grid_word),
    .grid_word_valid (grid_word_valid),
    .map_en          (map_en),
    .map_wr          (map_wr),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_rdata       (map_rdata)
  );

  // row control
  wire        advance;
  wire        advance_next;
  wire        interp_start;
  wire [8:0]  interp_row;
  wire        interp_page;
  wire        interp_buffer;
  wire        interp_done;
  wire        t2_valid;
  wire        t2_odd;
  wire        t2_buffer;
  wire [8:0]  t2_row;
  wire        t2_sof;
  wire        t2_eol;
  wire        b3_valid;
  wire [15:0] b3_sample;
  wire        b3_sof;
  wire        b3_eol;

  lfsu_pctl u_pctl (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .srst_n        (srst_n),
    .scan_en       (scan_en),
    .row_start     (row_start),
    .row_index     (row_index),
    .row_sof       (row_sof),
    .row_page      (row_page),
    .lane_hold     (lane_hold),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_sof      (lane_sof),
    .lane_eol      (lane_eol),
    .advance       (advance),
    .advance_next  (advance_next),
    .interp_start  (interp_start),
    .interp_row    (interp_row),
    .interp_page   (interp_page),
    .interp_buffer (interp_buffer),
    .interp_done   (interp_done),
    .table_req     (table_req),
    .table_addr    (table_addr),
    .t2_valid      (t2_valid),
    .t2_odd        (t2_odd),
    .t2_buffer     (t2_buffer),
    .t2_row        (t2_row),
    .t2_sof        (t2_sof),
    .t2_eol        (t2_eol),
    .b3_valid      (b3_valid),
    .b3_sample     (b3_sample),
    .b3_sof        (b3_sof),
    .b3_eol        (b3_eol)
  );

  // row interpolation of the grid
  wire [575:0] nodes;

  lfsu_rowinterp u_rowinterp (
    .clk             (clk),
    .srst_n          (srst_n),
    .scan_en         (scan_en),
    .start           (interp_start),
    .row             (interp_row),
    .page            (interp_page),
    .buffer          (interp_buffer),
    .done            (interp_done),
    .grid_req        (grid_req),
    .grid_addr       (grid_addr),
    .grid_grant      (grid_grant),
    .grid_word       (grid_word),
    .grid_word_valid (grid_word_valid),
    .nodes           (nodes)
  );

  // sample pipeline
  wire       c4_valid;
  wire [8:0] c4_x0;
  wire [6:0] c4_wx;
  wire [8:0] c4_y0;
  wire [6:0] c4_wy;
  wire       c4_sof;
  wire       c4_eol;

  lfsu_coord u_coord (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .t2_valid   (t2_valid),
    .t2_odd     (t2_odd),
    .t2_buffer  (t2_buffer),
    .t2_row     (t2_row),
    .t2_sof     (t2_sof),
    .t2_eol     (t2_eol),
    .table_word (table_word),
    .nodes      (nodes),
    .c4_valid   (c4_valid),
    .c4_x0      (c4_x0),
    .c4_wx      (c4_wx),
    .c4_y0      (c4_y0),
    .c4_wy      (c4_wy),
    .c4_sof     (c4_sof),
    .c4_eol     (c4_eol)
  );

  wire        g3_valid;
  wire [11:0] g3_p00;
  wire [11:0] g3_p10;
  wire [11:0] g3_p01;
  wire [11:0] g3_p11;
  wire [6:0]  g3_wx;
  wire [6:0]  g3_wy;
  wire        g3_sof;
  wire        g3_eol;

  lfsu_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .advance_next (advance_next),
    .c4_valid     (c4_valid),
    .c4_x0        (c4_x0),
    .c4_wx        (c4_wx),
    .c4_y0        (c4_y0),
    .c4_wy        (c4_wy),
    .c4_sof       (c4_sof),
    .c4_eol       (c4_eol),
    .rd_en_p0e0   (rd_en_p0e0),
    .rd_en_p0e1   (rd_en_p0e1),
    .rd_en_p1e0   (rd_en_p1e0),
    .rd_en_p1e1   (rd_en_p1e1),
    .rd_addr_p0e0 (rd_addr_p0e0),
    .rd_addr_p0e1 (rd_addr_p0e1),
    .rd_addr_p1e0 (rd_addr_p1e0),
    .rd_addr_p1e1 (rd_addr_p1e1),
    .rd_data_p0e0 (rd_data_p0e0),
    .rd_data_p0e1 (rd_data_p0e1),
    .rd_data_p1e0 (rd_data_p1e0),
    .rd_data_p1e1 (rd_data_p1e1),
    .g3_valid     (g3_valid),
    .g3_p00       (g3_p00),
    .g3_p10       (g3_p10),
    .g3_p01       (g3_p01),
    .g3_p11       (g3_p11),
    .g3_wx        (g3_wx),
    .g3_wy        (g3_wy),
    .g3_sof       (g3_sof),
    .g3_eol       (g3_eol)
  );

  lfsu_bilerp u_bilerp (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .g3_valid  (g3_valid),
    .g3_p00    (g3_p00),
    .g3_p10    (g3_p10),
    .g3_p01    (g3_p01),
    .g3_p11    (g3_p11),
    .g3_wx     (g3_wx),
    .g3_wy     (g3_wy),
    .g3_sof    (g3_sof),
    .g3_eol    (g3_eol),
    .b3_valid  (b3_valid),
    .b3_sample (b3_sample),
    .b3_sof    (b3_sof),
    .b3_eol    (b3_eol)
  );

endmodule
