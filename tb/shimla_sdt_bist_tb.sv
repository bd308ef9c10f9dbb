module shimla_sdt_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sdt_pkg::*;

  localparam real HCLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real DRIVE_DELAY = 1.0;        // inputs change this long after their clock edge
  localparam int HEADS = 4;
  localparam int AHB_WAIT_LIMIT = 400;      // hclk cycles
  localparam int SCAN_FROM = 5000;          // clk cycles from the start's Update-DR to the first status scan
  localparam int DONE_LIMIT = 8000;         // clk cycles from the start's Update-DR to done
  localparam int TAP_RUNS = 3;
  localparam int TAP_RUN_STEP = 2;          // tck cycles added to the scan start in each later run
  localparam int AHB_RUNS = 2;
  localparam int SCANS_AFTER_DONE = 12;
  localparam int POLLS_AFTER_DONE = 12;
  localparam int WORD_DENSITY = 'h200;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0004;
  localparam bit [15:0] ADDRESS_FAIL = 16'h0008;

  // CLOCKS AND RESETS
  real clk_period = 8.695;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n = 1'b1;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #7.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic [15:0] pix_data [HEADS];
  logic pix_last [HEADS];
  logic pix_valid [HEADS];
  logic pix_ready [HEADS];
  logic [47:0] evt_data;
  logic evt_valid;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic bsr_select;
  logic bsr_capture;
  logic bsr_shift;
  logic bsr_update;
  logic bsr_mode;

  initial for (int h = 0; h < HEADS; h++) begin
    pix_data[h] = '0;
    pix_last[h] = 1'b0;
    pix_valid[h] = 1'b0;
  end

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
    .evt_ready (1'b1),
    .hclk (hclk),
    .hresetn (hresetn),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (3'd2),
    .ahb_hburst (3'd0),
    .ahb_hprot (4'b0011),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .test_mode (1'b0),
    .scan_en (1'b0),
    .scan_in ('0),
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
    .bsr_tdo (1'b0)
  );

  // CHECKS
  int checks = 0;
  int errors = 0;
  string first_error = "";
  string test_name = "bist_done";

  function automatic void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= 20) $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  task automatic finish_run();
    $display("checks: %0d", checks);
    if (errors == 0 && checks < 100) fail($sformatf("only %0d checks ran", checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  // AHB-LITE MASTER
  // The port is the only slave, so its hreadyout is the bus's hready.
  task automatic ahb_transfer(bit write, bit [15:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                              output bit error);
    int waits;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hreadyout);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB transfer to 0x%04h still waiting after %0d cycles", address, waits));
        finish_run();
      end
    end while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  function automatic bit [15:0] head_address(int head, int word);
    return 16'h8000 + 16'h2000 * head + 4 * word;
  endfunction

  task automatic read_global(bit [15:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, data, error);
    check(!error, $sformatf("read of 0x%04h got ERROR", address));
  endtask

  // TAP
  task automatic tap_clock(bit mode, bit data, output bit sampled);
    @(negedge tck);
    #(DRIVE_DELAY);
    tms = mode;
    tdi = data;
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

  // From Select-DR-Scan through Capture-DR and Update-DR, then back to Select-DR-Scan or, for the last
  // scan, to Run-Test/Idle. The clk cycle of the Update-DR edge is kept.
  longint update_cycle;

  task automatic tap_scan_dr(int length, logic [20:0] data_in, bit last, output logic [20:0] data_out);
    bit sampled;
    data_out = '0;
    tap_clock(1'b0, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_clock(1'b1, 1'b0, sampled);
    update_cycle = cycle;
    tap_clock(!last, 1'b0, sampled);
  endtask

  task automatic tap_bist_start();
    bit sampled;
    logic [20:0] unused;
    tap_shift_ir(IR_MBIST_CTRL);
    tap_clock(1'b1, 1'b0, sampled);
    tap_scan_dr(1, 21'd1, 1'b1, unused);
  endtask

  task automatic tap_bist_status(output logic [20:0] status);
    bit sampled;
    tap_shift_ir(IR_MBIST_STATUS);
    tap_clock(1'b1, 1'b0, sampled);
    tap_scan_dr(21, '0, 1'b1, status);
  endtask

  // SEQUENCES
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic bring_up();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    clk_cycles(8);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    @(negedge tck);
    #(DRIVE_DELAY);
    trst_n = 1'b1;
    clk_cycles(20);
    tap_reset();
  endtask

  task automatic expect_idle(string what);
    bit [31:0] status;
    read_global(ADDRESS_STATUS, status);
    check(status[4:0] == 5'h1F, $sformatf("%s: GLOBAL_STATUS 0x%08h, heads not drained or queue not empty", what,
                                          status));
    check(!status[5], $sformatf("%s: GLOBAL_STATUS 0x%08h, BIST busy", what, status));
  endtask

  // DONE THROUGH THE TAP
  // Back-to-back scans of the two lowest MBIST_STATUS bits capture the status every six tck cycles, less
  // than the time from the end of the March sequence to the last wrapper's quiet cycle. Each run starts
  // its scans TAP_RUN_STEP tck cycles later than the last, so the captures fall at other points of it.
  task automatic tap_run(int run);
    logic [20:0] status;
    logic [20:0] final_status;
    longint start_cycle;
    int scans;
    int after_done;
    bit sampled;
    bit done_seen;
    expect_idle($sformatf("TAP run %0d, before the start", run));
    tap_bist_start();
    start_cycle = update_cycle;
    tap_shift_ir(IR_MBIST_STATUS);
    tap_clock(1'b1, 1'b0, sampled);
    tap_scan_dr(21, '0, 1'b1, status);
    check(status[0] && !status[1], $sformatf("TAP run %0d: MBIST_STATUS %b just after the start", run, status[3:0]));

    while (cycle - start_cycle < SCAN_FROM) @(posedge clk);
    repeat (TAP_RUN_STEP * run) @(posedge tck);
    tap_clock(1'b1, 1'b0, sampled);
    scans = 0;
    after_done = 0;
    done_seen = 1'b0;
    while (after_done < SCANS_AFTER_DONE) begin
      tap_scan_dr(2, '0, 1'b0, status);
      scans++;
      if (status[1]) begin
        check(!status[0], $sformatf("TAP run %0d: MBIST_STATUS busy and done together, %0d clk cycles after the start",
                                    run, update_cycle - start_cycle));
        if (!done_seen) $display("TAP run %0d: done after %0d clk cycles, scan %0d", run, update_cycle - start_cycle,
                                 scans);
        done_seen = 1'b1;
      end
      if (done_seen) begin
        check(status[1:0] == 2'b10, $sformatf("TAP run %0d: MBIST_STATUS %b after done was read", run, status[1:0]));
        after_done++;
      end
      if (!done_seen && update_cycle - start_cycle > DONE_LIMIT) begin
        fail($sformatf("TAP run %0d: no done within %0d clk cycles of the start", run, DONE_LIMIT));
        break;
      end
    end

    // whole status, final
    tap_scan_dr(21, '0, 1'b0, final_status);
    check(final_status == 21'b0110, $sformatf("TAP run %0d: MBIST_STATUS 0x%06h after done, not busy 0, done 1, pass 1",
                                              run, final_status));
    for (int i = 0; i < 3; i++) begin
      tap_scan_dr(21, '0, i == 2, status);
      check(status == final_status, $sformatf("TAP run %0d: MBIST_STATUS 0x%06h, then 0x%06h", run, final_status,
                                              status));
    end
  endtask

  // DONE THROUGH GLOBAL_STATUS
  // As soon as done reads 1 the host writes a density word, which must be served.
  task automatic ahb_run(int run);
    bit [31:0] status;
    bit [31:0] final_status;
    bit [31:0] data;
    bit [31:0] word;
    bit error;
    int head;
    int polls;
    longint start_cycle;
    expect_idle($sformatf("AHB run %0d, before the start", run));
    tap_bist_start();
    start_cycle = update_cycle;

    // the start crosses from tck, and until it lands the last run's status stands
    do begin
      read_global(ADDRESS_STATUS, status);
      if (cycle - start_cycle > SCAN_FROM) begin
        fail($sformatf("AHB run %0d: the start did not clear done, GLOBAL_STATUS 0x%08h", run, status));
        return;
      end
    end while (status[6] || !status[5]);
    polls = 0;
    do begin
      read_global(ADDRESS_STATUS, status);
      polls++;
      if (status[6]) begin
        check(!status[5], $sformatf("AHB run %0d: GLOBAL_STATUS 0x%08h, busy and done together", run, status));
      end
      if (!status[6] && cycle - start_cycle > DONE_LIMIT) begin
        fail($sformatf("AHB run %0d: no done within %0d clk cycles of the start", run, DONE_LIMIT));
        return;
      end
    end while (!status[6]);
    $display("AHB run %0d: done after about %0d clk cycles, poll %0d", run, cycle - start_cycle, polls);

    head = run % HEADS;
    word = $urandom();
    ahb_transfer(1'b1, head_address(head, WORD_DENSITY + 17 * run), word, data, error);
    check(!error, $sformatf("AHB run %0d: density write to head %0d right after done got ERROR", run, head));
    ahb_transfer(1'b0, head_address(head, WORD_DENSITY + 17 * run), '0, data, error);
    check(!error && data == word, $sformatf("AHB run %0d: density word read back 0x%08h (%s), written 0x%08h", run,
                                            data, error ? "ERROR" : "OKAY", word));

    final_status = status;
    check(status[8:5] == 4'b0110, $sformatf("AHB run %0d: GLOBAL_STATUS 0x%08h after done", run, status));
    for (int i = 0; i < POLLS_AFTER_DONE; i++) begin
      read_global(ADDRESS_STATUS, status);
      check(status[8:0] == final_status[8:0], $sformatf("AHB run %0d: GLOBAL_STATUS 0x%08h, then 0x%08h", run,
                                                        final_status, status));
    end
    read_global(ADDRESS_FAIL, data);
    check(data[16:0] == 0, $sformatf("AHB run %0d: BIST_FAIL 0x%05h", run, data[16:0]));
  endtask

  // MEMORY ACCESS WHILE A HEAD RUNS
  // With RUN at 1 a head is not drained, so a write to any of its memories
  // gets ERROR and changes nothing; the word reads back once RUN is 0 again.
  localparam int WORD_CTRL = 'h000;
  localparam int WORD_ZONE = 'h080;
  localparam int WORD_DEFICIT = 'h400;

  task automatic refused_write(int head, int word, string memory);
    bit [31:0] kept;
    bit [31:0] data;
    bit error;
    kept = $urandom();
    ahb_transfer(1'b1, head_address(head, word), kept, data, error);
    check(!error, $sformatf("head %0d %s word 0x%03h: write while drained got ERROR", head, memory, word));
    ahb_transfer(1'b1, head_address(head, WORD_CTRL), 32'd1, data, error);
    check(!error, $sformatf("head %0d: RUN = 1 got ERROR", head));
    ahb_transfer(1'b1, head_address(head, word), ~kept, data, error);
    check(error, $sformatf("head %0d %s word 0x%03h: write with RUN = 1 got OKAY", head, memory, word));
    ahb_transfer(1'b0, head_address(head, word), '0, data, error);
    check(error && data == 0, $sformatf("head %0d %s word 0x%03h: read with RUN = 1 gave 0x%08h (%s)", head, memory,
                                        word, data, error ? "ERROR" : "OKAY"));
    ahb_transfer(1'b1, head_address(head, WORD_CTRL), 32'd0, data, error);
    check(!error, $sformatf("head %0d: RUN = 0 got ERROR", head));
    clk_cycles(40);
    ahb_transfer(1'b0, head_address(head, word), '0, data, error);
    check(!error && data == kept, $sformatf("head %0d %s word 0x%03h: read back 0x%08h (%s), kept 0x%08h", head,
                                            memory, word, data, error ? "ERROR" : "OKAY", kept));
  endtask

  task automatic test_refused_memory();
    bring_up();
    for (int round = 0; round < 10; round++) begin
      for (int head = 0; head < HEADS; head++) begin
        refused_write(head, WORD_DENSITY + $urandom_range(0, 511), "density");
        refused_write(head, WORD_ZONE + $urandom_range(0, 127), "zone");
        refused_write(head, WORD_DEFICIT + $urandom_range(0, 1023), "deficit");
      end
    end
    expect_idle("after the refused writes");
  endtask

  task automatic test_bist_done();
    bring_up();
    for (int run = 0; run < TAP_RUNS; run++) tap_run(run);
    for (int run = 0; run < AHB_RUNS; run++) ahb_run(run);
  endtask

  // VERDICT
  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    case (test_name)
      "bist_done": test_bist_done();
      "refused_memory": test_refused_memory();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #(1_000_000);
    fail("watchdog after 1 ms");
    finish_run();
  end

endmodule
