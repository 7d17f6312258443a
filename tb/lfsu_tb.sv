`timescale 1ns/1ps

package lfsu_tb_pkg;

  import lfsu_model_pkg::*;

  // one enabled frame as the bench sent it and saw it come back
  class frame_record;
    lfsu_frame_model model;
    int index;
    int base[4];
    int rows_started;
    int received;
    int issuable;
    int sent_count;
    int last_sent;
    bit ended;
    bit closed;
    longint closed_at;
    longint ended_at;
    bit safe[512];
    bit must[512];
    bit sent[512];
    longint done[512];
    longint start_at[512];
    longint eol_at[512];

    function new();
      model = new();
      rows_started = 0;
      received = 0;
      issuable = 0;
      sent_count = 0;
      last_sent = -1;
      ended = 0;
      closed = 0;
      closed_at = -1;
      ended_at = -1;
      for (int row = 0; row < 512; row++) begin
        model.clear_row(row);
        safe[row] = 0;
        must[row] = 0;
        sent[row] = 0;
        done[row] = -1;
        start_at[row] = -1;
        eol_at[row] = -1;
      end
    endfunction

    // a row that was not sent is dropped by the time a later row of the frame starts, because rows issue in order
    function bit passed(int row, longint limit);
      if (closed_at >= 0 && closed_at < limit)
        return 1;
      for (int later = row + 1; later < 512; later++)
        if (start_at[later] >= 0)
          return start_at[later] < limit;
      return 0;
    endfunction

    // rows the engine has finished with, sent or dropped
    function int due_rows();
      if (ended || received == 512)
        return 512;
      return (received > 2) ? received - 2 : 0;
    endfunction

    // while the frame is still arriving, only rows skipped before the last one sent are surely dropped
    function int dropped(bit settled = 1);
      if (settled || ended || received == 512)
        return due_rows() - sent_count;
      return last_sent + 1 - sent_count;
    endfunction
  endclass

endpackage

module lfsu_tb;

  import lfsu_model_pkg::*;
  import lfsu_tb_pkg::*;

  localparam int CTRL = 'h0000;
  localparam int STATUS = 'h0004;
  localparam int LOST_ROWS = 'h0008;
  localparam int DROPPED_ROWS = 'h000C;
  localparam int FRAME_COUNT = 'h0010;

  localparam bit [31:0] RUNNING = 32'h1;
  localparam bit [31:0] PAGE_ACTIVE = 32'h100;
  localparam int SHORT_LINE = 16;
  localparam int LONG_LINE = 17;
  localparam int EARLY_SOF = 18;
  localparam int EXTRA_ROW = 19;

  localparam int MAP_SMOOTH = 0;
  localparam int MAP_EXTREME = 1;

  function automatic int window_base_addr(int q);
    return 'h1000 + 'h100 * q;
  endfunction

  function automatic int window_active_addr(int q);
    return 'h1004 + 'h100 * q;
  endfunction

  function automatic int map_addr(int q, int page, int word);
    return 'h2000 + 'h800 * q + 4 * (256 * page + word);
  endfunction

  // clocks
  real period_ns = 8.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #10 pclk = ~pclk;

  // design
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [13:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [47:0] sensor_data = '0;
  logic sensor_valid = 1'b0;
  logic sensor_sol = 1'b0;
  logic sensor_sof = 1'b0;
  wire [63:0] fft_data;
  wire fft_valid;
  wire fft_sof;
  wire fft_eol;
  wire [8:0] fft_row;
  logic fft_ready = 1'b1;
  logic test_mode = 1'b0;
  wire [19:0] scan_out;

  lfsu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .sensor_data  (sensor_data),
    .sensor_valid (sensor_valid),
    .sensor_sol   (sensor_sol),
    .sensor_sof   (sensor_sof),
    .fft_data     (fft_data),
    .fft_valid    (fft_valid),
    .fft_sof      (fft_sof),
    .fft_eol      (fft_eol),
    .fft_row      (fft_row),
    .fft_ready    (fft_ready),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // failures
  int errors = 0;
  string first_error = "";

  string rule = "";

  function automatic void fail(string what);
    if (rule != "")
      what = {what, " (", rule, ")"};
    errors++;
    if (errors == 1)
      first_error = what;
    if (errors <= 25)
      $display("FAIL cycle %0d: %s", cycle, what);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d failures, first: %s", errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // random numbers
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // run state
  string test = "workload";
  longint cycle = 0;
  bit judge_clk = 0;
  int reset_cycles = 0;
  bit lossless = 1;
  frame_record frames[$];
  int epoch_first = 0;

  // register mirror
  bit ctrl_enable = 0;
  bit ctrl_page = 0;
  int window_pending[4] = '{0, 0, 0, 0};
  bit cfg_in_flight = 0;
  longint cfg_written_at = -1000;
  // set by a test that times a CTRL write against frame starts and keeps ctrl_enable itself; FRAME_COUNT
  // then shows whether the design took each frame start as the test did
  bit cfg_timed = 0;
  bit [31:0] map_shadow[4][512];
  bit map_known[4][512];
  longint flag_at[4] = '{-1, -1, -1, -1};
  int lost_base = 0;
  int dropped_base = 0;
  int frames_base = 0;

  // sensor state
  int sensor_state = 0;
  frame_record receiving;
  int row_index = -1;
  int row_beats = 0;
  bit row_extra = 0;
  raw_row_t raw;
  frame_record slot_frame[8];
  int slot_row[8];
  int short_total = 0;

  // output state
  int out_frame = -1;
  int next_frame = 0;
  int beat = 0;
  int out_row = 0;
  bit spectrum_known = 0;
  bit spectrum_bad = 0;
  bit [15:0] expected[1024];
  longint issuable_total = 0;
  longint started_total = 0;
  longint spectra_total = 0;
  bit held = 0;
  logic [63:0] held_data;
  logic [8:0] held_row;
  logic held_sof;
  logic held_eol;
  longint quiet_cycles = 0;
  longint lag_base = -1;
  bit stalled = 0;
  longint lag_max = 0;
  longint lag_last = 0;

  initial begin
    for (int q = 0; q < 4; q++)
      for (int word = 0; word < 512; word++) begin
        map_shadow[q][word] = '0;
        map_known[q][word] = 0;
      end
    for (int slot = 0; slot < 8; slot++) begin
      slot_frame[slot] = null;
      slot_row[slot] = 0;
    end
    for (int index = 0; index < 1024; index++)
      expected[index] = '0;
  end

  // clk reset bookkeeping
  function automatic void note_clk_reset();
    epoch_first = frames.size();
    next_frame = frames.size();
    out_frame = -1;
    beat = 0;
    spectrum_known = 0;
    held = 0;
    issuable_total = 0;
    started_total = 0;
    sensor_state = 0;
    row_index = -1;
    row_extra = 0;
    ctrl_enable = 0;
    ctrl_page = 0;
    window_pending = '{0, 0, 0, 0};
    for (int slot = 0; slot < 8; slot++)
      slot_frame[slot] = null;
    for (int flag = 0; flag < 4; flag++)
      flag_at[flag] = -1;
    short_total = 0;
    lost_base = 0;
    dropped_base = 0;
    frames_base = 0;
  endfunction

  function automatic void flag_event(int flag, longint at);
    if (flag_at[flag - SHORT_LINE] < 0)
      flag_at[flag - SHORT_LINE] = at;
  endfunction

  // source rows
  function automatic void mark_due(frame_record record, int row);
    if (!record.model.can_issue(row))
      return;
    record.issuable++;
    issuable_total++;
    record.must[row] = 1;
    if (!lossless)
      for (int source = row - 2; source <= row + 2; source++)
        if (source >= 0 && source < 512 && !record.safe[source])
          record.must[row] = 0;
  endfunction

  // a row is provably written when every output row that needs the previous tenant of its slot had its
  // fft_eol accepted more than 8 cycles earlier, or was dropped by then, or can never be sent because its
  // frame has ended without one of its source rows complete
  function automatic bit slot_free(int slot, longint at);
    frame_record previous = slot_frame[slot];
    int old_row = slot_row[slot];
    if (previous == null)
      return 1;
    for (int row = old_row - 2; row <= old_row + 2; row++) begin
      int top = (row + 2 > 511) ? 511 : row + 2;
      if (row < 0 || row > 511)
        continue;
      if (previous.ended && previous.ended_at + 8 < at && top >= previous.rows_started)
        continue;
      if (previous.eol_at[row] >= 0 && at - previous.eol_at[row] > 8)
        continue;
      if (!previous.sent[row] && previous.passed(row, at - 8))
        continue;
      if (previous.ended && previous.ended_at <= at && !previous.model.can_issue(row))
        continue;
      return 0;
    end
    return 1;
  endfunction

  function automatic void start_row(longint at);
    row_beats = 0;
    if (receiving.rows_started >= 512) begin
      row_extra = 1;
      row_index = -1;
      flag_event(EXTRA_ROW, at);
      return;
    end
    row_extra = 0;
    row_index = receiving.rows_started;
    receiving.rows_started++;
    receiving.safe[row_index] = slot_free(row_index % 8, at);
    slot_frame[row_index % 8] = receiving;
    slot_row[row_index % 8] = row_index;
  endfunction

  function automatic void end_row(longint at);
    if (sensor_state == 1 && row_index >= 0 && !row_extra && row_beats < 260) begin
      receiving.received++;
      short_total++;
      flag_event(SHORT_LINE, at);
    end
    row_index = -1;
    row_extra = 0;
  endfunction

  function automatic void complete_row(longint at);
    receiving.model.set_row(row_index, raw);
    receiving.done[row_index] = at;
    receiving.received++;
    if (row_index >= 2)
      mark_due(receiving, row_index - 2);
    if (row_index == 511) begin
      mark_due(receiving, 510);
      mark_due(receiving, 511);
    end
  endfunction

  function automatic void start_frame(longint at);
    frame_record record = new();
    record.index = frames.size();
    for (int q = 0; q < 4; q++) begin
      record.base[q] = window_pending[q];
      record.model.set_window_base(q, window_pending[q]);
      for (int word = 0; word < 256; word++)
        record.model.map[q][word] = map_shadow[q][256 * ctrl_page + word];
    end
    frames.push_back(record);
    receiving = record;
  endfunction

  function automatic void note_beat(bit sof, bit sol, logic [47:0] data);
    longint at = cycle + 1;
    if (!rst_n)
      return;
    if (sof) begin
      end_row(at);
      if (sensor_state == 1) begin
        if (receiving.rows_started < 512)
          flag_event(EARLY_SOF, at);
        receiving.ended = 1;
        receiving.ended_at = at;
      end
      if (!cfg_timed && (cfg_in_flight || at - cfg_written_at < 40))
        fail("testbench timing: a configuration write ended too close to sensor_sof");
      if (ctrl_enable) begin
        start_frame(at);
        sensor_state = 1;
        start_row(at);
      end
      else begin
        sensor_state = 2;
      end
    end
    else if (sol) begin
      end_row(at);
      if (sensor_state == 1)
        start_row(at);
    end
    if (sensor_state != 1 || row_extra || row_index < 0)
      return;
    if (row_beats < 260)
      for (int p = 0; p < 4; p++)
        raw[4 * row_beats + p] = data[12 * p +: 12];
    if (row_beats == 259)
      complete_row(at);
    if (row_beats >= 260)
      flag_event(LONG_LINE, at);
    row_beats++;
  endfunction

  // sensor driver
  function automatic logic [47:0] pixel_beat(int index, int black);
    logic [47:0] data;
    for (int p = 0; p < 4; p++) begin
      int value = (index < 4) ? black + random_range(-40, 40) : random_range(0, 4095);
      if (value < 0)
        value = 0;
      if (value > 4095)
        value = 4095;
      data[12 * p +: 12] = 12'(value);
    end
    return data;
  endfunction

  task automatic sensor_gap(bit noise);
    @(negedge clk);
    sensor_valid = 0;
    sensor_sof = noise ? random32() % 2 : 0;
    sensor_sol = noise ? random32() % 2 : 0;
    sensor_data = noise ? {random32(), random32()} : '0;
  endtask

  task automatic sensor_beat(bit sof, bit sol, logic [47:0] data);
    @(negedge clk);
    sensor_valid = 1;
    sensor_sof = sof;
    sensor_sol = sol;
    sensor_data = data;
    note_beat(sof, sol, data);
  endtask

  task automatic send_row(bit sof, int beats = 260, int gap_percent = 0, bit sol = 1);
    int black = random_range(40, 600);
    for (int index = 0; index < beats; index++) begin
      while (gap_percent > 0 && random_range(0, 99) < gap_percent)
        sensor_gap(1);
      sensor_beat(index == 0 && sof, index == 0 && (sol || !sof), pixel_beat(index, black));
    end
  endtask

  task automatic sensor_idle(int cycles, bit noise = 0);
    repeat (cycles)
      sensor_gap(noise);
  endtask

  // a frame cut after a multiple of 8 rows leaves free slots for the first rows of the next one
  task automatic send_frame(int rows, int gap_percent = 0);
    for (int row = 0; row < rows; row++)
      send_row(row == 0, 260, gap_percent, (row > 0) || (random32() % 2 == 1));
  endtask

  // short rows between full ones reach row 511 quickly, and the idle time lets the first output rows
  // finish before the short rows reuse their slots
  task automatic send_sparse_frame(int head_rows, int tail_rows = 8);
    send_frame(head_rows);
    sensor_idle(900);
    for (int row = head_rows; row < 512 - tail_rows; row++)
      send_row(0, random_range(1, 3));
    for (int row = 512 - tail_rows; row < 512; row++)
      send_row(0);
  endtask

  function automatic bit row_started(int frame, int row);
    return frames.size() > frame && frames[frame].rows_started > row;
  endfunction

  task automatic wait_row(int frame, int row);
    while (!row_started(frame, row))
      @(negedge clk);
  endtask

  // fft_ready driver
  int stall_permille = 0;
  int stall_longest = 1;
  int stall_left = 0;
  longint hold_until = 0;
  // fft_ready low for hold_length cycles from the cycle that beat 0 of spectrum hold_spectrum is on the port
  longint hold_spectrum = -1;
  int hold_length = 0;

  // stall accounting and the greedy adversary
  bit greedy = 0;
  int greedy_from = 10;
  // The beat at which stall cycles are taken: -1 any beat, -2 one random beat in each spectrum. The
  // first stall may start at a beat of its own (greedy_first_at, -3 for the same as greedy_at).
  int greedy_at = -1;
  int greedy_first_at = -3;
  bit greedy_started = 0;
  int greedy_beat = 0;
  int allowance_frames = 2;
  int allowance_base = 450;
  int allowance_per_row = 3;
  longint run_spectrum = -1;
  longint run_excess = 0;
  longint run_excess_max = -(64'sd1 << 40);

  always @(negedge clk) begin
    automatic bit ready = 1;
    if (stall_left > 0) begin
      stall_left--;
      ready = 0;
    end
    else if (stall_permille > 0 && random_range(0, 999) < stall_permille) begin
      stall_left = random_range(1, stall_longest) - 1;
      ready = 0;
    end
    if (rst_n && judge_clk && fft_valid === 1'b1 && beat == 0 && spectra_total == hold_spectrum) begin
      hold_until = cycle + hold_length;
      hold_spectrum = -1;
    end
    if (cycle < hold_until)
      ready = 0;

    // run_excess is the largest excess over allowance_per_row cycles a row among the runs of spectra that end
    // with the one on the port. A stall cycle counts to the spectrum whose beat is on the port.
    if (rst_n && judge_clk && fft_valid === 1'b1) begin
      automatic longint spectrum = (beat == 0) ? spectra_total : spectra_total - 1;
      while (run_spectrum < spectrum) begin
        run_excess = ((run_excess > 0) ? run_excess : 0) - allowance_per_row;
        run_spectrum++;
        if (greedy_at == -2)
          greedy_beat = random_range(0, 255);
      end
      if (greedy && spectrum >= greedy_from && run_excess < allowance_base) begin
        automatic int at = (greedy_at == -2) ? greedy_beat : greedy_at;
        if (!greedy_started && greedy_first_at != -3)
          at = greedy_first_at;
        if (at < 0 || beat == at) begin
          ready = 0;
          greedy_started = 1;
        end
      end
      if (!ready)
        run_excess++;
      if (run_excess > run_excess_max)
        run_excess_max = run_excess;
    end

    if (!ready)
      stalled = 1;
    fft_ready = ready;
  end

  // output checks
  function automatic void close_frame(frame_record record);
    if (record.closed)
      return;
    record.closed = 1;
    for (int row = record.last_sent + 1; row < 512; row++)
      if (record.must[row] && !record.sent[row]) begin
        fail($sformatf("frame %0d row %0d was due and never sent", record.index, row));
        return;
      end
  endfunction

  function automatic void start_spectrum();
    frame_record record;
    int row = int'(fft_row);
    int top;
    // fft_sof names no frame: a frame whose rows were all lost or dropped is passed over, so take the
    // first frame that can send this row with this first beat, else the first that has a row due
    if (fft_sof) begin
      int frame = next_frame;
      int first_due;
      int match;
      if (out_frame >= 0) begin
        close_frame(frames[out_frame]);
        frames[out_frame].closed_at = cycle;
      end
      first_due = -1;
      match = -1;
      for (int candidate = frame; candidate < frames.size() && match < 0; candidate++) begin
        if (frames[candidate].issuable == 0)
          continue;
        if (first_due < 0)
          first_due = candidate;
        if (frames[candidate].model.can_issue(row)) begin
          bit equal = 1;
          frames[candidate].model.spectrum(row, expected);
          for (int q = 0; q < 4; q++)
            if (fft_data[16 * q +: 16] !== expected[256 * q])
              equal = 0;
          if (equal)
            match = candidate;
        end
      end
      if (match < 0)
        match = (first_due < 0) ? frames.size() : first_due;
      while (frame < match) begin
        close_frame(frames[frame]);
        frame++;
      end
      if (frame >= frames.size()) begin
        fail("fft_sof with no frame due");
        out_frame = -1;
      end
      else begin
        out_frame = frame;
        next_frame = frame + 1;
      end
    end
    else if (out_frame < 0) begin
      fail("first spectrum after reset without fft_sof");
    end
    started_total++;
    spectra_total++;
    out_row = row;
    spectrum_known = 0;
    spectrum_bad = 0;
    if (out_frame < 0)
      return;
    record = frames[out_frame];
    if (row <= record.last_sent) begin
      fail($sformatf("frame %0d: fft_row %0d after row %0d", record.index, row, record.last_sent));
      return;
    end
    for (int skipped = record.last_sent + 1; skipped < row; skipped++)
      if (record.must[skipped]) begin
        fail($sformatf("frame %0d row %0d was due and skipped", record.index, skipped));
        break;
      end
    record.last_sent = row;
    record.sent[row] = 1;
    record.sent_count++;
    record.start_at[row] = cycle;
    if (!record.model.can_issue(row)) begin
      fail($sformatf("frame %0d row %0d sent without all its source rows", record.index, row));
      return;
    end
    record.model.spectrum(row, expected);
    spectrum_known = 1;
    top = row + 2;
    if (top <= 511 && record.done[top] >= 0) begin
      lag_last = cycle - record.done[top];
      if (!stalled && lag_last > lag_base)
        lag_base = lag_last;
      if (lag_last > lag_max)
        lag_max = lag_last;
    end
  endfunction

  function automatic void take_beat();
    if (beat == 0)
      start_spectrum();
    else if (fft_sof)
      fail($sformatf("fft_sof on beat %0d", beat));
    if (fft_row != 9'(out_row))
      fail($sformatf("fft_row changed to %0d within the spectrum of row %0d", fft_row, out_row));
    if (fft_eol != (beat == 255))
      fail($sformatf("fft_eol is %0b on beat %0d of row %0d", fft_eol, beat, out_row));
    if (spectrum_known && !spectrum_bad)
      for (int q = 0; q < 4; q++) begin
        logic [15:0] got = fft_data[16 * q +: 16];
        bit [15:0] want = expected[256 * q + beat];
        if (got !== want) begin
          int x;
          int y;
          frames[out_frame].model.coordinates(q, out_row, beat, x, y);
          fail($sformatf("frame %0d row %0d beat %0d lane %0d: got %h, expected %h (x %0d, y %0d in 1/128)",
                         out_frame, out_row, beat, q, got, want, x, y));
          spectrum_bad = 1;
          break;
        end
      end
    if (beat == 255) begin
      if (out_frame >= 0 && frames[out_frame].last_sent == out_row)
        frames[out_frame].eol_at[out_row] = cycle;
      beat = 0;
    end
    else begin
      beat++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2)
        judge_clk = 1;
      if (reset_cycles >= 2 && fft_valid !== 1'b0)
        fail("fft_valid high during rst_n");
      held = 0;
      beat = 0;
    end
    else if (judge_clk) begin
      reset_cycles = 0;
      if (held) begin
        if (fft_valid !== 1'b1)
          fail("fft_valid dropped before fft_ready");
        else if (fft_data !== held_data || fft_row !== held_row || fft_sof !== held_sof || fft_eol !== held_eol)
          fail("FFT outputs changed while fft_ready was low");
      end
      if (fft_valid === 1'b1 && beat == 0 && issuable_total <= started_total)
        fail("fft_valid with no spectrum due");
      if (fft_valid !== 1'b0 && fft_valid !== 1'b1)
        fail("fft_valid unknown");
      held = fft_valid && !fft_ready;
      held_data = fft_data;
      held_row = fft_row;
      held_sof = fft_sof;
      held_eol = fft_eol;
      quiet_cycles = fft_valid ? 0 : quiet_cycles + 1;
      if (fft_valid && fft_ready)
        take_beat();
    end
  end

  // APB master
  bit apb_busy = 0;
  bit apb_request = 0;
  bit apb_replied = 0;
  bit apb_write = 0;
  int apb_address = 0;
  bit [31:0] apb_wdata = '0;
  bit [31:0] apb_rdata = '0;
  bit apb_error = 0;
  bit apb_done = 0;
  int apb_waited = 0;
  real map_bound_ns;
  bit latency_relaxed = 0;

  // one driver owns the bus, so that a request made as the last one ends follows it back to back
  initial begin
    forever begin
      @(negedge pclk);
      if (!apb_request || !presetn) begin
        apb_psel = 0;
        apb_penable = 0;
        continue;
      end
      apb_request = 0;
      apb_paddr = 14'(apb_address);
      apb_pwrite = apb_write;
      apb_pwdata = apb_wdata;
      apb_psel = 1;
      apb_penable = 0;
      @(negedge pclk);
      apb_penable = 1;
      apb_waited = 0;
      apb_done = 0;
      apb_rdata = '0;
      apb_error = 0;
      forever begin
        @(posedge pclk);
        if (!presetn)
          break;
        apb_waited++;
        if (apb_pready === 1'b1) begin
          apb_done = 1;
          apb_rdata = apb_prdata;
          apb_error = apb_pslverr;
          break;
        end
        if (apb_waited > 3000) begin
          fail($sformatf("APB access to %h never ended", apb_address));
          break;
        end
      end
      apb_replied = 1;
    end
  end

  // apb_pready only at the end of an access phase
  always @(posedge pclk) begin
    if (presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");
  end

  task automatic apb_access(input bit write, input int address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit done);
    if (apb_busy)
      fail("testbench: two APB accesses at once");
    apb_busy = 1;
    apb_write = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_replied = 0;
    apb_request = 1;
    wait (apb_replied);
    rdata = apb_rdata;
    error = apb_error;
    done = apb_done;
    apb_busy = 0;
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    bit config_write = (address == CTRL) || (address >= 'h1000 && address < 'h2000);
    if (config_write)
      cfg_in_flight = 1;
    apb_access(1, address, data, rdata, error, done);
    if (done && error)
      fail($sformatf("pslverr on a write to %h", address));
    if (config_write) begin
      cfg_in_flight = 0;
      cfg_written_at = cycle;
    end
    if (!done || error)
      return;
    if (address == CTRL) begin
      ctrl_enable = data[0];
      ctrl_page = data[8];
    end
    for (int q = 0; q < 4; q++)
      if (address == window_base_addr(q))
        window_pending[q] = (data[7:0] > 128) ? 128 : int'(data[7:0]);
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    bit error;
    bit done;
    apb_access(0, address, '0, data, error, done);
    if (done && error)
      fail($sformatf("pslverr on a read of %h", address));
  endtask

  task automatic reg_expect(int address, bit [31:0] want, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, want, mask));
  endtask

  task automatic unmapped_access(bit write, int address);
    bit [31:0] data;
    bit error;
    bit done;
    apb_access(write, address, random32(), data, error, done);
    if (done && !error)
      fail($sformatf("no pslverr on %s of unmapped address %h", write ? "a write" : "a read", address));
    if (done && !write && data !== 0)
      fail($sformatf("unmapped address %h reads %h", address, data));
  endtask

  function automatic void check_map_latency(int address);
    if (apb_waited * 20.0 > (latency_relaxed ? 2.0 : 1.0) * map_bound_ns)
      fail($sformatf("map access to %h took %0d pclk cycles", address, apb_waited));
  endfunction

  task automatic map_write(int q, int page, int word, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit done;
    apb_access(1, map_addr(q, page, word), data, rdata, error, done);
    if (done && error)
      fail($sformatf("pslverr on a map write to %h", map_addr(q, page, word)));
    if (!done || error)
      return;
    check_map_latency(map_addr(q, page, word));
    map_shadow[q][256 * page + word] = data;
    map_known[q][256 * page + word] = 1;
  endtask

  task automatic map_expect(int q, int page, int word);
    bit [31:0] data;
    bit error;
    bit done;
    apb_access(0, map_addr(q, page, word), '0, data, error, done);
    if (done && error)
      fail($sformatf("pslverr on a map read of %h", map_addr(q, page, word)));
    if (!done || error)
      return;
    check_map_latency(map_addr(q, page, word));
    if (map_known[q][256 * page + word] && data !== map_shadow[q][256 * page + word])
      fail($sformatf("map word %0d of page %0d, partition %0d reads %h, expected %h", word, page, q, data,
                     map_shadow[q][256 * page + word]));
  endtask

  // a word whose write may or may not have landed must hold one of the two values
  task automatic map_resolve(int q, int page, int word, bit [31:0] written);
    bit [31:0] data;
    bit error;
    bit done;
    apb_access(0, map_addr(q, page, word), '0, data, error, done);
    if (!done || error) begin
      fail($sformatf("map read of %h failed", map_addr(q, page, word)));
      return;
    end
    if (map_known[q][256 * page + word] && data !== map_shadow[q][256 * page + word] && data !== written)
      fail($sformatf("map word %0d of page %0d, partition %0d reads %h, neither old %h nor new %h", word, page, q,
                     data, map_shadow[q][256 * page + word], written));
    map_shadow[q][256 * page + word] = data;
    map_known[q][256 * page + word] = 1;
  endtask

  // maps
  function automatic bit [15:0] table_value(int kind, int q, int n);
    int value;
    if (kind == MAP_SMOOTH) begin
      value = 256 * n + (n * (255 - n)) / 2 + random_range(0, 127) - 24 * q;
      return 16'((value < 0) ? 0 : (value > 65535) ? 65535 : value);
    end
    case (random_range(0, 9))
      0: return 16'd0;
      1: return 16'hFFFF;
      2: return 16'(8192 * random_range(0, 7));
      default: return 16'(random32());
    endcase
  endfunction

  function automatic bit [31:0] node_value(int kind, int i, int j);
    int dc;
    int dr;
    if (kind == MAP_SMOOTH) begin
      dc = random_range(-384, 384) + 16 * (i - 4) * (j - 4);
      dr = random_range(-128, 128) + 8 * (j - 4);
      return grid_word(16'(dc), 16'(dr));
    end
    case (random_range(0, 7))
      0: dc = -32768;
      1: dc = 32767;
      default: dc = random_range(-80 * 128, 80 * 128);
    endcase
    case (random_range(0, 7))
      0: dr = -32768;
      1: dr = 32767;
      2: dr = random_range(-256, 255);
      default: dr = random_range(-6 * 128, 6 * 128);
    endcase
    return grid_word(16'(dc), 16'(dr));
  endfunction

  function automatic bit [31:0] map_value(int kind, int q, int word);
    if (word < 128)
      return table_word(table_value(kind, q, 2 * word), table_value(kind, q, 2 * word + 1));
    return node_value(kind, (word - 128) / 9, (word - 128) % 9);
  endfunction

  task automatic load_page(int page, int kind);
    for (int q = 0; q < 4; q++)
      for (int word = 0; word < 209; word++)
        map_write(q, page, word, map_value(kind, q, word));
  endtask

  task automatic set_windows(int q0, int q1, int q2, int q3);
    int bases[4] = '{q0, q1, q2, q3};
    for (int q = 0; q < 4; q++)
      reg_write(window_base_addr(q), bases[q]);
  endtask

  task automatic expect_windows_active(frame_record record);
    for (int q = 0; q < 4; q++)
      reg_expect(window_active_addr(q), record.base[q]);
  endtask

  // STATUS flags, skipping any flag whose event came too close to the read
  task automatic expect_flags();
    bit [31:0] data;
    longint read_start = cycle;
    reg_read(STATUS, data);
    for (int flag = 0; flag < 4; flag++) begin
      longint at = flag_at[flag];
      if (at >= 0 && at > read_start - 16)
        continue;
      if (data[SHORT_LINE + flag] !== (at >= 0))
        fail($sformatf("STATUS bit %0d is %0b, expected %0b", SHORT_LINE + flag, data[SHORT_LINE + flag], at >= 0));
    end
  endtask

  task automatic clear_flags(bit [3:0] which);
    reg_write(STATUS, {12'd0, which, 16'd0});
    for (int flag = 0; flag < 4; flag++)
      if (which[flag])
        flag_at[flag] = -1;
  endtask

  // end of run
  task automatic drain();
    while (1) begin
      @(negedge clk);
      if (lossless && issuable_total == started_total && quiet_cycles >= 300)
        break;
      if (quiet_cycles >= 3000)
        break;
    end
  endtask

  function automatic int dropped_expected(bit settled = 1);
    int total = 0;
    for (int frame = epoch_first; frame < frames.size(); frame++)
      total += frames[frame].dropped(settled);
    return total;
  endfunction

  task automatic check_counters(bit expect_lost = 0);
    bit [31:0] data;
    int frames_epoch = frames.size() - epoch_first;
    for (int frame = epoch_first; frame < frames.size(); frame++)
      close_frame(frames[frame]);
    reg_expect(FRAME_COUNT, frames_epoch - frames_base);
    reg_expect(DROPPED_ROWS, dropped_expected() - dropped_base);
    reg_read(LOST_ROWS, data);
    if (lossless && data != short_total - lost_base)
      fail($sformatf("LOST_ROWS is %0d, expected %0d", data, short_total - lost_base));
    if (!lossless && data < short_total - lost_base)
      fail($sformatf("LOST_ROWS is %0d, below the %0d short rows", data, short_total - lost_base));
    if (expect_lost && data <= short_total - lost_base)
      fail($sformatf("LOST_ROWS is %0d, no source row was lost", data));
    $display("frames %0d, spectra %0d, LOST_ROWS %0d, DROPPED_ROWS %0d, lag %0d..%0d cycles, last %0d",
             frames_epoch, spectra_total, data, dropped_expected() - dropped_base, lag_base, lag_max, lag_last);
  endtask

  task automatic enable_engine(bit page = 0);
    reg_write(CTRL, {23'd0, page, 7'd0, 1'b1});
  endtask

  // tests
  task automatic run_workload();
    longint first;
    longint last;
    load_page(0, MAP_SMOOTH);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        for (int frame = 0; frame < 3; frame++)
          send_frame(512);
        sensor_idle(10);
      end
      begin
        wait_row(1, 100);
        reg_expect(STATUS, RUNNING, RUNNING | PAGE_ACTIVE);
        reg_expect(LOST_ROWS, 0);
        reg_expect(DROPPED_ROWS, 0);
        reg_expect(FRAME_COUNT, 2);
        expect_windows_active(frames[1]);
      end
    join
    drain();
    first = frames[1].start_at[16];
    last = frames[1].start_at[496];
    if (first < 0 || last < 0) begin
      fail("no steady state to measure");
    end
    else begin
      real per_spectrum = real'(last - first) / 480.0;
      $display("FIGURE cycles_per_spectrum %0d", $rtoi(per_spectrum + 0.5));
      if (per_spectrum > 260.0)
        fail($sformatf("%0.2f cycles per spectrum", per_spectrum));
    end
    check_counters();
    expect_flags();
  endtask

  task automatic run_maps();
    load_page(0, MAP_EXTREME);
    load_page(1, MAP_EXTREME);
    set_windows(0, 128, random_range(1, 127), random_range(0, 128));
    enable_engine(0);
    sensor_idle(50);
    fork
      begin
        send_frame(32);
        send_sparse_frame(13);
        send_frame(24);
        send_frame(16);
        sensor_idle(10);
      end
      begin
        wait_row(0, 4);
        set_windows(128, 0, random_range(0, 128), 128);
        enable_engine(1);
        expect_windows_active(frames[0]);
        wait_row(1, 4);
        set_windows(random_range(0, 128), random_range(0, 128), 0, 0);
        enable_engine(0);
        expect_windows_active(frames[1]);
        wait_row(2, 4);
        set_windows(64, 64, 128, 0);
        enable_engine(1);
        expect_windows_active(frames[2]);
        wait_row(3, 4);
        expect_windows_active(frames[3]);
      end
    join
    drain();
    check_counters();
    expect_flags();
  endtask

  task automatic random_map_access();
    int q = random_range(0, 3);
    int word = random_range(0, 255);
    if (random32() % 2 == 1 || !map_known[q][256 + word])
      map_write(q, 1, word, random32());
    else
      map_expect(q, 1, word);
  endtask

  // the lanes are held for the whole of the accesses, so the map scheduler must serve them meanwhile
  task automatic long_hold(int length);
    longint hold_end = cycle + length;
    hold_until = hold_end;
    repeat (24) @(negedge clk);
    while (cycle + 60 < hold_end)
      random_map_access();
  endtask

  // each stall starts earlier in its spectrum than the one before, so that one of them holds the lanes
  // across a row switch whatever the pipeline latency
  task automatic switch_sweep(int count);
    for (int index = 0; index < count; index++) begin
      int offset = 250 - 10 * index;
      while (beat != offset)
        @(negedge clk);
      hold_until = cycle + 22;
      while (beat != 0)
        @(negedge clk);
    end
  endtask

  task automatic run_stalls();
    load_page(0, MAP_SMOOTH);
    set_windows(random_range(0, 128), random_range(0, 128), random_range(0, 128), random_range(0, 128));
    enable_engine();
    sensor_idle(50);
    fork
      begin
        for (int frame = 0; frame < 3; frame++)
          send_frame(96);
        sensor_idle(10);
      end
      begin
        wait_row(0, 12);
        stall_permille = 1;
        stall_longest = 5;
        switch_sweep(10);
        while (!row_started(0, 70)) begin
          random_map_access();
          repeat (random_range(0, 200)) @(negedge clk);
        end
        long_hold(160);
        while (!row_started(1, 50)) begin
          random_map_access();
          repeat (random_range(0, 200)) @(negedge clk);
        end
        long_hold(160);
        wait_row(2, 0);
        stall_permille = 0;
        wait_row(2, 10);
        reg_expect(LOST_ROWS, 0);
        reg_expect(DROPPED_ROWS, dropped_expected(0));
      end
    join
    drain();
    if (lag_last > lag_base + 4)
      fail($sformatf("lag did not recover: %0d cycles at the end, %0d at the start", lag_last, lag_base));
    check_counters();
  endtask

  task automatic run_longstall();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    set_windows(12, 44, 76, 108);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_frame(64);
        send_frame(64);
        send_frame(48);
        sensor_idle(10);
      end
      begin
        wait_row(0, 20);
        repeat (random_range(0, 259)) @(negedge clk);
        hold_until = cycle + 1500;
      end
    join
    drain();
    check_counters(1);
    if (frames[0].dropped() == 0)
      fail("the long stall dropped no output row");
    for (int frame = 1; frame < 3; frame++)
      if (frames[frame].dropped() != frames[frame].due_rows() - frames[frame].issuable)
        fail($sformatf("frame %0d dropped %0d rows after the stall had been absorbed", frame,
                       frames[frame].dropped()));
  endtask

  // Row 21 stays in flight under a stall while short rows 24 and 26 to 32 make every row that needs row 25
  // undeliverable, so row 33 must still be written into the slot of row 25. Rows 509 to 511 of frame 1 run
  // after frame 2 has moved the windows to base 128, where the last beat of row 511 would land on window
  // beat 127 if the partitions wrote without pix_valid.
  task automatic run_burst();
    load_page(0, MAP_SMOOTH);
    set_windows(0, 0, 0, 0);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        for (int row = 0; row < 24; row++)
          send_row(row == 0, 260, 0, 1);
        send_row(0, 2);
        send_row(0);
        for (int row = 26; row < 33; row++)
          send_row(0, random_range(2, 3));
        sensor_idle(60, 1);
        for (int row = 33; row < 40; row++)
          send_row(0);
        send_sparse_frame(8);
        send_frame(8, 4);
        sensor_idle(10);
      end
      begin
        while (frames.size() == 0 || frames[0].start_at[21] < 0)
          @(negedge clk);
        hold_until = cycle + 100000;
        wait_row(0, 33);
        repeat (20) @(negedge clk);
        if (frames[0].eol_at[21] >= 0)
          fail("row 21 left the FFT port during the stall");
        hold_until = cycle;

        // the beat last written before the frame start of frame 2 must stay out of the new window
        wait_row(1, 4);
        set_windows(128, 128, 128, 128);
      end
    join
    drain();
    if (!frames[0].sent[35])
      fail("row 35 was not sent after the burst of short rows");
    check_counters();
    expect_flags();
  endtask

  task automatic run_page();
    bit loaded = 0;
    load_page(0, MAP_SMOOTH);
    set_windows(0, 40, 88, 128);
    enable_engine(0);
    sensor_idle(50);
    fork
      begin
        int rows = 0;
        while (rows < 32 || !loaded) begin
          for (int row = rows; row < rows + 8; row++)
            send_row(row == 0, 260, 0, 1);
          rows += 8;
        end
        sensor_idle(900);
        for (int row = rows; row < 504; row++)
          send_row(0, random_range(1, 3));
        for (int row = 504; row < 512; row++)
          send_row(0);

        // the last rows of the old page and the first of the new run back to back, held now and then
        fork
          begin
            stall_permille = 60;
            stall_longest = 4;
            repeat (1200) @(negedge clk);
            stall_permille = 0;
          end
        join_none
        send_frame(48);
        send_frame(24);
        sensor_idle(10);
      end
      begin
        wait_row(0, 1);
        load_page(1, MAP_SMOOTH);
        enable_engine(1);
        loaded = 1;
        reg_expect(STATUS, RUNNING, RUNNING | PAGE_ACTIVE);
        wait_row(1, 5);
        reg_expect(STATUS, RUNNING | PAGE_ACTIVE, RUNNING | PAGE_ACTIVE);
        for (int q = 0; q < 4; q++)
          for (int word = 0; word < 209; word += 5)
            map_write(q, 0, word, map_value(MAP_SMOOTH, q, word));
        enable_engine(0);
        wait_row(2, 5);
        reg_expect(STATUS, RUNNING, RUNNING | PAGE_ACTIVE);
      end
    join
    drain();
    check_counters();
  endtask

  task automatic preset_round(int round);
    int q = random_range(0, 3);
    int word = random_range(0, 208);
    int other = (word + 1 + random_range(0, 100)) % 209;
    bit [31:0] value = random32();
    bit [31:0] data;
    bit error;
    bit done;
    bit write = (round % 3) != 1;
    int address = (round % 3 == 2) ? LOST_ROWS : map_addr(q, 1, word);

    fork
      apb_access(write, address, value, data, error, done);
      begin
        repeat (random_range(1, 6)) @(posedge pclk);
        #(random_range(1, 19));
        presetn = 0;
        apb_psel = 0;
        apb_penable = 0;
        repeat (random_range(1, 3)) @(posedge pclk);
        #(random_range(1, 19));
        presetn = 1;
      end
    join
    if (done && !error && address != LOST_ROWS && write) begin
      map_shadow[q][256 + word] = value;
      map_known[q][256 + word] = 1;
    end

    // the first access may wait for the one cut by presetn to finish in the clk domain
    latency_relaxed = 1;
    if (round % 2 == 0) begin
      map_expect(random_range(0, 3), 0, random_range(0, 208));
    end
    else begin
      bit [31:0] fresh = random32();
      apb_access(1, map_addr(q, 1, other), fresh, data, error, done);
      if (!done || error) begin
        fail("the first write after presetn was not served");
      end
      else begin
        map_shadow[q][256 + other] = fresh;
        map_known[q][256 + other] = 1;
      end
      map_expect(q, 1, other);
    end
    latency_relaxed = 0;
    if (address != LOST_ROWS && write)
      map_resolve(q, 1, word, value);
    reg_expect(CTRL, 32'h1);
  endtask

  task automatic run_preset();
    load_page(0, MAP_SMOOTH);
    set_windows(5, 50, 90, 120);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_frame(64);
        send_frame(64);
        send_frame(32);
        sensor_idle(10);
      end
      begin
        wait_row(0, 6);
        for (int round = 0; round < 8; round++) begin
          preset_round(round);
          repeat (random_range(100, 1200)) @(negedge clk);
        end
        reg_expect(FRAME_COUNT, frames.size());
      end
    join
    drain();
    check_counters();
  endtask

  task automatic run_rst();
    int q = random_range(0, 3);
    int word = random_range(0, 208);
    bit [31:0] value = random32();
    bit [31:0] data;
    bit error;
    bit done;
    load_page(0, MAP_SMOOTH);
    for (int index = 0; index < 16; index++)
      map_write(random_range(0, 3), 1, random_range(0, 255), random32());
    set_windows(11, 50, 90, 128);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_frame(64);
        send_frame(32);
        send_frame(48);
        send_frame(32);
        sensor_idle(10);
      end
      begin
        wait_row(0, 30);

        // rst_n at an arbitrary phase while a map write waits in the clk domain
        fork
          apb_access(1, map_addr(q, 1, word), value, data, error, done);
          begin
            repeat (random_range(1, 5)) @(posedge pclk);
            #(random_range(1, 19));
            rst_n = 0;
            note_clk_reset();
          end
        join
        if (!done)
          fail("the APB access in flight at rst_n never ended");

        // accesses during the reset end at once with pslverr
        repeat (4) @(posedge pclk);
        for (int index = 0; index < 3; index++) begin
          int address = (index == 0) ? CTRL : (index == 1) ? map_addr(q, 0, word) : window_base_addr(q);
          apb_access(index != 0, address, random32(), data, error, done);
          if (!done || !error || apb_waited > 2)
            fail($sformatf("access to %h during rst_n: pslverr %0b after %0d cycles", address, error, apb_waited));
        end
        repeat (random_range(20, 40)) @(posedge clk);
        #(random_range(1, 8));
        rst_n = 1;

        // first accesses after the reset are refused or served, never wrong
        begin
          int check_word = random_range(0, 208);
          int probe = (word + 7) % 209;
          bit [31:0] fresh = random32();
          apb_access(0, map_addr(1, 0, check_word), '0, data, error, done);
          if (!done)
            fail("the first access after rst_n never ended");
          else if (!error && data !== map_shadow[1][check_word])
            fail($sformatf("the first read after rst_n gave %h, expected %h", data, map_shadow[1][check_word]));
          $display("first access after rst_n %s after %0d cycles", error ? "refused" : "served", apb_waited);
          apb_access(1, map_addr(q, 1, probe), fresh, data, error, done);
          if (done && !error) begin
            map_shadow[q][256 + probe] = fresh;
            map_known[q][256 + probe] = 1;
          end
          for (int attempt = 0; attempt < 50; attempt++) begin
            apb_access(0, CTRL, '0, data, error, done);
            if (done && !error)
              break;
          end
          if (error)
            fail("APB accesses still refused long after rst_n");
          map_expect(q, 1, probe);
        end
        map_resolve(q, 1, word, value);

        // reset values and kept maps
        reg_expect(CTRL, 0);
        reg_expect(STATUS, 0);
        reg_expect(LOST_ROWS, 0);
        reg_expect(DROPPED_ROWS, 0);
        reg_expect(FRAME_COUNT, 0);
        for (int lane = 0; lane < 4; lane++) begin
          reg_expect(window_base_addr(lane), 0);
          reg_expect(window_active_addr(lane), 0);
        end
        map_expect(q, 0, word);
        for (int index = 0; index < 24; index++)
          map_expect(random_range(0, 3), 0, random_range(0, 208));

        // the disabled frame passes, then software brings the engine back
        while (sensor_state != 2)
          @(negedge clk);
        repeat (400) @(negedge clk);
        set_windows(128, 70, 3, 20);
        enable_engine();
        reg_expect(FRAME_COUNT, 0);
        wait_row(epoch_first, 10);
        reg_expect(FRAME_COUNT, 1);
        expect_windows_active(frames[epoch_first]);
      end
    join
    drain();
    check_counters();
  endtask

  // rows that must have come out, and the lost-row count
  function automatic void expect_sent(int frame, int first, int last, string rule);
    int missing = 0;
    int first_missing = -1;
    if (frames.size() <= frame) begin
      fail($sformatf("frame %0d never started", frame));
      return;
    end
    for (int row = first; row <= last; row++)
      if (!frames[frame].sent[row]) begin
        if (missing == 0)
          first_missing = row;
        missing++;
      end
    if (missing > 0)
      fail($sformatf("frame %0d: %0d of rows %0d to %0d not sent, first row %0d; %s", frame, missing, first, last,
                     first_missing, rule));
  endfunction

  // Source row r + 6 takes the slot of row r - 2, which output row r needs, and without a stall no source
  // row is lost. Row r has therefore left the FFT port before source row r + 8 starts, so a missing row is
  // found while its frame still arrives.
  task automatic watch_sent(int frame, int first, int last, string rule);
    for (int row = first; row <= last && row + 8 < 512; row++) begin
      wait_row(frame, row + 8);
      if (!frames[frame].sent[row]) begin
        expect_sent(frame, first, row, rule);
        return;
      end
    end
  endtask

  task automatic expect_lost(int overrun_low, int overrun_high, string rule);
    bit [31:0] data;
    int short_rows = short_total - lost_base;
    reg_read(LOST_ROWS, data);
    if (data < short_rows + overrun_low || data > short_rows + overrun_high)
      fail($sformatf("LOST_ROWS is %0d, expected %0d short rows and %0d to %0d rows lost to a needed slot; %s", data,
                     short_rows, overrun_low, overrun_high, rule));
  endtask

  // The row offset runs from -1.75 rows at the left edge of the window to +1.75 at the right edge, so
  // every output row reads its outermost source rows and an overwritten slot shows in the samples.
  task automatic load_tilted_grid(int page);
    for (int q = 0; q < 4; q++)
      for (int i = 0; i < 9; i++)
        for (int j = 0; j < 9; j++) begin
          bit [31:0] node = node_value(MAP_SMOOTH, i, j);
          map_write(q, page, 128 + 9 * i + j, grid_word(node[15:0], 16'(56 * j - 224)));
        end
  endtask

  localparam string RULE_FREE_SLOT = {"a source row is lost only when its slot holds a row that an unfinished ",
                                      "output row needs (specification, Lost and dropped rows)"};
  localparam string RULE_NEEDED_SLOT = {"a source row whose slot an unfinished output row still needs is lost ",
                                        "(specification, Lost and dropped rows)"};
  localparam string RULE_SENDABLE = {"a source row is lost only when its slot holds a row that an output row which ",
                                     "can still be sent needs (specification, Lost and dropped rows)"};
  localparam string RULE_VOID_FRAME = {"a previous frame none of whose output rows can be sent is dropped whole at ",
                                       "once and its slots are free (specification, Line and frame errors)"};
  localparam string RULE_CUT_SENT = {"output rows of a cut frame whose source rows all arrived are sent ",
                                     "(interface, Early frame start)"};

  // A whole frame is cut by one or two frame starts of one beat each. With two, four frames are live at
  // the start of the next one, whose later rows still find free slots once the backlog has been dropped.
  task automatic run_sof_burst();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    set_windows(7, 39, 71, 103);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_sparse_frame(8);
        send_row(1, 1);
        send_frame(512);

        send_row(1, 1);
        send_row(1, 1);
        send_frame(512);
        sensor_idle(4000);
        send_frame(24);
        sensor_idle(10);
      end
      watch_sent(2, 0, 511, RULE_FREE_SLOT);
      watch_sent(5, 64, 511, RULE_FREE_SLOT);
      watch_sent(6, 0, 15, RULE_FREE_SLOT);
    join
    drain();
    check_counters();
    expect_sent(2, 0, 511, RULE_FREE_SLOT);
    expect_sent(5, 64, 511, RULE_FREE_SLOT);
    expect_sent(6, 0, 21, RULE_FREE_SLOT);
    expect_lost(0, 62, RULE_FREE_SLOT);
  endtask

  // fft_ready stays low from spectrum 100 of frame 0 until row 40 of frame 3, so four frames are live
  task automatic run_sof_backlog();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_frame(512);
        send_frame(12);
        send_frame(12);
        send_frame(512);
        sensor_idle(10);
      end
      begin
        while (frames.size() == 0 || frames[0].start_at[100] < 0)
          @(negedge clk);
        hold_until = cycle + 1000000;
        wait_row(3, 40);
        hold_until = cycle;
      end
      watch_sent(3, 60, 511, RULE_FREE_SLOT);
    join
    drain();
    check_counters(1);
    expect_sent(3, 60, 511, RULE_FREE_SLOT);
  endtask

  // eight frames of one beat back to back, then eight frames of two rows during one long stall
  task automatic run_sof_many();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    set_windows(20, 50, 80, 110);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_sparse_frame(8);
        for (int frame = 1; frame < 17; frame++)
          send_row(1, 1);
        send_frame(512);

        for (int frame = 18; frame < 34; frame++)
          send_frame(2);
        send_frame(512);
        sensor_idle(10);
      end
      begin
        while (frames.size() < 18 || frames[17].start_at[500] < 0)
          @(negedge clk);
        hold_until = cycle + 1000000;
        wait_row(34, 8);
        hold_until = cycle;
      end
      watch_sent(17, 64, 499, RULE_FREE_SLOT);
      watch_sent(34, 64, 511, RULE_FREE_SLOT);
    join
    drain();
    check_counters(1);
    expect_sent(17, 64, 499, RULE_FREE_SLOT);
    expect_sent(34, 64, 511, RULE_FREE_SLOT);
  endtask

  // A one-beat row 8 is lost during a stall, since slot 0 holds row 0, which output row 0 still reads. The
  // frame start on the next beat puts the new row 0 into the same slot, where it must be lost too.
  task automatic run_cut_lost();
    int base = frames.size();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        for (int row = 0; row < 8; row++)
          send_row(row == 0);
        send_row(0, 1);
        send_frame(12);
        sensor_idle(10);
      end
      begin
        while (frames.size() <= base || frames[base].start_at[0] < 0)
          @(negedge clk);
        hold_until = cycle + 1000000;
        wait_row(base + 1, 4);
        hold_until = cycle;
      end
    join
    drain();
    check_counters(1);
    expect_sent(base, 0, 5, RULE_CUT_SENT);
  endtask

  // In each case a frame start cuts a frame while its last computable output row still reads the slot
  // that a row of the new frame takes within 7 cycles of the last beat.
  task automatic run_cut_overwrite();
    int base = frames.size();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        // frame 0: short row 0 and rows 1 to 5, so only output row 3 is computed
        send_row(1, 1);
        for (int row = 1; row < 6; row++)
          send_row(0);
        sensor_idle(2);

        // frame 1: row 0 of 4 beats, so row 1 starts 7 cycles after the last beat of frame 0. The gap
        // keeps row 2 clear of the end of output row 3.
        send_row(1, 4);
        send_row(0);
        sensor_idle(400);
        for (int row = 2; row < 10; row++)
          send_row(0);
        sensor_idle(1000);

        // frame 2 of 10 rows, whose output row 7 needs row 9 in slot 1
        send_frame(10);
        sensor_idle(2);
        send_row(1, 4);
        for (int row = 1; row < 10; row++)
          send_row(0);
        sensor_idle(1000);

        // frame 4 of 11 rows, cut on the next cycle, whose output row 8 needs row 10 in slot 2
        send_frame(11);
        send_row(1, 2);
        send_row(0, 4);
        for (int row = 2; row < 12; row++)
          send_row(0);
        sensor_idle(10);
      end
      begin
        wait_row(base + 1, 4);
        expect_sent(base + 0, 3, 3, RULE_CUT_SENT);
        wait_row(base + 3, 5);
        expect_sent(base + 2, 0, 7, RULE_CUT_SENT);
        wait_row(base + 5, 6);
        expect_sent(base + 4, 0, 8, RULE_CUT_SENT);
      end
    join
    drain();
    check_counters(1);
    expect_sent(base + 0, 3, 3, RULE_CUT_SENT);
    expect_sent(base + 2, 0, 7, RULE_CUT_SENT);
    expect_sent(base + 4, 0, 8, RULE_CUT_SENT);
    expect_lost(3, 3, RULE_NEEDED_SLOT);
  endtask

  // frames cut after rows 8 and 16 by a frame start on the next cycle, then after row 8 with one idle cycle
  task automatic run_cut_next();
    int base = frames.size();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(3, 45, 87, 126);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_frame(9);
        send_frame(17);
        send_frame(9);
        sensor_idle(1);
        send_frame(12);
        sensor_idle(10);
      end
      begin
        wait_row(base + 1, 4);
        expect_sent(base + 0, 0, 6, RULE_CUT_SENT);
        wait_row(base + 2, 4);
        expect_sent(base + 1, 3, 14, RULE_CUT_SENT);
        wait_row(base + 3, 4);
        expect_sent(base + 2, 3, 6, RULE_CUT_SENT);
      end
    join
    drain();
    check_counters(1);
    expect_sent(base + 0, 0, 6, RULE_CUT_SENT);
    expect_sent(base + 1, 3, 14, RULE_CUT_SENT);
    expect_sent(base + 2, 3, 6, RULE_CUT_SENT);
    expect_lost(3, 3, RULE_NEEDED_SLOT);
  endtask

  // A frame of three rows whose row 0 is short can send no output row, so the next frame start drops it
  // whole and frees its slots. A stall within the allowance keeps the sequencer on earlier frames meanwhile.
  task automatic run_cut_void();
    int base = frames.size();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    hold_spectrum = spectra_total + 442;
    hold_length = 450;
    fork
      begin
        send_frame(512);
        send_row(1, 1);
        for (int row = 1; row < 512; row++)
          send_row(0, 1);
        send_row(1, 1);
        send_row(0);
        send_row(0);
        send_row(1, 10);
        for (int row = 1; row < 512; row++)
          send_row(0);
        sensor_idle(10);
      end
      begin
        wait_row(base + 3, 12);
        expect_sent(base + 0, 0, 511, RULE_FREE_SLOT);
      end
    join
    drain();
    check_counters();
    expect_sent(base + 0, 0, 511, RULE_FREE_SLOT);
    expect_sent(base + 3, 3, 511, RULE_VOID_FRAME);
    expect_lost(0, 0, RULE_VOID_FRAME);
  endtask

  // The same after a stall beyond the allowance: the frame start after the void frame comes while the
  // sequencer still drops the rows of the frame before it.
  task automatic run_cut_void_stall();
    int base = frames.size();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    hold_spectrum = spectra_total + 100;
    hold_length = 1000000;
    fork
      begin
        send_frame(512);
        hold_spectrum = -1;
        hold_until = cycle;
        send_row(1, 259);
        send_row(0);
        send_row(0);
        send_row(1, 10);
        for (int row = 1; row < 512; row++)
          send_row(0);
        sensor_idle(10);
      end
    join
    drain();
    check_counters(1);
    expect_sent(base + 2, 4, 511, RULE_VOID_FRAME);
  endtask

  // A frame cut after row 10, whose row 6 is short, can send output rows 0 to 3 only. The sequencer still
  // waits on its output row 8 when the next frame's row 1 arrives, and row 9 in that slot is needed by no
  // output row that can be sent, so row 1 is written.
  task automatic run_cut_window();
    int base = frames.size();
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    send_frame(6);
    send_row(0, 100);
    for (int row = 7; row < 11; row++)
      send_row(0);
    send_row(1, 1);
    for (int row = 1; row < 13; row++)
      send_row(0);
    sensor_idle(10);
    drain();
    check_counters();
    expect_sent(base, 0, 3, RULE_CUT_SENT);
    expect_sent(base + 1, 3, 10, RULE_SENDABLE);
    expect_lost(0, 0, RULE_SENDABLE);
  endtask

  // A frame start while ENABLE is 0 ends frame A, whose row 8 in slot 0 is needed by no output row that can
  // be sent: row 7 is short, and rows 9 and 10 never come. ENABLE = 1 takes effect within the next cycles,
  // and a frame start 5 cycles after the first begins frame E before the sequencer has dropped the rest of
  // A. E's row 0 takes slot 0 and must be written, so E sends rows 0 to 7.
  localparam int CUT_DISABLED_LEAD = 7;
  realtime clk_rise_at = 0;
  always @(posedge clk)
    clk_rise_at = $realtime;

  task automatic run_cut_disabled();
    int base = frames.size();
    bit [31:0] data;
    int edges = 0;
    lossless = 0;
    load_page(0, MAP_SMOOTH);
    load_tilted_grid(0);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);
    fork
      begin
        send_row(1, 1);
        for (int row = 1; row < 7; row++)
          send_row(0);
        send_row(0, 100);
        send_row(0);
        sensor_idle(1);
      end
      begin
        wait_row(base, 1);
        reg_write(CTRL, 0);
      end
    join

    // The clocks' phases repeat every 17 pclk cycles. From the pclk edge that follows a clk edge by under
    // 0.5 ns, the write of CTRL reaches the clk domain a fixed number of cycles later: frame start D comes
    // CUT_DISABLED_LEAD cycles after that edge, just before it, and E 5 cycles after D.
    do begin
      @(posedge pclk);
      edges++;
    end while ($realtime - clk_rise_at >= 0.5 && edges < 100);
    if (edges >= 100)
      fail("testbench: no pclk edge within 0.5 ns after a clk edge");
    cfg_timed = 1;
    fork
      reg_write(CTRL, 1);
      begin
        repeat (CUT_DISABLED_LEAD - 1)
          @(negedge clk);
        sensor_beat(1, 0, pixel_beat(0, 100));
        ctrl_enable = 1;
        sensor_idle(4);
        send_frame(10);
        cfg_timed = 0;
        sensor_idle(10);
      end
    join
    drain();
    reg_read(FRAME_COUNT, data);
    if (data != frames.size() - epoch_first - frames_base)
      fail($sformatf("testbench timing: FRAME_COUNT is %0d, %0d expected with the first frame start disabled %s",
                     data, frames.size() - epoch_first - frames_base, "and the second enabled"));
    check_counters();
    expect_sent(base, 3, 4, RULE_CUT_SENT);
    expect_sent(base + 1, 0, 7, RULE_SENDABLE);
    expect_lost(0, 0, RULE_SENDABLE);
  endtask

  task automatic run_errors();
    bit [31:0] data;
    bit error;
    bit done;
    int unmapped[13] = '{'h0014, 'h0018, 'h00FC, 'h0100, 'h0FFC, 'h1008, 'h10FC, 'h1110, 'h1208, 'h13FC, 'h1400,
                       'h1800, 'h1FFC};

    // register map at reset
    reg_expect(CTRL, 0);
    reg_expect(STATUS, 0);
    reg_expect(LOST_ROWS, 0);
    reg_expect(DROPPED_ROWS, 0);
    reg_expect(FRAME_COUNT, 0);
    for (int q = 0; q < 4; q++) begin
      reg_expect(window_base_addr(q), 0);
      reg_expect(window_active_addr(q), 0);
    end
    foreach (unmapped[index]) begin
      unmapped_access(0, unmapped[index]);
      unmapped_access(1, unmapped[index]);
    end
    reg_expect(CTRL, 0);
    for (int q = 0; q < 4; q++)
      reg_expect(window_base_addr(q), 0);

    // read-only fields, low address bits and saturation
    reg_write(window_active_addr(2), 99);
    reg_expect(window_active_addr(2), 0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 0);
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, 32'h101);
    reg_write(CTRL, 0);
    reg_write(window_base_addr(1) + 3, 77);
    reg_expect(window_base_addr(1), 77);
    reg_expect(window_base_addr(1) + 2, 77);
    reg_write(window_base_addr(3), 200);
    reg_expect(window_base_addr(3), 128);
    reg_write(window_base_addr(0), 129);
    reg_expect(window_base_addr(0), 128);
    reg_write(window_base_addr(2), 128);
    reg_expect(window_base_addr(2), 128);
    reg_write(LOST_ROWS, 32'hFFFF);
    reg_expect(LOST_ROWS, 0);
    reg_write(FRAME_COUNT, 32'h1234);
    reg_expect(FRAME_COUNT, 0);

    // map words outside the datapath's range are plain storage
    for (int q = 0; q < 4; q++) begin
      map_write(q, 1, 255, 32'hA5A5_0000 | q);
      map_write(q, 0, 209, 32'h5A5A_FFFF ^ q);
    end
    for (int q = 0; q < 4; q++) begin
      map_expect(q, 1, 255);
      map_expect(q, 0, 209);
    end

    load_page(0, MAP_SMOOTH);
    set_windows(3, 45, 87, 126);
    enable_engine();
    sensor_idle(20);
    fork
      begin
        // rows before the first sof, and sof or sol without valid
        for (int row = 0; row < 3; row++)
          send_row(0, 260, 5);
        sensor_idle(40, 1);

        // an 8-row frame, then long row 5 and short rows 3 and 12 of the next, whose slot 3 still holds
        // row 3 of the first, with gaps and a cut by an sof at a row boundary
        send_frame(8);
        for (int row = 0; row < 16; row++)
          send_row(row == 0, (row == 5) ? 272 : (row == 3 || row == 12) ? 100 : 260, 8, row > 0);

        // short rows 9 and 14, and a cut inside row 23 by an sof without sol
        for (int row = 0; row < 23; row++)
          send_row(row == 0, (row == 9 || row == 14) ? 40 : 260, 0, 1);
        send_row(0, 150);

        // all 512 rows, then rows without an sof
        send_row(1, 260, 0, 0);
        for (int row = 1; row < 10; row++)
          send_row(0);
        sensor_idle(900);
        for (int row = 10; row < 504; row++)
          send_row(0, 1);
        for (int row = 504; row < 512; row++)
          send_row(0);
        for (int row = 0; row < 3; row++)
          send_row(0);
        sensor_idle(600, 1);

        // a frame while disabled, then two enabled ones
        send_frame(12, 4);
        while (!ctrl_enable)
          sensor_idle(1);
        sensor_idle(100);
        send_frame(16, 6);
        send_frame(16);
        sensor_idle(10);
      end
      begin
        wait_row(3, 505);
        reg_write(CTRL, 0);
        while (sensor_state != 2)
          @(negedge clk);
        repeat (700) @(negedge clk);
        reg_expect(STATUS, 0, RUNNING);
        expect_flags();
        clear_flags(4'b0001);
        expect_flags();
        clear_flags(4'b1110);
        expect_flags();
        check_counters();
        reg_write(LOST_ROWS, 0);
        reg_write(DROPPED_ROWS, 1);
        reg_write(FRAME_COUNT, 0);
        lost_base = short_total;
        dropped_base = dropped_expected();
        frames_base = frames.size() - epoch_first;
        reg_expect(LOST_ROWS, 0);
        reg_expect(DROPPED_ROWS, 0);
        reg_expect(FRAME_COUNT, 0);
        enable_engine();
        wait_row(5, 2);
        reg_expect(STATUS, RUNNING, RUNNING);
      end
    join
    drain();
    check_counters();
    expect_flags();

    // rst_n with the reset synchronizers bypassed
    test_mode = 1;
    repeat (4) @(negedge pclk);
    #(random_range(1, 19));
    rst_n = 0;
    note_clk_reset();
    repeat (4) @(posedge pclk);
    apb_access(0, FRAME_COUNT, '0, data, error, done);
    if (!done || !error || apb_waited > 2)
      fail($sformatf("access during rst_n in test mode: pslverr %0b after %0d cycles", error, apb_waited));
    repeat (10) @(posedge clk);
    #(random_range(1, 8));
    rst_n = 1;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(0, FRAME_COUNT, '0, data, error, done);
      if (done && !error)
        break;
    end
    if (error || data != 0)
      fail($sformatf("FRAME_COUNT after rst_n in test mode: pslverr %0b, %0d", error, data));
    reg_expect(CTRL, 0);
    for (int q = 0; q < 4; q++) begin
      reg_expect(window_base_addr(q), 0);
      reg_write(window_base_addr(q), 20 * q + 7);
      reg_expect(window_base_addr(q), 20 * q + 7);
      map_expect(q, 0, random_range(0, 208));
    end
    test_mode = 0;
  endtask

  // two whole frames under the greedy adversary, whose worst run of N spectra is exactly
  // allowance_base + allowance_per_row N stall cycles
  task automatic run_allowance();
    bit [31:0] lost;
    bit [31:0] dropped;
    void'($value$plusargs("stall_base=%d", allowance_base));
    void'($value$plusargs("stall_per_row=%d", allowance_per_row));
    void'($value$plusargs("stall_at=%d", greedy_at));
    void'($value$plusargs("stall_first_at=%d", greedy_first_at));
    void'($value$plusargs("stall_frames=%d", allowance_frames));
    load_page(0, MAP_SMOOTH);
    set_windows(0, 40, 88, 128);
    enable_engine();
    sensor_idle(50);

    rule = $sformatf("Interface, Stall allowance: %0d + %0dN stall cycles over N rows must lose no source row",
                     allowance_base, allowance_per_row);
    greedy = 1;
    repeat (allowance_frames)
      send_frame(512);
    sensor_idle(10);
    drain();
    greedy = 0;

    $display("worst run of stalls %0d + %0dN cycles", run_excess_max, allowance_per_row);
    if (run_excess_max != allowance_base)
      fail($sformatf("testbench: the worst run of stalls came to %0d + %0dN cycles", run_excess_max,
                     allowance_per_row));
    reg_read(LOST_ROWS, lost);
    reg_read(DROPPED_ROWS, dropped);
    if (lost != 0 || dropped != 0 || spectra_total != 512 * allowance_frames)
      fail($sformatf("LOST_ROWS %0d, DROPPED_ROWS %0d, %0d of %0d spectra sent", lost, dropped, spectra_total,
                     512 * allowance_frames));
    check_counters();
  endtask

  // the phase of an instant against the rising edges of clk
  function automatic real clk_phase(real at);
    real phase = at - period_ns / 2.0;
    return phase - period_ns * $floor(phase / period_ns);
  endfunction

  task automatic read_under_reset(int address, bit mapped, real offset, output bit ended_first);
    localparam bit [31:0] KEPT = 32'hA5A5_5A5A;
    bit [31:0] data;
    bit error;
    bit done;
    real phase = clk_phase($realtime + 30.0);
    string what = $sformatf("read of %h with rst_n falling %0.1f ns into its access phase (clk phase %0.2f ns)",
                            address, offset, phase);
    if (!mapped)
      what = {"unmapped ", what};

    fork
      apb_access(0, address, '0, data, error, done);
      begin
        @(posedge apb_penable);
        #(offset);
        ended_first = apb_replied;
        rst_n = 0;
        note_clk_reset();
        #(12.0 * period_ns);
        rst_n = 1;
      end
    join
    if (!done)
      fail($sformatf("%s never ended", what));
    else if (error && data !== 0)
      fail($sformatf("%s ended with pslverr and prdata %h", what, data));
    else if (!error && !mapped)
      fail($sformatf("%s ended OKAY with %h, expected pslverr and 0", what, data));
    else if (!error && data !== KEPT)
      fail($sformatf("%s ended OKAY with %h, expected %h or pslverr and 0", what, data, KEPT));

    // back to idle, then the word must still be there
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_access(0, map_addr(0, 0, 5), '0, data, error, done);
      if (done && error && data !== 0)
        fail($sformatf("refused read after rst_n gave prdata %h", data));
      if (done && !error)
        break;
    end
    if (!done || error)
      fail("map reads still refused long after rst_n");
    else if (data !== KEPT)
      fail($sformatf("map word 5 of page 0, partition 0 reads %h after rst_n, expected %h", data, KEPT));
  endtask

  // rst_n falls at every step of a window that spans the end of a map read or of an unmapped read, once for
  // every phase of clk at which an access phase can start
  task automatic run_rstread();
    int PHASES = 17;
    localparam real STEP_NS = 1.0;
    int first_step[2] = '{60, 0};
    int steps[2] = '{140, 120};
    int next_step[][2];
    int cut[][2];
    int wrong[2] = '{0, 0};
    string kind_name[2] = '{"map", "unmapped"};
    int left;
    int attempts;
    bit ended_first;
    void'($value$plusargs("rstread_phases=%d", PHASES));
    next_step = new[PHASES];
    cut = new[PHASES];
    left = PHASES * (steps[0] + steps[1]);
    attempts = 8 * left;
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < 2; kind++) begin
        next_step[phase][kind] = 0;
        cut[phase][kind] = 0;
      end
    map_write(0, 0, 5, 32'hA5A5_5A5A);
    map_expect(0, 0, 5);

    // each access takes the phase at hand, and the driver raises apb_penable 30 ns after a request made
    // just after a rising edge of pclk
    rule = "Interface, Error responses: a read cut by rst_n ends with pslverr and prdata 0, or OKAY with its data";
    for (int attempt = 0; left > 0 && attempt < attempts; attempt++) begin
      int phase;
      int kind;
      int errors_before = errors;
      @(posedge pclk);
      phase = int'($floor(clk_phase($realtime + 30.0) * PHASES / period_ns)) % PHASES;
      kind = (next_step[phase][0] * steps[1] <= next_step[phase][1] * steps[0]) ? 0 : 1;
      if (next_step[phase][kind] == steps[kind])
        continue;
      read_under_reset((kind == 0) ? map_addr(0, 0, 5) : 'h0014, kind == 0,
                       STEP_NS * (first_step[kind] + next_step[phase][kind]), ended_first);
      next_step[phase][kind]++;
      left--;
      if (!ended_first)
        cut[phase][kind]++;
      if (errors != errors_before)
        wrong[kind]++;
    end

    // every phase must see reads both cut by rst_n and ended before it
    rule = "";
    if (left > 0)
      fail($sformatf("testbench: %0d steps of the sweep were never reached", left));
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < 2; kind++)
        if (cut[phase][kind] == 0 || cut[phase][kind] == steps[kind])
          fail($sformatf("testbench: at clk phase %0.2f ns the window of %s reads missed their end",
                         period_ns * phase / PHASES, kind_name[kind]));
    $display("wrong responses: %0d of %0d map reads, %0d of %0d unmapped reads", wrong[0], PHASES * steps[0],
             wrong[1], PHASES * steps[1]);
  endtask

  // one named run
  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "maps": run_maps();
      "stalls": run_stalls();
      "longstall": run_longstall();
      "page": run_page();
      "burst": run_burst();
      "preset": run_preset();
      "rst": run_rst();
      "errors": run_errors();
      "sof_burst": run_sof_burst();
      "sof_backlog": run_sof_backlog();
      "sof_many": run_sof_many();
      "cut_overwrite": run_cut_overwrite();
      "cut_next": run_cut_next();
      "cut_lost": run_cut_lost();
      "cut_void": run_cut_void();
      "cut_void_stall": run_cut_void_stall();
      "cut_window": run_cut_window();
      "cut_disabled": run_cut_disabled();
      "allowance": run_allowance();
      "rstread": run_rstread();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic restart_clk();
    drain();
    @(negedge clk);
    rst_n = 0;
    note_clk_reset();
    repeat (6) @(posedge clk);
    #1.7;
    rst_n = 1;
    repeat (10) @(negedge pclk);
  endtask

  // main
  real watchdog_ns = 3.0e6;
  int runs_done = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed))
      rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    map_bound_ns = 280.0 * period_ns + 160.0;
    if (test == "workload" || test == "sof_burst" || test == "sof_backlog" || test == "sof_many"
        || test == "rstread")
      watchdog_ns = 6.0e6;
    for (int index = 0; index < test.len(); index++)
      if (test[index] == ":")
        watchdog_ns += 6.0e6;

    #1;
    rst_n = 0;
    presetn = 0;
    note_clk_reset();
    repeat (6) @(posedge clk);
    #3.3;
    presetn = 1;
    repeat (3) @(posedge clk);
    #1.7;
    rst_n = 1;
    repeat (10) @(negedge pclk);

    // several runs in one simulation, named with colons, each after a reset of the clk domain
    while (test.len() > 0) begin
      int cut;
      cut = test.len();
      for (int index = 0; index < test.len(); index++)
        if (test[index] == ":" && cut == test.len())
          cut = index;
      if (runs_done > 0)
        restart_clk();
      run_named(test.substr(0, cut - 1));
      runs_done++;
      test = (cut < test.len()) ? test.substr(cut + 1, test.len() - 1) : "";
    end
    finish_bench();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_bench();
  end

endmodule
