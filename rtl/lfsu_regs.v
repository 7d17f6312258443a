module lfsu_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         request,
  input  wire [11:0]  request_address,
  input  wire [31:0]  request_wdata,
  input  wire         request_write,
  output reg          acknowledge,
  output reg          busy,
  output reg  [31:0]  response_rdata,
  output reg          response_error,

  output reg          ctrl_enable,
  output reg          ctrl_page_request,
  input  wire         running,
  input  wire         page_active,
  input  wire [3:0]   status_flags,
  input  wire [15:0]  lost_rows,
  input  wire [15:0]  dropped_rows,
  input  wire [15:0]  frame_count,
  output reg          clear_lost,
  output reg          clear_dropped,
  output reg          clear_frames,
  output reg  [3:0]   clear_flags,

  output wire [39:0]  cfg_addr,
  output wire [127:0] cfg_wdata,
  output wire [3:0]   cfg_write,
  output wire [3:0]   cfg_read,
  input  wire [127:0] cfg_rdata,
  input  wire [3:0]   cfg_done
);

  wire request_sync;
  wire srst_n;

  // The handshake decides when the configuration bus is loaded, so it is
  // reset synchronously too. The request synchronizer has no reset: the
  // sequence below waits in RELEASE until it has refilled.
  lfsu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // the configuration bus feeds the map write path, so it takes a reset
  // that is synchronous in assertion as well
  lfsu_sync u_srst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (srst_n)
  );

  localparam RELEASE = 2'd0;
  localparam IDLE = 2'd1;
  localparam EXECUTE = 2'd2;
  localparam PARTITION = 2'd3;

  reg [1:0] state;
  reg [1:0] settle;

  // request held in the clk domain
  reg [11:0] held_address;
  reg [31:0] held_wdata;
  reg        held_write;

  wire accept = (state == IDLE) & request_sync;
  wire gclk_held;

  lfsu_clkgate u_gate_held (
    .clk     (clk),
    .enable  (accept | ~srst_n),
    .scan_en (scan_en),
    .gclk    (gclk_held)
  );

  always @(posedge gclk_held) begin
    if (!srst_n) begin
      held_address <= 12'd0;
      held_wdata <= 32'd0;
      held_write <= 1'b0;
    end else begin
      held_address <= request_address;
      held_wdata <= request_wdata;
      held_write <= request_write;
    end
  end

  // address decode, word addresses
  wire       engine_space = (held_address[11:6] == 6'd0);
  wire [5:0] engine_offset = held_address[5:0];
  wire       engine_hit = engine_space & (engine_offset <= 6'd4);
  wire       register_hit = (held_address[11:8] == 4'b0100) & (held_address[5:1] == 5'd0);
  wire       map_hit = held_address[11];
  wire       partition_hit = register_hit | map_hit;
  wire [1:0] target = map_hit ? held_address[10:9] : held_address[7:6];
  wire [9:0] target_addr = map_hit ? {1'b0, held_address[8:0]} : {4'b1000, held_address[5:0]};

  reg [31:0] engine_rdata;

  always @(*) begin
    case (engine_offset[2:0])
      3'd0:    engine_rdata = {23'd0, ctrl_page_request, 7'd0, ctrl_enable};
      3'd1:    engine_rdata = {12'd0, status_flags, 7'd0, page_active, 7'd0, running};
      3'd2:    engine_rdata = {16'd0, lost_rows};
      3'd3:    engine_rdata = {16'd0, dropped_rows};
      default: engine_rdata = {16'd0, frame_count};
    endcase
  end

  // partition answers, registered at the pins
  reg  [3:0]   done_q;
  wire [127:0] part_rdata;

  always @(posedge clk) begin
    if (!srst_n)
      done_q <= 4'd0;
    else
      done_q <= cfg_done;
  end

  // handshake and access sequence
  wire execute = (state == EXECUTE);
  wire engine_done = execute & ~partition_hit;
  wire partition_done = (state == PARTITION) & done_q[target];
  wire settled = (settle == 2'd3);

  // The response takes no reset. The pclk side may already have seen
  // acknowledge when srst_n clears it, and then reads the response on its
  // next edge, so the response must stay as it was.
  always @(posedge clk) begin
    if (!srst_n) begin
      state <= RELEASE;
      settle <= 2'd0;
      busy <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (!settled)
        settle <= settle + 2'd1;

      case (state)
        // A request already high when the clk side left reset was raised
        // before that reset. It is answered with an error and not served.
        RELEASE: begin
          if (settled) begin
            if (!request_sync) begin
              acknowledge <= 1'b0;
              busy <= 1'b0;
              state <= IDLE;
            end else if (!acknowledge) begin
              acknowledge <= 1'b1;
              response_rdata <= 32'd0;
              response_error <= 1'b1;
            end
          end
        end
        IDLE: begin
          if (request_sync) begin
            busy <= 1'b1;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (partition_hit)
            state <= PARTITION;
        end
        default: begin
        end
      endcase

      if (engine_done) begin
        acknowledge <= request_sync;
        response_rdata <= (engine_hit & ~held_write) ? engine_rdata : 32'd0;
        response_error <= ~engine_hit;
        state <= RELEASE;
      end

      if (partition_done) begin
        acknowledge <= request_sync;
        response_rdata <= held_write ? 32'd0 : part_rdata[32*target +: 32];
        response_error <= 1'b0;
        state <= RELEASE;
      end
    end
  end

  // engine registers
  wire engine_write = engine_done & engine_hit & held_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_page_request <= 1'b0;
      clear_lost <= 1'b0;
      clear_dropped <= 1'b0;
      clear_frames <= 1'b0;
      clear_flags <= 4'd0;
    end else begin
      if (engine_write && engine_offset == 6'd0) begin
        ctrl_enable <= held_wdata[0];
        ctrl_page_request <= held_wdata[8];
      end
      clear_flags <= (engine_write && engine_offset == 6'd1) ? held_wdata[19:16] : 4'd0;
      clear_lost <= engine_write & (engine_offset == 6'd2);
      clear_dropped <= engine_write & (engine_offset == 6'd3);
      clear_frames <= engine_write & (engine_offset == 6'd4);
    end
  end

  // configuration bus, one register set at the pins of each partition
  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_part
      reg  [9:0]  addr_q;
      reg  [31:0] wdata_q;
      reg         write_q;
      reg         read_q;
      reg  [31:0] rdata_q;
      wire        load = execute & partition_hit & (target == q);
      wire        gclk_request;
      wire        gclk_answer;

      lfsu_clkgate u_gate_request (
        .clk     (clk),
        .enable  (load | ~srst_n),
        .scan_en (scan_en),
        .gclk    (gclk_request)
      );

      always @(posedge gclk_request) begin
        if (!srst_n) begin
          addr_q <= 10'd0;
          wdata_q <= 32'd0;
        end else begin
          addr_q <= target_addr;
          wdata_q <= held_wdata;
        end
      end

      always @(posedge clk) begin
        if (!srst_n) begin
          write_q <= 1'b0;
          read_q <= 1'b0;
        end else begin
          write_q <= load & held_write;
          read_q <= load & ~held_write;
        end
      end

      lfsu_clkgate u_gate_answer (
        .clk     (clk),
        .enable  (cfg_done[q]),
        .scan_en (scan_en),
        .gclk    (gclk_answer)
      );

      always @(posedge gclk_answer) begin
        rdata_q <= cfg_rdata[32*q +: 32];
      end

      assign cfg_addr[10*q +: 10] = addr_q;
      assign cfg_wdata[32*q +: 32] = wdata_q;
      assign cfg_write[q] = write_q;
      assign cfg_read[q] = read_q;
      assign part_rdata[32*q +: 32] = rdata_q;
    end
  endgenerate

endmodule
