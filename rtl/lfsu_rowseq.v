module lfsu_rowseq (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        event_frame_begin,
  input  wire        event_page,
  input  wire        event_frame_end,
  input  wire [9:0]  event_frame_rows,
  input  wire        event_row_begin,
  input  wire [8:0]  event_row_index,
  input  wire        event_row_done,
  input  wire        event_row_short,

  input  wire        flag_short_line,
  input  wire        flag_long_line,
  input  wire        flag_early_sof,
  input  wire        flag_extra_row,

  output reg         row_write,

  output reg         command_start,
  output reg  [8:0]  command_row,
  output reg         command_sof,
  output reg         command_page,

  input  wire        row_started,
  input  wire        row_read,
  input  wire        row_finished,

  output wire        running,
  output reg         page_active,
  output reg  [3:0]  status_flags,
  output reg  [15:0] lost_rows,
  output reg  [15:0] dropped_rows,
  output reg  [15:0] frame_count,

  input  wire        clear_lost,
  input  wire        clear_dropped,
  input  wire        clear_frames,
  input  wire [3:0]  clear_flags
);

  // Frames carry a 4-bit tag and compare modulo 16, from the sequencer's
  // frame to the sensor's. At a frame start, the sensor's last frame keeps
  // its tag if the sequencer is on it or if one of its output rows can still
  // be sent. Otherwise it is dropped whole and the new frame takes over its
  // tag. Each frame between the two ends then holds slots of its own until
  // the sequencer reaches it, so at most ten frames are live.
  reg [15:0] frame_page;
  reg [15:0] frame_cut;
  reg [9:0]  frame_rows [0:15];

  reg [3:0] write_frame;
  reg [3:0] seq_frame;
  reg [8:0] seq_row;

  wire [3:0] next_frame = write_frame + 4'd1;
  wire [3:0] frame_span = write_frame - seq_frame;
  wire       seq_idle = (frame_span == 4'd15);

  // ring slots: tag of the row held and whether it is complete
  reg [3:0] slot_frame [0:7];
  reg [5:0] slot_row [0:7];
  reg [7:0] slot_present;

  // A row completed in the last cycle is marked present in the next one.
  // The tests below count it as present already.
  reg       check_done;
  reg [2:0] written_slot;

  integer   slot;
  reg [7:0] slot_complete;

  always @(*) begin
    slot_complete = slot_present;
    if (check_done & row_write)
      slot_complete[written_slot] = 1'b1;
  end

  // Output rows that can still be sent. A frame that has ended gets no more
  // rows, so its output row r can be sent only if every source row from r-2
  // to r+2 (within 0 to 511) is complete in the ring. Each slot is judged as
  // the centre row r of such a window.
  integer   centre;
  integer   offset;
  reg [7:0] slot_sendable;
  reg [2:0] window_slot;
  reg [6:0] window_high;

  always @(*) begin
    for (centre = 0; centre < 8; centre = centre + 1) begin
      slot_sendable[centre] = slot_complete[centre];
      for (offset = 0; offset < 5; offset = offset + 1) begin
        window_slot = centre[2:0] + offset[2:0] - 3'd2;
        // bits 8 to 3 of the source row, and bit 6 set below row 0 or above 511
        if (centre + offset < 2)
          window_high = {1'b0, slot_row[centre]} - 7'd1;
        else if (centre + offset > 9)
          window_high = {1'b0, slot_row[centre]} + 7'd1;
        else
          window_high = {1'b0, slot_row[centre]};
        if (offset != 2 && !window_high[6]
            && !(slot_complete[window_slot] && slot_frame[window_slot] == slot_frame[centre]
                 && slot_row[window_slot] == window_high[5:0]))
          slot_sendable[centre] = 1'b0;
      end
    end
  end

  // frame start: take over the tag of a sensor frame that the sequencer has
  // not reached and that has no output row that can be sent
  reg write_live;

  always @(*) begin
    write_live = 1'b0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (slot_sendable[slot] && slot_frame[slot] == write_frame)
        write_live = 1'b1;
    end
  end

  wire       frame_reuse = event_frame_begin & ~seq_idle & (frame_span != 4'd0) & ~write_live;
  wire [3:0] begin_frame = frame_reuse ? write_frame : next_frame;

  // rows issued and not yet finished, oldest first. The newest read_count of
  // them have not yet been read from the banks to their last sample.
  reg [3:0] flight_frame [0:3];
  reg [8:0] flight_row [0:3];
  reg [1:0] flight_head;
  reg [2:0] flight_count;
  reg [2:0] read_count;

  // lost-row test, first step: look up the slot that the new row would take
  // and the output rows that may still need the row held there. Row numbers
  // in this test carry an offset of 3, so that they never go negative.
  wire [2:0] begin_slot = event_row_index[2:0];
  wire [3:0] held_frame = slot_frame[begin_slot];
  wire [8:0] held_row = {slot_row[begin_slot], begin_slot};
  wire       held_stale = event_frame_begin & (held_frame == begin_frame);
  // A frame that ends in this cycle, or that a frame start while ENABLE was 0
  // has ended (write_ended), has all its rows already. A frame still under
  // way may get the rest of the window, so each output row from
  // held_row - 2 to held_row + 2 counts as needing the held row.
  reg        write_ended;
  wire       held_ended = (held_frame != write_frame) | event_frame_end | write_ended;
  wire [9:0] held_near = {1'b0, held_row} + 10'd1;
  wire [9:0] held_reach = {1'b0, held_row} + 10'd5;
  wire [9:0] open_low = (held_row < 9'd2) ? 10'd3 : held_near;
  wire [9:0] open_last = (held_row > 9'd509) ? 10'd514 : held_reach;

  // of an ended frame, only the output rows that can still be sent: the
  // window centred on output row held_row - 2 + j, for j from 0 to 4
  integer    place;
  reg [4:0]  held_send;
  reg [2:0]  send_slot;
  reg [9:0]  send_row;
  reg [9:0]  ended_last;

  always @(*) begin
    ended_last = 10'd0;
    for (place = 0; place < 5; place = place + 1) begin
      send_slot = begin_slot + place[2:0] - 3'd2;
      send_row = {1'b0, held_row} + place[9:0] - 10'd2;
      held_send[place] = slot_sendable[send_slot] && slot_frame[send_slot] == held_frame
                         && !send_row[9] && slot_row[send_slot] == send_row[8:3];
      if (held_send[place])
        ended_last = send_row + 10'd3;
    end
  end

  wire [9:0] held_low = held_ended ? 10'd3 : open_low;
  wire [9:0] held_last = held_ended ? ended_last : open_last;

  // a row written into this slot in this cycle is not complete
  reg       check_valid;
  reg       check_write;
  reg [2:0] check_slot;

  wire begin_taken = check_valid & check_write & (check_slot == begin_slot);

  reg [3:0] check_frame;
  reg [5:0] check_row_high;
  reg       check_present;
  reg [3:0] check_held_frame;
  reg [9:0] check_low;
  reg [9:0] check_last;
  reg [9:0] check_near;
  reg [9:0] check_reach;
  reg       check_short;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_done <= 1'b0;
      check_short <= 1'b0;
    end else begin
      check_valid <= event_row_begin;
      check_done <= event_row_done;
      check_short <= event_row_short;
    end
  end

  always @(posedge clk) begin
    if (event_row_begin) begin
      check_slot <= begin_slot;
      check_frame <= event_frame_begin ? begin_frame : write_frame;
      check_row_high <= event_row_index[8:3];
      check_present <= slot_complete[begin_slot] & ~held_stale & ~begin_taken;
      check_held_frame <= held_frame;
      check_low <= held_low;
      check_last <= held_last;
      check_near <= held_near;
      check_reach <= held_reach;
    end
  end

  // lost-row test, second step: is the held row still needed by an output
  // row that is neither read to its last sample nor due to be dropped. The
  // flight table and the sequencer are looked at in the same cycle, so that
  // a row issued in between is seen by one of them.
  integer   entry;
  reg       held_running;
  reg [1:0] read_head;
  reg [1:0] read_age;
  reg [9:0] flight_place;

  always @(*) begin
    read_head = flight_head + flight_count[1:0] - read_count[1:0];
    held_running = 1'b0;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      read_age = entry[1:0] - read_head;
      flight_place = {1'b0, flight_row[entry]} + 10'd3;
      if (({1'b0, read_age} < read_count) && flight_frame[entry] == check_held_frame
          && flight_place >= check_near && flight_place <= check_reach)
        held_running = 1'b1;
    end
  end

  wire [3:0] held_distance = check_held_frame - seq_frame;

  wire held_waiting = ~seq_idle & (check_low <= check_last)
                    & (((held_distance == 4'd0) & ({1'b0, seq_row} + 10'd3 <= check_last))
                       | ((held_distance != 4'd0) & (held_distance <= frame_span)));

  always @(*)
    check_write = ~(check_present & (held_waiting | held_running));

  wire check_lost = check_valid & ~check_write;
  wire short_lost = check_short & row_write;

  // readiness view: the sensor's row and frame ends, 6 cycles after the port
  reg [4:0] delay_row_end;
  reg [4:0] delay_frame_begin;
  reg [4:0] delay_frame_reuse;
  reg [4:0] delay_frame_end;
  reg [3:0] view_frame;
  reg       view_open;
  reg [9:0] view_rows;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_row_end <= 5'd0;
      delay_frame_begin <= 5'd0;
      delay_frame_reuse <= 5'd0;
      delay_frame_end <= 5'd0;
      view_frame <= 4'd15;
      view_open <= 1'b0;
      view_rows <= 10'd0;
    end else begin
      delay_row_end <= {delay_row_end[3:0], event_row_done | event_row_short};
      delay_frame_begin <= {delay_frame_begin[3:0], event_frame_begin};
      delay_frame_reuse <= {delay_frame_reuse[3:0], frame_reuse};
      delay_frame_end <= {delay_frame_end[3:0], event_frame_end};

      if (delay_frame_begin[4]) begin
        if (!delay_frame_reuse[4])
          view_frame <= view_frame + 4'd1;
        view_open <= 1'b1;
        view_rows <= 10'd0;
      end else begin
        if (delay_row_end[4])
          view_rows <= view_rows + 10'd1;
        if (delay_frame_end[4])
          view_open <= 1'b0;
      end
    end
  end

  // sequencer: judge the current row, act on it in the next cycle
  // The view of a frame whose tag was just taken over still shows the
  // dropped frame, so the sequencer waits until it shows the new one.
  wire [3:0] view_distance = view_frame - seq_frame;
  wire       view_waiting = (view_distance == 4'd15) | ((view_distance == 4'd0) & (|delay_frame_reuse));
  wire       view_ended = ~view_waiting & ((view_distance != 4'd0) | ~view_open);
  wire [9:0] need_row = (seq_row > 9'd509) ? 10'd511 : {1'b0, seq_row} + 10'd2;
  wire       row_ready = view_ended | (~view_waiting & (view_rows > need_row));
  wire       row_cut = view_ended & frame_cut[seq_frame] & ({1'b0, seq_row} + 10'd2 >= frame_rows[seq_frame]);

  integer   source;
  reg       sources_present;
  reg [2:0] source_offset;
  reg [9:0] source_row;

  always @(*) begin
    sources_present = 1'b1;
    for (source = 0; source < 8; source = source + 1) begin
      source_offset = source[2:0] - seq_row[2:0] + 3'd2;
      source_row = {1'b0, seq_row} + {7'd0, source_offset} - 10'd2;
      if (source_offset <= 3'd4 && source_row <= 10'd511
          && !(slot_present[source] && slot_frame[source] == seq_frame && slot_row[source] == source_row[8:3]))
        sources_present = 1'b0;
    end
  end

  reg       judged;
  reg       judged_ready;
  reg       judged_present;
  reg       judged_cut;
  reg       seq_first;
  reg       unstarted;

  // The partition holds one running row and one queued command, and a row
  // may wait in the queue for its node buffer. A row is therefore issued
  // only when every earlier row has shown its first sample in partition 0.
  wire issue = judged & ~judged_cut & judged_ready & judged_present
             & ~unstarted & ~flight_count[2];
  wire drop = judged & ~judged_cut & judged_ready & ~judged_present;
  wire bulk_drop = judged & judged_cut;
  wire act = issue | drop | bulk_drop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged <= 1'b0;
      judged_ready <= 1'b0;
      judged_present <= 1'b0;
      judged_cut <= 1'b0;
    end else begin
      judged <= ~act;
      judged_ready <= row_ready;
      judged_present <= sources_present;
      judged_cut <= row_cut;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_frame <= 4'd0;
      seq_row <= 9'd0;
      seq_first <= 1'b1;
    end else if (bulk_drop | ((issue | drop) & (seq_row == 9'd511))) begin
      seq_frame <= seq_frame + 4'd1;
      seq_row <= 9'd0;
      seq_first <= 1'b1;
    end else if (issue | drop) begin
      seq_row <= seq_row + 9'd1;
      if (issue)
        seq_first <= 1'b0;
    end
  end

  // row command
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_start <= 1'b0;
      page_active <= 1'b0;
    end else begin
      command_start <= issue;
      if (issue)
        page_active <= frame_page[seq_frame];
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      command_row <= seq_row;
      command_sof <= seq_first;
      command_page <= frame_page[seq_frame];
    end
  end

  // partition queue: issued row not yet seen starting in partition 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unstarted <= 1'b0;
    else if (issue)
      unstarted <= 1'b1;
    else if (row_started)
      unstarted <= 1'b0;
  end

  // rows in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_head <= 2'd0;
      flight_count <= 3'd0;
      read_count <= 3'd0;
    end else begin
      flight_count <= flight_count + {2'd0, issue} - {2'd0, row_finished};
      read_count <= read_count + {2'd0, issue} - {2'd0, row_read};
      if (row_finished)
        flight_head <= flight_head + 2'd1;
    end
  end

  wire [1:0] flight_tail = flight_head + flight_count[1:0];

  always @(posedge clk) begin
    if (issue) begin
      flight_frame[flight_tail] <= seq_frame;
      flight_row[flight_tail] <= seq_row;
    end
  end

  // frame table, slot tags and the written flag of the current row
  always @(posedge clk) begin
    if (check_valid)
      written_slot <= check_slot;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= 4'd15;
      write_ended <= 1'b1;
      frame_cut <= 16'd0;
      slot_present <= 8'd0;
      row_write <= 1'b0;
    end else begin
      if (event_frame_end)
        frame_cut[write_frame] <= (event_frame_rows != 10'd512);

      if (event_frame_begin) begin
        write_frame <= begin_frame;
        frame_cut[begin_frame] <= 1'b0;
      end

      // the sensor's last frame has ended and no frame has begun since
      if (event_frame_begin)
        write_ended <= 1'b0;
      else if (event_frame_end)
        write_ended <= 1'b1;

      if (check_done & row_write)
        slot_present[written_slot] <= 1'b1;

      if (check_valid) begin
        row_write <= check_write;
        if (check_write)
          slot_present[check_slot] <= 1'b0;
      end

      for (slot = 0; slot < 8; slot = slot + 1) begin
        if (event_frame_begin && slot_frame[slot] == begin_frame)
          slot_present[slot] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (event_frame_end)
      frame_rows[write_frame] <= event_frame_rows;
    if (event_frame_begin)
      frame_page[begin_frame] <= event_page;
    if (check_valid && check_write) begin
      slot_frame[check_slot] <= check_frame;
      slot_row[check_slot] <= check_row_high;
    end
  end

  // counters saturate. The steps are registered first to keep the lost-row
  // test and the bulk drop off the adders, and a clear keeps the step that
  // is under way.
  reg [1:0]  lost_step;
  reg [10:0] dropped_step;
  reg        frame_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_step <= 2'd0;
      dropped_step <= 11'd0;
      frame_step <= 1'b0;
    end else begin
      lost_step <= {1'b0, check_lost} + {1'b0, short_lost};
      dropped_step <= (bulk_drop ? 11'd512 - {2'd0, seq_row} : {10'd0, drop})
                    + (frame_reuse ? 11'd512 : 11'd0);
      frame_step <= event_frame_begin;
    end
  end

  wire [16:0] lost_sum = {1'b0, lost_rows} + {15'd0, lost_step};
  wire [16:0] dropped_sum = {1'b0, dropped_rows} + {6'd0, dropped_step};
  wire [16:0] frame_sum = {1'b0, frame_count} + {16'd0, frame_step};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_rows <= 16'd0;
      dropped_rows <= 16'd0;
      frame_count <= 16'd0;
      status_flags <= 4'd0;
    end else begin
      if (clear_lost)
        lost_rows <= {14'd0, lost_step};
      else
        lost_rows <= lost_sum[16] ? 16'hffff : lost_sum[15:0];

      if (clear_dropped)
        dropped_rows <= {5'd0, dropped_step};
      else
        dropped_rows <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];

      if (clear_frames)
        frame_count <= {15'd0, frame_step};
      else
        frame_count <= frame_sum[16] ? 16'hffff : frame_sum[15:0];

      status_flags <= (status_flags & ~clear_flags)
                    | {flag_extra_row, flag_early_sof, flag_long_line, flag_short_line};
    end
  end

  assign running = ~seq_idle | (flight_count != 3'd0);

  // Assertions are judged only after this module has seen its reset: a simulation
  // that starts its registers at ones or at random values has no defined state
  // before then. Nothing but the assertions reads this register, so synthesis
  // removes it.
  reg reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // protocol checks
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(issue && flight_count[2]));
      assert (!(row_finished && flight_count == 3'd0));
      assert (!(row_started && !unstarted));
      assert (!(row_read && read_count == 3'd0));
      assert (read_count <= flight_count);
      assert (seq_idle || frame_span <= 4'd9);
    end
  end

endmodule
