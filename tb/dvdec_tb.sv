// DV segment decoder testbench

`timescale 1ns/1ps

module dvdec_tb #(
  parameter int LANES = 3
);

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_INT_STATUS = 12'h00C;
  localparam logic [11:0] REG_INT_ENABLE = 12'h010;
  localparam logic [11:0] REG_FORMAT = 12'h014;
  localparam logic [11:0] REG_SEGMENTS = 12'h020;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h024;
  localparam logic [11:0] REG_ID_ERRORS = 12'h028;
  localparam logic [11:0] REG_CODEWORD_ERRORS = 12'h02C;
  localparam logic [11:0] REG_SPILL_HOP_MAX = 12'h030;
  localparam logic [11:0] REG_SPILL_HOPS = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4456_4443;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // A read and a write of one register taken in one axi_clk cycle: the read returns the
  // written value
  localparam bit READ_SEES_WRITE = 1'b1;

  // axi_clk edges from a reset release to the first ready
  localparam int AXI_RELEASE_EDGES = 3;

  localparam int SEGMENT_WORDS = 100;
  localparam longint RELEASE_TO_SEGMENT = 400;
  localparam int RACE_BURST = 3;
  localparam int STALL_CYCLES = 1500;
  localparam int STALL_BURST = 8;
  localparam logic [39:0] NON_VIDEO_WORD = {7'h01, 1'b1, 32'h0000_0000};
  localparam int HOLD_CYCLES = 200;
  localparam int RESET_PHASES = 28;
  localparam int RESET_HOLD_EDGES = 8;
  localparam string DONE_HOLD_CHECKS[11] = '{
    "STATUS.busy 1 while the segment is received",
    "STATUS.busy 1 while the segment is decoded",
    "STATUS.busy 1 while the last word is held",
    "SEGMENTS 0 before the last word is offered",
    "SEGMENTS 0 while the last word is held",
    "SEGMENTS 1 after the last word is taken",
    "INT_STATUS.done 0 before the last word is offered",
    "INT_STATUS.done 0 while the last word is held",
    "INT_STATUS.done 1 after the last word is taken",
    "irq low until the last word is taken",
    "irq high after the last word is taken"
  };

  // Ports
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [3:0]  in_stream = '0;
  logic        in_ready;
  logic [63:0] fs_data;
  logic [23:0] fs_addr;
  logic        fs_valid;
  logic        fs_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        irq;

  dvdec dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_last       (in_last),
    .in_stream     (in_stream),
    .in_ready      (in_ready),
    .fs_data       (fs_data),
    .fs_addr       (fs_addr),
    .fs_valid      (fs_valid),
    .fs_ready      (fs_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq)
  );

  // Every input is driven on a falling clk edge and every output sampled on a rising one. A
  // nonblocking assignment in an initial block runs as a blocking one in Verilator, so an
  // input driven at the rising edge would race the design's flops.

  // Run state
  string       test_name;
  int          errors = 0;
  longint      cycle = 0;
  longint      cycle_limit = 200000;
  bit          checks_on = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // Clocks, axi_clk rising on the odd clk cycles
  real period_ns = 7.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        $display("watchdog: %0d cycles, %0d words taken, %0d of %0d fs_ words seen", cycle,
                 words_taken, expect_index, expect_words.size());
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // Report a failed check
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Draw from a xorshift generator, so every run repeats exactly
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Case files

  logic [127:0] file_values[$];
  logic [39:0]  case_in[$];
  logic [87:0]  case_exp[$];
  logic [15:0]  case_cnt[4];
  logic [31:0]  case_fmt;
  int           case_starts[$];
  int           case_lengths[$];

  // Stop the run; the task never returns, since $finish takes effect at the end of the time step
  task automatic missing_case(input string message);
    $display("%s", message);
    $display("BENCH FAIL missing case");
    $finish;
    forever begin
      @(negedge clk);
    end
  endtask

  // Read one hex value per line, skipping comment lines
  task automatic read_hex_file(input string path);
    int           fd;
    int           count;
    string        line;
    logic [127:0] value;
    file_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      missing_case($sformatf("cannot open %s", path));
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      count = $sscanf(line, "%h", value);
      if (count == 1) begin
        file_values.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // Load NAME.in, .exp, .cnt and .fmt
  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/", name};
    read_hex_file({stem, ".in"});
    case_in.delete();
    foreach (file_values[i]) begin
      case_in.push_back(file_values[i][39:0]);
    end
    read_hex_file({stem, ".exp"});
    case_exp.delete();
    foreach (file_values[i]) begin
      case_exp.push_back(file_values[i][87:0]);
    end
    read_hex_file({stem, ".cnt"});
    if (file_values.size() != 4) begin
      missing_case($sformatf("%s.cnt holds %0d values, 4 expected", stem, file_values.size()));
    end
    foreach (case_cnt[i]) begin
      case_cnt[i] = file_values[i][15:0];
    end
    read_hex_file({stem, ".fmt"});
    if (file_values.size() != 1) begin
      missing_case($sformatf("%s.fmt holds %0d values, 1 expected", stem, file_values.size()));
    end
    case_fmt = file_values[0][31:0];
    if (case_in.size() == 0) begin
      missing_case($sformatf("%s.in holds no word", stem));
    end
    split_units();
    $display("case %s: %0d words in, %0d fs_ words, %0d units, counts %0d %0d %0d %0d, FORMAT %04h", name,
             case_in.size(), case_exp.size(), case_starts.size(), case_cnt[0], case_cnt[1], case_cnt[2],
             case_cnt[3], case_fmt);
  endtask

  // Cut the input into units that end with in_last
  task automatic split_units();
    int start;
    case_starts.delete();
    case_lengths.delete();
    start = 0;
    foreach (case_in[i]) begin
      if (case_in[i][32] || i == case_in.size() - 1) begin
        case_starts.push_back(start);
        case_lengths.push_back(i - start + 1);
        start = i + 1;
      end
    end
  endtask

  function automatic logic [3:0] unit_stream(input int unit);
    return case_in[case_starts[unit]][36:33];
  endfunction

  // Output words of a well-formed segment: 256 for a 525/60 segment 24, 25 or 26, whose
  // macroblock 4 is a 16x16 right-edge macroblock, else 240
  function automatic int segment_output_words(input int unit);
    logic [3:0] stream;
    int         segment;
    stream = unit_stream(unit);
    segment = int'(case_in[case_starts[unit]][15:8]) / 5;
    if (!case_fmt[{1'b0, stream}] && segment >= 24) begin
      return 256;
    end
    return 240;
  endfunction

  // Output words of the first units of a case made of well-formed segments only
  function automatic int output_words_before(input int units);
    int total;
    total = 0;
    for (int u = 0; u < units; u++) begin
      total = total + segment_output_words(u);
    end
    return total;
  endfunction

  function automatic bit case_error_free();
    return case_cnt[1] == 0 && case_cnt[2] == 0 && case_cnt[3] == 0 && case_cnt[0] == 16'(case_starts.size());
  endfunction

  // Stream source

  logic [39:0] send_queue[$];
  longint      words_taken = 0;
  longint      last_take_cycle = 0;
  bit          input_gaps = 1'b0;
  bit          input_noise = 1'b0;
  bit          source_restart = 1'b0;
  int          gap_left = 0;

  initial begin
    bit took;
    forever begin
      @(posedge clk);
      took = in_valid && in_ready;
      if (took) begin
        void'(send_queue.pop_front());
        words_taken = words_taken + 1;
        last_take_cycle = cycle;
      end

      @(negedge clk);
      if (source_restart) begin
        in_valid = 1'b0;
        source_restart = 1'b0;
      end
      if (!in_valid || took) begin
        if (input_gaps && took) begin
          case (random_range(0, 19))
            0, 1, 2: gap_left = random_range(1, 6);
            3: gap_left = random_range(20, 400);
            4: gap_left = (random_range(0, 9) == 0) ? random_range(600, 1500) : 0;
            default: gap_left = 0;
          endcase
        end
        if (gap_left == 0 && send_queue.size() != 0) begin
          in_valid = 1'b1;
          in_stream = send_queue[0][36:33];
          in_last = send_queue[0][32];
          in_data = send_queue[0][31:0];
        end else begin
          if (gap_left > 0) begin
            gap_left = gap_left - 1;
          end
          in_valid = 1'b0;
          if (input_noise) begin
            in_stream = 4'(random_word());
            in_last = random_word() % 2 == 1;
            in_data = random_word();
          end
        end
      end
    end
  end

  task automatic send_words(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      send_queue.push_back(case_in[i]);
    end
  endtask

  task automatic send_units(input int first, input int count);
    int words;
    words = 0;
    for (int u = first; u < first + count; u++) begin
      words = words + case_lengths[u];
    end
    send_words(case_starts[first], words);
  endtask

  // Wait until the source is idle
  task automatic wait_sent();
    @(posedge clk);
    while (send_queue.size() != 0 || in_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_taken(input longint count);
    @(posedge clk);
    while (words_taken < count) begin
      @(posedge clk);
    end
  endtask

  // Return on the rising edge that begins the given clk cycle
  task automatic wait_cycle(input longint target);
    @(posedge clk);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Frame store sink

  logic [87:0] expect_words[$];
  int          expect_index = 0;
  int          mismatches = 0;
  int          mismatch_words[$];
  int          extra_words = 0;
  longint      out_cycles[$];
  longint      last_out_cycle = 0;
  bit          fs_stalls = 1'b0;
  bit          fs_throttle = 1'b0;
  int          fs_hold_from = -1;

  initial begin
    bit          hold;
    bit          toggle;
    bit          level;
    int          run_left;
    logic [87:0] held;
    hold = 1'b0;
    toggle = 1'b0;
    level = 1'b1;
    run_left = 0;
    forever begin
      @(posedge clk);
      if (rst_n && checks_on) begin
        if (hold) begin
          if (!fs_valid) begin
            fail("fs_valid fell before its word was taken");
          end else if ({fs_addr, fs_data} != held) begin
            fail("fs_ word changed before it was taken");
          end
        end
        if (fs_valid && fs_ready) begin
          check_output({fs_addr, fs_data});
        end
        hold = fs_valid && !fs_ready;
        held = {fs_addr, fs_data};
      end else begin
        hold = 1'b0;
      end

      // Choose runs of ready, of stall and of toggling
      @(negedge clk);
      if (fs_hold_from >= 0 && expect_index >= fs_hold_from) begin
        fs_ready = 1'b0;
      end else if (fs_throttle) begin
        fs_ready = cycle % 4 == 0;
      end else if (!fs_stalls) begin
        fs_ready = 1'b1;
      end else begin
        if (run_left == 0) begin
          toggle = 1'b0;
          case (random_range(0, 19))
            0, 1, 2, 3, 4, 5, 6, 7: begin
              level = 1'b1;
              run_left = random_range(1, 300);
            end
            8, 9, 10, 11, 12, 13: begin
              level = 1'b0;
              run_left = random_range(1, 8);
            end
            14, 15, 16: begin
              toggle = 1'b1;
              run_left = random_range(20, 200);
            end
            17, 18: begin
              level = 1'b0;
              run_left = random_range(50, 600);
            end
            default: begin
              level = 1'b0;
              run_left = random_range(1000, 3000);
            end
          endcase
        end
        run_left = run_left - 1;
        fs_ready = toggle ? !fs_ready : level;
      end
    end
  end

  function automatic void check_output(input logic [87:0] word);
    if (expect_index >= expect_words.size()) begin
      extra_words = extra_words + 1;
      errors = errors + 1;
      if (extra_words <= 5) begin
        $display("error at cycle %0d: unexpected fs_ word %0d: addr %06h data %016h", cycle, expect_index,
                 word[87:64], word[63:0]);
      end
    end else if (word != expect_words[expect_index]) begin
      mismatches = mismatches + 1;
      mismatch_words.push_back(expect_index);
      errors = errors + 1;
      if (mismatches <= 5) begin
        $display("error at cycle %0d: fs_ word %0d: addr %06h data %016h, expected addr %06h data %016h",
                 cycle, expect_index, word[87:64], word[63:0], expect_words[expect_index][87:64],
                 expect_words[expect_index][63:0]);
      end
    end
    expect_index = expect_index + 1;
    out_cycles.push_back(cycle);
    last_out_cycle = cycle;
  endfunction

  // Expect the given words of the case next on fs_
  task automatic expect_output(input int first, input int count);
    expect_words.delete();
    for (int i = first; i < first + count; i++) begin
      expect_words.push_back(case_exp[i]);
    end
    expect_index = 0;
    out_cycles.delete();
    mismatch_words.delete();
  endtask

  // List the segments whose fs_ words differ, for a case of well-formed segments
  task automatic report_segments(input string name);
    int first;
    int words;
    int differ;
    int first_differ;
    int exact;
    exact = 0;
    for (int u = 0; u < case_starts.size(); u++) begin
      first = output_words_before(u);
      words = segment_output_words(u);
      differ = 0;
      first_differ = -1;
      foreach (mismatch_words[i]) begin
        if (mismatch_words[i] >= first && mismatch_words[i] < first + words) begin
          differ = differ + 1;
          if (first_differ < 0) begin
            first_differ = mismatch_words[i] - first;
          end
        end
      end
      if (differ == 0) begin
        exact = exact + 1;
      end else begin
        $display("%s: segment %0d, stream %0d: %0d of %0d words differ, the first at word %0d", name, u,
                 unit_stream(u), differ, words, first_differ);
      end
    end
    $display("%s: %0d of %0d segments exact", name, exact, case_starts.size());
  endtask

  task automatic check_output_complete(input string what);
    if (expect_index < expect_words.size()) begin
      fail($sformatf("%s: %0d of %0d fs_ words seen", what, expect_index, expect_words.size()));
    end
  endtask

  // Reset checks

  initial begin
    forever begin
      @(posedge clk);
      if (checks_on && !rst_n) begin
        if (in_ready) begin
          fail("in_ready high during rst_n");
        end
        if (fs_valid) begin
          fail("fs_valid high during rst_n");
        end
      end
    end
  end

  // Allow the clear synchronizer and the axi_clk sampling flop three axi_clk edges
  initial begin
    int edges;
    edges = 0;
    forever begin
      @(posedge axi_clk);
      if (rst_n) begin
        edges = 0;
      end else begin
        edges = edges + 1;
        if (checks_on && axi_rst_n && edges > 3 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
          fail("AXI ready high while the core registers are in reset");
        end
      end
    end
  end

  // AXI4-Lite master and monitor

  longint aw_count = 0;
  longint w_count = 0;
  longint b_count = 0;
  longint ar_count = 0;
  longint r_count = 0;
  longint last_aw_cycle = 0;
  longint last_ar_cycle = 0;

  initial begin
    bit          b_hold;
    bit          r_hold;
    logic [1:0]  b_held;
    logic [33:0] r_held;
    b_hold = 1'b0;
    r_hold = 1'b0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        if (checks_on && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
          fail("AXI ready or valid high during axi_rst_n");
        end

        // Open transactions are abandoned
        b_hold = 1'b0;
        r_hold = 1'b0;
        aw_count = b_count;
        w_count = b_count;
        ar_count = r_count;
      end else begin
        if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_held)) begin
          fail("write response changed before it was taken");
        end
        if (r_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held)) begin
          fail("read response changed before it was taken");
        end
        if (s_axi_awvalid && s_axi_awready) begin
          aw_count = aw_count + 1;
          last_aw_cycle = cycle;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_count = w_count + 1;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          b_count = b_count + 1;
          if (b_count > aw_count || b_count > w_count) begin
            fail("write response without a write");
          end
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_count = ar_count + 1;
          last_ar_cycle = cycle;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          r_count = r_count + 1;
          if (r_count > ar_count) begin
            fail("read response without a read");
          end
        end
        b_hold = s_axi_bvalid && !s_axi_bready;
        b_held = s_axi_bresp;
        r_hold = s_axi_rvalid && !s_axi_rready;
        r_held = {s_axi_rresp, s_axi_rdata};
      end
    end
  end

  // Step to the falling clk edge after the next axi_clk edge
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // Finish a write whose address and data are presented
  task automatic axi_write_finish(output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!address_done || !data_done) begin
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_taken) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_bvalid);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  // Write; with now set the request goes out at once, from a falling clk edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit now, output logic [1:0] response);
    if (!now) begin
      axi_step();
    end
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random_word());
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    axi_write_finish(response);
  endtask

  task automatic axi_read(input logic [11:0] address, input bit now, output logic [31:0] data,
                          output logic [1:0] response);
    if (!now) begin
      axi_step();
    end
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_word());
    s_axi_arvalid = 1'b1;
    axi_read_finish(data, response);
  endtask

  // Finish a read whose address is presented
  task automatic axi_read_finish(output logic [31:0] data, output logic [1:0] response);
    bit taken;
    do begin
      @(posedge axi_clk);
      taken = s_axi_arvalid && s_axi_arready;
    end while (!taken);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    axi_write(address, data, strobe, 1'b0, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write %03h: response %0d", address, response));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    write_strobe(address, data, 4'hF);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, 1'b0, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read %03h: response %0d", address, response));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data != value) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  // Let irq follow the registers, then compare it
  task automatic expect_irq(input logic value, input string what);
    repeat (4) begin
      @(posedge axi_clk);
    end
    if (irq != value) begin
      fail($sformatf("%s: irq is %0d, expected %0d", what, irq, value));
    end
  endtask

  // Common sequences

  // Assert both resets, release each half a clk cycle before an edge of its own clock
  task automatic reset_both();
    checks_on = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_clocks(8);
    @(negedge clk);
    rst_n = 1'b1;
    axi_step();
    axi_rst_n = 1'b1;
    wait_clocks(12);
    checks_on = 1'b1;
  endtask

  task automatic configure(input logic [31:0] format, input logic [31:0] int_enable);
    write_reg(REG_FORMAT, format);
    write_reg(REG_INT_ENABLE, int_enable);
    write_reg(REG_CONTROL, 32'h1);
  endtask

  task automatic read_counters(output logic [15:0] counts[4]);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_SEGMENTS + 12'(4 * i), data);
      if (data[31:16] != 16'h0) begin
        fail($sformatf("%s reads %08h", counter_name(i), data));
      end
      counts[i] = data[15:0];
    end
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "SEGMENTS";
      1: return "FRAMING_ERRORS";
      2: return "ID_ERRORS";
      default: return "CODEWORD_ERRORS";
    endcase
  endfunction

  task automatic expect_counters(input logic [15:0] expected[4], input string what);
    logic [15:0] counts[4];
    read_counters(counts);
    for (int i = 0; i < 4; i++) begin
      if (counts[i] != expected[i]) begin
        fail($sformatf("%s: %s is %0d, expected %0d", what, counter_name(i), counts[i], expected[i]));
      end
    end
    $display("%s: counters %0d %0d %0d %0d", what, counts[0], counts[1], counts[2], counts[3]);
  endtask

  // Interrupt status implied by the counts since the last clear
  function automatic logic [31:0] status_from_counts(input logic [15:0] counts[4]);
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 4; i++) begin
      status[i] = counts[i] != 0;
    end
    return status;
  endfunction

  // Wait until the source is idle, no segment is in flight and fs_ has been quiet
  task automatic drain();
    logic [31:0] status;
    wait_sent();
    wait_clocks(16);
    forever begin
      read_reg(REG_STATUS, status);
      if (status[31:2] != 30'h0) begin
        fail($sformatf("STATUS reads %08h", status));
      end
      if (!status[0]) begin
        wait_clocks(200);
        read_reg(REG_STATUS, status);
        if (!status[0] && cycle - last_out_cycle > 200) begin
          break;
        end
      end else begin
        wait_clocks(64);
      end
    end
  endtask

  // Compare output, counters, interrupt status and irq with the case after a drain
  task automatic finish_case(input string what);
    logic [31:0] status;
    logic [31:0] enables;
    drain();
    check_output_complete(what);
    expect_counters(case_cnt, what);
    read_reg(REG_INT_STATUS, status);
    if (status != status_from_counts(case_cnt)) begin
      fail($sformatf("%s: INT_STATUS %0h, expected %0h", what, status, status_from_counts(case_cnt)));
    end
    read_reg(REG_INT_ENABLE, enables);
    expect_irq(|(status & enables), what);
    expect_reg(REG_STATUS, 32'h0, {what, ", idle"});
  endtask

  // Send a whole case at full rate and check it
  task automatic run_case(input string name);
    load_case(name);
    reset_both();
    configure(case_fmt, 32'hF);
    expect_output(0, case_exp.size());
    send_words(0, case_in.size());
    finish_case(name);
  endtask

  // Runs

  // Steady-state throughput: the clk cycles from the last fs_ word of segment 8 to the last
  // fs_ word of the last segment, divided by the number of segments from 9 to the last, rounded
  // up. The first eight segments fill the pipeline and are left out. Both ends are taken at the
  // same point of a segment, because a span from a segment's first word to another's last
  // would count one segment's output time against one period and read low.
  task automatic measure_rate(input string name, input string figure_name);
    int     segments;
    int     first;
    longint span;
    longint figure;
    segments = case_starts.size();
    if (!case_error_free() || output_words_before(segments) != case_exp.size()) begin
      fail($sformatf("%s: segment sizes give %0d fs_ words, the case has %0d", name, output_words_before(segments),
                     case_exp.size()));
    end else if (segments <= 8 || out_cycles.size() != case_exp.size()) begin
      fail($sformatf("%s: too few segments or fs_ words to measure", name));
    end else begin
      first = output_words_before(8) - 1;
      span = out_cycles[out_cycles.size() - 1] - out_cycles[first];
      figure = (span + longint'(segments) - 9) / (longint'(segments) - 8);
      $display("%s: %0d cycles for segments 9 to %0d", name, span, segments);
      $display("FIGURE %s %0d", figure_name, figure);
      if (figure > 1024) begin
        fail($sformatf("%s: %0d cycles per segment, above 1024", name, figure));
      end
    end
  endtask

  task automatic run_workload();
    cycle_limit = 200000;
    run_case("workload");
    measure_rate("workload", "segment_cycles");
  endtask

  task automatic run_spill();
    logic [31:0] hop_max;
    logic [31:0] hops;
    cycle_limit = 60000;
    run_case("spill");
    read_reg(REG_SPILL_HOP_MAX, hop_max);
    read_reg(REG_SPILL_HOPS, hops);
    $display("spill: %0d allocator hops, largest gap %0d", hops, hop_max);
    $display("FIGURE spill_hop_cycles %0d", hop_max);
    if (hop_max != 1) begin
      fail($sformatf("spill: SPILL_HOP_MAX %0d, expected 1", hop_max));
    end
    if (hops == 0) begin
      fail("spill: SPILL_HOPS is 0");
    end

    // Clear the counters, the spill figures included
    write_reg(REG_CONTROL, 32'h3);
    for (int i = 0; i < 6; i++) begin
      expect_reg(REG_SEGMENTS + 12'(4 * i), 32'h0, "spill, after counter clear");
    end
    expect_reg(REG_CONTROL, 32'h1, "spill, after counter clear");

    run_spill_chain();
  endtask

  // Each unit of spill_chain holds one request that must empty a small donor and take its next
  // hop from the following block, block 0 to 28 in turn, and no other request with two hops. A
  // request that stopped at the small donor would be asked again and give the same pixels, so
  // the unit is sent alone and SPILL_HOP_MAX must then read 1. In the last unit the small donor
  // is block 29, which has no block after it, so that request ends after one hop and the rest
  // comes in pass 3 from block 0. No request there needs two hops, so SPILL_HOP_MAX must read 0.
  task automatic run_spill_chain();
    logic [31:0] hop_max;
    logic [31:0] hops;
    logic [31:0] segments;
    int          units;
    int          checked;
    bit          chained;
    load_case("spill_chain");
    units = case_starts.size();
    cycle_limit = cycle + 4000 * longint'(units);
    reset_both();
    configure(case_fmt, 32'hF);
    expect_output(0, case_exp.size());
    checked = 0;
    for (int u = 0; u < units; u++) begin
      chained = u < units - 1;
      write_reg(REG_CONTROL, 32'h3);
      expect_reg(REG_SPILL_HOP_MAX, 32'h0, $sformatf("spill_chain, unit %0d, after counter clear", u));

      // Send the unit alone and read its spill figures
      send_units(u, 1);
      drain();
      read_reg(REG_SPILL_HOP_MAX, hop_max);
      read_reg(REG_SPILL_HOPS, hops);
      read_reg(REG_SEGMENTS, segments);
      $display("spill_chain: unit %0d, %0d hops, largest gap %0d", u, hops, hop_max);
      if (segments != 32'd1) begin
        fail($sformatf("spill_chain, unit %0d: SEGMENTS %0d, expected 1", u, segments));
      end else if (chained && (hop_max != 32'd1 || hops < 32'd2)) begin
        fail($sformatf("spill_chain, unit %0d: SPILL_HOP_MAX %0d, SPILL_HOPS %0d, expected 1 and 2 or more (%s)", u,
                       hop_max, hops, "a request ended at the donor that it emptied"));
      end else if (!chained && (hop_max != 32'd0 || hops < 32'd2)) begin
        fail($sformatf("spill_chain, unit %0d: SPILL_HOP_MAX %0d, SPILL_HOPS %0d, expected 0 and 2 or more (%s)", u,
                       hop_max, hops, "a request went on past block 29"));
      end else begin
        checked = checked + 1;
      end
    end
    check_output_complete("spill_chain");
    $display("spill_chain: %0d of %0d units checked", checked, units);
    if (checked == 0) begin
      fail("spill_chain: no unit checked");
    end
  endtask

  // Random source gaps and frame-store stalls over the first 16 segments of the workload
  task automatic run_stalls();
    int          units;
    int          seed;
    logic [15:0] counts[4];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    cycle_limit = 300000;
    load_case("workload");
    if (!case_error_free() || case_starts.size() < 16) begin
      missing_case("workload: 16 well-formed segments expected");
    end
    units = 16;
    reset_both();
    configure(case_fmt, 32'hF);
    input_gaps = 1'b1;
    input_noise = 1'b1;
    fs_stalls = 1'b1;
    expect_output(0, output_words_before(units));
    send_units(0, units);
    wait_sent();
    while (expect_index < expect_words.size()) begin
      @(posedge clk);
    end
    fs_stalls = 1'b0;
    drain();
    check_output_complete("stalls");
    counts = '{16'(units), 16'd0, 16'd0, 16'd0};
    expect_counters(counts, "stalls");
    expect_reg(REG_STATUS, 32'h0, "stalls, idle");
    stall_between_segments(units);
  endtask

  // Hold the last fs_ word of one segment while the next one is decoded, then take them. The
  // output buffer has room for a second word, so it must have taken the next segment's first
  // word during the stall, and the words after the stall come one a cycle.
  task automatic stall_between_segments(input int unit);
    int          held;
    int          late;
    logic [15:0] counts[4];
    if (case_starts.size() < unit + 2) begin
      missing_case($sformatf("workload: %0d well-formed segments expected", unit + 2));
    end
    held = segment_output_words(unit) - 1;
    expect_output(output_words_before(unit), segment_output_words(unit) + segment_output_words(unit + 1));
    input_gaps = 1'b0;
    input_noise = 1'b0;
    gap_left = 0;
    fs_hold_from = held;
    send_units(unit, 2);
    while (expect_index < held || !fs_valid) begin
      @(posedge clk);
    end
    wait_clocks(STALL_CYCLES);
    $display("stalls: word %0d of segment %0d held from cycle %0d to %0d", held, unit, cycle - STALL_CYCLES,
             cycle);
    fs_hold_from = -1;
    drain();
    check_output_complete("stalls, held at the segment end");
    late = 0;
    for (int i = held + 1; i <= held + STALL_BURST && i < out_cycles.size(); i++) begin
      if (out_cycles[i] != out_cycles[i - 1] + 1) begin
        late = late + 1;
        fail($sformatf("stalls: fs_ word %0d after the stall came %0d cycles after word %0d", i,
                       out_cycles[i] - out_cycles[i - 1], i - 1));
      end
    end
    $display("stalls: %0d of %0d words after the stall came late", late, STALL_BURST);
    counts = '{16'(unit + 2), 16'd0, 16'd0, 16'd0};
    expect_counters(counts, "stalls, held at the segment end");
  endtask

  // Take one fs_ word in four, so that stage 3 fills each tile half while the read-out still
  // drains the other one
  task automatic run_right_edge();
    cycle_limit = 60000;
    fs_throttle = 1'b1;
    run_case("right_edge");
    if (output_words_before(case_starts.size()) != case_exp.size()) begin
      fail("right_edge: segment sizes disagree with the case");
    end
  endtask

  task automatic run_modes();
    cycle_limit = 100000;
    run_case("modes");
  endtask

  // Pass 3 on one lane over 1,150 to 2,048 spare bits, back to back
  task automatic run_pass3_long();
    cycle_limit = 60000;
    run_case("pass3_long");
    report_segments("pass3_long");
  endtask

  // Pass 3 of 966 to 984 bits in 3-bit codes in every segment, at full rate on both ports
  task automatic run_pass3_rate();
    cycle_limit = 80000;
    run_case("pass3_rate");
    report_segments("pass3_rate");
    measure_rate("pass3_rate", "pass3_segment_cycles");
  endtask

  // Require six lanes, the only build in which this segment loses a donor cursor
  task automatic run_lane_cursor();
    cycle_limit = 20000;
    if (LANES != 6) begin
      missing_case($sformatf("lane_cursor: the bench is built with LANES = %0d, 6 expected", LANES));
    end
    run_case("lane_cursor");
    report_segments("lane_cursor");
  endtask

  // Six lanes again, where the other macroblocks' pass-2 jobs hold the allocator while this
  // segment's macroblock 1 job runs down its last grant
  task automatic run_lane_cursor_busy();
    cycle_limit = 20000;
    if (LANES != 6) begin
      missing_case($sformatf("lane_cursor_busy: the bench is built with LANES = %0d, 6 expected", LANES));
    end
    run_case("lane_cursor_busy");
    report_segments("lane_cursor_busy");
  endtask

  task automatic run_lanes_random();
    cycle_limit = 150000;
    run_case("lanes_random");
    report_segments("lanes_random");
  endtask

  // Before each segment, with the source idle, FORMAT gets the case's value with the bit of the
  // next segment's stream inverted. Once word 50 of the segment is taken, FORMAT gets the case's
  // value with the bit of this segment's stream inverted. So every segment needs the write made
  // in the middle of the segment before, and must ignore the one made in its own middle.
  task automatic run_format();
    logic [31:0] value;
    logic [3:0]  stream;
    logic [3:0]  next;
    bit          paired;
    cycle_limit = 100000;
    load_case("format_change");
    reset_both();
    configure(case_fmt, 32'hF);
    expect_output(0, case_exp.size());
    for (int u = 0; u < case_starts.size(); u++) begin
      stream = unit_stream(u);
      next = u + 1 < case_starts.size() ? unit_stream(u + 1) : stream;
      paired = next != stream && case_lengths[u] > 50;
      value = case_fmt ^ (paired ? 32'(1) << next : 32'd0);
      wait_sent();
      write_reg(REG_FORMAT, value);
      wait_clocks(8);
      if (paired) begin
        send_words(case_starts[u], 50);
        wait_sent();
        send_words(case_starts[u] + 50, case_lengths[u] - 50);
        write_reg(REG_FORMAT, case_fmt ^ (32'(1) << stream));
        $display("format: segment %0d on stream %0d, FORMAT %04h, then %04h after word 50", u, stream, value,
                 case_fmt ^ (32'(1) << stream));
        if (words_taken >= longint'(case_starts[u]) + longint'(case_lengths[u])) begin
          fail($sformatf("format: the write after word 50 of segment %0d ended after its last word", u));
        end
      end else begin
        send_units(u, 1);
      end
    end
    wait_sent();
    write_reg(REG_FORMAT, case_fmt);
    finish_case("format_change");
    expect_reg(REG_FORMAT, case_fmt, "format_change, final FORMAT");
  endtask

  // Core reset alone at word 50 of a workload segment, then the rst_tail case
  task automatic run_reset();
    int          cut;
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] tail_format;
    logic [15:0] zero[4];
    cycle_limit = 120000;

    // Traffic from the workload up to word 50 of segment 4
    load_case("workload");
    cut = 4;
    if (!case_error_free() || case_starts.size() <= cut) begin
      missing_case("workload: 5 well-formed segments expected");
    end
    reset_both();
    configure(case_fmt, 32'hF);
    expect_output(0, output_words_before(cut));
    send_words(0, case_starts[cut] + 51);
    wait_taken(longint'(case_starts[cut]) + 50);

    // Write just before the reset: it may complete or fail, but must not land after the reset
    fork
      begin
        axi_write(REG_INT_ENABLE, 32'h5, 4'hF, 1'b0, response);
        $display("reset: write taken just before rst_n answered with response %0d", response);
        if (response != RESP_OKAY && response != RESP_SLVERR) begin
          fail($sformatf("reset: write across the reset gave response %0d", response));
        end
      end
      begin
        do begin
          @(posedge axi_clk);
        end while (!(s_axi_awvalid && s_axi_awready));
        @(negedge clk);
        rst_n = 1'b0;
        $display("reset: rst_n asserted at cycle %0d after %0d fs_ words", cycle, expect_index);
      end
    join

    // Hold the reset, then offer the tail with the source running
    load_case("rst_tail");
    tail_format = case_fmt;
    wait_clocks(30);
    expect_output(0, case_exp.size());
    send_queue.delete();
    source_restart = 1'b1;
    send_words(0, case_in.size());
    wait_clocks(4);

    // Release before an axi_clk edge, with a FORMAT write presented at once
    @(negedge clk);
    if (cycle % 2 == 1) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    $display("reset: rst_n released at cycle %0d, FORMAT write presented", cycle);
    axi_write(REG_FORMAT, tail_format, 4'hF, 1'b1, response);
    $display("reset: FORMAT write taken at cycle %0d", last_aw_cycle);
    if (response != RESP_OKAY) begin
      fail($sformatf("reset: first write after rst_n gave response %0d", response));
    end
    expect_reg(REG_FORMAT, tail_format, "reset, write in the first cycle");
    expect_reg(REG_INT_ENABLE, 32'h0, "reset, write across the reset");
    expect_reg(REG_STATUS, 32'h2, "reset, writer hunting");
    write_reg(REG_INT_ENABLE, 32'hF);
    write_reg(REG_CONTROL, 32'h1);
    finish_case("rst_tail");

    // Reset again while idle, released between axi_clk edges, with a read waiting through it
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (4) begin
          @(posedge axi_clk);
        end
        axi_read(REG_SEGMENTS, 1'b0, data, response);
        if (response != RESP_OKAY || data != 32'h0) begin
          fail($sformatf("reset: read held through rst_n gave %08h, response %0d", data, response));
        end
      end
      begin
        repeat (20) begin
          @(posedge axi_clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    zero = '{16'd0, 16'd0, 16'd0, 16'd0};
    expect_counters(zero, "reset, after the second reset");
    expect_reg(REG_FORMAT, 32'h0, "reset, after the second reset");
    expect_reg(REG_STATUS, 32'h2, "reset, writer hunting after the second reset");
    accesses_across_reset();
    release_phases();
  endtask

  // Release rst_n once on each clk phase of axi_clk and send one segment a fixed number of
  // cycles later. Every core flop is reset, so the fs_ words must come on the same cycles
  // counted from the release.
  task automatic release_phases();
    longint release_cycle;
    longint schedule[2][$];
    load_case("workload");
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_clocks(10);
      @(negedge clk);
      if (cycle % 2 != longint'(phase)) begin
        @(negedge clk);
      end
      rst_n = 1'b1;
      release_cycle = cycle;
      configure(case_fmt, 32'hF);
      expect_output(0, output_words_before(1));
      wait_cycle(release_cycle + RELEASE_TO_SEGMENT);
      send_units(0, 1);
      drain();
      check_output_complete("reset, release phase");
      foreach (out_cycles[i]) begin
        schedule[phase].push_back(out_cycles[i] - release_cycle);
      end
      $display("reset: released at cycle %0d, first fs_ word %0d cycles later, last %0d", release_cycle,
               schedule[phase][0], schedule[phase][schedule[phase].size() - 1]);
    end
    foreach (schedule[0][i]) begin
      if (i < schedule[1].size() && schedule[0][i] != schedule[1][i]) begin
        fail($sformatf("reset: fs_ word %0d comes %0d cycles after one release and %0d after the other", i,
                       schedule[0][i], schedule[1][i]));
        break;
      end
    end
  endtask

  // Present a FORMAT read or write, then assert rst_n 0 to 9 clk cycles later. An access taken
  // before the release is answered with SLVERR (read data 0, write dropped) or, if it reached
  // the registers before their reset, with OKAY (a read returns the old value). An access taken
  // after the release is served normally. A later reset never catches an access that an
  // earlier one missed.
  task automatic accesses_across_reset();
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] after;
    longint      release_cycle;
    longint      taken_cycle;
    bit          caught;
    bit          missed;
    string       kind;
    int          errors_seen;
    int          landed_seen;
    for (int write_trial = 0; write_trial < 2; write_trial++) begin
      errors_seen = 0;
      landed_seen = 0;
      missed = 1'b0;
      if (write_trial != 0) begin
        kind = "write";
      end else begin
        kind = "read";
      end
      for (int delay = 0; delay < 10; delay++) begin
        write_reg(REG_FORMAT, write_trial != 0 ? 32'h00C3 : 32'h5A5A);
        fork
          begin
            if (write_trial != 0) begin
              axi_write(REG_FORMAT, 32'h5A5A, 4'hF, 1'b0, response);
            end else begin
              axi_read(REG_FORMAT, 1'b0, data, response);
            end
          end
          begin
            axi_step();
            repeat (delay) begin
              @(negedge clk);
            end
            rst_n = 1'b0;
            repeat (10) begin
              @(posedge axi_clk);
            end
            @(negedge clk);
            rst_n = 1'b1;
            release_cycle = cycle;
          end
        join
        taken_cycle = write_trial != 0 ? last_aw_cycle : last_ar_cycle;
        read_reg(REG_FORMAT, after);
        caught = response == RESP_SLVERR;
        $display("reset: rst_n %0d cycles after the %s, taken at cycle %0d, release at %0d, response %0d, %08h",
                 delay, kind, taken_cycle, release_cycle, response, write_trial != 0 ? after : data);
        if (taken_cycle <= release_cycle) begin
          if (response != RESP_OKAY && response != RESP_SLVERR) begin
            fail($sformatf("reset: access across rst_n gave response %0d", response));
          end else if (write_trial == 0 && data != (caught ? 32'h0 : 32'h5A5A)) begin
            fail($sformatf("reset: read across rst_n gave %08h, response %0d", data, response));
          end else if (write_trial != 0 && after != 32'h0) begin
            fail($sformatf("reset: write across rst_n left FORMAT %08h, response %0d", after, response));
          end
          if (caught && missed) begin
            fail($sformatf("reset: access caught by rst_n %0d cycles after it, missed by an earlier one", delay));
          end
          errors_seen = errors_seen + (caught ? 1 : 0);
          landed_seen = landed_seen + (caught ? 0 : 1);
          missed = missed | !caught;
        end else if (response != RESP_OKAY || (write_trial == 0 && data != 32'h0)
                     || (write_trial != 0 && after != 32'h5A5A)) begin
          fail($sformatf("reset: access after rst_n gave response %0d, FORMAT %08h", response,
                         write_trial != 0 ? after : data));
        end
        wait_clocks(8);
      end
      if (errors_seen == 0 || landed_seen == 0) begin
        fail($sformatf("reset: %0d %ss across rst_n answered with SLVERR, %0d with OKAY, both expected",
                       errors_seen, kind, landed_seen));
      end
    end
  endtask

  // AXI reset alone while a 625/50 segment is received
  task automatic run_axi_reset();
    int          target;
    int          units;
    bit          taken;
    bit          out_of_reset;
    logic [1:0]  response;
    logic [31:0] data;
    logic [15:0] counts[4];
    cycle_limit = 100000;
    load_case("workload");
    target = -1;
    for (int u = 4; u < case_starts.size(); u++) begin
      if (case_fmt[{1'b0, unit_stream(u)}]) begin
        target = u;
        break;
      end
    end
    if (!case_error_free() || target < 0 || target + 4 > case_starts.size()) begin
      missing_case("workload: well-formed 625/50 segments after segment 4 expected");
    end
    units = target + 4;
    reset_both();
    configure(case_fmt, 32'hF);
    expect_output(0, output_words_before(units));
    send_units(0, target);
    wait_sent();

    // Hold an enabled interrupt through the reset
    while (!irq) begin
      @(posedge clk);
      if (cycle > cycle_limit / 2) begin
        fail("axi_reset: no interrupt before the reset");
        break;
      end
    end

    // Leave a read open with rready low
    axi_step();
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      taken = s_axi_arvalid && s_axi_arready;
    end while (!taken);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
    end while (!s_axi_rvalid);

    // Assert axi_rst_n between edges and send the segment through it
    @(negedge clk);
    axi_rst_n = 1'b0;
    @(posedge clk);
    if (s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || irq) begin
      fail("axi_reset: AXI outputs not low at once");
    end
    $display("axi_reset: axi_rst_n asserted at cycle %0d before segment %0d on stream %0d", cycle, target,
             unit_stream(target));
    send_units(target, units - target);
    wait_taken(longint'(case_starts[target]) + longint'(SEGMENT_WORDS));
    wait_clocks(20);

    // Release before an axi_clk edge with a read and a write presented at once. Behind the
    // two-flop synchronizer the ready flops and irq leave reset on the third edge.
    axi_step();
    axi_rst_n = 1'b1;
    fork
      begin
        for (int edge_count = 1; edge_count <= AXI_RELEASE_EDGES; edge_count++) begin
          axi_step();
          out_of_reset = edge_count == AXI_RELEASE_EDGES;
          if ({irq, s_axi_awready, s_axi_wready, s_axi_arready} != {4{out_of_reset}}) begin
            fail($sformatf("axi_reset: axi_clk edge %0d after the release, irq %0d, ready %0d%0d%0d", edge_count,
                           irq, s_axi_awready, s_axi_wready, s_axi_arready));
          end
        end
      end
      begin
        axi_read(REG_FORMAT, 1'b1, data, response);
        if (response != RESP_OKAY || data != case_fmt) begin
          fail($sformatf("axi_reset: FORMAT reads %08h, response %0d after axi_rst_n", data, response));
        end
      end
      begin
        axi_write(REG_INT_ENABLE, 32'h3, 4'hF, 1'b1, response);
        if (response != RESP_OKAY) begin
          fail($sformatf("axi_reset: first write after axi_rst_n gave response %0d", response));
        end
      end
    join
    expect_reg(REG_INT_ENABLE, 32'h3, "axi_reset, write in the first cycle");
    expect_reg(REG_CONTROL, 32'h1, "axi_reset, CONTROL kept");
    write_reg(REG_INT_ENABLE, 32'hF);

    drain();
    check_output_complete("axi_reset");
    counts = '{16'(units), 16'd0, 16'd0, 16'd0};
    expect_counters(counts, "axi_reset");
  endtask

  // Samples of named checks, with where the first wrong one was seen
  int     tally_samples[string];
  int     tally_wrong[string];
  longint tally_first[string];

  function automatic void tally(input string check, input bit good, input longint at);
    tally_samples[check] = tally_samples.exists(check) ? tally_samples[check] + 1 : 1;
    if (!good) begin
      if (!tally_wrong.exists(check)) begin
        tally_wrong[check] = 0;
        tally_first[check] = at;
      end
      tally_wrong[check] = tally_wrong[check] + 1;
    end
  endfunction

  // Hold the last fs_ word of one segment for HOLD_CYCLES while SEGMENTS, INT_STATUS and STATUS
  // are polled and irq is watched. STATUS alone is polled while the segment is received. A
  // register read is placed at its register access, the clk edge after its handshake.
  task automatic run_done_hold();
    int          words;
    int          turn;
    longint      base;
    longint      first_take;
    longint      received;
    longint      offered;
    longint      left;
    longint      access;
    bit          polling;
    bit          poll_all;
    logic [31:0] data;
    logic [11:0] address;
    logic [11:0] polled[3];
    longint      access_cycles[$];
    logic [11:0] access_addresses[$];
    logic [31:0] access_values[$];
    longint      irq_cycles[$];
    bit          irq_values[$];
    string       check;
    logic [15:0] counts[4];
    cycle_limit = 20000;
    load_case("workload");
    if (!case_error_free() || case_starts.size() < 1) begin
      missing_case("workload: a well-formed segment expected");
    end
    reset_both();
    configure(case_fmt, 32'h1);
    words = segment_output_words(0);
    expect_output(0, words);
    fs_hold_from = words - 1;
    polled = '{REG_STATUS, REG_SEGMENTS, REG_INT_STATUS};
    polling = 1'b1;
    poll_all = 1'b0;
    base = words_taken;
    first_take = -1;
    received = -1;
    offered = -1;
    left = -1;

    fork
      // Poll the registers
      begin
        turn = 0;
        while (polling) begin
          address = poll_all ? polled[turn] : REG_STATUS;
          read_reg(address, data);
          access_cycles.push_back(last_ar_cycle + 1);
          access_addresses.push_back(address);
          access_values.push_back(data);
          turn = (turn + 1) % 3;
        end
      end

      // Watch irq after every axi_clk edge
      begin
        while (polling) begin
          @(posedge axi_clk);
          @(negedge clk);
          irq_cycles.push_back(cycle);
          irq_values.push_back(irq);
        end
      end

      // Send the segment and hold its last word
      begin
        send_units(0, 1);
        while (words_taken == base) begin
          @(negedge clk);
        end
        first_take = last_take_cycle;
        while (words_taken < base + SEGMENT_WORDS) begin
          @(negedge clk);
        end
        received = last_take_cycle;
        poll_all = 1'b1;
        $display("done_hold: words 0 to %0d taken at cycles %0d to %0d", SEGMENT_WORDS - 1, first_take,
                 received);
        while (!(expect_index == words - 1 && fs_valid)) begin
          @(negedge clk);
        end
        offered = cycle;
        $display("done_hold: fs_ word %0d offered at cycle %0d, fs_ready held low", words - 1, offered);
        wait_cycle(offered + HOLD_CYCLES);
        fs_hold_from = -1;
        while (expect_index < words) begin
          @(posedge clk);
        end
        left = out_cycles[words - 1];
        $display("done_hold: fs_ word %0d taken at cycle %0d", words - 1, left);
        wait_clocks(80);
        polling = 1'b0;
      end
    join

    if (left - offered < HOLD_CYCLES) begin
      fail($sformatf("done_hold: the last fs_ word was held for %0d cycles only", left - offered));
    end

    // Judge every read against the reception and the last fs_ handshake. The STATUS flop may
    // lag the segment writer by one cycle, so busy is judged from two cycles after word 0.
    tally_samples.delete();
    tally_wrong.delete();
    tally_first.delete();
    foreach (access_cycles[i]) begin
      access = access_cycles[i];
      data = access_values[i];
      case (access_addresses[i])
        REG_STATUS: begin
          if (access >= first_take + 2 && access <= received) begin
            tally("STATUS.busy 1 while the segment is received", data[0], access);
          end else if (access > received && access < offered) begin
            tally("STATUS.busy 1 while the segment is decoded", data[0], access);
          end else if (access >= offered && access < left) begin
            tally("STATUS.busy 1 while the last word is held", data[0], access);
          end
        end
        REG_SEGMENTS: begin
          if (access < offered) begin
            tally("SEGMENTS 0 before the last word is offered", data == 32'h0, access);
          end else if (access < left) begin
            tally("SEGMENTS 0 while the last word is held", data == 32'h0, access);
          end else if (access >= left + 2) begin
            tally("SEGMENTS 1 after the last word is taken", data == 32'h1, access);
          end
        end
        default: begin
          if (access < offered) begin
            tally("INT_STATUS.done 0 before the last word is offered", !data[0], access);
          end else if (access < left) begin
            tally("INT_STATUS.done 0 while the last word is held", !data[0], access);
          end else if (access >= left + 2) begin
            tally("INT_STATUS.done 1 after the last word is taken", data[0], access);
          end
        end
      endcase
    end

    // Judge irq, which follows done at the next axi_clk edge
    foreach (irq_cycles[i]) begin
      if (irq_cycles[i] <= left) begin
        tally("irq low until the last word is taken", !irq_values[i], irq_cycles[i]);
      end else if (irq_cycles[i] >= left + 4) begin
        tally("irq high after the last word is taken", irq_values[i], irq_cycles[i]);
      end
    end

    // Report each check, failing those that went wrong or never ran
    foreach (DONE_HOLD_CHECKS[i]) begin
      check = DONE_HOLD_CHECKS[i];
      if (!tally_samples.exists(check)) begin
        fail($sformatf("done_hold: %s, not checked", check));
      end else if (tally_wrong.exists(check)) begin
        fail($sformatf("done_hold: %s, wrong in %0d of %0d samples, first at cycle %0d", check,
                       tally_wrong[check], tally_samples[check], tally_first[check]));
      end else begin
        $display("done_hold: %s, %0d samples", check, tally_samples[check]);
      end
    end

    drain();
    check_output_complete("done_hold");
    counts = '{16'd1, 16'd0, 16'd0, 16'd0};
    expect_counters(counts, "done_hold");
    expect_reg(REG_INT_STATUS, 32'h1, "done_hold, after the drain");
    expect_irq(1'b1, "done_hold, after the drain");
    expect_reg(REG_STATUS, 32'h0, "done_hold, idle");
  endtask

  // Present a read of ID, or a write of INT_ENABLE, just after an axi_clk edge P and assert
  // rst_n at P + (step + 0.5) ns, scaled from 7.0 ns to the clk period, so the 28 steps cover two
  // axi_clk periods on both clk phases. No handshake may come from the clk edge at which the
  // registers take their reset values until rst_n is released. The bench sees that edge through
  // irq, which an enabled ID error holds high and which falls at the first axi_clk edge after
  // the registers are reset.
  task automatic run_reset_handshake();
    int          trials;
    int          found;
    int          edge_after_fall;
    longint      reset_edge;
    longint      next_axi;
    longint      edge_cycles[$];
    longint      first_edges[$];
    longint      irq_lows[$];
    longint      taken_cycles[$];
    longint      release_cycles[$];
    logic [1:0]  responses[$];
    logic [31:0] values[$];
    bit          write_trials[$];
    bit          consistent;
    longint      edge_cycle;
    longint      first_edge;
    longint      irq_low;
    longint      taken;
    longint      release_cycle;
    logic [1:0]  response;
    logic [31:0] value;
    logic [31:0] expected;
    bit          after_release;
    bit          good;
    string       kind;
    cycle_limit = 60000;
    reset_both();

    for (int write_trial = 0; write_trial < 2; write_trial++) begin
      for (int step = 0; step < RESET_PHASES; step++) begin
        handshake_trial(write_trial != 0, step, edge_cycle, first_edge, irq_low, taken, release_cycle, response,
                        value);
        edge_cycles.push_back(edge_cycle);
        first_edges.push_back(first_edge);
        irq_lows.push_back(irq_low);
        taken_cycles.push_back(taken);
        release_cycles.push_back(release_cycle);
        responses.push_back(response);
        values.push_back(value);
        write_trials.push_back(write_trial != 0);
        kind = write_trial != 0 ? "write" : "read";
        $display("reset_handshake: %s, rst_n at P+%0.1f ns, irq low from P+%0.1f, taken at P+%0.1f, response %0d, %08h",
                 kind, (real'(step) + 0.5) * period_ns / 7.0,
                 real'(irq_low - edge_cycle) * period_ns, real'(taken - edge_cycle) * period_ns, response, value);
      end
    end
    trials = edge_cycles.size();

    // Find the one clk edge after the fall that gives every trial its irq edge
    edge_after_fall = 0;
    found = 0;
    for (int k = 1; k <= 8; k++) begin
      consistent = 1'b1;
      for (int t = 0; t < trials; t++) begin
        reset_edge = first_edges[t] + k - 1;
        next_axi = reset_edge + 2 - (reset_edge - edge_cycles[t]) % 2;
        if (irq_lows[t] != next_axi) begin
          consistent = 1'b0;
        end
      end
      if (consistent) begin
        edge_after_fall = k;
        found = found + 1;
      end
    end
    if (found != 1) begin
      fail($sformatf("reset_handshake: %0d clk edge counts after the fall fit every irq edge, 1 expected", found));
      return;
    end
    $display("reset_handshake: the registers take their reset values at clk edge %0d after rst_n falls",
             edge_after_fall);

    // Judge each trial's handshake and response against that edge. A handshake at the very
    // edge at which the registers take their reset values counts as taken in reset, because
    // their clear is asserted in the cycle that ends there.
    tally_samples.delete();
    tally_wrong.delete();
    tally_first.delete();
    for (int t = 0; t < trials; t++) begin
      kind = write_trials[t] ? "write" : "read";
      reset_edge = first_edges[t] + edge_after_fall - 1;
      after_release = taken_cycles[t] > release_cycles[t];
      tally({kind, " taken before the registers' reset or after the release"},
            taken_cycles[t] < reset_edge || after_release, longint'(t % RESET_PHASES));

      // Expect a normal answer after the release, else OKAY or SLVERR with consistent data
      if (after_release) begin
        expected = write_trials[t] ? 32'h5 : ID_VALUE;
        good = responses[t] == RESP_OKAY && values[t] == expected;
      end else if (responses[t] == RESP_SLVERR) begin
        good = values[t] == 32'h0;
      end else begin
        expected = write_trials[t] ? 32'h0 : ID_VALUE;
        good = responses[t] == RESP_OKAY && values[t] == expected;
      end
      tally({kind, " response and data"}, good, longint'(t % RESET_PHASES));
    end

    // Report each check with the first phase that failed
    foreach (tally_samples[check]) begin
      if (tally_wrong.exists(check)) begin
        fail($sformatf("reset_handshake: %s, wrong in %0d of %0d trials, first with rst_n at P+%0.1f ns", check,
                       tally_wrong[check], tally_samples[check],
                       (real'(tally_first[check]) + 0.5) * period_ns / 7.0));
      end else begin
        $display("reset_handshake: %s, %0d trials", check, tally_samples[check]);
      end
    end
  endtask

  // One trial: arm the ID error interrupt, present the access, assert and release rst_n, finish
  // the access. Returns the edge P, the first clk edge after the fall, the first axi_clk edge
  // with irq low, the handshake and release cycles, the response, and the read data or the
  // INT_ENABLE value read back after the reset.
  task automatic handshake_trial(input bit write_trial, input int step, output longint edge_cycle,
                                 output longint first_edge, output longint irq_low, output longint taken,
                                 output longint release_cycle, output logic [1:0] response,
                                 output logic [31:0] value);
    real fall_ns;
    real present_ns;
    write_reg(REG_INT_ENABLE, 32'h4);
    write_reg(REG_CONTROL, 32'h1);

    // Raise an ID error: the first word ends the hunt, the second is no segment start
    send_queue.push_back(NON_VIDEO_WORD);
    send_queue.push_back(NON_VIDEO_WORD);
    wait_sent();
    expect_irq(1'b1, $sformatf("reset_handshake, step %0d, before the reset", step));

    fall_ns = (real'(step) + 0.5) * period_ns / 7.0;
    present_ns = period_ns / 70.0;
    @(posedge axi_clk);
    edge_cycle = cycle;
    first_edge = edge_cycle + longint'($ceil(fall_ns / period_ns));
    irq_low = -1;
    /* verilator lint_off ZERODLY */
    #(present_ns);
    /* verilator lint_on ZERODLY */
    if (write_trial) begin
      s_axi_awaddr = REG_INT_ENABLE;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = 32'h5;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = REG_ID;
      s_axi_arvalid = 1'b1;
    end
    fork
      begin
        if (write_trial) begin
          axi_write_finish(response);
          value = 32'h0;
        end else begin
          axi_read_finish(value, response);
        end
      end
      begin
        /* verilator lint_off ZERODLY */
        #(fall_ns - present_ns);
        /* verilator lint_on ZERODLY */
        rst_n = 1'b0;
        repeat (RESET_HOLD_EDGES) begin
          @(posedge axi_clk);
        end
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end

      // Find the first axi_clk edge that leaves irq low
      begin
        repeat (RESET_HOLD_EDGES) begin
          @(posedge axi_clk);
          @(negedge clk);
          if (irq_low < 0 && !irq) begin
            irq_low = cycle;
          end
        end
      end
    join
    taken = write_trial ? last_aw_cycle : last_ar_cycle;
    if (write_trial) begin
      read_reg(REG_INT_ENABLE, value);
    end
    wait_clocks(8);
  endtask

  // Send the errors case one unit at a time, then race a set against a clear
  task automatic run_errors();
    logic [15:0] previous[4];
    logic [15:0] after[4];
    logic [15:0] delta[4];
    logic [31:0] status;
    int          words_before;
    int          words;
    cycle_limit = 200000;
    load_case("errors");
    reset_both();
    configure(case_fmt, 32'hF);
    expect_output(0, case_exp.size());
    previous = '{16'd0, 16'd0, 16'd0, 16'd0};
    for (int u = 0; u < case_starts.size(); u++) begin
      write_reg(REG_INT_STATUS, 32'hF);
      expect_reg(REG_INT_STATUS, 32'h0, $sformatf("errors, unit %0d, cleared", u));
      expect_irq(1'b0, $sformatf("errors, unit %0d, cleared", u));

      // Start on alternate clk phases, so the events fall on both sides of axi_clk
      wait_clocks(1);
      if (cycle % 2 != longint'(u) % 2) begin
        wait_clocks(1);
      end
      words_before = expect_index;
      send_units(u, 1);
      drain();
      words = expect_index - words_before;
      read_counters(after);
      for (int i = 0; i < 4; i++) begin
        delta[i] = after[i] - previous[i];
      end
      read_reg(REG_INT_STATUS, status);
      $display("errors: unit %0d, %0d words in, %0d fs_ words, counters +%0d +%0d +%0d +%0d, INT_STATUS %0h", u,
               case_lengths[u], words, delta[0], delta[1], delta[2], delta[3], status);
      if (status != status_from_counts(delta)) begin
        fail($sformatf("errors, unit %0d: INT_STATUS %0h, counters moved by %0d %0d %0d %0d", u, status, delta[0],
                       delta[1], delta[2], delta[3]));
      end
      expect_irq(status != 0, $sformatf("errors, unit %0d", u));
      if (delta[0] == 0 && words != 0) begin
        fail($sformatf("errors, unit %0d: %0d fs_ words for a dropped segment", u, words));
      end
      if (delta[0] == 1 && words != 240 && words != 256) begin
        fail($sformatf("errors, unit %0d: %0d fs_ words for one segment", u, words));
      end
      if (delta[0] > 1 || delta[1] + delta[2] > 1 || (delta[0] != 0 && delta[1] + delta[2] != 0)) begin
        fail($sformatf("errors, unit %0d: more than one outcome counted", u));
      end
      previous = after;
    end
    check_output_complete("errors");
    expect_counters(case_cnt, "errors");
    run_race();
  endtask

  // One race trial. A burst of words that each count an ID error ends at cycle L, and the
  // write (a counter clear, or a clear of INT_STATUS bit 2) is taken at cycle A. Gives A - L.
  task automatic race_trial(input int offset, input bit status_trial, output int measured,
                            output logic [31:0] result);
    longint     aw_cycle;
    longint     first_take;
    longint     taken;
    logic [1:0] response;
    if (status_trial) begin
      write_reg(REG_INT_STATUS, 32'hF);
      expect_reg(REG_INT_STATUS, 32'h0, "race, before the trial");
    end
    @(posedge clk);
    aw_cycle = cycle + 80;
    if (aw_cycle % 2 == 0) begin
      aw_cycle = aw_cycle + 1;
    end
    first_take = aw_cycle - longint'(offset) - longint'(RACE_BURST) + 1;
    taken = words_taken;
    fork
      begin
        wait_cycle(first_take - 1);
        for (int i = 0; i < RACE_BURST; i++) begin
          send_queue.push_back(NON_VIDEO_WORD);
        end
      end
      begin
        wait_cycle(aw_cycle - 3);
        axi_write(status_trial ? REG_INT_STATUS : REG_CONTROL, status_trial ? 32'h4 : 32'h3, 4'hF, 1'b0, response);
        if (response != RESP_OKAY) begin
          fail($sformatf("race: write response %0d", response));
        end
      end
    join
    wait_sent();
    wait_clocks(40);
    if (words_taken != taken + longint'(RACE_BURST)) begin
      fail("race: burst not taken");
    end
    measured = int'(last_aw_cycle - last_take_cycle);
    if (status_trial) begin
      read_reg(REG_INT_STATUS, result);
      expect_irq(result[2], "race");
    end else begin
      read_reg(REG_ID_ERRORS, result);
    end
  endtask

  // Sweep the write across the end of the burst one clk cycle at a time, so both phases of
  // the event against axi_clk are met. The counter trials find the offset at which the clear
  // meets the last event (the counter then reads 0, since the clear wins). At that offset the
  // status bit must stay set, and one cycle later it must be clear. Both writes go the same
  // way into clk, which the register block notes state as one write path.
  task automatic run_race();
    int          counts[int];
    int          bits[int];
    int          measured;
    int          low;
    int          high;
    int          meet;
    logic [31:0] result;
    low = 1000;
    high = -1000;
    write_reg(REG_INT_ENABLE, 32'h4);
    write_reg(REG_INT_STATUS, 32'hF);

    // Leave the writer between segments
    send_queue.push_back(NON_VIDEO_WORD);
    wait_sent();
    for (int offset = -8; offset <= 12; offset++) begin
      race_trial(offset, 1'b0, measured, result);
      counts[measured] = int'(result[15:0]);
      race_trial(offset, 1'b1, measured, result);
      bits[measured] = int'(result[2]);
      if ((result[3:0] & 4'hB) != 4'h0) begin
        fail($sformatf("race: INT_STATUS %0h has bits other than the ID error", result));
      end
      low = measured < low ? measured : low;
      high = measured > high ? measured : high;
    end
    meet = high + 1;
    for (int e = high; e >= low; e--) begin
      if (!counts.exists(e) || !bits.exists(e)) begin
        fail($sformatf("race: offset %0d not met", e));
      end else if (counts[e] == 0) begin
        meet = e;
      end
    end
    $display("race: offsets %0d to %0d, the clear meets the last event at %0d", low, high, meet);
    for (int e = low; e <= high; e++) begin
      if (counts.exists(e) && bits.exists(e)) begin
        $display("race: offset %0d, ID_ERRORS after the clear %0d, INT_STATUS bit 2 %0d", e, counts[e], bits[e]);
      end
    end
    if (!counts.exists(low) || counts[low] != RACE_BURST || meet <= low || meet >= high || !counts.exists(meet - 1)
        || counts[meet - 1] < 1) begin
      fail("race: the sweep does not span the burst");
    end else begin
      for (int e = low; e <= high; e++) begin
        if (!counts.exists(e) || !bits.exists(e)) begin
          continue;
        end
        if (e > low && counts.exists(e - 1) && counts[e] > counts[e - 1]) begin
          fail($sformatf("race: counter after the clear rises with the offset at %0d", e));
        end
        if (bits[e] != (e <= meet ? 1 : 0)) begin
          fail($sformatf("race: INT_STATUS bit 2 is %0d at offset %0d, counter %0d", bits[e], e, counts[e]));
        end
      end
    end
  endtask

  // Register map, strobes, responses and AXI ordering
  task automatic run_regs();
    logic [1:0]  response;
    logic [31:0] data;
    logic [31:0] format;
    logic [11:0] unmapped[12];
    logic [11:0] read_only[8];
    logic [11:0] addresses[6];
    logic [31:0] values[6];
    logic [31:0] results[6];
    longint      taken;
    cycle_limit = 40000;
    load_case("workload");
    if (!case_error_free() || case_starts.size() < 2) begin
      missing_case("workload: 2 well-formed segments expected");
    end
    reset_both();

    // Reset values
    expect_reg(REG_ID, ID_VALUE, "regs, reset");
    expect_reg(REG_CONTROL, 32'h0, "regs, reset");
    expect_reg(REG_STATUS, 32'h2, "regs, reset, writer hunting");
    expect_reg(REG_INT_STATUS, 32'h0, "regs, reset");
    expect_reg(REG_INT_ENABLE, 32'h0, "regs, reset");
    expect_reg(REG_FORMAT, 32'h0, "regs, reset");
    for (int i = 0; i < 6; i++) begin
      expect_reg(REG_SEGMENTS + 12'(4 * i), 32'h0, "regs, reset");
    end
    expect_irq(1'b0, "regs, reset");

    // Read-write fields, unused bits read 0
    write_reg(REG_CONTROL, 32'hFFFF_FFFF);
    expect_reg(REG_CONTROL, 32'h1, "regs, CONTROL all ones");
    write_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h0, "regs, CONTROL zero");
    write_reg(REG_INT_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_INT_ENABLE, 32'hF, "regs, INT_ENABLE all ones");
    write_reg(REG_INT_ENABLE, 32'h5);
    expect_reg(REG_INT_ENABLE, 32'h5, "regs, INT_ENABLE");
    write_reg(REG_FORMAT, 32'hFFFF_FFFF);
    expect_reg(REG_FORMAT, 32'hFFFF, "regs, FORMAT all ones");
    write_reg(REG_FORMAT, 32'h1234_A5C3);
    expect_reg(REG_FORMAT, 32'hA5C3, "regs, FORMAT");

    // Byte strobes
    write_strobe(REG_FORMAT, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(REG_FORMAT, 32'hA5FF, "regs, FORMAT byte 0");
    write_strobe(REG_FORMAT, 32'h0000_0000, 4'b0010);
    expect_reg(REG_FORMAT, 32'h00FF, "regs, FORMAT byte 1");
    write_strobe(REG_FORMAT, 32'hFFFF_FFFF, 4'b1100);
    expect_reg(REG_FORMAT, 32'h00FF, "regs, FORMAT bytes 2 and 3");
    write_strobe(REG_FORMAT, 32'h0000_0000, 4'b0000);
    expect_reg(REG_FORMAT, 32'h00FF, "regs, FORMAT without strobe");
    write_strobe(REG_INT_ENABLE, 32'hFFFF_FFFA, 4'b1110);
    expect_reg(REG_INT_ENABLE, 32'h5, "regs, INT_ENABLE upper bytes");
    write_strobe(REG_CONTROL, 32'h1, 4'b0000);
    expect_reg(REG_CONTROL, 32'h0, "regs, CONTROL without strobe");

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_SEGMENTS, REG_FRAMING_ERRORS, REG_ID_ERRORS, REG_CODEWORD_ERRORS,
                  REG_SPILL_HOP_MAX, REG_SPILL_HOPS};
    foreach (read_only[i]) begin
      write_reg(read_only[i], 32'hFFFF_FFFF);
    end
    expect_reg(REG_ID, ID_VALUE, "regs, ID after a write");
    expect_reg(REG_STATUS, 32'h2, "regs, STATUS after a write");
    for (int i = 0; i < 6; i++) begin
      expect_reg(REG_SEGMENTS + 12'(4 * i), 32'h0, "regs, counter after a write");
    end

    // Unmapped addresses, aliases of mapped ones among them
    unmapped = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h054, 12'h100, 12'h404, 12'h414, 12'h810,
                 12'hC0C, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], 1'b0, data, response);
      if (data != 32'h0 || response != RESP_OKAY) begin
        fail($sformatf("regs: unmapped %03h reads %08h, response %0d", unmapped[i], data, response));
      end
      write_reg(unmapped[i], 32'hFFFF_FFFF);
    end
    expect_reg(REG_CONTROL, 32'h0, "regs, after unmapped writes");
    expect_reg(REG_INT_STATUS, 32'h0, "regs, after unmapped writes");
    expect_reg(REG_INT_ENABLE, 32'h5, "regs, after unmapped writes");
    expect_reg(REG_FORMAT, 32'h00FF, "regs, after unmapped writes");
    for (int i = 0; i < 6; i++) begin
      expect_reg(REG_SEGMENTS + 12'(4 * i), 32'h0, "regs, after unmapped writes");
    end

    // A word dropped while hunting, an ID error, a framing error, one segment
    configure(case_fmt, 32'h0);
    expect_output(0, output_words_before(1));
    send_queue.push_back(NON_VIDEO_WORD);
    wait_sent();
    wait_clocks(20);
    expect_reg(REG_STATUS, 32'h0, "regs, writer done hunting");
    expect_reg(REG_INT_STATUS, 32'h0, "regs, word dropped while hunting");
    expect_reg(REG_ID_ERRORS, 32'h0, "regs, word dropped while hunting");
    send_queue.push_back(NON_VIDEO_WORD);
    wait_sent();
    wait_clocks(20);
    expect_reg(REG_INT_STATUS, 32'h4, "regs, ID error");
    expect_reg(REG_ID_ERRORS, 32'h1, "regs, ID error");
    send_queue.push_back(case_in[0]);
    send_queue.push_back(case_in[1] | 40'h01_0000_0000);
    wait_sent();
    wait_clocks(20);
    expect_reg(REG_INT_STATUS, 32'h6, "regs, framing error");
    expect_reg(REG_FRAMING_ERRORS, 32'h1, "regs, framing error");
    send_units(0, 1);
    drain();
    check_output_complete("regs, first segment");
    expect_reg(REG_INT_STATUS, 32'h7, "regs, segment done");
    expect_reg(REG_SEGMENTS, 32'h1, "regs, segment done");

    // Write one to clear, with strobes
    write_reg(REG_INT_STATUS, 32'h0);
    expect_reg(REG_INT_STATUS, 32'h7, "regs, INT_STATUS written with 0");
    write_reg(REG_INT_STATUS, 32'hFFFF_FFF0);
    expect_reg(REG_INT_STATUS, 32'h7, "regs, INT_STATUS unused bits");
    write_reg(REG_INT_STATUS, 32'h2);
    expect_reg(REG_INT_STATUS, 32'h5, "regs, INT_STATUS bit 1 cleared");
    write_strobe(REG_INT_STATUS, 32'h5, 4'b1110);
    expect_reg(REG_INT_STATUS, 32'h5, "regs, INT_STATUS clear without strobe");
    write_strobe(REG_INT_STATUS, 32'h1, 4'b0001);
    expect_reg(REG_INT_STATUS, 32'h4, "regs, INT_STATUS bit 0 cleared");

    // Interrupt enables
    expect_irq(1'b0, "regs, no enable");
    write_reg(REG_INT_ENABLE, 32'h4);
    expect_irq(1'b1, "regs, ID error enabled");
    write_reg(REG_INT_ENABLE, 32'hB);
    expect_irq(1'b0, "regs, other bits enabled");
    write_reg(REG_INT_ENABLE, 32'hF);
    expect_irq(1'b1, "regs, all enabled");
    write_reg(REG_INT_STATUS, 32'h4);
    expect_irq(1'b0, "regs, status cleared");

    // Counter clear keeps enable
    write_reg(REG_CONTROL, 32'h3);
    expect_reg(REG_CONTROL, 32'h1, "regs, after counter clear");
    for (int i = 0; i < 6; i++) begin
      expect_reg(REG_SEGMENTS + 12'(4 * i), 32'h0, "regs, after counter clear");
    end

    // Disabled between segments: the next segment does not start, and no more words are taken
    // than the two that the input skid buffer holds
    write_reg(REG_CONTROL, 32'h0);
    wait_clocks(8);
    taken = words_taken;
    expect_output(0, output_words_before(2));
    expect_index = output_words_before(1);
    send_units(1, 1);
    wait_clocks(300);
    if (words_taken > taken + 2 || in_ready) begin
      fail($sformatf("regs: %0d words taken while CONTROL.enable is 0", words_taken - taken));
    end
    expect_reg(REG_STATUS, 32'h0, "regs, disabled");
    if (expect_index != output_words_before(1)) begin
      fail("regs: fs_ words while CONTROL.enable is 0");
    end
    write_reg(REG_CONTROL, 32'h1);
    drain();
    check_output_complete("regs, segment after enable");
    expect_reg(REG_SEGMENTS, 32'h1, "regs, segment after enable");

    // Read and write of one register in one axi_clk cycle
    format = case_fmt;
    for (int trial = 0; trial < 2; trial++) begin
      fork
        begin
          write_reg(REG_FORMAT, format ^ 32'h0000_5A5A);
        end
        begin
          read_reg(REG_FORMAT, data);
        end
      join
      if (last_aw_cycle != last_ar_cycle) begin
        fail("regs: a read and a write presented together were not taken in one cycle");
      end
      if (data != (READ_SEES_WRITE ? format ^ 32'h0000_5A5A : format)) begin
        fail($sformatf("regs: FORMAT read beside a write gave %08h, %08h before", data, format));
      end
      format = format ^ 32'h0000_5A5A;
      expect_reg(REG_FORMAT, format, "regs, after a read beside a write");
    end
    fork
      begin
        write_reg(REG_INT_ENABLE, 32'hA);
      end
      begin
        expect_reg(REG_ID, ID_VALUE, "regs, ID read beside a write");
      end
    join
    expect_reg(REG_INT_ENABLE, 32'hA, "regs, write beside a read");

    // Back-to-back writes, then back-to-back reads
    addresses = '{REG_FORMAT, REG_INT_ENABLE, REG_FORMAT, REG_CONTROL, REG_INT_ENABLE, REG_FORMAT};
    values = '{32'h0000_1111, 32'h0000_0003, 32'h0000_2222, 32'h0000_0001, 32'h0000_0006, case_fmt};
    write_back_to_back(addresses, values);
    addresses = '{REG_FORMAT, REG_INT_ENABLE, REG_CONTROL, REG_ID, REG_SEGMENTS, REG_FORMAT};
    values = '{case_fmt, 32'h6, 32'h1, ID_VALUE, 32'h1, case_fmt};
    read_back_to_back(addresses, results);
    foreach (results[i]) begin
      if (results[i] != values[i]) begin
        fail($sformatf("regs: back-to-back read %0d of %03h gave %08h, expected %08h", i, addresses[i], results[i],
                       values[i]));
      end
    end

    // Address before data, then data before address
    axi_step();
    s_axi_awaddr = REG_INT_ENABLE;
    s_axi_awvalid = 1'b1;
    repeat (3) begin
      axi_step();
    end
    s_axi_wdata = 32'h9;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    axi_write_finish(response);
    if (response != RESP_OKAY) begin
      fail("regs: write with its address first not OKAY");
    end
    expect_reg(REG_INT_ENABLE, 32'h9, "regs, address before data");
    axi_step();
    s_axi_wdata = 32'hC;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    repeat (3) begin
      axi_step();
    end
    s_axi_awaddr = REG_INT_ENABLE;
    s_axi_awvalid = 1'b1;
    axi_write_finish(response);
    if (response != RESP_OKAY) begin
      fail("regs: write with its data first not OKAY");
    end
    expect_reg(REG_INT_ENABLE, 32'hC, "regs, data before address");

    // Responses held while bready and rready are low
    hold_responses();
    expect_reg(REG_FORMAT, 32'h0000_0F0F, "regs, after held responses");
  endtask

  // Present each next request at once after the previous one is taken
  task automatic write_back_to_back(input logic [11:0] addresses[6], input logic [31:0] values[6]);
    int address_index;
    int data_index;
    int count;
    bit address_taken;
    bit data_taken;
    address_index = 0;
    data_index = 0;
    count = 0;
    axi_step();
    s_axi_awaddr = addresses[0];
    s_axi_awvalid = 1'b1;
    s_axi_wdata = values[0];
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (count < 6) begin
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != RESP_OKAY) begin
          fail("regs: back-to-back write response not OKAY");
        end
        count = count + 1;
      end
      @(negedge clk);
      if (address_taken) begin
        address_index = address_index + 1;
        if (address_index < 6) begin
          s_axi_awaddr = addresses[address_index];
        end else begin
          s_axi_awvalid = 1'b0;
        end
      end
      if (data_taken) begin
        data_index = data_index + 1;
        if (data_index < 6) begin
          s_axi_wdata = values[data_index];
        end else begin
          s_axi_wvalid = 1'b0;
        end
      end
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic read_back_to_back(input logic [11:0] addresses[6], output logic [31:0] results[6]);
    int address_index;
    int count;
    bit address_taken;
    address_index = 0;
    count = 0;
    axi_step();
    s_axi_araddr = addresses[0];
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (count < 6) begin
      @(posedge axi_clk);
      address_taken = s_axi_arvalid && s_axi_arready;
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp != RESP_OKAY) begin
          fail("regs: back-to-back read response not OKAY");
        end
        results[count] = s_axi_rdata;
        count = count + 1;
      end
      @(negedge clk);
      if (address_taken) begin
        address_index = address_index + 1;
        if (address_index < 6) begin
          s_axi_araddr = addresses[address_index];
        end else begin
          s_axi_arvalid = 1'b0;
        end
      end
    end
    s_axi_rready = 1'b0;
  endtask

  // Keep bready, then rready, low for ten axi_clk cycles after the response; the monitor checks
  // that the response holds
  task automatic hold_responses();
    bit address_taken;
    bit data_taken;
    axi_step();
    s_axi_awaddr = REG_FORMAT;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0F0F;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      @(negedge clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end while (!s_axi_bvalid);
    repeat (10) begin
      axi_step();
    end
    s_axi_bready = 1'b1;
    axi_step();
    s_axi_bready = 1'b0;
    s_axi_araddr = REG_FORMAT;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      address_taken = s_axi_arvalid && s_axi_arready;
      @(negedge clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
    end while (!s_axi_rvalid);
    repeat (10) begin
      axi_step();
    end
    if (s_axi_rdata != 32'h0000_0F0F || s_axi_rresp != RESP_OKAY) begin
      fail($sformatf("regs: held read gave %08h, response %0d", s_axi_rdata, s_axi_rresp));
    end
    s_axi_rready = 1'b1;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // Main

  initial begin
    int lanes;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, clk period %0.3f ns, LANES = %0d", test_name, period_ns, LANES);

    // Check that the run list picked the binary built for its lanes
    if ($value$plusargs("lanes=%d", lanes) && lanes != LANES) begin
      fail($sformatf("+lanes=%0d given to a bench built with LANES = %0d", lanes, LANES));
    end
    case (test_name)
      "workload": run_workload();
      "spill": run_spill();
      "stalls": run_stalls();
      "format": run_format();
      "reset": run_reset();
      "axi_reset": run_axi_reset();
      "done_hold": run_done_hold();
      "reset_handshake": run_reset_handshake();
      "errors": run_errors();
      "regs": run_regs();
      "right_edge": run_right_edge();
      "modes": run_modes();
      "pass3_long": run_pass3_long();
      "pass3_rate": run_pass3_rate();
      "lane_cursor": run_lane_cursor();
      "lane_cursor_busy": run_lane_cursor_busy();
      "lanes_random": run_lanes_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (aw_count != b_count || w_count != b_count || ar_count != r_count) begin
      fail($sformatf("%0d write addresses, %0d write data and %0d reads taken, %0d and %0d answered", aw_count,
                     w_count, ar_count, b_count, r_count));
    end
    $display("%s: %0d cycles, %0d words in, %0d fs_ words, %0d errors", test_name, cycle, words_taken,
             expect_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
