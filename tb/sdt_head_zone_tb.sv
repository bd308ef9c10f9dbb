module sdt_head_zone_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sdt_pkg::*;
  import sdt_model_pkg::*;

  localparam real DRIVE_DELAY = 1.0;        // inputs change this long after the clk edge
  localparam int ACK_LIMIT = 200;           // clk cycles
  localparam int LINE_GAP = 64;
  localparam int LINE_PERIOD = LINE_BEATS + LINE_GAP;
  localparam int LINE_LIMIT = 4 * LINE_PERIOD;   // clk cycles from a line's first offered beat to its last
  localparam int DRAIN_LIMIT = 4 * LINE_PERIOD;
  localparam int READY_DELAY = 8;           // clk cycles from the rst_n release to pix_ready
  localparam int RUN_LINES = 6;
  localparam int RUN_LENGTH_LOW = 32;       // pixels
  localparam int RUN_LENGTH_HIGH = 64;
  localparam int DENSE_LINES = 3;
  localparam int DENSE_THRESHOLD = 24;
  localparam int DENSE_LOW = -40;           // residual spread of the dense lines
  localparam int DENSE_HIGH = 40;
  localparam int DRIFT_LINES = 16;
  localparam int MISSING_LINES = 6;
  localparam int MISSING_LOW = 3;           // marks left out in a row
  localparam int MISSING_HIGH = 8;
  localparam int COMB_LINES = 5;
  localparam int COMB_START_LOW = 10;       // last zone without a mark
  localparam int COMB_START_HIGH = 40;
  localparam int DENSE_MISSING_LINES = 4;
  localparam int DENSE_WINDOW_LOW = 16;     // 1/64 pixel
  localparam int DENSE_WINDOW_HIGH = 128;
  localparam int LATE_LINES = 8;
  localparam int LATE_WINDOW_LOW = 85;      // 1/64 pixel
  localparam int LATE_WINDOW_HIGH = 216;
  localparam int LATE_MARKS_LOW = 43;       // first zone with a mark, in the lines that have marks
  localparam int BLANK_MARGIN = 3;          // pixels from the end of a blank stretch to the next mark
  localparam int SCALE_LOW = 32'h0000_F800; // 0.96875, the supported range
  localparam int SCALE_HIGH = 32'h0001_0800;
  localparam real PLACE_LIMIT = 8.0;        // pixels from n times the scale

  localparam logic [10:0] WORD_CTRL = 11'h000;
  localparam logic [10:0] WORD_STATUS = 11'h001;
  localparam logic [10:0] WORD_COMB_THRESHOLD = 11'h002;
  localparam logic [10:0] WORD_CAPTURE_WINDOW = 11'h003;
  localparam logic [10:0] WORD_LOOP_GAIN = 11'h004;
  localparam logic [10:0] WORD_DEFICIT_ON = 11'h005;
  localparam logic [10:0] WORD_DEFICIT_OFF = 11'h006;

  // CLOCK AND RESET
  real clk_period = 8.695;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic [15:0] pix_data = '0;
  logic pix_last = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [45:0] evt_data;
  logic evt_valid;
  logic host_req = 1'b0;
  logic host_write = 1'b0;
  logic [10:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic [31:0] host_rdata;
  logic host_ack;
  logic host_err;
  logic [3:0] mbist_fail;
  logic mbist_drained;
  logic [HEAD_CHAINS-1:0] scan_out;

  sdt_head dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_data(pix_data),
    .pix_last(pix_last),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(1'b1),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_rdata(host_rdata),
    .host_ack(host_ack),
    .host_err(host_err),
    .mbist_en(1'b0),
    .mbist_clear(1'b0),
    .mbist_cmd(MBIST_IDLE),
    .mbist_addr(9'd0),
    .mbist_data(1'b0),
    .mbist_fail(mbist_fail),
    .mbist_drained(mbist_drained),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CHECKS
  int checks = 0;
  int errors = 0;
  string first_error = "";
  string test_name = "peak_run";

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  // MODEL
  // Results are compared only while the zone table lies inside the supported range.
  sdt_head_checker head_model = new(0);
  bit exact = 1'b1;
  bit run_shadow = 1'b0;                    // CTRL.RUN as last written with OKAY

  function automatic void collect_model_failures();
    while (head_model.failures.size() > 0) fail(head_model.failures.pop_front());
  endfunction

  task automatic finish_run();
    collect_model_failures();
    checks += head_model.checks;
    $display("checks: %0d, %0d of them against the model, events: %0d", checks, head_model.checks,
             head_model.delivered);
    if (errors == 0 && checks < 100) fail($sformatf("only %0d checks ran", checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // HOST PORT
  // One request at a time, as the fan-out issues them.
  task automatic host_access(bit write, logic [10:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                             output bit error);
    int waited;
    @(posedge clk);
    #(DRIVE_DELAY);
    host_req = 1'b1;
    host_write = write;
    host_addr = address;
    host_wdata = wdata;
    @(posedge clk);
    #(DRIVE_DELAY);
    host_req = 1'b0;
    waited = 0;
    while (host_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(waited < ACK_LIMIT, $sformatf("no host_ack for word 0x%03h", address));
    rdata = host_rdata;
    error = host_err;
  endtask

  task automatic write_ok(logic [10:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    host_access(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of word 0x%03h got ERROR", address));
    if (!error) begin
      if (address == WORD_CTRL) run_shadow = data[0];
      head_model.push_write(address, data);
    end
  endtask

  task automatic read_ok(logic [10:0] address, output logic [31:0] data);
    bit error;
    host_access(1'b0, address, '0, data, error);
    check(!error, $sformatf("read of word 0x%03h got ERROR", address));
  endtask

  // compared with the model in line order
  task automatic read_model(logic [10:0] address, logic [31:0] mask, string what);
    logic [31:0] data;
    read_ok(address, data);
    head_model.push_check(address, data, mask, what);
  endtask

  // EVENTS
  always @(posedge clk) begin
    if (rst_n && evt_valid === 1'b1 && exact) begin
      head_model.take(evt_data);
      collect_model_failures();
    end
  end

  // PIXELS
  // Beats go back to back while pix_valid waits for pix_ready, then LINE_GAP idle cycles follow.
  sdt_line_pixels line_queue [$];
  sdt_line_pixels line_now = null;
  int beat = 0;
  int idle = 0;
  int lines_done = 0;
  longint offer_cycle = 0;                  // first cycle in which the current line's beat 0 was offered
  longint beat0_cycle [$];
  longint last_beat_cycle [$];

  always @(posedge clk) begin
    if (pix_valid && pix_ready === 1'b1 && line_now != null) begin
      if (beat == 0) begin
        beat0_cycle.push_back(cycle);
        if (run_shadow && exact) head_model.push_line(line_now);
      end
      beat++;
      if (beat == LINE_BEATS) begin
        last_beat_cycle.push_back(cycle);
        lines_done++;
        line_now = null;
        idle = LINE_GAP;
      end
    end
    if (idle > 0) begin
      pix_valid <= #(DRIVE_DELAY) 1'b0;
      idle--;
    end else begin
      if (line_now == null && line_queue.size() > 0) begin
        line_now = line_queue.pop_front();
        beat = 0;
        offer_cycle = cycle + 1;
      end
      if (line_now != null) begin
        pix_valid <= #(DRIVE_DELAY) 1'b1;
        pix_data <= #(DRIVE_DELAY) {line_now.pixel[2*beat+1], line_now.pixel[2*beat]};
        pix_last <= #(DRIVE_DELAY) beat == LINE_BEATS - 1;
      end else begin
        pix_valid <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // PIXEL READY
  bit ready_must_hold = 1'b0;
  int ready_count = 0;
  int low_stretch = 0;
  int longest_low = 0;
  longint low_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= 0;
      low_stretch <= 0;
    end else if (ready_count < READY_DELAY) begin
      ready_count <= ready_count + 1;
    end else begin
      check(!$isunknown(pix_ready), $sformatf("pix_ready unknown at cycle %0d", cycle));
      if (ready_must_hold) check(pix_ready === 1'b1, $sformatf("pix_ready low at cycle %0d, line %0d beat %0d", cycle,
                                                              lines_done, beat));
      if (pix_ready !== 1'b1) begin
        low_cycles++;
        low_stretch <= low_stretch + 1;
        if (low_stretch + 1 > longest_low) longest_low = low_stretch + 1;
      end else begin
        low_stretch <= 0;
      end
    end
  end

  // LINE CONTENT
  int label [LINE_PIXELS];                  // printed density, also loaded as the expected one
  int residual [LINE_PIXELS];
  bit [31:0] table_phase [ZONES];
  bit [31:0] table_scale [ZONES];

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * ($urandom_range(100000, 0) / 100000.0);
  endfunction

  function automatic int pixel_of(bit [31:0] phase);
    return int'($signed(phase)) >>> 16;
  endfunction

  function automatic void noise(int low, int high);
    for (int x = 0; x < LINE_PIXELS; x++) residual[x] = random_between(low, high);
  endfunction

  // a comb mark of the given height at a real pixel position, as a triangle 1.5 pixels wide
  function automatic void mark_at(real position, int height);
    int centre;
    centre = $rtoi(position + 1000.5) - 1000;
    for (int x = centre - 2; x <= centre + 2; x++) begin
      real distance;
      real weight;
      if (x < 0 || x >= LINE_PIXELS) continue;
      distance = x - position;
      if (distance < 0) distance = -distance;
      weight = 1.0 - distance / 1.5;
      if (weight > 0) residual[x] = $rtoi(height * weight + 0.5);
    end
  endfunction

  // a mark whose sides are given, with its maximum on one pixel
  function automatic void mark_sides(int pixel, int height, int side);
    if (pixel < 1 || pixel > LINE_PIXELS - 2) return;
    residual[pixel - 1] = side;
    residual[pixel] = height;
    residual[pixel + 1] = side;
  endfunction

  // a peak on every second pixel from first on
  function automatic void add_run(int first, int length);
    for (int k = 0; k < length; k++) begin
      if (first + k < 0 || first + k >= LINE_PIXELS) continue;
      residual[first + k] = (k % 2 == 0) ? random_between(130, 150) : 10;
    end
  endfunction

  function automatic sdt_line_pixels make_line();
    sdt_line_pixels line;
    line = new();
    for (int x = 0; x < LINE_PIXELS; x++) line.pixel[x] = sdt_head_model::clamp(label[x] + residual[x], 0, 255);
    return line;
  endfunction

  // SEQUENCES
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_zones();
    for (int z = 0; z < ZONES; z++) begin
      write_ok(ZONE_BASE + 11'(2 * z), table_phase[z]);
      write_ok(ZONE_BASE + 11'(2 * z + 1), table_scale[z]);
    end
  endtask

  task automatic load_density();
    for (int w = 0; w < 512; w++) begin
      write_ok(DENSITY_BASE + 11'(w), {8'(label[4*w+3]), 8'(label[4*w+2]), 8'(label[4*w+1]), 8'(label[4*w])});
    end
  endtask

  task automatic clear_deficits();
    for (int k = 0; k < 1024; k++) write_ok(DEFICIT_BASE + 11'(k), 32'd0);
  endtask

  task automatic load_config(int threshold, int window, int kp, int ki, int on, int off);
    write_ok(WORD_COMB_THRESHOLD, threshold);
    write_ok(WORD_CAPTURE_WINDOW, window);
    write_ok(WORD_LOOP_GAIN, (ki << 8) | kp);
    write_ok(WORD_DEFICIT_ON, on);
    write_ok(WORD_DEFICIT_OFF, off);
  endtask

  // Waits until every queued line is in; a line whose beats are not all taken within LINE_LIMIT cycles
  // ends the run, because the head cannot be brought back without rst_n.
  task automatic wait_lines(string what);
    forever begin
      @(posedge clk);
      if (line_now == null && line_queue.size() == 0) break;
      if (line_now != null && cycle - offer_cycle > LINE_LIMIT) begin
        fail($sformatf("%s: line %0d took only %0d of %0d beats in %0d cycles, pix_ready low for the last %0d",
                       what, lines_done, beat, LINE_BEATS, LINE_LIMIT, low_stretch));
        finish_run();
      end
    end
    clk_cycles(LINE_GAP);
  endtask

  task automatic stop_and_drain(string what);
    logic [31:0] status;
    longint start;
    write_ok(WORD_CTRL, 32'd0);
    start = cycle;
    forever begin
      read_ok(WORD_STATUS, status);
      if (status[1]) break;
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("%s: STATUS.DRAINED not set %0d cycles after RUN = 0", what, DRAIN_LIMIT));
        finish_run();
      end
    end
  endtask

  // every line of a group arrives at full rate, so each takes exactly the line period
  task automatic check_line_times(int first, string what);
    for (int i = first; i < beat0_cycle.size(); i++) begin
      check(last_beat_cycle[i] - beat0_cycle[i] == LINE_BEATS - 1,
            $sformatf("%s: line %0d took %0d cycles from beat 0 to its last beat, not %0d", what, i,
                      last_beat_cycle[i] - beat0_cycle[i] + 1, LINE_BEATS));
      if (i > first) begin
        check(beat0_cycle[i] - beat0_cycle[i-1] == LINE_PERIOD,
              $sformatf("%s: line %0d began %0d cycles after line %0d, not %0d", what, i,
                        beat0_cycle[i] - beat0_cycle[i-1], i - 1, LINE_PERIOD));
      end
    end
  endtask

  task automatic check_results(string what);
    read_model(WORD_STATUS, 32'h0000_000F, {what, " STATUS"});
    for (int word = 2; word <= 12; word++) read_model(11'(word), '1, {what, " register"});
    for (int word = 0; word < 2 * ZONES; word++) read_model(ZONE_BASE + 11'(word), '1, {what, " zone state"});
    for (int word = 0; word < 1024; word++) read_model(DEFICIT_BASE + 11'(word), '1, {what, " deficit state"});
    head_model.settle();
    collect_model_failures();
  endtask

  task automatic start_up();
    #1;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    clk_cycles(10);
  endtask

  // TABLES IN THE SUPPORTED RANGE
  // One scale for the whole row, each zone within 1.5 pixels of 32z times it plus a common offset, and
  // each printed mark within 0.4 pixel of its zone's phase.
  real mark_position [ZONES];
  real table_scale_nominal;

  task automatic range_table();
    real scale;
    real offset;
    scale = random_real(0.97, 1.03);
    offset = random_real(1.5, 3.5);
    for (int z = 0; z < ZONES; z++) begin
      real phase;
      phase = ZONE_NOZZLES * z * scale + offset + random_real(-1.5, 1.5);
      table_phase[z] = $rtoi(phase * 65536.0);
      table_scale[z] = $rtoi(scale * 65536.0 + 0.5);
      mark_position[z] = phase + random_real(-0.4, 0.4);
    end
    table_scale_nominal = scale;
    $display("zone table: scale %.4f, offset %.2f pixels", scale, offset);
  endtask

  // every mark present but those listed
  function automatic void add_marks(bit [ZONES-1:0] missing);
    for (int z = 0; z < ZONES; z++) begin
      if (missing[z] || mark_position[z] < 2.0 || mark_position[z] > LINE_PIXELS - 3.0) continue;
      mark_at(mark_position[z], 150);
    end
  endfunction

  // RUNS OF PEAKS
  // Each line carries runs of 32 to 64 pixels with a peak on every second one, starting one pixel before
  // a zone's mark, so that the next zones' marks lie inside the run. Some lines leave out one or two marks
  // ahead of a run. The peaks come one a beat, so the tracker must take one a cycle.
  task automatic test_peak_run();
    int lines_before;
    int runs;
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = 60;
    range_table();
    load_config(96, 128, 2, 4, 8, 4);
    clear_deficits();
    load_density();
    load_zones();

    ready_must_hold = 1'b1;
    write_ok(WORD_CTRL, 32'd1);
    runs = 0;
    for (int line = 0; line < RUN_LINES; line++) begin
      bit [ZONES-1:0] missing;
      int run_zone [$];
      int run_length [$];
      int first_zone;
      missing = '0;
      first_zone = 3 + line % 3;
      for (int z = first_zone; z <= 50; z += random_between(6, 9)) begin
        int gone;
        run_zone.push_back(z);
        if (z == first_zone) run_length.push_back((line % 2) ? RUN_LENGTH_HIGH : RUN_LENGTH_LOW);
        else run_length.push_back(random_between(RUN_LENGTH_LOW / 2, RUN_LENGTH_HIGH / 2) * 2);
        gone = (line + z) % 3;
        for (int k = 1; k <= gone; k++) missing[z - k] = 1'b1;
      end
      noise(-5, 5);
      add_marks(missing);
      foreach (run_zone[i]) add_run($rtoi(mark_position[run_zone[i]] + 1000.5) - 1000 - 1, run_length[i]);
      runs += run_zone.size();
      line_queue.push_back(make_line());
    end
    $display("%0d runs of peaks in %0d lines", runs, RUN_LINES);
    wait_lines("runs of peaks");
    check_line_times(0, "runs of peaks");
    stop_and_drain("runs of peaks");
    check_results("runs of peaks");

    // Dense random labels with a low threshold, combs present. In all lines but the last the label's
    // texture is finer on every second pixel, which puts a peak on nearly every beat of the line.
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = random_between(40, 100);
    range_table();
    load_config(DENSE_THRESHOLD, 128, 2, 4, 8, 4);
    load_density();
    load_zones();
    lines_before = beat0_cycle.size();
    write_ok(WORD_CTRL, 32'd1);
    for (int line = 0; line < DENSE_LINES; line++) begin
      noise(DENSE_LOW, DENSE_HIGH);
      if (line < DENSE_LINES - 1) begin
        for (int x = line % 2; x < LINE_PIXELS; x += 2) residual[x] = random_between(DENSE_THRESHOLD, 90);
      end
      add_marks('0);
      line_queue.push_back(make_line());
    end
    wait_lines("dense peaks");
    check_line_times(lines_before, "dense peaks");
    stop_and_drain("dense peaks");
    ready_must_hold = 1'b0;
    check_results("dense peaks");
    $display("marks accepted %0d, zones missed %0d, pix_ready low for %0d cycles", head_model.model.mark_count,
             head_model.model.miss_count, low_cycles);
  endtask

  // Results are defined only inside the supported range, so the zone states that the model ends with
  // must still lie in it, or the test itself is void.
  task automatic check_range(string what);
    int outside;
    string first_outside;
    outside = 0;
    for (int n = 0; n < NOZZLES; n++) begin
      int zone;
      int zone_phase;
      int zone_scale;
      real distance;
      zone = n / ZONE_NOZZLES;
      zone_phase = int'(head_model.model.phase[zone]);
      zone_scale = int'(head_model.model.scale[zone]);
      distance = (zone_phase + real'(n - ZONE_NOZZLES * zone) * zone_scale) / 65536.0 - n * table_scale_nominal;
      if (distance < 0) distance = -distance;
      if (zone_scale < SCALE_LOW || zone_scale > SCALE_HIGH || distance > PLACE_LIMIT) begin
        if (outside == 0) first_outside = $sformatf("nozzle %0d, zone scale %.5f, %.2f pixels from its place", n,
                                                    zone_scale / 65536.0, distance);
        outside++;
      end
    end
    check(outside == 0, $sformatf("%s: the zone table ended outside the supported range at %0d nozzles, first %s",
                                  what, outside, first_outside));
  endtask

  // RUNS OF PEAKS AFTER MISSING MARKS
  // Three to eight marks in a row are left out ahead of each run, so the zone counter lies that many
  // zones behind when the run's peaks begin to arrive one a beat. Line n leaves 3 + n mod 6 marks out
  // ahead of its first run and eight ahead of its second. KI 6 keeps the scales inside the supported
  // range over the six lines.
  task automatic test_peak_run_missing();
    int runs;
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = 60;
    range_table();
    load_config(96, 128, 2, 6, 8, 4);
    clear_deficits();
    load_density();
    load_zones();

    ready_must_hold = 1'b1;
    write_ok(WORD_CTRL, 32'd1);
    runs = 0;
    for (int line = 0; line < MISSING_LINES; line++) begin
      bit [ZONES-1:0] missing;
      int run_zone [$];
      int run_length [$];
      int gone;
      int zone;
      missing = '0;
      gone = MISSING_LOW + line % (MISSING_HIGH - MISSING_LOW + 1);
      zone = gone + random_between(0, 3);
      while (zone <= 50) begin
        run_zone.push_back(zone);
        if (run_zone.size() == 1) run_length.push_back((line % 2) ? RUN_LENGTH_HIGH : RUN_LENGTH_LOW);
        else run_length.push_back(random_between(RUN_LENGTH_LOW / 2, RUN_LENGTH_HIGH / 2) * 2);
        for (int k = 1; k <= gone; k++) missing[zone - k] = 1'b1;

        // The next gap starts past every mark that this run covers.
        gone = (run_zone.size() == 1) ? MISSING_HIGH : random_between(MISSING_LOW, MISSING_HIGH);
        zone += 3 + gone + random_between(0, 2);
      end
      noise(-5, 5);
      add_marks(missing);
      foreach (run_zone[i]) add_run($rtoi(mark_position[run_zone[i]] + 1000.5) - 1000 - 1, run_length[i]);
      runs += run_zone.size();
      line_queue.push_back(make_line());
    end
    $display("%0d runs of peaks after missing marks in %0d lines", runs, MISSING_LINES);
    wait_lines("runs after missing marks");
    check_line_times(0, "runs after missing marks");
    stop_and_drain("runs after missing marks");
    ready_must_hold = 1'b0;
    check_results("runs after missing marks");
    check_range("runs after missing marks");
    $display("marks accepted %0d, zones missed %0d, pix_ready low for %0d cycles", head_model.model.mark_count,
             head_model.model.miss_count, low_cycles);
  endtask

  // COMB FROM MID-LINE
  // The marks of zones 0 to k are left out, k from 10 to 40. From one pixel before the mark of zone
  // k + 1 to the line's end, even lines carry a peak on every second pixel and odd lines every mark.
  // KI 6 keeps the scales inside the supported range.
  task automatic test_comb_mid_line();
    string starts;
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = 60;
    range_table();
    load_config(96, 128, 2, 6, 8, 4);
    clear_deficits();
    load_density();
    load_zones();

    ready_must_hold = 1'b1;
    write_ok(WORD_CTRL, 32'd1);
    starts = "";
    for (int line = 0; line < COMB_LINES; line++) begin
      bit [ZONES-1:0] missing;
      int last_missing;
      case (line)
        0: last_missing = COMB_START_LOW;
        2: last_missing = COMB_START_HIGH;
        default: last_missing = random_between(COMB_START_LOW, COMB_START_HIGH);
      endcase
      missing = '0;
      for (int z = 0; z <= last_missing; z++) missing[z] = 1'b1;
      noise(-5, 5);
      add_marks(missing);
      if (line % 2 == 0) begin
        int first;
        first = $rtoi(mark_position[last_missing + 1] + 1000.5) - 1000 - 1;
        add_run(first, LINE_PIXELS - first);
        starts = {starts, $sformatf(" peaks from zone %0d", last_missing + 1)};
      end else begin
        starts = {starts, $sformatf(" marks from zone %0d", last_missing + 1)};
      end
      line_queue.push_back(make_line());
    end
    $display("comb lines:%s", starts);
    wait_lines("comb from mid-line");
    check_line_times(0, "comb from mid-line");
    stop_and_drain("comb from mid-line");
    ready_must_hold = 1'b0;
    check_results("comb from mid-line");
    check_range("comb from mid-line");
    $display("marks accepted %0d, zones missed %0d, pix_ready low for %0d cycles", head_model.model.mark_count,
             head_model.model.miss_count, low_cycles);
  endtask

  // DENSE PEAKS WITH MARKS MISSING
  // Dense random labels under a low threshold put a peak on nearly every beat. Groups of three to eight
  // marks in a row are left out where the label is blank, so the dense peaks resume with the zone
  // counter that many zones behind. The capture window is random, and KI 8 keeps the scales of zones
  // that take random peaks inside the supported range.
  task automatic test_dense_missing();
    int window;
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = random_between(40, 100);
    range_table();
    window = random_between(DENSE_WINDOW_LOW, DENSE_WINDOW_HIGH);
    load_config(DENSE_THRESHOLD, window, 2, 8, 8, 4);
    clear_deficits();
    load_density();
    load_zones();

    ready_must_hold = 1'b1;
    write_ok(WORD_CTRL, 32'd1);
    for (int line = 0; line < DENSE_MISSING_LINES; line++) begin
      bit [ZONES-1:0] missing;
      bit blank [LINE_PIXELS];
      int zone;
      missing = '0;
      for (int x = 0; x < LINE_PIXELS; x++) blank[x] = 1'b0;
      zone = random_between(0, 4);
      while (zone < ZONES) begin
        int gone;
        int first;
        int last;
        gone = random_between(MISSING_LOW, MISSING_HIGH);
        if (zone + gone >= ZONES) break;
        for (int z = zone; z < zone + gone; z++) missing[z] = 1'b1;
        first = $rtoi(mark_position[zone] + 1000.5) - 1000 - BLANK_MARGIN;
        last = $rtoi(mark_position[zone + gone] + 1000.5) - 1000 - BLANK_MARGIN;
        for (int x = first; x <= last; x++) if (x >= 0) blank[x] = 1'b1;
        zone += gone + random_between(1, 4);
      end
      noise(DENSE_LOW, DENSE_HIGH);
      for (int x = line % 2; x < LINE_PIXELS; x += 2) residual[x] = random_between(DENSE_THRESHOLD, 90);
      for (int x = 0; x < LINE_PIXELS; x++) if (blank[x]) residual[x] = random_between(-5, 5);
      add_marks(missing);
      line_queue.push_back(make_line());
    end
    $display("%0d dense lines with marks missing, capture window %0d", DENSE_MISSING_LINES, window);
    wait_lines("dense peaks, marks missing");
    check_line_times(0, "dense peaks, marks missing");
    stop_and_drain("dense peaks, marks missing");
    ready_must_hold = 1'b0;
    check_results("dense peaks, marks missing");
    check_range("dense peaks, marks missing");
    $display("marks accepted %0d, zones missed %0d, pix_ready low for %0d cycles", head_model.model.mark_count,
             head_model.model.miss_count, low_cycles);
  endtask

  // PEAKS PAST ZONE 63 IN LINES WITHOUT AN ACCEPTED MARK
  // Every zone lies on its mark: phase(z) = 32 z s + o, s from 0.97 to 0.99 pixel per nozzle, o from -3 to
  // 0 pixels. Even lines leave every mark out; odd lines carry the marks only from a zone between 43 and
  // 63 on, which the rules decide against the first pairs of zones, so these lines accept no mark either.
  // From 3 to 6 pixels past zone 63's phase and capture window to the line's end, a peak on every second
  // pixel then arrives one a beat.
  task automatic test_late_peaks();
    real scale;
    real offset;
    int window;
    string lines;
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = 60;
    scale = random_real(0.97, 0.99);
    offset = random_real(-3.0, 0.0);
    for (int z = 0; z < ZONES; z++) begin
      real phase;
      phase = ZONE_NOZZLES * z * scale + offset;
      table_phase[z] = $rtoi(phase * 65536.0 + 1000000.5) - 1000000;
      table_scale[z] = $rtoi(scale * 65536.0 + 0.5);
      mark_position[z] = phase;
    end
    table_scale_nominal = scale;
    window = random_between(LATE_WINDOW_LOW, LATE_WINDOW_HIGH);
    $display("zone table: scale %.4f, offset %.2f pixels, capture window %0d", scale, offset, window);
    load_config(96, window, 2, 6, 32767, 4);
    clear_deficits();
    load_density();
    load_zones();

    ready_must_hold = 1'b1;
    write_ok(WORD_CTRL, 32'd1);
    lines = "";
    for (int line = 0; line < LATE_LINES; line++) begin
      bit [ZONES-1:0] missing;
      int first_mark;
      int first;
      first_mark = ZONES;
      if (line % 2 == 1) first_mark = (line == 1) ? ZONES - 2 : random_between(LATE_MARKS_LOW, ZONES - 1);
      missing = '0;
      for (int z = 0; z < first_mark; z++) missing[z] = 1'b1;
      noise(-6, 6);
      add_marks(missing);
      first = $rtoi(mark_position[ZONES - 1] + window / 64.0 + 1000.0) - 1000 + 1 + random_between(3, 6);
      add_run(first, LINE_PIXELS - first);
      lines = {lines, (first_mark == ZONES) ? " no marks," : $sformatf(" marks from zone %0d,", first_mark),
               $sformatf(" %0d peaks from pixel %0d;", (LINE_PIXELS - first + 1) / 2, first)};
      line_queue.push_back(make_line());
    end
    $display("late peaks:%s", lines);
    wait_lines("late peaks");
    check_line_times(0, "late peaks");
    stop_and_drain("late peaks");
    ready_must_hold = 1'b0;
    check_results("late peaks");
    check_range("late peaks");
    $display("marks accepted %0d, zones missed %0d, pix_ready low for %0d cycles", head_model.model.mark_count,
             head_model.model.miss_count, low_cycles);
  endtask

  // OUTSIDE THE SUPPORTED RANGE
  // Every line must be taken whole, pix_ready may fall for a while, and RUN = 0 then 1 with a table
  // back in range gives exact results again.
  task automatic nominal_table(int offset);
    for (int z = 0; z < ZONES; z++) begin
      table_phase[z] = (ZONE_NOZZLES * z + offset) << 16;
      table_scale[z] = 32'h0001_0000;
      mark_position[z] = ZONE_NOZZLES * z + offset;
    end
  endtask

  task automatic off_range_setup(int window);
    exact = 1'b0;
    for (int x = 0; x < LINE_PIXELS; x++) label[x] = random_between(45, 100);
    load_config(100, window, 2, 4, 1024, 512);
    clear_deficits();
    load_density();
  endtask

  // one line of residuals within +-40, no peak
  task automatic flat_line();
    noise(-40, 40);
    line_queue.push_back(make_line());
  endtask

  task automatic off_range_line(string what);
    write_ok(WORD_CTRL, 32'd1);
    flat_line();
    wait_lines(what);
    stop_and_drain(what);
    $display("%s: line taken, pix_ready low for %0d cycles at most in a row", what, longest_low);
  endtask

  // a line inside the range after the head was outside it: the model takes the memories as read
  task automatic back_in_range(string what);
    logic [31:0] data;
    range_table();
    load_zones();
    for (int k = 0; k < 1024; k++) begin
      read_ok(DEFICIT_BASE + 11'(k), data);
      head_model.model.deficit[k] = data;
    end
    for (int word = 2; word <= 12; word++) begin
      read_ok(11'(word), data);
      head_model.model.write_word(word, data);
    end
    begin
      logic [31:0] counts [4];
      for (int i = 0; i < 4; i++) read_ok(11'(9 + i), counts[i]);
      read_ok(11'd8, data);
      head_model.model.line_count = data[19:0];
      head_model.model.event_count = counts[0];
      head_model.model.drop_count = counts[1];
      head_model.model.mark_count = counts[2];
      head_model.model.miss_count = counts[3];
    end
    head_model.model.fresh = 1'b0;
    exact = 1'b1;
    ready_must_hold = 1'b1;
    write_ok(WORD_CTRL, 32'd1);
    noise(-5, 5);
    add_marks('0);
    line_queue.push_back(make_line());
    wait_lines({what, ", back in range"});
    check_line_times(beat0_cycle.size() - 1, {what, ", back in range"});
    stop_and_drain({what, ", back in range"});
    ready_must_hold = 1'b0;
    check_results({what, ", back in range"});
  endtask

  // zone 1 left of pixel 0
  task automatic test_off_range_left();
    int places [2] = '{-20, -60};
    off_range_setup(128);
    foreach (places[i]) begin
      nominal_table(16);
      table_phase[1] = places[i] << 16;
      load_zones();
      off_range_line($sformatf("zone 1 at pixel %0d", places[i]));
    end
    back_in_range("zone 1 left of pixel 0");
  endtask

  // one zone's scale negative, no mark changes the table
  task automatic test_off_range_reverse();
    int zones [3] = '{6, 47, 20};
    real scales [3] = '{-1.0, -2.0, -0.25};
    off_range_setup(0);
    foreach (zones[i]) begin
      nominal_table(16);
      table_scale[zones[i]] = $rtoi(scales[i] * 65536.0);
      load_zones();
      off_range_line($sformatf("zone %0d at scale %.2f", zones[i], scales[i]));
    end
    back_in_range("negative scale");
  endtask

  // one zone ahead of the next
  task automatic test_off_range_ahead();
    int zones [3] = '{12, 40, 57};
    int ahead [3] = '{36, 48, 40};
    off_range_setup(128);
    foreach (zones[i]) begin
      nominal_table(16);
      table_phase[zones[i]] = table_phase[zones[i] + 1] + (ahead[i] << 16);
      load_zones();
      off_range_line($sformatf("zone %0d %0d pixels ahead of zone %0d", zones[i], ahead[i], zones[i] + 1));
    end
    back_in_range("zone ahead of the next");
  endtask

  // The tracker's own rule 2 drives zone z0 away: each line a peak lies 3 pixels right of its phase, the
  // marks of z0 and z0 + 1 are missing and KP 0 moves the phase by the whole error. After sixteen lines z0
  // lies 48 pixels right of its mark's place; then two lines follow with no peak.
  task automatic test_off_range_drift();
    int drift_zone;
    int window;
    int phase_pixel;
    int lines_before;
    drift_zone = random_between(10, 50);
    window = (TAPS == 2) ? 224 : 255;
    off_range_setup(window);
    write_ok(WORD_LOOP_GAIN, 32'h0000_0F00);   // KP 0, KI 15
    nominal_table(0);
    load_zones();
    write_ok(WORD_CTRL, 32'd1);
    phase_pixel = ZONE_NOZZLES * drift_zone;
    lines_before = beat0_cycle.size();
    for (int line = 0; line < DRIFT_LINES; line++) begin
      noise(-5, 5);
      for (int z = 0; z < ZONES; z++) begin
        if (z != drift_zone && z != drift_zone + 1) mark_sides(ZONE_NOZZLES * z, 150, 120);
      end
      phase_pixel += ((window - 20) * 1024) >>> 16;
      mark_sides(phase_pixel, 150, 120);
      line_queue.push_back(make_line());
    end
    repeat (2) flat_line();
    wait_lines($sformatf("zone %0d drifting", drift_zone));
    stop_and_drain($sformatf("zone %0d drifting", drift_zone));
    $display("zone %0d drifted to pixel %0d in %0d lines, two lines without peaks followed", drift_zone, phase_pixel,
             DRIFT_LINES);
    $display("pix_ready low for %0d cycles at most in a row", longest_low);
    check(beat0_cycle.size() - lines_before == DRIFT_LINES + 2, "drifting zone: not every line arrived");
    back_in_range("drifting zone");
  endtask

  // VERDICT
  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    start_up();
    case (test_name)
      "peak_run": test_peak_run();
      "peak_run_missing": test_peak_run_missing();
      "comb_mid_line": test_comb_mid_line();
      "dense_missing": test_dense_missing();
      "late_peaks": test_late_peaks();
      "off_range_left": test_off_range_left();
      "off_range_reverse": test_off_range_reverse();
      "off_range_ahead": test_off_range_ahead();
      "off_range_drift": test_off_range_drift();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #(3_000_000);
    fail("watchdog after 3 ms");
    finish_run();
  end

endmodule
