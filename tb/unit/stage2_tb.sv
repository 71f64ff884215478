// Stage-2 unit testbench

module stage2_tb;

  parameter int LANES = 4;
  parameter int MAX_SEGMENTS = 400;
  parameter int TIMEOUT = 20000;

  // segment words, header bank, event store image, error count, table after the segment
  localparam int RECORD = 100 + 30 + 256 + 1 + 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         seg_valid;
  logic         seg_done;
  logic         ev_done;
  logic [18:0]  ev_desc;
  logic         sb_rd_en;
  logic [6:0]   sb_rd_addr;
  logic [31:0]  sb_rd_data;
  logic [479:0] hdr_bank;
  logic         es_we;
  logic [7:0]   es_addr;
  logic [63:0]  es_wdata;
  logic [63:0]  es_mask;
  logic         cw_err_valid;
  logic [4:0]   cw_err_count;
  logic         hop_pulse;
  logic [7:0]   hop_gap;
  logic         busy;

  logic [127:0] vectors [MAX_SEGMENTS * RECORD];
  logic [31:0]  segment_buffer [100];
  logic [63:0]  image_data [256];
  logic [63:0]  image_mask [256];
  logic [31:0]  read_data_pipe;
  logic         read_pending;

  dvdec_stage2 #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .seg_valid    (seg_valid),
    .seg_half     (1'b0),
    .seg_desc     (19'h1234),
    .seg_done     (seg_done),
    .ev_ready     (1'b1),
    .ev_half      (1'b0),
    .ev_done      (ev_done),
    .ev_desc      (ev_desc),
    .sb_rd_en     (sb_rd_en),
    .sb_rd_addr   (sb_rd_addr),
    .sb_rd_data   (sb_rd_data),
    .hdr_bank     (hdr_bank),
    .es_we        (es_we),
    .es_addr      (es_addr),
    .es_wdata     (es_wdata),
    .es_mask      (es_mask),
    .cw_err_valid (cw_err_valid),
    .cw_err_count (cw_err_count),
    .hop_pulse    (hop_pulse),
    .hop_gap      (hop_gap),
    .busy         (busy)
  );

  always #3.5 clk = ~clk;

  // Model the segment buffer: data two cycles after the read, held until the next one
  always_ff @(posedge clk) begin
    read_pending <= sb_rd_en;
    if (sb_rd_en) begin
      read_data_pipe <= segment_buffer[sb_rd_addr];
    end
    if (read_pending) begin
      sb_rd_data <= read_data_pipe;
    end
  end

  // Collect the event store writes
  int overlaps;
  always_ff @(posedge clk) begin
    if (es_we) begin
      if ((image_mask[es_addr] & es_mask) != 64'd0) begin
        overlaps <= overlaps + 1;
      end
      image_data[es_addr] <= (image_data[es_addr] & ~es_mask) | (es_wdata & es_mask);
      image_mask[es_addr] <= image_mask[es_addr] | es_mask;
    end
  end

  // Follow the hop figure
  int hops;
  int widest_gap;
  always_ff @(posedge clk) begin
    if (hop_pulse) begin
      hops <= hops + 1;
      if (int'(hop_gap) > widest_gap) begin
        widest_gap <= int'(hop_gap);
      end
    end
  end

  // Review rows L1 to L6 (doc/design_review.rst): stimulus on the lanes' write-back port, the
  // event writer and reset, with checks of the plan's stage-2 rules in every run
  //   +wb_hold=N     keeps each lane write-back off the table port for its first N offered cycles
  //   +ev_stall=N    the event writer refuses a lane's events for N cycles after it leaves RUN,
  //   [+ev_every=1]  and after each event it forms
  //   +reset_state=S +reset_segment=G [+reset_loaded=1] [+reset_after=C]
  //                  rst_n falls in segment G when a lane is in lane state number S (with its
  //                  write-back offered, from cycle C on), and the segment is then decoded
  //                  again from the start
  //   +trace=1       prints every write-back as the port takes it
  //   +need_writers=N, +need_cursor_hops=1, +need_stalled_cursor=1, +need_error_grants=1,
  //   +need_headless=1, +need_donor_headless=1, +need_reset=1, +need_error_returns=1
  //                  fail unless the run reached the named case at least once (see the counts)
  localparam int S_RUN = 1;
  localparam int S_AREA_EOB = 2;
  localparam int S_AREA_UNFINISHED = 3;
  localparam int S_ERROR_EVENT = 4;
  localparam int S_ERROR_WRITE = 5;
  localparam int S_RETURN_BITS = 17;
  localparam int S_CURSOR_WRITE = 18;
  localparam int S_KEEP_TAIL = 13;
  localparam int S_KEEP_SPLIT = 14;

  int wb_hold;
  int trace;
  int ev_stall;
  int ev_every;
  int reset_state;
  int reset_segment;
  int reset_loaded;
  int reset_after;
  int need_writers;
  int need_cursor_hops;
  int need_stalled_cursor;
  int need_error_grants;
  int need_headless;
  int need_donor_headless;
  int need_reset;
  int need_error_returns;

  logic [LANES-1:0]        lane_loaded;
  logic [LANES-1:0]        lane_forming;
  logic [LANES-1:0][4:0]   lane_state;
  logic [LANES-1:0]        lane_formed;
  logic [LANES-1:0][7:0]   lane_form_word;
  logic [LANES-1:0][1:0]   lane_form_slot;
  logic [LANES-1:0]        lane_held_found;
  logic [LANES-1:0]        lane_donor_apart;
  logic [LANES-1:0][29:0]  lane_entry;
  logic [LANES-1:0][2:0]   lane_fields;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_error_return;
  logic [29:0]             pending_entries;

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    assign lane_loaded[l] = dut.g_lane[l].lane.store_loaded;
    assign lane_forming[l] = dut.g_lane[l].lane.store_valid && !dut.g_lane[l].lane.store_loaded;
    assign lane_state[l] = 5'(dut.g_lane[l].lane.state);
    assign lane_formed[l] = dut.g_lane[l].lane.event_free && dut.g_lane[l].lane.form_valid;
    assign lane_form_word[l] = dut.g_lane[l].lane.form_word;
    assign lane_form_slot[l] = dut.g_lane[l].lane.form_slot;
    assign lane_held_found[l] = dut.g_lane[l].lane.held_found;
    assign lane_donor_apart[l] = dut.g_lane[l].lane.head_known &&
                                 dut.g_lane[l].lane.head_region != dut.g_lane[l].lane.tail_region;
    assign lane_busy[l] = dut.g_lane[l].lane.request_busy;
    assign lane_error_return[l] = dut.g_lane[l].lane.continue_after_flush;
    assign lane_fields[l] = lane_loaded[l] ? {dut.wb_user[l], dut.wb_cursor[l], dut.wb_donor[l]} :
                            {dut.g_lane[l].lane.store_user, dut.g_lane[l].lane.store_cursor,
                             dut.g_lane[l].lane.store_donor};
    // the entry of the write being formed or offered
    assign lane_entry[l] = lane_loaded[l] ? dut.wb_select[l] :
                           lane_forming[l] ? (30'd1 << dut.g_lane[l].lane.store_index) : 30'd0;
  end

  always_comb begin
    pending_entries = 30'd0;
    for (int l = 0; l < LANES; l++) begin
      pending_entries = pending_entries | lane_entry[l];
    end
  end

  // Hold the write-back port and stall the event writer by forcing the handshakes, refreshed
  // a moment after each clock edge from registers only
  int          hold_age [LANES];
  int          stall_left [LANES];
  logic [4:0]  last_state [LANES];
  logic [LANES-1:0] hold_mask;
  logic [LANES-1:0] stall_mask;
  logic [LANES-1:0] natural_ready;

  // an event formed at this edge, for the stalls that follow each event
  logic [LANES-1:0] formed_last;
  always @(posedge clk) begin
    formed_last <= lane_formed;
  end

  always @(posedge clk) begin
    #1;
    for (int l = 0; l < LANES; l++) begin
      hold_age[l] = lane_loaded[l] ? hold_age[l] + 1 : 0;
      hold_mask[l] = lane_loaded[l] && hold_age[l] <= wb_hold;
      if ((last_state[l] == 5'(S_RUN) && lane_state[l] != 5'(S_RUN)) || (ev_every != 0 && formed_last[l])) begin
        stall_left[l] = ev_stall;
      end
      stall_mask[l] = stall_left[l] > 0;
      if (stall_left[l] > 0) begin
        stall_left[l]--;
      end
      last_state[l] = lane_state[l];
      natural_ready[l] = !dut.event_writer.stage_valid[l] || !dut.event_writer.out_valid[l] ||
                         (dut.event_writer.stage_word[l] == dut.event_word[l]);
    end
    if (wb_hold > 0) begin
      force dut.wb_valid = lane_loaded & ~hold_mask;
    end
    if (ev_stall > 0) begin
      force dut.event_writer.event_ready = natural_ready & ~stall_mask;
    end
  end

  // Region and slot of an event store word
  function automatic int region_base(input int region);
    int b;
    b = region % 6;
    return 50 * (region / 6) + ((b < 4) ? 9 * b : 36 + 7 * (b - 4));
  endfunction

  function automatic int region_of(input int word);
    for (int r = 0; r < 30; r++) begin
      if (word >= region_base(r) && word < region_base(r) + ((r % 6 < 4) ? 9 : 7)) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic int entry_of(input logic [29:0] select);
    for (int r = 0; r < 30; r++) begin
      if (select[r]) begin
        return r;
      end
    end
    return -1;
  endfunction

  // Follow the events as lanes form them, and check the plan's rules on every edge
  int next_slot [30];
  logic [LANES-1:0] formed_in_cursor_write;
  logic [LANES-1:0] formed_headless;
  logic [LANES-1:0] formed_donor_apart;
  logic [LANES-1:0] formed_spill_cursor;
  logic [29:0] returned_cursor;
  int protocol_errors;
  int most_writers;
  int all_writer_cycles;
  int cursor_hops;
  int stalled_cursor;
  int error_grants;
  int headless;
  int donor_headless;
  int resets_done;
  int cursor_writes;
  int shared_entry;
  int error_returns_waiting;
  int end_returns_waiting;

  task automatic protocol_error(input string text);
    if (protocol_errors < 8) begin
      $display("stage2_tb: %s", text);
    end
    protocol_errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      int writers;
      writers = $countones(lane_loaded);
      if (writers > most_writers) begin
        most_writers = writers;
      end
      if (writers == LANES) begin
        all_writer_cycles++;
      end
      // L2: a read never meets a write not yet taken, and a pass-2 or pass-3 job starts only
      // once every write to its scope is taken
      if (dut.read_any && (dut.read_select & pending_entries) != 30'd0) begin
        protocol_error($sformatf("table read of entry %0d while a write to it is not taken",
                                 entry_of(dut.read_select)));
      end
      if (dut.job_start != '0 && dut.job_spill &&
          ((dut.job_final ? 30'h3FFF_FFFF : (30'h3F << (6 * int'(dut.job_scope[2:0])))) &
           pending_entries) != 30'd0) begin
        protocol_error($sformatf("spill job for scope %0d starts with a write to it not taken",
                                 dut.job_scope));
      end
      // L1: after pass 1 the allocator owns the spare count and the lanes the other fields, so
      // an allocator write may meet a lane write not yet taken on one entry only when the lane
      // does not write the spare count and, on a hop, which reads the cursor, not the cursor
      for (int l = 0; l < LANES; l++) begin
        if ((dut.alloc_write & lane_entry[l]) != 30'd0) begin
          if (lane_fields[l][0] || (dut.alloc_hop && lane_fields[l][1])) begin
            protocol_error($sformatf("allocator %s entry %0d while lane %0d in state %0d has a write to it not taken (user %0d cursor %0d donor %0d, offered %0d)",
                                     dut.alloc_hop ? "hops" : "returns to", entry_of(dut.alloc_write), l, lane_state[l],
                                     lane_fields[l][2], lane_fields[l][1], lane_fields[l][0], lane_loaded[l]));
          end else if (lane_fields[l][1]) begin
            shared_entry++;
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (dut.request_accept[l] && lane_entry[l] != 30'd0) begin
          protocol_error($sformatf("lane %0d request accepted with its write-back outstanding", l));
        end
      end
      if (dut.alloc_hop && (dut.alloc_write & returned_cursor) != 30'd0) begin
        cursor_hops++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (trace != 0 && dut.wb_ready[l]) begin
          $display("stage2_tb: cycle %0d lane %0d state %0d writes entry %0d (user %0d cursor %0d donor %0d), offered for %0d cycles, event pending %0d",
                   cycles, l, lane_state[l], entry_of(dut.wb_select[l]), dut.wb_user[l], dut.wb_cursor[l],
                   dut.wb_donor[l], hold_age[l], dut.event_valid[l]);
        end
      end
      // L3, L5: a cursor written back is the next free slot of its region, counting every event
      // that a lane has formed
      for (int l = 0; l < LANES; l++) begin
        if (dut.wb_ready[l] && dut.wb_cursor[l]) begin
          int entry;
          entry = entry_of(dut.wb_select[l]);
          cursor_writes++;
          if (int'(dut.wb_cursor_value[l]) != next_slot[entry]) begin
            protocol_error($sformatf("lane %0d in state %0d writes cursor %0d for region %0d, next free slot %0d",
                                     l, lane_state[l], dut.wb_cursor_value[l], entry, next_slot[entry]));
          end
          if (formed_in_cursor_write[l]) begin
            returned_cursor = returned_cursor | dut.wb_select[l];
            if (formed_headless[l]) begin
              headless++;
            end
            if (formed_headless[l] && formed_donor_apart[l]) begin
              donor_headless++;
            end
          end
          if (formed_spill_cursor[l] && dut.event_valid[l]) begin
            stalled_cursor++;
          end
        end
      end
      // L4: returns that wait for fragments still in flight, after an error or at a job's end
      for (int l = 0; l < LANES; l++) begin
        if (lane_state[l] == 5'(S_RETURN_BITS) && lane_busy[l]) begin
          if (lane_error_return[l]) begin
            error_returns_waiting++;
          end else begin
            end_returns_waiting++;
          end
        end
      end
      // remember what each write was formed in, for the counts when it is taken
      for (int l = 0; l < LANES; l++) begin
        if (lane_forming[l]) begin
          formed_in_cursor_write[l] = lane_state[l] == 5'(S_CURSOR_WRITE);
          formed_spill_cursor[l] = lane_state[l] == 5'(S_CURSOR_WRITE) || lane_state[l] == 5'(S_KEEP_TAIL) ||
                                   lane_state[l] == 5'(S_KEEP_SPLIT);
          formed_headless[l] = !lane_held_found[l];
          formed_donor_apart[l] = lane_donor_apart[l];
        end
      end
      // L4: fragments that reach a lane after its codeword error
      for (int l = 0; l < LANES; l++) begin
        if (dut.grant_valid && int'(dut.grant_lane) == l && !dut.grant_empty &&
            (lane_state[l] == 5'(S_ERROR_EVENT) || lane_state[l] == 5'(S_ERROR_WRITE) ||
             lane_state[l] == 5'(S_RETURN_BITS))) begin
          error_grants++;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_formed[l]) begin
          int region;
          int slot;
          region = region_of(int'(lane_form_word[l]));
          slot = 4 * (int'(lane_form_word[l]) - region_base(region)) + int'(lane_form_slot[l]);
          if (slot + 1 > next_slot[region]) begin
            next_slot[region] = slot + 1;
          end
        end
      end
    end
  end

  int passed;
  int failed;
  int cycles;
  int total_cycles;
  int worst_cycles;
  int base;
  int mismatches;
  int error_count;
  int error_reports;
  int segments;
  string vectors_file;

  // Take the codeword-error count on its own valid, which follows seg_done by a cycle
  task automatic sample_error_count;
    @(posedge clk);
    #0.1;
    if (cw_err_valid) begin
      error_count = int'(cw_err_count);
      error_reports++;
    end
  endtask

  int table_mismatches;
  logic reset_pending;
  logic reset_taken;

  // Fail the run when a case that it is meant to reach was not reached
  task automatic need(input string what, input int count, input int wanted);
    if (count < wanted) begin
      $display("stage2_tb: %s %0d, needed at least %0d", what, count, wanted);
      failed++;
    end
  endtask

  // Whether a lane is in the state named for the reset, with its write offered if asked
  function automatic logic reset_lane_found();
    for (int l = 0; l < LANES; l++) begin
      if (int'(lane_state[l]) == reset_state && (reset_loaded == 0 || lane_loaded[l])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drop rst_n between clock edges for three cycles, check that stage 2 is idle and its table
  // cleared then and for eight cycles after, with nothing written, and leave the segment to be
  // decoded again
  task automatic reset_inside(input int s);
    int bad;
    bad = 0;
    #1;
    rst_n = 1'b0;
    seg_valid = 1'b0;
    for (int c = 0; c < 3 + 8; c++) begin
      if (c == 3) begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      @(posedge clk);
      #0.1;
      if (es_we || dut.wb_write != 30'd0 || dut.alloc_write != 30'd0 || busy || seg_done ||
          cw_err_valid || dut.lane_idle != '1 || dut.wb_valid != '0 || dut.event_valid != '0) begin
        bad++;
      end
    end
    for (int r = 0; r < 30; r++) begin
      if (dut.block_table.status_q[r] != 2'd0 || dut.block_table.spare_q[r] != 7'd0 ||
          dut.block_table.cursor_q[r] != 6'd0) begin
        bad++;
      end
    end
    $display("stage2_tb: segment %0d: reset inside lane state %0d at cycle %0d, %0d outputs or entries not cleared",
             s, reset_state, cycles, bad);
    if (bad != 0) begin
      protocol_error($sformatf("segment %0d: stage 2 not idle and cleared after a reset", s));
    end
    resets_done++;
  endtask

  // Compare each entry's spare count with the model's, and its cursor where bits are left
  function automatic int check_table(input int s, input int base);
    int bad;
    bad = 0;
    for (int r = 0; r < 30; r++) begin
      logic [6:0] spare;
      logic [5:0] cursor;
      spare = vectors[base + 387 + r][14:8];
      cursor = vectors[base + 387 + r][5:0];
      if (dut.block_table.spare_q[r] != spare ||
          (spare != 7'd0 && dut.block_table.cursor_q[r] != cursor)) begin
        if (bad < 4) begin
          $display("stage2_tb: segment %0d entry %0d: spare %0d cursor %0d, expected spare %0d cursor %0d",
                   s, r, dut.block_table.spare_q[r], dut.block_table.cursor_q[r], spare, cursor);
        end
        bad++;
      end
    end
    return bad;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vectors_file) || !$value$plusargs("segments=%d", segments)) begin
      $display("FAIL stage2_tb: +vectors and +segments are needed");
      $fatal(1);
    end
    if (segments < 1 || segments > MAX_SEGMENTS) begin
      $display("FAIL stage2_tb: %0d segments, 1 to %0d allowed", segments, MAX_SEGMENTS);
      $fatal(1);
    end
    $readmemh(vectors_file, vectors);
    if (!$value$plusargs("wb_hold=%d", wb_hold)) wb_hold = 0;
    if (!$value$plusargs("ev_stall=%d", ev_stall)) ev_stall = 0;
    if (!$value$plusargs("ev_every=%d", ev_every)) ev_every = 0;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("reset_state=%d", reset_state)) reset_state = -1;
    if (!$value$plusargs("reset_segment=%d", reset_segment)) reset_segment = 0;
    if (!$value$plusargs("reset_loaded=%d", reset_loaded)) reset_loaded = 0;
    if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = 0;
    if (!$value$plusargs("need_writers=%d", need_writers)) need_writers = 0;
    if (!$value$plusargs("need_cursor_hops=%d", need_cursor_hops)) need_cursor_hops = 0;
    if (!$value$plusargs("need_stalled_cursor=%d", need_stalled_cursor)) need_stalled_cursor = 0;
    if (!$value$plusargs("need_error_grants=%d", need_error_grants)) need_error_grants = 0;
    if (!$value$plusargs("need_headless=%d", need_headless)) need_headless = 0;
    if (!$value$plusargs("need_donor_headless=%d", need_donor_headless)) need_donor_headless = 0;
    if (!$value$plusargs("need_reset=%d", need_reset)) need_reset = 0;
    if (!$value$plusargs("need_error_returns=%d", need_error_returns)) need_error_returns = 0;
    for (int l = 0; l < LANES; l++) begin
      hold_age[l] = 0;
      stall_left[l] = 0;
      last_state[l] = 5'd0;
    end
    protocol_errors = 0;
    most_writers = 0;
    all_writer_cycles = 0;
    cursor_hops = 0;
    stalled_cursor = 0;
    error_grants = 0;
    headless = 0;
    donor_headless = 0;
    resets_done = 0;
    cursor_writes = 0;
    shared_entry = 0;
    error_returns_waiting = 0;
    end_returns_waiting = 0;
    seg_valid = 1'b0;
    overlaps = 0;
    hops = 0;
    widest_gap = 0;
    passed = 0;
    failed = 0;
    total_cycles = 0;
    worst_cycles = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int s = 0; s < segments; s++) begin
      // load the segment
      base = s * RECORD;
      for (int w = 0; w < 100; w++) begin
        segment_buffer[w] = vectors[base + w][31:0];
      end
      for (int b = 0; b < 30; b++) begin
        hdr_bank[16*b +: 16] = vectors[base + 100 + b][15:0];
      end

      // decode it, and again from the start after a reset inside a lane state
      reset_pending = reset_state >= 0 && s == reset_segment;
      do begin
        for (int w = 0; w < 256; w++) begin
          image_data[w] = 64'd0;
          image_mask[w] = 64'd0;
        end
        overlaps = 0;
        for (int r = 0; r < 30; r++) begin
          next_slot[r] = 0;
        end
        returned_cursor = 30'd0;
        reset_taken = 1'b0;
        @(negedge clk);
        seg_valid = 1'b1;
        cycles = 0;
        error_count = -1;
        error_reports = 0;
        while (!seg_done && cycles < TIMEOUT) begin
          sample_error_count();
          cycles++;
          if (reset_pending && cycles >= reset_after && reset_lane_found()) begin
            reset_inside(s);
            reset_pending = 1'b0;
            reset_taken = 1'b1;
            break;
          end
        end
      end while (reset_taken);
      // the block-state table after pass 3, still in place in the cycle of seg_done
      table_mismatches = check_table(s, base);
      @(negedge clk);
      seg_valid = 1'b0;
      repeat (3) sample_error_count();

      // compare the image
      mismatches = table_mismatches;
      for (int w = 0; w < 256; w++) begin
        if (image_mask[w] != vectors[base + 130 + w][127:64] ||
            (image_data[w] & image_mask[w]) != (vectors[base + 130 + w][63:0] & image_mask[w])) begin
          if (mismatches < 6) begin
            $display("stage2_tb: segment %0d word %0d: got mask %016x data %016x, expected mask %016x data %016x",
                     s, w, image_mask[w], image_data[w], vectors[base + 130 + w][127:64],
                     vectors[base + 130 + w][63:0]);
          end
          mismatches++;
        end
      end
      if (cycles >= TIMEOUT) begin
        $display("stage2_tb: segment %0d timed out", s);
        mismatches++;
      end
      if (error_reports != 1) begin
        $display("stage2_tb: segment %0d: %0d codeword-error reports, expected 1", s, error_reports);
        mismatches++;
      end
      if (error_count != int'(vectors[base + 386][7:0])) begin
        $display("stage2_tb: segment %0d: %0d codeword errors, expected %0d", s, error_count,
                 vectors[base + 386][7:0]);
        mismatches++;
      end
      if (overlaps != 0) begin
        $display("stage2_tb: segment %0d: %0d slots written twice", s, overlaps);
        mismatches++;
      end
      if (mismatches == 0) begin
        passed++;
      end else begin
        failed++;
        $display("stage2_tb: segment %0d FAILED (%0d mismatches)", s, mismatches);
      end
      total_cycles += cycles;
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      $display("stage2_tb: segment %0d, %0d cycles, %0d codeword errors", s, cycles, error_count);
    end

    $display("stage2_tb: LANES=%0d, mean %0d cycles per segment, worst %0d", LANES,
             total_cycles / segments, worst_cycles);
    $display("stage2_tb: %0d allocator hops, widest gap within a request %0d", hops, widest_gap);
    $display("stage2_tb: write-back held %0d cycles, event writer stalled %0d cycles after RUN", wb_hold, ev_stall);
    $display("stage2_tb: most write-backs offered at once %0d, cycles with all %0d lanes offering %0d",
             most_writers, LANES, all_writer_cycles);
    $display("stage2_tb: %0d cursor writes, %0d of a spill job's with the lane's last event not yet taken, %0d with no region under the head",
             cursor_writes, stalled_cursor, headless);
    $display("stage2_tb: %0d cursor writes with no region under the head and the last donor written apart from the tail",
             donor_headless);
    $display("stage2_tb: %0d hops on an entry whose cursor was written after a return, %0d fragments after a codeword error",
             cursor_hops, error_grants);
    $display("stage2_tb: %0d allocator writes beside a cursor write of the same entry not yet taken", shared_entry);
    $display("stage2_tb: returns waiting for fragments in flight: %0d cycles after a codeword error, %0d at a job's end",
             error_returns_waiting, end_returns_waiting);
    $display("stage2_tb: %0d resets inside a lane state, %0d rule violations", resets_done, protocol_errors);
    if (protocol_errors != 0) begin
      failed++;
    end
    need("most write-backs offered at once", most_writers, need_writers);
    need("hops on an entry whose cursor was written after a return", cursor_hops, need_cursor_hops);
    need("spill jobs' cursor writes with the last event not yet taken", stalled_cursor, need_stalled_cursor);
    need("fragments after a codeword error", error_grants, need_error_grants);
    need("cursor writes with no region under the head", headless, need_headless);
    need("cursor writes with no region under the head and the last donor apart from the tail", donor_headless,
         need_donor_headless);
    need("resets inside a lane state", resets_done, need_reset);
    need("cycles of returns after an error waiting for fragments", error_returns_waiting, need_error_returns);
    if (failed == 0 && passed == segments) begin
      $display("PASS stage2_tb: %0d segments", passed);
    end else begin
      $display("FAIL stage2_tb: %0d passed, %0d failed", passed, failed);
      $fatal(1);
    end
    $finish;
  end

endmodule
