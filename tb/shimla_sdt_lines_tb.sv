module shimla_sdt_lines_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sdt_pkg::*;
  import sdt_model_pkg::*;

  localparam real HCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam int HEADS = 4;
  localparam int LINE_GAP = 64;
  localparam int READY_DELAY = 8;           // clk cycles from the rst_n release to pix_ready
  localparam int BSR_LENGTH = 12;
  localparam int AHB_WAIT_LIMIT = 400;      // hclk cycles
  localparam logic [BSR_LENGTH-1:0] BSR_CAPTURE = 12'hA5C;

  localparam real DRIVE_DELAY = 1.0;        // inputs change this long after their clock edge
  localparam real SHORT_RESET = 3.0;        // a rst_n pulse between two clk edges
  localparam real EDGE_RESET = 10.0;        // a rst_n pulse that one clk edge samples
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam int WORD_CTRL = 0;
  localparam int WORD_STATUS = 1;
  localparam int WORD_ZONE = 'h080;
  localparam int WORD_DENSITY = 'h200;
  localparam int WORD_DEFICIT = 'h400;


  // CLOCKS AND RESETS
  real clk_period = 8.695;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  longint cycle = 0;

  // PORTS
  logic [15:0] pix_data [HEADS];
  logic pix_last [HEADS];
  logic pix_valid [HEADS];
  logic pix_ready [HEADS];
  logic [47:0] evt_data;
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic hready_hold = 1'b0;                 // another slave stretching the bus
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic bsr_select;
  logic bsr_capture;
  logic bsr_shift;
  logic bsr_update;
  logic bsr_mode;
  logic bsr_tdo;

  assign ahb_hready = ahb_hreadyout && !hready_hold;

  shimla_sdt dut (
    .clk (clk),
    .rst_n (rst_n),
    .pix0_data (pix_data[0]),
    .pix0_last (pix_last[0]),
    .pix0_valid (pix_valid[0]),
    .pix0_ready (pix_ready[0]),
    .pix1_data (pix_data[1]),
    .pix1_last (pix_last[1]),
    .pix1_valid (pix_valid[1]),
    .pix1_ready (pix_ready[1]),
    .pix2_data (pix_data[2]),
    .pix2_last (pix_last[2]),
    .pix2_valid (pix_valid[2]),
    .pix2_ready (pix_ready[2]),
    .pix3_data (pix_data[3]),
    .pix3_last (pix_last[3]),
    .pix3_valid (pix_valid[3]),
    .pix3_ready (pix_ready[3]),
    .evt_data (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .hclk (hclk),
    .hresetn (hresetn),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hburst (ahb_hburst),
    .ahb_hprot (ahb_hprot),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .test_mode (test_mode),
    .scan_en (1'b0),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo),
    .tdo_en (tdo_en),
    .trst_n (trst_n),
    .bsr_select (bsr_select),
    .bsr_capture (bsr_capture),
    .bsr_shift (bsr_shift),
    .bsr_update (bsr_update),
    .bsr_mode (bsr_mode),
    .bsr_tdo (bsr_tdo)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  realtime hclk_edge = -1.0;

  initial begin
    #3.1;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
      if (hclk) hclk_edge = $realtime;
    end
  end

  initial begin
    #7.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // every reset falls at 1 ns, so that it acts before the first clock edge
  initial begin
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

  // CHECKS
  int checks = 0;
  longint cycle_checks = 0;
  int errors = 0;
  string first_error = "";
  string test_name = "short_cut";
  bit verbose = 1'b0;
  int minimum_checks = 100;

  event give_up;

  function automatic void fail(string text);
    errors++;
    if (errors == 200) -> give_up;
    if (first_error == "") first_error = text;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  function automatic void check_cycle(bit ok, string text);
    cycle_checks++;
    if (!ok) fail(text);
  endfunction

  function automatic void check_cycle_bit(bit ok, string text, int number);
    cycle_checks++;
    if (!ok) fail($sformatf("%s (%0d)", text, number));
  endfunction

  // MODEL
  sdt_merge_checker merge = new();

  function automatic void collect_model_failures();
    for (int h = 0; h < HEADS; h++) begin
      while (merge.heads[h].failures.size() > 0) fail(merge.heads[h].failures.pop_front());
    end
  endfunction

  function automatic int model_checks();
    int total;
    total = 0;
    for (int h = 0; h < HEADS; h++) total += merge.heads[h].checks;
    return total;
  endfunction

  // PIXEL JOBS
  class pixel_job;
    sdt_line_pixels line;
    int gap;
    int bubble_beat [$];
    int bubble_length [$];
    int framing_beat;

    function new();
      line = new();
      gap = LINE_GAP;
      framing_beat = -1;
    endfunction
  endclass

  // LINE CONTENT OF ONE HEAD
  class line_scene;
    real scale;                             // pixels per nozzle
    real wander;                            // pixels
    real zone_wander [ZONES];               // added to wander, per zone
    real jitter;                            // peak to peak, pixels
    real subpixel;                          // mark offset from a pixel centre, with mark_pattern
    int comb_amplitude;
    int noise;
    int texture_low;
    int texture_high;
    byte unsigned label [LINE_PIXELS];
    int band_first [$];
    int band_last [$];
    int band_depth [$];
    bit mark_pattern;                       // parity and sign of every mark set by zone and line
    int bubble_every;                       // marks followed by a pix_valid bubble, 0 for none
    int bubble_length;
    int dropout;                            // percent of marks left out
    bit [ZONES-1:0] missing;                // zones whose mark is never printed
    bit [ZONES-1:0] kept;                   // zones whose mark dropout never takes
    int stray_pixel [$];                    // peaks that belong to no zone
    int pattern_count [8];                  // parity, sign, bubble of the marks sent

    function new();
      scale = 1.0;
      wander = 0.0;
      jitter = 0.0;
      subpixel = 0.3;
      comb_amplitude = 150;
      noise = 2;
      texture_low = 0;
      texture_high = 0;
      mark_pattern = 1'b0;
      bubble_every = 0;
      bubble_length = 11;
      dropout = 0;
      missing = '0;
      kept = '0;
      for (int z = 0; z < ZONES; z++) zone_wander[z] = 0.0;
      for (int x = 0; x < LINE_PIXELS; x++) label[x] = 0;
      for (int k = 0; k < 8; k++) pattern_count[k] = 0;
    endfunction

    static function int random_between(int low, int high);
      return low + int'($urandom_range(high - low, 0));
    endfunction

    function void random_label(int low, int high);
      for (int x = 0; x < LINE_PIXELS; x++) label[x] = $urandom_range(high, low);
    endfunction

    function void flat_label(int first_pixel, int last_pixel, int value);
      for (int x = first_pixel; x <= last_pixel; x++) if (x >= 0 && x < LINE_PIXELS) label[x] = value;
    endfunction

    function void add_band(int first_nozzle, int last_nozzle, int depth);
      band_first.push_back(first_nozzle);
      band_last.push_back(last_nozzle);
      band_depth.push_back(depth);
    endfunction

    function real nozzle_position(int nozzle);
      return nozzle * scale + wander + zone_wander[nozzle / ZONE_NOZZLES];
    endfunction

    function bit [31:0] density_word(int word);
      return {label[4*word+3], label[4*word+2], label[4*word+1], label[4*word]};
    endfunction

    function bit [31:0] zone_phase(int zone);
      return $rtoi(nozzle_position(ZONE_NOZZLES * zone) * 65536.0);
    endfunction

    function bit [31:0] zone_scale();
      return $rtoi(scale * 65536.0 + 0.5);
    endfunction

    function pixel_job make_job(int line_index);
      pixel_job job;
      int value [LINE_PIXELS];
      job = new();
      for (int x = 0; x < LINE_PIXELS; x++) begin
        value[x] = label[x] + random_between(texture_low, texture_high) + random_between(-noise, noise);
      end

      // streak bands
      foreach (band_first[b]) begin
        int first_pixel;
        int last_pixel;
        first_pixel = $rtoi(nozzle_position(band_first[b]) + 0.5);
        last_pixel = $rtoi(nozzle_position(band_last[b]) + 0.5);
        for (int x = first_pixel; x <= last_pixel; x++) if (x >= 0 && x < LINE_PIXELS) value[x] -= band_depth[b];
      end

      // comb marks
      for (int z = 0; z < ZONES; z++) begin
        real mark;
        int centre;
        int base;
        int pattern;
        mark = nozzle_position(ZONE_NOZZLES * z) + jitter * ($urandom_range(1000, 0) / 1000.0 - 0.5);
        centre = $rtoi(mark + 1000.5) - 1000;
        pattern = 0;
        if (mark_pattern) begin
          int parity;
          int sign;
          parity = ((z >> 1) + line_index) & 1;
          sign = (z + (line_index >> 1)) & 1;
          if ((centre & 1) != parity) centre += (mark > centre) ? 1 : -1;
          mark = centre + (sign ? subpixel : -subpixel);
          pattern = parity * 4 + sign * 2;
        end
        if (centre < 0 || centre > LINE_PIXELS - 1) continue;
        if (missing[z] || ($urandom_range(99, 0) < dropout && !kept[z])) continue;
        base = random_between(texture_low, texture_high);
        for (int x = centre - 3; x <= centre + 3; x++) begin
          real distance;
          real weight;
          if (x < 0 || x >= LINE_PIXELS) continue;
          distance = x - mark;
          if (distance < 0) distance = -distance;
          weight = 1.0 - distance / 1.5;
          if (weight < 0) weight = 0;
          value[x] = label[x] + base + $rtoi(comb_amplitude * weight + 0.5);
        end
        if (bubble_every > 0 && (z + line_index) % bubble_every == 0) begin
          job.bubble_beat.push_back((centre + 1) / 2);
          job.bubble_length.push_back(bubble_length);
          pattern += 1;
        end
        pattern_count[pattern]++;
      end

      foreach (stray_pixel[k]) begin
        value[stray_pixel[k]] = label[stray_pixel[k]] + comb_amplitude;
        value[stray_pixel[k] - 1] = label[stray_pixel[k] - 1] + comb_amplitude / 2;
        value[stray_pixel[k] + 1] = label[stray_pixel[k] + 1] + comb_amplitude / 2;
      end

      for (int x = 0; x < LINE_PIXELS; x++) job.line.pixel[x] = sdt_head_model::clamp(value[x], 0, 255);
      return job;
    endfunction
  endclass

  line_scene scene [HEADS];

  // PIXEL DRIVERS
  pixel_job jobs [HEADS][$];
  bit run_shadow [HEADS];                   // CTRL.RUN as last written with OKAY
  bit line_cut [HEADS];                     // rst_n came inside a processed line
  longint beat0_cycle [HEADS][$];
  int lines_sent [HEADS];
  bit driver_busy [HEADS];
  int ready_count = 0;

  initial begin
    for (int h = 0; h < HEADS; h++) begin
      run_shadow[h] = 1'b0;
      line_cut[h] = 1'b0;
      lines_sent[h] = 0;
      driver_busy[h] = 1'b0;
    end
  end

  // A rst_n pulse that no clk edge samples still resets the heads, so the drivers drop their line too.
  bit pulse_seen [HEADS];

  always @(negedge rst_n) for (int h = 0; h < HEADS; h++) pulse_seen[h] = 1'b1;

  for (genvar h = 0; h < HEADS; h++) begin : pixel_driver
    pixel_job job;
    int beat;
    int idle;
    int bubble_index;
    bit processed;

    initial begin
      pix_valid[h] = 1'b0;
      pix_data[h] = '0;
      pix_last[h] = 1'b0;
      job = null;
      idle = 0;
    end

    always @(posedge clk) begin
      if (!rst_n || pulse_seen[h]) begin
        pulse_seen[h] = 1'b0;
        if (job != null && beat > 0 && processed) line_cut[h] = 1'b1;
        job = null;
        idle = 0;
        pix_valid[h] <= #(DRIVE_DELAY) 1'b0;
      end else begin
        if (pix_valid[h] && pix_ready[h] && job != null) begin
          if (beat == 0) begin
            beat0_cycle[h].push_back(cycle);
            if (verbose) $display("[%0t] head %0d line %0d beat 0 at cycle %0d, RUN %b", $time, h, lines_sent[h], cycle,
                                  run_shadow[h]);
            processed = run_shadow[h];
            lines_sent[h]++;
            if (processed) begin
              merge.heads[h].push_line(job.line);
            end
          end
          if (beat == job.framing_beat) merge.heads[h].push_framing();
          while (bubble_index < job.bubble_beat.size() && job.bubble_beat[bubble_index] < beat) bubble_index++;
          if (bubble_index < job.bubble_beat.size() && job.bubble_beat[bubble_index] == beat) begin
            idle = job.bubble_length[bubble_index];
            bubble_index++;
          end
          beat++;
          if (beat == LINE_BEATS) begin
            idle = job.gap;
            job = null;
          end
        end
        if (idle > 0) begin
          pix_valid[h] <= #(DRIVE_DELAY) 1'b0;
          idle--;
        end else begin
          if (job == null && jobs[h].size() > 0) begin
            job = jobs[h].pop_front();
            beat = 0;
            bubble_index = 0;
          end
          if (job != null) begin
            pix_valid[h] <= #(DRIVE_DELAY) 1'b1;
            pix_data[h] <= #(DRIVE_DELAY) {job.line.pixel[2*beat+1], job.line.pixel[2*beat]};
            pix_last[h] <= #(DRIVE_DELAY) (beat == LINE_BEATS - 1) ^ (beat == job.framing_beat);
          end else begin
            pix_valid[h] <= #(DRIVE_DELAY) 1'b0;
          end
        end
      end
      driver_busy[h] = job != null || idle > 0 || jobs[h].size() > 0;
    end
  end

  // Outputs are judged from the second edge of each clock on, once the resets have acted.
  int clk_edges = 0;
  int hclk_edges = 0;
  int tck_edges = 0;

  always @(posedge clk) if (clk_edges < 2) clk_edges <= clk_edges + 1;
  always @(posedge hclk) if (hclk_edges < 2) hclk_edges <= hclk_edges + 1;
  always @(posedge tck) if (tck_edges < 2) tck_edges <= tck_edges + 1;

  // PIXEL READY
  logic ready_before [HEADS];
  bit ready_may_fall [HEADS];               // the head's scene lies outside the supported range
  int ready_low_cycles [HEADS];

  initial for (int h = 0; h < HEADS; h++) begin
    ready_may_fall[h] = 1'b0;
    ready_low_cycles[h] = 0;
  end

  always @(posedge clk) for (int h = 0; h < HEADS; h++) ready_before[h] <= pix_ready[h];

  // rst_n may fall and rise between two clk edges, which in capture resets every level without an edge
  bit reset_pulsed = 1'b0;

  always @(negedge rst_n) reset_pulsed = 1'b1;

  always @(posedge clk) begin
    if (clk_edges < 2) begin
    end else if (!rst_n || reset_pulsed) begin
      ready_count <= 0;
      reset_pulsed = 1'b0;
      if (!rst_n) for (int h = 0; h < HEADS; h++) check_cycle_bit(pix_ready[h] === 1'b0, "pix_ready high in reset, head", h);
    end else begin
      if (ready_count < READY_DELAY) ready_count <= ready_count + 1;
      else for (int h = 0; h < HEADS; h++) begin
        if (!ready_may_fall[h]) check_cycle_bit(pix_ready[h] === 1'b1, "pix_ready low out of reset, head", h);
        else if (pix_ready[h] !== 1'b1) ready_low_cycles[h]++;
      end
      if (verbose) for (int h = 0; h < HEADS; h++) if (pix_ready[h] !== ready_before[h]) begin
        $display("[%0t] pix%0d_ready %b at cycle %0d, line %0d", $time, h, pix_ready[h], cycle, beat0_cycle[h].size());
      end
    end
  end

  // EVENT PORT
  int evt_ready_percent = 100;
  bit evt_stall = 1'b0;
  int evt_allowance = 0;                    // transfers still allowed while stalled
  bit evt_waiting = 1'b0;
  logic [47:0] evt_held;
  bit transfer_log = 1'b0;
  longint transfer_cycle [$];               // cycle and head of every transfer while logged
  int transfer_head [$];

  always @(posedge clk) begin
    if (clk_edges < 2) begin
    end else if (!rst_n) begin
      check_cycle(evt_valid === 1'b0, "evt_valid high in reset");
      evt_waiting <= 1'b0;
    end else begin
      check_cycle(!$isunknown(evt_valid), "evt_valid unknown");
      if (evt_waiting) begin
        check_cycle(evt_valid === 1'b1, "evt_valid fell before the transfer");
        check_cycle(evt_data === evt_held, "evt_data changed while evt_valid waited");
      end
      if (evt_valid && evt_ready) begin
        merge.take(evt_data);
        if (evt_stall && evt_allowance > 0) evt_allowance--;
        if (transfer_log) begin
          transfer_cycle.push_back(cycle);
          transfer_head.push_back(evt_data[47:46]);
        end
        collect_model_failures();
      end
      evt_waiting <= evt_valid && !evt_ready;
      evt_held <= evt_data;
    end
    evt_ready <= #(DRIVE_DELAY) evt_stall ? evt_allowance > 0 : ($urandom_range(99, 0) < evt_ready_percent);
  end

  // AHB-LITE MONITOR
  bit data_phase = 1'b0;                    // a transfer of ours is in its data phase
  bit error_first = 1'b0;

  always @(posedge hclk) begin
    if (hclk_edges < 2) begin
    end else if (!hresetn) begin
      check_cycle(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hreadyout low or hresp high in hresetn");
      error_first <= 1'b0;
    end else begin
      check_cycle(!$isunknown({ahb_hreadyout, ahb_hresp}), "hreadyout or hresp unknown");
      if (error_first) check_cycle(ahb_hreadyout && ahb_hresp, "ERROR response without its second cycle");
      if (ahb_hresp && ahb_hreadyout) check_cycle(error_first, "ERROR response without its first cycle");
      if (!data_phase) check_cycle(ahb_hreadyout && !ahb_hresp, "wait or ERROR outside a data phase");
      error_first <= ahb_hresp && !ahb_hreadyout;
    end
    if (verbose && (ahb_htrans[1] || data_phase || !ahb_hreadyout)) begin
      $display("[%0t] ahb sel %b addr %04h trans %0d write %b wdata %08h | ready %b resp %b rdata %08h", $time, ahb_hsel,
               ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
  end

  bit ahb_aborted;
  int ahb_data_edges;                       // hclk edges of the last data phase, the response's included

  // TAP
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  logic [3:0] tap_ir = IR_IDCODE;
  logic [3:0] tap_ir_shift;
  logic [BSR_LENGTH-1:0] bsr_chain = '0;
  logic [BSR_LENGTH-1:0] bsr_latched = '0;

  assign bsr_tdo = bsr_chain[0];

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RTI;
      default: return TLR;
    endcase
  endfunction

  function automatic bit bsr_instruction(logic [3:0] ir);
    return ir == IR_EXTEST || ir == IR_SAMPLE;
  endfunction

  // TAP MONITOR AND PAD RING
  always @(posedge tck or negedge trst_n or posedge test_mode) begin
    if (!trst_n || test_mode) begin
      tap_state <= TLR;
      tap_ir <= IR_IDCODE;
    end else if (tck_edges >= 2) begin
      check_cycle_bit(tdo_en === (tap_state == SHIFT_DR || tap_state == SHIFT_IR), "tdo_en wrong in TAP state",
                      tap_state);
      if (tap_state != UPDATE_IR) begin
        check_cycle_bit(bsr_select === bsr_instruction(tap_ir), "bsr_select wrong with IR", tap_ir);
        check_cycle_bit(bsr_mode === (tap_ir == IR_EXTEST), "bsr_mode wrong with IR", tap_ir);
        check_cycle_bit(bsr_capture === (bsr_instruction(tap_ir) && tap_state == CAPTURE_DR),
                        "bsr_capture wrong in TAP state", tap_state);
        check_cycle_bit(bsr_shift === (bsr_instruction(tap_ir) && tap_state == SHIFT_DR),
                        "bsr_shift wrong in TAP state", tap_state);
        check_cycle_bit(bsr_update === (bsr_instruction(tap_ir) && tap_state == UPDATE_DR),
                        "bsr_update wrong in TAP state", tap_state);
      end
      if (verbose) $display("[%0t] tap %s tms %b tdi %b tdo %b tdo_en %b ir %b", $time, tap_state.name(), tms, tdi, tdo,
                            tdo_en, tap_ir);
      if (tap_state == TLR) tap_ir <= IR_IDCODE;
      if (tap_state == CAPTURE_IR) tap_ir_shift <= 4'b0001;
      if (tap_state == SHIFT_IR) tap_ir_shift <= {tdi, tap_ir_shift[3:1]};
      if (tap_state == UPDATE_IR) tap_ir <= tap_ir_shift;
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // tdo and tdo_en move only on the falling edge; trst_n clears them at once
  always @(tdo or tdo_en) begin
    if (tck_edges >= 2 && trst_n === 1'b1 && test_mode === 1'b0) begin
      check_cycle(tck === 1'b0, $sformatf("tdo %b tdo_en %b changed while tck was high", tdo, tdo_en));
    end
  end

  always @(posedge tck) begin
    if (bsr_select && bsr_capture) bsr_chain <= BSR_CAPTURE;
    else if (bsr_select && bsr_shift) bsr_chain <= {tdi, bsr_chain[BSR_LENGTH-1:1]};
  end

  always @(negedge tck) begin
    if (bsr_select && bsr_update) bsr_latched <= bsr_chain;
  end

  // WATCHDOG
  longint watchdog_ns = 3_000_000;

  // DUT INPUTS
  // The procedures set these requests and a module process copies them to the pins, because the simulator
  // may not wake the design's combinational logic for a write made from inside a class.
  logic ahb_hsel_request = 1'b0;
  logic [15:0] ahb_haddr_request = '0;
  logic [1:0] ahb_htrans_request = 2'b00;
  logic ahb_hwrite_request = 1'b0;
  logic [2:0] ahb_hsize_request = 3'd2;
  logic [2:0] ahb_hburst_request = 3'd0;
  logic [31:0] ahb_hwdata_request = '0;
  logic hready_hold_request = 1'b0;
  logic tms_request = 1'b1;
  logic tdi_request = 1'b0;
  logic rst_n_request = 1'b0;
  logic hresetn_request = 1'b0;
  logic trst_n_request = 1'b0;
  logic test_mode_request = 1'b0;
  event pins_drive;

  always @(pins_drive) begin
    ahb_hsel = ahb_hsel_request;
    ahb_haddr = ahb_haddr_request;
    ahb_htrans = ahb_htrans_request;
    ahb_hwrite = ahb_hwrite_request;
    ahb_hsize = ahb_hsize_request;
    ahb_hburst = ahb_hburst_request;
    ahb_hwdata = ahb_hwdata_request;
    hready_hold = hready_hold_request;
    tms = tms_request;
    tdi = tdi_request;
    rst_n = rst_n_request;
    hresetn = hresetn_request;
    trst_n = trst_n_request;
    test_mode = test_mode_request;
  end

  // BENCH PROCEDURES
  // A class keeps the procedures out of one another, so the simulator compiles each once.
  class bench_procedures;

    // AHB-LITE MASTER
    task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit error,
                                input bit [2:0] size = 3'd2, input bit [1:0] trans = HTRANS_NONSEQ);
      int waits;
      ahb_aborted = 1'b0;
      rdata = '0;
      error = 1'b0;
      if ($realtime < hclk_edge || $realtime > hclk_edge + DRIVE_DELAY) @(posedge hclk);
      if ($realtime < hclk_edge + DRIVE_DELAY) #(hclk_edge + DRIVE_DELAY - $realtime);
      ahb_hsel_request = 1'b1;
      ahb_haddr_request = address;
      ahb_htrans_request = trans;
      ahb_hwrite_request = write;
      ahb_hsize_request = size;
      ahb_hburst_request = 3'd0;
      -> pins_drive;
      do begin
        @(posedge hclk);
        if (!hresetn) begin
          ahb_aborted = 1'b1;
          ahb_hsel_request = 1'b0;
          ahb_htrans_request = HTRANS_IDLE;
          -> pins_drive;
          return;
        end
      end while (!ahb_hready);
      data_phase <= 1'b1;
      #(DRIVE_DELAY);
      ahb_hsel_request = 1'b0;
      ahb_htrans_request = HTRANS_IDLE;
      ahb_hwdata_request = write ? wdata : $urandom();
      -> pins_drive;
      waits = 0;
      do begin
        @(posedge hclk);
        if (!hresetn) begin
          ahb_aborted = 1'b1;
          data_phase <= 1'b0;
          return;
        end
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB transfer to 0x%04h still waiting after %0d cycles", address, waits));
          data_phase <= 1'b0;
          error = 1'b1;
          return;
        end
      end while (!ahb_hreadyout);
      ahb_data_edges = waits;
      rdata = ahb_hrdata;
      error = ahb_hresp;
      data_phase <= 1'b0;
    endtask

    function automatic bit [15:0] head_address(int head, int word);
      return 16'h8000 + 16'h2000 * head + 4 * word;
    endfunction

    task automatic host_write(int head, int word, bit [31:0] data, output bit error);
      bit [31:0] rdata;
      ahb_transfer(1'b1, head_address(head, word), data, rdata, error);
      if (!error && !ahb_aborted) begin
        if (word == WORD_CTRL) run_shadow[head] = data[0];
        merge.heads[head].push_write(word, data);
      end
    endtask

    task automatic host_read(int head, int word, output bit [31:0] data, output bit error);
      ahb_transfer(1'b0, head_address(head, word), '0, data, error);
    endtask

    task automatic write_ok(int head, int word, bit [31:0] data);
      bit error;
      host_write(head, word, data, error);
      check(!error, $sformatf("head %0d write of word 0x%03h got ERROR", head, word));
    endtask

    task automatic write_error(int head, int word, bit [31:0] data, string why);
      bit error;
      bit [31:0] rdata;
      ahb_transfer(1'b1, head_address(head, word), data, rdata, error);
      check(error, $sformatf("head %0d write of word 0x%03h %s did not get ERROR", head, word, why));
    endtask

    task automatic read_error(int head, int word, string why);
      bit error;
      bit [31:0] rdata;
      host_read(head, word, rdata, error);
      check(error, $sformatf("head %0d read of word 0x%03h %s did not get ERROR", head, word, why));
      check(rdata == 0, $sformatf("head %0d read of word 0x%03h %s returned 0x%08h, not 0", head, word, why, rdata));
    endtask

    // compared with the model in line order
    task automatic read_model(int head, int word, bit [31:0] mask = '1, string what = "");
      bit error;
      bit [31:0] data;
      host_read(head, word, data, error);
      check(!error, $sformatf("head %0d read of word 0x%03h got ERROR", head, word));
      merge.heads[head].push_check(word, data, mask, what == "" ? "host read" : what);
    endtask

    task automatic read_global(bit [15:0] address, output bit [31:0] data);
      bit error;
      ahb_transfer(1'b0, address, '0, data, error);
      check(!error, $sformatf("read of 0x%04h got ERROR", address));
    endtask

    task automatic tap_clock(bit mode, bit data, output bit sampled);
      @(negedge tck);
      #(DRIVE_DELAY);
      tms_request = mode;
      tdi_request = data;
      -> pins_drive;
      @(posedge tck);
      sampled = tdo;
    endtask

    task automatic tap_reset();
      bit unused;
      repeat (5) tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
    endtask

    // from Run-Test/Idle to Run-Test/Idle
    task automatic tap_shift_ir(logic [3:0] code);
      bit sampled;
      logic [3:0] captured;
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      for (int i = 0; i < 4; i++) begin
        tap_clock(i == 3, code[i], sampled);
        captured[i] = sampled;
      end
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      check(captured === 4'b0001, $sformatf("Capture-IR shifted out %b, not 0001", captured));
    endtask

    task automatic tap_shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
      bit sampled;
      data_out = '0;
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == length - 1, data_in[i], sampled);
        data_out[i] = sampled;
      end
      tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
    endtask

    // a scan that rests in Pause for a few clocks after the first bits, from Run-Test/Idle to Run-Test/Idle
    task automatic tap_scan_paused(bit instruction, int length, int pause_after, logic [63:0] data_in,
                                   output logic [63:0] data_out);
      bit sampled;
      logic [4:0] enable_seen;              // tdo_en in Pause (three clocks), Exit2 and Update
      data_out = '0;
      tap_clock(1'b1, 1'b0, sampled);
      if (instruction) tap_clock(1'b1, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      tap_clock(1'b0, 1'b0, sampled);
      for (int i = 0; i < length; i++) begin
        tap_clock(i == pause_after - 1 || i == length - 1, data_in[i], sampled);
        data_out[i] = sampled;
        if (i == pause_after - 1) begin
          for (int k = 0; k < 3; k++) begin
            tap_clock(1'b0, 1'b1, sampled);
            enable_seen[k] = tdo_en;
          end
          tap_clock(1'b1, 1'b1, sampled);
          enable_seen[3] = tdo_en;
          tap_clock(1'b0, 1'b1, sampled);
        end
      end
      tap_clock(1'b1, 1'b0, sampled);
      enable_seen[4] = tdo_en;
      tap_clock(1'b0, 1'b0, sampled);
      check(enable_seen === '0, $sformatf("tdo_en %b in Pause, Exit2 and Update", enable_seen));
    endtask

    task automatic tap_bist_status(output logic [20:0] status);
      logic [63:0] data_out;
      tap_shift_ir(IR_MBIST_STATUS);
      tap_shift_dr(21, '0, data_out);
      status = data_out[20:0];
    endtask

    task automatic tap_bist_start();
      logic [63:0] data_out;
      tap_shift_ir(IR_MBIST_CTRL);
      tap_shift_dr(1, 64'd1, data_out);
    endtask

    // SEQUENCES
    task automatic clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_drivers_idle();
      forever begin
          bit busy;
          @(posedge clk);
          #(DRIVE_DELAY);
          busy = 1'b0;
          for (int h = 0; h < HEADS; h++) busy |= driver_busy[h] || jobs[h].size() > 0;
          if (!busy) break;
        end
    endtask

    task automatic wait_beat(int head, int beat);
      // waits until the current line of the head has passed the given beat
      longint start;
      start = beat0_cycle[head].size();
      while (beat0_cycle[head].size() == start) @(posedge clk);
      clk_cycles(beat);
    endtask

    task automatic poll_global(bit [31:0] mask, bit [31:0] value, int limit, string what);
      bit [31:0] status;
      for (int i = 0; i < limit; i++) begin
        read_global(16'h0004, status);
        if ((status & mask) == value) return;
      end
      fail($sformatf("GLOBAL_STATUS never showed %s (last 0x%08h)", what, status));
    endtask

    task automatic run_bist(bit expect_clear);
      bit [31:0] status;
      bit [31:0] fails;
      logic [20:0] tap_status;
      tap_bist_start();
      poll_global(32'h0000_0060, 32'h0000_0040, 2000, "BIST done");
      read_global(16'h0004, status);
      check(status[7], $sformatf("BIST did not pass, GLOBAL_STATUS 0x%08h", status));
      check(!status[8], "BIST refused flag set after an accepted start");
      read_global(16'h0008, fails);
      check(fails[16:0] == 0, $sformatf("BIST_FAIL 0x%05h", fails[16:0]));
      tap_bist_status(tap_status);
      check(tap_status[3:0] == 4'b0110, $sformatf("MBIST_STATUS %b after BIST, expected done and pass", tap_status[3:0]));
      check(tap_status[20:4] == 0, $sformatf("MBIST_STATUS fail bits 0x%05h", tap_status[20:4]));
      if (expect_clear) for (int h = 0; h < HEADS; h++) merge.heads[h].push_clear();
    endtask

    task automatic bring_up();
      clk_cycles(8);
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n_request = 1'b1;
      -> pins_drive;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn_request = 1'b1;
      -> pins_drive;
      @(negedge tck);
      #(DRIVE_DELAY);
      trst_n_request = 1'b1;
      -> pins_drive;
      clk_cycles(20);
      tap_reset();
      run_bist(1'b1);
    endtask

    task automatic load_config(int head, int threshold, int window, int kp, int ki, int on, int off, int leak);
      write_ok(head, 2, threshold);
      write_ok(head, 3, window);
      write_ok(head, 4, (ki << 8) | kp);
      write_ok(head, 5, on);
      write_ok(head, 6, off);
      write_ok(head, 7, leak);
    endtask

    // Words that the settled model already holds are skipped.
    task automatic load_tables(int head);
      sdt_head_checker head_check;
      bit settled;
      head_check = merge.heads[head];
      settled = head_check.current == null && head_check.pending.size() == 0;
      for (int z = 0; z < ZONES; z++) begin
        if (!settled || head_check.model.phase[z] != scene[head].zone_phase(z)) begin
          write_ok(head, WORD_ZONE + 2 * z, scene[head].zone_phase(z));
        end
        if (!settled || head_check.model.scale[z] != scene[head].zone_scale()) begin
          write_ok(head, WORD_ZONE + 2 * z + 1, scene[head].zone_scale());
        end
      end
      for (int w = 0; w < 512; w++) begin
        bit [31:0] word;
        word = scene[head].density_word(w);
        if (settled ? head_check.model.density[w] != word : word != 0) write_ok(head, WORD_DENSITY + w, word);
      end
    endtask

    task automatic set_run(int head, bit run);
      write_ok(head, WORD_CTRL, run);
    endtask

    task automatic queue_lines(int head, int count, int first_index = 0);
      for (int i = 0; i < count; i++) jobs[head].push_back(scene[head].make_job(first_index + i));
    endtask

    // all lines sent, heads stopped, every event out: the model takes what was not delivered as dropped
    task automatic settle_all();
      bit [31:0] status;
        wait_drivers_idle();
      for (int h = 0; h < HEADS; h++) if (run_shadow[h]) set_run(h, 1'b0);
      evt_stall = 1'b0;
      evt_ready_percent = 100;
      poll_global(32'h0000_001F, 32'h0000_001F, 400, "all heads drained and the queue empty");
      read_global(16'h0004, status);
      check(status[24:16] == 0, $sformatf("queue level %0d with the queue empty", status[24:16]));
      clk_cycles(40);
      check(evt_valid === 1'b0, "evt_valid high with the queue empty and every head drained");
      for (int h = 0; h < HEADS; h++) merge.heads[h].settle();
      collect_model_failures();
    endtask

    task automatic check_counters(int head);
      read_model(head, WORD_STATUS, 32'h0000_000F, "STATUS");
      for (int word = 8; word <= 12; word++) read_model(head, word, '1, "counter");
      for (int word = 2; word <= 7; word++) read_model(head, word, '1, "configuration");
    endtask

    task automatic check_zones(int head);
      for (int word = WORD_ZONE; word < WORD_ZONE + 2 * ZONES; word++) read_model(head, word, '1, "zone state");
    endtask

    task automatic check_deficits(int head, int first_word = 0, int last_word = 1023);
      for (int word = first_word; word <= last_word; word++) read_model(head, WORD_DEFICIT + word, '1, "deficit state");
    endtask

    task automatic report_line_period(int from_line, bit figure);
      int worst;
      worst = 0;
      for (int h = 0; h < HEADS; h++) begin
        int count;
        int mean;
        count = beat0_cycle[h].size();
        if (count - from_line < 2) continue;
        mean = (beat0_cycle[h][count-1] - beat0_cycle[h][from_line] + count - from_line - 2) / (count - from_line - 1);
        $display("head %0d: %0d lines, mean line period %0d cycles", h, count - from_line, mean);
        check(mean <= 1088, $sformatf("head %0d mean line period %0d cycles", h, mean));
        if (mean > worst) worst = mean;
      end
      if (figure) $display("FIGURE line_cycles %0d", worst);
    endtask

    // TESTS
    // SCENES
    // zigzag: zones alternate 8 pixels either side of n * scale
    function automatic void band_scene(int head, int first_nozzle, int width, int depth, int label_value,
                                       real scale = 1.0, bit zigzag = 1'b0);
      scene[head] = new();
      scene[head].scale = scale;
      if (zigzag) for (int z = 0; z < ZONES; z++) scene[head].zone_wander[z] = (z % 2) ? 8.0 : -8.0;
      scene[head].jitter = 0.4;
      scene[head].flat_label($rtoi(scene[head].nozzle_position(first_nozzle - 12)),
                             $rtoi(scene[head].nozzle_position(first_nozzle + width + 12)), label_value);
      scene[head].add_band(first_nozzle, first_nozzle + width - 1, depth);
    endfunction

    task automatic start_heads(bit [3:0] heads);
      for (int h = 0; h < HEADS; h++) if (heads[h]) set_run(h, 1'b1);
    endtask

    task automatic final_checks(bit [3:0] zones, bit [3:0] deficits);
      for (int h = 0; h < HEADS; h++) begin
        check_counters(h);
        if (zones[h]) check_zones(h);
        if (deficits[h]) check_deficits(h);
      end
      for (int h = 0; h < HEADS; h++) merge.heads[h].settle();
      collect_model_failures();
    endtask

    // CORE RESET PULSE IN A LINE
    localparam int CUT_FIRST_NOZZLE = 640;
    localparam int CUT_WIDTH = 16;
    localparam int CUT_PITCH = 48;
    localparam int CUT_BANDS = 16;
    localparam int CUT_BEAT = 520;

    // The bands' sums first reach DEFICIT_ON in the second line, and the pulse cuts that line among them.
    // The bands are narrow enough that no event is dropped. A pair that left the resampler across the
    // reset would raise an event that belongs to no processed line.
    task automatic rst_n_pulse(real width);
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n_request = 1'b0;
      -> pins_drive;
      #(width);
      rst_n_request = 1'b1;
      -> pins_drive;
    endtask

    task automatic test_cut(real width);
      bit error;
      bit [31:0] phase_read;
      bit [31:0] scale_read;
      bit [31:0] data;
      int delivered_before;
      minimum_checks = 2500;
      bring_up();
      scene[0] = new();
      scene[0].jitter = 0.4;
      for (int band = 0; band < CUT_BANDS; band++) begin
        int first_nozzle;
        first_nozzle = CUT_FIRST_NOZZLE + CUT_PITCH * band;
        scene[0].flat_label(first_nozzle - 12, first_nozzle + CUT_WIDTH + 12, 200);
        scene[0].add_band(first_nozzle, first_nozzle + CUT_WIDTH - 1, 90);
      end
      load_config(0, 96, 128, 2, 4, 150, 60, 4);
      load_tables(0);
      start_heads(4'h1);
      queue_lines(0, 1);
      settle_all();
      check(merge.heads[0].delivered == 0, "the band reported in its first line");

      set_run(0, 1'b1);
      queue_lines(0, 1, 1);
      wait_beat(0, CUT_BEAT);
      rst_n_pulse(width);
      for (int h = 0; h < HEADS; h++) begin
        merge.heads[h].settle_for_reset(h == 0);
        run_shadow[h] = 1'b0;
      end
      delivered_before = merge.heads[0].delivered;
      clk_cycles(2);
      check(line_cut[0], "the rst_n pulse did not cut head 0's line");
      check(delivered_before > 0, "no event of the cut line came out before the pulse");
      for (int h = 0; h < HEADS; h++) begin
        line_cut[h] = 1'b0;
        jobs[h].delete();
      end

      // nothing of the cut line comes out after the pulse
      clk_cycles(300);
      collect_model_failures();
      check(merge.heads[0].delivered == delivered_before,
            $sformatf("%0d events came out after the rst_n pulse", merge.heads[0].delivered - delivered_before));
      for (int h = 0; h < HEADS; h++) begin
        read_model(h, WORD_STATUS, 32'h0000_000F, "STATUS after the rst_n pulse");
        for (int word = 8; word <= 12; word++) read_model(h, word, '1, "counter after the rst_n pulse");
      end

      for (int z = 0; z < ZONES; z++) begin
        host_read(0, WORD_ZONE + 2 * z, phase_read, error);
        check(!error, "zone read after the rst_n pulse got ERROR");
        host_read(0, WORD_ZONE + 2 * z + 1, scale_read, error);
        check(!error, "zone read after the rst_n pulse got ERROR");
        merge.heads[0].resync_zone(z, phase_read, scale_read);
      end
      for (int word = 0; word < DEFICIT_WORDS; word++) begin
        host_read(0, WORD_DEFICIT + word, data, error);
        check(!error, "deficit read after the rst_n pulse got ERROR");
        merge.heads[0].resync_deficit(word, data);
      end
      collect_model_failures();

      // the next line raises the lost events again
      load_config(0, 96, 128, 2, 4, 150, 60, 4);
      start_heads(4'h1);
      queue_lines(0, 1, 2);
      settle_all();
      check(merge.heads[0].lost_checked > 0, "no lost event was raised again");
      final_checks(4'h1, 4'h1);
    endtask

    // MARK QUEUE FILLED
    // A run is 23 peaks, one a beat. The first misses a zone pair, the next four are accepted and the
    // sixth is accepted after a missed zone. Their five zone writes hold back the cache refill, so the
    // 17 peaks that follow wait for the tracker and fill its 16-entry mark queue. Sixteen of them lie
    // before the next zone pair and are ignored, and the last lies past both zones and misses them.
    // Whether a run fills the queue depends on the phase of the zone memory's slots, which the ports do
    // not show, so the runs follow each other after QUEUE_SPACING and then QUEUE_SPACING + 1 beats, and
    // one of the three meets the phase that fills it. The spacing also lets the resampler get through
    // each run's crowded zones before the next run starts.
    localparam int QUEUE_RUNS = 3;
    localparam int QUEUE_FIRST_BEAT = 20;
    localparam int QUEUE_RUN_PEAKS = 23;
    localparam int QUEUE_RUN_ZONES = 10;
    localparam int QUEUE_SPACING = 300;
    localparam int QUEUE_WINDOW = 16;       // a quarter pixel
    localparam int QUEUE_BASE = 10;         // residual between the peaks
    localparam int QUEUE_PEAK = 150;

    function automatic pixel_job queue_job(output bit [31:0] phase [ZONES], output bit [31:0] scale [ZONES]);
      pixel_job job;
      real position [ZONES];
      int beat;
      int used;
      real spread;
      job = new();
      for (int x = 0; x < LINE_PIXELS; x++) job.line.pixel[x] = QUEUE_BASE;
      beat = QUEUE_FIRST_BEAT;
      for (int run = 0; run < QUEUE_RUNS; run++) begin
        int zone;
        real peak [QUEUE_RUN_PEAKS];
        zone = QUEUE_RUN_ZONES * run;
        for (int k = 0; k < QUEUE_RUN_PEAKS; k++) begin
          peak[k] = 2 * (beat + k);
          job.line.pixel[2 * (beat + k)] = QUEUE_PEAK;
        end

        // an eighth of a pixel off for every accepted zone
        position[zone] = peak[0] - 1.0;
        position[zone + 1] = peak[0] - 1.0;
        for (int j = 0; j < 4; j++) position[zone + 2 + j] = peak[1 + j] + ((j % 2) ? -0.125 : 0.125);
        position[zone + 6] = peak[5] - 1.0;
        position[zone + 7] = peak[5] + 0.125;
        position[zone + 8] = peak[QUEUE_RUN_PEAKS - 1] - 1.0;
        position[zone + 9] = peak[QUEUE_RUN_PEAKS - 1] - 1.0;
        beat += QUEUE_RUN_PEAKS + QUEUE_SPACING + run;
      end

      // the zones left over spread to the line's end, and each zone's nozzles stop short of the next zone
      used = QUEUE_RUNS * QUEUE_RUN_ZONES;
      spread = (LINE_PIXELS - ZONE_NOZZLES - 8 - position[used - 1]) / (ZONES - used);
      for (int z = used; z < ZONES; z++) position[z] = position[used - 1] + spread * (z + 1 - used);
      for (int z = 0; z < ZONES; z++) phase[z] = $rtoi(position[z] * 65536.0);
      for (int z = 0; z < ZONES - 1; z++) scale[z] = (phase[z + 1] - phase[z]) / ZONE_NOZZLES;
      scale[ZONES - 1] = 32'h0001_0000;
      return job;
    endfunction

    // The table lies outside the supported range, where pix_ready may fall and the resampled values are
    // free, so the deficit words are not compared and DEFICIT_ON is out of reach.
    task automatic test_mark_queue();
      bit [31:0] phase [ZONES];
      bit [31:0] scale [ZONES];
      pixel_job job;
      minimum_checks = 500;
      bring_up();
      job = queue_job(phase, scale);
      for (int h = 0; h < HEADS; h++) begin
        ready_may_fall[h] = 1'b1;
        load_config(h, 96, QUEUE_WINDOW, 2, 4, 32767, 0, 4);
        for (int z = 0; z < ZONES; z++) begin
          write_ok(h, WORD_ZONE + 2 * z, phase[z]);
          write_ok(h, WORD_ZONE + 2 * z + 1, scale[z]);
        end
      end
      start_heads(4'hF);
      for (int h = 0; h < HEADS; h++) jobs[h].push_back(job);
      settle_all();
      final_checks(4'hF, 4'h0);
    endtask

    // COMB FROM MID-LINE
    // Each head's marks start at a zone of its own, and from that mark on a peak sits on every second
    // pixel to the line's end. The zone counter has to cover the zones without marks before the peaks
    // come one a beat, and pix_ready must stay 1 inside the supported range.
    task automatic test_late_comb();
      int first_zone [HEADS] = '{12, 20, 28, 36};
      minimum_checks = 2000;
      bring_up();
      for (int h = 0; h < HEADS; h++) begin
        int first_pixel;
        scene[h] = new();
        for (int z = 0; z < first_zone[h]; z++) scene[h].missing[z] = 1'b1;
        first_pixel = $rtoi(scene[h].nozzle_position(ZONE_NOZZLES * first_zone[h]) + 0.5);
        for (int x = first_pixel; x < LINE_PIXELS - 1; x += 2) scene[h].stray_pixel.push_back(x);
        load_config(h, 96, 128, 2, 6, 150, 60, 4);
        load_tables(h);
      end
      start_heads(4'hF);
      for (int h = 0; h < HEADS; h++) queue_lines(h, 2);
      settle_all();
      final_checks(4'hF, 4'hF);
    endtask

    task automatic run_test(string name);
      $display("test %s", name);
      watchdog_ns = 1_500_000;
      case (name)
        "short_cut": test_cut(SHORT_RESET);
        "edge_cut": test_cut(EDGE_RESET);
        "mark_queue": test_mark_queue();
        "late_comb": test_late_comb();
        default: fail({"unknown test ", name});
      endcase
    endtask

  endclass

  bench_procedures procedures = new();

  // VERDICT
  task automatic finish_run();
    collect_model_failures();
    checks += model_checks();
    $display("checks: %0d scoreboard, %0d per cycle, %0d events", checks, cycle_checks,
             merge.heads[0].delivered + merge.heads[1].delivered + merge.heads[2].delivered + merge.heads[3].delivered);
    if (errors == 0 && checks < minimum_checks) fail($sformatf("only %0d checks ran, %0d needed", checks, minimum_checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int h = 0; h < HEADS; h++) scene[h] = new();
    procedures.run_test(test_name);
    finish_run();
  end

  initial begin
    @(give_up);
    $display("200 errors, the run stops");
    finish_run();
  end

  initial begin
    while ($time < watchdog_ns) #10_000;
    fail($sformatf("watchdog after %0d ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

endmodule
