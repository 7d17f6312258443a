module lfsu_align #(
  parameter LANE_FIFO_DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [63:0] lane_data,
  input  wire [3:0]  lane_valid,
  input  wire [3:0]  lane_sof,
  input  wire [3:0]  lane_eol,
  output reg  [3:0]  lane_hold,

  input  wire        row_push,
  input  wire [8:0]  row_push_index,
  output wire        row_started,
  output wire        row_read,
  output wire        row_finished,

  output wire [63:0] fft_data,
  output wire        fft_valid,
  output wire        fft_sof,
  output wire        fft_eol,
  output wire [8:0]  fft_row,
  input  wire        fft_ready
);

  // Samples that can still arrive after the fill test raises the hold: one
  // each for the hold register here, the partition's hold_q and hold_r (its
  // stages stop one cycle after the read enables), its lane register and
  // the lane input register here. Stations are equal for all four
  // partitions, so the lanes have no skew.
  localparam HOLD_LOOP = 5;
  localparam LANE_SKEW = 0;
  localparam HOLD_FREE = HOLD_LOOP + LANE_SKEW + 1;
  localparam [4:0] HOLD_FILL = LANE_FIFO_DEPTH - HOLD_FREE;
  localparam [4:0] LAST_ENTRY = LANE_FIFO_DEPTH - 1;
  localparam [4:0] FULL = LANE_FIFO_DEPTH;

  // Assertions are judged only after this module has seen its reset: a simulation
  // that starts its registers at ones or at random values has no defined state
  // before then. Nothing but the assertions reads this register, so synthesis
  // removes it.
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // lane input registers
  reg [3:0]  in_valid;
  reg [63:0] in_data;
  reg [3:0]  in_sof;
  reg [3:0]  in_eol;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 4'd0;
    else
      in_valid <= lane_valid;
  end

  always @(posedge clk) begin
    in_data <= lane_data;
    in_sof <= lane_sof;
    in_eol <= lane_eol;
  end

  // partition 0 starts a row with its first sample after an eol
  reg lane_between;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_between <= 1'b1;
    else if (in_valid[0])
      lane_between <= in_eol[0];
  end

  assign row_started = in_valid[0] & lane_between;

  // A row has been read from the banks to its last sample once its eol has
  // come back on every lane. The lanes run in lockstep, but each is counted.
  reg [11:0] eol_count;

  assign row_read = (eol_count[2:0] != 3'd0) & (eol_count[5:3] != 3'd0)
                  & (eol_count[8:6] != 3'd0) & (eol_count[11:9] != 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eol_count <= 12'd0;
    else
      eol_count <= {eol_count[11:9] + {2'd0, in_valid[3] & in_eol[3]} - {2'd0, row_read},
                    eol_count[8:6] + {2'd0, in_valid[2] & in_eol[2]} - {2'd0, row_read},
                    eol_count[5:3] + {2'd0, in_valid[1] & in_eol[1]} - {2'd0, row_read},
                    eol_count[2:0] + {2'd0, in_valid[0] & in_eol[0]} - {2'd0, row_read}};
  end

  // lane FIFOs, one write pointer each and a common read pointer
  reg  [4:0] read_pointer;
  wire [19:0] lane_fill;
  wire [3:0] lane_ready;
  wire [71:0] lane_head;
  wire       pop;

  genvar q;
  genvar e;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_lane
      reg  [4:0] write_pointer;
      reg  [4:0] fill;
      wire [18*LANE_FIFO_DEPTH-1:0] entries;

      for (e = 0; e < LANE_FIFO_DEPTH; e = e + 1) begin : g_entry
        reg  [17:0] entry;
        wire        gclk_entry;

        lfsu_clkgate u_gate_entry (
          .clk     (clk),
          .enable  (in_valid[q] & (write_pointer == e)),
          .scan_en (scan_en),
          .gclk    (gclk_entry)
        );

        always @(posedge gclk_entry) begin
          entry <= {in_sof[q], in_eol[q], in_data[16*q +: 16]};
        end

        assign entries[18*e +: 18] = entry;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= 5'd0;
          fill <= 5'd0;
        end else begin
          if (in_valid[q])
            write_pointer <= (write_pointer == LAST_ENTRY) ? 5'd0 : write_pointer + 5'd1;
          fill <= fill + {4'd0, in_valid[q]} - {4'd0, pop};
        end
      end

      assign lane_ready[q] = (fill != 5'd0);
      assign lane_fill[5*q +: 5] = fill;
      assign lane_head[18*q +: 18] = entries[18*read_pointer +: 18];

      always @(posedge clk) begin
        if (reset_seen && rst_n)
          assert (!(in_valid[q] && !pop && fill == FULL));
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_pointer <= 5'd0;
    else if (pop)
      read_pointer <= (read_pointer == LAST_ENTRY) ? 5'd0 : read_pointer + 5'd1;
  end

  // one hold copy for each partition, placed at its pins, and kept apart
  // in synthesis
  wire hold_next = (lane_fill[4:0] > HOLD_FILL) | (lane_fill[9:5] > HOLD_FILL)
                 | (lane_fill[14:10] > HOLD_FILL) | (lane_fill[19:15] > HOLD_FILL);

  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_hold <= 4'd0;
    else
      lane_hold <= {4{hold_next}};
  end

  // row index FIFO, one entry per spectrum in flight. The pointer moves one
  // cycle after the eol beat leaves the lanes, which keeps the lane read
  // multiplexer off the pointer, and the beat behind it looks one entry ahead.
  reg [8:0] row_entry [0:3];
  reg [1:0] row_head;
  reg [1:0] row_tail;
  reg       row_turn;

  wire [1:0] row_pick = row_head + {1'b0, row_turn};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_head <= 2'd0;
      row_tail <= 2'd0;
      row_turn <= 1'b0;
    end else begin
      if (row_push)
        row_tail <= row_tail + 2'd1;
      row_head <= row_pick;
      row_turn <= pop & lane_head[16];
    end
  end

  always @(posedge clk) begin
    if (row_push)
      row_entry[row_tail] <= row_push_index;
  end

  // Output stage. fft_ready goes only into ready_q. The beat shown in the
  // last cycle sits in shown_*, its successor in next_*, and the port shows
  // the successor once ready_q says the last beat was taken.
  reg        ready_q;
  reg        shown_valid;
  reg [63:0] shown_data;
  reg        shown_sof;
  reg        shown_eol;
  reg [8:0]  shown_row;
  reg        next_valid;
  reg [63:0] next_data;
  reg        next_sof;
  reg        next_eol;
  reg [8:0]  next_row;

  wire advance = ~shown_valid | ready_q;

  assign pop = (&lane_ready) & (advance | ~next_valid);

  assign fft_valid = advance ? next_valid : shown_valid;
  assign fft_data = advance ? next_data : shown_data;
  // the marks have no reset, so they are shown only with a valid beat
  assign fft_sof = advance ? next_valid & next_sof : shown_valid & shown_sof;
  assign fft_eol = advance ? next_valid & next_eol : shown_valid & shown_eol;
  assign fft_row = advance ? next_row : shown_row;

  assign row_finished = shown_valid & shown_eol & ready_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      ready_q <= fft_ready;
      shown_valid <= fft_valid;
      if (advance | ~next_valid)
        next_valid <= pop;
    end
  end

  wire gclk_shown;
  wire gclk_next;

  lfsu_clkgate u_gate_shown (
    .clk     (clk),
    .enable  (advance & next_valid),
    .scan_en (scan_en),
    .gclk    (gclk_shown)
  );

  lfsu_clkgate u_gate_next (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (gclk_next)
  );

  always @(posedge gclk_shown) begin
    shown_data <= next_data;
    shown_sof <= next_sof;
    shown_eol <= next_eol;
    shown_row <= next_row;
  end

  always @(posedge gclk_next) begin
    next_data <= {lane_head[69:54], lane_head[51:36], lane_head[33:18], lane_head[15:0]};
    next_sof <= lane_head[17];
    next_eol <= lane_head[16];
    next_row <= row_entry[row_pick];
  end

  // the lanes run in lockstep, so their marks agree
  always @(posedge clk) begin
    if (reset_seen && rst_n && pop) begin
      assert (lane_head[17] == lane_head[35] && lane_head[35] == lane_head[53] && lane_head[53] == lane_head[71]);
      assert (lane_head[16] == lane_head[34] && lane_head[34] == lane_head[52] && lane_head[52] == lane_head[70]);
    end
  end

endmodule
