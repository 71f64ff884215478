// VLC lane

module dvdec_lane (
  input  logic             clk,
  // The assertions below sample rst_n in their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // job from the scheduler
  input  logic             job_start,
  input  logic             job_spill,
  input  logic             job_final,
  input  logic [4:0]       job_block,
  input  logic [3:0]       job_scope,
  input  logic [15:0]      job_header,
  output logic             job_done,
  output logic             idle,

  // table read port
  output logic             table_request,
  input  logic             table_grant,
  output logic [29:0]      table_select,
  input  logic [6:0]       table_k,
  input  logic [14:0]      table_split_bits,
  input  logic [3:0]       table_split_length,
  input  logic [4:0]       table_split_region,
  input  logic [4:0]       table_tail_region,
  input  logic [5:0]       table_cursor,
  input  logic [29:0][1:0] table_status,

  // table write-back
  output logic             wb_valid,
  input  logic             wb_ready,
  output logic [29:0]      wb_select,
  output logic             wb_user,
  output logic             wb_cursor,
  output logic             wb_donor,
  output logic [1:0]       wb_status,
  output logic [6:0]       wb_k,
  output logic [14:0]      wb_split_bits,
  output logic [3:0]       wb_split_length,
  output logic [4:0]       wb_split_region,
  output logic [4:0]       wb_tail_region,
  output logic [5:0]       wb_cursor_value,
  output logic [6:0]       wb_spare,

  // segment buffer
  output logic             sb_request,
  input  logic             sb_grant,
  output logic [6:0]       sb_word,
  input  logic [31:0]      sb_data,

  // allocator
  output logic             request_valid,
  output logic [5:0]       request_need,
  output logic [2:0]       request_slots,
  output logic [3:0]       request_scope,
  input  logic             request_accept,
  input  logic             grant_valid,
  input  logic [4:0]       grant_region,
  input  logic [6:0]       grant_left,
  input  logic [6:0]       grant_length,
  input  logic [5:0]       grant_cursor,
  input  logic             grant_last,
  input  logic             grant_empty,
  output logic             return_valid,
  output logic [4:0]       return_index,
  output logic [6:0]       return_count,
  output logic             return_discard,
  input  logic             return_accept,

  // event writer
  output logic             event_valid,
  output logic [7:0]       event_word,
  output logic [1:0]       event_slot,
  output logic [15:0]      event_data,
  input  logic             event_ready,
  output logic             event_flush
);

  localparam int TAGS = 4;
  localparam int TAG_BITS = 2;

  localparam logic [1:0] UNFINISHED = 2'd1;
  localparam logic [1:0] FINISHED = 2'd2;
  localparam logic [1:0] FAILED = 2'd3;

  typedef enum logic [4:0] {
    IDLE,
    RUN,
    AREA_EOB,
    AREA_UNFINISHED,
    ERROR_EVENT,
    ERROR_WRITE,
    SPILL_EOB,
    NEXT_USER,
    LOAD_USER,
    LOAD_TAIL,
    LOAD_SPLIT,
    PREPEND,
    KEEP_USER,
    KEEP_TAIL,
    KEEP_SPLIT,
    RUNOUT_EVENT,
    RUNOUT_WRITE,
    RETURN_BITS,
    CURSOR_WRITE,
    FLUSH
  } state_t;

  state_t state;

  // Job
  logic        spill;
  logic        final_pass;
  logic [3:0]  scope;
  logic [29:0] scope_blocks;
  logic [4:0]  user;
  logic        user_valid;
  logic        runout;
  logic        continue_after_flush;

  // Decoding context
  logic [6:0]  k;
  logic [4:0]  tail_region;
  logic [5:0]  tail_cursor;
  logic [4:0]  head_region;
  logic [5:0]  head_cursor;
  logic        head_known;
  logic [14:0] split_bits;
  logic [3:0]  split_length;
  logic [4:0]  split_region;
  logic [5:0]  split_cursor;

  // Bit window and stream positions
  logic [63:0] window;
  logic [6:0]  fill;
  logic [9:0]  head;
  logic [9:0]  fetch;
  logic [9:0]  granted_end;

  // Fragment tags (a base is the buffer bit address less the stream position)
  logic [TAGS-1:0]       tag_valid;
  logic [TAGS-1:0][4:0]  tag_region;
  logic [TAGS-1:0][9:0]  tag_end;
  logic [TAGS-1:0][11:0] tag_base;
  logic [TAGS-1:0][5:0]  tag_cursor;
  logic [TAGS-1:0]       tag_carry;

  // Reads in flight and the returned chunk
  logic [2:0]       read_valid;
  logic [2:0][4:0]  read_offset;
  logic [2:0][5:0]  read_count;
  logic             chunk_valid;
  logic [31:0]      chunk_bits;
  logic [5:0]       chunk_count;

  // Allocator request
  logic        request_busy;
  logic        scope_empty;

  // Returns
  logic [TAG_BITS-1:0] return_tag;
  logic        return_pending_discard;
  logic [9:0]  return_base;
  logic [4:0]  error_region;
  logic [4:0]  error_length;

  // Decoder
  logic [4:0]  code_length;
  logic [5:0]  code_run;
  logic [8:0]  code_level;
  logic        code_eob;
  logic        code_invalid;
  logic        fits;
  logic [6:0]  position;
  logic        past_end;
  logic        code_error;
  logic        event_free;
  logic        merge_pending;

  dvdec_vlc_decode decoder (
    .head         (window[63:48]),
    .length       (code_length),
    .run          (code_run),
    .level        (code_level),
    .end_of_block (code_eob),
    .invalid      (code_invalid)
  );

  assign fits = {2'b00, code_length} <= fill;
  assign position = k + {1'b0, code_run};
  assign past_end = position > 7'd63;
  assign code_error = code_invalid | (~code_eob & past_end);

  // Region base words of the event store
  function automatic logic [7:0] region_base(input logic [4:0] region);
    logic [7:0] macroblock_base;
    logic [2:0] block;
    begin
      macroblock_base = 8'd0;
      block = 3'd0;
      for (int m = 0; m < 5; m++) begin
        for (int b = 0; b < 6; b++) begin
          if (region == 5'(6 * m + b)) begin
            macroblock_base = 8'(50 * m);
            block = 3'(b);
          end
        end
      end
      region_base = macroblock_base + ((block < 3'd4) ? 8'(9 * block) : 8'(36 + 7 * 32'(block - 3'd4)));
    end
  endfunction

  // Area start and length in the segment buffer
  function automatic logic [11:0] area_start(input logic [4:0] region);
    logic [11:0] start;
    begin
      start = 12'd0;
      for (int m = 0; m < 5; m++) begin
        for (int b = 0; b < 6; b++) begin
          if (region == 5'(6 * m + b)) begin
            start = 12'(8 * (80 * m + ((b < 4) ? 4 + 14 * b : 60 + 10 * (b - 4))) + 12);
          end
        end
      end
      area_start = start;
    end
  endfunction

  function automatic logic [6:0] area_length(input logic [4:0] region);
    logic is_luma;
    begin
      is_luma = 1'b0;
      for (int m = 0; m < 5; m++) begin
        for (int b = 0; b < 4; b++) begin
          if (region == 5'(6 * m + b)) begin
            is_luma = 1'b1;
          end
        end
      end
      area_length = is_luma ? 7'd100 : 7'd68;
    end
  endfunction

  // Find the tag under the head bit and under the fetch position
  logic [TAGS-1:0][9:0] head_distance;
  logic [TAGS-1:0][9:0] fetch_distance;
  logic [TAGS-1:0]      fetch_wrapped;
  logic [TAGS-1:0]      tag_consumed;
  logic [TAGS-1:0]      tag_unfetched;
  logic                 head_found;
  logic [TAG_BITS-1:0]  head_tag;
  logic                 fetch_found;
  logic [TAG_BITS-1:0]  fetch_tag;
  logic [2:0]           tag_count;
  logic                 pop;
  logic                 pop_live;
  logic [TAGS-1:0]      pop_tag;
  logic                 clear_stream;
  logic [1:0]           live;
  logic [TAG_BITS-1:0]  last_tag;

  always_comb begin
    head_found = 1'b0;
    head_tag = '0;
    fetch_found = 1'b0;
    fetch_tag = '0;
    last_tag = '0;
    tag_count = 3'd0;
    for (int i = 0; i < TAGS; i++) begin
      head_distance[i] = tag_end[i] - head;
      {fetch_wrapped[i], fetch_distance[i]} = {1'b0, tag_end[i]} - {1'b0, fetch};
      tag_consumed[i] = tag_valid[i] && (head_distance[i][9] || head_distance[i] == 10'd0);
      tag_unfetched[i] = tag_valid[i] && !fetch_distance[i][9] && fetch_distance[i] != 10'd0;
      if (tag_valid[i]) begin
        tag_count = tag_count + 3'd1;
      end
    end
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (tag_valid[i] && !tag_consumed[i]) begin
        head_found = 1'b1;
        head_tag = TAG_BITS'(i);
      end
      if (tag_unfetched[i]) begin
        fetch_found = 1'b1;
        fetch_tag = TAG_BITS'(i);
      end
      if (tag_valid[i] && !tag_consumed[i] && !head_distance[i][9] &&
          head_distance[i] >= {5'd0, code_length}) begin
        last_tag = TAG_BITS'(i);
      end
    end
  end

  // Pop a used tag 0 in the cycle after it is seen used
  // Decoding goes on while the head bit lies in tag 0 or 1, and the pop comes
  // from a register, which keeps the tag search and the wide tag shift out of
  // the codeword loop.
  logic head_first;
  logic head_second;
  logic head_ready;

  assign head_first = live[0];
  assign head_second = !live[0] && live[1];
  assign head_ready = head_first || head_second;

  // Copy the pop for each tag of the shift and for the live flags, because
  // one register would drive the whole queue.
  logic pop_next;

  assign pop_next = tag_consumed[0] && !pop && !clear_stream;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_live <= 1'b0;
    end else begin
      pop_live <= pop_next;
    end
  end

  for (genvar i = 0; i < TAGS; i++) begin : g_pop
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pop_tag[i] <= 1'b0;
      end else begin
        pop_tag[i] <= pop_next;
      end
    end
  end

  // Cursor of the region under the head bit
  logic [4:0] region;
  logic [5:0] region_cursor;
  logic       link_needed;
  logic [7:0] tail_word;

  assign region = tag_region[head_tag];
  assign region_cursor = (region == tail_region) ? tail_cursor :
                         (head_known && region == head_region) ? head_cursor : tag_cursor[head_tag];
  assign tail_word = region_base(tail_region) + {4'd0, tail_cursor[5:2]};

  // Hold the region under the head for the cursor writes
  // KEEP_SPLIT and CURSOR_WRITE follow a state in which the head cannot move
  // and no fragment arrives, so the head's region and cursor are those of the
  // cycle before. Reading them from registers keeps the tag search off the
  // write-back's entry decode (the held_write assertion checks it).
  logic       held_found;
  logic [4:0] held_region;
  logic [5:0] held_tag_cursor;
  logic [5:0] held_cursor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_found <= 1'b0;
      held_region <= 5'd0;
      held_tag_cursor <= 6'd0;
    end else begin
      held_found <= head_found;
      held_region <= region;
      held_tag_cursor <= tag_cursor[head_tag];
    end
  end

  assign held_cursor = (held_region == tail_region) ? tail_cursor :
                       (head_known && held_region == head_region) ? head_cursor : held_tag_cursor;

  // Form the slot of tags 0 and 1 apart and pick one late, for the codeword loop
  logic [1:0][5:0] first_cursor;
  logic [1:0][7:0] first_word;
  logic [4:0]      run_region;
  logic [5:0]      run_cursor;
  logic [7:0]      run_word;
  logic            run_carry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      first_cursor[i] = (tag_region[i] == tail_region) ? tail_cursor :
                        (head_known && tag_region[i] == head_region) ? head_cursor : tag_cursor[i];
      first_word[i] = region_base(tag_region[i]) + {4'd0, first_cursor[i][5:2]};
    end
  end

  assign run_region = head_second ? tag_region[1] : tag_region[0];
  assign run_cursor = head_second ? first_cursor[1] : first_cursor[0];
  assign run_word = head_second ? first_word[1] : first_word[0];
  assign run_carry = head_second ? tag_carry[1] : tag_carry[0];
  assign link_needed = head_second ? (tag_region[1] != tail_region) : (tag_region[0] != tail_region);

  // Decide what the head codeword does this cycle
  logic more_coming;
  logic stalled;
  logic out_of_bits;
  logic code_fire;
  logic link_fire;

  assign more_coming = fetch_found || (read_valid != 3'd0) || chunk_valid ||
                       (spill && (request_busy || !scope_empty));
  assign stalled = (state == RUN) && !fits;
  assign out_of_bits = stalled && !more_coming && !merge_pending;
  assign link_fire = (state == RUN) && fits && !code_error && head_ready && link_needed && event_free && !merge_pending;
  assign code_fire = (state == RUN) && fits && !code_error && head_ready && !link_needed && event_free && !merge_pending;

  // Form the next event
  logic        form_valid;
  logic [7:0]  form_word;
  logic [1:0]  form_slot;
  logic [15:0] form_data;

  always_comb begin
    form_valid = 1'b0;
    form_word = run_word;
    form_slot = run_cursor[1:0];
    form_data = {1'b0, position[5:0], code_level};
    case (state)
      IDLE: begin
        form_valid = job_start && !job_spill;
        form_word = region_base(job_block);
        form_slot = 2'd0;
        form_data = job_header;
      end
      RUN: begin
        form_valid = fits && !code_error && head_ready && !merge_pending;
        if (link_needed) begin
          form_word = tail_word;
          form_slot = tail_cursor[1:0];
          form_data = {3'b101, 3'b000, run_word, run_cursor[1:0]};
        end else if (code_eob) begin
          form_data = 16'h8000;
        end
      end
      ERROR_EVENT,
      RUNOUT_EVENT: begin
        form_valid = 1'b1;
        form_word = tail_word;
        form_slot = tail_cursor[1:0];
        form_data = 16'hC000;
      end
      default: begin
        form_valid = 1'b0;
      end
    endcase
  end

  // Register the event toward the writer
  // The writer's ready then depends on registers alone, which keeps the
  // word compare out of the codeword loop.
  assign event_free = !event_valid || event_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_word <= 8'd0;
      event_slot <= 2'd0;
      event_data <= 16'd0;
    end else if (event_free) begin
      event_valid <= form_valid;
      event_word <= form_word;
      event_slot <= form_slot;
      event_data <= form_data;
    end
  end

  // Let the writer push out a part-filled word whenever this lane has no event
  // for it, so that a job ends without waiting for the store writes; the stage
  // waits for the writer to drain only at the segment's end.
  assign event_flush = ((state == FLUSH) || (state == IDLE)) && !event_valid;

  // Fetch from the segment buffer
  logic [11:0] fetch_address;
  logic [5:0]  fetch_count;
  logic [9:0]  ahead;
  logic [6:0]  fetch_limit;
  logic [10:0] fetch_room;
  logic        fetch_allowed;

  // Size the read for every tag at once and pick one late
  logic [TAGS-1:0][11:0] tag_address;
  logic [TAGS-1:0][5:0] tag_word_left;
  logic [TAGS-1:0][5:0] tag_read_count;
  logic [TAGS-1:0]      tag_fits;

  assign ahead = fetch - head;
  assign fetch_limit = spill ? 7'd48 : 7'd64;
  assign fetch_room = {4'd0, fetch_limit} - {1'b0, ahead};

  // Form the read address from the tag's base
  // A base is taken against the tag's stream end after the wrap at 1,024, so a
  // fragment that straddles the wrap would read its first bits 1,024 bits
  // (32 words) too far on. Subtract 1,024 while the fetch position lies above
  // the end, which the tag search's borrow tells, so only the word bits change.
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      tag_address[i] = tag_base[i] + {{2{fetch_wrapped[i]}}, fetch};
      tag_word_left[i] = 6'd32 - {1'b0, tag_address[i][4:0]};
      tag_read_count[i] = (fetch_distance[i] < {4'd0, tag_word_left[i]}) ? fetch_distance[i][5:0] : tag_word_left[i];
      tag_fits[i] = !fetch_room[10] && ((fetch_distance[i] <= fetch_room[9:0]) ||
                                        ({4'd0, tag_word_left[i]} <= fetch_room[9:0]));
    end
  end

  assign fetch_address = tag_address[fetch_tag];
  assign fetch_count = tag_read_count[fetch_tag];
  assign fetch_allowed = (state == RUN) || (state == LOAD_USER) ||
                         (state == LOAD_TAIL) || (state == LOAD_SPLIT) || (state == NEXT_USER);

  // Hold the read request in registers; a lane asks again one cycle after
  // each grant, once the fetch position has moved.
  logic       fetch_wanted;
  logic       fetch_pending;
  logic [4:0] fetch_offset;
  logic [5:0] fetch_size;

  assign fetch_wanted = fetch_allowed && fetch_found && tag_fits[fetch_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      sb_word <= 7'd0;
      fetch_offset <= 5'd0;
      fetch_size <= 6'd0;
    end else if (fetch_pending) begin
      if (sb_grant || !fetch_allowed) begin
        fetch_pending <= 1'b0;
      end
    end else begin
      fetch_pending <= fetch_wanted;
      sb_word <= fetch_address[11:5];
      fetch_offset <= fetch_address[4:0];
      fetch_size <= fetch_count;
    end
  end

  assign sb_request = fetch_pending && fetch_allowed;

  // Ask the allocator for spare bits
  logic [9:0] granted_ahead;
  logic [2:0] free_tags;

  assign granted_ahead = granted_end - head;
  assign free_tags = 3'(TAGS) - tag_count;
  assign request_valid = spill && (state == RUN) && !request_busy && !scope_empty &&
                         (free_tags >= 3'd2) && (granted_ahead < 10'd32);
  // Top the granted bits up to 48, not 32, so that a request is rarely for a few bits whose
  // fragment would hold a tag and keep the lane from asking again
  assign request_need = 6'd48 - granted_ahead[5:0];
  assign request_slots = free_tags - 3'd1;
  assign request_scope = scope;

  // Merge the first two tags while stalled, since every bit in the window then
  // belongs to the head codeword and no codeword can start inside the second tag.
  // The merge is decided in one cycle and made in the next, where the head
  // codeword is held back and a grant takes precedence; the reason for the merge
  // still holds then, because the head has not moved.
  logic merge;
  logic merge_wanted;
  logic [9:0] second_distance;

  assign second_distance = tag_end[1] - head;
  assign merge_wanted = stalled && more_coming && head_first && !pop && tag_valid[1] && (free_tags <= 3'd1) &&
                        !second_distance[9] && (second_distance <= {3'd0, fill}) && !grant_valid && !merge_pending;
  assign merge = merge_pending && !grant_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
    end else begin
      merge_pending <= merge_wanted;
    end
  end

  // Give back or discard spare bits, last tag first
  logic [9:0] return_start;
  logic [9:0] return_left;
  logic       return_skip;

  logic [9:0] previous_end;
  logic [9:0] previous_after_base;

  // Start after the codeword that failed, whose bits are used up
  assign previous_end = tag_end[return_tag - 1'b1];
  assign previous_after_base = previous_end - return_base;
  assign return_start = ((return_tag == '0) || (previous_after_base > 10'd511)) ? return_base : previous_end;
  assign return_left = tag_end[return_tag] - return_start;
  assign return_skip = !tag_valid[return_tag] || tag_carry[return_tag] || return_left[9] ||
                       (return_left == 10'd0) ||
                       (continue_after_flush && tag_region[return_tag] == error_region);
  // Load each return on one cycle and offer it from registers on the next
  logic return_loaded;
  logic return_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_wanted <= 1'b0;
      return_index <= 5'd0;
      return_count <= 7'd0;
      return_discard <= 1'b0;
    end else if (state == RETURN_BITS && !request_busy && !return_loaded) begin
      return_wanted <= return_pending_discard || !return_skip;
      return_index <= return_pending_discard ? error_region : tag_region[return_tag];
      return_count <= return_left[6:0];
      return_discard <= return_pending_discard;
    end
  end

  assign return_valid = (state == RETURN_BITS) && return_loaded && return_wanted;

  // Find the next unfinished block of the scope (a macroblock, or the segment
  // when bit 3 is set)
  assign scope_blocks = scope[3] ? 30'h3FFF_FFFF : (30'h3F << (6 * int'(scope[2:0])));

  logic [29:0] waiting;
  logic [29:0] next_select;
  logic        next_found;
  logic [4:0]  next_user;

  // Form the next user's read select one-hot from the search itself, so that
  // the index is not encoded and then decoded again on the way to the port
  always_comb begin
    next_found = 1'b0;
    next_user = 5'd0;
    for (int i = 29; i >= 0; i--) begin
      waiting[i] = scope_blocks[i] && (table_status[i] == UNFINISHED) && (!user_valid || (5'(i) > user));
      if (waiting[i]) begin
        next_found = 1'b1;
        next_user = 5'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      next_select[i] = waiting[i] && ((waiting & ((30'd1 << i) - 30'd1)) == 30'd0);
    end
  end

  // Table read port
  // The entry to read is decoded on the step into each load state and held
  // one-hot, so that the table's read select starts at a register.
  assign table_request = (state == LOAD_USER) || (state == LOAD_TAIL) || (state == LOAD_SPLIT);

  // Table write-back, formed here and sent from registers
  logic        store_valid;
  logic [4:0]  store_index;
  logic        store_user;
  logic        store_cursor;
  logic        store_donor;
  logic [1:0]  store_status;
  logic [6:0]  store_k;
  logic [14:0] store_split_bits;
  logic [3:0]  store_split_length;
  logic [4:0]  store_split_region;
  logic [4:0]  store_tail_region;
  logic [5:0]  store_cursor_value;
  logic [6:0]  store_spare;
  logic        store_loaded;

  always_comb begin
    store_valid = 1'b0;
    store_index = user;
    store_user = 1'b0;
    store_cursor = 1'b0;
    store_donor = 1'b0;
    store_status = FINISHED;
    store_k = k;
    store_split_bits = window[63:49];
    store_split_length = fill[3:0];
    store_split_region = region;
    store_tail_region = tail_region;
    store_cursor_value = tail_cursor;
    store_spare = head_found ? head_distance[head_tag][6:0] : 7'd0;
    case (state)
      AREA_EOB: begin
        store_valid = 1'b1;
        store_user = 1'b1;
        store_cursor = 1'b1;
        store_donor = 1'b1;
      end
      AREA_UNFINISHED: begin
        store_valid = 1'b1;
        store_user = 1'b1;
        store_cursor = 1'b1;
        store_donor = 1'b1;
        store_status = UNFINISHED;
        store_split_region = user;
        store_spare = 7'd0;
      end
      ERROR_WRITE,
      RUNOUT_WRITE: begin
        store_valid = 1'b1;
        store_user = 1'b1;
        store_cursor = !spill;
        store_donor = !spill;
        store_status = FAILED;
        store_split_length = 4'd0;
        store_spare = 7'd0;
      end
      SPILL_EOB: begin
        store_valid = 1'b1;
        store_user = 1'b1;
        store_split_length = 4'd0;
      end
      KEEP_USER: begin
        store_valid = 1'b1;
        store_user = 1'b1;
        store_status = UNFINISHED;
      end
      KEEP_TAIL: begin
        store_valid = 1'b1;
        store_index = tail_region;
        store_cursor = 1'b1;
      end
      KEEP_SPLIT: begin
        store_valid = 1'b1;
        store_index = held_region;
        store_cursor = 1'b1;
        store_cursor_value = held_cursor;
      end
      // Write back the region that can still give spare bits to a later job:
      // the region under the head, or with none under it the last donor
      // written, else the tail. Every other region the job wrote is drained,
      // because the allocator gives a donor's bits in block order.
      CURSOR_WRITE: begin
        store_valid = 1'b1;
        store_index = held_found ? held_region : head_known ? head_region : tail_region;
        store_cursor = 1'b1;
        store_cursor_value = held_found ? held_cursor : head_known ? head_cursor : tail_cursor;
      end
      default: begin
        store_valid = 1'b0;
      end
    endcase
  end

  // Load the write-back on the first cycle of a write state; it is sent from
  // the next cycle until the port takes it. The entry goes out decoded, so
  // that the table's write enables start at this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_loaded <= 1'b0;
      wb_select <= 30'd0;
      wb_user <= 1'b0;
      wb_cursor <= 1'b0;
      wb_donor <= 1'b0;
      wb_status <= 2'd0;
      wb_k <= 7'd0;
      wb_split_bits <= 15'd0;
      wb_split_length <= 4'd0;
      wb_split_region <= 5'd0;
      wb_tail_region <= 5'd0;
      wb_cursor_value <= 6'd0;
      wb_spare <= 7'd0;
    end else if (store_loaded) begin
      if (wb_ready) begin
        store_loaded <= 1'b0;
      end
    end else if (store_valid) begin
      store_loaded <= 1'b1;
      wb_select <= 30'd1 << store_index;
      wb_user <= store_user;
      wb_cursor <= store_cursor;
      wb_donor <= store_donor;
      wb_status <= store_status;
      wb_k <= store_k;
      wb_split_bits <= store_split_bits;
      wb_split_length <= store_split_length;
      wb_split_region <= store_split_region;
      wb_tail_region <= store_tail_region;
      wb_cursor_value <= store_cursor_value;
      wb_spare <= store_spare;
    end
  end

  assign wb_valid = store_loaded;

  assign idle = state == IDLE;

  // Window, positions and tags
  logic [63:0] window_next;
  logic [63:0] window_merged;
  logic [63:0] window_shifted;
  logic [6:0]  fill_merged;
  logic        prepend;

  // Decide the prepend a cycle ahead; in PREPEND no read, request or head move
  // can undo the conditions, and the early decision keeps the wide window and
  // tag updates off the tag compare.
  logic prepend_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepend_ready <= 1'b0;
    end else begin
      prepend_ready <= (state == PREPEND) && !prepend && (read_valid == 3'd0) && !chunk_valid && !request_busy &&
                       !pop && !tag_consumed[0];
    end
  end

  assign prepend = (state == PREPEND) && prepend_ready;
  assign clear_stream = ((state == FLUSH) && (read_valid == 3'd0)) || (state == IDLE);

  // Shift by the code length ahead of the fire decision, which then only
  // picks between two windows
  always_comb begin
    window_merged = window;
    fill_merged = fill;
    if (chunk_valid) begin
      window_merged = window | ({chunk_bits, 32'd0} >> fill);
      fill_merged = fill + {1'b0, chunk_count};
    end
    window_shifted = window_merged << code_length;
    window_next = code_fire ? window_shifted : window_merged;
    if (prepend) begin
      window_next = {split_bits, 49'd0} | (window >> split_length);
    end
  end

  // Shift the tag queue: pop consumed tags, then add a grant, a carry or a merge
  logic [TAGS-1:0]       next_valid;
  logic [TAGS-1:0][4:0]  next_region;
  logic [TAGS-1:0][9:0]  next_end;
  logic [TAGS-1:0][11:0] next_base;
  logic [TAGS-1:0][5:0]  next_cursor;
  logic [TAGS-1:0]       next_carry;
  logic [2:0]            kept;

  always_comb begin
    next_valid = '0;
    next_region = tag_region;
    next_end = tag_end;
    next_base = tag_base;
    next_cursor = tag_cursor;
    next_carry = '0;
    for (int i = 0; i < TAGS; i++) begin
      if (pop_tag[i]) begin
        if (i < TAGS - 1) begin
          next_valid[i] = tag_valid[i + 1];
          next_region[i] = tag_region[i + 1];
          next_end[i] = tag_end[i + 1];
          next_base[i] = tag_base[i + 1];
          next_cursor[i] = tag_cursor[i + 1];
          next_carry[i] = tag_carry[i + 1];
        end
      end else begin
        next_valid[i] = tag_valid[i];
        next_carry[i] = tag_carry[i];
      end
    end
    kept = tag_count - {2'd0, pop_live};
    if (grant_valid && !grant_empty && kept < 3'(TAGS)) begin
      next_valid[kept[TAG_BITS-1:0]] = 1'b1;
      next_region[kept[TAG_BITS-1:0]] = grant_region;
      next_end[kept[TAG_BITS-1:0]] = granted_end + {3'd0, grant_length};
      next_base[kept[TAG_BITS-1:0]] = area_start(grant_region) + {5'd0, area_length(grant_region)} -
                                      {5'd0, grant_left} - {2'b00, granted_end + {3'd0, grant_length}};
      next_cursor[kept[TAG_BITS-1:0]] = grant_cursor;
      next_carry[kept[TAG_BITS-1:0]] = 1'b0;
    end
    if (merge) begin
      next_end[0] = tag_end[1];
      next_base[0] = tag_base[1];
      for (int i = 1; i < TAGS - 1; i++) begin
        next_valid[i] = tag_valid[i + 1];
        next_region[i] = tag_region[i + 1];
        next_end[i] = tag_end[i + 1];
        next_base[i] = tag_base[i + 1];
        next_cursor[i] = tag_cursor[i + 1];
        next_carry[i] = tag_carry[i + 1];
      end
      next_valid[TAGS-1] = 1'b0;
    end
    if (prepend && split_length != 4'd0) begin
      for (int i = TAGS - 1; i >= 1; i--) begin
        next_valid[i] = next_valid[i - 1];
        next_region[i] = next_region[i - 1];
        next_end[i] = next_end[i - 1];
        next_base[i] = next_base[i - 1];
        next_cursor[i] = next_cursor[i - 1];
        next_carry[i] = next_carry[i - 1];
      end
      next_valid[0] = 1'b1;
      next_region[0] = split_region;
      next_end[0] = head;
      next_base[0] = 12'd0;
      next_cursor[0] = split_cursor;
      next_carry[0] = 1'b1;
    end
  end

  // Track whether the head bit lies inside tags 0 and 1, from the next state
  // of the queue, so that decoding reads the answer from registers. A fire
  // never meets a merge or a prepend, so its case only needs the pop and the
  // grant.
  logic [1:0]      fire_valid;
  logic [1:0][9:0] fire_end;
  logic [1:0][9:0] fire_left;
  logic [1:0][9:0] held_left;
  logic [1:0]      live_fired;
  logic [1:0]      live_held;
  logic [9:0]      head_held;

  always_comb begin
    head_held = prepend ? head - {6'd0, split_length} : head;
    for (int i = 0; i < 2; i++) begin
      fire_valid[i] = pop_live ? tag_valid[i + 1] : tag_valid[i];
      fire_end[i] = pop_live ? tag_end[i + 1] : tag_end[i];
      if (grant_valid && !grant_empty && kept == 3'(i)) begin
        fire_valid[i] = 1'b1;
        fire_end[i] = granted_end + {3'd0, grant_length};
      end
      fire_left[i] = fire_end[i] - head;
      held_left[i] = next_end[i] - head_held;
      live_fired[i] = fire_valid[i] && !fire_left[i][9] &&
                      ((fire_left[i][8:6] != 3'd0) || (fire_left[i][5:0] > {1'b0, code_length}));
      live_held[i] = next_valid[i] && !held_left[i][9] && held_left[i] != 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 2'b00;
    end else if (state == IDLE && job_start && !job_spill) begin
      live <= 2'b01;
    end else if (clear_stream) begin
      live <= 2'b00;
    end else if (code_fire) begin
      live <= live_fired;
    end else begin
      live <= live_held;
    end
  end

  // Check that the header event of a new block always finds the event register free
  header_taken: assert property (@(posedge clk) disable iff (!rst_n)
    state == IDLE && job_start && !job_spill |-> event_free);

  // Check that every fragment handed out finds a free tag
  grant_fits: assert property (@(posedge clk) disable iff (!rst_n)
    grant_valid && !grant_empty |-> kept < 3'(TAGS));

  // Check the registered flags against the tag search
  live_first: assert property (@(posedge clk) disable iff (!rst_n)
    live[0] == (tag_valid[0] && !tag_consumed[0]));
  live_second: assert property (@(posedge clk) disable iff (!rst_n)
    live[1] == (tag_valid[1] && !tag_consumed[1]));

  // Check the read select against the entry that the load state names
  read_select_entry: assert property (@(posedge clk) disable iff (!rst_n)
    table_request |-> table_select == (30'd1 << ((state == LOAD_TAIL) ? tail_region :
                                                 (state == LOAD_SPLIT) ? split_region : user)));

  // Check the held region against the tag search where a cursor write loads
  held_write: assert property (@(posedge clk) disable iff (!rst_n)
    (state == KEEP_SPLIT || state == CURSOR_WRITE) && !store_loaded |->
      held_found == head_found && (!head_found || (held_region == region && held_cursor == region_cursor)));

  // Check that the last donor's cursor agrees with the tail's where they meet
  headless_cursor: assert property (@(posedge clk) disable iff (!rst_n)
    state == CURSOR_WRITE && head_known && head_region == tail_region |-> head_cursor == tail_cursor);

  // Check the pop copies
  pop_copies: assert property (@(posedge clk) disable iff (!rst_n)
    pop_live == pop && pop_tag == {TAGS{pop}});

  // Datapath registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 64'd0;
      fill <= 7'd0;
      head <= 10'd0;
      fetch <= 10'd0;
      granted_end <= 10'd0;
      tag_valid <= '0;
      tag_region <= '0;
      tag_end <= '0;
      tag_base <= '0;
      tag_cursor <= '0;
      tag_carry <= '0;
      read_valid <= 3'd0;
      read_offset <= '0;
      read_count <= '0;
      chunk_valid <= 1'b0;
      chunk_bits <= 32'd0;
      chunk_count <= 6'd0;
    end else begin
      // follow the reads in flight
      read_valid <= {read_valid[1:0], sb_request && sb_grant};
      read_offset <= {read_offset[1:0], fetch_offset};
      read_count <= {read_count[1:0], fetch_size};

      if (sb_request && sb_grant) begin
        fetch <= fetch + {4'd0, fetch_size};
      end

      // align the returned word
      chunk_valid <= read_valid[2] || (chunk_valid && prepend);
      if (read_valid[2]) begin
        chunk_bits <= (sb_data << read_offset[2]) & ~(32'hFFFF_FFFF >> read_count[2]);
        chunk_count <= read_count[2];
      end

      window <= window_next;
      tag_valid <= next_valid;
      tag_region <= next_region;
      tag_end <= next_end;
      tag_base <= next_base;
      tag_cursor <= next_cursor;
      tag_carry <= next_carry;
      if (grant_valid && !grant_empty) begin
        granted_end <= granted_end + {3'd0, grant_length};
      end

      if (prepend) begin
        fill <= fill + {3'd0, split_length};
        head <= head - {6'd0, split_length};
      end else if (code_fire) begin
        fill <= fill_merged - {2'd0, code_length};
        head <= head + {5'd0, code_length};
      end else begin
        fill <= fill_merged;
      end

      // start a pass-1 area
      if (state == IDLE && job_start && !job_spill) begin
        tag_valid <= TAGS'(1);
        tag_region[0] <= job_block;
        tag_end[0] <= {3'd0, area_length(job_block)};
        tag_base[0] <= area_start(job_block);
        tag_cursor[0] <= 6'd1;
        tag_carry[0] <= 1'b0;
        granted_end <= {3'd0, area_length(job_block)};
      end

      if (clear_stream) begin
        window <= 64'd0;
        fill <= 7'd0;
        head <= 10'd0;
        fetch <= 10'd0;
        chunk_valid <= 1'b0;
        if (!(state == IDLE && job_start && !job_spill)) begin
          granted_end <= 10'd0;
          tag_valid <= '0;
        end
      end
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      spill <= 1'b0;
      final_pass <= 1'b0;
      scope <= 4'd0;
      user <= 5'd0;
      user_valid <= 1'b0;
      runout <= 1'b0;
      continue_after_flush <= 1'b0;
      k <= 7'd1;
      tail_region <= 5'd0;
      tail_cursor <= 6'd0;
      head_region <= 5'd0;
      head_cursor <= 6'd0;
      head_known <= 1'b0;
      split_bits <= 15'd0;
      split_length <= 4'd0;
      split_region <= 5'd0;
      split_cursor <= 6'd0;
      request_busy <= 1'b0;
      scope_empty <= 1'b0;
      return_tag <= '0;
      return_pending_discard <= 1'b0;
      return_loaded <= 1'b0;
      return_base <= 10'd0;
      error_region <= 5'd0;
      error_length <= 5'd0;
      table_select <= 30'd0;
      job_done <= 1'b0;
    end else begin
      job_done <= 1'b0;

      // allocator handshake
      if (request_accept) begin
        request_busy <= 1'b1;
      end
      if (grant_valid && grant_last) begin
        request_busy <= 1'b0;
      end
      if (grant_valid && grant_empty) begin
        scope_empty <= 1'b1;
      end

      // follow the region being written
      if (code_fire) begin
        k <= position + 7'd1;
        tail_region <= run_region;
        tail_cursor <= run_cursor + 6'd1;
      end

      // Keep the cursor of the last donor region written, since later grants from
      // it carry the cursor the table had when they were cut.
      if (code_fire && !run_carry) begin
        head_region <= run_region;
        head_cursor <= run_cursor + 6'd1;
        head_known <= 1'b1;
      end
      if (link_fire) begin
        tail_region <= run_region;
        tail_cursor <= run_cursor;
      end

      case (state)
        IDLE: begin
          if (job_start) begin
            spill <= job_spill;
            final_pass <= job_final;
            scope <= job_scope;
            user <= job_block;
            user_valid <= 1'b0;
            runout <= 1'b0;
            continue_after_flush <= 1'b0;
            k <= 7'd1;
            tail_region <= job_block;
            tail_cursor <= 6'd1;
            head_known <= 1'b0;
            scope_empty <= 1'b0;
            state <= job_spill ? NEXT_USER : RUN;
          end
        end

        RUN: begin
          if (fits && head_ready && code_error && !merge_pending) begin
            error_region <= tag_region[last_tag];
            error_length <= code_length;
            state <= ERROR_EVENT;
          end else if (code_fire && code_eob) begin
            state <= spill ? SPILL_EOB : AREA_EOB;
          end else if (out_of_bits) begin
            if (!spill) begin
              state <= AREA_UNFINISHED;
            end else if (final_pass) begin
              state <= RUNOUT_EVENT;
              runout <= 1'b1;
            end else begin
              state <= KEEP_USER;
            end
          end
        end

        AREA_EOB,
        AREA_UNFINISHED: begin
          if (wb_ready) begin
            state <= FLUSH;
          end
        end

        ERROR_EVENT: begin
          if (event_free) begin
            tail_cursor <= tail_cursor + 6'd1;
            state <= ERROR_WRITE;
          end
        end

        ERROR_WRITE: begin
          if (wb_ready) begin
            if (spill) begin
              return_tag <= TAG_BITS'(TAGS - 1);
              return_pending_discard <= 1'b1;
              return_base <= head + {5'd0, error_length};
              continue_after_flush <= 1'b1;
              state <= RETURN_BITS;
            end else begin
              state <= FLUSH;
            end
          end
        end

        SPILL_EOB: begin
          if (wb_ready) begin
            state <= NEXT_USER;
          end
        end

        NEXT_USER: begin
          if (next_found) begin
            user <= next_user;
            user_valid <= 1'b1;
            table_select <= next_select;
            state <= LOAD_USER;
          end else if (runout) begin
            state <= FLUSH;
          end else begin
            return_tag <= TAG_BITS'(TAGS - 1);
            return_pending_discard <= 1'b0;
            return_base <= head;
            state <= RETURN_BITS;
          end
        end

        LOAD_USER: begin
          if (table_grant) begin
            k <= table_k;
            split_bits <= table_split_bits;
            split_length <= table_split_length;
            split_region <= table_split_region;
            tail_region <= table_tail_region;
            table_select <= 30'd1 << table_tail_region;
            state <= LOAD_TAIL;
          end
        end

        LOAD_TAIL: begin
          if (table_grant) begin
            tail_cursor <= table_cursor;
            table_select <= 30'd1 << split_region;
            if (runout) begin
              state <= RUNOUT_EVENT;
            end else if (split_length != 4'd0) begin
              state <= LOAD_SPLIT;
            end else begin
              state <= RUN;
            end
          end
        end

        LOAD_SPLIT: begin
          if (table_grant) begin
            split_cursor <= table_cursor;
            state <= PREPEND;
          end
        end

        PREPEND: begin
          if (prepend) begin
            state <= RUN;
          end
        end

        KEEP_USER: begin
          if (wb_ready) begin
            state <= KEEP_TAIL;
          end
        end

        KEEP_TAIL: begin
          if (wb_ready) begin
            if (fill != 7'd0 && head_found && region != tail_region) begin
              state <= KEEP_SPLIT;
            end else begin
              state <= FLUSH;
            end
          end
        end

        KEEP_SPLIT: begin
          if (wb_ready) begin
            state <= FLUSH;
          end
        end

        RUNOUT_EVENT: begin
          if (event_free) begin
            state <= RUNOUT_WRITE;
          end
        end

        RUNOUT_WRITE: begin
          if (wb_ready) begin
            state <= NEXT_USER;
          end
        end

        RETURN_BITS: begin
          if (!request_busy) begin
            if (!return_loaded) begin
              return_loaded <= 1'b1;
            end else if (!return_wanted || return_accept) begin
              return_loaded <= 1'b0;
              if (return_discard) begin
                return_pending_discard <= 1'b0;
              end else if (return_tag == '0) begin
                state <= continue_after_flush ? FLUSH : CURSOR_WRITE;
              end else begin
                return_tag <= return_tag - 1'b1;
              end
            end
          end
        end

        CURSOR_WRITE: begin
          if (wb_ready) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          if (read_valid == 3'd0 && !event_valid) begin
            if (continue_after_flush) begin
              continue_after_flush <= 1'b0;
              scope_empty <= 1'b0;
              head_known <= 1'b0;
              state <= NEXT_USER;
            end else begin
              job_done <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
