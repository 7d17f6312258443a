module lfsu_top #(
  parameter LANE_FIFO_DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  input  wire [13:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  input  wire [47:0] sensor_data,
  input  wire        sensor_valid,
  input  wire        sensor_sol,
  input  wire        sensor_sof,

  output wire [63:0] fft_data,
  output wire        fft_valid,
  output wire        fft_sof,
  output wire        fft_eol,
  output wire [8:0]  fft_row,
  input  wire        fft_ready,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [19:0] scan_in,
  output wire [19:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 20'd0;

  // resets
  wire rst_sync_n;
  wire prst_sync_n;

  lfsu_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  lfsu_rst_sync u_prst_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_sync_n)
  );

  // sensor port and row tracking
  wire        ctrl_enable;
  wire        ctrl_page_request;
  wire        row_write;
  wire [47:0] port_data;
  wire        port_row_begin;
  wire        port_masked;
  wire        port_write;
  wire [7:0]  port_beat;
  wire [2:0]  port_slot;
  wire        port_frame_begin;
  wire        event_frame_begin;
  wire        event_page;
  wire        event_frame_end;
  wire [9:0]  event_frame_rows;
  wire        event_row_begin;
  wire [8:0]  event_row_index;
  wire        event_row_done;
  wire        event_row_short;
  wire        flag_short_line;
  wire        flag_long_line;
  wire        flag_early_sof;
  wire        flag_extra_row;

  lfsu_sensor_in u_sensor_in (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .sensor_data       (sensor_data),
    .sensor_valid      (sensor_valid),
    .sensor_sol        (sensor_sol),
    .sensor_sof        (sensor_sof),
    .ctrl_enable       (ctrl_enable),
    .ctrl_page_request (ctrl_page_request),
    .row_write         (row_write),
    .port_data         (port_data),
    .port_row_begin    (port_row_begin),
    .port_masked       (port_masked),
    .port_write        (port_write),
    .port_beat         (port_beat),
    .port_slot         (port_slot),
    .port_frame_begin  (port_frame_begin),
    .event_frame_begin (event_frame_begin),
    .event_page        (event_page),
    .event_frame_end   (event_frame_end),
    .event_frame_rows  (event_frame_rows),
    .event_row_begin   (event_row_begin),
    .event_row_index   (event_row_index),
    .event_row_done    (event_row_done),
    .event_row_short   (event_row_short),
    .flag_short_line   (flag_short_line),
    .flag_long_line    (flag_long_line),
    .flag_early_sof    (flag_early_sof),
    .flag_extra_row    (flag_extra_row)
  );

  // black level
  wire [47:0] pix_data;
  wire        pix_valid;
  wire [7:0]  pix_beat;
  wire [2:0]  pix_slot;
  wire        pix_sof;

  lfsu_black u_black (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .port_data        (port_data),
    .port_row_begin   (port_row_begin),
    .port_masked      (port_masked),
    .port_write       (port_write),
    .port_beat        (port_beat),
    .port_slot        (port_slot),
    .port_frame_begin (port_frame_begin),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_beat         (pix_beat),
    .pix_slot         (pix_slot),
    .pix_sof          (pix_sof)
  );

  // row sequencer
  wire        command_start;
  wire [8:0]  command_row;
  wire        command_sof;
  wire        command_page;
  wire        row_started;
  wire        row_read;
  wire        row_finished;
  wire        running;
  wire        page_active;
  wire [3:0]  status_flags;
  wire [15:0] lost_rows;
  wire [15:0] dropped_rows;
  wire [15:0] frame_count;
  wire        clear_lost;
  wire        clear_dropped;
  wire        clear_frames;
  wire [3:0]  clear_flags;

  lfsu_rowseq u_rowseq (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .event_frame_begin (event_frame_begin),
    .event_page        (event_page),
    .event_frame_end   (event_frame_end),
    .event_frame_rows  (event_frame_rows),
    .event_row_begin   (event_row_begin),
    .event_row_index   (event_row_index),
    .event_row_done    (event_row_done),
    .event_row_short   (event_row_short),
    .flag_short_line   (flag_short_line),
    .flag_long_line    (flag_long_line),
    .flag_early_sof    (flag_early_sof),
    .flag_extra_row    (flag_extra_row),
    .row_write         (row_write),
    .command_start     (command_start),
    .command_row       (command_row),
    .command_sof       (command_sof),
    .command_page      (command_page),
    .row_started       (row_started),
    .row_read          (row_read),
    .row_finished      (row_finished),
    .running           (running),
    .page_active       (page_active),
    .status_flags      (status_flags),
    .lost_rows         (lost_rows),
    .dropped_rows      (dropped_rows),
    .frame_count       (frame_count),
    .clear_lost        (clear_lost),
    .clear_dropped     (clear_dropped),
    .clear_frames      (clear_frames),
    .clear_flags       (clear_flags)
  );

  // stations
  wire [191:0] part_pix_data;
  wire [3:0]   part_pix_valid;
  wire [31:0]  part_pix_beat;
  wire [11:0]  part_pix_slot;
  wire [3:0]   part_pix_sof;
  wire [3:0]   part_row_start;
  wire [35:0]  part_row_index;
  wire [3:0]   part_row_sof;
  wire [3:0]   part_row_page;

  lfsu_bcast u_bcast (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_beat       (pix_beat),
    .pix_slot       (pix_slot),
    .pix_sof        (pix_sof),
    .command_start  (command_start),
    .command_row    (command_row),
    .command_sof    (command_sof),
    .command_page   (command_page),
    .part_pix_data  (part_pix_data),
    .part_pix_valid (part_pix_valid),
    .part_pix_beat  (part_pix_beat),
    .part_pix_slot  (part_pix_slot),
    .part_pix_sof   (part_pix_sof),
    .part_row_start (part_row_start),
    .part_row_index (part_row_index),
    .part_row_sof   (part_row_sof),
    .part_row_page  (part_row_page)
  );

  // lanes and FFT port
  wire [63:0] lane_data;
  wire [3:0]  lane_valid;
  wire [3:0]  lane_sof;
  wire [3:0]  lane_eol;
  wire [3:0]  lane_hold;

  lfsu_align #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_align (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_sof       (lane_sof),
    .lane_eol       (lane_eol),
    .lane_hold      (lane_hold),
    .row_push       (command_start),
    .row_push_index (command_row),
    .row_started    (row_started),
    .row_read       (row_read),
    .row_finished   (row_finished),
    .fft_data       (fft_data),
    .fft_valid      (fft_valid),
    .fft_sof        (fft_sof),
    .fft_eol        (fft_eol),
    .fft_row        (fft_row),
    .fft_ready      (fft_ready)
  );

  // APB slave and engine registers
  wire        request;
  wire [11:0] request_address;
  wire [31:0] request_wdata;
  wire        request_write;
  wire        acknowledge;
  wire        busy;
  wire [31:0] response_rdata;
  wire        response_error;

  lfsu_apb u_apb (
    .pclk            (pclk),
    .presetn         (prst_sync_n),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .busy            (busy),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .engine_reset_n  (rst_sync_n)
  );

  wire [39:0]  cfg_addr;
  wire [127:0] cfg_wdata;
  wire [3:0]   cfg_write;
  wire [3:0]   cfg_read;
  wire [127:0] cfg_rdata;
  wire [3:0]   cfg_done;

  lfsu_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_write     (request_write),
    .acknowledge       (acknowledge),
    .busy              (busy),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .ctrl_enable       (ctrl_enable),
    .ctrl_page_request (ctrl_page_request),
    .running           (running),
    .page_active       (page_active),
    .status_flags      (status_flags),
    .lost_rows         (lost_rows),
    .dropped_rows      (dropped_rows),
    .frame_count       (frame_count),
    .clear_lost        (clear_lost),
    .clear_dropped     (clear_dropped),
    .clear_frames      (clear_frames),
    .clear_flags       (clear_flags),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_write         (cfg_write),
    .cfg_read          (cfg_read),
    .cfg_rdata         (cfg_rdata),
    .cfg_done          (cfg_done)
  );

  // partitions: 0 NW, 1 SW, 2 NE, 3 SE
  lfsu_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (),
    .pix_data   (part_pix_data[47:0]),
    .pix_valid  (part_pix_valid[0]),
    .pix_beat   (part_pix_beat[7:0]),
    .pix_slot   (part_pix_slot[2:0]),
    .pix_sof    (part_pix_sof[0]),
    .row_start  (part_row_start[0]),
    .row_index  (part_row_index[8:0]),
    .row_sof    (part_row_sof[0]),
    .row_page   (part_row_page[0]),
    .lane_hold  (lane_hold[0]),
    .lane_data  (lane_data[15:0]),
    .lane_valid (lane_valid[0]),
    .lane_sof   (lane_sof[0]),
    .lane_eol   (lane_eol[0]),
    .cfg_addr   (cfg_addr[9:0]),
    .cfg_wdata  (cfg_wdata[31:0]),
    .cfg_write  (cfg_write[0]),
    .cfg_read   (cfg_read[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .cfg_done   (cfg_done[0])
  );

  lfsu_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (),
    .pix_data   (part_pix_data[95:48]),
    .pix_valid  (part_pix_valid[1]),
    .pix_beat   (part_pix_beat[15:8]),
    .pix_slot   (part_pix_slot[5:3]),
    .pix_sof    (part_pix_sof[1]),
    .row_start  (part_row_start[1]),
    .row_index  (part_row_index[17:9]),
    .row_sof    (part_row_sof[1]),
    .row_page   (part_row_page[1]),
    .lane_hold  (lane_hold[1]),
    .lane_data  (lane_data[31:16]),
    .lane_valid (lane_valid[1]),
    .lane_sof   (lane_sof[1]),
    .lane_eol   (lane_eol[1]),
    .cfg_addr   (cfg_addr[19:10]),
    .cfg_wdata  (cfg_wdata[63:32]),
    .cfg_write  (cfg_write[1]),
    .cfg_read   (cfg_read[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .cfg_done   (cfg_done[1])
  );

  lfsu_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (),
    .pix_data   (part_pix_data[143:96]),
    .pix_valid  (part_pix_valid[2]),
    .pix_beat   (part_pix_beat[23:16]),
    .pix_slot   (part_pix_slot[8:6]),
    .pix_sof    (part_pix_sof[2]),
    .row_start  (part_row_start[2]),
    .row_index  (part_row_index[26:18]),
    .row_sof    (part_row_sof[2]),
    .row_page   (part_row_page[2]),
    .lane_hold  (lane_hold[2]),
    .lane_data  (lane_data[47:32]),
    .lane_valid (lane_valid[2]),
    .lane_sof   (lane_sof[2]),
    .lane_eol   (lane_eol[2]),
    .cfg_addr   (cfg_addr[29:20]),
    .cfg_wdata  (cfg_wdata[95:64]),
    .cfg_write  (cfg_write[2]),
    .cfg_read   (cfg_read[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .cfg_done   (cfg_done[2])
  );

  lfsu_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (),
    .pix_data   (part_pix_data[191:144]),
    .pix_valid  (part_pix_valid[3]),
    .pix_beat   (part_pix_beat[31:24]),
    .pix_slot   (part_pix_slot[11:9]),
    .pix_sof    (part_pix_sof[3]),
    .row_start  (part_row_start[3]),
    .row_index  (part_row_index[35:27]),
    .row_sof    (part_row_sof[3]),
    .row_page   (part_row_page[3]),
    .lane_hold  (lane_hold[3]),
    .lane_data  (lane_data[63:48]),
    .lane_valid (lane_valid[3]),
    .lane_sof   (lane_sof[3]),
    .lane_eol   (lane_eol[3]),
    .cfg_addr   (cfg_addr[39:30]),
    .cfg_wdata  (cfg_wdata[127:96]),
    .cfg_write  (cfg_write[3]),
    .cfg_read   (cfg_read[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .cfg_done   (cfg_done[3])
  );

endmodule
