module lfsu_pctl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        srst_n,
  input  wire        scan_en,

  input  wire        row_start,
  input  wire [8:0]  row_index,
  input  wire        row_sof,
  input  wire        row_page,
  input  wire        lane_hold,
  output reg  [15:0] lane_data,
  output reg         lane_valid,
  output reg         lane_sof,
  output reg         lane_eol,

  output wire        advance,
  output wire        advance_next,

  output wire        interp_start,
  output wire [8:0]  interp_row,
  output wire        interp_page,
  output wire        interp_buffer,
  input  wire        interp_done,

  output wire        table_req,
  output wire [8:0]  table_addr,

  output reg         t2_valid,
  output reg         t2_odd,
  output reg         t2_buffer,
  output reg  [8:0]  t2_row,
  output reg         t2_sof,
  output reg         t2_eol,

  input  wire        b3_valid,
  input  wire [15:0] b3_sample,
  input  wire        b3_sof,
  input  wire        b3_eol
);

  // port registers
  reg       hold_q;
  reg       start_q;
  reg [8:0] index_q;
  reg       sof_q;
  reg       page_q;

  // the registered SRAM read enables must see the hold one cycle before
  // the stages do, and the stages run on this second copy
  reg       hold_r;

  // The registers that decide the map requests take the synchronous reset,
  // because an asynchronous one could flip the map arbitration while a
  // configuration write is being captured.
  always @(posedge clk) begin
    if (!srst_n) begin
      hold_q <= 1'b0;
      hold_r <= 1'b0;
      start_q <= 1'b0;
    end else begin
      hold_q <= lane_hold;
      hold_r <= hold_q;
      start_q <= row_start;
    end
  end

  always @(posedge clk) begin
    index_q <= row_index;
    sof_q <= row_sof;
    page_q <= row_page;
  end

  assign advance = ~hold_r;
  assign advance_next = ~hold_q;

  // queued command
  reg       queued;
  reg       queued_started;
  reg       queued_ready;
  reg [8:0] queued_row;
  reg       queued_sof;
  reg       queued_page;

  // running row
  reg       running;
  reg [7:0] sample;
  reg       running_buffer;
  reg [8:0] running_row;
  reg       running_sof;
  reg       running_page;

  wire last_sample = (sample == 8'd255);
  wire take = queued & queued_ready & (~running | (advance & last_sample));

  always @(posedge clk) begin
    if (!srst_n) begin
      queued <= 1'b0;
      queued_started <= 1'b0;
      queued_ready <= 1'b0;
    end else if (start_q) begin
      queued <= 1'b1;
      queued_started <= 1'b0;
      queued_ready <= 1'b0;
    end else if (take) begin
      queued <= 1'b0;
    end else begin
      if (interp_start)
        queued_started <= 1'b1;
      if (interp_done)
        queued_ready <= 1'b1;
    end
  end

  wire gclk_queued;

  lfsu_clkgate u_gate_queued (
    .clk     (clk),
    .enable  (start_q),
    .scan_en (scan_en),
    .gclk    (gclk_queued)
  );

  always @(posedge gclk_queued) begin
    queued_row <= index_q;
    queued_sof <= sof_q;
    queued_page <= page_q;
  end

  always @(posedge clk) begin
    if (!srst_n) begin
      running <= 1'b0;
      sample <= 8'd0;
      running_buffer <= 1'b0;
    end else if (take) begin
      running <= 1'b1;
      sample <= 8'd0;
      running_buffer <= ~running_buffer;
    end else if (advance & running) begin
      sample <= sample + 8'd1;
      if (last_sample)
        running <= 1'b0;
    end
  end

  wire gclk_running;

  lfsu_clkgate u_gate_running (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (gclk_running)
  );

  always @(posedge gclk_running) begin
    running_row <= queued_row;
    running_sof <= queued_sof;
    running_page <= queued_page;
  end

  // issue, table and node stages
  reg       s0_valid;
  reg [7:0] s0_count;
  reg       s0_buffer;
  reg [8:0] s0_row;
  reg       s0_page;
  reg       s0_sof;
  reg       s0_eol;
  reg       t1_valid;
  reg       t1_odd;
  reg       t1_buffer;
  reg [8:0] t1_row;
  reg       t1_sof;
  reg       t1_eol;

  wire gclk_valid;
  wire gclk_s0;
  wire gclk_t1;
  wire gclk_t2;

  lfsu_clkgate u_gate_valid (
    .clk     (clk),
    .enable  (advance | ~srst_n),
    .scan_en (scan_en),
    .gclk    (gclk_valid)
  );

  lfsu_clkgate u_gate_s0 (
    .clk     (clk),
    .enable  (advance & running),
    .scan_en (scan_en),
    .gclk    (gclk_s0)
  );

  lfsu_clkgate u_gate_t1 (
    .clk     (clk),
    .enable  (advance & s0_valid),
    .scan_en (scan_en),
    .gclk    (gclk_t1)
  );

  lfsu_clkgate u_gate_t2 (
    .clk     (clk),
    .enable  (advance & t1_valid),
    .scan_en (scan_en),
    .gclk    (gclk_t2)
  );

  always @(posedge gclk_valid) begin
    if (!srst_n) begin
      s0_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      s0_valid <= running;
      t1_valid <= s0_valid;
      t2_valid <= t1_valid;
    end
  end

  always @(posedge gclk_s0) begin
    s0_count <= sample;
    s0_buffer <= running_buffer;
    s0_row <= running_row;
    s0_page <= running_page;
    s0_sof <= running_sof & (sample == 8'd0);
    s0_eol <= last_sample;
  end

  always @(posedge gclk_t1) begin
    t1_odd <= s0_count[0];
    t1_buffer <= s0_buffer;
    t1_row <= s0_row;
    t1_sof <= s0_sof;
    t1_eol <= s0_eol;
  end

  always @(posedge gclk_t2) begin
    t2_odd <= t1_odd;
    t2_buffer <= t1_buffer;
    t2_row <= t1_row;
    t2_sof <= t1_sof;
    t2_eol <= t1_eol;
  end

  // table word m is read once, as even sample 2m leaves the issue stage
  wire       next_valid = advance ? running : s0_valid;
  wire [7:0] next_count = advance ? sample : s0_count;
  wire       next_page = advance ? running_page : s0_page;

  assign table_req = advance_next & next_valid & ~next_count[0];
  assign table_addr = {next_page, 1'b0, next_count[7:1]};

  // node interpolation of the queued row
  wire buffer_busy = (s0_valid & (s0_buffer == ~running_buffer))
                   | (t1_valid & (t1_buffer == ~running_buffer))
                   | (t2_valid & (t2_buffer == ~running_buffer));

  assign interp_start = queued & ~queued_started & ~buffer_busy;
  assign interp_row = queued_row;
  assign interp_page = queued_page;
  assign interp_buffer = ~running_buffer;

  // lane output
  wire gclk_lane;

  lfsu_clkgate u_gate_lane (
    .clk     (clk),
    .enable  (advance & b3_valid),
    .scan_en (scan_en),
    .gclk    (gclk_lane)
  );

  always @(posedge gclk_lane) begin
    lane_data <= b3_sample;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_sof <= 1'b0;
      lane_eol <= 1'b0;
    end else begin
      lane_valid <= advance & b3_valid;
      lane_sof <= advance & b3_valid & b3_sof;
      lane_eol <= advance & b3_valid & b3_eol;
    end
  end

  // Assertions are judged only after this module has seen its reset: a simulation
  // that starts its registers at ones or at random values has no defined state
  // before then. Nothing but the assertions reads this register, so synthesis
  // removes it.
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // row command protocol, once out of reset
  always @(posedge clk) begin
    if (reset_seen && srst_n && start_q)
      assert (!queued || take);
  end

endmodule
